MUTE_SEED ?= 1
MUTE_FLAGS ?=
RTL_DIR ?= build/lp/src/rtl
MUTE_SOURCES = +incdir+tests tests/mute/mute_model_pkg.sv $(wildcard $(RTL_DIR)/*.sv) $(wildcard $(RTL_DIR)/models/*.sv) $(wildcard tb/cells/*.sv)

# clk_dp period by release, clk_tx following at 1,250/1,024 of it; the 1.1 GHz grade needs 100 fs steps for the
# 454.5 ps half period of clk_dp
MUTE_CLOCKS_1.4 := +dp_period_ns=0.909 --timescale-override 1ps/100fs
MUTE_CLOCKS ?= $(MUTE_CLOCKS_$(RELEASE))

.PHONY: mute-sim
mute-sim:
	@test -f $(RTL_DIR)/alic.sv || { echo "mute-sim: no RTL in $(RTL_DIR)"; exit 1; }
	poppy sim $(MUTE_SOURCES) tests/mute/tb_mute_bypass.sv --top tb_mute_bypass --seed $(MUTE_SEED) --threads 2 \
	  $(MUTE_CLOCKS) $(MUTE_FLAGS)
	poppy sim $(MUTE_SOURCES) tests/mute/tb_mute_adapt.sv --top tb_mute_adapt --seed $(MUTE_SEED) --threads 2 \
	  $(MUTE_CLOCKS) $(MUTE_FLAGS)
