The project's own checks on bad inputs
======================================

Each of the project's own checks was run once on a deliberately bad input,
on 2026-12-22, to show that it fails.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - ``scripts/check_floorplan.tcl``
     - the placed quadrant with bank 0's counter macro turned to R0
     - ``FAIL orientation u_bank0/u_counter/u_macro: R0, wanted MX``,
       ``FAIL back_to_back: counter macros 226.80 um apart``, exit 1
   * - ``scripts/four_state_reset.sh``
     - a copy of the register file without the reset of ``s_axi_bvalid``
     - ``unknown s_axi_bvalid = x at 7.266 ns``, ``FOUR-STATE FAIL``, exit 1
   * - ``scripts/event_latency.sh``
     - a limit of 5 core cycles in place of 16
     - ``latency over the limit``, ``LATENCY FAIL``, exit 1
   * - ``model/test_model.py``
     - deliberately broken copies of the model, one for each test
     - each test failed on its copy

Flat timing
-----------

``scripts/flat_timing.tcl`` (``make flat-timing``) was shown failing before
any top was routed (its first run on a routed top is in ``top_run19.rst``).
It was run with the quadrant's sign-off netlist and SPEF and, in
place of the top's ``layout/final.v``, the top's synthesized netlist, once
without a SPEF and once with a test SPEF of lumped wires written for that
netlist in a scratch folder. Each bad input below made it fail.

.. list-table::
   :header-rows: 1

   * - bad input
     - outcome
   * - the top without a SPEF
     - ``FLAT func slow problem: missing top SPEF .../parasitics/slow_1p08V_125C.spef``,
       ``42857 drivers in the top have no parasitics``, ``FLAT func slow FAIL, 5 problems``, exit 1
   * - ``QUAD_OUT`` naming a folder that does not exist
     - ``FLAT func slow problem: missing quadrant netlist .../layout/final.v`` in each of the
       four sessions, then ``FLAT FAIL``, make exit 2
   * - the quadrant's SPEF with 34 of its 34,800 nets removed
     - ``136 drivers in the quadrant have no parasitics``, ``FLAT func slow FAIL``, exit 1
   * - the top's test SPEF given as the quadrant's
     - ``755224 warnings while reading the SPEF``, ``FLAT func slow FAIL``, exit 1
   * - a top SPEF written for an older synthesis of the top
     - ``356183 warnings while reading the SPEF``, ``42187 drivers have partial parasitics``,
       ``FLAT shift slow FAIL``, exit 1
   * - a clock latency limit of 1.0 ns in a copy of the top's limits
     - ``quadrant clk_core latency 26.856 ns against the limit of 1.0 ns: over``,
       ``FLAT func slow FAIL``, exit 1

With a stand-in top, the slack and the clock arrivals are not meaningful,
because its clock and reset nets have no buffers. Every run also failed on
negative slack, and no run has yet printed ``FLAT PASS``.

Scan shift through the hierarchy
--------------------------------

``scripts/scan_shift_check.py`` with ``--block`` (the partition's netlist
simulated in each quadrant) was run on 2026-12-23 on scratch copies of run
17's top netlist and the quadrant's ECO netlist. Each bad input failed:

.. list-table::
   :header-rows: 1

   * - bad input
     - outcome
   * - run 17's top netlist as written, where 16 scan output nets kept the
       port's name
     - ``chain 26: net scan_out[26] has 2 drivers (assign from
       spine_feed_2206_net, sg13g2_buf_1 output4714)`` and the same for
       chains 27 to 41, ``SHIFT FAIL``, exit 1
   * - a quadrant netlist with one scan flop's SCD moved to a flop of the
       next chain
     - ``chain 14: reaches input scan_in[15] after 311 flops``, ``flop
       u_quad_nw/u_bank0/w_counts[7]$_DFF_PN0_ is on a chain twice``,
       ``SHIFT FAIL``, exit 1
   * - the same flop with its SCE tied low, which only the simulation sees
     - 442 mismatches on chains 14, 22, 30 and 38, ``SHIFT FAIL``, exit 1
   * - the feed buffers' inputs put back on the port
     - ``loop through net scan_out[26] after 0 flops``, ``SHIFT FAIL``,
       exit 1
   * - no block netlist at the given path
     - ``no block netlist ...``, exit 1

With the 16 nets renamed in a scratch copy of run 17's netlist, all 42
chains traced and shifted (``SHIFT PASS``), and the check passed on run
19's base netlist without any edit (see ``top_run19.rst``).

Checks added on 2026-12-24
--------------------------

Each was run once on a bad input in the session that added it.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - ``scripts/stage.py`` (``tests/stage``)
     - eight broken copies of the script (hash of the length only, folder
       names only, environment left out of the key, stale stamp kept on
       failure, cache ignoring size and date, missing input hashed as a
       word, untouched outputs accepted, no warning for an input edited
       during the run), and one with the SPEF date line hashed
     - every copy failed at least one test
   * - ``scripts/late_clock_select.py`` (``tests/late_clock``)
     - two broken copies of the script: refusal not passed back to the
       registers that need a refused one; exit status 0 when registers miss
       setup and none can move
     - the first never settles and its test times out at 60 s
       (``test_refusal_passes_back_along_the_chain``); the second fails
       ``test_register_without_hold_margin_stops_the_round`` and
       ``test_launch_to_a_port_refuses_the_register``
   * - ``scripts/strict_antenna.sh``
     - the report of run 21's fourth round, read again
       (``STRICT_REPORT``)
     - ``7 places over a ratio of 200, 2 over 220``, exit 1 (at the old
       bar of 220)
   * - ``scripts/strict_antenna.sh``, bar of 200
     - ``tests/cases/strict_antenna/over_200.lyrdb`` (places at 200.5 and
       150.0), read with ``STRICT_REPORT``; ``at_200.lyrdb`` (200.0 and
       199.9) as the passing case
     - ``strict antenna: 1 places over a ratio of 200``, exit 1; ``0
       places``, exit 0 (2026-12-26)
   * - ``scripts/flat_timing.tcl``, unconstrained endpoints
     - ``FLAT_ALLOW_UNCONSTRAINED=0``, which excuses none, on the
       partition's sign-off netlist and the synthesized top
     - ``problem: unconstrained endpoint g_stop[0].u_stop...``, ``FLAT func
       slow FAIL``; eight such problems in shift (2026-12-26,
       ``check_bars.rst``)
   * - ``scripts/write_views.py`` (abstract antenna check)
     - the abstract without the values of ``ev_data[5]`` and the diffusion
       of ``res_data[0]``; a SPEF older than the database
     - ``ANTENNA FAIL``, exit 1; ``older than`` the database, exit 1
   * - ``scripts/reset_timing.py``
     - a reset port and a synchronizer that do not exist; ``scan_en`` as a
       reset; a SPEF without the synchronizer's output net
     - ``reset port rst_spare_n not found``, ``RESET TIMING FAIL``, exit 1;
       ``no timed pin in its fan-out``; ``1 drivers on the reset nets have no
       parasitics``
   * - ``scripts/restart_netlist.py``
     - a stream word dropped by the testbench (``+restart_drop_word``); a
       top netlist with ``ev_valid[0]`` of ``u_quad_se`` tied low
     - ``RESTART FAIL`` with lost 1 and model "differs"; no record,
       ``RESTART FAIL``
   * - ``scripts/clock_figures.tcl``, ``clock_tree_report.tcl``,
       ``top_clock_report.tcl``
     - a SPEF of another database, a missing SPEF, an SDC without derate, no
       database; run 21's fourth round (block-wide skew 1.202 ns)
     - ``CLOCK FAIL`` with the count of SPEF warnings, ``cannot read``,
       ``sets no late derate``, exit 1; ``block-wide skew ... FAIL``
   * - ``scripts/handoff.py``
     - a missing SPEF, a report that says OPEN, a variant that sign-off did
       not judge, a changed SDC, the synthesized netlist for the final one
     - ``HANDOFF FAIL`` naming the file, nothing copied, exit 1
   * - test ``lane_bound``
     - one drop fewer expected; an eleventh real word in place of the junk
       words
     - ``7 words dropped, expected 6``, ``BENCH FAIL``; ``dropped, tdc_ready
       low`` on every lane, ``BENCH FAIL``
   * - ``scripts/handoff_sdc.py check`` (``tests/handoff_sdc``), on
       2026-12-25
     - a copy of the partition's written func SDC that gives ``ev_valid``
       and ``ev_data`` the clock pin of ``u_bank1/counter_write$_DFF_PN0_``
       at the fast corner; the same copy with the slow corner's register at
       every port of the fast corner; in the tests, a small netlist's SDC
       with another register, a changed delay, the helper left in, no file
     - ``96 of 493 figures differ`` (0.138 ns at ``ev_data[0]``), ``SDC
       CHECK FAIL``, exit 1; ``487 of 493 figures differ`` by up to
       0.0031 ns, exit 1; every test saw its failure
   * - ``scripts/lane_rate.sh`` (``make lane-rate``), on 2026-12-25
     - release 1.0's RTL (commit dd315f6) with the script and its testbench
       copied in, at 0.75 word per ``clk_tdc`` cycle over 10^7 lane words
     - ``offered 10020199 words, taken 9939944, dropped 80255``, ``LANE RATE
       FAIL: words dropped``, exit 1
   * - testbench runs ``workload``, ``lane_overload`` and the lane counts,
       on 2026-12-25
     - release 1.0's RTL; a copy of the testbench whose lanes wait; an
       expect file with one bit changed; a lane port that never sets the
       drop flag; ``lane_overload`` at 0.5; a stop controller that raises
       ``quad_running`` while stopped
     - 1,908 words dropped, ``BENCH FAIL``; 4,139 wait cycles, fail; the
       changed word reported; ``LANE_DROPS 0, expected 6151``; ``no word
       dropped``, fail; fail
   * - ``scripts/lane_rate.sh`` (``make lane-rate``), runs with seeds and
       shot ends, on 2026-12-27
     - the RTL of commit 99caf3f, in which each bank grants the lanes in
       turn, with the new script copied in, and the runs of ``make
       lane-rate``: 750, 800, 750:253:341, 750:447:341, 750:546:341
     - 0, 0, 1, 6 and 1 words dropped, ``LANE RATE FAIL: words dropped``,
       exit 1
   * - ``model/test_throughput.py``, urgent lanes, on 2026-12-27
     - a copy of the model whose banks ignore the urgent flags
     - ``test_urgent_lanes_keep_a_burst`` fails (``assert 4 == 0``)
   * - ``flow/rte_quadrant/eco.tcl``, list of late-clock registers from a
       file, on 2026-12-27
     - the file-reading lines run in tclsh with stubbed commands, on an
       empty file
     - ``ECO_LATE_CLOCK_FILE ... lists no register``, exit 1
   * - ``model/test_throughput.py`` (parity rule), on 2026-12-25
     - a copy of the model whose marker goes with a hit of the sub-frame
       still queued; a copy that grants while the block flag is set
     - both fail the test; removing the gate at lead 2 is not caught, since
       these runs never reach it
   * - test ``scan``, odd pixels 17 to 31 that keep their echo, on
       2026-12-28
     - a copy of the RTL whose tracked map is written when stage 2 holds no
       pixel (``rtl/rte_filter.sv``), run with ``signoff run --only bench``
       (run record Tracked map of the odd bank)
     - ``91 mismatches in test scan``, ``BENCH FAIL``; the case as it was
       passed with the same copy
