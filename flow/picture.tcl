source flow/settings.tcl
read_db $build_dir/4_place.odb

set def_file $build_dir/4_place.def
write_def $def_file
exec klayout -zz -r flow/picture.py -rd lefs=[join [lmap lef [concat $tech_lef $cell_lefs] {file normalize $lef}]] \
  -rd def_file=$def_file -rd png_file=$build_dir/4_place.png >@ stdout 2>@ stderr
