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

# The bad constraints sit beside a copy of common.sdc, which func.sdc reads from its own folder.
lane-margins-fails:
	@mkdir -p $(LAYOUT_CHECKS)/lane-margins/bad
	patch -s -o - constraints/func.sdc tests/cases/lane0_eye_closed.patch > $(LAYOUT_CHECKS)/lane-margins/bad/func.sdc
	cp constraints/common.sdc $(LAYOUT_CHECKS)/lane-margins/bad/
	! $(call layout_check,lane_margins.tcl,$(LAYOUT_CHECKS)/lane-margins/bad,$(ROUTED_DEF),$(LAYOUT_CHECKS)/lane-margins/bad/func.sdc)
	@$(call verdicts,$(LAYOUT_CHECKS)/lane-margins/bad)
	@$(call expect_item_fail,$(LAYOUT_CHECKS)/lane-margins/bad,rx0:rise:setup:slow)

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
