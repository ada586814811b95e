source flow/settings.tcl
set_thread_count 8
read_db $build_dir/4_place.odb

# Hold is repaired at the fast corner, so both corners are loaded.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# CONSTRAINTS
# OpenSTA only warns when an object in the SDC matches nothing, so the warnings are caught and fail the stage.
proc read_constraints {} {
  foreach sdc $::env(SDC) {
    tee -variable sdc_log [list read_sdc $sdc]
    if {[regexp -line {^.*(not found|matched no|no .* matched).*$} $sdc_log unmatched]} {
      error "$sdc names an object that does not exist: $unmatched"
    }
  }
}

read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# The tree builder reconnects the inputs of the clock muxes and gates, which dont_touch forbids, so the wrapped
# kit cells are released for it and held again afterwards.
set wrapped_cells {}
foreach cell [get_cells *u_cell] {
  if {[string match sg13g2_* [get_property $cell ref_name]]} {
    lappend wrapped_cells $cell
  }
}
unset_dont_touch $wrapped_cells
estimate_parasitics -placement
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks and the root is buffered.
# Balancing loads are left out: the builder finds no layout for its inverter here (CTS-0118).
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The core clock mux sits about 2 mm of wire from the PLL pin. A buffer on that wire, with the mux released,
# left clk_core without a path to any register, so the mux is held and the limit set above that wire.
set_dont_touch $wrapped_cells
estimate_parasitics -placement
repair_clock_nets -max_wire_length 2000
set_placement_padding -global -left 1 -right 1
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_latency -clocks clk_core -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Earliest and latest clk_core rise at the given clock pins
proc report_insertion {label pins corner} {
  set earliest {}
  set latest {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk_core \^ } [$path tag] -> path_corner] || $path_corner ne $corner} continue
        set arrival [expr {[$path arrival] * 1e9}]
        if {$side eq "min" && ($earliest eq "" || $arrival < [lindex $earliest 0])} {
          set earliest [list $arrival [get_full_name $pin]]
        }
        if {$side eq "max" && ($latest eq "" || $arrival > [lindex $latest 0])} {
          set latest [list $arrival [get_full_name $pin]]
        }
      }
      $paths finish
    }
  }
  if {$earliest eq "" || $latest eq ""} {
    error "clk_core reaches none of the $label at the $corner corner"
  }
  puts [format "insertion %s %s: %d pins, min %.3f ns (%s), max %.3f ns (%s)" $label $corner [llength $pins] \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
}

set register_clock_pins [all_registers -clock_pins -rise_clock clk_core]
set sram_clock_pins [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "name == A_CLK || name == B_CLK"]
foreach corner {slow fast} {
  report_insertion registers $register_clock_pins $corner
  report_insertion "SRAM clock pins" $sram_clock_pins $corner
}

write_db $build_dir/5_cts.odb
