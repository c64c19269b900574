Top runs 20 and 21: the ECO keeps the long nets' routes
=========================================================

Run 19 (``top_18_eco.rst``) met hold at sign-off but lost setup on the tile outputs: the ECO's
``repair_design`` chained wire buffers along their long nets, and the incremental global route
gave the nets routes of their own. A probe of the routed databases (per-layer length of each net
on the path, read from the wires) showed the cause on the worst path:

.. code-block:: text

   u_tile[1]/rt_rate[12] to the port buffer of rt_rate[140]
   run 17   one net from the tile pin        M6 84.8 um, M7 58.0 um, M3 to M5 0.7 um
   run 19   tile pin to wire8475 (BUFx6f)    M2 38.8 um, M3 6.1 um
            wire8475 to wire8474 (BUFx6f)    M2 83.9, M3 101.1, M4 84.2, M5 27.5, M6 16.4, M7 6.3 um

The same connection ran 143 um on M6 and M7 before the ECO and 320 um, mostly on M2 to M4,
after it.

The ECO stage (``flow/common/eco.tcl``)
---------------------------------------

- **Pins over their limits.** ``repair_design`` is no longer run. Each pin that the extraction
  reads over its capacitance or slew limit (``report_check_types -violators``, parsed line by
  line; an unparsed line stops the stage) gets one buffer of its own:

  - a driver over its capacitance: a buffer 0.5 um outside the tile edge by the pin, which takes
    over the net with its name, its loads and its guides; the tile pin drives a new short net.
    BUFx4f up to 20 fF of extracted load, BUFx6f up to 35 fF, BUFx12f above;
  - a tile input over its 80 ps: a BUFx4f at the pin; another cell's input: a BUFx4f at the
    driver, which takes the long wire;
  - a hold endpoint over its slew: left to its hold buffers at the pin.

- **Hold** as in run 19: BUFx2 buffers at each endpoint's pin until the 8 ps margin is met on
  placement estimates, setup guarded.
- **No setup repair.** Sizing on placement estimates chased misses that the extraction did not
  show (run 19: ``u_tile[4]/rst_n`` at -32.8 ps on the estimates).
- **Connections.** ``flow/common/connections.tcl`` checks, before and after the edits, that every
  standard cell's signal input is on a net and every net with loads has one driver; a new fault
  stops the stage.
- **Guides put back.** After the incremental global route, every net that was there before gets
  its own guides again. A pin that it gained gets a patch: a box of whole gcells from the new pin
  to the nearest of the net's old pins, on M1 and M2 to M7. The new nets keep the incremental
  route's guides.
- **Rounds.** ``make eco-top`` runs the stage twice: the first round reads
  ``5_2_route_drt.odb``, the second reads the first's database on its own extraction
  (``ECO_INPUT``, ``ECO_OUTPUT``, ``ECO_STEM``). New cells are named on from the names in use.

Run 20: output buffers with open inputs (discarded)
----------------------------------------------------

The first version inserted the output buffers with OpenSTA's ``make_net`` and ``connect_pin``.
``make_net`` made no net in this OpenROAD, and each ``connect_pin`` on it only warned
(STA-0143, twice for each of 774 buffers): the tile pins were left on no net and the buffers'
inputs open. The stage ran to the end on that netlist, and its figures are not of the design:

.. code-block:: text

   own extraction after     setup +14.9 ps, hold -2.4 ps; 0 router markers
   sign-off, --only slack,electrical,clocks (build/signoff/katabatic_r20_quick)
                            hold -4.0 ps func FF, -6.0 ps shift FF (pt_header[169] to
                            u_tile[1]/pt_header[59]); 7 slew pins and 11 capacitance pins at SS;
                            clocks 13 of 13

Sign-off's slack and electrical checks did not see the open pins: the cut paths simply have no
timing. ``scripts/check_connections.tcl`` on run 20's routed database reports 774 faults
(``eco_limit_0/A is on no net``, and on) and fails; on run 17's routed database it reports none.
The output buffers are now made in the database (``dbInst_create``, ``dbNet_create``, iterm
``connect``), and the connection check runs inside the stage.

Run 21: round 1
---------------

Run 17's routed database (``5_2_route_drt.odb`` in the build cache, as for run 19), the two-round
stage, ``KATABATIC_THREADS=12``.

.. code-block:: text

   before (own extraction)  setup -23.4 ps, hold -16.7 ps; 353 hold endpoints within 8 ps
   limits                   773 pins over their capacitance limit, 30 over their slew limit:
                            803 buffers (8 BUFx12f, 466 BUFx6f, 329 BUFx4f)
   hold                     411 BUFx2, no endpoint left short on the estimates
   connections              0 faults before the edits, none new
   legalization             only new cells, max displacement 3.4 um
   global route             incremental, 1,099 s on one thread
   guides                   put back on 2,528 nets, 1,152 patches; 1,214 new nets on their own
   route                    2,369 nets unwired, 3,650 routed again of 18,536; markers 2,733,
                            1,309, 51, 30, 22, 22 ... 0; 32 minutes at 12 threads
   after (own extraction)   setup +14.1 ps, TNS 0; hold +5.3 ps; antennas 0

The 774 nets that the output buffers took over (773 tile outputs and one cell's output) are
routed as before, by layer, in um:

.. code-block:: text

             M2      M3      M4     M5      M6      M7
   run 17    11,567  3,568  15,925  5,405  37,035  13,642
   round 1   11,595  3,847  16,223  4,719  36,674  13,673

Run 21: round 2
---------------

.. code-block:: text

   before (own extraction)  setup +14.1 ps, hold +5.3 ps; 2 hold endpoints within 8 ps
   limits                   11 pins over their capacitance limit (tile outputs, up to 18.3 fF
                            against 13.0), 6 over their slew limit (three pt_valid tile inputs,
                            one at 87.5 ps): 17 buffers
   hold                     2 BUFx2
   route                    37 nets unwired, 208 routed again of 18,555; markers 230, 40, 6, 6,
                            2, 2, 0; 26 minutes at 12 threads, 15 s before it
   after (own extraction)   setup +13.8 ps, hold +8.1 ps

Full ``signoff run`` on round 2's final database (``--record``, ``-j 8``, 38 minutes, 33 of them in
DRC): 27 checks passed. Slack passed every item (setup +13.8 ps at SS, hold +4.5 ps at FF), and
failed only on the pending row that it no longer needed. Electrical was open on one pin,
``u_tile[5]/rt_mask[2]`` at 14.19 fF against 13.15, and levels on the tile's ``tool:`` row.

That pin's net (78 um, 71 um of it on M7) is the same in run 17's, round 1's and round 2's
databases. No round had read it over its limit; the stage's own extraction after round 2 read it
at 14.19 fF, as sign-off did, and read 18 more tile outputs 0.3 to 1.0 fF over their limits,
which sign-off read under them. The second round's reroutes had moved the coupling on long nets
beside them.

Run 21: round 3
---------------

The third round holds the tile outputs to 90% of their limits on its own extraction
(``ECO_CAP_MARGIN=0.1``; a standard cell's output is taken only when it is over its limit).

.. code-block:: text

   before (own extraction)  setup +13.8 ps, hold +8.1 ps; no hold endpoint within 8 ps
   limits                   38 tile outputs over 90% of their limits, no slew: 38 buffers
   route                    76 nets unwired, 167 routed again of 18,593; markers 216, 48, 6, 6,
                            2, 2, 0; 33 minutes at 12 threads
   after (own extraction)   setup +11.9 ps, hold +8.0 ps
   final report             setup +9.2 ps, hold +1.7 ps, no slew or load over on the flow's
                            views; 21,717 top-level instances, utilization 53.9%

Sign-off's slack and electrical checks on it (``--only``, not recorded) read one pin over again:
``u_tile[5]/rt_rate[40]`` at 15.24 fF against 13.14. Its 75 um net (73 um on M7) is the same as
in run 17; the third round read it at 10.05 fF before its edits and its own extraction read
15.24 fF after them, so a net that the round routed again now runs beside it. The stage's own
extraction and sign-off agree on it; what the stage lacks is a look after its last route. Next:
the stage reads its extraction after each round and goes on while a pin is over, with a bound on
the rounds.

Sign-off
--------

Full ``signoff run signoff/katabatic.toml --record --out build/signoff/katabatic_r21c -j 8`` on
round 3's final database, with the pending rows for slack removed and for electrical rewritten:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   OPEN  electrical   11 of 13 items passed
           fail capacitance/func/SS: 1 pins over; worst u_tile[5]/rt_rate[40] 15.24 fF (at most 13.14)
           fail capacitance/shift/SS: the same pin
   PASS  lvs, drc (258 rules, 1,593 s), routing, ir (1.33% VDD, 1.24% VSS), power (93.7 mW),
         clocks (port registers 36.4 ps from the mean, clock pin slew 21.1 ps), gatesim, mutants,
         bench, coverage, sdc, exceptions, constrained, equiv, crossings and the rest
   OPEN  levels       rate_tile: build/signoff/rate_tile/report.json says OPEN
   figures: setup_slack_ns=0.011886 hold_slack_ns=0.004675 power_mw=93.688 cell_area_um2=1738.5
            wire_length_um=5.5847e+05
   SIGNOFF OPEN katabatic (not signed off): 28 passed; open: electrical, levels

Run 14, the sign-off that this one replaces, read setup -7.5 ps, hold -12.3 ps and 205 slew pins
at SS (27 passed).

The project's own checks on the same databases:

.. code-block:: text

   make flat-timing TOP_SIGNOFF=build/signoff/katabatic_r21c
     flat func SS: setup WNS -0.0253 TNS -0.1946, hold WNS 0.0185 ns: FAIL
     flat func FF: setup WNS 0.1971, hold WNS 0.0038 ns: PASS
     flat shift SS: setup WNS 0.1771, hold WNS 0.0185 ns: PASS
     flat shift FF: setup WNS 0.4785, hold WNS 0.0038 ns: PASS
   make instance-ir             PASS, worst VSS u_tile[4] in west 5, 1.370% (0.958% top, 0.411% tile)
   make check-targets           channels widest 10.26 um, SLVT 12.2% / 12.1% / 12.2%, utilization
                                57.7%, bumps: all pass
   make check-scan-shift-top    35 chains, 27,939 flops, 1,776 shift cycles: SCAN_SHIFT_TOP PASS
   scripts/check_connections.tcl on 6_final.odb: 0 faults

Flat timing's one miss is func setup at SS, on input ports into the tiles' clock gates
(``rt_ready[5]`` into ``u_tile[5]/u_rate_queue.u_gate_head.u_icg``, -25.3 ps). The port budgets
count from the SDC's mean clock arrival (``at_mean_arrival``). In the flat netlist the mean
counts the tiles' 27,939 registers, whose clocks arrive later through the tiles' own trees, and
its reference register sits at 633.6 ps; in sign-off, where the tiles are timing models, it
counts the top's registers only and sits at 589.1 ps. Each input path is thus 44.5 ps harder in
flat timing, and each output path as much easier; with sign-off's reference the flat miss would
come to about +19 ps (a sum, not a run). Hold passes in both modes at SS and FF (run 14: -2.5 ps func, -4.2 ps
shift). Balancing the top's register tree to the tiles' insertion delay would bring the two
references together; that is a change to the clock tree, not made here.

Hand-off
--------

``make handoff HANDOFF_FLOW= HANDOFF_RUN="top run 21 on tile run 8"
HANDOFF_TOP_SIGNOFF=build/signoff/katabatic_r21c`` wrote the 41 views in 13 minutes at 4 threads;
all 38 read-backs pass, and OpenSTA on the written netlist, SPEF and SDC gives sign-off's worst
slacks to 0.01 ps (top: setup +11.89 ps at SS, hold +6.63 ps in func and +4.67 ps in shift at
FF). The manifest (``scripts/handoff/manifest.csv``) names commit ``d9adffc``.

Next
----

- The ECO reads its own extraction after each round's route and runs another round while a pin
  is over its limit, with a bound on the rounds; the last pin over (``u_tile[5]/rt_rate[40]``)
  then gets its buffer.
- The top's register tree balanced to the tiles' insertion delay, so that flat timing and the
  hierarchical sign-off take their port budgets from the same reference.
