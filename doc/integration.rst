Saltator-SCPA integration notes
===============================

Saltator-SCPA is a strip that sits between the TX DFE to the north and the PA
array to the south. It takes two IQ samples per ``core_clk`` cycle from the
DFE and drives the on, sign and axis state of 1,024 unit cells, 128 for each
of the eight array segments. Lane k sits directly over segment k and is
clocked after its FIFO by that segment's own ``seg_clk[k]``. The ports, the
register ring and the register map are given in the Saltator-SCPA interface
guide, and the position of every pin in the Saltator-SCPA pin orders.

The figures below come from the routed lane of run ``lane-final-8`` (signed
off as ``signoff-lane-9``) and the routed top of run ``top-final-19``, built
on that lane (signed off as ``signoff-top-8``, with DRC in the same run),
unless a row names another run. Both were built by ``make signoff`` from a
clean checkout of commit b9e7fc2, which is release 1.0. The top is not
signed off, by one item of the sign-off command, so read the last section
before you rely on a figure of the top.

Neighbours
----------

The top's die is 501.120 x 78.876 um and each lane's 61.560 x 62.370 um. The
north edge faces the TX DFE. It receives the samples (``s_axis_tdata``,
``s_axis_tvalid``) and ``core_clk`` from the TX PLL divider, the register ring
and ``ring_clk`` from the control hub, the three resets, and the test pins of
the test controller, whose wires you must bring to the same edge. The 147
north pins sit in a row of 35 um at the middle of the edge, on M5 at a
0.240 um pitch. From west to east they are the scan inputs and the test
controls, ``ring_clk``, ``ring_rst_n`` and the ring inputs, ``seg_rst_n`` and
``core_rst_n``, the samples with ``core_clk`` between bits 23 and 24, the ring
outputs and the scan outputs.

The south edge faces the PA array. Segment k sends ``seg_clk[k]`` into lane k
and receives ``cell_word_k[767:0]`` from it, so every segment connects only to
the lane directly above it. Lane k starts 0.576 um east of k x 62.640 um, and
its 769 pins alternate between M3 and M5 in bit order from west to east, six
wires over each array cell, with ``seg_clk[k]`` between cells 63 and 64. The
lanes sit 0.576 um above the die's south edge. Each cell-word and
``seg_clk`` port of the top lies on the die edge directly under its lane pin,
on the same layer, and a short vertical stub joins the two.

The block has no TREADY. It takes a beat in every cycle, and a cycle with
``s_axis_tvalid`` low is a pair of zero samples.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pins
     - Period
     - Uncertainty, setup and hold
     - Relation
   * - ``core_clk``
     - north
     - 892.857 ps, 833.3 ps at 1.2 GHz
     - 27 ps, 8 ps (25 ps, 8 ps at 1.2 GHz)
     - reference of the samples
   * - ``seg_clk[k]``
     - south, lane k
     - 892.857 ps, 833.3 ps at 1.2 GHz
     - 27 ps, 8 ps (25 ps, 8 ps at 1.2 GHz)
     - any phase against ``core_clk`` and the other segments, drifting
   * - ``ring_clk``
     - north
     - 10 ns within 100 ppm
     - 300 ps, 8 ps
     - asynchronous to the others
   * - ``scan_clk``
     - north
     - 10 ns, shift mode only
     - 300 ps, 8 ps
     - replaces every other clock in shift mode

Every register and clock gate acts on the rising edge, except the lane FIFO's
synchronizer on the falling edge of ``seg_clk[k]``. The constraints assume a
50% duty cycle on every clock, on which sign-off's pulse-width check passes
with at least 372.9 ps of margin on the 892.857 ps clocks
(``signoff-top-8``). The half period is 29.8 ps shorter at 1.2 GHz. Your
source's jitter and its skew to the neighbour's registers must fit within
the uncertainty of the table. ``seg_clk[k]`` has
tighter limits on its duty cycle and jitter, given under Segment clock
phase. Every clock must run
while a reset is asserted, because each domain's reset acts on that domain's
own clock edges.

The block has two speed grades: the base grade of 1.12 GHz (2.24 GS/s) and
1.2 GHz (833.3 ps, 2.4 GS/s), which differ only in the period of
``core_clk`` and every ``seg_clk[k]`` and in their setup uncertainty, 3% of
the period rounded up to the picosecond (Saltator-SCPA specification,
Speed grade 1.2 GHz). The 1.2 GHz grade comes in a later release and is
not built yet. Releases 1.4 and 1.5 are built for 1.12 GHz only, so clock
them at 892.857 ps. The 1.2 GHz figures of this guide are limits and figures derived
from the period, apart from the FIFO read window of release 1.4's layouts
read with the 1.2 GHz limits (Segment clock phase). On a given layout every
setup margin within ``core_clk`` or within one ``seg_clk[k]`` is 57.6 ps
smaller at 1.2 GHz.

Insertion delay
~~~~~~~~~~~~~~~

The block clocks some groups early or late on purpose (Saltator-SCPA skew
schedule). As seen from the clock pins, the latencies at SS are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Group
     - Offset in the schedule
     - Mean latency at SS
     - Run
   * - ``core_clk``
     - top registers, the input registers among them
     - 0 (reference)
     - 287.3 ps, latest 319.8 ps
     - ``top-final-32``
   * - ``core_clk``
     - SRAM clock pins
     - -80 ps
     - 207.1 ps
     - ``top-final-32``
   * - ``core_clk``
     - lane FIFO write registers, every lane
     - +80 ps
     - 358.6 ps, latest 367.0 ps
     - ``top-final-32``
   * - ``seg_clk[k]``
     - lane pipeline
     - 0 (reference)
     - 159.4 ps, latest 168.8 ps
     - ``top-final-32``
   * - ``seg_clk[k]``
     - cell-word output registers
     - 0
     - 166.3 ps, latest 171.4 ps
     - ``top-final-32``
   * - ``ring_clk``
     - top ring registers
     - 0 (reference)
     - 185.5 ps, latest 198.3 ps
     - ``top-final-32``
   * - ``ring_clk``
     - ring source registers
     - +45 ps
     - 235.2 ps, latest 238.9 ps
     - ``top-final-32``
   * - ``ring_clk``
     - lane ring registers
     - +125 ps
     - 304.9 ps, latest 316.7 ps
     - ``top-final-32``

The top is timed flat through every lane, so the ``seg_clk[k]`` rows count
from the top's port, across its stub to the lane's pin, and are the same in
every lane. Timed alone from its own pin, ``lane-final-14`` gives 171.9 ps for
the pipeline and 178.8 ps for the cell-word registers, each within 25 ps of
their target of 165 ps. In shift mode ``scan_clk`` reaches every register
within 350 ps (Release 1.3 below).

Segment clock phase
~~~~~~~~~~~~~~~~~~~

``seg_clk[k]`` may have any phase against ``core_clk`` and against the other
segments, and the phase may drift. Lane k follows the drift by slipping: a
stall or a drop of one FIFO entry moves the lane back into its read window by
one core cycle and sets its ``SLIP`` status. The limits below are those of the
specification (FIFO crossing).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Drift of ``seg_clk[k]`` against ``core_clk``
     - at most 3,920 ppm of phase per core cycle, 3.5 ps (3.27 ps at
       1.2 GHz)
   * - Jitter of ``seg_clk[k]`` against ``core_clk`` over six cycles,
       beyond the drift
     - within 10 ps either way
   * - Duty cycle of ``seg_clk[k]`` at the lane's pin
     - 47% to 53% (high phase within 26.8 ps of 446.4 ps, or 25.0 ps of
       416.7 ps at 1.2 GHz)
   * - Drift between two slips in the same direction
     - about one core cycle (892.857 ps, or 833.3 ps at 1.2 GHz)
   * - Drift before the first slip after a reversal
     - at least about 360 ps (about 335 ps at 1.2 GHz)

A lane therefore slips once for every core cycle that its phase moves. A
steady offset of 1 ppm gives one slip about every 893 us (about every
833 us at 1.2 GHz).

The jitter limit applies to the phase of ``seg_clk[k]`` against
``core_clk`` between a sample of the FIFO's write pointer and the launch of
the cell word 5.5 cycles later. It is separate from the setup uncertainty
in the clock table (27 ps, or 25 ps at 1.2 GHz), which covers one cycle of
jitter and your skew on the synchronous ports, and a source that meets only
the uncertainty can move a lane's latency outside 17 and 18.

The read window is placed by two samples of the write pointer, one on the
rising and one on the falling edge of ``seg_clk[k]``, and the falling
sample sets the drop threshold. A high phase shorter than half the period
moves that threshold later by the shortfall. Beyond the duty limit a lane
can then read a sample at 19 cycles at SS. A longer high phase keeps the
latency but shortens the spacing of slips after a reversal.

With the drift, jitter and duty limits taken off the read window, every lane
of ``top-final-19`` keeps at least 100.8 ps of margin at SS (upper edge) and
56.3 ps at FF (lower edge), as measured by ``check_fifo_window.py``. The SS
margin is all that a later change may add to ``core_clk`` at the FIFO write
registers against ``seg_clk[k]`` at the lane's falling-edge synchronizer.
Read with the 1.2 GHz limits, release 1.4's layouts (``lane-final-15``,
``top-final-33``) keep 17.8 ps at SS (upper edge, lanes 0 to 3) and
105.6 ps at FF (lower edge, lanes 4 to 7), against 44.5 ps and 104.4 ps
with the base grade's.

Latency and phase drift
-----------------------

A sample reaches the cell-word pins 17 or 18 ``core_clk`` cycles after
the edge that captures it, in every lane, against a bound of 21. The count
ends at the first ``core_clk`` edge at or after the ``seg_clk[k]`` edge
that launches the cell word. Each lane keeps inside one read window common
to every lane by checking the fill of its FIFO at each read edge
(specification, FIFO crossing). After a restart a lane starts at 17 or 18,
depending on the phase of ``seg_clk[k]``, so lanes can start one cycle
apart.

When the phase of ``seg_clk[k]`` drifts against ``core_clk``, lane k
slips. If ``seg_clk[k]`` gains on ``core_clk``, the lane stalls, and every
cell of the segment is off for one cycle. If it falls behind, the lane
drops one FIFO entry, so the segment misses two samples. Either slip sets
``SLIP`` in the lane's ``STATUS``, and the other lanes are unaffected.

A lane slips once for every core cycle (892.857 ps, or 833.3 ps at
1.2 GHz) that its phase drifts. After a restart the lane sits anywhere in
the lower part of its window, so drift with ``seg_clk[k]`` gaining causes
the first stall after up to one cycle, and drift the other way the first
drop after half a cycle to one and a half (446.4 to 1,339.3 ps, or 416.7 to
1,250.0 ps at 1.2 GHz). After a
slip the next one in the same direction follows after about one more cycle,
and one in the other direction after at least about 360 ps (about 335 ps at
1.2 GHz). These figures hold for a drift of at most 3,920 ppm of the period
per cycle (3.5 ps, or 3.27 ps at 1.2 GHz) and a duty cycle of 47% to 53%
(Segment clock phase).

A steady frequency offset of 1 ppm between ``seg_clk[k]`` and
``core_clk`` accumulates one cycle of drift every 10^6 cycles, about one
slip every 893 us, or every 833 us at 1.2 GHz. You can read and clear
``SLIP`` over the ring to count slips per lane. ``OVERFLOW`` is set only
when ``seg_clk[k]`` stops while ``core_clk`` runs.

Resets and restart
------------------

The three resets (``core_rst_n``, ``seg_rst_n``, ``ring_rst_n``) are active
low and asynchronous at the pins. Each must be held low for at least four
``ring_clk`` periods (40 ns), so that every synchronizer of the slowest
domain sees it on two edges. A shorter pulse may act in some domains and not
in others. The resets have no order. At power-up, start every clock, assert
all three resets together, hold them for four ``ring_clk`` periods (40 ns)
and release them in any order.

After any reset the top holds the lanes idle for 128 ``core_clk`` cycles
(114 ns, or 107 ns at 1.2 GHz) after it sees all three resets released, and
every lane then restarts at 17 or 18 cycles with its cells off until its
first sample and its repair mask have arrived, which ``RUNNING`` in the
lane's ``STATUS`` shows. After a ring reset, send the first ring frame no
earlier than the interface guide allows under "Restarts". The first sample
after a core reset, and the first that reaches the cells, are given in the
interface guide, "Restarts".

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Kept
     - What you do afterwards
   * - ``core_rst_n``
     - ring registers, table contents
     - Read the top ``STATUS``, and load the table again if ``TABLE_LOST``
       is set.
   * - ``seg_rst_n``
     - ring registers, table contents
     - Nothing. Every lane copies its mask again and restarts.
   * - ``ring_rst_n``
     - table contents
     - Load every mask and set ``TX_ENABLE`` again. Load the table too if
       the reset came during table loading, because the reset also clears
       ``TABLE_LOST``.

Programming
-----------

Frames are six bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. A frame leaves ``ring_out_*`` ten ``ring_clk`` cycles
after it entered, having passed the top and every lane. A lane frame returns
with node field 9, and a read returns the register's value in bytes 2 to 5,
least significant byte first. The frames used in bring-up are:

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
5. Write 1 to ``CTRL`` and read ``STATUS`` until ``TX_ACTIVE`` reads 1.
   Every lane then shows ``ENABLE_SEEN`` and ``RUNNING``.

To change the table or a mask, clear ``TX_ENABLE`` first. Writes made while
it is set are dropped and flagged. Cells are off while the block does not
transmit.

The block reports its state in the two ``STATUS`` registers. The sticky bits
stay set until you write 1 to them.

.. list-table::
   :header-rows: 1

   * - Bit
     - Register
     - Set when
     - What you do
   * - ``TX_ACTIVE``
     - top
     - the core has taken the transmit enable
     - Wait for it after writing ``CTRL``.
   * - ``TABLE_BUSY``
     - top
     - a table write is in flight
     - Nothing. Back-to-back frames never overrun an idle core.
   * - ``CORE_IN_RESET``
     - top
     - ``core_rst_n`` is low, as seen in ``ring_clk``
     - Wait before loading the table.
   * - ``WRITE_DROPPED`` (sticky)
     - top
     - a table write came while ``TX_ENABLE`` was set
     - Clear ``TX_ENABLE`` and write the node again.
   * - ``TABLE_OVERRUN`` (sticky)
     - top
     - a table write came while another was in flight
     - Write the node again.
   * - ``TABLE_LOST`` (sticky)
     - top
     - the core was reset during a table write
     - Load the whole table again.
   * - ``MASK_CURRENT``
     - lane
     - no mask copy is pending or in progress (0 during a segment or ring
       reset)
     - Wait for it after a mask write.
   * - ``RUNNING``, ``ENABLE_SEEN``
     - lane
     - the lane drives cells; the lane has seen ``TX_ENABLE``
     - Check both after enabling.
   * - ``SLIP`` (sticky)
     - lane
     - the FIFO read side stalled or dropped an entry because the lane's
       phase left the read window
     - Count it as a phase slip of ``seg_clk[k]``.
   * - ``OVERFLOW`` (sticky)
     - lane
     - a FIFO write found eight entries in use, which happens only while
       ``seg_clk[k]`` is stopped (the interface guide, "Lane registers",
       gives how long a stop must be)
     - Check the segment clock.
   * - ``MASK_DROPPED`` (sticky)
     - lane
     - a mask write came while the lane's enable was set
     - Clear ``TX_ENABLE`` and write the mask again.

If ``TABLE_LOST`` is set, some nodes were not written, and the ring holds no
copy of the table. Wait until ``CORE_IN_RESET`` is clear, make sure
``TX_ENABLE`` is clear, clear ``TABLE_LOST``, load the whole table again and
repeat steps 4 and 5.

Port timing
-----------

The budgets count from the mean arrival of the port's clock at the block's
registers, not from the clock pin, except for the cell words, which count
from ``seg_clk[k]`` at the lane's pin. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF in sign-off. Setup is
timed at SS (0.63 V, 100 C) and hold at SS, TT and FF, with 5% on-chip
variation on cells and nets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay or output delay, min and max
   * - ``s_axis_tdata``, ``s_axis_tvalid``
     - func
     - ``core_clk``
     - input 0 and 360 ps
   * - ``ring_in_*``
     - func
     - ``ring_clk``
     - input 0 and 4.5 ns
   * - ``ring_out_*``
     - func
     - ``ring_clk``
     - output 0 and 4.5 ns
   * - ``cell_word_k``
     - func
     - ``seg_clk[k]`` at the pin
     - output 0 and 450 ps
   * - ``core_rst_n``, ``seg_rst_n``, ``ring_rst_n``
     - both
     - none
     - asynchronous, pulse of at least four ``ring_clk`` periods (40 ns)
   * - every sample, ring, scan and cell-word port
     - shift
     - ``scan_clk``
     - input 1.0 and 4.0 ns, output 0 and 4.0 ns
   * - ``test_mode``
     - both
     - none
     - static: low in func, high in shift

In func mode ``scan_en`` and ``scan_in`` are held low and ``scan_clk`` still.
In shift mode ``test_mode`` and ``scan_en`` are high and every ``seg_clk[k]``
is held still, because the lanes shift on ``scan_clk`` straight from the pin.

The mean arrivals that the budgets count from, at the registers behind the
ports (``signoff-top-8``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - SS
     - TT
     - FF
   * - ``core_clk``
     - func
     - 276.3 ps
     - 220.0 ps
     - 190.9 ps
   * - ``ring_clk``
     - func
     - 167.8 ps
     - 127.8 ps
     - 107.3 ps
   * - ``scan_clk``
     - shift
     - 449.9 ps
     - 357.7 ps
     - 310.1 ps

So a sample must settle within 360 ps after the ``core_clk`` edge reaches the
input registers, which at SS is 636.3 ps after the edge at the pin, and must
not change before that edge reaches them.

Lane k's cell words change between 153.0 ps (FF) and 310.9 ps (SS) after the
rising edge of ``seg_clk[k]`` at the lane's pin, with 4 fF on each pin. These
are the least and the most clock-to-output delay over the 704 switching bits
in the lane's Liberty views of ``lane-final-8``, read at 4 fF. The budget
gives segment k up to 450 ps of setup time before the next edge and no hold
time after the launching edge, and sign-off leaves 80.2 ps of setup margin at
SS at ``cell_word_0[558]`` (``signoff-top-8``). In practice the words hold
for at least 153.0 ps after the edge. Each ``cell_word_k`` bit is driven by
the lane's port buffer through the lane's pin and the top's stub, with no
buffer of the top's, so the stub and the segment's wire are all the load
that the buffer sees. Bits 6c + 2 and 6c + 5 of cells 0 to 31 (the I pool)
are held at 0.

Power
-----

The block's supplies are ``VDD`` and ``VSS``, 0.70 V at TT. The top's grid
runs from the M1 and M2 rails up to an M8 and M9 mesh, and the lanes' grids
end on their M6 pins, which the top's M7 straps meet. You feed the block from
a flip-chip bump array over the strip. The bump sites lie on a 25 um grid in
x and y, with VDD and VSS alternating along every row and every column, so
the bumps of one rail stand 50 um apart along a row or a column. The strip
holds three rows of 20 sites, 30 bumps a rail. Each bump has a 16 um pad and
feeds the 2 um M9 straps of its rail under the pad, which lie 6 um apart.
The bump model that sign-off uses is listed in the Saltator-SCPA pin orders,
section "Supply bumps".

Static IR drop is shared between the levels: at most 0.5% of the supply
inside a lane, from its M6 pins, and at most 2.5% at the top, from the bumps
with every lane loaded. Your package and bumps come on top of that.

.. list-table::
   :header-rows: 1

   * - Level
     - Power in the workload, TT
     - Current per rail
     - Static drop, limit
     - Run
   * - one lane
     - 5.98 mW
     - 8.5 mA
     - 0.36% (2.5 mV), 0.5%
     - ``signoff-lane-9``
   * - top with eight lanes and eight SRAMs
     - 89.67 mW
     - 128.1 mA
     - 1.77% on VDD, 1.69% on VSS, 2.5%
     - ``signoff-top-8``
   * - of which the lanes and SRAMs
     - 84.97 mW
     - 121.4 mA
     -
     - ``signoff-top-8``

The power is the average over the workload bench (``test=workload``,
24.6 us) at TT, without glitches, and the current is that power at 0.70 V.
The top's drop is taken with each lane drawing its own workload power and
each SRAM 1.5 mW. The worst nodes are SRAM 4 on VDD (12.4 mV) and SRAM 3 on
VSS (11.8 mV). No peak or dynamic
current has been analysed, and ASAP7 gives no current-density limits, so
electromigration is not checked. These figures are the base grade's. No
power or drop has been measured at 1.2 GHz, where the switching power of
the ``core_clk`` and ``seg_clk[k]`` domains rises with the clock rate, and
the drop limits stay 0.5% and 2.5%.

Scan
----

Every register is a scan flop, and each chain stays inside one clock tree of
one level. Hold ``test_mode`` high, which selects ``scan_clk`` at every clock
root, and shift with ``scan_en`` high at up to 100 MHz (the 10 ns
``scan_clk``). There are 36 chains, from ``scan_in[n]`` to ``scan_out[n]``,
with 20,983 flops in all. The longest has 855 flops, so a full load takes
855 shift cycles (8.55 us). After ``test_mode`` falls, apply all three
resets together, as after power-up.

In release 1.1 the clip report's 11 registers came by an ECO on the routed
top. There they were plain flops on no chain, and the chains were those of
release 1.0. Since release 1.2 they are scan flops on the top's chains.

Because the ASAP7 scan flop has only a QN output, the data is inverted from
flop to flop. The last column gives what ``scan_out[n]`` shows of the bit
that entered ``scan_in[n]`` one chain length earlier.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock tree
     - Flops
     - At ``scan_out``
   * - 0, 1, 2
     - top
     - ``core_clk``
     - 736, 737, 736
     - direct, inverted, direct
   * - 3
     - top
     - ``ring_clk``
     - 142
     - direct
   * - 4k + 4, 4k + 5
     - lane k
     - ``seg_clk[k]``
     - 855, 854
     - inverted, direct
   * - 4k + 6
     - lane k
     - ``core_clk``
     - 291
     - inverted
   * - 4k + 7
     - lane k
     - ``ring_clk``
     - 329
     - inverted

These are the chains of the final netlists of ``top-final-35`` and
``lane-final-17`` (release 1.5), traced and shifted through by
``scripts/scan_shift.py``. The top's ``ring_clk`` chain holds the ring
node's eight-bit record of ``CTRL`` clears since release 1.5 (134 flops in
release 1.4, 133 in release 1.3).
Only shift is a timed mode. Capture with ``scan_en`` low on ``scan_clk`` is
not constrained, and no test patterns come with the block.

Views and hand-off
------------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/scpa_lane`` and ``build/handoff/scpa_top``. It reads the
results that ``make signoff`` leaves and never starts the flow, and it stops
with a plain message when a final result is missing. Name the runs as you
hand off, for example ``make handoff LANE_RUN=lane-final-8
TOP_RUN=top-final-19``.

.. list-table::
   :header-rows: 1

   * - File, for each level
     - Contents
   * - ``LEVEL.gds``
     - the final layout; the top's holds the lanes' cells
   * - ``LEVEL.lef``
     - the abstract, with every occupied layer blocked
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``LEVEL.v``
     - the final netlist; the top instantiates ``scpa_lane`` eight times
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the extracted parasitics for each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as read on the final layout
   * - ``scpa_top_pins.csv``
     - every pin of the top with its position, and for the south pins the
       lane, pool, cell, sample and state bit

Each timing view is written in a session with one corner loaded, from the
flow's constraints without ``set_driving_cell``, and the top's views are
written with the hand-off's own lane views loaded. ``test_mode`` and
``scan_en`` are free in those constraints, so the views hold the arcs of both
modes. ASAP7 has one set of extraction rules, so the three SPEF files of a
level hold the same extraction. The mode constraints take their port
budgets from a register clock pin near the mean arrival at all three corners,
so you can read them without the sign-off's own scripts.

The hand-off ends with three checks. The pin orders are compared with the
Saltator-SCPA pin orders, and the hand-off stops if a pin has moved or the
bump model has changed. Regenerate that document with ``make pin-orders
LANE_RUN=... TOP_RUN=...`` and commit it. Then
``build/handoff/manifest.json`` is written, with each file's size and
SHA-256, the commit and changed files of the checkout, the flow's stage keys,
and the verdict of the sign-off report that judged the same database. It is
written only when every view exists, is not empty, holds its own level and
corner, shows clock-to-output rising from the fast to the slow view, and the
lane views equal those that the top was built on. Last,
``scripts/flat_timing.py --handoff`` times the handed-off netlists and SPEF
flat, in both modes at SS and FF.

Release 1.5's hand-off was written with ``make handoff
LANE_RUN=lane-final-17 TOP_RUN=top-final-35`` on its build, at commit
fca32f7 with no changed file, in about 13 minutes with CI running beside
it, and passed all three checks (23 files). Timed flat, it gave func setup
+15.6 ps, hold +25.3 ps at SS and +2.6 ps at FF, and shift hold +29.9 ps
at SS and +7.1 ps at FF. The manifest gives the lane's sign-off verdict as
PASS and the top's as OPEN, on the same databases.

Release 1.4's hand-off was written with ``make eco-handoff
LANE_RUN=lane-final-15 TOP_RUN=top-eco-6`` on its build, at commit 76b178c
with no changed file, in 397 s, and passed all three checks (23 files).
Timed flat, it gave func setup +15.3 ps, hold +18.4 ps at SS and +1.9 ps
at FF, and shift hold +28.9 ps at SS and +8.1 ps at FF. Its lane views
equal release 1.3's hand-off but for the dates in the GDS and SPEF
headers.

The first hand-off was written with ``make handoff LANE_RUN=lane-final-8
TOP_RUN=top-final-19`` on the build of the release 1.0 run, at commit
b9e7fc2 with no changed file, in 3.3 minutes, and passed the first two
checks (23 files). That commit's hand-off did not yet run the flat timing,
so ``scripts/flat_timing.py --handoff`` was run on the same folder from a
later commit. It gave the release run's figures: func setup +10.3 ps, hold
+21.2 ps at SS and +4.4 ps at FF, shift hold +33.3 ps at SS and +10.7 ps at
FF. ``make handoff`` of commit cf4e621, run into a separate folder on the
same build, passed all three checks in 7.6 minutes. The manifest gives the
lane's sign-off verdict as PASS and the top's as
OPEN, on the same databases, because of the open item in the last section.

To time the chip, use the top's LEF and Liberty, which include the lanes
through their views. To time the block flat, read both netlists, link
``scpa_top``, and read the top's SPEF and each lane's under its instance
(``read_spef -path lane_slot[k].lane``). Flat, the ring outputs' budget
counts from the mean arrival over every ring register, the lanes' included,
which lies later than that of the top's own ring registers. The top's tree
stage therefore repairs their hold against a budget 120 ps later than their
own, and flat timing passes in the release 1.0 run. The SRAM
``fakeram7_64x28`` has a typical view only, which the constraints derate by
10% at every corner.

Release 1.1
-----------

Release 1.1 adds the clip report (``STATUS`` bit 11 ``CLIPPED``, interface
guide, "Top registers") by an ECO on the routed top of release 1.0 (run
``top-eco-3``). The ports, the pins and their order, the outline, the clock
tree apart from 11 new sinks, and every placed cell of release 1.0 are
unchanged, and the lane is the release lane. Build it with ``make eco``
after ``make signoff``, and write its views with ``make eco-handoff
LANE_RUN=lane-final-8 TOP_RUN=top-eco-3``, which writes the same files as
``make handoff`` into ``build/eco/handoff``. That hand-off of the
``top-eco-3`` build passed its three checks in 9.0 minutes (23 files, pin
orders unchanged), and its views timed flat at func setup +3.7 ps, hold
+21.2 ps at SS and +5.9 ps at FF, shift hold +33.3 ps at SS and +10.7 ps at
FF. Take the top's Liberty and netlist from this hand-off for release 1.1,
because the top's timing changed.

Release 1.2
-----------

Release 1.2 rebuilds both levels with the clip report in the source. Its
ports, pins, pin order and outline are those of release 1.0. It is commit
856e8c6 (README, "Release 1.2"): the lane ``lane-final-9``, signed off, and
the top ``top-final-27``, whose sign-off is open on the port-buffer
``tool:`` row alone. The figures below come from that build.

Every register is a scan flop again, the clip report's 11 registers among
them. The top's three ``core_clk`` chains hold 736, 737 and 736 flops and
its ``ring_clk`` chain 133, the lanes' chains are unchanged, and the
36 chains hold 20,974 flops.

Each clock root has one ``AO22`` mux that passes ``scan_clk`` straight from
the port when ``test_mode`` is high. At the top the ``scan_clk`` port drives
the ``core_clk`` root mux, a copy of the ``ring_clk`` root mux that drives
the lanes' ring trunk alone, a chain of three delay cells ahead of the ring
register tree's mux, and a trunk of three ``BUFx24`` along the band to the
eight lanes' ``scan_clk`` pins, with no delay cells ahead of the lanes. In
each lane the port drives one ``BUFx16f`` that drives the lane's three
muxes. ``scan_clk`` then reaches the registers at SS as follows:

.. list-table::
   :header-rows: 1

   * - Point
     - Latency at SS
   * - Lanes' ``scan_clk`` pins
     - 135.9 to 154.3 ps in the tree stage's estimate from placement
   * - Top's ``core_clk`` and ``ring_clk`` registers, latest
     - 363.9 and 378.3 ps
   * - Lanes' ``core_clk``, ``seg_clk`` and ``ring_clk`` registers, latest
     - 326.4, 386.7 and 323.5 ps
   * - The lane alone, from its own pin
     - 193.6, 253.9 and 190.8 ps

The lanes' ``seg_clk`` registers stay above the 350 ps limit by the
trunk's delay to the lane pins, since the lane's ``seg_clk`` tree itself takes
253.9 ps (``signoff/pending``, ``scan_clk_insertion_top``). Shift at
100 MHz is not at risk: shift setup keeps over 500 ps.

Spare cells
~~~~~~~~~~~

Each lane holds 16 spare groups on a 4 by 4 grid and the top's band 28 on a
14 by 2 grid, 1.01% of each level's cell area. A group holds these RVT
cells, in one row, every input on the group's tie cell and every output
open:

.. list-table::
   :header-rows: 1

   * - Role
     - Master
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``, driving the net ``spare_<group>_low``
   * - ``inv0``, ``inv1``
     - ``INVx1_ASAP7_75t_R``
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
   * - ``aoi21``, ``oai21``, ``aoi22``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``
   * - ``mux``
     - ``AO22x1_ASAP7_75t_R``, a 2:1 mux with ``inv0`` or ``inv1`` on the select
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``, clock, scan enable and scan input tied low

The cells are named ``spare_r<row>c<column>_<role>``, with row 0 to the
south and column 0 to the west, so ``spare_*`` finds them all. They are
FIRM and do-not-touch in the databases, which every repair of the flow
respects. ``scripts/find_spare.py MASTER --at X Y`` (or ``--near
INSTANCE``, ``--level scpa_top``) names the nearest spare whose outputs are
still open. To use one, clear the do-not-touch mark on the cell and on its
group's tie net, rewire it in metal, and stitch a spare flop that you put
to use into its tree's chain, because the scan shift check fails on a scan
flop that no chain reaches. Sign-off's equivalence, LVS and power checks
pass with the spares in place. The cell counts and utilization figures of
this document include them.

Release 1.3
-----------

Release 1.3 rebuilds both levels from the release 1.2 source, with the
lane's ``seg_clk`` tree shortened and a shift-mode schedule at the top. It
is commit 1bf64c5 (README, "Release 1.3"): the lane ``lane-final-14``, signed
off, and the top ``top-final-32``, whose sign-off is open on the port-buffer
``tool:`` row (What is not signed off). Its ports, pins, pin order and
outline are those of release 1.0, and the spare cells are in place and
unused. The top's final stage put a ``BUFx4f`` beside the driver of
five nets that came out of routing within 10% of a capacitance or
slew limit (the drive ECO, in the flow guide); the first build of the
release, commit 30a3488, had left one of them over its capacitance limit.

The lane's ``seg_clk`` registers now take their clock about 60 ps earlier
than in release 1.2 (pipeline 159.4 ps, cell-word registers 166.3 ps
flat, from the top's ``seg_clk[k]`` port). The cell-word outputs keep their
450 ps budget with more margin. The lane's FIFO synchronizers sample
earlier too, so the read window's upper edge at SS keeps 44.5 ps of
margin, and its lower edge at FF 104.4 ps. The limits on
``seg_clk[k]`` under Segment clock phase are unchanged.

In shift mode the ``scan_clk`` port drives the ``core_clk`` root mux, the
lanes' ring trunk mux, one delay cell under the port ahead of the ring
register tree's mux, and the trunk of three ``BUFx24`` to the eight lanes'
``scan_clk`` pins. ``scan_clk`` then reaches the registers at SS as follows:

.. list-table::
   :header-rows: 1

   * - Point
     - Latency at SS
   * - Lanes' ``scan_clk`` pins
     - 134.1 to 154.2 ps (flow SPEF of ``top-final-30``, whose route the release repeats ahead of its drive ECO)
   * - Top's ``core_clk`` and ``ring_clk`` registers, latest
     - 336.4 and 304.6 ps
   * - Lanes' ``core_clk``, ``seg_clk`` and ``ring_clk`` registers, latest
     - 318.9, 325.3 and 317.1 ps
   * - The lane alone, from its own pin
     - 193.3, 199.7 and 191.5 ps

Every register takes ``scan_clk`` within the 350 ps limit. The top's ring
registers take it about 50 ps before the core registers, and the ring
outputs and ``scan_out[3]`` keep their shift-mode hold in the data path.

Release 1.4
-----------

Release 1.4 adds ``REVISION`` (top address 0x03, 0x00000104) and ``STATUS``
bit 12 ``TABLE_DONE`` (interface guide, "Top registers") by a metal-only ECO
on the routed top of release 1.3 (README, "Release 1.4"). Take the top's
GDS, LEF, Liberty, netlist, SPEF and SDC from release 1.4's hand-off
(``make eco-handoff``). The lane's views are release 1.3's. Every cell of
release 1.3 stands where it stood with its master, and the ports, pins, pin
order and outline are unchanged, so the top's LEF equals release 1.3's and
a floorplan built for release 1.3 takes release 1.4 as it is. M6 to M9 and
V5 to V8 are unchanged too, so the grid's straps and the clock trunks
above M5 are release 1.3's. Fifteen of the top's 308 spare cells are in
use (README, Targets and results), and the others stay for a later change.

The change moves no timing figure of this guide by more than 0.5 ps (run
record "Release 1.4"). The top ring registers take ``ring_clk`` at 185.6 ps
on average at SS, and the top's ``ring_clk`` scan chain has 134 flops (Scan
above). A control hub that loads the table should follow the guide's load
procedure, which ends on ``TABLE_BUSY``, ``TABLE_DONE`` and the three
other table flags, and can read ``REVISION`` first to find out whether the
flag exists.

Release 1.5
-----------

Release 1.5 rebuilds both levels from the source at the base grade
(``lane-final-17``, ``top-final-35``). Its function is release 1.4's, with
``REVISION`` reading 0x00000105 and ``CTRL`` writes taking effect in the
order sent (interface guide, "Top registers (node 0)"). Its ports, pins,
pin order and outline are release 1.4's, but every cell and wire is new,
so take every view of both levels from its own hand-off. The lane takes
the lane bus 470 ps late and -50 ps early against its FIFO registers' edge
(skew schedule guide, "Lane bus budget"). The figures of the sections
above that name release 1.4 are that release's.

The top's tree reaches the lanes' ``core_clk`` pins about 85 ps before its
own registers, so the lane FIFO write registers take ``core_clk`` at
377.3 ps on average at SS (the schedule's 380 ps), and the FIFO read
window's upper edge at SS keeps 25.2 ps of margin, on lanes 0 to 3. The
latest lane ring register sits at 323.4 ps at SS. In shift mode
``scan_clk`` reaches the top's ``core_clk`` and ``ring_clk`` registers at
up to 323.7 and 316.9 ps at SS, and the lanes' ``core_clk``, ``seg_clk``
and ``ring_clk`` registers at up to 323.3, 329.3 and 320.5 ps, inside the
350 ps limit (``check_clock_schedule.py`` on ``top-final-35``).

What is not signed off
----------------------

The lane of release 1.5 passes sign-off in both modes
(``signoff-lane-25``), with 7.6 ps of setup and 4.0 ps of hold slack. The
top's sign-off (``signoff-top-29``) is open on the port-buffer item below
alone, a ``tool:`` row of ``signoff/pending``, with 15.6 ps of setup slack
at SS and 2.6 ps of hold slack at FF; every other item passes. Release
1.4's top (``signoff-top-eco-9``) was open on the same item alone.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Port buffers
     - sign-off wants a buffer of the top's at each of the 5,697
       switching cell-word ports and does not credit the lane's port buffer
       behind the stub. The project's own port-buffer check stands in and
       passes, with each of the 6,152 south ports under exactly one lane pin
       of its bit.
     - ``signoff-top-29``, ``check_port_buffers.py``

The latest lane ring register sits at 323.4 ps at SS, inside the
350 ps insertion limit. The router lays parts of the clock trunks on M2 and
M4 where the band's M6 is full, so a change to the band can move the ring
trunk's legs by 10 ps or more, and you should check the insertion again
after any change there. The same holds for ``scan_clk``, whose latest
register sits at 329.3 ps (the specification's limit is 350 ps).

DRC ran on 82 of the top's windows (``signoff-top-29``) and 36 of the
lane's 49 (``signoff-lane-25``), and found no rule beyond those that stock
blocks break.
