Top runs 9 and 10: the strip under the notch, and repeaters legalized off their routes
=====================================================================================

Top run 8 (``top_05_hub.rst``) stopped in global routing with 31 overflows, all in the strip
between east 2 and the notch's south edge. That strip is 5.13 um high: east 2's top edge is at
y = 193.05 um and the notch's south edge at 198.18 um. Runs 9 and 10 are built on tile run 8's
hand-off views, like run 8.

What the strip held
-------------------

A probe of run 8's database after the tree (``4_cts.odb``) counted the cells in the strip, and
traced each one through buffers to the tile pin or port that it serves:

.. code-block:: text

   cells in strip: 2304
   hold|u_tile[7]      1086     BUFx2 hold buffers on east 2's links
   input|u_tile[7]      379     east 2's port buffers
   input|u_tile[5]      375     east 0's port buffers
   output|port          300     output port buffers
   wire|u_tile[5]        99     BUFx12f repeaters on east 0's links
   TAPCELL               56

East 0's and east 1's links enter on the notch's south edge on M7 and run down over east 2 to
their own tiles' north edges. A port buffer between two fixed ends costs the same wire wherever
it sits on that run, so global placement left east 1's in its own channel and most of east 0's
in the strip, 130 um from their pins, each with a repeater beside it. East 2's links drop 5 um
from the edge to its pins, and each needed about 25 ps more at FF to meet the tile's earliest
arrival with the 15 ps hold margin. With BUFx2 at 13 ps, that took 2.9 buffers a link.

The fix, run 9
--------------

- ``flow/katabatic/link_buffers.tcl``, after global placement: each port buffer on the south
  edge whose tile pin lies across another tile goes beside that pin, spread over the lowest
  eight rows of the channel above the tile. It moved 1,040 of 1,569 buffered ports, east 0's by
  145 um on average and east 1's by 12 um.
- ``flow/katabatic/clock.tcl``: the hold repair after the tree may take the kit's delay cells
  (HB*xp67, which the platform bars along with every other ``*xp*`` cell). The resizer picks
  its hold cell by delay over area: HB4xp67_ASAP7_75t_R gives 34 ps at FF for 0.10 um2,
  against 13 ps for 0.073 um2 for BUFx2.

After global routing, the strip held 978 cells: 382 port buffers and 376 delay cells for east 2,
155 output port buffers, 56 taps and a few repeaters.

Global routing in run 9 converged with no overflow:

.. list-table:: Congested gcells during the first global route
   :header-rows: 1

   * - Run
     - Iteration 5
     - Iteration 10
     - Iteration 15
     - Iteration 20
     - Final
   * - 8
     - 304
     - 
     - 
     - 26
     - 31 overflows
   * - 9
     - 153
     - 17
     - 
     - 
     - 0 (iteration 13)

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              662496        110888           16.74%             0 /  0 /  0
   M3              813463        132040           16.23%             0 /  0 /  0
   M4              613692        104274           16.99%             0 /  0 /  0
   M5              604616         95053           15.72%             0 /  0 /  0
   M6             1465078        196237           13.39%             0 /  0 /  0
   M7             1469466        326619           22.23%             0 /  0 /  0
   Total          5628811        965111           17.15%             0 /  0 /  0

Cuts at the outline of freeze (R8, R16)
---------------------------------------

``make congestion-top`` counts the routed wires across each planned cut on run 9's global route:

.. code-block:: text

   cut                                     wires  planned  free_tracks  use
   links of east 0 and 1 over east 2         809     1046         1502  54%   (M7 742)
   links down and control up over west 3     628     1143         1494  42%   (M7 527)
   link of east 0 and control over east 1    481      610         1502  32%   (M7 449)
   control over west 1                       109      117         1494   7%   (M7 104)
   west links into the west column          3227     2615         3425  94%   (M6 1668, M4 611, M2 480)

The west entry is the tightest, at 94% of the tracks free after the straps. Every cut routed
with no overflow.

What run 9 still missed
-----------------------

After the tree, setup was -14.8 ps at SS (TNS -40.5 ps, the reset into the far tiles), and hold
was -35.0 ps at FF. The delay cells had been refused on the endpoints whose setup slack
couldn't take 67 ps at SS, and the repair placed 9 cells only. The global route's own repair
then brought hold to +15.0 ps with 27 BUFx2.

Setup at global route was -94.0 ps (TNS -118.2 ps) on two endpoints, both on ``rt_ready`` into
west 2 (``u_tile[1]``). With placement parasitics the path reads:

.. code-block:: text

   rt_ready[1] (in)                      port on the notch's west edge at (116.3, 254.9)
   input3044/Y (BUFx12f_ASAP7_75t_SL)    at (114.4, 254.1)
   wire7341/A (BUFx16f_ASAP7_75t_SL)     at (4.4, 220.9), slew 159.8 ps, wire 52.7 ps
   u_tile[1]/rt_ready                    at (34.3, 193.0)

The repeater was put over west 3 by the repair, on the net's Steiner tree, and the legalizer
took it to the nearest free site, which was the die's west margin: 110 um off a route that
runs from the notch edge down to west 2's north channel. A probe of every buffer in run 9's
global-route database measured the detour that each adds to its driver-to-load distance:
198 of 7,904 buffers added more than 20 um, and 25 more than 50 um, most of them repeaters
placed by the global route's own repair.

The fix, run 10
---------------

``flow/katabatic/off_tiles.tcl`` wraps ``detailed_placement`` in the placement, tree and
global-route stages. Before each legalization it moves every cell that overlaps a tile or its
halo to the tile side that puts it nearest to the other pins of its nets, just outside the
halo and level with where repair put it. On run 9's resized placement it moved 1,435 cells by
18.3 um on average. The buffers that add more than 20 um fell from 49 to 16 after detailed
placement (the rest are the hub's own synthesized buffers in its slot), and the legalizer's
largest move fell from 30.0 to 4.2 um.

The global route's congestion allowance (run 8) is dropped, so the stage fails again on any
overflow left. The tree's hold repair now follows the delay cells with a pass of BUFx2.

Run 9 was also routed in detail, as a fallback, in a build folder of its own.

Run 9 in detail
---------------

Routed in detail at 8 threads in its own build folder, run 9 took 64 minutes and 18.7 GB and
ended with 4 router markers, all M2 spacing on one net, against the notch's obstruction:

.. code-block:: text

   violation type: Metal Spacing
     srcs: obstruction: ... net:net6138
     bbox = (116.5190, 266.1300) - (116.5320, 266.1480) on Layer M2
     bbox = (116.5190, 282.5280) - (116.5320, 282.5460) on Layer M2

``net6138`` runs from a delay cell at (115.3, 283.4) um to a port buffer at (114.9, 262.8) um,
in the 3.9 um of rows between west 3's halo and the notch's west edge. No cell lies within 60 nm
of either notch edge. The M3 tracks sit at 0.009 + 0.036 k um, so the last one before the edge
at 116.532 um is at 116.505 um: its wire keeps the 18 nm that M3 needs, but a via there has an
M2 enclosure that ends at 116.519 um, 13 nm from the edge. Top run 5's four markers (M2 and M4,
61 nm from the edge) were of the same kind. The router treats the track as free and cannot
repair the via, so the geometry changes instead: ``flow/katabatic/notch_band.tcl`` blocks one
pitch of M3 and of M5 along the west edge, which takes the last track of each vertical layer
and leaves the horizontal layers, and the link pins on M4 and M6, as they are. The ECO stage
puts the band into a routed database and routes again the nets with markers by the notch
(``flow/katabatic/eco_notch.tcl``); the floorplan takes the band after run 10.

Run 10
------

Run 10 is run 9 with ``off_tiles.tcl``, the flow's 30 congestion iterations and the second hold
pass after the tree, built at commit ``01b4ae2``. The route stage's command had the cell list of the flow call in single
quotes inside single quotes, so the shell ended the command early and the flow ran its default
target: the detailed route ran as intended (48 minutes, 18.7 GB, 8 threads, 0 markers at
iteration 7), but the stage then went on to the final report without its hook and stopped on
ODB-1111. The command is in double quotes now; the route's database was copied to
``5_2_route_drt.odb`` and the stage's stamp written as the stage writes it, and ``make final-top``
went on from there.

.. list-table:: Run 10 by stage (SS unless noted)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - after the tree
     - +0.7
     - +12.1
     - hub registers 580 to 673 ps, register tree within 7.5 ps of the core tree
   * - global route
     - -12.0 (``u_tile[6]/rst_n``)
     - +15.0
     - 0 overflow after 19 iterations (174, 33 and 2 congested gcells at 5, 10 and 15)
   * - detailed route
     - -
     - -
     - 0 markers, 555,342 um of wire, 180,969 vias
   * - sign-off (recorded)
     - -36.2 (``pt_valid[5]`` into ``u_tile[5]``, 2 endpoints)
     - -9.4 (77 endpoints)
     - output setup -15.1 ps; TT hold -2.3 ps; shift hold -4.1 ps at FF

Its recorded sign-off ended in SIGNOFF FAIL: 23 checks passed; crossings, routing, constrained
and levels failed; slack, clocks and electrical stayed open. Routing and constrained failed only
because their pending rows from run 5 had nothing left to hold, and the rows are removed. The rest
of the recorded sign-off: DRC 0 on 192 of 960 windows, LVS by trace, IR 1.33% on VDD and
1.23% on VSS (limit 2.0%), power 91.2 mW, routing, placement, grid, equivalence, bench, gate-level
simulation, coverage and mutants pass. Clocks: the port registers lie within 52.1 ps of the mean
(7 of 90 over 44.4 ps, all ``u_stale_count.events_q``), and one clock pin reads 84.2 ps at TT
(run 5: 125.6 ps and 144 pins). The crossings check failed on the entry for the register chain's
last flop and ``scan_out``: since ``scan_out[34]`` is timed on ``reg_clk`` there is no crossing
there, and the entry is removed. The levels check failed because the tile's last sign-off report
predates its ``tool:`` row. After the tile's sign-off was run again (SIGNOFF OPEN, 26 passed, open
on the sdc driver rows only) and the stale rows and entry were removed, ``signoff run --only
crossings,routing,constrained,levels`` on the same database passed crossings, routing and
constrained, and left levels open on the tile's open item; so the top of run 10 stands open on
slack, clocks, electrical and levels.

Electrical: 180 pins over the 0.32 ns slew limit at SS, 47 at TT and 30 at FF. Of the first 101
that a probe located, 79 are port buffer inputs: 56 of them east 0's buffers, which this run had
put beside east 0's pins so that the BUFx4 outside drove 130 to 175 um of M7 (0.40 to 0.53 ns),
and 23 on west links whose buffers sat 60 to 110 um from their ports; 9 are delay cells that the
hold repair put on such port nets, and 13 are output buffers. The worst setup path is the same
net: 158.5 ps from ``pt_valid[5]`` through 40.6 fF before its buffer.

Own checks on run 10's database: channels, bumps, SLVT share and utilization pass
(``make check-targets``); the scan shift passes through 35 chains and 27,939 flops; the
per-instance IR drop passes at 1.355% worst (VSS, ``u_tile[4]``); flat timing fails:

.. code-block:: text

   flat func SS: setup WNS -0.0699 TNS -0.3811, hold WNS 0.0129 TNS 0.0000 ns: FAIL
   flat func FF: setup WNS 0.1355 TNS 0.0000, hold WNS -0.0043 TNS -0.0143 ns: FAIL
   flat shift SS: setup WNS 0.1660 TNS 0.0000, hold WNS 0.0171 TNS 0.0000 ns: PASS
   flat shift FF: setup WNS 0.4684 TNS 0.0000, hold WNS -0.0044 TNS -0.0124 ns: FAIL

Flat and hierarchical timing differ by 33.7 ps on the worst path. 25.8 ps of it is the input
delay's reference: the SDC counts port budgets from the mean clock arrival at the registers, which
flat timing takes over the tiles' registers as well (0.6467 ns against 0.6209 ns). The rest is
the tile's link clock gate enable path at the pin's 105 ps edge, which the tile's view gives
8 ps faster.

The ECO trial on run 9
----------------------

The ECO stage with ``eco_notch.tcl`` on run 9's routed database read setup -15.3 ps and hold
-19.3 ps before its edits, put the band in and unwired ``net6138``. Its first pass then read
239 markers: other nets' wires already lay on the tracks that the band blocks, and they were
not routed again. The repair passes over the whole top took over 20 minutes each, and the
trial was stopped after 40 minutes. The band belongs in the floorplan, ahead of routing; a
routed database without it can't take it by this ECO.

Run 11
------

Run 11 keeps each notch port buffer within reach of its port (``link_buffers.tcl``): the buffers
of links across east 2 go to the channel right under east 2, 62 to 70 um from their ports, as
east 1's were in run 10 without a slew miss, and any other notch port buffer more than 60 um from
its port is pulled back to 50 um. At placement it moved 1,040 buffers under east 2 and pulled
1,340 others back by 45.2 um on average; the resizer then found 1,177 slew violations (279 in
run 10) and inserted 1,935 buffers, and ``off_tiles.tcl`` moved 2,826 cells off the tiles.

After the tree, run 11 read setup +3.3 ps at SS and hold +11.9 ps at FF. Global routing did not
converge: 637, 451, 314 and 282 congested gcells at iterations 5, 10, 15 and 20, against 174, 33
and 2 in run 10, and it was stopped at iteration 21. At iteration 20, 229 of the 282 lay in
x = 100 to 120 um, y = 330 to 370 um, by west 4 and west 5 at the notch's west edge, and 26 at
the notch's south-west corner. The west links' buffers, pulled to 50 um of their ports, now sit
in the few microns of rows between the west column and the notch edge, where the links turn into
their channels. The rule for the west links is wrong as it stands: the next attempt keeps the
move under east 2 (whose channel routed in run 10) and gives the west port nets their reach by
repair along the channel instead of by placing their buffers by the edge.

``link_buffers.tcl`` is therefore back at run 10's version (byte for byte, so that the flow
rebuilds run 10), and run 11's version stays in the history at ``8c04f2c``.

Hand-off views of run 10
------------------------

``make handoff HANDOFF_FLOW= HANDOFF_RUN="top run 10"`` wrote every view of both levels. Of the
read-backs, 37 passed and two failed, both in the top's shift mode at FF: OpenSTA on the written
netlist, SPEF and SDC read setup 455.62 ps against sign-off's 472.05 ps (-16.43 ps) and hold
0.54 ps against -4.15 ps (+4.69 ps), where the tolerance is 2 ps. The func mode and the tile
agree within 1 ps. No manifest was written from this run.

The cause: each mode SDC counts its port delays from the hub registers' mean clock arrival
(``at_mean_arrival``), which the timer writes out as the clock pin of the register nearest that
mean. The hand-off wrote one SDC a mode, measured at SS, where that register in shift was
``u_stale_count.events_q[5]``; at FF sign-off measures again and takes
``u_reg_sync.status_overflow[6]``. ``scripts/handoff/views.sh`` now writes one SDC for each mode
and corner, each in a session with only that corner loaded. Written so at FF from run 10's
database and read back with the same netlist and SPEF, the shift mode gave setup 472.05 ps and
hold -4.15 ps, equal to sign-off's to 0.01 ps.
