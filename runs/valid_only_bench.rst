Testbench for lanes that never wait
===================================

The runs of 2026-12-25 used the testbench of this record on the release 1.0
RTL (commit dd315f6) and on the RTL with per-bank lane queues (commit
f47ac50). The second was also run with ``signoff run --only
lock,design,bench,coverage,mutants`` at both levels.

Lanes of the testbench
----------------------

In the runs ``workload``, ``lane_overload``, ``stops``, ``restart``,
``resets`` and ``resets_rst_n`` the lanes never wait for ``tdc_ready``. At
the start of a pass the testbench deals out the hits of each sub-frame of
the case by time. In every ``clk_tdc`` cycle a lane offers the next hit with
probability p, drawn from its own xorshift generator seeded by ``+seed``.
Every lane ends each of the 8 shots of a sub-frame in the same cycle, with a
shot-end or end marker, or with its hit as a kind 1 word when one is drawn
in that cycle. A sub-frame lasts 97.5% of its hits divided by 8p cycles, so
the pool of hits never runs short, and a sub-frame in which a quadrant is
dark is offered at three quarters of p and lasts as long as a lit one. The
lanes stop with ``clk_tdc``.

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - use
   * - ``+lane_rate=P``
     - 0.78
     - probability that a lane offers a hit in a ``clk_tdc`` cycle
   * - ``+overload_rate=P``
     - 1.0 (0.95 before urgent lanes)
     - the same for sub-frames 2 to 5 of the run ``lane_overload``
   * - ``+seed=N``
     - 1
     - seed of the lane generators, printed at the start of each pass

A first version offered each lane's own words of the case at the rate p.
The lanes then drifted apart, because the case deals hits to lanes at
random: lane 3 reached the end of sub-frame 0 80 words ahead of lane 6. The
RTL then under development lost 6,199 words at 0.78, the first of them on
lanes 3 and 5 just after their end markers of sub-frame 0. The sensor ends its shots on all lanes together, as the
throughput model and ``scripts/lane_rate.sh`` do, so the testbench now deals
the hits out by time.

The testbench counts at the port what it offered, what was taken (offered
at an edge with ``tdc_ready`` high), what was dropped (offered with
``tdc_ready`` low) and what was presented during a lane port reset. It
records each word taken with the drop flag that the port rule gives it. A
cycle in which a lane holds back a word that is due, for ``tdc_ready`` or a
pause, counts as a wait cycle. The stream is judged against a copy of the
reference model inside the testbench, fed with exactly the words taken, so
that every word dropped must also be missing from the stream, and every
flagged word must set its lane's drop flag in the trailer of the sub-frame
it belongs to. Whenever a pass takes the case's own words unchanged, the
testbench also compares its model's stream with the case's file from
``model/rte_model.py``. The ten cases run that way agree, the 269
sub-frames of ``scan`` and a quadrant's cold restart in ``quad_reset``
included.

The cases ``workload`` and ``dark_zones`` supply the hits. Their warm-up
sub-frames of 8,600 hits last about 1,600 core cycles at 0.78, longer than
the filter pass of sub-frame 0, so the barrier holds no lane that cannot
wait. The sustained sub-frames of 17,000 hits carry about 16,570 when dealt
out, and the workload's window holds six sub-frames over 16,400 hits. In
``dark_zones`` quadrant q is dark in sub-frame 3 + q, where the run
``stops`` stops it while the lanes run on.

Release 1.0
-----------

The workload run fails on the release 1.0 RTL::

    pass workload: lanes never wait, each offers the next hit in a clk_tdc cycle with probability 0.780, seed 1, sub-frames of 1344 to 2656 clk_tdc cycles
    mismatch at 3183 ns: lane 4: word 18 dropped, tdc_ready low
    pass workload: lane words offered 116566, taken 114658, dropped 1908, lost in a lane port reset 0, flagged 1459 (0 more not judged), wait cycles 0
    pass workload: 1908 lane words not taken, the stream is judged against the model fed with the 114658 words taken
    FIGURE events_per_cycle 5.123
    FIGURE lane_words_dropped 1908
    FIGURE lane_wait_cycles 0
    BENCH FAIL

Apart from the dropped words the stream, ``LANE_DROPS`` (1,459) and
``LANE_ERRORS`` matched the model fed with the words taken, so the count is
that of the engine. Sign-off on a copy of commit dd315f6 with this bench
passed 12 of 16 bench items. ``workload``, ``stops``, ``resets`` and
``resets_rst_n`` failed on dropped words, and sign-off recorded no figure of
the failed workload run, so the three lane goals had none.

.. list-table::
   :header-rows: 1

   * - lanes offer, per ``clk_tdc`` cycle
     - words dropped, seed 1
     - words dropped, seed 2
     - events per core cycle taken, seed 1
   * - 0.66
     - 117
     - 137
     - 4.406
   * - 0.70
     - 309
     - 293
     - 4.659
   * - 0.75
     - 956
     - 910
     - 4.968
   * - 0.78
     - 1,908
     - 1,692
     - 5.123

A copy of the bench whose workload lanes wait for ``tdc_ready`` lost no word
on release 1.0, at 5.208 events per core cycle and 4,139 wait cycles. The
run ``lane_overload`` passed on release 1.0: 8,674 words dropped at 0.95,
6,151 flagged words and 5 end markers inferred, every one matched.

Per-bank lane queues
--------------------

Every run passes on commit f47ac50, at seed 1 unless the table says
otherwise. Times are the wall time of each run in the top's sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - result
     - time
   * - ``workload``
     - p 0.78, never wait
     - 5.208 events per core cycle, 0 words dropped, 0 wait cycles (seeds 2
       and 3: 5.184 and 5.199, no word dropped)
     - 0.9 s
   * - ``lane_overload``
     - p 0.78, 0.95 in sub-frames 2 to 5
     - 126 words dropped, 41 flagged words in 4 trailers, ``LANE_DROPS`` 41,
       6.327 events per core cycle taken in sub-frames 2 to 5 (seeds 2 and 3:
       153 and 149 dropped)
     - 0.9 s
   * - ``lane_bound``
     - wait up to the held sub-frame
     - 33 words per lane at each of two holds, 7 dropped past the second,
       drop flags 0xB6 in that trailer and ``LANE_DROPS`` 5. Quadrant 0
       stops while the lanes are held.
     - 0.9 s
   * - ``stops``
     - p 0.78, never wait
     - each quadrant stopped in its dark sub-frame and back after 4 cycles,
       ``clk_tdc`` after 1, ``clk_out`` after 7, no word dropped
     - 1.1 s
   * - ``resets``
     - p 0.78, never wait
     - 47 words presented during ``rst_tdc_n`` and not taken,
       ``tdc_ready`` back at the third edge and ``out_valid`` at the sixth.
       Quadrant 0 is reset while stopped and stops again.
     - 2.0 s
   * - ``resets_rst_n``
     - p 0.78, never wait, and evenly paced at 35% in case ``quad_reset``
     - quadrant 2 lost sub-frames 2 and 3 before ``rst_n`` and quadrant 3
       sub-frame 5 after it. With tracked pixels, quadrant 1 lost sub-frames
       2 and 3.
     - 2.1 s
   * - ``restart``, by ``scripts/restart_netlist.py --rtl``
     - p 0.78, never wait
     - ``RESTART PASS``, twelve rows with none lost or duplicated,
       ``restart_cycles_max`` 7
     - 4 s

At p 0.80 and 0.82 the workload run drops no word (5.341 and 5.479 events
per core cycle), and at 0.85 it drops 191. The runs with lanes that wait
(``acquire``, ``backpressure``, ``registers``, ``lane_errors``, ``scan``)
are unchanged apart from the passing part, which moved from the workload
run to ``backpressure``. It now measures a probe lane from its 40th word of
the sub-frame instead of its 17th, because a lane takes 33 words while the
barrier holds it, and gives 0.833 words per core cycle for all 64 pairs.

The bench has eleven runs, 24.3 s of simulation together at the top
against the 40 s of the design description.

Mutants and coverage
--------------------

Both levels pass ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` on commit f47ac50 with this bench (``-j 4``, 10 min at the top
and 5.5 min for the partition)::

    PASS  mutants      2 of 2 items passed, 615 s
            note: survivor 15 (all): rtl/rte_reset_sync.sv:22: g_stage[0].u_stage.u_quad_rst_sync.test_mode stuck at 1 ...
            note: survivor 26 (all): rtl/rte_clock_gate.sv:8: g_stage[0].u_stage.u_quad_rst_sync.test_mode inverted at pin SCE of u_quad_sw.u_stop_gate.u_cell
    figures: bench_events_per_cycle=5.208 bench_lane_words_dropped=0 bench_lane_wait_cycles=0 bench_overload_words_dropped=126 bench_saturated_bank_rate=0.869 bench_restart_cycles_max=7

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all modules
     - mutants, control logic
     - simulation of the eleven runs
   * - top
     - 99.34% (1,206 of 1,214)
     - 97.72% (471 of 482)
     - 28 of 30
     - 20 of 20
     - 24.3 s
   * - partition
     - 98.54% (538 of 546)
     - 95.63% (219 of 229)
     - 27 of 30
     - 19 of 20
     - 21.3 s

The first mutant run at the top left ``~head_kind[1]`` held at 1 in the
quadrant wake term of lane 4's window (``rtl/rte_lane_window.sv``). A marker
at that lane's head then counts as a hit for bank 0, so quadrant 0 cannot
stop while it waits. Case ``lane_bound`` now has quadrant 0 dark and opens
every sub-frame with an empty shot, so at a held barrier every head holds a
shot-end marker while quadrant 0 has no work, and the run requires quadrant
0 to stop there. With the mutant applied by hand to a copy of the RTL, the
run fails with ``quadrant 0 still running 64 cycles after its stop
request``, and the sign-off run catches it.

The two survivors at the top are the test-mode inputs of a reset
synchronizer and of a stop gate, which the bench drives only in its scan
run. The first releases the output FIFO's read side two ``clk_out`` edges
early after ``rst_n``, long before any word reaches it, and the second keeps
a stopped quadrant's clock running, which changes timing only. The four
survivors of the partition are those of release 1.0 (run record Testbench
bring-up and mutants), whose RTL is unchanged. Bank 1's marker that ignores
the retired flag cannot show, because the barrier admits the next marker
only after the pass that takes the retired one has started.

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - seen
   * - words dropped in ``workload``
     - release 1.0
     - ``1908 of 116566 lane words offered were not taken``, ``BENCH FAIL``
   * - wait cycles in ``workload``
     - a copy of the bench whose lanes wait for ``tdc_ready``, release 1.0
     - ``lanes held words back in 4139 clk_tdc cycles``, ``BENCH FAIL``
   * - the bench's model against the case file
     - a copy of case ``lane_errors`` with one trailer bit changed
       (``+cases=``)
     - ``the bench's model gives 8000800230000080 as word 4, the case file
       800080023000008f``
   * - drop flags and ``LANE_DROPS`` in ``lane_overload``
     - a copy of release 1.0 whose lane port never sets the drop flag
     - every trailer's drop flags differ, ``LANE_DROPS 0, expected 6151
       flagged words``
   * - loss reached in ``lane_overload``
     - ``+lane_rate=0.5 +overload_rate=0.5`` on release 1.0
     - ``no word dropped at 0.500 words per clk_tdc cycle and lane, so no
       loss was counted``
   * - a quadrant stopped in its dark sub-frame stays stopped
     - a copy of release 1.0 whose stop controller raises ``quad_running``
       while the gate is closed
     - ``quadrant 0 running for 149 cycles of its dark sub-frame 3``
   * - quadrant 0 stops at a held barrier
     - the survivor above on a copy of commit f47ac50
     - ``quadrant 0 still running 64 cycles after its stop request``

Urgent lanes
------------

With the lanes' urgent flags (commit 64972ce), ``lane_overload`` at 0.95
in sub-frames 2 to 5 dropped no word at seed 1, so that run no longer
showed the drop flags, and 0.97 dropped 100. Its default is now the peak
rate of 1 word per ``clk_tdc`` cycle. Sign-off's function checks on that
commit (``--only lock,design,bench,coverage,mutants``, 2026-12-27) passed
at both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - top
     - quadrant
   * - bench items
     - 16 of 16
     - 14 of 14
   * - ``workload``, events per core cycle, words dropped, wait cycles
     - 5.208, 0, 0
     - 5.208, 0, 0
   * - ``lane_overload``, words dropped
     - 1,114 (432 flagged words in 4 trailers)
     - 1,114
   * - lines, branches
     - 99.35%, 97.75%
     - 98.54%, 95.63%
   * - mutants caught
     - 28 of 30 (control 100%)
     - 27 of 30 (control 19 of 20)

The partition's run renewed its rows of ``signoff.csv`` (``--record``);
only ``bench_overload_words_dropped`` changed, from 126 to 1,114.

What was not run or checked
---------------------------

* The restart run on netlists, since no netlist of commit f47ac50 exists.
  Its traffic changed: the quadrant stops now fall in dark sub-frames of
  ``dark_zones`` and the resets in its sub-frame 2, all with lanes that never
  wait, and a lane word presented during ``rst_tdc_n`` is listed as dropped.
* Gate-level simulation of the bench (sign-off's ``gatesim``).
* Whether a word presented after the release of ``rst_tdc_n`` and before
  ``tdc_ready`` rises sets the drop flag. Neither manual says, so the bench
  does not judge the drop flag of the next word taken on each lane (8 words
  in ``resets``) and accepts ``LANE_DROPS`` anywhere in that range.
* A stop requested in a lit sub-frame is run only once, in ``stops``, where
  quadrant 3's request is held from its dark sub-frame into the next. The
  quadrant ran in 935 of those core cycles and no word was lost.
