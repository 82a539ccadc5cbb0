Lane first synthesis with scan
==============================

The lane was synthesized at the worst-case corner with an empty adder map,
``SYNTH_ARGS = -noabc``, the stock ABC speed script and ``ASAP7_USE_VT = LVT
RVT SLVT``, with ``DFFHQx4`` barred. Every ``DFFHQN`` was then swapped for the
``SDFH`` of the same drive by ``flow/scripts/scan_replace.tcl``, and the outline
was taken from the measured area.

.. code-block:: text

   13305 1.62E+03 cells
   Chip area for module '\scpa_lane': 1618.015500
   [INFO FLW-0900] Scan replace: 2319 flops, cell area +169.1 um2.
   [INFO FLW-0910] Lane cell area 1787.1 um2, core 60.480 x 63.180 um, die 61.560 x 64.260 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis (``ROTATION_STEP`` = 1)
     - 13,305, of which 2,319 flops and 17 clock gates
   * - Cell area with scan
     - 1,787.1 um2
   * - Core (area x 1.15 / 0.54)
     - 60.48 x 63.18 um
   * - Die, with a 0.54 um margin for pins
     - 61.56 x 64.26 um
   * - Cells placed
     - 13,116, 1,775.7 um2 (46.5% of the core)
   * - SLVT share, placed
     - 16.9%

The lane is 35% under its planned 20,000 cells. A larger ``ROTATION_STEP``
only shrinks the rotator, as a synthesis of each step shows (before scan), so
the step stays at 1, which comes nearest the planned size.

.. list-table::
   :header-rows: 1

   * - ``ROTATION_STEP``
     - Cells
     - Area (um2)
   * - 1
     - 13,305
     - 1,618.0
   * - 2
     - 12,486
     - 1,535.5
   * - 4
     - 11,744
     - 1,463.6

 Of the 2,319 flops, 219
still carry an enable mux. Gating them with Yosys ``clockgate`` would save
about 20 um2 (1%) and add as many gated branches to the tree, so it was not
done.

Width
-----

The first placement (``lane-place-1``, with interim constraints) used a core 64.8 um
wide, which gave a strip of 7.3:1. With the top's measured area the ratio
follows the lane width closely:

.. list-table::
   :header-rows: 1

   * - Core width (um)
     - Length L (um)
     - Lane height (um)
     - Band (um)
     - Strip
   * - 56.16
     - 466.6
     - 68.85
     - 15.12
     - 5.56:1
   * - 60.48
     - 501.1
     - 64.26
     - 14.04
     - 6.40:1
   * - 64.80
     - 535.7
     - 59.94
     - 13.23
     - 7.32:1

A core of 60.48 um was chosen for ``lane-place-3``. It keeps 16% margin on the 5.5:1
ratio and a band of 14 um, which is 0.8 um taller than at 64.8 um, and
shortens the strip by 35 um for the core_clk trunk. The 769 south pins take
0.48 um per array cell, six pins alternating on M3 and M5 at 48 nm.

Timing at placement
-------------------

With the project's constraints (``lane-place-3``) the worst setup path at SS
is in seg_clk, from ``read_side.read_pointer[1]`` through the pool split to
``decoder.q_count[11]``, with 165.6 ps of slack and no failing endpoint. The
placement-stage setup repair changed nothing. Hold is not judged before the
clock tree: the -127 ps at SS is the lane bus input, whose -150 ps minimum
delay is to be paid with delay cells after the tree.

Not checked: routing, clock tree and hold, which come later.
