# Saltator-SCPA

Saltator-SCPA is the code generator of a quadrature switched-capacitor PA for
a Wi-Fi 7 transmit chain. It takes two IQ samples per 1.12 GHz core cycle
(2.24 GS/s), predistorts them through a 16 x 16 table held in eight
`fakeram7_64x28` SRAMs, interpolates, quantizes with first-order noise
shaping and drives the state of 1,024 unit cells, split over eight lanes of
128 cells, each on its own drifting segment clock. It is built in ASAP7 with
OpenROAD-flow-scripts as two levels: the lane `scpa_lane`, hardened once and
placed eight times along the south edge, and the top `scpa_top`.

![Placed top: eight lanes along the south edge, the SRAM pairs and the band's
placement density](runs/scpa_top_place.png)

The picture is the top after global placement (run `top-place-4`), drawn by
`scripts/layout_picture.sh`, with the density of placed cells over the band.

## Status

The design is not signed off. Both levels are placed at full size with the
clock at 1.12 GHz. Clock trees, routing, GDS and the full `signoff` runs
have not been run yet. The placement figures come from the runs named in
`runs/runs.csv` (RTL of commit 1115a5e, or 2d9a305 for the rows naming
`lane-place-3` and `top-place-4`, flow scripts as committed in
5b2e98b); the bench figures from `python3 scripts/run_tests.py` at commit
da9d6f2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2,000 samples per 1,000 core cycles | 2000 | bench `test=workload` |
| Latency, sample pin to cell-word pin | at most 21 cycles, lanes within one | 17 in the workload run; 16 to 19 under drift, up to three apart just ahead of a slip | bench `test=workload`, `test=drift` |
| Lane placed setup WNS at SS, `func` | no worse than -45 ps | +196.3 ps | `lane-place-4` |
| Top placed setup WNS at SS, `func` | no worse than -45 ps | -25.8 ps (TNS -169.5 ps) | `top-place-5` |
| Lane cells | planned 20,000, ceiling 40,000 | 13,294 synthesized, 13,084 placed | `lane-place-4` |
| Top cells | planned 16,000, ceiling 32,000 | 18,994 synthesized, 19,186 placed | `top-place-5` |
| Strip ratio | at least 5.5:1 | 6.40 (501.120 x 78.300 um) | `top-place-4` |
| Lane utilization | 54% | 46.5% placed, 53.4% with the planned growth | `lane-place-3` |
| Channels between lanes | at most 10 um | 1.080 um | `top-place-4` |
| Top band global route | no overflow | 2,688 overflowed edges, at the SRAM pin edges, the lane pins and the ring entry | `top-route-2` |
| Insertion delay, skew, latency offsets | see the specification | not run (no clock tree yet) | |
| Hold buffers, SLVT share, IR drop | see the specification | not run (no routed layout yet) | |

`ROTATION_STEP` is 1. The lane measured about two thirds of its planned size
with its function complete, so the specification's size section now gives the
measured figures.

What is closed: the specification and interface guide, the reference model,
the RTL of both levels at full size, the self-checking testbench, the
constraints of both levels in both modes, and the flow through placement of
both levels with scan flops, stitched chains and a designed floorplan.

What is open:

- Under the testbench's drift ramps (1.8 to 3.3 ps of phase per `seg_clk`
  cycle), a lane can show 16 cycles for a few samples before a stall and 19
  for a few before a drop, because the fill is sampled two `seg_clk` cycles
  before the read. There, neighbouring lanes differ by two or three cycles
  (525 of 49,175 compared samples in `test=drift` at commit da9d6f2, with
  ramps of 1.3 to 2.4 ps). The bound of 21 holds, and at a steady phase
  every lane is at 17 or 18. The testbench allows this case only just ahead
  of a slip and counts it. The requirement of lanes within one cycle is
  therefore not met while the phase drifts.
- Mutants run in CI at both levels. Two lane mutants survive within the
  bars and still need better tests: an inverted clock pin on a FIFO entry's
  clock gate, and the ring node's byte counter losing its reset.
- The top overflows at global route (2,775 edges) at the SRAM pin edges, the lanes' north pins and lane 0's ring entry (`runs/top-band-routing.rst`).
- Clock trees, the skew schedule, routing, GDS, IR drop and full sign-off.

## Tests

The test command is

    python3 scripts/run_tests.py

It runs the model's unit tests, builds the top-level testbench and the
lane's `ROTATION_STEP` = 4 bench with Verilator, runs every bench run and
ends with a line of passed runs, listed misses and other failures. It exits
non-zero on any failure that is not listed.

## Build

    make lane-place       # lane: synthesis, floorplan, placement
    make lane-abstract    # lane LEF and Liberty, one corner a session
    make top-place        # top with the lane views
    make top-route        # global route of the top, for the band's overflow
    make check-floorplan  # floorplan and scan targets of the placed levels

Results go to `build/`, which may be a link to a folder outside the
checkout. Each stage is redone when the content of its inputs changes.

## Required tools

- `signoff`, the installed sign-off command, configured by
  `signoff/scpa_lane.toml` and `signoff/scpa_top.toml`. Only its SIGNOFF PASS
  counts as signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, Verilator and Python 3 with pytest and NumPy.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocks and budgets.
- `doc/interface.rst`: ports, register ring and register map.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each run that decided
  something.
