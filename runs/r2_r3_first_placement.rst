R2 and R3: first placement of both levels
=========================================

Both levels were built from commit 43c3d56 through detailed placement
(``make place-subchannel place-sorachi_ecc``), eight threads a stage.

Partition
---------

Synthesis gave 38,080 cells and 6,391 um2. At 52% the outline is
103.52 x 135.00 um. After the scan swap, repair and detailed placement the
partition holds 42,884 cells and 7,675.7 um2, 54.9% of the core, with 6.3%
of the instances in SLVT. Setup met at the slow corner with ideal clocks.

.. code-block:: text

   setup clk_dfi wns 36.1 tns 0.0 failing 0
   hold clk_dfi wns 25.8 tns 0.0 failing 0
   setup clk_par wns 23.7 tns 0.0 failing 0
   hold clk_par wns 27.2 tns 0.0 failing 0

Partition 0's bundle, inside the partition, is the request register to its
pin: 166 ps of its 200 ps share, slack +34.4 ps.

Top
---

The first top floorplan used the plan's centre widths. The trial global
route overflowed by 1,072 in the bank-logic strip beside the outer SRAM
column (189% locally), because the bank logic of two banks and the lane
wiring met there. The strips were widened to 30, 20 and 24 um, which makes
the centre 261 um and the block 1,137.1 x 155.0 um (7.3 to 1), and the trial
route then had no overflow.

The first timing at the top was 300 ps short at every partition pin,
because the partitions' timing views already hold their own tree delay and
the top's constraints added the planned insertion again. The pin latency
was removed from the top's constraints.

.. code-block:: text

   setup clk_dfi wns 32.6 tns 0.0 failing 0
   hold clk_dfi wns 54.5 tns 0.0 failing 0
   setup clk_par wns 301.2 tns 0.0 failing 0
   hold clk_par wns 24.6 tns 0.0 failing 0
   setup clk_reg wns 78.2 tns 0.0 failing 0
   hold clk_reg wns 54.1 tns 0.0 failing 0

Partition 0's request to bank 0 crosses three lanes (93, 89 and 69 ps) and
arrives with 315 ps to spare in its window. The response path has 1,336 ps.

The top holds 51,158 cells after placement, of which 10,253 are port
buffers, against a planned 16,000 to 28,000 of its own. The synthesized
netlist (29,037 cells) is within the size check's 1.5 times the locked
32,000.

Not run: the clock tree, routing, hold at the fast corner and shift-mode
timing inside the flow.
