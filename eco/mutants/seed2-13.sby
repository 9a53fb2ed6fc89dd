[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_slang formal_clock_stub.sv formal_icg.sv fakeram7_64x28.sv gold_rtl/ebuf_descriptor_queue.sv gold_rtl/ebuf_descriptor_ram.sv gold_rtl/ebuf_clock_gate.sv mutant_rtl/ebuf_descriptor_queue.sv mutant_rtl/ebuf_descriptor_ram.sv mutant_rtl/ebuf_clock_gate.sv mutant_rtl/fakeram7_64x28.sv queue_miter.sv --top queue_miter --blackboxed-module formal_clock
read_verilog -formal -overwrite formal_clock.v
prep -top queue_miter

[files]
formal_clock.v
formal_clock_stub.sv
formal_icg.sv
queue_miter.sv
fakeram7_64x28.sv
gold_rtl
mutant_rtl
