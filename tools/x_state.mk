X_STATE_SEED ?= 1
X_STATE_FLAGS ?=
RTL_DIR ?= rtl
X_STATE_SOURCES = +incdir+tests tests/x_state/tb_x_state.sv $(wildcard $(RTL_DIR)/*.sv) $(wildcard $(RTL_DIR)/models/*.sv) $(wildcard tb/cells/*.sv)

# version byte of ID after reset, by release; alone, this file simulates rtl/, which is release 1.0
REVISION_1.0 := 01
REVISION_1.1 := 01
REVISION_1.2 := 01
REVISION_1.3-base := 01
REVISION_1.3 := 13
REVISION_1.4 := 14
REVISION_1.5 := 15
REVISION_1.6 := 16
REVISION_1.7 := 17
X_STATE_REVISION ?= $(REVISION_$(or $(RELEASE),1.0))

# clock periods by release; the 1.1 GHz grade needs 100 fs steps for the 454.5 ps half period of clk_dp
X_STATE_CLOCKS_1.4 := +dp_period_ns=0.909 +tx_period_ns=1.1097 --timescale-override 1ps/100fs
X_STATE_CLOCKS ?= $(X_STATE_CLOCKS_$(or $(RELEASE),1.0))

.PHONY: x-state-sim
x-state-sim:
	$(if $(X_STATE_REVISION),,$(error no version byte for RELEASE $(RELEASE); set X_STATE_REVISION))
	poppy sim $(X_STATE_SOURCES) --top tb_x_state --seed $(X_STATE_SEED) --threads 2 +revision=$(X_STATE_REVISION) \
	  $(X_STATE_CLOCKS) $(X_STATE_FLAGS)
