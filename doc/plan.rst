Katabatic-RE plan
=================

Katabatic-RE is the motion-vector-difference rate estimator of an H.266/VVC encoder's mode
decision. For every motion vector that motion search proposes, it estimates in 1/256-bit units how
many bits the motion vector difference (MVD) and the predictor flag would cost in the CABAC
bitstream, for both AMVP predictors, and returns the cheaper one. It is built in ASAP7 at 1.125 GHz
as eight identical hardened tiles (``rate_tile``) and a top (``katabatic``) that holds the context
unit, the register port and clock, reset and test control. The ports and registers are specified
in ``doc/interface.rst``.

Function
--------

Rates
~~~~~

For each slot *s* with its mask bit set, and each predictor *p* in {0, 1}, the tile computes both
components *c* in {x, y} as follows. All arithmetic is exact (no wrap).

1. The AMVR shift in 1/16-pel units is ``shift = {2, 3, 4, 6}[amvr]``.
2. The candidate in 1/16 pel is ``mv = (centre + offset) * 4``.
3. The predictor is rounded once, as VVC rounds motion vectors, with ties toward zero:
   ``half = 1 << (shift - 1)`` and ``pr = ((pred + half - (pred >= 0 ? 1 : 0)) >> shift) << shift``.
4. The MVD is ``v = (mv - pr) >> shift`` (arithmetic shift, rounding toward minus infinity). With
   the ranges of the header, ``|v|`` is at most 98,304. Motion search offers candidates on the
   AMVR grid, and any other candidate gets the rate of the floored MVD.
5. The component is binarized as in VVC ``mvd_coding``. The greater-than-zero bin is
   ``v != 0``. When ``v != 0`` the greater-than-one bin ``|v| > 1`` and a sign bin follow, and
   when ``|v| > 1`` the remainder ``|v| - 2`` follows as a first-order Exp-Golomb code with
   ``2 * floor(log2 |v|)`` bins.
6. The component's cost is ``C0[v != 0]``, plus ``C1[|v| > 1] + 256`` when ``v != 0``, plus
   ``512 * floor(log2 |v|)`` when ``|v| > 1``. ``C0[b]`` and ``C1[b]`` are the costs of bin value
   *b* of the greater-than-zero and greater-than-one contexts in the selected cost set, and each
   bypass bin costs 256.

The rate of predictor *p* is ``CF[p] + cost(x) + cost(y)``, where ``CF[p]`` is the cost of the
predictor-flag bin with value *p*. The slot's rate is the smaller of the two and its index is the
predictor that gave it, 0 on a tie.

A component costs at most 2,048 + 2,048 + 256 + 512 × 16 = 12,544 with the table's costs, so a
rate is at most 2,048 + 2 × 12,544 = 27,136. Even with any 12-bit costs on the broadcast it stays
below 37,372, so a rate always fits in 16 bits and no saturation is needed.

Cost table
~~~~~~~~~~

A context's probability of a 1 bin is the 15-bit value ``P1 = pStateIdx1 + 16 * pStateIdx0`` (the
``pState`` of VVC's arithmetic coder), and of a 0 bin ``P0 = 32767 - P1``. The cost of bin value
*b* is ``T[Pb >> 8]``, where the 128-entry table is

``T[k] = round(256 * -log2((k + 0.5) / 128))``,

rounded half up. ``T[0]`` is 2,048 and ``T[127]`` is 1, so every cost fits in 12 bits.
``model/katabatic_model.py`` computes the table and writes ``rtl/cost_table_pkg.sv`` from it.

Context initialization and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each context's initial state in a slice comes from its init value *i* and the slice QP, as VVC
computes it:

- ``m = (i >> 3) - 4`` and ``n = (i & 7) * 18 + 1``
- ``pre = Clip3(1, 127, ((m * (Clip3(0, 63, QP) - 16)) >> 1) + n)``
- ``pStateIdx0 = pre << 3`` (10 bits) and ``pStateIdx1 = pre << 7`` (14 bits)

Each context has its own adaptation shifts from its 4-bit shift index *k*:
``shift0 = (k >> 2) + 2`` and ``shift1 = (k & 3) + 3 + shift0``. A bin *b* updates the context as

- ``pStateIdx0 = pStateIdx0 - (pStateIdx0 >> shift0) + ((1023 * b) >> shift0)``
- ``pStateIdx1 = pStateIdx1 - (pStateIdx1 >> shift1) + ((16383 * b) >> shift1)``

A slice takes two commits with ``cm_first`` set. The slice-start commit computes the initial
states and takes the shift indices from the slice parameters, and keeps both in a latched copy
without touching the running states. It can therefore be sent while the old slice's last block is
still to be committed. The slice's first block commit then loads the running states and shift
indices from the latched copy and applies its own bins on top. The two are told apart by order, as
``doc/interface.rst`` (section Slices) states, and that section also covers commits after a core
reset.

For example, with the reset parameters (QP 32, init value 35 and shift index 4 everywhere), the
slice-start commit latches ``pre`` = 55, that is (440, 7040), and sends costs of 210 for a 0 bin
and 309 for a 1 bin in every context. A first block commit with one greater-than-zero bin of value
1 then moves that context to (512, 7185), whose costs are 236 and 277.

Cost set of a commit
~~~~~~~~~~~~~~~~~~~~

After a commit's bins are applied, the six costs are computed from the three contexts' states
(bin 0 and bin 1 of greater-than-zero, greater-than-one and predictor flag) and broadcast with the
commit's epoch number. A slice-start commit applies no bins, and its costs come from its latched
initial states.

Units and pipeline
------------------

Tile
~~~~

A tile accepts one point transfer per cycle and passes it down a fixed pipeline that never stalls.
The lanes share the transfer's header, its cost set and its rounded predictors, and each lane
prices one slot. Back-pressure from the rate link stops at the queue at the end of the pipeline,
which closes the point link early enough to keep every result already in flight.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - ``link_in``
     - input registers of the point link, and the ``pt_ready`` register, decided from the
       queue's free space
   * - ``epoch_store``
     - arrival register of the cost broadcast, the two newest cost sets with their epoch numbers
       and valid bits, and the selection by tag
   * - ``pred_round`` (4)
     - both predictors of the transfer rounded to its AMVR precision, shared by all lanes
   * - ``mvd_lane`` × ``POINTS``
     - candidate, MVD against both predictors, binarization, bin costs, both rates and the
       cheaper predictor
   * - ``rate_queue``
     - 7 results in acceptance order, held in a head register and a six-entry ring, with the
       head offered on the rate link

A transfer accepted in cycle *n* moves through the stages below. Only two of them can be seen at
the ports. The selection in *n* + 1 sets the tagging rule of ``doc/interface.rst``, and the rates
are first offered in *n* + 6.

.. list-table::
   :header-rows: 1
   :widths: 12 25 63

   * - Cycle
     - Unit
     - Work
   * - *n*
     - ``link_in``
     - transfer accepted and registered
   * - *n* + 1
     - ``epoch_store``, ``pred_round``, ``mvd_lane``
     - cost set chosen by the tag (stale on no match), predictors rounded, centre plus offset
   * - *n* + 2
     - ``mvd_lane``
     - candidate in AMVR steps, MVD of both components for both predictors
   * - *n* + 3
     - ``mvd_lane``
     - binarization: ``v != 0``, ``|v| > 1`` and the Exp-Golomb length
   * - *n* + 4
     - ``mvd_lane``
     - bin costs and the rate of each predictor
   * - *n* + 5
     - ``mvd_lane``
     - cheaper rate and its index, written into the queue
   * - *n* + 6
     - ``rate_queue``
     - result offered on the rate link

The queue depth follows from ``pt_ready`` being a register. A transfer can still be accepted in the
cycle in which ``rt_ready`` falls, five more are in the lane stages and one result waits at the
head, so 7 entries keep every result. With ``rt_ready`` high the queue holds one result, and the
same 7 entries keep ``pt_ready`` high at full rate.

The port budgets leave little time inside the tile, so the rate link's outputs come straight from
flops and the point link's ready is decided from registered state (tile run 4). The oldest result
sits in a head register that drives every rate-link output, and the six results behind it wait in
a ring. The head is cleared on the tile's reset request and whenever the queue runs empty, so the
rate-link fields are 0 while ``rt_valid`` is low. The ready register behind ``pt_ready`` takes the
next value ``pop | (ready & ~(accept & last_room))``, where ``last_room`` comes from registers
only, so ``rt_ready`` reaches it through one AND and one OR. A pop always leaves room, so this gives
the same result as comparing the free space after the pop.

Top
~~~

The top's own logic sits in the hub, in the slot at the south-west corner. It turns commits into
cost sets, carries the register port across to the core clock and distributes clocks, resets and
test control.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - ``ctx_unit``
     - the three contexts' running states and shift indices, the latched copy of a new slice's
       initial states and shift indices, bin sequencing and the cost table
   * - ``cost_bcast``
     - the broadcast register that drives the cost set to all eight tiles
   * - ``reg_port``
     - the register file on ``reg_clk`` and its request/acknowledge port
   * - ``reg_sync``
     - the continuous handshake that copies the slice parameters into the core and the counters
       back
   * - ``event_count`` (2)
     - the saturating stale and overflow counters in the core domain
   * - ``clk_rst``
     - the two clock muxes for shift and the reset synchronizer of each domain

Clock gates, clock muxes and synchronizers are instantiated through the wrappers ``clock_gate``,
``clock_mux`` and ``sync_bit``, which hold the kit cells. The design has no SRAM. Every flip-flop
has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one.

Commit latency
~~~~~~~~~~~~~~

Every commit takes the same path through the same registers, whatever its bin counts, so its cost
set reaches every tile exactly 8 cycles after acceptance. The limit is 10, and the bench run
workload measures 8 (function run 1).

.. list-table::
   :header-rows: 1
   :widths: 12 20 56 12

   * - Cycle
     - Unit
     - Work
     - Cycles
   * - 0
     - ``ctx_unit``
     - commit register loaded. A slice-start commit latches the initial states and shift indices,
       and a first block commit loads the shift indices from the latched copy
     - 1
   * - 1 to 4
     - ``ctx_unit``
     - one bin of each context per cycle, always four cycles. A first block commit takes the
       latched initial states as the base of its first bin cycle, and a slice-start commit applies
       no bins
     - 4
   * - 5
     - ``ctx_unit``
     - table index registered from the final states, or from the latched initial states for a
       slice-start commit
     - 1
   * - 6
     - ``cost_bcast``
     - costs looked up and registered for the broadcast
     - 1
   * - 7
     - ``epoch_store``
     - broadcast registered on arrival in every tile
     - 1
   * - 8
     -
     - set written into the older slot, and a transfer accepted in this cycle is the first to use
       it
     -
   * -
     -
     - total, against the limit of 10
     - 8

Each bin updates both estimates of its context in one cycle. This loop is never pipelined, which
is why the bins take one cycle each. If the broadcast needs a repeater register, it goes into every
branch alike and the latency becomes 9, still within the limit.

Overlapping commits
~~~~~~~~~~~~~~~~~~~

``cm_ready`` is low for the 3 cycles after each accepted commit, so a commit can follow another
after 4 cycles. Blocks still arrive at most once in 8 cycles, and the spare slot takes a slice's
slice-start commit without delaying any block. The port accepts any kind of commit 4 cycles after
any other, and the two then share the pipeline above. Take an ordinary commit in cycle 108 and a
first block commit in cycle 112. The commit in 108 applies its last bin at the edge that ends
cycle 112, the edge at which the first block commit is accepted, and it registers its table index
from the running states in cycle 113.

We therefore do not load anything into the running states at acceptance. The first block commit
loads the latched initial states in cycle 113 instead, through a mux at the head of the bin loop
that takes the latched copy in place of the running states. Its select and both inputs come from
registers, so the mux adds one gate to the loop and none to its late part, where the adders end.
Each context has its own reload flag to keep the select's fanout small. The shift indices, which
the last bin of the commit in 108 still needs in cycle 112, are loaded at the edge that ends it.

The epoch number follows its commit as well. It is held in the commit register until the last bin
cycle and then moves to the register that the broadcast reads in cycle 6, because a commit accepted
4 cycles later overwrites the commit register.

Sizes and rates
---------------

The clock follows the encoder's luma rate. An 8K120 stream carries 3.98 Gsample/s of luma, which
needs 995 MHz at four samples a cycle, and we run at 1.125 GHz to keep some headroom.

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - Quantity
     - Value
     - Derivation
   * - luma rate
     - 3.98 Gsample/s
     - 7680 × 4320 × 120
   * - cycle rate needed
     - 995 MHz
     - 4 luma samples a cycle
   * - core clock
     - 1.125 GHz (0.8888 ns)
     - 13% above 995 MHz
   * - shortest block
     - 8 cycles
     - smallest inter block of 32 luma samples (8×4 or 4×8)
   * - block commits
     - at most one in 8 cycles
     - one commit per block
   * - commits on the link
     - at most one in 4 cycles
     - room for a slice-start commit between two blocks
   * - points per tile
     - ``POINTS`` = 8
     - nearest 23,000 cells a tile within 4 to 8, from the first synthesis
   * - points per cycle
     - 8 × ``POINTS`` = 64
     - every tile accepts a transfer every cycle, 64 measured by bench run workload
   * - tile, planned
     - about 23,000 cells
     - estimate
   * - tile, as built
     - 18,232 cells, 2,616 um²
     - synthesized at ``POINTS`` = 8 (tile run 4)
   * - top's own logic, planned
     - about 14,000 cells
     - estimate
   * - top's own logic, as built
     - 4,900 cells, 580 um², 500 flip-flops
     - synthesized with the tile as a black box
   * - top, placed
     - 9,424 cells, plus taps and end caps
     - first placement of the top, 4,325 of the cells port buffers
   * - whole block, planned
     - about 198,000 placed cells
     - 8 × 23,000 + 14,000

For example, an 8×4 block lasts 8 cycles, in which the eight tiles price 512 candidates against
both predictors.

``POINTS`` was set from the first synthesis. At ``POINTS`` = 6 the tile synthesized to 17,649
cells, and each point adds about 1,950 cells (tile run 3). Eight points therefore come to about
21,500 cells, which is the nearest to 23,000 that the accepted range of 4 to 8 allows, and the
routing count of the plan allowed 8 at that time. The lane's cost sum had been restructured just
before (tile run 2), so at 8 the tile synthesizes to 18,232 cells (tile run 4), some 21% under the
estimate. With the straps as built, the routing count no longer allows 8 with the margin we require
(section Routing cuts), and that is an open item.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Clock
     - SDC name
     - Top port
     - Tile port
     - Period
     - Mode
   * - core
     - ``core_clk``
     - ``core_clk``
     - ``clk``
     - 0.8888 ns
     - ``func``
   * - register
     - ``reg_clk``
     - ``reg_clk``
     - none
     - 4.0 ns
     - ``func``
   * - scan shift
     - ``scan_clk``
     - ``scan_clk``
     - ``clk``
     - 10.0 ns
     - ``shift``

The three clocks are asynchronous to each other. Setup is signed off at SS, 0.63 V and 100 C, and
hold at SS and FF, with 27 ps of setup and 8 ps of hold uncertainty on every clock and 5% OCV
derates.

The constraints do not put ``core_clk`` and ``reg_clk`` in asynchronous clock groups, because that
would leave the crossings between them untimed. Every crossing goes through the ``reg_sync``
handshake, whose data stands still for at least two cycles of the receiving clock before the
receiving side takes it, across a reset of either domain too. Each direction is therefore bounded by ``set_max_delay 888.8
-ignore_clock_latency``, one core period of skew across the bus, and its hold check is removed
with ``set_false_path -hold``, since hold across the handshake is not a relation between two
edges. The reset pins ``core_rst_n`` and ``reg_rst_n`` get the same bound into their
synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` on the core domain, ``reg_clk`` on the register domain
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on both domains, every clock gate open

In ``shift`` one exception lies inside a single clock. Hold from the hub's scan flops to the
``D`` pins of its scan flops is cut, because every SDFH cell computes ``SE ? SI : D`` and
``scan_en`` is held at 1 by case analysis, so ``D`` is never loaded in a shift cycle. The cell's
function is the proof, and ``make check-scan-shift-top`` shifts every chain while the flops' ``D``
inputs follow the pattern being shifted (the ports are held at 0). Hold from the ports to those pins stays checked. Without the cut, the register and
core trees, which ``scan_clk`` drives together, show 0.5 ns hold misses on paths that only
``func`` uses.

The two clock muxes in ``clk_rst`` are static selects built from kit cells, so ``test_mode`` may
change only while the clocks are stopped. The tiles see only ``clk``. Their own constraints
therefore define ``core_clk`` on it in ``func`` and ``scan_clk`` in ``shift``.

Each domain has its own reset pin. The pin is asynchronous, and it is synchronized in ``clk_rst``
by two flip-flops followed by the domain's reset register. The synchronized core reset reaches the
tiles on ``rst_n`` and is registered again inside each tile. In ``shift`` both synchronized resets
are held inactive, since the reset registers carry shift data.

A reset of one domain leaves the other running:

- A core reset alone clears the tiles' queues and cost sets, the context states and shift
  indices, the counters and the core copy of the slice parameters. The register file is kept, and
  a handshake round launched after the release reloads the copy from it before ``cm_ready``
  rises. Transfers are stale until the first commit after the reset has reached the tiles.
- A register reset alone returns the registers and the write count to their reset values. The
  counters and the core copy are kept, and the handshake then copies the reset values into the
  core copy.

While the logic behind a port is in reset, its ready, valid and acknowledge are held low by that
logic's reset register, so the port accepts nothing, and a transfer accepted before the port
closed is dropped without a result. The cycles in which each port closes and reopens are given in
``doc/interface.rst`` (section Resets).

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is hardened once and placed eight times. Its outline is fixed at RTL freeze so that the
routed tile, with taps and all repair and clock buffers, fills 58% of its core. A first outline was
sized from the scan netlist and an assumed growth to routing. The outline at freeze comes from the
routed tile of the first full pass instead.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Step
     - Value
     - Derivation
   * - routed logic cells and taps
     - 3,237 um²
     - tile run 6 (3,214.7 um² of logic, 23.4 um² of taps)
   * - core needed
     - 5,581 um²
     - 3,237 / 0.58
   * - core
     - 102.6 um × 54.0 um
     - the 54 um height kept, which keeps the ten M6 strap bands and the top's tracks across the
       tile column, and the width taken down to 19 strap pitches of 5.4 um (5,540 um²)
   * - die
     - 104.76 um × 56.16 um
     - core plus 1.08 um on every side (5,883 um²)

The first outline was 108 × 54 um (tile runs 3 to 6), where the routed tile filled 55.5%. At the
outline of freeze, tile run 8 fills 57.7% of the core (``make check-utilization``, which fails
outside 58% plus or minus one point).

All 611 pins are on the long north edge, on M5, so a tile needs only the channel that it faces.
From west to east in R0 they form four groups: the point link (0 to 55% of the edge), the clock,
reset and scan pins (55 to 60%), the cost broadcast (60 to 73%) and the rate link (73 to 100%).
The edge has 2,295 M5 tracks, and no group uses more than one track in two.

Top outline and slots
~~~~~~~~~~~~~~~~~~~~~

The top is an L: its bounding box minus the north-east quadrant, which is left for the
motion-search engine. The die is that L polygon itself, so no row reaches the notch, and the notch
carries an obstruction on every routing layer, so no wire or strap of ours can land there. We build the L from two columns of tile slots, with channels just over 10 um wide between
them, inside the 12 um limit, and margins of about 4 um at the outer edges for the top's pins. The
west column has six slots and forms the long leg, and the east column has three and forms the
short leg under the notch. The figures below are those of the outline at freeze (top run 8).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Dimension
     - Value
     - Derivation
   * - tile
     - 104.76 um × 56.16 um
     - the tile's die at freeze (tile run 8)
   * - channels
     - 10.044 um between the columns, 10.26 um between rows
     - 10 um rounded up to whole rows and to the grid on which the tiles are placed
   * - die width
     - 233.064 um
     - 6.75 + 104.76 + 10.044 + 104.76 + 6.75, the margins grown from 4 um so that the east
       edge reaches the pads of the bump column at x = 225 um
   * - die height
     - 396.360 um
     - 4.05 + 6 × 56.16 + 5 × 10.26 + 4.05
   * - bounding box
     - 92,377 um²
     - 233.064 × 396.360 (goal at most 94,100 um²)
   * - notch
     - from (116.532, 198.180) um
     - the north-east quadrant, 116.532 um × 198.180 um
   * - outline area
     - 69,283 um²
     - bounding box less the notch

The notch's west edge lies in the middle of the central channel and its south edge in the middle
of the channel between west 2 and west 3. Every gap between two tiles, or between a tile and the
hub, is one channel wide.

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 10 44

   * - Slot
     - Holds
     - Lower-left corner
     - Orient
     - Link pins face
   * - west 0
     - hub
     - (4.056, 4.05), the south-west corner
     -
     - none (commits enter on the south edge, the register port, clocks and test pins on the west
       edge)
   * - west 1
     - ``u_tile[0]``
     - (4.056, 70.47)
     - MY
     - channel west 1/2, fed over west 2 and the lower part of west 3
   * - west 2
     - ``u_tile[1]``
     - (4.056, 136.89)
     - MY
     - channel west 2/3, at the notch's corner
   * - west 3
     - ``u_tile[2]``
     - (4.056, 203.31)
     - MY
     - channel west 3/4, which opens on the notch's west edge
   * - west 4
     - ``u_tile[3]``
     - (4.056, 269.73)
     - MY
     - channel west 4/5, which opens on the notch's west edge
   * - west 5
     - ``u_tile[4]``
     - (4.056, 336.15)
     - R180
     - channel west 4/5, shared with west 4
   * - east 0
     - ``u_tile[5]``
     - (124.296, 4.05)
     - MY
     - channel east 0/1, fed over east 2 and east 1
   * - east 1
     - ``u_tile[6]``
     - (124.296, 70.47)
     - MY
     - channel east 1/2, fed over east 2
   * - east 2
     - ``u_tile[7]``
     - (124.296, 136.89)
     - MY
     - the strip under the notch's south edge

Every pin of a tile is on its north edge, so each tile is turned to face the channel that feeds it.
Seven tiles take their feed from the north and are placed MY, mirrored about their vertical axis.
Of the two turns that keep the pins to the north, MY brings the broadcast pins nearer the hub and,
in the west column, the link pins nearer the notch's west edge. West 5 is placed R180 and faces down
into channel west 4/5, because its north edge faces only the die's 4 um margin.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 42 30 18

   * - Level
     - Pins
     - Edge
     - Layers
   * - top
     - ``pt_``, ``rt_`` of tiles 0 to 4 (2,615 pins)
     - notch's west edge, x = 119.232 um
     - M4, M6
   * - top
     - ``pt_``, ``rt_`` of tiles 5 to 7 (1,569 pins)
     - notch's south edge, y = 198.18 um
     - M5, M7
   * - top
     - ``cm_`` (25 pins)
     - south edge under the hub
     - M5, M7
   * - top
     - ``rp_`` (71 pins), clocks, resets, ``test_mode`` and ``scan_en`` (7), ``scan_in`` and
       ``scan_out`` (70), 148 pins in all
     - west edge beside the hub
     - M4, M6
   * - tile
     - ``pt_`` (376 pins), ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` (11),
       ``cs_`` (77), ``rt_`` (147), 611 pins in all
     - north edge
     - M5
   * - tile
     - ``VDD``, ``VSS``
     - M6 straps
     - M6

Along each notch edge, every tile gets one segment of the edge, centred as near its own link pins
as the neighbouring segments allow. At the first placement the west tiles' segments follow one
another from 200.2 um to 394.4 um up the notch's west edge, tile 0 lowest, about 38.8 um each, and
the east tiles' segments run from 121.2 um to 236.5 um along the south edge.

Top-level routes must cross tiles, because most links run from the notch to tiles that do not
touch it. The tile therefore keeps M6 for its straps, routes its signals on M2 to M5 and has its
pins on M5, and the top routes over the tiles on M6 and M7. The tile's abstract obstructs M1 to M5
and leaves M6 open between its straps.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Level
     - Signals
     - Power
   * - tile
     - M2 to M5, pins on M5
     - M1, M2 rails, M5 and M6 straps (M6 is the power pin layer)
   * - top
     - M2 to M7, only M6 and M7 over tiles
     - M1, M2 rails and M5, M6 straps in the hub and channels, M7 straps over the whole outline,
       M8 and M9 only for power

Routing cuts
~~~~~~~~~~~~

The link bundles are counted against the tracks left free after straps on the layers they use.
The pitches are those of the ASAP7 technology LEF: M4 and M5 at 0.048 um, M6 and M7 at 0.064 um.
Wide metal needs 0.072 um of spacing on both layers, so a strap takes its own width plus 0.088 um
on each side (the spacing and half a minimum wire) away from the track grid. The counts are taken
on the track grid and straps of the placed top.

- Over a tile, M6 carries the tile's own strap pairs (0.288 um straps 0.096 um apart), and each
  pair blocks 13 tracks. There are ten pairs at a 5.4 um pitch, so about 745 of the 877 tracks
  across a tile's 56.16 um height stay free.
- M7 carries the top's straps, 0.544 um wide and 0.544 um apart, one pair every 10.8 um. Each
  strap blocks 11 tracks and a few stay usable between the two straps of a pair, so 1,494 (west
  column) and 1,502 (east column) of the 1,721 tracks across a tile's 110.16 um width stay free.
- A channel has 213 or 214 M4 tracks, all free, and 160 or 161 M6 tracks, of which the hub's strap
  pairs take 14 to 27. The 4.05 um north margin has 85 M4 tracks and 50 free M6 tracks.

The platform's global router takes 25% off every layer's capacity, so we require every cut to fit
in 75% of its free tracks.

A tile's link bundle has 115 + 51 × ``POINTS`` wires (``doc/interface.rst``), which is 343 inputs
and 129 outputs (472) at 7 and 376 inputs and 147 outputs (523) at 8. The control bundle is the
77-wire cost broadcast plus 10 wires per tile for ``rst_n``, ``scan_en`` and the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 34 20 14 10 10 12

   * - Cut
     - Layers
     - Free tracks
     - Wires at 7
     - Wires at 8
     - Use at 7 / 8
   * - links of east 0 and east 1, down over east 2
     - M7 over 110.16 um
     - 1,502
     - 944
     - 1,046
     - 63% / 70%
   * - links of west 1 and west 2 down, control to west 4 and west 5 up, over west 3
     - M7 over 110.16 um
     - 1,494
     - 1,041
     - 1,143
     - 70% / 77%
   * - all west links entering the west column along the notch's west edge
     - M6 over west 3 to 5 (2,234), M6 and M4 in three channels and the north margin (1,191)
     - 3,425
     - 2,360
     - 2,615
     - 69% / 76%
   * - link of east 0 and control to east 2, over east 1
     - M7 over 110.16 um
     - 1,502
     - 559
     - 610
     - 37% / 41%
   * - control to west 2 to west 5, over west 1
     - M7 over 110.16 um
     - 1,494
     - 117
     - 117
     - 8% / 8%

Each top pin along the notch needs a slot of its own, 2 um clear of each end of the edge. A
slot is a track that runs on into the tiles' region (section Routing cuts gives the rule), and
both edges hold their pins at ``POINTS`` = 8.

.. list-table::
   :header-rows: 1
   :widths: 40 26 17 17

   * - Edge
     - Pin slots
     - Pins at 8
     - Use
   * - notch's south edge, 115.2 um
     - M5 above east 2's own pins (523), M7 1,800
     - 1,569
     - 58% of M7
   * - notch's west edge, 194.2 um
     - 3,105 (open M6 tracks, M4 behind the channels)
     - 2,615
     - 84%

Our first count assumed tile M6 straps every 8.64 um and top M7 straps of 0.288 um at the same
pitch, which left 122 of every 135 tracks free. It gave 74% over west 3 and 73% along the notch's
west edge at 8, and ``POINTS`` = 8 was chosen on that count. As built, the tile's M6 straps are at
5.4 um and the top's M7 straps are wider, and with them ``POINTS`` = 8 no longer fits. The entry
along the notch's west edge needs 76% of its free tracks and the cut over west 3 needs 77%, both
over the 75% that we require, while every cut fits at 7. The top's global route settled it at 8
(top run 4, with no overflow), once the two effects below were dealt with.

The global router treats M6 as a transition layer, because the default V6 via is wider than the
M6 pitch allows for, and halves M6 over every gcell that lies under a macro's M5 blockage. Over a
tile that left three of the nine M6 tracks in a gcell. No via can land on the tile's M5, so the
top reads a routing abstract of the tile whose M5 blockage covers only the pin band, and blocks
the rest of each tile's M5 with a routing obstruction of its own. The blocked area is the same,
and the hand-off abstract keeps its full blockage.

Pins along the notch are placed on the tracks that run on into the tiles' region. On the west
edge a pin sits on an M6 track clear of the tiles' straps, or on M4 only where a channel or the
north margin lies behind it, which gives 3,105 slots for 2,615 pins. On the south edge each of
east 2's link pins sits on the M5 track above its own pin, a drop of 5 um, and east 0 and east 1
take runs of the M7 tracks, which cross east 2.

Power grid and IR drop
----------------------

Grid
~~~~

The tiles, the hub and the channels carry rails on every row and M5 and M6 straps, and the tile's
M6 straps are its power pins. The hub's M5 and M6 straps stop at the tiles, so that the M6 tracks
between the tiles' own straps stay free for the top's routes. The top adds M7 straps over the
whole outline, which drop onto the tiles' M6 straps, and M8 and M9 straps that carry power only.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Layer
     - Level
     - Direction
     - Straps
   * - M1, M2
     - tile, hub, channels
     - horizontal
     - rails on every row boundary, 0.018 um
   * - M5
     - tile, hub, channels
     - vertical
     - VDD/VSS pairs of 0.12 um, 0.072 um apart, one pair every 5.4 um
   * - M6
     - tile, hub, channels
     - horizontal
     - VDD/VSS pairs of 0.288 um, 0.096 um apart, one pair every 5.4 um
   * - M7
     - top
     - vertical
     - VDD/VSS pairs of 0.544 um, 0.544 um apart, one pair every 10.8 um
   * - M8
     - top
     - horizontal
     - 2 um straps 1 um apart, one pair every 6 um, 33% of the layer per rail
   * - M9
     - top
     - vertical
     - as M8, with the bumps landing on it

We first planned M8 and M9 straps of 0.44 um, 0.04 um apart, about 46% of each layer per rail,
which the technology LEF's spacing table allows. The kit's DRC deck is stricter. It caps M8 and
M9 at 2 um wide and requires 1 um between any two shapes whose facing edges are 1 um long or more,
so long narrow straps need 1 um of spacing as well. The densest legal grid is therefore 2 um
straps 1 um apart, a third of each layer per rail. The sheet resistance of M8 and M9 per rail is
about 1.4 times the planned one, and the top's share of the IR budget has to absorb it.

Bumps
~~~~~

VDD and VSS bumps alternate on a 50 um checkerboard over the outline. IR analysis feeds each bump
at the M9 straps of its own net under its pad, at 108 VDD and 120 VSS feed points in all. The
floorplan writes the bump map, ``flow/katabatic/bump_map.csv``, with ``flow/katabatic/bumps.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - sites
     - (25 + 50 *i*, 25 + 50 *j*) um from the die origin, *i* from 0 to 4, *j* from 0 to 7
   * - net
     - VDD where *i* + *j* is even, VSS otherwise
   * - pad
     - 16 um, and a site whose pad would leave the outline is dropped
   * - dropped
     - the 12 sites in the notch (*i* ≥ 2 and *j* ≥ 4), and no pad leaves the outline
   * - bumps
     - 28, of which 14 VDD and 14 VSS
   * - edge distance
     - the outer bump column lies 13.5 um from the east edge and the outer row 21.4 um from the
       north edge

IR budget
~~~~~~~~~

The limit is a static drop of 3% per rail at 1.25 times peak power. Sign-off measures at the
workload's power, and the drop scales with the current, so the sum of the levels must stay within
2.4% at 1.0 times. The drops of the tile and the top add, and we share the 2.4% between them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Share
     - Limit
     - Estimate
   * - tile, from its M6 straps to the cells
     - 0.4%
     - about 0.11% (0.75 mV at 0.7 V)
   * - top, from the bumps to the tiles' M6 straps
     - 2.0%
     - set by the grid, checked per instance

The tile's estimate adds three parts at peak power (17 mA over 6,187 um²) with the straps as
built. The rails (M1 and M2 in parallel) drop about 0.16 mV between M5 straps 5.4 um apart, the M5
straps about 0.22 mV between M6 straps 5.4 um apart, and a single-cut via stack from M2 to M5 about
0.38 mV. The tile's share is more than three times this estimate, and the rest of the budget goes
to the top, where the distance to the bumps dominates.

The tiles do not line up with the bump pitch, so each instance sees a different feed. If we treat
M8 and M9 as one uniform sheet fed at the VDD pads, the largest drop lies over west 3 beside the
notch's west edge, about 1.3 times the worst drop under an interior tile of an endless checkerboard.
West 4 and west 5 follow closely, because no bumps sit in the notch. East 2 sees about the same as
an interior tile, because the VDD site at (175, 175) um lies over it. The grid is sized for the
worst instance, west 3 (``u_tile[2]``), rather than the mean.

That estimate used the planned outline and the planned M8 and M9 straps. As built, the north edge
lies 21.4 um beyond the last bump row instead of 13 um, which raises the drop over west 5, and the
sparser M8 and M9 grid raises the top's drop under every instance. No IR analysis has been run
yet. A script of the project adds each tile instance's drop at its pins in the top to the tile's
own drop and reports every instance, and that report decides which instance is worst.

Peak power
~~~~~~~~~~

Peak power is measured on the testbench's workload run. Every slot is full every cycle, offsets
are uniform over ±512 quarter-pel, blocks last 8 cycles, and every block ends with a commit that
carries the largest bin counts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Planned value
     - Derivation
   * - tile
     - about 12 mW
     - about 2 W/mm² over 6,187 um²
   * - block
     - about 110 mW
     - 8 tiles and the hub
   * - mean over the outline
     - about 1.6 W/mm²
     - 110 mW over 70,888 um²
   * - mean current per VDD bump
     - about 11 mA
     - 157 mA at 0.7 V over 14 bumps

.. note::

   These power figures are planned. They are replaced by the measured power of the workload run.

Scan
----

The design has full scan, so every flip-flop is on a chain. Synthesis maps the registers to
``DFFHQN`` flops, and our own scripts swap each one for the ``SDFH`` flop of the same drive and Vt
after floorplan, because the tool's scan replacement does not work on ASAP7. Chains are stitched
after global placement, in placement order. In the tile, each chain owns a vertical stripe of the
flops and runs through it row band by row band from the link pins down. Every chain stays within one
clock domain, so no lock-up latch is needed between domains (see the *scan design flow* notes,
section Scan Synthesis).

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 48

   * - Chains
     - Domain
     - Count
     - Length
   * - tile *t*, chains 4\ *t* to 4\ *t* + 3
     - core
     - 32
     - 4 per tile, equal within one flop (856 flops each, 3,424 a tile in tile run 4)
   * - hub, chains 32 and 33
     - core
     - 2
     - balanced with each other, no longer than a tile chain (856 flops)
   * - hub, chain 34
     - register
     - 1
     - every register-domain flop
   * - ``SCAN_CHAINS``
     -
     - 35
     - as in ``rtl/katabatic_pkg.sv``

Each chain runs to its own pair of top-level ``scan_in`` and ``scan_out`` pins, with no compression.
The shift time is set by the longest chain, which is why the hub's chains are kept no longer than a
tile's. With 856 flops in the longest chain, a load takes 856 shift cycles, 8.56 us at 100 MHz. The
scan ports stand in the RTL with their outputs tied low and are listed as inserted in the sign-off
configuration.

Shift runs at 100 MHz on ``scan_clk``, which the hub's clock muxes put on both domains. Every clock
gate has its test enable on ``scan_en``, so it is open in shift and the functional enables cannot
stop a chain (see *DFT in SoC design: OCC clock management and ATPG test architectures*, section
1.3, Clock Gating, in Chinese).

``SDFH`` has only an inverting output, so every stage of a chain inverts. A bit shifted through *k*
flops arrives inverted when *k* is odd, and the shift simulation allows for it. A synchronizer's
two stages are stitched one after the other, so the first stage's output drives only the second
stage and no chain ends on a first stage. This keeps the node that may go metastable short and
lightly loaded.

Timing and Vt
-------------

LVT is the main flavour for flip-flops and clock buffers, RVT recovers leakage on paths with slack,
and SLVT is kept to at most 25% of cells. The share is counted over logic cells, without taps,
fill and decaps (``make check-vt``). Before RTL freeze, placed timing at SS with scan flops,
clock gates, OCV and uncertainty must be within 5% of the period (44 ps). Longer paths are fixed in
the RTL, not in the flow.

Budgets count from the mean clock arrival at the port registers. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loads 5 fF. The readies on the notch links leave on the
notch with the rates, and the commit link's ready gets the commit link's budget.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Top interface
     - Inputs
     - Outputs
     - Clock
   * - ``pt_``
     - 311 ps
     - 356 ps (``pt_ready``)
     - ``core_clk``
   * - ``rt_``
     - 311 ps (``rt_ready``)
     - 356 ps
     - ``core_clk``
   * - ``cm_``
     - 445 ps
     - 445 ps (``cm_ready``)
     - ``core_clk``
   * - ``rp_``
     - 1.8 ns
     - 1.8 ns
     - ``reg_clk``

In ``shift`` every top port gets 3 ns of the 10 ns period on each side, which is what the tester
is given at ``scan_in`` and ``scan_out``.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's own budgets add an allowance for the top's route to the top's budgets. The longest
route from the notch to a tile pin is about 300 um. On M6 and M7 with LVT ``BUFx12f`` repeaters it
takes about 150 to 160 ps at SS, so the allowances of 189 ps on inputs and 184 ps on outputs leave
the top 15 to 18% above 160 ps. The cost broadcast and the reset leave registers in the hub and
cross at most about 330 um.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Tile interface
     - Inputs
     - Outputs
     - Derivation
   * - ``pt_``
     - 500 ps
     - 540 ps (``pt_ready``)
     - 311 + 189, 356 + 184 ps
   * - ``rt_``
     - 500 ps (``rt_ready``)
     - 540 ps
     - as ``pt_``
   * - ``cs_``, ``rst_n``, ``scan_in``
     - 400 ps
     -
     - hub register, about 65 ps to its output and about 170 ps of route
   * - ``scan_out``
     -
     - 400 ps
     - as ``scan_in``
   * - every port in ``shift``
     - 4 ns
     - 4 ns
     - 40% of the 10 ns period

Sign-off times the top against the tile's Liberty view. A script of the project also times the top
flat, with the eight tile netlists and their parasitics, and these budgets are checked against it.

Placed timing
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - WNS at SS, ``func``, before the clock tree
     - Source
   * - tile
     - +35.5 ps, TNS 0
     - tile run 4
   * - top
     - -88.9 ps
     - first placement of the top

The tile meets the 44 ps goal now that its rate-link boundary is registered, and its SLVT share is
17.8% of the synthesized cells. The top misses it, and every failing endpoint is a tile input pin
(``pt_valid`` of ``u_tile[5]``, ``rst_n`` of several tiles). These pins are timed against the tile's
view from its placed database, before its clock tree. That view asks for ``pt_valid`` by 412.6 ps,
although the tile on its own meets an arrival at 500 ps with 35.5 ps to spare. On the worst path the
top takes 156 ps from its pin to the tile pin, through a port buffer and two repeaters. The top's
WNS stays an open item until the top is timed against the tile's view after clock tree synthesis.

Verification
------------

The reference model (``model/katabatic_model.py``) implements the Function section. It computes the
rates, the context updates and the cost sets, and it writes the cost table package for the RTL.
Its unit tests check worked cases by hand, such as the 9/16-pel predictor under integer AMVR, which
rounds once to 1 pel but would round to 0 through quarter-pel. The model also writes the case files
in ``tests/cases``.

The top-level testbench (``tb/katabatic_tb.sv``) is self-checking and written from this document
and ``doc/interface.rst``, independently of the RTL. Every run checks every rate, index and stale
flag against the bench's own model of the tagging rule, so a cost set that lands a cycle early or
late fails any run. Results must leave in acceptance order, and no handshake may complete while the
logic behind its port is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Stimulus and checks
   * - ``workload``
     - every slot full every cycle, offsets uniform over ±512 quarter-pel, a commit with the
       largest counts every 8 cycles that is never kept waiting, and tags by the tagging rule.
       Prints ``FIGURE points_per_cycle``, ``FIGURE points_per_tile`` and
       ``FIGURE commit_latency_cycles``, and gives the activity for power.
   * - ``traffic``
     - random valid and ready on both links, long rate-link stalls that fill every queue, random
       masks, random bin counts and commit gaps
   * - ``slice``
     - slice starts in mid-traffic, commits 8 cycles apart across a boundary, parameters for the
       next slice written while the current one commits, writes in either order, QP at 0 and 63
   * - ``slice_boundary``
     - block commits every 8 cycles across slice boundaries, the slice-start commit 4 cycles after
       the old slice's second-to-last block and 4 cycles before its last, no commit kept waiting,
       and the new slice's first two blocks tagged with the slice-start commit's epoch
   * - ``core_reset``
     - power-up with the registers programmed before the core's release; core reset alone in
       mid-traffic with pulses of 4, 60 and 400 cycles, and of 4 to 13 cycles begun in every phase
       of the handshake round; slice parameters written during a reset; register resets
       overlapping the core's release; a commit held through the reset and accepted in the first
       cycle ``cm_ready`` rises, with the reloaded copy's costs checked; registers kept
   * - ``reg_reset``
     - register reset alone under back-to-back reads, a write held across it, first access after
       release, core copy and counters kept
   * - ``stale``
     - stale tags on several tiles in the same cycles, a repeated epoch number, the stale counter
       run into saturation and cleared by a core reset
   * - ``overflow``
     - bin counts above 4, 4 and 2, the bins applied and the overflow count
   * - ``extremes``
     - centres, offsets and predictors at the ends of their ranges for every AMVR code,
       predictors on rounding ties, MVDs of 0, 1, 2 and powers of two
   * - ``registers``
     - every address's reset value, read-write and read-only behaviour, unlisted addresses,
       back-to-back requests, the write count wrapping at 256
   * - ``cases``
     - the model's case files in ``tests/cases``, rates and context steps

Sign-off runs them on the RTL and on the synthesized and final netlists, and draws mutants and
measures coverage with them. On the RTL every run passes, the workload measures 64 points a cycle
and a commit latency of 8, and the mutant check kills 30 of 30 and 20 of 20 mutants at the top and
at the tile (``runs/top_29_reset.rst``).
Gate-level runs wait for the final netlists.

Our own scripts add a shift simulation through every chain of the final netlist, a short
four-state simulation in Icarus in which no control output is unknown after reset, flat timing of
the top, the per-instance IR sum, and the targets that the command does not measure. A check in CI
holds the placed design and the flow's settings to the floorplan and scan rules of this document:
utilization, pin edges, tile orientation, chains and routing layers.
