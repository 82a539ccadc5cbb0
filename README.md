# Saltator-SCPA

Saltator-SCPA is the code generator of a quadrature switched-capacitor PA for
a Wi-Fi 7 transmit chain. It takes two IQ samples per 1.12 GHz core cycle
(2.24 GS/s), predistorts them through a 16 x 16 table held in eight
`fakeram7_64x28` SRAMs, interpolates, quantizes with first-order noise
shaping and drives the state of 1,024 unit cells, split over eight lanes of
128 cells, each on its own drifting segment clock. It is built in ASAP7 with
OpenROAD-flow-scripts as two levels: the lane `scpa_lane`, hardened once and
placed eight times along the south edge, and the top `scpa_top`.

![Routed top scpa_top of release 1.5: eight lanes along the south edge, the band with the SRAM pairs along the north edge](runs/scpa_top_release15.png)

The picture is the routed top of release 1.5 (`top-final-35`), drawn by
`scripts/layout_picture.sh` with `ROUTED=1`.

## Targets and results

The current release is 1.5: both levels rebuilt from main's source at the
base grade, with release 1.4's function, `CTRL` writes in the order sent
and the lane bus budget taken from the skew schedule (section Release 1.5,
run record "Release 1.5"). The release is built in two steps, each in the
same build folder:

1. `make signoff` at commit 780ae2d, with `build/` a link to an empty
   folder, on 8 threads (4 h 18 min, exit status 2): the lane
   `lane-final-17`, signed off (SIGNOFF PASS, `signoff-lane-24`), and a
   first top, `top-final-34`, whose sign-off failed on one clock pin's slew
   at TT (60.194 ps against 60 ps) and whose lane FIFO write group sat at
   340.6 ps against 380 +/- 25 ps.
2. The top's tree stage mended both (commit 830996f), and `make top-final
   NUM_CORES=8` rebuilt the top from its tree stage on the same lane and
   placement (`top-final-35`). `make signoff-lane SIGNOFF_THREADS=6` signed
   the lane off again beside it (SIGNOFF PASS, `signoff-lane-25`). At
   commit fa59dee, whose changes leave every stage input as it was,
   `make -o signoff-lane signoff` ran the top's sign-off and every check of
   the project's own, with exit status 0. `make handoff
   LANE_RUN=lane-final-17 TOP_RUN=top-final-35` at commit fca32f7, with no
   changed file, passed its three checks (23 files; the manifest gives the
   lane's verdict as PASS and the top's as OPEN, on the same databases).

- The lane is signed off: SIGNOFF PASS (`signoff-lane-25`), and again at
  commit 6eb6d48, whose lane port budget in `signoff/` holds the 470 ps
  that the constraints give (`signoff-lane-26`, same figures).
- The top's sign-off (`signoff-top-29`) ends SIGNOFF OPEN on the
  port-buffer item alone, a `tool:` row of `signoff/pending`: sign-off wants
  a buffer of the top's at each cell-word port and does not credit the
  lane's port buffer behind the stub. `check_port_buffers.py` stands in and
  passes. So the design as a whole is not signed off.
- Every check of the project's own passed: both levels' clock schedules
  (every group within 25 ps of its target), flat timing, layout, port
  buffers, the FIFO window (least margin 25.2 ps at the upper edge at SS),
  scan shift and the reset four-state check.
- `runs/signoff.csv` still holds the figures recorded for release 1.4. No
  `signoff --record` ran on release 1.5; its sign-offs' record items found
  each main figure within 2% of those.

| Figure, release 1.5 | Limit | Measured | Run |
|---|---|---|---|
| Lane setup and hold, func | no negative slack | setup +7.6, +41.8, +63.4 ps at SS, TT, FF; hold +26.1 ps at SS, +4.0 ps at FF | `signoff-lane-25` |
| Lane cells, utilization, IR drop, power | 40,000; 54%; 0.5% | 13,309 synthesized, 14,643 placed; 53.50%; 0.43%; 5.83 mW in the workload | `signoff-lane-25` |
| Top setup and hold, func, extracted | no negative slack | setup +15.6, +179.8, +229.1 ps at SS, TT, FF; hold +25.3 ps at SS and +2.6 ps at FF | `signoff-top-29` |
| Top flat timing with every lane | no negative slack | func setup +15.6 ps, hold +25.3 ps at SS and +2.6 ps at FF; shift setup +552.9 ps, hold +29.9 and +7.1 ps | `flat_timing.py` |
| Top cells, wire, routing, DRC, LVS | 32,000 | 23,944 synthesized, 26,202 placed; 197,203 um; 0 router violations; DRC and LVS pass | `signoff-top-29` |
| Top IR drop, power | 2.5% | 1.77%; 88.55 mW in the workload | `signoff-top-29` |
| Top clock-pin slew at TT | at most 60 ps | 39.98 ps | `signoff-top-29` |
| Clock latency against the schedule, SS | within 25 ps of each target | top registers 285.1 (300), SRAM clock pins 218.3 (220), lane FIFO write registers 377.3 (380), top ring registers 176.7 (195), lane ring registers 312.9 (320) ps | `check_clock_schedule.py` |
| `scan_clk` insertion, SS | 350 ps | 323.7, 329.3 and 320.5 ps on the `core_clk`, `seg_clk` and `ring_clk` trees | `check_clock_schedule.py` |
| FIFO read window | inside the window | least margin 25.2 ps (SS, upper edge, lanes 0 to 3) | `check_fifo_window.py` |
| Port buffers at the lane pins | every port | 6,152 of 6,152 | `check_port_buffers.py` |
| Scan shift, reset four-state check | every chain; no control net unknown | 36 of 36 chains, 20,983 scan flops, none off a chain; 1,425 of 1,425 control signals known, 3 seeds | `scan_shift.py`, `reset_x_check.py` |
| Throughput, latency | 2,000 samples per 1,000 cycles; 21 cycles | 2000; 17 in the workload run | bench (`signoff-top-29`) |

The figures and table below are release 1.4's (run record "Release 1.4").

Release 1.4 is an ECO on release 1.3's layouts, built from its own commit,
e0754d4, with `make signoff`, `make eco` and `make eco-handoff`.

Release 1.4's build ran from a clean checkout with `build/` a link to an
empty folder. `make signoff` built both levels to GDS at commit d01cce0
(`lane-final-15`, `top-final-33`) in 5,267 s on 8 threads, with exit
status 0. The checkout then moved to commit
1c95ebc, whose changes from d01cce0 leave every stage input of both levels
as it was, and `make eco` (1,937 s, exit status 0) laid the change into
`top-final-33` (`top-eco-6`). `make eco-handoff` and `signoff --record` of
the ECO's configuration followed at commit 76b178c. The lane is signed off
(SIGNOFF PASS, `signoff-lane-22`, and again in the patched copy,
`signoff-lane-eco-2`). The top is not: the ECO's sign-off
(`signoff-top-eco-9`) ends SIGNOFF OPEN on the port-buffer item, which does
not credit the lane's own port buffer behind a lane pin (a `tool:` row of
`signoff/pending`), and on the record of its figures, which
`runs/signoff.csv` held from release 1.1 until `signoff --record`
(`signoff-top-eco-10`) wrote them. So the design as a whole is not signed
off. Every check of the project's own passed in both `make signoff` and
`make eco`. The top's figures below come from the ECO's sign-off and
checks, and the lane's from the same build. `runs/runs.csv` lists the runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2,000 samples per 1,000 core cycles | 2000 | bench `test=workload` (`signoff-top-eco-9`) |
| Latency, sample pin to cell-word pin | at most 21 cycles, lanes within one | 17 in the workload run; 17 or 18 with lanes within one on every sample over 16 random `seg_clk` phase sets drifting up to 3.5 ps a cycle (30,075 samples) | bench `test=workload`, `test=drift` |
| Lane setup and hold, both modes, SS, TT and FF, extracted | no negative slack | setup +3.6, +41.4, +63.1 ps func, +615.4 ps shift at SS; hold +18.4, +11.2, +5.7 ps func, +6.6 ps shift at FF | `signoff-lane-22` |
| Lane cells | planned 20,000, ceiling 40,000 | 13,309 synthesized, 14,675 placed with the tree, repair, hold buffers and 176 spares | `lane-final-15` |
| Lane outline, utilization | at most 3,900 um2; 54% | 3,839.5 um2; 53.04% (1,966.0 um2 of cells in a 60.48 x 61.29 um core) | `lane-final-15`, `check_layout.py` |
| Lane clock latency against the schedule, SS | within 25 ps of each target | `core_clk` 167.0 (170), `seg_clk` pipeline 171.9 (165), cell-word registers 178.8 (165), `ring_clk` 164.0 (170) ps | `lane-final-15`, `check_clock_schedule.py` |
| Lane insertion delay, skew beyond the schedule | 350 ps, 80 ps per domain | at most 184.0 ps (`seg_clk`), and with `scan_clk` 193.3, 199.7 and 191.5 ps on the `core_clk`, `seg_clk` and `ring_clk` trees; skew 7.1, 43.0, 17.2 ps | `lane-final-15`, `check_clock_schedule.py` |
| Lane hold buffers, SLVT | under 8% of cell area, at most 35% of cells | 3.61% (973 cells), 20.37% | `lane-final-15`, `check_layout.py` |
| Lane DRC, LVS, static IR drop, power | no error; drop at most 0.5% | clean, clean, 0.45%; 5.87 mW in the workload | `signoff-lane-22` |
| Top cells | planned 16,000, ceiling 32,000 | 23,820 synthesized (23,628 from the patched RTL), 26,276 placed; the ECO added, removed, moved and resized none | `top-eco-6`, `signoff-top-eco-9` |
| Top outline | at most 39,700 um2 | 39,526.3 um2 (501.120 x 78.876 um, strip ratio 6.35, channels 1.080 um) | `signoff-top-eco-9`, `check_layout.py` |
| Top setup, SS, TT and FF, extracted | no negative slack | func +15.3, +179.5, +228.6 ps at SS, TT, FF; shift +515.1, +549.9, +567.7 ps | `signoff-top-eco-9` |
| Top hold, SS, TT and FF, extracted | no negative slack | func +24.8, +12.2, +1.9 ps at SS, TT, FF; shift +24.8, +12.2, +1.9 ps | `signoff-top-eco-9` |
| Top flat timing with every lane | no negative slack | func setup +15.3 ps, hold +18.4 ps at SS and +1.9 ps at FF; shift setup +555.0 ps, hold +28.9 and +8.1 ps | `top-eco-6`, `flat_timing.py` |
| Top clock latency against the schedule, SS | within 25 ps of each target | top registers 287.3 (300), SRAM clock pins 207.1 (220), lane FIFO write registers 358.6 (380), `seg_clk[k]` pipeline 159.4 and cell-word registers 166.3 (165), top ring registers 185.6 (195), ring source registers 235.5 (240), lane ring registers 304.9 (320) ps | `top-eco-6`, `check_clock_schedule.py` |
| Insertion delay, SS, per domain | 350 ps; 600 ps for `core_clk` to the lane FIFOs | `core_clk` 319.8 ps at the top's registers and 367.1 ps at the lane FIFO write registers; `seg_clk[k]` 171.4 ps; `ring_clk` 316.7 ps | `top-eco-6`, `check_clock_schedule.py` |
| `scan_clk` insertion, SS, every register | 350 ps | 336.4 ps on the `core_clk` tree, 325.4 ps on the `seg_clk` trees, 317.2 ps on the `ring_clk` tree | `top-eco-6`, `check_clock_schedule.py` |
| Skew beyond the schedule | 80 ps per domain, 100 ps for `core_clk` across lanes | `core_clk` 69.6 ps, 15.7 ps across lanes; `seg_clk[k]` 43.0 ps; `ring_clk` 27.2 ps | `top-eco-6`, `check_clock_schedule.py` |
| Top clock-pin slew at TT | at most 60 ps | 52.6 ps | `signoff-top-eco-9` |
| Top hold buffers, SLVT | under 8% of cell area, at most 35% of cells | 1.96% (931 cells), 16.87% | `top-eco-6`, `check_layout.py` |
| Top region utilization | 52% | 48.80% (3,456.7 um2 of cells and 702.2 um2 of SRAMs in 8,521.7 um2) | `top-eco-6`, `check_layout.py` |
| Top routing, DRC, LVS | clean; no class of error beyond a stock block's | 0 router violations, 198,631.7 um of wire (560.2 um more than release 1.3, on M2 to M5); DRC and LVS clean | `signoff-top-eco-9` |
| Metal-only change | base layers, placement, ports, pins, pin order, outline and clock tree kept; M6 to M9 and V5 to V8 unchanged | `frozen` passes, 16 of 16 items, the new flop the one clock-tree change; 35 nets rerouted | `signoff-top-eco-9` |
| Equivalence with the patched RTL's synthesis | every register | `equiv` and `rtl` pass | `signoff-top-eco-9` |
| Top static IR drop | 2.5% | 1.77% | `signoff-top-eco-9` |
| Top power in the workload | | 88.93 mW, 84.13 mW of it in the lanes and SRAMs | `signoff-top-eco-9` |
| FIFO read window, every lane, SS and FF | inside the window less drift, jitter and duty error | least margin 44.5 ps (SS, upper edge, lanes 0 to 3); 104.4 ps at the lower edge at FF | `top-eco-6`, `check_fifo_window.py` |
| Scan shift through every chain of the final netlists | every chain | 36 of 36 chains, 20,975 scan flops, none off the chains; the top's `ring_clk` chain 134 flops | `top-eco-6`, `scan_shift.py` |
| Reset four-state check | no control net unknown after reset | 1,425 of 1,425 control signals known on the patched RTL, 3 seeds | `make eco`, `reset_x_check.py` |
| Port buffers at the lane pins | every cell-word and `seg_clk` port served by the lane's buffer | 6,152 of 6,152 | `top-eco-6`, `check_port_buffers.py` |
| Spare cells | every group in place; unused ones fixed and do-not-touch | 176 in the lane, none used; 308 in the top, 15 used (14 gates and one flop) | `check_layout.py` |

`ROTATION_STEP` is 1. The three exit criteria come from the same runs:
every clock group lies within 25 ps of its schedule at SS
(`check_clock_schedule.py`), the hold buffers take 3.61% and 1.96% of
the cell area against 8% (`check_layout.py`), and the bench run
`test=drift` keeps the latency at 17 or 18 cycles with the lanes within one
on every sample over 16 random `seg_clk` phase sets.

## Release 1.5

Release 1.5 rebuilds both levels from the source at the base grade. Its
function is release 1.4's, with `REVISION` reading 0x00000105, and three
corrections (run record "Release 1.5"):

- `CTRL` writes take effect in the order sent, at any spacing. The top's
  ring node used to clear `TX_ENABLE` as a clear entered and set it as a
  set returned, so a clear sent within two idle `ring_clk` cycles of a set
  was overtaken by it, and the top transmitted while every lane read
  `ENABLE_SEEN` clear and took mask writes. The node now keeps a record of
  the `CTRL` clears of the last eight `ring_clk` edges and applies a
  returning set only while it is empty. The bench run `ctrl_order` (inside
  `test=toggle`) sends a set and a clear 0 to 5 idle cycles apart; it
  failed at 0, 1 and 2 before the change and passes after, at both
  periods. The planted fault `tests/faults/ctrl_clear_overtaken.patch`
  takes the record out again, and sign-off's `faults` check expects the
  bench to catch it.
- The lane's input budget on `lane_valid` and `lane_data` is 470 ps late
  and -50 ps early against its FIFO registers' edge, so that the top's
  share (550 ps late, earliest change 30 ps after its registers' edge) adds
  up with the skew schedule's +80 ps for that group (skew schedule guide,
  "Lane bus budget"). It was 450 ps, from an offset of 100 ps. The -30 ps
  that the top's 50 ps clock to output would give fails the lane's sign-off
  port budget, which asks for -50 ps at most.
- The written reasons of the crossing exceptions in both levels' functional
  constraints name the crossings that each one covers, listed from the
  synthesized netlists (run record "Release 1.5").

The top's tree stage changed with the release: it aims the lanes'
`core_clk` pins 75 ps before the top's registers (was 90 ps), so that the
lane FIFO write registers meet their +80 ps in the routed top, and it moves
a leaf buffer for far registers from halfway toward its cluster until every
register of the cluster lies within 40 um of it, which keeps the clock-pin
slew at TT under 60 ps (run record "Release 1.5", "Second top build").

## Speed grade 1.2 GHz

A later release is to add a speed grade of 1.2 GHz (833.3 ps, 2.4 GS/s) on
the same ports, outline and pin orders, whose layouts are to sign off at
1.2 GHz and at the base grade's 1.12 GHz targets (specification, "Speed
grade 1.2 GHz"). Release 1.5's source is ready for it, and its layouts are
built and signed off at the base grade only. Run record "Speed grade
1.2 GHz: groundwork and trial" gives the details.

- The core period is one variable: `SPEED_GRADE=base` or `1g2` selects
  `constraints/grade_NAME.sdc`, and the constraints, synthesis, the FIFO
  window check and the bench's period follow it (flow guide, "Speed
  grade"). At 892.857 ps both levels' constraints write out exactly as
  before.
- `signoff/scpa_lane_1g2.toml` and `signoff/scpa_top_1g2.toml` include the
  grade's locked limits and share each level's checks with the base
  configurations.
- Every bench run passes at both periods. The workload run measures 2,000
  samples per 1,000 core cycles at both, with a latency of 17 cycles at
  1.12 GHz and 18 at 1.2 GHz, and the drift run keeps 18 cycles and one
  cycle between lanes over 16 random phase sets at both.
- A trial at 1.2 GHz on release 1.4's source (`lane-1g2-1`,
  `top-1g2-grt-1`, then routed as `top-1g2-final-1`) met setup by +6.4 ps
  in the lane and +11.8 ps at the top at SS, with hold +5.9 ps in the lane
  and -0.7 ps at one top input port at FF, the FIFO window's upper edge at
  15.4 ps, lane slew over by 3.8 ps on one net at FF, `scan_clk` insertion
  at 367.3 ps, and IR drops of 0.41% in the lane and 1.83% at the top. No
  class of path needs a pipeline stage. The plan, with the design review's
  rows G1 to G4, fixes each with the schedules, repair margins and the
  drive and final-stage ECOs, and runs `make signoff` at both grades. The
  release that builds the grade will carry a `REVISION` of its own.
- Release 1.5's layouts, read with the grade's FIFO window limits
  (`SPEED_GRADE=1g2 check_fifo_window.py` on `lane-final-17` and
  `top-final-35`), miss the upper edge at SS by 1.5 ps on lanes 0 to 3:
  their FIFO write registers take `core_clk` at the base grade's 380 ps
  target, where the plan gives the 1.2 GHz grade 360 ps.

## Earlier releases

Each earlier release is built from a clean checkout of its own commit,
with `build/` a link to an empty folder:

| Release | Commit | Commands |
|---|---|---|
| 1.0 | b9e7fc2 | `make signoff`, then `make handoff` |
| 1.1 | 0f9d736 | `make signoff`, then `make eco` and `make eco-handoff` |
| 1.2 | 856e8c6 | `make signoff`, then `make handoff` |
| 1.3 | 1bf64c5 | `make signoff`, then `make handoff` |
| 1.4 | e0754d4 | `make signoff`, then `make eco` and `make eco-handoff` |

### Release 1.4

Release 1.4 adds two registers to the top's ring node, so that the control
hub can tell the layouts apart and end a table load on one flag
(interface guide, "Top registers", and specification, "Revision and table
completion"):

- `REVISION` at address 0x03 reads 0x00000104, the major release in bits
  15 to 8 and the minor in bits 7 to 0. Earlier releases read zero there.
- `STATUS` bit 12 `TABLE_DONE` is set at the `ring_clk` edge at which
  `TABLE_BUSY` falls for a table write whose acknowledge returned outside a
  core reset. A write lost to a core reset or dropped does not set it. It
  is cleared by a write of 1 and by the ring reset, and a completion wins
  over a clear in the same cycle.

The change is an ECO on the routed top of release 1.3, in the metal layers
alone (run record "Release 1.4"). The RTL change is
`eco/release_1_4/revision_rtl.patch` against the release 1.3 source, the
testbench change `revision_bench.patch` beside it, and the layout change
the recipe `revision_spares.tcl`, which `flow/eco/spare_layout.tcl`
applies, with the ECO's sign-off configuration `scpa_top_eco.toml`. They
run at commit e0754d4, where they stand in `eco/` and `signoff/`. Main
holds the patches folded into `rtl/` and `tb/`, and keeps the four files in
`eco/release_1_4/`, which neither the build nor CI reads:

- The new logic is the difference from the release 1.3 cones, ORed into the
  old next state of the read-data registers `reply[2]`, `reply[8]` and
  `reply[12]`, on 14 spare gates of three groups beside the ring node. The
  flag is the spare flop `spare_r1c5_flop`, clocked from the `ring_clk`
  leaf of the table handshake's synchronizer beside it and joined by metal
  to the top's `ring_clk` chain between `table_busy` and that
  synchronizer. Sign-off's `equiv` check compares the result with the
  patched RTL's synthesis, register by register.
- The 35 changed nets are routed on M2 to M5. M6 to M9 and V5 to V8, the
  clock trunks' guides and the grid's straps, are unchanged, and so are
  every cell, its master and its place (`frozen` in `signoff-top-eco-9`).
- The testbench's new run, `test=table_done`, runs inside the `loads` run,
  since sign-off allows 12 runs. It covers the revision read, a set on
  completion, no set on a lost or dropped write, a clear swept across the
  completion edge, each reset, back-to-back writes and the guide's load
  procedure, and every `STATUS` check of the bench predicts the flag. The
  ECO's configuration plants three breaks of the new logic (sign-off
  `faults`), which the bench catches.

| Figure | Release 1.3 (`signoff-top-24`) | Release 1.4 (`signoff-top-eco-9`) |
|---|---|---|
| Setup at SS, func | +15.2 ps | +15.3 ps |
| Hold at FF, func and shift | +1.9 ps (+1.918) | +1.9 ps (+1.923) |
| Wire | 198,071.5 um | 198,631.7 um (M6 and M7 unchanged) |
| Top ring registers, mean latency at SS | 185.5 ps | 185.6 ps |
| `ring_clk` skew beyond the schedule | 27.1 ps | 27.2 ps |
| Top's `ring_clk` chain | 133 flops | 134 flops |
| Power in the workload | 88.93 mW | 88.93 mW |

What is open:

- Sign-off's port-buffer item (`tool:` row, tried again on the ECO layout:
  5,697 ports). `scripts/check_port_buffers.py` stands in and passes.
- The top's hold slack at FF stays +1.9 ps, and the FIFO read window's
  upper edge at SS keeps 44.5 ps. The ECO did not touch either path.
- The lane's GDS is release 1.3's apart from the time stamps of its
  library and structure records. Its LEF, Liberty, DEF and netlist are byte
  for byte release 1.3's.

### Release 1.3

Release 1.3, commit 1bf64c5 (`lane-final-14`, `top-final-32`), brought
`scan_clk` within 350 ps at every register: the lane's `seg_clk` gates as
`ICGx4` SLVT on the tree's first buffer, shift-mode offsets in the skew
schedule, the top's ring tree through one cell under the `scan_clk` port,
and a drive ECO at the start of the top's final stage (run record
"Release 1.3: scan_clk insertion"). `scan_clk` reached the lanes' `seg_clk`
registers at 325.3 ps (386.7 ps in release 1.2) and the top's `core_clk`
and `ring_clk` registers at 336.4 and 304.6 ps. The lane was signed off,
and the top's sign-off was OPEN on the `tool:` port-buffer row alone
(`signoff-top-24`: setup +15.2 ps at SS, hold +1.9 ps at FF). Release 1.4's
`make signoff` rebuilds the same layouts, byte for byte but for the GDS time
stamps.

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
ECO on the routed top of release 1.0, patches that `make eco` laid into the
top's `6_final.odb` (run record "Clip report ECO"), with its own sign-off
configuration (SIGNOFF OPEN on the `tool:` rows,
`signoff-top-eco-6`, setup +3.7 ps at SS). Release 1.2 folded the patches
into the source. The patches and configuration run at commit 0f9d736, and
main keeps them in `eco/release_1_1/`, which neither the build nor CI
reads.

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
through placement, the top's synthesis, both levels' early checks at both
speed grades and the floorplan check. The two levels' sign-off checks run
side by side on 6 and 8 threads. A run on a clean clone of commit afed30d
with an empty home folder and nothing else running passed in 1,072 s, 281 s
of it in the test command, which runs every bench run at both grades'
periods. The same steps run one level after the other took 1,516 s on
commit 9ec7681. CI installs pytest and NumPy into a virtual environment
under `build/`, since Debian 13's Python refuses installs into its own
site packages. With that, a clean clone of commit f24c75d with an empty
home folder passed in 3,172 s at a lowered priority while `make signoff`
ran beside it, and one of commit fa59dee in 3,083 s beside the top's
sign-off and hand-off; neither was timed alone. A clean clone of commit
d62b592 with an empty home folder and nothing else running passed in
2,890 s, 665 s of it in the test command's build of the top testbench and
22 min in sign-off's design, bench, coverage and mutant checks. Verilating that bench takes
about 440 s with the installed Verilator 5.046, 400 s of it in Verilator's
gate optimisation (`--stats`), and the bench of commit afed30d takes as
long, so the bench's own growth since then is not the cause. Release 1.4's
CI, which also checked its patched copy, passed in 986 s on commit 2527ecd.
The test command compiles the top testbench's one long test process, which
holds the bench's inlined tasks, without optimisation in a file of its own,
which took that build from 2,131 s to 154 s on commit 174fdd8.

## Build

    make lane-final       # lane: synthesis, floorplan, placement, clock tree, routing, GDS
    make lane-abstract    # lane LEF and Liberty from the routed lane, one corner a session
    make top-final        # top: the same on the lane's views
    make signoff          # both levels to GDS, signoff at both levels, then the checks below
    make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, a manifest, flat timing of them
    make check-floorplan  # floorplan and scan targets of the placed levels
    make SPEED_GRADE=1g2 top-grt   # a trial of the 1.2 GHz grade through the top's global route, in a build folder of its own
    make eco              # after make signoff: the patches of eco/ laid into the routed top's spares, its sign-off and checks
    make eco-handoff      # the hand-off views of the ECO's top
    scripts/find_spare.py MASTER --at X Y   # the nearest unused spare of a master, for the next ECO

Results go to `build/`, which may be a link to a folder outside the
checkout. Run `make` without `-j`, since the flow's own make then runs its
steps in parallel and breaks. A clean `make signoff` took 5,267 s on 8
threads, and `make eco` after it 1,937 s (run record "Release 1.4"). Each
stage is redone when the content of its inputs or its command line
changes, with the checkout's own path left out, so a second checkout that
shares the build folder finds the unchanged stages up to date. Keep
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
  `signoff/scpa_lane.toml` and `signoff/scpa_top.toml` at 1.12 GHz and by
  `signoff/scpa_lane_1g2.toml` and `signoff/scpa_top_1g2.toml` at 1.2 GHz.
  A functional ECO adds its own `signoff/scpa_top_eco.toml`, as release 1.4
  did. Only its SIGNOFF PASS counts as signed off.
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
