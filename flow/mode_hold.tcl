# HOLD AND REMOVAL IN EVERY MODE, FROM SIGN-OFF'S OWN TIMING OF THE ROUTED DATABASE
# Sourced by the ECO stage (flow/eco.tcl) in its func session. The session holds one mode, and with both corners
# loaded it misjudges hold into divided and forwarded clocks, so its own hold repair leaves out the shift and
# bypass modes and the host and converter outputs. Sign-off's timing run on the routed database
# (build/flow/7_route_signoff) lists the hold and removal slack of every endpoint in every mode and corner
# (timing/MODE/CORNER/sta.tsv, rows "slack min CHECK ...").
#
# Each endpoint under $mode_hold_select in any mode and corner gets a chain of delay cells ahead of its pin (for an
# output port, ahead of its pad's core-side pin), long enough at each corner to lift its slack there to $mode_hold_target: the
# slow deficit against the cell's delay at slow, the typical and fast ones against its delay at fast, which is the
# smaller of the two. The cells of $mode_hold_cells are tried from the slowest: a chain whose slow delay would not
# leave 0.3 ns of setup slack in this session gives way to one of a faster cell, and an endpoint that no chain fits
# is left alone and printed. A missing report, or one without slack rows, stops the stage.
# Where no chain fits, the cells are tried once more for a slack of $mode_hold_floor only, which still met
# in run r12 what the 0.3 ns kept for setup refused at the full target (u_combiner.square_in[26]).

set mode_hold_select 0.02
set mode_hold_target 0.10
set mode_hold_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set mode_hold_setup_keep 0.30
set mode_hold_floor 0.01

proc mode_hold_corner_role {corner} {
  foreach role {slow typ fast} {
    if {[string match "${role}_*" $corner]} {
      return $role
    }
  }
  error "mode hold: corner $corner is none of slow, typ, fast"
}

# Deficit by endpoint and corner role: dict endpoint -> dict role -> ns
proc mode_hold_deficits {timing_dir select target} {
  set deficits [dict create]
  foreach mode {func bypass shift} {
    foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
      set path $timing_dir/$mode/$corner/sta.tsv
      if {![file exists $path]} {
        error "mode hold: $path is missing"
      }
      set role [mode_hold_corner_role $corner]
      set rows 0
      set under 0
      set f [open $path]
      while {[gets $f line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} continue
        if {[llength $fields] != 7} {
          close $f
          error "mode hold: unparsed slack row in $path: $line"
        }
        incr rows
        set slack [lindex $fields 4]
        if {![string is double -strict $slack]} {
          close $f
          error "mode hold: slack '$slack' in $path is not a number"
        }
        if {$slack >= $select} continue
        incr under
        set endpoint [lindex $fields 5]
        set need [expr {$target - $slack}]
        if {![dict exists $deficits $endpoint $role] || [dict get $deficits $endpoint $role] < $need} {
          dict set deficits $endpoint $role $need
        }
      }
      close $f
      if {$rows == 0} {
        error "mode hold: $path has no hold slack rows"
      }
      puts [format "mode hold: %s %s: %d hold and removal endpoints, %d under %.2f ns" $mode $corner $rows $under $select]
    }
  }
  return $deficits
}

# The pin ahead of which the chain goes: the endpoint pin itself, or for an output port its pad's core-side pin.
proc mode_hold_load_pin {endpoint} {
  if {[string first "/" $endpoint] < 0} {
    set bterm [[ord::get_db_block] findBTerm $endpoint]
    if {$bterm eq "NULL"} {
      error "mode hold: endpoint $endpoint is neither a pin nor a port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set core_side [[$iterm getInst] findITerm c2p]
      if {$core_side ne "NULL"} {
        return [get_pins [[$iterm getInst] getName]/c2p]
      }
    }
    error "mode hold: no pad with a core-side pin on port $endpoint"
  }
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin] != 1} {
    error "mode hold: endpoint pin $endpoint is not in the database"
  }
  return $pin
}

proc mode_hold_arc_delay {inst corner} {
  sta::redirect_string_begin
  report_dcalc -from [get_pins $inst/A] -to [get_pins $inst/X] -corner $corner -min -digits 4
  set text [sta::redirect_string_end]
  set delays {}
  foreach {match value} [regexp -all -inline {Delay = ([0-9.]+)} $text] {
    lappend delays $value
  }
  if {[llength $delays] == 0} {
    error "mode hold: no delay of $inst at $corner in:\n$text"
  }
  return [tcl::mathfunc::min {*}$delays]
}

# One delay cell between a load pin and its net, placed at the pin; the ECO stage legalizes it and
# connects its supplies. insert_buffer is not used: it crashed in the detailed placer's legalization here.
proc mode_hold_insert {load_iterm name x y cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set net [$load_iterm getNet]
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $load_iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  $load_iterm connect $new_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc mode_hold_repair {timing_dir} {
  global mode_hold_select mode_hold_target mode_hold_cells mode_hold_setup_keep mode_hold_floor
  set deficits [mode_hold_deficits $timing_dir $mode_hold_select $mode_hold_target]
  set block [ord::get_db_block]
  set chains 0
  set cells 0
  set skipped 0
  foreach endpoint [lsort [dict keys $deficits]] {
    set need [dict get $deficits $endpoint]
    set load [mode_hold_load_pin $endpoint]
    set load_name [get_full_name $load]
    set setup [get_property $load slack_max]
    set load_iterm [sta::sta_to_db_pin $load]
    if {$load_iterm eq "NULL"} {
      error "mode hold: no database pin for $load_name"
    }
    # The chain stands at the pin itself: at an SRAM's origin it left up to 1.68 ns of slew on the wire to
    # the data pins (run r08b).
    lassign [$load_iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$load_iterm getInst] getLocation] x y
    }
    set placed 0
    foreach relief [list 0.0 [expr {max(0.0, $mode_hold_target - $mode_hold_floor)}]] {
      foreach cell $mode_hold_cells {
        set first [mode_hold_insert $load_iterm mode_hold_${chains}_0 $x $y $cell]
        set first_name [$first getName]
        set d_slow [mode_hold_arc_delay $first_name slow]
        set d_fast [mode_hold_arc_delay $first_name fast]
        set count 1
        foreach role {slow typ fast} {
          if {![dict exists $need $role]} continue
          set d [expr {$role eq "slow" ? $d_slow : $d_fast}]
          set n [expr {int(ceil(([dict get $need $role] - $relief) / $d))}]
          if {$n > $count} {
            set count $n
          }
        }
        if {$setup eq "" || $setup >= 1e9 || $setup - $count * $d_slow >= $mode_hold_setup_keep} {
          set placed 1
          break
        }
        puts [format "mode hold: %s: %d x %s (%.3f ns at slow) against %.3f ns of setup slack is too slow" \
          $endpoint $count $cell [expr {$count * $d_slow}] $setup]
        # The trial cell comes out again: the load goes back on its net, and the cell and its output net go.
        set in_net [[$first findITerm A] getNet]
        set out_net [[$first findITerm X] getNet]
        $load_iterm disconnect
        $load_iterm connect $in_net
        odb::dbInst_destroy $first
        odb::dbNet_destroy $out_net
      }
      if {$placed} {
        if {$relief > 0.0} {
          puts [format "mode hold: %s: chain for a slack of %.2f ns only" $endpoint $mode_hold_floor]
        }
        break
      }
    }
    if {!$placed} {
      puts "mode hold: $endpoint left alone"
      incr skipped
      continue
    }
    for {set i 1} {$i < $count} {incr i} {
      mode_hold_insert $load_iterm mode_hold_${chains}_$i $x $y $cell
    }
    incr chains
    incr cells $count
    set deficit_text {}
    foreach role {slow typ fast} {
      if {[dict exists $need $role]} {
        lappend deficit_text [format "%s %.3f" $role [dict get $need $role]]
      }
    }
    puts [format "mode hold: %s: %d x %s (%.3f ns slow, %.3f ns fast) for %s" \
      $endpoint $count $cell $d_slow $d_fast [join $deficit_text ", "]]
  }
  puts "mode hold: $chains chains of $cells cells, $skipped endpoints left alone"
}
