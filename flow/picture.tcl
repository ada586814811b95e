source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]
read_db $build_dir/$stage.odb

set def_file $build_dir/${stage}_picture.def
write_def $def_file
exec klayout -zz -r flow/picture.py -rd lefs=[join [lmap lef [concat $tech_lef $cell_lefs] {file normalize $lef}]] \
  -rd def_file=$def_file -rd png_file=$build_dir/$stage.png >@ stdout 2>@ stderr
