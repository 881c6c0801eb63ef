# Cell switch

The cell switch is the eight-link scheduled time-slot switch of a deterministic control-network
switch ASIC. It forwards 64-byte cells between eight source-synchronous DDR PHY lanes and a local
host port on a repeating schedule of 1,024 slots of 8 cycles, with multicast by independent output
selects and forward-without-drop error marking. It is implemented flat as one level,
`cell_switch`, in ASAP7 with OpenROAD-flow-scripts at 1.0625 GHz (941 ps), with 19 SRAM macros.

![Cell switch, run 9: macros, placed cells and the clock's fishbone](runs/img/run9_layout.png)

The picture is the final database of run 9: the two 256x128 SRAMs in the west column, the nine
schedule SRAMs in the north row, the eight elastic-buffer register files in the south band, the
placed cells in grey and the clock's trunk, spine, ribs and lane roots in green.

## State

The design is frozen at the RTL (with the edits for the rtl check listed in the specification), routed
to GDS at full size on the fixed outline, and one `make signoff` from an empty build has run every
stage, `signoff` in full and the project's own checks on it (run 9: commit ad23ae6 up to the clock
tree, 7ed0779 from global route on; `runs/run9_signoff.rst`). It is not signed off. The bench,
coverage, mutants, gate-level simulation, rtl, equivalence, crossings, power, constraints, placement,
macros, routing, DRC and LVS pass. Open: one TX pin misses its window by 0.3 ps at SS; 11 clock pins
exceed 60 ps of slew at TT; clk_core skew is 84.7 ps against 80 ps; and 1,080 cells added in the
clock-tree step have no supply connection, which fails the grid check and kept the IR check from
running (fixed in the flow at 87f5b58, after run 9). Each has its row in `signoff/pending`.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| cycles per cell, worst output, sustained workload | at most 8 | 8 | bench run test=workload, run 9 |
| bench runs | 12 at most, under 40 s | 9 runs, all pass, 39.6 s with sign-off's twelve jobs on the machine | signoff bench, run 9 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff mutants, run 9 |
| coverage of lines and branches | 90% | 99.6% and 99.2% | signoff coverage, run 9 |
| gate-level simulation | every run on both netlists | 18 of 18 pass | signoff gatesim, run 9 |
| RTL against the final netlist | every register paired | 7 of 7 items pass | signoff rtl, run 9 |
| global-route overflow | none | 0 | run 9 |
| routed setup and hold, both modes, SS TT FF | no negative slack | one TX pin -0.3 ps at SS; every other endpoint met, hold +1.0 ps at least | signoff slack, run 9 |
| signal slew and capacitance | within the limits | 0 pins over, worst 286.5 ps at SS | signoff electrical, run 9 |
| clock pin slew at TT | at most 60 ps | 11 of 12,900 pins over, worst 73.1 ps | signoff clocks, run 9 |
| clk_core insertion, SS | at most 350 ps | 344.3 ps | run 9, scripts/measure_clock.tcl |
| clk_core skew, SS | at most 80 ps | 84.7 ps | run 9, scripts/measure_clock.tcl |
| RX forwarded-clock insertion | at most 120 ps | 65.5 to 81.0 ps SS, 40.5 to 56.0 ps FF | run 9, scripts/measure_lanes.tcl |
| RX data-to-clock skew at the capture flip-flops | within ±50 ps | +3.0 to +31.1 ps SS, -10.0 to +6.2 ps FF | run 9 |
| TX bit to forwarded-clock skew at the pins | within ±60 ps | -51.0 to +30.3 ps SS, -29.9 to +16.8 ps FF | run 9 |
| latency, buffer read to TX pins | at most 7 cycles | 5.5 cycles | run 9, scripts/measure_latency.tcl |
| SLVT share | at most 28% | 22.2% | run 9, scripts/measure_cells.tcl |
| utilization | 53% at the floorplan | 53.6% at the floorplan, 55.6% routed | run 9 |
| power at SS, workload | | 119.0 mW | signoff power, run 9 |
| static IR drop per rail | at most 3% | not measured on run 9 (see State); 1.79% VDD and 1.90% VSS on a copy of run 8 with the same grid | signoff ir |
| DRC and routing rules | no class beyond a stock block's | 0 markers, 0 routing violations | signoff drc and routing, run 9 |
| placed cells | about 50,000 | 75,334 routed, 72,447 at synthesis | run 9 |
| outline | 2:1 | die 289.44 x 146.88 um, core 285.12 x 142.56 um | run 9 |

What is open is listed in `signoff/pending` with its figure. The design is not signed off.

## Release

There is no release yet. Release 1.0 will be cut from the run that closes sign-off, or from the best
routed run once a target has missed three well-founded attempts, and tagged v1.0.

## RTL freeze

The RTL is frozen at commit 4898023, the last change to `rtl/`, which declares the circuit table's
bits as a packed array so that the rtl check can read the RTL (see the specification, RTL freeze).
From then on an RTL change needs a reason from a report, a failing test or a check, given in its
commit and in the specification. The rtl check of run 8 called for one such change (dc4070e), which
keeps every register of the RTL under its own name through synthesis. The outline at freeze follows from the first synthesis at 53%
starting utilization and 2:1:

| outline | width (µm) | height (µm) | area (µm²) |
|---|---|---|---|
| die | 289.44 | 146.88 | 42,513 |
| core | 285.12 | 142.56 | 40,647 |

## Tools

You need these on the machine:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and Yosys.
- Verilator 5 for the testbench, Icarus Verilog for the scan shift and four-state checks.
- GNU make, rsync and Python 3.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/cell_switch.toml --only lock,design,bench,mutants,coverage`, the
bench on its bad input (`make check-bench-cases`), synthesis, floorplan and global placement with
the flow's own checks, the floorplan and scan check (`scripts/check_floorplan.tcl`) on the placed
database and on its bad cases, and `signoff run --early` on the placed database. A clean checkout
of e51436c took 27 minutes with the default 8 threads, an empty HOME and an empty environment, while
sign-off checks of run 9 ran on the same machine (0ecf02e took 22 minutes on an idle machine).

    make signoff

It builds every stage to GDS and the hand-off views, and runs `signoff run signoff/cell_switch.toml`
in full with `--record` (so `runs/signoff.csv` takes the run's figures) with the project's own
checks on the final database beside it (their output goes to `build/own_checks.log`). It takes several hours: in run 9, synthesis to the clock tree took 40 minutes, global route to GDS 1 hour
37 minutes, and sign-off 26 minutes with twelve jobs, with the own checks beside it (8 threads for the flow). Start it on an empty `build/`, for example
`make signoff NUM_CORES=8 SIGNOFF_JOBS=8`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow up to that stage; `route` includes the shift-mode session and the changes ahead of detailed routing |
| `make views` | GDS, LEF, netlist, SPEF, and the SDC and Liberty (SS, TT, FF) of each mode in `build/handoff/`; `make check-views` checks them against the database |
| `make cts-lanes` | the per-lane TX and RX report of the clocked design at SS and FF, which `make cts` also runs |
| `make picture` | the layout picture of the final database (`build/cell_switch/layout.png`) |
| `make check-targets` | clock insertion and skew, RX and TX lane timing, latency, SLVT share, utilization, and the per-lane margin table in `build/targets/` |
| `make check-scan`, `check-xcheck` | scan shift simulation through every chain, four-state reset check |
| `make check-simulation-cases`, `check-targets-cases`, `check-floorplan-cases`, `check-views-cases`, `check-bench-cases` | the project's checks on their bad inputs, each of which must fail |

Results go to `build/`, which a fresh checkout creates. A stage is redone only when the content of
its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `rtl/models/` holds the behavioural model of fakeregfile_64x64 |
| tb/ | testbench and reference model |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | flow settings and hooks: floorplan, pins, power grid, scan, clock trees, routing, views |
| scripts/ | the project's own checks and measurements |
| tests/cases/ | bad inputs that the project's own checks must reject |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, integration notes with the per-lane margin table, verification notes and review table |
| runs/ | table of runs and a record of each run that decided something |
