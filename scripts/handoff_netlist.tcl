read_db $::env(STAGE_DIR)/6_final.odb

# fill, taps and ties stay in, with every supply pin connected, for LVS of the chip
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
puts "HANDOFF NETLIST $::env(LEVEL) written to $::env(HANDOFF_NETLIST)"
