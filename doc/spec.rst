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

Ports and registers are specified in the interface manual
(``doc/interface.rst``). This manual gives the function, the word layouts and
the derivation of the main sizes.

Levels
------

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
acquisition slots per quadrant, ``ACQ_SLOTS``, is a package constant.

Pixel mapping
-------------

A pixel address is ``{row[4:0], col[5:0]}``. The quadrant is
``q = {row[4], col[5]}`` (0 NW, 1 NE, 2 SW, 3 SE). The bank within a
quadrant is ``col[0]``, and the global bank index is ``{q, col[0]}``. The
8-bit bank address is ``{row[3:0], col[4:1]}``. The 9-bit local pixel index
inside a quadrant is ``{row[3:0], col[4:0]}``, so its bit 0 is the bank and
bits 8:1 are the bank address. Any lane may carry any pixel.

Word layouts
------------

Lane word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 12:0
     - range bin
   * - 23:13
     - pixel address
   * - 25:24
     - kind: 0 hit, 1 hit that ends its laser shot, 2 shot-end marker,
       3 sub-frame end marker
   * - 26
     - sub-frame parity

Lane FIFO entry
~~~~~~~~~~~~~~~

28 bits: the lane word in bits 26:0, and in bit 27 a flag that one or more
words were dropped at the lane port since the previous accepted word.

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
the gate pair that hits of that parity are classified with.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 12:0, 13
     - parity 0: echo 0 gate, echo 0 valid
   * - 26:14, 27
     - parity 0: echo 1 gate, echo 1 valid
   * - 40:28, 41
     - parity 1: echo 0 gate, echo 0 valid
   * - 54:42, 55
     - parity 1: echo 1 gate, echo 1 valid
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

64 bits, on ``out_data``. Bits 63:62 give the type: ``00`` result, ``10``
trailer. Type ``11`` is the end-of-pass word, which is used only between a
quadrant and the merge and never reaches the stream.

.. list-table::
   :header-rows: 1

   * - bits
     - result
   * - 63:62
     - ``00``
   * - 61:59
     - sub-frame number, bits 2:0
   * - 58:48
     - pixel address (on the quadrant's result port: 0 in bits 58:57 and the
       local pixel index in bits 56:48)
   * - 47, 46:34
     - echo 1 valid, echo 1 gate
   * - 33, 32:20
     - echo 0 valid, echo 0 gate
   * - 19:13
     - echo 1 amplitude
   * - 12:6
     - echo 0 amplitude
   * - 5:0
     - background count

End-of-pass word: ``11`` in bits 63:62, the sub-frame number in bits 15:0,
and 0 elsewhere.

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
     - shot count of lane 0 in the sub-frame
   * - 29
     - shot counts of the lanes differ
   * - 28:21
     - lane error flags: the lane's end marker for this sub-frame was inferred
   * - 20:13
     - lane drop flags: the lane dropped a word during this sub-frame
   * - 12:9
     - quadrant lost flags: the quadrant's results for this sub-frame are
       missing after a quadrant reset
   * - 8:7
     - configuration generation of the active set that processed the
       sub-frame
   * - 6:0
     - 0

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
     - lane input registers and the write sides of the lane FIFOs
   * - ``clk_out``
     - south pin
     - 13.333 ns
     - read side of the output FIFO and the stream port

``clk_cfg`` is made by a clock gate cell (``sg13g2_slgcp_1``) on
``clk_core``, enabled by a divider flop that toggles every core cycle, so it
shares the ``clk_core`` tree. Its generated clock takes edges {1 2 5} of
``clk_core`` in func and {1 2 3} in shift. ``cfg_phase`` is a ``clk_core``
register that is 1 in each core cycle that ends with a rising edge of
``clk_cfg``. The master outside runs on ``clk_core`` and uses ``cfg_phase``
as its enable.

``clk_tdc`` and ``clk_out`` are asynchronous to ``clk_core``. Every crossing
with them is a Gray-pointer FIFO or a two-flop synchronizer.

In shift mode (full-scan shift at 25 MHz) ``test_mode`` and ``scan_en`` are 1
and every clock has a period of 40 ns. ``test_mode`` holds every clock gate
open and bypasses every reset synchronizer to its reset input. A chain stays
within one clock domain and one quadrant, holds at most 1,000 flops, and
never ends on a synchronizer's first stage. Each quadrant has 8 chains and the
top has 8, so ``scan_in`` and ``scan_out`` are 40 bits wide.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset pin
     - resets
     - released on
   * - ``rst_n``
     - the whole block, and alone the pointers and pointer synchronizers of
       every asynchronous FIFO
     - ``clk_core``, ``clk_cfg``, ``clk_tdc`` and ``clk_out``
   * - ``rst_quad_n[3:0]``
     - one quadrant each
     - that quadrant's gated clock, inside the quadrant
   * - ``rst_tdc_n``
     - lane port logic (input registers, ``tdc_ready``)
     - ``clk_tdc``
   * - ``rst_out_n``
     - stream port logic (output register, ``out_valid``, read-ahead)
     - ``clk_out``

Every reset is asserted asynchronously and released through a two-flop
synchronizer on its domain's own clock. ``rst_n`` is ANDed into every other
reset ahead of its synchronizer. A pin reset of one domain never resets a
flop clocked by another.

A flop that a reset leaves alone never takes a value computed from a flop
that the reset clears, except through a staging flop without a reset. A
reset asserted asynchronously can change such a flop's output inside the
setup window of the retained flop, so the retained state is updated only
from the staged copy. Single transfer bits (a FIFO write or read) are settled
in the staging flop before a pointer moves, and multi-bit words and levels
from a quadrant are discarded while the staged copy of that quadrant's
synchronized reset shows assertion, in the cycle of capture or the cycle
after.

What each reset does alone:

* ``rst_tdc_n`` holds ``tdc_ready`` low and clears the lane input registers.
  Words already in the lane FIFOs are processed. A word presented during the
  reset is not accepted and not counted.
* ``rst_out_n`` holds ``out_valid`` low and clears the read-ahead buffer.
  The committed read pointer of the output FIFO advances only on a
  transfer, so no word is lost or repeated. After release the stream starts
  again with the oldest word not yet transferred.
* ``rst_quad_n[q]`` loses quadrant q's tracks, counts, queued hits and
  results in flight, and nothing else. The top drops hits for q, and takes
  end markers for q as delivered, while q is not ready. The top writes the
  missing end-of-pass words of q for every sub-frame whose end marker had
  already gone to a bank of q (see the sub-frame protocol).
* ``rst_n`` resets everything. The first sub-frame after ``rst_n`` is
  number 0, with parity 0.

Sub-frame protocol
------------------

Lanes
~~~~~

Every lane ends every shot with a kind 1 or kind 2 word, and every sub-frame
with one kind 3 word, which also ends the shot. Each lane keeps its own
16-bit sub-frame number. The lanes deliver valid-only words. A word presented
while ``tdc_ready`` is low is dropped, and the next accepted word carries the
drop flag.

A lane whose end marker was lost shows it by a word of the other parity at
the head of its window. The top then takes the missing marker as given,
flags a lane error for the sub-frame that it ends, advances the lane's
sub-frame number and processes the word. One lost marker therefore costs no
more than its sub-frame's lane error flag. Two lost end markers in a row on
one lane cannot be told from correct traffic. This is a stated limit.

Lane window
~~~~~~~~~~~

Each lane FIFO feeds a two-entry window. The head word is classified in
order:

#. A word whose parity differs from the lane's sub-frame parity ends the
   lane's sub-frame by inference (lane error), as above.
#. A kind 3 word ends the lane's sub-frame and counts a shot. It leaves the
   window without going to a bank.
#. A kind 2 word counts a shot and leaves the window.
#. A kind 0 or 1 word is a hit for bank ``{q, col[0]}``. A kind 1 word also
   counts a shot when it leaves.

The second word may leave ahead of the head only when both are hits of the
same parity for different banks. No word passes a marker, and no word of one
parity passes a word of the other. A lost marker is inferred only at the
head, so a word of the new parity is never processed while an older word of
the lane remains.

Barrier
~~~~~~~

No word of sub-frame S, marker or hit, leaves its lane window until every
quadrant has finished its pass for S-2. A hit of S reads the track half of
its parity, which the pass for S-2 wrote, and increments the counter words of
its parity, which that pass cleared. The barrier also keeps each lane within
three sub-frames of the oldest finished pass, so parity and the top's 2-bit
sub-frame slots cannot wrap.

The top holds each quadrant's finished sub-frame ``done[q]``. It takes the
quadrant's ``ctl_done`` level when the quadrant is ready and the level is
ahead of ``done[q]`` (modulo 2^16). While the quadrant is not ready,
``done[q]`` follows the last sub-frame whose end marker was sent to q, since
those passes will never run.

End-of-sub-frame markers
~~~~~~~~~~~~~~~~~~~~~~~~

When all eight lanes have passed their end marker for S, the top appends an
end-of-S marker to every bank bus behind S's hits. The eight markers are
granted in one cycle, once every bank has a credit, ahead of any hit in that
cycle. Each marker takes a credit like a hit. Because both banks of a
quadrant receive the marker in the same cycle, a quadrant reset loses either
both or neither. When both banks of a quadrant have retired the marker of S,
the quadrant starts its filter pass for S.

Results and trailers
~~~~~~~~~~~~~~~~~~~~

Each quadrant ends its results for S with an end-of-pass word. The merge
works on one sub-frame C at a time. It takes result words of C from any
quadrant, and holds the results of a quadrant that is already past C. Once it
has an end-of-pass word of C from all four quadrants, or has supplied it for
a quadrant that lost C, it writes the trailer of C and moves to C+1. Within a
sub-frame the order of results is free.

A quadrant's end-of-pass word for S is supplied by the top when S's marker
had been sent to any bank of the quadrant before the quadrant became ready
again after a reset, and the quadrant's own end-of-pass word for S had not
been taken. The merge ignores a later end-of-pass word of the quadrant for
such a sub-frame. The trailer then sets the quadrant's lost flag.

Configuration
~~~~~~~~~~~~~

Configuration is written into the pending set at any time. A write of 1 to
``COMMIT`` copies the pending set into the committed set, increments the
2-bit configuration generation and marks both parities for loading. The
active set of parity p is loaded from the committed set when the first word
of the next sub-frame of parity p leaves a lane window. The barrier
guarantees that every pass of parity p has finished at that point, and no
word of the new sub-frame has been processed. Hits and passes of a sub-frame
use the active set of its parity, so no sub-frame is processed with two
configurations. The top records the generation of the set that each
sub-frame starts with, for its trailer. ``STATUS.commit_busy`` is 1 until
both parities have loaded. A commit made before the first lane word after
``rst_n`` applies from sub-frame 0, and under continuous traffic a commit
takes effect within two sub-frames.

Quadrant operation
------------------

Bank pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work in one ``clk_core`` cycle
   * - Q
     - quadrant input register at the pin, then an eight-entry bank queue
   * - A
     - track (port A) and counter (port A) addresses launched from flops
       beside the macros
   * - R
     - SRAM read, data captured by flops beside the pins
   * - I
     - classify; select the newest value of the counter word among the
       captured data and the three writes still in flight; increment with
       saturation; register
   * - W
     - the I register drives counter port B, and the word is written at this
       edge

Stage I is the single-cycle counter loop. A counter word read at A can be
stale by the writes of the three hits ahead of it, which are in I, W or were
written at the edge that captured the read. Stage I compares addresses with
those three writes and takes the newest match, so a run of hits to one pixel
counts every hit. The two-port macro has no conflict handling, so the data
read from a word written at the same edge is never used.

A word leaving a bank queue increments that bank's 4-bit taken count
``ev_taken``. The top's eight credits per bank are the difference between its
own grant count and this count.

Classification
~~~~~~~~~~~~~~

A hit of sub-frame S (parity p), bank address a and range bin r reads half p
of track word a, and uses the gate width W of active set p. For echo k = 0,
then 1, with valid bit v and gate g:

* early if v and g - W <= r < g,
* late if v and g <= r < g + W,

compared as integers. The first echo that matches takes the hit. A hit that
no valid echo takes is background. The matching count of counter word
``{p, a}`` is incremented, saturating at 63.

If an acquisition slot of parity p watches this pixel, its histogram bin
``r >> 7`` is incremented as well, saturating at 255.

Filter pass
~~~~~~~~~~~

The pass for S (parity p, other parity o = 1 - p) uses active set p. It
first evaluates the slots of parity p. For each slot that watches a pixel:

* peak 1 is the lowest bin with the highest count, valid if its count is at
  least the acquisition threshold and not 0,
* peak 2 is the lowest bin with the highest count among the bins at least 2
  away from peak 1, valid under the same rule and only if peak 1 is valid.

The slot's parity-p histogram is then cleared.

The pass then visits all 512 pixels of the quadrant. For each pixel it reads
counter word ``{p, a}`` and the track word, and computes, for each echo k:

* ``bgsub = min(63, (background * background_scale) >> 6)``
* ``e = max(0, early_k - bgsub)``, ``l = max(0, late_k - bgsub)``,
  ``amp = e + l``
* if echo k is valid in half o (the newer gate pair, from the pass for S-1):

  * ``step = ((l - e) * gain) >>> 2``, an arithmetic shift that rounds toward
    minus infinity
  * ``gate = clamp(gate_o + step, 0, 8191)``
  * ``miss = amp < tracking_minimum ? min(15, miss + 1) : 0``
  * if ``miss >= miss_limit``, the echo is retired: valid 0, gate 0, miss 0

* otherwise valid 0, gate 0, miss 0.

If the pixel is watched by a slot of parity p with a valid peak, the peaks
are spawned into echoes that are not valid after the step above, peak 1 into
the lower-numbered one and peak 2 into the next. A spawned echo gets valid 1,
gate ``bin * 128 + 64`` and miss 0.

The pass writes the new gate pair into half p and the new miss counts, with
the bit mask, clears counter word ``{p, a}``, and records whether the pixel is
tracked (either echo valid). For a tracked pixel it emits a result word with
the new gates and valid bits, the background count, and for each echo the
amplitude ``amp`` if the echo was valid in half o and is still valid, else 0.

Steering starts from the newer gate pair, so the two halves form one tracking
loop with a delay of two sub-frames.

After all 512 pixels, the slots of parity p are given new pixels for S+2 by a
rotating scan. Each quadrant holds one 9-bit scan pointer and a 512-bit
tracked map. Slot k = 0, 1, ... takes the first untracked pixel at or after
the scan pointer (wrapping) that no earlier slot took in this pass, and the
scan pointer moves past it. A slot with no untracked pixel left watches
nothing. After a reset every slot watches nothing, the tracked map is clear
and the scan pointer is 0. The pass then emits its end-of-pass word.

Bank access of the pass
~~~~~~~~~~~~~~~~~~~~~~~

The pass uses a bank's SRAM ports in cycles in which no hit enters stage A.
When the pass has had no free cycle in a bank for 8 cycles it takes one, and
the bank queue waits for that cycle. Hits of S+1 may land while the pass for
S runs. They read half o and write counter words of parity o, which the pass
only reads, so the order of the two is free.

Reset, clear and rejoin
~~~~~~~~~~~~~~~~~~~~~~~

After its reset is released, a quadrant writes zero to every word of both
SRAMs (the counter SRAM through both ports), which takes 256 cycles, and then
sets ``ctl_ready``. From then on it counts every hit that it receives and
runs a pass for every marker, exactly as in normal operation. Its tracks,
slots, tracked map and scan pointer are in their reset state, so a sub-frame
whose hits it received only in part changes nothing but the counter words of
that sub-frame, which its pass clears. A slot watches a pixel only from the
sub-frame two after the pass that assigned it, and every hit of that
sub-frame reaches the quadrant after it is ready. The quadrant therefore
behaves exactly as a cold quadrant from the first sub-frame whose marker it
receives, and no hit needs to be discarded.

The merge sets the quadrant's lost flag in the trailer of every sub-frame
whose end-of-pass word it supplied, and in the trailer of the first
sub-frame that the quadrant finished itself after its ``ctl_ready`` fell.
The flagged sub-frames are consecutive, so every quadrant reset in mid-run
shows in the stream, and the reference model restarts the quadrant cold from
the last flagged sub-frame. After ``rst_n`` every quadrant is cold, and no
trailer flags a quadrant unless sub-frame 0 ends before the quadrants have
cleared their SRAMs (about 260 core cycles after the release), so sub-frame
0 is processed normally. Bit 16 of the end-of-pass word is
reserved and 0.

Clock stop
----------

A quadrant stops while ``quad_stop_req[q]`` is high (asynchronous,
synchronized at the top). The top's stop controller stops granting that
quadrant's banks, waits 3 cycles until the words already granted have landed
in the quadrant's input register, then closes the stop gate through
``ctl_clk_en``. The gate's enable comes straight from a top register on
ungated ``clk_core``. It is the one quadrant input that is not registered
behind the gate. A stop is a pause. It freezes the quadrant's flops and SRAMs
as they stand and changes timing only, never results. Every signal from a
quadrant to the top is therefore a level or a count.

A stopped quadrant's gate is reopened while work waits for it, so a stop
never holds the lanes: a hit or marker for one of its banks at a window head,
a pass not yet finished (a marker sent and not yet reported done), a word
still in its bank queues, or the quadrant not ready after a reset. It closes
again once the quadrant is idle and the request is still high.

``quad_running[q]`` is 1 while the gate is open and grants to q are enabled.
From a falling request the design target to ``quad_running`` is 6
``clk_core`` cycles (up to 1 of phase, 2 synchronizer, 1 enable register,
1 gate, 1 resume), against the limit of 8.

``clk_tdc`` and ``clk_out`` stop outside the block at a cycle boundary.
Every crossing with them is a Gray-pointer FIFO, so nothing needs a
handshake. After the first edge of the restarted clock, ``tdc_ready`` (given
FIFO space) and ``out_valid`` (given data) return within 8 of their own
cycles.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - from the lane word's ``clk_tdc`` write edge
     - core cycles
   * - Gray write pointer through two ``clk_core`` flops, worst phase
     - 2
   * - lane window register
     - 1
   * - allocation and crossbar register
     - 1
   * - spine to stage Q
     - 1
   * - stages A, R, I and the write edge W
     - 5
   * - total
     - 10

A lane input register (one ``clk_tdc`` cycle, 1.2 core cycles) and one spine
register for the southern quadrants bring the worst case to 12.2 against the
limit of 16.

Counted for a southern bank with a spine register each way, the credit round
trip is 6 cycles (crossbar, spine, Q, queue exit, spine, top credit
register), so eight credits leave two in hand and every bank can take one
hit per cycle. The resulting rates are derived under "Sizes and margins".

Floorplan and clocking
----------------------

A quadrant is placed R0 with its inner edge to the east. Its four SRAMs lie
in a column against the outer (west) edge. Bank 0 is at the north, as its
track macro (R0, pins down) over a logic strip of about 90 um over its
counter macro (MX, pins up). Bank 1 mirrors it at the south, so the two
counter macros meet back to back at the middle. The logic fills the strips
and the column of about 550 um along the inner edge, which holds the pins,
bank queues, slots, filter and result port. Hit and control pins are at the
north end of the inner edge, ``clk_core`` at its middle with the stop gate
placed beside it, and the result pins at its south end. Every quadrant
signal routes on Metal2 to Metal5. The grid is Metal1 rails, TopMetal1
straps, and Metal5 stripes over the SRAMs crossing their Metal4 supply pins.
The quadrant's supply pins are on TopMetal1.

The top places the quadrants in a 2 x 2 array, R0 in the west and MY in the
east, under a north band of about 240 um and over a south band of about
300 um. The plain channel between a northern and a southern quadrant is
30 um. The spine, about 80 um wide, runs between the western and eastern
quadrants and holds only repeaters, trunk buffers and the spine registers.
Lane pins run west to east along the north edge with ``clk_tdc`` at the
middle, each lane FIFO below its pins, and the windows, allocator and
crossbar above the spine. The two output FIFO macros sit in the south band
either side of a 60 um gap below the spine, pins facing south, with the
merge, FIFO control and stream registers between them and the south edge.
The top adds TopMetal2 straps, joined to the quadrants' TopMetal1 pins, and
a TopMetal1 and TopMetal2 ring that feeds the grid.

Each quadrant builds its own ``clk_core`` tree from the stop gate over its
flops and the four macro clock pins, with its latest sink at most 2.5 ns
after its clock pin and at most 0.6 ns of skew. The top's trunk runs from the
west pin along the plain channel to the middle of the spine, then north and
south along the spine with equal lengths to taps level with the quadrant
clock pins. The top's own registers hang on further trunk taps, with
subtrees balanced to the quadrant pin arrival plus the quadrant's insertion
from its timing view, which balances each region's load first and then
matches the trunk taps to it (Sridevi and Lakshmiprabha, DLWUC:
Distance and Load Weight Updated Clustering-Based Clock Distribution for SOC
Architecture, section 3). ``clk_tdc`` has an H-tree along the north band and
``clk_out`` a small tree in the south band.

Sizes and margins
-----------------

Cell counts are from Yosys with the IHP slow library, without the buffers
that ABC inserts (the flow removes them at the floorplan). Areas use scan
flops, because every flop is replaced by one before placement.

.. list-table::
   :header-rows: 1

   * - item
     - quadrant
     - top
   * - flops
     - 4,958
     - 6,483
   * - other cells
     - 21,096
     - about 19,300
   * - planned cells (corrected after the first synthesis)
     - 26,000
     - 26,000
   * - cell area after scan replacement
     - 498,826 um2
     - about 630,000 um2
   * - SRAM area
     - 487,661 um2 (four macros)
     - 301,300 um2 (two macros)

The number of acquisition slots sets the quadrant's size. At four slots the
first synthesis gave 7,027 flops and 42,256 cells, of which the slot
histograms and their update logic were more than half. At two slots the
quadrant is the size above, the nearest to the planned 17,000 cells that
the range of 2 to 6 allows, so ``ACQ_SLOTS`` is 2. A cold quadrant then
locks its 512 pixels in 256 sub-frames. The first plan of 17,000 cells per
quadrant and 11,000 at the top counted 20 um2 per cell and left out the
lane FIFO storage, the lane statistics ring and the merge's receive FIFOs,
which together hold about 4,200 flops at the top.

The quadrant's core is sized for 53% utilization of standard cells and
macros, which needs 986,487 / 0.53 = 1,861,296 um2. With the plan's aspect
of 1,320 to 1,350 this gives a core of 1,348.32 x 1,379.70 um and a die of
1,357.92 x 1,387.26 um.

The event latency is the sum of the stages in the latency table, 10 core
cycles from the lane word's write edge, and 12.2 in the worst case with the
lane input register and the southern spine register, against the limit of
16.

The throughput model runs eight saturated lanes at 100/120 words per core
cycle over two-entry windows, the two-iteration allocator and the credit
loop. It gives 5.86 events per core cycle without bank bubbles, and 5.79
with 10% bubbles that hold the bank queue, at eight credits. Four credits
lower these to 4.65 and 4.50. The workload run of the testbench measures the
RTL's rate.

The ``clk_core`` insertion budget is 2.2 ns from the pin to the quadrant
pins and 2.5 ns inside a quadrant, so that the latest partition sink,
derated by 5%, sees (2.2 + 2.5) x 1.05 = 4.94 ns against the limit of
5.1 ns.

The static IR drop of 3% per rail is shared as 2.0% inside a quadrant, from
its TopMetal1 pins, and 1.0% at the top, from its ring, because the drops of
the two levels add.
