# LAYOUT CHECKS
# SLVT share, clock trees, lane capture margins and uncertainty by path class, on the routed design. Each has a twin
# target that must fail on a bad input from tests/cases/: it passes only when the check exits non-zero with the
# FAIL line of the item that the bad input breaks.
.PHONY: layout-checks layout-checks-fail slvt-share slvt-share-fails clock-tree clock-tree-fails \
  lane-margins lane-margins-fails uncertainty uncertainty-fails
LAYOUT_CHECKS := $(BUILD)/checks
ROUTED_DEF ?= $(OUT)/final.def

layout-checks: slvt-share clock-tree lane-margins uncertainty
layout-checks-fail: slvt-share-fails clock-tree-fails lane-margins-fails uncertainty-fails

# $(call layout_check,SCRIPT,FOLDER,DEF,SDC) runs checks/SCRIPT with its log and outputs in FOLDER;
# $(call verdicts,FOLDER) prints the verdict lines of that log.
layout_check = CHECK_DIR=$(2) FLOW_INPUT_DEF=$(3) FLOW_SDC=$(4) $(PNR_RUN) $(2)/run.log checks/$(1) > /dev/null
verdicts = grep -h '^PASS\|^FAIL\|^INFO\|^Error\| check: [0-9]* failed$$' $(1)/run.log
expect_item_fail = grep -q '^FAIL $(2):' $(1)/run.log || { echo "$(2): bad input not caught, see $(1)/run.log"; exit 1; }

# SLVT SHARE
slvt-share:
	@mkdir -p $(LAYOUT_CHECKS)/slvt-share
	$(call layout_check,slvt_share.tcl,$(LAYOUT_CHECKS)/slvt-share,$(ROUTED_DEF),constraints/func.sdc) \
	  || { $(call verdicts,$(LAYOUT_CHECKS)/slvt-share); exit 1; }
	@$(call verdicts,$(LAYOUT_CHECKS)/slvt-share)

slvt-share-fails:
	@mkdir -p $(LAYOUT_CHECKS)/slvt-share/bad
	tclsh tests/cases/logic_all_slvt.tcl $(ROUTED_DEF) $(LAYOUT_CHECKS)/slvt-share/bad/final.def
	! $(call layout_check,slvt_share.tcl,$(LAYOUT_CHECKS)/slvt-share/bad,$(LAYOUT_CHECKS)/slvt-share/bad/final.def,constraints/func.sdc)
	@$(call verdicts,$(LAYOUT_CHECKS)/slvt-share/bad)
	@$(call expect_item_fail,$(LAYOUT_CHECKS)/slvt-share/bad,slvt_share)

# CLOCK TREES
clock-tree:
	@mkdir -p $(LAYOUT_CHECKS)/clock-tree
	$(call layout_check,clock_tree.tcl,$(LAYOUT_CHECKS)/clock-tree,$(ROUTED_DEF),constraints/func.sdc) \
	  || { $(call verdicts,$(LAYOUT_CHECKS)/clock-tree); exit 1; }
	@$(call verdicts,$(LAYOUT_CHECKS)/clock-tree)

clock-tree-fails:
	@mkdir -p $(LAYOUT_CHECKS)/clock-tree/bad
	tclsh tests/cases/capture_on_domain_leaf.tcl $(ROUTED_DEF) $(LAYOUT_CHECKS)/clock-tree/bad/final.def
	! $(call layout_check,clock_tree.tcl,$(LAYOUT_CHECKS)/clock-tree/bad,$(LAYOUT_CHECKS)/clock-tree/bad/final.def,constraints/func.sdc)
	@$(call verdicts,$(LAYOUT_CHECKS)/clock-tree/bad)
	@$(call expect_item_fail,$(LAYOUT_CHECKS)/clock-tree/bad,rx0:skew)

# LANE MARGINS
lane-margins:
	@mkdir -p $(LAYOUT_CHECKS)/lane-margins
	$(call layout_check,lane_margins.tcl,$(LAYOUT_CHECKS)/lane-margins,$(ROUTED_DEF),constraints/func.sdc) \
	  || { $(call verdicts,$(LAYOUT_CHECKS)/lane-margins); exit 1; }
	@$(call verdicts,$(LAYOUT_CHECKS)/lane-margins)
	cat $(LAYOUT_CHECKS)/lane-margins/lane_margins.txt
	test $$(grep -c '^rx[01],' $(LAYOUT_CHECKS)/lane-margins/lane_margins.csv) -eq 64

# The bad constraints sit beside a copy of common.sdc, which func.sdc reads from its own folder.
lane-margins-fails:
	@mkdir -p $(LAYOUT_CHECKS)/lane-margins/bad
	patch -s -o - constraints/func.sdc tests/cases/lane0_eye_closed.patch > $(LAYOUT_CHECKS)/lane-margins/bad/func.sdc
	cp constraints/common.sdc $(LAYOUT_CHECKS)/lane-margins/bad/
	! $(call layout_check,lane_margins.tcl,$(LAYOUT_CHECKS)/lane-margins/bad,$(ROUTED_DEF),$(LAYOUT_CHECKS)/lane-margins/bad/func.sdc)
	@$(call verdicts,$(LAYOUT_CHECKS)/lane-margins/bad)
	@$(call expect_item_fail,$(LAYOUT_CHECKS)/lane-margins/bad,rx0:rise:data0:setup:slow)

# UNCERTAINTY
# One run for each mode's constraints.
uncertainty:
	@mkdir -p $(LAYOUT_CHECKS)/uncertainty/func $(LAYOUT_CHECKS)/uncertainty/shift
	$(call layout_check,uncertainty.tcl,$(LAYOUT_CHECKS)/uncertainty/func,$(ROUTED_DEF),constraints/func.sdc) \
	  || { $(call verdicts,$(LAYOUT_CHECKS)/uncertainty/func); exit 1; }
	@$(call verdicts,$(LAYOUT_CHECKS)/uncertainty/func)
	$(call layout_check,uncertainty.tcl,$(LAYOUT_CHECKS)/uncertainty/shift,$(ROUTED_DEF),constraints/shift.sdc) \
	  || { $(call verdicts,$(LAYOUT_CHECKS)/uncertainty/shift); exit 1; }
	@$(call verdicts,$(LAYOUT_CHECKS)/uncertainty/shift)

uncertainty-fails:
	@mkdir -p $(LAYOUT_CHECKS)/uncertainty/bad
	patch -s -o - constraints/func.sdc tests/cases/capture_uncertainty_dropped.patch > $(LAYOUT_CHECKS)/uncertainty/bad/func.sdc
	cp constraints/common.sdc $(LAYOUT_CHECKS)/uncertainty/bad/
	! $(call layout_check,uncertainty.tcl,$(LAYOUT_CHECKS)/uncertainty/bad,$(ROUTED_DEF),$(LAYOUT_CHECKS)/uncertainty/bad/func.sdc)
	@$(call verdicts,$(LAYOUT_CHECKS)/uncertainty/bad)
	@$(call expect_item_fail,$(LAYOUT_CHECKS)/uncertainty/bad,setup:rx0_capture)

# HAND-OFF CONSTRAINTS
# The flow tool writes each mode's constraints as it reads them on the routed design, and the plain timer reads the
# handed-off SDC of that mode on the handed-off netlist and SS SPEF. Clocks, port delays and case analysis must be
# equal, and the handed-off file must hold constraints only. It needs the views of make handoff, which runs it.
.PHONY: handoff-sdc handoff-sdc-fails
HANDOFF_CHECKS := $(LAYOUT_CHECKS)/handoff-sdc

# $(call project_sdc,FOLDER,MODE) writes FOLDER/project/project.sdc;
# $(call handoff_read,FOLDER,MODE,SDC) reads SDC in the plain timer and compares it with that file.
project_sdc = mkdir -p $(1)/project && CHECK_STEP=project $(call layout_check,handoff_sdc.tcl,$(1)/project,$(ROUTED_DEF),constraints/$(2).sdc)
handoff_read = CHECK_STEP=handoff CHECK_DIR=$(1) FLOW_SDC=constraints/$(2).sdc HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(3) \
  PROJECT_SDC=$(1)/project/project.sdc $(STA_RUN) checks/handoff_sdc.tcl > $(1)/run.log 2>&1

handoff-sdc:
	@for mode in $(HANDOFF_MODES); do \
	  $(call project_sdc,$(HANDOFF_CHECKS)/$$mode,$$mode) || { $(call verdicts,$(HANDOFF_CHECKS)/$$mode/project); exit 1; }; \
	  $(call verdicts,$(HANDOFF_CHECKS)/$$mode/project); \
	  $(call handoff_read,$(HANDOFF_CHECKS)/$$mode,$$mode,$(HANDOFF)/$(DESIGN)_$$mode.sdc) \
	    || { $(call verdicts,$(HANDOFF_CHECKS)/$$mode); exit 1; }; \
	  $(call verdicts,$(HANDOFF_CHECKS)/$$mode); \
	  grep -q '^handoff-sdc check: 0 failed$$' $(HANDOFF_CHECKS)/$$mode/run.log || exit 1; \
	done

# Two bad inputs: the functional SDC with one budget raised by hand, and the project's shift constraints copied as
# they stand, which source files from elsewhere.
handoff-sdc-fails:
	@mkdir -p $(HANDOFF_CHECKS)/bad/edited $(HANDOFF_CHECKS)/bad/copied
	tclsh tests/cases/handoff_budget_raised.tcl $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF_CHECKS)/bad/edited/$(DESIGN)_func.sdc
	$(call project_sdc,$(HANDOFF_CHECKS)/bad/edited,func)
	! $(call handoff_read,$(HANDOFF_CHECKS)/bad/edited,func,$(HANDOFF_CHECKS)/bad/edited/$(DESIGN)_func.sdc)
	@$(call verdicts,$(HANDOFF_CHECKS)/bad/edited)
	@$(call expect_item_fail,$(HANDOFF_CHECKS)/bad/edited,func:input_delays)
	cp constraints/shift.sdc $(HANDOFF_CHECKS)/bad/copied/$(DESIGN)_shift.sdc
	$(call project_sdc,$(HANDOFF_CHECKS)/bad/copied,shift)
	! $(call handoff_read,$(HANDOFF_CHECKS)/bad/copied,shift,$(HANDOFF_CHECKS)/bad/copied/$(DESIGN)_shift.sdc)
	@$(call verdicts,$(HANDOFF_CHECKS)/bad/copied)
	@$(call expect_item_fail,$(HANDOFF_CHECKS)/bad/copied,shift:self_contained)

# HAND-OFF OUTLINE AND PINS
# The hand-off LEF must keep the size and every signal pin (name, direction, layer and shape) of a reference LEF,
# release 1.1's by default: make eco-handoff in a clean clone of 612335f writes it to build/eco1/handoff, and it is
# copied to the folder below. The bad input moves one pin by 0.5 um.
.PHONY: lef-compare lef-compare-fails
REFERENCE_LEF ?= $(BUILD)/release11/ranging_rx.lef

lef-compare: $(HANDOFF)/$(DESIGN).lef
	python3 checks/lef_compare.py $(REFERENCE_LEF) $(HANDOFF)/$(DESIGN).lef

lef-compare-fails: $(HANDOFF)/$(DESIGN).lef
	@mkdir -p $(LAYOUT_CHECKS)/lef-compare
	python3 tests/cases/lef_pin_moved.py $(HANDOFF)/$(DESIGN).lef $(LAYOUT_CHECKS)/lef-compare/moved.lef
	! python3 checks/lef_compare.py $(REFERENCE_LEF) $(LAYOUT_CHECKS)/lef-compare/moved.lef
