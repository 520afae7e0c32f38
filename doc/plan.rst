==================================
Instance traversal queue: the plan
==================================

The instance traversal queue sits between the upper-tree and lower-tree
traversal units of one GPU ray-tracing core. It bins ray and instance pairs
by instance, fetches each instance's descriptor, transforms every ray of a
batch into object space and merges the returning results into each ray's
closest hit. The process is ASAP7. The core clock is 870 MHz at netlist
freeze and 900 MHz after the timing ECO.

This is the specification of the design, with its floorplan and clocking.
It refines the "Instance traversal queue: architecture plan" and meets the
"Instance traversal queue: requirements". The ports, message fields,
ordering rules and registers are given in the interface document, and this
one does not repeat them.

Levels and names
================

.. list-table:: Levels
   :header-rows: 1
   :widths: 10 14 22 18 36

   * - Level
     - Module
     - Copies
     - Planned cells
     - Routing layers
   * - top
     - ``itq_top``
     - 1
     - 22,000 to 26,000 of its own, at most 36,000
     - M1 to M7, power on M8 and M9
   * - slice
     - ``itq_slice``
     - 8, one hardened master
     - 27,000
     - M1 to M6

The slice has no instance parameter and no slice-number strap, so all eight
copies are one master. The top adds the slice number wherever it merges
outputs, because it knows which slice input a word came from. The only
sizing parameter is ``XFORM_PIPES``, the number of FMA pipelines in a slice
(1 or 2), and it is set to 2. The fields that cross between the levels
are given in the section Slice ports.

The sign-off configurations are ``signoff/itq_top.toml`` and
``signoff/itq_slice.toml``, with their limits in ``itq_top.limits.toml``
and ``itq_slice.limits.toml``. The ECO builds are variants of the same
names.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 44 20

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 1.149 ns (870 MHz), 1.111 ns (900 MHz) after the ECO
     - 10 ns
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock in both
modes. Setup and hold are timed at SS (0.63 V, 100 C) and FF, and power at
TT, with 5% OCV. The two clocks are asynchronous, so every crossing goes
through ``itq_sync_bit`` or ``itq_handshake_sync`` and is cut in the
constraints for that reason alone.

Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each passes through ``itq_reset_sync`` (two flip-flops, asserted
asynchronously, released on the domain's clock) into an active-high
``reset``. Every other flip-flop has a synchronous reset, because no ASAP7
scan flip-flop has an asynchronous one. The top drives its synchronized core
reset to the ``rst_n`` port of each slice, and the slice registers it once
at the pin before use. Every flip-flop that holds control state is reset.
Data-only flip-flops and the SRAMs are not, because a 256-bit valid vector
in flip-flops marks the idle hit-state records.

The request and acknowledge toggles of ``itq_handshake_sync`` and their
synchronizers are not reset. A side that is reset raises its restart line
and keeps its toggle until the other side answers with hold, then returns
the toggle to 0 as it lowers the restart. A side that sees the other's
restart returns its toggle to 0 at once. Each side is quiet while it sees
a restart or a hold, and it holds until it sees both the restart and the
toggle low, because the two lines cross in separate synchronizers. Only
registered state gates a load or a capture, because the synchronized reset
is asserted asynchronously and could otherwise load part of a word. The
captured word reads 0 while its own side is in reset and while the source
restarts. A core reset during the restart that follows the previous one
can take a stale hold as its answer and land a status word twice, so the
interface asks for 20 ring cycles between a release of ``rst_n`` and the
next reset.

A clock gate would otherwise block a synchronous reset, so
``itq_clock_gate`` forces its clock on while its domain's reset is
asserted.

Units and pipeline
==================

Directory
---------

The directory has 64 entries, and entry ``e`` is bin ``e[2:0]`` of slice
``e[5:3]``. An entry holds a valid bit, a 34-bit key (``desc_line``), and
two counters loaded at allocation that count down to zero: the pairs still
needed to reach ``FILL_THRESHOLD`` and the ticks of 16 cycles still needed
to reach ``AGE_LIMIT``. An entry is due when either reaches zero, so each
due flag is a compare with zero and the configuration only reaches the
counters' load multiplexers.

A message is first registered at the pins, with no logic in front, because
the pair pins lie beyond the north slices and the wire to the strip takes
most of a cycle. It then passes a three-slot input stage, whose registered
``pair_ready`` keeps room for the message in the pin register, and waits
in a decision register. While it is still in the input stage, its key is
compared with all valid entries, and the hit vector is registered with it,
together with its reduction to slices and the INC/END credit of its slice.
The vector is patched for the launch and the allocation of that same
cycle, so the decision sees every allocation of the cycle before. On a miss the directory
allocates the first free entry at or after a round-robin slice pointer,
among slices with a queue credit, and moves the pointer to the slice after
the one used. This loop cannot be pipelined further, because the next
cycle's lookup must see the allocation. The accept decision therefore
drives as little as possible: the credit counts and the entries' pair
counts are updated a cycle late, from registered copies of the takes, and
their available and due flags allow for the take still in flight.

Launch runs every cycle, also while the input is stalled. An entry launches
when its fill count reaches ``FILL_THRESHOLD`` or its age reaches
``AGE_LIMIT`` and its slice has a batch credit, one entry per cycle. The
slices take turns, and so do the bins within each slice, so that the line
multiplexer splits into a bin stage and a slice stage. The directory keeps four credit counts per slice: queue entries
(128), INC/END slots (8), batch FIFO slots (8) and result slots (8). The
slices return a one-cycle pulse for every freed slot.

Distribution
------------

One broadcast bus runs west and east from the directory along the top's
logic strip, with one stage of plain relay flip-flops. Each cycle it can
carry a pair (target slice and bin), a close token (slice, bin and
``desc_line``) and an INC or END (owning slice and entry). Flow control is
by credit, so the relays need no ready. Results enter at the west end and
go to the slice given by ``ray_id[2:0]``, again by credit. Transformed rays
merge toward the west edge and final hits toward the east edge through
round-robin merge stages. Descriptor requests from the slices are
arbitrated round robin into the north port, and a 16-deep FIFO of slice
numbers routes the in-order responses back over a 128-bit internal bus in
four beats. The response port is registered at the pins like the pair
port, and ``desc_rsp_ready`` follows a count of free beat slots whose
credits return a cycle after each beat leaves.

Bin queue
---------

Four SRAMs hold 128 pair entries of 256 bits (``ray_id``, ``t_max``,
origin and direction take 235 bits). The next pointers (128 x 7) and the
free list are flip-flops, so a list walk never waits for SRAM read data.
Each of the 8 bins has a head, a tail and a count. A close token detaches
the bin's list into the batch FIFO (depth 8) in launch order. When a pair
and a close token for one bin arrive in the same cycle, the pair is
appended before the close is applied.

Descriptor fetcher
------------------

The slice has two descriptor buffers, used in turn. The fetcher requests a
batch's descriptor as soon as the batch leaves the batch FIFO for a free
buffer. A buffer is freed only when the last pair of its batch ends its
third pass, up to 36 cycles after that pair starts, and the request for the
batch after next waits for it. A slice spends 9 cycles on a pair. The wait
for the buffer and the block's own path add about 45 cycles to the memory
latency. A batch of n pairs therefore hides a memory latency L when
9 n >= L + 45, so 21 pairs hide 140 cycles. Shorter batches leave the
pipelines idle, which is why ``FILL_THRESHOLD`` defaults to 32 and
``AGE_LIMIT`` to 64 ticks (1,024 cycles).

Transform
---------

``XFORM_PIPES`` = 2 FP32 FMA pipelines each issue one FMA per cycle. A pair
takes 18 FMAs in the fixed order of the interface document, as six
three-deep chains. The scheduler interleaves two pairs per pipeline to keep
it busy across those chains. Each pipeline is clock gated.

Hit state
---------

Four SRAMs hold the 256 records of 128 bits in two banks (even and odd
entry). One read-modify-write pipeline serves INC, END and result
operations, one per cycle, with INC and END ahead of results. The record is
read in the first cycle, and in the second it is compared, selected,
written back and bypassed to a following operation on the same ray. The
bypass is needed because a read at the edge that writes the same address
returns the old data. This loop is one cycle by the requirements and cannot
be pipelined. The pipeline stalls while its final-hit FIFO is full, and its
input FIFOs then hold INC, END and results back through their credits.

Slice ports
===========

Every slice input is registered at its pin and every output comes from a
flip-flop. The credit returns and the bus valids pass one relay flip-flop in
the top, and the top holds 128 queue credits and 8 batch, INC/END and
result credits for each slice. The slice never drops a word, and it trusts
the top never to send beyond its credits. The ready inputs drive the load of
the slice's output registers directly, as at the top's ports.

.. list-table:: Ports of ``itq_slice``
   :header-rows: 1
   :widths: 34 10 12 44

   * - Ports
     - Direction
     - Width
     - Contents
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's synchronizer, active low, registered at the pin
   * - ``in_pair_valid``, ``in_pair_bin``, ``in_pair_data``
     - in
     - 1, 3, 235
     - pair for a bin: ``{ray_id, t_max, direction, origin}`` in the order of ``pair_data``
   * - ``in_close_valid``, ``in_close_bin``, ``in_close_line``
     - in
     - 1, 3, 34
     - close token with the bin's ``desc_line``
   * - ``in_rayop_valid``, ``in_rayop_end``, ``in_rayop_entry``
     - in
     - 1, 1, 8
     - INC (end 0) or END (end 1) for the record ``ray_id[10:3]``
   * - ``in_result_valid``, ``in_result_data``
     - in
     - 1, 119
     - ``result_data`` without ``ray_id[2:0]``
   * - ``in_desc_valid``, ``in_desc_data``
     - in
     - 1, 128
     - descriptor beats: row 0, row 1, row 2, then ``{instance, root}`` in bits 53:0
   * - ``out_queue_credit``, ``out_batch_credit``, ``out_rayop_credit``, ``out_result_credit``
     - out
     - 1 each
     - one pulse for every freed queue entry, batch FIFO slot, INC/END slot and result slot
   * - ``out_error``
     - out
     - 3
     - pulses of ``COUNT_OVERFLOW``, ``IDLE_RESULT`` and ``MALFORMED``, one pulse per event
   * - ``desc_req_valid``, ``desc_req_line``, ``desc_req_ready``
     - out, out, in
     - 1, 34, 1
     - descriptor request
   * - ``ray_valid``, ``ray_data``, ``ray_ready``
     - out, out, in
     - 1, 289, 1
     - transformed ray, ``ray_out_data`` without ``lane``
   * - ``fhit_valid``, ``fhit_data``, ``fhit_ready``
     - out, out, in
     - 1, 127, 1
     - final hit, ``hit_data`` without ``ray_id[2:0]``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan, stitched after placement

The slice's 1,010 signal pins are counted in the section Pins.

Memories
========

All 64 SRAMs are the kit's ``fakeregfile_128x64``, a 128 x 64 1R1W register
file of 8.36 x 33.6 um, with its signal pins on its left edge on M4 and its
power pins as M4 stripes. ``itq_sram_1r1w`` is the only place it is
instantiated, and it ties the write mask to all ones and both clocks to one
gated core clock. Read data appears after the edge that sampled
``read_enable`` and the address and holds until the next read. A read of
the address written at the same edge returns the old data. The kit's model
has other ports, so the project simulates its own
(``rtl/macros/fakeregfile_128x64.sv``, not synthesized).

The macro's Liberty is typical only. Sign-off therefore derates it by 10%
at every corner and requires 50 ps of hold at every pin. Its clock-to-output
time of about 240 ps at SS and every figure below that depends on it are
estimates.

Clock gating and scan
=====================

Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind ``itq_clock_gate``,
with ``scan_en`` on its SE pin. Each FMA pipeline, each bank of the
hit-state SRAMs, each directory entry's line and each one-word input hold
register of the top's merges and descriptor arbiter has its own gate. The
other storage holds its value through a multiplexer in front of every
flip-flop, because ASAP7 has no enable flip-flop.

Once the tree is built, a gate is clocked ahead of its flip-flops by the
delay of the tree below it (about 150 ps in the slice), and its enable needs
about 90 ps of setup. ``fhit_ready`` and ``desc_req_ready`` therefore
drive the enable multiplexers of their output words. ``ray_ready`` drives
the enable (``~ray_valid | ray_ready``) of the clock gate in front of the
289-bit ray output word, so it must meet that gate's early clock and setup.
The word then loads the head of the ray buffer at every edge at which the
output register can load, complete or not, which is harmless because
``ray_data`` is read only with ``ray_valid``. At the top,
``ray_out_ready``, ``hit_ready`` and ``desc_req_ready`` each load only the
output register of a skid buffer beside their pins. The merges and the
request arbiter behind them see a registered ready, and the merges load
their output words through enable multiplexers. The response buffer of the
descriptor arbiter is gated, and its enable is checked again after the
top's clock tree.

Scan is full. Each slice has four chains on ``clk``
(``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``). The top has four chains
on ``clk`` (0 to 3) and one on ``ring_clk`` (4), so no chain mixes clocks.
The RTL declares the ports, drives ``scan_out`` with 0 and leaves
``scan_in`` unread. The flow stitches the chains by location after
placement, and no chain ends on the first stage of a synchronizer. Shift
runs at 100 MHz.

Floorplan
=========

Outline
-------

The top is an L around the texture unit. With a bounding box of W x H, the
southeast notch is 0.4 W x 0.45 H, and its edges carry no pins. Five slices
stand in a row in the north band and three in a row in the west leg.
Between the two rows a horizontal logic strip runs across the full width,
and its east end lies on the notch's top edge. The strip holds the
directory in its middle under the pair pins, the relays, the merge stages,
the descriptor arbiter and the ring node. Because the slices use M1 to M6,
horizontal top wires can run only in the strip, the channels and the west
leg's spare band along the south edge, while M7 crosses the slices
vertically.

The sizes follow from the slice outline S_w x S_h, the strip width and the
channel width c:

* The north band, 0.55 H high, holds a slice, the strip and a 5 um margin,
  so H >= (S_h + strip + 5) / 0.55.
* The north band holds five slices and four channels with edge margins e
  at both ends, so W = 5 S_w + 4 c + 2 e.
* The west leg, 0.6 W wide, must hold three slices and two channels, and
  0.45 H must hold a slice. The leg's slices stand right under the strip,
  so any spare height of the leg lies along the south edge, under the ring
  and scan pins.

With the first estimate of a 90 x 140 um slice, a 70 um strip and c = 10 um,
H >= 215 / 0.55 = 391 um and W = 450 + 60 = 510 um. The west leg is then
306 um wide for 290 um of slices and channels, and 176 um high for a
140 um slice. The notch is 204 x 176 um, and the L covers
0.82 W H = 0.164 mm2.

As built, the slice is 95.04 x 216.27 um and the strip 109.89 um, with
c = 11.664 um and e = 5.616 um. The die's bounding box is then
533.09 x 603.99 um, the notch 213.41 x 271.89 um, and the L covers
0.264 mm2. The leg's spare height along the south edge is 55.62 um.

Slice
-----

The slice outline is its synthesized area over the starting utilization of
54%, counting standard cells and macros over the core::

   A_slice = (A_cells + 8 x 8.36 um x 33.6 um) / 0.54
           = (A_cells + 2,247 um2) / 0.54

A_cells is set by the first synthesis. The eight SRAMs stand in four
facing pairs along the edge away from the strip, with their pins toward the
logic, so S_w >= 8 x 8.36 um + 4 g, where g is the routing gap between
facing pin edges. S_h is then A_slice / S_w. The queue SRAMs lie nearest
the bin logic and the hit-state SRAMs nearest the merge. The first estimate
of 90 x 140 um (12,600 um2) leaves 23 um for the four gaps. Its figures
are replaced by those of the first synthesis.

Strip and channels
------------------

About 1,040 nets cross each vertical cut of the strip. M4 (48 nm pitch) and
M6 (64 nm pitch) give about 1,230 usable tracks in 45 um, or 27 per um. The
crossing nets therefore need 1,040 / 27 = 38 um, and a 70 um strip leaves
32 um for the strip's own cells and the slices' sideways wiring. The first
global route sets the final width.

The first routed top used a 70 um strip and carried part of its buses on
M8, which the specification keeps for power. Across the busiest cuts of
that strip, 2,250 to 2,390 routed wires ran on M4, M6 and M8, 370 to 580 of
them on M8 (``top-strip-cuts-1``). M4 and M6 give 36.5 tracks per um, so
without M8 the strip was widened to 90 um (3,281 tracks), which the busiest
cut fills to about three quarters. Signals then route up to M7. The
global router's range still ends at M8, which is closed to signals,
because the router closes the top layer of its range over any macro that
obstructs the layer below it, and with M7 last it closed M7 over the
slices.

With the register crossings repaired, the detailed route of the 90 um
strip stalled near 12,000 markers, most of them on M2 and M3 at the
strip's middle. There 3,455 nets cross one vertical line, mostly the
merges' words on their way from the eight slices to one multiplexer each
and the directory's own nets, and the global route's guides filled 80% of
M4's tracks across the strip before any derating (``top-cutline-1``).
Derating M2 further moved that demand nowhere (``top-grt-16``). The strip
is therefore 110 um: at the same line 3,563 nets fill 70% of M4's and 52%
of M2's tracks (``top-cutline-2``), and the clock tree's mean insertion
grew by 41 ps (``top-strip-probe-3``).

The channels between slices carry no top logic, because M7 crosses the
slices. Their width of 11.664 um is within the limit of 12 um.

Pins
----

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 16 40 14 30

   * - Edge
     - Interfaces
     - Pins
     - Room
   * - north
     - pairs, descriptor request and response, ``clk``, ``rst_n``
     - 574
     - 533 um, reach the strip on M7 over the north row
   * - west
     - transformed rays, results
     - 418
     - 110 um at the strip's west end on M4 and M6
   * - east
     - final hits
     - 132
     - 110 um at the strip's east end, above the notch
   * - south
     - ring, ``ring_station``, scan
     - 118
     - west leg, reach the strip on M7 over the west row

On 70 um, every second track of M4 and M6 gives 729 + 546 = 1,275 pin
slots, three times the west edge's 418, and the 110 um strip gives more.

The slice master has all 1,010 of its signal pins on the edge that faces
the strip, on M3 and M5. On its 95.04 um edge, every second track gives
1,320 + 990 = 2,310 slots. The north row is placed mirrored so that every
slice faces the strip. Every slice port has a flip-flop next to its pin.

Timing budgets
==============

A path between the levels runs from a flip-flop at one pin to a flip-flop
at the other. The budget is 60% of the period outside the slice and 40%
inside. The slice's port delays are therefore 689 ps at 870 MHz (667 ps at
900 MHz), and 460 ps (444 ps) is left inside.

.. list-table:: Inside budget at the top ports, T - port delay - 30 ps
   :header-rows: 1
   :widths: 34 18 24 24

   * - Interface
     - Port delay
     - At 870 MHz
     - At 900 MHz
   * - pairs, transformed rays, results
     - 445 ps
     - 674 ps
     - 636 ps
   * - descriptor request
     - 500 ps
     - 619 ps
     - 581 ps
   * - descriptor response
     - 555 ps
     - 564 ps
     - 526 ps
   * - final hits
     - 610 ps
     - 509 ps
     - 471 ps
   * - ring
     - 4 ns
     - 5.97 ns
     - 5.97 ns

The port delays are counted from the mean clock arrival of the level's
flip-flops, so the clock tree's insertion does not come off them. A port
register's own offset from that mean does, up to the 30 ps that the clock
tree allows. The final-hit path is the tightest, so its port registers sit
at the strip's east end next to the pins.

Power grid and IR drop
======================

The slice grid uses M1 and M2 rails with M5 and M6 straps, also over the
SRAMs, and its supply pins are its M6 straps. The top grid adds M7 straps,
which carry the M8 and M9 mesh down to the slices and the strip. In the
strip, each M2 rail joins the M7 strap of its net by a stack of vias with
two cuts a level, so that the stack's landings on M3 to M6 leave the
tracks under the strap to the signals (``runs/README.rst``, section Top
on the slice's real abstract).

The static drop limit of 3% per rail is divided between the levels,
because their drops add. A slice's own drop is near 0.2%, and the top's
with one feed point per bump is near 2.7%. The split is therefore 0.5%
inside the slice and 2.5% in the top. The top is fed from the chip's bump
array, taken as 16 um pads on a 50 um grid, 107 pads over the built L of
0.264 mm2 (``make top-sources``). Each
pad feeds points 4 um apart along the M9 strap of its own net under it.
VDD and VSS pads alternate in a checkerboard, and the M9 pairs repeat every
25.04 um, half the pad pitch, so that each pad has a strap of each net
under it. The feed points are written into the top's sign-off
configuration from the floorplan database. Every SRAM counts
3 mW, so the 64 SRAMs draw 192 mW, or 0.73 W/mm2 over the L (estimate). M8
and M9 are sized from the measured power, not from the stock grid.

Clock tree
==========

The top clock tree starts in the middle of the strip. It drives the eight
slice clock pins and the top's flip-flops, and balances the slices against
the insertion delay that each slice's timing view reports. Port registers
at each level sit within 30 ps of the mean clock arrival. SRAM clock pins
hang on the register tree, not on a separate macro tree. ``ring_clk`` has
its own small tree in the strip. Clock-pin slew at TT stays within the
specification's 60 ps: after the tree is built, a register or clock gate
whose clock pin lies more than 40 um from its leaf buffer moves to the
nearest leaf of its own tree, where that leaf's buffer lies within 20 um
(``flow/itq_top/clock_leaves.tcl``).

Threshold voltages
==================

SLVT cells are at most 28% of the cells at each level. The base database
keeps SLVT at most 15% at each level to leave room for the ECO. The ECO
touches at most 5% of each level's instances, so even if every touched
cell became SLVT the share would stay near 20%.

Latency and throughput
======================

.. list-table:: Last result to final hit, without contention
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - result port register
     - 1
   * - relay to the owning slice
     - 1
   * - slice input register
     - 1
   * - SRAM read, then merge and write
     - 2
   * - slice output register
     - 1
   * - relay to the east edge
     - 1
   * - merge stage and port register
     - 2
   * - total (limit 10)
     - 9

Two pipelines per slice and 18 FMAs per pair give one pair per 9 cycles
per slice, or 8 x 2 / 18 = 0.89 pairs per cycle for the block. Ray ends
share the input link, so a ray with k pairs allows at most k / (k + 1)
pairs per cycle, and the peak needs at least 8 pairs per ray. The workload
run keeps 16 instances busy with 16 or more pairs per ray, and its goal is
850 pairs per thousand cycles against the peak of 889.

Timing ECO to 900 MHz
=====================

The base database closes at 870 MHz. The ECO runs on the routed slice
master, once for all eight copies, and then on the routed top. These rules
apply:

* Only resizing, Vt swaps, buffering and cell moves are used.
* At most 5% of each level's instances are touched.
* The clock tree, macros, pins and outlines stay frozen.
* The SLVT cap still holds.

The RTL and the base scripts stay unchanged, so ``make`` still builds both
databases.

Verification
============

A Python reference model (``model/itq_model.py``) is bit-exact for the
transform and the merge and predicts outputs as sets per ray, because the
order across slices is free. A Murphi model (``model/completion.m``) checks
the completion protocol at the smallest size at which requests collide: two
rays owned by one slice, two slices with one bin each and two instances. It
leaves out the descriptor fetch, the FMA latency, credit pulse delays, the
fill and age thresholds (a valid entry can launch in any cycle it has a
batch credit), primitive and bary, malformed ``t`` and count overflow.

The self-checking testbench drives every link with random stalls. Its
workload run prints ``FIGURE pairs_per_kcycle`` and its latency run
``FIGURE result_to_hit_cycles``.

RTL freeze
==========

The RTL of both levels is frozen at commit ``3dba0eb``, the last change to
``rtl/`` (the ready ports ``ray_out_ready`` and ``hit_ready`` taken into
skid buffers beside their pins). At that commit the testbench passes all
its runs, line and branch coverage is 100% at both levels, and the mutant
draws catch 27 of 30 and 17 of 20 at the top and 28 of 30 and 19 of 20 at
the slice (``mutants-7`` and ``slice-signoff-4`` in the run records). From
here on, a change to ``rtl/`` is made only for a reason that a sign-off
report, a row of the review table or a failing test gives, and its commit
message names that reason.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The slice's simulation checks (descriptor fetcher, bin queue, hit
       state) start once their module has seen its reset, and synthesis
       leaves them and their flag out.
     - The gate-level bench at the top (gatesim in ``top-signoff-1``) failed
       at the first edges, while the slices' reset still came through
       registers that start at random. The synthesized slice netlist is
       unchanged.
   * - The result router loads its bus word every cycle, and the skid
       buffers fill their spare whenever it is empty.
     - After the top's tree on the 90 um strip (``top-cts-7``), 449 of the
       497 failing endpoints, down to -90.2 ps, were the words of the
       result router and of the ray and hit skid buffers, whose load
       enables came from an input port (the result's slice number,
       ``ray_out_ready``, ``hit_ready``) through fanouts of 119 to 250.
       The slices read the bus word only with its valid, and an empty
       spare is never read.
   * - The word handshakes restart as section Resets describes.
     - Status reads during a core reset gave stale values, and a ring
       reset could land a held configuration word twice
       (``+test=reset_reads``, ``make handshake``).
