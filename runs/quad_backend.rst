Quadrant to GDS and the first full sign-off run
===============================================

Run: ``flow/rte_quadrant`` at commit 2f9b7f5's configuration, in a
development build, 2026-12-22, followed by ``signoff run`` of the quadrant in
full (31.9 min, of which DRC 1,908 s). SIGNOFF FAIL: 21 checks pass, among
them drc, lvs, routing, antenna, equiv, rtl, clocks, sdc, corners, bench,
coverage and mutants. Eight fail.

.. list-table::
   :header-rows: 1

   * - stage (func)
     - slow setup WNS / TNS (ns)
     - slow hold (ns)
     - fast hold (ns)
   * - placement, ideal clock
     - -0.116 / -0.63
     - -0.612
     - -0.261
   * - after the tree and repair
     - +0.023 / 0
     - +0.090
     - +0.028
   * - global route
     - -0.055 / -0.51
     - -0.004
     -
   * - final, the flow's extraction
     - -0.474 / -1.35
     - +0.161
     - +0.033
   * - sign-off extraction
     - -0.999 (14 endpoints)
     - +0.057
     -

Scan: eight chains of 619 flops, stitched by location after global
placement, with the reset synchronizer's flops kept off every chain end.
``scripts/scan_shift_check.py`` shifts through every chain of the final
netlist in 22 s and fails with 30 mismatches on a copy with chain 3 cut.
Stitching before pin placement lengthened placement by 23% and left 227
overflow at global route, so it was moved.

Clock tree: the SRAM clock pins are taken off before the tree and hung on
the nearest leaf of the register tree afterwards. Latest sink 2.024 ns and
skew 0.270 ns at the slow corner with 5% OCV (limits 2.5 and 0.6 ns), against
3.14 ns and 2.05 ns with the stock tree.

Routing: no overflow, 2.27 m of wire, 0 violations after detailed routing
(8.2 min), 177 antenna diodes. Cell area 590,550 um2 in a core of 1,860,280
um2, about 58% after the tree and repair.

The failures and their causes are the rows of ``signoff/pending``:

* slack and slew: two filter gates were legalized 223 um into the bank
  strips and drive 500 and 630 um wires unbuffered, which the global-route
  estimate underrated (-0.055 ns there, -0.999 ns at sign-off). Next: a
  repair round on the sign-off parasitics and slew and capacitance margins,
  or blockages that keep filter logic out of the strips.
* capacitance: two read-data pins of bank 0's track SRAM load 80.4 fF
  against 64.
* parasitics, power and ir: the input diodes' names held brackets that the
  parasitics reader split. The names are now plain, checked in a scratch
  session only, with no new routing run.
* gatesim: from one random start the top's ``s_axi_wready`` and
  ``s_axi_arready`` read 1 during ``rst_n`` at 134 ns, on the synthesized
  netlist too, so the cause is in the top and not in this layout. Not traced.
* crossings: the quadrant's reset had no entry. It was added and passed an
  ``--only crossings`` rerun.
* record: no row in ``runs/signoff.csv`` yet.

The abstract and one Liberty view per corner were written, each corner in
its own session (clock-to-output 2.76 ns slow, 1.77 typical, 1.19 fast), all
from the flow's single nominal extraction.
