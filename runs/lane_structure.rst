Lane buffering and allocation structures
========================================

Each lane is buffered by a 32-word lane FIFO, a head register and eight
per-bank queues of two hits (structure C), its end markers follow the
parity rule below, and each bank's grant is held for one cycle (section Held
grant). Release 1.0, with a two-entry window behind an 8-word
FIFO, lost lane words at the sustained rate when the lanes never wait. This
record gives the lane model's figures for the structures compared, the
changes made to the model to match the RTL as built, and the model against
the RTL. Every figure is a model figure from ``model/throughput.py`` unless
it is marked as RTL.

Model
-----

The model steps in core cycles, with ``clk_tdc`` edges placed by an exact
100/120 phase accumulator. The lane port and lane FIFO follow the RTL,
including the registered ``tdc_ready`` and the two-flop pointer
synchronizers. A word offered while ``tdc_ready`` is 0 is counted as lost,
and a lost end marker is offered again at the next edge in place of the
inference at the head. Each lane offers a word in each ``clk_tdc`` cycle
with probability p (Bernoulli), or at exactly p with the lanes an eighth of
a word apart (paced) or together (aligned). Banks are uniform. Every lane
offers its end marker in the last cycle of each sub-frame of 2,733
``clk_tdc`` cycles, at every rate, as in the RTL run. The saturated runs
count 2,049 hits and the marker per lane instead, because their lanes wait.

The bank side has eight credits per bank, a round trip of 7 cycles for
banks 4 to 7 and 6 for the others, and one word per cycle out of each bank
queue. The pass for S starts 5 cycles after both banks of the quadrant have
taken the marker. The barrier lets a word of S leave 11 cycles after the
last quadrant has finished the pass for S-2.

The structures are these:

* A, release 1.0: two-entry window and the allocator with the second
  iteration beside the first.
* B: four-entry window in which a hit may pass older hits of its sub-frame
  for other banks, one separable iteration.
* C: a head register per lane sends each hit into the lane's queue for its
  bank if that queue had room at the start of the cycle. Each bank grants
  round robin one lane whose queue for it holds a hit, so a lane can send
  to several banks in one cycle.

Two end-marker rules are modelled for C:

* Markers through the queues, as first studied. The head puts the end
  marker into all eight of its lane's queues at once, and the end-of-S
  marker goes to the banks when all 64 queue heads hold it.
* Parity rule, as built. The head consumes the end marker and increments
  the lane's lead. A lane is done with S once its lead is at least 1 and
  none of its queues holds a hit of S's parity. When all eight lanes are
  done the marker is pending, from the next cycle no hit is granted, and
  the marker goes to all eight banks in one cycle once every bank has a
  credit. Hits of S+1 may reach a bank ahead of the end-of-S marker. The
  head takes no word two sub-frames ahead of the next marker.

Changes since the first study
-----------------------------

The first study modelled C with markers through the queues. There, a lane
that ends its sub-frame first holds its next sub-frame's hits behind the
marker in every queue until the last lane ends. The RTL was built with the
parity rule instead, so the parity rule is now the model's default for C
and the first rule is kept as ``--markers queues``. The two rules lose the
same number of words at p = 0.75 from FIFO 8 with queues of 4 upwards, and
they have the same loss onset at every size. The parity rule loses 76 fewer
words at FIFO 8 with queues of 2, and its saturated rate is 0.04 to 0.11
events per core cycle higher, because hits of S+1 no longer wait behind a
marker in the queues.

The model's pass took every ninth cycle of its banks for 810 cycles, which
is harsher than the RTL. It now follows the RTL's rule. The pass reads in a
bank cycle in which no hit leaves the bank queue, and after 8 cycles of
hits in a row it takes the next cycle while it has a read due. Its reads
start after the 131 cycles of slot evaluation and come at most every other
cycle per bank, on an even schedule that ends an unloaded pass after 810
cycles (256 reads per bank, then 10 cycles to the end of the pass). Under
load the pass lasts longer. Pass writes are left out, because with uniform
pixels no acquisition slot reaches its threshold of 8 and no pixel is
tracked. The new rule lowered every Bernoulli loss count at 0.75 that was
not 0, release 1.0's from 82,000 to 80,336 words and the others by 1% to
24%. The old rule is kept as ``--pass-rule ninth``.

Sub-frames lasted 2,050 / p ``clk_tdc`` cycles in the first study. They now
last 2,733 cycles at every rate, as in the RTL run. Both give 2,733 cycles
at p = 0.75, so only the loss onsets and the runs at other rates are
affected. Together the two changes raised some onsets by 0.01 to 0.05 and
left the others unchanged.

Results
-------

Loss counts are over 10^7 lane words at p = 0.75, which offers 5.0 events
per core cycle, with seed 1. The saturated rate is in events per core
cycle. The loss onset is the lowest p, in steps of 0.01, at which a
Bernoulli run of 10^7 words loses a word. The search runs 0.75 and 1.00
first and bisects between them, or bisects from 0.50 up when 0.75 already
loses. Flops count the lane port, FIFO, window or head and queues, and the
round-robin pointers. The area adds a 2:1 multiplexer per flop and the read
multiplexers, with ``sg13g2_dfrbpq_1`` and ``sg13g2_mux2_1`` from the
typical library.

.. list-table::
   :header-rows: 1

   * - structure
     - end markers
     - saturated
     - lost, Bernoulli
     - lost, paced
     - lost, aligned
     - loss onset
     - flops
     - area (mm2)
   * - A, FIFO 8 (release 1.0)
     - window
     - 5.645
     - 80,336
     - 25,073
     - 28,130
     - below 0.50
     - 2,976
     - 0.23
   * - A, FIFO 16
     - window
     - 5.669
     - 897
     - 118
     - 107
     - 0.62
     - 4,832
     - 0.39
   * - A, FIFO 32
     - window
     - 5.666
     - 0
     - 0
     - 0
     - 0.77
     - 8,480
     - 0.70
   * - B, FIFO 8
     - window
     - 5.520
     - 26,198
     - 4,154
     - 4,513
     - 0.54
     - 3,624
     - 0.31
   * - B, FIFO 16
     - window
     - 5.523
     - 547
     - 31
     - 33
     - 0.68
     - 5,480
     - 0.47
   * - B, FIFO 32
     - window
     - 5.523
     - 0
     - 0
     - 0
     - 0.77
     - 9,128
     - 0.78
   * - C, FIFO 8, queues of 2
     - parity rule
     - 6.355
     - 5,262
     - 1,527
     - 1,854
     - below 0.50
     - 5,616
     - 0.43
   * - C, FIFO 8, queues of 3
     - parity rule
     - 6.505
     - 472
     - 108
     - 175
     - 0.57
     - 7,088
     - 0.56
   * - C, FIFO 8, queues of 4
     - parity rule
     - 6.571
     - 44
     - 7
     - 22
     - 0.62
     - 8,560
     - 0.68
   * - C, FIFO 16, queues of 2
     - parity rule
     - 6.482
     - 39
     - 0
     - 7
     - 0.62
     - 7,472
     - 0.59
   * - C, FIFO 16, queues of 3
     - parity rule
     - 6.577
     - 13
     - 0
     - 0
     - 0.74
     - 8,944
     - 0.71
   * - C, FIFO 16, queues of 4
     - parity rule
     - 6.614
     - 6
     - 0
     - 0
     - 0.75
     - 10,416
     - 0.84
   * - C, FIFO 32, queues of 2 (as built)
     - parity rule
     - 6.537
     - 0
     - 0
     - 0
     - 0.84
     - 11,120
     - 0.90
   * - C, FIFO 32, queues of 3
     - parity rule
     - 6.624
     - 0
     - 0
     - 0
     - 0.84
     - 12,592
     - 1.02
   * - C, FIFO 32, queues of 2
     - through the queues
     - 6.426
     - 0
     - 0
     - 0
     - 0.84
     - 11,312
     - 0.91
   * - C, FIFO 32, queues of 3
     - through the queues
     - 6.573
     - 0
     - 0
     - 0
     - 0.84
     - 12,912
     - 1.05

The targets are no lost word at p = 0.75 and a loss onset of 0.80 or
above. Every C row delivers 4.996 to 4.999 hits per core cycle at 0.75 and
5.194 to 5.199 at 0.78, and release 1.0 delivers 4.959 at 0.75. The
structure as built also loses no word at 0.75 and 0.80 with seeds 2 and 3.
With counted sub-frames (``--counted-frames``), in which independent
Bernoulli lanes drift apart without bound, it loses 42,459 words at 0.75
from core cycle 1,231,911. With markers through the queues the same run
loses 2,157,648 words from the first sub-frame end, which is the case that
the parity rule was built for.

Model against RTL
-----------------

The RTL figures come from the RTL run ``scripts/lane_rate.sh`` (Verilator,
10^7 lane words, seed 1, Bernoulli lanes that all end each sub-frame in the
same ``clk_tdc`` cycle every 2,733 cycles). The model runs the same traffic
with its own random numbers, the parity rule and the RTL's pass rule.

.. list-table::
   :header-rows: 1

   * - structure
     - p
     - lost, RTL
     - lost, model seed 1
     - lost, model seeds 2 and 3
   * - A, FIFO 8 (release 1.0)
     - 0.75
     - 80,255
     - 80,336
     -
   * - C, FIFO 8, queues of 4
     - 0.75
     - 40
     - 44
     -
   * - C, FIFO 16, queues of 2, 3, 4
     - 0.75
     - 21, 3, 0
     - 39, 13, 6
     - 14 and 34, 1 and 0, 0 and 0
   * - C, FIFO 16, queues of 2, 3, 4
     - 0.80
     - 125, 24, 1
     - 136, 22, 3
     -
   * - C, FIFO 32, queues of 2 (as built)
     - 0.75, 0.79, 0.80, 0.81, 0.82
     - 0 at each
     - 0 at each
     - 0 at 0.75 and 0.80
   * - C, FIFO 32, queues of 2 (as built)
     - 0.83
     - 2
     - 0
     - 0 and 2
   * - C, FIFO 32, queues of 2 (as built)
     - 0.84
     - 0
     - 23
     - 0 and 13
   * - C, FIFO 32, queues of 2 (as built)
     - 0.85
     - 13
     - 0
     - 4 and 1

The two agree within the spread between seeds. At FIFO 16 and p = 0.75
the model's seed 1 loses more than the RTL. One burst near core cycle
397,170 of that seed costs queues of 3 nine of their 13 words and queues of
4 five of their 6. Seeds 2 and 3 give counts on both sides of the RTL's. For the structure as built,
the RTL and the model both lose a few words at some rates between 0.83 and
0.85 and none at others. The first loss falls at 0.83 to 0.85 depending on
the seed, in the model as in the RTL. Seed 1 of the model loses 7 words at
0.86.

Chosen structure
----------------

C with queues of 2 behind a 32-word lane FIFO, with the parity rule, is
chosen for the following reasons:

* Loss onset. It loses no word at 0.75 or from 0.79 to 0.82 in either the
  RTL or the model, and its first loss among the rates run is at 0.83 in
  the RTL and 0.84 in the model. A and B with a 32-word FIFO lose from
  0.77. Every 16-word C loses words at 0.80 in the RTL, and with queues of
  2 and 3 at 0.75 as well. Over many seeds it also loses a few words at
  0.75 in rare runs (section Loss over many seeds).
* Area. It is the smallest configuration that meets both targets with
  seeds 1 to 3. Queues of 3 add 1,472 flops (0.12 mm2) and give the same
  onset in the model.
  Note that the FIFO flops alone (32 x 28 bits per lane) take about
  0.6 mm2 of the 0.90 mm2, and that the north band was planned for about
  2,900 flops of lane buffering.
* Loop depth. The allocation loop of C (queue head valid flag and bank
  ready flag, arbitration over 8 lanes, queue pop, next head) is local to
  one bank and about 11 gate levels deep, against about 22 for A. The
  pending marker adds no level to it, because the flag that blocks the
  grants is registered.

Barrier hold
------------

While the barrier holds S, each lane of the structure as built holds 33
words of S, 32 in the FIFO and one in the head register. The model holds
sub-frame 0 or 3 at a stepped wait with paced lanes at 0.75 and finds the
longest wait with no loss::

    C, queues of 2, FIFO 32, parity rule  sub-frame 3, seeds 1 to 4   384.8  384.2  377.5  377.5 ns
    C, queues of 2, FIFO 32, parity rule  sub-frame 0, seeds 1 to 4   324.8  357.5  384.2  384.2 ns

They equal the figures found with the first rule. In the shorter runs no
lane held more than 27 to 30 words of S when the first word was lost, so
the loss came after the release, while all eight lanes drained their held
words together. The best runs stay 8 ns, about one core cycle, below the
393 ns that the specification derives from the buffer count (section "Lane
buffering"), and the difference was not traced.

Spread of sub-frame ends
------------------------

The runs above end every lane's sub-frame in the same ``clk_tdc`` cycle. A
sensor's lanes end a shot at nearly the same time, but fixed pipeline delays
can separate them. Both the model and the RTL run therefore take a spread of
N ``clk_tdc`` cycles, in which lane L ends each sub-frame round(N x L / 7)
cycles after lane 0, so lane 7 ends it N cycles after lane 0. Before its
offset a lane is in sub-frame 0 and sends no end marker, and every hit
carries the parity of its own lane's sub-frame. The model takes the spread
as ``end_spread`` of ``simulate_lanes`` and ``--end-spread N`` of its
``run`` command. The RTL run takes it from ``LANE_RATE_SPREAD``, which
``scripts/lane_rate.sh`` passes to the testbench as ``+end_spread``. With
N = 0 both give exactly their earlier figures, which a unit test of the
model checks. The RTL run with its default settings offers 10,020,199 words
at 0.75 and 10,021,777 at 0.80 and drops none, as the earlier testbench
does.

The end-of-S marker reaches the banks only after the last lane has ended S,
and the pass for S starts behind it. The earliest lane begins S+2 one
sub-frame after its own end of S+1, which is 2,733 - N cycles after the
last lane ended S, and the barrier holds that lane's words of S+2 until the
pass for S has finished. A lane holds 33 words, 393 ns at 0.75 (see Barrier
hold). Loss therefore begins when the time from the last lane's end of S to
the release of S+2 exceeds 2,733 - N cycles plus 393 ns. Under the sustained
load this time is much longer than the 810 core cycles of an unloaded pass,
because the pass reads only in bank cycles with no hit or after 8 hits in a
row. The model's limit of 1,605 cycles puts its longest value at about
2,733 + 39 - 1,605 = 1,167 ``clk_tdc`` cycles (1,400 core cycles). The limit
is set by the longest pass of the run, so a longer run can find a lower
limit, and close to the limit the loss does not rise steadily with N.

The model runs are ``python3 model/throughput.py run --structure C --fifo
32 --entries 2 --rate 0.75 --seed S --end-spread N``, over 10^7 lane words.
The RTL runs are ``LANE_RATE_SPREAD=N LANE_RATE_SEED=S LANE_RATE_JOBS=1
scripts/lane_rate.sh 750`` with the default of 1,250,000 hits per lane
(``LANE_RATE_WORDS``), which is 10^7 lane words, each in its own
``LANE_RATE_WORK`` folder. Lost words at p = 0.75, Bernoulli lanes:

.. list-table::
   :header-rows: 1

   * - spread N (``clk_tdc`` cycles)
     - model, seed 1
     - model, seeds 2 and 3
     - RTL, seed 1
     - RTL, seeds 2 and 3
   * - 0
     - 0
     - 0 and 0
     - 0
     - 0 and 0
   * - 1,000
     - 0
     - not run
     - 0
     - not run
   * - 1,500
     - 0
     - 0 and 0
     - 0
     - not run
   * - 1,590
     - 0
     - 0 and 0
     - 0
     - 0 and 0
   * - 1,595
     - 0
     - not run
     - 8
     - not run
   * - 1,600
     - 0
     - not run
     - 12
     - not run
   * - 1,605
     - 0
     - 0 and 0
     - 17
     - 0 and 0
   * - 1,608
     - 1
     - 0 and 0
     - not run
     - not run
   * - 1,610
     - not run
     - 0 and 4
     - 22
     - not run
   * - 1,625
     - 0
     - 32 and 33
     - 55
     - 16 and 15
   * - 1,626
     - 15
     - not run
     - not run
     - not run
   * - 1,650
     - 54
     - not run
     - 186
     - not run
   * - 1,750
     - 10,071
     - not run
     - 15,581
     - not run
   * - 2,000
     - 106,773
     - not run
     - 113,700
     - not run
   * - 2,732
     - 572,722
     - not run
     - not run
     - not run

The limit was searched with seed 1 of the model, bisecting between 1,500
and 2,000 cycles, and then with seeds 2 and 3. Seed 1 alone allows
1,625 cycles, but seeds 2 and 3 lose 32 and 33 words there, and seed 1
itself loses one word at 1,608. Other model runs with no loss are at 250
and 500 (seed 1), 1,530 (seed 3), 1,560 (seeds 2 and 3), 1,593 (seeds 1
to 3) and 1,601 (seed 3). Seed 3 loses 5 words at 1,609. Seed 1 loses 14 to
73 words at each spread run from 1,627 to 1,656, 516 at 1,688, 3,045 at
1,719 and 58,412 at 1,875. The RTL also loses none at 1,550 and 1,575 with
seed 1. The RTL's seed 1 loses from 1,595 cycles, below the model's, while
its seeds 2 and 3 lose nothing at 1,605, as the model's do, so the two
differ by about as much as the seeds do. Where the loss is large the RTL
loses somewhat more words than the model (15,581 against 10,071 at
1,750 cycles).

Longer runs of 8 x 10^7 lane words use ``--words 80000000`` in the model
and ``LANE_RATE_WORDS=10000000`` (hits per lane) in the RTL:

.. list-table::
   :header-rows: 1

   * - spread N (``clk_tdc`` cycles)
     - model, seed 1
     - model, seeds 2 and 3
     - RTL, seed 1
     - RTL, seeds 2 and 3
   * - 0
     - 0
     - not run
     - 0
     - not run
   * - 1,500
     - 0
     - 0 and 0
     - 0
     - 0 and 0
   * - 1,590
     - 0
     - not run
     - 18, from core cycle 8,294,907
     - not run

Over 10^7 lane words the largest spread with no loss for seeds 1 to 3 is
1,605 ``clk_tdc`` cycles (16.05 us) in the model and 1,590 cycles
(15.9 us) in the RTL, with the period of 10.0 ns. The longer RTL run loses
words at 1,590 cycles, and neither the model nor the RTL loses a word at
1,500 cycles (15.0 us) over 8 x 10^7 words with any of the three seeds.
1,500 cycles is therefore the spread that the sensor can be given for
sub-frames of 2,733 cycles at 0.75 word per ``clk_tdc`` cycle. A run of
10^7 words takes about 35 s in the model and 45 s in the RTL with its
build, and a run of 8 x 10^7 words about 4.5 minutes and 3 minutes.

The following were not run or not checked:

* Only the even skew of round(N x L / 7) was run, with the same offsets in
  every sub-frame. Other orders of the lanes, several lanes ending early
  together, and offsets that change between sub-frames were not run.
* The runs use uniform pixels, with which the model tracks no pixel, so
  each pass has few results and the stream never stops. A pass with more
  than 524 results is paced by the stream (specification, section Lane
  buffering) and lasts longer, which lowers the limit. That case was not
  run.
* Only sub-frames of 2,733 cycles and p = 0.75 were run. That a longer
  sub-frame allows a larger spread follows from the cause above and was not
  run, and neither was the loss onset with a spread.
* The RTL run counts the words dropped at the lane ports. It does not check
  that each hit is counted in its own sub-frame, and the testbench's own
  runs were not run with a spread.
* The first losses in the RTL were not traced to a pass, and the pass
  lengths under load were not measured in the RTL.
* ``make lane-rate`` was not run as such, because the build of the
  script's default uses 4 threads. The script was run with its default
  settings and ``LANE_RATE_JOBS=3``, and gave the figures at the start of
  this section.

Loss over many seeds
--------------------

These runs were made on the RTL before urgent lanes (next section), in
which each bank granted the lanes with a queued hit in turn.

The runs above use seeds 1 to 3. The RTL run of ``scripts/lane_rate.sh``
was built once, and its binary was run with seeds 1 to 40 at each rate
from 0.75 to 0.82, and with up to 560 seeds at 0.75 to 0.77, each over
10^7 lane words with sub-frames of 2,733 ``clk_tdc`` cycles. A run takes
about 22 s, and twelve ran side by side. Most runs add shot ends: with
``LANE_RATE_SHOT_CYCLES=341`` every lane offers a shot end, kind 1 or 2 at
random, in place of its hit draw at the 341st, 682nd and so on to the
2,728th cycle of each sub-frame, as the sensor's eight shots per sub-frame
would. The rows marked "none" have no shot ends, as ``make lane-rate``.
Every run reached its figures.

.. list-table::
   :header-rows: 1

   * - rate, word per ``clk_tdc`` cycle
     - shot ends
     - seeds
     - events per core cycle
     - runs with loss
     - words lost
   * - 0.75
     - every 341
     - 1 to 560
     - 4.991 to 4.995
     - 3 (seeds 253, 447, 546)
     - 8 of 5.6 x 10^9
   * - 0.75
     - none
     - 1 to 40
     - 4.996 to 5.000
     - 0
     - 0
   * - 0.76
     - every 341
     - 1 to 200
     - 5.057 to 5.061
     - 2
     - 5
   * - 0.77
     - every 341
     - 1 to 200
     - 5.124 to 5.128
     - 1
     - 4
   * - 0.78
     - every 341
     - 1 to 40
     - 5.191 to 5.194
     - 1
     - 2
   * - 0.79
     - every 341
     - 1 to 40
     - 5.258 to 5.260
     - 1
     - 3
   * - 0.80
     - every 341
     - 1 to 40
     - 5.324 to 5.327
     - 2
     - 5
   * - 0.80
     - none
     - 1 to 40
     - 5.330 to 5.333
     - 5 (seeds 5, 6, 25, 37, 39)
     - 15
   * - 0.81
     - every 341
     - 1 to 40
     - 5.391 to 5.393
     - 6
     - 17
   * - 0.82
     - every 341
     - 1 to 40
     - 5.457 to 5.460
     - 10
     - 29
   * - 0.82
     - none
     - 1 to 40
     - 5.463 to 5.466
     - 9
     - 21

Loss therefore has no sharp onset. From 0.75 to 0.79 a run of 10^7 words
loses a few words about once in 40 to 200 runs, and losses grow more
frequent from 0.80. A run that loses drops 1 to 8 words in all. Seed 1,
which ``make lane-rate`` uses, loses none at 0.75 or 0.80, while seeds 5,
6, 25, 37 and 39 lose words at 0.80 without shot ends. The targets of no
loss at 0.75 and a loss onset of 0.80 or above are met by the seeds of the
earlier runs and missed over many seeds.

The run at 0.75 with seed 447 was repeated with a monitor of each lane's
FIFO level and per-bank queues, the banks' ready signals, bank 2's grants
and lane 3's head, from core cycle 1,472,700 to 1,473,420. It dropped the
same 6 words. In the 99 cycles from 1,473,300 bank 2 granted a lane in
every cycle but ten, one in ten from 1,473,301 to 1,473,391, where its
ready was low, as for a running pass's read after 9 busy cycles. From
1,473,266 three to seven lanes held hits queued for bank 2. In 59 of the 99
cycles lane 3's head held a hit for bank 2 while its queue for bank 2 was
full, and its FIFO rose from 7 words to 32 in 82 core cycles. Its first
word was dropped at core cycle 1,473,394, 373 ``clk_tdc`` cycles into the
sub-frame. In the 550 cycles before 1,473,250 a bank's ready was low in one
cycle.

Of the 40 first drops in the table, 35 fall within the first 1,130
``clk_tdc`` cycles of a sub-frame, where the pass of the sub-frame before
can still run. That phase is estimated from the drop's core cycle, since
the runs do not log the passes.

Two deeper structures were run the same way in a copy of the RTL with one
parameter changed: ``LANE_FIFO_DEPTH`` of 64, and ``LANE_QUEUE_DEPTH`` of
3 with the 32-word FIFO. Each was run with the seeds that had lost words
at 0.75 and at 0.80 without shot ends, and with seeds 1 to 40 at 0.82.

.. list-table::
   :header-rows: 1

   * - structure
     - rate
     - shot ends
     - seeds
     - runs with loss
     - words lost
   * - FIFO 64, queues of 2
     - 0.75
     - every 341
     - 1 to 200, 253, 447, 546
     - 0
     - 0
   * - FIFO 64, queues of 2
     - 0.80
     - every 341; none
     - 1 to 40; 5, 6, 25, 37, 39
     - 0
     - 0
   * - FIFO 64, queues of 2
     - 0.82, 0.85
     - every 341
     - 1 to 40
     - 0
     - 0
   * - FIFO 64, queues of 2
     - 0.88
     - every 341
     - 1 to 40
     - 1
     - 12
   * - FIFO 32, queues of 3
     - 0.75
     - every 341
     - 253, 447, 546
     - 1
     - 2
   * - FIFO 32, queues of 3
     - 0.80
     - none
     - 5, 6, 25, 37, 39
     - 2
     - 2
   * - FIFO 32, queues of 3
     - 0.82
     - every 341
     - 1 to 40
     - 1
     - 1

A 64-word lane FIFO therefore removes every loss seen up to 0.85, while
queues of 3 make losses rarer but do not remove them. The FIFO flops of 32
words already take about 0.6 mm2 of the structure's 0.90 mm2 (section
Chosen structure), so 64 words would add about 0.6 mm2 to the north band.
Neither structure is in the design.

The following were not run or not checked:

* Only the run with seed 447 was traced. The other bursts were not traced
  to a bank or a pass.
* The deeper structures were run only in the RTL, with the seeds in their
  table, and were neither synthesized nor placed.
* The model was not run over many seeds.
* The monitor and the two deeper structures were copies outside the
  repository and are not committed.

Urgent lanes
------------

The traced burst shows the cause of the losses above. A lane's FIFO drains
only through its head register, and a hit leaves the head only into the
lane's queue of two for the hit's bank. Each bank granted the lanes with a
queued hit in turn, however full their FIFOs were. In a burst on one bank
a lane whose head held a hit for that bank was granted about once in 8
cycles, and every word behind its head waited, so its FIFO filled while the
other lanes' FIFOs held few words.

Each lane FIFO now flags itself urgent while it holds 16 words or more, as
the core side counts them: the synchronized write pointer less the read
pointer, registered, so the flag is up to three core cycles late
(``rte_lane_fifo``, ``URGENT_LEVEL``). Each bank grants among the urgent
lanes with a queued hit first, round robin from its pointer as before, and
among all lanes with a queued hit when no urgent lane has one
(``rte_allocator``). The four candidate sets are formed side by side, so
the grant has one more selection level. The buffering is unchanged: 32-word
FIFOs, queues of two and 33 words of a held sub-frame.

Level
~~~~~

Three copies of the RTL with the level at 8, 16 and 24 were run with the
binary of ``scripts/lane_rate.sh``, 10^7 lane words a run, shot ends every
341 ``clk_tdc`` cycles unless marked "none". The allocator of these copies
formed the candidate set first and then chose from it, which grants the
same lane in every cycle as the committed form.

.. list-table::
   :header-rows: 1

   * - rate
     - seeds
     - runs with loss, level 8
     - level 16
     - level 24
   * - 0.75
     - 253, 447, 546
     - 0
     - 0
     - 0
   * - 0.80
     - 1 to 20; 5, 6, 25, 37, 39 (none)
     - 0
     - 0
     - 0
   * - 0.85
     - 1 to 8
     - 0
     - 0
     - 0
   * - 0.88
     - 1 to 8
     - 1 (seed 1, 10 words)
     - 0
     - 0
   * - 0.90
     - 1 to 8
     - not run
     - 0
     - 0
   * - 0.92
     - 1 to 8
     - not run
     - 3 (23 words)
     - 5 (7 words)

A low level makes many lanes urgent at once, which brings back the turns
among them; a high level leaves an urgent lane few words of room. Level 16,
half the FIFO, lost in the fewest runs at 0.92 and is built.

Loss of the built RTL over many seeds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed RTL (level 16) was built once with ``scripts/lane_rate.sh``
and its binary run as in the section above, four runs side by side, each
over 10^7 lane words with sub-frames of 2,733 ``clk_tdc`` cycles. Every run
reached its figures.

.. list-table::
   :header-rows: 1

   * - rate, word per ``clk_tdc`` cycle
     - shot ends
     - seeds
     - events per core cycle
     - runs with loss
     - words lost
   * - 0.75
     - every 341
     - 1 to 600
     - 4.991 to 4.995
     - 0
     - 0 of 6.0 x 10^9
   * - 0.80
     - every 341
     - 1 to 80
     - 5.324 to 5.327
     - 0
     - 0
   * - 0.80
     - none
     - 1 to 80
     - 5.330 to 5.333
     - 0
     - 0
   * - 0.82
     - every 341
     - 1 to 80
     - 5.456 to 5.460
     - 0
     - 0
   * - 0.85
     - every 341
     - 1 to 40
     - 5.656 to 5.659
     - 0
     - 0
   * - 0.88
     - every 341
     - 1 to 40
     - 5.856 to 5.858
     - 0
     - 0
   * - 0.90
     - every 341
     - 1 to 40
     - 5.989 to 5.991
     - 1 (seed 38)
     - 7

Seeds 253, 447 and 546, which lost 8 words at 0.75 before, lose none, and
``make lane-rate`` now runs them: on the RTL before urgent lanes it fails
with 1, 6 and 1 words dropped, and on the committed RTL it passes. The
first loss seen is at 0.90, 6.0 events per core cycle, against 0.75 to 0.76
before. With the sub-frame ends of the lanes spread by 1,500 and 1,590
``clk_tdc`` cycles (section Spread of sub-frame ends, no shot ends), seeds
1 to 3 lose no word over 10^7 lane words each (4.996 to 4.998 events per
core cycle).

The bench's ``lane_overload`` test offered 0.95 word per ``clk_tdc`` cycle
in sub-frames 2 to 5 to make lanes drop words. With urgent lanes those four
sub-frames lost none at seed 1, and 0.97 lost 100 words, so the test now
offers the peak rate of 1 word per ``clk_tdc`` cycle: 1,114 words dropped,
432 flagged words in 4 trailers, every loss counted, bench PASS.

The model with the same rule (``--urgent 16``) over 10^7 lane words at seeds
1 to 3:

.. list-table::
   :header-rows: 1

   * - figure
     - granted in turn
     - urgent from 16
   * - loss onset, seeds 1, 2, 3
     - 0.84, 0.85, 0.83
     - 0.93, 0.91, 0.92
   * - barrier hold of sub-frame 3 with no loss, seed 1
     - 384.8 ns
     - 384.8 ns, at most 31 words of the held sub-frame in a lane
   * - lanes that drift apart (``--counted-frames``), 0.75
     - 42,459 lost
     - 42,454 lost

Urgent lanes change neither the words a held lane keeps nor the loss of
lanes that drift apart without bound. A model unit test runs a burst at
0.88 (seed 2, 400,000 words) in which lanes granted in turn lose 4 words
and urgent lanes none.

Cost
~~~~

The top's synthesis with urgent lanes (the layout run of release 1.1 on
2026-12-27, ``top_release11.rst``) gave 141,091 cells, of which 72,861 are
ABC's buffers and the tie cells, so 68,230 without them, and 14,717 flops,
against 67,344 and 14,709 before: eight urgent flags and a 6-bit compare
in each lane. A 64-word lane FIFO in a copy of the RTL (section Loss over
many seeds) removed the same losses up to 0.85 and would have added about
7,200 flops.

The following were not run or not checked:

* The urgent level was chosen over the seeds in the level table only.
* Barrier holds of other sub-frames and seeds, and the clock stops, were
  not run again in the model or the RTL; the bench's ``lane_bound`` and
  ``stops`` tests pass on the committed RTL (top sign-off bench, 16 of 16
  items, with coverage and mutants passing).
* The burst of seed 38 at 0.90 was not traced.

Held grant
----------

The top layouts with urgent lanes missed timing along the lane select
band (run record Top layout with per-bank lane queues, section Layout with
urgent lanes). In one cycle a path ran from a lane's queue flags to the
bank's grant and on to the lanes' queue registers and to the bank bus's
multiplexer, so it crossed the band twice. The grant is now held in a
register for one cycle (``rte_allocator``, ``pick_held``). The lane pops
its queue and the crossbar loads the bank register from the queue's head in
the cycle after the grant. A lane granted in a cycle asks the same bank in
the next one with its queue's second entry, and a queue that pops takes a
new word in the same cycle, so a lane can still send to one bank in every
cycle. The grant rule itself is unchanged: urgent lanes first, round robin
from the bank's pointer. Each bank's hits and markers reach the bank bus one
cycle later, and the credit round trip grows to 8 cycles for a southern bank
and 7 for a northern one, which the eight credits still cover. The lanes'
done flags are registered too, so the end marker becomes pending one cycle
after the last lane is done.

The grant as held was run with the binary of ``scripts/lane_rate.sh`` built
from commit f0e53e6, as in section Loss of the built RTL over many seeds,
three runs side by side, 10^7 lane words a run, sub-frames of 2,733
``clk_tdc`` cycles. Every run reached its figures.

.. list-table::
   :header-rows: 1

   * - rate, word per ``clk_tdc`` cycle
     - shot ends
     - seeds
     - events per core cycle
     - runs with loss, held grant
     - words lost
     - runs with loss, grant at once (section above)
   * - 0.75
     - every 341
     - 1 to 600
     - 4.991 to 4.995
     - 0
     - 0 of 6.0 x 10^9
     - 0
   * - 0.80
     - every 341
     - 1 to 80
     - 5.324 to 5.327
     - 0
     - 0
     - 0
   * - 0.80
     - none
     - 1 to 80
     - 5.330 to 5.333
     - 0
     - 0
     - 0
   * - 0.82
     - every 341
     - 1 to 80
     - 5.456 to 5.460
     - 0
     - 0
     - 0
   * - 0.85
     - every 341
     - 1 to 40
     - 5.656 to 5.659
     - 0
     - 0
     - 0
   * - 0.88
     - every 341
     - 1 to 40
     - 5.856 to 5.858
     - 1 (seed 1)
     - 1
     - 0
   * - 0.90
     - every 341
     - 1 to 40
     - 5.989 to 5.991
     - 5 (seeds 7, 9, 19, 31, 38)
     - 24
     - 1 (seed 38, 7 words)
   * - 0.92
     - every 341
     - 1 to 40
     - 6.122 to 6.124
     - 27
     - 409
     - not run

The first loss seen is at 0.88, 5.9 events per core cycle, against 0.90
with the grant at once. The held grant delays each bank's word by one cycle
and the marker by another through the done flags, so a lane's FIFO drains a
little later in a burst. At seed 1 without shot ends, 0.82 and 0.83 lose no
word (5.464 and 5.531 events per core cycle).

``make lane-rate`` passes on this RTL (five runs, no word dropped). On the
same RTL with the urgent flags tied off in a copy, it fails, with 4, 7 and
3 words dropped at seeds 253, 447 and 546, and on the RTL before urgent
lanes (commit 64972ce's parent, in a copy) with 1, 6 and 1, as before.

The model has the held grant and the registered done flags as its default
(``--grant held``, the former rule with ``--grant immediate``). Over 10^7
lane words it loses no word at 0.75 with seeds 1 to 3 (4.998 to 4.999
words delivered per core cycle), and its loss onset is 0.92, 0.91 and 0.92
with seeds 1, 2 and 3, against 0.93, 0.91 and 0.92 for the immediate grant.
A model unit test sends every word of one lane to one bank and needs 100/120
words per core cycle with each pop one cycle after its grant. It failed on
three wrong models: the second entry never asking, room that ignores the
held pop, and the held grant modelled as immediate.

The held grant adds 64 grant flops, 9 flops for the delayed bank valid
flags and marker, and 8 done flags. The trailer's slot registers in each
lane (run record Top layout with held grants) add 144 more, so the top synthesizes to 14,944 flops (14,717 before).

The following were not run or not checked:

* The barrier hold and clock stop figures were not run again on the held
  grant in the RTL or the model. The bench's ``lane_bound``, ``stops`` and
  ``restart`` tests pass on it (top bench, 16 of 16).
* The registered done flags were added after the model study above had
  begun. Its onset and 0.75 figures are from the model with both changes.

Commands
--------

All runs are from the repository root with Python 3.11, seed 1 unless
given, and five worker processes. A run of 10^7 words takes about 40 s,
and the table takes 26 minutes.

.. code-block:: sh

    # every structure, both marker rules for C
    python3 model/throughput.py table --words 10000000 --seed 1 --workers 5

    # structure as built, seed 1 at R from 0.79 to 0.86, seeds 2 and 3 at 0.75, 0.80 and 0.83 to 0.85
    python3 model/throughput.py run --structure C --fifo 32 --entries 2 --rate R --seed S
    python3 model/throughput.py run --structure C --fifo 32 --entries 2 --rate 0.75 --counted-frames

    # 16-word FIFO, E from 2 to 4
    python3 model/throughput.py run --structure C --fifo 16 --entries E --rate 0.80
    python3 model/throughput.py run --structure C --fifo 16 --entries E --rate 0.75 --seed S
    python3 model/throughput.py run --structure C --fifo 16 --entries E --rate 0.75 --pass-rule ninth

    # old pass rule
    python3 model/throughput.py onset --structure C --fifo 32 --entries 2 --pass-rule ninth

    # barrier hold, F of 0 and 3, S from 1 to 4
    python3 model/throughput.py hold --structure C --fifo 32 --entries 2 --frame F --seed S

    # RTL, loss over many seeds: build once into W, then R per mille and seed S per the table
    LANE_RATE_WORK=W LANE_RATE_WORDS=20000 LANE_RATE_SHOT_CYCLES=341 scripts/lane_rate.sh 820
    W/obj/lane_rate +permille=R +words=1250000 +seed=S +end_spread=0 +shot_cycles=341

    # urgent lanes: model onset and hold, seeds 1 to 3
    python3 model/throughput.py onset --structure C --fifo 32 --entries 2 --urgent 16 --seed S
    python3 model/throughput.py hold --structure C --fifo 32 --entries 2 --urgent 16 --frame 3 --seed 1
    python3 model/throughput.py run --structure C --fifo 32 --entries 2 --rate 0.75 --counted-frames --urgent 16

    # RTL with urgent lanes, spread N of 1,500 and 1,590
    W/obj/lane_rate +permille=750 +words=1250000 +seed=S +end_spread=N +shot_cycles=0

    # held grant: model onset and 0.75 (the grant at once with --grant immediate), and the RTL as above with
    # W built from commit f0e53e6, R and S per the table, three runs side by side
    python3 model/throughput.py onset --structure C --fifo 32 --entries 2 --urgent 16 --grant held --seed S
    python3 model/throughput.py run --structure C --fifo 32 --entries 2 --urgent 16 --grant held --rate 0.75 --seed S
    W/obj/lane_rate +permille=R +words=1250000 +seed=S +end_spread=0 +shot_cycles=341

With the old pass rule the 16-word C rows lose 45, 16 and 10 words at 0.75
and the structure as built has an onset of 0.85. With ``--markers queues
--pass-rule ninth --subframe-cycles 0`` the model gives the first study's
figures again, for example 82,000 lost words for release 1.0, 46 for C with
FIFO 16 and queues of 2, and an onset of 0.82 for C with FIFO 32 and queues
of 2.

Not run or not checked
----------------------

* No RTL was run for the comparison of structures. Its RTL figures are
  quoted from the RTL run, and the loop depths are estimates that were not
  synthesized.
* The pass's read schedule is fitted to the 810-cycle pass of the bench
  bring-up, not derived from the result FIFO's reservations in the RTL.
* The barrier latency of 11 cycles and the pass start 5 cycles after the
  marker are taken from the RTL's register chain, not measured.
* The onset search bisects and assumes that losses rise with p, which does
  not hold near the onset. Only seed 1 was searched.
* The model counts the end markers among its 10^7 words, and the RTL run
  counts only hits. The difference is 0.05% of the words.
* FIFO depths between 16 and 32 were not run, since the Gray pointers need
  a power of two.
