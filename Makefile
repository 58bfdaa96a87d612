# hsdsch_enc: make ci is the test command, make signoff the full rebuild and sign-off.

SHELL := /bin/bash

# KIT AND PLATFORM
# The machine's install places, unless the environment names others
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/route.mk
include flow/views.mk
include scripts/checks.mk

CONFIG := signoff/hsdsch_enc.toml
SIGNOFF_OUT := build/signoff
CORES ?= 8

.PHONY: model vectors bench mutants early ci signoff views clean

# MODEL AND VECTORS
# The hex files under tests/cases are generated from the scenario files by the model.
model:
	python3 model/test_model.py

vectors:
	python3 model/gen_vectors.py tests/cases/*.json --log build/model

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(CORES)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/mutants -j $(CORES)

# CONSTRAINTS ON THE PLACED LAYOUT
early: $(FLOW_BUILD)/place.def
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place.def --out $(SIGNOFF_OUT)/early -j $(CORES)

# CONTINUOUS INTEGRATION
ci: model mutants ci-flow equiv equiv-case early check-floorplan check-floorplan-case

# FULL SIGN-OFF
# The routed layout and its GDS, the sign-off run, the own checks on the routed netlist, the final
# layout and the run's IR results, the hand-off views, the list of hold cells and the paths between
# clk_core and clk_cfg with the clock window. The own checks run whatever the verdict, and a failure
# of either fails the target. SIGNOFF_ARGS=--record writes runs/signoff.csv anew.
signoff: gds
	status=0; signoff run $(CONFIG) -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) netlist-checks netlist-check-cases CHECK_NETLIST=$(FLOW_BUILD)/final/hsdsch_enc.v || status=1; \
	$(MAKE) check-floorplan check-floorplan-wire-case CHECK_DEF=$(FLOW_BUILD)/final/hsdsch_enc.def || status=1; \
	$(MAKE) clock-detours clock-detours-case CHECK_DEF=$(FLOW_BUILD)/final/hsdsch_enc.def || status=1; \
	$(MAKE) ir-map ir-map-case || status=1; \
	$(MAKE) views views-case || status=1; \
	$(MAKE) hold-classes || status=1; \
	$(MAKE) clock-load || status=1; \
	$(MAKE) clock-insertion clock-insertion-case || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/model
