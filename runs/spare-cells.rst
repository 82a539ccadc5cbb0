Spare cells
===========

Both levels carry spare cells, so that a later functional change can be
made in the metal layers alone. Every spare is a regular-VT (``_R``) cell
of the kit, placed at the floorplan in groups on a regular grid over each
level's rows, with every input tied low and every output left open. This
record gives the plan, which was written before the test runs, and then
what those runs measured.

Plan
----

Group
~~~~~

A group is one row of eleven cells, 86 sites (4.644 um) long, with an
area of 1.254 um2. Its tie cell drives every input of the group, the clock,
scan enable and scan input of the flop included. The kit's 7.5-track
library has no 2:1 multiplexer, so the ``AO22x1`` serves as one, with a
spare inverter of the same group forming the inverted select.

.. list-table::
   :header-rows: 1

   * - Name
     - Master
     - Width (um)
     - Use
   * - ``spare_<group>_tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 0.162
     - drives the group's inputs low
   * - ``spare_<group>_inv0``, ``spare_<group>_inv1``
     - ``INVx1_ASAP7_75t_R``
     - 0.324
     - inverters, or the mux select
   * - ``spare_<group>_buf``
     - ``BUFx2_ASAP7_75t_R``
     - 0.270
     - buffer
   * - ``spare_<group>_nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 0.324
     - NAND
   * - ``spare_<group>_nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 0.324
     - NOR
   * - ``spare_<group>_aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 0.432
     - AOI
   * - ``spare_<group>_oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 0.432
     - OAI
   * - ``spare_<group>_aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 0.540
     - AOI, or a mux with inverted output
   * - ``spare_<group>_mux``
     - ``AO22x1_ASAP7_75t_R``
     - 0.486
     - 2:1 mux
   * - ``spare_<group>_flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1.350
     - register

The flop is the scan flop that the scan replacement gives every register,
so an added register can also join a scan chain by a metal change. The
group name is ``r<row>c<column>``, counted from the south-west, so
``get_cells spare_*`` finds every spare and ``spare_r1c2_*`` one group.
The drive strengths are the smallest outside the project's dont-use list.

Grid and count
~~~~~~~~~~~~~~

``flow/scripts/spare_cells.tcl`` runs as the ``POST_TAPCELL_TCL`` hook of
both levels, after the taps and before the power grid, which then connects
the spares' supply pins with the other cells. It lays a grid of
``SPARE_GRID`` (columns by rows) over the bounding box of the level's rows
and places each group at the free row span nearest to its grid point.
Only rows are used, so the group keeps out of the lane slots, the SRAMs and
their cut rows at the top, and it overlaps no tap or macro.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Groups
     - Spare area
     - Share of cell area
     - Regions checked
   * - ``scpa_lane`` (each copy)
     - 4 x 4 over the core
     - 16
     - 20.1 um2
     - 0.99% of 2,023.2 um2
     - four quadrants, 4 groups each
   * - ``scpa_top``
     - 14 x 2 over the band
     - 28
     - 35.1 um2
     - 1.02% of 3,452.6 um2
     - seven slices of the band, west to east, 4 groups each

The eight lane copies hold 128 groups between them, so the chip holds 156.

Protection
~~~~~~~~~~

Every spare instance and every tie net is marked do-not-touch in the
database, and every spare is fixed (``FIRM`` in the database, ``FIXED`` in
DEF). The resizer's ``remove_buffers``, ``repair_design`` and
``repair_timing``, detailed placement and clock tree synthesis then leave
them where they are. Note that odb refuses to connect or disconnect a pin of
a do-not-touch cell or net, so an ECO must clear the mark on the spare and on
its group's tie net before it rewires them. The spares are inserted after the
floorplan's ``eliminate_dead_logic``, which would otherwise remove every
cell with open outputs, and after its ``repair_tie_fanout``.

Scan
~~~~

Spare flops are never stitched. ``scan_stitch.tcl`` skips every instance
named ``spare_*``. ``scripts/scan_shift.py`` sets aside every unused spare
flop (``QN`` open), prints how many it set aside, and counts neither them
as scan flops off the chains nor as registers without scan. A spare flop
that an ECO has connected is a scan flop like any other, and must be on a
chain.

Equivalence
~~~~~~~~~~~

Sign-off proves the final netlist against the synthesized one, output by
output and register by register. A spare drives no net, so it is in the
fan-in of no output and of no other register. The spare flops are registers
that the synthesized netlist lacks, and their clock pins are tied low.

Cell, area and utilization figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are placed standard cells, so the cell count, the cell area and
the utilization of ``scripts/check_layout.py`` include them. The lane's
floorplan is sized from the cell area before the hook runs, so its core and
die do not change (3,839.5 um2 in the release build, against the goal of at
most 3,900 um2). On the release 1.1 lane, whose routed cell area is 1,966.3
um2 at 53.05%, the spares add about 0.54%, to about 53.6% against the
specification's 54%. At the top they add about 0.4% to the region's 48.76%.
``check_layout.py`` prints the spare area beside the utilization, so the
functional figure can be read off.

Layout check
~~~~~~~~~~~~

``scripts/check_layout.py`` counts the spares of each level by master and
by region. A group is complete when it holds all eleven cells. The check
misses when a level has fewer complete groups than planned, when a region
has fewer than its share, or when an unused spare is not fixed or not
do-not-touch. Spares in use are counted and listed, and are not misses.

Next ECO
~~~~~~~~

``scripts/find_spare.py`` reads a database (``6_final.odb`` by default)
and prints the unused spare of a given master that lies nearest to a point
or to an instance, with its place and the distance. A spare is unused when
none of its outputs is connected.

Test runs
---------

The hook was tried on copies of the release builds of both levels, from
their synthesized netlists, through the floorplan and placement of the
flow (4 threads). The top ran on the release lane's views, which hold no
spares. The lane was then taken on through the clock tree, routing and
finish, with the flow scripts of the last commit. The top was not, and no
release build was changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-spares-1``
     - ``top-spares-1``
   * - Groups placed, cells
     - 16, 176
     - 28, 308
   * - Spare area
     - 20.1 um2
     - 35.1 um2
   * - Largest distance of a group from its grid point
     - 0.10 um
     - 9.78 um
   * - Die
     - 61.560 x 62.370 um (3,839.5 um2), as in the release
     - 501.120 x 78.876 um, as in the release
   * - Fixed cells at detailed placement (release)
     - 1,695 (1,519)
     - 8,267 (7,959)
   * - Setup worst slack after placement repair (release)
     - +2.32 ps (+5.29 ps)
     - -7.56 ps (-8.24 ps)
   * - Utilization at placement, spares included
     - 48.57% (1,800.4 um2)
     - 45.48% (3,173.7 + 702.2 um2)
   * - Spares in the placed cell area
     - 1.11%
     - 1.11%
   * - Scan flops stitched
     - 2,329 of 2,329 functional
     - 2,331 of 2,331 functional

The slack is the flow's own report with ideal clocks. At the top, the
groups of six columns fell on the cut rows under an SRAM pair and were
placed at the edge of the corridor, up to 9.78 um from their grid points.
Every group still lies in its planned slice of the band.

Final lane
~~~~~~~~~~

All 176 spares of ``lane-spares-1`` reach ``6_final.odb``, ``6_final.v`` and
``6_final.def``, where each is ``FIXED`` at the place that the floorplan gave
it. ``check_layout.py`` on that database passed every item, the spare
items included:

.. code-block:: text

   PASS  lane core utilization                    53.61% (1987.1 um2)      at most 54%
   spares: 176 cells in 16 groups, 20.1 um2 (1.01% of the cell area)
   PASS  scpa_lane spare groups                   16 complete of 16        16, each of 11 cells
   PASS  scpa_lane spare groups by region         4 or more                4 in each of 4
   PASS  scpa_lane spares fixed and do-not-touch  176 of 176 unused        every unused spare

The release lane holds 1,966.3 um2 at 53.05% on the same die, so the
spares take the lane 0.56% nearer the specification's 54%. Detailed
routing ended with 0 violations. After the clock tree's repair the flow
reported a setup worst slack of +2.50 ps and a hold worst slack of -24.32
ps (release +6.99 ps and -27.34 ps). These are the flow's own figures, and
no sign-off run was made on this layout.

Sign-off
~~~~~~~~

``signoff run signoff/scpa_lane.toml --early`` on the lane's ``3_place.odb``
gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passing. It found 0 register clock pins without a clock and 0 registers
clocked in no mode, so the spare flops' tied clock pins were not flagged.
The top's early run (with the release lane's views) passed the same five
checks.

To test equivalence, the placed database of each level stood in for
``6_final.odb`` in a scratch results folder with the level's synthesized
netlist (``signoff run ... --only equiv,structure,crossings -D
results=...``). On the lane, equiv proved 777 of 777 outputs and 2,329 of
2,329 registers, so the 16 spare flops were not among the compared
registers, and structure found no undriven net, unread input or fighting
driver. Crossings passed. On the top, equiv proved 6,153 outputs, 2,331
registers and 752 macro inputs, and structure passed. Crossings failed on
the entry for the clip report's handshake, which the release netlist
predates, and on nothing that concerns the spares. Sign-off printed no
note on the spares in any of these runs.

Scan
~~~~

``scripts/scan_shift.py`` on the placed netlists set aside 16 unused spare
flops in the lane and 28 at the top, and passed: 4 of 4 chains on the
lane, and 36 of 36 on the top with every lane, with 0 registers off the
chains. With one spare flop's ``QN`` wired to a net by hand, it failed as
it should, with ``1 scan flops are on no chain, first spare_r0c0_flop``.

Layout check and spare search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check_layout.py`` passed on both placed databases, with every group
complete and 4 groups in each region. On a copy of the lane with group
``r1c2`` removed, it exited 1 with two misses:

.. code-block:: text

   complete groups                 4          3          4          4     15
   MISS  scpa_lane spare groups                   15 complete of 15        16, each of 11 cells
   MISS  scpa_lane spare groups by region         south-east 3             4 in each of 4

``find_spare.py`` on the placed lane:

.. code-block:: text

   $ scripts/find_spare.py NAND2x1 --at 30 30 --db .../3_place.odb
     spare_r1c2_nand2 NAND2x1_ASAP7_75t_R at 36.774 23.625 um, 13.15 um away (Manhattan), ...
   $ scripts/find_spare.py SDFHx1 --near 'write_side.write_pointer[2]$_SDFFE_PN0P_' --db ...
     spare_r3c1_flop SDFHx1_ASAP7_75t_R at 24.813 54.135 um, 10.15 um away (Manhattan), ...

It exits 1 with a message on a master that the libraries lack
(``FOO2x1``), on a master with no spares (``NAND3x1``,
``XOR2x1_ASAP7_75t_R``), on a point outside the die, on an unknown
instance, and on a copy of the lane
whose 16 spare NAND gates were all wired: ``error: all 16 spares of
NAND2x1_ASAP7_75t_R are in use``. On that copy ``check_layout.py`` listed
the 16 gates as in use and still passed.

Checks outside the spare work
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four of the project's checks counted every scan flop or register and did
not know the spares: ``scripts/check_floorplan.py`` gave ``MISS scan flops
on chains 2329 of 2345`` on the placed lane, and ``flat_timing.tcl``,
``clock_latency.tcl`` and so ``check_clock_schedule.py`` would count the
spare flops' tied clock pins as registers without a clock. Each now sets an
unused spare flop aside (open outputs, or no clock and a ``spare_`` name)
and prints how many it set aside.

The first lane built with the spares (``lane-r12-1``) failed two items of
sign-off, because ``global_connect`` skips do-not-touch cells and left the
spares' supply pins open: ``grid`` (352 supply pins on no net) and ``ir``
(176 cells whose current could not be counted). The hook now joins each
spare's ``VDD`` and ``VSS`` itself. In the release build (``lane-final-9``,
``signoff-lane-10``) both items pass, and sign-off's equivalence, structure,
LVS and electrical checks pass with the spares in place. ``check_layout.py``
on the release build:

.. code-block:: text

   PASS  lane core utilization                    53.73% (1991.6 um2)      at most 54%
   spares: 176 cells in 16 groups, 20.1 um2 (1.01% of the cell area)
   PASS  scpa_lane spare groups                   16 complete of 16        16, each of 11 cells
   PASS  scpa_lane spare groups by region         4 or more                4 in each of 4
   PASS  scpa_lane spares fixed and do-not-touch  176 of 176 unused        every unused spare
   PASS  top region utilization                   49.18% (3488.3 + 702.2 um2) at most 52% of 8521.7 um2
   spares: 308 cells in 28 groups, 35.1 um2 (1.01% of the cell area)
   PASS  scpa_top spare groups                    28 complete of 28        28, each of 11 cells
   PASS  scpa_top spare groups by region          4 or more                4 in each of 7
   PASS  scpa_top spares fixed and do-not-touch   308 of 308 unused        every unused spare

The lane's utilization rose from 53.05% in release 1.0 to 53.73%, of which
the spares are 0.54 points, within the 54% limit, and the lane's die is
unchanged (3,839.5 um2 against its 3,900 um2 goal).

An ECO that uses a spare must clear the do-not-touch mark on the cell and
on its group's tie net before it can rewire them, and must stitch a spare
flop that it puts to use into a chain, or ``scan_shift.py`` fails on it.
``make eco`` does not yet use spares. The group's contents and counts are
written in ``check_layout.py`` as well as in ``spare_cells.tcl``, so a
change to ``SPARE_GRID`` must change both.
