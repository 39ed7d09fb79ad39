# Cupola-SSU

Cupola-SSU is the indexed scatter row-store unit of a GPU shader core. It takes
tiles of 32 rows of 64 bytes from the core into an eight-bank staging buffer,
computes each row's L1 address from a 32-bit index (base + index × pitch),
merges rows that share a 128-byte line, keeps writes to one line in order and
returns each tile buffer to the core once every row is written. The block is
one flat level, `cupola_ssu`, in ASAP7 at 1.06 GHz, with nine register-file
macros (eight staging banks and the index queue) and a 59-slot write tracker.

![Routed layout of run R3, M4 to M7](runs/r3_layout.png)

Run R3 (flow of commit dcbfd71), detailed routing stopped after six iterations, with
only the M4 to M7 wiring drawn. M7 (the upright strokes) gathers over the
write tracker in the middle of the band, and the nine register files stand
in one row along the south edge.

## Status

The RTL is frozen (`runs/rtl_freeze.rst`). The design is **not signed off**.
The last whole `signoff` run, on the routed database of R3, ended in
`SIGNOFF FAIL` with 17 checks passed and 11 failed. Every miss stands in
`signoff/pending` with its figure and cause, and `runs/signoff_r3.rst`
records the run. The main causes are a detailed route that was stopped with
255 markers in the tracker, an ECO stage whose timing repair did not finish,
north pins drawn 192 nm deep (not one of the M4 widths that the
DRC deck allows), and scan-out buffer names that the power check cannot
match. R3 was judged from `build/r3`, where its route database was written
out by hand, so `make signoff` (which runs the ECO stage) does not give the
same database. All own checks but the A1 slack pass on it.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.943 ns, setup slack ≥ 0 | −78.0 ps (33 endpoints), no ECO | R3, sign-off |
| Hold | slack ≥ 0 | −17.1 ps FF in `func`, −111.6 ps SS in `shift` | R3, sign-off |
| Port registers within 5% of the mean clock arrival | 47.15 ps | 47.3 ps, 2 of 1,881 over | R3, sign-off |
| Clock-pin slew at TT | 60 ps | 168 ps on 109 of 9,250 pins | R3, sign-off |
| Placed standard cells (taps aside) | about 50,000 | 50,568 | R3 |
| Starting utilization | 48% | 47.7% computed, 48.3% placed | F1 |
| Final utilization | | 57.0% | R3 |
| Die (fixed at RTL freeze) | W = 2H | 189.072 × 94.536 µm, 17,874.1 µm² | F1 |
| SLVT share of cells | at most 28% | 7.72% | R3 |
| Spare cells | 2 to 3% of cell area, a set in every 25 µm window | 32 of 32 windows | R3 |
| Setup slack left for the A1 gates (T2 advance, STATUS read) | 100 ps | 10.4 ps, 2,586.8 ps (the 248.5 ps first given was timed without wires) | R3, extracted |
| Index to first beat | at most 16 cycles | 12 | bench `latency`, R3 sign-off |
| Sustained rate at R = SLOTS − 11 | at least 1,000 rows per 1,000 cycles | 1,000 | bench `workload`, R3 sign-off |
| Coverage, mutants, bench on RTL and netlists | sign-off bars | pass | R3, sign-off |
| Equivalence, crossings, structure | sign-off bars | pass | R3, sign-off |
| Static IR drop per rail | at most 3% (21.0 mV) | not measured on R3 (power check stopped); 20.0 mV VDD on a partly routed trial, an estimate | development run |
| DRC, LVS, routing | clean | 69 DRC markers in 38 of 190 windows, 25 shorts, 255 router markers | R3, sign-off |

The run table and a record of each run that decided something are in
`runs/`. Figures that rest on the register files' typical-only views and
behavioural models are estimates. The next run places at a density of 0.5
(run D50), which lowers the tracker's pin density by a fifth at global
route, and carries the fixes for the pins, the buffer names and the scan
port constraints.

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
| `make synth floorplan pdn scan_swap spares place scan_stitch cts global_route route eco gds` | one flow stage each, restarting from the stage whose inputs changed |
| `make views` | hand-off views from the final database (see the integration notes) |
| `make model` | both Murphi models, outside CI (about three minutes) |
| `make bench` | every bench run under Verilator |
| `make checks`, `make scan-shift`, `make a1-slack`, `make utilization` | the own checks, one at a time |
| `make ir-map` | drop map of the macro row from the last whole sign-off run |

Build results go to `build/`, which is best made a link to a folder outside
the checkout.
