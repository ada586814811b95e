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
  set joined 0
  eco_update_timing
  set origin [eco_origin]
  foreach sink $sinks {
    lassign $sink iterm driver sx sy dx dy distance slew
    set net [$iterm getNet]
    set leaf [eco_near_leaf $iterm $driver $far $origin]
    if {$leaf ne ""} {
      set leaf_net [[$leaf findITerm X] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      eco_estimate_wire $net
      eco_estimate_wire $leaf_net
      puts [format "eco buffers: clock pin %s/%s, slew %.3f ns at slow, %.0f um from %s, joins the leaf %s of the same branch" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew [expr {double($distance) / $dbu}] \
        [[$driver getInst] getName] [$leaf getName]]
      incr joined
      continue
    }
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
  puts "eco buffers: $count clock pins over $eco_clock_slew ns and farther than $eco_clock_far_um um from their tree buffer got a buffer, $joined joined a nearer leaf"
  return $count
}

# The net at the top of the buffers above a clock net: a clock gate's output, or the root gate's.
proc eco_tree_top_net {net} {
  for {set i 0} {$i < 32} {incr i} {
    set drivers [eco_net_driver $net]
    if {[llength $drivers] != 1 || ![eco_is_buffer [[lindex $drivers 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $drivers 0] getInst] findITerm A] getNet]
  }
  error "eco buffers: no top above clock net [$net getName]"
}

# A leaf buffer of the same branch (below the same clock gate) within $far of a sink pin, with room for one more
# load, and whose clock arrives no later than 0.05 ns after that of the sink's own driver; the nearest of them.
proc eco_near_leaf {iterm driver far origin} {
  set top [eco_tree_top_net [$iterm getNet]]
  if {![info exists ::eco_top_buffers([$top getName])]} {
    set ::eco_top_buffers([$top getName]) [eco_subtree_buffers $top]
  }
  set limit [eco_iterm_arrival $driver $origin]
  if {$limit eq ""} {
    return ""
  }
  set limit [expr {$limit + 0.05}]
  lassign [eco_pin_xy $iterm] sx sy
  set best ""
  set best_distance $far
  foreach buffer $::eco_top_buffers([$top getName]) {
    if {$buffer eq [$driver getInst]} continue
    set out [$buffer findITerm X]
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set loads 0
    set leaf 1
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} continue
      incr loads
      if {[eco_is_buffer [$other getInst]]} {
        set leaf 0
      }
    }
    if {!$leaf || $loads == 0 || $loads >= 8} continue
    lassign [eco_pin_xy $out] bx by
    set distance [expr {abs($sx - $bx) + abs($sy - $by)}]
    if {$distance >= $best_distance} continue
    set arrival [eco_iterm_arrival $out $origin]
    if {$arrival eq "" || $arrival > $limit} continue
    set best $buffer
    set best_distance $distance
  }
  return $best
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

# SRAM CLOCK PINS
# The clock tree stage hangs each SRAM clock pin on an early tree net, which can be far from the pin. A pin
# whose slew at slow exceeds $eco_sram_clock_slew gets a buffer of its own beside the tree buffer, so that the
# long wire is driven by a buffer with no other load (run r11: u_core.desp0 A_CLK, 660 um away, 0.71 ns
# against the SRAM's 0.595 ns).
set eco_sram_clock_slew 0.45
set eco_sram_clock_cell sg13g2_buf_16

proc eco_sram_clock_buffers {} {
  global eco_sram_clock_slew eco_sram_clock_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![string match *_CLK [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1} {
        error "eco buffers: SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] is not in the timing graph"
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $eco_sram_clock_slew} continue
      set drivers [eco_net_driver $net]
      if {[llength $drivers] != 1} {
        error "eco buffers: SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] has [llength $drivers] drivers"
      }
      set driver [lindex $drivers 0]
      lassign [eco_pin_xy $driver] dx dy
      lassign [eco_pin_xy $iterm] sx sy
      set name eco_sramclk_$count
      set buffer [eco_new_buffer $eco_sram_clock_cell $name $dx [expr {$dy + ($sy < $dy ? -4 : 4) * $dbu}]]
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      $iterm connect $new_net
      eco_estimate_wire $net
      eco_estimate_wire $new_net
      puts [format "eco buffers: SRAM clock pin %s/%s, slew %.3f ns at slow, %.0f um from %s, gets %s" \
        [$inst getName] [[$iterm getMTerm] getName] $slew [expr {double(abs($sx - $dx) + abs($sy - $dy)) / $dbu}] \
        [[$driver getInst] getName] $name]
      incr count
    }
  }
  puts "eco buffers: $count SRAM clock pins over $eco_sram_clock_slew ns got a buffer"
  return $count
}

# LATE PORT REGISTERS
# Sign-off holds the clock arrival of every register on the core clock that takes an input or drives an output
# within 0.5 ns of their mean. The clock tree stage delays early ones; a late one here moves its clock pin up
# the tree, one buffer at a time, until it is within $eco_port_late of the mean (run r11: the scan chain head
# u_core.u_capture.sum_q[59], 0.63 ns after the mean).
set eco_port_late 0.30
set eco_port_levels 3

proc eco_port_register_clocks {} {
  global eco_port_late eco_port_levels
  set data_inputs [get_ports {adc_sdo* host_rx_valid host_rx_d* scan_in*}]
  set port_insts {}
  foreach pin [concat [get_fanin -to [all_outputs] -startpoints_only -flat] [get_fanout -from $data_inputs -endpoints_only -flat]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL"} { lappend port_insts [[$iterm getInst] getName] }
  }
  set port_pins {}
  foreach pin [all_registers -clock_pins -rise_clock clk_core] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getInst] getName] in $port_insts} { lappend port_pins $pin }
  }
  if {[llength $port_pins] == 0} {
    error "eco buffers: no port register on clk_core"
  }
  eco_update_timing
  set mean [eco_mean_arrival $port_pins]
  set moved 0
  foreach pin $port_pins {
    set arrival [eco_clock_arrival $pin]
    if {$arrival eq "" || $arrival <= $mean + $eco_port_late} continue
    set iterm [sta::sta_to_db_pin $pin]
    set start $arrival
    for {set level 1} {$level <= $eco_port_levels && $arrival > $mean + $eco_port_late} {incr level} {
      set net [$iterm getNet]
      set drivers [eco_net_driver $net]
      if {[llength $drivers] != 1} break
      set driver_inst [[lindex $drivers 0] getInst]
      if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} break
      set parent [[$driver_inst findITerm A] getNet]
      $iterm disconnect
      $iterm connect $parent
      eco_estimate_wire $net
      eco_estimate_wire $parent
      eco_update_timing
      set arrival [eco_clock_arrival $pin]
    }
    puts [format "eco buffers: port register %s from %.3f to %.3f ns at slow, mean %.3f ns" \
      [get_full_name $pin] $start $arrival $mean]
    incr moved
  }
  puts "eco buffers: $moved port registers moved up the clock tree"
  return $moved
}

# A worst arrival read from a vertex is the one of the last timing update, so a change of connection is
# followed by a report, which updates the arrivals.
proc eco_update_timing {} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
}

proc eco_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

proc eco_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [eco_clock_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco buffers: clk_core reaches none of the port registers"
  }
  return [expr {$sum / $count}]
}

# CLOCK TREE DETOURS
# Run after the stage's repairs, since a net whose pins change loses sign-off's parasitics in this session and
# keeps only a lumped estimate, which would show the whole branch below it early to the setup and hold repair.
# Their timing is read by sign-off on the stage's database, and the hold pass mends what they leave.
#
# eco_detour_leaf_clocks: a leaf buffer of a register tree whose latest clock pin arrives more than
#   $eco_detour_late after the PLL pin at slow, and whose parent buffer lies more than $eco_detour_um farther
#   from it than the grandparent buffer does, takes its clock from the grandparent's net. The tree builder can
#   cluster such a leaf under a parent far away, so that its clock runs out along one long wire and back along
#   another; the slew at the end of each wire also slows the buffer it drives.
set eco_detour_late 3.2
set eco_detour_um 300.0

proc eco_detour_leaf_clocks {} {
  global eco_detour_late eco_detour_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  eco_update_timing
  set origin [eco_clock_arrival [get_pins $::pll_instance/CLK]]
  if {$origin eq ""} {
    error "eco buffers: clk_core has no arrival at $::pll_instance/CLK"
  }
  # Latest arrival at each leaf buffer's clock pins
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -rise_clock clk_core] {
    set arrival [eco_clock_arrival $pin]
    if {$arrival eq "" || $arrival - $origin <= $eco_detour_late} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set drivers [eco_net_driver [$iterm getNet]]
    if {[llength $drivers] != 1} continue
    set leaf [[lindex $drivers 0] getInst]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
    set name [$leaf getName]
    if {![dict exists $leaves $name] || [dict get $leaves $name] < $arrival - $origin} {
      dict set leaves $name [expr {$arrival - $origin}]
    }
  }
  set moved 0
  foreach name [lsort [dict keys $leaves]] {
    set leaf [$block findInst $name]
    set leaf_in [$leaf findITerm A]
    set parent_net [$leaf_in getNet]
    set drivers [eco_net_driver $parent_net]
    if {[llength $drivers] != 1} continue
    set parent [[lindex $drivers 0] getInst]
    if {![string match sg13g2_buf_* [[$parent getMaster] getName]]} continue
    set grand_net [[$parent findITerm A] getNet]
    set drivers [eco_net_driver $grand_net]
    if {[llength $drivers] != 1} continue
    set grand_out [lindex $drivers 0]
    if {![string match sg13g2_buf_* [[[$grand_out getInst] getMaster] getName]]} continue
    lassign [eco_pin_xy $leaf_in] lx ly
    lassign [eco_pin_xy [lindex [eco_net_driver $parent_net] 0]] px py
    lassign [eco_pin_xy $grand_out] gx gy
    set parent_um [expr {double(abs($lx - $px) + abs($ly - $py)) / $dbu}]
    set grand_um [expr {double(abs($lx - $gx) + abs($ly - $gy)) / $dbu}]
    set loads [expr {[llength [$grand_net getITerms]] - 1}]
    if {$parent_um - $grand_um <= $eco_detour_um || $loads >= 8} {
      puts [format "eco buffers: leaf %s, latest sink %.3f ns, parent %s %.0f um, grandparent %s %.0f um with %d loads: left alone" \
        $name [dict get $leaves $name] [$parent getName] $parent_um [[$grand_out getInst] getName] $grand_um $loads]
      continue
    }
    $leaf_in disconnect
    $leaf_in connect $grand_net
    eco_estimate_wire $parent_net
    eco_estimate_wire $grand_net
    puts [format "eco buffers: leaf %s, latest sink %.3f ns, moved from %s (%.0f um) to the net of %s (%.0f um)" \
      $name [dict get $leaves $name] [$parent getName] $parent_um [[$grand_out getInst] getName] $grand_um]
    incr moved
  }
  puts "eco buffers: [dict size $leaves] leaf buffers with a clock pin later than $eco_detour_late ns, $moved moved up the tree"
  return $moved
}

# eco_sram_tap_bypass: an SRAM clock pin that is the only load of its tree buffer and arrives more than
#   $eco_sram_tap_late after the SRAMs' mean at slow is joined to that buffer's input net, and the buffer goes.
#   The SRAM clocks are to lead the registers by 0.6 to 1.2 ns on average, and the detours that the leaf move
#   takes out bring the registers' mean earlier.
set eco_sram_tap_late 0.05

proc eco_sram_tap_bypass {} {
  global eco_sram_tap_late
  set block [ord::get_db_block]
  eco_update_timing
  set pins [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "name == A_CLK || name == B_CLK"]
  if {[llength $pins] == 0} {
    error "eco buffers: no SRAM clock pin"
  }
  set mean [eco_mean_arrival $pins]
  set bypassed 0
  foreach pin $pins {
    set arrival [eco_clock_arrival $pin]
    if {$arrival eq "" || $arrival <= $mean + $eco_sram_tap_late} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set drivers [eco_net_driver $net]
    if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    set tap [[lindex $drivers 0] getInst]
    if {![string match sg13g2_buf_* [[$tap getMaster] getName]]} continue
    set tap_name [$tap getName]
    set input_net [[$tap findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    $iterm connect $input_net
    eco_estimate_wire $input_net
    puts [format "eco buffers: SRAM clock pin %s, %.3f ns at slow against a mean of %.3f ns, joined to the input net of %s, which goes" \
      [get_full_name $pin] $arrival $mean $tap_name]
    incr bypassed
  }
  puts "eco buffers: $bypassed SRAM clock taps with a single load bypassed"
  return $bypassed
}

# BRANCHES OVER THE INSERTION LIMIT
# The specification limits the insertion delay from the PLL pin to 3.0 ns at slow. In run r13, 593 register
# clock pins arrived later than that, most of them below the resampler window's clock gate and the combiner's
# gain accumulator gate. Three edits take them in, on branches whose latest register is later than
# $eco_insertion_late after the PLL pin at slow in this session:
#
# eco_recenter_clock_buffers: a buffer of a register branch (one with no clock gate or SRAM below it) whose
#   latest load the clock reaches over $eco_recenter_wire ns after its output pin, and which stands over
#   $eco_recenter_um from the median of its driver's and its loads' pins, moves to that median. A buffer load
#   that the move leaves over $eco_recenter_um away joins the nearest other load of the same driver that has
#   room and stands at most half as far. The window's clkbuf_3_5_0 stood below the SRAM hist0, 378 um from that
#   median and 300 um from its eight loads above the SRAM, which the clock reached 0.21 ns after it, with slow
#   edges that made each of them 0.09 ns slower than its peers.
# eco_gate_tap_bypass: the clock gate of such a branch, when it is the only load of a tap buffer, is joined to
#   the tap's input net and the tap goes (0.14 ns of sg13g2_buf_8 ahead of the window's gate).
# eco_gate_buffer_beside: the single tree buffer that such a gate drives, when it stands more than
#   $eco_gate_buffer_um from the gate, moves beside it, since the gate cell is weak: the combiner's gate took
#   0.39 ns to drive 135 um of wire, the window's 0.22 ns to drive 10 um.
# The moves change nets after the repairs, so their timing is read by sign-off on the stage's database, and the
# hold pass mends what they leave (flow/eco_hold.tcl).
set eco_insertion_late 2.95
set eco_recenter_um 150.0
set eco_recenter_wire 0.08
set eco_gate_buffer_um 40.0

proc eco_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Sink pins below a clock net, through buffers.
proc eco_subtree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[eco_is_buffer $inst]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[eco_subtree_sinks $out]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Tree buffers below a clock net, top first.
proc eco_subtree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[eco_is_buffer $inst]} {
      lappend buffers $inst
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend buffers {*}[eco_subtree_buffers $out]
      }
    }
  }
  return $buffers
}

proc eco_iterm_arrival {iterm origin} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    return ""
  }
  set arrival [eco_clock_arrival $pin]
  if {$arrival eq ""} {
    return ""
  }
  return [expr {$arrival - $origin}]
}

proc eco_latest_sink {net origin} {
  set latest ""
  foreach iterm [eco_subtree_sinks $net] {
    set arrival [eco_iterm_arrival $iterm $origin]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

proc eco_origin {} {
  set origin [eco_clock_arrival [get_pins $::pll_instance/CLK]]
  if {$origin eq ""} {
    error "eco buffers: clk_core has no arrival at $::pll_instance/CLK"
  }
  return $origin
}

# Clock gates of the design, the root gate aside, with the latest sink below each.
proc eco_late_gates {} {
  global eco_insertion_late
  set block [ord::get_db_block]
  eco_update_timing
  set origin [eco_origin]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} continue
    if {[$inst getName] in $::clock_root_cells} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    set latest [eco_latest_sink $out $origin]
    if {$latest ne "" && $latest > $eco_insertion_late} {
      lappend gates [list $inst $latest]
    }
  }
  return $gates
}

# A moved cell keeps its nets' extracted parasitics in the timer until a pin of theirs changes, so its pins are
# taken off and put back, and its nets get the lumped estimate.
proc eco_reestimate_buffer {buffer} {
  foreach terminal {A X} {
    set iterm [$buffer findITerm $terminal]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    eco_estimate_wire $net
  }
}

proc eco_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Buffers of the clock tree whose sinks are all registers, with the latest sink below each, from a walk of the
# tree below the root gate and below every other clock gate. A clock gate or an SRAM below a buffer makes it
# part of the upper tree, which these edits leave alone.
proc eco_register_branch_walk {net origin} {
  set pure 1
  set latest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[eco_is_buffer $inst]} {
      set out [[$inst findITerm X] getNet]
      if {$out eq "NULL"} continue
      lassign [eco_register_branch_walk $out $origin] sub_pure sub_latest
      set ::eco_branch([$inst getName]) [list $sub_pure $sub_latest]
      if {!$sub_pure} {
        set pure 0
      }
      set arrival $sub_latest
    } else {
      if {$master eq $::clock_gate_cell || [string match RM_* $master]} {
        set pure 0
      }
      set arrival [eco_iterm_arrival $iterm $origin]
    }
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return [list $pure $latest]
}

proc eco_recenter_clock_buffers {} {
  global eco_recenter_um eco_recenter_wire eco_insertion_late
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  eco_update_timing
  set origin [eco_origin]
  array unset ::eco_branch
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out ne "NULL"} {
      eco_register_branch_walk $out $origin
    }
  }
  set moves {}
  foreach name [lsort [array names ::eco_branch]] {
    lassign $::eco_branch($name) pure latest
    if {!$pure || $latest eq "" || $latest <= $eco_insertion_late} continue
    set buffer [$block findInst $name]
    set out [[$buffer findITerm X] getNet]
    set drivers [eco_net_driver [[$buffer findITerm A] getNet]]
    if {[llength $drivers] != 1} continue
    set out_arrival [eco_iterm_arrival [$buffer findITerm X] $origin]
    if {$out_arrival eq ""} continue
    set wire 0.0
    set xs {}
    set ys {}
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [eco_pin_xy $iterm] x y
      lappend xs $x
      lappend ys $y
      set arrival [eco_iterm_arrival $iterm $origin]
      if {$arrival ne "" && $arrival - $out_arrival > $wire} {
        set wire [expr {$arrival - $out_arrival}]
      }
    }
    if {[llength $xs] == 0 || $wire <= $eco_recenter_wire} continue
    lassign [eco_pin_xy [lindex $drivers 0]] dx dy
    set nx [eco_median [concat $xs [list $dx]]]
    set ny [eco_median [concat $ys [list $dy]]]
    lassign [eco_pin_xy [$buffer findITerm X]] bx by
    set step_um [expr {double(abs($nx - $bx) + abs($ny - $by)) / $dbu}]
    if {$step_um <= $eco_recenter_um} continue
    lappend moves [list $buffer $nx $ny $wire $step_um $latest]
  }
  foreach move $moves {
    lassign $move buffer nx ny wire step_um latest
    lassign [$buffer getLocation] lx ly
    lassign [eco_pin_xy [$buffer findITerm X]] bx by
    $buffer setLocation [expr {int($lx + $nx - $bx)}] [expr {int($ly + $ny - $by)}]
    eco_reestimate_buffer $buffer
    puts [format "eco buffers: tree buffer %s, latest register %.3f ns, %.3f ns of wire to its latest load, moves %.0f um to (%.1f, %.1f)" \
      [$buffer getName] $latest $wire $step_um [expr {double($nx) / $dbu}] [expr {double($ny) / $dbu}]]
  }
  # A buffer load that the move leaves more than $eco_recenter_um away joins the nearest other load of the
  # moved buffer's driver that has room and stands at most half as far (same parent net, so the same gate).
  set rejoined 0
  foreach move $moves {
    set buffer [lindex $move 0]
    set out [[$buffer findITerm X] getNet]
    set parent_net [[$buffer findITerm A] getNet]
    lassign [eco_pin_xy [$buffer findITerm X]] bx by
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal] || ![eco_is_buffer [$iterm getInst]]} continue
      lassign [eco_pin_xy $iterm] x y
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance <= $eco_recenter_um * $dbu} continue
      set best ""
      set best_distance [expr {$distance / 2}]
      foreach sibling [$parent_net getITerms] {
        if {[$sibling isOutputSignal]} continue
        set other [$sibling getInst]
        if {$other eq $buffer || ![eco_is_buffer $other]} continue
        set other_net [[$other findITerm X] getNet]
        if {[llength [$other_net getITerms]] - 1 >= 8} continue
        lassign [eco_pin_xy [$other findITerm X]] ox oy
        set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq ""} continue
      set best_net [[$best findITerm X] getNet]
      $iterm disconnect
      $iterm connect $best_net
      eco_estimate_wire $out
      eco_estimate_wire $best_net
      puts [format "eco buffers: %s, %.0f um from the moved %s, joins %s %.0f um away" [[$iterm getInst] getName] \
        [expr {double($distance) / $dbu}] [$buffer getName] [$best getName] [expr {double($best_distance) / $dbu}]]
      incr rejoined
    }
  }
  puts "eco buffers: [llength $moves] register tree buffers moved to the median of their pins, $rejoined loads left far behind joined a sibling"
  return [llength $moves]
}

proc eco_gate_tap_bypass {} {
  set bypassed 0
  foreach entry [eco_late_gates] {
    lassign $entry gate latest
    set clk [$gate findITerm CLK]
    set net [$clk getNet]
    set drivers [eco_net_driver $net]
    if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    set tap [[lindex $drivers 0] getInst]
    if {![eco_is_buffer $tap]} continue
    set tap_name [$tap getName]
    set input_net [[$tap findITerm A] getNet]
    $clk disconnect
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    $clk connect $input_net
    eco_estimate_wire $input_net
    puts [format "eco buffers: clock gate %s, latest register %.3f ns, joined to the input net of its tap %s, which goes" \
      [$gate getName] $latest $tap_name]
    incr bypassed
  }
  puts "eco buffers: $bypassed clock gate taps bypassed"
  return $bypassed
}

proc eco_gate_buffer_beside {} {
  global eco_gate_buffer_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach entry [eco_late_gates] {
    lassign $entry gate latest
    set gclk [$gate findITerm GCLK]
    set net [$gclk getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load $iterm
      }
    }
    set buffer [$load getInst]
    if {![eco_is_buffer $buffer]} continue
    lassign [eco_pin_xy $gclk] gx gy
    lassign [eco_pin_xy $load] lx ly
    set um [expr {double(abs($gx - $lx) + abs($gy - $ly)) / $dbu}]
    if {$um <= $eco_gate_buffer_um} continue
    lassign [$gate getLocation] x y
    set width [[$gate getMaster] getWidth]
    $buffer setLocation [expr {$x + $width}] $y
    eco_reestimate_buffer $buffer
    puts [format "eco buffers: clock gate %s, latest register %.3f ns, drove %s %.0f um away, which moves beside it" \
      [$gate getName] $latest [$buffer getName] $um]
    incr moved
  }
  puts "eco buffers: $moved first tree buffers of late clock gates moved beside their gate"
  return $moved
}

# SRAM CLOCK LEAD
# The SRAM clocks are to lead the registers by 0.6 to 1.2 ns on average at slow (Dochart-ARX plan, SRAM read
# and hold), and the edits above bring the registers' mean earlier. eco_sram_lead_taps: while the lead is under
# $eco_sram_lead_min, the latest SRAM clock pin is fed by a new $eco_sram_lead_buffer beside the driver of the
# net two buffers above it, which the clock reaches about 0.4 ns earlier; both clock pins of a two-port SRAM on
# one net move together. A tapped net keeps fewer than 8 loads.
set eco_sram_lead_min 0.65
set eco_sram_lead_buffer sg13g2_buf_16

proc eco_sram_lead {sram_pins} {
  set names {}
  foreach pin $sram_pins {
    lappend names [get_full_name $pin]
  }
  set registers {}
  foreach pin [all_registers -clock_pins -rise_clock clk_core] {
    if {[get_full_name $pin] ni $names} {
      lappend registers $pin
    }
  }
  return [expr {[eco_mean_arrival $registers] - [eco_mean_arrival $sram_pins]}]
}

proc eco_sram_lead_taps {} {
  global eco_sram_lead_min eco_sram_lead_buffer
  set block [ord::get_db_block]
  set pins [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "name == A_CLK || name == B_CLK"]
  if {[llength $pins] == 0} {
    error "eco buffers: no SRAM clock pin"
  }
  set done {}
  set count 0
  while 1 {
    eco_update_timing
    set lead [eco_sram_lead $pins]
    if {$lead >= $eco_sram_lead_min} break
    # The latest SRAM clock pin not yet moved
    set latest ""
    foreach pin $pins {
      set name [get_full_name $pin]
      if {$name in $done} continue
      set arrival [eco_clock_arrival $pin]
      if {$arrival ne "" && ($latest eq "" || $arrival > [lindex $latest 1])} {
        set latest [list $pin $arrival]
      }
    }
    if {$latest eq ""} {
      puts [format "eco buffers: SRAM clock lead %.3f ns, no SRAM clock pin left to move" $lead]
      break
    }
    lassign $latest pin arrival
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set moving {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        lappend moving $other
        lappend done "[$inst getName]/[[$other getMTerm] getName]"
      }
    }
    # Two buffers up
    set target $net
    set ok 1
    for {set level 0} {$level < 2} {incr level} {
      set drivers [eco_net_driver $target]
      if {[llength $drivers] != 1 || ![eco_is_buffer [[lindex $drivers 0] getInst]]} {
        set ok 0
        break
      }
      set target [[[[lindex $drivers 0] getInst] findITerm A] getNet]
    }
    set drivers [eco_net_driver $target]
    if {!$ok || [llength $drivers] != 1 || [llength [$target getITerms]] >= 8} {
      puts [format "eco buffers: SRAM clock pin %s, %.3f ns: no net two buffers above it with room, left alone" [get_full_name $pin] $arrival]
      continue
    }
    lassign [eco_pin_xy [lindex $drivers 0]] x y
    set name eco_sram_lead_$count
    set buffer [eco_new_buffer $eco_sram_lead_buffer $name $x $y]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $target
    [$buffer findITerm X] connect $new_net
    foreach moved $moving {
      $moved disconnect
      $moved connect $new_net
    }
    eco_estimate_wire $net
    eco_estimate_wire $target
    eco_estimate_wire $new_net
    puts [format "eco buffers: SRAM clock lead %.3f ns; %s, %.3f ns, fed by %s from net %s of %s" $lead \
      [get_full_name $pin] $arrival $name [$target getName] [[[lindex $drivers 0] getInst] getName]]
    incr count
  }
  puts [format "eco buffers: %d SRAM clock taps added, SRAM clock lead %.3f ns in this session" $count $lead]
  return $count
}
