[options]
mode prove
depth 3
multiclock on

[engines]
smtbmc yices

[script]
read_slang @DEFINES@ regfile_lane.sv AO22x1_ASAP7_75t_R.sv ICGx2_ASAP7_75t_SL.sv alic_clock_gate.sv alic_sync.sv alic_reset_sync.sv alic_ram_fifo.sv alic_fifo.sv alic_fifo_mutant.sv fifo_miter.sv
prep -top fifo_miter

[files]
regfile_lane.sv
AO22x1_ASAP7_75t_R.sv
ICGx2_ASAP7_75t_SL.sv
alic_clock_gate.sv
alic_sync.sv
alic_reset_sync.sv
alic_ram_fifo.sv
alic_fifo.sv
alic_fifo_mutant.sv
fifo_miter.sv
