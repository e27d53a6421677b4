[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -sv -formal alic_sync.sv ICGx2_ASAP7_75t_SL.sv AO22x2_ASAP7_75t_SL.sv alic_clock_gate.sv alic_clock_mux.sv alic_occ.sv alic_occ_mutant.sv occ_miter.sv
prep -top occ_miter
clk2fflogic
setundef -zero -init

[files]
alic_sync.sv
ICGx2_ASAP7_75t_SL.sv
AO22x2_ASAP7_75t_SL.sv
alic_clock_gate.sv
alic_clock_mux.sv
alic_occ.sv
alic_occ_mutant.sv
occ_miter.sv
