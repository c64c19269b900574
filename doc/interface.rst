Katabatic-RE interface
======================

Katabatic-RE prices motion vector candidates for mode decision. Motion search offers each of the
eight tiles one transfer of ``POINTS`` candidate offsets per cycle, and every tile returns one
rate per offset in the order in which the transfers were accepted. Mode decision sends one commit
per coded block with the context-coded bins of that block, and the context unit turns them into a
new set of bin costs that reaches every tile a fixed number of cycles later. A register port on
its own clock holds the slice parameters and the status counters.

This document gives everything that can be seen at the ports of the top ``katabatic`` and of the
tile ``rate_tile``. The sizes follow ``POINTS`` (8 in this release, written P below) and the
functions in the plan (``doc/plan.rst``, section Function) are the arithmetic behind each rate.

Conventions
-----------

All buses are little-endian packed vectors. A transfer on a valid/ready link happens in cycle
*n* when valid and ready are both high in cycle *n*, which means at the rising edge of the link's
clock that ends cycle *n*. Cycle numbers below count ``core_clk`` cycles unless stated otherwise.
Coordinates and offsets are two's-complement integers. Every link follows the usual valid/ready
rules: the sender never withdraws valid or changes data before the transfer, and ready may
change at any time and never depends on valid in the same cycle.

Top ports
---------

Per-tile buses at the top are the tile buses of tiles 0 to 7 concatenated, tile 0 in the least
significant bits. Tile *t* is the instance ``u_tile[t]`` (see the plan for its slot).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.125 GHz
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 250 MHz, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous
   * - ``reg_rst_n``
     - in
     - 1
     - register domain reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift: both domains run on ``scan_clk`` and both resets are held inactive;
       changes only while the clocks are stopped
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also opens every clock gate
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - scan chain outputs (tied low in RTL, connected by scan stitching)
   * - ``pt_valid``
     - in
     - 8
     - point link valid, one bit per tile
   * - ``pt_ready``
     - out
     - 8
     - point link ready
   * - ``pt_mask``
     - in
     - 8·P
     - slot mask; slot *s* of tile *t* is bit ``t*P + s``
   * - ``pt_offset``
     - in
     - 8·32·P
     - offsets; slot *s* of tile *t* has x in bits ``(t*P+s)*32 +: 16`` and y in the next 16
   * - ``pt_header``
     - in
     - 8·110
     - block header of each tile, 110 bits (table below)
   * - ``rt_valid``
     - out
     - 8
     - rate link valid
   * - ``rt_ready``
     - in
     - 8
     - rate link ready
   * - ``rt_mask``
     - out
     - 8·P
     - slot mask of the transfer that produced the rates
   * - ``rt_rate``
     - out
     - 8·16·P
     - rate of slot *s* of tile *t* in bits ``(t*P+s)*16 +: 16``, in 1/256 bit
   * - ``rt_index``
     - out
     - 8·P
     - predictor chosen for each slot (0 or 1)
   * - ``rt_stale``
     - out
     - 8
     - the transfer's epoch tag matched no cost set
   * - ``cm_valid``
     - in
     - 1
     - commit valid
   * - ``cm_ready``
     - out
     - 1
     - commit ready
   * - ``cm_epoch``
     - in
     - 4
     - epoch number of this commit
   * - ``cm_first``
     - in
     - 1
     - first-of-slice: start from the slice's initial states
   * - ``cm_bins``
     - in
     - 18
     - bin counts and values (table below)
   * - ``rp_req``
     - in
     - 1
     - register request
   * - ``rp_we``
     - in
     - 1
     - 1 for a write
   * - ``rp_addr``
     - in
     - 4
     - register word address
   * - ``rp_wdata``
     - in
     - 32
     - write data
   * - ``rp_ack``
     - out
     - 1
     - register acknowledge
   * - ``rp_rdata``
     - out
     - 32
     - read data, valid with ``rp_ack``

``SCAN_CHAINS`` is 35: chains 0 to 31 are the tiles' (tile *t* owns chains ``4t`` to ``4t+3``),
chains 32 and 33 hold the top's core-domain flip-flops and chain 34 its register-domain
flip-flops.

Block header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Unit
   * - 15:0
     - centre x
     - quarter-pel, signed
   * - 31:16
     - centre y
     - quarter-pel, signed
   * - 49:32
     - predictor 0 x
     - 1/16 pel, signed 18 bits
   * - 67:50
     - predictor 0 y
     - 1/16 pel, signed 18 bits
   * - 85:68
     - predictor 1 x
     - 1/16 pel, signed 18 bits
   * - 103:86
     - predictor 1 y
     - 1/16 pel, signed 18 bits
   * - 105:104
     - AMVR precision
     - 0 quarter, 1 half, 2 integer, 3 four-pel
   * - 109:106
     - epoch tag
     -

Predictors are carried at 1/16 pel, the precision at which VVC stores them, and are rounded once in
the tile. A sender must not round them to quarter-pel first, because rounding twice can give a
different MVD from the bitstream's.

Commit bins
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - greater-than-zero bin count (0 to 4 used)
   * - 5:3
     - greater-than-one bin count (0 to 4 used)
   * - 7:6
     - predictor-flag bin count (0 to 2 used)
   * - 11:8
     - greater-than-zero bins, first bin in bit 8
   * - 15:12
     - greater-than-one bins, first bin in bit 12
   * - 17:16
     - predictor-flag bins, first bin in bit 16

Point and rate links
--------------------

A tile accepts one point transfer per cycle and never stalls on an epoch. With ``rt_ready`` held
high, ``pt_ready`` stays high, so eight tiles take 8·P points every cycle.

The rates of a transfer accepted in cycle *n* are offered on the rate link from cycle *n* + 6 when
nothing is queued ahead of them. Results leave in acceptance order. A tile queues results when
``rt_ready`` is low and lowers ``pt_ready`` before its queue can overflow, so no result is ever
lost. ``pt_ready`` is high in cycle *c* exactly when at most 6 transfers accepted before *c* (and
since the last core reset) have not yet left the rate link. It is driven from a register and does not depend on ``pt_valid`` or ``rt_ready`` in
the same cycle.

For each slot whose mask bit is set, the rate is the smaller of the two predictors' rates and the
index names that predictor, 0 on a tie. Slots whose mask bit is clear return rate 0 and index 0.
``rt_mask`` repeats the transfer's mask. While ``rt_valid`` is low, ``rt_mask``, ``rt_rate``,
``rt_index`` and ``rt_stale`` are 0.

Epochs and the tagging rule
---------------------------

Every commit carries an epoch number chosen by mode decision, and the cost set that results from
that commit is delivered to every tile under that number. A tile keeps the two newest cost sets it
has received, each with its epoch number and a valid bit.

A point transfer accepted in cycle *t* is computed with the cost set of epoch *e* when *e* is the
epoch of one of the two newest commits accepted in cycle *t* − 8 or earlier (and after the last
core reset). If both match, the newer one is used. Otherwise the transfer is stale: it is computed
with the newer valid set, or with all costs 0 if no set is valid, and its rates leave with
``rt_stale`` set.

The commit latency is therefore exactly 8 cycles. For example, with commits accepted in cycles 84
(epoch 1), 92 (epoch 2), 100 (epoch 3), 108 (epoch 4) and 116 (epoch 5):

.. list-table::
   :header-rows: 1

   * - Transfer accepted in
     - Tags that give fresh rates
   * - 100 to 107
     - 1, 2
   * - 108 to 115
     - 2, 3
   * - 116 to 123
     - 3, 4
   * - 124 to 131
     - 4, 5

Search can therefore run one block ahead of commit: epoch *e* serves transfers accepted from 8 to
at least 23 cycles after its commit while commits come 8 cycles apart. A block commit followed 4
cycles later by a slice-start commit serves 8 to 15 cycles after it.

Commit link and context unit
----------------------------

A commit is accepted when ``cm_valid`` and ``cm_ready`` are both high. ``cm_ready`` is low for the
3 cycles after each accepted commit, so commits can be accepted in cycles 0, 4, 8 and so on. Blocks
are committed every 8 cycles at the most, which leaves room for a slice-start commit between two
block commits without delaying either. ``cm_ready`` is also low while the core domain is in reset
and until the core holds a copy of the slice parameters (see Resets). It is driven from a register
and does not depend on ``cm_valid`` or ``cm_first`` in the same cycle.

The cost set of a commit accepted in cycle *n* is broadcast 6 cycles later, whatever kind of commit
it is, so broadcasts leave in acceptance order and never share a cycle.

The context unit always spends 4 cycles applying bins, one bin of each context per cycle, whatever
the counts. Bin *k* of a context (*k* from 0) is applied when *k* is less than its count. Only translational AMVP is covered, and affine AMVP is out of scope. A count
above the limit (greater than 4, 4 or 2) is a fault of the sender: the first 4, 4 or 2 bins are
applied, and the commit is counted once in the overflow counter.

Slices
~~~~~~

``cm_first`` is 1 on two commits of every slice: the slice-start commit and the slice's first block
commit. The context unit tells them apart by order. A commit with ``cm_first`` at 1 is a slice-start
commit unless a slice-start commit has been accepted since the last core reset and no commit with
``cm_first`` at 1 has followed it, in which case it is the slice's first block commit.

The slice-start commit applies no bins, and its counts are ignored and never counted as overflow.
It latches every context's initial state, computed with VVC's formula from the slice QP and that
context's init value, and the slice's shift indices, from the core copy as it stands in the
accepting cycle. Its cost set is computed from the latched initial states and is broadcast under its
own epoch. It leaves the running states and shift indices alone, so it may be accepted before the
old slice's last block commit, which is then applied to the old slice's states as usual.

The slice's first block commit loads the running states and shift indices from the latched copy and
then applies its own bins. Every later commit with ``cm_first`` at 0 updates the running states.
Slice parameters for the next slice can be written as soon as the slice-start commit has been
accepted, because the latched copy is not read again.

Mode decision sends the slice-start commit early enough that the new slice's first two blocks can
be tagged with its epoch. For example, with block commits accepted in cycles 100 (epoch 3), 108
(the old slice's last block, epoch 5) and 116 (the new slice's first block, epoch 6), a slice-start
commit with epoch 4 accepted in cycle 104 serves transfers accepted from 112 to 123, and none of the
block commits waits.

A commit with ``cm_first`` at 0 accepted after a core reset and before any first block commit
updates states and shift indices of 0.

Register port
-------------

The register port runs on ``reg_clk``. A request is sampled when ``rp_req`` is high and ``rp_ack``
is low. ``rp_ack`` is then high for exactly one cycle, in the next ``reg_clk`` cycle, with
``rp_rdata``. A write takes effect at the edge on which the request is sampled. The requester holds
``rp_we``, ``rp_addr`` and ``rp_wdata`` until it sees ``rp_ack``. They are read only at the edge at
which the request is sampled, so they may change in the ``rp_ack`` cycle. It may hold ``rp_req``
high to issue the next request, which is then sampled in the cycle after the acknowledge. Reads and
writes of unlisted addresses are acknowledged, writes to them and to read-only registers are
ignored, and reads return 0. On a write, ``rp_rdata`` returns the register's value from before the
write. ``rp_rdata`` is 0 while ``rp_ack`` is low.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Bits
     - Reset
   * - 0
     - ``ID``
     - RO
     - 31:16 0x4B52, 15:8 POINTS, 7:0 version 1
     - 0x4B52_0801
   * - 1
     - ``SLICE_QP``
     - RW
     - 5:0 slice QP
     - 32
   * - 2
     - ``CTX_GT0``
     - RW
     - 5:0 init value, 11:8 shift index of the greater-than-zero context
     - init 35, shift 4
   * - 3
     - ``CTX_GT1``
     - RW
     - as ``CTX_GT0``, greater-than-one context
     - init 35, shift 4
   * - 4
     - ``CTX_FLAG``
     - RW
     - as ``CTX_GT0``, predictor-flag context
     - init 35, shift 4
   * - 5
     - ``COUNTS``
     - RO
     - 15:0 stale transfers, 31:16 overflowed commits
     - 0
   * - 6
     - ``STATUS``
     - RO
     - 7:0 parameter write count, 15:8 write count held by the core copy, 16 handshake round
       completed since the register reset
     - 0

Unused bits of a register read as 0 and ignore writes. QP values above 63 cannot be written, and
the initialization clips QP to 0..63 as VVC does.

Slice parameters and the core copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers ``SLICE_QP`` to ``CTX_FLAG`` live in the register domain. The core domain holds a copy
of them, refreshed by a request/acknowledge handshake that repeats continuously: the register side
offers a snapshot of all four registers and its write count, the core side takes it, and the core
side answers with a snapshot of its counters, which ``COUNTS`` and ``STATUS`` return. Rounds go on
while the core is in reset, but the core takes nothing from them, so bit 16 can rise and bits 15:8
can reach the write count before the core leaves reset. Every write to ``SLICE_QP`` to ``CTX_FLAG``
increments the parameter write count (bits 7:0 of ``STATUS``, wrapping at 256). A write has reached
the core copy once ``STATUS`` bit 16 is 1 and bits 15:8 equal the write count read back after it,
and software polls for that before sending the slice-start commit. ``STATUS`` bit 16 is 1 once a
handshake round has completed since the last register reset, within 24 ``reg_clk`` cycles after the
later of the two domains' release edge 2. A core reset does not clear ``STATUS``, because the core's
readiness after a core reset is shown by ``cm_ready``, and a write that bits 15:8 have shown is in
the copy reloaded after a core reset. The copy is used only when a slice-start commit is accepted,
so a write that arrives while a slice is committing changes nothing until the next slice starts. Two
registers written in either order give the same copy once both have arrived.

Counters
~~~~~~~~

The stale counter counts every transfer on any tile's rate link with ``rt_stale`` set, up to 8 in a
cycle, and the overflow counter counts commits with a count above its limit. Both saturate at 65,535
and are cleared only by a core reset. ``COUNTS`` returns a snapshot taken by the core within the
last handshake round, so a read while the counters run returns the counters as they stood at most 24
``reg_clk`` cycles before the edge at which the read is sampled. Counts read in two successive reads
never decrease, unless a core or register reset came between them. After a core reset ends, a read
can still return the snapshot taken before the reset until the next round completes, within 24
``reg_clk`` cycles after the later of the two domains' release edge 2.

Resets
------

Each domain has its own reset pin, asynchronous at the pin and synchronized in the top by two
flip-flops followed by the domain's reset register. A reset must be held for at least 4 cycles of
its domain's clock. Edge 0 below is the first rising edge of the domain's clock at which the
synchronizer samples the pin low (or, for the release, high); the sampling edge itself is uncertain
by one cycle because the pin is asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Closed from the cycle after edge
     - Reopens in the cycle after release edge
   * - ``cm_ready``
     - 2
     - 2 at the earliest, once the core copy has been reloaded, within 24 ``reg_clk`` cycles after
       the later of the two domains' release edge 2
   * - ``pt_ready``, ``rt_valid``
     - 3
     - 3
   * - ``rp_ack``
     - 2 of ``reg_clk``
     - 2 of ``reg_clk``

A transfer accepted before its port closes is dropped without a result. While the logic behind a
port is in reset the port accepts nothing and ``rt_valid`` and ``rp_ack`` stay low.

A core reset alone clears the tiles' queues and cost sets, the context states and shift indices, the
counters and the core copy of the slice parameters, and keeps the register file. After it the core
copy is reloaded from the register file by a handshake round launched after the release, before
``cm_ready`` rises, so software need not write the registers again. Every transfer is stale until
the cost set of the first commit after the reset has arrived.

A register reset alone returns the registers to their reset values and the write count to 0, and
keeps the core copy and the counters. The handshake then copies the reset values into the core and
``STATUS`` bit 16 rises, so a slice-start commit accepted once bit 16 is 1 again uses the reset
values unless software writes the registers first. One accepted earlier can use the copy from
before the reset.

In shift mode (``test_mode`` and ``scan_en`` at 1) both synchronized resets are held inactive and
``scan_clk`` clocks both domains.

Requests that meet
------------------

- A register write and the core copy's refresh: the copy takes either the old or the new value,
  whole per register, and the write count tells which (see above).
- A slice-start commit and a register write: the commit uses the copy as it stands in the cycle
  in which the commit is accepted.
- Stale transfers on several tiles in one cycle: all are counted.
- A read of ``COUNTS`` while the counters run: the snapshot rule above.
- A commit accepted while the previous commit's bins are still being applied: the previous
  commit's cost set is computed from its own final states, and the new commit's bins are applied
  after them.
- A cost set arriving in the same cycle as a transfer is selected: the transfer sees the slots as
  they were before the arrival (this is what makes the latency exactly 8).

Tile ports
----------

The tile ``rate_tile`` has one point link and one rate link with the fields above for one tile,
plus the cost broadcast from the top and its clock, reset and scan pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk`` in function, ``scan_clk`` in shift
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top, active low; registered again in the tile
   * - ``scan_en``
     - in
     - 1
     - scan enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the tile's four chains
   * - ``pt_valid``, ``pt_ready``, ``pt_mask``, ``pt_offset``, ``pt_header``
     -
     - 1, 1, P, 32·P, 110
     - point link
   * - ``rt_valid``, ``rt_ready``, ``rt_mask``, ``rt_rate``, ``rt_index``, ``rt_stale``
     -
     - 1, 1, P, 16·P, P, 1
     - rate link
   * - ``cs_valid``
     - in
     - 1
     - a cost set arrives (one-cycle pulse)
   * - ``cs_epoch``
     - in
     - 4
     - its epoch number
   * - ``cs_cost``
     - in
     - 72
     - six 12-bit costs: bits 11:0 greater-than-zero bin 0, 23:12 greater-than-zero bin 1, 35:24
       greater-than-one bin 0, 47:36 greater-than-one bin 1, 59:48 flag bin 0, 71:60 flag bin 1

The top drives ``cs_valid`` in cycle 7 after a commit accepted in cycle 0. The tile registers the
broadcast in cycle 7, writes it into the older slot in cycle 8, and a transfer accepted in cycle 8
selects its cost set in cycle 9 from the updated slots.
