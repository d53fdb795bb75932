Design review
=============

The architecture was reviewed against the requirements before design work
started, and again after the specification was written. Each row gives the
failing case that the review worked through, its severity, the fix as built
(or the reason for none) and the testbench run or script that covers it.
Testbench runs are named by their ``+test`` argument in ``tb/rte_tb.sv``:
``workload``, ``acquire``, ``backpressure``, ``registers``, ``resets``,
``resets_rst_n``, ``lane_errors``, ``stops``, ``scan``, ``restart``,
``lane_bound`` and ``lane_overload``. Figures are those of the run
record Testbench bring-up and mutants unless a row names another source.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A southern bank's credit round trip is 6 cycles. With four credits a
       bank takes at most 4 hits in 6 cycles, and the engine falls to about
       4.6 events per cycle.
     - Eight-entry bank queue and eight credits per bank. The registered
       credit flag and the held grant of release 1.1 make the round trip 8
       cycles for a southern bank, which the eight credits just cover. Workload sub-frames carry at least 16,400
       hits, so that the link does not set the rate.
     - ``workload`` (5.386 events per cycle against at least 5.0, sign-off
       bench figure of the final runs),
       ``backpressure`` part ``saturate`` (1.000 hits per cycle in each of
       two banks while no pass runs, against 1.0, and 0.906 and 0.910 while a
       pass can run, against 8/9, bench of 2026-12-26),
       ``model/throughput.py``
   * - R2
     - serious
     - The barrier held only hits. A lane carrying only end markers ran
       seven sub-frames ahead, its 2-bit count wrapped and its hits were
       counted in the wrong sub-frame.
     - The barrier holds every word of S, markers included, until every
       quadrant has finished the pass for S-2 and the merge has written the
       trailer of S-4.
     - ``backpressure`` (case ``marker_only`` with ``out_ready`` held low)
   * - R3
     - serious
     - A quadrant with few tracks finished passes S and S+1 while another
       was still sending results of S, so results of S+1 preceded the
       trailer of S.
     - End-of-pass word per quadrant and sub-frame. The merge writes the
       trailer of S only after all four and holds a quadrant that is ahead.
     - ``backpressure`` (case ``uneven`` with throttled ``out_ready``)
   * - R4
     - serious
     - Echo valid bits were shared by both parities, so whether a hit of S+1
       counted as early or background depended on idle bank cycles.
     - Each parity half of a track word has its own gates and valid bits. A
       hit reads only its own half.
     - ``acquire`` (case ``retire`` with saturated lanes, and again with
       paced lanes and throttled ``out_ready``)
   * - R5
     - serious
     - Configuration on static wires changed in the middle of a pass.
     - Pending, committed and per-parity active sets. The active set of a
       parity loads when the first word of a new sub-frame of that parity
       leaves a lane window, after the barrier has let it go.
     - ``registers`` (case ``commit``, one commit and two commits in a row
       during traffic)
   * - R6
     - serious
     - After a reset of a stopped quadrant the top's hold-off ran out first,
       so hits and credits were lost. A reset between the two end markers of
       a quadrant lost one of them, and the barrier waited for ever. The
       enable flop behind the stop gate froze the gate shut.
     - ``ctl_ready`` from the quadrant, credits reloaded when it rises,
       markers granted to all eight banks in one cycle, a quadrant that
       counts every hit after its reset because its cold state makes a
       partly received sub-frame harmless, a gate that opens while the
       quadrant is not ready, and ``ctl_clk_en`` from a top flop on ungated
       ``clk_core``.
     - ``resets`` (reset of a stopped quadrant, reset just after the end
       markers of a sub-frame)
   * - R7
     - serious
     - One end marker turned into a shot marker, and the lane ran two
       sub-frames out of step until ``rst_n``.
     - A word of the other parity stands for the lost end marker. Two lost
       end markers in a row on one lane are a stated limit.
     - ``lane_errors``
   * - R8
     - serious
     - ``rst_tdc_n`` reset a lane FIFO's read pointer on ``clk_core`` while
       the window was loading, and ``rst_out_n`` did the same to the merge's
       write pointer.
     - FIFO pointers and their synchronizers are reset by ``rst_n`` alone.
       The output FIFO's read pointer advances only on a transfer.
     - ``resets`` (``rst_tdc_n`` and ``rst_out_n`` in mid-traffic)
   * - R9
     - serious
     - The ``clk_cfg`` divider could start in either phase after ``rst_n``
       with nothing at the boundary to show it. The shift definition with
       edges {1 2 5} gave 80 ns.
     - ``cfg_phase`` output. The divider is held at 0 in reset. In shift
       ``clk_cfg`` takes edges {1 2 3}.
     - ``registers`` (``rst_n`` released in both phases, master following
       ``cfg_phase``), every run (first access after each ``rst_n``),
       sign-off timing in shift
   * - R10
     - serious
     - The area table assumed 20 um2 per cell, and the north band at 130 um
       would have been about 90% full.
     - Area redone at 63.5 um2 per scan flop. North band 240 um.
     - run record Quadrant first synthesis and the slot count,
       ``scripts/check_floorplan.tcl`` (utilization of the placed quadrant)
   * - R11
     - serious
     - A 2.7 ns top trunk and a 2.2 ns mean quadrant insertion give
       5.46 ns at the latest sink with OCV, over the limit of 5.1 ns.
     - Trunk at most 2.2 ns to the quadrant pins and the latest quadrant
       sink at most 2.5 ns, 4.94 ns derated.
     - ``make clock-figures`` on the final databases with sign-off's slow
       extraction: quadrant pins 1.311 ns, latest quadrant sink 2.107 ns
       after its pin, 3.418 ns at the latest partition flop or macro (run
       record Clock trees and IR drop)
   * - R12
     - minor
     - The quadrants' results must pass the output FIFO macros, which block
       Metal1 to Metal4 over most of the south band.
     - The two macros sit either side of a 60 um gap below the spine.
     - Top global route, overflow at the gap
   * - R13
     - minor
     - The locked cell limits are twice the first estimates of the cell
       counts.
     - No change. The limit is a ceiling, and the cell counts are tracked
       against the estimates, which the first synthesis corrected.
     - run record Quadrant first synthesis and the slot count

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A quadrant reset after its banks had retired an end marker lost that
       sub-frame's end-of-pass word, so the merge stalled, or matched words
       by count and stayed one sub-frame out. The cleared finished level
       stalled the barrier.
     - The top holds each quadrant's finished sub-frame, following the
       markers sent while the quadrant is not ready. End-of-pass words carry
       the sub-frame number. The merge flushes the quadrant's receive FIFO,
       supplies the missing end-of-pass words and drops stale ones. The
       trailer flags the lost sub-frames and the first one that the
       quadrant finishes after its reset.
     - ``resets`` (``rst_quad_n`` just after the end markers of a
       sub-frame), ``resets_rst_n`` (quadrant resets in mid-traffic)
   * - S2
     - serious
     - An asynchronous reset assertion changed a resettable flop inside the
       setup window of a pointer that the reset leaves alone, so the pointer
       could take a mixture of two values.
     - Retained state sees resettable outputs only through unreset staging
       flops. The lane input register stages the FIFO write, a transfer
       flop stages the output FIFO's read, and words from a quadrant are
       discarded while the top's staged copy of its reset shows assertion.
     - ``resets`` (every word counted exactly once). Zero-delay simulation
       cannot show the hazard itself, so the structure is also stated in
       the specification.
   * - S3
     - serious
     - The lanes are valid-only, but a stopped quadrant blocked the windows
       and the lane FIFOs filled in about 80 ns, so words were lost on every
       lane.
     - A stopped quadrant's gate reopens while work waits for it, and the
       top drops hits for a quadrant that is not ready. A word presented
       while ``tdc_ready`` is low is dropped and flagged. The lanes hold 10
       words each, which bounds a barrier wait at 78 ns and a ``clk_out``
       stop at 6,998 ns in the worst case at the specified rate
       (specification, Lane buffering).
     - ``stops`` (valid-only lanes during every stop, no word lost,
       restart in at most 7 cycles of each domain), ``lane_bound`` (no loss
       at the bound, exactly the predicted drops past it)
   * - S4
     - serious
     - A commit at an idle point between two shots of one sub-frame changed
       the gate width between them, and under continuous traffic an idle
       point may never come.
     - One active set per parity, loaded when the first word of the next
       sub-frame of that parity leaves a lane window. A commit applies
       from the first sub-frame that starts after it.
     - ``registers`` (case ``commit``)
   * - S5
     - serious
     - After one lost end marker, a hit of the new parity passed an older
       hit in the window, so the lane inferred two markers and ran two
       sub-frames ahead.
     - Only hits of equal parity for different banks may swap, and a marker
       is inferred only at the head.
     - ``lane_errors``
   * - S6
     - none
     - ``cfg_phase`` and ``quad_running`` were said to miss a 50% output
       delay after 4.7 ns of clock insertion.
     - No change. The port budgets count from the mean clock arrival at the
       port registers, which the integrator's clock tree balances to, so the
       insertion is not part of the output budget.
     - Sign-off timing of the output ports after clock tree synthesis

Review of the layout
--------------------

The layout was reviewed after both levels first signed off (run 21, fourth
timing round). Each row names the run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - serious
     - The strict antenna deck (diodes only, layer by layer) marked 233.3 at
       ``B_ADDR[5]`` of bank 0's counter SRAM in the partition and 241.7 at
       ``A_ADDR[5]`` of an output FIFO SRAM at the top. The router and the
       kit's deck count a driver's drain joined only through Metal4 as
       protection. The top also had no diode beside the gates that the
       quadrants drive, and the partition's abstract no antenna values.
     - An antenna round at each level: a diode beside every SRAM input whose
       net's metal exceeds 200 times the pin's gate area, a diode beside
       each of the 384 gates that a quadrant drives, and antenna values in
       the partition's abstract, copied into the routed top.
     - ``scripts/strict_antenna.sh``: partition 0 places over 200, top 2
       places at 200.5 and 200.2 (run record Run 21 closure)
   * - L2
     - serious
     - The partition's Liberty views were timed on the flow's SPEF with
       ``scan_en`` free, while the top's sign-off times the quadrant
       boundary through them and does not judge them against the layout.
     - Each corner's view from that corner's sign-off extraction, in the
       mode's case values, without the driving cell.
     - ``make quad-views`` (session slack equal to sign-off's), ``make
       flat-timing`` (top setup +0.020 ns flat and at sign-off; +0.003 ns
       both ways in the clean rebuild)
   * - L3
     - serious
     - With the new views and the diodes, ``scan_out[18]`` from
       ``u_quad_ne`` missed setup by 36 ps. The clock figures put the 100
       clk_cfg registers at 2.216 ns and the block-wide spread at 1.202 ns
       against 0.8 ns, because the clk_cfg tap was padded on placement
       parasitics.
     - A last round: the divider's clock gate two delay cells and a buffer
       later, then upsizing.
     - recorded sign-off of the final round, ``make clock-figures``
       (0.675 ns block-wide)
   * - L4
     - minor
     - The late-clock rounds chose their registers by name, so they do not
       repeat on a changed database.
     - A rule on sign-off's figures (``scripts/late_clock_select.py``) that
       moves a register together with the endpoints of the paths that it
       launches below the margin, and refuses a group that holds a port, a
       macro or a register without hold margin. The margins are one buffer's
       delay and 0.05 ns (0.20 ns launch, 0.10 ns hold). Rounds 2 to 4 of
       ``make top-eco`` run it in place of the name lists. Fixed.
     - ``tests/late_clock``; run record Clean rebuild for release 1.0
       (rounds 2 to 4 by the rule); the first trial, which stalled at
       -0.150 ns with a 0.15 ns hold margin and no group moves, in run
       record Run 21 closure
   * - L5
     - minor
     - A restored build folder reran every stage, because the flow decides
       by file dates, and the top's rebuild takes longer than a session.
     - Stages keyed on the content of their inputs (``scripts/stage.py``).
     - ``tests/stage``, ``runs/stage_times.csv``
   * - L6
     - minor
     - Lanes that never wait for ``tdc_ready`` lose words from 0.67 word per
       ``clk_tdc`` cycle without any barrier hold or stopped clock.
     - Fixed in release 1.1, see V1.
     - ``lane_bound``, ``+test=lane_bound +flow_percent=N`` (release 1.0)

Review of release 1.1
---------------------

Release 1.1 changed the lane buffering and allocation so that lanes that
never wait lose no word at the sustained rate. The change was reviewed from
the requirements and the specification alone before the layout, and the
hand-off and run records of release 1.0 were reviewed with it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - serious
     - Lanes that never wait lose words at the sustained rate on uniform
       traffic with no barrier hold and no stopped clock:
       ``+test=lane_bound +flow_percent=70`` lost seven words, and 10^7
       Bernoulli lane words at 0.75 word per ``clk_tdc`` cycle lost 80,255
       on release 1.0's RTL. The two-entry window blocks a lane behind a
       busy bank, and eight words of FIFO do not cover the wait. With
       per-bank queues and banks that granted the lanes in turn, 3 of 600
       runs of 10^7 lane words at 0.75 still lost 8 words, when one lane's
       head waited on a busy bank while its FIFO filled.
     - Per-bank queues of two hits in each lane behind a head register, one
       arbiter per bank that grants lanes whose FIFO holds 16 words or more
       first and holds its grant for one cycle, and 32-word lane FIFOs,
       chosen with the throughput model and measured on the RTL. No run of
       10^7 lane words at 0.75 loses a word with any of 600 seeds, and the
       first loss seen is at 0.88.
     - ``make lane-rate`` (0.75 and 0.80 at seed 1, and 0.75 with shot ends
       at the three seeds that lost words, 10^7 words each), bench run
       ``workload`` with lanes that never wait, run record Lane buffering
       and allocation structures, sections Urgent lanes and Held grant
   * - V2
     - serious
     - With end markers passing through the per-bank queues, as first
       planned, a lane that ends its sub-frame first holds its next
       sub-frame's hits behind the marker in every queue until the last lane
       ends. Lanes that end a sub-frame 90 core cycles apart, as Bernoulli
       lanes of 2,050 words do, hold about 56 words, more than a lane can.
     - End markers no longer enter the queues. A lane is done with a
       sub-frame when it has passed the end and holds no hit of that
       parity, and hits of the next sub-frame may reach a bank before the
       marker, as in release 1.0.
     - ``make lane-rate``, bench runs ``workload`` and ``lane_overload``
   * - V3
     - minor
     - The specification said a bank is ready only with its quadrant ready,
       which would stall every lane behind a quadrant in reset.
     - The text now states that a bank of a quadrant that is not ready
       counts as ready and its hits are dropped, as the RTL does.
     - ``resets``, ``resets_rst_n``
   * - V4
     - minor
     - The specification sent the end marker once every bank had a credit,
       without the grant enable, so a marker could reach a stopped
       quadrant.
     - The marker waits for every bank to be ready, grant enable included,
       and a pending marker wakes a stopped quadrant (interface manual,
       Requests that meet).
     - ``stops``, ``restart``
   * - V5
     - minor
     - A held sub-frame was stated as 10 words per lane, but the queues take
       no word of a held sub-frame, so the new structure holds the lane
       FIFO and the head register only.
     - Restated as 33 words with the 32-word FIFO, 393 ns at the sustained
       rate.
     - ``lane_bound``
   * - V6
     - minor
     - The sizes table, the floorplan text and the throughput section still
       gave release 1.0's figures.
     - Redone from the first synthesis of release 1.1 (14,709 flops, 67,300
       planned cells) and the RTL and model runs.
     - Specification, Sizes and margins and Throughput
   * - V7
     - serious
     - The hand-off SDC sourced the sign-off helper by a path of this
       machine, which the sensor's integration team does not have.
     - ``scripts/handoff_sdc.py`` writes each level's SDC per mode with
       every reference pin written out per corner and checks that it times
       the final database as the source SDC does, to 1 ps.
     - ``make handoff-sdc``, ``tests/handoff_sdc``
   * - V8
     - minor
     - The recorded top figures in ``runs/signoff.csv`` came from the build
       before release 1.0's rebuild (setup +0.020 ns where the released
       database read +0.003 ns).
     - To be recorded again from the released databases of release 1.1
       with ``signoff run --record``. The partition's rows were recorded
       again for the new testbench; the top's wait for its sign-off. Open.
     - ``runs/signoff.csv``
