# HOLD REPAIR
# Pad only the ends under the margin: without this option laypnr also pads ends that meet it narrowly
# (2,700 buffers more on global routes, at a margin of 0).
set ::flow_hold_options {-hold_missed_only}

# CLOCK TREE
# Bound the tree's own skew; the builder otherwise spends skew on timing.
set ::flow_tree_options {-max_skew 30}
