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
