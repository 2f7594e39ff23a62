Release 1.1 ECO
===============

.. note::

   This document is the record of release 1.1. The ECO's files, make targets and stages named here are those of commit 4777fa8, from which release 1.1 is built. The build of later commits no longer holds them, and lays out both levels from their own synthesis (Floorplan, section Flow).

Release 1.1 changes the handshake between the ring and the core clock domain, in the engine's ring node and register access unit and in the top's register node and bridge, so that no late answer can ever be taken for a later access (see :doc:`engine`, Ring node, and :doc:`interface`, Ring). Both levels are changed by a functional ECO on their routed layouts of release 1.0, as they would be once the top's integration has started.

Start
-----

The start is release 1.0 (commit 8ecddbe), rebuilt from committed files:

* ``eco/start_rtl`` holds the five modules that the ECO changes, as 1.0 has them (in later commits they stand in ``tests/cases/release_1_0_rtl``, where only the slow-core bad cases use them): ``tmu_engine_ring.v``, ``tmu_engine_access.v``, ``tmu.v``, ``tmu_ring_node.v`` and ``tmu_register_bridge.v``. Synthesis with these in place of the new ones writes ``build/engine/start_synth/engine.v`` and ``build/tmu/start_synth/tmu.v``, the netlists of 1.0 byte for byte.
* Every layout stage of both levels, from the floorplan to the filled database (``10_final``), runs on those netlists. The start engine goes to ``build/engine/start`` and its views to ``build/engine/start_views``; the top, laid out on those views as in 1.0, goes to ``build/tmu/start``.
* ``make start-check`` compares the rebuilt start with the SHA-256 of release 1.0's files in ``eco/release_1_0.sha256``: the routed DEF and netlist of both levels, and the engine's LEF and Liberty at SS, TT and FF. It fails on any difference, and on a copy with one sum changed. ``eco/release_1_0.manifest.sha256`` is the hand-off manifest of 1.0's release run, kept as it was written.

Patch
-----

No tool computes a functional patch, so ``flow/eco_patch.py`` writes one for each level. It reads the netlist written from the routed start and the synthesized netlist of the new RTL, both flat, and compares the logic in front of every register of the changed modules (``u_ring.`` and ``u_access.`` in the engine, ``u_ring_node.`` and ``u_register_bridge.`` in the top). Registers keep their names through synthesis and layout, so each is found in both. Everything else is left as the start has it, since its RTL did not change. The engine's changed modules hand on only registers, so no other logic of the engine reads theirs. The top's bridge clears the posting station's two sticky bits through combinational outputs, so those two registers are in the top's scope too. The proofs after the ECO check that reasoning.

* Nets are compared by what they compute over the ports, register outputs and constants, never by name. Layout rewires and renames nets freely: in the routed start engine, one inverter that synthesis fed from a net now takes its twin's output, so a net of the same name carries the opposite value.
* A first pass simulates both netlists on 8,192 random patterns, drawn at densities from 1 in 32 to 31 in 32 so that wide compares also fire. Nets that differ there differ.
* Every endpoint that the patterns cannot tell apart, and every net of the start that the patch would reuse, is then proved equal by the equivalence checker, in batches (``tools/cone_equivalence.sh``): each pair is one output of two combinational modules over the common leaves, and the outputs that the checker finds or suspects different are dropped until it finds the rest equivalent. In the engine the patterns passed 33 endpoints that the checker found different (the read data path and the ring output bytes, whose difference needs a read answered at byte 7).
* The patch names the registers that the new RTL removes and adds, the new cells with their masters and nets, and the new input of every changed register. The new logic reaches down to nets of the start that compute the same, and no further. Where the start has copies of such a value behind buffers, the patch lists them all.

Stage
-----

``flow/functional_eco.tcl`` (stage ``11_eco`` of each level) applies the patch to the routed start:

* Filler cells are taken out, and every start cell's master and place are noted.
* The registers of the old handshake are removed. Each new register takes the place, orientation, clock net, scan-enable net, scan input and output net of a removed one on the same clock, so the scan chains keep their order and their hold buffers. A removed register that no new one replaces leaves a buffer in its chain. A new register with no removed one to replace goes into the chain after a register of its own module on the same ungated clock.
* The new cells are created and joined to their nets, and each changed register input moves to its new logic.
* Logic that drives nothing any more is swept, starting only from the connections that the patch dropped.
* Each new cell starts at the centre of the placed cells on its nets. The start cells are locked while the placer legalizes, and unlocked after. Each new input is then joined to the copy of its value whose driver is nearest, so that a new load lands on a leaf of a buffer tree and not on its root.
* Slew, capacitance and fanout are repaired with every start cell marked as not to be touched, so that the repair resizes only new cells and buffers nets. Each endpoint whose hold slack fell below 9 ps, just under the starts' own worst (10.0 ps at FF), then takes a delay buffer at its pin, in up to four rounds. Synthesis leaves the buffering of wide nets to layout, and the estimate before routing reads their slew well below the routed one, so the repair works with a slew margin of 40% and a capacitance margin of 20%. The new buffers are legalized as the new cells were. The stage fails if a start cell moved or was resized.
* The wires of every net whose pins changed are stripped, and only those nets are routed again, by the incremental global route and the detailed router. The stage fails on a router violation or a wiring fault, as the routed stages do.
* It writes the list of added and removed cells (``11_eco.cells.txt``), times the result on the extracted wires at SS and FF in both modes, and fails on any miss. The top's stage reads the ECO'd engine's views.

Stage ``12_final`` fills the rows and writes the final level (``flow/final.tcl``), the GDS follows, and the engine's stages ``13_views_ss``, ``13_views_tt`` and ``13_views_ff`` write its views, one corner a session. The top's GDS merges the ECO'd engine's GDS.

Checks
------

* ``make eq-engine-eco`` and ``make eq-tmu-eco``: the new RTL's synthesis is proved against the RTL with every unknown free, and the ECO'd netlist against that synthesis, register by register. A direct proof of the ECO'd engine against the RTL ended with no answer: the checker found no relation between the registers.
* Sign-off's ``equiv`` (against the new RTL's synthesis) and ``rtl`` checks at both levels.
* Sign-off's frozen table at both levels, against the start. The engine keeps its ports, pins, pin order, outline and placement; the top keeps the same and its clock tree. ``make eco-frozen`` writes both tables (``signoff/engine.frozen.toml``, ``signoff/tmu.frozen.toml``) from the ECOs' cell lists, with every removed cell under ``except``, and at the top every added register, since each is a new sink of the tree. ``make eco-frozen-check`` fails when a committed table no longer matches its ECO.
* ``make pins-check`` and ``make lef-check``: the pin order of both levels, and the engine's abstract against the start's on everything the top reads.
* ``make eco-picture`` draws the region of the engine's ECO (``doc/engine_eco.png``).

.. image:: engine_eco.png
   :width: 45%

In the picture of run eco-3 the added cells are filled blue and the three new registers orange, and the removed cells are outlined red. The new logic sits in and beside the removed ring-node logic, north of the instruction store's macros and along their east edge. The scattered cells further south are the buffers that the slew repair put on wide nets of the new logic. The farthest added cell lies 27.0 um from its nearest connected cell.

The figures of each run are in runs/eco_1.rst.

Release 1.0 stays buildable from its own commit: ``git checkout 8ecddbe`` and ``make signoff RELEASE=1``.
