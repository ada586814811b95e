source flow/settings.tcl
read_db $build_dir/4_place.odb

# Turn one history bank a quarter turn about its own origin.
set inst [[ord::get_db_block] findInst $macro_path.hist0.u_cell]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM
write_db $build_dir/faults/rotated_macro.odb
