# Sourced by flow/clock.tcl after the tree builder: each SRAM's clock gate, which flow/clock_tree.tcl
# held off the tree, is hung on the register tree of its macro's own clock.
global sram_clocks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets of the tree below a clock net, through its buffers, that clock registers
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM's clock gate takes the place of a leaf buffer, fed from the net above the leaf nearest
# to the macro's clock pin, so that the macro is clocked at the depth of its registers. The pin
# takes 25 fF, which an ICGx5 drives in 52 ps at SS against 40 ps for a BUFx24 (an ICGx1 takes
# 122 ps).
set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach entry $sram_clocks {
  lassign $entry inst_name gate_name net_name
  set inst [$block findInst $inst_name]
  set gate [$block findInst $gate_name]
  set pin [$inst findITerm clk]
  lassign [center [$pin getBBox]] x y
  set nearest ""
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    lassign [center [[[$leaf getFirstOutput] getInst] getBBox]] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "clock: no register tree below $net_name for $inst_name"
  }
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set parent [[$leaf_buffer getFirstInput] getNet]

  $gate swapMaster $sram_gate_master
  set macro [$inst getBBox]
  set width [$sram_gate_master getWidth]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set gate_x [expr {[$macro xMin] - 2 * $dbu - $width}]
  } else {
    set gate_x [expr {[$macro xMax] + 2 * $dbu}]
  }
  $gate setLocation $gate_x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $parent
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  puts "clock: $inst_name on $gate_name, fed from [$parent getName]"
}
global_connect
