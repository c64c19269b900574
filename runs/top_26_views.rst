Top run 26: tile views measured under the tile's derates, and driven tile clock pins
===================================================================================

Top run 26 looked for the cause of the two misses that top run 25, the release run of 1.0, left
in the project's own checks: flat timing (func setup -17.6 ps at SS on ``rt_ready[6]`` into the
rate-queue clock gates of ``u_tile[6]``, hold -6.0 and -8.2 ps at FF on link inputs), and port
agreement (inputs up to 22.8 ps apart at SS). It found four, each in how the tile's timing views
are written or met, fixed each at its cause, and ran the top again on tile run 8.

Causes
------

Each was measured on run 25's databases (tile run 8's final database and SPEF, the top's
recorded sign-off), in scratch sessions of OpenROAD and OpenSTA.

**The views' checks held no derate.** OpenSTA's ``write_timing_model`` sets the SDC's port
delays, port loads and derates aside while it writes a view. A view written from tile run 8 with
the tile's derates and one written after ``unset_timing_derate`` came out the same. The delay
arcs of a view then get the top's 5% once, as sign-off reads them, which is right; the earlier
reading that the views already held the tile's derates, and that the top derated them twice
(``dfa7c3d``), was wrong, and the second reading that port agreement made for it is gone. A check
arc, however, is not scaled by the top's ``set_timing_derate -cell_delay``. ``rt_ready``'s setup
check at SS was 92.3 ps, the margin without derates; under the tile's derates it is 103.3 ps:

.. code-block:: text

   tile run 8, SS, rt_ready (fall) to u_rate_queue.g_entry[5].u_gate.u_icg/ENA, 0 input delay
   data arrival          129.1 ps  (late, derated)
   capture clock delay    92.2 ps  (early, derated)
   clock gate setup       66.4 ps
   margin                103.3 ps  (the view: 92.3 ps)

**The views' checks were taken at 80 ps.** The model takes each input's check at the SDC's
input transition alone, the tile's ceiling of 80 ps, where the top delivers 15 to 30 ps on most
pins. With the derated checks alone, the top's reading through the views came out up to 27.0 ps
worse than flat timing at the tile inputs (median 20.9 ps; func, SS, on run 25).

**The SDC's output load counted twice.** The model builds each clocked output arc from the
output's arrival with the SDC's ``set_load`` of 5 fF still in force, and then adds the driver's
delay at the table's own load. ``rt_index[7]`` read 380.1 ps at 1.44 fF with the load and
365.7 ps without it; the tile itself gives 379.7 ps at 5 fF. The top's reading through the views
was 23 ps later than flat timing at the tile output behind ``rt_index[23]``.

**The tile clock pins saw 106 to 114 ps.** The tree reached six of the eight tile clock pins
from leaf buffers and from the balance's BUFx2, over up to 41 fF, where the tile is closed at
45 ps. The tile's first clock buffer took 47 ps for 38, so the tile's registers sat later in flat
timing than the views, which hold the clock's transition at 45 ps, place them.

Fixes
-----

- ``11e626d``, ``46315c3``: ``flow/common/view_checks.tcl`` measures each input's setup and
  hold margin again in the view's own session, with the tile's derates in force, by the model's
  own rule (an input delay of 0 against the clock; data arrival less target clock delay plus the
  check, or the reverse for hold), at input transitions of 10, 20, 40 and 80 ps, and writes them
  over the view's scalar checks as tables on the input's transition. It refuses the view if a
  check arc finds no value or a value no arc. With the derates unset it gives the model's own
  values to 2e-5 ps (1,832 values of tile run 8). On run 25, with the tables in the views, the
  top's reading of the tile inputs came within 13.1 ps better and 7.3 ps worse of flat timing
  (median 2.4 ps worse; func, SS).
- ``6520807``: the views are written without the SDC's ``set_load``, as they already were
  without its driving cells. On run 25 the tile outputs then read between 8.5 ps better and
  13.2 ps worse than flat timing (func, SS), where they had read up to 28.3 ps worse; the rest
  is run 25's slow clock pins, and the model's own rule, which takes the driver's delay at the
  top's load without the tile's output net (about 4 ps on ``rt_index[7]``).
- ``43539c2``, ``ff0625e``: the clock stage puts a BUFx6f in the channel beside each tile clock
  pin after the tree, the balance's delay buffers go in ahead of it, and the stage fails if a
  drive buffer ends more than 10 um from its pin. The views carry ``max_transition`` of 45 ps on
  ``clk``, so that the top's electrical checks hold the tree to the tile's clock transition. On
  run 25's CTS database the drive buffers took the pins from 106 to 114 ps to 14.6 to 17.2 ps
  (estimate). The first start of run 26 placed the buffer on the pin, inside the tile's outline,
  and the legalizer took ``u_tile[0]``'s 58 um away (41.6 ps at global route); it was stopped in
  detailed routing and run again with the buffers in the channel.

How the run was made
--------------------

A clone of the repository at ``11e626d`` with tile run 8's build copied in; the tile's stages
were kept by their stamps and only its views were written again. It was restarted at each later
fix above (the views changed three times before the top's clock stage, and the clock stage once,
in detailed routing), each time keeping what the stamps allowed, and ran last from ``ff0625e``
(``make signoff NUM_CORES=8 KATABATIC_THREADS=8 SIGNOFF_CORES=8``).

The tile's stages up to its final database were kept by their stamps (tile 6_final.odb is tile
run 8's); its views were written again (three corners, each view's checks at four input
transitions, 1,832 tables). The top ran from its floorplan; its synthesis was kept.

Results
-------

.. code-block:: text

   clock stage        drive buffers 2.0 to 2.2 um from their pins; 5 delay buffers on tile pins;
                      slow: tile registers 20.8 ps ahead of the hub's mean (estimate)
   global route       0 overflow; setup -24.2 ps, hold +15.0 ps (estimate; run 25: -44.1, +15.0)
   detailed route     0 markers, 1,595 s at 8 threads, 546,513 um
   ECO round 1        extraction before: setup +5.7 ps, hold -19.7 ps; 3 port buffers, 2 resized,
                      1 wire buffer, 803 limit buffers, 820 hold buffers; after: +3.4, +6.2 ps
   ECO rounds 2 to 4  +3.3 ps, hold +8.1 ps; 18, 39 and 3 limit buffers, 13 hold buffers; round 4
                      left no pin over its limit; 0 markers in every round
   final report       setup +6.5 ps, hold +1.3 ps

Round 1 took 820 hold buffers where run 25's took 261: the views' hold checks at the tile inputs
now hold the tile's derates, 16 to 17 ps more at SS than the model's, and the ECO read hold at
-19.7 ps before it.

The recorded sign-off (``runs/signoff.csv``) is this run's:

.. code-block:: text

   rate_tile   SIGNOFF OPEN, 25 passed, open: sdc (the tool: row); setup +1.4 ps, hold +7.2 ps
   katabatic   SIGNOFF OPEN, 28 passed, open: levels
               setup +3.3 ps at SS (rt_ready[6] to u_tile[6]/rt_ready), hold +5.9 ps at FF in
               func, +3.6 ps in shift; electrical: 0 pins over, the worst slew u_tile[0]/cs_cost[7]
               78.9 ps of 80 (SS); port skew 34.1 ps of 44.4; clock slew 21.3 ps;
               IR 1.33% (VDD) and 1.24% (VSS); 93.06 mW;
               548,919 um; cell area 1,717.7 um2 (run 25: 1,633.0)

Own checks: reset X, scan shift (35 chains, 27,939 flops, and the tile's), channels (10.26 um),
bumps, SLVT (12.2% a tile, 12.1% the top's own cells), utilization (57.7%) and per-instance IR
(1.355%, VSS at ``u_tile[4]``) pass.

Flat timing
~~~~~~~~~~~

.. code-block:: text

                   setup WNS     hold WNS
   func  SS        -6.2 ps       +22.6 ps      FAIL   (run 25: -17.6, +1.9)
   func  FF      +211.9 ps        +7.5 ps      PASS   (run 25 hold: -6.0)
   shift SS      +213.1 ps       +19.6 ps      PASS   (run 25 hold: -0.6)
   shift FF      +492.2 ps        +7.5 ps      PASS   (run 25 hold: -8.2)

Every hold miss is gone. Five setup endpoints miss, all from ``rt_ready[6]`` into the rate-queue
clock gates of ``u_tile[6]`` (-6.2, -4.0, -1.9, -0.9 and -0.6 ps; TNS -13.6 ps), which sign-off
reads at +3.3 ps through the view.

Port agreement
~~~~~~~~~~~~~~

Port agreement fails in every mode and corner, but the spread is now one offset, of opposite
sign at inputs and outputs (flat less hierarchical setup slack, ps):

.. code-block:: text

                  inputs: median (min .. max)     outputs: median (min .. max)
   func  SS       -9.3 (-10.1 .. 0.0)             +9.4 (0.0 .. +11.0)
   func  FF      -12.3 (-12.8 .. 0.0)            +12.5 (0.0 .. +13.2)
   shift SS       -9.1 (-10.0 .. 0.0)             +9.2 (+0.7 .. +10.8)
   shift FF      -14.9 (-15.6 .. 0.0)            +15.2 (+8.4 .. +15.9)

The two readings' port budget references lie within 0.6 ps at SS and 5.3 ps at FF. An offset that
makes the inputs worse and the outputs better in flat timing by the same amount is the tiles'
own clock arriving earlier in flat timing than the views place it. It does: the views are written
with the tile's clock port at the SDC's 45 ps, and the drive buffers now give the pins about
15 to 18 ps (``u_tile[6]`` 14.9 ps and ``u_tile[3]`` 18.3 ps in flat timing's worst path), so the tile's first clock buffer is about 9 ps faster at SS than in the view
(``u_tile[6]/clkbuf_0_clk`` 27.9 ps in flat timing, 39.4 ps at 45 ps with the derate). The same
offset is the whole of the remaining flat setup miss: +3.3 ps through the view, -6.2 ps flat, on
``rt_ready[6]``. On run 25 the pins saw 106 to 114 ps and the offset had the other sign, hidden in
the scatter that the other three causes made.

What remains
------------

- ``43041b9`` writes the tile's views at a clock transition of 22 ps, the drive buffers' 15 to
  18 ps with a little over, and makes 22 ps the clock pin's ``max_transition``. Views so written
  from tile run 8 and read on run 26's databases (func) give flat less hierarchical setup slack of
  -4.3 to +4.6 ps at SS (run 26's own views: -10.1 to +11.0 ps) and -9.5 to +9.5 ps at FF (-12.8
  to +13.2 ps), where the two readings' port budget references lie 5.3 ps apart. In shift they
  give -4.2 to +4.4 ps at SS and -12.2 to +12.2 ps at FF, where the references lie 7.9 ps apart
  (flat timing's scan clock reference at 344.5 ps, the hierarchical one's at 336.6 ps): at FF,
  port agreement's 10 ps bound would still fail in shift, on the references, which the clock
  stage's calibration aligns at SS only. The top has not been run with them: that is a run from its floorplan through the ECO,
  about 3.5 hours at 8 threads. Through them, sign-off would read ``rt_ready[6]`` about 6 ps
  worse than run 26 did, below zero, for the ECO to repair.
- SIGNOFF PASS stays blocked at both levels by the tile's ``tool:`` row (sdc, driver/*).
- The block's own hand-off models (two clocks) keep the model's input checks, without derates.

The pictures of the routed top and of its congestion at global route in ``doc/images``
(``katabatic_routed.png``, ``katabatic_congestion.png``) are of this run (``make image-top
congestion-map-top`` in the run's checkout). Its hand-off views were not written; the manifest
stays that of top run 25, the release.
