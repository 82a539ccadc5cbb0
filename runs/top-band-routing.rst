Top band routing
================

The top was placed on the placed lane's abstract with its SRAMs in four
facing pairs and routed globally (``make top-route``) to read the overflow in
the band, on M2 to M7 with the platform's 0.25 layer adjustment.

Cause
-----

The first global route, on the database of ``top-place-2``, found a demand of 466% on M3 and 227% on M5.
It had not finished 7 of its 50 overflow iterations after 15 minutes and was
stopped. A run of 2 iterations gave:

.. code-block:: text

   M3              207633        967357          465.90%             1 / 14 / 888648
   M5              160914        365056          226.86%             0 /  9 / 339425
   Total           957233       1642821          171.62%            27 / 29 / 1256448
   [INFO GRT-0018] Total wirelength: 994944 um

The guides of ``cell_word_0[295]`` showed the cause. The stock flow buffers
every port, so the output buffer of each cell-word bit was placed in the band,
and the net climbed 64 um over the lane to reach it and came back down to the
south pin:

.. code-block:: text

   BTERM cell_word_0[295] M5 23712 0 23736 192
   ITERM output287 Y 23760 65340 23508 65097
   GUIDE M3 23370 0 23940 65550

Each lane carried 48,500 um of such wire.

Fix
---

The top's ports are now buffered after global placement by
``flow/top/port_buffers.tcl``, which takes the buffer off every port that
meets a lane pin (5,685 of them). The lane's own port buffer drives those
pins. The top's south pins are copied from the lane's pin shapes, so each
cell-word net is a zero-length join.

.. list-table::
   :header-rows: 1

   * - Run
     - Wire length
     - Overflow
     - M6 usage
     - Iterations
   * - ``top-route-place2``
     - 994,944 um
     - 1,256,448
     - 52%
     - 2
   * - ``top-route-place3``
     - 216,057 um
     - 2,254
     - 46%
     - 10
   * - ``top-route-1``
     - 206,096 um
     - 2,775
     - 44%
     - 10

Remaining overflow
------------------

In ``top-route-1`` the band uses 51% of M2, 50% of M4 and 44% of M6, so the east-west
wiring fits. The remaining overflow lies in 181 gcells:

* 205 units over the SRAM rows, in gcells of zero capacity at the pin edges of
  the SRAMs (mostly the R0 macro of the western pairs). The nets there are the
  SRAMs' own pins.
* 84 units in the band below the SRAMs, and 62 inside the lanes' footprint
  near their north edge (lane bus and scan wires at the lane pins).
* 57 units at x = 0, where the ring enters lane 0. Lane 0's ``ring_in`` pins
  lie on the die's west edge, under the lane's M6 obstruction, so only a via
  from M7 can reach them.

Not checked: detailed routing. The zero-capacity gcells at the SRAM pins and
the lane 0 ring entry must be confirmed there.

Clock-tree database of the routed lane
--------------------------------------

The top was routed globally again on the database of ``top-final-8``, with
the routed lane's views, the lanes 0.576 um east of their slots (so that
lane 0's ring entry has a channel) and the trunks on M5 and above. The
congestion reports of the stock 30 rounds of rip-up placed 1,618 congested
gcells, almost all in the band over the SRAM pairs:

.. code-block:: text

   count  x (um, 25 um bins)  y (um, 10 um bins)
     245  150                 70
     238  325                 70
     191  350                 70
     186  150                 60
     151  350                 60

The router restarted its rounds three times, once after dropping the
clock trunks' non-default rule (``GRT-0273``), and was stopped after more
than half an hour. ``top-final-9`` then allowed congestion after ten rounds,
so that the detailed router could take the remaining gcells, but it too
restarted its rounds and had not finished when the build stopped.

Not checked: detailed routing of the top, and whether the SRAM pairs' pin
edges route at all. The next step is a floorplan change at the pairs (wider
islands or a soft blockage over their mouths), judged at global route.

Band under the SRAMs
--------------------

The guides of the congested gcells in ``top-final-8`` were nets of the
datapath, 20 to 150 um long, passing the SRAM pairs. About 320 to 400 nets
cross every vertical cut of the band. Over a 6 um SRAM only M6 carries
horizontal wires, about 6 per 0.57 um gcell, while the band below the macros
gives about 42 tracks per um on M2, M4 and M6. With the band set by the
utilization rule alone (14.04 um), the SRAMs left about 8 um of it below
them.

Synthesis was a second cause of the top's timing. The stock ABC script left
ripple carries (chains of ``MAJ`` cells) in the interpolator's five-operand
23-bit add of ``step_y`` and on the ``swap.corner_step`` path from the SRAMs,
the paths that missed by up to 134.0 ps after the tree in ``top-final-8``.

The band is now the larger of the utilization rule and the SRAM height plus
``SRAM_CLEARANCE``, rounded up to rows, and the top is mapped with
``ABC_AREA = 1``, whose script maps for delay. ``ABC_CLOCK_PERIOD_IN_PS``
made no difference to that script (two trials gave the same netlist). The
trials were placed in folders of their own (``TOP_WORK``) and judged with
``make top-place-route``, a global route of the placed top:

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Clearance
     - Die
     - Top cell area
     - Placement setup
     - Global route
   * - ``top-final-8``
     - stock script
     - none (band 14.04 um)
     - 501.120 x 78.840 um, 6.36:1
     - 2,774.6 um2
     - -14.3 ps, -134.0 ps after the tree
     - 1,618 congested gcells, not converged
   * - ``top-place-route-4``
     - delay script
     - 10.8 um
     - 501.120 x 82.350 um, 6.09:1
     - 3,115.7 um2, 23,697 cells
     - -2.4 ps
     - 1,218 units on M6, setup -73.2 ps
   * - ``top-place-route-5``
     - delay script
     - 13.5 um
     - 501.120 x 85.050 um, 5.89:1
     - 3,121.2 um2, 23,720 cells
     - -3.2 ps
     - no overflow in 19 s, setup -49.2 ps

The 13.5 um band costs 6,271 um2 of die (16%) and 12% more top cell area,
and keeps the strip above 5.5:1. The top region's utilization falls below
the 52% of the utilization rule, because the band is now set by the wires
that pass the pairs, not by the cells.

Detailed route and final report
-------------------------------

On the 13.5 um band the top routed globally without overflow after the
tree (199,857 um in ``top-final-11``), and the detailed router reached no
violations in nine rounds. ``top-final-10`` then stopped at the end of
detailed routing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Error: detail_route.tcl, 79 Design has unrouted nets.

The 6,152 cell-word and ``seg_clk`` nets each join a top port to a lane pin
of the same shape, so the router gives them no wire. ``flow/top/route_joins.tcl``
draws a wire inside each such pin after detailed routing. Extraction in the
final report then stopped on those wires (``ODB-0420 tmg_conn::detachTilePins:
tilepin inside iterm``), so ``flow/top/final_joins.tcl`` takes them off again
before the final database is written. The pins overlap, so the layout stays
joined without them.

The static IR step of the final report then stopped on ``PSM-0069``: seven of
the eight SRAMs' M5 straps met no M7 strap. Both layers run north-south, and
pdngen had joined them only where two straps happened to overlap:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M5 and M7 at (273.8320, 78.4800) - (273.8360, 84.4800) on VDD
   [WARNING PSM-0039] Unconnected instance lookup.sram_slot\[2\].sram.macro/VDD at location (131.299um, 81.600um).

The SRAM grid now crosses its M5 straps with M6 straps (0.16 um wide, 3 um
pitch), which the M7 straps meet.
