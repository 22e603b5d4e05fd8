# Andijan-LSU

Andijan-LSU is the vector load/store unit of one vision DSP core. It takes
decoded memory operations from the core's issue stage over a valid/ready
request and returns 128-bit load and gather data with the destination tag. It
holds a 16 KB two-way L1 data cache with 64-byte lines (tags in one
fakeram7_128x64, data in four 16-byte column banks of two fakeram_256x64 each),
a line-crossing buffer for unaligned loads, byte-rotate networks for loads and
stores, a 128-entry gather buffer with eight read ports, a blocking refill and
write-back port to the cluster L2, and control and status registers behind an
AHB-Lite slave on the fabric clock. It is implemented flat on ASAP7 at 900 MHz
in a 4:1 strip.

![Routed layout](runs/routed.png)

The picture is release 2.0's routed database of run 22, drawn by `make
routed-image`: the five macro columns (bank 0, bank 1, tag RAM, bank 2, bank
3) in one row, the L2 port and miss unit on the south band, the pipeline above
the row, the AHB slave and CSRs at the west end and the gather buffer at the
east end.

## Release 2.0 (in progress)

Release 2.0 is a new base-layer release that brings the block from release
1.1's 70.7 mW to at most 55 mW at the sustained workload, with release 1.2's
function (ERROR_ADDR keeps the first L2 error, ID version 0x02). Release 1.2's
RTL change is folded into `rtl/`, and its bench, L2 model and reference model
are locked. Each RAM's clock now passes a gate of its own at its clock pin,
opened only in cycles in which the RAM is read or written, because the RAM
views charge 1.345 pJ on every clock edge whether or not the RAM is enabled
(implementation plan, "Power"). A leakage-recovery stage after routing swaps
cells with slack to a slower Vt. A CSR command ends only once the L2 has
accepted its last write-back, so STATUS.BUSY reads 1 until then (interface
specification, "Control and status registers").

Release 2.0 is not signed off yet. Run 22 rebuilt it from a clean clone of
commit 02679ed with an empty build folder, and the figures below are that
run's. The command gave SIGNOFF PASS, and the own checks failed on one spare
kit, which commit 920969d mends. `signoff run --release` has not been run.

| Target | Bound | Measured | Commit, run |
|---|---|---|---|
| Power at the locked workload, typical corner | at most 55.0 mW (goal) | **51.98 mW** (release 1.1: 70.68 mW); RAMs 39.64 mW, clock tree 3.95, registers 4.48 | 02679ed, run 22, signoff power |
| Leakage and SLVT share | not above release 1.1's (1.237 mW, 9.32%) | 1.197 mW; SLVT 3.46% (1,671 of 48,290 cells) | 02679ed, run 22, signoff power and `scripts/check_vt_mix.tcl` |
| Setup at SS, both modes | at least +10 ps | +19.3 ps (func), +445.7 ps (shift) | 02679ed, run 22, signoff slack |
| Hold at FF, both modes | at least +5 ps | +12.1 ps (func and shift) | 02679ed, run 22, signoff slack |
| Latencies, throughput, function | the locked bench | hit 6, gather 4, 14.4 GB/s; bench 16 of 16, gatesim 24 of 24 | 02679ed, run 22, signoff bench and gatesim |
| Outline, pins, supply pins | release 1.1's | 334.80 x 83.70 um; LEF equal to release 1.1's byte for byte | 02679ed, run 22, `make handoff-views` |
| Floorplan utilization | at most 48% | 46.9% at the floorplan | 02679ed, run 22 |
| Static IR drop | within 3% | 1.07% (7.5 mV) | 02679ed, run 22, signoff ir |
| Clock-pin slew at TT | at most 60 ps | 32.1 ps | 02679ed, run 22, signoff clocks |
| Port registers from their mean arrival | 30 ps | l2 group 20.9 ps at SS (`scripts/report_clock_skew.tcl`); 32.6 ps over all `clk` port registers by the command, within its 55.5 ps | 02679ed, run 22 |
| Routing and DRC | no marker | 0 router violations, 0 drc violations (sampled windows) | 02679ed, run 22, signoff |
| Coverage, mutants | 90%; 85% of 30 and 70% of 20 in control | passed; survivor 92 proved equivalent by `scripts/prove_mutant_92.sh` | 02679ed, run 22, signoff and own checks |
| Spare kits | 40 kits inside their groups | **missed**: six cells of kit south 04 lie 0.11 um into the macro row; mended in 920969d, whose placement has all 112 south spare cells below the row (run 23) | 02679ed, run 22, `scripts/check_floorplan.tcl` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`lock` not applicable in the clone; record renewed with `--record`); own checks FAIL on the spare kit above; hand-off checks PASS | 02679ed, run 22 (run record 22) |

`.ci/run`, which calls `make ci`, passed in 27 minutes 53 seconds from a
clean clone of commit 2faf2f8 with an empty HOME, beside run 23's detailed
routing on the same machine.

Open for release 2.0:

- A layout of commit 920969d through sign-off, and then the release run with
  `signoff run --release`. Run 23 was that layout and was stopped: its placement
  had every south spare cell below the macro row, but its routed setup at SS
  came out at +6.0 ps, and the ECO route after a two-cell repair ended with 69
  router markers across the block (run record 23).
- The route and ECO stages count the router's markers but do not stop on
  them, so a database with markers can go on to the later stages.
- The l2 port registers met the 30 ps target in run 22 (20.9 ps) but missed
  it in run 21 (30.7 ps), with the same flow. There, south-band registers sat
  on leaves behind two level-5 clock nets that cross the macro row and arrive
  late with the slow slew of the long route. The flow has no step that keeps
  level nets off the macro row, so the miss can return with another
  placement.
- Registers clocked without work are not gated yet. The power table shows
  about 2.2 mW at the clock pins of `u_issue.history`, `u_miss.line_wdata`,
  `u_tags.valid`, `u_tags.dirty`, `u_csr.counter` and
  `u_store_align.window_data`, whose outputs change in at most 2.5% of the
  cycles.
- The RAM clocks arrive 21 to 33 ps after the mean of the `clk` registers at
  SS (`scripts/report_clock_skew.tcl`, run 22), as in release 1.1 (16 to 29
  ps). The tap search found no tree net within 40 um of a gate that brings its
  RAM closer to the registers beside it, given the gate's 50 ps at SS.
- The leakage stage uses setup down to 20 ps at SS by design, or down to the
  routed slack when that is lower (19.3 ps in run 22), so later metal changes
  have about 9 ps of room above the target.
- The gate assertion exists only in the RTL, so the netlist simulations rely
  on the bench's data checks, which caught every gate-enable fault tried
  (verification notes, "Release 2.0 RAM clock gates"). Behind a closed gate
  the locked RAM models hold their last output, so a lost read can return
  stale data that happens to be right. Stores at line offsets 0 to 48 are
  reached only by the random run's draws (at least 11 times each).
- The power saving rests on the kit's typical-only RAM views, which charge
  every clock edge. A compiled RAM whose internal clock stops while it is
  disabled would show a smaller saving.

## Earlier releases

Releases 1.1 and 1.2 rebuild from their release commits: clone the repository,
check out 3609315 (release 1.1) or 9881fd1 (release 1.2, which also builds
1.1), and run `make signoff` there. Run 20 did this for 9881fd1 from a clean
checkout with no step by hand and gave SIGNOFF PASS for both releases, with
the own and hand-off checks passing and every database equal to run 19's
(run record 20). The sections below describe the repository as it stood at
those commits.

## Release 1.2 (commit 9881fd1)

Release 1.2 is the first change after tape-out, a metal-only ECO on the
release 1.1 database. ERROR_ADDR keeps the first L2 error since L2_ERR last
read 0, and ID reads version 0x02 (interface specification, "Control and
status registers"). The frozen RTL (commit 1c446f2), the flow scripts and the
release 1.1 configuration are unchanged, so `make` still rebuilds release 1.1.
The RTL change and the bench and model change are patches in `eco/`, which
make applies to a copy under `build/eco1/src`. The ECO is a script on the
release 1.1 final database (`eco/eco1_patch.tcl` and the stages after it in
`eco/eco.mk`). It uses six spare cells of two west kits, reroutes 16 nets and
changes seven masks (M1 to M4, V1 to V3), and its configuration
`signoff/andijan_lsu_eco1.toml` holds V4 to M9, the base layers, ports, pins,
outline and clock tree in `[frozen]`.

Run 19 cloned commit 63ccc82 into a fresh checkout with an empty build
folder and ran one `make signoff ECO_SIGNOFF_FLAGS=--record`. It rebuilt
release 1.1 equal to runs 14 and 17 (databases by md5, views equal to the
committed ones), built the ECO on it, and gave **SIGNOFF PASS** for both
configurations (30 checks each, `rebuilt` and `frozen` among them), with the
own and hand-off checks of both passing; it exited 0 after 2 hours 51
minutes. `signoff run --release` on the same build then gave **SIGNOFF PASS**
for both (release 1.1: 30 checks; release 1.2: 31, its record of 33 figures
compared). One step was done by hand: the
`signoff` target of 63ccc82 did not build release 1.2's patched sources and
reference netlist, so `make eco-synth` was run in that checkout before the
command started; commit 10a82d0 adds the dependency, and a clean run of it has
not been made (run record 19). Run 18 had built the same ECO database in the
main build folder (run record 18).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty, extracted | 900 MHz (1111 ps); aim +10 ps | +30.3 ps WNS (func); shift +421.5 ps | 63ccc82, run 19, signoff |
| Hold at FF, 10 ps uncertainty, extracted | met; aim +5 ps | +8.4 ps (func and shift) | 63ccc82, run 19, signoff |
| Function of the change | ERROR_ADDR keeps the first error; ID version 0x02 | bench 16 of 16 items (twelve runs, `test=release_1_2` among them); gatesim 24 of 24 on the synthesized and ECO netlists | 63ccc82, run 19, signoff |
| Equivalence | ECO netlist equal to the patched RTL's netlist | equiv 6 of 6, rtl 7 of 7 | 63ccc82, run 19, signoff |
| Coverage | 90% of lines and branches | 98.9% lines, 98.4% branches | 63ccc82, run 19, signoff |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 95% | 63ccc82, run 19, signoff |
| Static IR drop | within 3% per rail | 1.56% (10.9 mV) at 70.7 mW | 63ccc82, run 19, signoff |
| Routing and DRC | no marker | 0 router markers, 0 drc violations (62 of 306 windows), 0 new corner markers around the 16 nets (`eco/eco1_drc.py`) | 63ccc82, run 19, signoff and ECO stage |
| Hand-off views | rebuilt equal to the committed ones | 7 of 7 equal (LEF equal to release 1.1's); the hand-off SDCs and timing models checked against the block | 63ccc82, run 19, signoff rebuilt and `make eco-handoff-checks` |

The ECO's own targets, goals of its configuration:

| Target | Goal | Measured | Commit, run |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | 63ccc82, run 19, signoff frozen |
| Nets rerouted | at most 16 (the implementation plan, "Release 1.2 metal ECO") | 16 | 63ccc82, run 19, signoff frozen |
| Layers held | V4 to M9 and the base layers | unchanged (frozen 16 of 16 items) | 63ccc82, run 19, signoff frozen |
| Spare cells used | from the west kits, found by query | 6 of 480 (west 04: NOR2, INV; west 01: NOR2, INV, AOI21, AO22) | 63ccc82, run 18, `scripts/report_spares.tcl` |

Open for release 1.2, and known weaknesses:

- The drc check samples 62 of the die's 306 windows. The router checks the
  corner-to-corner rule only between its own wires, so the ECO stage holds the
  new wires' corners on M1 to M3 to 20 nm against the release 1.1 GDS, which
  found eight places that the four committed routing blockages now avoid.
  Other rules that the router may not check against held wires rest on the
  sampled windows.
- A route of the touched nets in the whole database does not converge: the
  router finds 70 markers between untouched clock nets in the east end, where
  the clock-slew stage swapped drivers to their SLVT twins after routing, and
  rewires 42 untouched nets trying to clear them. The command's routing and
  drc checks pass there. The ECO therefore routes in a scratch copy that holds
  every other net as special wiring (run record 18).
- The equivalence and RTL checks compare with `scan_en` = 0 only.
- Write-backs carry no error on the L2 port, so no test can make one fail.

## Release 1.1 (commit 3609315)

Release 1.1 is the tape-out database. The RTL is frozen at commit 1c446f2,
and the targets and locked limits are those of release 1.0. Run 17 cloned
commit 3609315 into a fresh checkout with an empty build folder, and one
`make signoff SIGNOFF_FLAGS=--record` there built the design from synthesis
to GDS and the hand-off views, gave **SIGNOFF PASS** (29 checks passed,
`rebuilt` among them; frozen, antenna, levels, faults and record had nothing
to judge), and passed the project's own checks and the hand-off checks, so it
exited 0 after 2 hours 29 minutes. `signoff run --release` on the same build
then gave **SIGNOFF PASS** with 30 checks, the record compared. Every
database from the floorplan to the final one equals run 14's byte for byte
(run 14 first built release 1.1 stage by stage), and the seven small views
rebuilt equal to the committed ones.

What changed since release 1.0 (release notes, "Release 1.1"):

- The timing models are written by the project's own generator from the
  routed block at each corner, and each mode has a hand-off SDC for each
  corner. `scripts/check_timing_model.sh` and `scripts/compare_handoff_sdc.sh`
  pass, and `signoff/pending` holds no row.
- The hand-off views and their checks read the clock gates without the
  enable condition on their fall arc, as the sign-off command does, so the
  shift-mode constraints count the registers behind the gates too.
- The die, core, RAM positions and pin spans are fixed numbers, and the
  floorplan stops above 48% utilization. The committed LEF is unchanged.
- The ECO stage and the final reports time one corner to a session, so the
  flow's figures equal the command's; the ECO's margins are 12 ps for setup
  and 8 ps for hold, from the closure targets.
- 40 kits of spare cells (480 cells, 80 ties) stand in the two bands, at
  both ends and in the four bank channels.
- A clock-slew stage swaps the driver of any clock pin over 57 ps at the
  typical corner to its SLVT twin.

The RAM views are typical only, so every timing, power and IR figure that
passes through a RAM is an estimate, and the drc check ran the kit's deck on
the windows that the command samples (62 of the die's 306).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty, extracted | 900 MHz (1111 ps); aim +10 ps | +30.3 ps WNS (func, the TC path); shift +437 ps | 3609315, run 17, signoff |
| Hold at FF, 10 ps uncertainty, extracted | met; aim +5 ps | +8.4 ps (func and shift) | 3609315, run 17, signoff |
| Fabric clock | 300 MHz, asynchronous | included in the setup and hold figures above | 3609315, run 17, signoff |
| Port registers from their mean clock arrival | ASAP7: within 5% of the period or 30 ps | 25.9 ps (`clk` at SS) | 3609315, run 17, signoff |
| Clock-pin slew at typical | ASAP7: at most 60 ps | 56.3 ps | 3609315, run 17, signoff |
| Hit load latency | at most 6 cycles | 6 (aligned 6, unaligned within a line 6, line-crossing 7) | 3609315, run 17, signoff bench |
| Gather latency | at most 4 cycles | 4 (index 4, stride 4) | 3609315, run 17, signoff bench |
| Load bandwidth | 14.4 GB/s | 14.4 GB/s | 3609315, run 17, signoff bench |
| Gathers per cycle | 1.0 | 1.0 | 3609315, run 17, signoff bench |
| Store issue cycles | 2 | 2 (line-crossing store 3) | 3609315, run 17, signoff bench |
| Crossing load issue cycles | 2 | 2 | 3609315, run 17, signoff bench |
| Placed instances | about 48,000 | 52,047: 47,634 standard cells, 480 spare cells and 80 spare ties, 3,844 taps, 9 macros (fill aside) | 3609315, run 17, signoff placement |
| Utilization | 47% at the start | 46.9% at the floorplan (ceiling 48%), 48.5% routed (cells and macros over the core; 48.9% with taps) | 3609315, run 17 |
| Outline | 4:1, die at most 28,023 um2 | 334.80 x 83.70 um (4.000:1), 28,022.76 um2, fixed in the floorplan script | 3609315, run 17, signoff goals |
| Routing | M1 to M7 for signals, M8 and M9 for power | 0 router markers, 0 drc violations, 538,015 um of wire | 3609315, run 17, signoff |
| Static IR drop | within 3% per rail | 1.56% (10.9 mV) at 70.7 mW | 3609315, run 17, signoff |
| SLVT share | at most 25% of cells | 9.32% (4,491 of 48,194) | 3609315, run 17, `scripts/check_vt_mix.tcl` |
| Only shapes of the new release | yes | eight fakeram_256x64 and one fakeram7_128x64 | 3609315, run 17, `scripts/check_macro_shapes.tcl` |
| Coverage | 90% of lines and branches | 98.9% lines, 98.4% branches | 3609315, run 17, signoff |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 95%; the survivor proved equivalent by `scripts/prove_mutant_92.sh` | 3609315, run 17, signoff and own checks |
| Gate-level simulation | every run passes | 24 of 24 items, synthesized and final netlists | 3609315, run 17, signoff |
| Hand-off views | rebuilt equal to the committed ones | LEF, Liberty SS and FF, SDC func and shift at SS and FF: 7 of 7 equal | 3609315, run 17, signoff rebuilt |
| Timing models against the block | never optimistic, within 11 ps at every port | SS model: 776 ports, none better, largest difference 0.338 ps; FF model: 775 ports, none better, largest 0.001 ps; hand-off SDCs: 1,551 port slacks per mode and corner within 0.001 ps | 3609315, run 17, `scripts/check_timing_model.sh` |
| Spare cells | about 1% of the standard cells, every group present | 480 cells in 40 kits, 8 groups | 3609315, run 17, `scripts/check_floorplan.tcl` |

Runs are the records under `runs/`, and `runs/runs.csv` holds the table of
all runs. `runs/signoff.csv` holds the figures that the sign-off command
compares each later run with.

Open, and known weaknesses:

- Each timing model carries one side: the SS model setup and the longest
  paths, the FF model hold and the shortest paths. Hold at SS and setup at FF
  must be timed on the netlist and SPEF. The shift mode has no model. Input
  checks were measured with a BUFx2 driver, and the clock slew at the model's
  pin is not modelled (integration notes, "Timing models").
- The ECO's shift-mode hold session still reads the kit's clock-gate
  Liberty, in which a gate with SE held at 1 passes no clock, so it does not
  see the registers behind the gates. Its hold repair with `scan_en` free
  covers those paths, and the final reports, the hand-off views and the
  command all time them (shift hold +8.4 ps at FF).
- Two RAM clock pins can land on one clock leaf, since the tree script hangs
  each on the nearest leaf. In the release database both bank-3 RAMs share
  one, and the clock-slew stage mends its slew by a Vt swap. The tree itself
  is unchanged.
- The ECO repairs to its margins on the routed wires' parasitics, and new nets
  have none until they are routed; after the route it judges but does not
  repair again. Its DRT-1231 retry, its full-route fallback, its three-round
  bound and its stop on unrouted nets (seen only with a probe) have never run
  inside the flow.
- Clock tree and global route still load both corners in one session, which
  makes their port-path timing a few ps kinder than the command's; the ECO
  repairs what that leaves.
- The kit has no 2:1 mux cell, so a spare kit's mux is an AO22 with one of
  its inverters. The spare flops are clocked, so they add a little clock load
  and power. Release 1.2's gate-level simulation runs through the six cells
  that its ECO uses; no simulation uses the other 474.
- The equivalence and RTL checks compare only with `scan_en` = 0, and the RTL
  check rests 9 of its 18,968 compare points (`u_ahb.csr_word` bits) on 20,000
  random cycles instead of a proof.
- Mutant survivor 92 (the AG index register enable) stays a survivor in the
  sign-off command, whose own proof of it times out. `scripts/prove_mutant_92.sh`
  proves it equivalent at the outputs of the issue, gather and response path,
  from a start with every register at zero.
- The kit has behavioural models for RVT cells only. The project's own
  netlist simulations use LVT and SLVT copies renamed from them, after a check
  that each cell matches its RVT twin in Liberty and CDL, so they are
  timing-free and say nothing about the Vt itself.
- The band-fill check of the floorplan and scan check came after commit
  3609315. It passes on run 17's placed and final databases, which equal run
  14's (bank 1's channel fullest, 42.9% placed and 47.7% final, against 60%).

Release 1.0 (commit a035776, runs 12 and 13) is described in the release
notes.

`make ci` took 15 minutes from a clean clone of commit 451c5ef with an empty
HOME, coverage and mutants included, the band-fill check among the floorplan
checks. Release 1.2 added `make ci-eco` beside the other two parts, and `.ci/run`
(which calls `make ci`) then passed in 13 minutes 19 seconds from a clean clone
of commit 20ef997 with an empty HOME.

## Using it

You need the tools of the chip image: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs
Debian's `rumur`, and `scripts/prove_mutant_92.sh` needs SymbiYosys (`sby`)
with ABC.

| Command | What it does |
|---|---|
| `make ci` | the test command: the function checks (lock, design, bench, mutants, coverage), the RAM gate scan test with its failing case, then synthesis through global placement with the constraint, floorplan and scan checks, the withdrawn-macro test and `signoff run --early` |
| `make synth`, `floorplan`, `pdn`, `place` | one stage each, redone when the content of its inputs changes |
| `make cts`, `grt`, `route`, `eco`, `clock-slew`, `leakage`, `final`, `gds` | the back end, stage by stage (`cts` taps each RAM clock gate from the tree; `eco` repairs every endpoint below its margin on the extracted routed database, setup 12 ps with SS alone and hold 8 ps with FF alone; `leakage` swaps cells with slack to a slower Vt and verifies every corner; `final` reports each corner and mode in a session of its own) |
| `make routed-image` | `runs/routed.png`, which also needs ImageMagick's `convert` |
| `make handoff` | the hand-off views in `build/handoff/` (GDS, LEF, Liberty and SPEF per corner, netlists, plain SDC per mode and corner) |
| `make handoff-views` | the small views (LEF, Liberty, SDC), staged in `build/handoff_stage/` and compared with those committed in `handoff/` |
| `make handoff-checks` | the hand-off SDCs against the sign-off SDCs at both corners, and the timing models against the routed block |
| `make handoff-model-case` | the timing-model check on a copy of the views with one wrong arc, which must fail |
| `make signoff` | synthesis to GDS, the hand-off views, the sign-off command, then the own and hand-off checks; it exits 0 only on SIGNOFF PASS and every check passing (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `scripts/power_table.py` | the sign-off command's power by group (RAMs, clock tree, registers and logic by unit, buffers, leakage by Vt) from its instance table, checked against its total |
| `scripts/gate_duty.sh` | the share of cycles in which each RAM clock gate is open in the workload run, on the RTL |
| `make model` | the two Murphi models (outside CI) |

Build results go to `build/`, which you can make a link to a cache folder.
`scripts/kit_setup.sh` (run by the flow) makes the run-time platform in
`build/kit/asap7`, without any view of the withdrawn fakeram_256x128.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `andijan_lsu` |
| `tb/`, `model/` | top-level testbench, L2 model, RAM models and reference model (locked, release 1.2's), Murphi models |
| `flow/` | constraints by mode, synthesis settings, the project's OpenROAD stages |
| `scripts/` | kit set-up and the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits (release 1.2's ECO level keeps its locked limits file, though main no longer builds it) and the pending list |
| `doc/` | plan, interface, design review, protocol models, verification, integration notes |
| `handoff/` | the small hand-off views (abstract, timing models, constraints), as `make handoff-views` writes them; they are still release 1.1's until release 2.0's are committed |
| `runs/` | run table, run records and layout pictures |
| `tests/` | the RAM gate scan testbench, and under `tests/cases/` the inputs that the project's own checks are shown failing on |
