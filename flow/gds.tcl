source flow/settings.tcl
set_thread_count 4
set in_db [expr {[info exists ::env(GDS_IN)] ? $::env(GDS_IN) : "$build_dir/final.odb"}]
set out_gds [expr {[info exists ::env(GDS_OUT)] ? $::env(GDS_OUT) : "$build_dir/final.gds"}]
set work_dir [file join [file dirname $out_gds] gds_stream]
set started [clock seconds]
file mkdir $work_dir

# DEF
read_db $in_db
write_def $work_dir/$design_name.def

# SEAL RING
# The kit's seal ring cell runs its width along y, so it gets the die height as width.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
exec klayout -n sg13g2 -zz -r $::env(KLAYOUT_PATH)/tech/scripts/sealring.py \
  -rd width=[expr {[$die dy] / double($dbu)}] -rd height=[expr {[$die dx] / double($dbu)}] \
  -rd output=$work_dir/sealring.gds >@ stdout 2>@ stderr

# STREAM, ABSTRACTS AND FILL
set cell_gds [list \
  $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $kit/sg13g2_io/gds/sg13g2_io.gds \
  $platform/gds/bondpad_70x70.gds \
  $kit/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $kit/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds]
# The PLL comes from another team as a LEF alone.
set abstract_lefs [list views/arx_pll.lef]

# The DEF reader looks for relative LEF paths beside the DEF.
set lef_files [lmap lef [list $tech_lef {*}$cell_lefs] { file normalize $lef }]
exec klayout -zz -r flow/gds.py \
  -rd design_name=$design_name \
  -rd def_file=$work_dir/$design_name.def \
  -rd map_file=$platform/sg13g2.map \
  -rd lef_files=[join $lef_files] \
  -rd cell_gds=[join $cell_gds] \
  -rd abstract_lefs=[join $abstract_lefs] \
  -rd filler_cells=[join $filler_cells] \
  -rd seal_file=$work_dir/sealring.gds \
  -rd out_file=$out_gds >@ stdout 2>@ stderr

puts "GDS stage took [expr {[clock seconds] - $started}] s"
