R10: closure of run R9's last misses, rebuilt from an empty build folder
=========================================================================

Run R10 rebuilt both levels from an empty build folder with the fixes for
the misses that run R9 left (the design review, section Found in closure):

- The top's reset inputs count from ``clk_dfi``. Sign-off adds a divided
  clock's source latency (the divider, 156 ps at SS) to an input's launch
  despite ``-ignore_clock_latency``, so ``rst_par_n`` missed its 600 ps
  bound by 13.6 ps in R9 where the flow read 142 ps of slack.
- The 600 ps from a reset port to the synchronizers is split between the
  levels: 100 ps inside the partition from its pin and 500 ps for the top's
  wire to the pin, which the top's layout stages hold at the pin (the
  specification, section Timing budgets across the partition boundary).
- The partition's ``clk_par`` pin offsets are the ones that flat timing of
  R9 measured (func 131 and 83 ps, shift 84 and 115 ps, at SS and FF), so
  that hold repair inside the partition sees the pins as the top delivers
  them.
- Placement takes its own stray buffers off the inputs before the port
  buffers go in, so that every input gets a port buffer of its own (R9:
  ``reg_addr[0]``).
- The ECO stage pads hold shortfalls at output ports too, and the block's
  timing views keep the divided clocks' arcs.

The first builds of R10 failed in five ways, each fixed at its cause
before the final build:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - what failed
     - cause
     - fix (commit)
   * - partition reset bound of 100 ps, first form: -254 ps in the
       partition's flow
     - the input delay was given against the mean register as reference
       pin, so the bound started at that register's arrival (329 ps)
     - the inputs count from the clock's own edge (3ec60e4)
   * - top reset guard of 430 ps with the partition's credit assumed:
       -169 ps in the top's flow on R9's routed database
     - the bound ended at the synchronizer behind the pin, where the
       partition's view gives about 120 ps of setup credit
     - the top holds the wire to the pin itself to 500 ps (29eded6)
   * - partition sign-off: hold -1.3 ps at FF on three host inputs, and
       1,780 lane ports with no cell between them (electrical,
       port_buffers)
     - the ECO stage repaired only endpoints that missed, so the 5 ps
       routed margin never applied (the flow read 0.0 ps); the stray-buffer
       removal took each lane's only cell, and buffer_ports passes a wire
       between two ports by
     - the ECO stage pads every endpoint under the margin (be70757); a
       buffer that drives an output port stays (9fd64d6)
   * - top route stage: global routing overflowed after the repairs
       (2,507 gcell edges short of tracks, 872 nets across the channel
       between partitions 4 and 5 against 512 tracks)
     - placement's setup repair answered 14 failing reset paths by resizing
       the whole design (20,694 cells smaller, 3,745 buffers removed), and
       the layout tool's noise repair, which no sign-off limit asks for,
       added 28,944 buffers on nets over and into the partitions
     - placement's repair only grows cells and adds buffers at the top
       (be70757), and the top's route stage turns the noise repair off
       (31dc020): the repair then adds 1,827 buffers and the repaired global
       route has no edge short of tracks
   * - top ECO stage: two host inputs 0.5 ps short of hold in scan shift
       at FF, left unpadded
     - their port buffers had been moved to SLVT for setup, and a pad
       needs 40 ps of setup slack
     - the ECO stage moves such an endpoint's driver to the next slower
       threshold while setup stays met, and repairs slew at the top again
       (c08587b)

Every fix came from the failing paths and the logs of these runs, and was
judged on the same database in a scratch folder before the next build: the
route stage's first global route and its repairs for the noise setting,
and the ECO stage on the routed database for the threshold step and the
slew repair.

Build
-----

``make signoff`` built both levels from an empty build folder at commit
9fd64d6 and ran the partition's sign-off beside the top's flow. Its top
sign-off run was stopped two minutes in, before any figure, because the
record check of a run without ``--record`` compares with the figures of
R9 and fails on any change (the partition's run at 9fd64d6 passed 27
checks and failed only record: power 20.47 against 19.79 mW, the reset
bound 0.1 against 0.4 ns). Commits c08587b (ECO stage) and 406eebe
(``--record`` in ``make signoff``) followed, and ``make gds-sorachi_ecc``
rebuilt the partition's ECO stage, which came out unchanged, and the top
from its placement, since the ECO setting lives in the top's closure file
that every stage from placement reads. Each level's sign-off then ran
with ``make signoff-LEVEL``, and the project's own checks with their make
targets, all at commit 406eebe; the view checks ran again at commit
8ea10c6, which corrects the Liberty check (below). Every stage of both
levels is what ``make`` builds at commit 406eebe. Every stage pins its
thread count, and the partition's route stage, run twice, gave
byte-identical databases, so a clean checkout is expected to repeat them,
but a single ``make signoff`` from a clean checkout has not been run.

Stage times at 8 threads: the partition's flow took 8 minutes from
synthesis to its views and GDS; the top's took 22 minutes, of which the
clock trees 10 and routing 6.

Partition
---------

.. code-block:: text

   eco: before round 1: slew 0 cap 0 setup 0 (worst 3.1 ps) hold under margin 2 (worst 3.2 ps)
   eco: 2 hold misses, 2 padded at their pins, 0 drivers slowed, 0 left for lack of setup slack
   eco: round 1: cells added 7, removed 0, resized 505, moved 1
   eco: round 1: router violations 0
   eco: after round 1: slew 0 cap 0 setup 0 (worst 3.5 ps) hold under margin 0 (worst 5.5 ps)

Top
---

.. code-block:: text

   global_route: setup clk_par func_slow wns -182.7 tns -1611.1 failing 27
   global_route: hold scan_clk shift_fast wns -60.0 tns -5567.4 failing 363
   [INFO RSZ-0038] Inserted 1827 buffers in 1342 nets.
   [INFO RSZ-0032] Inserted 4475 hold buffers.
   [INFO GRT-9010] 2499 gcell edges exceed the adjusted capacity by 2519 tracks; all have free tracks.
   global_route_repair: setup clk_dfi func_slow wns 7.2 tns 0.0 failing 0
   global_route_repair: hold scan_clk shift_fast wns 2.9 tns 0.0 failing 0
   [INFO DRT-0199]   Number of violations = 0.
   eco: before round 1: slew 9 cap 0 setup 0 (worst 12.6 ps) hold under margin 2 (worst -0.5 ps)
   eco: 2 hold misses, 0 padded at their pins, 2 drivers slowed, 0 left for lack of setup slack
   eco: round 1: cells added 6, removed 0, resized 7, moved 0
   eco: after round 2: slew 2 cap 0 setup 0 (worst 12.6 ps) hold under margin 0 (worst 0.0 ps)

.. list-table:: Cells by the repair that made them (fill and taps left out)
   :header-rows: 1

   * - class
     - partition R9
     - partition R10
     - top R9
     - top R10
   * - logic
     - 37,545
     - 37,525
     - 29,074
     - 31,173
   * - hold buffers
     - 4,896
     - 5,611
     - 8,359
     - 4,513
   * - long-wire repair
     - 3
     - 2
     - 22,397
     - 3,302
   * - setup repair
     - 2,955
     - 2,769
     - 7,003
     - 7,124
   * - port buffers
     - 2,500
     - 2,510
     - 10,249
     - 10,255
   * - clock tree
     - 407
     - 516
     - 428
     - 416
   * - total
     - 48,306
     - 48,933
     - 77,510
     - 56,783

The classes go by the names that the repairs give their cells, and the
logic class includes the cells that setup repair rebuilt (566 at the top,
242 in the partition). The top's long-wire class fell from 22,397 to 3,302
once the noise repair was off, and its hold buffers from 8,359 to 4,513.
The partition's hold buffers rose by 715 with the later ``clk_par`` pin
offsets, which its hold repair now sees as the top delivers them.

Sign-off
--------

The partition's whole run (``make signoff-subchannel``, 63 minutes at
``-j 4``) ends as follows, and its figures are in runs/signoff.csv:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1439 s
   PASS  slack        36 of 36 items passed, 1441 s
   PASS  ir           2 of 2 items passed, 1680 s
   PASS  drc          3 of 3 items passed, 2613 s
   PASS  mutants      2 of 2 items passed, 3058 s
   PASS  sdc          21 of 21 items passed, 3785 s
   SIGNOFF PASS subchannel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Partition sign-off figures
   :header-rows: 1

   * - figure
     - R9
     - R10
   * - setup slack, SS (worst item)
     - +35.3 ps
     - +31.2 ps (a lane, ftq1 to ftr1)
   * - hold slack, FF
     - +7.1 ps
     - +5.3 ps
   * - static IR drop, VDD and VSS
     - 0.29 % and 0.32 %
     - 0.28 % (1.97 mV) and 0.30 % (2.09 mV)
   * - power at the workload
     - 19.8 mW
     - 20.5 mW
   * - cell area
     - 8,294 um2
     - 8,296 um2

The top's whole run (``make signoff-sorachi_ecc``, ``-j 8``, 2 hours 34
minutes) is the first at the top to pass ir, drc, routing, clocks, sdc,
constrained and exceptions:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2117 s
           fail slew/func/SS: 3 pins over; worst load_slew33500/A 0.3492 ns (at most 0.32), _060555_/A2 0.3388 ns (at most 0.32) [open: ...]
   PASS  slack        42 of 42 items passed, 2118 s
   PASS  macros       15 of 15 items passed, 2328 s
   PASS  ir           2 of 2 items passed, 2548 s
   PASS  drc          3 of 3 items passed, 4132 s
   PASS  exceptions   3 of 3 items passed, 8374 s
   PASS  clocks       16 of 16 items passed, 8376 s
   PASS  constrained  19 of 19 items passed, 8379 s
   PASS  sdc          21 of 21 items passed, 8397 s
   PASS  routing      5 of 5 items passed, 9153 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail subchannel: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL sorachi_ecc (not signed off): 27 passed; failed: levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met by 12.2 ps (func, SS) and hold by 1.6 ps (shift, FF). Its static drop is 1.86 % on VDD (13.0 mV) and 1.79 % on VSS (12.6 mV)
against 2.4 % (R8: 9.6 % and 25 %). The slew misses are the same cells in
the strips beside the SRAM columns as before the ECO stage's slew repair,
which took the flow's count from 9 to 2 but left these two drivers.
The levels check failed because the top's run started (15:28) before the
partition's run had ended (16:08), so it found no passing run of the
partition's GDS; the two were started side by side to land within the
session, against the order that ``make signoff`` keeps. With the
partition's report in place, ``signoff run signoff/sorachi_ecc.toml --only
levels`` passes (1 of 1 items), so the block's next whole run, made after
the partition's, is expected to end ``SIGNOFF OPEN`` on the slew row alone.
The top's own power at the workload is 77.7 mW, which leaves the
partitions out (their views carry no power); with eight partitions at
20.5 mW the block takes about 242 mW.

Flat timing
-----------

``make flat-timing`` on the final databases:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (failing)
     - hold WNS (failing)
     - insertion, nominal (ps)
     - mean arrival, partitions and top (ps)
   * - func, SS
     - +26.1 clk_par
     - +16.3 clk_dfi
     - clk_dfi 579.5 to 628.4 (cap 600, **fails**), clk_par 540.0 to 582.9,
       clk_reg 572.4 to 583.9
     - clk_dfi 589.2 and 612.1, clk_par 560.9 and 566.1
   * - func, FF
     - +238.0 clk_par
     - +5.7 clk_dfi
     - clk_dfi 348.4 to 370.1, clk_par 325.8 to 366.1, clk_reg 328.0 to 341.4
     - clk_dfi 361.0 and 353.5, clk_par 363.3 and 350.9
   * - shift, SS
     - +296.9
     - +15.8
     - 537.6 to 614.9
     - 575.5 and 566.7
   * - shift, FF
     - +417.8
     - **-1.8 (43)**
     - 308.9 to 359.7
     - 350.6 and 337.6

Setup is met everywhere, and with it the reset bound that missed in R9.
Skew within each domain is 41.3 ps (clk_dfi), 47.3 ps (clk_par) and
11.6 ps (clk_reg) at SS, and the worst ratio-path pair of 10,222 differs by
48.3 ps (SS) and 24.9 ps (FF), against 100 ps.

Two misses remain, both from the partition's ``clk_par`` pin offsets:

- ``clk_dfi`` insertion reaches 628.4 ps at SS against the 600 ps cap. The
  partition's clock tree stage found its ``clk_par`` registers 42.1 ps
  after its ``clk_dfi`` registers with the offset of 131 ps (R9: 109 ps)
  and padded the ``clk_dfi`` root with two buffers to line them up, so
  every ``clk_dfi`` register of every partition is about 40 ps later than
  in R9, and the top's own registers follow them (mean 612.1 ps; the ECO
  stage found them 21.9 ps late with no pad left to take off).
- Hold in scan shift at FF misses by up to 1.8 ps on 43 endpoints inside
  the partitions. The report keeps the ten worst paths, and the five that
  miss run from ``clk_par`` to ``clk_dfi`` registers in partitions 3 to 5
  (the symbol port's response registers into the correction queue). The
  partition's shift
  constraints put the ``clk_par`` pin 115 ps after the ``clk_dfi`` pin at
  FF, as flat timing of R9 measured, but R10's top delivers it about 40 ps
  after: the top's scan delay chain and trunks changed with the new
  partition views. The partition therefore took credit for a later launch
  on these paths.

Both come from fitting the partition's pin offsets to the last run's
top, which moves when the partition does. The next step is a range in place
of a point: an early and a late source latency for the ``clk_par`` pin that
covers both levels' spread, so that hold repair inside the partition holds
for any offset in it, and a ``clk_par`` tree built short enough that the
``clk_dfi`` root needs no pad.

Own checks
----------

- Routed-database check: pass. SLVT 8.1 % in the partition, 3.2 % in the
  top, 7.4 % block-wide; utilization 60.2 % and 74.6 %; channels 5.89 to
  10.80 um; 448,223 cells in the block.
- Scan shift of the partition's 8 and the block's 72 chains, and the
  four-state reset runs of both levels: pass.
- The block bench on the routed netlists: 12 of 12 runs pass with the
  partition's netlist alone and 12 of 12 with the block's final database
  and its partitions, at 32.00 GB/s, a clean read latency of 5 cycles and
  16 cycles a corrected pair.

Hand-off views
--------------

``make views`` built every view of both levels. The first check of the
top's Liberty model failed at all three corners: 5 of 320 arcs at SS,
worst ``sched_req_addr[0]`` 20.6 ps early, and 4 of 308 at FF and
typical. The model was right and the check was not. It read the
clock-to-output tables at the constraints' 4 fF, while the model's tables
count the port's own wire, which it gives as the output pin's capacitance
and the timer adds to the load on the port (5.46 fF for
``sched_req_addr[0]``). Timed in a wrapper with 4 fF on each output, the
model matched the routed database within 0.2 ps. The error followed each
port's wire, not its clock (``scan_out[0]``, 0.84 fF, read 1.9 ps early).
Read at 4 fF plus the pin's capacitance (commit 8ea10c6):

.. code-block:: text

   view_check: subchannel slow: 94 arcs compared, 0 outside 3 ps or 2%
   view_check: subchannel fast: 84 arcs compared, 0 outside 3 ps or 2%
   view_check: subchannel typical: 84 arcs compared, 0 outside 3 ps or 2%
   view_check: sorachi_ecc slow: 320 arcs compared, 0 outside 3 ps or 2%
   view_check: sorachi_ecc fast: 308 arcs compared, 0 outside 3 ps or 2%
   view_check: sorachi_ecc typical: 308 arcs compared, 0 outside 3 ps or 2%

The LEF and SPEF checks pass at both levels, and both view netlists are
equivalent to the RTL (the top with its 8 partitions and 16 SRAMs as
boxes compared at their pins).

Trial for the next run: the partition's clk_par tree
----------------------------------------------------

A trial on a copy of R10's partition placement, not built into any
database of R10, looked at the clock tree stage behind the insertion miss.
The partition's clk_par domain is 138 registers in the symbol port, 100 to
150 um from the clk_par pin. Built in the same call as clk_dfi, the tree
builder stretches it to 183 ps from the pin to line it up with clk_dfi;
built alone with the same placement and skew bound, it takes 106 ps on
BUFx12f SLVT cells (156 ps on RVT cells). Rebuilding clk_par alone after the
combined build (``clock_tree_synthesis -clk_nets clk_par -buf_list
BUFx12f_ASAP7_75t_SL``) left the clk_dfi tree as it was and needed no pad
on its root:

.. list-table::
   :header-rows: 1

   * - partition, cts stage
     - R10
     - clk_par rebuilt alone
   * - pads
     - BUFx4_R and BUFx6f_SL on clk_dfi
     - BUFx4_R on clk_par
   * - clk_dfi insertion at SS
     - 279.1 to 346.7 ps
     - 237.4 to 299.6 ps
   * - clk_par insertion at SS, with the 131 ps offset
     - 298.3 to 324.0 ps
     - 255.9 to 277.4 ps
   * - mean gap clk_par to clk_dfi, SS and FF
     - -2.4 and 12.8 ps
     - -2.6 and 23.3 ps
   * - setup clk_par, func SS
     - -4.8 ps (443 endpoints, repaired later)
     - +0.2 ps
   * - hold buffers at the stage
     - 5,033
     - 4,951

Taking 47 ps off the partition's latest clk_dfi register would put the
block near 581 ps against the 600 ps cap, which flat timing has not
confirmed. The SLVT tree scales less between the corners than the RVT
clk_dfi tree, so the gap at FF grows. The same trial gave the shift
constraints' clk_par pin an early and a late source latency (35 and
120 ps) in place of a point per corner, for 335 more hold buffers, with
hold met in every scene of the partition; whether it clears the 43 flat
misses is untested.
