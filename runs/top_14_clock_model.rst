Top runs 14 and 15: the clock wire model on M7, and the hold margin
==================================================================

Runs 14 and 15 were built from an empty build folder. The tile was built again first, from the
same inputs as tile run 8; the top then ran on its views.

Tile run 8, rebuilt
-------------------

``make handoff-tile`` at ``NUM_CORES=8`` took 36 minutes from synthesis to the four views.
``signoff run signoff/rate_tile.toml --record`` (15 minutes at ``-j 4``) wrote the same 18
figures to ``runs/signoff.csv`` as the recorded tile run 8. Every one of them was unchanged, so
the rebuild repeats that run exactly. The verdict:

.. code-block:: text

   SIGNOFF OPEN rate_tile (not signed off): 26 passed; open: sdc; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   OPEN  sdc   18 of 20 items passed
         fail driver/func: clk, cs_cost[0], cs_cost[10] and 456 more: no set_driving_cell for both
         edges, min and max
         fail driver/shift: (the same)

That is the third try of the ``tool:`` row in ``signoff/pending``, with the same two items.
``make check-scan-shift-tile`` and ``make check-reset-x`` passed on the rebuilt tile.

Run 14 (``a64bb9b`` to the tree, ``4058036`` from global route)
---------------------------------------------------------------

Two changes from run 13:

- ``flow/katabatic/parasitics.tcl``: clock wires are modelled on M7 (12.5 ohm/um) rather than M5
  (19.3 ohm/um). On run 12's routed database the hub's worst hold path read +16.6 ps with the M5
  model, +1.9 ps with M6 and -5.5 ps with M7, against -11.0 ps extracted. The M5 model put the
  gated branch that clocks the register copies 37 ps later than extraction at FF, so the flow's
  hold repair left those paths alone.
- ``flow/katabatic/post_grt_repair.tcl``: after the pass at a 20% margin, a second pass on the
  3,593 nets into tile data inputs, at a 40% margin (48 ps at those pins), with every other net
  held by dont_touch. The first try put ``set_max_transition`` on the tile pins instead, and
  stopped at the hook: OpenSTA takes no pins there (``STA-0100 unsupported object type Pin``).

``KATABATIC_THREADS=8``. Stage by stage:

.. code-block:: text

   placement                4 minutes to the detailed placement
   after the tree           setup +5.1 ps (SS), hold +6.7 ps (FF), estimate; 20 delay buffers
                            on tile clock pins and 21 at the register tree's root
   global route             0 overflow after 12 extra iterations; 17.03% of resources used
   flow's repairs           200 buffers on 187 nets for slew; setup -7.4 ps (u_tile[1]/rt_ready,
                            1 endpoint); 142 hold buffers, hold +14.2 ps
   hook, pass at 20%        260 buffers on 245 nets, 11 cells resized
   hook, tile pass at 40%   590 buffers on 589 nets; legalization moved 738 cells off the
                            tiles, 42.9 um on average
   estimate after the hook  setup -32.6 ps (core_reset_q to u_tile[7]/cs_valid, behind a BUFx2
                            that then drove 24.7 fF at 107.6 ps), hold +11.9 ps; 24 tile pins over
                            80 ps, worst 164 ps
   detailed route           0 markers, 32 minutes at 8 threads, 18.8 GB;
                            552,249 um, 186,026 vias
   final report             setup -10.5 ps, hold -14.9 ps (pt_offset[718] into u_tile[2]);
                            21,051 top-level instances, utilization 53.6%

A trial of a further round in the hook, on a copy of the build folder at 6 threads (repair at
20% on every net and at 40% on the tile nets again after the legalization, then setup by sizing
alone), ended as badly: 281 and 254 more buffers, the last legalization moved 492 cells by
50.3 um on average, and the estimate read setup -32.8 ps and 19 tile pins over 80 ps (worst
166 ps). The buffers that repair drops over a tile lose their purpose when they are moved to a
channel half a tile away.

Sign-off of run 14
~~~~~~~~~~~~~~~~~~

``signoff run signoff/katabatic.toml --record --out build/signoff/katabatic -j 8`` (about 25
minutes; DRC 1,404 s):

.. code-block:: text

   SIGNOFF OPEN katabatic (not signed off): 27 passed; open: slack, electrical, levels;
   not applicable: frozen, antenna, rebuilt, record (written: setup -7.5 ps, hold -12.3 ps,
   power 91.55 mW)
   FAIL  setup/func/SS          -0.9 ps, core_reset_q to u_tile[7]/cs_valid (1 endpoint)
   FAIL  output_setup/func/SS   -7.5 ps, u_tile[1]/rt_valid to rt_valid[1] (1 endpoint)
   FAIL  hold/func/FF          -10.1 ps, pt_offset[718] to u_tile[2]/pt_offset[206] (170)
   FAIL  hold/func/TT           -5.9 ps, the same path (38)
   FAIL  hold/shift/FF         -12.3 ps, the same path (222)
   FAIL  slew at SS             205 pins over, worst u_tile[7]/cs_valid 0.182 ns (limit 0.08);
                                43 at TT and 16 at FF
   PASS  clocks (13 of 13; core_clk port registers within 37.0 ps of the mean at SS), drc, lvs,
         routing, ir (VDD 1.33%, VSS 1.23%), power (91.55 mW), crossings, constrained, faults

Against run 13: the hub's hold paths pass (the worst register-to-register hold at FF is
+14.1 ps, ``u_reg_port.rdata_q[1]`` to ``rdata_q[2]``); the M7 model did what the probe said.
Hold now misses on port-to-tile paths, all of the same form: a port buffer straight into a
tile pin, whose hold requirement in the tile's view is 109.7 ps at FF. Their input budget counts
from the mean arrival at the hub's registers, most of them behind clock gates, and the tile
clock pins are on other branches. The estimate had read these paths at 15 ps or more, and the
flow's own final report reads -14.9 ps after routing, so the clock arrivals that both sides of
the path depend on move by about 25 ps from the global-route estimate to extraction. With the M5
model the same error fell inside the hub instead (run 12: -11.0 ps there, these paths passing).

Slew went the wrong way: 205 pins at SS against 110 in run 13. The tile pass put most of its
buffers over the tiles, and the legalization moved them to a channel, so they drive wires that
they were not sized for. The setup misses are on two such nets.

The project's own checks on run 14 (its database copied aside, so that run 15 could start):

.. code-block:: text

   make check-targets          channels 10.26 um, SLVT 12.2% (tile), 17.2% (top's own cells),
                               12.6% (flat), utilization 57.7%, bumps: all targets met
   make check-scan-shift-top   35 chains, 27,939 flops, 1,776 shift cycles, 0 errors:
                               SCAN_SHIFT_TOP PASS
   make instance-ir            worst VSS at u_tile[4] (west 5) 1.350% (limit 3.0%): PASS
   make flat-timing            func SS setup -21.0 ps (TNS -191.5 ps; core_reset_q into
                               u_tile[7]'s epoch store clock gate, rt_ready[2] into u_tile[2]'s
                               queue clock gate), hold +18.9 ps; func FF hold -2.5 ps
                               (pt_offset[1091] into u_tile[4]); shift FF hold -4.2 ps; shift SS
                               passes: FAIL

Flat timing and the hierarchical sign-off differ by more than 10 ps in both directions here,
and the paths were not compared stage by stage. At FF flat timing reads the port-to-tile hold
7.6 ps better than sign-off (-2.5 against -10.1 ps); the tile's view gives each pin one hold
requirement, which would account for it. At SS it reads setup 20 ps worse on the two nets whose
relocated buffers drive long wires (cs_valid at 0.182 ns and rt_ready[2] at about 0.10 ns at the
tile pin), where the tile's clock gates see a slew beyond the 80 ps that its views assume.

Run 15 (``bd02f42``), stopped at detailed route
-----------------------------------------------

Two changes from run 14, from the tree on (``KATABATIC_THREADS=6``, beside run 14's sign-off):

- ``HOLD_SLACK_MARGIN`` 30 ps in place of 15 (``flow/katabatic/backend.mk``), to cover the 25 ps
  by which the port-to-tile paths moved from the estimate to extraction.
- The tile pass of the slew repair at global route dropped; the hook is run 13's again.

.. code-block:: text

   after the tree           setup +5.1 ps, hold +17.3 ps (estimate); the tree's hold repair
                            found 2,884 endpoints inside the margin (run 14: 1,296)
   flow's repairs           499 slew violations (run 14: 190), 407 buffers on 496 nets; setup
                            repaired to +1.1 ps and hold to +30.0 ps; the incremental route
                            after them took 458 s
   stage report             setup -297.9 ps: pt_offset[479] into u_tile[1], through a hold
                            cell (HB4xp67, hold8416) between the port and its port buffer
                            (input2441), driving 38.8 fF at 0.92 ns slew
   hook, pass at 20%        616 slew violations, 370 buffers on 335 nets; setup -275.5 ps,
                            hold +16.6 ps

The port buffer of pt_offset[479] is one of those that ``link_buffers.tcl`` moves under east 2:
it sits 63 um south of its port on the notch edge, and the hold cell went half way between.
With a 30 ps margin the hold repair puts delay on such port nets, where one weak cell drives the
whole wire. The run was stopped in its first detailed-route pass. The margin went back to
15 ps; a larger one needs those port nets kept free of hold cells first.

Run 16 (``d91d331``)
-------------------

Run 14's clock wire model and hold margin, with run 13's slew repair at global route (one pass
at a 20% margin): the combination of the two runs' better halves, at ``KATABATIC_THREADS=8``.

.. code-block:: text

   after the tree           setup +5.1 ps, hold +6.7 ps (estimate): as run 14
   flow's repairs           as run 14: 200 buffers for slew, setup -7.4 ps, 142 hold buffers,
                            hold +14.2 ps
   hook, pass at 20%        260 buffers on 245 nets; legalization moved 192 cells off the
                            tiles, 34.4 um on average; estimate after it: setup -27.4 ps, hold
                            +13.6 ps, 11 tile pins over 80 ps (worst u_tile[7]/cs_valid 147 ps)
   global route             0 overflow after 12 extra iterations
   detailed route           markers after each pass: 3,260, 774, 659, 162, 85, 15, 9, 9, 0;
                            32 minutes at 8 threads, 18.6 GB; 550,614 um, 181,868 vias
   final report             setup -17.1 ps, hold -21.0 ps; 20,461 top-level instances,
                            utilization 53.5%

Run 16 was judged with ``signoff run signoff/katabatic.toml --only slack,electrical,clocks
--out build/signoff/katabatic_r16_quick -j 8``, which is no sign-off and was not recorded:

.. code-block:: text

   FAIL  output_setup/func/SS  -14.2 ps, u_tile[1]/rt_valid to rt_valid[1]; the tile pin drives
                               36.2 fF at 0.234 ns with no buffer near it
   FAIL  hold/func/FF          -16.4 ps, pt_offset[1144] to u_tile[4]/pt_offset[120] (293
                               endpoints); -12.0 ps at TT (156), -7.3 ps at SS (32)
   FAIL  hold/shift/FF         -18.4 ps (329 endpoints); -3.5 ps at TT (15)
   FAIL  slew at SS            103 pins over (run 14: 205), worst u_tile[7]/cs_valid 0.161 ns;
                               13 at TT and 10 at FF
   PASS  clocks                13 of 13; setup between registers met at every corner

``make flat-timing TOP_SIGNOFF=build/signoff/katabatic_r16_quick`` on the same extraction: func
SS setup -26.1 ps, func FF hold -5.6 ps, shift FF hold -7.3 ps; shift SS passes: FAIL.

Against run 14 it halves the slew misses and loses on setup and hold, so run 14 stays the
recorded sign-off and the one handed off. Neither run closes; the three misses have one root:
the repairs at global route place cells by an estimate, over the tiles or on the long port
nets, and legalization then moves them tens of microns off, where the next stage reads slower
wires than the repair sized them for. The next attempt should place the tile-input and port-net
repeaters in the channels before the repair sizes them, rather than after.

Run 17 (``0bae88b``)
--------------------

A probe of run 16's database placed every one of its 103 slew misses at SS behind a single
buffer 58 to 97 um from the tile pin: 52 BUFx3, 32 BUFx4f, 11 BUFx2, 6 BUFx6f and 2 hold cells,
most of them the placement stage's wire buffers in the channel north of the tile (58 pins at
``u_tile[5]``, behind BUFx3 cells 68 um away). Run 17 is run 16 with those drivers sized up in
place before global route (``flow/katabatic/global_route.tcl``): a buffer that drives a tile data
input over 50 um or more becomes a BUFx12f, over 30 um a BUFx6f, in its own threshold voltage;
no cell moves off its channel. ``KATABATIC_THREADS=8``.

.. code-block:: text

   sizing                   of 3,593 tile input nets, 120 drivers to BUFx6f, 882 to BUFx12f
   flow's repairs           73 slew violations (run 16: 190), 94 buffers on 69 nets; 331 hold
                            endpoints (run 16: 142), repaired in 22 minutes to the end of the
                            list; setup -11.2 ps, hold +5.6 ps at the stage report
   global route             0 overflow after 16 extra iterations
   hook, pass at 20%        128 slew violations, 160 buffers on 123 nets; estimate after it:
                            setup -11.3 ps (run 16: -27.4 ps), hold +5.6 ps, 4 tile pins over
                            80 ps (run 16: 11), worst 99 ps
   detailed route           markers after each pass: 3,565, 1,027, 636, 77, 37, 16, 4, 4, 0;
                            31 minutes at 8 threads, 18.5 GB; 557,085 um, 188,619 vias
   final report             setup -26.0 ps, hold -22.0 ps; 20,446 top-level instances,
                            utilization 53.7%

Judged like run 16 (``--only slack,electrical,clocks --out build/signoff/katabatic_r17_quick``,
no sign-off, not recorded):

.. code-block:: text

   FAIL  slew at SS            30 pins over (run 16: 103, run 14: 205), worst
                               u_tile[5]/pt_offset[10] 0.101 ns; 15 at TT and 12 at FF
   FAIL  output_setup/func/SS  -23.4 ps, u_tile[1]/rt_valid to rt_valid[1] (run 16: -14.2 ps)
   FAIL  hold/func/FF          -18.1 ps, pt_header[178] to u_tile[1]/pt_header[68] (177
                               endpoints); -11.8 ps at TT (54), -4.0 ps at SS (18)
   FAIL  hold/shift/FF         -20.2 ps (232 endpoints); -5.3 ps at TT (7)
   PASS  clocks                13 of 13; setup between registers met at every corner

Sizing the tile-input drivers in place cut the slew misses to 30, with the worst 21 ps over.
The sized-up drivers also sped the port-to-tile paths: the flow's hold repair then had 331
endpoints to mend (run 16: 142), ended 9.4 ps short of its 15 ps margin, and sign-off reads hold
a little worse than run 16's. The one setup miss is a tile output (``rt_valid`` of
``u_tile[1]``) that drives 36 fF to its port buffer with nothing between; the tile views give
outputs no capacitance limit, so no repair sees it. Next: an output capacitance limit in the tile
views, and hold cells kept off the long port nets so that the hold margin can rise to 30 ps.
