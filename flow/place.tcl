# Synthesis buffers were sized before cells had places, so they go and repair rebuilds them.
remove_buffers

# Input pads that clear flops without a register between get a strong buffer under the pad.
source [file join [file dirname [info script]] async_clears.tcl]
buffer_clear_pads

# The SPI target sits under its four pads, so the tree from spi_cs_n to the frame flops' clears
# stays short. Its only other wires are the register crossings into the clk domain, which have a
# whole clk period. The region reaches 150 um into the core from its top edge.
set block [ord::get_db_block]
set spi_pads {}
foreach inst [$block getInsts] {
    if {[string match u_pad_spi_* [$inst getName]] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend spi_pads $inst
    }
}
if {[llength $spi_pads] != 4} {
    utl::error FLW 963 "expected the four SPI pads, found [llength $spi_pads]"
}
set spi_left [tcl::mathfunc::min {*}[lmap inst $spi_pads {[$inst getBBox] xMin}]]
set spi_right [tcl::mathfunc::max {*}[lmap inst $spi_pads {[$inst getBBox] xMax}]]
set spi_top [[$block getCoreArea] yMax]
set spi_bottom [expr {$spi_top - [ord::microns_to_dbu 150.0]}]
set spi_region [odb::dbRegion_create $block spi_target]
odb::dbBox_create $spi_region $spi_left $spi_bottom $spi_right $spi_top
$spi_region setRegionType INCLUSIVE
set spi_group [odb::dbGroup_create $spi_region spi_target]
set spi_cells 0
foreach inst [$block getInsts] {
    if {[string match u_core.u_spi_target.* [$inst getName]]} {
        $spi_group addInst $inst
        incr spi_cells
    }
}
utl::info FLW 964 "$spi_cells cells of the SPI target placed in [ord::dbu_to_microns $spi_left] [ord::dbu_to_microns $spi_bottom] [ord::dbu_to_microns $spi_right] [ord::dbu_to_microns $spi_top]"
