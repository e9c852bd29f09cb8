# vrc_slice: floorplan, power grid, scan, placement, clock tree, routing and hand-off views

SLICE_DIR := $(BUILD)/vrc_slice
SLICE_FLOW := flow/slice
SLICE_COMMON := flow/common
SLICE_KIT ?= $(BUILD)/kit/asap7
SLICE_KIT_STAMP ?= $(BUILD)/kit/asap7.stamp
SLICE_NETLIST ?= $(BUILD)/synth/vrc_slice/synth.v
SLICE_SDC ?= constraints/vrc_slice_func.sdc
SLICE_SETTINGS := $(SLICE_FLOW)/settings.tcl
SLICE_MACRO_LEFS := $(SLICE_KIT)/lef/fakeram_256x64.lef $(SLICE_KIT)/lef/fakeregfile_64x64.lef
SLICE_VIEW_FILES := $(SLICE_DIR)/views/vrc_slice.lef $(foreach corner,SS FF TT,$(SLICE_DIR)/views/vrc_slice_$(corner).lib) \
  $(SLICE_DIR)/views/vrc_slice.v $(SLICE_DIR)/views/vrc_slice.spef
SLICE_REPAIR_CORNERS := SS FF

SLICE_TARGETS := slice-floorplan slice-place slice-place-global slice-cts slice-route slice-final \
  slice-gds slice-abstract slice-views slice-picture slice-ci slice-early equiv-slice-placed \
  slice-outline slice-ir
.PHONY: $(SLICE_TARGETS) slice-always

# Six threads at most in every slice stage, whatever THREADS says
$(SLICE_TARGETS): override THREADS = 6
$(SLICE_DIR)/%: override THREADS = 6

SLICE_ENV = KIT=$(SLICE_KIT) SETTINGS=$(SLICE_SETTINGS) FLOW_COMMON=$(SLICE_COMMON) \
  NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC) RESULTS=$(SLICE_DIR)

# Each stage keeps its log and its wall time and peak memory; a third argument
# adds to the environment. Other levels' rules can start slice stages too, so
# a lock keeps two runs from writing the same database at once.
slice_run = mkdir -p $(SLICE_DIR)/logs; \
  flock $(SLICE_DIR)/.lock /usr/bin/time -f "$(1) %e s %M kB" -o $(SLICE_DIR)/logs/$(1).time \
  env $(SLICE_ENV) $(3) $(PNR) $(SLICE_FLOW)/$(2) > $(SLICE_DIR)/logs/$(1).log 2>&1 \
  || { tail -30 $(SLICE_DIR)/logs/$(1).log; exit 1; }; cat $(SLICE_DIR)/logs/$(1).time

# Content hash of a stage's inputs (the prerequisites of its .sha), rewritten
# only when it differs, so that the stage reruns only when what it reads has changed.
# The new hash goes to a file named by the shell's process id, because CI runs
# several make calls on one build at once.
$(SLICE_DIR)/%.sha: slice-always
	@mkdir -p $(@D); sha256sum $(filter-out slice-always,$^) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

slice_shared = $(SLICE_SETTINGS) $(SLICE_COMMON)/stage.tcl $(SLICE_COMMON)/read_libraries.tcl \
  $(SLICE_COMMON)/hold_repair.tcl tools/hooks/layout_options.tcl \
  $(SLICE_SDC) constraints/margins.sdc /opt/signoff/sdc.tcl $(SLICE_KIT_STAMP)

slice-floorplan: $(SLICE_DIR)/2_pdn.odb
slice-place-global: $(SLICE_DIR)/5_place_global.odb
slice-place: $(SLICE_DIR)/placed.odb
slice-cts: $(SLICE_DIR)/7_cts_repair.odb
slice-route: $(SLICE_DIR)/9_route.odb
slice-final: $(SLICE_DIR)/final.odb
slice-gds: $(SLICE_DIR)/final.gds $(SLICE_DIR)/views/vrc_slice.gds
slice-abstract: $(SLICE_VIEW_FILES)
slice-views: $(SLICE_VIEW_FILES) $(SLICE_DIR)/views/vrc_slice.gds $(SLICE_DIR)/views/vrc_slice.png
slice-picture: doc/images/vrc_slice.png

# Outline from the netlist, for the settings
slice-outline: $(SLICE_NETLIST)
	python3 $(SLICE_FLOW)/outline.py --netlist $(SLICE_NETLIST) --settings $(SLICE_SETTINGS) \
	  $(addprefix --lef ,$(wildcard $(SLICE_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(SLICE_MACRO_LEFS))

# Floorplan: outline and tracks, then macros and pins
$(SLICE_DIR)/1_1_init.sha: $(SLICE_NETLIST) $(SLICE_FLOW)/floorplan_init.tcl $(slice_shared)
$(SLICE_DIR)/1_1_init.odb: $(SLICE_DIR)/1_1_init.sha
	$(call slice_run,1_1_init,floorplan_init.tcl)

$(SLICE_DIR)/1_floorplan.sha: $(SLICE_DIR)/1_1_init.odb $(SLICE_FLOW)/place_floorplan.py \
  $(SLICE_COMMON)/defio.py $(SLICE_COMMON)/settings.py $(SLICE_FLOW)/floorplan.tcl \
  $(SLICE_COMMON)/check_macros.tcl $(slice_shared)
$(SLICE_DIR)/1_floorplan.odb: $(SLICE_DIR)/1_floorplan.sha
	python3 $(SLICE_FLOW)/place_floorplan.py --def $(SLICE_DIR)/1_1_init.def \
	  --settings $(SLICE_SETTINGS) $(addprefix --lef ,$(SLICE_MACRO_LEFS)) --out $(SLICE_DIR)/1_2_place.tcl
	$(call slice_run,1_floorplan,floorplan.tcl)

# Power grid
$(SLICE_DIR)/2_pdn.sha: $(SLICE_DIR)/1_floorplan.odb $(SLICE_FLOW)/pdn.tcl \
  $(SLICE_COMMON)/check_supplies.tcl $(slice_shared)
$(SLICE_DIR)/2_pdn.odb: $(SLICE_DIR)/2_pdn.sha
	$(call slice_run,2_pdn,pdn.tcl)

# Scan flops, first placement and the chain order
$(SLICE_DIR)/3_scan.sha: $(SLICE_DIR)/2_pdn.odb $(SLICE_FLOW)/scan.tcl $(SLICE_COMMON)/scan_swap.tcl \
  $(slice_shared)
$(SLICE_DIR)/3_scan.odb: $(SLICE_DIR)/3_scan.sha
	$(call slice_run,3_scan,scan.tcl)

$(SLICE_DIR)/4_place_first.sha: $(SLICE_DIR)/3_scan.odb $(SLICE_FLOW)/place_first.tcl \
  $(SLICE_COMMON)/scan_chains.tcl $(slice_shared)
$(SLICE_DIR)/4_place_first.odb: $(SLICE_DIR)/4_place_first.sha
	$(call slice_run,4_place_first,place_first.tcl)

# Stitch and timing-driven global placement, where CI stops
$(SLICE_DIR)/5_place_global.sha: $(SLICE_DIR)/4_place_first.odb $(SLICE_COMMON)/scan_order.py \
  $(SLICE_FLOW)/place_global.tcl $(SLICE_COMMON)/scan_chains.tcl $(slice_shared)
$(SLICE_DIR)/5_place_global.odb: $(SLICE_DIR)/5_place_global.sha
	python3 $(SLICE_COMMON)/scan_order.py --flops $(SLICE_DIR)/4_scan_flops.tsv \
	  --settings $(SLICE_SETTINGS) --out $(SLICE_DIR)/4_scan_chains.tsv
	$(call slice_run,5_place_global,place_global.tcl)

# Repair and detailed placement
$(SLICE_DIR)/placed.sha: $(SLICE_DIR)/5_place_global.odb $(SLICE_FLOW)/place_detail.tcl \
  $(SLICE_COMMON)/report_paths.tcl $(slice_shared)
$(SLICE_DIR)/placed.odb: $(SLICE_DIR)/placed.sha
	$(call slice_run,placed,place_detail.tcl)
	cat $(SLICE_DIR)/reports/placed_summary.txt

# Clock tree, then repair at the slow and the fast corner
$(SLICE_DIR)/6_cts.sha: $(SLICE_DIR)/placed.odb $(SLICE_FLOW)/cts.tcl tools/hooks/clock_tree.tcl $(SLICE_COMMON)/report_stage.tcl \
  $(slice_shared)
$(SLICE_DIR)/6_cts.odb: $(SLICE_DIR)/6_cts.sha
	$(call slice_run,6_cts,cts.tcl)

$(SLICE_DIR)/7_cts_repair.sha: $(SLICE_DIR)/6_cts.odb $(SLICE_FLOW)/cts_repair.tcl \
  $(SLICE_COMMON)/report_stage.tcl $(slice_shared)
$(SLICE_DIR)/7_cts_repair.odb: $(SLICE_DIR)/7_cts_repair.sha
	$(call slice_run,7_cts_repair,cts_repair.tcl,CORNERS="$(SLICE_REPAIR_CORNERS)")

# Global route with its repair, then detailed route
$(SLICE_DIR)/8_route_global.sha: $(SLICE_DIR)/7_cts_repair.odb $(SLICE_FLOW)/route_global.tcl \
  $(SLICE_COMMON)/report_stage.tcl $(slice_shared)
$(SLICE_DIR)/8_route_global.odb: $(SLICE_DIR)/8_route_global.sha
	$(call slice_run,8_route_global,route_global.tcl,CORNERS="$(SLICE_REPAIR_CORNERS)")
	grep -A3 "Final congestion report" $(SLICE_DIR)/logs/8_route_global.log | tail -4 || true

$(SLICE_DIR)/9_route.sha: $(SLICE_DIR)/8_route_global.odb $(SLICE_FLOW)/route_detail.tcl $(slice_shared)
$(SLICE_DIR)/9_route.odb: $(SLICE_DIR)/9_route.sha
	$(call slice_run,9_route,route_detail.tcl)

# Fill, the hold repair on extracted wires, then the final database and DEF
# that sign-off reads
$(SLICE_DIR)/10_fill.sha: $(SLICE_DIR)/9_route.odb $(SLICE_FLOW)/fill.tcl $(slice_shared)
$(SLICE_DIR)/10_fill.odb: $(SLICE_DIR)/10_fill.sha
	$(call slice_run,10_fill,fill.tcl)

$(SLICE_DIR)/11_eco.sha: $(SLICE_DIR)/10_fill.odb $(SLICE_FLOW)/eco.tcl $(SLICE_COMMON)/report_stage.tcl \
  $(slice_shared)
$(SLICE_DIR)/11_eco.odb: $(SLICE_DIR)/11_eco.sha
	$(call slice_run,11_eco,eco.tcl,CORNERS="$(SLICE_REPAIR_CORNERS)")

$(SLICE_DIR)/final.sha: $(SLICE_DIR)/11_eco.odb $(SLICE_FLOW)/final.tcl $(SLICE_COMMON)/report_stage.tcl \
  $(slice_shared)
$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.spef &: $(SLICE_DIR)/final.sha
	$(call slice_run,final,final.tcl,CORNERS="$(SLICE_REPAIR_CORNERS)")

# GDS of the cells and the routing. The kit's SRAMs have no layout and stay
# empty cells, which sign-off takes as black boxes.
SLICE_GDS_LEFS := $(SLICE_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(SLICE_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(SLICE_MACRO_LEFS)
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def $(SLICE_FLOW)/merge_gds.py
	python3 $(SLICE_FLOW)/merge_gds.py --def $< --design vrc_slice \
	  --tech $(SLICE_KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(abspath $(SLICE_GDS_LEFS))) \
	  $(addprefix --gds ,$(foreach flavor,R L SL,$(SLICE_KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)) \
	  --allow-empty 'fake.*' --out $@ > $(SLICE_DIR)/logs/gds.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/gds.log; exit 1; }
	tail -3 $(SLICE_DIR)/logs/gds.log

$(SLICE_DIR)/views/vrc_slice.gds: $(SLICE_DIR)/final.gds
	mkdir -p $(@D); cp $< $@

# Views for the top from the routed slice, each corner in a session of its
# own and without the input drivers, which the model would count into every arc
$(SLICE_DIR)/views.sha: $(SLICE_DIR)/final.odb $(SLICE_FLOW)/write_views.tcl $(slice_shared)
$(SLICE_VIEW_FILES) &: $(SLICE_DIR)/views.sha
	$(foreach corner,SS FF TT,$(call slice_run,views_$(corner),write_views.tcl,CORNER=$(corner) SDC_NO_DRIVERS=1);)

# Layout pictures, the small one for the documents
slice_picture = env KIT=$(SLICE_KIT) PICTURE_LEFS="$(SLICE_MACRO_LEFS)" PICTURE_DEF=$(SLICE_DIR)/final.def \
  PICTURE_OUT=$@ $(1) $(PICTURE) $(SLICE_COMMON)/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1 \
  || { tail -20 $(SLICE_DIR)/logs/picture.log; exit 1; }

$(SLICE_DIR)/views/vrc_slice.png: $(SLICE_DIR)/final.def $(SLICE_COMMON)/picture.tcl
	$(call slice_picture)

doc/images/vrc_slice.png: $(SLICE_DIR)/final.def $(SLICE_COMMON)/picture.tcl
	mkdir -p $(@D)
	$(call slice_picture,PICTURE_WIDTH=600)

# Static IR drop estimate of the placed slice
slice-ir: $(SLICE_DIR)/placed.odb
	$(call slice_run,report_ir,report_ir.tcl,CORNER=TT)
	grep -E "Net|Percentage drop" $(SLICE_DIR)/logs/report_ir.log

# CI: the flow through global placement, its own checks and the early sign-off
EARLY_JOBS ?= 4
slice-ci: check-design-slice check-floorplan-slice check-vt-slice slice-early

slice-early: $(SLICE_DIR)/5_place_global.odb
	signoff run signoff/vrc_slice.toml -j $(EARLY_JOBS) --out $(SLICE_DIR)/signoff_early \
	  --early $(SLICE_DIR)/5_place_global.def

# The flow's last netlist in CI against the RTL, with synthesis's stages as hints
$(SLICE_DIR)/5_place_global.v: $(SLICE_DIR)/5_place_global.odb tb/netlist/write_netlist.tcl
	DATABASE=$< NETLIST=$@ $(PNR) tb/netlist/write_netlist.tcl > $(SLICE_DIR)/logs/5_place_global_netlist.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/5_place_global_netlist.log; rm -f $@; exit 1; }

equiv-slice-placed: $(SLICE_DIR)/5_place_global.v $(SLICE_NETLIST)
	$(EQUIV_PROVE) vrc_slice --netlist $< --stages $(SYNTH_DIR)/vrc_slice/stages \
	  --out $(SYNTH_DIR)/equiv/vrc_slice_placed --kit $(SLICE_KIT) --threads $(THREADS)

slice-always:

.PRECIOUS: $(SLICE_DIR)/%.sha
