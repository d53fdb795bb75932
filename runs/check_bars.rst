Check bars restored
===================

Four of the project's own checks were weaker than the requirements. This
record gives each change, the failing run that shows it and the figures of
the build of 2026-12-26, which rebuilt both levels from the committed flow
at the same thread counts as before.

Per-bank rate
-------------

The saturate part of the backpressure run passed at any rate above 0.80
hits per core cycle and bank, and read 0.864 to 0.869 over its whole window.
Probes into the RTL (a scratch build, not kept) showed where the cycles
went with the old stimulus. Every lane carried hits for both hot banks, so
a lane whose queue for one bank was full held the other bank's hits behind
it. Before the first pass the banks then took only 0.86 and 0.81 hits per
cycle with no pass running, while the lane FIFOs stayed full. The passes
took 1,358 and 1,322 bank cycles, and hits of S+2 waited at the barrier
while the pass for S ran.

The part now gives each bank its own four lanes, which wait for
``tdc_ready``, and measures at the ports:

* idle window: from the trailer of S-1 to the last end marker of S, where
  no pass runs; bar 1.0 hit per core cycle,
* pass window: from that marker to the trailer of S, where only the pass for
  S can run; bar 8/9, the share that the specification leaves the hits,
* both windows end at the bank's last accepted hit of S+1 and open only
  once every lane of the bank has been held back, which shows a full lane
  FIFO. A lane held back less often than every 28 core cycles fails the
  run. A window may count up to 3 hits short, because the port learns of a
  freed FIFO entry two or three ``clk_tdc`` cycles late.

.. list-table::
   :header-rows: 1

   * - run
     - idle rate
     - rate while a pass can run
     - whole window
   * - old bench, direct Verilator build
     - not measured
     - not measured
     - 0.869
   * - new bench, top sign-off bench (``--only lock,design,bench,coverage,mutants``)
     - 1.000 in each bank (1,872 hits in 1,872.1 cycles)
     - 0.906 (bank 0), 0.910 (bank 5)
     - 0.876

The new check was run on two scratch copies of the RTL, which were not
kept:

* the pass takes a bank cycle after two busy ones (``PASS_STARVE_CYCLES``
  2): ``saturated bank 0 took 0.828 hits per core cycle while a pass could
  run, under 0.889``, ``BENCH FAIL``,
* the bank takes a hit every other cycle: ``saturated bank 0 took 0.500
  hits per core cycle with no pass running, under 1.000``, ``BENCH FAIL``.

With the new bench the top's mutants stay at 28 of 30 (20 of 20 in control
logic) and its coverage at 99.34% of lines and 97.72% of branches. The
quadrant's bench passed (14 of 14). The new part was not run on the
netlists outside sign-off's own bench runs.

The probes also showed that the pass takes a bank cycle every tenth cycle
under full load, because its starve count restarts in the cycle after a
forced read, where the specification gives one after eight busy cycles.
The pass then takes longer than the specification's figure, and the hits
more than their share. This was not changed.
