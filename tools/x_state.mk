X_STATE_SEED ?= 1
X_STATE_FLAGS ?=
RTL_DIR ?= rtl
X_STATE_SOURCES = tests/x_state/tb_x_state.sv $(wildcard $(RTL_DIR)/*.sv) $(wildcard $(RTL_DIR)/models/*.sv) $(wildcard tb/cells/*.sv)

.PHONY: x-state-sim
x-state-sim:
	poppy sim $(X_STATE_SOURCES) --top tb_x_state --seed $(X_STATE_SEED) --threads 2 $(X_STATE_FLAGS)
