# usage: VIEWS_DIR=build/views/base VIEWS_CORNER=ss|ff [VIEWS_LIB=path VIEWS_OUT=folder] sta -no_init -no_splash -exit checks/views_liberty.tcl
set views $::env(VIEWS_DIR)
set out $views/checks
if {[info exists ::env(VIEWS_OUT)]} {
  set out $::env(VIEWS_OUT)
}
set corner $::env(VIEWS_CORNER)
set library $views/harbinger_enc_$corner.lib
if {[info exists ::env(VIEWS_LIB)]} {
  set library $::env(VIEWS_LIB)
}
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc finish {} {
  if {$::failures} {
    puts "views_liberty: [string toupper $::corner], $::failures failures in $::library"
    exit 1
  }
  puts "views_liberty: [string toupper $::corner], pass"
  exit 0
}

proc worst_paths {} {
  set found {}
  foreach {path from to} [list port_to_register [all_inputs -no_clocks] {} register_to_port {} [all_outputs]] {
    foreach {side check} {max setup min hold} {
      set arguments [list -path_delay $side -group_path_count 100 -endpoint_path_count 1]
      if {[llength $from]} {
        lappend arguments -from $from
      } else {
        lappend arguments -to $to
      }
      foreach end [find_timing_paths {*}$arguments] {
        if {$path eq "port_to_register" && [get_property [get_property $end endpoint] is_port]} continue
        set key $path/[get_name [get_property $end endpoint_clock]]/$check
        set slack [get_property $end slack]
        if {![dict exists $found $key] || $slack < [dict get $found $key]} {
          dict set found $key $slack
        }
      }
    }
  }
  return $found
}

# the abstract must be of its own corner
set handle [open $library]
set head [read $handle 4000]
close $handle
set voltage [dict get {ss 0.63 ff 0.77} $corner]
if {![regexp {library \((\S+)\)} $head -> name] || $name ne "harbinger_enc_$corner"} {
  fail "$library is no library harbinger_enc_$corner"
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> nominal] || abs($nominal - $voltage) > 1e-6} {
  fail "$library is not at the [string toupper $corner] voltage ($voltage V)"
}

# ports that the SDC holds by case analysis have no timing in either
set constants {}
set handle [open $views/work/check.sdc]
foreach {match port} [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports (\S+)\]} [read $handle]] {
  lappend constants $port
}
close $handle

# the block's figures from its own session at this corner
set ports {}
set block {}
set handle [open $views/work/block_$corner.tsv]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    port {dict set ports [lindex $fields 1] [lrange $fields 2 end]}
    worst {dict set block [lindex $fields 1] [join [lrange $fields 2 4] /] [lindex $fields 5]}
  }
}
close $handle

# one instance of the abstract, with the ports of the block's netlist
set handle [open $views/harbinger_enc.v]
set declarations {}
set names {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range port]} {
    lappend declarations "$direction $range $port;"
    lappend names $port
  } elseif {[llength $declarations] && [regexp {^\s*\S+\s+\S+\s*\(} $line]} {
    break
  }
}
close $handle
file mkdir $out
set top $out/abstract_top_$corner.v
set handle [open $top w]
puts $handle "module harbinger_enc_top ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "harbinger_enc block ([join [lmap port $names {format ".%s(%s)" $port $port}] {, }]);"
puts $handle endmodule
close $handle

proc slacks {} {
  set found {}
  foreach port [get_ports *] {
    set values {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {![string equal -nocase $slack inf]} {
        set slack [format %.1f $slack]
      }
      lappend values $slack
    }
    dict set found [get_full_name $port] $values
  }
  return $found
}

# Every port against the block, without derates, which write_timing_model leaves out. An input
# must match. The model keeps one clock-to-output table, from the slowest path and the first arc
# of the port's driver, so an output must match in setup without loads, may read worse in setup
# with them, and may read better in hold, never the reverse.
proc compare {abstract column loaded} {
  set spread {setup {0.0 none} hold {0.0 none}}
  dict for {name values} $abstract {
    if {$name in [concat core_clk ring_clk $::constants]} continue
    if {![dict exists $::ports $name]} {
      fail "$name is not a port of the block"
      continue
    }
    set block [dict get $::ports $name]
    set direction [lindex $block 0]
    foreach check {setup hold} expected [lrange $block $column [expr {$column + 1}]] value $values {
      set unbounded [list [string equal -nocase $expected inf] [string equal -nocase $value inf]]
      if {1 in $unbounded} {
        if {$unbounded ne {1 1}} {
          fail "$name $check[expr {$loaded ? "" : " without loads"}]: block $expected ps, abstract $value ps"
        }
        continue
      }
      set difference [expr {$value - $expected}]
      set sign [expr {$check eq "setup" ? -1 : 1}]
      if {$direction eq "input" || ($check eq "setup" && !$loaded)} {
        set failed [expr {abs($difference) > $::tolerance}]
      } else {
        set failed [expr {$sign * $difference < -$::tolerance}]
        if {$direction eq "output" && $sign * $difference > [lindex [dict get $spread $check] 0]} {
          dict set spread $check [list [expr {$sign * $difference}] $name]
        }
      }
      if {$failed} {
        fail [format "%s %s%s: abstract %.1f ps, block %.1f ps, without derates" $name $check \
                [expr {$loaded ? "" : " without loads"}] $value $expected]
      }
    }
  }
  return $spread
}

# The clock is propagated, as at the SoC once its tree is built. The model's own SDC comes first,
# then the SDC with the loads, which counts the port budgets from the clock ports here, because
# the abstract has no registers to take a mean of.
set tolerance 0.5
if {[catch {
  read_liberty $library
  read_verilog $top
  link_design harbinger_enc_top
  read_sdc $views/work/timing_model.sdc
} message]} {
  fail "$library: $message"
  finish
}
set_propagated_clock [all_clocks]
unset_timing_derate
set unloaded [slacks]
compare $unloaded 7 0

set ::clock_tree_built 1
read_sdc $views/work/check.sdc
set abstract [worst_paths]
set derated [slacks]
unset_timing_derate
set plain [slacks]
set spread [compare $plain 5 1]

set report [open $out/liberty_$corner.tsv w]
puts $report [join {port direction setup_block_ps hold_block_ps setup_block_ports_ps hold_block_ports_ps
  setup_block_no_derate_ps hold_block_no_derate_ps setup_block_no_load_ps hold_block_no_load_ps
  setup_abstract_ps hold_abstract_ps setup_abstract_no_derate_ps hold_abstract_no_derate_ps
  setup_abstract_no_load_ps hold_abstract_no_load_ps} \t]
dict for {name values} $derated {
  if {[dict exists $ports $name]} {
    puts $report [join [concat $name [dict get $ports $name] $values [dict get $plain $name] [dict get $unloaded $name]] \t]
  }
}
close $report
foreach name [dict keys $ports] {
  if {$name ni {VDD VSS} && ![dict exists $derated $name]} {
    fail "$name of the block is missing from the abstract"
  }
}

# the worst slacks for the integration notes
set keys [lsort -unique [concat [dict keys [dict get $block mean]] [dict keys [dict get $block ports]]]]
foreach key $keys {
  lassign [split $key /] path clock check
  set figures {}
  foreach value [list [dict get $block mean $key] [dict get $block ports $key] \
                   [expr {[dict exists $abstract $key] ? [dict get $abstract $key] : "none"}]] {
    lappend figures [expr {[string is double -strict $value] ? [format %8.1f $value] : [format %8s $value]}]
  }
  if {![dict exists $abstract $key]} {
    fail "no $check path $path on $clock in the abstract"
  }
  puts [format "%s %-16s %-8s %-5s block %s ps (budgets from the mean register clock), %s ps (from the clock ports), abstract %s ps" \
          [string toupper $corner] $path $clock $check {*}$figures]
}
puts [format "%s without derates: inputs within %.1f ps of the block; outputs within %.1f ps in setup without loads" \
        [string toupper $corner] $tolerance $tolerance]
puts [format "%s outputs with loads: up to %.1f ps worse in setup (%s), up to %.1f ps better in hold (%s)" \
        [string toupper $corner] {*}[dict get $spread setup] {*}[dict get $spread hold]]
puts "[string toupper $corner] not timed in either, held by case analysis: [join $constants {, }]"
finish
