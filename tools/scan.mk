FLOW_HOME ?= /opt/orfs/flow
SCAN_NETLIST ?= build/layout/3_place.v
SCAN_DIR ?= build/scan
SCAN_FLAGS ?=
SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_*.v) $(SCAN_CELL_DIR)/empty.v

# The functional clocks run before shift, at each release's periods. scan_clk stays at 10 ns, and the 1.1 GHz
# grade needs 100 fs steps for the 454.5 ps half period of clk_dp.
SCAN_CLOCKS_1.4 := +dp_period_ns=0.909 +tx_period_ns=1.1097 --timescale-override 1ps/100fs
SCAN_CLOCKS ?= $(SCAN_CLOCKS_$(RELEASE))

.PHONY: scan-sim
scan-sim:
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan: no netlist at $(SCAN_NETLIST)"; exit 1; }
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR) $(SCAN_CELLS)
	$(SCAN_RUN)

# The same chains from a power-up in test mode, with the controllers' registers unknown, or in a random two-state
# start of the 22 controller flops (the only DFFHQNx1 cells of the netlist) with SCAN_TWO_STATE_SEED
SCAN_TWO_STATE_SEED ?= 1
SCAN_RUN = poppy sim tests/scan/tb_scan.sv $(SCAN_NETLIST) $(SCAN_DIR)/cells_vt.v $(SCAN_CELLS) $(wildcard rtl/models/*.sv) \
  +incdir+$(SCAN_DIR) +incdir+tests -nospecify --timescale 1ps/1ps --top tb_scan --threads 2 $(SCAN_CLOCKS) $(SCAN_FLAGS)

.PHONY: scan-power-up-sim scan-power-up-random-sim
scan-power-up-sim:
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan: no netlist at $(SCAN_NETLIST)"; exit 1; }
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR) $(SCAN_CELLS)
	$(SCAN_RUN) +power_up

scan-power-up-random-sim:
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan: no netlist at $(SCAN_NETLIST)"; exit 1; }
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR) $(SCAN_CELLS)
	$(SCAN_RUN) +power_up --two-state=random:$(SCAN_TWO_STATE_SEED) --two-state-module DFFHQNx1_ASAP7_75t_R
