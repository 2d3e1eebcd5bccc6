# usage: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/route.mk WORK_HOME=build/map_channel NUM_CORES=1 \
#   run RUN_SCRIPT=checks/map_channel.tcl CHANNEL_ODB=path
set_thread_count 1
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHANNEL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set radii {10 20 30}
set register_radius 20
set eco_gates 100
set eco_flops 4

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
    || [string match DECAP* [$master getName]]}]
}

# map SRAMs, west to east
set maps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_map* [$inst getName]]} {
    if {![$inst isPlaced]} {
      error "map_channel: [$inst getName] is not placed"
    }
    lappend maps $inst
  }
}
if {[llength $maps] != 3} {
  error "map_channel: expected three map SRAMs (u_map), found [llength $maps]"
}
set maps [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $maps]
set band_bottom [tcl::mathfunc::min {*}[lmap map $maps {[$map getBBox] yMin}]]
set band_top [tcl::mathfunc::max {*}[lmap map $maps {[$map getBBox] yMax}]]

# fakeram pins sit on the west edge in R0 and on the east edge once mirrored (MY)
set map_data [dict create]
set index 0
foreach map $maps {
  set box [$map getBBox]
  set pins {}
  foreach iterm [$map getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins [center [$iterm getBBox]]
    }
  }
  if {[llength $pins] == 0} {
    error "map_channel: [$map getName] has no connected rd_out pins"
  }
  set side [expr {[$map getOrient] eq "MY" ? 1 : -1}]
  set edge [expr {$side > 0 ? [$box xMax] : [$box xMin]}]
  dict set map_data $index [dict create inst $map box $box side $side edge $edge pins $pins]
  set pin_ys [lmap pin $pins {lindex $pin 1}]
  puts [format "map %d: %s %s %s, x %.3f to %.3f, y %.3f to %.3f, %d rd_out pins on the %s edge at y %.2f to %.2f" \
    $index [$map getName] [[$map getMaster] getName] [$map getOrient] [um [$box xMin]] [um [$box xMax]] \
    [um [$box yMin]] [um [$box yMax]] [llength $pins] [expr {$side > 0 ? "east" : "west"}] \
    [um [tcl::mathfunc::min {*}$pin_ys]] [um [tcl::mathfunc::max {*}$pin_ys]]]
  incr index
}

# channels between neighbours, and which edge faces each
set channels {}
for {set index 0} {$index < 2} {incr index} {
  set west [dict get $map_data $index]
  set east [dict get $map_data [expr {$index + 1}]]
  set left [[dict get $west box] xMax]
  set right [[dict get $east box] xMin]
  set faces [list [expr {[dict get $west side] > 0 ? "pins of map $index" : "back of map $index"}] \
    [expr {[dict get $east side] < 0 ? "pins of map [expr {$index + 1}]" : "back of map [expr {$index + 1}]"}]]
  lappend channels [list "$index-[expr {$index + 1}]" $left $right]
  puts [format "channel %d-%d: %.3f um, %s facing %s" $index [expr {$index + 1}] [um [expr {$right - $left}]] {*}$faces]
}

# first registers on each map's read data
proc first_registers {map} {
  set frontier {}
  foreach iterm [$map getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  set registers {}
  set macros {}
  set logic {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[dict exists $seen [$sink getName]]} {
          continue
        }
        dict set seen [$sink getName] 1
        set master [$sink getMaster]
        if {[$master isBlock]} {
          lappend macros $sink
        } elseif {[$master isSequential]} {
          lappend registers $sink
        } else {
          lappend logic $sink
          foreach output [$sink getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [list $registers $macros $logic]
}

set logic_width 0
set logic_count 0
set flop_width 0
dict for {index data} $map_data {
  lassign [first_registers [dict get $data inst]] registers macros logic
  dict set map_data $index registers $registers
  foreach inst $logic {
    incr logic_width [[$inst getMaster] getWidth]
    incr logic_count
  }
  foreach inst $registers {
    set flop_width [expr {max($flop_width, [[$inst getMaster] getWidth])}]
  }
  puts "map $index: [llength $registers] first registers, [llength $logic] cells of logic and buffers before them,\
    also read by [join [lmap macro $macros {$macro getName}] {, }]"
}

# sites for the change, at the read cones' mean gate width and their widest register
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set gate_sites [expr {round(double($logic_width) / $logic_count / $site_width)}]
set flop_sites [expr {$flop_width / $site_width}]
set eco_sites [expr {$eco_gates * $gate_sites + $eco_flops * $flop_sites}]
puts "eco: $eco_gates gates of $gate_sites sites (mean of the read cones) and $eco_flops flops of $flop_sites sites, $eco_sites sites"

# area around the maps and their registers
set margin [expr {round(([tcl::mathfunc::max {*}$radii] + 10) * $dbu)}]
set area_left [expr {[[dict get $map_data 0 box] xMin] - $margin}]
set area_right [expr {[[dict get $map_data 2 box] xMax] + $margin}]
set area_bottom [expr {$band_bottom - $margin}]
set area_top [expr {$band_top + $margin}]
dict for {index data} $map_data {
  foreach inst [dict get $data registers] {
    lassign [center [$inst getBBox]] x y
    set reach [expr {round(($register_radius + 1) * $dbu)}]
    set area_left [expr {min($area_left, $x - $reach)}]
    set area_right [expr {max($area_right, $x + $reach)}]
    set area_bottom [expr {min($area_bottom, $y - $reach)}]
    set area_top [expr {max($area_top, $y + $reach)}]
  }
}

# Fill counts as free, because the ECO stage removes it before it legalizes the new cells.
set cells {}
set occupied [dict create]
set die_cell_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[is_fill $master]} {
    incr fill_count
    continue
  }
  set box [$inst getBBox]
  set die_cell_area [expr {$die_cell_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  if {[$box xMax] <= $area_left || [$box xMin] >= $area_right || [$box yMax] <= $area_bottom || [$box yMin] >= $area_top} {
    continue
  }
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

# free runs of sites, as {row middle, first x, end x}
set runs {}
set rows {}
set die_site_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set die_site_area [expr {$die_site_area + double([$box dx]) * [$box dy]}]
  if {[$box xMax] <= $area_left || [$box xMin] >= $area_right || [$box yMax] <= $area_bottom || [$box yMin] >= $area_top} {
    continue
  }
  set left [$box xMin]
  set right [$box xMax]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set cursor $left
  set taken {}
  if {[dict exists $occupied [$box yMin]]} {
    set taken [lsort -integer -index 0 [dict get $occupied [$box yMin]]]
  }
  foreach span [concat $taken [list [list $right $right]]] {
    lassign $span start end
    if {$end <= $left || $start > $right} {
      continue
    }
    set first [expr {$left + (($cursor - $left + $site_width - 1) / $site_width) * $site_width}]
    set last [expr {$left + (($start - $left) / $site_width) * $site_width}]
    if {$last > $first} {
      lappend runs [list $y $first $last]
    }
    set cursor [expr {max($cursor, $end)}]
  }
}
puts [format "die: cell area %.0f um2 on %.0f um2 of sites, density %.1f%%, %d fill cells not counted" \
  [expr {$die_cell_area / $dbu / $dbu}] [expr {$die_site_area / $dbu / $dbu}] \
  [expr {100.0 * $die_cell_area / $die_site_area}] $fill_count]

proc overlap {a_low a_high b_low b_high} {
  return [expr {max(0, min($a_high, $b_high) - max($a_low, $b_low))}]
}

# sites of a run whose middles lie within low and high
proc sites_within {first last low high} {
  set width $::site_width
  set count [expr {($last - $first) / $width}]
  set lower [expr {max(0, int(ceil(($low - $first) / double($width) - 0.5)))}]
  set upper [expr {min($count - 1, int(floor(($high - $first) / double($width) - 0.5)))}]
  return [expr {max(0, $upper - $lower + 1)}]
}

proc strip_figures {label left right bottom top} {
  set site_area 0.0
  set cell_area 0.0
  set count 0
  foreach row $::rows {
    lassign $row x1 y1 x2 y2
    set site_area [expr {$site_area + double([overlap $x1 $x2 $left $right]) * [overlap $y1 $y2 $bottom $top]}]
  }
  foreach cell $::cells {
    lassign $cell x1 y1 x2 y2
    set area [expr {double([overlap $x1 $x2 $left $right]) * [overlap $y1 $y2 $bottom $top]}]
    if {$area > 0} {
      set cell_area [expr {$cell_area + $area}]
      incr count
    }
  }
  set free 0
  foreach run $::runs {
    lassign $run y first last
    if {$y > $bottom && $y < $top} {
      incr free [sites_within $first $last $left $right]
    }
  }
  set density [expr {$site_area > 0 ? [format %.1f%% [expr {100.0 * $cell_area / $site_area}]] : "no rows"}]
  puts [format "strip %-28s x %7.3f to %7.3f: sites %6.1f um2, cells %6.1f um2 (%4d), density %s, %5d free sites" \
    $label [um $left] [um $right] [expr {$site_area / $::dbu / $::dbu}] [expr {$cell_area / $::dbu / $::dbu}] \
    $count $density $free]
}

# strips the maps' height along each pin edge, out to the next macro or 30 um
dict for {index data} $map_data {
  set side [dict get $data side]
  set edge [dict get $data edge]
  set reach [expr {round(30 * $dbu)}]
  foreach other $maps {
    set box [$other getBBox]
    if {$side > 0 && [$box xMin] >= $edge} {
      set reach [expr {min($reach, [$box xMin] - $edge)}]
    } elseif {$side < 0 && [$box xMax] <= $edge} {
      set reach [expr {min($reach, $edge - [$box xMax])}]
    }
  }
  set offsets {}
  foreach offset {0 2 4 6 8 10 20} {
    if {round($offset * $dbu) < $reach} {
      lappend offsets [expr {round($offset * $dbu)}]
    }
  }
  lappend offsets $reach
  foreach near [lrange $offsets 0 end-1] far [lrange $offsets 1 end] {
    set a [expr {$edge + $side * $near}]
    set b [expr {$edge + $side * $far}]
    strip_figures "map $index pins +[um $near] to [um $far]" [expr {min($a, $b)}] [expr {max($a, $b)}] $band_bottom $band_top
  }
}
foreach channel $channels {
  lassign $channel label left right
  strip_figures "channel $label, whole" $left $right $band_bottom $band_top
}

# free runs by row, west to east
set runs_by_row [dict create]
foreach run [lsort -integer -index 1 $runs] {
  dict lappend runs_by_row [lindex $run 0] [lrange $run 1 2]
}

proc merge {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# free sites, and the flops of the change that fit whole, within a Manhattan radius of any point
proc zone_sites {points radius} {
  set free 0
  set slots 0
  dict for {y row_runs} $::runs_by_row {
    set spans {}
    foreach point $points {
      lassign $point x point_y
      set left [expr {$radius - abs($y - $point_y)}]
      if {$left >= 0} {
        lappend spans [list [expr {$x - $left}] [expr {$x + $left}]]
      }
    }
    if {[llength $spans] == 0} {
      continue
    }
    set spans [merge $spans]
    foreach run $row_runs {
      lassign $run first last
      set sites 0
      foreach span $spans {
        lassign $span low high
        if {$low < $last && $high > $first} {
          incr sites [sites_within $first $last $low $high]
        }
      }
      incr free $sites
      incr slots [expr {$sites / $::flop_sites}]
    }
  }
  return [list $free $slots]
}

# free sites near the read pins
dict for {index data} $map_data {
  set line "map $index: free sites within"
  foreach radius $radii {
    lassign [zone_sites [dict get $data pins] [expr {round($radius * $dbu)}]] free slots
    append line [format " %d um %d (%d flop slots)," $radius $free $slots]
  }
  puts [string trimright $line ,]
}

# first registers, their distance from the read pins and the free sites around each
set west_limit [[dict get $map_data 0 box] xMin]
set east_limit [[dict get $map_data 2 box] xMax]
dict for {index data} $map_data {
  set distances {}
  set around {}
  set west 0
  set between 0
  set east 0
  foreach inst [dict get $data registers] {
    set middle [center [$inst getBBox]]
    lassign $middle x y
    set nearest {}
    foreach pin [dict get $data pins] {
      lassign $pin pin_x pin_y
      lappend nearest [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    lappend distances [tcl::mathfunc::min {*}$nearest]
    lappend around [lindex [zone_sites [list $middle] [expr {round($register_radius * $dbu)}]] 0]
    if {$x < $west_limit} {
      incr west
    } elseif {$x > $east_limit} {
      incr east
    } else {
      incr between
    }
  }
  set near [llength [lsearch -all -exact [lmap distance $distances {expr {$distance <= $register_radius * $dbu}}] 1]]
  puts [format "map %d: registers %d west of the maps, %d between them, %d east; from the nearest rd_out pin %.1f / %.1f / %.1f um (min / median / max), %d within %d um" \
    $index $west $between $east [um [tcl::mathfunc::min {*}$distances]] [um [median $distances]] \
    [um [tcl::mathfunc::max {*}$distances]] $near $register_radius]
  puts [format "map %d: free sites within %d um of each register %d / %d (min / median)" \
    $index $register_radius [tcl::mathfunc::min {*}$around] [median $around]]
}

if {![grt::have_routes]} {
  puts "map_channel: no global route in $::env(CHANNEL_ODB), so routing use and slack are not measured"
  exit
}
if {[grt::have_detailed_route $block]} {
  puts "map_channel: $::env(CHANNEL_ODB) is routed, so global-route use and slack are not measured; report-route reads its extraction"
  exit
}

# The router's grid holds the raw tracks as capacity, and as usage the wires plus the tracks that
# layer adjustments, obstructions and pins take. The guides give the nets in each gcell.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set lines [llength $grid_y]
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set layers {M2 M3 M4 M5 M6 M7}

proc column_of {x} {
  return [expr {min($::columns - 1, max(0, ($x - [lindex $::grid_x 0]) / $::pitch_x))}]
}

proc line_of {y} {
  return [expr {min($::lines - 1, max(0, ($y - [lindex $::grid_y 0]) / $::pitch_y))}]
}

# channels and the open pin edge, as the gcells whose middles lie inside
set regions {}
foreach channel $channels {
  lassign $channel label left right
  lappend regions [list "channel $label" $left $right]
}
dict for {index data} $map_data {
  set edge [dict get $data edge]
  set side [dict get $data side]
  set open 1
  foreach channel $channels {
    lassign $channel label left right
    if {$edge == $left || $edge == $right} {
      set open 0
    }
  }
  if {$open} {
    foreach {near far} {0 4 4 10} {
      set a [expr {$edge + $side * round($near * $dbu)}]
      set b [expr {$edge + $side * round($far * $dbu)}]
      lappend regions [list "map $index pins +$near to $far" [expr {min($a, $b)}] [expr {max($a, $b)}]]
    }
  }
}
set region_cells {}
foreach region $regions {
  lassign $region label left right
  set first [column_of [expr {$left + $pitch_x / 2}]]
  set last [column_of [expr {$right - $pitch_x / 2}]]
  lappend region_cells [list $label $first $last [line_of [expr {$band_bottom + $pitch_y / 2}]] [line_of [expr {$band_top - $pitch_y / 2}]]]
}

# gcells under macros are left out of the reference
set under_macro [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set i [column_of [$box xMin]]} {$i <= [column_of [$box xMax]]} {incr i} {
    for {set j [line_of [$box yMin]]} {$j <= [line_of [$box yMax]]} {incr j} {
      set x [expr {[lindex $grid_x $i] + $pitch_x / 2}]
      set y [expr {[lindex $grid_y $j] + $pitch_y / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        dict set under_macro $i,$j 1
      }
    }
  }
}

set tech [ord::get_db_tech]
foreach name $layers {
  set layer [$tech findLayer $name]
  set capacity($name,die) 0
  set usage($name,die) 0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      if {![dict exists $under_macro $i,$j]} {
        set capacity($name,die) [expr {$capacity($name,die) + [$grid getCapacity $layer $i $j]}]
        set usage($name,die) [expr {$usage($name,die) + [$grid getUsage $layer $i $j]}]
      }
    }
  }
  foreach region $region_cells {
    lassign $region label first last bottom top
    set capacity($name,$label) 0
    set usage($name,$label) 0
    for {set i $first} {$i <= $last} {incr i} {
      for {set j $bottom} {$j <= $top} {incr j} {
        set capacity($name,$label) [expr {$capacity($name,$label) + [$grid getCapacity $layer $i $j]}]
        set usage($name,$label) [expr {$usage($name,$label) + [$grid getUsage $layer $i $j]}]
      }
    }
  }
}

# nets per gcell from the guides, each net counted once in a gcell and layer
foreach name $layers {
  set nets($name,die) 0
  foreach region $region_cells {
    set nets($name,[lindex $region 0]) 0
  }
}
foreach net [$block getNets] {
  set covered [dict create]
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![info exists nets($name,die)]} {
      continue
    }
    set box [$guide getBox]
    for {set i [column_of [$box xMin]]} {$i <= [column_of [expr {[$box xMax] - 1}]]} {incr i} {
      for {set j [line_of [$box yMin]]} {$j <= [line_of [expr {[$box yMax] - 1}]]} {incr j} {
        dict set covered $name,$i,$j 1
      }
    }
  }
  foreach key [dict keys $covered] {
    lassign [split $key ,] name i j
    if {![dict exists $under_macro $i,$j]} {
      incr nets($name,die)
    }
    foreach region $region_cells {
      lassign $region label first last bottom top
      if {$i >= $first && $i <= $last && $j >= $bottom && $j <= $top} {
        incr nets($name,$label)
      }
    }
  }
}
set die_cells [expr {$columns * $lines - [dict size $under_macro]}]

puts [format "global route, %.2f um gcells: usage / capacity of the router's grid (usage counts wires and the tracks that adjustments, obstructions and pins take), and nets per gcell from the guides" \
  [um $pitch_x]]
foreach name $layers {
  set line [format "%-3s die without macros %5.1f%% %5.2f" $name \
    [expr {100.0 * $usage($name,die) / max(1, $capacity($name,die))}] [expr {double($nets($name,die)) / $die_cells}]]
  foreach region $region_cells {
    lassign $region label first last bottom top
    append line [format " | %s %5.1f%% %5.2f" $label \
      [expr {100.0 * $usage($name,$label) / max(1, $capacity($name,$label))}] \
      [expr {double($nets($name,$label)) / (($last - $first + 1) * ($top - $bottom + 1))}]]
  }
  puts $line
}

# slack of the read paths at the slow corner on global-route parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
est::set_parasitics_src global_routing
set least {}
dict for {index data} $map_data {
  set map [dict get $data inst]
  set registers [dict create]
  foreach inst [dict get $data registers] {
    dict set registers [$inst getName] 1
  }
  set ends [find_timing_paths -through [get_pins [$map getName]/rd_out*] -path_delay max -scenes slow \
    -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst {}
  set writeback {}
  set unmatched 0
  set slacks {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    set iterm [sta::sta_to_db_pin [$end pin]]
    set name [expr {$iterm eq "NULL" ? "" : [[$iterm getInst] getName]}]
    if {$name eq [$map getName]} {
      if {$writeback eq "" || $slack < $writeback} {
        set writeback $slack
      }
      continue
    }
    if {![dict exists $registers $name]} {
      incr unmatched
      continue
    }
    lappend slacks $slack
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set start [lsearch -inline -glob [lmap pin [[$end path] pins] {get_full_name $pin}] */rd_out*]
      lassign [center [[sta::sta_to_db_pin [get_pins $start]] getBBox]] x1 y1
      lassign [center [$iterm getBBox]] x2 y2
      set worst [list $slack $start [get_full_name [$end pin]] [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
    }
  }
  if {[llength $slacks] == 0} {
    error "map_channel: no timed path from [$map getName] to its first registers"
  }
  lassign $worst slack start endpoint distance
  puts [format "map %d slow: %d register endpoints, worst %.1f ps (%s to %s, %.1f um), median %.1f ps, %d under 100 ps; write-back %s ps; %d other endpoints" \
    $index [llength $slacks] $slack $start $endpoint [um $distance] [median $slacks] \
    [llength [lsearch -all -exact [lmap s $slacks {expr {$s < 100.0}}] 1]] \
    [expr {$writeback eq "" ? "none" : [format %.1f $writeback]}] $unmatched]
  if {$least eq "" || $slack < [lindex $least 0]} {
    set least [list $slack $start]
  }
}

# the worst read path of all three
report_checks -through [get_pins [lindex $least 1]] -path_delay max -scenes slow \
  -fields {fanout capacitance slew} -digits 1
