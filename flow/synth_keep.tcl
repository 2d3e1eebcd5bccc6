# The three components' lifting units run in lockstep, so synthesis would merge the registers
# that they hold in common. Those registers have no reset, and a merged register equals its
# copies only once they are loaded, so the netlist would no longer match the RTL from every
# start state. Each unit keeps its own registers. Only these modules are processed here,
# because the canonical netlist drops internal wire names, and a synchronizer's last stage
# would take its output's name.
set lifting {*lift_l1* *lift_l25* *lift_l25_state* *lift_l25_queue*}
yosys proc {*}$lifting
yosys memory -nomap {*}$lifting
yosys memory_map {*}$lifting
foreach module $lifting {
  yosys setattr -set keep 1 "$module/t:\$dff"
}

# counters and state registers keep their binary codes
yosys setattr -set fsm_encoding {"none"} "w:*"
