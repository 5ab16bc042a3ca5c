# OUESSANT-ACQ

A direct P-code acquisition engine for a low-orbit GNSS receiver, in IHP
SG13G2 at 122.76 MHz. The top level `acq_engine` captures 1,024 averaged
samples from the RF front-end macro, transforms them and a 256-chip P-code
reference, and broadcasts both spectra to four copies of the correlator
partition `acq_corr`. Each partition searches one 20 kHz Doppler bin per round
and reports the two strongest of 512 code lags with the power sum, so one
dwell of two rounds searches eight bins. The top holds seven SRAMs and the RF
macro, each partition three SRAMs.

<img src="runs/acq_engine_routed.png" alt="Routed top level" width="640">

The specification is `doc/plan.rst` (plan, floorplan, clocking) and
`doc/interface.rst` (ports, registers, arithmetic, records, resets). The chip
integrator's reference is `doc/integration.rst`. The review findings and the
test or run that covers each are in `doc/design_review.rst`. Run records are
in `runs/`.

The RTL is frozen at commit `3aa4fa6`. A later change to `rtl/` needs a reason
from a report, a review or a failing test, given in its commit message.

## Targets and results

Every figure comes from the release run: `make signoff` on a clean clone of
`f976d92` with an empty build folder (140 minutes), followed by `make handoff`
(`runs/release.rst`). Sign-off times every mode and corner with extracted
parasitics. The partitions' timing at the top rests on their abstract
Liberty, and the flat run checks it with the partitions' own netlist and
parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained interval between round starts | at most 8,400 cycles | 8,304 | `signoff`, bench `test=workload` |
| Round latency, first word to fourth record | about 7,260 cycles | 7,263 | same |
| Top spectrum read to partition input register | at most 4 cycles | 4 | `make latency` |
| Butterfly bank read to bank write | at most 6 cycles | 6 | same |
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 checks | `signoff run` |
| Partition setup and hold, both modes, three corners | no negative slack | +0.746 ns (func, slow), +0.055 ns (func, fast) | same |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks; `--release` PASS, 31 checks | same |
| Top setup and hold, both modes, three corners | no negative slack | +0.102 ns (func, slow, butterfly), +0.052 ns (func, fast) | same |
| Flat timing, both levels, both modes, slow and fast | no negative slack | func +0.102 and +0.052 ns, shift +3.978 and +0.064 ns (setup at slow, hold at fast) | `make flat-timing` |
| Partition interfaces, top on the views against flat | views no faster than flat by more than 30 ps | pass; within 9 ps on setup, the views up to 57 ps more pessimistic on hold | `make boundary-compare` |
| Core clock insertion delay, every flop and SRAM pin of both levels | at most 5.1 ns | 3.906 ns (slow) | `make clock-insertion` |
| Core clock skew over the same pins | at most 0.8 ns | 0.784 ns (slow), 0.315 ns (fast) | same |
| Utilization with the macros placed, partition | 54% | 53.9% (59.1% routed, sign-off's count) | `make utilization` |
| Utilization with the macros placed, top (own cells, SRAMs, macro outside the partition row) | 52% | 52.7% (58.9% routed) | same |
| Outline | 2:1, long side east to west; die at most 1,068,300 and 6,378,300 um2 | top die 3,567.4 x 1,787.9 um, partition 861.6 x 1,239.8 um | sign-off `goals` |
| Channels between partitions | at most 30 um, no cells or signals | 19.68 um, none | `make channels` |
| Static IR drop, partition and top shares | 1.0% and 2.0%, 3% in all, VDDA included | VSS 0.034% and 0.327% (VDD 0.049% and 0.297%), VDDA 0.127% at 15 mA | `make drop-split` |
| VDDA and VSSA current density at 15 mA | technology LEF's DC limits | 1.50 mA/um on 10 um TopMetal2 straps, limit 16 mA/um | `make vdda-density` |
| Scan shift through every chain | pattern out after exactly the chain's length | 4 partition chains (379, 380, 379, 379) and 8 top chains (483 to 484, and 1,518 through each partition) | `make corr-scan-sim top-scan-sim` |
| No unknown control output after reset, Icarus | none | none | `scripts/reset_x.sh` |
| Antennas with the strict deck, top GDS | ratio at most 220 | none over | `make antenna-strict` |
| Cells in all levels | about 71,000 | 73,207 | sign-off figure `all_levels_cells` |
| Power on the workload | | 122.6 mW at the top, 23.8 mW in each partition | sign-off `power` |

`DATA_WIDTH` is 14 bits, the width whose synthesis came nearest the size
estimates (`runs/sizing.rst`, and `doc/plan.rst`, section Size).

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`, the first to carry this
section. It contains the RTL frozen at
`3aa4fa6`, the flow and constraints of `f976d92`, which the release run built
from an empty folder, the integration notes, and `make handoff`, which writes
both levels' views into `build/handoff/` (GDS, LEF, Liberty at three corners,
netlists with and without supplies, SPEF per corner, SDC per mode and corner,
the front-end macro's views and a manifest) and reads each back.
`signoff run --release` passed at both levels on the release run's databases
(30 checks at the partition and 31 at the top, the lock check included). The hand-off folder is built, not committed.

## Status

Closed:
- Specification, reference model and test cases, with the model's self-checks.
- RTL of both levels, full size, frozen; the front-end macro's stub, model, LEF
  and Liberty.
- Self-checking top-level testbench with eight runs, passing from random starts
  and on the netlists of both levels (sign-off `gatesim`).
- Both levels taken to GDS by the project's own Tcl stages, from an empty
  build folder, with SIGNOFF PASS at both levels and every own check passing
  with its negative run failing (release run, `runs/release.rst`).
- The partition's views carry both modes, its on-chip variation and a pin
  slew allowance at their input checks, and the reset bound counts the clock
  latency at both levels; the top on the views is no faster than flat timing
  on any interface (`runs/closure.rst`, section Reset pins on the views).
- Four closing ECO stages time each mode and corner as sign-off does and
  repair the last setup and hold misses (`runs/closure.rst`, section Release
  run, first attempt).
- Hand-off views with read-back checks (`make handoff`), integration notes,
  and the size estimate corrected to the measured cells (`doc/plan.rst`,
  section Size).
- Coverage and mutants in CI (99.5% of lines at the partition, 99.0% at the
  top). `signoff/pending` is empty.

Open, none of them a missed target:
- The core clock skew is 0.784 ns at the slow corner against 0.8 ns, 16 ps
  of margin (0.708 ns in run 9). The tree is the tree builder's from the test
  mux, with a second tree for the four partition pins and no single trunk to
  the middle of the strip (`doc/plan.rst`, RTL freeze). The latest pin is a
  butterfly register behind a slew buffer of the balancing stage, the
  earliest a partition bank SRAM.
- The tracking link's outputs change 0.100 ns after `core_clk_o` at the fast
  corner (`doc/integration.rst`, run 9 layout). No check of the project covers
  that window, and it must be agreed with the tracking channels.
- `make handoff` compares each level's Liberty with its netlist at the ports,
  but rows that no Liberty check can state (a clock that starts inside the
  level, a bound that ignores the clock latency or names inner pins) are
  listed as not representable rather than compared; at the top in func that
  is most of the ports. The top's timing models hold only the ring, reset
  and shift-mode port timing.
- `doc/integration.rst` gives the figures of run 9 and the third partition
  where the release run did not renew them (the tracking link window, the pin
  table); the layouts differ from run 9 only in their ECO cells.
- Mutants that survive, each with its reason in `tests/mutants/README.rst`:
  two proved equivalent (`make mutant-proofs`), the rest argued (the
  saturation of the top's forward transform, the sample clock mux's scan
  input, a record-valid register, and reset and enable faults that no port
  shows).
- The partition is 10% above its cell estimate at 14 bits and the top 22%
  below. The locked cell limits (28,000 and 30,000) are twice the
  requirements' estimates; they only loosen the size bar.
- The testbench's alignment search covers the first 32 raw samples after the
  start, which holds for the ring clock at 40 ns. Its eight runs take about
  50 s, above the 40 s that sign-off's bench note asks for.
- CI took 20.8 minutes for a clean clone of `115aeae` at 8 jobs on a quiet
  machine, just above the aim of 20 (31 minutes at 4 jobs beside the release
  run).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-checks, the four-state reset simulation and its planted fault, the latency check and its planted stage, `signoff run --only lock,design,bench,coverage,mutants` for both levels, the flow checks of both levels through global placement (constraints, clocks, supplies) with a negative run at the top, `signoff run --early` on both levels (the top on the placed partition's abstract), and the floorplan checks with their negative tests |
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check below; about two and a half hours at 8 threads |
| `make handoff` | after `make signoff`: the hand-off views of both levels and the front-end macro, each read back, and a manifest |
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
