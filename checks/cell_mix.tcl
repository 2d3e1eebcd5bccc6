# usage: CHECK_ODB=path [SLVT_LIMIT=35] openroad -no_init -no_splash -exit checks/cell_mix.tcl
set limit 35.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
}
read_db $::env(CHECK_ODB)

# count standard cells by flavor, without taps, fill and macros
set counts [dict create LVT 0 RVT 0 SLVT 0]
set macros 0
set physical 0
set other {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] ne "CORE"} {
    incr physical
    continue
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts LVT
  } elseif {[string match *_ASAP7_75t_R $name]} {
    dict incr counts RVT
  } else {
    lappend other $name
  }
}

set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
puts [format "instances %d: cells %d, taps and other physical cells %d, macros %d" \
  [expr {$cells + $physical + $macros + [llength $other]}] $cells $physical $macros]
foreach flavor {LVT RVT SLVT} {
  puts [format "%-4s %7d  %5.1f%%" $flavor [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}

# a cell of no known flavor cannot be judged, so it fails the check
if {[llength $other] > 0} {
  puts "FAIL [llength $other] cells of no known flavor: [lrange [lsort -unique $other] 0 9]"
  exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$share > $limit} {
  puts [format "FAIL SLVT %.1f%% of the cells, limit %.1f%%" $share $limit]
  exit 1
}
puts [format "pass SLVT %.1f%% of the cells, limit %.1f%%" $share $limit]
