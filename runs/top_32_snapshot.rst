Top run 32: the counter snapshot mended at power-up, laid out to sign-off
=========================================================================

Top run 32 carries the ``reg_sync`` change of ``983795b`` (the counter snapshot's clock gate also
opens while the core is in reset with its side of the handshake idle, so that ``COUNTS`` never
returns the snapshot's power-up contents) through the whole top flow: synthesis, placement, the
clock stage, global route, detailed route, the ECO's rounds, the final report and sign-off at both
levels. Its RTL carries the core reset's handshake of ``bd91fad`` too.

How the run was made
--------------------

A fresh clone of the repository under ``/var/cache/katabatic/run32`` at ``75fc75b`` (the RTL of
``983795b`` with the crossing's comment in the functional SDC), with tile run 8's build folder
copied from top run 31's clone; every tile stage reported its inputs unchanged. ``make final-top
NUM_CORES=8 KATABATIC_THREADS=12`` ran the top from synthesis through the ECO's first round. The
first round read ``rt_ready[0]`` at -74.1 ps and left it at -53.1 ps (below); the rounds were
stopped at the start of the second, the ECO's detour rule was added (``19fa279``), and ``make
final-top NUM_CORES=8 KATABATIC_THREADS=12 KATABATIC_ECO_FIRST=2`` at that commit ran the rounds
from the second on, the final report and the GDS. Every stage before the ECO reported its inputs
unchanged. The tile's sign-off ran beside the top's placement and routing (``signoff run
signoff/rate_tile.toml --record --out build/signoff/rate_tile -j 3``), and the top's sign-off and
the project's own checks after the final report, in the lanes of ``make signoff-steps`` without
the tile's lane.

Tile
----

Tile run 8 again, bit for bit. Its ``signoff run`` gives SIGNOFF OPEN: 25 checks passed, open only
on sdc (its ``tool:`` row, tried a fourteenth time, with the same two items: ``driver/func`` and
``driver/shift``). The 18 figures that it records in ``runs/signoff.csv`` are the same as before
(setup +1.4 ps at SS, hold +7.2 ps at FF, 10.629 mW).

Top to detailed route
---------------------

.. code-block:: text

   synthesis to    7 minutes; 18,472 instances after detailed placement, 53.3%; setup -335.9 ps
   placement       (estimate)
   clock stage     the flow's balance: 7 delay buffers ahead of the core clock gates, 15 on tile
                   clock pins, 24 at the register tree's root; hub core registers 614.7 to 642.5 ps
                   at SS (mean 625.5), tile registers 24.9 ps ahead of that mean (fast: 4.1 ps);
                   setup -108.0 ps, TNS -346.7 ps, hold +13.9 ps; 7 minutes
   global route    no overflow (311 s in the router); setup -80.9 ps (estimate), TNS -171.8 ps,
                   hold +0.0 ps, worst on rt_ready[0] into u_tile[0]; 20,149 instances, 53.6%;
                   13 minutes for the stage
   cuts            west links into the west column 3,564 wires on 3,425 free tracks (104%; M6
                   1,849), against 3,188 on run 31
   detailed route  4,915 markers after the first iteration, then 1,343, 1,134, 185, 50, 46, 31, 4
                   and 0 after the 9th; 26 minutes at 12 threads; 566,790 um of wire, 186,942 vias

The global route gave the west column's entry 376 wires more than run 31's (M2 to M4 185 more,
M6 98), with no overflow, and the router cleared it.

The ECO's rounds
----------------

.. code-block:: text

   round 1   before (own extraction): setup -74.1 ps on rt_ready[0], hold -20.6 ps, 434 hold
             endpoints within 8 ps; the clock-sink rule: u_stale_count.events_q[6]'s clock pin
             89.2 um from its trunk net's driver, a BUFx8 halfway; 1 port buffer resized and 4
             added; 1 wire buffer; 777 limit buffers; 725 hold buffers; 0 faults before the edits
             and none new; incremental global route 1,180 s; 2,732 nets unwired, 4,157 routed
             again of 18,640; markers 3,530, 1,688, 27, 3, 3, 0; 1,479 s of detailed route
             after: setup -53.1 ps, hold +1.4 ps; 9 pins over capacitance and 5 over slew
   round 2   at 19fa279: rt_ready[0]'s first net (input3044 to wire5275) and rt_ready[3]'s port
             net routed again on M6 and M7 guides; 1 port buffer resized and 1 added; 1 wire
             buffer; 14 limit buffers, 16 hold buffers; 76 nets unwired, 349 routed again;
             markers 317, 62, 5, 2, 2, 0; 1,449 s of detailed route
             after: setup +8.0 ps, TNS 0, hold +8.6 ps; 2 pins over capacitance
   round 3   tile outputs held to 90% of their limits: 39 limit buffers; 79 nets unwired, 200
             routed again; markers 320, 119, 11, 2, 2, 0; 1,313 s of detailed route
             after: setup +7.9 ps, hold +8.6 ps; 3 pins over capacitance, all u_tile[5]'s rate
             outputs ([49] at 20.19 fF, [47], [39]; limit 13.13 fF)
   round 4   5 limit buffers; 11 nets unwired, 94 routed again; markers 192, 53, 4, 4, 0;
             1,288 s
             after: setup +7.9 ps, hold +8.6 ps; 4 pins over capacitance, others of the same
             bus ([42], [46], [38], [37] at 14.2 to 15.4 fF)
   round 5   4 limit buffers; 9 nets unwired, 60 routed again; markers 128, 19, 2, 2, 0;
             1,208 s
             after: setup +7.8 ps, TNS 0, hold +8.6 ps; no pin over its limits, so the rounds
             end

Every round checked the connections before and after its edits: 0 faults before, none new. The
rounds took 47, 28, 25, 25 and 24 minutes at 12 threads; the first round's incremental global
route alone 20 minutes. In rounds 3 and 4 the buffers on u_tile[5]'s rate outputs moved the
nets beside them, and others of the bus went over their limit; a wider margin from round 5 on
was written and held back, since round 5 left no pin over.

``rt_ready[0]``'s port buffer ``input3044`` (114.6, 228.2 um) drove its wire buffer ``wire5275``
(84.1, 194.4 um), 64.6 um away, over 223 um of routed wire: up to y = 258 um on M7, west along M6
to x = 31 um, down M7 and back east on M4 and M2, across the west column's entry, 66.7 to 69.0 ps
of wire at SS with 216 ps of slew at its end. The wire rule had left it, since 161 of its 233 um
lay on M6 and M7. The rule now routes such a wire again on the L guides that it gives wires on the
lower layers when its routed length exceeds twice its pins' distance and 20 um more.

Final report
------------

On round 5's database with fill (the final report's own extraction): setup +3.14 ps, TNS 0,
hold +4.89 ps; 21,848 instances, 49,018.7 um2, 53.9% utilization.

Sign-off and own checks
-----------------------

``signoff run signoff/katabatic.toml --record -j 12`` at ``4325b89``, with the lanes of ``make
signoff-steps`` beside it (the tile's sign-off had run before): SIGNOFF OPEN, 28 checks passed,
open only on levels. Setup +7.8 ps at SS, hold +6.4 ps at FF (shift), clock pin slew 23.0 ps at
TT (0 of 547 pins over 60 ps), port registers within 27.3 ps of the mean at SS (limit 44.4 ps),
IR 1.33% on VDD and 1.24% on VSS, 94.09 mW, 569,100 um of wire, DRC on 192 of the die's 960
windows and LVS by trace pass. Gate-level simulation passes every bench run, the core_reset run
with its power-up case among them, on the synthesized and the final netlist from three random
starts and from all ones. Mutants 29 of 30 (survivor 9: ``~acknowledge_q`` stuck at 1 in the
snapshot gate's new term, README Known weaknesses) and 20 of 20; faults 5 of 5, the power-up
fault among them. The top's sign-off took 20 minutes, 17 of them in DRC.

.. code-block:: text

   check-reset-x           pass
   check-scan-shift-top    pass, 35 chains, 27,939 flops, no error
   check-scan-shift-tile   pass
   check-targets           pass: channels 10.26 um widest, SLVT 12.2% (tile), 11.5% (top's own
                           cells), 12.2% (flat), utilization 57.7%
   instance-ir             pass: worst VSS at u_tile[4] (west 5), 1.375%
   flat-timing             pass: func setup +2.9 ps at SS, hold +7.5 ps at FF; shift setup
                           +165.8 ps at SS, hold +7.5 ps at FF
   port-agreement          fails: setup differs by up to 10.9 ps (func, SS), 16.4 ps (func, FF),
                           5.7 ps (shift, SS) and 14.7 ps (shift, FF), bound 10 ps; references:
                           flat 3.5 ps after the hierarchical at func SS, 11.8 ps at func FF,
                           7.8 ps before at shift SS, 9.7 ps after at shift FF

Against top run 31
------------------

.. code-block:: text

                                 top run 31                    top run 32
   sign-off, top                 OPEN, 28 passed (levels)      OPEN, 28 passed (levels)
   setup at SS (sign-off)        +27.7 ps                      +7.8 ps
   hold (sign-off)               +6.5 ps                       +6.4 ps
   power on the workload         93.54 mW                      94.09 mW
   wire length                   546,710 um                    569,100 um
   synthesized cells             5,133                         5,204
   port registers                15.8 ps                       27.3 ps (limit 44.4)
   clock pin slew at TT          22.5 ps                       23.0 ps
   IR, top                       1.33% VDD, 1.23% VSS          1.33% VDD, 1.24% VSS
   per-instance IR               1.341%                        1.375%
   flat timing                   passes after round 7's edit   passes (+2.9 ps, +7.5 ps)
   port agreement (func, FF)     20.8 ps apart                 16.4 ps apart
   mutants                       30 of 30, 20 of 20            29 of 30, 20 of 20

Hand-off
--------

``make handoff HANDOFF_FLOW= HANDOFF_RUN="top run 32" HANDOFF_THREADS=8`` in the clone after the
sign-off lanes, 20 minutes: 41 views of the two levels, every read-back passes (LEF and Liberty in
OpenROAD, GDS in KLayout against the LEF, and OpenSTA on the written netlist, SPEF and SDC within
0.01 ps of sign-off's worst setup and hold in both modes at SS, TT and FF). Power per rail from
the hand-off: the top 94.088 mW (134.41 mA) at peak and 5.932 mW (8.47 mA) idle; the tile
10.629 mW peak and 0.582 mW idle. The manifest names ``4325b898804f+modified``, the clone's
``runs/signoff.csv`` being the one file changed, by the recorded sign-off.

Picture
-------

``make image-top IMAGES_OUT=...`` on the final database gives ``doc/images/katabatic_routed.png``.
