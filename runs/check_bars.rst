Check bars restored
===================

Four of the project's own checks were weaker than the requirements. This
record gives each change, the failing run that shows it and the figures of
the build of 2026-12-26, which rebuilt both levels from the committed flow
at the same thread counts as before.

Per-bank rate
-------------

The saturate part of the backpressure run passed at any rate above 0.80
hits per core cycle and bank, and read 0.864 to 0.869 over its whole window.
Probes into the RTL (a scratch build, not kept) showed where the cycles
went with the old stimulus. Every lane carried hits for both hot banks, so
a lane whose queue for one bank was full held the other bank's hits behind
it. Before the first pass the banks then took only 0.86 and 0.81 hits per
cycle with no pass running, while the lane FIFOs stayed full. The passes
took 1,358 and 1,322 bank cycles, and hits of S+2 waited at the barrier
while the pass for S ran.

The part now gives each bank its own four lanes, which wait for
``tdc_ready``, and measures at the ports:

* idle window: from the trailer of S-1 to the last end marker of S, where
  no pass runs; bar 1.0 hit per core cycle,
* pass window: from that marker to the trailer of S, where only the pass for
  S can run; bar 8/9, the share that the specification leaves the hits,
* both windows end at the bank's last accepted hit of S+1 and open only
  once every lane of the bank has been held back, which shows a full lane
  FIFO. A lane held back less often than every 28 core cycles fails the
  run. A window may count up to 3 hits short, because the port learns of a
  freed FIFO entry two or three ``clk_tdc`` cycles late.

.. list-table::
   :header-rows: 1

   * - run
     - idle rate
     - rate while a pass can run
     - whole window
   * - old bench, direct Verilator build
     - not measured
     - not measured
     - 0.869
   * - new bench, top sign-off bench (``--only lock,design,bench,coverage,mutants``)
     - 1.000 in each bank (1,872 hits in 1,872.1 cycles)
     - 0.906 (bank 0), 0.910 (bank 5)
     - 0.876

The new check was run on two scratch copies of the RTL, which were not
kept:

* the pass takes a bank cycle after two busy ones (``PASS_STARVE_CYCLES``
  2): ``saturated bank 0 took 0.828 hits per core cycle while a pass could
  run, under 0.889``, ``BENCH FAIL``,
* the bank takes a hit every other cycle: ``saturated bank 0 took 0.500
  hits per core cycle with no pass running, under 1.000``, ``BENCH FAIL``.

With the new bench the top's mutants stay at 28 of 30 (20 of 20 in control
logic) and its coverage at 99.34% of lines and 97.72% of branches. The
quadrant's bench passed (14 of 14). The new part was not run on the
netlists outside sign-off's own bench runs.

The probes also showed that the pass takes a bank cycle every tenth cycle
under full load, because its starve count restarts in the cycle after a
forced read, where the specification gives one after eight busy cycles.
The pass then takes longer than the specification's figure, and the hits
more than their share. This was not changed.

Unconstrained endpoints in flat timing
--------------------------------------

``scripts/flat_timing.tcl`` counted ``check_setup -unconstrained_endpoints``
and printed the count without failing on it, and every recorded run printed
``unconstrained 4`` in func and ``unconstrained 8`` in shift. The script now
reads the verbose list and fails on each endpoint that its allowance does
not name for the mode, or that no ``set_max_delay`` path reaches.

The list, first read on the synthesized top netlist with the partition's
synthesized netlist in each quadrant (sta, slow corner, no SPEF)::

    func:  g_stop[0..3].u_stop.u_request_sync.stage1$_DFF_PN0_/D
    shift: the same four, and g_stage[0..3].u_stage.reset_seen_n$_DFF_P_/D

All eight are top registers, not partition ones, and the recorded sign-off
runs of both levels passed with them in place. Each is a real path, and each
is already bounded:

* the stop requests' first synchronizer stages take ``quad_stop_req[q]``,
  which has no input delay because it is asynchronous. The SDC holds the
  port's path to one core period with ``set_max_delay 8.333
  -ignore_clock_latency -from`` the asynchronous inputs, and ``report_checks
  -from quad_stop_req[0]`` times it in the path-delay group (slack 9.450 ns
  on the synthesized netlist);
* in shift, ``test_mode`` passes each quadrant's reset straight through its
  synchronizer, so ``reset_seen_n`` in the top's quadrant stage reads
  ``rst_n`` and ``rst_quad_n`` as data. The shift SDC bounds those ports'
  paths in the same way (40 ns; slack 40.177 ns).

The constraints were left as they are, since the ports are asynchronous and
their bound is the ``set_max_delay`` that the SDC gives with its reason. The
allowance names the two groups with that reason, and the script checks that
a path-delay bound reaches each one.

Unread-input allowance
----------------------

The top's sign-off configuration allowed ``unread_input`` on every bit of
``s_axi_wdata`` and ``s_axi_wstrb``, while the register file reads
``s_axi_wdata[7:0]`` and ``s_axi_wstrb[0]``. It now names
``s_axi_wdata[8]`` to ``[31]`` and ``s_axi_wstrb[1]`` to ``[3]``, as the
address allowance names its two bits.

The check was then run with ``FLAT_ALLOW_UNCONSTRAINED=0``, which excuses
nothing, on the partition's sign-off netlist and SPEF of 2026-12-26 and the
top's synthesized netlist without a SPEF (slow corner). It failed on each of
the endpoints, besides the missing SPEF::

    FLAT func slow problem: unconstrained endpoint g_stop[0].u_stop.u_request_sync.stage1$_DFF_PN0_/D
    ...
    FLAT func slow setup_wns -55.787 tns -132819.234 hold_wns -35.243 unconstrained 4 allowed 0 ...
    FLAT func slow FAIL, 9 problems
    FLAT shift slow problem: unconstrained endpoint g_stage[0].u_stage.reset_seen_n$_DFF_P_/D
    ...
    FLAT shift slow setup_wns -18.435 tns -42031.404 hold_wns -35.243 unconstrained 8 allowed 0 ...
    FLAT shift slow FAIL, 13 problems

With the allowance the same inputs print ``unconstrained 4 allowed 4`` and
``unconstrained 8 allowed 8``, each allowed endpoint with its path-delay
slack. The slack figures of these runs mean nothing, since the top has no
clock tree or parasitics. Flat timing was not run on a routed top in this
build, because the top's detailed route had not ended when the work was
committed.

Strict antenna bar
------------------

``scripts/strict_antenna.sh`` listed every place over a ratio of 200 but
failed only above 220, a bar set after the top's run failed at 200 and never
derived. It now fails on any place over 200, the kit's
``ANTENNACUMAREARATIO``.

.. list-table::
   :header-rows: 1

   * - GDS
     - places over 200
     - outcome
   * - partition, final GDS of 2026-12-26 (``antenna/6_final.gds``)
     - 0
     - exit 0, about 8 minutes
   * - top, release 1.0's final GDS (clean rebuild of 2026-12-25)
     - 2 (200.5 and 200.2, ``release_rebuild.rst``)
     - would fail at 200; the GDS is gone with that machine, and the run
       was not repeated
   * - top of release 1.1, base route of 2026-12-26 (``base/6_final.gds``),
       before its ECO and antenna rounds
     - 12 (475.6, 412.5, 250.9, 250.9, 233.3, 210.8, 203.1, 200.6, 200.6,
       200.1, 200.1, 200.1)
     - exit 1, 19:11 to 20:27 beside the top's sign-off run

The base route's GDS merges the partition before its antenna round
(``QUAD_VARIANT=eco``), as its flow views were written from it; the top's
antenna round merges the partition's final GDS. The place at 233.3
(x = 345.9 um, y = 865.4 um) lies inside ``u_quad_sw`` and belongs to that
earlier partition layout, whose final GDS has none. The place at 210.8
(789.2 um, 249.3 um) lies over the first output FIFO SRAM. The other ten
are the top's own nets in the spine and the bands, among them the four that
the router's check leaves over 200 (475.6 at ``spine_feed_464/A``, 250.9 at
``wire20227/A``).

Sign-off's own antenna check passed the partition's final layout again
(``antenna``, 1 of 1, in ``make signoff-quad``). On the top's base route it
fails 4 nets, the router's four (``net23713`` at 475.06, ``spine_feed_1296_net``
at 250.41, ``back_data[8]`` at 337.50 on Metal4 and one more), while the
strict check finds 12 places. So sign-off's check still passes places that
the strict check fails, and the ``tool:`` row in ``signoff/pending`` stays,
with the figures of this run. No diode was added for the strict bar: the
top's antenna round, which places diodes at a ratio of 200, runs after the
ECO rounds, and they were not run on this base because of its setup miss.

Partition sign-off
------------------

The partition was rebuilt from the committed flow on 2026-12-26, at the
same thread counts, and reproduced its recorded figures: setup +0.080 ns,
hold +0.052 ns (fast), 28,680 cells, 67.52 mW. Its first ``make
signoff-quad`` failed only ``record``, on the two new bench figures. After
``signoff run --only bench --record``, ``make signoff-quad`` gave SIGNOFF
PASS with 30 checks (2,631 s at 4 threads), and ``signoff run --release``
(own ``--out``) gave SIGNOFF PASS with 30 checks.

Top of release 1.1 in this build
--------------------------------

The top ran again from synthesis with the committed flow at 12 threads, on
the partition of this build, and followed trial 8 of ``top_release11.rst``
step for step. Its route stage was stopped once in the first antenna
round and ran again from the clock tree database at 12 threads, 14:05 to
18:59 UTC.

.. list-table::
   :header-rows: 1

   * - stage
     - trial 8
     - build of 2026-12-26
   * - placement, worst setup
     - -0.10 ns
     - -0.10 ns (992 s, against 784 s)
   * - detailed route, violations after the first pass
     - 84,255
     - 84,255
   * - detailed route, passes to 0 violations
     - 41
     - 41
   * - antenna violations before the first antenna round
     - 311
     - 311
   * - antenna rounds: violations found, diodes inserted
     - 311, 34, 8; 439, 60, 9
     - 311, 34, 8; 439, 60, 9
   * - detailed route with its antenna rounds (``5_2_route``)
     - 2 h 51 min
     - 4 h 37 min (16,606 s; the stage with global route 17,660 s)

The counts are equal pass for pass. The later passes and the antenna rounds
kept one of the 12 threads busy for most of their time (load average 1.0
at 17:46), and they ran slower than in trial 8 on this machine; the cause
was not traced.
The router's own check leaves four nets over the cumulative ratio of 200 on
Metal2 after its last round, each at a cell input:
``spine_feed_464/A`` (475.1), ``wire20227/A``, ``g_stage[0].u_stage``'s
``capture_data[8]`` flop and ``spine_feed_486/A``
(``reports/.../base/drt_antennas.log``). The ECO and antenna rounds of the
committed flow, which add diodes at a ratio of 200, were not run on this
base, since its setup is the open item below.

``make top-final`` (663 s) and sign-off's extraction of the base
(``make top-eco-spef``, 833 s at 1 thread) followed. The flow's own finish
report reads -0.96 ns of setup (its estimated parasitics); sign-off's
extraction reads the figures below.

Flat timing on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing TOP_OUT=build/signoff/mazaruni_rte.base``, the base's
sign-off netlist and extraction with the partition's sign-off netlist and
SPEF of this build in each quadrant::

    FLAT func fast setup_wns 2.407 tns 0.000 hold_wns 0.048 unconstrained 4 allowed 4 ...
    FLAT func fast PASS
    FLAT func slow setup_wns -1.652 tns -472.239 hold_wns 0.182 unconstrained 4 allowed 4 ...
    FLAT func slow FAIL, 1 problems
    FLAT shift fast setup_wns 17.306 tns 0.000 hold_wns 0.048 unconstrained 8 allowed 8 ...
    FLAT shift fast PASS
    FLAT shift slow setup_wns 13.653 tns 0.000 hold_wns 0.182 unconstrained 8 allowed 8 ...
    FLAT shift slow PASS

The one problem is the setup slack of -1.652 ns in func at the slow corner,
as in trial 8. The unconstrained endpoints are the four stop-request
synchronizers in func, and those with the four quadrant stages'
``reset_seen_n`` in shift, all named by the allowance; no other endpoint
is unconstrained on the routed top. With ``FLAT_ALLOW_UNCONSTRAINED=0``
the func run at the slow corner on the same inputs fails on each of the
four (``unconstrained 4 allowed 0``, ``FAIL, 5 problems``, the fifth being
the setup slack).

Crossings of the top
~~~~~~~~~~~~~~~~~~~~

The first sign-off run on the base route (``signoff run -D variant=base``,
own ``--out``) failed ``crossings`` on two entries that release 1.1's lane
FIFOs had outgrown, since no top sign-off had run on a netlist of release
1.1 before:

* ``unlisted/func``: 9 crossings from ``g_lane[*].u_fifo.read_bin[5]`` and
  ``write_bin[5]`` into the pointer synchronizers. Bit 5 is the top bit of
  the 6-bit pointers, where the Gray code equals the binary count
  (``rte_lane_fifo.sv``), and synthesis kept the binary flop's name for the
  merged pair in 5 and 4 of the 8 lanes. The synchroniser entry now names
  both bits, with the reason that it already gave for the output FIFO's
  ``commit_bin[9]``.
* ``qualified/g_lane[*].u_fifo.store``: its list of receivers still named
  ``head_request``, ``second`` and ``second_bank`` of release 1.0's lane
  window. Release 1.1's window loads only ``head`` and ``head_bank`` from
  the FIFO, and the entry now names those two.

``signoff run -D variant=base --only crossings`` (own ``--out``) then passed
7 of 7 items on the same netlist.

Sign-off on the base route
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mazaruni_rte.toml -D variant=base -j 6`` (own
``--out``, from 19:25) on the base route, before the configuration's
crossing fix above; it ended at 20:55 with ``SIGNOFF FAIL`` (24 passed;
failed crossings, antenna, drc, lvs, slack, electrical, record). The base is
not the database that sign-off names for
the top (``variant = "skew"``, after the ECO, antenna and last rounds), so
this run shows what those rounds have still to mend:

.. list-table::
   :header-rows: 1

   * - check
     - outcome on the base route
   * - lock, design, size, bench, structure, equiv, coverage, gatesim,
       grid, power, placement, parasitics, corners, macros, rtl, clocks,
       constrained, ir, exceptions, sdc, routing, mutants
     - PASS; ``structure`` 7 of 7 with the narrowed unread-input allowance
   * - crossings
     - FAIL, 5 of 7: the lane FIFO entries above; 7 of 7 after the fix
   * - antenna
     - FAIL: the router's four nets over 200
   * - slack
     - FAIL, 38 of 39: setup -1.6516 ns in func at the slow corner,
       ``g_lane[7].u_window.g_queue[5].u_queue.valid[0]`` to
       ``u_crossbar.bank_word[127]``, 1,357 of 30,087 endpoints
   * - electrical
     - FAIL, 11 of 19: 64 pins over the slew limit at the slow corner (worst
       ``spine_feed_2008/A``, 3.687 ns against 2.507) and up to 64 over the
       300 fF capacitance limit (worst ``u_crossbar.bank_valid[5]``, 571.2 fF)
   * - lvs
     - FAIL, 10 of 11: ``gds/macros``, since the base merges the partition's
       GDS before its antenna round and sign-off compares the partition's
       final GDS; the top's antenna round merges the final one
   * - drc
     - ERROR, 2 of 3: the kernel stopped klayout for want of memory
       (``Out of memory: Killed process ... klayout.bin``, 15.0 GB resident)
       at 20:16, in rule ``AFil.c``, while the strict antenna check, LVS and
       flat timing shared the 48 GB machine; run again alone below
   * - record
     - FAIL, 9 of 18: the top's rows in ``runs/signoff.csv`` are those of
       release 1.0's build before its rebuild (setup +0.020 ns, 42,179
       cells), and five bench figures of release 1.1 have no top row

The ECO rounds of the committed flow size and buffer the routed database,
and the antenna round adds diodes at a ratio of 200 and merges the
partition's final GDS; for release 1.0 these rounds led from a base at
-1.197 ns to SIGNOFF PASS. They were not run here, because the setup miss
of 1.652 ns is larger and their first round made it worse in trial 8.

DRC and antenna on the base route, run again alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both on the same base route and netlist as above, each with its own
``--out``, on 2026-12-26 and 27, with signoff 1.6d:

* ``--only antenna -D variant=base`` (22:16, 132 s): FAIL on the same four
  nets as the router's check (``net23713`` at ``spine_feed_464/A``, ratio
  475.06; ``spine_feed_1296_net`` at ``wire20227/A``, 250.41;
  ``back_data[8]`` on Metal4, 337.50; one more), with the note that the
  inputs of ``rte_quadrant`` are not checked for want of
  ``ANTENNAGATEAREA`` in its abstract. The strict antenna check finds 12
  places over 200 on this GDS, so the ``tool:`` row stands.
* ``--only drc -D variant=base -j 3`` (22:15 to 00:13, 7,085 s, alone on
  the machine but for CI; klayout up to about 14 GB): FAIL, 3 of 4.
  The front-end and well tables found no marker. The back-end table
  reports 8,192 markers of rule 3.1 ``metal1_pin_Offgrid``, from
  (26.431, 787.66) to (3169.889, 2899.44), and no other rule.

A scan of the checked GDS for ``Metal1`` pin shapes off the 5 nm grid
(a klayout script, not kept) finds them in the definitions of six of the
kit's SRAM cells only (``RM_IHPSG13_1P_BLDRV``, ``RM_IHPSG13_2P_COLDEC2``,
``RM_IHPSG13_2P_COLDEC2_AB``, ``RSC_IHPSG13_CBUFX8``,
``RSC_IHPSG13_WLDRVX4``, ``RSC_IHPSG13_WLDRVX8``, 14 shapes in all, for
example a pin at local x 0.001 in ``RM_IHPSG13_1P_BLDRV``), and no instance
placed off the grid. The markers are therefore inside the SRAMs of the
quadrants. The run's note names only the output FIFO SRAM as a black box,
where run 21's top named ``rte_quadrant`` too: the base merges the
partition's GDS from before its antenna round, not the final GDS that the
configuration names for the partition, and sign-off checked the partition
and its SRAMs inside. The antenna round merges the final GDS, so the last
round's DRC is expected to treat the partition as a black box again; that
was not run.
