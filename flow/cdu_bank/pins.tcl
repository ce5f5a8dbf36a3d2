# cdu_bank pins: every signal pin on the south edge, around the centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {[$core xMin] / double($dbu) + [$core dx] / 2.0 / $dbu}]
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { lappend pins [$term getName] }
}
set_io_pin_constraint -pin_names $pins \
    -region bottom:[expr {$centre_x - $pin_span / 2.0}]-[expr {$centre_x + $pin_span / 2.0}]
place_pins -hor_layers M4 -ver_layers {M5 M3} -min_distance 2 -min_distance_in_tracks
