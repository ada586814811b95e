source flow/settings.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the first logic cell into the west side of the PLL ring, clear of the corridor.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ne "CORE_SPACER" && [$master getName] ni $filler_cells} {
    break
  }
}
set pll_box [[$block findInst $pll_instance] getBBox]
set x [expr {[$pll_box xMin] - round($pll_ring * $dbu / 2)}]
set y [expr {[$pll_box yMin] + round($pll_ring * $dbu)}]
$inst setPlacementStatus PLACED
$inst setLocation $x $y
puts "moved [$inst getName] into the ring at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
write_db build/layout_checks/faults/layout_keepout.odb
