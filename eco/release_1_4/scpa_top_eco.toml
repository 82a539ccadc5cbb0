# Release 1.4: REVISION and TABLE_DONE, laid into the routed top of release 1.3 on its spare cells.
# Run from the patched copy (build/eco/source), whose build/flow links to the ECO's top and the
# release lane.
include = ["signoff/scpa_top.toml"]

[frozen]
start = "build/start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
except = ["spare_r1c5_flop"]
reason = "a metal-only change: spare cells take the new logic, and the spare flop spare_r1c5_flop, which holds TABLE_DONE, joins a ring_clk leaf net of the tree as a new sink"

# Targets of the patch: every cell of release 1.3 stays, with its master, where it is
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

# Breaks of the new logic that the bench's table_done run must catch; each patch applies to the
# patched copy's ring node
[[fault]]
patch = "tests/faults/table_done_on_lost_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_release_1_3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/table_done_clear_wins.patch"
fails = "bench"
