# Cupola-SSU

Cupola-SSU is the indexed scatter row-store unit of a GPU shader core. It takes
tiles of 32 rows of 64 bytes from the core into an eight-bank staging buffer,
computes each row's L1 address from a 32-bit index (base + index × pitch),
merges rows that share a 128-byte line, keeps writes to one line in order and
returns each tile buffer to the core once every row is written. The block is
one flat level, `cupola_ssu`, in ASAP7 at 1.06 GHz, with nine register-file
macros (eight staging banks and the index queue) and a 59-slot write tracker.

![Routed layout of run R4, M4 to M7](runs/r4_layout.png)

Run R4 (flow of commit 9e0aa44, the last run drawn), detailed routing stopped after six
iterations, with only the M4 to M7 wiring drawn. M7 (the upright strokes)
gathers over the write tracker in the middle of the band, and the nine
register files stand in one row along the south edge.

## Status

The RTL is frozen (`runs/rtl_freeze.rst`). The design is **not signed off**.
The last whole `signoff` run judged the routed database of R5 without its
ECO (`runs/route_r5.rst`), because the ECO stage's detailed route has not
yet finished a run. R5 is the whole flow of commit a8b1bc2 to detailed
routing, with the fixes that the sign-off run on R4 asked for: `scan_in`
held constant in the functional mode, hold repair of the reset inputs for
the shift mode, long clock nets split after the tree is built, hold repair
that may first break setup, and M8 and M7 straps at half their former pitch.
Against R4, the `sdc` item and the shift-mode hold miss on `rst_n` are gone
and the drain's read registers meet hold. What the run left open stands in
`signoff/pending` with its figures.

The ECO stage had extracted the routed database to time it, which rewrote
its wires, so every ECO route trial on R4 diverged (E3, E5b to E5d). It now
reads the route stage's SPEF. On R5 its repair takes up the setup, hold and
slew misses in the resizer, but its detailed route (the stage `eco_route`)
has not finished a run: it stops on a pin without access (DRT-1231), which
the stage now handles by routing that net again, and its one complete pass
left 3,194 markers before a mistake in the script stopped it. `make
signoff` therefore does not yet reproduce a signed-off database, and R5 was
judged from `build/r5`, where its route database was copied and streamed by
hand.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.943 ns, setup slack ≥ 0 | −38.3 ps (6 endpoints, `read_slot` into `bank_read_row`), no ECO | R5, sign-off |
| Hold | slack ≥ 0 | −3.3 ps FF in `func` and `shift` (5 scan links), no ECO | R5, sign-off |
| Port registers within 5% of the mean clock arrival | 47.15 ps | not finished when this was written (R4: 44.2 ps) | R5, sign-off |
| Clock-pin slew at TT | 60 ps | not finished when this was written (R4: 118.5 ps on 83 of 9,250 pins) | R5, sign-off |
| Placed standard cells (taps aside) | about 50,000 | 52,019 | R4 |
| Starting utilization | 48% | 47.7% computed, 48.5% placed | R5 |
| Final utilization | | 58.0% | R4 |
| Die (fixed at RTL freeze) | W = 2H | 189.072 × 94.536 µm, 17,874.1 µm² | F1 |
| SLVT share of cells | at most 28% | 9.58% | R4 |
| Spare cells | 2 to 3% of cell area, a set in every 25 µm window | 32 of 32 windows | R4 |
| Setup slack left for the A1 gates (T2 advance, STATUS read) | 100 ps | 153.5 ps, 2,572.2 ps | R4, extracted |
| Index to first beat | at most 16 cycles | 12 | bench `latency`, R5 sign-off |
| Sustained rate at R = SLOTS − 11 | at least 1,000 rows per 1,000 cycles | 1,000 | bench `workload`, R5 sign-off |
| Coverage, mutants, bench on RTL and netlists | sign-off bars | pass | R5, sign-off |
| Equivalence, crossings, structure | sign-off bars | pass | R5, sign-off |
| Static IR drop per rail | at most 3% (21.0 mV) | VDD 9.51 mV (1.36%), VSS 8.34 mV (1.19%), an estimate | R5, sign-off |
| DRC, LVS, routing | clean | 4 DRC markers (M4.AUX.3), 6 LVS shorts, 13 markers of sign-off's router check (38 left by the router) | R5, sign-off |

The own checks (floorplan, four-state reset check, scan shift through all
17 chains, A1 readiness and slack, SLVT share and spares) last passed on R4
and were not run on R5. The figures marked R4 were not measured again on R5.
The run table and a record of each run that decided something are in
`runs/`. Figures that rest on the register files' typical-only views and
behavioural models are estimates. Sign-off takes each register file's power
from the kit's typical Liberty view, 5.83 mW at the workload, where the
specification budgets 2.5 mW for a staging bank and 1.5 mW for the index
queue, so its IR drop is judged at more than twice the budgeted macro
current.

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
check. Other targets:

| Target | Does |
|---|---|
| `make signoff` | the flow from synthesis to GDS where its inputs changed, the whole `signoff` run, then the own checks (hours) |
| `make synth floorplan pdn scan_swap spares place scan_stitch cts global_route route eco eco_route eco2 eco2_route gds` | one flow stage each, restarting from the stage whose inputs changed |
| `make views` | hand-off views from the final database (see the integration notes) |
| `make model` | both Murphi models, outside CI (about three minutes) |
| `make bench` | every bench run under Verilator |
| `make checks`, `make scan-shift`, `make a1-slack`, `make utilization` | the own checks, one at a time |
| `make ir-map` | drop map of the macro row from the last whole sign-off run |

Build results go to `build/`, which is best made a link to a folder outside
the checkout.
