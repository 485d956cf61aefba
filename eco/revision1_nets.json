{
  "variables": {
    "c0": {"register": "u_core.u_ofifo.count[0]"},
    "c1": {"register": "u_core.u_ofifo.count[1]"},
    "c2": {"register": "u_core.u_ofifo.count[2]"},
    "c3": {"register": "u_core.u_ofifo.count[3]"},
    "ov": {"register": "u_core.u_out.out_valid"},
    "b0": {"register": "u_core.u_spi.bit_count[0]"},
    "b1": {"register": "u_core.u_spi.bit_count[1]"},
    "b2": {"register": "u_core.u_spi.bit_count[2]"},
    "b3": {"register": "u_core.u_spi.bit_count[3]"},
    "b4": {"register": "u_core.u_spi.bit_count[4]"},
    "s0": {"register": "u_core.u_spi.shift[0]"},
    "s1": {"register": "u_core.u_spi.shift[1]"},
    "s2": {"register": "u_core.u_spi.shift[2]"},
    "s3": {"register": "u_core.u_spi.shift[3]"},
    "s4": {"register": "u_core.u_spi.shift[4]"},
    "s5": {"register": "u_core.u_spi.shift[5]"},
    "m": {"pin": "u_pad_spi_mosi/p2c"}
  },
  "functions": {
    "out_valid": "ov",
    "address_done": "!b4 & !b3 & b2 & b1 & b0",
    "high_zero": "!s5 & !s4 & !s3",
    "low_0_8": "!s1 & !s0 & !m",
    "s0": "s0",
    "s1": "s1",
    "s2": "s2",
    "mosi": "m"
  }
}
