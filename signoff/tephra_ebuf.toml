include = ["signoff/tephra_ebuf.limits.toml", "signoff/tephra_ebuf.setup.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/tephra_ebuf.v"
def = "build/final/final.def"
gds = "build/final/final.gds"
