Top run 27: tile views at the clock transition of the drive buffers
===================================================================

Top run 27 is the first top run on views written at a 22 ps clock transition (``43041b9``), in
place of the tile SDC's 45 ps, so that the views place the tile's registers where the drive
buffers at the tile clock pins (``ff0625e``) put them. Read on run 26's databases, such views had
brought port agreement within 4.6 ps at SS (``runs/top_26_views.rst``). Everything else is run
26's flow on tile run 8.

How the run was made
--------------------

A clone of the repository at ``679dd23`` with run 26's tile build copied in; the tile's stages
up to its final database were kept by their stamps (tile 6_final.odb is tile run 8's), and its
views were written again. The top ran from its floorplan, its synthesis kept:
``make signoff NUM_CORES=8 KATABATIC_THREADS=8 SIGNOFF_CORES=8``.

Against run 26's, the slow view's input setup checks are 5.8 to 6.1 ps larger and its hold
checks 6.4 to 6.7 ps smaller (all 458 inputs), and the view's clock insertion at SS is 224.7 ps
where it was 230.9 ps: the tile's registers now sit 6 ps earlier behind the clock pin.

Results to the routed database
------------------------------

.. code-block:: text

   clock stage        drive buffers 2.0 to 2.2 um from their pins; 7 delay buffers on tile pins;
                      slow: tile registers 19.5 ps ahead of the hub's mean (estimate), fast: 0.6
   global route       0 overflow; setup -39.2 ps (u_clk_rst.core_reset_q to u_tile[7]/rst_n),
                      hold +11.1 ps (estimate; run 26: -24.2, +15.0)
   detailed route     0 markers, 1,631 s at 8 threads, 552,706 um
   ECO round 1        extraction before: setup -38.1 ps (pt_valid[5]), hold -4.8 ps; 3 port
                      buffers, 4 resized, 4 wire buffers, 789 limit buffers, 178 hold buffers;
                      after: setup -15.7, hold +7.0 ps
   ECO round 2        before: setup +3.6 ps, hold -13.8 ps; 9 limit buffers, 930 hold buffers;
                      after: +3.3, +6.9 ps
   ECO rounds 3 to 5  48, 4 and 1 limit buffers, 4 hold buffers; round 5 left no pin over its
                      limit: setup +4.5 ps, hold +8.0 ps; 0 markers in every round; detailed
                      route 1,803, 1,692, 1,691, 1,743 and 756 s at 8 threads
   final report       setup +4.5 ps, hold +3.8 ps

The ECO's rounds read their own extraction in a session with both corners; round 1's closing
reading and round 2's opening reading are of the same database and the same extraction, and
differ by 19 ps in setup and 21 ps in hold. The cause is the port budgets' reference (below).

The port budgets' reference lies in a gap
-----------------------------------------

The SDC counts every port budget from ``at_mean_arrival``: the register whose clock arrival is
nearest the mean arrival of all the clock's registers, at every corner of the session. In the
hierarchical top, which sign-off times, those are the hub's 379 core-clock registers, since the
tiles are Liberty views. Read on round 3's database and extraction, one corner to a session as
sign-off reads them (``probe``: OpenROAD with the func SDC, SS then FF), they fall in two groups:

.. code-block:: text

   clock arrival at SS (ps)   registers   clock nets
   495 to 505                      76     u_cost_bcast.load_clock (behind its clock gate)
   525 to 545                      69     u_reg_sync.snapshot_clock, u_reg_sync.copy_clock (gated)
   580 to 600                     234     core_clock_regs (ungated: u_ctx_unit and the counters)
   mean 561.1 ps; nearest register u_reg_sync.copy_qp[2] at 540.0 ps (-21.1 ps)
   at FF: mean 327.0 ps; the same register at 318.6 ps (-8.5 ps)

No hub register lies within 19 ps of the mean, so the reference is 21 ps early at SS, and a small
change can move it to the later group, 21 ps late. That is what happened between the ECO's
rounds: in round 1's session, with both corners, the nearest register at both corners was
``u_ctx_unit.g_context[0].state1_q[0]`` (582.5 ps at SS, +21.3 ps; 339.1 ps at FF, +12.1 ps); from
round 2 on it is ``u_reg_sync.copy_qp[2]``. The same probe on round 1's input reads hold at
-25.9 ps with one corner loaded and -4.8 ps with two. Round 1 thus judged the port paths on a
reference 21 ps later than round 2 did, which is why round 2 met 619 hold endpoints within its
margin and placed 930 hold buffers.

The tree builder gives each gated clock net a tree of its own below its clock gate, and does not
balance them against the ungated one (``signoff help closing``: gated against free branches are
balanced coarsely). The gated groups stand 40 to 85 ps ahead of the ungated registers. Run 26
had the same groups but 32 ``u_reg_sync`` registers at 555 to 560 ps, 4.4 ps from its mean of
564.3 ps, so its reference sat near the mean.

Flat timing's reference is a tile register, one of 27,392 spread about the flat mean, so in the
flat reading the budgets count from the mean. The hierarchical reading now counts them from a
register 21 ps earlier at SS: inputs read about 21 ps better there, and outputs about 21 ps worse,
than in the flat reading.

Sign-off
--------

The recorded sign-off (``runs/signoff.csv``) is this run's:

.. code-block:: text

   rate_tile   SIGNOFF OPEN, 25 passed, open: sdc (the tool: row); setup +1.4 ps, hold +7.2 ps
   katabatic   SIGNOFF OPEN, 28 passed, open: levels
               setup +4.5 ps at SS (u_clk_rst.core_reset_q to u_tile[7]/rst_n), hold +8.0 ps at
               FF in func (pt_offset[1704] into u_tile[6]), +11.1 ps in shift; electrical: 0 pins
               over, the worst slew u_tile[0]/cs_epoch[0] 79.4 ps of 80 (SS); port skew 35.6 ps
               of 44.4; clock slew 21.2 ps; IR 1.33% (9.3 mV); 93.56 mW;
               555,420 um; cell area 1,780.3 um2 (run 26: 1,717.7)
   port budgets' reference (effective SDC, func SS): u_reg_sync.copy_qp[2]/CLK

Own checks
----------

Reset X, scan shift (35 chains, 27,939 flops, and the tile's), channels (10.26 um), bumps,
SLVT (12.2% a tile, 11.6% the top's own cells), utilization (57.7%) and per-instance IR
(1.364%, VSS at ``u_tile[4]``) pass.

Flat timing
~~~~~~~~~~~

.. code-block:: text

                   setup WNS     hold WNS     reference (flat)
   func  SS        -0.1 ps       +23.5 ps     564.8 ps   FAIL   (run 26: -6.2, +22.6)
   func  FF      +196.6 ps        +7.5 ps     337.2 ps   PASS
   shift SS      +206.9 ps       +23.5 ps     584.4 ps   PASS
   shift FF      +488.1 ps        +7.5 ps     347.8 ps   PASS

One endpoint misses, by 0.1 ps: ``pt_valid[0]`` into the link clock gate of ``u_tile[0]``, which
sign-off reads at +26.4 ps. The reset paths from ``u_clk_rst.core_reset_q`` into the tiles, which
do not count from the port reference, read +1.4 ps flat and +4.5 ps at sign-off.

Port agreement
~~~~~~~~~~~~~~

Port agreement fails in every mode and corner, and each reading's reference explains most of it
(flat less hierarchical setup slack; references in ps):

.. code-block:: text

                  largest difference   flat reference   hierarchical reference
   func  SS            +30.0 ps            564.8        540.7 (u_reg_sync.copy_qp[2])
   func  FF            -24.4 ps            337.2        319.1 (u_reg_sync.copy_qp[2])
   shift SS            -16.5 ps            584.4        601.9 (u_ctx_unit ... state1_q[0])
   shift FF            +17.2 ps            347.8        335.8 (u_reg_sync.status_copy_count[7])

In shift at SS the hierarchical reference is a register of the later group, 17.5 ps after the
flat one; in the other three it is one of the early group. Beyond the references, the two
readings of the tile inputs differ by about 6 ps (func), where run 26's views left about 9 ps.

What follows
------------

``fc20cc4`` balances the hub's gated core trees to its ungated registers in the clock stage
(``balance_gated_trees``): delay buffers go in ahead of each clock gate whose registers' mean
lies more than 10 ps ahead of the ungated registers' (slow corner, placement estimate). Tried on
run 27's placement, the stage put 9 buffers ahead of three gates, and the hub's core registers
then spanned 599.5 to 617.6 ps at SS where they had spanned 537.6 to 615.6 ps in two groups
(estimate); the tile pins took 14 delay buffers where they had taken 7, and the stage's own
reading was setup -47.1 ps, TNS -157.7 ps (run 27: -50.8 and -647.3 ps). The setup margins of
the gated registers' paths are wide: from the cost broadcast to the tiles 222 ps or more, from the
register sync's copy registers 153 ps (run 27, round 3, SS).

Top run 28 ran that change from ``fc20cc4`` (``make signoff NUM_CORES=6 KATABATIC_THREADS=6
SIGNOFF_CORES=6``, run 27's tile build copied in). Its clock stage repeated the trial above to
the figure. Global route: 0 overflow, setup -59.9 ps, hold +15.2 ps (estimate). Detailed route:
0 markers, 2,102 s at 6 threads, 546,253 um. Read with the same probe on the router's database
and the ECO's first extraction, before any ECO:

.. code-block:: text

   clock arrival at SS (ps)   registers
   570 to 580                     113
   580 to 590                     190
   590 to 600                      76
   mean 585.2 ps; reference u_ctx_unit.g_context[2].state1_q[8] at 585.2 ps (+0.0 ps)
   at FF: 325 to 355 ps, mean 340.5 ps; reference at 340.5 ps (+0.0 ps)

The hub's core registers form one group, and the reference lies at the mean at both corners.
The ECO's first round read setup -2.4 ps (``pt_valid[5]``) and hold -11.9 ps there. Run 28's ECO
and sign-off had not finished when this record was written; its figures are not in
``runs/signoff.csv``.
