# Congleton-TMU

Congleton-TMU is the tag-matching unit of a 400 Gb/s HPC NIC. It matches each MPI header from the packet parser against the receives that the host has posted, and each new posting against the messages that arrived unexpected, in arrival order on every one of 1,024 lists. It is built in ASAP7 at 937.5 MHz (1066.7 ps) as one top level, `tmu`, with four copies of one hardened partition, `engine` (module `tmu_engine`), and the shared top logic: input stations, a dispatcher with a one-cycle lock lookup, a wait buffer, an event queue and the master of an 8-bit configuration ring. Each engine is a barrel-threaded RV32E pipeline with eight threads (six in release 1.x) and three custom-0 instructions that walk, compare and unlink list entries.

![Routed top level](doc/tmu_final.png)

The picture shows the routed top of release 2.0 (run make-signoff-7, commit ea44e4d; runs make-signoff-8, clock-offset-1 and the release run make-signoff-9 built the same layout), drawn by `make pictures` from its DEF: E0, E1, the top column with the wait-buffer and event-queue register files (orange), E2 and E3, each engine with its own placement, its two macro columns on the side away from the column (E2 and E3 mirrored), and the top's cells (blue) in the column, the channels and the strips along the north and south edges. Filler is light grey. Release 1.1's routed top is drawn in the same file at commit 4777fa8.

## Status

**Release 2.0 is commit 8fa1202, and it is signed off** (run make-signoff-9, runs/release_2_0.rst). One `make signoff RELEASE=1` from a clean checkout of that commit with an empty build folder synthesized and laid out both levels at eight threads per engine, proved both final netlists against the RTL, wrote the hand-off and gave **SIGNOFF PASS with `--release` at both levels**, the engine with 29 checks passed and the top with 30, with an empty pending list, and **every one of its 32 steps passed** (`signoff: 32 steps, 32 passed, 0 open, 0 failed`), the scan shift check and its bad case among them. Its layouts and hand-off are byte for byte those of the release runs make-signoff-6, -7 and -8 (manifest SHA-256 883ad956..., the fourth identical clean build), and sign-off recorded the same figures. Commit 8fa1202 holds the design, flow and checks of commit eab83aa; it changes two sentences of the Specification only.

The clock check, the one failing step of run make-signoff-7, counted the engine's clock port driver twice in its reference. Corrected in commit 4828850 and read against flat timing (run clock-offset-1, runs/clock_offset_1.rst), it passes on the same layouts: the worst port register is 18.5 ps before its engine's mean arrival at SS (flat timing: 18.1 ps), against 30 ps.

Release 1.1 is commit 4777fa8, signed off in run make-signoff-5 (runs/release_1_1.rst): SIGNOFF PASS with `--release` at both levels and every own step passed.

| Release | Commit | Release run | What it is |
|---|---|---|---|
| 1.0 | 8ecddbe | make-signoff-3 (runs/release_1.rst) | the first release |
| 1.1 | 4777fa8 | make-signoff-5 (runs/release_1_1.rst) | both ring handshakes two-phase, so that no ring access returns the word of another at any core clock; a functional ECO on the routed layouts of 1.0, with pins, pin order, outline and the top's floorplan kept |
| 2.0 | 8fa1202 | make-signoff-9 (runs/release_2_0.rst) | eight threads per engine for one header every 3 cycles (2.754 measured); new outlines, floorplans and layouts of both levels; header reserve of 36 slots; 330 spare cells per level |

Each release builds from its own commit: `git checkout 8fa1202` (or 4777fa8, 8ecddbe), then `make signoff RELEASE=1` with an empty build folder. The locked limits are release 2.0's (3.0 cycles per header, the eight-thread outlines and the locked testbench), so sign-off's `lock` check of a rebuild of 8ecddbe or 4777fa8 fails on them, because those commits hold the limits of their own release; their figures stand from their release runs. The release notes for the integrator, with what changes from release to release, the views of each hand-off and the figures that moved, are in doc/integration.rst (Release notes).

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

* The RTL of the engine's ring node and register access unit and of the top's register node and bridge (commits bfb745c, 25b20db, 0f0b47d, each with its failing run in its message). At commit 4777fa8, `eco/start_rtl` keeps 1.0's modules, from which the build makes the start, and `make start-check` finds it equal to release 1.0.
* The slow-core sweeps of both nodes (`make bench-slow-core`, `make bench-slow-core-top`, in CI): 23 core clock periods from 1.0667 ns to 1 us at four phases, reads and writes; 0 wrong answers and 0 answers taken from another access. On release 1.0's modules (the bad cases, also in CI) they find 323 and 16 wrong answers. A short sweep rides on the ring run of sign-off's bench.
* The handshake models of both nodes (`make model`, in CI): release 1.1 passes at any clock ratio with core resets, with ring resets, and in the engine with both under the reset order of doc/interface.rst (Resets); release 1.0's handshakes are the bad cases and fail. The top's node with both resets under the reset order explores 23.5 million states and runs on its own (`model/run.sh node-long`, 13 minutes, safety properties only): it passes.
* The ECO of each level (`flow/eco_patch.py`, `flow/functional_eco.tcl`, at commit 4777fa8): no start cell moved, only the wires of the changed nets stripped and routed again (the router also moved wires of some neighbouring nets: sign-off counts 2,792 nets of the engine and 998 of the top whose routing differs), no router violation; the ECO'd netlists proved equal to the new RTL (runs/eco_1.rst).

Closed in release 2.0 (eight threads per engine, one header per 3 cycles), commit 8fa1202:

* The release run make-signoff-9: SIGNOFF PASS with `--release` at both levels and all 32 steps of `make signoff` passed, the scan shift check (5,671 s of simulation, 21,218 records, all five chains as predicted) and its bad case running beside the sign-off runs (runs/release_2_0.rst).
* Eight threads per engine by default (`rtl/tmu_threads.vh`, `TMU_THREADS` 8, commit fb07b44); the top stops elaboration outside 6 to 8 threads. `make bench` and every other simulation target and `make synth` take `THREADS=6` into folders of their own, and CI runs the bench and the hand-over, aligned hand-over and header-reserve runs at eight and at six threads.
* The testbench at any thread count, locked as at commit a5b9950 (`tb/`, `tb/misses.txt` aside), with the cases of the Design review's rows 15 to 18. Every run passes at both counts, and no run is a listed miss (run reserve-2).
* The wait buffer's header reserve is 36 slots, a header for each lock entry and each engine queue at eight threads (commit 0978996, Design review row 18). The reserve of `8*THREADS` slots of commit ccabe0e failed the locked testbench's deep run at eight threads; of three attempts the third passed it (runs reserve-1 and reserve-2). The header-reserve monitor now checks the RTL's own bound in every run of `make bench` (commit b4d18ce).
* RTL freeze at commit 0978996 (Specification, section Release 2.0 RTL freeze). Only the top's wait buffer changed after the first full pass, so the engine's layout is byte for byte that of run final-8-3.
* Throughput at eight threads: 2.754 cycles per header in the workload run against the goal of 3.0. Longest hand-over 4 cycles at eight threads in the hand-over and aligned hand-over cases, against the limit of 8.
* The outlines of the Floorplan document, section Release 2.0 outlines, in the flow (`flow/tmu/plan.tcl`): engine 94.608 x 204.12 um (19,311 um2, goal at most 19,320), top 439.992 x 219.24 um (96,464 um2, goal at most 96,470), channels 10.8 um, one pin assignment for all four engines.
* 330 spare cells per level in 30 groups, placed by the floorplan stage, checked by the floorplan check (count, ties, off the chains, fixed, spread) and listed with their places in `flow/engine/spares.csv` and `flow/tmu/spares.csv` (`make spares`, `make spares-check`), found equal to the release layouts in the release run.
* Both levels closed at eight threads in both modes at SS, TT and FF, also flat with every engine instance within its port budgets, with no router violation; DRC, LVS, IR drop with the engines' currents, scan shift, the four-state run, the SLVT share, the bump check and the pin order check pass on the release layouts. The top's scripted ECO stage on its routed database (`9_1_eco`) raised 215 endpoints to the hold margin with 1,930 hold buffers and routed the changed nets again with no router violation; the engine met every check as routed.
* Sign-off's own build runs the twelve bench runs within its 40 s: 12.2 s in the engine's run and 13.0 s in the top's in the release run make-signoff-9 (figure `rtl_simulation_s`; 6.0 s and 9.9 s in make-signoff-7). `make bench` took 28.6 s for them at eight threads in make-signoff-7, within the 34 s aimed at (Design review row 17).
* The clock check's reference at the engines: the engine's session now gives its mean register arrival less the arrival at its clock port's loads, where the constraints' driving cell lands, because inside the top the top's tree drives the pin (commit 4828850). On the release layouts the worst port register is 18.5 ps before its engine's mean arrival at SS and 9.4 ps at FF (limit 30 ps); flat timing of the same layouts gives 18.1 ps at SS, and the check was within 2.3 ps of it everywhere (run clock-offset-1, and the same figures in the builds of runs make-signoff-8 and make-signoff-9). A bad case with a bound of 1 ps fails at engine 0. Run make-signoff-7 had failed the check with 33.2 ps on the same layouts.
* The hand-off of release 2.0 (`make handoff`, 44 files with the spare cell lists, manifest SHA-256 883ad956..., the same from four clean builds, make-signoff-6 to -9) and `make handoff-sdc-check` on it (every port within 0.001 ps); the release notes in doc/integration.rst (Release notes, Release 2.0).
* The documents state when each request port stalls, the dispatch order between the two ports, what a trap after a list write leaves, how the registers answer writes, what a core reset clears, the instruction set's byte addresses and reserved encodings, that `ring_clk` may stop between frames, and that no latency is specified (commit cc71613); and that while a header arrives every cycle each cycle that the station's head header waits stalls the header port for a cycle (commit 8fa1202).
* Release 1.1's ECO left main's build and sign-off configurations; release 1.1 builds from commit 4777fa8, and doc/eco.rst keeps its record.

Open in release 2.0:

* The 34 s aimed at for the twelve runs of `make bench` is met only on a fast machine: they took 46.5 s in the release run make-signoff-9 and 61.0 s in make-signoff-8, on slower machines than that of make-signoff-7 (28.6 s) (Design review row 17).
* The header-reserve case at eight threads holds its 48 headers behind a posting burst for up to 20 cycles at the header port, because 36 slots cannot take them all at once (0 with the reserve of `8*THREADS`, which failed the locked testbench's deep run; 24 with release 1.1's 32). The case passes, and the workload rate is 2.754 cycles per header (run reserve-2).
* At eight threads one engine mutant of the control draw survives (thread 6's second request beat held at 0), which no sequence at the top's ports reaches. The ordered-reset case passes even when the order is broken, so the order is checked only by the handshake models.
* The aligned hand-over case reaches at most 19 of 32 releases within 8 cycles, so larger bursts are untested.
* Three spare groups in each strip of the top leave the die's west and east ends about 100 um from a spare.

Open from release 1.1 (still open at eight threads unless marked):

* Two engine mutants survive that no test can kill: the ring node's byte-counter stop value, which changes no port at any clock, and an append-phase bit that is never read (the append-phase monitor checks the argument in every bench run).
* Release 1.1 only: the engine's LEF is not byte for byte 1.0's: its pins, pin order, outline and every obstruction on the routing and cut layers are, but 2,275 obstruction shapes on the threshold-voltage implant layers differ where the ECO added and removed cells (`make lef-check` at commit 4777fa8). The top reads none of them.
* The top node's handshake model with both resets under the reset order is checked for safety only (`model/run.sh node-long`, outside CI); its liveness pass would take hours.
* The handshake models without the reset order fail (`model/run.sh misses`, a listed miss): a ring reset during the end of a core reset makes the core perform the held access once more. The integration notes state the order.
* The pipeline model has one thread per engine and 12-cycle requests, and no proof bounds how many slow header hand-overs meet at the wait buffer's read port. The RTL assertion and the testbench's hand-over runs are the cover (5 cycles at most).
* The slow hand-over of a posting has no bound, as the specification allows.
* The kit's memories have no layout, so their 32 cells are empty in the GDS, and every figure that rests on their typical-only timing views is an estimate.

## Targets and results

Release 2.0's figures come from run make-signoff-7 (commit ea44e4d, runs/release_2_0.rst), whose layouts the release run make-signoff-9 (commit 8fa1202) and run make-signoff-8 (commit 4828850) rebuilt byte for byte, with the same sign-off figures and a passing record check, and the clock check's row from make-signoff-9. Figures that rest on the memories' typical-only views are estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at SS | 1066.7 ps, 32 ps uncertainty, 5% OCV | engine +49.3 ps, top +51.9 ps (the engines as blocks); at FF +193.1 and +268.2 ps | make-signoff-7 (ea44e4d) |
| Hold at SS and FF | 8 ps uncertainty | engine +9.1 ps, top +14.2 ps (worst of both modes and corners, at FF) | make-signoff-7 (ea44e4d) |
| Flat timing across both levels | same targets | func: setup +29.1 / +249.5 ps and hold +17.3 / +9.4 ps at SS / FF; shift passes at both; every engine instance within its port budgets (least setup spare 157.7 ps, least hold spare 13.2 ps) | make-signoff-7 (ea44e4d) |
| Throughput, sustained workload | 1 header per 3 cycles at 8 threads | 2.754 cycles per header (goal 3.0) | make-signoff-7 (ea44e4d) |
| Hand-over limit | 8 cycles | at most 4 cycles in the hand-over and aligned hand-over cases at 8 threads | make-signoff-7 (ea44e4d) |
| Engine size | about 24,000 cells | 31,825 cells after synthesis | make-signoff-7 (ea44e4d) |
| Top size | about 14,000 cells | 32,730 cells after synthesis | make-signoff-7 (ea44e4d) |
| Macros | 32 | 32 | make-signoff-7 (ea44e4d) |
| Die area | engine at most 19,320 um2, top at most 96,470 um2 | 19,311 um2 and 96,464 um2 (2:1) | make-signoff-7 (ea44e4d) |
| Channels | at most 12 um | 10.8 um | make-signoff-7 (ea44e4d) |
| Static IR drop | engine 1.0%, top 2.0% per rail | engine 0.73% VDD and 0.63% VSS; top 1.55% VDD and 1.64% VSS with the engines' currents (estimates, memories at 4 mW) | make-signoff-7 (ea44e4d) |
| Power at the workload | none | engine 61.5 mW (51.7 mW in its SRAMs), whole unit 307.2 mW (estimates) | make-signoff-7 (ea44e4d) |
| SLVT share | at most 32% of cells | engine 1.2%, top 12.9% (4.1% with the engines), final netlists | make-signoff-7 (ea44e4d) |
| Clock skew and insertion delay | skew within 5% of the period (the project's bound) | sign-off: engine 23.6 ps and 193 ps, top 27.9 ps and 362 ps at SS; clock check: skew engine 33.4 ps, top 42.5 ps at SS (limit 53.3 ps); worst port register at the top 18.5 ps from its engine's mean arrival at SS, 9.4 ps at FF (limit 30 ps) | make-signoff-9 (8fa1202), clock-offset-1 |
| Scan | full scan, chains stitched at the top | 5 chains of 9,581 to 9,585 and 522 flops, shift check passes on the final netlists | make-signoff-7 (ea44e4d) |
| Spare cells | about 1% per level | 330 per level in 30 groups, tied, off the chains, fixed, listed | make-signoff-7 (ea44e4d) |
| Router violations, DRC, LVS | none | 0 at both levels, DRC and LVS pass at both | make-signoff-7 (ea44e4d) |
| Coverage of the RTL | 90% of lines and branches | engine 100% and 98.8%, top 100% and 99.3% | make-signoff-7 (ea44e4d) |
| Mutants | 26 of 30, 14 of 20 in control logic | engine 28 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | make-signoff-7 (ea44e4d) |
| Gate simulation | every run on both netlists | 24 of 24 items at each level (synthesized and final netlists, three random starts and all ones) | make-signoff-7 (ea44e4d) |
| Hand-off SDC | readable without the sign-off command | every port within 0.001 ps of the project's constraints, both levels and modes at SS, TT and FF | make-signoff-7 (ea44e4d) |

Release 1.1's figures follow.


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

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` on both levels, the ordering and handshake models, the testbench runs with their monitors at eight and at six threads per engine, the hand-over, aligned hand-over and header-reserve runs at both counts, the monitors' and the listed misses' bad cases, the netlist area script's bad case, the slow-core sweeps of both ring nodes and their bad cases, the engine's flow through placement with the floorplan and scan check and its bad cases, the equivalence proof of the placed engine netlist against the RTL, and the early constraint check of both levels (which lays out the engine through its final stage and writes its views for the top). Sign-off's runs with `--only` give SIGNOFF PARTIAL, and the target passes when every item of them passes. It took 13 minutes on a clean clone of commit ea44e4d with an empty HOME, and 31 minutes on a clean clone of commit 4828850 while a release run shared the machine. Other targets:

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
| `make handoff` | the views of both levels in `build/handoff/`: GDS with its cell count, LEF, Liberty at SS, TT and FF, final netlist, SPEF, the SDC of each mode at SS, TT and FF, the pin order, the spare cell list, and the flat timing reports, listed with their SHA-256 in `manifest.sha256` |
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
