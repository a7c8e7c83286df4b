# DESIGN
DESIGN := ranging_rx
DESIGN_JSON ?= design.json
BUILD ?= build
OUT := $(BUILD)/$(DESIGN)
LOGS := $(OUT)/logs

include tools/tools.mk

.PHONY: all synth floorplan global place picture cts route eco final gds handoff doc-picture function ci ci-flow check-modes check-floorplan check-floorplan-fails equivalence early clean-flow
all: place

# FLOW SETTINGS
# Targets that the floorplan, the scan chains and the router must keep; the floorplan check reads the same values.
export DESIGN
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# The core outline is frozen with the RTL at release 1.0's size (56% at its floorplan, 1.5:1).
export CORE_WIDTH := 335.070
export CORE_HEIGHT := 223.290
export SCAN_CHAINS := 16
export MAX_ROUTING_LAYER := M7
export THREADS

FLOW_SETTINGS := $(DESIGN) $(PLATFORM_DIR) $(CORE_WIDTH) $(CORE_HEIGHT) $(SCAN_CHAINS) $(MAX_ROUTING_LAYER) $(SYNTH_EFFORT)

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a stage reruns on a
# change of content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(FLOW_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RESET_PORTS = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join([d["reset"]["port"]] + [r["port"] for r in d.get("more_resets") or []]))')
SETUP := flow/setup.tcl tools/tools.mk

# SYNTHESIS
synth: $(OUT)/1_synth.v

$(OUT)/1_synth.sum: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/common.sdc $(SETUP))

$(OUT)/1_synth.v: $(OUT)/1_synth.sum
	@mkdir -p $(LOGS)
	printf '%s\n' $(RTL_FILES) > $(OUT)/1_synth_rtl.f
	RTL_LIST=$(OUT)/1_synth_rtl.f RESET_PORTS="$(RESET_PORTS)" SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(OUT) \
	  $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	cat $(OUT)/1_synth_stats.txt

# FLOORPLAN
# Die, rows, macros, pins, taps, power grid, then the scan swap.
floorplan: $(OUT)/2_floorplan.def

$(OUT)/2_floorplan.sum: $(OUT)/1_synth.v FORCE
	$(call stamp,$(OUT)/1_synth.v $(OUT)/1_synth_stats.txt flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl constraints/func.sdc constraints/common.sdc $(SETUP))

$(OUT)/2_floorplan.def: $(OUT)/2_floorplan.sum
	FLOW_INPUT_NETLIST=$(OUT)/1_synth.v SYNTH_STATS=$(OUT)/1_synth_stats.txt FLOW_SDC=constraints/func.sdc \
	  FLOW_OUTPUT=$(OUT)/2_floorplan $(PNR_RUN) $(LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null
	$(PNR_CHECK_LOG) $(LOGS)/2_floorplan.log

# PLACEMENT
# A first global placement, the scan chains stitched by location, then repair and detailed placement.
global: $(OUT)/3_1_global.def
place: $(OUT)/3_2_place.def picture

$(OUT)/3_1_global.sum: $(OUT)/2_floorplan.def FORCE
	$(call stamp,$(OUT)/2_floorplan.def flow/place.tcl flow/port_buffers.tcl flow/scan_stitch.tcl constraints/func.sdc constraints/common.sdc $(SETUP))

$(OUT)/3_1_global.def: $(OUT)/3_1_global.sum
	FLOW_INPUT_DEF=$(OUT)/2_floorplan.def FLOW_SDC=constraints/func.sdc PLACE_STEP=global SCAN_CHAIN_FILE=$(OUT)/scan_chains.txt \
	  FLOW_OUTPUT=$(OUT)/3_1_global $(PNR_RUN) $(LOGS)/3_1_global.log flow/place.tcl > /dev/null
	$(PNR_CHECK_LOG) $(LOGS)/3_1_global.log

$(OUT)/3_2_place.sum: $(OUT)/3_1_global.def FORCE
	$(call stamp,$(OUT)/3_1_global.def flow/place.tcl flow/port_buffers.tcl constraints/func.sdc constraints/common.sdc $(SETUP))

$(OUT)/3_2_place.def: $(OUT)/3_2_place.sum
	FLOW_INPUT_DEF=$(OUT)/3_1_global.def FLOW_SDC=constraints/func.sdc PLACE_STEP=detailed \
	  FLOW_OUTPUT=$(OUT)/3_2_place $(PNR_RUN) $(LOGS)/3_2_place.log flow/place.tcl > /dev/null
	$(PNR_CHECK_LOG) $(LOGS)/3_2_place.log
	cat $(OUT)/3_2_place_timing.txt

picture: $(OUT)/3_2_place.png

$(OUT)/3_2_place.png: $(OUT)/3_2_place.def flow/picture.tcl
	FLOW_INPUT_DEF=$< FLOW_PICTURE=$@ $(PICTURE_RUN) flow/picture.tcl > $(LOGS)/3_2_picture.log 2>&1

# The small pictures in the README and the run records are made from the full ones (ImageMagick).
doc-picture: $(OUT)/3_2_place.png $(OUT)/final.png
	convert $(OUT)/3_2_place.png -resize 640x -colors 64 doc/images/placed.png
	convert $(OUT)/final.png -resize 640x -colors 64 doc/images/routed.png

# CLOCK TREE
# The trees, the SRAM clock pins hung on them, then repair against the propagated clocks and detailed placement.
cts: $(OUT)/4_cts.def

$(OUT)/4_1_cts.sum: $(OUT)/3_2_place.def FORCE
	$(call stamp,$(OUT)/3_2_place.def flow/cts.tcl flow/clock_report.tcl constraints/func.sdc constraints/common.sdc $(SETUP))

$(OUT)/4_1_cts.def: $(OUT)/4_1_cts.sum
	FLOW_INPUT_DEF=$(OUT)/3_2_place.def FLOW_SDC=constraints/func.sdc \
	  FLOW_OUTPUT=$(OUT)/4_1_cts $(PNR_RUN) $(LOGS)/4_1_cts.log flow/cts.tcl > /dev/null
	$(PNR_CHECK_LOG) $(LOGS)/4_1_cts.log
	cat $(OUT)/4_1_cts_timing.txt $(OUT)/4_1_cts_clocks.txt

# The scan clock buffered and balanced across the domains, and hold repair of the shift mode on the built trees.
$(OUT)/4_cts.sum: $(OUT)/4_1_cts.def FORCE
	$(call stamp,$(OUT)/4_1_cts.def flow/shift_hold.tcl flow/clock_report.tcl constraints/shift.sdc constraints/common.sdc $(SETUP))

$(OUT)/4_cts.def: $(OUT)/4_cts.sum
	FLOW_INPUT_DEF=$(OUT)/4_1_cts.def FLOW_SDC=constraints/shift.sdc \
	  FLOW_OUTPUT=$(OUT)/4_cts $(PNR_RUN) $(LOGS)/4_cts.log flow/shift_hold.tcl > /dev/null
	$(PNR_CHECK_LOG) $(LOGS)/4_cts.log
	cat $(OUT)/4_cts_timing.txt

# ROUTING
# Global route, which stops on overflow, with one round of repair on its wires; then detailed route, the antenna
# check, fill, and a routed netlist.
route: $(OUT)/5_2_route.def

$(OUT)/5_1_grt.sum: $(OUT)/4_cts.def FORCE
	$(call stamp,$(OUT)/4_cts.def flow/route.tcl flow/clock_report.tcl constraints/func.sdc constraints/common.sdc $(SETUP))

$(OUT)/5_1_grt.def: $(OUT)/5_1_grt.sum
	FLOW_INPUT_DEF=$(OUT)/4_cts.def FLOW_SDC=constraints/func.sdc ROUTE_STEP=global \
	  FLOW_OUTPUT=$(OUT)/5_1_grt $(PNR_RUN) $(LOGS)/5_1_grt.log flow/route.tcl > /dev/null
	$(PNR_CHECK_LOG) $(LOGS)/5_1_grt.log
	cat $(OUT)/5_1_grt_timing.txt

$(OUT)/5_2_route.sum: $(OUT)/5_1_grt.def FORCE
	$(call stamp,$(OUT)/5_1_grt.def $(OUT)/5_1_grt.guide flow/route.tcl flow/clock_report.tcl constraints/func.sdc constraints/common.sdc $(SETUP))

$(OUT)/5_2_route.def: $(OUT)/5_2_route.sum
	FLOW_INPUT_DEF=$(OUT)/5_1_grt.def FLOW_INPUT_GUIDE=$(OUT)/5_1_grt.guide FLOW_SDC=constraints/func.sdc ROUTE_STEP=detailed \
	  FLOW_OUTPUT=$(OUT)/5_2_route $(PNR_RUN) $(LOGS)/5_2_route.log flow/route.tcl > /dev/null
	$(PNR_CHECK_LOG) $(LOGS)/5_2_route.log
	cat $(OUT)/5_2_route_timing.txt

# ECO
# Setup and hold repaired on the extracted wires of the routed design; only the nets of changed cells and the nets
# at the router's markers are routed again.
eco: $(OUT)/5_3_eco.def

$(OUT)/5_3_eco.sum: $(OUT)/5_2_route.def FORCE
	$(call stamp,$(OUT)/5_2_route.def $(OUT)/5_2_route_drc.rpt flow/eco.tcl flow/clock_report.tcl flow/port_buffers.tcl constraints/func.sdc constraints/shift.sdc constraints/common.sdc $(SETUP))

$(OUT)/5_3_eco.def: $(OUT)/5_3_eco.sum
	FLOW_INPUT_DEF=$(OUT)/5_2_route.def FLOW_INPUT_DRC=$(OUT)/5_2_route_drc.rpt FLOW_SDC=constraints/shift.sdc FLOW_FUNC_SDC=constraints/func.sdc \
	  FLOW_OUTPUT=$(OUT)/5_3_eco $(PNR_RUN) $(LOGS)/5_3_eco.log flow/eco.tcl > /dev/null
	$(PNR_CHECK_LOG) $(LOGS)/5_3_eco.log
	cat $(OUT)/5_3_eco_timing.txt

# FINAL LAYOUT
# The routed DEF merged with the cells' layouts by KLayout, with the platform's technology file and cells kept as
# instances. The SRAM and register file masters have no layout and stay as their LEF pins.
final: gds
gds: $(OUT)/final.gds $(OUT)/final.png

$(OUT)/final.sum: $(OUT)/5_3_eco.def FORCE
	$(call stamp,$(OUT)/5_3_eco.def flow/gds.py flow/picture.tcl)

$(OUT)/final.gds: $(OUT)/final.sum
	cp $(OUT)/5_3_eco.def $(OUT)/final.def
	cp $(OUT)/5_3_eco.v $(OUT)/final.v
	FLOW_INPUT_DEF=$(OUT)/final.def FLOW_GDS=$@ GDS_ALLOW_EMPTY='fake.*' \
	  klayout -zz -r flow/gds.py > $(LOGS)/6_gds.log 2>&1 || { tail -5 $(LOGS)/6_gds.log; exit 1; }
	tail -1 $(LOGS)/6_gds.log

$(OUT)/final.png: $(OUT)/final.gds
	FLOW_INPUT_DEF=$(OUT)/final.def FLOW_PICTURE=$@ $(PICTURE_RUN) flow/picture.tcl > $(LOGS)/6_picture.log 2>&1

# HAND-OFF VIEWS
# The routed database, netlist and GDS as built; from the routed database, a LEF abstract, a Liberty timing model
# and SPEF for SS and FF, each corner in a session of its own, and each mode's constraints with their budgets
# resolved. The hand-off constraints check ends the target.
.PHONY: handoff
HANDOFF := $(OUT)/handoff
HANDOFF_MODES := func shift

handoff: $(OUT)/final.gds
	@mkdir -p $(HANDOFF) $(LOGS)
	cp $(OUT)/final.def $(HANDOFF)/$(DESIGN).def
	cp $(OUT)/final.v $(HANDOFF)/$(DESIGN).v
	cp $(OUT)/final.gds $(HANDOFF)/$(DESIGN).gds
	for view in SS FF; do \
	  HANDOFF_VIEW=$$view HANDOFF_DIR=$(HANDOFF) FLOW_INPUT_DEF=$(OUT)/final.def FLOW_SDC=constraints/func.sdc \
	    $(PNR_RUN) $(LOGS)/7_handoff_$$view.log flow/handoff.tcl > /dev/null || exit 1; \
	  $(PNR_CHECK_LOG) $(LOGS)/7_handoff_$$view.log || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_VIEW=sdc HANDOFF_DIR=$(HANDOFF) FLOW_INPUT_DEF=$(OUT)/final.def FLOW_SDC=constraints/$$mode.sdc \
	    $(PNR_RUN) $(LOGS)/7_handoff_$$mode.log flow/handoff.tcl > /dev/null || exit 1; \
	  $(PNR_CHECK_LOG) $(LOGS)/7_handoff_$$mode.log || exit 1; \
	done
	ls -l $(HANDOFF)
	$(MAKE) --no-print-directory handoff-sdc

# CHECKS
# The floorplan check holds the placed design to the flow settings; its second run must fail on a pin moved to the
# wrong edge.
check-floorplan: $(OUT)/3_1_global.def
	FLOW_INPUT_DEF=$< FLOORPLAN_DEF=$(OUT)/2_floorplan.def FLOW_SDC=constraints/func.sdc CHECK_CHAINS=1 \
	  $(PNR_RUN) $(LOGS)/check_floorplan.log flow/check_floorplan.tcl > /dev/null || { grep -h '^FAIL' $(LOGS)/check_floorplan.log; exit 1; }
	grep -h '^PASS\|^floorplan check' $(LOGS)/check_floorplan.log

check-floorplan-fails: $(OUT)/3_1_global.def
	python3 tests/cases/pin_on_wrong_edge.py $< $(OUT)/bad_pin_side.def
	! FLOW_INPUT_DEF=$(OUT)/bad_pin_side.def FLOORPLAN_DEF=$(OUT)/2_floorplan.def FLOW_SDC=constraints/func.sdc CHECK_CHAINS=1 \
	  $(PNR_RUN) $(LOGS)/check_floorplan_bad.log flow/check_floorplan.tcl > /dev/null
	grep -h '^FAIL' $(LOGS)/check_floorplan_bad.log

# Each mode's constraints on the placed design: every endpoint timed, every name matched, every supply pin joined.
check-modes: $(OUT)/3_1_global.def
	for mode in func shift; do \
	  FLOW_INPUT_DEF=$< FLOW_SDC=constraints/$$mode.sdc \
	    $(PNR_RUN) $(LOGS)/check_$$mode.log flow/check_mode.tcl > /dev/null || exit 1; \
	  $(PNR_CHECK_LOG) $(LOGS)/check_$$mode.log || exit 1; \
	done

equivalence: $(OUT)/3_1_global.def
	$(EQUIV_RUN) $(DESIGN) $(OUT)/1_synth_rtl.f $(OUT)/3_1_global.v $(OUT)/equivalence $(OUT)/1_synth_stages

early: $(OUT)/3_1_global.def
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $<

# FUNCTION
# The bench on the RTL with its coverage and mutants, and the lock and design checks; each sign-off subset writes to
# its own folder.
function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# CI
# Every step runs even after a failure; the last line counts them.
CI_STEPS := function ci-flow

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The flow through global placement, then the floorplan check, equivalence and the early sign-off run.
ci-flow: $(OUT)/3_1_global.def
	$(MAKE) check-modes
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) equivalence
	$(MAKE) early

# PROJECT CHECKS
# Lane latency, four-state reset and scan shift, which the sign-off command does not run. Each has a twin target that
# must fail on a bad input from tests/cases/: it passes only when the run ends with the check's FAIL line.
.PHONY: checks checks-fail lane-latency lane-latency-fails reset-x reset-x-fails scan-shift scan-shift-fails
.PHONY: lane-latency-netlist lane-latency-netlist-fails
CHECKS := $(BUILD)/checks
SCAN_NETLIST ?= $(OUT)/3_1_global.v

checks: lane-latency lane-latency-netlist reset-x scan-shift partner-reset accumulator-share search-window ahb-release \
  meas-overflow core-reset-pulse core-reset-pulse-netlist gates-bench repairs_beam repairs_lane
checks-fail: lane-latency-fails lane-latency-netlist-fails reset-x-fails scan-shift-fails partner-reset-fails accumulator-share-fails \
  search-window-fails ahb-release-fails core-reset-pulse-fails meas-overflow-fails gates-bench-fails repairs_beam-fails \
  repairs_lane-fails

# $(call expect_pass,LOG,NAME) and $(call expect_fail,LOG,NAME) after a run that wrote LOG
expect_pass = grep -q '^$(2) PASS' $(1) || { tail -20 $(1); echo "$(2): no PASS line in $(1)"; exit 1; }
expect_fail = grep -q '^$(2) FAIL' $(1) || { tail -20 $(1); echo "$(2): bad input not caught, see $(1)"; exit 1; }

# The write side alone at three FIFO depths, then the whole receiver from the lane pins to the core's sample time,
# where a lane must also be ready from its learning on. A second pass puts lane 1 more than a sample behind lane 0, so
# that it learns from a sync sample that lane 0 already took. The bad inputs are a late FIFO write, and a read side
# that marks its sync word ready at once at any age.
LANE_FLAGS := +no_learning_miss
LANE_BEHIND_FLAGS := +lane1_skew_ns=20

lane-latency:
	@mkdir -p $(CHECKS)/lane/timestamp $(CHECKS)/lane/behind
	$(LANE_SIM_RUN) rtl/sync_2ff.sv rtl/lane_rx.sv tests/lane_latency_tb.sv > $(CHECKS)/lane/run.log 2>&1 || true
	grep -v warning $(CHECKS)/lane/run.log
	$(TIMESTAMP_SIM_RUN) $(RTL_FILES) tests/timestamp_latency_tb.sv $(LANE_FLAGS) > $(CHECKS)/lane/timestamp/run.log 2>&1 || true
	grep -v warning $(CHECKS)/lane/timestamp/run.log
	$(TIMESTAMP_SIM_RUN) $(RTL_FILES) tests/timestamp_latency_tb.sv $(LANE_BEHIND_FLAGS) > $(CHECKS)/lane/behind/run.log 2>&1 || true
	grep -v warning $(CHECKS)/lane/behind/run.log
	@$(call expect_pass,$(CHECKS)/lane/run.log,LANE LATENCY)
	@$(call expect_pass,$(CHECKS)/lane/timestamp/run.log,TIMESTAMP LATENCY)
	@$(call expect_pass,$(CHECKS)/lane/behind/run.log,TIMESTAMP LATENCY)

lane-latency-fails:
	@mkdir -p $(CHECKS)/lane/late $(CHECKS)/lane/any_age
	patch -s -o - rtl/lane_rx.sv tests/cases/lane_write_late.patch > $(CHECKS)/lane/late/lane_rx.sv
	! $(LANE_SIM_RUN) rtl/sync_2ff.sv $(CHECKS)/lane/late/lane_rx.sv tests/lane_latency_tb.sv > $(CHECKS)/lane/late/run.log 2>&1
	grep -m 3 '^FAIL' $(CHECKS)/lane/late/run.log
	@$(call expect_fail,$(CHECKS)/lane/late/run.log,LANE LATENCY)
	! $(TIMESTAMP_SIM_RUN) $(patsubst rtl/lane_rx.sv,$(CHECKS)/lane/late/lane_rx.sv,$(RTL_FILES)) tests/timestamp_latency_tb.sv \
	  $(LANE_FLAGS) > $(CHECKS)/lane/late/timestamp.log 2>&1
	grep -m 3 '^FAIL' $(CHECKS)/lane/late/timestamp.log
	@$(call expect_fail,$(CHECKS)/lane/late/timestamp.log,TIMESTAMP LATENCY)
	patch -s -o - rtl/fifo_read.sv tests/cases/learn_ready_any_age.patch > $(CHECKS)/lane/any_age/fifo_read.sv
	! $(TIMESTAMP_SIM_RUN) $(patsubst rtl/fifo_read.sv,$(CHECKS)/lane/any_age/fifo_read.sv,$(RTL_FILES)) \
	  tests/timestamp_latency_tb.sv $(LANE_BEHIND_FLAGS) > $(CHECKS)/lane/any_age/run.log 2>&1
	grep -m 3 '^FAIL' $(CHECKS)/lane/any_age/run.log
	@$(call expect_fail,$(CHECKS)/lane/any_age/run.log,TIMESTAMP LATENCY)

# The receiver bench on a routed netlist (LANE_NETLIST), with the scan check's cell models, in both passes. The
# register bits that it observes are found in the netlist by name. The bad input swaps two bits of lane 0's write
# pointer at the core.
LANE_NETLIST ?= $(OUT)/final.v

lane-latency-netlist: $(LANE_NETLIST) tests/timestamp_latency_tb.sv tests/timestamp_probes.tcl $(CHECKS)/scan/cells.v
	@mkdir -p $(CHECKS)/lane/netlist/behind
	tclsh tests/timestamp_probes.tcl $(LANE_NETLIST) $(CHECKS)/lane/netlist/timestamp_probes.svh
	$(call TIMESTAMP_NETLIST_SIM_RUN,$(CHECKS)/lane/netlist) tests/timestamp_latency_tb.sv $(SCAN_MODELS) $(LANE_NETLIST) \
	  $(LANE_FLAGS) > $(CHECKS)/lane/netlist/run.log 2>&1 || true
	grep -v warning $(CHECKS)/lane/netlist/run.log
	$(call TIMESTAMP_NETLIST_SIM_RUN,$(CHECKS)/lane/netlist) tests/timestamp_latency_tb.sv $(SCAN_MODELS) $(LANE_NETLIST) \
	  $(LANE_BEHIND_FLAGS) > $(CHECKS)/lane/netlist/behind/run.log 2>&1 || true
	grep -v warning $(CHECKS)/lane/netlist/behind/run.log
	@$(call expect_pass,$(CHECKS)/lane/netlist/run.log,TIMESTAMP LATENCY)
	@$(call expect_pass,$(CHECKS)/lane/netlist/behind/run.log,TIMESTAMP LATENCY)

lane-latency-netlist-fails: $(LANE_NETLIST) tests/timestamp_latency_tb.sv tests/timestamp_probes.tcl $(CHECKS)/scan/cells.v
	@mkdir -p $(CHECKS)/lane/swap
	tclsh tests/cases/wptr_bits_swapped.tcl $(LANE_NETLIST) $(CHECKS)/lane/swap/netlist.v
	tclsh tests/timestamp_probes.tcl $(CHECKS)/lane/swap/netlist.v $(CHECKS)/lane/swap/timestamp_probes.svh
	! $(call TIMESTAMP_NETLIST_SIM_RUN,$(CHECKS)/lane/swap) tests/timestamp_latency_tb.sv $(SCAN_MODELS) \
	  $(CHECKS)/lane/swap/netlist.v $(LANE_FLAGS) > $(CHECKS)/lane/swap/run.log 2>&1
	grep -m 3 '^FAIL' $(CHECKS)/lane/swap/run.log
	@$(call expect_fail,$(CHECKS)/lane/swap/run.log,TIMESTAMP LATENCY)

reset-x:
	@mkdir -p $(CHECKS)/reset
	$(RESET_SIM_RUN) $(RTL_FILES) tests/reset_x_tb.sv > $(CHECKS)/reset/run.log 2>&1 || true
	grep -v warning $(CHECKS)/reset/run.log
	@$(call expect_pass,$(CHECKS)/reset/run.log,RESET X)

# Two bad inputs: lane clock gates no longer forced open in reset, and the CTRL register without its reset.
reset-x-fails:
	@mkdir -p $(CHECKS)/reset/gate $(CHECKS)/reset/ctrl
	patch -s -o - rtl/corr_array.sv tests/cases/lane_gate_closed_in_reset.patch > $(CHECKS)/reset/gate/corr_array.sv
	! $(RESET_SIM_RUN) $(patsubst rtl/corr_array.sv,$(CHECKS)/reset/gate/corr_array.sv,$(RTL_FILES)) tests/reset_x_tb.sv \
	  > $(CHECKS)/reset/gate/run.log 2>&1
	grep -m 3 '^FAIL' $(CHECKS)/reset/gate/run.log
	@$(call expect_fail,$(CHECKS)/reset/gate/run.log,RESET X)
	patch -s -o - rtl/reg_bank.sv tests/cases/ctrl_without_reset.patch > $(CHECKS)/reset/ctrl/reg_bank.sv
	! $(RESET_SIM_RUN) $(patsubst rtl/reg_bank.sv,$(CHECKS)/reset/ctrl/reg_bank.sv,$(RTL_FILES)) tests/reset_x_tb.sv \
	  > $(CHECKS)/reset/ctrl/run.log 2>&1
	grep -m 3 '^FAIL' $(CHECKS)/reset/ctrl/run.log
	@$(call expect_fail,$(CHECKS)/reset/ctrl/run.log,RESET X)

# SECOND REVIEW
# Each partner-reset synchronizer must feed only plain flops of its clock before logic (structure of the RTL); the
# correlator lane's accumulator entries, the search window, an AHB access just after hresetn, an AHB write against a
# short core reset and a full measurement FIFO each have a bench. Each bad input is a patch of one RTL file, or a
# plusarg.
.PHONY: partner-reset partner-reset-fails accumulator-share accumulator-share-fails search-window search-window-fails \
  ahb-release ahb-release-fails core-reset-pulse core-reset-pulse-fails meas-overflow meas-overflow-fails
.PHONY: core-reset-pulse-netlist
PARTNER_RUN = PARTNER_RTL="tests/models/ICGx8DC_ASAP7_75t_SL.v $(1)" PARTNER_OUT=$(2) yosys -q -c tests/partner_reset.tcl

partner-reset:
	@mkdir -p $(CHECKS)/partner
	$(call PARTNER_RUN,$(RTL_FILES),$(CHECKS)/partner) > $(CHECKS)/partner/run.log 2>&1 || true
	cat $(CHECKS)/partner/run.log
	@$(call expect_pass,$(CHECKS)/partner/run.log,PARTNER RESET)

partner-reset-fails:
	@mkdir -p $(CHECKS)/partner/bad
	patch -s -o - rtl/reset_sync.sv tests/cases/partner_reset_fast_assert.patch > $(CHECKS)/partner/bad/reset_sync.sv
	! $(call PARTNER_RUN,$(patsubst rtl/reset_sync.sv,$(CHECKS)/partner/bad/reset_sync.sv,$(RTL_FILES)),$(CHECKS)/partner/bad) \
	  > $(CHECKS)/partner/bad/run.log 2>&1
	@$(call expect_fail,$(CHECKS)/partner/bad/run.log,PARTNER RESET)

# $(call unit_bench,NAME,TOP,FILES,LABEL) runs a bench in the simulator and needs its PASS line;
# $(call unit_bench_fails,NAME,TOP,FILES,LABEL,RTL FILE,PATCH) runs it on a patched copy and needs its FAIL line.
unit_bench = mkdir -p $(CHECKS)/$(1) && $(UNIT_SIM_RUN) --top $(2) $(3) > $(CHECKS)/$(1)/run.log 2>&1 || true; \
  grep -v warning $(CHECKS)/$(1)/run.log | tail -5; $(call expect_pass,$(CHECKS)/$(1)/run.log,$(4))
unit_bench_fails = mkdir -p $(CHECKS)/$(1)/bad && patch -s -o - $(5) $(6) > $(CHECKS)/$(1)/bad/$(notdir $(5)) && \
  ! $(UNIT_SIM_RUN) --top $(2) $(patsubst $(5),$(CHECKS)/$(1)/bad/$(notdir $(5)),$(3)) > $(CHECKS)/$(1)/bad/run.log 2>&1; \
  $(call expect_fail,$(CHECKS)/$(1)/bad/run.log,$(4))
# $(call unit_bench_arg_fails,NAME,TOP,FILES,LABEL,PLUSARG,ITEM) runs it with a bad plusarg and needs its FAIL line
# and the count line of ITEM.
unit_bench_arg_fails = mkdir -p $(CHECKS)/$(1)/bad && \
  ! $(UNIT_SIM_RUN) --top $(2) $(3) $(5) > $(CHECKS)/$(1)/bad/run.log 2>&1; \
  grep '^FAIL: [0-9]' $(CHECKS)/$(1)/bad/run.log; $(call expect_fail,$(CHECKS)/$(1)/bad/run.log,$(4)); \
  grep -q '^FAIL: [0-9]* $(6)$$' $(CHECKS)/$(1)/bad/run.log || { echo "$(4): $(6) not caught, see $(CHECKS)/$(1)/bad/run.log"; exit 1; }

ACCUMULATOR_FILES = rtl/clock_gate.sv rtl/corr_lane.sv tests/accumulator_share_tb.sv
SEARCH_FILES = rtl/window_channel.sv rtl/window_writer.sv tests/search_window_tb.sv
AHB_RELEASE_FILES = $(RTL_FILES) tests/ahb_release_tb.sv
CORE_RESET_FILES = $(RTL_FILES) tests/core_reset_pulse_tb.sv
MEAS_FILES = rtl/clock_gate.sv rtl/meas_stream.sv tests/meas_overflow_tb.sv

accumulator-share:
	@$(call unit_bench,accumulator,accumulator_share_tb,-nospecify -v $(CLOCK_GATE_MODEL) $(ACCUMULATOR_FILES),ACCUMULATOR SHARE)

# The second bad input closes the lane gate in the add stage, which the accumulator entry gate assertion must report.
accumulator-share-fails:
	@$(call unit_bench_fails,accumulator,accumulator_share_tb,-nospecify -v $(CLOCK_GATE_MODEL) $(ACCUMULATOR_FILES),ACCUMULATOR SHARE,rtl/corr_lane.sv,tests/cases/beam_job_in_trs_entry.patch)
	@$(call unit_bench_fails,accumulator/gate,accumulator_share_tb,-nospecify -v $(CLOCK_GATE_MODEL) $(ACCUMULATOR_FILES),ACCUMULATOR SHARE,rtl/corr_lane.sv,tests/cases/lane_gate_misses_add_stage.patch)
	grep -m 1 'entry gate open while the lane gate is closed' $(CHECKS)/accumulator/gate/bad/run.log

search-window:
	@$(call unit_bench,search,search_window_tb,$(SEARCH_FILES),SEARCH WINDOW)

search-window-fails:
	@$(call unit_bench_fails,search,search_window_tb,$(SEARCH_FILES),SEARCH WINDOW,rtl/window_channel.sv,tests/cases/search_drops_prefix.patch)

ahb-release:
	@$(call unit_bench,ahb_release,ahb_release_tb,-nospecify -v $(CLOCK_GATE_MODEL) $(AHB_RELEASE_FILES),AHB RELEASE)

ahb-release-fails:
	@$(call unit_bench_fails,ahb_release,ahb_release_tb,-nospecify -v $(CLOCK_GATE_MODEL) $(AHB_RELEASE_FILES),AHB RELEASE,rtl/ahb_slave.sv,tests/cases/ahb_write_lost_in_reset.patch)

# Every synchronizer on the handshake path at its earlier edge, at its later edge, and at its later edge on the hclk
# side only. The bad inputs arm the core side after 4 cycles, and after 11 cycles, which replays only where the AHB
# side takes its later edge.
core-reset-pulse:
	@$(call unit_bench,core_reset/early,core_reset_pulse_tb,-nospecify -v $(CLOCK_GATE_MODEL) $(CORE_RESET_FILES),CORE RESET PULSE)
	@$(call unit_bench,core_reset/late,core_reset_pulse_tb,-nospecify -v $(CLOCK_GATE_MODEL) $(CORE_RESET_FILES) +late_edges,CORE RESET PULSE)
	@$(call unit_bench,core_reset/late_hclk,core_reset_pulse_tb,-nospecify -v $(CLOCK_GATE_MODEL) $(CORE_RESET_FILES) +late_edges=hclk,CORE RESET PULSE)

core-reset-pulse-fails:
	@$(call unit_bench_fails,core_reset/four,core_reset_pulse_tb,-nospecify -v $(CLOCK_GATE_MODEL) $(CORE_RESET_FILES),CORE RESET PULSE,rtl/reg_bank.sv,tests/cases/settle_four_cycles.patch)
	grep '^FAIL: [0-9]' $(CHECKS)/core_reset/four/bad/run.log
	@$(call unit_bench_fails,core_reset/eleven,core_reset_pulse_tb,-nospecify -v $(CLOCK_GATE_MODEL) $(CORE_RESET_FILES) +late_edges,CORE RESET PULSE,rtl/reg_bank.sv,tests/cases/settle_eleven_cycles.patch)
	grep '^FAIL: [0-9]' $(CHECKS)/core_reset/eleven/bad/run.log

# The bench on a routed netlist, with the scan check's cell models and fewer trials, at the earlier and at the later
# edge. Its probes and the synchronizers' first stages are found in the netlist by name.
NETLIST ?= $(OUT)/final.v
CORE_RESET_NETLIST_DIR := $(CHECKS)/core_reset/netlist
CORE_RESET_NETLIST_RUN = $(call CORE_RESET_NETLIST_SIM_RUN,$(CORE_RESET_NETLIST_DIR)) tests/core_reset_pulse_tb.sv \
  $(SCAN_MODELS) $(NETLIST) +trials=16 +mixed_trials=4

core-reset-pulse-netlist: $(NETLIST) tests/core_reset_pulse_tb.sv tests/core_reset_probes.tcl $(CHECKS)/scan/cells.v
	@mkdir -p $(CORE_RESET_NETLIST_DIR)/early $(CORE_RESET_NETLIST_DIR)/late
	tclsh tests/core_reset_probes.tcl $(NETLIST) $(CORE_RESET_NETLIST_DIR)/core_reset_probes.svh
	$(CORE_RESET_NETLIST_RUN) > $(CORE_RESET_NETLIST_DIR)/early/run.log 2>&1 || true
	grep -v warning $(CORE_RESET_NETLIST_DIR)/early/run.log | tail -5
	@$(call expect_pass,$(CORE_RESET_NETLIST_DIR)/early/run.log,CORE RESET PULSE)
	$(CORE_RESET_NETLIST_RUN) +late_edges > $(CORE_RESET_NETLIST_DIR)/late/run.log 2>&1 || true
	grep -v warning $(CORE_RESET_NETLIST_DIR)/late/run.log | tail -5
	@$(call expect_pass,$(CORE_RESET_NETLIST_DIR)/late/run.log,CORE RESET PULSE)

meas-overflow:
	@$(call unit_bench,meas,meas_overflow_tb,-nospecify -v $(CLOCK_GATE_MODEL) $(MEAS_FILES),MEAS OVERFLOW)

meas-overflow-fails:
	@$(call unit_bench_fails,meas,meas_overflow_tb,-nospecify -v $(CLOCK_GATE_MODEL) $(MEAS_FILES),MEAS OVERFLOW,rtl/meas_stream.sv,tests/cases/meas_record_split.patch)

# GATED REGISTERS BENCH
# The receiver's clock-gated registers read back after host writes and after a core reset, the scheduler's
# references after skipped windows, and PSS_PEAK for a peak on each correlator lane in turn. The bad inputs drop the
# core reset from beam 14's loop words, and stop lane 12 writing its job entries.
.PHONY: gates-bench gates-bench-fails
GATES_FILES = -nospecify -v $(CLOCK_GATE_MODEL) $(RTL_FILES) tb/model/ranging_model_pkg.sv tb/ranging_tb_pkg.sv \
  tb/lane_source.sv tb/ahb_master.sv tests/gates_tb.sv

gates-bench:
	@$(call unit_bench,gates/registers,gates_tb,$(GATES_FILES) +test=registers,BENCH)
	@$(call unit_bench,gates/search,gates_tb,$(GATES_FILES) +test=search,BENCH)

gates-bench-fails:
	@$(call unit_bench_fails,gates/registers,gates_tb,$(GATES_FILES) +test=registers,BENCH,rtl/loop_state.sv,tests/cases/loop_words_miss_core_reset.patch)
	grep -m 3 '^FAIL' $(CHECKS)/gates/registers/bad/run.log
	@$(call unit_bench_fails,gates/search,gates_tb,$(GATES_FILES) +test=search,BENCH,rtl/corr_lane.sv,tests/cases/lane_job_entries_unwritten.patch)
	grep -m 3 '^FAIL' $(CHECKS)/gates/search/bad/run.log
	@$(call unit_bench_fails,gates/search_q,gates_tb,$(GATES_FILES) +test=search,BENCH,rtl/corr_lane.sv,tests/cases/job_q_entry_misread.patch)
	grep -m 3 '^FAIL' $(CHECKS)/gates/search_q/bad/run.log

# BEAM REPAIRS BENCH
# The code loop's sign for a signal one sample early and one late, beams enabled again before their cut bursts would
# have ended, the first segment of bursts opened fewer than three periods before their first sample, and BEAM_EN
# clears after which no window may open or be skipped. The bad inputs bring back the early-minus-late DLL error, let
# a lane run on with a burst whose beam was disabled, give lanes 0 to 7 the broadcast samples without the three
# periods of delay that the TRS taps need, and clear the timing correction with the register bit while the window
# checks follow the period copy; each run must fail on its own item.
.PHONY: repairs_beam repairs_beam-fails
BEAM_REPAIRS_FILES = -nospecify -v $(CLOCK_GATE_MODEL) $(RTL_FILES) tb/model/ranging_model_pkg.sv tb/ranging_tb_pkg.sv \
  tb/lane_source.sv tb/ahb_master.sv tests/repairs_beam_tb.sv

repairs_beam:
	@$(call unit_bench,beam/dll,repairs_beam_tb,$(BEAM_REPAIRS_FILES) +test=dll,BEAM REPAIRS)
	@$(call unit_bench,beam/reenable,repairs_beam_tb,$(BEAM_REPAIRS_FILES) +test=reenable,BEAM REPAIRS)
	@$(call unit_bench,beam/lead,repairs_beam_tb,$(BEAM_REPAIRS_FILES) +test=lead,BEAM REPAIRS)
	@$(call unit_bench,beam/disable,repairs_beam_tb,$(BEAM_REPAIRS_FILES) +test=disable,BEAM REPAIRS)

repairs_beam-fails:
	@$(call unit_bench_fails,beam/dll,repairs_beam_tb,$(BEAM_REPAIRS_FILES) +test=dll,BEAM REPAIRS,rtl/loop_update.sv,tests/cases/dll_early_minus_late.patch)
	grep '^FAIL: [0-9]' $(CHECKS)/beam/dll/bad/run.log
	grep -q '^FAIL: [0-9]* updates with the signal at tap 3 that left RHO at zero or above' $(CHECKS)/beam/dll/bad/run.log
	@$(call unit_bench_fails,beam/reenable,repairs_beam_tb,$(BEAM_REPAIRS_FILES) +test=reenable,BEAM REPAIRS,rtl/corr_lane.sv,tests/cases/cut_burst_runs_on.patch)
	grep '^FAIL: [0-9]' $(CHECKS)/beam/reenable/bad/run.log
	grep -q '^FAIL: [0-9]* beam-state words or prompt copies changed between a cut and the new window' $(CHECKS)/beam/reenable/bad/run.log
	@$(call unit_bench_fails,beam/lead,repairs_beam_tb,$(BEAM_REPAIRS_FILES) +test=lead,BEAM REPAIRS,rtl/corr_array.sv,tests/cases/trs_samples_undelayed.patch)
	grep '^FAIL: [0-9]' $(CHECKS)/beam/lead/bad/run.log
	grep -q '^FAIL: [0-9]* first-segment taps at a small LEAD' $(CHECKS)/beam/lead/bad/run.log
	@$(call unit_bench_fails,beam/disable,repairs_beam_tb,$(BEAM_REPAIRS_FILES) +test=disable,BEAM REPAIRS,rtl/burst_sched.sv,tests/cases/correction_cleared_before_period.patch)
	grep '^FAIL: [0-9]' $(CHECKS)/beam/disable/bad/run.log
	grep -q '^FAIL: [0-9]* R_TRS values moved after a BEAM_EN clear with no window due' $(CHECKS)/beam/disable/bad/run.log

# LANE REPAIRS BENCH
# A lane clock stopped for 1 to 9 sample periods at several phases and twelve times for one, where the stopped lane
# must be zero until its next sync sample and aligned after it while the other lane loses nothing; and core and
# lane reset pulses from 0.3 ns, after which no lane FIFO may lose a sample or pass a word written before the reset.
# The bad inputs bring back a lane that keeps its offset across a stopped clock, one that keeps it against a
# contradicting sync sample, and read sides that leave reset with the resets alone, before their write sides have
# taken them.
.PHONY: repairs_lane repairs_lane-fails
REPAIRS_LANE_FILES = -nospecify -v $(CLOCK_GATE_MODEL) $(RTL_FILES) tb/model/ranging_model_pkg.sv tb/ranging_tb_pkg.sv \
  tb/lane_source.sv tb/ahb_master.sv tests/repairs_lane_tb.sv

repairs_lane:
	@$(call unit_bench,repairs_lane/lanestop,repairs_lane_tb,$(REPAIRS_LANE_FILES) +test=lanestop,LANE REPAIRS)
	@$(call unit_bench,repairs_lane/fiforeset,repairs_lane_tb,$(REPAIRS_LANE_FILES) +test=fiforeset,LANE REPAIRS)

repairs_lane-fails:
	@$(call unit_bench_fails,repairs_lane/stop,repairs_lane_tb,$(REPAIRS_LANE_FILES) +test=lanestop,LANE REPAIRS,rtl/fifo_read.sv,tests/cases/lane_stop_not_detected.patch)
	grep '^FAIL: [0-9]' $(CHECKS)/repairs_lane/stop/bad/run.log
	@$(call unit_bench_fails,repairs_lane/contradiction,repairs_lane_tb,$(REPAIRS_LANE_FILES) +test=lanestop,LANE REPAIRS,rtl/fifo_read.sv,tests/cases/sync_contradiction_ignored.patch)
	grep '^FAIL: [0-9]' $(CHECKS)/repairs_lane/contradiction/bad/run.log
	@$(call unit_bench_fails,repairs_lane/fiforeset,repairs_lane_tb,$(REPAIRS_LANE_FILES) +test=fiforeset,LANE REPAIRS,rtl/ranging_rx.sv,tests/cases/read_side_released_early.patch)
	grep '^FAIL: [0-9]' $(CHECKS)/repairs_lane/fiforeset/bad/run.log

# Cell models for the netlist: the kit's typical Liberty turned into Verilog, plus the clock gate, which that leaves
# out, and the empty tap and fill cells.
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
SCAN_LIBERTY := $(LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  $(foreach vt,RVT LVT SLVT,$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(foreach group,AO OA SIMPLE,$(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz))
SCAN_MODELS = $(CHECKS)/scan/cells.v $(PLATFORM_DIR)/verilog/stdcell/empty.v tests/models/ICGx8DC_ASAP7_75t_SL.v \
  rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv

$(CHECKS)/scan/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# The chain list is held to the netlist, then the bench runs on it in four states, from unknown flop states.
$(CHECKS)/scan/%/scan_chains.svh: $(CHECKS)/scan/%/netlist.v $(OUT)/scan_chains.txt tests/scan_chains.tcl
	tclsh tests/scan_chains.tcl $< $(OUT)/scan_chains.txt $@ > $(@D)/chains.log || { cat $(@D)/chains.log; exit 1; }
	cat $(@D)/chains.log

.SECONDARY: $(CHECKS)/scan/good/netlist.v $(CHECKS)/scan/cut/netlist.v

$(CHECKS)/scan/good/netlist.v: $(SCAN_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(CHECKS)/scan/cut/netlist.v: $(SCAN_NETLIST) $(OUT)/scan_chains.txt tests/cases/scan_cut.tcl
	@mkdir -p $(@D)
	tclsh tests/cases/scan_cut.tcl $< $(OUT)/scan_chains.txt $@

scan-shift: $(CHECKS)/scan/good/scan_chains.svh tests/scan_shift_tb.sv $(SCAN_MODELS)
	$(SCAN_SIM_RUN) -I$(CHECKS)/scan/good tests/scan_shift_tb.sv $(SCAN_MODELS) $(CHECKS)/scan/good/netlist.v \
	  > $(CHECKS)/scan/good/run.log 2>&1 || true
	cat $(CHECKS)/scan/good/run.log
	@$(call expect_pass,$(CHECKS)/scan/good/run.log,SCAN SHIFT)

scan-shift-fails: $(CHECKS)/scan/cut/scan_chains.svh tests/scan_shift_tb.sv $(SCAN_MODELS)
	! $(SCAN_SIM_RUN) -I$(CHECKS)/scan/cut tests/scan_shift_tb.sv $(SCAN_MODELS) $(CHECKS)/scan/cut/netlist.v \
	  > $(CHECKS)/scan/cut/run.log 2>&1
	cat $(CHECKS)/scan/cut/run.log
	@$(call expect_fail,$(CHECKS)/scan/cut/run.log,SCAN SHIFT)

include checks/checks.mk

# MUTANT PROOFS
# The survivor burst_buffer_port.sv:123 proved to change no output of channel P's read path, front_end.sv:152 none
# of the sample broadcast, and loop_update.sv:595 no timing correction that is read. Their bad inputs let a search
# start while one runs, let the broadcast load in every cycle, and raise the update flag while the engine is idle,
# and each proof must then fail.
.PHONY: mutant-proof mutant-proof-fails
mutant-proof:
	bash tests/mutant_proof.sh
	bash tests/broadcast_proof.sh
	bash tests/timing_proof.sh

mutant-proof-fails:
	! bash tests/mutant_proof.sh --bad
	! bash tests/broadcast_proof.sh --bad
	! bash tests/timing_proof.sh --bad

# SIGN-OFF
# The layout rebuilt to GDS, the whole sign-off command on it, then the project's own checks on its RTL, final
# netlist and layout, with their bad inputs. Every step runs even after a failure; the last line counts them.
SIGNOFF_STEPS := signoff-run check-floorplan check-floorplan-fails checks checks-fail layout-checks layout-checks-fail
SIGNOFF_JOBS ?= 2
# A whole run that should renew runs/signoff.csv takes SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-run
signoff: gds
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(OUT)/final.v; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)

# CLEAN
clean-flow:
	rm -rf $(OUT)
