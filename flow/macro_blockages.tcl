# The macro placer soft-blocks a band in front of each macro's pins, which would empty the sorter
# and queue channels, so those blockages are removed. The halos stay on the macros.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
utl::info FLW 913 "$removed soft blockages removed"
