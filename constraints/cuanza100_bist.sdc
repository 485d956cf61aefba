# the memory test runs on the functional clocks and pins, started and read over spi
source [file join [file dirname [info script]] cuanza100_func.sdc]
