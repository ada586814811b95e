source flow/settings.tcl

set passed 0
set failed 0
proc verdict {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getCoreArea]] core_llx core_lly core_urx core_ury

# UTILIZATION AT THE FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set used 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master getType] eq "BLOCK"} {
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set utilization [expr {100.0 * $used / (($core_urx - $core_llx) * ($core_ury - $core_lly))}]
verdict [expr {abs($utilization - 100.0 * $target_utilization) <= 2.0}] utilization \
  [format "%.1f%% of the core at the floorplan, target %.0f%%" $utilization [expr {100.0 * $target_utilization}]]

# PLL KEEP-OUT
set pll [$block findInst $pll_instance]
lassign [box_um [$pll getBBox]] pll_llx pll_lly pll_urx pll_ury
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x1 > $pll_llx - $pll_ring && $x0 < $pll_urx + $pll_ring && $y1 > $pll_lly - $pll_ring && $y0 < $pll_ury + $pll_ring} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] pll_keepout \
  "[llength $intruders] standard cells within $pll_ring um of the PLL [lrange $intruders 0 4]"
verdict [expr {[$pll getOrient] eq "R0" && $pll_urx + $pll_ring <= $core_urx + 0.01 && $pll_ury + $pll_ring <= $core_ury + 0.01 \
  && $core_urx - $pll_urx < 2 * $pll_ring && $core_ury - $pll_ury < 2 * $pll_ring}] pll_corner \
  "PLL [$pll getOrient] at ([format %.1f $pll_llx], [format %.1f $pll_lly]), ring inside the north-east corner of the core"

# PAD SIDES AND ORDER
lassign [box_um [$block getDieArea]] die_llx die_lly die_urx die_ury
foreach side {west south east north} {
  set positions {}
  set misplaced {}
  foreach name [dict get $pad_order $side] {
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      lappend misplaced "$name missing"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    switch $side {
      west {set on_side [expr {$x1 <= $core_llx}]; set position $y0}
      east {set on_side [expr {$x0 >= $core_urx}]; set position $y0}
      south {set on_side [expr {$y1 <= $core_lly}]; set position $x0}
      north {set on_side [expr {$y0 >= $core_ury}]; set position $x0}
    }
    if {!$on_side} {
      lappend misplaced "$name off the $side side"
    }
    lappend positions $position
  }
  set ordered [expr {$positions eq [lsort -real $positions]}]
  verdict [expr {[llength $misplaced] == 0 && $ordered}] pads_$side \
    "[llength [dict get $pad_order $side]] pads in the planned order: [expr {$ordered ? {yes} : {no}}] $misplaced"
}

# MACRO ORIENTATION AND ROWS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && $inst ne $pll} {
    lappend macros $inst
  }
}
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict [expr {[llength $turned] == 0}] macro_orientation "[llength $macros] SRAMs, not R0 or MX: $turned"

set row_faults {}
set previous_bottom $core_ury
foreach row $macro_rows {
  lassign $row orientation west east
  set boxes {}
  foreach name [list $west $east] {
    set found {}
    foreach inst $macros {
      if {[string match "$macro_path.$name.*" [$inst getName]]} {
        set found $inst
      }
    }
    if {$found eq {}} {
      lappend row_faults "$name missing"
      continue
    }
    if {[$found getOrient] ne $orientation} {
      lappend row_faults "$name [$found getOrient] in an $orientation row"
    }
    lappend boxes [box_um [$found getBBox]]
  }
  if {[llength $boxes] != 2} {
    continue
  }
  lassign $boxes west_box east_box
  if {[lindex $east_box 0] - [lindex $west_box 2] < 40.0} {
    lappend row_faults "$west and $east less than 40 um apart"
  }
  if {[lindex $west_box 1] >= [lindex $east_box 3] || [lindex $east_box 1] >= [lindex $west_box 3]} {
    lappend row_faults "$west and $east not side by side"
  }
  set top [expr {max([lindex $west_box 3], [lindex $east_box 3])}]
  if {$top > $previous_bottom} {
    lappend row_faults "row $west $east out of the planned order"
  }
  set previous_bottom [expr {min([lindex $west_box 1], [lindex $east_box 1])}]
}
verdict [expr {[llength $row_faults] == 0}] macro_rows "[llength $macro_rows] rows from north to south $row_faults"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_signal_layer] getRoutingLevel]
set highest 0
foreach range [list $signal_layers $clock_layers] {
  foreach name [split $range -] {
    set highest [expr {max($highest, [[$tech findLayer $name] getRoutingLevel])}]
  }
}
verdict [expr {$top_signal_layer eq "Metal5" && $highest <= $limit}] routing_layers \
  "signals on $signal_layers, clocks on $clock_layers, top signal layer $top_signal_layer"

# SCAN PORTS
set missing {}
foreach port {scan_in scan_out} {
  for {set bit 0} {$bit < 4} {incr bit} {
    if {[$block findBTerm "$port\[$bit\]"] eq "NULL"} {
      lappend missing "$port\[$bit\]"
    }
  }
}
verdict [expr {[llength $missing] == 0}] scan_ports "four chains from scan_in\[3:0\] to scan_out\[3:0\], missing: $missing"
puts "NOT CHECKED scan_chains: chains are stitched after placement"

puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
