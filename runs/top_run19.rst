Top run 19: clean route, ECO round and sign-off
===============================================

Run 19 repeated the top from global placement on 2026-12-23 with the
committed flow: the spine feedthrough buffers inside the spine with the
port net rename (commit 8bd8488) and the clock tree's buffer spacing of
75 um (commit b5e446f). Synthesis and floorplan were run 17's, whose inputs
had not changed, and every stage ran at 8 threads. The RTL is that of commit
4f42b80 and the quadrant is the signed-off one.

Placement to detailed routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run 17
     - run 19
   * - placed WNS
     - -0.33 ns
     - -0.27 ns (12 min)
   * - tree WNS, hold
     - -0.20 ns, +0.05 ns
     - -0.13 ns, +0.05 ns (14 min)
   * - clock buffers over fanout 8
     - 13 (fanout 16 and 32 under taps 7, 8, 16, 19 and 26 to 33)
     - none
   * - global route: extra iterations, wire length
     - 11, 8,132,018 um
     - 5, 8,014,838 um, no overflow
   * - WNS after the flow's repair at global route
     - -0.022 ns
     - -0.072 ns (16 min for the step)
   * - router violations by pass
     - 46,887; 26,801; 24,669; 5,639; 2,480; 1,756 (stopped)
     - 41,419; 21,410; 18,874; 1,066; 15; 0
   * - detailed routing time
     - 1 h 45 min at 12 threads, no antenna repair
     - 63 min to no violation, 2 h 15 min with five antenna rounds

The antenna rounds after routing found 216, 29, 6, 1 and 1 nets and added
253, 34, 7, 1 and 1 diodes. The last net, ``spine_feed_2064_net`` into
``u_crossbar.ev_valid[6]``, kept a Metal2 ratio of 1,113 against 200 through
its two diodes.

Clock trees after the tree step, slow corner with 5% derate
(``make top-clock-report`` on run 19's ``4_cts.odb``, placement
parasitics)::

    top registers and macros: 3972 sinks, 3.075 to 3.409 ns, spread 0.333 ns
    u_quad_ne pin arrival                         1.406 ns  limit 2.20  pass
    u_quad_ne latest sink after its pin           1.893 ns  limit 2.50  pass
    u_quad_ne skew                                0.279 ns  limit 0.60  pass
    block-wide latest arrival                     3.409 ns  limit 5.10  pass
    block-wide skew                               0.398 ns  limit 0.80  pass
    clk_tdc latest arrival                        1.346 ns  limit 2.70  pass
    clk_tdc skew                                  0.032 ns  limit 0.50  pass
    clk_out latest arrival                        0.983 ns  limit 2.70  pass
    clk_out skew                                  0.130 ns  limit 0.50  pass

The other three quadrants read the same within 8 ps.

.. image:: img/mazaruni_rte_routed_run19.png
   :width: 320

Scan shift
----------

``scripts/scan_shift_check.py`` on run 19's ``6_final.v`` with the
quadrant's ECO netlist in each quadrant (``--block``) traced all 42 chains
end to end (the top's ten of 100 to 774 flops, and 32 of 619 through the
quadrants), found every one of the 26,349 scan flops on exactly one chain,
and shifted them in Icarus: ``SHIFT PASS``. The rename of the port nets
removed the double drivers that run 17 had on ``scan_out[26]`` to ``[41]``.

Sign-off of the base database
-----------------------------

``signoff run signoff/mazaruni_rte.toml -D variant=base -j 5``, without the
ECO round, into a folder of its own. Tool lines, shortened::

    PASS  bench        14 of 14 items passed, 39 s
    FAIL  structure    7 of 9 items passed, 72 s
            fail pending/loop: nothing fails under the pending row ...: remove the row
    FAIL  equiv        6 of 7 items passed, 275 s
            fail pending/*: nothing fails under the pending row ...: remove the row
    PASS  crossings    7 of 7 items passed, 318 s
    PASS  gatesim      18 of 18 items passed, 644 s
    OPEN  antenna      0 of 1 items passed, 763 s
            fail nets: 1 nets break an antenna rule: spine_feed_2064_net on
              Metal2 at u_crossbar.ev_valid[6]$_DFF_PN0_/D (ratio 1113.29, at most 200.00)
    OPEN  electrical   11 of 19 items passed, 958 s
            fail slew/func/slow_1p08V_125C: 18 pins over; worst spine_feed_2025/A
              2.817 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 49 pins over; worst
              input4320/X 440.1 fF (at most 300)
    OPEN  slack        37 of 39 items passed, 973 s
            fail setup/func/slow_1p08V_125C: -0.97651 ns (at least 0),
              u_crossbar.hit_block$_DFF_PN0_/Q to u_crossbar.ev_data[1]$_DFF_PN0_/D;
              601 of 13746 endpoints miss, by 163.8 ns in all
            fail output_setup/func/slow_1p08V_125C: -0.25624 ns (at least 0),
              g_stop[1].u_stop.running$_DFF_PN1_/Q to quad_running[1]
    PASS  power        5 of 5 items passed, 1263 s
    PASS  clocks       28 of 28 items passed, 1349 s
    OPEN  routing      5 of 6 items passed, 2284 s
            fail shorts: 1 shorts: VDD to the obstruction of u_quad_sw on
              Metal1 at 1240.560 449.820 um
    FAIL  rtl          6 of 7 items passed, 2348 s
            fail pending/*: nothing fails under the pending row ...: remove the row
    PASS  ir           2 of 2 items passed, 2416 s
    OPEN  lvs          10 of 11 items passed, 2476 s
            fail macro/rte_quadrant: 1 faults at the macro's edge: a wire
              touches its inner Metal1 at (1238.16, 449.82)
    PASS  mutants      2 of 2 items passed, 2741 s
    FAIL  drc          3 of 4 items passed, 3914 s
            fail pending/*: nothing fails under the pending row ...: remove the row
    figures: bench_events_per_cycle=5.386 synth_cells=42179 die_area_um2=1.2505e+07
      cell_area_um2=8.6369e+05 wire_length_um=7.0614e+06 power_mw=332.96
      setup_slack_ns=-0.97651 hold_slack_ns=0.033359
    SIGNOFF FAIL mazaruni_rte (not signed off): 21 passed; failed: equiv, rtl,
      structure, drc; open: routing, antenna, lvs, slack, electrical, record

DRC of the top found no marker, with the quadrants and the output FIFO
macros as black boxes (each passed in its own sign-off) and the kit's extra
rules and density left out, as the configuration sets for a design of this
size. 
The loops and double drivers of run 17 are gone, so structure, equiv, rtl
and drc failed only on their stale pending rows, which are now removed. The
routing short and the LVS fault are the row inside ``u_quad_sw`` (see
``top_signoff.rst``), which the ECO round removes. Hold passed. The setup
misses are weak gates on long wires in the crossbar and the lane windows
(a ``sg13g2_nand4_1`` at 1.03 ns slew on 56 fF in the worst path), which the
flow's repair at nominal RC did not see.

ECO round
---------

The partition's ECO script (``make top-eco``), against sign-off's
parasitics of the base database, read the same worst setup slack as
sign-off (-0.977 ns). Its first try used the partition's maximum wire length
of 300 um, put 13,993 repeaters on 4,728 nets of the top and stopped in
incremental global routing (``GRT-0703``). The top's ECO now runs without a
wire length limit, with one antenna round, and leaves a remaining antenna
net to sign-off (commits e99ecef and 6efcf33).

The second try stopped in the same way, at the first move of
``repair_timing`` once incremental global routing was running. A scratch
copy of the ECO script without incremental global routing (not committed,
changed nets estimated from placement, no legalization or routing) repaired
the base database to setup -0.08 ns and hold +0.05 ns (TNS -0.30 ns) with 241
buffers, 391 upsized cells and 34 hold buffers. Its hold repair also mended
-0.436 ns on ``u_cfg_sets.committed_cfg[30]`` from ``clk_cfg``, a miss that
sign-off, timing one corner at a time, does not see (hold +0.033 ns). A third
try started incremental global routing ahead of the estimate and stopped at
the same point, so that change was taken back. A fourth try from a
scratch copy of the script ran a plain ``global_route`` (which routed no
net, since every net had wires) before starting incremental routing; its
first repair move ran for some minutes and then stopped with GRT-0703 as
well. The net behind GRT-0703 was not found, because the message names
none.

Flat timing
-----------

``make flat-timing`` on the base database's sign-off folder
(``TOP_OUT=build/signoff/mazaruni_rte.run19base``, the quadrant's sign-off
netlist and SPEF in each of the four quadrants, 193,948 instances) gave for
func at the slow corner::

    FLAT func slow setup path 1 -0.977 u_crossbar.hit_block$_DFF_PN0_/Q -> u_crossbar.ev_data[1]$_DFF_PN0_/D (clk_core)
    FLAT func slow hold path 1 0.180 tdc_data[111] -> g_lane[4].u_port.fifo_word[3]$_DFF_P_/D (clk_tdc)
    FLAT func slow setup_wns -0.977 tns -164.218 hold_wns 0.180 unconstrained 4 latest_clk_core_ns quadrant 3.344 top 3.145
    FLAT func slow FAIL, 1 problems

and for func at the fast corner::

    FLAT func fast hold path 1 0.033 u_out_fifo.write_word[59]$_DFF_P_/Q -> u_out_fifo.g_macro[1].u_sram.u_macro/A_DIN[27] (clk_core)
    FLAT func fast setup_wns 2.353 tns 0.000 hold_wns 0.033 unconstrained 4 latest_clk_core_ns quadrant 1.452 top 1.340
    FLAT func fast PASS

Flat setup and hold equal the top's sign-off figures (-0.977 ns, +0.033 ns),
so the partition's views hide nothing in func. Each session took about 10
to 20 minutes. The shift mode was still running when this record was
written.

Not done
--------

The ECO round on the top, its GDS and sign-off (with ``--record``, which
writes the top's row in ``runs/signoff.csv``), and flat timing of the
repaired top in both modes and corners. The trunk buffer ``clk_core_trunk_south_band_buf`` drives 9 pins and
``_51136_`` 12 in the STA reports, against Liberty's limit of 8. Sign-off's
fanout items passed, since it counts antenna diodes as capacitance and not
as fanout; whether diodes make up the difference was not checked.
