# Copy A's first SRAM turned upright, so that its pins face the die edge, and
# one cell of copy B moved into a pin channel of copy A.
set block [ord::get_db_block]
set srams [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] && [string match u_copy_a/* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set sram [$block findInst [lindex $srams 0]]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM

set box [$sram getBBox]
foreach inst [$block getInsts] {
  if {[string match u_copy_b/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$box xMax] + 1000}] [expr {[$box yMin] + 2700}]
    break
  }
}
