# Hand-off views of both levels from their final databases, with their checks and a manifest

HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_KIT ?= $(HANDOFF_SOURCE)/kit/asap7
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SLICE_RUN ?=
HANDOFF_TOP_RUN ?=
# Largest difference between the top timed on the slices' models and flat timing
HANDOFF_TIMING_LIMIT_PS ?= 10

HANDOFF_TARGETS := handoff handoff-check-bad handoff-cases
.PHONY: $(HANDOFF_TARGETS) handoff-always
$(HANDOFF_TARGETS) $(HANDOFF_DIR)/% $(HANDOFF_WORK)/%: override THREADS = 3

# Databases read
# They are checked by hand and never named as prerequisites, so that no rule
# of the layout runs from here, whatever HANDOFF_SOURCE points at.
HANDOFF_SLICE_SOURCE := $(HANDOFF_SOURCE)/vrc_slice
HANDOFF_TOP_SOURCE := $(HANDOFF_SOURCE)/vrc_top
handoff_sources = $(HANDOFF_SLICE_SOURCE)/final.odb $(HANDOFF_SLICE_SOURCE)/final.def \
  $(HANDOFF_SLICE_SOURCE)/views.sha $(HANDOFF_SLICE_SOURCE)/views/vrc_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_SOURCE)/views/vrc_slice_$(corner).lib) \
  $(HANDOFF_SLICE_SOURCE)/views/vrc_slice.v $(HANDOFF_SLICE_SOURCE)/views/vrc_slice.spef \
  $(HANDOFF_SLICE_SOURCE)/views/vrc_slice.gds \
  $(HANDOFF_TOP_SOURCE)/final.odb $(HANDOFF_TOP_SOURCE)/final.def $(HANDOFF_TOP_SOURCE)/final.v \
  $(HANDOFF_TOP_SOURCE)/final.gds $(HANDOFF_TOP_SOURCE)/route_global.sha $(HANDOFF_KIT)/rcx_patterns.rules

# Hash of the databases, rewritten only when one of them changes. The slice's
# views must come from its final database, and the top must have been routed
# on those views.
handoff_hash_of = $$(grep -E " ($(1))$$" $(2) | cut -d' ' -f1)
$(HANDOFF_WORK)/sources.sha: handoff-always
	@mkdir -p $(@D)
	@for file in $(handoff_sources); do \
	  test -s $$file || { echo "handoff: missing $$file"; exit 1; }; done
	@sha256sum $(handoff_sources) > $@.new
	@test "$(call handoff_hash_of,.*vrc_slice/final.odb,$@.new)" = \
	  "$(call handoff_hash_of,.*vrc_slice/final.odb,$(HANDOFF_SLICE_SOURCE)/views.sha)" \
	  || { echo "handoff: the slice's views were not written from its final.odb"; rm $@.new; exit 1; }
	@for view in vrc_slice.lef vrc_slice_SS.lib vrc_slice_FF.lib; do \
	  test "$(call handoff_hash_of,.*views/$$view,$@.new)" = \
	    "$(call handoff_hash_of,.*views/$$view,$(HANDOFF_TOP_SOURCE)/route_global.sha)" \
	  || { echo "handoff: the top was not routed on the slice's $$view"; rm $@.new; exit 1; }; done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: databases changed"; fi

# Slice views
# The slice flow writes them, and only the Liberty area changes here.
HANDOFF_SLICE_DIR := $(HANDOFF_DIR)/vrc_slice
HANDOFF_SLICE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_DIR)/vrc_slice_$(corner).lib)
HANDOFF_SLICE_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_DIR)/vrc_slice_$(corner).spef)
HANDOFF_SLICE_FILES := $(HANDOFF_SLICE_DIR)/vrc_slice.lef $(HANDOFF_SLICE_LIBS) $(HANDOFF_SLICE_DIR)/vrc_slice.v \
  $(HANDOFF_SLICE_SPEFS) $(HANDOFF_SLICE_DIR)/vrc_slice.gds

# The kit has one set of RC rules, so each corner's SPEF is a link to the one extraction
handoff_spef_links = $(foreach corner,$(HANDOFF_CORNERS),ln -f $(1) $(2)_$(corner).spef;)

$(HANDOFF_SLICE_FILES) &: $(HANDOFF_WORK)/sources.sha flow/handoff/set_liberty_area.py
	mkdir -p $(HANDOFF_SLICE_DIR)
	cp $(HANDOFF_SLICE_SOURCE)/views/vrc_slice.lef $(HANDOFF_SLICE_SOURCE)/views/vrc_slice.v \
	  $(HANDOFF_SLICE_SOURCE)/views/vrc_slice.gds $(HANDOFF_SLICE_DIR)/
	$(foreach corner,$(HANDOFF_CORNERS),python3 flow/handoff/set_liberty_area.py --design vrc_slice \
	  --lef $(HANDOFF_SLICE_DIR)/vrc_slice.lef --lib $(HANDOFF_SLICE_SOURCE)/views/vrc_slice_$(corner).lib \
	  --out $(HANDOFF_SLICE_DIR)/vrc_slice_$(corner).lib;)
	cp $(HANDOFF_SLICE_SOURCE)/views/vrc_slice.spef $(HANDOFF_WORK)/vrc_slice.spef
	$(call handoff_spef_links,$(HANDOFF_WORK)/vrc_slice.spef,$(HANDOFF_SLICE_DIR)/vrc_slice)

# Top database, netlists and GDS
# The flat netlist holds the slice's module ahead of the top, for flat timing
HANDOFF_TOP_DIR := $(HANDOFF_DIR)/vrc_top
HANDOFF_TOP_COPIES := $(HANDOFF_TOP_DIR)/vrc_top.odb $(HANDOFF_TOP_DIR)/vrc_top.def $(HANDOFF_TOP_DIR)/vrc_top.v \
  $(HANDOFF_TOP_DIR)/vrc_top_flat.v $(HANDOFF_TOP_DIR)/vrc_top.gds
$(HANDOFF_TOP_COPIES) &: $(HANDOFF_WORK)/sources.sha
	mkdir -p $(HANDOFF_TOP_DIR)
	$(foreach suffix,odb def v gds,cp $(HANDOFF_TOP_SOURCE)/final.$(suffix) $(HANDOFF_TOP_DIR)/vrc_top.$(suffix);)
	cat $(HANDOFF_SLICE_SOURCE)/views/vrc_slice.v $(HANDOFF_TOP_SOURCE)/final.v > $(HANDOFF_TOP_DIR)/vrc_top_flat.v

# Top abstract, parasitics and timing models, one session for each corner
# with the slice's models of that corner
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/vrc_top_$(corner).lib)
HANDOFF_TOP_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/vrc_top_$(corner).spef)
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP_DIR)/vrc_top.lef $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_SPEFS)

handoff_log = mkdir -p $(HANDOFF_WORK)/logs; \
  /usr/bin/time -f "$(1) %e s %M kB" -o $(HANDOFF_WORK)/logs/$(1).time \
  env KIT=$(HANDOFF_KIT) $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }; cat $(HANDOFF_WORK)/logs/$(1).time
handoff_top_session = $(call handoff_log,top_views_$(1),CORNER=$(1) SDC_NO_DRIVERS=1 \
  SLICE_LEF=$(HANDOFF_SLICE_DIR)/vrc_slice.lef SLICE_VIEWS=$(HANDOFF_SLICE_DIR) \
  TOP_DB=$(HANDOFF_TOP_SOURCE)/final.odb HANDOFF_VIEWS=$(HANDOFF_WORK)/top $(PNR) flow/handoff/top_views.tcl)

$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_WORK)/sources.sha $(HANDOFF_SLICE_FILES) flow/handoff/top_views.tcl \
  flow/handoff/set_liberty_area.py flow/top/settings.tcl flow/top/libraries.tcl flow/top/wires.tcl \
  constraints/vrc_top_func.sdc constraints/margins.sdc
	rm -rf $(HANDOFF_WORK)/top; mkdir -p $(HANDOFF_WORK)/top $(HANDOFF_TOP_DIR)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_session,$(corner));)
	cp $(HANDOFF_WORK)/top/vrc_top.lef $(HANDOFF_TOP_DIR)/
	$(foreach corner,$(HANDOFF_CORNERS),python3 flow/handoff/set_liberty_area.py --design vrc_top \
	  --lef $(HANDOFF_TOP_DIR)/vrc_top.lef --lib $(HANDOFF_WORK)/top/vrc_top_$(corner).lib \
	  --out $(HANDOFF_TOP_DIR)/vrc_top_$(corner).lib;)
	$(call handoff_spef_links,$(HANDOFF_WORK)/top/vrc_top.spef,$(HANDOFF_TOP_DIR)/vrc_top)

# Constraints by level and mode, with the margins that each of them reads
HANDOFF_SDC := vrc_slice_func.sdc vrc_slice_shift.sdc vrc_top_func.sdc vrc_top_shift.sdc margins.sdc
HANDOFF_SDC_FILES := $(addprefix $(HANDOFF_DIR)/constraints/,$(HANDOFF_SDC))
$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D); cp $< $@

# Each view against its layout
HANDOFF_VIEWS_CHECK = python3 scripts/check_handoff_views.py
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks/views_vrc_slice.txt $(HANDOFF_DIR)/checks/views_vrc_top.txt \
  $(HANDOFF_DIR)/checks/timing.txt
handoff_keep_report = status=$$?; cat $(1); \
  if [ $$status -eq 0 ]; then mkdir -p $(@D); cp $(1) $@; else exit 1; fi

$(HANDOFF_DIR)/checks/views_vrc_slice.txt: $(HANDOFF_SLICE_FILES) scripts/check_handoff_views.py
	$(HANDOFF_VIEWS_CHECK) --design vrc_slice --def $(HANDOFF_SLICE_SOURCE)/final.def \
	  --lef $(HANDOFF_SLICE_DIR)/vrc_slice.lef $(addprefix --lib ,$(HANDOFF_SLICE_LIBS)) \
	  --pin-edge N --supply-layer M6 --obstructions M1-M6 > $(HANDOFF_WORK)/views_vrc_slice.txt; \
	  $(call handoff_keep_report,$(HANDOFF_WORK)/views_vrc_slice.txt)

$(HANDOFF_DIR)/checks/views_vrc_top.txt: $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_COPIES) scripts/check_handoff_views.py
	$(HANDOFF_VIEWS_CHECK) --design vrc_top --def $(HANDOFF_TOP_DIR)/vrc_top.def \
	  --lef $(HANDOFF_TOP_DIR)/vrc_top.lef $(addprefix --lib ,$(HANDOFF_TOP_LIBS)) \
	  --supply-layer M9 --obstructions M1-M9 > $(HANDOFF_WORK)/views_vrc_top.txt; \
	  $(call handoff_keep_report,$(HANDOFF_WORK)/views_vrc_top.txt)

# The top on the slices' models against flat timing, in each mode and corner.
# Both read the hand-off's own netlists and SPEF. Every endpoint is listed,
# because the slices' inputs lie far down a list of the worst.
HANDOFF_TIMING_CHECK = python3 scripts/check_handoff_timing.py --tolerance $(HANDOFF_TIMING_LIMIT_PS)
handoff_timing_session = $(call handoff_log,$(1)_$(2)_$(3),MODE=$(2) CORNER=$(3) FLAT_PATH_COUNT=1000000 \
  FLAT_REPORTS=$(HANDOFF_WORK)/$(1)/$(2)_$(3) TOP_SPEF=$(HANDOFF_TOP_DIR)/vrc_top_$(3).spef $(4) \
  timeout 900 $(PNR) flow/flat/flat_timing.tcl)
handoff_flat_session = $(call handoff_timing_session,flat,$(1),$(2),SLICE_NETLIST=- \
  TOP_NETLIST=$(HANDOFF_TOP_DIR)/vrc_top_flat.v SLICE_SPEF=$(HANDOFF_SLICE_DIR)/vrc_slice_$(2).spef)
handoff_model_session = $(call handoff_timing_session,model,$(1),$(2),TOP_NETLIST=$(HANDOFF_TOP_DIR)/vrc_top.v \
  SLICE_LEF=$(HANDOFF_SLICE_DIR)/vrc_slice.lef SLICE_LIB=$(3))
handoff_pairs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  --pair $(mode)_$(corner) $(HANDOFF_WORK)/flat/$(mode)_$(corner) $(HANDOFF_WORK)/model/$(mode)_$(corner)))

$(HANDOFF_DIR)/checks/timing.txt: $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_COPIES) \
  flow/flat/flat_timing.tcl tools/hooks/layout_options.tcl scripts/check_handoff_timing.py constraints/vrc_top_func.sdc \
  constraints/vrc_top_shift.sdc constraints/margins.sdc
	rm -rf $(HANDOFF_WORK)/flat $(HANDOFF_WORK)/model
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_flat_session,$(mode),$(corner)); \
	  $(call handoff_model_session,$(mode),$(corner),$(HANDOFF_SLICE_DIR)/vrc_slice_$(corner).lib);))
	$(HANDOFF_TIMING_CHECK) $(handoff_pairs) > $(HANDOFF_WORK)/timing.txt; \
	  $(call handoff_keep_report,$(HANDOFF_WORK)/timing.txt)

# Manifest of the folder, written last
HANDOFF_FILES := $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP_VIEWS) $(HANDOFF_SDC_FILES) \
  $(HANDOFF_CHECKS)
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py runs/runs.csv handoff-always
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --source $(HANDOFF_SOURCE) \
	  --sources $(HANDOFF_WORK)/sources.sha $(if $(HANDOFF_SLICE_RUN),--slice-run $(HANDOFF_SLICE_RUN)) \
	  $(if $(HANDOFF_TOP_RUN),--top-run $(HANDOFF_TOP_RUN)) --out $@

handoff: $(HANDOFF_DIR)/manifest.tsv

# Bad input: the top is timed at FF on the slices' SS models, which the
# comparison with flat timing at FF must refuse
handoff-check-bad: $(HANDOFF_DIR)/checks/timing.txt
	rm -rf $(HANDOFF_WORK)/model_bad
	$(call handoff_timing_session,model_bad,func,FF,TOP_NETLIST=$(HANDOFF_TOP_DIR)/vrc_top.v \
	  SLICE_LEF=$(HANDOFF_SLICE_DIR)/vrc_slice.lef SLICE_LIB=$(HANDOFF_SLICE_DIR)/vrc_slice_SS.lib)
	if $(HANDOFF_TIMING_CHECK) --pair func_FF $(HANDOFF_WORK)/flat/func_FF $(HANDOFF_WORK)/model_bad/func_FF \
	  > $(HANDOFF_WORK)/timing_bad.txt; then \
	  echo "handoff-check-bad: the SS models passed at FF"; cat $(HANDOFF_WORK)/timing_bad.txt; exit 1; \
	else echo "handoff-check-bad: failed as it must:"; grep FAIL $(HANDOFF_WORK)/timing_bad.txt; fi

# Bad inputs of both scripts, small enough for every test run
handoff-cases:
	mkdir -p $(BUILD)/check-cases
	$(call check_must_fail,$(HANDOFF_VIEWS_CHECK) --design case_block --def tests/cases/handoff_views.def \
	  --lef tests/cases/handoff_views_bad.lef --lib tests/cases/handoff_views_bad.lib --pin-edge N \
	  --supply-layer M6 --obstructions M1-M6,handoff_views,FAIL lef direction)
	$(call check_must_fail,$(HANDOFF_TIMING_CHECK) --pair func_SS tests/cases/handoff_timing/flat \
	  tests/cases/handoff_timing/model_bad,handoff_timing,FAIL func_SS setup top endpoints)

test: handoff-cases

handoff-always:
