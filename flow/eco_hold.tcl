source flow/settings.tcl
set_thread_count 10
read_db $build_dir/8_eco.odb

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
# Sign-off's extraction of the ECO stage's database, slow with maximum and fast with minimum RC.
read_spef -corner slow $::env(HOLD_SPEF_SLOW)
read_spef -corner fast $::env(HOLD_SPEF_FAST)
puts "eco hold: worst endpoints on sign-off's extraction"
report_worst_slack -max
report_worst_slack -min
report_tns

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
global_route
global_route -start_incremental

# EARLY PORT REGISTERS
# The ECO stage moves late port registers up the clock tree. A port register that sign-off finds too early
# (run r12: the lock status synchronizer's output, 0.502 ns ahead of the mean in bypass at slow) gets a clock
# buffer beside it, shared with the flop that drives its D, so that the hold between the two stays as it was.
# Its clock comes about 0.1 ns later at slow a buffer.
set early_port_margin 0.05
set early_port_buffer sg13g2_buf_1

proc early_port_registers {report margin master} {
  if {![file exists $report]} {
    error "early port registers: $report is missing"
  }
  set f [open $report]
  set text [read $f]
  close $f
  set pattern {"port_skew/[^"]+",\s*"status":\s*"[a-z]+",\s*"text":\s*"([0-9.]+) ns \(at most ([0-9.]+)\), ([^ ]+)/CLK at ([0-9.]+), mean ([0-9.]+)}
  set items [regexp -all {"port_skew/} $text]
  set matches [regexp -all -inline $pattern $text]
  if {$items == 0 || [llength $matches] != 6 * $items} {
    error "early port registers: [expr {[llength $matches] / 6}] of $items port_skew items in $report parsed"
  }
  set delays [dict create]
  foreach {match skew limit register arrival mean} $matches {
    if {$arrival >= $mean || $skew < $limit - $margin} continue
    set need [expr {$skew - $limit + $margin}]
    if {![dict exists $delays $register] || [dict get $delays $register] < $need} {
      dict set delays $register $need
    }
  }
  set block [ord::get_db_block]
  set count 0
  dict for {register need} $delays {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
      error "early port registers: no instance $register"
    }
    set clock_iterm [$inst findITerm CLK]
    set clock_net [$clock_iterm getNet]
    set sinks [list $clock_iterm]
    set source [lindex [eco_net_driver [[$inst findITerm D] getNet]] 0]
    if {$source ne "" && [[$source getInst] findITerm CLK] ne "NULL"} {
      set source_clock [[$source getInst] findITerm CLK]
      if {[$source_clock getNet] eq $clock_net} {
        lappend sinks $source_clock
      }
    }
    set levels [expr {max(1, int(ceil($need / 0.1)))}]
    lassign [eco_pin_xy $clock_iterm] x y
    set net_in $clock_net
    for {set level 1} {$level <= $levels} {incr level} {
      incr count
      set buffer [eco_new_buffer $master hold_pass_port_clock_$count $x $y]
      [$buffer findITerm A] connect $net_in
      set net_in [odb::dbNet_create $block hold_pass_port_clock_${count}_x]
      $net_in setSigType CLOCK
      [$buffer findITerm X] connect $net_in
    }
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net_in
    }
    puts [format "early port registers: %s %.3f ns early, %d buffers ahead of %d clock pins" $register $need $levels [llength $sinks]]
  }
  puts "early port registers: $count buffers"
}

source flow/eco_buffers.tcl
early_port_registers [file dirname $::env(HOLD_MODE_TIMING)]/report.json $early_port_margin $early_port_buffer

# HOLD LEFT BY THE ECO STAGE
# The ECO stage lifts the endpoints that sign-off finds short of hold on the routed database, and its own
# setup sizing and buffers then make a few other paths faster. Sign-off's timing of its database lists those
# in every mode and corner, and each gets a short chain with a small target, so that little else moves.
source flow/mode_hold.tcl
# The ECO stage's chains already hold the names mode_hold_*, so this pass names its cells hold_pass_*.
rename mode_hold_insert mode_hold_insert_named
proc mode_hold_insert {load_iterm name x y cell} {
  regsub {^mode_hold_} $name hold_pass_ name
  return [mode_hold_insert_named $load_iterm $name $x $y $cell]
}
set mode_hold_select 0.0
set mode_hold_target 0.05
# No setup repair follows this pass, and the session reads setup with sign-off's own extraction, so less is
# kept than in the ECO stage. It read 0.546 ns at u_combiner.square_in[26] where sign-off read 0.795 ns (run r12).
set mode_hold_setup_keep 0.15
mode_hold_repair $::env(HOLD_MODE_TIMING)

set unchanged {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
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
global_route -end_incremental -congestion_report_file $build_dir/9_hold_congestion.rpt

# ROUTE
filler_placement $filler_cells
global_connect
if {[dict size $touched_nets] > 0} {
  detailed_route -output_drc $build_dir/9_hold_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build_dir/9_hold_drc.rpt -droute_end_iter 64 -verbose 1
  }
}
check_antennas -report_file $build_dir/9_hold_antenna.rpt

write_db $build_dir/9_hold.odb

# REPORTS
# The stage's timing is read from a new extraction, outside this session.
report_tns
report_worst_slack -max
report_worst_slack -min
