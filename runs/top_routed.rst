Top back end, second pass: routable floorplan
=============================================

Development runs 14 to 17 took the top from the floorplan to routing on
2026-12-23, with the RTL of commit 4f42b80 (the top's synthesized netlist of
that RTL was reused), the quadrant's signed-off views, and the top
configuration of the commits named below. Each run had a folder of its own
under ``build/`` and went through the flow's ``do-`` steps from a copy of the
synthesized netlist; run 16 ran in a scratch copy of the repository with one
uncommitted change, named below. Placement and the clock tree ran at 8
threads (run 17 at 4), detailed routing at 12. Timing is at the slow corner with 5%
OCV and 250 ps setup uncertainty, on the flow's parasitic estimates.

Floorplan changes
-----------------

The first pass (run record Top back end, first pass) showed that every
signal between the north and south halves of the die passes through the
spine, and that the resizer's long-wire repeaters route across the quadrant
abstracts. Commit 4028f4a makes the trial settings the floorplan and adds
two changes found on the way:

* spine 440 um (``SPINE_WIDTH``), die 3,196.32 x 3,912.30 um;
* spine feedthrough buffers on (``SPINE_FEEDTHROUGH=1``): 2,270 buffers
  (1,173 at the spine's north end, 992 at its south end, 105 at channel
  height), so that no top net crosses a quadrant;
* FIFO gap 1,000 um (``FIFO_GAP``), with the stream logic fenced in the gap
  over the south band's full depth (395,595 um2 at 50.6%) instead of in the
  strips under the FIFO macros (326,612 um2 at 61.3%). In the last trial of
  the first pass the overflow in the south band lay where the feedthrough
  nets fanned out from the gap under the western macro;
* gates whose cone reaches several fences join the fence of the registers
  that feed them, where those all lie in one fence (41 gates). Run 14,
  without this rule, placed at -0.97 ns: the merge's trailer push, shared
  with the lane statistics, had gone with the eight lanes' loads to the
  north band, and the merge's lost test crossed the die twice in its cycle
  (``u_out_fifo.room`` to ``u_merge.g_quad[3].lost_in_range``, 1.0 and
  1.7 ns in the two spine crossings);
* global routing derated by 0.2 on Metal2 and 0.15 above.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - run, stage
     - WNS (ns)
     - endpoint TNS (ns)
     - hold (ns)
     - worst path
   * - 14, placement
     - -0.97
     - -6.87 (sta, all endpoints)
     -
     - output FIFO room over the north band to the merge's lost test
   * - 15, placement
     - -0.33
     - -1.8 (13 endpoints)
     -
     - lane window to ``u_barrier.open_slot``
   * - 15, clock tree
     - -0.20
     -
     - +0.05
     -
   * - 15, global route after repair
     - -0.022
     - -0.0 (3 endpoints)
     - +0.05
     - ``u_crossbar.bank_word``

``make check-top-floorplan`` on run 15's placement: FLOORPLAN CHECK PASS,
die 3,196.32 x 3,912.30 um, spine 440.16 um, channels 26.46 um, north band
642.60 um, south band 423.36 um, FIFO gap 1,000.75 um centred on the spine
(0.03 um off), 18.7% of the free core in cells, and 10 scan chains of 407
to 774 flops, each on one clock.

``make top-clock-report`` on run 15's tree, slow corner with 5% derate::

    top registers and macros: 3972 sinks, 2.925 to 3.386 ns, spread 0.462 ns
    u_quad_nw pin arrival                         1.410 ns  limit 2.20  pass
    u_quad_nw latest sink after its pin           1.893 ns  limit 2.50  pass
    u_quad_nw skew                                0.279 ns  limit 0.60  pass
    block-wide latest arrival                     3.386 ns  limit 5.10  pass
    block-wide skew                               0.462 ns  limit 0.80  pass
    clk_tdc latest arrival                        1.288 ns  limit 2.70  pass
    clk_tdc skew                                  0.146 ns  limit 0.50  pass
    clk_out latest arrival                        0.781 ns  limit 2.70  pass
    clk_out skew                                  0.160 ns  limit 0.50  pass

The other three quadrants' pins arrive at 1.397 to 1.410 ns with the same
insertion and skew. The block-wide skew grew from 0.280 ns (run 10) to
0.462 ns, with the output FIFO's macro clock pins earliest (2.925 ns): the
macros now stand 1,000 um apart.

.. image:: img/mazaruni_rte_place_run15.png
   :width: 320

Global routing
--------------

Probes: ``global_route -allow_congestion`` on the placed database after the
layer settings of ``fastroute.tcl`` (a short script that is not committed).
The flow's own step routes the database after the clock tree, with 30
iterations, and stops on any overflow.

.. list-table::
   :header-rows: 1

   * - database
     - derating Metal2 / Metal3 / Metal4 and 5
     - iterations
     - overflow
   * - first pass, last trial (440 um gap)
     - 0.3 / 0.3 / 0.3
     - 10
     - 10,519
   * - run 14, placed
     - 0.3 / 0.3 / 0.15
     - 10
     - 62
   * - run 15, placed
     - 0.3 / 0.3 / 0.15
     - 10
     - 34
   * - run 15, placed
     - 0.3 / 0.3 / 0.15
     - 30
     - 18
   * - run 15, clock tree (flow step)
     - 0.3 / 0.3 / 0.15
     - 30
     - 39, step failed
   * - run 15, clock tree (flow step)
     - 0.2 / 0.15 / 0.15
     - 30
     - 0, in 2 min 50 s
   * - run 15, clock tree (flow step)
     - 0.65 / 0.5 over the bands, 0.3 / 0.3 elsewhere / 0.15
     - 30, then 30 after repair
     - not converged, stopped
   * - run 16, clock tree (flow step)
     - 0.2 / 0.15 / 0.15
     - 30
     - 0, in 7 min 26 s

Every overflow left at 0.3 lay where the spine meets the north band, beside
the northern quadrants' corners (x about 1,368 and 1,814 um, y about 3,225 to
3,270 um). The floorplan stores the layer settings, so the first flow step
at 0.2 still routed with 0.3; ``pre_grt.tcl`` now sets them again before
global routing. Run 16 placed the north feedthrough buffers 20 um higher and
30 um in from the spine's edges (placed -0.25 ns, clock tree -0.16 ns); it
also routed without overflow and was not taken further, because run 15 had
routed first with the committed configuration.

Detailed routing
----------------

The first detailed routing of run 15's global route (8 threads) met 46,887
violations in its first pass: 20,165 shorts and 7,178 spacing violations on
Metal2, 6,135 shorts on Metal3. It was stopped halfway through the second
pass, 40 minutes in, as too slow to converge within the session. A
diagnostic run of two passes on the same database (6 threads, by a short
script that is not committed) reached 26,801 after the second pass. Of the
17,185 markers in its report, 3,820 lie at the spine's north end (x 1,378 to
1,818 um, y 3,200 to 3,400 um), where the 1,173 north feedthrough buffers
stand 10.7 um apart on every site row, 7,148 in the north band above it,
over the lane select logic and the lane FIFOs, and 4,474 in the FIFO gap
below 600 um, over the stream logic and the south feedthrough buffers.
Metal2 shorts (8,232) and spacing (6,782) make up most of them.

The partition's detailed routing, at Metal2 derated by 0.65, started at
7,931 violations and ended clean in four passes. The top's global route at
0.2 on Metal2 leaves the detailed router too few Metal2 tracks for pin
access in its densest areas. The derating of the partition over the bands
alone did not converge in global routing (table above), because the bands
carry the spine's traffic to the lane select logic and the merge.

A second detailed routing of the same global route, at 12 threads, is the
one that continues. Violations after each pass:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 1
     - 46,887
     - 17
   * - 2
     - 26,801
     - 17
   * - 3
     - 24,669
     - 15
   * - 4
     - 5,639 (2,356 Metal2 shorts, 1,565 Metal2 spacing, 879 Metal3 shorts)
     - 17
   * - 5
     - 2,480
     - 13
   * - 6
     - 1,756
     - 9
   * - 7
     - 1,442
     - 10
   * - 8
     - 1,271 (566 Metal2 shorts, 389 Metal2 spacing, 171 Metal3 shorts)
     - 10

The passes from the fifth on run beside run 17's routing (24 threads on 15
cores), so their minutes are longer than alone.

It was still running when this record was written; the row for the
detailed routing in the run table gives the last pass read.

Candidates for a router-friendly top, none of them tried yet: the
feedthrough buffers spread over every other site row and kept off the
spine's edges (run 16 placed them 30 um in and routed globally without
overflow); a lower target density than 0.6 for the lane select logic, whose
compactness the allocation loop needs; and signal routing on TopMetal1 in
the bands and the spine, between the supply straps.

Netlist names
-------------

A Verilog netlist written from run 15's global route, for the scan shift
check (``scripts/scan_shift_check.py``, 10 chains), did not compile in
Icarus. The chains traced as planned (100, 5 x 774, 407, 721, 721 and 722
flops), but 110 clock buffers of the trunk script had the names of their
output nets, which a netlist declares in the same scope, and the tap
matching had named each of its pad cells after the whole table of pad
counts, with spaces. Commits e04b872 and 9c532d3 fix both: trunk buffers are
now ``NAME_buf``, the macro clock buffers' nets ``NAME_net``, and pad cells
``TAP_pad_N``. Run 15's database keeps the old names, so its netlist cannot
serve sign-off's simulation, the scan shift check or flat timing; it serves
as the routability trial of this floorplan.

Run 17 repeats the top from the floorplan with the fixed scripts and the
committed configuration, at 4 threads beside run 15's detailed routing.

Run 17 placed at -0.33 ns and built its tree at -0.20 ns with hold at
+0.05 ns, as run 15 did, with 2,222 feedthrough buffers (1,157 north, 973
south, 92 channel); ``make top-clock-report`` gives the same figures as for
run 15 to the picosecond. ``scripts/scan_shift_check.py`` on the netlist
written from its clock tree database compiles and passes: 10 chains of 100,
5 x 774, 407, 721, 721 and 722 flops, each shifted through with the flow's
chain order (``SHIFT PASS``). Its global routing at 12 threads routed without
overflow in 3 min 40 s, with the same -0.022 ns after repair. Its detailed
routing met the same 46,887 violations in its first pass, and was still
running when this record was written.

Not done at the top: a clean detailed route, GDS, the ECO round, a full
sign-off run, flat timing, IR drop, and the restart run on the final
netlist.
