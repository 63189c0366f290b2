=========================
Sorachi-ECC design review
=========================

The plan was reviewed by working concrete cases through it, and each row
below is a fault that a case showed, with the change that the specification
now carries and the run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - With every pair of a cached set flagged and two decoders, each decoder
       sent its entry read only when it took a pair. The round trip plus 16
       codewords gave one corrected pair per 13 cycles instead of 8.
     - serious
     - The entry read leaves when the pair is flagged. A decoder takes only
       a pair whose entry has arrived and starts the next one in the
       following cycle.
     - ``+test=workload`` (``corrected_pair_cycles`` x ``decoders`` at most
       16)
   * - DR-2
     - Flow control acted after the DRAM command. A refused descriptor left
       DFI data with no return entry in an error storm, and a write refused
       for a full symbol queue was already on its way to DRAM.
     - serious
     - Writes use four credits returned by the acknowledgement, so
       ``host_req_ready`` is low only in reset. A flagged pair goes from the
       read path's delay line to the correction queue, or is answered
       retry.
     - ``+test=storm``, ``+test=fetch_stall`` (no pair lost, every tag
       answered, retries counted)
   * - DR-3
     - Clean pairs, corrected pairs and write acknowledgements shared one
       response channel. A corrected pair or an acknowledgement pushed later
       clean pairs to latency 9 and overflowed the return buffer.
     - serious
     - Clean, deferred and retry responses keep their slot. Corrected and
       uncorrectable pairs use free cycles and wait for ready.
       Acknowledgements have their own sideband.
     - latency assertion in every bench run
   * - DR-4
     - A later write of pair X queued its entry before the entry read of an
       earlier read of X that waited for a decoder. The correction got the
       new symbols and a correctable pair came back uncorrectable or
       miscorrected.
     - serious
     - An interface rule forbids a write to a pair until every earlier read
       of it has its final response.
     - bench assertion on the rule, message-level model (M1)
   * - DR-5
     - With ECC pages in their own subchannel, a failed device flagged the
       page pair that a correction miss was fetching, which then waited
       behind itself. A page writeback made a new dirty entry and a flush
       never ended.
     - serious
     - Bank n's pages live in subchannel n XOR 1 and use their own request
       kinds. A page write queues no entry, a page read is never corrected,
       and a flagged one returns an error that makes the correction
       uncorrectable.
     - ``+test=page_flag``, message-level model (M6)
   * - DR-6
     - After a ``clk_dfi`` reset alone, old descriptors bound to new data and
       the bank kept answering requests from before the reset, so every
       later read and correction used the previous one's data.
     - serious
     - ``cs_reset`` makes the bank drop what it owes. The partition holds
       ready low and drops DFI data for 16 cycles. The controller resets its
       credits and rewrites unacknowledged writes.
     - ``+test=rst_dfi`` (mid-traffic, request in the first cycle after)
   * - DR-7
     - After a ``clk_par`` reset alone, tags held junk (false hits, junk
       writebacks), acknowledgements went out of step, a late fetch answer
       filled the wrong line, scan shift could write the macros, and the
       first access after power-on read random tags.
     - serious
     - Each bank clears its tags after the reset and at power-on with ready
       low. Lost dirty entries set a sticky bit. Partitions resend in order.
       The scheduler resets with ``rst_par_n``. The wrappers hold ``ce_in``
       low in scan mode.
     - ``+test=rst_par``, four-state run, scan shift simulation,
       message-level model (M7)
   * - DR-8
     - A flush step read a dirty tag, a write stored new symbols, and the
       flush then wrote the tag clean, so the new symbols were never written
       back. A fill between the two steps took the flushed address.
     - serious
     - A flush step is one read-modify-write in the bank's in-order stream,
       and fills enter the same stream.
     - cycle-level model (P1), ``+test=flush``
   * - DR-9
     - The divider and its buffer delay ``clk_par`` by about 105 ps at SS,
       so trees balanced from their own roots miss the 100 ps ratio skew, and
       matching it on ``clk_dfi`` breaks the 600 ps cap.
     - serious
     - Every divided-clock branch is shorter than the ``clk_dfi`` branch
       beside it by the divider's delay.
     - flat ratio-skew and insertion script on the routed database
   * - DR-10
     - A write stream that misses evicts 8 GB/s per partition, while the
       scheduler port carries 8 GB/s for all eight banks.
     - serious
     - None to the port. The writebacks go to DRAM through another
       subchannel that could not absorb them either. The rate is stated
       with entries hitting, and miss streams are throttled by credits.
     - ``+test=workload`` (``subchannel_gbps`` at least 32,
       ``miss_subchannel_gbps`` reported)
   * - DR-11
     - A correction miss holds its bank for at least six ``clk_par`` cycles
       plus the scheduler's latency, so an uncached set cannot reach
       16 / ``DECODERS``.
     - serious
     - None. The blocking in-order bank keeps the ordering rules simple. The
       interval is stated for cached entries and the miss case is measured.
     - ``+test=workload`` (``miss_corrected_pair_cycles`` reported)
   * - DR-12
     - A skipped descriptor shifted every later read to the wrong tag, each
       returned as clean.
     - minor
     - Descriptors bind to DFI data by their age. Unbound data is dropped
       and an expired descriptor is answered uncorrectable, both counted.
       SR-1 narrows the window.
     - ``+test=misuse``
   * - DR-13
     - An out-of-phase ``dfi_sync`` gave ``clk_reg`` one 3 ns cycle, and the
       dividers stayed unknown until the first pulse.
     - minor
     - A pulse only stretches a phase. The first pulse comes before any
       reset is released.
     - ``+test=sync`` with an assertion on the shortest phases
   * - DR-14
     - Counters on ``clk_reg`` missed one-cycle ``clk_dfi`` events.
     - minor
     - Counters sit in the partitions on ``clk_dfi`` and saturate. The
       register block reads them.
     - ``+test=storm`` (counter values checked)
   * - DR-15
     - The top's estimate left out about five hold buffers on each of about
       2,400 SRAM inputs.
     - minor
     - The estimate is corrected. SRAM clocks hang early on the register
       tree. The center column is sized from the first top placement.
     - top placement run (instance count and utilization in ``runs/``)
   * - DR-16
     - Tag macros beside their data macros took 191.5 um of the 190 um
       center.
     - minor
     - Each tag macro sits above or below its data macro with the pin edges
       aligned.
     - floorplan check in CI
   * - SR-1
     - After a ``clk_dfi`` reset, a read held across the reset was accepted
       first and the next read's data arrived within its window, so every
       later pair was returned clean under the previous read's tag.
     - serious
     - One configured lead (CONTROL.read_lead). Data binds only to a
       descriptor of exactly that age, and one that reaches the age without
       a pair expires.
     - ``+test=rst_dfi``, ``+test=misuse``
   * - SR-2
     - With bank n held by a fetch, a write of X waited in the symbol queue
       while a flagged read of X sent its entry read on a separate path. The
       read could overtake the write and decode with stale page symbols.
     - serious
     - Write entries and entry reads share one in-order queue in the
       partition.
     - ``+test=fetch_stall`` (write then read of one pair with a failed
       device while a fetch stalls), message-level model (M8)
   * - SR-3
     - Asynchronously asserted resets reached flops at different edges. A
       bundle beat could leave half cleared while the bank, not in reset,
       captured it and overwrote another pair's symbols.
     - serious
     - Two more flops without reset follow each synchronizer, so assertion
       is synchronous and timed.
     - timing of every mode, ``+test=rst_dfi``, ``+test=rst_par``,
       ``+test=rst_reg``
   * - SR-4
     - ECC-page writes had no defined credit or acknowledgement. Every
       reading either hung the credits, gave a fifth credit, or left a write
       cut by reset unnoticed.
     - serious
     - A page write spends no credit and is acknowledged by tag in its last
       DFI cycle.
     - ``+test=page_flag``, ``+test=rst_dfi``
   * - SR-5
     - A ``clk_par`` reset lost an entry read held in the bank. Its pair
       stayed in the correction queue for ever, and three such pairs turned
       every later flagged read into retry.
     - serious
     - Entry reads stay queued until answered and are resent with the write
       entries, in order, after a ``clk_par`` reset.
     - ``+test=rst_par`` (entry read caught behind a fetch), message-level
       model (M4)
   * - SR-6
     - With two decoders a slot is held about 33 cycles or more, so
       ``DECODERS`` + 1 slots gave one pair per 11 cycles instead of 8.
     - serious
     - The depth is ceil(SLOT_CYCLES x ``DECODERS`` / 16), with
       SLOT_CYCLES measured (IR-3), and the partition's size is redone with
       it (IR-2).
     - ``+test=workload``, ``+test=storm``

Found while implementing
========================

Writing and running the RTL showed the faults below. They are reviewed in the
same way, and the specification and the interface carry each change. The
model cases M1 to M9 and P1 to P7 are listed in the specification, section
Model checking.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - IR-1
     - The plan sent ``par_phase``, a ``clk_dfi`` register in
       ``clock_gen``, to every partition, which registered it twice more.
       A ``dfi_sync`` pulse that stretches ``clk_par`` moves its edges at
       once, while the copies still carry the old pattern, so for a few
       cycles they marked the wrong cycles. In the out-of-phase sync run the
       symbol port took one bank acknowledgement twice.
     - serious
     - ``par_phase`` is removed from ``clock_gen`` and the partition. The
       symbol port finds ``clk_par`` edges itself by comparing a
       ``clk_par`` toggle register with its ``clk_dfi`` sample, a timed
       1 ns path.
     - ``+test=sync`` (pulses out of phase under traffic)
   * - IR-2
     - The plan's partition of about 32,000 instances (26,000 with three
       slots) left out the correction-queue slots that the measured
       occupancy needs and the inverters that ASAP7's flops bring, which
       have only an inverted output. Synthesis gave 38,110 cells with one
       decoder and 58,153 with two, so the planned outline of 110 x 140 um
       was wrong either way.
     - serious
     - ``DECODERS`` = 1. The size is corrected to about 38,000 instances
       and the outline is derived from the measured cell area
       (103.52 x 135.00 um at 52 %).
     - synthesis for each ``DECODERS`` setting, floorplan check
       (utilization)
   * - IR-3
     - A slot is held 43 to 46 cycles, not the 40 estimated, so five slots
       would give two decoders one pair per 9.2 cycles instead of 8.
     - minor
     - SLOT_CYCLES = 46 in the RTL, three slots for one decoder and six for
       two.
     - ``+test=workload`` (``corrected_pair_cycles``), the decoder's unit
       bench (15.97 cycles with one decoder)
   * - IR-4
     - The plan expired a descriptor older than the lead at once, which
       covered a lowered lead. The read path binds and expires a descriptor
       only at the lead's own stage, so one in flight when the lead is
       lowered is never answered, and one in flight when it is raised binds
       to a later pair.
     - serious
     - The lead may change only while no descriptor is in flight, an
       interface rule.
     - ``+test=review`` (each lead set while idle)
   * - IR-5
     - A bound pair whose run of valid cycles ended in mid-pair was dropped,
       and its descriptor was never answered.
     - serious
     - The pair is answered like an expired descriptor, four zero beats
       with status uncorrectable, and counts one protocol error.
     - ``+test=misuse`` (short run)
   * - IR-6
     - Expired descriptors are answered out of slot, paced by
       ``host_rsp_ready``, and a storm of misuse can expire one per cycle.
     - minor
     - None beyond a queue of four answers per partition. A fifth answer
       is lost but still counted as a protocol error. Correct use expires
       no descriptor.
     - ``+test=misuse`` for single expiries, and for two expired answers
       held by ``host_rsp_ready`` beside two queued pairs. The loss of a
       fifth answer is not exercised.
   * - IR-7
     - A data write's entry was queued at w+2, the bank issued its lookup
       only once beat 1 was in, and a bank acknowledgement always passed
       through a queue. A credit came back later than the 16 cycles in
       which four credits carry one write every four cycles, so a stream of
       data writes alone with hitting entries fell below the line-pair
       rate. Mixed traffic hid it because reads spend no credit.
     - serious
     - The encoder hands over the entry's first half in w+1 and the port
       stores the second half a cycle later. The bank looks a write entry
       up with beat 0 and writes it with beat 1. A bank acknowledgement
       goes straight to ``host_wack`` when nothing waits.
     - ``tb/unit/write_credit_tb.sv`` (loop at most 14 cycles, stream at
       least 32 GB/s), ``+test=workload`` (data writes alone on
       subchannels 0 and 7), cycle-level model (P2, P7)
   * - IR-8
     - With the top's clock trees built, ``dfi_sync`` missed setup at the
       divider registers by 128 ps at SS (run R6). Its budget counts from
       the mean arrival of the ``clk_dfi`` registers, about 580 ps, while
       the dividers are clocked from the tree's root at about 50 ps.
     - serious
     - ``clock_gen`` registers ``dfi_sync`` on an ordinary leaf first, so
       every realignment comes one ``clk_dfi`` cycle later (the interface,
       section Clocks and dfi_sync).
     - ``tb/unit/clock_gen_tb.sv``, ``+test=sync``, and the top's slack in
       the flow and at sign-off

The write-credit unit bench and the workload run measured IR-7 before and
after the change. On the earlier RTL the unit bench fails and the workload's
``subchannel_gbps`` falls below its target.

.. table:: Write credit loop, before and after the IR-7 change

   ===============================================  ==========  ==========
   figure                                           before      after
   ===============================================  ==========  ==========
   acknowledgement, ``clk_par`` edge at w           w+15        w+10
   acknowledgement, ``clk_par`` edge at w+1         w+14        w+11
   loop from the first beat to ``host_wack``        17 or 18    13 or 14
   stream of data writes alone, GB/s                28.49       32.00
   block bench, lowest partition's rate, GB/s       28.48       32.00
   ===============================================  ==========  ==========

Found in closure
================

The first whole sign-off runs (run R8) were read against the requirements
together with the constraints, the flow and the RTL. The findings CR-2 to
CR-5 came from that reading and CL-1 to CL-4 from a second reading of them.
CR-1, a pair of phase outputs for the divided clocks, was withdrawn by CL-3.
Each row gives the case as R8 showed it, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - CR-2
     - The top missed setup by 78.2 ps on 155 host request inputs of the
       partitions (func, SS), and flat timing by 94.3 ps on 2,002 endpoints
       behind them. The top's own ``clk_dfi`` registers came out 48 ps after
       the partitions' at SS, because the trees were balanced on placement
       estimates that made the M6 trunks 50 ps slower than routed. The
       derates on the trunk take a further tenth of the pin's insertion
       delay, which neither level's budget carried.
     - serious
     - The top balances its own registers on global routes, against the
       partitions' mean arrival that their views stage measures. The
       partition's DFI and host budgets are derived in the specification
       (section Timing budgets across the partition boundary): 462 ps and
       512 ps at SS, and -20 ps at FF.
     - top sign-off slack, flat timing in every mode and corner (runs R9,
       R10, R11; no setup miss in either in R10 or R11)
   * - CR-3
     - The top's static drop was 9.6 % on VDD and 25 % on VSS against
       2.4 %. Each bump fed one point on a 1.6 um M9 strap, 9.5 um (VDD) and
       34.5 um (VSS) from the nearest M8 crossing that the current could
       use, which set a floor of 25 mV and 92 mV under every cell. The VSS
       rails on the die edge got few via stacks between the edge pins, and
       cells there hung on up to 117 um of rail.
     - serious
     - The bump array and the M8/M9 mesh are designed together, every site
       over straps of its own rail, fed at their crossings. The bump script
       fails on a site without them. The edge rows hold no cells.
       The derivation is in the specification, section Power grid.
     - top sign-off ir, both rails (run R10: 1.86 % on VDD and 1.79 % on
       VSS; run R11: 1.51 % and 1.59 %; run R13: 1.51 % and 1.59 %, against
       2.4 %)
   * - CR-4
     - The partition's shift constraints clocked ``clk_dfi`` and ``clk_par``
       at the same instant, while the top delays ``scan_clk`` into the
       ``clk_par`` tree by the divider's delay. Hold repair in shift took
       credit from a ``clk_par`` tree that is later in fact. Flat timing
       missed hold in shift by 37.8 ps (SS, 46 endpoints) and 26.9 ps (FF,
       80).
     - serious
     - The shift constraints give the ``clk_par`` pin a clock of its own,
       later than the ``clk_dfi`` pin. A point a corner taken from the last
       top's flat timing (R9: 84 and 115 ps at SS and FF) missed by 1.8 ps
       at FF in R10, whose top delivered about 40 ps, so the pin now takes
       an early and a late source latency of 35 and 120 ps at every corner.
     - flat timing, shift at SS and FF (runs R9, R10, R11). R10 missed by
       1.8 ps on 43 endpoints at FF; R11 (commit 0e3ee2a) meets hold in
       shift at both corners (+7.3 ps at SS, +0.6 ps at FF).
   * - CR-5
     - The partition holds about 10,500 hold buffers and the top 46,600
       (not 11,700, which counts the tree stage only), with 20,700 long-wire
       buffers in the top. In the partition 7,400 of them sit on scan shift
       paths under a 20 ps hold margin. In the top 33,600 sit on the DFI and
       host ports, most for scan shift, where the budgets counted from a
       ``clk_par`` register one divider delay after the ``clk_dfi``
       registers that launch those outputs. A further 10,800 came from a
       hold round on the routed wires that found three endpoints failing.
     - moderate
     - The partition repairs hold to 5 ps, after the tree, on the global
       routes and in the new ECO stage on the extracted wires. Its lanes,
       which hold no register, no longer pay the clock offset at every
       partition. The top repairs hold from the global routes on, and only
       real misses in the ECO stage. In shift the top's DFI and host outputs
       get the divider's delay back. Most of the top's long-wire buffers
       came from the layout tool's repair against crosstalk noise on nets
       over and into the partitions, which no sign-off limit asks for: on
       R10's first global route it added 28,944 buffers, against 1,827
       without it. The top's route stage turns it off, and the class fell
       from 22,397 (R9) to 3,302.
     - counts by class before and after in runs R9, R10, R11 and R12.
       R11's top held 11,539 hold buffers (R10: 4,513), most on the
       scheduler's response inputs, whose ``clk_par`` registers in the
       fetcher sat about 100 ps after the domain's mean. R12's top, with
       the SRAM clock buffers kept off the tree's nets, holds 10,452; the
       README lists the count as open.
   * - CL-1
     - CR-4 first blamed the clock multiplexers. The flat shift arrivals
       span 523 to 611 ps at SS, which rules out a gap of 105 ps between the
       trees.
     - serious
     - As CR-4. The func offsets are those that flat timing of R9
       measured, 131 ps (SS) and 83 ps (FF); in shift the pin takes the
       range of 35 to 120 ps.
     - flat timing, shift at SS and FF (runs R9, R10, R11, as CR-4)
   * - CL-2
     - CR-2 derived the partition's host budget as 450 + 25 + 33 = 508 ps,
       which would still miss by about 55 ps. R8 lost 88 ps between the
       levels.
     - serious
     - The derivation now takes the top's registers balanced to the
       partitions', and the derate gap of a tenth of the trunk's delay
       (27 ps at SS). The partition closes at 512 ps.
     - top sign-off slack and flat timing, no setup miss on ``host*`` or
       ``dfi*`` (runs R9, R10)
   * - CL-3
     - CR-1's toggle outputs carry no phase to a 500 MHz receiver, may
       arrive up to 1,940 ps after launch, stop in a domain reset and take
       chain data in scan shift.
     - serious
     - CR-1 is withdrawn. The specification states how each boundary gets
       its divided clock or phase (section Clocks).
     - specification, section Clocks
   * - CL-4
     - CR-3's feed model over a pad footprint would put a VDD strap under
       every VSS bump and give VSS no feed. M7 alone drops about 5 mV
       between M8 straps 50 um apart.
     - serious
     - As CR-3. The feeds are the own-rail crossings under each pad, and
       the M8 straps of each rail stand 6.25 um apart, where M7 drops
       0.08 mV.
     - top sign-off ir, both rails (run R10)

Found after release 1.1
=======================

Reading the register block against the interface's reset rules showed the
faults below, each with an input that the interface and the integration
notes allow. They are the RTL changes after the freeze (the specification,
section RTL freeze), in commit aae53b0.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RB-1
     - A ``clk_reg`` reset with or after a ``clk_par`` reset cleared
       dirty_lost and masked the two-cycle loss event while it was
       asserted. The controller then rewrote nothing, and a read of the
       lost pair with one failed device came back uncorrectable.
     - serious
     - dirty_lost keeps its value through a ``clk_reg`` reset and is
       cleared only when all three domains are in reset, as at power-on.
     - ``+test=rst_par`` (``rst_reg_n`` from 8 cycles before to 40 after
       ``rst_par_n``), ``+test=rst_reg``, ``tb/unit/reg_block_tb.sv``
   * - RB-2
     - A ``dfi_sync`` realignment at the start of a ``clk_par`` reset
       stretched the ``clk_reg`` period to 6 or 7 ns, and the 4 ns loss
       pulse fell between two ``clk_reg`` edges: dirty_lost stayed 0 in
       four of 40 phase and delay cases.
     - serious
     - The loss turns a ``clk_par`` toggle, a level that ``clk_reg``
       compares with its own copy, so no pulse length decides whether it
       is seen.
     - ``+test=sync`` (each ``clk_reg`` phase, ``dfi_sync`` 1 to 6 cycles
       after the reset starts), ``tb/unit/reg_block_tb.sv``
   * - RB-3
     - A ``clk_reg`` reset under read traffic reloaded read_lead with 6,
       and the partitions at once bound every read to another read's
       pair, or expired it, until CONTROL was written again.
     - serious
     - read_lead keeps its value through a ``clk_reg`` reset and returns
       to 6 only when all three domains are in reset.
     - ``+test=rst_reg`` (reads across the reset at leads 9 to 12)
