source flow/settings.tcl
package require json
yosys -import

# SOURCES
if {[file exists design.json]} {
  set channel [open design.json]
  set design [json::json2dict [read $channel]]
  close $channel
  set rtl_files [dict get $design files]
  set top [dict get $design top]
} else {
  set rtl_files [lsort [glob rtl/*.sv]]
  set top $design_name
}

# BLACK BOXES
set std_lib [lindex [dict get $corner_libs slow] 0]
foreach lib [dict get $corner_libs slow] {
  if {![string match views/* $lib]} {
    read_liberty -lib $lib
  }
}

# The PLL's stub, unlike its Liberty, has the supply ports that the chip top connects.
read_verilog -lib $pll_model

read_slang --top $top --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $top

# Scan inputs drive nothing until the chains are stitched, so every pad is kept.
setattr -set keep 1 */t:sg13g2_IOPad*

# COARSE
# No FSM recoding: each state register keeps its RTL name and encoding, so that netlist and RTL compare register by register.
synth -top $top -booth -nofsm -run :fine
synth -top $top -run fine:check -noabc -extra-map +/choices/sklansky.v
chformal -remove
delete t:\$print

# Keep the register names on the flip-flops that replace them.
yosys rename -wire
opt -purge

# CLOCK GATES
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $std_lib {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel

# The area script maps by delay and then sizes gates; on this library it gives faster logic than the speed script.
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -liberty $std_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps
opt_clean -purge

# CELLS PER UNIT
tee -o $build_dir/1_synth_hier.txt stat -liberty $std_lib -top $top
flatten
opt_clean -purge

set unit_cells [dict create]
foreach cell [tee -q -s result.string select -list $top/t:sg13g2_*] {
  set unit top
  if {[regexp "^$top/\\\$?(flatten)?$macro_path\\." $cell]} {
    set unit $macro_path
    regexp "^$top/\\\$?(flatten)?$macro_path\\.(\[^.\$\]+)\\." $cell match prefix unit
  }
  dict incr unit_cells $unit
}
set report [open $build_dir/1_synth_units.txt w]
puts $report [format "%-16s %8s" unit cells]
foreach unit [lsort [dict keys $unit_cells]] {
  puts $report [format "%-16s %8d" $unit [dict get $unit_cells $unit]]
}
close $report
log [exec cat $build_dir/1_synth_units.txt]

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

tee -o $build_dir/1_synth_check.txt check -assert -mapped
tee -o $build_dir/1_synth_stat.txt stat -liberty $std_lib
write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
