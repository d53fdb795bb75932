Top run 20: rebuilt machine, sign-off's RC in the flow, and a plain-routing ECO
==============================================================================

The build folder was lost before 2026-12-23's fourth session. The partition
was rebuilt first (``make NUM_CORES=8 quad-views``, 35 minutes, see
``quad_signoff.rst``), and run 20 took the top from synthesis to GDS at 8
threads with the flow of commit 82e3629:

* every stage estimates wires with the platform's RC scaled to sign-off's
  maximum RC at the slow corner and minimum at the fast one
  (``LAYER_PARASITICS_FILE``), as the partition does;
* setup margin 0.1 ns, slew and capacitance margins 30%;
* at most three antenna rounds after detailed routing.

The RTL is that of commit 4f42b80.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 19 (nominal RC)
     - run 20 (sign-off's RC)
   * - placed WNS
     - -0.27 ns
     - -0.03 ns (global placement 3 min, resize 1.5 min, detailed placement
       with repair 2 min)
   * - tree WNS, hold
     - -0.13 ns, +0.05 ns
     - -0.39 ns, +0.05 ns (7 min; 486 hold buffers)
   * - global route
     - 5 extra iterations, 8,014,838 um, no overflow
     - 4 extra iterations, 7,969,118 um, no overflow; 191 diodes and 11
       jumpers before detailed routing (13 min)
   * - WNS after the flow's repair at global route
     - -0.072 ns
     - -0.56 ns, TNS -55.9 ns
   * - router violations by pass
     - 41,419; 21,410; 18,874; 1,066; 15; 0
     - 39,644; ...; 866 after the third pass; 0
   * - antenna rounds after routing
     - five (216, 29, 6, 1, 1 nets)
     - three (290, 39, 11 nets; 354, 40, 12 diodes); 5 nets left
   * - detailed routing time
     - 2 h 15 min
     - 55 min
   * - flow's final report (its own extraction)
     -
     - WNS -0.58 ns, TNS -82.0 ns; no slew or capacitance miss

The flow's loop ran its three antenna rounds, each followed by a detailed
routing pass, and ended with 5 nets over the ratio; ``check_antennas`` on
``5_2_route.odb`` returns 5 in a session of its own. (An earlier reading of
the log took the last round for the first and said that the loop had stopped
early; the log of ``5_2_route`` shows the three rounds.)

Clock trees after the tree step (``make top-clock-report``, slow corner with
5% derate, placement parasitics)::

    top registers and macros: 3972 sinks, 2.986 to 3.424 ns, spread 0.438 ns
    u_quad_ne pin arrival                         1.407 ns  limit 2.20  pass
    u_quad_ne latest sink after its pin           1.893 ns  limit 2.50  pass
    u_quad_ne skew                                0.279 ns  limit 0.60  pass
    block-wide latest arrival                     3.424 ns  limit 5.10  pass
    block-wide skew                               0.438 ns  limit 0.80  pass
    clk_tdc latest arrival                        1.343 ns  limit 2.70  pass
    clk_tdc skew                                  0.146 ns  limit 0.50  pass
    clk_out latest arrival                        0.976 ns  limit 2.70  pass
    clk_out skew                                  0.126 ns  limit 0.50  pass

The other quadrants read within 8 ps of ``u_quad_ne``.

.. image:: img/mazaruni_rte_routed_run20.png
   :width: 320

Sign-off of the base database
-----------------------------

``signoff run signoff/mazaruni_rte.toml -D variant=base -j 5`` into a folder
of its own, 30 minutes (DRC 1,798 s). Tool lines, shortened::

    OPEN  antenna      0 of 1 items passed
            fail nets: 5 nets break an antenna rule: spine_feed_1058_net on
              Metal2 at wire6852/A (ratio 259.80), net6293 at spine_feed_937/A
              (213.38), net6303 at spine_feed_917/A (787.18) and 2 more
    OPEN  electrical   13 of 19 items passed
            fail fanout (each mode and corner): 1 pins over; worst _62570_/X 9
              (at most 8)
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.95735 ns,
              g_lane[1].u_window.head_request to u_barrier.waiting[3];
              627 of 13758 endpoints miss, by 244.1 ns in all
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row
    FAIL  lvs          11 of 12 items passed
            fail pending/*: nothing fails under the pending row
    PASS  drc          3 of 3 items passed, 1798 s
    PASS  levels, clocks, ir, power, gatesim, crossings, equiv, rtl,
          structure, coverage, mutants, sdc, constrained, exceptions, ...
    figures: cell_area_um2=8.9191e+05 wire_length_um=7.0405e+06
      power_mw=297.23 setup_slack_ns=-0.95735 hold_slack_ns=0.002731
    SIGNOFF FAIL mazaruni_rte (not signed off): 25 passed; failed: routing,
      lvs; open: antenna, slack, electrical, record

Routing and LVS are clean: the row inside ``u_quad_sw`` is gone, and both
failed only on their stale pending rows, which are now removed. The slew
and capacitance misses of run 19 (18 and 49 pins) are gone. One fanout miss
is left. Hold passes by 2.7 ps.

Setup still reads about 0.4 ns worse at sign-off than in the flow's own
final report (-0.96 ns against -0.58 ns) and is worse than run 19's -0.98 ns
only by the path that leads. The worst path runs from a lane window's
``head_request`` through 8 ns of logic into the barrier, and its largest
delays are weak gates on long nets: ``sg13g2_xnor2_1`` on 76.6 fF (0.80 ns,
1.0 ns slew), ``sg13g2_nand4_1`` on 41.2 fF (0.77 ns), ``sg13g2_nand3_1`` on
43.1 fF (0.57 ns). Over the whole top the sign-off extraction holds 1,456 pF
of wire capacitance at the slow corner on 7,040,549 um of routed wire, 0.207
fF/um. The flow's per-layer values, scaled by 1.11 and weighted by the
routed length per layer, give about 1,288 pF on the routed wires, 13% less.
The flow's global routes are 13% longer than the routed wires (7,969,118
um), so in total the estimate at global route comes out close to the
extraction; the gap lies on single nets, such as those above.

ECO round with plain global routing
-----------------------------------

The ECO round (``ECO_GRT=plain``, commit 55a39c8) read sign-off's parasitics
of the base database and ran to GDS in 22 minutes: repair_design buffered 10
nets; repair_timing went from -1.276 to -0.671 ns in its own estimate
(384 cells upsized, 293 buffers inserted, 5 removed, 165 pin swaps), and
hold repair added 11 buffers. 613 cells were added or resized and 1,264
nets rerouted; detailed routing reached 0 violations, and one antenna round
left 2 nets. Wire length moved from 7,040,549 to 7,052,845 um.

The result was worse. The flow's final report read -1.14 ns (TNS -132.8
ns), and ``signoff run signoff/mazaruni_rte.toml -j 8 --record`` on the ECO
variant, stopped once ``slack`` had reported, read setup -1.4261 ns from
``u_crossbar.hit_block`` to ``u_allocator.first_lane[13]`` (636 of 13,759
endpoints, 283 ns in all), with the same fanout miss and two antenna nets
(``back_data[9]`` on Metal4, ratio 296; ``spine_feed_1058_net``, 260). Its
DRC, LVS and routing checks did not run. Repair in this mode estimates the
nets that it changes from placement, which the base run shows to be light
at the top, and so it traded extracted delay for estimated delay. The
partition's trial of the same mode (``quad_signoff.rst``) also ended below
its incremental round (-0.028 ns against +0.079 ns).

Recorded sign-off
-----------------

With the configuration's variant set to base, ``signoff run
signoff/mazaruni_rte.toml -j 8 --record`` ran in full from 01:47 to 02:25 on
2026-12-24 (DRC 1,594 s) and gave the same figures and misses as the run
above, and wrote the top's 16 figures to ``runs/signoff.csv`` (setup
-0.957355 ns, hold +0.002731 ns, power 297.228 mW, cell area 891,906 um2,
wire length 7,040,550 um). Routing, LVS and record failed only on their
stale pending rows (``nothing fails under the pending row``), which were
removed after it: SIGNOFF FAIL with 25 passed; open: antenna, slack,
electrical. ``signoff run signoff/mazaruni_rte.toml --only routing,lvs``
with the rows removed then passed both (routing 6 of 6 items, LVS 11 of 11,
840 s). The full run with the rows removed, which would show the record
check comparing rather than writing, was not repeated.

Scan shift (``make scan-shift``) on run 20's ``6_final.v`` with the
partition's ECO netlist in each quadrant: ``SHIFT PASS`` at both levels.

Flat timing
-----------

``make flat-timing``'s four sta sessions (``scripts/flat_timing.tcl``, run
side by side at 3 threads each on the recorded sign-off folders, 195,117
instances, about 7 minutes each) on run 20's base database with the
partition's sign-off netlist and SPEF in each quadrant::

    FLAT func slow setup path 1 -0.957 g_lane[1].u_window.head_request$_DFF_PN0_/Q -> u_barrier.waiting[3]$_DFF_PN0_/D (clk_core)
    FLAT func slow setup_wns -0.957 tns -244.073 hold_wns 0.164 unconstrained 4 latest_clk_core_ns quadrant 3.295 top 3.098
    FLAT func slow FAIL, 1 problems
    FLAT func fast hold path 1 0.003 u_out_fifo.write_word[11]$_DFF_P_/Q -> u_out_fifo.g_macro[0].u_sram.u_macro/A_DIN[11] (clk_core)
    FLAT func fast setup_wns 2.441 tns 0.000 hold_wns 0.003 unconstrained 4 latest_clk_core_ns quadrant 1.438 top 1.328
    FLAT func fast PASS
    FLAT shift slow setup_wns 14.351 tns 0.000 hold_wns 0.164 unconstrained 8 latest_clk_core_ns quadrant 3.295 top 3.098
    FLAT shift slow PASS
    FLAT shift fast setup_wns 17.612 tns 0.000 hold_wns 0.003 unconstrained 8 latest_clk_core_ns quadrant 1.438 top 1.328
    FLAT shift fast PASS

Flat setup (-0.957 ns, TNS -244.07 ns) and hold (+0.003 ns) equal the top's
sign-off figures, so the partition's views hide nothing here. Shift mode ran
to the end for the first time and passes at both corners. The worst hold,
3 ps at an output FIFO SRAM's data input at the fast corner, is inside the
sign-off limit but leaves no margin, although the flow repairs hold with a
margin of 0.05 ns.

Sizing-only ECO round
---------------------

A scratch copy of the ECO script with plain global routing and setup repair
by upsizing alone (``repair_timing -skip_buffering -skip_gate_cloning
-skip_pin_swap -skip_buffer_removal -skip_size_down``, no hold repair)
first stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet``, called
from ``dbInst::swapMaster`` at the first size-up move. That happened with
the router's settings read before repair and without ``repair_design``
ahead of it, and again once the settings were read only before routing. With
``repair_design`` first (8 buffers in 10 nets) it ran through:

* repair upsized 538 cells and moved the estimate from -0.957 to -0.940 ns
  (TNS at the failing endpoints -244 to -176 ns);
* 466 cells were added or resized and 930 nets rerouted; detailed routing
  reached 0 violations, and one antenna round left 2 nets;
* the flow's final report read -0.53 ns (TNS -70.6 ns);
* ``signoff run signoff/mazaruni_rte.toml -D variant=ecosize --only
  parasitics,slack``: setup -0.84942 ns from ``u_crossbar.hit_block`` to
  ``u_crossbar.bank_ready[1]`` (391 of 13,759 endpoints, 177.4 ns in all),
  against -0.957 ns (627 endpoints, 244.1 ns) on the base database; hold
  +0.002825 ns.

The committed round (``make top-eco`` commands with ``ECO_REPAIR=size``, 8
threads, from 03:35 to 03:59 on 2026-12-24 with its GDS) gave the same
repair, routing and final report as the scratch trial. ``signoff run
signoff/mazaruni_rte.toml -D variant=eco -j 12 --record`` then ran in full
(03:59 to 04:26) and wrote the top's figures to ``runs/signoff.csv``.
Tool lines, shortened::

    OPEN  antenna      0 of 1 items passed
            fail nets: 2 nets break an antenna rule: back_data[9] on Metal4 at
              g_stage[0].u_stage.capture_data[9]$_DFF_P_/D (ratio 296.14),
              spine_feed_1058_net on Metal2 at wire6852/A (ratio 260.07)
    OPEN  electrical   13 of 19 items passed
            fail fanout (each mode and corner): 1 pins over; worst _62570_/X 9
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.84942 ns,
              u_crossbar.hit_block to u_crossbar.bank_ready[1];
              391 of 13759 endpoints miss, by 177.4 ns in all
    PASS  routing, lvs, drc, levels, clocks, ir, power, gatesim, crossings,
          equiv, rtl, structure, coverage, mutants, sdc, constrained, ...
    figures: cell_area_um2=8.9581e+05 wire_length_um=7.0458e+06
      power_mw=297.33 setup_slack_ns=-0.84942 hold_slack_ns=0.002825
    SIGNOFF OPEN mazaruni_rte (not signed off): 27 passed; open: antenna,
      slack, electrical

The top's configuration now signs off the ECO variant, and ``make
signoff-top`` follows ``top-eco``. On the ECO database, ``make scan-shift``
gave ``SHIFT PASS`` at both levels. The four flat timing sessions (as above,
on the recorded sign-off folders) gave::

    FLAT func slow setup_wns -0.849 tns -177.446 hold_wns 0.164 unconstrained 4 latest_clk_core_ns quadrant 3.295 top 3.098
    FLAT func slow FAIL, 1 problems
    FLAT func fast setup_wns 2.437 tns 0.000 hold_wns 0.003 unconstrained 4 latest_clk_core_ns quadrant 1.438 top 1.328
    FLAT func fast PASS
    FLAT shift slow setup_wns 14.353 tns 0.000 hold_wns 0.164 unconstrained 8 latest_clk_core_ns quadrant 3.295 top 3.098
    FLAT shift slow PASS
    FLAT shift fast setup_wns 17.614 tns 0.000 hold_wns 0.003 unconstrained 8 latest_clk_core_ns quadrant 1.438 top 1.328
    FLAT shift fast PASS

Flat setup and hold again equal the sign-off figures.

.. image:: img/mazaruni_rte_routed_run20_eco.png
   :width: 320

Upsizing keeps each net's wire, so repair times it on the extracted values,
while a new buffer's nets are estimated from placement. The committed ECO
script now has this mode as ``ECO_REPAIR=size``, which ``make top-eco``
sets, and it reads the router's settings only just before plain global
routing.

After the full repair's result, the top signed off its base database for a
time (the recorded run above), until the sizing-only round replaced it.
