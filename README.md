# Cupola-SSU

Cupola-SSU is the indexed scatter row-store unit of a GPU shader core. It takes
tiles of 32 rows of 64 bytes from the core into an eight-bank staging buffer,
computes each row's L1 address from a 32-bit index (base + index × pitch),
merges rows that share a 128-byte line, keeps writes to one line in order and
returns each tile buffer to the core once every row is written. The block is
one flat level, `cupola_ssu`, in ASAP7 at 1.06 GHz, with nine register-file
macros (eight staging banks and the index queue) and a 59-slot write tracker.

![Routed layout of run R4, M4 to M7](runs/r4_layout.png)

Run R4 (flow of commit 9e0aa44), detailed routing stopped after six
iterations, with only the M4 to M7 wiring drawn. M7 (the upright strokes)
gathers over the write tracker in the middle of the band, and the nine
register files stand in one row along the south edge.

## Status

The RTL is frozen (`runs/rtl_freeze.rst`). The design is **not signed off**.
The last whole `signoff` run judged the routed database of R4 without its
ECO and ended in `SIGNOFF FAIL` with 16 checks passed (`runs/route_r4.rst`).
Of the rest, seven are misses that stand in `signoff/pending` with their
figures: routing, LVS and DRC from 35 router markers left in the write
tracker, static IR drop on VDD, slack, slew and clock-pin slew. Four checks
(parasitics, power, constrained, exceptions) found nothing wrong and failed
only because their rows from R3 were still pending, which are now removed,
and `sdc` failed because the functional mode gave
`scan_in` a delay that no port budget of the specification covers. The
functional mode now holds `scan_in` constant instead, which passed
`constrained`, `exceptions` and `sdc` on R4 (`runs/route_r5.rst`).
The ECO stage's repair works on R4, but its detailed route diverged (run
E3), so `make signoff` does not yet reproduce a database that passes. R4 was
judged from `build/r4`, where its route database was copied and streamed
by hand.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.943 ns, setup slack ≥ 0 | −27.0 ps (4 T1 compare endpoints), no ECO; −1.44 ns from `scan_in` with the committed constraints | R4, timing checks with a false path from `scan_in`; R4, sign-off |
| Hold | slack ≥ 0 | −33.3 ps FF in `func` (53 endpoints), −56.1 ps SS in `shift` (2) | R4, sign-off |
| Port registers within 5% of the mean clock arrival | 47.15 ps | 44.2 ps | R4, sign-off |
| Clock-pin slew at TT | 60 ps | 118.5 ps on 83 of 9,250 pins | R4, sign-off |
| Placed standard cells (taps aside) | about 50,000 | 52,019 | R4 |
| Starting utilization | 48% | 47.7% computed, 48.5% placed | R4 |
| Final utilization | | 58.0% | R4 |
| Die (fixed at RTL freeze) | W = 2H | 189.072 × 94.536 µm, 17,874.1 µm² | F1 |
| SLVT share of cells | at most 28% | 9.58% | R4 |
| Spare cells | 2 to 3% of cell area, a set in every 25 µm window | 32 of 32 windows | R4 |
| Setup slack left for the A1 gates (T2 advance, STATUS read) | 100 ps | 153.5 ps, 2,572.2 ps | R4, extracted |
| Index to first beat | at most 16 cycles | 12 | bench `latency`, R4 sign-off |
| Sustained rate at R = SLOTS − 11 | at least 1,000 rows per 1,000 cycles | 1,000 | bench `workload`, R4 sign-off |
| Coverage, mutants, bench on RTL and netlists | sign-off bars | pass | R4, sign-off |
| Equivalence, crossings, structure | sign-off bars | pass | R4, sign-off |
| Static IR drop per rail | at most 3% (21.0 mV) | VDD 23.8 mV (3.40%), VSS 16.6 mV (2.38%), an estimate | R4, sign-off |
| DRC, LVS, routing | clean | 1 DRC marker in 38 of 190 windows, 2 shorts, 35 router markers | R4, sign-off |

The own checks run on R4 pass: floorplan, four-state reset check on `final.v`,
scan shift through all 17 chains, A1 readiness and slack, SLVT share and
spares. The drop map of the macro row (`runs/ir_macro_row.png`) puts the VDD
hot spot in the pin channel between banks 4 and 5. The run table and a
record of each run that decided something are in `runs/`. Figures that rest
on the register files' typical-only views and behavioural models are
estimates. The next runs must make the ECO's detailed route converge, give
the channel between banks 4 and 5 more supply, and balance the drain's
gated read clock against the slot tables' line clocks.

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
| `make synth floorplan pdn scan_swap spares place scan_stitch cts global_route route eco eco_route gds` | one flow stage each, restarting from the stage whose inputs changed |
| `make views` | hand-off views from the final database (see the integration notes) |
| `make model` | both Murphi models, outside CI (about three minutes) |
| `make bench` | every bench run under Verilator |
| `make checks`, `make scan-shift`, `make a1-slack`, `make utilization` | the own checks, one at a time |
| `make ir-map` | drop map of the macro row from the last whole sign-off run |

Build results go to `build/`, which is best made a link to a folder outside
the checkout.
