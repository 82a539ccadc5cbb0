Top band with routing corridors
===============================

The outline goals of 3,900 um2 for the lane and 39,700 um2 for the top put
the band near the specification's 52% utilization, about 15.4 um, where the
routed top had 20.25 um. Each attempt below was judged at global route of
the placed top (``make top-place-route``), on the lane of run ``lane_g``
(61.56 x 63.18 um, 2,011.7 um2 of cells, 53.6%), 8 or 6 threads.

Cause
-----

On the placed ``top-final-13``, 313 to 422 nets crossed the band at every
vertical cut between the SRAM pairs. Most were short: under an outer pair,
182 of the 422 spanned less than 30 um. The placer had put the sample
datapaths' cells under and around the macros, so their local nets passed
under the SRAMs, where only M2, M4 and M6 carry them. A clearance of
10.8 um overflowed on M6, and 13.5 um, a 20.25 um band, routed.

.. code-block:: text

   cut 145: 422 nets; span <30: 182, 30-60: 98, 60-120: 112, >120: 30
   cut 209: 287 nets; span <30: 84, 30-60: 71, 60-120: 86, >120: 46
   cut 355: 398 nets; span <30: 155, 30-60: 117, 60-120: 98, >120: 28

Attempts
--------

1. SRAM pairs at the strip's two ends, where only the end lanes' buses and
   the ring pass them, with an 8.0 um clearance. A review of the proposal
   measured the address path into the outer pairs at 39.7 ps of slack with
   96 um of wire, and the ends would add 106 to 120 um, about -75 to
   -110 ps. It was not built (specification review, R1 to R8).
2. Rows cut under each SRAM (routing corridors), pairs beside the centre,
   band by the utilization rule alone, run ``top_t2``. It routed without
   overflow. The review accepted it with two more rows, since the cells
   filled 59% of the rows that remained (C1 to C5).
3. As 2 with a 9.2 um clearance floor (band 15.93 um): the committed
   floorplan, built in full as ``top_t3`` and the release build.

.. list-table:: Global route of the placed top
   :header-rows: 1

   * - Run
     - Band
     - Die
     - Overflow
     - M2 / M4 / M6
     - Setup at SS, placement estimate
   * - ``top_t1``
     - 20.250 um, cells under the SRAMs
     - 501.120 x 84.006 um
     - 0
     - 34.4 / 31.9 / 24.9%
     - -46.4 ps, total -589 ps
   * - ``top_t2``
     - 15.390 um, rows cut under the SRAMs
     - 501.120 x 79.146 um
     - 0
     - 47.3 / 52.5 / 38.6%
     - -54.4 ps, total -1,647 ps

A first run of attempt 2 blocked placement under the SRAMs instead of
cutting the rows. Tap cells had already been placed there, and detailed
placement stopped:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (88).
   [ERROR DPL-0033] detailed placement checks failed.

The rows are now cut before the tap cells are placed, in
``flow/top/macros.tcl``.
