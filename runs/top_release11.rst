Top layout with per-bank lane queues
====================================

Runs of 2026-12-25 on the top of release 1.1, with the partition's views
of release 1.0 (the partition's layout is unchanged). ``make top-place``
and ``make top-route`` at 8 threads. Timing is at the slow corner with 5%
OCV, 250 ps setup uncertainty and scan flops, from the placement's
estimated parasitics unless a row says otherwise.

Synthesis
---------

The lane FIFOs of 32 words and the lanes' bank queues bring the top from
6,483 to 14,709 flops and from 32,635 to 67,344 cells, ABC's buffers and
the tie cells aside. ABC inserted 72,399 buffers, which the floorplan now
removes (``REMOVE_ABC_BUFFERS``), so that repair after placement buffers by
wire length. The flops need 17 scan chains at the 1,000-flop limit::

    clk_cfg: 100 scan flops, chains 1
    clk_core: 6598 scan flops, chains 7
    clk_out: 407 scan flops, chains 1
    clk_tdc: 7604 scan flops, chains 8

With the buffers removed, synthesis' tie cell drives each of the top's own
``scan_out`` ports directly, and the stitch destroyed that net together with
its port (``port 'scan_out[0]' not found``, then signal 6 in
``repair_design``). The stitch now keeps a net that carries a port.

Floorplan and placement
-----------------------

At 250 um a lane, the lane fences of 32-word FIFOs took 520 um of the north
band's 640 um, and the lane select fence was left at 82%. The lanes now take
380 um each, across nearly the whole north edge, and the lane fences are
filled denser than the target.

.. list-table::
   :header-rows: 1

   * - trial
     - lane fence density
     - lane select fence
     - placed WNS / TNS (ns)
     - global route
   * - 1
     - 70%
     - 66.4% of 876,146 um2
     - -0.18 / -0.94
     - 86 units of overflow after 30 iterations, all in the lane select
       fence (50 horizontal, 36 vertical)
   * - 2
     - 80%
     - 60.0% of 969,216 um2
     - -1.60 / -3.63
     - 1 unit on Metal4 after 30 iterations, at the west edge beside the
       register file
   * - 3
     - 80%, Metal3 to Metal5 derated by 0.12 in place of 0.15
     - as trial 2
     - as trial 2
     - no overflow after 27 iterations, 13,741,372 um

Trial 3 changed only the global routing layer adjustment, which
``pre_grt.tcl`` sets again before global routing, so the synthesis,
floorplan, placement and clock tree of trial 2 were taken over with
``make STAGE_MODE=adopt`` and only ``top-route`` ran.

The allocation loop is short at placement. In trial 2 its worst paths end
at the crossbar's bank registers at -0.15 ns (``u_crossbar.bank_word[125]``)
and the lanes' queue entries within 0.02 ns, against -1.197 ns for release
1.0's base route. The worst path of trial 2 is a quadrant's scan chain
output to its top port, ``u_quad_ne/scan_out[6]`` to ``scan_out[31]`` at
-1.60 ns, through four ``sg13g2_buf_16`` about 1 mm apart on the way from
the spine to the east edge; the other scan ports are within -0.27 ns::

    scan_out[31] (output)                   3.92    5.51   -1.60 (VIOLATED)
    scan_out[46] (output)                   3.92    4.18   -0.27 (VIOLATED)
    u_crossbar.bank_word[125]$_DFF_PN0_/D   7.70    7.85   -0.15 (VIOLATED)

Global route and detailed route of trial 3
------------------------------------------

Global routing converged with 0 overflow and the layers at 20% to 52% use::

    Metal2         1011576        521114           51.52%             0 /  0 /  0
    Metal4         1102812        380027           34.46%             0 /  1 /  0
    Total          4641811       1602783           34.53%             0 /  0 /  0

Timing repair on the global route's parasitics, with the clock tree,
started at -2.393 ns (``u_merge.stat_mismatch``) and ended at -0.556 ns on
``scan_out[31]``, with 57 endpoints still below 0 and -0.7 ns of endpoint
TNS; hold repair then cleared every hold violation. The path to
``scan_out[31]`` runs from the spine to the test pins at the north end of
the east edge through the north band, which the lane and lane select fences
now cover across nearly its whole width. Repair buffers may sit only in the
10 um gaps between fences, so the wire between them stays about 1 mm long.
The plain channel is too short for the 64 pins of the quadrants' chains,
and every other way to the east edge passes a quadrant, which the top cannot
route over. A fourth placement, outside the committed flow, in a scratch
copy with trial 2's synthesis at 6 threads, left a free corridor of 20 um
between the lane fences and the lane select fence across the band
(``regions.tcl``: the lane select and register file fences end 20 um lower,
the lane select fence then at 61.9% of 938,779 um2). It placed at -0.21 ns
and -0.80 ns TNS, and the path to ``scan_out[31]`` left the list of failing
endpoints::

    u_quad_se/scan_in[5] (rte_quadrant)     7.45    7.66   -0.21 (VIOLATED)
    scan_out[44] (output)                   3.92    4.11   -0.20 (VIOLATED)
    u_crossbar.g_bank[1].granted[0]$_DFFE_PN0P_/D   7.72    7.74   -0.02 (VIOLATED)

The corridor is not in the committed flow, because trial 3's detailed route
was running on the committed one; its global route and clock tree were not
run.

Detailed routing left 109,229 violations after its first pass, 68,050,
64,022, 4,588, 3,110, 2,162 and 1,476 after the next six, the first three
passes about 15 minutes each and the later ones 2 to 7 minutes. It was in
its eighth pass when this session stopped, and a stopped stage leaves no
stamp.

Trial 3's detailed route was stopped there; the corridor replaced it.

Trial 5: the corridor in the committed flow
-------------------------------------------

The corridor of trial 4 is in ``regions.tcl`` (commit c248396), and the top
flow now runs at 12 threads. ``make top-route`` rebuilt synthesis (the
thread count is part of each stage's key; the netlist is unchanged), the
floorplan, placement, clock tree and route from committed files, on
2026-12-25 from 14:49. Stage times: floorplan 113 s, placement 958 s,
clock tree 973 s, global route with its repairs about 26 minutes.

.. list-table::
   :header-rows: 1

   * - point
     - WNS / TNS (ns)
     - worst endpoint
   * - placement (``3_place``, placement parasitics)
     - -0.21 / -0.80
     - ``u_quad_se/scan_in[5]``, then ``scan_out[44]`` at -0.20; the
       allocation loop at -0.02 (``u_crossbar.g_bank[1].granted[0]``)
   * - after the tree and its repair (``post_cts.tcl``)
     - -0.81 / -3.20
     - ``scan_out[44]``
   * - global route, before repair
     - -2.118
     - ``u_merge.stat_mismatch``
   * - global route, after repair
     - -0.441, 15 endpoints below 0, endpoint TNS -1.0
     - ``u_merge.stat_mismatch``

The placement is that of trial 4 to the printed digit, so the corridor
reproduces in the committed flow, and it meets the bar of -0.42 ns at
placement before any ECO round. Global routing converged with no overflow
(Metal2 52.34%, Metal3 35.49%, Metal4 35.59%, Metal5 20.68% used) in
543 s. Repair after global routing inserted 44 buffers, resized 218 cells
and then 39 hold buffers; the scan port paths are no longer among the worst.

The first pass of detailed routing left 105,330 violations (trial 3:
109,229), 49,458 of them shorts and 14,284 spacing violations on Metal2,
in 14 minutes 43 seconds at 12 threads. The next passes left 71,743,
65,932, 10,144, 4,586, 3,054, 2,384, 2,067, 1,826, 1,546, 932, 586, 486,
370, 273, 242, 242 and 277 violations. From the ninth pass on the
violations lie in one cluster, so a pass keeps only one of the 12 threads
busy and takes 9 to 15 minutes. With no progress over the last four passes
the stage was stopped after 4 hours 4 minutes (``exit 143`` in the stage
times), so trial 5 has no routed database and no stamp after the clock
tree.

.. image:: img/mazaruni_rte_release11_drc10.png

The picture (``scripts/drc_picture.tcl`` on the clock tree database,
with ``PICTURE_DRC`` set to the router's report after its tenth pass) marks
each of the 932 violations left then in black. They sit where the spine
meets the north band, from x = 1,120 um to 1,590 um and y = 3,240 um to
3,710 um, around the top of the lane select fence, the corridor above it and
the foot of lane 3, and along the spine's west edge below. Of the 1,472
cells whose origin lies in x = 1,220 um to 1,420 um and y = 3,450 um to
3,620 um, 1,056 belong to the lane select fence, 242 to no fence (repair
and feedthrough buffers) and 174 to lane 3, with 19,987 um2 of cell area in
34,000 um2. The density is not above the fence's own, so the cause is the
wiring: the spine's feedthroughs rise there from the southern half and meet
the crossbar's and the lanes' nets on Metal2, where 983 of the 1,826 violations
after the ninth pass were shorts. Trial 3, without the corridor, slowed in
the same way (1,476 violations after seven passes), and its report was not
kept to compare the place.

Trial 6: Metal2 derated over the cluster
----------------------------------------

Trial 6 reran global and detailed routing on trial 5's clock tree database,
in a scratch copy of the flow at 12 threads, with Metal2 derated by 0.5 in
place of 0.2 over the cluster (``set_global_routing_region_adjustment`` over
x = 1,100 um to 1,650 um above the quadrants and over the spine's top from
y = 3,100 um). A first window that reached 35 um into the north-west
quadrant gave 44 warnings GRT-0114 (an edge with no capacity wraps to the
full range when derated), so the windows stop at the quadrants' outlines.
Global routing then left 5 units of overflow after 30 iterations, on Metal3
(3) and Metal5 (2), with Metal3 at 42.50% and Metal5 at 27.96% against
35.49% and 20.68% in trial 5::

    Metal2          977478        519423           53.14%             0 /  0 /  0
    Metal3         1270304        539854           42.50%             1 /  0 /  3
    Metal5         1257119        351489           27.96%             1 /  0 /  2

With 0.35 in place of 0.5 global routing left 11 units of overflow (Metal3
1, Metal4 1, Metal5 9)::

    Metal3         1270304        527877           41.56%             1 /  0 /  1
    Metal4         1102812        419565           38.05%             0 /  1 /  1
    Metal5         1257119        326150           25.94%             1 /  0 /  9

The wires that leave Metal2 there find too little room on the other layers,
so the cluster is short of wiring on every layer, not on Metal2 alone, and
a regional derating is not the fix. Neither run reached detailed routing.

The cluster lies where the crossbar's bank multiplexers sit. Each of the
eight banks selects one of eight lanes' queue heads, so 1,472 bits of queue
words (8 lanes by 8 banks by the bank word) converge from the whole 3 mm of
the north band on the crossbar near its centre, beside the spine's
feedthroughs. The candidates for the next run are routing capacity in the
band (the top routes on Metal2 to Metal5 only, and TopMetal1 carries only
the straps of 2.2 um at a 75.6 um pitch there) and a crossbar whose
multiplexers are split by half of the band, so that fewer queue bits cross
its centre.

Trial 7, on trial 5's clock tree database in the scratch copy at 12
threads, routed signals on Metal2 to TopMetal1 (``MAX_ROUTING_LAYER`` and
``set_routing_layers``, TopMetal1 derated by 0.3). Global routing converged
with no overflow in 215 s (trial 5: 543 s), with 7.14% of TopMetal1 used,
and repair ended at -0.191 ns with 6 endpoints below 0 (trial 5: -0.441 ns,
15 endpoints)::

    Metal2         1011576        514746           50.89%             0 /  0 /  0
    Metal5         1281996        246604           19.24%             0 /  0 /  0
    TopMetal1       168768         12048            7.14%             0 /  0 /  0

The requirements (Layers) and the locked limits (``top_layer`` Metal5)
allow signals on Metal1 to Metal5 only, so TopMetal1 cannot carry the
top's signals, and trial 7 was stopped in its first detailed routing pass.
It shows only that the cluster routes once it has more wiring. The
remaining candidate is to take wiring out of the cluster: a crossbar whose
bank multiplexers are split by half of the band, with the split held by a
register stage or a fence for each half, since synthesis would otherwise
restructure the multiplexers freely. Whether the corridor adds to the
cluster is also open, because trial 3, without it, left 1,476 violations
after seven passes against 2,384 for trial 5.

Trial 8: the lane FIFOs' read multiplexers in the lane fences
-------------------------------------------------------------

The router's report after trial 5's tenth pass names the nets of the
cluster. Of the named ones, 457 are storage bits of lane 3's FIFO
(``g_lane[3].u_fifo.store``), and the violations lie thickest from
y = 3,500 um to 3,580 um, across the corridor and the foot of the lane
fence. The lane FIFO's read multiplexer (``store[read_bin]``) had joined the
lane select fence, because its gates' loads are there, so each lane took 908
nets across the corridor, most of them storage bits. Every lane had the same
count; lane 3's crossing lies over the top of the spine, where the
feedthroughs and the crossbar's nets also rise, and that is where the
router ran out of room. The crossbar's bank multiplexers, the first
candidate, are not the cause.

``regions.tcl`` now gives a lane every gate of the lane select group whose
inputs trace back only to that lane's storage and read pointer (11,369
gates in all). Then 79 nets of each lane cross the corridor. The fences,
from the floorplan log::

    region lane_select     25591 instances,  60.8% of 787905 um2 in 1 boxes
    region lane_3           5238 instances,  79.9% of 119823 um2 in 1 boxes

Trial 8 ran the committed flow from synthesis (``make top-route``, 12
threads, from 2026-12-25 20:37). Stage times: synthesis 46 s, floorplan
110 s, placement 784 s, clock tree 923 s, global route with its repairs
714 s.

.. list-table::
   :header-rows: 1

   * - point
     - trial 5
     - trial 8
   * - placement, WNS / TNS (ns)
     - -0.21 / -0.80
     - -0.10 / -1.11
   * - after the tree and its repair, WNS / TNS (ns)
     - -0.81 / -3.20
     - -0.46 / -1.68
   * - global route, overflow
     - 0, in 543 s
     - 0
   * - global route, Metal2 / Metal3 / Metal4 / Metal5 use
     - 52.34% / 35.49% / 35.59% / 20.68%
     - 48.15% / 35.11% / 25.34% / 19.45%
   * - global route, before and after repair (ns)
     - -2.118, then -0.441 with 15 endpoints below 0
     - -0.991, then -0.069 with 11 endpoints below 0
   * - hold buffers after global route
     - 39
     - 51

At placement the worst paths end at lane 3's bank queues (bank 3, -0.10 ns)
and the crossbar's bank registers (-0.09 ns), both loads of the read data
word that now comes down from the lane fence. The path to ``scan_out[44]``
is no longer below 0. After repair at global route the worst endpoint is a
quadrant's scan input (``u_quad_sw/scan_in[7]``, -0.069 ns). The clock tree
is within every limit (``make top-clock-report``): clk_core latest
3.295 ns and skew 0.293 ns block-wide, the clk_cfg registers at 3.045 to
3.055 ns, clk_tdc 1.826 ns and 0.041 ns, clk_out 1.038 ns and 0.149 ns.

Detailed routing of trial 8 converged to no violation in 41 passes, from
84,255 after the first (trial 5: 105,330) through 3,181 after the fourth
(trial 5: 10,144) and 232 after the ninth, in about 74 minutes. The last
hundreds lay at the spine's top, from x = 1,300 um to 1,500 um and
y = 3,200 um to 3,500 um (report after the fifth pass: 254 of 647 in the
100 um square at 1,400 um, 3,200 um). Their nets are mostly the lanes'
shot counts (``g_lane[*].u_window.shots``), which the next paragraph
explains. The three antenna rounds then found 311, 34 and 8 violations and
inserted 439, 60 and 9 diodes, and each round's detailed route came back to
0 violations, in 22, 7 and 4 passes. The diodes of the first round moved
cells at the spine's top, so that round began again at 17,001 violations
and took about an hour. The stage took 2 h 51 min (``5_2_route``, 12
threads)::

    [INFO GRT-0012] Found 8 antenna violations.
    [INFO GRT-0015] Inserted 9 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 10669324 um.
    Total number of vias = 805764.

The shot counts cross the die for the same reason as the read
multiplexers did. The merge compares each lane's count for the slot of the
trailer (``shots[trailer_slot]``), and the multiplexer that picks the slot
joined the stream fence with its loads. So the four slots of the eight lanes,
512 nets, run from the lane select fence down the spine to the south band
(the floorplan's crossing count), where 128 would do. This was found after
trial 8's detailed route had started and is not changed in it, because every
file of the top's flow keys every top stage and the route converged.

.. image:: img/mazaruni_rte_release11_trial8_route.png

The picture (``flow/mazaruni_rte/picture.tcl`` on trial 8's routed
database before filler cells, ``5_2_route.odb``) shows the taller lane
fences (green), which now hold the read multiplexers, over the lane select
fence (dark blue), and the spine's repair and feedthrough buffers (grey).

Trial 8 before any ECO round
----------------------------

``make top-eco-spef`` wrote the final database (``top-final``, 422 s) and
sign-off's extraction of it (539 s). Sign-off then timed it
(``signoff run signoff/mazaruni_rte.toml -D variant=base --only
parasitics,slack,clocks``), before any ECO round:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - -1.652, 1,357 of 30,087 endpoints, -472.1 ns in all
     - +0.182
   * - func, fast
     - +2.509
     - +0.048
   * - shift, slow
     - +13.653
     - +0.182

Release 1.0's base route read -1.197 ns. The worst path runs from lane 7's
bank queue to a crossbar bank register, 1.5 mm along the band, and the
extraction loads its gates far more than the estimate at global route did:
an ``sg13g2_inv_1`` drives 270 fF at a slew of 1.38 ns, and an
``sg13g2_a22oi_1`` 134 fF at 1.73 ns::

    0.4303    3.6119 ^ g_lane[7].u_window.g_queue[5].u_queue.valid[0]$_DFF_PN0_/Q
    1.0899    4.7018 v _127350_/Y (sg13g2_inv_1)
    1.6032    9.6912 ^ _137564_/Y (sg13g2_a22oi_1)
    1.9619   11.6530 v _137570_/Y (sg13g2_nand4_1)
             -1.6516   slack (VIOLATED)

Clock arrivals on the extraction (``make top-clock-report`` with the slow
corner's SPEF): the clk_cfg registers are clocked at 2.409 to 2.424 ns,
0.63 ns earlier than after the tree (3.045 to 3.055 ns), so the block-wide
skew of clk_core with them is 0.944 ns against the limit of 0.8 ns. This is
the shift that release 1.0's routed tap showed (0.78 ns), and the last round
(``top-skew``) pads the divider's clock gate by about 0.55 ns for it, which
puts the clk_cfg registers inside clk_core's own spread of 2.9 to 3.35 ns.
The padding therefore stays as it is for this layout.

The first ECO round stopped in its global route with GRT-0116, 10 units
of overflow in gcells from x = 1,274 um to 1,533 um and y = 3,340 um to
3,500 um, above the spine's top. Repair had buffered 194 weak drivers of
wires over 100 um and upsized 132 gates (-1.798 ns to +0.105 ns on its own
estimate of the changed nets). The rounds' global route only guides the
1,091 nets that a round rips up, since detailed routing keeps every other
wire, so the rounds now derate the layers by half of the base flow's
(``eco_fastroute.tcl``: Metal2 0.1, Metal3 to Metal5 0.06).

The lanes' counts at the merge
------------------------------

The hot spot of trial 8's last passes is the lanes' shot counts on their way
to the merge. The merge picks each lane's count for the slot of the trailer
with its own sub-frame register (``merge_sf``), so the multiplexer reads the
lane select fence and the stream fence at once and joined the stream fence
with its loads. A floorplan-only test in a scratch copy (``regions.tcl``
sourced on trial 8's ``2_1_floorplan.odb``, not a flow run) gave the gates
that read only lane select registers and ``merge_sf`` to the lane select
fence: 803 gates moved, and the nets shared by the two fences fell from 654
(512 of them shot counts) to 115. The stream fence then holds 44.6% and the
lane select fence 61.2%.

Trial 9 ran that grouping in a scratch copy of the flow at 3 threads
(synthesis, floorplan and placement only, while trial 8's ECO rounds ran on
the committed flow). It placed at -1.82 ns, TNS -21.54 ns, on the merge's
own mismatch test::

    u_merge.merge_sf[1]$_DFFE_PN0P_/Q      0.34   (stream fence)
    spine_feed_139/X ... fanout16964/X     5.12   (up the spine)
    _146789_/X (sg13g2_or4_2)              7.31   (comparison, lane select fence)
    u_merge.stat_mismatch$_DFF_PN0_/D      9.53   -1.82 (VIOLATED)

The merge selects the slot with its own register in the cycle that it
compares the counts, so with the multiplexers in the lane select fence the
path crosses the die twice in one cycle. The grouping was therefore
rejected at placement and trial 9 was stopped in its clock tree. Taking the
512 nets off the spine needs the slot selection registered on the lanes'
side, an RTL change to the window and the merge.

The first ECO round, on the rounds' routing settings, then stopped a second
time: its detailed route came to no violation in 7 passes, and after the
first antenna repair the router refused the guides (DRT-0352, input route
guides are congested), because the repair's own incremental route had
marked them. ``eco_fastroute.tcl`` now gives antenna repair
``-allow_congestion`` as well, and the antenna round (``top-antenna``) uses
the rounds' routing settings too. With that the round ran through
(``top-eco1``, 2,193 s at 12 threads): 194 weak drivers of wires over 100 um
buffered and 132 gates upsized, 1,091 nets routed again, detailed routing
to no violation in 7 passes, then two antenna repairs (20 violations and 22
diodes, 4 violations and 5 diodes), each routed to no violation in 4 and 6
passes, and no antenna violation left.

Sign-off timing of the first round's database (``signoff run ... -D
variant=eco1 --only parasitics,slack``) is worse than the base route's:

.. list-table::
   :header-rows: 1

   * - database
     - setup, func, slow (ns)
     - endpoints below 0
     - recovery (ns)
   * - base route
     - -1.652 (-472.1 in all)
     - 1,357 of 30,087
     - met
   * - first ECO round
     - -2.574 (-628.1 in all)
     - 1,078 of 30,087
     - -0.230, 38 endpoints (``u_rst_core.stage2`` to ``u_merge.res_ack[1]``)

The round's own estimate had read +0.04 ns after its route. Its worst path
now runs from a crossbar bank register to lane 1's bank queue, and a net
that the round routed again loads one ``sg13g2_buf_8`` with 630 fF::

    0.2700    8.8556 v rebuffer27391/X (sg13g2_buf_8)    630.15 fF
              -2.5738   slack (VIOLATED)

The rerouted nets follow guides from a global route that was allowed to
overflow at the spine's top, and some of them took long detours there. The
second round then chose 1,144 registers for a later clock (1,115 below 0)
and stopped before its ECO, because the list passed in one variable was
too long for the shell (``Argument list too long``). A late clock on that
many registers is not a closure that this release should rest on, so the
rounds were not run further. The top's timing after routing needs the
spine's top relieved in the floorplan or the RTL first.

Layout with urgent lanes
------------------------

The RTL of commit 64972ce adds the lanes' urgent flags (run record Lane
buffering and allocation structures, section Urgent lanes). The top was
laid out again from synthesis on it with the committed flow at 12
threads, on the partition rebuilt the same day from its committed flow
(``make quad-views-flow``, then ``make quad-views``). Two attempts were
run; the second is the layout of record.

Synthesis gave 141,091 cells, of which 72,861 are ABC's buffers and the
tie cells, so 68,230 without them, and 14,717 flops (trial 8: 67,344 and
14,709).

Attempt 1 left the urgent flags in the lane fences, whose pattern takes
every register of ``g_lane[N].u_fifo``. It placed at -0.63 ns (endpoint
TNS -2.3 ns, 7 endpoints) and read -1.44 ns (TNS -37.84 ns) after the tree
and its repair, with the worst path into a crossbar bank register,
``u_crossbar.bank_ready[2]``, against -0.10 and -0.46 ns for trial 8. On
the tree database the eight flags lay at y = 3,550 um, at the feet of their
lane fences, from x = 430 um to 2,750 um, and the last two gates before
``bank_ready[2]`` sat at x = 419 um and 1,831 um, the first driving 276 fF
at a slew of 1.30 ns. The allocator reads every flag in the cycle that it
grants, so the flags now join the lane select fence with the read pointers
(``regions.tcl``, commit f00cc25), and the route stage of attempt 1 was
stopped in its global route.

Attempt 2 ran the committed flow from synthesis (``make top-route``, from
08:11 UTC). The floorplan moved 149 cells from the lane fences to the lane
select fence::

    region lane_select     26556 instances,  61.4% of 796343 um2 in 1 boxes
    region lane_3           5232 instances,  79.9% of 119818 um2 in 1 boxes

.. list-table::
   :header-rows: 1

   * - point
     - trial 8
     - attempt 1
     - attempt 2
   * - placement, before repair, WNS (ns)
     - not recorded
     - -4.84
     - -4.20
   * - placement, WNS / endpoint TNS (ns), endpoints below 0
     - -0.10 / -1.11
     - -0.63 / -2.3, 7
     - -0.75 / -1.2, 4
   * - after the tree and its repair, WNS / TNS (ns), hold WNS (ns)
     - -0.46 / -1.68
     - -1.44 / -37.84, +0.05
     - -1.72 / -55.80, +0.05
   * - global route, overflow
     - 0
     - not reached
     - 0
   * - global route, Metal2 / Metal3 / Metal4 / Metal5 use
     - 48.15% / 35.11% / 25.34% / 19.45%
     - not reached
     - 47.93% / 35.18% / 22.98% / 17.18%
   * - global route, before and after repair, WNS (ns)
     - -0.991, then -0.069 with 11 endpoints below 0
     - not reached
     - -1.238, then -0.735 with 20 endpoints below 0 (TNS -3.69 ns)
   * - global route, hold WNS (ns), hold buffers
     - +0.033, 51
     - not reached
     - -0.010 (1 endpoint), 54
   * - stage times, placement / tree / global route (s)
     - 784 / 923 / 714
     - 1,679 / 1,428 / stopped
     - 1,364 / 1,641 / 1,300

Detailed routing of attempt 2 started at 09:27 UTC and came to no
violation in 14 passes, from 80,407 after the first (trial 8: 84,255)
through 2,398 after the fourth (3,181) and 116 after the tenth, in 1 h 33
min at 12 threads, the first 30 minutes beside a CI run. Its first antenna
repair found 203 violations and inserted 261 diodes (trial 8: 311 and 439),
and the route after it began again at 9,491 violations::

    [INFO GRT-0012] Found 203 antenna violations.
    [INFO GRT-0015] Inserted 261 diodes.
    [INFO DRT-0199]   Number of violations = 9491.

The route of that round then fell to 350 violations after its fourth pass,
stalled near 150 for the next four, and read 98 after its twelfth, at
11:57 UTC. Its last report (``5_route_drc.rpt-10.rpt``, after the tenth
pass, 112 violations) puts 95 of them in the 100 um square at x = 1,300 um,
y = 3,200 um and 17 in the one east of it, at the spine's top, and names
the lanes' shot counts (``g_lane[*].u_window.shots``) in 126 of its net
references, the hot spot of trial 8's last passes (section The lanes'
counts at the merge). The stage was stopped there, after 2 h 52 min
(``exit 143`` in the stage times), to end the session's runs; no routed
database was written, so a next run starts the stage again from the
clock tree database. Trial 8's first antenna round needed 22 passes, and
two more rounds followed it.

Stage times of attempts 1 and 2 include other runs on the machine (lane
runs and partition stages); trial 8 ran alone. The clock tree of attempt 2
is within every limit (``make top-clock-report`` on ``4_cts.odb``,
placement parasitics): clk_core latest 3.296 ns and skew 0.348 ns
block-wide, the clk_cfg registers at 3.080 to 3.095 ns, clk_tdc 1.830 ns
and 0.037 ns, clk_out 1.006 ns and 0.152 ns (trial 8: 3.295, 0.293, 3.045
to 3.055, 1.826 and 0.041, 1.038 and 0.149 ns).

.. image:: img/mazaruni_rte_urgent_place.png

The picture (``flow/mazaruni_rte/picture.tcl`` on attempt 2's
``3_place.odb``) shows the lane fences (green) along the north edge, the
lane select fence (dark blue) across the die's width below them, the
register file (purple) at its west end, the spine's repair and feedthrough
buffers (grey) and registers (red), and the stream logic (orange) between
the output FIFO SRAMs (beige).

In every stage of attempt 2 the worst paths end at the crossbar's bank
registers (``bank_ready``, ``ev_data``) and the lanes' bank queues, as in
trial 8, and they run along the lane select fence, which spans the die
from x = 150 um to 2,500 um in a band about 330 um high. The worst placed
path, from ``u_crossbar.marker[0]`` to ``bank_ready[2]``, runs along that
band four times: its gates lie at x = 2,497, 686, 1,710, 166 and again
1,725 um, and the buffers on its wires and the wires themselves take about
3 ns of its 9 ns (``report_checks`` on ``3_place.odb`` with the flow's slow
wire RC, in a session of its own). The urgent flags add one
selection level to each bank's grant, on the loop from ``bank_ready``
through the grant and the credit count back to ``bank_ready``, and the
placement cannot shorten a loop that the fence's shape stretches. A grant
that tests only registered masks, ``prefer = (urgent & pointer mask) if
any, else urgent if any, else pointer mask``, keeps the grant as deep as
before the urgent flags. A copy of the RTL with it (lane runs of 10^7 words,
shot ends every 341 cycles) lost no word at 0.75 with seeds 1 to 600, nor
at 0.80 with seeds 5, 6, 25, 37 and 39 without shot ends, and lost words in
1 of 16 runs at 0.88 and at 0.90 and in 10 of 16 at 0.92 (committed RTL: 0
of 40 at 0.88, 1 of 40 at 0.90). Seeds 308 to 600 ran after CI, in a
second batch. The copy was not synthesized or placed, and is not in the
design.

