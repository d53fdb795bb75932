Mazaruni-RTE interface
======================

The engine has four port groups on its edges: eight TDC lanes on the north
edge, the result stream on the south edge, and the AXI4-Lite configuration
port with the clock-stop controls and resets on the west edge. Scan ports are
on the east edge. Word layouts are given in the specification
(``doc/spec.rst``).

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
     - lane clock, 100 MHz, asynchronous
   * - ``clk_out``
     - in
     - 1
     -
     - stream clock, 75 MHz, asynchronous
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
     - reset of the lane port logic, active low
   * - ``rst_out_n``
     - in
     - 1
     - asynchronous
     - reset of the stream port logic, active low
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
     - lane i accepts a word at this edge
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
     - ``00`` OKAY, ``10`` SLVERR for an address that no register decodes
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
     - quadrant q's clock runs and its banks are granted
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
     - 40 each
     - each chain's clock
     - chains 0 to 7 in the top, 8q+8 to 8q+15 in quadrant q

Lane port
---------

A lane word is accepted at a rising edge of ``clk_tdc`` at which
``tdc_valid[i]`` and ``tdc_ready[i]`` are both 1. The lanes cannot wait. A
word presented while ``tdc_ready[i]`` is 0 is dropped, and the next accepted
word of that lane carries the drop flag into the sub-frame's trailer and the
``LANE_DROPS`` count. ``tdc_ready[i]`` is a registered output that is 1 while
the lane FIFO has room for every word that the input register can still
deliver, and 0 during ``rst_tdc_n`` and ``rst_n``.

Stream port
-----------

A word is transferred at a rising edge of ``clk_out`` at which ``out_valid``
and ``out_ready`` are both 1. ``out_valid`` and ``out_data`` are registered
outputs. Once ``out_valid`` is 1 it stays 1 with the same word until the
transfer. Words leave in the order in which the merge wrote them. Between the
trailers of S-1 and S stand exactly the results of S, in free order.

Configuration port
------------------

The port is an AXI4-Lite slave on ``clk_cfg`` with one transaction of each
direction outstanding. A write is taken when ``s_axi_awvalid`` and
``s_axi_wvalid`` are both 1, in either order of arrival. Byte strobes are
honoured on the configuration registers and ignored elsewhere. Reads and
writes proceed independently.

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
     - 31:0 identifier 0x4D525445
     - 0x4D525445
   * - 0x04
     - ``COMMIT``
     - write
     - 0: write 1 to commit the pending set; reads as 0
     - 0
   * - 0x08
     - ``STATUS``
     - read
     - 0 commit_busy; 5:4 configuration generation of the committed set;
       11:8 quadrant ready; 15:12 quadrant running; 31:16 sub-frame number
       of the last trailer written
     - 0xFFFFF000, then the ready bits once the quadrants have cleared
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
     - 15:0 end markers inferred over all lanes, saturating
     - 0
   * - 0x44
     - ``LANE_DROPS``
     - read, write to clear
     - 15:0 accepted words that carried the drop flag, saturating
     - 0

Bits that a register does not define read as 0 and ignore writes.
``STATUS.31:16`` reads 0xFFFF until the first trailer.

Quadrant ports
--------------

Every quadrant port except ``ctl_clk_en`` is a flop beside its pin. All
ports are on ``clk_core``, behind the quadrant's stop gate.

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
     - ``rst_n`` AND ``rst_quad_n[q]``, asynchronous
   * - ``ctl_clk_en``
     - in
     - 1
     - enable of the stop gate, from a top register on ungated ``clk_core``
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
     - bank b's wrapping count of words that left its queue, bits 4b+3 to 4b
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
     - wrapping count of words that the top has taken; the quadrant sends
       only while fewer than 4 words are unacknowledged
   * - ``ctl_ready``
     - out
     - 1
     - reset released and SRAM clear finished
   * - ``ctl_done``
     - out
     - 16
     - sub-frame number of the last end-of-pass word sent; all ones after
       reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - the quadrant's chains

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes with a hit for one bank in one cycle
     - the bank's round-robin arbiter grants one lane; the other keeps its
       word and may send its second word to another bank
   * - a hit and the filter pass on one SRAM word
     - the hit takes stage A first and the pass uses the next free cycle, or
       forces one after 8 cycles; the hit belongs to S+1 and the pass to S,
       so they touch different halves and counter words and the order is free
   * - three hits to one counter word in consecutive cycles
     - stage I forwards the newest value, and every hit is counted
   * - AXI read and write of one register in one cycle
     - the read returns the value before the write
   * - a write to a pending register while the engine is busy
     - only the pending set changes; nothing reaches the quadrants until a
       commit has loaded an active set
   * - a commit while the engine is busy
     - the committed set is taken at once; each parity's active set loads
       when the first word of the next sub-frame of that parity leaves a
       lane window
   * - a second commit before the first has loaded both parities
     - the newer committed set is loaded; a parity that already loaded the
       first loads again
   * - a stop request during a quadrant reset
     - the gate stays open until the quadrant is ready and idle, then closes
   * - ``rst_tdc_n`` alone in mid-traffic
     - ``tdc_ready`` falls at once; words in the lane FIFOs are processed;
       words presented during the reset are lost at the port
   * - ``rst_out_n`` alone in mid-traffic
     - ``out_valid`` falls at once; no word is lost or repeated; the stream
       resumes with the oldest word not yet transferred
   * - ``rst_quad_n[q]`` alone in mid-traffic
     - q's tracks, counts, queued hits and results in flight are lost; the
       trailers of the sub-frames that q lost set its lost flag; other
       quadrants and the lanes are unaffected
   * - ``rst_n`` alone
     - the whole block resets; the first sub-frame afterwards is number 0
   * - an access in the first cycle after a reset ends
     - the port accepts it if its ready output is 1 in that cycle; ready
       outputs are 0 during the reset and rise on the first edge after the
       synchronizer releases (``tdc_ready`` given FIFO space,
       ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` on
       ``clk_cfg``); ``out_valid`` rises within 8 ``clk_out`` cycles given
       data
   * - result order within a sub-frame
     - free; the trailer of S follows every result of S
