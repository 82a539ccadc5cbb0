Scan shift and reset checks
===========================

The scan chains are stitched after global placement, four in the lane and
four in the top, and the top passes ``scan_in[4k+7:4k+4]`` to the chains of
lane k. Every scan flop is an ``SDFH`` with only a ``QN`` output, so a chain
inverts at each flop. Two scripts check what sign-off does not: a scan shift
simulation of the netlists and a four-state simulation of the RTL after
reset.

.. list-table::
   :header-rows: 1

   * - Command
     - Check
   * - ``scripts/scan_shift.py LANE``
     - shift through the lane's 4 chains
   * - ``scripts/scan_shift.py TOP LANE``
     - shift through the top's 36 chains, the lane netlist filling the 8
       lane instances
   * - ``scripts/reset_x_check.py``
     - no unknown control output of the top RTL after the minimum reset

``TOP`` and ``LANE`` are netlists (``6_final.v``) or databases
(``3_place.odb``, ``4_cts.odb``). The script writes a netlist from a database
itself into ``build/scan/netlists`` with ``tb/scan/write_netlist.tcl``. Each
script ends with a ``PASS`` or ``FAIL`` line and a non-zero exit status on
failure, also when a tool, a file or a model is missing.

Scan shift
----------

The script first traces each chain through the netlist from ``scan_in`` to
``scan_out``, through buffers, inverters and lane instances, and stops on a
chain that breaks, branches, loops or leaves through the wrong port. Every
scan flop of each module must sit on exactly one chain. The traced length and
the number of inversions give the delay and polarity that the simulation must
show.

The simulation uses cell models that Yosys writes from the ASAP7 TT Liberty
files, the clock gate and SRAM models of ``tb/models``, and the bench
``tb/scan/scan_shift_tb.sv``. It holds ``test_mode`` and ``scan_en`` at 1 with
every functional clock, reset and data input at 0, and shifts 2 x (longest
chain + 64) cycles on ``scan_clk``, alternating bits in the first half and
random bits in the second. Verilator builds the lane once for all eight
instances. Each ``scan_out`` must match its ``scan_in`` delayed by the chain
length, at the expected polarity, in every cycle after the first flush.

.. code-block:: text

   trace 36 chains
     chain  3:  127 flops, inverting
     chain  4:  849 flops, inverting, through lane_slot[0].lane.scan_in[0]
     scpa_top: 2331 of 2331 scan flops on a chain
     scpa_lane: 2317 of 2317 scan flops on a chain
   36 chains, 20867 scan flops, longest chain 849
   36 passed, 0 failed
   SCAN SHIFT PASS

.. list-table:: Chains on the placed databases
   :header-rows: 1

   * - Bits
     - Level
     - Clock
     - Flops
     - At ``scan_out``
   * - 0, 1, 2
     - top
     - ``core_clk``
     - 735, 734, 735
     - inverted, direct, inverted
   * - 3
     - top
     - ``ring_clk``
     - 127
     - inverted
   * - 4k+4, 4k+5
     - lane k
     - ``seg_clk``
     - 849, 848
     - inverted, direct
   * - 4k+6
     - lane k
     - ``core_clk``
     - 291
     - inverted
   * - 4k+7
     - lane k
     - ``ring_clk``
     - 329
     - inverted

The lengths agree with the stitch report of the placement logs.

.. list-table:: Runs
   :header-rows: 1

   * - Input
     - Instances
     - Build
     - Total
     - Result
   * - lane ``3_place.odb``
     - 13,148
     - 57 s
     - 62 s
     - PASS
   * - lane ``4_cts.odb``
     - 15,595
     - 67 s
     - 72 s
     - PASS
   * - top and lane ``3_place.odb``
     - 19,210 and 8 x 13,148
     - 135 s
     - 144 s
     - PASS

The shift itself takes about a second. Icarus gives the same trace of the top
after the flush but takes 14 minutes, so the script uses Verilator.

Three broken copies of the placed netlists were run to see the check fail.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - lane
     - ``SE`` of ``write_side.g_entry[3].entry_data[7]`` tied to 0
     - FAIL: chain 2, 761 of 1535 cycles wrong, no delay matches
   * - lane
     - ``SI`` of the same flop moved to the ``SI`` net of its predecessor
     - FAIL: net ``_01207_`` feeds 2 scan inputs
   * - top
     - ``scan_in[17]`` and ``scan_in[18]`` swapped at lane 3
     - FAIL: ``scan_in[17]`` leads to ``scan_out[18]``

The tied scan enable passes the trace, because the chain is still wired, and
fails in the simulation. The two wiring faults stop at the trace.

Reset check
-----------

``tb/reset_x/reset_x_tb.sv`` simulates the top RTL with its eight lanes in
Icarus, where every register starts unknown. ``core_clk`` runs at 892.857 ps
from time 0, and ``ring_clk`` (10 ns) and each ``seg_clk`` (892.857 ps) start
at a random phase drawn from the seed. All three raw resets are held low for
40 ns, the minimum of the specification, and released together. After
release the ring stays idle and random samples arrive with random
``s_axis_tvalid``, while transmit stays disabled. ``test_mode`` and
``scan_en`` are 0.

From release, for 600 core cycles, the bench tests at both ``core_clk`` edges
every bit of ``ring_out_valid``, ``ring_out_data``, ``scan_out`` and
``cell_word_0`` to ``cell_word_7`` (6,189 bits) for x or z one bit at a time.
The script runs seeds 1, 2 and 3 in parallel, in about 25 s.

The RTL of this checkout does not build in Icarus 13:

.. code-block:: text

   rtl/top/table_lookup.sv:95: error: A reference to a net or variable (`s') is not allowed in a constant expression.
   rtl/top/table_lookup.sv:95: error: Array index expressions must be constant here.
   RESET X CHECK FAIL

Icarus cannot select a bit of ``row[s]`` with the loop variable ``s`` in a
procedural block. The same register written once per sample without the loop
(``parity[0] <= {row[0][0], column[0][0]};`` and likewise for 1) builds. With
that copy in ``build/reset_x/patched`` every seed passes, and every output is
known from the first core cycle after release.

.. code-block:: text

   seed 1: PASS in 24 s
   seed 2: PASS in 24 s
   seed 3: PASS in 24 s
   3 passed, 0 failed
   RESET X CHECK PASS

A copy whose lane ring node loads its output stage without reset fails, since
the idle ring then flushes the unknown bytes through eight lanes only after
release:

.. code-block:: text

   seed 3: FAIL in 19 s
     ring_out_valid 68 unknown bit samples, the last at core cycle 62 after release
     ring_out_data  1176 unknown bit samples, the last at core cycle 73 after release
     RESET X FAIL: 1244 unknown output bits

Not checked
-----------

The reset check finds only the unknown values that flow through data. Icarus
takes ``if (x)`` as false and a change of a clock from 0 to x as a rising
edge, so three other copies still passed: one without the reset of the
FIFO read pointer, one without the reset of the pool pointer, and one without
``!rst_n`` in the clock enable of the cell-word register. A reset that only a control path or a gated clock needs must be
found by review or in a gate-level simulation.

The scan simulation is two-state and checks shift only, not capture. The top
at clock tree and the final netlists of both levels have not been run yet,
because their databases do not exist.
