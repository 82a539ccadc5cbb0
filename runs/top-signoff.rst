Top sign-off
============

The routed top of ``top-final-12`` was signed off with every check but DRC
(``signoff-top-1``), and DRC was started in a run of its own. Function,
coverage, mutants, gate-level simulation, equivalence with the RTL,
crossings, placement, macros, grid, routing and power pass.

LVS and the GDS merge
---------------------

LVS first refused the GDS:

.. code-block:: text

   fail gds/cells: 1 cells differ between the GDS and the database: scpa_lane is not drawn as in its library

The flow's GDS merge reads the platform's standard cells and then the lane's
GDS, which holds the same cells and vias again, and adds the second copy's
shapes to the first. Every standard cell inside the lane was drawn twice.
Redrawing every cell that the lane's GDS holds from the lane's GDS then lost
3,584 of the top's own via shapes at the SRAM pins, because one M4 to M5 via
has the same name in the top and in the lane but different shapes.
``flow/top/gds_lane_cells.py`` now keeps one copy of each cell that both draw
alike and gives the lane its own copy of that via. LVS passes
(``signoff-top-2``).

Open items
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - setup, func, SS
     - -10.0 ps on 2 endpoints
     - ``quantizer.magnitude`` to the mapper's lane words. The repair after
       global route saw +2.6 ps.
   * - output hold, shift
     - -64.7 ps at SS, 416 of 5,677 endpoints (5,137 at FF)
     - The shift-mode budget counts from the ``scan_clk`` mean arrival,
       529 ps at SS, which the top's core tree behind the clock muxes sets.
       The lanes' shift clock and the ring registers are earlier.
   * - static IR drop
     - 5.77% on VDD, 7.85% on VSS, against 2.5%
     - Worst at the SRAMs. Cells beside them read 3% on VSS, which has one
       bump row (y = 39.4 um) over the 85 um strip.
   * - clock slew, TT
     - 93.0 ps against 60 ps
     - 8 register clock pins under ``swap.gate_slot[0]``.
   * - parasitics
     - 6,152 nets without parasitics
     - The zero-length joins of the cell-word and ``seg_clk`` ports, which
       carry no wire in the final database.
   * - port buffers
     - 5,691 ports
     - The same ports, driven by the lanes' own port buffers.

Not checked here: DRC, whose run had not finished when this record was
written.

DRC
---

The DRC run of the same GDS (``signoff-top-3``) ran the deck on 92 of the
die's 459 windows and failed one rule that stock blocks never break:

.. code-block:: text

   fail rule/V6.S.1-2-3: 13909 of 'Min. spacing between V6 : 45nm' at (164.77, 73.98) in scpa_top, ...
   note: 102086 markers lie in 17 rules that stock blocks break too, and are not judged

All of them lie in the via stacks from the M2 rails to the M7 straps, whose
V6 cuts pdngen set 34 nm apart. ``flow/top/pdn.tcl`` now gives that
connection an 80 nm cut pitch, which leaves 48 nm between V6 cuts.

Second pass
-----------

``top-final-13`` was built with the 80 nm via pitch and with the repair
after global route working to a 20 ps setup margin (it reached +20.5 ps
there). Its sign-off (``signoff-top-4``, DRC in ``signoff-top-5``):

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-top-1`` and ``-3``
     - ``signoff-top-4`` and ``-5``
   * - setup, func, SS
     - -10.0 ps
     - +11.8 ps
   * - hold, func, SS, TT, FF
     - +24.4, +12.8, +4.7 ps
     - +28.0, +15.4, +3.3 ps
   * - output hold, shift, SS
     - -64.7 ps, 416 endpoints
     - -63.2 ps, 1,457 endpoints
   * - clock-pin slew at TT
     - 93.0 ps, 8 pins
     - 73.5 ps, 4 pins
   * - capacitance
     - pass
     - 3 pins over 23.04 fF, worst 29.1 fF
   * - static IR drop, VDD and VSS
     - 5.77%, 7.85%
     - 5.78%, 7.85%
   * - DRC rules beyond a stock block's
     - V6.S.1-2-3, 13,909 markers
     - none
   * - LVS
     - pass after the GDS step
     - pass

The three capacitance misses are mapper drivers of lane 7's cell counts
(``AOI21x1``), whose nets run about 150 um east to the lane's word
registers. They were not repaired in this build.
