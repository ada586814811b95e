source flow/settings.tcl
set_thread_count 8
read_db $build_dir/5_cts.odb

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# CONSTRAINTS
# OpenSTA only warns when an object in the SDC matches nothing, so the warnings are caught and fail the stage.
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  tee -variable sdc_log [list read_sdc $sdc]
  if {[regexp -line {^.*(not found|matched no|no .* matched).*$} $sdc_log unmatched]} {
    error "$sdc names an object that does not exist: $unmatched"
  }
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# SCAN ENABLE
# The scan enable pad drives every scan flop and clock gate, over 10,000 pins. Its net is constant under the
# functional constraints, so earlier repairs left it unbuffered, and antenna repair on it did not finish in
# 30 minutes. It is released from case analysis while repair_design builds its buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Metal2 carries most pin access, so it keeps the most room; Metal3 less, the upper layers little.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15
global_route -congestion_report_file $build_dir/6_grt_congestion.rpt -verbose

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/6_grt.odb
