# Mazaruni-RTE

Mazaruni-RTE is the multi-echo range tracking engine of a SPAD flash-lidar
sensor. It tracks up to two echoes in each of the 2,048 macro-pixels of the
array from eight TDC lanes, counts hits against each pixel's echo gates in
eight counter banks, steers the gates in one loop filter per quadrant and
streams 64-bit track results on the link clock. It is built in IHP SG13G2 at
120 MHz as one top level, `mazaruni_rte`, holding four copies of the hardened
partition `rte_quadrant`, with 18 SRAMs.

![routed mazaruni_rte, final round of the release rebuild](runs/img/mazaruni_rte_routed_release.png)
![routed rte_quadrant](runs/img/rte_quadrant_routed.png)

The top picture shows the four quadrant abstracts, the north band with the
lanes, the spine between the quadrants and the south band with the output
FIFO SRAMs and the stream logic.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the notes for the sensor's integration team are in
`doc/integration.rst`, and the review of the plan and of the layout is
`doc/design_review.rst`.

## Status

Both levels are signed off on databases that a clean checkout built from
an empty `build/` through `make signoff` on 2026-12-24 and 25 (record
`runs/release_rebuild.rst`):

* The partition, after its timing ECO round and an antenna round (variant
  `antenna`): SIGNOFF PASS, 30 checks, setup +0.080 ns, hold +0.052 ns;
  every recorded figure equal to those of the earlier build.
* The top, after four timing rounds (rounds 2 to 4 choose their
  late-clocked registers by rule), an antenna round and a last round that
  delays the clk_cfg tap and upsizes (variant `skew`): SIGNOFF PASS, 31
  checks, setup +0.003 ns, hold +0.023 ns.
* `signoff run --release` passes at both levels on these databases.

`signoff/pending` holds one row of the project's own, `strict-antenna`, whose
reason starts with 'tool:': sign-off's antenna check, like the kit's deck,
counts a driver's drain as protection also where only a higher metal joins
it, so it cannot see such nets. The strict antenna check
(`scripts/strict_antenna.sh`, `make strict-antenna`) stands in for it. It
finds no place over a ratio of 200 in the partition and two at the top
(200.5 and 200.2), under the bar of 220 that stands for it. Every figure
below names its run.

RTL freeze: the RTL is frozen at commit 4f42b80, the RTL of every layout run
since run 15. After the freeze an RTL change needs a reason from a report, a
review or a failing test. The outline that 53% quadrant utilization gives:
quadrant 1,357.92 x 1,387.26 um (1.884 mm2), die 3,196.32 x 3,912.30 um
(12.50 mm2); both meet the die-area goals of the limits.

| target | limit | measured | run |
|---|---|---|---|
| throughput, events per core cycle | at least 5.0 | 5.386 | bench `workload`, sign-off bench figure, commit 4f42b80 |
| event latency, lane to counter write | at most 16 core cycles | 12.20 | `make latency`, `runs/latency_and_restart.rst` |
| restart, own cycles | at most 8 | 7 (RTL bench and the final netlists) | bench `stops`, sign-off bench figure; `make restart-netlist`, `runs/restart.rst` |
| restart run on the final netlists, six domains stopped and each reset alone | no lost or duplicated event, 8 cycles | 0 lost, 0 duplicated, model match, at most 7 cycles | `make restart-netlist` on the final netlists of the clean rebuild, `runs/restart.rst` |
| recovery and removal on every reset | 0 | worst recovery +0.804 ns (slow), worst removal +0.299 ns (fast), 80 rows at three levels | `make reset-timing` in the clean rebuild, `runs/restart.rst` |
| die area, quadrant and top | 1,884,000 and 12,505,000 um2 | 1,883,790 and 12,505,000 um2 | sign-off `goals`, final runs |
| quadrant cells, synthesized | at most 51,000 (34,000 planned) | 28,680 (26,257 logic) | `runs/quad_signoff.rst` |
| top cells, synthesized, buffers and ties aside | at most 33,000 (22,000 planned) | 32,635 | sign-off `size`, run 10 in `runs/top_backend.rst` |
| quadrant utilization | 53% at the floorplan | 53.2% at the floorplan, 58.6% routed | `runs/quad_signoff.rst` |
| quadrant setup and hold, sign-off | 0 | +0.080 ns, +0.052 ns (fast) | partition antenna round, sign-off in the clean rebuild (equal to the recorded run of 2026-12-24) |
| quadrant clock insertion, skew | 2.5 ns, 0.6 ns | 2.111 ns, 0.307 ns (sign-off slow extraction, OCV) | `make clock-figures`, `runs/clock_and_ir.rst` |
| quadrant IR drop per rail | 2.0% | VDD 0.115%, VSS 0.151% | partition antenna round, recorded sign-off; VSS 0.151% again in the clean rebuild |
| quadrant DRC, LVS, antenna | no marker | pass; strict antenna check 0 places over 200 (233.3 before the antenna round) | sign-off and `make strict-antenna` in the clean rebuild, `runs/release_rebuild.rst` |
| top DRC, LVS | no marker | pass; LVS with the quadrants and FIFO macros as black boxes | final round, sign-off in the clean rebuild |
| top antenna | no marker | sign-off antenna pass, quadrant inputs judged through the abstract's antenna values; strict check 2 places, 200.5 and 200.2 (241.7 before the antenna round) | final round, `make strict-antenna` in the clean rebuild, `runs/release_rebuild.rst` |
| top setup and hold, sign-off | 0 | +0.003 ns, +0.023 ns (fast) | final round of the clean rebuild, `runs/release_rebuild.rst` |
| flat timing, func and shift | 0 | func slow: setup +0.003 ns, hold +0.132 ns; func fast: setup +2.496 ns, hold +0.023 ns; shift slow +14.407/+0.132 ns; shift fast +17.626/+0.023 ns | `make flat-timing` in the clean rebuild, `runs/release_rebuild.rst` |
| top clk_core to quadrant pins | at most 2.2 ns | 1.311 ns north, 1.279 ns south | `make clock-figures`, `runs/clock_and_ir.rst` |
| top clk_core latest arrival, skew | 5.1 ns, 0.8 ns | 3.418 ns at the partition's flops and macros; 0.675 ns block-wide with the clk_cfg registers (2.749 to 2.760 ns) and the 223 late-clocked registers (4 of them two buffers later); quadrant skew 0.307 ns | `make clock-figures` in the clean rebuild (flat, sign-off slow extraction, OCV), `runs/release_rebuild.rst` |
| clk_tdc, clk_out insertion and skew | 2.7 ns, 0.5 ns | 1.350/0.171 ns, 0.977/0.125 ns | `make clock-figures` in the clean rebuild, `runs/release_rebuild.rst` |
| top IR drop per rail | 1.0% | VDD 0.272% (3.26 mV), VSS 0.200% (2.40 mV) | final round, sign-off in the clean rebuild |
| power at the workload, typical corner | none | quadrant 59.96 mW; top 297.64 mW with the four quadrants | sign-off in the clean rebuild |
| top global route overflow | 0 | 0 after 6 extra iterations | top route of the clean rebuild, `runs/release_rebuild.rst` |
| top detailed routing | no violation | 0 router violations; sign-off routing pass | final round, sign-off in the clean rebuild |
| scan shift through every chain | pass | quadrant netlist pass (8 x 619); the top's final netlist with the quadrant netlist in each quadrant pass (42 chains) | `make scan-shift` in the clean rebuild |
| top scan chains | one clock each, at most 1,000 flops | 10 chains, 407 to 774 flops | `make check-top-floorplan`, run 15 |
| four-state reset | no control output unknown | pass | `make four-state` |
| coverage, lines and branches | 90% | quadrant 98.5%, 95.6%; coverage PASS at the top | `runs/quad_signoff.rst`, final runs |
| mutants, top and quadrant | 26 of 30, 14 of 20 | pass at both levels, 4 survivors at the top listed | `make bench`, `runs/bench_bring_up.rst` |

## Release 1.0

Release 1.0 is commit dd315f6; the commit after it only names it here. Its
make targets, scripts and configuration are those of commit f049436 and the
script fix of 3b6f85f; the rest of what it adds over them is records and
documents. CI (`.ci/run` in a fresh clone with an empty HOME) passed on
4a21214, whose tests and build files are those of dd315f6, on 2026-12-25
(03:37 to 03:52).

* Rebuilt: a fresh checkout of f049436 with an empty `build/` ran `make -j3
  signoff NUM_CORES=6` to the end (2026-12-24 21:53 to 2026-12-25 03:40),
  every stage run and none adopted. The partition's sign-off figures equal
  those recorded in `runs/signoff.csv`; the top's lie within its 2% and are
  the figures of the table above (`runs/release_rebuild.rst`).
* Release bars: `signoff run --release` on the rebuilt databases, each with
  its own `--out`: partition SIGNOFF PASS, 30 checks; top SIGNOFF PASS, 31
  checks, `record` within 2% of `runs/signoff.csv`.
* Hand-off: `make handoff` writes `build/handoff` with its manifest
  (section Hand-off views).
* Closed: timing, DRC, LVS, antenna, IR drop, clock figures, flat timing in
  both modes at both corners, recovery and removal on every reset, the
  restart run on the final netlists, scan shift through every chain, the
  die-area goals.
* Open: the items below, and the `strict-antenna` row of
  `signoff/pending` (reason 'tool:'), which stays because sign-off still
  cannot see such nets; the strict check stands in and passes at 220.

Open work, most important first:

* Setup at the top has 3 ps of margin and hold 23 ps at sign-off (clean
  rebuild; 20 ps with the earlier name lists). The base route read -1.197
  ns; the allocation loop from `u_crossbar.hit_block` to
  `bank_ready` and the grant counts, about 57 cells, is placed across 1.5 mm
  of the lane select area, because placement runs without timing weights
  (timing-driven placement stopped with RSZ-2008 in two tries, cause not
  found). A new route of the top would start from there again; the loop
  was not bounded to a region in this release.
* The late-clock rounds 2 to 4 choose their registers by a rule on the
  sign-off figures of the round before (`scripts/late_clock_select.py`): a
  register that misses setup and keeps 0.10 ns of hold moves one buffer
  later, together with the endpoints of the paths that it launches below
  0.20 ns. The rule has no figure for the antenna and last rounds, which
  change the database after it; a register that they push below 0 would
  need another round.
* Lanes that never wait for `tdc_ready` lose words from 0.67 word per
  `clk_tdc` cycle (about 4.4 events per core cycle) with no barrier hold and
  no clock stopped; the 5.386 events per cycle of the workload rely on the
  lanes honouring `tdc_ready`. The barrier may hold a lane for at most 78 ns
  and `clk_out` may stop for at most 6,998 ns in the worst case without
  loss (specification, Lane buffering). The requirements give no bound for
  either.
* The output FIFO SRAMs count with 0.78 uW each in the top's power; why was
  not traced.
* An ECO round of upsizing alone stopped with signal 11 in the global
  router's callback at its first move. Each committed round changes the
  database first, by a late clock or by diodes, and a late-clock round with
  no register to move passes its database on instead. The cause was not
  found.
* The top's synthesized size is 32,635 cells against the ceiling of 33,000.
* A clean checkout has rebuilt the partition through `make signoff` with
  the stage stamps (`runs/release_rebuild.rst`); the top's rebuild was
  still running at this commit.

## Using the repository

The tools are those of the machine's EDA image: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is the
project's sign-off and is not part of this repository. Only SIGNOFF PASS from
`signoff` counts as signed off. Python 3 with pytest runs the reference
model's tests and the tests of the stage script.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model and stage tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the four-state and latency scripts, the partition through detailed placement with its `signoff run --early`, the top's `signoff run --early` on its synthesized netlist against early views of the placed partition, and the floorplan check |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make quad-place`, `make quad-route`, `make quad-final` | partition flow by stage (`synth`, `floorplan`, `place`, `cts`, `route`, `final`) |
| `make quad-eco`, `make quad-antenna` | the timing ECO round on sign-off's extraction of the routed partition, then the antenna round (`flow/rte_quadrant/eco_antenna.tcl`) |
| `make quad-views`, `make quad-views-flow` | the hand-off abstract (with antenna values) and Liberty per corner and mode from sign-off's extraction of the final partition; the views on the flow's SPEF that the top's placement, routing and first ECO round read |
| `make top-place`, `make top-cts`, `make top-final` | top flow by stage, on the partition's flow views |
| `make top-eco` | the top's four timing rounds, its antenna round and its last round (clk_cfg tap, upsizing), each from sign-off's extraction of the database before it |
| `make top-views` | the top's abstract LEF and Liberty per corner from its sign-off extraction |
| `make signoff` | both levels to GDS, a full `signoff run` of each, then the top's views, scan shift, flat timing, clock figures, reset timing and the restart run |
| `make four-state`, `make latency`, `make check-floorplan`, `make check-top-floorplan`, `make top-clock-report` | the project's own checks on the design and the floorplans |
| `make scan-shift`, `make flat-timing`, `make clock-figures`, `make reset-timing`, `make restart-netlist` | the project's own checks on the final databases and both levels' sign-off runs |
| `make late-clock-select` | the late-clock rule on the final database's extraction, a report |
| `make handoff` | the hand-off folder `build/handoff` with its manifest |
| `make strict-antenna`, `scripts/strict_antenna.sh GDS TOP DIR` | the kit's antenna deck with explicit diodes as the only protection, layer by layer, on a whole GDS (about 40 minutes at the top). Sign-off's antenna check and the kit's deck count a driver's drain joined only through a higher metal as protection, so this script stands in for that blind spot; a ratio up to 220 may stand |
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
the first stage whose inputs differ. The flows run at fixed thread counts (8,
and 4 for the partition's antenna round), since the router's result depends
on them.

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
| SDC, func and shift | `constraints/DESIGN.{func,shift}.sdc` in the repository |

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
