GATE_SEED ?= 1
GATE_FLAGS ?=
GATE_THREADS ?= $(or $(THREADS),4)
RTL_DIR ?= build/lp/src/rtl
GATE_TB_DIR = $(RTL_DIR)/../tb
GATE_SOURCES = tests/gates/tb_gates.sv $(GATE_TB_DIR)/alic_tb_pkg.sv $(GATE_TB_DIR)/alic_tb.sv \
  $(wildcard $(RTL_DIR)/*.sv) $(wildcard $(RTL_DIR)/models/*.sv) $(wildcard $(GATE_TB_DIR)/cells/*.sv)

# The bench's clk_dp period by release, which also sets its clk_tx. At 1 ps the simulator would round the
# 454.5 ps half period of the 1.1 GHz grade to 455 ps and the FIFO would overflow, so that grade runs at 100 fs.
GATE_CLOCKS_1.4 := +period_ns=0.909 --timescale-override 1ns/100fs
GATE_CLOCKS ?= $(GATE_CLOCKS_$(RELEASE))

# the weight macros by release, two gated halves up to release 1.5 and one gated word from release 1.6
GATE_DEFINES_1.6 := +define+MERGED_WEIGHT_MEMORY
GATE_DEFINES_1.7 := $(GATE_DEFINES_1.6)
GATE_DEFINES ?= $(GATE_DEFINES_$(RELEASE))

# the bench's delays are in ns and its files set no timescale
.PHONY: gate-sim
gate-sim:
	poppy sim $(GATE_SOURCES) --top tb_gates --timescale 1ns/1ps --seed $(GATE_SEED) +seed=$(GATE_SEED) \
	  +test=workload --threads $(GATE_THREADS) $(GATE_CLOCKS) $(GATE_DEFINES) $(GATE_FLAGS)
