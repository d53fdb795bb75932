Runs
====

One row for each run that reached a stage or decided something. Timing is
at the slow corner with 5% OCV and 250 ps setup uncertainty unless the
record says otherwise. A blank cell was not measured in that run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, 4 slots
     - quadrant
     - macro placement (failed, MPL-0065)
     -
     -
     -
     -
     -
     - 716,000 um2 cells
     - ``quad_first_synthesis.rst``
   * - placement
     - quadrant
     - detailed placement
     - -0.04
     - -0.15
     - 203 violations before the tree
     -
     -
     - 1,029,436 um2 (55.3%)
     - ``quad_place.rst``
   * - clock tree and global route trial
     - quadrant
     - global route
     - -0.02
     - -0.06
     - met after tree repair
     - 0
     -
     -
     - ``quad_cts_trial.rst``

   * - back end and first full sign-off
     - quadrant
     - GDS, SIGNOFF FAIL (21 pass, 8 fail)
     - -0.999
     -
     - +0.057
     - 0
     - 0 (drc pass)
     - 590,550 um2 cells
     - ``quad_backend.rst``
   * - repair margins, ECO on sign-off parasitics
     - quadrant
     - GDS, SIGNOFF PASS (28 checks)
     - +0.079
     - 0
     - +0.056 (fast)
     - 0
     - 0 (drc pass)
     - 603,386 um2 cells (58.6%)
     - ``quad_signoff.rst``
   * - placement, real RTL on the routed quadrant abstract (run 1)
     - top
     - detailed placement
     - -18.85
     -
     -
     -
     -
     -
     - ``top_place.rst``
   * - placement after fences, merge and marker changes (run 6)
     - top
     - detailed placement
     - -5.41
     - -5,748
     -
     -
     -
     - 42,278 cells synthesized
     - ``top_place.rst``
   * - clock tree trial on runs 1 and 2
     - top
     - clock tree
     - -18.93
     -
     - +0.05
     -
     -
     -
     - ``top_clock_trial.rst``
   * - allocation loop rework, 440 um band (runs 7 and 8)
     - top
     - resized placement, before timing repair
     - -9.31, -7.06
     -
     -
     -
     -
     -
     - ``top_place.rst``
   * - 640 um north band (run 9)
     - top
     - resized placement, before timing repair
     - -4.58
     -
     -
     -
     -
     -
     - ``top_place.rst``
   * - first back end pass (run 10), placement
     - top
     - detailed placement
     - -1.15
     - -5.11
     -
     -
     -
     - 42,807 cells synthesized (32,635 without buffers and ties)
     - ``top_backend.rst``
   * - first back end pass (run 10), clock tree
     - top
     - clock tree
     - -0.76
     - -1.51
     - +0.05
     -
     -
     -
     - ``top_backend.rst``
   * - first back end pass (run 10), global route (failed)
     - top
     - global route, stopped
     -
     -
     -
     - 307,969 (3 iterations)
     -
     -
     - ``top_backend.rst``
   * - spine trial, 440 um, merge change
     - top
     - detailed placement and a global route probe
     - -0.25
     - -0.96
     -
     - 55,228 (10 iterations)
     -
     - die 3,196.32 x 3,912.30 um
     - ``top_backend.rst``
   * - spine feedthroughs, 440 um spine and FIFO gap
     - top
     - detailed placement and a global route probe
     - -0.63
     -
     -
     - 10,519 (10 iterations)
     -
     - die 3,196.32 x 3,912.30 um
     - ``top_backend.rst``
   * - run 14, stream logic in a 1,000 um FIFO gap
     - top
     - detailed placement and a global route probe
     - -0.97
     - -6.87
     -
     - 62 (10 iterations)
     -
     - die 3,196.32 x 3,912.30 um
     - ``top_routed.rst``
   * - run 15, gates with their source fence
     - top
     - global route (flow step, 0.2 on Metal2)
     - -0.022
     - -0.0
     - +0.05
     - 0 (30 iterations)
     -
     - die 3,196.32 x 3,912.30 um
     - ``top_routed.rst``
   * - run 15, band derating trial
     - top
     - global route, stopped
     -
     -
     -
     - not converged (60 iterations)
     -
     -
     - ``top_routed.rst``
   * - run 16, north feedthroughs off the corners
     - top
     - global route (flow step)
     - -0.16 (clock tree)
     -
     - +0.05
     - 0 (30 iterations)
     -
     - die 3,196.32 x 3,912.30 um
     - ``top_routed.rst``
   * - run 15, detailed routing at 12 threads
     - top
     - detailed route, running
     -
     -
     -
     - 0
     - 1,271 router violations after 8 passes
     - die 3,196.32 x 3,912.30 um
     - ``top_routed.rst``
   * - run 17, fixed clock names
     - top
     - GDS, sign-off FAIL (no ECO round; DRC and LVS not run)
     - -1.54 (sign-off)
     - -400.4 (711 endpoints)
     - -0.0013 (sign-off)
     - 0 (30 iterations)
     - 1,756 router violations after 6 passes (stopped)
     - die 3,196.32 x 3,912.30 um
     - ``top_routed.rst``, ``top_signoff.rst``
   * - run 18, feedthrough buffers in the spine (trial)
     - top
     - detailed route
     - -0.177 (global route, after repair)
     -
     - +0.05
     - 0 (3 extra iterations)
     - 41 router violations after 7 passes
     - die 3,196.32 x 3,912.30 um
     - ``top_signoff.rst``
   * - run 19, committed flow from global placement
     - top
     - GDS, sign-off FAIL on the base database (ECO round not completed)
     - -0.977 (sign-off)
     - -163.8 (601 endpoints)
     - +0.033 (sign-off)
     - 0 (5 extra iterations)
     - 0 router violations after 5 passes; DRC pass; 1 antenna net
     - die 3,196.32 x 3,912.30 um
     - ``top_run19.rst``
   * - run 20, committed flow from synthesis, sign-off's RC in the flow
     - top
     - GDS, recorded sign-off FAIL on the base database (antenna, slack,
       electrical open; stale pending rows), later replaced by the ECO round
     - -0.957 (sign-off)
     - -244.1 (627 endpoints)
     - +0.003 (sign-off)
     - 0 (4 extra iterations)
     - 0 router violations; DRC, LVS and routing pass; 5 antenna nets
     - cell area 891,906 um2
     - ``top_run20.rst``
   * - run 20 ECO round, plain global routing, sizing only (ECO_REPAIR=size)
     - top
     - GDS, recorded sign-off OPEN (antenna, slack, electrical)
     - -0.849 (sign-off)
     - -177.4 (391 endpoints)
     - +0.003 (sign-off)
     - 0
     - 0 router violations; DRC, LVS and routing pass; 2 antenna nets
     - cell area 895,806 um2
     - ``top_run20.rst``
   * - run 20 ECO round, plain global routing, full repair
     - top
     - GDS, sign-off stopped after slack
     - -1.426 (sign-off)
     - -283 (636 endpoints)
     - pass
     -
     - 0 router violations; 2 antenna nets
     -
     - ``top_run20.rst``
   * - run 20, four trial ECO rounds (buffers after one-size gates, later
       clocks), 4 threads
     - top
     - sign-off of parasitics, slack, electrical and antenna after each
     - -0.469, -0.186, -0.044, +0.029 (sign-off)
     - -16.8, -2.16, -0.116, 0
     - +0.003 (sign-off)
     -
     - antenna and fanout clean from the second round
     -
     - ``top_run21.rst``
   * - run 21, run 20's tree routed again with quadrant input diodes
     - top
     - GDS; sign-off timing of the base from the ECO's parasitics step
     - -1.197 (sign-off)
     - -340.8 (626 endpoints)
     -
     - 0 (6 extra iterations)
     - 0 router violations; 5 antenna nets after the flow
     -
     - ``top_run21.rst``
   * - run 21, three ECO rounds (now ``make top-eco3``)
     - top
     - GDS, recorded sign-off OPEN (slack alone; 29 checks pass)
     - -0.021 (sign-off)
     - -0.021 (1 endpoint)
     - +0.030 (sign-off)
     - 0
     - 0 router violations; DRC, LVS, routing and antenna pass
     - cell area 900,600 um2
     - ``top_run21.rst``
   * - run 21, fourth ECO round (``make top-eco4``, variant ``eco``)
     - top
     - GDS, recorded sign-off PASS (30 checks)
     - +0.019 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0 router violations; DRC, LVS, routing and antenna pass
     - cell area 900,672 um2
     - ``top_run21.rst``

   * - partition antenna round (``make quad-antenna``)
     - partition
     - GDS, recorded sign-off PASS (29 checks)
     - +0.080 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 router violations; strict antenna 0 places over 200
     - cell area 604,153 um2
     - ``run21_closure.rst``
   * - run 21, antenna round (``make top-antenna``)
     - top
     - GDS, sign-off parasitics and slack
     - -0.036 (sign-off, new views)
     - -0.036 (1 endpoint)
     - +0.023 (sign-off)
     - 0
     - 0 router violations, 0 antenna; strict antenna 2 places (200.5, 200.2)
     -
     - ``run21_closure.rst``
   * - run 21, late-clock rounds by rule from round 1 (trial, not kept)
     - top
     - sign-off parasitics and slack
     - -0.147, -0.150 (sign-off)
     -
     - +0.030 (sign-off)
     - 0
     - 0 router violations
     -
     - ``run21_closure.rst``
   * - run 21, last round (``make top-eco``, variant ``skew``)
     - top
     - GDS, recorded sign-off PASS (30 checks)
     - +0.020 (sign-off)
     - 0
     - +0.023 (sign-off)
     - 0
     - 0 router violations; DRC, LVS, routing and antenna pass; strict
       antenna 2 places (200.5, 200.2)
     - cell area 905,680 um2
     - ``run21_closure.rst``
   * - clean rebuild of both levels for release 1.0 (``make signoff``
       from an empty build, late-clock rounds by rule)
     - quadrant; top
     - GDS; sign-off PASS (quadrant 30 checks, top 31) and ``--release``
     - quadrant +0.080; top +0.003 (sign-off)
     - 0
     - quadrant +0.052; top +0.023 (sign-off)
     - 0
     - 0 router violations, DRC and LVS pass; strict antenna 0 places
       over 200 (quadrant), 2 (top, 200.5 and 200.2)
     - top cell area 905,794 um2; quadrant figures equal to the recorded
       ones
     - ``release_rebuild.rst``
   * - release 1.1, trial 1 (32-word lane FIFOs, bank queues, lane fences
       at 70%)
     - top
     - global route (failed, GRT-0116)
     - -0.18 (placed)
     - -0.94 (placed)
     -
     - 86
     -
     - lane select fence 66.4% of 876,146 um2
     - ``top_release11.rst``
   * - release 1.1, trial 2 (lane fences at 80%)
     - top
     - global route (failed, GRT-0116)
     - -1.60 (placed, scan port path; allocation loop -0.15)
     - -3.63 (placed)
     -
     - 1
     -
     - design area 9,563,926 um2 after the clock tree
     - ``top_release11.rst``
   * - release 1.1, trial 3 (Metal3 to Metal5 derated by 0.12)
     - top
     - detailed route (stopped after 7 passes)
     - -0.556 (global route, after repair)
     -
     -
     - 0
     - 1,476 router violations after pass 7
     -
     - ``top_release11.rst``
   * - release 1.1, trial 5 (committed flow, corridor under the lane fences)
     - top
     - detailed route (stopped after 22 passes, no convergence)
     - -0.21 (placed); -0.441 (global route, after repair)
     - -0.80 (placed); -1.0 endpoint TNS (global route)
     -
     - 0
     - 277 router violations after pass 22, in one cluster
     - lane select fence 61.9% of 938,779 um2
     - ``top_release11.rst``
   * - release 1.1, trial 6 (Metal2 derated by 0.5, then 0.35, over the
       cluster; scratch copy)
     - top
     - global route (failed, GRT-0116)
     -
     -
     -
     - 5, then 11
     -
     -
     - ``top_release11.rst``
   * - release 1.1, trial 7 (signals also on TopMetal1, outside the
       requirements; scratch copy)
     - top
     - global route (detailed route stopped in its first pass)
     - -0.191 (global route, after repair)
     -
     -
     - 0
     -
     -
     - ``top_release11.rst``
   * - release 1.1, trial 8 (lane FIFOs' read multiplexers in the lane
       fences)
     - top
     - detailed route, three antenna rounds
     - -0.10 (placed); -0.069 (global route, after repair)
     - -1.11 (placed); -0.1 endpoint TNS (global route)
     - +0.033 (global route, after repair)
     - 0
     - 0 router violations after 41 passes and 22, 7 and 4 in the antenna
       rounds
     - lane select fence 60.8% of 787,905 um2
     - ``top_release11.rst``
   * - release 1.1, trial 8, base route and first ECO round (sign-off
       extraction)
     - top
     - first ECO round (second round stopped, 1,144 registers chosen for a
       later clock)
     - -1.652 (base); -2.574 (first round)
     - -472.1 (base); -628.1 (first round)
     - +0.048 (base, fast corner)
     -
     - 0 (both, router's count)
     -
     - ``top_release11.rst``
   * - release 1.1, trial 9 (lanes' count multiplexers in the lane select
       fence; scratch copy, 3 threads)
     - top
     - placement (stopped in the clock tree)
     - -1.82 (placed)
     - -21.54 (placed)
     -
     -
     -
     - lane select fence 61.2% of 794,274 um2
     - ``top_release11.rst``
   * - build of 2026-12-26 (new machine, committed flow, restored check
       bars)
     - quadrant
     - sign-off, SIGNOFF PASS (30 checks) and ``--release`` PASS
     - +0.080 (sign-off)
     - 0
     - +0.052 (fast)
     -
     - 0 (sign-off ``drc``); strict antenna 0 places over 200
     - 604,153 um2 cells
     - ``check_bars.rst``
   * - build of 2026-12-26, release 1.1 top (committed flow, as trial 8)
     - top
     - base route to GDS; flat timing; sign-off ``-D variant=base``, SIGNOFF
       FAIL
     - -1.652 (sign-off and flat, func slow)
     - -472.2 (flat)
     - +0.048 (flat, fast)
     - 0
     - 0 router violations after 41 passes and three antenna rounds;
       sign-off ``drc`` 8,192 ``metal1_pin_Offgrid`` markers, all in the
       kit's SRAM cells inside the quadrants; 4 antenna nets; strict
       antenna 12 places over 200
     -
     - ``check_bars.rst``
   * - build of 2026-12-27, release 1.1 top with urgent lanes, attempt 1
       (urgent flags in the lane fences)
     - top
     - clock tree (stopped in the global route)
     - -0.63 (placed); -1.44 (after the tree)
     - -2.3 endpoint TNS (placed); -37.84 (after the tree)
     - +0.05 (after the tree)
     -
     -
     - 68,230 cells at synthesis, ABC's buffers and ties aside
     - ``top_release11.rst``
   * - build of 2026-12-27, release 1.1 top with urgent lanes, attempt 2
       (urgent flags in the lane select fence)
     - top
     - detailed route to 0 violations in 14 passes; stopped in the first
       antenna round (98 violations after 12 passes)
     - -0.75 (placed); -1.72 (after the tree); -0.735 (global route, after
       repair)
     - -1.2 endpoint TNS (placed); -55.80 (after the tree); -3.69 (global
       route)
     - -0.010 (global route)
     - 0
     - 80,407 after the first pass, 0 after 14; 203 antenna violations,
       261 diodes, then 98 after 12 passes at the spine's top
     - lane select fence 61.4% of 796,343 um2
     - ``top_release11.rst``
   * - build of 2026-12-28, release 1.1 top with held grants
     - top
     - detailed route, extraction and two ECO rounds; sign-off timing of the
       base and of both rounds
     - -0.06 (placed); -0.23 (after the tree); -0.054 (global route, after
       repair); -1.337 (sign-off, base route); -0.237 (sign-off, first ECO
       round); -0.112 (sign-off, second ECO round)
     - -1.35 (after the tree); -0.18 (global route); -177.7 endpoint TNS, 550
       endpoints (base); -3.99, 47 endpoints (first ECO round); -0.327, 9
       endpoints (second)
     - +0.05 (after the tree); +0.050 (global route); +0.046 (sign-off,
       base and first ECO round, fast corner); +0.045 (second round)
     - 0
     - 70,037 after the first pass, 0 after 8; antenna rounds of 387, 21 and
       8 diodes, each routed to 0
     - 69,277 cells at synthesis, ABC's buffers and ties aside; lane select
       fence 63.8% of 803,500 um2
     - ``top_held_grant.rst``

Lane structure, its loss over many seeds, urgent lanes, held grants, and
the testbench of release 1.1: ``lane_structure.rst`` and ``valid_only_bench.rst``.

Function and the project's own checks: ``bench_bring_up.rst``,
``scan_odd_bank.rst`` (the scan over tracked pixels of the odd bank) and
``checks_seen_failing.rst``; restart results ``restart.rst``; clock trees and
IR drop ``clock_and_ir.rst``; stage times ``stage_times.csv``.
