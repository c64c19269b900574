Top runs 18 and 19: output limits on the tile views, and the timing ECO on the routed top
=========================================================================================

Run 17 left three misses at sign-off's slack and electrical checks (``top_14_clock_model.rst``):
output setup -23.4 ps on ``u_tile[1]/rt_valid``, a tile output that drives 36 fF with nothing
between it and its port buffer; hold -18.1 ps at FF in func and -20.2 ps in shift on the
port-to-tile link inputs; and 30 tile input pins over their 80 ps transition at SS. These runs
take the first to the tile views and the other two to a timing ECO on the routed database.

Output limits on the tile views (``c263df8``)
-----------------------------------------------

``write_timing_model`` gives the tile's outputs no ``max_capacitance``, so no repair at the top
saw ``rt_valid`` driving 36 fF; the slow view puts its transition there at about 210 ps.
``flow/common/pin_limits.tcl`` now limits each output to the load at which its slowest
transition arc in that view reaches 80 ps, the transition that every tile input is held to.
The limits come out at 12.4 to 13.2 fF at SS (least on ``scan_out[3]``), 20.2 fF and up at TT
and 28.8 fF and up at FF, on 151 of the 155 outputs; the other four have no timing arc. The
hand-off views carry the same limits. Sign-off reads them from the tile's views.

The tile's sdc check was run again (``signoff run signoff/rate_tile.toml --only sdc``, signoff
1.6d, the fourth try): the same two items, ``driver/func`` and ``driver/shift``.

Run 18: the limits from placement (stopped)
-------------------------------------------

Run 17's flow with the limited views from the floorplan on, ``KATABATIC_THREADS=8``.

.. code-block:: text

   placement repair         654 slew and 863 capacitance violations, 2,372 buffers on 1,507 nets
   clock tree               setup +8.1 ps, hold +7.0 ps at the stage report; hub against tile
                            registers +9.1 ps at SS, +13.5 ps at FF
   global route             2 gcells over by one track after 30 congestion iterations (GRT-0116):
                            327, 131, 23, 17, 9 and 3 at iterations 5 to 30, by the east edge of
                            u_tile[4] (x 109 um, y 331 to 346 um) and across the channel at y 217 um
   global route, 60 allowed converged after 42 iterations, 48 minutes on one thread; its repair
                            then put 701 buffers on 544 nets, and the incremental route after them
                            had not ended 45 minutes later: stopped

The 863 capacitance violations at placement are the tile outputs under their new limits, and
their buffers crowd the channels by the tiles' pin edges. Run 17 had reached 0 overflow after 16
iterations. The limits are therefore applied where they cost no routing: the views that
placement, the tree and both routers read are written without them
(``flow/katabatic/split_views.sh``), and the routed ECO reads the limited ones.

ECO trial on run 17's database
------------------------------

The stage ``flow/common/eco.tcl`` (first version of this round: hold buffers to 5 ps, and
``repair_design`` on the extracted wires) on a copy of run 17's routed database with the limited
views, at 4 threads:

.. code-block:: text

   before (own extraction)  setup -25.5 ps, hold -18.1 ps (297 endpoints within 5 ps at FF)
   repair_design            38 slew and 798 capacitance violations, 877 buffers on 836 nets
   hold                     383 buffers, every endpoint to its margin
   route                    2,370 nets unwired, 5,304 routed again of 18,582; 8 markers left
                            after 2 hours 8 minutes
   after (own extraction)   setup -81.0 ps, hold -1.5 ps, setup TNS -273.6 ps

The setup loss is the slew repair's: with only extracted parasitics, a new net has none, and
``repair_design`` chained BUFx2 wire buffers that it read as unloaded. After routing, one of them
drove 45 fF at 0.30 ns on ``rt_rate[160]`` (-78.9 ps). The stage now times its edits on
placement estimates once the hold endpoints are read. The trial also showed that the flow's
timer cannot read shift: with ``scan_en`` at 1 the kit's clock gate passes no clock edge, the
gated registers drop out of the shift SDC's mean clock arrival, and a session with the shift SDC
took another reference register and read -7.9 ps where sign-off read -20.2 ps on the same pin.
The stage therefore repairs func hold to 8 ps: at sign-off, shift read about 2 ps under func on
the same link inputs, and every shift endpoint within 5 ps at FF is timed in func too.

Run 19: run 17 to routing, then the ECO
---------------------------------------

Run 19 is run 17's flow to detailed routing, with the views written without output limits, and
the ECO stage on its routed database (``make eco-top``, ``KATABATIC_THREADS=12`` for the ECO;
run 17's stages at 8). Run 17's routed database was reused from the build cache: every stage
input up to the router is the same in content as run 17's, the views' Liberty files included
once ``split_views.sh`` has taken out the output limits, so the stage stamps were written for
the reused results and the ECO was the first stage to run. The ECO:

- reads the hold endpoints within 8 ps on its own extraction (one OpenRCX session, both
  corners read from it);
- times the edits on placement estimates from there on;
- runs ``repair_design`` with the limited views, which buffers the tile outputs over their
  limits and the tile inputs over 80 ps;
- puts a BUFx2 at each hold endpoint's pin, and another while the margin is not met, up to four,
  as long as setup allows;
- sizes and swaps threshold voltages for setup, with no new buffers;
- legalizes only new and resized cells, unwires the nets whose pins changed or moved, and routes
  them with one detailed-route pass over the unwired nets and repair passes around the markers.

.. code-block:: text

   before (own extraction)  setup -23.4 ps, hold -16.7 ps; 353 hold endpoints within 8 ps
   repair_design            18 slew and 863 capacitance violations on the estimates, 948 buffers
                            on 881 nets
   hold                     411 buffers, every endpoint to its margin on the estimates
   setup by sizing          9 cells; 2 endpoints left at -32.8 ps on the estimates
                            (u_tile[4]/rst_n)
   legalization             only new and resized cells, max displacement 26.6 um
   route                    2,596 nets unwired, 5,703 routed again of 18,681; markers after the
                            first pass 13,016, then 10,888 ... 426 ... 44, 29, 17 and 14 left at
                            the end; 47 minutes for the edits and global route, 76 for detailed
                            route at 12 threads
   after (own extraction)   setup -143.1 ps, TNS -1,305.6 ps; hold +4.1 ps
   final report             setup -145.9 ps, hold -1.1 ps; 21,805 top-level instances,
                            utilization 53.9%

Judged like runs 16 and 17 (``--only slack,electrical,clocks --out
build/signoff/katabatic_r19_quick``, no sign-off, not recorded):

.. code-block:: text

   PASS  hold                  every mode and corner; worst +1.8 ps (run 17: -20.2 ps in shift
                               at FF)
   FAIL  output_setup/func/SS  -143.1 ps, u_tile[1]/rt_rate[12] to rt_rate[140]; 25 of 1,210
                               endpoints, -1,306 ps in all; -32.3 ps at TT (2)
   FAIL  slew at SS            65 pins over (run 17: 30), worst output3323/A 0.675 ns against
                               0.32; 47 at TT and 42 at FF
   FAIL  capacitance at SS     20 tile outputs over their new limits, worst u_tile[7]/scan_out[1]
                               19.9 fF against 12.6
   PASS  clocks                13 of 13; setup between registers met at every corner

Hold is met at sign-off in both modes, from -16.7 ps, shift included: every link input got its buffers at the
pin. Setup is lost on the tile outputs that the new limits buffered: the worst,
``u_tile[1]/rt_rate[12]`` to ``rt_rate[140]``, has two BUFx6f wire buffers at the tile, and the
second drives 50.6 fF to the port buffer, whose arrival reads 336.3 ps later; ``u_tile[2]`` to
``rt_rate[328]`` reads 329.7 ps the same way. The repair sized those buffers for placement
estimates, and the nets were then routed again from incremental global-route guides. Run 17 had
routed the same connections as one net from the tile pin, at -23.4 ps on the worst of them.
The ECO is therefore left off the default path to GDS (``KATABATIC_ECO ?= 0``), and run 14 stays
the recorded sign-off and the hand-off.

Next: keep the long output nets' routes. An output buffer placed at the tile pin, driving the
original net, changes only that net's first pin; the stage unwires every net whose pins
changed, and would need to keep the wire from the new driver on. The layer that incremental
global route gives the rerouted nets should be read against run 17's routes of the same nets
before the next ECO run.
