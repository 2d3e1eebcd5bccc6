ZT = build/zt
ZT_JOBS ?= 3

# an included file must not take the default goal from the main Makefile
ZT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: zt-rtl zt-cases zt-bench

# revision 1 is the frozen tree with the patches of eco/, copied part by part:
# $(1) part, $(2) its sources
define zt_part
$(ZT)/stamps/$(1): $(shell find $(2) -type f -not -path '*/__pycache__/*' -not -name '*.pyc') eco/$(1).patch
	rm -rf $(addprefix $(ZT)/,$(2))
	mkdir -p $(ZT)/stamps $(dir $(ZT)/$(2))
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

.DEFAULT_GOAL := $(ZT_DEFAULT_GOAL)
