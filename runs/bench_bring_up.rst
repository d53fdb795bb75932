Testbench bring-up and mutants
==============================

Runs: ``signoff run signoff/mazaruni_rte.toml --only lock,design,bench`` and
``--only mutants`` at both levels, 2026-12-22.

The first run of the bench on the integrated RTL failed every test. Three
causes were found:

* The specification discarded a quadrant's hits until its first marker after
  any reset, so after ``rst_n`` sub-frame 0 was lost in every quadrant while
  the model counted it. The rule was replaced: after any reset a quadrant
  counts every hit, because its cold state makes a partly received
  sub-frame harmless.
* The filter pass held a result-port entry for about 7 cycles per pixel and
  took 1,300 to 1,410 cycles, longer than the 1,310-cycle sub-frames of the
  reset case. The barrier then held lanes until they dropped words. A pixel
  that emits no result now returns its entry at once, and the pass takes 810
  cycles.
* A quadrant reset between passes left no mark in the stream. The merge now
  flags the quadrant's first own sub-frame after its reset.

After these fixes all eight runs pass (``bench: 13 of 13 items passed, 15
s``), with ``bench_events_per_cycle=5.494``, ``bench_restart_cycles_max=7``
and ``bench_saturated_bank_rate=0.864``.

.. list-table::
   :header-rows: 1

   * - mutants
     - all modules
     - control logic
   * - top, first run
     - 25 of 30 (fail, 26 needed)
     - passed
   * - top, after the bench's later checks
     - 26 of 30
     - 18 of 20
   * - quadrant
     - 26 of 30
     - 16 of 20

The top's survivors included a test-mode path of a reset synchronizer and of
the stop gate, which do not show at the ports in functional mode, two
acquisition-slot conditions that the cases do not reach, the lane error flag
of lane 7, and a second-word allocation that only lowers throughput. The
quadrant's included a bit of the miss-count write buffer and the free-cycle
logic of the pass. Better cases for these are the next work on the bench.
