# Included by the top Makefile after flow/flow.mk: make scan-shift, xcheck and mbist-netlist run on
# CHECK_NETLIST, and scan-shift-case, xcheck-case and mbist-netlist-case pass only if those checks fail
# on a bad copy of their input.

include tools/checks.mk

CHECK_NETLIST ?= $(FLOW_BUILD)/place.v
CHECK_ROOT := build/checks
CHECK_DIR ?= $(CHECK_ROOT)/$(basename $(notdir $(CHECK_NETLIST)))
CASE_DIR = $(CHECK_DIR)/cases
SCAN_DIR = $(CHECK_DIR)/scan
XCHECK_DIR = $(CHECK_DIR)/xcheck
MBIST_DIR = $(CHECK_DIR)/mbist
comma := ,

.PHONY: netlist-checks netlist-check-cases scan-shift scan-shift-case xcheck xcheck-case mbist-netlist \
    mbist-netlist-case

netlist-checks: scan-shift xcheck mbist-netlist

netlist-check-cases: scan-shift-case xcheck-case mbist-netlist-case

# MODELS
# Scan and MBIST take the cells' functions from Liberty, whose flip-flops update like RTL registers,
# so that a clock tree of buffers doesn't race the data. The clock gate has no function there, and its
# model is our own. The X check takes the kit's cell models, whose X behaviour is the kit's.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIBERTY_CELLS := $(CHECK_ROOT)/liberty_cells.v
KIT_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CLOCK_GATE_MODEL := tests/cells/sg13g2_slgcp_1.v
MACRO_CORES := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
HARQ_MODEL ?= $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
IL_MODEL ?= $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
LANE_MODEL ?= $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
MACRO_MODELS = $(MACRO_CORES) $(abspath $(HARQ_MODEL) $(IL_MODEL) $(LANE_MODEL))
BENCH_PARTS := tb/axil_master.sv tb/jtag_master.sv

$(LIBERTY_CELLS): $(CELL_LIBERTY)
	@mkdir -p $(dir $@)
	yosys -q -l $@.log -p "read_liberty -ignore_miss_func $<; opt_clean -purge; write_verilog -noattr $@.new" \
	    > /dev/null 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.new $@

# $(call netlist_present,CHECK) fails the check when the netlist has not been written.
netlist_present = test -f $(CHECK_NETLIST) || { echo "FAIL $(1): no netlist $(CHECK_NETLIST) (make place writes it)"; \
    exit 1; }

# $(call verdict,CHECK,LOG,PASS_LINE,SHOWN) prints the log's FAIL lines and those that SHOWN matches,
# and passes only on the simulator's exit 0 together with the bench's pass line.
define verdict
	status=$$?; grep -E '^FAIL|$(4)' $(2); \
	if [ $$status -eq 0 ] && grep -q '^$(3)$$' $(2); then \
	    echo "PASS $(1): $(CHECK_NETLIST) in $$(( $$(date +%s) - start )) s"; \
	else \
	    echo "FAIL $(1): $(CHECK_NETLIST), simulator status $$status, see $(2)"; exit 1; \
	fi
endef

# $(call expect_failure,CASE,MAKE_ARGUMENTS,FAIL_LINE) runs a check on a bad input, and passes only if
# the check fails with a line that starts with FAIL_LINE.
define expect_failure
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) > $(CASE_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^FAIL' $(CASE_DIR)/$(1).log | head -6; \
	if [ $$status -eq 0 ]; then echo "FAIL $(1): the check passed the bad input"; exit 1; fi; \
	grep -q '^$(3)' $(CASE_DIR)/$(1).log || { echo "FAIL $(1): the check failed, but without '$(3)'"; exit 1; }; \
	echo "PASS $(1): the check fails on it, as it must"
endef

# SCAN SHIFT
# The chains are traced in the netlist from each scan_out back to its scan_in, and every scan flop
# must lie on one of them. Their lengths then set the delay at which the bench expects its pattern.
scan-shift: $(LIBERTY_CELLS)
	@$(call netlist_present,scan-shift)
	@mkdir -p $(SCAN_DIR)
	@start=$$(date +%s); \
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --liberty $(CELL_LIBERTY) --report $(SCAN_DIR)/chains.txt \
	    --plusargs $(SCAN_DIR)/chains.args > $(SCAN_DIR)/trace.log 2>&1 || \
	    { cat $(SCAN_DIR)/trace.log; echo "FAIL scan-shift: the chains of $(CHECK_NETLIST) do not trace"; exit 1; }; \
	printf '%s\n' $(abspath $(LIBERTY_CELLS) $(CLOCK_GATE_MODEL)) $(MACRO_MODELS) \
	    $(abspath $(CHECK_NETLIST) tests/scan/scan_shift_tb.sv) > $(SCAN_DIR)/files.f; \
	$(call simulate_netlist,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/sim.log,$$(cat $(SCAN_DIR)/chains.args),$(SCAN_DIR)/cache); \
	$(call verdict,scan-shift,$(SCAN_DIR)/sim.log,SCAN PASS,^chain [0-9]+:)

# The first case loses the scan enable of one flop, which only the shift shows. The second ties one
# flop's scan input low, which the trace finds.
scan-shift-case: $(LIBERTY_CELLS)
	@$(call netlist_present,scan-shift-case)
	@mkdir -p $(CASE_DIR)
	python3 tests/cases/netlist_faults.py lost_scan_enable $(CHECK_NETLIST) $(CASE_DIR)/lost_scan_enable.v \
	    --liberty $(CELL_LIBERTY)
	$(call expect_failure,lost_scan_enable,scan-shift CHECK_NETLIST=$(CASE_DIR)/lost_scan_enable.v CHECK_DIR=$(CASE_DIR)/lost_scan_enable,FAIL scan chain 5:)
	python3 tests/cases/netlist_faults.py broken_chain_link $(CHECK_NETLIST) $(CASE_DIR)/broken_chain_link.v \
	    --liberty $(CELL_LIBERTY)
	$(call expect_failure,broken_chain_link,scan-shift CHECK_NETLIST=$(CASE_DIR)/broken_chain_link.v CHECK_DIR=$(CASE_DIR)/broken_chain_link,FAIL scan chain 3:)

# X CHECK
xcheck:
	@$(call netlist_present,xcheck)
	@mkdir -p $(XCHECK_DIR)
	@start=$$(date +%s); \
	printf '%s\n' $(KIT_CELLS) $(MACRO_MODELS) $(abspath $(CHECK_NETLIST) $(BENCH_PARTS) tests/xcheck/xcheck_tb.sv) \
	    > $(XCHECK_DIR)/files.f; \
	$(call simulate_netlist,$(XCHECK_DIR)/files.f,xcheck_tb,$(XCHECK_DIR)/sim.log,,$(XCHECK_DIR)/cache); \
	$(call verdict,xcheck,$(XCHECK_DIR)/sim.log,XCHECK PASS,^xcheck:)

# The case takes the reset off the register behind sym_valid.
xcheck-case:
	@$(call netlist_present,xcheck-case)
	@mkdir -p $(CASE_DIR)
	python3 tests/cases/netlist_faults.py unreset_valid $(CHECK_NETLIST) $(CASE_DIR)/unreset_valid.v \
	    --liberty $(CELL_LIBERTY)
	$(call expect_failure,unreset_valid,xcheck CHECK_NETLIST=$(CASE_DIR)/unreset_valid.v CHECK_DIR=$(CASE_DIR)/unreset_valid,FAIL xcheck: sym_valid unknown)

# MBIST
# MBIST_PLUSARGS go to the bench word by word, quoted, since a hierarchical name holds brackets.
MBIST_PLUSARGS ?=

mbist-netlist: $(LIBERTY_CELLS)
	@$(call netlist_present,mbist-netlist)
	@mkdir -p $(MBIST_DIR)
	@start=$$(date +%s); \
	printf '%s\n' $(abspath $(LIBERTY_CELLS) $(CLOCK_GATE_MODEL)) $(MACRO_MODELS) \
	    $(abspath $(CHECK_NETLIST) $(BENCH_PARTS) tests/mbist/mbist_tb.sv) > $(MBIST_DIR)/files.f; \
	$(call simulate_netlist,$(MBIST_DIR)/files.f,mbist_tb,$(MBIST_DIR)/sim.log,$(foreach word,$(MBIST_PLUSARGS),'$(word)'),$(MBIST_DIR)/cache); \
	$(call verdict,mbist-netlist,$(MBIST_DIR)/sim.log,MBIST PASS,^mbist:|^stuck)

# The case swaps the interleaver buffer model for one whose second instance (macro 9) reads bit 37
# stuck at 1. The run must flag that macro alone.
mbist-netlist-case: $(LIBERTY_CELLS)
	@$(call netlist_present,mbist-netlist-case)
	@mkdir -p $(CASE_DIR)
	$(call expect_failure,stuck_sram_il,mbist-netlist CHECK_DIR=$(CASE_DIR)/stuck_sram_il \
	    IL_MODEL=tests/cases/stuck_sram_il.sv \
	    'MBIST_PLUSARGS=+stuck_macro=u_il_buf.g_bank[1].u_sram_il +stuck_bit=37',FAIL mbist: fail 1$(comma) failing macros 0x0200$$)

# IR MAP
# Drawn from the per-pin voltages of the last full sign-off run, at the typical corner's 1.2 V. Static
# drop is linear in current, so 1.25 times the virus power gives 1.25 times each pin's drop, which
# must stay within the 2% target. The macros are outlined from the layout that the run judged, and
# the taps are the configuration's sources.
IR_DIR ?= build/signoff/hsdsch_enc/ir
IR_DEF ?= $(FLOW_BUILD)/final/hsdsch_enc.def
IR_MAP_DIR ?= build/checks/ir
IR_MAP_CAPTION ?= voltages of $(IR_DIR), macros of $(IR_DEF)
IR_MAP_LEF_DIRS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
IR_MAP_ARGS = --supply 1.2 --scale 1.25 --limit 2.0 --die $(DIE_SIZE) --bin 10 --sources signoff/hsdsch_enc.toml \
    $(foreach folder,$(IR_MAP_LEF_DIRS),--lef-dir $(folder))

DIE_SIZE = $(shell sed -n 's/^set die_\(width\|height\) \([0-9.]*\).*/\2/p' flow/settings/floorplan.tcl)

.PHONY: ir-map ir-map-case

ir-map:
	@mkdir -p $(IR_MAP_DIR)
	python3 scripts/ir_map.py --power VDD $(IR_DIR)/VDD.voltage.csv --ground VSS $(IR_DIR)/VSS.voltage.csv \
	    --def $(IR_DEF) $(IR_MAP_ARGS) --caption "$(IR_MAP_CAPTION)" --png $(IR_MAP_DIR)/ir_map.png \
	    --report $(IR_MAP_DIR)/ir_map.txt

# The first case cuts one line short. The second lowers VDD by 30 mV over the southeast corner, as a
# missing strap would, which is 37.5 mV at 1.25 times the power. The third gives the map a layout of
# another outline, whose macros would be drawn in the wrong places.
ir-map-case: CASE_DIR = $(IR_MAP_DIR)/cases
ir-map-case:
	@mkdir -p $(IR_MAP_DIR)/cases/cut_line $(IR_MAP_DIR)/cases/sagging_corner $(IR_MAP_DIR)/cases/other_outline
	awk 'NR == 1000 { print "cut"; next } 1' $(IR_DIR)/VDD.voltage.csv \
	    > $(IR_MAP_DIR)/cases/cut_line/VDD.voltage.csv
	cp $(IR_DIR)/VSS.voltage.csv $(IR_MAP_DIR)/cases/cut_line/
	awk -F, -v OFS=, 'NR > 1 && $$4 > 4000 && $$5 < 1000 { $$6 = sprintf("%.6f", $$6 - 0.03) } 1' \
	    $(IR_DIR)/VDD.voltage.csv > $(IR_MAP_DIR)/cases/sagging_corner/VDD.voltage.csv
	cp $(IR_DIR)/VSS.voltage.csv $(IR_MAP_DIR)/cases/sagging_corner/
	sed -e '/^END COMPONENTS/q' -e 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 5000640 3000000 ) ;/' $(IR_DEF) \
	    > $(IR_MAP_DIR)/cases/other_outline/hsdsch_enc.def
	$(call expect_failure,cut_line,ir-map IR_DIR=$(IR_MAP_DIR)/cases/cut_line IR_MAP_DIR=$(IR_MAP_DIR)/cases/cut_line,FAIL ir-map: $(IR_MAP_DIR)/cases/cut_line/VDD.voltage.csv:1000: 1 fields)
	$(call expect_failure,sagging_corner,ir-map IR_DIR=$(IR_MAP_DIR)/cases/sagging_corner IR_MAP_DIR=$(IR_MAP_DIR)/cases/sagging_corner,FAIL VDD:)
	$(call expect_failure,other_outline,ir-map IR_DEF=$(IR_MAP_DIR)/cases/other_outline/hsdsch_enc.def IR_MAP_DIR=$(IR_MAP_DIR)/cases/other_outline,FAIL ir-map: $(IR_MAP_DIR)/cases/other_outline/hsdsch_enc.def has a die of)

# MEASUREMENTS
# Figures that the specification and the integration notes quote, taken again on each new layout:
# the cells per unit of the synthesized netlist, the share of flops behind a clock gate, the clock
# insertion delay at the port registers in each corner, and the current through each supply tap at
# the virus power of the last full run.
MEASURE_DIR ?= build/checks/measure
INSERTION_ODB ?= $(FINAL_DIR)/hsdsch_enc.odb
SPEF_DIR ?= build/signoff/hsdsch_enc/parasitics
SUPPLY_TAPS ?= $(FLOW_BUILD)/supply_taps.txt
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# the straps' width and spacing and the taps' offset, from the grid's settings
TAP_GRID = $(shell sed -n 's/^set \(topmetal1_width\|topmetal1_spacing\|tap_offset\) \([0-9.]*\).*/\2/p' \
    flow/settings/pdn.tcl)

.PHONY: cell-breakdown gated-share clock-insertion clock-insertion-case tap-currents

cell-breakdown:
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/cell_breakdown.py $(NETLIST) $$(sed 's/^/--liberty /' $(dir $(NETLIST))libraries.txt) \
	    --table $(MEASURE_DIR)/cell_breakdown.rst

gated-share:
	@$(call netlist_present,gated-share)
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/gated_share.py $(CHECK_NETLIST) --liberty $(CELL_LIBERTY) --report $(MEASURE_DIR)/gated_share.txt

# $(call insertion,CORNER[,DIR]) measures one corner in a session of its own.
define insertion
	INSERTION_CORNER=$(1) INSERTION_ODB=$(INSERTION_ODB) INSERTION_SPEF=$(SPEF_DIR)/$(1).spef INSERTION_SDC=$(SDC) \
	    INSERTION_REPORT=$(or $(2),$(MEASURE_DIR))/insertion_$(1).txt \
	    $(call layout,scripts/clock_insertion.tcl,$(or $(2),$(MEASURE_DIR))/insertion_$(1).log,$(or $(2),$(MEASURE_DIR))/insertion_$(1).txt)
	@grep -v '^miss:' $(or $(2),$(MEASURE_DIR))/insertion_$(1).txt

endef

# Every class of path between clk_core and clk_cfg must reach 0 or better with the clock window of
# the constraints, at every corner. The case widens the window to 1.5 ns at the fast corner and
# passes only if the check then fails.
clock-insertion:
	@mkdir -p $(MEASURE_DIR)
	$(foreach corner,$(CORNERS),$(call insertion,$(corner)))
	@status=0; for corner in $(CORNERS); do \
	    grep -q '^PASS clock window' $(MEASURE_DIR)/insertion_$$corner.txt || { echo "FAIL clock-insertion: $$corner"; status=1; }; \
	done; exit $$status

clock-insertion-case:
	@mkdir -p $(MEASURE_DIR)/case
	printf '%s\n' 'set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -hold 1.55' \
	    'set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -hold 1.55' \
	    > $(MEASURE_DIR)/case/wide_window.sdc
	INSERTION_CASE_SDC=$(MEASURE_DIR)/case/wide_window.sdc \
	    $(call insertion,fast_1p32V_m40C,$(MEASURE_DIR)/case)
	@if grep -q '^FAIL clock window' $(MEASURE_DIR)/case/insertion_fast_1p32V_m40C.txt; then \
	    echo "PASS clock-insertion-case: a 1.5 ns window fails the check"; \
	else echo "FAIL clock-insertion-case: a 1.5 ns window passed"; exit 1; fi

tap-currents:
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/tap_currents.py --taps $(SUPPLY_TAPS) --ir $(IR_DIR) --supply 1.2 --scale 1.25 \
	    --grid $(TAP_GRID) --report $(MEASURE_DIR)/tap_currents.txt

# CLOCK DETOURS
# Every clock net of a routed layout against the Steiner length of its pins. CHECK_DEF names the
# layout when it is given, and the final one stands in for the placed default of the floorplan check.
DETOUR_DEF = $(if $(filter command line environment,$(origin CHECK_DEF)),$(CHECK_DEF),$(FINAL_DIR)/hsdsch_enc.def)
DETOUR_LOG = $(basename $(DETOUR_DEF))_clock_detours.log

.PHONY: clock-detours clock-detours-case

clock-detours: $(DETOUR_DEF)
	@DEF=$(DETOUR_DEF) openroad -exit -no_splash scripts/clock_detours.tcl > $(DETOUR_LOG) 2>&1; \
	    status=$$?; grep -v '^\[INFO' $(DETOUR_LOG); \
	    if [ $$status -eq 0 ] && grep -q '^PASS clock_detours' $(DETOUR_LOG); then exit 0; fi; \
	    grep -q '^FAIL clock_detours' $(DETOUR_LOG) || echo "FAIL clock_detours: the check stopped, see $(DETOUR_LOG)"; \
	    exit 1

# The case adds 1 mm of Metal4, out and back, to one leaf net of the clock trees, and passes only if
# the check then lists that net.
clock-detours-case: $(DETOUR_DEF)
	@bad=$(basename $(DETOUR_DEF))_clock_detour.def; \
	net=$$(python3 tests/cases/clock_detour.py $(DETOUR_DEF) $$bad | sed -n 's/^detoured \([^ ]*\) .*/\1/p'); \
	test -n "$$net" || { echo "FAIL clock-detours-case: no clock net of $(DETOUR_DEF) was detoured"; exit 1; }; \
	DEF=$$bad openroad -exit -no_splash scripts/clock_detours.tcl > $${bad%.def}.log 2>&1; \
	status=$$?; grep -E "^FAIL|^$$net " $${bad%.def}.log; \
	test $$status -ne 0 || { echo "FAIL clock-detours-case: the check passed the detour of $$net"; exit 1; }; \
	grep -q "^$$net " $${bad%.def}.log || { echo "FAIL clock-detours-case: the check missed $$net"; exit 1; }; \
	echo "PASS clock-detours-case: the check lists $$net, as it must"

# HOLD CELLS
# Every hold cell of the final layout with the path that it pads, sorted by the stage that added it,
# the mode and corner where its path is tightest, and the kind of path.
HOLD_DIR ?= $(FLOW_BUILD)/hold
HOLD_DB ?= $(FLOW_BUILD)/final/hsdsch_enc.odb
HOLD_STAGES ?= $(FLOW_BUILD)

.PHONY: hold-classes

hold-classes:
	@mkdir -p $(HOLD_DIR)
	for stage in cts global_route; do \
	    grep -oE '^ *- hold[0-9]+ ' $(HOLD_STAGES)/$$stage.def | awk '{print $$2}' > $(HOLD_DIR)/$$stage.names || exit 1; \
	done
	FLOW_BUILD=$(HOLD_DIR) ODB=$(HOLD_DB) OUT=$(HOLD_DIR)/hold_cells.tsv $(LAYOUT) scripts/hold_cells.tcl \
	    > $(HOLD_DIR)/hold_cells.log 2>&1 || { tail -20 $(HOLD_DIR)/hold_cells.log; exit 1; }
	@tail -1 $(HOLD_DIR)/hold_cells.log
	python3 scripts/hold_classes.py $(HOLD_DIR)/hold_cells.tsv --stage tree $(HOLD_DIR)/cts.names \
	    --stage global_route $(HOLD_DIR)/global_route.names | tee $(HOLD_DIR)/hold_classes.txt

# CLOCK LOAD AND PICTURE
# Wire and total capacitance of the final layout's clock nets at each corner, extracted as sign-off
# extracts them, and the clock wiring over the lane buffers and the street between them.
CLOCK_DIR ?= $(FLOW_BUILD)/clock
CLOCK_DB ?= $(FLOW_BUILD)/final/hsdsch_enc.odb
CLOCK_AREA ?= 600 1450 2700 2800
CLOCK_DEF ?= $(FINAL_DIR)/hsdsch_enc.def

.PHONY: clock-load clock-picture

clock-load:
	@mkdir -p $(CLOCK_DIR)
	FLOW_BUILD=$(CLOCK_DIR) ODB=$(CLOCK_DB) OUT=$(CLOCK_DIR)/clock_load.txt $(LAYOUT) scripts/clock_load.tcl \
	    > $(CLOCK_DIR)/clock_load.log 2>&1 || { tail -20 $(CLOCK_DIR)/clock_load.log; exit 1; }
	@cat $(CLOCK_DIR)/clock_load.txt

clock-picture: $(CLOCK_DEF)
	@mkdir -p $(CLOCK_DIR)
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(CLOCK_DIR)/lane_clock_full.png AREA="$(CLOCK_AREA)" \
	    openroad -exit -no_splash scripts/clock_picture.tcl > $(CLOCK_DIR)/clock_picture.log 2>&1 \
	    || { tail -20 $(CLOCK_DIR)/clock_picture.log; exit 1; }
	magick $(CLOCK_DIR)/lane_clock_full.png -resize 800x -colors 64 $(CLOCK_DIR)/lane_clock.png
	@echo "picture: $(CLOCK_DIR)/lane_clock.png"
