R8: whole sign-off runs of both levels
======================================

Both levels were rebuilt from commit 1475778 (``make gds-subchannel
views-subchannel gds-sorachi_ecc``): the partition with M6 straps every
5.4 um and one balance pad, the top on the partition's new views. Then
``signoff run signoff/subchannel.toml --record -j 4`` and ``signoff run
signoff/sorachi_ecc.toml --record -j 4`` ran whole, the top beside the end
of the partition's run, and the project's own checks ran on the same
databases.

Flat timing and own checks
--------------------------

``make flat-timing`` on the R8 databases (four sessions of about a minute
at four threads):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (failing)
     - hold WNS (failing)
     - insertion, nominal (ps)
     - skew, late arrivals (ps)
     - worst ratio pair (ps)
   * - func, SS
     - -94.3 clk_dfi (2,002)
     - met
     - clk_dfi 524 to 591, clk_par 528 to 602, clk_reg 581 to 588
     - 63.6, 77.0, 6.7
     - 75.0 of 10,222 pairs
   * - func, FF
     - met
     - -15.7 clk_par (8)
     - 320 to 344, 338 to 374, 335 to 341
     - 22.4, 39.1, 6.7
     - 52.0
   * - shift, SS
     - met (+11.2)
     - -37.8 (46)
     - scan_clk 523 to 611
     - 88.5 (reported only)
     - none
   * - shift, FF
     - met
     - -26.9 (80)
     - 320 to 370
     - 51.4 (reported only)
     - none

All three insertion caps, the skew limit and the ratio-path limit are met.
The setup misses are the host request inputs that the top's sign-off run
also reports, seen deeper inside the partitions.

- ``make check-final-subchannel check-final-sorachi_ecc``: pass. SLVT 6.3 %
  in the partition, 7.0 % in the top, 6.5 % block-wide; utilization 62.2 %
  and 77.7 %; channels 5.89 to 10.80 um.
- ``make gate-sim-subchannel gate-sim-sorachi_ecc``: 12 of 12 bench runs
  pass on the partition's routed netlist, and 12 of 12 with the top's
  routed netlist as well. The workload on both routed netlists gives
  32.00 GB/s, clean read latency 5 and 16.00 cycles a corrected pair.
- ``make scan-shift-subchannel scan-shift-sorachi_ecc``: all 8 and all 72
  chains shift.
- CI: ``bash .ci/run`` in a clean clone at commit 1475778 with an empty
  HOME ended ``ci: 11 passed, 0 failed`` (about 45 minutes; the block's
  early run took 19 of them).

Partition
---------

The run took 69 minutes and ended ``SIGNOFF FAIL``: 25 checks passed and
ir failed by 0.13 mV.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3083 s
           fail drop/VDD: 0.61829 % (at most 0.6), 4.33 mV at clkbuf_leaf_1_clk_dfi (74.628, 58.59)
   PASS  slack        36 of 36 items passed, 1178 s
   PASS  clocks       13 of 13 items passed, 4078 s
   PASS  crossings    6 of 6 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 3860 s
   SIGNOFF FAIL subchannel (not signed off): 25 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (first grid)
     - R8
   * - setup slack, func, SS
     - +20.6 ps
     - +9.9 ps
   * - hold slack, func, FF / shift, FF
     - +6.4 / n/a ps
     - +13.0 / +16.8 ps
   * - static IR drop, worst rail
     - 0.83 % (5.79 mV)
     - 0.62 % (4.33 mV), limit 0.6 %
   * - power (workload)
     - 20.6 mW
     - 20.2 mW, 3.7 mW of it in the clock
   * - clock latency, clock skew, port skew (sign-off's figures)
     - 261, 99.3, 91.3 ps
     - 259, 119.9, 110.3 ps
   * - placed cells, cell area, utilization
     - 53,835, 8,668.9 um2
     - 53,250, 8,582.2 um2, 62.2 %
   * - line and branch coverage, mutants killed
     - 91.5 %, 97.9 %, 100 %
     - 91.5 %, 97.9 %, 100 %
   * - DRC, router violations
     - 0, 0
     - 0, 0

Sign-off's clock skew figure spans the earliest early arrival to the latest
late one, so it carries the 5% derates on both ends; its clocks check
passed. The project's own skew figure takes late arrivals only (run R7,
flow/flat_timing.tcl).

The IR drop is 3% over its share. Three grids have been run: M6 every
10.8 um (0.83 %), M6 every 5.4 um with 0.216 um M5 straps (0.48 % on VDD,
but the edge rows lost their VSS vias), and M6 every 5.4 um with 0.12 um
M5 straps (0.62 %). The next step is the wider M5 straps with their edge
vias kept, which the second grid showed to be worth about 0.14 %.

Top
---

The top's run started at 02:14 beside the end of the partition's run and
had not ended at the landing cut-off, after 146 minutes. Of its checks,
lock, size, design, structure, equiv, rtl, placement, bench, coverage,
gatesim, lvs, grid, parasitics, corners, power, macros and mutants passed,
and crossings, electrical, slack and ir failed. routing, drc, clocks, sdc,
constrained, exceptions and levels had not reported, so they stand neither
as passed nor in the pending list; the top's router left no violation. The
top's IR drop on the specification's 66 bump sites:

.. code-block:: text

   FAIL  crossings    4 of 6 items passed, 1684 s
           fail reset/rst_dfi_n: rst_dfi_n reaches u_subchannel0.rst_dfi_n, which is no flip-flop, ...
   FAIL  electrical   6 of 13 items passed, 3071 s
           fail slew/func/SS: 24 pins over; worst load_slew51515/A 0.4744 ns (at most 0.32),
           u_bank3.cs_rsp_data[18]$_SDFF_PP0_/D 0.4291 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_dfi
   FAIL  slack        40 of 42 items passed, 3073 s
           fail setup/func/SS: -0.078165 ns (at least 0), host6_req_addr[27] to
           u_subchannel6/host_req_addr[27]; 155 of 24242 endpoints miss, by 5.023 ns in all
           fail hold/shift/FF: -0.000218 ns (at least 0), scan_en to
           u_bank2.request_high[11]$_DFFE_PP_/SE; 6 of 32054 endpoints miss, by 0.000646 ns in all

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 4195 s
           fail drop/VDD: 9.6349 % (at most 2.4), 67.4 mV at u_bank5.u_tag_ram.u_macro (606.769, 25.296)
           fail drop/VSS: 24.973 % (at most 2.4), 175 mV at hold90947 (1127.33, 0)

- ir: at 244 mW the VDD drop averages 39 mV, with 33 point sources per
  rail 70 to 100 um apart on the thin M9. A single point per bump is also
  harsher than a pad that touches its strap along its whole width. VSS
  averages 132 mV on the same grid, which the grid alone does not explain;
  its cause is not found yet.
- crossings: the configuration listed the partitions' reset pins under
  scheme reset, which wants the raw reset to reach synchronizers only.
  They now have entries of scheme other (each partition's run checks its
  own synchronizers), and ``signoff run signoff/sorachi_ecc.toml --only
  crossings`` on the same databases then passed, 8 of 8 items.
- slack, setup: the partitions' host request inputs, as the flow and flat
  timing found (run R7). The top's 450 ps budget counts from the top
  registers' late arrival and the partition captures at its pin's early
  arrival, so the derates on both halves of the tree take about 45 ps
  beyond the 25 ps between the two levels' budgets.
- slack, hold: six ``scan_en`` endpoints in shift at FF by 0.2 ps, which
  the flow's own estimate meets.
- electrical, slew: 24 pins, the worst behind a repair buffer that drives
  a long wire to bank 3 (``load_slew51515``); the flow's repair reported
  the same 24 drivers over the limit (RSZ-9430) after routing.
- electrical, port buffers: ``clk_dfi`` drives the clock multiplexer in
  ``clock_gen`` directly. The port needs a buffer of its own ahead of it.
