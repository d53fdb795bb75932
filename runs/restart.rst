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

The table was written by ``scripts/reset_timing.py`` on 2026-12-24. It ran
``scripts/reset_timing.tcl`` in twelve sta sessions (three levels, two
modes, two corners), two at a time with two threads each, on the databases
and extraction of the sign-off runs:

* partition: ``build/signoff/rte_quadrant/layout/final.v`` with its
  ``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``, written
  by the partition's sign-off run of 2026-12-23.
* top: ``build/signoff/mazaruni_rte/layout/final.v`` with its SPEF, written
  by the recorded sign-off run of run 21 after its fourth ECO round. The
  quadrants are the views ``build/rte_quadrant/views/rte_quadrant_slow.lib``
  and ``rte_quadrant_fast.lib``.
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

.. written by scripts/reset_timing.py on 2026-12-24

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
     - +2.786
     - not timed
     - not timed
     - 2
     - ``u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_n``
     - partition
     - shift
     - +17.627
     - +19.036
     - not timed
     - not timed
     - 2
     - ``u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_n``
     - top
     - func
     - +1.065 (recovery, setup)
     - +5.580 (recovery, setup)
     - not timed
     - not timed
     - 24
     - ``u_rst_stream.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_n``
     - top
     - shift
     - +32.732 (recovery, setup)
     - +37.247 (recovery, setup)
     - not timed
     - not timed
     - 24
     - ``u_rst_stream.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_n``
     - flat
     - func
     - +1.019
     - +5.580
     - not timed
     - not timed
     - 28
     - ``u_quad_se/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_n``
     - flat
     - shift
     - +32.686
     - +37.247
     - not timed
     - not timed
     - 28
     - ``u_quad_se/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[0]``
     - top
     - func
     - +2.134 (recovery, setup)
     - +6.091 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[0].u_stage.u_quad_rst_sync.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[0]``
     - top
     - shift
     - +33.801 (recovery, setup)
     - +37.758 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[0].u_stage.u_quad_rst_sync.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[0]``
     - flat
     - func
     - +1.547
     - +5.849
     - not timed
     - not timed
     - 4
     - ``u_quad_nw/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[0]``
     - flat
     - shift
     - +33.214
     - +37.516
     - not timed
     - not timed
     - 4
     - ``u_quad_nw/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[1]``
     - top
     - func
     - +2.539 (recovery, setup)
     - +6.238 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[1].u_stage.u_quad_rst_sync.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[1]``
     - top
     - shift
     - +34.206 (recovery, setup)
     - +37.905 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[1].u_stage.u_quad_rst_sync.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[1]``
     - flat
     - func
     - +1.914
     - +5.982
     - not timed
     - not timed
     - 4
     - ``u_quad_ne/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[1]``
     - flat
     - shift
     - +33.581
     - +37.649
     - not timed
     - not timed
     - 4
     - ``u_quad_ne/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[2]``
     - top
     - func
     - +2.305 (recovery, setup)
     - +6.143 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[2].u_stage.u_quad_rst_sync.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[2]``
     - top
     - shift
     - +33.972 (recovery, setup)
     - +37.810 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[2].u_stage.u_quad_rst_sync.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[2]``
     - flat
     - func
     - +1.108
     - +5.610
     - not timed
     - not timed
     - 4
     - ``u_quad_sw/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[2]``
     - flat
     - shift
     - +32.775
     - +37.277
     - not timed
     - not timed
     - 4
     - ``u_quad_sw/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[3]``
     - top
     - func
     - +2.287 (recovery, setup)
     - +6.161 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[3].u_stage.u_quad_rst_sync.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[3]``
     - top
     - shift
     - +33.954 (recovery, setup)
     - +37.828 (recovery, setup)
     - not timed
     - not timed
     - 3
     - ``g_stage[3].u_stage.u_quad_rst_sync.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[3]``
     - flat
     - func
     - +1.019
     - +5.587
     - not timed
     - not timed
     - 4
     - ``u_quad_se/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_quad_n[3]``
     - flat
     - shift
     - +32.686
     - +37.254
     - not timed
     - not timed
     - 4
     - ``u_quad_se/u_reset_sync/stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_tdc_n``
     - top
     - func
     - +3.213
     - +6.450
     - not timed
     - not timed
     - 2
     - ``u_rst_lane.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_tdc_n``
     - top
     - shift
     - +34.880
     - +38.117
     - not timed
     - not timed
     - 2
     - ``u_rst_lane.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_tdc_n``
     - flat
     - func
     - +3.213
     - +6.450
     - not timed
     - not timed
     - 2
     - ``u_rst_lane.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_tdc_n``
     - flat
     - shift
     - +34.880
     - +38.117
     - not timed
     - not timed
     - 2
     - ``u_rst_lane.stage2$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_out_n``
     - top
     - func
     - +1.065
     - +5.580
     - not timed
     - not timed
     - 2
     - ``u_rst_stream.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_out_n``
     - top
     - shift
     - +32.732
     - +37.247
     - not timed
     - not timed
     - 2
     - ``u_rst_stream.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_out_n``
     - flat
     - func
     - +1.065
     - +5.580
     - not timed
     - not timed
     - 2
     - ``u_rst_stream.stage1$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``rst_out_n``
     - flat
     - shift
     - +32.732
     - +37.247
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
     - +13.161
     - +17.301
     - not timed
     - not timed
     - 4762
     - ``u_slots/g_slot[1].g_parity[0].histogram[369]$_DFFE_PN0P_/RESET_B`` (recovery, slow)
   * - ``u_rst_core`` from ``rst_n``
     - top
     - func
     - +0.772
     - +5.277
     - +0.437
     - +1.280
     - 2368
     - ``u_status_counts.lane_errors[0]$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_core`` from ``rst_n``
     - top
     - shift
     - +27.257
     - +35.267
     - not timed
     - not timed
     - 2368
     - ``u_merge.stat_shots[1]$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_core`` from ``rst_n``
     - flat
     - func
     - +0.772
     - +5.277
     - +0.437
     - +1.280
     - 2368
     - ``u_status_counts.lane_errors[0]$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_core`` from ``rst_n``
     - flat
     - shift
     - +27.257
     - +35.267
     - not timed
     - not timed
     - 2368
     - ``u_merge.stat_shots[1]$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_cfg`` from ``rst_n``
     - top
     - func
     - +13.824
     - +15.420
     - +0.481
     - +1.370
     - 98
     - ``u_axi_regs.pending_cfg[7]$_DFFE_PN0P_/RESET_B`` (removal, fast)
   * - ``u_rst_cfg`` from ``rst_n``
     - top
     - shift
     - +32.002
     - +37.029
     - not timed
     - not timed
     - 98
     - ``u_axi_regs.s_axi_arready$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_cfg`` from ``rst_n``
     - flat
     - func
     - +13.824
     - +15.420
     - +0.481
     - +1.370
     - 98
     - ``u_axi_regs.pending_cfg[7]$_DFFE_PN0P_/RESET_B`` (removal, fast)
   * - ``u_rst_cfg`` from ``rst_n``
     - flat
     - shift
     - +32.002
     - +37.029
     - not timed
     - not timed
     - 98
     - ``u_axi_regs.s_axi_arready$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_tdc_fifo`` from ``rst_n``
     - top
     - func
     - +6.264
     - +8.451
     - +0.644
     - +1.729
     - 120
     - ``g_lane[1].u_fifo.write_gray[3]$_DFFE_PN0P_/RESET_B`` (removal, fast)
   * - ``u_rst_tdc_fifo`` from ``rst_n``
     - top
     - shift
     - +31.634
     - +37.002
     - not timed
     - not timed
     - 120
     - ``g_lane[5].u_fifo.u_read_sync.stage1[2]$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_tdc_fifo`` from ``rst_n``
     - flat
     - func
     - +6.264
     - +8.451
     - +0.644
     - +1.729
     - 120
     - ``g_lane[1].u_fifo.write_gray[3]$_DFFE_PN0P_/RESET_B`` (removal, fast)
   * - ``u_rst_tdc_fifo`` from ``rst_n``
     - flat
     - shift
     - +31.634
     - +37.002
     - not timed
     - not timed
     - 120
     - ``g_lane[5].u_fifo.u_read_sync.stage1[2]$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_lane`` from ``rst_n``, ``rst_tdc_n``
     - top
     - func
     - +7.559
     - +8.907
     - +0.491
     - +1.454
     - 16
     - ``g_lane[7].u_port.tdc_ready$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_lane`` from ``rst_n``, ``rst_tdc_n``
     - top
     - shift
     - +33.453
     - +37.572
     - not timed
     - not timed
     - 16
     - ``g_lane[0].u_port.tdc_ready$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_lane`` from ``rst_n``, ``rst_tdc_n``
     - flat
     - func
     - +7.559
     - +8.907
     - +0.491
     - +1.454
     - 16
     - ``g_lane[7].u_port.tdc_ready$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_lane`` from ``rst_n``, ``rst_tdc_n``
     - flat
     - shift
     - +33.453
     - +37.572
     - not timed
     - not timed
     - 16
     - ``g_lane[0].u_port.tdc_ready$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_out_fifo`` from ``rst_n``
     - top
     - func
     - +10.856
     - +12.241
     - +0.470
     - +1.342
     - 49
     - ``u_out_fifo.write_out[4]$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_out_fifo`` from ``rst_n``
     - top
     - shift
     - +31.178
     - +36.636
     - not timed
     - not timed
     - 49
     - ``u_out_fifo.commit_gray[4]$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_out_fifo`` from ``rst_n``
     - flat
     - func
     - +10.856
     - +12.241
     - +0.470
     - +1.342
     - 49
     - ``u_out_fifo.write_out[4]$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_out_fifo`` from ``rst_n``
     - flat
     - shift
     - +31.178
     - +36.636
     - not timed
     - not timed
     - 49
     - ``u_out_fifo.commit_gray[4]$_DFF_PN0_/RESET_B`` (recovery, slow)
   * - ``u_rst_stream`` from ``rst_n``, ``rst_out_n``
     - top
     - func
     - +9.692
     - +11.839
     - +0.584
     - +1.750
     - 97
     - ``u_out_fifo.read_addr[8]$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_stream`` from ``rst_n``, ``rst_out_n``
     - top
     - shift
     - +30.245
     - +36.347
     - not timed
     - not timed
     - 97
     - ``u_out_fifo.out_data[34]$_DFFE_PN0P_/RESET_B`` (recovery, slow)
   * - ``u_rst_stream`` from ``rst_n``, ``rst_out_n``
     - flat
     - func
     - +9.692
     - +11.839
     - +0.584
     - +1.750
     - 97
     - ``u_out_fifo.read_addr[8]$_DFF_PN0_/RESET_B`` (removal, fast)
   * - ``u_rst_stream`` from ``rst_n``, ``rst_out_n``
     - flat
     - shift
     - +30.245
     - +36.347
     - not timed
     - not timed
     - 97
     - ``u_out_fifo.out_data[34]$_DFFE_PN0P_/RESET_B`` (recovery, slow)
   * - ``g_stage[0].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[0]``
     - top
     - func
     - +1.982 (setup)
     - +5.682 (setup)
     - +0.412 (hold)
     - +1.235 (hold)
     - 5 data pins
     - ``g_stage[0].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[0].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[0]``
     - top
     - shift
     - +28.462 (setup)
     - +35.632 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[1]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[0].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[0]``
     - flat
     - func
     - +1.982 (setup)
     - +5.682 (setup)
     - +0.412 (hold)
     - +1.235 (hold)
     - 5 data pins
     - ``g_stage[0].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[0].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[0]``
     - flat
     - shift
     - +28.462 (setup)
     - +35.632 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[1]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[1].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[1]``
     - top
     - func
     - +1.355 (setup)
     - +5.478 (setup)
     - +0.411 (hold)
     - +1.233 (hold)
     - 5 data pins
     - ``g_stage[1].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[1].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[1]``
     - top
     - shift
     - +28.232 (setup)
     - +35.580 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[2]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[1].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[1]``
     - flat
     - func
     - +1.355 (setup)
     - +5.478 (setup)
     - +0.411 (hold)
     - +1.233 (hold)
     - 5 data pins
     - ``g_stage[1].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[1].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[1]``
     - flat
     - shift
     - +28.232 (setup)
     - +35.580 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[2]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[2].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[2]``
     - top
     - func
     - +1.901 (setup)
     - +5.684 (setup)
     - +0.400 (hold)
     - +1.167 (hold)
     - 5 data pins
     - ``g_stage[2].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[2].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[2]``
     - top
     - shift
     - +28.562 (setup)
     - +35.686 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[5]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[2].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[2]``
     - flat
     - func
     - +1.901 (setup)
     - +5.684 (setup)
     - +0.400 (hold)
     - +1.167 (hold)
     - 5 data pins
     - ``g_stage[2].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[2].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[2]``
     - flat
     - shift
     - +28.562 (setup)
     - +35.686 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[5]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[3].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[3]``
     - top
     - func
     - +1.328 (setup)
     - +5.513 (setup)
     - +0.470 (hold)
     - +1.422 (hold)
     - 5 data pins
     - ``g_stage[3].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[3].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[3]``
     - top
     - shift
     - +28.012 (setup)
     - +35.545 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[6]$_DFF_PN0_/D`` (recovery, slow)
   * - ``g_stage[3].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[3]``
     - flat
     - func
     - +1.328 (setup)
     - +5.513 (setup)
     - +0.470 (hold)
     - +1.422 (hold)
     - 5 data pins
     - ``g_stage[3].u_stage.reset_seen_n$_DFF_P_/D`` (removal, fast)
   * - ``g_stage[3].u_stage.u_quad_rst_sync`` from ``rst_n``, ``rst_quad_n[3]``
     - flat
     - shift
     - +28.012 (setup)
     - +35.545 (setup)
     - not timed
     - not timed
     - 5 data pins
     - ``u_crossbar.bank_ready[6]$_DFF_PN0_/D`` (recovery, slow)
   * - ``u_quad_nw/u_reset_sync`` from ``rst_n``, ``rst_quad_n[0]``
     - flat
     - func
     - +2.868
     - +6.047
     - +0.300
     - +0.840
     - 4762
     - ``u_quad_nw/u_result_port/done_sf[9]$_DFFE_PN1P_/RESET_B`` (removal, fast)
   * - ``u_quad_nw/u_reset_sync`` from ``rst_n``, ``rst_quad_n[0]``
     - flat
     - shift
     - +28.681
     - +35.760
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
     - +29.049
     - +35.895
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
     - +28.233
     - +35.513
     - not timed
     - not timed
     - 4762
     - ``u_quad_sw/u_slots/g_slot[1].g_parity[0].histogram[369]$_DFFE_PN0P_/RESET_B`` (recovery, slow)
   * - ``u_quad_se/u_reset_sync`` from ``rst_n``, ``rst_quad_n[3]``
     - flat
     - func
     - +2.864
     - +6.044
     - +0.300
     - +0.840
     - 4762
     - ``u_quad_se/u_result_port/done_sf[9]$_DFFE_PN1P_/RESET_B`` (removal, fast)
   * - ``u_quad_se/u_reset_sync`` from ``rst_n``, ``rst_quad_n[3]``
     - flat
     - shift
     - +28.145
     - +35.490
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

Every figure is positive. The smallest recovery margin is +0.772 ns
(``u_rst_core`` to ``u_merge.stat_shots[1]``, slow corner) and the smallest
removal margin is +0.299 ns (``u_result_port/done_sf[9]`` in the quadrant,
fast corner), both in func. Recovery and removal are therefore met at both
corners on every reset of these two databases. The worst of each level and
mode equals sign-off's own figure for the same database (its
``timing/MODE/CORNER/sta.tsv``) to the picosecond:

.. list-table::
   :header-rows: 1

   * - level, mode
     - recovery, slow (ns)
     - recovery, fast (ns)
     - removal, fast (ns)
     - removal, slow (ns)
   * - partition, func
     - +1.377
     - +2.786
     - +0.299
     - +0.836
   * - partition, shift
     - +13.161
     - +17.301
     - not timed
     - not timed
   * - top, func
     - +0.772
     - +5.277
     - +0.437
     - +1.280
   * - top, shift
     - +27.257
     - +35.267
     - not timed
     - not timed

The worst removal path in the flat session, fast corner, is the quadrant's
own reset tree against a later clock leaf (``build/reset-timing/flat.func.fast.rpt``,
shortened)::

    0.002    1.200 ^ u_quad_se/u_reset_sync/stage2$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    0.145    1.346 ^ u_quad_se/u_reset_sync/stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.042    1.387 v u_quad_se/u_reset_sync/_5_/Y (sg13g2_nand2_2)
    0.031    1.418 ^ u_quad_se/u_reset_sync/_7_/Y (sg13g2_nand2_2)
    0.064    1.482 ^ u_quad_se/u_result_port/place15398/X (sg13g2_buf_1)
    0.000    1.483 ^ u_quad_se/u_result_port/done_sf[9]$_DFFE_PN1P_/RESET_B (sg13g2_sdfrbpq_1)
    ...
    0.002    1.325 ^ u_quad_se/u_result_port/done_sf[9]$_DFFE_PN1P_/CLK (sg13g2_sdfrbpq_1)
    0.050    1.375   clock uncertainty
   -0.120    1.255   clock reconvergence pessimism
   -0.072    1.183   library removal time
             0.300   slack (MET)

The flat rows are the figures to quote for the quadrant reset pins. From
``rst_quad_n[3]`` to ``u_quad_se/u_reset_sync`` the bound reads +1.019 ns
flat, against +1.377 ns for the partition alone with its 55% port budget
and at least +2.287 ns at the top with the view. The view times ``rst_n``
by a setup arc of -1.277 ns at the slow corner, which nets the quadrant's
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

This section follows.
