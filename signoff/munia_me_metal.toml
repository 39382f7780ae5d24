include = ["signoff/munia_me.limits.toml", "signoff/munia_me.common.toml"]

# Metal fix results, the recovered database they start from and the netlist
# of the RTL they implement; -D names others
[vars]
results = "build/flow/results/asap7/munia_me/metal"
start = "build/flow/results/asap7/munia_me/recovery"
synth = "build/flow/results/asap7/munia_me/metal/1_2_yosys.v"

[files]
synth = "$synth"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Spare cells rewired on the metal layers only. The spare flop that a fix
# puts on a clock leaf is a new sink of the tree.
[frozen]
start = "$start/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*_flop"]
reason = "a metal fix rewires spare cells that were placed with the block, so every cell, fill cell and pin stays where it was; a spare flop that the fix uses joins the nearest leaf of its clock tree, so it is a new sink of a tree whose buffers are unchanged"

# A metal fix adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
