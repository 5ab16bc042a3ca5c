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
from a report, a review or a failing test, given in its commit message, as
release 1.3's sum field, release 1.4's reset mends and release 1.6's sample
capture mend have.

## Targets and results

Every figure comes from the release 1.6 run (`runs/release_1_6.rst`). `make
signoff` on a clean clone of `f4c3bd3` with an empty build folder built both
levels at 8 threads and ran every sign-off and own check in 77 minutes, `23
passed, 2 failed`: the top's sign-off failed only `record`, since its layout
is new, and `make spares` fails at the top as listed under Open. The
partition's layout is release 1.5's (DEF and netlist byte for byte, the
stream but for its dates), and its sign-off passed with `record`. The top's sign-off then ran again with
`--record` on the same layout and passed, `make handoff` ran on the same
folder, and `signoff run --release` at both levels from the project root.
Sign-off times every mode and corner with extracted parasitics. The
partitions' timing at the top rests on their abstract Liberty, and the flat
run checks it with the partitions' own netlist and parasitics.

| Target | Limit | Measured | Margin | Run |
|---|---|---|---|---|
| Sustained interval between round starts | at most 8,400 cycles | 8,304 | 96 cycles | `signoff`, bench `test=workload` |
| Round latency, first word to fourth record | about 7,260 cycles | 7,263 | | same |
| Top spectrum read to partition input register | at most 4 cycles | 4 | 0 | `make latency` |
| Butterfly bank read to bank write | at most 6 cycles | 6 | 0 | same |
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 checks (lock included) | | `signoff run` |
| Partition setup and hold, both modes, three corners | no negative slack | +0.784 ns (func, slow), +0.038 ns (func, fast) | | same |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 31 checks (lock included) | | same |
| Top setup and hold, both modes, three corners | no negative slack | +0.111 ns (func, slow), +0.069 ns (func and shift, fast) | | same |
| Clock tree transitions, every pin of both levels' trees, `func` and `shift` alike | at most 0.4 ns (the constraints' `-clock_path` limit) | partition 0.333, 0.202 and 0.125 ns; top 0.319, 0.246 and 0.202 ns (slow, typical, fast) | 0.067 ns (partition, slow) | `make slews` |
| Data transitions at the slow corner | 0.8 ns (`doc/plan.rst`, Design rules), and each pin's Liberty limit | partition 0.633 ns, top 0.639 ns | | sign-off `electrical`; figures from `make slews` |
| Tracking link against `core_clk_o`, both modes | outputs valid 4.0 ns before the edge and held 0.5 ns after it; `trk_ready_i` valid 4.0 ns after the edge (`doc/interface.rst`) | outputs change 0.636 ns after the edge at the fast corner and are stable 5.559 ns before the next at the slow corner; `trk_ready_i` hold +0.241 ns (fast), setup +2.568 ns (slow) | 0.136 ns (hold), 1.559 ns (setup) | sign-off; figures from `make handoff` (`link_window.tsv`) |
| Flat timing, both levels, both modes, slow and fast | no negative slack | func +0.128 and +0.038 ns, shift +4.664 and +0.069 ns (setup at slow, hold at fast) | | `make flat-timing` |
| Partition interfaces, top on the views against flat | views no faster than flat by more than 30 ps | pass; at each interface's worst path the views are 13 to 17 ps more pessimistic than flat on setup (0.535 ns on the func reset bound, 0.072 ns on the shift one), and at most 9 ps faster on hold, up to 63 ps more pessimistic | | `make boundary-compare` |
| Core clock insertion delay, every flop and SRAM pin of both levels | at most 5.1 ns | 3.624 ns (slow) | 1.476 ns | `make clock-insertion` |
| Core clock skew over the same pins | at most 0.8 ns (design aim 0.65 ns) | 0.495 ns (slow), 0.174 ns (fast) | 0.305 ns (0.155 ns under the aim) | same |
| Register spread at the slow corner | design aim 0.25 ns in each level | partition 0.140 ns, top 0.271 ns (aim missed by 21 ps) | | same |
| Partition clock pins, spread at the slow corner | design aim 30 ps | 28 ps at the first cell inside, flat | | `make clock-insertion` |
| Spare cell groups | every standard cell within 100 um of a group; about 2% of the cell area; none removed, moved or resized after legalization | partition 32 groups, 544 cells, 8,361 um2 (3.10%), farthest cell 99.3 um; top 57 groups, 969 cells, 14,893 um2 (4.64%), 2 cells beyond 100 um, farthest `wire14566` at 122.9 um (missed); every spare in place, tied and open, none used | | `make spares` |
| Utilization with the macros placed, partition | 54% | 54.0% (60.3% routed, sign-off's count, spares included) | | `make utilization` |
| Utilization with the macros placed, top (own cells, SRAMs, macro outside the partition row) | 52% | 52.8% (60.1% routed) | | same |
| Outline | 2:1, long side east to west; die at most 1,068,300 and 6,378,300 um2 | top die 3,567.4 x 1,787.9 um, partition 861.6 x 1,239.8 um | | sign-off `goals` |
| Channels between partitions | at most 30 um, no cells or signals | 19.68 um, none | | `make channels` |
| Static IR drop, partition and top shares | 1.0% and 2.0%, 3% in all, VDDA included | VSS 0.037% and 0.317% (VDD 0.041% and 0.292%), VDDA 0.127% at 15 mA | | `make drop-split` |
| VDDA and VSSA current density at 15 mA | technology LEF's DC limits | 1.50 mA/um on 10 um TopMetal2 straps, limit 16 mA/um | | `make vdda-density` |
| Scan shift through every chain | pattern out after exactly the chain's length | 4 partition chains of 380 and 8 top chains (483 to 484, and 1,521 through each partition) | | `make corr-scan-sim top-scan-sim` |
| No unknown control output after reset, Icarus | none | none | | `scripts/reset_x.sh` |
| Antennas with the strict deck, each level's stream with the SRAMs' and partitions' layouts | cumulative metal ratio at most 200, the technology LEF's limit | no net over 200 in the partition's stream nor in the top's | | `make antenna-strict` |
| Cells in all levels | about 71,000 | 73,114 synthesized, buffers and ties aside; 109,170 placed, spares and diodes included (21,252 in each partition, 24,162 at the top) | | sign-off figures `all_levels_cells`, `placed_cells` |
| Power on the workload | | 122.0 mW at the top (clock 7.2 mW, leakage 6.5 uW), 23.7 mW in each partition (clock 4.8 mW, leakage 4.4 uW) | | sign-off `power` |

`DATA_WIDTH` is 14 bits, the width whose synthesis came nearest the size
estimates (`runs/sizing.rst`, and `doc/plan.rst`, section Size).

## Releases

Release 1.6 mends the sample capture: its held word has no reset, so a
sample reset near the end of a capture either discards the capture or
leaves it whole, at the cycle that the interface specification gives
(Resets), where release 1.5 could give that slot records of a sample that
the front-end macro never delivered. `test=capture_reset` checks that cycle
and is the eleventh run of the top's bench list, so CI and sign-off's
mutant check run it. Both levels were laid out again from synthesis with
release 1.5's flow; the partition's RTL and layout are release 1.5's. Its
flow and RTL are commit `f4c3bd3`, with its records and documents in the
commits that follow. `runs/release_1_6.rst` has the fault, the run and the
table of 1.5 against 1.6.

Release 1.5 lays both levels out again, on release 1.4's RTL, for antennas
at the edges of the hardened blocks. Every input of a hardened block (the
SRAMs in the partition; the partitions, the SRAMs and the front-end macro at
the top, but the macro's RF inputs), clocks and tied pins included, and every
standard cell input that a block drives, has a diode of its own beside it,
put in at global routing and again in every later stage that routes changed
cells; the tie cell of each tied block input stands beside the pin with its
diode; and the top's slew stage buffers a block output over its capacitance
limit on the extracted wires. `make antenna-strict` reads both levels'
streams and fails every net over the technology LEF's 200; release 1.4's
skipped the tied SRAM clocks and read only the top against 220. The release
also adds `test=capture_reset`, which showed a fault of the RTL that
release 1.6 mends. Its flow is commit `6a28e54`, with its records
and documents in the commits that follow; of those, only the commit after
`fd0152d` touches flow files, in their comments alone. `runs/release_1_5.rst` has the
faults, the runs and the table of 1.4 against 1.5.

Release 1.4 mends three faults of the reset logic and makes the clock
transition check able to fail, and lays both levels out again from
synthesis. A slot that began just after a sample reset was captured one
averaged sample late; the sample link now counts as up from the first
averaged sample after the release, and a slot that begins earlier is skipped.
The ring nodes decided writes from reset state that a core reset or a loss of
lock changed in mid ring cycle, and the twiddle RAMs' controls followed
registers that the core reset cleared asynchronously; each end of a crossing
now takes the other domain's reset on its own clock, the core end registers
its valid pulse, and the registers that drive a twiddle RAM have no reset
(`doc/plan.rst`, Resets; the interface specification's Resets section states
what software sees). `test=sample_release` and `test=reset_writes` fail on
release 1.3's RTL and pass on 1.4's, the second through simulation-only edge
checks in the RTL. `make slews` reads every clock tree pin of both levels in
both modes at the three corners, fails over 0.4 ns, has a negative run, and
runs from `make signoff`. The top keeps the core width of RTL freeze, which
the die limit requires, and a stage after its closing rounds holds register
clock pins to sign-off's 150 ps at the typical corner. Its flow is commit
`60adddb` (the partition's layout is the same at `167bc63`, and the top's up
to its closing rounds at `7b52fe7`), with its records and documents in the
commits that follow. `runs/release_1_4.rst` has the faults, the runs and the table of
1.3 against 1.4.

Release 1.3 is release 1.2's base changed in the metal and via layers alone:
the record's sum field is the power sum shifted right by `2W - 8` instead of
`2W - 5`, and every `ID` register shows a revision code in bits 7:4, 1 from
this release (`doc/interface.rst`, sections Arithmetic, Records and Revision
code). Its flow is commit `d69e2fe`, built by the release 1.3 run, with
`966dd59`, `c9f835d` and `ad5836a` fixing CI's early run, the change's timing
script and the name of the slew stages' congestion report after it (none
changes a layout), and its records and documents in the commits that follow.
Release 1.4 no longer builds that change: the stage `7_eco`, its patches
(`flow/*/eco_revision1.tsv`, `flow/common/eco_patch.tcl`), the base's record
(`flow/base_release_1_2.tsv`) and the scripts of `make corr-eco top-eco
base-compare masks eco-nets eco-timing eco-images corr-lef-pins` stay in the
tree outside the build and CI, and run at commit `34ab561`. There, `make signoff` builds each level's base as release 1.2 did (the RTL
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
- Specification, reference model and test cases, with the model's
  self-checks; release 1.3's sum field at `2W - 8` and the revision code
  (`python3 model/sum_scale.py`).
- RTL of both levels, full size, frozen at `3aa4fa6` but for release 1.3's
  sum field, release 1.4's reset mends and release 1.6's sample capture
  mend; the front-end macro's stub, model, LEF and Liberty.
- Self-checking top-level testbench with eleven runs at the top, passing from
  random starts and on the netlists of both levels (sign-off `gatesim`); CI
  runs the RTL at both revision codes. `test=capture_reset` puts a sample
  reset in each core cycle around the end of a capture and checks the cycle
  that the interface specification gives (Resets). `test=sample_release`
  and `test=reset_writes` fail on release 1.3's RTL and pass on 1.4's; the
  RTL's edge checks (simulation only,
  inside assertions) fail when a ring node's send or drop, or a twiddle RAM's
  enable, write enable or address, changes outside a clock edge's time step.
- Release 1.6 laid out from synthesis at both levels, SIGNOFF PASS at both
  (`--release` as in the table), with flat timing in both modes, the
  boundary comparison and the hand-off.
- Antennas: a diode beside every input of each hardened block and every gate
  that one drives, at both levels, and no net over the technology LEF's 200
  in either level's stream with the SRAMs' and partitions' layouts (`make
  antenna-strict`, which fails on its planted case).
- Every own check of `make signoff` passing but the top's spare reach
  (Open, and `signoff/pending`), each with its negative run failing, `make
  slews` among them.
- Clock tree transitions at most 0.4 ns at every pin of both levels' trees, in
  both modes and at the three corners (`make slews`); data transitions held
  to 0.8 ns.
- Spare cell groups at both levels, tied low by their own ties, locked after
  legalization; the hand-off lists each spare.
- The tracking link is timed at sign-off against `core_clk_o` as well, in
  both modes.
- Hand-off views with read-back checks (`make handoff`), compared per port,
  check and clock; the tracking link's window at `core_clk_o`
  (`link_window.tsv`), the mean clock arrivals in both modes
  (`clock_arrivals.tsv`), the spare lists, and integration notes
  (`doc/integration.rst`).
- Coverage and mutants in CI (99.5% of lines at the partition, 99.0% at the top).
- CI (`.ci/run`) on a clean clone of `8cb7109`, the release's records, with
  an empty HOME passed (13 passed) in 19.9 minutes at 4 jobs with nothing
  else running, under the aim of 20 minutes (20.4 minutes on `f4c3bd3`
  beside the release run). The commits after it change the README and run records only.

Open. Every locked limit is met:
- The top's spare groups miss the 100 um reach at two of 18,638 logic cells:
  the farthest, `wire14566`, a repeater of the global route's repair,
  stands 122.9 um from a group (`make spares`; `signoff/pending`). Release
  1.5 missed it at two cells as well (194.7 um), release 1.4 met it. A group
  on every free stretch of rows would cover such cells; not built.
- The flow keeps no margin between `check_antennas`, which counts an SRAM's
  own wire apart by its LEF, and the strict deck: `repair_antennas` at
  `-ratio_margin 50`, in a session that read the routed partition of the
  first run, found no violation on a net that `check_antennas` read at
  191.82 and the strict deck at 201.84. After detailed routing it repairs
  only what `check_antennas` finds over 200 (4 diodes at the top and 1 in
  the partition on this run). The strict deck on both streams is the check;
  it passes on this layout.
- The partition has no stage that holds register clock pins to 150 ps at the
  typical corner; its tree meets it with room (66 ps, sign-off
  `clock_slew_ps`).
- The partition's floorplan still sizes its core from its netlist; its
  outline came out as release 1.3's (1,068,246 um2 against 1,068,300), but the
  next netlist that grows may cross the limit as the top's did.
- The bench cannot drop the PLL lock in mid ring cycle (the front-end model
  drops it when `pll_en` or `pll_cfg` changes, on a ring edge), so the edge
  checks of the ring nodes are exercised by core resets only; the lock pass
  of `test=reset_writes` checks outcomes. No structural check covers other
  registers that an asynchronously asserted reset could reach; the mends
  were found by reading the RTL of both levels' crossings and twiddle paths.
- The front-end macro's `core_clk` and `sample_clk` have no transition in its
  views, so `make slews` lists them as ideal edges, and the slews at the test
  clock muxes' inputs behind them rest on that ideal edge and the wire.
- The testbench's eleven runs take about 70 s at the top (sign-off
  `rtl_simulation_s`, release run), against the 40 s that sign-off's bench
  note asks for; the partition's ten take 33 s.
- A design aim of the clock trees is missed on this layout: the top's
  registers spread over 0.271 ns at the slow corner (3.353 to 3.624 ns)
  against 0.25 ns (0.459 ns in release 1.5, 0.252 ns in release 1.4). The
  cause was not analysed. The skew over both levels, 0.495 ns, stays under
  the 0.65 ns aim and the 0.8 ns limit, and the partition clock pins lie
  within 28 ps (aim 30 ps).
- The tracking link's output hold at the fast corner is the thinnest of its
  figures, set by the discrete level of the tree that feeds `core_clk_o`;
  the 0.5 ns requirement must be agreed with the tracking channels.
- The core clock has no single buffered trunk to the middle of the strip as
  an earlier plan had it; the two trees are kept and balanced
  (`doc/plan.rst`).
- `make handoff` lists 900 of 3,792 port rows as not representable (a clock
  that starts inside the level, a bound that ignores the clock latency or
  names inner pins); at the top in func that is most of the ports.
- Mutants that survive, each with its reason in `tests/mutants/README.rst`:
  two proved equivalent (`make mutant-proofs`), the rest argued.
- The spares take about 3% of the other cells' area in the partition and 5%
  at the top, against about 2%, since the 100 um reach sets the count where
  the logic is spread thin.
- The partition is 10% above its cell estimate at 14 bits and the top 22%
  below. The locked cell limits (28,000 and 30,000) are twice the
  requirements' estimates; they only loosen the size bar.
- The testbench's alignment search covers the first 32 raw samples after the
  start, which holds for the ring clock at 40 ns.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-checks, the four-state reset simulation and its planted fault, the latency check and its planted stage, `signoff run --only lock,design,bench,coverage,mutants` for both levels, the testbench's workload on the RTL at revision 0 and its negative run, the flow checks of both levels through global placement (constraints, clocks, supplies) with a negative run at the top, `signoff run --early` on both levels (the top on the placed partition's abstract), and the floorplan checks with their negative tests |
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check below; the partition's layout took 10 minutes at 8 threads in the release 1.6 run, the top's 35 minutes, and the whole run 77 minutes |
| `make handoff` | after `make signoff`: the hand-off views of both levels and the front-end macro, each read back, the tracking link's window at `core_clk_o`, and a manifest |
| `make corr-gds`, `make top-gds` | a level to GDS (`make TOP=build/other top-gds` for a trial top) |
| `make flat-timing`, `make clock-insertion` | flat timing and the core clock over both levels, from the sign-off runs' netlists and parasitics |
| `make boundary-compare` | the worst path through each partition interface, the top on the partition's Liberty against flat, one table |
| `make corr-ports` | every partition port behind a buffer of its own |
| `make bench-revision` | the testbench's workload on the RTL built with `ACQ_REVISION=0`, run with `+revision=0`; its negative run gives the RTL at its default revision `+revision=0` and must fail on the revision code |
| `make bench-gate GATE_NETLISTS=DIR GATE_REVISION=N` | the testbench's workload on the final netlists `DIR/acq_engine/6_final.v` and `DIR/acq_corr/6_final.v`, expecting revision code `N` |
| `make latency`, `make mutant-proofs` | the two fixed latencies on the RTL; the equivalence proofs of two surviving mutants (about 9 minutes) |
| `make utilization channels drop-split vdda-density` | the floorplan and supply targets |
| `make stage-cells` | the cells that each stage of both levels adds, removes and resizes, into `build/stage_cells.txt` |
| `make spares`, `make spare-images` | the spare cells of both levels on their final databases; both levels drawn with the spares highlighted |
| `make slews`, `make stage-timing` | every clock tree pin of both levels against the clock transition limit, both modes at three corners on sign-off's parasitics, with the worst data pin beside it (`build/targets/slews.tsv`); setup and hold before and after the closing stages |
| `make rebuild-compare REBUILD=<other build>` | the final DEF and stream of both levels against another build of the same commit |
| `make corr-scan-sim top-scan-sim`, `make antenna-strict` | scan shift at both levels, the strict antenna deck on each level's stream |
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
