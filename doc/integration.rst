=============================
Sorachi-ECC integration notes
=============================

``sorachi_ecc`` is placed between the DDR5 PHY to its south and the memory
controller's data path and scheduler to its north, with the DFI ports on the
south edge, each partition's host ports above it and the scheduler and
register ports at north center. A processor carries three of these blocks,
each integrated on its own. The port timing and every protocol rule are in
the Sorachi-ECC interface. This page lists what you receive and what the
chip must do.

Views
=====

The Makefile builds every view from a checkout (the README names the
targets). The partition's views are delivered too, for a flat run or a
rebuild of the top.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - use
   * - GDS
     - merged layout with both levels, for the chip's stream-out and checks
   * - LEF
     - abstract for chip floorplanning. The block obstructs M1 to M9 inside
       its outline. Signal pins are on M5 at the north and south edges. The
       supply connects through the bump array, not through pins at an edge.
   * - Liberty
     - timing model per corner, SS (0.63 V, 100 °C) for setup and FF
       (0.77 V, 0 °C) for hold. Its arcs refer to ``clk_dfi`` and
       ``scan_clk``. Give the scheduler paths a multicycle of 2 and the
       register paths a multicycle of 4, counted from the ``clk_dfi`` edge on
       which ``clk_par`` and ``clk_reg`` rise, because those clocks are
       divided inside the block.
   * - netlist
     - gate-level Verilog of the top with the partitions as modules, for
       gate-level simulation, equivalence and flat timing
   * - SPEF
     - parasitics per level and corner. For flat timing read the partition's
       SPEF once for each instance (``u_subchannel0`` to ``u_subchannel7``)
       with its path.
   * - SDC
     - one file per mode, ``func`` (clocks, generated clocks and port
       budgets) and ``shift`` (``scan_clk`` and the scan ports)

Figures that rest on the SRAMs' typical-only model are marked as estimates
in the run records.

Clocks and the sync pulse
=========================

Bring ``clk_dfi`` from the PHY to the south-center pin. The block's clock
trees are balanced from that pin, so the chip only has to deliver it with
the DFI budgets in mind.

The PHY's ``dfi_sync`` aligns the dividers one ``clk_dfi`` cycle after the
block samples it (the interface, section Clocks and dfi_sync). Send the
first pulse before you release any reset, because the dividers have no
reset. Later pulses may come
at any phase, also under traffic, because a pulse only stretches a clock
phase and the partitions find the ``clk_par`` edges themselves. The scheduler
and the register fabric run clocks of 500 MHz and 250 MHz whose rising edges
fall on the same ``clk_dfi`` edges, aligned by the same pulse.

In scan shift, set ``scan_mode`` and ``scan_en`` to 1, hold ``clk_dfi`` low
and run ``scan_clk``; in the functional mode hold ``scan_clk`` low. The
clock multiplexers are plain logic, so the idle clock must not toggle. The
SRAMs are not written in shift. The flops hold arbitrary values
afterwards, so apply all three resets before functional use.

Power
=====

Place a bump array over the block at a 50 um pitch, alternating VDD and VSS.
The block's M8 and M9 mesh lands on those bumps, and its static IR budget of
3 % per rail is counted from the bumps. The chip's own drop to the bumps is
outside that budget.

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
#. Before a planned ``clk_par`` reset or power-down, stop writes, write
   CONTROL.flush and wait until it reads 0. Every dirty entry has then been
   taken on ``sched_req``, and the scheduler must still write it to its
   page.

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
   than the reset value.
#. Start traffic when ``host<n>_req_ready`` rises.

Each reset can also be used alone in operation. Its effect on the ports, and
what you must then do, are given in the interface, section Resets, and in
the obligations above. Every port recovers by itself, and a request in the
first cycle after a reset is served normally.
