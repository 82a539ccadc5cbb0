Saltator-SCPA integration notes
===============================

Saltator-SCPA is a strip placed between the TX DFE to the north and the PA
array to the south. It takes two IQ samples per ``core_clk`` cycle from the
DFE and drives the on, sign and axis state of 1,024 unit cells, 128 for
each of the eight array segments. Lane k sits directly over segment k and
is clocked after its FIFO by that segment's own ``seg_clk[k]``. The ports,
the register ring and the register map are given in the Saltator-SCPA
interface guide.

Neighbours
----------

The north edge faces the TX DFE. It receives the samples
(``s_axis_tdata``, ``s_axis_tvalid``) and ``core_clk`` from the TX PLL
divider, the register ring and ``ring_clk`` from the control hub, the
three resets, and the test pins of the test controller, whose wires must
be brought to the same edge. The sample inputs have no TREADY. The block
takes a beat in every cycle, and a cycle with ``s_axis_tvalid`` low is a
pair of zero samples.

The south edge faces the PA array. Segment k sends ``seg_clk[k]`` into
lane k and receives ``cell_word_k[767:0]`` from it, so every segment
connects only to the lane directly above it.

Pin order
---------

The tables below give each pin's edge and order. The coordinates and
layers are in the pin report that the floorplan scripts generate. Buses
run in ascending bit order from west to east.

North edge
~~~~~~~~~~

The ring, clock and sample groups (2 to 4) are centred on the middle of
the edge, over the input registers, and the test pins lie west of them.
From west to east:

.. list-table::
   :header-rows: 1

   * - Order
     - Pins
     - Neighbour
   * - 1
     - ``scan_in[0]`` to ``scan_in[35]``, ``scan_out[0]`` to
       ``scan_out[35]``, ``scan_clk``, ``scan_en``, ``test_mode``
     - test controller
   * - 2
     - ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``, ``ring_in_data[0]``
       to ``ring_in_data[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to
       ``ring_out_data[7]``
     - control hub
   * - 3
     - ``seg_rst_n``, ``core_rst_n``, ``core_clk``
     - control hub, TX PLL divider
   * - 4
     - ``s_axis_tvalid``, ``s_axis_tdata[0]`` to ``s_axis_tdata[47]``
     - TX DFE

South edge
~~~~~~~~~~

The south pins of lane k lie within lane k's own width, which starts
0.576 um east of k x L / 8 from the die's west edge (L is the die length). They are on M3
and M5. Cell c of the lane (0 to 127) is cell c of segment k counted from
the west, and its six wires are adjacent.

.. list-table::
   :header-rows: 1

   * - Position, west to east
     - Pins
   * - cells 0 to 63
     - ``cell_word_k[0]`` to ``cell_word_k[383]``
   * - centre of the lane
     - ``seg_clk[k]``
   * - cells 64 to 127
     - ``cell_word_k[384]`` to ``cell_word_k[767]``

Within one cell c the six wires are, from west to east,
``cell_word_k[6c]`` to ``cell_word_k[6c+5]``. The first three carry the
state of sample 0 (least significant bit first) and the last three the
state of sample 1, which is the later in time. A state is 0 (off), 1 (+I),
2 (-I), 3 (+Q) or 4 (-Q).

Clocks
------

``core_clk`` and every ``seg_clk[k]`` have a period of 892.857 ps.
``seg_clk[k]`` may have any phase against ``core_clk`` and the other
segments, and may drift as given below. ``ring_clk`` runs at 10 ns,
asynchronous to the others, and ``scan_clk`` at 10 ns in shift mode only.
Every clock must run while a reset is asserted, because each domain's
reset acts on that domain's own clock edges.

Latency and phase drift
-----------------------

A sample reaches the cell-word pins 17 or 18 ``core_clk`` cycles after
the edge that captures it, in every lane, against a bound of 21. The count
ends at the first ``core_clk`` edge at or after the ``seg_clk[k]`` edge
that launches the cell word. A lane starts at 17 after every restart, and
keeps inside the window by comparing the fill of its FIFO at each read
edge with one absolute window common to every lane (specification, FIFO
crossing).

When the phase of ``seg_clk[k]`` drifts against ``core_clk``, lane k
slips. If ``seg_clk[k]`` gains on ``core_clk``, the lane stalls, and every
cell of the segment is off for one cycle. If it falls behind, the lane
drops one FIFO entry, so the segment misses two samples. Either slip sets
``SLIP`` in the lane's ``STATUS``, and the other lanes are unaffected.

A slip takes place only after a whole core cycle (892.857 ps) of
accumulated phase drift since the last slip in that lane, in either
direction. At start the lane is at the lower count, at an arbitrary point
inside it, so early drift (``seg_clk[k]`` gaining) of up to one cycle may
cause the first stall. Late drift needs between one and two cycles
(892.857 to 1,785.714 ps) before the first drop.

A steady frequency offset of 1 ppm between ``seg_clk[k]`` and
``core_clk`` accumulates one cycle of drift every 10^6 cycles, about one
slip every 893 us. You can read and clear ``SLIP`` over the ring to count
slips per lane. ``OVERFLOW`` is set only when ``seg_clk[k]`` stops while
``core_clk`` runs.

Resets and restart
------------------

The three resets are active low and asynchronous at the pins. Each must
be held low for at least 40 ns (four ``ring_clk`` periods). A shorter
pulse may act in some domains and not in others. At power-up, start every
clock, assert all three resets together, hold them for 40 ns and release
them in any order.

After any reset the top holds the lanes idle for 128 ``core_clk`` cycles
after it sees all three resets released, and every lane then restarts at
17 cycles with its cells off until its first sample and its repair mask
have arrived, which ``RUNNING`` in the lane's ``STATUS`` shows. Wait
three ``ring_clk`` cycles after ``ring_rst_n`` rises before the first ring
frame.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Kept
     - What you do afterwards
   * - ``core_rst_n``
     - ring registers, table contents
     - Read the top ``STATUS``, and reload the table if ``TABLE_LOST``
       is set.
   * - ``seg_rst_n``
     - ring registers, table contents
     - Nothing. Every lane copies its mask again and restarts.
   * - ``ring_rst_n``
     - table contents
     - Load every mask and set ``TX_ENABLE`` again. Reload the table too
       if the reset came during table loading, because the reset also
       clears ``TABLE_LOST``.

Programming
-----------

Frames are six bytes on consecutive ``ring_clk`` cycles. The table below
gives the frames used in bring-up. A lane frame returns to the control hub
with node field 9, and a read returns the register's value in bytes 2 to
5, least significant byte first.

.. list-table::
   :header-rows: 1

   * - Frame
     - Byte 0
     - Byte 1
     - Bytes 2 to 5
   * - Table node (i, j)
     - 0x20
     - 16i + j
     - corrected I in bits 13 to 0, Q in bits 27 to 14
   * - ``CTRL`` write
     - 0x10
     - 0x00
     - 1 sets ``TX_ENABLE``, 0 clears it
   * - Top ``STATUS`` read, clear
     - 0x00, 0x10
     - 0x01
     - any, or 1 in each sticky bit to clear
   * - Lane k ``MASK0`` to ``MASK3`` write
     - 0x11 + k
     - 0x00 to 0x03
     - 1 in each bit whose cell is held off
   * - Lane k ``STATUS`` read, clear
     - 0x01 + k, 0x11 + k
     - 0x04
     - any, or 1 in each sticky bit to clear

To bring the block up after reset:

1. Read ``ID`` (0x53435041) and check that ``CORE_IN_RESET`` is clear.
2. With ``TX_ENABLE`` clear, write all 256 table nodes. Frames may follow
   back to back, and the whole table takes about 15.4 us.
3. Write ``MASK0`` to ``MASK3`` of every lane.
4. Read the top ``STATUS``. ``TABLE_BUSY``, ``WRITE_DROPPED``,
   ``TABLE_OVERRUN`` and ``TABLE_LOST`` must be clear. Read every lane's
   ``STATUS``. ``MASK_CURRENT`` must be set and ``MASK_DROPPED`` clear.
5. Write 1 to ``CTRL``. Once the frame has returned, ``TX_ACTIVE`` reads 1
   and every lane shows ``ENABLE_SEEN`` and ``RUNNING``.

To change the table or a mask, clear ``TX_ENABLE`` first. Writes made while
it is set are dropped and flagged. Cells are off while the block does not
transmit.

If ``TABLE_LOST`` is set, the core was reset while the table was being
loaded, and some nodes were not written. The ring holds no copy of the
table. Wait until ``CORE_IN_RESET`` is clear, make sure ``TX_ENABLE`` is
clear, clear ``TABLE_LOST`` by writing 1 to it, load the whole table again
and repeat steps 4 and 5.

Scan
----

Every register is a scan flop, and each chain stays inside one clock tree
of one level. In shift mode you hold ``test_mode`` high, which selects
``scan_clk`` at every clock root, and shift with ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Clock tree
   * - 0, 1, 2
     - top
     - ``core_clk``
   * - 3
     - top
     - ``ring_clk``
   * - 4k + 4, 4k + 5
     - lane k
     - ``seg_clk[k]``
   * - 4k + 6
     - lane k
     - ``core_clk``
   * - 4k + 7
     - lane k
     - ``ring_clk``

Because the ASAP7 scan flop has only a QN output, the data is inverted
from flop to flop along a chain. The flow notes this when it stitches the
chains after placement, and its scan report gives each chain's length and
the polarity of its output against its input. Build the test patterns
from that report.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Reference
   * - ``s_axis_tdata``, ``s_axis_tvalid``
     - 360 ps input delay
     - ``core_clk``, mean arrival at the input registers
   * - ``ring_in_*``
     - 4.5 ns input delay
     - ``ring_clk``, mean arrival at the registers
   * - ``ring_out_*``
     - 4.5 ns output delay
     - ``ring_clk``
   * - ``cell_word_k``
     - 450 ps output delay
     - ``seg_clk[k]`` at the lane's pin
   * - every input, every output
     - driven by ``BUFx4_ASAP7_75t_R``, loaded with 4 fF
     -

Setup is timed at SS (0.63 V, 100 C) with 27 ps of uncertainty on the
892.857 ps clocks and 300 ps on the 10 ns clocks. Hold is timed at SS and
FF with 8 ps. The cell words settle at least 450 ps before the next
edge of ``seg_clk[k]`` at the lane's pin, which is the time that segment k
has to capture them.
