Lane latency under seg_clk drift
================================

Every lane must show each sample 17 or 18 ``core_clk`` cycles after its
capture, and the lanes must agree within one cycle while each ``seg_clk[k]``
drifts by up to 3.5 ps of phase per core cycle. The top testbench compares
the latencies of every sample across the lanes that showed it, and fails any
sample whose lanes differ by more than one cycle. Until now it excused
spreads of two or three cycles in the reads just ahead of a slip, which hid
the fault that the lane FIFO's new read side removes.

Bench changes
-------------

The excuse is gone, so every run that compares lanes checks the spread on
every sample. The bench also clocks the design's ``core_clk`` 230 ps after
its own edges, the nominal skew D between the FIFO's two sides, and still
counts latency from its own edges. Without that delay the skew sits on the
read window's lower edge, where the specification expects reads at x = 2
under drift. ``+core_delay_ps=N`` sets another skew. A lane may now start at
17 or 18 cycles, and a segment clock stretch set during the clock's low half
is no longer lost.

The drift run (``test=drift``) restarts the lanes 16 times, each time at
phases and rates drawn from a seed that the run prints. Neighbouring lanes
drift in opposite directions. ``+drift_set=N +drift_seed=HEX`` repeats one
set.

.. list-table::
   :header-rows: 1

   * - Sets
     - Phases
     - Drift per core cycle
   * - 0 to 3
     - a gaining lane 8 ps or more above its stall edge, a falling lane as
       far below its drop edge after a whole cycle at 3.5 ps
     - 40 to 300 fs for 800 cycles, so that every lane crosses its edge
   * - 4 to 7
     - random
     - 20 to 1,500 fs for 500 cycles
   * - 8 to 11
     - random
     - 1.5 to 3.5 ps for 500 cycles, one pair of lanes at 3.5 ps
   * - 12, 13
     - random
     - 3.5 ps for 500 cycles, then reversed for 500
   * - 14, 15
     - random
     - 3.5 ps for 1,500 cycles

On every sample each lane must be at 21 cycles or less and the lanes within
one cycle. After each set the stalls must match the gained phase and the
drops the lost phase within one slip, every lane of sets 0 to 3 must have
slipped on crossing its edge, and in sets 0 to 7 the ``SLIP`` flags must
match the slips. Within a lane a slip in the direction of the last one must
follow one core cycle of phase later, within 8 edges of drift and 5.5 times
any change of rate, and one in the other direction no less than 407 ps
later. The run ends in the line that scripts/run_tests.py requires:

.. code-block:: text

   latency bound over 16 random seg_clk phases: seeds 07879e67 7d2b8c02 99d280b7 f1448ef5 73d9c9b8
   1733752f 4b439564 040e3bf3 ad77732b 215466e2 1c8674e6 9141608b 175b9a43 e66ac10a 77301bcf fd71fc8b,
   worst latency 18, worst spread 1, 30075 samples compared, PASS

Results
-------

The read side before commit 845b1fd reads at a fill of 1 or 2 and drops at
3. The new one samples the write pointer on both ``seg_clk`` edges and
drops a fill of 2 without a late write.

.. list-table::
   :header-rows: 1

   * - Run, D = 230 ps
     - Read side before 845b1fd
     - Read side of 845b1fd
   * - ``test=drift,seed=1``
     - latency 17 to 19, worst spread 2 on 2,968 of 28,817 samples, FAIL
     - latency 17 to 18, worst spread 1 over 30,075 samples, PASS
   * - ``test=two_lanes,seed=10``
     - latency 17 to 19, spread 2 on 856 of 7,598 samples, FAIL
     - latency 17 to 18 over 7,598 samples, PASS
   * - the other nine top runs
     - PASS
     - PASS

With the old read side the falling lanes also missed their drop at the
window's edge in all four edge sets, and the lane checker lost 6 lanes that
read at 19 cycles. The new read side passes the drift run for seeds 1 to 18.
Over seeds 1 to 12 the first slip after a reversal came 453 to 501 ps of
phase after the last slip, against the specification's least of about
407 ps at the pins, and slips in one direction lay within 39 ps of one
cycle apart.

The new read side was also run with other skews and with two faults made by
hand in a copy of its RTL.

.. list-table::
   :header-rows: 1

   * - Drift run, seed 1
     - Result
   * - D = 0
     - latency 16 to 18, spread 2 on 499 samples, FAIL
   * - D = 55 ps and 355 ps
     - latency 17 to 18, spread 1, PASS
   * - D = 446 ps
     - latency 17 to 19, spread 2 on 465 samples, FAIL
   * - late bit inverted
     - spread 1, but 16 lanes without a slip at their window edge and 16
       slips too soon after a reversal, FAIL
   * - late bit taken before the retiming register
     - the same 16 and 16 failures, FAIL

The two faults keep the lanes within one cycle, so the spread check alone
would pass them. The window-edge sets and the reversal spacing catch them.

Mutants
-------

``signoff run ... --only mutants`` with the new read side and this bench
caught every mutant of the default draw at both levels: 30 of 30 and 20 of
20 in the lane, and the same in the top with 3 mutants proved equivalent.
The drift and two-lane runs catch the mutants of the FIFO read side and of
the falling-edge synchronizer.

A second draw (``--seed 2``) left survivors: 28 of 30 in the lane, and 26
of 30 and 15 of 20 in the top. The benches were extended for those that a
test can reach, which brings the lane to 30 of 30 and 20 of 20 and the top
to 27 of 30 and 15 of 20. The rest are listed with the reason that no test
was found.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - lane, ``read_pointer_seen[0]`` stuck at 0 in the FIFO occupancy
     - the lane bench stops ``seg_clk`` one cycle short of eight entries in
       use at several read counts, and OVERFLOW must stay clear
   * - lane, the mask handshake's request inverted
     - the lane bench writes samples from the first cycle after a segment
       reset, and no masked cell may turn on
   * - top, bit 3 of the lanes' CTRL address decode stuck at 0
     - a write of 1 to each address bit of the top that holds no writable
       register must leave ``ENABLE_SEEN`` clear in every lane
   * - top, the reset of a lane's pending overflow event
     - none; the event is also cleared while its handshake is in reset. The
       ring restart run now overflows every FIFO just ahead of each ring
       reset, so that events are in flight when it comes.
   * - top, a lane's overflow receiver that sees only every other event
     - none; the first event of every burst sets the flag again, and only a
       burst of one event would show the loss
   * - top, ``mask_loaded`` stuck at 1
     - none; the 128-cycle restart hold outlasts the mask copy, and the
       mask kept across a segment reset equals the new one
   * - top, the configuration handshake's busy stuck at 0, and the mask
       handshake loading its word in every cycle
     - none; each shows only with two requests closer than the ring's
       frames allow
   * - top, the quantizer's ``count_live`` stuck at 1
     - none; it only clocks the lane-word stages in every cycle
   * - top, the rotation's clock enable without its reset term, and the
       ring reset of the core's handshake end
     - none found

Not checked
-----------

* D is the same in every lane. The bench can't delay ``core_clk`` per lane
  without reaching into the design, so the 100 ps of ``core_clk`` skew
  across lanes is not simulated.
* Synchronizer aperture and clock jitter are not modelled, and the duty
  cycle of ``seg_clk`` is always 50%.
* A lane's latency is known only once its words tell the alignments apart.
  While the cells are off after a restart both 17 and 18 fit, so those
  samples are not compared. The runs that spend most of their time idle now
  compare fewer samples (``test=workload`` 4,080 instead of 27,349).
* The spacing check allows 8 edges of drift for a slip that the alignments
  agree on late.
