source flow/settings.tcl
set_thread_count 10
read_db $build_dir/4_place.odb

# Hold is repaired at the fast corner, so both corners are loaded.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# CONSTRAINTS
# OpenSTA only warns when an object in the SDC matches nothing, so the warnings are caught and fail the stage.
proc read_constraints {} {
  foreach sdc $::env(SDC) {
    tee -variable sdc_log [list read_sdc $sdc]
    if {[regexp -line {^.*(not found|matched no|no .* matched).*$} $sdc_log unmatched]} {
      error "$sdc names an object that does not exist: $unmatched"
    }
  }
}

read_constraints
source flow/wire_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# The tree builder reconnects the inputs of the clock muxes and gates, which dont_touch forbids, so the wrapped
# kit cells are released for it and held again afterwards.
set wrapped_cells {}
foreach cell [get_cells *u_cell] {
  if {[string match sg13g2_* [get_property $cell ref_name]]} {
    lappend wrapped_cells $cell
  }
}
unset_dont_touch $wrapped_cells

# CLOCK ROOT
# The core clock mux and the root gate stand in the corridor under the PLL's clock pin, so that the tree
# starts at the PLL and not where the placer left them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pll [$block findInst $pll_instance]
lassign [[$pll findITerm CLK] getAvgXY] found pll_clk_x pll_clk_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {[[$pll getBBox] yMin] - round($pll_ring * $dbu) - 2 * $row_height}]
set root_x [expr {$pll_clk_x - round(10 * $dbu)}]
foreach name $clock_root_cells {
  set inst [$block findInst $name]
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
  set root_x [expr {[[$inst getBBox] xMax] + round(2 * $dbu)}]
}

# The lock synchronizer's output drives the root gate, which is dont_touch, so no buffer can go on that net.
# Its flops stand below the root cells rather than where the placer left them.
set sync_x [expr {$pll_clk_x - round(10 * $dbu)}]
set sync_y [expr {$root_y - 2 * $row_height}]
foreach name {u_core.u_clock_reset.u_lock_sync.meta$_DFF_PN0_ u_core.u_clock_reset.u_lock_sync.q$_DFF_PN0_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "lock synchronizer flop $name not found" }
  $inst setLocation $sync_x $sync_y
  $inst setPlacementStatus PLACED
  set sync_x [expr {[[$inst getBBox] xMax] + round(2 * $dbu)}]
}
set_placement_padding -global -left 1 -right 1
detailed_placement
# The tree builder otherwise moves the root gate to the sinks' centre and clones the mux there, which put
# 1.3 ns of wire between the PLL and the root. Both cells are locked while the tree is built.
foreach name $clock_root_cells {
  [$block findInst $name] setPlacementStatus LOCKED
}

estimate_parasitics -placement
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks. The wires from the
# root in the north-east corner to the sinks' centre are buffered every 400 um: at 100 um the mean register
# arrival was 5.1 ns. Balancing loads are left out: the builder finds no layout for its inverter here (CTS-0118).
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 -balance_levels -dont_use_dummy_load -apply_ndr none

# CLOCK TRUNK
# The builder leaves the wire from the root gate to the root of its tree, about 1.9 mm from the north-east
# corner to the core centre, without repeaters (1.9 ns at slow). The trunk gets a buffer beside the gate,
# whose drive is weak, and then one every trunk_step um.
proc trunk_repeaters {net_name master step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "$net_name has no driver or no load"
  }
  lassign [$driver getAvgXY] found x0 y0
  set x1 0.0
  set y1 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set x1 [expr {$x1 + $x / double([llength $loads])}]
    set y1 [expr {$y1 + $y / double([llength $loads])}]
  }
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set count [expr {int(ceil($length / $step))}]
  foreach iterm $loads {
    $iterm disconnect
  }
  set net_in $net
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {($i - 1) / double($count)}]
    set buffer [odb::dbInst_create $block $master clk_trunk_$i]
    $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net_in
    set net_in [odb::dbNet_create $block clk_trunk_${i}_x]
    $net_in setSigType CLOCK
    [$buffer findITerm X] connect $net_in
  }
  foreach iterm $loads {
    $iterm connect $net_in
  }
  puts [format "trunk: %s, %.0f um, %d repeaters" $net_name $length $count]
}

trunk_repeaters $clock_root_net [[ord::get_db] findMaster $trunk_buffer] $trunk_step
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
set_dont_touch [get_cells clk_trunk_*]

set_propagated_clock [all_clocks]

# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# SCAN LINKS
# Hold on the links from each flop to the next flop's scan input is repaired under the functional clocks,
# which share the tree with the scan clock. scan_en is released from case analysis for that. Its own paths, which
# every sign-off mode holds constant, and the scan outputs, which shift mode times at the scan clock's period, are
# cut in the flow only.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_false_path -to [get_ports scan_out*]
# With both corners loaded, a divided or forwarded clock takes the slow corner's latency up to its divider at the
# fast corner too. In run r07 hold repair here then put four delay cells (3.5 ns) at the root of the core reset
# tree for removal misses into the TX clock that sign-off, one corner at a time, does not see. Hold into those
# clocks is left to sign-off's per-corner analysis, as in the later stages.
set_false_path -hold -to [get_clocks {clk_core_div4* adc_sclk* host_tx_clk}]

# The wrapped cells are held again. repair_clock_nets is not run: it would put a buffer between the PLL pin
# and the held clock mux (RSZ-3006), and the trunk already buffers the long clock wires.
set_dont_touch $wrapped_cells
estimate_parasitics -placement

# SRAM CLOCK TAPS
# An SRAM's read data binds its paths, so each SRAM clock pin is moved up its branch of the tree to a net
# that the clock reaches about sram_tap_lead earlier than the registers, through a buffer of its own.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clk_core reaches none of the registers"
  }
  return [expr {$sum / $count}]
}

# Arrivals exist only once the timer has searched.
report_worst_slack -max
set register_target [mean_arrival [all_registers -clock_pins -rise_clock clk_core]]
set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
set sram_taps 0
foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "name == A_CLK || name == B_CLK"] {
  set iterm [sta::sta_to_db_pin $pin]
  set target [expr {$register_target - $sram_tap_lead}]
  set net [$iterm getNet]
  # Walk up through the tree's buffers while their inputs are still later than the target.
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    set arrival [clock_arrival [lindex [get_pins [[$driver getInst] getName]/A] 0]]
    if {$arrival eq "" || $arrival < $target} break
    set net [$input getNet]
  }
  if {$net eq [$iterm getNet]} continue
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set offset [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? 6000 : -6000}]
  set old_net [$iterm getNet]
  $iterm disconnect
  set tap [odb::dbInst_create $block $tap_master clk_sram_tap_$sram_taps]
  $tap setLocation $pin_x [expr {$pin_y + $offset}]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $net
  set tap_net [odb::dbNet_create $block clk_sram_tap_${sram_taps}_x]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  $iterm connect $tap_net
  # A tree buffer left without loads goes.
  set orphan [[lindex [$old_net getITerms] 0] getInst]
  if {[llength [$old_net getITerms]] == 1 && [string match sg13g2_buf_* [[$orphan getMaster] getName]]} {
    odb::dbInst_destroy $orphan
    odb::dbNet_destroy $old_net
  }
  incr sram_taps
}
global_connect
puts [format "SRAM clock taps: %d pins moved, register mean arrival %.3f ns" $sram_taps $register_target]
estimate_parasitics -placement
set_placement_padding -global -left 1 -right 1
detailed_placement

# CLOCK GATE TAPS
# The builder hangs every clock gate at the same depth, so the registers behind the large gates, whose own
# subtrees are four or five levels deep, arrived up to 1.1 ns after the ungated registers (run r07, 3.9 ns at
# the latest). A gate whose registers arrive later than the ungated registers' mean is fed from higher up its
# branch, by the delay that its own subtree adds, through a buffer of its own beside the gate. The second pass
# takes the arrivals that the first one left.
report_worst_slack -max
proc register_arrivals {gate_inst} {
  set pins {}
  set stack [list [[$gate_inst findITerm GCLK] getNet]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        set key "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $::register_pin $key]} { lappend pins [dict get $::register_pin $key] }
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        lappend stack [[$inst findITerm X] getNet]
      }
    }
  }
  return $pins
}
set ::register_pin [dict create]
foreach pin [all_registers -clock_pins -rise_clock clk_core] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set ::register_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}
set ungated {}
foreach pin [all_registers -clock_pins -rise_clock clk_core] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set gated 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [$inst getName] ne "u_core.u_clock_reset.u_root_gate.u_cell"} {
      set gated 1
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {!$gated} { lappend ungated $pin }
}
set gate_target [mean_arrival $ungated]
puts [format "gate taps: %d ungated registers, mean arrival %.3f ns" [llength $ungated] $gate_target]
set gate_taps 0
for {set pass 1} {$pass <= 2} {incr pass} {
if {$pass > 1} {
  estimate_parasitics -placement
  report_worst_slack -max
  set gate_target [mean_arrival $ungated]
}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [$gate getName] eq "u_core.u_clock_reset.u_root_gate.u_cell"} continue
  set pins [register_arrivals $gate]
  if {[llength $pins] == 0} continue
  set excess [expr {[mean_arrival $pins] - $gate_target}]
  if {$excess < 0.1} continue
  set clock_iterm [$gate findITerm CLK]
  set gate_arrival [clock_arrival [lindex [get_pins [$gate getName]/CLK] 0]]
  # The tap buffer adds about 0.15 ns of its own.
  set target [expr {$gate_arrival - $excess + 0.15}]
  set net [$clock_iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set arrival [clock_arrival [lindex [get_pins [[$driver getInst] getName]/A] 0]]
    if {$arrival eq "" || $arrival < $target} break
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[llength [$upper getITerms]] >= 8} break
    set net $upper
  }
  if {$net eq [$clock_iterm getNet]} continue
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set old_net [$clock_iterm getNet]
  $clock_iterm disconnect
  set tap [odb::dbInst_create $block $tap_master clk_gate_tap_$gate_taps]
  $tap setLocation $pin_x [expr {$pin_y + 6000}]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $net
  set tap_net [odb::dbNet_create $block clk_gate_tap_${gate_taps}_x]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  $clock_iterm connect $tap_net
  set orphan [[lindex [$old_net getITerms] 0] getInst]
  if {[llength [$old_net getITerms]] == 1 && [string match sg13g2_buf_* [[$orphan getMaster] getName]]} {
    odb::dbInst_destroy $orphan
    odb::dbNet_destroy $old_net
  }
  incr gate_taps
}
}
global_connect
puts "gate taps: $gate_taps gates moved up"
estimate_parasitics -placement
set_placement_padding -global -left 1 -right 1
detailed_placement


# ROOT GATE
# The builder puts two buffers of its own between the core clock mux and the root gate, which has no other
# load there. They are taken out, and the gate is fed by the mux.
set root_gate [$block findInst u_core.u_clock_reset.u_root_gate.u_cell]
unset_dont_touch [get_cells u_core.u_clock_reset.u_root_gate.u_cell]
set removed 0
while {1} {
  set clock_iterm [$root_gate findITerm CLK]
  set net [$clock_iterm getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$driver eq "" || $loads != 1 || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
  set buffer [$driver getInst]
  set upper [[$buffer findITerm A] getNet]
  $clock_iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $clock_iterm connect $upper
  incr removed
}
set_dont_touch [get_cells u_core.u_clock_reset.u_root_gate.u_cell]
puts "root gate: $removed buffers removed ahead of it"

# LOCK SYNCHRONIZER CLOCK
# The lock synchronizer is clocked ahead of the root gate, about 2 ns before the registers behind it, which
# breaks the port-register skew in bypass and shift. Buffers ahead of its branch bring it to their mean.
estimate_parasitics -placement
report_worst_slack -max
set lock_pins [get_pins -of_objects [get_cells {u_core.u_clock_reset.u_lock_sync.*}] -filter "name == CLK"]
set core_pins {}
foreach pin [all_registers -clock_pins -rise_clock clk_core] {
  if {[lsearch -exact $lock_pins $pin] < 0} { lappend core_pins $pin }
}
set core_mean [mean_arrival $core_pins]
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set mux [$block findInst u_core.u_clock_reset.u_core_clk_mux.u_cell]
lassign [[$mux findITerm X] getAvgXY] found mux_x mux_y
set delays 0
while {$delays < 24 && [mean_arrival $lock_pins] < $core_mean - 0.15} {
  # The branch's root is the buffer on the mux output that leads to the lock synchronizer.
  set mux_net [[$mux findITerm X] getNet]
  set branch_root ""
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[$iterm getInst] ne $root_gate} { set branch_root $iterm }
  }
  if {$branch_root eq ""} { error "lock synchronizer branch not found on the mux output" }
  $branch_root disconnect
  set delay [odb::dbInst_create $block $delay_master clk_lock_delay_$delays]
  $delay setLocation $mux_x [expr {$mux_y - 6000 - 4000 * $delays}]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $mux_net
  set delay_net [odb::dbNet_create $block clk_lock_delay_${delays}_x]
  $delay_net setSigType CLOCK
  [$delay findITerm X] connect $delay_net
  $branch_root connect $delay_net
  incr delays
  estimate_parasitics -placement
  report_worst_slack -max
}
puts [format "lock synchronizer: %d buffers, arrival %.3f ns against the mean %.3f ns" $delays [mean_arrival $lock_pins] $core_mean]
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement


# REFERENCE BRANCH
# In bypass and shift the reference pad clocks the core too. The registers on the reference clock (its reset
# and lock status synchronizers and the PLL enable) were clocked about 2 ns ahead of the core's registers, and
# the lock status register, which drives pll_lock, gave a port-register skew of 3.7 ns in r06. Buffers ahead of
# their branch bring them to the core registers' mean as the reference pad would clock those in bypass.
proc reaches_only_registers {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} continue
    if {$depth < 12 && [string match sg13g2_buf_* [$master getName]]} {
      if {![reaches_only_registers [[$inst findITerm X] getNet] [expr {$depth + 1}]]} { return 0 }
      continue
    }
    return 0
  }
  return 1
}
proc delay_branch {net_name branch_iterm count master location name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  lassign $location x y
  $branch_iterm disconnect
  set buffer [odb::dbInst_create $block $master ${name}_$count]
  $buffer setLocation $x [expr {$y - 4000 * $count}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_${count}_x]
  $out setSigType CLOCK
  [$buffer findITerm X] connect $out
  $branch_iterm connect $out
  return [$buffer findITerm A]
}

estimate_parasitics -placement
report_worst_slack -max
set ref_pad [$block findInst u_pad_ref_clk]
set ref_net [[$ref_pad findITerm p2c] getNet]
set ref_branch ""
foreach iterm [$ref_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [reaches_only_registers [[$inst findITerm X] getNet] 0]} {
    set ref_branch $iterm
  }
}
if {$ref_branch eq ""} { error "reference branch: no buffer on [$ref_net getName] leads to registers alone" }
# The branch's registers, found by walking its buffers
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set clock_pin_of "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}
set ref_pins {}
set stack [list [[[$ref_branch getInst] findITerm X] getNet]]
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend ref_pins [dict get $clock_pin_of "[$inst getName]/[[$iterm getMTerm] getName]"]
    } else {
      lappend stack [[$inst findITerm X] getNet]
    }
  }
}
set core_mux [$block findInst u_core.u_clock_reset.u_core_clk_mux.u_cell]
set core_pins [all_registers -clock_pins -rise_clock clk_core]
set ref_target [expr {[clock_arrival [get_pins u_core.u_clock_reset.u_core_clk_mux.u_cell/A1]] + [mean_arrival $core_pins] \
  - [clock_arrival [get_pins u_core.u_clock_reset.u_core_clk_mux.u_cell/A0]]}]
lassign [[$ref_pad findITerm p2c] getAvgXY] found ref_x ref_y
# Delay cells, each about 0.3 ns at slow; the builder's buffer after them restores the slew.
set ref_delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set ref_delays 0
while {$ref_delays < 16 && [mean_arrival $ref_pins] < $ref_target - 0.15} {
  set ref_branch [delay_branch [$ref_net getName] $ref_branch $ref_delays $ref_delay_master [list $ref_x [expr {$ref_y - 20000}]] clk_ref_delay]
  incr ref_delays
  estimate_parasitics -placement
  report_worst_slack -max
}
puts [format "reference branch: %d buffers, registers at %.3f ns against %.3f ns" $ref_delays [mean_arrival $ref_pins] $ref_target]

# PORT REGISTERS
# The registers on the core clock that drive an output or take an input must arrive within 0.5 ns of their
# mean. An early one gets buffers of its own ahead of its clock pin.
set port_cells {}
# Inputs that every mode holds constant (scan_en, test_mode), the asynchronous rst_n and the clock pads reach
# registers without a port path, so they are left out.
set data_inputs [get_ports {adc_sdo* host_rx_valid host_rx_d* scan_in*}]
foreach pin [concat [get_fanin -to [all_outputs] -startpoints_only -flat] [get_fanout -from $data_inputs -endpoints_only -flat]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "" && $iterm ne "NULL"} { lappend port_cells [[$iterm getInst] getName] }
}
set port_pins {}
foreach pin $core_pins {
  if {[[[sta::sta_to_db_pin $pin] getInst] getName] in $port_cells} { lappend port_pins $pin }
}
set port_delays 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set port_mean [mean_arrival $port_pins]
  set moved 0
  foreach pin $port_pins {
    set arrival [clock_arrival $pin]
    if {$arrival eq "" || $arrival >= $port_mean - 0.2} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    delay_branch [[$iterm getNet] getName] $iterm $port_delays $delay_master [list $x [expr {$y + 8000}]] clk_port_delay
    incr port_delays
    incr moved
  }
  puts "port registers: pass $pass, $moved registers delayed"
  if {$moved == 0} break
  estimate_parasitics -placement
  report_worst_slack -max
}
set spread {}
foreach pin $port_pins { lappend spread [clock_arrival $pin] }
puts [format "port registers: %d on the core clock, %d buffers, arrivals %.3f to %.3f ns, mean %.3f ns" [llength $port_pins] \
  $port_delays [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] [mean_arrival $port_pins]]
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup -repair_tns 100
source flow/buffer_chains.tcl
if {[remove_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  remove_rebuffer_chains
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_latency -clocks clk_core -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock nets above the kit's fanout limit
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    } else {
      incr sinks
    }
  }
  if {$sinks > 8} {
    puts "clock fanout: [$net getName] driven by $driver has $sinks sinks"
  }
}

# Earliest and latest clk_core rise at the given clock pins
proc report_insertion {label pins corner} {
  set earliest {}
  set latest {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk_core \^ } [$path tag] -> path_corner] || $path_corner ne $corner} continue
        set arrival [expr {[$path arrival] * 1e9}]
        if {$side eq "min" && ($earliest eq "" || $arrival < [lindex $earliest 0])} {
          set earliest [list $arrival [get_full_name $pin]]
        }
        if {$side eq "max" && ($latest eq "" || $arrival > [lindex $latest 0])} {
          set latest [list $arrival [get_full_name $pin]]
        }
      }
      $paths finish
    }
  }
  if {$earliest eq "" || $latest eq ""} {
    error "clk_core reaches none of the $label at the $corner corner"
  }
  puts [format "insertion %s %s: %d pins, min %.3f ns (%s), max %.3f ns (%s)" $label $corner [llength $pins] \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
}

set register_clock_pins [all_registers -clock_pins -rise_clock clk_core]
set sram_clock_pins [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "name == A_CLK || name == B_CLK"]
foreach corner {slow fast} {
  report_insertion registers $register_clock_pins $corner
  report_insertion "SRAM clock pins" $sram_clock_pins $corner
}

write_db $build_dir/5_cts.odb
