Top layout with held grants
===========================

Runs of 2026-12-28 on the top of release 1.1 with the held grant, the
lanes' registered trailer slot and the registered done flags (RTL of commit
f0e53e6, committed flow), from synthesis with ``make top-route`` at 12
threads, on the partition rebuilt the same day from its committed flow
(``make quad-views-flow``, then ``make quad-views``). The layout was built
twice from the same inputs at the same thread counts, since the first
build's folder was lost after its base route; the second build gave the
same synthesis, floorplan, placement, tree and global-route figures as the
first (the detailed route's figures below are the first build's, and the
second's are given where they were read). Timing is at the slow corner with
the flow's wire RC, scaled to sign-off's maximum, unless a row says
otherwise.

Partition
---------

The partition of this build (``make quad-views``, then ``make NUM_CORES=3
signoff-quad``, 3,560 s) gave::

    PASS  slack        39 of 39 items passed, 276 s
    PASS  coverage     3 of 3 items passed, 2996 s
    PASS  mutants      2 of 2 items passed, 3555 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS rte_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.080 ns (func, slow), hold +0.052 ns (func, fast), lines 98.90%,
branches 96.51%, mutants 27 of 30 (control 19 of 20), IR drop 0.151%. The
first build's run of the same target (``make NUM_CORES=2 signoff-quad``,
8,161 s) ended in failure; its log was lost with that build's folder, so
which check failed was not read. The held grant had raised the overload
part's dropped words from 1,114 to 1,407, 26% off the recorded figure,
which fails ``record``'s bar of 2%. The bench figures of both levels were
recorded again (``signoff run --only bench --record``; 14 of 14 and 16 of
16 items) before this run. ``signoff run signoff/rte_quadrant.toml --release -j 3`` then
gave SIGNOFF PASS with 30 checks as well, with the note that the kit's extra
rules were not run, since the partition has over 10,000 cells.

The top's function checks on the same RTL (``signoff run
signoff/mazaruni_rte.toml --only coverage,mutants -j 3``) passed: lines
99.52%, branches 98.17%, mutants 28 of 30 and control mutants 20 of 20. The
two survivors change ``test_mode`` at a reset synchronizer and at a
quadrant's stop clock gate, which the functional bench holds low.

Changes from the layout with urgent lanes
-----------------------------------------

The layout with urgent lanes missed timing along the lane select band, and
its detailed route stalled at the spine's top (run record Top layout with
per-bank lane queues, section Layout with urgent lanes). Three RTL changes
take the long paths apart. None changes the flow.

* Held grant. Each bank's grant is registered (``u_allocator.pick_held``),
  and the lanes pop and the crossbar loads its bank register in the next
  cycle. Before, one cycle ran from a lane's queue flag through the grant to
  the lanes' queue registers and to the bank bus's multiplexer, so the path
  crossed the band twice. The lane side is described in the run record Lane
  buffering and allocation structures, section Held grant.
* Trailer slot. Each lane window registers the shot count, error flag and
  drop flag of the slot that the merge reads (``slot_shots``), so the slot
  multiplexer stays beside the lane's counts. The nets from the lanes to the
  merge fall from the four slots of 16 bits in eight lanes, 512 nets, to 144
  (eight lanes of 16 count bits and two flags). The merge writes a trailer no
  earlier than the third cycle after the one before, so that the registered
  counts of the new slot have arrived.
* Done flag. Each lane registers its done flag (``sf_done``), cleared as a
  marker goes. The path from the crossbar's marker register through every
  lane's done test and the stop controllers' grant enable to each bank's
  ready flag was the worst placed path of the layout with urgent lanes
  (``u_crossbar.marker[0]`` to ``bank_ready[2]``), and it crossed the band
  twice.

Synthesis gave 143,732 cells, of which 74,455 are ABC's buffers and the tie
cells, so 69,277 without them, and 14,944 flops (layout with urgent lanes:
68,230 and 14,717). The floorplan::

    region lane_select     28096 instances,  63.8% of 803500 um2 in 1 boxes
    region lane_3           5226 instances,  79.9% of 119714 um2 in 1 boxes
    region stream          10248 instances,  45.3% of 395595 um2 in 1 boxes

Placement, clock tree and global route
--------------------------------------

.. list-table::
   :header-rows: 1

   * - point
     - layout with urgent lanes, attempt 2
     - held grant
   * - placement, before repair, WNS (ns)
     - -4.20
     - -3.38
   * - placement, after repair, WNS (ns)
     - -0.75
     - -0.06
   * - after the tree and its repair, WNS / TNS (ns), hold WNS (ns)
     - -1.72 / -55.80, +0.05
     - -0.23 / -1.35, +0.05
   * - global route, overflow
     - 0
     - 0
   * - global route, Metal2 / Metal3 / Metal4 / Metal5 use
     - 47.93% / 35.18% / 22.98% / 17.18%
     - 44.45% / 33.52% / 7.43% / 14.18%
   * - global route, before and after repair, WNS (ns)
     - -1.238, then -0.735 with 20 endpoints below 0
     - -0.618, then -0.054 with 2 endpoints below 0
   * - global route, final report, WNS / TNS (ns)
     - not recorded
     - -0.08 / -0.18
   * - global route, hold WNS (ns), hold buffers
     - -0.010, 54
     - +0.050, 41 (573 after the tree)
   * - stage times, placement / tree / global route (s)
     - 1,364 / 1,641 / 1,300
     - 1,640 / 1,429 / 795

The placement target of -0.42 ns is met. The placed figure is the one the
placement's own repair prints (``post_detail_place.tcl``); the flow's stage
report of placement is written before that repair and reads -3.38 ns. After
the tree the worst endpoint is the scan output ``scan_out[1]``, and at
global route, before its repair, a lane FIFO's read pointer
(``g_lane[1].u_fifo.read_gray[5]``) and the output FIFO's write word. After
repair at global route the worst endpoint is the barrier's
``u_barrier.open_slot[0]``, -0.054 ns. One slew miss is left, on
``fanout24761/A`` (2.55 ns against 2.51 ns). The bank registers and the
lanes' bank queues, which held the worst paths of every earlier layout of
release 1.1, are no longer among the named endpoints. Metal4 use fell from
22.98% to 7.43%, most of it the shot counts that no longer run down the
spine.

.. image:: img/mazaruni_rte_held_grant_place.png

The picture (``flow/mazaruni_rte/picture.tcl`` on ``3_place.odb``) shows the
lane fences (green) along the north edge, the lane select fence (dark blue)
below them, the register file (purple), the spine's repair and feedthrough
buffers (grey) and registers (red), and the stream logic (orange) between
the output FIFO SRAMs (beige).

Detailed route
--------------

Detailed routing converged to no violation in 8 passes, from 70,037 after
the first (layout with urgent lanes: 80,407; trial 8: 84,255) through 1,255
after the fourth and 91 after the fifth. Three antenna rounds followed, each
routed again to no violation:

.. list-table::
   :header-rows: 1

   * - round
     - antenna violations
     - diodes inserted
     - violations after the round's first pass
     - passes to 0
   * - 1
     - 205
     - 387
     - 10,578
     - 7
   * - 2
     - 15
     - 21
     - 748
     - 4
   * - 3
     - 6
     - 8
     - 350
     - 6

The layout with urgent lanes stalled in its first antenna round near 100
violations at the spine's top, where the lanes' shot counts entered it.
No pass of this run stalled. The route stage (``5_1_grt`` and ``5_2_route``
with their repairs, 12 threads) took 8,759 s, of which 2 h 12 min were
detailed routing, while sign-off's partition run and the lane runs shared
the machine. The second build's route stage took 7,928 s (detailed routing
1 h 57 min, beside the partition's sign-off runs at 3 threads), with the
same violation counts pass for pass and the same wire length and via
count::

    [INFO GRT-0012] Found 6 antenna violations.
    [INFO GRT-0015] Inserted 8 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 8350834 um.
    Total number of vias = 775802.

The wire length is 8.35 m against trial 8's 10.67 m.

.. image:: img/mazaruni_rte_held_grant_route.png

The picture is drawn as the one above, on the routed database before filler
cells (``5_2_route.odb``).

Base route before any ECO round
-------------------------------

``make top-eco-spef`` wrote the final database (``top-final``, 445 s) and
sign-off's extraction of it (627 s). Sign-off then timed it (``signoff run
signoff/mazaruni_rte.toml -D variant=base --only parasitics,slack,clocks -j
2``, 1,778 s), before any ECO round: SIGNOFF FAIL on ``slack`` alone, with
``clocks`` passing 28 of 28 items.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - -1.337, 550 of 30,563 endpoints, -177.7 ns in all
     - +0.206
   * - func, typical
     - +1.693
     - +0.118
   * - func, fast
     - +2.568
     - +0.046
   * - shift, slow
     - +13.501
     - +0.206
   * - shift, fast
     - +17.274
     - +0.046

Trial 8's base route, before urgent lanes, read -1.652 ns with 1,357
endpoints below 0 and -472.1 ns in all. The worst path runs from a bank's
held grant through the crossbar's selection to the bank's ``granted``
register, and two weak drivers on long wires take 2.7 ns of it: an
``sg13g2_nor3_2`` drives 217 fF at a slew of 2.11 ns, and an
``sg13g2_nand4_1`` 67 fF at 1.23 ns, ahead of three wire buffers::

    0.3315    3.2987 ^ u_allocator.pick_held[58]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    1.6518    6.1506 ^ _131561_/Y (sg13g2_nor3_2)
    1.0278   10.0128 v _148400_/Y (sg13g2_nand4_1)
    0.2629   11.8230 ^ _229020_/Y (sg13g2_o21ai_1)
    0.0005   11.8234 ^ u_crossbar.g_bank[7].granted[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
             -1.3368   slack (VIOLATED)

These are the weak drivers on long wires that the first ECO round buffers
and upsizes. Clock arrivals at the slow corner (sign-off's ``clocks``
figures): clk_core 2.819 ns, clk_cfg 2.226 ns, clk_tdc 1.616 ns, clk_out
0.839 ns, skew 0.320 ns. The project's clock report on the same extraction (``scripts/top_clock_report.tcl``
with the slow corner's SPEF, the flow of ``make top-clock-report``) gives
what sign-off's figures do not: the 100 clk_cfg registers are clocked at
2.326 to 2.356 ns, earlier than every clk_core sink (top sinks up to 3.170
ns, quadrant sinks up to 3.279 ns), so the block-wide skew of clk_core is
0.954 ns against the limit of 0.8 ns, and the report fails on it::

    of which clk_cfg registers: 100 sinks, 2.326 to 2.356 ns
    block-wide skew                               0.954 ns  limit 0.80  FAIL

Trial 8's base read 2.409 to 2.424 ns and 0.944 ns. The last round
(``top-skew``) pads the divider's clock gate by about 0.55 ns for this, so
its pad stays as it is for this layout. Each quadrant's pin arrives at
1.233 to 1.296 ns and its sinks 1.983 ns after it, against 2.2 and 2.5 ns;
clk_tdc reaches 1.747 ns with 0.101 ns of skew, and clk_out 0.952 ns with
0.089 ns.

Sign-off's timing report of the base (``max_fanout.rpt``, func, slow) lists
29 pins over the Liberty's fanout limit of 8, up to 27 (``_129370_/Y``).
The first ECO round's repair took all but one away: on the second round's
database the same report lists only ``clk_core_trunk_south_band_buf/X``
with 14, whose net holds 8 ``sg13g2_dlygate4sd1_1`` pad cells and 6 ``sg13g2_antennanp`` diodes
(read from the database). Sign-off's ``electrical`` check counts diodes as
capacitance only, and finds no pin over 8 there (below).

Antenna checks on the base route
--------------------------------

Sign-off's antenna check (``signoff run -D variant=base --only antenna``,
signoff 1.6d) on the base route's GDS, before the ECO and antenna rounds,
fails 2 nets::

    fail nets: 2 nets break an antenna rule: clk_core_trunk_south_band on Metal3 at
    clk_core_tap_31_buf_pad_1/A (ratio 555.18, at most 200.00), capture_data[99] on
    Metal2 at spine_feed_526/A (ratio 1054.58, at most 200.00)

The strict check (``scripts/strict_antenna.sh`` on the same GDS, 46 min)
finds 15 places over 200: 1055.2 twice at x = 1,708 um, y = 534 um, beside
``spine_feed_526`` (1,705 um, 533 um), 558.0 at 1,923 um, 233 um, beside
``clk_core_tap_31_buf_pad_1`` (1,923 um, 231 um), and 13 more away from
both, at 233.3 (346 um, 865 um), 217.4, 214.8, 214.6, 203.8, 203.7 twice,
201.2, 200.7, 200.3 and 200.1 twice. Sign-off passes the nets of those 13,
so the ``tool:`` row for its check stays. The partition's final GDS of this
build has no place over 200 (``scripts/strict_antenna.sh``, 12 min), and
sign-off's check passes it.

ECO rounds
----------

``make top-eco`` then ran the committed rounds on the base, each from
sign-off's extraction of the database before it.

The first round (``top-eco1``, 2,607 s at 12 threads) read -1.34 ns on the
base's extraction, buffered 84 weak drivers on wires over 100 um and
repaired slew and capacitance (92 buffers in 105 nets, 14 gates resized),
then upsized 78 gates, for +0.10 ns on its own estimate of the changed
nets. Its detailed route came to no violation. Its three antenna repairs
left one net over the ratio, ``spine_feed_1156_net`` on Metal3 (261 against
200) at ``u_crossbar.ev_data[108]``, for the antenna round after the fourth
timing round. The flow's report of the round (its own extraction) read
+0.056 ns of setup and +0.044 ns of hold. Sign-off timed it (``signoff run
-D variant=eco1 --only parasitics,slack -j 2``):

.. list-table::
   :header-rows: 1

   * - point
     - setup, func, slow (ns)
     - endpoints below 0, sum (ns)
     - hold, func, fast (ns)
   * - base route
     - -1.337
     - 550, -177.7
     - +0.046
   * - after the first round
     - -0.237
     - 47, -3.99
     - +0.046

Trial 8's first round went from -1.652 to -2.574 ns, because nets that it
routed again detoured around the spine's top; this round's nets did not.
The worst path is again a held grant into the crossbar's ``granted``
register (``u_allocator.pick_held[21]`` to ``u_crossbar.g_bank[2].granted[1]``),
now with no stage on it over 0.81 ns.

The second round's rule (``scripts/late_clock_select.py`` on the first
round's extraction) found 47 registers below 0 ns of setup and chose 59,
12 of them to keep the paths that they launch, none held back for launch
or hold margin::

    late clock: 47 registers below 0.0 ns setup, 59 chosen (12 of them to keep paths that they launch), 0 kept for launch margin, 0 kept for hold margin

The second round (``top-eco2``, 1,955 s) gave those 59 registers a later
clock through one ``sg13g2_buf_2`` in 36 leaf clock nets, buffered 8 weak
drivers on wires over 60 um and upsized 16 gates; the flow's report read
+0.051 ns of setup and +0.044 ns of hold. Sign-off timed it (``signoff run
-D variant=eco2 --only parasitics,slack,electrical -j 2``):

.. list-table::
   :header-rows: 1

   * - point
     - setup, func, slow (ns)
     - endpoints below 0, sum (ns)
     - hold, func, fast (ns)
   * - after the second round
     - -0.112
     - 9, -0.327
     - +0.045

The worst path runs from ``u_crossbar.next_open`` to the barrier's
``u_barrier.open_slot[0]``. ``electrical`` passes slew and fanout (worst
fanout 8, at ``clk_core_trunk_south_band_buf/X``) and fails capacitance at
the slow corner on two pins::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
    g_lane[1].u_window.g_queue[0].u_queue.store[0][0]$_DFFE_PP_/Q 308.2 fF (at most 300),
    fanout28049/X 305.7 fF (at most 300)

The third round's rule chose the 9 registers below 0 on that extraction,
none held back; the third round was routing its changes at the last figure
of this record, and it and the rounds after it have no figures here.

Not run
-------

On this layout, as of this record: the rounds from the third timing round
on to the last round (``top-eco3`` to ``top-skew``), the top's full
sign-off and ``signoff run --release``, the restart run on the final
netlists with lanes that never wait (``make restart-netlist``), scan shift
through every chain (``make scan-shift``), flat timing, clock figures and
reset timing on the final databases, strict antenna on the final GDS,
``make handoff``, and the renewal of the top's rows in
``runs/signoff.csv``, which are still those of the build before release
1.0's rebuild apart from the bench figures. Release 1.0's top took about 3 hours
from its base extraction through these rounds to the end of its sign-off
at 8 threads (run record Clean rebuild for release 1.0, with the late-clock rule); this top's first round
alone took 2,607 s at 12, against 1,901 s there.
