Release 1.4: revision register and table-done flag by a metal-only ECO
======================================================================

Release 1.4 adds ``REVISION`` (top address 0x03, 0x00000104) and
``STATUS`` bit 12 ``TABLE_DONE`` to the top's ring node (specification,
"Revision and table completion", and interface guide, "Top registers").
Both are laid into the routed top of release 1.3 (``top-final-32``, commit
1bf64c5) on its spare cells, in the metal layers alone. The lane does not
change. The RTL change is ``eco/revision_rtl.patch`` against the release
1.3 source, the testbench change ``eco/revision_bench.patch``, and the
layout change the recipe ``eco/revision_spares.tcl``, which ``make eco``
applies with ``flow/eco/spare_layout.tcl``.

Plan
----

The patched RTL was synthesized as the flow does (``make eco-synth``). Its
netlist holds every register of the release 1.3 synthesis under the same
name, and one more, ``ring_node.table_done``. Three registers take a new
next state: the read-data registers ``reply[2]`` and ``reply[8]`` (the
``REVISION`` bits) and ``reply[12]`` (``TABLE_DONE`` on a ``STATUS`` read).
Every other register's cone is unchanged, since ``reply[0]`` and
``reply[4]`` already shift bits 8 and 12 down to the bytes that carry them.

The patched synthesis maps the read multiplexer anew with masters that the
spare groups lack (``AND5``, ``AO221``), so its cones are not copied gate
by gate. The change is laid in as the difference from the release 1.3
cones instead, on spare masters, and sign-off's ``equiv`` check compares
the result with the patched synthesis. Each new term is ORed into the
register's old next-state net, so the old cone stays as it is. Where the
plan needs a function that the start already computes (the address byte's
upper bits at zero, entry byte 1, the ``STATUS`` write strobe), it takes
that net. The spares come from the two groups beside the ring node
(``r1c5`` and ``r1c6``, found by ``scripts/find_spare.py`` as the nearest
flop, ``AO22`` and ``NAND2`` to ``table_busy``, ``reply[2]`` and the address
decode), with the address decode and ``reply[8]``'s ``AO22`` in ``r1c6``
beside the port buffers, and from the next group west (``r1c4``, the
nearest ``OAI21`` to ``reply[12]``, which lies 23 um west of the others).

.. list-table:: Gates and the flop of the change
   :header-rows: 1

   * - Spare
     - Master
     - Function
   * - ``spare_r1c6_nand2``
     - ``NAND2x1``
     - not (``ring_in_data[0]`` and ``[1]``)
   * - ``spare_r1c6_aoi21``
     - ``AOI21x1``, B tied low
     - not (``ring_in_data[7:2]`` zero), from the start's two decodes
   * - ``spare_r1c6_nor2``
     - ``NOR2x1``
     - address byte 0x03
   * - ``spare_r1c5_mux``
     - ``AO22x1``
     - ``reply[2]`` next state: old next state, or 0x03 at entry byte 1
   * - ``spare_r1c6_mux``
     - ``AO22x1``
     - ``reply[8]`` next state, as for ``reply[2]``
   * - ``spare_r1c5_flop``
     - ``SDFHx1``
     - ``TABLE_DONE``
   * - ``spare_r1c5_inv1``
     - ``INVx1``
     - ``TABLE_DONE`` from the flop's QN
   * - ``spare_r1c5_inv0``
     - ``INVx1``
     - core side out of reset
   * - ``spare_r1c5_nor2``
     - ``NOR2x1``
     - table write acknowledged (``TABLE_BUSY`` set, handshake idle)
   * - ``spare_r1c5_nand2``
     - ``NAND2x1``
     - not (``STATUS`` write with bit 12 set)
   * - ``spare_r1c5_aoi22``
     - ``AOI22x1``
     - not (kept or set)
   * - ``spare_r1c5_aoi21``
     - ``AOI21x1``, A1 and A2 joined
     - flop's next state, cleared in ring reset
   * - ``spare_r1c5_oai21``
     - ``OAI21x1``, A1 and A2 joined
     - not (entry byte 1 with address 0x01)
   * - ``spare_r1c4_inv0``
     - ``INVx1``
     - ``reply[12]`` old next state, inverted
   * - ``spare_r1c4_oai21``
     - ``OAI21x1``
     - ``reply[12]`` next state: old next state, or ``TABLE_DONE`` on a
       ``STATUS`` read

That is 15 of the top's 308 spares (14 of its 252 spare gates and one of
its 28 flops). The pins that a gate leaves unused stay on its group's tie
net. Four pins of start cells move to new nets: the D pins of ``reply[2]``,
``reply[8]`` and ``reply[12]``, and the scan input of the table
handshake's acknowledge synchronizer.

The flop takes ``ring_clk`` from the leaf net
``clknet_3_0__leaf_ring_clock_mux.clk_out_regs``, which clocks the table
handshake's synchronizer beside it (ten pins, wired on M1 to M4). On the
top's ``ring_clk`` chain (``scan_in[3]``) it stands between ``table_busy``
and that synchronizer: its scan input takes ``table_busy``'s QN, and its QN
drives the synchronizer's scan input. Its scan enable joins the ring
node's ``scan_en`` net.

The changed nets are routed on M2 to M5, so that M6 to M9 and V5 to V8
keep the clock trunks' guides and the grid's straps as they are. The
global router gets no capacity above M5 and stops the run if a changed net's
guide reaches M6 (FLW 938), and the detailed router's top layer is M5.

The timing of each new path, from sign-off's extracted parasitics on the
release layout, is in the table under "Release build".

Trial layouts
-------------

The recipe was first laid into the routed top of release 1.3's build
(commit 1bf64c5, ``top-final-32``) in a scratch checkout.

``top-eco-4``
   The global router could not start with M5 as its top layer::

      [ERROR GRT-0029] Pin lane_slot\[0\].lane/ring_in_data[0] does not have
      geometries below the max routing layer (M5).

   The lanes' pins are on M6, so the router keeps the flow's layers and gets
   no capacity above M5 instead, and its guides are checked for M6. The
   detailed router then took ``set_routing_layers`` with M5 on top
   (``-top_routing_layer`` is deprecated, DRT-0510). It routed the 35
   changed nets on M2 to M5 with 0 violations (388 after its first pass).
   Sign-off on the trial (``signoff-top-eco-7``) passed ``equiv`` against
   the patched synthesis and ``rtl`` against the patched RTL, and slack at
   every corner in both modes. Its power and drop checks could not run,
   because the release 1.3 bench's workload read ``STATUS`` as 0x1000 on
   the patched netlist where it expects 0 (the bench patch came later). It
   failed ``frozen`` on one item::

      fail layer/M6: 1 changes: bus.g_lane[7].far_gate.gated_clk (wire new at 412.188 64.336)

   That clock net lies 180 um from the change and has the same shapes as in
   the start. Its 32 segment rules (the tree's non-default rule) were gone,
   so the DEF marked its segments ``TAPER``. The router's session holds the
   untouched nets' rules (flow guide, "Final stage"), and one net came back
   written without them.

``top-eco-5``
   The spare layout keeps a copy of every untouched wire that has a
   non-default rule, in a child block that the router does not see, and
   puts the copy back where the shapes stayed and the rules did not. The
   shared ECO routing (``flow/scripts/eco_route.tcl``) is an input of the
   top's final stage and stays as release 1.3 built it. The run gave one
   wire its rules back and found no untouched wire moved, and
   ``signoff-top-eco-8`` passed ``frozen`` (16 of 16 items) with the
   electrical check open on the port-buffer ``tool:`` row alone.

Between the trials the ``STATUS`` clear's ``NAND2`` moved from ``r1c4`` to
``r1c5``, which took the write strobe's net from 114.8 to 46.6 um.

Release build
-------------

The release was built from a clean checkout with ``build/`` a link to an
empty folder. ``make signoff`` ran at commit d01cce0 and took 5,267 s on 8
threads, with exit status 0 (``lane-final-15``, ``top-final-33``). The
lane's and the top's databases, DEFs, netlists, LEF and Liberty views are
byte for byte those of release 1.3's build (``lane-final-14``,
``top-final-32``), and the GDS files differ only in the dates of their
library and structure records. The lane's sign-off passed
(``signoff-lane-22``), and the top's ended OPEN on the port-buffer ``tool:``
row alone (``signoff-top-26``, 5,697 ports), with every check of the
project's own passing.

The checkout then moved to commit 1c95ebc. Its changes from d01cce0 are the
ECO's files and its sign-off faults, the documents and run records, the
model and its tests, CI and ``signoff/pending``, and leave every stage input
of both levels as it was. ``make eco-handoff`` and ``signoff --record`` ran
at commit 76b178c, which adds the flow guide's ECO section, the full list
of used spares in ``check_layout.py`` and the pending list without the
record row.
A second checkout of commit 5d09fa8 at another path, with ``build/`` linked
to the same folder, found every stage of both levels up to date::

   stage synth: up to date (098ac8b52e22)
   ...
   stage route: up to date (82bcd6ae840d)
   stage final: up to date (2089244266ca)

``make eco`` took 1,937 s with exit status 0. Its layout stage applied the
recipe (``top-eco-6``) with the same result as ``top-eco-5``::

   [INFO FLW-1009] Spare ECO: 15 spares used, 4 start pins moved.
   [INFO FLW-1012] Spare ECO: 35 nets changed, routed on M2 to M5.
   [INFO FLW-0919] ECO routing: 35 nets rerouted; 0 router violations on them or new cells, 0 between untouched shapes.
   [INFO FLW-1014] Spare ECO: 1 untouched wires given their rules back, 0 moved by the router ().

The release lane was signed off again in the patched copy
(``signoff-lane-eco-2``, SIGNOFF PASS with the figures of
``signoff-lane-22``). The ECO's sign-off (``signoff-top-eco-9``) ended::

   SIGNOFF OPEN scpa_top_eco (not signed off): 29 passed; open: electrical, record; not applicable: lock, antenna, rebuilt

``frozen`` passed all 16 items (the clock tree with its one new sink under
``except``), with 0 cells added, removed, moved and resized and 35 nets
rerouted. ``equiv`` against the patched synthesis and ``rtl`` against the
patched RTL passed, and so did bench (25 items), gate simulation,
coverage (lines and branches 100%), mutants (30 of 30 and 20 of 20, none
drawn in the new lines) and the three planted faults of the new logic.
The record check compared the figures with release 1.1's rows of
``runs/signoff.csv`` (19 exceptions recorded against 20 now, and 203,880
um of wire), which the ``signoff/pending`` row listed until
``signoff --record`` (``signoff-top-eco-10``) wrote release 1.4's figures.
Every check of the project's own passed on the ECO layout: the clock
schedule, flat timing with the release lanes, the layout (15 spares used,
293 unused fixed and do-not-touch), port buffers, the FIFO window, the scan
shift through 36 chains of 20,975 flops with none off a chain, and the
reset check (1,425 of 1,425 control signals known). ``make eco-handoff``
wrote the views of the ECO's top and the release lane (23 files) and timed
them flat. The lane's views there equal release 1.3's hand-off byte for
byte, but for the dates in the GDS and the SPEF headers.

.. list-table:: New paths on the release layout, sign-off's extracted parasitics
   :header-rows: 1

   * - Endpoint
     - Setup at SS, func
     - Hold at SS, func
     - Hold at FF, func
     - Shift mode (SS setup, SS hold, FF hold)
   * - ``reply[2]`` D
     - +4,549.9 ps (from ``ring_in_data[4]``)
     - +118.7 ps
     - +54.5 ps
     - not timed (D is not selected)
   * - ``reply[8]`` D
     - +4,466.5 ps
     - +204.9 ps
     - +102.8 ps
     - not timed
   * - ``reply[12]`` D
     - +4,500.1 ps
     - +147.7 ps
     - +61.0 ps (from the new flop)
     - not timed
   * - ``spare_r1c5_flop`` D
     - +4,580.9 ps (from ``ring_in_valid``)
     - +124.5 ps
     - +56.0 ps
     - +5,136.5, +124.5, +56.0 ps
   * - ``spare_r1c5_flop`` SI (from ``table_busy``)
     - +9,564.0 ps
     - +60.2 ps
     - +24.7 ps
     - +9,564.0, +60.2, +24.7 ps
   * - synchronizer SI (from the new flop)
     - +9,507.1 ps
     - +119.1 ps
     - +49.7 ps
     - +9,507.1, +119.1, +49.7 ps

The table was read with ``scripts/timing_session.tcl`` in ``sta``, flat with
the release lanes, on the sign-off's netlist and SPEF of each corner.

.. list-table:: Release 1.3 and release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3 (``signoff-top-24``, ``top-final-32``)
     - Release 1.4 (``signoff-top-eco-9``, ``top-eco-6``)
   * - Setup at SS, TT, FF, func
     - +15.2, +179.5, +228.6 ps
     - +15.3, +179.5, +228.6 ps
   * - Setup at SS, shift
     - +514.7 ps
     - +515.1 ps
   * - Hold at SS, TT, FF
     - +24.8, +12.2, +1.9 ps (FF +1.918)
     - +24.8, +12.2, +1.9 ps (FF +1.923)
   * - Flat timing, func hold at FF
     - +1.9 ps
     - +1.9 ps
   * - Wire, M2 to M5 and M6 to M7
     - 162,091.2 and 35,980.3 um
     - 162,651.4 and 35,980.3 um
   * - Vias
     - 259,282
     - 259,715
   * - Top ring registers, mean and latest at SS
     - 185.5, 198.3 ps
     - 185.6, 198.4 ps
   * - ``ring_clk`` skew beyond the schedule
     - 27.1 ps
     - 27.2 ps
   * - ``scan_clk``, top's ``ring_clk`` registers, latest
     - 304.6 ps
     - 304.8 ps
   * - Scan chains
     - 20,974 flops, the top's ``ring_clk`` chain 133, inverted
     - 20,975 flops, that chain 134, direct
   * - Power in the workload, static IR drop
     - 88.93 mW, 1.77%
     - 88.93 mW, 1.77%

The ECO moved every figure that it touched by less than 0.5 ps. The top's
hold slack at FF, +1.9 ps, lies on a path that the change does not reach.

Checks seen failing
-------------------

``spare_layout.tcl`` was run on the trial start with four bad recipes:
a spare used twice (FLW 1006), a start register named as a spare
(FLW 1005), a new net not named ``eco_*`` (FLW 1004) and a recipe that
moved a start flop by one site (FLW 1011). Each run stopped with its
message before any routing. A first try of the last case moved a spare,
which OpenDB refused for a FIRM instance (ODB-0359). The checks of a
changed net above the top layer (FLW 1015) and of router violations on the
changed nets (FLW 1013) were not seen failing, since no run gave them such
a net. Sign-off's ``frozen`` check on M6 to M9 and V5 to V8 and its routing
check judge the same layouts. ``check_layout.py`` now lists every spare in
use with its master (it listed the first eight before), and was run again
on the release layout in the patched copy.

Not run
-------

The recipe was derived from the start's cones by hand and checked by
sign-off's equivalence, not computed by a tool. Shift-mode timing of the
read-data registers' D inputs is not reported, since those inputs are not
selected in shift mode. The band picture (``runs/scpa_top_release14_spares.png``,
``top-eco-6``, the 15 spares and the changed nets highlighted over the
placement density) and the routed top (``runs/scpa_top_release14.png``) were
drawn by ``scripts/layout_picture.sh``.
