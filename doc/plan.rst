Saltator-SCPA specification
===========================

Saltator-SCPA is the code generator of a quadrature switched-capacitor power
amplifier. It takes two IQ samples per ``core_clk`` cycle, predistorts them
through a 16 x 16 table, interpolates, quantizes to unit-cell counts with
first-order noise shaping and drives the on, sign and axis state of 1,024
unit cells, split over eight array segments. It is built in ASAP7 as two
levels: the lane ``scpa_lane``, hardened once and placed eight times, and the
top ``scpa_top``, which holds the sample path, the eight table SRAMs and the
lanes. One Saltator-SCPA serves one transmit chain.

The ports, the register ring and the register map are described in the
Saltator-SCPA interface guide. This document gives the function, the
pipeline, the clocks and resets, the floorplan and the budgets.

Sample path
-----------

Input and grid
~~~~~~~~~~~~~~

A beat of ``s_axis_tdata`` holds two samples. Sample s (0 or 1) is
``s_axis_tdata[24s+23:24s]`` with I in the low 12 bits and Q in the high
12 bits, both two's complement. Sample 0 is the earlier in time. A cycle in
which ``s_axis_tvalid`` is low carries a pair of zero samples, which are
predistorted like any other sample.

Each sample also carries a transmit-valid bit, the core's copy of
``TX_ENABLE`` at the cycle in which the input register captures it. A sample
without transmit-valid gives zero counts on every lane and clears the
quantizer residue.

For each axis the 12-bit value x is offset to u = x + 2048 (0 to 4095) and
scaled to t = 15u. The grid row is i = t >> 12 (0 to 14) and the fraction is
fx = t[11:4] (0 to 255). Q gives the column j and the fraction fy in the same
way. Because i and j never exceed 14, all four corners exist.

Table and banks
~~~~~~~~~~~~~~~

The table holds 256 nodes N(i, j), i and j from 0 to 15. A node is 28 bits:
the corrected I in bits 13 to 0 and the corrected Q in bits 27 to 14, both
two's complement.

Node (i, j) is stored in bank b = 2 * (i mod 2) + (j mod 2) at address
8 * (i >> 1) + (j >> 1). Each sample has its own set of four banks, so
``sram_64x28`` instance 4s + b serves sample s and bank b, and every node is
stored twice. The four corners of a grid square lie in four different
banks, so one read of each bank gives the whole square. The parity swap
returns them as N00 = N(i, j), N10 = N(i+1, j), N01 = N(i, j+1) and
N11 = N(i+1, j+1).

Interpolation
~~~~~~~~~~~~~

For each of the corrected I and Q components separately, with the corner
values taken as signed 14-bit numbers::

    r0 = 256 * N00 + fx * (N10 - N00)
    r1 = 256 * N01 + fx * (N11 - N01)
    v  = floor((256 * r0 + fy * (r1 - r0)) / 65536)

The division is an arithmetic shift right by 16. The result is a convex
combination of the corners, so v stays within -8192 to 8191. The form is
exactly equal to the weighted sum with weights (256 - fx) and fx, and any
implementation must give the same v bit for bit.

Quantizer
~~~~~~~~~

For each axis, u = 3v + e, where e is the 5-bit residue (0 to 31). The count
is n = floor(u / 32) and the new residue is u mod 32. The counts lie within
-768 to +768. The residue loop runs twice per cycle: sample 0 takes the
residue that sample 1 left in the previous cycle, and sample 1 takes the
residue that sample 0 leaves in the same cycle. The residues are zero after
reset, and a sample without transmit-valid sets them to zero.

Saturation
~~~~~~~~~~

The total magnitude is held to 1,024 cells. With A = \|nI\| and B = \|nQ\|,
if A + B > 1024 the excess E = A + B - 1024 is removed. The smaller axis
gives floor(E / 2) or all of its cells, whichever is fewer, and the larger
axis gives the rest. When A equals B, I counts as the larger axis. Signs are
kept. Saturation never feeds back into the residue. Because each axis is at
most 768, the smaller axis can always give floor(E / 2).

A beat in which either sample has A + B > 1024 is a clipped beat. From
release 1.1 the top registers a clip flag with the lane words at E8 and
reports it to the ring's ``CLIPPED`` status, so that the DPD adaptation can
back its gain off. A total of exactly 1,024 cells loses nothing and is not
clipped. A sample without transmit-valid has zero counts, so it never clips.

Lane split
~~~~~~~~~~

With the saturated magnitudes A = 8a + r and B = 8b + q (r and q from 0 to
7), lane k (0 to 7) receives a + 1 I cells if k < r, else a, and b + 1 Q
cells if k >= 8 - q, else b. No lane then receives more than 96 cells of one
axis or 128 in total. Each lane receives, per sample, a 7-bit count and a
sign for I and for Q. The sign bit is 1 for a negative value, and 0 for zero.

Cells of a lane
~~~~~~~~~~~~~~~

A lane drives 128 cells. Cells 0 to 31 form the I pool, cells 32 to 63 the
Q pool and cells 64 to 127 the shared pool. For one sample with counts cI
and cQ:

* the I pool takes min(cI, 32) cells and the Q pool min(cQ, 32);
* the shared pool takes the rest, max(cI - 32, 0) cells of I first and then
  max(cQ - 32, 0) cells of Q, at most 64 in total.

Each pool has a pointer p (0 to size - 1). Sample 0 of a cycle starts at
p and sample 1 at (p + m0) mod size, where m0 is sample 0's count in that
pool. After the cycle the pointer advances to (p + m0 + m1) mod size, so the
pointer keeps one-cell resolution. Only the start that a sample uses is
rounded down to a multiple of ``ROTATION_STEP``. A sample with start s and
count m in a pool switches on the cells at pool positions (s + k) mod size
for k from 0 to m - 1. In the shared pool the first max(cI - 32, 0) of them
carry I and the rest Q. The pointers are zero after any reset, and a cycle
with no data leaves them unchanged.

A cell's 3-bit state is 0 (off), 1 (+I), 2 (-I), 3 (+Q) or 4 (-Q). The sign
comes from the sample's sign bit for that axis. A cell whose repair-mask bit
is set is held off, but it still takes its place in the rotation, so the
cells of the other samples do not move. The cell word holds the state of
cell c for sample s at bits 6c + 3s + 2 to 6c + 3s.

``ROTATION_STEP`` is 1, 2 or 4. It changes only where a sample starts, never
the number of cells switched on. At a step of 1 every cell of a pool is used
over time. At 2 or 4 a sample starts only at a multiple of the step, so a
cell at pool position c is switched on only by samples with more than
c mod ``ROTATION_STEP`` cells in that pool.

Pipeline and latency
--------------------

Latency is counted in whole ``core_clk`` cycles, from the edge that captures
a sample at the input register to the first ``core_clk`` edge at or after the
``seg_clk`` edge that launches its cell word. The bound is 21 cycles, and all
lanes must agree within one cycle for any ``seg_clk`` phase.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Clock
   * - E0
     - input register, with transmit-valid
     - ``core_clk``
   * - E1
     - grid index and fractions; bank addresses into the SRAMs
     - ``core_clk``
   * - E2
     - SRAM read and parity swap: N00, N01 and the row differences
       N10 - N00 and N11 - N01
     - ``core_clk``
   * - E3
     - x products fx(N10 - N00) and fx(N11 - N01) in carry-save form
     - ``core_clk``
   * - E4
     - x sums r0 and r1 - r0
     - ``core_clk``
   * - E5
     - y product fy(r1 - r0) in carry-save form
     - ``core_clk``
   * - E6
     - y sum v
     - ``core_clk``
   * - E7
     - quantizer counts (magnitude and sign) and residues
     - ``core_clk``
   * - E8
     - saturation and lane split
     - ``core_clk``
   * - E9, E10
     - lane bus stages, equal for every lane
     - ``core_clk``
   * - E11
     - lane FIFO entry
     - ``core_clk``
   * - S0
     - FIFO read and pool split
     - ``seg_clk``
   * - S1
     - thermometer codes and pool starts
     - ``seg_clk``
   * - S2
     - rotated pool masks
     - ``seg_clk``
   * - S3
     - cell states with the repair mask (the output register)
     - ``seg_clk``

Every lane writes a given sample at the same edge E11. With x the number of
core cycles from E11 to the first ``core_clk`` edge at or after the read edge
S0, the latency is 14 + x. The FIFO crossing keeps x at 3 or 4 in every lane,
so the latency is 17 or 18 cycles in every lane, with three cycles of margin
to the bound.

The interpolator takes four stages, one more than the architecture plan's
three. At ASAP7's slow corner a 15 x 8 product and its sum did not fit one
892.857 ps stage, so each product is kept in carry-save form and added in the
following stage.

FIFO crossing
~~~~~~~~~~~~~

Each lane's FIFO has eight entries of 32 bits, written on ``core_clk`` and
read on the lane's ``seg_clk``. The 4-bit write pointer is Gray coded and
reaches the read side through two two-stage synchronizers, one clocked on
the rising ``seg_clk`` edge and one on the falling edge. The falling
synchronizer's output is retimed onto the rising edge. At a read edge S the
read side therefore holds two samples of the write pointer: w, taken at the
rising edge two cycles before S, and w', taken at the falling edge half a
cycle before that.

With r the next entry to read, the read side computes the fill
n = (w - r) mod 16 and the late bit, which is set when w differs from w'
(a write landed between the two samples). It acts at S as follows.

.. list-table::
   :header-rows: 1

   * - Fill n
     - Late bit
     - Action at S
     - Position v of entry r
   * - 0
     - either
     - no read; every cell is off for this cycle (a stall)
     - 2 or less
   * - 1
     - set
     - read entry r
     - above 2, at most 2.5
   * - 1
     - clear
     - read entry r
     - above 2.5, at most 3
   * - 2
     - set
     - read entry r
     - above 3, at most 3.5
   * - 2
     - clear
     - read entry r + 1 and drop entry r (a drop)
     - above 3.5, at most 4
   * - 3 or more
     - either
     - read entry r + 1 and drop entry r (a drop)
     - above 4

Position and window
^^^^^^^^^^^^^^^^^^^

The position v of an entry is the time from its E11 edge to S, in core
cycles, less the skew D between the two sides. D is the time by which the
write pointer's change reaches a synchronizer's first stage after
``seg_clk`` does, with both clocks counted from their pins, so

    D = t(core_clk at the FIFO write registers) + t(clock to output and wire)
    - t(seg_clk at the synchronizer)

For the falling synchronizer the last term is counted from the falling edge
at the pin. Each synchronizer has its own D, and where the two differ the
rising synchronizer's D places the stall threshold and the falling
synchronizer's D the drop threshold.

Because the write side writes every cycle, the rising sample sees entry r
written when v > 2, and the falling sample when v > 2.5. The two samples
together place v in one of the half-cycle bins in the last column. The read
side accepts an entry whose position lies above 2 and at most 3.5, and so
keeps every read in that window of 1.5 cycles. A drop moves the next read to
the following entry, whose position is one cycle lower, and a stall gives
the same entry one more cycle.

The window is one cycle for the slip plus half a cycle of hysteresis. A stall
takes place at v = 2 and leaves the lane at v = 3, half a cycle short of the
drop threshold. A drop takes place at v = 3.5 and leaves the lane at
v = 2.5, half a cycle above the stall threshold. Synchronizer jitter moves a
sample across one threshold at a time, so a lane that has just slipped can't
slip back.

Latency window
^^^^^^^^^^^^^^

The latency of an entry read at S is 14 + x, where x is ceil(v + D / T) for
a core period T at a steady phase. An entry read inside the window has x of
3 or 4 exactly when D lies between 0 and T / 2, so the latency is 17 or 18
in every lane with three cycles of margin to the bound of 21. The rising
synchronizer's D must stay above 0 and the falling synchronizer's D below
T / 2, and that half cycle is the whole margin for the skew between the two
sides, the first stages' setup and hold, the drift and jitter during the
read side's lag and the duty cycle of ``seg_clk``.

.. list-table::
   :header-rows: 1

   * - Term
     - Lower edge (rising D)
     - Upper edge (falling D)
   * - Window
     - 0
     - T / 2
   * - First stage's sampling window
     - D less its hold
     - D plus its setup
   * - Drift during the lag of 5.5 cycles, at 3,920 ppm of T per cycle
     - 0.02156 T
     - 0.02156 T
   * - Jitter of ``seg_clk[k]`` against ``core_clk`` over the lag
     - 10 ps
     - 10 ps
   * - Duty cycle of ``seg_clk[k]`` at the lane's pin, 47% to 53%
     -
     - 0.03 T
   * - D with hold or setup must lie
     - at or above 0.02156 T + 10 ps
     - at or below 0.44844 T - 10 ps

Each speed grade (Speed grade 1.2 GHz) has its own limits. A layout that
serves both grades must meet the base grade's lower edge and the 1.2 GHz
upper edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade, T = 892.857 ps
     - 1.2 GHz, T = 833.3 ps
   * - Window, T / 2
     - 446.4 ps
     - 416.7 ps
   * - Drift per core cycle
     - 3.5 ps
     - 3.27 ps
   * - Drift during the lag
     - 19.3 ps
     - 18.0 ps
   * - Jitter
     - 10 ps
     - 10 ps
   * - Duty error at the upper edge, 3% of T
     - 26.8 ps
     - 25.0 ps
   * - Lower edge, rising D less hold at or above
     - 29.3 ps
     - 28.0 ps
   * - Upper edge, falling D plus setup at or below
     - 390.4 ps
     - 363.7 ps
   * - Room between the edges
     - 361.1 ps
     - 335.7 ps

At 1.2 GHz the lower edge moves down by 1.3 ps and the upper edge by
26.7 ps, so nearly all of the 29.8 ps that the half period loses comes off
the upper edge.

A first stage samples somewhere between its setup time before the edge and
its hold time after it, so a pointer change inside that interval may be seen
at either edge. The setup and hold are therefore added to D rather than
counted as a fixed aperture.

The jitter term is how far the phase of ``seg_clk[k]`` moves against
``core_clk``, beyond the drift, between a sample and the launch 5.5 cycles
later. It is a requirement on both sources (Saltator-SCPA integration
notes, Segment clock phase) and is separate from the setup uncertainty of
the constraints (27 ps at the base grade, 25 ps at 1.2 GHz). That
uncertainty covers one cycle of jitter and the skew to the neighbours'
registers on the synchronous ports. A source that spent all of it on jitter
would not fit the window, which compares a sample with edges of the same two
clocks 5.5 cycles later.

The falling sample sets the drop threshold. A high phase that is d short of
half the period moves the falling edge d earlier, so the highest read lies
at v = 3.5 + d / T and the upper edge moves down by d. The clock tree inside
the lane adds its own difference between rise and fall delays at the
falling-edge flops, which is part of the falling synchronizer's D as
measured. A high phase longer than half the period moves the drop threshold
down instead. That keeps the latency but narrows the hysteresis after each
slip by the excess.

Measured window
^^^^^^^^^^^^^^^

``scripts/check_fifo_window.py`` measures D of every pointer bit into both
synchronizers of every lane, flat on the routed top and lanes with their
extracted parasitics, at SS and FF. It takes each setup and hold from the
Liberty at the path's slews, sets the late arrival of one clock against the
early arrival of the other, and fails unless every lane lies inside the
limits above. The figures below are from its runs on the routed top of
``top-final-33`` with the routed lane of ``lane-final-15``, the layouts of
release 1.4. Release 1.4's metal-only change (``top-eco-6``) changed only
the ring node's logic on spare cells, so they hold for the release 1.4 top
as well. The
layouts were read once with the base grade's constraints and once with the
1.2 GHz constraints. D, its setup and its hold come from the layout and are
the same in both runs, and only the limits differ. Each figure gives the
range or the worst value over the eight lanes and the four pointer bits.

.. list-table::
   :header-rows: 1

   * - Term
     - SS
     - FF
   * - ``core_clk`` at the pointer registers, from the top's pin
     - 306.5 to 366.9 ps
     - 199.0 to 237.4 ps
   * - Clock to output and wire
     - 73.4 to 93.3 ps
     - 38.7 to 49.7 ps
   * - ``seg_clk`` at the rising first stages, from the top's pin
     - 135.0 to 159.2 ps
     - 88.1 to 102.9 ps
   * - ``seg_clk`` at the falling first stages, from the falling edge
     - 144.7 to 171.0 ps
     - 89.0 to 105.3 ps
   * - Least rising D less hold
     - 221.4 ps (lanes 4 to 7)
     - 133.6 ps (lanes 4 to 7)
   * - Most falling D plus setup
     - 345.9 ps (lanes 0 to 3)
     - 215.0 ps (lanes 0 to 3)
   * - Margin at the lower edge, base grade (29.3 ps)
     - 192.2 ps
     - 104.4 ps
   * - Margin at the upper edge, base grade (390.4 ps)
     - 44.5 ps
     - 175.4 ps
   * - Margin at the lower edge, 1.2 GHz (28.0 ps)
     - 193.5 ps
     - 105.6 ps
   * - Margin at the upper edge, 1.2 GHz (363.7 ps)
     - 17.8 ps
     - 148.7 ps

Every lane passes at both grades. Lanes 0 to 3 hang on the west leg of the
``core_clk`` trunk and take ``core_clk`` about 8 ps later than lanes 4 to 7
on the east leg, so they hold the least margin at the upper edge and lanes
4 to 7 the least at the lower edge.

At 1.2 GHz the upper edge at SS keeps 17.8 ps, against 44.5 ps at the base
grade, because it moves down by 26.7 ps while D stays as it is. That margin
is all that a 1.2 GHz layout may add to ``core_clk`` at the pointer
registers against ``seg_clk`` at the falling stages. A 1.2 GHz layout whose
``core_clk`` tree to the lane FIFOs comes out later than release 1.4's must
win the difference back, with a faster tree or a shorter ``core_clk`` path
to the pointer registers, and its own window must be measured again at both
grades.

The lane's constraints hold the clock to output, the wire and the first
stage's setup of every pointer bit to 130 ps, since OpenSTA checks a path
delay bound with the endpoint's setup inside. The bound starts from
``core_clk`` itself, because synthesis keeps the Gray code's top bit and the
binary pointer's top bit in one register, ``write_side.write_pointer[3]``,
which a bound naming the Gray registers missed (-42.2 ps on
``top-final-13`` with ``lane-final-5``). The duty limit was set at the upper
edge at SS, the tightest point on ``top-final-15`` (58.4 ps). The lower
edge, once estimated at about 5 ps at FF from insertion delays scaled by
0.6, had 56.3 ps on ``top-final-19`` of release 1.0 and was then the
tightest point, because the lane's ``seg_clk`` tree reaches the
synchronizers well before the 250 to 400 ps that the estimate assumed.
Since release 1.3 the lane's shorter ``seg_clk`` tree samples earlier,
which raises D, so the lower edge at FF has 104.4 ps and the upper edge at
SS is the tightest point again.

A simulation without clock delays has D = 0, on the lower edge. Under drift
towards earlier ``seg_clk`` edges it reads up to five entries at x = 2 ahead
of each stall. A testbench that checks the window under drift must
therefore give ``core_clk`` at the design a delay within the window (230 ps
is the nominal D) and count latency from its own undelayed edges.

Drift
^^^^^

While the phase drifts, the samples are taken 2 and 2.5 ``seg_clk`` cycles
before S and the cell word is launched 3 cycles after it. A drift of d ps
per core cycle therefore moves the true position up to 5.5 d from the
sampled one. The design allows a drift between ``seg_clk[k]`` and
``core_clk`` of at most 3,920 ppm of phase per core cycle. That is 3.5 ps
per cycle at the base grade and 3.27 ps at 1.2 GHz, and it takes 19.3 ps
and 18.0 ps of the margin on each side.

A slip moves the lane's position back into the window by one cycle. The
next slip in the same direction follows after about one more core cycle
T (892.857 ps, or 833.3 ps at 1.2 GHz) of sampled phase, so a lane slips
once for every core cycle that its phase moves. Counted at the pins, the
spacing differs from one cycle by the jitter of the two samples, by the
drift of one edge (at most 3,920 ppm of T) and by 5.5 times any change of
drift rate between the two slips. After a drift reversal the first slip in
the new direction needs half a core cycle of sampled phase. At the pins
that is at least T / 2 less 20 ps for the jitter of the two samples and the
drift during the lag, about 407 ps at the base grade (446.4 ps less 20 ps
and 19.3 ps) and about 379 ps at 1.2 GHz (416.7 ps less 20 ps and 18.0 ps).
A high phase longer than half the period shortens it by the excess, and so
does a falling synchronizer's D below the rising one's, by up to 19.2 ps on
``lane-final-5``. With both, the spacing is at least about 360 ps at the
base grade and about 335 ps at 1.2 GHz.

Slips, start and the read pointer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A stall or a drop is a slip and sets the lane's ``SLIP`` status. Each lane
slips on its own phase alone, and the other lanes are not affected.

A drop moves the read pointer by two entries, which would change two bits of
one Gray code at once. The read side therefore sends two Gray counters to the
write side, one of reads and one of drops, each through its own synchronizer,
and the write side adds them to rebuild the read pointer. A write that finds
the FIFO full (eight entries between the write pointer and the rebuilt read
pointer) is still made and raises the lane's ``OVERFLOW`` status. It happens
only when ``seg_clk`` stops.

The read side starts after a restart at the first edge at which the fill is
1 or more. The fill rises by one entry per edge while the FIFO fills, so the
first read normally has fill 1, with v above 2 and at most 3. Where jitter
gives it 2, the table above applies as at any read. With fill 1, its x is 4
when v + D / T exceeds 3, which happens for a share D / T of the ``seg_clk``
phases (at D = 230 ps, 230 of 893 at the base grade and 230 of 833 at
1.2 GHz). A lane therefore starts at a latency of
17 or 18 cycles, and lanes can start one cycle apart. Until the first
entry has reached the output register and the lane's repair mask has been
copied into ``seg_clk``, every cell of the lane is off. A stall before the
first read is not a slip.

The synchronizer on the falling edge is built from falling-edge scan flops.
They head a ``seg_clk`` scan chain, so the chain shifts without a lockup
latch.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``core_clk``
     - TX PLL divider, north edge
     - T, 892.857 ps at the base grade and 833.3 ps at 1.2 GHz
     - top registers, SRAMs, lane FIFO write side
   * - ``seg_clk[k]``
     - array segment k, south edge of lane k
     - T, any phase, drifting; duty cycle 47% to 53% at the lane's pin
     - lane k after its FIFO
   * - ``ring_clk``
     - control hub, north edge
     - 10 ns within 100 ppm
     - ring nodes of the top and of every lane
   * - ``scan_clk``
     - test controller, north edge
     - 10 ns, ``shift`` mode only
     - every register, through a clock mux at each tree root

The core period T is that of the speed grade (Speed grade 1.2 GHz below),
and the constraints take it from the grade. The four clocks are
asynchronous to each other. The modes are ``func`` and ``shift``. In
``shift`` mode ``test_mode`` is high, every clock mux selects
``scan_clk`` and ``scan_en`` shifts the chains. Every register is a scan
flop and no flop has an asynchronous reset.

Clock gates are ICG cells with a test enable, behind the wrapper
``clock_gate``, on the FIFO entries, on the sample pipeline and the lane
pipeline, and on the ring configuration and mask registers. The test enable
is ``scan_en``.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``core_clk`` to ``seg_clk``, each lane
     - Gray write pointer, two-stage synchronizers on both ``seg_clk``
       edges; FIFO words qualified by it
   * - ``seg_clk`` to ``core_clk``, each lane
     - Gray read and drop counters, two-stage synchronizers
   * - ``ring_clk`` to ``core_clk`` and back
     - toggle request and acknowledge, each synchronized; held words
       (table node, transmit enable) qualified by the request
   * - ``ring_clk`` to ``seg_clk`` and back, each lane
     - the same, for the repair mask
   * - ``seg_clk`` and ``core_clk`` events to ``ring_clk``
     - toggle synchronizer for slips, overflows and (release 1.1) clipped
       beats; two-stage synchronizer for level status
   * - raw resets into each domain
     - two-stage reset synchronizer

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at
most 0.8 ns with ``set_false_path -hold``. No other exception is used in
``func``.

Resets
------

The resets ``core_rst_n``, ``seg_rst_n`` and ``ring_rst_n`` are active low
and asynchronous at the pins. Each is synchronized into every domain that
needs it by two flops, and acts synchronously there. Each reset must be held
low for at least four ``ring_clk`` periods (40 ns). That length lets every
synchronizer in the slowest domain see the reset on two edges. A reset
pulse shorter than that may act in some domains and not in others.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Clears the sample pipeline, the quantizer residues, the core's copy
       of the transmit enable, the lane FIFOs, and every lane's ``seg_clk``
       pipeline and pool pointers. The masks in use and the ring registers
       keep their values. A table write in flight is lost and sets
       ``TABLE_LOST``. After release the enable is copied again from the
       ring, and the lanes restart.
   * - ``seg_rst_n``
     - Clears every lane's ``seg_clk`` pipeline, pool pointers and mask in
       use, and the lane FIFOs. The ring's mask registers keep their values
       and are copied again after release. The lanes restart.
   * - ``ring_rst_n``
     - Returns every ring register to its default, which clears
       ``TX_ENABLE`` and every repair mask, and clears the ring status. It
       also clears every lane's ``seg_clk`` pipeline and pool pointers, and
       the masks in use, which are then copied again. The core's enable
       follows, and the lane FIFOs restart.

A lane FIFO is reset as a whole. Each of the three resets is synchronized
into both of its sides, and each side stays in reset while any of them is
asserted, so neither side runs alone. After any reset the top holds
``lane_valid`` low for 128 ``core_clk`` cycles (114 ns at the base grade,
107 ns at 1.2 GHz) after its own view of all three resets has been
released. That is longer than the slowest handshake that a reset restarts:
the mask copy after a segment or ring reset waits up to three ``ring_clk``
cycles for the ring end to leave reset and then up to four ``seg_clk``
cycles, about 45 ns in all. Every lane then starts writing at the same
first beat, and starts reading at x = 3 or 4 as described above.

The two ends of every toggle handshake are reset together: each end is held
in reset by its own domain's reset and by the other end's reset, brought in
through a synchronizer. A handshake whose sending end leaves reset sends
its current word again, which is how the enable and the masks are copied
again after a reset.

The links that carry slip, overflow and clip events to ``ring_clk`` are the
exception: both of their ends are reset by ``ring_rst_n`` alone. A core or
segment reset reaches the two ends of a link at different times, and an end
reset alone would turn its toggle into a false event at the other.

Transmit enable and table writes
--------------------------------

``TX_ENABLE`` in the top's ring registers is the master copy. The core uses
its own copy, which the ring sends over the configuration handshake. A
table write is accepted only while the master copy is clear, and is then
applied by the core at the first edge at which the input register holds no
sample with transmit-valid and the core's copy of the enable is clear. So
the write port owns the SRAM inputs only after the last valid sample has
left the address stage, and gives them back before the next valid sample
reaches it. The ring does not send a set of the enable while a table write
is in flight.

A write that sets ``TX_ENABLE`` takes effect when its frame returns to the
top after passing every lane, and a write that clears it takes effect when
the frame enters the top. ``CTRL`` writes take effect in the order sent, at
any spacing, and a set that returns at the edge at which a later clear
enters is overridden by that clear. To keep that order, the top applies a
returning set only when no ``CTRL`` clear has entered in the eight
``ring_clk`` edges after the set's frame entered. Every lane node sees the
frame as it passes and keeps its own copy of the enable, which it uses to
accept or drop mask writes. So a mask write made before an enable is
applied in its lane, and copied into ``seg_clk`` within four ``seg_clk``
cycles, long before the enable frame has returned to the top. A mask write
made after it is dropped and flagged.

A ring reset also resets the ring end of the table-write handshake, so a
table write in flight is lost, and ``TABLE_LOST`` is cleared with the other
ring status. Load the table again after a ring reset.

The exact register behaviour is in the interface guide.

Clip report
-----------

The clip report is added in release 1.1. The flag register at E8 is set
for a clipped beat. It has its own comparison, A + B > 1024 for either
sample, because the mapper's saturation select is already true at exactly
1,024 cells, where nothing is removed. The event crosses to ``ring_clk``
through the same sender as a lane's slip event: a ``core_clk`` register
keeps the event pending, a toggle handshake carries it, and the ``ring_clk``
end sets the sticky ``CLIPPED`` bit in the top's ``STATUS`` at the edge at
which it sees the new request. Events that arrive while a request is
outstanding are kept and sent as one request once the acknowledge has
returned, so nothing is lost, only merged. The bit lives in ``ring_clk``, so
a clear needs no crossing. Only the acknowledge returns to ``core_clk``.

Latency is counted in ``ring_clk`` edges at the registers' clock pins after
the ``core_clk`` edge E8 of the clipped beat. The pending register takes the
flag at the next ``core_clk`` edge and the request toggles at the one after
that, unless an earlier request still waits for its acknowledge. The request
passes a two-stage synchronizer, and the bit is set at the following edge.
The later figures below allow every synchronizer to resolve one edge late.

.. list-table::
   :header-rows: 1

   * - Case
     - ``CLIPPED`` is set at ``ring_clk`` edge
   * - The beat's own request is sent at E10
     - third to fifth after E8
   * - The sender is still busy at E10 with an earlier request
     - that request sets it by the fifth edge after E8; the beat's own
       request sets it at the latest at the ninth

So the bit is set by the fifth edge after E8 in every case, through the
beat's own request or an earlier one. The ninth edge matters only when a
clear takes effect in between. A ring read returns the value that the bit
held before the edge at which byte 1 of the read frame passes the top, so a
read whose byte 1 passes at the sixth edge after E8 or later sees the clip.

A write of 1 to bit 11 clears the bit at the edge at which byte 5 passes
the top (the clear edge). A request seen at that same edge sets the bit, so
the set wins. Every clipped beat whose E8 edge comes before the clear edge
in time but whose request is seen at or after it shows again, which can
happen only when the clear edge is at most the ninth ``ring_clk`` edge after
that beat's E8. Every clipped beat whose E8 edge follows the clear edge sets
the bit again by the ninth edge after its E8. No such beat is lost, because
its request toggles after the clear.

The link is an event link, so both of its ends are reset by ``ring_rst_n``
alone. The ``core_clk`` end takes the ring reset from its own synchronizer
in ``core_clk``, never the combined reset of the configuration and table
handshakes, which ``core_rst_n`` alone would assert at one end only.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect on ``CLIPPED``
   * - ``core_rst_n``
     - None. The bit keeps its value and the link keeps running, so every
       beat clipped at an E8 edge at or before the edge at which the reset
       acted is still reported. Beats that had not reached E8 are discarded
       with the pipeline and cannot clip.
   * - ``seg_rst_n``
     - None.
   * - ``ring_rst_n``
     - Clears the bit and both ends of the link. A clip of the last beats
       that leave the pipeline while the core's enable copy falls is not
       reported. ``TX_ENABLE`` is clear after the reset, so no beat clips
       again until the control hub sets it.

The minimum reset length of four ``ring_clk`` periods holds both ends of the
link in reset together, so a ring reset never leaves a false event behind.
Shift mode can leave any value in the flag register and the link, so after
``test_mode`` falls all three resets must be applied together, which clears
``CLIPPED`` and the link.

Revision and table completion
-----------------------------

Release 1.4 adds two registers to the top's ring node, laid into the routed
top of release 1.3 in the metal layers alone (run record "Release 1.4").
``REVISION`` at address 0x03 reads a constant, the major release in bits 15
to 8 and the minor in bits 7 to 0. Each release's layout carries its own
number. The ECO top of release 1.4 reads 0x00000104, and release 1.5
reads 0x00000105. Releases before 1.4 read zero at that address, since an
address with no register reads zero, so the control hub can tell release
1.4 and later from the earlier ones.

``TABLE_DONE`` is bit 12 of ``STATUS``, a sticky bit in ``ring_clk`` beside
``TABLE_LOST``. A table write that the top accepted keeps ``TABLE_BUSY``
set until the core's acknowledge returns through the table handshake. The
bit is set at the edge at which ``TABLE_BUSY`` falls, provided the core side
is not in reset in that cycle, that is when the acknowledge reached the ring
outside a core reset. The interface guide gives the load procedure that
ends on these bits. A core reset holds the ring end of the
handshake in reset, which ends the write as lost (``TABLE_LOST``), so the
two flags never report one write twice. A write 1 to bit 12 clears the bit,
and a completion at the clearing edge wins, as for the other sticky bits.
A ring reset clears it. A core or segment reset leaves it alone.

.. list-table::
   :header-rows: 1

   * - Case
     - ``TABLE_BUSY`` and ``TABLE_DONE``
   * - Write accepted
     - ``TABLE_BUSY`` rises at the edge at which byte 5 passes the top
   * - Write applied by the core
     - ``TABLE_BUSY`` falls and ``TABLE_DONE`` rises at the same edge,
       within three ``ring_clk`` cycles while the core is idle
   * - Write in flight at a core reset
     - ``TABLE_BUSY`` falls and ``TABLE_LOST`` rises, and ``TABLE_DONE`` keeps
       its value
   * - Write dropped (``WRITE_DROPPED``, ``TABLE_OVERRUN``, ``TABLE_LOST``)
     - neither changes
   * - Ring reset
     - both clear

Floorplan
---------

The die is a strip of at least 5.5:1 between the TX DFE to the north and the
PA array to the south. The lanes sit in one row along the south edge at a pitch of L / 8, where L
is the die length. Lane k's west edge is 0.576 um east of k x L / 8, a
multiple of the M3 and M5 pitches that keeps the lane's pins on the top's
tracks and leaves lane 0's ring entry a channel at the die's west end. The
channels of at most 10 um between lanes hold no rows. The top's logic and SRAMs fill the
band north of the lanes.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Lane core
     - lane cell area with scan and 12% growth / 0.54
   * - Lane width
     - set by the strip ratio, and at least the width that the 769 south
       pins need on M3 and M5
   * - Channel
     - at most 10 um, no rows
   * - Length L
     - 8 x lane pitch
   * - Top region
     - (top cell area with 12.5% growth + SRAM area) / 0.52
   * - Band height
     - the larger of (top region - channel area) / L, counting the channels
       once, and the SRAM height plus 9.2 um, rounded up to whole rows,
       plus the 0.54 um pin margin on the north edge
   * - Die
     - L x (0.576 um + lane height + band height)

The growth figures are those measured from floorplan to routing: 11.9% in
the lane and 12.4% at the top.

No cell sits under an SRAM. The rows in the band below each macro are cut,
so the room there carries only the wires that must pass it, on M2, M4 and
M6, and M6 also crosses over the macro. With cells under the pairs, about
380 nets crossed each pair, most of them local, and a clearance of 10.8 um
overflowed at global route. With the rows cut, a band of 15.39 um routed
globally without overflow (run record "Top band routing"). The second term
of the band height adds two rows to that, because the cells would otherwise
fill 59% of the rows that remain.

The lanes sit 0.576 um above the die's south edge, a multiple of the M4 and
M6 pitches, so that their ring pins stay on the top's tracks. Each cell-word
and ``seg_clk`` port lies at the die edge directly under its lane pin, on
the same layer, and a short vertical wire joins the two.

Utilization is taken on the final layout, over every placed cell but fill,
decap and taps: 54% of each lane's core, and 52% of the top region, which is
the top's core less the lanes' footprints.

The lane's data enters at its north edge and leaves at its south edge. The
FIFO lies along the north edge and the output registers in rows along the
south edge. The ring pins are on the west (in) and east (out) edges at the
same heights, so that one lane's output meets the next lane's input across
the channel.

At the top, the samples, the ring and ``core_clk`` enter at the centre of
the north edge, where the input registers, the quantizer and the mapper sit.
The eight SRAMs form four facing pairs, two on either side of the centre,
flush with the north core edge. The macros of a pair face their pins (west
edge, M4) towards a logic island of at least 14 um between them, which holds
that pair's address registers, parity swap and first interpolator stage.
Cell words and ``seg_clk`` leave each lane's south edge.

Signals route on M1 to M6 in a lane and M1 to M7 at the top.

Power grid
----------

The lane grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top adds M5 and M6 straps over the SRAMs (their supply pins are
on M4) with M7 straps over them every 5.4 um, M7 straps over the whole die
every 10.8 um down to the lanes' M6 pins, and an M8 and M9 mesh. With the
core's M7 straps alone, about one strap of each rail crossed an SRAM, and
the SRAMs dropped 13 to 21 mV. The rows stop at the corridors under the
SRAMs, whose edges fall at every phase of the 10.8 um pitch, so each row end
with no strap of each rail within 3 um gets an M7 pair of its own 0.4 um
inside it. Static IR drop is shared as 0.5% of the supply within a lane and 2.5%
at the top.

The top's drop is taken with the lanes loaded. In the top's IR run every
lane's M6 supply pins draw the power that the lane's own workload run
measured, each SRAM draws 1.5 mW, and the run fails if a lane has no load.
The feed points model a flip-chip bump array: VDD and VSS bumps each at a
50 um pitch over the strip, each bump fed as points on the straps under its
16 um pad.

Clock trees and skew schedule
-----------------------------

``core_clk`` and ``ring_clk`` reach the lanes through trunks of their own
along the band, with one tap for every four lanes. The global router is
given M5 to M7 for clock nets above the leaves, but where the band's M6 is
full it still lays parts of a trunk on M2 and M4, whose wire is slower. The
``ring_clk`` mux stands beside its trunk's top buffer, under the port at the
middle of the strip.
The SRAM clock pins hang on a trunk under the SRAM row, and the registers
that drive lane 0's ring inputs hang on the ring register tree through a
buffer of their own. The tree builder makes the remaining trees, through the
top's clock gates, which are the x4 variant (``ICGx4_ASAP7_75t_SL``) in the
layout. It clusters the gates within 50 um and the registers within 40 um,
and a register still farther than 40 um from its leaf buffer gets a buffer
of its own. The builder pads shallow gated branches with balancing buffers
to its estimate of the deepest branch. Where a whole branch of top registers
stays late, the tree stage takes those buffers out again, as long as no
register below falls more than 25 ps under the group's mean. Every clock buffer,
trunk buffer, root gate and top clock gate is SLVT at both levels, which
keeps the top's registers within the 350 ps limit. In shift mode the ring
tree receives ``scan_clk`` through one delay cell under the port, and the
lanes through none, with offsets from the top's core registers that the
skew schedule gives for shift mode. The skew schedule gives each register
group and macro its offset from its domain's reference and its target
latency at SS, with the reasons, and is kept in the skew schedule guide. Its
main offsets are:

.. list-table::
   :header-rows: 1

   * - Domain
     - Group
     - Offset
   * - ``core_clk``
     - top registers, lane-bus stages included (reference)
     - 0
   * - ``core_clk``
     - SRAM clock pins
     - -80 ps
   * - ``core_clk``
     - lane FIFO write registers, every lane
     - +80 ps
   * - ``seg_clk``
     - lane pipeline (reference)
     - 0
   * - ``seg_clk``
     - cell-word output registers
     - 0

Insertion delay is at most 350 ps per domain and 600 ps for ``core_clk`` to
the lane FIFOs. Skew beyond the schedule is at most 80 ps per domain and
100 ps for ``core_clk`` across lanes. Achieved latencies must lie within
25 ps of the schedule at SS.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV on cells and nets and
10% on the SRAMs, whose view is typical only. Hold is checked at SS and FF.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Setup uncertainty
     - 3% of T on ``core_clk`` and ``seg_clk[k]``, rounded up to the
       picosecond (27 ps at the base grade, 25 ps at 1.2 GHz), and 300 ps on
       the 10 ns clocks
   * - Hold uncertainty
     - 8 ps
   * - Sample inputs
     - 360 ps, from the mean clock arrival at the registers
   * - Ring inputs and outputs
     - 4.5 ns, from the mean clock arrival at the registers
   * - Cell words
     - 450 ps against ``seg_clk`` at the lane's pin
   * - Port driver and load
     - ``BUFx4_ASAP7_75t_R``, 4 fF

A core stage at SS leaves about 685 ps for logic at the base grade and
about 630 ps at 1.2 GHz, once clock-to-output (about 103 ps derated), setup
(30 ps), uncertainty (27 or 25 ps) and the clock's OCV (12 ps) are taken
and the 5% derate on the logic is allowed for. The SRAM read path uses
about 380 ps of it: a 240 ps derated read, the wire, the parity swap and
setup. The two one-cycle loops, the residue and each pool pointer, are
narrow adds.

Speed grade 1.2 GHz
-------------------

A later release adds a faster speed grade. ``core_clk`` and every
``seg_clk[k]`` run at 1.2 GHz (833.3 ps), so the block takes 2.4 GS/s
against 2.24 GS/s at the base grade of 1.12 GHz (892.857 ps). ``ring_clk``
and ``scan_clk`` stay at 10 ns. The ports, the outline, the lane pitch and
the pin orders are those of release 1.4. One layout of each level is meant
to sign off at both grades, so it must meet the 1.2 GHz targets below and
the base grade's, which stay exactly as they are. Release 1.4 and earlier
releases are built and signed off at the base grade only.

The constraints take the core period T from the grade and set the setup
uncertainty of ``core_clk`` and ``seg_clk[k]`` to 3% of T, rounded up to the
picosecond. Every other target keeps its absolute figure.

.. list-table::
   :header-rows: 1

   * - Target
     - Base grade
     - 1.2 GHz
   * - ``core_clk`` and ``seg_clk[k]`` period T
     - 892.857 ps (1.12 GHz)
     - 833.3 ps (1.2 GHz)
   * - Sample rate, two samples per core cycle
     - 2.24 GS/s
     - 2.4 GS/s
   * - ``ring_clk`` and ``scan_clk`` period
     - 10 ns
     - 10 ns
   * - Setup uncertainty, ``core_clk`` and ``seg_clk[k]``
     - 27 ps
     - 25 ps
   * - Setup uncertainty, ``ring_clk`` and ``scan_clk``
     - 300 ps
     - 300 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - Sample inputs, from the mean clock arrival at the registers
     - 360 ps
     - 360 ps
   * - Cell words, against ``seg_clk`` at the lane's pin
     - 450 ps
     - 450 ps
   * - Ring inputs and outputs
     - 4.5 ns
     - 4.5 ns
   * - Insertion delay, SS
     - 350 ps per domain, 600 ps for ``core_clk`` to the lane FIFOs
     - 350 ps per domain, 600 ps for ``core_clk`` to the lane FIFOs
   * - Skew beyond the schedule
     - 80 ps per domain, 100 ps for ``core_clk`` across lanes
     - 80 ps per domain, 100 ps for ``core_clk`` across lanes
   * - Clock latency against the skew schedule, SS
     - within 25 ps
     - within 25 ps
   * - ``scan_clk`` insertion, every register
     - 350 ps
     - 350 ps
   * - Hold buffers
     - under 8% of cell area
     - under 8% of cell area
   * - SLVT cells
     - at most 35% of cells
     - at most 35% of cells
   * - Cells, sign-off ceiling
     - 40,000 per lane, 32,000 in the top
     - 40,000 per lane, 32,000 in the top
   * - Utilization, in release 1.4's outlines
     - 54% of each lane's core, 52% of the top region
     - 54% of each lane's core, 52% of the top region
   * - Channels between lanes
     - at most 10 um
     - at most 10 um
   * - Static IR drop, with 1.5 mW per SRAM
     - 0.5% in a lane, 2.5% at the top
     - 0.5% in a lane, 2.5% at the top
   * - Throughput
     - two samples every core cycle
     - two samples every core cycle
   * - Latency
     - at most 21 core cycles (18.75 ns), lanes within one
     - at most 21 core cycles (17.5 ns), lanes within one
   * - Drift of ``seg_clk[k]`` against ``core_clk``
     - 3,920 ppm, 3.5 ps per core cycle
     - 3,920 ppm, 3.27 ps per core cycle
   * - Jitter of ``seg_clk[k]`` over the FIFO's lag, duty cycle at the
       lane's pin
     - 10 ps, 47% to 53%
     - 10 ps, 47% to 53%
   * - FIFO read window, rising D less hold to falling D plus setup
     - 29.3 to 390.4 ps
     - 28.0 to 363.7 ps

Every path within ``core_clk`` or within one ``seg_clk[k]`` loses 57.6 ps
of setup slack at 1.2 GHz, the 59.6 ps of the shorter period less the 2 ps
of smaller uncertainty. The port budgets keep their absolute figures, so
they take a larger share of the shorter cycle. The FIFO read window loses
26.7 ps at its upper edge, and its lower edge is 1.3 ps tighter at the base
grade (FIFO crossing, Latency window). On release 1.4's layouts the window
keeps 17.8 ps at its upper edge at 1.2 GHz (FIFO crossing, Measured
window).

Sizes
-----

The architecture plan estimated 20,000 cells per lane and 16,000 for the top,
about 176,000 in all. Synthesis with scan measured less for the lane (run
lane-place-3 in the table of runs) and more for the top, whose figures are
those of ABC's delay script (run top-final-12), and these figures replace
the estimate. The sign-off ceilings stay at 40,000 for the lane and 32,000
for the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Placed cell area
   * - ``scpa_lane``
     - 13,305
     - 13,116
     - 1,776 um2
   * - ``scpa_top`` (own cells, SRAMs and lanes apart)
     - 23,882
     - 23,732
     - 3,122 um2
   * - Whole block (eight lanes and the top)
     -
     - 128,660
     -

``ROTATION_STEP`` is 1. A trial synthesis of the lane gave 8,394 generic
cells at a step of 1, 7,956 at 2 and 7,615 at 4, so a step of 1 comes
nearest the planned size. The lane's function is complete at that size, so
the difference from the estimate is not padded.

The outline follows from the measured areas by the rules of the floorplan
table above. The 1.2 GHz grade keeps this outline and the lane pitch.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Lane core
     - 60.480 x 61.290 um (die 61.560 x 62.370 um, 3,839.5 um2), from
       1,786.6 um2 of cells at floorplan
   * - Lane pitch and channel
     - 62.640 um, channel 1.080 um
   * - Band height
     - 15.930 um, set by the floor under the SRAMs
   * - Die
     - 501.120 x 78.876 um (39,526.3 um2), strip ratio 6.35

Scan
----

Scan chains stay inside one clock tree of one level. The lane has four
(``scan_in[1:0]`` on ``seg_clk``, ``scan_in[2]`` on ``core_clk`` and
``scan_in[3]`` on ``ring_clk``). The top has four of its own
(``scan_in[2:0]`` on ``core_clk`` and ``scan_in[3]`` on ``ring_clk``) and
passes ``scan_in[4k+7:4k+4]`` to lane k, so N = 36. No chain ends on a
synchronizer's first stage. The RTL declares the scan ports and ties the
scan outputs low; the chains are stitched after placement. The 11
clip registers that release 1.1 added by ECO are scan flops on the top's
``ring_clk`` and ``core_clk`` chains since release 1.2. The ``TABLE_DONE``
register of release 1.4 is a spare scan flop joined to the top's
``ring_clk`` chain by metal.
