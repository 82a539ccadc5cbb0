Ring trunk: lane ring insertion
===============================

In the release run of commit baba73a the latest lane ring register of the
top (``top-final-18``) sat at 354.0 ps at SS against the 350 ps insertion
limit, and every other figure of the top passed. This record covers the
two trials that followed, each from the placed top of that run, with the
clock tree, routing and finish run again (8 threads).

Cause
-----

The arrival at each lane's ``ring_clk`` pin was read stage by stage from the
routed database and its SPEF at SS:

.. code-block:: text

   _43059_/Y (AO21x2, ring_clk mux)   72.3 ps   slew 78.8 ps, 13.2 fF
   trunk_ring_clk_4/Y (top)          114.8 ps   x 242.5 um
   trunk_ring_clk_5/A (west)         149.1 ps   127 um of wire
   trunk_ring_clk_6/A (east)         138.3 ps   117 um of wire
   lane_slot[0].lane/ring_clk        216.0 ps
   lane_slot[7].lane/ring_clk        204.8 ps

Two things set the latest pin. The root mux, an AO21x2 left by the placer
28 um west of the trunk's top buffer, drove three BUFx24 inputs and its
wire from a 42 ps input slew and took 53 ps. The trunk's west leg took
10.8 ps more than its east leg over nearly the same length, and the global
router had laid 48 um of it on M2 and 69 um on M4. The clock layers
(M5 to M7) that the flow gives the router are not held where the band's M6
is full, which it is along the row just north of the lanes, so the trunks'
horizontal runs take whatever layer has room. On these resistive layers a
leg's delay grows with the square of its length.

Trials
------

``top-final-18a`` put the trunk's top buffer beside the mux. The mux then
gave 61.9 ps, and lanes 0 to 3 came 31 ps earlier, but the east leg grew to
146 um and took 42.8 ps, so lanes 4 to 7 reached 216.3 ps, as late as lane
0 had been. The legs must stay equal.

``top-final-18b`` moved the mux instead, to the trunk's top buffer at the
lanes' mean x, under the ``ring_clk`` port at the middle of the strip
(``CLOCK_ROOT_AT_TRUNK`` in ``flow/top/cts.mk``). The legs keep their
lengths, and the mux gives 52.6 ps. The tree stage's schedule of the lanes'
ring pins was moved from 20 ps after the top's ring registers to their mean,
so that a faster trunk never draws a delay cell. The stage estimated the
pins 9.3 ps after the top's ring registers, so the old offset would have
asked for 10.7 ps, just under the 12 ps at which the stage inserts a cell.
The commit that made the change gave a delay cell as its reason, which
this estimate does not bear out.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - ``top-final-17``
     - ``top-final-18a``
     - ``top-final-18b``
   * - Mux output
     - 72.3 ps
     - 61.9 ps
     - 52.6 ps
   * - Lane ring pins, lanes 0 to 3
     - 204.9 to 216.0 ps
     - 174.4 to 184.4 ps
     - 190.9 to 202.0 ps
   * - Lane ring pins, lanes 4 to 7
     - 190.6 to 204.8 ps
     - 203.2 to 216.3 ps
     - 170.5 to 190.8 ps
   * - Top ring registers, mean
     - 198.5 ps
     - not measured
     - 181.1 ps
   * - Lane ring registers, mean and latest
     - 337.9, 354.0 ps
     - not measured
     - 320.9, 340.1 ps
   * - Setup, hold at FF (sign-off timing)
     - +11.0, +3.0 ps
     - +1.3, +3.0 ps
     - +10.4, +4.4 ps

On ``top-final-18b`` ``check_clock_schedule.py scpa_top`` and
``flat_timing.py`` passed, with sign-off's timing, power and IR checks run
alone. The west leg was still 15.5 ps slower than the east one there,
although both are nearly all M6 now. The west leg jogs 4.4 um north on M5
and runs 9 um on M2, and the east leaf runs 63 um on M2:

.. code-block:: text

   trunk_ring_clk_4_net  M6 231 um, M5 11 um, M2 9 um, M4 3 um
   trunk_ring_clk_5_net  M6 188 um
   trunk_ring_clk_6_net  M6 125 um, M2 63 um

The 9 um of M2 and its via stacks do not account for the whole 15.5 ps, and
the rest was not traced. Routing the trunks on M6 and M7 alone was not
tried.
