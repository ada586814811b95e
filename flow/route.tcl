source flow/settings.tcl
set_thread_count 10
read_db $build_dir/6_grt.odb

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
source flow/wire_rc.tcl
set_dont_use $dont_use_cells

# DONT_TOUCH LOADS
# repair_design cannot put a buffer ahead of a dont_touch input (RSZ-3006), which stopped run r12 on the TX
# clock divider: tx_phase_1 reached the TX clock buffer over 540 um. A signal net that reaches a dont_touch
# clock buffer from afar gives that buffer a driver of its own beside the net's driver, and repair leaves the
# new net alone.
proc isolate_dont_touch_loads {min_length master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach load [$inst getITerms] {
      set net [$load getNet]
      if {$net eq "NULL" || ![$load isInputSignal] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [llength [$net getITerms]] < 3} {
        continue
      }
      lassign [$driver getAvgXY] found x0 y0
      lassign [$load getAvgXY] found x1 y1
      set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      if {$length < $min_length} {
        continue
      }
      incr count
      set buffer [odb::dbInst_create $block $master dont_touch_driver_$count]
      $buffer setLocation {*}[[$driver getInst] getLocation]
      $buffer setPlacementStatus PLACED
      $inst setDoNotTouch 0
      $load disconnect
      [$buffer findITerm A] connect $net
      set branch [odb::dbNet_create $block dont_touch_driver_${count}_x]
      [$buffer findITerm X] connect $branch
      $load connect $branch
      $inst setDoNotTouch 1
      $branch setDoNotTouch 1
      puts [format "dont_touch load %s/%s: %.0f um from %s, driven by %s" [$inst getName] [[$load getMTerm] getName] \
        $length [[$driver getInst] getName] [$buffer getName]]
    }
  }
}

isolate_dont_touch_loads 200.0 sg13g2_buf_8
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement

# ANTENNAS
# Global routing is redone in this session, since the incremental router needs its own state.
set_routing_layers -signal $signal_layers -clock $clock_layers
# The incremental router stops on a heap underflow (GRT-0183) on nets with the tree's non-default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15
global_route

# REPAIR ON THE FINAL GLOBAL ROUTES
# Hold repair in the global route stage adds cells after the last repair of slew and capacitance, so the
# routes that the router will follow are checked once more.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# FILL
# Filler cells go in before detailed routing, so that the router sees the final rows.
filler_placement $filler_cells
global_connect

# DETAILED ROUTE
detailed_route \
  -output_drc $build_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build_dir/7_route_unrepaired.odb

# ANTENNAS AFTER ROUTING
# Diodes placed before routing do not cover every net, so the router's result is checked and repaired. The
# fill comes out first, since the diodes need its room.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $build_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build_dir/7_route_antenna.rpt

write_db $build_dir/7_route.odb
