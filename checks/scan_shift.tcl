read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# a cut link for the check's own test: the flop's SI is left open
if {$::env(SCAN_CUT) ne ""} {
  set inst [$block findInst $::env(SCAN_CUT)]
  if {$inst eq "NULL"} {
    error "scan_shift: no instance $::env(SCAN_CUT)"
  }
  [$inst findITerm SI] disconnect
  puts "scan_shift: SI of $::env(SCAN_CUT) disconnected"
}

# taps and other cells without logic stay out of the netlist
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(SCAN_NETLIST)
