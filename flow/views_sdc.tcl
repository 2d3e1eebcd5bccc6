source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set start [clock seconds]

read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $views/harbinger_enc.spef
}

# the registers that the SDC picks at both corners at once, to stand for the mean arrival
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set references [open $views/work/${mode}_references.tsv w]
puts $references "clock\tpin"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock name
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[llength [get_pins $escaped]] != 1} {
    error "views: $escaped names [llength [get_pins $escaped]] pins"
  }
  puts $references "$clock\t$escaped"
  puts "views: $mode, budgets of $clock count from $name"
}
close $references
puts "views: $mode references, [expr {[clock seconds] - $start}] s"
