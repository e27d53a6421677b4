rtl/alic_sync.sv
rtl/alic_reset_sync.sv
rtl/alic_clock_gate.sv
rtl/alic_clock_mux.sv
rtl/alic_ram_fifo.sv
rtl/alic_ram_weight.sv
rtl/alic_ram_capture.sv
rtl/alic_occ.sv
rtl/alic_basis_gen.sv
rtl/alic_tx_front.sv
rtl/alic_fifo.sv
rtl/alic_pairing.sv
rtl/alic_rx_path.sv
rtl/alic_multiplier.sv
rtl/alic_filter_half.sv
rtl/alic_filter.sv
rtl/alic_weight_mem.sv
rtl/alic_capture.sv
rtl/alic_corr_update.sv
rtl/alic_engine_multiplier.sv
rtl/alic_engine_gradient.sv
rtl/alic_engine_solve.sv
rtl/alic_engine.sv
rtl/alic_handshake_send.sv
rtl/alic_handshake_receive.sv
rtl/alic_command_sequencer.sv
rtl/alic_register_file.sv
rtl/alic_ring_dp_side.sv
rtl/alic_ring_tx_side.sv
rtl/alic_ring_node.sv
rtl/alic.sv
