OCC_SEED ?= 1
OCC_FLAGS ?=
RTL_DIR ?= rtl
OCC_SOURCES = +incdir+tests tests/occ/tb_occ.sv $(wildcard $(RTL_DIR)/*.sv) $(wildcard $(RTL_DIR)/models/*.sv) $(wildcard tb/cells/*.sv)

# PLL periods by release; the 1.1 GHz grade needs 100 fs steps for the 454.5 ps half period of clk_dp
OCC_CLOCKS_1.4 := +dp_period_ns=0.909 +tx_period_ns=1.1097 --timescale-override 1ps/100fs
OCC_CLOCKS ?= $(OCC_CLOCKS_$(or $(RELEASE),1.0))

.PHONY: occ-sim
occ-sim:
	poppy sim $(OCC_SOURCES) --top tb_occ --seed $(OCC_SEED) $(OCC_CLOCKS) $(OCC_FLAGS)

# both controllers from every power-up state in test mode, through a reset, a shift and a capture
OCC_POWER_UP_SOURCES = +incdir+tests tests/occ/tb_occ_power_up.sv $(wildcard $(RTL_DIR)/*.sv) \
  $(wildcard $(RTL_DIR)/models/*.sv) $(wildcard tb/cells/*.sv)

.PHONY: occ-power-up-sim
occ-power-up-sim:
	poppy sim $(OCC_POWER_UP_SOURCES) --top tb_occ_power_up --seed $(OCC_SEED) $(OCC_CLOCKS) $(OCC_FLAGS)
