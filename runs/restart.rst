Restart results
===============

Recovery and removal on every reset
-----------------------------------

Every reset of the block is asserted asynchronously at its port and released
through a two-flop synchronizer (``rte_reset_sync``) on the clock of the
domain that it resets, and ``rst_n`` is ANDed into each of the other resets
ahead of its synchronizer. The top holds six synchronizers (``u_rst_core``,
``u_rst_cfg``, ``u_rst_tdc_fifo``, ``u_rst_lane``, ``u_rst_out_fifo``,
``u_rst_stream``) and its own copy of each quadrant reset
(``g_stage[q].u_stage.u_quad_rst_sync``). Each quadrant takes ``rst_n`` AND
``rst_quad_n[q]`` at its ``rst_n`` pin and releases it through
``u_reset_sync`` on the clock behind its stop gate, which drives the reset
pins of the quadrant's flops. In shift, ``test_mode`` bypasses every synchronizer, so the
ports reach the reset pins directly.

The table was written by ``scripts/reset_timing.py`` (``make reset-timing``)
at 03:30 on 2026-12-25, as part of ``make signoff`` in the clean rebuild
(run record Clean rebuild for release 1.0). It ran
``scripts/reset_timing.tcl`` in twelve sta sessions (three levels, two
modes, two corners), two at a time with two threads each, on the final
databases of that rebuild:

* partition: ``build/signoff/rte_quadrant/layout/final.v`` with its
  ``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``, written
  by the partition's sign-off run of its antenna round (22:44 to 23:24 on
  2026-12-24).
* top: the last round's netlist and SPEF from the top's sign-off run
  (``build/signoff/mazaruni_rte``, 02:44 to 03:16 on 2026-12-25). The
  quadrants are the hand-off views
  ``build/rte_quadrant/views/rte_quadrant_slow.lib`` and
  ``rte_quadrant_fast.lib``.
* flat: both netlists, with the top's SPEF and the partition's SPEF read
  into each quadrant by ``read_spef -path``, as in
  ``scripts/flat_timing.tcl``.

The cells and SRAMs are the kit's Liberty at ``slow_1p08V_125C`` and
``fast_1p32V_m40C`` (SRAMs at -55 C for the fast corner). Each session reads
the mode's SDC with its 5% derate, propagates the clocks and enables
recovery and removal checks.

A group holds the reset pins (asynchronous set or clear of a register) that
a reset port or a synchronizer's second stage reaches through gates and
buffers. The trace crosses disabled and constant arcs, so the groups are
the same in both modes. A pin behind a synchronizer belongs to that
synchronizer, and a port keeps what it reaches first: the synchronizers'
own stages and, at the top level, the quadrants' ``rst_n`` pins. The slack
of a pin is its worst over every path to it, and a row gives the worst
over its group. The script fails if a port or synchronizer is missing, if a
group is empty, if any pin of a group has no recovery check, if removal is
timed at part of a group only, or if a driver on a reset net has no
parasitics.

.. written by scripts/reset_timing.py on 2026-12-25

.. partition: build/signoff/rte_quadrant/layout/final.v build/signoff/rte_quadrant/parasitics/fast_1p32V_m40C.spef build/signoff/rte_quadrant/parasitics/slow_1p08V_125C.spef
.. top: build/signoff/mazaruni_rte/layout/final.v build/signoff/mazaruni_rte/parasitics/fast_1p32V_m40C.spef build/signoff/mazaruni_rte/parasitics/slow_1p08V_125C.spef
.. flat: build/signoff/mazaruni_rte/layout/final.v build/signoff/mazaruni_rte/parasitics/fast_1p32V_m40C.spef build/signoff/mazaruni_rte/parasitics/slow_1p08V_125C.spef build/signoff/rte_quadrant/layout/final.v build/signoff/rte_quadrant/parasitics/fast_1p32V_m40C.spef build/signoff/rte_quadrant/parasitics/slow_1p08V_125C.spef

.. list-table::
   :header-rows: 1

   * - reset
     - level
     - mode
     - recovery, slow (ns)
     - recovery, fast (ns)
     - removal, fast (ns)
     - removal, slow (ns)
     - endpoints
     - worst endpoint
   * - ``rst_n``
     - partition
     - func
     - +1.377
     - +2.787
     - not timed
     - not timed
     - 2
     - ``u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_n``
     - partition
     - shift
     - +17.628
     - +19.037
     - not timed
     - not timed
     - 2
     - ``u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_n``
     - top
     - func
     - +1.071 (recovery, setup)
     - +5.582 (recovery, setup)
     - not timed
     - not timed
     - 24
     - ``u_rst_stream.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_n``
     - top
     - shift
     - +32.738 (recovery, setup)
     - +37.249 (recovery, setup)
     - not timed
     - not timed
     - 24
     - ``u_rst_stream.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_n``
     - flat
     - func
     - +1.032
     - +5.582
     - not timed
     - not timed
     - 28
     - ``u_quad_se/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_n``
     - flat
     - shift
     - +32.699
     - +37.249
     - not timed
     - not timed
     - 28
     - ``u_quad_se/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[0]``
     - top
     - func
     - +2.139 (recovery, setup)
     - +6.093 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[0].u_stage.u_quad_rst_sync.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[0]``
     - top
     - shift
     - +33.806 (recovery, setup)
     - +37.760 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[0].u_stage.u_quad_rst_sync.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[0]``
     - flat
     - func
     - +1.531
     - +5.842
     - not timed
     - not timed
     - 4
     - ``u_quad_nw/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[0]``
     - flat
     - shift
     - +33.198
     - +37.509
     - not timed
     - not timed
     - 4
     - ``u_quad_nw/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[1]``
     - top
     - func
     - +2.543 (recovery, setup)
     - +6.240 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[1].u_stage.u_quad_rst_sync.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[1]``
     - top
     - shift
     - +34.210 (recovery, setup)
     - +37.907 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[1].u_stage.u_quad_rst_sync.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[1]``
     - flat
     - func
     - +1.912
     - +5.981
     - not timed
     - not timed
     - 4
     - ``u_quad_ne/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[1]``
     - flat
     - shift
     - +33.579
     - +37.648
     - not timed
     - not timed
     - 4
     - ``u_quad_ne/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[2]``
     - top
     - func
     - +2.312 (recovery, setup)
     - +6.146 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[2].u_stage.u_quad_rst_sync.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[2]``
     - top
     - shift
     - +33.979 (recovery, setup)
     - +37.813 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[2].u_stage.u_quad_rst_sync.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[2]``
     - flat
     - func
     - +1.115
     - +5.613
     - not timed
     - not timed
     - 4
     - ``u_quad_sw/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[2]``
     - flat
     - shift
     - +32.782
     - +37.280
     - not timed
     - not timed
     - 4
     - ``u_quad_sw/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[3]``
     - top
     - func
     - +2.300 (recovery, setup)
     - +6.165 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[3].u_stage.u_quad_rst_sync.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[3]``
     - top
     - shift
     - +33.967 (recovery, setup)
     - +37.832 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[3].u_stage.u_quad_rst_sync.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[3]``
     - flat
     - func
     - +1.032
     - +5.591
     - not timed
     - not timed
     - 4
     - ``u_quad_se/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[3]``
     - flat
     - shift
     - +32.699
     - +37.258
     - not timed
     - not timed
     - 4
     - ``u_quad_se/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_tdc_n``
     - top
     - func
     - +3.218
     - +6.452
     - not timed
     - not timed
     - 2
     - ``u_rst_lane.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_tdc_n``
     - top
     - shift
     - +34.885
     - +38.119
     - not timed
     - not timed
     - 2
     - ``u_rst_lane.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_tdc_n``
     - flat
     - func
     - +3.218
     - +6.452
     - not timed
     - not timed
     - 2
     - ``u_rst_lane.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_tdc_n``
     - flat
     - shift
     - +34.885
     - +38.119
     - not timed
     - not timed
     - 2
     - ``u_rst_lane.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_out_n``
     - top
     - func
     - +1.071
     - +5.582
     - not timed
     - not timed
     - 2
     - ``u_rst_stream.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_out_n``
     - top
     - shift
     - +32.738
     - +37.249
     - not timed
     - not timed
     - 2
     - ``u_rst_stream.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_out_n``
     - flat
     - func
     - +1.071
     - +5.582
     - not timed
     - not timed
     - 2
     - ``u_rst_stream.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_out_n``
     - flat
     - shift
     - +32.738
     - +37.249
     - not timed
     - not timed
     - 2
     - ``u_rst_stream.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_reset_sync`` from ``rst_n``
     - partition
     - func
     - +2.890
     - +6.053
     - +0.299
     - +0.836
     - 4762
     - ``u_result_port/done_sf[9]$_DFFE_PN1P_/RESET_B`` (removal, fast)
   * - ``u_reset_sync`` from ``rst_n``
     - partition
     - shift
     - +13.162
     - +17.301
     - not timed
     - not timed
     - 4762
     - ``u_slots/g_slot[1].g_parity[0].histogram[369]$_DFFE_PN0P_/RESET_B`` (recovery, slow)
   * - ``u_rst_core`` from ``rst_n``
     - top
     - func
     - +0.804
     - +5.291
     - +0.437
     - +1.287
     - 2368
     - ``u_status_counts.lane_errors[0]$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_core`` from ``rst_n``
     - top
     - shift
     - +27.279
     - +35.280
     - not timed
     - not timed
     - 2368
     - ``u_merge.stat_mismatch$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_core`` from ``rst_n``
     - flat
     - func
     - +0.804
     - +5.291
     - +0.437
     - +1.287
     - 2368
     - ``u_status_counts.lane_errors[0]$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_core`` from ``rst_n``
     - flat
     - shift
     - +27.279
     - +35.280
     - not timed
     - not timed
     - 2368
     - ``u_merge.stat_mismatch$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_cfg`` from ``rst_n``
     - top
     - func
     - +13.823
     - +15.420
     - +0.481
     - +1.370
     - 98
     - ``u_axi_regs.pending_cfg[7]$_DFFE_PN0P_/RESET_B`` (removal, fast)
   * - ``u_rst_cfg`` from ``rst_n``
     - top
     - shift
     - +31.997
     - +37.027
     - not timed
     - not timed
     - 98
     - ``u_axi_regs.s_axi_arready$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_cfg`` from ``rst_n``
     - flat
     - func
     - +13.823
     - +15.420
     - +0.481
     - +1.370
     - 98
     - ``u_axi_regs.pending_cfg[7]$_DFFE_PN0P_/RESET_B`` (removal, fast)
   * - ``u_rst_cfg`` from ``rst_n``
     - flat
     - shift
     - +31.997
     - +37.027
     - not timed
     - not timed
     - 98
     - ``u_axi_regs.s_axi_arready$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_tdc_fifo`` from ``rst_n``
     - top
     - func
     - +6.264
     - +8.450
     - +0.643
     - +1.724
     - 120
     - ``g_lane[1].u_fifo.write_gray[3]$_DFFE_PN0P_/RESET_B`` (removal, fast)
   * - ``u_rst_tdc_fifo`` from ``rst_n``
     - top
     - shift
     - +31.635
     - +37.003
     - not timed
     - not timed
     - 120
     - ``g_lane[5].u_fifo.u_read_sync.stage1[2]$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_tdc_fifo`` from ``rst_n``
     - flat
     - func
     - +6.264
     - +8.450
     - +0.643
     - +1.724
     - 120
     - ``g_lane[1].u_fifo.write_gray[3]$_DFFE_PN0P_/RESET_B`` (removal, fast)
   * - ``u_rst_tdc_fifo`` from ``rst_n``
     - flat
     - shift
     - +31.635
     - +37.003
     - not timed
     - not timed
     - 120
     - ``g_lane[5].u_fifo.u_read_sync.stage1[2]$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_lane`` from ``rst_n``, ``rst_tdc_n``
     - top
     - func
     - +7.564
     - +8.908
     - +0.491
     - +1.454
     - 16
     - ``g_lane[7].u_port.tdc_ready$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_lane`` from ``rst_n``, ``rst_tdc_n``
     - top
     - shift
     - +33.458
     - +37.574
     - not timed
     - not timed
     - 16
     - ``g_lane[0].u_port.tdc_ready$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_lane`` from ``rst_n``, ``rst_tdc_n``
     - flat
     - func
     - +7.564
     - +8.908
     - +0.491
     - +1.454
     - 16
     - ``g_lane[7].u_port.tdc_ready$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_lane`` from ``rst_n``, ``rst_tdc_n``
     - flat
     - shift
     - +33.458
     - +37.574
     - not timed
     - not timed
     - 16
     - ``g_lane[0].u_port.tdc_ready$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_out_fifo`` from ``rst_n``
     - top
     - func
     - +10.847
     - +12.237
     - +0.470
     - +1.343
     - 49
     - ``u_out_fifo.write_out[4]$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_out_fifo`` from ``rst_n``
     - top
     - shift
     - +31.177
     - +36.636
     - not timed
     - not timed
     - 49
     - ``u_out_fifo.commit_gray[4]$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_out_fifo`` from ``rst_n``
     - flat
     - func
     - +10.847
     - +12.237
     - +0.470
     - +1.343
     - 49
     - ``u_out_fifo.write_out[4]$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_out_fifo`` from ``rst_n``
     - flat
     - shift
     - +31.177
     - +36.636
     - not timed
     - not timed
     - 49
     - ``u_out_fifo.commit_gray[4]$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_stream`` from ``rst_n``, ``rst_out_n``
     - top
     - func
     - +9.672
     - +11.832
     - +0.586
     - +1.757
     - 97
     - ``u_out_fifo.read_addr[8]$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_stream`` from ``rst_n``, ``rst_out_n``
     - top
     - shift
     - +30.249
     - +36.348
     - not timed
     - not timed
     - 97
     - ``u_out_fifo.out_data[34]$_DFFE_PN0P_/RESET_B`` (recovery, slow)
   * - ``u_rst_stream`` from ``rst_n``, ``rst_out_n``
     - flat
     - func
     - +9.672
     - +11.832
     - +0.586
     - +1.757
     - 97
     - ``u_out_fifo.read_addr[8]$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_stream`` from ``rst_n``, ``rst_out_n``
     - flat
     - shift
     - +30.249
     - +36.348
     - not timed
     - not timed
     - 97
     - ``u_out_fifo.out_data[34]$_DFFE_PN0P_/RESET_B`` (recovery, slow)
   * - ``g_stage[0].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[0]``
     - top
     - func
     - +1.934 (setup)
     - +5.666 (setup)
     - +0.417 (hold)
     - +1.254 (hold)
     - 5 data pins
     - ``g_stage[0].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[0].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[0]``
     - top
     - shift
     - +28.428 (setup)
     - +35.622 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[1]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[0].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[0]``
     - flat
     - func
     - +1.934 (setup)
     - +5.666 (setup)
     - +0.417 (hold)
     - +1.254 (hold)
     - 5 data pins
     - ``g_stage[0].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[0].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[0]``
     - flat
     - shift
     - +28.428 (setup)
     - +35.622 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[1]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[1].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[1]``
     - top
     - func
     - +1.236 (setup)
     - +5.430 (setup)
     - +0.411 (hold)
     - +1.234 (hold)
     - 5 data pins
     - ``g_stage[1].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[1].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[1]``
     - top
     - shift
     - +28.234 (setup)
     - +35.582 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[2]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[1].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[1]``
     - flat
     - func
     - +1.236 (setup)
     - +5.430 (setup)
     - +0.411 (hold)
     - +1.234 (hold)
     - 5 data pins
     - ``g_stage[1].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[1].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[1]``
     - flat
     - shift
     - +28.234 (setup)
     - +35.582 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[2]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[2].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[2]``
     - top
     - func
     - +1.725 (setup)
     - +5.615 (setup)
     - +0.402 (hold)
     - +1.172 (hold)
     - 5 data pins
     - ``g_stage[2].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[2].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[2]``
     - top
     - shift
     - +28.542 (setup)
     - +35.681 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[5]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[2].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[2]``
     - flat
     - func
     - +1.725 (setup)
     - +5.615 (setup)
     - +0.402 (hold)
     - +1.172 (hold)
     - 5 data pins
     - ``g_stage[2].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[2].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[2]``
     - flat
     - shift
     - +28.542 (setup)
     - +35.681 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[5]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[3].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[3]``
     - top
     - func
     - +1.329 (setup)
     - +5.513 (setup)
     - +0.470 (hold)
     - +1.422 (hold)
     - 5 data pins
     - ``g_stage[3].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[3].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[3]``
     - top
     - shift
     - +28.017 (setup)
     - +35.547 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[6]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[3].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[3]``
     - flat
     - func
     - +1.329 (setup)
     - +5.513 (setup)
     - +0.470 (hold)
     - +1.422 (hold)
     - 5 data pins
     - ``g_stage[3].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[3].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[3]``
     - flat
     - shift
     - +28.017 (setup)
     - +35.547 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[6]$_DFF_PN0_/D`` (recovery, slow)
   * - ``u_quad_nw/u_reset_sync`` from ``rst_n``, ``rst_quad_n[0]``
     - flat
     - func
     - +2.868
     - +6.048
     - +0.300
     - +0.840
     - 4762
     - ``u_quad_nw/u_result_port/done_sf[9]$_DFFE_PN1P_/RESET_B`` (removal, fast)
   * - ``u_quad_nw/u_reset_sync`` from ``rst_n``, ``rst_quad_n[0]``
     - flat
     - shift
     - +28.666
     - +35.754
     - not timed
     - not timed
     - 4762
     - ``u_quad_nw/u_slots/g_slot[1].g_parity[0].histogram[369]$_DFFE_PN0P_/RESET_B`` (recovery, slow)
   * - ``u_quad_ne/u_reset_sync`` from ``rst_n``, ``rst_quad_n[1]``
     - flat
     - func
     - +2.868
     - +6.048
     - +0.300
     - +0.840
     - 4762
     - ``u_quad_ne/u_result_port/done_sf[9]$_DFFE_PN1P_/RESET_B`` (removal, fast)
   * - ``u_quad_ne/u_reset_sync`` from ``rst_n``, ``rst_quad_n[1]``
     - flat
     - shift
     - +29.048
     - +35.894
     - not timed
     - not timed
     - 4762
     - ``u_quad_ne/u_slots/g_slot[1].g_parity[0].histogram[369]$_DFFE_PN0P_/RESET_B`` (recovery, slow)
   * - ``u_quad_sw/u_reset_sync`` from ``rst_n``, ``rst_quad_n[2]``
     - flat
     - func
     - +2.864
     - +6.044
     - +0.300
     - +0.840
     - 4762
     - ``u_quad_sw/u_result_port/done_sf[9]$_DFFE_PN1P_/RESET_B`` (removal, fast)
   * - ``u_quad_sw/u_reset_sync`` from ``rst_n``, ``rst_quad_n[2]``
     - flat
     - shift
     - +28.242
     - +35.516
     - not timed
     - not timed
     - 4762
     - ``u_quad_sw/u_slots/g_slot[1].g_parity[0].histogram[369]$_DFFE_PN0P_/RESET_B`` (recovery, slow)
   * - ``u_quad_se/u_reset_sync`` from ``rst_n``, ``rst_quad_n[3]``
     - flat
     - func
     - +2.864
     - +6.045
     - +0.300
     - +0.840
     - 4762
     - ``u_quad_se/u_result_port/done_sf[9]$_DFFE_PN1P_/RESET_B`` (removal, fast)
   * - ``u_quad_se/u_reset_sync`` from ``rst_n``, ``rst_quad_n[3]``
     - flat
     - shift
     - +28.160
     - +35.495
     - not timed
     - not timed
     - 4762
     - ``u_quad_se/u_slots/g_slot[1].g_parity[0].histogram[369]$_DFFE_PN0P_/RESET_B`` (recovery, slow)

Port rows and every row in shift are timed against the SDC's bound on the
asynchronous inputs, a ``set_max_delay -ignore_clock_latency`` of one period
(8.333 ns in func, 40 ns in shift). The SDC waives hold from these ports, so
removal is not timed there. In shift that covers every reset pin, because
the bypass joins each pin to its port. At the top level, each quadrant's
``rst_n`` pin is timed by the setup arc of the partition view, which is
marked "setup" in the ``rst_n`` and ``rst_quad_n`` rows.

The top's copies of the quadrant reset reset no flop. Their output is read
as data by the staging flops (``ready``, ``in_reset``, ``reset_seen_n``) and,
through ``ready_next``, by the crossbar's ``bank_ready``. Their rows give
setup and hold on the paths from the synchronizer to those five pins.

Every figure is positive. The smallest recovery margin is +0.804 ns
(``u_rst_core`` from ``rst_n``, slow corner, top and flat) and the smallest
removal margin is +0.299 ns (``u_result_port/done_sf[9]`` in the quadrant,
fast corner), both in func. Recovery and removal are therefore met at both
corners on every reset of the
final databases. The worst of each level and mode:

.. list-table::
   :header-rows: 1

   * - level, mode
     - recovery, slow (ns)
     - recovery, fast (ns)
     - removal, fast (ns)
     - removal, slow (ns)
   * - partition, func
     - +1.377
     - +2.787
     - +0.299
     - +0.836
   * - partition, shift
     - +13.162
     - +17.301
     - not timed
     - not timed
   * - top, func
     - +0.804
     - +5.291
     - +0.402
     - +1.172
   * - top, shift
     - +27.279
     - +35.280
     - not timed
     - not timed
   * - flat, func
     - +0.804
     - +5.291
     - +0.300
     - +0.840
   * - flat, shift
     - +27.279
     - +35.280
     - not timed
     - not timed

The worst removal path in the flat session, fast corner, is the quadrant's
own reset tree against a later clock leaf (the session's worst-path report,
shortened; the same path in ``u_quad_se`` reads the same)::

    0.002    1.207 ^ u_quad_nw/u_reset_sync/stage2$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    0.145    1.353 ^ u_quad_nw/u_reset_sync/stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.042    1.395 v u_quad_nw/u_reset_sync/_5_/Y (sg13g2_nand2_2)
    0.031    1.425 ^ u_quad_nw/u_reset_sync/_7_/Y (sg13g2_nand2_2)
    0.064    1.490 ^ u_quad_nw/u_result_port/place15398/X (sg13g2_buf_1)
    0.000    1.490 ^ u_quad_nw/u_result_port/done_sf[9]$_DFFE_PN1P_/RESET_B (sg13g2_sdfrbpq_1)
    ...
    0.002    1.333 ^ u_quad_nw/u_result_port/done_sf[9]$_DFFE_PN1P_/CLK (sg13g2_sdfrbpq_1)
    0.050    1.383   clock uncertainty
   -0.121    1.262   clock reconvergence pessimism
   -0.072    1.190   library removal time
             0.300   slack (MET)

The flat rows are the figures to quote for the quadrant reset pins. From
``rst_quad_n[3]`` to ``u_quad_se/u_reset_sync`` the bound reads +1.028 ns
flat, against +1.377 ns for the partition alone with its 55% port budget
and +2.296 ns at the top with the view. The view times ``rst_n``
by a negative setup arc at the slow corner (-1.346 ns in the hand-off view), which nets the quadrant's
clock insertion against the pin's own path. The bound ignores clock
latency, so at the top level it is credited with that insertion.

This run does not cover the typical corner, and it gives no figure for
reset assertion beyond the port bound, nor any metastability figure for the
synchronizers' first stages. Register pins with a tied-off reset (188 in
each quadrant) are reached by no reset and fall in no group. Sign-off's top
timing reads its own copy of the kit's single-port SRAM Liberty, while this
script reads the kit's file as ``scripts/flat_timing.tcl`` does. The
figures agree anyway. Each level's fast SPEF differs from its slow one only
in the capacitance unit (0.88 pF against 1.12 pF), so wire resistance is the
same at both corners.

The script was seen failing on bad input in partition sessions (func, slow
corner). With a reset port ``rst_spare_n`` and a synchronizer
``u_rst_missing`` that do not exist, it printed ``reset port rst_spare_n not
found`` and ``reset synchronizer u_rst_missing not found as two stages``
and exited 1, and the table script ended with ``RESET TIMING FAIL``. With
``scan_en`` given as a reset port it printed ``scan_en: no timed pin in its
fan-out``, and with a copy of the SPEF that lacks the net of
``u_reset_sync``'s output it printed ``1 drivers on the reset nets have no
parasitics``. Both exited 1.

Restart run on the final netlist
--------------------------------
Run of 2026-12-24 at 17:55: ``make restart-netlist`` (``scripts/restart_netlist.py
--threads 2``) on the final netlists. The top is the netlist of its last
round (``build/mazaruni_rte/results/ihp-sg13g2/mazaruni_rte/skew/6_final.v``),
and each of the four quadrant instances is the partition's netlist after its
antenna round
(``build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/antenna/6_final.v``). No
part of the design is RTL in this run. The same test on run 21's fourth
round with the partition's ECO netlist, earlier that day, gave every figure
below unchanged. In the clean rebuild (run record Clean rebuild for release
1.0), ``make restart-netlist`` ran again at 03:25 on 2026-12-25 on that
rebuild's final netlists, whose top came from the late-clock rule: ``RESTART
PASS``, ``restart_cycles_max 7``, and the stop and restart times of all
twelve rows equal those below to the 0.1 ns kept here.

Simulation
~~~~~~~~~~

The two netlists are compiled together with Verilator 5.046 (``--timing``,
two-state). Standard cells are modelled from the functions in the kit's
typical Liberty by Yosys 0.69, without delays. The clock gate cell
``sg13g2_slgcp_1`` (the stop gate in every quadrant and the ``clk_cfg``
gate at the top) has no function in the Liberty, so the latch and AND
model of ``scripts/scan_shift_check.py`` is used. The SRAMs are the kit's
functional models (``FUNCTIONAL``), whose two-port core is the ideal one.
Every flop and memory starts from a random value
(``+verilator+rand+reset+2``, seed 1), and every pass begins with ``rst_n``.

The script binds a probe into every ``rte_quadrant`` instance. It counts the
hit words on ``ev_valid`` and ``ev_data`` at each ``clk_core`` edge at which
``ctl_clk_en`` opens the stop gate, and notes when ``ctl_ready`` rises. A
hit granted into a closed gate therefore counts as lost.

Test
~~~~

The test runs one pass for every event, twelve in all.

.. list-table::
   :header-rows: 1

   * - event
     - case and traffic
     - what is done
   * - quadrant stop
     - ``workload``, sub-frames 0 to 3 (two of 16,400 hits), lanes at 55%
       paced evenly, ``out_ready`` 90%
     - ``quad_stop_req[q]`` rises at 30% of sub-frame 3. The quadrant runs
       on while hits wait for it. After 300 core cycles the lanes are held
       until the restart. The quadrant stops, its gate stays closed for 200
       core cycles, and the request falls at a random point of a cycle.
   * - ``clk_tdc`` stop
     - as above
     - ``clk_tdc`` is held low for 60 core cycles at 20% of sub-frame 3.
   * - ``clk_out`` stop
     - as above
     - ``clk_out`` is held low from the drained stream at 60% of sub-frame 3
       until the merge has written a new trailer.
   * - ``rst_quad_n[q]``
     - ``quad_reset``, 8 sub-frames, lanes at 35% paced evenly,
       ``out_ready`` 80%
     - Asserted for 20 core cycles at 40% of sub-frame 3 on a running
       quadrant. Lanes run on, so hits for q arrive from its first ready
       cycle.
   * - ``rst_tdc_n``
     - as above
     - As in the test ``resets``. Every lane offers a word at the edge
       before the assertion and its next word at the first edge after the
       release.
   * - ``rst_out_n``
     - as above
     - As in the test ``resets``, with at least two trailers waiting and
       ``out_ready`` high from the release.

For a quadrant the stop time is the fall of ``quad_running`` and the
restart time the fall of ``quad_stop_req``. For ``clk_tdc`` and ``clk_out``
they are the last rising edge before the gap and the first after it, and for
a reset its assertion and release. The latency is counted in the
domain's own cycles up to the port at which work is taken again
(``quad_running``, ``tdc_ready`` on all lanes, ``out_valid``). For
``rst_quad_n[q]`` it is counted from the rise of ``ctl_ready`` to the first
hit taken at q's pins. The release to ``ctl_ready`` took 258 core cycles in
every quadrant, which is the counter SRAM clear.

A lane word that was offered and not accepted, a hit that never reached its
quadrant, and a result or trailer of the model's stream that was not
received are counted as lost. More hits taken at a quadrant's pins than
were sent for it, a result not in the model's stream and a word after the
last trailer are counted as duplicated.
The hits of a reset quadrant that the top drops until the quadrant is ready
are listed apart, because the specification drops them. The model column is
the testbench's own check of every sub-frame against the stream that the
reference model wrote into ``tests/cases``, with the status registers.

Results
~~~~~~~

Every pass sent 34,800 hits (stops) or 25,284 hits (resets).

.. list-table::
   :header-rows: 1

   * - domain
     - event
     - stop (ns)
     - restart (ns)
     - own cycles
     - words sent
     - words received
     - hits taken
     - hits dropped
     - lost
     - duplicated
     - model
   * - ``clk_core`` q0
     - stop
     - 64,101.6
     - 65,842.0
     - 4
     - 34,954
     - 16
     - 34,800
     - 0
     - 0
     - 0
     - match
   * - ``clk_core`` q1
     - stop
     - 162,951.1
     - 164,686.0
     - 4
     - 34,954
     - 16
     - 34,800
     - 0
     - 0
     - 0
     - match
   * - ``clk_core`` q2
     - stop
     - 261,817.4
     - 263,556.6
     - 4
     - 34,954
     - 16
     - 34,800
     - 0
     - 0
     - 0
     - match
   * - ``clk_core`` q3
     - stop
     - 360,633.6
     - 362,371.2
     - 4
     - 34,954
     - 16
     - 34,800
     - 0
     - 0
     - 0
     - match
   * - ``clk_tdc``
     - stop
     - 453,067.9
     - 453,572.9
     - 1
     - 34,954
     - 16
     - 34,800
     - 0
     - 0
     - 0
     - match
   * - ``clk_out``
     - stop
     - 565,946.8
     - 587,214.5
     - 7
     - 34,954
     - 16
     - 34,800
     - 0
     - 0
     - 0
     - match
   * - ``rst_quad_n[0]``
     - reset
     - 634,440.9
     - 634,607.6
     - 4
     - 25,582
     - 72
     - 25,111
     - 173
     - 0
     - 0
     - match
   * - ``rst_quad_n[1]``
     - reset
     - 743,849.7
     - 744,016.4
     - 4
     - 25,582
     - 80
     - 25,150
     - 134
     - 0
     - 0
     - match
   * - ``rst_quad_n[2]``
     - reset
     - 853,250.1
     - 853,416.8
     - 5
     - 25,582
     - 79
     - 25,148
     - 136
     - 0
     - 0
     - match
   * - ``rst_quad_n[3]``
     - reset
     - 962,642.2
     - 962,808.9
     - 6
     - 25,582
     - 74
     - 25,127
     - 157
     - 0
     - 0
     - match
   * - ``rst_tdc_n``
     - reset
     - 1,048,885.4
     - 1,048,925.4
     - 3
     - 25,582
     - 90
     - 25,284
     - 0
     - 0
     - 0
     - match
   * - ``rst_out_n``
     - reset
     - 1,220,182.8
     - 1,220,262.8
     - 6
     - 25,582
     - 90
     - 25,284
     - 0
     - 0
     - 0
     - match

The limit of 8 own cycles holds in every row, and no event was lost or
duplicated. Lines from the log (``build/restart-netlist-final/netlist/restart.log``)::

    restart of quadrant 0: 4 cycles
    RESTART clk_core_q0 stop: stop 64101.571 ns, restart 65842.009 ns, 4 cycles, sent 34954, received 16, hits 34800, taken 34800, dropped 0, lost 0, duplicated 0, model match
    clk_out stopped until trailer 3 was written, out_valid 0
    restart of clk_out: 7 cycles
    quadrant 3 lost sub-frames 2 to 3
    rst_quad_n[3]: ctl_ready 258 core cycles after the release, first hit 6 cycles later
    rst_tdc_n: tdc_ready back 3 clk_tdc edges after the release
    rst_out_n after 5 trailers: out_valid back 6 clk_out edges after the release
    FIGURE restart_cycles_max 7
    0 mismatches in test restart
    BENCH PASS

The same test on the RTL (``--rtl``, the files of the design description)
gave every figure above unchanged. The two runs share the seed, so the
netlist run repeats the RTL run cycle for cycle. On run 21's fourth round,
seeds 2 and 3 (``--no-build --seed N``) also passed every row, with the same
latencies except 7 cycles for ``rst_quad_n[3]`` with seed 2. A seed moves
the request phases, the stream sink and the start state, not the lane
words.

.. list-table::
   :header-rows: 1

   * - run
     - compile
     - simulation
   * - netlists
     - 186 s, 2,006 MiB peak (2 jobs)
     - 15 s, 16 MiB peak, about 1.22 ms simulated
   * - RTL
     - 25 s, 487 MiB peak (3 jobs, on run 21's fourth round)
     - 3 s

Checks seen failing
~~~~~~~~~~~~~~~~~~~

With ``--plusarg restart_drop_word`` the testbench discards the tenth
stream word of the first pass. The script then ended with ``RESTART FAIL``,
the row of ``clk_core`` q0 read lost 1 and model "differs (2)", and the log
read ``mismatch at 98743 ns: sub-frame 3: missing result 182000034c000008``.

A copy of the top netlist with the ``ev_valid[0]`` pin of ``u_quad_se``
tied to 0 held the first pass until the watchdog ended it at 1,000,001 core
cycles. The script reported no record for any domain, "the testbench did not
pass" and ``RESTART FAIL``.

What the run does not show
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Timing. No delay is simulated, so setup, hold, recovery and removal at the
  stop gates and reset synchronizers rest on static timing alone.
* Unknown values. The simulation is two-state and starts from random
  values, so X-propagation after power-up is not shown here. The four-state
  reset check covers the reset values.
* A clock stopped mid-pulse, a runt pulse, or a request at the very edge of
  a synchronizer flop. ``clk_tdc`` and ``clk_out`` stop low after a whole
  cycle.
* A stop with hits in flight. A quadrant closes its gate only when no work
  waits for it, and here the lanes are held before that. A copy of the top
  netlist in which ``u_quad_se`` takes its ``ctl_clk_en`` from
  ``quad_running[3]``, so that the gate closes three cycles early, also
  passed. The drain cycles of the stop controller are therefore not shown
  to be needed by this run.
* Losses inside a quadrant beyond its input pins, which show only through
  the comparison of results with the model.
* Read and write collisions in the two-port SRAMs, which the kit's ideal
  model does not corrupt.
* The second half of case ``workload``, and the sustained rate while a
  domain is stopped.
* A fixed bound for a quadrant reset. Its figure depends on when the next
  hit for that quadrant arrives.

