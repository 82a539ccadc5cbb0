First placements of the lane and the top
========================================

The table of runs is ``runs.csv``. Its commit column names the last commit
of the RTL when the run started. The flow scripts of these runs were still
being written, and their final form is in the commit that follows
``15d192d``. Timing is the flow's own report at placement (SS with OCV and
uncertainty for setup, ideal clocks), not the sign-off command's.

Lane
----

The lane placed with positive setup slack from its first run, at 13,108
cells and 1,775 um2 on a core of 60.480 x 63.180 um. Hold is negative at
placement because the clocks are still ideal and the FIFO write registers
are scheduled +200 ps late. Hold is repaired after the clock tree, which has
not been built yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Cells
   * - ``lane-place-1``
     - +180.1 ps
     - 13,108
   * - ``lane-place-3``
     - +165.6 ps
     - 13,116

Top: interpolator
-----------------

Before the first top placement, the interpolator was mapped on its own with
the flow's ABC script and timed at SS. The x lerp (a 15 x 8 product and its
sum in one stage) arrived at 1,192 ps and the y lerp product at 1,206 ps,
against about 790 ps. Each product is now kept in carry-save form and added
in the next stage, and the corner differences are formed in the parity swap
stage. That cost one stage, so the latency is 17 or 18 cycles against the
bound of 21.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - x products (E3)
     - 1,192 ps (with the sum)
     - 587 ps
   * - x sums (E4)
     -
     - 786 ps
   * - y product (E5)
     - 1,206 ps
     - 572 ps
   * - y sum (E6)
     - 1,116 ps
     - 775 ps

The figures are arrivals with clock-to-output, LVT and RVT cells, from the
module alone.

Top: placement
--------------

``top-place-1`` (three-stage interpolator) ended at -47.8 ps, its worst path
from an SRAM output through the parity swap. ``top-place-2`` placed the
four-stage interpolator at -113.5 ps with the stock repair. The placement
repair script (``flow/scripts/place_repair.tcl``) and buffers at the ports
(``flow/top/port_buffers.tcl``) brought it to -50.0 ps and then -30.6 ps,
within the -45 ps goal. The worst paths of ``top-place-2`` were not kept, so
which of the two changes gained more is not recorded.

::

    slow max worst_slack_ps -30.6 total_negative_slack_ps -297.1
    cells 19155 cell_area_um2 2775.6

Top: global route of the band
-----------------------------

``top-route-1`` routed the placed top globally to read the band (finding 7
of the review). It finished with 2,775 overflowed edges. The band itself
fits (51% of M2, 50% of M4, 44% of M6); the overflow lies at the SRAMs' pin
edges, at the lanes' north pins and at lane 0's ring entry on the die's
west edge. The record "Top band routing" gives the cause of the first,
much larger overflow, the fix and the remaining overflow by region. The
overflow is still open.
