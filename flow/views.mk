# Included by the top Makefile after flow/route.mk: make views, views-case. The hand-off views of the
# final layout go into VIEWS_DIR, and each is written again only when the content of what it reads
# has changed. The final database and GDS are read as they are, without a rule that would route them
# again (make gds writes them). FLOW_BUILD or FINAL_DIR on the command line point the views at another
# routed database.

VIEW_DB ?= $(FINAL_DIR)/hsdsch_enc.odb
VIEW_GDS ?= $(FINAL_DIR)/hsdsch_enc.gds
VIEWS_DIR ?= $(FLOW_BUILD)/views
SUPPLY_TAPS ?= $(FLOW_BUILD)/supply_taps.txt
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift mbist
VIEWS_COMMON := flow/views/open.tcl flow/settings/design.tcl flow/settings/cts.tcl flow/settings/views.tcl

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hsdsch_enc_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/hsdsch_enc_$(mode).sdc)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hsdsch_enc_$(corner).lib)
VIEW_NETLISTS := $(VIEWS_DIR)/hsdsch_enc.v $(VIEWS_DIR)/hsdsch_enc_supplies.v
VIEW_COMPARISONS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/compare_$(corner).txt)

# Stamps and tables that only pattern rules name, which make would otherwise delete after each run
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/sdc_$(mode).sum) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/liberty_$(corner).sum $(VIEWS_WORK)/ports_$(corner).sum \
        $(VIEWS_WORK)/port_timing_$(corner).txt)

export VIEW_DB VIEWS_DIR SUPPLY_TAPS

.PHONY: views views-case

views: $(VIEWS_DIR)/hsdsch_enc.gds $(VIEWS_DIR)/hsdsch_enc.lef $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_SDCS) \
    $(VIEW_LIBS) $(VIEW_COMPARISONS)
	@echo "views: $(VIEWS_DIR)"

# The database is summed once, and the other stamps read its sum.
$(VIEWS_WORK)/database.sum: flow-force
	$(call stamp,$@,$(VIEW_DB))

# GDS
$(VIEWS_WORK)/gds.sum: flow-force
	$(call stamp,$@,$(VIEW_GDS))

$(VIEWS_DIR)/hsdsch_enc.gds: $(VIEWS_WORK)/gds.sum
	cp $(VIEW_GDS) $@

# ABSTRACT
$(VIEWS_WORK)/abstract.sum: $(VIEWS_WORK)/database.sum flow-force
	$(call stamp,$@,$(VIEWS_WORK)/database.sum $(SUPPLY_TAPS) flow/views/abstract.tcl flow/views/abstract.py \
	    flow/views/abstract_check.tcl flow/settings/floorplan.tcl $(VIEWS_COMMON))

$(VIEWS_DIR)/hsdsch_enc.lef: $(VIEWS_WORK)/abstract.sum
	$(call layout,flow/views/abstract.tcl,$(VIEWS_WORK)/abstract.log,$@)
	$(PYTHON_EXE) flow/views/abstract.py $(VIEWS_WORK)/abstract_tool.lef $(VIEWS_WORK)/abstract_outline.txt \
	    $(SUPPLY_TAPS) $@ || { rm -f $@; exit 1; }
	$(call layout,flow/views/abstract_check.tcl,$(VIEWS_WORK)/abstract_check.log,$@)
	@tail -1 $(VIEWS_WORK)/abstract_check.log

# NETLISTS
$(VIEWS_WORK)/netlist.sum: $(VIEWS_WORK)/database.sum flow-force
	$(call stamp,$@,$(VIEWS_WORK)/database.sum flow/views/netlist.tcl flow/settings/route.tcl $(VIEWS_COMMON))

$(VIEW_NETLISTS) &: $(VIEWS_WORK)/netlist.sum
	$(call layout,flow/views/netlist.tcl,$(VIEWS_WORK)/netlist.log,$(VIEW_NETLISTS))

# PARASITICS
$(VIEWS_WORK)/spef.sum: $(VIEWS_WORK)/database.sum flow-force
	$(call stamp,$@,$(VIEWS_WORK)/database.sum flow/views/spef.tcl $(VIEWS_COMMON))

$(VIEW_SPEFS) &: $(VIEWS_WORK)/spef.sum
	$(call layout,flow/views/spef.tcl,$(VIEWS_WORK)/spef.log,$(VIEW_SPEFS))

# CONSTRAINTS
# Each mode's constraints are read with sign-off's SDC procedures and written with the values that
# they found. The written file must name no sign-off file, give the same worst slack at every corner
# in a session of its own, and read into the static timer without a warning beyond STA-1062.
$(VIEWS_WORK)/sdc_%.sum: $(VIEWS_WORK)/spef.sum flow-force
	$(call stamp,$@,$(VIEWS_WORK)/database.sum $(VIEWS_WORK)/spef.sum $(CONSTRAINTS) /opt/signoff/sdc.tcl \
	    flow/views/sdc.tcl flow/views/sdc_check.tcl flow/views/sdc_read.tcl $(VIEWS_COMMON))

# $(call reads_signoff,SDC) finds the lines of a file that read anything of the sign-off install.
reads_signoff = grep -n -e '/opt/signoff' -e '^ *source ' $(1)

$(VIEWS_DIR)/hsdsch_enc_%.sdc: $(VIEWS_WORK)/sdc_%.sum $(VIEW_SPEFS) $(VIEWS_DIR)/hsdsch_enc.v
	VIEW_MODE=$* $(call layout,flow/views/sdc.tcl,$(VIEWS_WORK)/sdc_$*.log,$@)
	@if $(call reads_signoff,$@); then rm -f $@; echo "views: $@ reads the sign-off install"; exit 1; fi
	VIEW_MODE=$* $(call layout,flow/views/sdc_check.tcl,$(VIEWS_WORK)/sdc_check_$*.log,$@)
	@cmp -s $(VIEWS_WORK)/$*_slack.txt $(VIEWS_WORK)/$*_slack_read_back.txt || \
	    { rm -f $@; diff $(VIEWS_WORK)/$*_slack.txt $(VIEWS_WORK)/$*_slack_read_back.txt; exit 1; }
	VIEW_MODE=$* sta -exit -no_splash flow/views/sdc_read.tcl > $(VIEWS_WORK)/sdc_read_$*.log 2>&1 || \
	    { rm -f $@; tail -20 $(VIEWS_WORK)/sdc_read_$*.log; exit 1; }
	@if grep -E '^(Warning|Error)' $(VIEWS_WORK)/sdc_read_$*.log | grep -v '^Warning 1062:'; then \
	    rm -f $@; echo "views: the static timer warns on $@"; exit 1; fi
	@echo "$@: read back alone, worst slack as written:"; cat $(VIEWS_WORK)/$*_slack.txt

# TIMING MODELS
# One session a corner, from the functional constraints without their driving cells.
$(VIEWS_WORK)/liberty_%.sum: $(VIEWS_WORK)/spef.sum $(VIEWS_DIR)/hsdsch_enc_func.sdc flow-force
	$(call stamp,$@,$(VIEWS_WORK)/database.sum $(VIEWS_WORK)/spef.sum $(VIEWS_DIR)/hsdsch_enc_func.sdc \
	    flow/views/liberty.tcl $(VIEWS_COMMON))

$(VIEWS_DIR)/hsdsch_enc_%.lib: $(VIEWS_WORK)/liberty_%.sum $(VIEW_SPEFS) $(VIEWS_DIR)/hsdsch_enc_func.sdc
	VIEW_CORNER=$* $(call layout,flow/views/liberty.tcl,$(VIEWS_WORK)/liberty_$*.log,$@)

# MODELS AGAINST THE BLOCK
# The block's own timing at the ports, and each model compared with it. The tolerance is under half
# the specification's 50 ps hold uncertainty, so that a model within it cannot move a hold check at
# the chip by as much as the margin kept for clock variation.
LIBERTY_TOLERANCE_PS := 20
LIBERTY_LISTED :=

$(VIEWS_WORK)/ports_%.sum: $(VIEWS_WORK)/spef.sum $(VIEWS_DIR)/hsdsch_enc_func.sdc flow-force
	$(call stamp,$@,$(VIEWS_WORK)/database.sum $(VIEWS_WORK)/spef.sum $(VIEWS_DIR)/hsdsch_enc_func.sdc \
	    scripts/port_timing.tcl $(VIEWS_COMMON))

$(VIEWS_WORK)/port_timing_%.txt: $(VIEWS_WORK)/ports_%.sum $(VIEW_SPEFS) $(VIEWS_DIR)/hsdsch_enc_func.sdc
	VIEW_CORNER=$* PORT_TIMING=$@ $(call layout,scripts/port_timing.tcl,$(VIEWS_WORK)/port_timing_$*.log,$@)
	@tail -1 $(VIEWS_WORK)/port_timing_$*.log

$(VIEWS_WORK)/compare_%.txt: $(VIEWS_DIR)/hsdsch_enc_%.lib $(VIEWS_WORK)/port_timing_%.txt scripts/compare_liberty.py
	python3 scripts/compare_liberty.py $(VIEWS_DIR)/hsdsch_enc_$*.lib $(VIEWS_WORK)/port_timing_$*.txt \
	    --tolerance-ps $(LIBERTY_TOLERANCE_PS) --listed $(LIBERTY_LISTED) > $@.new; \
	    status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# TRACE OF ONE INPUT
# make model-trace compares one input's arcs in the model with the block's own timing twice: with the
# other inputs switching ideally, as the comparison above takes them, and with each of them at the
# largest transition of the model's check tables. It prints both and each worst setup path.
TRACE_PORT ?= cfg_awaddr[11]
TRACE_CORNER ?= slow
TRACE_DIR := $(VIEWS_WORK)/trace_$(TRACE_CORNER)

.PHONY: model-trace
model-trace: $(VIEWS_DIR)/hsdsch_enc_$(TRACE_CORNER).lib $(VIEW_SPEFS) $(VIEWS_DIR)/hsdsch_enc_func.sdc
	@mkdir -p $(TRACE_DIR)
	held=$$(python3 scripts/compare_liberty.py $(VIEWS_DIR)/hsdsch_enc_$(TRACE_CORNER).lib /dev/null \
	    --largest-transition) || exit 1; \
	for others in 0 $$held; do \
	    VIEW_CORNER=$(TRACE_CORNER) PORT_TIMING=$(TRACE_DIR)/ports_$$others.txt PORT_TIMING_PORT='$(TRACE_PORT)' \
	        PORT_TIMING_OTHERS=$$others $(LAYOUT) scripts/port_timing.tcl > $(TRACE_DIR)/ports_$$others.log 2>&1 \
	        || { tail -20 $(TRACE_DIR)/ports_$$others.log; exit 1; }; \
	    grep -h '^trace:' $(TRACE_DIR)/ports_$$others.log; \
	    echo "model against the block, every other input at a transition of $$others ns:"; \
	    python3 scripts/compare_liberty.py $(VIEWS_DIR)/hsdsch_enc_$(TRACE_CORNER).lib $(TRACE_DIR)/ports_$$others.txt \
	        --tolerance-ps $(LIBERTY_TOLERANCE_PS) --ports '$(TRACE_PORT)' || exit 1; \
	done
	@echo "model-trace: paths in $(TRACE_DIR)/ports_*.log"

# CASES
# The comparison must fail on a model with one arc changed by 50 ps, the abstract's check on an
# obstruction in the notch, and the constraints' check on a file that sources sign-off's SDC
# procedures.
views-case: $(VIEWS_DIR)/hsdsch_enc_slow.lib $(VIEWS_WORK)/port_timing_slow.txt $(VIEWS_DIR)/hsdsch_enc.lef \
    $(VIEWS_DIR)/hsdsch_enc_func.sdc
	arc=$$(python3 tests/cases/changed_arc.py $(VIEWS_DIR)/hsdsch_enc_slow.lib $(VIEWS_WORK)/changed_arc.lib) \
	    || exit 1; \
	    python3 scripts/compare_liberty.py $(VIEWS_WORK)/changed_arc.lib $(VIEWS_WORK)/port_timing_slow.txt \
	        --tolerance-ps $(LIBERTY_TOLERANCE_PS) --listed $(LIBERTY_LISTED) > $(VIEWS_WORK)/changed_arc.txt; \
	    status=$$?; grep "^FAIL $$arc " $(VIEWS_WORK)/changed_arc.txt \
	        || { echo "the comparison missed $$arc"; exit 1; }; \
	    test $$status -eq 1 || { echo "the comparison did not fail on $$arc"; exit 1; }; \
	    echo "views case changed_arc: the comparison fails on $$arc, as it must"
	sed 's/^  OBS$$/  OBS\n    LAYER Metal3 ;\n        RECT  3000 2000 3010 2010 ;/' $(VIEWS_DIR)/hsdsch_enc.lef \
	    > $(VIEWS_WORK)/notch_obstruction.lef
	ABSTRACT_LEF=$(VIEWS_WORK)/notch_obstruction.lef $(LAYOUT) flow/views/abstract_check.tcl \
	    > $(VIEWS_WORK)/notch_obstruction.log 2>&1; status=$$?; \
	    grep "^FAIL abstract: an obstruction on Metal3 reaches into the notch" $(VIEWS_WORK)/notch_obstruction.log \
	        || { echo "the abstract check missed the obstruction in the notch"; exit 1; }; \
	    test $$status -ne 0 || { echo "the abstract check passed the obstruction in the notch"; exit 1; }; \
	    echo "views case notch_obstruction: the abstract check fails, as it must"
	{ echo "source /opt/signoff/sdc.tcl"; cat $(VIEWS_DIR)/hsdsch_enc_func.sdc; } > $(VIEWS_WORK)/sourcing.sdc
	$(call reads_signoff,$(VIEWS_WORK)/sourcing.sdc) || { echo "the constraints' check passed sourcing.sdc"; exit 1; }; \
	    echo "views case sourcing_sdc: the constraints' check fails, as it must"
