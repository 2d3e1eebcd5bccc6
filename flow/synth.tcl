# The stock synthesis script, with clock gates inferred just ahead of its flip-flop mapping.
# 'yosys -import' leaves a command that already exists alone, so this procedure takes the
# place of dfflibmap in the stock script.
proc dfflibmap {args} {
  # Synchronous resets become logic first, because clockgate would keep a reset on a flip-flop whose
  # clock it stops. A register whose reset has priority over its enable loses the enable as well,
  # and so gets no gate.
  yosys dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFF_N_} 01

  # The binarizer's member-code registers keep their load enable in the data path. Revision 1's
  # ECO rewrites their data cones on the routed base revision, and its planner reads their load
  # condition there; a gate of synthesis would move it into the frozen clock tree (run 034's trial
  # of revision 1: "the member-code registers never or always load").
  # The flip-flops carry their register's name already (u_binarizer.item2_bins[4]$_DFFE_PP_); a ?
  # stands for the bracket, which a select pattern reads as a set of characters.
  yosys select -set member_flops \
    {c:u_binarizer.item2_model_count?*} {c:u_binarizer.item2_bins?*} {%u} \
    {c:u_binarizer.item2_raw_length2?*} {%u} {c:u_binarizer.item2_raw_ones?*} {%u} \
    {c:u_binarizer.item2_length_unary23?*} {%u} {t:$_DFFE_PP_} {%i}
  set kept [llength [split [string trim [tee -q -s result.string select -list @member_flops]] "\n"]]
  if {$kept != 41} {
    error "synth: $kept flip-flops with an enable in the binarizer's five member-code registers, not 41"
  }
  yosys dffunmap -ce-only @member_flops
  puts "clock gates: $kept member-code flip-flops of the binarizer keep their enable in the data path"

  set before [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L]
  yosys clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  set after [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L]

  # inferred gates pass the clock in scan shift, as the RTL's gates do
  yosys cd $::env(DESIGN_NAME)
  set count 0
  foreach path [split [string trim $after] "\n"] {
    if {[lsearch -exact [split [string trim $before] "\n"] $path] >= 0} continue
    set cell [string range $path [expr {[string first / $path] + 1}] end]
    yosys connect -port $cell SE test_mode
    incr count
  }
  yosys cd ..
  puts "clock gates: $count inferred, test enable from test_mode"

  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
