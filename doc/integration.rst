Katabatic-RE integration notes
==============================

Katabatic-RE is one hard block with an L-shaped outline, and the chip carries two of them, one for
each motion-estimation pipeline. The north-east quadrant of the block's bounding box is left empty
for the motion-search engine. The point and rate links of the eight tiles leave the block on the
two inner edges of that notch, mode decision sends commits from the south, and the register port,
clocks, resets and test pins enter on the west edge. The ports and their protocols are specified
in the interface document, and the floorplan, clocking and budgets in the plan.

The outline below is the one fixed at freeze. The power, drop and sign-off figures are those of
top run 32, routed at that outline on tile run 8, whose hand-off views are the ones listed in the
manifest; the idle figure is the hand-off's estimate on top run 32.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - bounding box
     - 233.064 × 396.360 um
   * - notch
     - the north-east quadrant, from (116.532, 198.180) um
   * - outline
     - the L polygon, 69,283 um²

The outline is frozen at RTL freeze. Nothing of the motion-search engine may lie inside it, and the
abstract keeps the notch free on every layer. Over the L the abstract obstructs M1 to M9, and chip
routes must go around the block. The two supply nets are pins on the M8 and M9 straps.

Pins by edge
------------

Every signal pin sits on one of four edges. The north and east outer edges carry none.

.. list-table::
   :header-rows: 1
   :widths: 28 52 10 10

   * - Edge
     - Carries
     - Pins
     - Layers
   * - notch's west edge
     - point and rate links of tiles 0 to 4 (``u_tile[0]`` to ``u_tile[4]``)
     - 2,615
     - M4, M6
   * - notch's south edge
     - point and rate links of tiles 5 to 7
     - 1,569
     - M5, M7
   * - south edge, under the hub
     - the commit link (``cm_``)
     - 25
     - M5, M7
   * - west edge, beside the hub
     - the register port (71), ``core_clk``, ``reg_clk``, ``scan_clk``, ``core_rst_n``,
       ``reg_rst_n``, ``test_mode`` and ``scan_en`` (7), ``scan_in`` and ``scan_out`` (70)
     - 148
     - M4, M6

Along the notch's west edge each tile's links take one segment, tile 0 lowest and tile 4 highest.
Along the south edge tiles 5 and 6 take consecutive runs of M7 tracks, and tile 7, which lies
directly under the edge, has its pins on M5 along most of the same stretch. The exact positions are
in the abstract. Each link pin belongs to one tile through the bit numbering of its bus (interface
document, section Top ports).

Supply and bumps
----------------

The block has one supply, VDD and VSS at 0.7 V nominal, timed down to 0.63 V at SS. VDD and VSS
bumps alternate on a 50 um checkerboard over the outline, and none lies in the notch. The bump map
(``katabatic_bump_map.csv``) gives the net, grid indices and centre of every site, and the chip must
supply every one of them. Each bump lands on the M9 straps of its own net.

Power is measured on the testbench's workload at TT, which keeps every point slot full, draws offsets
at random over the search range and commits every block. Idle is our estimate with the clocks
running, every input held still and every functional clock gate closed. VSS returns the current that
VDD supplies, so the two rails carry the same figures. The power view (``katabatic_power.csv``)
splits each figure between the hub and the tiles.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Condition
     - Power per rail
     - Current per rail
     - Leakage
   * - peak (sign-off workload, top run 32)
     - 94.1 mW (85.0 mW in the eight tiles)
     - 134.4 mA
     - 0.33 mW (0.032 mW in the top's own cells)
   * - idle (vectorless estimate, clock gates closed, top run 32)
     - 5.9 mW
     - 8.5 mA
     - 0.50 mW

The worst static drop that sign-off measured at peak power is 1.33% (9.3 mV, VDD, top run 32)
against the top's share of 2.0%, and the tile adds at most 0.329% (2.3 mV, tile run 8) on its own.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Requirement
   * - ``core_clk``
     - 1.125 GHz (888.8 ps)
   * - ``reg_clk``
     - 250 MHz, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 100 MHz, used in shift only
   * - ``core_rst_n``
     - active low, asynchronous, held for at least 4 ``core_clk`` cycles (3.6 ns)
   * - ``reg_rst_n``
     - active low, asynchronous, held for at least 4 ``reg_clk`` cycles (16 ns)

The three clocks are asynchronous to each other, and every crossing between the core and register
domains lies inside the block. Each reset can be applied alone while the other domain runs. What
each one clears and keeps, and the cycles in which each port closes and reopens, are in the
interface document (section Resets). A core reset clears the context states, so mode decision
should start with a slice-start commit after one.

The block's own constraints bound each crossing between ``core_clk`` and ``reg_clk`` with
``set_max_delay 888.8 -ignore_clock_latency`` and remove only its hold check, and they bound the two
reset pins into their synchronizers the same way. The chip's constraints must not put the two clocks
in asynchronous clock groups over the block, because that would drop those bounds. The timing
models carry the clock insertion delay of each clock pin at each corner.

Modes and test
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` clocks both domains, both resets are held inactive and every clock gate is open

``test_mode`` may change only while the clocks are stopped, because the block's clock muxes are
static selects. The block has full scan with 35 chains and no compression, each chain with its own
``scan_in`` and ``scan_out`` pin and each within one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Domain
     - Length
   * - 0 to 31, tile *t* owns 4\ *t* to 4\ *t* + 3
     - ``core_clk``
     - 856 flops each
   * - 32 and 33, the hub
     - ``core_clk``
     - 166 flops each
   * - 34, the hub
     - ``reg_clk``
     - 168 flops

A load therefore takes as many shift cycles as the longest chain has flops. In shift the tester has
3 ns on each side of the 10 ns period at ``scan_in`` and ``scan_out``. Every scan flop inverts, so
a bit loses or gains an inversion at each flop it passes. The scan view lists for every flop,
in shift order, whether it holds the complement of the bit applied at ``scan_in``, and for every
chain whether ``scan_out`` shows a bit inverted once it has passed the whole chain. It also lists
the registers that are on no chain with their reason. These are the latches of the clock gates
(373 in top run 5, every one held open in shift by its test enable on
``scan_en``).

Only shift is constrained among the test modes. A capture cycle, with ``test_mode`` at 1 and
``scan_en`` at 0, is not timed by any mode of the block.

Registers and counters
----------------------

The register port on ``reg_clk`` holds the slice parameters and the status counters. Its
request/acknowledge protocol and the bits of each register are in the interface document (section
Register port).

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Addr
     - Name
     - Access
     - Holds
   * - 0
     - ``ID``
     - RO
     - 0x4B52, ``POINTS`` and the version
   * - 1
     - ``SLICE_QP``
     - RW
     - slice QP
   * - 2 to 4
     - ``CTX_GT0``, ``CTX_GT1``, ``CTX_FLAG``
     - RW
     - init value and shift index of each context
   * - 5
     - ``COUNTS``
     - RO
     - stale transfers (15:0) and overflowed commits (31:16)
   * - 6
     - ``STATUS``
     - RO
     - parameter write count, the count the core copy holds, and whether a handshake round has
       completed since the register reset

The stale counter counts every transfer on any tile's rate link that left with ``rt_stale`` set,
which means motion search tagged a block with an epoch that no tile held. The overflow counter
counts commits whose bin counts were above 4, 4 or 2, which means mode decision sent more bins than
regular AMVP can have. Both saturate at 65,535 and only a core reset clears them. A read of
``COUNTS`` returns the counters as they stood at most 24 ``reg_clk`` cycles before the edge at
which the read is sampled, so a nonzero value tells software that the chip's sequencing is off, not exactly when.

Epochs and tagging
------------------

Mode decision owns the epoch numbers. It gives every commit an epoch, and the cost set of that
commit reaches every tile under that number 8 cycles after the commit is accepted. Motion search tags
each block with the epoch of a set that the tiles will hold while the block's transfers are
accepted, which is either of the two newest commits accepted 8 or more cycles before. With one
commit per block, search can work one block ahead of commit. A tag that matches neither set is a
fault of the sender, and its transfer still gets rates, computed with the newer set and marked
stale. The rule with its cycle numbers and an example is in the interface document (section Epochs
and the tagging rule).

Starting a slice
----------------

Every slice has two commits with ``cm_first`` at 1: the slice-start commit and the slice's first
block commit. The block tells them apart by their order.

#. Software writes ``SLICE_QP`` and the three context registers for the next slice, and polls
   ``STATUS`` until bit 16 is 1 and the count held by the core copy equals the write count.
#. Mode decision sends the slice-start commit with ``cm_first`` at 1. Its counts are ignored and
   never counted as overflow. It latches the initial states and shift indices from the core copy,
   and its cost set carries the initial states' costs under its own epoch.
#. Mode decision sends the slice's first block commit, again with ``cm_first`` at 1. It takes the
   latched states as its start and applies its own bins. Later block commits have ``cm_first`` at 0.

The slice-start commit leaves the running states alone, so it may be accepted before the old
slice's last block commit. ``cm_ready`` is low for only 3 cycles after each commit, so it fits
between two blocks 8 cycles apart. For example, with block commits in cycles 100 (epoch 3), 108 (the
old slice's last block, epoch 5) and 116 (the new slice's first block, epoch 6), a slice-start
commit with epoch 4 in cycle 104 serves transfers accepted from 112 to 123, and no block commit
waits. Software may write the next slice's parameters as soon as this slice's slice-start commit
has been accepted, because the latched copy is not read again. The rules are in the interface document
(section Slices).

Hand-off views
--------------

``make handoff`` builds every view from the final databases of the tile and the top and from the
sign-off of those same databases, which must have run first (``make signoff``). The views go to
``build/handoff/katabatic`` and ``build/handoff/rate_tile``. ``make handoff-manifest`` then lists
each with its size, SHA-256, the commit and the run that made it in ``scripts/handoff/manifest.csv``,
and the run must be named (``HANDOFF_RUN="top run 6"``, for example). The tile gets the same set
as the top, without the bump map.

The committed manifest lists the views of tile run 8 and top run 32 (41 files). They were written
in the run's clone from its final databases and its recorded sign-off (``make handoff HANDOFF_FLOW=
HANDOFF_RUN="top run 32" HANDOFF_THREADS=8``, 20 minutes), and read back by the same ``make
handoff``: every read-back of the two levels passes, and OpenSTA on the written netlist, SPEF and
SDC gives sign-off's worst setup and hold slack to 0.01 ps in both modes at SS, TT and FF (top:
setup +7.83 ps at SS, hold +7.82 ps at FF in func and +6.42 ps in shift, as sign-off). The manifest
names the commit as ``4325b898804f+modified``: the clone's only change was ``runs/signoff.csv``,
which its recorded sign-off had written.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Contents
   * - GDS
     - ``katabatic.gds``
     - the block with its eight tiles merged
   * - abstract
     - ``katabatic.lef``
     - size, every signal pin, VDD and VSS on the M8 and M9 straps, and obstructions on M1 to M9
       over the L only
   * - timing models
     - ``katabatic_func_ss.lib`` and the five like it
     - the interface timing of every port in ``func`` and in ``shift``, at SS, TT and FF, with the
       supplies as power pins
   * - netlist
     - ``katabatic.v``, ``rate_tile.v``
     - the final netlists with scan stitched
   * - parasitics
     - ``katabatic_ss.spef``, ``katabatic_tt.spef``, ``katabatic_ff.spef``
     - sign-off's extraction for SS, TT and FF
   * - constraints
     - ``katabatic_func_ss.sdc`` and the five like it
     - each mode's constraints at each corner as the timer holds them on the final layout,
       self-contained, in ps and fF. The port delays count from the hub registers' mean clock
       arrival, which the timer writes out as one register's clock pin, and that register differs
       between corners, so each corner has its own file.
   * - bump map
     - ``katabatic_bump_map.csv``
     - net, indices and centre of every bump site
   * - power
     - ``katabatic_power.csv``
     - peak and idle power of each rail, split between the hub and the tiles
   * - scan
     - ``katabatic_scan.txt``
     - the held pins and shift clock, every chain with its pins, clocks, length and inversion, every
       flop in shift order, and the registers on no chain

``make handoff-readback`` reads every view back. OpenROAD reads the abstract and each timing model
into a wrapper netlist that instances the block, and checks every pin, strap and obstruction
against the final layout and every port that the mode's constraints time against the model's arcs.
KLayout checks that every pin label of the GDS lies on a shape of its pin in the abstract, that the
tiles are merged, and that nothing lies outside the outline. OpenSTA times the netlist with the
parasitics and constraints of each mode and corner, and the worst setup and hold slack must come
within 2 ps of sign-off's. On the databases of top run 5 and its tile, the top came within
0.01 ps of sign-off at every mode and corner and the tile within 1.04 ps, and the tile rebuilt at
its 104.76 um × 56.16 um outline came within 0.85 ps. The constraints are
written at SS, and at TT and FF their budgets count from the register nearest the mean clock
arrival at SS, where sign-off picks the register nearest the mean at that corner. The recipes in
``tests/cases/handoff`` damage a copy of a view, and each check fails on its damaged copy.

Known limitations
-----------------

- Neither level is signed off. The tile passes every sign-off check but the sdc check's driving
  cell rule, which the tile's stated input transitions replace (``signoff/pending``). The views
  and figures of this document are those of top run 32, on the RTL with the core reset's
  handshake (R13) and the counter snapshot at power-up mended; it is not a release. Its flat
  timing passes (setup +2.9 ps at SS, hold +7.5 ps at FF), and the views read the ports up to
  16.4 ps apart from the flat reading at FF (10.9 ps at SS; ``make port-agreement``, bound
  10 ps). An integrator who times the block through the views needs that margin at the ports.
  Every open item stands in ``signoff/pending`` or the README with its figure.
- The tile's timing views come from OpenSTA's ``write_timing_model``, which sets the SDC's
  derates and port loads aside while it writes. Their delay arcs therefore hold no derate, and the
  top's 5% applies to them once; tile run 8's views came out the same with and without the tile's
  derates. A check cannot be derated by the top, so each input's setup and hold check is measured
  again in the view's own session with the tile's derates in force, at input transitions of 10,
  20, 40 and 80 ps, and written as a table on the input's transition
  (``flow/common/view_checks.tcl``); on tile run 8 at SS, ``rt_ready``'s setup check went from
  92.3 ps (the model's, at 80 ps) to 89.4 to 103.3 ps. With the derates unset the same
  measurement gives the model's own values to 2e-5 ps. The views are written without the SDC's
  ``set_load``, which the model counted into every clocked output arc besides the table's own load
  (14.4 ps at SS on ``rt_index[7]``), and without its driving cells. A clocked output arc takes
  the driver's delay at the top's load alone, without the tile's own output net (1.3 fF on
  ``rt_index[7]``, about 4 ps at SS), so it is optimistic by that much. The top drives each tile
  clock pin from a buffer of its own beside the pin (15 to 18 ps at SS on top run 26). The views
  are written at a clock transition of 22 ps and carry it as the clock pin's ``max_transition``;
  the tile itself is closed at 45 ps, which moves only the latency that all its registers share.
  Views written at 45 ps placed the tile's registers about 9 ps later at SS than flat timing did
  (top run 26).
- The block's own timing models (``katabatic_func_ss.lib`` and the five like it) have two clocks,
  for which the measurement under derates is not written: their input checks are the model's,
  without the 5% derate, and the hand-off log says so for each. An integrator who times the block
  through them at an input needs that margin.
- Each clocked output arc of a timing model (the tile's and the top's alike) carries the late
  path only: OpenSTA's ``write_timing_model`` builds register-to-output arcs from the maximum
  delay and uses them for hold as well. A hold check at an output read from the model is therefore
  optimistic by the spread between the late and the early path. On tile run 8 at SS, from the
  tile's clock pin to ``rt_valid`` in ``u_tile[6]``, the model gives 458.8 ps with the top's early
  derate of 0.95 (483 ps in the model), and flat timing 387.6 ps with the same derate; on top run 23
  the hierarchical reading gives hold at the top port ``rt_valid[6]`` +369.9 ps against +261.0 ps
  in flat timing (func, SS; ``make port-agreement``). Hold at the outputs is judged in flat timing
  (``make flat-timing``); a chip that reads this block's models for hold at its outputs needs its
  own margin for that spread.
- The kit has one set of extraction rules, so the SS, TT and FF parasitics are one extraction.
- The timing models hold no power data. Power is in the power view, where each tile counts with the
  power of its own sign-off run.
- The peak power comes from activity of a simulation without cell delays, so glitch power is left
  out. The idle figure is a vectorless estimate.
- Capture cycles are not timed (section Modes and test).
