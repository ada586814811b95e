source flow/settings.tcl
set_thread_count 6

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_verilog $build_dir/1_synth.v
link_design $design_name
write_db $build_dir/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.48
set row_height 3.78
foreach {size pitch} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $pitch - round($size / $pitch)) > 1e-6} {
    error "core size $size um is not a multiple of $pitch um"
  }
}
set core_offset [expr {$sealring_offset + $bondpad_size + $pad_height + $pad_to_core}]
set core_llx [expr {ceil($core_offset / $site_width) * $site_width}]
set core_lly [expr {ceil($core_offset / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_llx}]
set die_height [expr {$core_height + 2 * $core_lly}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]
if {$utilization > $max_utilization} {
  error [format "the cells fill %.1f%% of the core, more than %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly [expr {$core_llx + $core_width}] [expr {$core_lly + $core_height}]]

# TRACKS
# The kit's pitches miss the cells' grid, so Metal1 to Metal5 take the site pitch in x and the row pitch over nine in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1
make_tracks TopMetal2

# PAD RING
proc pad_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list u_pad_$name $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst getName]
    }
  }
  error "pad $name is not in the netlist"
}

make_io_sites -horizontal_site $io_site -vertical_site $io_site -corner_site $io_corner_site \
  -offset [expr {$sealring_offset + $bondpad_size}]

foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  set pads {}
  foreach name [dict get $pad_order $side] {
    lappend pads [pad_instance $name]
  }
  place_pads -row $row {*}$pads
}

place_corners $pad_corner_cell
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_filler_cells
}
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
# The analog pads' pad pins are open in the netlist, which writes no supply net. Each gets its supply net
# here, so that its bond pad is joined to it and the net has a block pin on the pad; the power grid stage
# joins the PLL's VDDA and VSSA pins to the same nets.
foreach {supply_net kind pad} {VDDA POWER vdda VSSA GROUND vssa} {
  if {[$block findNet $supply_net] ne "NULL"} {
    error "the netlist already has a net $supply_net"
  }
  set pad_term [[$block findInst [pad_instance $pad]] findITerm pad]
  if {[$pad_term getNet] ne "NULL"} {
    error "the pad pin of u_pad_$pad is already on net [[$pad_term getNet] getName]"
  }
  set net [odb::dbNet_create $block $supply_net]
  $net setSpecial
  $net setSigType $kind
  $pad_term connect $net
}
place_bondpad -bond $bondpad_master $pad_cells -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# MACROS
proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc find_macro {name} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match "$::macro_path.$name.*" [$inst getName]]} {
      return $inst
    }
  }
  error "macro $name is not in the netlist"
}

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Channels share the height that the rows leave, by weight.
set row_heights {}
set fixed_height $north_strip_height
set weight_sum 0.0
foreach row $macro_rows {
  lassign $row orientation west east below
  set height 0.0
  foreach name [list $west $east] {
    set master [[find_macro $name] getMaster]
    set height [expr {max($height, [$master getHeight] / double($dbu))}]
  }
  lappend row_heights $height
  set fixed_height [expr {$fixed_height + $height}]
  if {$below eq "back"} {
    set fixed_height [expr {$fixed_height + $row_back_gap}]
  } else {
    set weight_sum [expr {$weight_sum + [dict get $band_weight $below]}]
  }
}
set free_height [expr {$core_height - $fixed_height}]
if {$free_height <= 0} {
  error "the SRAM rows do not fit the core height"
}

set top [expr {$core_ury - $north_strip_height}]
foreach row $macro_rows height $row_heights {
  lassign $row orientation west east below
  foreach name [list $west $east] side {west east} {
    set inst [find_macro $name]
    set master [$inst getMaster]
    if {$side eq "west"} {
      set llx [snap [expr {$core_llx + $macro_edge_gap}] $core_llx $site_width]
    } else {
      # Rounded down to the site grid, so that the east SRAM keeps at least the edge gap.
      set east_llx [expr {$core_urx - $macro_edge_gap - [$master getWidth] / double($dbu)}]
      set llx [expr {$core_llx + floor(($east_llx - $core_llx) / $site_width) * $site_width}]
    }
    if {$orientation eq "R0"} {
      set lly [snap [expr {$top - $height}] $core_lly $row_height]
    } else {
      set lly [snap [expr {$top - [$master getHeight] / double($dbu)}] $core_lly $row_height]
    }
    place_macro -macro_name [$inst getName] -location [list $llx $lly] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
  if {$below eq "back"} {
    set top [expr {$top - $height - $row_back_gap}]
  } else {
    set top [expr {$top - $height - $free_height * [dict get $band_weight $below] / $weight_sum}]
  }
}

# PLL
# The PLL and its ring sit inside the north-east corner of the core, with the PLL pins facing south.
set pll [$block findInst $pll_instance]
set pll_master [$pll getMaster]
set pll_width [expr {[$pll_master getWidth] / double($dbu)}]
set pll_height [expr {[$pll_master getHeight] / double($dbu)}]
set pll_llx [expr {$core_llx + floor(($core_urx - $pll_ring - $pll_width - $core_llx) / $site_width) * $site_width}]
set pll_lly [expr {$core_lly + floor(($core_ury - $pll_ring - $pll_height - $core_lly) / $row_height) * $row_height}]
place_macro -macro_name $pll_instance -location [list $pll_llx $pll_lly] -orientation R0 -exact
$pll setPlacementStatus FIRM

# MACRO LEGALITY
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "[$inst getName] is placed [$inst getOrient]"
  }
  foreach other [lrange $macros [expr {[lsearch $macros $inst] + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
        [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# PLL KEEP-OUT
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set ring_llx [expr {max($core_llx, $pll_llx - $pll_ring)}]
set ring_lly [expr {max($core_lly, $pll_lly - $pll_ring)}]
set ring_urx [expr {min($core_urx, $pll_llx + $pll_width + $pll_ring)}]
set ring_ury [expr {min($core_ury, $pll_lly + $pll_height + $pll_ring)}]
odb::dbBlockage_create $block [um $ring_llx] [um $ring_lly] [um $ring_urx] [um $ring_ury]

# Only the PLL's own nets may cross the ring, through a corridor under its signal pins.
set pin_xs {}
foreach mterm [$pll_master getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    set box [$mterm getBBox]
    lappend pin_xs [expr {$pll_llx + [$box xMin] / double($dbu)}] [expr {$pll_llx + [$box xMax] / double($dbu)}]
  }
}
set pin_center [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]
set corridor_llx [expr {$pin_center - $pll_corridor_width / 2.0}]
set corridor_urx [expr {$pin_center + $pll_corridor_width / 2.0}]

set tech [ord::get_db_tech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  foreach box [list \
    [list $ring_llx $pll_lly $pll_llx $ring_ury] \
    [list [expr {$pll_llx + $pll_width}] $pll_lly $ring_urx $ring_ury] \
    [list $pll_llx [expr {$pll_lly + $pll_height}] [expr {$pll_llx + $pll_width}] $ring_ury] \
    [list $ring_llx $ring_lly $corridor_llx $pll_lly] \
    [list $corridor_urx $ring_lly $ring_urx $pll_lly]] {
    lassign $box x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      odb::dbObstruction_create $block $layer [um $x0] [um $y0] [um $x1] [um $y1]
    }
  }
}

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The PLL ring also takes the rows, so that no rail or cell is left inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um $ring_lly] || [$box yMin] >= [um $ring_ury] ||
      [$box xMax] <= [um $ring_llx] || [$box xMin] >= [um $ring_urx]} {
    continue
  }
  set name [$row getName]
  set site_row [$row getSite]
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  set parts [list [list [$box xMin] [um $ring_llx]] [list [expr {[um $ring_urx] + $pitch - 1}] [$box xMax]]]
  set origin_x [$box xMin]
  odb::dbRow_destroy $row
  foreach part $parts suffix {west east} {
    lassign $part x0 x1
    set start [expr {$origin_x + (($x0 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set count [expr {($x1 - $start) / $pitch}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$suffix $site_row $start [$box yMin] $orient HORIZONTAL $count $pitch
    }
  }
}

write_db $build_dir/2_floorplan.odb
