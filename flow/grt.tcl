source flow/settings.tcl
set_thread_count 10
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
source flow/wire_rc.tcl
set_dont_use $dont_use_cells

# CLOCK FANOUT
# The tree builder hangs small gated nets of 16 or 32 registers on a single root buffer, over the kit's fanout
# limit of 8. Their sinks are split into groups of at most 8 by bisection on location, each behind a buffer
# of its own, which also brings those branches closer to the depth of the rest of the tree.
proc bisect_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect_sinks [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= 8} continue
  foreach group [bisect_sinks $sinks 8] {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set buffer [odb::dbInst_create $block $split_master clk_split_$split_count]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block clk_split_${split_count}_x]
    $group_net setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    incr split_count
  }
  puts "clock fanout: [$net getName] split over [llength [bisect_sinks $sinks 8]] buffers"
}
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
if {$split_count > 0} {
  set_dont_touch [get_cells clk_split_*]
}
set_propagated_clock [all_clocks]

# SCAN ENABLE
# The scan enable pad drives every scan flop and clock gate, over 10,000 pins, and every sign-off mode holds it
# constant. It is released from case analysis, so that its buffer tree is built and the scan links keep their
# hold repair. Its own paths and the scan outputs are cut in the flow only, as in the clock tree stage.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_false_path -to [get_ports scan_out*]
# With both corners loaded, a divided or forwarded clock takes the slow corner's latency up to its divider at the
# fast corner too, which showed removal and port hold misses of up to 6.5 ns that sign-off, one corner at a time,
# does not see, and hold repair put delay cells into the core reset tree for them. Hold into those clocks is
# left to sign-off's per-corner analysis.
set_false_path -hold -to [get_clocks {clk_core_div4* adc_sclk* host_tx_clk}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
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

# REPAIR ON GLOBAL ROUTES
# Placement estimates see straight wires, while nets between channels run round the SRAM rows, so slew,
# capacitance and timing are repaired again on the routes.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 8
# Rebuffer chains are removed in the earlier stages only: under the incremental global router remove_buffers
# crashed (signal 11 in GlobalRouter::removeNet, run r08).
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_grt_congestion_timing.rpt

# Hold is repaired on placement estimates: on global routes every delay cell reroutes its nets, which took
# over 15 minutes for the first few hundred of about 2,500 endpoints. Legalizing under the incremental router
# after that crashed it (signal 11 in addDirtyNet), so the design is routed again as a whole instead.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -congestion_report_file $build_dir/6_grt_congestion_final.rpt
check_placement -verbose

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
