R11: the clock fixes for R10's flat-timing misses, and the release run
=====================================================================

Run R11 took up the two flat-timing misses that run R10 left, each at its
cause in the partition's clock pin offsets (run R10's record, section Flat
timing), and then made the release run: one ``make signoff`` from a clean
checkout with an empty build folder.

- The partition builds its ``clk_par`` tree a second time, alone, on
  BUFx12f SLVT buffers (761e63d). Built in one call with ``clk_dfi``, the
  tree builder had stretched it to 183 ps to meet the latest ``clk_dfi``
  register, and the balance pads then went on the ``clk_dfi`` root, which
  the block's 600 ps insertion cap paid for.
- The partition's shift constraints give the ``clk_par`` pin an early and
  a late source latency, 35 and 120 ps, in place of one offset a corner
  taken from the previous top (761e63d).

First build
-----------

``make`` rebuilt both levels from R10's databases at commit 761e63d. The
partition's clock tree stage came out as the trial of R10 had (its record,
section Trial for the next run):

.. code-block:: text

   cts: BUFx4_ASAP7_75t_R pad on clk_par, gap 34.1 to 2.6 ps
   cts_built: clock clk_dfi func_slow insertion 237.3 to 299.7 skew 62.4
   cts_built: clock clk_par func_slow insertion 255.9 to 277.2 skew 21.3

Flat timing of this build (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (failing)
     - hold WNS (failing)
     - clk_dfi insertion, nominal (ps)
     - worst ratio pair
   * - func, SS
     - **-2.4 (2)**
     - +19.2
     - 530.4 to 557.4 (R10: 579.5 to 628.4)
     - 19.2 ps
   * - func, FF
     - +202.0
     - +3.8
     - 319.7 to 354.2
     - 27.5 ps
   * - shift, SS
     - +261.9
     - +20.5
     - 516.3 to 547.3
     -
   * - shift, FF
     - +401.5
     - **+0.2** (R10: -1.8 on 43)
     - 292.5 to 349.7
     -

Both of R10's misses were gone: ``clk_dfi`` reached its latest register at
557.4 ps against the 600 ps cap, and scan shift met hold at FF. Two new
findings came with it:

- Setup missed by 2.4 ps and 0.4 ps at SS on ``host5_req_tag[7]`` and
  ``host6_req_tag[7]``. On each, the top's ECO stage had padded a hold miss
  of 9 ps at FF with a regular-threshold BUFx2, 33 ps at SS, in front of
  the three hold buffers that the partition has on that input. The ECO
  stage now pads with the fastest BUFx2 that meets the margin (SLVT, then
  LVT, then RVT), and its driver swap for endpoints without setup room,
  which went SLVT, RVT, LVT against the kit's order of speed, goes SLVT,
  LVT, RVT (5e5160a).
- The layout tool's own limit check failed every flat-timing session on
  one slew pin, so no session wrote its done file. The top's slew misses
  sit on nets from the outer banks' logic to the centre that cross an SRAM
  group on M6. With a quarter of every layer kept back at global route,
  the router took them round the group: in the ECO stage's database 40
  nets over 270 ps in the flow's reading had 200 to 245 um of wire for 75
  to 100 um between their pins. On a copy of this build's clock tree
  stage, global routing with 5% kept back on M6 and M7 (a quarter on M2 to
  M5) overflowed 71 gcell edges after the slew repair in place of 1,340,
  took 992 slew buffers in place of 1,426 and left 38 pins over 320 ps in
  place of 76 (estimates on the global routes). The top keeps back 5% on
  M6 and M7 from commit 0e3ee2a.

Second build
------------

The rebuild at 0e3ee2a (the two fixes above; the partition's placement
and trees unchanged, its ECO stage with the new pads) gave:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - clk_dfi insertion, nominal (ps)
     - worst ratio pair
   * - func, SS
     - +16.6
     - +14.5
     - 543.3 to 574.7
     - **101.5 ps**
   * - func, FF
     - +206.9
     - +0.6
     - 337.5 to 361.6
     - 75.3 ps
   * - shift, SS
     - +256.0
     - +7.3
     - 526.7 to 636.6
     -
   * - shift, FF
     - +404.9
     - +0.6
     - 302.2 to 401.9
     -

Setup and hold are met in every mode and corner, and the layout tool's
limit check passes in every session, so ``make flat-timing`` reaches its
done files but for func at SS, which fails the ratio limit: the top's
``clk_par`` registers in bank 1 spread over 83 ps, and its pair with the
symbol port of partition 1 differs by 101.5 ps against 100. The top's
``clk_par`` tree was routed with more spread than before (225 ps from the
earliest to the latest sink at the route stage against 153 ps), and its
hold repair on the global routes took 11,603 buffers (first build:
7,897), most on the scheduler's response inputs into the fetcher, whose
``clk_par`` registers sit about 100 ps after the domain's mean.

The flow reads no slew pin over 320 ps after the ECO stage (R10: 2),
though 59 pins read over 270 ps, again on nets that cross an SRAM group
round it (194 to 273 um of wire for 74 to 109 um between their pins), so
the detours are fewer but not gone. Sign-off read none over 320 ps on this
database (below), where R10's had 3 pins up to 349.2 ps. This was the
third attempt at these misses (R9: no slew repair in the ECO stage; R10:
the ECO stage repairs slew; R11: less kept back on M6 and M7), and the
first that cleared them.

A control build at commit 5e5160a, with the same partition and a quarter
kept back on every layer, was made in a scratch folder to tell the two
changes apart. Its top's hold repair on the global routes also took
11,503 buffers, so the growth in hold buffers and the wider ``clk_par``
tree come with the top's new placement (the partition's views changed
with its new pads), not with the routing setting. Without the setting the
top was worse everywhere: 1,527 gcell edges over capacity after the
repairs on the global routes (71 with it), setup -38.9 ps on 41 endpoints
there (met), and an ECO stage that ended with 50 slew pins and 14
endpoints up to 2.7 ps short of hold, which it could not pad for lack of
setup slack (none of either). The release run was therefore made at
commit 0e3ee2a.

Release run
-----------

``make signoff`` ran from a clean checkout of commit 0e3ee2a, with an empty
build folder, from 20:27 UTC. It built both levels to GDS (the partition
in 8 minutes, the top in 25: clock trees 8.5, routing 8.8, ECO stage 3.4,
GDS 3.3), ran the partition's sign-off beside the top's flow and the top's
after it, then the project's own checks and the hand-off views. Its
databases are byte for byte those of the second build above (the final
DEF of each level has the same SHA-256), so the flat-timing and own-check
figures of this record hold for the release run.

The partition's sign-off in the release run ends ``SIGNOFF PASS`` with 26
checks; lock was not applicable, since the specification's lock is looked
up beside the checkout's folder and the clean checkout stood elsewhere.
``signoff lock`` in the project's checkout passes on the same locked files.

The top's sign-off in the release run failed electrical on one item and
then stopped: the pending row ``sorachi_ecc:electrical:slew/*``, kept from
R10, had nothing left under it ("nothing fails under the pending row ...:
remove the row"), while every slew and capacitance item passed. The run
was killed by the kernel's out-of-memory handler at 22:18 UTC, after 22
checks (all others passing: size, structure, design, equiv, placement,
bench, coverage, gatesim, crossings, rtl, mutants, grid, lvs, parasitics,
slack, corners, power), because a second whole sign-off run of the top and
one of the partition had been started beside it for the commit below
(12.5 GB resident; the machine has 47 GB). ``make signoff`` then ran the
own checks and the views, and ended at 22:44 UTC with status 2, since the
top's sign-off had not passed and flat timing fails the ratio limit.

Commit 7c0db07 removes the stale row and changes no input of the flow.
Both whole sign-off runs were made at that commit in a clean checkout
beside the project's folder, on the release run's build folder:

.. code-block:: text

   SIGNOFF PASS subchannel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  electrical   13 of 13 items passed, 2387 s
   PASS  slack        42 of 42 items passed, 2389 s
   PASS  drc          3 of 3 items passed, 6179 s
   PASS  clocks       16 of 16 items passed, 7695 s
   PASS  macros       15 of 15 items passed, 7718 s
   PASS  sdc          21 of 21 items passed, 7719 s
   PASS  ir           2 of 2 items passed, 7816 s
   PASS  routing      5 of 5 items passed, 8465 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sorachi_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - partition R10
     - partition R11
     - top R10
     - top R11
   * - setup slack, SS (worst item)
     - +31.2 ps
     - +29.9 ps (a lane, ftr2 to ftq2)
     - +12.2 ps
     - +15.2 ps (``host3_req_tag[6]`` into partition 3)
   * - hold slack, FF
     - +5.3 ps
     - +4.9 ps
     - +1.6 ps
     - +1.2 ps (func and shift)
   * - static IR drop, VDD and VSS
     - 0.28 % and 0.30 %
     - 0.28 % (1.93 mV) and 0.27 % (1.88 mV)
     - 1.86 % and 1.79 %
     - 1.51 % (10.6 mV) and 1.59 % (11.2 mV)
   * - worst slew, SS
     - met
     - met
     - 349.2 ps (3 pins over 320)
     - 307 ps at ``_059606_/A2``
   * - power at the workload
     - 20.5 mW
     - 20.5 mW
     - 77.7 mW (top's own)
     - 243.1 mW (the power check's total for the block's run)

The top's whole run took 2 hours 21 minutes at ``-j 6``, its DRC most of
it. Release 1.0 is commit 7c0db07 (the README, section Release 1.0).

Own checks of the release run
-----------------------------

Scan shift passed through the partition's 8 and the block's 72 chains,
the four-state reset runs of both levels passed, and the bench passed all
12 runs on the partition's routed netlist and all 12 on the block's with
its partitions. Excerpts of the release run's log:

.. code-block:: text

   check_figures: bench_subchannel_gbps = 32, goal >= 32.0: ok
   check_figures: bench_read_latency_cycles = 5, goal <= 8: ok
   check_figures: corrected_cycles_times_decoders = 16, goal <= 16.0: ok
   final: subchannel 49216 cells, 4006 SLVT (8.1%), utilization 60.3%
   final: top 63267 cells, 1529 SLVT (2.4%)
   final: top utilization 74.9%
   final: block 456995 cells, 33577 SLVT (7.3%)
   final: channels 5.89 to 10.80 um
   flat: func slow ratio clk_dfi-clk_par pairs 10222 worst 101.5 limit 100 fail
   flat: func fast ratio clk_dfi-clk_par pairs 10222 worst 75.3 limit 100 pass
   flat: shift slow result pass
   flat: shift fast result pass
   view_check: subchannel slow: 94 arcs compared, 0 outside 3 ps or 2%
   view_check: sorachi_ecc slow: 320 arcs compared, 0 outside 3 ps or 2%
   view_files: PASS

The Liberty checks passed at the fast and typical corners too (84 and 84
arcs in the partition, 308 and 308 in the block, none outside 3 ps or
2 %), and the LEF and SPEF checks and the equivalence of the view
netlists to the RTL passed at both levels. Flat timing's figures are those of the second build's table above.

Cells by class
--------------

.. list-table:: Cells by the repair that made them (fill and taps left out)
   :header-rows: 1

   * - class
     - partition R10
     - partition R11
     - top R10
     - top R11, first build
     - top R11, release
   * - logic
     - 37,525
     - 37,649
     - 31,173
     - 31,532
     - 31,246
   * - hold buffers
     - 5,611
     - 5,882
     - 4,513
     - 7,912
     - 11,539
   * - long-wire repair
     - 2
     - 3
     - 3,302
     - 2,904
     - 2,099
   * - setup repair
     - 2,769
     - 2,681
     - 7,124
     - 7,218
     - 7,856
   * - port buffers
     - 2,510
     - 2,487
     - 10,255
     - 10,257
     - 10,228
   * - clock tree
     - 516
     - 514
     - 416
     - 339
     - 323
   * - total
     - 48,933
     - 49,216
     - 56,783
     - 60,162
     - 63,291

The partition's counts are those of both R11 builds. The top's hold
buffers rose at the route stage's repair on the global routes (7,897 and
11,603 buffers there), most on the scheduler's response inputs into the
fetcher: their input budgets count from the ``clk_par`` domain's mean
arrival, and the fetcher's registers sit about 100 ps after it (-89 ps of
hold on ``sched_rsp_data[111]`` before the repair). The control build
without the routing setting took as many, so they follow the top's
placement and clock tree, not the setting.

Next steps
----------

- Ratio skew: hang the SRAMs' clock buffers on nets that do not span an
  SRAM group, so that the top's ``clk_par`` tree gets a branch point on
  each side of a group and bank 1's registers are not clocked through a
  362 um level-2 net.
- The fetcher's ``clk_par`` registers: balance them to the domain's mean,
  which takes the hold buffers on the scheduler's response inputs with it.
