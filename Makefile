THREADS ?= 8
TOP := edenton_mds
# The sign-off configuration of the 1 GHz speed grade, release 2.0.
CONFIG := edenton_mds_1ghz
BUILD := build/flow
SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PARAMS ?=
PERIOD_PS := 1000

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
ODB_SCRIPT := openroad -python -no_splash -exit -threads $(THREADS)
STAMP := python3 flow/stamp.py
LOGS := $(BUILD)/logs

export FLOW_HOME THREADS
export FLOW_BUILD := $(BUILD)
export TMPDIR := /tmp
# Stages that save a picture run the GUI without a display.
export QT_QPA_PLATFORM := offscreen

.DELETE_ON_ERROR:
.PHONY: synth trial-synth floorplan gpl place reports image early check-floorplan check-floorplan-fault \
  check-floorplan-edge ci FORCE

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/stamp/synth: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/config.tcl $(SOURCES) =$(PARAMS)

$(BUILD)/synth.v: $(BUILD)/stamp/synth
	@mkdir -p $(LOGS)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(BUILD) SYNTH_PERIOD_PS=$(PERIOD_PS) SYNTH_PARAMS="$(PARAMS)" \
	  SYNTH_SOURCES="$(SOURCES)" yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl > /dev/null
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(BUILD)/synth_stat.txt

# Trial synthesis at each pattern size, counted only.
PATTERN_SIZES := 2 3 4
trial-synth:
	@mkdir -p $(BUILD)/trial
	@for bits in $(PATTERN_SIZES); do \
	  SYNTH_TOP=$(TOP) SYNTH_OUT=$(BUILD)/trial/pattern_bits_$$bits SYNTH_PERIOD_PS=$(PERIOD_PS) \
	    SYNTH_PARAMS="PATTERN_BITS=$$bits" SYNTH_SOURCES="$(SOURCES)" \
	    yosys -q -l $(BUILD)/trial/pattern_bits_$$bits.log -c flow/synth.tcl > /dev/null || exit 1; \
	done
	@python3 flow/trial_counts.py $(addprefix $(BUILD)/trial/pattern_bits_,$(PATTERN_SIZES)) | tee $(BUILD)/trial/counts.txt

# An SDC name that matches nothing is only a warning in OpenSTA, so the flow stops on it here.
no_missing_objects = ! grep -E "STA-[0-9]+\].* not found" $(1) || (echo "$(1): the SDC names an object that does not exist"; false)

# STAGES
# Each stage reads the database of the one before and writes its own. A stage runs again only
# when the hash of its scripts, or of an earlier stage's inputs, has changed.
$(BUILD)/stamp/1_floorplan: $(BUILD)/stamp/synth FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/config.tcl
$(BUILD)/stamp/2_scan: $(BUILD)/stamp/1_floorplan FORCE
	@$(STAMP) $@ $< flow/scan.py
$(BUILD)/stamp/3_macros: $(BUILD)/stamp/2_scan FORCE
	@$(STAMP) $@ $< flow/macros.py
$(BUILD)/stamp/4_pins: $(BUILD)/stamp/3_macros FORCE
	@$(STAMP) $@ $< flow/pins.py
$(BUILD)/stamp/5_grid: $(BUILD)/stamp/4_pins FORCE
	@$(STAMP) $@ $< flow/grid.tcl
$(BUILD)/stamp/6_rules: $(BUILD)/stamp/5_grid FORCE
	@$(STAMP) $@ $< flow/rules.py
$(BUILD)/stamp/7_gpl: $(BUILD)/stamp/6_rules FORCE
	@$(STAMP) $@ $< flow/gpl.tcl flow/timing_setup.tcl flow/padding.tcl constraints/func.sdc
$(BUILD)/stamp/8_place: $(BUILD)/stamp/7_gpl FORCE
	@$(STAMP) $@ $< flow/place.tcl

$(BUILD)/1_floorplan.odb: $(BUILD)/stamp/1_floorplan | $(BUILD)/synth.v
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/1_floorplan.log flow/floorplan.tcl > /dev/null
	@grep "^floorplan:" $(LOGS)/1_floorplan.log

$(BUILD)/2_scan.odb: $(BUILD)/stamp/2_scan | $(BUILD)/1_floorplan.odb
	$(ODB_SCRIPT) flow/scan.py $(BUILD)/1_floorplan.odb $@ > $(LOGS)/2_scan.log 2>&1 || (tail $(LOGS)/2_scan.log; false)
	@grep "^scan:" $(LOGS)/2_scan.log

$(BUILD)/3_macros.odb: $(BUILD)/stamp/3_macros | $(BUILD)/2_scan.odb
	$(ODB_SCRIPT) flow/macros.py $(BUILD)/2_scan.odb $@ > $(LOGS)/3_macros.log 2>&1 || (tail $(LOGS)/3_macros.log; false)
	@grep "^macros:" $(LOGS)/3_macros.log

$(BUILD)/4_pins.odb: $(BUILD)/stamp/4_pins | $(BUILD)/3_macros.odb
	$(ODB_SCRIPT) flow/pins.py $(BUILD)/3_macros.odb $@ > $(LOGS)/4_pins.log 2>&1 || (tail $(LOGS)/4_pins.log; false)
	@grep "^pins:" $(LOGS)/4_pins.log

$(BUILD)/5_grid.odb: $(BUILD)/stamp/5_grid | $(BUILD)/4_pins.odb
	$(OPENROAD) -log $(LOGS)/5_grid.log flow/grid.tcl > /dev/null

$(BUILD)/6_rules.odb: $(BUILD)/stamp/6_rules | $(BUILD)/5_grid.odb
	$(ODB_SCRIPT) flow/rules.py $(BUILD)/5_grid.odb $@ > $(LOGS)/6_rules.log 2>&1 || (tail $(LOGS)/6_rules.log; false)
	@grep "^rules:" $(LOGS)/6_rules.log

$(BUILD)/7_gpl.odb: $(BUILD)/stamp/7_gpl | $(BUILD)/6_rules.odb
	FLOW_SDC=constraints/func.sdc $(OPENROAD) -log $(LOGS)/7_gpl.log flow/gpl.tcl > /dev/null
	@$(call no_missing_objects,$(LOGS)/7_gpl.log)

$(BUILD)/8_place.odb: $(BUILD)/stamp/8_place | $(BUILD)/7_gpl.odb
	FLOW_SDC=constraints/func.sdc $(OPENROAD) -log $(LOGS)/8_place.log flow/place.tcl > /dev/null

# REPORTS
$(BUILD)/reports/%_func.summary.rpt $(BUILD)/reports/%_shift.summary.rpt: $(BUILD)/%.odb flow/report.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(BUILD)/reports
	for mode in func shift; do \
	  FLOW_STAGE=$* FLOW_MODE=$$mode FLOW_SDC=constraints/$$mode.sdc \
	    $(OPENROAD) -log $(LOGS)/$*_report_$$mode.log flow/report.tcl > /dev/null || exit 1; \
	  $(call no_missing_objects,$(LOGS)/$*_report_$$mode.log) || exit 1; \
	done
	@cat $(BUILD)/reports/$*_func.summary.rpt $(BUILD)/reports/$*_shift.summary.rpt

$(BUILD)/8_place.png: $(BUILD)/8_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=8_place openroad -no_init -no_splash -gui -log $(LOGS)/image.log flow/image.tcl > /dev/null 2>&1 < /dev/null

# TARGETS
floorplan: $(BUILD)/6_rules.odb
gpl: $(BUILD)/7_gpl.odb
place: $(BUILD)/8_place.odb reports image
reports: $(BUILD)/reports/8_place_func.summary.rpt
image: $(BUILD)/8_place.png

PLACED ?= $(BUILD)/8_place.odb
early: $(PLACED)
	signoff run signoff/$(CONFIG).toml --early $(PLACED) -j $(THREADS)

check-floorplan: $(PLACED)
	$(ODB_SCRIPT) scripts/check_floorplan.py $(PLACED)

# The check must fail on a damaged copy of the placed database, item by item.
FAULT_ITEMS := macros/u_delay_line/pins pins/sides halos reserved/M6/tracks reserved/M7/shapes layers/signal \
  macros/overlap supply/connected pins/release
check-floorplan-fault: $(PLACED) check-floorplan-edge
	@mkdir -p $(BUILD)/cases $(LOGS)
	$(ODB_SCRIPT) tests/cases/floorplan_faults.py $(PLACED) $(BUILD)/cases/faulty.odb > $(LOGS)/faults.log 2>&1 || (tail $(LOGS)/faults.log; false)
	@if $(ODB_SCRIPT) scripts/check_floorplan.py $(BUILD)/cases/faulty.odb tests/cases/floorplan_layers_m8.tcl \
	  > $(BUILD)/cases/check_faulty.txt 2>&1; then echo "check_floorplan passed a faulty database"; exit 1; fi
	@for item in $(FAULT_ITEMS); do \
	  grep -q "^FAIL $$item:" $(BUILD)/cases/check_faulty.txt || { echo "missed: $$item"; exit 1; }; \
	done
	@grep -q "^FAIL pins/release: .* first core_clk at " $(BUILD)/cases/check_faulty.txt || \
	  { echo "check_floorplan missed the moved core_clk pin"; exit 1; }
	@grep -E "^(FAIL|FLOORPLAN)" $(BUILD)/cases/check_faulty.txt

# At the core that synthesis gave before the freeze (149.418 x 238.950 um), make_tracks ends the M6
# grid one track short, and that track is a reserved one 6 nm inside the die edge. The case builds
# this floorplan through the rules stage, which must block the track, then removes the obstruction,
# and the check must find exactly that track open.
EDGE := $(BUILD)/cases/edge
EDGE_LOG := $(EDGE)/stages.log
check-floorplan-edge: $(BUILD)/synth.v
	@mkdir -p $(EDGE)
	@ln -sf $(abspath $(BUILD)/synth.v) $(EDGE)/synth.v
	FLOW_BUILD=$(EDGE) $(OPENROAD) -log $(EDGE)/1_floorplan.log tests/cases/floorplan_edge.tcl > /dev/null
	( $(ODB_SCRIPT) flow/scan.py $(EDGE)/1_floorplan.odb $(EDGE)/2_scan.odb && \
	  $(ODB_SCRIPT) flow/macros.py $(EDGE)/2_scan.odb $(EDGE)/3_macros.odb && \
	  $(ODB_SCRIPT) flow/pins.py $(EDGE)/3_macros.odb $(EDGE)/4_pins.odb && \
	  FLOW_BUILD=$(EDGE) $(OPENROAD) flow/grid.tcl && \
	  $(ODB_SCRIPT) flow/rules.py $(EDGE)/5_grid.odb $(EDGE)/6_rules.odb && \
	  $(ODB_SCRIPT) tests/cases/floorplan_edge_fault.py $(EDGE)/6_rules.odb $(EDGE)/faulty.odb ) \
	  > $(EDGE_LOG) 2>&1 || (tail -3 $(EDGE_LOG); false)
	@grep -E "^(rules|edge):" $(EDGE_LOG)
	@$(ODB_SCRIPT) scripts/check_floorplan.py $(EDGE)/faulty.odb > $(EDGE)/check_faulty.txt 2>&1 || true
	@grep -E "^(PASS|FAIL) reserved/" $(EDGE)/check_faulty.txt
	@grep -q "^FAIL reserved/M6/obstructions: 941 of 942 " $(EDGE)/check_faulty.txt || \
	  { echo "check_floorplan missed the open M6 track"; exit 1; }
	@test "$$(grep -c -E '^PASS reserved/(M6/(tracks|shapes)|M7/)' $(EDGE)/check_faulty.txt)" = 5 || \
	  { echo "check_floorplan failed a reserved item that the case left intact"; exit 1; }

include flow/backend.mk

# BENCH AT 1.111 NS
# One locked case overruns its schedule at the grade's 0.999 ns, so coverage, mutants and gate
# simulation of the same RTL also run with the bench at 1.111 ns, where every case runs.
BENCH_SLOW := build/bench1111
.PHONY: bench-slow
$(BENCH_SLOW)/design.json: design.json scripts/bench_design.py
	@mkdir -p $(BENCH_SLOW)
	python3 scripts/bench_design.py 1.111 > $@

bench-slow: $(BENCH_SLOW)/design.json
	signoff run signoff/$(CONFIG)_bench1111.toml --only design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/ci_bench1111

# EXTRA BENCH
# The cases of the mends in 281b8f4, of the minimum core reset in mid-sector and of a map row read
# after an overflow are run by the locked testbench at the design's period and at 1.111 ns, with
# the RTL's assertions compiled in.
# Verilator prints its own lines after the bench's verdict, so those are dropped before the last
# line is read. SOURCES can name other RTL to show that the cases fail on it.
BENCH_EXTRA := build/bench_extra
BENCH_EXTRA_CASES ?= profile_loads sector_counts refused_reset window_reset overflow_row
BENCH_EXTRA_PERIODS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') 1.111
BENCH_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv \
  tb/models/fakeregfile_64x64.sv scripts/icg_model.v
.PHONY: bench-extra
bench-extra:
	@test "$(words $(BENCH_EXTRA_PERIODS))" = 2 || { echo "bench-extra: design.json gives no core clock period"; exit 1; }
	@rm -rf $(BENCH_EXTRA) && mkdir -p $(BENCH_EXTRA)
	verilator --binary --timing --assert -Wno-fatal -j $(THREADS) --top-module edenton_mds_tb -Mdir $(BENCH_EXTRA)/obj \
	  $(SOURCES) $(BENCH_MODELS) tb/edenton_mds_tb.sv > $(BENCH_EXTRA)/build.log 2>&1 || (tail $(BENCH_EXTRA)/build.log; false)
	@failed=0; for name in $(BENCH_EXTRA_CASES); do for period in $(BENCH_EXTRA_PERIODS); do \
	  log=$(BENCH_EXTRA)/$$name-$$period.log; \
	  $(BENCH_EXTRA)/obj/Vedenton_mds_tb +test=$$name +period_ns=$$period > $$log 2>&1; \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  echo "$$name at $$period ns: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || { grep -m 3 "^BENCH FAIL" $$log; failed=$$((failed + 1)); }; \
	done; done; \
	[ $$failed = 0 ] || { echo "bench-extra: $$failed runs failed"; exit 1; }

# MAP BENCH
# The unit bench of the defect map control, with the map SRAM's model and the RTL's assertions
# compiled in. MAP_RTL can name another map control to show that the bench fails on it, and
# MAP_ASSERT=--no-assert leaves the RTL's assertions out, so that the bench's own checks are seen.
BENCH_MAP := build/bench_map
MAP_RTL ?= rtl/mds_defect_map.sv
MAP_ASSERT ?= --assert
.PHONY: bench-map
bench-map:
	@rm -rf $(BENCH_MAP) && mkdir -p $(BENCH_MAP)
	verilator --binary --timing $(MAP_ASSERT) -Wno-fatal -j $(THREADS) --top-module mds_defect_map_tb -Mdir $(BENCH_MAP)/obj \
	  $(MAP_RTL) rtl/mds_sram_2048x39.sv tb/models/fakeram7_2048x39.sv tb/mds_defect_map_tb.sv \
	  > $(BENCH_MAP)/build.log 2>&1 || (tail $(BENCH_MAP)/build.log; false)
	@$(BENCH_MAP)/obj/Vmds_defect_map_tb > $(BENCH_MAP)/run.log 2>&1; \
	  grep "^map bench\|^MAP BENCH ERROR" $(BENCH_MAP)/run.log | head -n 40; \
	  last=$$(grep -v "^- " $(BENCH_MAP)/run.log | tail -n 1); echo "$$last"; \
	  [ "$$last" = "MAP BENCH PASS" ] || { echo "bench-map: failed"; exit 1; }

# CI
# The landing check: model tests, the bench with coverage and mutants, the flow through
# placement with its reports, sign-off's early check, our floorplan and four-state checks, and
# the function checks with the bench at 1.111 ns, the extra cases at both periods, and the unit
# bench of the defect map control.
ci:
	/usr/bin/python3 -m pytest -q model/test_model.py
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_function
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-fault
	scripts/xcheck
	$(MAKE) bench-slow
	$(MAKE) bench-extra
	$(MAKE) bench-map
	@echo "ci: 9 passed, 0 failed"

# OWN CHECKS
# The targets that sign-off does not measure, on the final database unless told otherwise.
CHECKS_DB ?= $(BUILD)/final.odb
.PHONY: checks check-vt check-x check-x-netlist check-rules check-clocks check-idle-power check-scan check-cases check-idle-case \
  check-handoff-case signoff
# The rule report runs after the idle-power check, whose measured ratio it shows.
checks: check-vt check-x check-x-netlist check-clocks check-idle-power check-rules check-scan bench-map
check-vt: $(CHECKS_DB)
	$(ODB_SCRIPT) scripts/vt_mix.py $(CHECKS_DB)
check-x:
	scripts/xcheck
check-x-netlist: $(BUILD)/synth.v
	scripts/xcheck $(BUILD)/synth.v
check-rules: $(CHECKS_DB)
	$(ODB_SCRIPT) scripts/rule_report.py $(CHECKS_DB)
check-clocks: $(CHECKS_DB)
	for mode in func shift; do for corner in slow fast; do \
	  CHECK_DB=$(CHECKS_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done; done
check-idle-power: $(CHECKS_DB)
	scripts/idle_power $(CHECKS_DB)
check-scan: $(CHECKS_DB)
	scripts/scan_shift $(CHECKS_DB)

# Each check must fail on its own bad input.
check-cases:
	$(ODB_SCRIPT) tests/cases/checks/make_databases.py build/checks/databases
	! $(ODB_SCRIPT) scripts/vt_mix.py tests/cases/checks/vt_mix_slvt.v
	! scripts/xcheck tests/cases/checks/xcheck_unreset.v
	scripts/check_lef.py tests/cases/checks/lef_open.lef
	! scripts/check_lef.py tests/cases/checks/lef_covered.lef
	! scripts/check_lef.py tests/cases/checks/lef_pin_covered.lef
	! scripts/check_lef.py tests/cases/checks/lef_pin_crowded.lef
	! scripts/check_lef.py tests/cases/checks/lef_no_supply.lef
	$(ODB_SCRIPT) scripts/rule_report.py build/checks/databases/clean.odb
	for case in bad_tracks bad_trunk bad_padding bad_spacing; do \
	  ! $(ODB_SCRIPT) scripts/rule_report.py build/checks/databases/$$case.odb || exit 1; done
	$(ODB_SCRIPT) scripts/route_check.py $(foreach db,clean clean clean,build/checks/databases/$(db).odb)
	! $(ODB_SCRIPT) scripts/route_check.py $(foreach db,clean clean bad_trunk,build/checks/databases/$(db).odb)
	! $(ODB_SCRIPT) scripts/route_check.py $(foreach db,clean moved_leaf clean,build/checks/databases/$(db).odb)
	! $(ODB_SCRIPT) scripts/route_check.py $(foreach db,unrouted unrouted unrouted,build/checks/databases/$(db).odb)
	! CHECK_DB=build/checks/databases/no_clock_tree.odb CHECK_MODE=func CHECK_CORNER=slow $(OPENROAD) scripts/clock_report.tcl
	scripts/scan_shift tests/cases/checks/scan_small.v
	! scripts/scan_shift tests/cases/checks/scan_broken.v
	! scripts/scan_shift tests/cases/checks/scan_enable_low.v

# About 50 minutes: the idle share must fail with every clock gate held open.
check-idle-case: $(BUILD)/synth.v
	@mkdir -p build/checks
	sed -f tests/cases/checks/idle_ungated.sed $(BUILD)/synth.v > build/checks/synth_ungated.v
	! scripts/idle_power build/checks/synth_ungated.v build/checks/idle_power_ungated

# About two minutes, on a built hand-off folder: the plain OpenSTA check must fail when the port
# delays of the stand-alone SDC count from the ideal clock instead of the reference register, and
# when the shift SDC holds scan_en at the port, which leaves the registers behind clock gates untimed.
HANDOFF_CASE := build/checks/handoff_case
check-handoff-case:
	rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)/sdc
	for item in edenton_mds.v liberty spef; do ln -s $(abspath $(HANDOFF))/$$item $(HANDOFF_CASE)/$$item; done
	sed -f tests/cases/checks/handoff_ideal_reference.sed $(HANDOFF)/sdc/func_slow.sdc > $(HANDOFF_CASE)/sdc/func_slow.sdc
	! grep -q reference_pin $(HANDOFF_CASE)/sdc/func_slow.sdc
	HANDOFF_DIR=$(HANDOFF_CASE) HANDOFF_MODE=func HANDOFF_EXPECT=$(HANDOFF_SDC)/func_slow_write.slack.rpt \
	  sta -no_init -no_splash -exit scripts/handoff_sta.tcl > $(HANDOFF_CASE)/sta.log 2>&1
	grep "^handoff_sta:" $(HANDOFF_CASE)/sta.log
	grep -q "^handoff_sta: FAIL" $(HANDOFF_CASE)/sta.log
	sed -f tests/cases/checks/handoff_port_scan_en.sed $(HANDOFF)/sdc/shift_slow.sdc > $(HANDOFF_CASE)/sdc/shift_slow.sdc
	grep -q "get_ports scan_en\]$$" $(HANDOFF_CASE)/sdc/shift_slow.sdc
	HANDOFF_DIR=$(HANDOFF_CASE) HANDOFF_MODE=shift HANDOFF_EXPECT=$(HANDOFF_SDC)/shift_slow_write.slack.rpt \
	  sta -no_init -no_splash -exit scripts/handoff_sta.tcl > $(HANDOFF_CASE)/sta_shift.log 2>&1
	grep "^handoff_sta:" $(HANDOFF_CASE)/sta_shift.log
	grep -q "^handoff_sta: FAIL, shift leaves [1-9][0-9]* endpoints unconstrained" $(HANDOFF_CASE)/sta_shift.log

# SIGN-OFF
# Everything from the checkout to GDS and views, then the sign-off command with our own checks
# beside it. Make runs a recipe line that holds $(MAKE) even under -n, so the sign-off and the
# checks run from a script of their own, and a dry run only prints it. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
signoff: $(BENCH_SLOW)/design.json
	$(MAKE) final gds views
	flow/signoff.sh $(BUILD) $(THREADS) $(SIGNOFF_ARGS)

# HAND-OFF
# One folder for the chip team, built from the final database, its views and the last sign-off run.
HANDOFF ?= build/handoff
HANDOFF_SDC := $(BUILD)/handoff_sdc
HANDOFF_MODES := func shift
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SDC)/$(mode)_$(corner).sdc))
HANDOFF_SDC_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/$(mode)_slow_check.slack.rpt)
HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/edenton_mds_$(corner).spef)
CHECKS_OUT ?= build/checks
HANDOFF_SIGNOFF ?= build/signoff/$(CONFIG)
IDLE_RESULT := $(CHECKS_OUT)/idle_power/result.txt
.PHONY: handoff

# The stand-alone SDC of each mode and corner, and the slack it gives beside the project's.
$(HANDOFF_SDC)/func_%.sdc: $(VIEWS)/edenton_mds_%.spef flow/standalone_sdc.tcl constraints/func.sdc
	FLOW_CORNER=$* FLOW_MODE=func FLOW_SDC_ROLE=write $(OPENROAD) -log $(LOGS)/standalone_func_$*.log flow/standalone_sdc.tcl > /dev/null
	@$(call no_missing_objects,$(LOGS)/standalone_func_$*.log)

$(HANDOFF_SDC)/shift_%.sdc: $(VIEWS)/edenton_mds_%.spef flow/standalone_sdc.tcl constraints/shift.sdc
	FLOW_CORNER=$* FLOW_MODE=shift FLOW_SDC_ROLE=write $(OPENROAD) -log $(LOGS)/standalone_shift_$*.log flow/standalone_sdc.tcl > /dev/null
	@$(call no_missing_objects,$(LOGS)/standalone_shift_$*.log)

# The stand-alone SDC must give the project SDC's slack, endpoint by endpoint.
$(HANDOFF_SDC)/%_slow_check.slack.rpt: $(HANDOFF_SDC)/%_slow.sdc
	FLOW_CORNER=slow FLOW_MODE=$* FLOW_SDC_ROLE=check $(OPENROAD) -log $(LOGS)/standalone_$*_check.log flow/standalone_sdc.tcl > /dev/null
	@$(call no_missing_objects,$(LOGS)/standalone_$*_check.log)
	cmp $(HANDOFF_SDC)/$*_slow_write.slack.rpt $@ || (echo "$*: the stand-alone SDC gives other slack than constraints/$*.sdc"; false)

# The full rule report. A failing rule still writes it, with its verdict at the end.
RULE_REPORT ?= $(CHECKS_OUT)/rule_report.txt
$(RULE_REPORT): $(BUILD)/final.odb scripts/rule_report.py $(wildcard $(IDLE_RESULT))
	@mkdir -p $(CHECKS_OUT)
	rm -f $@
	$(ODB_SCRIPT) scripts/rule_report.py --out $@ $(BUILD)/final.odb > $(LOGS)/rule_report.log 2>&1 \
	  || test -s $@ || (tail $(LOGS)/rule_report.log; false)
	@grep "^Verdict" $@

# The folder is timed once more in plain OpenSTA, from its own files and the kit's Liberty only.
handoff: final gds views $(HANDOFF_SPEF) $(HANDOFF_SDC_FILES) $(HANDOFF_SDC_CHECKS) $(RULE_REPORT)
	scripts/check_lef.py $(VIEWS)/edenton_mds.lef
	python3 scripts/handoff.py --flow $(BUILD) --signoff $(HANDOFF_SIGNOFF) --rules $(RULE_REPORT) --out $(HANDOFF) \
	  --config signoff/$(CONFIG).toml
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_EXPECT=$(HANDOFF_SDC)/$${mode}_slow_write.slack.rpt \
	    sta -no_init -no_splash -exit scripts/handoff_sta.tcl > $(LOGS)/handoff_sta_$$mode.log 2>&1; \
	  grep "^handoff_sta:" $(LOGS)/handoff_sta_$$mode.log; \
	  grep -q "^handoff_sta: PASS" $(LOGS)/handoff_sta_$$mode.log || exit 1; \
	done
	@ls -R $(HANDOFF)
