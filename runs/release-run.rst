Release run of baba73a: make signoff from a clean checkout
==========================================================

``make signoff`` ran in one piece from a clean clone of commit baba73a, with
``build/`` a link to an empty folder, on 8 threads. It took 79.6 minutes
(real), 413 CPU minutes. It built the lane (``lane-final-7``) and the top on
it (``top-final-18``), signed off both levels (``signoff-lane-8``,
``signoff-top-7``) and ran the project's checks. The lane's netlist and DEF
are those of ``lane-final-6`` byte for byte, and the top's those of
``top-final-17``, built in the working checkout from the same commit.

A first start with ``make -j2 signoff`` stopped after 3 seconds: the job
server reached the flow's own make, which ran two synthesis steps at once,
and the second read a file that the first had not yet written. The run was
started again without ``-j``, and the Makefile and the README now say so.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS scpa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   OPEN  electrical   12 of 13 items passed, 71 s
           fail port_buffers: 5701 ports meet logic with no buffer or pad between [open: tool: ...]
   SIGNOFF OPEN scpa_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The top's one open item is the port-buffer item of the electrical check,
which does not credit the lane's port buffer behind each cell-word pin. The
project's own check stands in for it (below).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Summary
   * - ``check_clock_schedule.py scpa_lane``
     - PASS
     - every group within 25 ps of its target, at most 234.4 ps
   * - ``check_clock_schedule.py scpa_top``
     - FAIL, 2 misses
     - latest lane ring register 354.0 ps against 350 ps; every group
       within 25 ps of its target; ``core_clk`` latest 331.7 ps, skew
       beyond the schedule 64.0 ps
   * - ``flat_timing.py``
     - PASS
     - func setup +11.0 ps, hold +21.2 ps at SS and +3.0 ps at FF; shift
       setup +594.1 ps, hold +33.3 ps at SS and +6.3 ps at FF
   * - ``check_layout.py``
     - PASS
     - top region 48.77%, hold buffers 2.22%, SLVT 23.51%
   * - ``check_port_buffers.py``
     - PASS
     - 6,152 of 6,152 ports under one lane pin; 5,640 buffered and 512 tied
       in the lane
   * - ``check_fifo_window.py``
     - PASS
     - least margin 61.8 ps (FF, lower edge), 99.9 ps at SS
   * - ``make scan-shift``
     - FAIL, then PASS
     - the lane's 4 chains passed; the top's Verilator build stopped on a
       truncated generated header (``Vscpa_lane___024root.h: unterminated
       #ifndef``) in its parallel hierarchical build. Run again on the same
       netlists with nothing changed, it passed: 36 chains, 2,331 top and
       2,329 lane scan flops a copy
   * - ``make reset-x``
     - PASS
     - 1,413 of 1,413 control signals known after reset, 3 seeds

The scan shift's first failure is a fault of the simulator build, not of the
netlists, but the run counts it as failed as it stands. Its cause inside the
parallel build was not found.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-lane-8``
     - ``signoff-top-7``
   * - Setup at SS, both modes
     - +7.5 ps
     - +11.0 ps
   * - Hold, worst corner and mode
     - +7.1 ps
     - +3.0 ps (FF)
   * - Clock-pin slew at TT
     - within 60 ps
     - 40.2 ps
   * - Static IR drop
     - 0.36%
     - 1.77% on VDD, 1.69% on VSS
   * - Power in the workload
     - 5.98 mW
     - 89.68 mW
   * - DRC windows
     - 36 of 49, clean
     - 82 of 408, clean
