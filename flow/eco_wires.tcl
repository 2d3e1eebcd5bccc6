# The router writes each wire as paths of points, vias and patch rectangles, without junctions,
# so only those are carried between databases.
proc eco_wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 {
        set op [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        if {[$decoder peek] == 11} {
          $decoder next
          lappend op [[[$decoder getRule] getNonDefaultRule] getName]
        }
        lappend ops $op
      }
      4 {
        lappend ops [concat point [$decoder getPoint]]
      }
      5 {
        lappend ops [concat point [$decoder getPoint_ext]]
      }
      6 {
        lappend ops [list via [[$decoder getVia] getName]]
      }
      7 {
        lappend ops [list techvia [[$decoder getTechVia] getName]]
      }
      8 {
        set id [$decoder getJunctionId]
        lappend ops [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                       [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      }
      9 {
        lappend ops [list iterm [[$decoder getITerm] getName]]
      }
      10 {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      }
      12 {
        break
      }
      default {
        error "eco wires: opcode $opcode in the wire of [[$wire getNet] getName] is not carried"
      }
    }
  }
  rename $decoder ""
  return $ops
}

proc eco_wire_encode {net ops} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach op $ops {
    set arguments [lrange $op 1 end]
    switch [lindex $op 0] {
      path {
        lassign $arguments layer_name type rule_name
        set layer [$tech findLayer $layer_name]
        if {$rule_name eq ""} {
          $encoder newPath $layer $type
        } else {
          set rule [$block findNonDefaultRule $rule_name]
          if {$rule eq "NULL"} {
            set rule [$tech findNonDefaultRule $rule_name]
          }
          $encoder newPath $layer $type [$rule getLayerRule $layer]
        }
      }
      point {
        $encoder addPoint {*}$arguments
      }
      via {
        $encoder addVia [$block findVia [lindex $arguments 0]]
      }
      techvia {
        $encoder addTechVia [$tech findVia [lindex $arguments 0]]
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        $encoder addITerm [$block findITerm [lindex $arguments 0]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
      }
    }
  }
  $encoder end
  rename $encoder ""
}

# each shape as {layer xmin ymin xmax ymax via}, with the via's origin in place of its box
proc eco_wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set first 1
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 - 2 - 3 {
        set first 1
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {$first} {
          set first 0
        } else {
          set shape [$wire getShape [$decoder getJunctionId]]
          lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                            [$shape xMax] [$shape yMax] {}]
          rename $shape ""
        }
      }
      6 - 7 {
        set shape [$wire getShape [$decoder getJunctionId]]
        set via [expr {$opcode == 7 ? [$shape getTechVia] : [$shape getVia]}]
        lassign [$shape getViaXY] x y
        lappend shapes [list {} [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                          [list $via $x $y]]
        rename $shape ""
      }
      8 {
        set id [$decoder getJunctionId]
        lassign $point x y
        lappend shapes [list [$decoder getLayer] \
                          [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
                          [expr {$x + [$wire getData [expr {$id + 2}]]}] \
                          [expr {$y + [$wire getData [expr {$id + 3}]]}] {}]
      }
      12 {
        break
      }
    }
  }
  rename $decoder ""
  return $shapes
}
