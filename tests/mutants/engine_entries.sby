[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang alic_sync.sv ICGx2_ASAP7_75t_SL.sv alic_clock_gate.sv alic_corr_update.sv alic_engine_multiplier.sv alic_engine_gradient.sv alic_engine_solve.sv alic_engine.sv engine_entries.sv
prep -top engine_entries

[files]
alic_sync.sv
ICGx2_ASAP7_75t_SL.sv
alic_clock_gate.sv
alic_corr_update.sv
alic_engine_multiplier.sv
alic_engine_gradient.sv
alic_engine_solve.sv
alic_engine.sv
engine_entries.sv
