source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

# The first round repairs the routed and filled database. A round after it starts from the
# database and extraction that the round before wrote, because a net that the ECO reroutes comes
# out slower than its estimate: on run 034 the first round's estimates gave setup +9.9 ps and
# its extraction -4.8 ps. Later rounds repair setup to a margin, to cover that gap.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
  set input $::env(RESULTS_DIR)/5_3_fillcell
  set suffix ""
  set setup_margin 0
} else {
  set input $::env(RESULTS_DIR)/5_4_eco
  set suffix _round$eco_round
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
read_db $input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RCX drops the router's patches from the wires that it extracts, which leaves pins unreached for
# the router, so the routed database is extracted in a session of its own and read here
set spef $input.spef
define_process_corner -ext_model_index 0 X
if {$::env(ECO_STEP) eq "extract"} {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The nets that the repair changes are timed on Steiner estimates, and the others keep their
# extraction. With the detailed-routing source, repair_design stopped with RSZ-0074, because the
# routes that it reads back from the wires miss pins.
est::set_parasitics_src placement

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc violators {check corner} {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes $corner
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc figures {label} {
  foreach corner {slow fast} {
    puts "eco $label, $corner: setup [format %.1f [worst_slack -max -scene $corner]] ps,\
      tns [format %.1f [sta::total_negative_slack -max -scene $corner]] ps,\
      hold [format %.1f [worst_slack -min -scene $corner]] ps,\
      tns [format %.1f [sta::total_negative_slack -min -scene $corner]] ps,\
      [violators -max_slew $corner] slew and [violators -max_capacitance $corner] capacitance violators"
  }
}

proc slack {pin side} {
  set value [get_property $pin slack_$side]
  return [expr {[string is double -strict $value] ? $value : 1e9}]
}

puts "eco: round $eco_round, from [file tail $input].odb, setup margin $setup_margin ps"
figures before
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_before$suffix.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  >> $::env(REPORTS_DIR)/5_4_eco_before$suffix.rpt

# scan_en and test_mode go free for the repair, as in the clock stage, so that hold repair covers
# the shift paths too; the figures are taken with the SDC as it stands
set scan_ports [get_ports -quiet {scan_en test_mode}]
if {[llength $scan_ports]} {
  unset_case_analysis $scan_ports
  set_false_path -from $scan_ports
}

# routing layers, adjustments and cells as in global routing; the HB delay cells stay free
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

remove_fillers
log_cmd global_route -start_incremental

# cells and the pins of each net before the repair
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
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

# Routed wires of the long high-fanout nets come out about twice as slow as their placement
# estimates (run 017), so repair_design misses them. Each net over the limit on the extracted
# parasitics gets buffers: one beside a lone driver, or one for each group of nearby loads.
# This comes ahead of repair_design, which times every net on estimates afterwards.
set slew_pins {}
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} \
                        [sta::redirect_string_end]] {
    lappend slew_pins $pin
  }
}
set slew_nets {}
foreach pin [lsort -unique $slew_pins] {
  set net [get_nets -of_objects [get_pins $pin]]
  if {[lsearch -exact $slew_nets [get_full_name $net]] < 0} {
    lappend slew_nets [get_full_name $net]
  }
}
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set slew_buffers 0
foreach name $slew_nets {
  set net [get_nets $name]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts "eco: clock net $name over the slew limit is left to the tree"
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend loads [list [lindex [pin_location $pin] 0] $pin]
  }
  set loads [lsort -real -index 0 $loads]
  set groups [expr {([llength $loads] + $::env(ECO_SLEW_GROUP) - 1) / $::env(ECO_SLEW_GROUP)}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      set pin [lindex $load 1]
      lappend group $pin
      lassign [pin_location $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$groups == 1 && [llength $driver]} {
      set location [pin_location $driver]
    } else {
      set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $group -location $location \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
    incr slew_buffers
  }
  puts "eco: $name, [llength $loads] loads over the slew limit, split into $groups"
}

# Sign-off holds every register clock pin to 60 ps at TT, which the repairs do not judge. Run 037
# ended at 64.1 ps at TT (66.6 at SS) on flip-flops 46 um from their leaf buffer. A register pin
# over ECO_CLOCK_SLEW at SS moves to the leaf net of the same parent whose buffer is nearest,
# which keeps its gate and about its latency, or else to a copy of its own leaf buffer.
proc db_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc db_distance {a b} {
  lassign [db_center $a] x1 y1
  lassign [db_center $b] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}]
}
set clock_moves 0
set clock_stuck 0
set clock_far {}
array set clock_taken {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_name [[$pin instance] liberty_cell]]
  if {![string match SDF* $cell] && ![string match DFF* $cell]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW)} continue
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [[$iterm getNet] getFirstOutput]
  set parent [[[$leaf getInst] getFirstInput] getNet]
  set best ""
  set best_distance [expr {[db_distance $leaf $iterm] - 5.0}]
  foreach other [$parent getITerms] {
    if {![$other isInputSignal]} continue
    set sibling [[$other getInst] getFirstOutput]
    if {$sibling eq "NULL" || $sibling eq $leaf || ![regexp {^BUF} [[[$other getInst] getMaster] getName]]} continue
    set name [[$sibling getNet] getName]
    if {[info exists clock_taken($name)] && $clock_taken($name) >= 4} continue
    set distance [db_distance $sibling $iterm]
    if {$distance < $best_distance} {
      set best $sibling
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    dict lappend clock_far [[$iterm getNet] getName] $iterm
    incr clock_stuck
    continue
  }
  set net [$best getNet]
  $iterm disconnect
  $iterm connect $net
  incr clock_taken([$net getName])
  incr clock_moves
  puts "eco: clock pin [get_full_name $pin] at [format %.1f $slew] ps moves to [$net getName], [format %.1f $best_distance] um from its buffer"
}

# The pins of a leaf with no nearer sibling get a copy of their leaf buffer at their centre, fed
# from the same parent net, so that they keep the leaf's depth.
set clock_leaves 0
dict for {name iterms} $clock_far {
  set leaf [[$block findNet $name] getFirstOutput]
  set parent [[[$leaf getInst] getFirstInput] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [db_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set master [[$leaf getInst] getMaster]
  set copy [odb::dbInst_create $block $master eco_clock_leaf_$clock_leaves]
  set net [odb::dbNet_create $block eco_clock_leaf_net_$clock_leaves]
  $net setSigType CLOCK
  set input [[[[$leaf getInst] getFirstInput] getMTerm] getName]
  set output [[$leaf getMTerm] getName]
  [$copy findITerm $input] connect $parent
  [$copy findITerm $output] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation [expr {int($sum_x / [llength $iterms] - [$master getWidth] / 2)}] \
    [expr {int($sum_y / [llength $iterms] - [$master getHeight] / 2)}]
  $copy setPlacementStatus PLACED
  puts "eco: [llength $iterms] clock pins of $name get leaf buffer [$copy getName] on [$parent getName]"
  incr clock_leaves
}
puts "eco: $clock_moves register clock pins moved to a nearer leaf, $clock_stuck to $clock_leaves new leaf buffers"

# registers on port paths back within ECO_PORT_SKEW of their clock's mean (sign-off: 50 ps)
source [file join [file dirname [info script]] eco_port_skew.tcl]

# Slew and capacitance on estimates, only where the extraction found a violator. On a clean
# extraction the estimates still flagged four nets of run 021 and added seven buffers.
set electrical 0
foreach corner {slow fast} {
  incr electrical [expr {[violators -max_slew $corner] + [violators -max_capacitance $corner]}]
}
if {$electrical > 0} {
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
}

# setup, then hold until it stops improving, then setup again where hold cells cost it. Buffer
# removal stays off: on run 034's routed database it stopped the repair with GRT-0703 when it took
# out a hold cell before an SRAM pin, and a hold cell removed for setup is a hold miss after.
set margin $::env(ECO_HOLD_MARGIN)
if {[worst_slack -max] < $setup_margin} {
  log_cmd repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal -verbose
}
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set worst [worst_slack -min]
  set total [sta::total_negative_slack -min]
  if {$worst >= $margin} break
  log_cmd repair_timing -hold -hold_margin $margin -verbose
  puts "eco: hold round $round, worst slack [format %.1f $worst] to [format %.1f [worst_slack -min]] ps"
  if {[worst_slack -min] <= $worst + 0.1 && [sta::total_negative_slack -min] <= $total + 0.1} break
}
if {[worst_slack -max] < $setup_margin} {
  log_cmd repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal -verbose
}

# Endpoints that repair_timing leaves under the margin (RSZ-0064) get delay cells ahead of the
# pin, one at a time while the pin has setup slack for another. The endpoints are collected first,
# because a timing update invalidates the paths that find_timing_paths returned.
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max [expr {$margin - 0.05}]] {
  lappend endpoints [get_property $path endpoint]
}
set delay_cells 0
foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  if {[get_property $endpoint is_port]} {
    puts "eco: no delay cell before port $name"
    continue
  }
  set box [[sta::sta_to_db_pin $endpoint] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  for {set count 0} {$count < 8 && [slack $endpoint min] < $margin} {incr count} {
    if {[slack $endpoint max] < $::env(ECO_SETUP_GUARD)} {
      puts "eco: no setup slack for a delay cell before $name"
      break
    }
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $endpoint -location $location \
      -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
    incr delay_cells
  }
  puts "eco: $name, hold slack [format %.1f [slack $endpoint min]] ps after $count delay cells"
}

# only new and resized cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of new and resized cells, and nets whose pins changed, lose their wires. On a routed
# design repair_timing removes the wires of the nets it changes itself.
set added 0
set resized 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    dict set changed $name 1
  } elseif {[dict get $cells $name] ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed $name 1
  }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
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
set summary "$added cells added ($slew_buffers slew buffers, $delay_cells delay cells), $resized resized, $removed removed, $rerouted nets rerouted"
puts "eco: $summary"

# with nothing to repair the routed wires stand, so the router is not run
set markers 0
if {$added + $resized + $removed + $rerouted == 0} {
  puts "eco: nothing changed, the routing stands"
} else {
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_eco$suffix.rpt

  # Only the changed nets are routed, in a session where every other net is frozen (run 023):
  # a whole-die detailed route took about two hours and 40 GB for a few cells (runs 017 to 021).
  set eco_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend eco_nets [$net getName]
    }
  }
  set eco_cells [dict keys $changed]
  source [file join [file dirname [info script]] eco_route.tcl]
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas$suffix.log

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# the patches are in the database already written
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
read_sdc $::env(SDC_FILE)
figures after
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_after$suffix.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  >> $::env(REPORTS_DIR)/5_4_eco_after$suffix.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  >> $::env(REPORTS_DIR)/5_4_eco_after$suffix.rpt
puts "eco: round $eco_round, $summary, $markers router markers, [expr {[clock seconds] - $start}] s"
if {$markers > 0} {
  error "eco: $markers router markers in $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
}

# the make recipe runs another round while this file says open
set open {}
foreach corner {slow fast} {
  foreach side {max min} {
    if {[worst_slack -$side -scene $corner] < 0} {
      lappend open "$side $corner [format %.1f [worst_slack -$side -scene $corner]] ps"
    }
  }
  foreach check {max_slew max_capacitance} {
    if {[violators -$check $corner] > 0} {
      lappend open "$check $corner"
    }
  }
}
# a round that changed nothing ends the rounds, as another would change nothing either
set state [expr {$added + $resized + $removed + $rerouted == 0 ? "stuck" : "open"}]
set channel [open $::env(RESULTS_DIR)/5_4_eco.status w]
puts $channel [expr {[llength $open] ? "$state: [join $open {, }]" : "clean"}]
close $channel
puts "eco: round $eco_round leaves [expr {[llength $open] ? [join $open {, }] : {no violation}}]"
