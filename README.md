# Saltator-SCPA

Saltator-SCPA is the code generator of a quadrature switched-capacitor PA for
a Wi-Fi 7 transmit chain. It takes two IQ samples per 1.12 GHz core cycle
(2.24 GS/s), predistorts them through a 16 x 16 table held in eight
`fakeram7_64x28` SRAMs, interpolates, quantizes with first-order noise
shaping and drives the state of 1,024 unit cells, split over eight lanes of
128 cells, each on its own drifting segment clock. It is built in ASAP7 with
OpenROAD-flow-scripts as two levels: the lane `scpa_lane`, hardened once and
placed eight times along the south edge, and the top `scpa_top`.

![Routed top scpa_top: eight lanes along the south edge, the band with the SRAM pairs along the north edge](runs/scpa_top_final.png)

The picture is the routed top of run `top-final-19`, drawn by
`scripts/layout_picture.sh` with `ROUTED=1` and scaled to 711 pixels wide.
The routed lane's picture is `runs/scpa_lane_final.png` (run
`lane-final-6`, whose layout `lane-final-8` repeats).

## Release 1.2

Release 1.2 rebuilds both levels from the source: the clip report of
release 1.1 is folded into the RTL, the bench and the constraints, the clip
registers are ordinary scan flops on the chains, `scan_clk` has a clock mux
of its own at every root and a trunk of its own to the lanes, both levels
carry spare cells for metal-only changes, the top's clock trunks route on
M6, the top's own ports have their buffers again, and the last setup misses
of the routed top are closed by a scripted ECO stage of SLVT swaps in place
(run records "Release 1.2: respin of both levels", "Spare cells" and "Top
clock routing"; flow guide, "Final stage"). The top's ports, outline and
pin orders are those of release 1.0.

Release 1.2 is commit 856e8c6, built by `make signoff` in a clean checkout
of it (`lane-final-9`, `top-final-27`; the checkout had built the earlier
commits of this release, and the flow resumed the stages whose inputs had
not changed; no `make signoff` has built this commit from an empty
`build/` folder). The lane is signed off (SIGNOFF PASS). The top's sign-off is
OPEN on the `tool:` port-buffer row alone (`signoff-top-17`: slack in both
modes at every corner, lvs, drc, routing, equivalence, clocks, record and
21 more checks pass). Every project check of `make signoff` passes: the
clock schedule at both levels (the top OPEN only on its listed `scan_clk`
rows), flat timing, layout, port buffers, FIFO window, scan shift and the
four-state reset check, and the target ends with exit 0. `make handoff
LANE_RUN=lane-final-9 TOP_RUN=top-final-27` wrote every view of both
levels, matched the pin orders and timed the views flat (func setup
+19.7 ps at SS, hold +4.4 ps at FF), and `runs/signoff.csv` holds the
figures of `signoff --record` on both levels of this build
(`signoff-lane-13`, `signoff-top-18`).

| Figure | Release 1.1 (`top-eco-3`) | Release 1.2 (`top-final-27`) |
|---|---|---|
| Top sign-off | OPEN on the `tool:` row | OPEN on the `tool:` row (`signoff-top-17`) |
| Top setup at SS, TT, FF, func | +3.7 ps at SS | +19.7, +170.6, +224.2 ps |
| Top setup at SS, TT, FF, shift | +516.1 ps at SS | +542.2, +590.7, +601.8 ps |
| Top hold at SS, TT, FF, func | +25.7, +15.0, +5.9 ps | +26.9, +14.1, +4.4 ps |
| Top hold at SS, TT, FF, shift | not recorded | +26.9, +14.1, +4.4 ps |
| Top `core_clk` registers, mean and latest | 296.9, 329.9 ps | 296.8, 341.7 ps |
| Top ring registers mean; ring source registers; lane ring registers latest | 181.1 ps; (with the rest); 340.1 ps | 202.9 ps; 253.3 ps (group at +45 ps); 332.1 ps |
| `core_clk` and `ring_clk` skew beyond the schedule | 69.6 ps, not recorded | 69.8 ps, 42.2 ps |
| `scan_clk` to the lanes' registers (core, seg, ring) | 496.6, 554.3, 493.0 ps | 326.4, 386.7, 323.5 ps |
| `scan_clk` to the top's registers (core, ring) | 516.3, 476.3 ps | 363.9, 378.3 ps |
| Scan chains, flops, flops off the chains | 36, 20,963, 11 | 36, 20,974, 0 |
| Spare cells, lane and top | none | 176 in 16 groups, 308 in 28 groups |
| Top cells, cell area | 3,485.2 um2 | 26,314, 3,465.8 um2 |
| Top wire, power in the workload, IR drop | 203,881 um, 89.80 mW, 1.75% | 201,520 um, 89.71 mW, 1.77% |
| Lane utilization; top region utilization | 53.05%; not recorded | 53.73%; 48.91% |
| Top hold buffers, SLVT cells | not recorded | 925 cells (1.95% of cell area), 16.87% (26 by the setup ECO) |

The release-1.1 column is release 1.1's own record; its layout was not read
again. The pictures are `runs/scpa_top_release12.png` (the routed top of
`top-final-27`) and `runs/scpa_top_release12_scan_spares.png` (its
`scan_clk` nets, the ring trunk's own mux net and the ring source repeater
net, with the spare cells marked, over the placement density), both drawn
by `scripts/layout_picture.sh`, and `runs/scpa_lane_release12_spares.png`
(the lane's spare cells, `lane-final-9`).

The builds of this release and what each one changed are in the run
record "Release 1.2: respin of both levels": `top-final-20` (a `core_clk`
tail), `top-final-21` (the ring tree), `top-final-22` (ring tree closed; a
`core_clk` tail of 354.3 ps), `top-final-23` (the top's own port buffers
back; setup -0.66 ps and two slew misses), `top-final-24` (`core_clk` skew
82.4 ps against 80 ps), `top-final-25` (a delay cell ahead of the early
interpolator branch: skew 69.8 ps; setup -10.1 ps on two mapper registers
after a new route), `top-final-26` (the setup ECO; one M2 stub missing from
the GDS) and `top-final-27`, the release.

What is closed: the clip report is in the source and its registers are on
the chains; the ring tree meets its schedule and insertion limit; the
`core_clk` skew beyond the schedule is within 80 ps; every slack item
passes in both modes at every corner; the top's own ports have buffers
again; `scan_clk` reaches the lanes' `core_clk` and `ring_clk` registers
within 350 ps; both levels carry spare cells, counted by the layout check;
the clock trunks route on M6 (run record "Top clock routing"), which also
explains release 1.0's slow `ring_clk` west leg and the router's clock-rule
faults; the flow has a scripted ECO stage for the last setup misses.

What is open:

- `scan_clk` at the lanes' `seg_clk` registers (386.7 ps) and at the top's
  own registers (363.9 ps core, 378.3 ps ring), against 350 ps
  (`scan_clk_insertion_top` in `signoff/pending`, after the layouts that
  the run record lists): the lane's own tree takes 253.9 ps from its pin,
  so the trunk would have to reach the lanes within 96 ps, and it took
  136 to 162 ps in the fifth build.
- Sign-off's port-buffer item (`tool:` row), which counts only the ports at
  lane pins; `scripts/check_port_buffers.py` stands in and passes.

The flow of releases 1.0 and 1.1 made the same port-buffer call that
stripped the top's own ports of their buffers in this release's first
builds, and their sign-off counted the same 5,700 ports under the `tool:`
row; their layouts were not read again for it.

## Release 1.1

Release 1.1 adds the clip report that the DPD adaptation needs to back its
gain off: `STATUS` bit 11 `CLIPPED` of the top's register node, set when the
mapper saturates a sample with transmit-valid and cleared by a write of 1
(interface guide, "Top registers"; specification, "Clip report"). The change
was made as an ECO on the routed top of release 1.0, with the change kept
in `eco/` as patches that `make eco`, run after `make signoff`, laid into
the top's `6_final.odb` (run record "Clip report ECO"). The lane is
unchanged. The patches are now folded into the source for release 1.2.

The figures below come from commit 8ce55d6 and run `top-eco-3`, built by
`make eco` after `make signoff` in a clean checkout, and from its sign-off.

| Figure | Release 1.0 (`top-final-19`) | Release 1.1 (`top-eco-3`) |
|---|---|---|
| Cells added, removed, resized, moved | | 352 (283 of the patched cones, 11 registers, 56 taps, 2 hold buffers), 3, 0, 0 |
| Nets routed again | | 1,891, with no router fault on them |
| Setup at SS, func and shift | +10.4 ps, +508.1 ps | +3.7 ps, +516.1 ps |
| Hold at SS, TT and FF | +25.9, +15.2, +4.4 ps | +25.7, +15.0, +5.9 ps |
| Wire, cell area | 200,275 um, 3,452.6 um2 | 203,881 um, 3,485.2 um2 |
| Static IR drop | 1.77% | 1.75% |
| Power in the workload | 89.67 mW | 89.80 mW |

The 11 new registers are plain flops and lie on no scan chain. The chains
are those of release 1.0, and `scan_shift.py` counts the 11.

`make eco` of commit 4bc167a, run after `make signoff` in a clean checkout,
ended with the ECO's sign-off SIGNOFF OPEN on the `tool:` port-buffer row
alone (`signoff-top-eco-6`, 29 checks passed, frozen, equivalence, slack
in both modes at every corner, levels, goals and record among them). The
clock schedule check ended OPEN on its listed `scan_clk` items, and flat
timing, layout, port buffers, FIFO window and the four-state reset check
passed. The scan shift check failed there on a refusal of plain flops that
came ahead of its count. After the fix it passed alone on the same layout
(36 chains, 11 registers off them). `make eco-handoff` wrote the 23 views
with the pin orders unchanged in 9.0 minutes (integration notes, "Release
1.1").

What is closed: the clip report, specified, reviewed (review rows C1 to C6),
tested in the top testbench (run `test=clip`) and laid out by ECO; the
`scan_clk` insertion is now measured at both levels.

What is open:

- Sign-off's port-buffer item, as in release 1.0 (`tool:` rows for
  `scpa_top` and `scpa_top_eco` in `signoff/pending`).
- `scan_clk` reaches the top's registers at up to 516.3 ps and the lanes'
  registers at the top at up to 554.3 ps at SS, against 350 ps per domain
  (listed in `signoff/pending` as `scan_clk_insertion_top`). The lane alone
  passes at 284.9 ps. The ECO cannot move the tree. The cause, read stage by
  stage, and the fix planned for the next layout are in the run record "Scan
  clock insertion".
- The router reports clock-rule spacing faults between shapes that the ECO
  does not touch (202 in `top-eco-3`, 244 in the release top alone).
  Sign-off's routing and DRC checks pass both layouts.

Each earlier release is built from a clean checkout of its own commit,
with `build/` a link to an empty folder:

| Release | Commit | Commands |
|---|---|---|
| 1.0 | b9e7fc2 | `make signoff`, then `make handoff` |
| 1.1 | 0f9d736 | `make signoff`, then `make eco` and `make eco-handoff` |

The routing-rule faults above are traced in the run record "Top clock
routing": they are the tree builder's double-spacing rule read at pins and
rails, where the rule cannot hold, and sign-off's routing and DRC checks are
the bar.

## Release 1.0

Release 1.0 is commit b9e7fc2. `make signoff` ran in one piece from a clean
checkout of it, with `build/` a link to an empty folder, and built both
levels to GDS (`lane-final-8`, `top-final-19`) in 86 minutes; `make
handoff` then wrote the views of both levels, which time flat as the run
did (`flat_timing.py --handoff`). The lane is signed off in both
modes (SIGNOFF PASS, `signoff-lane-9`). The top is not: its sign-off
(`signoff-top-8`) passes every check but one item and ends SIGNOFF OPEN.
That item counts the 5,700 cell-word ports that the lane's own port buffer
drives behind the lane pin, which sign-off does not credit, and
`scripts/check_port_buffers.py` checks them in its place (a `tool:` row in
`signoff/pending`). Every check of the project's own passed in the run.
The design as a whole is therefore not signed off.
Figures name their runs, listed in `runs/runs.csv`, and the run record
"Release 1.0" gives the summary lines of both levels. Release 1.0 is built from a clean checkout of b9e7fc2; later commits
change the RTL and both levels' flows for releases 1.1 and 1.2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2,000 samples per 1,000 core cycles | 2000 | bench `test=workload` |
| Latency, sample pin to cell-word pin | at most 21 cycles, lanes within one | 17 in the workload run; 17 or 18 with lanes within one on every sample over 16 random `seg_clk` phase sets drifting up to 3.5 ps a cycle (30,075 samples, seeds in the run's summary line) | bench `test=workload`, `test=drift` |
| Lane setup and hold, both modes, SS and FF, extracted | no negative slack | setup +7.5 ps, hold +7.1 ps (30 of 30 slack items) | `signoff-lane-9` |
| Lane cells | planned 20,000, ceiling 40,000 | 13,309 synthesized, 14,747 routed with the tree, repair and hold buffers | `lane-final-8` |
| Lane outline, utilization | at most 3,900 um2; 54% | 3,839.5 um2; 53.05% (1,966.3 um2 of cells in a 60.48 x 61.29 um core) | `lane-final-8`, `check_layout.py` |
| Lane clock latency against the schedule | within 25 ps of each target at SS | `core_clk` 166.6 (170), `seg_clk` pipeline 224.4 (220), cell-word registers 192.8 (185), `ring_clk` 165.6 (170) ps | `lane-final-8`, `check_clock_schedule.py` |
| Lane insertion delay, skew beyond the schedule | 350 ps, 80 ps | at most 234.4 ps; 5.5, 20.4, 16.1 ps | `lane-final-8`, `check_clock_schedule.py` |
| Lane FIFO read window at SS and FF, every lane | inside the window less drift, jitter and duty error | least margin 56.3 ps (FF, lower edge), 100.8 ps at SS | `lane-final-8` in `top-final-19`, `check_fifo_window.py` |
| Lane hold buffers, SLVT | under 8% of cell area, at most 35% of cells | 4.44%, 20.32% | `lane-final-8`, `check_layout.py` |
| Lane DRC, LVS, static IR drop, power | no error; drop at most 0.5% | clean, clean, 0.36%; 5.98 mW in the workload | `signoff-lane-9` |
| Top cells | planned 16,000, ceiling 32,000 | 23,882 synthesized, 26,092 routed | `top-final-19` |
| Top outline | at most 39,700 um2 | 39,526.3 um2 | `signoff-top-8` |
| Top setup, func mode, SS, extracted | no negative slack | +10.4 ps; +175.4 ps at TT | `signoff-top-8` |
| Top hold, func mode, SS, TT and FF, extracted | no negative slack | +25.9, +15.2, +4.4 ps | `signoff-top-8` |
| Top shift mode, SS and FF, extracted | no negative slack | setup +508.1 ps; hold +4.4 ps at FF; output hold +24.6 ps at FF | `signoff-top-8` |
| Top flat timing with every lane | no negative slack | func setup +10.3 ps, hold +21.2 ps at SS and +4.4 ps at FF; shift passes | `top-final-19`, `flat_timing.py` |
| Top clock latency, SS, extracted | within 25 ps of each target; 350 ps per domain, 600 ps to the lane FIFOs | top registers mean 296.9 ps, latest 329.9 ps; SRAM pins 219.3 ps; lane FIFO write registers mean 355.5 ps, latest 370.8 ps; top ring registers 181.1 ps; lane ring registers mean 320.9 ps, latest 340.1 ps | `top-final-19`, `check_clock_schedule.py` |
| Top skew beyond the schedule | 80 ps per domain, 100 ps for `core_clk` across lanes | 69.6 ps, 30.4 ps across lanes; `seg_clk` 20.4 ps; `ring_clk` 36.4 ps | `top-final-19`, `check_clock_schedule.py` |
| Top clock-pin slew at TT | at most 60 ps | 41.6 ps | `signoff-top-8` |
| Top hold buffers, SLVT | under 8% of cell area, at most 35% of cells | 2.16%, 23.59% | `top-final-19`, `check_layout.py` |
| Top region utilization | 52% | 48.76% (3,452.6 um2 of cells and 702.2 um2 of SRAMs in 8,521.7 um2) | `top-final-19`, `check_layout.py` |
| Strip ratio, channels | at least 5:1 (5.5 planned), at most 10 um | 6.35, 1.080 um | `top-final-19`, `check_layout.py` |
| Top routing, parasitics, DRC, LVS | clean; no class of error beyond a stock block's | 0 router violations, 200,275 um of wire; every net annotated; DRC clean on 82 of 408 windows; LVS clean | `signoff-top-8` |
| Top static IR drop | at most 2.5% | 1.77% on VDD at SRAM 4, 1.69% on VSS at SRAM 3 | `signoff-top-8` |
| Top power in the workload | | 89.67 mW, 84.97 mW of it in the lanes and SRAMs | `signoff-top-8` |
| Scan shift through every chain of the final netlists | every chain | 36 of 36 chains, 20,963 scan flops | `top-final-19`, `scan_shift.py` |
| Reset four-state check | no control net unknown after reset | 1,413 of 1,413 control signals known, 3 seeds | `reset_x_check.py` |
| Port buffers at the lane pins | every cell-word and `seg_clk` port served by the lane's buffer | 6,152 of 6,152 | `top-final-19`, `check_port_buffers.py` |

`ROTATION_STEP` is 1. The lane measured about two thirds of its planned size
with its function complete, so the specification's size section gives the
measured figures.

The three exit criteria come from these runs:

- Clock latencies within 25 ps of the schedule at SS:
  `check_clock_schedule.py` on `lane-final-8` and `top-final-19`, every
  group within it.
- Hold buffers within budget at both levels: `check_layout.py` on the same
  layouts, 4.44% and 2.16% of cell area against 8%.
- Latency bound over 16 random `seg_clk` phases: the bench run
  `test=drift`, 17 or 18 cycles with lanes within one on every sample.

RTL freeze was declared at commit 47fe594. One RTL change followed, named by
its failing test: the lane FIFO's read side now samples the write pointer on
both `seg_clk` edges (`test=drift` had lanes two or three cycles apart under
drift). The lane's outline is die 61.560 x 62.370 um (3,839.5 um2) and the
top's 501.120 x 78.876 um (39,526.3 um2), strip ratio 6.35:1, channels
1.080 um (run records "Top band with routing corridors", "Clock trees in
SLVT" and "Top closure").

What is closed this round: the lane ring insertion (354.0 to 340.1 ps, run
record "Ring trunk"), which was the last failing check of the project's own,
and the scan shift's simulator build, which now runs with one job.

What is open:

- Sign-off's port-buffer item counts 5,700 top ports without a buffer of the
  top's. The lane's own port buffer drives each, which
  `scripts/check_port_buffers.py` checks (a `tool:` row in
  `signoff/pending`).
- The global router lays parts of the clock trunks on M2 and M4 where the
  band's M6 is full, although the flow gives clock nets M5 to M7. The ring
  trunk's west leg, which jogs north and runs 9 um on M2, takes 15.5 ps more
  than its east leg, whose leaf runs 63 um on M2. The cause of the whole
  difference was not found. The latest lane ring register keeps 9.9 ps of
  margin.
- The flow of release 1.0 had no ECO stage. A scripted ECO on the routed top
  did not route clean and was withdrawn, and the misses it was meant for
  were removed in the flow (run record "Top closure"). Release 1.1 adds
  `make eco`.

## Tests

The test command is

    python3 scripts/run_tests.py

It runs the model's unit tests, builds the top-level testbench and the
lane benches with Verilator, runs every bench run and ends with a line of
passed runs, listed misses and other failures. It exits non-zero on any
failure that is not listed. No run is listed as a miss now.

Continuous integration (`bash .ci/run`) runs these tests, sign-off's lock,
design, bench, mutant and coverage checks at both levels, the lane flow
through placement, the top's synthesis, both levels' early checks and the
floorplan check. A run on a clean clone of commit 92b4432 with an empty home
folder passed in 2,511 s, 26 minutes of it in the model tests and
testbench runs, whose Verilator build of the top testbench takes most of
that time, against 1,423 s for release 1.1's CI.

## Build

    make lane-final       # lane: synthesis, floorplan, placement, clock tree, routing, GDS
    make lane-abstract    # lane LEF and Liberty from the routed lane, one corner a session
    make top-final        # top: the same on the lane's views
    make signoff          # both levels to GDS, signoff at both levels, then the checks below
    make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, a manifest, flat timing of them
    make check-floorplan  # floorplan and scan targets of the placed levels
    make eco              # after make signoff: the patches of eco/ laid into the routed top, its sign-off and checks
    make eco-handoff      # the hand-off views of the ECO's top
    scripts/find_spare.py MASTER --at X Y   # the nearest unused spare of a master, for the next ECO

Results go to `build/`, which may be a link to a folder outside the
checkout. Run `make` without `-j`, since the flow's own make then runs its
steps in parallel and breaks. A clean `make signoff` took 90 minutes on 8
threads (run record "Release 1.2: respin of both levels"). Each stage is
redone when the content of its inputs or its command line changes, so keep
`NUM_CORES` the same from run to run. `make eco` stops with a message while
`eco/` holds no patch.
`flow/README.rst` describes the stages.

## Checks of the project's own

`make signoff` runs these after `signoff`. Each prints every figure with
its limit and PASS or MISS, ends with PASS or FAIL and exits non-zero on a
miss. A missing input, a tool that stops or a line that can't be read is a
miss, never a pass. Each was seen to fail on a broken input (scan and reset
checks: `runs/scan-and-reset-checks.rst`).

| Script | What it measures |
|---|---|
| `scripts/check_clock_schedule.py LEVEL` | each schedule group's latency at SS against its target (25 ps), insertion (350 ps, 600 ps to the lane FIFOs), skew beyond the schedule (80 ps, 100 ps across lanes); the top is timed flat; then `scan_clk` in shift mode down each tree against 350 ps |
| `scripts/flat_timing.py` | setup and hold of the top with every lane, flat in `sta`, each lane's SPEF read under its instance, both modes |
| `scripts/check_layout.py` | lane and top-region utilization, channels, strip ratio, hold-buffer share, SLVT share, die and core size, and the spare cells by master and region |
| `scripts/scan_shift.py` | a pattern flushed through every chain of the final netlists, and the count of registers that no chain reaches (`--off-chain`, 0 since release 1.2; unused spare flops are set aside) |
| `scripts/reset_x_check.py` | a four-state Icarus run of the RTL: no control net of any module unknown after reset |
| `scripts/check_port_buffers.py` | each top port at a lane pin lies under exactly one lane pin of its bit, which the lane buffers, ties or roots its clock tree at |
| `scripts/check_fifo_window.py` | each lane FIFO's read window at SS and FF, from the flat layout with parasitics |

A miss of `check_clock_schedule.py` under a key that `signoff/pending` lists
is printed as a listed miss, and the check then ends with OPEN and exit 0,
as sign-off does with its own pending rows. Any other miss still fails it,
and a listed key under which every item passes fails it too.

The timing checks read each level's sign-off output (`layout/final.v`,
`parasitics/SS.spef` and the other corners under `build/signoff/NAME/`), or the flow's
`6_final.v` and `6_final.spef` with `--orfs`.

## Required tools

- `signoff`, the installed sign-off command, configured by
  `signoff/scpa_lane.toml` and `signoff/scpa_top.toml`, and by an ECO's own
  `signoff/scpa_top_eco.toml` while one waits in `eco/`. Only its SIGNOFF
  PASS counts as signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and
  `sta`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
  Python 3 with pytest and NumPy.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocks and budgets.
- `doc/skew_schedule.rst`: the skew schedule, with targets and reasons.
- `doc/interface.rst`: ports, register ring and register map.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs (`runs.csv`), sign-off figures
  (`signoff.csv`) and a record of each run that decided something.
