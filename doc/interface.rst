=====================
Sorachi-ECC interface
=====================

This is what you see at the ports and registers of ``sorachi_ecc``, and at
the check-symbol bundle of the ``subchannel`` partition for its integration
into the top. Each partition n serves its own DFI and host ports
(``dfi<n>_*``, ``host<n>_*``, n = 0 to 7). These ports are on ``clk_dfi``.
The scheduler port is on ``clk_par`` and the register port on ``clk_reg``,
both divided from ``clk_dfi`` inside the block.

"Cycle n" is the ``clk_dfi`` cycle between rising edges n and n+1, and a
signal "in cycle n" is sampled at edge n+1. A budget is the part of the cycle
taken outside the block, at SS.

Ports
=====

DFI
---

Clock ``clk_dfi``, budget 400 ps, south edge below partition n.

.. table::

   =======================  ===  ====  ==========================================
   port                     dir  bits  description
   =======================  ===  ====  ==========================================
   ``dfi<n>_wrdata``        out  320   one pair cycle, beat t at [40t+39:40t],
                                       device d of beat t at [40t+8d+7:40t+8d]
                                       (devices 0 to 3 data, 4 ECC)
   ``dfi<n>_wrdata_en``     out  1     1 in each cycle that carries write data
   ``dfi<n>_rddata``        in   320   read data, same layout
   ``dfi<n>_rddata_valid``  in   1     1 in each cycle that carries read data
   ``dfi_sync``             in   1     the PHY's sync pulse, one for the block
   =======================  ===  ====  ==========================================

Host
----

Clock ``clk_dfi``, budget 450 ps, north edge above partition n.

.. table::

   ======================  ===  ====  ===========================================
   port                    dir  bits  description
   ======================  ===  ====  ===========================================
   ``host<n>_req_valid``   in   1     a request transfer is offered
   ``host<n>_req_ready``   out  1     the partition takes a transfer
   ``host<n>_req_kind``    in   2     0 read, 1 write, 2 ECC-page read,
                                      3 ECC-page write
   ``host<n>_req_tag``     in   8     the controller's tag, returned with the
                                      response or acknowledgement
   ``host<n>_req_addr``    in   32    pair address
   ``host<n>_req_data``    in   256   write beat, device d of beat t at
                                      [32t+8d+7:32t+8d]
   ``host<n>_rsp_valid``   out  1     a response beat is present
   ``host<n>_rsp_ready``   in   1     the controller takes an out-of-slot beat
   ``host<n>_rsp_status``  out  3     status, below
   ``host<n>_rsp_tag``     out  8     tag of the read
   ``host<n>_rsp_data``    out  256   read beat, same layout as the request data
   ``host<n>_wack_valid``  out  1     one-cycle write acknowledgement
   ``host<n>_wack_tag``    out  8     tag of the acknowledged write
   ======================  ===  ====  ===========================================

Scheduler
---------

Clock ``clk_par``, budget 900 ps, north center.

.. table::

   ===================  ===  ====  =============================================
   port                 dir  bits  description
   ===================  ===  ====  =============================================
   ``sched_req_valid``  out  1     a request beat is offered
   ``sched_req_ready``  in   1     the scheduler takes the beat
   ``sched_req_write``  out  1     0 fetch, 1 writeback
   ``sched_req_bank``   out  3     the bank that issued the request
   ``sched_req_addr``   out  32    data pair address whose entry is fetched or
                                   written back
   ``sched_req_data``   out  128   writeback entry bytes 0 to 15, then 16 to 31,
                                   byte b of a beat at [8b+7:8b]
   ``sched_req_last``   out  1     last beat of a request
   ``sched_rsp_valid``  in   1     a fetch response beat
   ``sched_rsp_bank``   in   3     the fetching bank
   ``sched_rsp_error``  in   1     the ECC-page read behind the fetch was
                                   uncorrectable
   ``sched_rsp_data``   in   128   entry bytes 0 to 15, then 16 to 31
   ``sched_rsp_last``   in   1     second beat
   ===================  ===  ====  =============================================

Register
--------

Clock ``clk_reg``, budget 2.0 ns, north center.

.. table::

   =============  ===  ====  ==================================================
   port           dir  bits  description
   =============  ===  ====  ==================================================
   ``reg_req``    in   1     request, held until acknowledged
   ``reg_write``  in   1     1 write, 0 read
   ``reg_addr``   in   10    word address
   ``reg_wdata``  in   32    write data
   ``reg_ack``    out  1     one ``clk_reg`` cycle per request
   ``reg_rdata``  out  32    read data in the acknowledgement cycle, 0 for
                             writes
   =============  ===  ====  ==================================================

Clocks, resets and test
-----------------------

South center, except the scan chains of partition n, which lie below it. The
reset inputs are asynchronous and active low, and they are not timed. The
scan ports are timed on ``scan_clk`` by the shift constraints.

.. table::

   =============  ===  ====  =====================================================
   port           dir  bits  description
   =============  ===  ====  =====================================================
   ``clk_dfi``    in   1     1 GHz DFI clock from the PHY
   ``scan_clk``   in   1     100 MHz shift clock, used only in mode shift
   ``rst_dfi_n``  in   1     reset of the ``clk_dfi`` domain
   ``rst_par_n``  in   1     reset of the ``clk_par`` domain
   ``rst_reg_n``  in   1     reset of the ``clk_reg`` domain
   ``scan_mode``  in   1     1 in mode shift, static in each mode
   ``scan_en``    in   1     1 while shifting
   ``scan_in``    in   72    chains [8n+7:8n] of partition n, [71:64] of the top
   ``scan_out``   out  72    the same chains
   =============  ===  ====  =====================================================

Host requests
=============

A request transfer happens in every cycle in which ``host<n>_req_valid`` and
``host<n>_req_ready`` are both 1. ``host<n>_req_ready`` is 0 while the
partition's ``clk_dfi`` domain is in reset and for 16 cycles after the reset
ends, and 1 at every other time. There is no back-pressure in operation.

.. table:: Request kinds

   ====  ==============  =========  ======  ==========================================
   kind  name            transfers  credit  answer
   ====  ==============  =========  ======  ==========================================
   0     read            1          none    response on ``host<n>_rsp_*``
   1     write           4          one     ``host<n>_wack_*`` after the bank's write
   2     ECC-page read   1          none    response, never corrected
   3     ECC-page write  4          none    ``host<n>_wack_*`` in its last DFI cycle
   ====  ==============  =========  ======  ==========================================

The data of a read descriptor is ignored. The four transfers of a write
carry the same kind, tag and address, with host beats 0 to 3 on the data, in
four consecutive cycles. A cycle after the first transfer that does not carry
the next one breaks the write: a cycle without a transfer, a read descriptor,
or a write transfer of another kind, tag or address. The broken write is
dropped and counts one protocol error. A breaking write transfer opens a new
write, and a breaking read descriptor is taken as usual. The remaining
transfers of a broken write therefore open a write of their own, which
breaks again unless it reaches four transfers. Read descriptors are at least
four cycles apart in correct use, because their pairs are.

Write credits
-------------

You hold four write credits per partition. A data write (kind 1) spends one
and regains it with its acknowledgement. An ECC-page write spends none and
returns none. A data write that finds the partition's four write entries in
use is still written to DFI, but its entry is dropped and it is never
acknowledged.

Writes
------

If the fourth transfer of a write happens in cycle w, ``dfi<n>_wrdata_en`` is 1
in cycles w+2 to w+5 and ``dfi<n>_wrdata`` carries pair cycles 0 to 3 with
the ECC device filled in. Back-to-back writes give a continuous DFI write
stream. You issue the DRAM write command so that the PHY expects its data at
w+2.

A data write's ECC-page entry is queued toward the bank from cycle w+1, and
its acknowledgement follows the bank's write, in cycle w+10 or w+11 at the
earliest (by the ``clk_par`` phase). Credits therefore come back in time for
back-to-back data writes while their entries hit. The acknowledgement of an
ECC-page write is in cycle w+5.

``host<n>_wack_valid`` carries one acknowledgement per cycle. When two meet,
one waits in a small queue and their order is free.

Reads
=====

Descriptors and DFI read data
-----------------------------

CONTROL.read_lead (L, 1 to 12) sets the descriptor lead. A descriptor
transferred in cycle a binds to the pair whose first DFI cycle is exactly
cycle a+L. A pair is four consecutive cycles with ``dfi<n>_rddata_valid``,
and a run of valid cycles is cut into pairs from its first cycle.

A descriptor whose age reaches L without a pair starting in that cycle has
expired. A pair that starts with no descriptor of age exactly L is dropped.
A bound pair whose run of valid cycles ends before its fourth cycle is
answered like an expired descriptor. An unbound partial pair is dropped.
During the 16-cycle hold after a ``clk_dfi`` reset all DFI read data is
dropped. A run that starts in the hold is cut into pairs from its first cycle
after the hold.

Change read_lead only while no descriptor is in flight. No read may be
transferred in the 13 cycles before ``reg_ack`` of the CONTROL write rises,
and reads from the cycle in which it rises bind at the new lead. A CONTROL
write that leaves read_lead unchanged may be made with reads in flight. A
descriptor in flight across a change can stay unanswered or bind to a later
pair. A write of 0 to read_lead sets 1, and a write above 12 sets 12.

Responses
---------

With the last DFI cycle of a bound pair in cycle r, the partition decides at
r+2 and sends the in-slot response.

.. table:: Responses

   =====================================  ====  =====  ===========  =============  =================
   case                                   slot  beats  cycles       status         data
   =====================================  ====  =====  ===========  =============  =================
   clean read or ECC-page read            in    4      r+2 to r+5   clean          host beats 0 to 3
   flagged data read, queue has room      in    1      r+2          deferred       0
   flagged data read, queue full          in    1      r+2          retry          0
   flagged ECC-page read                  in    4      r+2 to r+5   uncorrectable  as read
   deferred pair, all codewords decoded   out   4      free cycles  corrected      corrected
   deferred pair, a codeword not decoded  out   4      free cycles  uncorrectable  see below
   deferred pair, entry read failed       out   4      free cycles  uncorrectable  as read
   expired descriptor or cut bound pair   out   4      free cycles  uncorrectable  0
   =====================================  ====  =====  ===========  =============  =================

A codeword is decoded when what was read lies within two symbols of a
codeword, and it is then corrected to that codeword. Three or more symbol
errors are detected only when what was read lies farther than that from every
codeword, and otherwise the pair is answered corrected with wrong data. The
data of an uncorrectable deferred pair has every decoded codeword corrected
and every other codeword as read. A deferred pair's entry read fails when the
fetch behind it is answered with ``sched_rsp_error``, and then the whole pair
is returned as read.

Up to four answers of expired descriptors and cut pairs wait in each
partition. They have four places of their own and take no correction slot.
One that finds four waiting is lost. It still counts as a protocol error,
but its tag is never answered and it does not count as uncorrectable.

.. table:: Status codes

   ====  =============  ===================================================
   code  status         meaning
   ====  =============  ===================================================
   0     clean          final, the pair passed its check
   1     deferred       not final, the corrected pair follows out of slot
   2     retry          final, read the pair again
   3     corrected      final, every codeword was decoded
   4     uncorrectable  final, data as read (0 for an expired descriptor)
   ====  =============  ===================================================

In-slot beats are sent whatever ``host<n>_rsp_ready`` is, and you must take
them. Allocate a buffer for every read you issue. Out-of-slot beats go out
only in cycles with no in-slot beat, each beat carrying status and tag, and
transfer when ``host<n>_rsp_ready`` is 1. A beat that is not taken is offered
again in the next free cycle. In-slot beats can fall between the beats of an
out-of-slot response. An in-slot beat falls in cycle r+2 of a bound pair, or in r+3
to r+5 after a first beat that was neither deferred nor retry, so you can
tell it by its cycle. Out-of-slot responses leave in the order their pairs entered the
correction queue. Expired descriptors are answered in their own order. No
other out-of-slot beat comes between the four beats of an out-of-slot
response, and the two streams alternate by response when both wait.

The clean-read latency, from the last DFI cycle to the last host beat, is
5 cycles. With the power-on lead of 6, a descriptor in cycle 0 binds to DFI
cycles 6 to 9 and its clean data leaves in cycles 11 to 14.

Protocol errors and counters
----------------------------

Each protocol error sets the partition's sticky protocol-error bit and adds
one to its protocol-error counter.

.. table::

   ========================================  ==========================================
   event                                     outcome
   ========================================  ==========================================
   broken write                              write dropped, no DFI write, no entry, no
                                             acknowledgement
   data write with four entries in use       DFI write done, entry dropped, never
                                             acknowledged
   expired descriptor                        answered out of slot as above, also
                                             counted as uncorrectable
   pair with no descriptor of age exactly L  pair dropped, counted once per pair
   run of valid cycles ending in mid-pair    a bound pair is answered like an expired
                                             descriptor and counted once, an unbound
                                             one was counted at its start
   ========================================  ==========================================

.. table:: Counters, 16 bits, saturating at 0xFFFF

   ==============  ====================================================================
   counter         event
   ==============  ====================================================================
   corrected       a pair answered corrected
   uncorrectable   every final uncorrectable response, flagged ECC-page reads,
                   expired descriptors and cut pairs included
   retry           a retry response
   protocol error  each event of the table above
   failed device   a corrected pair whose corrected symbols all lie in one device.
                   ``last_device`` then holds that device (0 to 3 data, 4 ECC,
                   7 ECC-page symbols only). It reads 0 after a ``clk_dfi``
                   reset until the first such pair.
   ==============  ====================================================================

An out-of-slot response counts when its last beat is taken. Counters and
sticky bits are cleared by a ``clk_dfi`` reset and held at zero while
``cfg_stat_clear`` is 1 (one ``clk_reg`` cycle, four ``clk_dfi`` cycles,
after a STAT_CLEAR write). An event is not counted when it would reach its
counter in those cycles, which is up to four cycles after its cycle at the
ports. ``last_device`` is cleared only by a ``clk_dfi`` reset, and STAT_CLEAR
keeps it.

Check-symbol bundle
===================

The bundle joins partition n to bank n inside the block. You need it when you
integrate the partition into the top. The partition's other ports are its
own DFI and host ports without the number, with the same timing.

.. list-table:: Partition ports beyond DFI and host
   :header-rows: 1
   :widths: 34 8 8 50

   * - port
     - dir
     - bits
     - description
   * - ``clk_dfi``, ``clk_par``
     - in
     - 1 each
     - clocks from the south-channel trunks
   * - ``rst_dfi_n``, ``rst_par_n``
     - in
     - 1 each
     - block reset inputs, synchronized in the partition
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 8, 8
     - test, outputs tied 0 in the RTL. The partition has no ``scan_mode``.
   * - ``cs_reset``, ``cs_req_valid``, ``cs_req_write``, ``cs_req_last``
     - out
     - 1 each
     - own bundle, requests toward bank n
   * - ``cs_req_addr``, ``cs_req_data``
     - out
     - 32, 128
     - request address and entry bytes
   * - ``cs_req_ready``, ``cs_rsp_valid``, ``cs_rsp_write``,
       ``cs_rsp_error``, ``cs_rsp_last``
     - in
     - 1 each
     - own bundle, from bank n
   * - ``cs_rsp_data``
     - in
     - 128
     - entry bytes
   * - ``ftq<k>_*`` (k = 1 to 3)
     - both
     - 297 each
     - lane k at the outer edge, the bundle's names with ``ftq<k>`` for
       ``cs``, inward signals in, outward signals out
   * - ``ftr<k>_*``
     - both
     - 297 each
     - lane k at the inner edge, inward signals copied out of ``ftq<k>``,
       outward signals copied into ``ftq<k>``
   * - ``cfg_read_lead``
     - in
     - 4
     - CONTROL.read_lead
   * - ``cfg_stat_clear``
     - in
     - 1
     - level, holds counters and sticky bit at 0
   * - ``stat_corrected``, ``stat_uncorrectable``, ``stat_retry``,
       ``stat_protocol_error``, ``stat_failed_device``
     - out
     - 16 each
     - counters
   * - ``stat_last_device``, ``stat_protocol_sticky``
     - out
     - 3, 1
     - last failed device, sticky protocol error

``DECODERS`` is a parameter of the partition whose default, 1, is the chosen
value. The top never overrides it.

Protocol
--------

Requests are launched by the partition on ``clk_dfi`` and captured by the
bank on ``clk_par``. The partition changes ``cs_req_*`` only at the
``clk_dfi`` edge that follows a ``clk_par`` rising edge, so every value is
stable for 1 ns before the next ``clk_par`` edge. It finds those edges
itself, by comparing a ``clk_par`` toggle register with its ``clk_dfi``
sample, and needs no phase input. A request beat transfers at a ``clk_par``
edge where ``cs_req_valid`` and ``cs_req_ready`` are 1. A request beat stays
on ``cs_req_*`` unchanged until it transfers, unless a reset drops it.
``cs_req_ready`` is a ``clk_par`` register in the bank, and the bank raises
it only if it can also take a beat launched while it was 1.

.. table::

   =====================  =====  =================================================
   message                beats  content
   =====================  =====  =================================================
   write entry            2      ``cs_req_write`` = 1, the same address on both
                                 beats, entry bytes 0 to 15 then 16 to 31,
                                 ``cs_req_last`` on beat 1
   entry read             1      ``cs_req_write`` = 0, ``cs_req_last`` = 1, data 0
   write acknowledgement  1      ``cs_rsp_write`` = 1, ``cs_rsp_last`` = 1
   entry response         2      ``cs_rsp_write`` = 0, beat 0 then beat 1 with
                                 ``cs_rsp_last``, ``cs_rsp_error`` on both beats
                                 when the entry could not be fetched
   =====================  =====  =================================================

Responses are launched by the bank on ``clk_par`` and captured by ``clk_par``
registers in the partition. There is no ready, and ``cs_rsp_valid`` is 1 for
exactly one ``clk_par`` cycle per beat. The two beats of an entry response
come in consecutive ``clk_par`` cycles. The bank answers requests strictly
in order, one at a time. The partition sends write entries and entry reads
in the order it created them and keeps each one until its whole response has
arrived.

``cs_reset`` follows the reset of the partition's ``clk_dfi`` domain and the
16-cycle hold after it, one ``clk_dfi`` cycle later. When the bank sees it,
the bank drops its queued beats and a half-received entry. The operation in
progress finishes but sends nothing, and no response leaves later than two
``clk_par`` cycles after ``cs_reset`` rises. ``cs_req_ready`` stays 0 until
that operation has ended and ``cs_reset`` is 0.

Top wiring of the lanes
-----------------------

In the west half (n = 0 to 2) partition n's ``cs_*`` drives partition n+1's
``ftq1_*``, its ``ftr1_*`` drives ``ftq2_*`` of n+1, and its ``ftr2_*``
drives ``ftq3_*`` of n+1. Partition 3's ``cs_*``, ``ftr1_*``, ``ftr2_*`` and
``ftr3_*`` connect to banks 3, 2, 1 and 0. The east half mirrors this.
Partition 4's ``cs_*`` and ``ftr1_*`` to ``ftr3_*`` connect to banks 4 to 7,
and partition n+1's ``cs_*`` drives partition n's ``ftq1_*`` and so on. The
unused lane inputs of partitions 0 and 7 are tied to 0, and the unused lane
outputs of partitions 0 to 2 and 5 to 7 are left open.

Scheduler port
==============

A request beat transfers at a ``clk_par`` edge where ``sched_req_valid`` and
``sched_req_ready`` are both 1.

.. table::

   =========  =====  ============================================================
   request    beats  content
   =========  =====  ============================================================
   fetch      1      ``sched_req_write`` = 0, the address of the data pair whose
                     entry is wanted, ``sched_req_last`` = 1, data 0
   writeback  2      ``sched_req_write`` = 1, the victim's data pair address on
                     both beats, entry bytes 0 to 15 then 16 to 31,
                     ``sched_req_last`` on beat 1
   =========  =====  ============================================================

You answer each fetch with exactly two beats in consecutive ``clk_par``
cycles, beat 1 with ``sched_rsp_last``, ``sched_rsp_bank`` set to the
fetching bank and ``sched_rsp_error`` on both beats if your ECC-page read was
uncorrectable. Each bank has at most one fetch outstanding. You may answer
fetches of different banks in any order, but the beats of two responses
never interleave and responses are never stalled.

A fetch is held back while the writeback buffer holds a writeback with the
same address bits [31:2], of any bank, until that writeback's last beat has
transferred. The buffer holds two writebacks of all banks and issues them in
the order they entered it. A waiting fetch goes before a writeback, and no
fetch comes between the two beats of a writeback. While the ``clk_par``
domain is in reset ``sched_req_valid`` is 0 and ``sched_rsp_*`` is ignored.
The block cannot tell a response to a fetch from before a ``clk_par`` reset
from a new one, so reset your side with ``rst_par_n`` and answer no fetch
from before the reset.

Register port
=============

The fabric raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until it sees ``reg_ack`` = 1. ``reg_ack`` is 1
for exactly one ``clk_reg`` cycle per request, with ``reg_rdata`` valid in
that cycle (0 for a write). The fabric then drops ``reg_req`` for at least
one cycle. The latency to ``reg_ack`` is not fixed. Every request is
acknowledged. Addresses outside the map read 0 and ignore writes.

.. table:: Register map (word addresses)

   ==============  ==========  ======  ============================================
   address         name        access  fields
   ==============  ==========  ======  ============================================
   0x000           ID          RO      0x50EC_0001
   0x001           CONTROL     RW      [3:0] read_lead, 6 after power-on. A write
                                       of 0 sets 1, a write above 12 sets 12. [8]
                                       flush, write 1 to start a flush of all
                                       banks, reads 1 until every bank has walked
                                       its 64 indexes and none of its writebacks
                                       waits in the buffer. A write of 1 during a
                                       flush has no further effect. A ``clk_par``
                                       reset ends a running flush, and flush then
                                       reads 0.
   0x002           STATUS      RW      [0] dirty_lost, sticky, write 1 to clear, 0
                                       after power-on.
                                       [15:8] sticky protocol error of partitions 7
                                       to 0 (bit 8+n for partition n), RO.
   0x003           STAT_CLEAR  WO      write 1 to bit 0 to clear every counter and
                                       sticky protocol bit (not last device),
                                       reads 0
   0x100 + 8n + c  COUNTER     RO      partition n, [15:0]. c = 0 corrected, 1
                                       uncorrectable, 2 retry, 3 protocol error, 4
                                       failed device, 5 last device ([2:0]), 6 and
                                       7 read 0.
   ==============  ==========  ======  ============================================

Other bits read 0. dirty_lost is set when a ``clk_par`` reset starts while a
dirty entry is held in a bank or waits in the writeback buffer, whatever the
``clk_reg`` domain does at that time. If the set and a write-1 clear meet in
one cycle, the bit stays set. Every register read returns its value from one
cycle between ``reg_req`` and ``reg_ack``.

Clocks and dfi_sync
===================

``clock_gen`` divides ``clk_dfi`` by 2 for ``clk_par`` and by 4 for
``clk_reg``. The divider counters and a 2-bit reference counter have no
reset. ``dfi_sync`` is registered on ``clk_dfi`` before it reaches them.
When it is 1 in cycle E-1 (sampled at edge E), the dividers realign at edge
E+1 as follows.

.. table::

   =================================  =================================================
   divider state in cycle E           next rising edge
   =================================  =================================================
   ``clk_par``, any                   E+2 (a low phase can only be stretched)
   ``clk_reg`` counter 0 or 1 (low)   E+2, the low phase stretched by at most one cycle
   ``clk_reg`` counter 2 or 3 (high)  E+6, after the high phase completes normally
   already in phase                   unchanged
   =================================  =================================================

``clk_reg`` is bit 1 of a counter that counts 0, 1, 2, 3, and an unknown
counter is taken as low. The shortest ``clk_par`` period stays 2 ns and the
shortest ``clk_reg`` period 4 ns. The first pulse must come before any reset
is released. A pulse after release may find the dividers out of phase under
traffic, because the partitions find the realigned ``clk_par`` edges
themselves.

The scheduler and register ports are timed against ``clk_par`` and
``clk_reg`` at the boundary, whose rising edges coincide with ``clk_dfi``
edges as fixed by ``dfi_sync``. Neither clock is a port of the block, so the
scheduler and the register fabric derive the same phase from ``clk_dfi`` and
``dfi_sync``.

In mode shift (``scan_mode`` = 1) ``scan_clk`` drives all three trees and the
SRAMs are never enabled.

Resets
======

Each reset input is synchronized where it is used. A domain enters reset two
or three of its clock edges after its input falls and leaves it four or five
edges after the input rises. Hold each input low for at least four cycles of
its domain's clock, with the clocks running. No port accepts a transfer while
the logic behind it is in reset.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - during the reset
     - afterwards
   * - ``rst_dfi_n``
     - In every partition ``host<n>_req_ready``, ``host<n>_rsp_valid``,
       ``host<n>_wack_valid`` and ``dfi<n>_wrdata_en`` are 0, DFI read data
       is dropped and ``cs_reset`` is 1. Descriptors, correction slots,
       waiting expired answers, the symbol queue, pending acknowledgements,
       counters, sticky bits and last device are cleared. Each bank drops
       a half-received entry and every response it owes. The cache
       contents stay.
     - The hold keeps ``host<n>_req_ready`` at 0 and drops DFI data for 16
       more cycles. Then every port works normally, and a request in the
       first cycle with ready is taken. Reads with no final response,
       unacknowledged writes of both kinds and their credits are lost.
   * - ``rst_par_n``
     - ``cs_req_ready`` and ``sched_req_valid`` are 0, ``sched_rsp_*`` is
       ignored, the writeback buffer and every fetch are dropped, and dirty
       entries are lost (dirty_lost is set). Host and DFI ports keep
       working. The partitions drop half-received responses. Your scheduler
       must reset with it.
     - Each bank writes zero to its 64 tag words with ``cs_req_ready`` at 0,
       also at power-on. The partitions then send again, in the original
       order, every write entry and entry read without a complete response.
       Acknowledgements and corrections resume, and the empty cache fetches
       again.
   * - ``rst_reg_n``
     - ``reg_ack`` is 0. read_lead and dirty_lost keep their values, and
       the partitions go on binding reads with that lead. Counters, the
       cache and a running flush are not touched, and CONTROL.flush reads 1
       until a running flush ends.
     - A request held across the reset is served after it ends, a write
       then applying.

Resets of several domains together act as each does alone, with one
exception. While all three domains are in reset at once, as at power-on,
read_lead returns to 6 and dirty_lost to 0, so the loss of dirty entries in
such a reset is not reported. Resets can also count as at once when one
input falls less than 8 cycles after another rises, or less than 14 when
``dfi_sync`` realigns the dividers in those cycles. Flush the cache before
such a reset, as before a planned ``clk_par`` reset.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - meeting
     - outcome
   * - a write of pair X, then a read of X
     - The read sees the DRAM data in the order you issued the commands. A
       correction of X uses the new entry, because its entry read queues
       behind the write entry in the partition and the bank serves in
       order, acknowledged or not.
   * - a read of pair X, then a write of X
     - You must not present the write until every earlier read of X has its
       final response. A deferred response is not final. If you do, the
       correction may use the new entry and is answered uncorrectable or,
       rarely, miscorrected.
   * - a correction of X, then a later write of X
     - Covered by the rule above. Once the final response has left, the
       write's entry follows the entry read in the queue and nothing
       interacts.
   * - two writes of one pair
     - Their entries reach the bank in order, and the second wins.
   * - a fetch and a writeback of one ECC-page pair
     - The fetch waits until the writeback's last beat has transferred on
       ``sched_req``. Two writebacks of one entry leave in order. Their
       effect in DRAM is then your order.
   * - a writeback and your own ECC-page write (kind 3) of one page pair
     - The block does not order them. The order is yours.
   * - a flush under traffic
     - Flush steps run one index at a time between a bank's requests, each
       a read-modify-write. A write that reaches an index after its step
       leaves it dirty when the flush ends. A write before the step is
       written back by it. CONTROL.flush reads 0 when every bank has
       stepped through its 64 indexes and its writebacks have left on
       ``sched_req``. Steps and requests alternate when both wait, and a
       steady stream of a bank's misses can keep its flush busy.
   * - a flush step and a fill of one index
     - Both are steps of the bank's in-order stream and never interleave.
   * - two acknowledgements in one cycle (an ECC-page write and a bank
       acknowledgement)
     - One is sent, the other waits. Their order is free.
   * - an in-slot and an out-of-slot beat in one cycle
     - The in-slot beat is sent and the out-of-slot beat waits for the next
       free cycle.
   * - a pair and two candidate descriptors
     - Only the descriptor of age exactly L binds. An older one has expired.
   * - a read_lead write and descriptors in flight
     - Not allowed. A descriptor in flight can stay unanswered or bind to a
       later pair.
   * - an expiry and a cut bound pair in one cycle
     - Both are kept, the expiry first, as long as fewer than four answers
       wait.
   * - a fetch and a buffered writeback of another bank with the same
       address bits [31:2]
     - The fetch waits for the writeback as if it were its own bank's.
   * - a flagged read and a full correction queue
     - The read is answered retry.
   * - a counter event and STAT_CLEAR
     - The clear wins and the event is not counted. ``last_device`` keeps
       its value.
   * - a register request and ``rst_reg_n``
     - The request is served after the reset ends.
   * - ``rst_dfi_n`` alone, in mid-traffic
     - As in the table of resets. A bank busy on a fetch for that partition
       finishes and fills it, and then drops the response.
   * - ``rst_par_n`` alone, in mid-traffic
     - As in the table of resets. An entry read or write entry caught in
       the bank is sent again. A write acknowledged before the reset whose
       entry was still dirty is lost and sets dirty_lost.
   * - ``rst_reg_n`` alone, in mid-traffic
     - As in the table of resets. Traffic in the partitions and the cache
       continues unchanged, reads included.
   * - ``rst_reg_n`` before, with or after ``rst_par_n``
     - dirty_lost is set if the ``clk_par`` reset loses a dirty entry, and
       keeps its value through the ``clk_reg`` reset.
