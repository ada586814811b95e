source flow/settings.tcl
set_thread_count 10
read_db $build_dir/3_pdn.odb
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}

# SCAN FLOPS
# The constraints are read after the flops are replaced, since they name registers.
source flow/scan.tcl
scan_swap

# CONSTRAINTS
# OpenSTA only warns when an object in the SDC matches nothing, so the warnings are caught and fail the stage.
set sdc_files $::env(SDC)
foreach sdc $sdc_files {
  tee -variable sdc_log [list read_sdc $sdc]
  if {[regexp -line {^.*(not found|matched no|no .* matched).*$} $sdc_log unmatched]} {
    error "$sdc names an object that does not exist: $unmatched"
  }
}
if {[llength [all_clocks]] == 0} {
  error "the constraints define no clock"
}
source flow/wire_rc.tcl
set_dont_use $dont_use_cells

tee -variable setup_log {check_setup -verbose -no_clock -loops -generated_clocks}
if {[string trim $setup_log] ne ""} {
  error "the constraints leave registers untimed"
}

# An asynchronous input has no input delay but a set_max_delay, which times its paths.
tee -variable input_log {check_setup -verbose -no_input_delay}
set untimed {}
foreach line [split $input_log "\n"] {
  if {[regexp {^  (\S+)$} $line match port] && [llength [find_timing_paths -from [get_ports $port]]] == 0} {
    lappend untimed $port
  }
}
if {[llength $untimed] > 0} {
  error "inputs without a timed path: $untimed"
}

# Forwarded clock ports carry a generated clock and no data, so they are no missing constraint.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
tee -variable endpoint_log {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $endpoint_log "\n"] {
  # Scan inputs are joined only once the chains are stitched after global placement.
  if {[regexp {^  (\S+)$} $line match endpoint] && $endpoint ni $clock_sources && ![string match */SCD $endpoint]} {
    lappend unconstrained $endpoint
  }
}
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] endpoints are unconstrained: [lrange $unconstrained 0 9]"
}

# SYNTHESIS BUFFERS
# The kit cells inside the wrappers carry generated clocks and exceptions, so they stay as synthesized.
foreach cell [get_cells *u_cell] {
  if {[string match sg13g2_* [get_property $cell ref_name]]} {
    set_dont_touch $cell
  }
}
remove_buffers

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.3
global_placement -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
scan_stitch $build_dir/scan_chains.tsv
# The constraints are read again for the exceptions on the lockup latches.
foreach sdc $sdc_files {
  read_sdc $sdc
}

# RESET TREE
# The core reset reaches about 10,000 flops. Left to repair_design it became chains of sg13g2_buf_1 nine deep
# with 1.8 ns of slew (run r06), so it is built as a tree of strong buffers, each at the centre of its sinks.
source flow/reset_tree.tcl
build_buffer_tree u_core.core_rst_n {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 8
global_connect

# REPAIR
# Margins and a wire-length limit leave room for the detours and coupling that routing adds, which the
# estimates do not see.
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source flow/buffer_chains.tcl
if {[remove_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  remove_rebuffer_chains
}
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_checks -unconstrained -path_delay max -group_path_count 1
report_tns
report_wns
report_worst_slack -max
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
set core_area [expr {[[$block getCoreArea] area] / pow([$block getDbUnitsPerMicron], 2)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  }
}
puts [format "Standard-cell density in the core %.1f%%" [expr {100.0 * $cell_area / $core_area}]]

write_db $build_dir/4_place.odb
