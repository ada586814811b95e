source flow/settings.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Ten delay cells in front of one history bank's clock pin, placed on the pin.
set sram [$block findInst $macro_path.hist0.u_cell]
set clock_pin [$sram findITerm A_CLK]
set clock_net [$clock_pin getNet]
lassign [$clock_pin getAvgXY] found x y
$clock_pin disconnect
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set stage 0} {$stage < 10} {incr stage} {
  set cell [odb::dbInst_create $block $master late_clock_delay$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $clock_net
  set clock_net [odb::dbNet_create $block late_clock_net$stage]
  [$cell findITerm X] connect $clock_net
}
$clock_pin connect $clock_net
puts "[$sram getName]/A_CLK behind ten delay cells"
write_db build/layout_checks/faults/insertion_late.odb
