# Included by the top Makefile: make synth, floorplan, pdn, place, ci-flow, picture, check-floorplan.
# Each stage reruns only when the content of what it reads has changed.

include tools/tools.mk

FLOW_BUILD ?= build/flow
SDC ?= constraints/func.sdc
SYNTH_SDC ?= constraints/synth.sdc
RTL_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv))
NETLIST := $(FLOW_BUILD)/synth/hsdsch_enc.v
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
LAYOUT_COMMON := flow/open.tcl flow/settings/design.tcl

export FLOW_BUILD SDC NETLIST

.PHONY: synth floorplan pdn place ci-flow equiv equiv-case picture check-floorplan check-floorplan-case \
    check-floorplan-wire-case flow-force

# $(call stamp,FILE,INPUTS): FILE holds the checksum of the inputs' content, and is rewritten only when
# that changes, so that make's dates follow content.
define stamp
	@mkdir -p $(dir $(1))
	@md5sum $(2) | sed 's/ .*//' | md5sum > $(1).$$$$.new && \
	    if cmp -s $(1).$$$$.new $(1); then rm $(1).$$$$.new; else mv $(1).$$$$.new $(1); fi
endef

# SYNTHESIS
$(FLOW_BUILD)/synth.sum: flow-force
	$(call stamp,$@,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk flow/settings/design.tcl)

$(NETLIST): $(FLOW_BUILD)/synth.sum
	@mkdir -p $(FLOW_BUILD)/synth
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(FLOW_BUILD)/synth/files.f
	$(call synthesize,$(FLOW_BUILD)/synth,$(SYNTH_SDC),$(FLOW_BUILD)/synth/files.f,$@)

synth: $(NETLIST)

# FLOORPLAN
$(FLOW_BUILD)/floorplan.sum: $(NETLIST) flow-force
	$(call stamp,$@,$(NETLIST) $(CONSTRAINTS) flow/floorplan.tcl flow/scan_replace.tcl flow/settings/floorplan.tcl $(LAYOUT_COMMON))

$(FLOW_BUILD)/floorplan.def: $(FLOW_BUILD)/floorplan.sum
	$(call layout,flow/floorplan.tcl,$(FLOW_BUILD)/floorplan.log,$@)

floorplan: $(FLOW_BUILD)/floorplan.def

# POWER GRID
$(FLOW_BUILD)/pdn.sum: $(FLOW_BUILD)/floorplan.def flow-force
	$(call stamp,$@,$(FLOW_BUILD)/floorplan.def $(CONSTRAINTS) flow/pdn.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl $(LAYOUT_COMMON))

$(FLOW_BUILD)/pdn.def: $(FLOW_BUILD)/pdn.sum
	$(call layout,flow/pdn.tcl,$(FLOW_BUILD)/pdn.log,$@)

pdn: $(FLOW_BUILD)/pdn.def

# PLACEMENT
$(FLOW_BUILD)/place.sum: $(FLOW_BUILD)/pdn.def flow-force
	$(call stamp,$@,$(FLOW_BUILD)/pdn.def $(CONSTRAINTS) flow/place.tcl flow/macro_banks.tcl flow/scan_stitch.tcl \
	    flow/settings/floorplan.tcl flow/settings/place.tcl $(LAYOUT_COMMON))

$(FLOW_BUILD)/place.def: $(FLOW_BUILD)/place.sum
	$(call layout,flow/place.tcl,$(FLOW_BUILD)/place.log,$@)

place: $(FLOW_BUILD)/place.def

# CHECKS
# CI fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
ci-flow: $(FLOW_BUILD)/place.def
	$(call layout,flow/checks.tcl,$(FLOW_BUILD)/checks.log,)
	@tail -1 $(FLOW_BUILD)/checks.log

# EQUIVALENCE
# The placed netlist against the RTL
equiv: $(FLOW_BUILD)/place.def
	$(call equivalence,$(FLOW_BUILD)/equiv,$(FLOW_BUILD)/synth,$(FLOW_BUILD)/place.v)

# Its case turns one NAND2 of the placed netlist into a NOR2 and passes only if the check then fails.
equiv-case: $(FLOW_BUILD)/place.def
	python3 tests/cases/changed_gate.py $(FLOW_BUILD)/place.v $(FLOW_BUILD)/changed_gate.v > $(FLOW_BUILD)/changed_gate.txt
	$(call equivalence_case,$(FLOW_BUILD)/equiv_case,$(FLOW_BUILD)/synth,$(FLOW_BUILD)/changed_gate.v,$(FLOW_BUILD)/changed_gate.txt)

# FLOORPLAN AND SCAN CHECK
# The check holds the placed layout to the plan's floorplan and scan targets. Its cases turn one
# macro and open one scan chain, and pass only if the check then fails on that item.
# CHECK_DEF names another layout, such as the final one.
CHECK_DEF ?= $(FLOW_BUILD)/place.def

check-floorplan: $(CHECK_DEF)
	DEF=$(CHECK_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl > $(basename $(CHECK_DEF))_check.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|^floorplan check' $(basename $(CHECK_DEF))_check.log; exit $$status

check-floorplan-case: $(FLOW_BUILD)/place.def
	@for case in turned_macro:orientation open_chain:chains; do \
	    name=$${case%%:*}; item=$${case##*:}; \
	    DEF=$(FLOW_BUILD)/place.def BAD_DEF=$(FLOW_BUILD)/$$name.def openroad -exit -no_splash tests/cases/$$name.tcl \
	        > $(FLOW_BUILD)/$$name.log 2>&1 || { tail -5 $(FLOW_BUILD)/$$name.log; exit 1; }; \
	    DEF=$(FLOW_BUILD)/$$name.def openroad -exit -no_splash scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_$$name.log 2>&1; \
	    status=$$?; grep -E "^FAIL $$item" $(FLOW_BUILD)/check_$$name.log || { echo "the check missed $$name"; exit 1; }; \
	    test $$status -ne 0 || { echo "the check passed $$name"; exit 1; }; \
	    echo "floorplan check case $$name: fails on $$item, as it must"; \
	done

# The case adds a wire in the notch to a routed layout, which only a routed layout can show.
check-floorplan-wire-case: $(CHECK_DEF)
	python3 tests/cases/wire_in_notch.py $(CHECK_DEF) $(basename $(CHECK_DEF))_wire_in_notch.def
	DEF=$(basename $(CHECK_DEF))_wire_in_notch.def openroad -exit -no_splash scripts/check_floorplan.tcl \
	    > $(basename $(CHECK_DEF))_wire_in_notch.log 2>&1; \
	status=$$?; grep -E "^FAIL notch" $(basename $(CHECK_DEF))_wire_in_notch.log || { echo "the check missed wire_in_notch"; exit 1; }; \
	test $$status -ne 0 || { echo "the check passed wire_in_notch"; exit 1; }; \
	echo "floorplan check case wire_in_notch: fails on notch, as it must"

# PICTURE
# The placed layout, 800 pixels wide, for the README
picture: $(FLOW_BUILD)/place.def
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/place.def PNG=$(FLOW_BUILD)/place_full.png openroad -exit -no_splash flow/picture.tcl \
	    > $(FLOW_BUILD)/picture.log 2>&1 || { tail -5 $(FLOW_BUILD)/picture.log; exit 1; }
	magick $(FLOW_BUILD)/place_full.png -resize 800x $(FLOW_BUILD)/place.png
	@echo "picture: $(FLOW_BUILD)/place.png"

flow-force:
