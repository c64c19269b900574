Top run 24: the release candidate, rebuilt from an empty build folder
=====================================================================

Top run 24 is the first rebuild of both levels, from a fresh clone with an empty ``build/``, by
``make signoff NUM_CORES=8 KATABATIC_THREADS=8 SIGNOFF_CORES=8`` (the README's release procedure),
with the clock stage's calibration on (``KATABATIC_HUB_CALIB_PS = 23.5``). It was meant as the
release run of 1.0 and is not one: its ECO's first round put a setup miss on ``rt_ready[6]`` that
no later round takes (below).

How the run was made
--------------------

The clone was made at ``f66d4dd`` and started at 03:27 UTC. Before its clock stage the second
calibration trial (``runs/top_23_eco.rst``) had read better than anything before it, so the run
was stopped during global route, and the checkout moved to ``406abcf``, which takes the
calibration into the flow. A second start re-ran the top's floorplan: the tile views' stage takes
the tile's hand-off views once they exist, and its stamp lists other inputs on that branch than on
the first, where the views were written from the tile's database. The views themselves are the
same files (``cmp`` against the views that runs 17 to 23 used). That start was stopped in global
placement to take ``3a0be44``, whose ``make signoff`` records its sign-off runs, since
``signoff run --release`` compares with the record and cannot write one. The third start kept the
tile, the top's synthesis and floorplan by their stamps (the files that they read are the same in
all three commits) and ran the top from placement on at ``3a0be44``.

The rebuild repeats the earlier runs exactly up to detailed routing:

.. code-block:: text

   tile 6_final.odb         SHA-1 1ec5774f, the same as tile run 8's
   top 3_place.odb          SHA-1 f7efb1cb, the same as top run 17's (which runs 21 to 23 grew from)
   clock stage              as the second calibration trial: 7 delay buffers on tile clock pins,
                            after repair setup -18.4 ps, hold +1.9 ps (estimate)
   global route             0 overflow, 17.1% usage; setup -44.1 ps, hold +15.0 ps (estimate)
   detailed route           0 markers, 1,879 s at 8 threads; 545,436 um and 169,726 vias, as the
                            trial's at 6 threads

The tile's release run (``signoff run signoff/rate_tile.toml --release``, ``-j 3``) gave SIGNOFF
FAIL with 26 checks passed and the sdc check failed: its ``tool:`` row, which a release run counts
as a failure. Its figures match the record (record, 20 of 20).

The ECO's rounds
----------------

.. code-block:: text

   round 1   before: setup +2.1 ps, hold -6.5 ps (own extraction)
             3 port buffers added, 2 resized; 1 wire buffer (rt_ready[6]'s far load);
             811 limit buffers (780 pins over capacitance, 31 over slew); 261 hold buffers
             1,076 cells added; 2,152 nets unwired, 3,073 routed again; 0 markers
             1,903 s of edits and incremental global route (one thread), 2,041 s of detailed route
             after: setup -33.3 ps (u_tile[6]/rt_ready), hold +7.3 ps; 7 pins over capacitance, 1 over slew
   round 2   pt_valid[5] and pt_valid[0]'s port nets routed again on M6/M7 guides; 8 delay cells
             made smaller; 8 limit buffers, 3 hold buffers; 40 nets unwired, 208 routed again
             after: setup -33.5 ps, hold +8.1 ps; no pin over its limits
   round 3   tile outputs held to 90% of their limits: 46 limit buffers; 92 nets unwired,
             215 routed again; after: setup -33.6 ps, hold +7.9 ps; 2 pins over capacitance
   round 4   2 limit buffers, 1 hold buffer; 6 nets unwired, 54 routed again
             after: setup -33.5 ps, hold +8.0 ps; 1 pin over capacitance, so round 5 runs

   round 5   2 cells added; 4 nets unwired, 47 routed again
             after: setup -33.5 ps, hold +8.0 ps; no pin over its limits, so the rounds end
   final     the flow's report with extracted parasitics: setup -30.7 ps (TNS -30.7 ps), hold
             +1.9 ps; 20,720 cells, 48,914.9 um2 at the top (53.7%)

Each of rounds 2 to 5 took about 100 s of edits and global route and 28 to 30 minutes of detailed
route at 8 threads, with no router marker.

``make signoff``'s recorded sign-off runs (``signoff run --record``, ``-j 8``, in the clone):

.. code-block:: text

   rate_tile   SIGNOFF OPEN rate_tile (not signed off): 25 passed; open: sdc; not applicable:
               lock, frozen, macros, antenna, rebuilt, levels, faults, record
   katabatic   SIGNOFF FAIL katabatic (not signed off): 27 passed; failed: slack; open: levels;
               not applicable: lock, frozen, antenna, rebuilt, record
               fail setup/func/SS: -0.033527 ns (at least 0), rt_ready[6] to u_tile[6]/rt_ready;
               1 of 4728 endpoints miss, by 0.03353 ns in all
               hold +4.4 ps; electrical, clocks, DRC (1,399 s), LVS, IR and power pass; 92.55 mW

The clone's ``runs/signoff.csv`` from these runs is not taken into the repository, whose record
stays that of top run 23. The project's own checks that ``make signoff`` runs after them are not
recorded here.

The miss on ``rt_ready[6]`` is the round's own. Read on round 1's extraction:

.. code-block:: text

   rt_ready[6] (in)                    900.4   input external delay 311.0 after the clock's 586.7
   eco_port_2/Y      BUFx4f   31.3     931.7   the port rule's buffer (the port net read 12.2 fF)
   input3049/Y       BUFx12f  33.3     965.0
   wire6722/Y        BUFx16f  32.5     997.4
   wire6832/Y        BUFx16f  32.4    1029.9
   eco_limit_7876879/Y BUFx4f 52.1    1082.0   the limit rule's buffer at the tile pin
   u_tile[6]/rt_ready                 1082.3   required 1051.3: -31.1 ps

Before the round the tile pin read 94.4 ps of slew against its 80 ps limit, on the net from
``wire6832`` that ran on past the tile's pin to a hub register. The wire rule moved that far load to
a buffer of its own beside the pin (``eco_wire_0``), which shortens the net; in the same round, on
the reading from before any edit, the limit rule put ``eco_limit_7876879`` at the pin as well. The
later rounds have no rule that removes a buffer, and the input's path now has no slow port buffer,
no long port net and no wire over 20 ps, so no rule of theirs takes it.

The fix, in ``flow/common/eco.tcl``: a pin on a net that the wire rule changes in a round is left
by the limit rule to the next round, which reads it on its own extraction.

The fix was run as a first round of its own on a copy of the same routed database
(``5_2_route_drt.odb``, in a build folder of its own at ``NUM_CORES=6``). Its edits were those of
run 24's round 1 less the one buffer: ``u_tile[6]/rt_ready slew left to the wire edit on its
net``, 810 limit buffers against 811, the same port, wire and 261 hold buffers. Its incremental
global route, which took 30 minutes in run 24's round 1, was still in the router's maze stage
(``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``) after 100 minutes, with
run 24's fourth round beside it on 8 threads; its routed result is not recorded, and the fix is
unproven past its edits.

Open from this run
------------------

- The release run is to be made again from a fresh clone on a commit with the fix, and
  ``signoff run --release`` at both levels after it.
- The calibration leaves the flat reference about 25 ps later than the hierarchical one at SS
  (``runs/top_23_eco.rst``, the two readings on the second trial); the clock stage's balance
  counts the tile registers at the view's mean insertion delay, not at the mean over the tile's
  own registers that flat timing takes.
