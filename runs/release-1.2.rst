Release 1.2: respin of both levels
==================================

Release 1.2 rebuilds both levels from the source with the clip report of
release 1.1 folded in, a ``scan_clk`` distribution planned for the
insertion limit, and spare cells for metal-only changes. The top's ports,
outline and pin orders stay as in release 1.0.

Folded sources
--------------

``eco/clip_report_rtl.patch`` and ``eco/clip_report_bench.patch`` were
applied to the tree with ``git apply`` (commit 04da2da). To compare the
result with release 1.1's patched copy, a work tree of commit 0f9d736 had
both patches applied as ``make eco-source`` applies them, and each of the
11 files that they touch was compared byte for byte with the folded tree.
All 11 are equal, and ``rtl/lane/status_event_send.sv`` is gone from both.
The 11 clip registers are now mapped and scan-replaced by the flow like
every other register.

Scan trunk plan
---------------

``scan_clk`` enters at the north edge at (241.9, 78.8) um and must reach
every register within 350 ps at SS. Release 1.0 lost the time in two places
(run record "Scan clock insertion"): a shared ``AND2x2`` scan gate whose
output drew a tree of its own at every root, and a tree across the strip
to the lanes' ``scan_clk`` pins that the builder balanced against the
scan gate beside the port.

The rebuild changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.2
   * - Clock mux at each root, both levels
     - shared ``AND2x2`` of ``scan_clk`` and ``test_mode``, then
       ``AO21x2`` per root, with a tree on the gate's output
     - one ``AO22x2_ASAP7_75t_SL`` per root: ``scan_clk`` and
       ``test_mode``, functional clock and inverted ``test_mode``. Its
       ``scan_clk`` input is held off the port's net while the tree is
       built and connected to it afterwards, so no tree is built ahead
       of it.
   * - Lane's ``scan_clk`` port
     - one ``AND2x2``, the shared gate
     - one ``BUFx16f_ASAP7_75t_SL`` at the port, driving the three muxes.
       Sign-off wants a clock port to meet a single cell or a buffer, and
       the port alone would meet three muxes.
   * - Lanes' ``scan_clk`` pins at the top
     - on the port's net during tree building
     - held off like the lanes' other clock pins, then hung on a trunk of
       their own from the port's net
   * - Shift delay cells
     - counted from the functional means: 4 ahead of the ring mux, 4
       ahead of each lane pin
     - counted from the arrivals of ``scan_clk`` with ``test_mode`` high;
       none where a branch is already later than the core registers

The trunk is built by ``flow/top/cts_trunks.tcl`` like the ``core_clk`` and
``ring_clk`` trunks, in the row just north of the lanes (y = 64.03 um):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell and place
     - Load
   * - Port net
     - ``scan_clk`` port, driven by ``BUFx4_ASAP7_75t_R`` in the
       constraints
     - the root buffer 15 um south, and the top's two root muxes
   * - Root
     - ``BUFx24_ASAP7_75t_SL`` at x = 241.5 um, the lane pins' mean
     - two legs of 125 um
   * - West and east buffers
     - ``BUFx24_ASAP7_75t_SL`` at x = 116.2 um and 366.8 um
     - four lane pins each, up to 94 um away
   * - Lane pins
     - x = 22.2 + 62.64 i um on the lanes' north edge (y = 62.75 um)
     -

Every net of the trunk routes on M5 to M7, the clock layers of the flow.
The budget at SS follows from the lane: its latest ``seg_clk`` register
sits 234.4 ps after the lane's clock pin (``lane-final-8``), and the new
mux adds at most a few ps for the 22 um from the lane's ``scan_clk`` pin.
The lane pins must therefore be reached within about 115 ps of the port.

Trunks of two and three buffer levels were built on a copy of the placed
top of release 1.0 (``scan-trunk-1``) and timed at SS with wires estimated
from placement:

.. list-table::
   :header-rows: 1

   * - Trunk, wire estimate
     - Lanes 1, 2, 5, 6
     - Lanes 0, 3, 4, 7
   * - Four pins a buffer, M5
     - 136.0 to 138.2 ps
     - 148.4 to 150.6 ps
   * - Four pins a buffer, M7
     - 119.5 to 121.4 ps
     - 132.1 to 133.9 ps
   * - Four pins a buffer, M7 at half the resistance
     - 116.1 to 117.7 ps
     - 128.7 to 130.3 ps
   * - Two pins a buffer (three levels), M5
     - 165.2 to 167.4 ps
     -
   * - One pin a buffer (four levels), M5
     - 188.3 to 190.3 ps
     -

Each BUFx24 stage takes 35 to 46 ps at SS, and the port itself 16 ps, so a
deeper trunk is slower although its wires are shorter. Double-width wires
would gain about 4 ps. Four pins a buffer is therefore the plan, with an
expected arrival of 120 to 150 ps at the lane pins, depending on how much of
the legs the router keeps on M6 and M7.

That leaves the lanes' ``seg_clk`` registers at about 355 to 385 ps, and the
lane's own tree would have to give 5 to 35 ps. Its ``seg_clk`` pipeline
sits at its 220 ps target because the schedule balances it against the
gated cell-word branch (output gate and three buffer levels), and the
cell-word registers lead it by 35 ps for the 450 ps output budget (run
record "Lane clock tree on the skew schedule"). This rebuild leaves that
schedule unchanged, so the lanes' ``seg_clk`` item of the ``scan_clk``
check is expected to stay a miss by up to about 35 ps. The lanes'
``core_clk`` and ``ring_clk`` registers (targets 170 ps) should come to
about 300 to 335 ps.

At the top, each mux's ``scan_clk`` input is 10 to 20 um from the port,
so ``scan_clk`` should reach the top's registers within about 5 ps of the
functional clocks (latest ``core_clk`` register 329.9 ps in release 1.0).
The estimate on the placed top of release 1.0 asked for 4 delay cells
ahead of the ring mux (``scan_clk`` at the core registers 313.7 ps, at the
ring registers 199.4 ps) and none ahead of the lanes.

In the lane alone, the new muxes were tried on a copy of the placed lane of
release 1.0 (``scan-trunk-lane-1``, estimates from placement at SS): the
latest ``seg_clk`` register came 1.1 ps earlier with ``scan_clk`` than with
``seg_clk``, the ``core_clk`` registers 11.2 ps later and the ``ring_clk``
registers 5.3 ps later, where release 1.0's gate put them 47 to 61 ps
later. The lane's sign-off of a first build (``lane-r12-1``) then failed
its port-buffer item on ``scan_clk``, whose port met the three muxes. With
the port buffer in place (``scan-trunk-lane-2``), the three trees came 9.0,
21.1 and 15.4 ps after the functional clocks (``seg_clk``, ``core_clk``,
``ring_clk``, latest registers and means), so the buffer costs about 10 ps
on each.

First release build
-------------------

``make signoff`` ran in one piece from a clean checkout of commit bafb2e2,
with ``build/`` a link to an empty folder, in 5,376 s on 8 threads. It built
``lane-final-9`` and ``top-final-20`` and signed off the lane
(``signoff-lane-10``, SIGNOFF PASS, 27 checks passed). The top's sign-off
(``signoff-top-9``) failed, and so did two of the project's checks:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.010717 ns, lookup.gate_slot[1].held_parity[0]$_DFF_P_/QN to swap.corner_step[104]$_DFF_P_/D
         fail hold/func/FF: -0.003852 ns, interp.sample_slot[0].axis_slot[0].result[5]$_DFF_P_/QN to swap.gate_slot[0].held_frac_x[6]$_DFF_P_/SI
   MISS  core_clk top_registers most latency                  386.6 ps                 at most 350 ps
   MISS  ring_clk top_ring_registers mean against target      220.7 ps                 195 +/- 25 ps
   MISS  core_clk skew beyond schedule, top and each lane     108.7 ps (targets)       at most 80 ps
   MISS  ring_clk skew beyond schedule                        120.1 ps (targets)       at most 80 ps

Every other check of the project's own passed: the lane's clock schedule
with its ``scan_clk`` items, layout, port buffers, FIFO window, scan shift
(36 chains, 20,974 scan flops, none off the chains, the 11 clip registers
among them) and the four-state reset check. Sign-off's ``record`` item also
failed, since the figures moved from those recorded for release 1.0.

The release build thus broke the functional ``core_clk`` and ``ring_clk``
trees of the top, which release 1.0 had within their limits (latest top
register 329.9 ps, top ring registers 181.1 ps). Two groups of registers
make the tail:

* The nine ring source registers, which launch lane 0's ring inputs, came
  at 286 to 291 ps against 240 ps for every other top ring register. The
  placer spread them over 73 um beside lane 0 (24 to 97 um in x), 104 um
  from the nearest leaf of the ring register tree, where release 1.0 had
  them within 30 um at 139 to 169 um. Their ``BUFx4`` took 60.6 ps from an
  86.5 ps input slew.
* The latest ``core_clk`` registers sit under the clock gates of the parity
  swap (``swap.gate_slot[0].corner_gate``, 132 registers over 212 um) and
  the interpolator. Their path takes a 35 ps wire at 107 ps of slew into
  the leaf above the gate, three buffer levels below it, and a 40 ps wire
  at 122 ps of slew into the far-register leaf buffer that
  ``cts_trunks.tcl`` adds. These wires run on M2 and M4, where the clock
  estimate assumes M5.

Both setup and hold misses end at those late registers.

To find what moved the tree, the top's clock tree stage was run again on
the placement of ``top-final-20`` with one change at a time, and the
latest registers were timed at SS with wires estimated from placement. The
tail is there with the release's own ``AND2``/``AO21`` muxes, without the
spare cells, and with every clustering and buffer setting tried, so none
of the release 1.2 changes causes it. It comes with the placement of the
new netlist, whose clip report adds about 350 cells to the band.

.. list-table::
   :header-rows: 1

   * - Run
     - Change on the placement of ``top-final-20``
     - Top ``core_clk`` registers, mean and latest
     - Top ``ring_clk`` registers, mean and latest
   * - ``top-final-20`` tree stage
     - none
     - 314.0, 362.9 ps
     - 213.8, 296.5 ps
   * - ``top-cts-oldroots``
     - release 1.0's ``AND2`` and ``AO21`` muxes
     - 313.7, 362.5 ps
     - 215.4, 298.1 ps
   * - ``top-cts-nospare``
     - no spare cells (floorplan and placement run again)
     - 318.6, 363.4 ps
     - 201.7, 332.5 ps
   * - ``top-cts-v1``
     - ``BUFx16f`` for the ring source and far-register buffers
     - 314.5, 364.5 ps
     - 212.7, 279.8 ps
   * - ``top-cts-v2``
     - as v1, far registers from 25 um
     - 316.7, 365.4 ps
     - 209.1, 304.7 ps
   * - ``top-cts-v3``
     - a buffer every 60 um of tree wire
     - 307.9, 361.0 ps
     - 213.5, 299.8 ps
   * - ``top-cts-v6``
     - balancing buffers trimmed from 45 ps early
     - 299.0, 362.0 ps
     - 213.8, 296.5 ps
   * - ``top-cts-icg``
     - every clock gate moved to the centre of its registers
     - 312.7, 361.9 ps
     - 212.8, 279.8 ps
   * - ``top-cts-sib``
     - far registers moved to a sibling leaf within 40 um first
     - 315.1, 361.8 ps
     - 212.8, 279.8 ps
   * - ``top-cts-v5``
     - no far-register buffers
     - 311.2, 347.6 ps, with 22 clock pins over 60 ps of slew at SS (worst 137.5 ps)
     - 212.9, 279.8 ps
   * - ``top-cts-mid``
     - far-register buffers halfway between the leaf buffer and the registers
     - 312.9, 352.5 ps, worst clock-pin slew 68.5 ps at SS
     - not read
   * - ``top-cts-mid16``
     - as mid, with ``BUFx16f``
     - 313.2, 352.6 ps, worst clock-pin slew 61.9 ps at SS
     - not read
   * - ``top-cts-mid16t``
     - as mid16, balancing buffers trimmed from 45 ps early
     - 293.7, 338.7 ps, worst clock-pin slew 61.9 ps at SS
     - 212.5, 279.8 ps

The far-register buffers that ``cts_trunks.tcl`` adds were the main part
of the tail. At the registers' mean they sat at the end of a long wire from
the net above, which the router laid on M2 and M4. Halfway between the leaf
buffer and the registers, and a ``BUFx16f``, they keep the clock-pin slew
that they were added for and take 10 ps off the tail. The remaining tail is
a branch that the tree builder padded with three balancing buffers, which a
trim from 45 ps early takes out. The second release build carries both
changes (commit 7ecfb13), with the ring source registers' buffer a
``BUFx16f`` and the trunks' route guides of the run record "Top clock
routing".

The same estimate gave 328.8 ps for the latest register on release 1.0's
placement. The routed figure of ``top-final-20`` (386.6 ps) is 24 ps above
its estimate, because the long tree wires were routed on M2 and M4.

``scan_clk`` in ``top-final-20``
--------------------------------

The trunk reached the lane pins at 137.1 to 159.0 ps at SS (flow SPEF),
against the 96 ps that the lane's latest ``seg_clk`` register leaves
(253.9 ps after the lane pin, ``lane-final-9``). Its top leg took a 39.3 ps
wire at 121.5 ps of slew, on the same M2 and M4 runs as the other trunks.

.. list-table::
   :header-rows: 1

   * - Tree, registers
     - Release 1.1 (``top-final-19``)
     - ``top-final-20``
   * - ``core_clk``, top
     - 516.3 ps
     - 404.0 ps
   * - ``core_clk``, lanes
     - 496.6 ps
     - 325.8 ps
   * - ``seg_clk``, lanes
     - 554.3 ps
     - 386.2 ps
   * - ``ring_clk``, top
     - 476.3 ps
     - 391.9 ps
   * - ``ring_clk``, lanes
     - 493.0 ps
     - 323.0 ps
   * - Lane alone, latest of the three trees
     - 284.9 ps
     - 253.9 ps

The lanes' ``core_clk`` and ``ring_clk`` registers now meet 350 ps. The
top's own registers follow their functional trees (386.6 and 290.7 ps),
which the release build broke, and the lanes' ``seg_clk`` registers miss
by 36 ps, as the plan expected.

Second release build
--------------------

``make signoff`` ran again in the same clean checkout at commit 7ecfb13 (4,144 s),
which brought the far-register buffers halfway to their registers as
``BUFx16f``, the balancing-buffer trim from 45 ps early, a ``BUFx16f`` for
the ring source registers and the trunks' route guides. The lane's stages
were up to date, and its sign-off passed again (``signoff-lane-11``). The
top was rebuilt from its tree stage (``top-final-21``), and its detailed
route ended at 0 violations after 11 rounds. On the flow's SPEF at SS:

.. code-block:: text

   PASS  core_clk top_registers mean against target           299.7 ps                 300 +/- 25 ps
   PASS  core_clk top_registers most latency                  340.2 ps                 at most 350 ps
   MISS  ring_clk top_ring_registers mean against target      221.6 ps                 195 +/- 25 ps
   MISS  ring_clk lane_ring_registers most latency            356.2 ps                 at most 350 ps
   PASS  core_clk skew beyond schedule, top and each lane     70.3 ps (targets)        at most 80 ps

Sign-off (``signoff-top-10``) passes every slack item in both modes at every
corner, and fails its clock-pin slew item:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  clocks       11 of 13 items passed
         fail slew/func/TT: 87.871 ps (at most 60), ring_node.table_send.data_held[6]$_SDFFE_PN0P_/CLK; 6 of 2342 pins over

The ``core_clk`` tail is gone (386.6 to 340.2 ps) and with it the setup
and hold misses. The ring tree is not closed. The ``BUFx16f`` of the ring
source registers hangs on the same leaf as six ``table_send`` registers,
and its input load took their clock pins to 87.9 ps of slew at TT, while
the nine ring source registers still come at about 300 ps, 80 ps after the
rest of the top's ring registers. The trunk guides made the ring trunk's
east leg slower, as the run record "Top clock routing" had found, and the
latest lane ring register moved from 340.4 to 356.2 ps. Neither was tried
again in this round. The ring source registers want a schedule group of
their own, since they launch into lane 0's ring registers about 140 ps
later and their offset is not the top ring registers', and the lanes' ring
pins want the 11 ps of schedule delay that the tree stage put ahead of
them taken back.

The ``scan_clk`` trunk on its M6 guides reached the lane pins at 137.0 to
161.8 ps, no earlier than without them. Its top leg took a 38.3 ps wire at
119.5 ps of slew into the west buffer, and its capacitance rose from 53.9
to 64.6 fF. ``scan_clk`` reached the registers as follows (flow SPEF, SS):

.. list-table::
   :header-rows: 1

   * - Tree, registers
     - Budget
     - ``top-final-20``
     - ``top-final-21``
   * - Lanes' ``scan_clk`` pins
     - 96 ps
     - 137.1 to 159.0 ps
     - 137.0 to 161.8 ps
   * - ``core_clk``, top
     - 350 ps
     - 404.0 ps
     - 357.8 ps
   * - ``core_clk``, lanes
     - 350 ps
     - 325.8 ps
     - 326.9 ps
   * - ``seg_clk``, lanes
     - 350 ps
     - 386.2 ps
     - 387.2 ps
   * - ``ring_clk``, top
     - 350 ps
     - 391.9 ps
     - 401.0 ps
   * - ``ring_clk``, lanes
     - 350 ps
     - 323.0 ps
     - 324.0 ps

The budget at the lane pins is the lane's 350 ps less its latest ``seg_clk``
register, 253.9 ps after the pin. Three layouts now miss the
``scan_clk`` limit at the lanes' ``seg_clk`` registers: release 1.0's (554.3
ps), and the two builds above (386.2 and 387.2 ps), each with a different
distribution. What limits it is the lane's own ``seg_clk`` tree (253.9 ps,
of which the schedule's pipeline target is 220 ps) plus a trunk of two
``BUFx24`` stages across 220 um, each 35 to 53 ps at SS. The top's own
``scan_clk`` items follow its functional trees, 17.6 ps later at the
``core_clk`` registers, and stay over the limit until the ring tree is
closed.

The project's checks on the second build: flat timing passes (func setup
+2.0 ps at SS, hold +1.7 ps at FF; shift hold +7.7 ps at FF), and so do
the layout check (top region 49.11%, hold buffers 2.18% of cell area, SLVT
16.56% of cells), port buffers, the FIFO window and the scan shift. The
clock schedule check fails on the four ring items above and lists the
three ``scan_clk`` items. ``make handoff`` was not run on either build,
since neither is a release.

The ring trunk's own mux and the ring source group
--------------------------------------------------

The second build's ring misses came from two places. The one ``ring_clk``
mux, moved beside the trunk's top buffer after the tree was built, drove the
trunk and the register tree's two root buffers 36 and 58 um west, and took
56.9 ps into 92 ps of slew at SS, so the lanes' ring pins came at 198.8 to
222.7 ps (flow SPEF). The tree stage had put no delay ahead of them: it
asked for 9.5 ps, under the 12 ps at which it inserts a cell, so the
"11 ps of schedule delay" named above was not there. And the ring source
registers hung on a ``BUFx16f`` among them, fed from the nearest leaf
through 104 um of wire on the signal layers, which took 56.3 ps into
170 ps of slew at SS and loaded the leaf.

``flow/top/cts_trunks.tcl`` now gives the ring trunk a root mux of its own,
a copy of the root mux with the same inputs beside the trunk's top buffer
(``CLOCK_TRUNK_OWN_MUX``), and leaves the register tree on the mux it was
built on. The ring source registers hang on the tree through a repeater
beside the nearest leaf buffer, fed from the net above that leaf, whose net
drives one buffer at the registers' centre and so routes on the clock
layers. The skew schedule gives them a group of their own at +45 ps and
puts the lanes' ring pins 15 ps before the top's ring registers (lane ring
registers +125 ps, target 320 ps), where each sits with the trunk as it is.
The copy's ``scan_clk`` input reaches only the lanes' ``ring_clk`` pins,
where the constraints stop ``scan_clk``. With the ring mux left 36 um west
of the port, the shift delay chain ahead of its ``scan_clk`` input first
ran the port's net there; its first cell now stands under the port, and the
chain's length is counted with that input off the port's net.

The tree stage was run on copies of the placed top of the second build and
timed at SS with wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Lane ring pins
     - Top ring registers, sources
     - ``scan_clk`` at the core registers, lane pins
   * - ``top-cts-mid16t``
     - second build's tree
     - mean 203.0 ps
     - mean 212.5 ps with the sources, 279.8 ps latest
     - 310.5 ps, 133.8 to 152.2 ps
   * - ``top-cts-22a``
     - own trunk mux, repeater, source row +60 ps, lane pins at 0
     - mean 175.5 ps, then 205.1 ps behind a delay cell
     - 190.0 ps, 269.4 ps behind a delay cell
     - 325.0 ps, 149.4 to 167.8 ps
   * - ``top-cts-22b``
     - source row +45 ps, lane pins -15 ps
     - 162.2 to 186.0 ps, no delay cell
     - 190.0 ps, 234.1 ps
     - 325.0 ps, 149.4 to 167.8 ps
   * - ``top-cts-22c``
     - the chain's first cell under the port
     - the same
     - the same
     - 312.9 ps, 135.8 to 154.2 ps, four ring delay cells
   * - ``top-cts-22d``
     - chain counted without the ring mux's input
     - the same
     - the same
     - 312.9 ps, 135.8 to 154.2 ps, three ring delay cells

Third release build
-------------------

``make signoff`` ran in a new clean checkout of commit 10c9bbb, which
rebuilt both levels from the start (the flow's stage key holds the
checkout's path). The lane came out as before and signed off
(``lane-final-9`` again, SIGNOFF PASS). On the top (``top-final-22``) the
ring tree closed, on the flow's SPEF at SS:

.. code-block:: text

   PASS  ring_clk top_ring_registers mean against target      203.2 ps                 195 +/- 25 ps
   PASS  ring_clk ring_source_registers mean against target   246.3 ps                 240 +/- 25 ps
   PASS  ring_clk lane_ring_registers mean against target     320.6 ps                 320 +/- 25 ps
   PASS  ring_clk lane_ring_registers most latency            334.5 ps                 at most 350 ps
   PASS  ring_clk skew beyond schedule                        39.2 ps (targets)        at most 80 ps
   MISS  core_clk top_registers most latency                  354.3 ps                 at most 350 ps
   MISS  core_clk skew beyond schedule, top and each lane     86.0 ps (targets)        at most 80 ps

Sign-off (``signoff-top-11``) passed every slack item (setup +1.1 ps, hold
+4.1 ps) and the clock-pin slew, and failed its clock item only because the
``scpa_top:clocks`` row no longer had anything under it. The ``core_clk``
tail came back: the eight ``swap.gate_slot[0].held_frac_y`` registers,
behind their clock gate, three buffer levels and a far-register buffer,
reached 354.3 ps where the second build had 340.2 ps on the same tree
stage, since the routed wires into and out of their far-register buffer
came out longer (21.3 and 19.1 ps at 62 to 68 ps of slew).

The port-buffer item counted 5,704 ports, four more than before. Reading
the ports' nets showed why the item had never been only about the lane
pins: ``flow/top/port_buffers.tcl`` passed ``remove_buffers`` a list of
instances that it could not match, and it then removed every buffer of the
design (9,087), the buffers of the top's own ports among them. The ring,
sample and control inputs and the ring outputs met their logic with no
buffer, ``s_axis_tvalid`` fed 48 gates straight from the port, and the
repairs later buffered some of them again. Since commit d01574d the script
removes the lane-pin buffers by name and checks the count (FLW 977, which
fires on the old call: 5,768 removed for 5,696), and an input that feeds
lane pins and the top's own logic (``core_rst_n``, ``scan_en`` and three
more) keeps its buffer for that logic with the lane pins ahead of it. The
project's checks of this build were stopped part way when a second
``make signoff`` was started in the same checkout by mistake; flat timing
had passed its slow-corner items (setup +1.1 ps, hold +26.7 ps) and its
fast-corner hold (+4.1 ps), and the layout and port-buffer checks passed.

Fourth release build
--------------------

With the port buffers in place (commit d01574d) the top placed differently,
and its tree stage (``top-cts-23a``) put one register of the swap stage's
first clock gate, ``swap.gate_slot[0].held_frac_y[6]``, at 377.2 ps in the
estimate from placement: the placer left it 160 um east of the gate's other
registers, behind the gate, four buffer levels and a far-register buffer.
Commit 77cad9c lets a small branch of top registers (16 at most) that ends
more than 35 ps after the top registers' mean take its input one buffer
further up, up to three times and never across a clock gate
(``CLOCK_ADVANCE_LATE``, ``CLOCK_ADVANCE_SINKS``). In the estimate
(``top-cts-23b``) the latest top register came to 324.0 ps.

``make signoff`` of commit 77cad9c in the same clean checkout rebuilt the
lane from its tree stage, since the lane's tree stage reads the same
schedule script, and the lane came out as before (SIGNOFF PASS, the same
figures). The top (``top-final-23``) routed with 0 violations, and on the
flow's SPEF at SS the latest top register came at 324.8 ps, the top ring
registers' latest at 237.1 ps and the lanes' ring pins at 165.9 to
191.9 ps. Sign-off (``signoff-top-12``) failed on three items:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.000661 ns (at least 0), quantizer.magnitude[18]$_SDFF_PP0_/QN to mapper.g_lane_word[1].word[11]$_DFF_P_/D; 2 of 5358 endpoints miss, by 0.001074 ns in all
   FAIL  clocks       11 of 13 items passed
         fail slew/func/TT: 71.589 ps (at most 60), swap.gate_slot[0].held_frac_y[5]$_DFF_P_/CLK; 3 of 2342 pins over
   OPEN  electrical   10 of 13 items passed
         fail slew/func/SS: 2 pins over; worst load_slew10326/A 0.3745 ns (at most 0.32), scan_en 0.3739 ns (at most 0.32)

The electrical slew miss was shown as open only because the ``tool:`` row
was keyed to the whole electrical check; the row is now keyed to the
port-buffer item alone (``scpa_top:electrical:port_buffers``). Its cause
was the port-buffer change itself: ``scan_en`` feeds the eight lanes and
the top's logic, and with the lane pins moved onto the port's net that net
ran the strip's length. The clock-pin slew came from one far-register
group that took a register 2 um from its buffer and three 80 um away. The
setup miss is on the mapper's lane-word paths, the top's known critical
paths, which extraction reads 12.6 ps slower than global routing.
``make handoff`` on this build wrote every view and matched the pin
orders, and its flat timing of the views missed func setup at SS by the
same 0.7 ps.

Commit 829cc7a keeps the buffer of a port that meets lane pins and the
top's own logic, with the lane pins behind it, splits each side's far
registers into clusters no wider than ``CLOCK_LEAF_REACH``, and puts the
buffer of a cluster more than twice that from its leaf buffer at the
cluster's centre, whose input net drives buffers alone and so takes the
clock layers. A repeater beside the leaf buffer (``top-cts-23c``) gave the
same slew but needed a change to the schedule script that the lane's tree
stage reads. In the estimate (``top-cts-23d``) the worst clock-pin slew
came from 58.1 to 41.4 ps at SS and the latest top register to 336.0 ps,
with 27 branch moves; the setup repair after the tree ended at -1.90 ps
against -1.86 ps.

Fifth release build
-------------------

``make signoff`` of commit 829cc7a in the same clean checkout rebuilt the
top from its placement; the lane's stages were up to date and its
sign-off passed again. The placement hook removed the buffers at 5,696 lane
pins and kept them at five ports that meet the top's logic too. The tree
stage gave 24 far-register groups a buffer, five of them at their
cluster's centre, moved late branches 15 times and put three delay cells
ahead of the ring mux's ``scan_clk`` input; its setup repair ended at
+0.03 ps. In the estimate from placement the latest top register came at
328.0 ps and the worst clock-pin slew at 41.8 ps at SS. Detailed routing
ended at 0 violations (``top-final-24``).

Sign-off (``signoff-top-13``) ended SIGNOFF OPEN with 28 checks passed and
the port-buffer item open under its ``tool:`` row (5,697 ports, each at a
lane pin; read on the layout, no other port meets logic without a buffer
but ``core_clk``, ``ring_clk`` and ``scan_clk`` at their root muxes). Setup
is +7.2 ps at SS and hold +3.1 ps at FF, both in both modes; the
clock-pin slew, the electrical slew and the record items pass. The clock
schedule check, on sign-off's SPEF at SS:

.. code-block:: text

   PASS  core_clk top_registers mean against target           293.6 ps                 300 +/- 25 ps
   PASS  core_clk top_registers most latency                  336.9 ps                 at most 350 ps
   PASS  ring_clk top_ring_registers mean against target      201.7 ps                 195 +/- 25 ps
   PASS  ring_clk ring_source_registers mean against target   251.4 ps                 240 +/- 25 ps
   PASS  ring_clk lane_ring_registers mean against target     312.8 ps                 320 +/- 25 ps
   PASS  ring_clk lane_ring_registers most latency            333.6 ps                 at most 350 ps
   MISS  core_clk skew beyond schedule, top and each lane     82.4 ps (targets)        at most 80 ps
   PASS  ring_clk skew beyond schedule                        49.5 ps (targets)        at most 80 ps

The skew miss lies inside the top: 28 registers of the interpolator
(``interp.sample_slot[0].axis_slot[1].result``) sit at 254.4 ps, and the
swap stage's latest at 336.9 ps. The branch moves brought the late end in;
the early end wants the same treatment, a delay cell ahead of a small
branch that ends well before the mean, which the schedule's own delay
phase does only for whole groups. Not tried.

``scan_clk`` reached the lanes' ``core_clk``, ``seg_clk`` and ``ring_clk``
registers at up to 320.4, 380.8 and 317.6 ps, and the top's ``core_clk``
and ``ring_clk`` registers at up to 356.5 and 376.4 ps; the lanes'
``seg_clk`` row stays listed after four layouts. Flat timing passed (func
setup +7.2 ps at SS, hold +3.1 ps at FF; shift hold +7.7 ps at FF), and so
did the layout check (top region 48.85%, 871 hold buffers or 1.83% of the
cell area, SLVT 16.74% of cells, every spare group in place).
The FIFO window, port buffers, scan shift and four-state reset checks
passed, and ``make signoff`` ended with exit 1 on the clock schedule check
alone. ``make handoff`` with ``LANE_RUN=lane-final-9 TOP_RUN=top-final-24`` wrote
every view, matched the pin orders and passed its flat timing of the views
(func setup +7.2 ps at SS, hold +3.1 ps at FF).

``runs/signoff.csv`` holds the lane's figures from ``signoff --record`` on
``lane-final-9`` (``signoff-lane-12``) and the top's from ``signoff --record``
on ``top-final-24`` (``signoff-top-14``, SIGNOFF OPEN on the ``tool:`` row
alone, as ``signoff-top-13``).

Sixth release build
-------------------

The fifth build's one miss, 82.4 ps of ``core_clk`` skew beyond the
schedule, lay between 28 result registers of the interpolator's first
sample slot (254.4 to 258.2 ps) and the swap stage (336.9 ps); the next
registers up came at 265.4 ps. Read on the tree of ``top-final-24``, the
first sample slot's ``y_sum`` clock gate hangs on a balancing buffer of the
tree's upper levels with no leaf buffer ahead of it, where the second
slot's gate sits behind one and reaches its registers 35 ps later. The tree
stage now puts one delay cell (``CLOCK_DELAY_CELL``) ahead of each branch of
at most ``CLOCK_DELAY_EARLY_SINKS`` (64) top registers whose latest
register ends more than ``CLOCK_DELAY_EARLY`` (30 ps) before their mean, at
the highest clock gate or buffer of that branch (FLW 979); one cell gives
25 to 30 ps, so such a branch stays below the mean. On the fifth build's
placement (tree-stage trial ``top-cts-25a``) the stage put the cell ahead of
that gate alone, and the estimate from placement moved the earliest top
register from 249.9 to 265.2 ps with the latest unchanged at 328.0 ps.

``make signoff`` of commit b344121 in the same clean checkout rebuilt the
top from its tree (``top-final-25``; the lane's stages up to date, its
sign-off passed again). The clock schedule check passed with only the
listed ``scan_clk`` rows: top registers mean 296.8 ps, earliest 271.9 ps,
latest 341.7 ps, ``core_clk`` skew beyond the schedule 69.8 ps; ring tree
top registers mean 202.9 ps, source registers 253.3 ps, lane ring
registers latest 332.1 ps, ring skew 42.2 ps. Layout, port buffers, FIFO
window, scan shift and the four-state reset check passed.

Sign-off (``signoff-top-15``) ended SIGNOFF FAIL on slack: setup in func
mode at SS missed by 10.1 ps at two of the mapper's lane-word registers
(``quantizer.magnitude[10]`` to ``mapper.g_lane_word[1].word[3]`` and
``[11]``), 0.79 ns of logic with a 215 ps slew at the last gate's long
wire. Flat timing read the same -10.1 ps. The tree stage changed no cell on
that path; detailed routing and the repair after global route place and
wire it differently from build to build, and the fifth build met it with
7.2 ps. The global-route repair's 20 ps margin did not cover it.

The seventh build closes such misses where the flow's guide says to: by an
ECO on the routed database, as a scripted stage. ``flow/top/eco_swap.tcl``
runs in the final stage's hook, before ``6_final`` is written, and swaps
regular- and low-VT logic cells on func-mode paths with less than 15 ps
of setup slack at SS to their SLVT twins, which share footprint and pin
shapes, so that no wire changes (flow guide, "Final stage"). Its timing
reads the routed database as sign-off does (OpenRCX with the platform's
rules and via resistances, the flow's constraints with the tree built,
``test_mode`` low): on ``top-final-25``'s database it read the same
-10.14 ps and +3.12 ps of hold as sign-off, swapped 26 cells in one round
and ended at +19.73 ps of setup with hold unchanged; no swap went back for
hold.

The first build with it (commit 1b6f164, ``top-final-26``, the final stage
alone redone) applied the same 26 swaps, and its sign-off
(``signoff-top-16``) passed slack at every corner in both modes but failed
the GDS check: one M2 shape of the database, a zero-extension stub of the
scan-enable net at (426.936, 71.775) um that no swap touched, was missing
from the GDS. The ECO had run its extraction inside the final report's
session, and OpenRCX rewrites the order of each net's wire segments in the
database: the route wrote that stub as a segment of its own, and after
extraction the DEF carried it as the last point of a longer path, which the
GDS stream left out (the two DEFs compared for that net). That sign-off was
stopped after its first checks. The ECO now runs in a session of its own
between the fill and the final report and writes its swaps to
``6_eco_swaps.tcl``; the final report's hook applies them with the
database's own ``swapMaster`` and stops where the list is missing or names
what the database lacks (FLW 953, 954, each seen failing on a bad list).
A trial of the three steps on ``top-final-25``'s routed database wrote the
same 26 swaps and a DEF with the route's own encoding of that net.

Seventh release build: release 1.2
-----------------------------------

``make signoff`` of commit 856e8c6 in the same clean checkout redid the
top's final stage alone (``top-final-27``; the lane's stages and the top's
tree and route up to date, so its clock trees and wires are those of
``top-final-25``). The ECO session read -10.14 ps of setup and +3.12 ps of
hold, swapped 26 cells to SLVT in one round and ended at +19.73 ps, and the
final report's hook applied the 26 swaps. The lane signed off again
(SIGNOFF PASS). The top's sign-off (``signoff-top-17``) ended SIGNOFF OPEN
on the ``tool:`` port-buffer row alone, with 28 checks passed: lvs, drc,
routing, equivalence, gate simulation, clocks and record among them.

.. code-block:: text

   mode   corner   worst setup   worst hold
   func   SS       +19.7 ps      +26.9 ps
   func   TT       +170.6 ps     +14.1 ps
   func   FF       +224.2 ps     +4.4 ps
   shift  SS       +542.2 ps     +26.9 ps
   shift  TT       +590.7 ps     +14.1 ps
   shift  FF       +601.8 ps     +4.4 ps

Every project check of ``make signoff`` passed, and the target ended with
exit 0:

* clock schedule, lane: PASS; top: OPEN with only the three listed
  ``scan_clk`` rows. ``core_clk`` top registers mean 296.8 ps, earliest
  271.9 ps, latest 341.7 ps; SRAM clock pins mean 208.0 ps; lane FIFO write
  registers mean 360.2 ps, latest 369.6 ps; skew beyond the schedule 69.8 ps,
  FIFO write registers across lanes 17.7 ps. Ring tree: top ring registers
  mean 202.9 ps, ring source registers 253.3 ps, lane ring registers mean
  314.7 ps and latest 332.1 ps, skew beyond the schedule 42.2 ps. Lanes'
  ``seg_clk`` pipeline mean 216.3 ps, latest 225.7 ps, cell-word registers
  mean 184.9 ps.
* ``scan_clk``: lanes' ``core_clk``, ``seg_clk`` and ``ring_clk`` registers at
  up to 326.4, 386.7 and 323.5 ps; the top's ``core_clk`` and ``ring_clk``
  registers at up to 363.9 and 378.3 ps (listed rows).
* flat timing: func setup +19.7 ps at SS, hold +26.7 ps at SS and +4.4 ps at
  FF; shift setup +548.2 ps, hold +28.7 and +7.7 ps.
* layout: top region 48.91%, 925 hold buffers (1.95% of the cell area),
  SLVT 16.87% of 26,314 cells; lane 53.73%, SLVT 19.93%; every spare group
  in place (176 lane, 308 top), none in use.
* port buffers, FIFO window (least margin 64.9 ps), scan shift at both
  levels, four-state reset check (three seeds).

``make check-floorplan`` on both placed levels of the same checkout, run
after it, ended with 0 misses (every scan flop on a chain, chains within
one clock, no chain ending on a synchronizer's first stage). The bench
runs, the drift bench and the latency and throughput figures are sign-off's
bench item (25 of 25, 2,000 samples per 1,000 cycles, latency 17 cycles)
and the test command's, which CI runs.

Sign-off's figures of the top: cell area 3,465.8 um2, wire 201,520 um,
89.71 mW in the workload, IR drop 1.77% (VDD) and 1.69% (VSS).

``make handoff`` with ``LANE_RUN=lane-final-9 TOP_RUN=top-final-27`` wrote
the 23 views of both levels in about 9 minutes, matched
``doc/pin_orders.rst`` against both layouts (836 lane pins, 6,299 top pins)
and timed the views flat: func setup +19.7 ps at SS, hold +26.7 ps at SS
and +4.4 ps at FF; shift hold +28.7 and +7.7 ps. ``runs/signoff.csv`` holds
the figures of ``signoff --record`` on both levels of this build:
``signoff-top-18`` on ``top-final-27`` (SIGNOFF OPEN on the ``tool:`` row
alone, as ``signoff-top-17``) and ``signoff-lane-13`` on ``lane-final-9``.

Not run or not checked
----------------------

* Release 1.2 is the seventh build. It ran in the clean checkout that the
  third to sixth builds had used, each resuming the stages whose inputs had
  not changed: the lane was last laid out again, from its tree stage, in
  the fourth build and came out as ``lane-final-9``; the top's placement is
  the fifth build's, its tree and route the sixth's. No single ``make signoff`` built release
  1.2 from an empty ``build/``; the stages' inputs are compared by content, and
  the flow's settings were pinned (8 threads), so a clean run is expected to
  repeat it, but that was not run.
* The project checks of the third build were stopped part way, and the
  sign-off of ``top-final-26`` after its first checks (see above).
* Sign-off's lock item was not applicable in the clean checkout, which has
  no locked files beside it. The lock was compared from the working
  checkout, where nothing differs.
* The muxes' functional select, the ring trunk's mux copy among them, is
  checked by sign-off's equivalence, and by no gate-level run with
  ``test_mode`` low.
* The tree-stage trials read wires estimated from placement on M5. The
  routed latest top register came 15 ps after its estimate in the third
  build, within 1 ps in the fourth and fifth, and 13.7 ps after it in the
  sixth (328.0 against 341.7 ps).
* The setup ECO times func mode at SS alone, on the top's own wires with
  the lanes as Liberty views, as sign-off's slack check does; shift mode,
  the other corners and flat timing were judged after it by sign-off and
  ``flat_timing.py``. Its 15 ps margin covers the difference between its
  timing and sign-off's, which was 0.0 ps on this database.
* The early-branch delay cell was tried on one placement (``top-cts-25a``),
  where one branch qualified; a placement with more early branches has not
  been seen.
