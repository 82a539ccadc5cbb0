Top sign-off on the corridor band
=================================

``make signoff`` ran from a clean checkout at commit da94075, with ``build/``
a link to an empty folder. It built the lane (``lane-final-6``) and then
stopped in the top's detailed routing, where 31 errors on M3 stayed through
three rounds and the router's first stubborn-tile round grew to 33 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31.
   Viol/Layer          M3
   Metal Spacing        3
   Short               27
   eolKeepOut           1
   Short srcs: net:VDD net:bus.g_lane\[1\].hop_word\[1\] bbox M3

Every error was a signal wire against a VDD or VSS pad on M3 of the stacks
that join the M1 and M2 rails to the M7 straps. Each stack had six cuts a
level across the 0.544 um strap, so its M3 pad blocked most of that width,
and the corridors leave the band's cells in fewer rows than before. A trial
with twice as many M7 straps (``top_t3``) had left 74 such errors and was
killed at 48 GB.

Fix
---

The rail-to-M7 connection now takes two cuts a level (``-max_columns 2`` in
``flow/top/pdn.tcl``), and detailed routing stops before its stubborn-tile
rounds. The top was rebuilt in the checkout on ``lane-final-6``
(``top-final-15``) and routed without error in four rounds:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5916.
   [INFO DRT-0199]   Number of violations = 547.
   [INFO DRT-0199]   Number of violations = 306.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 0.

Both levels were then signed off one by one (``signoff-lane-7``,
``signoff-top-6``) and the project's checks run on the same build, so
``make signoff`` has still not run in one piece.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-top-4`` (``top-final-13``)
     - ``signoff-top-6`` (``top-final-15``)
   * - Die
     - 501.120 x 85.050 um, 42,620.3 um2
     - 501.120 x 78.876 um, 39,526.3 um2
   * - Setup at SS
     - +11.8 ps
     - -0.35 ps on 1 endpoint
   * - Func hold at FF
     - +3.3 ps
     - +0.8 ps
   * - Shift output hold
     - -63.2 ps at SS on 1,457 endpoints
     - +62.5 ps at SS; -0.96 ps at FF on 1 endpoint
   * - Parasitics
     - 6,152 joins without wire
     - every net annotated
   * - Latest top register, latest lane ring register
     - 403.6 ps, 417.1 ps
     - 374.1 ps, 353.1 ps
   * - Clock-pin slew at TT
     - 73.5 ps on 4 pins
     - 100.9 ps on 16 pins
   * - Capacitance, slew
     - 3 drivers over 23.04 fF
     - none over; 89 pins over 320 ps at SS
   * - Static IR drop
     - 5.78% VDD, 7.85% VSS
     - 2.95% VDD, 3.16% VSS
   * - DRC, LVS, routing
     - clean
     - clean

Not checked: the DRC deck ran on 82 of the die's 408 windows. The worse
clock-pin slew sits on the ring tree's leaves that the trunk's four-pin
taps now drive, and the 89 slew misses on the lane-bus inverters into lanes
0 and 7, which the placement estimate did not show. Neither was repaired in
this round.
