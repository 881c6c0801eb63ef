# Cell switch

The cell switch is the eight-link scheduled time-slot switch of a deterministic control-network
switch ASIC. It forwards 64-byte cells between eight source-synchronous DDR PHY lanes and a local
host port on a repeating schedule of 1,024 slots of 8 cycles, with multicast by independent output
selects and forward-without-drop error marking. It is implemented flat as one level,
`cell_switch`, in ASAP7 with OpenROAD-flow-scripts at 1.0625 GHz (941 ps), with 19 SRAM macros.

![Routed cell switch, run 8](runs/img/run8_routed.png)

The picture is the routed database of run 8 (M6 and M7): the two 256x128 SRAMs in the west column,
the nine schedule SRAMs in the north row, the eight elastic-buffer register files in the south band.

## State

The design is frozen at the RTL, routed to GDS at full size on the fixed outline, and one
`make signoff` from an empty build has run every stage, `signoff` in full and the project's own
checks on it (run 8). It is not signed off. The bench, coverage, mutants, gate-level simulation,
power, equivalence, crossings, constraints, placement, grid, macros and LVS pass. The TX pins,
functional hold at FF, shift-mode hold on the RX data inputs, clock and signal slew, IR drop, one
M3 corner-spacing marker and the rtl check's register matching fail, each with its row in
`signoff/pending`. `runs/run8_signoff.rst` gives the figures and the causes.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| cycles per cell, worst output, sustained workload | at most 8 | 8 | bench run test=workload, run 8 |
| bench runs | 12 at most, under 40 s | 9 runs, all pass, 31 to 44 s by machine load | signoff bench, run 8 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff mutants, run 8 |
| coverage of lines and branches | 90% | 99.6% and 99.2% | signoff coverage, run 8 |
| gate-level simulation | every run on both netlists | 18 of 18 pass | signoff gatesim, run 8 |
| placed WNS at SS, scan and OCV in | no worse than -47 ps | +0.3 ps, TNS 0 | run 8 placement |
| global-route overflow | none | 0 | run 8 |
| routed setup and hold, both modes, SS TT FF | no negative slack | TX pins -40.1 ps at SS; functional hold -14.2 ps at FF; shift-mode hold -24.3 ps | run 8 |
| clock pin slew at TT | at most 60 ps | 319 of 12,906 pins over, worst 100.1 ps (TX leaves) | run 8 |
| clk_core insertion, SS | at most 350 ps | 370.6 ps | run 8, scripts/measure_clock.tcl |
| clk_core skew, SS | at most 80 ps | 121.0 ps (read clocks tapped ahead on purpose) | run 8 |
| RX forwarded-clock insertion | at most 120 ps | 71.8 to 84.1 ps SS, 45.0 to 57.4 ps FF | run 8, scripts/measure_lanes.tcl |
| RX data-to-clock skew at the capture flip-flops | within ±50 ps | -57.4 to -27.0 ps SS (lanes 2, 3, 4, 5 and 7 miss), -43.9 to -17.7 ps FF | run 8 |
| TX bit to forwarded-clock skew at the pins | within ±60 ps | -55.0 to +70.1 ps SS (six lanes miss), -35.8 to +48.5 ps FF | run 8 |
| latency, buffer read to TX pins | at most 7 cycles | 5.5 cycles | run 8, scripts/measure_latency.tcl |
| SLVT share | at most 28% | 21.3% | run 8, scripts/measure_cells.tcl |
| utilization | 53% at the floorplan | 53.6% at the floorplan, 55.3% routed | run 8 |
| power at SS, workload | | 118.6 mW | signoff power, run 8 |
| static IR drop per rail | at most 3% | 6.1% VDD, 7.8% VSS | signoff ir, run 8 |
| placed cells | about 50,000 | 73,966 routed, 72,462 at synthesis | run 8 |
| outline | 2:1 | die 289.44 x 146.88 um, core 285.12 x 142.56 um | run 8 |

What is open is listed in `signoff/pending` with its figure. The design is not signed off.

## RTL freeze

The RTL is frozen at commit 4898023, the last change to `rtl/`, which declares the circuit table's
bits as a packed array so that the rtl check can read the RTL (see the specification, RTL freeze).
From then on an RTL change needs a reason from a report, a failing test or a check, given in its
commit and in the specification. The outline at freeze follows from the first synthesis at 53%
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
of 0ecf02e took 22 minutes with the default 8 threads and an empty HOME on an otherwise idle machine.

    make signoff

It builds every stage to GDS and the hand-off views, runs `signoff run signoff/cell_switch.toml` in
full with `--record` (so `runs/signoff.csv` takes the run's figures), and then the project's own
checks on the final database. It takes several hours: run 8 took 3 hours 13 minutes with 8
threads, 2 hours of it to the sign-off step. Start it on an empty `build/`, for example
`make signoff NUM_CORES=8 SIGNOFF_JOBS=8`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow up to that stage; `route` includes the shift-mode session and the changes ahead of detailed routing |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and both SDC files in `build/handoff/` |
| `make check-targets` | clock insertion and skew, RX and TX lane timing, latency, SLVT share, utilization, and the per-lane margin table in `build/targets/` |
| `make check-scan`, `check-xcheck` | scan shift simulation through every chain, four-state reset check |
| `make check-simulation-cases`, `check-targets-cases`, `check-floorplan-cases`, `check-bench-cases` | the project's checks on their bad inputs, each of which must fail |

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
| doc/ | specification, interface and review table |
| runs/ | table of runs and a record of each run that decided something |
