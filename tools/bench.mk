# Testbench runs in the four-state simulator, where every flop starts unknown

.PHONY: bench-4state

bench-4state: bench-files
	sh tb/run_bench.sh $(BUILD)/bench/four-state-runs $(SIM4) -f $(BUILD)/bench/files.f --top vrc_tb \
		--seed 1 --timescale 1ns/1ps --threads 3 --build-threads 3
