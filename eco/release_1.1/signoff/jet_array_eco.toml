include = ["signoff/jet_array.limits.toml", "signoff/jet_array_eco.common.toml", "signoff/jet_array_eco.flow.toml"]

# Kept from release 1.0: ports, pins, pin order and outline, because the
# change adds no port and the parent's floorplan stays as it is, and
# placement, because the stage locks every start cell. Left out: netlist
# and logic, since the header gains new function, clock_tree, since the six
# parity flops join the clk tree, and base_layers, since the new cells
# change the base layers.
[frozen]
start = "build/jet_array/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the routed top of release 1.0 that adds and rewires cells, places only the new ones and repairs with added buffers and same-footprint swaps"

# About 420 cells for the function (six 64-bit XOR trees of 63 gates, the
# 9-bit tree of header bit 15, the source select and stale zeroing of the
# parity bits) and 6 flops, with up to 180 repair buffers, twice the 87
# cells that the released top's first repair round added over the whole die.
[[goal]]
figure = "cells_added"
max = 600

# Vt swaps only, since they keep footprint and place. The bound is about
# five times the 7 cells that the released top's first repair round resized.
[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
