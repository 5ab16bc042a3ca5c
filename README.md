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

Figures come from the partition's third routed layout (flow of `db710a8`) and
the ninth routed top (flow of `37cc615`), both on the RTL frozen at `3aa4fa6`,
in the runs named beside them (`runs/closure.rst`). Sign-off times every mode
and corner with extracted parasitics. The partitions' timing at the top rests
on their abstract Liberty, and the flat run checks it with the partitions' own
netlist and parasitics. These runs were made stage by stage on one build
folder; the last `make signoff` from an empty folder ran on `0728e08`, before
these changes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained interval between round starts | at most 8,400 cycles | 8,304 | `signoff`, bench `test=workload` |
| Round latency, first word to fourth record | about 7,260 cycles | 7,263 | same |
| Top spectrum read to partition input register | at most 4 cycles | 4 | `make latency` |
| Butterfly bank read to bank write | at most 6 cycles | 6 | same |
| Partition sign-off | SIGNOFF PASS | PASS, 30 checks | partition third layout |
| Partition setup and hold, both modes, three corners | no negative slack | +0.746 ns (func, slow), +0.055 ns (func, fast) | same |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks | top run 9 |
| Top setup and hold, both modes, three corners | no negative slack | +0.068 ns (func, slow, `scan_out_o[3]`), +0.080 ns (func, fast) | same |
| Flat timing, both levels, both modes, slow and fast | no negative slack | +0.068 ns (func, slow, `u_records.trk_data_o[0]` to `scan_out_o[3]`), hold +0.055 ns (func, fast); shift +0.834 and +0.086 ns | `make flat-timing`, run 9 |
| Partition interfaces, top on the views against flat | views no faster than flat by more than 30 ps | every data interface within 27 ps; the reset pins 0.934 ns (func) and 3.847 ns (shift) faster on the views | `make boundary-compare`, run 9 |
| Core clock insertion delay, every flop and SRAM pin of both levels | at most 5.1 ns | 3.792 ns (slow) | `make clock-insertion`, run 9 |
| Core clock skew over the same pins | at most 0.8 ns | 0.708 ns (slow), 0.322 ns (fast) | same |
| Utilization with the macros placed, partition | 54% | 53.9% (59.1% routed, sign-off's count) | `make utilization` |
| Utilization with the macros placed, top (own cells, SRAMs, macro outside the partition row) | 52% | 52.7% (58.8% routed) | same |
| Outline | 2:1, long side east to west; die at most 1,068,300 and 6,378,300 um2 | top die 3,567.4 x 1,787.9 um, partition 861.6 x 1,239.8 um | `doc/plan.rst`, section RTL freeze; sign-off `goals` |
| Channels between partitions | at most 30 um, no cells or signals | 19.68 um, none | `make channels`, run 9 |
| Static IR drop, partition and top shares | 1.0% and 2.0%, 3% in all, VDDA included | VSS 0.034% and 0.319% (VDD 0.049% and 0.290%), VDDA 0.127% at 15 mA; the partition fed at the TopMetal2 crossings, the top at its strap ends | `make drop-split`, run 9 |
| VDDA and VSSA current density at 15 mA | technology LEF's DC limits | 1.50 mA/um on 10 um TopMetal2 straps, limit 16 mA/um; no cut on the path | `make vdda-density`, run 9 |
| Scan shift through every chain | pattern out after exactly the chain's length | passes on the routed netlists: 4 partition chains (379, 380, 379, 379) and 8 top chains (483 to 484, and 1,518 through each partition) | `make corr-scan-sim top-scan-sim`, run 9 |
| No unknown control output after reset, Icarus | none | none | `scripts/reset_x.sh` |
| Antennas with the strict deck, top GDS | ratio at most 220 | none over | `make antenna-strict`, run 9 |
| Cells in all levels | about 71,000 | 73,207 | `signoff` figure `all_levels_cells`, run 9 |

`DATA_WIDTH` is 14 bits, the width whose synthesis came nearest the size
estimates (`runs/sizing.rst`).

## Status

Closed:
- Specification, reference model and test cases, with the model's self-checks.
- RTL of both levels, full size, frozen; the front-end macro's stub, model, LEF
  and Liberty.
- Self-checking top-level testbench with eight runs, passing from random starts
  and on the netlists of both levels (sign-off `gatesim`).
- Both levels taken to GDS by the project's own Tcl stages: scan stitching with
  lockup latches, clock trees, routing with antenna repair and diodes at the
  partition pins and at the SRAM inputs of both levels, ECO rounds on the
  extracted top, a last ECO on the routed wires for slew and the partition
  clock pins, fill and stream.
- A buffer of its own at every partition port (`make corr-ports`), and
  partition views written with the top's clock slew and sign-off's
  capacitance scale; the top on those views and flat timing agree within 8 ps
  on every data interface, or the views are the more pessimistic
  (`make boundary-compare`, `runs/closure.rst`).
- The partition's supply pins are the pieces under the top's TopMetal2
  straps, so its own drop run is fed where the top feeds it.
- `check_timing` is clean at both levels apart from the analog inputs, the
  forwarded clock and, in shift, the front-end macro's held sample clock, and
  the top's flow check (`make ci-top`) with a negative run is in CI.
- The two fixed latencies are measured on the RTL (`make latency`, with a
  planted extra stage as the negative run).
- `make signoff` from an empty build folder on `0728e08` gave SIGNOFF PASS at
  both levels; its own checks failed where the stage-by-stage runs had
  (flat timing and the strict antenna deck, both since fixed), see
  `runs/closure.rst`.
- Top run 9 and the partition's third layout: SIGNOFF PASS at both levels,
  and every own check passes except the reset rows of `make
  boundary-compare` (below).
- Coverage and mutants in CI (99.5% of lines at the partition, 99.0% at the
  top).

Open (in `signoff/pending`):
- The partition's views read the reset pins faster than flat timing, by
  0.934 ns in func and 3.847 ns in shift at the slow corner, so `make
  boundary-compare` fails on its reset rows. A view writes a reset pin as a
  setup check less the partition's insertion delay, which the top's
  `set_max_delay -ignore_clock_latency` bound does not credit, and the views
  are written in func only, without the shift reset bypass. Flat timing times
  both paths through the partition's netlist and passes them (+1.994 and
  +0.834 ns).

Open, not in the pending list:
- The ninth top and the third partition were built stage by stage in one
  build folder, not by one `make signoff` from a clean checkout. The last run
  from an empty folder (`0728e08`, before these changes) reproduced run 7
  exactly.
- The worst flat setup path (+0.068 ns, func, slow) is the last flop of top
  chain 3, in the record forwarding at the east end, to `scan_out_o[3]` on
  the west edge. The top's own chains run from the west edge eastward and end
  where their slice ends; ordering them back toward the port would shorten
  that route.
- The core clock is the tree builder's tree from the test mux, with a second
  tree for the four partition pins, each pin behind a buffer of its own, and
  no single trunk to the middle of the strip. The root nets carry the tree
  builder's rule of double spacing, not the plan's double width
  (`doc/plan.rst`, RTL freeze). Of the 0.708 ns of skew, the partitions'
  registers spread over 0.487 ns inside each partition and their SRAMs come
  0.128 ns earlier; the four partitions differ by up to 0.09 ns.
- Mutants that survive, each with its reason in `tests/mutants/README.rst`:
  two proved equivalent (`make mutant-proofs`), the rest argued (the
  saturation of the top's forward transform, the sample clock mux's scan
  input, a record-valid register, and reset and enable faults that no port
  shows).
- The partition is 10% above its cell estimate at 14 bits. The locked cell
  limits (28,000 and 30,000) are twice the requirements' estimates; they only
  loosen the size bar.
- The testbench's alignment search covers the first 32 raw samples after the
  start, which holds for the ring clock at 40 ns. Its eight runs take about
  50 s, above the 40 s that sign-off's bench note asks for.
- CI took 31.7 minutes for a clean clone of `1038ffd` at 4 jobs while a
  top's layout and sign-off shared the cores; at 8 jobs on a quiet machine it
  is expected near 25 minutes, above the aim of 20, with the top's flow check
  and the latency check added.

## Use

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-checks, the four-state reset simulation and its planted fault, the latency check and its planted stage, `signoff run --only lock,design,bench,coverage,mutants` for both levels, the flow checks of both levels through global placement (constraints, clocks, supplies) with a negative run at the top, `signoff run --early` on both levels (the top on the placed partition's abstract), and the floorplan checks with their negative tests |
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check below; it takes hours |
| `make corr-gds`, `make top-gds` | a level to GDS (`make TOP=build/other top-gds` for a trial top) |
| `make flat-timing`, `make clock-insertion` | flat timing and the core clock over both levels, from the sign-off runs' netlists and parasitics |
| `make boundary-compare` | the worst path through each partition interface, the top on the partition's Liberty against flat, one table |
| `make corr-ports` | every partition port behind a buffer of its own |
| `make latency`, `make mutant-proofs` | the two fixed latencies on the RTL; the equivalence proofs of two surviving mutants (about 9 minutes) |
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
