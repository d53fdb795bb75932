Top run 21: quadrant input diodes, and ECO rounds that buffer one-size gates
==========================================================================

Sessions of 2026-12-24 (second and third). The third session's fourth ECO
round and its SIGNOFF PASS are in the last sections.

Session of 2026-12-24 (second). Run 20's ECO database read setup -0.849 ns
at sign-off, with two antenna nets and one fanout of 9 open
(``top_run20.rst``). This record covers what was tried on it, run 21 and
the ECO rounds that the top now takes. The RTL is that of commit 4f42b80.
Every run here used a fixed thread count, stated with it.

Timing-driven global placement (stopped)
----------------------------------------

The worst paths of run 20 zig-zag across the lane select area: from
``u_crossbar.hit_block`` at x = 1,431 um to 1,892, 1,741, 1,845, 1,511,
1,591, 1,733 and 1,707 um, about 1.5 mm of wire in one cycle, since the top
places with ``GPL_TIMING_DRIVEN = 0``. Two placements from run 20's
floorplan with ``GPL_TIMING_DRIVEN=1`` (7 threads each, one with
``-timing_driven_net_weight_max 5``) both stopped in the first timing-driven
iteration with ``[CRITICAL RSZ-2008] buffering pin _60124_/Y: wire step
options empty`` (overflow 0.635, 14 minutes in). The driver is a synthesis
inverter whose output buffer the flow removes before timing-driven
placement (``remove_buffers``). Again with the reweighting at overflows 40
and 20, both stopped with the same message at overflow 0.394. The cause
inside the resizer was not found, and the top still places without timing
weights.

Strict antenna check of run 20's ECO GDS
----------------------------------------

``scripts/strict_antenna.sh`` (added here) runs the kit's antenna deck with
explicit diodes as the only protection, written into its work folder at run
time. On run 20's ECO GDS it took 41 minutes (6.4 GB) and failed with 18
places over a ratio of 200:

* 12 in the quadrants at their spine-side edges, ratios 443 to 708 on
  Metal3 and Metal4. Each is a hold buffer (``sg13g2_dlygate4sd3_1``,
  ``hold18999`` and others) that the partition's repair put behind an input
  (``ev_data[33]``, ``ev_data[41]``, ``cfg_even[8]``, ``cfg_even[11]``,
  ``cfg_odd[15]``). The partition's input diode stays on the buffered net,
  so the port's own net reaches the top with no diode.
* the two nets that sign-off also reads (``back_data[9]`` 297,
  ``spine_feed_1058_net`` 260);
* one inside the south-west quadrant (233; no cell was found at the place),
  one at an output FIFO SRAM (211) and one at a spine buffer (208).

The top now places an ``sg13g2_antennanp`` beside each of the 568 quadrant
inputs before global routing (``flow/mazaruni_rte/pre_grt.tcl``; largest
legalization move 11.7 um). The partition's own diodes behind hold buffers
are left as they are; a change there would need the partition to be routed
and signed off again.

ECO rounds on run 20's base database (trials)
---------------------------------------------

On the worst paths the largest delays were gates that the kit has in one
size only driving long wires: ``_54406_`` (``sg13g2_xnor2_1``) 70 fF over
333 um, 0.735 ns, and the ``sg13g2_buf_2`` after it 0.385 ns from the slow
edge; ``_55299_``, ``_56256_`` and ``_56261_`` (``nand4_1``, ``nand3_1``)
40 to 43 fF, 0.57 to 0.77 ns each. Upsizing, which the committed round
used, cannot change them. ``flow/rte_quadrant/eco.tcl`` gained:

* ``ECO_CORNERS=slow``: the top's ECO session loads the slow corner alone.
  With both corners loaded, run 20's session read -1.276 ns where sign-off
  read -0.957 ns; with the slow corner alone the session's first figure
  equals sign-off's (-0.47 against -0.469 ns on the trial below);
* ``ECO_DRIVER_BUFFER_LENGTH``: an ``sg13g2_buf_4`` beside each gate of
  largest size on the worst path to a failing endpoint whose net spans more
  than the length (half perimeter of its pins' box), listed in
  ``eco_driver_buffers.txt``;
* a split of any net over the Liberty fanout limit of 8 that
  ``repair_design`` leaves;
* ``ECO_LATE_CLOCK``: buffers between chosen registers and their clock
  nets (``eco_late_clock.tcl``).

Trials on run 20's base database at 4 threads, each judged by ``signoff
run ... --only parasitics,slack,electrical,antenna``:

.. list-table::
   :header-rows: 1

   * - round
     - from
     - what it did
     - sign-off setup
   * - upsizing alone (committed before)
     - base, -0.957 ns
     - 538 cells upsized
     - -0.849 ns, 391 endpoints
   * - first trial round
     - base, -0.957 ns
     - 99 buffers (over 100 um), 181 cells upsized
     - -0.469 ns, 152 endpoints, TNS -16.8 ns; fanout clean; 1 antenna net
   * - second trial round
     - the first, from its sign-off parasitics
     - 23 buffers (over 60 um), 75 cells upsized
     - -0.186 ns, 39 endpoints, TNS -2.16 ns; antenna and fanout clean
   * - third trial round
     - the second
     - the 8 barrier registers (3 clock nets) two ``sg13g2_buf_2`` later;
       2 buffers, 18 cells upsized
     - -0.044 ns, 6 endpoints, TNS -0.116 ns, all launched by
       ``u_crossbar.hit_block``
   * - fourth trial round
     - the third
     - 104 registers of ``u_crossbar.g_bank[*].granted``,
       ``u_allocator.first_lane`` and ``u_crossbar.bank_ready`` (29 clock
       nets) one ``sg13g2_buf_2`` later; no buffer, 7 cells upsized
     - +0.029 ns; slack, antenna and electrical pass

Hold stayed at +0.0025 to +0.0029 ns (the output FIFO SRAM's data input at
the fast corner) in each. After the third round, the paths launched by
``u_crossbar.bank_ready`` had 0.13 ns of setup slack, those by the grant
counts 2.9 ns and those by the allocator's pointers 0.64 ns, and the three
groups' hold at the fast corner (func and shift) was at least 0.16, 0.16 and
0.13 ns; one ``sg13g2_buf_2`` adds about 0.1 ns at the slow corner.

After the second trial round the barrier's registers (``waiting``,
``open_slot``, ``open_pulse``) led with -0.19 to -0.11 ns. Their own
launch paths have 5.3 to 6.1 ns of slack and their hold at the fast corner
0.18 ns or more (func and shift, read in an sta session on the trial's
sign-off parasitics), so a later clock through two ``sg13g2_buf_2`` there
costs nothing else. ``u_crossbar.g_bank[*].granted`` (0.16 ns of hold) and
``u_allocator.first_lane`` (0.12 ns) have less room, and
``u_crossbar.bank_ready`` then still launched failing paths.

Run 21
------

Run 20's database after the tree (``4_cts.odb``, same synthesis, floorplan,
placement and trees) was routed again with the quadrant input diodes, at 8
threads (``make ... finish``):

* global route: 6 extra iterations, no overflow, 8,000,676 um; 568 diodes
  placed before it; its antenna repair inserted 638 jumpers and 147 diodes;
  WNS -0.393 ns after its repair (TNS -44.0 ns at the repaired endpoints);
* detailed routing: 29,327, 20,929, 18,734, 770, 52, 9 and 0 violations by
  pass; 2,152 s for the first routing; three antenna rounds (316, 36, 13
  nets; 378, 39, 13 diodes) left 5 nets;
* the flow's final report: WNS -0.71 ns, TNS -164.0 ns;
* sign-off timing of the base (the parasitics step of ``make top-eco``):
  setup -1.197 ns from ``u_merge.merge_sf[1]`` to ``u_merge.stat_mismatch``,
  where an ``sg13g2_a221oi_1`` drives 115 fF (2.16 ns) behind a chain of
  ``sg13g2_buf_1`` on 100 to 160 fF. Run 20's base read -0.957 ns. The
  route differs from run 20 from global routing on.

ECO rounds on run 21
--------------------

``make NUM_CORES=8 top-eco`` commands at 8 threads. The first two ran under
a two-round form of the target, the second as variant ``eco``, renamed
``eco2`` for the third round, which ran with the then committed target's
command line as variant ``eco``; it was renamed ``eco3`` for the fourth
round (``make top-eco3`` now names it so). Each round's figure is
sign-off's (the parasitics step of the next round writes sign-off's timing
reports too); the next round's session, on the slow corner alone, read the
same worst slack each time.

.. list-table::
   :header-rows: 1

   * - round
     - what it did
     - sign-off setup after it
   * - base
     -
     - -1.197 ns, 626 endpoints, TNS -340.8 ns
   * - 1 (``eco1``)
     - 8 buffers from ``repair_design``, one fanout split, 126 buffers after
       one-size gates over 100 um, 231 cells upsized; 324 cells added or
       resized, 669 nets routed again; antenna rounds 10, 4, 1, 0 nets
     - -0.518 ns, 226 endpoints, TNS -38.77 ns
   * - 2 (``eco2``)
     - barrier registers (8 on 3 clock nets) two ``sg13g2_buf_2`` later; 23
       buffers over 60 um; 42 cells upsized; 64 cells, 129 nets
     - -0.166 ns, 32 endpoints, TNS -1.47 ns
   * - 3 (``eco3``)
     - crossbar and allocator registers (104 on 29 clock nets) one
       ``sg13g2_buf_2`` later; 5 buffers over 60 um; 12 cells upsized; 43
       cells, 86 nets; no antenna violation after routing
     - -0.021 ns at one endpoint (``u_crossbar.hit_block`` to
       ``u_crossbar.g_bank[1].granted[0]``); hold +0.030 ns
   * - 4, first try (stopped)
     - upsizing alone from round 3's extraction: ``repair_design``, the
       fanout split and the buffer search changed nothing, and the first
       size-up move stopped the session with signal 11 in
       ``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``
     -

Round 4's stop is the crash that run 20's first sizing trial met when
nothing had changed the database before the first size-up. Rounds 1 to 3
each changed it first. The fourth round that the target now runs changes
the database before it sizes (below).

Run 20's trial line, one round further, closed setup (+0.029 ns) on a
database without the quadrant input diodes. It is not the one signed off:
the committed flow no longer builds it, and its GDS carries the antenna
risk above.

Recorded sign-off after three rounds
------------------------------------

``signoff run signoff/mazaruni_rte.toml -j 12 --record`` on run 21's ECO
database ran in full from 09:10 to 09:45 on 2026-12-24 (DRC 1,518 s) and
wrote the top's figures to ``runs/signoff.csv`` (since replaced by the fourth
round's). The pending list then held the
slack row alone; the antenna and electrical rows were removed, since both
checks pass. Tool lines, shortened::

    PASS  lock, design, size, bench, structure, equiv, coverage, gatesim
          (18 items), crossings, rtl, placement, grid, macros, parasitics,
          mutants, corners, power, clocks (28), constrained, exceptions,
          sdc, routing, ir, lvs (11), drc (quadrants and FIFO macros as
          black boxes), levels, goals
    PASS  antenna      1 of 1 items passed
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the
              inputs of rte_quadrant
    PASS  electrical   19 of 19 items passed
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.021011 ns,
              u_crossbar.hit_block to u_crossbar.g_bank[1].granted[0];
              1 of 13760 endpoints miss, by 0.02101 ns in all
    figures: cell_area_um2=9.006e+05 wire_length_um=7.0425e+06
      power_mw=297.45 setup_slack_ns=-0.021011 hold_slack_ns=0.029945
    SIGNOFF OPEN mazaruni_rte (not signed off): 29 passed; open: slack;
      not applicable: frozen, rebuilt, faults, record

On the ECO database, ``make scan-shift`` gave ``SHIFT PASS`` at both
levels (the partition's ECO netlist in each quadrant, 42 chains at the top;
the chains are run 20's, since run 21 keeps its placement). The four flat
timing sessions (``make flat-timing``, on the recorded sign-off folders)
gave::

    FLAT func slow setup_wns -0.021 tns -0.021 hold_wns 0.188 unconstrained 4 latest_clk_core_ns quadrant 3.417 top 3.235
    FLAT func slow FAIL, 1 problems
    FLAT func fast setup_wns 2.504 tns 0.000 hold_wns 0.030 unconstrained 4 latest_clk_core_ns quadrant 1.483 top 1.395
    FLAT func fast PASS
    FLAT shift slow setup_wns 14.407 tns 0.000 hold_wns 0.188 unconstrained 8 latest_clk_core_ns quadrant 3.417 top 3.235
    FLAT shift slow PASS
    FLAT shift fast setup_wns 17.626 tns 0.000 hold_wns 0.030 unconstrained 8 latest_clk_core_ns quadrant 1.483 top 1.395
    FLAT shift fast PASS

Flat setup and hold equal the top's sign-off figures.

.. image:: img/mazaruni_rte_routed_run21_eco.png
   :width: 320

Strict antenna check of run 21's ECO GDS
----------------------------------------

``scripts/strict_antenna.sh`` on run 21's ECO GDS (10:34, about 40
minutes) failed with 7 places over a ratio of 200, against 18 on run 20's
ECO GDS; the 12 places behind the quadrants' inputs and the two nets that
sign-off read are gone::

       2442.8     270.3  ratio   241.7  Ant.b_Metal3 ...
        345.9     865.4  ratio   233.3  Ant.b_Metal3 ...
       2251.2     234.6  ratio   215.9  Ant.b_Metal3 ...
        891.5     238.3  ratio   211.9  Ant.b_Metal3 ...
       1689.8     458.1  ratio   204.7  Ant.b_Metal3 ...
       1196.0     435.2  ratio   200.5  Ant.b_Metal3 ...
       1102.9    3411.7  ratio   200.2  Ant.b_Metal4 ...
    strict antenna: 7 places over a ratio of 200

Five lie in the south band near the output FIFO macros, one inside the
south-west quadrant (233, the same place as on run 20) and one in the north
band. They were traced in the third session (below).

The three places at the output FIFO macros lie inside the outlines of
``u_out_fifo.g_macro[0]`` and ``g_macro[1]`` (``RM_IHPSG13_2P_512x32``),
12 to 50 um above their pin row; each marker is a pair of gates, with
Metal2 ratios of 30 to 81 and Metal3 ratios of 149 to 181. The place at
233.3 is inside the partition: the strict check on the partition's ECO GDS
alone (third session, about 25 minutes) fails with that one place, at the
same cell coordinates, inside ``u_bank0/u_counter/u_macro`` (the same macro
type). The strict check on the macro's GDS alone passes (0 places). So the
four are the macros' own input gates, reached by the route of the level
that holds them; the macro's LEF gives antenna gate areas, the flow's
antenna check and sign-off's pass them, and the strict deck counts no
protection inside the macro. Which of the macro's pins feeds each marked
gate was not traced. The other three are a scan flop's input in the
crossbar (``u_crossbar.back_data[199]``, 204.7), ``sg13g2_a22oi_1`` gates on
spine feedthrough nets near x = 1,196 um (200.5) and a gate
beside ``g_lane[7].u_window.shots[43]`` in the north band (200.2).

Fourth ECO round (third session)
--------------------------------

Round 3's worst path, read in an sta session on the recorded sign-off's
slow extraction, runs 57 cells from ``u_crossbar.hit_block`` (clock arrival
2.990 ns) to ``u_crossbar.g_bank[1].granted[0]`` (2.852 ns, one buffer
later already), with no gate over 0.22 ns and no wire that the buffer search
takes. The registers of bank 1 read, on that extraction:

.. list-table::
   :header-rows: 1

   * - register
     - setup at its D
     - worst setup of paths it launches
     - hold at the fast corner (func and shift, D and SCD)
   * - ``g_bank[1].granted[0]``
     - -0.021 ns
     - 3.20 ns
     - 0.23 ns
   * - ``g_bank[1].granted[1]``
     - +0.01 ns
     - 3.32 ns
     - 0.13 ns
   * - ``g_bank[1].granted[2]``, ``[3]``
     - +0.07, +0.08 ns
     - 3.23, 4.06 ns
     - 0.08, 0.09 ns
   * - ``bank_ready[1]``
     - +0.02 ns
     - 0.12 ns
     - 0.18 ns

``granted[0]`` and ``granted[1]`` of bank 1 have the launch slack and the
hold for one more ``sg13g2_buf_2``; ``granted[2]`` and ``[3]`` lack the
hold, and ``bank_ready[1]`` the launch slack. ``make top-eco`` now runs a
fourth round (variant ``eco``) after round 3 (variant ``eco3``): the two
registers (one clock net) one ``sg13g2_buf_2`` later, then the buffer
search over 60 um (nothing found) and upsizing (9 cells). Because the late
clock changes the database first, the upsizing ran; the session read
+0.019 ns after it (worst endpoint ``u_crossbar.bank_ready[1]``). 10 cells
added or resized, 20 nets routed again; detailed routing 356, 295, 295 and
0 violations by pass; no antenna violation; 7,042,556 um of wire. It ran at
8 threads from 11:19 to 11:32 on 2026-12-24, GDS included, by
``/var/cache``'s copy of the target's command lines on round 3's database
and its recorded extraction (the target's upstream steps would have built
rounds 1 to 3 again).

Recorded sign-off after four rounds: SIGNOFF PASS
-------------------------------------------------

The slack row was taken off the pending list after ``signoff run ...
--only parasitics,slack,electrical,antenna`` read +0.019 ns and asked for
its removal. ``signoff run signoff/mazaruni_rte.toml -j 12 --record`` then
ran in full from 11:52 to 12:20 on 2026-12-24 (DRC 1,659 s) and wrote the
top's figures to ``runs/signoff.csv``. Tool lines, shortened::

    PASS  lock, design, size, bench, structure, equiv, coverage, crossings,
          placement, gatesim (18 items), antenna, mutants, grid, parasitics,
          electrical (19), slack (39 of 39), power, corners, rtl, macros,
          ir, clocks (28), constrained, exceptions, sdc, routing, lvs (11),
          drc (3), levels, goals
    PASS  antenna      1 of 1 items passed
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the
              inputs of rte_quadrant
    PASS  lvs, drc     black boxes, not checked inside: rte_quadrant (passed
              in its own sign-off), RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note (drc): the kit's extra rules were not run
              (decks.extra_rules is false above 10,000 cells); density was
              not checked
    figures: cell_area_um2=9.0067e+05 wire_length_um=7.0425e+06
      power_mw=297.46 setup_slack_ns=0.019273 hold_slack_ns=0.030035
      timed_endpoints=33370
    SIGNOFF PASS mazaruni_rte: 30 passed; not applicable: frozen, rebuilt,
      faults, record

The worst setup path is ``u_crossbar.hit_block`` to
``u_crossbar.bank_ready[1]`` (+0.019 ns); hold is the output FIFO SRAM's
data input at the fast corner (+0.030 ns). In an sta session on this run's fast
extraction (func and shift alike), the two later registers' hold reads
+0.08 ns (``granted[1]``, its scan input; 0.13 before the round) and
+0.18 ns (``granted[0]``; 0.23 before).

On this database ``make scan-shift`` gave ``SHIFT PASS`` at both levels (42
chains at the top, the partition's ECO netlist in each quadrant), and the
four flat timing sessions (``make flat-timing
FLAT_OUT=build/flat-timing-run21e4``) gave::

    FLAT func slow setup_wns 0.019 tns 0.000 hold_wns 0.187 unconstrained 4 latest_clk_core_ns quadrant 3.417 top 3.265
    FLAT func slow PASS
    FLAT func fast setup_wns 2.505 tns 0.000 hold_wns 0.030 unconstrained 4 latest_clk_core_ns quadrant 1.483 top 1.396
    FLAT func fast PASS
    FLAT shift slow setup_wns 14.407 tns 0.000 hold_wns 0.187 unconstrained 8 latest_clk_core_ns quadrant 3.417 top 3.265
    FLAT shift slow PASS
    FLAT shift fast setup_wns 17.626 tns 0.000 hold_wns 0.030 unconstrained 8 latest_clk_core_ns quadrant 1.483 top 1.396
    FLAT shift fast PASS
    FLAT PASS

Flat setup and hold equal the top's sign-off figures.

.. image:: img/mazaruni_rte_routed_run21_eco4.png
   :width: 320

The strict antenna check of this GDS, ``scripts/strict_antenna.sh`` (12:05 to
12:50 on 2026-12-24) fails with the same 7 places and ratios as on round
3's GDS (the coordinates of the place at 233.3 are the partition's own,
since it lies inside the partition's cell). They stay open, as above.
