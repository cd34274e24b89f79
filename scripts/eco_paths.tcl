# the paths that release 1.1's change touches, at one corner on the sign-off's parasitics:
# everything through the new nets, and the hit register to the window base
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
source $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set new_nets [get_nets eco_*]
if {[llength $new_nets] != 10} {
    puts "FAIL expected the change's 10 nets, found [llength $new_nets]"
    exit 1
}
set base [get_pins u_core.u_time_sorter.base_tag*/D]
set hit [get_cells u_core.u_time_sorter.head_hit*]

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL no path for $kind $args"
        exit 1
    }
    set path [lindex $paths 0]
    return [format "%.3f ns (%s to %s)" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "$::env(CHECK_CORNER) setup through the new nets: [worst max -through $new_nets]"
puts "$::env(CHECK_CORNER) hold through the new nets: [worst min -through $new_nets]"
puts "$::env(CHECK_CORNER) setup from the hit register to the window base: [worst max -from $hit -to $base]"
puts "$::env(CHECK_CORNER) hold from the hit register to the window base: [worst min -from $hit -to $base]"
report_checks -path_delay max -through $new_nets -fields {cap slew fanout} -digits 3
