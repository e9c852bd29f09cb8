# Top level: floorplan, placement and picture of vrc_top

TOP_BUILD := $(BUILD)/vrc_top
TOP_FLOW := flow/top
TOP_KIT ?= $(BUILD)/kit/asap7
TOP_KIT_STAMP ?= $(BUILD)/kit/asap7.stamp
TOP_NETLIST ?= $(BUILD)/synth/vrc_top/synth.v
TOP_SDC ?= constraints/vrc_top_func.sdc
SLICE_VIEWS ?= $(BUILD)/vrc_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/vrc_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/vrc_slice_SS.lib
TOP_CORNERS := SS FF
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Five threads at most for every top stage, whatever THREADS says
TOP_TARGETS := top-floorplan top-place top-cts top-route-global top-route top-eco top-final top-gds top-picture
$(TOP_TARGETS) $(TOP_BUILD)/%: override THREADS = 5

TOP_ENV = KIT=$(TOP_KIT) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) SLICE_VIEWS=$(SLICE_VIEWS)

# Each stage keeps its log, wall time and peak memory
top_run = mkdir -p $(TOP_BUILD)/logs; \
  /usr/bin/time -f "$(1) %e s %M kB" -o $(TOP_BUILD)/logs/$(1).time \
  env $(TOP_ENV) $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
  || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }; cat $(TOP_BUILD)/logs/$(1).time

.PHONY: $(TOP_TARGETS) top-power-sources top-layout-picture top-always
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route-global: $(TOP_BUILD)/route_global.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-picture: $(TOP_BUILD)/top.png

# Content hash of each stage's inputs, rewritten only when it differs, so a
# stage reruns only when what it reads has changed. The slice's views are
# hashed but are no prerequisite, so that no top rule starts the slice's flow.
top_slice_views = $(SLICE_LEF) $(SLICE_LIB)
top_shared = $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/wires.tcl \
  flow/common/read_libraries.tcl tools/hooks/layout_options.tcl tools/hooks/clock_tree.tcl $(TOP_KIT_STAMP)
top_floorplan_inputs = $(TOP_FLOW)/floorplan.py $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl \
  flow/common/scan_swap.tcl $(TOP_NETLIST) $(top_shared)
top_place_inputs = $(TOP_FLOW)/place.tcl $(TOP_FLOW)/broadcast.tcl $(TOP_FLOW)/report_place.tcl $(TOP_FLOW)/fences.tcl \
  flow/common/scan_chains.tcl \
  flow/common/scan_order.py flow/common/settings.py $(TOP_SDC) constraints/margins.sdc \
  /opt/signoff/sdc.tcl $(top_shared)

top_hash = mkdir -p $(@D); sha256sum $(1) > $@.$$$$; \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(TOP_BUILD)/floorplan.sha: $(top_floorplan_inputs) top-always
	$(call top_hash,$(top_floorplan_inputs) $(top_slice_views))
top_cts_inputs = $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/report_clock.tcl $(TOP_FLOW)/report_stage.tcl \
  $(TOP_FLOW)/fences.tcl $(TOP_SDC) constraints/margins.sdc /opt/signoff/sdc.tcl $(top_shared)
top_route_inputs = $(TOP_FLOW)/route_global.tcl $(TOP_FLOW)/report_stage.tcl $(TOP_FLOW)/fences.tcl \
  $(TOP_SDC) constraints/margins.sdc /opt/signoff/sdc.tcl $(top_shared)
top_corner_views = $(SLICE_LEF) $(foreach corner,$(TOP_CORNERS),$(SLICE_VIEWS)/vrc_slice_$(corner).lib)

$(TOP_BUILD)/place.sha: $(top_place_inputs) top-always
	$(call top_hash,$(top_place_inputs) $(top_slice_views))
$(TOP_BUILD)/cts.sha: $(top_cts_inputs) top-always
	$(call top_hash,$(top_cts_inputs) $(top_corner_views))
$(TOP_BUILD)/route_global.sha: $(top_route_inputs) top-always
	$(call top_hash,$(top_route_inputs) $(top_corner_views))
top_detail_inputs = $(TOP_FLOW)/route_detail.tcl $(TOP_SDC) $(top_shared)
top_eco_inputs = $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/broadcast.tcl constraints/vrc_top_shift.sdc $(TOP_FLOW)/report_stage.tcl $(TOP_FLOW)/fences.tcl \
  $(TOP_SDC) constraints/margins.sdc /opt/signoff/sdc.tcl $(top_shared)
top_final_inputs = $(TOP_FLOW)/final.tcl $(TOP_SDC) $(top_shared)
$(TOP_BUILD)/route.sha: $(top_detail_inputs) top-always
	$(call top_hash,$(top_detail_inputs) $(top_corner_views))
$(TOP_BUILD)/eco.sha: $(top_eco_inputs) top-always
	$(call top_hash,$(top_eco_inputs) $(top_corner_views))
$(TOP_BUILD)/final.sha: $(top_final_inputs) top-always
	$(call top_hash,$(top_final_inputs) $(top_corner_views))

# Floorplan
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sha
	rm -f $@
	python3 $(TOP_FLOW)/floorplan.py --settings $(TOP_FLOW)/settings.tcl \
	  --slice-lef $(SLICE_LEF) --cell-lef $(TOP_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --tracks $(TOP_KIT)/openRoad/make_tracks.tcl --netlist $(TOP_NETLIST) \
	  --out $(TOP_BUILD)/floorplan_plan.tcl --bumps $(TOP_BUILD)/bumps.csv
	$(call top_run,floorplan,$(PNR) $(TOP_FLOW)/floorplan.tcl)

# Placement
$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/place.sha
	rm -f $@
	$(call top_run,place,$(PNR) $(TOP_FLOW)/place.tcl)
	head -3 $(TOP_BUILD)/reports/place_summary.rpt

# Clock tree and the repairs after it
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/cts.sha
	rm -f $@
	$(call top_run,cts,CORNERS="$(TOP_CORNERS)" $(PNR) $(TOP_FLOW)/cts.tcl)
	head -3 $(TOP_BUILD)/reports/cts_summary.rpt

# Global route and repair, detailed route, fill and the final views
$(TOP_BUILD)/route_global.odb: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/route_global.sha
	rm -f $@
	$(call top_run,route_global,CORNERS="$(TOP_CORNERS)" $(PNR) $(TOP_FLOW)/route_global.tcl)
	head -3 $(TOP_BUILD)/reports/route_global_summary.rpt

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route_global.odb $(TOP_BUILD)/route.sha
	rm -f $@
	$(call top_run,route,$(PNR) $(TOP_FLOW)/route_detail.tcl)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/eco.sha
	rm -f $@
	$(call top_run,eco,CORNERS="$(TOP_CORNERS)" $(PNR) $(TOP_FLOW)/eco.tcl)
	head -3 $(TOP_BUILD)/reports/eco_before_summary.rpt $(TOP_BUILD)/reports/eco_summary.rpt

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/final.sha
	rm -f $@
	$(call top_run,final,$(PNR) $(TOP_FLOW)/final.tcl)

# The slice's GDS is read as it stands, so that no top rule starts the slice's flow
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_FLOW)/merge_gds.py
	rm -f $@
	$(call top_run,gds,$(TOP_PYTHON) $(TOP_FLOW)/merge_gds.py --def $(TOP_BUILD)/final.def \
	  --tech $(TOP_KIT)/KLayout/asap7.lyt --lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavor,R L SL,--lef $(TOP_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef \
	    --gds $(TOP_KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --lef $(SLICE_LEF) --block-gds $(SLICE_VIEWS)/vrc_slice.gds --out $@)

# Bump feed points for the sign-off IR analysis
top-power-sources: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/power_sources.py
	python3 $(TOP_FLOW)/power_sources.py --settings $(TOP_FLOW)/settings.tcl \
	  --bumps $(TOP_BUILD)/bumps.csv --config signoff/vrc_top.toml

# Picture
$(TOP_BUILD)/top.png: $(TOP_BUILD)/placed.odb flow/common/picture.tcl
	rm -f $@
	$(call top_run,picture,PICTURE_LEFS=$(SLICE_LEF) PICTURE_DEF=$(TOP_BUILD)/placed.def \
	  PICTURE_OUT=$@ $(PICTURE) flow/common/picture.tcl)
	test -s $@

# Picture of the routed top for the documents
top-layout-picture: doc/images/vrc_top.png
doc/images/vrc_top.png: $(TOP_BUILD)/final.odb flow/common/picture.tcl
	$(call top_run,layout_picture,PICTURE_LEFS=$(SLICE_LEF) PICTURE_DEF=$(TOP_BUILD)/final.def \
	  PICTURE_OUT=$(TOP_BUILD)/final.png $(PICTURE) flow/common/picture.tcl)
	mkdir -p $(@D)
	cp $(TOP_BUILD)/final.png $@

top-always:

.PRECIOUS: $(TOP_BUILD)/floorplan.sha $(TOP_BUILD)/place.sha $(TOP_BUILD)/cts.sha \
  $(TOP_BUILD)/route_global.sha $(TOP_BUILD)/route.sha $(TOP_BUILD)/eco.sha $(TOP_BUILD)/final.sha
