Top closure: grid over the SRAMs, clock tree and ring outputs
=============================================================

``signoff-top-6`` on ``top-final-15`` left the top with IR drop over its
limit on both rails, 16 register clock pins at 101 ps of slew at TT, 89
lane-bus pins over the 320 ps slew limit at SS, setup at -0.35 ps, the
latest top register at 374.1 ps against 350 ps, and the ring outputs'
hold missed in flat timing. This record covers the runs that took those
apart, each on the same placed lane (``lane-final-6``).

IR drop
-------

A copy of the routed ``top-final-15`` was given its grid again by pdngen and
solved with sign-off's own IR scripts, instance powers and bump points. The
copy read the sign-off figures exactly (20.62 and 22.10 mV). Making one level
ideal at a time showed where each hot spot drops:

.. list-table::
   :header-rows: 1

   * - Level made ideal
     - SRAM 6, VDD (mV)
     - Row end at x 152.7, VSS (mV)
   * - none
     - 20.6
     - 22.1
   * - M1 and M2 rails
     - 20.6
     - 5.8
   * - V2 to V6
     - 13.9
     - 17.7
   * - M7
     - 15.7
     - 21.5

About one core M7 strap of each rail crosses each 14.63 um SRAM at a 10.8 um
pitch, so an SRAM's 2.1 mA went through one V6 array and up to 9.6 um of
0.288 um M6. The VSS spot was a row that ends 9.6 um of rail from its strap,
with clock balancing buffers at its end. M7 straps over the SRAMs every
5.4 um, joined to M8, and the core's M7 pairs started at 1.62 um in place of
2.7 um gave 15.3 mV on VDD and 12.6 mV on VSS on the copy. The second part
worked only because a ground strap then landed on that row end. No single
offset brings every row end near a strap, since the corridors' ends fall at
every phase of the 10.8 um pitch, and the next build put its clock buffers
at another row end (x 215.0), which dropped 20.7 mV on VSS. Each row end at
a corridor without a strap of each rail within 3 um now gets an M7 pair of
its own 0.4 um inside it, 13 pairs in all (``flow/top/pdn.tcl``).

Clock tree
----------

The latest top registers sat behind chains of the tree builder's balancing
buffers (``delaybuf_*``), up to four in series, which it had added to match
shallow gated branches to its estimate of the deepest one:

.. code-block:: text

   clkbuf_1_1_0_bus.clk -> delaybuf_4 -> delaybuf_5 -> delaybuf_2 -> delaybuf_3
     -> clkbuf_leaf_2_bus.clk -> interp.sample_slot[1].y_sum_gate.icg -> ...  374.1 ps

The tree stage now takes such a buffer out where the whole branch below it
lies more than 10 ps above the top registers' mean and no register would fall
more than 25 ps under it (``trim_balance_buffers`` in
``flow/scripts/clock_delay.tcl``). ``top-final-16`` was built with it, the
top slew margin of 20% and the SRAM grid above.

The builder had clustered by load alone: one leaf of four clock gates spanned
125 um and one register leaf 90 um, whose wires took up to 85 ps and left
register clock pins at 95 ps of slew at TT. Taking out balancing buffers had
also lengthened some unbuffered spans. The clock gates are now clustered
within 50 um and the registers within 40 um, and a register still more than
40 um from its leaf buffer gets a buffer of its own (42 groups). The nine
registers that feed lane 0's ring inputs, hung on the ring trunk's leaf of
lanes 0 to 3, saw 101 ps of clock slew there. They now hang on the ring
register tree through their own buffer. Lanes 0 to 3 still run 14 ps behind
lanes 4 to 7 without them, so the west leaf of the ring trunk itself sets
the latest lane ring register (354.0 ps in ``top-final-17``). The run record
"Ring trunk" follows that up.

Ring outputs in flat timing
---------------------------

Flat, the ring outputs' budget counts from the mean over every ring
register, the lanes' 2,632 included, which lies about 80 ps after the top's
ring registers at FF. The top's own sign-off counts from its 127 ring
registers and passes. The tree stage now repairs hold on ``ring_out_*``
against a budget 45 ps later than the top's own (``RING_OUTPUT_HOLD``).

ECO on the routed top
---------------------

A scripted ECO on the routed ``top-final-15`` (repair of slew, setup and
hold on the extracted layout, new cells legalized with the rest locked, then
incremental routing) added 63 buffers, resized 16 cells, and met every item
on placement estimates. It did not route. Extraction in the same session
left the router with about 290,000 violations in its first round, and the
stored guides made it route every net again. Rerouting only the touched nets
stopped on DRT-1231 at an untouched register's pin. Rerouting every net
within 1 um of a change (5,916 nets) stalled at 166 violations after five
rounds of 5 to 12 minutes each, and was stopped:

.. code-block:: text

   [INFO FLW-0975] Rerouting 5916 nets.
   [INFO DRT-0199]   Number of violations = 9331.
   [INFO DRT-0199]   Number of violations = 480.
   [INFO DRT-0199]   Number of violations = 169.
   [INFO DRT-0199]   Number of violations = 166.
   [INFO DRT-0199]   Number of violations = 166.

The misses that it was meant for were then removed at their causes in the
flow, so the flow has no ECO stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-final-15`` (``signoff-top-6``)
     - ``top-final-16`` (trim, slew margin, SRAM grid)
     - clustered tree, no leaf buffers
   * - Setup at SS
     - -0.35 ps
     - +22.6 ps
     - +19.8 ps
   * - Hold at FF
     - +0.8 ps
     - -3.7 ps on 1 endpoint
     - +2.3 ps
   * - Clock-pin slew at TT
     - 100.9 ps, 16 pins
     - 94.9 ps, 12 pins
     - 94.6 ps, 33 pins
   * - Slew at SS
     - 398 ps, 89 pins
     - none over
     - 347 ps, 8 pins
   * - IR drop, VDD and VSS
     - 2.95%, 3.16%
     - 2.00%, 2.14%
     - 1.99%, 1.88%
   * - Latest top register, lane ring register
     - 374.1, 353.1 ps
     - 349.5, 356.9 ps
     - not measured
   * - Flat func hold, SS and FF
     - -20.1, -32.5 ps
     - not measured
     - -22.3, -29.8 ps
