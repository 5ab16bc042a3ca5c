# OUESSANT-ACQ

A direct P-code acquisition engine for a low-orbit GNSS receiver, in IHP
SG13G2 at 122.76 MHz. The top level `acq_engine` captures 1,024 averaged
samples from the RF front-end macro, transforms them and a 256-chip P-code
reference, and broadcasts both spectra to four copies of the correlator
partition `acq_corr`. Each partition searches one 20 kHz Doppler bin per round
and reports the two strongest of 512 code lags with the power sum, so one
dwell of two rounds searches eight bins. The top holds seven SRAMs and the RF
macro, each partition three SRAMs.

![Routed top level](runs/acq_engine_routed.png)

The specification is `doc/plan.rst` (plan, floorplan, clocking) and
`doc/interface.rst` (ports, registers, arithmetic, records, resets). The
review findings and the test or run that covers each are in
`doc/design_review.rst`. Run records are in `runs/`.

The RTL is frozen at commit `3aa4fa6`. A later change to `rtl/` needs a reason
from a report, a review or a failing test, given in its commit message.

## Targets and results

Figures come from the partition's second routed layout (flow of `b5512c6`,
RTL of `3aa4fa6`) and the seventh routed top (flow of `4e4a2df`), in the runs
named beside them. Sign-off times every mode and
corner with extracted parasitics. The partitions' timing at the top rests on
their abstract Liberty, and the flat run checks it with the partitions'
own netlist and parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained interval between round starts | at most 8,400 cycles | 8,304 | `signoff`, bench `test=workload` |
| Round latency, first word to fourth record | about 7,260 cycles | 7,263 | same |
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks | `runs/acq_corr_signoff.rst` |
| Partition setup and hold, both modes, three corners | no negative slack | +0.773 ns, +0.064 ns | same |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks (run 7) | `runs/acq_engine_signoff.rst` |
| Top setup and hold, both modes, three corners | no negative slack | +0.032 ns (func, slow), +0.071 ns (func, fast) | same |
| Flat timing, both levels, both modes, slow and fast | no negative slack | func slow setup -0.196 ns on `scan_out_o[7]` and `[6]`; every other mode and corner passes (shift fast hold +0.075 ns) | `make flat-timing`, same record |
| Core clock insertion delay, every flop and SRAM pin of both levels | at most 5.1 ns | 3.824 ns (slow) | `make clock-insertion`, same record |
| Core clock skew over the same pins | at most 0.8 ns | 0.772 ns (slow), 0.357 ns (fast) | same |
| Utilization with the macros placed, partition | 54% | 53.9% (59.0% routed, sign-off's count) | `make utilization` |
| Utilization with the macros placed, top (own cells, SRAMs, macro outside the partition row) | 52% | 52.7% (58.4% routed in run 6) | same |
| Outline | 2:1, long side east to west | top die 3,567.4 x 1,787.9 um, partition 861.6 x 1,239.8 um | `doc/plan.rst`, section RTL freeze |
| Channels between partitions | at most 30 um, no cells or signals | 19.68 um, none | `make channels` |
| Static IR drop, partition and top shares | 1.0% and 2.0%, 3% in all, VDDA included | VSS 0.034% and 0.316% (VDD 0.049% and 0.294%), VDDA 0.128% at 15 mA, the top fed at its strap ends | `make drop-split`, same record |
| VDDA and VSSA current density at 15 mA | technology LEF's DC limits | 1.50 mA/um on 10 um TopMetal2 straps, limit 16 mA/um; no cut on the path | `make vdda-density` |
| Scan shift through every chain | pattern out after exactly the chain's length | passes on the routed netlists of both sign-off runs: 4 partition chains (379, 380, 379, 379) and 8 top chains (484 to 485, and 1,517 through each partition) | `make corr-scan-sim top-scan-sim` |
| No unknown control output after reset, Icarus | none | none | `scripts/reset_x.sh` |
| Antennas with the strict deck, top GDS | ratio at most 220 | one top net into an SRAM at 225.3, none in the partitions | `make antenna-strict`, same record |
| Cells in all levels | about 71,000 | 73,207 | `signoff` figure `all_levels_cells`, run 7 |

`DATA_WIDTH` is 14 bits, the width whose synthesis came nearest the size
estimates (`runs/sizing.rst`).

## Status

Closed:
- Specification, reference model and test cases, with the model's self-checks.
- RTL of both levels, full size, frozen; the front-end macro's stub, model, LEF
  and Liberty.
- Self-checking top-level testbench with six runs, passing from random starts
  and on the netlists of both levels (sign-off `gatesim`).
- Both levels taken to GDS by the project's own Tcl stages: scan stitching with
  lockup latches, clock trees, routing with antenna repair and diodes at the
  partition pins and the partition's SRAM inputs, ECO rounds on the extracted
  top, a last slew ECO on the routed wires, fill and stream.
- `signoff run` at both levels gives SIGNOFF PASS (partition second layout,
  top run 7). The design is not yet signed off as a whole, since two of the
  project's own checks below still fail.
- Own checks with negative runs: flat timing, core clock insertion and skew,
  utilization, channels, drop split, VDDA current density, scan shift at both
  levels, the four-state reset simulation and the strict antenna deck.
- `make signoff` rebuilds both levels to GDS and runs all of the above.
- Coverage and mutants in CI (99.0% of lines and branches at the top).

Open (each stands in `signoff/pending`):
- Flat timing misses by 196 ps in func at the slow corner on `scan_out_o[7]`
  and `[6]`, from the last flop of a partition chain, which drives 0.241 pF
  inside the partition (1.36 ns clock-to-output); the top's sign-off on the
  partition's Liberty reads +0.032 ns for the same path. A buffer behind that
  flop inside the partition is the fix not yet made.
- The strict antenna deck finds one top net into `u_fft_bank1`'s SRAM at a
  ratio of 225.3, over the 220 that may stand. The top's flow puts no diode at
  its own SRAM inputs, as the partition's now does.

Open, not in the pending list:
- The core clock is the tree builder's tree from the test mux, with a second
  tree for the four partition pins; there is no single trunk to the middle of
  the strip. The root nets of both trees carry the tree builder's non-default
  rule (double spacing at the default width), not the plan's double width.
  Insertion delay and skew meet their limits (`doc/plan.rst`, RTL freeze).
- The top's own flow check (`make ci-top`) reports the partitions' raw reset
  pins as unclocked endpoints, and OpenSTA's `check_timing` lists the core
  registers as having several clocks although timing reports show only
  `core_clk` behind the test clock mux. It is not part of the landing checks.
- The partition is 10% above its cell estimate at 14 bits. The locked cell
  limits (28,000 and 30,000) are twice the requirements' estimates; they only
  loosen the size bar.
- The testbench's alignment search covers the first 32 raw samples after the
  start, which holds for the ring clock at 40 ns.
- Mutants that survive: at the top, the positive saturation of the forward
  transform's difference (unreachable), a scan-mode input of the sample clock
  mux and a record-valid register whose change shows at no port; in the
  partition, lost resets of synchronizer and control registers that no port
  shows.
- CI takes about 20 minutes on this machine (21.5 minutes for a clean clone
  of `4e4a2df` while a sign-off run shared the cores), at the aim of 20.
- The partition's supply pins are its whole TopMetal1 straps, so its own drop
  run feeds them along their length, where the top feeds them every 80 um at
  the TopMetal2 crossings.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-checks, the four-state reset simulation and its planted fault, `signoff run --only lock,design,bench,coverage,mutants` for both levels, the partition's flow through global placement with its constraint and supply checks, `signoff run --early` on both levels (the top on the placed partition's abstract), and the floorplan checks with their negative tests |
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check below; it takes hours |
| `make corr-gds`, `make top-gds` | a level to GDS (`make TOP=build/other top-gds` for a trial top) |
| `make flat-timing`, `make clock-insertion` | flat timing and the core clock over both levels, from the sign-off runs' netlists and parasitics |
| `make utilization channels drop-split vdda-density` | the floorplan and supply targets |
| `make corr-scan-sim top-scan-sim`, `make antenna-strict` | scan shift at both levels, the strict antenna deck on the top's GDS |
| each check with `-negative` | the same check on a bad input, which must fail |
| `make corr-image`, `make top-image` | placed and routed layout pictures |
| `python3 model/run_checks.py` | the model's self-checks |
| `python3 model/make_cases.py` | regenerates `tests/cases` |

Test command: `make ci`.

Builds go to `build/`, which may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Tools

The project needs the `signoff` command (sign-off checks; only SIGNOFF PASS
is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`, and `jq` for the drop split's negative run.
