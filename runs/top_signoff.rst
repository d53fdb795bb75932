Top first full pass: run 17 to GDS and sign-off, trial run 18
=============================================================

Run 17 (record Top back end, second pass) was taken from its global route
to GDS on 2026-12-23 and judged by a full ``signoff run`` (signoff 1.6d)
on its base variant, without the ECO round. Trial run 18 repeated the top
from global placement with the spine feedthrough buffers moved into the
spine. Both used the RTL of commit 4f42b80 and the quadrant's signed-off
views.

Run 17: routing and GDS
-----------------------

Detailed routing ran at 12 threads from run 17's global route with
``DETAILED_ROUTE_END_ITERATION=6`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1``
set for this run only (the committed configuration sets neither). It
stopped after six passes in 1 h 45 min with 1,756 router violations, the
same sequence as run 15 (46,887; 26,801; 24,669; 5,639; 2,480; 1,756).
Fill took 14 s, ``do-finish`` 7 min, and ``do-gds`` (run by hand after
``do-finish``, which writes no GDS) under a minute. The flow's final report
gave setup -1.07 ns and hold -0.40 ns on its own extraction, and 19.7% of
the core in standard cells.

.. image:: img/mazaruni_rte_routed_run17.png
   :width: 320

(Filler cells cover the core; the bands' logic shows through at the north
and south ends of the spine.)

Run 17: sign-off
----------------

``signoff run signoff/mazaruni_rte.toml -D variant=base -j 8``, 27 minutes.
DRC and LVS did not run: the GDS was written after the run had started, so
both stopped on a missing file. Verdict SIGNOFF FAIL: 20 checks passed;
failed: equiv, rtl, structure, crossings, routing, antenna, drc, lvs,
slack, electrical, record. Tool lines, as printed::

    PASS  bench        14 of 14 items passed, 36 s
    FAIL  structure    2 of 6 items passed, 88 s
    FAIL  equiv        6 of 7 items passed, 115 s
    ERROR drc          0 of 1 items passed, 177 s
    ERROR lvs          0 of 1 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 185 s
    FAIL  rtl          6 of 7 items passed, 270 s
    PASS  gatesim      18 of 18 items passed, 344 s
    PASS  placement    3 of 3 items passed, 450 s
    PASS  grid         7 of 7 items passed, 521 s
    FAIL  antenna      0 of 1 items passed, 557 s
    FAIL  crossings    1 of 2 items passed, 715 s
    PASS  mutants      2 of 2 items passed, 745 s
    PASS  macros       11 of 11 items passed, 762 s
    PASS  parasitics   3 of 3 items passed, 810 s
    FAIL  electrical   5 of 19 items passed, 811 s
    FAIL  slack        36 of 39 items passed, 816 s
    PASS  corners      12 of 12 items passed, 820 s
    PASS  power        5 of 5 items passed, 1091 s
    PASS  clocks       28 of 28 items passed, 1311 s
    PASS  sdc          22 of 22 items passed, 1312 s
    PASS  ir           2 of 2 items passed, 1450 s
    FAIL  routing      4 of 12 items passed, 1595 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=42179 die_area_um2=1.2505e+07 cell_area_um2=8.6189e+05
      wire_length_um=7.2003e+06 power_mw=330.22 setup_slack_ns=-1.5417
      hold_slack_ns=-0.001362

Counts per violation class:

.. list-table::
   :header-rows: 1

   * - check
     - count
     - cause
   * - structure, equiv, rtl
     - 16 loops and 16 nets with two drivers, all on ``scan_out[26]`` to
       ``[41]``
     - the spine feedthrough moved each of these output ports to a new net
       and left the port's name on the old one; written as Verilog, the two
       merge. Renaming the 16 nets in a copy of the database (a short script
       that is not committed) made equiv pass and left structure with only
       the configuration port's items. Fixed in the feedthrough script.
   * - structure
     - 2 constant outputs, 31 unread inputs
     - configuration port: bit 0 of each response, byte address bits, write
       bytes 1 to 3 and their strobes. Now listed with their reasons; a second
       run passed these two items.
   * - crossings
     - 6,528 unlisted
     - the top's configuration had no crossing entries. Entries are now
       written (resets, Gray pointers, stop requests, lane FIFO words); the
       second run passed crossings, 7 of 7 items, with the partition's
       reset pin taken on its reason alone.
   * - routing
     - Metal2: 615 shorts, 374 spacing; Metal3: 175 shorts, 31 spacing;
       Metal4: 88 shorts, 22 spacing; Metal5: 29 shorts; 373 shorts by net
     - the routing stopped after six passes; nearly all at the spine's north
       end (x 1,390 to 1,620 um, y 3,260 to 3,440 um) and at its south end
       (y 390 to 430 um)
   * - antenna
     - 249 nets, worst ratio 1,140 (limit 200)
     - no antenna repair after detailed routing in this run
   * - slack
     - setup -1.54 ns, 711 of 13,748 endpoints; hold -0.0013 ns, 1 endpoint
     - worst path ``g_lane[1].u_window.head_request`` to
       ``u_barrier.open_slot[0]``; the flow times at nominal RC and had
       -0.022 ns at global route; no ECO round
   * - electrical
     - 13 clock buffers at fanout 32 (limit 8), under taps 26 and 27; 28 pins
       over 300 fF (``u_crossbar.back_done[62]``, 430 fF); 14 pins over
       slew (2.77 ns against 2.51 ns)
     - the tree builder's first level under two register taps; long crossbar
       nets; no ECO round
   * - drc, lvs
     - not run
     - no GDS when the run started
   * - record
     - no row
     - the top has no figures in the run table

Passed on the top: bench (5.386 events per cycle, restart 7 cycles), gatesim
(the restart run of the bench on run 17's final netlist, 18 items),
coverage, mutants, placement, grid, macros, parasitics, corners, power
(330.22 mW with each quadrant at 68.91 mW), clocks, constrained, sdc,
exceptions, ir (static, fed at the TopMetal2 ring pins), levels and goals.

A second full run with the allow and crossing entries was started on the
same database and was stopped when the work ended; before it stopped it had
passed structure's configuration port items, crossings (7 of 7), gatesim,
placement and power, and shown the same loops in structure, equiv and rtl.
Its other checks did not finish.

Run 17: DRC and LVS
-------------------

DRC and LVS were run afterwards on run 17's GDS in a folder of their own
(``signoff run signoff/mazaruni_rte.toml -D variant=base --only drc,lvs -j 4``).
DRC took 54 minutes and LVS 56, side by side. Both checked the quadrants and
the output FIFO macros as black boxes. Tool lines, shortened::

    OPEN  drc          3 of 7 items passed, 3232 s
            fail rule/M2.a: 11 ... at (1398.32, 3263.11) in mazaruni_rte ...
            fail rule/M2.b: 198 ... at (1559.84, 3309.79) in mazaruni_rte ...
            fail rule/M3.b: 25 ... at (1419.48, 427.99) in mazaruni_rte ...
            fail rule/M4.b: 19 ... at (1455.03, 429.47) in mazaruni_rte ...
    OPEN  lvs          9 of 11 items passed, 3344 s
            fail macro/rte_quadrant: 1 faults at the macro's edge: a wire
              touches its inner Metal1 at (1238.16, 449.82)
            fail shorts: 93 shorts: VDD ... with _19418_ ...

Every DRC marker lies at the ends of the spine, where the router stopped
with shorts, and the 93 LVS shorts are the same unfinished routes. The
macro fault is a floorplan error. ``cut_rows`` cut every row at the six
macros' outlines and 5 um halo except the three row segments between the
output FIFO macros just below the south quadrants, and the top one of those
(y 446.04 to 449.82 um) ran 275 um into ``u_quad_sw``. No cell was placed
there, but its VDD followpin lay on the quadrant's own Metal1 rail. The top's
tapcell step now clips every row at the quadrants' outlines and halo
(commit b5e446f), and the ECO round removes that row and rail from a
database that was placed before the fix.

Trial run 18: feedthrough buffers in the spine
----------------------------------------------

Run 17's router violations lay where the 1,157 north and 973 south
feedthrough buffers stood in the bands on every site row, 10.7 um apart,
under the lane select logic and beside the stream logic. Run 18 (a scratch
copy of the repository, from run 17's floorplan, placement and tree at 4
threads) put them inside the spine: 32 columns 25 um in from the quadrant
edges, on every other site row, from 20 um inside each end of the spine.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - placed WNS
     - -0.33 ns
     - -0.27 ns
   * - tree WNS, hold
     - -0.20 ns, +0.05 ns
     - -0.20 ns, +0.05 ns
   * - global route: extra iterations, time, wire length
     - 11, 3 min 40 s, 8,132,018 um
     - 3, 1 min 52 s, 7,981,063 um
   * - WNS after the flow's repair at global route
     - -0.022 ns
     - -0.177 ns (``u_crossbar.bank_ready[3]``)
   * - router violations, passes 1 to 7
     - 46,887; 26,801; 24,669; 5,639; 2,480; 1,756 (stopped)
     - 39,585; 20,573; 18,040; 1,228; 227; 82; 41
   * - detailed routing time
     - 1 h 45 min at 12 threads
     - 1 h 53 min at 4 threads

.. image:: img/mazaruni_rte_place_run18.png
   :width: 320

The change is committed (commit 8bd8488) with the fix of the port net
names. Run 18's worse slack at global route lies on the crossbar's
registers in the spine, near the south buffer array, and was not looked
into further. Run 18 was not taken to GDS.

Not done
--------

A clean top route, the ECO round, a full sign-off run to its end, flat
timing and the scan shift check through the quadrants were left for run 19
(``top_run19.rst``), which routed clean, passed DRC and the scan shift
check, and did not complete the ECO round.
