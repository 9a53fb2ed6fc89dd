include = ["signoff/tephra_ebuf.limits.toml", "signoff/tephra_ebuf.setup.toml"]
name = "tephra_ebuf-eco3"
design = "build/eco3/design.json"
patience = 3

[files]
synth = "build/eco3/synth/tephra_ebuf.v"
def = "build/eco3/final/final.def"
gds = "build/eco3/final/final.gds"

# RELEASE 1.2 LAYOUT
# A metal-only change: the spare cells are rewired where they stand, and no wire of M6 and above moves.
[frozen]
start = "build/eco2/final/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# ECO FIGURES
# Planned before the first run: per port an AOI22 and a NAND2 of one cluster take the word register's valid and
# sob D inputs. Per port that routes two new nets and the cluster's two tie nets whole, joins four nets to the
# new pins (inverted valid and sob of the input register, the enable and the reset) and removes the outputs
# of the two replaced gates: 80 nets. Eight more allow for a net that the router's repair touches.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 88
