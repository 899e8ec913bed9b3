# the channels' spare rows open again for the buffers that the repairs add near the srams
set block [ord::get_db_block]
set opened 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr opened
}
puts "place: $opened spare bands of the channels opened"
