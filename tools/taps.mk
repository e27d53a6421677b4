TAPS_SEED ?= 1
TAPS_FLAGS ?=
RTL_DIR ?= rtl
TAPS_SOURCES = +incdir+tests tests/taps/tb_taps.sv tests/taps/taps_bench.sv $(wildcard $(RTL_DIR)/*.sv) $(wildcard $(RTL_DIR)/models/*.sv) $(wildcard tb/cells/*.sv)

# clock periods by release; the 1.1 GHz grade needs 100 fs steps for the 454.5 ps half period of clk_dp
TAPS_CLOCKS_1.4 := +dp_period_ns=0.909 +tx_period_ns=1.1097 --timescale-override 1ps/100fs
TAPS_CLOCKS ?= $(TAPS_CLOCKS_$(or $(RELEASE),1.0))

# the weight macro branches that release 1.6 elaborates, merged at TAPS=1 and two halves at TAPS=3
TAPS_DEFINES_1.6 := +define+MERGED_WEIGHT_MEMORY
TAPS_DEFINES_1.7 := $(TAPS_DEFINES_1.6)
TAPS_DEFINES ?= $(TAPS_DEFINES_$(RELEASE))

.PHONY: taps-sim
taps-sim:
	poppy sim $(TAPS_SOURCES) --top tb_taps --seed $(TAPS_SEED) $(TAPS_CLOCKS) $(TAPS_DEFINES) $(TAPS_FLAGS)
