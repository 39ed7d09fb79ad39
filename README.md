# Cupola-SSU

Cupola-SSU is the indexed scatter row-store unit of a GPU shader core. It takes
tiles of 32 rows of 64 bytes from the core into an eight-bank staging buffer,
computes each row's L1 address from a 32-bit index (base + index × pitch),
merges rows that share a 128-byte line, keeps writes to one line in order and
returns each tile buffer to the core once every row is written. The block is
one flat level, `cupola_ssu`, in ASAP7 at 1.06 GHz, with nine register-file
macros (eight staging banks and the index queue) and a 59-slot write tracker.

![Routed layout of run E14, M4 to M7](runs/e14_layout.png)

Run E14 (flow of commit 4464491), the routed and filled block after its
two ECO rounds, which E17 repeated exactly, with only the M4 to M7 wiring drawn. M7 (the upright
strokes) gathers over the write tracker in the middle of the band, and
the regular upright bars are the M7 supply straps.

## Status

The RTL is frozen (`runs/rtl_freeze.rst`). The design is **not signed off**.

The block is R5's flow to detailed routing (`runs/route_r5.rst`) followed
by two ECO rounds on the routed database (`runs/eco_r5.rst`). The first
round delays the clock gates whose port registers are early, buffers nets
whose extracted slew is near the limit and repairs timing. The second
repairs the routed first round on its own extracted wires. The ECO's
detailed route drops the clock nets' non-default rule, which only the
route stage needs.

`make signoff NUM_CORES=12` ran in a fresh checkout of commit 60e4a1f
(E17). The stages up to routing matched their stamps from the build folder
of earlier sessions (R5), so the two ECO rounds, the GDS, the whole
sign-off run and the own checks ran. Both ECO rounds repeated E10 and E14
exactly, and `runs/signoff.csv` holds the sign-off figures of E17. Every
check passed except the clock-pin slew, which stands in
`signoff/pending`: 84.6 ps at TT against 60 ps on 62 of 9,250 pins, most
on leaves of the tracker's slot line gates. The tree builder hangs up to
15 of a slot's line registers on one net over about 35 × 50 µm, and such a
leaf takes over 100 µm of wire once routed. It needs a change in the tree
stage and a new run from there. A first try, which copied the leaf
buffers, was withdrawn (R6a, `runs/tree_r6a.rst`). `make views` built every hand-off view
from E17 (`runs/views_e17.rst`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.943 ns, setup slack ≥ 0 | +4.1 ps | E17, sign-off |
| Hold | slack ≥ 0 | +2.9 ps FF, `func` and `shift` | E17, sign-off |
| Port registers within 5% of the mean clock arrival | 47.15 ps | 28.6 ps at SS (R5 before its ECO: 61.3 ps) | E17, sign-off |
| Clock-pin slew at TT | 60 ps | 84.6 ps on 62 of 9,250 pins | E17, sign-off |
| Slew, capacitance | Liberty limits | pass | E17, sign-off |
| Placed standard cells (taps aside) | about 50,000 | 51,609 | E17, sign-off |
| Starting utilization | 48% | 47.7% computed, 48.5% placed | R5 |
| Final utilization | | 57.9% of the row area (sign-off, with taps and macros: 62.0%) | E17, own check |
| Die (fixed at RTL freeze) | W = 2H | 189.072 × 94.536 µm, 17,874.1 µm² | F1 |
| SLVT share of cells | at most 28% | 10.57% | E17, own check |
| Spare cells | 2 to 3% of cell area, a set in every 25 µm window | 2.11%, 32 of 32 windows | E17, own check |
| Setup slack left for the A1 gates (T2 advance, STATUS read) | 100 ps | 132.8 ps, 2,566.3 ps | E17, own check |
| Index to first beat | at most 16 cycles | 12 | bench `latency`, E17 sign-off |
| Sustained rate at R = SLOTS − 11 | at least 1,000 rows per 1,000 cycles | 1,000 | bench `workload`, E17 sign-off |
| Coverage, mutants, bench on RTL and netlists | sign-off bars | pass | E17, sign-off |
| Equivalence, crossings, structure | sign-off bars | pass | E17, sign-off |
| Static IR drop per rail | at most 3% (21.0 mV) | VDD 9.56 mV (1.37%), an estimate | E17, sign-off (map from E11) |
| DRC, LVS, routing | clean | clean | E17, sign-off |

The own checks (floorplan, utilization, four-state reset check on the RTL
and the final netlist, scan shift through all 17 chains, A1 readiness and
slack, SLVT share and spares) passed on E17 within `make signoff`. The
run table and a record of
each run that decided something are in `runs/`. Figures that rest on the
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

    make -j 3 ci

It runs the reference model's tests, `signoff run signoff/cupola_ssu.toml
--only lock,design,bench,mutants,coverage`, the flow from synthesis through
placement, `signoff run --early` on the placed database and the floorplan
check. The sign-off groups and the flow run side by side. Other targets:

| Target | Does |
|---|---|
| `make signoff` | the flow from synthesis to GDS where its inputs changed, the whole `signoff` run, then the own checks (hours) |
| `make synth floorplan pdn scan_swap spares place scan_stitch cts global_route route eco eco_route eco2 eco2_route eco3 eco3_route gds` | one flow stage each, restarting from the stage whose inputs changed |
| `make views` | hand-off views from the final database (see the integration notes) |
| `make model` | both Murphi models, outside CI (about three minutes) |
| `make bench` | every bench run under Verilator |
| `make checks`, `make scan-shift`, `make a1-slack`, `make utilization` | the own checks, one at a time |
| `make ir-map` | drop map of the macro row from the last whole sign-off run |

Build results go to `build/`, which is best made a link to a folder outside
the checkout.
