=====================================
Instance traversal queue: interface
=====================================

The instance traversal queue (``itq_top``) takes ray and instance pairs
from the upper-tree traversal unit, bins them by instance, transforms every
ray of a batch into the instance's object space and sends it to the
lower-tree units. Their results come back and merge into each ray's closest
hit, which leaves on the final-hit port once every pair of the ray has
returned and the upper tree has ended the ray. Every GPU core has one copy,
so the chip holds 96 copies on one register ring.

This document gives what you can observe at the ports and registers of
``itq_top``. It refines the "Instance traversal queue: requirements" and the
"Instance traversal queue: architecture plan". Bit 0 is the least
significant bit of every field.

Ports
=====

Every input is captured in a flip-flop at its port and every output, ready
included, comes from a flip-flop. The ready inputs (``desc_req_ready``,
``ray_out_ready`` and ``hit_ready``) are the exception. Each drives the load
enable of its output register directly, because a ready taken through a
flip-flop would repeat a transfer. No combinational path runs from an input
port to an output port. The port delay of an interface applies to its
valid, data and ready alike, and it is the same at 870 MHz and 900 MHz.

.. list-table:: Ports of ``itq_top``
   :header-rows: 1
   :widths: 24 8 8 10 16 14

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Port delay
   * - ``clk``
     - in
     - 1
     - 
     - north, centre
     - 
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north, centre
     - synchronized
   * - ``pair_valid``
     - in
     - 1
     - ``clk``
     - north
     - 445 ps
   * - ``pair_data``
     - in
     - 270
     - ``clk``
     - north
     - 445 ps
   * - ``pair_ready``
     - out
     - 1
     - ``clk``
     - north
     - 445 ps
   * - ``desc_req_valid``
     - out
     - 1
     - ``clk``
     - north
     - 500 ps
   * - ``desc_req_addr``
     - out
     - 40
     - ``clk``
     - north
     - 500 ps
   * - ``desc_req_ready``
     - in
     - 1
     - ``clk``
     - north
     - 500 ps
   * - ``desc_rsp_valid``
     - in
     - 1
     - ``clk``
     - north
     - 555 ps
   * - ``desc_rsp_data``
     - in
     - 256
     - ``clk``
     - north
     - 555 ps
   * - ``desc_rsp_ready``
     - out
     - 1
     - ``clk``
     - north
     - 555 ps
   * - ``ray_out_valid``
     - out
     - 1
     - ``clk``
     - west
     - 445 ps
   * - ``ray_out_data``
     - out
     - 292
     - ``clk``
     - west
     - 445 ps
   * - ``ray_out_ready``
     - in
     - 1
     - ``clk``
     - west
     - 445 ps
   * - ``result_valid``
     - in
     - 1
     - ``clk``
     - west
     - 445 ps
   * - ``result_data``
     - in
     - 122
     - ``clk``
     - west
     - 445 ps
   * - ``result_ready``
     - out
     - 1
     - ``clk``
     - west
     - 445 ps
   * - ``hit_valid``
     - out
     - 1
     - ``clk``
     - east, above the notch
     - 610 ps
   * - ``hit_data``
     - out
     - 130
     - ``clk``
     - east, above the notch
     - 610 ps
   * - ``hit_ready``
     - in
     - 1
     - ``clk``
     - east, above the notch
     - 610 ps
   * - ``ring_clk``
     - in
     - 1
     - 
     - south
     - 
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - synchronized
   * - ``ring_station``
     - in
     - 7
     - static
     - south
     - none (tied off)
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - 4 ns (40%)
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - south
     - 4 ns (40%)
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - 4 ns (40%)
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - south
     - 4 ns (40%)
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - south
     - ``shift`` mode only
   * - ``scan_in``
     - in
     - 5
     - ``clk`` (0 to 3), ``ring_clk`` (4)
     - south
     - ``shift`` mode only
   * - ``scan_out``
     - out
     - 5
     - ``clk`` (0 to 3), ``ring_clk`` (4)
     - south
     - ``shift`` mode only

``ring_station`` is tied off at chip level, so each of the 96 copies on the
chip's ring answers to its own station number. It is static, which is the
written reason for its false path. The RTL drives ``scan_out`` with 0 and
leaves ``scan_in`` unread, because the chains are stitched after placement.
In ``shift`` mode every clock runs at 10 ns.

Transfers
=========

A transfer happens at a rising edge of ``clk`` at which valid and ready are
both 1. Once a sender raises valid, it must hold valid and its data stable
until the transfer. Ready can change in any cycle. The block follows these
rules on its outputs and expects them on its inputs. The ring has no ready,
because every node forwards one packet per ring cycle.

While the logic behind a port is in reset, every ready and every valid of
that port is 0. After a core reset ``pair_ready`` stays 0 until the core
holds a configuration word from the ring.

Messages
========

Pairs and ray ends
------------------

A message with kind 0 is a pair, and one with kind 1 is a ray end. For a
ray end only ``kind`` and ``ray_id`` are read.

.. list-table:: ``pair_data``
   :header-rows: 1
   :widths: 14 20 50

   * - Bits
     - Field
     - Meaning
   * - 269
     - ``kind``
     - 0 pair, 1 ray end
   * - 268:258
     - ``ray_id``
     - one of 2,048 rays
   * - 257:224
     - ``desc_line``
     - descriptor address divided by 64, also the instance key
   * - 223:192
     - ``t_max``
     - FP32
   * - 191:160
     - direction z
     - FP32, world space
   * - 159:128
     - direction y
     - FP32
   * - 127:96
     - direction x
     - FP32
   * - 95:64
     - origin z
     - FP32, world space
   * - 63:32
     - origin y
     - FP32
   * - 31:0
     - origin x
     - FP32

Bits 2:0 of ``ray_id`` name the slice that owns the ray's hit state and
bits 10:3 its entry there, so rays with consecutive IDs spread over all
eight slices. The upper tree sends at most 255 pairs for one ray, then one
ray end.

Descriptor fetch
----------------

``desc_req_addr`` is ``{desc_line, 6'b0}``. The block has at most 16
requests outstanding. Every request gets exactly two response beats. The
two beats of a response need not be in consecutive cycles.
Responses must return in request order, and beats of different responses
must not interleave.

.. list-table:: ``desc_rsp_data`` beats
   :header-rows: 1
   :widths: 10 16 20 40

   * - Beat
     - Bits
     - Field
     - Meaning
   * - 0
     - 255:128
     - row 1
     - matrix row 1
   * - 0
     - 127:0
     - row 0
     - matrix row 0
   * - 1
     - 255:182
     - unused
     - not read
   * - 1
     - 181:168
     - ``instance``
     - instance number, 14 bits
   * - 1
     - 167:128
     - ``root``
     - lower-tree root, 40 bits
   * - 1
     - 127:0
     - row 2
     - matrix row 2

.. list-table:: Elements of matrix row r
   :header-rows: 1
   :widths: 16 20 40

   * - Bits of the row
     - Element
     - Use
   * - 31:0
     - m_r0
     - multiplies x
   * - 63:32
     - m_r1
     - multiplies y
   * - 95:64
     - m_r2
     - multiplies z
   * - 127:96
     - m_r3
     - translation

Transformed rays
----------------

.. list-table:: ``ray_out_data``
   :header-rows: 1
   :widths: 14 20 50

   * - Bits
     - Field
     - Meaning
   * - 291:289
     - ``lane``
     - slice that transformed the ray
   * - 288:278
     - ``ray_id``
     - from the pair
   * - 277:264
     - ``instance``
     - from the descriptor
   * - 263:224
     - ``root``
     - from the descriptor
   * - 223:192
     - ``t_max``
     - from the pair, unchanged
   * - 191:160
     - direction z
     - object space, d'_2
   * - 159:128
     - direction y
     - object space, d'_1
   * - 127:96
     - direction x
     - object space, d'_0
   * - 95:64
     - origin z
     - object space, o'_2
   * - 63:32
     - origin y
     - object space, o'_1
   * - 31:0
     - origin x
     - object space, o'_0

Rays of one batch leave on one lane. Batches of one lane never interleave,
so a lower-tree unit can keep one tree resident per lane until the root
changes. The order of rays within a batch and across lanes is free.

Results and final hits
----------------------

.. list-table:: ``result_data``
   :header-rows: 1
   :widths: 14 20 50

   * - Bits
     - Field
     - Meaning
   * - 121:111
     - ``ray_id``
     - ray of the pair
   * - 110
     - ``hit``
     - 1 when the lower tree found a hit
   * - 109:96
     - ``instance``
     - instance of the pair
   * - 95:64
     - ``t``
     - FP32 hit distance
   * - 63:32
     - ``primitive``
     - primitive number
   * - 31:16
     - bary v
     - barycentric v
   * - 15:0
     - bary u
     - barycentric u

.. list-table:: ``hit_data``
   :header-rows: 1
   :widths: 14 20 50

   * - Bits
     - Field
     - Meaning
   * - 129:119
     - ``ray_id``
     - ended ray
   * - 118:111
     - ``pairs``
     - number of pairs the ray had, 0 to 255
   * - 110
     - ``hit``
     - 1 when some result hit
   * - 109:96
     - ``instance``
     - of the closest hit
   * - 95:64
     - ``t``
     - of the closest hit, -0.0 returned as +0.0
   * - 63:32
     - ``primitive``
     - of the closest hit
   * - 31:0
     - bary
     - ``{v, u}`` of the closest hit

For a ray without a hit, ``hit`` is 0 and ``instance``, ``t``,
``primitive`` and bary are all 0.

Ring packets
------------

.. list-table:: Ring packet (48 bits)
   :header-rows: 1
   :widths: 14 16 50

   * - Bits
     - Field
     - Meaning
   * - 47:46
     - ``op``
     - 0 read, 1 write, 2 read data, 3 write done
   * - 45:39
     - ``station``
     - node addressed, compared with ``ring_station``
   * - 38:32
     - ``address``
     - register address
   * - 31:0
     - ``data``
     - write data or read data

Transform
=========

Every transformed component is the result of three FP32 fused
multiply-adds, each with one rounding to nearest even. For matrix row r
(r = 0 for x, 1 for y, 2 for z), ray origin o and direction d, the order is
fixed::

   o'_r = fma(m_r0, o_x, fma(m_r1, o_y, fma(m_r2, o_z, m_r3)))
   d'_r = fma(m_r0, d_x, fma(m_r1, d_y, fma(m_r2, d_z, -0.0)))

The addend -0.0 (``0x80000000``) makes the innermost direction step an
exact rounded product with its own sign. A pair takes 18 FMAs. ``t_max``
passes unchanged, because the direction is not normalised.

The FMA deviates from IEEE 754 in these points, which you must model
exactly:

* A subnormal input (exponent 0, mantissa not 0) is replaced by a zero of
  the same sign before the operation. This applies to all three operands.
* If the rounded magnitude, computed with an unbounded exponent, is below
  2^-126, the result is a zero with the sign of the exact result.
* An exact zero sum is +0.0 when the product and the addend have different
  signs and keeps the sign when both are zeros of one sign. The product of
  a zero has the exclusive or of the operand signs.
* Any NaN input, infinity times zero, and the sum of opposite infinities
  give the canonical quiet NaN ``0x7FC00000``.
* Overflow gives an infinity of the result's sign. Infinity times a finite
  value, plus an addend, follows IEEE 754.

Merge and hit state
===================

Every slice keeps a 128-bit record for each of its 256 rays: ``t``,
``primitive``, bary, ``instance``, ``hit``, ``end``, a pending count and a
pair count (8 bits each). An accepted pair sends an INC to the owning slice
of its ray, and a ray end sends an END. INC and END take priority over
results in the owning slice.

.. list-table:: Operations on one record
   :header-rows: 1
   :widths: 22 22 56

   * - Operation
     - Record
     - Outcome
   * - END
     - idle
     - opens with ``end`` 1, pending 0, pairs 0, ``hit`` 0, so the final
       hit leaves at once with ``pairs`` 0
   * - END
     - open
     - ``end`` set to 1
   * - INC
     - idle
     - opens with pending 1, pairs 1, ``hit`` 0, ``end`` 0
   * - INC
     - open
     - pending and pairs increase by 1
   * - INC
     - open, pairs 255
     - sets ``COUNT_OVERFLOW``, pairs stays 255, pending increases by 1
       (modulo 256)
   * - result
     - idle
     - sets ``IDLE_RESULT``, the result is dropped and the record stays
       idle
   * - result
     - open, pending 0
     - sets ``IDLE_RESULT``, the result is dropped and the record is left
       as it was
   * - result, ``hit`` 0
     - open
     - pending decreases by 1
   * - result, ``hit`` 1, malformed ``t``
     - open
     - sets ``MALFORMED``, counts as a miss (pending decreases by 1)
   * - result, ``hit`` 1, good ``t``
     - open
     - pending decreases by 1, and the result replaces the stored hit when
       it wins

A ``t`` is malformed when its sign bit is set and it is not
``0x80000000``, or when it is a NaN (exponent 255, mantissa not 0). For a
good ``t`` the key is ``t_key`` = 0 when ``t`` is ``0x80000000`` and ``t``
otherwise. The result wins when the record has ``hit`` 0, or when
``{t_key, primitive, instance}`` is lower than the stored
``{t, primitive, instance}`` as an unsigned 78-bit number. The winner stores
``t_key``, ``primitive``, ``instance``, bary and ``hit`` 1. On equal keys
the stored result stays, so ties go to the lower ``t``, then the lower
primitive, then the lower instance.

After every operation, a record with ``end`` 1 and pending 0 sends its
final hit and returns to idle.

No result can overtake the INC of its own pair. The directory queues the
INC in the owning slice in the same cycle that it accepts the pair, long
before the pair's ray can leave the block, and INC and END have priority in
that slice. A result that finds an idle record is therefore an error of the
lower tree.

Ordering
========

These rules hold wherever two requests meet on one resource.

.. list-table:: Ordering rules
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Pairs of one instance
     - At most one directory entry holds a ``desc_line`` at any time.
       Consecutive pairs to one instance share a bin, because an
       allocation is visible to the next cycle's lookup.
   * - Bin close
     - A bin closes when its fill count reaches ``FILL_THRESHOLD`` or its
       age reaches ``AGE_LIMIT``, and its slice has a batch credit. One bin
       closes per cycle. The slices take turns, and within a slice its due
       bins take turns. The entry is freed
       at once and its next pair allocates a new bin.
   * - Pair and close token for one bin in one cycle
     - The pair is appended first and belongs to the closed batch. The
       directory counts it in the closing bin.
   * - Reallocation
     - An entry is never reallocated in the cycle in which it is closed.
   * - Bin without a batch credit
     - The directory holds a batch credit count for every slice (batch
       FIFO depth 8). A bin whose slice has no credit stays open and keeps
       taking pairs, and its launch waits.
   * - Results for one ray
     - Any order. The final hit does not depend on the order, except that
       of results with equal ``{t, primitive, instance}`` the first to
       arrive keeps its bary.
   * - Ray ID reuse
     - The upper tree may reuse a ray ID only after the ray's final hit
       has been accepted on the final-hit port.
   * - Output order across slices
     - Free, for transformed rays and final hits alike.

Flow control
============

The directory accepts a pair only when its target slice has a free queue
entry (128 per slice) and the owning slice of its ray has a free INC/END
slot (8 per slice). A ray end needs only the INC/END slot. Until then the
message waits at the input and ``pair_ready`` is 0. Results are steered to
the owning slice, which has 8 result slots, and ``result_ready`` is 0 while
that slice has none. When ``hit_ready`` stays 0, the hit-state pipeline of
a slice stalls once its final-hit FIFO is full, and its INC/END and result
slots then fill. No operation and no final hit is ever dropped.

Register ring
=============

The ring node forwards every packet that is not for it after one register.
It serves a read or write whose ``station`` equals ``ring_station``, and
the response (read data or write done) takes the place of the request with
the same station and address, also after one register. Responses (op 2
and 3) are always forwarded. ``ring_out_valid`` is 0 when no packet passes.
The data field of a write done carries no information.

.. list-table:: Ring registers
   :header-rows: 1
   :widths: 10 18 12 60

   * - Address
     - Name
     - Reset
     - Contents
   * - 0x00
     - ``CONTROL``
     - 1
     - [0] enable. With 0, ``pair_ready`` is 0, so no new pairs or ray
       ends are taken. Those already taken are accepted, and launches and
       results go on.
   * - 0x01
     - ``FILL_THRESHOLD``
     - 32
     - [7:0]. A write of 0 is stored as 1, and a value above 128 acts as
       128 and reads back as written.
   * - 0x02
     - ``AGE_LIMIT``
     - 64
     - [7:0] in ticks of 16 core cycles (64 is 1,024 cycles). A write of 0
       is stored as 1.
   * - 0x03
     - ``ERROR_STATUS``
     - 0
     - [0] ``COUNT_OVERFLOW``, [1] ``IDLE_RESULT``, [2] ``MALFORMED``.
       Sticky. A write of 1 clears a bit. An error that arrives as a clear
       takes effect stays set.
   * - 0x04
     - ``PAIR_COUNT``
     - 0
     - pairs accepted, 32 bits, wrapping
   * - 0x05
     - ``BATCH_COUNT``
     - 0
     - close tokens sent, 32 bits, wrapping
   * - 0x06
     - ``HIT_COUNT``
     - 0
     - final hits accepted on the final-hit port, 32 bits, wrapping
   * - others
     - 
     - 0
     - read 0, writes ignored

Unused bits read 0. Writes to 0x04 to 0x06 are ignored, and every request
to the node gets its response. The age of a bin counts ticks since it was
allocated and saturates, so an age launch falls within one tick of
``AGE_LIMIT`` times 16 cycles. A bin takes ``FILL_THRESHOLD`` and
``AGE_LIMIT`` as they stand when it is allocated, so a new value applies to
bins allocated after it reaches the core.

Configuration (``CONTROL``, ``FILL_THRESHOLD``, ``AGE_LIMIT`` and the clear
mask of ``ERROR_STATUS``) belongs to the ring domain. It crosses to the
core whole, one word after the other, and a new transfer starts as soon as
the previous one completes. Status and counters belong to the core and are
mirrored into the ring domain in the same way. A read of them answers at
once with a value at most 7 ring cycles old, so a read just after a clear
can still show the bit.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
is asserted asynchronously and released through two flip-flops on its own
clock. The link partners on ``clk`` share the core reset. ``rst_n`` must be
held low for at least 8 rising edges of ``clk``. The relays and the slices
take the core reset through registers of their own, so a shorter pulse
can leave them out of step, and a credit returned in the cycle that the
reset began can then be counted twice. Once released, ``rst_n`` must stay
high for at least 20 rising edges of ``ring_clk`` before it is asserted
again, so that the register link has restarted.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - core
     - The directory, the slices, ``ERROR_STATUS`` and the counters clear.
       Rays in flight are lost and nothing from before the reset leaves
       after it. ``pair_ready`` stays 0 until the next configuration word
       arrives. The ring registers keep their values. From the 5th rising
       edge of ``ring_clk`` after ``rst_n`` falls, until the core's first
       status transfer after the reset, reads of ``ERROR_STATUS`` and the
       counters return 0.
   * - ring
     - The ring registers return to their reset values, which reach the
       core with the next transfer. ``ERROR_STATUS`` and the counters in
       the core are unchanged, and so is the traffic on ``clk``. Packets in
       the node are lost. A clear of ``ERROR_STATUS`` that has not reached
       the core when the reset begins is lost. From the 3rd rising edge of
       ``ring_clk`` after ``ring_rst_n`` rises, reads of ``ERROR_STATUS``
       and the counters return 0 until the first status transfer lands.
       From the 11th edge on they return the core's values again.

Packets presented at the first 2 rising edges of ``ring_clk`` after
``ring_rst_n`` rises are lost, and ``ring_out_valid`` stays 0 for them. A
packet at the 3rd edge is served or forwarded normally. On ``clk`` the
first transfer can take place at the first edge at which a ready is 1.

Throughput and latency
======================

The testbench checks these figures.

.. list-table:: Figures
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Run
   * - ``pairs_per_kcycle``
     - at least 850
     - ``+test=workload``, 16 instances, 16 or more pairs per ray
   * - ``result_to_hit_cycles``
     - at most 10
     - ``+test=latency``, last result to final hit without contention

The peak is 889 pairs per thousand cycles. A latency counts the cycles from
the edge at which the ray's last result is accepted to the edge at which
its final hit is accepted, with ``hit_ready`` held at 1.
