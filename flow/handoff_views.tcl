read_db $::env(ODB_FILE)

# netlists
write_verilog $::env(FULL_NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(LOGIC_NETLIST)

# abstract
write_abstract_lef $::env(LEF_FILE)
