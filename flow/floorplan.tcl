set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

set pair_channel 18.0
set map_channel 4.0
set buffer_channel 14.0
set pin_keepout 3.0
set pin_keepout_density 50

# component of an instance path, from its lift or map instance name
proc component_of {name} {
  foreach {component pattern} {0 {(_y|\\?\[0\\?\]|_0)([./]|$)} 1 {(_cb|\\?\[1\\?\]|_1)([./]|$)} 2 {(_cr|\\?\[2\\?\]|_2)([./]|$)}} {
    if {[regexp -nocase $pattern $name]} {
      return $component
    }
  }
  error "floorplan: no component (y, cb, cr) in the instance name $name"
}

# macros of one master under one unit, in component order
proc find_macros {master_name unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name && [string match "*${unit}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc by_component {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [component_of [$inst getName]] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# fakeram pins all sit on the west edge of its LEF (M4), so R0 faces them west and MY east
proc place_facing {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# reserve part of the pin edge for the hold buffers that every SRAM input needs
proc keep_pin_edge {inst width density} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lower [expr {[$box yMin] / double($dbu)}]
  set upper [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[$box xMax] / double($dbu)}]
    create_blockage -region [list $edge $lower [expr {$edge + $width}] $upper] -max_density $density
  } else {
    set edge [expr {[$box xMin] / double($dbu)}]
    create_blockage -region [list [expr {$edge - $width}] $lower $edge $upper] -max_density $density
  }
}

# north band: level-1 SRAM pins east, level 2..5 SRAM pins west, logic in the channel
set level1 [by_component [find_macros fakeram_256x128 u_lift_l1]]
set level25 [by_component [find_macros fakeram_256x128 u_lift_l25]]
if {[llength $level1] != 3 || [llength $level25] != 3} {
  error "floorplan: expected three 256x128 in u_lift_l1 and three in u_lift_l25"
}
lassign [macro_size [lindex $level1 0]] wide_width wide_height
set pair_width [expr {2 * $wide_width + $pair_channel}]
set pair_gap [expr {($core_width - 3 * $pair_width) / 3.0}]
set north_bottom [expr {$core_top - $wide_height}]
set south_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
if {$north_bottom - $core_bottom < $south_height + 6.0} {
  error "floorplan: a core [expr {$core_top - $core_bottom}] um high leaves no row between the north and south SRAM bands"
}
foreach l1 $level1 l25 $level25 index {0 1 2} {
  set x [expr {$core_left + $pair_gap / 2.0 + $index * ($pair_width + $pair_gap)}]
  place_facing $l1 $x $north_bottom MY
  place_facing $l25 [expr {$x + $wide_width + $pair_channel}] $north_bottom R0
  keep_pin_edge $l1 $pin_keepout $pin_keepout_density
  keep_pin_edge $l25 $pin_keepout $pin_keepout_density
}

# south band: pixel logic at the west edge, then the maps facing the tree coder
set maps [by_component [find_macros fakeram7_256x32 u_tree_coder]]
if {[llength $maps] != 3} {
  error "floorplan: expected three 256x32 in u_tree_coder"
}
lassign [macro_size [lindex $maps 0]] map_width map_height
set x [expr {$core_left + 0.12 * $core_width}]
foreach map $maps {
  place_facing $map $x $core_bottom MY
  keep_pin_edge $map $pin_keepout $pin_keepout_density
  set x [expr {$x + $map_width + $map_channel}]
}

# reversal buffers face each other across their shared control
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [find_macros fakeram_256x64 u_rev_buffer]]
if {[llength $buffers] != 2} {
  error "floorplan: expected two 256x64 in u_rev_buffer"
}
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
set x [expr {$core_left + 0.40 * $core_width}]
place_facing [lindex $buffers 0] $x $core_bottom MY
place_facing [lindex $buffers 1] [expr {$x + $buffer_width + $buffer_channel}] $core_bottom R0
foreach buffer $buffers {
  keep_pin_edge $buffer $pin_keepout $pin_keepout_density
}

# every macro must now be placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "floorplan: macro [$inst getName] was not placed"
  }
}
