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

The picture is the routed release database (run 12, `runs/12_release_database.rst`): the five macro
columns (bank 0, bank 1, tag RAM, bank 2, bank 3) in one row, the L2 port and
miss unit on the south band, the pipeline above the row, the AHB slave and
CSRs at the west end and the gather buffer at the east end.

## Release 1.0

Release 1.0 is commit a035776. On the release database of run 12, at that
commit, `make signoff` gave **SIGNOFF PASS** (30 checks passed, rebuilt and
record among them; frozen, antenna, levels and faults had nothing to judge),
the project's own checks passed, and `make handoff-checks` failed on the
timing model (see the open items below). The whole sign-off then ran again
with `--release` on the same build and gave **SIGNOFF PASS** with the same 30
checks (run record "Release database and its sign-off", `runs/12_release_database.rst`).
A clean clone of the release commit then ran `make signoff` from an empty
build folder in one go (run 13, `runs/13_release_rebuild.rst`): every database
from placement on equalled run 12's byte for byte, the command gave **SIGNOFF
PASS** with the same 30 checks, the own checks passed, the hand-off checks
failed on the timing model alone, and `--release` on that build gave
**SIGNOFF PASS**.

The RTL is frozen at commit 1c446f2, with a die of 334.80 x 83.70 um and
GATHER_ENTRIES = 128 (`doc/plan.rst`, "RTL freeze"). The release database is
the one that `make signoff` builds from a clean checkout, with each stage at
its pinned thread count (`flow/flow.mk`): run 12 built it from an empty build
folder and the sign-off command gave **SIGNOFF PASS** on it. Run 12 was not
one invocation: its ECO stage stopped on an error in its own script, and after
the fix (commit 1350ad1, the ECO script only) `make signoff` went on in the
same build folder, where every stage through detailed routing was up to date
by content. `doc/handoff.rst`
is the hand-off note and `doc/release_notes.rst` lists what the release holds.
The RAM views are typical only, so every timing, power and IR figure that
passes through a RAM is an estimate, and the drc check ran the kit's deck on
62 of the die's 306 windows, as the command samples them.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty, extracted | 900 MHz (1111 ps); aim +10 ps | +11.9 ps WNS (func); shift +440 ps | 1350ad1, run 12, signoff |
| Hold at FF, 10 ps uncertainty, extracted | met; aim +5 ps | +8.9 ps (func and shift) | 1350ad1, run 12, signoff |
| Fabric clock | 300 MHz, asynchronous | included in the setup and hold figures above | 1350ad1, run 12, signoff |
| Port registers from their mean clock arrival | ASAP7: within 5% of the period or 30 ps | 16.4 ps | 1350ad1, run 12, signoff |
| Hit load latency | at most 6 cycles | 6 (aligned 6, unaligned within a line 6, line-crossing 7) | a035776, signoff bench |
| Gather latency | at most 4 cycles | 4 (index 4, stride 4) | a035776, signoff bench |
| Load bandwidth | 14.4 GB/s | 14.4 GB/s | a035776, signoff bench |
| Gathers per cycle | 1.0 | 1.0 | a035776, signoff bench |
| Store issue cycles | 2 | 2 (line-crossing store 3) | a035776, signoff bench |
| Crossing load issue cycles | 2 | 2 | a035776, signoff bench |
| Placed instances | about 48,000 | 51,461 (47,608 standard cells, 3,844 taps, 9 macros; fill aside) | 1350ad1, run 12 |
| Utilization | 47% at the start | 46.9% at the floorplan, 48.7% routed (cells and macros over the core) | 1350ad1, run 12 |
| Outline | 4:1, die at most 28,023 um2 | 334.80 x 83.70 um (4.000:1), 28,022.76 um2 | 1350ad1, run 12, signoff goals |
| Routing | M1 to M7 for signals, M8 and M9 for power | 0 router markers, 0 drc violations, 536,964 um of wire | 1350ad1, run 12, signoff |
| Static IR drop | within 3% per rail | 1.56% (11.0 mV) at 70.6 mW | 1350ad1, run 12, signoff |
| SLVT share | at most 25% of cells | 9.49% (4,517 of 47,608) | 1350ad1, run 12, `scripts/check_vt_mix.tcl` |
| Only shapes of the new release | yes | eight fakeram_256x64 and one fakeram7_128x64 | 1350ad1, run 12, `scripts/check_macro_shapes.tcl` |
| Coverage | 90% of lines and branches | 98.9% lines, 98.4% branches | 1350ad1, run 12, signoff |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 95%; the survivor proved equivalent by `scripts/prove_mutant_92.sh` | 1350ad1, run 12, signoff; a035776 |
| Gate-level simulation | every run passes | 24 of 24 items, synthesized and final netlists | 1350ad1, run 12, signoff |
| Hand-off views | rebuilt equal to the committed ones | LEF, Liberty SS and FF, SDC func and shift: 5 of 5 equal | a035776, run 12 database, signoff rebuilt |

Runs are the records under `runs/`, and `runs/runs.csv` holds the table of
all runs. `runs/signoff.csv` holds the figures that the sign-off command
compares each later run with.

Open, and known weaknesses:

- The fast timing model's clock-to-output arcs hold only the longest path, so
  hold at the block's outputs reads up to 251 ps better from the model than on
  the routed netlist. `scripts/check_timing_model.sh` fails on it, so
  `make handoff-checks`, and with it the exit status of `make signoff`, fail.
  It is listed in `signoff/pending`, and `doc/integration.rst` gives every
  difference and what the model leaves out.
- Each mode's hand-off SDC is exact for setup at SS and hold at FF only.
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
- The ECO stage's retry on a pin without access point (DRT-1231) and its
  fallback, a full route on the kept guides, have never run: run 12's ECO met
  no such pin.
- The flow's own timing, with both corners in one session, reads setup on the
  input-port paths about 11 ps better than the sign-off command does, so the
  ECO stage's setup margin (20 ps) is set for that gap.

`make ci` took 18.5 minutes from a clean clone of commit a035776 with an
empty HOME, coverage and mutants included, while a place-and-route run used 12
of the machine's 15 cores.

## Using it

You need the tools of the chip image: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs
Debian's `rumur`, and `scripts/prove_mutant_92.sh` needs SymbiYosys (`sby`)
with ABC.

| Command | What it does |
|---|---|
| `make ci` | the test command: the function checks (lock, design, bench, mutants, coverage), then synthesis through global placement with the constraint, floorplan and scan checks, the withdrawn-macro test and `signoff run --early` |
| `make synth`, `floorplan`, `pdn`, `place` | one stage each, redone when the content of its inputs changes |
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | the back end, stage by stage (`eco` repairs every endpoint below its margin on the extracted routed database, setup 12 ps with SS alone and hold 8 ps with FF alone; `final` reports each corner and mode in a session of its own) |
| `make routed-image` | `runs/routed.png`, which also needs ImageMagick's `convert` |
| `make handoff` | the hand-off views in `build/handoff/` (GDS, LEF, Liberty and SPEF per corner, netlists, plain SDC per mode and corner) |
| `make handoff-views` | the small views (LEF, Liberty, SDC), staged in `build/handoff_stage/` and compared with those committed in `handoff/` |
| `make handoff-checks` | the hand-off SDCs against the sign-off SDCs at both corners, and the timing models against the routed block |
| `make handoff-model-case` | the timing-model check on a copy of the views with one wrong arc, which must fail |
| `make signoff` | the flow to GDS and the small hand-off views, the whole sign-off command, the project's own checks (`make own-checks`, the survivor-92 proof included), then `make handoff-checks` |
| `make model` | the two Murphi models (outside CI) |

Build results go to `build/`, which you can make a link to a cache folder.
`scripts/kit_setup.sh` (run by the flow) makes the run-time platform in
`build/kit/asap7`, without any view of the withdrawn fakeram_256x128.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `andijan_lsu` |
| `tb/`, `model/` | top-level testbench, L2 model, RAM models, reference model, Murphi models |
| `flow/` | constraints by mode, synthesis settings, the project's OpenROAD stages |
| `scripts/` | kit set-up and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface, design review, protocol models, verification, integration notes |
| `handoff/` | the small hand-off views of the release database (abstract, timing models, constraints), as `make handoff-views` writes them |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's own checks are shown failing on |
