# Saltator-SCPA

Saltator-SCPA is the code generator of a quadrature switched-capacitor PA for
a Wi-Fi 7 transmit chain. It takes two IQ samples per 1.12 GHz core cycle
(2.24 GS/s), predistorts them through a 16 x 16 table held in eight
`fakeram7_64x28` SRAMs, interpolates, quantizes with first-order noise
shaping and drives the state of 1,024 unit cells, split over eight lanes of
128 cells, each on its own drifting segment clock. It is built in ASAP7 with
OpenROAD-flow-scripts as two levels: the lane `scpa_lane`, hardened once and
placed eight times along the south edge, and the top `scpa_top`.

![Routed top scpa_top of release 1.3: eight lanes along the south edge, the band with the SRAM pairs along the north edge](runs/scpa_top_release13.png)

The picture is the routed top of release 1.3 (`top-final-32`), drawn by
`scripts/layout_picture.sh` with `ROUTED=1`.

## Targets and results

The current release is 1.3, commit 1bf64c5. One `make signoff` built it
from a clean checkout with `build/` a link to an empty folder, both levels
to GDS (`lane-final-14`, `top-final-32`), in 5,265 s on 8 threads. The
lane is signed off (SIGNOFF PASS, `signoff-lane-20`). The top is not: its
sign-off in that run (`signoff-top-24`) ends SIGNOFF OPEN on one listed row
of `signoff/pending`, the port-buffer item, which does not credit the
lane's own port buffer behind a lane pin (a `tool:` row), so the design as a
whole is not signed off. Every check of the project's own passed in the
run, and `make signoff` ended with exit status 0. `make handoff
LANE_RUN=lane-final-14 TOP_RUN=top-final-32` then wrote the views of both
levels and timed them flat, and `runs/signoff.csv` holds `signoff --record`
of both levels (`signoff-lane-21`, `signoff-top-25`). Commit 30a3488, built
the same way before it, had left one net over its capacitance limit at the
top (section Release 1.3).
Every figure below comes from that build; `runs/runs.csv` lists the runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2,000 samples per 1,000 core cycles | 2000 | bench `test=workload` |
| Latency, sample pin to cell-word pin | at most 21 cycles, lanes within one | 17 in the workload run; 17 or 18 with lanes within one on every sample over 16 random `seg_clk` phase sets drifting up to 3.5 ps a cycle (30,075 samples) | bench `test=workload`, `test=drift` |
| Lane setup and hold, both modes, SS, TT and FF, extracted | no negative slack | setup +3.6, +41.4, +63.1 ps func, +615.4 ps shift at SS; hold +18.4, +11.2, +5.7 ps func, +6.6 ps shift at FF | `signoff-lane-20` |
| Lane cells | planned 20,000, ceiling 40,000 | 13,309 synthesized, 14,675 placed with the tree, repair, hold buffers and 176 spares | `lane-final-14` |
| Lane outline, utilization | at most 3,900 um2; 54% | 3,839.5 um2; 53.04% (1,966.0 um2 of cells in a 60.48 x 61.29 um core) | `lane-final-14`, `check_layout.py` |
| Lane clock latency against the schedule, SS | within 25 ps of each target | `core_clk` 167.0 (170), `seg_clk` pipeline 171.9 (165), cell-word registers 178.8 (165), `ring_clk` 164.0 (170) ps | `lane-final-14`, `check_clock_schedule.py` |
| Lane insertion delay, skew beyond the schedule | 350 ps, 80 ps per domain | at most 184.0 ps (`seg_clk`), and with `scan_clk` 193.3, 199.7 and 191.5 ps on the `core_clk`, `seg_clk` and `ring_clk` trees; skew 7.1, 43.0, 17.2 ps | `lane-final-14`, `check_clock_schedule.py` |
| Lane hold buffers, SLVT | under 8% of cell area, at most 35% of cells | 3.61% (973 cells), 20.37% | `lane-final-14`, `check_layout.py` |
| Lane DRC, LVS, static IR drop, power | no error; drop at most 0.5% | clean, clean, 0.45%; 5.87 mW in the workload | `signoff-lane-20` |
| Top cells | planned 16,000, ceiling 32,000 | 23,820 synthesized, 26,276 placed | `top-final-32` |
| Top outline | at most 39,700 um2 | 39,526.3 um2 (501.120 x 78.876 um, strip ratio 6.35, channels 1.080 um) | `signoff-top-24`, `check_layout.py` |
| Top setup, SS, TT and FF, extracted | no negative slack | func +15.2, +179.5, +228.6 ps at SS, TT, FF; shift +514.7, +549.9, +567.7 ps | `signoff-top-24` |
| Top hold, SS, TT and FF, extracted | no negative slack | func +24.8, +12.2, +1.9 ps at SS, TT, FF; shift +24.8, +12.2, +1.9 ps | `signoff-top-24` |
| Top flat timing with every lane | no negative slack | func setup +15.2 ps, hold +18.4 ps at SS and +1.9 ps at FF; shift setup +555.0 ps, hold +28.9 and +8.1 ps | `top-final-32`, `flat_timing.py` |
| Top clock latency against the schedule, SS | within 25 ps of each target | top registers 287.3 (300), SRAM clock pins 207.1 (220), lane FIFO write registers 358.6 (380), `seg_clk[k]` pipeline 159.4 and cell-word registers 166.3 (165), top ring registers 185.5 (195), ring source registers 235.2 (240), lane ring registers 304.9 (320) ps | `top-final-32`, `check_clock_schedule.py` |
| Insertion delay, SS, per domain | 350 ps; 600 ps for `core_clk` to the lane FIFOs | `core_clk` 319.8 ps at the top's registers and 367.0 ps at the lane FIFO write registers; `seg_clk[k]` 171.4 ps; `ring_clk` 316.7 ps | `top-final-32`, `check_clock_schedule.py` |
| `scan_clk` insertion, SS, every register | 350 ps | 336.4 ps on the `core_clk` tree, 325.3 ps on the `seg_clk` trees, 317.1 ps on the `ring_clk` tree | `top-final-32`, `check_clock_schedule.py` |
| Skew beyond the schedule | 80 ps per domain, 100 ps for `core_clk` across lanes | `core_clk` 69.6 ps, 15.7 ps across lanes; `seg_clk[k]` 43.0 ps; `ring_clk` 27.1 ps | `top-final-32`, `check_clock_schedule.py` |
| Top clock-pin slew at TT | at most 60 ps | 52.6 ps | `signoff-top-24` |
| Top hold buffers, SLVT | under 8% of cell area, at most 35% of cells | 1.96% (931 cells), 16.87% | `top-final-32`, `check_layout.py` |
| Top region utilization | 52% | 48.80% (3,456.7 um2 of cells and 702.2 um2 of SRAMs in 8,521.7 um2) | `top-final-32`, `check_layout.py` |
| Top routing, DRC, LVS | clean; no class of error beyond a stock block's | 0 router violations, 198,071 um of wire; DRC and LVS clean | `signoff-top-24` |
| Top static IR drop | 2.5% | 1.77% | `signoff-top-24` |
| Top power in the workload | | 88.93 mW, 84.13 mW of it in the lanes and SRAMs | `signoff-top-24` |
| FIFO read window, every lane, SS and FF | inside the window less drift, jitter and duty error | least margin 44.5 ps (SS, upper edge, lanes 0 to 3); 104.4 ps at the lower edge at FF | `top-final-32`, `check_fifo_window.py` |
| Scan shift through every chain of the final netlists | every chain | 36 of 36 chains, 20,974 scan flops, none off the chains | `top-final-32`, `scan_shift.py` |
| Reset four-state check | no control net unknown after reset | 1,424 of 1,424 control signals known, 3 seeds | `reset_x_check.py` |
| Port buffers at the lane pins | every cell-word and `seg_clk` port served by the lane's buffer | 6,152 of 6,152 | `top-final-32`, `check_port_buffers.py` |
| Spare cells | every group in place and unused | 176 in the lane, 308 in the top | `check_layout.py` |

`ROTATION_STEP` is 1. The three exit criteria come from the same runs:
every clock group lies within 25 ps of its schedule at SS
(`check_clock_schedule.py`), the hold buffers take 3.61% and 1.96% of
the cell area against 8% (`check_layout.py`), and the bench run
`test=drift` keeps the latency at 17 or 18 cycles with the lanes within one
on every sample over 16 random `seg_clk` phase sets.

## Release 1.3

Release 1.3, commit 1bf64c5, brings `scan_clk` within 350 ps at every register. In release
1.2 it reached the lanes' `seg_clk` registers at 386.7 ps and the top's own
`core_clk` and `ring_clk` registers at 363.9 and 378.3 ps. Two earlier
attempts had changed only the top's `scan_clk` distribution. This one
works on the lane's `seg_clk` tree and the shift-mode schedule (run record
"Release 1.3: scan_clk insertion"):

- The lane's `seg_clk` clock gates are `ICGx4` SLVT, lifted onto the net of
  the tree's first buffer, and each drives its subtree where the tree
  builder had left a lone buffer below it. The pipeline and the cell-word
  registers share one target of 165 ps (220 and 185 ps before), derived
  from the output budget, the FIFO read window and the insertion limit
  (run record; skew schedule guide for the reasons).
- Shift mode has offsets of its own in the skew schedule. The top's ring
  tree takes `scan_clk` through one cell under the port instead of three,
  and the ring outputs take their shift hold in the data path.
- The top's `core_clk` gates drive their subtrees where a lone buffer stood
  below them, and the tree stage aims the SRAM clock pins 25 ps later to
  allow for their trunk's routed delay.
- The top's final stage starts with a drive ECO on the routed database
  (flow guide, "Final stage"): each net within 10% of its driver's
  capacitance limit or of a pin's slew limit after extraction gets a
  `BUFx4f` beside its driver, and the changed nets are routed again. The
  first build of this release, commit 30a3488 (`top-final-31`), had left
  one net at 23.34 fF against the 23.04 fF limit of its `AOI21x1` driver,
  whose only load stands 81 um away; the estimate before routing had given
  the net 14.7 fF. In the release build the ECO buffered five nets,
  that one among them, and rerouted 103 nets with no router
  violation.

| Tree, `scan_clk` at SS, latest register | Release 1.2 (`top-final-27`) | Release 1.3 (`top-final-32`) |
|---|---|---|
| Lanes' `seg_clk` registers | 386.7 ps | 325.3 ps |
| Lanes' `core_clk` and `ring_clk` registers | 326.4, 323.5 ps | 318.9, 317.1 ps |
| Top's `core_clk` registers | 363.9 ps | 336.4 ps |
| Top's `ring_clk` registers | 378.3 ps | 304.6 ps |
| Lane alone (`core_clk`, `seg_clk`, `ring_clk` trees) | 193.6, 253.9, 190.8 ps | 193.3, 199.7, 191.5 ps |

What is open:

- Sign-off's port-buffer item (`tool:` row), which counts only the ports at
  lane pins; `scripts/check_port_buffers.py` stands in and passes. It was
  tried again in the release build (`signoff-top-24`, 5,697 ports).
- The FIFO read window's upper edge at SS keeps 44.5 ps of margin
  (99.8 ps in release 1.2), because the lane's synchronizers now take
  `seg_clk` about 60 ps earlier. The lower edge at FF went from 64.9 to
  104.4 ps.
- The top's hold slack at FF is +1.9 ps (+2.8 ps in `top-final-31`), after
  the drive ECO rerouted 103 nets.

Continuous integration now takes 944 s (section Tests).

## Earlier releases

Each earlier release is built from a clean checkout of its own commit,
with `build/` a link to an empty folder:

| Release | Commit | Commands |
|---|---|---|
| 1.0 | b9e7fc2 | `make signoff`, then `make handoff` |
| 1.1 | 0f9d736 | `make signoff`, then `make eco` and `make eco-handoff` |
| 1.2 | 856e8c6 | `make signoff`, then `make handoff` |

### Release 1.2

Release 1.2 rebuilt both levels with the clip report of release 1.1
folded into the source, its registers on the scan chains, a clock mux of
`scan_clk` at every root and a `scan_clk` trunk to the lanes, spare cells at
both levels, the clock trunks on M6, the top's own port buffers back and a
scripted setup ECO of SLVT swaps in the final stage (run record "Release
1.2: respin of both levels"). Its `make signoff` ran in a checkout that had
built the earlier commits, with the unchanged stages resumed, not from an
empty folder. The lane was signed off, and the top's sign-off was OPEN on
the `tool:` port-buffer row alone (`signoff-top-17`: setup +19.7 ps at SS,
hold +4.4 ps at FF). `scan_clk` missed 350 ps at three groups of
registers, listed then in `signoff/pending`.

### Release 1.1

Release 1.1 added the clip report that the DPD adaptation needs to back its
gain off: `STATUS` bit 11 `CLIPPED` of the top's register node, set when the
mapper saturates a sample with transmit-valid and cleared by a write of 1
(interface guide, "Top registers"; specification, "Clip report"). It was an
ECO on the routed top of release 1.0, kept in `eco/` as patches that `make
eco` laid into the top's `6_final.odb` (run record "Clip report ECO"), with
its own sign-off configuration (SIGNOFF OPEN on the `tool:` rows,
`signoff-top-eco-6`, setup +3.7 ps at SS). Release 1.2 folded the patches
into the source.

### Release 1.0

Release 1.0 was the first full build: `make signoff` from a clean checkout
in 86 minutes (`lane-final-8`, `top-final-19`), the lane signed off
(`signoff-lane-9`) and the top OPEN on the port-buffer item (`signoff-top-8`:
setup +10.4 ps, hold +4.4 ps at FF), with every project check passing and
`make handoff` writing the views (run record "Release 1.0"). RTL freeze
was declared at commit 47fe594. `scan_clk` was first measured after it and
reached the registers at up to 554.3 ps.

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
floorplan check. A run on a clean clone of commit df24aef with an empty
home folder and nothing else running passed in 944 s, 138 s of it in the
test command (the top testbench built in 111 s). The test command compiles
the top testbench's one long test process, which holds the bench's inlined
tasks, without optimisation in a file of its own, which took that build
from 2,131 s to 154 s on commit 174fdd8 (CI 1,092 s); release 1.2's CI took
2,511 s on commit 92b4432.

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
steps in parallel and breaks. A clean `make signoff` took 5,265 s on 8
threads (run record "Release 1.3: scan_clk insertion"). Each stage is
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
