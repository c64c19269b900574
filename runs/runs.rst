Runs
====

Each row is a run that decided something. Slacks are at SS in func mode, before the clock tree
unless the stage says otherwise. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - tile 1
     - rate_tile, POINTS 6
     - detailed placement
     - -49.2
     - -360
     - -
     - -
     - -
     - 2,367 synth
     - ``tile_01_supplies.rst``
   * - tile 2
     - rate_tile, POINTS 6
     - detailed placement
     - -46.8
     - -4,161
     - -
     - -
     - -
     - 2,067 synth
     - ``tile_02_scan_enable.rst``
   * - tile 3
     - rate_tile, POINTS 8
     - detailed placement
     - -36.6
     - -1,724
     - -
     - -
     - -
     - 2,862 placed
     - ``tile_03_points8.rst``
   * - tile 4
     - rate_tile, POINTS 8
     - detailed placement
     - +35.5
     - 0
     - -0.3 (ideal clock)
     - -
     - -
     - 2,911 placed
     - ``tile_04_rate_link.rst``
   * - tile 5
     - rate_tile, POINTS 8
     - sign-off
     - +5.6
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 3,238 cells, 55.5%
     - ``tile_05_route_signoff.rst``
   * - tile 6
     - rate_tile, POINTS 8
     - sign-off
     - +6.2
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 3,215 cells, 55.5%
     - ``tile_06_ir.rst``
   * - top 1
     - katabatic
     - detailed placement
     - -88.9
     - -360
     - -1.2 (ideal clock)
     - 0.099 (placement)
     - -
     - 1,183 placed cells
     - ``top_01_place.rst``
   * - top 2
     - katabatic
     - global route (stopped)
     - -1.6 (after the tree)
     - -2.6
     - -16.5 (FF)
     - 8,700 (stalled)
     - -
     - 17,040 cells
     - ``top_02_global_route.rst``
   * - top 3
     - katabatic
     - global route (stopped)
     - -72.7 (after the tree)
     - -
     - -
     - 690 (stalled)
     - -
     - -
     - ``top_03_global_route.rst``
   * - top 4
     - katabatic
     - global route
     - +0.8
     - 0
     - -6.8 (FF)
     - 0
     - -
     - 19,039 cells, 54.6%
     - ``top_03_global_route.rst``
   * - top 5
     - katabatic
     - GDS and sign-off
     - -10.8 (sign-off)
     - -21.1
     - -4.8 (FF, flow)
     - 0
     - 4
     - 19,039 cells, 54.6%
     - ``top_04_route.rst``
   * - top 5 ECO 1
     - katabatic
     - ECO (stopped, DPL-0033)
     - -3.3 (extracted)
     - -6.2
     - -8.5 (FF)
     - -
     - -
     - -
     - ``top_04_route.rst``
   * - top 5 ECO 2
     - katabatic
     - ECO detailed route (stopped)
     - -3.3 (extracted)
     - -6.2
     - -8.5 (FF)
     - -
     - 373,098 at 30% of iteration 0
     - -
     - ``top_04_route.rst``
   * - top 6
     - katabatic
     - global route (stopped)
     - -6.0 (after the tree)
     - -41.2
     - -12.5 (FF, still repairing)
     - -
     - -
     - -
     - ``top_04_route.rst``
   * - tile 7
     - rate_tile, outline at freeze
     - detailed route (stopped)
     - -18.3 (global route)
     - -36.4
     - +10.0 (FF, 3,190 hold buffers)
     - 0
     - -
     - 59.0%
     - ``tile_07_outline.rst``
   * - tile 8
     - rate_tile, outline at freeze
     - sign-off
     - +1.4
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 3,171 cells, 57.7%
     - ``tile_07_outline.rst``
   * - top 7
     - katabatic, tile 8
     - global route (stopped at iteration 20 of 30)
     - -3.1 (after the tree)
     - -3.1
     - +13.3 (FF)
     - 3,557 after 4 iterations
     - -
     - -
     - ``top_05_hub.rst``
   * - top 8
     - katabatic, tile 8
     - global route (GRT-0232, EST-0005, GRT-0116 in the flow's incremental routes)
     - -12.1 (after the tree)
     - -23.0
     - +13.5 (FF)
     - 31
     - -
     - -
     - ``top_05_hub.rst``
   * - top 9
     - katabatic, tile 8
     - detailed route (fallback, own build folder); ECO trial stopped
     - -94.0 (global route)
     - -118.2
     - +15.0 (FF, global route)
     - 0
     - 4 router markers
     - -
     - ``top_09_strip.rst``
   * - top 10
     - katabatic, tile 8
     - sign-off (recorded)
     - -36.2 (extracted)
     - -40.6
     - -9.4 (FF)
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_09_strip.rst``
   * - top 11
     - katabatic, tile 8
     - global route, stopped at iteration 21
     - +3.3 (after the tree)
     - 0
     - +11.9 (FF, after the tree)
     - 282 congested gcells
     - -
     - -
     - ``top_09_strip.rst``
   * - top 12
     - katabatic, tile 8
     - sign-off (record renewed on slack only)
     - +8.1 (extracted)
     - 0
     - -11.0 (FF)
     - 0
     - 0 router markers, DRC 0
     - 92,377 bounding box
     - ``top_12_links.rst``
   * - top 13
     - katabatic, tile 8
     - sign-off (recorded)
     - +12.6 (extracted)
     - 0
     - -11.1 (FF)
     - 0
     - 0 router markers, DRC 0
     - 92,377 bounding box
     - ``top_12_links.rst``
   * - tile 8, rebuilt
     - rate_tile, POINTS 8
     - sign-off (recorded)
     - +1.4 (extracted)
     - 0
     - +7.2 (FF)
     - 0
     - DRC 0
     - 5,883 die, 57.7%
     - ``top_14_clock_model.rst``
   * - top 14
     - katabatic, tile 8
     - sign-off (recorded)
     - -7.5 (extracted)
     - -8.4
     - -12.3 (shift FF)
     - 0
     - 0 router markers, DRC 0
     - 92,377 bounding box
     - ``top_14_clock_model.rst``
   * - top 15
     - katabatic, tile 8, hold margin 30 ps
     - global route (stopped in detailed route)
     - -297.9 (estimate, stage report)
     - -1,310.8
     - +20.9 (estimate)
     - 0
     - -
     - 92,377 bounding box
     - ``top_14_clock_model.rst``
   * - top 24
     - katabatic, tile 8, rebuilt from an empty build folder at 3a0be44 (the release candidate,
       tile calibration 23.5 ps); ECO rounds 1 to 5
     - final report (ECO round 5: -33.5 on its own extraction)
     - -30.7 (u_tile[6]/rt_ready, from round 1's limit buffer)
     - -30.7
     - +1.9
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_24_release.rst``
   * - top 25
     - katabatic, tile 8, rebuilt from an empty build folder (the release run of 1.0; flow at
       07c5c03, sign-off at 5a3354f); ECO rounds 1 to 5
     - sign-off (SIGNOFF OPEN, open: levels); flat timing fails (-17.6 setup at SS, -8.2 hold at FF)
     - +0.3 (rt_ready[6] into u_tile[6], sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0 (15 edges left to the router by the ECO's incremental global route)
     - 0 router markers; DRC and LVS pass
     - 92,377 bounding box
     - ``top_25_release.rst``
   * - top 26
     - katabatic, tile 8; views with derated input checks as transition tables and without the
       SDC's output load, a drive buffer at each tile clock pin; ECO rounds 1 to 4
     - sign-off (SIGNOFF OPEN, open: levels); flat timing fails (-6.2 setup at SS, hold passes);
       port agreement fails by one offset (9.3 ps at SS), the views' clock transition
     - +3.3 (rt_ready[6] into u_tile[6], sign-off)
     - 0
     - +3.6 (FF, shift, sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 92,377 bounding box
     - ``top_26_views.rst``
   * - top 27
     - katabatic, tile 8; run 26's flow with the views written at a 22 ps clock transition; ECO
       rounds 1 to 5
     - sign-off (SIGNOFF OPEN, open: levels); flat timing fails (-0.1 setup at SS, hold passes);
       port agreement fails by up to 30.0 ps, the hierarchical reference 21 ps before the mean
     - +4.5 (core_reset_q into u_tile[7], sign-off)
     - 0
     - +8.0 (FF, func, sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 92,377 bounding box
     - ``top_27_views22.rst``
   * - top 28
     - katabatic, tile 8; run 27's flow with the hub's gated trees balanced (``fc20cc4``)
     - detailed route (own extraction, before any ECO); the ECO and sign-off not finished
     - -2.4 (pt_valid[5])
     - -2.4
     - -11.9 (FF)
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_27_views22.rst`` (What follows)
   * - top 29
     - katabatic, tile 8 rebuilt; RTL with the core reset's handshake mended (``bd91fad``); run 28's
       flow, global route with nothing of M6 kept back (``01de439``) and hold repaired to 0 ps
       there (``17c9f82``)
     - detailed route, stopped in its 46th iteration; the ECO and sign-off not run
     - -40.8 (u_tile[4]/rst_n, global route estimate)
     - -100.1
     - +0.0 (estimate)
     - 0 (3 gcells of M6 over at 10% and 5% kept back)
     - 3 M6 shorts at u_tile[4]'s south-east corner (router, iterations 27 to 46)
     - 92,377 bounding box
     - ``top_29_reset.rst``
   * - top 30, trial
     - katabatic, tile 8; run 29 with each west tile's ports in nested order and 10% of M6 and M7
       kept back (``f351896``)
     - global route; its slew repair held over 20 minutes in the router's maze search, twice
     - -118.3 (clock stage)
     - -1,350
     - +13.1 (clock stage)
     - 0 after 15 to 20 iterations
     - -
     - 92,377 bounding box
     - ``top_29_reset.rst``
   * - tile 8, again
     - rate_tile at its outline, rebuilt from an empty build folder; the hub RTL of ``27005da``
     - sign-off (SIGNOFF OPEN, open: sdc ``tool:`` row)
     - +1.4 (sign-off)
     - 0
     - +7.2 (sign-off)
     - -
     - 0
     - 5,883.3 die
     - ``top_29_reset.rst``
   * - top 32
     - katabatic, tile 8; RTL of ``983795b`` (the counter snapshot at power-up); ECO round 1 at
       ``75fc75b``, rounds 2 to 5 with the detour rule (``19fa279``)
     - sign-off (SIGNOFF OPEN, open: levels); flat timing passes (+2.9 setup at SS); port
       agreement fails by up to 16.4 ps
     - +7.8 (sign-off)
     - 0
     - +6.4 (FF, sign-off)
     - 0 after 12 iterations
     - 0 router markers; DRC and LVS pass
     - 92,377 bounding box
     - ``top_32_snapshot.rst``
   * - top 31
     - katabatic, tile 8; RTL of ``27005da``; nested port order (``f351896``), M6 0% and M7 5% at
       global route (``4ab20a5``), ECO rounds 1 to 5, round 6 with the clock-sink rule
       (``17d827f``), round 7 with ``eco_rt_ready4.tcl`` (``a9d11e6``)
     - sign-off (SIGNOFF OPEN, open: levels); flat timing passes (+15.6 setup at SS); port
       agreement fails by up to 20.8 ps, the two references 10.6 to 16.3 ps apart in func
     - +27.7 (sign-off)
     - 0
     - +6.5 (FF, sign-off)
     - 0 after 11 iterations
     - 0 router markers; DRC and LVS pass
     - 92,377 bounding box
     - ``top_31_reset.rst``
   * - top 23, second trial
     - katabatic, run 17's placement, the tiles aimed 23.5 ps ahead of the hub at the clock stage
     - detailed route (own extraction, before any ECO)
     - +4.3
     - 0
     - -8.0 (FF)
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_23_eco.rst``
   * - top 23, first trial
     - katabatic, run 17's placement, the hub's register tree delayed 23.5 ps at the clock stage
     - ECO round 1 (own extraction)
     - -18.8
     - -
     - -18.6
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_23_eco.rst``
   * - top 23
     - katabatic, tile 8, run 22 after its sixth round, then ECO round 7 (a buffer takes the far
       load of rt_ready[6]'s wire; pt_valid[5]'s port wire routed again on M6 and M7 guides)
     - sign-off (recorded)
     - +11.9 (extracted)
     - 0
     - +4.8 (FF); flat timing passes (+5.5 at SS)
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_23_eco.rst``
   * - top 23, first form
     - katabatic, run 22 after its sixth round, then a round 7 that split two single wires with
       buffers
     - sign-off slack, electrical and clocks (not recorded; flat timing -12.8 ps)
     - +11.9 (extracted)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_23_eco.rst``
   * - top 22
     - katabatic, tile 8, run 21 after its third round, then ECO rounds 4 to 6 (port buffers,
       delay cells, port-net names)
     - sign-off (recorded)
     - +11.9 (extracted)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_22_eco.rst``
   * - top 22, round 5
     - katabatic, the same after round 5
     - sign-off (recorded, then replaced by round 6's; structure failed on one port net's name)
     - +11.9 (extracted)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_22_eco.rst``
   * - top 21
     - katabatic, tile 8, run 17 routed, then the ECO in three rounds with the long nets' guides
     - sign-off (recorded)
     - +11.9 (extracted)
     - 0
     - +4.7 (FF)
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_20_eco.rst``
   * - top 21, round 2
     - katabatic, the same after two rounds
     - sign-off (recorded, then replaced by round 3's)
     - +13.8 (extracted)
     - 0
     - +4.5 (FF)
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_20_eco.rst``
   * - top 20
     - katabatic, run 17 routed, ECO with the output buffers' inputs left open (discarded)
     - sign-off slack, electrical and clocks (not recorded)
     - +14.9 (extracted, paths cut)
     - 0
     - -6.0 (shift FF)
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_20_eco.rst``
   * - top 19
     - katabatic, tile 8, run 17 routed, then the timing ECO
     - sign-off slack, electrical and clocks (not recorded)
     - -143.1 (extracted)
     - -1,306
     - +1.8
     - 0
     - 14 router markers
     - 92,377 bounding box
     - ``top_18_eco.rst``
   * - ECO trial
     - katabatic, run 17 routed, first version of the ECO
     - ECO detailed route
     - -81.0 (stage's own extraction)
     - -273.6
     - -1.5
     - -
     - 8 router markers
     - -
     - ``top_18_eco.rst``
   * - top 18
     - katabatic, tile 8, tile outputs limited from placement
     - global route, incremental route after repair (stopped)
     - -
     - -
     - +7.0 (tree)
     - 0 after 42 iterations
     - -
     - 92,377 bounding box
     - ``top_18_eco.rst``
   * - top 17
     - katabatic, tile 8, tile-input drivers sized up
     - sign-off slack, electrical and clocks (not recorded)
     - -23.4 (extracted)
     - -23.4
     - -20.2 (shift FF)
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_14_clock_model.rst``
   * - top 16
     - katabatic, tile 8
     - sign-off slack, electrical and clocks (not recorded)
     - -14.2 (extracted)
     - -14.2
     - -18.4 (shift FF)
     - 0
     - 0 router markers
     - 92,377 bounding box
     - ``top_14_clock_model.rst``
   * - tile ECO A
     - rate_tile, tile 8, 5 hold buffers
     - ECO detailed route (191 of 21,349 nets)
     - -7.4 (stage's own extraction)
     - -11.4
     - +8.3
     - -
     - 0 router markers
     - -
     - ``eco_01_incremental.rst``
   * - tile ECO C
     - rate_tile, tile 8, the stage's own repair
     - ECO (no net rerouted)
     - -0.6 (stage's own extraction)
     - -0.6
     - +7.2
     - -
     - 0 router markers
     - -
     - ``eco_01_incremental.rst``
   * - function 1
     - katabatic
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - ``function_01.rst``
