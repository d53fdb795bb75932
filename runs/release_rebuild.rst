Clean rebuild for release 1.0, with the late-clock rule
========================================================

Session of 2026-12-24 and 25. A fresh checkout of commit f049436 with an
empty ``build/`` (a link to an empty folder on a newly set-up machine) ran::

    make -j3 signoff NUM_CORES=6

from 21:53 on 2026-12-24. Every flow stage ran, none was skipped or
adopted. The flows ran at their pinned thread counts (8, and 4 for the
partition's antenna round); the sign-off runs at 6. The commit is the first
in which the top's timing rounds two to four choose their late-clocked
registers by the rule of ``scripts/late_clock_select.py`` instead of name
lists, so this run is also the first of the rule through ``make top-eco``.
The RTL is that of commit 4f42b80.

Stage times
-----------

From ``build/stamps/times.csv`` of this run (wall-clock seconds, at the
thread count given). The machine was shared at times with CI (``.ci/run``,
22:27 to 22:42), with the ``--release`` runs and with the strict antenna
checks, so the times are not a benchmark of the flow.
``runs/stage_times.csv`` was written again from this run's step logs
(``scripts/stage_times.py``).

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - seconds
     - finished (UTC)
   * - ``quad-synth``
     - 8
     - 32
     - 12-24 21:54
   * - ``quad-floorplan``
     - 8
     - 39
     - 12-24 21:54
   * - ``quad-place``
     - 8
     - 284
     - 12-24 21:59
   * - ``quad-cts``
     - 8
     - 106
     - 12-24 22:01
   * - ``quad-route``
     - 8
     - 1,047
     - 12-24 22:18
   * - ``quad-final``
     - 8
     - 166
     - 12-24 22:21
   * - ``quad-eco-spef``
     - 1
     - 69
     - 12-24 22:22
   * - ``quad-eco``
     - 8
     - 620
     - 12-24 22:33
   * - ``quad-views-flow``
     - 4
     - 74
     - 12-24 22:34
   * - ``top-synth``
     - 8
     - 39
     - 12-24 22:35
   * - ``top-floorplan``
     - 8
     - 66
     - 12-24 22:36
   * - ``quad-antenna``
     - 4
     - 559
     - 12-24 22:42
   * - ``quad-views-spef``
     - 1
     - 56
     - 12-24 22:43
   * - ``top-place``
     - 8
     - 449
     - 12-24 22:43
   * - ``quad-views``
     - 3
     - 45
     - 12-24 22:44
   * - ``top-cts``
     - 8
     - 517
     - 12-24 22:52
   * - ``signoff-quad``
     - 6
     - 2,420
     - 12-24 23:24
   * - ``top-route``
     - 8
     - 4,439
     - 12-25 00:06
   * - ``top-final``
     - 8
     - 369
     - 12-25 00:12
   * - ``top-base-spef``
     - 1
     - 344
     - 12-25 00:18
   * - ``top-eco1``
     - 8
     - 1,901
     - 12-25 00:49
   * - ``top-eco1-spef``
     - 1
     - 340
     - 12-25 00:55
   * - ``top-eco2``
     - 8
     - 1,117
     - 12-25 01:14
   * - ``top-eco2-spef``
     - 1
     - 292
     - 12-25 01:19
   * - ``top-eco3``
     - 8
     - 980
     - 12-25 01:35
   * - ``top-eco3-spef``
     - 1
     - 353
     - 12-25 01:41
   * - ``top-eco4``
     - 8
     - 209
     - 12-25 01:44
   * - ``top-antenna``
     - 8
     - 1,874
     - 12-25 02:16
   * - ``top-antenna-spef``
     - 1
     - 328
     - 12-25 02:21
   * - ``top-skew``
     - 8
     - 1,354
     - 12-25 02:44
   * - ``signoff-top``
     - 6
     - 1,846
     - 12-25 03:15

Partition
---------

``make signoff-quad`` (``signoff run signoff/rte_quadrant.toml -j 6``,
22:44 to 23:24)::

    SIGNOFF PASS rte_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its 16 figures in ``runs/signoff.csv`` (recorded on 2026-12-24 from the
databases that the stamps adopted) are equal to this run's, to the last
digit that the file keeps; the ``record`` check passed. Setup +0.080 ns,
hold +0.052 ns, 59.96 mW, IR drop 0.151% (VSS), the same as before.
``signoff run signoff/rte_quadrant.toml --release -j 4`` on the same
database (own ``--out``, 00:58 to 01:25)::

    SIGNOFF PASS rte_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make strict-antenna`` on the partition's GDS first stopped with exit
status 2: klayout saved its report relative to the GDS's folder, because
the script passed the relative work folder of the make target. The script
now makes the folder absolute (commit 3b6f85f); run again (23:57 to 00:08)::

    strict antenna: 0 places over a ratio of 200, 0 over 220

Top: late-clock rounds by rule
------------------------------

Each round runs ``scripts/late_clock_select.py`` on sign-off's netlist and
extraction of the round before (four ``sta`` sessions, func and shift at
the slow and fast corners), then the ECO flow with one ``sg13g2_buf_2`` in
the leaf clock net of each chosen register, then upsizing. The rule: a
register is chosen when it misses setup at the slow corner in either mode,
keeps 0.10 ns of hold at both corners in both modes, and every path that it
launches keeps 0.20 ns of setup or ends at a register that moves with it.

.. list-table::
   :header-rows: 1

   * - round
     - worst register setup before it (sign-off extraction, slow, func)
     - below 0 at sign-off
     - chosen
     - kept back
   * - 2 (from round 1)
     - -0.518 ns, ``u_barrier.waiting[3]``
     - 226
     - 222 (187 window registers of the lanes, 26 of the crossbar, 7 of
       the barrier, 2 more)
     - 3 for launch margin, 1 for hold margin
   * - 3 (from round 2)
     - -0.060 ns, ``u_crossbar.bank_ready[0]``
     - 5
     - 5: ``u_crossbar.bank_ready[7]``, ``g_bank[1].granted[0]``,
       ``u_barrier.open_slot[0]``, ``waiting[3]`` and ``waiting[2]``;
       ``waiting[2]`` meets setup and moves because ``bank_ready[7]``
       launches a path to it with 0.187 ns
     - 1 for launch margin
   * - 4 (from round 3)
     - +0.004 ns, ``u_crossbar.bank_ready[1]``
     - 0
     - none: the database passes on unchanged
     -

Worst hold before each round, at the fast corner: +0.046 ns
(``g_lane[2].u_window.shots[37]``, a register that no round moved). The
choices of rounds 2 and 3 are the same as those of the trial of the
rule on the earlier build (2026-12-24), so the rule repeats on a rebuilt
database.

Top: antenna round, last round and sign-off
-------------------------------------------

The antenna round (``make top-antenna``, 8 threads) and the last round
(``make top-skew``: the clk_cfg tap two ``sg13g2_dlygate4sd1_1`` and an
``sg13g2_buf_2`` later, then upsizing) ran as committed. Global route of the
base had no overflow after 6 extra iterations (``Total ... 0 / 0 / 0``);
detailed routing ended with 0 violations. ``make signoff-top``
(``signoff run signoff/mazaruni_rte.toml -j 6``, 02:44 to 03:16)::

    figures: bench_events_per_cycle=5.386 bench_saturated_bank_rate=0.864 bench_restart_cycles_max=7
      synth_cells=42179 die_area_um2=1.2505e+07 core_area_um2=1.2204e+07 cell_area_um2=9.0579e+05
      wire_length_um=7.0522e+06 power_mw=297.64 period_ns=8.333 setup_slack_ns=0.002876
      hold_slack_ns=0.023321 timed_endpoints=33370 exceptions=24 excepted_endpoints=8220
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mazaruni_rte: 31 passed; not applicable: frozen, rebuilt, faults

IR drop: VDD 0.272% (3.26 mV), VSS 0.200% (2.40 mV). The ``record`` check
compares with ``runs/signoff.csv``, whose top figures were recorded on the
earlier build with the name lists; all 18 lie within 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier build, name lists (recorded 2026-12-24)
     - clean rebuild, rule
   * - setup, hold at sign-off
     - +0.020 ns, +0.023 ns
     - +0.003 ns, +0.023 ns
   * - late-clocked registers (rounds 2 to 4)
     - 112
     - 223, 4 of them moved in both rounds 2 and 3
   * - cell area, wire length
     - 905,683 um2, 7,050,700 um
     - 905,794 um2, 7,052,246 um
   * - power at the workload, typical
     - 297.48 mW
     - 297.64 mW
   * - IR drop VDD, VSS
     - 0.272%, 0.200%
     - 0.272%, 0.200%
   * - strict antenna, places over 200
     - 2 (200.5, 200.2)
     - 2 (200.5, 200.2)

The worst setup path is still ``u_crossbar.hit_block`` to
``u_crossbar.bank_ready[1]`` (+0.003 ns). The rule moves more registers
than the name lists did and ends 17 ps lower: it stops at the first round
with no register below 0, where the name lists had pushed the allocation
loop one buffer further.

``make strict-antenna`` on the top's GDS (02:45 to 03:31)::

       1196.0     435.2  ratio   200.5  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
       1102.9    3410.0  ratio   200.2  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    strict antenna: 2 places over a ratio of 200, 0 over 220

The rest of ``make signoff``
----------------------------

``make top-views scan-shift flat-timing clock-figures reset-timing
restart-netlist``, run by ``make signoff`` after the two sign-off runs:

* ``SHIFT PASS`` at both levels (the partition's 8 chains; the top's 42
  chains with the partition's netlist in each quadrant).
* ``make flat-timing``::

    FLAT func slow setup_wns 0.003 tns 0.000 hold_wns 0.132 unconstrained 4 latest_clk_core_ns quadrant 3.418 top 3.283
    FLAT func fast setup_wns 2.496 tns 0.000 hold_wns 0.023 unconstrained 4 latest_clk_core_ns quadrant 1.483 top 1.401
    FLAT shift slow setup_wns 14.407 tns 0.000 hold_wns 0.132 unconstrained 8 latest_clk_core_ns quadrant 3.418 top 3.283
    FLAT shift fast setup_wns 17.626 tns 0.000 hold_wns 0.023 unconstrained 8 latest_clk_core_ns quadrant 1.483 top 1.401
    FLAT PASS

  Flat setup and hold equal the top's sign-off figures (+0.003 ns,
  +0.023 ns), so the partition's views give the quadrant boundary the slack
  that the netlists give.

* ``make clock-figures`` (sign-off's slow extraction, OCV)::

    u_quad_ne pin arrival                         1.311 ns  limit 2.20  pass
    u_quad_se pin arrival                         1.279 ns  limit 2.20  pass
    top clk_cfg            100 sinks  2.749 to 2.760 ns
    CLOCK quadrant latest 2.111 ns skew 0.307 ns sinks 4958
    CLOCK slow partition_latest 3.418 block_skew 0.675 core_only_skew 0.675 clk_tdc 1.350/0.171 clk_out 0.977/0.125
    CLOCK PASS

  Against the earlier build: clk_tdc's latest arrival 1.350 ns (1.346),
  the clk_cfg registers 2.749 to 2.760 ns (2.751 to 2.762); every other
  figure is unchanged.
* ``make reset-timing``: ``RESET TIMING PASS``, 80 rows. Smallest recovery
  margin +0.804 ns (``u_rst_core`` from ``rst_n``, slow, top and flat; it
  was +0.778 ns on the earlier build), smallest removal margin +0.299 ns
  (the quadrant's ``u_result_port/done_sf[9]``, fast). The table is in
  ``runs/restart.rst``.
* ``make restart-netlist`` (Verilator, zero delay, the top's final netlist
  with the partition's in every quadrant)::

    domain         event       stop ns   restart ns cycles    sent received    hits   taken dropped lost  dup  model
    clk_core_q0    stop      64101.571    65842.009      4   34954       16   34800   34800       0    0    0  match
    clk_core_q1    stop     162951.145   164685.984      4   34954       16   34800   34800       0    0    0  match
    clk_core_q2    stop     261817.387   263556.559      4   34954       16   34800   34800       0    0    0  match
    clk_core_q3    stop     360633.625   362371.197      4   34954       16   34800   34800       0    0    0  match
    clk_tdc        stop     453067.930   453572.930      1   34954       16   34800   34800       0    0    0  match
    clk_out        stop     565946.799   587214.529      7   34954       16   34800   34800       0    0    0  match
    rst_quad_n[0]  reset    634440.944   634607.624      4   25582       72   25284   25111     173    0    0  match
    rst_quad_n[1]  reset    743849.696   744016.376      4   25582       80   25284   25150     134    0    0  match
    rst_quad_n[2]  reset    853250.114   853416.794      5   25582       79   25284   25148     136    0    0  match
    rst_quad_n[3]  reset    962642.198   962808.878      6   25582       74   25284   25127     157    0    0  match
    rst_tdc_n      reset   1048885.430  1048925.430      3   25582       90   25284   25284       0    0    0  match
    rst_out_n      reset   1220182.842  1220262.846      6   25582       90   25284   25284       0    0    0  match
    restart_cycles_max 7
    RESTART PASS

  The stop and restart times of all twelve rows equal those of the run on
  the earlier build's final netlists (``runs/restart.rst``) to the 0.1 ns
  kept there.
* ``make handoff`` after it: ``HANDOFF PASS: 23 files in build/handoff``.

Release bars
------------

``signoff run signoff/rte_quadrant.toml --release -j 4`` passed (above).
``signoff run signoff/mazaruni_rte.toml --release -j 6`` (own ``--out``)
first started at 02:46 beside ``make signoff-top`` and was stopped at 03:07,
when the two runs' LVS and DRC left under 2 GB of free memory; it started
again at 03:16 and ended at 03:46::

    SIGNOFF PASS mazaruni_rte: 31 passed; not applicable: frozen, rebuilt, faults

Both levels therefore pass the release bars on the rebuilt databases.

Not checked
-----------

* The fast and typical corners of the clock figures.
* The top's figures were not recorded again into ``runs/signoff.csv``; the
  ``record`` check passed against the earlier build's figures.

.. image:: img/mazaruni_rte_routed_release.png
   :width: 320
