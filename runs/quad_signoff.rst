Quadrant repair margins, ECO and SIGNOFF PASS
=============================================

Runs: ``make quad-views`` and ``signoff run signoff/rte_quadrant.toml
--record`` on commit c8d902c's configuration, 2026-12-22, 8 threads for the
flow and 5 for sign-off. The first full sign-off of the routed partition
(``quad_backend.rst``) had missed setup by 0.999 ns on two filter nets and
two SRAM read pins by capacitance.

The flow now repairs with 20% of slew and capacitance in hand, 0.1 ns of
setup margin, and no signal wire over 300 um unbuffered at placement. That
cleared slew, capacitance, parasitics, power, IR and the bench on the final
netlist, and left setup at -0.564 ns on six filter endpoints. The worst path
still ran through two filter gates legalized into the strips between the
SRAMs, driving 269 fF and 142 fF. Repair after the tree had removed the
repeaters that placement put on those nets, because the flow's estimate read
them fast enough.

::

    fail setup/func/slow_1p08V_125C: -0.56383 ns (at least 0),
      u_filter/land_valid[1]$_DFFE_PN0P_/Q to u_filter/s1_amp[5]$_DFF_PN0_/D;
      6 of 10274 endpoints miss, by 1.657 ns in all
         1  269.1093    1.3175    1.0397    4.6382 v u_filter/_06962_/Y (sg13g2_nand2_2)
         1  141.6820    2.1200    1.6945    6.3327 ^ u_filter/_06963_/Y (sg13g2_o21ai_1)

The fix is a scripted ECO on the routed database (``flow/rte_quadrant/eco.tcl``,
``make quad-eco``). It reads sign-off's extraction of the base database at
both corners, repairs design rules and setup against it, legalizes only the
new cells, and reroutes the 238 nets whose pins changed. It inserted 119
buffers (114 on long wires) and 2 hold buffers, and the router went from 903
violations to none.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold (ns)
     - source
   * - detailed placement
     - +0.08
     - -0.57 before the tree
     - flow
   * - after the tree and repair
     - +0.09
     - +0.05
     - flow
   * - final, base variant
     - -0.106
     - +0.012
     - flow's extraction
   * - final, base variant
     - -0.564 (6 endpoints)
     - +0.006 (fast)
     - sign-off
   * - after the ECO
     - +0.079
     - +0.056 (fast)
     - sign-off

The sign-off run of the ECO variant passes all 28 checks that apply (DRC
2,052 s of the run): SIGNOFF PASS, with its figures in ``signoff.csv``.
Utilization 58.6% after the tree and repair, 34,773 placed cells, 603,386
um2 of cells, 1.62 m of wire, power 69.4 mW over the workload, static drop
0.151% against 2.0% from the TopMetal1 pins, clock latency 1.80 ns and skew
0.29 ns at the slow corner, coverage 98.5% of lines and 95.6% of branches,
mutants 90% and 95%. ``scripts/clock_tree_report.tcl`` on the base variant
with sign-off's SPEF gives the latest derated arrival 2.116 ns and 0.307 ns of
skew.

The ECO's own estimate read +0.42 ns where sign-off reads +0.079 ns: the worst
path now runs through ``u_filter/_06971_`` in the same strip, whose net the
estimate reads at 0.10 pF and sign-off at 0.25 pF. A larger setup margin in
the ECO made the same changes. Keeping the filter out of the bank strips at
placement is the fix that would remove this gap, and was not tried.

The views for the top (abstract and one Liberty per corner, each corner in
its own session) were written from the ECO variant.

Repeat in a fresh build
-----------------------

The build folder was lost between sessions, so ``make quad-views`` rebuilt
the partition from committed files at 8 threads (synthesis to the ECO
variant, about an hour), and ``signoff run signoff/rte_quadrant.toml -j 2``
ran in full on it from 20:58 to 00:05 on 2026-12-22. It gave SIGNOFF PASS,
29 checks passed and 5 not applicable, with the same layout figures as
before (setup +0.078968 ns, hold +0.055945 ns, 28,680 cells, cell area
603,390 um2). The power figure moved from 69.42 to 68.91 mW, because the
quadrant's bench runs inside the top's RTL, which changed during the run
(commits f413924 to 4f42b80); the bench, gate-level and mutant checks each
saw the top's RTL of the commit standing when they started. The DRC run
took about three hours of the total.

.. image:: img/rte_quadrant_routed.png
   :width: 320

Second repeat, and the record rewritten
---------------------------------------

The build folder was lost again before 2026-12-23's fourth session. ``make
NUM_CORES=8 quad-views`` rebuilt the partition from committed files in 35
minutes (22:42 to 23:17), and ``signoff run signoff/rte_quadrant.toml -j 5``
took 35 minutes (DRC 2,079 s). The layout figures equal the recorded ones
(setup +0.078968 ns, hold +0.055945 ns, cell area 603,386 um2, wire length
1,622,230 um), but the run failed its ``record`` check on power: 59.961 mW
against the recorded 69.417 mW. The recorded figures date from commit 299d351.
Since then the top's RTL, the bench (``tb/rte_tb.sv``) and its passing case
changed, and the quadrant's bench runs inside the top, so the activity that
the power check reads changed with them (bench events per cycle 5.386
against 5.456). The partition's netlist did not change. A second full run
with ``--record`` (-j 5, about 35 minutes) gave SIGNOFF PASS with 28 checks
passed and wrote the new figures to ``runs/signoff.csv``. Only three figures
changed: power, events per cycle and saturated bank rate.

The same session tried the ECO round's new ``ECO_GRT=plain`` mode on a
scratch copy of this partition (variant ``ecoplain``, not kept). It read the
base database's sign-off parasitics (setup -0.56 ns), added or resized 121
cells and rerouted 238 nets, and routed clean in 2 min 47 s. Sign-off's
``parasitics`` and ``slack`` on it gave setup -0.028 ns on one endpoint
(``u_filter/land_valid[1]`` to ``u_filter/s1_amp[5]``) and hold +0.054 ns,
against +0.079 ns and +0.056 ns with the partition's incremental mode. The
partition keeps incremental routing.
