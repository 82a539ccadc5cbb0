Top timing at placement
=======================

The stock placement step repairs only design rules, so ``top-place-2`` (four-stage
interpolator) ended at -113.5 ps at SS. Its worst path ran from an SRAM's read data through the
parity swap into ``swap.corner_step``:

.. code-block:: text

   Startpoint: lookup.sram_slot[0].sram.macro
   Endpoint: swap.corner_step[29]$_DFF_P_
    239.8  239.8 ^ lookup.sram_slot[0].sram.macro/rd_out[14] (fakeram7_64x28)
   ...        950.6   data arrival time (21 cells after the read)
            -113.5   slack (VIOLATED)

Fix
---

``flow/scripts/place_repair.tcl`` runs a setup-only ``repair_timing`` after
detailed placement and legalizes again. Hold is left to the clock tree. The
first run with it (``top-place-3``) reached -50.0 ps, but used 19 ``NAND2x1p5`` and
``NOR2x1p5`` cells, because the dont-use list does not persist in the
database and neither the floorplan's own repair nor the detailed placement
step sets it. Both hooks now set it, and ``top-place-4`` uses none of those cells.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Repair
   * - ``top-place-2``
     - -113.5
     - -3,407.9
     - 25,423
     - none
   * - ``top-place-3``
     - -50.0
     - -376.9
     - 19,021
     - setup, dont-use list not set
   * - ``top-place-4``
     - -30.6
     - -297.1
     - 19,155
     - setup, dont-use list set

``top-place-3`` also took the port buffers off the lane pins (see the record
of the band routing), which removed 5,685 buffers from the band, so the two
changes are not separated in these figures.

The worst path of ``top-place-4`` starts at the bank parity flop
``lookup.parity[0]``, which drives the swap of every corner bit. The resizer
strings 11 ``BUFx12f`` one after another (280 ps) before the adder that ends
in ``swap.corner_step[14]``, 22 cells in all. Both of the worst paths put a
14-bit subtraction into the SRAM read stage, which the specification leaves
with the read and the parity swap only.

At global route the same paths read -78.4 ps. The SRAM clock's -80 ps in the
skew schedule is not yet applied. SLVT cells are 10.4% of the placed top.

Not checked: timing after the clock tree and hold.
