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
22:27 to 22:42) and with the partition's ``--release`` run.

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

At the commit that first carried this record (02:50 on 2026-12-25) the
top's antenna round was done and its last round and sign-off were running;
the stage table above ends where the run stood then.
