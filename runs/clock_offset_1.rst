Run clock-offset-1: the clock check's reference at the engines
==============================================================

Run make-signoff-7 failed one own step, the clock check, at ``engine_offset u_engine0 clk``: 268 port registers of the top at 33.2 ps before engine 0's mean clock arrival at SS, against the bound of 30 ps. This run rebuilt the candidate's layouts in a working build from commit cc71613, whose flow and RTL equal those of commit ea44e4d (the top's ``clk`` sinks read 7,828 registers at 345.8 to 367.6 ps, 4 memories at 383.3 to 388.3 ps and engine pins at 179.1 to 186.9 ps, as in make-signoff-7), and read the offsets three ways.

The engine's constraints drive every input, ``clk`` included, through a ``BUFx4`` cell (``set_driving_cell``). In the engine's own session its delay lands on the loads of the clock port, and the engine's mean register arrival includes it. The clock check added that mean to the arrival at the engine's pin inside the top, where the top's tree already drives the pin, so the reference counted the driver twice. A session of the engine at SS read the arrival at the port's load (``clkbuf_0_clk/A``) as 13.5 to 16.0 ps early to late, 0 at the port itself.

Flat timing of the same layouts, with ``runs/clock_offset_1_probe.tcl`` (both final netlists, the engine's SPEF under each instance and the top's SPEF, the functional constraints, one corner a session), gave each engine instance's mean register arrival in the flat tree and the top's port registers against it:

.. code-block:: text

   probe ss u_engine0 clk: engine registers 7626 mean 365.8 ps (pin 184.6, insertion from pin 181.2), 268 top port registers -18.1 to -2.4 ps
   probe ss u_engine1 clk: engine registers 7626 mean 358.6 ps (pin 176.1, insertion from pin 182.5), 268 top port registers -5.1 to 5.2 ps
   probe ss u_engine2 clk: engine registers 7626 mean 363.9 ps (pin 181.4, insertion from pin 182.5), 268 top port registers -7.8 to -2.5 ps
   probe ss u_engine3 clk: engine registers 7626 mean 360.4 ps (pin 179.9, insertion from pin 180.5), 268 top port registers -9.4 to 2.5 ps
   probe ff u_engine0 clk: engine registers 7626 mean 224.5 ps (pin 114.0, insertion from pin 110.6), 268 top port registers -11.5 to -3.5 ps
   probe ff u_engine1 clk: engine registers 7626 mean 216.6 ps (pin 104.9, insertion from pin 111.7), 268 top port registers -1.0 to 6.6 ps

The clock check now subtracts the arrival at the port's loads from the engine's mean (checks/clock_check.tcl). On the same layouts:

.. code-block:: text

   clock clk ss: 7626 registers at 185.5 to 208.7 ps, 7 memories at 202.7 to 218.9 ps, register mean 193.9 ps, port loads at 14.8 ps
   PASS engine_offset u_engine0 clk: 268 port registers at -18.5 to -2.6 ps from the engine's mean arrival of 366.1 ps, worst 18.5 ps, limit 30.0 ps
   PASS engine_offset u_engine1 clk: 268 port registers at -4.7 to 5.6 ps from the engine's mean arrival of 358.3 ps, worst 5.6 ps, limit 30.0 ps
   PASS engine_offset u_engine2 clk: 268 port registers at -7.4 to -2.2 ps from the engine's mean arrival of 363.6 ps, worst 7.4 ps, limit 30.0 ps
   PASS engine_offset u_engine3 clk: 268 port registers at -9.9 to 2.0 ps from the engine's mean arrival of 360.9 ps, worst 9.9 ps, limit 30.0 ps
   PASS engine_offset u_engine0 clk (FF): 268 port registers at -9.2 to -1.1 ps from the engine's mean arrival of 222.2 ps
   clock check: every level and corner passed

The check's offsets are within 0.5 ps of the flat ones at SS and within 2.3 ps at FF, where the rest is the slew at the engine's pin, which the engine's own session does not see. The ``ring_clk`` offsets agree within 1 ps at SS (E0 -3.2 to -1.8 ps against -4.1 to -2.7 ps flat). The layouts were not changed: the top's port registers were within the engine budgets' 30 ps all along, and the failure of make-signoff-7 came from the reference.

A new bad case, ``tests/cases/clock_tight_offset.limits.tcl`` (offset bound 1 ps), runs with ``make clock-check`` and fails the top's session at SS at ``engine_offset u_engine0 clk`` with 18.5 ps, and at every other engine and clock. The check also fails when the engine's figures lack the port arrival.

A flow stage that would delay the top's port-register leaves toward the engines' means was written as a draft and not run; it is not part of the project.
