set block [ord::get_db_block]
set db [ord::get_db]

# scan_en and test_mode as seen from the core
proc pad_net {port} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match u_pad_$port.* [$inst getName]]} {
            return [[$inst findITerm p2c] getNet]
        }
    }
    utl::error FLW 921 "no input pad for $port"
}
set scan_enable [pad_net scan_en]

# shift data stays low until the chains are stitched after global placement
set tie_master [$db findMaster sg13g2_tielo]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set scan_data [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L_LO] connect $scan_data

# each flop is rebuilt as its scan twin under the same name
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $master_name -> q_only drive]} {
        continue
    }
    set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect $scan_data
    incr swapped
}
utl::info FLW 922 "$swapped flops swapped to scan flops"
