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
