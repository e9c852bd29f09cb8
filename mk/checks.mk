# Floorplan, scan and threshold checks of both levels, and their bad-input cases

CHECK_KIT_LEF := $(BUILD)/kit/asap7/lef
CHECK_LEFS = $(addprefix --lef ,$(wildcard $(CHECK_KIT_LEF)/asap7sc7p5t_28_*L_1x_220121a.lef) \
  $(CHECK_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(CHECK_KIT_LEF)/fakeram_256x64.lef $(CHECK_KIT_LEF)/fakeregfile_64x64.lef)
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py
VT_CHECK = python3 scripts/check_vt_share.py
CHECK_SLICE_STAGE ?= 5_place_global
CHECK_TOP_DB ?= $(BUILD)/vrc_top/placed

CHECK_DESIGN_ENV = KIT=$(BUILD)/kit/asap7 SETTINGS=flow/slice/settings.tcl FLOW_COMMON=flow/common \
  RESULTS=$(BUILD)/vrc_slice STAGE=$(CHECK_SLICE_STAGE)

CHECKS := check-design-slice check-floorplan-slice check-floorplan-top check-vt-slice check-vt-top \
  check-cases
.PHONY: $(CHECKS)
$(CHECKS): override THREADS = 4

# Constraints, macros and supplies of the placed slice
check-design-slice: $(BUILD)/vrc_slice/$(CHECK_SLICE_STAGE).odb
	env $(CHECK_DESIGN_ENV) SDC=constraints/vrc_slice_func.sdc $(PNR) flow/common/check_design.tcl \
	  > $(BUILD)/vrc_slice/logs/check_design.log 2>&1 || { tail -20 $(BUILD)/vrc_slice/logs/check_design.log; exit 1; }
	grep "check:" $(BUILD)/vrc_slice/logs/check_design.log

# Floorplan and scan targets
check-floorplan-slice: $(BUILD)/vrc_slice/$(CHECK_SLICE_STAGE).odb
	$(FLOORPLAN_CHECK) --def $(BUILD)/vrc_slice/$(CHECK_SLICE_STAGE).def --settings flow/slice/settings.tcl \
	  $(CHECK_LEFS)

check-floorplan-top: $(CHECK_TOP_DB).odb $(BUILD)/vrc_slice/views/vrc_slice.lef
	$(FLOORPLAN_CHECK) --def $(CHECK_TOP_DB).def --settings flow/top/settings.tcl $(CHECK_LEFS) \
	  --lef $(BUILD)/vrc_slice/views/vrc_slice.lef

# SLVT share of each level, in the netlist and after repair
check-vt-slice: $(BUILD)/vrc_slice/$(CHECK_SLICE_STAGE).odb
	$(VT_CHECK) $(SLICE_NETLIST) $(BUILD)/vrc_slice/$(CHECK_SLICE_STAGE).def

check-vt-top: $(CHECK_TOP_DB).odb
	$(VT_CHECK) $(BUILD)/synth/vrc_top/synth.v $(CHECK_TOP_DB).def

# Each check must fail on its bad input, and for the reason that the case was made for
check_must_fail = if $(1) > $(BUILD)/check-cases/$(2).log 2>&1; then \
  echo "check-cases: $(2) passed a bad input"; cat $(BUILD)/check-cases/$(2).log; exit 1; \
  elif ! grep -q "$(3)" $(BUILD)/check-cases/$(2).log; then \
  echo "check-cases: $(2) failed without '$(3)'"; tail -20 $(BUILD)/check-cases/$(2).log; exit 1; \
  else echo "check-cases: $(2) failed as it must:"; grep -E "FAIL|check:" $(BUILD)/check-cases/$(2).log | head -14; fi

check-cases: $(BUILD)/vrc_slice/$(CHECK_SLICE_STAGE).odb
	mkdir -p $(BUILD)/check-cases
	$(call check_must_fail,$(FLOORPLAN_CHECK) --def tests/cases/floorplan_slice_bad.def \
	  --settings tests/cases/floorplan_slice_settings.tcl $(CHECK_LEFS),floorplan_slice,FAIL macro orientation)
	$(call check_must_fail,$(FLOORPLAN_CHECK) --def tests/cases/floorplan_top_bad.def \
	  --settings flow/top/settings.tcl $(CHECK_LEFS) --lef tests/cases/floorplan_slice_outline.lef,floorplan_top,FAIL channels)
	$(call check_must_fail,$(VT_CHECK) tests/cases/vt_share_slvt.v,vt_share,limit 32%: FAIL)
	$(call check_must_fail,env $(CHECK_DESIGN_ENV) SDC=tests/cases/check_design_unmatched.sdc \
	  $(PNR) flow/common/check_design.tcl,design_unmatched,queries match nothing)
	$(call check_must_fail,env $(CHECK_DESIGN_ENV) SDC=tests/cases/check_design_unconstrained.sdc \
	  $(PNR) flow/common/check_design.tcl,design_unconstrained,unconstrained endpoints)
	$(call check_must_fail,env $(CHECK_DESIGN_ENV) SDC=constraints/vrc_slice_func.sdc \
	  CHECK_EDIT=tests/cases/check_design_macro_overlap.tcl $(PNR) flow/common/check_design.tcl,design_macro,macro check: 1 faults)
	$(call check_must_fail,env $(CHECK_DESIGN_ENV) SDC=constraints/vrc_slice_func.sdc \
	  CHECK_EDIT=tests/cases/check_design_open_supply.tcl $(PNR) flow/common/check_design.tcl,design_supply,supply pins unconnected)

test: check-cases
