=============
Design review
=============

The first eleven rows are the findings of the "Design review of the
architecture plan". Rows 12 to 15 come from a second reading of the plan
after it was fixed, and rows 16 to 19 from a reading of the plan's
floorplan against the requirements when the strip was widened to 110 um. Bench runs are named by their ``+test`` argument, and
every run named here passes on the committed RTL (run ``bench-2`` in the
runs record).

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Final hits are stalled while ray ends for rays without pairs reach
       one slice every cycle. INC and END had no flow control, so an END or
       a final hit was lost and its ray never completed.
     - high
     - INC and END queue in a FIFO in the owning slice, with credits at the
       directory. The hit-state pipeline stalls when its final-hit FIFO is
       full, and a pair or ray end waits for credit in both of its slices.
     - ``+test=hitstall``
   * - 2
     - A miss (hit 0, t 0) after a hit at t 2.0 won the unsigned compare
       and erased the hit. A hit at t -0.0 lost to +0.0 and to every
       positive t.
     - high
     - A miss only decrements the pending count. -0.0 counts as +0.0 in
       the compare. A hit with a negative or NaN t is malformed, sets
       ``MALFORMED`` and counts as a miss.
     - ``+test=basic``, bit-exact against the reference model
   * - 3
     - With hit state owned by ``ray_id[10:8]``, rays 0x000 to 0x0FF all
       belonged to slice 0, and the block fell to 0.47 pairs per cycle.
     - medium
     - The owning slice is ``ray_id[2:0]`` and the entry ``ray_id[10:3]``.
     - ``+test=workload``
   * - 4
     - With many instances, batches of about 8 pairs launched by age took
       72 cycles against a descriptor round trip of about 150, and the
       block fell to about 0.6 pairs per cycle.
     - medium
     - A batch's descriptor is requested when the batch leaves the batch
       FIFO for a free buffer. A buffer is freed when the last pair of its
       batch ends its third pass, so 21 pairs hide 140 cycles.
       ``FILL_THRESHOLD`` defaults to 32 and
       ``AGE_LIMIT`` to 1,024 cycles. The workload has 16 instances and 16
       or more pairs per ray, with a goal of 850 pairs per thousand cycles.
     - ``+test=workload``, ``+test=smallbatch`` records its rate
   * - 5
     - A pair for a new instance was given entry 0x2D (slice 5, bin 5), but
       the bus carried no bin and no close token, so the slice could not
       tell which list to append to.
     - low
     - The bus carries a pair with slice and bin, a close token with
       slice, bin and ``desc_line``, and an INC or END every cycle.
     - ``+test=reopen``
   * - 6
     - A core reset while ``ray_out_ready`` was low left the stalled groups'
       clock gates closed, so their synchronous resets were missed and a
       ray from before the reset left after it.
     - medium
     - The clock-gate wrapper forces the clock on during its domain's
       reset.
     - ``+test=core_reset``
   * - 7
     - After ``FILL_THRESHOLD`` was written to 8, a core reset alone gave
       the core 32 while the ring still read 8. A ring reset alone cleared
       the status, and the core's mirror set it again.
     - medium
     - Configuration belongs to the ring and is sent again after either
       reset, with ``pair_ready`` low until it arrives. Status and counters
       belong to the core and survive a ring reset.
     - ``+test=core_reset``, ``+test=ring_reset``
   * - 8
     - A ring packet in the first ring cycle after ``ring_rst_n`` rose was
       lost without trace in the reset synchronizer.
     - low
     - Packets at the first 2 rising ring edges after the reset ends are
       lost, and the 3rd is served. The interface document gives the rule.
     - ``+test=ring_reset``
   * - 9
     - The SRAMs draw over 1 W/mm2 over the L. With one feed point per bump
       the top alone came near 2.7%, so a 2% top share and the 3% total
       could not be met.
     - high
     - The split is 0.5% in the slice and 2.5% in the top. Every 16 um pad
       feeds several points on the M9 straps under it, and M8 and M9 are
       sized from measured power.
     - ``signoff`` ir at the slice; at the top the flow's own analysis,
       while signoff's power check stops on the register files inside the
       slices
   * - 10
     - About 1,040 nets cross a 45 um strip with about 1,230 usable tracks
       before its own cells, and the north band left 139 um for a 140 um
       slice.
     - medium
     - The strip is about 70 um, H about 390 um and W about 510 um, all
       reset by the first synthesis and global route. The first routed top
       needed M8 in a 70 um strip, so the strip was made 90 um; there
       the detailed route stalled with the global route's guides on 80% of
       M4's tracks across the strip's middle, so the strip is now 110 um
       (70%).
     - top global and detailed route, ``strip_cuts.py`` on the routed top,
       ``cut_lines.py`` on the global route
   * - 11
     - The top's units need about 6,900 flip-flops and 15,800 cells before
       repeaters, tree and hold buffers, against an estimate of 18,000
       cells.
     - low
     - None to the function. Age counters count ticks of 16 cycles. The
       first synthesis counted 79,120 cells, over the ceiling of 36,000,
       and the miss is listed in the sign-off pending list.
     - ``top-synth-1``
   * - 12
     - All hardened copies answered to one ring station, and a 6-bit
       station field could not number the 96 copies on the chip.
     - high
     - A static 7-bit ``ring_station`` input, tied off at chip level, and
       a 7-bit station field. The address field is cut to 7 bits.
     - ``+test=ring``
   * - 13
     - A pair and a close token for the same bin in one bus cycle had no
       defined order.
     - medium
     - The pair is appended first and belongs to the closed batch, and the
       entry is not reallocated in that cycle.
     - ``+test=reopen``, completion model
   * - 14
     - Close tokens had no credit, so one-pair batches could overflow a
       slice's batch FIFO.
     - medium
     - The directory keeps batch credits per slice. A bin without one
       stays open and its launch waits.
     - ``+test=smallbatch``
   * - 15
     - A result for an idle ray was both legal (as an overtaking result)
       and an error, and it could corrupt a later ray's record.
     - medium
     - Overtaking cannot occur, because the INC is queued before its pair
       can leave and has priority. The result is dropped and sets
       ``IDLE_RESULT``.
     - ``+test=basic``
   * - 16
     - A port register that the tree leaves 30 ps late loses 30 ps of the
       inside budget (441 ps for the final hits at 900 MHz, not 471 ps),
       and the plan did not say from which clock arrival the port delays
       are counted.
     - medium
     - The port delays are counted from the mean clock arrival of the
       level's flip-flops, so the tree's insertion does not come off
       them, and the plan now says that a port register's own offset does.
     - ``top-targets-5``, routed top timing
   * - 17
     - The power section still counted about 65 pads and 1.2 W/mm2 over
       the first estimate's 0.164 mm2, while the L is 0.264 mm2.
     - low
     - The section gives the built L, its 107 pads and 0.73 W/mm2. Both
       old figures were on the safe side.
     - ``make top-sources``, top IR
   * - 18
     - The plan's channel formula, c = (W - 5 S_w) / 6, gives 9.65 um for
       the built die, whose channels are 11.664 um with 5.616 um edges.
     - low
     - The plan now gives W = 5 S_w + 4 c + 2 e.
     - floorplan check, ``make targets-channels``
   * - 19
     - The strip is not the only band for horizontal top wires. The west
       leg's spare band along the south edge grew to 55.62 um.
     - low
     - The plan names that band, which lies under the ring and scan
       pins.
     - floorplan check
