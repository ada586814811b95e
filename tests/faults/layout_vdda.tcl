read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Lay a core supply bar on TopMetal1 across the VDDA strap's run down to the PLL.
set strap ""
foreach swire [[$block findNet VDDA] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1"
        && ($strap eq "" || [$sbox getDY] > [$strap getDY])} {
      set strap $sbox
    }
  }
}
if {$strap eq ""} {
  error "VDDA has no strap on TopMetal1"
}
set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
set half [expr {round(2.5 * $dbu)}]
set reach [expr {round(20.0 * $dbu)}]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [$tech findLayer TopMetal1] [expr {[$strap xMin] - $reach}] [expr {$y - $half}] \
  [expr {[$strap xMax] + $reach}] [expr {$y + $half}] STRIPE
puts "VDD bar on TopMetal1 across VDDA at y [expr {$y / double($dbu)}]"
write_db build/layout_checks/faults/layout_vdda.odb
