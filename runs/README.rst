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
   * - none yet
     - no level has been synthesized or placed
     -
     -
     -
     -
     -
     -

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
