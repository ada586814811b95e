source flow/settings.tcl
set_thread_count 8
read_db $build_dir/7_route.odb

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# EXTRACTION
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Fill is taken out so that new buffers find room, and the changed nets are routed again incrementally.
proc design_signature {} {
  set signature {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::filler_cells} {
      lappend signature "[$inst getName] $master"
    }
  }
  return [lsort $signature]
}

remove_fillers
set before [design_signature]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15
global_route -start_incremental
# The resizer reads only its own estimates, not the extracted parasitics (EST-0027 and wire-load models
# otherwise), so the repairs are judged on the global routes.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 0.03
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental
filler_placement $filler_cells
global_connect
if {[design_signature] ne $before} {
  detailed_route -output_drc $build_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $build_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
} else {
  puts "eco: the repair changed no cell, so the routing stands"
}
check_antennas -report_file $build_dir/8_eco_antenna.rpt

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_eco.spef
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/8_eco.odb
