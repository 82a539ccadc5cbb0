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
