source $::env(SPI_RACE_FUNC_SDC)

# spi_cs_n at the end of a write
# spi_cs_n may rise with the 24th spi_sclk edge of a write, and the write must still take effect. Its rise clears the shift register and bit count through their reset, so the hold check at the write hold flops and their clock gate starts here and runs through the clear arcs.
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_cs_n]
