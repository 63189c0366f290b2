R5: first whole sign-off run of the partition
=============================================

``signoff run signoff/subchannel.toml --record -j 4`` ran on the partition
rebuilt from commit 6cd591c's flow (the same database as run R4). It took
60 minutes and ended ``SIGNOFF FAIL``: 24 checks passed, and crossings and
ir failed.

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 402 s
           fail unlisted/shift: 6 crossings with no [[crossing]] entry: rst_dfi_n (asynchronous)
           to u_dfi_reset_sync.release_sync (scan_clk), rst_par_n (asynchronous) to
           u_par_reset_sync.release_sync (scan_clk).
   FAIL  ir           0 of 2 items passed, 2953 s
           fail drop/VDD: 0.78929 % (at most 0.6), 5.53 mV at clkbuf_leaf_109_clk_dfi (39.69, 40.23)
           fail drop/VSS: 0.82786 % (at most 0.6), 5.79 mV at clkbuf_leaf_109_clk_dfi (39.69, 40.23)
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +20.6 ps
   * - hold slack, func, FF
     - +6.4 ps
   * - clock skew, port skew
     - 99.3 ps, 91.3 ps
   * - clock latency (clk_par, SS)
     - 261 ps
   * - power (workload)
     - 20.6 mW, 3.9 mW of it in the clock
   * - line and branch coverage
     - 91.5%, 97.9%
   * - mutants killed
     - 100% (control set 85%)
   * - placed cells, cell area
     - 53,835, 8,668.9 um2

Crossings: the reset inputs were listed as crossings in mode func only. In
mode shift the same synchronizers are clocked by ``scan_clk``, so both
configurations now list the resets for mode shift too (commit e7982b2).

IR drop: the partition drew 20.6 mW, and its worst drop of 5.8 mV sat at
a clock leaf buffer between the straps. With the supply fed along the M6
straps, the current of a 10.8 x 10.8 um cell of the grid runs up to 5.4 um
along a 0.12 um M5 strap before it reaches an M6 crossing, which took about
half of the drop.

A first fix halved the M6 pitch to 5.4 um and widened the M5 straps to
0.216 um. A second whole run (stopped after its ir check) then gave 3.34 mV
(0.48 %) on VDD, but 34.9 mV on VSS: pdngen had left out the M2 to M5 via
stacks of the wider straps on the bottom and top rows wherever the edge
pins stand, from x = 0 to 74 um, without a warning. Away from those two
rows VSS dropped 3.73 mV. The same run passed design, structure, lvs,
crossings (with the shift entries), equiv, slack, electrical, coverage,
routing, rtl, bench and power.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2605 s
           fail drop/VSS: 4.9813 % (at most 0.6), 34.9 mV at _39363_ (4.887, 0)

From the two runs the M5 share of the drop was about 2.5 mV of 5.5. The
grid now keeps the 0.12 um M5 straps, which keep their edge vias, and the
5.4 um M6 pitch, which quarters that share: about 3.6 mV is expected. The
partition is rebuilt with it (run R8).
