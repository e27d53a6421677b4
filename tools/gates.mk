GATE_SEED ?= 1
GATE_FLAGS ?=
RTL_DIR ?= build/lp/src/rtl
GATE_TB_DIR = $(RTL_DIR)/../tb
GATE_SOURCES = tests/gates/tb_gates.sv $(GATE_TB_DIR)/alic_tb_pkg.sv $(GATE_TB_DIR)/alic_tb.sv \
  $(wildcard $(RTL_DIR)/*.sv) $(wildcard $(RTL_DIR)/models/*.sv) $(wildcard $(GATE_TB_DIR)/cells/*.sv)

# the bench's delays are in ns and its files set no timescale
.PHONY: gate-sim
gate-sim:
	poppy sim $(GATE_SOURCES) --top tb_gates --timescale 1ns/1ps --seed $(GATE_SEED) +seed=$(GATE_SEED) \
	  +test=workload --threads 4 $(GATE_FLAGS)
