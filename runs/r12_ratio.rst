R12: the ratio-skew miss at the top's SRAM group, and the release run
=====================================================================

Run R12 took up the one own-check miss that run R11 left, the worst
``clk_dfi`` to ``clk_par`` register pair at 101.5 ps against 100 ps in flat
timing at func, SS (run R11's record, section Next steps), fixed it at its
cause in the top's clock tree stage, fixed the slew misses that the new
routes brought in the ECO stage, and ended with a release run: one
``make signoff`` from a clean checkout with an empty build folder.

The corrected notes on the sign-off tool's closing topic were read again
first. Two of their traps bear on this project, and neither applies to
it as built:

- Each level's hand-off views are written in a session of one corner
  with that corner's libraries only, and the views' constraints carry no
  driving cell on the clock ports. The fast view's clock-to-output arcs
  read 184 to 337 ps, the slow view's 330 to 597 ps (R11's partition
  views, 1,712 rising-edge arcs each).
- A divided clock's latency at the fast corner does not take the slow
  corner's delay up to its divider in the layout tool's sessions, since
  each scene has a mode of its own: on R11's final top, ``clk_par``
  reaches ``u_fetcher.rsp_data_q[0]`` at 326.7 to 383.8 ps at FF with only
  the fast scene loaded and with both, and that register's hold slack is
  84.3 ps in both.

No row of the pending list was a tool's fault, so none was tried again.

Cause
-----

A tree dump of R11's top (``clk_par`` core tree, top alone with its own
constraints, SS, late derate) showed where the late registers come from.
The level-2 buffer ``clkbuf_2_1_0`` at (539, 91) um drives a net that
spans x = 453 to 599 um and y = 77 to 136 um, with five tree buffers and
eight SRAM clock buffers on it. The two tree buffers on the far side of
the west SRAM group, at x = 453 um, took their input at 589.3 and
591.1 ps, against 525 to 534 ps for the three on the near side, and the
registers behind them (bank 1's and the west side of the group) came out
75 ps after the other leaves' mean (694.6 against 619.4 ps). At the tree
stage, on placement estimates, the same registers were already 36 ps
late (656.0 against 620.4 ps).

The SRAM clock buffers are the cause. They join the register tree after
it is built and climb it until the SRAM is clocked 20 ps before the
registers. Eight of them climbed onto this net, three at the group's far
side. In a scratch session on R11's tree-stage database, each was moved
in turn back to the level-4 net beside it: the far-side buffers' input
went from 557.1 ps to 524.3 ps, in line with the near side, and the
buffer of bank 1's tag SRAM at the group's far corner alone took 19.8 ps
of it.

Two ways to keep the SRAMs off the tree's nets
----------------------------------------------

Both were built from R11's placement, each in a build folder of its own,
through routing, the ECO stage and flat timing.

- A (kept, commit c3113f5): the climb stops below any net whose tree
  buffers it would delay by more than 3 ps against the tree as built.
  Thirteen SRAM buffers stopped below a level-2 net, on a level-4 net,
  and those thirteen SRAMs are clocked from 10.4 ps after to 1.1 ps before the registers (R11: 28
  to 56 ps before them).
- B (not kept): the SRAM buffers climb as before, and where the direct
  load would delay the tree by more than 3 ps, one shared buffer beside
  the net's driver feeds them. The SRAMs stay 5.1 to 45.0 ps ahead of
  the registers.

.. list-table:: Both ways against R11 (top; flat timing at SS unless named)
   :header-rows: 1

   * - figure
     - R11
     - A
     - B
   * - latest registers behind the ``clk_par`` leaf buffers, tree stage
     - 607.6 to 657.9 ps
     - 597.1 to 615.6 ps
     - 595.9 to 608.3 ps
   * - ``clk_par`` insertion, registers, flat
     - 559.7 to 643.1 ps
     - 566.0 to 592.7 ps
     - 566.8 to 589.0 ps
   * - ``clk_par`` skew, flat
     - 90.2 ps
     - 29.0 ps
     - 23.4 ps
   * - worst ratio pair, SS and FF
     - **101.5** and 75.3 ps
     - 46.9 and 40.9 ps
     - 43.2 and 38.3 ps
   * - flat setup and hold, worst of all modes and corners
     - +16.6 and +0.6 ps
     - +15.5 and +0.7 ps
     - +7.1 and **-3.9 ps** (5 endpoints, shift, FF)
   * - hold buffers
     - 11,539
     - 10,452
     - 8,733
   * - slew pins over 320 ps after the ECO stage, flow's reading
     - 0
     - **5** (up to 441.1 ps)
     - **3** (up to 438.3 ps)

Both ways meet the ratio limit with room. B misses hold in flat timing
at shift, FF, and A meets every flat figure, so A was kept. Both left
slew misses after the ECO stage, which the next section fixes.

Slew misses on routes round the SRAM group
------------------------------------------

The five pins of A's first build sit on nets that the router took round
the congested west SRAM group: 254 to 314 um of wire for 75 to 82 um
between the pins (``remap31610/A2``: 441.1 ps at the end of 313.5 um from
``load_slew33222`` at 539 um to 465 um). A stronger driver does not
mend such a wire: on the extracted wires, a BUFx12f RVT, a BUFx16f
SLVT and a BUFx24 SLVT in place of the BUFx8 RVT took the worst pin only
to 420.8, 401.2 and 396.2 ps. Routed again on their own in a scratch session, incrementally
among the finished routes, the four nets took 87 to 109 um and met the
limit. The ECO stage now does that in every round, for the nets of the
pins still over the limit whose wire is longer than 1.5 times their pins'
half-perimeter (commit 7406e5a). In A's build its first round routed the
four nets again and ended with no slew, capacitance, setup or hold miss
and no router violation:

.. code-block:: text

   eco: before round 1: slew 24 cap 0 setup 0 (worst 22.8 ps) hold under margin 1 (worst -1.2 ps)
   eco: remap31610/A2 over the slew limit on net32660, 313.5 um of wire for a span of 74.7 um
   eco: load_slew32779/A over the slew limit on net32216, 253.6 um of wire for a span of 77.1 um
   eco: load_slew33435/A over the slew limit on net32872, 292.2 um of wire for a span of 78.9 um
   eco: _059591_/A3 over the slew limit on net32361, 285.9 um of wire for a span of 81.7 um
   eco: round 1: cells added 15, removed 0, resized 9, moved 0, nets routed again 4
   eco: round 1: router violations 0
   eco: after round 1: slew 0 cap 0 setup 0 (worst 22.8 ps) hold under margin 0 (worst 0.5 ps)

The partition's ECO stage, which has no slew miss, gave the same database
as before, byte for byte. A sign-off run of the electrical check alone on
this build passed all 13 items, the worst slew 307.8 ps at
``load_slew32872/A`` (func, SS).

Flat timing
-----------

.. list-table:: Flat timing of the final top (commit 2be31e8, section Second top build), with the figures of commit 7406e5a where they differ
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - insertion, registers (ps)
     - skew (ps)
     - worst ratio pair
   * - func, SS
     - +16.8
     - +5.5
     - clk_dfi 544.2 to 579.5, clk_par 566.2 to 592.8, clk_reg 553.9 to 557.8
     - 31.9, 28.9 (28.8), 4.9
     - 47.0 ps
   * - func, FF
     - +215.2 (+216.5)
     - +5.9 (+0.5)
     - clk_dfi 338.0 to 361.7, clk_par 358.7 to 386.0, clk_reg 324.2 to 330.1
     - 28.1, 29.6, 6.9
     - 41.0 ps
   * - shift, SS
     - +253.7
     - +14.7 (+14.0)
     - scan_clk 527.7 to 586.6
     - 58.1
     -
   * - shift, FF
     - +397.9
     - +2.4 (+0.5)
     - scan_clk 303.4 to 371.1
     - 73.7
     -

Every mode and corner meets setup and hold, every domain is within its
insertion cap (``clk_dfi`` 579.5 ps against 600 at SS), and the worst
ratio pair is 47.0 ps at SS against 100 ps, from partition 1's symbol
port into bank 1 as before.

Cells by class
--------------

.. list-table:: The top's cells by the repair that made them (fill and taps left out)
   :header-rows: 1

   * - class
     - R11, release
     - R12, A (commits 7406e5a and afcc557)
     - R12, final (commit 2be31e8)
     - R12, B
   * - logic
     - 31,246
     - 31,164
     - 31,164
     - 31,167
   * - hold buffers
     - 11,539
     - 10,452
     - 10,510
     - 8,733
   * - long-wire repair
     - 2,099
     - 1,754
     - 1,754
     - 1,722
   * - setup repair
     - 7,856
     - 7,704
     - 7,704
     - 7,746
   * - port buffers
     - 10,228
     - 10,254
     - 10,254
     - 10,254
   * - clock tree
     - 323
     - 323
     - 323
     - 323
   * - total
     - 63,291
     - 61,651
     - 61,709
     - 59,945

The partition is unchanged from R11 (49,216 cells). Traced forward to
the first register or macro pin that they feed, the 10,452 hold buffers
of A go to the banks' request registers (3,822), the data SRAMs' inputs
(2,044), the banks' ``beat_data`` registers behind the partitions'
symbol ports (2,012) and the fetcher's ``rsp_data_q`` (1,169), with the
rest spread thinly. The SRAM inputs' share grew with the SRAMs clocked
later than in R11. In the final top the ECO stage padded 59 endpoints
for the 10 ps margin (10,510 hold buffers by the count above).

Release run
-----------

``make signoff`` ran from a clean checkout of commit afcc557, beside the
project's folder, with an empty build folder, from 02:17 UTC. It built
both levels to GDS and ran the partition's sign-off beside the top's
flow. Its final DEFs are byte for byte those of the working build above
(SHA-256), so the flat-timing figures above are the release run's too.
Rebuilt at commit 3596dd0, which only corrects a comment of the top's
clock tree script, the clock tree stage gave the same database again,
byte for byte.

The partition's sign-off ended ``SIGNOFF PASS`` with 27 checks, lock
included, in 65 minutes beside the top's flow:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 1362 s
   PASS  slack        36 of 36 items passed, 1366 s
   PASS  ir           2 of 2 items passed, 1741 s
   PASS  drc          3 of 3 items passed, 2219 s
   PASS  clocks       16 of 16 items passed, 3918 s
   SIGNOFF PASS subchannel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures equal R11's, on the same database: setup +29.9 ps (a lane,
``ftr2_rsp_data[122]`` to ``ftq2_rsp_data[122]``, func, SS), hold +4.9 ps
(FF), IR drop 0.28 % (1.93 mV), 20.5 mW at the workload, 91.5 % of lines,
97.9 % of branches and every mutant caught.

The top's sign-off passed 19 checks (lock, size, design, structure,
equiv, bench, coverage, gatesim, crossings, grid, rtl, mutants, lvs,
placement, parasitics, electrical, corners, macros, power) and failed
slack on hold at FF:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 2291 s
           fail hold/func/FF: -0.002109 ns (at least 0), u_bank0.request_high[65]$_DFFE_PP_/QN to u_bank0.u_data_ram.u_macro/wd_in[193]; 6 of 24226 endpoints miss, by 0.004775 ns in all
           fail hold/shift/FF: -0.003891 ns (at least 0), u_subchannel3/cs_req_data[50] to u_bank3.beat_data[50]$_DFFE_PP_/D; 14 of 32054 endpoints miss, by 0.02404 ns in all

The run was stopped at 04:37 UTC, during DRC, since its database could
no longer be released. The flow's ECO stage reads every one of these
endpoints as met, by up to 0.5 ps at the SRAM input and 4.6 ps at
``u_bank3.beat_data[50]``. On that path sign-off's own extraction puts
the capture tree 5.4 ps later (387.7 against 382.3 ps at the register's
clock pin) and partition 3's ``clk_dfi`` pin 2.8 ps earlier (185.9
against 188.7 ps), so it reads 8.5 ps less slack. In R11 the same
difference stayed inside the 1.2 ps that sign-off found at FF. The top's
ECO stage now pads hold to a margin of 10 ps instead of 0 (commit
2be31e8); on this build the flow counted 17 endpoints under 5 ps and 38
under 8 ps, all with more than 40 ps of setup slack.

Second top build
----------------

``make`` rebuilt the top at commit 2be31e8 in the working build folder.
The closure settings are read by every stage, so placement, clock trees
and routing ran again and gave the same databases as before; the ECO
stage then padded 59 of the 62 endpoints under the margin, and left
three at 9.2 ps and over, whose setup slack is under the 40 ps that a pad
needs:

.. code-block:: text

   eco: before round 1: slew 24 cap 0 setup 0 (worst 22.8 ps) hold under margin 62 (worst -1.2 ps)
   eco: 62 hold misses, 59 padded at their pins, 0 drivers slowed, 3 left for lack of setup slack
   eco: round 1: cells added 73, removed 0, resized 9, moved 0, nets routed again 4
   eco: round 1: router violations 0
   eco: after round 1: slew 0 cap 0 setup 0 (worst 22.8 ps) hold under margin 3 (worst 9.2 ps)

Flat timing of this build is the table above. The partition's inputs
did not change, so its signed-off database of the release run stands.
The same rebuild was made in the release run's clean checkout, moved on
to commit 2be31e8, at a low priority beside the sign-off: its final DEF
has the same SHA-256 as the working build's.

The top's whole sign-off run on this build, at commit 2be31e8 in the
project's checkout (``make signoff-sorachi_ecc``, ``-j 8``, 05:07 UTC):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2264 s
   PASS  slack        42 of 42 items passed, 2267 s
   PASS  ir           2 of 2 items passed, 2815 s
   PASS  drc          3 of 3 items passed, 5240 s
   PASS  clocks       16 of 16 items passed, 9280 s
   PASS  sdc          21 of 21 items passed, 9298 s
   PASS  routing      5 of 5 items passed, 9965 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail subchannel: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL sorachi_ecc (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met by 18.7 ps (func, SS, ``host1_req_tag[6]`` into partition 1)
and hold by 2.2 ps (shift, FF) and 5.0 ps (func, FF), both at
``u_bank3.beat_data[72]``; the worst slew is 306.3 ps, IR drop 1.50 %
(VDD, 10.5 mV) and 1.58 % (VSS, 11.1 mV), the top's own power 77.8 mW.

Levels failed because the partition's own whole run on this GDS is in the
release run's build folder, while this run read the working build's. The
GDS files of the two builds differ in their bytes though the DEFs are
equal, so the working build's partition GDS has no run of its own. Run in
the clean checkout at 2be31e8, whose build folder holds the partition's
whole run and the top's rebuilt GDS, ``signoff run --only levels`` passes
(49 s). No whole run of the top has passed at 2be31e8, so the block is not
signed off in this candidate; release 1.0 stays the last release with both
levels signed off. The session's time ran out before a whole top run in
the clean checkout (about 2 hours 45 minutes) could be made.

Next steps
----------

- A whole sign-off run of the top in the clean checkout, beside the
  partition's own run, to sign off release candidate 1.1.
- The top's hold buffers, most into the banks' request registers and the
  data SRAMs' inputs.
