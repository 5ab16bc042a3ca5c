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

Every figure comes from the release 1.3 run: `make signoff` on a clean clone
of `d69e2fe` with an empty build folder (116 minutes at 8 threads, `29 passed,
2 failed`: the spare cells' reach at the top, a miss of the base, and
`make eco-timing`, a fault of that script fixed in `c9f835d` and run again on
the same databases), then `make handoff` on the same folder, and
`signoff run --record` and `--release` at both levels with the clone at
`ad5836a` (`runs/release_1_3.rst`). The commits after `d69e2fe` change no
layout: CI's early run, the timing script, and the name under which two slew
stages and the closing stages write a congestion report (a build of that
change from a copy of the run's folder gave the same base).
Sign-off times every mode and corner with extracted parasitics. The
partitions' timing at the top rests on their abstract Liberty, and the flat
run checks it with the partitions' own netlist and parasitics.

| Target | Limit | Measured | Margin | Run |
|---|---|---|---|---|
| Sustained interval between round starts | at most 8,400 cycles | 8,304 | 96 cycles | `signoff`, bench `test=workload` |
| Round latency, first word to fourth record | about 7,260 cycles | 7,263 | | same |
| Top spectrum read to partition input register | at most 4 cycles | 4 | 0 | `make latency` |
| Butterfly bank read to bank write | at most 6 cycles | 6 | 0 | same |
| Partition sign-off, on the layout changed in metal only | SIGNOFF PASS | PASS, 30 checks (with `frozen`); `--release` PASS, 31 checks (lock included) | | `signoff run` |
| Partition setup and hold, both modes, three corners | no negative slack | +0.710 ns (func, slow, SRAM read), +0.083 ns (func, fast) | | same |
| Top sign-off, on the layout changed in metal only, with the partition's renewed views | SIGNOFF PASS | PASS, 31 checks (with `frozen`); `--release` PASS, 32 checks (lock included) | | same |
| Top setup and hold, both modes, three corners | no negative slack | +0.142 ns (func, slow, scan port path from `u_corr3`), +0.080 ns (shift, fast) | | same |
| Largest transition at the slow corner, data and clock nets | 0.8 and 0.4 ns (`doc/plan.rst`, Design rules), and each pin's Liberty limit | partition 0.631 and 0.358 ns, top 0.682 and 0.254 ns | 0.118 and 0.042 ns | sign-off `electrical`; figures from `make slews` |
| Tracking link against `core_clk_o`, both modes | outputs valid 4.0 ns before the edge and held 0.5 ns after it; `trk_ready_i` valid 4.0 ns after the edge (`doc/interface.rst`) | outputs change 0.698 ns after the edge at the fast corner and are stable 4.962 ns before the next at the slow corner; `trk_ready_i` hold +0.190 ns (fast), setup +2.616 ns (slow) | 0.198 ns (hold), 0.962 ns (setup) | sign-off; figures from `make handoff` (`link_window.tsv`) |
| Flat timing, both levels, both modes, slow and fast | no negative slack | func +0.157 and +0.083 ns, shift +4.589 and +0.080 ns (setup at slow, hold at fast) | | `make flat-timing` |
| Partition interfaces, top on the views against flat | views no faster than flat by more than 30 ps | pass; at each interface's worst path the views are within 27 ps of flat on setup (0.761 ns more pessimistic on the func reset bound, 0.148 ns on the shift scan path) and at most 9 ps faster on hold (scan, func), up to 42 ps more pessimistic | | `make boundary-compare` |
| Core clock insertion delay, every flop and SRAM pin of both levels | at most 5.1 ns | 3.678 ns (slow) | 1.422 ns | `make clock-insertion` |
| Core clock skew over the same pins | at most 0.8 ns (design aim 0.65 ns) | 0.526 ns (slow), 0.224 ns (fast) | 0.274 ns (0.124 ns under the aim) | same |
| Register spread at the slow corner | design aim 0.25 ns in each level | partition 0.189 ns, top 0.209 ns | 0.061 and 0.041 ns | same |
| Partition clock pins, spread at the slow corner | design aim 30 ps | 12 ps at the first cell inside, flat | 18 ps | `make clock-insertion` |
| Spare cell groups | every standard cell within 100 um of a group; about 2% of the cell area; none removed, moved or resized after legalization | partition 34 groups, 8,883 um2 (3.32%), farthest cell 88.8 um; top 57 groups, 14,893 um2 (4.66%), one repeater 198.5 um from a group (a miss of the base); every spare in place; the 9 and 2 that release 1.3 uses on the patch's nets, the rest tied and open (433 and 739 left, ties aside) | missed at the top by one cell | `make spares` |
| Base of release 1.3 | release 1.2's layouts, byte for byte | final DEF, database and netlist identical to release 1.2's recorded checksums at both levels, streams identical but for their dates | | `make base-compare` |
| Release 1.3 change in metal only | no cell added, removed, moved or resized; no layer below Metal1 changed; Metal5 and above unchanged (aim) | no cell changed (sign-off `frozen`); Metal1 to Metal4 and Via1 to Via4 changed; Metal5 at one stretch of one net in the partition (four in the top with its copies); 75 and 18 nets routed again | Metal5 aim missed at one net | `make masks`, `make eco-nets` |
| Utilization with the macros placed, partition | 54% | 53.9% (60.1% routed, sign-off's count, spares included) | | `make utilization` |
| Utilization with the macros placed, top (own cells, SRAMs, macro outside the partition row) | 52% | 52.7% (59.9% routed) | | same |
| Outline | 2:1, long side east to west; die at most 1,068,300 and 6,378,300 um2 | top die 3,567.4 x 1,787.9 um, partition 861.6 x 1,239.8 um | | sign-off `goals` |
| Channels between partitions | at most 30 um, no cells or signals | 19.68 um, none | | `make channels` |
| Static IR drop, partition and top shares | 1.0% and 2.0%, 3% in all, VDDA included | VSS 0.037% and 0.321% (VDD 0.035% and 0.289%), VDDA 0.127% at 15 mA | | `make drop-split` |
| VDDA and VSSA current density at 15 mA | technology LEF's DC limits | 1.50 mA/um on 10 um TopMetal2 straps, limit 16 mA/um | | `make vdda-density` |
| Scan shift through every chain | pattern out after exactly the chain's length | 4 partition chains (379, 380, 379, 379) and 8 top chains (483 to 484, and 1,518 through each partition) | | `make corr-scan-sim top-scan-sim` |
| No unknown control output after reset, Icarus | none | none | | `scripts/reset_x.sh` |
| Antennas with the strict deck, top GDS | ratio at most 220 | none over | | `make antenna-strict` |
| Cells in all levels | about 71,000 | 73,260 in release 1.3's RTL synthesized, buffers and ties aside (73,207 in the base); 108,030 placed, spares included | | sign-off figures `all_levels_cells`, `placed_cells` |
| Power on the workload | | 121.5 mW at the top (clock 7.1 mW, leakage 6.5 uW), 23.7 mW in each partition (clock 4.6 mW, leakage 4.3 uW) | | sign-off `power` |

`DATA_WIDTH` is 14 bits, the width whose synthesis came nearest the size
estimates (`runs/sizing.rst`, and `doc/plan.rst`, section Size).

## Releases

Release 1.3 is release 1.2's base changed in the metal and via layers alone:
the record's sum field is the power sum shifted right by `2W - 8` instead of
`2W - 5`, and every `ID` register shows a revision code in bits 7:4, 1 from
this release (`doc/interface.rst`, sections Arithmetic, Records and Revision
code). Its flow is commit `d69e2fe`, built by the release 1.3 run, with
`966dd59`, `c9f835d` and `ad5836a` fixing CI's early run, the change's timing
script and the name of the slew stages' congestion report after it (none
changes a layout), and its records and documents in the commits that follow.
`make signoff` builds each level's base as release 1.2 did (the RTL
synthesized at `ACQ_REVISION=0` gives release 1.2's netlists byte for byte)
and checks it against release 1.2's recorded checksums (`make base-compare`),
then the stage `7_eco` connects 9 spares in the partition and 2 at the top and
routes only the changed nets (`doc/plan.rst`, section Release 1.3 change in
metal only), and sign-off judges the changed layouts against release 1.3's
RTL, with a `[frozen]` section that keeps the base layers, pins, outline and
clock tree. The partition's change reaches all four copies through its one
hard macro; its pins and views' ports are unchanged. `runs/release_1_3.rst`
has the table of 1.2 against 1.3, the masks that changed and the run's
faults.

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
A clean clone at `47f1e86`, the last commit of release 1.2, with `make
signoff` and `make handoff` from an empty build folder at 8 threads rebuilds
it; the base of release 1.3's `make signoff` is the same layout byte for byte.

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
- Specification, reference model and test cases, with the model's self-checks;
  release 1.3's sum field at `2W - 8` and the revision code, with the model's
  figures for both shifts (`python3 model/sum_scale.py`).
- RTL of both levels, full size, frozen at `3aa4fa6` but for release 1.3's
  change, whose reason is that specification change; the front-end macro's
  stub, model, LEF and Liberty.
- Self-checking top-level testbench with eight runs, passing from random starts
  and on the netlists of both levels (sign-off `gatesim`). It reads the
  revision code of all five `ID` registers and judges each record's sum field
  at that code's scale: release 1.2's netlists pass at revision 0, release
  1.3's at 1, and release 1.3's checked at revision 0 fail
  (`runs/bench_revision_code.rst`, `runs/release_1_3.rst`); CI runs the RTL at
  both revisions.
- Release 1.3 in metal only on release 1.2's base: the base rebuilt byte for
  byte and checked against release 1.2's recorded checksums, the change made
  by a scripted stage from a readable patch a level with no cell added,
  removed, moved or resized, SIGNOFF PASS at both levels on the changed
  layouts with `[frozen]` (`--release` as in the table), the partition's
  renewed views with their pins unchanged, flat timing in both modes, the
  boundary comparison and the hand-off on the changed layouts, and a
  layer-by-layer mask comparison that finds no change below Metal1.
- Every own check of `make signoff` passing but the spares' reach, each with
  its negative run failing (`make eco-timing` after the fix of `c9f835d`).
- Spare cell groups at both levels (34 in the partition, so in each of its
  four copies, and 57 at the top), tied low by their own ties, locked after
  legalization; the hand-off lists each spare as free or used.
- Transitions held to 0.8 ns on data and 0.4 ns on clocks at both levels; the
  core clock skew over both levels 0.526 ns at the slow corner, under the
  design aim of 0.65 ns; hold repaired at the slow and the fast corner.
- The tracking link is timed at sign-off against `core_clk_o` as well, in
  both modes.
- Hand-off views with read-back checks (`make handoff`), compared per port,
  check and clock, so that every planted fault of `make handoff-negative`
  fails again; the tracking link's window at `core_clk_o`
  (`link_window.tsv`), the mean clock arrivals in both modes
  (`clock_arrivals.tsv`), the spare lists, and integration notes
  (`doc/integration.rst`).
- The congestion report that the slew stages' incremental route wrote under a
  garbage name in the checkout's root is named where the route starts
  (`ad5836a`), which the global router honours.
- Coverage and mutants in CI (99.5% of lines at the partition, 99.0% at the
  top). `signoff/pending` is empty.

Open. Every limit of the specification is met; one requirement of the spare
cells is missed at one cell, and one aim of release 1.3 at one net:
- `make spares` fails at the top: the repeater `wire14064`, which the repair
  of global routing placed at the south end of the 40 um strip east of the
  front-end macro, lies 198.5 um from the nearest group, against 100 um. It
  is a cell of the base, which release 1.3 keeps; a group on every free
  stretch of rows wide enough for one is the fix for the next base.
- Metal5 changed at one stretch of one rewired net in the partition
  (`u_search.sum_high_q[14]`, one Metal5 shape and two Via4 cuts, so four in
  the top with its copies), against the aim of leaving Metal5 and above
  alone: the detailed router took it although the global router had no
  capacity there. The detailed router also moved a few segments of 11 signal
  nets and 37 clock nets that the patch did not touch, as it does on every run
  on a routed database; the clock tree's cells, places and sinks are the
  base's.
- The release run predates `966dd59`, `c9f835d` and `ad5836a`. `ad5836a`
  changes base stages; a build of it from a copy of the run's folder gave
  release 1.2's layouts again, but no run from an empty folder was made on
  it.
- Sign-off's mutant draw landed on one changed line (killed) and on no `ID`
  line; planted faults by hand on each changed line fail the bench.
- The spares take 3.32% of the other cells' area in the partition and 4.66%
  at the top, against about 2%, since the 100 um reach sets the count where
  the logic is spread thin (about 1.3% of the area open to standard cells).
- The tracking link's output hold at the fast corner is the thinnest of its
  figures, set by the discrete level of the tree that feeds `core_clk_o`;
  the 0.5 ns requirement must be agreed with the tracking channels. The top's
  shift model now reads `trk_ready_i` hold 0.032 ns at the fast corner against
  the netlist's 0.190, since an input on two clocks takes the larger of its
  two on-chip variation corrections.
- The core clock has no single buffered trunk to the middle of the strip as
  an earlier plan had it; the two trees are kept and balanced
  (`doc/plan.rst`).
- `make handoff` lists 897 of 3,792 port rows as not representable (a clock
  that starts inside the level, a bound that ignores the clock latency or
  names inner pins); at the top in func that is most of the ports.
- Mutants that survive, each with its reason in `tests/mutants/README.rst`:
  two proved equivalent (`make mutant-proofs`), the rest argued.
- The partition is 10% above its cell estimate at 14 bits and the top 22%
  below. The locked cell limits (28,000 and 30,000) are twice the
  requirements' estimates; they only loosen the size bar.
- The testbench's alignment search covers the first 32 raw samples after the
  start, which holds for the ring clock at 40 ns. Its eight runs take about
  50 s, above the 40 s that sign-off's bench note asks for.
- CI (`.ci/run`) on a clean clone of `ad5836a` with an empty HOME passed
  (13 passed) in 20.0 minutes at 4 jobs beside the release's sign-off runs,
  at the aim of 20 minutes; the commits after it change records and
  documents only.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-checks, the four-state reset simulation and its planted fault, the latency check and its planted stage, `signoff run --only lock,design,bench,coverage,mutants` for both levels, the testbench's workload on the RTL at revision 0 and its negative run, the flow checks of both levels through global placement (constraints, clocks, supplies) with a negative run at the top, `signoff run --early` on both levels (the top on the placed partition's abstract), and the floorplan checks with their negative tests |
| `make signoff` | both levels' base to GDS, release 1.3's change on each, `signoff run` on each, then every own check below; 116 minutes at 8 threads for the release 1.3 run |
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
