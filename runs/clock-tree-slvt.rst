Clock trees in SLVT
===================

The routed top of run ``top-final-13`` had its latest register at 403.6 ps
and its latest lane ring register at 417.1 ps, against the 350 ps insertion
limit. The deepest branch ran from the root mux through four LVT buffer
levels, a clock gate and up to three levels below it, at about 30 to 35 ps a
stage. Each trial below rebuilt the tree on the placed trial top
``top_t1`` or lane ``lane_g`` (``make top-cts``, ``make lane-cts``), and the
latencies are the schedule's own means after the tree at SS, and a timing
session at SS with parasitics estimated from placement for the latest top
register.

.. list-table:: Top
   :header-rows: 1

   * - Trial
     - Change
     - Top registers, mean
     - Latest top register
     - Top ring registers
     - Lane ring pins
   * - V0
     - LVT trunk and clock buffers, ``ICGx4_ASAP7_75t_L``
     - 389.5 ps
     -
     - 203.6 ps
     - 230.9 ps
   * - V1
     - SLVT clock buffers, trunk and clock gates
     - 313.8 ps
     - 361.0 ps
     - 183.5 ps
     - 205.8 ps
   * - V2
     - V1 and SLVT root gates
     - 304.0 ps
     - 351.6 ps
     - 172.7 ps
     - 195.6 ps
   * - V3
     - V2 with sink clusters of 40 within 60 um
     - 304.2 ps
     - 351.6 ps
     - 172.7 ps
     - 195.6 ps
   * - V4
     - V2 with four pins a trunk buffer (``BUFx24``)
     - 303.9 ps
     -
     - 173.7 ps
     - 195.0 ps

The latest top registers are the swap registers behind their clock gates
and the mapper and lane-bus registers at the strip's ends. V2 and V4 are
committed. The ring trunk reaches the lanes' pins about 20 ps after the top's
ring registers, through the root mux and two buffers, and no trial moved it.

.. list-table:: Lane (``lane_g``)
   :header-rows: 1

   * - Trial
     - ``core_clk`` FIFO write
     - ``seg_clk`` pipeline
     - ``ring_clk``
   * - LVT
     - 194.4 ps
     - 313.5 ps
     - 205.4 ps
   * - SLVT
     - 170.6 ps
     - 279.9 ps
     - 178.1 ps

With the lane's ring tree at 178 ps and the trunk at 195 ps, the lanes' ring
registers stay about 25 ps over the limit. That miss is listed.

The schedule
------------

The first full top with these trees (``top_t3``) raised the top ring
registers from 174 ps to 470 ps and the top registers from 329 ps to
357 ps. The schedule measured every group from the group latest for its
offset. The lanes' ring pins, given no offset, came out 17 ps late, so the
schedule delayed the ring tree's root by eight cells to follow them. In the
core domain each delay cell for the SRAM pins overshot the 12 ps tolerance
and the schedule then delayed the reference:

.. code-block:: text

   skew schedule delay round 4: core_clk top_registers mean 317.7 ps, 2204 sinks, needs +21.4 ps
   skew schedule delay round 5: core_clk top_registers mean 356.8 ps, 2204 sinks, needs +0.0 ps

The schedule now measures every group from its domain's reference and
leaves a late group late, and the lanes' ring pins carry the trunk's own
20 ps as their offset.
