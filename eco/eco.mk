ZT = build/zt
ZT_JOBS ?= 3

# an included file must not take the default goal from the main Makefile
ZT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: zt-rtl zt-cases zt-bench zt-rev0 zt-estimate zt-synth zt-eco zt-final zt-check-bad zt-slack FORCE

# revision 1 is the frozen tree with the patches of eco/, copied part by part;
# a part is redone when the content of its sources or patch changes, not their
# dates: $(1) part, $(2) its sources
define zt_part
$(ZT)/stamps/$(1).inputs: FORCE
	@flow/stamp.sh $$@ $(sort $(shell find $(2) -type f -not -path '*/__pycache__/*' -not -name '*.pyc')) eco/$(1).patch

$(ZT)/stamps/$(1): $(ZT)/stamps/$(1).inputs
	rm -rf $(addprefix $(ZT)/,$(2))
	mkdir -p $(dir $(ZT)/$(2))
	cp -r $(2) $(dir $(ZT)/$(2))
	patch -s -d $(ZT) -p1 --forward --no-backup-if-mismatch < eco/$(1).patch
	touch $$@
endef

$(eval $(call zt_part,rtl,rtl))
$(eval $(call zt_part,tb,tb))
$(eval $(call zt_part,model,model))
$(eval $(call zt_part,tests,tests))
$(eval $(call zt_part,design,design.json))

zt-rtl: $(addprefix $(ZT)/stamps/,rtl tb model tests design)

# revision 1 vectors from the patched model, each round-tripped by its decoder
$(ZT)/stamps/cases: $(ZT)/stamps/model $(ZT)/stamps/tests
	python3 $(ZT)/model/cases.py --revision 1
	python3 $(ZT)/tests/cases/make_bench_cases.py --revision 1
	touch $@

zt-cases: zt-rtl $(ZT)/stamps/cases

# the sign-off's function checks on the revision 1 bench
zt-bench: zt-cases
	signoff run signoff/harbinger_enc_zt.toml --only lock,design,bench,mutants,coverage -j $(ZT_JOBS) --out build/signoff/zt-bench

# the patched RTL with REVISION forced to 0 on the base bench and vectors; the
# design file and sign-off settings are the base ones with the RTL paths moved
ZT0 = build/zt0
zt-rev0: zt-rtl
	rm -rf $(ZT0)
	mkdir -p $(ZT0)
	cp -r $(ZT)/rtl $(ZT0)/rtl
	sed -i 's/localparam REVISION = 1;/localparam REVISION = 0;/' $(ZT0)/rtl/harbinger_enc.v
	grep -q 'localparam REVISION = 0;' $(ZT0)/rtl/harbinger_enc.v
	sed 's#"rtl/#"$(ZT0)/rtl/#' design.json > $(ZT0)/design.json
	! grep -q '"rtl/' $(ZT0)/design.json
	sed 's#^design = .*#design = "$(ZT0)/design.json"#' signoff/harbinger_enc.toml > $(ZT0)/harbinger_enc_rev0.toml
	grep -q '^design = "$(ZT0)/design.json"' $(ZT0)/harbinger_enc_rev0.toml
	signoff run $(ZT0)/harbinger_enc_rev0.toml --only lock,design,bench -j $(ZT_JOBS) --out build/signoff/zt-rev0

# cells and delay of the member-code correction; ZT_ROUTED names a results
# folder whose final database gives the slack of the item-2 registers
ZT_ROUTED ?=
zt-estimate: zt-rtl
	DONT_USE_CELLS='$(DONT_USE_CELLS)' RESULTS='$(ZT_ROUTED)' bash eco/estimate.sh

# revision 1 synthesized with the flow's settings in a work folder of its own;
# its netlist is what sign-off's equivalence check holds the ECO to
ZT_WORK = $(ZT)/orfs
ZT_RESULTS = $(ZT_WORK)/results/asap7/harbinger_enc/base
ZT_STAMPS = $(ZT_WORK)/stamps
ZT_VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ZT)/design.json"))["files"]))')
ZT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(ZT_WORK) NUM_CORES=$(ZT_JOBS) DONT_USE_CELLS='$(DONT_USE_CELLS)'

$(ZT_STAMPS)/synth: zt-rtl FORCE
	@$(STAMP) $@ $(ZT_VERILOG_FILES) flow/config.mk flow/synth.mk flow/synth.tcl flow/synth_keep.tcl -- $(DONT_USE_CELLS)

$(ZT_RESULTS)/1_2_yosys.v: $(ZT_STAMPS)/synth
	$(ZT_ORFS) VERILOG_FILES='$(ZT_VERILOG_FILES)' do-yosys-canonicalize do-yosys
	python3 flow/count_cells.py $@

zt-synth: $(ZT_RESULTS)/1_2_yosys.v

# The ECO reads the database that the base revision's final stage reads, and writes the
# revision's own, which its final stage takes to GDS. ZT_BASE_STAGE=3_place tries the edit on the
# placed database, in a work folder of its own (ZT_ECO_WORK).
ZT_BASE_STAGE ?= 5_route
ZT_MAX_ADDED = 150
# setup margin for the sizing of the new cells and the logic ahead of their endpoints, on
# placement estimates, and the hold slack below which an existing cell is not sized
ZT_SETUP_MARGIN = 40
ZT_HOLD_GUARD = 25
ZT_ECO_WORK ?= $(ZT_WORK)
ZT_ECO_RESULTS = $(ZT_ECO_WORK)/results/asap7/harbinger_enc/base
ZT_ECO_STAMPS = $(ZT_ECO_WORK)/stamps
ZT_ORFS_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/route.mk \
  WORK_HOME=$(ZT_ECO_WORK) NUM_CORES=$(ZT_JOBS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ZT_ORFS_ECO = $(subst flow/route.mk,flow/eco.mk,$(ZT_ORFS_ROUTE))

$(ZT_ECO_STAMPS)/eco: $(ZT_RESULTS)/1_2_yosys.v FORCE
	@$(STAMP) $@ $(RESULTS)/$(ZT_BASE_STAGE).odb $(ZT_RESULTS)/1_2_yosys.v eco/member_correction.v \
	  $(ZT)/rtl/binarizer_unary.v eco/zt_eco.tcl eco/zt_patch.py eco/zt_netlist.py eco/zt_gates.py flow/route.mk \
	  flow/eco.mk flow/eco_route.tcl flow/eco_route_scratch.tcl flow/eco_wires.tcl \
	  -- $(DONT_USE_CELLS) $(ZT_MAX_ADDED) $(ZT_SETUP_MARGIN) $(ZT_HOLD_GUARD)

$(ZT_ECO_RESULTS)/5_route.odb: $(ZT_ECO_STAMPS)/eco
	rm -f $(ZT_ECO_RESULTS)/5_4_zt_eco.odb
	# the clock tree is frozen, so every flip-flop must keep its clock gate
	python3 eco/zt_gates.py $(RESULTS)/1_2_yosys.v $(ZT_RESULTS)/1_2_yosys.v $(ZT)/eco
	$(ZT_ORFS_ECO) run RUN_SCRIPT=eco/zt_eco.tcl RUN_LOG_NAME_STEM=5_4_zt_eco \
	  ZT_BASE_ODB=$(RESULTS)/$(ZT_BASE_STAGE).odb ZT_SYNTH=$(ZT_RESULTS)/1_2_yosys.v \
	  ZT_CORRECTION=eco/member_correction.v ZT_PLAN_DIR=$(ZT_ECO_WORK)/plan ZT_MAX_ADDED=$(ZT_MAX_ADDED) \
	  ZT_BASE_SDC=$(RESULTS)/$(ZT_BASE_STAGE).sdc ZT_SETUP_MARGIN=$(ZT_SETUP_MARGIN) ZT_HOLD_GUARD=$(ZT_HOLD_GUARD)
	test -f $(ZT_ECO_RESULTS)/5_4_zt_eco.odb
	cp $(ZT_ECO_RESULTS)/5_4_zt_eco.odb $@
	cp $(RESULTS)/$(ZT_BASE_STAGE).sdc $(ZT_ECO_RESULTS)/5_route.sdc
	# the ECO adds no flip-flop, so the base revision's chain order holds
	cp $(RESULTS)/scan_chains.tsv $(ZT_ECO_RESULTS)/scan_chains.tsv

$(ZT_ECO_STAMPS)/final: $(ZT_ECO_RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(ZT_ECO_STAMPS)/eco flow/final.tcl

$(ZT_ECO_RESULTS)/6_final.gds: $(ZT_ECO_STAMPS)/final
	$(ZT_ORFS_ROUTE) do-final do-gds

zt-eco: $(ZT_ECO_RESULTS)/5_route.odb
zt-final: $(ZT_ECO_RESULTS)/6_final.gds

# The checks of the edit must fail on a correction that leaves the raw ones unmasked: the
# plan's own comparison, and the proof of the changed cones on the edit made without it. Both
# run on the database's netlist that the last make zt-eco wrote in the same work folder.
ZT_BAD = $(ZT_ECO_WORK)/plan_bad
zt-check-bad: $(ZT_RESULTS)/1_2_yosys.v
	test -f $(ZT_ECO_WORK)/plan/base.v
	mkdir -p $(ZT_BAD)
	python3 tests/cases/gate_reset_closed_gate.py $(ZT_RESULTS)/1_2_yosys.v $(ZT_BAD)/moved_clock.v
	if python3 eco/zt_gates.py $(RESULTS)/1_2_yosys.v $(ZT_BAD)/moved_clock.v $(ZT)/eco; then \
	  echo "zt_gates.py passed a flip-flop moved to another clock gate" >&2; exit 1; fi
	sed 's/assign raw_ones = zero ? 4.d0 : raw_length0;/assign raw_ones = raw_length0;/' eco/member_correction.v \
	  > $(ZT_BAD)/member_correction.v
	! cmp -s eco/member_correction.v $(ZT_BAD)/member_correction.v
	if DONT_USE_CELLS='$(DONT_USE_CELLS)' python3 eco/zt_patch.py plan --base $(ZT_ECO_WORK)/plan/base.v \
	    --revision $(ZT_RESULTS)/1_2_yosys.v --correction $(ZT_BAD)/member_correction.v --out $(ZT_BAD) \
	    --cache $(ZT_ECO_WORK); then \
	  echo "the plan's check passed a broken correction" >&2; exit 1; fi
	DONT_USE_CELLS='$(DONT_USE_CELLS)' python3 eco/zt_patch.py plan --base $(ZT_ECO_WORK)/plan/base.v \
	  --revision $(ZT_RESULTS)/1_2_yosys.v --correction $(ZT_BAD)/member_correction.v --out $(ZT_BAD) \
	  --cache $(ZT_ECO_WORK) --unchecked
	if python3 eco/zt_patch.py cones --base $(ZT_ECO_WORK)/plan/base.v --edits $(ZT_BAD)/edits.json \
	    --revision $(ZT_RESULTS)/1_2_yosys.v --out $(ZT_BAD)/cones --cache $(ZT_ECO_WORK); then \
	  echo "the proof of the cones passed a broken correction" >&2; exit 1; fi
	@echo "both checks rejected the broken correction, as they must"

# setup and hold slack of the changed registers on the base's final database and on the revision's
zt-slack: $(ZT_ECO_RESULTS)/6_final.gds
	$(ZT_ORFS_ROUTE) run RUN_SCRIPT=eco/zt_slack.tcl RUN_LOG_NAME_STEM=zt_slack_base ZT_SLACK_RESULTS=$(RESULTS)
	$(ZT_ORFS_ROUTE) run RUN_SCRIPT=eco/zt_slack.tcl RUN_LOG_NAME_STEM=zt_slack ZT_SLACK_RESULTS=$(ZT_ECO_RESULTS)

.DEFAULT_GOAL := $(ZT_DEFAULT_GOAL)
