Katabatic-RE design review
==========================

Before any design work, the plan went to an independent review that saw only the requirements
and the plan. Concrete cases were worked through it: area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Only faults that could be shown with a failing case were kept. The plan was
then fixed, and each fix now stands in ``doc/plan.rst`` or ``doc/interface.rst``. A later change to
the architecture gets the same review.

Runs named "bench run" are runs of the top-level testbench (``+test=NAME``). All of them
(workload, traffic, slice, core_reset, reg_reset, stale, overflow, extremes, registers and cases)
pass on the RTL under sign-off's bench check, and its mutant check kills 30 of 30 and 20 of 20
mutants (``8381a4d``, ``runs/top_29_reset.rst``). Tile runs and function runs are recorded in ``runs/``. Entries marked
"planned" name a flow run that has not been made yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A commit's costs reached the tiles 4 to 8 cycles after acceptance, depending on its bin
       counts. A block that started 5 to 7 cycles after a commit got stale results on some
       transfers, whichever epoch it was tagged with.
     - high
     - The context unit always spends 4 bin cycles, so the latency is exactly 8 cycles to every
       tile. Commits are at least 8 cycles apart, and the interface gives the tagging rule in
       cycles.
     - bench run traffic (random counts, tags by the rule, no stale flag), bench run workload
       (latency of 8 measured)
   * - R2
     - A slice start sent over the asynchronous register port could land before or after the old
       slice's last commit. Bins then updated the wrong slice's states and epochs changed places.
     - high
     - A first-of-slice bit on the commit link. The slice parameters are written ahead and copied
       into the core by handshake, and the flagged commit starts from their initial states. Each
       commit has exactly one epoch.
     - bench run slice
   * - R3
     - With a minimum reset pulse, the registered readies fell 2 to 3 cycles after the pin, so
       logic that was being reset still accepted commits and points.
     - medium
     - Every ready, valid and acknowledge is gated by the reset register of the logic behind it.
       The interface gives the cycles in which each port closes and reopens, and says that earlier
       transfers are dropped.
     - bench runs core_reset and reg_reset, and the closed-port check in every run
   * - R4
     - After a core reset alone, the unit restarted its epoch count while search kept its own, so
       every later transfer was stale or quietly used a set one block old.
     - medium
     - Mode decision owns the epoch count and sends it with every commit. The tiles' slots have
       valid bits that the reset clears, and transfers are stale until the first set after the
       reset arrives.
     - bench run core_reset
   * - R5
     - A bi-predicted affine block codes 12, 12 and 2 bins in these contexts, more than the 4, 4
       and 2 that a commit carries, and would need 16 bin cycles.
     - medium
     - Affine AMVP is out of scope and the interface says so. Higher counts apply the first 4, 4
       and 2 bins and are counted as overflow.
     - bench run overflow
   * - R6
     - The stale counter in the register domain had no source, and up to 8 stale transfers a cycle
       cannot be counted through a synchronizer.
     - low
     - A saturating counter in the core domain counts the stale rate-link handshakes, and the
       register port reads a snapshot of it through the handshake.
     - bench run stale
   * - R7
     - With no bumps in the notch, the tiles beside it are fed from one side only. With the top's
       share at 1.8%, a grid sized for the mean drop could not close there.
     - high
     - The grid is sized for the worst-fed instance, west 3 (``u_tile[2]``) beside the notch's
       west edge. The 2.4% at the workload's power is split 0.4% to the tile and 2.0% to the top.
       M8 and M9 carry the densest grid that the kit's DRC deck allows (2 um straps 1 um apart, 33%
       of each layer per rail, against the 46% first planned). The outer bump column lies 13.5 um
       from the east edge and the outer row 21.4 um from the north edge.
     - top run 5: sign-off's static drop of the top, fed at the bumps, is 1.62% (11.3 mV)
       against its 2.0%, and the
       per-instance report (``make instance-ir``) gives at most 1.222% at 1.25 times the
       workload's power, top and tile summed (VSS at ``u_tile[4]``, west 5), against 3%
   * - R8
     - With the link pins on the tile's short edge, the east column's links had to cross east 2 on
       M7 alone, at 94% of its tracks and over 100% at ``POINTS`` = 8, and five tiles' pins
       crowded the central channel.
     - high
     - All tile pins are on the long north edge, and every tile is turned to face its feed (MY,
       and R180 for west 5). The plan counts every cut per layer, and ``POINTS`` is capped by the
       count.
     - partly by the first placement of the top (2,615 pins on the notch's west edge, 1,569 on its
       south edge). The cut count with the straps as built gives 76% and 77% at ``POINTS`` = 8,
       over the 75% rule (plan, section Routing cuts). Top runs 4 and 5 route globally with no
       overflow, with the congestion map and the cut count (``make congestion-top``), and run 5
       routes in detail to 4 markers at the notch. Recounted at the outline of freeze on top
       run 10's global route (``runs/top_09_strip.rst``): 789 wires over east 2 on 1,502 free
       tracks (53%), 642 over west 3 (43%), 466 over east 1 (31%), and 3,420 wires into the
       west column on 3,425 free tracks; no overflow, and run 10 routes in detail with no
       marker. Top run 12 (``runs/top_12_links.rst``): 784 over east 2 (52%), 649 over west 3
       (43%), 543 over east 1 (36%) and 3,295 into the west column on 3,425; no overflow, and
       no marker in detail.
   * - R9
     - 58% of a 4,600 um² core leaves 0.069 um² a cell for the 20,000 cells beside the flops,
       less than ASAP7 logic takes, and the area grows 8 to 24% from the scan netlist to routing.
     - medium
     - The outline is the measured scan-netlist area times the growth, divided by 0.58, on the
       strap pitch. This gives a core of 108.0 um × 54.0 um (die 110.16 um × 56.16 um) and a top
       die of 238.464 um × 396.360 um.
     - tile run 3 (2,811 um² of scan netlist, core 108.0 um × 54.0 um), tile run 4 (2,911 um²
       placed, 49.9% utilization) and the routed tile (``make check-utilization``: 2,866 um² of
       scan netlist, 12.2% growth, 55.5% of the core).

Second review
-------------

A second review of the plan, before the RTL, found five more cases. Each is settled in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - The initial states' costs never reached the tiles before a slice's first block was
       searched, so the first blocks of a slice had no fresh set to be tagged with.
     - high
     - Mode decision sends a slice-start commit (``cm_first`` = 1, all counts 0) before the
       slice's first block is searched, and its set carries the initial states' costs under its
       own epoch (``doc/interface.rst``, section Commit link and context unit).
     - bench run slice
   * - R11
     - With ``cm_ready`` low for 8 cycles after a commit, a commit could be accepted only every 9
       cycles, slower than the shortest block.
     - high
     - ``cm_ready`` is low for 7 cycles, so commits can be accepted in cycles 0, 8, 16 and so on.
     - bench run workload, in which a commit offered every 8 cycles is never kept waiting, at 64
       points a cycle and a latency of 8
   * - R12
     - Writing the next slice's shift indices changed the adaptation of the slice that was still
       committing.
     - medium
     - The active shift indices are loaded only by a first-of-slice commit.
     - bench run slice
   * - R13
     - It was open whether a core reset alone cleared the core's copy of the slice parameters.
     - medium
     - The reset clears the copy, and a handshake round launched after the release reloads it
       from the register file before ``cm_ready`` rises. The reset does not move the handshake's
       acknowledge, so the counter snapshot stands still while the register side takes it. While
       the core is in reset with its side of the handshake idle, the snapshot takes the cleared
       counters, so ``COUNTS`` never returns a snapshot that has not been loaded.
     - bench run core_reset (power-up with the core held in reset and ``COUNTS`` read through its
       release, writes during a 400-cycle reset, power-up programmed before the core's release,
       register resets overlapping the release, pulses of 4 to 13 cycles in every phase of the
       round), with the snapshot and capture assertions in ``rtl/reg_sync.sv``; that run from an
       all-ones and two random starts (``make check-bench-starts``)
   * - R14
     - Predictors rounded to quarter-pel by the sender and again in the tile could give a
       different MVD from VVC's. A predictor of 9/16 pel under integer AMVR rounds to 1 pel once,
       but to 0 through quarter-pel.
     - medium
     - Predictors are carried at 1/16 pel in 18 bits and rounded once, in the tile.
     - the model's unit test of the 9/16-pel case, and bench run extremes

Review of the design as built
-----------------------------

The changes made while the design was built (``POINTS`` = 8, every tile pin on the north edge,
5.4 um tile straps, sparser M8 and M9, the slice-start commit) were reviewed by one reviewer with
the requirements, the plan and the interface only.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - A slice-start commit needs a commit slot of its own. It cannot go before the old slice's
       last commit, because that commit would then update the new slice's initial states. After
       it, the new slice's first two blocks are priced with the old slice's costs, and at blocks
       of 8 cycles the commit backlog grows by one block at every slice.
     - medium
     - ``cm_ready`` is low for 3 cycles after a commit, so a slice-start commit fits between two
       blocks 8 cycles apart. It only latches the initial states and shift indices and broadcasts
       their costs under its own epoch, and the slice's first block commit (the second with
       ``cm_first`` set) loads them as the base of its first bin cycle. Each cost set still leaves
       6 cycles after its commit, with the epoch carried along (``doc/interface.rst``, section
       Slices).
     - bench runs slice_boundary and slice, passing on the changed RTL (every block commit
       accepted when offered, 96 fresh transfers a boundary priced with the new slice's initial
       costs)
   * - R16
     - The cut count left out each tile's own control bundle. Over east 2 it is 1,133 wires on
       1,502 free tracks (75.4%), over west 3 up to 77.2%, and sparser tile M6 straps free no
       M7 track.
     - medium
     - Settled at ``POINTS`` = 8. Most of the stall in top run 2 came from the global router,
       which halves M6 over a macro's M5 blockage. The top now blocks the tiles' M5 itself and
       reads an abstract whose M5 blockage covers only the pin band, west links sit on open
       tracks only, and east 2's link pins sit above its own pins. The route then has no
       overflow.
     - top runs 2 to 4 (global route, congestion maps and cut counts); recounted at the outline
       of freeze on top runs 9 and 10 (``runs/top_09_strip.rst``): every cut routes with no
       overflow, the west entry at 3,420 wires on 3,425 free tracks; top run 12: 3,295 on 3,425,
       no overflow (``runs/top_12_links.rst``)
   * - R17
     - Pin slots on the notch edges were counted before the straps. After the M7, M5 and M6
       straps the edges are 79% to 84% full rather than three quarters.
     - low
     - The top's M5, M6 and M7 straps stop 0.5 um short of both notch edges (a pin length and a
       spacing). Recounted on the outline at freeze: 2,615 west links on 3,105 open slots (84%),
       and 1,046 M7 links of east 0 and east 1 on 1,568 slots (67%) beside east 2's 523 links on
       the M5 tracks above their own pins.
     - top run 8 (floorplan log)
   * - R18
     - The ``pt_ready`` rule counted transfers dropped by a core reset, so it would never reopen.
     - low
     - The rule counts only transfers accepted since the last core reset (``doc/interface.rst``).
     - bench run core_reset
   * - R19
     - After a core reset a ``COUNTS`` read could return the snapshot from before the reset,
       and a later read a smaller value, against the rule that counts never decrease.
     - low
     - The interface now gives that window (until the first round after the reset, within 24
       ``reg_clk`` cycles after the later of the two domains' release edge 2).
     - bench runs core_reset and stale
   * - R20
     - A bi-predicted affine AMVP block codes more bins than a commit carries.
     - low
     - Affine AMVP is out of scope and the interface says so. Counts above the limits are
       applied in part and counted.
     - bench run overflow
