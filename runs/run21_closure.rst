Run 21 closure: antenna rounds, sign-off views, clock balance and stages by content
===================================================================================

Session of 2026-12-24 (fourth). Run 21 after its fourth timing round passed
sign-off at both levels, but the strict antenna deck still marked 241.7 at
the top and 233.3 in the partition, the partition's Liberty views were
timed on the flow's SPEF, and the clock figures dated from run 20's tree.
This record covers the rounds that followed on both routed databases, the
rebuilt views, the rule-based late-clock trial and the stage stamps. The
RTL is that of commit 4f42b80. Every flow run used the thread count given
with it.

Antenna places traced
---------------------

The kit's SRAM LEFs do carry antenna values: 0.20085 um2 of gate on every
input pin and the pin's partial Metal2 (13.27 um2 on ``B_ADDR[5]`` of the
two-port macro). The router's check and the kit's deck both pass the marked
nets because each counts the driver's drain as protection, also where only
a metal above the long wire joins it. The strict deck (diodes only, judged
layer by layer) does not. Each place was traced in the routed database to
the macro pin nearest the marked gate and the metal on that pin's net.

.. list-table::
   :header-rows: 1

   * - ratio
     - gate
     - pin and net
     - metal on the net
   * - 233.3
     - partition, ``u_bank0/u_counter/u_macro`` (local 341.2, 49 um)
     - ``B_ADDR[5]``, ``u_bank0/u_counter/net19104``
     - Metal3 33.6 um2, Metal2 0.7 um2, Metal4 4.4 um2 (the driver's side)
   * - 241.7
     - top, ``u_out_fifo.g_macro[1]``
     - ``A_ADDR[5]``, ``net7083``
     - Metal3 64.9 um2, Metal2 3.3 um2
   * - 215.9
     - top, ``u_out_fifo.g_macro[1]``
     - one of ``A_DIN[8]``, ``A_BIST_DIN[8]``, ``B_DIN[8]``,
       ``B_BIST_DIN[8]`` (within 1.7 um)
     - 17.8 to 57.7 um2 each
   * - 211.9
     - top, ``u_out_fifo.g_macro[0]``
     - one of the four pins of bit 20 (within 2.4 um)
     - 41.4 to 68.2 um2 each

For ``B_ADDR[5]`` the deck's figures check out: 163.2 over Metal3 is
33.6 / 0.20085, and 70.1 over Metal1 and Metal2 is the pin's partial metal
plus the short Metal2 outside it.

Antenna rounds
--------------

``flow/rte_quadrant/eco_antenna.tcl`` runs on a routed database of either
level. It puts an ``sg13g2_antennanp`` beside every SRAM input whose net
holds more metal than 200 times the pin's gate area, all layers and the
macro's partial metal counted, a bound that is never below the deck's
cumulative ratio for that gate. At the top it first copies the partition's
antenna values from its hand-off abstract into the routed database (143
input pins given their gate area), and puts a diode beside each gate that a
quadrant drives, whose driver the top cannot see. Only the new diodes are
legalized; their nets are routed again, followed by up to three repair
rounds.

.. list-table::
   :header-rows: 1

   * - level, run
     - diodes
     - nets routed again
     - routing
     - strict deck, places over 200
   * - partition, ``make quad-antenna``, 4 threads, 11 min 36 s
     - 141 at SRAM inputs; 0 port diodes moved (all 143 input diodes are on
       their ports' nets)
     - 114
     - 0 violations, 0 antenna
     - 0 (was 233.3), 11 min
   * - top, ``make top-antenna`` on round 4, 8 threads, about 20 min
     - 509 at FIFO SRAM inputs, 384 beside quadrant-driven gates, 6 by the
       repair round
     - 889
     - 0 violations, 4 antenna nets repaired, 0 left
     - 2: 200.5 and 200.2 (was 7, up to 241.7), 39 min

The two places left at the top are those of run 21 that were already near
the limit: ``sg13g2_a22oi_1`` gates on spine feedthrough nets near x = 1,196
um and a gate in the north band beside ``g_lane[7].u_window.shots[43]``.
Both stay under the strict bar of 220. With the abstract's values in the
database, sign-off's antenna check now judges the quadrant inputs (run 21's
note "not checked, for want of ANTENNAGATEAREA" is gone).

The README said that the partition's input diode stays behind a hold buffer
on some inputs. That is not so on this database: ``ev_data[33]`` carries
``input_diode_ev_data_33`` and ``hold19027`` on the port's own net, and so
do the other 142 inputs.

Partition views
---------------

``scripts/write_views.py`` now times each corner on that corner's own
sign-off extraction (slow with maximum RC, typical, fast with minimum RC),
one openroad session a corner and mode, from the mode's SDC without the
driving cell and with the test inputs at their case values, and adds the
antenna values to the abstract. Views of the antenna database, extracted by
``make quad-views-spef``:

.. list-table::
   :header-rows: 1

   * - view
     - setup
     - hold
   * - slow, func
     - +0.080 ns
     - +0.120 ns
   * - typical, func
     - +2.150 ns
     - +0.075 ns
   * - fast, func
     - +2.611 ns
     - +0.038 ns

Against the old views (flow SPEF, ``scan_en`` free), the 759 shared arcs
moved by a median of +62 ps at the slow corner (-73 to +132 ps) and -26 ps
at the fast corner. ``scan_out[0]``'s clock-to-output went from 3.068 to
3.182 ns (slow). Written again from a second extraction, every view was
byte-identical. A ``[[macro]]`` takes one Liberty per corner for both modes,
so the top's shift mode reads the func views. They differ from the shift
views only in ``rst_n``'s setup arc (-1.346 ns func, +2.928 ns shift, slow),
which the reset bypass under ``test_mode`` creates; flat timing reads the
partition's netlist in shift and covers it.

The top's placement, routing and rounds 1 to 4 were built on the old views.
They stay reproducible: ``write_views.py --flow`` (``make quad-views-flow``)
wrote all four files byte-identical to the ones those stages read.

Antenna round and timing
------------------------

Sign-off's slack on the antenna database, with the new views: setup
-0.036 ns, hold +0.023 ns. The one failing path ran from ``u_quad_ne``'s
``scan_out[0]`` (3.78 ns clock-to-output into 138 fF, the diode's load
included) through ``spine_feed_2053``, ``output4706`` (``sg13g2_buf_1``, 0.76
ns) and ``wire6891`` to ``scan_out[18]``.

Rule-based late clock (trial, not kept)
---------------------------------------

``scripts/late_clock_select.py`` chooses the registers for a later clock
from sign-off's netlist and extraction, as a rule in place of the name
lists of rounds 2 to 4: every top register whose data inputs miss setup at
the slow corner in either mode, whose data inputs keep 0.15 ns of hold at
both corners in both modes, and whose launched paths keep 0.5 ns of setup
at the slow corner. Two rounds from round 1's database, with the new views:

.. list-table::
   :header-rows: 1

   * - round
     - failing registers
     - chosen
     - sign-off setup, hold after it
   * - late1 (from round 1, -0.518 ns)
     - 226
     - 210 (6 kept for launch margin, 10 for hold)
     - -0.147 ns, +0.030 ns
   * - late2
     - 8
     - 3 (3 kept for launch margin, 2 for hold)
     - -0.150 ns, +0.030 ns

The rule stalls on the allocation loop: ``u_crossbar.bank_ready[1]``
(-0.150 ns) launches paths with 0.24 ns of slack, ``bank_ready[0]`` and
``[7]`` 0.02 and 0.08 ns, so none may be moved alone. Rounds 2 to 4 moved
the loop as a group. The selection now also moves a register together with
every endpoint of its launched paths below the margin; on late2's database
that set grew to 221 registers and was refused, because 240 of those
endpoints, window registers moved in late1 among them, hold less than 0.15
ns. The late rounds were stopped there, and the top keeps rounds 2 to 4 with
their name lists. The rule stays as ``make late-clock-select``, a report.

Last round: clk_cfg tap and repair
----------------------------------

The clock figures of run 21's fourth round (``runs/clock_and_ir.rst``) put
the 100 clk_cfg registers at 2.216 ns against 2.74 to 3.42 ns for clk_core's
sinks, a block-wide spread of 1.202 ns against the 0.8 ns limit. The clk_cfg
tap was padded at the tree on placement parasitics; routed, the 1.8 mm net
between its two tap buffers fell from 0.490 to 0.079 ns. ``make top-skew``
(variant ``skew``, on the antenna database and its extraction, 8 threads)
gives the divider's clock gate ``u_clk_div.u_cfg_gate.u_cell`` two
``sg13g2_dlygate4sd1_1`` and an ``sg13g2_buf_2`` ahead of its clock pin, then
upsizes (9 cells added or resized, 17 nets routed again, 0 violations).
Sign-off's parasitics and slack on it: setup +0.020 ns, hold +0.023 ns.

Stages by content
-----------------

``scripts/stage.py`` runs each flow stage of both levels and skips it when
the content of its inputs, its command and its thread count are unchanged.
The results in build/ were taken over with ``stage.py adopt`` after these
checks, and the rest of the chain was run:

* partition synthesis to the ECO round: built on 2026-12-23 from committed
  files at 8 threads. ``eco.tcl`` changed after; the changes are options
  that the partition leaves off, and a fanout split that finds no net over 8
  on the ECO database.
* partition antenna round: built by the same command before
  ``eco_antenna.tcl`` gained the top's abstract step, which the partition
  does not take.
* the base extraction of the partition and of round 3 were run again by
  their stages; the SPEF differed from the old only in its date line, which
  the stamps leave out.
* the partition's hand-off views and their extraction: written again and
  byte-identical.
* the top to round 4: run 20's database up to the tree and run 21's route,
  with the flow of commit 82e3629 and ``pre_grt.tcl`` of c13ce1b; the only
  later change to their inputs is a guard in ``set_rc.tcl`` that a session
  with both corners never takes.
* the top's antenna and last rounds: built this session by the same command
  lines as the targets.

Stage times, at their thread counts, are in ``runs/stage_times.csv``
(``scripts/stage_times.py``, from the flow's step logs; the ECO rounds' own
script logs carry no elapsed line).

Recorded sign-off of both levels
--------------------------------

``signoff run signoff/rte_quadrant.toml --record -j 6`` ran in full on the
partition's antenna round from 17:00 to 17:38 on 2026-12-24 (DRC 2,282 s),
and ``signoff run signoff/mazaruni_rte.toml --record -j 6`` on the top's
last round from 17:39 to 18:11 (DRC 1,869 s). Both wrote their figures to
``runs/signoff.csv``. Tool lines, shortened::

    rte_quadrant: figures: cell_area_um2=6.0415e+05 wire_length_um=1.6235e+06
      power_mw=59.965 setup_slack_ns=0.079917 hold_slack_ns=0.05164
    SIGNOFF PASS rte_quadrant: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record

    mazaruni_rte: PASS antenna (no note on the quadrant inputs), drc, lvs
      (quadrants and FIFO macros as black boxes), levels, goals (2 of 2)
    figures: cell_area_um2=9.0568e+05 wire_length_um=7.0507e+06
      power_mw=297.48 setup_slack_ns=0.019552 hold_slack_ns=0.02334
      timed_endpoints=33370
    SIGNOFF PASS mazaruni_rte: 30 passed; not applicable: frozen, rebuilt,
      faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 21, fourth round
     - final
   * - partition setup, hold
     - +0.079 ns, +0.056 ns
     - +0.080 ns, +0.052 ns
   * - top setup, hold
     - +0.019 ns, +0.030 ns
     - +0.020 ns, +0.023 ns
   * - top cell area, wire
     - 900,672 um2, 7,042,500 um
     - 905,680 um2, 7,050,700 um
   * - top power
     - 297.46 mW
     - 297.48 mW
   * - strict antenna, places over 200
     - 7 (top, up to 241.7), 1 (partition, 233.3)
     - 2 (top, 200.5 and 200.2), 0 (partition)
   * - clk_core skew block-wide
     - 1.202 ns
     - 0.675 ns

The top's worst setup path is still ``u_crossbar.hit_block`` to
``u_crossbar.bank_ready[1]``. The strict antenna check of the final GDS
(17:22 to 18:01) gives the same two places as the antenna round's.

On the final databases (the top's extraction from the ``parasitics,slack``
run of the last round, whose SPEF the recorded run repeats) ``make
flat-timing`` gave::

    FLAT func slow setup_wns 0.020 tns 0.000 hold_wns 0.187 unconstrained 4 latest_clk_core_ns quadrant 3.418 top 3.265
    FLAT func fast setup_wns 2.496 tns 0.000 hold_wns 0.023 unconstrained 4 latest_clk_core_ns quadrant 1.483 top 1.396
    FLAT shift slow setup_wns 14.407 tns 0.000 hold_wns 0.187 unconstrained 8 latest_clk_core_ns quadrant 3.418 top 3.265
    FLAT shift fast setup_wns 17.626 tns 0.000 hold_wns 0.023 unconstrained 8 latest_clk_core_ns quadrant 1.483 top 1.396
    FLAT PASS

Flat setup and hold equal the top's sign-off figures, so the new views give
the boundary the slack that the netlists give. ``make scan-shift`` gave
``SHIFT PASS`` at both levels (the top's 42 chains with the partition's
netlist in each quadrant); ``make clock-figures``,
``make reset-timing`` and ``make restart-netlist`` passed (``runs/clock_and_ir.rst``,
``runs/restart.rst``).

.. image:: img/mazaruni_rte_routed_final.png
   :width: 320

Not checked
-----------

* The fast corner of the clock figures, and the typical corner of the reset
  timing, on the final databases.
* A rebuild of either level from a clean checkout with the stage stamps.

``signoff run --release`` on the same databases, each with its own
``--out``: partition SIGNOFF PASS, 30 checks (18:17 to 18:29), top SIGNOFF
PASS, 31 checks, ``record`` 18 of 18 within 2% (18:17 to 18:52). CI
(``.ci/run`` in a fresh clone of commit 9bfc630, empty HOME) passed in 14 min
41 s.
