..  ---------------------------------------------------------------------------
..  r13_r2_bench.rst : first passing runs of the revision-2 top level
..  ---------------------------------------------------------------------------

=============================================
R13, first passing runs of the revision-2 top
=============================================

R13 is the first run of the revision-2 top-level bench (``tests/unit/r2/run_bench_r2.sh``,
17 runs at two lanes, expected words from the revision-2 model) and of the engine store
trace bench (``tests/unit/r2/run_engine_trace.sh``) on the RTL of commit ``884bdde``,
with the covariance control instantiated in the engine. No synthesis or layout was run.

Faults found
============

Two runs failed before the fixes of that commit.

* workload: nine detections did not come back. A sub-program whose passes issue no
  group (augmented_zero at N = 4) never left the lane control's queue count, and after
  four of them the queue stayed full and the sequencer waited at a ``vsub`` for ever.
  It is now counted out when its last word is passed over.
* overlap: detection a002 (N = 1) took 4,739 cycles against the model's 4,602, and
  detection 7 took 4,747 against 4,610. The sequencer's ``result`` waited for the
  column bound unit's pending bounds, which after ``lcov`` belong to the next
  detection (design review R-29). The engine now hides them from the sequencer while
  the next covariance runs; the sequencer is not changed.

Results
=======

=========================================  ==========================================
Run                                        Result
=========================================  ==========================================
Top-level bench, 17 runs                   17 pass; workload 8,856 cycles a detection
                                           (model 8,973 over the same detections)
Engine store trace, 8 detections, 2 lanes  52,213 values, none differs
Engine store trace, 3 detections, 4 lanes  14,641 values, none differs
Engine store trace, 2 detections, 6 lanes  11,369 values, none differs
=========================================  ==========================================

The trace compare was seen to fail on a flipped sample bit (381 stores differ) and on a
planted covariance fault. It reports cycles without failing on them: over eight
detections the engine drifts to 67 cycles behind the model, mostly in the
least-squares phases with four sources, which the conservative read-ahead of the lane
control may explain; this was not confirmed. Tying the covariance's hold input to zero
still passed on values, so the hold is not seen to matter in these runs. The lane
control of commit ``ea4fd8c`` passed the same top-level bench and a one-detection trace
with the same cycle offsets.
