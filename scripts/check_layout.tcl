source flow/settings.tcl

set passed 0
set failed 0
proc verdict {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: [string trim $detail]"
  } else {
    incr ::failed
    puts "FAIL $item: [string trim $detail]"
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $bx1 > $ax0 && $ay1 > $by0 && $by1 > $ay0}]
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 >= $bx0 && $bx1 >= $ax0 && $ay1 >= $by0 && $by1 >= $ay0}]
}

proc rect {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# Filler cells count neither as used area nor as intruders.
proc logic_cell {master} {
  return [expr {[$master isCore] && [$master getType] ne "CORE_SPACER" && [$master getName] ni $::filler_cells}]
}

proc point_um {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set layout_db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$build_dir/final.odb"}]
read_db $layout_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [rect [$block getCoreArea]] core_llx core_lly core_urx core_ury
puts "layout check of $layout_db"

# UTILIZATION
set utilization_limit 70.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[logic_cell $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly) / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$cell_area > 0 && $utilization <= $utilization_limit}] utilization \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2), limit %.0f%%" \
    $utilization $cell_area $macro_area $core_area $utilization_limit]

# PLL KEEP-OUT
set pll [$block findInst $pll_instance]
if {$pll eq "NULL"} {
  error "$pll_instance is not in $layout_db"
}
set ring [expr {round($pll_ring * $dbu)}]
lassign [rect [$pll getBBox]] pll_llx pll_lly pll_urx pll_ury
set keepout [list [expr {$pll_llx - $ring}] [expr {$pll_lly - $ring}] [expr {$pll_urx + $ring}] [expr {$pll_ury + $ring}]]

set intruders {}
foreach inst [$block getInsts] {
  if {[logic_cell [$inst getMaster]] && [overlaps [rect [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] pll_keepout_cells \
  "[llength $intruders] standard cells within $pll_ring um of $pll_instance [lrange $intruders 0 4]"

set pll_nets {}
foreach iterm [$pll getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    lappend pll_nets [$iterm getNet]
  }
}

# Every routed signal and clock shape is read once, for the keep-out and for the top layer.
set routed_nets 0
set top_level 0
set foreign_nets {}
set crossing_nets {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set own [expr {$net in $pll_nets}]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      if {![overlaps [rect $shape] $keepout]} {
        continue
      }
      if {$own} {
        dict set crossing_nets [$net getName] 1
      } else {
        dict set foreign_nets [$net getName] \
          [point_um [expr {max([$shape xMin], [lindex $keepout 0])}] [expr {max([$shape yMin], [lindex $keepout 1])}]]
      }
    }
  }
}

# Without detailed routing the global-route guides stand in. A guide covers whole routing cells, so the
# cells on the ring's edge, only partly inside, are left out.
set source "routed wires of $routed_nets nets"
if {$routed_nets == 0} {
  lassign [[$block getGCellGrid] getGridX] first second
  set pitch [expr {$second - $first}]
  lassign $keepout x0 y0 x1 y1
  set guide_keepout [list [expr {$x0 + $pitch}] [expr {$y0 + $pitch}] [expr {$x1 - $pitch}] [expr {$y1 - $pitch}]]
  set guided_nets 0
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[$net getSigType] in {POWER GROUND} || [llength $guides] == 0} {
      continue
    }
    incr guided_nets
    set own [expr {$net in $pll_nets}]
    foreach guide $guides {
      set box [$guide getBox]
      set top_level [expr {max($top_level, [[$guide getLayer] getRoutingLevel])}]
      if {![overlaps [rect $box] $guide_keepout]} {
        continue
      }
      if {$own} {
        dict set crossing_nets [$net getName] 1
      } else {
        dict set foreign_nets [$net getName] [point_um [expr {max([$box xMin], $x0)}] [expr {max([$box yMin], $y0)}]]
      }
    }
  }
  set source "global-route guides of $guided_nets nets, no detailed routing"
  set routed_nets $guided_nets
}
set offenders {}
foreach name [lrange [dict keys $foreign_nets] 0 4] {
  lappend offenders "$name at [dict get $foreign_nets $name]"
}
verdict [expr {$routed_nets > 0 && [dict size $foreign_nets] == 0}] pll_keepout_wires \
  "[dict size $foreign_nets] foreign nets and [dict size $crossing_nets] of the PLL's own within $pll_ring um of $pll_instance ($source) [join $offenders {, }]"

set limit [[$tech findLayer $top_signal_layer] getRoutingLevel]
set highest [expr {$top_level > 0 ? [[$tech findRoutingLayer $top_level] getName] : "none"}]
verdict [expr {$routed_nets > 0 && $top_level <= $limit}] signal_layers \
  "highest signal layer $highest, limit $top_signal_layer"

# ANALOG SUPPLY ISOLATION
proc analog_pin {iterm net_name pad} {
  set inst [$iterm getInst]
  set name [$inst getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {($name eq $::pll_instance && $pin eq $net_name) || ($name eq "u_pad_$pad" && $pin eq "pad") \
    || ([[$inst getMaster] getName] eq $::bondpad_master && [string match "*u_pad_$pad" $name])}]
}

# A via counts as one box on each of its metal layers.
proc sbox_shapes {sbox} {
  if {![$sbox isVia]} {
    return [list [list [$sbox getTechLayer] [rect $sbox]]]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  lassign [$sbox getViaXY] x y
  set extents [dict create]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set box_rect [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    if {[dict exists $extents $layer]} {
      lassign [dict get $extents $layer] x0 y0 x1 y1
      lassign $box_rect bx0 by0 bx1 by1
      set box_rect [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
    }
    dict set extents $layer $box_rect
  }
  set shapes {}
  dict for {layer box_rect} $extents {
    lappend shapes [list $layer $box_rect]
  }
  return $shapes
}

set analog_pads {VDDA vdda VSSA vssa}
set pin_faults {}
foreach {net_name pad} $analog_pads {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend pin_faults "no net $net_name"
    continue
  }
  set nets [list $net]
  set pad_inst [$block findInst u_pad_$pad]
  set pad_iterm [expr {$pad_inst eq "NULL" ? "NULL" : [$pad_inst findITerm pad]}]
  foreach {label iterm} [list $pll_instance/$net_name [$pll findITerm $net_name] u_pad_$pad/pad $pad_iterm] {
    if {$iterm eq "NULL"} {
      lappend pin_faults "$label missing"
    } elseif {[$iterm getNet] eq "NULL"} {
      lappend pin_faults "$label unconnected"
    } elseif {[$iterm getNet] ne $net} {
      lappend pin_faults "$label on [[$iterm getNet] getName]"
      lappend nets [$iterm getNet]
    }
  }
  foreach candidate [lsort -unique $nets] {
    foreach iterm [$candidate getITerms] {
      if {![analog_pin $iterm $net_name $pad]} {
        lappend pin_faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$candidate getName]"
      }
    }
  }
}
verdict [expr {[llength $pin_faults] == 0}] vdda_isolation_pins \
  "[llength $pin_faults] connection faults on VDDA and VSSA besides $pll_instance and their pads [join [lrange $pin_faults 0 5] {, }]"

set analog {}
set unstrapped {}
foreach {net_name pad} $analog_pads {
  set net [$block findNet $net_name]
  set count [llength $analog]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        foreach shape [sbox_shapes $sbox] {
          lappend analog [list $net_name {*}$shape]
        }
      }
    }
  }
  if {[llength $analog] == $count} {
    lappend unstrapped $net_name
  }
}

set reach {}
foreach shape $analog {
  lassign [lindex $shape 2] x0 y0 x1 y1
  if {$reach eq {}} {
    set reach [list $x0 $y0 $x1 $y1]
  }
  lassign $reach rx0 ry0 rx1 ry1
  set reach [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
}

proc record_contact {net_name layer box_rect other} {
  foreach shape $::analog {
    lassign $shape analog_net analog_layer analog_rect
    if {$analog_net eq $net_name || $analog_layer ne $layer || ![touches $analog_rect $box_rect]} {
      continue
    }
    dict set ::contacts "$other-$analog_net" \
      "$other touches $analog_net on [$layer getName] at [point_um [lindex $box_rect 0] [lindex $box_rect 1]]"
  }
}

# Special wires of every other supply, the other analog strap, and the pins of cells under the straps
set contacts [dict create]
foreach shape $analog {
  lassign $shape net_name layer box_rect
  record_contact $net_name $layer $box_rect $net_name
}
if {$reach ne {}} {
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getName] in [dict keys $analog_pads]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![touches [rect $sbox] $reach]} {
          continue
        }
        foreach shape [sbox_shapes $sbox] {
          record_contact {} {*}$shape [$net getName]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![touches [rect [$inst getBBox]] $reach]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      foreach {net_name pad} $analog_pads {
        if {[analog_pin $iterm $net_name $pad]} {
          continue
        }
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer pin_rect
          foreach shape $analog {
            lassign $shape analog_net analog_layer analog_rect
            if {$analog_net eq $net_name && $analog_layer eq $layer && [touches $analog_rect [rect $pin_rect]]} {
              dict set contacts "[$inst getName]-$net_name" \
                "pin [$inst getName]/[[$iterm getMTerm] getName] touches $net_name on [$layer getName]"
            }
          }
        }
      }
    }
  }
}
verdict [expr {[llength $unstrapped] == 0 && [dict size $contacts] == 0}] vdda_isolation_shapes \
  "[llength $analog] strap shapes, [dict size $contacts] contacts with other nets [join [lrange [dict values $contacts] 0 4] {, }] [expr {[llength $unstrapped] ? "no straps on $unstrapped" : ""}]"

# The core grid keeps off the top metals over the PLL and its ring.
set grid_shapes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name in $layout_db"
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps [rect $sbox] $keepout]} {
        continue
      }
      foreach shape [sbox_shapes $sbox] {
        lassign $shape layer box_rect
        if {[$layer getName] in {TopMetal1 TopMetal2} && [overlaps $box_rect $keepout]} {
          lappend grid_shapes "$net_name [$layer getName] at [point_um {*}[lrange $box_rect 0 1]]"
        }
      }
    }
  }
}
verdict [expr {[llength $grid_shapes] == 0}] vdda_isolation_cutout \
  "[llength $grid_shapes] core grid shapes on the top metals within $pll_ring um of $pll_instance [join [lrange $grid_shapes 0 4] {, }]"

# PAD SIDES
set planned {}
foreach side {west south east north} {
  set positions {}
  set misplaced {}
  foreach name [dict get $pad_order $side] {
    set inst [$block findInst u_pad_$name]
    lappend planned u_pad_$name
    if {$inst eq "NULL"} {
      lappend misplaced "$name missing"
      continue
    }
    lassign [rect [$inst getBBox]] x0 y0 x1 y1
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
  set ordered [expr {$positions eq [lsort -integer $positions]}]
  verdict [expr {[llength $misplaced] == 0 && $ordered}] pad_sides_$side \
    "[llength [dict get $pad_order $side]] pads in the planned order: [expr {$ordered ? {yes} : {no}}] $misplaced"
}

set unplanned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER} && [$inst getName] ni $planned} {
    lappend unplanned [$inst getName]
  }
}
verdict [expr {[llength $unplanned] == 0}] pad_sides_unplanned "[llength $unplanned] pads outside the pad order $unplanned"

# MACRO ORIENTATION
set srams 0
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {$inst eq $pll} {
    set allowed {R0}
  } else {
    set allowed {R0 MX}
    incr srams
  }
  if {[$inst getOrient] ni $allowed} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict [expr {$srams == 12 && [llength $turned] == 0}] macro_orientation \
  "$srams SRAMs R0 or MX and $pll_instance R0, turned: $turned"

puts "layout check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
