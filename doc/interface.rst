Mazaruni-RTE interface
======================

The engine has four port groups on its edges. The eight TDC lanes are on the
north edge, the result stream on the south edge, and the AXI4-Lite
configuration port, the clock-stop controls, ``clk_core`` and the resets on
the west edge. The test ports are on the east edge. Word layouts, the
sub-frame protocol and what each reset does inside the engine are given in
the Mazaruni-RTE specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``clk_tdc``
     - in
     - 1
     -
     - lane clock, 100 MHz, asynchronous to ``clk_core``
   * - ``clk_out``
     - in
     - 1
     -
     - stream clock, 75 MHz, asynchronous to ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset of the whole block, active low
   * - ``rst_quad_n``
     - in
     - 4
     - asynchronous
     - reset of quadrant q (0 NW, 1 NE, 2 SW, 3 SE), active low
   * - ``rst_tdc_n``
     - in
     - 1
     - asynchronous
     - reset of the lane ports, active low
   * - ``rst_out_n``
     - in
     - 1
     - asynchronous
     - reset of the stream port, active low
   * - ``tdc_valid``
     - in
     - 8
     - ``clk_tdc``
     - lane i presents a word
   * - ``tdc_data``
     - in
     - 216
     - ``clk_tdc``
     - lane i's word in bits 27i+26 to 27i
   * - ``tdc_ready``
     - out
     - 8
     - ``clk_tdc``
     - lane i accepts a word at the next edge
   * - ``out_valid``
     - out
     - 1
     - ``clk_out``
     - ``out_data`` holds a word
   * - ``out_ready``
     - in
     - 1
     - ``clk_out``
     - the formatter takes the word at this edge
   * - ``out_data``
     - out
     - 64
     - ``clk_out``
     - result or trailer word
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 8 each
     - ``clk_cfg``
     - byte address
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1 each
     - ``clk_cfg``
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``clk_cfg``
     - write data and byte strobes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1 each
     - ``clk_cfg``
     - AXI4-Lite handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2 each
     - ``clk_cfg``
     - ``00`` OKAY, or ``10`` SLVERR for an address that no register
       decodes
   * - ``s_axi_rdata``
     - out
     - 32
     - ``clk_cfg``
     - read data
   * - ``quad_stop_req``
     - in
     - 4
     - asynchronous
     - request to stop quadrant q's clock
   * - ``quad_running``
     - out
     - 4
     - ``clk_core``
     - the top grants quadrant q's banks
   * - ``cfg_phase``
     - out
     - 1
     - ``clk_core``
     - 1 in each core cycle that ends with a rising edge of ``clk_cfg``
   * - ``test_mode``
     - in
     - 1
     - static
     - opens every clock gate and bypasses every reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - static in func
     - selects scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 49 each
     - each chain's clock
     - chains 0 to 16 in the top, 8q+17 to 8q+24 in quadrant q

Every functional output is driven by a flop. ``clk_cfg`` is the internal clock of the
configuration port. It rises at every second ``clk_core`` edge, and
``cfg_phase`` marks those edges, so a master on ``clk_core`` uses
``cfg_phase`` as its enable and sees the AXI4-Lite outputs change only at
edges that ``cfg_phase`` announces.

Lane port
---------

A lane word is accepted at a rising edge of ``clk_tdc`` at which
``tdc_valid[i]`` and ``tdc_ready[i]`` are both 1. The lanes cannot wait. A
word presented while ``tdc_ready[i]`` is 0 is dropped, and the next accepted
word of that lane carries the drop flag, which sets the lane's drop flag in
the trailer of the sub-frame that the flagged word belongs to and is counted
in ``LANE_DROPS``.

``tdc_ready[i]`` is a status output, and the sensor need not honour it. The
lanes deliver valid-only words, and within the rates and durations of Lane
buffering below the engine takes every word. A source that does hold a word
back while ``tdc_ready[i]`` is 0 loses nothing, which the testbench uses to
fill the lanes at a held barrier.

``tdc_ready[i]`` is registered. It is 1 after an edge when the lane FIFO, as
seen through its synchronized read pointer, with the word in the input
register and the word accepted at that edge, still has a free entry of its
32. A lane that the core drains as fast as it writes therefore sees
``tdc_ready`` stay 1. An accepted word is written into the lane FIFO at the
next ``clk_tdc`` edge.

``tdc_ready`` is 0 while ``rst_tdc_n`` or ``rst_n`` is asserted, falls at
once when either is asserted, and is 1 again from the third ``clk_tdc``
edge after the release (given FIFO space), so the first word can be accepted
at the fourth. A word accepted at the last edge before the assertion is
still written. Words presented during the reset, and up to the second
``clk_tdc`` edge after the release, are not accepted and set no drop flag,
and a drop flag that was pending at the assertion is cleared. From the third
edge, a word presented while ``tdc_ready[i]`` is 0 sets one.

Lane buffering
--------------

While the barrier holds its sub-frame, each lane holds 33 words, and a word
presented while they are all in use is dropped. The sensor may rely on the durations below at the
sustained rate of 0.75 word per ``clk_tdc`` cycle on every lane (5 events
per core cycle), with the lanes' ends of a sub-frame at most 1,500
``clk_tdc`` cycles (15.0 us) apart and the same offsets in every sub-frame.
Their derivation is given in the specification, section "Lane buffering". A
larger spread takes time from the filter pass, and from about 1,600 cycles
the earliest lanes drop words while the barrier holds them. Lanes whose ends
drift apart from one sub-frame to the next lose words at the sustained rate.

.. list-table::
   :header-rows: 1

   * - condition
     - longest duration with no loss
     - beyond it
     - flagged and counted
   * - continuous traffic, uniform pixels, no sub-frame held and no clock
       stopped
     - no limit at 0.75 word per ``clk_tdc`` cycle on every lane (5.0
       events per core cycle): no word was lost in 6 x 10^9 lane words, nor
       in 1.6 x 10^9 at 0.80, 8 x 10^8 at 0.82 and 4 x 10^8 at 0.85
     - a burst of a few drops on one lane from about 0.88 word per
       ``clk_tdc`` cycle (5.9 events per core cycle)
     - the drop flag on the lane's next accepted word, which sets the lane's
       drop flag in the trailer of that word's sub-frame and adds 1 to
       ``LANE_DROPS``
   * - the barrier holds a sub-frame, because the sub-frame before it was
       shorter than the filter pass of the one before that
     - 33 words of the held sub-frame per lane, 393 ns from the acceptance of
       the lane's first word of it to the barrier's release
     - from the 34th word on, each word presented is dropped until the
       lane has room again
     - as in the row above
   * - ``clk_out`` stopped, starting with the stream drained
     - 7,313 ns (548 ``clk_out`` cycles) with every pixel tracked and
       sub-frames of 16,400 hits, the sum of all stops counting, and longer
       with fewer results
     - the lanes are held at the barrier and drop as in the row above
     - as in the first row
   * - ``rst_quad_n[q]`` asserted, and the SRAM clear after its release
     - no limit, because no lane waits for quadrant q
     - no lane word is dropped, and the hits of q are discarded
     - lost flag of q in the trailers of the sub-frames concerned, no lane
       drop flag

``LANE_DROPS`` counts flagged words, not dropped words, so a run of drops on
one lane counts once, when the lane's next word is accepted. A lane that
never presents another word leaves its last drops unflagged.

Stream port
-----------

A word is transferred at a rising edge of ``clk_out`` at which ``out_valid``
and ``out_ready`` are both 1. ``out_valid`` and ``out_data`` are registered.
Once ``out_valid`` is 1 it stays 1 with the same word until the transfer or
a stream port reset. Words leave in the order in which the merge wrote them.
Each sub-frame S ends with its trailer, and between the trailers of S-1 and
S stand only results of S, in free order. They are all the results of S,
except those of a quadrant whose lost flag is set in the trailer of S.

``out_valid`` is 0 while ``rst_out_n`` or ``rst_n`` is asserted and falls
at once when either is asserted. A transfer at the last edge before the
assertion counts. A word shown but not transferred is shown again after the
release, and no word is lost or repeated. Given data, ``out_valid`` rises
at the sixth ``clk_out`` edge after the release of ``rst_out_n``.

Configuration port
------------------

The port is an AXI4-Lite slave on ``clk_cfg`` with 8-bit byte addresses and
32-bit data. Address bits 1:0 are ignored. There is no protection input.

Write channel
~~~~~~~~~~~~~

``s_axi_awready`` and ``s_axi_wready`` are registered. Each
channel is taken independently, in either order, and its ready falls at the
edge that takes it. The write lands at the edge after both channels have
been taken, and that edge raises ``s_axi_bvalid``. ``s_axi_bvalid`` and
``s_axi_bresp`` stay until ``s_axi_bready`` is 1 at an edge. Both ready
outputs stay 0 until the response has been taken, so one write is
outstanding at a time and a new address or data word can be taken at the
edge after the response.

Read channel
~~~~~~~~~~~~

``s_axi_arready`` is registered and falls at the edge that
takes an address. The same edge registers ``s_axi_rdata`` and
``s_axi_rresp`` and raises ``s_axi_rvalid``, so a read returns one
``clk_cfg`` cycle after its address. The data and response stay until
``s_axi_rready`` is 1 at an edge, and ``s_axi_arready`` rises at that
edge, so one read is outstanding at a time.

Reads and writes
~~~~~~~~~~~~~~~~

Reads and writes proceed independently. A read returns the value that the
register holds at the edge that takes its address, so a read taken at or
before the edge at which a write lands returns the value before the write.

A write to the configuration registers changes the pending field from byte
0 of ``s_axi_wdata`` when ``s_axi_wstrb[0]`` is 1, and bytes 1 to 3 and
their strobes are ignored. A write to ``COMMIT``, ``LANE_ERRORS`` or
``LANE_DROPS`` ignores the strobes. A write to ``ID`` or ``STATUS`` has no
effect and is answered OKAY. An address that no register decodes is
answered SLVERR, a read of it returns 0, and a write to it has no effect.

Reset and first access
~~~~~~~~~~~~~~~~~~~~~~

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 while
``rst_n`` is asserted. After its release, ``clk_cfg`` first rises at the
fourth ``clk_core`` edge, the ready outputs rise at the third ``clk_cfg``
edge, and the first address or data word is taken at the fourth.

Clock-stop port
---------------

``quad_stop_req[q]`` is asynchronous and is synchronized on ``clk_core``.
``quad_running[q]`` is the grant enable of quadrant q. On a request it falls
when grants to q stop, three core cycles before the stop gate closes, and it
stays 0 while the gate is closed. When no work waits, it falls at the third
``clk_core`` edge after the request rises. When the request falls, ``quad_running[q]``
rises at the fourth ``clk_core`` edge, or at the third to fifth when the
request falls within the two cycles before ``quad_running[q]`` falls or the
three drain cycles after it. While work waits for q, the quadrant runs
whatever the request, and so it does during a quadrant reset.
The conditions are listed in the specification, section "Clock stop and
restart". After ``rst_n`` every bit of ``quad_running`` is 1.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - value after ``rst_n``
   * - 0x00
     - ``ID``
     - read
     - 31:0 identifier
     - 0x4D525445
   * - 0x04
     - ``COMMIT``
     - write
     - bit 0, a write of 1 commits the pending set, reads as 0
     - 0
   * - 0x08
     - ``STATUS``
     - read
     - see below
     - 0xFFFFF000, then 0xFFFFFF00 once the quadrants have cleared
   * - 0x10
     - ``GATE_WIDTH``
     - read, write
     - 7:0 pending gate width
     - 16
   * - 0x14
     - ``BG_SCALE``
     - read, write
     - 7:0 pending background scale
     - 64
   * - 0x18
     - ``GAIN``
     - read, write
     - 3:0 pending steering gain
     - 4
   * - 0x1C
     - ``TRACK_MIN``
     - read, write
     - 6:0 pending tracking minimum
     - 4
   * - 0x20
     - ``MISS_LIMIT``
     - read, write
     - 3:0 pending miss limit
     - 3
   * - 0x24
     - ``ACQ_THRESH``
     - read, write
     - 7:0 pending acquisition threshold
     - 8
   * - 0x40
     - ``LANE_ERRORS``
     - read, write to clear
     - 15:0 end markers inferred over all lanes, saturating at 0xFFFF
     - 0
   * - 0x44
     - ``LANE_DROPS``
     - read, write to clear
     - 15:0 words that carried the drop flag, over all lanes, saturating at
       0xFFFF
     - 0

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bits
     - field
   * - 0
     - ``commit_busy``, 1 from a commit until both parities have loaded it
   * - 5:4
     - generation of the committed set, incremented by every commit
   * - 11:8
     - quadrant q ready (bit 8 + q), as the top sees it
   * - 15:12
     - ``quad_running``
   * - 31:16
     - sub-frame number of the last trailer written into the output FIFO,
       0xFFFF before the first

Bits that a register does not define read as 0 and ignore writes. The
pending registers read back the pending set, never the active sets. A
``STATUS`` read taken after the response of a ``COMMIT`` write shows the
commit. A drop is counted in ``LANE_DROPS`` when the flagged word leaves its
lane window. A clear takes effect within one core cycle of the write, and an
error or drop counted in that core cycle is lost.

Quadrant ports
--------------

Every data port of a quadrant is a flop beside its pin. All ports are on
``clk_core`` behind the quadrant's stop gate, except ``ctl_clk_en``, which
is the gate's enable and comes from a flop of the top on ungated
``clk_core``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock, gated inside by the stop gate
   * - ``rst_n``
     - in
     - 1
     - ``rst_n`` AND ``rst_quad_n[q]``, asynchronous, released inside on
       the gated clock
   * - ``ctl_clk_en``
     - in
     - 1
     - enable of the stop gate
   * - ``ev_valid``
     - in
     - 2
     - bank b receives a bank bus word
   * - ``ev_data``
     - in
     - 46
     - bank b's word in bits 23b+22 to 23b
   * - ``ev_taken``
     - out
     - 8
     - bank b's wrapping count of words that left its queue, in bits 4b+3
       to 4b
   * - ``cfg_even``, ``cfg_odd``
     - in
     - 39 each
     - active configuration sets of parity 0 and 1
   * - ``res_count``
     - out
     - 4
     - wrapping count of result and end-of-pass words sent
   * - ``res_data``
     - out
     - 64
     - the word that the last increment of ``res_count`` sent
   * - ``res_ack``
     - in
     - 4
     - wrapping count of words that the top has taken out of its receive
       FIFO for this quadrant, merged or dropped as stale
   * - ``ctl_ready``
     - out
     - 1
     - reset released and SRAM clear finished
   * - ``ctl_done``
     - out
     - 16
     - sub-frame number of the last end-of-pass word sent, 0xFFFF after
       reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - the quadrant's chains

The quadrant sends a word only while fewer than four are unacknowledged,
which matches the four entries of the top's receive FIFO. The top returns
``res_ack`` to 0 and flushes the receive FIFO while the quadrant is in
reset. The top's eight credits per bank are the difference between its own
grant count and ``ev_taken``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two lanes with a hit for one bank in one cycle
     - The bank grants the lowest lane at or after its round-robin pointer,
       among the lanes whose FIFO holds 16 words or more if either lane's
       does, and the pointer moves past it. The other lane's hit stays at
       the head of its queue for that bank.
   * - one lane with hits for several banks in one cycle
     - Each bank grants on its own, so the lane can send a hit to every
       one of them in that cycle. Hits of one lane for one bank go in
       lane order.
   * - a lane's head word for a bank whose queue in the lane is full
     - The word stays at the head, and the lane's later words wait behind
       it in the lane FIFO.
   * - an end marker pending and hits of the next sub-frame waiting
     - The marker of S is pending once every lane has passed the end of S
       and holds no hit of S. From the next cycle no hit is granted, and
       the marker goes to all eight banks in one cycle once every bank is
       ready. Hits of S+1 may reach a bank before the marker of S.
   * - an end marker pending while a quadrant is stopped
     - A pending marker is waiting work for every quadrant, so the stop
       gate opens, and the marker goes once the quadrant's grants are
       enabled again.
   * - a hit and the filter pass on one SRAM word
     - The hit takes stage A first. The pass uses the next free cycle, or
       takes one after 9 busy cycles while it has work for that bank,
       because the cycle after a forced read does not count. A saturated
       bank so gives the pass one cycle in ten. The hit belongs to S+1
       and the pass to S, so they touch different halves of the track
       word and different counter words, and the order is free. A hit of S+2 cannot meet the pass for S.
   * - three hits to one counter word in consecutive cycles
     - Stage I forwards the newest value, and every hit is counted.
   * - a second end marker reaching a bank before the pass of the first
       has started
     - It waits at the head of the bank queue, and so do the words behind
       it.
   * - result words of several quadrants ready in one cycle
     - The merge takes one per cycle in round robin. A trailer is written
       alone in its cycle.
   * - AXI read and write of one register in one cycle
     - The read returns the value before the write.
   * - AXI read and write of different registers
     - Both proceed independently.
   * - a write to a pending register while the engine is busy
     - Only the pending set changes. Nothing reaches the quadrants until a
       commit has been loaded into an active set.
   * - a commit while the engine is busy
     - The committed set is taken within one core cycle. Each sub-frame
       whose first word leaves a lane window afterwards loads it into the
       active set of its parity, and its trailer shows the new
       generation. Sub-frames already started finish with their sets.
   * - a second commit before the first has loaded both parities
     - The newer committed set is loaded from then on, and a parity that
       loaded the first set loads again at its next sub-frame. The
       generation counts both commits.
   * - a commit in the core cycle of a sub-frame's load
     - The load takes the older set, and the parity loads the new one at
       its next sub-frame.
   * - a write to ``LANE_ERRORS`` or ``LANE_DROPS`` while lanes count
     - The count is cleared, and an event in the core cycle of the clear
       is lost.
   * - a stop request during a quadrant reset
     - The gate stays open and ``quad_running`` is 1 until the quadrant is
       ready and idle. Then grants stop and the gate closes.
   * - a stop request while work waits for the quadrant
     - The quadrant keeps running, and a stopped one is woken, until it is
       idle.
   * - ``rst_tdc_n`` alone in mid-traffic
     - ``tdc_ready`` falls at once. A word accepted at the last edge before
       the assertion is written, and the words in the lane FIFOs are
       processed. Words presented during the reset are lost without a drop
       flag. A lost end marker among them is inferred as usual.
   * - ``rst_out_n`` alone in mid-traffic
     - ``out_valid`` falls at once. No word is lost or repeated, and the
       stream resumes with the oldest word not yet transferred.
   * - ``rst_quad_n[q]`` alone in mid-traffic
     - q's tracks, counts, queued hits and results in flight are lost, and
       so are q's words in the top's receive FIFO. Hits for q are dropped
       until q is ready again. The trailers of the sub-frames that q lost,
       and of the first sub-frame that q finishes after the reset unless q
       has not been ready since ``rst_n``, set q's lost flag. The reference
       model restarts q cold from that first sub-frame. Other quadrants, the
       lanes and the barrier are unaffected.
   * - ``rst_n`` alone
     - The whole block resets, and every register takes its value after
       ``rst_n``. The first sub-frame afterwards is number 0, with parity 0.
   * - a lane access in the first cycle after ``rst_tdc_n`` or ``rst_n``
       ends
     - The word is accepted at the first edge at which ``tdc_ready`` is 1,
       the fourth after the release. After ``rst_n``, hits that reach the
       crossbar before the quadrants are ready are dropped. A cold quadrant
       emits no result for sub-frames 0 and 1, so this changes no result,
       and a sub-frame whose end marker passes before a quadrant is ready
       is flagged lost for that quadrant. The first sub-frame that the
       quadrant finishes itself is not flagged, and the reference model
       starts it cold there.
   * - a stream access in the first cycle after ``rst_out_n`` or ``rst_n``
       ends
     - The transfer takes place at the first edge at which ``out_valid``
       is 1.
   * - an AXI access in the first cycle after ``rst_n`` ends
     - The read and the write are taken at the first edge at which their
       ready outputs are 1, the fourth ``clk_cfg`` edge after the release,
       and the read returns the value after reset.
   * - a hit for quadrant q in the first cycle after q is ready again
     - The top reloads q's credits as its ready level rises and grants q's
       banks from the next cycle.
   * - result order within a sub-frame
     - Free. The trailer of S follows every result of S and precedes
       every result of S+1.
