# Cupola-SSU

Cupola-SSU is the indexed scatter row-store unit of a GPU shader core. It takes
tiles of 32 rows of 64 bytes from the core into an eight-bank staging buffer,
computes each row's L1 address from a 32-bit index (base + index × pitch),
merges rows that share a 128-byte line, keeps writes to one line in order and
returns each tile buffer to the core once every row is written. The block is
one flat level, `cupola_ssu`, in ASAP7 at 1.06 GHz, with nine register-file
macros (eight staging banks and the index queue) and a 59-slot write tracker.

![Placement of run P6](runs/p06_place.png)

Run P6 (commit d4992e0), detailed placement, straps above M4 hidden. The
staging banks stand in facing pairs along the south edge, the index queue at
the west end of the row.

## Status

The RTL, bench, models, constraints and the flow through global routing are in
place. The design is **not signed off**: detailed routing has not finished, no
GDS exists, and `signoff` has been run only on the RTL (`lock`, `design`,
`bench`) and on the placed database (`--early`, which passed). The RTL is not
frozen. All eleven bench runs pass on the RTL, and the mutant check passes
(2 survivors of 30 over all modules, 1 of 20 in control logic, to be answered
with better tests).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.943 ns | WNS +5.6 ps, propagated clocks, global-route parasitics | G4 |
| Hold at FF | 0 ps | −2.4 ps (TNS −7.4 ps) | G4 |
| Global-route overflow | 0 | 0 | G4 |
| Placed standard cells (taps aside) | about 50,000 | 52,012 after tree and hold repair | G4 |
| Starting utilization | 48% | 47.7% computed, 48.4% placed | P6 |
| Utilization after tree and repair | | 57.9% | G4 |
| SLVT share of cells | at most 28% | 8.7% | G4 |
| Spare cells | 2 to 3% of cell area, a set in every 25 µm window | 2.54%, 32 of 32 windows | P6 |
| Index to first beat | at most 16 cycles | 12 | bench `latency`, bench of 0947913 |
| Sustained rate at R = SLOTS − 11 | at least 1,000 rows per 1,000 cycles | 1,000 | bench `workload`, bench of 0947913 |
| Static IR drop per rail | at most 3% | not run | |
| DRC, LVS, antennas | clean | not run | |

Runs are listed in `runs/runs.rst`; P6 is commit d4992e0 and G4 used the flow of commit
1e41213 on the P6 placement. Figures marked there as resting on the
register files' typical-only views are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cupola_ssu` |
| `macros/` | behavioural models of the register-file macros and of the two kit cells used in RTL |
| `tb/` | self-checking top-level testbench and its runs |
| `model/` | Python reference model and the Murphi models of the messages and of the tracker pipeline |
| `doc/` | specification, interface, design review, models |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | synthesis settings for OpenROAD-flow-scripts and the own Tcl stages |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD, OpenROAD-flow-scripts with its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, rumur (for
`make model`) and Python 3 with pytest.

## Use

The test command, which continuous integration runs:

    make ci

It runs the reference model's tests, `signoff run signoff/cupola_ssu.toml
--only lock,design,bench,mutants,coverage`, the flow from synthesis through placement,
`signoff run --early` on the placed database and the floorplan check. Other
targets:

| Target | Does |
|---|---|
| `make model` | both Murphi models, outside CI (about three minutes) |
| `make bench` | every bench run under Verilator |
| `make synth floorplan pdn scan_swap spares place scan_stitch cts global_route route gds` | one flow stage each, restarting from the stage whose inputs changed |
| `make timing_report` | slow-corner timing of the placed database |
| `make checks` | four-state reset check, A1 anchors, SLVT share, spares |

Build results go to `build/`, which is best made a link to a folder outside
the checkout.
