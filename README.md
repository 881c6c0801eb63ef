# Cell switch

The cell switch is the eight-link scheduled time-slot switch of a deterministic control-network
switch ASIC. It forwards 64-byte cells between eight source-synchronous DDR PHY lanes and a local
host port on a repeating schedule of 1,024 slots of 8 cycles, with multicast by independent output
selects and forward-without-drop error marking. It is implemented flat as one level,
`cell_switch`, in ASAP7 with OpenROAD-flow-scripts at 1.0625 GHz (941 ps), with 19 SRAM macros.

![Cell switch, run 28: release 2.2](runs/img/run28_layout.png)

The picture is the final database of release 2.2 (run 28, `make picture`): the two 256x128 SRAMs in the west column,
the nine schedule SRAMs in the north row, the eight elastic-buffer register files in the south band, the placed cells
in grey, and the clock's trunk, spine, ribs, TX branches and lane roots in green.

## State

Release 2.2 is a new base, closed again from synthesis. Its RTL folds in release 2.1's change (ID reads 0x43535703,
whose low byte is the block revision, and STATUS bit 3 holds a loss of the slot timer's lock until software clears it
with CONTROL bit 1; Cell switch interface, Control and status) and mends the local port's flush rule: a flush no
longer changes the outcome of a host cell whose circuit lookup is done, for INJECT_FLUSH and for the flush of a
CIRCUIT write (Cell switch interface, Local port). The flow, the constraints and the floorplan are release 2.1's.
`make` builds release 2.2.

Release 2.2 is signed off. Run 28 (`runs/run28_release.rst`) built the design from an empty build at 8a5f526 with
`make views NUM_CORES=12` (104 minutes), and `make signoff NUM_CORES=12 SIGNOFF_JOBS=6` at 75f0b39 on that build, whose
inputs to every stage before the views were unchanged, gave SIGNOFF PASS from `signoff run --record` (28 passed) and
from `--release` (29 passed). Every own check passed but one case, `check-eco-routed-cases`, whose bad input
`eco_check_slew_weak` put a BUFx2 in place of the BUFx24 of most loads, which in run 28's netlist drives 49 loads and
stayed inside the slew limit, so the case did not fail; 1c616c7 makes the case weaken the buffer-driven net of most
loads (101 loads, 401.6 ps against 320 ps at FF), and the target, rerun on run 28's database at 1c616c7, passed with
every case failing as it must.

The `placed_cells` row of `signoff/pending` records the cell count, which is over the plan, and two rows record
defects of the base for the next one (the IR drop's row ends and the spare plan's dense regions); none is a check of
`signoff`.

| target (the specification's) | limit | release 2.1, run 27 | release 2.2, run 28 | from |
| --- | --- | --- | --- | --- |
| cycles per cell, worst output, sustained workload | at most 8 | 8 | 8 | signoff bench |
| bench runs | 12 at most, under 40 s together | 9 runs, all pass, with the lock-lost checks; 22.7 s in sign-off | 9 runs, all pass, with the lock-lost and flush checks; 23.0 s in sign-off | signoff bench |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; the same two survivors | 29 of 30, 19 of 20; the same two survivors, proved equivalent inside make signoff | signoff mutants |
| coverage of lines and branches | 90% | 99.6% and 99.2% | 99.6% and 99.2% | signoff coverage |
| gate-level simulation | every run on both netlists | 18 of 18 pass | 18 of 18 pass | signoff gatesim |
| final netlist against the synthesized one | every register proved | 6 of 6 items pass, against the changed modules resynthesized with release 2.0's other modules | 6 of 6 items pass, against the synthesized netlist | signoff equiv |
| RTL against the final netlist | every register paired | 7 of 7 items pass, against the patched RTL | 7 of 7 items pass | signoff rtl |
| global-route overflow | none | 0; 0 violations in the route of the 35 changed nets | 0; the 26 nets of the hold buffers routed with 0 opens | flow |
| routed setup and hold, both modes, SS TT FF | no negative slack | setup +4.5 ps (SS), hold +4.5 ps (SS) and +1.8 ps (FF, shift mode) | setup +4.9 ps (SS), hold +4.7 ps (SS) and +1.4 ps (FF, both modes) | signoff slack |
| signal slew and capacitance | within the limits | 0 pins over, worst 309.2 ps at SS and 318.7 ps at FF (place9651/A, not on a changed net) | 0 pins over, worst 310.2 ps at SS and 271.9 ps at FF (g_lane_rx[2].u_lane_rx/fall_data[23]/SI) | signoff electrical |
| clock pin slew at TT | at most 60 ps | 0 of 12,900 pins over, worst 40.2 ps; port-register skew 35.5 ps | 0 of 12,901 pins over, worst 52.7 ps; port-register skew of clk_core at SS 36.4 ps against 47.05 ps | signoff clocks |
| clk_core insertion, SS | at most 350 ps | 338.4 ps | 347.1 ps | scripts/measure_clock.tcl |
| clk_core skew, SS | at most 80 ps | 70.4 ps | 79.2 ps | scripts/measure_clock.tcl |
| RX forwarded-clock insertion | at most 120 ps | 68.2 to 74.8 ps SS, 43.3 to 48.7 ps FF | 71.7 to 84.1 ps SS, 46.5 to 55.9 ps FF | scripts/measure_lanes.tcl |
| RX data-to-clock skew at the capture flip-flops | within ±50 ps | +2.6 to +27.3 ps SS, -8.5 to +3.6 ps FF | -5.2 to +34.0 ps SS, -15.5 to +5.4 ps FF | scripts/measure_lanes.tcl |
| TX bit to forwarded-clock skew at the pins | within ±60 ps | -47.5 to +25.5 ps SS, -25.3 to +15.2 ps FF | -47.3 to +25.1 ps SS, -26.0 to +14.5 ps FF | scripts/measure_lanes.tcl |
| latency, buffer read to TX pins | at most 7 cycles | 5.5 cycles | 5.5 cycles | scripts/measure_latency.tcl |
| SLVT share | at most 28% | 23.5% | 23.7% | scripts/measure_cells.tcl |
| utilization | 53% at the floorplan | 53.6% at the floorplan, 55.7% routed | 53.5% at the floorplan, 55.6% routed | scripts/measure_cells.tcl |
| power at SS, workload | | 119.1 mW (estimate: typical-only macro views) | 119.0 mW (estimate: typical-only macro views) | signoff power |
| static IR drop per rail | at most 3% | 2.02% VDD, 2.43% VSS at SS (the base's row ends, signoff/pending) | 1.79% VDD, 1.91% VSS at SS (the same row ends, signoff/pending) | signoff ir |
| DRC and routing rules | no class beyond a stock block's | 0 markers outside the stock classes, 0 routing violations, LVS clean | 0 markers outside the stock classes, 0 routing violations, LVS clean | signoff drc, routing and lvs |
| spare cells | kinds and counts of the plan, every row point within 55 µm (29 µm in the register port and output selects) of each kind, at most 2% of the rows | 15 of the 442 spares used (c19 and c15); 22 of 22 checks on the final database, the unused spares' reach reported | 442 cells in 26 clusters (390 spares, 52 ties), 58.0 µm², 0.22% of the rows, none used; 32 of 32 checks on the final database | scripts/check_spares.tcl |
| placed cells | about 50,000 | 75,429 routed, the same cells as release 2.0 | 75,262 routed (over the plan) | signoff |
| outline | 2:1 | die 289.44 x 146.88 um, core 285.12 x 142.56 um | the same | signoff size |
| frozen base: cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; at most 35 | 0, 0, 0, 0; 35 nets; frozen 11 of 11 | none (new base) | signoff frozen and goals |
| masks changed | M2 to M7, V1 to V6, and V1 landing pads on M1 | M2 to M6 and V1 to V5; M1 0.0113 µm² inside V1 landing pads; no base layer, no instance | none (new base) | scripts/compare_masks.py |

What is open is listed in `signoff/pending` with its figure.

## Release

Each release is a commit (a tag made on a development machine would not reach the repository). An earlier release is
rebuilt by a checkout of its commit and `make signoff` on an empty `build/`, with the thread counts of its run (the
detailed router's result depends on them):

| release | commit | what it is | run |
|---|---|---|---|
| 2.2 | 1c616c7 (run 28, signed off at 75f0b39) | new base: release 2.1's RTL change and the mended flush rule of the local port, closed again from synthesis | run 28 |
| 2.1 | ad93f79 (run 27) | metal-only fix on release 2.0's routed database: revision ID and lock-lost bit, 15 spare cells | run 27 |
| 2.0 | 5dcad7b (flow of 1f5fce0) | new base: release 1.2's RTL, spare cells, closed again from synthesis | run 25 |
| 1.2 | c4dfdc7 | release 1.1 with the counter-clear ECO on its routed database (flow, ECO stage and configurations of ef76c40) | run 19 |
| 1.1 | c1b15e3 | the flow of 9756fe9 with the documents filled in from run 14 | runs 14 and 19 |
| 1.0 | 97685fd | missed the clk_core insertion by 1.6 ps | run 12 |

Release 2.2 is commit 1c616c7. Its RTL, flow and sign-off configuration are those of 75f0b39, which run 28 signed
off; 1c616c7 changes only one bad input of an own check that make signoff runs (the routed-fix slew case), so that
make signoff passes at it, and the commits after it change documents, run records, pictures, runs/signoff.csv and
signoff/pending only. Release 2.1 is rebuilt, with its ECO stage, from its commit,
ad93f79, which builds release 2.0 and applies the fix to it; release 2.0 from its own commit, 5dcad7b (the flow of
1f5fce0, run 25).
Runs 20 to 24, which led up to release 2.0, and run 26, the trials of the fix on run 25's database, are in `runs/`.

## RTL freeze

The RTL is frozen at commit 4898023, the last change to `rtl/` before the outline was fixed, which
declares the circuit table's bits as a packed array so that the rtl check can read the RTL (see the
specification, RTL freeze). From then on an RTL change needs a reason from a report, a failing test
or a check, given in its commit and in the specification. The rtl check of run 8 called for one such
change (dc4070e), which keeps every register of the RTL under its own name through synthesis. Release 2.0 folds in
release 1.2's change (c6d8fcf), with the reason that release 1.2's ECO, signed off in run 19, made it. Release 2.2
folds in release 2.1's change (8a5f526), with the reason that release 2.1's fix was signed off in run 27, and mends the
local port's flush rule in the same commit, with the reason that the bench's flush check fails on the old rule. The
outline at freeze follows from the first synthesis at 53% starting utilization and 2:1:

| outline | width (µm) | height (µm) | area (µm²) |
|---|---|---|---|
| die | 289.44 | 146.88 | 42,513 |
| core | 285.12 | 142.56 | 40,647 |

## Tools

You need these on the machine:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and Yosys.
- Verilator 5 for the testbench, Icarus Verilog for the scan shift and four-state checks.
- Yosys with yosys-abc and yosys-smtbmc, and the Yices solver, for the mutant proofs (`make check-mutant-proofs`).
- GNU make, rsync and Python 3.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/cell_switch.toml --only lock,design,bench,mutants,coverage`, the
bench on its bad inputs (`make check-bench-cases`, `check-bench-clear-case`, `check-bench-flush-case`), synthesis, floorplan and global
placement with the flow's own checks and the spare cells, the floorplan and scan check (`scripts/check_floorplan.tcl`)
and the spare check (`scripts/check_spares.tcl`) on the placed database and on their bad cases, and `signoff run
--early` on the placed database. A clean clone of 75f0b39 passed it in 22 minutes with 4 threads (`NUM_CORES=4 .ci/run`), an empty HOME and the
machine's PATH and kit variables, beside run 28's sign-off.

    make signoff

It builds the design through every stage to GDS and the hand-off views, and runs `signoff run
signoff/cell_switch.toml` with `--record`, then with `--release`, with the project's own checks on the final database
(`scripts/signoff_all.sh`; logs in `build/signoff_cell_switch.log`, `build/release_cell_switch.log` and
`build/signoff_logs/`). Each check starts as soon as the stage that it reads is built. The target passes only if both
verdicts are SIGNOFF PASS and every own check passes. From an empty build at 12 threads, run 28 built the design in
104 minutes (`make views`). Detailed routing needs about 33 GB; run nothing heavy beside it (run 24 was stopped by the
kernel for lack of memory). Start it on an empty `build/`, for example `make signoff NUM_CORES=12 SIGNOFF_JOBS=6`.
The detailed router's result depends on the thread count: runs 9 to 12 used 8 threads, runs 14 to 28 used 12, and a
run repeats only at its own count; the route of the hold buffers always runs with 4.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco_routed`, `finish` | the flow up to that stage; `global_place` includes the scan chains and the spare cells, `route` the shift-mode session and the changes ahead of detailed routing, and `eco_routed` the threshold-voltage swaps and hold buffers on the routed database |
| `make views` | GDS, LEF, netlist, SPEF, the SDC and Liberty (SS, TT, FF) of each mode, and the spare-cell table `cell_switch_spares.csv`, in `build/handoff/`; `make check-views` checks them against the database |
| `make cts-lanes` | the per-lane TX and RX report of the clocked design at SS and FF, which `make cts` also runs |
| `make picture`, `spare-picture` | the layout picture of the final database (`build/cell_switch/layout.png`), and the same with the spare cells highlighted (`layout_spares.png`) |
| `make check-spares` | the spare cells of the final database against the plan (`scripts/check_spares.tcl`); `make check-floorplan` runs it on the placed database |
| `make spare-plan` | regenerates `flow/spare_clusters.json` from this build's floorplan (`scripts/spare_plan.py`) |
| `make check-targets` | clock insertion and skew, RX and TX lane timing, latency, SLVT share, utilization, and the per-lane margin table in `build/targets/` |
| `make check-scan`, `check-xcheck` | scan shift simulation through every chain, four-state reset check |
| `make check-mutant-proofs` | the proofs that the two surviving mutants of the elastic buffer change no output |
| `make release` | the release bars, after make signoff |
| `make check-simulation-cases`, `check-targets-cases`, `check-floorplan-cases`, `check-spares-cases`, `check-views-cases`, `check-bench-cases`, `check-bench-clear-case`, `check-bench-flush-case`, `check-eco-routed-cases` | the project's checks on their bad inputs, each of which must fail |

Results go to `build/`, which a fresh checkout creates. A stage is redone only when the content of
its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `rtl/models/` holds the behavioural model of fakeregfile_64x64 |
| tb/ | testbench and reference model |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | flow settings and hooks: floorplan, pins, power grid, scan, spare cells (`spares.tcl`, the plan `spare_plan.json` and the generated `spare_clusters.json`), clock trees, routing, routed ECO, views |
| eco/ | the route scripts that route changed nets alone and hold every other wire, which the routed fixes use (`route.tcl`, `route_scratch.tcl`, `route_wires.tcl`, `route_check.tcl`). The rest is kept from earlier ECOs and is outside the build and CI: release 2.1's metal fix (`revision_lock_lost.patch`, `spare_map.tsv`, `spare_connect.tcl`, `metal_check.tcl`, with `scripts/compare_masks.py`, `eco_report.tcl`, `compose_synth.py`, `eco_bench_case.sh` and `signoff/cell_switch_eco.toml`), whose make targets run at its commit, ad93f79; and release 1.2's ECO stage (`netlist_patch.py`, `place.tcl`), whose patch and make targets are in its commit, c4dfdc7 |
| scripts/ | the project's own checks and measurements |
| tests/cases/ | bad inputs that the project's own checks must reject |
| signoff/ | the sign-off configuration (`cell_switch.toml`), release 2.1's ECO configuration (`cell_switch_eco.toml`, run at ad93f79), the locked limits and the open items |
| doc/ | specification, interface, integration notes with the per-lane margin table and the spare-cell table (`spare_cells.csv`, generated), verification notes and review table |
| runs/ | table of runs and a record of each run that decided something |
