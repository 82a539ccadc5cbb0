Saltator-SCPA interface guide
=============================

This guide gives what you see at the ports of ``scpa_top`` and ``scpa_lane``,
the register ring that loads the table and the repair masks, and the outcome
wherever two requests meet on one register or resource. The function behind
the ports is in the Saltator-SCPA specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     - north
     -
     - sample path, SRAMs, lane FIFO write sides
   * - ``core_rst_n``
     - in
     - 1
     - north
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 48
     - north
     - ``core_clk``
     - two IQ samples per cycle
   * - ``s_axis_tvalid``
     - in
     - 1
     - north
     - ``core_clk``
     - low gives a pair of zero samples
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - register ring
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - north
     - ``ring_clk``
     - ring bytes from the control hub
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - ``ring_clk``
     - marks a ring byte
   * - ``ring_out_data``
     - out
     - 8
     - north
     - ``ring_clk``
     - ring bytes back to the control hub
   * - ``ring_out_valid``
     - out
     - 1
     - north
     - ``ring_clk``
     - marks a ring byte
   * - ``seg_rst_n``
     - in
     - 1
     - north
     - async
     - segment reset for every lane, active low
   * - ``scan_clk``
     - in
     - 1
     - north
     -
     - shift clock
   * - ``scan_en``
     - in
     - 1
     - north
     - ``scan_clk``
     - shift enable; also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - north
     - static
     - selects ``scan_clk`` at every clock root
   * - ``scan_in``
     - in
     - 36
     - north
     - ``scan_clk``
     - chain inputs; bits 4k+7 to 4k+4 go to lane k
   * - ``scan_out``
     - out
     - 36
     - north
     - ``scan_clk``
     - chain outputs, in the same order
   * - ``seg_clk``
     - in
     - 8
     - south, under lane k
     -
     - bit k clocks lane k after its FIFO; duty cycle 47% to 53%
   * - ``cell_word_0`` to ``cell_word_7``
     - out
     - 768 each
     - south, under lane k
     - ``seg_clk[k]``
     - cell states of lane k

``s_axis_tdata[24s+23:24s]`` is sample s, with I in its low 12 bits and Q in
its high 12 bits, two's complement. Sample 0 is the earlier. There is no
TREADY: every cycle is taken.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     - north
     -
     - FIFO write side
   * - ``core_rst_n``
     - in
     - 1
     - north
     - async
     - core reset
   * - ``lane_valid``
     - in
     - 1
     - north
     - ``core_clk``
     - writes ``lane_data`` into the FIFO
   * - ``lane_data``
     - in
     - 32
     - north
     - ``core_clk``
     - counts and signs of two samples
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - ring node
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     - ring reset
   * - ``seg_rst_n``
     - in
     - 1
     - north
     - async
     - segment reset
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - north
     - ``scan_clk``
     - chains 0 and 1 on ``seg_clk``, 2 on ``core_clk``, 3 on ``ring_clk``
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - west
     - ``ring_clk``
     - ring from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - east
     - ``ring_clk``
     - ring to the next node, at the same heights as the inputs
   * - ``seg_clk``
     - in
     - 1
     - south
     -
     - segment clock; duty cycle 47% to 53%
   * - ``cell_word``
     - out
     - 768
     - south
     - ``seg_clk``
     - cell states, bit order west to east

``lane_data[16s+15:16s]`` carries sample s: the I count in bits 6 to 0, the I
sign in bit 7, the Q count in bits 14 to 8 and the Q sign in bit 15. A sign
bit is 1 for a negative value. The top drives ``lane_valid`` high in every
cycle once it has restarted, and low for the restart interval after any
reset.

``cell_word[6c+3s+2:6c+3s]`` is the state of cell c for sample s: 0 off,
1 +I, 2 -I, 3 +Q, 4 -Q. The pins leave the south edge in bit order, so the
six wires of one cell are adjacent.

Register ring
-------------

The ring is eight bits wide with a valid bit, clocked by ``ring_clk``. The
bytes pass the top's entry stage, lanes 0 to 7 in turn and the top's return
stage, and leave on ``ring_out_*``, ten ``ring_clk`` cycles after they
entered. Every node has one register stage and forwards every byte, so the
control hub sees each frame come back.

Frames
~~~~~~

A frame is six bytes on six consecutive cycles with ``ring_in_valid`` high.
Frames may follow each other without a gap. Each node counts the bytes of a
frame and restarts its count whenever the valid bit is low, so a frame cut
short by a gap changes no register. Its bytes are still passed on, with the
header's node field rewritten and any read data already substituted, as for
a whole frame.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - header: node in bits 3 to 0 (0 top, 1 to 8 for lanes 0 to 7),
       operation in bits 5 and 4 (0 read, 1 write, 2 table write,
       3 reserved), bits 7 and 6 zero
   * - 1
     - register address, or for a table write the node index 16i + j
   * - 2 to 5
     - data, least significant byte first

The eight lanes are copies of one hardened block, so a lane does not know
its own number. Each lane node treats node number 1 as its own and rewrites
the node field of every header that passes it. A field of 1 becomes 9, so
the frame is answered by this lane alone, and a field of 2 to 8 is lowered
by one, so that the next lane sees its own frames as node 1. Fields 0 and 9
to 15 pass unchanged. Every lane frame therefore returns to the control hub
with node field 9, and top frames with node field 0.

A node acts only on frames whose header names it and a defined operation.
Other frames, and frames with non-zero bits 7 and 6, pass on, with only the
node field rewritten as above.

A read frame carries any data. The node that it names replaces bytes 2 to 5
with the register's value as they pass, taken in the cycle in which byte 1
passes. An address with no register reads zero.

A write takes effect at the ``ring_clk`` edge at which byte 5 passes the
node, with the exceptions for ``TX_ENABLE`` given below.

A table write (operation 2) names node 0. Bytes 2 to 5 hold the 28-bit node,
corrected I in bits 13 to 0 and corrected Q in bits 27 to 14. Bits 31 to 28
are ignored.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``CTRL``
     - 0 ``TX_ENABLE``
     - read, write
     - 0
     - master copy of the transmit enable
   * - 0x01
     - ``STATUS``
     - 0 ``TX_ACTIVE``
     - read
     - 0
     - the core's copy of the enable, as last acknowledged. It reads 0
       while ``CORE_IN_RESET`` is set, from one ``ring_clk`` cycle after
       that bit sets.
   * -
     -
     - 1 ``TABLE_BUSY``
     - read
     - 0
     - a table write is in flight to the core
   * -
     -
     - 2 ``CORE_IN_RESET``
     - read
     - 1
     - ``core_rst_n`` as seen in ``ring_clk``
   * -
     -
     - 8 ``WRITE_DROPPED``
     - read, write 1 to clear
     - 0
     - a table write arrived while ``TX_ENABLE`` was set
   * -
     -
     - 9 ``TABLE_OVERRUN``
     - read, write 1 to clear
     - 0
     - a table write arrived while another was in flight
   * -
     -
     - 10 ``TABLE_LOST``
     - read, write 1 to clear
     - 0
     - a table write was in flight when the core side entered reset, or
       arrived while it was in reset
   * -
     -
     - 11 ``CLIPPED``
     - read, write 1 to clear
     - 0
     - a sample with transmit-valid was saturated since the bit was last
       cleared (release 1.1; reads 0 in release 1.0)
   * -
     -
     - 12 ``TABLE_DONE``
     - read, write 1 to clear
     - 0
     - the core's acknowledge of an accepted table write has reached the
       ring outside a core reset since the bit was last cleared (release
       1.4; reads 0 in earlier releases)
   * - 0x02
     - ``ID``
     - 31 to 0
     - read
     - 0x53435041
     - block identifier
   * - 0x03
     - ``REVISION``
     - 31 to 0
     - read
     - release number
     - layout release, major in bits 15 to 8 and minor in bits 7 to 0, other
       bits zero (0x00000104 in release 1.4, 0x00000105 in release 1.5;
       reads 0 in earlier releases, as an address with no register)

A write of 0 to ``TX_ENABLE`` takes effect as the frame enters the top. A
write of 1 takes effect as the frame returns to the top's return stage,
after it has passed every lane. ``CTRL`` writes take effect in the order
sent, at any spacing, and a set that returns at the edge at which a later
clear enters is overridden by that clear. The core's copy follows through
the configuration handshake, which sends the master copy whenever it differs
from the word last sent, and again after either end of the handshake leaves
reset. The ring sends a change at the next ``ring_clk`` edge, or once the
word before it has been acknowledged and, for a set, no table write is in
flight. The core's copy switches at the third ``core_clk`` edge after the
send and ``TX_ACTIVE`` at the third ``ring_clk`` edge after it, each one edge
later for every synchronizer that resolves late.

A table write is accepted when byte 5 passes the entry stage, unless
``TX_ENABLE`` is set (dropped, ``WRITE_DROPPED``), the core side is in reset
(dropped, ``TABLE_LOST``) or another table write is in flight (dropped,
``TABLE_OVERRUN``). The core applies an accepted write to both copies of the
node at the first edge at which the input register holds no sample with
transmit-valid and its own enable copy is clear. While the core is idle a
write completes within three ``ring_clk`` cycles, so frames sent back to back
never overrun.

After any ``TABLE_LOST`` the table must be loaded again, because the ring
holds no copy of it.

``TABLE_DONE`` is set at the ``ring_clk`` edge at which ``TABLE_BUSY`` falls
for a write whose acknowledge returned outside a core reset, so a read never
sees both bits clear for a write that is still to complete. A write that
ends lost to a core reset (``TABLE_LOST``) does not set it, and neither does
a dropped write. Note that a write reported lost may still have reached the
SRAMs, when the core reset came after the core applied it and before its
acknowledge reached the ring.

To end a table load on the status bits:

1. Before the first table write, write 0x00001700 to ``STATUS``, which
   clears ``WRITE_DROPPED``, ``TABLE_OVERRUN``, ``TABLE_LOST`` and
   ``TABLE_DONE``.
2. Send the table writes, and write 1 to bit 12 of ``STATUS`` immediately
   before the last one, with no table write between the two.
3. Read ``STATUS`` until ``TABLE_BUSY`` is clear. The load succeeded when
   ``TABLE_DONE`` is set and ``WRITE_DROPPED``, ``TABLE_OVERRUN`` and
   ``TABLE_LOST`` are all clear. Otherwise load the table again.

Frames sent back to back leave each earlier write complete before the
clearing frame's byte 5 passes the top, because a write completes within
three ``ring_clk`` cycles while the core is idle. A ring reset during the
load clears every flag, and the end condition can't show it, so load the
table again after one.

Each release's layout carries its own number in ``REVISION``. The ECO top
of release 1.4 reads 0x00000104, and release 1.5 reads 0x00000105.
Releases before 1.4 read zero there, so the register also tells release 1.4
and later from the earlier ones.

``CLIPPED`` is set when the mapper removes cells from a sample, that is when
\|nI\| + \|nQ\| exceeds 1,024 for a sample with transmit-valid. A total of
exactly 1,024 is not a clip. The flag is taken with the sample's lane words
at edge E8, eight ``core_clk`` edges after the edge E0 that captures the
sample at the input register, and reaches the bit through the clip link to
``ring_clk``. The bit is set at the latest at the fifth ``ring_clk`` edge
after E8, so a read frame whose byte 1 passes the top at the sixth edge or
later sees it. After a clear, a sample clipped while an earlier report was
still being acknowledged sets the bit again at the latest at the ninth edge.
To follow clipping during a burst, read ``STATUS``, and clear the bit with a
write of 1 to bit 11 once the gain has been backed off.

Lane registers (node k + 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00 to 0x03
     - ``MASK0`` to ``MASK3``
     - 31 to 0
     - read, write
     - 0
     - repair mask: bit c of the lane is bit c mod 32 of ``MASK`` c / 32
   * - 0x04
     - ``STATUS``
     - 0 ``MASK_CURRENT``
     - read
     - 0
     - no mask copy is pending or in progress (0 during a segment or ring
       reset)
   * -
     -
     - 1 ``RUNNING``
     - read
     - 0
     - the lane has restarted and drives cells
   * -
     -
     - 2 ``ENABLE_SEEN``
     - read
     - 0
     - the lane's copy of ``TX_ENABLE``
   * -
     -
     - 8 ``SLIP``
     - read, write 1 to clear
     - 0
     - the FIFO read side stalled or dropped an entry because the lane's
       phase left the read window
   * -
     -
     - 9 ``OVERFLOW``
     - read, write 1 to clear
     - 0
     - a FIFO write found eight entries in use, which happens only while
       ``seg_clk`` is stopped. A stop during which the lane takes nine
       writes or more always sets it, and a shorter stop may.
   * -
     -
     - 10 ``MASK_DROPPED``
     - read, write 1 to clear
     - 0
     - a mask write arrived while ``ENABLE_SEEN`` was set

A lane node takes ``ENABLE_SEEN`` from every ``CTRL`` write frame to node 0
as it passes. A mask write is accepted only while ``ENABLE_SEEN`` is clear.
After an accepted write the whole 128-bit mask is copied into ``seg_clk``
through the mask handshake, again after each later write, and again after
either end of the handshake leaves reset. A copy completes within four
``seg_clk`` cycles and two ``ring_clk`` cycles. A write that arrives during a
copy, or while ``seg_clk`` is stopped, is in use after that copy and one
more, counted from when ``seg_clk`` runs.

``SLIP`` and ``OVERFLOW`` are set at the latest at the fifth ``ring_clk`` edge
after the ``seg_clk`` edge of the slip (``core_clk`` edge of the write), or
the ninth while the lane's previous report of the same kind is still being
acknowledged.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write against a datapath read
     - Cannot meet. Writes are accepted only while ``TX_ENABLE`` is clear,
       and the core applies one only in a cycle in which no sample with
       transmit-valid needs the SRAMs. Samples without transmit-valid that
       read the SRAMs meanwhile give zero counts.
   * - Table or mask write while transmitting
     - Dropped and flagged (``WRITE_DROPPED``, ``MASK_DROPPED``).
   * - ``TX_ENABLE`` set right after a mask write
     - The mask is applied and copied first, because the enable takes effect
       only when its frame returns to the top after passing every lane.
   * - Table write at the edge at which a set of ``TX_ENABLE`` takes effect
     - Accepted. The enable is sent to the core once the write completes.
   * - Table write right after ``TX_ENABLE`` is cleared
     - Accepted: the clear takes effect as its frame enters the top. The
       core applies the write once its own copy is clear and the input
       register is empty of valid samples.
   * - Back-to-back ring writes
     - Each is applied in order, ``CTRL`` writes among them. A set of
       ``TX_ENABLE`` takes effect only as its frame returns, so a table
       write sent right behind it is still accepted. Table writes complete
       within three cycles. Mask writes that follow each other end with a
       copy of the last mask.
   * - Write 1 to clear a sticky status bit in the cycle in which it is set
     - The bit stays set. For ``TABLE_DONE`` this is a write completing at
       the edge at which the clearing frame's byte 5 passes the top.
   * - Table write accepted while ``TABLE_DONE`` is set
     - The bit stays set, and ``TABLE_BUSY`` rises. Clear the bit first to
       follow that write.
   * - ``CLIPPED`` cleared while samples keep clipping
     - The bit is set again by the first clipped sample whose E8 edge follows
       the clear edge, at the latest at the ninth ``ring_clk`` edge after
       that E8. A sample clipped before the clear edge may also set it again
       if the clear edge is at most the ninth edge after its E8, because its
       report can still be in flight. No sample clipped after the clear edge
       is lost.
   * - Two frames in one cycle
     - Cannot happen: a node sees one byte per cycle.
   * - A frame at a node in reset
     - A node in reset drives ``ring_out_valid`` low, so the frame is lost
       for that node and every node after it. A ring reset resets every
       node together.
   * - A frame cut by a ring reset
     - Ignored: the byte counts restart.
   * - ``core_rst_n`` during table loading
     - The write in flight and every table write that arrives during the
       reset are lost and set ``TABLE_LOST``. None of them sets
       ``TABLE_DONE``, which keeps its value. Load the table again.
   * - ``core_rst_n`` while transmitting
     - The core's enable copy is cleared and then copied again from
       ``TX_ENABLE`` after release. Every lane restarts at the same beat.
   * - ``seg_rst_n`` while transmitting
     - Every lane holds its cells off, clears its pointers and mask in use,
       and restarts with the mask copied again from its registers.
   * - ``ring_rst_n`` during table loading
     - The write in flight is lost, and ``TABLE_LOST`` and ``TABLE_DONE``
       are cleared with the rest of the ring status. Load the table again.
   * - ``ring_rst_n`` while transmitting
     - ``TX_ENABLE`` and every mask return to 0. The core's copy follows, so
       later samples give zero counts, and every lane FIFO restarts.
       ``CLIPPED`` returns to 0, and a clip of the last samples that leave
       the pipeline during the reset is not reported.
   * - ``core_rst_n`` while samples clip
     - ``CLIPPED`` keeps its value, and every sample clipped at an E8 edge at
       or before the edge at which the reset acted is still reported.
   * - A ring read of ``STATUS`` during a reset of another domain
     - Returns the current ring-side view, ``CORE_IN_RESET`` included.
       ``TABLE_DONE`` keeps its value through a core or segment reset.
   * - A ring read of ``REVISION`` during any reset but the ring's
     - Returns the release's own number (0x00000104 in release 1.4,
       0x00000105 in release 1.5). The value is a constant of the top ring
       node.

Restarts
--------

After any reset the top holds ``lane_valid`` low for 128 ``core_clk`` cycles
after its own view of all three resets has been released. The lanes take
their first FIFO write at the 133rd ``core_clk`` edge after the last of the
resets rises (the first edge after the rise is the first, and each
synchronizer that resolves late adds one). It holds the sample captured
eleven edges earlier. Each lane starts reading at the first ``seg_clk`` edge
at which its synchronized write pointer shows an entry. It starts at a
latency of 17 or 18 cycles, depending on the phase of its ``seg_clk``, and
holds its cells off until that first entry and its mask have arrived.

Every ring node leaves reset two ``ring_clk`` edges after ``ring_rst_n``
rises, or three when its synchronizer resolves late. Byte 0 of the first
frame may pass at the fourth ``ring_clk`` edge after ``ring_rst_n`` rises,
or later. The first sample after a core reset is taken at the third
``core_clk`` edge after ``core_rst_n`` rises (one later for a synchronizer
that resolves late), but no sample taken before the one that the lanes'
first write holds reaches the cells.
