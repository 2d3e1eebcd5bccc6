# On a routed database the router passes over the whole die and moves untouched wires near its
# markers, so the changed nets (eco_nets) are routed in a session of its own on a copy in which
# every other net is frozen as special wiring, and only their wires are copied back. A new or
# resized cell (eco_cells) whose pin stays blocked by frozen wires is moved for a further round.
source [file join [file dirname [info script]] eco_wires.tcl]
set route_start [clock seconds]
set route_block [ord::get_db_block]
set route_dir $::env(OBJECTS_DIR)/eco_route
set route_scratch [file join [file dirname [info script]] eco_route_scratch.tcl]
file mkdir $route_dir
if {![info exists eco_cells]} {
  set eco_cells {}
}

# The changed nets keep 3 um around their guides. With the router's own number of access points
# a pin, new cells under frozen wires kept their markers to the last iteration (run 023); 8 gave
# most pins a way out. In run 023 a marker left after 10 iterations stayed to the 64th; in run 040 the
# markers were still falling at the 10th (13, 12, 12, 10, 10), with iterations of 10 s to 6 minutes
# (18 minutes for all ten), and the next round, over the 1,109 nets around the ten markers, ended
# with 104. So a round ends at the 30th iteration.
foreach {name value} {ECO_ROUTE_MARGIN 3 ECO_ROUTE_MIN_ACCESS_POINTS 8 ECO_ROUTE_END_ITERATION 30
                      ECO_ROUTE_ROUNDS 3} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

proc eco_route_round {names} {
  global route_block route_dir route_scratch

  # changed nets with two pins or more lose any wire left
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$route_block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "eco route: $name is not a signal net of the block"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $name
    }
  }
  set channel [open $route_dir/eco_route_nets.txt w]
  puts $channel [join $nets \n]
  close $channel
  write_db $route_dir/eco_route_in.odb

  # the scratch session writes its log to this one
  set ::env(ECO_ROUTE_DIR) $route_dir
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $route_scratch \
    >@ stdout 2>@ stderr

  # routed wires, and the router's vias that this database lacks
  set channel [open $route_dir/eco_route_wires.txt]
  set wires {}
  while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
      crossing {
        # frozen nets over a pin of a cell on a changed net: the round starts again with them
        close $channel
        return [eco_route_round [concat $names [lindex $line 1]]]
      }
      markers {
        set markers [lindex $line 1]
      }
      strays {
        set strays [lindex $line 1]
      }
      via {
        lassign $line - name shapes
        if {[$route_block findVia $name] eq "NULL"} {
          set via [odb::dbVia_create $route_block $name]
          $via setDefault 1
          foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            odb::dbBox_create $via [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
          }
        }
      }
      net {
        dict set wires [lindex $line 1] [lindex $line 2]
      }
    }
  }
  close $channel
  if {[llength $strays]} {
    error "eco route: [llength $strays] nets left the region kept around them\
      ([lrange $strays 0 9]); raise ECO_ROUTE_MARGIN from $::env(ECO_ROUTE_MARGIN) um"
  }

  set unrouted {}
  dict for {name ops} $wires {
    if {![llength $ops]} {
      lappend unrouted $name
      continue
    }
    set net [$route_block findNet $name]
    eco_wire_encode $net $ops
    if {[eco_wire_ops [$net getWire]] ne $ops} {
      error "eco route: the wire of $name differs from the routed one after copying"
    }
  }
  if {[llength $unrouted]} {
    error "eco route: no wire for [llength $unrouted] nets ([lrange $unrouted 0 9])"
  }
  return $markers
}

set route_nets $eco_nets
for {set route_round 1} {1} {incr route_round} {
  set markers [eco_route_round $route_nets]
  puts "eco route: round $route_round, [llength $route_nets] nets, $markers router markers,\
    [expr {[clock seconds] - $route_start}] s"
  if {$markers == 0 || $route_round >= $::env(ECO_ROUTE_ROUNDS)} break

  # Changed cells within 1 um of a marker on one of its nets move. A marker with no changed cell
  # beside it sends its nets and the nets of every cell within 2 um to the next round, and no
  # cell moves: rerouting the marker's net alone gave the same marker again, and moving the
  # unchanged cells beside it under frozen wires gave 20 markers for one (run 027).
  set channel [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set report [read $channel]
  close $channel
  set dbu [$route_block getDbUnitsPerMicron]
  set moved {}
  set marked {}
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set changed {}
    foreach source $sources {
      set net [$route_block findNet [string range $source 4 end]]
      if {![string match net:* $source] || $net eq "NULL" || [$net isSpecial]} continue
      dict set marked [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[lsearch -exact $eco_cells [$inst getName]] >= 0
            && [$box xMin] <= $x2 + $dbu && [$box xMax] >= $x1 - $dbu
            && [$box yMin] <= $y2 + $dbu && [$box yMax] >= $y1 - $dbu} {
          dict set changed [$inst getName] $inst
        }
      }
    }
    set moved [dict merge $moved $changed]
    if {![dict size $changed]} {
      foreach inst [$route_block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] <= $x2 + 2 * $dbu && [$box xMax] >= $x1 - 2 * $dbu
            && [$box yMin] <= $y2 + 2 * $dbu && [$box yMax] >= $y1 - 2 * $dbu} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
              dict set marked [$net getName] 1
            }
          }
        }
      }
    }
  }
  if {![dict size $moved]} {
    if {![dict size $marked]} break
    set route_nets [dict keys $marked]
    puts "eco route: [llength $route_nets] nets at the markers to the next round, no cell moved"
    continue
  }

  # Each such cell leaves its place under a blockage 1 um wider on either side, while every
  # other cell is locked, and its nets go to the next round.
  log_cmd global_route -start_incremental
  set blockages {}
  dict for {name inst} $moved {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $route_block [expr {[$box xMin] - $dbu}] [$box yMin] \
                         [expr {[$box xMax] + $dbu}] [$box yMax]]
  }
  set locked {}
  foreach inst [$route_block getInsts] {
    if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement
  set route_nets [dict keys $marked]
  dict for {name inst} $moved {
    puts "eco route: $name moved to [$inst getLocation] from a blocked pin"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend route_nets [$net getName]
      }
    }
  }
  log_cmd global_route -end_incremental
}
puts "eco route: $markers router markers after round $route_round, [expr {[clock seconds] - $route_start}] s"
