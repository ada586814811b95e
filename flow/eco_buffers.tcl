# BUFFERS ADDED BY THE ECO STAGE ON THE ROUTED DATABASE
# Sourced by flow/eco.tcl. Two edits that the resizer does not make there (it repairs setup by sizing and pin
# swaps only, see eco.tcl):
#
# eco_clock_sink_buffers: a register or clock gate clock pin whose slew at slow exceeds $eco_clock_slew and
#   that lies more than $eco_clock_far_um (Manhattan) from the tree buffer that drives it gets a buffer of its
#   own beside the pin. (Halfway along, the legalizer moved some of them 400 um off their line, past the SRAM
#   rows, and the pins stayed over the limit.) Sign-off's clock slew limit is 150 ps at typical, and on run r08's extraction a clock
#   pin's slew at typical was 0.77 to 0.80 of its slew at slow, so 0.17 ns at slow is about 0.135 ns at
#   typical. Run r08's seven clock pins over that limit all hang straight on upper tree buffers 311 to 663 um
#   away; the slew at the end of such a wire is the wire's, whatever the driver. SRAM clock pins are left
#   alone: they are clocked early on purpose, and sign-off's clock slew check does not count them.
#
# eco_weak_driver_buffers: on the $eco_paths_per_endpoint worst paths into each endpoint whose setup slack is under
#   $eco_setup_select, in up to $eco_weak_rounds rounds (each round's buffers bring other paths to the top),
#   every cell output whose slew at slow exceeds $eco_weak_slew drives more wire than its cell can. A buffer of
#   that kind is resized to $eco_buffer_cell; any other cell gets an $eco_buffer_cell beside its output pin,
#   which takes over all its loads. In run r08c the worst paths (host link tx.slots from read_address, clock
#   gate enables from the despreader's eval_user) passed through single-strength AOI and NAND cells driving 40
#   to 140 fF with 0.6 to 1.5 ns of delay each, for which the library has no stronger size.
#
# New cells are placed PLACED at the given point; the ECO stage legalizes them and routes their nets.

set eco_clock_far_um 100.0
set eco_clock_slew 0.17
set eco_clock_buffer_cell sg13g2_buf_8
set eco_setup_select 0.10
set eco_paths_per_endpoint 3
set eco_weak_rounds 3
set eco_weak_slew 0.45
set eco_buffer_cell sg13g2_buf_8

proc eco_new_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco buffers: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco buffers: cannot create $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc eco_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# A net made or changed here has no parasitics in this session, whose other nets carry sign-off's extraction.
# It gets a wire capacitance from its pins' half perimeter and the fitted capacitance per um of
# flow/wire_rc.tcl, so that the hold repair that follows sees the delay of the new clock buffers and the
# setup rounds see that of the new buffers.
set eco_wire_cap_pf_per_um 1.79e-4

proc eco_estimate_wire {net} {
  global eco_wire_cap_pf_per_um
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [eco_pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} return
  set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    error "eco buffers: net [$net getName] is not in the timing graph"
  }
  set_load [expr {$hpwl * $eco_wire_cap_pf_per_um}] $sta_net
}

proc eco_net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc eco_clock_sink_buffers {} {
  global eco_clock_far_um eco_clock_buffer_cell eco_clock_slew
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far [expr {$eco_clock_far_um * $dbu}]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $eco_clock_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {![string match sg13g2_* [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set drivers [eco_net_driver $net]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set driver_master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$driver_master getName]]} continue
    lassign [eco_pin_xy $iterm] sx sy
    lassign [eco_pin_xy $driver] dx dy
    set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
    if {$distance > $far} {
      lappend sinks [list $iterm $driver $sx $sy $dx $dy $distance $slew]
    }
  }
  set count 0
  foreach sink $sinks {
    lassign $sink iterm driver sx sy dx dy distance slew
    set net [$iterm getNet]
    set name eco_clkbuf_$count
    set inst [eco_new_buffer $eco_clock_buffer_cell $name $sx $sy]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    $iterm connect $new_net
    eco_estimate_wire $net
    eco_estimate_wire $new_net
    puts [format "eco buffers: clock pin %s/%s, slew %.3f ns at slow, %.0f um from %s, gets %s" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew [expr {double($distance) / $dbu}] \
      [[$driver getInst] getName] $name]
    incr count
  }
  puts "eco buffers: $count clock pins over $eco_clock_slew ns and farther than $eco_clock_far_um um from their tree buffer got a buffer"
  return $count
}

proc eco_weak_driver_buffers {} {
  global eco_weak_rounds
  set total 0
  for {set round 1} {$round <= $eco_weak_rounds} {incr round} {
    set count [eco_weak_driver_round $round]
    incr total $count
    if {$count == 0} break
  }
  return $total
}

proc eco_weak_driver_round {round} {
  global eco_setup_select eco_weak_slew eco_buffer_cell eco_paths_per_endpoint
  set block [ord::get_db_block]
  set candidates [dict create]
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
    -endpoint_path_count $eco_paths_per_endpoint -unique_paths_to_endpoint -slack_max $eco_setup_select]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # Clock tree, clock gates, pads, macros and flops are left alone
      if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]
          || [string match *lgcp* $master] || [string match *df* $master] || [string match *dl* $master]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $eco_weak_slew} continue
      dict set candidates [get_full_name $pin] [list $iterm $slew]
    }
  }
  set resized 0
  set inserted 0
  foreach name [lsort [dict keys $candidates]] {
    lassign [dict get $candidates $name] iterm slew
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> strength]} {
      if {$strength >= 8} continue
      set new_master [[ord::get_db] findMaster $eco_buffer_cell]
      $inst swapMaster $new_master
      puts [format "eco buffers: round %d: %s (%s, slew %.3f ns) resized to %s" $round $name $master $slew $eco_buffer_cell]
      incr resized
      continue
    }
    set net [$iterm getNet]
    lassign [eco_pin_xy $iterm] x y
    set buffer_name eco_setupbuf_${round}_$inserted
    set buffer [eco_new_buffer $eco_buffer_cell $buffer_name $x $y]
    set new_net [odb::dbNet_create $block ${buffer_name}_net]
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      # A net that reaches a port keeps its driver on the port side; the buffer goes on the internal loads.
      puts "eco buffers: $name drives a port, left alone"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      continue
    }
    foreach load $loads {
      $load disconnect
      $load connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    eco_estimate_wire $net
    eco_estimate_wire $new_net
    puts [format "eco buffers: round %d: %s (%s, slew %.3f ns, %d loads) gets %s" $round $name $master $slew [llength $loads] $buffer_name]
    incr inserted
  }
  puts "eco buffers: round $round: on paths under $eco_setup_select ns of setup slack, $resized buffers resized and $inserted buffers added"
  report_worst_slack -max
  return [expr {$resized + $inserted}]
}
