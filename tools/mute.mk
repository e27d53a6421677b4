MUTE_SEED ?= 1
MUTE_FLAGS ?=
RTL_DIR ?= build/lp/src/rtl
MUTE_SOURCES = tests/mute/mute_model_pkg.sv $(wildcard $(RTL_DIR)/*.sv) $(wildcard $(RTL_DIR)/models/*.sv) $(wildcard tb/cells/*.sv)

.PHONY: mute-sim
mute-sim:
	@test -f $(RTL_DIR)/alic.sv || { echo "mute-sim: no RTL in $(RTL_DIR)"; exit 1; }
	poppy sim $(MUTE_SOURCES) tests/mute/tb_mute_bypass.sv --top tb_mute_bypass --seed $(MUTE_SEED) --threads 2 $(MUTE_FLAGS)
	poppy sim $(MUTE_SOURCES) tests/mute/tb_mute_adapt.sv --top tb_mute_adapt --seed $(MUTE_SEED) --threads 2 $(MUTE_FLAGS)
