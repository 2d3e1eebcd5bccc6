# Sourced by flow/eco.tcl after the clock-pin moves, while global routing is incremental.
#
# Sign-off holds each register on a port path within 5% of the period (50 ps) of its clock's mean
# arrival, at every corner, since the port budgets count from that mean. Run 037 ended with the
# pixel port's skid registers 69.6 ps late at SS, behind a register gate below eight of the tree
# builder's delay buffers; on run 041's global-route estimates the port registers lay from -42.4 to
# +29.4 ps of the mean at SS. A register further than ECO_PORT_SKEW (ps) from its clock's mean at
# either corner is brought back toward the mean:
#   - a late one behind a clock gate moves its gate's clock pin to a net higher up the buffers above
#     the gate, or, with none in the balance step's reach, gets a cell beside the gate fed from such
#     a net (the balance step's own procedures); the gate's other registers move with it;
#   - a late one on a register tree moves its own clock pin up that tree's buffers, never past a
#     gate;
#   - an early one gets delay cells ahead of its own clock pin, as many as bring it to the mean at
#     the slow corner at the balance step's estimate of a cell, without passing half of
#     ECO_PORT_SKEW at any corner, and at most six.
# Each pass reads every arrival before its first change, as a change leaves the timing stale; up to
# three passes. The repairs that follow judge the data paths.

set ::env(BALANCE_DIAG) 1
source [file join [file dirname [info script]] clock_balance.tcl]
unset ::env(BALANCE_DIAG)

namespace eval port_skew {
  variable limit [expr {$::env(ECO_PORT_SKEW) * 1e-12}]
  variable most_cells 6
  variable passes 3
  variable inserted 0
}

# register clock pins on port paths, from every input but the clocks and the static scan controls,
# and to every output
proc port_skew::registers {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {core_clk ring_clk scan_en test_mode}} continue
    lappend inputs $port
  }
  set found {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  # the tree's sinks as sign-off counts them: clock gates and the SRAMs are none
  set pins {}
  foreach clock [sta::all_clocks] {
    if {[$clock is_virtual]} continue
    lassign [::clock_arrival::measure [get_name $clock]] name sinks means
    foreach pin [dict keys $sinks] {
      if {[dict exists $found [get_full_name [$pin instance]]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# {clock {corner seconds}} of every clock's mean register arrival
proc port_skew::means {} {
  set means {}
  foreach clock [sta::all_clocks] {
    if {[$clock is_virtual]} continue
    lassign [::clock_arrival::measure [get_name $clock]] name pins corners
    if {[dict size $corners]} {
      dict set means $name $corners
    }
  }
  return $means
}

# {clock {corner offset}} of the pin from its clock's mean
proc port_skew::offsets {pin means} {
  set offsets {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {![dict exists $means $clock]} continue
    dict for {corner seconds} $corners {
      if {[dict exists $means $clock $corner]} {
        dict set offsets $clock $corner [expr {$seconds - [dict get $means $clock $corner]}]
      }
    }
  }
  return $offsets
}

proc port_skew::extremes {offsets} {
  set values {}
  dict for {clock corners} $offsets {
    lappend values {*}[dict values $corners]
  }
  if {![llength $values]} {
    return {0 0}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc port_skew::summary {label pins means} {
  variable limit
  set low 0
  set high 0
  set worst ""
  set over 0
  foreach pin $pins {
    lassign [extremes [offsets $pin $means]] min max
    if {$min < $low} { set low $min }
    if {$max > $high} { set high $max }
    if {$min < -$limit || $max > $limit} { incr over }
    if {$worst eq "" || max(-$min, $max) > [lindex $worst 0]} {
      set worst [list [expr {max(-$min, $max)}] [get_full_name $pin]]
    }
  }
  puts [format "eco: port registers %s: %d, %.1f to %.1f ps from their clock's mean, %d over %.0f ps, furthest %s" \
    $label [llength $pins] [expr {$low * 1e12}] [expr {$high * 1e12}] $over [expr {$limit * 1e12}] \
    [lindex $worst 1]]
  return $over
}

# the offset at the slow corner of the pin's own clock
proc port_skew::slow_offset {pin means} {
  set offsets [offsets $pin $means]
  dict for {clock corners} $offsets {
    if {[dict exists $corners slow]} {
      return [dict get $corners slow]
    }
  }
  return 0
}

# A delay cell ahead of the pin, fed from the pin's net or from the net given. The cell is made in
# the database and placed on the pin; the stage's legalization then moves it (insert_buffer with a
# location stopped the session in the placer's legalCellPos with SIGFPE on the global-route
# database).
proc port_skew::delay_cell {iterm {source ""}} {
  variable inserted
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $balance::delay_cell]
  set cell [odb::dbInst_create $block $master eco_port_clock_$inserted]
  set net [odb::dbNet_create $block eco_port_clock_net_$inserted]
  $net setSigType CLOCK
  if {$source eq ""} {
    set source [$iterm getNet]
  }
  $iterm disconnect
  foreach pin [$cell getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $source
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  lassign [balance::center $iterm] x y
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  incr inserted
}

proc port_skew::run {} {
  variable limit
  variable most_cells
  variable passes
  set pins [registers]
  set changes 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # every arrival is read on fresh timing before the first change of the pass
    set means [means]
    if {![summary "pass $pass" $pins $means]} break
    set balance::clock core_clk
    set gates {}
    set moves {}
    set delays {}
    foreach pin $pins {
      lassign [extremes [offsets $pin $means]] min max
      set iterm [sta::sta_to_db_pin $pin]
      set offset [slow_offset $pin $means]
      if {$max > $limit} {
        set point [balance::point_of $iterm]
        if {$point ne "" && [balance::is_gate [$point getInst]]} {
          dict lappend gates $point $offset
          continue
        }
        set net [balance::higher_net $iterm [expr {-$offset}]]
        if {$net eq ""} {
          puts [format "eco: port register %s, %.1f ps late, has no earlier net in reach" \
            [get_full_name $pin] [expr {$max * 1e12}]]
          continue
        }
        lappend moves $iterm $net
        puts [format "eco: port register %s, %.1f ps late, moves to %s" [get_full_name $pin] \
          [expr {$max * 1e12}] [$net getName]]
      } elseif {$min < -$limit} {
        # cells up to the mean at the slow corner, and not past half the limit at any corner
        set count [expr {min(int(round(-$offset / $balance::cell_delay)),
                             int(floor(($limit / 2 - $max) / $balance::cell_delay)), $most_cells)}]
        if {$count < 1} {
          puts [format "eco: port register %s, %.1f ps early, takes no delay cell" [get_full_name $pin] \
            [expr {-$min * 1e12}]]
          continue
        }
        lappend delays $iterm $count
        puts [format "eco: port register %s, %.1f ps early, gets %d delay cells" [get_full_name $pin] \
          [expr {-$min * 1e12}] $count]
      }
    }
    set feeds {}
    dict for {point values} $gates {
      set shift [expr {-[tcl::mathop::+ {*}$values] / [llength $values]}]
      set name [[$point getInst] getName]
      set net [balance::higher_net $point $shift]
      if {$net ne ""} {
        lappend moves $point $net
        puts [format "eco: gate %s of %d late port registers moves %.1f ps up to %s" $name \
          [llength $values] [expr {-$shift * 1e12}] [$net getName]]
        continue
      }
      set net [balance::feed_net $point $shift]
      if {$net eq ""} {
        puts "eco: gate $name of [llength $values] late port registers has no earlier net"
        continue
      }
      lappend feeds $point $net
      puts [format "eco: gate %s of %d late port registers, %.1f ps late, is fed from %s" $name \
        [llength $values] [expr {-$shift * 1e12}] [$net getName]]
    }
    # the resizer's insertion wants the parasitics of an unchanged netlist, so it goes first
    foreach {iterm count} $delays {
      for {set cell 0} {$cell < $count} {incr cell} {
        delay_cell $iterm
      }
      incr changes $count
    }
    foreach {point net} $feeds {
      delay_cell $point $net
      incr changes
    }
    foreach {iterm net} $moves {
      $iterm disconnect
      $iterm connect $net
      incr changes
    }
    balance::remove_unloaded
    if {![llength $delays] && ![llength $feeds] && ![llength $moves]} break
  }
  if {$pass > $passes} {
    summary after $pins [means]
  }
  return $changes
}

set port_skew_changes [port_skew::run]
