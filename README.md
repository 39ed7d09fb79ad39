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

The RTL is frozen (`runs/rtl_freeze.rst`). A0 is signed off: `make
signoff-a0` on run E19 gave **SIGNOFF PASS** for `cupola_ssu` (28 checks
passed, 6 not applicable) and every own check passed. A1 is **not signed
off**: its sign-off run with the fixed A1 script had not finished when this
was written (below).

E19 is a whole run from the spares stage in a fresh checkout
(`runs/closure_e19.rst`), with the stages up to the scan swap taken from E18
by their matching stamps. It fixed the two misses that E18 left. The spares
stage now sizes its sets for the final cell area and the place stage fixes
them, so they are 2.54% of the final cell area with a full set in all 32
windows. The ECO rounds now read the extracted parasitics before the
constraints, so their port budgets count from the same reference register
as sign-off's, and the third ECO round repairs timing as the second does.
`make gds` ran from 9627749 to 7f50014 (the checkout was moved ahead of each
stage that changed, before it started) and `make signoff` at 669030b rebuilt
the third ECO round, the GDS and the A1 stage. Its A0 sign-off showed
`slack` failing only on the pending row that E18 had left, so it was
stopped, the rows were removed, and `make signoff-a0 SIGNOFF_JOBS=10` at
f21a7a2 gave the verdict above on the same database. `runs/signoff.csv`
holds its figures.

The A1 stage on E19 fed the held flag's reset from the reset synchronizer's
own output, which slowed the root of the reset tree by 64 ps, and A1's
sign-off failed on setup at SS (−59.9 ps on clock gate enables behind the
reset); the 17 checks that had finished before it was stopped passed. The A1
script now takes the reset through a spare buffer beside the synchronizer
(b67605a), and `make a1` with it met every path. A1's sign-off with it
(`signoff run signoff/cupola_ssu_a1.toml -j 8 --record -D
flow=build/flow_a1_fix -D a0=build/flow` at 4560304) passed every check that
had finished, `slack` among them (setup at SS in `func` +1.3 ps and hold at
FF +3.3 ps, A0's own paths), but its bench, gate-level, mutant and power
checks were still running and it gave no verdict. Its layer comparison with
A0 (16 base layers, 235,057 cells), scan shift (17 of 17 chains) and both
steppings' views with their checks passed. No release has been made.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.943 ns, setup slack ≥ 0 | +1.3 ps in `func` (`shift`: +760.8 ps) | E19, sign-off |
| Hold | slack ≥ 0 | +3.3 ps FF, `func` and `shift` | E19, sign-off |
| Port registers within 5% of the mean clock arrival | 47.15 ps | 33.9 ps at SS, 25.8 ps at TT, 21.3 ps at FF | E19, sign-off |
| Clock-pin slew at TT | 60 ps | 27.7 ps at worst, 0 of 9,292 pins over | E19, sign-off |
| Clock-path transition, every tree pin, SS and FF, both modes | 60 ps (constraints) | 50.0 ps at worst (SS, `func`), 0 over | E19, own check and sign-off `electrical` |
| Slew, capacitance | Liberty limits | pass | E19, sign-off |
| Placed standard cells (taps aside) | about 50,000 | 55,723 | E19, sign-off |
| Starting utilization | 48% | 49.0% placed | E19, own check |
| Final utilization | | 64.6% of the row area | E19, own check |
| Die (fixed at RTL freeze) | at most 17,874.2 µm², W = 2H | 189.072 × 94.536 µm, 17,874.1 µm² | F1, E19 sign-off |
| SLVT share of cells | at most 28% | 10.21% | E19, own check |
| Spare cells | 2 to 3% of cell area, a set in every 25 µm window | 2.54%, 32 of 32 windows | E19, own check |
| Setup slack left for the A1 gates (T2 advance, STATUS read) | 100 ps | 127.4 ps, 2,546.1 ps | E19, own check |
| Index to first beat | at most 16 cycles | 12 | bench `latency`, E19 sign-off |
| Sustained rate at R = SLOTS − 11 | at least 1,000 rows per 1,000 cycles | 1,000 | bench `workload`, E19 sign-off |
| Coverage, mutants, bench on RTL and netlists | sign-off bars | pass | E19, sign-off |
| Equivalence, crossings, structure | sign-off bars | pass | E19, sign-off |
| Static IR drop per rail | at most 3% (21.0 mV) | VDD 12.80 mV (1.83%), VSS 9.46 mV (1.35%), estimates | E19, sign-off |
| DRC, LVS, routing | clean | clean | E19, sign-off |

The own checks of `make signoff-a0` (floorplan, utilization, clock-path
transition at every tree pin, four-state reset check on the RTL and the
final netlist, scan shift through all 17 chains, A1 readiness and slack,
SLVT share, spares) all passed on E19. The run table and a record of each run that decided
something are in `runs/`. Figures that rest on the
register files' typical-only views and behavioural models are estimates.
Sign-off takes each register file's power from the kit's typical Liberty
view, 5.83 mW at the workload, where the specification budgets 2.5 mW for a
staging bank and 1.5 mW for the index queue, so its IR drop is judged at
more than twice the budgeted macro current.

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
| `make signoff` | the flow from synthesis to GDS where its inputs changed, then A0's whole `signoff` run and own checks beside the A1 stage, A1's whole `signoff` run, its layer comparison and scan shift, and both steppings' views with their checks; logs in `build/signoff_a0.log` and `build/signoff_a1.log` (hours) |
| `make signoff-a0`, `make signoff-a1` | one stepping's part of `make signoff`, on the final database at hand |
| `make a1`, `make layer-compare`, `make a1-scan-shift` | the A1 stage from A0's final database, and its own checks |
| `make synth floorplan pdn scan_swap spares place scan_stitch cts global_route route eco eco_route eco2 eco2_route eco3 eco3_route gds` | one flow stage each, restarting from the stage whose inputs changed |
| `make views` | hand-off views from the final database (see the integration notes) |
| `make model` | both Murphi models, outside CI (about three minutes) |
| `make bench` | every bench run under Verilator |
| `make checks`, `make scan-shift`, `make a1-slack`, `make utilization` | the own checks, one at a time |
| `make ir-map` | drop map of the macro row from the last whole sign-off run |

Build results go to `build/`, which is best made a link to a folder outside
the checkout.
