source flow/settings.tcl
set_thread_count 6
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# The analog pads feed the PLL alone, on supply nets of their own, which the floorplan stage made on the
# pads' pad pins and bond pads.
foreach {supply_net kind} {VDDA POWER VSSA GROUND} {
  set net [$block findNet $supply_net]
  if {$net eq "NULL" || [$net getSigType] ne $kind || [llength [$net getBTerms]] == 0} {
    error "the floorplan left no $kind net $supply_net with a block pin"
  }
}
foreach {net pad pin kind} {VDDA vdda VDDA -power VSSA vssa VSSA -ground} {
  add_global_connection -net $net -inst_pattern "^u_pad_$pad\$" -pin_pattern {^pad$} $kind
  add_global_connection -net $net -inst_pattern "^$pll_instance\$" -pin_pattern "^$pin\$" $kind
}
global_connect

# PLL CUT-OUT
# Temporary blockages on the top metals keep the core grid off the PLL, its ring and the analog straps.
set pll [$block findInst $pll_instance]
set pll_box [$pll getBBox]
set ring_dbu [um $pll_ring]
set cutout_llx [expr {[$pll_box xMin] - $ring_dbu}]
set cutout_urx [expr {[$pll_box xMax] + $ring_dbu}]
foreach pad {vdda vssa} {
  set pad_box [[$block findInst u_pad_$pad] getBBox]
  set cutout_llx [expr {min($cutout_llx, [$pad_box xMin])}]
  set cutout_urx [expr {max($cutout_urx, [$pad_box xMax])}]
}
set cutout_urx [expr {min($cutout_urx, [[$block getCoreArea] xMax])}]
set cutout_lly [expr {[$pll_box yMin] - $ring_dbu}]

# TopMetal1 is also kept clear up to the pads, where the straps cross the core ring's TopMetal2 side.
set cutout [list \
  [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
    $cutout_llx $cutout_lly $cutout_urx [[$block getDieArea] yMax]] \
  [odb::dbObstruction_create $block [$tech findLayer TopMetal2] \
    $cutout_llx $cutout_lly $cutout_urx [[$block getCoreArea] yMax]]]

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $core_ring_width \
  -spacings $core_ring_spacing -core_offsets $core_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supplies are upright Metal4 pins, so Metal5 stripes cross them and rise to TopMetal1.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach obstruction $cutout {
  odb::dbObstruction_destroy $obstruction
}

# ANALOG SUPPLY STRAPS
proc layer_rect {wire layer box} {
  lassign $box x0 y0 x1 y1
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}

# Fill a box with the largest cut array that the via rule allows.
proc via_array {wire rule_name box} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set rule [$tech findViaGenerateRule $rule_name]
  set layers {}
  set enclosure 0
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    set layer_rule [$rule getViaLayerRule $i]
    lappend layers [$layer_rule getLayer]
    if {[$layer_rule hasEnclosure]} {
      set enclosure [expr {max($enclosure, [tcl::mathfunc::max {*}[$layer_rule getEnclosure]])}]
    }
    if {[$layer_rule hasRect]} {
      set cut [[$layer_rule getRect] dx]
      set pitch [lindex [$layer_rule getSpacing] 0]
    }
  }
  lassign $box x0 y0 x1 y1
  set columns [expr {($x1 - $x0 - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure - $cut) / $pitch + 1}]
  set params [odb::dbViaParams]
  $params setBottomLayer [lindex $layers 0]
  $params setTopLayer [lindex $layers 1]
  $params setCutLayer [lindex $layers 2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
    $params set$side $enclosure
  }
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block "[[$wire getNet] getName]_${rule_name}_[llength [$block getVias]]"]
  $via setViaGenerateRule $rule
  $via setViaParams $params
  odb::dbSBox_create $wire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

proc pin_boxes {inst pin layer} {
  set boxes {}
  foreach shape [[$inst findITerm $pin] getGeometries] {
    lassign $shape shape_layer rect
    if {[$shape_layer getName] eq $layer} {
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# Each strap leaves its pad's inner pin on TopMetal1, turns on TopMetal2 in the band above the PLL
# and drops on TopMetal1 over the PLL to its Metal3 pin.
# Strap edges stay on the 5 nm manufacturing grid: centres are rounded to 10 nm and the half width is whole.
proc on_grid {value} {
  return [expr {10 * round($value / 10.0)}]
}
set half [um [expr {$analog_strap_width / 2.0}]]
set pll_top [[$pll getBBox] yMax]
set jog_step [on_grid [expr {$ring_dbu / 3}]]
set jog_y $pll_top
foreach {net pad pin} {VSSA vssa VSSA VDDA vdda VDDA} {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set jog_y [expr {$jog_y + $jog_step}]

  set pad_inst [$block findInst u_pad_$pad]
  set inner {}
  foreach box [pin_boxes $pad_inst pad Metal3] {
    set distance [expr {abs(([lindex $box 1] + [lindex $box 3]) / 2 - $pll_top)}]
    if {$inner eq {} || $distance < $nearest} {
      set inner $box
      set nearest $distance
    }
  }
  lassign $inner px0 py0 px1 py1
  lassign [lindex [pin_boxes $pll $pin Metal3] 0] qx0 qy0 qx1 qy1
  set pad_x [on_grid [expr {($px0 + $px1) / 2}]]
  set pin_x [on_grid [expr {($qx0 + $qx1) / 2}]]
  # A strap whose pad pin spans the PLL pin's column runs straight down, with no jog to leave a notch.
  if {$pin_x - $half >= $px0 && $pin_x + $half <= $px1} {
    set pad_x $pin_x
  }

  set stub [list [expr {$pad_x - $half}] [expr {$py1 - [um $analog_stub_length]}] [expr {$pad_x + $half}] $py1]
  layer_rect $wire Metal3 [list $px0 [lindex $stub 1] $px1 $py1]
  layer_rect $wire Metal4 $stub
  layer_rect $wire Metal5 $stub
  via_array $wire via3Array $stub
  via_array $wire via4Array $stub
  via_array $wire viaTop1Array $stub

  set landing [list [expr {$pin_x - $half}] $qy0 [expr {$pin_x + $half}] $qy1]
  layer_rect $wire Metal4 $landing
  layer_rect $wire Metal5 $landing
  via_array $wire via3Array $landing
  via_array $wire via4Array $landing
  via_array $wire viaTop1Array $landing

  if {$pad_x == $pin_x} {
    layer_rect $wire TopMetal1 [list [expr {$pin_x - $half}] $qy0 [expr {$pin_x + $half}] $py1]
    continue
  }
  layer_rect $wire TopMetal1 [list [expr {$pad_x - $half}] [expr {$jog_y - $half}] [expr {$pad_x + $half}] $py1]
  layer_rect $wire TopMetal1 [list [expr {$pin_x - $half}] $qy0 [expr {$pin_x + $half}] [expr {$jog_y + $half}]]
  layer_rect $wire TopMetal2 [list [expr {min($pad_x, $pin_x) - $half}] [expr {$jog_y - $half}] \
    [expr {max($pad_x, $pin_x) + $half}] [expr {$jog_y + $half}]]
  foreach x [list $pad_x $pin_x] {
    via_array $wire viaTop2Array [list [expr {$x - $half}] [expr {$jog_y - $half}] [expr {$x + $half}] [expr {$jog_y + $half}]]
  }
}

# SUPPLY CHECKS
proc wire_boxes {net} {
  set boxes {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia]} {
        lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

set analog_boxes [concat [wire_boxes VDDA] [wire_boxes VSSA]]
foreach net {VDD VSS IOVDD IOVSS} {
  foreach box [wire_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    foreach analog $analog_boxes {
      lassign $analog analog_layer ax0 ay0 ax1 ay1
      if {$layer eq $analog_layer && $x1 > $ax0 && $ax1 > $x0 && $y1 > $ay0 && $ay1 > $y0} {
        error "an analog strap on $layer touches $net at ([expr {$x0 / $dbu}], [expr {$y0 / $dbu}])"
      }
    }
  }
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# The analog supplies enter through their pads and have no block pins.
check_power_grid -net VDDA -dont_require_terminals
check_power_grid -net VSSA -dont_require_terminals

write_db $build_dir/3_pdn.odb
