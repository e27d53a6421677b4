FLOW_HOME ?= /opt/orfs/flow
SCAN_NETLIST ?= build/layout/3_place.v
SCAN_DIR ?= build/scan
SCAN_FLAGS ?=
SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_*.v) $(SCAN_CELL_DIR)/empty.v

.PHONY: scan-sim
scan-sim:
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan: no netlist at $(SCAN_NETLIST)"; exit 1; }
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR) $(SCAN_CELLS)
	poppy sim tests/scan/tb_scan.sv $(SCAN_NETLIST) $(SCAN_DIR)/cells_vt.v $(SCAN_CELLS) $(wildcard rtl/models/*.sv) \
	  +incdir+$(SCAN_DIR) -nospecify --timescale 1ps/1ps --top tb_scan --threads 2 $(SCAN_FLAGS)
