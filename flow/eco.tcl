source flow/settings.tcl
set_thread_count 10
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
source flow/wire_rc.tcl
set_dont_use $dont_use_cells

# Hold on the scan links is judged as in the clock tree and global route stages.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_false_path -to [get_ports scan_out*]
# With both corners loaded, a divided or forwarded clock takes the slow corner's latency up to its divider at the
# fast corner too, which showed removal and port hold misses of up to 6.5 ns that sign-off, one corner at a time,
# does not see, and hold repair put delay cells into the core reset tree for them. Hold into those clocks is
# left to sign-off's per-corner analysis.
set_false_path -hold -to [get_clocks {clk_core_div4* adc_sclk* host_tx_clk}]

# PARASITICS
# The flow's own extraction is read first, only to compare its worst paths with sign-off's. The repair works
# on sign-off's extraction of the routed database, slow with maximum and fast with minimum RC: in run r06 the
# flow's typical extraction read setup 1.2 ns better than sign-off did, so the repair aimed at other paths.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_route.spef
}
puts "eco: worst endpoints on the flow's extraction"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner slow
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts "eco: worst endpoints on sign-off's extraction"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner slow
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# CELL AND NET STATE
# Each instance's master and place, and each net's pins, so that only what the repair touched is routed again.
proc inst_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::filler_cells} continue
    dict set state [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# REPAIR
# Fill comes out so that new and resized cells find room. Cells that the repair leaves alone are locked while
# the new ones are legalized, so that no routed cell moves.
remove_fillers
set insts_before [inst_state]
set nets_before [net_state]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15
# The incremental router needs a global route of its own in this session.
global_route
global_route -start_incremental

# No repair_design here. Sign-off's electrical check of the routed database is the reference, and it finds no
# slew, capacitance or fanout miss, whereas the resizer counts the router's antenna diodes among a net's loads.
# In run r08 it buffered 13 such nets with sg13g2_buf_1, two of them on a clock gate's enable, and the setup
# repair, which has no parasitics for nets made in this session, read -0.32 ns where sign-off read -1.44 ns.
# For the same reason setup is repaired by sizing and pin swaps alone, which keep every net that sign-off's
# extraction covers; without repair_design its buffering also stopped on a net that the router had given an
# antenna diode after global route (RSZ-0074), and so did its buffer removal.
repair_timing -setup -repair_tns 100 -max_passes 4 -skip_buffering -skip_gate_cloning -skip_buffer_removal
# What sizing cannot mend: clock pins at the end of long tree wires, and single-strength cells on the worst
# paths that drive long wires (flow/eco_buffers.tcl). The buffers are placed by hand, on nets whose every
# pin is known, ahead of the hold repair, which then sees the faster paths.
source flow/eco_buffers.tcl
eco_clock_sink_buffers
eco_sram_clock_buffers
eco_port_register_clocks
eco_weak_driver_buffers
report_worst_slack -max
report_tns
# Hold and removal that sign-off reads in bypass and shift, and into the forwarded and divided clocks of func,
# which this session does not judge (flow/mode_hold.tcl), before the session's own hold repair.
source flow/mode_hold.tcl
if {[info exists ::env(ECO_MODE_TIMING)]} {
  mode_hold_repair $::env(ECO_MODE_TIMING)
} else {
  mode_hold_repair $build_dir/7_route_signoff/timing
}
repair_timing -hold -hold_margin 0.05
# Clock tree detours (flow/eco_buffers.tcl), after the repairs, which would read the nets that they change
# without sign-off's parasitics.
eco_detour_leaf_clocks
eco_recenter_clock_buffers
eco_gate_tap_bypass
eco_gate_buffer_beside
eco_sram_tap_bypass
eco_sram_lead_taps

set unchanged {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $insts_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
# No padding: the antenna diodes of the routing stage abut their neighbours, which a padding check rejects.
set_placement_padding -global -left 0 -right 0
if {[catch {detailed_placement} message]} {
  puts "eco: legalizing around the locked cells failed ($message), so every cell is free to move"
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net whose pins changed, or whose cells changed or moved, are taken up and routed again.
set insts_after [inst_state]
set nets_after [net_state]
set touched_insts {}
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
    lappend touched_insts $name
  }
}
set touched_nets {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched_nets $name 1
  }
}
foreach name $touched_insts {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set block [ord::get_db_block]
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells new, resized or moved, %d nets to route again" [llength $touched_insts] [dict size $touched_nets]]
global_route -end_incremental -congestion_report_file $build_dir/8_eco_congestion.rpt

# ROUTE
filler_placement $filler_cells
global_connect
if {[dict size $touched_nets] > 0} {
  detailed_route -output_drc $build_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
}
check_antennas -report_file $build_dir/8_eco_antenna.rpt

write_db $build_dir/8_eco.odb

# REPORTS
# The stage's timing is read from a new extraction, outside this session.
report_tns
report_worst_slack -max
report_worst_slack -min
