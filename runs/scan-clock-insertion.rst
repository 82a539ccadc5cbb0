Scan clock insertion
====================

In shift mode ``scan_clk`` enters on the north edge and runs down every
functional tree from a clock mux at the tree's root. In the layout each
mux is an ``AO21x2`` whose ``B`` input carries ``scan_clk`` gated by
``test_mode`` through an ``AND2x2``, and synthesis shares that AND gate
among the muxes of a level. This record measures the insertion delay of
``scan_clk`` on the release 1.0 layouts (``top-final-19`` on
``lane-final-8``) and reads its cause stage by stage. No layout was rebuilt
and no flow file was changed.

Measurement
-----------

``check_clock_schedule.py`` now times each level a second time with the
shift constraints and groups every register that ``scan_clk`` reaches by
the functional clock that reaches the same clock pin in functional mode.
The latest register of each tree is held to the specification's 350 ps,
the lane FIFO write registers included, because the 600 ps allowance is
given for ``core_clk`` alone. It was run on the netlists and SS SPEF of
the release build's sign-off runs ``signoff-lane-9`` and ``signoff-top-8``,
the lane alone and the top flat with every lane, 2 threads each, where
``SIGNOFF`` stands for the release build's sign-off folder:

.. code-block:: text

   python3 scripts/check_clock_schedule.py scpa_lane --out scpa_lane=SIGNOFF/scpa_lane
   python3 scripts/check_clock_schedule.py scpa_top --out scpa_top=SIGNOFF/scpa_top \
       --out scpa_lane=SIGNOFF/scpa_lane

The lane took 38 s and the top 2.5 min. Every functional item passed with
the figures of the skew schedule guide. The lane passed its ``scan_clk``
items and the top missed all three:

.. code-block:: text

   scan_clk core_clk tree: 4532 registers, mean 484.2, least 455.9, most 516.3
     top registers: 2204, mean 483.3, most 516.3
     lane registers: 2328, mean 485.0, most 496.6
   MISS  scan_clk insertion, core_clk tree                    516.3 ps                 at most 350 ps
   scan_clk seg_clk tree: 13672 registers, mean 523.7, least 484.2, most 554.3
   MISS  scan_clk insertion, seg_clk tree                     554.3 ps                 at most 350 ps
   scan_clk ring_clk tree: 2759 registers, mean 474.7, least 453.8, most 493.0
     top registers: 127, mean 467.0, most 476.3
     lane registers: 2632, mean 475.0, most 493.0
   MISS  scan_clk insertion, ring_clk tree                    493.0 ps                 at most 350 ps

The skew schedule guide lists every tree at both levels. Note that OpenSTA
passes no rising edge through an ``ICG`` whose ``SE`` is held at 1, so the
first shift session left 2,032 of the lane's 2,329 registers without a clock
and the check failed on them. The shift session now reads copies of the
slow sequential Liberty with the test-enable condition taken off the
clock-to-``GCLK`` arcs of the ``ICG`` cells (ten in each library), as
sign-off does. With a copy of the lane's SS SPEF whose ``scan_clk`` port
net had its resistors raised a thousandfold, the check printed MISS on all
three trees (702.1 to 763.7 ps) and exited 1, while its functional items
still passed.

Cause at the top
----------------

The stages were read with OpenROAD from a copy of the routed database of
``top-final-19``, its SPEF and the shift constraints, with the libraries
that sign-off reads at SS. The clock path of the latest top register
(``swap.gate_slot[1].held_frac_y[5]``) runs as follows up to the core mux:

.. code-block:: text

    Cap   Slew  Delay   Time   Description
    3.8   24.5    8.9    8.9 ^ scan_clk (in)
   14.3   17.8   27.0   35.9 ^ clkbuf_0_scan_clk/Y (BUFx24_ASAP7_75t_SL)
   11.9   15.4   25.4   66.4 ^ clkbuf_1_0_0_scan_clk/Y (BUFx24_ASAP7_75t_SL)
   51.5   33.4   31.0  105.4 ^ clkbuf_1_0_1_scan_clk/Y (BUFx24_ASAP7_75t_SL)
          62.3   16.2  121.6 ^ _42815_/A (AND2x2_ASAP7_75t_SL)
    2.4   19.7   25.0  146.6 ^ _42815_/Y (AND2x2_ASAP7_75t_SL)
    6.7   13.8   24.5  171.2 ^ clkbuf_0__16930_/Y (BUFx24_ASAP7_75t_SL)
    2.1   11.2   22.0  194.3 ^ clkbuf_1_1__f__16930_/Y (BUFx24_ASAP7_75t_SL)
    7.0   42.7   29.4  224.1 ^ _42816_/Y (AO21x2_ASAP7_75t_SL)
    ...
    4.5   20.1   37.3  515.7 ^ clock_leaf_18/Y (BUFx8_ASAP7_75t_SL)
          20.1    0.6  516.3 ^ swap.gate_slot[1].held_frac_y[5]$_DFF_P_/CLK

In functional mode the same mux passes ``core_clk`` straight from its port:

.. code-block:: text

    1.6   16.5    3.8    3.8 ^ core_clk (in)
    7.0   42.7   33.9   37.7 ^ _42816_/Y (AO21x2_ASAP7_75t_SL)

.. list-table::
   :header-rows: 1

   * - Point
     - Location
     - ``scan_clk``
     - Functional clock
   * - ``scan_clk`` port, ``core_clk`` port
     - (241.9, 78.8), (251.5, 78.8) um
     - 0
     - 0
   * - ``clkbuf_0_scan_clk`` output
     - (241.5, 67.2) um
     - 35.9 ps
     -
   * - ``clkbuf_1_0_0_scan_clk`` output
     - (206.4, 67.2) um
     - 66.4 ps
     -
   * - ``clkbuf_1_0_1_scan_clk`` output
     - (167.4, 67.5) um
     - 105.4 ps
     -
   * - Scan gate ``_42815_`` (AND2x2), input and output
     - (236.6, 71.3) um
     - 121.6, 146.6 ps
     -
   * - Tree on the gate's output, two BUFx24
     - (236.9, 71.3) um and beside the muxes
     - 194.3 to 194.7 ps
     -
   * - Core mux ``_42816_``, input and output
     - (252.1, 69.7) um
     - 194.7, 224.1 ps
     - 3.8, 37.7 ps
   * - Four shift delay cells (BUFx2) ahead of the ring mux
     - (242.7, 70.2) um
     - 295.7 ps
     -
   * - Ring mux ``_43059_``, input and output
     - (242.5, 70.2) um
     - 295.8, 338.4 ps
     - 4.1, 52.6 ps
   * - Lane ``scan_clk`` pins, behind four shift delay cells each
     - lanes 0 to 7
     - 262.4 to 286.3 ps
     -

The port is not the cause. ``scan_clk`` leaves the die edge 9.6 um west of
``core_clk`` and 0.5 um west of ``ring_clk``. Two things put it 186.4 ps
behind ``core_clk`` at the core mux's output.

The flow's constraints create ``scan_clk`` on its port, and the port's net
reaches the eight lanes' ``scan_clk`` pins as well as the scan gate. The top's
tree stage takes the lanes' ``core_clk``, ``ring_clk`` and ``seg_clk`` pins
off their nets before the tree builder runs, but not their ``scan_clk``
pins. The builder therefore balanced the scan gate, which sits beside the
port, against lane pins up to about 225 um away. It built three buffer
levels across the strip and hung the gate on the west half's last one, so
``scan_clk`` runs 74 um west through three BUFx24 and 70 um back east on
``clknet_1_0_1_scan_clk`` (231 um routed, 155 um of it on M6 and 18 um on
M2, four loads). The gate's input is reached at 121.6 ps. The builder also
added four balancing buffers (BUFx24) to bring the nearer lanes level with
the far ones.

The scan gate's output feeds both root muxes, so the builder treated it as
a clock net of its own and built a two-level tree on it before each mux's
``B`` input. The gate and that tree take 73.1 ps (25.0 ps and 48.1 ps).
``core_clk`` and ``ring_clk`` meet their muxes unbuffered.

The ring tree then takes four shift delay cells (100.4 ps) that the tree
stage puts between the scan gate and the ring mux on purpose, so the top's
ring registers come 285.9 ps after ``ring_clk``. The lanes' pins take four
delay cells each behind the balanced tree and reach 262.4 to 286.3 ps. Each
lane's own ``scan_clk`` trees then add 207 to 285 ps.

The tree below each mux is shared, so the difference between the two
clocks is the same at every top register of a tree. It is 186.4 ps at the
top's ``core_clk`` registers (mean 483.3 ps against 296.9 ps) and 285.9 ps
at the top's ring registers. The figure of about 150 ps that comes from
comparing sign-off's mean at the top's port registers in shift mode
(449.9 ps) with the check's mean over all the top's ``core_clk`` registers
in functional mode (296.9 ps) mixes two sets of registers. Sign-off's own
figure for the port registers in functional mode is 276.3 ps, 173.6 ps
under its shift figure.

Cause in the lane
-----------------

The lane shows the same two stages on a smaller scale, read the same way
from ``lane-final-8``. Its ``scan_clk`` port net runs 22.1 um south on M5 to
the shared scan gate, and the builder built a two-level tree of BUFx16f on
the gate's output to the three muxes.

.. code-block:: text

    2.5   19.5    6.0    6.0 ^ scan_clk (in)
    2.4   18.7   22.8   28.8 ^ _22996_/Y (AND2x2_ASAP7_75t_SL)
    6.4   11.7   20.2   49.3 ^ clkbuf_0__08352_/Y (BUFx16f_ASAP7_75t_SL)
    2.9    9.1   17.5   67.8 ^ clkbuf_1_0__f__08352_/Y (BUFx16f_ASAP7_75t_SL)
    9.6   58.1   34.7  102.9 ^ _23067_/Y (AO21x2_ASAP7_75t_SL)

.. list-table::
   :header-rows: 1

   * - Mux output
     - ``scan_clk``
     - Functional clock
     - Difference, and at every register of the tree
   * - ``core_clock`` (``_22997_``)
     - 94.4 ps
     - 36.8 ps
     - 57.6 ps, 57.5 ps
   * - ``decoder.seg_clock`` (``_23067_``)
     - 102.9 ps
     - 52.4 ps
     - 50.5 ps, 50.5 ps
   * - ``resets.ring_clock`` (``_23036_``)
     - 95.1 ps
     - 46.5 ps
     - 48.6 ps, 48.6 ps

The lane alone stays within the limit, the latest register at 284.9 ps on
the ``seg_clk`` tree, but the 50 to 58 ps are paid again in every lane at
the top.

Planned fix
-----------

The following is planned for the next layout rebuild and was not tried.

#. ``flow/top/cts_split.tcl``: hold the lanes' ``scan_clk`` pins off the
   port's net with the other lane clock pins, so that the tree builder no
   longer balances the root muxes against pins across the strip.
#. ``flow/top/cts_trunks.tcl``: give the held ``scan_clk`` pins a trunk
   of their own from the port's net, built like the ``ring_clk`` trunk,
   with its top buffer under the port.
#. ``flow/scripts/cts_roots.tcl``, which both levels source ahead of the
   tree: replace each mux's ``AND2x2`` and ``AO21x2`` with one
   ``AO22x2_ASAP7_75t_SL`` (``scan_clk`` and ``test_mode``, the functional
   clock and the inverted ``test_mode``), placed where the ``AO21x2``
   stands, and hold the muxes' ``scan_clk`` inputs off the port's net while
   the tree is built. The hook after the tree (``flow/top/cts_trunks.tcl``
   at the top, ``flow/scripts/cts_schedule.tcl`` in the lane) connects them
   back to the port's net, as the top does with the lanes' and SRAMs' clock
   pins. A net with two or three muxes on it would otherwise draw a tree of
   its own, as the shared gate's output did. This removes the gate (23 to
   25 ps) and its tree (about 39 ps in the lane, 48.1 ps at the top).
#. ``flow/top/cts_trunks.tcl``: count the shift delay cells for the ring
   mux and the lane pins from the arrivals of ``scan_clk`` itself, with
   ``test_mode`` held at 1, instead of from the functional means, and add
   none where a branch is already later than the core tree.

The pins on the floorplan and ``flow/top/cts.mk`` need no change.

By the figures above, this should bring ``scan_clk`` to within about 10 ps
of ``core_clk`` at the top's registers, whose latest ``core_clk`` register
is at 329.9 ps, which leaves about 10 ps to the limit. In the lane it
should come within a few ps of the functional clocks. The
lanes' registers at the top stay at risk. The ``ring_clk`` trunk reaches the
lane pins 118 to 149 ps after its mux output, so a ``scan_clk`` trunk built
the same way from the port would reach them at about 120 to 150 ps. The
lane's ``seg_clk`` tree takes 234.4 ps to its latest register, so the
lanes' ``seg_clk`` registers would still sit at about 355 to 385 ps. They
meet the limit only if the lane pins are reached within about 115 ps of the
port. The specification gives ``scan_clk`` no allowance like the 600 ps of
``core_clk`` to the lane FIFOs. Until the rebuild the three ``scan_clk``
items of ``check_clock_schedule.py scpa_top`` miss. They stand in
``signoff/pending`` under ``scan_clk_insertion_top``, and the check then
prints each of them as a listed miss and ends with ``OPEN`` and exit 0,
while any other miss still fails it. A listed key under which every item
passes fails the check, so the row cannot outlive the fix: a row
``scan_clk_insertion_lane`` added for the lane made the lane's check fail
with "every item under it passes: take the row off".

Not run
-------

Only SS was measured. Shift-mode setup and hold were not checked again,
sign-off was not run again, and the planned fix's figures are estimates
from the present layout.
