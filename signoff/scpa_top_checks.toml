# Checks of scpa_top shared by both speed grades
patience = 4

[vars]
results = "build/flow/scpa_top/results/asap7/scpa_top/base"
lane = "build/flow/scpa_lane/results/asap7/scpa_lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "scpa_lane"
lef = "$lane/scpa_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/scpa_lane_slow.lib", typical = "$lane/scpa_lane_typical.lib", fast = "$lane/scpa_lane_fast.lib" }

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan and the chains are stitched after global placement"

# Ring handshakes
[[crossing]]
scheme = "synchroniser"
from = ["ring_node.config_send.req_toggle", "ring_node.config_receive.ack_toggle", "ring_node.table_send.req_toggle", "ring_node.table_receive.ack_toggle"]
reason = "toggle request and acknowledge of the configuration and table handshakes"

[[crossing]]
scheme = "qualified"
from = ["ring_node.config_send.data_held", "ring_node.table_send.data_held"]
reason = "transmit enable, table node and word held by the ring end until the synchronized request selects them"

# Clip report link
[[crossing]]
scheme = "synchroniser"
from = ["ring_node.clip_send.event_handshake.req_toggle", "ring_node.clip_receive.ack_toggle"]
reason = "toggle request and acknowledge of the clip report, each through a two-stage synchronizer"

# Raw resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "seg_rst_n", "ring_rst_n"]
to = ["lane_slot[*].lane.core_rst_n", "lane_slot[*].lane.seg_rst_n", "lane_slot[*].lane.ring_rst_n"]
reason = "each lane brings the raw resets into its domains through its own reset synchronizers, which the lane's crossing check verifies"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "seg_rst_n", "ring_rst_n"]
reason = "raw resets, asynchronous at the pins, into a two-stage reset synchronizer in each domain of the top"

# Breaks of the ring node's REVISION and TABLE_DONE that the bench's table_done run must catch
[[fault]]
patch = "tests/faults/table_done_on_lost_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_release_1_4.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/table_done_clear_wins.patch"
fails = "bench"

# A set of TX_ENABLE that returns after a later CTRL clear entered, which the bench's ctrl_order run must catch
[[fault]]
patch = "tests/faults/ctrl_clear_overtaken.patch"
fails = "bench"
