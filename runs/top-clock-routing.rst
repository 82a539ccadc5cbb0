Top clock routing
=================

The top's clock trunks are built after the tree by ``flow/top/cts_trunks.tcl``.
Each trunk is a balanced tree of BUFx24 cells on one row in the band just
north of the lanes (the SRAM trunk under the SRAM row), with a top net from the
top buffer to two leaf buffers and two leaf nets that each reach four lane or
SRAM clock pins. The flow asks for M5 to M7 on clock nets
(``MIN_CLK_ROUTING_LAYER`` in ``flow/top/cts.mk``). This record traces three
findings on the routed top of release 1.0: the trunks' lower layers, the slow
west leg of the ``ring_clk`` trunk, and the 244 non-default-rule faults that the
router reports when it reads the routed top again. Every figure comes from the
runs named in the last table, on copies of the release databases, with the
committed flow and at most four threads.

Clock trunk layers
------------------

The routed length of the trunk nets by layer in ``6_final.odb`` shows that
six of the nine trunk nets carry 60 um or more on M2 or M4:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - M2
     - M4
     - M5
     - M6
   * - ``trunk_core_clk_1_net`` (top)
     - 2 buffers
     - 10.3 um
     - 117.3 um
     - 8.4 um
     - 128.0 um
   * - ``trunk_core_clk_2_net`` (west)
     - lanes 0 to 3
     - 97.5 um
     - 90.4 um
     - 0.6 um
     - 0
   * - ``trunk_core_clk_3_net`` (east)
     - lanes 4 to 7
     - 62.6 um
     - 0.5 um
     - 1.0 um
     - 124.8 um
   * - ``trunk_ring_clk_4_net`` (top)
     - 2 buffers
     - 9.3 um
     - 3.1 um
     - 11.0 um
     - 231.3 um
   * - ``trunk_ring_clk_5_net`` (west)
     - lanes 0 to 3
     - 0
     - 0
     - 0.7 um
     - 187.9 um
   * - ``trunk_ring_clk_6_net`` (east)
     - lanes 4 to 7
     - 62.6 um
     - 1.0 um
     - 1.2 um
     - 124.5 um
   * - ``trunk_clk_7_net`` (top)
     - 2 buffers
     - 20.0 um
     - 1.9 um
     - 5.3 um
     - 124.6 um
   * - ``trunk_clk_8_net``, ``trunk_clk_9_net``
     - 4 SRAMs each
     - 0
     - 77.6 um
     - 0.6 um
     - 0

The root nets (``core_clk``, ``ring_clk``, ``scan_clk`` from their ports) are
8.6 to 10.9 um of M5, and the tree builder's upper nets (``clknet_0_*``) run on
M6 and M5 with a few um at their pins. The detailed router follows the global
router's guides here: the guide lengths in ``route.guide`` match the table
within the pin stacks.

The layers come from the global router, for two reasons. First, the router
gives the clock layer range only to a clock net none of whose pins is a
register clock pin in Liberty, and both the lane's timing model and the SRAM
model have their clock pins as register clocks (``is_register_clock`` is true
for ``core_clk``, ``ring_clk``, ``seg_clk`` and ``scan_clk`` of ``scpa_lane``
and ``clk`` of ``fakeram7_64x28``). The six leaf nets of the trunks are
therefore routed as signals on M2 to M7. Second, the three top nets are given
M5 to M7, and the first pattern route keeps them there (run ``g3_noiter``
stops after it: ``trunk_core_clk_1_net`` 257.6 um of M6 guides and nothing
below M5 outside its pin stacks). That first route leaves 2,231 units of
overflow, 2,220 of them on M6 in the band, and the overflow rounds that
follow reroute the top nets off their range onto M4 and M2. The pin layers
play no part beyond the stacks (the lane pins are on M5, the SRAM pins on M4),
and the trunk nets carry no non-default rule.

The layer range itself is set correctly. The platform script sets it at
floorplan and the database keeps it (clock layers 5 to 7 in ``4_cts.odb``).
``set_routing_layers -clock M5-M7`` before global route gives guides identical
to the release run's (``g1_clock_layers``), and ``-clock M6-M7``
(``g2_m6m7``) only moves the root nets and the tree builder's nets up,
while ``trunk_core_clk_1_net`` keeps 65 um of M2 and 62 um of M4. Taking M2
and M4 out of the trunk rows with a region adjustment (``g5_band_m2m4``) made
the router restart its overflow rounds three times and drop the clock roots'
non-default rules (``GRT-0273``), and the run was stopped. Setting the
platform's layer adjustment again (``set_global_routing_layer_adjustment
M2-M7 0.25``, ``g6_adj25``) changed neither the resources nor the result.

Fix
~~~

The fix takes the trunks out of the global router's hands. A hook after global
route (``flow/top/clock_guides.tcl`` as ``POST_GLOBAL_ROUTE_TCL``) replaces the
guides of every ``trunk_*_net`` with an M6 guide three gcells tall along the
buffer row, from the westmost to the eastmost pin, an M5 guide from each pin
to that row, and a stack from each pin's layer to M5 one gcell either side of
the pin. Along the trunk rows the other nets' M6 guides fill 3 to 4 of the
about 8 tracks in a gcell on average, and 7 or more in 3 to 13 of the 879
gcells of a row, so the trunks fit. The global route itself is unchanged, so
its overflow stays at 0 and its wire length at 241,857 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``grt_base``)
     - Trunk guides (``grt_fix``)
   * - Global route overflow, wire length
     - 0, 241,857 um
     - 0, 241,857 um
   * - Trunk guides on M2, M3 and M4 (past the pin stacks)
     - 264.5, 22.7 and 371.1 um
     - 0
   * - Routed trunk wire on M2 and M4
     - 631.7 um
     - 6.6 um
   * - Routed trunk wire on M5 to M7
     - 952.7 um
     - 1,622.4 um
   * - Routed trunk wire, all layers
     - 1,614.0 um
     - 1,630.3 um
   * - Detailed route violations after each round
     - 6,203, 656, 393, 8, 1, 0
     - 6,366, 631, 385, 9, 3, 3, 0
   * - Routed wire, vias
     - 200,274 um, 261,272
     - 200,340 um, 261,809
   * - ``ring_clk`` trunk, west and east leg wire at SS
     - 40.6 and 25.1 ps
     - 36.1 and 33.1 ps
   * - Lane ``ring_clk`` pins at SS
     - 170.5 to 202.0 ps
     - 182.2 to 198.4 ps
   * - Lane ``core_clk`` pins of lanes 0, 3, 4 and 7 at SS
     - 200.5 to 238.8 ps
     - 210.8 to 216.2 ps

The release column's routed figures are the release's own ``6_final.odb`` and
routing log (8 threads). The global route of ``grt_base`` on the committed
flow gives guides identical to the release run's for every net, and
``grt_fix`` routes those guides with the trunks' replaced (3 threads).
Its timing was read on ``5_2_route.odb`` with an extraction made as sign-off
makes its SS one (the same rules and via resistances), against sign-off's SS
extraction of the release, so the two columns differ in fill and in the run
that extracted them. The trunk nets end with at most 2.4 um of M4 at the SRAM
pins and 0.9 um of M2, and the router needed one more round to reach 0.

Ring trunk west leg
-------------------

The stages of the ``ring_clk`` trunk were read at SS from ``6_final.odb`` and
sign-off's SS extraction of the release (OpenSTA, functional mode):

.. code-block:: text

   _43059_/Y (ring_clk mux)       52.6 ps   slew  76.6 ps
   trunk_ring_clk_4/Y (top)       92.8 ps   slew  42.0 ps   x 243.4 um
   trunk_ring_clk_5/A (west)     133.4 ps   slew 126.9 ps   x 117.2 um
   trunk_ring_clk_6/A (east)     117.9 ps   slew  88.9 ps   x 360.8 um
   trunk_ring_clk_5/Y            177.8 ps
   trunk_ring_clk_6/Y            158.0 ps
   lane ring_clk pins, 0 to 3    190.9 to 202.0 ps
   lane ring_clk pins, 4 to 7    170.5 to 190.8 ps

The west leg of ``trunk_ring_clk_4_net`` takes 40.6 ps against 25.1 ps east,
and its slower edge adds 4.3 ps in ``trunk_ring_clk_5``. The two leaf buffers
see the same load (52.8 fF each, four lane pins of 4.62 fF), so the loads play
no part. The difference lies in the wire. From the extracted network the
driver-to-pin resistance is 2,405 ohm west and 1,655 ohm east, and the Elmore
delay 27.1 ps and 18.4 ps. Split at the driver, the routed net is:

.. code-block:: text

   west  M6 115.1 um, M5 9.7 um, M4 3.0 um, M2 8.7 um   36 via cuts
   east  M6 116.2 um, M5 1.4 um, M2 0.5 um               13 via cuts

Two causes add up. The west leg leaves the trunk row at x 176 um, jogs 4.4 um
north on M5 to y 68.5 um, runs 37 um there hopping between M6, M4 and an 8.8
um M2 detour with about 23 more via cuts, and drops back at x 139 um. This is
the overflow rounds' reroute of the previous section. At the east leg's 14.1
ohm/um a clean west leg would have 1,780 ohm, so the detour accounts for about
625 of the 750 ohm. The rest is length: ``build_trunk`` puts each buffer at
its pins' mean x, but the legalizer left ``trunk_ring_clk_6`` 7 um west of the
mean of lanes 4 to 7 (360.8 against 367.7 um), so the east leg is 8.9 um
shorter. With the trunk guides of the previous section both legs run on the
trunk row. In ``grt_fix`` each leg of ``trunk_ring_clk_4_net`` is a
single M6 run with one via stack at each end (1,670 and 1,549 ohm), and the
west leg is 3.0 ps slower, which is the length difference. The east leg is
8.0 ps slower than in the release, most likely because the top buffer now
drives the west leg's capacitance through less resistance.

The east leaf has its own defect: 62.6 um of ``trunk_ring_clk_6_net`` is on
M2, where lane 4's pin sees 2,397 ohm against 1,259 ohm for lane 0 at a similar
distance on the west leaf, so lane 4 (190.8 ps) is the east side's latest pin.

Non-default rule faults
-----------------------

The rule is the tree builder's. ``clock_tree_synthesis`` creates one rule per
tree, ``CTS_NDR_0`` to ``CTS_NDR_43``, each with the default width and twice
the default spacing on every layer (36 nm on M1 to M3 against the LEF's
18 nm), and applies it to each tree's root nets: the 44 gated roots
(``bus.g_lane[*].*_gate.gated_clk``, ``mapper.g_lane_word[*]...``, ``scan_clk``
and so on) and their ``clknet_0_*`` nets. Nets made later by inserting delay cells on
such a net (``delaynet_*``, ``clock_delay_net_*``) keep the rule, so 99 nets
carry one. The trunk nets carry none.

A detailed route of one net on the released ``6_final.odb`` (run ``one3``,
the ECO's way of reading the top) ends its first round with exactly the 244
faults, all ``Metal Spacing``, 62 on M1 and 182 on M2. Each of them has one
shape of a net with a ``CTS_NDR`` rule, and every one lies on or within 0.1 um
of a pin of that net:

.. list-table::
   :header-rows: 1

   * - Pin of the rule's net
     - M1
     - M2
   * - BUFx24 input (root buffers)
     - 35
     - 102
   * - BUFx24 output
     - 5
     - 44
   * - ICGx4 gated clock output
     - 15
     - 28
   * - BUFx8, BUFx2 and AND2x2 pins
     - 7
     - 8

The other shape is a VDD or VSS rail in 178 faults, the cell's own geometry in
16 and a neighbouring signal wire on M2 in 47 (with 3 on the net itself). The
rule asks for 36 nm on M1 and M2, where the cells' pins and the rails are
drawn at the LEF's 18 nm, so it cannot hold at a pin or at the via and M2
landing that reach it. The flow's router ended at 0 with the same shapes, and
``drt::check_drc`` on the same database (run ``drc_final``) reports none of
them either: its 282 markers are the end-of-line, corner and spacing markers at
its own tile edges that sign-off leaves out, and none has a rule's net. Only the
router's reading of a routed database for a new route applies the rule to the
pin access shapes of nets it does not route. Why it does so was not traced in
the router.

The rule is therefore a routing preference of the tree builder for the root
nets away from their pins, not a rule of the layout. It is in neither the
technology LEF nor the kit's deck, so sign-off's routing check (the router's
checker with the technology LEF's rules) and its DRC deck are the bar, and both
pass the release. The ECO script is right to count these faults apart. A
cleaner ECO run could clear the rule (``setNonDefaultRule``) on the nets it
does not reroute before its router run; that was not tried.

What was not checked
--------------------

The trunk guides were carried through global and detailed route only. Fill,
the finish stage, sign-off (timing, the kit's DRC deck, LVS, power and IR),
``check_clock_schedule.py`` and the lane registers' ring insertion were not
run on that layout, and the FF corner was not read. The hook ran from a proc
on the global-route result of ``grt_base`` (``apply_guides``), as
the flow step sources it. The step itself stopped on the hook's first version
(``can't read "::grid_x"``), and the fixed hook was not run inside the step
again. The runs used the flow of commit 0f9d736, before the lanes'
``scan_clk`` pins got a trunk of their own, and the hook, which takes up every
``trunk_*_net``, was not tried on that trunk. The global router's rule (a clock
net with a register clock pin among its pins is a leaf) was read from
OpenROAD's source and matches the Liberty properties and the guides, but was
not traced in the router. The detailed route of ``grt_fix`` used three
threads and the release eight, and the thread count alone can change the
router's rounds.

Runs
----

Each run worked in its own folder of the scratch build area for this record,
on copies of the release databases and the committed flow, with the release
lane's views.

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
   * - ``g0_release``
     - ``pin_access`` and ``global_route`` with the flow's arguments on the
       release ``4_cts.odb`` (the pin access kept in ``4_cts_pa.odb`` for
       the next five)
   * - ``g1_clock_layers``, ``g2_m6m7``
     - the same after ``set_routing_layers -clock M5-M7`` and ``M6-M7``
   * - ``g3_noiter``
     - the same with ``-congestion_iterations 0``
   * - ``g5_band_m2m4``
     - M2 and M4 taken out of the trunk rows by region adjustment, stopped
   * - ``g6_adj25``
     - ``set_global_routing_layer_adjustment M2-M7 0.25``
   * - ``grt_base``
     - ORFS ``do-5_1_grt`` on the release ``4_cts.odb`` (2 threads)
   * - ``apply_guides``, ``grt_fix``
     - the trunk guide hook on ``grt_base``'s result, then ``do-5_2_route``
       (3 threads)
   * - ``sta_ring``, ``sta_ring_fix``
     - OpenSTA at SS: ``6_final.odb`` with sign-off's ``SS.spef``, and
       ``grt_fix``'s ``5_2_route.odb`` with its own extraction
   * - ``drc_final``
     - ``drt::check_drc`` on ``6_final.odb`` (1 thread)
   * - ``one``, ``one3``
     - ``detailed_route -droute_end_iter 1`` on ``6_final.odb`` with the wires
       of ``_00000_`` removed and every other net's guides cleared, as the
       ECO's router run (1 and 3 threads; ``one`` was stopped in its second
       round)
