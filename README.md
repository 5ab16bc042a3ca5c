# OUESSANT-ACQ

A direct P-code acquisition engine for a low-orbit GNSS receiver, in IHP
SG13G2 at 122.76 MHz. The top level `acq_engine` captures 1,024 averaged
samples from the RF front-end macro, transforms them and a 256-chip P-code
reference, and broadcasts both spectra to four copies of the correlator
partition `acq_corr`. Each partition searches one 20 kHz Doppler bin per round
and reports the two strongest of 512 code lags with the power sum, so one
dwell of two rounds searches eight bins. The top holds seven SRAMs and the RF
macro, each partition three SRAMs.

![Placed top level](runs/acq_engine_placed.png)

The specification is `doc/plan.rst` (plan, floorplan, clocking) and
`doc/interface.rst` (ports, registers, arithmetic, records, resets). The
review findings and the test or run that covers each are in
`doc/design_review.rst`. Run records are in `runs/`.

## Targets and results

Figures from commit `ad168ff` (placement) and `eaf38e9` (testbench), the
runs named beside them. Placement timing uses ideal clocks and placement
parasitics, so it is an estimate until the clock tree and routing stages run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained interval between round starts | at most 8,400 cycles | 8,304 | `signoff --only bench`, `test=workload` |
| Round latency, first word to fourth record | about 7,260 cycles | 7,263 | same |
| Setup at placement, slow corner, partition | WNS no worse than -0.41 ns | +0.655 ns, TNS 0 | `make corr-place`, `runs/README.rst` |
| Setup at placement, slow corner, top | WNS no worse than -0.41 ns | +0.646 ns, TNS 0 | `make top-place` |
| Utilization at placement, partition | 54% | 56.9% | `make corr-check-floorplan` |
| Utilization at placement, top (own cells, SRAMs, macro outside the partition row) | 52% | 55.2% | `make top-check-floorplan` |
| Channels between partitions | at most 30 um | 19.68 um | same |
| Partition size, synthesis | 14,000 cells | 15,387 without buffers | `runs/sizing.rst` |
| Top size, synthesis | 15,000 cells | about 11,600 without buffers | same |
| Core insertion delay, skew | 5.1 ns, 0.8 ns | not measured, no clock tree yet | |
| Static IR drop | 1.0% partition, 2.0% top | not measured | |
| Setup and hold with extracted parasitics, both modes and corners | no negative slack | not measured | |
| DRC, LVS, antennas | clean | not run | |

`DATA_WIDTH` is 14 bits, the width whose synthesis came nearest the size
estimates (`runs/sizing.rst`).

## Status

Closed:
- Specification, reference model and test cases, with the model's self-checks.
- RTL of both levels, full size, and the front-end macro's stub, model, LEF
  and Liberty.
- Self-checking top-level testbench with six runs. `signoff run --only
  lock,design,bench` passes at both levels.
- Constraints for the `func` and `shift` modes at both levels, and
  `signoff run --early` passes on both placed databases.
- Both levels synthesized, floorplanned, gridded, scan-replaced and placed by
  the project's own Tcl stages, with floorplan checks that are seen to fail on a
  bad input.

Open:
- Scan stitching, clock trees, routing, GDS and a full sign-off run at either
  level. No level is signed off.
- The top's own flow check (`make ci-top`) still reports the partitions' scan
  outputs as unconstrained until the partition chains are stitched, the raw
  reset pins of the partitions as unclocked endpoints, and OpenSTA's
  `check_timing` lists the core registers as having several clocks although
  timing reports show only `core_clk` behind the test clock mux. It is not part
  of the landing checks. The partition's flow check is, and passes.
- The partition is 10% above its cell estimate at 14 bits.
- The testbench's alignment search covers the first 32 raw samples after the
  start, which holds for the ring clock at 40 ns.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-checks, `signoff run --only lock,design,bench,mutants` for both levels, the partition's flow through global placement with its constraint and supply checks, `signoff run --early` on both levels, and the floorplan checks with their negative tests |
| `make corr-place`, `make top-place` | synthesis and placement of a level |
| `make corr-abstract` | the partition's LEF and per-corner Liberty for the top |
| `make corr-image`, `make top-image` | layout pictures |
| `python3 model/run_checks.py` | the model's self-checks |
| `python3 model/make_cases.py` | regenerates `tests/cases` |

Test command: `make ci`.

Builds go to `build/`, which may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Tools

The project needs the `signoff` command (sign-off checks; only SIGNOFF PASS
is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`.
