# Mazaruni-RTE

Mazaruni-RTE is the multi-echo range tracking engine of a SPAD flash-lidar
sensor. It tracks up to two echoes in each of the 2,048 macro-pixels of the
array from eight TDC lanes, counts hits against each pixel's echo gates in
eight counter banks, steers the gates in one loop filter per quadrant and
streams 64-bit track results on the link clock. It is built in IHP SG13G2 at
120 MHz as one top level, `mazaruni_rte`, holding four copies of the hardened
partition `rte_quadrant`, with 18 SRAMs.

![mazaruni_rte of release 1.1 with held grants after detailed routing, cells coloured by fence](runs/img/mazaruni_rte_held_grant_route.png)

The picture shows the top of release 1.1 with held grants after detailed
routing, before filler cells (`runs/top_held_grant.rst`, build of
2026-12-28): the four quadrant outlines (light blue), the lane FIFOs with
their read multiplexers under their pins along the north edge (green), the
lane select logic with the bank queues, allocator and crossbar below them
(dark blue), the register file (purple), the spine with its registers (red)
and repair and feedthrough buffers (grey), and the output FIFO SRAMs
(beige) with the stream logic (orange) in the south band.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the notes for the sensor's integration team are in
`doc/integration.rst`, and the reviews of the plan, the layout and release
1.1 are in `doc/design_review.rst`.

## Status

Release 1.0 (commit dd315f6) is signed off at both
levels, with lanes that wait for `tdc_ready` (record
`runs/release_rebuild.rst`). It stays buildable from its commit, and it is
the last top whose layout finished and signed off.

Release 1.1 lets lanes that never wait run at the sustained rate with no
lost word. It is not signed off yet:

* Done: the lane structure, chosen with the throughput model and measured
  on the RTL (`runs/lane_structure.rst`, sections Urgent lanes and Held
  grant). Each lane has per-bank queues of two hits behind a 32-word lane
  FIFO. Each bank has one arbiter that grants lanes whose FIFO holds 16
  words or more first and holds its grant in a register for one cycle; the
  lane pops and the crossbar loads its bank register in the next cycle.
  Each lane window registers the shot count, error flag and drop flag of
  the trailer slot that the merge reads, and its done flag. The testbench
  with lanes that never wait (`runs/valid_only_bench.rst`) and the
  self-contained hand-off SDC writer and its check are done too.
* Check bars restored (`runs/check_bars.rst`): the saturate part of the
  testbench holds a saturated bank to one event per core cycle while no pass
  runs and to 8 of 9 while a pass can run; flat timing fails on an
  unconstrained endpoint that its allowance does not name (the allowance
  names the four stop-request synchronizers and, in shift, the four
  quadrant stages' `reset_seen_n`, all held by `set_max_delay`); the strict
  antenna check fails above 200; sign-off's unread-input allowance names
  only `s_axi_wdata[31:8]` and `s_axi_wstrb[3:1]`.
* The partition, rebuilt from the committed flow on 2026-12-28: SIGNOFF
  PASS with 30 checks (`make signoff-quad`) and `signoff run --release`
  PASS with 30 checks (`runs/top_held_grant.rst`, section Partition).
* In progress: the top's layout with held grants (`runs/top_held_grant.rst`),
  from synthesis with the committed flow (RTL of commit f0e53e6, 12
  threads). It placed at -0.06 ns, read -0.23 ns after the tree and its
  repair, and routed globally with no overflow at -0.054 ns with 2 endpoints
  below 0 after repair. Its detailed route came to no violation in 8 passes
  and three antenna rounds (387, 21 and 8 diodes).
  Before any ECO round, sign-off read -1.337 ns of setup at the slow
  corner with 550 endpoints below 0 (-177.7 ns in all), and +0.046 ns of
  hold at the fast corner; trial 8 read -1.652 ns with 1,357 endpoints
  there. The worst paths have weak drivers on long wires, which the first
  ECO round buffers and upsizes.
  The first ECO round (`make top-eco1`) left -0.237 ns with 47 endpoints
  below 0 (-3.99 ns in all) and +0.046 ns of hold at sign-off, and the
  second, which gave 59 registers a later clock, -0.112 ns with 9
  endpoints (-0.327 ns in all) and +0.045 ns of hold; sign-off's
  `electrical` check there fails capacitance on two pins (308.2 and 305.7
  fF against 300). No later round had finished at this commit.
* Earlier layouts of release 1.1 that did not finish (`runs/top_release11.rst`):
  the layout with urgent lanes (RTL of commit 64972ce) placed at -0.75 ns,
  read -0.735 ns at global route, and its detailed route stalled in the
  first antenna round with 98 violations at the spine's top, on the lanes'
  shot-count nets; trial 8 (before urgent lanes) routed, read -1.652 ns at
  sign-off before any ECO round, and its first ECO round left it at -2.574
  ns, because nets that it routed again detoured around the spine's top.
* The ECO, antenna and last rounds of the top (`make top-eco1` to `make
  top-skew`, with `flow/rte_quadrant/eco.tcl`, `eco_late_clock.tcl`,
  `eco_antenna.tcl` and `flow/mazaruni_rte/eco_*.tcl`) run from this
  commit. They are part of the build, not of CI. The last
  round's pad of about 0.55 ns on the `clk_cfg` divider's clock gate is
  still needed: on this base route the clk_cfg registers are clocked at
  2.326 ns and the block-wide skew of clk_core is 0.954 ns against 0.8 ns.
  No ECO script or patch has become unneeded with this layout.
* Not run for release 1.1: the top's rounds after the second timing round
  to their end (the third and fourth late-clock rounds, the antenna round
  and the last round), the top's full sign-off and `--release` on its last round, and on
  its final databases the restart run on the final netlists with lanes
  that never wait, scan shift through every chain, flat timing, clock
  figures, reset timing, strict antenna and `make handoff`; the renewal of
  the top's rows in `runs/signoff.csv`; the clean-checkout `make signoff`.

`signoff/pending` holds one row of the project's own, `strict-antenna`, whose
reason starts with 'tool:': sign-off's antenna check, like the kit's deck,
counts a driver's drain as protection also where only a higher metal joins
it, so it cannot see such nets. It was tried again with signoff 1.6d on
2026-12-28 on the GDS of the base route of the top with held grants, before
its ECO and antenna rounds: sign-off fails 2 nets there (ratios 1054.58 and
555.18), while the strict check finds 15 places over 200, among them one at
233.3 that sign-off passes (`runs/top_held_grant.rst`). The strict antenna
check (`scripts/strict_antenna.sh`, `make strict-antenna`) stands in for it
and fails on any place over the kit's ratio of 200. The partition's final
GDS of 2026-12-28 has none, and sign-off's own check passes it. Release
1.0's top had two (200.5 and 200.2), which that bar fails. The top of
release 1.1 has no final GDS yet. Every figure below names its run; a figure of
release 1.0 says so.

| target | limit | measured | run |
|---|---|---|---|
| throughput, lanes that never wait | at least 5.0 events per core cycle, no word dropped, no wait cycle | 5.208, 0 dropped, 0 wait cycles (p = 0.78); release 1.0 dropped 1,908 of 116,566 | bench `workload`, `runs/valid_only_bench.rst` |
| lanes that never wait, 10^7 Bernoulli lane words a run | no loss at 0.75 word per `clk_tdc` cycle | held grant (RTL of commit f0e53e6): 0 lost in 600 runs at 0.75 (shot ends every 341 cycles), 160 at 0.80, 80 at 0.82, 40 at 0.85; first loss at 0.88 (1 word in 1 of 40 runs), 5 of 40 runs at 0.90; grant in the same cycle (commit 64972ce): first loss at 0.90; before urgent lanes 3 of 600 runs lost 8 words at 0.75; release 1.0: 80,255 at 0.75 | `make lane-rate`, `runs/lane_structure.rst`, sections Held grant and Urgent lanes |
| per-bank rate, two saturated banks | one event per core cycle while no pass runs; 9 of 10 cycles under full load while a pass runs, checked against the lower bound of 8 of 9 | 1.000 in each bank; 0.906 and 0.910 | bench `backpressure` part `saturate`, top sign-off bench of 2026-12-26, `runs/check_bars.rst` |
| event latency, lane to counter write | at most 16 core cycles | 14.19 (northern banks 12.2 to 13.2, southern 13.2 to 14.2), RTL of commit f0e53e6 | `make latency` |
| restart, own cycles | at most 8 | 7 (RTL bench, lanes that never wait) | bench `stops`, `restart` |
| restart run on the final netlists | no lost or duplicated event, 8 cycles | release 1.0: 0 lost, 0 duplicated, at most 7 cycles; not run for release 1.1 | `make restart-netlist`, `runs/restart.rst` |
| recovery and removal on every reset | 0 | release 1.0: worst recovery +0.804 ns, removal +0.299 ns; not run for release 1.1 | `make reset-timing`, `runs/restart.rst` |
| die area, quadrant and top | 1,884,000 and 12,505,000 um2 | 1,883,790 and 12,505,000 um2 (outline unchanged) | sign-off `goals` |
| quadrant cells, synthesized | at most 51,000 (34,000 planned) | 28,680 (26,257 logic) | `runs/quad_signoff.rst` |
| top cells, synthesized, buffers and ties aside | at most 105,000 (70,000 set in the limits) | 69,277 (14,944 flops); urgent lanes 68,230; before urgent lanes 67,344 | top synthesis of 2026-12-28, `runs/top_held_grant.rst` |
| quadrant sign-off | SIGNOFF PASS | PASS, 30 checks, and `--release` PASS, 30 checks; setup +0.080 ns, hold +0.052 ns (fast) | `make signoff-quad` and `signoff run --release`, build of 2026-12-28, `runs/top_held_grant.rst` |
| strict antenna, cumulative ratio | at most 200 on each level's final GDS | partition 0 places over 200; top with held grants, base route before its antenna round: 15 places, worst 1055.2, 558.0, 233.3; release 1.0's top 200.5 and 200.2 | `scripts/strict_antenna.sh` on each GDS, build of 2026-12-28, `runs/top_held_grant.rst` |
| flat timing, unconstrained endpoints | none outside the allowance | 4 in func and 8 in shift, all in the allowance (synthesized top, 2026-12-26); base route of 2026-12-26: 4 in func and 8 in shift at both corners, all in the allowance | `make flat-timing`, `runs/check_bars.rst` |
| top setup at placement, before any ECO round | -0.42 ns or better | met: -0.06 ns (held grants); layout with urgent lanes -0.75 ns; before urgent lanes -0.10 ns (trial 8) | `runs/top_held_grant.rst`, `runs/top_release11.rst` |
| top global route overflow | 0 | 0 (held grants; -0.054 ns after repair, 2 endpoints below 0); layout with urgent lanes 0 (-0.735 ns, 20 endpoints); trial 8 0 (-0.069 ns) | `runs/top_held_grant.rst`, `runs/top_release11.rst` |
| top base route, sign-off timing before any ECO round | none (release 1.0: -1.197 ns) | held grants: setup -1.337 ns at the slow corner, 550 of 30,563 endpoints, -177.7 ns in all; hold +0.046 ns (fast); after the first ECO round -0.237 ns, 47 endpoints, after the second -0.112 ns, 9 endpoints; trial 8, before urgent lanes: -1.652 ns, 1,357 endpoints | `signoff run -D variant=base --only parasitics,slack,clocks`, build of 2026-12-28, `runs/top_held_grant.rst`; `runs/top_release11.rst` |
| top setup and hold, sign-off | 0 | release 1.0: +0.003 ns, +0.023 ns; not run for release 1.1 | `runs/release_rebuild.rst` |
| quadrant IR drop per rail | 2.0% | VDD 0.115%, VSS 0.151% | partition sign-off |
| top IR drop per rail | 1.0% | release 1.0: VDD 0.272%, VSS 0.200% | `runs/release_rebuild.rst` |
| clock figures, top | 5.1 ns latest, 0.8 ns skew; clk_tdc and clk_out 2.7 ns, 0.5 ns | release 1.0: 3.418 ns, 0.675 ns; 1.350/0.171 ns, 0.977/0.125 ns; held grants, base route before the last round's clk_cfg pad: 3.279 ns, 0.954 ns (missed, clk_cfg registers at 2.326 ns); 1.747/0.101 ns, 0.952/0.089 ns | `make clock-figures`, `runs/release_rebuild.rst`; the base route by `scripts/top_clock_report.tcl`, `runs/top_held_grant.rst` |
| power at the workload, typical corner | none | quadrant 67.52 mW at the new workload; top release 1.0: 297.64 mW, not run for release 1.1 | partition sign-off with the release 1.1 testbench |
| top scan chains | one clock each, at most 1,000 flops | 17 chains, 100 to 977 flops, 14,944 flops in all | top placement with held grants, build of 2026-12-28 (`scan_chains.txt` of the flow's reports) |
| four-state reset | no control output unknown | pass | `make four-state` |
| coverage, lines and branches | 90% | top 99.52%, 98.17%; quadrant 98.90%, 96.51% | top: `signoff run --only coverage,mutants` on the RTL of commit f0e53e6; quadrant: `make signoff-quad` of 2026-12-28; `runs/top_held_grant.rst` |
| mutants, top and quadrant | 26 of 30, 14 of 20 | top 28 of 30 (control 100%), quadrant 27 of 30 (19 of 20) | the same runs, `runs/top_held_grant.rst` |

## Release 1.1

Release 1.1 is not yet declared. Its closed and open items:

* Closed: lanes that never wait lose no word at 5 events per core cycle in
  the workload and over 10^7 lane words on the RTL, in each of 600 runs
  with shot ends (`runs/lane_structure.rst`, Held grant); `tdc_ready` is a
  status the sensor need not honour; the bounds of a barrier hold (33
  words, 393 ns) and a `clk_out` stop (7,313 ns) are restated for the new
  buffering; the hand-off SDC stands alone (`make handoff-sdc`); the top
  places inside its target (-0.06 ns against -0.42 ns) and routes to no
  violation with no stalled pass.
* CI (`.ci/run` in a fresh clone with an empty HOME) passed on commit
  c5813bf on 2026-12-28 (started 07:41 UTC), the RTL and flow laid out
  here, with `make lane-rate`'s five runs losing no word. The commits after
  it change documents, run records and the sign-off record only.
* Open, most important first:
  * The top's ECO rounds from the first timing round on, its antenna and
    last rounds, its sign-off and `signoff run --release`, and the project's
    checks on the final databases: the restart run on the final netlists
    with lanes that never wait, scan shift through every chain, flat
    timing, clock figures, reset timing, strict antenna and `make handoff`
    (see Status). Until they pass, release 1.0 (commit dd315f6) is the last
    top whose layout finished and signed off, and it loses words at 0.75.
  * The top's rows in `runs/signoff.csv`, other than the bench figures, are
    still those of the build before release 1.0's rebuild (setup +0.020 ns
    where its released database read +0.003 ns); they are renewed by the
    top's full sign-off run.
  * The base route misses setup by 1.337 ns at sign-off while the flow's
    own estimate at global route was -0.054 ns: the flow's repair does not
    see the load that the extraction gives long nets with weak drivers. The
    ECO rounds mend this after routing; no change to the flow's repair that
    would mend it before routing was tried.
  * The held grant raises the words dropped in the bench's overload part
    from 1,114 to 1,407; lanes that never wait lose none at 0.75, and loss
    now begins at 0.88 word per `clk_tdc` cycle, against 0.90 with the grant
    in the same cycle.
  * The lanes may end a sub-frame up to 1,500 `clk_tdc` cycles apart
    (model and RTL, 8 x 10^7 lane words at 0.75, seeds 1 to 3;
    `runs/lane_structure.rst`, Spread of sub-frame ends). That bound was
    run with uniform pixels only, and before the held grant;
    passes paced by the stream, which leave less time, and offsets that
    change between sub-frames were not run.
  * The output FIFO SRAMs count with 0.78 uW each in the top's power; why
    was not traced.
  * An ECO round of upsizing alone stopped with signal 11 in the global
    router's callback at its first move (release 1.0); the cause was not
    found.

## Using the repository

The tools are those of the machine's EDA image: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is the
project's sign-off and is not part of this repository. Only SIGNOFF PASS from
`signoff` counts as signed off. Python 3 with pytest runs the reference
model's tests and the tests of the stage script.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model and stage tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the four-state, latency and lane-rate scripts, the partition through detailed placement with its `signoff run --early`, the top's `signoff run --early` on its synthesized netlist against early views of the placed partition, and the floorplan check |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make quad-place`, `make quad-route`, `make quad-final` | partition flow by stage (`synth`, `floorplan`, `place`, `cts`, `route`, `final`) |
| `make quad-eco`, `make quad-antenna` | the timing ECO round on sign-off's extraction of the routed partition, then the antenna round (`flow/rte_quadrant/eco_antenna.tcl`) |
| `make quad-views`, `make quad-views-flow` | the hand-off abstract (with antenna values) and Liberty per corner and mode from sign-off's extraction of the final partition; the views on the flow's SPEF that the top's placement, routing and first ECO round read |
| `make top-place`, `make top-cts`, `make top-final` | top flow by stage, on the partition's flow views |
| `make top-eco` | the top's four timing rounds, its antenna round and its last round (clk_cfg tap, upsizing), each from sign-off's extraction of the database before it |
| `make top-views` | the top's abstract LEF and Liberty per corner from its sign-off extraction |
| `make signoff` | both levels to GDS, a full `signoff run` of each, then the top's views, scan shift, flat timing, clock figures, reset timing and the restart run |
| `make four-state`, `make latency`, `make lane-rate`, `make check-floorplan`, `make check-top-floorplan`, `make top-clock-report` | the project's own checks on the design and the floorplans; `make lane-rate` runs the RTL with lanes that never wait over 10^7 lane words a run, at 0.75 and 0.80 word per `clk_tdc` cycle and at 0.75 with shot ends every 341 cycles at seeds 253, 447 and 546, and fails on any dropped word |
| `make scan-shift`, `make flat-timing`, `make clock-figures`, `make reset-timing`, `make restart-netlist` | the project's own checks on the final databases and both levels' sign-off runs; flat timing fails on an unconstrained endpoint that its allowance (`scripts/flat_timing.tcl`) does not name with a reason and a path-delay bound |
| `make late-clock-select` | the late-clock rule on the final database's extraction, a report |
| `make handoff-sdc` | each level's func and shift SDC written out from the final database with every reference pin per corner, and the check that it times the database as the block's own SDC does |
| `make handoff` | the hand-off folder `build/handoff` with its manifest |
| `make strict-antenna`, `scripts/strict_antenna.sh GDS TOP DIR` | the kit's antenna deck with explicit diodes as the only protection, layer by layer, on a whole GDS (about 40 minutes at the top). Sign-off's antenna check and the kit's deck count a driver's drain joined only through a higher metal as protection, so this script stands in for that blind spot. It fails on any place over the kit's limit of 200 |
| `scripts/stage_times.py --out FILE` | each flow stage's wall-clock time and thread count (`runs/stage_times.csv`) |

Results go to `build/`, which is not part of the repository.

### Stage stamps

Each flow stage of both levels runs through `scripts/stage.py`, which skips
the stage when the content of everything it reads is unchanged, whatever the
files' dates. The key of a stage is a SHA-256 over its name, its command, its
thread count and the content of its inputs: the level's hooks and
constraints, the RTL for synthesis, the flow's scripts and platform, the
SRAM views and the results that the stage reads. A SPEF's date line is left
out. A `build/` folder restored under a fresh checkout therefore resumes at
the first stage whose inputs differ. The flows run at fixed thread counts (8 for
the partition, 4 for its antenna round and 12 for the top), since the
router's result depends on them.

The stamps are kept in `build/stamps/`, with one key file and one record of
input and output hashes per stage. A stage runs again when its key differs,
its stamp is missing or an output no longer has the recorded content, and
the script prints which input changed. A failed or stopped stage leaves no
stamp. Every run appends its stage, thread count, wall-clock seconds and
status to `build/stamps/times.csv`. `make STAGE_MODE=adopt TARGET` takes
results built before the stamps over without running them, and is meant
only for results known to come from the current inputs.

### Hand-off views

By level, under `build/` (DESIGN is `rte_quadrant` or `mazaruni_rte`,
VARIANT `antenna` for the partition and `skew` for the top); `make handoff`
collects them with a manifest of sources, hashes, sign-off verdicts and
commit:

| view | where |
|---|---|
| GDS, netlist with scan, flow SPEF | `DESIGN/results/ihp-sg13g2/DESIGN/VARIANT/6_final.{gds,v,spef}` |
| sign-off SPEF per corner | `signoff/DESIGN/parasitics/*.spef` |
| LEF abstract, Liberty slow, typical and fast | `DESIGN/views/DESIGN.lef`, `DESIGN/views/DESIGN_{slow,typ,fast}.lib` |
| Liberty in shift (partition) | `rte_quadrant/views/rte_quadrant_shift_{slow,typ,fast}.lib` |
| SDC, func and shift, standing alone | `handoff-sdc/DESIGN.{func,shift}.sdc`, written by `make handoff-sdc` from `constraints/DESIGN.{func,shift}.sdc` |

The partition's views are timed on sign-off's extraction of each corner,
from the mode's SDC without the driving cell and with the test inputs at
their case values. The top's sign-off reads the func views for both modes,
since a `[[macro]]` takes one Liberty per corner; they differ from the shift
views only in `rst_n`'s setup arc, which flat timing covers. The abstract
carries, per pin, the partial metal and cut area per layer and the gate and
diffusion area of the partition's own layout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | reference model, case generator, throughput model |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `tests/stage/` | tests of the stage script |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks by level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/` | the project's own checks, the stage script, view, hand-off and pin-map writers |
| `runs/` | run table and run records |
| `doc/` | specification, interface manual, integration notes, design review |
