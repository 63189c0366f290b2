=============================
Sorachi-ECC integration notes
=============================

``sorachi_ecc`` is placed between the DDR5 PHY to its south and the memory
controller's data path and scheduler to its north. A processor carries three
of these blocks, and each is integrated on its own. The port timing and every
protocol rule are given in the Sorachi-ECC interface.

Outline and pins
================

The block is a hard macro of 1,134.92 x 156.06 um (the specification, section
RTL freeze). Its LEF gives the width as 1,134.918 um. Partitions 0 to 3 sit
in the west half and partitions 4 to 7, mirrored, in the east half, with the
SRAMs and the shared logic in the centre (the specification, section
Floorplan). The pins of partition n lie straight above and below that
partition. Every signal pin is on M5, on the north or south edge, and the
east and west edges carry none.

.. list-table::
   :header-rows: 1
   :widths: 22 58 10 10

   * - place
     - ports
     - pins
     - layer
   * - south, below partition n
     - ``dfi<n>_*`` (642), ``scan_in`` and ``scan_out`` bits [8n+7:8n] (16)
     - 658
     - M5
   * - south centre
     - ``clk_dfi``, ``scan_clk``, ``dfi_sync``, ``rst_dfi_n``, ``rst_par_n``,
       ``rst_reg_n``, ``scan_mode``, ``scan_en``, ``scan_in`` and
       ``scan_out`` bits [71:64]
     - 24
     - M5
   * - north, above partition n
     - ``host<n>_*``
     - 578
     - M5
   * - north centre
     - ``sched_*`` (301), ``reg_*`` (77)
     - 378
     - M5
   * - over the whole block
     - ``VDD`` and ``VSS``, the M9 straps of the supply mesh
     - straps
     - M9

The centre pins are spread over the 134.5 um of the centre between the outer
SRAM columns (the specification, section Block outline). The LEF gives every
pin's position.

Inside its outline the top routes signals on M2 to M7 and clocks on M4 to M7,
and the partitions use M1 to M6. The supply mesh is on M8 and M9, and no
signal uses those two layers (the specification, section Power grid). The
abstract obstructs every layer that the layout occupies over the whole
outline, which is M1 to M9 and the threshold-implant layers. You therefore
cannot route across the block on any metal layer. Reach the signal pins on
M5 from the north and south edges.

Supply, power and IR drop
=========================

The block's supply pins are the M9 straps of its mesh. The mesh is fed from
above by a bump array, and the block assumes the array below (the
specification, section Power grid). Place the chip's bumps exactly on these
sites, because the straps under each site are arranged for that site's rail.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - sites
     - 22 x 3 at a 50 um pitch, centred on the block, 33 per rail
   * - first site
     - (42.459, 28.030) um, VDD
   * - rails
     - VDD and VSS alternate along every row and every column
   * - pad
     - 16 um
   * - mesh
     - M8 and M9 straps 1.6 um wide, one of each rail every 6.25 um
   * - under a VDD site
     - VDD straps on M9 at 0 and ±6.25 um and on M8 at ±3.125 um from the
       site centre
   * - under a VSS site
     - VSS straps on M9 at ±3.125 um and on M8 at 0 and ±6.25 um
   * - feed points
     - the six crossings of the site's own rail under its pad, each with a
       14 x 14 via array from M8 to M9

The static IR-drop budget is 3 % per rail (21 mV of the 0.7 V typical
supply), counted from the bumps. The chip's own drop to the bumps is outside
that budget.

.. table:: IR-drop shares per rail (the specification, section Power grid)

   ===========  ==============  ======================================
   part         share           from and to
   ===========  ==============  ======================================
   top          2.4 %, 16.8 mV  bumps to partition pins and top cells
   partition    0.6 %, 4.2 mV   its M6 pins to its cells
   block        3 %, 21 mV      bumps to every cell
   ===========  ==============  ======================================

Run R8 missed both shares on the earlier grids (partition 0.62 %, top 9.6 %
on VDD and 25 % on VSS). The Sorachi-ECC README, section Release 1.1, gives the
figures of the current grids.

.. table:: Power at the workload

   ===============  =======  ================================================
   level            power    source
   ===============  =======  ================================================
   ``subchannel``   20.5 mW  run R13, partition sign-off
   ``sorachi_ecc``  242 mW   run R13, the block's sign-off power check at the
                             workload (the top's own 77.8 mW and eight
                             partitions at 20.5 mW)
   ===============  =======  ================================================

At 0.7 V the block's figure is 346 mA per rail, within the 349 mA that the
grid was sized for (the specification, section Power grid). It is an estimate, because the SRAMs count with 4 mW for a
64x256 macro and 1 mW for a 64x28 macro and because the activity comes from
a simulation without cell delays, which leaves glitches out.

Clocks and the sync pulse
=========================

``clk_dfi`` is the block's only functional clock port. Bring it from the PHY
to the south-centre pin. ``clock_gen`` divides it by 2 for ``clk_par`` and by
4 for ``clk_reg``, and the block's trees are balanced from the ``clk_dfi``
pin to every register of both levels. In scan shift ``scan_clk`` drives all
three trees instead. A clock buffer sits at the ``clk_dfi`` pin, ahead of
the clock multiplexer in ``clock_gen``.

.. table:: Insertion delay to the registers (ps, nominal, flat timing of run R12)

   ==================  ===========  ===========  ===========  ============
   mode, corner        ``clk_dfi``  ``clk_par``  ``clk_reg``  ``scan_clk``
   ==================  ===========  ===========  ===========  ============
   func, SS            544 to 580   566 to 593   554 to 558
   func, FF            338 to 362   359 to 386   324 to 330
   shift, SS                                                  528 to 587
   shift, FF                                                  303 to 371
   cap at SS           600          715          715
   ==================  ===========  ===========  ===========  ============

The caps are those of the specification, section Clock tree plan, which
plans 550 ps at every register at SS. In run R12 every domain is within its
cap, and the worst pair between a ``clk_dfi`` and a ``clk_par`` register
differs by 47.0 ps at SS and 41.0 ps at FF against the 100 ps that the
specification allows.

No clock or phase port leaves the block. The scheduler port runs on
``clk_par`` and the register port on ``clk_reg``, and your scheduler and
register fabric take the phase of both clocks from ``dfi_sync``. The pulse
loads the block's dividers at a known ``clk_dfi`` edge, and your own
dividers must be loaded the same way at the same edge (the interface,
section Clocks and dfi_sync, gives the realignment cycle by cycle). The
rising edges of the 500 MHz and 250 MHz clocks then fall on the same
``clk_dfi`` edges on both sides.

The dividers have no reset, so send the first pulse before you release any
reset. Later pulses may come at any phase, also under traffic, because a
pulse only stretches a clock phase and the partitions find the ``clk_par``
edges themselves.

Port timing
===========

Every budget is the part of the cycle taken outside the block at SS, at the
block's pin. It is counted from the mean clock arrival of the block's own
registers, not from the edge at the clock pin. For an input, the data must
reach the pin at most one budget after the clock edge reaches the block's
registers on average. For an output, the block's data is at the pin one
budget before the next such edge. Your launching and capturing registers
should therefore see the same edge at the same time as the block's registers,
about 550 ps after it reaches the block's ``clk_dfi`` pin at SS by the plan
(544 to 580 ps in run R12). Any amount by which your clock arrives later at a
launching register, or earlier at a capturing one, comes out of your budget.
The minimum budget of 0 means that the block's outputs do not change before
that reference edge and that your inputs must not change before it either.
Your hold time, and any lateness of your capturing clock against the
reference, are yours to cover.

.. table:: Port budgets (the interface, section Ports, and the block's constraints)

   ==========================  ============  =====  ======  ===
   ports                       clock         mode   max     min
   ==========================  ============  =====  ======  ===
   ``dfi<n>_*``, ``dfi_sync``  ``clk_dfi``   func   400 ps  0
   ``host<n>_*``               ``clk_dfi``   func   450 ps  0
   ``sched_*``                 ``clk_par``   func   900 ps  0
   ``reg_*``                   ``clk_reg``   func   2.0 ns  0
   ``scan_in``, ``scan_out``   ``clk_dfi``   func   500 ps  0
   every port                  ``scan_clk``  shift  3.0 ns  0
   ==========================  ============  =====  ======  ===

In shift, the DFI and host outputs may change up to 110 ps at SS (70 ps at
FF) before the reference edge (the block's shift constraints). They leave
``clk_dfi`` registers, while the reference register sits on the ``clk_par``
tree, which ``scan_clk`` reaches later. The resets are asynchronous and not
timed at the ports.

The views assume that a BUFx4_ASAP7_75t_R drives every input and that every
output drives 4 fF (the block's constraints and its sign-off). The Liberty
views are written without that driver, so your timer applies your own
drivers to the model's input pins. The model's tables cover other input
transitions and loads, but the block's own sign-off checked only the assumed
driver and load.

Scan test
=========

The block has 72 chains. Partition n uses ``scan_in`` and ``scan_out`` bits
[8n+7:8n], and the top uses bits [71:64]. Chains do not mix clock domains.

.. table:: Chains as stitched (the specification, section Test)

   ===============  ============  ===========  ==============
   level            chains each   domain       length
   ===============  ============  ===========  ==============
   each partition   7             ``clk_dfi``  1,689 to 1,690
   each partition   1             ``clk_par``  134
   top              7             ``clk_par``  1,022 to 1,023
   top              1             ``clk_reg``  40
   ===============  ============  ===========  ==============

Shift at 10 ns (100 MHz). The longest chain then takes 16.9 us. For shift,
set ``scan_mode`` and ``scan_en`` to 1, hold ``clk_dfi`` low and run
``scan_clk``. In the functional mode hold ``scan_clk`` low. The clock
multiplexers are plain logic, so the idle clock must not toggle. The SRAMs
are not written in shift. The flops hold arbitrary values afterwards, so
apply all three resets before functional use. All 72 chains shift in run R12.

Views
=====

``make views`` builds the views of both levels from a checkout, with their
GDS, and runs the view checks. The partition's views are delivered too, for
flat timing or a rebuild of the top.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - view
     - content
     - checked against
   * - GDS
     - merged layout of both levels. The SRAMs have no layout in the kit and
       stay empty cells, so merge their layouts yourself.
     - sign-off DRC and LVS of each level, in the sign-off runs of run R12 (the
       README gives the state of each level).
   * - LEF
     - abstract with the pins, the M9 supply straps and the obstructions
       given under Outline and pins
     - the routed database: size, every port a pin with its direction and
       a shape, both supply pins, obstructions inside the outline. Pin
       positions are not compared. The partition's LEF is also checked by
       the top's sign-off (macros), as the one the top's layout was made
       with.
   * - Liberty
     - timing model of the functional mode per corner: slow (SS, 0.63 V,
       100 °C), fast (FF, 0.77 V, 0 °C) and typical (TT). Shift has no
       model.
     - the routed database at each corner: for the first and last port of
       each interface and direction, every arc within 3 ps or 2 %, read at
       zero input transition and 4 fF. The other ports' arcs are not
       compared. The top's sign-off (macros) checks the partition's Liberty
       for its pins and directions only.
   * - netlist
     - gate-level Verilog of each level. The top's netlist holds the
       partitions (``u_subchannel0`` to ``u_subchannel7``) and the SRAMs
       as instances, and the partition's netlist gives the partitions'
       content.
     - the RTL, by the equivalence checker, with the partitions and SRAMs
       as black boxes at the top
   * - SPEF
     - parasitics per level and corner. For flat timing read the
       partition's SPEF once for each instance, with its path.
     - the routed database: the same nets and each net's total capacitance
       within 1 %. Resistances are not compared.
   * - SDC
     - one file per mode, ``func`` (clocks, generated clocks and port
       budgets) and ``shift`` (``scan_clk`` on all trees)
     - the project's constraints: the worst slack of every path group in
       both modes within 0.1 ps, at SS only

Every arc of the model is related to ``clk_dfi``. The block's constraints
time all functional clocks together, with ``clk_par`` and ``clk_reg``
generated inside the block, and no path needs a multicycle (the
specification, section Clocks). The model carries no generated clock, so a
timer that reads only the model times the scheduler and register ports over
one ``clk_dfi`` cycle, where the block launches and captures them on
``clk_par`` and ``clk_reg`` edges 2 ns and 4 ns apart. That result is
pessimistic by 1 ns and 3 ns. Time those ports on the netlist and SPEF, with
``clk_par`` and ``clk_reg`` generated where the block's constraints generate
them (``u_clock_gen.u_par_buffer.u_buffer/Y`` and
``u_clock_gen.u_reg_buffer.u_buffer/Y``), or hold them to the interface's
budgets.

On the databases of run R12 every check above passes at both levels: the
LEF and the SPEF at all three corners, the Liberty model's sampled arcs at
all three corners (94, 84 and 84 arcs in the partition, 320, 308 and 308
in the block, none outside 3 ps or 2 %), the constraints' slack in both
modes, and the netlists' equivalence to the RTL. An output's tables count
the port's own wire, which the model gives as the pin's capacitance and
your timer adds to the load that you put on the port.

The SRAMs have a typical view only, so every figure that rests on them away
from the typical corner is an estimate. The constraints derate them by 10 %
instead of 5 % for that reason.

Controller obligations
======================

#. Hold four write credits per partition. Spend one on each data write
   (kind 1) and regain it with that write's acknowledgement. An ECC-page
   write (kind 3) spends none.
#. Present the four transfers of a write in four consecutive cycles with the
   same kind, tag and address. Issue the DRAM write so that the PHY expects
   its data two cycles after the fourth transfer.
#. Program CONTROL.read_lead to the lead your read path gives, and present
   each read descriptor exactly that many cycles before its pair's first DFI
   cycle. Change the lead only while no read is outstanding.
#. Take every in-slot response beat, and allocate a buffer for each read you
   issue. Use ``host<n>_rsp_ready`` only to pace out-of-slot beats.
#. Present no write to a pair until every earlier read of that pair has its
   final response (clean, retry, corrected or uncorrectable). The bench
   asserts this rule.
#. Read a pair again after a retry. Treat a deferred response as a promise
   of a corrected or uncorrectable response later.
#. Keep bank n's ECC pages in subchannel n XOR 1 and read and write them only
   with the ECC-page kinds (2 and 3) through that partition. You choose
   where the page pairs sit. The entries of data pairs 4k to 4k+3 of
   subchannel n form page pair k, with the entry of pair address a in host
   beat a[1:0].
#. After a ``clk_dfi`` reset, set the credits back to four, issue again every
   read without a final response, and rewrite every write of either kind
   that was not acknowledged, because its DRAM data or its entry may be
   lost. Read such a pair only after its rewrite. Data that you ordered
   before the reset and that arrives after the hold is dropped and counted
   as a protocol error.
#. After a ``clk_par`` reset, read STATUS. If dirty_lost is set, the ECC
   pages in DRAM miss entries that were acknowledged but not yet written
   back. Rewrite the pairs written since the last completed flush, then
   clear the bit.
#. Before a planned ``clk_par`` reset or power-down, stop writes, wait for
   their acknowledgements, then write CONTROL.flush and wait until it
   reads 0. Every dirty entry has then been taken on ``sched_req``, and the
   scheduler must still write it to its page.

Scheduler obligations
=====================

#. Take fetch and writeback beats with ``sched_req_ready``. A fetch is one
   beat and a writeback two.
#. For a fetch from bank n of pair address a, read page pair a[31:2] of
   subchannel n XOR 1 with kind 2, and return host beat a[1:0] as two
   beats (bytes 0 to 15, then 16 to 31) in consecutive ``clk_par`` cycles
   with ``sched_rsp_bank`` = n. Set ``sched_rsp_error`` on both beats if the
   page read was uncorrectable.
#. Never stall a response and never interleave the beats of two responses.
   Fetches of different banks may be answered in any order.
#. For a writeback, merge the 32 bytes into host beat a[1:0] of the page pair
   (a kind 2 read, then a kind 3 write of the whole pair), and apply the
   writebacks of one page pair in the order their last beats transferred.
   If the page read is uncorrectable, the other three entries of that page
   pair are lost, because the page write stores their bytes as read under
   new checks and no later read flags them. Once the failed device is
   replaced, write their three data pairs again (kind 1), so that the block
   forms their entries anew.
#. Serve a fetch that was issued after a writeback of its page pair only
   after that writeback's page write, so that the fetch sees it.
#. Reset with ``rst_par_n``. Drop every fetch from before the reset and
   answer none of them afterwards, because the block cannot tell such an
   answer from one to a new fetch of the same bank.

These page reads and writes need no entry, no credit and no correction, so
they never wait on the bank that asked for them.

Reset sequencing
================

At power-on, follow these steps.

#. Start ``clk_dfi`` with ``scan_mode`` and ``scan_en`` at 0 and all three
   resets asserted.
#. Send one ``dfi_sync`` pulse, and keep the resets asserted for at least 16
   more ``clk_dfi`` cycles.
#. Release the resets in any order. The ``clk_par`` release starts the tag
   clear, which the power-on state needs.
#. Once ``rst_reg_n`` is released, write CONTROL if you need a lead other
   than 6.
#. Start traffic when ``host<n>_req_ready`` rises.

Each reset can also be used alone in operation. Its effect on the ports, and
what you must then do, are given in the interface, section Resets, and in
the obligations above. Every port recovers by itself, and a request in the
first cycle after a reset is served normally.
