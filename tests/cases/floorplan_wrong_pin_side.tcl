# bad input for flow/check_floorplan.tcl: the placed design with pix_valid moved to the east edge
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set box [lindex [[lindex [[$block findBTerm pix_valid] getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[$box getDX] / $dbu}]
set height [expr {[$box getDY] / $dbu}]
set x [expr {[$die xMax] / $dbu - $width / 2.0}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
place_pin -pin_name pix_valid -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
write_db $::env(BAD_ODB)
