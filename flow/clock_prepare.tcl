# The tree builder puts SRAM clock pins on a tree of their own, clocked well before the registers
# that talk to them, so their pins come off the net here and are hung on the register tree afterwards.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![regexp {^[AB]_(BIST_)?CLK$} [[$iterm getMTerm] getName]]} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# The spare flops stand on a lattice over the whole core, empty corners included, and the tree
# builder balanced every sink against their far branches (0.4 ns more latency). They come off the
# net here and are hung on the nearest leaf of the built tree.
set ::spare_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::spare_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::info FLW 947 "[llength $::spare_clock_pins] spare flop clock pins taken off the clock net"
