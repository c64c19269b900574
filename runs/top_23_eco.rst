Top run 23: long wires on the short inputs, and flat timing met
================================================================

Top run 22 (``top_22_eco.rst``) left flat timing short by 5.7 ps at SS in func mode, on two inputs
that cross the L into tile clock gates: ``pt_valid[5]`` into ``u_tile[5]`` and ``rt_ready[6]``
into ``u_tile[6]``. Both were held by single long wires. Run 23 is run 22's database after its
sixth round (``5_2_eco_6.odb``) with a seventh round of the ECO stage (``make eco-top``,
``flow/common/eco.tcl``), at 12 threads, with ``KATABATIC_ECO_FIRST=7`` and
``KATABATIC_ECO_ROUNDS=7``.

As with run 22, this is not a rebuild: a rebuild from an empty build folder runs rounds 1 to 3
with every rule of the stage as committed, the one below included.

The wires
---------

On sign-off's extraction of run 22 (``signoff run`` outputs, OpenSTA at SS with the tile's
Liberty view), each net of the worst setup path of each input with less than 50 ps of slack, with
its wire delay (the arrival at the load pin less that at the driver pin):

.. code-block:: text

   pt_valid[5]  +47.4 ps  eco_port_0/Y -> input3026/A    40.7 ps, 20.5 fF, 1 load;
                          120.6 um routed: 65.0 on M3, 37.0 on M4, 11.9 on M2, 6.7 on M6
                          slew 126.6 ps at input3026/A, which then takes 40.1 ps
   rt_ready[6]  +47.3 ps  input3049/Y -> load_slew5254/A 34.3 ps, 34.0 fF, 2 loads;
                          159.7 um routed, 147.9 on M6 and M7: the wire runs on past the tile's
                          repeater to wire5253, which feeds the hub's stale counter
   rt_ready[0]  +46.9 ps  wire5274/Y -> wire5273/A       22.1 ps, 24.4 fF, 1 load;
                          105.0 um routed, 100.2 on M6 and M7

``pt_valid[5]``'s net keeps the guides that the flow's global route gave the port net before the
ECO's port buffer took it over: M2 along the band above ``u_tile[7]``, M3 down the east channel,
M6 into ``input3026``. M3 has about three times M7's resistance per micron (the platform's
figures, 36 and 12.5 ohm/um).

First form of the rule: a buffer halfway along each wire (discarded)
--------------------------------------------------------------------

Each net over 20 ps of wire got a buffer: on a net with other loads, a buffer beside the path's
pin took them; on a single wire, a buffer at the point of the routed wire midway between the
pins, sized by half the net's load.

.. code-block:: text

   edits          eco_wire_08176 (BUFx4f) at (229.19, 186.05) on pt_valid[5]'s wire, in the east channel
                  eco_wire_18177 (BUFx4f) beside load_slew5254/A takes wire5253/A (rt_ready[6])
                  eco_wire_28178 (BUFx4f) at (56.21, 179.31) on rt_ready[0]'s wire, over u_tile[1];
                  legalized to (56.21, 194.13), in the band above the tile, on the wire's path
   route          6 nets unwired, 69 routed again of 18,599; 0 markers; 24 minutes at 12 threads
   own extraction setup +11.9 ps, hold +8.0 ps, no pin over its limits

Judged by ``signoff run --only slack,electrical,clocks --out build/signoff/katabatic_r23_quick
-j 4`` (not recorded) and ``make flat-timing`` on its outputs:

.. code-block:: text

   sign-off view     setup +11.9 ps, hold +4.8 ps
                     pt_valid[5] port to tile pin 149.6 -> 156.0 ps: eco_wire_08176 takes 31.4 ps,
                     the two halves 7.9 and 13.4 ps of wire, input3026 34.9 ps
                     rt_ready[6] +47.3 -> +72.1 ps
   flat func SS      setup -12.8 ps, TNS -68.8 ps, 7 endpoints (run 22: -5.7 ps, 4):
                     rt_ready[0] into u_tile[0]'s queue gates, -12.8 to -7.3 ps
                     pt_valid[5] into u_tile[5]'s link gate, -12.2 ps
   flat, the rest    func FF, shift SS and FF pass, as in run 22

On ``rt_ready[6]`` the buffer that takes the far load gained 24.8 ps. On the single wires a
buffer's own 31 to 35 ps at SS outweighed the wire it saved: a 22 to 41 ps wire loses about half
its delay when split. The full ``signoff run --record`` started on this database was stopped
during DRC, and nothing of it was recorded.

The rule as committed
---------------------

A single wire of the kind above is routed again on M6 and M7 instead of being split, when less
than half of its routed length lies on them. Its guides are an L: a stack at the driver's gcell
from M1 to M6, a run on M6 along the driver's row to the load's column, a run down M7, and a stack
at the load's gcell. The tiles block M1 to M5 only, so both runs may cross them. A net with other
loads still gets the buffer beside the path's pin. The round was run again from run 22's sixth
database:

.. code-block:: text

   rt_ready[6]    eco_wire_08176 (BUFx4f) beside load_slew5254/A takes wire5253/A
   pt_valid[5]    eco_port_0_out routed again on M6 and M7 guides
   rt_ready[0]    left as it is (100.2 of 105.0 um on M6 and M7)
   route          3 nets unwired, 63 routed again of 18,597; 0 markers; 24 minutes at 12 threads
   own extraction setup +11.9 ps, hold +8.0 ps, no pin over its limits

The router left the M6 run of the guides: ``eco_port_0_out`` came out 56.0 um on M7, 36.5 on M4,
9.5 on M5, 5.0 on M6 and 3.7 on M2 and M3 (run 22: 65.0 on M3, 37.0 on M4). The horizontal part
along the band above ``u_tile[7]`` went to M4.

Judged as the first form (``--out build/signoff/katabatic_r23b_quick -j 8``, not recorded):

.. code-block:: text

   sign-off view     setup +11.9 ps, hold +4.8 ps
   flat func SS      setup +5.5 ps, TNS 0 (rt_ready[4] into u_tile[4]'s queue gate); hold +18.5 ps
   flat func FF      setup +197.0 ps, hold +3.7 ps
   flat shift SS     setup +177.1 ps, hold +18.5 ps
   flat shift FF     setup +478.5 ps, hold +3.7 ps

Sign-off
--------

Full ``signoff run signoff/katabatic.toml --record --out build/signoff/katabatic_r23 -j 8`` on the
round's final database (the final stage took 4 minutes, sign-off 29, 25 of them in DRC):

.. code-block:: text

   PASS  slack        30 of 30 items passed
           output_setup/func/SS  +11.9 ps  u_tile[0]/rt_valid to rt_valid[0]
           setup/func/SS         +41.5 ps  (register to register, context unit)
           hold/func/FF           +6.6 ps  scan_in[23] to u_tile[5]/scan_in[3]
           hold/shift/FF          +4.8 ps  the same path
   PASS  electrical   13 of 13 items passed
           capacitance/func/SS   worst u_tile[0]/rt_mask[5] 11.79 fF (at most 13.13), 0 pins over
           slew/func/SS          worst input2232/A 319.8 ps (at most 320), 0 pins over
   PASS  clocks       port registers 36.4 ps from the mean at SS (at most 44.4), clock pin slew
                      21.1 ps at TT (at most 60)
   PASS  drc (258 rules, 192 of 960 windows, 1,515 s), lvs, routing, ir (1.33% VDD, 1.24% VSS),
         power (93.69 mW), structure, gatesim, mutants, bench, coverage, sdc, exceptions,
         constrained, equiv, crossings, corners, parasitics, grid, macros, placement, size, design,
         goals, faults, lock
   OPEN  levels       rate_tile: build/signoff/rate_tile/report.json says OPEN
   figures: setup_slack_ns=0.011901 hold_slack_ns=0.004823 power_mw=93.69 cell_area_um2=1739.1
            wire_length_um=5.5847e+05
   SIGNOFF OPEN katabatic (not signed off): 29 passed; open: levels

The figures are run 22's to within 0.1 ps; the one open item is still the tile's ``tool:`` row,
read by the top's levels check. The tile's sdc check was tried a seventh time (``signoff run
signoff/rate_tile.toml --only sdc --out build/signoff/rate_tile_sdc7``, tile run 8) after the
tool's closing notes were revised again, and gave the same two ``driver/*`` items.

The project's own checks on the same databases:

.. code-block:: text

   make flat-timing TOP_SIGNOFF=build/signoff/katabatic_r23
     flat func SS: setup WNS 0.0055 TNS 0.0000, hold WNS 0.0185 ns: PASS
     flat func FF: setup WNS 0.1970, hold WNS 0.0037 ns: PASS
     flat shift SS: setup WNS 0.1771, hold WNS 0.0185 ns: PASS
     flat shift FF: setup WNS 0.4785, hold WNS 0.0037 ns: PASS
     flat-timing: PASS
   make instance-ir             PASS, worst VSS u_tile[4] in west 5, 1.370%
   make check-targets           channels widest 10.26 um, SLVT 12.2% / 12.1% / 12.2%, utilization
                                57.7%, bumps: all pass
   make check-scan-shift-top    35 chains, 27,939 flops, 0 errors: SCAN_SHIFT_TOP PASS
   scripts/check_connections.tcl on 6_final.odb: 0 faults

Flat timing passes in both modes at SS and FF for the first time. Its worst setup path is now
``rt_ready[4]`` into ``u_tile[4]``'s rate queue gate (+5.5 ps), then ``cm_epoch[3]`` into the
context unit (+7.4 ps); its worst hold path, ``u_cost_bcast.cs_cost[17]`` into ``u_tile[0]``'s
epoch store at FF (+3.7 ps), 2.9 ps under sign-off's worst in func at FF (+6.6 ps, on another
path), which sees the tile as its view.

On sign-off's extraction (OpenSTA at SS with the tile's view, as above), the worst setup path of
each input moved as follows: ``pt_valid[5]`` +47.4 to +69.7 ps, ``rt_ready[6]`` +47.3 to
+72.1 ps; ``rt_ready[0]`` stays at +46.9 ps, ``rt_ready[4]`` reads +53.5 ps and ``cm_epoch[3]``
+52.1 ps.

The reference, measured again
-----------------------------

Flat timing and sign-off still differ on the port budgets by the reference of the mean clock
arrival (``top_22_eco.rst``), so the two do not agree within 10 ps on port-to-tile setup:
``rt_ready[4]`` reads +53.5 ps at sign-off and +5.5 ps in flat timing, 48 ps apart. The clock
stage's balance report (``flow/katabatic/balance.tcl``, ``report_balance``) was run on three
readings of the same tree, in sessions of their own:

.. code-block:: text

   reading (slow corner)                     hub mean   tile registers   offset
   placement estimate on 5_1_grt.odb          585.5 ps   593.7 ps          +8.2 ps
   extraction of 5_2_eco_6.odb (its SPEF)     562.0      591.3            +29.3
   (fast corner)                              338.4 / 328.3   351.4 / 352.0   +13.0 / +23.7

The estimate that the clock stage balances on reads the hub's register tree 23.5 ps slower than
its extraction at the slow corner and 10.1 ps at the fast one, while it reads the tile registers
within 2.4 ps. A reading on the global route's wires was tried as well and could not be made:
``read_guides`` loads a stored route for routing only (``GRT-0008 The read_guides command does not
allow parasitics estimation from the guides file``). The balance therefore has to be judged on the
extraction of a routed run, and a full top run is needed to fix it at the clock stage.

Hand-off
--------

``make handoff HANDOFF_FLOW= HANDOFF_RUN="top run 23 on tile run 8"
HANDOFF_TOP_SIGNOFF=build/signoff/katabatic_r23`` wrote the 41 views from run 23's final database
and its sign-off, with the manifest naming ``dd5d635``. Every read-back passes, and OpenSTA on the
written netlist, SPEF and SDC gives sign-off's slack at every mode and corner to 0.01 ps (top:
setup +11.90 ps at SS, hold +6.56 ps in func and +4.82 ps in shift at FF). Power per rail is run
22's: 93.69 mW at peak, 5.87 mW idle.

Trial: the hub's register tree balanced at the clock stage
----------------------------------------------------------

Since the estimate reads the hub's tree 23.5 ps slower than its extraction and the tile registers
nearly as extracted, the clock stage can aim the estimate that much later. A trial took run 17's
placed database (the one that runs 21 to 23 grew from) through the clock stage, global route and
detailed route in a build folder of its own (``build/katabatic_bal``, ``NUM_CORES=8``, the ORFS
targets ``do-4_1_cts do-4_cts``, ``do-5_1_grt`` with the flow's ``post_grt_repair.tcl``, and
``do-5_2_route``), with a copy of ``flow/katabatic/clock.tcl`` that ran the procedure now committed
as ``balance_hub_root`` (``flow/katabatic/balance.tcl``) at a calibration of 23.5 ps: after the
tiles' balance, BUFx2 cells go in ahead of the register tree's root
(``clkbuf_regs_0_core_clk``) until the estimate reads the hub's mean at least 18.5 ps (23.5 less a
5 ps tolerance) after the tile registers, at SS.

.. code-block:: text

   clock stage        tiles balanced: hub 588.2 ps, tile registers 590.5 ps (+2.3)
                      1 buffer: -9.0 ps; 2 buffers: -19.7 ps, stop; each moved the mean 11 ps
                      after repair: setup -30.9 ps, hold +6.7 ps (estimate; 4 hold buffers)
   global route       0 overflow; 103 hold buffers; setup -45.7 ps, TNS -164.7 ps, hold
                      +15.0 ps (the flow's estimate)
   detailed route     0 markers, 34 minutes at 8 threads, 18.8 GB peak; 546,561 um, 175,487 vias

Read on its own extraction (``extract_parasitics`` in a session of its own, then
``report_balance`` and the slacks in func mode), against run 21's routed database before its ECO
(``5_2_route_drt.odb`` and its first round's extraction), which had the same placement:

.. code-block:: text

                                  run 21, routed      trial, routed
   hub mean (SS)                  562.0 ps            584.0 ps
   tile registers (SS)            591.3 ps            583.1 ps
   tile registers less hub        +29.4 ps (SS)       -0.9 ps (SS)
                                  +23.7 ps (FF)       +6.9 ps (FF)
   setup, worst                   -25.5 ps, 1 path    +0.6 ps (rt_valid[1] output)
   hold, worst                    -18.1 ps            -36.6 ps (u_ctx_unit.phase_q[0])
   hold paths under 0 / -10 ps    22 / 0 at SS        40 / 17 at SS
                                  174 / 12 at FF      319 / 24 at FF

The routed hub now meets the tiles' registers within 1 ps at SS, where the flat reference and the
hierarchical one were 29 ps apart, and setup before any ECO is met. The cost is hold inside the
hub: the context unit's registers, on branches behind the root and beside it, miss by up to
36.6 ps, which the ECO's hold buffers would have to take.

The ECO stage's first round as committed (``eco_rounds.sh`` with first and last round 1, 8
threads) was then run on the trial's routed database, against run 21's first round on its own:

.. code-block:: text

                             run 21, round 1                  trial, round 1
   before (own extraction)   setup -23.4 ps, hold -16.7 ps    setup +2.9 ps, hold -34.7 ps
   edits                     803 limit buffers, 411 hold      807 limit buffers, 603 hold
                             buffers, none left short         buffers, 10 endpoints left short
                                                              (context unit, up to -18.7 ps,
                                                              held by setup); 2 port buffers,
                                                              4 resized, 2 wire buffers
   route                     32 minutes, 0 markers            36 minutes (incremental global
                                                              route 33), 0 markers
   after (own extraction)    setup +14.1 ps, hold +5.3 ps     setup -18.8 ps, hold -18.6 ps;
                                                              7 pins over their capacitance
                                                              limit, 8 over their slew limit

One round leaves the trial behind run 21: hold inside the context unit is held by setup on the
same paths, and the round's edits cost setup. The trial stops here, and is no result of the flow.
The step is committed off (``KATABATIC_HUB_CALIB_PS`` empty in ``flow/katabatic/backend.mk``).
A full top run with it set needs the context unit's hold fixed at the clock stage, where both
branches can still move, rather than by the ECO's buffers.

Second trial: the tiles aimed ahead of the hub instead
-----------------------------------------------------

The first trial moved the hub's tree and so moved the context unit's registers against their
neighbours. The same calibration can be taken on the other side: ``balance_tiles`` aims each
tile's clock pin at the hub's estimated mean less the view's insertion delay and less the
calibration, so that the tiles take fewer delay buffers and the hub's tree stays as the builder
left it. ``balance_hub_root`` is dropped, and ``KATABATIC_HUB_CALIB_PS`` now feeds
``balance_tiles`` (``flow/katabatic/clock.tcl``). The trial took the same placed database as the
first (run 17's ``3_place.odb``, SHA-1 ``f7efb1cb``) through the committed clock stage at 23.5 ps,
the flow's global route with ``post_grt_repair.tcl`` and detailed route, in a build folder of its
own (``build/katabatic_tcal``, ``NUM_CORES=6``).

.. code-block:: text

   clock stage        before the tiles' balance: hub 588.1 ps, tile registers 555.5 ps (-32.6)
                      7 delay buffers on tile clock pins (run 21 and the first trial: 20)
                      after: hub 588.2, tile registers 562.6 ps (-25.6; aim -23.5)
                      after repair: setup -18.4 ps, TNS -57.2 ps, hold +1.9 ps (estimate)
   global route       0 overflow (17.1% usage); 12 hold buffers; setup -44.1 ps, hold +15.0 ps
                      (the flow's estimate; first trial -45.4 and +14.5 ps)
   detailed route     0 markers, 2,371 s at 6 threads, 18.0 GB peak; 545,436 um, 169,726 vias

Read on its own extraction, as the first trial was:

.. code-block:: text

                                  run 21, routed      first trial         second trial
   hub mean (SS)                  562.0 ps            584.0 ps            561.4 ps
   tile registers (SS)            591.3 ps            583.1 ps            549.8 ps
   tile registers less hub        +29.4 ps (SS)       -0.9 ps (SS)        -11.6 ps (SS)
                                  +23.7 ps (FF)       +6.9 ps (FF)        +2.5 ps (FF)
   setup, worst                   -25.5 ps            +0.6 ps             +4.3 ps
                                                                          (u_tile[6]/rt_ready)
   hold, worst                    -18.1 ps            -36.6 ps            -8.0 ps (u_ctx_unit
                                                                          .g_context[2].bins_q[1])
   hold paths under 0 / -10 ps    22 / 0 at SS        40 / 17 at SS       0 / 0 at SS
                                  174 / 12 at FF      319 / 24 at FF      30 / 0 at FF

The hub's mean is where run 21's was (561.4 against 562.0 ps), so its tree is unchanged, and the
hold misses inside the context unit are the smallest of the three. The tile registers now come
11.6 ps ahead of the hub at SS: the extraction reads the tile clock pins 11 to 15 ps earlier than
the estimate with fewer delay buffers on them, where with run 21's twenty it read them within
2.4 ps. The step is taken into the flow at 23.5 ps, the value tried; the full top run from it is
top run 24 (``runs/top_24_release.rst``).

Port agreement on run 23
------------------------

``make port-agreement`` (``scripts/port_agreement.py``) reads each top port's worst setup and hold
slack twice, in flat timing and with the tiles as their Liberty views as sign-off reads them, and
compares the two. On run 23's recorded sign-off outputs (``TOP_SIGNOFF=build/signoff/katabatic_r23``,
``OWN_THREADS=2``) the hierarchical reading gave sign-off's own worst slacks (func setup +11.9 ps at
SS), and the check failed in every mode and corner:

.. code-block:: text

   mode/corner   ports over 10 ps     largest setup difference        largest hold difference
                 (setup / hold)       (flat less hierarchical)
   func SS       4,210 / 3,899        rt_index[47]  +64.4 ps          rt_valid[6]   -108.9 ps
   func FF       3,837 / 3,572        rt_index[55]  +33.4 ps          rt_valid[1]    -55.6 ps
   shift SS      4,352 / 3,973        scan_out[19]  +64.2 ps          rt_valid[3]   -109.5 ps
   shift FF      3,985 / 3,659        scan_out[19]  +34.9 ps          rt_valid[3]    -57.0 ps

``rt_ready[4]`` reads +5.5 ps flat and +53.5 ps hierarchical at SS, the 48 ps of the record above.
Nearly every port's budget moves with the reference, which the flat netlist takes 44.5 ps later.

The two readings on the second trial
------------------------------------

``make port-agreement``'s comparison was run on the second trial's routed database before any ECO
(``build/katabatic_tcal``), with its own extraction standing for sign-off's parasitics (one SPEF for
both corners, the netlist written from the database without its tap cells) and the tile's sign-off
outputs of tile run 8, in func mode:

.. code-block:: text

                 ports over 10 ps     largest setup difference        largest hold difference
                 (setup / hold)       (flat less hierarchical)
   run 23, SS    4,210 / 3,899        rt_index[47]      +64.4 ps      rt_valid[6]   -108.9 ps
   trial, SS     1,437 / 3,078        pt_offset[1290]   -28.4 ps      rt_valid[2]    -75.7 ps
   run 23, FF    3,837 / 3,572        rt_index[55]      +33.4 ps      rt_valid[1]    -55.6 ps
   trial, FF       434 / 2,399        rt_rate[495]      -18.6 ps      rt_valid[2]    -38.3 ps

Flat timing of the trial read setup -20.5 ps at SS (``rt_ready[6]`` into ``u_tile[6]``'s rate
queue gates) where the hierarchical reading gave +2.1 ps: the flat reference still lies about
25 ps later at SS. The clock stage's balance measures the tile registers as the tile pin's arrival
plus the view's mean insertion delay, and the flat mean over the tiles' own registers, with the
late derate on their clock tree, lies later than that.

The hold differences do not come from the reference. The tile's Liberty view has one arc from
``clk`` to each clocked output, and OpenSTA's ``write_timing_model`` builds it from the late path
(its clocked output arcs are made for ``MinMax::max``), which the top then uses for hold as well:
on run 23 at SS the view gives 458.8 ps from ``u_tile[6]``'s clock pin to ``rt_valid`` with the
top's early derate, and flat timing 387.6 ps. For inputs the view's hold check is the largest
hold margin, so there the hierarchical reading is the harder one (``rt_ready[4]``: +89.7 ps
against +114.4 ps flat).
