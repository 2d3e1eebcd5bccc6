# Sourced by flow/clock.tcl once the SRAM gates hang on the tree, ahead of every repair.
#
# The tree builder takes each clock gate for a macro: it builds the tree above the gates apart from
# the register tree and the trees below the gates, and balances them with chains of its one buffer
# (BUFx24, 24 ps at SS a stage). Run 032's gated trial came out of it with its branches spread
# over 150.8 ps at SS (the means of the gates' branches from 445 to 590 ps, and the free registers
# 39 ps after the mean), against 72.6 ps in release 1.0. Here each branch is moved to one target
# latency, the median register's:
#   - a branch that comes late takes its clock from a net higher up the buffers above it, the
#     one whose arrival comes nearest to what the branch needs, if that net's driver lies within
#     the reach of the pin and the net has taken fewer than added_limit moved pins; buffers left
#     without a load go;
#   - a late branch with no such net in reach gets one small buffer beside its pin, fed from the
#     net up the tree that suits it best however far away (run 037: the pixel port's skid
#     registers stayed 70 ps late below eight of the tree builder's delay buffers 61 um away);
#   - a branch that comes early gets small buffers ahead of its pin, a few ps each.
# A branch is what one point clocks: a clock gate's clock pin, or the input of the buffer that
# drives one of the tree builder's register trees (the net CLOCK_regs). An SRAM gate is a branch
# of its own, with its macro's clock pin as its latency. The tree is timed again after each pass.

# latencies as sign-off takes them, from the helper that constraints/func.sdc sources as well
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

namespace eval balance {
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # the clock that is balanced, and the corner at which latencies are compared
  variable clock core_clk
  variable corner slow
  # a branch within this of the target stays as it is (s)
  variable tolerance 8e-12
  # furthest a pin takes its clock from a new driver (um), and most pins a net takes on
  variable reach 60.0
  variable added_limit 8
  variable delay_cell BUFx4f_ASAP7_75t_L
  # a first guess of one delay cell's delay; the next pass adds cells or moves the pin up again
  variable cell_delay 14e-12
  variable passes 5
  variable inserted 0
  variable moved 0
  variable removed 0
}

proc balance::is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc balance::is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc balance::sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the latency of a rise at the pin at the corner, or "" where the clock does not reach
proc balance::arrival {iterm} {
  variable clock
  variable corner
  set pin [sta_pin $iterm]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $times $clock $corner]} {
    return [dict get $times $clock $corner]
  }
  return ""
}

# The point that clocks a register pin: the clock pin of the nearest gate above it, or the input of
# the buffer that drives a register tree's root net on the way up (CLOCK_regs, while the nets
# inside that tree are clknet_*_CLOCK_regs; the buffer and its net stay, whatever moves above
# them); "" through an inverter or from a port.
proc balance::point_of {iterm} {
  variable points_of_net
  set pin $iterm
  set path {}
  while 1 {
    set net [$pin getNet]
    set name [$net getName]
    if {[info exists points_of_net($name)]} {
      set point $points_of_net($name)
      break
    }
    lappend path $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set point ""
      break
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      set point [$inst findITerm CLK]
      break
    }
    if {[string match *_regs $name] && ![string match clknet_* $name] && [is_buffer $inst]} {
      set point [$inst getFirstInput]
      break
    }
    if {![is_buffer $inst]} {
      set point ""
      break
    }
    set pin [$inst getFirstInput]
  }
  foreach name $path {
    set points_of_net($name) $point
  }
  return $point
}

# {point {count sum}} of the register latencies at the corner, and the SRAM gates as points of one
proc balance::measure {} {
  variable clock
  variable corner
  variable points_of_net
  array unset points_of_net
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set branches [dict create]
  set all {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {![dict exists $corners $corner]} continue
    set seconds [dict get $corners $corner]
    lappend all $seconds
    set point [point_of [sta::sta_to_db_pin $pin]]
    if {$point eq ""} continue
    dict lappend branches $point $seconds
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_gate [$driver getInst]]} continue
    set seconds [arrival [$inst findITerm clk]]
    if {$seconds eq ""} continue
    dict lappend branches [[$driver getInst] findITerm CLK] $seconds
    lappend macros $seconds
  }
  return [list $branches $all $macros]
}

proc balance::summary {label all macros} {
  set all [lsort -real $all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set square 0.0
  foreach value $all {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  set macros [lsort -real $macros]
  puts [format "clock balance: %s: %d registers at %s, mean %.1f ps, %.1f to %.1f (spread %.1f), deviation %.1f ps;\
    SRAMs %.1f to %.1f ps from the mean" $label [llength $all] $balance::corner [expr {$mean * 1e12}] \
    [expr {[lindex $all 0] * 1e12}] [expr {[lindex $all end] * 1e12}] \
    [expr {([lindex $all end] - [lindex $all 0]) * 1e12}] [expr {sqrt($square / [llength $all]) * 1e12}] \
    [expr {([lindex $macros 0] - $mean) * 1e12}] [expr {([lindex $macros end] - $mean) * 1e12}]]
  return $mean
}

proc balance::center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc balance::distance {a b} {
  variable dbu
  lassign [center $a] x1 y1
  lassign [center $b] x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
}

# The net up the buffers above the point whose arrival comes nearest to the arrival that the
# point needs, or "" where none comes nearer than the net it is on. Timing is read only here.
proc balance::higher_net {point shift} {
  variable reach
  variable added_limit
  variable added
  variable tolerance
  set now [arrival $point]
  if {$now eq ""} { return "" }
  set wanted [expr {$now + $shift}]
  set best ""
  set best_error [expr {abs($shift)}]
  set net [$point getNet]
  for {set level 0} {$level < 16} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![is_buffer $inst]} break
    set input [$inst getFirstInput]
    set net [$input getNet]
    set seconds [arrival $input]
    if {$seconds eq ""} break
    set count [expr {[info exists added([$net getName])] ? $added([$net getName]) : 0}]
    set source [$net getFirstOutput]
    if {$source ne "NULL" && [distance $source $point] <= $reach && $count < $added_limit
        && abs($seconds - $wanted) < $best_error - $tolerance / 2} {
      set best $net
      set best_error [expr {abs($seconds - $wanted)}]
    }
    if {$seconds < $wanted - 2 * $tolerance} break
  }
  if {$best ne ""} {
    incr added([$best getName])
  }
  return $best
}

# For a late point with no nearer net in reach: the net up the buffers above it whose arrival,
# with one delay cell after it, comes nearest to what the point needs, if that is nearer than
# the point is now; or "".
proc balance::feed_net {point shift} {
  variable added_limit
  variable added
  variable tolerance
  variable cell_delay
  set now [arrival $point]
  if {$now eq ""} { return "" }
  set wanted [expr {$now + $shift}]
  set best ""
  set best_error [expr {abs($shift)}]
  set net [$point getNet]
  for {set level 0} {$level < 16} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![is_buffer $inst]} break
    set input [$inst getFirstInput]
    set net [$input getNet]
    set seconds [arrival $input]
    if {$seconds eq ""} break
    set fed [expr {$seconds + $cell_delay}]
    set count [expr {[info exists added([$net getName])] ? $added([$net getName]) : 0}]
    if {[$net getFirstOutput] ne "NULL" && $count < $added_limit
        && abs($fed - $wanted) < $best_error - $tolerance / 2} {
      set best $net
      set best_error [expr {abs($fed - $wanted)}]
    }
    if {$fed < $wanted - 2 * $tolerance} break
  }
  if {$best ne ""} {
    incr added([$best getName])
  }
  return $best
}

# puts count delay cells ahead of the point's pin
proc balance::delay {point count} {
  variable delay_cell
  variable inserted
  variable dbu
  lassign [center $point] x y
  for {set cell 0} {$cell < $count} {incr cell} {
    insert_buffer -buffer_cell $delay_cell -load_pins [list [sta_pin $point]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
    # the resizer may add a number to the names, so the new net is found from the pin
    [$point getNet] setSigType CLOCK
    incr inserted
  }
}

# buffers of the clock tree whose output drives nothing go, up the tree, until none is left
proc balance::remove_unloaded {} {
  variable removed
  set block [ord::get_db_block]
  while 1 {
    set found {}
    foreach inst [$block getInsts] {
      if {![is_buffer $inst]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} { incr loads }
      }
      if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        lappend found $inst
      }
    }
    if {![llength $found]} break
    foreach inst $found {
      set net [[$inst getFirstOutput] getNet]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

proc balance::run {} {
  variable passes
  variable tolerance
  variable cell_delay
  variable added
  variable moved
  variable inserted
  variable removed
  array unset added
  set feeds_made 0
  foreach clock [sta::all_clocks] {
    if {![$clock is_virtual]} { sta::set_propagated_clock $clock }
  }
  lassign [measure] branches all macros
  set mean [summary "after the tree builder" $all $macros]
  # the target is the median register's latency
  set sorted [lsort -real $all]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  set gates 0
  foreach point [dict keys $branches] {
    if {[is_gate [$point getInst]]} { incr gates }
  }
  puts [format "clock balance: target %.1f ps, %d branches: %d behind clock gates, %d register trees" \
    [expr {$target * 1e12}] [dict size $branches] $gates [expr {[dict size $branches] - $gates}]]
  set previous_delay {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set late 0
    set early 0
    set fed 0
    set stuck 0
    # every arrival is read before the first change of the pass
    set moves {}
    set delays {}
    set feeds {}
    dict for {point values} $branches {
      set branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set shift [expr {$target - $branch}]
      if {$shift < -$tolerance} {
        set net [higher_net $point $shift]
        if {$net ne ""} {
          lappend moves $point $net
        } else {
          set net [feed_net $point $shift]
          if {$net ne ""} {
            lappend feeds $point $net
          } else {
            incr stuck
          }
        }
      } elseif {$shift > $tolerance} {
        lappend delays $point [expr {max(1, int(round($shift / $cell_delay)))}]
      }
    }
    # the resizer's insertion wants the parasitics of an unchanged netlist, so it goes first
    foreach {point count} $delays {
      delay $point $count
      incr early
    }
    # a fed point gets one delay cell beside it, whose input then moves to the net up the tree,
    # so that the long wire is driven by the tree's buffer and not by the cell
    foreach {point net} $feeds {
      delay $point 1
      set cell [[[$point getNet] getFirstOutput] getInst]
      set input [$cell getFirstInput]
      $input disconnect
      $input connect $net
      incr fed
      incr feeds_made
    }
    foreach {point net} $moves {
      $point disconnect
      $point connect $net
      incr late
      incr moved
    }
    remove_unloaded
    lassign [measure] branches all macros
    summary "pass $pass, $late branches moved up, $fed fed from further up, $early delayed, $stuck late without a nearer net" $all $macros
    if {$late + $fed + $early == 0} break
  }
  puts "clock balance: $moved moves up the tree, $feeds_made fed from further up, $inserted delay cells ($balance::delay_cell), $removed tree buffers removed"
}

# with BALANCE_DIAG set, a probe loads the procedures alone to time a database's branches
if {![info exists ::env(BALANCE_DIAG)]} {
  balance::run
}
