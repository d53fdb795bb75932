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

The design is not signed off. The quadrant partition has been routed to GDS
and run through `signoff` once (SIGNOFF FAIL, 21 checks pass, 8 fail); the
top has been placed on the routed quadrant's abstract. Each known miss stands
in `signoff/pending` or below. Figures come from commit 2f9b7f5's
configuration on 2026-12-22; the run records in `runs/` name each run.

| target | limit | measured | run |
|---|---|---|---|
| throughput, events per core cycle | at least 5.0 | 5.494 | bench `workload`, `runs/bench_bring_up.rst` |
| event latency, lane to counter write | at most 16 core cycles | 12.20 | `make latency`, `runs/latency_and_restart.rst` |
| restart, own cycles | at most 8 | 7 | bench `stops`, same record |
| quadrant cells (planned, corrected) | 26,000 (limit 51,000 synthesized) | 26,054 without ABC buffers | `runs/quad_first_synthesis.rst` |
| quadrant utilization | 53% | 53.2% at the floorplan | `runs/quad_place.rst` |
| quadrant placed WNS, slow corner | no worse than -0.42 ns | -0.04 ns | `runs/quad_place.rst` |
| quadrant routed setup, sign-off | 0 | -0.999 ns (14 endpoints) | `runs/quad_backend.rst` |
| quadrant clock insertion, skew | 2.5 ns, 0.6 ns | 2.024 ns, 0.270 ns (flow's extraction) | `runs/quad_backend.rst` |
| quadrant DRC, LVS | no marker | pass, pass | `runs/quad_backend.rst` |
| top placed WNS, slow corner | no worse than -0.42 ns | -6.16 ns (real RTL on the routed quadrant abstract) | `runs/top_place.rst` |
| mutants, top and quadrant | 26 of 30, 14 of 20 | 27/30 and 20/20, 27/30 and 19/20 | `runs/bench_bring_up.rst` |
| four-state reset | no control output unknown | pass | `make four-state` |

Open work, most important first:

* The top's placed timing misses the -0.42 ns target by far (-6.16 ns, worst
  at a stop controller's grant enable); repair drove repeaters across the
  quadrants, and the top synthesizes to 41,861 cells against the locked
  22,000 (`runs/top_place.rst`).
* The top's `signoff run --early` is not in CI: before the partition has
  views, the top's synthesized netlist keeps the quadrant black box with its
  parameters, which OpenSTA cannot read, and CI does not place the top.
* Gate-level simulation fails from one random start on `s_axi_wready` and
  `s_axi_arready` during `rst_n` (cause not traced).
* The quadrant's routed setup and slew misses, two SRAM read pins over
  their capacitance limit, and the parasitics, power and IR checks, stopped
  by diode names that are now fixed but not rerun (`signoff/pending`).
* Not started: the top's clock trunk and trees, its routing and GDS, flat
  timing across the hierarchy, the restart run on the final netlist, the
  IR-drop analysis and the RTL freeze.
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
| `make test` | what CI runs (`.ci/run`): model tests, `signoff run --only lock,design,bench,mutants` at both levels, the four-state and latency scripts, the partition through detailed placement, its `signoff run --early` and the floorplan check |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make quad-place`, `make quad-route`, `make quad-views` | partition flow by stage (`synth`, `floorplan`, `gpl`, `place`, `cts`, `route`, `final`, `views`) |
| `make top-place`, `make top-final` | top flow by stage, on the partition's abstract (`make quad-views` first) |
| `make four-state`, `make latency`, `make check-floorplan` | the project's own checks |
| `make signoff` | both levels to GDS and a full `signoff run` of each |

Results go to `build/`, which is not part of the repository.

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
