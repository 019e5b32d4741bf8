# ------------------------------------------------------------------
# netlist.tcl  Verilog netlist of a layout database
# ------------------------------------------------------------------

# ODB_FILE in, NETLIST_FILE out
read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
