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
