WORK ?= build/orfs
NUM_CORES ?= 8
RESULTS = $(WORK)/results/asap7/harbinger_enc/base
STAMPS = $(WORK)/stamps

# the platform sets its own list, so ours goes on the command line
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

include flow/floorplan.mk
include eco/eco.mk
include flow/views.mk

VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# the routing stages read flow/route.mk, which includes flow/config.mk, and the ECO flow/eco.mk
ORFS_ROUTE = $(subst flow/config.mk,flow/route.mk,$(ORFS))
ORFS_ECO = $(subst flow/config.mk,flow/eco.mk,$(ORFS))
STAMP = flow/stamp.sh

.PHONY: own-checks synth floorplan place cts grt route eco final report-place report-cts report-clock report-grt report-route check-floorplan check-floorplan-bad gate-reset scan-shift fourstate-netlist early placed-checks bench activity power-report ci signoff signoff-base zt-own-checks drt-memory-probe FORCE

# stages restart when the content of their inputs changes
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(VERILOG_FILES) flow/config.mk flow/synth.mk flow/synth.tcl flow/synth_keep.tcl -- $(DONT_USE_CELLS) $(VERILOG_TOP_PARAMS)

$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	python3 flow/count_cells.py $(RESULTS)/1_2_yosys.v

$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb FORCE
	@$(STAMP) $@ $(RESULTS)/1_2_yosys.v constraints/*.sdc flow/config.mk flow/floorplan.mk flow/floorplan.tcl flow/pdn.tcl flow/scan_replace.tcl

# synthesis reads the clock period alone, so a changed SDC goes in here
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(STAMPS)/floorplan flow/place.mk flow/pins.tcl flow/place.tcl flow/supplies.tcl flow/scan_stitch.tcl -- $(DONT_USE_CELLS)

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-place

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $(STAMPS)/place flow/cts.mk flow/clock_tree.tcl flow/clock.tcl flow/clock_sram.tcl flow/clock_balance.tcl constraints/*.sdc

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts

$(STAMPS)/grt: $(RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(STAMPS)/cts flow/route.mk flow/global_route.tcl flow/global_route_check.tcl -- $(DONT_USE_CELLS)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(ORFS_ROUTE) do-5_1_grt

$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(STAMPS)/grt

$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell

# The ECO repairs the routed and filled database and writes 5_route.odb, which the final stage reads.
# Its extraction runs in a session of its own (see flow/eco.tcl). While a round leaves a violation
# on its extraction and changed something, another round starts from its database, up to ECO_ROUNDS.
ECO_ROUNDS ?= 3
$(STAMPS)/eco: $(RESULTS)/5_3_fillcell.odb FORCE
	@$(STAMP) $@ $(STAMPS)/route flow/eco.mk flow/eco.tcl flow/eco_port_skew.tcl flow/clock_balance.tcl flow/eco_route.tcl flow/eco_route_scratch.tcl flow/eco_wires.tcl -- $(ECO_ROUNDS)

$(RESULTS)/5_route.odb: $(STAMPS)/eco
	rm -f $(RESULTS)/5_4_eco.status $(WORK)/logs/asap7/harbinger_enc/base/5_4_eco_round*.log
	$(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl ECO_STEP=extract RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	for round in $$(seq 2 $(ECO_ROUNDS)); do \
	  grep -q '^open:' $(RESULTS)/5_4_eco.status || break; \
	  $(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl ECO_ROUND=$$round RUN_LOG_NAME_STEM=5_4_eco_round$$round || exit 1; \
	done
	cat $(RESULTS)/5_4_eco.status
	cp $(RESULTS)/5_4_eco.odb $@
	$(ORFS_ROUTE) do-5_route.sdc

$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(STAMPS)/eco flow/final.tcl

$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(ORFS_ROUTE) do-final do-gds

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# timing, congestion and a picture of the placed design, and of the design with its clock tree
report-place: place
	$(ORFS) run RUN_SCRIPT=flow/report.tcl REPORT_STAGE=3_place

report-cts: cts
	$(ORFS) run RUN_SCRIPT=flow/report.tcl REPORT_STAGE=4_cts

# latency by clock, gate and SRAM, skew, and the hold, delay and clock cells, after the tree;
# CLOCK_STAGE=6_final reads the final database with its extracted parasitics
CLOCK_STAGE ?= 4_cts
report-clock: cts
	$(ORFS_ROUTE) run RUN_SCRIPT=flow/clock_report.tcl REPORT_STAGE=$(CLOCK_STAGE) RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_clock

# timing on global-route parasitics and overflow, to judge a change before detailed routing
report-grt: grt
	$(ORFS_ROUTE) run RUN_SCRIPT=flow/report.tcl REPORT_STAGE=5_1_grt RUN_LOG_NAME_STEM=5_1_grt_report

# timing at both corners on extracted parasitics, overflow, router markers and a picture, after the ECO;
# ROUTE_STAGE=6_final reads the final database and its parasitics
ROUTE_STAGE ?= 5_route
report-route: eco
	$(ORFS_ROUTE) run RUN_SCRIPT=flow/report.tcl REPORT_STAGE=$(ROUTE_STAGE) RUN_LOG_NAME_STEM=$(ROUTE_STAGE)_report

# The checks of the placed design depend on the place stage. CI runs them side by side once
# placement is done, with PLACED empty, because the stage stamps are not safe to write in parallel.
PLACED ?= place

# floorplan targets: utilization, keep-outs, pin sides, macro orientation, layers, chains
check-floorplan: $(PLACED)
	CHECK_STAGE=floorplan CHECK_ODB=$(RESULTS)/2_1_floorplan.odb openroad -no_init -no_splash -exit flow/check_floorplan.tcl
	CHECK_STAGE=place CHECK_ODB=$(RESULTS)/3_place.odb openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# the check must reject a placed design with one pin on the wrong side
check-floorplan-bad: $(PLACED)
	CHECK_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(WORK)/wrong_pin_side.odb openroad -no_init -no_splash -exit tests/cases/floorplan_wrong_pin_side.tcl
	@if CHECK_STAGE=place CHECK_ODB=$(WORK)/wrong_pin_side.odb openroad -no_init -no_splash -exit flow/check_floorplan.tcl; then \
	  echo "check-floorplan passed a pin on the wrong side" >&2; exit 1; \
	else echo "check-floorplan rejected the misplaced pin, as it must"; fi

# no register with a priority reset behind a clock gate of synthesis, and a bad netlist rejected
gate-reset: $(PLACED)
	python3 checks/gate_reset.py $(RESULTS)/1_2_yosys.v
	python3 tests/cases/gate_reset_closed_gate.py $(RESULTS)/1_2_yosys.v $(WORK)/gate_reset_bad.v
	@if python3 checks/gate_reset.py $(WORK)/gate_reset_bad.v; then \
	  echo "gate_reset.py passed a register with a priority reset behind a closed gate" >&2; exit 1; \
	else echo "gate_reset.py rejected the bad netlist, as it must"; fi

# a pattern through every scan chain; SCAN_STAGE=6_final reads the final netlist
SCAN_STAGE ?= 3_place
scan-shift: $(PLACED)
	checks/scan_shift.sh $(RESULTS)/$(SCAN_STAGE).odb $(RESULTS)/scan_chains.tsv

# the answers after the power-up resets, with every flip-flop of the netlist starting unknown
FOURSTATE_STAGE ?= 3_place
fourstate-netlist: $(PLACED)
	checks/fourstate_netlist.sh $(RESULTS)/$(FOURSTATE_STAGE).odb

# constraints and taps on the placed database, and placement, macros and grid
early: $(PLACED)
	signoff run signoff/harbinger_enc.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

placed-checks: $(PLACED)
	signoff run signoff/harbinger_enc.toml --only placement,macros,grid -D stage=3_place --out build/signoff/placed

bench:
	signoff run signoff/harbinger_enc.toml --only lock,design,bench --out build/signoff/bench

# Register hold shares and SRAM accesses of the workload run: the yosys register list of the RTL,
# the bench with a waveform, and flow/activity.py, which must first reject a malformed waveform.
# A waveform over 2 GB is deleted once it is read.
ACTIVITY ?= build/activity
activity:
	mkdir -p $(ACTIVITY)
	yosys -q -l $(ACTIVITY)/registers.log -p "read_verilog -lib tb/models/*.v; read_verilog -sv $(VERILOG_FILES); \
	  hierarchy -top harbinger_enc; proc; memory_collect; memory_map; setattr -set register_q 1 t:\$$dff %co:+[Q] w:* %i; \
	  opt_clean; write_json $(ACTIVITY)/registers.json"
	@if python3 flow/activity.py $(ACTIVITY)/registers.json tests/cases/activity_bad.vcd --out $(ACTIVITY)/bad 2> $(ACTIVITY)/bad.log; then \
	  echo "activity.py read the malformed tests/cases/activity_bad.vcd" >&2; exit 1; fi
	grep "cannot read" $(ACTIVITY)/bad.log
	verilator --binary --timing -j 2 --trace --trace-max-width 0 --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP --Mdir $(ACTIVITY)/obj -o workload \
	  flow/activity_dump.sv $(VERILOG_FILES) tb/harbinger_enc_tb.sv tb/models/*.v > $(ACTIVITY)/build.log
	$(ACTIVITY)/obj/workload +verilator+seed+1 +test=workload +period_ns=1.0 +dumpfile=$(ACTIVITY)/workload.vcd > $(ACTIVITY)/workload.log
	grep -x "BENCH PASS" $(ACTIVITY)/workload.log
	python3 flow/activity.py $(ACTIVITY)/registers.json $(ACTIVITY)/workload.vcd --out $(ACTIVITY) --log $(ACTIVITY)/workload.log
	if [ $$(stat -c %s $(ACTIVITY)/workload.vcd) -gt 2000000000 ]; then rm $(ACTIVITY)/workload.vcd; fi

# power by group, unit and clock branch on the workload's activity, from a gate-level run of the
# database's own netlist; without POWER_SPEF the parasitics are estimated
POWER_ODB ?= $(RESULTS)/6_final.odb
POWER_SPEF ?=
POWER_OUT ?= build/power
power-report:
	flow/power_activity.sh $(POWER_ODB) $(POWER_OUT)
	POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_OUT)/activity.saif POWER_OUT=$(POWER_OUT) \
	  openroad -no_init -no_splash -exit flow/power_report.tcl > $(POWER_OUT)/report.log
	cat $(POWER_OUT)/power.rpt

ci:
	bash .ci/run

# Review R23: the memory of detailed routing against its thread count. The flow's detailed route
# on the global-routed database, at PROBE_THREADS threads in a folder of its own, stopped after
# PROBE_LIMIT seconds; its progress lines give the memory at each tenth of the first pass, to set
# beside those of the flow's own route log. The stop is expected, so its status is not a result.
PROBE ?= build/probe/drt$(PROBE_THREADS)
PROBE_THREADS ?= 8
PROBE_LIMIT ?= 840
drt-memory-probe:
	mkdir -p $(PROBE)/results/asap7/harbinger_enc/base
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(PROBE)/results/asap7/harbinger_enc/base/
	cp -r $(WORK)/objects $(PROBE)/
	-timeout $(PROBE_LIMIT) $(ORFS_ROUTE) WORK_HOME=$(PROBE) NUM_CORES=$(PROBE_THREADS) do-5_2_route
	grep -A1 Completing $(PROBE)/logs/asap7/harbinger_enc/base/5_2_route*.log

# the project's own checks on the final database
FINAL ?= final
own-checks: $(FINAL)
	checks/scan_shift.sh $(RESULTS)/6_final.odb $(RESULTS)/scan_chains.tsv
	bash checks/fourstate.sh
	checks/fourstate_netlist.sh $(RESULTS)/1_synth.odb
	checks/fourstate_netlist.sh $(RESULTS)/6_final.odb
	python3 checks/gate_reset.py $(RESULTS)/1_2_yosys.v
	CHECK_STAGE=floorplan CHECK_ODB=$(RESULTS)/2_1_floorplan.odb openroad -no_init -no_splash -exit flow/check_floorplan.tcl
	CHECK_STAGE=place CHECK_ODB=$(RESULTS)/3_place.odb openroad -no_init -no_splash -exit flow/check_floorplan.tcl
	CHECK_ODB=$(RESULTS)/6_final.odb openroad -no_init -no_splash -exit checks/cell_mix.tcl

# revision 1's own checks on its final database: the scan shift through every chain (the ECO
# adds no flip-flop, so the base revision's chain order holds), the four-state reset check on its
# RTL, and its cell mix
ZT_FINAL ?= zt-final
zt-own-checks: $(ZT_FINAL)
	checks/scan_shift.sh $(ZT_ECO_RESULTS)/6_final.odb $(RESULTS)/scan_chains.tsv
	FOURSTATE_OUT=$(ZT)/fourstate bash checks/fourstate.sh $(addprefix $(ZT)/rtl/,binarizer.v binarizer_unary.v harbinger_enc.v)
	checks/fourstate_netlist.sh $(ZT_ECO_RESULTS)/6_final.odb
	python3 checks/gate_reset.py $(ZT_RESULTS)/1_2_yosys.v
	CHECK_ODB=$(ZT_ECO_RESULTS)/6_final.odb openroad -no_init -no_splash -exit checks/cell_mix.tcl

# Both revisions are signed off, and every check must pass. Revision 1's ECO, final stage and own
# checks run beside the base revision's sign-off; the two sign-off runs go one after the other,
# since each holds about 17 GB and their tools up to 10 GB more (run 027: side by side, with the
# views beside them, the kernel stopped one). SIGNOFF_ARGS=--record writes both runs' figures to
# runs/signoff.csv. SUBMAKE keeps these lines out of make -n, where a literal reference to MAKE
# would run them.
SUBMAKE := $(MAKE)
signoff: final zt-cases
	mkdir -p $(ZT)
	$(SUBMAKE) --no-print-directory own-checks FINAL= > $(WORK)/own_checks.log 2>&1 & own=$$!; \
	{ $(SUBMAKE) --no-print-directory zt-final && \
	  $(SUBMAKE) --no-print-directory zt-own-checks ZT_FINAL=; } > $(ZT)/own_checks.log 2>&1 & zt_own=$$!; \
	signoff run signoff/harbinger_enc.toml -j $(NUM_CORES) $(SIGNOFF_ARGS); verdict=$$?; \
	if wait $$zt_own; then echo "revision 1's final stage and own checks passed ($(ZT)/own_checks.log)"; \
	  signoff run signoff/harbinger_enc_zt.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || verdict=1; \
	else echo "revision 1's final stage or own checks FAILED ($(ZT)/own_checks.log)"; verdict=1; fi; \
	if wait $$own; then echo "own checks passed ($(WORK)/own_checks.log)"; \
	else echo "own checks FAILED ($(WORK)/own_checks.log)"; verdict=1; fi; \
	exit $$verdict

# the base revision alone
signoff-base: final
	$(SUBMAKE) --no-print-directory own-checks FINAL= > $(WORK)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/harbinger_enc.toml -j $(NUM_CORES) $(SIGNOFF_ARGS); verdict=$$?; \
	if wait $$own; then echo "own checks passed ($(WORK)/own_checks.log)"; \
	else echo "own checks FAILED ($(WORK)/own_checks.log)"; verdict=1; fi; \
	exit $$verdict
