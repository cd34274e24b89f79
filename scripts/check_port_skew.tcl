set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "slow"}]
set design [expr {[info exists ::env(SKEW_DESIGN)] ? $::env(SKEW_DESIGN) : "build/flow/final/hakodate_clu.def"}]
set sdc [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "constraints/func.sdc"}]
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# limits around the group mean, a share of the period or a fixed time, whichever is larger, as the
# sign-off clock check reads its own rule
set port_share 0.02
set port_limit 0.300
set sram_share 0.03
set sram_limit 0.500

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach path [list $design $sdc] {
    if {![file exists $path]} {
        fail "$path: missing"
    }
}

# libraries of one corner, since a second corner in the session mixes the generated clocks' latencies
switch $corner {
    slow {
        set cells slow_1p08V_125C
        set pads slow_1p08V_3p0V_125C
        set macros slow_1p08V_125C
    }
    fast {
        set cells fast_1p32V_m40C
        set pads fast_1p32V_3p6V_m40C
        set macros fast_1p32V_m55C
    }
    default {
        fail "unknown corner $corner"
    }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/sg13g2_io_$pads.lib
read_liberty $sram_views/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib
read_liberty $sram_views/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$macros.lib

# layout
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    read_lef $sram_views/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
    read_lef $sram_views/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
    if {[catch {read_def $design} message]} {
        fail "$design: $message"
    }
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
}
set_propagated_clock [all_clocks]

# parasitics from sign-off, or estimated from placement where asked for
if {$spef eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} elseif {$spef eq "" || ![file exists $spef]} {
    fail "no parasitics: set SKEW_SPEF to the sign-off SPEF of the $corner corner"
} elseif {[catch {read_spef $spef} message]} {
    fail "$spef: $message"
}

proc clock_pin_of {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other lib_pin_name] eq "CLK"} {
            return $other
        }
    }
    return ""
}

proc clock_pins_behind {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin lib_pin_name] eq "D"} {
            set clock [clock_pin_of $pin]
            if {$clock ne ""} {
                dict set found [get_full_name $clock] $clock
            }
        }
    }
    return [dict values $found]
}

proc clock_pins_ahead {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            dict set found [get_full_name $pin] $pin
        }
    }
    return [dict values $found]
}

# a pin behind an odd number of inversions takes its rising edge from the clock's fall, half a period on
proc insertion {pin kind period} {
    set rise [get_property $pin arrival_${kind}_rise]
    set fall [get_property $pin arrival_${kind}_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e9} {
        fail "[get_full_name $pin] has no clock arrival"
    }
    if {$rise <= $fall} {
        return $rise
    }
    return [expr {$rise - $period / 2.0}]
}

proc statistics {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $mean [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}

# port register groups
set clk_period [get_property [get_clocks clk] period]
set rx_period [get_property [get_clocks rx_clk] period]
set spi_period [get_property [get_clocks spi_sck] period]

set rx_capture [clock_pins_behind [get_fanout -from [get_ports {rx_frame rx_data[*]}] -endpoints_only -flat -trace_arcs enabled]]
set tx_launch [clock_pins_ahead [get_fanin -to [get_ports {tx_frame tx_data[*] tx_clk}] -startpoints_only -flat -trace_arcs enabled]]
set spi_registers [all_registers -clock spi_sck -clock_pins]

set groups [list \
    "rx capture" $rx_capture $rx_period \
    "tx launch and divider" $tx_launch $clk_period \
    "spi" $spi_registers $spi_period]

set failures 0
puts "corner $corner, [file tail $design], parasitics [expr {$spef eq "placement" ? "estimated" : [file tail $spef]}]"
puts [format "%-26s %-4s %6s %9s %9s %9s %9s" group edge pins "mean ns" "spread" "offset" "limit"]
foreach {name pins period} $groups {
    if {[llength $pins] == 0} {
        puts "FAIL $name: no registers found"
        incr failures
        continue
    }
    set limit [expr {max($port_share * $period, $port_limit)}]
    foreach kind {max min} {
        set values [lmap pin $pins {insertion $pin $kind $period}]
        lassign [statistics $values] mean spread offset
        set verdict [expr {$offset > $limit ? "FAIL" : ""}]
        puts [format "%-26s %-4s %6d %9.3f %9.3f %9.3f %9.3f %s" $name $kind [llength $pins] $mean $spread $offset $limit $verdict]
        if {$verdict ne ""} {
            incr failures
        }
    }
}

# each macro's clock pins against the registers that drive or capture it
set sram_limit_ns [expr {max($sram_share * $clk_period, $sram_limit)}]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] == 0} {
    puts "FAIL no SRAM macros found"
    incr failures
}
foreach macro $macros {
    set clock_pins {}
    set input_pins {}
    set output_pins {}
    foreach pin [get_pins -of_objects $macro] {
        set pin_name [get_property $pin lib_pin_name]
        if {[string match *CLK $pin_name]} {
            lappend clock_pins $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend input_pins $pin
        } else {
            lappend output_pins $pin
        }
    }
    set registers [clock_pins_ahead [get_fanin -to $input_pins -startpoints_only -flat -trace_arcs enabled]]
    set registers [concat $registers [clock_pins_behind [get_fanout -from $output_pins -endpoints_only -flat -trace_arcs enabled]]]
    if {[llength $registers] == 0} {
        puts "FAIL [get_full_name $macro]: no registers talk to it"
        incr failures
        continue
    }
    foreach kind {max min} {
        lassign [statistics [lmap pin $registers {insertion $pin $kind $clk_period}]] mean spread
        set offsets [lmap pin $clock_pins {expr {[insertion $pin $kind $clk_period] - $mean}}]
        set offset [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]
        set verdict [expr {$offset > $sram_limit_ns ? "FAIL" : ""}]
        puts [format "%-26s %-4s %6d %9.3f %9.3f %9.3f %9.3f %s" [string map {u_core. {} .u_macro {}} [get_full_name $macro]] \
            $kind [llength $registers] $mean $spread $offset $sram_limit_ns $verdict]
        if {$verdict ne ""} {
            incr failures
        }
    }
}

if {$failures > 0} {
    fail "$failures groups beyond their skew limit at the $corner corner"
}
puts "PASS port and SRAM clock skew at the $corner corner"
