source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted parasitics once routed, estimates before
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ($spef)"
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement, clock wires as M5"
}

# gate or port that clocks a net, through the tree's buffers and inverters
proc branch_of {net} {
  global branches
  set start $net
  set seen {}
  while {![dict exists $branches $net]} {
    lappend seen $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set name [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
      dict set branches $net $name
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      dict set branches $net [$inst getName]
      break
    }
    set net [[$inst getFirstInput] getNet]
  }
  set branch [dict get $branches $net]
  foreach visited $seen {
    dict set branches $visited $branch
  }
  return $branch
}

proc stats {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# register latencies as sign-off takes them, the mean of early and late at each corner
global branches
set branches [dict create]
set latencies [::clock_arrival::latencies]
puts "clock report for $stage, parasitics from $parasitics"

# SRAM clock pins, which the timer does not count as registers
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins "[$inst getName]/clk"]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner seconds} $corners {
      dict lappend macros $clock,$corner [list [$inst getName] $seconds]
    }
  }
}

dict for {clock pins} $latencies {
  set groups [dict create]
  set registers [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set registers $pin $corners
    set branch [branch_of [$iterm getNet]]
    dict for {corner seconds} $corners {
      dict lappend groups $corner,registers $seconds
      dict lappend groups $corner,branch,$branch $seconds
    }
  }
  # earliest and latest registers at the slow corner, with the net that clocks them
  set ranked {}
  dict for {pin corners} $registers {
    if {[dict exists $corners slow]} {
      lappend ranked [list [dict get $corners slow] $pin]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  set extremes [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]]

  foreach corner {slow fast} {
    if {![dict exists $groups $corner,registers]} continue
    lassign [stats [dict get $groups $corner,registers]] count low mean high
    puts ""
    puts "$clock at $corner: $count registers, insertion delay [ps $low] to [ps $high] ps, mean [ps $mean], spread [ps [expr {$high - $low}]] ps"
    puts [format "  %-44s %7s %8s %8s %8s" branch registers min mean max]
    foreach key [lsort [dict keys $groups $corner,branch,*]] {
      lassign [stats [dict get $groups $key]] n a m b
      puts [format "  %-44s %7d %8s %8s %8s" [string range $key [string length $corner,branch,] end] $n [ps $a] [ps $m] [ps $b]]
    }
    if {$corner eq "slow"} {
      puts [format "  %-60s %8s  %s" "earliest and latest registers" latency "clock net"]
      foreach pair $extremes {
        lassign $pair seconds pin
        puts [format "  %-60s %8s  %s" [get_full_name $pin] [ps $seconds] [[[sta::sta_to_db_pin $pin] getNet] getName]]
      }
    }
    if {[dict exists $macros $clock,$corner]} {
      puts [format "  %-44s %8s %10s" macro latency "from mean"]
      foreach pair [lsort -index 0 [dict get $macros $clock,$corner]] {
        lassign $pair name seconds
        puts [format "  %-44s %8s %10s" $name [ps $seconds] [ps [expr {$seconds - $mean}]]]
      }
    }
  }
}

# the tool's own figures
puts ""
foreach clock {core_clk ring_clk} {
  foreach corner {slow fast} {
    report_clock_latency -clocks $clock -scenes $corner -digits 1
  }
}
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1

# hold, delay and clock cells by type
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set output [$inst getFirstOutput]
  set clock_net [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
  if {[string match hold* $name]} {
    dict incr groups "hold cells,$master"
  } elseif {[string match HB* $master]} {
    dict incr groups "other delay cells,$master"
  }
  if {$clock_net || [string match clkload* $name]} {
    dict incr groups "clock tree cells,$master"
  }
}
foreach group {"hold cells" "other delay cells" "clock tree cells"} {
  set counts [dict filter $groups key "$group,*"]
  puts ""
  puts "$group: [tcl::mathop::+ 0 {*}[dict values $counts]]"
  foreach key [lsort [dict keys $counts]] {
    puts [format "  %-28s %6d" [lindex [split $key ,] 1] [dict get $counts $key]]
  }
}
puts ""
puts "instances: [llength [$block getInsts]]"
