# pixel port west and coded stream east, both below the north SRAM band; all else south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set north_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set band_top [expr {int($core_top - $north_height - 2.0)}]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set west [port_names {pix_*}]
set east [port_names {cod_*}]
set south [lmap name [port_names {*}] {
  if {$name in $west || $name in $east} continue
  set name
}]

set_io_pin_constraint -pin_names $west -region left:0-$band_top
set_io_pin_constraint -pin_names $east -region right:0-$band_top
set_io_pin_constraint -pin_names $south -region bottom:*
