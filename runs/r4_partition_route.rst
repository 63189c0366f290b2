R4: partition routed to GDS
===========================

The partition was built from commit 285cf41 through the clock tree,
routing, the GDS merge and the views (``make gds-subchannel
views-subchannel``), eight threads a stage: 173 s for the tree, 214 s for
routing and 49 s for the three views. The router left no violation. The
partition holds 53,835 cells and 8,668.9 um2, 7.1% of them in SLVT.

Clock trees
-----------

.. code-block:: text

   clock clk_dfi func_slow insertion 222.4 to 279.0 skew 56.6
   clock clk_par func_slow insertion 248.3 to 274.2 skew 25.9
   clock clk_dfi func_fast insertion 120.7 to 156.5 skew 35.8
   clock clk_par func_fast insertion 137.9 to 153.5 skew 15.6

Timing by the flow
------------------

The flow's own report after routing, with its estimate of the parasitics:

.. code-block:: text

   setup clk_dfi func_slow wns 15.6 tns 0.0 failing 0
   setup clk_par func_slow wns 0.4 tns 0.0 failing 0
   hold clk_par func_fast wns -4.5 tns -246.1 failing 139
   hold scan_clk shift_slow wns -6.1 tns -15.9 failing 4
   hold scan_clk shift_fast wns -3.3 tns -106.4 failing 116

Sign-off checks
---------------

The sign-off command was run with
``--only placement,routing,antenna,slack,clocks,electrical`` on a routed
database of the same RTL built an hour earlier by a working revision of the
clock-tree and routing scripts, one step before commit 285cf41 (run R4s).
It extracts the parasitics afresh, and with them hold is met at every
corner.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - placement
     - pass
     - 53,835 cells, 8,668.9 um2, 62.9% of a 103.2 x 134.5 um core
   * - routing
     - pass
     - 0 violations, 408,368 um of signal wire
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - slack
     - pass
     - setup +20.6 ps (func, SS), hold +6.4 ps (func, FF), shift hold +15.3 ps
   * - clocks
     - pass
     - latency 261 ps, skew 99.3 ps, clock-pin slew 27.8 ps, port skew 91.3 ps
   * - electrical
     - pass
     - fanout not limited by Liberty or the constraints

The flow's hold figure and sign-off's differ by 11 ps, because the flow
estimates the wires from the global route. The ECO stage that repairs hold
on the routed database is not written yet, so the flow's own misses stand
until it is.

Not run on either database: the whole sign-off (DRC, LVS, power, IR drop,
equivalence, gate-level simulation).
