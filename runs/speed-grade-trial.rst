Speed grade 1.2 GHz: groundwork and trial
==========================================

Release 1.5 is to run ``core_clk`` and every ``seg_clk[k]`` at 1.2 GHz
(833.3 ps) on one layout of each level that also signs off at the base
grade (specification, "Speed grade 1.2 GHz"). This record covers the work
that prepares it: release 1.4's change folded into the source, the core
period as one variable, the testbench at both periods, and a trial of both
levels at 833.3 ps. No release was built.

Fold of release 1.4
-------------------

``eco/revision_rtl.patch`` and ``eco/revision_bench.patch`` were applied
to ``rtl/`` and ``tb/`` at commit 91db8f8, and ``REVISION`` then set to
0x00000105 in ``rtl/top/top_ring_node.sv`` and in the bench's expected
value. The folded RTL was compared with release 1.4's patched RTL by a diff
of the files: the patches were applied to an export of commit e0754d4 and
``diff -r`` run against the folded ``rtl/`` and ``tb/``. The only
differences are the two constant lines::

    diff -r patched/rtl/top/top_ring_node.sv rtl/top/top_ring_node.sv
    28c28
    <   localparam logic [31:0] REVISION = 32'h0000_0104;
    >   localparam logic [31:0] REVISION = 32'h0000_0105;
    diff -r patched/tb/scpa_top_tb.sv tb/scpa_top_tb.sv
    336c336
    <   localparam logic [31:0] REVISION = 32'h0000_0104;
    >   localparam logic [31:0] REVISION = 32'h0000_0105;

The three planted faults moved to ``signoff/scpa_top_checks.toml``, the
revision fault now reading release 1.4's number. On the folded source
sign-off's lock, design, bench (25 items), coverage and mutants passed, and
``faults`` passed 3 of 3 (559 s). The model's revision test reads 1.5 and
also decodes release 1.4's value.

Core period as one variable
---------------------------

``constraints/grade_base.sdc`` and ``constraints/grade_1g2.sdc`` set
``core_period``. The functional SDCs of both levels take the clocks'
period and the setup uncertainty, 3% of the period rounded up, from it. The
flow guide lists every figure that follows the period.

Both levels' constraints were read by ``sta`` on release 1.4's final
netlists, with the SDCs of commit e0754d4 and with the new ones at the base
grade, and written out by ``write_sdc``. The written files are identical,
line for line, for the lane's and the top's flow SDC and functional
sign-off SDC:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Lines written
     - Before and after at 892.857 ps
   * - ``scpa_lane.sdc`` (flow)
     - 2,566
     - identical
   * - ``scpa_lane_func.sdc`` (sign-off, func)
     - 2,565
     - identical
   * - ``scpa_top.sdc`` (flow)
     - 19,488
     - identical
   * - ``scpa_top_func.sdc`` (sign-off, func)
     - 19,423
     - identical

The top's functional file holds, as the timer reads it, 10 clocks
(``core_clk`` and ``seg_clk_0`` to ``_7`` at 892.857 ps with 27 ps of setup
uncertainty, ``ring_clk`` at 10 ns with 300 ps, 8 ps of hold uncertainty on
all), 116 input and 12,306 output delays (360 ps on the samples and 4.5 ns
on the ring from the mean arrival, 450 ps on the cell words against each
``seg_clk_k``), 4 ``set_max_delay`` of 800 ps with 4 ``set_false_path
-hold``, and the derates. The lane's holds 3 clocks, 84 input and 1,554
output delays, 9 ``set_max_delay`` and 5 ``set_false_path``. At the 1.2 GHz
grade exactly 36 lines of the top's file and 4 of the lane's differ: each
``create_clock`` of ``core_clk`` and ``seg_clk`` at 833.3 ps, and each of
their setup uncertainties at 25 ps. Sign-off's early check of
``scpa_lane_1g2`` on the trial's placed lane read the same (``period
0.8333``, setup uncertainty 0.025) and passed.

Testbench at both periods
-------------------------

``scripts/run_tests.py`` runs every bench run at each grade's period, taken
from the grade files. Every time in the bench that follows the period is
now derived from it: the drift limit (3,920 ppm of the period, 3,500 and
3,267 fs per cycle), the least slip spacing after a reversal (407 and
378 ps), the random ``seg_clk`` phases, the spread of the clip-reset
assertion, and the step-4 lane bench's half period. The bench now checks
at time zero that the ``core_clk`` delay it gives the design, 230 ps at
both grades since it stands for a layout delay, lies inside the read
window, and fails with ``+core_delay_ps=370`` at 833.3 ps. Windows counted
in core cycles (transmit-enable and restart windows) stay in cycles. At the
base period every run's log is line for line what it was. The FIFO crossing
model takes the period, and its 1.2 GHz tests reproduce the bench's drift
run: for all 16 phase sets and 8 lanes the first latency after restart, the
sequence of 17 and 18 and the slip count and direction agree.

The test command passed 29 runs, none listed, in 288 s on 4 threads. The
FIGURE lines of the two runs at each period:

.. list-table::
   :header-rows: 1

   * - Run
     - 892.857 ps
     - 833.3 ps
   * - ``test=workload``
     - ``samples_per_kcycle 2000``, ``latency_cycles 17``
     - ``samples_per_kcycle 2000``, ``latency_cycles 18``
   * - ``test=drift +seed=1``, 16 random phase sets
     - worst latency 18, spread 1, 30,075 samples
     - worst latency 18, spread 1, 30,741 samples

The workload run in full at 833.3 ps, then its figures at 892.857 ps::

    [0 ns] test workload, seed 1, core_clk period 833300 fs, 230000 fs later at the design
    [20959 ns] workload: 7 beats of the stream clip, the first at beat 145
    FIGURE samples_per_kcycle 2000
    FIGURE latency_cycles 18
    [25005 ns] CLIPPED: 5 reads held to one value, 0 reads allowed either value saw it set and 0 clear
    [25005 ns] TABLE_DONE: 7 reads held to one value, 0 reads allowed either value saw it set and 0 clear
    [25005 ns] latency 17 to 18 over the run, 4810 samples compared across lanes, 0 of them more than one cycle apart, rotation steps 0x1
    BENCH PASS

    [0 ns] test workload, seed 1, core_clk period 892857 fs, 230000 fs later at the design
    FIGURE samples_per_kcycle 2000
    FIGURE latency_cycles 17
    [25187 ns] latency 17 to 17 over the run, 4684 samples compared across lanes, 0 of them more than one cycle apart, rotation steps 0x1
    BENCH PASS

Sign-off's bench at 1.2 GHz (``scpa_top_1g2``, design, bench) passed 25
items with ``bench_latency_cycles=18`` and ``bench_samples_per_kcycle=2000``.
The workload's latency is one cycle longer at 1.2 GHz because the same
230 ps of ``core_clk`` delay is a larger share of the shorter cycle.

Release 1.4's layouts at 1.2 GHz
--------------------------------

Release 1.4's routed layouts (``top-final-33``, ``lane-final-15``) were
timed flat in ``sta`` with their extracted parasitics and the 1.2 GHz
constraints. 131 endpoints miss setup at SS, by up to 42.3 ps, in five
classes (``scripts/path_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class (start to end unit)
     - Endpoints
     - Worst
     - Logic depth, L/R/SL
     - Worst path
   * - ``sample_in`` to ``lookup`` (grid index into the SRAM address)
     - 21
     - -42.3 ps
     - 20, 5/6/9
     - ``sample_data[41]`` to ``sram_slot[6]`` ``addr_in[1]``
   * - ``lookup`` to ``swap`` (SRAM read and parity swap)
     - 35
     - -36.4 ps
     - 19, 1/9/9
     - ``held_parity[0]`` to ``corner_step[71]``
   * - ``quantizer`` to ``mapper`` (saturation and lane split)
     - 45
     - -34.9 ps
     - 13, 1/5/7
     - ``magnitude[1]`` to ``g_lane_word[1].word[3]``
   * - ``swap`` to ``interp``
     - 29
     - -22.1 ps
     - 19, 5/6/8
     - ``held_frac_x[2]`` to ``sum_j1[13]``
   * - ``interp`` inside
     - 1
     - -15.1 ps
     - 16, 3/10/3
     - ``sum_j0[5]`` to ``step_y[22]``

Wire is 24 to 49 ps of each path, so every class is logic that release 1.4
repaired only as far as 892.857 ps needed. The FIFO window keeps 17.8 ps at
its upper edge at SS (specification, "FIFO crossing").

Trial at 1.2 GHz
----------------

Both levels were built from the folded source with ``SPEED_GRADE=1g2`` in
a build folder of their own (commit b50ebaa for the flow, 0e1e35f for the
report targets): the lane to its views (``lane-1g2-1``) and the top
through its global route (``top-1g2-grt-1``, ``make top-grt``), in 1,861 s
on 8 threads. Global route had no overflow. With no overflow and the flow's
own repair at global route meeting setup at its 20 ps margin, the top was
then routed and finished (``top-1g2-final-1``, route 20.9 min). Its final
stage first stopped in the drive ECO, which ended its script with
``return`` when it found no net to mend (commit dde1299 ends the session
instead). Scan flops, clock gates, the skew schedule, the OCV derates and
the 1.2 GHz uncertainty are in every run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 at 892.857 ps
     - Trial at 833.3 ps
   * - Lane setup, hold at SS / FF (sign-off timing)
     - +3.6 ps, +5.7 ps
     - +6.4 ps, +5.9 ps (``signoff-lane-1g2-t1``)
   * - Lane slew
     - clean
     - 17 pins over 320 ps at FF, by up to 3.8 ps, all on one net
   * - Lane SLVT, hold buffers, utilization
     - 20.37%, 3.61%, 53.04%
     - 20.38%, 3.68%, 53.02%
   * - Lane power in the workload, IR drop
     - 5.87 mW, 0.45%
     - 6.24 mW, 0.41% (``signoff-lane-1g2-ir1``)
   * - Top's own cells' power in the workload, top IR drop
     - 4.80 mW, 1.77%
     - 5.16 mW, 1.83% (``signoff-top-1g2-ir1``)
   * - Top setup at SS, TT, FF (sign-off timing)
     - +15.3, +179.5, +228.6 ps
     - +11.8, +208.0, +298.1 ps (``signoff-top-1g2-t1``)
   * - Top hold at SS, TT, FF
     - +24.8, +12.2, +1.9 ps
     - +30.0, +15.7, -0.7 ps (one input port at FF)
   * - The same top at 892.857 ps
     -
     - setup +69.3 ps, hold -0.7 ps (``signoff-top-t-trial``)
   * - Top flat timing with every lane
     - setup +15.3 ps, hold +1.9 ps at FF
     - setup +11.8 ps, hold +25.4 ps at SS and +3.5 ps at FF
   * - Top SLVT, hold buffers, region utilization
     - 16.87%, 1.96%, 48.80%
     - 25.58%, 2.00%, 48.96%
   * - Setup ECO in the final stage (the flow's extraction)
     - +6.8 to +15.2 ps, 44 swaps to SLVT
     - -18.1 to +11.8 ps, 195 swaps to SLVT
   * - FIFO window at SS, upper edge (lanes 0 to 3 / 4 to 7)
     - 44.5 ps
     - 15.4 / 21.5 ps
   * - FIFO window at FF, lower edge
     - 104.4 ps
     - 105.9 ps
   * - ``core_clk`` at the lane FIFO write registers, mean and latest
     - 358.6, 367.1 ps
     - 363.5, 369.9 ps
   * - ``core_clk`` skew beyond the schedule, across lanes
     - 69.6, 15.7 ps
     - 64.0, 12.0 ps
   * - ``scan_clk`` insertion, ``core_clk`` / ``seg_clk`` / ``ring_clk`` trees
     - 336.4, 325.4, 317.2 ps
     - 351.0, 322.2, 367.3 ps (limit 350)

The sign-off runs in this table are ``signoff run`` with ``--only
timing`` or ``--only power,ir`` and ``-D`` pointing at the trial's results,
under the 1.2 GHz configurations unless named otherwise. The electrical
item also lists the top's port-buffer ``tool:`` row, tried again here: the
check still counts 5,697 ports at lane pins. Every other functional
schedule group lies within its 25 ps (ring source registers 254.5 ps against
240). The top's power counts the lanes and SRAMs from their Liberty views
and ``power.macro_mw`` (38.9 mW of the trial's 44.0 mW, 84.1 of release
1.4's 88.9 mW), which sign-off marks as estimates, so only the top's own
cells are compared. Its drop peaks at an SRAM both times.

Lines from the reports of the routed trial::

    signoff-top-1g2-t1
    FAIL  slack        35 of 36 items passed
            fail hold/func/FF: -0.000671 ns (at least 0), s_axis_tdata[16] to sample_in.sample_data[16]$_SDFF_PN0_/D; 1 of 5107 endpoints miss
    setup/func/SS 0.011756 ns, sample_in.sample_data[21]$_SDFF_PN0_/QN to lookup.sram_slot[2].sram.macro/addr_in[2]
    figures: period_ns=0.8333 setup_slack_ns=0.011756 hold_slack_ns=-0.000671 timed_endpoints=22110

    check_fifo_window.py --grade 1g2
      window 0.0 to 416.6 ps, less 17.97 ps of drift and 10.0 ps of jitter at each edge and 25.0 ps of duty error at the upper: 27.97 to 363.69 ps
      PASS  slow lane 0 upper edge             margin 15.4 ps             falling D + setup 348.2 ps (bit 1), at most 363.7 ps
      PASS  fast lane 4 lower edge             margin 105.9 ps            rising D - hold 133.9 ps (bit 3), at least 28.0 ps

    check_clock_schedule.py scpa_top
      MISS  scan_clk insertion, core_clk tree                    351.0 ps                 at most 350 ps
      MISS  scan_clk insertion, ring_clk tree                    367.3 ps                 at most 350 ps

The slack at global route read differently. The flow's repair after global
route ended at +20.1 ps of setup and 10 ps of hold. ``make top-grt-report``,
which routes the database again to estimate its wires, read -0.8 ps of
setup, -18.7 ps of hold at FF on the lane bus into lane 3, and -35.3 ps at
the FIFO window's upper edge. Its route lays the ``core_clk`` trunks as
ordinary nets, without the M6 guides that ``clock_guides.tcl`` gives them
after the flow's own global route, so it adds up to 48 ps of wire to the
trunk ahead of the lanes' ``core_clk`` pins. The routed figures above are
the ones the plan below uses.

Near-critical setup classes of the routed trial (paths under 30 ps at SS,
flat):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Logic depth, L/R/SL
     - Launch / capture clock
   * - ``sample_in`` to ``lookup`` (SRAM address)
     - 13
     - +11.8 ps
     - 15, 1/3/11
     - 324.2 / 185.7 ps
   * - ``lookup`` to ``swap`` (SRAM read)
     - 9
     - +15.3 ps
     - 18, 0/5/13
     - 327.7 / 264.2 ps
   * - ``interp`` to ``quantizer``
     - 6
     - +19.6 ps
     - 15, 0/6/9
     - 311.5 / 254.5 ps
   * - ``quantizer`` to ``mapper``
     - 8
     - +21.7 ps
     - 17, 2/2/13
     - 289.4 / 272.1 ps

Release 1.4's worst hold at FF
------------------------------

Release 1.4's worst hold at FF (+1.9 ps, ``signoff-top-eco-9``) is the scan
path from ``core_reset.restart_count[7]`` to
``swap.corner_base[34]``'s scan input, through two hold buffers. The
flow's own parasitics read the same +1.928 ps on the routed top. On the
global-routed database that repair worked on, the path had +17.1 ps at FF,
above the repair's 10 ps margin, so repair added nothing more. Between
global route and extraction the capture clock at ``corner_base[34]``,
behind the gate ``swap.gate_slot[0].corner_gate``, came 7.3 ps later, the
launch clock 3.7 ps earlier and the data 2.6 ps faster, which took 15.2 ps.
The flow repairs no hold after detailed routing, and the final stage's
setup ECO only keeps its own swaps 10 ps clear of hold. The trial's worst
hold at FF is of the same kind: an input port path, ``s_axis_tdata[16]``
into ``sample_in.sample_data[16]``, whose capture register sits 45 ps after
the mean arrival that the port's minimum delay counts from.

Plan for release 1.5
--------------------

No class fails within its cycle on the trial, so no pipeline stage is
added and the latency stays as specified. Release 1.5 rebuilds both levels
at ``SPEED_GRADE=1g2`` and signs off with both grades' configurations. The
fixes, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
   * - SRAM address (``sample_in`` to ``lookup``), +11.8 ps
     - grid index and bank address (t = 15u, parity, address) into a
       macro clocked 80 ps early by the schedule
     - keep the SRAM clock offset and the pairs' islands, and repair with
       SLVT as the trial did, then take the last picoseconds in the
       final-stage setup ECO; reach at least +10 ps at SS
   * - SRAM read and parity swap, interpolator, quantizer and mapper,
       +15 to +22 ps
     - logic of 15 to 18 cells, already two thirds SLVT
     - threshold voltage and sizing by repair and the setup ECO; no
       change of function
   * - Lane slew at FF, 17 pins of one 110-load net
     - a repair buffer (``BUFx10``) whose routed net reaches 324 ps at FF
       while SS reads 309 ps, although the lane already repairs slew with a
       20% margin before routing
     - run the top's drive ECO (``drive_find.tcl`` and ``drive_eco.tcl``,
       10% of the limit at every corner on the extracted database) on the
       routed lane too, and stop the lane's final stage on a pin left
       inside that margin (design review G2)
   * - FIFO window upper edge, 15.4 ps at SS
     - ``core_clk`` at the FIFO write registers against ``seg_clk`` at the
       falling stages, with the window 26.7 ps narrower than at the base
       grade. The tree stage added one 29 ps delay cell ahead of the lanes'
       ``core_clk`` pins, which it places from the tree schedule, not from
       the latency targets.
     - set the lanes' ``core_clk`` pins to -125 ps in the tree schedule, so
       that the delay cell goes, and the lane FIFO write group to +40 ps
       (340 ps) in the skew schedule and its guide. Expected near 44 ps at
       the upper edge at SS, 84 ps at the lower edge at FF and 162 ps of
       setup on the lane bus into the lanes (design review G1).
   * - Hold at FF, input ports and scan paths, -0.7 to +3.5 ps
     - slack lost between global route and extraction (15.2 ps on release
       1.4's worst path), and port registers far from the mean arrival
     - repair hold at global route to 20 ps at FF at the top and 15 ps in
       the lane, and add a hold pass to the final stage's ECO on the
       extracted database (delay cells on the failing endpoints only)
   * - ``scan_clk`` insertion, 351.0 and 367.3 ps
     - in shift mode the latest top register is 11.4 ps later than in
       func (339.6 ps), and the tree stage put two shift delay cells ahead
       of the ``ring_clk`` mux where release 1.4 had one
     - hold the latest top register at 330 ps or less in func, and put
       exactly one shift delay cell ahead of the ``ring_clk`` mux, which
       reads about 337 ps on the trial (design review G3)
   * - Sign-off at both grades
     - ``make signoff`` runs the base configurations alone, where the
       trial's top reads +69.3 ps against +11.8 ps at 1.2 GHz
     - ``make signoff`` of release 1.5 builds at ``SPEED_GRADE=1g2`` and
       runs ``scpa_lane_1g2.toml`` and ``scpa_top_1g2.toml`` beside the base
       configurations, with the FIFO window and flat timing at both grades
       (design review G4)

At the trial's figures 1,392 top endpoints and 522 lane endpoints lie under
the new hold margins at FF, against room for about 2,850 and 1,160 more
hold buffers before 8% of cell area, so the hold buffers are expected to
stay under the limit, which the release build must show. SLVT stands at
25.6% and 20.4% of cells against 35%. The lane's IR drop at 1.2 GHz
measured 0.41% against 0.5%.

The design review's rows G1 to G4 (design review, "Speed grade 1.2 GHz")
came from one reading of the requirements, the grade's specification and
this plan, and the plan above includes their fixes.

Not run
-------

- DRC, LVS, antennas and the whole sign-off of either level at 1.2 GHz
  were not run, only the timing, power and IR items named above.
- The trial's figures come from one build. Release 1.5 rebuilds with the
  fixes above, so its figures will differ.
- ``check_clock_schedule.py`` and ``check_fifo_window.py`` read the routed
  trial through ``--orfs`` (the flow's own parasitics), not sign-off's.
