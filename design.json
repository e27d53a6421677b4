{
  "top": "alic",
  "files": [
    "rtl/alic_sync.sv",
    "rtl/alic_reset_sync.sv",
    "rtl/alic_clock_gate.sv",
    "rtl/alic_clock_mux.sv",
    "rtl/alic_ram_fifo.sv",
    "rtl/alic_ram_weight.sv",
    "rtl/alic_ram_capture.sv",
    "rtl/alic_occ.sv",
    "rtl/alic_basis_gen.sv",
    "rtl/alic_tx_front.sv",
    "rtl/alic_fifo.sv",
    "rtl/alic_pairing.sv",
    "rtl/alic_rx_path.sv",
    "rtl/alic_multiplier.sv",
    "rtl/alic_filter_half.sv",
    "rtl/alic_filter.sv",
    "rtl/alic_weight_mem.sv",
    "rtl/alic_capture.sv",
    "rtl/alic_corr_update.sv",
    "rtl/alic_engine_multiplier.sv",
    "rtl/alic_engine_gradient.sv",
    "rtl/alic_engine_solve.sv",
    "rtl/alic_engine.sv",
    "rtl/alic_handshake_send.sv",
    "rtl/alic_handshake_receive.sv",
    "rtl/alic_command_sequencer.sv",
    "rtl/alic_register_file.sv",
    "rtl/alic_ring_dp_side.sv",
    "rtl/alic_ring_tx_side.sv",
    "rtl/alic_ring_node.sv",
    "rtl/alic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_tx",
      "period_ns": 1.2207,
      "target_ns": 1.2207
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alic_tb",
    "files": [
      "rtl/models/fakeram7_64x256.sv",
      "rtl/models/fakeram_256x64.sv",
      "rtl/models/fakeregfile_64x64.sv",
      "tb/cells/AO22x1_ASAP7_75t_R.sv",
      "tb/cells/AO22x2_ASAP7_75t_SL.sv",
      "tb/cells/ICGx2_ASAP7_75t_SL.sv",
      "tb/alic_tb_pkg.sv",
      "tb/alic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=start_order",
      "+test=pair_errors",
      "+test=load_limit",
      "+test=weight_switch",
      "+test=adaptation",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_sweep",
      "+test=engine_race",
      "+test=occ"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/system.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/alic_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
