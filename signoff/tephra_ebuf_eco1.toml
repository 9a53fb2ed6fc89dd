include = ["signoff/tephra_ebuf.limits.toml", "signoff/tephra_ebuf.setup.toml"]
name = "tephra_ebuf-eco1"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/tephra_ebuf.v"
def = "build/eco/final/final.def"
gds = "build/eco/final/final.gds"

# RELEASE 1.0 LAYOUT
[frozen]
start = "build/final/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO FIGURES
# Eight gates for the change: per lane the empty decode, the start term and the slot term, and two for the
# lane choice. No cell moves or goes. The nets are the new gates' 8 outputs and the 16 nets that gained or
# lost a load, with a few more for neighbours that the detailed router may move.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
