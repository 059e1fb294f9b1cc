# The bench's eleven runs in the four-state simulator (poppy), beside the Verilator runs of make bench.
.PHONY: bench-sim
bench-sim:
	bash tools/run_bench.sh --poppy
