R14: register block repair, both levels rebuilt and signed off at commit 5909f61
================================================================================

The register block lost the record of lost dirty entries, or returned reads
with other reads' data, across a ``clk_reg`` reset or a ``dfi_sync``
realignment (the design review, section Found after release 1.1, rows RB-1
to RB-3). Commit aae53b0 mends the RTL of the top; the partition's RTL is
unchanged. The layout was built again from synthesis: the change adds two
reset synchronizers and a few flops to the top, which an ECO on the routed
database of release 1.1 could have taken, but a new run also carries the
two flow changes below, found on the way. No ECO script or metal patch was
made for it.

First build: hold buffers and a slew miss
-----------------------------------------

The first top build with the repaired register block, on the flow of
release 1.1, ended at 74,697 cells with 17,870 hold buffers, about 8,700 of
them on the partitions' ``dfi_rddata`` and ``host_req_data`` pins. Its
early sign-off of slack and electrical rules passed setup (+2.4 ps) and
hold (+4.0 ps) but failed slew on one pin:

.. code-block:: text

   load_slew34767/A 377 ps > 320 ps (func and shift, SS)

Cause of the slew miss: the pin is on the ``scan_mode`` buffer tree.
Sign-off times the slew on both edges of every net, those that a mode holds
constant included, while the flow's repair read the net with the case
analysis of ``scan_mode`` held, at 247 ps. The ECO stage now lifts the case
analysis of the ports named in ``eco_free_ports`` (the top's ``scan_mode``
and ``scan_en``) while it counts slew misses, repairs the design and looks
for detoured nets, and restores it for timing (commit 831a090). The
partition names none, and its final DEF stays the same.

Cause of the hold buffers: the top's ``clk_dfi`` core tree hangs on the
trunk net that a pad ratio of 0.6 predicted best at FF once padded. The
pads came out at 0.40 to 0.50 of their SS delay at FF, and the top's
``clk_dfi`` registers ended 33 ps before the partitions' at FF. The
partitions' input budgets count from a register near the mean arrival, so
every input bit of the partitions took hold padding.

A second build with the ratio at 0.5 chose the same kind of net
(``clknet_1_0_0``) and left the top's ``clk_dfi`` registers at +5.0 ps
(SS) and -15.3 ps (FF): 70,871 cells, setup +0.2 ps in the flow, and still
about 7,000 hold buffers on the partitions' inputs. The tree stage now
ranks the trunk nets early enough at SS at a ratio of 0.5, pads the best
two in turn and keeps the one that leaves the least lateness at either
corner (commit 831a090; the specification, section Clock tree plan).

Third build
-----------

.. code-block:: text

   cts: clk_dfi core tree on clknet_1_0_0_net32912 leaves 15.3 ps once padded
   cts: clk_dfi core tree on clknet_2_0_0_net32912 leaves 1.1 ps once padded
   cts: clk_dfi core tree on the trunk net clknet_2_0_0_net32912
   cts: clk_dfi top registers late by -0.2 ps (slow) and -1.1 ps (fast)

The route stage put 9,589 hold buffers in, and one ECO round padded 67
endpoints to the 10 ps margin and met timing, with no slew or load miss
and the case analysis of the test ports lifted:

.. code-block:: text

   eco: before round 1: slew 0 cap 0 setup 0 (worst 8.7 ps) hold under margin 67 (worst 5.0 ps)
   eco: after round 1: slew 0 cap 0 setup 0 (worst 18.6 ps) hold under margin 0 (worst 10.0 ps)
   eco: cells 66498

Traced forward to the first register, SRAM or partition pin that they
feed (a scratch count on the final DEF, not kept), the 9,746 hold buffers
go to the banks' request registers (3,069, scan inputs included), their
``beat_data`` registers (2,283), the data SRAMs' ``wd_in`` (1,288), the
fetcher's ``rsp_data_q`` (1,124) and the top's output ports (334).
Partition pins take 739 of them (``host_req_*`` 372, ``scan_in`` 191,
``dfi_rddata`` 173), against about 8,700 on ``dfi_rddata`` and
``host_req_data`` alone in the first build.

By instance name, the top holds 30,178 logic cells, 10,258 port buffers,
12,047 cells of timing repair (``rebuffer`` and ``remap``), 3,906 buffers
for long wires and slew (``max_length``, ``load_slew``), the 9,746 hold
buffers and 363 clock tree cells: 66,498 in all, against 61,709 in release
1.1 with 10,510 hold buffers. The difference lies in the clock tree
stage's setup repair. Release 1.1's flow, run again to that stage on the
same machine, enters it at -14.7 ps, and its buffer-removal pass takes out
6,294 buffers (50,597 cells after the stage). This build enters at
+16.4 ps, the sizing pass leaves -0.9 ps, and the buffer-removal pass is
taken back because it would leave -13.2 ps, so those buffers stay
(55,627 cells after the stage). The count is an estimate in the
specification, and no target depends on it.

Builds and sign-off
-------------------

The third build's flow inputs are those of commit 831a090. It was made
from an empty build folder in the project's checkout; the partition's
final DEF is that of release 1.1 bit for bit (``ce9488815a3514fd``), and
the top's has the SHA-256 prefix ``f3ec60f52292a009``. A clean checkout
of commit 15b63d3 (the same inputs) in another folder rebuilt both DEFs
bit for bit with ``make signoff``. Its partition run passed (26 checks)
but had no lock to compare, since that checkout did not stand beside the
project's folder, so that run was stopped before the top's sign-off, and
both whole runs were made in the project's checkout, whose inputs are
those of commit 5909f61.

The partition's whole run took 29 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1612 s
   SIGNOFF PASS subchannel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures equal release 1.1's: setup +29.9 ps, hold +4.9 ps at FF, IR
drop 0.28 %, 20.53 mW at the workload.

The top's whole run started after the partition's had ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 939 s
   PASS  slack        42 of 42 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 2616 s
   PASS  ir           2 of 2 items passed, 4948 s
   PASS  routing      5 of 5 items passed, 5185 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sorachi_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 87 minutes. Its block bench covers 94.5 % of lines and 98.1 % of
branches, and the mutants are caught 29 of 30 and 19 of 20 (control),
with the same two survivors as in release 1.1 (the tag macro's enable
held open in scan mode, the bank's ``head_valid`` guard stuck at 1). The
partition's run keeps its one control survivor (the symbol port's
``store_next`` constant under reset). The top's DRC ran on 365 of its
1,824 windows and the partition's on 36 of its 154, clean.

.. list-table:: Figures against release 1.1
   :header-rows: 1

   * - figure
     - R13 (71c5132, 4842b7f)
     - R14 (5909f61)
   * - partition sign-off
     - PASS (27)
     - PASS (27)
   * - top sign-off
     - PASS (29)
     - PASS (29)
   * - top setup, func SS
     - +18.7 ps (``host1_req_tag[6]``)
     - +20.2 ps (``host2_req_tag[7]`` into partition 2)
   * - top hold, FF
     - +2.2 ps (shift), +5.0 ps (func)
     - +8.5 ps (func and shift, into a data SRAM's ``wd_in``)
   * - worst slew, top
     - 306.3 ps
     - 302.1 ps (``rebuffer3226/A``, SS)
   * - IR drop, top VDD and VSS
     - 1.51 and 1.59 %
     - 1.51 % (10.5 mV) and 1.60 % (11.2 mV)
   * - power at the workload
     - 242.0 mW (block)
     - 242.5 mW (block), 20.53 mW (partition)
   * - top cells routed (final check)
     - 61,685
     - 66,474
   * - flat setup, func SS; hold, FF
     - +16.8 ps; +2.4 ps (shift)
     - +2.3 ps; +5.9 ps (func and shift)
   * - worst ratio-path pair, SS and FF
     - 47.0 and 41.0 ps
     - 18.2 and 23.3 ps

Own checks
----------

The project's own scripts ran on the same databases and pass: flat timing
in every mode and corner (setup +2.3 ps at func SS on ``host2_req_tag[7]``
into partition 2's write encoder, hold +5.9 ps at FF, ``clk_dfi``
insertion 539.7 to 562.4 ps at SS, skew 32.8, 18.3 and 12.3 ps for
``clk_dfi``, ``clk_par`` and ``clk_reg`` at SS, worst ratio pair 18.2 ps
at SS and 23.3 ps at FF of 10,222), scan shift through all 72 chains, the
four-state reset runs of both levels, the twelve bench runs on the routed
netlists of both levels, the routed-database checks (top 66,474 cells,
SLVT 4.3 % top and 7.6 % block, channels 5.89 to 10.80 um) and the
checked hand-off views of both levels.

On the RTL, the bench's ``rst_dfi`` run passes with each of the
simulator's seeds 1 to 60, and its ``rst_par``, ``sync`` and ``rst_reg``
runs with seeds 1 to 20, each seed giving a different log (a scratch
loop, not kept). The bench's own ``+seed`` argument seeds only the
process that reads it, so these runs set the simulator's seed.

Found beside the run
--------------------

- The register block's write-1 clear of dirty_lost is gated by the
  ``clk_reg`` reset. No port shows that gate: a STATUS write held across
  the reset clears the bit when it is served after the reset either way,
  so no bench at the ports can catch a mutant that removes it.
- Flat timing reads 2.3 ps of setup on ``host2_req_tag[7]`` into
  partition 2's write encoder. The input's external delay counts from the
  clock arrival of the block's reference register (595.7 ps at SS), while
  the capturing register is clocked at 513.8 ps, and six hold buffers on
  the path, three of them at the partition's input, take 184 ps. The
  top's sign-off, which ends at the partition's pin with its budget, reads
  +20.2 ps. Both meet their limits.
- In the first build, the flow's ECO stage read no slew miss where
  sign-off found one, because the flow held the test-mode case analysis
  (above).

Not run
-------

- Crosstalk noise: sign-off has no noise check.
- DRC on the windows that sign-off did not draw.
