Release 1.5: CTRL write order and the lane bus budget
=====================================================

Release 1.5 is the first layout of both levels built from main's source
since release 1.3. It carries release 1.4's function folded into the RTL,
``REVISION`` 0x00000105, and three corrections: the order of ``CTRL``
writes, the lane's input budget on the lane bus, and the written reasons of
the crossing exceptions. The base grade (1.12 GHz) is built and signed
off. The 1.2 GHz grade is not part of this release.

CTRL writes out of order
------------------------

A ``CTRL`` write of 1 followed at once by a write of 0 left ``TX_ENABLE``
set. The top's ring node cleared the enable when the clear's byte 5 entered
the node and set it when the set's byte 5 returned, nine ``ring_clk`` edges
after that frame entered. With zero, one or two idle cycles between the two
frames, the clear entered first, and the set still in the ring then
overrode it. The lanes see the frames in order and ended with
``ENABLE_SEEN`` clear, so the top transmitted while every lane accepted
mask writes. With three idle cycles the set returns at the clear's entry
edge, where the clear already won, and with more the order was right.

The ring node now shifts each ``CTRL`` clear's entry into an 8-bit record
(``clear_record``) and applies a returning set only while the record is
empty. The ring has a fixed length, so the record covers every edge between
the set's entry and its return, and a clear at the return edge keeps its
priority. A set still takes effect only after its frame has passed every
lane, and a clear as its frame enters. The bench model of the enable
follows the same rule.

The bench run ``ctrl_order`` (inside ``test=toggle``) sends ``CTRL`` 1 then
``CTRL`` 0 with 0 to 5 idle ``ring_clk`` cycles between the frames, each
time from an idle block with samples streaming. It reads ``CTRL``, the top
``STATUS`` and every lane's ``STATUS``, watches every cell word for a cell
that is on, and then writes lane 0's ``MASK0`` and checks that the lane
takes it. On the RTL before the change it fails at gaps 0, 1 and 2 at both
periods (36 mismatches, ``BENCH FAIL``):

.. code-block:: text

   MISMATCH ctrl_order gap 0: CTRL: read 0x1, expected 0x0
   MISMATCH ctrl_order gap 0: top STATUS other than CLIPPED and TABLE_DONE: read 0x1, expected 0x0
   MISMATCH ctrl_order gap 0: 10929 of 11450 cell words with cells on after the clear, first on lane 4 at 13617 ns
   ctrl_order gap 0: CTRL 1, TX_ACTIVE 1, ENABLE_SEEN on 0 lanes, 521 of 11450 cell words off over 1432 beats, 1432 with s_axis_tvalid

After the change every gap passes at 0.892857 and 0.8333 ns:

.. code-block:: text

   ctrl_order gap 0: CTRL 0, TX_ACTIVE 0, ENABLE_SEEN on 0 lanes, 11450 of 11450 cell words off over 1432 beats, 1432 with s_axis_tvalid
   ctrl_order: transmitted 300 beats with lane 0's MASK0 0xffffffff, its cells checked against it

The planted fault ``tests/faults/ctrl_clear_overtaken.patch`` takes the
record out of the set's condition, and sign-off's ``faults`` check expects
the bench to fail with it.

Lane bus budget
---------------

The lane's input delays on ``lane_valid`` and ``lane_data`` were 450 ps late
and -50 ps early, derived from a FIFO group 100 ps after the top's bus
registers. The skew schedule has given that group +80 ps since the
schedule's revision in commit 60b9fa6, so of the top's 550 ps the lane
should have seen 470 ps, and the lane was closed 20 ps short of the split
on setup. The first build of this release (``lane-final-16``, stopped after its sign-off) took 470 ps
and -30 ps. Sign-off's ``sdc`` check failed it against the lane's locked
limits, which ask for an early budget of -50 ps at most:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed, 184 s
           fail input_delay/func: lane_data[0], lane_data[10], lane_data[11] and 30 more: [-0.03, 0.47] ns against the mean clock arrival at SS (min at most -0.05, max at least 0.45)

The lane keeps -50 ps, and the top's share states its earliest change as
30 ps after its registers' edge, 50 ps before the FIFO's, so both shares
add up with the +80 ps offset (skew schedule guide, "Lane bus budget").
That early share costs the lane about 20 ps of hold padding at these inputs
beyond what the top's own clock to output needs. At placement the lane's
worst path from ``lane_valid`` kept 157.5 ps of setup slack at 470 ps.

Crossing reasons
----------------

Four written reasons of the crossing exceptions named crossings that do not
exist or left real ones out. The lane's crossings were listed from its
synthesized netlist with ``find_timing_paths`` in ``sta``, one clock pair
at a time, in functional mode at SS:

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Start and end registers
   * - ``core_clk``, ``seg_clk``
     - 64
     - Gray write pointer into both synchronizers; FIFO entries into the
       pool decoder
   * - ``core_clk``, ``ring_clk``
     - 1
     - overflow report's request toggle into its synchronizer
   * - ``seg_clk``, ``core_clk``
     - 8
     - Gray read and drop pointers into their synchronizers
   * - ``seg_clk``, ``ring_clk``
     - 3
     - slip report's request, ``RUNNING`` and the mask copy's acknowledge
   * - ``ring_clk``, ``core_clk``
     - 1
     - overflow report's acknowledge into its synchronizer
   * - ``ring_clk``, ``seg_clk``
     - 130
     - mask request, slip report's acknowledge and the 128 held mask bits

The top's, listed the same way on its synthesized netlist with the placed
lane's view (so without the crossings inside a lane):

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Start and end registers
   * - ``core_clk``, ``ring_clk``
     - 3
     - configuration and table acknowledges, clip report's request
   * - ``ring_clk``, ``core_clk``
     - 284
     - configuration and table requests, clip report's acknowledge, the
       held enable into ``core_tx_enable``, and the held table node and
       word into the 280 SRAM input pins

No core register feeds a reset of another domain, since every reset
synchronizer loads a raw reset port. The reasons in both levels'
functional constraints now name exactly these crossings, the top's add the
lanes' overflow report, which falls under the top's own bounds when timed
flat, and ``scripts/flat_crossings.tcl`` says so.

Build
-----

``make signoff`` ran from commit 780ae2d with ``build/`` an empty folder,
8 threads. The lane (``lane-final-17``) is signed off. The top
(``top-final-34``) is not:

.. code-block:: text

   SIGNOFF PASS scpa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  clocks       11 of 13 items passed, 310 s
           fail slew/func/TT: 60.194 ps (at most 60), interp.sample_slot[0].product_frac_y[7]$_DFF_P_/CLK; 1 of 2351 pins over
   SIGNOFF FAIL scpa_top (not signed off): 29 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt
     MISS  core_clk lane_fifo_write mean against target         340.6 ps                 380 +/- 25 ps

The slew miss is at one of eight registers that the tree stage's split of
far registers hung on ``clock_leaf_1`` (``BUFx16f`` SLVT), which it placed
halfway between its driver and the cluster's centre: seven registers lie
28 um from it and this one 57 um, and all eight read 52.4 to 60.2 ps. The
FIFO write group sits 39.4 ps under its target because the top's tree put
the lanes' ``core_clk`` pins too early. Timed flat at SS, the pins (the
lane's clock mux input) read 172.5 to 178.7 ps, 111 ps before the top
registers' mean of 286.5 ps, where the schedule places them 90 ps before;
the lane's own tree adds 165 ps behind them, as alone (167.8 ps from its
port). The tree stage had read them 101 ps before the top registers in its
estimate from placement, a need of +11.2 ps, inside its 12 ps tolerance,
so it put no cell ahead of them, and the trunk then routed about 10 ps
faster than its estimate. The top's route took 73 minutes, against about
21 in release 1.4's build, with CI running beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Lane setup at SS, hold at FF
     - +3.6 ps, +5.7 ps
     - +7.6 ps, +4.0 ps
   * - Top setup at SS, hold at FF
     - +15.3 ps, +1.9 ps
     - +18.6 ps, +7.2 ps
   * - Flat hold at FF, func
     - +1.9 ps
     - +5.8 ps
   * - Lane FIFO write group, mean at SS
     - 358.6 ps
     - 340.6 ps
   * - FIFO window, least margin at SS
     - 44.5 ps
     - 65.3 ps
   * - Top placed cells, wire
     - 26,276, 198,632 um
     - 26,280, 197,453 um
   * - Top IR drop, workload power
     - 1.77%, 88.93 mW
     - 1.78%, 88.56 mW

The hand-off was not written from this build; the second top build below
replaced it.

Second top build
----------------

Two changes to the top's tree stage (``flow/top/cts_trunks.tcl`` and
``constraints/scpa_top_tree_skew.csv``, commit 830996f) mend both misses.
The tree stage aims the lanes' ``core_clk`` pins 75 ps before the top
registers, where it aimed them 90 ps before: the FIFO write group's +80 ps
less the lane's own 165 ps is -85 ps, and the trunk routes about 10 ps
faster than its estimate. A leaf buffer for far registers still starts
halfway between its driver and its cluster's centre, but moves toward the
centre in steps of a twentieth until no register of the cluster lies more
than the reach (40 um) from it. One of the 14 groups moved:
``clock_leaf_1`` stands at x 140.5 um instead of 121.3 um, and its farthest
register 39.1 um from it instead of 57.5 um. The other 13 stand within
0.6 um of where the first build put them.

The top was rebuilt from its tree stage with ``make top-final
NUM_CORES=8`` at commit 830996f, on the unchanged lane and the top's
unchanged placement (``top-final-35``). The stage read the lane pins 101 ps
before the top registers again, a need of +26.1 ps, and put one
``BUFx2_ASAP7_75t_R`` ahead of them. The pins then read 60.5 ps before the
registers in the estimate, because the top registers' mean fell from 295.1
to 283.6 ps in the same round. The route took 60.8 minutes, with the
lane's sign-off running beside it for its first 32. The drive ECO found no
net inside its margins, before and after.

Beside it, ``make signoff-lane SIGNOFF_THREADS=6`` signed the lane off
again (``signoff-lane-25``, SIGNOFF PASS, the figures of
``signoff-lane-24``). A hand-off written at 830996f, while the top's
sign-off was still running, found no sign-off report of the top's
database; ``make handoff LANE_RUN=lane-final-17 TOP_RUN=top-final-35`` was
run again at commit fca32f7, after it, and passed its three checks
(23 files, the top's verdict OPEN on the same database, flat timing as
below).

The top's first sign-off on ``top-final-35`` (``signoff-top-28``) failed
its clocks item because both slew rows of ``signoff/pending`` had nothing
left under them; it was stopped after the rtl item, the rows and the FIFO
group's row were taken off (commit fa59dee), and ``make -o signoff-lane
signoff SIGNOFF_THREADS=8`` ran the top's sign-off and every check of the
project's own on the same databases:

.. code-block:: text

   SIGNOFF OPEN scpa_top (not signed off): 30 passed; open: electrical; not applicable: frozen, antenna, rebuilt
   PASS  clocks       13 of 13 items passed, 289 s
     PASS  core_clk lane_fifo_write mean against target         377.3 ps                 380 +/- 25 ps
     PASS  slow lane 0 upper edge             margin 25.2 ps             falling D + setup 365.2 ps (bit 0), at most 390.4 ps

The open item is the port-buffer ``tool:`` row alone (5,697 ports, as
before). The latest clock-pin slew at TT is 39.98 ps, against 60.19 ps in
the first build. The lane pins' offset costs the FIFO read window's upper
edge what it gives the group: the least margin is 25.2 ps at SS on lanes
0 to 3, against 65.3 ps in the first build and 44.5 ps in release 1.4.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build (``top-final-34``)
     - Second build (``top-final-35``)
   * - Top setup at SS, hold at FF
     - +18.6 ps, +7.2 ps
     - +15.6 ps, +2.6 ps
   * - Flat func hold at FF, shift hold at SS and FF
     - +5.8 ps; +29.9 ps, +7.1 ps
     - +2.6 ps; +29.9 ps, +7.1 ps
   * - Clock-pin slew at TT, latest
     - 60.194 ps
     - 39.982 ps
   * - Top registers, lane FIFO write group, mean at SS
     - 286.5 ps, 340.6 ps
     - 285.1 ps, 377.3 ps
   * - ``core_clk`` skew beyond the schedule, across lanes
     - 65.0 ps, 11.2 ps
     - 55.8 ps, 17.8 ps
   * - FIFO window, least margin at SS
     - 65.3 ps
     - 25.2 ps
   * - Top placed cells, wire
     - 26,280, 197,453 um
     - 26,202, 197,203 um
   * - Top hold buffers, share of cell area
     - 1,032 cells, 2.18%
     - 939 cells, 1.99%
   * - Top IR drop, workload power
     - 1.78%, 88.56 mW
     - 1.77%, 88.55 mW

Read with the 1.2 GHz grade's window (``SPEED_GRADE=1g2
check_fifo_window.py`` on the same layouts), the upper edge at SS misses
by 1.5 ps on lanes 0 to 3 (365.2 ps against 363.7 ps); the lower edge and
every edge at FF pass. The plan gives that grade a FIFO write target of
360 ps, and this release is not built for it.

The worst hold path at FF, +2.6 ps, runs from
``interp.sample_slot[1].axis_slot[0].result[10]`` to the scan input of
``axis_slot[1].sum_y[16]``, inside the interpolator, on two branches of the
top registers' tree.
