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
reference targets below are those trees' latencies on the routed layout,
which come out 20 to 30 ps under the tree stage's estimate from placement. Every other group is then delayed to its offset with
``BUFx2_ASAP7_75t_R`` cells, about 30 ps each. A group that comes out later
than its offset is left there, because delaying the reference after it
raises the whole domain.

The tree builder pads shallow gated branches with balancing buffers, about
25 ps each, to its estimate of the deepest branch. Before the offsets are
applied, the top's tree stage takes a balancing buffer out where every
register below it lies more than 10 ps above the reference group's mean,
and none would fall more than 25 ps under it. On the routed top this
brought the latest top register from 374.1 ps to 331.7 ps (``top-final-18``).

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
     - 165 ps
     - The shortest tree that the stage builds: ``ICGx4`` SLVT gates on
       the root buffer's net, each driving its subtree. In shift mode the
       lanes' ``seg_clk`` registers take ``scan_clk`` after the top's trunk
       (136 to 157 ps to the lane pins), and 350 ps less the trunk leaves
       them about 190 ps. The read window of the FIFO counts from the
       synchronizers' clock and keeps its margin at both edges
       (specification, FIFO crossing).
   * - ``seg_clk``
     - cell-word output registers (``encoder.cell_word``)
     - 0
     - 165 ps
     - The 450 ps output budget counts from the ``seg_clk`` pin and keeps
       over 100 ps at the pipeline's latency, so these registers need not
       lead it. An earlier offset put their gate on the mux's own net,
       where it delayed the pipeline by 15 ps.
   * - ``ring_clk``
     - every register (reference)
     - 0
     - 170 ps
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
     - 300 ps
     - A root mux, three trunk levels along the strip, a clock gate and
       up to three levels below it, with the late balancing buffers taken
       out.
   * - ``core_clk``
     - SRAM clock pins
     - -80 ps
     - 220 ps
     - The read (218 ps, 240 ps derated), its wire and the parity swap fill
       the stage into the interpolator's first register, so the read starts
       early. The SRAM inputs' 50 ps hold is then met with fewer buffers.
       The tree stage aims the pins 55 ps before the top registers, because
       their trunk routes about 25 ps faster than its estimate from
       placement (234.4 to 208.0 ps in release 1.2, 199.6 to 174.1 ps in
       the first builds of release 1.3).
   * - ``core_clk``
     - lane FIFO write registers, every lane
     - +80 ps
     - 380 ps, at most 600 ps
     - The last lane-bus hop spans up to a quarter of the strip. Each lane's
       ``core_clk`` pin sits about 85 ps before the top's registers, and the
       lane adds its own 165 ps at the top. The tree stage aims the pins
       75 ps before the top registers, because their trunk routes about
       10 ps faster than its estimate from placement (101 ps before them
       estimated, 111 ps routed, in release 1.5's first build). The lane
       pays the hold of its inputs with delay cells, because the band has
       no room for them.
   * - ``seg_clk_0`` to ``seg_clk_7``
     - lane pipeline and cell-word registers
     - 0 and 0
     - 165 ps and 165 ps
     - As in the lane, because each ``seg_clk[k]`` port meets lane k's pin
       through a stub without a buffer.
   * - ``ring_clk``
     - top ring registers (reference)
     - 0
     - 195 ps
     -
   * - ``ring_clk``
     - ring source registers (``ring_node.entry_data``, ``entry_valid``)
     - +45 ps
     - 240 ps
     - The nine registers that drive lane 0's ring inputs sit beside lane 0,
       about 110 um west of the ring register tree, and reach it through a
       repeater and a buffer of their own. Lane 0's ring registers capture
       their data about 60 ps after them (``top-final-24``), which the link's 4.5 ns of budget
       covers, and their data nets need fewer hold buffers than at the top's
       mean.
   * - ``ring_clk``
     - lane ring registers
     - +125 ps
     - 320 ps
     - The lanes' ``ring_clk`` pins are scheduled 15 ps before the top's
       ring registers' mean, as early as their own root mux and trunk make
       them, and the lane's own tree adds about 135 ps behind a trunk buffer
       (170 ps behind the slower input of its own sign-off). The links have
       4.5 ns of budget on each side of a 10 ns period, so the offset costs
       them nothing. At +145 ps the latest lane ring register reached
       356.2 ps, over the 350 ps limit (``top-final-21``).

The registers that drive lane 0's ring inputs hang on the ring register tree
through a repeater beside the nearest leaf buffer, fed from the net above
that leaf, and a buffer at their centre. The repeater's net drives that buffer
alone, so the global router gives it the clock layers.

In shift mode every tree carries ``scan_clk``, and no chain crosses between
trees. The shift-mode port budgets count from the mean arrival of
``scan_clk`` at the registers, which the core registers set at the top. The
top's tree stage reads the offsets of the other trees from the core
registers in shift mode (level ``scpa_top_shift`` of
``constraints/scpa_top_tree_skew.csv``) and puts one ``BUFx2_ASAP7_75t_R``
for every 30 ps that a tree leads its offset ahead of that tree's
``scan_clk`` input.

.. list-table::
   :header-rows: 1

   * - Shift-mode group
     - Offset from the top's core registers
     - Reason
   * - Top ``core_clk`` registers
     - 0 (reference)
     -
   * - Top ``ring_clk`` registers
     - -55 ps
     - No shift path needs the ring tree later. Its chain ends at
       ``scan_out[3]``, and its outputs and that port take their shift
       hold in the data path. One cell stands under the port ahead of the
       ring mux, whose 36 um input wire on the port's net put the core
       registers 12 ps later (``top-cts-22c``, ``top13-ring0``). Three cells
       to the core registers' latency took the ring registers to 378.3 ps
       in release 1.2.
   * - Lanes' ``scan_clk`` pins
     - -165 ps
     - The lanes' cell-word registers, 165 ps behind the pin, then meet the
       core registers, since the cell words' shift budget counts from the
       same mean. The trunk reaches the pins later than that, so no cell
       is put ahead of them.

Lane bus budget
---------------

The lane bus leaves the top's last bus stage, whose registers sit at the
reference latency, and is captured by the lanes' FIFO write registers
80 ps later. The top's share is 550 ps from its registers' edge to the
lane pin, for clock to output and the last hop, and its earliest change
comes no sooner than 30 ps after that edge. The lane's input delays on
``lane_valid`` and ``lane_data`` count from its FIFO registers' own edge,
so they are the top's figures less the 80 ps offset: 470 ps late and
-50 ps early. The lane pays the early change with delay cells, because the
band has no room for them. The top's clock to output alone is about 50 ps,
so the early share leaves the lane some 20 ps of hold to spare, which its
sign-off port budget asks for. Flat timing checks the whole path through
every lane.

Achieved
--------

Release 1.5
~~~~~~~~~~~

The latencies below are the routed layouts' at SS with sign-off's
extracted parasitics, from ``check_clock_schedule.py`` in the sign-off run
of release 1.5's second top build (commit fa59dee, ``signoff-top-29``), on
``lane-final-17`` (the lane alone) and ``top-final-35`` (the top, timed
flat through every lane).

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Target
     - Mean
     - Latest
   * - lane
     - ``core_clk`` FIFO write side
     - 170 ps
     - 167.8 ps
     - 170.6 ps
   * - lane
     - ``seg_clk`` pipeline
     - 165 ps
     - 172.0 ps
     - 181.4 ps
   * - lane
     - ``seg_clk`` cell-word registers
     - 165 ps
     - 178.3 ps
     - 183.5 ps
   * - lane
     - ``ring_clk``
     - 170 ps
     - 170.3 ps
     - 179.1 ps
   * - top
     - ``core_clk`` top registers
     - 300 ps
     - 285.1 ps
     - 315.4 ps
   * - top
     - ``core_clk`` SRAM clock pins
     - 220 ps
     - 218.3 ps
     - 225.1 ps
   * - top
     - ``core_clk`` lane FIFO write registers
     - 380 ps
     - 377.3 ps
     - 386.7 ps
   * - top
     - ``seg_clk_k`` pipeline, every lane
     - 165 ps
     - 158.9 ps
     - 168.4 ps
   * - top
     - ``seg_clk_k`` cell-word registers, every lane
     - 165 ps
     - 165.3 ps
     - 170.4 ps
   * - top
     - ``ring_clk`` top ring registers
     - 195 ps
     - 176.7 ps
     - 187.1 ps
   * - top
     - ``ring_clk`` ring source registers
     - 240 ps
     - 227.9 ps
     - 228.3 ps
   * - top
     - ``ring_clk`` lane ring registers
     - 320 ps
     - 312.9 ps
     - 323.4 ps

Every group lies within 25 ps of its target and every domain within its
insertion limit, ``scan_clk`` included. ``core_clk`` spreads 55.8 ps
beyond the schedule against 80 ps, its FIFO write registers 17.8 ps across
lanes against 100 ps, ``seg_clk_k`` 42.6 ps and ``ring_clk`` 31.9 ps. In
shift mode ``scan_clk`` reaches the lane alone within 192.7, 198.7 and
190.0 ps on its ``core_clk``, ``seg_clk`` and ``ring_clk`` trees, and at
the top the lanes' registers at up to 323.3, 329.3 and 320.5 ps and the
top's ``core_clk`` and ``ring_clk`` registers at up to 323.7 and
316.9 ps.

Release 1.3
~~~~~~~~~~~

The latencies below are the routed layouts' at SS with sign-off's
extracted parasitics, from ``check_clock_schedule.py`` in the ``make
signoff`` run of release 1.3, commit 1bf64c5, on ``lane-final-14`` (the lane
alone) and ``top-final-32`` (the top, timed flat through every lane).

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Target
     - Mean
     - Latest
   * - lane
     - ``core_clk`` FIFO write side
     - 170 ps
     - 167.0 ps
     - 171.1 ps
   * - lane
     - ``seg_clk`` pipeline
     - 165 ps
     - 171.9 ps
     - 181.3 ps
   * - lane
     - ``seg_clk`` cell-word registers
     - 165 ps
     - 178.8 ps
     - 184.0 ps
   * - lane
     - ``ring_clk``
     - 170 ps
     - 164.0 ps
     - 174.2 ps
   * - top
     - ``core_clk`` top registers
     - 300 ps
     - 287.3 ps
     - 319.8 ps
   * - top
     - ``core_clk`` SRAM clock pins
     - 220 ps
     - 207.1 ps
     - 213.5 ps
   * - top
     - ``core_clk`` lane FIFO write registers
     - 380 ps
     - 358.6 ps
     - 367.0 ps
   * - top
     - ``seg_clk_k`` pipeline, every lane
     - 165 ps
     - 159.4 ps
     - 168.8 ps
   * - top
     - ``seg_clk_k`` cell-word registers, every lane
     - 165 ps
     - 166.3 ps
     - 171.4 ps
   * - top
     - ``ring_clk`` top ring registers
     - 195 ps
     - 185.5 ps
     - 198.3 ps
   * - top
     - ``ring_clk`` ring source registers
     - 240 ps
     - 235.2 ps
     - 238.9 ps
   * - top
     - ``ring_clk`` lane ring registers
     - 320 ps
     - 304.9 ps
     - 316.7 ps

Every group lies within 25 ps of its target and every domain within its
insertion limit, ``scan_clk`` included. ``core_clk`` spreads 69.6 ps beyond the schedule against 80 ps, its FIFO
write registers 15.7 ps across lanes against 100 ps, ``seg_clk_k`` 43.0 ps
and ``ring_clk`` 27.1 ps. In shift mode ``scan_clk`` reaches the lane alone
within 193.3, 199.7 and 191.5 ps on its ``core_clk``, ``seg_clk`` and
``ring_clk`` trees, and at the top the lanes' registers at up to 318.9, 325.3
and 317.1 ps and the top's ``core_clk`` and ``ring_clk`` registers at up to
336.4 and 304.6 ps.

Release 1.2
~~~~~~~~~~~

The latencies below are the routed layouts' at SS with sign-off's
extracted parasitics, from ``check_clock_schedule.py`` in the ``make
signoff`` run of release 1.2, commit 856e8c6, on ``lane-final-9`` (the lane
alone) and ``top-final-27`` (the top, timed flat through every lane). The
targets are those of the schedule files above.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Target
     - Mean
     - Latest
   * - lane
     - ``core_clk`` FIFO write side
     - 170 ps
     - 167.0 ps
     - 171.2 ps
   * - lane
     - ``seg_clk`` pipeline
     - 220 ps
     - 229.3 ps
     - 238.7 ps
   * - lane
     - ``seg_clk`` cell-word registers
     - 185 ps
     - 197.9 ps
     - 204.0 ps
   * - lane
     - ``ring_clk``
     - 170 ps
     - 163.5 ps
     - 173.6 ps
   * - top
     - ``core_clk`` top registers
     - 300 ps
     - 296.8 ps
     - 341.7 ps
   * - top
     - ``core_clk`` SRAM clock pins
     - 220 ps
     - 208.0 ps
     - 217.9 ps
   * - top
     - ``core_clk`` lane FIFO write registers
     - 380 ps
     - 360.2 ps
     - 369.6 ps
   * - top
     - ``seg_clk_k`` pipeline, every lane
     - 220 ps
     - 216.3 ps
     - 225.7 ps
   * - top
     - ``seg_clk_k`` cell-word registers, every lane
     - 185 ps
     - 184.9 ps
     - 191.0 ps
   * - top
     - ``ring_clk`` top ring registers
     - 195 ps
     - 202.9 ps
     - 217.4 ps
   * - top
     - ``ring_clk`` ring source registers
     - 240 ps
     - 253.3 ps
     - 254.7 ps
   * - top
     - ``ring_clk`` lane ring registers
     - 320 ps
     - 314.7 ps
     - 332.1 ps

Every group lies within 25 ps of its target and every functional domain
within its insertion limit. ``core_clk`` spreads 69.8 ps beyond the
schedule against 80 ps, its FIFO write registers 17.7 ps across lanes
against 100 ps, and ``ring_clk`` 42.2 ps. The top registers' earliest
branch, 28 interpolator registers, has one delay cell ahead of its clock
gate (flow guide, "Clock trees"); the earliest top register then came at
271.9 ps. In shift mode ``scan_clk`` reaches the lane alone within 193.6,
253.9 and 190.8 ps on its ``core_clk``, ``seg_clk`` and ``ring_clk`` trees,
and at the top the lanes' registers at up to 326.4, 386.7 and 323.5 ps and
the top's ``core_clk`` and ``ring_clk`` registers at up to 363.9 and
378.3 ps; the rows above 350 ps are listed in ``signoff/pending``
(``scan_clk_insertion_top``).

Release 1.0
~~~~~~~~~~~

The latencies below are the routed layouts' at SS with extracted
parasitics, from ``check_clock_schedule.py`` on ``lane-final-8`` (the lane
alone) and ``top-final-19`` (the top, timed flat through every lane), both
built by ``make signoff`` from a clean checkout of commit b9e7fc2, the
release 1.0 run. Its schedule set the lane ring registers' target at
340 ps and had no ring source group.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Target
     - Mean
     - Latest
   * - lane
     - ``core_clk`` FIFO write side
     - 170 ps
     - 166.6 ps
     - 169.4 ps
   * - lane
     - ``seg_clk`` pipeline
     - 220 ps
     - 224.4 ps
     - 234.4 ps
   * - lane
     - ``seg_clk`` cell-word registers
     - 185 ps
     - 192.8 ps
     - 198.0 ps
   * - lane
     - ``ring_clk``
     - 170 ps
     - 165.6 ps
     - 174.7 ps
   * - top
     - ``core_clk`` top registers
     - 300 ps
     - 296.9 ps
     - 329.9 ps
   * - top
     - ``core_clk`` SRAM clock pins
     - 220 ps
     - 219.3 ps
     - 222.9 ps
   * - top
     - ``core_clk`` lane FIFO write registers
     - 380 ps
     - 355.5 ps
     - 370.8 ps
   * - top
     - ``seg_clk_k`` pipeline, every lane
     - 220 ps
     - 213.4 ps
     - 223.3 ps
   * - top
     - ``seg_clk_k`` cell-word registers, every lane
     - 185 ps
     - 181.7 ps
     - 186.9 ps
   * - top
     - ``ring_clk`` top ring registers
     - 195 ps
     - 181.1 ps
     - 190.4 ps
   * - top
     - ``ring_clk`` lane ring registers
     - 340 ps
     - 320.9 ps
     - 340.1 ps

Every group lies within 25 ps of its target and every functional domain
within its insertion limit (``scan_clk`` is given under Shift mode below).
``core_clk`` spreads 69.6 ps beyond the schedule against 80 ps, and its
FIFO write registers 30.4 ps across lanes against 100 ps.
The ring groups sit 14 and 19 ps under their targets since the ``ring_clk``
mux was moved beside its trunk (run record "Ring trunk"). The latest lane
ring register keeps 9.9 ps to the limit. The ring trunk's two legs still
differ by 15.5 ps, and the router lays parts of both leaves' wires on M2
where the band's M6 is full.

Shift mode
----------

In shift mode ``scan_clk`` runs down every functional tree from the clock
muxes at the tree roots. It is a domain of its own, so its insertion delay
is held to the specification's 350 ps on every tree. The 600 ps allowance
for the lane FIFO write registers is given for ``core_clk`` alone and does
not extend to ``scan_clk``, which reaches the same registers in shift mode.

``check_clock_schedule.py`` times each level a second time with the shift
constraints and groups the registers by the functional clock that reaches
each of them in functional mode. The latencies below are release 1.0's
(release 1.2's are under Achieved); they come from it on the release 1.0
layouts named under Achieved, with the netlists and SPEF of the sign-off
runs ``signoff-lane-9`` and ``signoff-top-8`` of the release build. The
right-hand column gives how much later ``scan_clk`` reaches the same
registers than their functional clock, which is the same for every
register of a tree because the two clocks share the whole tree below the
mux.

.. list-table::
   :header-rows: 1

   * - Level
     - Tree, registers
     - Mean
     - Latest
     - After the functional clock
   * - lane
     - ``core_clk``, FIFO write side (291)
     - 224.1 ps
     - 226.9 ps
     - 57.5 ps
   * - lane
     - ``seg_clk``, every register (1,709)
     - 263.1 ps
     - 284.9 ps
     - 50.5 ps
   * - lane
     - ``ring_clk``, every register (329)
     - 214.2 ps
     - 223.3 ps
     - 48.6 ps
   * - top
     - ``core_clk``, top registers (2,204)
     - 483.3 ps
     - 516.3 ps
     - 186.4 ps
   * - top
     - ``core_clk``, lane FIFO write registers (2,328)
     - 485.0 ps
     - 496.6 ps
     - 111.6 to 150.8 ps
   * - top
     - ``seg_clk``, lane registers (13,672)
     - 523.7 ps
     - 554.3 ps
     - 307.9 to 331.0 ps
   * - top
     - ``ring_clk``, top ring registers (127)
     - 467.0 ps
     - 476.3 ps
     - 285.9 ps
   * - top
     - ``ring_clk``, lane ring registers (2,632)
     - 475.0 ps
     - 493.0 ps
     - 138.7 to 173.2 ps

The lane meets the limit on every tree, with 65.1 ps to spare on the
``seg_clk`` tree. The top misses it on every tree, by 166.3 ps at its own
registers and by 204.3 ps at the lanes' ``seg_clk`` registers, so the top
is open on this item. The cause and the planned fix are given in the run
record "Scan clock insertion". Sign-off's own figures point the same way,
with a mean arrival of ``scan_clk`` at the top's port registers of 449.9 ps
at SS in shift mode against 276.3 ps for ``core_clk`` in functional mode
(``signoff-top-8``).
