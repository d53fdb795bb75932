Quadrant placement
==================

Run: ``make quad-place NUM_CORES=6`` at commit cdac8eb (RTL of commit
7e3d73d), 2026-12-22, in ``build/rte_quadrant``. Slow corner with maximum
RC estimates, 5% OCV on cells and nets, 250 ps setup uncertainty, scan flops
in place, ideal clocks.

The four SRAMs sit against the west core edge with the counter macros back
to back at the middle, all pins on the east edge by interface, and the stop
gate fixed beside the ``clk_core`` pin. Setup repair after global placement
took WNS from -1.97 ns (first trial, in the filter, on long nets left weak
by the 2.5 ns slew limit) to -0.19 ns; the present RTL places at -0.04 ns::

    detailed place report_design_area
    Design area 1029436 um^2 55% utilization.
    tns max -0.15
    wns max -0.04

The worst paths are the histogram update in ``u_slots`` (read-bin select
into a 64-way multiplexer and the incrementer). Hold shows 203 violations
before the clock tree, at the SRAM data inputs, which the tree step repairs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 1,348.32 x 1,379.70 um
   * - utilization (standard cells and macros over the core)
     - 55.3% after repair, 53.2% at the floorplan
   * - setup WNS, TNS
     - -0.04 ns, -0.15 ns (target WNS no worse than -0.42 ns)
   * - floorplan check
     - pass (``make check-floorplan``)
   * - early sign-off
     - SIGNOFF PARTIAL (lock, constrained, exceptions, sdc pass)

Not yet done: chains are not stitched (every flop is a scan flop, with its
scan input tied to its own output), no clock tree, no routing.
