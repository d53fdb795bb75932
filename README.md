# Mazaruni-RTE

Mazaruni-RTE is the multi-echo range tracking engine of a SPAD flash-lidar
sensor. It tracks up to two echoes in each of the 2,048 macro-pixels of the
array from eight TDC lanes, counts hits against each pixel's echo gates in
eight counter banks, steers the gates in one loop filter per quadrant and
streams 64-bit track results on the link clock. It is built in IHP SG13G2 at
120 MHz as one top level, `mazaruni_rte`, holding four copies of the hardened
partition `rte_quadrant`, with 18 SRAMs.

![routed rte_quadrant](runs/img/rte_quadrant_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Status

Both levels are signed off. The partition `rte_quadrant` is routed to GDS,
repaired by a scripted ECO on its routed database, and passed by a full
`signoff run` (SIGNOFF PASS, 28 checks). It was rebuilt from committed
files on 2026-12-23 with the same layout figures, and its record in
`runs/signoff.csv` was written again because its power figure follows the
bench's activity, which changed with the top's RTL (`runs/quad_signoff.rst`).
The top has a routable floorplan since commit 4028f4a (440 um spine with
feedthrough buffers, 1,000 um FIFO gap, die 3,196.32 x 3,912.30 um). Run 21
is run 20's database after the tree, routed again with an antenna diode at
each quadrant input, followed by four scripted ECO rounds (`make top-eco`):
upsizing, a buffer after each one-size gate on a long wire of a failing
path, and a later clock for the barrier's registers, then for the
crossbar's and allocator's, then for two grant counts of bank 1. They took
sign-off setup from -1.197 ns to +0.019 ns; hold passes by 30 ps. The
recorded `signoff run` on the fourth round's database: SIGNOFF PASS with 30
checks passing, DRC, LVS, antenna, routing, slack, electrical, clocks, IR,
power, gate-level simulation, crossings and equivalence among them.
Records: `runs/top_run21.rst`, `runs/top_run20.rst`; `signoff/pending` is
empty.

RTL freeze: the RTL is frozen at commit 4f42b80, the RTL of runs 15 to 19
and of the quadrant's sign-off. After the freeze an RTL change needs a
reason from a report, a review or a failing test. The outline that 53%
quadrant utilization gives: quadrant 1,357.92 x 1,387.26 um (1.884 mm2),
die 3,196.32 x 3,912.30 um (12.50 mm2).

| target | limit | measured | run |
|---|---|---|---|
| throughput, events per core cycle | at least 5.0 | 5.386 | bench `workload`, sign-off bench figure, commit 4f42b80 |
| event latency, lane to counter write | at most 16 core cycles | 12.20 | `make latency`, `runs/latency_and_restart.rst` |
| restart, own cycles | at most 8 | 7 | bench `stops`, sign-off bench figure |
| quadrant cells, synthesized | at most 51,000 (34,000 planned) | 28,680 (26,257 logic) | `runs/quad_signoff.rst` |
| top cells, synthesized, buffers and ties aside | at most 33,000 (22,000 planned) | 32,635 | sign-off `size`, run 10 in `runs/top_backend.rst` |
| quadrant utilization | 53% at the floorplan | 53.2% at the floorplan, 58.6% routed | `runs/quad_signoff.rst` |
| quadrant setup and hold, sign-off | 0 | +0.079 ns, +0.056 ns (fast) | `runs/quad_signoff.rst` |
| quadrant clock insertion, skew | 2.5 ns, 0.6 ns | 2.116 ns, 0.307 ns (`scripts/clock_tree_report.tcl`) | `runs/quad_signoff.rst` |
| quadrant IR drop | 2.0% | 0.151% | `runs/quad_signoff.rst` |
| quadrant DRC, LVS, antenna | no marker | pass | `runs/quad_signoff.rst` |
| top DRC, LVS | no marker | DRC and LVS pass, quadrants and FIFO macros as black boxes (run 21, fourth ECO round) | `runs/top_run21.rst` |
| top antenna | no marker | sign-off antenna pass (run 21, fourth ECO round); `scripts/strict_antenna.sh` (explicit diodes only): fails, 7 places at 200.2 to 241.7, four of them gates inside the dual-port SRAM macros (run 21, fourth ECO round; 18 places up to 708 on run 20's) | `runs/top_run21.rst` |
| quadrant coverage, lines and branches | 90% | 98.5%, 95.6% | `runs/quad_signoff.rst` |
| mutants, top and quadrant | 26 of 30, 14 of 20 | pass at both levels, 4 survivors at the top listed | `make bench`, `runs/bench_bring_up.rst` |
| top placed WNS, slow corner | no worse than -0.42 ns | -0.33 ns (run 15); -0.022 ns after global route repair | `runs/top_routed.rst` |
| top clk_core to quadrant pins | at most 2.2 ns | 1.407 ns (tree, placement parasitics) | `make top-clock-report`, run 20 in `runs/top_run20.rst` (run 21 keeps that tree) |
| top clk_core latest arrival, skew | 5.1 ns, 0.8 ns | 3.424 ns, 0.438 ns (tree, placement parasitics); quadrant skew 0.279 ns | `make top-clock-report`, run 20 |
| clk_tdc, clk_out insertion and skew | 2.7 ns, 0.5 ns | 1.343/0.146 ns, 0.976/0.126 ns (tree, placement parasitics) | `make top-clock-report`, run 20 |
| top global route overflow | 0 | 0 (run 21, 6 extra iterations) | `runs/top_run21.rst` |
| top detailed routing | no violation | 0 router violations (run 21, about 55 min); sign-off routing pass | `runs/top_run21.rst` |
| top setup and hold, sign-off | 0 | +0.019 ns, +0.030 ns (run 21 after four ECO rounds, recorded); base database -1.197 ns | `runs/top_run21.rst` |
| top IR drop | 1.0% | ir PASS (run 21, fourth ECO round, fed at the ring) | `runs/top_run21.rst` |
| top restart run on the final netlist | no lost event, 8 cycles | gatesim PASS, 18 items (run 21, fourth ECO round) | `runs/top_run21.rst` |
| top coverage, lines and branches | 90% | coverage PASS (run 21's sign-off run) | `runs/top_run21.rst` |
| scan shift through every chain | pass | quadrant ECO netlist pass (8 x 619); the top netlist of run 21's fourth ECO round with the quadrant netlist in each quadrant pass (42 chains) | `make scan-shift`, `runs/top_run21.rst` |
| flat timing, func and shift | 0 | func slow: setup +0.019 ns, hold +0.187 ns; func fast: setup +2.505 ns, hold +0.030 ns; shift: pass at both corners (run 21, fourth ECO round) | `make flat-timing`, `runs/top_run21.rst` |
| top scan chains | one clock each, at most 1,000 flops | 10 chains, 407 to 774 flops | `make check-top-floorplan`, run 15 |
| four-state reset | no control output unknown | pass | `make four-state` |

Open work, most important first:

* Setup at the top has 19 ps of margin at sign-off (`u_crossbar.hit_block`
  to `u_crossbar.bank_ready[1]`), reached by four ECO rounds on a database
  whose base read -1.197 ns. The allocation loop from the crossbar through
  the allocator is about 57 cells deep and crosses the lane select area;
  the flow places without timing weights, since timing-driven placement
  stopped with RSZ-2008 in two tries. A new route of the top would start
  from there again. The levers are placement that keeps the loop short, or
  a shorter loop in the RTL, which after the freeze needs a report as its
  reason.
* An ECO round of upsizing alone stopped with signal 11 in the global
  router's callback at its first move, twice, when nothing had changed the
  database before it. Each committed round changes it first. The cause was
  not found.
* Hold at the top passes by 30 ps; the ECO rounds time the slow corner
  alone and do not repair hold.
* Inside the partition, repair buffers some inputs for hold, and the
  partition's input diode stays on the buffered net, so the port's own net
  has no diode in the partition. The top's diode at each quadrant input
  covers it in this die; the partition itself is unchanged.
* `scripts/strict_antenna.sh` (explicit diodes only) fails on the top's
  GDS with 7 places at ratios of 200.2 to 241.7 (run 21, fourth ECO round). Four places are input gates inside the
  `RM_IHPSG13_2P_512x32` macros (three in the output FIFO at the top, one
  in the partition, where the check on the partition's GDS alone finds it),
  up to 241.7; the macro's GDS alone passes. Sign-off's antenna check and
  the flow's pass them. Diodes beside those macros' inputs would need the
  pins traced and both levels routed again.
* The top's flow places no antenna diodes beside the gates that the
  quadrants drive. Those nets rely on the flow's antenna repair, which reads
  no antenna values from the quadrant's abstract.
* The top's synthesized size is 32,635 cells against the ceiling of 33,000.
* Lane buffering is sized for the workload. A stopped quadrant reopens its
  gate while work waits, so a stop never holds the lanes, but the barrier
  and a stopped `clk_out` can still fill the lane FIFOs, after which words
  presented while `tdc_ready` is low are dropped and flagged.

## Using the repository

The tools are those of the machine's EDA image: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, the IHP SG13G2 kit
in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's
sign-off and is not part of this repository. Python 3 with pytest runs the
reference model's tests.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the four-state and latency scripts, the partition through detailed placement with its `signoff run --early`, the top's `signoff run --early` on its synthesized netlist against early views of the placed partition, and the floorplan check |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make quad-place`, `make quad-route`, `make quad-final` | partition flow by stage (`synth`, `floorplan`, `gpl`, `place`, `cts`, `route`, `final`) |
| `make quad-eco`, `make quad-views` | sign-off extraction of the routed partition, the ECO round on it, and the partition's abstract and Liberty views per corner |
| `make top-place`, `make top-cts`, `make top-final`, `make top-eco` | top flow by stage, on the partition's views, and the four scripted ECO rounds on the routed top, each from sign-off's extraction of the database before it |
| `make top-views` | the top's abstract LEF and Liberty per corner from the last ECO round, each corner in an openroad run of its own (`scripts/write_views.py`) |
| `make four-state`, `make latency`, `make check-floorplan`, `make check-top-floorplan`, `make top-clock-report`, `make scan-shift`, `make flat-timing` | the project's own checks (flat timing needs both levels' sign-off runs) |
| `scripts/strict_antenna.sh GDS TOP DIR` | the kit's antenna deck with explicit diodes as the only protection, on a whole GDS (about 40 minutes at the top) |
| `make signoff` | both levels to GDS, a full `signoff run` of each, the top's views, scan shift and flat timing |

Results go to `build/`, which is not part of the repository.

Hand-off views, by level (all under `build/`, written by the commands
above; DESIGN is `rte_quadrant` or `mazaruni_rte`, VARIANT `eco` for both):

| view | where |
|---|---|
| GDS, netlist, flow SPEF | `DESIGN/results/ihp-sg13g2/DESIGN/VARIANT/6_final.{gds,v,spef}` |
| sign-off SPEF per corner | `signoff/DESIGN/parasitics/*.spef` |
| LEF abstract, Liberty slow, typical and fast | `DESIGN/views/DESIGN.lef`, `DESIGN/views/DESIGN_{slow,typ,fast}.lib` |
| SDC, func and shift | `constraints/DESIGN.{func,shift}.sdc` in the repository |

The Liberty views are timed on the flow's SPEF with `scan_en` free and
without the board's driving cell. In the third session of 2026-12-24 the
top's view sessions read setup +0.14, +1.68 and +2.44 ns and hold +0.18,
+0.09 and +0.05 ns (slow, typical, fast) on run 21's fourth ECO round.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | reference model, case generator, throughput model |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks by level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/` | the project's own checks |
| `runs/` | run table and run records |
| `doc/` | specification, interface manual, design review |
