# Cupola-SSU

Cupola-SSU is the indexed scatter row-store unit of a GPU shader core. It takes
tiles of 32 rows of 64 bytes from the core into an eight-bank staging buffer,
computes each row's L1 address from a 32-bit index (base + index × pitch),
merges rows that share a 128-byte line, keeps writes to one line in order and
returns each tile buffer to the core once every row is written. The block is
one flat level, `cupola_ssu`, in ASAP7 at 1.06 GHz, with nine register-file
macros (eight staging banks and the index queue) and a 59-slot write tracker.

![Floorplan of run E19: die and core outline, the macro row, cell density and the M6 and M7 wiring](runs/e19_floorplan.png)

Run E19 (flow of commit 669030b), routed and filled after its three ECO
rounds: the die and core outline, the register-file row on the south edge
(index queue, then the staging banks in facing pairs), standard-cell density
in four shades of blue in 2 µm bins, and the M6 and M7 wiring drawn faintly.
The dense region in the middle of the band is the write tracker.

## Status

**Main is not signed off.** It holds the work towards release 1.1, which
rebuilds the `clk` tree and its hold repair for power and area on the same
RTL, floorplan, outline and pins (specification, sections Clock tree and
DFT; record `runs/tree_e20.rst`). The tree stage builds the tree level by
level from the leaves, clones every clock gate into the leaves it drives,
sizes each buffer and gate for its load, and hangs the leaves of one
cluster on one driver, and the scan chains walk the clusters.

Run E24 is release 1.1's flow from an empty build folder at 12 threads
(record `runs/release_1_1.rst`). `make signoff` at ca8f88a ran A0's whole
sign-off on it: 27 checks passed and one goal failed, macro power
74.069 mW against 1.0's 74.05 mW, now in `signoff/pending` with its cause
(staging bank 5's read-data gates placed farther from its pins than on
E22). Against release 1.0 it gives clock network power 7.87 mW (1.0:
17.17 mW, goal at most 10.0), sequential power 8.18 mW (8.28), total power
96.12 mW (106.32 mW), mean clock latency 0.363 ns (0.583 ns, goal 0.400),
register skew 0.062 ns (0.165 ns, goal 0.100), 46,188 cells (55,723) and
7,534.3 µm² (9,080.8 µm²), with setup +3.7 ps at SS and hold +3.6 ps at
FF (+1.3 and +3.3 ps). Every own check of A0 passed. The A1 stage stopped
twice on E24's database and was fixed (the anchor's inputs behind repair
buffers, and a scan chain pair that was already in order). A1, made again
at 30a025f with 16 spare gates, 3 spare flops and 46 nets, keeps 87.5 ps on
the T2 advance, and its layer comparison with E24 is clean. A1's sign-off
at 30a025f passed 28 checks and failed on the same macro power goal
(74.07 mW). The hand-off views now time mode `shift` through the scan
inputs of registers behind clock gates, which the kit's clock gate arcs had
hidden from OpenSTA (integration notes, section Views). The
placement stage now puts each register file output's gate beside its pin
(c6aa2d4), and run E25 with that change reached GDS at the end of this work
(46,229 cells, flow timing +7.2 ps setup at SS), not yet signed off. One
uninterrupted `make signoff` at a release commit and `signoff run
--release` have not run, so release 1.1 is not made. The figures below are release 1.0's. To rebuild release
1.0, check out b68f279 and run `make signoff`.

**Release 1.0** is commit b68f279, with both steppings signed off. `make
signoff` at c93591d, in a fresh checkout whose flow stages were all current
from the E19 run, gave **SIGNOFF PASS** for `cupola_ssu` (A0, 28 checks
passed, 6 not applicable) and for `cupola_ssu_a1` (A1, 29 passed, 5 not
applicable), and every own check passed. `signoff run --release` then gave
SIGNOFF PASS on both configurations at b68f279, which adds only the two
steppings' recorded figures and notes to c93591d (A0's also at c93591d). The record `runs/release_1_0.rst` gives the
runs, their times and what was taken from earlier runs.

A0 is run E19 (`runs/closure_e19.rst`), a whole run from the spares stage
with the stages up to the scan swap taken from E18 by their matching stamps.
A1 is the metal-only ECO (`make a1`) on E19's final database, made with 16
spare gates, 3 spare flops and 47 nets (`runs/a1_eco.rst`). Its layer
comparison with A0 is clean and it adds, removes, resizes or moves no cell.
The RTL is frozen (`runs/rtl_freeze.rst`). `runs/signoff.csv` holds the
figures of both sign-off runs.

| Target (the specification's) | Limit | A0 (E19) | A1 (on E19) | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.943 ns, setup slack ≥ 0 | +1.3 ps in `func` (`shift`: +760.8 ps) | +1.3 ps (`shift`: +760.0 ps) | sign-off |
| Hold | slack ≥ 0 | +3.3 ps FF, both modes | +3.4 ps FF, both modes | sign-off |
| Port registers within 5% of the mean clock arrival | 47.15 ps | 33.9 ps at SS, 25.8 ps at TT, 21.3 ps at FF | 33.9 ps at SS | sign-off |
| Clock-pin slew at TT | 60 ps | 27.7 ps, 0 of 9,292 pins over | 27.7 ps | sign-off |
| Clock-path transition, every tree pin, SS and FF, both modes | 60 ps (constraints) | 50.0 ps at worst (SS, `func`), 0 over | same tree | own check (A0), sign-off `electrical` (both) |
| Slew, capacitance | Liberty limits | pass | pass | sign-off |
| Placed standard cells (taps aside) | about 50,000 | 55,723 | 55,723 | sign-off |
| Starting utilization | 48% | 49.0% placed | as A0 | own check |
| Final utilization | | 64.6% of the row area | as A0 | own check |
| Die (fixed at RTL freeze) | 17,874.0 to 17,874.2 µm², W = 2H | 189.072 × 94.536 µm, 17,874.1 µm² | as A0 | F1, sign-off |
| SLVT share of cells | at most 28% | 10.21% | as A0 (no cell changed) | own check |
| Spare cells | 2 to 3% of cell area, a set in every 25 µm window | 2.54%, 32 of 32 windows | 16 gates and 3 flops used | own check, A1 stage |
| Setup slack left for the A1 gates (T2 advance, STATUS read) | 100 ps | 127.4 ps, 2,546.1 ps | used by A1 (+25.3 ps, +2,483.6 ps after the change) | own check, A1 stage |
| Index to first beat | at most 16 cycles | 12 | 12 | bench `latency`, sign-off |
| Sustained rate at R = SLOTS − 11 | at least 1,000 rows per 1,000 cycles | 1,000 | 1,000 | bench `workload`, sign-off |
| Coverage, mutants, bench on RTL and netlists | sign-off bars | pass | pass (patched bench) | sign-off |
| Equivalence, crossings, structure | sign-off bars | pass | pass, with the patched RTL and the held flag's crossing | sign-off |
| Static IR drop per rail | at most 3% (21.0 mV) | VDD 12.80 mV (1.83%), VSS 9.46 mV (1.35%), estimates | VDD 12.73 mV (1.82%), VSS 9.38 mV (1.34%), estimates | sign-off |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| Base layers and placement against A0 | no difference | | none, 16 layers and 235,057 cells | own check `layer-compare` |
| Scan shift, every chain | pass | 17 of 17 | 17 of 17 | own check |
| Hand-off views load and time in a parent session, LEF pins match the GDS | pass | pass at SS and FF, 1,571 pins | pass at SS and FF, 1,571 pins | own check `views-check` |

Every figure comes from `make signoff` at c93591d on E19 and its A1 stage,
except the A1 stage's own path slacks, which its flow timing gives. The
own checks of A0 (floorplan, utilization, clock-path transition at every
tree pin, four-state reset check on the RTL and the final netlist, scan
shift, A1 readiness and slack, SLVT share, spares) and of A1 (layer
comparison, scan shift, views of both steppings) all passed. Figures that
rest on the register files' typical-only views and behavioural models are
estimates. Sign-off takes each register file's power from the kit's typical
Liberty view, 5.83 mW at the workload, where the specification budgets
2.5 mW for a staging bank and 1.5 mW for the index queue, so its IR drop is
judged at more than twice the budgeted macro current.

Open at release 1.0, with their reasons in the integration notes: the
Liberty views carry no on-chip variation and no view of mode `shift` is
written; the route, global-route, ECO-route and A1-stage timing reports read
the constraints before the parasitics, so their port-path figures are off by
the reference register's offset (the ECO rounds and sign-off read them in
the right order); the first ECO round's route on E19 left 269 markers,
most of them on the round's own slew buffer nets in the macro row, which
the later rounds cleared, and why E18 left only 35 was not analysed. The run
table and a record of each run that decided something are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cupola_ssu` (frozen) |
| `macros/` | behavioural models of the register-file macros and of the two kit cells used in RTL |
| `tb/` | self-checking top-level testbench and its runs |
| `model/` | Python reference model and the Murphi models of the messages and of the tracker pipeline |
| `doc/` | specification, interface, design review, models, integration notes |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | synthesis settings for OpenROAD-flow-scripts and the own Tcl stages |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, the locked limits, the supply feed points and the pending list |
| `runs/` | run table, run records, pictures and the sign-off figures (`signoff.csv`) |

## Tools

The project needs the `signoff` command, which is its sign-off (only
`SIGNOFF PASS` is signed off), OpenROAD, OpenROAD-flow-scripts with its ASAP7
platform, Yosys with `read_slang`, KLayout, Verilator, Icarus Verilog, rumur
(for `make model`) and Python 3 with NumPy and pytest.

## Use

The test command, which continuous integration runs:

    make ci

It runs the reference model's tests, `signoff run signoff/cupola_ssu.toml
--only lock,design,bench,mutants,coverage`, the flow from synthesis through
placement, `signoff run --early` on the placed database and the floorplan
check. On a clean clone of commit 5e8c47b, `.ci/run` took 1,263 s, with
other runs on the machine for its first half (8b9f72e: 1,481 s beside a
12-core flow run). Running the sign-off groups and the flow side by side
with `make -j 3 ci` ran the synthesis of OpenROAD-flow-scripts twice at
once, and one run read the other's half-written memory report, so CI stays
serial. Other targets:

| Target | Does |
|---|---|
| `make signoff` | the flow from synthesis to GDS where its inputs changed, then A0's whole `signoff` run and own checks beside the A1 stage, A1's whole `signoff` run, its layer comparison and scan shift, and both steppings' views with their checks; logs in `build/signoff_a0.log` and `build/signoff_a1.log` (2 h 51 min in run S1, with every flow stage current) |
| `make signoff-a0`, `make signoff-a1` | one stepping's part of `make signoff`, on the final database at hand |
| `make a1`, `make layer-compare`, `make a1-scan-shift` | the A1 stage from A0's final database, and its own checks |
| `make synth floorplan pdn scan_swap spares place scan_stitch cts global_route route eco eco_route eco2 eco2_route eco3 eco3_route gds` | one flow stage each, restarting from the stage whose inputs changed |
| `make views` | hand-off views from the final database (see the integration notes) |
| `make model` | both Murphi models, outside CI (about three minutes) |
| `make bench` | every bench run under Verilator |
| `make checks`, `make scan-shift`, `make a1-slack`, `make utilization` | the own checks, one at a time |
| `make ir-map` | drop map of the macro row from the last whole sign-off run |
| `make clock-census`, `make tree-picture` | tree cells by role and hold cells by stage and endpoint, and a picture of the clock trees, for `CENSUS_DB` or `TREE_DB` (the final database by default) |

Build results go to `build/`, which is best made a link to a folder outside
the checkout.
