source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(ZT_SLACK_RESULTS)
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
set_propagated_clock [all_clocks]

# the registers whose next state revision 1 changes
set patterns {
  {u_binarizer.item2_model_count\[[4-7]\]*} {u_binarizer.item2_bins\[[4-7]\]*}
  {u_binarizer.item2_raw_length2\[*} {u_binarizer.item2_raw_ones\[[89]\]*} {u_binarizer.item2_raw_ones\[1[0-5]\]*}
  {u_binarizer.item2_length_unary23\[*} {u_regs.response\[4\]$*} {u_packer.out_data\[36\]$*}
  {u_packer.out_data\[100\]$*}
}
set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $plain]} {
      lappend endpoints [$inst getName]
      break
    }
  }
}
if {[llength $endpoints] != 28} {
  error "zt slack: [llength $endpoints] of the 28 changed registers found"
}

proc slack {pin side} {
  set value [get_property $pin slack_$side]
  return [expr {[string is double -strict $value] ? [format %.1f $value] : "none"}]
}
set worst_setup 1e9
set worst_hold 1e9
foreach name [lsort -dictionary $endpoints] {
  set pin [get_pins "$name/D"]
  set setup [slack $pin max]
  set hold [slack $pin min]
  puts [format "%-48s setup %8s ps  hold %8s ps" [string map {\\ ""} [lindex [split $name $] 0]] $setup $hold]
  if {$setup ne "none"} {
    set worst_setup [expr {min($worst_setup, $setup)}]
  }
  if {$hold ne "none"} {
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
}
puts "zt slack: worst of the changed endpoints, setup $worst_setup ps, hold $worst_hold ps;\
  whole design setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
