FAST_BENCH_SEED ?= 1
FAST_BENCH_FLAGS ?=
FAST_BENCH_THREADS ?= $(or $(THREADS),4)
RTL_DIR ?= build/fast/src/rtl
FAST_BENCH_TB_DIR = $(RTL_DIR)/../tb
FAST_BENCH_SOURCES = tests/fast/tb_fast_bench.sv $(FAST_BENCH_TB_DIR)/alic_tb_pkg.sv $(FAST_BENCH_TB_DIR)/alic_tb.sv \
  $(wildcard $(RTL_DIR)/*.sv) $(wildcard $(RTL_DIR)/models/*.sv) $(wildcard $(FAST_BENCH_TB_DIR)/cells/*.sv)

# The bench's clk_dp period by release, which also sets its clk_tx. At 1 ps the simulator would round the
# 454.5 ps half period of the 1.1 GHz grade to 455 ps and the FIFO would fill, so that grade runs at 100 fs.
FAST_BENCH_CLOCKS_1.4 := +period_ns=0.909 --timescale-override 1ns/100fs
FAST_BENCH_CLOCKS ?= $(FAST_BENCH_CLOCKS_$(RELEASE))

# the workload run with the FIFO level and restart causes read from the design
.PHONY: fast-bench-sim
fast-bench-sim:
	@test -f $(FAST_BENCH_TB_DIR)/alic_tb.sv || { echo "fast-bench-sim: no bench in $(FAST_BENCH_TB_DIR)"; exit 1; }
	poppy sim $(FAST_BENCH_SOURCES) --top tb_fast_bench --timescale 1ns/1ps --seed $(FAST_BENCH_SEED) \
	  +seed=$(FAST_BENCH_SEED) +test=workload --threads $(FAST_BENCH_THREADS) $(FAST_BENCH_CLOCKS) $(FAST_BENCH_FLAGS)
