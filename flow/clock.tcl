global sram_clocks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_sram.tcl
source flow/clock_balance.tcl

# Large clock buffers draw the block's largest peak currents. Run 024's worst VDD drop (17.3 mV,
# limit 14) lay under two BUFx24 of the register tree at a row end against the back of map SRAM 0,
# where the rail is fed from one side only. A clock buffer of drive 12 or more that ends its row
# within one M5 strap pitch of a macro moves out to that pitch, ahead of timing repair.
# Hook scripts are sourced inside a procedure, so the procedures below share these by namespace.
namespace eval spread {}
set spread::dbu $dbu
set spread::clear [expr {round(5.4 * $dbu)}]
# rows stop 1 um from a macro (MACRO_ROWS_HALO_Y, which this stage does not see)
set spread::halo [expr {round(1.0 * $dbu)}]
set spread::core [$block getCoreArea]
set spread::macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend spread::macros [$inst getBBox]
  }
}

proc large_clock_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUFx(12|12f|16f|24)_} [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [string match clkbuf_* [$inst getName]])} {
      lappend buffers $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
}

# a box {x1 y1 x2 y2} that ends a row within the clearance of a macro
proc near_macro {box} {
  set clear $spread::clear
  set halo $spread::halo
  lassign $box x1 y1 x2 y2
  foreach macro $spread::macros {
    if {$y2 <= [$macro yMin] - $halo || $y1 >= [$macro yMax] + $halo} continue
    if {$x2 > [$macro xMin] - $clear && $x1 < [$macro xMax] + $clear} {
      return 1
    }
  }
  return 0
}

proc buffer_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spread_clock_buffers {block} {
  set clear $spread::clear
  set moved 0
  set stuck 0
  foreach inst [large_clock_buffers $block] {
    set box [buffer_box $inst]
    if {![near_macro $box]} continue
    lassign $box x1 y1 x2 y2
    set found ""
    foreach macro $spread::macros {
      if {$y2 <= [$macro yMin] - $spread::halo || $y1 >= [$macro yMax] + $spread::halo} continue
      if {$x2 <= [$macro xMin] - $clear || $x1 >= [$macro xMax] + $clear} continue
      # out the nearer side, one clearance from the edge
      if {$x1 + $x2 < [$macro xMin] + [$macro xMax]} {
        set x [expr {[$macro xMin] - $clear - ($x2 - $x1)}]
      } else {
        set x [expr {[$macro xMax] + $clear}]
      }
      set found [list $x $y1 [expr {$x + $x2 - $x1}] $y2]
      break
    }
    if {$found eq "" || [lindex $found 0] < [$spread::core xMin] || [lindex $found 2] > [$spread::core xMax]
        || [near_macro $found]} {
      incr stuck
      continue
    }
    $inst setLocation [lindex $found 0] [lindex $found 1]
    incr moved
  }
  return [list $moved $stuck]
}

proc row_end_clock_buffers {block} {
  set count 0
  foreach inst [large_clock_buffers $block] {
    set box [buffer_box $inst]
    if {[near_macro $box]} {
      incr count
      puts "clock: [$inst getName] ([[$inst getMaster] getName]) stays at a macro row end at\
        ([expr {double([lindex $box 0]) / $spread::dbu}], [expr {double([lindex $box 1]) / $spread::dbu}])"
    }
  }
  return $count
}

puts "clock: [llength [large_clock_buffers $block]] clock buffers of drive 12 or more,\
  [row_end_clock_buffers $block] at macro row ends"
for {set round 1} {$round <= 3} {incr round} {
  lassign [spread_clock_buffers $block] moved stuck
  detailed_placement
  set left [row_end_clock_buffers $block]
  puts "clock: round $round moved $moved clock buffers ($stuck without room off the macro), $left left at macro row ends"
  if {$left == 0} break
}

# port budgets count from the mean clock arrival, so the SDC is read again on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# scan_en and test_mode go free, so that hold repair covers the shift paths as well. Sign-off
# holds both pins constant in every mode, so their own nets are cut here, in the flow alone.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# the ring's 300 ps of hold uncertainty costs few cells with the HB delay cells, which the platform bars
unset_dont_use [get_lib_cells */HB*]

# Setup repair aims 30 ps above zero, and hold repair may not take setup below that, because
# from global route to the extraction of run 040 the data path of the tree map's size registers
# grew by 67 ps at SS.
set ::env(SETUP_SLACK_MARGIN) 30
repair_timing_helper -setup

# The ring's hold paths need some seven delay cells each. repair_timing put them right after the
# launching flop, where they also delayed the held words that cross to the core under a 1 ns max
# delay (-40 ps). They go in here instead, at the latest pin of each path that has the setup slack
# for them, which a crossing path does not.
proc slack {pin side} {
  set value [get_property $pin slack_$side]
  return [expr {[string is double -strict $value] ? $value : 1e9}]
}

set margin $::env(HOLD_SLACK_MARGIN)
set ring_delay 40.0
set ring_spacing 2.0
set core_box [$block getCoreArea]
set core_x0 [expr {double([$core_box xMin]) / $dbu + 1.0}]
set core_y0 [expr {double([$core_box yMin]) / $dbu + 1.0}]
set core_x1 [expr {double([$core_box xMax]) / $dbu - 1.0}]
set core_y1 [expr {double([$core_box yMax]) / $dbu - 1.0}]
set ring_cells 0
set ring_pins 0
foreach endpoint [all_registers -clock ring_clk -data_pins] {
  set slack [slack $endpoint min]
  if {$slack >= $margin} continue
  set count [expr {int(ceil(($margin + 5.0 - $slack) / $ring_delay))}]
  set target $endpoint
  for {set depth 0} {$depth < 6 && [slack $target max] < 4 * $count * $ring_delay} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $target] -filter "direction == output"]
    if {[llength $driver] != 1
        || [regexp {^(SDF|DFF|DHL|DLL)} [[[[sta::sta_to_db_pin $driver] getInst] getMaster] getName]]} {
      set target ""
      break
    }
    set worst ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {$worst eq "" || [slack $input min] < [slack $worst min]} {
        set worst $input
      }
    }
    set target $worst
  }
  if {$target eq "" || [slack $target max] < 4 * $count * $ring_delay} {
    puts "clock: no place for ring hold cells before [get_full_name $endpoint]"
    continue
  }
  # Each chain leaves its pin along a ray of its own, turned by the golden angle from the last
  # one. Set down at the pin, run 039's 1,770 cells piled up around the ring node and global
  # route overflowed there.
  lassign [center [[sta::sta_to_db_pin $target] getBBox]] x y
  set angle [expr {$ring_pins * 2.39996}]
  for {set cell 0} {$cell < $count} {incr cell} {
    set reach [expr {$ring_spacing * ($cell + 1)}]
    set cell_x [expr {min(max(double($x) / $dbu + $reach * cos($angle), $core_x0), $core_x1)}]
    set cell_y [expr {min(max(double($y) / $dbu + $reach * sin($angle), $core_y0), $core_y1)}]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $target] \
      -location [list $cell_x $cell_y] \
      -buffer_name ring_hold_$ring_cells -net_name ring_hold_net_$ring_cells
    incr ring_cells
  }
  incr ring_pins
}
puts "clock: $ring_cells ring hold cells before $ring_pins pins"

# Scan inputs get their delay cells at the pin, on a net of their own. Left to repair_timing, a
# flop whose output feeds both the next scan input and logic got its cells on the shared net:
# in run 040, 112 to 146 ps at SS on the tree map's select registers ahead of fourteen cells of
# logic, and -146.7 ps of setup after routing.
# The slacks are read in one pass before any cell goes in, since each insertion would make the
# next read update the timing.
set scan_delay 40.0
set scan_cells 0
set scan_pins 0
set scan_needs {}
foreach endpoint [all_registers -clock core_clk -data_pins] {
  if {[get_property $endpoint lib_pin_name] ne "SI"} continue
  set slack [slack $endpoint min]
  if {$slack >= $margin} continue
  lappend scan_needs $endpoint [expr {int(ceil(($margin + 5.0 - $slack) / $scan_delay))}]
}
foreach {endpoint count} $scan_needs {
  lassign [center [[sta::sta_to_db_pin $endpoint] getBBox]] x y
  for {set cell 0} {$cell < $count} {incr cell} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $endpoint] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_hold_$scan_cells -net_name scan_hold_net_$scan_cells
    incr scan_cells
  }
  incr scan_pins
}
puts "clock: $scan_cells scan hold cells before $scan_pins scan inputs"

# One call of repair_timing passes once over the failing endpoints and adds one cell to each,
# and stops early when it backs out a cell, so it is called until hold stops improving.
for {set round 1} {$round <= 12} {incr round} {
  set worst [worst_slack -min]
  set total [sta::total_negative_slack -min]
  if {$worst >= $::env(HOLD_SLACK_MARGIN)} break
  repair_timing_helper -hold
  puts "clock: hold round $round, worst slack [format %.1f $worst] to [format %.1f [worst_slack -min]] ps,\
    total [format %.0f $total] to [format %.0f [sta::total_negative_slack -min]] ps"
  if {[worst_slack -min] <= $worst + 0.5 && [sta::total_negative_slack -min] <= 0.98 * $total} break
}

# hold cells can cost setup on shared paths
if {[worst_slack -max] < 0} {
  repair_timing_helper -setup
}
puts "clock: setup worst slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
detailed_placement
set left [row_end_clock_buffers $block]
puts "clock: $left clock buffers of drive 12 or more at macro row ends after the last legalization"
check_placement -verbose
global_connect
