Top placement on a quadrant abstract
====================================

Runs: ``flow/mazaruni_rte`` through detailed placement in development
builds, 2026-12-22. The floorplan runs used a stand-in of the top's RTL and
a quadrant abstract of the planned size, so their figures are estimates. One
last run placed the real RTL on the routed quadrant's abstract. Slow corner,
5% OCV, 250 ps uncertainty, ideal clocks.

The first floorplan used the plan's bands: a north band of 240 um, a spine
of 80 um and a 60 um gap between the FIFO macros. About 320 signals pass
between the northern quadrants and the south band, and 80 um of spine holds
about 200 routing tracks once derated, so global route overflowed in the
spine. The run that decided the present floorplan widened the north band to
320 um, the spine to 160 um and the FIFO gap to 120 um; the plain channel
stays at 30 um.

::

    wns max -1.02
    tns max -77.65
    gen_lane[7].u_window.second_bank[0]$_DFFE_PN0P_/D   7.85   8.87   -1.02 (VIOLATED)

On the stand-in the worst paths end in the lane windows of the eastern
lanes, which sit under their pins far from the allocator at the middle of
the north band, so the allocator's one-cycle loop back to the windows
crosses half the die.

.. list-table::
   :header-rows: 1

   * - real RTL on the routed quadrant abstract
     - value
   * - synthesis
     - 41,861 cells, 6,456 flops, about 618,000 um2 of logic
   * - die
     - 2,916 x 3,470 um
   * - setup WNS, TNS
     - -6.16 ns at ``g_stop[2].u_stop.grant_enable``, -5,848 ns
   * - asynchronous paths
     - -2.03 ns, reset into a quadrant's reset synchronizer
   * - clk_out, clk_tdc, clk_cfg slack
     - +0.54, +4.57, +3.23 ns
   * - early sign-off on the placed database
     - SIGNOFF PARTIAL

Repair after placement drove repeaters straight across the quadrant
abstracts, and the spine and channel filled with buffers. The fences shaped
only global placement, because the placer counted every blockage inside
them and its timing-driven mode stopped with RSZ-2008 while they stood. The
stop controllers had no fence. Global route of the real placement was not
run. The target of -0.42 ns is missed by far. The fix planned is in the RTL: a register
stage between the allocator's grant and the windows far from the middle,
charged to the latency table, or the windows placed at the middle of the
band with the lane FIFOs alone under the pins. Global route of the
stand-in placement still had 6,085 overflow after 5 iterations. Repair on
global-route parasitics, planned routes for the reset nets and the
``clk_core`` trunk along the channel and spine, and a fence for the stop
controllers beside the west pins come next.
