[options]
mode prove
depth 2
multiclock on

[engines]
smtbmc yices

[script]
read_slang alic_sync.sv ICGx2_ASAP7_75t_SL.sv alic_clock_gate.sv alic_corr_update.sv alic_engine_multiplier.sv alic_engine_gradient.sv alic_engine_solve.sv alic_engine.sv alic_engine_mutant.sv engine_miter.sv
prep -top engine_miter

[files]
alic_sync.sv
ICGx2_ASAP7_75t_SL.sv
alic_clock_gate.sv
alic_corr_update.sv
alic_engine_multiplier.sv
alic_engine_gradient.sv
alic_engine_solve.sv
alic_engine.sv
alic_engine_mutant.sv
engine_miter.sv
