# fails on an illegal macro or cell, an unconnected supply pin, an unconstrained
# endpoint or a constraint that matches nothing
set failures 0

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

# constraints that match nothing
set sdc_log $::env(CHECK_LOG_DIR)/check_sdc.log
log_begin $sdc_log
set sdc_error [catch {read_sdc $::env(CHECK_SDC)} message]
log_end
if {$sdc_error} {
    puts "FAIL sdc: $message"
    incr failures
}
set stream [open $sdc_log]
set sdc_warnings [regexp -all -line {^\[?(WARNING|Warning)[^\n]*} [read $stream]]
close $stream
if {$sdc_warnings > 0} {
    puts "FAIL sdc: $sdc_warnings warnings while reading the constraints, see $sdc_log"
    incr failures
} else {
    puts "pass sdc read without warnings"
}

# unconstrained endpoints
# check_setup also lists pins that only a set_max_delay bounds and the port that defines the
# forwarded clock, so each listed pin is tried with report_checks before it counts as a fault
set setup_log $::env(CHECK_LOG_DIR)/check_setup.log
log_begin $setup_log
check_setup -verbose -unconstrained_endpoints
log_end
set clock_sources {}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set listed 0
set unconstrained 0
set stream [open $setup_log]
foreach line [split [read $stream] "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} {
        continue
    }
    incr listed
    if {[lsearch -exact $clock_sources $name] >= 0} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
    }
    set paths [find_timing_paths -to $pins -path_delay max]
    if {[llength $paths] == 0} {
        puts "FAIL unconstrained endpoint $name"
        incr unconstrained
    }
}
close $stream
puts "endpoints listed by check_setup: $listed, unconstrained after path search: $unconstrained"
if {$unconstrained > 0} {
    incr failures
}

# macros inside the core, on the grid and not overlapping
set block [ord::get_db_block]
set die [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        puts "FAIL macro [$inst getName] is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "FAIL macro [$inst getName] lies outside the die"
        incr failures
    }
    set grid [[$block getTech] getManufacturingGrid]
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "FAIL macro [$inst getName] is off the manufacturing grid"
        incr failures
    }
}
puts "macros checked: $macros"
if {$macros != 8} {
    puts "FAIL expected 8 macros, found $macros"
    incr failures
}

# legal placement of every cell and macro
if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr failures
} else {
    puts "pass placement"
}

# every supply pin on its net, and each grid in one piece
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set type [$mterm getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            if {$unconnected < 5} {
                puts "FAIL unconnected supply pin [$inst getName]/[$mterm getName]"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    puts "FAIL unconnected supply pins: $unconnected"
    incr failures
} else {
    puts "pass supply pins connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL grid $net: $message"
        incr failures
    } else {
        puts "pass grid $net"
    }
}

if {$failures > 0} {
    puts "CHECK FAIL $failures"
    exit 1
}
puts "CHECK PASS"
