# the clock strip's blockage lies wholly under the tiles
set block [ord::get_db_block]
set tile_bottom [[[$block findInst u_tile_0] getBBox] yMin]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $tile_bottom} {
    odb::dbBlockage_destroy $blockage
  }
}
