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

The picture is the routed design of run 11 (commit f051d84, `runs/11_frozen_rtl_signoff.rst`): the five macro
columns (bank 0, bank 1, tag RAM, bank 2, bank 3) in one row, the L2 port and
miss unit on the south band, the pipeline above the row, the AHB slave and
CSRs at the west end and the gather buffer at the east end.

## Status

The RTL is frozen at commit 1c446f2, with a die of 334.80 x 83.70 um and
GATHER_ENTRIES = 128 (`doc/plan.rst`, "RTL freeze"). A later RTL change needs
a reason from a report, a review finding or a failing test.

The flow's stages built the routed database and GDS of that RTL in a second
checkout of the same scripts (run 11). Copied into this build folder, every
stage was up to date by content, and `make signoff` then gave **SIGNOFF PASS**
from the sign-off command: 28 checks passed, and frozen,
antenna (no rules in the kit), rebuilt, levels, faults and record (first
recording of `runs/signoff.csv`) had nothing to judge. The project's own
checks then ran on the same database (see below). The RAM views are typical
only, so every timing, power and IR figure that passes through a RAM is an
estimate, and the drc check ran the kit's deck on 62 of the die's 306 windows,
as the command samples them.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty, extracted | 900 MHz (1111 ps) | +14.2 ps WNS (func); shift +443 ps | f051d84, run 11, signoff |
| Hold at FF, 10 ps uncertainty, extracted | met | +0.5 ps (func and shift) | f051d84, run 11, signoff |
| Fabric clock | 300 MHz, asynchronous | included in the setup and hold figures above | f051d84, run 11, signoff |
| Port registers from their mean clock arrival | ASAP7: within 5% of the period or 30 ps | 16.4 ps | f051d84, run 11, signoff |
| Hit load latency | at most 6 cycles | 6 | f051d84, run 11, signoff bench |
| Gather latency | at most 4 cycles | 4 | f051d84, run 11, signoff bench |
| Load bandwidth | 14.4 GB/s | 14.4 GB/s | f051d84, run 11, signoff bench |
| Gathers per cycle | 1.0 | 1.0 | f051d84, run 11, signoff bench |
| Store issue cycles | 2 | 2 | f051d84, run 11, signoff bench |
| Crossing load issue cycles | 2 | 2 | f051d84, run 11, signoff bench |
| Placed instances | about 48,000 | 50,593 (46,740 standard cells, 3,844 taps, 9 macros; fill aside) | f051d84, run 11 |
| Utilization | 47% at the start | 46.9% at the floorplan, 48.4% routed | f051d84, run 11 |
| Outline | 4:1 | 334.80 x 83.70 um (4.000:1) | f051d84, run 11 |
| Routing | M1 to M7 for signals, M8 and M9 for power | 0 router markers, 0 drc violations, 536,507 um of wire | f051d84, run 11, signoff |
| Static IR drop | within 3% per rail | 1.56% (11.0 mV) at 70.6 mW | f051d84, run 11, signoff |
| SLVT share | at most 25% of cells | 9.65% (4,512 of 46,740) | f051d84, run 11, `scripts/check_vt_mix.tcl` |
| Only shapes of the new release | yes | eight fakeram_256x64 and one fakeram7_128x64 | f051d84, run 11, `scripts/check_macro_shapes.tcl` |
| Coverage | 90% of lines and branches | 98.9% lines, 98.4% branches (98.5% and 98.0% in run 11, before the new `+test=ahb` case) | c51343c, `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 95% | f051d84, run 11, signoff |
| Gate-level simulation | every run passes | 24 of 24 items, synthesized and final netlists (run 11, and again with the new `+test=ahb` case) | f051d84, run 11; c51343c, `signoff --only gatesim` |

Runs are the records under `runs/`, and `runs/runs.csv` holds the table of
all runs. `runs/signoff.csv` holds the figures that the sign-off command
compares each later run with.

Known weaknesses:

- Hold at FF has only 0.5 ps of slack after extraction. The ECO stage repairs
  only a negative slack, so no margin was added.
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

`make ci` took 24 minutes on this machine from a clean clone of commit f9aeb72
with an empty HOME, coverage included (25 to 29 minutes on earlier commits),
over the 20 minutes aimed at. The flow through global placement sets the
time, and the function checks run alongside it.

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
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | the back end, stage by stage (`eco` repairs only what fails on the extracted routed database) |
| `make routed-image` | `runs/routed.png`, which also needs ImageMagick's `convert` |
| `make handoff` | the hand-off views in `build/handoff/` (GDS, LEF, Liberty and SPEF per corner, netlists, plain SDC per mode) |
| `make handoff-views` | the small views (LEF, Liberty, SDC), staged in `build/handoff_stage/` and compared with those committed in `handoff/` |
| `make handoff-checks` | the hand-off SDC against the sign-off SDC, and the timing model against the routed block |
| `make signoff` | the flow to GDS and the small hand-off views, the whole sign-off command, then the project's own checks (`make own-checks`) |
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
