# Pin access crowds M2 and M3, so they keep the most spare tracks. Usage after the clock tree
# was 18% of the resources, which leaves room for this without overflow.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# This stage sets DONT_USE_CELLS again before its repair, which would bar the HB delay cells
# that hold repair needs, so the list is narrowed to the cells it names apart from those.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    set name [get_name $cell]
    if {![string match HB* $name]} {
      lappend barred $name
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
puts "global_route: [llength $::env(DONT_USE_CELLS)] cells barred, HB delay cells free"

# as at the clock stage, setup repair aims 30 ps above zero and hold cells keep that much
set ::env(SETUP_SLACK_MARGIN) 30
