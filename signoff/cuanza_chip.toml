# pads
# the kit's views leave out the pad cells, so each list adds them
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and scan_en selects them"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "the spi registers take rst_n directly, and spi_sclk is idle while rst_n is released and for 100 ns after"
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "released through the reset synchronizers of the clk and in_clk domains"
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so that rst_n reaches every register in step with the scan clock"
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_input.write_gray*", "u_core.u_input.read_gray*", "u_core.u_input.rise_drop_gray*", "u_core.u_input.fall_drop_gray*"]
reason = "Gray-coded fifo pointers and overflow counts between in_clk and clk"
[[crossing]]
scheme = "qualified"
from = ["u_core.u_input.u_entry*"]
reason = "fifo words, read only behind the synchronized write pointer"
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.write_toggle"]
reason = "the spi write request toggles once a write"
[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi.shift*", "u_core.u_spi.bit_count*", "u_core.u_spi.read_shift*"]
reason = "spi_cs_n clears the spi shift register, bit count and read data between transfers; it falls at least 55 ns before the first spi_sclk edge, and its rise, no sooner than the 24th edge, ends the transfer, whose last values the write hold flops take at that edge, a race that the project's spi write race check times through the clear arcs"
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
reason = "spi_cs_n enables the status snapshot in the clk domain"
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write_address*", "u_core.u_spi.write_data*"]
reason = "held from the write toggle until the next write, taken behind the synchronized toggle"
[[crossing]]
scheme = "static"
from = ["u_core.u_regs.*"]
to = ["u_core.u_spi.*"]
reason = "status snapshots and configuration words stay still while spi_cs_n is low, which is when the spi domain reads them"

# board load
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_valid/pad", "u_pad_out_data_*/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the 10 pF board load lies above the output pads' Liberty limit but inside their delay tables"
