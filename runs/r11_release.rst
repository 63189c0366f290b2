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

The slew misses were not cured. The flow reads no pin over 320 ps after
the ECO stage, but 59 pins over 270 ps, again on nets that cross an SRAM
group round it (194 to 273 um of wire for 74 to 109 um between their
pins). Less room kept back on M6 and M7 at global route did not keep
these nets straight in the routed database. This was the third
attempt at these misses (R9: no slew repair in the ECO stage; R10: the
ECO stage repairs slew; R11: less kept back on M6 and M7), so the row
stays open with its cause.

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

.. RELEASE
