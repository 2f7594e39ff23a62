# Congleton-TMU

Congleton-TMU is the tag-matching unit of a 400 Gb/s HPC NIC. It matches each MPI header from the packet parser against the receives that the host has posted, and each new posting against the messages that arrived unexpected, in arrival order on every one of 1,024 lists. It is built in ASAP7 at 937.5 MHz (1066.7 ps) as one top level, `tmu`, with four copies of one hardened partition, `engine` (module `tmu_engine`), and the shared top logic: input stations, a dispatcher with a one-cycle lock lookup, a wait buffer, an event queue and the master of an 8-bit configuration ring. Each engine is a barrel-threaded RV32E pipeline with six threads and three custom-0 instructions that walk, compare and unlink list entries.

![Routed top level](doc/tmu_final.png)

The picture shows the routed top of run final-3 (layouts of commit bd1931c), drawn by `make pictures` from its DEF: E0, E1, the top column with the wait-buffer and event-queue register files (orange), E2 and E3, each engine with its own placement, its two macro columns on the side away from the column (E2 and E3 mirrored), and the top's cells (blue) in the column, the channels and the strips along the north and south edges. Filler is light grey.

## Status

Both levels are built at full size (six threads per engine, 32 macros) from the RTL through routing to GDS, and each has had a whole sign-off run on the layouts of commit bd1931c (run signoff-4, at commit cded811). The engine is **signed off**: SIGNOFF PASS with 27 checks passed. The top is **not signed off**: SIGNOFF OPEN with 28 checks passed, DRC, LVS, slack, clocks, IR drop and levels among them, and only the throughput goal open, which `signoff/pending` lists with its reason. The RTL is frozen at commit 0a70a3f.

Closed:

* The specification in `doc/`, with the interface, the engine, the ordering protocol and its two Murphi models (`make model`), the constraints, the floorplan, the test plan, the integration notes and the design review table.
* The RTL of both levels, hand-written and pipelined for 1066.7 ps, and the self-checking testbench with its reference model: 12 runs pass, and sign-off's coverage and mutant checks pass at both levels in CI.
* RTL freeze at commit 0a70a3f (doc/spec.rst, RTL freeze). A later change to `rtl/` must give its reason, a report, a review finding or a failing test, in its commit message.
* `THREADS` is 6, set by the first synthesis (27,072 cells per engine against 33,720 at 8 threads and an estimate of 24,000).
* Constraints of both levels in `func` and `shift`, sign-off configurations, synthesis, floorplan, power grid, scan, placement, clock tree, routing, a repair stage on the routed top, and GDS for both levels, with no router violation.
* Static IR drop: 0.58% and 0.60% in the engine (limit 1.0%), 1.43% and 1.77% at the top (limit 2.0%), with the top fed from a bump lattice that `make bumps` writes from the routed DEF (runs/ir_grid.rst).
* Hand-off views of both levels (`make handoff`) and `make signoff`, which rebuilds both levels and runs every check. From a clean checkout it rebuilt the layouts of run final-3 byte for byte, and at commit 30e0c46 it ended with 14 steps passed and the top's sign-off open on the goal alone (runs/make_signoff.rst).
* The project's own checks: floorplan and scan targets, scan shift through every chain of the final netlists, four-state simulation, SLVT share, flat timing across both levels, the clock tree of each level, the bump feed points and the hand-off SDC against the project's constraints, each seen to fail on a bad input.
* Hand-off SDC files with the port budgets as plain delays, one for each mode and corner, generated on the final layouts. They need no sign-off command, and every port's slack matches the project's constraints within 0.001 ps (run handoff-sdc-1; Integration, section Hand-off views).

Open:

* The throughput limit of 3.0 cycles per header in the locked limits assumes 8 threads or more. With 6 threads the specification's target is 4.0, and the workload run measures 3.435. This keeps the top at SIGNOFF OPEN.
* Weaknesses listed in doc/verification.rst: three engine mutants that no legal test can kill at the specified clock, the ring handshake's rules that hold only with a core clock faster than about 14 ns, equivalence with `golden_x: dont_care` because the engine's thread arrays are read by 3-bit indexes, and the pipeline model's 12-cycle requests.

## Targets and results

Run signoff-4 is the whole sign-off run of each level on the layouts of commit bd1931c (runs/signoff_4.rst). The own checks ran on the same layouts. Layout figures without a sign-off run are the layout tool's own.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at SS | 1066.7 ps, 32 ps uncertainty, 5% OCV | engine +30.8 ps, top +36.7 ps (the engines as blocks) | signoff-4 (cded811) |
| Hold at SS and FF | 8 ps uncertainty | engine +9.0 ps, top +13.6 ps (worst of both modes and corners) | signoff-4 (cded811) |
| Flat timing across both levels | same targets | setup +22.7 ps at SS, hold +22.2 / +10.0 ps at SS / FF, both modes pass | flat-timing (3cdc506) |
| Throughput, sustained workload | 1 header per 3 cycles at 8 threads, per 4 at 6 | 3.435 cycles per header at 6 threads | signoff-4 (cded811) |
| Hand-over limit | 8 cycles from release to request input | at most 5 cycles in the 12 bench runs and in the hand-over case on all 24 threads, which took 10 cycles before slow header hand-overs went ahead of refills | make bench, make bench-handovers |
| SLVT share | at most 32% of cells | engine 1.5%, top 16.2% (5.5% with the engines), final netlists | slvt-check (4147cca) |
| Static IR drop | 3% per rail (engine 1.0%, top 2.0%) | engine 0.58% VDD and 0.60% VSS, top 1.43% VDD and 1.77% VSS | signoff-4 (cded811) |
| Power at the workload | none | engine 60.8 mW (51.7 mW in its SRAMs), whole unit 304.0 mW | signoff-4 (cded811) |
| Engine size | about 24,000 cells | 27,112 cells at 6 threads | signoff-4 (cded811) |
| Top size | about 14,000 cells | 31,192 cells | signoff-4 (cded811) |
| Macros | 32 | 32 | signoff-4 (cded811) |
| Engine utilization | 54% at the start | 56% placed, 59.5% routed | signoff-4 (cded811) |
| Die | 2:1 | 422.712 x 210.600 um | signoff-4 (cded811) |
| Channels | at most 12 um | 10.8 um | floorplan-check (4147cca) |
| Free M6 tracks in the engine | a third | 33.4% | floorplan-check (4147cca) |
| Scan | full scan, chains stitched at the top | 5 top chains of 8,270 to 8,275 and 522 flops, shift check passes on the final netlists | scan-check (4147cca) |
| Clock skew and insertion delay | skew within 5% of the period (the project's bound) | engine 29.2 ps, 181 to 210 ps; top 46.7 ps, 325 to 372 ps, at SS (clock check); sign-off: engine 19 ps and 188 ps, top 29 ps and 344 ps | clock-check (33785b9), signoff-4 (cded811) |
| Router violations, DRC, LVS | none | 0 at both levels, DRC and LVS pass at both | signoff-4 (cded811) |
| Coverage of the RTL | 90% of lines and branches | engine 100% and 98.7%, top 100% and 99.3% | signoff-4 (cded811) |
| Mutants | 26 of 30, 14 of 20 in control logic | engine 28 of 30 and 18 of 20, top 30 of 30 and 20 of 20 | signoff-4 (cded811) |

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` on both levels, the testbench runs with their monitors and the monitors' bad cases, the engine's flow through placement with the floorplan and scan check and its bad cases, the equivalence proof of the placed engine netlist against the RTL, and the early constraint check of both levels (which builds the routed engine's views for the top). It takes about 12 minutes. Other targets:

| Target | Result |
|---|---|
| `make bench` | every testbench run on the RTL, in the simulator, with the monitors of `tb/tmu_monitors.sv` |
| `make bench-monitor-bad-cases` | each monitor on a bound that must fail |
| `make bench-handovers` | the hand-over case on all 24 threads, which fails on any hand-over past 8 cycles |
| `make bench-slow-core` | the listed miss of doc/verification.rst at a slow core clock, which fails while the miss shows (not in CI) |
| `make synth` | synthesis of both levels into `build/engine/synth` and `build/tmu/synth` |
| `make layout` | engine and top through detailed placement |
| `make final` | both levels through the clock tree, routing, the top's routed repair, fill and GDS, with the engine's views from its routed layout |
| `make flat-timing` | timing of the top with the routed engines flat, in both modes at SS and FF |
| `make scan-check`, `make four-state`, `make slvt-check` | scan shift through every chain of the final netlists, the four-state run, and the SLVT share |
| `make floorplan-check` | the floorplan and scan targets on both placed levels, and the check's bad cases |
| `make clock-check` | sinks, insertion delay and skew of every clock of both routed levels at SS and FF, the top's port registers against each engine's mean clock arrival, and the check's bad case |
| `make bumps`, `make bumps-check` | the top's bump feed points in `signoff/tmu.bumps.toml` from its routed DEF, and the check that the committed file still matches |
| `make handoff` | the views of both levels in `build/handoff/`: GDS with its cell count, LEF, Liberty at SS, TT and FF, final netlist, SPEF, the SDC of each mode at SS, TT and FF and the pin order, and the flat timing reports, listed with their SHA-256 in `manifest.sha256` |
| `make handoff-sdc-check` | every hand-off SDC read without the sign-off command, and the slack of each port against the project's constraints at SS, TT and FF, with the check's bad cases (20 to 23 minutes with `-j 4` in run handoff-sdc-1) |
| `make signoff` | both levels rebuilt with their hand-off views, the whole sign-off run of the engine and then of the top, and every own check with its bad case, ending with one PASS, OPEN or FAIL line per step |
| `make model` | the Murphi models of the ordering protocol (needs Debian's `rumur`, not in CI) |
| `make pictures` | the layout pictures in `doc/` |

The project needs the installed sign-off command `signoff` (it judges every level; only SIGNOFF PASS is signed off), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the implementation tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step. Make `build/` a link to a roomy folder before you start; every result is rebuilt from the committed files.

## Documents

The specification is in `doc/` (reStructuredText, start at `doc/index.rst`): the specification and its sizes and margins, the interface (ports, formats, registers, order, resets), the engine, the ordering protocol and its models, the constraints and budgets, the floorplan, the test plan, the integration notes and the design review table. `runs/` holds the run table and the records of the runs that decided something.
