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

Figures from commit `ad168ff` (placement), `603adb7` (testbench) and
`76c2c89` (the routed partition), in the runs named beside them. Placement timing uses ideal clocks and placement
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
| Setup and hold with extracted parasitics, both modes and three corners, partition alone | no negative slack | setup +0.813 ns, hold +0.085 ns | `signoff --only timing,layout`, `runs/acq_corr_clock_tree_route.rst` |
| Core clock inside the partition, slow corner | part of 5.1 ns and 0.8 ns over both levels | 1.23 to 1.96 ns from SRAM pins to registers, register skew 0.466 ns | same |
| Static IR drop, partition | 1.0% | 0.05% | same |
| Routing, antennas, DRC, LVS, partition | clean | clean | `signoff --only timing,layout`, `--only drc,lvs` |
| Insertion delay and skew over both levels, flat timing, top-level sign-off | as above | not measured: the top is not routed | |

`DATA_WIDTH` is 14 bits, the width whose synthesis came nearest the size
estimates (`runs/sizing.rst`).

## Status

Closed:
- Specification, reference model and test cases, with the model's self-checks.
- RTL of both levels, full size, and the front-end macro's stub, model, LEF
  and Liberty.
- Self-checking top-level testbench with six runs. `signoff run --only
  lock,design,bench,coverage,mutants` passes at both levels (98.6% of lines,
  98.5% of branches, 27 of 30 and 20 of 20 mutants at the top).
- Constraints for the `func` and `shift` modes at both levels, and
  `signoff run --early` passes on both placed databases.
- Both levels synthesized, floorplanned, gridded, scan-replaced and placed by
  the project's own Tcl stages, with floorplan checks that are seen to fail on a
  bad input.

- The partition taken to GDS with four stitched scan chains, clock trees and
  routing: sign-off's timing, layout, DRC and LVS checks pass on it, and a
  shift simulation through every chain passes (`make corr-scan-sim`, with its
  negative run).
- A four-state reset simulation in Icarus (`scripts/reset_x.sh`, with a
  planted-fault run).

Open:
- No level is signed off. The partition has not had a whole sign-off run; its
  crossings check needs the `[[crossing]]` entries of both levels, which are
  not written yet. The top has been routed once (`runs/acq_engine_first_route.rst`):
  sign-off's timing fails on a scan path from a ring-clock lockup latch into
  the sample capture (-2.759 ns, the SDC has no bound between those clocks),
  on shift-mode hold of ring-to-core paths (-0.768 ns), on tie nets with up to
  1,474 loads (slew) and on ring port skew in shift. The flat timing script
  (`scripts/flat_timing.tcl`) has not run, and insertion delay and skew over
  both levels, DRC, LVS and VDDA current density at the top have not been
  measured. `make
  signoff` does not exist yet, and the RTL is not frozen.
- The top's own flow check (`make ci-top`) still reports the partitions' scan
  outputs as unconstrained until the partition chains are stitched, the raw
  reset pins of the partitions as unclocked endpoints, and OpenSTA's
  `check_timing` lists the core registers as having several clocks although
  timing reports show only `core_clk` behind the test clock mux. It is not part
  of the landing checks. The partition's flow check is, and passes.
- The partition is 10% above its cell estimate at 14 bits.
- The testbench's alignment search covers the first 32 raw samples after the
  start, which holds for the ring clock at 40 ns.
- Mutants that survive: at the top, the positive saturation of the forward
  transform's difference (unreachable, since the forward transforms cannot
  saturate), a scan-mode input of the sample clock mux, and a record-valid
  register of one partition whose change shows at no port; in the partition,
  lost resets of synchronizer and control registers that no port shows.
- The six bench runs take about 29 s on a quiet machine and up to 40 s under
  load, at the limit that gate simulation and mutants rely on.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-checks, the four-state reset simulation and its planted fault, `signoff run --only lock,design,bench,coverage,mutants` for both levels, the partition's flow through global placement with its constraint and supply checks, `signoff run --early` on both levels, and the floorplan checks with their negative tests |
| `make corr-gds`, `make corr-scan-sim` | the partition to GDS, and the shift through its chains |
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
