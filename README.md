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

The picture is the routed top of run `top-final-13`, drawn by
`scripts/layout_picture.sh` with `ROUTED=1`. The routed lane's picture is
`runs/scpa_lane_final.png` (run `lane-final-3`).

## Status

The design is not signed off. The lane is built from RTL to GDS and passes
sign-off in full in both modes (`signoff run signoff/scpa_lane.toml`:
SIGNOFF PASS, runs `signoff-lane-5` and, on a rebuild from the same inputs,
`signoff-lane-6`). The top is routed with its eight lanes and has a GDS
(`top-final-13`). Its sign-off has run every check in both modes, DRC in a
run of its own (`signoff-top-4`, `signoff-top-5`). Function, coverage,
mutants, gate-level simulation, equivalence, crossings, placement, grid,
routing, power, setup and func-mode hold, DRC and LVS pass. Parasitics,
shift-mode output hold, clock slew, port buffers and capacitance, and IR
drop are open, as listed below and in `signoff/pending`. Figures name their
runs, listed in `runs/runs.csv`.

RTL freeze: the RTL of both levels is frozen at commit 47fe594. Changes from
here on go through an ECO on the frozen design's database. The lane's
outline is the one at freeze: die 61.560 x 64.800 um (core 60.480 x
63.720 um, 3,989.1 um2). The top's floorplan changed after freeze, with the
RTL unchanged: the band under the SRAMs is now 13.5 um, because the top did
not route on the freeze outline (run record "Top band routing"). The top die
is 501.120 x 85.050 um (42,620.3 um2, core 501.120 x 84.510 um), strip ratio
5.89:1, channels 1.080 um.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2,000 samples per 1,000 core cycles | 2000 | bench `test=workload` |
| Latency, sample pin to cell-word pin | at most 21 cycles, lanes within one | 17 in the workload run; 16 to 19 under drift, up to three apart just ahead of a slip | bench `test=workload`, `test=drift` |
| Lane setup and hold, both modes, SS and FF, extracted | no negative slack | setup +33.2 ps, hold +0.9 ps (30 of 30 slack items) | `signoff-lane-6` |
| Lane cells | planned 20,000, ceiling 40,000 | 13,294 synthesized, 15,243 routed with the tree, repair and hold buffers | `lane-final-4` |
| Lane utilization | 54% | 52.5% (2,023.2 um2 of cells in a 60.48 x 63.72 um core) | `lane-final-4`, `check_layout.py` |
| Lane clock latency against the schedule | within 25 ps of each target at SS | `core_clk` 189.6 (190), `seg_clk` pipeline 293.8 (295), cell-word registers 234.3 (235), `ring_clk` 190.7 (190) ps | `lane-final-3`, `check_clock_schedule.py` |
| Lane insertion delay, skew beyond the schedule | 350 ps, 80 ps | at most 308.6 ps; 15.2, 27.9, 13.5 ps | `lane-final-3`, `check_clock_schedule.py` |
| Lane hold buffers, SLVT | under 8% of cell area, at most 35% of cells | 6.29%, 13.59% | `lane-final-4`, `check_layout.py` |
| Lane DRC, LVS, static IR drop, power | no error; drop at most 0.5% | clean, clean, 0.33% (2.3 mV); 5.38 mW in the workload | `signoff-lane-6` |
| Top cells | planned 16,000, ceiling 32,000 | 23,882 synthesized, 25,685 routed | `signoff-top-4` |
| Top setup, func mode, SS, extracted | no negative slack | +11.8 ps; +151.1 ps at TT | `signoff-top-4` |
| Top hold, func mode, SS, TT and FF, extracted | no negative slack | +28.0, +15.4, +3.3 ps | `signoff-top-4` |
| Top shift mode, SS, extracted | no negative slack | setup +632.2 ps; output hold -63.2 ps on 1,457 of 5,677 output endpoints | `signoff-top-4` |
| Top flat timing with every lane | no negative slack | func setup +11.8 ps, func hold -89.8 ps (SS) and -71.7 ps (FF) at the ring_out ports; shift hold +34.5 and +10.0 ps | `top-final-13`, `flat_timing.py` |
| Top clock latency, SS, extracted | within 25 ps of each target; 350 ps per domain, 600 ps to the lane FIFOs | top registers mean 368.1 ps, latest 403.6 ps; SRAM pins 285.9 ps; lane FIFO write registers mean 466.7 ps, latest 482.2 ps; top ring registers 195.9 ps; lane ring registers mean 403.1 ps, latest 417.1 ps | `top-final-13`, `check_clock_schedule.py` |
| Top skew beyond the schedule | 80 ps per domain, 100 ps for `core_clk` across lanes | 66.6 ps, 33.4 ps across lanes; `ring_clk` 54.7 ps | `top-final-13`, `check_clock_schedule.py` |
| Top clock-pin slew at TT | at most 60 ps | 73.5 ps on 4 pins | `signoff-top-4` |
| Top hold buffers, SLVT | under 8% of cell area, at most 35% of cells | 2.44%, 21.29% | `top-final-13`, `check_layout.py` |
| Top region utilization | 52% | 39.4% (3,409.2 um2 of cells and 702.2 um2 of SRAMs in 10,436.9 um2) | `top-final-13`, `check_layout.py` |
| Strip ratio, channels | at least 5:1 (5.5 planned), at most 10 um | 5.89, 1.080 um | `top-final-13`, `check_layout.py` |
| Top routing, DRC, LVS | clean; no class of error beyond a stock block's | 0 router violations, 163,819 um of wire; DRC clean on 92 of 459 windows; LVS clean | `signoff-top-4`, `signoff-top-5` |
| Top static IR drop | at most 2.5% | 5.78% on VDD, 7.85% on VSS, both at the SRAMs | `signoff-top-4` |
| Top power in the workload | | 84.37 mW, 80.24 mW of it in the lanes and SRAMs | `signoff-top-4` |
| Scan shift through every chain of the final netlists | every chain | 36 of 36 chains, 20,867 scan flops | `top-final-13`, `scan_shift.py` |

`ROTATION_STEP` is 1. The lane measured about two thirds of its planned size
with its function complete, so the specification's size section gives the
measured figures.

What is closed: the specification and interface guide, the reference model,
the RTL of both levels, the self-checking testbench with coverage and
mutants in CI, the constraints of both levels in both modes, the skew
schedule (`doc/skew_schedule.rst`), the lane from RTL to GDS and its
views, and the top's routing, GDS and LVS. The flow swaps the top's clock
gates from the RTL wrapper's `ICGx1_ASAP7_75t_R` to `ICGx4_ASAP7_75t_L`, and
equivalence and the RTL check pass on that netlist (`signoff-top-4`).

What is open:

- In shift mode the top's output ports miss hold by up to 63.2 ps at SS
  (1,457 of 5,677 endpoints at SS, 5,641 at FF). The shift-mode port budget
  counts from the `scan_clk` mean arrival, which the top's core tree behind
  the clock muxes sets, while the lanes' shift clock comes straight from the
  port. In flat timing the `ring_out` ports also miss hold in func mode
  (-89.8 ps), because there the `ring_clk` mean arrival includes the lanes'
  ring registers (`signoff-top-4`, `flat_timing.py`).
- The top's static IR drop is 5.78% on VDD and 7.85% on VSS at the SRAMs,
  against 2.5%. Standard cells beside the SRAMs already read 3% on VSS, which
  has one bump row over the 85 um strip.
- The top's insertion delay is over 350 ps: the latest top register is at
  403.6 ps and the latest lane ring register at 417.1 ps, which includes the
  lane's own 190 ps. Five tree trials are recorded in
  `runs/top-clock-tree.rst`.
- Four register clock pins under `interp.sample_slot[1]` show 73.5 ps of slew
  at TT against sign-off's 60 ps, and three mapper drivers of lane 7's cell
  counts load 25 to 29 fF against their 23.04 fF limit.
- The 6,152 cell-word and `seg_clk` nets join a top port to a lane pin of the
  same shape, so they carry no wire and sign-off finds no parasitics on them,
  and sign-off counts 5,691 top ports without a buffer of the top's. The
  lane's own port buffer drives each of them.
- The top region is 39.4% utilized (42.1% at placement with growth, against
  52% in `make check-floorplan`), since the band is set by the wires that
  pass the SRAM pairs.
- `make signoff` has not yet run in one piece: the top's figures come from
  two sign-off runs (all but DRC, then DRC) and the project's checks run one
  by one on the same build.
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
