Top run 31: the mended core reset laid out to sign-off
=====================================================

Top run 31 carries the ``reg_sync`` mend (``bd91fad``, simulation checks of ``27005da``) through
the whole top flow: synthesis, placement with each west tile's ports in nested order
(``f351896``), the clock stage, global route with nothing kept back on M6 and 5% on M7
(``4ab20a5``), detailed route, the ECO's rounds, the final report and sign-off at both levels.
Top runs 29 and 30, which stopped short, are in ``runs/top_29_reset.rst``.

How the run was made
--------------------

A fresh clone of the repository under ``/var/cache/katabatic/run31`` at ``5783546``, with the
tile's build folder of tile run 8 again (top run 29's, kept by the content of its inputs: every
tile stage reported its inputs unchanged): ``make cts-top NUM_CORES=8 KATABATIC_THREADS=12``, then
at ``4ab20a5`` (global route only changed) ``make final-top NUM_CORES=8 KATABATIC_THREADS=12``.
The tile's sign-off ran beside the top's global and detailed route (``signoff run
signoff/rate_tile.toml --record --out build/signoff/rate_tile -j 3``), and the top's sign-off and
the project's own checks after the final report, in the lanes of ``make signoff-steps`` started by
hand (below).

Tile
----

Tile run 8 again, bit for bit (``runs/top_29_reset.rst``). Its ``signoff run`` gives SIGNOFF OPEN:
25 checks passed, open only on sdc (its ``tool:`` row, tried a thirteenth time, with the same two
items: ``driver/func`` and ``driver/shift``, 459 inputs each without ``set_driving_cell``). The 18
figures that it records in ``runs/signoff.csv`` are the same as before (setup +1.4 ps at SS, hold
+7.2 ps at FF, 10.629 mW).

Top to global route
-------------------

.. code-block:: text

   placement     18,302 instances, 53.2% utilization; setup -244.9 ps (estimate), as trial run 30
   clock stage   the flow's balance: 7 delay buffers ahead of the core clock gates, 15 on tile
                 clock pins, 24 at the register tree's root; hub core registers 613.2 to
                 639.0 ps at SS (mean 624.0), tile registers 23.5 ps ahead of that mean (fast:
                 3.0 ps); setup -118.3 ps (u_clk_rst.core_reset_q to u_tile[4]/rst_n), TNS
                 -1,350.3 ps, hold +13.1 ps, as trial run 30
   global route  no overflow after 11 of the router's extra iterations (166 s); the flow's
                 repair_design 29 buffers, setup repair 17 buffers, hold repair 13 buffers, the
                 slew pass 80 buffers on 77 nets (42 s); setup -20.7 ps (estimate), TNS -36.0 ps,
                 hold +0.3 ps; 19,937 instances, 53.6%; 6 minutes for the stage
   cuts          west links into the west column 3,188 wires on 3,425 free tracks (93%; M6
                 1,751), against 3,377 on run 29

The slew pass that held trial run 30 for over 20 minutes (``runs/top_29_reset.rst``) took 42 s
with M6 at 0%.

Detailed route
--------------

From the global route, at 12 threads: 4,286 markers after the first iteration, 852, 553 and 37
after the three optimization iterations, then 15, 6, 5 and 0 after the 7th; 18 minutes 46 s.
``u_tile[4]``'s south-east corner, where run 29 kept 3 M6 shorts from the 27th iteration to the
46th, routed clean. 543,886 um of wire, 170,735 vias.

The ECO's rounds
----------------

.. code-block:: text

   round 1   before (own extraction): setup -0.8 ps, hold -21.3 ps, 628 hold endpoints within
             8 ps; 2 port buffers resized and 1 added (pt_valid[5]); 696 pins over their
             capacitance limit and 34 over their slew limit: 730 limit buffers; 1,042 hold
             buffers; 0 faults before the edits and none new; incremental global route 837 s;
             3,144 nets unwired, 4,164 routed again of 18,665; markers 2,788, 1,349, 17, 4, 4,
             0; 1,218 s of detailed route
             after: setup -0.8 ps, TNS -1.1 ps, hold -3.8 ps; 12 pins over capacitance and 6
             over slew, so round 2 runs
   round 2   port wire of pt_valid[5] routed again on M6 and M7 guides (52.0 ps of wire, 8.3 of
             121.9 um on M6 and M7); 1 port buffer resized; 12 pins over capacitance and 6 over
             slew: 17 limit buffers; 128 hold endpoints within 8 ps: 129 hold buffers; 302 nets
             unwired, 564 routed again; markers 481, 117, 4, 4, 0; 1,128 s of detailed route
             after: setup +10.9 ps, TNS 0, hold +7.8 ps; 1 pin over capacitance, 1 over slew
   round 3   tile outputs held to 90% of their limits: 53 pins over, 1 over slew: 54 limit
             buffers; 14 hold buffers; 136 nets unwired, 275 routed again; markers 410, 115,
             8, 6, 5, 5, 0; 1,164 s
             after: setup +10.8 ps, hold +8.0 ps; 3 pins over capacitance
   round 4   3 limit buffers; 6 nets unwired, 62 routed again; markers 177, 39, 4, 4, 0; 1,117 s
             after: setup +11.0 ps, hold +8.0 ps; 2 pins over capacitance
   round 5   2 limit buffers, 4 hold buffers; 12 nets unwired, 67 routed again; markers 138, 6,
             5, 5, 0; 1,192 s
             after: setup +10.6 ps, TNS 0, hold +8.2 ps; no pin over its limits, so the rounds
             end

   round 6   the clock-sink rule (``17d827f``, below) and nothing else: 1 clock buffer; 2 nets
             unwired, 57 routed again; markers 125, 11, 4, 4, 0; 1,077 s
             after: setup +10.9 ps, TNS 0, hold +8.0 ps; no pin over its limits

Every round checked the connections before and after its edits: 0 faults before, none new. The
rounds took 34, 21, 21, 21, 22 and 20 minutes at 12 threads; the first round's incremental global
route alone 14 minutes. Rounds 1 to 5 ran at ``4ab20a5``; round 6 at ``17d827f``
(``make final-top NUM_CORES=8 KATABATIC_THREADS=12 KATABATIC_ECO_FIRST=6``), whose ECO applies
the rule in every round, so a rebuild at that commit applies it from round 1.

Round 5's final database went to sign-off first, which failed its clock check on one pin:
``u_stale_count.events_q[6]``'s clock pin at 82.6 ps of slew at TT (limit 60 ps; 1 of 547 pins
over), in func and shift. Placement had put that register at the hub slot's east edge (110.3,
60.1 um), and the tree builder hung it on the trunk net ``clknet_2_1_0_core_clock_regs``, 91.1 um
from that net's BUFx12 at (41.6, 37.7 um), beside four leaf buffers and a dummy load. No other
register or clock gate lies more than 60 um from its clock net's driver; the longer clock wires
all end at the tree's own buffers. The ECO's rule (``flow/common/eco.tcl``) moves such a pin to a
BUFx8 halfway along, on the clock net. That sign-off was stopped once the clock check had failed,
with its other checks unfinished.

Stopping the first start of round 6 (at ``c64dbbc``, which had listed the rule's file in
``katabatic.mk``, an input of the global-route stage) made the stage route again from global
route; it was stopped in the router's sixth iteration. Its start had removed the stage's stamp,
its log and its metrics file. The database (``5_1_grt.odb``) and the guides were untouched; the
stamp was written again from the same inputs (its digest gives the route stage's stamp
exactly), the log restored from the make output that holds it, and the metrics file from the six
figures that the make output printed.

Final report
------------

On round 6's database with fill (the final report's own extraction): setup +10.78 ps, TNS 0,
hold +1.02 ps; 22,014 instances, 49,005.3 um2, 53.8% utilization. Round 5's read +10.76 ps and
+1.04 ps.

Sign-off and own checks after round 6
-------------------------------------

``signoff run signoff/katabatic.toml --record -j 12`` with the lanes of ``make signoff-steps``
beside it (the tile's sign-off had run before): SIGNOFF OPEN, 28 checks passed, open only on
levels. Setup +10.9 ps at SS, hold +6.5 ps at FF, clock pin slew 22.5 ps at TT (0 of 547 pins
over 60 ps), port registers within 15.8 ps of the mean at SS (limit 44.4 ps), IR 1.33% on VDD
and 1.23% on VSS, 93.54 mW, 546,710 um of wire, DRC on 192 of the die's 960 windows and LVS by
trace pass; the top's sign-off took 16 minutes, 14 of them in DRC.

.. code-block:: text

   check-reset-x           pass
   check-scan-shift-top    pass, 35 chains, no error
   check-scan-shift-tile   pass
   check-targets           pass: channels 10.26 um widest, SLVT 12.2% (tile), 11.8% (top's own
                           cells), 12.2% (flat), utilization 57.7%
   instance-ir             pass: worst VSS at u_tile[4] (west 5), 1.341%
   flat-timing             fails: func setup -3.0 ps at SS, TNS -5.1 ps, from rt_ready[4] into
                           three of u_tile[4]'s rate-queue clock gates (-3.0, -1.2, -0.9 ps);
                           func hold +7.5 ps at FF; shift passes (setup +158.3 ps at SS, hold
                           +7.5 ps at FF)
   port-agreement          fails: setup differs by up to 14.9 ps (func, SS), 20.8 ps (func, FF),
                           7.7 ps (shift, SS) and 19.4 ps (shift, FF), bound 10 ps; at func SS
                           4,210 of 4,284 ports differ by more than 10 ps, nearly all by the
                           same amount

The flat path from ``rt_ready[4]`` runs from the port buffer ``input3047`` (BUFx4f, SLVT)
through two BUFx16f of the regular threshold voltage, ``wire5273`` (71.4 ps with the long wire
into it) and ``wire7415`` (39.4 ps), into the tile. The hierarchical reading had +11.3 ps there,
the top's worst setup endpoint; the ECO's port and wire rules take inputs under 50 ps, but found
the port buffer and the port net short enough. Hold on that input at FF: +40.3 ps
(hierarchical), +59.3 ps (flat).

Round 7: rt_ready[4]'s wire buffers
-----------------------------------

``flow/katabatic/eco_rt_ready4.tcl`` (``a9d11e6``) swaps ``wire5273`` and ``wire7415`` for the
BUFx16f of the SLVT library, which has the same footprint and pins: ``make final-top
NUM_CORES=8 KATABATIC_THREADS=12 KATABATIC_ECO_FIRST=7 KATABATIC_ECO_EDITS=...eco_rt_ready4.tcl``.
Every net kept its wire and the detailed router did not run. On the round's own extraction setup
went from +10.9 ps to +27.7 ps and hold stayed at +8.0 ps; no pin over its limits. The final
report: setup +27.59 ps, hold +1.02 ps. The file names run 31's cells and checks them before it
swaps, so it serves only this database.

Sign-off and own checks after round 7
-------------------------------------

The same lanes at ``a9d11e6``, on round 7's final database: SIGNOFF OPEN, 28 checks passed, open
only on levels (the tile's report, OPEN on its sdc ``tool:`` row). Setup +27.7 ps at SS (TNS 0),
hold +6.5 ps at FF, in both modes; no pin over its slew or capacitance limit; clock pin slew
22.5 ps at TT, port registers within 15.8 ps of the mean (core clock, SS); IR 1.33% (VDD,
9.32 mV) and 1.23% (VSS); 93.54 mW on the workload; 546,710 um of wire; DRC (192 of 960 windows)
and LVS by trace pass; coverage 314 of 314 lines and 110 of 110 branches, mutants 30 of 30 and 20
of 20. The 22 figures that it records are in ``runs/signoff.csv``.

.. code-block:: text

   check-reset-x           pass
   check-scan-shift-top    pass, 35 chains, no error
   check-scan-shift-tile   pass
   check-targets           pass (channels, bumps, SLVT share, utilization), as after round 6
   instance-ir             pass: worst VSS at u_tile[4] (west 5), 1.341%
   flat-timing             pass: func setup +15.6 ps at SS, hold +7.5 ps at FF; shift setup
                           +158.3 ps at SS, hold +7.5 ps at FF
   port-agreement          fails, as after round 6: up to 14.9 ps (func, SS), 20.8 ps (func, FF),
                           7.7 ps (shift, SS), 19.4 ps (shift, FF); bound 10 ps

Port agreement's references: flat, a tile register (``u_tile[4]/stage2_pred[22]`` at 608.5 ps
at SS, ``u_tile[3]/stage2_pred[39]`` at 364.2 ps at FF); hierarchical, a hub register
(``u_reg_sync.snapshot_stale[5]`` at 597.9 ps, ``u_reg_sync.copy_init[13]`` at 347.9 ps). They lie
10.6 ps apart at SS and 16.3 ps at FF in func, 0.7 and 14.7 ps in shift, which is most of each
mode's difference. The clock stage's estimate had the tile registers 23.5 ps ahead of the hub's
mean at SS and 3.0 ps at FF (``KATABATIC_HUB_CALIB_PS`` = 23.5); the calibration needs measuring
again on this run, and the top building again from its clock stage, to bring port agreement
within its bound.

What is open
------------

- Port agreement, above.
- The tile's sdc ``tool:`` row, and with it the top's levels check.
- No hand-off views of this run have been written; release 1.0's are of top run 25.
