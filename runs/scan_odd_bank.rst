Tracked map of the odd bank
===========================

The runs of 2026-12-28 on the RTL with urgent lanes (commit 64972ce, last
changed in it), with the case ``scan`` as committed up to commit 683103b and
as written since commit 515e86f. The RTL was not changed.

The fault
---------

In ``rtl/rte_filter.sv`` the tracked map takes stage 3's ``tracked`` bit for
the pixel in stage 2 when ``s2_valid`` is set. The fault below writes it when
``s2_valid`` is clear instead::

    old: end else if (s2_valid) begin
    new: end else if (!(s2_valid)) begin

When stage 2 holds no pixel, its registers hold the pixel that stage 1
loaded from landing register 0, the even bank's, because ``take`` is clear.
The faulty map therefore keeps writing the tracked bit of the last even pixel
again, and the bits of odd pixels are never written after reset. The scan
then hands slots to odd pixels that are tracked. A watched pixel with a track
on echo 0 and echo 1 free spawns a second echo at its own peak, which the
model does not do.

Why the bench passed with it
----------------------------

With the fault applied by hand to a copy of the repository, ``signoff run
signoff/mazaruni_rte.toml --only bench`` passed 16 of 16 items, and so did
the partition's bench run through the top.

In case ``scan`` as it was, the only tracked pixels ahead of the scan when it
wrapped were the even pixels 0 to 14. Every odd pixel was untracked whenever
the scan reached it, so the map's odd bits were never read while set. The
other ten runs passed with the fault as well, so none of their cases shows
it. A copy of the model whose scan reads
every odd pixel as untracked, run on the case ``scan`` as it was, gave the
same stream as the model (0 of 37,610 words differ). That copy is a
stand-in for the fault at model level. It is not the RTL, and it was run on
case ``scan`` only.

The case now
------------

The odd pixels 17, 19, 23, 25, 29 and 31 of every quadrant now keep their
one echo from the sub-frame before their first watch to the end of the run.
These are the odd pixels from 17 to 31 without a second echo. The second
round of the scan reaches them after the odd pixels 1 to 15 and must pass
over them, as it passes over the even pixels 0 to 14. Each has echo 1 free,
so a slot that watches one of them spawns a second echo.

The case grows from 315,459 to 387,298 lane words and from 37,341 to 42,430
results, still in 269 sub-frames. The model copy above gives 358 of 42,699
words that differ on it. The other twelve cases, written again by
``python3 model/gen_cases.py`` into a scratch folder, are the same as the
committed ones.

Runs
----

.. list-table::
   :header-rows: 1

   * - RTL
     - run
     - outcome
   * - as built
     - ``signoff run signoff/mazaruni_rte.toml --only bench``
     - pass, 16 of 16; ``scan``: 42,699 words received, longest time from
       the last end marker to the trailer 3,453 core cycles (sub-frame 263)
   * - the fault, by hand in a copy
     - the same
     - fail in ``scan`` only, ``91 mismatches in test scan``,
       ``BENCH FAIL``; 42,696 words received

Function checks
---------------

``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants
--record -j 12`` at both levels, with the new case, passed every item. Both
runs renewed their function rows of ``runs/signoff.csv``. The top's rows had
not been renewed since before release 1.0, so they change more than this
case does: for example ``bench_events_per_cycle`` reads 5.208 (lanes that
never wait, p = 0.78) where the old row read 5.386.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines
     - branches
     - mutants, all modules
     - mutants, control logic
     - simulation of the eleven runs
   * - top
     - 16 of 16
     - 99.51% (1,219 of 1,225)
     - 98.16% (479 of 488)
     - 28 of 30
     - 20 of 20
     - 27.1 s
   * - partition
     - 14 of 14
     - 98.90% (540 of 546)
     - 96.51% (221 of 229)
     - 27 of 30
     - 19 of 20
     - 24.9 s

The survivors are those of the runs of 2026-12-27 (run record Testbench for
lanes that never wait): at the top the test-mode inputs of a reset
synchronizer and of a stop gate, and in the partition the four of release
1.0. The ``scan`` run takes 10.8 s of the top's 27.1 s, against 7.3 s for
the case as it was. Sign-off's own mutant list does not hold the fault of
this record, so its mutant figures do not show the new test.

Not run
-------

The layout flows and the layout checks were not run: the RTL, constraints
and flow are unchanged. The fault was tried on its own; no other one-line
fault of the tracked map or of the scan was tried by hand.
