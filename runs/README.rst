Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``slice-synth-1``
     - synthesis, LVT, RVT and SLVT allowed
     -
     -
     -
     -
     -
     - 61,526 cells
   * - ``slice-synth-2``
     - synthesis, LVT and RVT
     -
     -
     -
     -
     -
     - 61,542 cells, 7,780 um2 of cells and 2,247 um2 of macros
   * - ``slice-place-1``
     - global placement
     - -40.3 ps
     - -3,335 ps
     - not timed
     - not routed
     - not run
     - 95.04 x 202.23 um, 53.8% utilization
   * - ``top-synth-2``
     - synthesis, merges and directory lines clock-gated
     -
     -
     -
     -
     -
     - 46,550 cells of its own (46,542 in signoff's size check)
   * - ``top-place-3``
     - resizer, scan in, LVT and RVT
     - -1,115.9 ps
     - -152,234 ps
     - not timed
     - not routed
     - not run
     - 533.09 x 530.01 um L, 173,038 um2 of design area
   * - ``top-place-4``
     - resizer, adders mapped by ABC
     - -551.6 ps
     - -144,888 ps
     - not timed
     - not routed
     - not run
     - 48,344 cells of its own after synthesis
   * - ``top-place-5``
     - resizer, ready and configuration paths shortened
     - -165.6 ps
     - -26,987 ps
     - not timed
     - not routed
     - not run
     -
   * - ``top-place-6``
     - resizer, due flags counted down
     - -213.5 ps
     - -22,343 ps
     - not timed
     - not routed
     - not run
     - 42,204 cells of its own after synthesis, 172,564 um2 of design area
   * - ``slice-place-2``
     - resizer, scan flip-flops in
     - -116.8 ps
     - -294,693 ps
     - not timed
     - not routed
     - not run
     - 95.04 x 217.35 um, 54% utilization
   * - ``slice-place-3``
     - resizer, scan in, setup from ``scan_en`` skipped
     - -66.8 ps
     - -6,485 ps
     - not timed
     - not routed
     - not run
     - 95.04 x 217.35 um, 54% utilization
   * - ``slice-place-4``
     - resizer, scan in, clock-gated output words
     - -19.8 ps
     - -47.1 ps
     - not timed
     - not routed
     - not run
     - 95.04 x 217.35 um, 54.2% utilization
   * - ``top-synth-1``
     - synthesis, slices as black boxes
     -
     -
     -
     -
     -
     - 79,120 cells of its own
   * - ``top-place-1``
     - global placement, RVT only
     - -852.8 ps
     - -1,665,318 ps
     - not timed
     - not routed
     - not run
     - 79,120 cells of its own before repair
   * - ``top-place-2``
     - global placement, LVT and RVT
     - -3,255.7 ps
     - -323,979 ps
     - not timed
     - not routed
     - not run
     - 61,672 cells of its own before repair
   * - ``top-place-7``
     - resizer, credits and due flags counted a cycle late
     - -448.4 ps
     - -97,106 ps
     - not timed
     - not routed
     - not run
     - directory spread over the channels
   * - ``top-place-8``
     - resizer, soft blockages over the channels
     - -359.7 ps
     - -16,522 ps
     - not timed
     - not routed
     - not run
     - directory loop at -11.7 ps, port paths short
   * - ``top-place-9``
     - resizer, pair and response ports registered at the pins
     - -430.6 ps
     - -15,815 ps
     - not timed
     - not routed
     - not run
     - 142 violating endpoints
   * - ``top-place-10``
     - resizer, one-hot key select, response slots moved into the strip
     - -637.1 ps
     - -45,835 ps
     - not timed
     - not routed
     - not run
     - 174 violating endpoints
   * - ``top-place-11``
     - as ``top-place-10``, north output registers moved to their pins
     - -637.1 ps
     - -50,354 ps
     - not timed
     - not routed
     - not run
     - inclusive regions ignored by the placer
   * - ``top-place-12``
     - fences for the directory and the arbiter in global placement
     - -452.9 ps
     - -13,060 ps
     - not timed
     - not routed
     - not run
     - 110 violating endpoints, routed slice views
   * - ``top-synth-3``
     - synthesis, ports registered at the pins
     -
     -
     -
     -
     -
     - 40,835 cells of its own
   * - ``top-place-13``
     - as ``top-place-12``, north output registers left where placed
     - -452.9 ps
     - -8,537 ps
     - not timed
     - not routed
     - not run
     - 79 violating endpoints, 55.2% LVT and 44.8% RVT
   * - ``top-place-14``
     - global placement with the fences as groups
     - stopped (GPL-0304)
     -
     -
     -
     -
     -
   * - ``top-place-15``
     - fenced cells drawn into boxes after global placement
     - -347.6 ps
     - -1,752 ps
     - not timed
     - not routed
     - not run
     - 27 violating endpoints
   * - ``top-place-16``
     - pin registers under their pins, response handshake pins side by side
     - -224.6 ps
     - -4,006 ps
     - not timed
     - not routed
     - not run
     - 40 violating endpoints
   * - ``top-synth-4``
     - synthesis, request port skid buffer
     -
     -
     -
     -
     -
     - 41,382 cells of its own
   * - ``top-place-17``
     - request port buffer under its pins
     - -402.2 ps
     - -5,479 ps
     - not timed
     - not routed
     - not run
     - 48 violating endpoints
   * - ``top-place-18``
     - reset buffers out of the boxes, request output buffers under the pins
     - -89.8 ps
     - -138 ps
     - not timed
     - not routed
     - not run
     - 4 violating endpoints
   * - ``top-place-19``
     - scan flip-flops swapped and stitched after the moves
     - -217.9 ps
     - -10,450 ps
     - not timed
     - not routed
     - not run
     - 233 violating endpoints
   * - ``top-place-20``
     - reset synchronizers at the middle of their loads
     - -47.9 ps
     - -1,063 ps
     - not timed
     - not routed
     - not run
     - 64 violating endpoints
   * - ``mutants-5``
     - CI dry run of ``582bf4a``, top draw
     -
     -
     -
     -
     -
     - 27 of 30 and 17 of 20 caught, 100% lines and branches
   * - ``slice-mutants-3``
     - CI dry run of ``582bf4a``, slice draw
     -
     -
     -
     -
     -
     - 28 of 30 and 19 of 20 caught, 100% lines and branches
   * - ``slice-place-5``
     - resizer, final-hit word on enable multiplexers
     - -62.5 ps
     - -6,082 ps
     - not timed
     - not routed
     - not run
     - 54% utilization
   * - ``slice-cts-1``
     - clock tree and repair, on ``slice-place-4``
     - -106.5 ps
     - -106.5 ps
     - +15.0 ps, 5,623 hold buffers
     - not routed
     - not run
     - +3.7% area in hold buffers
   * - ``slice-cts-2``
     - clock tree and repair, on ``slice-place-5``
     - +0.8 ps
     - 0
     - +15.0 ps, 5,462 hold buffers
     - not routed
     - not run
     - +3.6% area in hold buffers
   * - ``slice-grt-1``
     - global route, failed
     -
     -
     -
     - 639
     - not run
     - overflow in one corner beside the pins
   * - ``slice-cts-3``
     - clock tree and repair, delay cells for hold
     - +0.8 ps
     - 0
     - +15.0 ps, 3,706 hold cells
     - not routed
     - not run
     - +3.4% area in hold cells
   * - ``slice-grt-2``
     - global route and repair
     - +1.1 ps
     - 0
     - +15.0 ps, 135 more hold cells
     - 0
     - not run
     - 26% of routing resources used
   * - ``slice-route-1``
     - detailed route, fill, GDS
     - -9.0 ps
     - -45.0 ps
     - +8.7 ps at FF
     - 0
     - 0 router markers
     - 61,550 cells before the tree, 95.04 x 217.35 um
   * - ``slice-signoff-1``
     - ``signoff run`` on ``slice-route-1``
     - -9.0 ps
     - -45 ps
     - met
     - 0
     - deck clean
     - fails slack, electrical, clocks, ir, gatesim and record

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 30 ps
of setup uncertainty and ideal clocks, before scan insertion. The SRAM
delays come from the kit's typical-only model with a 10% derate, so every
figure that involves an SRAM path is an estimate.

Slice synthesis
---------------

``slice-synth-1`` let ABC map to all three threshold flavours, and it chose
SLVT for about a quarter of the cells. That leaves no room for the timing
ECO under the 28% cap, so ``slice-synth-2`` maps to LVT and RVT only, and
SLVT is kept for the ECO. The cell count hardly changed.

Both runs count about 61,500 cells with ``XFORM_PIPES`` = 2, against the
27,000 planned per slice.

.. list-table:: ``slice-synth-2`` by unit (cells, from the synthesis report)
   :header-rows: 1

   * - Unit
     - Cells
   * - two FMA pipelines with their schedulers
     - 22,300
   * - bin queue
     - 11,200
   * - hit state (result FIFO 5,500)
     - 12,800
   * - transform without its pipelines
     - 10,200
   * - slice pin registers and glue
     - 5,000

With ``XFORM_PIPES`` = 1 the slice would save one pipeline and part of the
ray buffer, about 12,000 cells, so it would still be near 50,000 cells, and
the block would fall to 444 pairs per thousand cycles against the goal of
850. ``XFORM_PIPES`` therefore stays at 2. Most of the excess is flip-flops
that hold their value, because ASAP7 has no enable flip-flop and each one
needs a multiplexer in front. Clock-gated storage in the FIFOs and the link
table is the main lever left, and it is not done yet.

Slice placement
---------------

``slice-place-1`` placed the slice at 54% starting utilization on an
outline of 95.04 x 202.23 um (core 92.88 x 200.07 um), set by
``outline.tcl`` from ``slice-synth-2``. The eight SRAMs stand in four facing
pairs along the south edge, and all 1,010 pins are on the north edge.
Global placement ended at an overflow of 0.10 with a weighted routing
congestion of 1.25 and took 600 s on eight threads.

The worst paths all start at ``fhit_ready``. The port budget leaves 430 ps
after the 689 ps input delay, and the ready has to reach the load enables of
the 127-bit output register::

   689.4  689.4 v input external delay
    79.1  768.5 v fhit_ready (in)
    69.1  837.7 v input563/Y (BUFx2_ASAP7_75t_R)
    51.2  888.9 ^ hit_state/_06460_/Y (NOR2x1_ASAP7_75t_R)
    62.9  951.8 v hit_state/_06479_/Y (NOR2x2_ASAP7_75t_R)
    77.3 1029.0 v hit_state/place6435/Y (BUFx3_ASAP7_75t_R)
    89.8 1118.9 v hit_state/_07616_/Y (OA211x2_ASAP7_75t_R)
    20.5 1139.4 ^ hit_state/_07617_/Y (AOI21x1_ASAP7_75t_R)
                 -40.3   slack (VIOLATED)

Paths between registers have at least 63 ps of slack. The result is within
the 57 ps allowed at this stage. The cells are 39.7% LVT and 60.3% RVT.

.. image:: itq_slice_place.png
   :width: 420

Top placement
-------------

``top-place-1`` placed the top from ``top-synth-1`` on the slice views of
``slice-place-1``, with RVT cells only, because the top's configuration did
not yet name the threshold flavours. Every one of the worst paths ran
through the directory's decision loop, from the input slot pointer through
the 64-way key compare to the accept decision and the credit counters::

   107.7  107.7 v directory/input_stage/read_pointer$_SDFFE_PP0P_/QN
   275.1  382.8 ^ directory/input_stage/_2480_/Y (OA21x2_ASAP7_75t_R)
   282.0  664.9 ^ directory/place28077/Y (BUFx6f_ASAP7_75t_R)
   444.4 1109.3 v directory/_26945_/Y (NAND2x1_ASAP7_75t_R)
   258.7 1368.0 v directory/_29348_/Y (OR2x2_ASAP7_75t_R)
   574.0 1942.0 ^ directory/credit[0].queue/count[7]$_SDFFE_PP1P_/D
                 -852.8   slack (VIOLATED)

The lookup must see the previous cycle's allocation, so the loop cannot
simply be cut. The directory now holds the message in a decision register
together with its hit vector. The vector is compared one cycle ahead,
against the entries as they stand, and patched for that cycle's launch
(the launched entry is removed) and allocation (the allocated entry is
added when the next key equals the one being allocated). The decision then
starts from flip-flops, and the compare has a cycle of its own. A pair
spends one more cycle in the top, which the bench figures do not show
(888 pairs per thousand cycles, latency 8 cycles). The top now maps to LVT
and RVT, like the slice.

``top-place-2`` placed the top after that change and after the merges were
slimmed (61,672 cells). The directory's loop no longer shows. The worst
paths now run from the bus relays to the slices' pins, unbuffered, because
global placement only estimates its repairs and the flow stopped before
the resizer::

   458.1  458.1 ^ data_relay_east/out[221]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
  2760.7 3218.8 v data_relay_east/_0840_/Y (INVx3_ASAP7_75t_R)
  1123.0 4341.8 v slices[4].slice/in_pair_data[218] (itq_slice)
               -3255.7   slack (VIOLATED)

Both levels therefore stop after ``3_4_place_resized`` now, where the
resizer has buffered long wires and fixed slew and capacitance, and the
placement reports are taken there. Global placement took 1,207 s with four
threads and ended with a weighted routing congestion of 1.28.

Scan in the slice
-----------------

``slice-place-2`` is the first slice run with scan. After the coarse first
placement, ``scan_insert.tcl`` swapped all 10,399 flip-flops for SDFH scan
flip-flops and stitched four chains of 2,600, 2,600, 2,600 and 2,599 by
location. The outline now counts every flip-flop at its scan size, which
made the slice 15 um taller (95.04 x 217.35 um). Every one of the worst
paths started at ``scan_en``, which drives all 10,399 SE pins, while the
paths between registers kept 59 ps of slack::

   Startpoint: scan_en (input port clocked by clk)
                            -116.8   slack (VIOLATED)

``scan_en`` changes only in shift mode, where the shift constraints time it
at 10 ns, and sign-off holds it at 0 in func. The flow's func constraints
now skip its setup check and keep its hold check, so that the scan paths
still get hold repair.

``slice-place-3`` repeated the run with that change. The paths between
registers kept 34 ps, and the worst paths went back to ``fhit_ready``, now
66.8 ps short, because the scan flip-flops made the slice taller and the
ready's wire to the 127 output multiplexers longer. The ray and final-hit
output words of the slice now load through a clock gate each, so a ready
drives one gate enable instead of a multiplexer on every bit.

``slice-place-4`` is the slice as it now stands: 61,550 cells after
synthesis, scan in, WNS -19.8 ps and TNS -47.1 ps at the slow corner, with
only four endpoints short. Global placement took 274 s on eight threads and
ended with a weighted routing congestion of 1.18. The cells are 37.4% LVT
and 62.6% RVT. The worst path is still the ready, now into the final-hit
FIFO's count, and paths between registers keep 45 ps::

   689.4  689.4 ^ input external delay
     3.3  692.7 ^ fhit_ready (in)
    60.4  753.1 ^ input563/Y (BUFx2_ASAP7_75t_R)
    73.6  826.8 ^ hit_state/place9838/Y (BUFx6f_ASAP7_75t_R)
    76.2  903.0 v hit_state/_06224_/Y (NOR2x1_ASAP7_75t_R)
   ...
    30.4 1109.8 ^ hit_state/_09040_/Y (AND2x2_ASAP7_75t_R)
                 -19.8   slack (VIOLATED)

.. list-table:: Slice placements
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
   * - ``slice-place-1``
     - no scan, ideal clocks, stopped before the resizer
     - -40.3 ps
     - -3,335 ps
   * - ``slice-place-2``
     - scan in, through the resizer
     - -116.8 ps
     - -294,693 ps
   * - ``slice-place-3``
     - setup from ``scan_en`` skipped in the flow
     - -66.8 ps
     - -6,485 ps
   * - ``slice-place-4``
     - clock-gated output words
     - -19.8 ps
     - -47.1 ps

Scan shift
----------

``make scan-shift-slice`` writes the netlist of the placed slice and
simulates scan shift through it (``flow/scripts/scan_shift.py``). It
traces each scan flip-flop's SI back through buffers and inverters, shifts
a random pattern into the four chains from an unknown state, and finds each
chain's length and polarity from ``scan_out``. On ``slice-place-4`` it
shifts all 10,399 scan flip-flops in 24 s: three chains of 2,600 that do
not invert and one of 2,599 that does. With the SI of one flip-flop moved
to a stray net, it reports chain 0 broken and 7,799 of 10,399 flip-flops
shifted, and exits with 1.

``top-synth-2`` counts 46,550 cells after the merges' holding registers
and the directory's stored lines were clock-gated, and signoff's size
check passes at 46,542 (at most 54,000, buffers and ties aside). The plan's
36,000 and the requirements' 18,000 are still missed.

``top-place-3`` placed ``top-synth-2`` with scan: 11,711 scan flip-flops
in four chains on ``clk`` (2,879, 2,879, 2,879 and 2,876) and 198 on
``ring_clk``, with the 24 synchronizer stages left out. The L is
533.09 x 530.01 um with the notch from x = 319.68 um and below
y = 238.68 um, so it is 40.0% of the width and 45.0% of the height. The
strip is 69.93 um wide and the channels between slices 11.664 um. Global
placement took 714 s and ended with a weighted routing congestion of
1.36. The worst paths were the 32-bit status counters, which the stock
adder map had built as ripple chains of half adders::

    73.2   73.2 v register_block/core/batch_count[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    48.6  173.7 v register_block/core/_1319_/CON (HAxp5_ASAP7_75t_L)
   ...
    42.3 1452.1 v register_block/core/_1324_/CON (HAxp5_ASAP7_75t_L)
               -1115.9   slack (VIOLATED)

The top now synthesizes without the adder map, as the slice already did.

.. image:: itq_top_place.png
   :width: 420

``top-place-4`` synthesized the top without the adder map (48,344 cells)
and placed it. The counters' carry chains were gone, and three kinds of
path were left, each with a plain cause:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause and change
   * - ``hit_ready`` to the 32-bit hit counter
     - -551.6 ps
     - the counter counted port transfers in the same cycle; it now counts
       them a cycle late
   * - ``desc_req_ready`` to the arbiter's request skid buffers
     - -394.0 ps
     - the ready reached every skid buffer's output multiplexers; the
       arbiter now holds one request per slice in clock-gated storage
       behind a registered ready, and its port register loads through a
       clock gate
   * - the register block's ``FILL_THRESHOLD`` to the directory's due flags
     - -234.3 ps
     - 450 ps of wire across the strip came before the compare; the
       directory now registers the threshold and age limit next to its
       entries
   * - ``ray_out_ready`` to the ray merge's output word
     - -4.6 ps
     - left to the repair after the clock tree
   * - ``desc_rsp_ready`` to its pin
     - -8.9 ps
     - left to the repair after the clock tree

``top-place-5`` took those changes. The port paths were gone from the
worst list, and the directory's due flags were left: the registered
threshold fanned out through buffers across the strip to 64
subtract-and-compare circuits::

    58.0   58.0 ^ directory/threshold[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   109.2  208.1 ^ directory/place31726/Y (BUFx6f_ASAP7_75t_R)
   111.8  418.7 v directory/_27108_/Y (AND2x2_ASAP7_75t_R)
    76.2  739.2 v directory/place25084/Y (BUFx6f_ASAP7_75t_R)
   ...
    26.1 1242.9 ^ directory/entry_due[39]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                 -165.6   slack (VIOLATED)

Each entry now loads the pairs and ticks it still needs at allocation and
counts them down, so a due flag is a compare with zero and the threshold
only reaches the counters' load multiplexers. A new ``FILL_THRESHOLD`` or
``AGE_LIMIT`` then applies to bins allocated after it arrives, which the
interface specification now states.

``top-place-6`` is the top as it now stands, and it misses the 57 ps
allowed at this stage. The due flags are no longer among the worst paths.
The worst path is now the directory's decision loop itself: from the
registered hit vector through the 64-way reduction and the accept decision
to a slice's queue credit counter, with three long wires of 106 to 166 ps
between the strip's two halves::

   103.2  103.2 ^ directory/hit[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   156.0  337.8 ^ directory/_17071_/Y (AND5x1_ASAP7_75t_R)
    60.5  592.7 ^ directory/place20925/Y (BUFx6f_ASAP7_75t_R)
   106.5  699.2 ^ directory/_23176_/Y (AND2x2_ASAP7_75t_L)
   166.1  947.0 ^ directory/_27836_/Y (OA21x2_ASAP7_75t_R)
   144.6 1138.7 ^ directory/credit[3].queue/place20345/Y (BUFx2_ASAP7_75t_R)
    23.6 1303.1 ^ directory/credit[3].queue/_109_/Y (AO21x1_ASAP7_75t_L)
                 -213.5   slack (VIOLATED)

Eight endpoints are short, all credit counters of the directory. The next
step is to keep the directory together in the middle of the strip (a
placement region or a keep-together group), and to take the credit
counters off the loop by counting the accepted messages a cycle late
against a credit flag that already allows for one message in flight. It
was not run in this session. The top counts 42,204 cells after synthesis,
56.2% LVT and 43.8% RVT, and global placement took 674 s with four threads
and ended with a weighted routing congestion of 1.31.

``top-place-7`` registered the slice reduction of the hit vector, counted
the credits a cycle late and gated the held message, the merges' output
words and the arbiter's response buffer. It came out worse, at -448.4 ps
and -97,106 ps. The directory's cells had spread down the channels between
the slices: its 10th and 90th percentiles in y were 157 and 431 um, while
the strip runs from 238.7 to 308.6 um. The worst path began at a credit
flag with two wire repeaters and ran through the INC/END credit
multiplexer and the accept into the due flags, 884 ps after the accept.

``top-place-8`` added soft placement blockages over every channel (the
floorplan already says that the channels carry no top logic), registered
the INC/END credit of the next held message, and counted each pair into
its entry a cycle late. The directory then stayed in the strip (y from
247 to 281 um), and its loop closed to -11.7 ps. The misses moved to the
north ports, whose pins lie beyond the north slices:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - ``top-place-7``
     - ``top-place-8``
   * - directory entry and credit flags
     - -448.4 ps
     - -11.7 ps
   * - response bus word (126)
     - not short
     - -359.7 ps
   * - pair input stage and held message
     - not short
     - -231.2 ps
   * - ``desc_rsp_ready``
     - -122.9 ps
     - -170.5 ps
   * - violating endpoints
     - 715
     - 151

The pair path reached its input slot after six wire repeaters (410 ps) and
then the slot's write multiplexer, and the response beats were placed at
the pins, so the word select ran up to them and back. Both ports now land
in a plain register with no logic in front, the pair input stage has three
slots so that one pair per cycle still passes, and ``desc_rsp_ready``
follows a credit count that reads only flops beside the pins.

``top-place-9`` took those changes. The pair input stage and the held
message met, and the violating endpoints fell to 142, but three groups
stayed short:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack
     - Cause
   * - response bus word (122)
     - -430.6 ps
     - the 512 slot registers were split between the north band and the
       strip (y from 238.7 to 527.6 um), so the word select fanned out over
       both, with four wire repeaters after the multiplexer
   * - ``pair_ready``
     - -92.7 ps
     - its register stayed in the strip, 220 um from its pin
   * - hit vector reductions
     - -65.8 ps
     - the three-slot read multiplexer of the key, driven by the read
       pointer with a fanout of 270, ahead of the 64 compares

For the next run, the key of the head gets its own one-hot select with a
fanout of 34, and a placement step after global placement moves every
register of a north output under its pin and every response slot that
landed above the strip to the strip's top edge.

``top-place-10`` moved every response slot that the placer had left in the
north band to the strip's top edge at the same x. That spread the slots
over 200 um of the strip and made the response word worse (-637.1 ps),
with eight wire repeaters on the select. Its directory came out at
-280.8 ps, through 300 ps of wire repeaters between the credit flags and
the due flags, although its logic had not changed since ``top-place-8``.
``top-place-11`` gave the directory and the arbiter inclusive regions,
which the global placer ignores (its placement of those cells was the same
as before), and moved the registers of the north outputs with their
inverters and buffers under their pins. That made those registers' inputs
long: ``desc_rsp_ready`` -396.4 ps, ``desc_req_valid`` -292.9 ps and the
request address -235.2 ps, so the move was taken out again.

``top-place-12`` made the two regions fences for global placement only,
and removed them after it. It is the first run on the views of the routed
slice. It reached -452.9 ps over 110 endpoints: the response word still
at -452.9 ps, the directory's due flags at -204.7 ps and ``pair_ready``'s
input at -232.1 ps. The fence did not hold: of the 16,591 cells that were
still its members when global placement began, only 5,452 ended inside
its box, and about 10% of the directory's cells ended at the south edge
under the west leg, near the register block that drives the fill and age
settings. The global placer of this installation therefore honours
neither inclusive regions nor, in full, fences. The top's placed timing stays open, and the
causes left are placement of the directory and of the response datapath,
not logic depth: the directory loop met at -11.7 ps once its cells stayed
together (``top-place-8``).

``top-place-13`` left the north output registers where the placer put them
and reached -452.9 ps and -8,537 ps over 79 endpoints, the best TNS of the
session: the response word -452.9 ps (50 endpoints), the directory's due
flags -204.7 ps (16), its queue credits -82.9 ps and its hit reductions
-73.6 ps, and ``desc_rsp_ready`` -53.9 ps. The placement picture also shows
repair buffers scattered over the notch after the resizer, which the notch
hook, run only after global placement, does not move. Since the fences did
not hold in global placement, the directory's cells need another way to
stay together, such as seeding their locations inside the box before
global placement, and cells over the notch must be moved after the
resizer too.

``top-place-14`` gave each fence's cells a group inside its region, since
the global placer reads a fence only through a group. It then set up one
placement region per fence, but counted the rowless notch into each
region's fixed area and stopped at its first step::

    [INFO GPL-0019] Utilization:                    -6.363 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

So the fences no longer go to the global placer. After the flow's global
placement, a hook draws each fence's cells into a box of its own, in the
order that the placer gave them in x and in y, centred on the median x of
those cells. The first trials ran that hook on the global placement of
``top-place-13``, followed by the resizer (``top-pull-1`` to
``top-pull-5``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Fences
     - WNS
     - TNS
     - Endpoints
   * - ``top-pull-1``
     - directory, and the whole arbiter at x 340 to 380 um
     - -471.4 ps
     - -25,281 ps
     - 113, the directory met, the request address drawn away from its pins
   * - ``top-pull-2``
     - boxes at the cells' median x, the response side by its registers and
       the logic in front of them
     - -492.7 ps
     - -10,738 ps
     - 80, a fault in the hook left the logic out
   * - ``top-pull-3``
     - as ``top-pull-2``, with the logic
     - -66.7 ps
     - -407 ps
     - 22, the request side's round-robin state 100 um from its grant logic
   * - ``top-pull-4``
     - a request box with every other arbiter cell
     - -369.9 ps
     - -9,392 ps
     - 62, the buffers in front of the response pin registers drawn in too
   * - ``top-pull-5``
     - a request box of its registers and their logic
     - -55.4 ps
     - -783 ps
     - 28

``top-place-15`` was the flow run of ``top-pull-5``. It reached -347.6 ps:
a few response pin registers that the new global placement had left in the
strip (-347.6 ps), and ``desc_rsp_valid``, whose pin stood 234 um from the
ready pin, feeding the credit count (-100.4 ps). ``top-place-16`` put the
response valid and ready pins side by side in the middle of the response
data pins, moved every pin register of the north inputs and its buffers
under its pin, and gave the credit count and the ready flop a box under
the ready pin. It reached -224.6 ps, now on the request side, where
``desc_req_ready`` came 270 um down to the grant logic in the strip::

     500.0 desc_req_ready
     505.5 wire6922/A                  (44, 529) BUFx10_ASAP7_75t_R
     743.8 desc_arbiter/place26903/A   (129, 306) BUFx6f_ASAP7_75t_R
    1305.7 desc_arbiter/skid_valid[5]$_SDFF_PP0_/D     slack -224.6

The request port therefore gained a skid buffer, whose few gates are the
only logic that reads ``desc_req_ready``; the grant logic sees its
registered ready. The bench still gives 888 pairs per thousand cycles and
a latency of 8. ``top-place-17`` put that buffer in a box under the
request pins and reached -402.2 ps, because the response box had taken a
reset inverter, which sent the core reset 600 um east and back.
``top-place-18`` kept the reset nets' buffers out of every box and moved
the buffers between the request port and its pins under the pins. It
reached -89.8 ps over 4 endpoints (TNS -138 ps): a scan input whose chain
had been stitched before the moves (-89.8 ps), and two bits of the final
hit merge's output word (-26.8 ps).

``top-place-19`` swapped in the scan flip-flops and stitched the chains
after the moves, in the hook after global placement, so that the chains
follow the final locations. Its global placement set the core reset's
synchronizer beside its pin on the north edge, and the reset then ran
through a chain of nine buffers across the strip (WNS -217.9 ps, TNS
-10,450 ps over 233 endpoints, of which the directory's credit counts
-180 ps)::

      62.5 core_reset_sync/second_stage$_DFF_PN0_/QN   (167, 528) DFFASRHQNx1_ASAP7_75t_L
     603.4 place26875/A                                (288, 275) BUFx2_ASAP7_75t_R
    1085.4 place26870/Y                                (416, 275) BUFx2_ASAP7_75t_R
    1275.6 directory/credit[2].batch/count[0]$_SDFF_PP0_/D    slack -179.8

The hook now moves each reset synchronizer to the median of its loads and
takes the buffers off its net, so that the resizer buffers it again from
there.

``top-place-20`` meets the placed target: WNS -47.9 ps and TNS -1,063 ps
at SS over 64 endpoints, against -57 ps, with ideal clocks and the flow's
constraints (the same with ``scan_en`` held at 0, as in sign-off's func
mode). The directory, the response word and the request side have no
violating endpoint left.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - ``top-place-13``
     - ``top-place-20``
   * - response bus word
     - -452.9 ps (50)
     - met
   * - directory due flags, credits and hit reductions
     - -204.7 ps (23)
     - met
   * - ``desc_rsp_ready`` and the response credits
     - -53.9 ps (2)
     - -27.7 ps (2)
   * - ray merge output word
     - met
     - -43.8 ps (61)
   * - ``scan_out``
     - met
     - -47.9 ps (1)
   * - all
     - -452.9 ps, -8,537 ps (79)
     - -47.9 ps, -1,063 ps (64)

``make floorplan-check-top`` passes its 27 checks on ``top-place-6``: eight
fixed slices, every channel 11.66 um, the L with six corners, all 1,244
signal pins on their edges, routing to M7 with supply to M9, and five scan
chains (2,813, 2,813, 2,813 and 2,812 flip-flops on ``clk`` and 198 on
``ring_clk``), every scan flip-flop on one. Its first run counted the L's
corners wrongly, because the die polygon's point list is a vector that
repeats its first corner; the check now reads its size.

Slice clock tree and routing
----------------------------

The slice's tree is built with BUFx12 and clock wires estimated on M5. The
register files' clock pins are taken off the tree before it is built and
hung on the nearest leaf of the ungated register tree after, and a hook
then sources the constraints again and repairs setup and hold. Clock
figures in this section are propagated, at SS for setup and at FF for
hold.

``slice-cts-1`` ran on ``slice-place-4`` and ended at -106.5 ps, on the
enable of the clock gate in front of the final-hit output word::

   689.4 1104.8 ^ input external delay
    11.1 1115.9 ^ fhit_ready (in)
    54.4 1412.3 ^ hit_state/output_gate.gate/ENA (ICGx1_ASAP7_75t_R)
   260.2 1409.2   clock network delay (propagated)
   -93.2 1286.0   library setup time
                  -126.3   slack (VIOLATED)

The gate is clocked at 260 ps, 155 ps ahead of the flip-flops' mean of
415 ps, and needs 93 ps of setup. The word went back to enable
multiplexers (``slice-place-5``, -62.5 ps with ideal clocks), and
``slice-cts-2`` then met setup at +0.8 ps.

``slice-grt-1`` failed with 639 overflows (GRT-0116), all within 30 um of
the slice's northwest corner beside the pair pins, while the slice as a
whole used 31% of its routing. That corner held 72% of its area in cells,
1,626 of them hold buffers on the input ports: a pin register that is
clocked 59 ps after the mean arrival, to which the input budget refers,
needs about 70 ps of delay at FF, and five BUFx2 gave it. With the kit's
delay cells allowed for hold repair, ``slice-cts-3`` needed 3,706 hold
cells in place of 5,462, and global routing with the layers derated by
15% in place of 25% ended without overflow (``slice-grt-2``), at +1.1 ps
after its repair.

``slice-route-1`` routed ``slice-grt-2`` in detail in 65 minutes with
eight threads (22 GB at its peak). The router's markers went from 12,143
after the first pass to 0 after the eighth, and the antenna check found
nothing. With the extracted parasitics, one corner a session, the slice
reaches:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - -9.0 ps
     - -45.0 ps
     - +30.8 ps
   * - FF
     - +193.4 ps
     - 0
     - +8.7 ps

The worst setup path ends at a write-data pin of a hit-state SRAM, so its
figure rests on the typical-only SRAM model and is an estimate. A few
pins of the result FIFO are up to 0.44 ps over the 320 ps slew limit at
SS. The views for the top (one Liberty file a corner and the LEF) are
written from this database, with 299 to 315 ps of clock insertion at SS.

Slice sign-off
--------------

``slice-signoff-1`` is ``signoff run signoff/itq_slice.toml`` on
``slice-route-1``, the slice's first whole run. These checks pass: lock,
design, bench, coverage (100% of lines and branches), placement, size,
structure, grid, crossings, macros, lvs (metal traced to the cells' pins,
since ASAP7 has no LVS deck), equiv, rtl, parasitics, corners, routing,
exceptions, constrained, sdc, power and drc. These fail, each with its row
in ``signoff/pending``::

   FAIL  slack      setup/func/SS: -0.008972 ns, hit_memory_1 rdata_out[29] to hit_memory_2 wdata_in[1]; 15 of 21410 endpoints miss
   FAIL  electrical slew/func/SS: 69 pins over; worst hit_state/result_fifo/_6621_/B 0.384 ns (at most 0.32)
   FAIL  clocks     slew/func/TT: 92.451 ps (at most 60), bin_queue/stream_data[6]$_DFFE_PP_/CLK; 16 of 10399 pins over
   FAIL  ir         drop/VDD: 0.77229 % (at most 0.5); drop/VSS: 0.97371 % (at most 0.5)
   FAIL  gatesim    0 of 22 items: "cycle 2 a valid or ready is high during core reset" from every start
   ERROR record     runs/signoff.csv has no row for itq_slice-base

The gate-level runs start every register from random values or all ones,
and the RTL bench from zeros, which is why only they see the reset
failure. Its cause has not been analysed. The mutation check passes both
bars on the routed slice's RTL draw, with survivors 13 (a clock gate's
reset term inverted, on the clock of a hit-state SRAM bank), 20 (one tag
valid bit stuck at 0 in a pipeline gate's enable) and 91 (``merge_end``
stuck at 1 in the merged record's open flag), which still need better
tests. The record check errs because ``runs/signoff.csv`` has no row for
the slice yet. The run's own figures: 60,695 cells after synthesis,
9,120.9 um2 of cells on a 20,554 um2 die, 74.2 mW, setup -9.0 ps and hold
+12.3 ps. ``make scan-shift-slice SCAN_STAGE=6_final``
passes on the routed netlist: four chains of 2,600, 2,600, 2,600 and 2,599
flip-flops, 10,399 in all.

Floorplan check
---------------

``make floorplan-check-slice`` passes its 45 checks on ``slice-place-4``,
among them the four scan chains walked from ``scan_out`` back to ``scan_in``
(2,600, 2,600, 2,600 and 2,599 flip-flops, every scan flip-flop on one).
Given the floorplan database before macro placement and a copy of the
configuration with ``MAX_ROUTING_LAYER`` set to M7, it reports 26 misses and
exits with 1, as it should.

Placement checks
----------------

The slice flow stops with an error when the constraints leave an endpoint
unconstrained or a register unclocked (``check_setup``), when a supply strap
or macro pin is not joined to the grid (``check_power_grid`` in floorplanning
mode, since standard cells reach the rails only when legalized), or when a
constraint names an object that does not exist (a search of the floorplan
log for STA's "not found" warnings). Each was seen to fail once on
``slice-place-1`` with a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check_setup``
     - a clock and one output delay only
     - "There are 1616 unconstrained endpoints", report not empty
   * - unmatched constraint
     - ``set_input_delay`` on ``no_such_port``
     - ``[WARNING STA-0366] port 'no_such_port' not found.`` found by the search
   * - ``check_power_grid``
     - the M5 straps of VDD removed
     - ``[ERROR PSM-0069] Check connectivity failed on VDD.``

The search first matched the kit's own "timing group ... not found in cell"
warnings as well, so it now requires a quoted object name.

Top synthesis
-------------

``top-synth-1`` counts 79,120 cells of the top's own, against 18,000 in the
requirements and at most 36,000 in the plan.

.. list-table:: ``top-synth-1`` by unit (cells)
   :header-rows: 1

   * - Unit
     - Cells
   * - transformed-ray merge with its input skid buffers
     - 26,600
   * - final-hit merge with its input skid buffers
     - 11,900
   * - directory with its input stage and credit counters
     - 27,500
   * - descriptor arbiter
     - 6,900
   * - register block and ring node
     - 2,400
   * - bus relays
     - 2,400
   * - result router
     - 1,300

The merges held two words for every slice in skid buffers, although no slice
delivers more than one word every two cycles. They now hold one word for
each slice behind a registered ready, which keeps the bench figures
(888 pairs per thousand cycles, latency 8 cycles) and removes about two
thirds of their storage and multiplexers. The directory is the larger part
of what remains, because each of its 3,300 state flip-flops needs a
multiplexer to hold its value.

Bench and mutants
-----------------

``bench-1`` was the first run of the top-level testbench on the full RTL,
and all eleven runs passed. Its workload figure of 924 pairs per thousand
cycles was above the peak of 889, because the run counted pairs accepted at
the port while the queues were still filling. The run now counts
transformed rays leaving the block in the same window.

``bench-2`` is ``make bench``, which runs ``signoff`` with
``--only lock,design,bench`` at both levels. Both pass (3 of 3 checks each)
with ``bench_pairs_per_kcycle`` = 888 and ``bench_result_to_hit_cycles`` = 8.
The slice is tested where it stands, as ``itq_tb.dut.slices[0].slice`` and
its seven copies.

``mutants-1`` ran ``signoff`` with ``--only mutants`` on the top in 1,106 s
with six threads. The bench caught 24 of 30 mutants in the draw over all
modules (the bar is 26) and 12 of 20 in control logic (the bar is 14), so
the check failed. The survivors and what each needs:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it needs
   * - FMA ``nan_a`` stuck at 0 in the invalid flag
     - NaN, infinity and zero in the descriptor matrices
   * - descriptor arbiter skid buffer, spare load inverted
     - two requests from one slice while ``desc_req_ready`` is held low
   * - INC/END FIFO ``full`` stuck at 1 in one slice
     - ray operations arriving at every slice while its final hits stall
   * - hit-state ``output_load`` stuck at 1
     - final-hit backpressure on every slice with more hits queued
   * - an entry's fill bit 7 inverted before the increment
     - a check of batch sizes against ``FILL_THRESHOLD``
   * - launch pointer held
     - a check of launch order when several bins are due at once
   * - ``merge_valid`` stuck at 1 before the final-hit push
     - none, see ``mutants-3`` below
   * - INC/END FIFO ``full`` stuck at 0, relay reset value, counter bit 26,
       empty bin head, a constant bit that is already 0, clock-gate enable
       stuck at 1
     - no test at the ports can see these, because the credits keep the
       FIFO from filling, the slices are still in reset while the relay
       shows its reset value, and the others change only unused values or
       power

``mutants-2`` repeated the run on the slimmed merges and scored the same
24 of 30 and 13 of 20. The bench then gained the tests listed above:
special values in descriptor matrices, repeated counter reads once idle,
descriptor requests held back while every slice has one-pair batches,
final hits stalled on all eight slices while pairs and ray ends keep
coming, exact batch counts against ``FILL_THRESHOLD``, and every slice's
queue filled behind a stalled ray output. ``mutants-3`` on the current RTL
and bench took 860 s with five threads and passes both bars: 27 of 30 in
the draw over all modules and 15 of 20 in control logic.

.. list-table:: Survivors of ``mutants-3``
   :header-rows: 1

   * - Mutant
     - Why no test at the ports sees it
   * - INC/END FIFO ``full`` stuck at 0
     - the directory holds exactly 8 credits for the 8 slots, so a push
       never meets a full FIFO
   * - ``merge_valid`` stuck at 1 before the final-hit push
     - a release needs an operation flag, which is set only with
       ``merge_valid``
   * - relay reset value of slice 0's pair valid
     - the slices leave reset two cycles after the relay, so they never see
       it
   * - empty bin's head written without a pair
     - an empty bin's head is never read and is rewritten by its next pair
   * - launch pointer held
     - only the order among bins due in the same cycle changes, and every
       order is legal
   * - a constant bit of the pipeline phase that is already 0
     - it changes nothing
   * - hit-state SRAM clock gate held on
     - power only, since the SRAM acts on its enables
   * - ray merge pointer reset after an idle cycle
     - only the order across lanes changes, and that order is free

``slice-mutants-1`` ran the slice's own draw through the top's bench in
283 s with four threads and passes both bars: 28 of 30 over all modules and
18 of 20 in control logic. One survivor, a constant in the ray buffer's
space check that leaves one of its five entries unused, lowered the
workload to 820 pairs per thousand cycles without failing the run. The
workload run now fails below the goal of 850, and with that mutant switched
on it stops with BENCH FAIL at 820. Of the other survivors, the END term
of the hit-state merge's open flag can only leave an idle record marked
open with all its fields zero, which then behaves exactly like an idle
one, and the phase bit is already 0. The last, one bit of a pipeline's
clock-gate enable, was not analysed, and no test reaches it yet.

``mutants-4`` and ``slice-mutants-2`` ran in the clean-checkout CI dry run
of commit ``93da470`` on the RTL as it now stands. Both pass their bars:
the top's draw 27 of 30 and 16 of 20, the slice's draw 28 of 30 and 19 of
20. The coverage check in the same run gave 100% of 1,051 lines and 454
branches at the top and of 521 lines and 223 branches at the slice. The
survivors are listed here with what was found for each. Each was applied
by hand to a scratch copy of the RTL and run through all eleven runs of the
bench. For the eight that pass, a scratch copy of the bench that hashed
every output port at every clock edge gave traces identical to the
design's; that is simulation evidence, not a proof.

.. list-table:: Survivors of ``mutants-4`` and ``slice-mutants-2``
   :header-rows: 1

   * - Draw
     - Mutant
     - State
   * - top
     - 12, ``rayop_fifo.full`` stuck at 0 in one slice
     - no port sees it: the directory holds exactly 8 INC/END credits per
       slice and returns one only when an operation leaves the FIFO, so a
       push never meets a full FIFO (the hitstall run fills it)
   * - top
     - 15, ``merge_valid`` stuck at 1 in ``final_push``
     - no port sees it: the merge's operation flags are registered from the
       same issue terms, so they are 0 whenever ``merge_valid`` is 0
   * - top
     - 26, reset value of one distribution relay bit inverted
     - no port sees it: the bogus pair valid reaches slice 0 only at the
       first reset edge, when the slice is already in reset
   * - top
     - 27 (``mutants-5``), bit 0 of the valid relay's reset value inverted
     - the same bit as 26, slice 0's pair valid at the first reset edge; not
       run by hand
   * - top
     - 90, ``pair_valid`` stuck at 1 at a bin head update
     - no port sees it: the head of an empty bin is never read, and the next
       pair writes it again
   * - top
     - 99, a hit-state bank's clock-gate enable stuck at 1
     - no port sees it: the register file's read and write blocks have the
       gate's enables as their own, so an extra clock edge changes nothing
   * - top
     - 100, ``hold_valid != 0`` stuck at 1 in the ray merge's take
     - changes the port only in the order of lanes from two slices that
       arrive at the same edge after an idle cycle, which the interface
       leaves free; no check from the specification can reject it
   * - top
     - 109, bit 2 of an entry's pair count decrement inverted
     - killed by the reopen run, which now also closes every entry by fill at
       a threshold of 7 (``64 lines of 7 pairs with FILL_THRESHOLD 7 made 66
       batches``)
   * - slice
     - 13, a clock gate's reset term inverted on a hit-state bank
     - no port sees it, as for top 99; records are cleared in reset and read
       only after a write with the gate open
   * - slice
     - 20, one tag valid bit stuck at 0 in a pipeline gate's enable
     - no port sees it: the tag valids come in runs of at least six, so bit
       3 is never set without bit 2 or bit 4
   * - slice
     - 91, ``merge_end`` stuck at 1 in the merged record's open flag
     - no port sees it: the record it marks open is all zero and behaves
       exactly like an idle one

The same probe found a weakness outside the mutants: a core reset shorter
than about three cycles, given in mid-traffic, often left the directory
with one credit too many for a slice, because the return relay leaves
reset two edges before the slices. The interface now requires ``rst_n``
to be held low for at least 8 edges of ``clk``. The bench holds it for 20
cycles, and no run checks a shorter pulse.

``mutants-5`` and ``slice-mutants-3`` ran in the clean-checkout CI dry
run of commit ``582bf4a`` (``.ci/run`` with an empty HOME, 23 minutes,
passed), on the RTL with the request port's skid buffer and the bench with
the second fill threshold. The top's draw caught 27 of 30 and 17 of 20
(survivors 12, 15, 27, 90, 99 and 100), the slice's 28 of 30 and 19 of 20
(survivor 13 among them), and coverage stayed at 100% of lines and
branches at both levels.

Protocol models
---------------

Both Murphi models were run with ``make model`` (rumur, two threads,
five-minute limit) on the specification as it was committed.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - completion
     - 2,866,140
     - 11,463,780
     - 130 to 144 s
     - no error found
   * - hit pipeline
     - 92,697
     - 477,867
     - 8 s
     - no error found

The first completion model, with two descriptor buffers, two ``t`` values and
two INC/END slots, passed ten million states without finishing in five
minutes. It was cut to one slot each and symmetric ray IDs. It leaves out the
descriptor fetch, FMA latency, credit pulse delay, the exact fill and age
thresholds, primitive, barycentrics, malformed ``t`` and count overflow. The
hit pipeline model leaves out primitive, instance, barycentrics, malformed
``t``, overflow and error pulses.

With the same-ray bypass taken out, the hit pipeline model fails ("merge
stage result differs from the in-order reference"), because a read at the
edge that writes the same address returns the old record. The bench covers
this with an INC and a result for one ray on consecutive cycles.

The issue rule must count the operation already in the merge stage
(final-hit FIFO count plus merge-stage valid below the depth). With two rays
the model cannot show the failure of the weaker rule, so that rule is
covered only by ``+test=hitstall`` with three or more rays completing back to
back. That run has not yet been made against RTL.

A result that finds an open record with pending 0 was not covered by the
first text of the specification. It is now treated like a result for an idle
record.
