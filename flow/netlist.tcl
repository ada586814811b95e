source flow/settings.tcl
read_db $::env(NETLIST_DB)
write_verilog -remove_cells [concat $filler_cells sg13g2_antennanp] $::env(NETLIST_OUT)
