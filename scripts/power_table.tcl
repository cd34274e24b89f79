# Power of every instance of the final layout at one corner, in OpenROAD's timer, with the
# workload's activity of each pin as the sign-off's power run annotates it: its activity
# table, one line a pin, set "::so::activity(PIN)" {DENSITY DUTY}, density in transitions per
# second, read here as data.
# A second pass gives each register's internal power with only its clock pin switching, the
# part that stopping its clock saves: its other pins keep their duty and get no transitions.
# Pins that the table does not name (cells that a later layout added) keep the timer's defaults,
# and clock nets take their clock's activity.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
read_lef $::env(SRAM_LEF_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $::env(SRAM_LEF_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
set ::clock_tree_built 1
source $::env(POWER_SDC)
# extracted parasitics, or an estimate from the placement for an early look at a stage
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set annotated 0
set table [open $::env(POWER_ACTIVITY)]
while {[gets $table line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        set activity([string map {\\ {}} $name]) [list $density $duty]
        incr annotated
    }
}
close $table
if {$annotated == 0} {
    puts "FAIL no pin activity in $::env(POWER_ACTIVITY)"
    exit 1
}
set matched 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
        sta::set_power_pin_activity $pin {*}$activity($name)
        incr matched
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists activity($name)]} {
        sta::set_power_input_port_activity $port {*}$activity($name)
        incr matched
    }
}
puts "activity: $annotated pins in the table, $matched set"

set out [open $::env(POWER_OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w"
set rows [dict create]
set registers {}
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
    dict set rows $name [list $cell {*}$power]
    set total [expr {$total + [::tcl::mathop::+ {*}$power]}]
    if {[regexp {^sg13g2_(s?dfrbpq?|sdfbbp|dllrq|dlhq|dlhrq)_} $cell]} {
        lappend registers $inst
    }
}
puts [format "total %.3f mW, %d instances, %d registers" [expr {$total * 1e3}] [dict size $rows] [llength $registers]]

set clock_only [dict create]
if {$::env(POWER_CLOCK_ONLY)} {
    foreach inst $registers {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] ni {input output}} {
                continue
            }
            if {[get_property $pin lib_pin_name] in {CLK GATE GATE_N}} {
                continue
            }
            set name [string map {\\ {} / .} [get_full_name $pin]]
            set duty 0.5
            if {[info exists activity($name)]} {
                set duty [lindex $activity($name) 1]
            }
            sta::set_power_pin_activity $pin 0.0 $duty
        }
    }
    foreach inst $registers {
        set name [string map {\\ {}} [get_full_name $inst]]
        dict set clock_only $name [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    }
}
dict for {name row} $rows {
    set clock ""
    if {[dict exists $clock_only $name]} {
        set clock [dict get $clock_only $name]
    }
    puts $out [join [list $name {*}$row $clock] \t]
}
close $out
