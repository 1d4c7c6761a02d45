# RELEASE 1.1 ECO
# The ECO starts from release 1.0's final database as the unchanged flow builds it in build/flow,
# and writes its own stages to build/eco. The patched RTL is synthesized there by the same rule
# as release 1.0's, and the later ECO steps run in a make of their own with BUILD=build/eco.
ECO := build/eco
RELEASE := build/flow
RELEASE_STAGE := 14_eco
ECO_STAGE := 2_eco
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))')
ECO_MAKE = $(MAKE) BUILD=$(ECO) FINAL_STAGE=$(ECO_STAGE) SOURCES="$(ECO_RTL)"

.PHONY: eco-synth eco-release eco-layout eco-final eco-checks

eco-synth: eco-src
	$(ECO_MAKE) $(ECO)/synth.v

# NETLIST EDITS
$(ECO)/stamp/cones: FORCE
	@$(STAMP) $@ $(RELEASE)/stamp/13_final flow/eco.tcl flow/clock_leaves.tcl $(RELEASE)/synth.v $(ECO)/synth.v \
	  eco/cones.py eco/netlist.py

$(ECO)/cones.tcl: $(ECO)/stamp/cones
	@mkdir -p $(ECO)/reports $(ECO)/logs
	$(ODB_SCRIPT) eco/cones.py $(RELEASE)/final.odb $(RELEASE)/synth.v $(ECO)/synth.v $@ $(ECO)/reports/cones.txt \
	  > $(ECO)/logs/cones.log 2>&1 || (tail $(ECO)/logs/cones.log; false)
	@grep "^cones:" $(ECO)/logs/cones.log

# PLACE AND ROUTE
$(ECO)/stamp/1_eco: $(ECO)/stamp/cones FORCE
	@$(STAMP) $@ $< eco/route.tcl flow/timing_setup.tcl flow/padding.tcl constraints/func.sdc

$(ECO)/1_eco.odb: $(ECO)/stamp/1_eco | $(ECO)/cones.tcl
	ECO_START=$(RELEASE)/final.odb ECO_SPEF=$(RELEASE)/$(RELEASE_STAGE).spef FLOW_BUILD=$(ECO) \
	  FLOW_SDC=constraints/func.sdc $(OPENROAD) -log $(ECO)/logs/1_eco.log eco/route.tcl \
	  > $(ECO)/logs/1_eco.out 2>&1 || (tail -3 $(ECO)/logs/1_eco.out; false)
	@grep "^eco:" $(ECO)/logs/1_eco.log

# REPAIR
$(ECO)/stamp/2_eco: $(ECO)/stamp/1_eco FORCE
	@$(STAMP) $@ $< eco/repair.tcl flow/extract.tcl

$(ECO)/1_eco.spef: $(ECO)/stamp/2_eco | $(ECO)/1_eco.odb
	FLOW_BUILD=$(ECO) FLOW_STAGE=1_eco $(OPENROAD) -log $(ECO)/logs/1_extract.log flow/extract.tcl > /dev/null
	@grep "^extract:" $(ECO)/logs/1_extract.log

$(ECO)/2_eco.odb: $(ECO)/stamp/2_eco | $(ECO)/1_eco.spef
	FLOW_BUILD=$(ECO) FLOW_SDC=constraints/func.sdc FLOW_ECO_FROM=1_eco FLOW_ECO_TO=2_eco \
	  $(OPENROAD) -log $(ECO)/logs/2_eco.log eco/repair.tcl \
	  > $(ECO)/logs/2_eco.out 2>&1 || (tail -3 $(ECO)/logs/2_eco.out; false)
	@grep "^eco:" $(ECO)/logs/2_eco.log

# TARGETS
# Release 1.0 is built first, with the parasitics that the ECO reads, then the ECO database, its
# GDS and its views.
# Each step is a prerequisite of the next, so the list of patched sources is read only after
# eco-src has written it.
eco-release:
	$(MAKE) final $(RELEASE)/$(RELEASE_STAGE).spef

eco-layout: eco-release eco-synth
	$(ECO_MAKE) $(ECO)/$(ECO_STAGE).odb

eco-final: eco-layout
	$(ECO_MAKE) final gds views

# Our own checks on the ECO database, with the patched RTL and bench where they read the RTL.
eco-checks:
	$(ECO_MAKE) -k checks CHECKS_DB=$(ECO)/final.odb CHECKS_OUT=build/checks_eco CHECKS_DESIGN=$(ECO)/design.json

# The release 1.1 hand-off folder, from the ECO database, its views, its sign-off run and its checks.
.PHONY: handoff-eco
handoff-eco:
	$(ECO_MAKE) handoff HANDOFF=build/handoff_eco HANDOFF_SIGNOFF=build/signoff/$(TOP)_eco CHECKS_OUT=build/checks_eco

# The ECO's cells highlighted over the routed block.
$(ECO)/eco_cells.jpg: $(ECO)/final.odb eco/image.tcl
	QT_QPA_PLATFORM=offscreen ECO_IMAGE_DB=$(ECO)/final.odb ECO_IMAGE_OUT=$@ openroad -no_init -no_splash -gui \
	  -log $(ECO)/logs/eco_image.log eco/image.tcl > /dev/null 2>&1 < /dev/null
