Skew schedule
=============

Saltator-SCPA clocks some register groups and macros early or late on
purpose. This guide gives each domain its reference latency and each group
its offset from that reference, with the stage that sets it. The flow and
the latency check read the same figures from ``constraints/scpa_lane_skew.csv``
and ``constraints/scpa_top_skew.csv``, and the top's tree stage reads the
offsets of the lanes' and SRAMs' clock pins from
``constraints/scpa_top_tree_skew.csv``.

Latency is the arrival of the rising clock edge at a register's clock pin,
counted from the clock's pin on the die edge, with propagated clocks at SS
(0.63 V, 100 C). A group's latency is the mean over its registers. A group
more than 25 ps from its target is a miss.

Limits
------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - Group latency against its target
     - within 25 ps
   * - Insertion delay, the latest register of a domain
     - 350 ps per domain, 600 ps for ``core_clk`` to the lane FIFO write
       registers
   * - Skew beyond the schedule, the spread of each register's latency less
       its group's target
     - 80 ps per domain, 100 ps for ``core_clk`` across lanes

How the trees are built
-----------------------

Each domain's reference group is built first, as short as the tree builder
makes it with SLVT buffers, SLVT clock gates and SLVT root gates. The
reference targets below are those trees' latencies, chosen so that the
latest register of each domain stays within 350 ps with the tree's own
spread of about 30 ps. Every other group is then delayed to its offset with
``BUFx2_ASAP7_75t_R`` cells, about 30 ps each. A group that comes out later
than its offset is left there, because delaying the reference after it
raises the whole domain.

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
     - 170 ps
     - The FIFO entries and the Gray write pointer.
   * - ``seg_clk``
     - pipeline: FIFO read side with both synchronizers, pool decoder,
       rotators, repair mask (reference)
     - 0
     - 245 ps
     - The read window of the FIFO counts from the synchronizers' clock,
       so this latency enters the window's budget (specification, FIFO
       crossing).
   * - ``seg_clk``
     - cell-word output registers (``encoder.cell_word``)
     - -35 ps
     - 210 ps
     - The 450 ps output budget counts from the ``seg_clk`` pin, and these
       registers' latency is paid from it. Their clock gate sits on the root
       net, which is as early as the 640-register branch can be.
   * - ``ring_clk``
     - every register (reference)
     - 0
     - 180 ps
     - The ring node, the repair mask registers and their four clock gates.

Top
---

The top is timed flat, with every lane, so its latencies count from the top's
own clock pins through each lane.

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
     - 310 ps
     - A root mux, three trunk levels along the strip, a clock gate and
       up to three levels below it.
   * - ``core_clk``
     - SRAM clock pins
     - -80 ps
     - 230 ps
     - The read (218 ps, 240 ps derated), its wire and the parity swap fill
       the stage into the interpolator's first register, so the read starts
       early. The SRAM inputs' 50 ps hold is then met with fewer buffers.
   * - ``core_clk``
     - lane FIFO write registers, every lane
     - +80 ps
     - 390 ps, at most 600 ps
     - The last lane-bus hop spans up to a quarter of the strip. Each lane's
       ``core_clk`` pin sits 90 ps before the top's registers, and the lane
       adds its own 170 ps. The lane pays the hold of its inputs with delay
       cells, because the band has no room for them.
   * - ``seg_clk_0`` to ``seg_clk_7``
     - lane pipeline and cell-word registers
     - 0 and -35 ps
     - 245 ps and 210 ps
     - As in the lane, because each ``seg_clk[k]`` port meets lane k's pin
       through a stub without a buffer.
   * - ``ring_clk``
     - top ring registers (reference)
     - 0
     - 175 ps
     -
   * - ``ring_clk``
     - lane ring registers
     - +200 ps
     - 375 ps
     - The ring trunk's own delay (20 ps after the top's ring registers at
       the lanes' pins) plus the lane's 180 ps. The links have 4.5 ns of
       budget on each side of a 10 ns period, so the offset costs them
       nothing. This target is over the 350 ps insertion limit: the trunk
       and the lane's tree are already built of the fastest cells, so the
       miss stays listed in ``signoff/pending``.

The registers that drive lane 0's ring inputs hang on the ring trunk beside
lane 0, so they launch with lane 0's ``ring_clk`` pin.

In shift mode every tree carries ``scan_clk``. The port budgets then count
from the mean arrival at the top's registers, which the core tree sets. The
top's tree stage therefore puts delay cells between the ``scan_clk`` gate and
the ring tree's mux, and ahead of each lane's ``scan_clk`` pin, one for every
30 ps that those trees are shorter than the core tree, so that their port
registers launch with the top's.
