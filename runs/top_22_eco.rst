Top run 22: ECO rounds until no pin is over, port buffers, and the flat-timing reference
========================================================================================

Run 21 (``top_20_eco.rst``) left one tile output over its load limit at sign-off and failed flat
timing on func setup at SS. Run 22 takes run 21's routed database after its third round and runs
rounds 4 to 6 of the ECO stage on it (``make eco-top``, ``flow/common/eco.tcl``,
``flow/katabatic/eco_rounds.sh``), at 12 threads.

What a rebuild runs differs from this: a rebuild from an empty build folder runs rounds 1 to 3
with the stage as committed, port and delay-cell rules included, and goes on while a round
leaves a pin over. Run 22's rounds 1 to 3 are run 21's, made before those rules existed; round 4
had the port rules, round 5 the delay-cell rule too, and round 6 the port-net names. Each round
ran the stage as it stood, and the stamp of the ECO stage is the one that round 6 wrote.

Changes to the ECO stage
------------------------

- **Rounds** (``eco_rounds.sh``). Round N writes ``5_2_eco_N.odb``; rounds 1 to 3 always run,
  from round 3 the tile outputs are held to 90% of their capacitance limits, and another round
  runs while the last one's own extraction, read after its detailed route, has a pin over its
  capacitance or slew limit, up to ``KATABATIC_ECO_ROUNDS`` (6). The last round's database is
  copied to ``5_2_route.odb``. ``KATABATIC_ECO_FIRST`` resumes from a round's database.
- **Port buffers.** On each input with less than 50 ps of setup slack on the stage's extraction
  (``ECO_PORT_SETUP_PS``), the flow's port buffer (``input*``) is resized by its extracted load
  when its output transition at SS is over 60 ps, and a port whose own net reads over 10 fF gets a
  buffer at the port. The 50 ps stand for the flat reading of the input budgets, 44.5 ps harder
  than sign-off's (below).
- **Delay cells.** Each HB2 to HB4 delay cell whose worst setup path has less than those 50 ps is
  swapped for the smallest of its family that keeps the hold slack through it over the 8 ps
  margin plus 4 ps, at every corner.
- **Patches for moved pins.** A pin whose cell moved or took another footprint gets a guide patch
  from its new place to its old one, as a new pin does.
- **Port nets' names.** Each input port's net takes the port's name, before the round's records
  and after its detailed route (round 5's error, below).

Round 4
-------

.. code-block:: text

   before (own extraction)   setup +11.9 ps, hold +8.0 ps
   port buffers              pt_valid[5] (setup 46.7 ps) drives 21.9 fF: BUFx6f eco_port_0 at the port
                             input3049 on rt_ready[6] (38.8 ps)  BUFx3 at 130.1 ps, 33.4 fF  -> BUFx6f
                             input3048 on rt_ready[5] (27.4 ps)  BUFx2 at 147.4 ps, 22.2 fF  -> BUFx6f
                             input3047 on rt_ready[4] (44.8 ps)  BUFx3 at 116.6 ps, 29.9 fF  -> BUFx6f
   limits                    1 tile output over 90% of its limit (u_tile[5]/rt_rate[40]): BUFx4f
   route                     10 nets unwired, 92 routed again of 18,595; 0 markers; 22 minutes
   after (own extraction)    setup +11.9 ps, hold +8.0 ps; 0 pins over their limits

A trial of the port step on run 21's database, with the round's timer and no route, moved
sign-off's worst path of each input: ``rt_ready[5]`` from +27.4 to +64.5 ps and ``pt_valid[5]``
from +46.7 to +109.7 ps. A first form of the step, on every input with a slow buffer or a long
port net, would have taken the flow's hold buffers and put buffers on over a hundred ``pt_header``
ports, whose hold depends on their delay; it was not run.

Round 5
-------

.. code-block:: text

   delay cells               hold5873 HB4xp67 -> HB1xp67: setup 40.4 -> 121.6 ps, hold 51.8 -> 27.3 ps
                             hold5877 HB4xp67 -> HB1xp67: setup 41.2 -> 120.0 ps, hold 51.1 -> 27.2 ps
                             (cm_bins[7] and cm_bins[2] to the context unit's pending bits)
   limits                    1 tile output over 90% (u_tile[5]/rt_rate[42]): BUFx4f
   route                     6 nets unwired, 58 routed again of 18,596; 0 markers; 26 minutes
   after (own extraction)    setup +11.9 ps, hold +8.0 ps; 0 pins over their limits

Full ``signoff run --record --out build/signoff/katabatic_r22 -j 8`` on round 5's final database:
SIGNOFF FAIL, 27 passed. Slack passed (setup +11.9 ps, hold +4.8 ps), and electrical passed every
pin (it failed only on the pending row that it no longer needed). Structure failed:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": eco_port_0.A
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": pt_valid[5]

The port buffer had taken over the port's long net under its name, so that the net kept its
guides, and the port was left on the new short net. A netlist takes a port's net by the port's
name, so written out the port and the buffer drove one net and the buffer's input none. Flat
timing stopped on the same netlist, as it must: the SPEF had ``pt_valid[5]`` on
``eco_port_0_in``. The database itself was connected as meant (the stage's connection check
passed).

Round 6
-------

The stage now renames each input port's net to the port's name and the net that held it to its
driver's name with ``_out``; wires stay with their nets. Round 6 renamed ``eco_port_0_in`` to
``pt_valid[5]`` and the long net to ``eco_port_0_out``, found nothing else to do, and left every
net's wire as it was: the detailed route was not run, and its own extraction read setup
+11.9 ps, hold +8.0 ps and no pin over.

Sign-off
--------

Full ``signoff run signoff/katabatic.toml --record --out build/signoff/katabatic_r22b -j 8`` on
round 6's final database (the final stage took 4 minutes, sign-off 29 at ``-j 8``, 25 of them in
DRC), with the electrical pending row removed:

.. code-block:: text

   PASS  slack        30 of 30 items passed
           output_setup/func/SS  +11.9 ps  u_tile[0]/rt_valid to rt_valid[0]
           setup/func/SS         +41.5 ps  (register to register, context unit)
           hold/func/FF           +6.6 ps  scan_in[23] to u_tile[5]/scan_in[3]
           hold/shift/FF          +4.8 ps  the same path
   PASS  electrical   13 of 13 items passed
           capacitance/func/SS   worst u_tile[0]/rt_mask[5] 11.79 fF (at most 13.13), 0 pins over
           slew/func/SS          worst input2232/A 319.8 ps (at most 320), 0 pins over
   PASS  structure    7 of 7 items passed
   PASS  clocks       port registers 36.4 ps from the mean at SS (at most 44.4), clock pin slew
                      21.1 ps at TT (at most 60)
   PASS  drc (258 rules, 192 of 960 windows, 1,507 s), lvs, routing, ir (1.33% VDD, 1.24% VSS),
         power (93.69 mW), gatesim, mutants, bench, coverage, sdc, exceptions, constrained,
         equiv, crossings, corners, parasitics, grid, macros, placement, size, design, goals,
         faults, lock
   OPEN  levels       rate_tile: build/signoff/rate_tile/report.json says OPEN
   figures: setup_slack_ns=0.011888 hold_slack_ns=0.0048 power_mw=93.69 cell_area_um2=1739
            wire_length_um=5.5848e+05
   SIGNOFF OPEN katabatic (not signed off): 29 passed; open: levels

Every check of the top passes; the one open item is the tile's ``tool:`` row, which the top's
levels check reads from the tile's report. Run 21 had 28 passed and one tile output over its load
limit. The worst slew, on a port buffer's input at SS, is 0.2 ps under its limit.

The project's own checks on the same databases:

.. code-block:: text

   make flat-timing TOP_SIGNOFF=build/signoff/katabatic_r22b
     flat func SS: setup WNS -0.0057 TNS -0.0113, hold WNS 0.0185 ns: FAIL
     flat func FF: setup WNS 0.1970, hold WNS 0.0038 ns: PASS
     flat shift SS: setup WNS 0.1769, hold WNS 0.0185 ns: PASS
     flat shift FF: setup WNS 0.4784, hold WNS 0.0038 ns: PASS
   make instance-ir             PASS, worst VSS u_tile[4] in west 5, 1.370%
   make check-targets           channels widest 10.26 um, SLVT 12.2% / 12.1% / 12.2%, utilization
                                57.7%, bumps: all pass
   make check-scan-shift-top    35 chains, 27,939 flops, 1,776 shift cycles: SCAN_SHIFT_TOP PASS
   scripts/check_connections.tcl on 6_final.odb: 0 faults

The flat-timing reference
-------------------------

Flat timing counts the port budgets from the mean clock arrival over every register, and the
hierarchical sign-off over the top's registers only. On run 21's sign-off outputs at SS (func, 5%
OCV, each register's arrival taken midway between early and late), the hub's 379 core-clock
registers average 561.9 ps and the tiles' 27,392 average 593.6 ps:

.. code-block:: text

   tile       clock pin   registers   insertion (pin to registers)
   u_tile[0]  351.4 ps    594.1 ps    242.7 ps
   u_tile[1]  380.8       609.0       228.1
   u_tile[2]  367.7       595.9       228.2
   u_tile[3]  364.9       593.1       228.2
   u_tile[4]  365.1       593.4       228.3
   u_tile[5]  341.0       569.1       228.1
   u_tile[6]  337.8       565.9       228.1
   u_tile[7]  378.1       628.8       250.7

The tile view's insertion delay, which the clock stage balances against (the midpoint of its
minimum and maximum clock-tree paths, 230.9 ps), agrees with six of the tiles. On placement
estimates the clock stage left the hub's mean at 584.0 ps and the tiles' registers at 593.1 ps,
with the tile pins at 351.1 to 372.7 ps (its last balance report, offset +9.1 ps, in the clock
log of the run that run 22 takes to detailed routing). Routed and extracted, the tiles' registers
came where the stage put them (593.6 ps) and the tile pins spread over 43 ps, but the hub's tree
came out 22 ps faster, so the tiles' registers sit 31.7 ps after the hub's, and the flat
reference register 44.5 ps after sign-off's on the late path.

Moving the hub's tree by ECO was judged on run 21's sign-off outputs with OpenSTA, an assigned
delay of 43 ps at SS and 26 ps at FF on the hub's register tree root (two more BUFx8 in its
delay chain): setup fell to -1.0 ps and hold to -22.0 ps at SS and -19.2 ps at FF, on inputs into
the context unit and on paths from the register block, whose registers hang on other branches
(the hub's mean moved 26 ps, not 43). That balance belongs in the clock stage, on routed-like
wire models, and needs a full top run; it is not made here. The port and delay-cell rules above
act on the paths that flat timing reads short instead.

Flat timing after the rounds
----------------------------

Func setup at SS went from -25.3 ps (TNS -194.6 ps, 18 endpoints) in run 21 to -5.7 ps (TNS
-11.3 ps, 4 endpoints):

.. code-block:: text

   -5.7 ps  pt_valid[5] to u_tile[5]/u_link_in.u_gate.u_icg
   -3.2 ps  rt_ready[6] to u_tile[6]/u_rate_queue.g_entry[5].u_gate.u_icg
   -1.3 ps  rt_ready[6] to u_tile[6]/u_rate_queue.u_gate_head.u_icg
   -1.0 ps  rt_ready[6] to u_tile[6]/u_rate_queue.g_entry[2].u_gate.u_icg

``rt_ready[5]`` and ``rt_ready[4]`` and both ``cm_bins`` paths now pass. The two left are held by
their wires, not by their drivers. ``pt_valid[5]``'s new port buffer takes 25 ps where the SDC's
driving cell took 68, but the 20 fF wire from it to the old port buffer ``input3026`` now shows
in that buffer's 81 ps (42 ps before): 4 ps gained, against the 63 ps that the trial on the
round's timer read with the new nets unextracted. ``rt_ready[6]``'s BUFx6f drives its 34 fF in
38 ps, and the wire to the repeater after it takes most of that repeater's 77 ps. Each of these
inputs crosses the L from its port to its tile; a repeater part way along the wire, or the port
moved toward its tile, would be the next step. Sign-off reads every input into the tiles at
41.5 ps or better, so on ``pt_valid[5]`` the two differ by at least 47 ps, 44.5 of them the
reference: not within the 10 ps that the two views should agree to. The ECO's 50 ps rule is held
on the sign-off reading, and flat timing reads from the later reference.

Hold and shift pass at SS and FF, as in run 21.
