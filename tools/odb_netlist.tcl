# laypnr -no_init -no_splash -exit tools/odb_netlist.tcl, with NETLIST_ODB and NETLIST_OUT set:
# the netlist of a layout database, for the equivalence check

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
