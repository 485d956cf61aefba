Cell count at the first synthesis
=================================

The first synthesis of the whole chip, with six contexts in the frequency
model, gave 28,129 cells (buffers included, macros and pads apart). The model
took about 800 cells a context. Eight contexts, the largest count that the
specification allows, come nearest the planned 32,000 cells, so
``NUM_CONTEXTS`` was set to 8 and the vectors were written again by the
reference model.

Synthesis after that change and after the packer's segment queue (``make
synth``, slow corner, 11.764 ns):

===============  ======  =========  =======  ======
unit             cells   registers  buffers  macros
===============  ======  =========  =======  ======
``u_model``       5,907      1,679      399
``u_select``      5,593        362      310
``u_table``       4,810        360      549       8
``u_coder``       4,138        144      215
``u_packer``      3,801        465      301
``u_input``       1,491        678       95
``u_pred``        1,405        277       88
``u_regs``          882        323       24
``u_frame``         576        117       24
``u_ofifo``         442        203       32
``u_spi``           346        100        9
``u_resid``         320         35        8
``u_bist``          171         39        0
``u_line``          158         28       17       2
``u_out``            95         26        7
``u_reset``          21          5        0
pads and top        142          0      103
total            30,298      4,841    2,181      10
===============  ======  =========  =======  ======

The 78 pads are counted apart. Sign-off's size check counts 28,117 logic
cells (buffers and ties apart) against the ceiling of 64,000.

Against the plan's estimate by unit, the selector (4,500 planned) and the
table unit (3,500) are larger, mostly from the three 16 x 18 multipliers and
the write buffer's eight write ports. The packer grew by 1,200 cells with the
segment queue that keeps words flowing while a carry resolves a run of
pending words. The input FIFO, the SPI and register file, and the BIST
controller came in under their estimates.
