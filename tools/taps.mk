TAPS_SEED ?= 1
TAPS_FLAGS ?=
TAPS_SOURCES = tests/taps/tb_taps.sv tests/taps/taps_bench.sv $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv) $(wildcard tb/cells/*.sv)

.PHONY: taps-sim
taps-sim:
	poppy sim $(TAPS_SOURCES) --top tb_taps --seed $(TAPS_SEED) $(TAPS_FLAGS)
