X_STATE_SEED ?= 1
X_STATE_FLAGS ?=
RTL_DIR ?= rtl
X_STATE_SOURCES = tests/x_state/tb_x_state.sv $(wildcard $(RTL_DIR)/*.sv) $(wildcard $(RTL_DIR)/models/*.sv) $(wildcard tb/cells/*.sv)

# version byte of ID after reset, by release; alone, this file simulates rtl/, which is release 1.0
REVISION_1.0 := 01
REVISION_1.1 := 01
REVISION_1.2 := 01
REVISION_1.3-base := 01
REVISION_1.3 := 13
X_STATE_REVISION ?= $(REVISION_$(or $(RELEASE),1.0))

.PHONY: x-state-sim
x-state-sim:
	$(if $(X_STATE_REVISION),,$(error no version byte for RELEASE $(RELEASE); set X_STATE_REVISION))
	poppy sim $(X_STATE_SOURCES) --top tb_x_state --seed $(X_STATE_SEED) --threads 2 +revision=$(X_STATE_REVISION) \
	  $(X_STATE_FLAGS)
