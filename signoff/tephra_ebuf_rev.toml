include = ["signoff/tephra_ebuf.limits.toml", "signoff/tephra_ebuf.setup.toml"]
name = "tephra_ebuf-1g11"
design = "build/rev/design.json"
patience = 3

# Release 1.4, the 1.11 GHz part on new base layers: release 2.1's RTL laid out at 900.9 ps in the grade's
# outline, pins and pin order, signed off against the 1.11 GHz limits and set-up of release 1.x.
[files]
synth = "build/rev/work/synth/tephra_ebuf.v"
def = "build/rev/work/final/final.def"
gds = "build/rev/work/final/final.gds"
