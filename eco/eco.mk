# ECO
# Release 1.0 stays frozen. The ECO builds a copy of its sources with the patches applied and
# its bench cases generated, and a design.json that points into the copy.
ECO := build/eco
ECO_PATCHES := eco/1_bench.patch eco/2_rtl.patch
ECO_SOURCES = $(shell find rtl tb model doc tests/cases -type f -not -path '*/__pycache__/*' | sort) design.json

.PHONY: eco-src eco-bench-before

# A fresh copy in folder $(1) with the patches $(2), then its cases
define eco_copy
rm -rf $(1) && mkdir -p $(1)/tests
cp -r rtl tb model doc design.json $(1)/
cp -r tests/cases $(1)/tests/
for file in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch < $$file || exit 1; done
cd $(1) && python3 model/gen_cases.py
endef

$(ECO)/stamp/src: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk eco/eco_design.py

$(ECO)/design.json: $(ECO)/stamp/src
	$(call eco_copy,$(ECO)/src,$(ECO_PATCHES))
	python3 eco/eco_design.py $(ECO)/src > $@

eco-src: $(ECO)/design.json

# The bench patch alone on the frozen RTL. Its new checks in stats_follow must fail there, so
# the target passes only when sign-off's bench fails on that run and nothing else.
ECO_BEFORE := $(ECO)/before
ECO_BEFORE_OUT := build/signoff/eco_before
ECO_BEFORE_LOG := $(ECO_BEFORE_OUT)/bench/run.test=stats_follow.log

$(ECO)/stamp/before: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) eco/1_bench.patch eco/eco.mk eco/eco_design.py

$(ECO_BEFORE)/design.json: $(ECO)/stamp/before
	$(call eco_copy,$(ECO_BEFORE)/src,eco/1_bench.patch)
	python3 eco/eco_design.py $(ECO_BEFORE)/src --runs stats_follow > $@

eco-bench-before: $(ECO_BEFORE)/design.json
	signoff run signoff/$(TOP)_eco_before.toml --only design,bench -j $(THREADS) --out $(ECO_BEFORE_OUT) \
	  > $(ECO_BEFORE)/signoff.log 2>&1; test $$? = 1 || (cat $(ECO_BEFORE)/signoff.log; false)
	@grep -q "^PASS  design" $(ECO_BEFORE)/signoff.log || (cat $(ECO_BEFORE)/signoff.log; false)
	@grep -m 1 "^BENCH FAIL stats_follow: apb command" $(ECO_BEFORE_LOG) || \
	  (echo "stats_follow did not fail on the frozen RTL"; false)
