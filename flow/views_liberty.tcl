source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set views $::env(VIEWS_DIR)
set start [clock seconds]

# one corner a session: with both loaded, the fast model took the slow clock-to-output
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: one corner a session, not '$corner'"
}
set label [dict get {slow ss fast ff} $corner]

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/harbinger_enc.spef

proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {![string equal -nocase $slack inf]} {
        set slack [format %.1f $slack]
      }
      dict lappend slacks [get_full_name $port] $slack
    }
  }
  return $slacks
}

# worst slack for each clock, from the input ports and to the output ports
proc worst_paths {budget} {
  set rows {}
  foreach {path from to} [list port_to_register [all_inputs -no_clocks] {} register_to_port {} [all_outputs]] {
    foreach {side check} {max setup min hold} {
      set arguments [list -path_delay $side -group_path_count 100 -endpoint_path_count 1]
      if {[llength $from]} {
        lappend arguments -from $from
      } else {
        lappend arguments -to $to
      }
      set found {}
      foreach end [find_timing_paths {*}$arguments] {
        set endpoint [get_property $end endpoint]
        if {$path eq "port_to_register" && [get_property $endpoint is_port]} continue
        set clock [get_name [get_property $end endpoint_clock]]
        set slack [get_property $end slack]
        if {![dict exists $found $clock] || $slack < [lindex [dict get $found $clock] 0]} {
          dict set found $clock [list $slack [get_full_name [get_property $end startpoint]] [get_full_name $endpoint]]
        }
      }
      dict for {clock values} $found {
        lassign $values slack startpoint endpoint
        lappend rows [format "worst\t%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $budget $path $clock $check $slack $startpoint $endpoint]
        puts [format "views: %s, %s %s %s, budgets from the %s: %.1f ps (%s to %s)" $::label $path $clock $check \
                [dict get {ports "clock ports" mean "mean register clock"} $budget] $slack $startpoint $endpoint]
      }
    }
  }
  return $rows
}

# The model is written from budgets at the clock ports, without loads and drivers, and the
# block's slack at every port is taken from the same SDC without derates, which the model leaves
# out. The figures with the loads follow, first with the budgets counted from the clock ports as
# at the abstract, with and without derates. The SDC with budgets from the mean register clock
# comes last, because an input delay with a reference pin cannot be replaced safely.
read_sdc $views/work/timing_model.sdc
set_propagated_clock [all_clocks]
write_timing_model -scene $corner -library_name harbinger_enc_$label -cell_name harbinger_enc \
  $views/harbinger_enc_$label.lib
puts "views: Liberty abstract $label, [expr {[clock seconds] - $start}] s"
unset_timing_derate
set ports_model [port_slacks]

read_sdc $views/work/check_ports.sdc
set_propagated_clock [all_clocks]
set rows [worst_paths ports]
set ports_derated [port_slacks]
unset_timing_derate
set ports_plain [port_slacks]

set ::clock_tree_built 1
read_sdc $views/work/check.sdc
lappend rows {*}[worst_paths mean]
set ports_mean [port_slacks]

set figures [open $views/work/block_$label.tsv w]
puts $figures "kind\tname\tdirection\tsetup_ps\thold_ps\tsetup_ports_ps\thold_ports_ps\tsetup_ports_no_derate_ps\thold_ports_no_derate_ps\tsetup_model_ps\thold_model_ps"
foreach port [get_ports *] {
  set name [get_full_name $port]
  puts $figures [join [concat port $name [get_property $port direction] [dict get $ports_mean $name] \
                         [dict get $ports_derated $name] [dict get $ports_plain $name] [dict get $ports_model $name]] \t]
}
puts $figures [join $rows \n]

# clock latency from the ports to the registers, mean and range
foreach clock {core_clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latencies {}
  dict for {pin corners} $pins {
    lappend latencies [sta::time_sta_ui [dict get $corners $corner]]
  }
  set mean [sta::time_sta_ui [dict get $means $corner]]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts $figures [format "latency\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock [llength $latencies] $mean $low $high]
  puts [format "views: %s, %s latency %.1f ps mean, %.1f to %.1f ps over %d registers" $label $clock $mean $low $high \
          [llength $latencies]]
}
close $figures
puts "views: block figures $label, [expr {[clock seconds] - $start}] s"
