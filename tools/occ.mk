OCC_SEED ?= 1
OCC_FLAGS ?=
RTL_DIR ?= rtl
OCC_SOURCES = tests/occ/tb_occ.sv $(wildcard $(RTL_DIR)/*.sv) $(wildcard $(RTL_DIR)/models/*.sv) $(wildcard tb/cells/*.sv)

.PHONY: occ-sim
occ-sim:
	poppy sim $(OCC_SOURCES) --top tb_occ --seed $(OCC_SEED) $(OCC_FLAGS)
