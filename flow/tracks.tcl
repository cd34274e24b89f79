# Signal tracks sit on the cells' own pin grid (0.48 um across, 0.42 um up, rows of 9 tracks),
# counted from the core origin, because the platform's tracks miss it.
set core [[ord::get_db_block] getCoreArea]
set x_offset [expr {[$core xMin] % [ord::microns_to_dbu 0.48]}]
set y_offset [expr {[$core yMin] % [ord::microns_to_dbu 0.42]}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset [ord::dbu_to_microns $x_offset] -x_pitch 0.48 \
        -y_offset [ord::dbu_to_microns $y_offset] -y_pitch 0.42
}

# grid layers as the platform has them
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
