Clip report ECO
===============

Release 1.1 adds the clip report (``STATUS`` bit 11 ``CLIPPED``) to the
routed top of release 1.0 by a functional ECO. ``eco/clip_report_rtl.patch``
changes the RTL and ``eco/clip_report_bench.patch`` the testbench, and
``make eco`` lays the change into the top's ``6_final.odb`` as ``make
signoff`` builds it (run ``top-final-19``). This record covers the layouts
that decided the method and the run that release 1.1 comes from.

Netlist patch
-------------

The patched RTL was synthesized with the flow's own settings. ABC maps the
whole flat netlist again, so the patched netlist has 23,820 cells against
the release's 23,882, and most of it differs in structure from the routed
top. Only the cones that the change needs are therefore copied: those of
the 11 new registers, and that of ``ring_node.entry_data[3]``, the one
start register whose cone now reaches a new register (the reply of bit
11). One new register has no name in the netlist (``_42933_``, the reply
register of bit 11), and was matched by the named registers around it.
Sign-off's equivalence check then compares the patched layout with the
patched netlist, register by register.

.. code-block:: text

   registers matched 2385
   registers new 11
   registers changed 1: ring_node.entry_data\[3\]$_SDFF_PP0_
   cells added 350 (combinational 283, registers 11, ties 0, taps 56)
   cells removed 3: _42562_ wire10060 wire10061

The clip flag's cone holds 227 of the 283 combinational cells, because ABC
built it from nodes that the mapper's saturation logic shares.

First layouts
-------------

The first layout routed only the 368 nets whose pins had changed. The
router stopped after its eight rounds with 294 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 294.
   violation type: Short
     srcs: net:lookup.sram_slot\[0\].sram.write_data\[21\] inst:ring_node.reply\[3\]$_SDFFCE_PN0P_

Of these, 43 shorts and 7 end-of-line faults lay on a new net or a new
cell. The new cells had been placed on sites that the fill had held, under
wires of unchanged nets on M1 and M2, which the router may not move. The
other 244 were spacing faults of the clock trees' non-default rule at clock
gate outputs, between shapes that the ECO did not touch. A router run on
the start alone, with one net to route, reported the same 244
(``Metal Spacing``, 62 on M1 and 182 on M2). The flow's own routing had
ended at 0, and sign-off's routing and DRC checks pass the start, so these
come from the router's reading of a routed database and not from the
layout. The ECO script counts them apart and fails only on faults that
touch a rerouted net or a new cell.

The fix was to route again the unchanged nets whose global-route guides
cross a new cell on M1 to M3, along their own guides. With them (1,443
nets) the next layout ended with no fault on a rerouted net or new cell:

.. code-block:: text

   [INFO FLW-0989] ECO: 371 nets changed, 1443 more run over new cells.
   [INFO FLW-0993] ECO: 0 router violations on rerouted nets or new cells, 198 between untouched shapes.

The flow's timing repair could not be held to the patch. With every start
cell and unchanged net held, ``repair_timing -hold`` stopped on a start
register's net (``RSZ-3009 insert_buffer failed on drvr_pin
'quantizer.magnitude\[30\]$_SDFF_PP0_/QN'``). The script now adds delay
buffers itself, one at a time, at each new endpoint below the flow's 10 ps
hold margin on placement estimates. The only one was the first
synchronizer stage of the acknowledge in ``core_clk``, on the shift path
that ``scan_clk`` times across the two trees.

That layout missed setup by 47.8 ps in sign-off (27 endpoints at SS, all
from the quantizer's magnitude registers to the mapper's lane words). The
copied cone loaded the magnitude registers directly, and one output net
rose to 13.7 fF with 178 ps of slew. Each start register's net now feeds
the new cone through a buffer of its own beside the register (56 taps), so
the start's paths see one small load more.

The next layout clocked the clip flag from a leaf net 87 ps earlier than
that of the magnitude registers that launch its data, because each new
register had taken the leaf of the nearest register on its clock net, and
missed setup by 46.2 ps there. The pending register sat on another leaf
than the flag and missed hold by 12.3 ps at FF. Each new register now takes
the leaf net of a new register that launches its data, or else that of the
nearest start register within 20 um that launches it.

Release 1.1 layout
------------------

Run ``top-eco-3`` was built by ``make eco`` after ``make signoff`` in a
clean checkout. Its layout stage took 35.9 minutes on 8 threads, 33.8 of
them in detailed routing, and the final report and GDS 1.5 minutes. Its sign-off in both modes (``signoff-top-eco-3``,
the layout, timing, logic and deck groups) gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  electrical   (port_buffers, the tool: row of release 1.0)
   figures: cells_added=352 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=1891

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``signoff-top-8``)
     - Release 1.1 (``signoff-top-eco-3``)
   * - Setup, func, SS / TT / FF
     - +10.4 / +175.4 / +228.2 ps
     - +3.7 / +175.4 / +228.2 ps
   * - Setup, shift, SS / TT / FF
     - +508.1 / +511.2 / +510.0 ps
     - +516.1 / +519.4 / +517.2 ps
   * - Hold, func, SS / TT / FF
     - +25.9 / +15.2 / +4.4 ps
     - +25.7 / +15.0 / +5.9 ps
   * - Hold, shift, SS / TT / FF
     - +25.9 / +15.2 / +4.4 ps
     - +25.7 / +15.0 / +5.9 ps
   * - Cells placed, cell area
     - 26,092; 3,452.6 um2
     - 26,441; 3,485.2 um2
   * - Wire, vias
     - 200,275 um; 261,272
     - 203,881 um; 267,544
   * - Router faults, DRC
     - 0, clean
     - 0, clean
   * - Static IR drop, clock-pin slew at TT
     - 1.77%; 41.6 ps
     - 1.75%; 41.6 ps

The worst setup path of release 1.1 runs from ``quantizer.magnitude[28]``
to a mapper lane word (+3.7 ps), one of the paths whose start register now
also drives a tap buffer. The clip flag's own path keeps more margin.

.. image:: eco_clip_region.png

The picture shows the band from x = 180 to 330 um, release 1.0 above and
release 1.1 below, with the new cells highlighted. It is drawn by
``scripts/layout_picture.sh`` with ``AREA`` and ``HIGHLIGHT`` from the
placement of both databases.

Sign-off of the patched copy
----------------------------

Sign-off's levels check takes a block's pass only on the tree of RTL and
benches that the block's own run read, and the lane's run reads the top's
files too. The lane's release pass therefore did not count for the patched
copy (``changed since: rtl/top/core_reset_control.sv`` and three more), and
``make eco`` signs the unchanged release lane off again in the copy
(SIGNOFF PASS, with the release figures, 17.3 minutes). The lock is compared
from the checkout, since the copy has no locked files beside it.

The figures of ``runs/signoff.csv`` for ``scpa_top_eco`` were written by
``signoff --record`` on ``top-eco-3``. The first full recording ran before
the lane's run in the copy had ended, so the lanes counted no power
(42.04 mW), and the power figure was recorded again with the lane's run in
place (89.80 mW, against 89.67 mW in release 1.0).

The whole ``make eco`` at commit 4bc167a, in the clean checkout in which
``make signoff`` had built release 1.0, took 39.2 minutes with its stages
up to date but the final report, and ended as follows
(``signoff-top-eco-6``):

.. code-block:: text

   SIGNOFF OPEN scpa_top_eco (not signed off): 29 passed; open: electrical; not applicable: lock, antenna, rebuilt, faults
   OPEN: 3 misses, each listed in signoff/pending (scan_clk_insertion_top)
   (flat timing, layout, port buffers, FIFO window, reset four-state check) PASS
   error: scpa_top eco_42933 (DFFHQNx1_ASAP7_75t_L) is not a scan flop
   SCAN SHIFT FAIL

The scan shift check still refused any register that is not a scan flop,
ahead of the count that ``--off-chain`` was added for. With that refusal
taken out, the check was run again alone on the same layout and passed: 36
chains, 20,963 scan flops, and 11 registers off the chains, 11 expected.
With ``--off-chain 0`` it fails (``11 registers are not scan flops, where 0
are expected``). The clock schedule check of the ECO layout gives the
functional trees as in release 1.0 (latest lane ring register 341.7 ps,
core skew 66.4 ps) and ``scan_clk`` at up to 518.0 ps on the core tree and
554.7 ps on the lanes' ``seg_clk`` trees, the listed miss.

Hand-off
--------

``make eco-handoff LANE_RUN=lane-final-8 TOP_RUN=top-eco-3`` wrote the 23
files of both levels in 9.0 minutes. The pin orders matched the
Saltator-SCPA pin orders, the manifest passed, and the views timed flat at
func setup +3.7 ps, hold +21.2 ps at SS and +5.9 ps at FF, and shift hold
+33.3 ps at SS and +10.7 ps at FF.

Testbench
---------

The patched testbench adds one run, ``test=clip``, and holds every
``STATUS`` read of every run to the clip rule. Its parts were first run as
four runs of their own, and ten hand-made breaks of the new RTL were each
caught by at least one of them: the comparison at 1,024 cells, a clear that
wins over a set, the flag kept by a ring reset or cleared by a core reset,
either end of the link on the core reset, no pending register, the request
taken without its synchronizer, one sample's flag alone, and bit 11 read as
0. The combined run of the patch was not broken by hand again. Sign-off's
own mutant and coverage checks pass on the patched copy.

Not checked
-----------

- The 11 new registers are plain flops on no scan chain, so scan neither
  loads nor observes them. The scan shift check counts them.
- Leaving shift mode without the three resets can report a clip that no
  sample made (review row C5). No simulation covers it.
- The router's clock-rule spacing reports between untouched shapes (202 in
  ``top-eco-3``) were not traced one by one. Sign-off's routing and DRC
  checks pass the layout.
- The clip flag's cone is as ABC built it inside the mapper's logic (227
  cells). A cone synthesized on its own would be smaller. It was not tried.
