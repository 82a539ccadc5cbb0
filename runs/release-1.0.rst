Release 1.0: make signoff and make handoff from a clean checkout
===============================================================

``make signoff`` ran in one piece from a clean clone of commit b9e7fc2, with
``build/`` a link to an empty folder, on 8 threads. It took 86.1 minutes
(real), 436 CPU minutes, and exited with status 0. It built the lane
(``lane-final-8``) and the top on it (``top-final-19``), signed off both
levels (``signoff-lane-9``, ``signoff-top-8``) and ran every check of the
project's own. The lane's netlist and DEF are those of ``lane-final-7``
byte for byte, and the top's those of trial ``top-final-18b`` (run record
"Ring trunk"). ``make handoff LANE_RUN=lane-final-8 TOP_RUN=top-final-19``
followed on the same build.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS scpa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   OPEN  electrical   12 of 13 items passed, 50 s
           fail port_buffers: 5700 ports meet logic with no buffer or pad between [open: tool: ...]
   SIGNOFF OPEN scpa_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The top's one open item is the port-buffer item of the electrical check,
which does not credit the lane's port buffer behind each cell-word pin. The
project's own check stands in for it and passes (below). The design is
therefore not signed off as a whole.

Project checks
--------------

Every check passed in the run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Summary
   * - ``check_clock_schedule.py scpa_lane``
     - PASS
     - every group within 25 ps of its target, at most 234.4 ps
   * - ``check_clock_schedule.py scpa_top``
     - PASS
     - every group within 25 ps of its target; latest top register
       329.9 ps, latest lane ring register 340.1 ps, lane FIFO write
       registers at most 370.8 ps; ``core_clk`` skew beyond the schedule
       69.6 ps
   * - ``flat_timing.py``
     - PASS
     - func setup +10.3 ps, hold +21.2 ps at SS and +4.4 ps at FF; shift
       setup +594.0 ps, hold +33.3 ps at SS and +10.7 ps at FF
   * - ``check_layout.py``
     - PASS
     - top region 48.76%, hold buffers 2.16%, SLVT 23.59%; lane 53.05%,
       4.44%, 20.32%
   * - ``check_port_buffers.py``
     - PASS
     - 6,152 of 6,152 ports under one lane pin; 5,640 buffered and 512 tied
       in the lane
   * - ``check_fifo_window.py``
     - PASS
     - least margin 56.3 ps (FF, lower edge), 100.8 ps at SS (upper edge)
   * - ``make scan-shift``
     - PASS
     - 4 lane chains (built in 70 s), then 36 chains through the top
       (built in 172 s, one job), 20,963 scan flops
   * - ``make reset-x``
     - PASS
     - 1,413 of 1,413 control signals known after reset, 3 seeds

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-lane-9``
     - ``signoff-top-8``
   * - Setup at SS, func mode
     - +7.5 ps
     - +10.4 ps
   * - Hold, worst corner and mode
     - +7.1 ps
     - +4.4 ps (FF)
   * - Clock-pin slew at TT
     - 24.4 ps
     - 41.6 ps
   * - Static IR drop
     - 0.36%
     - 1.77% on VDD, 1.69% on VSS
   * - Power in the workload
     - 5.98 mW
     - 89.67 mW
   * - DRC windows
     - 36 of 49, clean
     - 82 of 408, clean
   * - Wire, router violations
     - 56,862 um, 0
     - 200,275 um, 0

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to placement
     - Clock tree
     - Routing
     - Finish and views
   * - lane
     - 3.1 min
     - 1.3 min
     - 10.7 min
     - 1.8 min
   * - top
     - 4.3 min
     - 2.0 min
     - 27.4 min
     - 1.7 min

Sign-off took 9.3 minutes for the lane and 12.0 minutes for the top, and
the project's checks about 13 minutes.

Hand-off
--------

``make handoff LANE_RUN=lane-final-8 TOP_RUN=top-final-19`` ran on the
run's build at commit b9e7fc2 with no changed file and took 3.3 minutes.

.. code-block:: text

   pin orders: doc/pin_orders.rst matches the layouts
   pin orders: PASS
   handoff manifest: checkout b9e7fc2
   handoff manifest: wrote build/handoff/manifest.json with 23 files
   handoff manifest: PASS

That commit's hand-off did not yet time its views flat. ``flat_timing.py
--handoff`` of commit 414b2f0 was then run on the same hand-off folder and
gave the run's own figures (func setup +10.3 ps, hold +21.2 ps at SS and
+4.4 ps at FF; shift setup +594.0 ps, hold +33.3 ps at SS and +10.7 ps at
FF), so the handed-off netlists and SPEF time as the signed-off databases
did. ``make handoff`` of commit cf4e621, which runs that timing as its
last step, was run once more on the same build into a separate folder
(``HANDOFF_DIR=build/handoff_check``). It passed all three checks with the
same figures in 7.6 minutes. The pin orders were then regenerated with the run names of this
release (``make pin-orders``), which changed only those names and the top
database's checksum.
