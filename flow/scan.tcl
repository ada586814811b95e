# SCAN SETTINGS
set scan_flop_master sg13g2_sdfrbpq_1
set scan_plain_masters {sg13g2_dfrbpq_1}
set scan_lockup_master sg13g2_dllrq_1
set scan_output_gate sg13g2_and2_1
set scan_chain_count 4
set scan_strip_height 45.36

# Synchronizer flops stay out of the chains, so that in test mode the resets and the lock status come
# from their pins alone and no chain ends on a first stage.
set scan_excluded_patterns {*_sync.meta* *_sync.q* *_reset.meta* *_reset.rst_out_n*}

# Chains shift on ref_clk through these clock roots; a register behind any other root is left out.
set scan_clock_roots {
  u_core.u_clock_reset.u_core_clk_mux.u_cell
  u_core.u_clock_reset.u_rx_clk_mux.u_cell
  u_pad_ref_clk
}

proc scan_output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The instance that starts the clock of a register, through buffers, inverters and clock gates
proc scan_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [scan_output_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match sg13g2_*gcp_* $master]} {
      set iterm [$driver_inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$driver_inst findITerm A]
    } else {
      return [$driver_inst getName]
    }
  }
  return ""
}

proc scan_pad_net {pad pin} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $pad] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${pad}_$pin"]
    $iterm connect $net
  }
  return $net
}

# FLOP REPLACEMENT
# Every register that a chain can reach becomes a scan flop with its enable on the scan_en pad, and every
# clock gate whose test enable was tied low gets scan_en too, so that shifting clocks every register.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_master [$db findMaster $::scan_flop_master]
  set scan_en [scan_pad_net u_pad_scan_en p2c]
  set ::scan_excluded {}
  set swapped 0

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_plain_masters} continue
    set name [$inst getName]
    set reason ""
    foreach pattern $::scan_excluded_patterns {
      if {[string match $pattern $name]} {
        set reason "synchronizer"
      }
    }
    if {$reason eq ""} {
      set root [scan_clock_root $inst]
      if {$root ni $::scan_clock_roots} {
        set reason "clock from [expr {$root eq "" ? "no driver" : $root}]"
      }
    }
    if {$reason ne ""} {
      lappend ::scan_excluded [list $name $reason]
      continue
    }

    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*gcp_* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq "NULL"} {
      $enable connect $scan_en
      incr gates
      continue
    }
    set driver [scan_output_iterm $net]
    if {$driver ne "NULL" && [string match sg13g2_tielo [[[$driver getInst] getMaster] getName]]} {
      $enable disconnect
      $enable connect $scan_en
      incr gates
    }
  }
  global_connect
  puts "scan: $swapped flops replaced, $gates clock gates on scan_en, [llength $::scan_excluded] registers left out"
  foreach entry $::scan_excluded {
    puts "scan: left out [lindex $entry 0] ([lindex $entry 1])"
  }
}

# STITCHING
# Placed flops are ordered in a serpentine over horizontal strips and cut into chains of equal length.
# A lockup latch follows the last flop of a clock root wherever the next flop has another root.
proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_place_near {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_stitch {chain_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($::scan_strip_height * $dbu)}]
  set lockup_master [$db findMaster $::scan_lockup_master]
  set gate_master [$db findMaster $::scan_output_gate]
  set tie_master [$db findMaster [lindex $::tie_high 0]]
  set scan_en [scan_pad_net u_pad_scan_en p2c]

  # Flops by clock root, the root with most flops first
  set by_root [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::scan_flop_master} continue
    dict lappend by_root [scan_clock_root $inst] $inst
  }
  set roots [lsort -command {apply {{a b} {
    expr {[llength [dict get $::scan_roots_tmp $b]] - [llength [dict get $::scan_roots_tmp $a]]}
  }}} [dict keys [set ::scan_roots_tmp $by_root]]]
  set total 0
  foreach root $roots {
    incr total [llength [dict get $by_root $root]]
  }

  # The main root fills the chains in serpentine order; the smaller roots close the last chain.
  set ordered {}
  foreach root $roots {
    foreach inst [scan_serpentine [dict get $by_root $root] $strip] {
      lappend ordered [list $inst $root]
    }
  }
  set chains {}
  set start 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $::scan_chain_count}]
    lappend chains [lrange $ordered $start [expr {$end - 1}]]
    set start $end
  }

  set out [open $chain_file w]
  puts $out "chain\tposition\tinstance\tmaster"
  set lockups 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set previous_net [scan_pad_net u_pad_scan_in$chain p2c]
    set previous_root ""
    set previous_inst ""
    set position 0
    foreach entry [lindex $chains $chain] {
      lassign $entry inst root
      if {$previous_root ne "" && $root ne $previous_root} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        lassign [scan_center $previous_inst] x y
        scan_place_near $latch $x $y
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_${lockups}_tie"]
        scan_place_near $tie $x $y
        set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_reset_n"]
        [$tie findITerm [lindex $::tie_high 1]] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $previous_net
        puts $out "$chain\t$position\t[$latch getName]\t$::scan_lockup_master"
        incr position
        incr lockups
      }
      set scan_input [$inst findITerm SCD]
      $scan_input connect $previous_net
      puts $out "$chain\t$position\t[$inst getName]\t$::scan_flop_master"
      incr position
      set q [$inst findITerm Q]
      set previous_net [$q getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $previous_net
      }
      set previous_root $root
      set previous_inst $inst
    }

    # scan_out stays low unless scan_en is high.
    set pad [$block findInst u_pad_scan_out$chain]
    set pad_input [$pad findITerm c2p]
    $pad_input disconnect
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    lassign [scan_center $pad] x y
    scan_place_near $gate $x $y
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_en
    set out_net [odb::dbNet_create $block "scan_out_gate_${chain}_x"]
    [$gate findITerm X] connect $out_net
    $pad_input connect $out_net
    puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
  }
  close $out
  global_connect
  puts "scan: $total flops in $::scan_chain_count chains, $lockups lockup latches"
}
