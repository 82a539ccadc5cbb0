# Saltator-SCPA

Saltator-SCPA is the code generator of a quadrature switched-capacitor PA for
a Wi-Fi 7 transmit chain. It takes two IQ samples per 1.12 GHz core cycle
(2.24 GS/s), predistorts them through a 16 x 16 table held in eight
`fakeram7_64x28` SRAMs, interpolates, quantizes with first-order noise
shaping and drives the state of 1,024 unit cells, split over eight lanes of
128 cells, each on its own drifting segment clock. It is built in ASAP7 with
OpenROAD-flow-scripts as two levels: the lane `scpa_lane`, hardened once and
placed eight times along the south edge, and the top `scpa_top`.

![Routed lane scpa_lane: FIFO along the north edge, cell-word registers and pins along the south edge](runs/scpa_lane_final.png)

The picture is the routed lane of run `lane-final-3`, drawn by
`scripts/layout_picture.sh` with `ROUTED=1`.

## Status

The design is not signed off. The lane is built from RTL to GDS and passes
sign-off in full in both modes (`signoff run signoff/scpa_lane.toml`:
SIGNOFF PASS, run `signoff-lane-5`, on the RTL of commit 47fe594 and the GDS of
`lane-final-3`). The top is placed and has its clock tree (`top-final-8`),
but its global route had not converged when this build stopped, so the top
has no routed database or GDS yet, and only its function checks have run
(`signoff run signoff/scpa_top.toml --only lock,design,bench,coverage,mutants`:
all pass). Figures name their runs, listed in `runs/runs.csv`.

RTL freeze: the RTL of both levels is frozen at commit 47fe594. Changes from
here on go through an ECO on the frozen design's database. The outline at
freeze is the lane die 61.560 x 64.800 um (core 60.480 x 63.720 um,
3,989.1 um2) and the top die 501.120 x 78.840 um (39,508.3 um2), strip ratio
6.36:1, channels 1.080 um.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2,000 samples per 1,000 core cycles | 2000 | bench `test=workload` |
| Latency, sample pin to cell-word pin | at most 21 cycles, lanes within one | 17 in the workload run; 16 to 19 under drift, up to three apart just ahead of a slip | bench `test=workload`, `test=drift` |
| Lane setup and hold, both modes, SS and FF, extracted | no negative slack | setup +33.2 ps, hold +0.9 ps (30 of 30 slack items) | `signoff-lane-5` |
| Lane cells | planned 20,000, ceiling 40,000 | 13,294 synthesized, 15,243 routed with the tree, repair and hold buffers | `lane-final-3` |
| Lane utilization | 54% | 52.5% (2,023.2 um2 of cells in a 60.48 x 63.72 um core) | `lane-final-3`, `check_layout.py` |
| Lane clock latency against the schedule | within 25 ps of each target at SS | `core_clk` 189.6 (190), `seg_clk` pipeline 293.8 (295), cell-word registers 234.3 (235), `ring_clk` 190.7 (190) ps | `lane-final-3`, `check_clock_schedule.py` |
| Lane insertion delay, skew beyond the schedule | 350 ps, 80 ps | at most 308.6 ps; 15.2, 27.9, 13.5 ps | `lane-final-3`, `check_clock_schedule.py` |
| Lane hold buffers, SLVT | under 8% of cell area, at most 35% of cells | 6.29%, 13.59% | `lane-final-3`, `check_layout.py` |
| Lane DRC, LVS, static IR drop, power | no error; drop at most 0.5% | clean, clean, 0.33% (2.3 mV); 5.38 mW in the workload | `signoff-lane-5` |
| Top cells | planned 16,000, ceiling 32,000 | 19,066 placed | `top-final-8` |
| Top placed setup WNS at SS (ideal clocks) | no worse than -45 ps | -14.3 ps (TNS -80.5 ps) | `top-final-8` |
| Top setup and hold after the clock tree, SS, estimated | no negative slack | setup -134.0 ps (interpolator and parity-swap paths), hold +10.0 ps | `top-final-8` |
| Top clock latency at the tree, SS | 350 ps per domain, 600 ps to the lane FIFOs | top registers 385.6 ps, lane FIFO write registers about 491 ps, lane ring registers about 492 ps | `top-final-8` |
| Strip ratio, channels | at least 5:1 (5.5 planned), at most 10 um | 6.36, 1.080 um | `top-final-8` |
| Top routing, GDS, IR drop, DRC, LVS | clean; top drop at most 2.5% | not reached: global route still congested at the SRAM pairs | `top-final-9` |

`ROTATION_STEP` is 1. The lane measured about two thirds of its planned size
with its function complete, so the specification's size section gives the
measured figures.

What is closed: the specification and interface guide, the reference model,
the RTL of both levels, the self-checking testbench with coverage and
mutants in CI, the constraints of both levels in both modes, the skew
schedule (`doc/skew_schedule.rst`), and the lane from RTL to GDS and its
views.

What is open:

- The top's global route keeps overflow in the band at the SRAM pairs
  (x about 150 to 175 um and 325 to 375 um). Thirty rounds of rip-up in
  `top-final-8` ran past half an hour without clearing it, and the run with
  ten rounds and the rest left to the detailed router (`top-final-9`) had not
  finished when this build stopped. The top therefore has no routed
  database, GDS, extracted timing, IR, DRC or LVS, and `make signoff` fails
  at the top's final stage.
- The top's clock tree is deeper than its limits allow: its registers sit at
  385.6 ps against 350 ps, and the lanes' ring registers at about 492 ps. The
  top's setup after the tree is -134.0 ps, on interpolator and parity-swap
  paths between gated branches whose latencies differ by up to 130 ps. Three
  attempts are recorded (gates by lane, gates by sample, a balance of gated
  branches that stopped on EST-0104) in `runs/top-clock-tree.rst`.
- Under the testbench's drift ramps (1.8 to 3.3 ps of phase per `seg_clk`
  cycle), a lane can show 16 cycles for a few samples before a stall and 19
  for a few before a drop, because the fill is sampled two `seg_clk` cycles
  before the read. There, neighbouring lanes differ by two or three cycles.
  The bound of 21 holds, and at a steady phase every lane is at 17 or 18. The
  requirement of lanes within one cycle is therefore not met while the phase
  drifts.
- One lane mutant survives in the top-level bench: `ring_node.byte_index`
  losing its reset, because inside the top the node ahead is reset on the
  same edge. The lane's own bench (`tb/scpa_lane_tb.sv`, an extra bench of
  the lane's sign-off) catches it. At both levels the mutant bars pass.
- The four-state reset check finds only unknowns that flow through data:
  three broken copies passed it (`runs/scan-and-reset-checks.rst`).
- The bench runs take 32 to 42 s together, at signoff's 40 s guideline.
- The lane's shift clock comes straight from the `scan_clk` port, so the
  lanes' chains shift on a tree apart from the top's. A gated shift clock on
  the `core_clk` trunk was tried and removed (`runs/top-clock-tree.rst`).

## Tests

The test command is

    python3 scripts/run_tests.py

It runs the model's unit tests, builds the top-level testbench and the
lane benches with Verilator, runs every bench run and ends with a line of
passed runs, listed misses and other failures. It exits non-zero on any
failure that is not listed.

## Build

    make lane-final       # lane: synthesis, floorplan, placement, clock tree, routing, GDS
    make lane-abstract    # lane LEF and Liberty from the routed lane, one corner a session
    make top-final        # top: the same on the lane's views
    make signoff          # both levels to GDS, signoff at both levels, then the checks below
    make check-floorplan  # floorplan and scan targets of the placed levels

Results go to `build/`, which may be a link to a folder outside the
checkout. Each stage is redone when the content of its inputs changes.
`flow/README.rst` describes the stages.

## Checks of the project's own

`make signoff` runs these after `signoff`. Each prints every figure with
its limit and PASS or MISS, ends with PASS or FAIL and exits non-zero on a
miss. A missing input, a tool that stops or a line that can't be read is a
miss, never a pass. Each was seen to fail on a broken input (scan and reset
checks: `runs/scan-and-reset-checks.rst`).

| Script | What it measures |
|---|---|
| `scripts/check_clock_schedule.py LEVEL` | each schedule group's latency at SS against its target (25 ps), insertion (350 ps, 600 ps to the lane FIFOs), skew beyond the schedule (80 ps, 100 ps across lanes); the top is timed flat |
| `scripts/flat_timing.py` | setup and hold of the top with every lane, flat in `sta`, each lane's SPEF read under its instance, both modes |
| `scripts/check_layout.py` | lane and top-region utilization, channels, strip ratio, hold-buffer share, SLVT share, die and core size |
| `scripts/scan_shift.py` | a pattern flushed through every chain of the final netlists |
| `scripts/reset_x_check.py` | a four-state Icarus run of the RTL: no control output unknown after reset |

The timing checks read each level's sign-off output (`layout/final.v`,
`parasitics/CORNER.spef` under `build/signoff/NAME/`), or the flow's
`6_final.v` and `6_final.spef` with `--orfs`.

## Required tools

- `signoff`, the installed sign-off command, configured by
  `signoff/scpa_lane.toml` and `signoff/scpa_top.toml`. Only its SIGNOFF PASS
  counts as signed off.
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
