# Top clock tree settings

# SRAM and lane clock pins leave the tree builder's nets and hang on trunks of their own
export PRE_CTS_TCL = $(TOP_DIR)/cts_split.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_trunks.tcl

# Clock cells in SLVT. With LVT the top's registers sat at 390 ps after the tree (top_t1), over
# the 350 ps insertion limit; SLVT buffers, gates and root gates took the mean to 304 ps.
export CLOCK_VT = SL
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                      BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_SL

# Cluster the clock gates within 50 um and the registers within 40 um. Left to cluster by the
# buffers' load limit, the builder gave a leaf of four gates 125 um across and a leaf of
# registers 90 um across, whose wires took 85 ps on the way to the gates and left 12 register
# clock pins at 95 ps of slew at TT (top-final-16). These flags replace the flow's own, so the
# buffer list is repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 50

# Four lane pins a trunk buffer, which leaves two levels along the strip. The scan_clk trunk
# reached the lane pins 13 to 17 ps later with two pins a buffer and a third level, and 22 to
# 40 ps later with one, in estimates from placement at SS (scan-trunk-1).
export CLOCK_TRUNK_LEAF_PINS = 4

# Trunks that get a root mux of their own, a copy of the root mux beside the trunk's top buffer
export CLOCK_TRUNK_OWN_MUX = ring_clk
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL

# A clock gate takes over the loads of a lone buffer below it that drives at most this many
export CLOCK_GATE_BYPASS_LOADS = 4

# Balancing buffers leave a branch of top registers that ends more than the late margin above
# the group's mean, where every sink stays above the mean less the early margin without them
# On the placement of top-final-20 an early margin of 45 ps took 10 buffers out, where 25 took
# 6, and brought the top registers' mean from 313 to 294 ps in the estimate from placement.
export CLOCK_TRIM_LATE = 10
export CLOCK_TRIM_EARLY = 45

# A branch of at most CLOCK_ADVANCE_SINKS registers that ends more than CLOCK_ADVANCE_LATE above
# the top registers' mean takes its input one buffer further up, up to three times. With the
# port buffers back in place, the placer left one register of the swap stage's first clock gate
# 160 um from the others, and the estimate from placement put it at 377.2 ps and its
# neighbours on far-register and wire buffers at 333 to 340 ps, against a mean of 287.0 ps
# (top-cts-23a); the build before routed such a tail 15 ps later than its estimate.
export CLOCK_ADVANCE_LATE = 35
export CLOCK_ADVANCE_SINKS = 16

# A branch of at most CLOCK_DELAY_EARLY_SINKS registers whose latest register ends more than
# CLOCK_DELAY_EARLY below the top registers' mean gets one delay cell ahead of it. The routed
# top-final-24 had 28 interpolator registers 39 ps below the mean of 293.6 ps and the next
# branch 28 ps below it.
export CLOCK_DELAY_EARLY = 30
export CLOCK_DELAY_EARLY_SINKS = 64

# Repeater and buffer between the ring register tree and the registers that feed lane 0's ring
# inputs. The placer spread those nine registers over 73 um beside lane 0, 104 um from the
# nearest leaf. A BUFx4 among them took 61 ps from an 87 ps input slew (top-final-20); a BUFx16f
# there loaded the leaf's long wire and six registers on that leaf saw 87.9 ps of slew at TT
# (top-final-21). The repeater beside the leaf now drives that wire.
export CLOCK_RING_SOURCE_CELL = BUFx16f_ASAP7_75t_SL

# Registers farther than this from their leaf buffer get a buffer of their own, halfway between
# the leaf buffer and them. At the registers' mean, its input wire from the net above took 40 ps
# at 122 ps of slew, and those registers were the latest of the top (top-final-20).
export CLOCK_LEAF_REACH = 40
export CLOCK_LEAF_CELL = BUFx16f_ASAP7_75t_SL

# Timing repair after the tree waits for the skew schedule
export SKIP_CTS_REPAIR_TIMING = 1
export SKEW_SCHEDULE = $(PROJECT_DIR)/constraints/scpa_top_tree_skew.csv
# The top's tree sees each lane as a macro, so its rows name the lanes' clock pins
export SKEW_SCHEDULE_LEVEL = scpa_top_tree
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CTS_SNAPSHOTS = 1

# Clock nets above the leaves get M5 to M7 at global route. The router counts a net that reaches
# a lane or SRAM clock pin as a leaf, so the trunks' guides are laid by route.mk's hook.
export MIN_CLK_ROUTING_LAYER = M5

# Extra hold on the ring outputs for the flat view, in ps
export RING_OUTPUT_HOLD = 120
