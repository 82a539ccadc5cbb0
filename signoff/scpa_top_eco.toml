# Release 1.1: the clip report, patched into the routed top of release 1.0. Run from the patched
# copy (build/eco/source), whose build/flow links to the ECO's top and the release lane.
include = ["signoff/scpa_top.toml"]
name = "scpa_top-eco"

[frozen]
start = "build/start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The new registers join leaf nets of the core_clk and ring_clk trees, and the frame gate's net
except = [
  "mapper.clipped*",
  "ring_node.clip_*",
  "ring_node.reply*3*",
  "eco_*",
]
reason = "the clip report adds its registers and their cones; only the cells of the patch may differ"

# Clip report link
[[crossing]]
scheme = "synchroniser"
from = ["ring_node.clip_send.event_handshake.req_toggle", "ring_node.clip_receive.ack_toggle"]
reason = "toggle request and acknowledge of the clip report, each through a two-stage synchronizer"

# Targets of the patch, set before the run
[[goal]]
figure = "cells_added"
max = 320

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
