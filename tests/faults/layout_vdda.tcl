read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Lay a core supply stripe on TopMetal2 across the VDDA strap's jog above the PLL.
foreach swire [[$block findNet VDDA] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
      set jog $sbox
    }
  }
}
set x [expr {([$jog xMin] + [$jog xMax]) / 2}]
set half [expr {round(2.5 * $dbu)}]
set reach [expr {round(20.0 * $dbu)}]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [$tech findLayer TopMetal2] [expr {$x - $half}] [expr {[$jog yMin] - $reach}] \
  [expr {$x + $half}] [expr {[$jog yMax] + $reach}] STRIPE
puts "VDD stripe on TopMetal2 across VDDA at x [expr {$x / double($dbu)}]"
write_db build/layout_checks/faults/layout_vdda.odb
