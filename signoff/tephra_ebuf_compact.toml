include = ["signoff/tephra_ebuf_compact.limits.toml", "signoff/tephra_ebuf_grade.setup.toml"]
name = "tephra_ebuf-compact"
design = "build/grade/design.json"
patience = 3

[files]
synth = "build/compact/work/synth/tephra_ebuf.v"
def = "build/compact/work/final/final.def"
gds = "build/compact/work/final/final.gds"
