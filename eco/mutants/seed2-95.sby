[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_slang formal_clock_stub.sv formal_icg.sv gold_rtl/ebuf_bank_control.sv gold_rtl/ebuf_clock_gate.sv mutant_rtl/ebuf_bank_control.sv mutant_rtl/ebuf_clock_gate.sv bank_miter.sv --top bank_miter --blackboxed-module formal_clock
read_verilog -formal -overwrite formal_clock.v
prep -top bank_miter

[files]
formal_clock.v
formal_clock_stub.sv
formal_icg.sv
bank_miter.sv
gold_rtl
mutant_rtl
