# Dumps what the global-route congestion map needs from a database that holds global-route guides:
# the gcell grid, the signal layers with their pitch and the capacity adjustment that flow/grt.tcl gives
# them, the blocks (SRAMs and PLL) and every guide of every signal and clock net.
# Inputs: CONGESTION_DB (database), CONGESTION_OUT (text file). Read by scripts/congestion_map.py.
source flow/settings.tcl
set db_file $::env(CONGESTION_DB)
set out_file $::env(CONGESTION_OUT)
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The capacity adjustments are read from the global-route stage itself, so that the map uses the same
# capacities as the router did. A stage without them is an error, not a map with full capacity.
set grt_file [open flow/grt.tcl]
set grt_text [read $grt_file]
close $grt_file
set adjustments [dict create]
foreach {all layers value} [regexp -all -inline -line {^set_global_routing_layer_adjustment\s+(\S+)\s+([0-9.]+)\s*$} $grt_text] {
  set layers [string map [list {$top_signal_layer} $top_signal_layer] $layers]
  if {[regexp {^(\w+)-(\w+)$} $layers -> first last]} {
    set inside 0
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      if {[$layer getName] eq $first} { set inside 1 }
      if {$inside} { dict set adjustments [$layer getName] $value }
      if {[$layer getName] eq $last} { set inside 0 }
    }
  } else {
    dict set adjustments $layers $value
  }
}
if {[dict size $adjustments] == 0} {
  error "flow/grt.tcl sets no layer adjustment that this script can read"
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$db_file has no gcell grid: it was not globally routed"
}
set out [open $out_file w]
puts $out "dbu $dbu"
puts $out "gridx [$grid getGridX]"
puts $out "gridy [$grid getGridY]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Signal layers: the range that the flow routes signals on.
regexp {^(\w+)-(\w+)$} $signal_layers -> bottom top
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $bottom} { set inside 1 }
  if {$inside} {
    set adjustment [expr {[dict exists $adjustments [$layer getName]] ? [dict get $adjustments [$layer getName]] : 0.0}]
    puts $out "layer [$layer getName] [$layer getDirection] [$layer getPitch] $adjustment"
  }
  if {[$layer getName] eq $top} { set inside 0 }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    # For each layer, the share of the block's width (vertical layers) or height (horizontal layers) that
    # the master's obstructions and pin shapes cover: a track in that share cannot cross the block.
    set master [$inst getMaster]
    set shapes [dict create]
    foreach obs [$master getObstructions] {
      set layer [$obs getTechLayer]
      if {$layer ne "NULL"} { dict lappend shapes [$layer getName] [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]] }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL"} { dict lappend shapes [$layer getName] [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] }
        }
      }
    }
    set blocked {}
    dict for {name rects} $shapes {
      set layer [$tech findLayer $name]
      if {[$layer getType] ne "ROUTING"} continue
      if {[$layer getDirection] eq "VERTICAL"} {
        set span [$master getWidth]
        set intervals [lsort -integer -index 0 [lmap r $rects {list [lindex $r 0] [lindex $r 2]}]]
      } else {
        set span [$master getHeight]
        set intervals [lsort -integer -index 0 [lmap r $rects {list [lindex $r 1] [lindex $r 3]}]]
      }
      # Union of the intervals, each widened by the layer's pitch less its width, the room a track needs.
      set margin [expr {([$layer getPitch] - [$layer getWidth]) / 2}]
      set covered 0
      set reach -1
      foreach interval $intervals {
        lassign $interval low high
        set low [expr {max($low - $margin, $reach, 0)}]
        set high [expr {min($high + $margin, $span)}]
        if {$high > $low} {
          incr covered [expr {$high - $low}]
          set reach $high
        }
      }
      lappend blocked "$name:[format %.3f [expr {double($covered) / $span}]]"
    }
    puts $out "block [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $blocked"
  }
}

set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "g [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr guides
  }
}
close $out
if {$guides == 0} {
  error "$db_file holds no global-route guides"
}
puts "congestion dump: $guides guides from $db_file"
