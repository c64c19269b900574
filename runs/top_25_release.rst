Top run 25: the release run of 1.0
==================================

Top run 25 rebuilt both levels from a fresh clone with an empty ``build/``, by
``make signoff NUM_CORES=8 KATABATIC_THREADS=8 SIGNOFF_CORES=8`` (the README's release
procedure), with the clock stage's calibration on (``KATABATIC_HUB_CALIB_PS = 23.5``) and the
ECO's rule from top run 24 (``runs/top_24_release.rst``) that leaves a pin on a net that the
wire rule changes to the next round.

How the run was made
--------------------

The clone was made at ``bb3f809`` and started at 09:34 UTC. It was stopped two minutes later,
in the tile's floorplan, to take ``c1be380``, whose ``make signoff`` runs the sign-off runs and
the checks side by side; the tile's synthesis was kept by its stamp. The second start, at 09:36,
ran the tile and the top through detailed routing and began the ECO's first round.

The views that the top read were written from the tile's final database by the top's own views
stage, the branch that the flow then took when the tile had no hand-off views at the start of
``make``. ``a416cb1`` later made the choice an explicit setting (``KATABATIC_TILE_VIEWS``, the
hand-off views by default), since a second ``make`` took the other branch and ran the top from
its floorplan again; the run was resumed with ``KATABATIC_TILE_VIEWS=database``, which keeps that
stage's stamp. The views are the same files as the ones that runs 17 to 24 read (``cmp``).

The ECO's first round was stopped in its incremental global route at 11:33, 18 minutes in, and
the checkout moved to ``07c5c03``, whose incremental global route runs 5 rip-up passes and leaves
what overflow stays to the detailed router (below). Every stage before the ECO was kept by its
stamp, and the ECO ran again from its first round on the router's database.

The rebuild repeats the earlier runs exactly up to detailed routing:

.. code-block:: text

   tile 6_final.odb         SHA-1 1ec5774f, the same as tile run 8's
   top 3_place.odb          SHA-1 f7efb1cb, the same as top run 17's
   top 4_cts.odb            SHA-1 b93c8f62, the same as top run 24's
   clock stage              slow: tile registers 25.6 ps ahead of the hub's mean after the
                            tree's repair, fast: 2.0 ps (estimate)
   global route             0 overflow, 17.1% usage; setup -44.1 ps, hold +15.0 ps (estimate)
   detailed route           0 markers, 2,016 s at 8 threads; 545,436 um and 169,726 vias, as
                            run 24's

The incremental global route
----------------------------

Run 24's first ECO round spent 30 minutes in its incremental global route, single-threaded.
With the rule of ``f4f9ef6`` the round makes the same edits less one buffer (810 limit buffers
against 811, the same 3 port buffers, 1 wire buffer and 261 hold buffers; 2,142 nets to route),
and on a copy of run 24's routed database that route had not ended after 111 minutes, in the
router's maze stage (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``,
``perf``). Its default is 50 rip-up passes and no congestion allowed at the end. A second copy
with 5 passes and the congestion allowed took 15 minutes and left 15 overflowing gcell edges
(2 horizontal and 3 vertical at most on one layer):

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              683516         33037            4.83%             0 /  1 /  2
   M4              509383         29676            5.83%             1 /  0 /  2
   M5              515816         15526            3.01%             0 /  1 /  1
   M6             1255346         52402            4.17%             1 /  0 /  7
   M7             1118101         36714            3.28%             0 /  1 /  3
   Total          4643103        217027            4.67%             2 /  3 / 15

Run 25's first round, at ``07c5c03``, gave the same report after 17 minutes.

The ECO's rounds
----------------

.. code-block:: text

   round 1   before: setup +2.1 ps, hold -6.5 ps (own extraction)
             3 port buffers added, 2 resized; 1 wire buffer (rt_ready[6]'s far load);
             810 limit buffers (780 pins over capacitance, 31 over slew; u_tile[6]/rt_ready
             left to the wire edit on its net); 261 hold buffers
             1,075 cells added; 2,151 nets unwired, 3,046 routed again; 0 markers
             1,156 s of edits and incremental global route (5 passes, 15 overflowing edges
             left), 2,190 s of detailed route at 8 threads
             after: setup +0.6 ps, hold +7.2 ps; 7 pins over capacitance, none over slew
   round 2   pt_valid[5] and pt_valid[0]'s port nets routed again on M6/M7 guides; 8 delay cells
             made smaller; 7 limit buffers, 6 hold buffers; 44 nets unwired, 216 routed again;
             0 markers; 97 s of edits and global route, 1,864 s of detailed route
             after: setup +0.3 ps, hold +8.1 ps; no pin over its limits
   round 3   tile outputs held to 90% of their limits: 45 limit buffers; 90 nets unwired,
             217 routed again; 0 markers; 99 s of edits and global route, 1,909 s of detailed route
             after: setup +0.3 ps, hold +7.9 ps; 2 pins over capacitance, so round 4 runs
   round 4   2 limit buffers, 3 hold buffers; 10 nets unwired, 77 routed again; 0 markers;
             92 s of edits and global route, 1,757 s of detailed route
             after: setup +0.3 ps, hold +8.1 ps; 1 pin over capacitance, so round 5 runs
   round 5   1 limit buffer; 2 nets unwired, 44 routed again; 0 markers; 93 s of edits and
             global route, 1,752 s of detailed route
             after: setup +0.3 ps, hold +8.1 ps; no pin over its limits, so the rounds end
   final     the flow's report with extracted parasitics: setup +3.1 ps (TNS 0), hold +2.2 ps;
             20,721 cells, 48,914.8 um2 at the top (53.7%)

Each round's detailed route took 29 to 37 minutes at 8 threads, most of it in the router's first
two passes over the whole die, and left no marker. Round 1's incremental global route took 17
minutes with 5 passes.

Sign-off, first start
---------------------

``make signoff``'s steps started at 14:46 with both sign-off runs side by side (``c1be380``). The
tile's gave SIGNOFF OPEN (25 passed, open: sdc), as before. The top's started while the tile's
folder was emptied at its own start, and read no tile report:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail rate_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL katabatic (not signed off): 28 passed; failed: levels
   figures: ... power_mw=7.518 ... setup_slack_ns=0.000271 hold_slack_ns=0.004422 ...

Its power counts each tile with the power of the tile's own run, so without that report it read
the top's cells alone (7.5 mW against 92.6 mW in run 24). The run and its record are void;
``5a3354f`` puts the top's run after the tile's in one lane, and the steps were started again at
15:13 on the same databases (every stage kept by its stamp). The database checks of the first
start passed: reset X, scan shift through all 35 chains of the top and every chain of the tile,
channels (10.26 um widest), bumps, SLVT share and tile utilization (57.7%).

Flat timing of the first start, func at SS, read on that run's extraction (the same layout):

.. code-block:: text

   flat reference core_clk: u_tile[7]/u_cost_terms...held[3]$_DFF_P_/CLK at 555.9 ps
   flat func SS: setup WNS -0.0176 TNS -0.0796, hold WNS 0.0019 TNS 0.0000 ns: FAIL
   rt_ready[6]  u_tile[6]/u_rate_queue.g_entry[5].u_gate.u_icg  -17.6 ps
   rt_ready[6]  u_tile[6]/u_rate_queue.g_entry[2].u_gate.u_icg  -15.4 ps
   ... 7 endpoints in all, every one a clock gate of u_tile[6]'s rate queue fed by rt_ready[6]

The path runs from the port through the ECO's port buffer and two wire buffers into the tile's
input buffer and three gates to the clock gate's enable, which is checked against the gate's own
clock, about 190 ps ahead of the registers' (368.7 ps against the reference's 555.9 ps). The
hierarchical reading of the same input, through the tile's view, held it at +0.3 ps; the
difference of about 18 ps is of the kind that ``make port-agreement`` bounds (the tile's views
read inputs optimistic by up to 28 ps at SS on the calibrated trial).

Sign-off and the project's checks
---------------------------------

The steps started again at 15:13 at ``5a3354f``, on the same databases: ``make signoff`` kept every
stage by its stamp. ``make signoff`` exits 2, on flat timing and port agreement.

.. code-block:: text

   rate_tile   SIGNOFF OPEN rate_tile (not signed off): 25 passed; open: sdc; not applicable:
               lock, frozen, macros, antenna, rebuilt, levels, faults, record
   katabatic   SIGNOFF OPEN katabatic (not signed off): 28 passed; open: levels; not applicable:
               lock, frozen, antenna, rebuilt, record
               levels: build/signoff/rate_tile/report.json says OPEN [open: listed at the
               block's level]
               setup/func/SS +0.271 ps, rt_ready[6] to u_tile[6]/rt_ready
               output_setup/func/SS +25.6 ps; hold/func/FF +6.7 ps, hold/shift/FF +4.4 ps
               port registers within 37.1 ps of the mean (SS, core_clk; limit 44.4)
               clock pin slew 21.9 ps at TT (limit 60); no pin over its slew limit
               IR 1.33% on VDD, 1.23% on VSS (limit 2%); DRC (1,443 s) and LVS pass
               power 92.553 mW on the workload

   check-reset-x             pass
   check-scan-shift-top      pass: 35 chains, 27,939 flops, no error
   check-scan-shift-tile     pass
   check-targets             pass: channels 10.26 um widest (limit 12), SLVT 12.2% tile, 13.0%
                             top's own cells, 12.3% flat (limit 25%), tile utilization 57.7%
   instance-ir               pass: 1.349% worst (VSS, u_tile[4] in west 5; limit 3%)
   flat-timing               FAIL
     func SS    setup -17.6 ps (TNS -79.6 ps): rt_ready[6] into u_tile[6]'s rate-queue clock gates
     func FF    hold -6.0 ps (TNS -28.1 ps): pt_valid[7] into u_tile[7]/u_link_in.valid, then
                pt_offset[1106], pt_offset[1107] and pt_header bits into u_tile[4]'s link registers
     shift SS   hold -0.6 ps: pt_valid[7] into u_tile[7]/u_link_in.valid
     shift FF   hold -8.2 ps (TNS -82.2 ps): the same link inputs
     setup at FF and in shift passes (func FF +205.2 ps, shift SS +217.5 ps)
   port-agreement            FAIL (setup bound 10 ps)
                 references (core_clk or scan_clk)    setup, largest difference
     func SS     flat 555.9 ps, hierarchical 551.7    pt_offset[593]   -22.8 ps (1,414 ports over)
     func FF     flat 327.8 ps, hierarchical 327.5    pt_offset[1299]  -12.5 ps (17 ports over)
     shift SS    flat 574.9 ps, hierarchical 570.6    pt_offset[593]   -22.5 ps (1,505 ports over)
     shift FF    flat 338.1 ps, hierarchical 336.1    pt_offset[1299]  -14.9 ps (52 ports over)

The calibrated clock stage brings the two readings' references within 4.3 ps (run 23: 44.5 ps),
and with the views' arcs read as written the tile outputs agree. What stays is the inputs: the
tile views read an input's path to its first register or clock gate up to 22.8 ps shorter at SS
than the tile's own cells do, and flat timing misses setup on one of them, ``rt_ready[6]``, which
sign-off reads at +0.3 ps. The flat hold misses are link inputs at FF, which sign-off reads as
met through the views (its worst hold is +4.4 ps). Both classes are read by flat timing only, and the ECO
repairs on the hierarchical reading, so neither was repaired.

Hand-off
--------

``make handoff HANDOFF_FLOW= HANDOFF_RUN="top run 25" KATABATIC_TILE_VIEWS=database`` in the clone,
beside the release runs: 41 views of the two levels, every read-back passes (LEF and Liberty in
OpenROAD, GDS in KLayout against the LEF, and OpenSTA on the written netlist, SPEF and SDC within
0.01 ps of sign-off's worst setup and hold in both modes at SS, TT and FF). Power per rail from
the hand-off: the top 92.553 mW (132.22 mA) at peak and 5.835 mW (8.34 mA) idle; the tile
10.629 mW peak and 0.582 mW idle. The manifest names ``5a3354faec2f+modified``, the clone's
``runs/signoff.csv`` being the one file changed, by the recorded sign-off.

Compared with the README before this run
----------------------------------------

.. code-block:: text

                                 top run 23 (record before)   top run 25 (release run)
   sign-off, top                 OPEN, 29 passed               OPEN, 28 passed (open: levels)
   setup at SS (sign-off)        +11.9 ps                      +0.3 ps
   hold (sign-off)               +4.8 ps                       +4.4 ps
   power on the workload         93.69 mW                      92.55 mW
   wire length                   558,474 um                    546,526 um
   port registers                36.4 ps                       37.1 ps (limit 44.4)
   clock pin slew at TT          21.1 ps                       21.9 ps
   IR, top                       1.33% VDD, 1.24% VSS          1.33% VDD, 1.23% VSS
   per-instance IR               1.370%                        1.349%
   flat timing                   passes (+5.5 ps, +3.7 ps)     fails (-17.6 ps setup, -8.2 ps hold)
   port agreement (setup, SS)    64.4 ps apart                 22.8 ps apart

The one check that differs in status is lock: run 23's sign-off ran in the main checkout, where
the lock check passed, and run 25's in the clone, where it read n/a. Both are OPEN on levels
alone. The tile's figures are the same in both (tile run 8).

Release runs
------------

``signoff run --release`` at both levels in the clone, each with its own ``--out``, beside the
hand-off (``-j 3`` for the tile, ``-j 8`` for the top):

.. code-block:: text

   rate_tile   SIGNOFF FAIL rate_tile (not signed off): 26 passed; failed: sdc; not applicable:
               lock, frozen, macros, antenna, rebuilt, levels, faults
               PASS  record  20 of 20 items passed
   katabatic   SIGNOFF FAIL katabatic (not signed off): 29 passed; failed: levels; not applicable:
               lock, frozen, antenna, rebuilt
               FAIL  levels  fail rate_tile: build/signoff/rate_tile/report.json says OPEN
               PASS  record  22 of 22 items passed

Both fail on the tile's ``tool:`` row alone: at the tile directly, and at the top through levels.
Every figure matches the record that ``make signoff`` wrote. Release 1.0 is made from this run
with that row, flat timing and port agreement open (README, Release notes).
