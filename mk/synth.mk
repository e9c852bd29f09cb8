# Kit copy, synthesis of both levels and the withdrawn-macro check

KIT_DIR := $(BUILD)/kit/asap7
KIT_STAMP := $(BUILD)/kit/asap7.stamp
SYNTH_DIR := $(BUILD)/synth
WITHDRAWN_CHECK := python3 scripts/check_withdrawn_macro.py

.PHONY: kit synth synth-slice synth-top equiv-slice equiv-top check-withdrawn check-withdrawn-case synth-always test

# Kit copy without the withdrawn macro
# The script rewrites the stamp only when the platform or the script changed, so
# synthesis reruns only then.
kit: $(KIT_STAMP)
$(KIT_STAMP): synth-always
	python3 flow/kit/setup.py --out $(KIT_DIR)

# Synthesis
synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/vrc_slice/synth.v
synth-top: $(SYNTH_DIR)/vrc_top/synth.v

synth_sources_vrc_slice = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
synth_sources_vrc_top = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) rtl/slice/vrc_slice.sv

# Content hash of every input, rewritten only when it differs
$(SYNTH_DIR)/%/inputs.sha: $(KIT_STAMP) synth-always
	mkdir -p $(@D)
	sha256sum $(synth_sources_$*) constraints/$*_func.sdc constraints/margins.sdc \
	  tools/synth.tcl /opt/signoff/sdc.tcl $(KIT_STAMP) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha
	rm -f $@
	$(SYNTH) tools/synth.tcl $* $(@D) $(KIT_DIR) $(THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	$(WITHDRAWN_CHECK) $@ || { rm -f $@; exit 1; }
	cat $(@D)/vt.txt

# Equivalence of each netlist with its RTL
equiv-slice: $(SYNTH_DIR)/vrc_slice/synth.v
equiv-top: $(SYNTH_DIR)/vrc_top/synth.v
equiv-slice equiv-top:
	$(EQUIV_PROVE) $(notdir $(<D)) --netlist $< --stages $(<D)/stages \
	  --out $(SYNTH_DIR)/equiv/$(notdir $(<D)) --kit $(KIT_DIR) --threads $(THREADS)

# Withdrawn macro in every netlist and DEF of synthesis and of both layouts.
# Each stage's files must be there, so a build that stopped early or a stage
# that stopped writing its DEF fails as well.
WITHDRAWN_BUILD ?= $(BUILD)
WITHDRAWN_SLICE_STAGES := 1_1_init 1_floorplan 2_pdn 3_scan 4_place_first 5_place_global placed \
  6_cts 7_cts_repair 8_route_global 9_route 10_fill 11_eco final
WITHDRAWN_TOP_STAGES ?= floorplan placed final

withdrawn_files = $(foreach level,vrc_slice vrc_top,$(1)/synth/$(level)/synth.v) $(1)/vrc_slice/final.v \
  $(if $(filter final,$(WITHDRAWN_TOP_STAGES)),$(1)/vrc_top/final.v) \
  $(WITHDRAWN_SLICE_STAGES:%=$(1)/vrc_slice/%.def) $(1)/vrc_slice/views/vrc_slice.v \
  $(WITHDRAWN_TOP_STAGES:%=$(1)/vrc_top/%.def)
withdrawn_check = $(WITHDRAWN_CHECK) $(call withdrawn_files,$(1)) --search $(addprefix $(1)/,synth vrc_slice vrc_top)

check-withdrawn:
	$(call withdrawn_check,$(WITHDRAWN_BUILD))

# The check must reject a netlist or DEF that names the macro, and a build
# folder that lacks a stage's file or holds a bad file off the list
WITHDRAWN_CASES := $(BUILD)/check-cases/withdrawn

check-withdrawn-case:
	mkdir -p $(BUILD)/check-cases
	$(call check_must_fail,$(WITHDRAWN_CHECK) tests/cases/withdrawn_macro.v,withdrawn_netlist,$(strip \
	  FAIL tests/cases/withdrawn_macro.v: names fakeram_256x128))
	$(call check_must_fail,$(WITHDRAWN_CHECK) tests/cases/withdrawn_macro.def,withdrawn_def,$(strip \
	  FAIL tests/cases/withdrawn_macro.def: names fakeram_256x128))
	rm -rf $(WITHDRAWN_CASES) && mkdir -p $(WITHDRAWN_CASES)
	for file in $(call withdrawn_files,$(WITHDRAWN_CASES)); do \
	  mkdir -p $$(dirname $$file) && echo 'module stage; endmodule' > $$file; done
	$(call withdrawn_check,$(WITHDRAWN_CASES)) > $(WITHDRAWN_CASES).log \
	  || { echo "check-withdrawn-case: a clean build folder failed"; tail $(WITHDRAWN_CASES).log; exit 1; }
	mv $(WITHDRAWN_CASES)/vrc_top/placed.def $(WITHDRAWN_CASES)/placed.def
	$(call check_must_fail,$(call withdrawn_check,$(WITHDRAWN_CASES)),withdrawn_missing,$(strip \
	  FAIL $(WITHDRAWN_CASES)/vrc_top/placed.def: missing))
	mv $(WITHDRAWN_CASES)/placed.def $(WITHDRAWN_CASES)/vrc_top/placed.def
	cp tests/cases/withdrawn_macro.def $(WITHDRAWN_CASES)/vrc_slice/6_cts.def
	$(call check_must_fail,$(call withdrawn_check,$(WITHDRAWN_CASES)),withdrawn_stage,$(strip \
	  FAIL $(WITHDRAWN_CASES)/vrc_slice/6_cts.def: names))
	echo 'module stage; endmodule' > $(WITHDRAWN_CASES)/vrc_slice/6_cts.def
	mkdir -p $(WITHDRAWN_CASES)/vrc_top/signoff_early
	cp tests/cases/withdrawn_macro.v $(WITHDRAWN_CASES)/vrc_top/signoff_early/final.v
	$(call check_must_fail,$(call withdrawn_check,$(WITHDRAWN_CASES)),withdrawn_found,$(strip \
	  FAIL $(WITHDRAWN_CASES)/vrc_top/signoff_early/final.v: names))

test: check-withdrawn-case

synth-always:

.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha
