# netlist of a stage's database, for equivalence and gate-level simulation
read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST)
