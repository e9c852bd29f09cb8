# Scan shift through every chain, the reset X check and the testbench's
# throughput and latency runs, on the layout netlists

NETLIST_BUILD := $(BUILD)/netlist_checks
NETLIST_KIT ?= $(BUILD)/kit/asap7
NETLIST_THREADS := 2
NETLIST_TB := tb/netlist
SLICE_PLACED ?= $(BUILD)/vrc_slice/placed.odb
SLICE_CHAIN_ORDER ?= $(BUILD)/vrc_slice/4_scan_chains.tsv
TOP_PLACED ?= $(BUILD)/vrc_top/placed.odb
TOP_CHAIN_ORDER ?= $(BUILD)/vrc_top/scan_chains.tsv

NETLIST_CELLS := $(NETLIST_BUILD)/cells/cells.f
NETLIST_SLICE := $(NETLIST_BUILD)/vrc_slice
NETLIST_TOP := $(NETLIST_BUILD)/vrc_top
NETLIST_CASES := $(NETLIST_BUILD)/cases
NETLIST_MODELS = $(abspath $(wildcard sim/macros/*.sv))
NETLIST_SCAN_TB = $(abspath $(NETLIST_TB)/scan_shift_check.sv)

NETLIST_TARGETS := scan-shift-slice scan-shift-top xcheck-top netlist-check-cases bench-netlist \
  bench-netlist-cases
.PHONY: $(NETLIST_TARGETS)
$(NETLIST_TARGETS): override THREADS = $(NETLIST_THREADS)
$(NETLIST_BUILD)/%: override THREADS = $(NETLIST_THREADS)

# Cell models of every threshold flavour
$(NETLIST_CELLS): $(NETLIST_TB)/cell_models.py $(BUILD)/kit/asap7.stamp
	python3 $(NETLIST_TB)/cell_models.py --kit $(NETLIST_KIT) --out $(@D)

# Layout netlists, each with the chain order of the same placement
netlist_write = mkdir -p $(@D) && cp $(2) $(@D)/chains.tsv \
  && DATABASE=$(1) NETLIST=$@ $(PNR) $(NETLIST_TB)/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
  || { tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }

$(NETLIST_SLICE)/netlist.v: $(SLICE_PLACED) $(NETLIST_TB)/write_netlist.tcl
	$(call netlist_write,$(SLICE_PLACED),$(SLICE_CHAIN_ORDER))

$(NETLIST_TOP)/netlist.v: $(TOP_PLACED) $(NETLIST_TB)/write_netlist.tcl
	$(call netlist_write,$(TOP_PLACED),$(TOP_CHAIN_ORDER))

# Expected length, polarity and order of each chain, from the folder of the
# level's netlist and, for the top, the slice's folder
scan_expect = python3 $(NETLIST_TB)/scan_expect.py --netlist $(1)/netlist.v --chains $(1)/chains.tsv \
  $(if $(2),--slice-netlist $(2)/netlist.v --slice-chains $(2)/chains.tsv) \
  --cells $(NETLIST_CELLS) --out $(1)/expect.txt > $(1)/expect.log \
  || { cat $(1)/expect.log; exit 1; }

# File list of one run, with the cells, the macros, and the netlists and benches given
sim_files = cat $(NETLIST_CELLS) > $(1)/$(2)_files.f; \
  printf '%s\n' $(NETLIST_MODELS) $(abspath $(3)) >> $(1)/$(2)_files.f

run_check = sh $(NETLIST_TB)/run_check.sh $(1) $(2) '$(3)' $(NETLIST_SIM) -f $(2)_files.f --top $(4) $(5)

# Each check on the netlists in a folder
scan_shift_slice = $(call scan_expect,$(1)); \
  $(call sim_files,$(1),scan,$(1)/netlist.v $(NETLIST_SCAN_TB) $(NETLIST_TB)/scan_shift_slice_tb.sv); \
  $(call run_check,$(1),scan,SCAN SHIFT,scan_shift_slice_tb,+expect=expect.txt)

scan_shift_top = $(call scan_expect,$(1),$(2)); \
  $(call sim_files,$(1),scan,$(2)/netlist.v $(1)/netlist.v $(NETLIST_SCAN_TB) $(NETLIST_TB)/scan_shift_top_tb.sv); \
  $(call run_check,$(1),scan,SCAN SHIFT,scan_shift_top_tb,+expect=expect.txt)

xcheck_top = $(call sim_files,$(1),xcheck,$(2)/netlist.v $(1)/netlist.v $(NETLIST_TB)/xcheck_top_tb.sv); \
  $(call run_check,$(1),xcheck,X CHECK,xcheck_top_tb)

NETLIST_SCAN_SOURCES := $(NETLIST_TB)/scan_expect.py $(NETLIST_TB)/netlist.py $(NETLIST_TB)/run_check.sh \
  $(NETLIST_TB)/scan_shift_check.sv

# Every chain of the slice alone
scan-shift-slice: $(NETLIST_SLICE)/netlist.v $(NETLIST_CELLS) $(NETLIST_SCAN_SOURCES)
	$(call scan_shift_slice,$(NETLIST_SLICE))

# Every chain of the top, the slices' chains through their own layout netlists
scan-shift-top: $(NETLIST_TOP)/netlist.v $(NETLIST_SLICE)/netlist.v $(NETLIST_CELLS) $(NETLIST_SCAN_SOURCES)
	$(call scan_shift_top,$(NETLIST_TOP),$(NETLIST_SLICE))

# Control outputs after both resets, from unknown flops
xcheck-top: $(NETLIST_TOP)/netlist.v $(NETLIST_SLICE)/netlist.v $(NETLIST_CELLS)
	$(call xcheck_top,$(NETLIST_TOP),$(NETLIST_SLICE))

# Each check on a netlist with one fault, where it must fail with the line given
netlist_must_fail = if ( $(1) ) > $(NETLIST_CASES)/$(2).log 2>&1; then \
  echo "netlist-check-cases: $(2) passed a bad netlist"; tail -20 $(NETLIST_CASES)/$(2).log; exit 1; \
  elif ! grep -Eq "$(strip $(3))" $(NETLIST_CASES)/$(2).log; then \
  echo "netlist-check-cases: $(2) failed without '$(strip $(3))'"; tail -20 $(NETLIST_CASES)/$(2).log; exit 1; \
  else echo "netlist-check-cases: $(2) failed as it must:"; grep -E "FAIL|unknown in|faults:" $(NETLIST_CASES)/$(2).log | head -8; fi

NETLIST_FAULTS = python3 tests/cases/netlist_faults.py

netlist-check-cases: $(NETLIST_SLICE)/netlist.v $(NETLIST_TOP)/netlist.v $(NETLIST_CELLS) $(NETLIST_SCAN_SOURCES)
	mkdir -p $(NETLIST_CASES)/slice_skip $(NETLIST_CASES)/top_skip $(NETLIST_CASES)/top_reset
	cp $(NETLIST_SLICE)/chains.tsv $(NETLIST_CASES)/slice_skip/
	cp $(NETLIST_TOP)/chains.tsv $(NETLIST_CASES)/top_skip/
	$(NETLIST_FAULTS) --netlist $(NETLIST_SLICE)/netlist.v --out $(NETLIST_CASES)/slice_skip/netlist.v \
	  skip-flop --chains $(NETLIST_SLICE)/chains.tsv --chain 2 --position 1000
	$(call netlist_must_fail,$(call scan_shift_slice,$(NETLIST_CASES)/slice_skip),slice_skip,\
	  chain 2: FAIL. pattern after [0-9]+ shifts)
	$(NETLIST_FAULTS) --netlist $(NETLIST_TOP)/netlist.v --out $(NETLIST_CASES)/top_skip/netlist.v \
	  skip-flop --chains $(NETLIST_TOP)/chains.tsv --chain 37 --position 20
	$(call netlist_must_fail,$(call scan_shift_top,$(NETLIST_CASES)/top_skip,$(NETLIST_SLICE)),top_skip,\
	  chain 37: FAIL. pattern after [0-9]+ shifts)
	$(NETLIST_FAULTS) --netlist $(NETLIST_TOP)/netlist.v --out $(NETLIST_CASES)/top_reset/netlist.v \
	  drop-reset --port fill_ready --cells $(NETLIST_CELLS)
	$(call netlist_must_fail,$(call xcheck_top,$(NETLIST_CASES)/top_reset,$(NETLIST_SLICE)),top_reset,\
	  fill_ready: unknown in ([0-9]+) of \1 cycles)

# Workload and latency runs of the top testbench on the routed top with the
# routed slice in all eight places. The bench fails on a latency bound but only
# prints the rate, so every figure is held to the top's goals afterwards.
BENCH_NETLIST_TOP ?= $(BUILD)/vrc_top/final.v
BENCH_NETLIST_SLICE ?= $(BUILD)/vrc_slice/final.v
BENCH_NETLIST_BUILD := $(NETLIST_BUILD)/bench
BENCH_NETLIST_TB := tb/vrc_tb_pkg.sv tests/cases/vrc_expect_pkg.sv tb/vrc_tb.sv
BENCH_NETLIST_FIGURES := hit_triangles_per_clock lookup_latency_cycles retire_latency_cycles
BENCH_FIGURES = python3 $(NETLIST_TB)/bench_figures.py --limits signoff/vrc_top.limits.toml \
  $(addprefix --require ,$(BENCH_NETLIST_FIGURES))

bench_netlist = mkdir -p $(1); \
  grep -E '^\+test=(workload|latency)$$' tb/runs > $(1)/runs; \
  $(call sim_files,$(1),bench,$(2) $(3) $(BENCH_NETLIST_TB)); \
  BENCH_RUNS=$(1)/runs sh tb/run_bench.sh $(1)/logs $(NETLIST_SIM) -f $(1)/bench_files.f --top vrc_tb \
  && $(BENCH_FIGURES) $(1)/logs/test=workload.log $(1)/logs/test=latency.log

bench-netlist: $(NETLIST_CELLS) $(BENCH_NETLIST_TB) tb/runs tb/run_bench.sh $(NETLIST_TB)/bench_figures.py
	test -s $(BENCH_NETLIST_TOP) && test -s $(BENCH_NETLIST_SLICE)
	$(call bench_netlist,$(BENCH_NETLIST_BUILD),$(BENCH_NETLIST_SLICE),$(BENCH_NETLIST_TOP))

# A slice whose result valid keeps no reset must fail the runs, and figures
# over their goals must fail the judge
bench-netlist-cases: $(NETLIST_CELLS) $(BENCH_NETLIST_TB) tb/runs tb/run_bench.sh $(NETLIST_TB)/bench_figures.py
	mkdir -p $(NETLIST_CASES)/bench_slice
	$(NETLIST_FAULTS) --netlist $(BENCH_NETLIST_SLICE) --out $(NETLIST_CASES)/bench_slice/slice.v \
	  drop-reset --port result_valid --cells $(NETLIST_CELLS)
	$(call netlist_must_fail,$(call bench_netlist,$(NETLIST_CASES)/bench_slice,$(NETLIST_CASES)/bench_slice/slice.v,\
	  $(BENCH_NETLIST_TOP)),bench_slice,BENCH FAIL: [a-z]+: a valid or ready output is unknown)
	$(call netlist_must_fail,$(BENCH_FIGURES) tests/cases/bench_figures_slow.log,bench_figures,\
	  FAIL retire_latency_cycles 10)
