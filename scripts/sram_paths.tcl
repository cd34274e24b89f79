# worst setup and hold slack on the paths that the SRAMs take part in, at one corner: reads
# (from the SRAM clock pins) and writes (into the SRAM input pins)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
source $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 8} {
    puts "FAIL expected 8 SRAM macros, found [llength $macros]"
    exit 1
}
set inputs [get_pins -of_objects $macros -filter "direction == input && lib_pin_name !~ *CLK"]
set clocks [get_pins -of_objects $macros -filter "lib_pin_name =~ *CLK"]

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

puts [format "SRAM paths at %s: read setup %s, read hold %s, write setup %s, write hold %s" $::env(CHECK_CORNER) \
    [worst max -from $clocks] [worst min -from $clocks] [worst max -to $inputs] [worst min -to $inputs]]

# the worst hold path into each SRAM: launch and capture clock arrival, data arrival, the SRAM's
# hold time and the slack
proc hold_terms {pins} {
    set channel [file tempfile path]
    close $channel
    report_checks -path_delay min -to $pins -group_path_count 1 -format full_clock -digits 3 > $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    file delete $path
    if {![regexp {\s([-0-9.]+)\s+[v^]\s+\S+/CLK \(} $text -> launch] ||
        ![regexp {\s([-0-9.]+)\s+[v^]\s+\S+/[AB]_(?:BIST_)?CLK \(} $text -> capture] ||
        ![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival] ||
        ![regexp {([-0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> hold] ||
        ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
        return ""
    }
    return [list $launch $capture $arrival $hold $slack]
}
foreach macro $macros {
    set pins [get_pins -of_objects $macro -filter "direction == input && lib_pin_name !~ *CLK"]
    set terms [hold_terms $pins]
    if {$terms eq ""} {
        puts "FAIL no hold path read for [get_full_name $macro]"
        exit 1
    }
    lassign $terms launch capture arrival hold slack
    puts [format "SRAM hold %-28s launch clock %.3f, capture clock %.3f (%.3f ahead), data %.3f, hold time %.3f, slack %.3f" \
        [get_full_name $macro] $launch $capture [expr {$launch - $capture}] [expr {$arrival - $launch}] $hold $slack]
}

# the slowest edges at the SRAM inputs
set slews {}
foreach pin $inputs {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
        lappend slews [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
    }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 5] {
    puts [format "SRAM input slew %.3f %s (net %s)" {*}$entry]
}

# named nets (SRAM_NETS), each with its worst edge at an SRAM pin
if {[info exists ::env(SRAM_NETS)]} {
    foreach name $::env(SRAM_NETS) {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            puts "FAIL no net $name"
            exit 1
        }
        set worst ""
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[lsearch -exact $inputs $pin] < 0} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$worst eq "" || $slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
        }
        if {$worst eq ""} {
            puts "SRAM net $name reaches no SRAM pin"
        } else {
            puts [format "SRAM net %s: %.3f ns at %s" $name {*}$worst]
        }
    }
}
