set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

set seal_and_bond 140.0
set pad_length 180.0
set pad_width 80.0

# pad table: side, order along the side (south to north, west to east), instance
set pad_table {
    W  0 u_pad_rx_data_0
    W  1 u_pad_rx_data_1
    W  2 u_pad_iovdd_0
    W  3 u_pad_rx_data_2
    W  4 u_pad_rx_data_3
    W  5 u_pad_rx_data_4
    W  6 u_pad_rx_data_5
    W  7 u_pad_vdd_0
    W  8 u_pad_rx_data_6
    W  9 u_pad_rx_data_7
    W 10 u_pad_rx_data_8
    W 11 u_pad_rx_data_9
    W 12 u_pad_rx_data_10
    W 13 u_pad_rx_data_11
    W 14 u_pad_vss_0
    W 15 u_pad_rx_clk
    W 16 u_pad_rx_data_12
    W 17 u_pad_rx_data_13
    W 18 u_pad_rx_data_14
    W 19 u_pad_iovss_0
    W 20 u_pad_rx_data_15
    W 21 u_pad_rx_data_16
    N  0 u_pad_rx_data_17
    N  1 u_pad_rx_data_18
    N  2 u_pad_rx_data_19
    N  3 u_pad_iovdd_1
    N  4 u_pad_rx_data_20
    N  5 u_pad_rx_data_21
    N  6 u_pad_vdd_1
    N  7 u_pad_rx_data_22
    N  8 u_pad_rx_data_23
    N  9 u_pad_rx_frame
    N 10 u_pad_clk
    N 11 u_pad_rst_n
    N 12 u_pad_vss_1
    N 13 u_pad_spi_sck
    N 14 u_pad_spi_cs_n
    N 15 u_pad_spi_mosi
    N 16 u_pad_spi_miso
    N 17 u_pad_iovss_1
    N 18 u_pad_test_mode
    N 19 u_pad_scan_en
    E  0 u_pad_iovss_2
    E  1 u_pad_vss_2
    E  2 u_pad_vdd_2
    E  3 u_pad_iovdd_2
    E  4 u_pad_tx_data_0
    E  5 u_pad_tx_data_1
    E  6 u_pad_tx_data_2
    E  7 u_pad_tx_data_3
    E  8 u_pad_tx_data_4
    E  9 u_pad_tx_data_5
    E 10 u_pad_tx_data_6
    E 11 u_pad_tx_data_7
    E 12 u_pad_tx_clk
    E 13 u_pad_tx_frame
    E 14 u_pad_tx_data_8
    E 15 u_pad_tx_data_9
    E 16 u_pad_tx_data_10
    E 17 u_pad_tx_data_11
    E 18 u_pad_tx_data_12
    E 19 u_pad_tx_data_13
    E 20 u_pad_tx_data_14
    E 21 u_pad_tx_data_15
    S  0 u_pad_vdd_3
    S  1 u_pad_iovss_3
    S  2 u_pad_vss_3
    S  3 u_pad_iovdd_3
    S  4 u_pad_vdd_4
    S  5 u_pad_vss_4
    S  6 u_pad_iovdd_4
    S  7 u_pad_iovss_4
    S  8 u_pad_vdd_5
    S  9 u_pad_vss_5
}

# supply pins of the pads
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
make_fake_io_site -name pad_site -width 1 -height $pad_length
make_fake_io_site -name corner_site -width $pad_length -height $pad_length
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $seal_and_bond

# a signal pad is the cell inside its wrapper, a supply pad is instantiated directly
proc find_pad {name} {
    set cells [get_cells -quiet -filter "ref_name =~ sg13g2_IOPad*" [list $name $name.*]]
    if {[llength $cells] != 1} {
        utl::error FLW 901 "pad $name matches [llength $cells] pad cells"
    }
    return [get_full_name $cells]
}

# pads spread evenly along each side in table order
set row_start [expr {$seal_and_bond + $pad_length}]
array set row_name {W IO_WEST N IO_NORTH E IO_EAST S IO_SOUTH}
foreach side {W N E S} {
    set names {}
    foreach {pad_side order name} $pad_table {
        if {$pad_side eq $side} {
            lappend names [list $order $name]
        }
    }
    set names [lsort -integer -index 0 $names]
    if {$side in {W E}} {
        set span [expr {$die_height - 2 * $row_start}]
    } else {
        set span [expr {$die_width - 2 * $row_start}]
    }
    set count [llength $names]
    set pitch [expr {$span / $count}]
    if {$pitch - $pad_width < 1.0} {
        utl::error FLW 902 "side $side has no room for a filler between its $count pads"
    }
    foreach entry $names {
        lassign $entry order name
        set offset [expr {round($row_start + ($order + 0.5) * $pitch - $pad_width / 2)}]
        place_pad -row $row_name($side) -location $offset [find_pad $name]
    }
}

place_corners sg13g2_Corner

# fillers in every gap, so each supply pad has one beside it
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# bond pads outside the pad cells
set pad_cells {}
foreach {pad_side order name} $pad_table {
    lappend pad_cells [find_pad $name]
}
place_bondpad -bond bondpad_70x70 -offset [list [expr {($pad_width - 70.0) / 2}] -70.0] $pad_cells

remove_io_rows
