Event latency and restart latency
=================================

Runs: ``make latency`` (``scripts/event_latency.sh``, Icarus) and the
``stops``, ``resets`` and ``workload`` runs of the testbench, on 2026-12-22
at the RTL of commit 752538b.

The latency bench sends 24 single hits to each of the eight banks with no
contention, one in flight at a time, with clk_tdc's phase moved by 0.42 ns
before each hit, and measures from the clk_tdc edge that accepts the word to
the clk_core edge that writes its counter word through port B::

    nw.bank0 10.23 .. 11.14    sw.bank0 11.24 .. 12.19
    nw.bank1 10.23 .. 11.17    sw.bank1 11.27 .. 12.17
    ne.bank0 10.21 .. 11.16    se.bank0 11.21 .. 12.15
    ne.bank1 10.21 .. 11.15    se.bank1 11.24 .. 12.20
    LATENCY PASS

The worst case, 12.20 core cycles, is the specification's 12.2 against the
limit of 16. Latency was measured only for background hits with no pass
running, and the worst figure rests on sampled clock phases.

Restart latency at the ports, in the domain's own cycles:

.. list-table::
   :header-rows: 1

   * - domain
     - event
     - cycles
   * - quadrants
     - falling ``quad_stop_req`` to ``quad_running``
     - 4
   * - ``clk_tdc``
     - first edge of the restarted clock to ``tdc_ready``
     - 1 (the lane FIFO was full when the clock stopped in ``workload``)
   * - ``clk_tdc``
     - ``rst_tdc_n`` release to ``tdc_ready``
     - 3
   * - ``clk_out``
     - first edge of the restarted clock to ``out_valid``
     - 7
   * - ``clk_out``
     - ``rst_out_n`` release to ``out_valid``
     - 6

The limit is 8 in every case (``FIGURE restart_cycles_max 7``). These runs
are on the RTL. The restart run on the final netlist has not been made.
