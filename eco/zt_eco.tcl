source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

read_db $::env(ZT_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set plan $::env(ZT_PLAN_DIR)
file mkdir $plan

# Routing layers and adjustments as in global routing. The stage times nothing and reads no
# Liberty, which keeps it with the router's copy under 5 GB. That script narrows DONT_USE_CELLS
# through the Liberty cells, which would leave the patch's mapping with no excluded cell, so the
# list is put back.
set excluded $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set ::env(DONT_USE_CELLS) $excluded
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# a placed database, with no wire yet, takes the edit and its legalization only
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
proc fillers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $found
}
if {$routed} {
  set old_fillers [fillers $block]
  remove_fillers
  log_cmd global_route -start_incremental
}

# cells, places and the pins of each net before the edit
set cells {}
set places {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# The netlist that Verilog shows unescapes the brackets of flat names, which the database keeps.
proc zt_find {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "zt eco: no [string tolower $kind] $name in the database"
}

set added_insts {}
proc zt_add_instance {name master pins} {
  global block db added_insts
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} {
    error "zt eco: no master $master"
  }
  set inst [odb::dbInst_create $block $library_cell $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [zt_find Net $net]
  }
  lappend added_insts $inst
}

proc zt_move_pin {inst_name pin old new} {
  set iterm [[zt_find Inst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne [zt_find Net $old]} {
    error "zt eco: $inst_name/$pin is not on $old"
  }
  $iterm disconnect
  $iterm connect [zt_find Net $new]
}

proc zt_remove_instance {name} {
  set inst [zt_find Inst $name]
  set touched {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $touched {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# the edit, planned on this database's own netlist against the synthesized revision 1
write_verilog $plan/base.v
exec python3 eco/zt_patch.py plan --base $plan/base.v --revision $::env(ZT_SYNTH) \
  --correction $::env(ZT_CORRECTION) --out $plan --cache [file dirname $plan] >@ stdout 2>@ stderr
source $plan/edits.tcl
set added [llength $added_insts]
puts "zt eco: $added cells added, [expr {[dict size $cells] + $added - [llength [$block getInsts]]}] removed"
if {$added > $::env(ZT_MAX_ADDED)} {
  error "zt eco: $added cells added, more than the $::env(ZT_MAX_ADDED) allowed"
}

# the database's netlist as edited, against revision 1 again
write_verilog $plan/edited.v
exec python3 eco/zt_patch.py check --base $plan/edited.v --revision $::env(ZT_SYNTH) \
  --cache [file dirname $plan] >@ stdout 2>@ stderr
exec python3 eco/zt_patch.py cones --base $plan/edited.v --revision $::env(ZT_SYNTH) \
  --cache [file dirname $plan] --out $plan/cones >@ stdout 2>@ stderr

# Each new cell starts at the mean of the cells that drive its inputs and load its outputs,
# new ones included once they have a place, and is legalized from there.
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set located {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        if {$neighbor eq $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])
            || ([$iterm isOutputSignal] && ![$other isInputSignal])} continue
        if {[lsearch -exact $added_insts $neighbor] >= 0 && ![dict exists $located [$neighbor getName]]} continue
        lappend points [cell_center $neighbor]
      }
    }
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
    dict set located [$inst getName] 1
  }
}
if {[dict size $located] != $added} {
  error "zt eco: [expr {$added - [dict size $located]}] new cells have no placed neighbor"
}

# only the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The new cells lengthen paths that the base closed without them (run 037: ten of them added
# 244 ps to a 979 ps path, -81 ps at SS). Sizing the new cells alone left run 041's revision at
# -55.6 ps at SS, on paths that start through the base's own slow fanout buffers and R-flavor
# gates. So the new cells and the logic ahead of the endpoints that they slow are sized and
# swapped to faster flavors for setup, on placement estimates: combinational cells only, none on a
# clock net, and none whose output has less than ZT_HOLD_GUARD of hold slack, since a faster cell
# there could break hold at FF. Every other cell stays as it is, and no cell is added.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
log_cmd estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ZT_BASE_SDC)
set new_names [lmap inst $added_insts {$inst getName}]
set new_pins [get_pins -of_objects [get_cells $new_names]]
puts "zt eco: before sizing, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay max -through $new_pins -format end -group_path_count 10

proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}
set endpoints {}
foreach path [find_timing_paths -path_delay max -through $new_pins -slack_max $::env(ZT_SETUP_MARGIN) \
                -group_path_count 10000 -endpoint_path_count 1] {
  lappend endpoints [get_property $path endpoint]
}
set sized [dict create]
foreach inst $added_insts {
  dict set sized [$inst getName] 1
}
set guarded 0
if {[llength $endpoints]} {
  foreach cell [get_fanin -to $endpoints -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[dict exists $sized $name] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set clock_net 0
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[get_property $pin direction] eq "output" && [$iterm getNet] ne "NULL"} {
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_net 1
        }
        lappend outputs $pin
      }
    }
    if {$clock_net || ![llength $outputs]} continue
    set keep 0
    set critical 0
    foreach pin $outputs {
      set setup [pin_slack $pin max]
      set hold [pin_slack $pin min]
      if {$setup eq "" || $hold eq "" || $hold < $::env(ZT_HOLD_GUARD)} {
        set keep 1
      } elseif {$setup < $::env(ZT_SETUP_MARGIN)} {
        set critical 1
      }
    }
    if {$keep} {
      incr guarded
    } elseif {$critical} {
      dict set sized $name 1
    }
  }
}
puts "zt eco: [llength $endpoints] endpoints through the new cells under the margin;\
  [expr {[dict size $sized] - $added}] cells ahead of them under the margin may be sized with the\
  new ones, $guarded kept for their hold slack or clock"
foreach inst [$block getInsts] {
  if {![dict exists $sized [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set masters {}
dict for {name unused} $sized {
  dict set masters $name [[$block findInst $name] getMaster]
}
log_cmd repair_timing -setup -setup_margin $::env(ZT_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -skip_last_gasp -verbose
set resized_new 0
set resized_old {}
dict for {name master} $masters {
  if {[[$block findInst $name] getMaster] ne $master} {
    if {[lsearch -exact $new_names $name] >= 0} {
      incr resized_new
    } else {
      lappend resized_old $name
    }
  }
}
puts "zt eco: $resized_new new cells and [llength $resized_old] existing cells resized,\
  setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay max -through $new_pins -format end -group_path_count 10
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
# the new cells and the resized ones are legalized, every other cell stays where it is
set free [dict create]
foreach name $resized_old {
  dict set free $name 1
}
foreach inst $locked {
  if {![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
if {!$routed} {
  write_db $::env(RESULTS_DIR)/5_4_zt_eco.odb
  puts "zt eco: $added cells added to a placed database, [expr {[clock seconds] - $start}] s"
  exit
}

# the nets of new cells, and nets whose pins changed, lose their wires
set changed {}
foreach inst $added_insts {
  dict set changed [$inst getName] 1
}
foreach name $resized_old {
  dict set changed $name 1
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set dirty [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set dirty 1
      break
    }
  }
  if {$dirty && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_zt_eco.rpt

# only the changed nets are routed, in a session where every other net is frozen (flow/eco_route.tcl)
set eco_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend eco_nets [$net getName]
  }
}
set eco_cells [dict keys $changed]
source flow/eco_route.tcl
check_antennas -report_file $::env(REPORTS_DIR)/5_4_zt_eco_antennas.log

# existing cells that the route's later rounds moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set summary "$added cells added, [expr {[dict size $cells] + $added - [llength [$block getInsts]]}] removed,\
  $moved moved, $rerouted nets rerouted, $markers router markers"
puts "zt eco: $summary"
if {$markers > 0} {
  error "zt eco: $markers router markers in $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
}

# Fillers take their names from row and site, so the gaps that the edit left alone get the
# same fillers again.
log_cmd filler_placement $::env(FILL_CELLS)
set new_fillers [fillers $block]
set kept 0
dict for {name place} $old_fillers {
  if {[dict exists $new_fillers $name] && [dict get $new_fillers $name] eq $place} {
    incr kept
  }
}
puts "zt eco: $kept of [dict size $old_fillers] fillers kept by name and place, [dict size $new_fillers] now"
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_zt_eco.odb
set channel [open /proc/[pid]/status]
regexp -line {^VmHWM:\s+(\d+)} [read $channel] line peak
close $channel
puts "zt eco: $summary, [expr {[clock seconds] - $start}] s, peak [format %.1f [expr {$peak / 1048576.0}]] GB"
