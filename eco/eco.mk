ZT = build/zt
ZT_JOBS ?= 3

# an included file must not take the default goal from the main Makefile
ZT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: zt-rtl zt-cases zt-bench zt-rev0 zt-estimate FORCE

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

.DEFAULT_GOAL := $(ZT_DEFAULT_GOAL)
