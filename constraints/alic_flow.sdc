# Synthesis and the layout flow repair against these constraints, which hold the paths of every mode at once. The
# functional clocks and scan_clk both pass the clock multiplexers, and test_mode and scan_en are left free, so
# that hold is repaired on the functional paths and on the shift paths alike. Sign-off times each mode alone.

# clocks
create_clock -name clk_dp -period 1000 [get_ports clk_dp]
create_clock -name clk_tx -period 1220.7 [get_ports clk_tx]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk_dp clk_ring scan_clk}]
set_clock_uncertainty -setup 37 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks {clk_dp clk_tx clk_ring scan_clk}]

# scan_clk and the functional clocks share the multiplexer outputs but never pass them together, because the
# selects are one-hot. In shift the OCC control registers stay on the PLL clocks and exchange no data with the
# registers on scan_clk.
set_clock_groups -physically_exclusive -group {clk_dp clk_tx clk_ring} -group scan_clk

# The timer infers gating checks at the multiplexer selects, which the sign-off modes hold by case analysis. An
# OCC moves its selects only while its gate is closed and the tester holds scan_clk low, so both inputs are low
# then, as the OCC simulation checks pulse by pulse. The ring multiplexer select is test_mode, a static input.
# Synthesis repairs no hold and lacks the command.
if {[info commands set_disable_inferred_clock_gating] ne ""} {
  set_disable_inferred_clock_gating [get_cells {u_occ_dp.u_mux.u_cell u_occ_tx.u_mux.u_cell u_ring_clk_mux.u_cell}]
}

source constraints/alic_environment.sdc
source /opt/signoff/sdc.tcl

source constraints/alic_samples.sdc
set ring_clock clk_ring
source constraints/alic_ring.sdc
set static_inputs {test_mode occ_enable[*] occ_two_pulses}
source constraints/alic_static.sdc
source constraints/alic_resets.sdc
source constraints/alic_crossings.sdc

# scan ports, as in shift
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_arrival -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {scan_out[*]}]

# scan enable, bounded as in shift
# The tester moves scan_en only while scan_clk is low, so hold does not apply.
set_input_delay -clock scan_clk 0 [get_ports scan_en]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
