Top placement on a quadrant abstract
====================================

Run: ``flow/mazaruni_rte`` through detailed placement in a development build,
2026-12-22, on the abstract and Liberty views of an earlier quadrant
placement (written at 07:11, before the quadrant's routing), so the figures
here are estimates. Slow corner, 5% OCV, 250 ps uncertainty, ideal clocks.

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

The worst paths end in the lane windows of the eastern lanes, which sit
under their pins far from the allocator at the middle of the north band,
so the allocator's one-cycle loop back to the windows crosses half the die.
The target of -0.42 ns is missed. The fix planned is in the RTL: a register
stage between the allocator's grant and the windows far from the middle,
charged to the latency table, or the windows placed at the middle of the
band with the lane FIFOs alone under the pins. Global route of this
placement was still running extra iterations to remove overflow when the
session ended, and no result was taken from it.
