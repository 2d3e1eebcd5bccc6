set block [ord::get_db_block]
set core_chains 16
set map_room 4

# clock root of a flop, through clock gates and buffers
proc clock_root {net} {
  global clock_roots
  set start $net
  while {![dict exists $clock_roots $net]} {
    set next ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set clock_roots $net [$bterm getName]
      }
    }
    if {[dict exists $clock_roots $net]} break
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst getFirstInput] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      dict set clock_roots $net ""
      break
    }
    set net $next
  }
  set root [dict get $clock_roots $net]
  dict set clock_roots $start $root
  return $root
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a snake through a region in bands of about the height that makes the path shortest for its
# density; units are {x y instances}
proc snake {units upward} {
  if {[llength $units] == 0} {
    return {}
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {max(270, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(270, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set band [expr {max(270.0, sqrt(3.0 * $height * $width / [llength $units]))}]
  set keyed {}
  foreach unit $units {
    set row [expr {int(([lindex $unit 1] - $bottom) / $band)}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set x [expr {$row % 2 ? -[lindex $unit 0] : [lindex $unit 0]}]
    lappend keyed [list [expr {wide($row) * 100000000 + $x}] $unit]
  }
  set order {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend order {*}[lindex $pair 1 2]
  }
  return $order
}

# up the west half of a region and back down its east half, so that both ends of the chain
# lie near the south edge with the scan pins
proc u_path {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {([llength $units] + 1) / 2}]
  return [concat [snake [lrange $units 0 [expr {$half - 1}]] 1] [snake [lrange $units $half end] 0]]
}

# scan flops by clock domain
global clock_roots
set clock_roots [dict create]
set flops [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root', neither core_clk nor ring_clk"
  }
  dict lappend flops $root $inst
}

# a synchronizer's first stage travels with its second, so that its QN feeds only that flop
# and no chain ends on it
set units [dict create core_clk {} ring_clk {}]
foreach domain {core_clk ring_clk} {
  set by_name [dict create]
  foreach inst [dict get $flops $domain] {
    dict set by_name [$inst getName] $inst
  }
  set paired [dict create]
  dict for {name inst} $by_name {
    if {![regexp {^(.*_sync)([./])stage1(.*)$} $name -> prefix separator suffix]} continue
    set second "$prefix${separator}stage2$suffix"
    if {![dict exists $by_name $second]} {
      error "scan_stitch: synchronizer stage $name has no second stage $second in $domain"
    }
    dict set paired $name 1
    dict set paired $second 1
    lassign [center $inst] x y
    dict lappend units $domain [list $x $y [list $inst [dict get $by_name $second]]]
  }
  dict for {name inst} $by_name {
    if {[dict exists $paired $name]} continue
    lassign [center $inst] x y
    dict lappend units $domain [list $x $y [list $inst]]
  }
}

# the map SRAMs' chain is left four short for the flops that may join it near them
set core_units [lsort -integer -index 0 [dict get $units core_clk]]
set core_count [llength [dict get $flops core_clk]]
set map_x 0.0
set maps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [string match *u_tree_coder* [$inst getName]]} {
    set map_x [expr {$map_x + [lindex [center $inst] 0]}]
    incr maps
  }
}
if {$maps != 3} {
  error "scan_stitch: expected three map SRAMs in u_tree_coder, found $maps"
}
set map_x [expr {$map_x / $maps}]
set west_of_maps 0
foreach unit $core_units {
  if {[lindex $unit 0] < $map_x} {
    incr west_of_maps [llength [lindex $unit 2]]
  }
}
set map_chain [expr {min($core_chains - 1, $west_of_maps * $core_chains / $core_count)}]

# chain lengths within one flop of each other, but for the map chain
set total [expr {$core_count + $map_room}]
set base [expr {$total / $core_chains}]
set extra [expr {$total % $core_chains}]
set targets {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  if {$chain == $map_chain} {
    lappend targets [expr {$base - $map_room}]
  } elseif {$extra > 0} {
    lappend targets [expr {$base + 1}]
    incr extra -1
  } else {
    lappend targets $base
  }
}

# regions are strips from west to east, each holding its chain's count of flops
set chains {}
set taken [dict create]
set next 0
foreach target $targets {
  set strip {}
  set need $target
  while {$need > 0} {
    while {[dict exists $taken $next]} {
      incr next
    }
    set pick $next
    if {$need == 1} {
      # a synchronizer pair would overfill the chain, so take the next single flop
      while {[dict exists $taken $pick] || [llength [lindex $core_units $pick 2]] > 1} {
        incr pick
      }
    }
    if {$pick >= [llength $core_units]} {
      error "scan_stitch: ran out of core flops filling a chain"
    }
    dict set taken $pick 1
    set unit [lindex $core_units $pick]
    lappend strip $unit
    incr need -[llength [lindex $unit 2]]
  }
  lappend chains [u_path $strip]
}
if {[dict size $taken] != [llength $core_units]} {
  error "scan_stitch: [expr {[llength $core_units] - [dict size $taken]}] core flop groups left over"
}
lappend chains [u_path [dict get $units ring_clk]]

# chain ends: the net into the first SI and the pin that takes the last QN, found through the
# port buffers when the chains are stitched again
proc head_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set probe $net
  for {set depth 0} {$depth < 8} {incr depth} {
    set buffer ""
    foreach iterm [$probe getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $probe
      }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} break
    set probe [[$buffer getFirstOutput] getNet]
  }
  return $net
}

proc tail_pin {block name} {
  set bterm [$block findBTerm $name]
  set pin $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $pin
    }
    if {![regexp {^(BUF|HB)} $master]} break
    set pin [$inst getFirstInput]
    set net [$pin getNet]
  }
  return $bterm
}

# the RTL ties the scan outputs low: once the port leaves its tie, the buffers and tie cell
# that drove it go
proc drop_unread {net} {
  if {[$net getBTermCount] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} return
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_unread $input
  }
}

# ports of each chain, and their ends as they stand
set ports {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend ports [list $index "scan_in\[$index\]" "scan_out\[$index\]"]
}
lappend ports {ring ring_scan_in ring_scan_out}
set ends {}
foreach port $ports {
  lassign $port label input output
  lappend ends [list [head_net $block $input] [tail_pin $block $output]]
}

# after global placement the chains are stitched again in the order of the final places
foreach inst [concat [dict get $flops core_clk] [dict get $flops ring_clk]] {
  [$inst findITerm SI] disconnect
}

# stitch: SI takes the previous flop's QN, so the data inverts at every flop
set order [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order "chain\tposition\tinstance"
foreach chain $chains port $ports end $ends {
  lassign $port label input output
  lassign $end net tail
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${label}_[expr {$position + 1}]"]
      [$inst findITerm QN] connect $net
    }
    incr position
    puts $order "$label\t$position\t[$inst getName]"
  }
  set old [$tail getNet]
  $tail disconnect
  $tail connect $net
  if {$old ne "NULL" && $old ne $net} {
    drop_unread $old
  }
  puts "scan_stitch: chain $label ($input to $output) holds $position flops"
}
close $order

foreach chain $chains {
  set name [[lindex $chain end] getName]
  if {[string match *_sync?stage1* $name]} {
    error "scan_stitch: a chain ends on the synchronizer stage $name"
  }
}
puts "scan_stitch: chain $map_chain, nearest the map SRAMs, is left $map_room flops short"

