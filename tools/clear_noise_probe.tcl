# What the router's coupling warning ahead of set or reset pins follows, on a routed database.
#
# One session per probe: the database is read, the probe's change is made in memory, the layout is
# extracted, and the repair whose check prints the warning (RSZ-9971) runs as in flow/eco.tcl.
# Probes (PROBE):
#   none        the layout as it is
#   driver      the spi_cs_n port driven by a buf_16 in place of the board's pad driver
#   drive0      the spi_cs_n port with a drive resistance of 0
#   load        5 pF more on the spi_cs_n port
#   neighbours  the spi_sck and spi_mosi pads and bond pads moved 600 um away
#   no_bond     the bond pad taken off the spi_cs_n net (not a design: it shows where the figure comes from)
#   constant    spi_cs_n held at 1 by case analysis
#   couplings   the layout as it is, with the bond-pad net's coupling to each aggressor net as the
#               repair reads it from the extraction
# The database is never written.
#
# Environment: FLOW_SLOW_LIBS, FLOW_FAST_LIBS, FLOW_DB, FLOW_SDC, PLATFORM_DIR, PROBE.

define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(FLOW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. flow via_resistance.tcl]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap*}
set ::clock_tree_built 1
source $::env(FLOW_SDC)

set block [ord::get_db_block]
set probe $::env(PROBE)
switch $probe {
    none {}
    driver {
        set_driving_cell -lib_cell sg13g2_buf_16 [get_ports spi_cs_n]
    }
    drive0 {
        set_drive 0 [get_ports spi_cs_n]
    }
    load {
        set_load 5.0 [get_ports spi_cs_n]
    }
    neighbours {
        foreach name {u_pad_spi_sck.u_cell IO_BOND_u_pad_spi_sck.u_cell u_pad_spi_mosi.u_cell IO_BOND_u_pad_spi_mosi.u_cell} {
            set inst [$block findInst $name]
            set location [$inst getLocation]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {[lindex $location 0] - [ord::microns_to_dbu 600.0]}] [lindex $location 1]
        }
    }
    no_bond {
        [[$block findInst IO_BOND_u_pad_spi_cs_n.u_cell] findITerm pad] disconnect
    }
    constant {
        set_case_analysis 1 [get_ports spi_cs_n]
    }
    couplings {}
    default {
        utl::error FLW 975 "unknown probe $probe"
    }
}

# moved pads leave their core-side nets open, which the probe accepts
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
set spef [file join $::env(FLOW_REPORTS) probe_$probe.spef]
write_spef $spef
# the couplings probe keeps the coupling capacitances that the file lists, which the repair
# otherwise reads as grounded
set keep [expr {$probe eq "couplings" ? "-keep_capacitive_coupling" : ""}]
read_spef -corner slow {*}$keep $spef
read_spef -corner fast {*}$keep $spef
puts "PROBE $probe"
if {$probe eq "couplings"} {
    set bond_net [[[$block findInst IO_BOND_u_pad_spi_cs_n.u_cell] findITerm pad] getNet]
    set core_net [[[$block findInst u_pad_spi_cs_n.u_cell] findITerm p2c] getNet]
    foreach net [list $bond_net $core_net] {
        foreach corner {slow fast} {
            puts "COUPLINGS [$net getName] $corner"
            report_net_couplings -corner $corner -digits 3 [$net getName]
        }
    }
}
repair_design -cap_margin 10 -slew_margin 10
