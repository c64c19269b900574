Top runs 12 and 13: the links across east 2, and slew repaired after the hold buffers
=====================================================================================

Top run 10 (``top_09_strip.rst``) routed with no marker, and its sign-off missed setup by
36.2 ps and slew on 180 pins at SS, mostly on the port nets of the notch links. Run 11 pulled
every notch port buffer to within 50 um of its port and did not converge in global routing.
Runs 12 and 13 are built on tile run 8's hand-off views, like runs 8 to 11, with
``KATABATIC_THREADS=8``.

Run 12 (``c66f631``)
--------------------

Two changes from run 10:

- ``flow/katabatic/link_buffers.tcl``: only the port buffers of the links that cross east 2
  move, to the top eight rows of the channel right under east 2, 62 to 70 um from their ports,
  as in run 11 (1,040 of 4,184 buffered notch ports, 44.7 um on average). The other notch port
  buffers stay where global placement puts them.
- ``flow/katabatic/notch.tcl``: the band of one M3 and one M5 pitch along the notch's west edge
  (``notch_band.tcl``, 0.036 um and 0.048 um) is part of the floorplan.

Stage by stage:

.. code-block:: text

   after the tree           setup  -9.05 ps (SS), hold +11.22 ps (FF), estimate
   global route             172, 30 and 2 congested gcells at iterations 5, 10 and 15, 0 overflow
                            after 16; setup -19.4 ps, hold +15.0 ps; 17.21% of resources used
   detailed route           markers after each pass: 4,472, 858, 594, 135, 49, 1, 0;
                            1 h 07 min at 8 threads, 18.9 GB; 551,273 um, 183,218 vias
   final report             setup -20.8 ps, hold -13.4 ps; 20,459 top-level instances,
                            utilization 53.5%

The 20 congested gcells that remained longest lay at x = 100 to 120 um, y = 200 to 210 um, where
the channel between west 2 and west 3 meets the vertical channel at the notch's south-west
corner. Run 11's crowding along the notch's west edge (229 gcells at y = 330 to 370 um) did not
appear, which places its cause on the pulled west buffers and not on the links across east 2.

Sign-off of run 12
~~~~~~~~~~~~~~~~~~

``signoff run signoff/katabatic.toml --out build/signoff/katabatic -j 6``:

.. code-block:: text

   SIGNOFF FAIL katabatic (not signed off): 26 passed; failed: clocks, record;
   open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt
   OPEN  slack        25 of 30   hold at SS, TT and FF (func), TT and FF (shift)
   FAIL  clocks       13 of 14   only the stale pending row katabatic:clocks
   OPEN  electrical    7 of 13   slew at SS, TT and FF in both modes
   OPEN  levels        0 of 1    the tile's tool: row (sdc driver)
   FAIL  record       21 of 22   setup slack +8.1 ps against run 10's recorded -36.2 ps
   PASS  drc (3,262 s), lvs, routing (0 of 17,334 nets open), ir (VDD 1.33%, VSS 1.23%),
         power (91.43 mW at TT on the workload), crossings, constrained, faults and the rest

The record was renewed from this database with ``signoff run --only slack --record`` (setup
+8.1 ps, hold -11.0 ps) into ``runs/signoff.csv``.

Against run 10:

- Setup passes at every corner in both modes (run 10: -36.2 ps at SS on ``pt_valid[5]`` into
  east 0, output setup -15.1 ps). The links across east 2 now have their buffers within 70 um
  of their ports.
- Clocks pass: the port registers lie within the 44.4 ps of the core clock's mean, and no clock
  pin breaks the slew limit (run 10: 52.1 ps, and 84.2 ps on one pin). The check failed only on
  the stale pending row ``katabatic:clocks``, which is removed.
- Hold misses moved inside the hub: -11.0 ps at FF (23 endpoints), -7.3 ps at SS, -8.8 ps at TT,
  all from ``u_reg_sync``'s copy registers into ``u_ctx_unit``'s latched fields; shift -7.8 ps at
  FF (``cm_first`` into ``u_ctx_unit``, 16 endpoints).
- Slew at SS is worse: 271 pins over 0.32 ns or a tile pin's 80 ps (run 10: 180), worst 0.505 ns
  at ``input726/A``: 166 tile input pins, 53 port buffer inputs, 49 hold cell pins and 4 output
  buffers; 26 pins at TT and 15 at FF.

The project's own checks on run 12's database (a copy of it, so that run 13 could go on):

.. code-block:: text

   make check-targets          channels 10.26 um, SLVT 12.2% (tile), 13.7% (top's own cells),
                               12.3% (flat), utilization 57.7%, bumps: all targets met
   make check-scan-shift-top   35 chains, 27,939 flops, 0 errors: SCAN_SHIFT_TOP PASS
   make instance-ir            worst VSS at u_tile[4] (west 5) 1.345% (limit 3.0%): PASS
   make flat-timing            func SS setup -9.3 ps (pt_header[728] and rt_ready[6] into
                               u_tile[6]), hold -7.3 ps; func FF hold -11.0 ps; shift FF hold
                               -5.3 ps; shift SS passes: FAIL

Why the hub's hold misses came through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path, ``u_reg_sync.copy_shift[11]`` to ``u_ctx_unit.g_context[2].latched_shift1_q[2]``
at FF, was timed on run 12's final database twice in one session (``openroad``, FF libraries and
the tile's fast view, the final SDC): once on the flow's placement estimate, with the clock
wires on M5's RC (``parasitics.tcl``), and once on sign-off's FF SPEF.

.. code-block:: text

                                   estimate    extracted
   launch clock pin (copy_clock)   339.6 ps    302.6 ps     through the core tree and its ICG
   capture clock pin (regs tree)   391.8 ps    380.6 ps
   data arrival                    414.0 ps    375.7 ps
   hold slack                      +16.6 ps    -11.0 ps

The estimate puts the launch branch 37 ps later than extraction and the capture branch only
11 ps later, so the flow's hold repair (15 ps margin at FF) saw these paths as met. The core
tree's long branch to the ICG has less wire delay on the routed layout than the M5 model gives. The
fix is either a clock wire model fitted to the routed tree or hold repair on extracted
parasitics; neither is in the flow yet.

The same session, with the clock wire model set to each layer in turn (``set_wire_rc -clock
-layer``, placement estimate), read this path's hold slack as:

.. code-block:: text

   clock wires on M5 (the flow's)   +16.6 ps   worst hold of the design +11.2 ps
   clock wires on M6                 +1.9 ps   worst +1.9 ps
   clock wires on M7                 -5.5 ps   worst -5.5 ps
   extracted (sign-off's FF SPEF)   -11.0 ps   worst -11.0 ps

M7 comes within 5.5 ps of extraction, inside the flow's 15 ps hold margin. The model is read by
every stage from the floorplan on (``parasitics.tcl``), so the change needs a run from the
floorplan; setup under it has not been read.

Slew at global route
~~~~~~~~~~~~~~~~~~~~

A probe of run 12's global-route database with the flow's estimate (``estimate_parasitics
-global_routing``, SS libraries) read 20 slew misses, the worst on a hold buffer's input
(``hold7728/A``, 0.45 ns) and on ``u_tile[1]/rt_ready`` (0.21 ns against 80 ps). The flow's
``repair_design`` at global route runs before its timing repair, and the hold buffers of that
repair come after it; no repair follows them. Sign-off read 271 misses on the extracted layout,
so the estimate also reads low.

Run 13 (``716b83a``)
--------------------

``flow/katabatic/post_grt_repair.tcl`` runs after the flow's repairs at global route
(``POST_GLOBAL_ROUTE_TCL``): ``repair_design -slew_margin 20 -cap_margin 10``, legalization off
the tiles, and the incremental global route. From run 12's tree (same database, the earlier
stages kept) it found 297 pins inside the margin, added 257 buffers on 241 nets and resized 64
cells, with no overflow after. The estimate then read 7 tile pins up to 10.8 ps over their 80 ps
limit and none over 0.32 ns; setup stayed at -19.4 ps and hold at +15.0 ps.

The stage's metrics (``5_1_grt.json``) are reported before the hook and so match run 12's. The
flow also writes ``route.guide`` before the hook, so run 13's guide file lacked the new nets; the
detailed router reads the database's guides and was not affected, and the hook now writes the
guides again (``efeae19``). The committed congestion map of run 13 was drawn with guides
written from its ``5_1_grt.odb`` in a session of their own.

.. code-block:: text

   detailed route           markers after each pass: 4,580, 877, 626, 215, 128, 53, 33, 32, 32,
                            14, 14, 3, 3, 0; 1 h 09 min at 8 threads, 19.1 GB;
                            549,929 um, 184,990 vias
   final report             setup -16.5 ps, hold -13.5 ps; 20,716 top-level instances,
                            utilization 53.5%

Sign-off of run 13
~~~~~~~~~~~~~~~~~~

``signoff run signoff/katabatic.toml --record --out build/signoff/katabatic_r13 -j 8``:

.. code-block:: text

   SIGNOFF OPEN katabatic (not signed off): 27 passed; open: slack, electrical, levels;
   not applicable: frozen, antenna, rebuilt, record (written: setup +12.6 ps, hold -11.1 ps,
   power 91.6 mW)
   PASS  clocks (13 of 13), drc (2,669 s), lvs, routing, ir (VDD 1.33%, VSS 1.23%), power,
         crossings, constrained, faults and the rest

Against run 12: slew at SS on 110 pins (271), worst 0.422 ns at ``input1633/A``: 102 tile input
pins over their 80 ps, 5 port buffer inputs and 4 hold cell pins; 17 pins at TT and 7 at FF
(worst ``u_tile[5]/pt_offset[31]``, 96.9 ps). Hold is as in run 12 (-11.1 ps at FF on 24
endpoints, the same paths), and setup passes at every corner.

The project's own checks on run 13:

.. code-block:: text

   make check-targets          channels 10.26 um, SLVT 12.2% (tile), 14.1% (top's own cells),
                               12.4% (flat), utilization 57.7%, bumps: all targets met
   make check-scan-shift-top   35 chains, 27,939 flops, 0 errors: SCAN_SHIFT_TOP PASS
   make instance-ir            worst VSS at u_tile[4] (west 5) 1.346% (limit 3.0%): PASS
   make flat-timing            func SS setup -1.0 ps (rt_ready[6] into u_tile[6]'s queue clock
                               gate, 2 endpoints), hold -7.2 ps; func FF hold -11.1 ps; shift FF
                               hold -5.4 ps; shift SS passes: FAIL

The pictures in ``doc/images`` (routed top, congestion at global route) are of run 13.

ECO trial on run 10
-------------------

The timing ECO of ``flow/common/eco.tcl`` (no edit file: ``repair_design``, one hold buffer per
endpoint short of 5 ps, Vt swaps for setup) was run on run 10's routed database in a build
folder of its own at 4 threads. Its extraction read setup -34.9 ps and hold -10.1 ps, within
1.3 ps of sign-off's. It found 173 slew misses and inserted 143 buffers on 172 nets, inserted 179
hold buffers and swapped one cell's Vt. The detailed router then took 44 minutes for its first
pass (3,606 markers) and was at 2,375 markers halfway through its second pass 45 minutes later,
with run 12's detailed route beside it on 8 threads, and was stopped. At that pace an ECO costs
the top as much as a full detailed route, so the repairs are placed before routing instead
(run 13), and the ECO stays out of the path to GDS (``KATABATIC_ECO = 0``).

Hand-off constraints
--------------------

The top's shift read-back at FF was 16.4 ps off sign-off on run 10 (``top_09_strip.rst``).
``scripts/handoff/views.sh`` now writes one SDC for each mode and corner (``a594de8``); on run
10's database the shift SDC written at FF reads back sign-off's setup and hold to 0.01 ps.
