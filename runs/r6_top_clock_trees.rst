R6: the top's clock trees
=========================

The top's trees were built several times on one placed database, each run a
clock-tree stage (``make cts-sorachi_ecc``, eight threads), and scratch
sessions tried the trunk on its own. All figures are the flow's estimate on
placement wires at SS unless a row says FF.

One tree per clock
------------------

The first trees gave each clock one tree from its multiplexer, with the
partitions' pins and the top's registers on one net. The tree builder knows
the partitions' inner trees from their timing views, so it delayed every
top register to the partitions' pins plus about 250 ps. The top's own
registers came at 790 ps and the partitions' pins at about 540 ps (clk_dfi),
far above the 600 ps cap. With all pads made of cells and the trunk made of
wire, the two sides also drifted apart between the corners: at FF, 1,170
DFI and host endpoints of each clock missed hold (run of the earlier
scripts, commit 9c62c18 with the clock-tree changes then uncommitted).

.. code-block:: text

   clock clk_dfi func_slow insertion 47.4 to 789.2 skew 741.8
   clock clk_par func_slow insertion 622.6 to 810.9 skew 188.3
   hold clk_dfi func_fast wns -10.6 tns -4270.1 failing 1170
   hold clk_par func_fast wns -73.3 tns -9888.3 failing 1170

Trunk apart from the core
-------------------------

Each of clk_dfi and clk_par is now split at its root into a trunk to the
eight partition pins and a core net for the top's registers, and each gets
a tree of its own. The trunk alone, from the same root at x = 519 um, to
pins between x = 56 and 1,079 um:

.. list-table::
   :header-rows: 1

   * - trunk buffers
     - levels
     - clk_dfi at the pins (ps)
     - clk_par at the pins (ps)
   * - the tree builder's choice
     - 8
     - 416 to 418
     - 541 to 542
   * - BUFx12f SLVT, BUFx16f SLVT root
     - 8
     - 327 to 328
     - 448
   * - BUFx16f SLVT with 100 um between buffers
     - 8
     - 340
     - 459
   * - BUFx12f, BUFx16f, BUFx24 SLVT
     - 7
     - 343
     - 466

The second row was taken. A core tree of 7,135 clk_par sinks takes about
220 ps with SLVT buffers whatever the buffer list, and the clk_dfi core
(672 sinks) about 200 ps.

Hanging the cores on the trunks
-------------------------------

With the cores on the roots and pads after them, the pads are cell delay
and the trunk mostly wire, so the top's registers came out 23 ps early at
FF when balanced at SS. Hung on the trunk's leaf next to partition 3, the
core instead ran a long wire back to the centre and came 27 ps late at SS
and 61 ps late at FF. The stage now tries every net on the trunk's path to
the nearest partition pin, keeps those early enough at SS, and takes the one
that leaves the least lateness at FF once padded. The log of that run, one
build before the registered ``dfi_sync``:

.. code-block:: text

   cts: partition registers at 582.9 ps in func_slow
   cts: partition registers at 375.1 ps in func_fast
   cts: clk_dfi core tree on clknet_leaf_3_net32406, late by 26.8 ps (slow) and 60.7 ps (fast, 60.7 once padded)
   cts: clk_dfi core tree on clknet_6_1__f_net32406, late by -26.1 ps (slow) and 16.2 ps (fast, 31.9 once padded)
   cts: clk_dfi core tree on clknet_0_net32406, late by -247.3 ps (slow) and -148.9 ps (fast, -0.5 once padded)
   cts: clk_dfi top registers late by 5.3 ps (slow) and -23.0 ps (fast)
   cts: clk_par top registers late by 13.2 ps (slow) and -7.6 ps (fast)

The partitions' clk_par registers lead their clk_dfi registers by the
divider stage less the partition's own offset, 22 ps, which one BUFx6f pad
on the clk_dfi trunk takes up (DR-9). The SRAM clock buffers climb the
register tree until each SRAM is clocked at least 20 ps before its
registers; they ended 21 to 49 ps ahead.

With this tree, ``dfi_sync`` missed setup at the divider registers by
128 ps, since its budget counts from the registers' mean arrival near
580 ps while the dividers are clocked from the root at about 50 ps. The
design now registers ``dfi_sync`` on an ordinary leaf first (the design
review, IR-8).

Result
------

The clock-tree stage of the RTL with the registered ``dfi_sync`` (commit
4d33336), after setup and hold repair (hold repair added 11,675 buffers and left 61
endpoints):

.. code-block:: text

   setup clk_dfi func_slow wns 0.3 tns 0.0 failing 0
   hold clk_dfi func_fast wns -11.8 tns -494.4 failing 61
   hold scan_clk shift_fast wns -9.3 tns -341.4 failing 61
   clock clk_dfi func_slow insertion 47.0 to 638.7 skew 591.7
   clock clk_par func_slow insertion 480.3 to 640.2 skew 159.9
   clock clk_reg func_slow insertion 554.1 to 648.9 skew 94.8

These insertion figures are the timer's clock latency with the 5% late
derate, the partitions' inner trees included; their lower ends are the
divider registers and the SRAM pins. Routed, that build held 117,639 cells
and missed setup by 1.5 ps on 35 host inputs, and shift hold by 7.6 ps
(SS) and 14.6 ps (FF) on 13 endpoints. Run R7 routed both levels again
with the partition's new grid.

Not settled here: the clk_dfi insertion reaches about 600 ps at SS without
derates, at the cap, because the divider stage (121 ps) is longer than the
partitions' clk_par offset (97 ps) and the 560 um trunk takes 280 ps.
