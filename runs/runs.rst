Runs
====

Each row is one run of the flow on a committed tree. Times are at the slow
corner (SS, 0.63 V, 100 C) with the 5% derates and the locked uncertainty.
Before the clock tree the clocks are ideal with the planned insertion delay.
Slack is in ps, areas in um2. A record file gives the reports behind every
run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS setup (clock)
     - TNS
     - worst hold
     - overflow
     - router DRC
     - cells
     - cell area
     - record
   * - R1
     - 8e81860
     - subchannel
     - synthesis, DECODERS 1 to 4
     - -56 to -70 before repair (decoder divider)
     - n/a
     - n/a
     - n/a
     - n/a
     - 38,110 to 80,420
     - 6,388 to 12,791
     - ``r1_decoders.rst``
   * - R2
     - 43c3d56
     - subchannel
     - detailed placement
     - +36.1 (clk_dfi), +23.7 (clk_par)
     - 0
     - +25.8
     - 0 (trial global route)
     - not routed
     - 42,884
     - 7,675.7
     - ``r2_r3_first_placement.rst``
   * - R3
     - 43c3d56
     - sorachi_ecc
     - detailed placement
     - +32.6 (clk_dfi), +301.2 (clk_par), +78.2 (clk_reg)
     - 0
     - +24.6
     - 0 (trial global route)
     - not routed
     - 51,158
     - 131,440 with the partitions and SRAMs
     - ``r2_r3_first_placement.rst``
   * - R4
     - 285cf41
     - subchannel
     - routing, GDS, views
     - +15.6 (clk_dfi), +0.4 (clk_par) by the flow; +20.6 by sign-off (R4s)
     - 0
     - -4.5 at FF by the flow (139 endpoints); +6.4 by sign-off (R4s)
     - 0
     - 0
     - 53,835
     - 8,668.9
     - ``r4_partition_route.rst``
   * - R4s
     - one revision of the clock-tree and routing scripts before 285cf41
     - subchannel
     - sign-off placement, routing, antenna, slack, clocks, electrical
     - +20.6 (func, SS)
     - 0
     - +6.4 (func, FF)
     - n/a
     - 0
     - 53,835
     - 8,668.9
     - ``r4_partition_route.rst``
   * - R5
     - 6cd591c
     - subchannel
     - whole sign-off run
     - +20.6 (func, SS)
     - 0
     - +6.4 (func, FF)
     - n/a
     - 0
     - 53,835
     - 8,668.9
     - ``r5_partition_signoff.rst``
   * - R6
     - 6cd591c, 4d33336
     - sorachi_ecc
     - clock tree, several builds
     - +0.3 (clk_dfi) with the registered ``dfi_sync``, -128 before
     - 0
     - -11.8 (FF, 61 endpoints)
     - n/a
     - not routed
     - 57,178 to 62,058
     - about 131,400 with the partitions and SRAMs
     - ``r6_top_clock_trees.rst``
   * - R7
     - 4d33336 with the M5 straps at 0.216 um
     - both
     - routing, GDS, views, flat timing
     - -2.8 (partition, flow); -59.3 (top, clk_dfi host inputs); -79.2 flat
     - -106.3; -2,230.9; -70,930.9 flat
     - -2.9 (partition, FF); -1.1 (top, shift FF); -24.9 flat (shift FF)
     - 0
     - 0
     - 52,696; 115,051
     - 8,555.5; 136,734 with the partitions and SRAMs
     - ``r7_both_levels_to_gds.rst``
   * - R8
     - 1475778 (both levels); da4e79b for the top's crossings
     - both
     - whole sign-off runs, flat timing, own checks
     - +9.9 (partition, sign-off); -78.2 (top, sign-off, 155 host inputs); -94.3 flat
     - -5,023 (top, sign-off); -55,577 flat
     - +13.0 (partition, FF); -0.2 (top, shift FF, 6); -37.8 flat (shift, SS)
     - 0
     - 0 at both levels
     - 53,250; 117,981
     - 8,582.2; 137,130 with the partitions and SRAMs
     - ``r8_signoff_both_levels.rst``
   * - R9
     - f0de9af (partition), 160ebd2 and 2eefffd (top route and ECO), 1255c8b and 2eefffd (sign-off runs)
     - both
     - ECO stage, partition sign-off PASS, top sign-off stopped at landing, flat timing, own checks
     - +35.3 (partition, sign-off); +11.2 (top, extracted, flow); -12.1 flat (rst_par_n bound)
     - 0 (partition); -24.2 flat
     - +7.1 (partition, FF); met (top, extracted, flow); -5.7 flat (shift, FF, 353)
     - 0
     - 0 at both levels
     - 48,311; 79,304
     - 8,294.1; 133,632 with the partitions and SRAMs
     - ``r9_closure.rst``
   * - R10
     - 9fd64d6 (both levels through GDS from an empty build folder), 406eebe (ECO stage and both sign-off runs), 8ea10c6 (view checks)
     - both
     - every stage by make, partition sign-off PASS, top sign-off FAIL on levels only (started before the partition's run ended), electrical open on slew, flat timing, own checks, views
     - +31.2 (partition, sign-off); +12.2 (top, sign-off); +26.1 flat
     - 0 at both levels; 0 flat
     - +5.3 (partition, FF); +1.6 (shift, FF) (top, sign-off); -1.8 flat (shift, FF, 43)
     - 0
     - 0 at both levels
     - 48,933; 56,759
     - 8,295.9; 131,749 with the partitions and SRAMs
     - ``r10_rebuild.rst``
   * - R11
     - 761e63d (first build), 0e3ee2a (second build; release run of both levels from a clean checkout), 7c0db07 (whole sign-off runs of both levels on the release run's databases)
     - both
     - release run: every stage by one make signoff, own checks, views; partition sign-off PASS; top sign-off PASS at 7c0db07 (the release run's own top run failed electrical on a stale pending row and was stopped by the memory limit); flat timing met but for the ratio pair
     - +29.9 (partition, sign-off); +15.2 (top, sign-off); +16.6 flat
     - 0 at both levels; 0 flat
     - +4.9 (partition, FF); +1.2 (FF) (top, sign-off); +0.6 flat (func and shift, FF)
     - 0
     - 0 at both levels
     - 49,216; 63,267
     - 8,315.8; 8,066.9 (top's own cells, sign-off) with the partitions and SRAMs
     - ``r11_release.rst``
   * - R12
     - c3113f5 and 7406e5a (builds A and B; B's tree not committed), afcc557 (release run of both levels from a clean checkout), 2be31e8 (top rebuilt with a 10 ps hold margin; its whole sign-off run)
     - both
     - release run of afcc557: partition sign-off PASS, top sign-off failed hold at FF (20 endpoints) and was stopped; top rebuilt at 2be31e8: whole sign-off FAIL on levels only (28 passed); flat timing and own checks met
     - +29.9 (partition, sign-off); +18.7 (top, sign-off); +16.8 flat
     - 0 at both levels; 0 flat
     - +4.9 (partition, FF); +2.2 (shift, FF) (top, sign-off); +2.4 flat (shift, FF)
     - 0
     - 0 at both levels
     - 49,216; 61,685
     - 8,315.8; 8,054.5 (top's own cells, sign-off) with the partitions and SRAMs
     - ``r12_ratio.rst``
   * - R13
     - 71c5132 (release run of both levels from a clean checkout; no flow input changed from 2be31e8), 4842b7f (bench changes; both sign-off runs again on the same databases)
     - both
     - every stage by one make signoff; partition sign-off PASS (27); top sign-off PASS (29, levels included); flat timing, own checks and views met; at 4842b7f partition PASS, top PASS (a first top run, started before the partition's ended, failed levels only)
     - +29.9 (partition, sign-off); +18.7 (top, sign-off); +16.8 flat
     - 0 at both levels; 0 flat
     - +4.9 (partition, FF); +2.2 (shift, FF) (top, sign-off); +2.4 flat (shift, FF)
     - 0
     - 0 at both levels
     - 49,216; 61,685
     - 8,315.8; 8,054.5 (top's own cells, sign-off) with the partitions and SRAMs
     - ``r13_release.rst``
   * - R14
     - aae53b0 (register block repair), 831a090 (core-tree trunk choice, test-mode cases lifted for the ECO's slew repair), 5909f61 (both whole sign-off runs; a clean checkout of 15b63d3 rebuilt both final DEFs bit for bit)
     - both
     - every stage from an empty build folder; partition sign-off PASS (27); top sign-off PASS (29, levels included); flat timing, own checks and views met
     - +29.9 (partition, sign-off); +20.2 (top, sign-off); +2.3 flat
     - 0 at both levels; 0 flat
     - +4.9 (partition, FF); +8.5 (func and shift, FF) (top, sign-off); +5.9 flat (FF)
     - 0
     - 0 at both levels
     - 49,216; 66,474
     - 8,315.8; 8,491.3 (top's own cells, sign-off) with the partitions and SRAMs
     - ``r14_register_block.rst``
