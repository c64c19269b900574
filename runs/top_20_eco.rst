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

ROUND2

Sign-off
--------

SIGNOFF
