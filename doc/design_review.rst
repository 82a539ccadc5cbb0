Design review
=============

The architecture plan of Saltator-SCPA was reviewed against the
requirements before any design work. Every finding came with a concrete
failing case, and every fix is now part of the Saltator-SCPA
specification or the Saltator-SCPA interface guide. The severity is
serious where the plan would have missed a requirement, and minor
otherwise.

The testbench selects its runs with ``+test=NAME``. A run of a later flow
stage is marked as not run yet. Every testbench run named below passes
on the current design.

Findings on the architecture plan
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - With nodes at I = -2048 + 256i and fx forced to 0 at i = 15, the
       256 codes from +1792 to +2047 all read node 15. A ramp table then
       stops positive peaks at 672 cells while negative peaks reach 768.
     - serious
     - The grid spans the range evenly: t = 15u, i = t >> 12 (0 to 14),
       fx = t[11:4]. All four corners exist and lie in four banks
       (specification, Input and grid).
     - Ramp table over all 4,096 codes of I and then of Q, in the model
       and in the testbench: monotonic counts reaching +768 and -768
       within one cell (``test=ramp``, passing).
   * - 2
     - Each lane started on its own synchronizer. With 100 ps of
       ``core_clk`` skew across lanes, lanes 0 and 7 were 1.11 cycles
       apart, and opposite drift of 300 ps took them to 1.8 cycles. A lane
       that started at 20 cycles passed 21 after one cycle of drift.
     - serious
     - Every lane writes a sample at the same edge and reads it inside
       one absolute window, so latency is 17 or 18 cycles. Drift beyond
       it gives a flagged slip (specification, FIFO crossing).
     - Sixteen random ``seg_clk`` phases with opposite drift ramps on
       neighbouring lanes, checking every lane at most 21 cycles and the
       spread at most one, sample by sample, with no sample excused
       (``test=drift``, passing since the read side samples the write
       pointer on both edges; review F1 to F9 below). The ``crossings``
       check of ``signoff`` on the pointer synchronizers, and
       ``check_fifo_window.py`` on the routed layouts, both passing.
   * - 3
     - ``seg_rst_n`` alone let lane 0 leave reset at a synchronized write
       pointer of 15, so it read stale entries 7 cycles behind while
       lane 1 ran 2 behind. ``core_rst_n`` alone moved the write pointer
       from 13 to 0, three bits at once.
     - serious
     - Each lane FIFO is reset as a whole from every reset, on both sides.
       The top holds ``lane_valid`` low for 128 cycles, and cells stay off
       until the lane restarts (specification, Resets).
     - Each reset alone at 40 ns, once at every write-pointer value, with
       random ``seg_clk`` phases: cells off until restart, no sample from
       before the reset, lanes within one cycle (``test=reset_alone``,
       ``test=reset_all``, ``test=reset_transfer``, passing).
   * - 4
     - On transmit disable the write port took the SRAMs while the
       datapath kept reading. An idle zero sample read the node being
       written (7,000 in I and Q) and switched 1,024 cells.
     - serious
     - Every sample carries transmit-valid, and one without it gives zero
       counts. A table write is applied only when the input register
       holds no valid sample and the core's enable copy is clear
       (specification, Transmit enable and table writes).
     - Whole-table load with ``s_axis_tvalid`` low and with random
       samples, expecting all-off cell words on every lane. Transmit
       enable toggled at every cycle offset mid-stream, first and last
       samples against the model (``test=loads``, ``test=toggle``,
       passing).
   * - 5
     - ``ring_rst_n`` alone after an even number of transfers left the
       core transmitting while status read disabled. After an odd number
       the core took the reset words as a transfer. ``seg_rst_n`` alone
       cleared a mask in use while status showed it loaded.
     - serious
     - Both ends of every handshake are reset together, and a sending end
       that leaves reset sends its word again from the ring registers,
       which are the master copy.
     - Each domain reset alone in mid-traffic, after an odd and after an
       even number of transfers: the enable and every mask in use match
       ring status, and the next write is applied or dropped and flagged
       (``test=reset_alone``, ``test=reset_transfer``,
       ``test=ring_restart``, passing).
   * - 6
     - The second lane-bus stage at +100 ps on a 300 ps reference came to
       400 ps (425 ps with tolerance) against 350 ps. ``ring_clk`` to the
       end lanes was estimated at 345 to 385 ps with RVT buffers.
     - serious
     - Bus stages sit at the reference. Only the FIFO write registers are
       late, by +100 ps, within 600 ps. ``core_clk`` and ``ring_clk`` reach
       the lanes on trunks of their own, on M5 and above with LVT buffers
       (skew schedule guide).
     - ``scripts/check_clock_schedule.py`` on the routed layout at SS: each
       group against its target within 25 ps and its most latency against
       350 ps (600 ps for the FIFOs). The lane passes (``lane-final-3``);
       the top's figures are in the README.
   * - 7
     - The band height counted the channels twice (7.6 um by the plan's
       own rule). With sets of four macros whose pins faced the centre,
       about 250 wires passed the inner macro against 185 tracks (135%).
     - serious
     - Channels are counted once. The SRAMs form facing pairs around logic
       islands of at least 14 um, so no SRAM wire passes another macro
       and at most about 120 wires pass a pair (specification, Floorplan).
     - Global route of the top with the SRAMs and lane abstracts,
       overflow and congestion read at the SRAM pairs (``make top-route``).
       The pairs overflowed until the band under the SRAMs was raised to
       13.5 um; the top then routed with no overflow and no router
       violation (``top-final-12``, run record "Top band routing").
   * - 8
     - The 5:1 outline had 6% margin. At L = 432 um the lane held
       0.107 um2 per cell, while its scan flops alone take 588 um2. At
       0.09 um2 per logic cell the die came to 4.8:1.
     - serious
     - 0.11 um2 per final cell, and the lane width is set for 5.5:1 or
       more from the first synthesis with scan and 15% growth (first
       figure 456 x 82 um, 5.6:1).
     - Lane synthesis with scan, placed at 54%, with the outline
       recomputed (501.120 x 78.300 um, 6.40:1), and the CI floorplan
       check on the ratio. Run.
   * - 9
     - At about 1.4 W/mm2, bumps 50 um apart fed at one point each gave
       about 2.4% at the top against a 2.0% share, while a lane's own
       drop was about 0.2% against 1.0%.
     - serious
     - 0.5% within a lane and 2.5% at the top. Each bump is fed as points
       on the straps under its 16 um pad (specification, Power grid).
     - ``signoff`` IR check of the top with the workload's power, the lanes
       loaded and the bump array as feed points
       (``signoff/scpa_top_bumps.toml``). Run: 5.78% on VDD and 7.85% on
       VSS at the SRAMs, not met (``signoff-top-4``). The lane's own drop is
       0.33% (``signoff-lane-5``).
   * - 10
     - ``ROTATION_STEP`` = 4 with 15 I cells per sample and starts rounded
       up returned the pointer to 0 every cycle, so cells 15 and 31 were
       never used.
     - minor
     - The pointer keeps one-cell resolution. Only each sample's start
       is rounded down to the step.
     - Lane at ``ROTATION_STEP`` = 4 with 15 and then 47 I cells per
       sample for 64 cycles: every I-pool and shared-pool cell on at
       least once (lane bench ``tb/scpa_lane_step4_tb.sv``, passing).
   * - 11
     - The port list put the lane's ring pins north, while the floorplan
       had them face the neighbouring lanes.
     - minor
     - ``ring_in`` on the lane's west edge and ``ring_out`` on its east
       edge, at the same heights (interface guide, Lane ports).
     - CI floorplan check on pin sides. Run, passing.
   * - 12
     - 892.9 - 27 - 30 - 12 - 103 ps leaves about 686 ps per core stage
       after the data derate, not the 750 ps assumed.
     - minor
     - The specification budgets 685 ps (Timing budgets).
     - Top synthesized with scan flops and placed, ``report_checks`` at
       SS: -30.6 ps. Run. The interpolator took a fourth stage to fit.
   * - 13
     - A crossing bound written as ``set_max_delay -datapath_only`` is
       rejected, because OpenSTA has no such option.
     - minor
     - ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold`` (specification, Crossings).
     - ``signoff run --early`` on both levels (``sdc`` and
       ``constrained``). Run, no failure (PARTIAL, as early runs are).

Findings of the second reading
------------------------------

A second reading of the plan found five more cases. Each held for the
plan and is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 36 34 26

   * - No.
     - Failing case
     - Fix
     - Covering test or run
   * - A
     - Each lane's window was counted from its own start. A lane that
       started one count later than its neighbour and then drifted one
       cycle stayed inside its own allowance while two counts from the
       neighbour, with no slip.
     - One absolute window of two adjacent counts, a fill of 1 or 2 at
       the read edge, common to every lane. Reading starts at the first
       visible entry (specification, FIFO crossing).
     - Phases that start neighbouring lanes on either side of a count,
       then drift one of them by a cycle: spread at most one
       (``test=two_lanes``, passing).
   * - B
     - A ``TX_ENABLE`` write sent right after a mask write to lane 7 could
       start transmission before the mask reached that lane's
       ``seg_clk`` side.
     - A set of ``TX_ENABLE`` is applied only when its frame returns to
       the top after passing every lane. A lane drops mask writes once it
       has seen the enable (``MASK_DROPPED``).
     - Mask write to each lane followed back to back by the enable: the
       mask is in use before the first valid sample, and a later mask
       write is dropped and flagged (``test=masks``, passing).
   * - C
     - A ``core_rst_n`` during table loading lost the write in flight
       without any status.
     - The sticky ``TABLE_LOST`` status, after which you load the table
       again (interface guide, Top registers).
     - ``core_rst_n`` at each cycle of a table write: ``TABLE_LOST`` set
       whenever the write was not applied (``test=reset_transfer``,
       passing).
   * - D
     - A ring reset cleared the enable and stopped the FIFO writes, but
       the readers kept running and took up the restarted writes at an
       arbitrary count.
     - ``ring_rst_n`` is synchronized into both sides of every lane
       FIFO's reset, like the other two resets.
     - ``ring_rst_n`` alone in mid-stream: every lane restarts at
       17 or 18 cycles (``test=reset_alone``, passing).
   * - E
     - The top's IR run had no load for the lanes, so the drop in the
       M7 straps and the mesh over them was taken without the lanes'
       current.
     - Each lane's M6 supply pins draw the lane's own workload power in
       the top's IR run, which fails if a lane has no load
       (specification, Power grid).
     - ``signoff`` IR check of the routed top with every lane loaded
       (``signoff-top-8``: 1.77% on VDD and 1.69% on VSS against 2.5%,
       with M7 over the SRAMs and M7 pairs at the row ends).

Reviews of later changes
------------------------

Changes to the architecture after the first layouts get the same review
before they are built. The reviewer gets the specification and the
proposed change only.

Band with the SRAM pairs at the strip's ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proposal moved each sample's two SRAM pairs to one end of the strip,
where only the end lanes' buses and the ring pass them, lowered the
clearance under the SRAMs from 13.5 to 8.0 um, raised the lanes 0.54 um
off the south edge so that every cell-word port reaches its lane pin by a
stub, and set the band by the utilization rule alone (top die 501.120 x
79.110 um). The review measured the paths on ``top-final-13`` and found the
change could not be built as proposed. It was not built.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - The address path from the input register at the centre to the
       outer pairs has 39.7 ps of slack at SS on ``top-final-13``, with
       96 um of wire costing 128 ps. At the strip's ends the pins lie
       106 to 120 um further, about -75 to -110 ps.
     - serious
     - The pairs stay beside the centre, within about 130 um of the
       sample logic. Moving them out needs an address register at each
       end, which adds a pipeline stage.
     - Setup at SS on the SRAMs' address, enable and write inputs of the
       routed top.
   * - R2
     - At the inner pair the proposal left out the sample's own read data
       and the swap's outputs, about 170 nets, so about 300 nets pass
       under a macro with 8.85 um below it: 0.81 of its tracks, against
       0.84 at 10.8 um, which overflowed.
     - serious
     - The clearance floor stays at 13.5 um until a global route of a
       smaller band shows no overflow at the pairs.
     - Global route of the placed top, overflow at the pairs.
   * - R3
     - Raised by 0.54 um, the lanes' M6 ring pins lie 28 nm off the top's
       M6 tracks (540 mod 64 nm) and M4 12 nm off.
     - serious
     - The lanes rise 0.576 um, a multiple of the M2, M4 and M6 pitches.
     - Detailed route and DRC of the ring pins on the routed top.
   * - R4
     - The lane at 230 rows holds 2,023.2 um2 of cells at 53.87%, 4.9 um2
       under 54%.
     - minor
     - The lane is hardened again at the new height and held to 54%.
     - ``check_layout.py`` on the routed lane.
   * - R5
     - The die and band rules of the specification no longer match the
       outline (lane rise, growth 1.125), and the growth was measured with
       the SRAMs beside the centre.
     - minor
     - The floorplan rules in the specification follow the scripts.
     - Utilization on the final layout.
   * - R6
     - With the interpolator left to the placer, its last stage could end
       140 um from the quantizer, where the worst path into the quantizer
       has 165.6 ps of slack today.
     - minor
     - Not built.
     - Setup at SS into the quantizer registers.
   * - R7
     - The table write crossing to the outer SRAMs (800 ps bound) would
       keep about 40 ps.
     - minor
     - Not built.
     - As for R1.
   * - R8
     - Top registers reach 403.6 ps against 350 ps already on
       ``top-final-13``.
     - minor
     - Open, listed in ``signoff/pending``.
     - ``check_clock_schedule.py scpa_top``.

Band with routing corridors under the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second proposal kept the pairs beside the centre, cut the rows under
each SRAM so that the room there carries only passing wires, set the band
by the utilization rule (15.39 um) and raised the lanes 0.576 um for the
cell-word stubs. The placed trial routed globally without overflow. The
review measured the trial and accepted the change with one more condition.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - C1
     - The rows left after the cut hold 5,275 um2, so the placed cells
       fill 59% of them and about 66% with the measured growth, above the
       placement density of 0.60.
     - serious
     - The clearance floor under the SRAMs is 9.2 um, which adds two rows
       (band 15.93 um, top die within the 39,700 um2 goal).
     - Placement and global route of the routed build.
   * - C2
     - The SRAM read into the swap registers kept 23.5 ps of setup slack
       at placement against 89.1 ps with the larger band, and the total
       negative slack at placement rose from -589 to -1,647 ps.
     - serious
     - The change is carried through the tree, routing and sign-off.
     - Setup at SS on the routed top (``signoff``).
   * - C3
     - The clearance under the SRAMs is 8.772 um, not 8.85 um, because the
       SRAMs' top edge sits on the M4 grid.
     - minor
     - Figures corrected.
     - None needed.
   * - C4
     - The lane rise of 0.576 um is a multiple of the M4 and M6 pitches
       but not of M2's. Every ring pin is on M6 and on track.
     - minor
     - Comment corrected.
     - None needed.
   * - C5
     - The specification's band rule still named the 13.5 um clearance.
     - minor
     - The Floorplan section follows the scripts.
     - None needed.

Lane FIFO read at half-cycle resolution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change samples the Gray write pointer on both ``seg_clk`` edges and
keeps each read in a window of 1.5 cycles with half a cycle of hysteresis.
The review found the logic sound and the timing budget open. The window is
now measured on the routed layouts by ``check_fifo_window.py``. F7 to F9
came up while the first six were closed. On
``top-final-13`` with ``lane-final-5`` the check fails at SS for F7, which
stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - F1
     - The falling sample sets the drop threshold, and a high phase d
       short of half the period moves the highest read to v = 3.5 + d / T.
       At the budget's D of 355 ps with drift and 10 ps of jitter the
       upper edge failed beyond d = 62 ps (43% duty), and the model read
       samples at 19 cycles for d of 70 to 90 ps.
     - serious
     - ``seg_clk[k]`` has a duty cycle of 47% to 53% at the lane's pin
       (specification, Clocks and FIFO crossing; interface guide;
       integration notes), and the window gives it 26.8 ps at the upper
       edge. The tree's rise and fall difference is measured within the
       falling synchronizer's D. The model takes the duty cycle.
     - ``test_duty_limit_keeps_window`` (falling edges 26.8 ps early at
       the check's largest D: 17 or 18), ``test_duty_beyond_limit_leaves_window``
       (40.2 ps early, or 5 ps more D: 19) and
       ``test_long_high_phase_keeps_window``, passing.
   * - F2
     - Nothing checked D, the time by which the pointer's change reaches
       the synchronizers after ``seg_clk``, counted from both pins.
     - serious
     - The lane's constraints bound the pointer into both synchronizers
       (130 ps with the first stage's setup). ``check_fifo_window.py``
       measures D of every bit into both synchronizers of every lane,
       flat with SPEF at SS and FF, and fails outside the window.
     - ``check_fifo_window.py``: fails at SS on ``top-final-13`` with
       ``lane-final-5`` (F7), passes at FF. Seen to fail with a lower
       window edge of 100 ps at FF (margin -3.0 ps) and with a hand-edited
       SPEF on bit 1.
   * - F3
     - The margin of about 5 ps at the FF lower edge came from insertion
       delays scaled by 0.6, and the 10 ps aperture and jitter term lay
       below the 27 ps setup uncertainty that sources may use.
     - serious
     - Measured: 97.0 ps at the FF lower edge and 195.8 ps at SS. The
       jitter term is a separate limit on ``seg_clk[k]`` against
       ``core_clk`` over the lag of 5.5 cycles (integration notes,
       Segment clock phase), because the 27 ps also covers skew on the
       synchronous ports.
     - ``check_fifo_window.py`` at SS and FF.
   * - F4
     - "Never slips twice within less than 446.4 ps" and "exactly one
       more core cycle" were wrong: the jitter alone gives 426.4 ps, and
       the model slipped back after 437.5 ps.
     - minor
     - About one cycle. After a reversal at least about 407 ps at the
       pins, and about 360 ps with the high phase at 53% and the falling
       synchronizer's D 19.2 ps below the rising one's.
     - ``test_slips_stay_apart``, passing.
   * - F5
     - The start was given as 17 cycles. With D = 230 ps, 230 of 893
       ``seg_clk`` phases start at 18.
     - minor
     - 17 or 18 in the specification, the interface guide and the
       integration notes.
     - ``test_start_at_upper_cycle_for_skew_of_phases``, passing. The
       testbench's restart runs accept 17 or 18.
   * - F6
     - The Crossings table named one two-stage synchronizer for the write
       pointer.
     - minor
     - Two, on both ``seg_clk`` edges.
     - None needed.
   * - F7
     - Bit 3 of the Gray pointer is the binary pointer's register
       ``write_side.write_pointer[3]``, which the bound on
       ``write_side.write_gray*`` does not name. On ``lane-final-5`` its
       clock to output and wire is 128.5 to 188.1 ps at SS through hold
       buffers, and the falling D with setup reaches 432.6 ps against
       390.4 ps in lanes 4 and 5.
     - serious
     - Open. The bound must hold that register too, or the Gray register
       must be kept apart from the binary pointer in synthesis.
     - ``check_fifo_window.py`` at SS, failing (margin -42.2 ps).
   * - F8
     - A first stage samples between its setup before the edge and its
       hold after it, up to 30.6 ps and 13.2 ps at SS, not within 10 ps
       of the edge.
     - serious
     - The check adds each first stage's setup to D at the upper edge and
       subtracts its hold at the lower, from the Liberty at the path's
       slews.
     - ``check_fifo_window.py``.
   * - F9
     - ``test_slips_stay_apart`` reversed the drift every 97 cycles, 340 ps
       of phase, so its 19 phases gave one slip and no pair to check.
     - minor
     - The drift reverses every 160 cycles, and the test requires more
       than 50 reversals.
     - ``test_slips_stay_apart``, passing.

Clip report (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

The change adds ``STATUS`` bit 11 ``CLIPPED`` and a ``core_clk`` to
``ring_clk`` event link, built from the lane's slip sender. The review
worked the link edge by edge in small Icarus benches of the project's
synchronizer wrappers, with 104 to 244 ``ring_clk`` phases, crossing wire
delays of 0 and 800 ps, and a synchronizer model that can resolve one edge
late. It found one serious case, in the plan for the RTL, and five minor
ones in the specification's wording. Each fix is in the specification's
Clip report section and the interface guide. The run ``test=clip`` belongs
to the testbench of release 1.1, which ``eco/clip_report_bench.patch``
makes from the released one.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - C1
     - The mapper's saturation select is ``A + B >= 1024``. At 512 and 512
       cells (also 768 and 256) it is true while no cell is removed, so a
       flag taken from it sets ``CLIPPED`` on a legal full-scale sample.
     - serious
     - The flag has its own comparison, A + B > 1024 per sample, ORed over
       both samples and registered at E8.
     - Model test ``test_clip_rule``; ``test=clip``, whose first part drives
       totals of exactly 1,024 cells on each sample slot (no clip) and of
       1,025 (a clip), passing.
   * - C2
     - The bound of ten edges for a request that waits for an earlier
       acknowledge does not follow from the RTL. The sweep gave seven, or
       nine with every synchronizer one edge late, never ten, so a design
       with an extra stage would pass.
     - minor
     - Nine edges, and nine in the clear window.
     - ``test=clip``: single clipped beats read at each ring edge from 0 to
       11 after E8 at random ring phases, and a clear swept over every edge
       around a clipped beat's E8, passing.
   * - C3
     - Two clipped beats one cycle apart: no request is outstanding at the
       second beat's E8, yet its own request sets the bit only at the
       seventh to ninth edge. A checker per request would fail, one on the
       bit would not.
     - minor
     - The bound is stated on the bit (set by the fifth edge after E8 in
       every case), and the ninth edge applies to a beat whose sender is
       still busy at E10.
     - ``test=clip``: beats clipped in two consecutive cycles, and every
       ``STATUS`` read of every run held to the rule on the bit, passing.
   * - C4
     - The core end reset by the combined handshake reset: after an odd
       number of reports and a clear, ``core_rst_n`` alone for 40 ns set
       ``CLIPPED`` falsely in 11 of 11 phases.
     - minor
     - The core end takes the ring reset alone from its own ``core_clk``
       synchronizer, as the lane's event links do. The specification says
       which reset never to use.
     - ``test=clip``: after one report and after two, each cleared,
       ``core_rst_n`` alone and ``seg_rst_n`` alone with ``CLIPPED``
       staying 0, read during the reset and right after it, passing.
   * - C5
     - Shift mode can leave the flag register or the link's pending event
       set, which reports a clip that no sample made.
     - minor
     - After ``test_mode`` falls, all three resets are applied together,
       which clears ``CLIPPED`` and the link (specification and integration
       notes).
     - Not simulated. The scan shift check does not follow shift with a
       functional reset.
   * - C6
     - Wording: the ring reset row counted from the synchronizer's release,
       the read did not say which value it returns at the set edge, the
       clear window did not say whether the clear edge counts, edges were
       not said to be counted at the clock pins, and a core reset did not
       say whether the beat at the reset edge is reported.
     - minor
     - Each is stated in the Clip report section.
     - None needed.

Scan clock distribution (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change rebuilds each clock mux as one ``AO22x2_ASAP7_75t_SL``
(``scan_clk`` and ``test_mode`` on ``A1`` and ``A2``, the functional clock
and the inverted ``test_mode`` on ``B1`` and ``B2``). It holds the muxes'
``scan_clk`` inputs and the lanes' ``scan_clk`` pins off the tree builder,
hangs the lane pins on a trunk of their own, and counts the shift delay
cells from the arrivals of ``scan_clk``. The review read the test layouts
``scantrunk`` (the top after its tree stage from release 1.0's placement,
and the lane) in OpenROAD with 2 threads. Wires were estimated from
placement, clock wires with M5's resistance, and the clock gates read
copies of the sequential Liberty without the test-enable condition, as the
``scan_clk`` check does. The top was timed by the lane view of release 1.0,
which the test build also read. Both release 1.0 layouts after their tree
stage were read the same way for comparison. No routed layout, SPEF or
sign-off run was made, and the flat view was not timed.

On the test layouts the muxes are connected as planned at both levels, the
shared ``AND2`` gates are gone, four delay cells stand ahead of the top's
``ring_clk`` mux and none ahead of the lanes. The functional trees moved by
1.5 ps or less at the top. In the lane, ``core_clk`` moved +1.3 ps,
``ring_clk`` -4.6 ps and ``seg_clk`` +6.4 ps. Shift-mode hold at the top
met at SS and FF on every path between the top and the lanes, the least
being +39.8 ps at FF (``lane_data`` into lane 2), with +83.2 ps into lane 0's
ring inputs, +98.5 ps from lane to lane on the ring, +90.1 ps at the
cell-word outputs and +55.9 ps at ``scan_out[3]``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - S1
     - The lanes' registers still miss the 350 ps ``scan_clk`` insertion by
       more than the plan allows. On the test layout ``scan_clk`` reaches
       the lane pins at 162.6 to 167.5 ps (SS, wires from placement),
       against 120 to 150 ps in the plan. The rebuilt lane's latest
       ``seg_clk`` register sits 257.7 ps after its pin in shift mode, and
       6.4 ps later than release 1.0's on the same estimate, so the lanes'
       ``seg_clk`` registers come to about 400 to 425 ps, a miss of 50 to
       75 ps where the plan expects at most about 35 ps. The lanes'
       ``core_clk`` and ``ring_clk`` registers reach about 347 to 357 ps,
       at or over the limit, where the plan expects 300 to 335 ps.
     - serious
     - Keep the ``scan_clk_insertion_top`` row pending with the measured
       figures, and state in the plan that the lane items miss by up to
       about 75 ps. Meeting the limit needs either a ``scan_clk`` allowance
       for the lanes in the specification, like the 600 ps of ``core_clk``
       to the lane FIFOs, or about 60 ps less in the lane's own
       ``seg_clk`` tree, which the cell-word schedule does not allow.
     - ``check_clock_schedule.py`` on the first release build: the lane
       alone 193.6, 253.9 and 190.8 ps (``lane-final-9``); at the top the
       lanes' ``core_clk``, ``seg_clk`` and ``ring_clk`` registers at 325.8,
       386.2 and 323.0 ps (``top-final-20``), the lane pins at 137.1 to
       159.0 ps. The row stays in ``signoff/pending``.
   * - S2
     - The test layout does not show the change under review. Its tree
       stage ran before the last edit of ``flow/top/cts_trunks.tcl`` and
       ``flow/top/cts.mk``, and its ``scan_clk`` trunk has three buffer
       levels with two lane pins on each leaf buffer
       (``trunk_scan_clk_7`` to ``_13``), while the ``core_clk`` and
       ``ring_clk`` trunks of the same run have two levels with four. The
       lane pin figures above, and the count of 0 delay cells for the
       lanes, are therefore those of the variant that the plan rejects.
     - minor
     - Rebuild the top's tree stage from the committed flow and read the
       arrivals at the lane pins again before the release build relies on
       them.
     - The tree stage of ``top-final-20`` built the committed trunk (four
       lane pins a buffer) and asked for 3 delay cells ahead of the ring
       mux and none ahead of the lanes (FLW 969).
   * - S3
     - At the top's own registers ``scan_clk`` lags the functional clock by
       more than the plan says. On the test layout the latest ``core_clk``
       register is reached at 345.6 ps in shift mode and 328.8 ps in
       functional mode, 16.8 ps apart against the plan's 5 ps, which leaves
       4.4 ps to the limit before routing.
     - serious
     - No change to the flow. The top's ``scan_clk`` item must be read on
       the routed release layout before the pending row is taken off.
     - ``check_clock_schedule.py scpa_top`` on ``top-final-20``: the
       latest top register at 404.0 ps in shift mode and 386.6 ps in
       functional mode, 17.4 ps apart. The functional tree itself missed
       in that build (run record "Release 1.2: respin of both levels").
   * - S4
     - The flat view counts the shift-mode port budgets from the mean over
       every register, the lanes' included, and the lanes now sit about
       80 ps (SS) after the top's registers where in release 1.0 they sat
       about 30 ps after. The lanes hold about 8 registers in 9, so the
       reference moves by about 70 ps at SS and 50 ps at FF. The top's
       ring chain output ``scan_out[3]`` arrives at 245.1 ps at FF, which
       keeps +55.9 ps of hold against the top's own reference, and by this
       estimate misses hold by up to about 10 ps in the flat view at FF.
       The ring outputs would keep about 40 ps.
     - serious
     - Count the flat view's shift-mode port budgets from the top's
       registers, as the top's own constraints do: in
       ``scripts/flat_shift.tcl``, set the input and output delays of the
       scan ports, the ring ports, the sample ports and the cell-word ports
       again with a reference pin taken from the top's registers alone
       (``at_mean_arrival`` with the ``lane_slot*`` registers left out).
     - ``flat_timing.py`` on ``top-final-20``: shift hold +28.7 ps at SS
       and +7.7 ps at FF, so the fix was not made.
   * - S5
     - The top's shift timing checks the lanes' ring and FIFO inputs
       against the lanes' ``ring_clk`` and ``core_clk`` pins as well as
       their ``scan_clk`` pins. In shift mode those pins carry ``scan_clk``
       through the top's muxes (the ring one behind its four delay cells),
       but each lane's own mux ignores them. The worst ring input check
       (+83.2 ps at FF into lane 0) is taken against the ring pin at
       206.9 ps, while the lane's ``scan_clk`` pin is reached at 105.2 ps.
       Such a check can ask for hold buffers that no register needs.
     - minor
     - In ``constraints/scpa_top_shift.sdc``, stop ``scan_clk`` at the
       lanes' functional clock pins:
       ``set_sense -stop_propagation -clocks [get_clocks scan_clk]
       [get_pins {lane_slot*.lane/core_clk lane_slot*.lane/ring_clk}]``.
     - Done in ``constraints/scpa_top_shift.sdc`` and in the flow's
       ``constraints/scpa_top.sdc`` with ``set_sense -type clock``, which
       OpenSTA needs to stop a clock. In the first top built without it, the
       repair after global route added 197 hold buffers at the lanes' ring
       inputs and global routing then overflowed. In ``signoff-top-9`` the
       only shift-mode hold miss lies inside the top.
   * - S6
     - The top was timed with release 1.0's lane view, whose ``scan_clk``
       arcs include the removed gate and its tree, about 43 to 52 ps at SS.
       With the rebuilt lane's view the lanes' outputs launch that much
       earlier, so the cell-word outputs (+90.1 ps at FF) and the lanes'
       chain outputs (``scan_out[22]``, +94.2 ps at FF) lose about 30 ps at
       FF. Paths into the lanes gain the same.
     - minor
     - None in the flow. Sign-off must read the lane views of the release
       build's lane.
     - ``signoff-top-9`` read the views of ``lane-final-9``. Its only
       shift-mode hold miss lies inside the top.
   * - S7
     - The rebuild script does not check what it reads. It takes as
       ``test_mode`` whichever scan gate input is not the ``scan_clk``
       port net, so if ``scan_clk`` reached the gate through a buffer it
       would keep the last input and could tie ``A2`` to ``scan_clk``. It
       takes as inverted ``test_mode`` whichever ``AO21`` ``A`` input is not
       the port net, without checking that an inverter of ``test_mode``
       drives it, and it rebuilds any ``AO21`` on a functional clock port.
       On the test layouts every pick was right. At the top ``A2`` and the
       inverter read two different buffered copies of ``test_mode``
       (``load_slew8716`` and ``load_slew8718``), so a check by net
       identity would fail on a correct mux.
     - minor
     - In ``flow/scripts/cts_roots.tcl``, stop with FLW 971 unless the
       gate is an ``AND2``, exactly one of its inputs is the ``scan_clk``
       port net, and both the other input and the input of the inverter
       that drives the ``AO21``'s other ``A`` pin trace back through
       buffers to the ``test_mode`` port.
     - Done as proposed. The hook stopped with FLW 971 on a copy of
       release 1.0's placed lane whose scan gate was swapped for an
       ``OR2``. A buffered ``scan_clk`` net was not tried.
   * - S8
     - The shift delay count assumes 30 ps a cell, while the
       ``BUFx2_ASAP7_75t_R`` chain takes about 25 ps a cell at SS (four
       cells 100.4 ps in release 1.0). With four cells the top's ring
       registers sit about 30 ps before its ``core_clk`` registers in shift
       mode (mean 281.2 ps against 311.4 ps on the test layout). Hold met
       at the ring ports with +108.4 ps at FF, so nothing fails.
     - minor
     - Divide by the delay of one ``CLOCK_DELAY_CELL`` measured on the
       layout, or insert the cells and measure again.
     - Not changed. ``signoff-top-9`` meets shift-mode hold at the ring
       outputs, with 3 delay cells.
   * - S9
     - The muxes are right in both modes. With ``test_mode`` at 0 the
       ``A1`` and ``A2`` term is 0 and ``Y`` follows the functional clock,
       whether ``scan_clk`` is held low or not. With ``test_mode`` at 1
       ``Y`` follows ``scan_clk``. The select is static, so the mux adds no
       glitch that the ``AND2`` and ``AO21`` pair did not have. The project
       runs no equivalence check of its own. The synthesized
       ``(scan_clk & test_mode) | (clock & ~test_mode)`` and the final AO22
       are the same function, and only the removed gate has no match. The scan shift simulation
       drives the muxes with ``test_mode`` high only.
     - minor
     - None needed. Note in the run record that the muxes' functional
       select is checked by no gate-level run.
     - Sign-off's equivalence passes at both levels of the first release
       build (``signoff-lane-10``, ``signoff-top-9``), and the scan shift
       simulation of its netlists passes through all 36 chains.
   * - S10
     - The lane's ``seg_clk`` tree comes 6.4 ps later than in release 1.0
       on the same estimate (pipeline mean 249.5 ps against 243.3 ps,
       cell-word registers 216.3 ps against 209.8 ps). On release 1.0's
       sign-off figures this puts the cell-word group at about 199 ps
       against its 185 ps target and cuts the 450 ps cell-word output budget
       by the same 6.4 ps. The lanes' ring registers come about 6 ps
       earlier, which widens the 9.9 ps left to the insertion limit in
       release 1.0.
     - minor
     - None needed if the schedule check passes. The ``AO22`` mux takes
       the ``seg_clk`` input on ``B1``, which is a few ps slower than the
       ``AO21``'s ``A1``.
     - ``check_clock_schedule.py`` on the first release build: the lane's
       pipeline at 229.3 ps and cell-word registers at 197.9 ps against
       220 and 185 ps, ring 163.5 ps (``lane-final-9``); at the top the
       cell-word registers at 184.9 ps and the lanes' ring registers at
       340.4 ps, latest. The top's own ``core_clk`` and ``ring_clk`` trees
       missed in that build for another cause (run record "Release 1.2:
       respin of both levels").
   * - S11
     - The lanes' ring trunk gets a copy of the ``ring_clk`` root mux
       (``ring_clk_trunk_mux``) beside its top buffer, with the same inputs
       as the mux of the ring register tree. In shift mode the copy passes
       ``scan_clk`` to the lanes' ``ring_clk`` pins, where no lane register
       takes it, and a second mux on the ``scan_clk`` port's net adds load
       there. Both copies must select alike in both modes.
     - minor
     - Stop ``scan_clk`` at the lanes' ``ring_clk`` pins (row S5) and give
       the copy no shift delay cells. Count the chain ahead of the ring mux
       with that mux's ``scan_clk`` input off the port's net, and move the
       chain's first cell under the port.
     - Sign-off's equivalence passes on ``top-final-24`` with the copy in
       the netlist (``signoff-top-13``); the estimates from placement
       (``top-cts-22a`` to ``22d``) put the lanes' ``scan_clk`` pins at
       135.8 to 154.2 ps, 2 ps after the build before.

Scan clock insertion (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change shortens the lane's ``seg_clk`` tree (``seg_clk`` gates as
``ICGx4`` SLVT, lifted onto the root buffer's net, a lone buffer below a
gate taken out), gives both ``seg_clk`` groups offset 0, and replaces the
three shift delay cells of the top's ring tree by shift-mode offsets read
from the schedule (run record "Release 1.3: scan_clk insertion"). The
review read the requirements, the specification, the skew schedule guide
and the plan, and recomputed its budgets from the release 1.2 figures
that the plan gives. It ran no tool.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - T1
     - The plan leaves the top's ``core_clk`` registers over the limit in
       shift mode: 20.9 ps on the ``scan_clk`` port's net and the
       functional tree's latest register at 341.7 ps gave 363.9 ps, and
       nothing on that path changes.
     - serious
     - The lone buffers below the top's clock gates are taken out (34 in
       ``top13-r2``, 8.5 ps off the latest register). Moving the
       ``core_clk`` mux toward the ``scan_clk`` port had no effect, and
       moving the trunk's top buffer under the port delayed the lanes
       (run record, "Tree-stage trials").
     - ``check_clock_schedule.py scpa_top`` in the release build
       (``top-final-32``): ``scan_clk`` reaches the top's ``core_clk``
       registers at 336.4 ps.
   * - T2
     - A ``seg_clk`` target of 170 ps fails the insertion limit within the
       group tolerance: with the lane pin at 157.2 ps and 3.8 ps between
       the two clocks flat, a group mean 25 ps over a 170 ps target puts
       the lanes' latest register over 350 ps.
     - serious
     - Both ``seg_clk`` groups take 165 ps.
     - ``check_clock_schedule.py`` at both levels in the release build:
       the lane alone 171.9 and 178.8 ps (``lane-final-14``), flat
       159.4 and 166.3 (``top-final-32``), and ``scan_clk`` at the
       lanes' ``seg_clk`` registers at 325.3 ps.
   * - T3
     - The ring registers' shift offset of -130 ps was a bound, not an
       expected latency. The tree stage kept one cell on it only through
       its lower limit, and no group would be checked against it.
     - serious
     - The row gives -55 ps, the offset that one cell under the port
       gives (``top13-r1``: 255.8 ps against 308.9 ps). The one cell stays
       as a fixed part of the ring tree's input for its wire's sake.
     - Tree-stage log (FLW 969: one cell) and ``check_clock_schedule.py
       scpa_top`` in the release build: the top's ring registers at
       304.6 ps with ``scan_clk``.
   * - T4
     - With the ring registers about 55 ps ahead of the core registers in
       shift mode, ``scan_out[3]`` (the end of the top's ring chain) and
       the ring outputs launch before the mean arrival of ``scan_clk`` from
       which their shift budget counts.
     - minor
     - ``scan_out`` is repaired against its shift budget in the flow as
       before, and the ring outputs now get the shift budget in the tree
       stage as well.
     - Sign-off's shift-mode hold at SS, TT and FF (``signoff-top-24``:
       +24.8, +12.2, +1.9 ps) and ``flat_timing.py`` in the release build (shift hold
       +28.9 ps at SS and +8.1 ps at FF).
   * - T5
     - The plan kept the specification's ``seg_clk`` reference of about
       250 ps with the cell words 100 ps ahead, which contradicts its own
       targets.
     - minor
     - The specification's figure is the first schedule's. The skew
       schedule guide gives the derived targets.
     - None needed.
   * - T6
     - The schedule files hold the new figures while the skew schedule
       guide and the specification still give 220 and -35 ps.
     - minor
     - Both documents follow the release.
     - None needed.

Revision register and table-done flag (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change adds ``REVISION`` and ``STATUS`` bit 12 ``TABLE_DONE`` to the
top's ring node by a metal-only ECO on the spare cells of release 1.3 (run
record "Release 1.4"). The review read the requirements, the interface
guide, the specification's section on the change, the RTL patch and the
plan with its spare recipe. Trial layouts on the release 1.3 build had run
by then, and the review read none of them. It worked every gate of the
recipe against the patched RTL and found them equal, and it ran no tool.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - V1
     - The guide's load procedure polled until ``TABLE_DONE`` or
       ``TABLE_LOST`` was set, which never happens when the last write is
       dropped (``TX_ENABLE`` set) or a ring reset clears every flag.
     - serious
     - The procedure ends when ``TABLE_BUSY`` is clear, and the load has
       succeeded only with ``TABLE_DONE`` set and the three other table
       flags clear.
     - Bench run ``test=table_done`` (in ``+test=loads,table_done``), whose
       17-write load follows the guide's procedure, on the patched RTL and
       netlists in ``signoff-top-eco-9``.
   * - V2
     - A ``TABLE_LOST`` left from an earlier load made every later load
       read as lost, since the procedure cleared bit 12 alone.
     - serious
     - The first step writes 0x00001700 to ``STATUS``.
     - Bench run ``test=table_done``, as for V1.
   * - V3
     - With the clear sent before the last write but one, that write's
       completion stood in for the last one, which a core reset could
       then lose while a read still showed ``TABLE_DONE``.
     - minor
     - The clear goes immediately before the last write, with no table
       write between.
     - Bench run ``test=table_done``, as for V1. Its eight clear, write and
       read triples also check that a read sees exactly one of
       ``TABLE_BUSY`` and ``TABLE_DONE``.
   * - V4
     - The register table said "applied by the core", while a core reset
       between the SRAM write and the acknowledge's arrival reports the
       write lost.
     - minor
     - The bit is defined by the acknowledge reaching the ring outside a
       core reset, and the guide says that a lost write may still have
       been applied.
     - Bench run ``test=reset_transfer``, whose 16 core-reset offsets end
       with exactly one of ``TABLE_LOST`` and ``TABLE_DONE`` set (13 lost,
       3 done).
   * - V5
     - The plan named a testbench patch that did not exist yet, and the
       release 1.3 bench reads 0 at address 0x03 and no bit 12.
     - serious
     - ``eco/revision_bench.patch`` predicts both on every read and adds
       the run of the new cases.
     - Sign-off's bench, gate simulation, coverage, mutants and the three
       planted faults in ``signoff-top-eco-9``, and the patched copy's
       function checks in CI.
   * - V6
     - The integration notes give the top's ``ring_clk`` chain as 133
       flops, inverted, which the new flop makes 134, not inverted.
     - minor
     - The integration notes follow the release.
     - ``scan_shift.py`` in ``make eco`` (``top-eco-6``): 134 flops, not
       inverted.
   * - V7
     - "``REVISION`` tells the layouts apart" overclaims: releases 1.0 to
       1.3 all read zero.
     - minor
     - Both documents say that it tells release 1.4 and later from the
       earlier ones.
     - None needed.

Speed grade 1.2 GHz (plan of the 1.2 GHz release)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 GHz release runs ``core_clk`` and every ``seg_clk[k]`` at 833.3 ps on one
layout of each level that also signs off at the base grade. The review read
the requirements, the specification's sections on the grade, the FIFO
crossing and the timing budgets, and the plan for that release with the
trial's figures above it (run record "Speed grade 1.2 GHz: groundwork and
trial"). Recomputed at 833.3 ps, the stage budget (about 630 ps), the window
edges (27.97 ps and 363.69 ps), the latency bound (21 cycles, 17.5 ns) and
the grade's table agree with the requirements and with the locked limits,
whose 0.8334 ns is the longest period that sign-off accepts. The review ran
no design tool. A short calculation script read the trial's routed timing
reports at SS and FF and the tree stage's log of ``top-1g2-final-1`` for
the figures below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - G1
     - The plan lowers the lane FIFO write group's target from 380 to
       360 ps, which only the latency check reads. The tree stage places
       the lanes' ``core_clk`` pins from
       ``constraints/scpa_top_tree_skew.csv`` (-90 ps from the top
       registers) and acts on a miss of 12 ps or more, one
       ``BUFx2_ASAP7_75t_R`` of 29.0 ps at a time. In the trial it read the
       pins at 190.3 ps against the top registers' 314.1 ps, both
       estimated from placement, and put that cell in. A pin offset of
       -110 ps still reads 13.8 ps early and gets the same cell, so the
       upper edge stays at 15.4 ps at SS. Below
       -111.8 ps the cell goes and the pins move by 29 ps, which puts the
       group's mean near 334.5 ps, 25.5 ps under a 360 ps target.
     - serious
     - The 1.2 GHz release takes the delay cell off the lanes' ``core_clk`` trunk
       with a pin offset of -125 ps in the tree schedule, and sets the lane
       FIFO write group to +40 ps (340 ps) in the skew schedule and its
       guide, with the reason. The upper edge at SS is then expected near
       44 ps, the lower edge at FF near 84 ps, and the lane bus into the
       lanes near 162 ps of setup at SS (191.4 ps in the trial).
     - The 1.2 GHz release's build: the tree stage's log (no delay cell on the lane
       pins), ``check_clock_schedule.py scpa_top``, and
       ``check_fifo_window.py`` at SS and FF.
   * - G2
     - The plan repairs the lane's slew with a 5% margin. The lane's flow
       already repairs its design rules with ``SLEW_MARGIN`` 20 (256 ps
       against 320 ps) at placement and after global route. The 110-load
       net still read 323.8 ps at FF and 308.9 ps at SS in sign-off's
       extraction
       (``signoff-lane-1g2-t1``). The excess comes from the routed wire,
       so a 5% margin before routing moves nothing and the lane's
       electrical check keeps failing.
     - serious
     - The 1.2 GHz release runs the top's drive ECO (``drive_find.tcl`` and
       ``drive_eco.tcl``, 10% of the slew limit at every corner after
       extraction) on the routed lane as well, and the lane's final stage
       fails when a pin is left inside that margin.
     - ``signoff run signoff/scpa_lane_1g2.toml`` and
       ``signoff/scpa_lane.toml``, electrical (slew at FF).
   * - G3
     - The ``scan_clk`` fix leaves both misses. In shift mode ``scan_clk``
       reaches the latest top register 11.4 ps later than ``core_clk``
       does (339.6 ps in func, 351.0 ps in shift), so the 340 ps bound,
       which the trial already met, allows about 351 ps. The ring source
       registers read 254.8 ps in func and 367.3 ps in shift, because the
       tree stage put two shift delay cells ahead of the ``ring_clk`` mux
       (core registers 311.9 ps, ring registers 204.6 ps, 52.3 ps / 30
       rounded to 2), where release 1.4 put one (297.1 ps and 206.3 ps).
       Held within 10 ps of their 240 ps target, they still reach about
       362.8 ps.
     - serious
     - The 1.2 GHz release holds the latest top register at 330 ps or less in
       func, which is 350 ps less the 11.4 ps of shift and a margin for the
       route. It puts exactly one shift delay cell ahead of the
       ``ring_clk`` mux, as the skew schedule guide states, which takes
       the ring tree to about 337 ps on the trial.
     - The 1.2 GHz release's build: ``check_clock_schedule.py scpa_top`` in shift
       mode (``scan_clk`` insertion on the ``core_clk`` and ``ring_clk``
       trees), and the tree stage's shift delay line in its log.
   * - G4
     - The plan signs off with both grades' configurations, but
       ``make signoff`` runs only ``signoff/scpa_lane.toml`` and
       ``signoff/scpa_top.toml``, whose func mode reads
       ``grade_base.sdc``. A layout built at ``SPEED_GRADE=1g2`` is then
       timed at 892.857 ps alone, where the trial's top read +69.3 ps
       against +11.8 ps at 833.3 ps, so a top with -50 ps at 1.2 GHz
       would read about +7.6 ps and pass. Sign-off's bench goals at
       1.2 GHz, the power at 833.3 ps under the top's IR drop and the port
       budgets at the shorter period run in neither ``make signoff`` nor
       CI, which runs only the early check of the 1.2 GHz configurations.
       ``check_fifo_window.py`` runs at one grade, which leaves either the
       base grade's lower edge (29.3 ps) or the 1.2 GHz upper edge
       (363.7 ps) unchecked.
     - serious
     - The 1.2 GHz release's ``make signoff`` runs ``scpa_lane_1g2.toml`` and
       ``scpa_top_1g2.toml`` beside the base configurations,
       ``check_fifo_window.py`` with ``--grade base`` and ``--grade 1g2``,
       and ``flat_timing.py`` at both grades, and fails when any of them
       fails.
     - The 1.2 GHz release's ``make signoff``: the four sign-off verdicts and both
       window runs in its log.
