source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_wires.tcl]
set start [clock seconds]
set directory $::env(ECO_ROUTE_DIR)

read_db $directory/eco_route_in.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set channel [open $directory/eco_route_nets.txt]
set eco_nets [split [string trim [read $channel]] \n]
close $channel
set changed {}
foreach name $eco_nets {
  dict set changed $name 1
}

# Everything within the margin of a changed net's guides and pins is kept, on a grid of 1 um,
# and the rest of the design is left out of this copy. The changed nets' wires must then stay
# one grid step inside that region, so that every shape within 1 um of them was seen.
set margin [expr {round($::env(ECO_ROUTE_MARGIN) * $dbu)}]
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set columns [expr {([$die xMax] - $origin_x) / $dbu + 1}]
set rows [expr {([$die yMax] - $origin_y) / $dbu + 1}]
set keep [lrepeat [expr {$columns * $rows}] 0]

proc cell_range {x1 y1 x2 y2} {
  global origin_x origin_y dbu columns rows
  set column1 [expr {max(0, ($x1 - $origin_x) / $dbu)}]
  set row1 [expr {max(0, ($y1 - $origin_y) / $dbu)}]
  set column2 [expr {min($columns - 1, ($x2 - $origin_x) / $dbu)}]
  set row2 [expr {min($rows - 1, ($y2 - $origin_y) / $dbu)}]
  return [list $column1 $row1 $column2 $row2]
}

proc mark {x1 y1 x2 y2} {
  global keep columns margin
  lassign [cell_range [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
             [expr {$x2 + $margin}] [expr {$y2 + $margin}]] column1 row1 column2 row2
  for {set row $row1} {$row <= $row2} {incr row} {
    for {set column $column1} {$column <= $column2} {incr column} {
      lset keep [expr {$row * $columns + $column}] 1
    }
  }
}

# summed-area table, so that a box is tested in constant time
proc area_table {cells} {
  global columns rows
  set width [expr {$columns + 1}]
  set table [lrepeat [expr {$width * ($rows + 1)}] 0]
  for {set row 0} {$row < $rows} {incr row} {
    set sum 0
    for {set column 0} {$column < $columns} {incr column} {
      incr sum [lindex $cells [expr {$row * $columns + $column}]]
      lset table [expr {($row + 1) * $width + $column + 1}] \
        [expr {$sum + [lindex $table [expr {$row * $width + $column + 1}]]}]
    }
  }
  return $table
}

proc count {table x1 y1 x2 y2} {
  global columns
  set width [expr {$columns + 1}]
  lassign [cell_range $x1 $y1 $x2 $y2] column1 row1 column2 row2
  return [expr {[lindex $table [expr {($row2 + 1) * $width + $column2 + 1}]]
                - [lindex $table [expr {$row1 * $width + $column2 + 1}]]
                - [lindex $table [expr {($row2 + 1) * $width + $column1}]]
                + [lindex $table [expr {$row1 * $width + $column1}]]}]
}

foreach name $eco_nets {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set keep_table [area_table $keep]
# grid steps beyond the die count as kept, since nothing lies there
set outside {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$origin_x + $column * $dbu}]
    set y [expr {$origin_y + $row * $dbu}]
    lassign [cell_range [expr {$x - $dbu}] [expr {$y - $dbu}] [expr {$x + $dbu}] [expr {$y + $dbu}]] \
      column1 row1 column2 row2
    lappend outside [expr {[count $keep_table [expr {$x - $dbu}] [expr {$y - $dbu}] [expr {$x + $dbu}] \
                              [expr {$y + $dbu}]] < ($column2 - $column1 + 1) * ($row2 - $row1 + 1)}]
  }
}
set outside_table [area_table $outside]
puts "eco route: [llength $eco_nets] nets, [tcl::mathop::+ {*}$keep] of [llength $keep] um2 kept,\
  [expr {[clock seconds] - $start}] s"

# cells away from the changed nets
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[count $keep_table [$box xMin] [$box yMin] [$box xMax] [$box yMax]] == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco route: $removed cells left out, [expr {[clock seconds] - $start}] s"

# The pin shapes of every cell on a changed net, on a grid of 1 um by layer. A frozen wire over
# one of them is a short that the router does not report, since the frozen net is special
# (run 028: a fanout net's M2 jog over a new XNOR2x1's M2 pin), so such nets are routed too.
set pin_grid {}
proc pin_boxes {inst mterm} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set x1 [$geometry xMin]
      set y1 [$geometry yMin]
      set x2 [$geometry xMax]
      set y2 [$geometry yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      if {$orient ni {R0 MX MY R180}} {
        error "eco route: [$inst getName] has orientation $orient"
      }
      lappend boxes [list [$layer getName] [expr {$x0 + $x1}] [expr {$y0 + $y1}] \
                       [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
  }
  return $boxes
}
foreach name $eco_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      set net [$other getNet]
      set owner [expr {$net eq "NULL" ? "" : [$net getName]}]
      foreach box [pin_boxes $inst [$other getMTerm]] {
        lassign $box layer x1 y1 x2 y2
        for {set gx [expr {$x1 / $dbu}]} {$gx <= $x2 / $dbu} {incr gx} {
          for {set gy [expr {$y1 / $dbu}]} {$gy <= $y2 / $dbu} {incr gy} {
            dict lappend pin_grid $layer,$gx,$gy [list $owner $x1 $y1 $x2 $y2]
          }
        }
      }
    }
  }
}
set crossing {}
proc crosses_pin {net layer x1 y1 x2 y2} {
  global pin_grid dbu
  for {set gx [expr {$x1 / $dbu}]} {$gx <= $x2 / $dbu} {incr gx} {
    for {set gy [expr {$y1 / $dbu}]} {$gy <= $y2 / $dbu} {incr gy} {
      if {![dict exists $pin_grid $layer,$gx,$gy]} continue
      foreach pin [dict get $pin_grid $layer,$gx,$gy] {
        lassign $pin owner u1 v1 u2 v2
        if {$owner ne $net && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# Every other signal net becomes special, with its shapes in the region as special wires, so
# that the router neither routes nor moves it and skips its pins in pin access. The boxes are
# truncated at their ends (shape type STRIPE), as the router reads them exactly so.
set frozen 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire NULL
    foreach shape [eco_wire_shapes $wire] {
      lassign $shape layer x1 y1 x2 y2 via
      if {[count $keep_table $x1 $y1 $x2 $y2] == 0} continue
      if {$via ne ""} {
        lassign $via via_master via_x via_y
        foreach box [$via_master getBoxes] {
          set box_layer [$box getTechLayer]
          if {[$box_layer getType] eq "ROUTING" && [crosses_pin [$net getName] [$box_layer getName] \
              [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
              [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]} {
            dict set crossing [$net getName] 1
          }
        }
      } elseif {[crosses_pin [$net getName] [$layer getName] $x1 $y1 $x2 $y2]} {
        dict set crossing [$net getName] 1
      }
      if {$swire eq "NULL"} {
        set swire [odb::dbSWire_create $net FIXED]
      }
      if {$via ne ""} {
        odb::dbSBox_create $swire {*}$via STRIPE
      } else {
        # the router takes a box odd in both directions for an error; it grows by 1 nm
        if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
          incr x2
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $net setSpecial
  incr frozen
}
puts "eco route: $frozen nets frozen, $boxes of their shapes kept, [expr {[clock seconds] - $start}] s"

# nets whose frozen wires cross a pin go back to the main session, which routes them too
if {[dict size $crossing]} {
  set out [open $directory/eco_route_wires.txt w]
  puts $out [list crossing [dict keys $crossing]]
  close $out
  puts "eco route: [dict size $crossing] frozen nets cross a pin of a cell on a changed net\
    ([lrange [dict keys $crossing] 0 9])"
  exit
}

# the supply grid in the region
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[count $keep_table [$box xMin] [$box yMin] [$box xMax] [$box yMax]] == 0} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "eco route: $removed supply shapes left out, [expr {[clock seconds] - $start}] s"

# The router writes the access points of every pin of a cell that it gave new ones, and those
# that it read for the frozen pins are stale by then, which crashed it. Pin access sets those of
# the changed nets again.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

# detailed route with the flow's settings; the supply vias are not touched here
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments ECO_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var arguments ECO_ROUTE_MIN_ACCESS_POINTS -min_access_points 1
lappend arguments -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
log_cmd detailed_route {*}$arguments
set markers [drt::detailed_route_num_drvs]

# wires of the changed nets, with the router's own vias
set out [open $directory/eco_route_wires.txt w]
puts $out [list markers $markers]
set vias {}
set strays {}
foreach name $eco_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    puts $out [list net $name {}]
    continue
  }
  foreach shape [eco_wire_shapes $wire] {
    lassign $shape layer x1 y1 x2 y2 via
    if {[count $outside_table $x1 $y1 $x2 $y2] > 0} {
      lappend strays $name
    }
  }
  set ops [eco_wire_ops $wire]
  foreach op $ops {
    if {[lindex $op 0] eq "via"} {
      dict set vias [lindex $op 1] [$block findVia [lindex $op 1]]
    }
  }
  puts $out [list net $name $ops]
}
dict for {name via} $vias {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts $out [list via $name $shapes]
}
puts $out [list strays [lsort -unique $strays]]
close $out

set channel [open /proc/[pid]/status]
regexp -line {^VmHWM:\s+(\d+)} [read $channel] line peak
close $channel
puts "eco route: $markers router markers, [llength [lsort -unique $strays]] nets outside the region,\
  [expr {[clock seconds] - $start}] s, peak [format %.1f [expr {$peak / 1048576.0}]] GB"
