Floorplan
=========

The top level ``tmu`` is a 2:1 rectangle that holds four copies of the engine partition and the shared top logic. From west to east you find engine E0 (``u_engine0``), a channel, E1, the top column, E2, a channel and E3. E0 and E1 are placed at R0, E2 and E3 at MY, so every engine turns its request edge towards the column. Thin top strips run along the north and south edges. Both levels are built by the Tcl stages in ``flow/`` and the make rules in ``tools/layout.mk``.

Engine partition
----------------

Outline
~~~~~~~

The engine outline is 94.608 x 204.12 um (19,311 um2), derived from the synthesized netlist at eight threads in section `Release 2.0 outlines`_. The cell area, with every flop counted as the scan flop that replaces it, and the macro area are divided by the starting utilization of 54% (cells and macros over the core). The core height is then chosen so that the top, four engines wide plus the column and two channels, comes out at 2:1 with its strips, and the width is rounded up to 0.432 um, a common multiple of the site and the M5 pitch.

Both outlines stand in ``flow/tmu/plan.tcl``, which both levels read. The engine's floorplan stage places the fixed outline and prints the utilization that the netlist gives in it. It stops when a netlist would start above 58%, because such a netlist needs a new outline. The top's floorplan stage checks that the engine abstract and the sum of engines, column, channels and strips match its fixed outline. The die-area goals of the sign-off limits, 19,320 um2 for the engine and 96,470 um2 for the top, bound both levels at these outlines, so a later change of either outline needs a reason from a report and must stay within them.

Release 1.x used an outline derived in the same way from the netlist at RTL freeze, at six threads. It was replaced in the plan from commit edf756b.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Source
   * - Standard cells, with scan flops
     - 4,476 um2
     - netlist at RTL freeze, 27,112 cells
   * - Macros (seven)
     - 4,706 um2
     - kit LEFs
   * - Core area needed at 54%
     - 17,003 um2
     - derived
   * - Core height for a 2:1 top
     - 193.32 um (716 rows)
     - derived
   * - Core width, rounded up
     - 88.128 um (17,037 um2)
     - derived
   * - Outline with a 1.08 um margin
     - 90.288 x 195.48 um (17,650 um2)
     - derived

The netlist at RTL freeze started at 53.9% of this core. The die-area goals of release 1.x were 17,650 um2 and 89,030 um2.

Macro columns
~~~~~~~~~~~~~

The memories stand in two columns on the west side, away from the column of the top. Every kit memory has all its signal pins on one edge (M4), which is the west edge at R0. Both columns are therefore mirrored (MY), and their pins face east towards the logic. A channel of 10.8 um between the columns holds the logic and the hold buffers for the west column's pins (every memory input needs about 50 ps of hold at every corner). The rows of a column are aligned on their east edges, so the pins of one column form one line.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Column
     - Macros from the south
     - Orientation
     - Height
   * - West
     - two ``fakeram_256x128`` (posted match, unexpected)
     - MY
     - 168.5 um, flush with the south core edge
   * - East
     - ``fakeram_256x64``, ``fakeram7_256x34``, ``fakeram7_256x32``, then the two register files side by side
     - MY, the west register file R0
     - 154.4 um

The west register file is placed at R0 so that its pins face the channel and not the back of its twin. Above 8 threads the register files become ``fakeregfile_128x64`` (33.6 um), and the east column stays under 160 um. The macros are found by master name, so the instance names of the RTL do not matter. Every macro has a keep-out of 1.08 um, in which the rows are cut.

Pins
~~~~

One pin assignment serves all four instances. The request, event and release pins sit on the east edge on M4, each group centred in one of the free M6 bands, so that the top's wires reach them straight along the band. The ring and scan pins sit on the north edge on M5, over the logic.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``disp_*``
     - east
     - M4
     - centred at 1/6 of the height, 0.144 um pitch
   * - ``clk``, ``rst_n``, ``rel_*``
     - east
     - M4
     - centred at 1/2 of the height
   * - ``evt_*``
     - east
     - M4
     - centred at 5/6 of the height
   * - ``scan_in``, ``scan_en``, ``ring_*``, ``scan_out``
     - north
     - M5
     - in this order from x = 48 um, 0.432 um pitch

Every port is drawn 0.4 um long and at the minimum width of its layer, which is 0.024 um on M4 and M5 and 0.032 um on M6 (top).

``clk`` and ``rst_n`` enter at the middle of the east edge. The core clock comes from the top's tree in the column, and the middle of the facing edge gives the same reach to both macro columns and to the north and south ends of the logic. The synchronized reset follows the same path. ``ring_clk`` and ``ring_rst_n`` enter on the north edge beside the ring pins, because they serve only the ring node and the ring scan chain.

The routed order of the engine's pins is kept in ``flow/engine/pins.csv``, which ``flow/pin_order.py`` writes from the routed DEF. It gives each pin its direction, layer, edge, place in the order along the edge and centre, counting each edge from its west or south end. By group, the engine of the build of commit 8145506 has this order:

.. list-table:: Routed pin order of the engine
   :header-rows: 1
   :widths: 14 10 8 20 20 10 18

   * - Group
     - Edge
     - Layer
     - First pin
     - Last pin
     - Count
     - Span (um)
   * - ``scan_*``
     - north
     - M5
     - ``scan_in[0]``
     - ``scan_en``
     - 6
     - 2.160
   * - ``ring_*``
     - north
     - M5
     - ``ring_clk``
     - ``ring_out_data[7]``
     - 20
     - 8.208
   * - ``scan_*``
     - north
     - M5
     - ``scan_out[0]``
     - ``scan_out[4]``
     - 5
     - 1.728
   * - ``disp_*``
     - east
     - M4
     - ``disp_beat``
     - ``disp_valid``
     - 135
     - 19.296
   * - ``clk``
     - east
     - M4
     - ``clk``
     - ``clk``
     - 1
     - 0
   * - ``rst_n``
     - east
     - M4
     - ``rst_n``
     - ``rst_n``
     - 1
     - 0
   * - ``rel_*``
     - east
     - M4
     - ``rel_next``
     - ``rel_valid``
     - 5
     - 0.576
   * - ``evt_*``
     - east
     - M4
     - ``evt_data[0]``
     - ``evt_valid``
     - 130
     - 18.576

Layers and the M6 share
~~~~~~~~~~~~~~~~~~~~~~~

Engine signals route on M2 to M6 (M1 is used inside the cells only). A third of M6 is kept free for the top's buses that cross E1 and E2 towards the far engines. The floorplan puts routing blockages on M6 in three bands, from 1/9 to 2/9, 4/9 to 5/9 and 7/9 to 8/9 of the height, snapped to the M6 pitch. In the 1.x outline each band was about 21.7 um high (339 or 340 tracks), which gave 1,019 free tracks across the engine and 33.4% of its height (floorplan stage of release 1.1's build). The eight-thread outline keeps the same shares (section `Engine outline`_). The buses to one far engine and the header bus need about 400 of them.

The abstract of the engine shows the bands as free. Its M1 to M5 are blocked over the whole outline, and M6 is blocked everywhere outside the bands.

Power grid
~~~~~~~~~~

The grid ends on M6, and its pins are the M6 straps.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Layer
     - Shape
     - Use
   * - M1, M2
     - 0.018 um rails
     - follow the rows
   * - M5
     - 0.12 um, 3.6 um pitch
     - over the whole core
   * - M5 over macros
     - 0.12 um, 1.08 um pitch
     - over every macro and its halo, joined to the macro's M4 supply bars and to M6
   * - M6
     - 0.288 um, 5.4 um pitch
     - outside the free bands only, as the block's supply pins

pdngen cuts straps at obstructions, so no M6 strap enters a band. The power grid stage checks this and fails when any supply shape lies in a band.

Each register file draws about 9 mW through its M4 bars, and a 5.4 um M5 pitch crossed it once or twice. That grid dropped 2.4% at the register files and 1.3% in the logic under the free bands, where only M5 carries the supply. The dense M5 over the macros and the 3.6 um pitch elsewhere bring both below the engine's 1.0% share (runs/ir_grid.rst).

Top level
---------

Outline and channels
~~~~~~~~~~~~~~~~~~~~

The die is four engine widths plus two channels of 10.8 um and a column of 39.96 um, and the engine height plus two strips of 7.56 um. With the engine above this is 439.992 x 219.24 um (96,464 um2, aspect 2.007). Release 1.x's die was 422.712 x 210.6 um (89,023 um2). The channels hold the repeaters of the buses to E0 and E3. The port registers sit in the nearest top area (a strip, a channel or the column).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Contents
   * - Column, west side
     - the wait buffer, two ``fakeregfile_128x64`` stacked at mid-height, MY, pins facing east
   * - Column, middle
     - dispatcher and lock table (21 um wide)
   * - Column, east side
     - the event queue, two ``fakeregfile_128x64`` stacked at mid-height, R0, pins facing west
   * - Channels
     - repeaters and port registers of the far engines
   * - Strips
     - port registers of the ring, clocks, resets and scan

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``hdr_*``
     - west
     - M6
     - centred on the engines' middle band, 0.128 um pitch
   * - ``post_*``
     - east
     - M6
     - centred on the engines' south band
   * - ``evt_*``
     - east
     - M6
     - centred on the engines' north band
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - M5
     - above the column
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_*``
     - south
     - M5
     - below the column

The header, posting and event pins sit on M6 inside a band, so their wires cross E0 or E3 on the free tracks.

The routed order of the top's pins is kept in ``flow/tmu/pins.csv``, in the same form as the engine's. By group, the top of the build of commit 8145506 has this order:

.. list-table:: Routed pin order of the top
   :header-rows: 1
   :widths: 14 10 8 20 20 10 18

   * - Group
     - Edge
     - Layer
     - First pin
     - Last pin
     - Count
     - Span (um)
   * - ``ring_*``
     - north
     - M5
     - ``ring_in_data[0]``
     - ``ring_out_valid``
     - 18
     - 7.344
   * - ``post_*``
     - east
     - M6
     - ``post_data[0]``
     - ``post_valid``
     - 130
     - 16.512
   * - ``evt_*``
     - east
     - M6
     - ``evt_data[0]``
     - ``evt_valid``
     - 130
     - 16.512
   * - ``clk``
     - south
     - M5
     - ``clk``
     - ``clk``
     - 1
     - 0
   * - ``ring_clk``
     - south
     - M5
     - ``ring_clk``
     - ``ring_clk``
     - 1
     - 0
   * - ``rst_n``
     - south
     - M5
     - ``rst_n``
     - ``rst_n``
     - 1
     - 0
   * - ``ring_rst_n``
     - south
     - M5
     - ``ring_rst_n``
     - ``ring_rst_n``
     - 1
     - 0
   * - ``scan_*``
     - south
     - M5
     - ``scan_en``
     - ``scan_out[4]``
     - 11
     - 4.320
   * - ``hdr_*``
     - west
     - M6
     - ``hdr_data[0]``
     - ``hdr_valid``
     - 130
     - 16.512

A group is a run of neighbouring pins on one edge and layer whose names begin with the same word, and its span is the distance between the centres of its first and last pins. ``python3 flow/pin_order.py --def DEF --groups`` prints these rows for any routed DEF.

``make pins`` writes both files again from the routed DEFs. ``make pins-check`` fails when either file no longer matches its routed level, and names every pin that moved, appeared or went missing. ``make handoff`` runs it, so a stale order never reaches the hand-off. Its bad case, ``tests/cases/pins_moved.sed``, moves ``disp_valid`` of a copy of the routed engine to 1 um above the south-east corner. ``make pins-check`` runs it first through ``make pins-check-case``, which passes only when the check fails at ``disp_valid``. On the build of commit 8145506 it named ``disp_valid`` as east pin 1 instead of 135, and 135 pins in all, because every dispatch pin below it moved up one place.

Top power grid
~~~~~~~~~~~~~~

The top routes signals up to M7, so M8 and M9 carry supply only. The grid is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Layer
     - Shape
     - Use
   * - M1, M2
     - 0.018 um rails
     - follow the rows
   * - M5
     - 0.12 um, 5.4 um pitch
     - top areas, and at a 1.08 um pitch over the column's register files
   * - M6
     - 0.288 um, 5.4 um pitch
     - top areas only, never across an engine
   * - M7
     - 0.544 um, 5.4 um pitch
     - over the whole die, joined to the engines' M6 pins
   * - M8, M9
     - 1.8 um, 6.0 um pitch, 1.2 um apart
     - the mesh under the bumps

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 one of 0.114 um, which the kit's via spacing needs. M8 and M9 stay below the kit's largest width of 2 um. While the grid is built, the engines are covered on M6, so that no top M6 strap runs along a free band across an engine. Each cover reaches 0.072 um past its engine on every side. The engine's M6 blockage counts as wide metal, so a 0.288 um strap needs that spacing from it, while the grid generator ends a strap only 0.052 um before a cover.

The unit is fed from 16 um bumps. VDD and VSS bumps alternate on a 21.6 um lattice turned by 45 degrees, so each rail has a bump every 43.2 um in x and y, and the nearest bump of the other rail is 30.5 um away. Sign-off feeds each bump at five points along every M9 strap of its rail under the pad (``power.sources``). ``make bumps`` writes these points into ``signoff/tmu.bumps.toml`` from the routed DEF, and ``make bumps-check`` fails when the committed file no longer matches the layout.

The sign-off model joins each engine's current to its M6 pins near the engine's centre line, so the M7 straps there carry most of it. With M7 at 10.8 um and 1.6 um M8 and M9 straps at 21.6 um, the top dropped 6.3%, and the engines and the event queue's register files were the worst points (runs/ir_grid.rst).

Release 2.0 outlines
--------------------

Release 2.0 runs eight threads per engine. Its outlines are derived here in the same way as those of release 1.x, from the trial synthesis at eight threads (run synth-trial-2). They are applied in the flow's plan (``flow/tmu/plan.tcl``) from commit edf756b. Both levels were laid out on them to GDS in runs final-8-1 to final-8-3, and the placed pictures and congestion maps in ``doc/`` come from run final-8-3. Neither level is signed off on these outlines yet (run signoff-8-1). The eight-thread engine, with scan flops and macros, fills 58.9% of the 1.x engine core, so the engine's floorplan stage would stop on it at its limit of 58%.

You can print the area figures of a netlist without a layout run:

.. code-block:: sh

   python3 flow/outline.py build/engine/synth/engine.v
   python3 flow/outline.py build/tmu/synth/tmu.v --block tmu_engine --settings flow/tmu/settings.tcl

The script reads the kit's cell and memory LEFs, counts every flop that ``scan_swap`` names at the area of its scan twin and prints the same ``netlist:`` line as the engine's floorplan stage. For the engine's start netlist of release 1.1, built at commit 4777fa8, it prints the stage's line of that build, 27,112 cells, 4,476.4 um2 with scan flops, 7 macros and 4,705.5 um2. It stops with an error on a line it cannot read, on a cell that no LEF defines and on a flop without a scan twin. ``--block`` names a hardened partition, whose instances are counted apart and left out of both sums. ``make outline-check-case`` runs the script on ``tests/cases/outline_unknown_cell.v``, which holds a ``NAND2x9`` that the kit lacks, and passes only when the script fails at that cell.

Engine outline
~~~~~~~~~~~~~~

The spare cells of section `Spare cells`_ are counted in with the standard cells. The register files stay ``fakeregfile_64x64`` at eight threads, so the seven macros are those of release 1.x. The core height is chosen for a 2:1 top with the 1.x column (39.96 um), channels (10.8 um) and strips (7.56 um), and is rounded down to a whole row, as in release 1.x.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Source
   * - Standard cells, with scan flops
     - 5,326 um2
     - run synth-trial-2, 31,825 cells (the same in run synth-8)
   * - Spare cells
     - 36 um2
     - 330 cells
   * - Macros (seven)
     - 4,706 um2
     - kit LEFs
   * - Core area needed at 54%
     - 18,644 um2
     - derived
   * - Core height for a 2:1 top
     - 201.96 um (748 rows)
     - derived
   * - Core width, rounded up
     - 92.448 um (18,671 um2)
     - derived
   * - Outline with a 1.08 um margin
     - 94.608 x 204.12 um (19,311 um2)
     - derived

The netlist starts at 53.9% of this core with its spare cells and at 53.7% without them. Both macro columns still fit. Below the north core edge less the keep-out (200.88 um above the south core edge), the west column of 168.5 um leaves 32.4 um and the east column of 154.4 um leaves 46.4 um. The logic east of the columns is 47.1 um wide, against 42.8 um in release 1.x. The M6 bands keep their shares of the height, so each is about 22.7 um high (354 or 355 tracks), and 1,064 tracks are free across the engine.

The engine's ports are the same at six and eight threads, because the thread fields are 3 bits wide at both. One pin assignment serves all four instances as in release 1.x. Each east group stays centred in its band, and the north pins still start at x = 48 um, east of the macro columns' keep-out at 46.4 um.

Top outline
~~~~~~~~~~~

The die is four engine widths plus the column and two channels, and the engine height plus two strips.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Size
     - Source
   * - Engines, four
     - 94.608 x 204.12 um each
     - derived above
   * - Channels, two
     - 10.8 um (at most 12 um)
     - as release 1.x
   * - Column
     - 39.96 um
     - as release 1.x, checked below
   * - Strips, two
     - 7.56 um
     - as release 1.x
   * - Die
     - 439.992 x 219.24 um (96,464 um2, aspect 2.007)
     - derived

The top's own logic must fit the column, the channels and the strips at the starting utilization of 54%, and it does so with a wide margin:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Source
   * - Standard cells, with scan flops
     - 5,447 um2
     - run synth-trial-2, 32,886 cells
   * - Spare cells
     - 36 um2
     - 330 cells
   * - Macros (four ``fakeregfile_128x64``)
     - 1,124 um2
     - kit LEFs
   * - Area needed at 54%
     - 12,234 um2
     - derived
   * - Column, channels and strips
     - 19,218 um2
     - die less the four engines
   * - Starting utilization of the top areas
     - 34.4%
     - derived

Run synth-8 gives the top 33,053 cells with the same 7,938 flops. The 167 further cells, at the level's mean of 0.102 um2 for a cell that is not a flop, add about 17 um2, which raises the starting utilization of the top areas from 34.4% to about 34.5%.

The column is the tighter test, because it holds the dispatcher with the lock table, the wait buffer and the event queue, 21,341 of the top's 32,886 cells in run synth-trial-2 and 21,481 of 33,053 in run synth-8. The synthesis reports give cell counts by unit but no area, so the area of these units is estimated. Their flops are found by name and counted at their scan twins' area, and their other cells at the level's mean of 0.102 um2 per cell. This gives 3,244 um2 at eight threads, and 3,263 um2 with the column's 16 spare groups. At 54%, and with a keep-out of 10.52 x 35.76 um around each of the four register files, the column needs 37.0 um of width at the new engine height. The same estimate gives 37.0 um for release 1.x at six threads, without spare cells. The 140 further cells of run synth-8 in these units add about 14 um2 at the same mean, and the column then needs about 37.1 um. The column therefore stays at 39.96 um, and its logic starts at about 49%.

The channels stay at 10.8 um. The engines' ports do not change, so the channels hold the same repeaters and port registers of the far engines as in release 1.x. The top's pins keep their 1.x edges and layers. The header, posting and event pins stay centred on their engine bands, which move with the taller engine.

Against the plan's first estimates both outlines come out smaller:

.. list-table::
   :header-rows: 1
   :widths: 16 28 32 24

   * - Level
     - Plan estimate
     - Derived
     - Difference
   * - Engine
     - 96 x 207 um (19,900 um2)
     - 94.608 x 204.12 um (19,311 um2)
     - 589 um2 (3.0%) less
   * - Top
     - 445 x 222 um (98,900 um2)
     - 439.992 x 219.24 um (96,464 um2)
     - 2,436 um2 (2.5%) less

Both outlines are within the die-area goals of section `Outline`_, by about 9 um2 for the engine and 6 um2 for the top.

Spare cells
~~~~~~~~~~~

Each level gets spare cells for metal-only ECOs, about 1% of its cells, in 30 groups of 11 cells. Every cell is an LVT cell, the flavour of most of both netlists, and one that synthesis may use.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cell
     - Per group
     - Per level
     - Area per level (um2)
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 60
     - 5.25
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 60
     - 5.25
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - 60
     - 3.50
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - 30
     - 3.06
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 30
     - 4.37
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 30
     - 4.37
   * - ``DFFHQNx1_ASAP7_75t_L``, without scan
     - 1
     - 30
     - 8.75
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 30
     - 1.31
   * - Total
     - 11
     - 330
     - 35.87

The 330 cells are 1.04% of the engine's 31,825 cells and 1.00% of the top's 33,053 (run synth-8). The spare flops stay off the scan chains, so they are counted at their own area and not at that of a scan twin.

The groups are spread on a regular grid, so that an ECO finds one near any logic:

* Engine: three columns of nine groups over the logic east of the macro columns, at 1/6, 1/2 and 5/6 of its width and at (k + 0.5)/9 of the core height, and three groups over the macro columns, at 1/6, 1/2 and 5/6 of their width and halfway up the free core above the west column's keep-out. A group is then within about 14 um of any cell east of the columns, and 31 to 33 um from the channel between them.
* Top: 16 groups in the column, in two columns of eight at 1/4 and 3/4 of its width, four groups on the centre line of each channel, and three in each strip at 1/4, 1/2 and 3/4 of the die width.

Each group stands in one row, in the free span of a row nearest its grid point, so a group whose point falls on a macro or a placed cell moves to the nearest span where it fits. Every input of a group, including the flop's D and CLK, is tied to the group's TIELOx1 by the net ``spare_<group>_tie``, and the outputs are left open. The cells are named ``spare_<group>_<master>_<n>``, with the master's base name in lower case and n counting the cells of that master in the group from 0 (``spare_4_nand2x1_1``, for example). The floorplan stage of each level places them after the taps (proc ``place_spare_groups`` in ``flow/common.tcl``), FIRM and with dont_touch on the cells and the tie net, so that repair and buffer removal leave them.

The spare cells need their own handling in the stages and checks that meet them:

* The scan swap stage leaves the spare flops off the chains, and so does not join them to ``scan_en``.
* The timing setup checks of the layout stages and flat timing leave out the spare cells' pins, whose clock and data are tied off, and print how many they left out.
* The floorplan check leaves the spare flops out of its count of flops without scan, and checks the spare cells on their own: their count and mix (``spare_cells``), that every input is on its group's tie net and every output open (``spare_ties``), that no spare flop has a scan twin or stands on a chain (``spare_scan``), that all are fixed (``spare_fixed``), and their spread (``spare_spread``), the farthest cell from a group in each region against half the diagonal of one cell of the grid. Each check has a bad case in ``tests/cases/spare_*``.
* The scan trace and the SLVT share leave the spare cells out and print how many.
* Each equivalence proof drops the spare cells that are wired to nothing but their tie net from the netlist under proof, and prints how many (``tools/drop_spares.py``). A spare that an ECO uses is kept.
* ``make spares`` writes the list of each level's spare cells with their places from its final DEF to ``flow/engine/spares.csv`` and ``flow/tmu/spares.csv``, for the ECO after release 2.0, and ``make spares-check`` fails when a committed list no longer matches its routed level.

Scan
----

The scan flop swap stage replaces every ``DFFHQN`` flop but the spare flops by the ``SDFH`` flop of the same drive and threshold, and connects its scan enable to ``scan_en``. The stage fails on any flop that has no scan twin, such as one with an asynchronous reset. After the first global placement, the stitching stage orders the flops by location. The ``clk`` flops are split by x into four slabs of equal count, and each chain runs down the west half of its slab and back up the east half, so it starts and ends near the north edge. The ``ring_clk`` flops form chain 4. A chain never ends on the first stage of a synchronizer (``u_*sync*/first_stage``). ``SDFH`` has only an inverted output, so the data inverts at every flop of a chain.

Every chain starts at a ``BUFx4`` buffer on its ``scan_in`` port and ends at one on its ``scan_out`` port. The input buffer is kept from repair (dont_touch), because ``scan_in`` is a constant in the functional constraints and repair would otherwise take it out.

At the top, chain k runs from ``scan_in[k]`` through the top's own segment k and then through ``u_engine0`` to ``u_engine3`` (pins ``scan_in[k]`` and ``scan_out[k]``) to ``scan_out[k]``. ``scan_en`` gets a tree of ``BUFx4`` buffers, one for every 24 loads, clustered by location.

Flow
----

Each level is laid out from its own synthesized netlist (``build/engine/synth/engine.v``, ``build/tmu/synth/tmu.v``). Each stage reads the database of the one before, writes its own database and a DEF, and stops with an error on a fault. A stage runs again only when the content of its inputs changes, not their dates. The stages from the clock tree on, and the engine's views (``11_views_*``), are listed under `Clock tree and routing`_.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work and checks
   * - ``1_floorplan``
     - outline, rows, tracks, macros, pins, M6 bands, taps, the spare cell groups (section `Spare cells`_). Fails on a macro without a slot, a pin without a side, a row without a tap, or an unconnected supply pin.
   * - ``2_power_grid``
     - the grid, then ``check_power_grid`` on each supply, and the band check
   * - ``3_scan_swap``
     - scan flops
   * - ``4_global_place``
     - a buffer on every input and output port, then timing-driven global placement. Every query of the constraints must match an object. Inputs under case analysis (``scan_en``, ``scan_in``) get no buffer here.
   * - ``5_scan_stitch``
     - chains and the scan enable tree, then ``check_setup``, which must report nothing (no unconstrained endpoint, unclocked register or loop) apart from the spare cells' pins, which it leaves out and counts
   * - ``6_detail_place``
     - a buffer on every input that still meets logic (at the top ``ring_rst_n``, which enters a synchronizer and which the buffering of the ports skips), design repair, detailed placement, ``check_placement``, the macro check, the port buffer check, placed timing at SS, and a trial global route for congestion

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Make target
     - Result
   * - ``engine-layout``
     - the engine through detailed placement
   * - ``engine-views``
     - the engine's abstract and timing models, from the routed engine
   * - ``tmu-layout``
     - the top through detailed placement, on the engine's views
   * - ``engine-ci``
     - the engine flow and the floorplan checks, including the bad cases
   * - ``floorplan-check``
     - the floorplan check on both levels and on the bad cases

The port buffer check passes when every port that switches meets only buffers or inverters. Clock ports, which the root buffer of the tree serves, and ports that drive nothing or that a tie cell drives are left out. The check failed as intended on the routed engine of commit 122c0ae, which had no port buffers. It named 30 ports, among them ``evt_ready``, ``ring_in_data`` and ``scan_in``, and outputs such as ``evt_data[0]`` whose driver also feeds logic inside the engine.

The floorplan check (``checks/floorplan_check.tcl``) reads the placed DEF and the level's settings and prints one line for every check: utilization, placement, keep-outs, pin sides and layers, pin bands, macro columns and orientation (engine), engine order, channels and the column's register files (top), routing layers, the free M6 share, and every scan chain. A check that cannot be read counts as a miss. Its bad cases are ``tests/cases/floorplan_wrong_side.def`` (a pin on the west edge) and ``tests/cases/floorplan_wrong_layer.settings.tcl`` (routing up to M7 in the engine). The check must fail on both, at the check that each case names.

Placement results
-----------------

The figures below come from the first trial run of ``make engine-ci engine-views tmu-layout``. The engine netlist was synthesized from an early engine RTL at 8 threads (32,877 cells, 7,719 registers), and its outputs are in ``build/engine/layout`` and ``build/engine/views``. The top RTL had no dispatcher yet, so the top ran in a scratch folder with a placeholder dispatcher outside the repository, and its figures are estimates. Timing is at SS with ideal clocks, scan flops, clock gates, 5% OCV (10% on the macros), 32 ps of setup uncertainty and the placement wire model. The memories have a typical view only, so every figure that rests on them is an estimate too.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Result
     - Engine
     - Top
   * - Outline
     - 94.176 x 204.12 um
     - 438.264 x 219.24 um
   * - Utilization after placement
     - 55.8%
     - 85% (engines included)
   * - Setup WNS / TNS at SS
     - +55.5 ps / 0
     - -18.4 ps / -18.4 ps
   * - Trial global route
     - no overflow, 3.9% of the die above 100% of capacity
     - no overflow, 0.7% above 100%
   * - Scan chains
     - 1,904 to 1,905 flops on ``clk``, 101 on ``ring_clk``
     - 1,372 to 1,373 own flops, then the four engines
   * - Run time (4 threads)
     - 37 s with views and checks
     - 22 s with the check

The engine's worst paths run inside the allocator of the free posted entries, from ``free_posted[183]`` to ``free_posted[133]``. The top's only failing path runs from the input port ``post_valid`` to ``u_posting_station.port_valid``: the register was placed next to the posting station in the column, about 200 um from its pin on the east edge, which the budget of 530 ps cannot carry. The next worst paths, ``u_event_queue.evt_data`` to ``evt_data`` and ``u_posting_station.post_ready`` to ``post_ready``, meet by 15 and 40 ps. The densest spot of the engine is the east edge of the east macro column at the list-head memory's pins.

Changes since the trial
-----------------------

The figures above are those of the first trial run. Three of its problems were mended in the flow since. The detailed-placement stage repairs setup after slew repair, which took the top from -226 ps to +58 ps (run record of the top's placements). The resets carry an input delay on their synchronizer's clock, so the stitching stage no longer stops on them. The stitching stage removes the buffers that repair had put on the synthesized links between the engines' scan ports, which stitching cuts at both ends: at the top it removes 28 and leaves no undriven net. Every port also gets a buffer before global placement.

Clock tree and routing
----------------------

Both levels continue from detailed placement through the same stage scripts, and the engine's views for the top are written from the routed engine. Every stage from the clock tree on loads the SS and FF corners in one session, in two modes: the functional constraints (``func``) and the scan shift constraints (``shift``, ``constraints/engine_shift.sdc`` or ``constraints/tmu_shift.sdc``). Setup is repaired at SS and hold at both corners in both modes. Without the shift mode, the paths from ``scan_in`` to the first flop of each chain were never timed for hold, because ``scan_in`` is a constant in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work and checks
   * - ``7_cts``
     - memory clock pins taken off, clock tree of ``BUFx12f`` with leaf clusters of at most 12 sinks within 25 um (the top's dense dispatcher reached 68 ps of clock-pin slew at TT with the default clusters), a leaf buffer for each memory, constraints read again with ``clock_tree_built`` set, then setup repair (10 ps margin) and hold repair at SS and FF in both modes (10 ps margin). Fails on an unconstrained endpoint.
   * - ``8_global_route``
     - global route, which fails on any overflow, then repair on the routed wires and an incremental route
   * - ``9_detail_route``
     - detailed route, then the router's violation count, which is printed and must be zero and equal to the number of entries in its report, ``check_wiring``, which must find no fault, and timing on extracted wires. On a failure the routed layout is kept as ``9_detail_route.failed.def``.
   * - ``9_1_eco``
     - top only: setup repair (20 ps margin) and hold repair (12 ps margin) on the extracted wires, the wires of every net on a new, resized or moved cell stripped, an incremental global route and a detailed route with the same checks as ``9_detail_route``
   * - ``10_final``
     - filler cells of every threshold flavour, the port buffer check, the final database, DEF, netlist and SPEF in ``build/LEVEL/final/``
   * - GDS
     - ``flow/gds.py`` merges the kit's cell layouts, and at the top the engine's GDS, into the final DEF
   * - ``11_views_ss``, ``_tt``, ``_ff``
     - the abstract and one timing model per corner, each in its own session, from the final database with extracted wires. The engine's go to ``build/engine/views``, which the top's stages and synthesis read, and the top's serve only the hand-off.

The route check failed as intended on the top before the M6 covers of its grid were widened, with 48 M6 spacing violations at the pin edges of E1 and E3. On the grid of run final-3, with M7 straps every 5.4 um, the top's detailed route came out only 1.3 ps inside the setup limit, and the repair stage on the routed wires took it to +22.7 ps with no router violation.

After the dispatcher's read-port change of commit cc3a218, the top's detailed route left 1,892 violations, 1,399 of them in the north strip between x = 230 and 240 um. Timing-driven placement had packed dispatcher registers there against the edge of E2, at about 69% of the strip's area against a target density of 55%, and most violations were end-of-line and short faults on M2 and M4 at the cells' pins. Routability-driven placement changed nothing, because the global route showed no overflow. The top's target density is now 50%, and its route closed with no violation (run final-4).

The tree builder would put the memories on a tree of their own, clocked well before the registers. Their clock pins are therefore taken off the clock nets while the tree is built. Each memory then gets a ``BUFx12f`` leaf buffer of its own, placed at the nearest register on the same clock (at most 9 um away) and driven by the net that drives that register's leaf buffer, so the memory is clocked at the same depth as the register. A memory clock pin loads a net like 50 register clock pins (25 fF), and hanging it on a register leaf raised the slew at that leaf's registers to 62 ps at TT, over the limit of 60 ps. At the top, the engines stay on the tree as sinks, and the tree balances the insertion delay from their timing models against the top's own registers. The engines' clock pins are thus reached about 200 ps before the top's registers.

The memories have no layout in the kit, so their cells stay empty in the GDS. The ports' pin shapes, which come on datatype 251, are also drawn as metal (datatype 0), so that a wire of the level above that ends on a pin meets metal.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Make target
     - Result
   * - ``engine-final``
     - ``build/engine/final/engine.gds`` with its database, DEF and netlist
   * - ``engine-views``
     - the engine's abstract and timing models, now from the routed engine
   * - ``tmu-final``
     - ``build/tmu/final/tmu.gds`` with its database, DEF and netlist
   * - ``final``
     - all three

Results
~~~~~~~

The figures below come from one run of ``make final`` on commit 5f748d9 with the flow as described here, in a scratch copy of the repository and 4 threads. The engine netlist had 27,112 cells and the top netlist 31,336 cells (macros and engines not counted), synthesized against the routed engine's SS model. Slack is read by the layout tool on extracted wires, and not by sign-off. Hold is the same in both modes, since the worst hold paths are the same register pairs in both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - Engine
     - Top
   * - Clock tree buffers (``clk`` / ``ring_clk``)
     - 345 / 4, seven of them memory leaf buffers
     - 285 / 32
   * - After the tree: setup WNS at SS
     - +32.8 ps
     - +36.3 ps
   * - After the tree: hold WNS at SS / FF
     - +23.1 / +9.3 ps
     - +29.1 / +9.8 ps
   * - Hold buffers
     - 5,116
     - 1,301
   * - Global route
     - no overflow, 3.2% of the die above 100%
     - no overflow, 2.0% above 100%
   * - At global route: setup WNS at SS
     - +25.4 ps
     - +0.6 ps
   * - After routing: setup WNS at SS
     - +43.2 ps
     - +41.2 ps
   * - After routing: hold WNS at SS / FF
     - +27.9 / +8.7 ps
     - +28.2 / +7.9 ps
   * - Router violations
     - 0
     - 0
   * - Cell area and utilization
     - 10,021 um2, 59%
     - 78,911 um2, 89% (engines included)
   * - Run time of both levels, synthesis included
     - 10.3 minutes
     -

The routed engine of this run was checked by sign-off for slack, electrical rules and clocks, and passed all three. The worst clock pin slew at TT was 45.1 ps (limit 60 ps), the worst hold slack 8.6 ps at FF in both modes, and the worst setup slack 52.7 ps at SS.

Most hold buffers of the engine sit on the memories' data and mask inputs, which need 50 ps of hold. Before repair, 3,312 endpoints missed hold.

Open problems
~~~~~~~~~~~~~

* ``hdr_data[79:74]`` drive nothing. Once the tree is built, the budgets have a reference pin, and the timer lists these ports as unconstrained endpoints. The stages name them and pass.
* Hold at FF after routing leaves 7.9 ps at the top, and a flat analysis of both levels has not been run.
* Setup at the top's global route came out at +0.6 ps, after the port buffers were added, against +28.5 ps before. Routing recovered it to +41.2 ps.
* Sign-off found a static drop of 2.4% on VDD and 2.2% on VSS in the engine of commit 122c0ae, against a limit of 1%, with the engine fed at its M6 pins. The worst point is the west register file (``registers_64.u_registers_a``), which an M5 strap at a 5.4 um pitch crosses only once, so its current flows through few M4 to M5 vias. Denser M5 straps over the macros are the likely remedy and have not been tried through sign-off.
* The grid generator reports 88 places at x = 221.93 um, over the event queue's register files, where it could insert no M4 to M5 via. ``check_power_grid`` still finds every shape of both supplies connected, and the count was the same before the M6 covers were widened.
