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

![Placed layout](runs/placed.png)

The picture is the placed design of run 04 (commit 6ef7d9b, `runs/04_placement.rst`): the five macro
columns (bank 0, bank 1, tag RAM, bank 2, bank 3) on the south band, the
pipeline above them, the AHB slave and CSRs at the west end and the gather
buffer at the east end.

## Status

The block is **not signed off**. The RTL, testbench, protocol models,
constraints and the flow through detailed placement exist and pass their
checks, and CI runs them. The clock tree and global route of the current RTL
meet timing with no overflow (run 08). The first detailed route, of an earlier
placement, was stopped by a shell time limit
before it wrote a database, so no routed database, GDS or whole sign-off run
exists yet, and every figure of routing, extraction, power and IR drop is
open.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 900 MHz (1111 ps) | -2.9 ps WNS, ideal clocks, after placement | 7bd012a, run 07 |
| Core clock, setup after the clock tree and global route | 1111 ps | +1.7 ps WNS, global-route parasitics | 5ea5833, run 08 |
| Core clock, hold at FF, 10 ps uncertainty | met | +10.0 ps after global route (flow, both corners in one session) | 5ea5833, run 08 |
| Fabric clock | 300 MHz, asynchronous | included in the two setup figures above (worst over both clocks) | runs 07 and 08 |
| Hit load latency | at most 6 cycles | 6 | cf38bae, bench `+test=workload` |
| Gather latency | at most 4 cycles | 4 | cf38bae, bench `+test=workload` |
| Load bandwidth | 14.4 GB/s | 14.4 GB/s | cf38bae, bench `+test=workload` |
| Gathers per cycle | 1.0 | 1.0 | cf38bae, bench `+test=workload` |
| Store issue cycles | 2 | 2 | cf38bae, bench `+test=workload` |
| Crossing load issue cycles | 2 | 2 | cf38bae, bench `+test=workload` |
| Placed instances | about 48,000 | 48,076 (44,223 standard cells besides taps) | 7bd012a, run 07 |
| Starting utilization | 47% | 47.0%, die 334.80 x 83.70 um | c45f9a6, run 02 |
| Outline | 4:1 | 4.000:1 | c45f9a6, run 02 |
| SLVT share | at most 25% of cells | 7.1% | 7bd012a, run 07 |
| Static IR drop | within 3% per rail | not measured | |
| Only shapes of the new release | yes | eight fakeram_256x64 and one fakeram7_128x64 | `scripts/check_macro_shapes.tcl` on run 07's database |
| Coverage | 90% of lines and branches | 98.9% lines, 98.4% branches | cf38bae, `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | cf38bae, `signoff --only mutants` |
| Gate-level simulation | every run passes | 22 of 22 items on the synthesized and placed netlists | 7bd012a, run 07 |

Runs are the records under `runs/` (run 07 is
`runs/07_placement_victim_reset.rst`), and `runs/runs.csv` holds the table of
all runs. The bench figures come from `signoff run signoff/andijan_lsu.toml
--only bench,mutants,coverage` on the RTL. The RAM views are typical only, so
every timing figure that passes through a RAM is an estimate.

Checks seen to fail and still open:

- the `grid` check fails on a placed database, because the placement stage
  writes cells added by repair without their supply connections (the final
  stage connects them);
- the clock tree of run 08 puts the `l2` port registers up to 36 ps from
  their group's mean with the placement estimate, against the 30 ps bar;
- the first detailed route (run 06) still had 2,933 markers at 90% of its
  third iteration when it was stopped, 769 of them spacing on M1 after the
  second, where only pin access is routed.

`make ci` took 25 to 29 minutes on this machine from a clean clone (synthesis 4,
floorplan 3, grid 2, global placement 9, checks and the early sign-off 5, with
the function checks alongside), over the 20 minutes aimed at.

## Using it

You need the tools of the chip image: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the function checks (lock, design, bench, mutants, coverage), then synthesis through global placement with the constraint, floorplan and scan checks, the withdrawn-macro test and `signoff run --early` |
| `make synth`, `floorplan`, `pdn`, `place` | one stage each, redone when the content of its inputs changes |
| `make cts`, `grt`, `route`, `final`, `gds` | the back end, stage by stage |
| `make handoff` | the hand-off views in `build/handoff/` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC) |
| `make signoff` | the flow to GDS, the whole sign-off command, then the project's own checks (`make own-checks`) |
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
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's own checks are shown failing on |
