FINAL_STAGE ?= 16_eco
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow fast
export QT_QPA_PLATFORM := offscreen
PLATFORM_LIST = $(shell echo 'source flow/config.tcl; puts $(1)' | tclsh)

.PHONY: stitch cts grt trunk route final gds views eco

# BACK-END STAGES
$(BUILD)/stamp/9_stitch: $(BUILD)/stamp/8_place FORCE
	@$(STAMP) $@ $< flow/stitch.py
$(BUILD)/stamp/10_cts: $(BUILD)/stamp/9_stitch FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/clock_leaves.tcl flow/timing_setup.tcl flow/padding.tcl constraints/func.sdc
$(BUILD)/stamp/11_grt: $(BUILD)/stamp/10_cts FORCE
	@$(STAMP) $@ $< flow/grt.tcl
$(BUILD)/stamp/11_trunk: $(BUILD)/stamp/11_grt FORCE
	@$(STAMP) $@ $< flow/trunk.py
$(BUILD)/stamp/12_route: $(BUILD)/stamp/11_trunk FORCE
	@$(STAMP) $@ $< flow/drt.py flow/route_hold.py flow/drt.tcl
$(BUILD)/stamp/13_final: $(BUILD)/stamp/12_route FORCE
	@$(STAMP) $@ $< flow/finish.tcl

$(BUILD)/9_stitch.odb: $(BUILD)/stamp/9_stitch | $(BUILD)/8_place.odb
	$(ODB_SCRIPT) flow/stitch.py $(BUILD)/8_place.odb $@ $(BUILD)/scan_chains.txt > $(LOGS)/9_stitch.log 2>&1 || (tail $(LOGS)/9_stitch.log; false)
	@grep "^stitch:" $(LOGS)/9_stitch.log

$(BUILD)/10_cts.odb: $(BUILD)/stamp/10_cts | $(BUILD)/9_stitch.odb
	FLOW_SDC=constraints/func.sdc $(OPENROAD) -log $(LOGS)/10_cts.log flow/cts.tcl > /dev/null
	@$(call no_missing_objects,$(LOGS)/10_cts.log)

$(BUILD)/11_grt.odb: $(BUILD)/stamp/11_grt | $(BUILD)/10_cts.odb
	FLOW_SDC=constraints/func.sdc $(OPENROAD) -log $(LOGS)/11_grt.log flow/grt.tcl > /dev/null

$(BUILD)/11_trunk.odb: $(BUILD)/stamp/11_trunk | $(BUILD)/11_grt.odb
	$(ODB_SCRIPT) flow/trunk.py $(BUILD)/11_grt.odb $@ > $(LOGS)/11_trunk.log 2>&1 || (tail $(LOGS)/11_trunk.log; false)
	@grep "^trunk:" $(LOGS)/11_trunk.log

$(BUILD)/12_route.odb: $(BUILD)/stamp/12_route | $(BUILD)/11_trunk.odb
	$(ODB_SCRIPT) flow/drt.py > $(LOGS)/12_route.log 2>&1 || (tail $(LOGS)/12_route.log; false)
	$(OPENROAD) -log $(LOGS)/12_route_report.log flow/drt.tcl > /dev/null
	@grep -h "^drt:" $(LOGS)/12_route.log $(LOGS)/12_route_report.log

$(BUILD)/13_final.odb: $(BUILD)/stamp/13_final | $(BUILD)/12_route.odb
	$(OPENROAD) -log $(LOGS)/13_final.log flow/finish.tcl > /dev/null
	@grep "^finish:" $(LOGS)/13_final.log

# Each ECO round reads the parasitics of the database before it, extracted in a session of their
# own. The second round takes what the first round's routing moved.
$(BUILD)/13_final.spef: $(BUILD)/13_final.odb flow/extract.tcl
	FLOW_STAGE=13_final $(OPENROAD) -log $(LOGS)/13_extract.log flow/extract.tcl > /dev/null
	@grep "^extract:" $(LOGS)/13_extract.log

$(BUILD)/14_eco.odb: $(BUILD)/13_final.odb $(BUILD)/13_final.spef flow/eco.tcl flow/clock_leaves.tcl
	FLOW_SDC=constraints/func.sdc FLOW_ECO_FROM=13_final FLOW_ECO_TO=14_eco \
	  $(OPENROAD) -log $(LOGS)/14_eco.log flow/eco.tcl > /dev/null
	@grep "^eco:" $(LOGS)/14_eco.log

$(BUILD)/14_eco.spef: $(BUILD)/14_eco.odb flow/extract.tcl
	FLOW_STAGE=14_eco $(OPENROAD) -log $(LOGS)/14_extract.log flow/extract.tcl > /dev/null
	@grep "^extract:" $(LOGS)/14_extract.log

$(BUILD)/15_eco.odb: $(BUILD)/14_eco.odb $(BUILD)/14_eco.spef flow/eco.tcl
	FLOW_SDC=constraints/func.sdc FLOW_ECO_FROM=14_eco FLOW_ECO_TO=15_eco \
	  $(OPENROAD) -log $(LOGS)/15_eco.log flow/eco.tcl > /dev/null
	@grep "^eco:" $(LOGS)/15_eco.log

$(BUILD)/15_eco.spef: $(BUILD)/15_eco.odb flow/extract.tcl
	FLOW_STAGE=15_eco $(OPENROAD) -log $(LOGS)/15_extract.log flow/extract.tcl > /dev/null
	@grep "^extract:" $(LOGS)/15_extract.log

$(BUILD)/16_eco.odb: $(BUILD)/15_eco.odb $(BUILD)/15_eco.spef flow/eco.tcl
	FLOW_SDC=constraints/func.sdc FLOW_ECO_FROM=15_eco FLOW_ECO_TO=16_eco \
	  $(OPENROAD) -log $(LOGS)/16_eco.log flow/eco.tcl > /dev/null
	@grep "^eco:" $(LOGS)/16_eco.log

# FINAL DATABASE
# Sign-off reads final.odb and final.gds. They follow FINAL_STAGE, the third ECO round's database
# unless told otherwise. At 1.000 ns the first round's own buffers ended over the slew limit on
# extracted wires (0.4155 ns at SS behind the scan output of a chain in the first 1 GHz release
# run), and only a second round reads their parasitics. In release 2.2's first release run the
# second round split a clock leaf again, and a scan path behind the new buffer, timed on wire-load
# estimates, missed hold by 15.2 ps at FF on extracted wires, so a third round reads the second
# round's parasitics.
$(BUILD)/final.odb: $(BUILD)/$(FINAL_STAGE).odb
	ln -sf $(FINAL_STAGE).odb $@
$(BUILD)/final.def: $(BUILD)/$(FINAL_STAGE).odb
	ln -sf $(FINAL_STAGE).def $@

# GDS
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --out $@ --top $(TOP) \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(call PLATFORM_LIST,[concat $$tech_lef $$cell_lefs $$macro_lefs]) \
	  --gds $(call PLATFORM_LIST,[lmap vt $$vt_flavors {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $$platform_dir [string map {VT {}} $$vt]}]) \
	  > $(LOGS)/gds.log 2>&1 || (tail $(LOGS)/gds.log; false)
	@grep "^gds:" $(LOGS)/gds.log

# VIEWS
# One session for each corner and mode. The functional session extracts the parasitics, and
# the slow one also writes the netlists and the abstract.
$(VIEWS)/timing_func_%.summary.rpt $(VIEWS)/edenton_mds_%.spef: $(BUILD)/final.odb flow/views.tcl constraints/func.sdc
	@mkdir -p $(VIEWS)
	FLOW_CORNER=$* FLOW_MODE=func $(OPENROAD) -log $(LOGS)/views_func_$*.log flow/views.tcl > /dev/null
	@$(call no_missing_objects,$(LOGS)/views_func_$*.log)

$(VIEWS)/timing_shift_%.summary.rpt: $(VIEWS)/edenton_mds_%.spef flow/views.tcl constraints/shift.sdc
	FLOW_CORNER=$* FLOW_MODE=shift $(OPENROAD) -log $(LOGS)/views_shift_$*.log flow/views.tcl > /dev/null
	@$(call no_missing_objects,$(LOGS)/views_shift_$*.log)

$(VIEWS)/edenton_mds_%.lib: $(VIEWS)/edenton_mds_%.spef flow/views.tcl constraints/func.sdc
	FLOW_CORNER=$* FLOW_MODE=model $(OPENROAD) -log $(LOGS)/views_model_$*.log flow/views.tcl > /dev/null

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

# PICTURES
# The tree, global-route and detailed-route stages save their own pictures.
$(BUILD)/%.png: $(BUILD)/%.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=$* openroad -no_init -no_splash -gui -log $(LOGS)/image_$*.log flow/image.tcl > /dev/null 2>&1 < /dev/null

# The core clock trunk alone, over the macros.
$(BUILD)/%_trunk.jpg: $(BUILD)/%.odb flow/trunk_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=$* openroad -no_init -no_splash -gui -log $(LOGS)/trunk_image_$*.log flow/trunk_image.tcl > /dev/null 2>&1 < /dev/null

# TARGETS
stitch: $(BUILD)/9_stitch.odb
cts: $(BUILD)/10_cts.odb
grt: $(BUILD)/11_grt.odb
trunk: $(BUILD)/11_trunk.odb
route: $(BUILD)/12_route.odb
final: $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/$(FINAL_STAGE).png $(BUILD)/$(FINAL_STAGE)_trunk.jpg
gds: $(BUILD)/final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/timing_func_$(corner).summary.rpt \
  $(VIEWS)/timing_shift_$(corner).summary.rpt $(VIEWS)/edenton_mds_$(corner).lib) \
  $(VIEWS)/func.sdc $(VIEWS)/shift.sdc
	@cat $(VIEWS)/timing_*.summary.rpt
eco: $(BUILD)/14_eco.odb
