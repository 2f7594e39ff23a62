# Congleton-TMU

Congleton-TMU is the tag-matching unit of a 400 Gb/s HPC NIC. It matches each MPI header from the packet parser against the receives that the host has posted, and each new posting against the messages that arrived unexpected, in arrival order on every one of 1,024 lists. It is built in ASAP7 at 937.5 MHz (1066.7 ps) as one top level, `tmu`, with four copies of one hardened partition, `engine` (module `tmu_engine`), and the shared top logic: input stations, a dispatcher with a one-cycle lock lookup, a wait buffer, an event queue and the master of an 8-bit configuration ring. Each engine is a barrel-threaded RV32E pipeline with six threads and three custom-0 instructions that walk, compare and unlink list entries.

![Routed top level](doc/tmu_final.png)

The picture shows the routed top of run final-4 (commit ce147d8), drawn by `make pictures` from its DEF: E0, E1, the top column with the wait-buffer and event-queue register files (orange), E2 and E3, each engine with its own placement, its two macro columns on the side away from the column (E2 and E3 mirrored), and the top's cells (blue) in the column, the channels and the strips along the north and south edges. Filler is light grey.

## Status

**Release 1.1 is commit 4777fa8, and it is signed off.** One `make signoff RELEASE=1` from a clean checkout of that commit with an empty build folder (run make-signoff-5, runs/release_1_1.rst) rebuilt release 1.0's layouts of both levels, applied the 1.1 ECO to each, wrote the hand-off and gave SIGNOFF PASS with `--release` at both levels, the engine with 30 checks passed and the top with 31, and every own check passed. The pending list is empty. The table below gives its figures unless a row names another run. Later commits prepare release 2.0 (below). They change no netlist of either level at six threads, so release 1.1's layouts and hand-off stand (run synth-trial-2: the netlists and the hand-off manifest have release 1.1's SHA-256).

| Release | Commit | Release run | What it is |
|---|---|---|---|
| 1.0 | 8ecddbe | make-signoff-3 (runs/release_1.rst) | the first release |
| 1.1 | 4777fa8 | make-signoff-5 (runs/release_1_1.rst) | both ring handshakes two-phase, so that no ring access returns the word of another at any core clock; a functional ECO on the routed layouts of 1.0, with pins, pin order, outline and the top's floorplan kept |

Each release builds from its own commit: `git checkout 8ecddbe` (or 4777fa8), then `make signoff RELEASE=1` with an empty build folder. The release notes for the integrator, with the views that 1.1 changes and the figures that moved, are in doc/integration.rst (Release notes).

Closed in release 1.0:

* The specification in `doc/`, with the interface, the engine, the ordering protocol and its two Murphi models (`make model`), the constraints, the floorplan, the test plan, the integration notes and the design review with both of its tables.
* The RTL of both levels and the self-checking testbench with its reference model and its monitors (`tb/tmu_monitors.sv`): 12 runs pass, the monitors report no violation, and sign-off's coverage and mutant checks pass at both levels.
* RTL freeze at commit 0a70a3f (doc/spec.rst, RTL freeze). One change followed, in commit cc3a218, with its failing test in the commit message: the dispatcher grants slow header hand-overs the wait-buffer read ahead of refills, because the hand-over case on all 24 threads took 10 cycles against the limit of 8 (runs/final_4.rst).
* `THREADS` is 6. The outlines of RTL freeze are fixed in `flow/tmu/plan.tcl` (engine 90.288 x 195.48 um, top 422.712 x 210.6 um), and the specification's goals bound both die areas at them.
* Constraints of both levels in `func` and `shift`, sign-off configurations, synthesis, floorplan, power grid, scan, placement, clock tree, routing, a repair stage on the routed top, and GDS for both levels, with no router violation.
* The hand-off (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC with plain port budgets for each mode and corner, the pin order, the flat timing reports with the engine budget table, and a cell count of each GDS, listed with SHA-256 in a manifest.
* The project's own checks, each seen to fail on a bad input: floorplan and scan targets, scan shift through every chain, the four-state run, the SLVT share, flat timing with every engine instance against its budgets, the clock tree of each level, the bump feed points, the pin order, the hand-off SDC against the project's constraints, the excepted endpoints, and the testbench monitors.
* Equivalence of the placed engine and the synthesized top with the RTL, with every unknown of the RTL free (`golden_x: free`).

Closed in release 1.1 (ring handshakes correct at any core clock). Release 1.0's ring nodes could pair a late acknowledge with a later access when the core clock ran slow, and return the word of another access (from 23.7 ns in the engine and 26.1 ns at the top, run slow-core-2). Release 1.1 makes both handshakes two-phase and brings the change into the routed layouts of release 1.0 by a functional ECO (doc/eco.rst):

* The RTL of the engine's ring node and register access unit and of the top's register node and bridge (commits bfb745c, 25b20db, 0f0b47d, each with its failing run in its message). `eco/start_rtl` keeps 1.0's modules, from which the build makes the start; `make start-check` finds it equal to release 1.0.
* The slow-core sweeps of both nodes (`make bench-slow-core`, `make bench-slow-core-top`, in CI): 23 core clock periods from 1.0667 ns to 1 us at four phases, reads and writes; 0 wrong answers and 0 answers taken from another access. On release 1.0's modules (the bad cases, also in CI) they find 323 and 16 wrong answers. A short sweep rides on the ring run of sign-off's bench.
* The handshake models of both nodes (`make model`, in CI): release 1.1 passes at any clock ratio with core resets, with ring resets, and in the engine with both under the reset order of doc/interface.rst (Resets); release 1.0's handshakes are the bad cases and fail. The top's node with both resets under the reset order explores 23.5 million states and runs on its own (`model/run.sh node-long`, 13 minutes, safety properties only): it passes.
* The ECO of each level (`flow/eco_patch.py`, `flow/functional_eco.tcl`): no start cell moved, only the wires of the changed nets stripped and routed again (the router also moved wires of some neighbouring nets: sign-off counts 2,792 nets of the engine and 998 of the top whose routing differs), no router violation; the ECO'd netlists proved equal to the new RTL (runs/eco_1.rst).

Release 2.0, eight threads per engine, first step (the testbench at any thread count, the rate at eight threads and the outlines). The design stays at six threads, and its RTL changed only by the define:

* `rtl/tmu_threads.vh` sets `TMU_THREADS` (6), which the engine's default, the top and the testbench read. The top stops elaboration outside 6 to 8 threads. `make bench`, every other simulation target and `make synth` take `THREADS=8`, into folders of their own, and CI runs the bench and the hand-over and header-reserve runs at both counts. `tb/misses.txt` lists the runs that fail as listed misses; it lists none, because every run passes at six and at eight threads.
* The testbench: every case that means all threads uses all `4*THREADS`, the workload is fixed in the testbench (no plusarg changes it), and its own files stand under `tb/`. New cases: the aligned hand-over of the Design review's row 16 (`make bench-handover-aligned`), the header reserve of row 18 (`make bench-header-reserve`, and a short form in the posting-burst run), the wait buffer's port use and queued share in the workload (row 15, printed by `make bench`), a core reset during an outstanding top register access, ring resets at the end of a core reset in the order of the Interface document, and the slow-core sweeps at 1.25 to 8 times the core clock period (run slow-core-4). The aligned hand-over case, which the Design review expected to fail, passes at both counts, so release 1.1 has no listed miss for it.
* Figures of run bench-threads-1 (commit dd32aa6), at six / eight threads: workload 3.435 / 2.752 cycles per header, wait-buffer read port 81.9% / 82.8% busy, 94.0% / 77.0% of requests through an engine queue; longest hand-over 5 / 5 cycles (aligned case 5 / 4, hand-over case on all threads 5 / 4); sign-off's coverage and mutants at six threads: engine 100% of lines and 98.8% of branches, 28 of 30 and 20 of 20 mutants (release 1.1's two survivors); top 100% and 99.3%, 30 of 30 and 20 of 20. At eight threads: engine 100% and 98.8%, 28 of 30 and 19 of 20; top 100% and 99.3%, 30 of 30 and 20 of 20.
* Sign-off's gate simulation of the new testbench on release 1.1's netlists passes at both levels (24 of 24 items each, run bench-threads-1). At eight threads there is no layout yet, so no gate simulation.
* Trial synthesis at eight threads (run synth-trial-2): engine 31,825 cells (26,824 at six), top 32,886 (31,692), by unit in runs/synth_trial_2.rst. The Floorplan document (section Release 2.0 outlines) derives the outlines with about 1% spare cells: engine 94.608 x 204.12 um, top 439.992 x 219.24 um at 2:1 with 10.8 um channels. They are applied in the next step.

Open after this step:

* The twelve runs take 38.7 to 39.9 s together at eight threads in `make bench` (35.0 s at six) on a quiet machine, above the 34 s aimed at for the Design review's row 17. Sign-off's own build ran them in 12.0 s at eight threads and 8.6 s at six (its figure `rtl_simulation_s` at the top, run bench-threads-1), within its 40 s.
* Both release 2.0 outlines exceed the specification's die-area goals, which bound the 1.x outlines; the goals are to be raised with the outlines.
* The header reserve is still the constant 32 slots, and the ordered-reset case passes even when the order is broken (a repeated read changes nothing), so the order is checked only by the handshake models.
* At eight threads one engine mutant of the control draw survives (thread 6's second request beat taken while a next request's second beat arrives). The top's dispatcher sends the two beats of a request in consecutive cycles, so no sequence at the top's ports reaches it; only a bench that drives the engine's dispatch port on its own could.
* The aligned hand-over case reaches at most 19 of 32 releases within 8 cycles, because releases wait for event space, so the larger bursts that the Design review estimated are not tested.

Open from release 1.1:

* Two engine mutants survive that no test can kill: the ring node's byte-counter stop value, which changes no port at any clock, and an append-phase bit that is never read (the append-phase monitor checks the argument in every bench run).
* The engine's LEF is not byte for byte 1.0's: its pins, pin order, outline and every obstruction on the routing and cut layers are, but 2,275 obstruction shapes on the threshold-voltage implant layers differ where the ECO added and removed cells (`make lef-check`). The top reads none of them.
* The top node's handshake model with both resets under the reset order is checked for safety only (`model/run.sh node-long`, outside CI); its liveness pass would take hours.
* The handshake models without the reset order fail (`model/run.sh misses`, a listed miss): a ring reset during the end of a core reset makes the core perform the held access once more. The integration notes state the order.
* The pipeline model has one thread per engine and 12-cycle requests, and no proof bounds how many slow header hand-overs meet at the wait buffer's read port. The RTL assertion and the testbench's hand-over runs are the cover (5 cycles at most).
* The slow hand-over of a posting has no bound, as the specification allows.
* The kit's memories have no layout, so their 32 cells are empty in the GDS, and every figure that rests on their typical-only timing views is an estimate.

## Targets and results

Run make-signoff-5 is the release run of release 1.1 at commit 4777fa8. It rebuilt release 1.0's layouts of both levels and the layouts of run eco-3 byte for byte (routed DEFs and GDS of both levels), and its own checks (flat timing, clock check, scan shift, SLVT share and the others) ran on them. Release 1.0's figures are in runs/release_1.rst, and those that moved are listed in doc/integration.rst (Release notes). Figures that rest on the memories' typical-only views or stated power are estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at SS | 1066.7 ps, 32 ps uncertainty, 5% OCV | engine +31.0 ps, top +61.9 ps (the engines as blocks) | make-signoff-5 (4777fa8) |
| Hold at SS and FF | 8 ps uncertainty | engine +7.8 ps, top +11.7 ps (worst of both modes and corners) | make-signoff-5 (4777fa8) |
| Flat timing across both levels | same targets | setup +23.7 ps at SS, hold +18.8 / +7.8 ps at SS / FF, both modes pass | make-signoff-5 (4777fa8) |
| Engine port budgets at the top | 690 ps request, event and release, 350 ps `rst_n`, 6.5 ns ring | every instance within, least setup spare 106.4 ps (E3 `evt_data`), least hold spare 15.7 ps | make-signoff-5 (4777fa8) |
| Throughput, sustained workload | 1 header per 4 cycles at 6 threads | 3.435 cycles per header | make-signoff-5 (4777fa8) |
| Hand-over limit | 8 cycles from release to request input | at most 5 cycles in the 12 bench runs and in the hand-over case on all 24 threads (10 before commit cc3a218) | make bench, make bench-handovers (cc3a218) |
| SLVT share | at most 32% of cells | engine 1.5%, top 21.3% (7.1% with the engines), final netlists | make-signoff-5 (4777fa8) |
| Static IR drop | 3% per rail (engine 1.0%, top 2.0%) | engine 0.58% VDD and 0.60% VSS, top 1.43% VDD and 1.77% VSS (estimates, memories at 4 mW) | make-signoff-5 (4777fa8) |
| Power at the workload | none | engine 60.8 mW (51.7 mW in its SRAMs), whole unit 304.6 mW (estimates) | make-signoff-5 (4777fa8) |
| Engine size | about 24,000 cells | 26,824 cells at 6 threads after synthesis | make-signoff-5 (4777fa8) |
| Top size | about 14,000 cells (planned 31,192 since the first synthesis) | 31,692 cells | make-signoff-5 (4777fa8) |
| Macros | 32 | 32 | make-signoff-5 (4777fa8) |
| Die area | engine at most 17,650 um2, top at most 89,030 um2 | 17,649 um2 and 89,023 um2 (2:1) | make-signoff-5 (4777fa8) |
| Channels | at most 12 um | 10.8 um | make-signoff-5 (4777fa8) |
| Scan | full scan, chains stitched at the top | 5 top chains of 8,267 to 8,275 and 522 flops, shift check passes on the final netlists | make-signoff-5 (4777fa8) |
| Clock skew and insertion delay | skew within 5% of the period (the project's bound) | sign-off: engine 19 ps and 188 ps, top 19 ps and 350 ps; clock check: every level and corner within its bounds, worst engine port register 26.4 ps from the engine's mean arrival (limit 30 ps) | make-signoff-5 (4777fa8) |
| Router violations, DRC, LVS | none | 0 at both levels, DRC and LVS pass at both | make-signoff-5 (4777fa8) |
| Release 1.1 ECO | start cells not moved, ports, pins, pin order and outline kept | engine 548 cells added, 748 removed, 0 resized or moved; top 203 added, 107 removed, 0 resized or moved, clock tree kept; sign-off's frozen check passes at both levels | make-signoff-5 (4777fa8), eco-3 |
| Ring accesses at slow core clocks | performed with their own word or refused, 1.0667 ns to 1 us | 0 wrong of 4,416 accesses at each node over 23 periods and 4 phases; engine performs all at 1.0667 ns, top up to 14 ns | make bench-slow-core, make bench-slow-core-top (make-signoff-5 (4777fa8)) |
| Coverage of the RTL | 90% of lines and branches | engine 100% and 98.8%, top 99.8% and 98.9% | make-signoff-5 (4777fa8) |
| Mutants | 26 of 30, 14 of 20 in control logic | engine 28 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | make-signoff-5 (4777fa8) |
| Hand-off SDC | readable without the sign-off command | every port within 0.001 ps of the project's constraints, both modes at SS, TT and FF | make-signoff-5 (4777fa8) |

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` on both levels, the ordering and handshake models, the testbench runs with their monitors at eight and at six threads per engine, the hand-over, aligned hand-over and header-reserve runs at both counts, the monitors' and the listed misses' bad cases, the netlist area script's bad case, the slow-core sweeps of both ring nodes and their bad cases, the engine's flow through placement with the floorplan and scan check and its bad cases, the equivalence proof of the placed engine netlist against the RTL, and the early constraint check of both levels (which lays out the engine through its final stage and writes its views for the top). The design has not yet been laid out at eight threads, so CI's time on this flow is not yet measured. On a clean clone of commit 6887818, whose flow still built release 1.1's ECO, it took 14 minutes. Other targets:

| Target | Result |
|---|---|
| `make bench` | every testbench run on the RTL, in the simulator, with the monitors of `tb/tmu_monitors.sv` |
| `make bench-monitor-bad-cases` | each monitor on a bound that must fail |
| `make bench-handovers` | the hand-over case on all threads (32 at eight per engine, 24 at six), which fails on any hand-over past 8 cycles |
| `make bench-handover-aligned` | walks on all threads that end in one rotation, each with a clear and a waiting header, against the hand-over limit |
| `make bench-header-reserve` | a posting burst on one list while every lock entry and engine queue holds a waiting header |
| `make bench-own` | the hand-over, aligned hand-over, header-reserve and slow-core runs |
| `THREADS=6` | on `make bench` and every other simulation target, and on `make synth` and `make synth-units`: the design and testbench at six threads per engine, in folders of their own (eight is the default) |
| `make bench-slow-core` | engine 0's ring accesses over a sweep of core clock periods from 1.0667 ns to 1 us, each at four phases against the ring clock |
| `make bench-slow-core-bad-case` | the same sweep on the ring node and register access unit of release 1.0 (`tests/cases/release_1_0_rtl`, built at six threads), which must fail |
| `make bench-slow-core-top`, `make bench-slow-core-top-bad-case` | the same sweep on the top's register node, and on release 1.0's node, which must fail |
| `make synth` | synthesis of both levels into `build/engine/synth` and `build/tmu/synth`, the netlists that the layout reads; the top's synthesis reads the final engine's SS view, so the engine is laid out first |
| `make synth-units` | each level's cells, flops and inverters by unit, from a synthesis that keeps every module |
| `python3 flow/outline.py NETLIST` | a netlist's cell area with scan flops and its macro area, as the engine's floorplan stage counts them (`make outline-check-case` runs it on a bad case) |
| `make layout` | the engine through its final stage with its views, and the top through detailed placement on those views |
| `make final` | both levels from their own synthesis through the clock tree, routing, the top's routed repair and fill, with GDS, final netlist and SPEF in `build/engine/final` and `build/tmu/final`, and the engine's views from its final stage in `build/engine/views` |
| `make eq-engine-final`, `make eq-tmu-final` | each level's synthesis against the RTL, and its final netlist against that synthesis, register by register |
| `make flat-timing` | timing of the top with the routed engines flat, in both modes at SS and FF |
| `make scan-check`, `make four-state`, `make slvt-check` | scan shift through every chain of the final netlists, the four-state run, and the SLVT share |
| `make floorplan-check` | the floorplan and scan targets on both placed levels, and the check's bad cases |
| `make clock-check` | sinks, insertion delay and skew of every clock of both routed levels at SS and FF, the top's port registers against each engine's mean clock arrival, and the check's bad case |
| `make bumps`, `make bumps-check` | the top's bump feed points in `signoff/tmu.bumps.toml` from its routed DEF, and the check that the committed file still matches |
| `make handoff` | the views of both levels in `build/handoff/`: GDS with its cell count, LEF, Liberty at SS, TT and FF, final netlist, SPEF, the SDC of each mode at SS, TT and FF and the pin order, and the flat timing reports, listed with their SHA-256 in `manifest.sha256` |
| `make handoff-sdc-check` | every hand-off SDC read without the sign-off command, and the slack of each port against the project's constraints at SS, TT and FF, with the check's bad cases (20 to 23 minutes with `-j 4` in run handoff-sdc-1) |
| `make signoff` | both levels rebuilt with their hand-off views and their final netlists proved against the RTL, the whole sign-off run of the engine and then of the top, and every own check with its bad case, ending with one PASS, OPEN or FAIL line per step; `RELEASE=1` runs sign-off with `--release` |
| `make excepted-endpoints` | the excepted endpoints of both levels by exception, and the check that none removes or bounds a path between two `clk` registers |
| `make pins`, `make pins-check` | the pin order of both levels from their routed DEFs, and the check that the committed files still match |
| `make spares`, `make spares-check` | the spare cells of both levels (`flow/engine/spares.csv`, `flow/tmu/spares.csv`) from their final DEFs, and the check that the committed files still match, with its bad case |
| `make model` | the Murphi models of the ordering protocol and of both ring handshakes (needs the model checker `rumur` and a C compiler, which CI installs from Debian's packages) |
| `make pictures` | the pictures of both final layouts in `doc/` |
| `make placed-pictures` | the pictures of both placed levels (`doc/engine_placed.png`, `doc/tmu_placed.png`) from the `6_detail_place.def` of each level, with the engines drawn as outlines on the top |
| `make congestion-maps` | a map of the global route of each level (`doc/engine_congestion.png`, `doc/tmu_congestion.png`) from its `8_global_route.odb`, with the figures of the map |

Neither `make placed-pictures` nor `make congestion-maps` runs a layout stage. Both read the databases that are in place and stop when one is missing, and `ENGINE_LAYOUT`, `TMU_LAYOUT` and `ENGINE_VIEWS_DIR` point them at other copies. A congestion map colours each gcell by its fullest layer, that is, by the share of the tracks left free by blockages that the global route uses. An empty gcell is white, one at half is yellow, at 80% orange, a full one red and one above 100% purple. Light grey marks a gcell with no free track on any layer, the macros and engines are outlined in black and the worst gcell has a blue frame. For each level the target prints the use of every layer, the shares of gcells above 80%, at 100% and above 100% (over blocks, between them and with the layers summed) and the worst gcell.

The project needs the installed sign-off command `signoff` (it judges every level; only SIGNOFF PASS is signed off), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, the Murphi model checker `rumur` with a C compiler (Debian packages `rumur` and `gcc`), and the implementation tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step. Make `build/` a link to a roomy folder before you start; every result is rebuilt from the committed files. The scripts and targets of release 1.1's ECO (its start, patch, frozen tables and their checks) are at commit 4777fa8, from which release 1.1 is built, and are not part of this build.

## Documents

The specification is in `doc/` (reStructuredText, start at `doc/index.rst`): the specification and its sizes and margins, the interface (ports, formats, registers, order, resets), the engine, the ordering protocol and its models, the constraints and budgets, the floorplan, the test plan, the integration notes with the release notes, the release 1.1 ECO and the design review table. `runs/` holds the run table and the records of the runs that decided something.
