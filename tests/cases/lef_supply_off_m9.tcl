# The top's VDD pins taken off M9, where the bumps land, so that its abstract
# would offer the chip no supply pin on the top strap layer.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M8]
foreach bpin [[$block findBTerm VDD] getBPins] {
  foreach box [$bpin getBoxes] {
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm VDD]]
odb::dbBox_create $bpin $layer {*}$rect
$bpin setPlacementStatus FIRM
