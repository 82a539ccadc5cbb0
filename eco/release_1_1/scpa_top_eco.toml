# Release 1.1: the clip report, patched into the routed top of release 1.0. Run from the patched
# copy (build/eco/source), whose build/flow links to the ECO's top and the release lane.
include = ["signoff/scpa_top.toml"]

[frozen]
start = "build/start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The new registers join leaf nets of the core_clk and ring_clk trees and the frame gate's net.
# The three removed cells drove ring_node.entry_data[3] alone, whose cone the patch replaces.
except = [
  "mapper.clipped*",
  "ring_node.clip_*",
  "ring_node.reply[3]*",
  "eco_*",
  "_42562_",
  "wire10060",
  "wire10061",
]
reason = "the clip report adds its registers, their cones, taps and hold buffers, and replaces the cone of one read-data register"

# Clip report link
[[crossing]]
scheme = "synchroniser"
from = ["ring_node.clip_send.event_handshake.req_toggle", "ring_node.clip_receive.ack_toggle"]
reason = "toggle request and acknowledge of the clip report, each through a two-stage synchronizer"

# Targets of the patch. The first layout's 320 cells and 400 nets did not allow for the tap
# buffers and the nets that run over new cells, which the first runs showed were needed.
[[goal]]
figure = "cells_added"
max = 370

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
max = 2000
