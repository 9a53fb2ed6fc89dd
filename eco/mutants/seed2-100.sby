[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_slang formal_clock_stub.sv formal_icg.sv gold_rtl/ebuf_write_skid.sv gold_rtl/ebuf_clock_gate.sv mutant_rtl/ebuf_write_skid.sv mutant_rtl/ebuf_clock_gate.sv skid_miter.sv --top skid_miter --blackboxed-module formal_clock
read_verilog -formal -overwrite formal_clock.v
prep -top skid_miter

[files]
formal_clock.v
formal_clock_stub.sv
formal_icg.sv
skid_miter.sv
gold_rtl
mutant_rtl
