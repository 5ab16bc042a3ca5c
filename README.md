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

Every figure comes from the release 1.2 run: `make signoff` on a clean clone
of `c547bd3` with an empty build folder (about 100 minutes at 8 threads beside
a second build, `21 passed, 1 failed`: the spare cells' reach at the top, see
Status), with the recorded figures that the spares moved renewed from its own
databases while it ran, then `make handoff` on the same folder with the clone
at `aef0d5d`, which changes only the hand-off and comparison scripts, and
`signoff run --record` and `--release` at both levels (`runs/release_1_2.rst`).
Sign-off times every mode and corner with extracted parasitics. The
partitions' timing at the top rests on their abstract Liberty, and the flat
run checks it with the partitions' own netlist and parasitics.

| Target | Limit | Measured | Margin | Run |
|---|---|---|---|---|
| Sustained interval between round starts | at most 8,400 cycles | 8,304 | 96 cycles | `signoff`, bench `test=workload` |
| Round latency, first word to fourth record | about 7,260 cycles | 7,263 | | same |
| Top spectrum read to partition input register | at most 4 cycles | 4 | 0 | `make latency` |
| Butterfly bank read to bank write | at most 6 cycles | 6 | 0 | same |
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 checks | | `signoff run` |
| Partition setup and hold, both modes, three corners | no negative slack | +0.712 ns (func, slow, SRAM read), +0.083 ns (func, fast) | | same |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks; `--release` PASS, 31 checks | | same |
| Top setup and hold, both modes, three corners | no negative slack | +0.142 ns (func, slow, scan port path from `u_corr3`), +0.080 ns (shift, fast) | | same |
| Largest transition at the slow corner, data and clock nets | 0.8 and 0.4 ns (`doc/plan.rst`, Design rules), and each pin's Liberty limit | partition 0.631 and 0.357 ns, top 0.682 and 0.254 ns | 0.118 and 0.043 ns | sign-off `electrical`; figures from `make slews` |
| Tracking link against `core_clk_o`, both modes | outputs valid 4.0 ns before the edge and held 0.5 ns after it; `trk_ready_i` valid 4.0 ns after the edge (`doc/interface.rst`) | outputs change 0.698 ns after the edge at the fast corner and are stable 4.962 ns before the next at the slow corner; `trk_ready_i` hold +0.190 ns (fast), setup +2.616 ns (slow) | 0.198 ns (hold), 0.962 ns (setup) | sign-off; figures from `make handoff` (`link_window.tsv`) |
| Flat timing, both levels, both modes, slow and fast | no negative slack | func +0.158 and +0.083 ns, shift +4.583 and +0.080 ns (setup at slow, hold at fast) | | `make flat-timing` |
| Partition interfaces, top on the views against flat | views no faster than flat by more than 30 ps | pass; at each interface's worst path the views are within 27 ps of flat on setup (0.767 ns more pessimistic on the func reset bound) and at most 8 ps faster on hold (scan, func), up to 42 ps more pessimistic | | `make boundary-compare` |
| Core clock insertion delay, every flop and SRAM pin of both levels | at most 5.1 ns | 3.677 ns (slow) | 1.423 ns | `make clock-insertion` |
| Core clock skew over the same pins | at most 0.8 ns (design aim 0.65 ns) | 0.526 ns (slow), 0.224 ns (fast) | 0.274 ns (0.124 ns under the aim) | same |
| Register spread at the slow corner | design aim 0.25 ns in each level | partition 0.187 ns, top 0.210 ns | 0.063 and 0.040 ns | same |
| Partition clock pins, spread at the slow corner | design aim 30 ps | 12 ps at the first cell inside, flat | 18 ps | `make clock-insertion` |
| Spare cell groups | every standard cell within 100 um of a group; about 2% of the cell area; none removed, moved or resized after legalization | partition 34 groups, 8,883 um2 (3.32%), farthest cell 88.8 um; top 57 groups, 14,893 um2 (4.66%), one repeater 198.5 um from a group; every spare in place, tied and open | missed at the top by one cell | `make spares` |
| Rebuild of the base | two builds from empty folders give the same layout | final DEFs identical at both levels, streams identical but for their dates | | `make rebuild-compare` |
| Utilization with the macros placed, partition | 54% | 53.9% (60.1% routed, sign-off's count, spares included) | | `make utilization` |
| Utilization with the macros placed, top (own cells, SRAMs, macro outside the partition row) | 52% | 52.7% (59.9% routed) | | same |
| Outline | 2:1, long side east to west; die at most 1,068,300 and 6,378,300 um2 | top die 3,567.4 x 1,787.9 um, partition 861.6 x 1,239.8 um | | sign-off `goals` |
| Channels between partitions | at most 30 um, no cells or signals | 19.68 um, none | | `make channels` |
| Static IR drop, partition and top shares | 1.0% and 2.0%, 3% in all, VDDA included | VSS 0.037% and 0.323% (VDD 0.036% and 0.291%), VDDA 0.127% at 15 mA | | `make drop-split` |
| VDDA and VSSA current density at 15 mA | technology LEF's DC limits | 1.50 mA/um on 10 um TopMetal2 straps, limit 16 mA/um | | `make vdda-density` |
| Scan shift through every chain | pattern out after exactly the chain's length | 4 partition chains (379, 380, 379, 379) and 8 top chains (483 to 484, and 1,518 through each partition) | | `make corr-scan-sim top-scan-sim` |
| No unknown control output after reset, Icarus | none | none | | `scripts/reset_x.sh` |
| Antennas with the strict deck, top GDS | ratio at most 220 | none over | | `make antenna-strict` |
| Cells in all levels | about 71,000 | 73,207 synthesized, buffers and ties aside; 108,030 placed, spares included | | sign-off figures `all_levels_cells`, `placed_cells` |
| Power on the workload | | 122.3 mW at the top (clock 7.1 mW, leakage 6.5 uW), 23.8 mW in each partition (clock 4.7 mW, leakage 4.3 uW) | | sign-off `power` |

`DATA_WIDTH` is 14 bits, the width whose synthesis came nearest the size
estimates (`runs/sizing.rst`, and `doc/plan.rst`, section Size).

## Releases

Release 1.3 is being built. It changes the record's sum field to the power
sum shifted right by `2W - 8` and adds a revision code in bits 7:4 of every
`ID` register (`doc/interface.rst`, sections Records and Revision code), in the
metal and via layers alone on release 1.2's base: `make signoff` rebuilds the
base as release 1.2 built it and checks it against release 1.2's recorded
checksums (`make base-compare`), then the stage `7_eco` of each level connects
spare cells and routes only the changed nets (`doc/plan.rst`, section Release
1.3 change in metal only), and sign-off judges the changed layouts with a
`[frozen]` section that keeps the base layers, pins, outline and clock tree.
Until its release run lands, every figure in this README is release 1.2's.

Release 1.2 is commit `c547bd3` for the flow, constraints and checks,
`aef0d5d` for the hand-off and comparison scripts, and `499d582` for the spare
check's negative run, built by the release 1.2 run, with its records and
documents in the commits that follow. It keeps the
RTL frozen at `3aa4fa6`. Against release 1.1 it adds spare cell groups at both
levels on a staggered grid, locked after legalization and checked on the final
databases (`make spares`), shows that two builds from empty folders give the
same final DEF and stream at both levels (`make rebuild-compare`), repairs
hold at the slow corner in the top's ECO rounds and closing stages, limits
transitions to 0.8 ns on data and 0.4 ns on clocks with a slew stage on the
extracted wires at both levels, and has `make handoff` write the mean clock
arrivals and each level's spare list. `runs/release_1_2.rst` has the table of
1.1 against 1.2 and the trials that led to the release.

Release 1.1 is commit `42bf1ad` for the flow, constraints and checks, and
`009dcf1` for the hand-off scripts, built by the release 1.1 run, with its
records and documents in the commits that follow. It keeps the RTL frozen at
`3aa4fa6`. Against release 1.0 it takes the core clock skew apart and fixes
each part where it arises (the partition's clock gates and early leaves, the
top's far registers and early leaves, those that share a leaf with an SRAM
among them, the partition pins sized on sign-off's extraction), times the ECO
rounds one corner a session as sign-off does, times the tracking link also
against `core_clk_o`, with the forwarded clock tapped ahead of the link
registers, and gives the top's shift-mode timing models the forwarded clock's
path from `ring_clk_i`. `runs/release_1_1.rst` has the table of 1.0 against
1.1 and the runs that led to the release.

Release 1.0 is the flow of commit `f976d92`, built by the release 1.0 run,
with its records at `115aeae` (`runs/release.rst`). A clean clone of
`f976d92` with `make signoff` and `make handoff` rebuilds it.

`make handoff` writes both levels' views into `build/handoff/` (GDS, LEF,
Liberty at three corners, netlists with and without supplies, SPEF per corner,
SDC per mode and corner, the front-end macro's views, the spare cell lists,
the tracking link's window, the mean clock arrivals and a manifest) and reads
each back. `signoff run --release` passed at both levels on each
release run's databases. The hand-off folder is built, not committed.

## Status

Closed:
- Specification, reference model and test cases, with the model's self-checks.
- RTL of both levels, full size, frozen; the front-end macro's stub, model, LEF
  and Liberty.
- Self-checking top-level testbench with eight runs, passing from random starts
  and on the netlists of both levels (sign-off `gatesim`).
- Both levels taken to GDS by the project's own Tcl stages from an empty
  build folder, with SIGNOFF PASS at both levels (`--release`) and every own
  check of `make signoff` but the spares' reach passing, each with its
  negative run failing; the spares' negative run was run after the release
  run, with the fix of `499d582` (release 1.2 run, `runs/release_1_2.rst`).
- Spare cell groups at both levels (34 in the partition, so in each of its
  four copies, and 57 at the top), each with two scan flops, NAND, NOR,
  inverters, an AOI, an OAI, a multiplexer, an XNOR and a buffer, tied low by
  their own ties, locked after legalization and listed for the hand-off
  (`doc/plan.rst` and `doc/integration.rst`, sections Spare cells).
- Two builds of the release commit from empty folders at 8 threads give the
  same final DEF at both levels, and the same stream but for its dates.
- Every stage that repairs hold does so at the slow and the fast corner; the
  typical corner lies between them (+0.171 and +0.166 ns at sign-off).
- Transitions are held to 0.8 ns on data and 0.4 ns on clocks at both levels,
  and met at sign-off; the partition's carry chain drivers that had 1.1 ns
  edges are gone from its worst path, whose slack rose to +0.712 ns.
- The core clock skew over both levels is 0.526 ns at the slow corner, under
  the limit of 0.8 ns and the design aim of 0.65 ns; the registers spread
  over 0.187 ns in a partition and 0.210 ns at the top, and the partition
  clock pins within 12 ps of each other at the first cell inside.
- The tracking link is timed at sign-off against `core_clk_o` as well, in
  both modes.
- The ECO rounds and the closing stages time each mode and corner as sign-off
  does; `make stage-cells` records the cells that each stage adds at both
  levels, and `make stage-timing` the slack before and after them.
- The partition's views carry both modes, its on-chip variation and a pin
  slew allowance at their input checks, and the top on the views is no faster
  than flat timing on any interface by more than 8 ps (`runs/closure.rst`).
- Hand-off views with read-back checks (`make handoff`), the tracking link's
  window at `core_clk_o` for each mode and corner (`link_window.tsv`), the
  mean clock arrivals (`clock_arrivals.tsv`), the spare lists, and
  integration notes (`doc/integration.rst`). The top's shift-mode models
  carry `core_clk_o` as an arc from `ring_clk_i`, which `write_timing_model`
  leaves out.
- Coverage and mutants in CI (99.5% of lines at the partition, 99.0% at the
  top). `signoff/pending` is empty.
- The testbench reads the revision code of all five `ID` registers and judges
  the sum field at that revision's scale, on the RTL at revision 1 and 0 and
  on the release 1.2 netlists (`runs/bench_revision_code.rst`).

Open. Every limit of the specification is met; one requirement of the spare
cells is missed at one cell, and one planted fault of the hand-off's negative
run is no longer caught:
- `make spares` fails at the top: the repeater `wire14064`, which the repair
  of global routing placed at the south end of the 40 um strip east of the
  front-end macro, lies 198.5 um from the nearest group, against 100 um. The
  groups are placed after global placement where logic stands, and nothing
  stood there yet. Every other check of the spares passes at both levels.
- `make handoff-negative` fails on one planted fault: the top's shift-mode
  fast model without its arc from `ring_clk_i` to `core_clk_o` now passes the
  port comparison, which keeps one worst path per port and check; at
  `trk_valid_o` that is now the ring clock's port budget, not the bound at
  `core_clk_o`. Every other planted fault still fails. A comparison per clock
  would restore the case; it was not written.
- The spares take 3.32% of the other cells' area in the partition and 4.66%
  at the top, against about 2%, since the 100 um reach sets the count where
  the logic is spread thin (about 1.3% of the area open to standard cells).
- In the top's slew stage a second incremental route with no change writes
  its congestion report under a garbage file name in the checkout's root
  (seen twice, each time after a `reroute_changed` with no cells to place;
  `global_route -end_incremental` is then given no report name). The file
  is a build product; it was removed before `make handoff`, which would
  otherwise mark its manifest dirty. The flow was not changed after the
  release run.
- The tracking link's output hold at the fast corner is the thinnest of its
  figures, set by the discrete level of the tree that feeds `core_clk_o`;
  the 0.5 ns requirement must be agreed with the tracking channels.
- The core clock has no single buffered trunk to the middle of the strip as
  an earlier plan had it; the two trees are kept and balanced
  (`doc/plan.rst`).
- `make handoff` compares each level's Liberty with its netlist at the ports,
  but rows that no Liberty check can state (a clock that starts inside the
  level, a bound that ignores the clock latency or names inner pins) are
  listed as not representable rather than compared; at the top in func that
  is most of the ports. The top's timing models hold only the ring, reset and
  shift-mode port timing, and on them the link's hold against `core_clk_o`
  reads worse than on the netlist, since a Liberty cell cannot share a clock
  path between two arcs. `clock_arrivals.tsv` covers `func` only; the
  shift-mode mean of `ring_clk` in `doc/integration.rst` is release 1.1's.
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
- CI (`.ci/run`) on a clean clone of `58cde65` with an empty HOME passed
  (12 passed) in 19.6 minutes at 4 jobs on a quiet machine, just under the
  aim of 20 minutes. The revision 0 run and its negative run add about a
  minute, and CI has not been timed again with them.
- The release 1.3 netlists have not been run on the testbench.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-checks, the four-state reset simulation and its planted fault, the latency check and its planted stage, `signoff run --only lock,design,bench,coverage,mutants` for both levels, the testbench's workload on the RTL at revision 0 and its negative run, the flow checks of both levels through global placement (constraints, clocks, supplies) with a negative run at the top, `signoff run --early` on both levels (the top on the placed partition's abstract), and the floorplan checks with their negative tests |
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check below; about 100 minutes at 8 threads for the release 1.2 run beside a second build |
| `make handoff` | after `make signoff`: the hand-off views of both levels and the front-end macro, each read back, the tracking link's window at `core_clk_o`, and a manifest |
| `make corr-gds`, `make top-gds` | a level to GDS (`make TOP=build/other top-gds` for a trial top) |
| `make corr-eco`, `make top-eco` | release 1.3's change in metal only on a level's base (stage `7_eco`): database, DEF, netlist, stream, the partition's renewed views, and the revision 1 netlist for sign-off's equivalence check |
| `make base-compare` | the rebuilt base of both levels against release 1.2's recorded checksums (`flow/base_release_1_2.tsv`) |
| `make masks` | layer-by-layer XOR of the base and changed streams of both levels and of the top with its partitions: fails on any layer below Metal1, flags Metal5 and above |
| `make eco-nets`, `make eco-timing`, `make eco-images`, `make corr-lef-pins` | the nets that the change routed again with their lengths; slack and transitions through the patched nets; pictures of the change; the renewed LEF's pins against the base's |
| `make flat-timing`, `make clock-insertion` | flat timing and the core clock over both levels, from the sign-off runs' netlists and parasitics |
| `make boundary-compare` | the worst path through each partition interface, the top on the partition's Liberty against flat, one table |
| `make corr-ports` | every partition port behind a buffer of its own |
| `make bench-revision` | the testbench's workload on the RTL built with `ACQ_REVISION=0`, run with `+revision=0`; its negative run gives the RTL at its default revision `+revision=0` and must fail on the revision code |
| `make bench-gate GATE_NETLISTS=DIR GATE_REVISION=N` | the testbench's workload on the changed netlists `DIR/acq_engine/7_eco.v` and `DIR/acq_corr/7_eco.v` (`GATE_STAGE=6_final` for a base or release 1.2), expecting revision code `N` |
| `make latency`, `make mutant-proofs` | the two fixed latencies on the RTL; the equivalence proofs of two surviving mutants (about 9 minutes) |
| `make utilization channels drop-split vdda-density` | the floorplan and supply targets |
| `make stage-cells` | the cells that each stage of both levels adds, removes and resizes, into `build/stage_cells.txt` |
| `make spares`, `make spare-images` | the spare cells of both levels on their final databases; both levels drawn with the spares highlighted |
| `make slews`, `make stage-timing` | the worst data and clock transitions at the slow corner on sign-off's parasitics; setup and hold before and after the closing stages |
| `make rebuild-compare REBUILD=<other build>` | the final DEF and stream of both levels against another build of the same commit |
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
