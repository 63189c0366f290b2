R7: both levels to GDS
======================

Both levels were built from the committed tree with the partition's denser
grid (M6 straps every 5.4 um, M5 straps 0.216 um wide), the registered
``dfi_sync`` and the top's trunks, ``make gds-subchannel views-subchannel
gds-sorachi_ecc``, eight threads a stage. The router left no violation at
either level.

.. list-table::
   :header-rows: 1

   * - figure
     - ``subchannel``
     - ``sorachi_ecc`` own
   * - instances at synthesis
     - 37,860
     - 29,207
   * - cells routed
     - 52,696
     - 115,051 (21,257 repair buffers on long wires and block edges, 11,675 hold buffers)
   * - SLVT share
     - 7.6 %
     - 5.3 % (7.1 % block-wide)
   * - utilization
     - 52 % at the floorplan, 62.0 % routed
     - 77.4 % with the partitions and SRAMs
   * - router violations
     - 0
     - 0
   * - stage times
     - tree 185 s, routing about 200 s, views 50 s, GDS 67 s
     - tree 700 s, routing 717 s, GDS 231 s (291 MB)

The flow's own timing on its extracted wires:

.. code-block:: text

   subchannel
   route: setup clk_dfi func_slow wns 18.6 tns 0.0 failing 0
   route: setup clk_par func_slow wns -2.8 tns -106.3 failing 55
   route: hold clk_par func_fast wns -2.9 tns -95.5 failing 68
   route: hold scan_clk shift_fast wns -6.5 tns -870.8 failing 375
   route: clock clk_dfi func_slow insertion 243.9 to 310.2 skew 66.3
   sorachi_ecc
   route: setup clk_dfi func_slow wns -59.3 tns -2230.9 failing 253
   route: setup clk_par func_slow wns 25.0 tns 0.0 failing 0
   route: hold clk_par func_fast wns 9.6 tns 0.0 failing 0
   route: hold scan_clk shift_fast wns -1.1 tns -1.4 failing 2

Sign-off's own extraction passes the partition's slack (run R8). The top's
253 setup misses are the partitions' host request inputs (address, tag,
kind and ``host_rsp_ready``). Inside the partition they meet their 475 ps
budget with 21.9 ps to spare (``host_req_addr[29]`` to
``u_write_encoder.beat_matches``). At the top the port's 450 ps counts from
the top registers' late arrival (669 ps with the 5% derate) and the
partition captures at its pin's early arrival (289 ps), so the derates on
both halves of the tree cost about 45 ps on top of the 25 ps between the
two budgets. Before the grid change the same inputs met by 0.3 ps at the
clock-tree stage. The partition's budget for these inputs has to cover the
top's derates.

The partition's clk_dfi insertion went from 222 to 279 ps to 244 to
310 ps, which moves the block's clk_dfi insertion up by about 25 ps. Its
balancing step found clk_par 30.7 ps after clk_dfi on this placement and
padded the clk_dfi root with one 31 ps buffer.

Flat timing
-----------

``make flat-timing`` on these databases (four sessions, about a minute
each), the partition copies' SPEF read by path:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (failing)
     - hold WNS (failing)
     - insertion, nominal max (ps)
     - skew (ps)
     - worst ratio pair (ps)
   * - func, SS
     - -79.2 clk_dfi (2,071)
     - -9.3 clk_reg (1)
     - clk_dfi 619.3 (cap 600, fail), clk_par 637.1, clk_reg 600.3
     - 82.3, 99.2, 18.8
     - 102.1 (fail, 10,222 pairs)
   * - func, FF
     - met
     - -15.2 clk_par (8)
     - 365.8, 401.4, 348.2
     - 39.6, 52.5, 11.9
     - 75.4
   * - shift, SS
     - -25.4 (4)
     - -15.6 (5)
     - scan_clk 648.8
     - 114.3 (reported only)
     - none
   * - shift, FF
     - met
     - -24.9 (108)
     - 398.0
     - 77.2 (reported only)
     - none

The worst ratio pair runs from ``u_subchannel0/u_symbol_port.cs_req_data[22]``
to ``u_bank0.beat_data[150]``, partition 0's bundle into its bank across
the block's west half. Flat, the host inputs fail deeper inside the
partitions than at the top with the timing views, hence 2,071 endpoints.

Other own checks
----------------

- ``make check-final-subchannel check-final-sorachi_ecc``: pass. SLVT 7.6 %
  in the partition, 5.3 % in the top, 7.1 % block-wide; channels 5.89 to
  10.80 um.
- ``make gate-sim-subchannel gate-sim-sorachi_ecc``: all 12 bench runs pass
  on the partition's routed netlist, and again with the top's routed
  netlist as well; the workload gives 32.00 GB/s, clean read latency 5,
  16.00 cycles a corrected pair. The whole-block run starts its flops from
  random values, because the dividers have no reset and gate-level
  simulation keeps them unknown where the RTL takes an unknown as low.
- ``make scan-shift-subchannel scan-shift-sorachi_ecc``: every chain
  shifts, 8 in the partition and 72 in the block.
