#!/bin/bash
# run by make zt-estimate, which passes DONT_USE_CELLS and RESULTS
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/zt/estimate
mkdir -p $out
unary=build/zt/rtl/binarizer_unary.v

# the correction behind the revision 0 unit equals the revision 1 unit for every input
prove() {
  yosys -q -l $out/$1.log -p "
    read_verilog -sv $unary $2
    hierarchy -check; proc; flatten; opt
    miter -equiv -flatten -make_outputs unary_revision1 unary_corrected miter
    sat -verify -prove trigger 0 miter" > /dev/null 2>&1
}
prove proof eco/member_correction.v
echo "proof: the corrected revision 0 unit equals the revision 1 unit"

# the same proof must fail on a correction that leaves the raw ones unmasked
sed 's/assign raw_ones = zero ? 4.d0 : raw_length0;/assign raw_ones = raw_length0;/' eco/member_correction.v > $out/member_correction_broken.v
if prove proof_broken $out/member_correction_broken.v; then
  echo "proof: a broken correction was proved equal" >&2
  exit 1
fi
echo "proof: a broken correction fails, as it must"

# mapping as in the flow's synthesis, at SS with its libraries and excluded cells
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for vt in LVT RVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libraries="$libraries -liberty $lib/asap7sc7p5t_$name"
  done
done
excluded=""
for cell in ${DONT_USE_CELLS:?}; do
  excluded="$excluded -dont_use $cell"
done
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > $out/abc.constr

map() {
  local top=$1 parameters=$2 script=$3 name=$4
  local delay=""
  [ $script = speed ] && delay="-D 1000"
  yosys -q -l $out/$name.log -p "
    read_verilog -sv $unary eco/member_correction.v
    chparam $parameters $top
    synth -top $top -flatten -noabc
    abc -script $FLOW_HOME/scripts/abc_$script.script $libraries $excluded -constr $out/abc.constr $delay
    opt_clean -purge
    tee -q -o $out/$name.stat stat $libraries
    write_verilog -noattr $out/$name.v" > /dev/null
  printf '%-40s %5s cells\n' "$name" "$(awk '/ cells$/ {print $1}' $out/$name.stat | tail -1)"
}
for script in area speed; do
  map member_correction "" $script correction_$script
  map length_adder "" $script adder_$script
  map member_codes "-set FLAGGED 0" $script cones_revision0_$script
  map member_codes "-set FLAGGED 1" $script cones_revision1_$script
done

# delays of the correction alone at SS, without wires
{
  for library in $libraries; do
    [ "$library" = -liberty ] || echo "read_liberty $library"
  done
  cat <<TCL
read_verilog $out/correction_speed.v
link_design member_correction
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 1.0 [all_outputs]
foreach from {raw_length0* model_count0* values0* other* limit*} {
  puts "from \$from"
  report_checks -from [get_ports \$from] -path_delay max -format end -digits 1
}
TCL
} > $out/correction.tcl
sta -no_splash -exit $out/correction.tcl > $out/correction_delay.log 2>&1
grep -E "^from|MET|VIOLATED" $out/correction_delay.log

if [ -n "${RESULTS:-}" ]; then
  RESULTS=$RESULTS openroad -no_init -no_splash -exit eco/item2_slack.tcl 2>&1 | grep -v WARNING | tee $out/item2_slack.log | grep -E "item2|worst"
fi
