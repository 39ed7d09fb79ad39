# Cupola-SSU

Cupola-SSU is the indexed scatter row-store unit of a GPU shader core. It takes
tiles of 32 rows of 64 bytes from the core into an eight-bank staging buffer,
computes each row's L1 address from a 32-bit index (base + index × pitch),
merges rows that share a 128-byte line, keeps writes to one line in order and
returns each tile buffer to the core once every row is written. The block is
one flat level, `cupola_ssu`, in ASAP7 at 1.06 GHz, with nine register-file
macros (eight staging banks and the index queue) and a 59-slot write tracker.

![Floorplan of run E26: die and core outline, the macro row, cell density and the M6 and M7 wiring](runs/e26_floorplan.png)

Run E26 (flow of commit d50ffaf), routed and filled after its ECO rounds:
the die and core outline, the register-file row on the south edge (index
queue, then the staging banks in facing pairs), standard-cell density in
four shades of blue in 2 µm bins, and the M6 and M7 wiring drawn faintly.
The dense region in the middle of the band is the write tracker.

## Status

**Both steppings are signed off on run E26.** `make signoff` at d50ffaf,
from an empty build folder at 12 threads, gave **SIGNOFF PASS** for
`cupola_ssu` (A0, 28 checks passed, 6 not applicable), and every own check
of A0 passed. `make signoff-a1`, run again alone at 1d154db on the same
build folder (later commits than d50ffaf change documents, records and one
comment only), gave **SIGNOFF PASS** for `cupola_ssu_a1` (A1, 29 passed,
5 not applicable), and the layer comparison, A1's scan shift and the views
checks of both steppings passed (record `runs/outline_e26.rst`). The flow
took 2 h 30 min, A0's sign-off 1 h 42 min, A1's 2 h 0 min and the views
with their checks 48 min. `signoff run --release` has not run on E26, so
it is not a release. The last release is 1.0 (below).

E26 has the `clk` tree and hold repair rebuilt for power and area
(specification, sections Clock tree and DFT; records `runs/tree_e20.rst`
and `runs/release_1_1.rst`) on release 1.0's RTL, and the outline fixed at
RTL freeze, which the floorplan stage takes as given and the floorplan
check holds on every edge. Against release 1.0 it has clock network power
7.88 mW (17.17 mW), total power 96.20 mW (106.32 mW), mean clock latency
0.367 ns (0.583 ns), register skew 0.070 ns (0.165 ns), 46,229 cells
(55,723) and 7,539.9 µm² of cells (9,080.8 µm²), and it meets every goal
set against 1.0 in `signoff/cupola_ssu.goals.toml`.

**Release 1.0** is commit b68f279, with both steppings signed off on run
E19 (`make signoff` at c93591d, then `signoff run --release` on both
configurations; record `runs/release_1_0.rst`). To rebuild it, check out
b68f279 and run `make signoff`.

A0 is run E26. A1 is the metal-only ECO (`make a1`) on E26's final
database, made with 16 spare gates, 3 spare flops and 46 nets
(`runs/a1_eco.rst` gives the method). Sign-off's frozen check passed on
it (ports, pins and their order, outline, placement, base layers and clock
tree kept from A0), and the layer comparison of the two GDS files found no
difference on any of the 16 base layers and the same 278,108 placed cells.
The RTL is frozen (`runs/rtl_freeze.rst`). `runs/signoff.csv` holds both
steppings' recorded figures from E26.

| Target (the specification's) | Limit | A0 (E26) | A1 (on E26) | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.943 ns, setup slack ≥ 0 | +7.2 ps in `func` (`shift`: +740.2 ps) | +7.2 ps in `func` (`shift`: +747.1 ps) | sign-off |
| Hold | slack ≥ 0 | +3.1 ps FF, both modes | +3.1 ps FF, both modes | sign-off |
| Port registers within 5% of the mean clock arrival | 47.15 ps | 30.8 ps at SS, 22.9 ps at TT, 18.2 ps at FF | 30.8 ps at SS, 22.9 ps at TT, 18.2 ps at FF | sign-off |
| Clock-pin slew at TT | 60 ps | 31.4 ps, 0 of 9,163 pins over | 31.4 ps, 0 of 9,163 pins over | sign-off |
| Clock-path transition, every tree pin, SS and FF, both modes | 60 ps (constraints) | 44.6 ps at worst (SS), 0 over | same tree | own check (A0), sign-off `electrical` (both) |
| Slew, capacitance | Liberty limits | pass | pass | sign-off |
| Placed standard cells (taps aside) | about 50,000 | 46,229 | 46,229 | sign-off |
| Starting utilization | 48% | 48.7% placed | as A0 | own check |
| Final utilization | | 53.6% of the row area | as A0 | own check |
| Die (fixed at RTL freeze) | 17,874.0 to 17,874.2 µm², W = 2H | 189.072 × 94.536 µm, 17,874.1 µm² | as A0 | sign-off, own check `floorplan-check` |
| SLVT share of cells | at most 28% | 8.23% | as A0 (no cell changed) | own check |
| Spare cells | 2 to 3% of cell area, a set in every 25 µm window | 2.55%, 32 of 32 windows | 16 gates and 3 flops used | own check, A1 stage |
| Setup slack left for the A1 gates (T2 advance, STATUS read) | 100 ps | 159.5 ps, 2,561.3 ps | used by A1 (+97.5 ps, +2,467.7 ps after the change) | own check, A1 stage |
| Index to first beat | at most 16 cycles | 12 | 12 | bench `latency`, sign-off |
| Sustained rate at R = SLOTS − 11 | at least 1,000 rows per 1,000 cycles | 1,000 | 1,000 | bench `workload`, sign-off |
| Coverage, mutants, bench on RTL and netlists | sign-off bars | pass | pass (patched bench), 30 of 30 mutants caught | sign-off |
| Equivalence, crossings, structure | sign-off bars | pass | pass, with the patched RTL and the held flag's crossing | sign-off |
| Static IR drop per rail | at most 3% (21.0 mV) | VDD 9.28 mV (1.33%), VSS 7.90 mV (1.13%), estimates | VDD 9.26 mV (1.32%), VSS 7.88 mV (1.13%), estimates | sign-off |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| Base layers and placement against A0 | no difference | | none on 16 base layers, 278,108 cells placed alike | own check `layer-compare` |
| Scan shift, every chain | pass | 17 of 17 | 17 of 17 | own check |
| Hand-off views load and time in a parent session, LEF pins match the GDS | pass | pass at SS and FF, both modes | pass at SS and FF, both modes | own check `views-check` |

The project's own goals against release 1.0 also pass on both steppings
(sign-off `goals`). On A0: clock network power 7.88 mW (at most 10.0),
sequential 8.17 mW (8.28), combinational 6.14 mW (6.82), register files 74.01 mW
(74.05), power less the clock network 88.32 mW (89.15), mean clock latency
0.367 ns (0.400), register skew 0.070 ns (0.100), placed cells 46,229
(51,500) and cell area 7,539.9 µm² (8,500 µm²). A1, measured on its own
workload run, has clock network power 7.86 mW, sequential 8.10 mW,
combinational 6.08 mW, register files 74.01 mW and power less the clock
network 88.19 mW, and no cell added, removed, resized or moved.

A0's figures come from `make signoff` at d50ffaf on E26. A1's figures and
the views checks of both steppings come from `make signoff-a1` at 1d154db
on the same database, except the A1 stage's own path slacks, which its
flow timing gives. The own checks of A0 (floorplan, utilization,
clock-path transition at every tree pin, four-state reset check on the RTL
and the final netlist, scan shift, A1 readiness and slack, SLVT share,
spares) all passed. Figures that
rest on the register files' typical-only views and behavioural models are
estimates. Sign-off takes each register file's power from the kit's typical
Liberty view, 5.83 mW at the workload, where the specification budgets
2.5 mW for a staging bank and 1.5 mW for the index queue, so its IR drop is
judged at more than twice the budgeted macro current.

Open:

- `signoff run --release` has not run on E26, and no release is declared
  for it.
- The directed reset bench (`tb/cupola_ssu_reset_tb.sv`, a snapshot taken
  during `rst_n`) was added after the sign-off runs above. It has run on the
  RTL of both steppings (`make bench`, `make bench-a1`, CI), not on a
  netlist.
- The integration notes describe release 1.0. Their section Clocks gives
  E19's insertion delays, tree depth and the parent session's east output
  hold figures. E26's views were built and checked, and the record gives
  their parent session figures, but the notes were not rewritten for E26.
- The synthesis netlist's source attributes carry the checkout's path, so
  a checkout at a new path runs every flow stage again.
- The A1 stage's own route retry after a pin without access still calls the
  router twice in one session, the pattern that failed in the ECO rounds
  (not met on E24 or E26).
- The flow's own timing in mode `shift` leaves out the scan inputs of
  registers behind clock gates. Sign-off and the views time them.
- The route stage's own timing (−17.6 ps at SS on E26) is not compared with
  a fresh session on the same parasitics.

The run table and a record of each run that decided something are in
`runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cupola_ssu` (frozen) |
| `macros/` | behavioural models of the register-file macros and of the two kit cells used in RTL |
| `tb/` | self-checking top-level testbench and its runs, and a bench of directed reset checks |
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
