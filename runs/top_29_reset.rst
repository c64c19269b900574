Top run 29: the core reset's handshake mended in the RTL
========================================================

Top run 29 carries the ``reg_sync`` mend (``bd91fad``: after a core reset the core loads its copy
and snapshot only from a round launched after the release) into the layout by a new run. The
build folder held no earlier database, so both levels were built from an empty build folder.
Everything else is run 28's flow (``fc20cc4``, the hub's gated trees balanced in the clock stage),
apart from the global route's layer adjustments (below).

How the run was made
--------------------

A clone of the repository under ``/var/cache/katabatic/run29``: the tile from ``ce1cec9`` with
``make handoff-tile NUM_CORES=8``, then the top from ``bd91fad`` with ``make signoff NUM_CORES=8
KATABATIC_THREADS=8 SIGNOFF_CORES=8``, restarted from global route at ``3722f9f``, ``01de439``
and ``17c9f82``, the last two with ``KATABATIC_THREADS=12 SIGNOFF_CORES=12``. The tile's inputs
are unchanged by the mend, which touches only the hub. The tile's sign-off was run by hand beside
the top's detailed route (``signoff run signoff/rate_tile.toml --record -j 3``).

The top was synthesized from ``bd91fad``'s RTL. ``27005da`` changed only the simulation checks in
``rtl/reg_sync.sv`` (below); the checkout took that file before the tile's sign-off. Synthesis of
``27005da``'s RTL by the same flow step gives the same netlist as the run's, line for line once
the source-location attributes (checkout path and line numbers in ``reg_sync.sv``) are set aside.

Function
--------

``signoff run signoff/katabatic.toml --only design,bench,mutants,coverage`` (signoff 1.6d) on
``8381a4d``: the 12 bench runs pass, coverage 308 of 308 lines and 106 of 106 branches, mutants 30
of 30 and 20 of 20 in control logic. The core_reset run, built by hand with the same Verilator
command on variants of ``rtl/reg_sync.sv`` and of the bench (scratch copies, not committed):

.. code-block:: text

   RTL                                    core_reset run (cases left in)        result
   mended (8381a4d)                       all                                   BENCH PASS, 11 us
   before the mend, assertions removed    all                                   fails at power-up:
                                                                                rates of the reset
                                                                                values (197 ns)
   before the mend, assertions removed    from the 400-cycle reset on           fails: rates of the
                                                                                reset values
   before the mend, assertions removed    from the writes before release on     fails: rates
   before the mend, assertions removed    overlapping register resets only      fails: cm_ready rose
                                                                                while the register
                                                                                logic was in reset
   before the mend, snapshot assertion    the 4- and 60-cycle pulses and the    assertion fails on
                                          short pulses                          the 4-cycle pulse
   acknowledge reset to 1, assertions     all (bench of bd91fad)                snapshot assertion
                                                                                fails at 371 ns
   capture mutant (~acknowledge_q         all                                   fails: rates
   inverted), assertions removed

With the bench of ``bd91fad`` the overlapping register resets (6 cases) and the first write loop
did not fail the RTL before the mend or the mutant; ``8381a4d`` replaced them with the cases
above.

Tile
----

The tile repeats tile run 8 bit for bit: 6_final.odb SHA-1 ``1ec5774f``, final report setup
-0.28 ps and hold +4.61 ps (the final report's own extraction; sign-off reads +1.4 ps), 57.7%
utilization. Its views were written again, one corner to a session. The sdc check's ``tool:`` row
was tried a twelfth time on it (``signoff run --only sdc``, signoff 1.6d), with the same two items.

Its first full sign-off, with ``bd91fad``'s ``reg_sync``, failed gatesim in all 22 runs: the
tile's gate simulations model the hub from its RTL and start every register at random values or
all ones, and the snapshot assertion fired at 7 ns, before the register reset had reached its
shadow registers. With the checks armed after reset (``27005da``) gatesim passes 22 of 22, and the
full sign-off gives SIGNOFF OPEN: 25 checks passed, open only on sdc (its ``tool:`` row); setup
+1.4 ps at SS, hold +7.2 ps at FF, IR 0.329%, 10.63 mW, mutants 30 of 30 and 20 of 20, coverage
110 of 110 lines and 27 of 27 branches. The 18 figures that it records in ``runs/signoff.csv``
are the same as tile run 8's.

Top to the clock tree
---------------------

.. code-block:: text

   synthesis          5,141 cells, 614.3 um2 in the hub (the simulation checks of reg_sync and
                      the registers that only they read are removed)
   placement          18,345 instances, 53.2% of the L with the tiles
   clock tree         the tree builder's latency balancing put 19 delay buffers (485 ps at SS)
                      ahead of the hub's register tree; after the gated trees' balance (16
                      buffers) the hub's core registers span 682 to 700 ps at SS (estimate),
                      and 23 delay buffers on the tile clock pins bring the tile registers to
                      33.5 ps ahead of the hub's mean (fast: 9.9 ps); setup -129.0 ps
                      (u_clk_rst.core_reset_q to u_tile[4]/rst_n), TNS -1,583.9 ps, hold +14.7 ps
                      (run 28: hub 599.5 to 617.6 ps, setup -47.1 ps, TNS -157.7 ps)

Global route
------------

Four attempts, each from the clock tree's database:

.. code-block:: text

   M6, M7 kept back   result
   10% (run 28's)     1 gcell of M6 one track over after the router's 30 extra iterations
                      (capacity 8, usage 9), at u_tile[4]'s east edge, x 109.4 um, y 341.4 um
                      (GRT-0116, 26 minutes)
   5% (3722f9f)       no overflow only at the 30th iteration; the repairs that follow added
                      165 buffers, and their incremental route failed (GRT-0232, 53 minutes)
   M6 0%, M7 5%       no overflow after 15 to 20 iterations (114, 23 and 3 gcells over at
   (01de439)          iterations 5, 10 and 15); the timing repair at the 15 ps hold margin
                      found 1,010 endpoints inside it, had none below 0 ps after 60 iterations
                      and took about 50 s an iteration by its 200th; stopped after 45 minutes
   the same, hold     no overflow; repair_design 54 buffers, setup repair 14 buffers (83
   margin 0 ps at     endpoints, -102.9 ps to -41.7 ps), hold repair 59 buffers (58 endpoints),
   global route       the slew pass 105 buffers; setup -40.8 ps (u_tile[4]/rst_n), TNS
   (17c9f82)          -100.1 ps, hold +0.0 ps (estimate); 584,637 um; 9 minutes

Every overflow of the first two lay in one strip of M6 at u_tile[4]'s east edge (x 108.9 to
110.0 um, y 337 to 348 um). The floorplan puts the five west tiles' link ports on the notch's west
edge in runs of 621 slots stacked upward from 200.2 um: ``u_tile[3]`` from 319.7 to 349.6 um,
``u_tile[4]`` from 349.7 to 394.3 um. ``u_tile[3]`` is placed MY with its link pins on its north
edge (325.9 um) and ``u_tile[4]`` R180 with its link pins on its south edge (336.2 um), so both
face the 10 um channel between them. The wires of ``u_tile[3]``'s upper ports (``pt_offset[798]``,
``[805]`` and ``[825]``, at 338.4 to 343.4 um, among the nets over the strip) and of
``u_tile[4]``'s links cross ``u_tile[4]``'s east edge on M6, the only horizontal layer open over a
tile, which a 0.57 um gcell holds 8 or 9 tracks of, and turn down into the channel there.

The wires across the planned cuts at the last global route:

.. code-block:: text

   west links into the west column     3,377 wires on 3,425 free tracks (99%; M6 1,779)
   links of east 0 and 1 over east 2     800 on 1,502 (53%)
   links down and control up, west 3     624 on 1,494 (42%)

The west entry had 3,420 wires on 3,425 tracks on top run 10 and 3,295 on top run 12
(``runs/top_12_links.rst``): the cut that feeds the west column is full, and the strip at
``u_tile[4]``'s east edge is where that shows first.

Detailed route
--------------

From the last global route, at 12 threads: 4,886 markers after the first iteration, 35 after the
eighth, 3 from the 27th on, all in the strip above: M6 shorts at x 110.3 to 110.7 um, y 336.6 to
339.0 um, between point-link nets of ``u_tile[3]`` (``pt_offset[798]``, ``pt_offset[805]``,
``pt_offset[825]``) and the buffered nets beside them, 1 um inside ``u_tile[4]``'s east edge and
just above its pin band. By the 46th iteration each took about 5 minutes, and the three did not move.
The router was stopped there, unfinished; no routed database was written, and the ECO, the final
report and the top's sign-off did not run.

A trial from the clock tree's database kept 10% of M6 and M7 back as on run 28 and half of M6 over
the tile's south-east corner (x 96 to 111.6 um, y 336 to 352 um), to push the links elsewhere:
the global route's overflow only moved into that corner (459, 274 and 151 gcells over at
iterations 5, 10 and 15; 104 of the 151 inside it and 122 within 6 um of it), and the trial was
stopped. At this placement the global router found no other way in for the links that enter beside
``u_tile[4]``'s south-east corner.

Trial run 30: the west tiles' ports in nested order
----------------------------------------------------

``pins.tcl`` gave each west tile's run of ports to its pins in ascending x from the bottom of the
run, so the highest ports took the pins nearest the notch, and their wires came down near the
tile's east edge and crossed the lower ones' above the pin band. The trial reverses the order (the
lowest port takes the pin nearest the notch) and keeps 10% of M6 and M7 back, as on run 28. A clone
at ``2cd50b0`` with the two changes (committed at the next commit) and run 29's tile build copied
in: ``make global-route-top NUM_CORES=8 KATABATIC_THREADS=12``.

.. code-block:: text

   ports        the same runs of 621 slots (u_tile[3] 319.7 to 349.6 um, u_tile[4] 349.7 to
                394.3 um)
   placement    setup -244.9 ps (run 29: -231.3 ps)
   clock stage  setup -118.3 ps, TNS -1,350.3 ps, hold +13.1 ps (run 29: -129.0, -1,583.9, +14.7)
   global route no overflow after 15 to 20 iterations at 10% (230, 47 and 1 gcells over at
                iterations 5, 10 and 15; at the 10th, 3 near u_tile[4]'s south-east corner and
                44 at the notch's south-west corner, where the 15th's one lies)

The repairs after the global route had not finished at 16:47, 35 minutes after the stage began,
and the trial's detailed route has not run. Whether the corner routes in detail is not known.

The stage was run again in the same clone from the same clock-tree database, with the database
and the guides written ahead of the slew repair (``post_grt_repair.tcl``). It repeated the first
start: the global route took 321 s, the flow's repair_design 31 s (72 buffers on 66 nets), its
timing repair 75 s (setup -26.6 ps on ``u_tile[4]/rst_n``, TNS -70.1 ps), and the slew repair then
passed its 14,000th net of 16,898 within 3 minutes and made no progress in the 10 minutes after.
``perf`` on the process put its time in the global router (``grt::FastRouteCore::mazeRouteMSMD``
under ``grt::GlobalRouter::findRouting``, 21% of the samples, with the usage look-ups beside it):
the incremental route of a repaired net in maze search with the layers at capacity. The run was
stopped there. Run 29's setting (M6 0%, M7 5%) is back in the flow (``4ab20a5``), with the nested
order kept.

What follows
------------

The nested order is in the flow from ``f351896``, and from ``4ab20a5`` with nothing kept back on
M6 and 5% on M7 (above). Top run 31 starts from the floorplan with both
(``runs/top_31_reset.rst``), and its detailed route decides the corner. If the corner still fails
there, the ports of ``u_tile[3]`` and ``u_tile[4]``, whose 1,046 link pins face one channel, need
spreading further from it.
