# PROOF OF THE SHIFT MODE'S HOLD EXCEPTION ON SCAN FLOP DATA PINS AND CLOCK GATE ENABLES
# The shift constraints (sdc/shift.sdc, SCAN FLOP DATA PINS AND CLOCK GATE ENABLES) take hold off every pin in
# scan_capture_pins: the D pin of each scan flop and the GATE pin of each clock gate. The exception is true if, in
# every shift cycle, no such pin decides what is stored or whether the clock passes:
#   1. each pin belongs to a cell of a kind whose Liberty function makes the pin a don't-care while SCE is 1:
#      a scan flop whose next state is (SCE*SCD)+(!SCE*D), or a clock gate whose state table passes the clock
#      (int_GATE high) whenever SCE is high, whatever GATE holds;
#   2. on the final netlist, under the shift mode's case analysis (test_mode and scan_en at 1, LOCK at 0),
#      the timer's constant propagation gives that cell's SCE pin the value 1.
# Any pin for which either fails, an empty list, or a cell kind outside the two is a failure.
#
# Environment: PROOF_NETLIST (final netlist), PROOF_SDC (the shift mode's SDC files, in sign-off's order).

source flow/settings.tcl

proc fail {message} {
  puts "FAIL shift capture: $message"
  exit 1
}

foreach name {PROOF_NETLIST PROOF_SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(PROOF_NETLIST)]} {
  fail "netlist $::env(PROOF_NETLIST) is missing"
}

# LIBERTY FUNCTIONS
# The standard cells' slow Liberty is read as text for the two kinds of cell; each kind used must be found.
set stdcell_lib [lindex [dict get $corner_libs slow] 0]
set f [open $stdcell_lib]
set liberty [read $f]
close $f

proc cell_text {liberty cell} {
  set start [string first "cell ($cell)" $liberty]
  if {$start < 0} {
    fail "cell $cell is not in the standard-cell Liberty"
  }
  set next [string first "\n  cell (" $liberty [expr {$start + 1}]]
  if {$next < 0} {
    set next [string length $liberty]
  }
  return [string range $liberty $start $next]
}

proc scan_flop_ok {liberty cell} {
  set text [cell_text $liberty $cell]
  # The first ff group is the cell's own; a test_cell group after it repeats the plain flop.
  if {![regexp {ff \(IQ,IQN\) \{[^\}]*next_state : "([^"]+)"} $text -> next_state]} {
    fail "no next state in the Liberty of $cell"
  }
  return [expr {$next_state eq "(SCE*SCD)+(!SCE*D)"}]
}

proc clock_gate_ok {liberty cell} {
  set text [cell_text $liberty $cell]
  if {![regexp {statetable \("CLK GATE SCE", "int_GATE"\) \{\s*table : "([^"]+)"} $text -> table]} {
    fail "no state table in the Liberty of $cell"
  }
  if {![regexp {state_function : "CLK \* int_GATE"} $text]} {
    fail "GCLK of $cell is not CLK * int_GATE"
  }
  # Every row with CLK low and SCE high must give int_GATE high.
  set rows 0
  foreach row [split [string map {"\\" ""} $table] ","] {
    set fields [regexp -all -inline {\S+} $row]
    if {[llength $fields] != 7} {
      fail "unparsed state table row '$row' of $cell"
    }
    lassign $fields clk gate sce colon1 current colon2 next
    if {$clk eq "L" && $sce eq "H"} {
      incr rows
      if {$next ne "H"} {
        return 0
      }
    }
  }
  return [expr {$rows > 0}]
}

# NETLIST AND SHIFT CONSTRAINTS
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_verilog $::env(PROOF_NETLIST)
link_design $design_name
foreach sdc $::env(PROOF_SDC) {
  read_sdc $sdc
}
if {![info exists ::scan_capture_pins]} {
  fail "the shift constraints define no scan_capture_pins"
}
set pins $::scan_capture_pins
if {[llength $pins] == 0} {
  fail "scan_capture_pins is empty"
}

set kinds [dict create]
set counts [dict create D 0 GATE 0]
set failures 0
foreach pin $pins {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {![dict exists $kinds $ref]} {
    if {[string match "sg13g2_sdf*" $ref]} {
      dict set kinds $ref [list D [scan_flop_ok $liberty $ref]]
    } elseif {[string match "sg13g2_slgcp*" $ref]} {
      dict set kinds $ref [list GATE [clock_gate_ok $liberty $ref]]
    } else {
      dict set kinds $ref [list none 0]
    }
  }
  lassign [dict get $kinds $ref] kind_pin kind_ok
  if {!$kind_ok} {
    puts "FAIL shift capture: [get_full_name $pin]: $ref has no function that ignores $port while SCE is 1"
    incr failures
    continue
  }
  if {$port ne $kind_pin} {
    puts "FAIL shift capture: [get_full_name $pin] is pin $port of $ref, not $kind_pin"
    incr failures
    continue
  }
  set sce [get_pins -quiet [get_full_name $cell]/SCE]
  if {[llength $sce] != 1} {
    puts "FAIL shift capture: [get_full_name $cell] has no SCE pin"
    incr failures
    continue
  }
  set value [sta::pin_sim_logic_value $sce]
  if {$value ne "1"} {
    puts "FAIL shift capture: [get_full_name $cell]/SCE is $value in shift, not 1"
    incr failures
    continue
  }
  dict incr counts $port
}

dict for {ref state} $kinds {
  puts "shift capture: cell kind $ref, pin [lindex $state 0], function ignores it while SCE is 1: [lindex $state 1]"
}
if {$failures > 0} {
  fail "$failures of [llength $pins] pins"
}
puts [format "PASS shift capture: %d scan flop D pins and %d clock gate GATE pins, each on a cell whose SCE is 1 in shift" \
  [dict get $counts D] [dict get $counts GATE]]
