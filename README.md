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

Figures come from the routed partition (flow of `76c2c89`, sign-off with the
RTL of `3aa4fa6`) and the sixth routed top (flow of `355ff50`, checks of
`e6ff4f8`), in the runs named beside them. Sign-off times every mode and
corner with extracted parasitics. The partitions' timing at the top rests on
their abstract Liberty, and the flat run checks it with the partitions'
own netlist and parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained interval between round starts | at most 8,400 cycles | 8,304 | `signoff`, bench `test=workload` |
| Round latency, first word to fourth record | about 7,260 cycles | 7,263 | same |
| Partition sign-off | SIGNOFF PASS | PASS, 28 checks | `runs/acq_corr_signoff.rst` |
| Partition setup and hold, both modes, three corners | no negative slack | +0.813 ns, +0.085 ns | same |
| Top sign-off | SIGNOFF PASS | fails `electrical` on one SRAM pin (0.652 ns slew, limit 0.595 ns), every other check passes | `runs/acq_engine_signoff.rst` |
| Top setup and hold, both modes, three corners | no negative slack | +0.198 ns (func, slow), +0.003 ns (shift, fast) | same |
| Flat timing, both levels, both modes, slow and fast | no negative slack | func slow setup -0.020 ns and shift fast hold -0.038 ns, both on scan ports | `make flat-timing`, same record |
| Core clock insertion delay, every flop and SRAM pin of both levels | at most 5.1 ns | 3.747 ns (slow) | `make clock-insertion` |
| Core clock skew over the same pins | at most 0.8 ns | 0.703 ns (slow), 0.332 ns (fast) | same |
| Utilization with the macros placed, partition | 54% | 53.9% (58.7% routed) | `make utilization` |
| Utilization with the macros placed, top (own cells, SRAMs, macro outside the partition row) | 52% | 52.7% (58.4% routed) | same |
| Outline | 2:1, long side east to west | top die 3,567.4 x 1,787.9 um, partition 861.6 x 1,239.8 um | `doc/plan.rst`, section RTL freeze |
| Channels between partitions | at most 30 um, no cells or signals | 19.68 um, none | `make channels` |
| Static IR drop, partition and top shares | 1.0% and 2.0%, 3% in all, VDDA included | VDD 0.050% and 0.071%, VDDA 0.128% at 15 mA; the top is fed over whole straps, not at their ends (open below) | `make drop-split`, same record |
| VDDA and VSSA current density at 15 mA | technology LEF's DC limits | 1.50 mA/um on 10 um TopMetal2 straps, limit 16 mA/um; no cut on the path | `make vdda-density` |
| Scan shift through every chain | pattern out after exactly the chain's length | passes on the routed netlists of both sign-off runs: 4 partition chains (379, 380, 379, 379) and 8 top chains (484 to 485, and 1,517 through each partition) | `make corr-scan-sim top-scan-sim` |
| No unknown control output after reset, Icarus | none | none | `scripts/reset_x.sh` |
| Antennas with the strict deck, top GDS | ratio at most 220 | 4 nets inside the partition at 223 to 269 | `make antenna-strict` |
| Cells in all levels | about 71,000 | 73,207 | `signoff` figure `all_levels_cells`, run 6 |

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
  partition pins, ECO rounds on the extracted top, fill and stream.
- `signoff run` at both levels; the partition gives SIGNOFF PASS.
- Own checks with negative runs: flat timing, core clock insertion and skew,
  utilization, channels, drop split, VDDA current density, scan shift at both
  levels, the four-state reset simulation and the strict antenna deck.
- `make signoff` rebuilds both levels to GDS and runs all of the above.
- Coverage and mutants in CI (99.0% of lines and branches at the top).

Open (each stands in `signoff/pending`):
- The top is not signed off: one SRAM data pin is over its slew limit by 57 ps.
  The ECO stages repair slew on the wires that they find and then route every
  net again, which made this net longer.
- Flat timing misses by 20 ps (func, slow, `scan_out_o[7]`) and 38 ps (shift,
  fast, `scan_in_i[6]`), both on scan ports through a partition, which the
  top's sign-off meets on the partition's Liberty.
- The strict antenna deck finds four nets inside the partition, at SRAM address
  and BIST inputs, over a ratio of 220. The partition's flow places no diode at
  SRAM inputs.

Open, not in the pending list:
- The core clock is the tree builder's tree from the test mux, with a second
  tree for the four partition pins; there is no single trunk to the middle of
  the strip. The root nets of both trees carry the tree builder's non-default
  rule (double spacing at the default width), not the plan's double width.
  Insertion delay and skew meet their limits (`doc/plan.rst`, RTL freeze).
- The top's VDD and VSS pins span each TopMetal2 strap, so sign-off's drop
  analysis feeds the grid over the whole straps, where the plan feeds them at
  their west and east ends. The top's drop figures are low by an amount not
  yet measured.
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
- CI takes about 19 to 20 minutes on this machine, at the aim of 20.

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
