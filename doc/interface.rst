=======================================
Oregano-SCU interface specification
=======================================

1 Overview
==========

The sparse coordinate unit (``scu``) intersects two operand fibers that are
held as two-level occupancy bitmaps and delivers the value pairs at matching
coordinates to 32 lanes. A fiber covers 4,096 coordinates in 128 chunks of 32.
Its first-level map (128 bits) marks the non-empty chunks. Each non-empty chunk
has a 32-bit chunk map and at most eight packed BF16 values.

Fibers are loaded through the fill port, into the map RAM (first-level maps)
and into the chunk slots of the four slices (chunk maps and values). A
descriptor names a pair of fibers. The block intersects their first-level
maps, reads every matching chunk pair in the slice that owns the chunk,
intersects the two chunk maps and emits one (a, b, index) triple on a lane for
each coordinate at which both chunks hold a value.

Every port is sampled and driven on the rising edge of its clock. The fill,
descriptor and lane ports are on ``clk_core``. The register port is on
``clk_reg``, which is asynchronous to ``clk_core``. A transfer on a valid/ready
port takes place at an edge at which both valid and ready are 1. On the fill
and descriptor ports, valid may fall and the data offered with it may change
at any edge before the transfer. The block takes what is offered at the
transfer edge. A request/acknowledge port follows the four-phase protocol of
section 6.

2 Ports
=======

The ports are listed below. Widths are in bits and directions are seen from
the block.

============== ===== === ======== ===================================================
Port           Width Dir Clock    Description
============== ===== === ======== ===================================================
clk_core       1     in           core clock, 1.0667 GHz
rst_core_n     1     in           core reset, asynchronous, active low
fill_valid     1     in  clk_core fill beat offered
fill_ready     1     out clk_core fill beat can be taken
fill_addr      12    in  clk_core beat kind and target (section 3)
fill_data      256   in  clk_core beat contents (section 3)
desc_valid     1     in  clk_core descriptor offered
desc_ready     1     out clk_core descriptor can be taken
desc_data      64    in  clk_core descriptor (section 4)
lane_valid     32    out clk_core lane i holds a pair
lane_a         512   out clk_core BF16 value of operand A, lane i at [16*i +: 16]
lane_b         512   out clk_core BF16 value of operand B, lane i at [16*i +: 16]
lane_index     416   out clk_core accumulator index, lane i at [13*i +: 13]
lane_ready     4     in  clk_core bit s: the lanes of slice s may transfer
clk_reg        1     in           register clock, 200 MHz
rst_reg_n      1     in           register reset, asynchronous, active low
reg_req        1     in  clk_reg  access request
reg_write      1     in  clk_reg  1 for a write, 0 for a read
reg_addr       16    in  clk_reg  byte address (section 7)
reg_wdata      32    in  clk_reg  write data
reg_ack        1     out clk_reg  access acknowledge
reg_rdata      32    out clk_reg  read data, valid while reg_ack is 1
scan_en        1     in           scan shift enable, 0 in functional operation
test_mode      1     in           test mode, 0 in functional operation
scan_in        12    in           scan chain inputs
scan_out       12    out          scan chain outputs
============== ===== === ======== ===================================================

In functional operation ``scan_en`` and ``test_mode`` must be held at 0.

3 Fill port
===========

3.1 Beat encoding
-----------------

A fill beat is transferred at an edge at which ``fill_valid`` and
``fill_ready`` are 1. ``fill_addr`` selects the kind of beat as follows.

============ ========== ==========================================================
fill_addr    Kind       Fields
============ ========== ==========================================================
11 = 0       slot write bit 10 operand (0 = A, 1 = B), bits 9:8 slice, bits 7:0
                        slot
11 = 1       map write  bits 10:6 must be 0, bits 5:0 map pair ``p``
============ ========== ==========================================================

A slot write carries one chunk of one operand for one slice. ``fill_data``
holds the chunk map in bits 31:0 and value ``v`` (0 to 7) in bits
``[32 + 16*v +: 16]``. Bits 255:160 are ignored. Bit ``j`` of the chunk map is
set if coordinate ``j`` of the chunk holds a value. The values are packed in
ascending coordinate order, so the value of the ``n``-th set bit (counting from
0 at bit 0) is value ``n``. Values beyond the number of set bits are ignored.

A map write carries the first-level maps with indices ``2p`` (bits 127:0) and
``2p + 1`` (bits 255:128). Bit ``c`` of a first-level map is set if chunk ``c``
of the fiber is non-empty.

A beat is illegal if it is a map write with any of ``fill_addr[10:6]`` set, or
a slot write whose chunk map has more than eight bits set. An illegal beat is
transferred normally, writes nothing and sets ``STATUS.FILL_ILLEGAL``.

3.2 Chunk placement
-------------------

Chunk ``c`` of a fiber belongs to slice ``c mod 4`` (its class). Each slice
has 256 slots for each operand. A fiber whose descriptor gives slot base ``b``
for an operand stores its ``r``-th non-empty chunk of class ``s`` (counting
from 0, in ascending chunk order, among the non-empty chunks with
``c mod 4 = s``) at slot ``(b + r) mod 256`` of slice ``s`` for that operand.
Empty chunks take no slot.

3.3 Fill timing
---------------

``fill_ready`` can be 0 while a map write is in progress, because the map RAM
takes four cycles for each map beat and shares them with map fetches. A map
beat is written within 24 ``clk_core`` cycles of its transfer, and outside
reset ``fill_ready`` is 1 whenever no map beat has been transferred in the
last 24 cycles. Slot writes can be taken at one beat per cycle. A slot write
is written into its slice within five cycles of its transfer, and it takes
that slice's memories for one cycle, in which the slice starts no chunk read.

4 Descriptor port
=================

A descriptor is transferred at an edge at which ``desc_valid`` and
``desc_ready`` are 1. The block queues up to 256 descriptors and processes them
in transfer order. ``desc_ready`` is 1 while the queue has room, except that
after the dispatcher takes a descriptor from a full queue it rises one edge
later.

=========== ========== =============================================================
desc_data   Field      Description
=========== ========== =============================================================
6:0         a_map      first-level map index of operand A (0 to 127)
13:7        b_map      first-level map index of operand B (0 to 127)
21:14       a_base     slot base of operand A
29:22       b_base     slot base of operand B
42:30       acc_base   accumulator base
46:43       acc_shift  accumulator shift (0 to 15)
63:47       reserved   must be 0
=========== ========== =============================================================

The block ANDs the two first-level maps. For every chunk ``c`` set in the
result it reads the A chunk and the B chunk in slice ``c mod 4`` from the slots
given by section 3.2 (a chunk pair), and emits one pair for every coordinate
``j`` set in both chunk maps. The pair carries the A value and the B value of
coordinate ``j`` and the accumulator index

    index = (acc_base + ((32*c + j) >> acc_shift)) mod 8192

so shift 0 gives one accumulator for each coordinate and a shift of 12 or more
sums the whole fiber pair into ``acc_base``.

A descriptor with any reserved bit set is taken, emits no pair, is counted as
complete in its turn (section 5.3) and sets ``STATUS.DESC_RESERVED`` no later
than the edge at which it is counted complete. Descriptors leave the queue in
order, so ``CONTROL.HOLD`` holds such a descriptor as well.

5 Lane outputs
==============

5.1 Lane words
--------------

Lanes ``8*s`` to ``8*s + 7`` belong to slice ``s``. A slice emits one lane
word for each chunk pair that has at least one match. The matches of the pair
fill lanes ``8*s``, ``8*s + 1`` and so on, in ascending coordinate order, and
``lane_valid`` is 1 for exactly those lanes. A chunk pair without a match emits
no word.

A slice has ``LANES`` lanes in use (the ``ID`` register gives the number,
eight in this build). A chunk pair with more matches than ``LANES`` emits two
words: the first carries its lowest ``LANES`` matches and the second the rest,
again from lane ``8*s``. Lanes at and above ``8*s + LANES`` are never valid.

A slice's word is transferred at an edge at which ``lane_ready[s]`` is 1 and
any ``lane_valid`` bit of the slice is 1. All valid lanes of the slice
transfer together. Until then the slice's ``lane_valid``, ``lane_a``,
``lane_b`` and ``lane_index`` bits hold their values, in invalid lanes too.
The contents of lanes whose ``lane_valid`` is 0 are undefined.

5.2 Order and rate
------------------

Within a slice, words leave in the order of their chunk pairs: descriptors in
transfer order and, within a descriptor, chunks in ascending order. Slices run
independently, so words of different slices have no defined order, and a slice
may emit words of a later descriptor while another slice still works on an
earlier one.

With ``lane_ready`` held at 1, each slice reads one chunk pair per cycle
except in cycles in which it takes a slot write. Within the limits below, the
dispatcher keeps every slice that has work busy across descriptor
boundaries. It takes at most one descriptor every four cycles, so a slice
whose descriptors hold fewer than four matching chunks each can idle between
them. It starts the map fetch of a descriptor only while every slice holds
fewer than four descriptors, counting the one that the slice works on and
every descriptor whose maps are being fetched, so a slice with work can wait
while another slice works through a full queue.

Chunk ``c`` of a fiber pair is read by slice ``c mod 4``, so a run of
descriptors lasts as long as its busiest slice takes, and the rate depends on
how evenly the matching chunks spread over the four classes. The rates below
are counted in chunk pairs per 1,000 ``clk_core`` cycles with ``lane_ready``
held at 1 and no fill traffic. A preloaded run counts from the edge at which
``reg_req`` rises for the write that clears ``CONTROL.HOLD``, and a run offered
at every edge from its first descriptor transfer, in each case to the edge of
the last lane word.

============================================================== =========== ================
Traffic                                                        Start       Rate
============================================================== =========== ================
256 descriptors over fibers with 16 non-empty chunks in every  preloaded   at least 3,800
class (about 32 matching chunks a pair)
300 descriptors of 32 matching chunks, 8 in every class        every edge  at least 3,800
250 descriptors over random fibers, every chunk non-empty      preloaded   below 3,800
with probability one half (about 32 matching chunks a pair)
============================================================== =========== ================

The goal of 3,800 holds for fiber pairs whose matching chunks are spread
evenly over the classes. Random fiber pairs miss it, because their busiest
slice holds more than a quarter of the matching chunks. The testbench's draw
reaches 3,753 against a bound of 3,935 set by its busiest slice (run
``random_rate``, top-level verification, section 5), and draws with other seeds
reach 3,458 to 3,789.

The first lanes of a chunk pair are valid at most six ``clk_core`` edges after
the edge at which its slice reads the chunk maps, not counting edges at which
the slice's output is full and held by ``lane_ready``.

5.3 Completion
--------------

A descriptor is complete when every chunk read that it causes has been
issued. A descriptor without a chunk read is complete once its maps have been
read, or once it leaves the queue if a reserved bit is set. Completion is
counted in descriptor transfer order, so a descriptor that finishes its reads
before an earlier one (in another slice) is counted only after the earlier
one. ``DESC_COMPLETED`` (section 7) counts a descriptor within eight
``clk_core`` cycles once it and every earlier descriptor are complete. When it
has reached ``n``, the first ``n`` descriptors issue no further chunk or map
read, so their slots and maps may be written again. Pairs of a complete
descriptor may still be waiting at the lane outputs.

6 Register port
===============

6.1 Protocol
------------

The register port uses a four-phase handshake on ``clk_reg``. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` is 1. The block performs the access, drives
``reg_rdata`` for a read (0 for a write) and raises ``reg_ack``. The master
then lowers ``reg_req``, and the block lowers ``reg_ack``. A new access starts
with the next rise of ``reg_req`` after ``reg_ack`` has fallen.

Each access is carried to ``clk_core`` and performed there at one edge, its
commit edge, which lies between the rise of ``reg_req`` and the rise of
``reg_ack``. A read returns the values that the registers held just before the
commit edge.

6.2 Accesses that meet other events
-----------------------------------

The following rules settle every case in which an access and another event
meet at one register.

* A read of a counter returns its value before an increment at the commit
  edge.
* A write to an event counter clears it. An increment at the commit edge is
  lost.
* A write of 1 to a sticky ``STATUS`` bit clears it, unless the event that sets
  the bit occurs at the commit edge, in which case the bit stays set.
* A write to ``CONTROL`` takes effect for descriptors whose map fetch starts
  after the commit edge.

7 Registers
===========

7.1 Register map
----------------

Registers are 32 bits wide at word addresses. ``reg_addr[1:0]`` is ignored. A
read of an address that is not listed returns 0, and a write to it has no
effect. Both are acknowledged normally.

======= =============== ====== =========================================================
Address Name            Access Description
======= =============== ====== =========================================================
0x000   ID              RO     0x5C10_01LL, with LL the number of lanes per slice
0x004   CONTROL         RW     bit 0 HOLD: no new descriptor fetch starts while 1
0x008   STATUS          RW1C   sticky error flags and the busy flag (section 7.2)
0x00C   DESC_ACCEPTED   RO     descriptors transferred
0x010   DESC_COMPLETED  RO     descriptors complete (section 5.3)
0x014   CHUNK_PAIRS     RC     chunk pairs passed to the four slices
0x018   LANE_PAIRS      RC     valid lanes transferred at the lane outputs
0x01C   LANE_STALLS     RC     slice cycles with a word held by lane_ready
0x020   FILL_BEATS      RC     fill beats transferred, illegal ones included
0x040   REG_STATUS      RW1C   register port flags (section 7.3)
======= =============== ====== =========================================================

RO registers ignore writes. RC counters are cleared by a write of any value,
and a read leaves them unchanged. Counters are 32 bits wide and wrap. All
registers except ``REG_STATUS`` are in the ``clk_core`` domain and reset to 0
with ``rst_core_n``. ``CONTROL`` bits 31:1 read as 0.

``CHUNK_PAIRS`` counts every chunk pair passed to a slice, including pairs
without a match, so it can increase by up to four in one cycle. ``LANE_PAIRS`` increases by the
number of valid lanes of every transferred word, up to 32 in one cycle.
``LANE_STALLS`` increases by the number of slices whose word is held at an
edge by ``lane_ready``.

7.2 STATUS
----------

=== ============== ===== ================================================================
Bit Name           Type  Description
=== ============== ===== ================================================================
0   FILL_ILLEGAL   W1C   an illegal fill beat was dropped (section 3.1)
1   DESC_RESERVED  W1C   a descriptor with a reserved bit set was taken (section 4)
8   BUSY           RO    DESC_ACCEPTED differs from DESC_COMPLETED
=== ============== ===== ================================================================

``FILL_ILLEGAL`` is set within eight ``clk_core`` cycles of the illegal
beat's transfer. Other bits read as 0.

7.3 REG_STATUS
--------------

=== ============== ===== ================================================================
Bit Name           Type  Description
=== ============== ===== ================================================================
0   ABORT          W1C   an access was ended by a clk_core reset (section 8.2)
=== ============== ===== ================================================================

``REG_STATUS`` is in the ``clk_reg`` domain and resets to 0 with
``rst_reg_n`` only. Other bits read as 0.

8 Resets
========

8.1 Reset structure and length
------------------------------

Each domain has one asynchronous, active-low reset. Assertion and release are
both synchronized to the domain's clock, and the reset then reaches the
domain's flip-flops in the top level at one edge and those in the slices one
edge later. In mode func either clock may run at any frequency up to its
rated one, in any ratio to the other. Each reset must be held low for at
least four cycles of the slower of ``clk_core`` and ``clk_reg``, and
``rst_core_n`` also for at least six ``clk_core`` cycles. The two resets may
be asserted and released in any order and at any time relative to each other.

While ``rst_core_n`` is low, ``fill_ready``, ``desc_ready`` and every
``lane_valid`` bit are 0, and while ``rst_reg_n`` is low ``reg_ack`` is 0, so
no transfer completes at an edge at which its domain's reset is low. The
ready outputs stay 0 after the release until the logic behind them has left
reset. They rise at most twelve ``clk_core`` edges after the release of
``rst_core_n``.

8.2 Reset of clk_core
---------------------

A ``clk_core`` reset returns every ``clk_core`` register, queue and pipeline to
its reset state. Descriptors that are queued or not complete are dropped, and
so are lane words that have not been transferred. ``DESC_ACCEPTED``,
``DESC_COMPLETED`` and every counter restart from 0.

The chunk slots and the map RAM keep their contents, with two exceptions. A
map beat transferred in the 24 ``clk_core`` cycles before the reset may leave
its two maps partly written, and those two maps must be written again. Every
other map keeps its contents. A slot write transferred in the eight cycles
before the reset, or offered while ``rst_core_n`` is low, is either written
whole or not at all.

A register access whose commit edge came before the reset stands, and one
whose commit edge had not come is dropped. Its effect on the ``clk_core``
registers is in any case undone by the reset. If ``reg_ack`` had not been
raised for the access when the reset was seen in the ``clk_reg`` domain, the
access is ended with one ``reg_ack``, with ``reg_rdata`` at 0, and
``REG_STATUS.ABORT`` is set. The access is never performed again. An access
that is requested while the ``clk_core`` logic is in reset waits until it has
left reset and is then performed. An access requested less than four
``clk_core`` cycles plus two ``clk_reg`` cycles after ``rst_core_n`` falls may
instead be ended as an abort.

8.3 Reset of clk_reg
--------------------

A ``clk_reg`` reset clears the register port's own state and
``REG_STATUS``. It does not change any ``clk_core`` register or the flow of
fill beats, descriptors and pairs. An access in progress is either performed
whole or dropped, and is never acknowledged. After the reset, the block starts
an access only on a rise of ``reg_req``, so a request held high across the
reset is not performed again.

9 Ordering rules
================

The rules below give the outcome wherever two requests meet on one address
or resource, or state that the order is free.

1. A fill beat transferred before a descriptor, or at the same edge, is
   visible to every read of that descriptor. A descriptor fetches no map
   before every map beat transferred ahead of it has been written.
2. A fill write to a slot or map that an earlier descriptor still reads has a
   free order with that read. The producer must wait until
   ``DESC_COMPLETED`` covers that descriptor.
3. Two fill beats to the same slot or map are written in transfer order.
4. At the map RAM, map writes and map fetches alternate while both wait. In a
   slice, a slot write goes ahead of a chunk read.
5. Register accesses are performed in order, one at a time, and the rules of
   section 6.2 apply at the commit edge.
6. Within a slice, lanes fill from the lowest lane in coordinate order and
   words leave in chunk-pair order. Words of different slices have no order.
