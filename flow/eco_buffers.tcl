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
