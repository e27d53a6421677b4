TAPS_SEED ?= 1
TAPS_FLAGS ?=
RTL_DIR ?= rtl
TAPS_SOURCES = tests/taps/tb_taps.sv tests/taps/taps_bench.sv $(wildcard $(RTL_DIR)/*.sv) $(wildcard $(RTL_DIR)/models/*.sv) $(wildcard tb/cells/*.sv)

.PHONY: taps-sim
taps-sim:
	poppy sim $(TAPS_SOURCES) --top tb_taps --seed $(TAPS_SEED) $(TAPS_FLAGS)
