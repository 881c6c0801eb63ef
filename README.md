# Cell switch

The cell switch is the eight-link scheduled time-slot switch of a deterministic control-network
switch ASIC. It forwards 64-byte cells between eight source-synchronous DDR PHY lanes and a local
host port on a repeating schedule of 1,024 slots of 8 cycles, with multicast by independent output
selects and forward-without-drop error marking. It is implemented flat as one level,
`cell_switch`, in ASAP7 with OpenROAD-flow-scripts at 1.0625 GHz (941 ps), with 19 SRAM macros.

![Cell switch, run 12: macros, placed cells and the clock's fishbone](runs/img/run12_layout.png)

The picture is the final database of run 12: the two 256x128 SRAMs in the west column, the nine
schedule SRAMs in the north row, the eight elastic-buffer register files in the south band, the
placed cells in grey and the clock's trunk, spine, ribs and lane roots in green.

## State

The design is frozen at the RTL (with the edits for the rtl check listed in the specification), routed
to GDS at full size on the fixed outline, and one `make signoff` from an empty build has run every
stage, `signoff` in full and the project's own checks on it: run 12, commit c77b41d
(`runs/run12_signoff.rst`). `signoff` gives **SIGNOFF PASS** (28 checks passed, six not applicable), the first time for this design. The design is **not signed off**, because
one target of the specification that `signoff` does not measure is missed: clk_core insertion is
351.6 ps at SS against 350 ps (`make check-targets`). Every other own check passes: floorplan, scan shift, four-state, views, the lane targets, latency, SLVT share, utilization, the routed ECO's bad cases and every check on its bad inputs, and the mutant proofs, which were run by hand at 2a46130. The
insertion and the skew target pull against each other in this clock tree, and three runs have missed
one or the other (run 8 both, run 9 the skew, run 12 the insertion). The row `clock_and_skew` in
`signoff/pending` gives the figures and what limits them, `placed_cells` records the cell count,
which is over the plan, and `bench_time` the bench's 46.9 s in sign-off on a loaded machine, over
its 40 s budget.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| cycles per cell, worst output, sustained workload | at most 8 | 8 | signoff bench, run 12 |
| bench runs | 12 at most, under 40 s together | 9 runs, all pass; 46.9 s in sign-off with twelve sign-off jobs and the own checks on the machine (over the 40 s) | signoff bench, run 12 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; the two survivors are proved equivalent by `make check-mutant-proofs` | signoff mutants, run 12 |
| coverage of lines and branches | 90% | 99.6% and 99.2% | signoff coverage, run 12 |
| gate-level simulation | every run on both netlists | 18 of 18 pass | signoff gatesim, run 12 |
| RTL against the final netlist | every register paired | 7 of 7 items pass | signoff rtl, run 12 |
| global-route overflow | none | 0 | run 12 |
| routed setup and hold, both modes, SS TT FF | no negative slack | setup +4.1 ps (TX pins, SS), hold +1.7 ps (FF) | signoff slack, run 12 |
| signal slew and capacitance | within the limits | 0 pins over, worst 303.4 ps at SS | signoff electrical, run 12 |
| clock pin slew at TT | at most 60 ps | 0 of 12,900 pins over, worst 58.6 ps | signoff clocks, run 12 |
| clk_core insertion, SS | at most 350 ps | **351.6 ps (misses)** | run 12, scripts/measure_clock.tcl |
| clk_core skew, SS | at most 80 ps | 77.0 ps | run 12, scripts/measure_clock.tcl |
| RX forwarded-clock insertion | at most 120 ps | 66.8 to 82.7 ps SS, 42.0 to 57.9 ps FF | run 12, scripts/measure_lanes.tcl |
| RX data-to-clock skew at the capture flip-flops | within ±50 ps | +1.2 to +28.1 ps SS, -12.3 to +4.6 ps FF | run 12 |
| TX bit to forwarded-clock skew at the pins | within ±60 ps | -47.7 to +25.9 ps SS, -26.2 to +15.1 ps FF | run 12 |
| latency, buffer read to TX pins | at most 7 cycles | 5.5 cycles | run 12, scripts/measure_latency.tcl |
| SLVT share | at most 28% | 22.3% | run 12, scripts/measure_cells.tcl |
| utilization | 53% at the floorplan | 53.6% at the floorplan, 55.5% routed | run 12 |
| power at SS, workload | | 119.0 mW (estimate: typical-only macro views) | signoff power, run 12 |
| static IR drop per rail | at most 3% | 1.58% VDD, 1.99% VSS at SS | signoff ir, run 12 |
| DRC and routing rules | no class beyond a stock block's | 0 markers outside the classes that stock blocks break, 0 routing violations, LVS clean | signoff drc, routing and lvs, run 12 |
| placed cells | about 50,000 | 74,766 routed, 72,447 at synthesis (over the plan) | run 12 |
| outline | 2:1 | die 289.44 x 146.88 um, core 285.12 x 142.56 um | run 12 |

What is open is listed in `signoff/pending` with its figure.

## Release

Release 1.0 is the commit tagged v1.0. It holds the flow of c77b41d (no input of a flow
stage or of the views changed after that commit) with the documents, the
per-lane margin table and the open items filled in from run 12, and the completed mutant proofs.
Its figures are those of run 12 above. It leaves open the clk_core insertion (351.6 ps against
350 ps at SS), the cell count (74,766 against about 50,000 planned) and the bench's time in sign-off
(46.9 s against 40 s), so it is **not signed off**.
`signoff run signoff/cell_switch.toml --release` was not run, because an own check fails; the
release bars allow nothing open.

## RTL freeze

The RTL is frozen at commit 4898023, the last change to `rtl/` before the outline was fixed, which
declares the circuit table's bits as a packed array so that the rtl check can read the RTL (see the
specification, RTL freeze). From then on an RTL change needs a reason from a report, a failing test
or a check, given in its commit and in the specification. The rtl check of run 8 called for one such
change (dc4070e), which keeps every register of the RTL under its own name through synthesis. The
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
bench on its bad input (`make check-bench-cases`), synthesis, floorplan and global placement with
the flow's own checks, the floorplan and scan check (`scripts/check_floorplan.tcl`) on the placed
database and on its bad cases, and `signoff run --early` on the placed database. A clean clone of 97685fd (v1.0) took 30 minutes with the default 8 threads, an empty HOME and the machine's PATH and kit variables, on an idle machine, and one of c77b41d took 35 minutes with 6 threads while run 12 ran beside it.

    make signoff

It builds every stage to GDS and the hand-off views, and runs `signoff run signoff/cell_switch.toml`
in full with `--record` (so `runs/signoff.csv` takes the run's figures) with the project's own
checks on the final database beside it (their output goes to `build/own_checks.log`). It takes about 5 hours: in run 12, synthesis to the clock tree took 40 minutes, global route to GDS 3 hours 32 minutes (2 hours 21 minutes of it detailed routing), the views 10 minutes, and sign-off 37 minutes with twelve jobs, with the own checks beside it (8 threads for the flow).
Start it on an empty `build/`, for example `make signoff NUM_CORES=8 SIGNOFF_JOBS=12`. The
detailed router's result depends on the thread count, so the runs of record all use 8.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco_routed`, `finish` | the flow up to that stage; `route` includes the shift-mode session and the changes ahead of detailed routing, and `eco_routed` the threshold-voltage swaps on the routed database |
| `make views` | GDS, LEF, netlist, SPEF, and the SDC and Liberty (SS, TT, FF) of each mode in `build/handoff/`; `make check-views` checks them against the database |
| `make cts-lanes` | the per-lane TX and RX report of the clocked design at SS and FF, which `make cts` also runs |
| `make picture` | the layout picture of the final database (`build/cell_switch/layout.png`) |
| `make check-targets` | clock insertion and skew, RX and TX lane timing, latency, SLVT share, utilization, and the per-lane margin table in `build/targets/` |
| `make check-scan`, `check-xcheck` | scan shift simulation through every chain, four-state reset check |
| `make check-mutant-proofs` | the proofs that the two surviving mutants of the elastic buffer change no output |
| `make check-simulation-cases`, `check-targets-cases`, `check-floorplan-cases`, `check-views-cases`, `check-bench-cases`, `check-eco-routed-cases` | the project's checks on their bad inputs, each of which must fail |

Results go to `build/`, which a fresh checkout creates. A stage is redone only when the content of
its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `rtl/models/` holds the behavioural model of fakeregfile_64x64 |
| tb/ | testbench and reference model |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | flow settings and hooks: floorplan, pins, power grid, scan, clock trees, routing, routed ECO, views |
| scripts/ | the project's own checks and measurements |
| tests/cases/ | bad inputs that the project's own checks must reject |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, integration notes with the per-lane margin table, verification notes and review table |
| runs/ | table of runs and a record of each run that decided something |
