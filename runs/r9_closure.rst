R9: closure of run R8's misses
==============================

Both levels were rebuilt from the closure changes (review findings CR-2 to
CR-5, the design review, section Found in closure): the partition's DFI
and host budgets carried from the block's, the clk_par latency in shift and
at FF, minimum budgets on the lanes, hold margins of 5 ps, M5 pairs every
5.4 um and the freeze outline; at the top, trees balanced on global routes
against the partitions' measured arrival, a clk_dfi port buffer, the new
M8/M9 mesh and bump feeds, no cells in the edge rows, the divider's delay
given back to the DFI and host outputs in shift, and a new ECO stage on
the routed database. The partition's database was built with its shift
constraints of commit f0de9af, which put the clk_par latency on the pin.
Sign-off's constraint check wants it on a clock, so commit 1255c8b gives
the pin a shift clock of its own with the same latency, and the
partition's second sign-off run below checks that form on the same
database. The top's ECO stage failed on its first runs and was mended
(below), and the top's final database comes from the ECO stage of commit
2eefffd, run with the Makefile's commands outside make, since make would
first rebuild the partition from its clock tree stage.

Partition
---------

.. code-block:: text

   eco: before round 1: slew 0 cap 0 setup 0 (worst 4.7 ps) hold 2 (worst -0.8 ps)
   eco: round 1: cells added 629, removed 0, resized 195, moved 0
   eco: round 1: router violations 0
   eco: after round 1: slew 0 cap 0 setup 0 (worst 10.4 ps) hold 0 (worst 3.4 ps)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R8
     - R9
   * - setup slack, func, SS
     - +9.9 ps
     - +35.3 ps
   * - hold slack, worst mode at FF
     - +13.0 ps
     - +7.1 ps
   * - static IR drop, VDD and VSS
     - 0.618 % and 0.593 % (limit 0.6 %)
     - 0.29 % (2.00 mV) and 0.32 % (2.22 mV)
   * - power at the workload
     - 20.2 mW
     - 19.8 mW
   * - cells routed, hold buffers
     - 53,245, 10,533
     - 48,306, 4,896
   * - cell area, utilization
     - 8,582 um2, 62.2 %
     - 8,294 um2, 60.2 %
   * - die area (goal 13,900 um2)
     - 13,882.7 um2
     - 13,882.7 um2

The first sign-off run of the R9 partition ended ``SIGNOFF FAIL`` with 25
checks passed: ir failed only because the pending row for the drop was
still listed, and sdc because of the latency on the pin. The second run,
with commit 1255c8b's constraints on the same database, took 61 minutes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2535 s
   PASS  drc          3 of 3 items passed, 2910 s
   PASS  constrained  19 of 19 items passed, 3610 s
   PASS  sdc          21 of 21 items passed, 3620 s
   SIGNOFF PASS subchannel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

The route stage left 32 V6 cut-spacing violations on its first run, where
pdngen had put narrow M6-M7 via arrays inside full ones at the tag SRAMs'
edges. The power grid stage now drops them (16 arrays), and the second
route ended with no router violation.

.. code-block:: text

   route: setup clk_dfi func_slow wns 9.2 tns 0.0 failing 0
   route: hold clk_dfi func_fast wns -3.3 tns -171.6 failing 149
   route: hold clk_reg func_fast wns -2.0 tns -2.0 failing 1
   eco: before round 1: slew 31 cap 0 setup 0 (worst 9.1 ps) hold 136 (worst -3.2 ps)
   eco: round 1: cells added 8416, removed 0, resized 1357, moved 431
   eco: round 1: router violations 55

The ECO stage's hold repair inserted 7,968 buffers for 233 endpoints at
most 3.2 ps short, whether the incremental global route was opened before
or after it, and 5,198 for 28 with no margin; each time its detailed route
then left 51 to 55 violations. Its repair of the slew misses raised them
from 31 to 39. The stage now trims the clock pads on the extracted wires
(next section), pads each hold miss with one buffer at its endpoint, and
leaves slew alone at the top. Run outside make on the same routed
database with commit 2eefffd:

.. code-block:: text

   eco: partition registers of clk_par -31.2 ps after clk_dfi's
   eco: 2 pads off the clk_dfi trunk, 31.6 ps
   eco: 1 pads off the clk_par core tree, 30.3 ps
   eco: 1 pads off the clk_reg core tree, 30.0 ps
   eco: round 0: router violations 0
   eco: before round 1: slew 31 cap 0 setup 0 (worst 9.1 ps) hold 28 (worst -1.8 ps)
   eco: 28 hold misses, 28 padded at their pins, 0 left for lack of setup slack
   eco: round 1: router violations 0
   eco: after round 1: slew 31 cap 0 setup 0 (worst 11.2 ps) hold 0 (worst 0.0 ps)

That database, 79,304 cells, is the top's final one of run R9.

.. list-table:: Cells by the repair that made them (fill and taps left out)
   :header-rows: 1

   * - class
     - partition R8
     - partition R9
     - top R8
     - top R9
   * - logic
     - 36,922
     - 37,545
     - 28,879
     - 29,074
   * - hold buffers
     - 10,533
     - 4,896
     - 46,554
     - 8,359
   * - long-wire repair
     - 5
     - 3
     - 20,670
     - 22,397
   * - setup repair
     - 2,788
     - 2,955
     - 9,493
     - 7,003
   * - port buffers
     - 2,514
     - 2,500
     - 10,253
     - 10,249
   * - clock tree
     - 483
     - 407
     - 362
     - 428
   * - total
     - 53,245
     - 48,306
     - 116,211
     - 77,510

In R8 the partition's 10,533 hold buffers were 7,392 on scan shift paths
under a 20 ps margin and 1,512 on inputs, and the top's 46,554 were 33,600
on the DFI and host ports (most for scan shift, counted from a clk_par
register one divider delay after the launching clk_dfi registers), 6,900
on scan shift and 10,800 from a routed round for three failing endpoints.
The long-wire buffers sit over the SRAM columns and the centre channel,
where M6 is the only horizontal layer, and their cause is unchanged.

Top sign-off
------------

The top's whole run on the route stage's database (``signoff run
signoff/sorachi_ecc.toml -j 10 --record``, commit a958d3d) was killed by
the kernel's out-of-memory handler nine minutes in, after lock, size,
structure, design, equiv, bench, coverage, placement and gatesim had
passed, while a CI rehearsal ran beside it. The whole run on the final
database (``-j 8 --record``, commit 2eefffd) started at 10:16 and had
passed, in its first 37 minutes:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 538 s
   PASS  rtl          6 of 6 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 1458 s
   PASS  lvs          7 of 7 items passed, 1945 s
   PASS  placement    4 of 4 items passed, 1980 s
   PASS  grid         7 of 7 items passed, 2134 s

with lock, size, design, structure, equiv, bench, coverage and gatesim
before them, and then:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 2832 s
   FAIL  electrical   6 of 13 items passed, 2834 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_addr[0]
           fail slew/func/SS: 22 pins over; worst _060173_/C2 0.4508 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 2836 s
           fail setup/func/SS: -0.013557 ns (at least 0), rst_par_n to u_subchannel0/rst_par_n; 1 of 24242 endpoints miss
   PASS  corners      11 of 11 items passed, 2836 s

Hold is met in every mode and corner, and the host request inputs, 155
setup misses in R8, are met. Ir, drc, clocks, routing, sdc, constrained,
exceptions, power, macros and levels had not reported when the run was
stopped at the landing.

Flat timing
-----------

The commands of ``make flat-timing``, first on the route stage's database
and then on the ECO stage's.

.. list-table:: Before the ECO stage (route stage's database)
   :header-rows: 1

   * - mode, corner
     - setup WNS (failing)
     - hold WNS (failing)
     - clk_dfi insertion, nominal (ps)
   * - func, SS
     - -12.1 on the rst_par_n bound (8)
     - -34.1 (2,924)
     - 574 to 610 (cap 600)
   * - func, FF
     - met
     - -14.1 (2,170)
     - 340 to 376
   * - shift, SS
     - -12.1 on the rst_par_n bound (4)
     - -36.5 (3,165)
     - 551 to 605 (scan_clk)
   * - shift, FF
     - met
     - -24.6 (4,028)
     - 328 to 364 (scan_clk)

These hold misses were clk_par to clk_dfi paths inside the partitions. The
partitions' clk_par registers arrived 29 ps before their clk_dfi registers
at SS (R8: 3 ps), because the clock tree stage balanced the trunks on
global routes, which put the clk_par pins 162 ps after the clk_dfi pins
where the extracted offset is 100 ps. Two pads went onto the clk_dfi trunk
and took its insertion over the cap.

.. list-table:: After the ECO stage (the top's final database)
   :header-rows: 1

   * - mode, corner
     - setup WNS (failing)
     - hold WNS (failing)
     - insertion, nominal (ps)
     - mean arrival, partitions and top (ps)
   * - func, SS
     - -12.1 on the rst_par_n bound (4)
     - -1.2 clk_dfi (4)
     - clk_dfi 543 to 579, clk_par 553 to 581, clk_reg 573 to 581
     - clk_dfi 560.8 and 548.5, clk_par 562.5 and 566.8
   * - func, FF
     - met
     - -4.1 clk_par (7)
     - clk_dfi 322 to 358, clk_par 334 to 371, clk_reg 334 to 342
     - clk_dfi 344.3 and 325.2, clk_par 366.6 and 350.9
   * - shift, SS
     - -12.1 on the rst_par_n bound (4)
     - -3.7 (22)
     - 527 to 573
     - 544.5 and 556.8
   * - shift, FF
     - met
     - -5.7 (353)
     - 310 to 354
     - 332.6 and 332.6

All insertion caps are met. Skew within each domain is 46.2 ps (clk_dfi),
30.2 ps (clk_par) and 8.8 ps (clk_reg) at SS, and the worst ratio-path pair
differs by 30.0 ps (SS) and 35.9 ps (FF), against 100 ps. The host request
inputs, 2,002 setup misses in R8, are met. The setup misses left are
rst_par_n's 600 ps bound to partition 0's synchronizers, which runs
through a chain of small repair buffers across the top. The hold misses
left are clk_dfi to clk_par paths inside the partitions (func at FF, and
scan shift, where the top's scan_clk delay into the clk_par tree and the
partitions' model of it differ by a few picoseconds at FF), 1.2 to 5.7 ps
short.

Own checks
----------

- Routed-database check on the final databases: pass. SLVT 7.8 % in the
  partition, 7.5 % in the top, 7.7 % block-wide; utilization 60.2 % and
  75.7 %; channels 5.89 to 10.80 um; 465,768 cells in the block.
- Scan shift of the partition's 8 and the block's 72 chains, and the
  four-state reset run: pass.
- The block bench on the routed netlists: 12 of 12 runs pass with the
  partition's netlist alone and 12 of 12 with the block's final database
  and its partitions, at 32.00 GB/s, a clean read latency of 5 cycles and
  16 cycles a corrected pair.

Not run or not met
------------------

- The top's whole sign-off run on the route stage's database was killed
  by the kernel's out-of-memory handler after 9 minutes, with nine checks
  passed, while a CI rehearsal ran beside it. The whole run on the final
  database started at 10:16 at commit 2eefffd; the README reports it.
- Slew on 31 pins over the SRAM columns, which the ECO stage leaves.
- ``make`` would rebuild the partition from its clock tree stage, since its
  shift constraints changed after the database was built, and the top from
  its synthesis after that, so the top's ECO stage and the checks above ran
  with the Makefile's commands outside make.
- The hand-off views, built and checked with the Makefile's commands on
  the final databases (the partition's views are those of its views stage
  of 07:47, the block's new). The LEF and SPEF checks pass at both levels
  and both view netlists are equivalent to the RTL. The Liberty arc check
  fails: the block's model at FF and typical leaves the clk_par-launched
  paths to ``host<n>_wack_valid`` out (16 of 308 arcs outside 3 ps or 2 %
  at FF, worst 27.9 ps optimistic; none of 320 at SS), and the partition's
  has 2 of 89 arcs outside at SS. The partition's written shift
  constraints still carry the latency on the pin, so its SDC comparison
  fails in mode shift until its views are written again.
