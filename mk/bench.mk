# Reference model tests and the testbench runs

BENCH_BUILD := $(BUILD)/bench
BENCH_RTL := rtl/common/vrc_pkg.sv $(filter-out %/vrc_pkg.sv,$(wildcard rtl/common/*.sv)) \
	$(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv) $(wildcard sim/cells/*.sv) $(wildcard sim/macros/*.sv)
BENCH_SOURCES := $(BENCH_RTL) tb/vrc_tb_pkg.sv tests/cases/vrc_expect_pkg.sv tb/vrc_tb.sv
BENCH_JOBS := 3
VERILATOR ?= verilator

.PHONY: test model-test bench bench-files

test: model-test bench

model-test:
	python3 -m pytest -q -p no:cacheprovider model

tests/cases/vrc_expect_pkg.sv: tests/cases/make_cases.py model/vrc_model.py
	python3 tests/cases/make_cases.py

# The bench's initial process becomes one very long function, in a file of several
# megabytes. Such files are moved to the classes built without optimisation, which
# takes seconds where -O1 takes minutes and costs no run time, because the design's
# code stays optimised.
$(BENCH_BUILD)/verilator/Vvrc_tb.mk: $(BENCH_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VERILATOR) --cc --exe --main --timing --timescale 1ns/1ps --top-module vrc_tb -o vrc_tb \
		--x-initial unique --x-assign unique --verilate-jobs $(BENCH_JOBS) \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
		-Mdir $(@D) $(BENCH_SOURCES) > $(@D).log 2>&1 || (tail -20 $(@D).log; false)
	for file in $$(find $(@D) -name '*.cpp' -size +2M | xargs grep -l VlCoroutine); do \
		class=$$(basename $$file .cpp); \
		sed -i "/^  $$class \\\\$$/d; s/^VM_CLASSES_SLOW += \\\\$$/&\n  $$class \\\\/" $(@D)/Vvrc_tb_classes.mk; \
	done

$(BENCH_BUILD)/verilator/vrc_tb: $(BENCH_BUILD)/verilator/Vvrc_tb.mk
	$(MAKE) -s -C $(@D) -f Vvrc_tb.mk -j $(BENCH_JOBS) MAKEFLAGS= \
		OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

bench: $(BENCH_BUILD)/verilator/vrc_tb
	sh tb/run_bench.sh $(BENCH_BUILD)/verilator-runs $(BENCH_BUILD)/verilator/vrc_tb

# Misses per clock of the streams that the specification's section Throughput
# quotes. A measurement, not a run of make test: it fails only on the bench's own
# checks.
.PHONY: bench-rates
bench-rates: $(BENCH_BUILD)/verilator/vrc_tb tb/rates tb/run_bench.sh
	BENCH_RUNS=tb/rates sh tb/run_bench.sh $(BENCH_BUILD)/rates $(BENCH_BUILD)/verilator/vrc_tb
	grep -h '^rates: ' $(BENCH_BUILD)/rates/*.log

bench-files:
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_SOURCES) > $(BENCH_BUILD)/files.f

# Slice testbench at the partition boundary

SLICE_BENCH_BUILD := $(BENCH_BUILD)/slice
SLICE_BENCH_SOURCES := rtl/common/vrc_pkg.sv $(filter-out %/vrc_pkg.sv,$(wildcard rtl/common/*.sv)) \
	$(wildcard rtl/slice/*.sv) $(wildcard sim/cells/*.sv) $(wildcard sim/macros/*.sv) tb/slice/vrc_slice_tb.sv
SLICE_BENCH_RUNS := +test=workload +test=reset +test=entries +test=lookups,+slice=2

.PHONY: slice-bench

test: slice-bench

$(SLICE_BENCH_BUILD)/verilator/vrc_slice_tb: $(SLICE_BENCH_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --top-module vrc_slice_tb -o vrc_slice_tb \
		--x-initial unique --x-assign unique -j $(BENCH_JOBS) \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
		-Mdir $(@D) $(SLICE_BENCH_SOURCES) > $(@D).log 2>&1 || (tail -20 $(@D).log; false)

slice-bench: $(SLICE_BENCH_BUILD)/verilator/vrc_slice_tb
	mkdir -p $(SLICE_BENCH_BUILD)/runs
	failed=0; \
	for run in $(SLICE_BENCH_RUNS); do \
		log=$(SLICE_BENCH_BUILD)/runs/$$(echo $$run | tr -d +).log; \
		$< $$(echo $$run | tr , ' ') +period_ns=0.937 > $$log 2>&1; \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run (see $$log)"; failed=1; \
		fi; \
	done; \
	[ $$failed -eq 0 ]

# Copies of the project with one fault each in the slice's fill writes. The script
# fails unless every copy fails its named run with the named message.

FILL_WRITE_FAULTS_BUILD := $(BUILD)/fill_write_faults

.PHONY: fill-write-faults fill-write-faults-case

fill-write-faults:
	python3 tests/cases/fill_write_faults.py $(FILL_WRITE_FAULTS_BUILD)

# The script must report a copy without a fault as not caught
test: fill-write-faults-case

fill-write-faults-case:
	mkdir -p $(FILL_WRITE_FAULTS_BUILD)
	python3 tests/cases/fill_write_faults.py $(FILL_WRITE_FAULTS_BUILD) --unchanged > $(FILL_WRITE_FAULTS_BUILD)/case.log 2>&1; \
	if ! grep -q '^FAIL unchanged: every run of slice-bench passed' $(FILL_WRITE_FAULTS_BUILD)/case.log; then \
	  cat $(FILL_WRITE_FAULTS_BUILD)/case.log; \
	  echo "fill-write-faults-case: the copy without a fault was not reported"; \
	  exit 1; \
	fi
