Mazaruni-RTE specification
==========================

Mazaruni-RTE is the multi-echo range tracking engine of a SPAD flash-lidar
sensor. It tracks up to two echoes in each of the 2,048 macro-pixels of the
array (64 columns by 32 rows). Hits from eight TDC lanes are steered by a
crossbar to eight counter banks, counted against each pixel's two echo gates
over a sub-frame, and turned into track results by one loop filter per
quadrant. Results leave on a 64-bit valid/ready stream on the link clock. The
engine is built in IHP SG13G2 at 120 MHz as one top level, ``mazaruni_rte``,
holding four copies of one hardened quadrant partition, ``rte_quadrant``.

This manual gives the function, the word layouts, the clocking and the
derivation of the main sizes. The ports and registers, their timing and the
outcome of requests that meet are given in the manual Mazaruni-RTE interface.

Units and pipeline
------------------

Levels
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
   * - top
     - ``mazaruni_rte``
     - 1
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist (output FIFO)
   * - partition
     - ``rte_quadrant``
     - ``u_quad_nw``, ``u_quad_ne``, ``u_quad_sw``, ``u_quad_se``
     - 2 x RM_IHPSG13_1P_256x64_c2_bm_bist (track state),
       2 x RM_IHPSG13_2P_512x32_c2_bm_bist (counters)

The four quadrants are one netlist and one layout, placed R0 in the west and
MY in the east, with no parameter override. The top adds the quadrant index to
each result, so a quadrant has no identity of its own. The number of
acquisition slots per quadrant, ``ACQ_SLOTS``, is a package constant and is 2
(see "Sizes and margins").

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - lane port, one per lane
     - ``rte_lane_port``
     - ``clk_tdc``
     - ``tdc_ready``, input register, drop flag
   * - lane FIFO, one per lane
     - ``rte_lane_fifo``
     - ``clk_tdc`` to ``clk_core``
     - 32 entries in flops, Gray pointers, urgent flag from 16 words
   * - lane window, one per lane
     - ``rte_lane_window``, ``rte_lane_queue``
     - ``clk_core``
     - head register, sub-frame tracking, one two-entry queue per bank,
       shot count, error and drop flags of the last four sub-frames
   * - allocator
     - ``rte_allocator``
     - ``clk_core``
     - one round-robin arbiter per bank over the lanes' queues for it,
       urgent lanes first
   * - crossbar
     - ``rte_crossbar``
     - ``clk_core``
     - bank registers, credits, end-of-sub-frame markers, spine registers
       of the southern quadrants
   * - quadrant staging, one per quadrant
     - ``rte_quad_stage``
     - ``clk_core``
     - staging of the quadrant outputs, the top's copy of the quadrant reset
   * - barrier
     - ``rte_barrier``
     - ``clk_core``
     - finished pass of each quadrant, open limit of the lanes,
       configuration loads, generation of each sub-frame
   * - merge
     - ``rte_merge``
     - ``clk_core``
     - one receive FIFO of four words per quadrant, sub-frame order,
       trailers, lost flags
   * - output FIFO
     - ``rte_out_fifo``
     - ``clk_core`` to ``clk_out``
     - 512 x 64 in two macros, read-ahead and stream registers
   * - register file
     - ``rte_axi_regs``
     - ``clk_cfg``
     - AXI4-Lite slave, pending set, commit and clear requests
   * - configuration sets
     - ``rte_cfg_sets``
     - ``clk_core``
     - committed set, active set of each parity, generation
   * - status counts
     - ``rte_status_counts``
     - ``clk_core``
     - ``LANE_ERRORS`` and ``LANE_DROPS``
   * - divider
     - ``rte_clk_div``
     - ``clk_core``
     - ``clk_cfg`` gate and ``cfg_phase``
   * - stop controller, one per quadrant
     - ``rte_stop_ctl``
     - ``clk_core``
     - stop gate enable, grant enable, ``quad_running``
   * - bank, two per quadrant
     - ``rte_bank``, ``rte_bank_queue``
     - gated ``clk_core``
     - eight-entry queue, counter pipeline, SRAM clear, pass access
   * - acquisition slots
     - ``rte_acq_slots``
     - gated ``clk_core``
     - histograms and peak search
   * - loop filter
     - ``rte_filter``
     - gated ``clk_core``
     - filter pass, tracked map, slot assignment
   * - result port
     - ``rte_result_port``
     - gated ``clk_core``
     - four-entry result FIFO, ``res_count``, ``ctl_done``

A lane word is accepted by its lane port, written into the lane FIFO one
``clk_tdc`` cycle later and read on ``clk_core`` into the head register of
the lane window, which sorts hits into the lane's queue for their bank. Each
cycle every bank takes one hit from one lane's queue for it, and the
crossbar registers the granted words onto the eight bank buses. The buses of the
southern quadrants pass one more register in the spine. In the quadrant a
word enters the input register and the bank queue, then the bank pipeline,
which classifies the hit and increments a counter word. At the end of a
sub-frame the loop filter of each quadrant runs a pass over its 512 pixels
and sends its results through the result port to the merge, which writes
them and a trailer word per sub-frame into the output FIFO. The output FIFO is
read on ``clk_out``.

Pixel mapping
~~~~~~~~~~~~~

A pixel address is ``{row[4:0], col[5:0]}``. The quadrant is
``q = {row[4], col[5]}`` (0 NW, 1 NE, 2 SW, 3 SE). The bank within a
quadrant is ``col[0]``, and the global bank index is ``{q, col[0]}``. The
8-bit bank address is ``{row[3:0], col[4:1]}``. The 9-bit local pixel index
inside a quadrant is ``{row[3:0], col[4:0]}``, so its bit 0 is the bank and
bits 8:1 are the bank address. Any lane may carry any pixel.

Memories and word layouts
-------------------------

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - storage
     - ports and clock
     - content
   * - lane FIFO, one per lane
     - 32 x 28 flops
     - written on ``clk_tdc``, read on ``clk_core``
     - lane FIFO entries
   * - track state, one per bank
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - one port, gated ``clk_core``
     - track words, read by hits and by the pass, half-written by the pass
   * - counters, one per bank
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - port A reads, port B writes, gated ``clk_core``
     - counter words at ``{parity, bank address}``
   * - acquisition histograms
     - flops, 2 slots x 2 parities x 64 bins x 8 bits per quadrant
     - gated ``clk_core``
     - hits of a watched pixel by coarse bin
   * - output FIFO
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist
     - port A writes on ``clk_core``, port B reads on ``clk_out``
     - result and trailer words, 10-bit Gray pointers

Every macro sits behind a wrapper that ties its delay inputs to 1 and its
BIST inputs off. At the slow corner the two-port macro has a clock-to-output
time of 6.56 ns and the single-port macro 5.15 ns, so every read data bit is
captured by a flop beside the macro pin with no logic in between. The
two-port macro has no conflict handling, so data read from a word written at
the same edge is never used.

Lane word
~~~~~~~~~

27 bits, in bits 27i+26 to 27i of ``tdc_data`` for lane i.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 12:0
     - range bin
   * - 23:13
     - pixel address
   * - 25:24
     - kind
   * - 26
     - sub-frame parity

.. list-table::
   :header-rows: 1

   * - kind
     - word
   * - 0
     - hit
   * - 1
     - hit that ends its laser shot
   * - 2
     - shot-end marker
   * - 3
     - sub-frame end marker, which also ends the shot

Lane FIFO entry
~~~~~~~~~~~~~~~

28 bits. Bits 26:0 hold the lane word and bit 27 the drop flag, which is 1
when the lane port dropped one or more words since the previous accepted
word.

Bank bus word
~~~~~~~~~~~~~

23 bits, from the crossbar to a bank.

.. list-table::
   :header-rows: 1

   * - bits
     - hit
     - end-of-sub-frame marker
   * - 12:0
     - range bin
     - sub-frame number, bits 12:0
   * - 15:13
     - bank address, bits 2:0
     - sub-frame number, bits 15:13
   * - 20:16
     - bank address, bits 7:3
     - 0
   * - 21
     - sub-frame parity
     - sub-frame parity
   * - 22
     - 0
     - 1

Track word
~~~~~~~~~~

64 bits at the bank address in the track-state SRAM. Each parity half holds
the gate pair that hits of that parity are classified with. The miss counts
are used by the filter only.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 12:0, 13
     - parity 0 half, echo 0 gate and valid bit
   * - 26:14, 27
     - parity 0 half, echo 1 gate and valid bit
   * - 40:28, 41
     - parity 1 half, echo 0 gate and valid bit
   * - 54:42, 55
     - parity 1 half, echo 1 gate and valid bit
   * - 59:56
     - echo 0 miss count
   * - 63:60
     - echo 1 miss count

Counter word
~~~~~~~~~~~~

32 bits at ``{parity, bank address}`` in the counter SRAM. Every count is
6 bits and saturates at 63. Bits 31:30 are 0.

.. list-table::
   :header-rows: 1

   * - bits
     - count
   * - 5:0
     - echo 0 early
   * - 11:6
     - echo 0 late
   * - 17:12
     - echo 1 early
   * - 23:18
     - echo 1 late
   * - 29:24
     - background

Result word
~~~~~~~~~~~

64 bits. Bits 63:62 give the type of every word on the quadrant result port
and on the stream.

.. list-table::
   :header-rows: 1

   * - bits 63:62
     - word
     - seen on
   * - ``00``
     - result
     - result port and stream
   * - ``10``
     - trailer
     - stream
   * - ``11``
     - end-of-pass word
     - result port

.. list-table::
   :header-rows: 1

   * - bits
     - field of a result
   * - 61:59
     - sub-frame number, bits 2:0
   * - 58:48
     - pixel address
   * - 47
     - echo 1 valid
   * - 46:34
     - echo 1 gate
   * - 33
     - echo 0 valid
   * - 32:20
     - echo 0 gate
   * - 19:13
     - echo 1 amplitude
   * - 12:6
     - echo 0 amplitude
   * - 5:0
     - background count

On the result port of a quadrant, bits 58:57 are 0 and bits 56:48 hold the
local pixel index. The merge rebuilds the pixel address from the quadrant
index and writes its own sub-frame number into bits 61:59.

End-of-pass word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - ``11``
   * - 61:16
     - 0
   * - 15:0
     - sub-frame number of the pass

Trailer word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - ``10``
   * - 61:46
     - sub-frame number
   * - 45:30
     - shot count of lane 0 in the sub-frame, modulo 2^16
   * - 29
     - 1 when the shot counts of the lanes, each modulo 2^16, differ
   * - 28:21
     - lane error flags, one per lane (bit 21 is lane 0)
   * - 20:13
     - lane drop flags, one per lane (bit 13 is lane 0)
   * - 12:9
     - quadrant lost flags, one per quadrant (bit 9 is quadrant 0)
   * - 8:7
     - configuration generation of the active set that processed the
       sub-frame
   * - 6:0
     - 0

The error, drop and lost flags are defined under "Sub-frame protocol".

Configuration set
~~~~~~~~~~~~~~~~~

39 bits, one field for each configuration register.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value after reset
   * - 7:0
     - gate width W, in range bins
     - 16
   * - 15:8
     - background scale
     - 64
   * - 19:16
     - steering gain
     - 4
   * - 26:20
     - tracking minimum
     - 4
   * - 30:27
     - miss limit
     - 3
   * - 38:31
     - acquisition threshold
     - 8

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in func
     - reaches
   * - ``clk_core``
     - west pin
     - 8.333 ns
     - top core logic, and each quadrant through its own stop gate
   * - ``clk_cfg``
     - clock gate on ``clk_core`` in the top, enabled every other cycle
     - 16.666 ns
     - AXI4-Lite slave and register file
   * - ``clk_tdc``
     - north pin
     - 10.0 ns
     - lane ports and the write sides of the lane FIFOs
   * - ``clk_out``
     - south pin
     - 13.333 ns
     - read side of the output FIFO and the stream port

``clk_cfg`` is made by a clock gate cell (``sg13g2_slgcp_1``) on
``clk_core``, enabled by a divider flop that toggles every core cycle, so it
shares the ``clk_core`` tree. Its generated clock takes edges {1 2 5} of
``clk_core`` in func and {1 2 3} in shift. The divider flop is held at 0 by
the ``clk_core`` reset, so the first rising edge of ``clk_cfg`` is the second
``clk_core`` edge after that reset is released. ``cfg_phase`` is a separate
``clk_core`` flop, reset to 0, that toggles with the divider. It is 1 in each
core cycle that ends with a rising edge of ``clk_cfg``, so a master outside
that runs on ``clk_core`` can use it as its enable after every ``rst_n``.
The register file and the configuration sets exchange only static values and
toggles, timed as synchronous paths between ``clk_cfg`` and ``clk_core``.

``clk_tdc`` and ``clk_out`` are asynchronous to ``clk_core``. Every crossing
with them is a Gray-pointer FIFO or a two-flop synchronizer.

In shift mode (full-scan shift at 25 MHz) ``test_mode`` and ``scan_en`` are 1
and every clock has a period of 40 ns. ``test_mode`` holds every clock gate
open, the ``clk_cfg`` gate and the stop gates included, and bypasses every
reset synchronizer to its reset input. A chain stays within one clock domain
and one quadrant, holds at most 1,000 flops, and never ends on a
synchronizer's first stage. Each quadrant has 8 chains. The top has 17,
because its flops split over four clocks (about 6,600 on ``clk_core``, 7,600
on ``clk_tdc``, most of them in the lane FIFOs, 400 on ``clk_out`` and 100 on
``clk_cfg``) and need 17 chains at the 1,000-flop limit, so ``scan_in`` and
``scan_out`` are 49 bits wide. Chain 0 runs on ``clk_cfg``, chains 1 to 7 on
``clk_core``, chain 8 on ``clk_out`` and chains 9 to 16 on ``clk_tdc``.
Quadrant q holds chains 8q+17 to 8q+24. The chains are stitched by the
flow, and the RTL ties the chain outputs to 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset pin
     - resets
     - released on
   * - ``rst_n``
     - the whole block, and alone the pointers and pointer synchronizers of
       every asynchronous FIFO, the register file and the committed read
       pointer of the output FIFO
     - ``clk_core``, ``clk_cfg``, ``clk_tdc`` and ``clk_out``
   * - ``rst_quad_n[q]``
     - quadrant q
     - the quadrant's gated clock inside the quadrant, and ``clk_core`` for
       the top's own copy in the quadrant staging
   * - ``rst_tdc_n``
     - ``tdc_ready`` and the pending drop flag of every lane port
     - ``clk_tdc``
   * - ``rst_out_n``
     - read-ahead, skid buffer, ``out_valid`` and ``out_data``
     - ``clk_out``

Every reset is asserted asynchronously and released through a two-flop
synchronizer on its domain's own clock. ``rst_n`` is ANDed into every other
reset ahead of its synchronizer. A pin reset of one domain never resets a
flop clocked by another.

A flop that a reset leaves alone never takes a value computed from a flop
that the reset clears, except through a staging flop without a reset. A
reset asserted asynchronously can change such a flop's output inside the
setup window of the retained flop, so the retained state is updated only
from the staged copy. The staging flops are these:

* the lane port's input register, which holds the FIFO write enable and the
  entry, and which is the reason a word accepted at the last ``clk_tdc``
  edge before ``rst_tdc_n`` falls is still written at the next edge,
* the transfer flop of the output FIFO, which moves the committed read
  pointer one ``clk_out`` edge after a transfer, so a transfer at the last
  edge before ``rst_out_n`` falls still counts,
* the quadrant staging and, for the southern quadrants, the return spine
  registers, which hold every quadrant output. A taken count, result count,
  result word, done level or ready level of quadrant q is discarded while
  the top's staged copy of q's synchronized reset shows assertion, in the
  cycle of capture or the cycle after.

What each reset does alone:

* ``rst_tdc_n`` holds ``tdc_ready`` low and clears each lane's pending drop
  flag. Words already in the lane FIFOs, and a word accepted at the last
  edge before the assertion, are processed. A word presented during the
  reset is not accepted and sets no drop flag, and a drop flag pending at
  the assertion is lost. An end marker lost in this way is inferred as
  described under "Lanes".
* ``rst_out_n`` holds ``out_valid`` low and clears the read-ahead. The
  committed read pointer of the output FIFO advances only on a transfer, so
  no word is lost or repeated. After the release the read-ahead restarts
  from the committed pointer, and the stream continues with the oldest word
  not yet transferred.
* ``rst_quad_n[q]`` loses quadrant q's tracks, counts, slots, queued hits,
  pass and results in flight, and the words of q in the merge's receive
  FIFO, which is flushed. Results of q that the merge had already written
  stay in the output FIFO. The top drops hits for q and takes end markers
  for q as delivered while q is not ready, its barrier follows the markers
  sent to q, and its merge supplies the end-of-pass words that q will never
  send. Nothing else changes. The rejoin and the lost flags are described
  under "Reset, clear and rejoin".
* ``rst_n`` resets everything. The first sub-frame after ``rst_n`` is
  number 0, with parity 0, and every quadrant is cold.

The port timing around each reset is given in the interface manual.

Clock stop and restart
----------------------

A quadrant stops while ``quad_stop_req[q]`` is high. The request is
asynchronous and passes a two-flop synchronizer on ``clk_core`` in the top's
stop controller. The controller stops when the request is high and no work
waits for the quadrant. Work waits while any of these holds:

* a hit for one of the quadrant's banks is at the head of a lane window or
  at the head of a lane's queue for one of them,
* an end marker is pending for all banks,
* a marker has been sent to the quadrant whose pass is not yet reported
  done,
* a word granted to the quadrant has not yet left its bank queue,
* the quadrant is not ready after a reset.

On a stop the controller first clears the grant enable, which is
``quad_running[q]``, then waits ``STOP_DRAIN_CYCLES`` (3) cycles, in which the
words already granted land in the quadrant, and then closes the stop gate
through ``ctl_clk_en`` if the request is still high and the quadrant still
idle. Otherwise it enables grants again. The gate's enable comes straight
from this controller's flop on ungated ``clk_core``. It is the one quadrant
input that is not registered behind the gate.

A stopped quadrant's gate is reopened as soon as work waits for it, so a stop
never holds the lanes. Grants resume one cycle after the gate opens, and the
gate closes again once the quadrant is idle and the request is still high.
A quadrant reset counts as waiting work, so the gate is open and
``quad_running`` is 1 during a quadrant reset even while the request is
high.

A stop is a pause. It freezes the quadrant's flops and SRAMs as they stand and
changes timing only, never results. Every signal from a quadrant to the top is
therefore a level or a count.

When the request falls, the gate opens at the third ``clk_core`` edge and
``quad_running`` rises at the fourth (two synchronizer edges, one for the
gate enable, one for the grant enable). The controller sees the request two
edges late, so a request that falls within the two cycles before
``quad_running`` falls or the three drain cycles after it lets the drain
finish first, and ``quad_running`` then rises at the third to fifth edge.
The first edge of the gated clock is the edge at which ``quad_running``
rises. The stops run of the testbench
measures 4 cycles for every quadrant, against the limit of 8.

``clk_tdc`` and ``clk_out`` stop outside the block at a cycle boundary.
Every crossing with them is a Gray-pointer FIFO, so nothing needs a
handshake and nothing is lost. After the first edge of the restarted clock,
``tdc_ready`` returns (given FIFO space) at the first to third ``clk_tdc``
edge, the third when the lane FIFO was full and the core drained it while
the clock was stopped. ``out_valid`` returns (given data) at the seventh
``clk_out`` edge when the merge wrote the word while the clock was stopped
(two edges of write pointer synchronizer, one to convert it, one to launch
the read, one for the macro, one to capture the data, one for the stream
register). The stops run measures 1 cycle for ``clk_tdc`` and 7 for
``clk_out``, and the largest figure of all six domains,
``restart_cycles_max``, is 7 in the run record Testbench bring-up and
mutants.

Sub-frame protocol
------------------

Lanes
~~~~~

Every lane ends every shot with a kind 1 or kind 2 word, and every sub-frame
with one kind 3 word, even when the sub-frame had no hit. The lanes deliver
valid-only words. A word presented while ``tdc_ready`` is low is dropped, and
the next accepted word of the lane carries the drop flag.

The top tracks each lane's sub-frame as its lead over the next end marker to
be inserted, which is 0, 1 or 2. A lane whose end marker was lost shows it by
a word of the other parity at the head of its window. The top then takes the
missing marker as given, sets the lane's error flag for the sub-frame that it
ends, counts it in ``LANE_ERRORS``, advances the lane's sub-frame and
processes the word in the new sub-frame. An inferred end marker counts no
shot. One lost marker therefore costs no more than its sub-frame's error flag
and shot count. Two lost end markers in a row on one lane cannot be told from
correct traffic. This is a stated limit of the design.

Lane window
~~~~~~~~~~~

Each lane FIFO feeds a head register, and behind it the lane keeps one queue
of two hits for each of the eight banks. The head word is looked at only
while the barrier admits the lane's sub-frame, and is classified in this
order:

#. A word whose parity differs from the lane's sub-frame parity ends the
   lane's sub-frame by inference, as above. It stays at the head.
#. A kind 3 word counts a shot, ends the lane's sub-frame and leaves the
   head.
#. A kind 2 word counts a shot and leaves the head.
#. A kind 0 or 1 word is a hit for bank ``{q, col[0]}``. It leaves the head
   into that bank's queue if the queue had room at the start of the cycle or
   pops a hit in that cycle, and a kind 1 word then counts a shot.

The head takes the next FIFO word in the cycle that its word leaves. Within
a queue the hits keep their lane order, so a bank receives a lane's hits of
one sub-frame before those of the next. Hits for different banks leave a
lane in any order. A lost marker is inferred only at the head, so a word of
the new parity is never processed while an older word of the lane remains at
the head. A queue holds hits of at most two sub-frames, because the head
takes no word two sub-frames ahead of the next end marker to be inserted,
and the two differ in parity.

Each window keeps the shot count, error flag and drop flag of four
sub-frames in a ring indexed by the low two bits of the sub-frame number. A
word that carries the drop flag sets the drop flag of the sub-frame in which
it leaves the head and is counted in ``LANE_DROPS`` then. That is the
sub-frame the word belongs to, after any inference at the head. The ring
takes each event one cycle after the word leaves, which keeps it off the
head's path. The window registers the counts and flags of the slot that the
merge reads next, so the slot is selected beside the ring and only one
slot's counts run to the merge. A ring slot is cleared when the merge writes
the trailer that reads it, long after the lane has left that sub-frame.

Allocation and end markers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has its own round-robin arbiter over the eight lanes. In each
cycle a bank that is ready grants the lowest lane at or after its pointer
whose queue for the bank holds a hit, and the pointer moves past that lane.
Urgent lanes come first: while any lane whose FIFO holds 16 words or more
has a hit queued for the bank, the bank chooses only among such lanes, in
the same order (section Lane buffering).
The banks choose independently, so a lane can send hits to several banks in
one cycle. The grant is held in a register for one cycle. A granted hit
stays at the head of its queue through the cycle after the grant, and
leaves it at the end of that cycle, at the clock edge that registers it on
the bank bus. A lane granted by a bank asks that bank in the next cycle with
the hit behind its head, so a lane can send a hit to the same bank in every
cycle. The path from a lane's queue through the grant therefore ends in the
held grant beside the arbiter, and the held grant reaches the lanes and the
bank bus's multiplexer in the next cycle.

A bank is ready while its quadrant is ready and was ready in the previous
cycle, the quadrant runs (grant enable) and the bank has a credit. While its
quadrant is not ready a bank counts as ready, and a hit or marker granted to
it is dropped, so that no lane waits for a quadrant in reset. The condition
is registered at the crossbar from the next values of its terms, so
allocation starts from flops: the ready flag, the held grants and the
queues' first two entries.

A lane is done with sub-frame S, the sub-frame of the next end marker to be
inserted, once its head has passed the end of S and none of its queues holds
a hit of S's parity. When all eight lanes are done with S, every hit of S
has gone to its bank, and the top appends an end-of-S marker to every bank
bus. Each lane registers its done flag, and clears it as a marker goes, so
the marker becomes pending one cycle after the last lane is done. Hits of S+1 may reach a bank before that marker. They count into the
other parity, which the barrier has already released. From the cycle after
the marker becomes pending no hit is granted, so the markers go alone in
their cycle. They go in one cycle once every bank is ready, and each takes a
credit like a hit. A marker reaches the bank bus one cycle after it goes,
as a granted hit does, so no hit granted before it can follow it. The condition stays true until the markers go, because no
lane takes a word of S+2 before then. Both banks of a quadrant therefore
receive the marker in the same cycle, and a quadrant reset loses either both
or neither.

Credits
~~~~~~~

Each bank has eight credits, one per entry of its bank queue. The top counts
its own grants to the bank, and the quadrant reports ``ev_taken``, a 4-bit
count of the words that left the queue. The credit flag is registered from
the difference of the two, which keeps the subtraction out of allocation and
returns a credit one cycle late. The round trip from a grant to the credit it
frees is 8 cycles for a southern bank and 7 for a northern one.

.. list-table::
   :header-rows: 1

   * - step
     - southern bank
     - northern bank
   * - held grant, then the crossbar's bank register
     - 2
     - 2
   * - spine register
     - 1
     - 0
   * - quadrant input register (stage Q)
     - 1
     - 1
   * - queue exit and the taken count register
     - 1
     - 1
   * - return spine register, or the capture register in the north
     - 1
     - 1
   * - staging register
     - 1
     - 1
   * - credit flag register
     - 1
     - 1
   * - round trip
     - 8
     - 7

With a bank taking one word per cycle, a southern bank has all eight
credits in use and a northern one seven, so the credits just sustain one
word per cycle. The credits of a quadrant are reloaded when its ready level
rises.

Barrier
~~~~~~~

No word of sub-frame S, marker or hit, leaves its lane window until every
quadrant has finished its pass for S-2 and the merge has written the trailer
of S-4. A hit of S reads the track half of its parity, which the pass for S-2
wrote, and increments the counter words of its parity, which that pass
cleared. The trailer of S-4 frees the lanes' statistics slot that S reuses.
The barrier keeps each lane within three sub-frames of the oldest finished
pass, so parity and the 2-bit slots cannot wrap. The open limit advances by
at most one sub-frame per cycle.

The top holds each quadrant's finished sub-frame ``done[q]``. It takes the
quadrant's ``ctl_done`` level when the quadrant is ready and the level is
ahead of ``done[q]`` (modulo 2^16). While the quadrant is not ready,
``done[q]`` follows the last sub-frame whose end marker was sent to q, since
those passes will never run, so a quadrant in reset never holds the barrier.

Results and trailers
~~~~~~~~~~~~~~~~~~~~

When both banks of a quadrant have retired the marker of S, the quadrant
starts its filter pass for S, and it ends its results for S with an
end-of-pass word. The merge works on one sub-frame C at a time. It takes
result words of C from any quadrant, one per cycle in round robin, and holds
the words of a quadrant whose end-of-pass word of C it has taken. Once it has
an end-of-pass word of C from all four quadrants, or has supplied it for a
quadrant that lost C, it writes the trailer of C, alone in its cycle, and
moves to C+1. Between the trailers of C-1 and C stand only results of C,
and within a sub-frame the order of results is free. An end-of-pass word
whose sub-frame is not C is stale and is dropped.

The trailer of C takes its shot counts, error flags and drop flags from the
lanes' slot for C and its generation from the barrier's record of C. The
slot's counts pass a register in the lane and one in the merge, so once the
trailer of C-1 is written, the trailer of C is written no earlier than the
third cycle after it.

Lane buffering
~~~~~~~~~~~~~~

The lanes cannot wait, so a word that the engine does not take at once is
held in its lane. Each lane FIFO holds 32 words, the input register's word
included because ``tdc_ready`` counts it. Behind it the head register holds
one word and the lane's eight bank queues two hits each. The queues take
hits only from the head, so while the barrier holds the lane's sub-frame they
drain and the lane holds 33 words of the held sub-frame. Past the queues the
engine holds results rather than lane words. The output FIFO holds 512 words,
counted against its committed read pointer, so the read-ahead and stream
registers are within the 512. A quadrant sends its end-of-pass word, and so
finishes its pass, with up to three of its results still in the merge's
receive FIFO. With the stream stopped, a pass therefore ends only if no more
than 512 + 4 x 3 = 524 of its results are left to be streamed.

.. list-table::
   :header-rows: 1

   * - path
     - rate
   * - lane, sustained (5 events per core cycle over eight lanes)
     - 0.75 word per ``clk_tdc`` cycle, 75 M words/s
   * - lane, peak
     - 1 word per ``clk_tdc`` cycle, 100 M words/s
   * - lane head to its queues
     - at most 1 word per core cycle, 120 M words/s
   * - bank queues of all lanes to one bank
     - at most 1 word per core cycle
   * - stream
     - 1 word per ``clk_out`` cycle, 75 M words/s (0.625 per core cycle)

Each bank grants one of the lanes that hold a hit for it in their queue,
round robin from its own pointer, and grants the urgent lanes first (section
Allocation and end markers). A lane is urgent while its FIFO holds 16 words or more, as the core
side counts them (the synchronized write pointer less the read pointer,
registered, so at most three core cycles late). A lane's FIFO drains only
through its head, and the head waits while the lane's queue for its bank
is full. When the hits of all lanes favour one bank for a while, most of
all while a filter pass takes every tenth cycle of that bank, a lane whose
head holds a hit for it would otherwise wait its turn among all lanes
while its FIFO fills, although the other lanes' FIFOs hold few words. The
urgent lanes take the bank's grants until their FIFOs fall below 16 words,
so such a burst is shared among the lanes' FIFOs.

The per-bank queues, the 32-word lane FIFO and the urgent level of 16 were
chosen with the throughput model and measured on the RTL (run record Lane
buffering and allocation structures, sections Loss over many seeds and
Urgent lanes). With the two-entry window of the first release, lanes that
never wait lost 80,255 of 10^7 words at 0.75 word per ``clk_tdc`` cycle.
The structure as built, with the held grant, lost no word in 600 runs of
10^7 lane words at 0.75 with shot ends every 341 ``clk_tdc`` cycles, none in
160 runs at 0.80, 80 at 0.82 and 40 at 0.85, and the first loss seen is at
0.88, 5.9 events per core cycle (1 word in 1 of 40 runs; run record Lane
buffering and allocation structures, section Held grant). The figures assume that every lane ends its
shots in the same cycle, as the sensor's shots are common to the whole
array. Lanes whose sub-frame ends drift apart without bound lose words:
the model loses 42,454 of 10^7 words at 0.75 with such lanes.

A fixed skew between the lanes' sub-frame ends is allowed up to 1,500
``clk_tdc`` cycles (15.0 us) from the first lane's end of a sub-frame to the
last lane's. The end marker of sub-frame S leaves only when the last lane
has ended S, while the earliest lane begins S+2 one sub-frame after its own
end of S+1. The skew therefore takes time from the filter pass of S before
the barrier holds that lane. Under the sustained load a pass lasts far
longer than its unloaded 810 core cycles, because it reads only in bank
cycles with no hit or after 9 hits in a row. At 0.75 word per ``clk_tdc``
cycle, with sub-frames of 2,733 cycles and uniform pixels, the model and the
RTL lose no word over 10^7 lane words up to a skew of 1,590 cycles, and none
over 8 x 10^7 words at 1,500 cycles with seeds 1 to 3 (run record Lane
buffering and allocation structures, section Spread of sub-frame ends).
Passes with more than 524 results are paced by the stream and leave less
time for the skew. That case was not run.

The figures below are derived for the sustained lane rate, evenly paced. The
bench run ``lane_bound`` checks the word counts, and the release and restart
paths are taken from the RTL.

While the barrier holds sub-frame S, each lane takes its first 33 words of
S and drops the 34th. At 0.75 word per ``clk_tdc`` cycle the 34th word
arrives 44 ``clk_tdc`` cycles (440 ns, 52.8 core cycles) after the first.
The release reaches the lane port after at most 2 core cycles (open limit,
head and FIFO read) and 3 ``clk_tdc`` cycles (two synchronizer flops and
the ``tdc_ready`` register), 47 ns in all. The longest barrier wait with no
loss, from the acceptance of a lane's first word of S to the advance of the
open limit, is therefore 440 - 47 = 393 ns (47 core cycles, 39 ``clk_tdc``
cycles). At the peak lane rate it is 330 - 47 = 283 ns. The barrier holds S
only while the pass for S-2 runs, so sub-frame S-1 must last at least as
long as the pass for S-2, less 393 ns. That pass takes 810 core cycles
(6.75 us) when its results are few (run record Testbench bring-up and
mutants). A pass with R results, where R > 524, ends no earlier than
(R - 524) x 13.333 ns after its first word reaches the stream.

A ``clk_out`` stop that begins with the stream drained holds the lanes once
the words written since the stop exceed what the output FIFO and the
receive FIFOs take. The pass that cannot end then holds the sub-frame
two after its own. The worst case has every pixel tracked (R = 2,048) and
the stop beginning as the lanes end sub-frame S. The lanes reach S+2 one
sub-frame later, 3,280 core cycles (27,333 ns) for the shortest sustained
sub-frame of 16,400 hits. The pass for S ends when the stream has taken
2,048 - 524 = 1,524 of its results after the stop, 20,320 ns, and
``out_valid`` returns at the seventh ``clk_out`` edge, 93 ns. The longest
stop with no loss is therefore 27,333 + 393 - 20,320 - 93 = 7,313 ns (877
core cycles, 548 ``clk_out`` cycles). The stream has less than 2 spare core
cycles in such a sub-frame, so stops that follow one another add up against
this figure. With fewer results the pass for S ends during the stop and the
lanes go on, so the stop can last longer.

A reset of quadrant q and the 256-cycle SRAM clear after it hold no lane.
While q is not ready, the crossbar grants its banks and drops
their hits, its end markers are taken as delivered, the barrier follows the
markers sent to q, and the merge takes q as lost for every sub-frame whose
marker has been sent. A quadrant reset of any length loses only q's hits,
which the lost flags report, and no lane word.

A word dropped at a lane sets the drop flag of the lane's next accepted word.
That word sets the lane's drop flag in the trailer of its sub-frame and
counts once in ``LANE_DROPS``, however many words were dropped before it.

The following limits are known:

* Lanes that never wait lose a few words in rare bursts on uniform traffic
  from about 0.88 word per ``clk_tdc`` cycle (5.9 events per core cycle),
  with the barrier open and no clock stopped.
* The requirements treat a ``clk_out`` stop while the link idles as normal
  operation and give it no length. With every pixel tracked at the
  sustained rate, a stop or a sum of stops longer than 7,313 ns loses lane
  words.
* The requirements give no shortest sub-frame. A sub-frame shorter than the
  pass of the one before it, by more than 393 ns, loses lane words at the
  barrier.

Configuration
~~~~~~~~~~~~~

Configuration is written into the pending set at any time. A write of 1 to
``COMMIT`` copies the pending set into the committed set within one core
cycle, increments the 2-bit configuration generation and marks both parities
for loading. When the first word of a sub-frame S of parity p leaves a lane
window, the active set of parity p is loaded from the committed set, and the
generation it was loaded with is recorded as S's generation for its trailer.
This happens at the start of every sub-frame, commit or not. Every hit of S
and the pass for S use active set p, and the barrier guarantees that every
pass of parity p has finished and no word of S has been processed when the
set loads, so no sub-frame is processed with two configurations. A commit
therefore applies from the first sub-frame whose first word leaves a window
after the commit, which under continuous traffic is at most two sub-frames
later, and a commit made before the first lane word after ``rst_n`` applies
from sub-frame 0. ``STATUS.commit_busy`` is 1 until both parities have
loaded after the last commit. A load that falls in the same core cycle as a
commit takes the older committed set, and its parity stays marked until its
next sub-frame.

Quadrant operation
------------------

Bank pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work in one ``clk_core`` cycle
   * - Q
     - quadrant input register at the pin, then the eight-entry bank queue,
       which an empty queue bypasses
   * - A
     - track (port A) and counter (port A) addresses launched from flops
       beside the macros
   * - R
     - SRAM read, data captured by flops beside the pins
   * - I
     - classify, select the newest value of the counter word among the
       captured data and the three writes still in flight, increment with
       saturation, register
   * - W
     - the I register drives counter port B, and the word is written at
       this edge

Stage I is the single-cycle counter loop. A counter word read at A can be
stale by the writes of the three operations ahead of it, which are in I, in W
or were written at the edge that captured the read. The addresses are
compared one cycle early, in stage R, and stage I takes the newest match, so
a run of hits to one pixel counts every hit.

A word leaves its bank queue when it enters stage A, and every word that
leaves, hit or marker, increments ``ev_taken``. A
marker waits at the head of the queue while the bank's previous marker is
still in the pipeline or not yet taken by the filter, so one marker register
per bank is enough.

Classification
~~~~~~~~~~~~~~

A hit of sub-frame S (parity p), bank address a and range bin r reads half p
of track word a and uses the gate width W of active set p. For echo k = 0,
then 1, with valid bit v and gate g, compared as integers:

* early if v and g - W <= r < g,
* late if v and g <= r < g + W.

The first echo that matches takes the hit. A hit that no valid echo takes is
background. The matching count of counter word ``{p, a}`` is incremented,
saturating at 63. If an acquisition slot of parity p watches this pixel, its
histogram bin ``r >> 7`` is incremented as well, saturating at 255.

Filter pass
~~~~~~~~~~~

The pass for S (parity p, other parity o = 1 - p) uses active set p. It
first evaluates the slots of parity p. For each slot that watches a pixel:

* peak 1 is the lowest bin with the highest count, valid if its count is at
  least the acquisition threshold and not 0,
* peak 2 is the lowest bin with the highest count among the bins at least 2
  away from peak 1, valid under the same rule and only if peak 1 is valid.

The slot's parity-p histograms are then cleared.

The pass then visits all 512 pixels of the quadrant, the two banks in
parallel. For each pixel it reads counter word ``{p, a}`` and the track word,
clears the counter word through port B in the same pipeline slot, and
computes for each echo k:

* ``bgsub = min(63, (background * background_scale) >> 6)``,
* ``e = max(0, early_k - bgsub)``, ``l = max(0, late_k - bgsub)``,
  ``amp = e + l``,
* if echo k is valid in half o (the newer gate pair, from the pass for S-1),
  then ``step = ((l - e) * gain) >>> 2`` (an arithmetic shift, which rounds
  toward minus infinity), ``gate = clamp(gate_o + step, 0, 8191)`` and
  ``miss = amp < tracking_minimum ? min(15, miss + 1) : 0``, and the echo is
  retired (valid 0, gate 0, miss 0) if ``miss >= miss_limit``,
* otherwise valid 0, gate 0 and miss 0.

If the pixel is watched by a slot of parity p with a valid peak 1, the peaks
are spawned into echoes that are not valid after the step above, peak 1 into
the lower-numbered one and peak 2 into the next. A spawned echo gets valid 1,
gate ``bin * 128 + 64`` and miss 0.

The pass writes the new gate pair into half p and the new miss counts, under
the bit mask, and records whether the pixel is tracked (either echo valid).
A pixel that was untracked with half p and both miss counts at 0, and that
stays untracked, is not rewritten. For a tracked pixel the pass emits a
result word with the new gates and valid bits, the background count, and for
each echo the amplitude ``amp`` if the echo was valid in half o and is still
valid, else 0. Steering starts from the newer gate pair, so the two halves
form one tracking loop with a delay of two sub-frames.

After all 512 pixels the slots of parity p are given new pixels for S+2 by a
rotating scan. Each quadrant holds one 9-bit scan pointer and a 512-bit
tracked map. Slot k = 0, 1 takes the first untracked pixel at or after the
scan pointer (wrapping) that no earlier slot took in this pass, and the scan
pointer moves past it. A slot with no untracked pixel left watches nothing.
After a reset every slot watches nothing, the tracked map is clear and the
scan pointer is 0. The pass then emits its end-of-pass word.

A pass read reserves an entry of the four-entry result FIFO until the
filter has decided on the pixel's word, and a pixel that emits no result
returns its entry as its data lands. The pass therefore runs at full speed
unless the merge holds the quadrant's results. It took 810 cycles in the
bench bring-up (run record Testbench bring-up and mutants).

Bank access of the pass
~~~~~~~~~~~~~~~~~~~~~~~

Hits have priority at stage A. The pass uses a bank's SRAM ports in cycles in
which no hit enters stage A. While the pass has work for a bank (a track
write waiting, or a read that the result FIFO has room for) and has had no
free cycle there for 8 cycles, it takes the next cycle, and the bank queue
waits for that cycle. While its reads wait for room in the result FIFO and
no track write waits, the pass forces no cycle. The pass
reads every pixel once and writes a pixel at most once, after its read.

Hits of S+1 may land while the pass for S runs. They read half o of the track
word, which the pass also only reads, and write counter words of parity o,
which the pass does not touch. The pass writes half p and the miss counts,
which no hit of S+1 uses, and clears counter words of parity p, which no hit
of S+1 writes. The order of the two is therefore free. Hits of S+2 cannot
meet the pass for S because of the barrier.

Reset, clear and rejoin
~~~~~~~~~~~~~~~~~~~~~~~

After its reset is released, a quadrant writes zero to every word of both
SRAMs (the counter SRAM through both ports) in 256 cycles and then sets
``ctl_ready``. A read of ``STATUS`` shows q ready from 261 to 271 core
cycles after the release of ``rst_n`` or ``rst_quad_n[q]``, the read's own
cycles included. Hits cannot enter stage A while the clear runs. From then on
it counts every hit that it receives and runs a pass for every marker,
exactly as in normal operation. Its tracks, slots, tracked map and scan
pointer are in their reset state, so a sub-frame whose hits it received only
in part changes nothing but the counter words of that sub-frame, which its
pass clears. A slot watches a pixel only from the sub-frame two after the
pass that assigned it, and every hit of that sub-frame reaches the quadrant
after it is ready. The quadrant therefore behaves as a cold quadrant from the
first sub-frame whose marker it receives, and no hit needs to be discarded.

The merge supplies the end-of-pass word of q for every sub-frame from its
current one up to the last whose end marker had been sent (or taken as
delivered) when q's ready level rose again, except a sub-frame whose
end-of-pass word of q it had already taken. It ignores a later end-of-pass
word of q for such a sub-frame. The trailer sets q's lost flag for every
sub-frame whose end-of-pass word was supplied, and for the first sub-frame
that q finishes itself after the reset, unless q has not been ready since
``rst_n``. The flagged sub-frames are consecutive, so every quadrant reset in
mid-run shows in the stream. A lost flag means that q's results for the
sub-frame are missing in whole or in part, because results merged before the
reset stay in the stream. The reference model restarts q cold from the first
sub-frame that q finishes itself after the reset.

After ``rst_n`` every quadrant is cold. No trailer flags a quadrant unless
the end marker of sub-frame 0 is sent before the quadrants are ready. Hits
that reach the crossbar before then are dropped, which changes no result
because a cold quadrant emits none for sub-frames 0 and 1.

Floorplan and clocking
----------------------

A quadrant is placed R0 with its inner edge to the east. Its four SRAMs lie
in a column against the outer (west) edge. Bank 0 is at the north, as its
track macro (R0, pins down) over a logic strip of 90 um over its counter
macro (MX, pins up). Bank 1 mirrors it at the south, so the two counter
macros meet back to back at the middle, one row apart. The logic fills the
strips and the column along the inner edge, which holds the pins, bank
queues, slots, filter and result port. Every pin is on the inner edge. Hit
and control pins are at its north end, ``clk_core`` at its middle with the
stop gate fixed beside it, and the result pins at its south end. Every
quadrant signal routes on Metal2 to Metal5. The grid is Metal1 rails,
TopMetal1 straps, and Metal5 stripes over the SRAMs crossing their Metal4
supply pins. The quadrant's supply pins are on TopMetal1.

The top places the quadrants in a 2 x 2 array, R0 in the west and MY in the
east, under a north band of 640 um and over a south band of 420 um. The
plain channel between a northern and a southern quadrant is 30 um (26.5 um
once snapped to rows). The spine, 440 um wide, runs between the western and
eastern quadrants. The quadrants fill the die from edge to edge below the
top's highest routing layer, so every signal between the north and south
halves of the die passes through the spine: 1,160 nets on the placed top,
against the 320 of the first plan, for which 160 um had been set aside.
Each such net passes a feedthrough buffer at the spine's north end, at its
south end, or in the spine at channel height for a port on the channel, so
that no top net crosses a quadrant. The spine also holds the trunk buffers
and the spine registers (run record Top back end, second pass). Lane
pins run west to east along the middle 3,040 um of the north edge, 380 um a
lane, with ``clk_tdc`` at the middle and each lane FIFO below its pins. The
32-word lane FIFOs are flop arrays of about 83,000 um2 each, and at 380 um a
lane their fences, at 70% density, take 300 um of the band's depth. The
register file sits at the west end of the north band, and the windows with
their per-bank queues and the lane FIFOs' read pointers, the allocator,
crossbar, quadrant staging registers and stop controllers below the lane
FIFOs, across the band's width, at 66% density. Each bank's arbiter reads
only its own column of queues, so this logic need not be compact, as the
first release's two-iteration allocator had to be. ``clk_core`` and the resets are on
the west edge facing the plain channel, and the AXI4-Lite, ``cfg_phase`` and
``quad_*`` pins at its north end. The two output FIFO macros sit in the south
band either side of a 1,000 um gap below the spine, against the southern
quadrants with their pins facing south. The merge, FIFO control and stream
registers fill the gap over the band's full depth, where the spine's
feedthroughs reach them without passing under a macro; the strips under the
macros hold repair and clock buffers.
The test pins are on the east edge. The top adds TopMetal2 straps, joined to
the quadrants' TopMetal1 pins, and a TopMetal1 and TopMetal2 ring that feeds
the grid.

Each quadrant builds its own ``clk_core`` tree from the stop gate over its
flops and the four macro clock pins, with its latest sink at most 2.5 ns
after its clock pin and at most 0.6 ns of skew. The top's trunk runs from the
west pin along the plain channel to the middle of the spine, then north and
south along the spine with equal lengths to taps level with the quadrant
clock pins. The top's own registers hang on further trunk taps, with
subtrees balanced to the quadrant pin arrival plus the quadrant's insertion
from its timing view. This balances each region's load first and then
matches the trunk taps to it (Sridevi and Lakshmiprabha, DLWUC: Distance and
Load Weight Updated Clustering-Based Clock Distribution for SOC
Architecture, section 3). ``clk_tdc`` has an H-tree along the north band and
``clk_out`` a small tree in the south band.

Sizes and margins
-----------------

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Cell counts are from Yosys with the IHP slow library, without the buffers
that ABC inserts (the flow removes them at the floorplan) and without tie
cells. Areas use scan flops, because every flop is replaced by one before
placement. The quadrant's figures are from the run record Quadrant first
synthesis and the slot count. The top's figures are from the first synthesis
with the 32-word lane FIFOs and per-bank lane queues (run record Lane
buffering and allocation structures), and its cell area from that run's
floorplan, after buffer removal and scan replacement.

.. list-table::
   :header-rows: 1

   * - item
     - quadrant
     - top
   * - flops
     - 4,958
     - 14,709
   * - other cells
     - 21,096
     - 52,635
   * - planned cells, corrected after the first synthesis
     - 26,000
     - 67,300
   * - cell area after scan replacement
     - 498,826 um2
     - 1,476,200 um2
   * - SRAM area
     - 487,661 um2 (four macros)
     - 301,300 um2 (two macros)

The number of acquisition slots sets the quadrant's size. At four slots the
first synthesis gave 7,027 flops and 42,256 cells, of which the slot
histograms and their update logic were more than half, because the kit has
no enable flop and every histogram bit takes a multiplexer in front of its
flop. At two slots the quadrant is the size above, the nearest to the first
estimate of 17,000 cells that the range of 2 to 6 allows, so ``ACQ_SLOTS``
is 2 and a cold quadrant locks its 512 pixels in 256 sub-frames. The first
estimate of 17,000 cells per quadrant and 11,000 at the top counted 20 um2
per cell and left out the lane FIFO storage, the lanes' statistics ring and
the merge's receive FIFOs, which together hold about 4,200 flops at the top.
The top's first release was planned at 26,000 cells and synthesized to
32,635. The lane FIFOs of 32 words and the 64 bank queues of lanes that never
wait add 7,168 and 2,944 flops with a multiplexer in front of each, which
brings the plan to 67,300 cells. The lanes' urgent flags add eight flops
and a compare in each lane. The held grants, the lanes' registered done
flags and the registered counts of the trailer's slot add 227 flops, and the
top synthesizes to 69,277 cells, ABC's buffers and the tie cells aside, and
14,944 flops (run record Top layout with held grants). The sign-off ceiling of the top is
105,000 cells, 1.5 times the limits' setting of 70,000.

The quadrant's core is sized for 53% utilization of standard cells and
macros, which needs (498,826 + 487,661) / 0.53 = 1,861,296 um2. At the first
estimate's aspect of 1,320 to 1,350 this gives a core of 1,348.32 x
1,379.70 um and a die of 1,357.92 x 1,387.26 um. The placed quadrant is at
55.3% after repair (run record Quadrant placement).

Outline
~~~~~~~

The top's core is two quadrant dies and the spine wide, and two quadrant
dies, the plain channel and both bands high, with a margin of 20 um at every
edge:

* width 2 x 1,357.92 + 440 + 2 x 20 = 3,196 um,
* height 420 + 2 x 1,387.26 + 30 + 640 + 2 x 20 = 3,905 um.

Snapped to sites and rows, the die is 3,196.32 x 3,912.30 um (12.50 mm2),
1.22:1 and taller than wide. Outside the quadrants the top has about 5.0 mm2
for about 1.1 mm2 of cells and macros after scan replacement; the bands are
deeper than the cells need, so that the lane select logic and the merge stay
compact (run record Top placement on the quadrant abstract).

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - from the lane word's FIFO write edge on ``clk_tdc``
     - core cycles
   * - Gray write pointer through two ``clk_core`` flops, worst phase
     - 2
   * - lane window head register
     - 1
   * - bank queue of the lane
     - 1
   * - allocation, held grant
     - 1
   * - crossbar register
     - 1
   * - to stage Q
     - 1
   * - stages A, R, I and the write edge W
     - 5
   * - total
     - 12

The lane input register (one ``clk_tdc`` cycle, 1.2 core cycles) and the
spine register of the southern quadrants bring the worst case from the
accepting edge to 14.2 core cycles, against the limit of 16.
``scripts/event_latency.sh`` measures 12.2 to 13.2 core cycles for the
northern banks and 13.2 to 14.2 for the southern ones, from the accepting
``clk_tdc`` edge to the counter write edge.

Throughput
~~~~~~~~~~

Lanes that never wait must lose no word at 0.75 word per ``clk_tdc`` cycle
on every lane (5 events per core cycle), and the rate at which loss begins
sets the margin. ``scripts/lane_rate.sh`` runs the RTL with Bernoulli lanes
over 10^7 lane words, uniform pixels and sub-frames of 2,733 ``clk_tdc``
cycles that every lane ends in the same cycle. It counts every word offered
while ``tdc_ready`` was low. ``model/throughput.py`` models the same traffic
with the filter passes, the end markers, the barrier and the credit loop,
for the first release's structure and the alternatives (run record Lane
buffering and allocation structures). The RTL figures at seed 1 are:

.. list-table::
   :header-rows: 1

   * - lanes offer, per ``clk_tdc`` cycle
     - events per core cycle
     - words lost, first release
     - words lost, as built
   * - 0.75
     - 4.998
     - 80,255
     - 0
   * - 0.80
     - 5.330
     - not run
     - 0
   * - 0.82
     - 5.464
     - not run
     - 0
   * - 0.83
     - 5.531
     - not run
     - 0

A bank takes at most one word per cycle, and a running pass takes a bank
cycle when the bank has a free one, or one after 9 busy cycles, because the
cycle after a forced read does not count. A saturated bank therefore takes
a hit in 9 of 10 cycles while a pass runs, and the pass's 256 reads and 256
writes in a bank end within 5,120 cycles. The workload
run of the testbench measures the rate with lanes that never wait over sub-
frames of at least 16,400 hits, so that the link, at 0.625 words per core
cycle, does not set it. The saturate part of the backpressure run feeds two
banks from four full lanes each and holds each bank to one hit per core
cycle while no pass runs and to at least 8 of 9 cycles, a lower bound of
the 9 of 10, while a pass can run.

Clock insertion
~~~~~~~~~~~~~~~

The ``clk_core`` insertion budget is 2.2 ns from the pin to the quadrant
pins and 2.5 ns inside a quadrant, so that the latest partition sink,
derated by 5%, sees (2.2 + 2.5) x 1.05 = 4.94 ns against the limit of
5.1 ns. The stock clock tree of the quadrant reached 3.14 ns (run record
Quadrant clock tree and global route trial), and the quadrant's tree has not
yet been measured against its 2.5 ns since.

IR drop
~~~~~~~

The static IR drop of 3% per rail is shared as 2.0% inside a quadrant, from
its TopMetal1 pins, and 1.0% at the top, from its ring, because the drops of
the two levels add.
