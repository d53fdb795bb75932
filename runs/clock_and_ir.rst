Clock trees and IR drop on the signed-off databases
===================================================

Session of 2026-12-24. The first sections were run on run 21's fourth
timing round; the section Final databases gives the figures of the
databases that signed off last, after the clk_cfg round. The clock figures
in the README had come from run 20's
tree stage (``4_cts.odb``) with placement parasitics and the quadrant's
Liberty view. Run 21 routed that tree again and its four ECO rounds clocked
112 top registers one or two buffers later (``top_run21.rst``). Here the
trees were timed on the databases that signed off, with sign-off's slow
extraction (``slow_1p08V_125C``) and the SDC's derates (late 1.05, early
0.95):

.. list-table::
   :header-rows: 1

   * - level
     - database
     - netlist and SPEF
   * - top
     - ``build/mazaruni_rte/results/ihp-sg13g2/mazaruni_rte/eco/6_final.odb``
       (run 21, fourth ECO round)
     - ``build/signoff/mazaruni_rte/layout/final.v``,
       ``parasitics/slow_1p08V_125C.spef``
   * - partition
     - ``build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/eco/6_final.odb``
     - ``build/signoff/rte_quadrant/layout/final.v``,
       ``parasitics/slow_1p08V_125C.spef``

Both databases have the SHA-256 that the recorded sign-off runs list in
their ``report.json`` (``e42298c3...`` and ``69bf0a7f...``), so the SPEF
belongs to them.

How it was run
--------------

Three sessions were run, one corner each and 3 threads in all.

* ``scripts/clock_tree_report.tcl`` times the partition alone, clocked from
  its own pin with its own SDC (``CLOCK_REPORT_ODB``, ``CLOCK_REPORT_SPEF``).
* ``scripts/top_clock_report.tcl`` times the top with the partition's slow
  Liberty view (``CLOCK_REPORT_ODB``, ``CLOCK_REPORT_SPEF``,
  ``CLOCK_REPORT_VIEW``). The view gives each quadrant only its clock pin,
  so this session measures the pin arrival and the top's own sinks.
* ``scripts/clock_figures.tcl`` runs in ``sta`` with both netlists linked,
  the top's SPEF, the partition's SPEF under each of the four instances and
  the top's func SDC. It measures every flop and macro clock pin of the
  block from the clk_core pin.

The commands, from the repository's root::

    CLOCK_REPORT_ODB=build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/eco/6_final.odb \
      CLOCK_REPORT_SPEF=build/signoff/rte_quadrant/parasitics/slow_1p08V_125C.spef \
      openroad -exit -no_splash -threads 1 scripts/clock_tree_report.tcl
    CLOCK_REPORT_ODB=build/mazaruni_rte/results/ihp-sg13g2/mazaruni_rte/eco/6_final.odb \
      CLOCK_REPORT_SPEF=build/signoff/mazaruni_rte/parasitics/slow_1p08V_125C.spef \
      CLOCK_REPORT_VIEW=build/rte_quadrant/views/rte_quadrant_slow.lib \
      openroad -exit -no_splash -threads 1 scripts/top_clock_report.tcl
    sta -no_splash -threads 2 -exit scripts/clock_figures.tcl

The flat session's defaults are the sign-off folders' netlists and SPEF of
the chosen corner (``CLOCK_CORNER``, slow unless set).

Each script stops with ``FAIL`` and exit status 1 on an unreadable input,
an SDC without a late derate on cells and nets, any warning while the SPEF
is read, a clock driver left without parasitics, a clock that reaches no
sink, a sink without an arrival, or a broken limit. Each was seen to fail
on a bad input:

.. list-table::
   :header-rows: 1

   * - script
     - input
     - result
   * - ``clock_tree_report.tcl``
     - the partition's database with a SPEF of an earlier top database
     - ``CLOCK FAIL 2006 warnings while reading`` the SPEF, exit 1
   * - ``clock_tree_report.tcl``
     - a SPEF path that does not exist
     - ``CLOCK FAIL cannot read ...``, exit 1
   * - ``top_clock_report.tcl``
     - no ``CLOCK_REPORT_ODB``
     - ``FAIL CLOCK_REPORT_ODB names no database``, exit 1
   * - ``clock_figures.tcl``
     - the partition's base SPEF under the ECO netlist
     - ``CLOCK FAIL 2460 warnings while reading the SPEF``, exit 1
   * - ``clock_figures.tcl``
     - an empty SDC (``/dev/null``)
     - ``CLOCK FAIL ... sets no late derate on both cell and net delays``,
       exit 1

The broken block-wide skew below fails ``clock_figures.tcl`` and
``top_clock_report.tcl`` on the real inputs too.

Figures
-------

Arrivals are late arrivals from the clk_core pin, and skew is the latest
minus the earliest of them. The clk_cfg registers are counted with
clk_core, because clk_cfg is divided from it by a gate on its tree and the
two exchange data.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - script
   * - clk_core at the quadrant pins
     - 2.2 ns
     - 1.310 ns (``u_quad_nw``, ``u_quad_ne``), 1.282 ns (``u_quad_sw``,
       ``u_quad_se``)
     - ``top_clock_report.tcl``
   * - latest sink after the quadrant's clock input
     - 2.5 ns
     - 2.107 ns north and 2.106 ns south (flat), 2.111 ns in the partition alone
     - ``clock_figures.tcl``, ``clock_tree_report.tcl``
   * - clk_core latest arrival at the partition's flops and macros
     - 5.1 ns
     - 3.417 ns (``u_quad_ne/u_bank1/u_counter/u_macro/A_CLK``)
     - ``clock_figures.tcl``
   * - clk_core skew within a quadrant
     - 0.6 ns
     - 0.307 ns in each (3.110 to 3.417 ns north, 3.081 to 3.388 ns
       south), and 0.307 ns in the partition alone
     - ``clock_figures.tcl``, ``clock_tree_report.tcl``
   * - clk_core skew block-wide
     - 0.8 ns
     - **1.202 ns, over the limit** (2.216 ns at
       ``u_axi_regs.pending_cfg[3]`` on clk_cfg to 3.417 ns), and 0.675 ns
       over clk_core's own sinks (2.743 to 3.417 ns)
     - ``clock_figures.tcl``
   * - clk_tdc latest arrival, skew
     - 2.7 ns, 0.5 ns
     - 1.353 ns, 0.171 ns (2,164 sinks)
     - ``clock_figures.tcl``, ``top_clock_report.tcl``
   * - clk_out latest arrival, skew
     - 2.7 ns, 0.5 ns
     - 0.964 ns, 0.112 ns (409 sinks)
     - ``clock_figures.tcl``, ``top_clock_report.tcl``

The latest arrivals agree with the flat timing sessions of run 21's fourth
round (quadrant 3.417 ns, top 3.265 ns). The 112 registers behind the ECO's late clock buffers arrive at 3.049 to
3.265 ns, inside the range of the quadrant sinks, so they do not set the
skew. The flat session's summary line::

    CLOCK slow partition_latest 3.417 block_skew 1.202 core_only_skew 0.675 clk_tdc 1.353/0.171 clk_out 0.964/0.112
    CLOCK FAIL 1 limits broken

The limits are those of the specification (Clocks and modes): 5.1 ns to the
partition's flops and macros, 0.8 ns block-wide and 0.6 ns within a quadrant,
2.7 ns and 0.5 ns for clk_tdc and clk_out. The 2.2 ns to the quadrant pins
and the 2.5 ns after them are the plan's budget for the 5.1 ns, not
requirements of their own. The README uses the same values.

Cause of the block-wide skew
----------------------------

Run 20's record read 0.438 ns block-wide on the tree stage. The clk_cfg
registers then arrived at 2.986 to 3.000 ns, and now at 2.216 to 2.226 ns.
The tree script pads each top tap until it meets the quadrant pin arrival
plus the view's insertion, judged on placement parasitics. On the clk_cfg
tap the estimate put most of the delay in the long nets, which the routed
and extracted database does not show. The tap's cells sit where they were
placed at the tree stage, with these arrivals at their inputs (tree stage
with placement parasitics, then sign-off extraction of the final database):

.. list-table::
   :header-rows: 1

   * - pin
     - tree stage
     - final, sign-off extraction
   * - ``clk_core_tap_cfg_1_buf`` output (410, 1,848 um)
     - 0.534 ns
     - 0.491 ns
   * - ``clk_core_tap_cfg_2_buf`` input (20, 3,255 um)
     - 1.024 ns
     - 0.570 ns
   * - divider gate ``u_clk_div.u_cfg_gate.u_cell/CLK``
     - 2.296 ns
     - 1.520 ns
   * - clk_cfg registers
     - 2.986 to 3.000 ns
     - 2.216 to 2.226 ns

The 1.8 mm net between the first two tap buffers alone fell from 0.490 to
0.079 ns. The west taps of the north band moved the same way, by less
(``drop_increment[1]``, tap 2: 3.066 to 2.743 ns). A second, smaller part
is the view: its clock tree paths give 1.613 to 1.893 ns of insertion,
while the partition with sign-off's SPEF reads 1.804 to 2.111 ns, so the
quadrant sinks, which the taps were matched to, are 0.2 ns later than the
tree script assumed.

Sign-off timing passes with this skew (setup +0.019 ns, hold +0.030 ns), so
the skew costs no path. Meeting 0.8 ns needs the clk_cfg tap about 0.4 ns
later, that is the tree balanced against routed wire or pads added to the
tap on the final database, followed by sign-off again. Neither was done
here.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 tree stage, placement parasitics, view
     - final databases, sign-off slow extraction, flat
   * - clk_core at the quadrant pins
     - 1.407 ns
     - 1.310 ns
   * - quadrant latest sink after its pin
     - 1.893 ns (view)
     - 2.107 ns
   * - latest clk_core arrival
     - 3.424 ns (top register)
     - 3.417 ns (partition macro)
   * - skew block-wide
     - 0.438 ns
     - 1.202 ns
   * - skew within a quadrant
     - 0.279 ns (view)
     - 0.307 ns
   * - clk_tdc latest, skew
     - 1.343 ns, 0.146 ns
     - 1.353 ns, 0.171 ns
   * - clk_out latest, skew
     - 0.976 ns, 0.126 ns
     - 0.964 ns, 0.112 ns

Final databases
---------------

The clean rebuild (run record Clean rebuild for release 1.0, ``make
clock-figures`` at 03:20 on 2026-12-25) replaced these databases. On it the
figures below are unchanged except clk_tdc's latest arrival, 1.350 ns, and
the clk_cfg registers, 2.749 to 2.760 ns; its top power is 297.64 mW and
its IR drop is unchanged. The README quotes the rebuild.

``make clock-figures TOP_OUT=build/signoff/mazaruni_rte.skew`` (2 threads,
17:55 on 2026-12-24) on the partition's antenna round
(``build/signoff/rte_quadrant``, its recorded sign-off) and the top's last
round (variant ``skew``, sign-off's extraction of it), slow corner with OCV.
All three scripts passed (``CLOCK PASS``)::

    top clk_core          3872 sinks  2.743 to 3.265 ns
    top clk_cfg            100 sinks  2.751 to 2.762 ns
    ECO late clock         112 sinks  3.049 to 3.265 ns
    latest at partition flops and macros            3.418 ns  limit 5.10  pass
    block-wide skew                                 0.675 ns  limit 0.80  pass
    CLOCK slow partition_latest 3.418 block_skew 0.675 core_only_skew 0.675 clk_tdc 1.346/0.171 clk_out 0.977/0.125

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 21, fourth round
     - final
   * - clk_core at the quadrant pins (first cells behind the pin)
     - 2.2 ns
     - 1.310, 1.282 ns
     - 1.311, 1.279 ns
   * - latest sink after the quadrant's clock input
     - 2.5 ns
     - 2.107 ns
     - 2.107 ns
   * - clk_core latest at the partition's flops and macros
     - 5.1 ns
     - 3.417 ns
     - 3.418 ns
   * - skew within each quadrant
     - 0.6 ns
     - 0.307 ns
     - 0.307 ns
   * - clk_cfg registers
     - none
     - 2.216 ns
     - 2.751 to 2.762 ns
   * - skew block-wide, clk_cfg and late-clocked registers included
     - 0.8 ns
     - 1.202 ns, fails
     - 0.675 ns
   * - clk_tdc latest, skew
     - 2.7, 0.5 ns
     - 1.353, 0.171 ns
     - 1.346, 0.171 ns
   * - clk_out latest, skew
     - 2.7, 0.5 ns
     - 0.964, 0.112 ns
     - 0.977, 0.125 ns

The partition alone (``scripts/clock_tree_report.tcl`` on its antenna
database) reads 2.111 ns latest and 0.307 ns skew; the top with the view
(``scripts/top_clock_report.tcl``) reads 0.551 ns block-wide, because the
view gives the quadrants' insertion about 0.12 ns below their netlist and
SPEF. The fast corner was not run on the final databases.

IR drop and power
-----------------

Read from the recorded sign-off runs' ``report.json`` (``ir`` and ``power``
checks) and the worst node of each ``ir/*.voltage.csv``, which agrees with
the check's text. The analysis is static, with ideal supplies on the pin
shapes (the partition's 18 TopMetal1 pins per rail, the top's 55 VDD and
53 VSS TopMetal2 pin shapes). At the top each quadrant draws the 59.96 mW
of its own run. The plan shares the 3% per rail as 2.0% in a quadrant and
1.0% at the top.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
   * - partition
     - 0.115% (1.38 mV at ``clkbuf_7_16__f_clk``)
     - 0.151% (1.81 mV at ``clkbuf_7_25__f_clk``)
     - 2.0%
   * - top
     - 0.273% (3.27 mV at ``hold9020``)
     - 0.199% (2.39 mV at ``hold9012``)
     - 1.0%
   * - both levels added
     - 0.388%
     - 0.350%
     - 3%

Power is sign-off's figure for the workload run at the typical corner
(1.20 V, 25 C), with activity from a simulation without cell delays, so
glitch power is left out.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - parts
   * - partition
     - 59.96 mW
     - internal 50.24, switching 9.71 and leakage 0.009 mW, of which the clock 22.85 mW
   * - top, quadrants included
     - 297.46 mW
     - macros 239.85 mW (four quadrants at 59.96 mW, the two FIFO SRAMs
       0.0016 mW), top cells 57.61 mW

What was not checked
--------------------

* The limits were judged at the slow corner. The flat session at the fast
  corner (``CLOCK_CORNER=fast``, sign-off's fast extraction) passes every
  limit: partition latest 1.483 ns, skew 0.534 ns block-wide (clk_cfg at
  0.949 to 0.957 ns), 0.180 ns within each quadrant, clk_tdc 0.567 and
  0.068 ns, clk_out 0.406 and 0.057 ns. The other two scripts were run at
  the slow corner alone.
* The flat session cannot time a hierarchical pin, so it gives the arrival
  at the first cells behind each quadrant's clk_core pin (the stop gate,
  1.311 and 1.282 ns). The pin arrival itself is from the top's database
  with the view.
* Skew compares late arrivals with late arrivals. The latest late arrival
  against the earliest early one (2.005 ns, same clk_cfg register) spans
  1.412 ns.
* The two output FIFO SRAMs count with 0.78 uW each in the top's power
  (``ir/VDD.tcl``), which looks low for macros written every core cycle.
  Whether the kit's Liberty gives them no internal power or their pins
  lack activity was not traced.
* The ir and power checks were not run again. The sum of both levels' drops
  adds the two worst nodes, which lie in different places.
