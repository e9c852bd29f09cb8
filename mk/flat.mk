# Flat timing of vrc_top with its eight slices, in both modes at SS and FF

FLAT_DIR ?= $(BUILD)/flat
FLAT_TOP_BUILD ?= $(BUILD)/vrc_top
FLAT_TOP_STAGE ?= final
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SLICE_NETLIST := $(BUILD)/vrc_slice/final.v
FLAT_SLICE_SPEF := $(BUILD)/vrc_slice/final.spef
# FLAT_ALLOW_FAULTS=1 extracts a top that still has the router's shorts, as an early look
FLAT_ALLOW_FAULTS ?=
FLAT_TOP_VIEWS = vrc_top_$(FLAT_TOP_STAGE)$(if $(FLAT_ALLOW_FAULTS),_faults)
FLAT_TOP_NETLIST = $(FLAT_DIR)/$(FLAT_TOP_VIEWS).v
FLAT_TOP_SPEF = $(FLAT_DIR)/$(FLAT_TOP_VIEWS).spef
FLAT_CHECK = python3 flow/flat/check_flat.py

.PHONY: flat-timing flat-timing-bad
flat-timing flat-timing-bad $(FLAT_DIR)/%: override THREADS = 3

# The top's netlist and extracted wires, from its database
flat_top_views = mkdir -p $(FLAT_DIR)/logs; \
  env KIT=$(BUILD)/kit/asap7 TOP_BUILD=$(FLAT_TOP_BUILD) TOP_STAGE=$(1) TOP_VIEWS=$(2) FLAT_BUILD=$(FLAT_DIR) \
  SLICE_LEF=$(SLICE_LEF) SLICE_VIEWS=$(SLICE_VIEWS) $(3) $(PNR) flow/flat/top_views.tcl \
  > $(FLAT_DIR)/logs/$(2).log 2>&1 || { tail -20 $(FLAT_DIR)/logs/$(2).log; rm -f $(FLAT_DIR)/$(2).v $(FLAT_DIR)/$(2).spef; exit 1; }

$(FLAT_DIR)/vrc_top_%.v $(FLAT_DIR)/vrc_top_%.spef &: $(FLAT_TOP_BUILD)/%.odb flow/flat/top_views.tcl \
  tools/hooks/layout_options.tcl
	$(call flat_top_views,$*,vrc_top_$*)

$(FLAT_DIR)/vrc_top_%_faults.v $(FLAT_DIR)/vrc_top_%_faults.spef &: $(FLAT_TOP_BUILD)/%.odb flow/flat/top_views.tcl \
  tools/hooks/layout_options.tcl
	$(call flat_top_views,$*,vrc_top_$*_faults,ALLOW_FAULTS=1)

# One session for each mode and corner, stopped after 15 minutes. A session
# that stops leaves no done mark in its folder, and the check then fails
# that mode and corner.
flat_inputs = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) \
  flow/flat/flat_timing.tcl flow/flat/check_flat.py tools/hooks/layout_options.tcl constraints/vrc_top_func.sdc \
  constraints/vrc_top_shift.sdc constraints/margins.sdc /opt/signoff/sdc.tcl
# The fourth argument names the report folder.
flat_run = rm -rf $(FLAT_DIR)/$(4); mkdir -p $(FLAT_DIR)/logs; \
  /usr/bin/time -f "$(4) %e s %M kB" -o $(FLAT_DIR)/logs/$(4).time \
  env KIT=$(BUILD)/kit/asap7 MODE=$(1) CORNER=$(2) FLAT_REPORTS=$(FLAT_DIR)/$(4) \
  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF="$(3)" TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) timeout 900 $(PNR) flow/flat/flat_timing.tcl > $(FLAT_DIR)/logs/$(4).log 2>&1 \
  || tail -5 $(FLAT_DIR)/logs/$(4).log; cat $(FLAT_DIR)/logs/$(4).time;

flat-timing: $(flat_inputs)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,$(mode),$(corner),$(FLAT_SLICE_SPEF),$(mode)_$(corner))))
	$(FLAT_CHECK) $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner))) \
	  > $(FLAT_DIR)/summary.txt; status=$$?; cat $(FLAT_DIR)/summary.txt; exit $$status

# Bad input: the SPEF of u_slice3 is left out, so the check must fail on its
# unannotated nets, whatever the slack
flat_bad_spef = $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF) - \
  $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF)
flat-timing-bad: $(flat_inputs)
	$(call flat_run,func,SS,$(flat_bad_spef),bad_func_SS)
	if $(FLAT_CHECK) --show 0 $(FLAT_DIR)/bad_func_SS > $(FLAT_DIR)/bad_summary.txt 2>&1; then \
	  echo "flat-timing-bad: the check passed without the SPEF of u_slice3"; exit 1; \
	elif ! grep -q "FAIL unannotated u_slice3/" $(FLAT_DIR)/bad_summary.txt; then \
	  echo "flat-timing-bad: the check failed, but not on u_slice3's nets"; tail -20 $(FLAT_DIR)/bad_summary.txt; exit 1; \
	else echo "flat-timing-bad: failed as it must:"; grep "unannotated" $(FLAT_DIR)/bad_summary.txt | tail -1; \
	  grep -m3 "FAIL unannotated u_slice3/" $(FLAT_DIR)/bad_summary.txt; fi
