# setup slack of the binarizer's item-2 registers on a final database at SS
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set results $::env(RESULTS)
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib/asap7sc7p5t_$name
  }
}
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib/$ram.lib
}
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
read_spef $results/6_final.spef

set endpoints {}
foreach cell [get_cells u_binarizer.item2_*] {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match {*/D} [get_full_name $pin]]} {
      lappend endpoints $pin
    }
  }
}
report_checks -to $endpoints -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 1
report_worst_slack -max -digits 1
