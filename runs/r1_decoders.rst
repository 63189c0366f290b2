R1: decoder count at the first synthesis
========================================

The partition was synthesized at the slow corner with a 1.0 ns clock for
each value of ``DECODERS``, on the RTL of commit 8e81860, with registers
kept by name and polarity as in the flow.

.. list-table::
   :header-rows: 1

   * - DECODERS
     - correction slots
     - cells
     - flops
     - cell area (um2)
   * - 1
     - 3
     - 38,110
     - 11,975
     - 6,388
   * - 2
     - 6
     - 58,153
     - 17,641
     - 9,474
   * - 3
     - 8
     - 74,207
     - 21,708
     - 11,884
   * - 4
     - 8
     - 80,420
     - 22,587
     - 12,791

The plan expected about 26,000 instances with two decoders and three
correction slots. The measured slot occupancy (46 cycles from r+2 to the
last corrected beat with the entry hitting) makes the queue twice as deep
for two decoders, and every stored bit costs a flop, an enable mux or a
clock-gate share and often an inverter, since the kit's flops drive QN only.
One decoder is nearest the plan and meets the required correction rate
(16 cycles a pair, one decoder), so ``DECODERS`` is 1. The planned size in
the specification was corrected to about 38,000 instances, not the
function.

The rows for three and four decoders have eight slots, the reach of the
three-bit slot number, which is fewer than their occupancy needs, so those
settings would not reach 16 / ``DECODERS`` cycles a pair.
