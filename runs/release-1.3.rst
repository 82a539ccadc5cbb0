Release 1.3: scan_clk insertion
===============================

Release 1.3 rebuilds both levels from the release 1.2 source so that
``scan_clk`` reaches every register within the specification's 350 ps. In
release 1.2 (``lane-final-9``, ``top-final-27``) every functional tree was
closed, and ``scan_clk`` still missed at three groups: the lanes' ``seg_clk``
registers (386.7 ps), the top's ``core_clk`` registers (363.9 ps) and the
top's ``ring_clk`` registers (378.3 ps). The two attempts before this one
changed the top's ``scan_clk`` distribution alone (own root muxes and
trunk, then the trunk on M6 guides). This third attempt shortens the lane's
``seg_clk`` tree, gives shift mode its own offsets at the top and takes the
lone buffers below the top's clock gates out.

Budget
------

The stage delays below were read at SS on release 1.2's routed layouts with
their extracted parasitics (falling edges, as ``report_checks`` chose them).
The lane's stages are from the lane alone, with its port driven as in its
own constraints. The totals are ``check_clock_schedule.py``'s from the
release 1.2 build.

.. list-table:: Lanes' ``seg_clk`` registers in shift mode
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Plan for 1.3
   * - ``scan_clk`` port and its net to the trunk's top buffer
     - 21.0 ps
     - unchanged
   * - Trunk's top buffer (``BUFx24``)
     - 37.3 ps
     - unchanged
   * - Leg buffer (``BUFx24``) and wire to the lane pins
     - 84.3 and 22.3 ps; lane pins at 136.4 to 157.2 ps (rising)
     - unchanged
   * - Lane's port wire and ``scan_clk`` port buffer (``BUFx16f``)
     - 4.9 and 21.9 ps
     - unchanged
   * - ``seg_clk`` mux (``AO22x2``, ``scan_clk`` input)
     - 46.9 ps
     - about 45 ps
   * - Root buffer and one more level to the pipeline's clock gates
     - 54.9 ps
     - about 33 ps, the gates on the root buffer's net
   * - Pipeline clock gate
     - 34.2 ps (``ICGx1``, RVT)
     - about 25 ps (``ICGx4``, SLVT)
   * - Below the gate to the latest register
     - 100.3 ps, three buffer levels
     - about 75 ps, two levels where a lone buffer stood below the gate
   * - Latest register after the lane's ``scan_clk`` pin, lane alone
     - 263.2 ps (the check: 253.9 ps)
     - about 205 ps
   * - Flat, latest register after the top's ``scan_clk`` port
     - 386.7 ps
     - about 330 ps

Flat, the lanes' ``seg_clk`` registers take ``scan_clk`` only 3.8 ps after
``seg_clk`` (386.7 ps after the top's ``scan_clk`` port against 225.7 ps
after each ``seg_clk`` port, with the lane pin at 157.2 ps), because the
lane's ``seg_clk`` port is driven through the top's unbuffered stub and its
``scan_clk`` pin by the trunk's ``BUFx24``. The flat ``seg_clk`` latency is
therefore the figure that the trunk adds to.

.. list-table:: Top's own registers in shift mode
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Plan for 1.3
   * - ``scan_clk`` port net at the ``core_clk`` mux (``core_clk`` port: 5.7 ps)
     - 20.9 ps
     - unchanged
   * - ``core_clk`` mux and tree to the latest top register
     - 44.3 ps in the mux, 327.1 ps below it
     - about 20 ps less, the lone buffers below the gates taken out
   * - Latest ``core_clk`` register with ``scan_clk``
     - 363.9 ps (functional 341.7 ps)
     - about 345 ps
   * - Shift delay cells ahead of the ``ring_clk`` mux's ``scan_clk`` input
     - three ``BUFx2``, 129.7 ps
     - one ``BUFx2`` under the port, about 45 ps
   * - ``ring_clk`` mux and tree to the ring source registers
     - 246.1 ps
     - unchanged
   * - Latest ``ring_clk`` register with ``scan_clk``
     - 378.3 ps (functional 254.7 ps)
     - about 295 ps

The lane's ``seg_clk`` tree and the top's ring delay cells are the stages
that move. The trunk's floor is 116 to 130 ps in the estimates of the run
record "Release 1.2: respin of both levels", and the lane pins at 136 to
157 ps already leave the lanes about 190 ps. The plan's ``seg_clk``
reference of about 250 ps cannot fit beside any trunk, and the 220 ps of
release 1.2 did not either.

Lane ``seg_clk`` targets
------------------------

These limits bound the lane's ``seg_clk`` groups at SS:

.. list-table::
   :header-rows: 1

   * - Limit
     - Bound
     - Release 1.2
   * - Cell-word output budget, 450 ps after the ``seg_clk`` pin with
       27 ps of uncertainty
     - cell-word latency, clock to output and output wire within 415.9 ps
     - latency 197.9 ps, the output paths' slack over 100 ps
   * - Cell-word output hold, 0 ps with 8 ps of uncertainty
     - met at any latency
     -
   * - FIFO read window, upper edge at SS (falling D and setup at most
       390.4 ps)
     - the synchronizers may come up to 99.8 ps earlier
     - margin 99.8 ps
   * - FIFO read window, lower edge at FF (rising D less hold at least
       29.3 ps)
     - the synchronizers may come up to 64.9 ps later at FF
     - margin 64.9 ps
   * - ``scan_clk`` insertion, 350 ps
     - flat ``seg_clk`` latency at most 350 ps less the lane pin (157.2 ps)
       and less 3.8 ps: 189 ps for the latest register
     - 225.7 ps

The insertion limit binds. The cell-word registers no longer lead the
pipeline, because their output budget keeps over 100 ps at the pipeline's
latency. Both groups take offset 0 and a target of 165 ps, which at the
group tolerance of 25 ps still leaves the latest register under 189 ps.
With the cell-word offset of -35 ps, the tree stage moved the cell-word
gate onto the mux's own net, where it loaded the mux and delayed the
pipeline by 15 ps (trial ``lane13a``).

Shift-mode offsets
------------------

In shift mode every tree carries ``scan_clk``, and no chain crosses between
trees. Release 1.2 delayed ``scan_clk`` into the ring tree by three cells to
match the core registers, for the ring outputs, whose shift budget counts
from the mean arrival of ``scan_clk``. That delay is what took the ring
registers over 350 ps. The offsets of the new shift rows
(``constraints/scpa_top_tree_skew.csv``, level ``scpa_top_shift``) are
explained in the skew schedule guide, "Shift mode". The ring outputs and
``scan_out[3]``, the end of the top's ring chain, now take their shift hold
in the data path.

Trunk
-----

The budget leaves the trunk unchanged: lane pins at 136 to 157 ps and a
flat ``seg_clk`` latency of about 170 ps give about 330 ps.

Review of the plan
------------------

One review pass read the requirements, the specification, the skew
schedule guide and this plan before the first full build. Its rows are T1
to T6 of the design review table. Two of them changed the plan before the
build: the ``seg_clk`` target went from 170 to 165 ps (T2), and the ring
registers' shift offset from a bound of -130 ps to the expected -55 ps
(T3). The top's core registers were left over the limit by the plan (T1),
and the lone buffers below the top's clock gates were taken out after it.

Tree-stage trials
-----------------

Each trial ran the tree stage alone on release 1.2's placement (the
release build's ``3_place.odb``), at 4 threads, and was read with wires
estimated from placement, which put every tree 20 to 35 ps later than the
routed layout does.

.. list-table:: Lane (``lane-final-9`` placement), latest register after the pin
   :header-rows: 1

   * - Trial
     - Change
     - ``seg_clk`` pipeline, mean and latest
     - Cell-word registers
     - Hold buffers
   * - release 1.2's tree stage
     -
     - 252.3, 265.1 ps
     - 220.6 ps
     - 1,248
   * - ``lane13a``
     - every gate ``ICGx4`` SLVT, ``seg_clk`` gates lifted, lone buffers
       below them out, cell-word offset -35 ps
     - 209.2, 224.4 ps
     - 186.2 ps
     - 1,010
   * - ``lane13b``
     - as ``lane13a``, cell-word offset 0
     - 194.2, 211.1 ps
     - 199.2 ps
     - 899
   * - ``lane13c``
     - as ``lane13b``, a lone buffer of more than four loads kept
     - 193.5, 209.0 ps
     - 200.5 ps
     - 909
   * - ``lane13d``
     - as ``lane13c``, only the five ``seg_clk`` gates swapped
     - 193.5, 209.0 ps
     - 200.5 ps
     - 929

In ``lane13b`` the ``mask_receive`` gate took over eight ``BUFx24`` loads
(25.6 fF) and its branch came 13 ps later than with the buffer kept, which
the load limit of ``lane13c`` fixed. With every gate swapped, the lane's
``core_clk`` registers came 23 ps earlier (148.4 against 171.3 ps), which
would have taken the top's lane FIFO write group to about 337 ps, out of
its 380 +/- 25 ps. ``lane13d`` keeps the ``core_clk`` and ``ring_clk`` gates,
and those trees came out as in release 1.2.

.. list-table:: Top (``top-final-27`` placement), ``core_clk`` top registers
   :header-rows: 1

   * - Trial
     - Change
     - Functional mean, latest
     - ``scan_clk`` mean, latest
     - Top ring registers with ``scan_clk``
     - Lane pins with ``scan_clk``
   * - ``top13-ring0``
     - no shift delay cell in the ring tree
     - 290.2, 328.0 ps
     - 320.6, 358.5 ps
     - 253.4 ps
     - 149.0 to 167.4 ps
   * - ``top13-r1``
     - one cell under the port (commit 2b1c40f)
     - 290.2, 328.0 ps
     - 308.9, 346.7 ps
     - 300.8 ps
     - 135.9 to 154.3 ps
   * - ``top13-r2``
     - as ``top13-r1``, lone buffers below the 34 gates out
     - 290.2, 319.5 ps
     - 308.8, 338.2 ps
     - 300.8 ps
     - 135.9 to 154.3 ps
   * - ``top13-r3``
     - as ``top13-r2``, ``core_clk`` mux between the two ports, trunk's
       top buffer under the port
     - 290.2, 319.5 ps
     - 305.1, 334.5 ps
     - 295.6 ps
     - 141.2 to 160.1 ps
   * - ``top13-r4``
     - as ``top13-r2``, ``core_clk`` mux between the two ports
     - 290.2, 319.5 ps
     - 308.8, 338.2 ps
     - 300.8 ps
     - 135.9 to 154.3 ps

Without a cell ahead of it (``top13-ring0``) the ring mux's 36 um input
wire hung on the port's net and took ``scan_clk`` at the core registers
12 ps later, as in ``top-cts-22c``. Moving the trunk's top buffer under the
port (``top13-r3``) took 3.7 ps off the core registers and put 6 ps on every
lane pin, which the lanes cannot spare, so it was dropped. The ``core_clk``
mux stayed where the placer had put it after it was moved between the ports
(``top13-r4`` equals ``top13-r2``), and that change was dropped too. The
release carries ``top13-r2``'s tree stage (commit fa8e9d0).

First builds
------------

``make signoff`` ran in two clean checkouts, each with ``build/`` a link to
an empty folder: commit 2b1c40f (``lane-final-10``, ``top-final-28``,
stopped during the top's sign-off once the second build had passed it) and
commit fa8e9d0 (``lane-final-11``, ``top-final-29``), which adds the
lone-buffer removal below the top's gates. The lane was the same in both
and passed its sign-off (setup +3.6 ps, hold +5.7 ps at FF). Its tree came
out as planned, and ``scan_clk`` reached the lanes' ``seg_clk`` registers
at 327.5 ps flat:

.. code-block:: text

   seg_clk pipeline: 1069 sinks, mean 171.9, least 141.0, most 181.3, offset +0
   seg_clk cell_word_registers: 640 sinks, mean 178.8, least 172.0, most 184.0, offset +0
   scan_clk seg_clk tree: 13672 registers, mean 311.9, least 272.3, most 327.5
   PASS  scan_clk insertion, seg_clk tree                     327.5 ps                 at most 350 ps

On ``top-final-29`` the top's sign-off ended OPEN on the ``tool:``
port-buffer row alone (setup +15.8 ps at SS, hold +2.1 ps at FF, clock-pin
slew 53.3 ps at TT), and flat timing, layout, port buffers, the FIFO window,
scan shift and the reset check passed. Every ``scan_clk`` tree met 350 ps
(``core_clk`` 335.8 ps, ``ring_clk`` 319.3 ps), and the clock schedule
check failed on one functional group:

.. code-block:: text

   core_clk sram_clock_pins: 8 sinks, mean 174.1, least 168.2, most 180.1, offset -80
   MISS  core_clk sram_clock_pins mean against target         174.1 ps                 220 +/- 25 ps

The tree stage had read the SRAM pins 9.1 ps early for their offset, under
its 12 ps threshold, and put no delay cell ahead of their trunk. Routed,
that trunk came 25.5 ps faster than its estimate from placement, as it had
in release 1.2 (234.4 ps estimated, 208.0 ps routed), where a delay cell
had hidden it. The tree stage now aims the SRAM pins at -55 ps from the top
registers (commit d2ea748). On ``top-final-28`` the same group had read
176.1 ps. Both builds also showed the tree stage's repair ending 20 to 35 ps
short on one path, ``scan_en`` into lane 7's pin, whose setup against the
falling ``scan_clk`` edge in the lane's view grew by 61 ps with the earlier
``seg_clk`` tree. The repair at global route closed it (+18.5 ps against its
20 ps margin).

Third build
-----------

``make signoff`` of commit d2ea748 in a new clean checkout (``lane-final-12``,
``top-final-30``) put the SRAM clock pins at 207.0 ps, within 13 ps of their
target, and the clock schedule check passed at both levels with every
``scan_clk`` tree under 350 ps (335.4, 325.4 and 317.2 ps). Flat timing,
layout, the FIFO window and the other checks passed too. The top's sign-off
(``signoff-top-20``) failed one more electrical item:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 70 s
         fail capacitance/func/SS: 1 pins over; worst _42901_/Y 23.34 fF (at most 23.04)

The pin drives ``mapper.sample_slot[0].lane_slot[1].cells_i[6]``, and the
driver is already the largest ``AOI21`` of the library, so no swap in
place could mend it. The flow's repair had last seen the net at global
route, under its estimate. The repair at global route now keeps every net
15% under its driver's limit (commit 30a3488), and the release was built
again from an empty folder.

First release build
-------------------

Release 1.3 was first built at commit 30a3488. One ``make signoff`` built it from a clean
checkout with ``build/`` a link to an empty folder, in 6,131 s on 8
threads (``lane-final-13``, ``top-final-31``). Commit 30a3488 had set the
capacitance margin of the repair at global route to 15%, to mend the third
build's capacitance miss, but the top's placement settings already gave
that repair 30%, so the new value lowered it. The layout came out the same
as ``top-final-30`` (the same DEF and netlist), and main sets the margin
back to 30%. The lane's sign-off passed (``signoff-lane-18``). The top's
sign-off (``signoff-top-21``) failed on the ``tool:`` port-buffer row and the
same capacitance item as in the third build:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 88 s
   FAIL  electrical   6 of 13 items passed, 85 s
           fail capacitance/func/SS: 1 pins over; worst _42901_/Y 23.34 fF (at most 23.04)
           fail capacitance/func/TT: 1 pins over; worst _42901_/Y 23.38 fF (at most 23.04)
           fail capacitance/func/FF: 1 pins over; worst _42901_/Y 23.45 fF (at most 23.04)
            (the same three in shift mode, then the port-buffer row)
   SIGNOFF FAIL scpa_top (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The net is ``mapper.sample_slot[0].lane_slot[1].cells_i[6]``. Its driver
``_42901_`` (``AOI21x1_ASAP7_75t_SL``) and its only load, the D pin of
``mapper.g_lane_word[1].word[6]``, stand far apart, and the repair at
global route read the net under 70% of the limit. No ``AOI21`` is stronger
than x1, so a swap in place cannot mend it; a buffer on the routed net, by
an ECO with incremental routing, would. That ECO was not made, and the item
is listed in ``signoff/pending`` with its figure. ``signoff --record`` of the
same layout with that row (``signoff-top-22``) ends OPEN on the two listed
rows.

Every project check passed in the run: the clock schedule at both levels,
flat timing, layout, port buffers, the FIFO window, scan shift and the
four-state reset check. ``make signoff`` ended with exit status 2 on the top's
sign-off alone. ``make handoff`` then wrote the 23 views, matched the pin
orders and timed the views flat, and ``signoff --record`` on both levels
(``signoff-lane-19``, ``signoff-top-22``) wrote ``runs/signoff.csv``. The
setup ECO of the final stage swapped 44 cells to SLVT (worst setup +6.6
to +15.3 ps with the top's wires extracted).

Drive ECO
---------

The capacitance miss is a matter of placement that no repair ahead of
routing could see. ``_42901_`` stands beside its three inputs, 81 um east of
its only load, and the estimate from placement gave the net 14.7 fF (14.2 fF
of wire) where OpenRCX extracts 23.34 fF (22.8 fF of wire, 0.28 fF/um
against the estimate's 0.175). A repair margin of 37% would have been
needed at placement. The final stage now starts with a drive ECO on the
routed database (flow guide, "Final stage"): one session lists the nets
near a capacitance or slew limit after extraction, one buffers them and
routes the changed nets again, and one checks the result.

Read on ``top-final-31``'s route with margins of 10%, the first session
listed five nets, each of two pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Figure at SS
     - Setup slack at SS
   * - ``mapper.sample_slot[0].lane_slot[1].cells_i[6]``
     - ``_42901_``, ``AOI21x1_ASAP7_75t_SL``
     - 23.34 fF, 101.3% of 23.04 fF
     - 32.8 ps
   * - ``mapper.sample_slot[0].lane_slot[1].cells_i[4]``
     - ``_32153_``, ``AOI21x1_ASAP7_75t_SL``
     - 21.98 fF, 95.4%
     - 35.8 ps
   * - ``bus.g_lane[0].far_word[30]``
     - ``_31394_``, ``INVx1_ASAP7_75t_R``
     - 312.6 ps of slew, 97.7% of 320 ps
     - 446.5 ps
   * - ``bus.g_lane[7].far_word[28]``
     - ``_31582_``, ``INVx1_ASAP7_75t_R``
     - 306.6 ps, 95.8%
     - 477.4 ps
   * - ``bus.g_lane[7].far_word[29]``
     - ``_31581_``, ``INVx1_ASAP7_75t_R``
     - 298.8 ps, 93.4%
     - 473.6 ps

The three lane-bus nets are hops of 68 to 73 um to a lane pin. The trials
ran on a copy of ``top-final-31``'s ``5_route.odb`` with 8 threads (7 for
``top-drive-2`` and ``-5``). In each, the five ``BUFx4f`` buffers were
legalized within 0.6 um of their drivers with every other cell locked, and
10 changed and 93 crossing nets were rerouted; the guides of every other
net were cleared unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Trial
     - Router
     - Result
   * - ``top-drive-1``
     - as the functional ECO routes
     - 754 violations after the first pass and 174 after the second; the
       third stopped on DRT-1231 at the D pin of
       ``interp.sample_slot[0].axis_slot[0].carry_y[11]``, 28 um from the
       nearest buffer, on a net that the ECO had not touched
   * - ``top-drive-2``
     - two passes only
     - 174 violations: 16 on rerouted nets (among them a short on M3
       between a crossing mapper net and an SRAM read-data net), 158 between
       untouched shapes, 156 of those metal spacing at clock wires, where
       the trees' double spacing meets rails and neighbours
   * - ``top-drive-3``
     - every net keeps its guides
     - 465 and 172 violations, then the same DRT-1231
   * - ``top-drive-4``
     - the non-default rules of the 60 untouched nets that have one held
       for the router
     - 596, 6, 11, 1, 1 and 0 violations in six passes, 5.7 min of
       detailed routing; the check then found no pin inside the margins
   * - ``top-drive-5``
     - rules held, every net keeps its guides
     - 0 violations after six passes, 6.3 min
   * - ``top-drive-6``
     - rules held, the routing moved to ``scripts/eco_route.tcl``
     - 0 violations, 5.4 min (the flow's version)

The rest of the final stage then ran on ``top-drive-4``: the setup ECO
swapped the same 44 cells (worst setup +6.8 to +15.2 ps with the top's wires
extracted, hold +1.2 ps, against +6.6 to +15.3 ps and +2.1 ps without the
drive ECO), the final report and the GDS. ``signoff-top-23`` judged it in a
scratch checkout whose ``build/`` held that top and release 1.3's lane: the
electrical item was OPEN on the ``tool:`` port-buffer row alone, and slack
(setup +15.2 ps at SS, hold +1.9 ps at FF), routing, DRC and LVS passed.
Its levels and record items failed because that checkout held no sign-off
run of the lane, which also left the lanes' power out of the total
(41.9 mW against 88.93 mW).

Each reader of the drive ECO was seen to stop on a bad input once: a limit
report with an unknown line (FLW 905) and one that ends inside an entry
(FLW 933), a list line that does not parse (FLW 912) and one that names a
net the database lacks (FLW 934); the check session stopped on
``top-final-31``'s own ``6_1_fill.odb`` with two pin checks over the limit
(FLW 932). With an empty list the ECO session wrote the routed database
unchanged (FLW 913).

Release build
-------------

Release 1.3 is commit 1bf64c5, which adds the drive ECO to commit 30a3488
(and sets the global-route capacitance margin back, which left the layout as
it was). One ``make signoff`` built it from a clean checkout with ``build/``
a link to an empty folder, in 5,265 s on 8 threads (``lane-final-14``,
``top-final-32``). The lane's netlist and DEF, its timing views and the top's
placement, tree and route came out byte for byte as in ``lane-final-13`` and
``top-final-31``. The drive ECO listed and buffered the same five nets as
``top-drive-4``, rerouted 103 nets with no router violation (596, 6, 11, 1,
1 and 0 violations in six passes), and its check found no pin inside the
margins; the setup ECO then swapped 44 cells (worst setup +6.8 to +15.2 ps,
hold +1.2 ps with the top's wires extracted).

The lane's sign-off passed (``signoff-lane-20``). The top's sign-off
(``signoff-top-24``) ended OPEN on the ``tool:`` port-buffer row alone,
which it tried again and read as before:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 5697 ports meet logic with no buffer or pad between: ...
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN scpa_top (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Setup is +15.2, +179.5 and +228.6 ps at SS, TT and FF in func mode, hold
+24.8, +12.2 and +1.9 ps (+25.1, +12.4 and +2.8 ps in ``top-final-31``).
Every project check passed: the clock schedule at both levels, flat timing
(func setup +15.2 ps, hold +1.9 ps at FF), layout, port buffers, the FIFO
window (least margin 44.5 ps), scan shift and the four-state reset check.
``make signoff`` ended with exit status 0. ``make handoff LANE_RUN=lane-final-14
TOP_RUN=top-final-32`` then wrote the 23 views, matched the pin orders and
timed the views flat (392 s), and ``signoff --record`` on both levels
(``signoff-lane-21``: PASS; ``signoff-top-25``: OPEN on the same row) wrote
``runs/signoff.csv``.

The route is ``top-final-31``'s but for the 103 rerouted nets, one of them
with a non-default rule. Against ``top-final-31`` the lane ring
registers come 5.4 ps earlier (mean 304.9 ps, latest 316.7 ps), the top
registers 0.4 ps later (latest 319.8 ps), and ``scan_clk`` reaches the
top's ``core_clk`` registers at 336.4 ps (335.4 ps); which rerouted net
moved the ring registers was not traced. The
buffers of the two mapper nets stand beside their drivers
(``runs/scpa_top_release13_drive_eco.png``).

Release 1.2 against release 1.3
-------------------------------

Latencies at SS from ``check_clock_schedule.py`` on the release builds,
flat at the top, sign-off's extracted parasitics; mean and latest register.

.. list-table::
   :header-rows: 1

   * - Tree, registers
     - Mode
     - Release 1.2 (``top-final-27``)
     - Release 1.3 (``top-final-32``)
   * - ``core_clk``, top registers
     - func
     - 296.8, 341.7 ps
     - 287.3, 319.8 ps
   * - ``core_clk``, SRAM clock pins
     - func
     - 208.0, 217.9 ps
     - 207.1, 213.5 ps
   * - ``core_clk``, lane FIFO write registers
     - func
     - 360.2, 369.6 ps
     - 358.6, 367.0 ps
   * - ``seg_clk[k]``, lane pipeline
     - func
     - 216.3, 225.7 ps
     - 159.4, 168.8 ps
   * - ``seg_clk[k]``, cell-word registers
     - func
     - 184.9, 191.0 ps
     - 166.3, 171.4 ps
   * - ``ring_clk``, top ring registers
     - func
     - 202.9, 217.4 ps
     - 185.5, 198.3 ps
   * - ``ring_clk``, ring source registers
     - func
     - 253.3, 254.7 ps
     - 235.2, 238.9 ps
   * - ``ring_clk``, lane ring registers
     - func
     - 314.7, 332.1 ps
     - 304.9, 316.7 ps
   * - ``core_clk`` tree, top registers
     - shift
     - 319.0, 363.9 ps
     - 304.0, 336.4 ps
   * - ``core_clk`` tree, lane registers
     - shift
     - 317.2, 326.4 ps
     - 312.2, 318.9 ps
   * - ``seg_clk`` trees, lane registers
     - shift
     - 360.6, 386.7 ps
     - 313.2, 325.3 ps
   * - ``ring_clk`` tree, top registers
     - shift
     - 329.9, 378.3 ps
     - 254.5, 304.6 ps
   * - ``ring_clk`` tree, lane registers
     - shift
     - 308.4, 323.5 ps
     - 304.3, 317.1 ps

Budget against the build
------------------------

The stage delays of the release layouts were read as for the budget
(``report_checks`` on the flow's extracted parasitics, falling edges).

.. list-table:: Lanes' ``seg_clk`` registers in shift mode
   :header-rows: 1

   * - Stage
     - Plan
     - Release 1.3, read on ``lane-final-13`` in ``top-final-30``
   * - Lane pins from the ``scan_clk`` port
     - 136 to 157 ps
     - 134.1 to 154.2 ps (flow SPEF)
   * - Lane's port wire and ``scan_clk`` port buffer
     - 27 ps
     - 4.9 and 21.9 ps
   * - ``seg_clk`` mux
     - about 45 ps
     - 40.8 ps
   * - Root buffer to the gates
     - about 33 ps
     - 31.6 ps
   * - Pipeline clock gate (``ICGx4``, SLVT)
     - about 25 ps
     - 26.3 ps
   * - Below the gate to the latest register
     - about 75 ps
     - 85.0 ps, three levels below the ``mask_receive`` gate, whose
       buffer of eight loads stays
   * - Latest register after the lane's pin, lane alone (the check)
     - about 205 ps
     - 199.7 ps
   * - Flat, latest register after the top's port
     - about 330 ps
     - 325.4 ps

.. list-table:: Top's own registers in shift mode
   :header-rows: 1

   * - Stage
     - Plan
     - Release 1.3, read on ``top-final-30``
   * - ``scan_clk`` port net at the ``core_clk`` mux
     - 21 ps
     - 15.6 ps
   * - Latest ``core_clk`` register with ``scan_clk``
     - about 345 ps
     - 335.4 ps
   * - Shift cell ahead of the ``ring_clk`` mux
     - about 45 ps
     - 57.6 ps, a ``BUFx2`` driving the mux's 36 um input wire
   * - Latest top ``ring_clk`` register with ``scan_clk``
     - about 295 ps
     - 304.4 ps

The placer of this release put the ``core_clk`` mux 5.9 um east of the
``scan_clk`` port instead of 14.5 um, and the port's net fell from 10.6 to
7.7 fF with the same four loads, which the plan had not counted on. The
stage figures of both tables come from ``top-final-30`` (with
``lane-final-13``, which ``lane-final-14`` repeats byte for byte), as their
headings say. ``top-final-31`` repeats its DEF and netlist, and
``top-final-32`` its route ahead of the drive ECO. The drive ECO rerouted
103 nets, and the stages were not read again on ``top-final-32``. The
latest registers of the release build are those of the table above (the
top's ``core_clk`` registers 336.4 ps with ``scan_clk``).

Pictures
--------

``runs/scpa_lane_release13_seg_tree.png`` shows the lane's ``seg_clk`` tree
(every net below the ``seg_clk`` mux, 122 nets) over the placement density
of ``lane-final-13``. ``runs/scpa_top_release13_scan.png`` shows the top's
``scan_clk`` nets (the port's net, the trunk to the lanes and the shift
cell's net) over the placement density of ``top-final-31``, and
``runs/scpa_top_release13.png`` the routed top of ``top-final-32``.
``runs/scpa_top_release13_drive_eco.png`` shows the two mapper nets of the
drive ECO on ``top-final-32`` (highlighted, with their drivers and the
``BUFx4f`` beside each, 81 um east of the loads) over the area from the
loads to the drivers. All four were drawn by ``scripts/layout_picture.sh``.

Not run
-------

The tree-stage trials were read with wires estimated from placement and
were not routed. The ``top13-r4`` move of the ``core_clk`` mux was not
traced further. The duplicated buffer-removal lines in
``flow/scripts/clock_delay.tcl`` (``trim_balance_buffers`` and
``lift_clock_gates``) were left for the next respin, since merging them
changes both levels' tree-stage input.
