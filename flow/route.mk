# Included by the top Makefile after flow/flow.mk: make cts, route, finish, gds, eco, route-picture.
# Each stage starts from the database of the one before and reruns only when the content of what
# it reads has changed. Fill waits for the clock detour check on the routed layout.

PLACE_DEF ?= $(FLOW_BUILD)/place.def
SHIFT_SDC ?= constraints/shift.sdc
FINAL_DIR := $(FLOW_BUILD)/final
ECO_DIR := $(FLOW_BUILD)/eco
ROUTE_COMMON := flow/open_placed.tcl flow/settings/design.tcl flow/settings/cts.tcl tools/tools.mk $(CONSTRAINTS)

export PLACE_DEF SHIFT_SDC

.PHONY: cts route finish gds eco route-picture

# CLOCK TREE
$(FLOW_BUILD)/cts.sum: $(PLACE_DEF) flow-force
	$(call stamp,$@,$(PLACE_DEF) flow/cts.tcl flow/settings/floorplan.tcl $(ROUTE_COMMON))

$(FLOW_BUILD)/cts.def: $(FLOW_BUILD)/cts.sum
	$(call layout,flow/cts.tcl,$(FLOW_BUILD)/cts.log,$@)
	@cat $(FLOW_BUILD)/cts_timing.txt

cts: $(FLOW_BUILD)/cts.def

# ROUTING
$(FLOW_BUILD)/route.sum: $(FLOW_BUILD)/cts.def flow-force
	$(call stamp,$@,$(FLOW_BUILD)/cts.def flow/route.tcl flow/settings/route.tcl $(ROUTE_COMMON))

$(FLOW_BUILD)/route.def: $(FLOW_BUILD)/route.sum
	$(call layout,flow/route.tcl,$(FLOW_BUILD)/route.log,$@)
	@cat $(FLOW_BUILD)/route_timing.txt

route: $(FLOW_BUILD)/route.def

# CLOCK DETOURS
# The routed layout's clock nets are checked before fill. A failed check removes its report, so that
# the next make checks again.
$(FLOW_BUILD)/route_clock_detours.txt: $(FLOW_BUILD)/route.def scripts/clock_detours.tcl flow/settings/design.tcl
	@DEF=$< openroad -exit -no_splash scripts/clock_detours.tcl > $(FLOW_BUILD)/route_clock_detours.log 2>&1; \
	    status=$$?; grep -v '^\[INFO' $(FLOW_BUILD)/route_clock_detours.log > $@; cat $@; \
	    if [ $$status -eq 0 ] && grep -q '^PASS clock_detours' $@; then exit 0; fi; \
	    grep -q '^FAIL clock_detours' $@ || echo "FAIL clock_detours: the check stopped, see $(FLOW_BUILD)/route_clock_detours.log"; \
	    rm -f $@; exit 1

# FILL AND FINAL CHECKS
$(FLOW_BUILD)/finish.sum: $(FLOW_BUILD)/route.def $(FLOW_BUILD)/route_clock_detours.txt flow-force
	$(call stamp,$@,$(FLOW_BUILD)/route.def flow/finish.tcl flow/settings/route.tcl $(ROUTE_COMMON))

$(FINAL_DIR)/hsdsch_enc.def: $(FLOW_BUILD)/finish.sum
	@mkdir -p $(FINAL_DIR)
	$(call layout,flow/finish.tcl,$(FLOW_BUILD)/finish.log,$@)

finish: $(FINAL_DIR)/hsdsch_enc.def

# GDS
# The kit's cell and macro layouts are merged into the streamed DEF.
$(FINAL_DIR)/hsdsch_enc.gds: $(FINAL_DIR)/hsdsch_enc.def flow/gds.py
	klayout -b -r flow/gds.py -rd def=$< -rd gds=$@ > $(FLOW_BUILD)/gds.log 2>&1 || { rm -f $@; tail -20 $(FLOW_BUILD)/gds.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/gds.log

gds: $(FINAL_DIR)/hsdsch_enc.gds

# ECO
# A round of repairs on the final database, written beside it, so that the frozen stages stay as
# they are.
$(FLOW_BUILD)/eco.sum: $(FINAL_DIR)/hsdsch_enc.def flow-force
	$(call stamp,$@,$(FINAL_DIR)/hsdsch_enc.def flow/eco.tcl flow/settings/route.tcl $(ROUTE_COMMON))

$(ECO_DIR)/hsdsch_enc.def: $(FLOW_BUILD)/eco.sum
	@mkdir -p $(ECO_DIR)
	$(call layout,flow/eco.tcl,$(FLOW_BUILD)/eco.log,$@)
	@cat $(FLOW_BUILD)/eco_timing.txt

$(ECO_DIR)/hsdsch_enc.gds: $(ECO_DIR)/hsdsch_enc.def flow/gds.py
	klayout -b -r flow/gds.py -rd def=$< -rd gds=$@ > $(FLOW_BUILD)/eco_gds.log 2>&1 || { rm -f $@; tail -20 $(FLOW_BUILD)/eco_gds.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/eco_gds.log

eco: $(ECO_DIR)/hsdsch_enc.gds

# PICTURE
route-picture: $(FINAL_DIR)/hsdsch_enc.def
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(FLOW_BUILD)/route.png openroad -exit -no_splash flow/route_picture.tcl \
	    > $(FLOW_BUILD)/route_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/route_picture.log; exit 1; }
