include = ["signoff/tephra_ebuf.limits.toml", "signoff/tephra_ebuf.setup.toml"]
name = "tephra_ebuf-eco2"
design = "build/eco2/design.json"
patience = 3

[files]
synth = "build/eco/synth/tephra_ebuf.v"
def = "build/eco2/final/final.def"
gds = "build/eco2/final/final.gds"

# RELEASE 1.1 LAYOUT
# The spare flops join clock leaves of the start's tree; every other clock tree cell and sink stays.
[frozen]
start = "build/eco/final/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop_0"]
reason = "each spare flop is a new sink on a leaf of the start's clock tree, so that a metal-only fix finds a clocked flop"

# ECO FIGURES
# Planned before the first run: 86 main and 40 dense grid points, at most 126 clusters of 13 cells, and up
# to 10 delay cells for hold on the changed leaves. Each cluster brings two tie nets and one changed leaf;
# 40 more allow for neighbours that the detailed router moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1648

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 418
