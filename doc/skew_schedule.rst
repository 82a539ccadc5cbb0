Skew schedule
=============

Saltator-SCPA clocks some register groups and macros early or late on
purpose. This guide gives each group its offset from its domain's reference,
its target latency at SS (0.63 V, 100 C) and the reason. The flow and the
latency check read the same figures from ``constraints/scpa_lane_skew.csv``
and ``constraints/scpa_top_skew.csv``.

Latency is the arrival of the rising clock edge at a register's clock pin,
counted from the clock's pin on the die edge, with propagated clocks at SS. A
group's latency is the mean over its registers. The lane's targets are the
latencies of its first routed build (run ``lane-final-2``), rounded to 5 ps,
and hold every later build and each lane copy in the top to them, so a group
that moves more than 25 ps is a miss.

Limits
------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - Group latency against its target
     - within 25 ps
   * - Insertion delay
     - 350 ps per domain, 600 ps for ``core_clk`` to the lane FIFO write
       registers
   * - Skew beyond the schedule, the spread of each register's latency less
       its group's target
     - 80 ps per domain, 100 ps for ``core_clk`` across lanes

Lane
----

Latencies count from the lane's own clock pins.

.. list-table::
   :header-rows: 1

   * - Domain
     - Group
     - Offset
     - Target
     - Reason
   * - ``core_clk``
     - every register, the FIFO write side (reference)
     - 0
     - 190 ps
     - The top clocks the lane's ``core_clk`` pin so that these registers
       sit 100 ps after the top's registers.
   * - ``seg_clk``
     - pipeline: FIFO read side, pool decoder, rotators, repair mask
       (reference)
     - 0
     - 295 ps
     - One buffer at the root pads the pipeline, so that the cell-word
       registers can lead it.
   * - ``seg_clk``
     - cell-word output registers (``encoder.cell_word``)
     - -60 ps
     - 235 ps
     - The 450 ps output budget counts from the ``seg_clk`` pin, and these
       registers' latency is paid from it. Their clock gate sits on the root
       net of the tree, which is as early as the 640-register branch can be.
   * - ``ring_clk``
     - every register
     - 0
     - 190 ps
     -

Top
---

The top is timed flat, with every lane, so its latencies count from the top's
own clock pins through each lane. The reference targets are the mean
latencies of the routed top (run ``top-final-12``), extracted at SS and
rounded to 5 ps, and each other group's target is its reference plus its
offset. The top's tree stage reads the offsets of its macro pins from
``constraints/scpa_top_tree_skew.csv``. There, each lane's ``core_clk`` pin is
offset by the lane FIFO's +100 ps less the lane's own 190 ps, and each lane's
``ring_clk`` pin by +30 ps, the delay of the ring trunk itself.

.. list-table::
   :header-rows: 1

   * - Domain
     - Group
     - Offset
     - Target
     - Reason
   * - ``core_clk``
     - top registers, lane-bus stages included (reference)
     - 0
     - 365 ps
     -
   * - ``core_clk``
     - SRAM clock pins
     - -80 ps
     - 285 ps
     - The read, its wire and the parity swap fill the stage into the
       interpolator, so the read starts early. The SRAM inputs' 50 ps hold
       is then met with fewer buffers.
   * - ``core_clk``
     - lane FIFO write registers, every lane
     - +100 ps
     - 465 ps, at most 600 ps
     - The last lane-bus hop spans up to a quarter of the strip. The lane
       pays the hold of its inputs with delay cells, because the band has
       no room for them.
   * - ``seg_clk_0`` to ``seg_clk_7``
     - lane pipeline and cell-word registers
     - 0 and -60 ps
     - 295 ps and 235 ps
     - As in the lane, because each ``seg_clk[k]`` port meets lane k's pin
       without a buffer.
   * - ``ring_clk``
     - top ring registers (reference)
     - 0
     - 190 ps
     -
   * - ``ring_clk``
     - lane ring registers
     - +190 ps
     - 380 ps
     - The ring trunk is left unpadded. The links have 4.5 ns of budget on
       each side of a 10 ns period, so the offset costs them nothing.

The registers that drive lane 0's ring inputs hang on the ring trunk beside
lane 0, so they launch with lane 0's ``ring_clk`` pin.

On the routed top (run ``top-final-13``) the latest top register is at
403.6 ps and the latest lane ring register at 417.1 ps, against the 350 ps
insertion limit. The top's
tree has a root mux, four buffer levels along the strip, the tree builder's
delay buffers, a clock gate and two levels below it, and the lane adds 190 ps
of its own to the ring (run record "Top clock tree trials").
