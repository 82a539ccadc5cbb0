Lane clock tree on the skew schedule
====================================

The lane's tree was built by the stock tree builder, after which
``flow/scripts/cts_schedule.tcl`` moved each register group toward its offset
and repaired setup and hold at the slow and fast corners. Four runs
(``lane-cts-1`` to ``lane-cts-6``, the first two stopped by script errors)
decided the schedule of the lane. Figures are at SS with parasitics estimated
from placement.

Clock root gates
----------------

Synthesis maps each clock mux to an ``AND2x2`` and an ``AO21x1_ASAP7_75t_R``,
and the x1 gate drove the root buffer of every tree:

.. code-block:: text

   17.0   17.0 ^ seg_clk (in)
   72.5   89.5 ^ _23047_/Y (AO21x1_ASAP7_75t_R)
   36.8  126.4 ^ delaybuf_3_seg_clk/Y (BUFx16f_ASAP7_75t_L)

``flow/scripts/cts_roots.tcl`` now swaps the gates on the clock ports for
their x2 LVT variants ahead of the tree builder. Every group became 34 to
36 ps earlier (``seg_clk`` pipeline 304.9 to 269.2 ps, ``core_clk`` 227.6 to
193.5 ps).

Cell-word registers
-------------------

The tree builder balances the gated branches with delay buffers on the
ungated ones, so every ``seg_clk`` group came out at the depth of the
640-register branch under the output clock gate. Moving that gate up the tree
to the root net gave 45 ps of lead, and no more, because the gate and three
buffer levels stay below it. The plan's -100 ps would have needed the
pipeline at about 340 ps, too close to the 350 ps limit, so the schedule takes
-60 ps and pads the pipeline by one buffer at its root.

.. list-table::
   :header-rows: 1

   * - Run
     - Pipeline
     - Cell-word registers
     - Offset
   * - ``lane-cts-3`` (x1 root gate)
     - 286.7 ps
     - 241.7 ps
     - -45 ps, schedule not met
   * - ``lane-cts-6``
     - 316.9 ps
     - 253.4 ps
     - -63.5 ps

FIFO write offset
-----------------

With the FIFO write registers at +200 ps, the lane's inputs had a hold window
of -150 ps. Hold repair stopped short of it on the write pointer, whose
setup was already spent on the same path (``lane-cts-5``):

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   write_side.write_pointer[1]$_SDFFE_PN0P_/D  119.3   92.4  -26.9 (VIOLATED)   (fast corner)
   worst slack max -0.20

The offset is now +100 ps, so the lane bus has 450 ps after the FIFO's clock
edge and a hold window of -50 ps. ``lane-cts-6`` then met hold at both
corners (worst 9.9 ps against the 10 ps margin) with setup at -0.4 ps.

Cell-word budget
----------------

Global routing of ``lane-cts-6`` left every cell-word output 10.9 ps short,
and repair could not move it, because the register's latency and its
clock-to-output use 326 ps of the 386 ps left by the 480 ps output delay:

.. code-block:: text

   766* | 0 | 339 | 143 | 0 | 0 | +0.5% | -10.918 | -590.1 | -646.8 | 526 | cell_word[462]

The lane had kept 30 ps of the 450 ps budget for buffers in the top, but the
top joins the cell words and ``seg_clk`` to its own pins with no wire or
buffer. The lane now takes the whole 450 ps, and that run was stopped before
detailed routing.
