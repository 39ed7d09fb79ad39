# Cupola-SSU

Cupola-SSU is the indexed scatter row-store unit of a GPU shader core. It takes
tiles of 32 rows of 64 bytes from the core into an eight-bank staging buffer,
computes each row's L1 address from a 32-bit index (base + index × pitch),
merges rows that share a 128-byte line, keeps writes to one line in order and
returns each tile buffer to the core once every row is written. The block is
one flat level, `cupola_ssu`, in ASAP7 at 1.06 GHz, with nine register-file
macros (eight staging banks and the index queue) and a 59-slot write tracker.

![Floorplan of run R7: die and core outline, the macro row, cell density and the M6 and M7 wiring](runs/r7_floorplan.png)

Run R7 (flow of commit 0f36c92), routed and filled after its three ECO
rounds: the die and core outline, the register-file row on the south edge
(index queue, then the staging banks in facing pairs), standard-cell density
in four shades of blue in 2 µm bins, and the M6 and M7 wiring drawn faintly.
The dense region in the middle of the band is the write tracker.

## Status

The RTL is frozen (`runs/rtl_freeze.rst`). The design is **not signed off**.

E18 is the whole run of R7 in a fresh checkout. `make signoff NUM_CORES=12`
started at commit bd261a1; the checkout was moved to 3b8652f before the ECO
stage began and stopped after the second ECO round, and `make signoff
NUM_CORES=12 SIGNOFF_JOBS=14` at 0f36c92 then found every earlier stage's
stamp matching its inputs and ran the third round, the GDS, sign-off and the
own checks. The placed database came out byte for byte as E17's. The tree
stage now bounds every clock net (`runs/tree_r7.rst`): register leaves of at
most 16 registers within 22 µm, no tree sink more than 20 µm from its
driver, a buffer for each macro clock pin and at each clock port, clock gates
sized to `ICGx3`, and the added levels balanced. Both modes' constraints
hold every pin of the clock trees to 60 ps, and an own check reads that
limit at every tree pin on the final layout. The ECO now has three rounds;
the first also buffers clock nets whose extracted slew is near the limit,
and the third reroutes the nets of the second round's last router markers.

Sign-off gave **SIGNOFF FAIL** with two failed checks. The clock-pin slew
is closed: 23.7 ps at TT at worst against 60 ps, and the `clocks` check
failed only because its pending row was still listed (now removed). Setup
at SS in `func` misses by 19.0 ps on 3 endpoints, from `td_valid` to a
descriptor table clock gate's enable, and stands in `signoff/pending`. The figures below are E18's; `runs/signoff.csv` holds
its sign-off figures.

The A1 stepping has its RTL and bench as patches in `eco/`, its model and
Murphi runs, its ECO stage (`make a1`), sign-off configuration and layer
comparison, tried on E17 (`runs/a1_eco.rst`): equivalence, frozen layers
and placement, DRC and LVS pass, and setup misses by 26.8 ps on the T2
advance. On E18 the same stage, with the fix that the E17 tries led to,
meets every A1 path in the flow's timing (T2 advance +52.4 ps), its layer
comparison is clean and its 17 chains shift; A1's own sign-off run has not
been made. `make views` builds A0's and A1's views
and `make views-check` reads them into a parent session
(`runs/views_e17.rst`). A0's views were built from E18 and passed
`views-check` (parent session at SS and FF, LEF pins against the GDS).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.943 ns, setup slack ≥ 0 | **−19.0 ps** in `func` on 3 endpoints (`shift`: +777.2 ps) | E18, sign-off |
| Hold | slack ≥ 0 | +2.7 ps FF, `func` and `shift` | E18, sign-off |
| Port registers within 5% of the mean clock arrival | 47.15 ps | 40.8 ps at SS, 31.3 ps at TT, 26.1 ps at FF | E18, sign-off |
| Clock-pin slew at TT | 60 ps | 23.7 ps at worst, 0 of 9,250 pins over (E17: 84.6 ps) | E18, sign-off |
| Clock-path transition, every tree pin, SS and FF, both modes | 60 ps (constraints) | pass | E18, own check and sign-off `electrical` |
| Slew, capacitance | Liberty limits | pass | E18, sign-off |
| Placed standard cells (taps aside) | about 50,000 | 55,151 | E18, sign-off |
| Starting utilization | 48% | 47.7% computed, 48.5% placed | R5 (R7's placement is the same) |
| Final utilization | | 64.2% of the row area (sign-off, with taps and macros: 67.1%) | E18, own check |
| Die (fixed at RTL freeze) | at most 17,874.2 µm², W = 2H | 189.072 × 94.536 µm, 17,874.1 µm² | F1, E18 sign-off |
| SLVT share of cells | at most 28% | 10.29% | E18, own check |
| Spare cells | 2 to 3% of cell area, a set in every 25 µm window | **1.90%**, 31 of 32 windows | E18, own check |
| Setup slack left for the A1 gates (T2 advance, STATUS read) | 100 ps | 113.5 ps, 2,562.7 ps | E18, own check |
| Index to first beat | at most 16 cycles | 12 | bench `latency`, E18 sign-off |
| Sustained rate at R = SLOTS − 11 | at least 1,000 rows per 1,000 cycles | 1,000 | bench `workload`, E18 sign-off |
| Coverage, mutants, bench on RTL and netlists | sign-off bars | pass | E18, sign-off |
| Equivalence, crossings, structure | sign-off bars | pass | E18, sign-off |
| Static IR drop per rail | at most 3% (21.0 mV) | VDD 10.44 mV (1.49%), an estimate | E18, sign-off |
| DRC, LVS, routing | clean | clean | E18, sign-off |

The own checks of `make signoff` (floorplan, utilization, clock-path
transition at every tree pin, four-state reset check on the RTL and the
final netlist, scan shift through all 17 chains, A1 readiness and slack,
SLVT share) passed on E18 except the spares check, which stands in
`signoff/pending`: the spares are 1.90% of the final cell area, which the
tree stage grew, and the legalizer moved the BUF spares of one window into
its neighbour. The run table and a record of each run that decided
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
