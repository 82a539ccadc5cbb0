# Checks of scpa_lane shared by both speed grades
[vars]
results = "build/flow/scpa_lane/results/asap7/scpa_lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Port budgets of the lane, derived from the top's in the constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [-0.05, 0.47]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [-0.08, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "cell_word*"
modes = ["func"]
output_ns = [0.0, 0.45]
against = "pin"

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

# Constant outputs
[[allow]]
what = "constant_output"
names = ["cell_word[2]", "cell_word[5]", "cell_word[8]", "cell_word[11]", "cell_word[14]", "cell_word[17]", "cell_word[20]", "cell_word[23]", "cell_word[26]", "cell_word[29]", "cell_word[32]", "cell_word[35]", "cell_word[38]", "cell_word[41]", "cell_word[44]", "cell_word[47]", "cell_word[50]", "cell_word[53]", "cell_word[56]", "cell_word[59]", "cell_word[62]", "cell_word[65]", "cell_word[68]", "cell_word[71]", "cell_word[74]", "cell_word[77]", "cell_word[80]", "cell_word[83]", "cell_word[86]", "cell_word[89]", "cell_word[92]", "cell_word[95]", "cell_word[98]", "cell_word[101]", "cell_word[104]", "cell_word[107]", "cell_word[110]", "cell_word[113]", "cell_word[116]", "cell_word[119]", "cell_word[122]", "cell_word[125]", "cell_word[128]", "cell_word[131]", "cell_word[134]", "cell_word[137]", "cell_word[140]", "cell_word[143]", "cell_word[146]", "cell_word[149]", "cell_word[152]", "cell_word[155]", "cell_word[158]", "cell_word[161]", "cell_word[164]", "cell_word[167]", "cell_word[170]", "cell_word[173]", "cell_word[176]", "cell_word[179]", "cell_word[182]", "cell_word[185]", "cell_word[188]", "cell_word[191]"]
reason = "bit 2 of an I-pool cell state is always low, because those cells only take the states off, +I and -I"

# FIFO pointers
# Synthesis merges the top bit of each Gray pointer with the top bit of its binary count, so
# that bit leaves from the count register.
[[crossing]]
scheme = "synchroniser"
from = ["write_side.write_gray", "write_side.write_pointer[3]", "read_side.read_gray", "read_side.read_count[3]", "read_side.drop_gray", "read_side.drop_count[3]"]
reason = "Gray write, read and drop pointers of the lane FIFO, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["write_side.g_entry[*].entry_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# Handshakes and status
[[crossing]]
scheme = "synchroniser"
from = ["ring_node.mask_handshake.req_toggle", "mask_receive.copy_handshake.ack_toggle", "slip_send.event_handshake.req_toggle", "ring_node.slip_handshake.ack_toggle", "overflow_send.event_handshake.req_toggle", "ring_node.overflow_handshake.ack_toggle"]
reason = "toggle request and acknowledge of the mask copy, slip and overflow handshakes"

[[crossing]]
scheme = "qualified"
from = ["ring_node.mask_handshake.data_held"]
reason = "repair mask held by the ring end until the synchronized request loads it into seg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["encoder.running"]
reason = "RUNNING status level into ring_clk"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "seg_rst_n", "ring_rst_n"]
reason = "raw resets, asynchronous at the pins, into a two-stage reset synchronizer in each domain"
