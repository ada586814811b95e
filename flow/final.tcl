source flow/settings.tcl
read_db $build_dir/9_hold.odb

# HAND-OFF FILES
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_cells sg13g2_antennanp] $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $build_dir/final_pg.v
