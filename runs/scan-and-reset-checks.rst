Scan shift, reset and port buffer checks
========================================

The scan chains are stitched after global placement, four in the lane and
four in the top, and the top passes ``scan_in[4k+7:4k+4]`` to the chains of
lane k. Every scan flop is an ``SDFH`` with only a ``QN`` output, so a chain
inverts at each flop. Three scripts check what sign-off does not: a scan
shift simulation of the netlists, a four-state simulation of the RTL after
reset, and the lane port buffers behind the top's ports at the lane pins,
which sign-off's electrical check does not credit.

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
     - no unknown output or control net of the top RTL after the minimum
       reset
   * - ``scripts/check_port_buffers.py``
     - each top port at a lane pin meets that pin alone, and a lane port
       buffer stands behind it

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
release random samples arrive with random ``s_axis_tvalid`` while transmit
stays disabled, and three ``ring_clk`` cycles after release the bench sends
two ring reads, of the top's ``STATUS`` and of lane 7's ``STATUS``.
``test_mode`` and ``scan_en`` are 0. The script runs seeds 1, 2 and 3 in
parallel.

From release, for 600 core cycles and at both ``core_clk`` edges, the bench
tests two things for x or z:

* every bit of the top's outputs (6,189 bits);
* 1,397 control nets inside the design, each read by its hierarchical name.

The bench also fails when the two reads do not come back with their headers
(node 0 and node 9) or when a lane never reads its FIFO, since some tests
start only then.

Choosing the control nets
~~~~~~~~~~~~~~~~~~~~~~~~~

The script first builds the bench with ``RESET_X_LIST`` defined, which dumps
the header of a VCD of everything under ``dut`` and stops. From that
hierarchy it takes every net of at most 16 bits with a word of its name (split
at underscores) in the list below. A port and the net it connects to count
once. It prints the rule, the counts and every name it took, and writes
``reset_x_controls.svh`` with one test per net into its build folder, where
the second build includes it. The list therefore follows the RTL, and a
renamed or new register is picked up without an edit.

.. list-table::
   :header-rows: 1

   * - Group
     - Words
   * - valids
     - ``valid live``
   * - enables and strobes
     - ``enable ena load drive accept read write skip``
   * - pointers and counters
     - ``pointer gray fill empty occupancy position index start count``
   * - handshakes
     - ``toggle req ack pending busy resend dirty done``
   * - status
     - ``flag dropped lost overrun overflow slip event current running
       started active loaded seen``
   * - state
     - ``residue``
   * - resets
     - ``rst reset``

Of the 7,705 nets under ``dut`` at ``de76997``, 902 are wider than 16 bits
and 5,406 hold no such word. Most nets are tested from release. Two groups
are defined later by the specification, and their tests start then.

.. list-table::
   :header-rows: 1

   * - Nets
     - Tested from
     - Reason
   * - 1,162, all others
     - the first ``core_clk`` edge after release
     -
   * - 216: ``i_count``, ``q_count``, ``shared_count``,
       ``shared_i_count``, ``split_count``, ``count``, ``count_wrapped``,
       ``start`` and ``pointer_after_first`` of the lane's pool path
     - 2 core cycles after the lane's first FIFO read
       (``read_side.started``)
     - The pool decoder loads an entry's counts only on a read, and the pool
       starts follow from them. Every cell stays off until the first entry
       has been read (Saltator-SCPA specification, FIFO crossing). The
       second cycle covers the start register of S1.
   * - 19: ``frame_read``, ``frame_write`` and ``enable_candidate`` of the
       ring nodes
     - the core cycle after both ring reads have come back
     - A node loads them from each frame's header and address bytes and uses
       them only while that frame passes (Saltator-SCPA interface guide,
       Frames).

Clock gate model
~~~~~~~~~~~~~~~~

The bench uses its own ``ICGx1_ASAP7_75t_R`` model
(``tb/reset_x/ICGx1_ASAP7_75t_R.sv``) in place of the one in ``tb/models``.
It holds the gated clock low while the latched enable is unknown. Icarus
takes a change from 0 to x as a rising edge, so with the project's model a
register behind a gate whose enable is unknown during reset is clocked
anyway, takes its ``else`` branch and clears. The register without
``!rst_n`` in its gate's enable then looks reset. In silicon the latch starts
at either value, and a register that only an unknown enable would clock
keeps its power-up state.

Runs
~~~~

The real RTL is that of ``de76997``. The broken copies are copies of it in
``/var/cache/scpa/reset_checks/copies``, one change each, run with
``--rtl``.

.. code-block:: text

   7705 nets: 1397 tested, 902 wider than 16 bits, 5406 without a control word
   tested from the end of the minimum reset: 1162 nets
   tested from 2 core cycles after the first FIFO read of the lane: 216 nets
   tested from the core cycle after the two ring reads of the bench have come back: 19 nets
     seed 1: ring frames back at core cycle 277: top STATUS 00000000, lane 7 STATUS 00000003
     seed 1: first FIFO read of lanes 0 to 7 at core cycles 135 135 135 135 135 135 135 135 after release
     seed 1: 1397 of 1397 control signals known in every sample
   seed 1: PASS in 10 s
   seed 2: PASS in 13 s
   seed 3: PASS in 10 s
   3 passed, 0 failed
   reset X check took 15 s
   RESET X CHECK PASS

Every control net of the real RTL is known from the cycle it is tested,
and every output from the first core cycle after release. The reads return
``STATUS`` 0 at the top and 3 in lane 7 (``MASK_CURRENT`` and ``RUNNING``),
at core cycle 275 to 277.

.. list-table:: Broken copies, per seed
   :header-rows: 1

   * - Copy
     - Change
     - Outputs only, project's gate model
     - This check
   * - real RTL
     - none
     - PASS
     - PASS
   * - FIFO pointer
     - no reset of ``read_side.read_pointer``
     - PASS
     - FAIL: 160 control nets, 22 or 23 output bits, 8 lanes unread
   * - pool pointer
     - no reset of ``pointer`` in ``pool_rotator``
     - PASS
     - FAIL: 72 control nets
   * - cell-word enable
     - no ``!rst_n`` in ``output_enable`` of ``cell_encoder``
     - PASS
     - FAIL: 1,691,136 or 1,693,440 output bits
   * - ring output
     - no reset of the lane ring node's output stage
     - FAIL: 1,244 to 1,276 output bits
     - FAIL: 1,244 to 1,276 output bits, 12 control nets

The FIFO pointer copy fails from the first cycle on ``read_pointer``,
``fill``, ``empty`` and ``skip`` of every lane, and then on the gate enables
of the pool stages. No lane ever reads, and lane 7's ``RUNNING`` comes back
unknown in the ring read.

.. code-block:: text

   error: dut.lane_slot[0].lane.read_side.read_pointer is unknown at 40.625 ns, core cycle 0 after release
   control dut.lane_slot[0].lane.read_side.read_pointer: 1200 unknown samples from core cycle 0 to 599, tested from release
   error: lane 0 never read its FIFO, so its pool counts and starts went untested
   RESET X FAIL: 23 unknown output bits, 160 unknown control signals, 0 ring errors, 8 lanes unread

The pool pointer copy fails on the three pool pointers of every lane from
the first cycle, and on their starts once the lanes read.

.. code-block:: text

   control dut.lane_slot[0].lane.rotation.i_pool.pointer: 1200 unknown samples from core cycle 0 to 599, tested from release
   control dut.lane_slot[0].lane.rotation.i_pool.start: 926 unknown samples from core cycle 137 to 599, tested from 2 core cycles after the first FIFO read of the lane
   RESET X FAIL: 0 unknown output bits, 72 unknown control signals, 0 ring errors, 0 lanes unread

The cell-word enable copy fails only through the bench's gate model: no
control net is unknown, but the cell-word register is never clocked in
reset and stays unknown at the outputs until the lane first drives cells.

.. code-block:: text

   cell_word_0    211200 unknown bit samples, the last at core cycle 137 after release
   1397 of 1397 control signals known in every sample
   RESET X FAIL: 1691136 unknown output bits, 0 unknown control signals, 0 ring errors, 0 lanes unread

With the control nets tested but the project's gate model, the FIFO pointer
and pool pointer copies fail (168 and 72 nets) and the cell-word enable copy
passes.

Port buffers at the lane pins
-----------------------------

The top's ``cell_word_k[767:0]`` and ``seg_clk[k]`` ports, 6,152 nets, meet
a lane pin of the same shape directly. The top adds no buffer there, and the
lane's own port buffer is meant to serve each port. Sign-off's electrical
check asks for a buffer at each top port and does not credit one inside a
hardened block, so ``scripts/check_port_buffers.py`` stands in for that item
at these ports:

* In the routed top (``6_final.odb``, read with ``openroad -python``), the
  net of each port holds that port and exactly one instance pin, which is
  pin ``cell_word[i]`` or ``seg_clk`` of instance ``lane_slot[k].lane``,
  with the same direction, layer and box as the port.
* In the lane's final netlist (``6_final.v``), the net of each
  ``cell_word`` port holds exactly one cell pin, the ``Y`` of a buffer, and
  the net of ``seg_clk`` holds exactly one cell pin, the root of the lane's
  clock tree: a cell whose output drives only buffers and clock pins. At
  the lane's own sign-off, a clock port needs no port buffer either.
  A ``cell_word`` bit that a tie cell drives is counted apart as tied: it
  never switches, and sign-off asks for a buffer only at ports that do.

.. code-block:: text

   python3 scripts/check_port_buffers.py [--top TOP.odb] [--lane LANE.v] [--work FOLDER]

The defaults are the routed databases under ``build/flow``. The script ends
with ``PORT BUFFERS PASS`` or ``FAIL`` and exits non-zero on a failure, a
missing or unreadable file, an OpenROAD error or a port count other than
6,152. It takes 2 s.

Result
~~~~~~

On the top of ``top-final-13`` and the lane of ``lane-final-4`` the check
fails, on the eight ``seg_clk`` ports:

.. code-block:: text

   read build/flow/scpa_top/results/asap7/scpa_top/base/6_final.odb with OpenROAD
     8 lane instances, 6152 ports named cell_word_k[i] or seg_clk[k]
   read build/flow/scpa_lane/results/asap7/scpa_lane/base/6_final.v
     15243 instances, 18 ports
     cell_word: 704 buffered, 64 tied, 0 failed (704 BUFx2_ASAP7_75t_L, 64 TIELOx1_ASAP7_75t_L)
     seg_clk: 0 buffered, 0 tied, 1 failed (no buffer)
       lane seg_clk: feeds AO21x2_ASAP7_75t_L _23047_/A2, not a buffer's A
   6152 top ports: 6152 meet exactly one lane pin of the same bit and shape, and of those 5632 are buffered in the lane, 512 tied in the lane and 8 have no lane buffer
     FAIL seg_clk[0]: lane 0 pin seg_clk feeds AO21x2_ASAP7_75t_L _23047_/A2, not a buffer's A
   PORT BUFFERS FAIL

Every port meets its own lane pin and nothing else. Behind the cell-word
pins, 704 bits per lane leave through a ``BUFx2`` port buffer and 64 are
tied low: bit 2 of every I-pool cell state, which is 0, 1 or 2 and never
sets that bit. The lane has no buffer on ``seg_clk``. The port goes straight
to the ``seg_clk`` half of the test clock mux (``AO21x2``), as do
``core_clk`` and ``ring_clk`` to theirs, and the mux is the root of the
tree. The first version of the check asked for a buffer there and failed on
the eight ``seg_clk`` ports. It now takes a clock port's single receiver as
its buffer when that cell's output drives only buffers and clock pins:

.. code-block:: text

     seg_clk: 1 buffered, 0 tied, 0 failed (1 AO21x2_ASAP7_75t_L)
   6152 top ports: 6152 meet exactly one lane pin of the same bit and shape, and of those 5640 are buffered in the lane, 512 tied in the lane and 0 have no lane buffer
   PORT BUFFERS PASS

Bad inputs
~~~~~~~~~~

The copies are in ``/var/cache/scpa/port_buffers/bad``.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - lane netlist without the port buffer ``output116`` of
       ``cell_word[0]``, its inverter driving the port
     - FAIL: 16 ports, the 8 ``cell_word_k[0]`` as driven by
       ``INVx1_ASAP7_75t_R _12690_/Y, not by a buffer's Y``
   * - top database with pin ``cell_word[5]`` of lane 1 moved onto net
       ``cell_word_0[5]``
     - FAIL: 10 ports, ``cell_word_0[5]`` holding 2 instance pins and
       ``cell_word_1[5]`` holding none
   * - lane netlist that does not exist
     - FAIL: ``does not exist or cannot be read``
   * - lane netlist with a ``BUFx2`` put between ``seg_clk`` and the mux
     - PASS: 5,640 buffered, 512 tied
   * - lane netlist whose ``seg_clk`` feeds an ``AND3`` of the data path
       in place of the mux
     - FAIL: ``feeds AND3x1_ASAP7_75t_R _23048_/A, not the root of a
       buffered clock tree``

Not checked
-----------

The reset check chooses its control nets by name. A control net named like
data is not tested on its own, for example ``config_word`` (the held
transmit enable of the configuration handshake), ``last_byte``,
``table_arrival``, ``frame_control``, ``frame_table``, the ``address_*``
flags of the lane ring node, the ``stage1`` and ``stage2`` synchronizer flops
and the ``late`` bit of the FIFO read side under work. Each feeds a tested
net, so an unknown there shows one stage later, unless an ``if`` on it hides
it: Icarus still takes ``if (x)`` as false inside the RTL's registers.

The bench's gate model stops the clock while the enable is unknown. Where
silicon might clock the register, a register whose old value is known keeps
it in the simulation, so an unknown there can be missed. Nets wider than 16
bits are tested only where they reach the top's outputs. The table is never
loaded and transmit stays disabled, so the sample path's data stays unknown
throughout and the check says nothing about the path while transmitting.
Only the simultaneous minimum reset of all three resets from power-up is
simulated, not one reset alone in a running design, and not shift mode.

The port buffer check is structural. It does not weigh the lane buffer's
drive against the load outside the top port, and it reads the lane's
``6_final.v``, not the abstract that the top was built with, although both
come from ``lane-final-4``. Tied cell-word bits pass without a buffer.

The scan simulation is two-state and checks shift only, not capture. The top
at clock tree and the final netlists of both levels have not been run yet,
because their databases do not exist.
