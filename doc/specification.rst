=========================
Sorachi-ECC specification
=========================

Sorachi-ECC is the chipkill codec that sits between the DDR5 PHY and the
memory controller of a server processor. It serves eight DDR5-8000
subchannels of x8 RDIMM devices (four data devices and one ECC device each)
and survives the loss of any one device in a subchannel. The block,
``sorachi_ecc``, is eight copies of one hardened partition, ``subchannel``,
placed around a shared top. Partition n (instance ``u_subchannel<n>``)
serves subchannel n and owns bank n of a 16 KB parity cache in the top. The
kit is ASAP7 and the DFI clock runs at 1 GHz.

A partition moves one line pair of 128 data bytes every four DFI cycles in
either direction, which is 128 B / 4 ns = 32 GB/s. It encodes writes, checks
every read pair, returns a clean pair at a fixed latency and corrects a
flagged pair with the help of two more check symbols per codeword. Those
symbols live outside the line, in ECC pages that the controller stores in
the neighboring subchannel. The top caches the ECC-page entries, fetches a
missing one and writes dirty ones back, both through one scheduler port.

Everything that can be seen at the ports, including the cycle timing of each
protocol and the register map, is given in the Sorachi-ECC interface. Cycle
numbers below follow its convention (cycle n lies between clock edges n and
n+1).

Code and data layout
====================

Symbols and codewords
---------------------

Symbols are bytes of GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and α = 0x02. A DFI cycle carries eight
beats of 40 bits, one byte per device. A line is two DFI cycles and a line
pair is four (pair cycles 0 and 1 are line 0, pair cycles 2 and 3 are
line 1). Each pair holds 16 codewords. Codeword j = 8c + t takes its symbols
from beat t of cycle c of each line, as follows.

.. table:: Symbol positions of codeword j = 8c + t

   ========  =========================================================
   position  symbol
   ========  =========================================================
   0 to 3    line 0 (pair cycle c), data devices 0 to 3 of beat t
   4 to 7    line 1 (pair cycle 2 + c), data devices 0 to 3 of beat t
   8         line 0 (pair cycle c), ECC device of beat t
   9         line 1 (pair cycle 2 + c), ECC device of beat t
   10, 11    bytes 2j and 2j + 1 of the pair's ECC-page entry
   ========  =========================================================

Every codeword, with symbols c_0 to c_11, satisfies

.. math::

   S_k = \sum_{i=0}^{11} c_i\,\alpha^{k i} = 0, \qquad k = 0, 1, 2, 3 .

This is a Reed-Solomon code shortened to 12 symbols with four consecutive
roots, RS(12,8). It is maximum distance separable, so its distance is
12 - 8 + 1 = 5 and it corrects any two symbols of a codeword. The code is
systematic in positions 0 to 7. Split the 4 x 12 matrix of α^(ki) into V_d
(columns 0 to 7) and V_c (columns 8 to 11). The checks are then
c_c = V_c^-1 V_d c_d, a fixed linear map that ``sorachi_pkg`` computes with
constant functions, with no typed tables.

In-line syndromes
-----------------

The read path sees only the ten in-line symbols of a codeword. It computes
two syndromes weighted by p(x) = (x + α^10)(x + α^11):

.. math::

   T_k = \sum_{i=0}^{9} r_i\,\alpha^{k i}\,(\alpha^i + \alpha^{10})(\alpha^i + \alpha^{11}),
   \qquad k = 0, 1 .

Expand p(x) = x^2 + (α^10 + α^11) x + α^21. Summed over all twelve positions
of a codeword, the weighted sum becomes

.. math::

   \sum_{i=0}^{11} c_i\,\alpha^{k i}\,p(\alpha^i)
   = S_{k+2} + (\alpha^{10} + \alpha^{11})\,S_{k+1} + \alpha^{21}\,S_k ,

which uses only S_0 to S_3 for k = 0 and 1 and is therefore zero. Because
p(α^10) = p(α^11) = 0, positions 10 and 11 add nothing to that sum, so the
sum over the ten in-line positions, T_k, is zero for every codeword. The read
path can check a pair without its ECC-page entry.

The check matrix of T has the columns p(α^i) (1, α^i) for i = 0 to 9. α has
order 255, so p(α^i) is nonzero for every i below 10 and any two columns
differ in α^i. Any two columns are independent, which gives the in-line code
distance 3.

.. table:: Derived distances

   ======================  =======  ======  ========  ==========================================
   code                    symbols  checks  distance  use
   ======================  =======  ======  ========  ==========================================
   RS(12,8), S_0 to S_3    12       4       5         the decoder corrects up to two symbols
   in-line code, T_0, T_1  10       2       3         the read path flags one or two wrong symbols
   ======================  =======  ======  ========  ==========================================

A device touches two positions of each codeword (data device d holds d and
4 + d, the ECC device holds 8 and 9). A failed device is therefore flagged in
every codeword that it corrupts, and the decoder can correct it once the two
page symbols are added. Three or more wrong in-line symbols escape the flag
only when they form an in-line codeword, which a random pattern does with
probability 2^-16. An error in the page symbols alone leaves T at zero, so it is never
flagged on a read. The ECC page itself is checked when it is read.

.. table:: Device of each position, as reported by the failed-device counter

   ===========  ================  ============================
   positions    device            code in ``stat_last_device``
   ===========  ================  ============================
   d and 4 + d  data device d     d (0 to 3)
   8, 9         ECC device        4
   10, 11       ECC-page symbols  7
   ===========  ================  ============================

ECC-page entries
----------------

An entry is the 32 bytes of positions 10 and 11 of one pair's 16 codewords,
byte b at bits [8b+7:8b] of a 256-bit word. The cache indexes entries by the
pair address bits [5:0] and tags them with bits [31:6]. The entries of data
pairs 4k to 4k+3 of subchannel n form ECC-page pair k, which the controller
stores in subchannel n XOR 1 as an ordinary line pair. The entry of pair
address a sits in host beat a[1:0] of its page pair. The controller decides
where page pairs lie in its address space, and the block never computes a
page address.

Keeping the pages in the other subchannel of the pair means that one failed
device never corrupts both a pair and the entry that corrects it. Page pairs
are read and written with their own request kinds. Such a write queues no
entry, and such a read is never corrected, so a correction never waits on a
correction in another bank.

Partition ``subchannel``
========================

Units
-----

Everything in the partition runs on ``clk_dfi`` except the registers that
receive the check-symbol responses and the symbol port's edge register, which
run on ``clk_par``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - work
   * - ``sc_write_encoder``
     - takes the four host beats of a write, forms the four check symbols
       of its 16 codewords and drives the four DFI cycles. A data write
       hands its entry to the symbol port in two halves.
   * - ``sc_read_path``
     - binds DFI pairs to read descriptors, checks the 16 codewords of each
       pair with T_0 and T_1, returns a clean pair in four host beats from a
       five-stage delay line and hands a flagged data pair to the correction
       queue
   * - ``sc_correction_queue``
     - holds flagged pairs and their entries in slots, feeds them to the
       decoders and sends the out-of-slot responses in queue order
   * - ``sc_decoder`` (``DECODERS`` copies, one as built)
     - corrects one codeword per cycle at a latency of eight cycles, with
       one pipelined divider (``sc_gf_divider``)
   * - ``sc_symbol_port``
     - one in-order queue of write entries and entry reads toward bank n,
       the check-symbol bundle and its ``clk_par`` edge detection, the write
       acknowledgements
   * - ``sc_lanes``
     - carries the bundles of up to three outer partitions across this one
   * - ``sc_counters``
     - event counters and the sticky protocol-error bit

``subchannel`` itself synchronizes the resets, holds its ``clk_dfi`` logic
in reset for 16 cycles after ``rst_dfi_n`` is released and muxes the host
response, in-slot beats first. It has no ``par_phase`` input (section Clocks)
and no ``scan_mode`` port, because it holds no SRAM and no clock mux. Its
clock gates take ``scan_en`` as their test enable.

Write path
----------

Host beat p of a write is pair cycle p without the ECC device. Beats 0 and 1
carry positions 0 to 3 of codewords 0 to 7 and 8 to 15, beats 2 and 3 carry
positions 4 to 7 of the same codewords. Every transfer is registered, and a
write is committed only by its fourth beat, so the beats before it wait in a
three-stage delay line. The checks of codewords 0 to 7 are formed in one step
when beat 2 arrives, from beat 2 and beat 0 two stages down the line, and
those of codewords 8 to 15 one cycle later from beats 3 and 1.

.. table:: Write pipeline, with the fourth beat accepted in cycle w

   ==========  ===============================================================
   cycle       step
   ==========  ===============================================================
   w-3 to w    beats 0 to 3 accepted
   w           checks of codewords 0 to 7
   w+1         checks of codewords 8 to 15, write committed, pair cycle 0
               formed with the ECC device filled in, entry bytes 0 to 15 of
               a data write handed to the symbol port
   w+2         entry bytes 16 to 31 handed to the symbol port
   w+2 to w+5  pair cycles 0 to 3 on ``dfi_wrdata``
   w+5         acknowledgement of an ECC-page write
   ==========  ===============================================================

Line 1's ECC symbols wait two cycles for pair cycles 2 and 3. The next write's
beats arrive from w+1 while this one drains until w+5. A transfer that is not
the next beat of the open write (another kind, tag or address, a read, or no
transfer at all) breaks it. The broken write is dropped and counted, and a
write transfer that breaks it opens a new write. An ECC-page write runs the
same pipeline and queues no entry.

Read path
---------

Every DFI cycle is registered and passes a delay line of five 320-bit stages.
A run of cycles with ``dfi_rddata_valid`` is cut into pairs from its first
cycle. The read path forms T_0 and T_1 of eight codewords at once, from a
line 1 cycle at the first stage and the line 0 cycle with the same c two
stages further down, so no sum is carried from cycle to cycle.

.. table:: Read pipeline, with the last DFI cycle of the pair in cycle r

   ==========  ===============================================================
   cycle       step
   ==========  ===============================================================
   r-3 to r    pair cycles 0 to 3 received
   r           T of codewords 0 to 7, from pair cycles 0 and 2
   r+1         T of codewords 8 to 15, from pair cycles 1 and 3, pair flagged
               or clean
   r+2         host beat 0 of a clean pair or an ECC-page pair, or a flagged
               data pair handed to a free correction slot with its entry read
               queued (retry if none is free)
   r+3 to r+5  host beats 1 to 3 of a clean pair or an ECC-page pair
   ==========  ===============================================================

Host beats are taken from the fifth stage, so every in-slot beat leaves
exactly five cycles after its DFI cycle, and the clean-read latency is
5 cycles against the limit of 8. At r+2 stage 5 - p holds pair cycle p, and a
flagged data pair is handed to the correction queue from those fixed stages.
No pair is held anywhere else, so back-to-back pairs need no return buffer.

A read descriptor enters a shift line of 13 stages and moves one stage each
cycle, so no descriptor is ever refused. The partition registers
``cfg_read_lead`` and clamps it to 1 to 12. It sees a pair start one cycle
after the pair's first DFI cycle, so a descriptor accepted in cycle a sits at
stage L+1 when its pair (first DFI cycle a+L) starts, and binds there only. A
descriptor that reaches stage L+1 without a pair start expires there. A
descriptor past that stage when the lead changes is never answered, and one
short of it binds to a later pair, so the lead may change only while no
descriptor is in flight. A bound pair whose run ends before its fourth cycle
is answered as an expired descriptor. Up to four such answers wait in the
correction queue. The outcomes at the ports are given in the interface,
section Reads.

Correction queue and decoders
-----------------------------

A flagged data pair takes the slot at the queue's tail at r+2, and its entry
read is queued to the symbol port in the same cycle. Slots are taken and freed
in ring order. Entries return in queue order because the bank answers in
order, and a decoder takes the slot at the dispatch pointer once its entry
has arrived. It feeds the slot's 16 codewords in 16 cycles and can take the
next slot in the cycle after its last feed. A slot whose entry came back with
an error is skipped without decoding.

Each slot holds the pair's data symbols as a ring of 16 words of 64 bits, and
its ECC-device symbols and entry as 16 words of 16 bits each, 1,536 flops
behind three clock gates. While a decoder reads a slot, word 0 goes to the
decoder and the ring turns one word per cycle. Each corrected word re-enters
at word 15 as it returns and also turns the ring, so after the last write-back
every codeword is back at its own word, whatever the decoder latency. The
check symbols stay in place and are picked by a count of the turns. When all
16 codewords are back, the slot sends its four out-of-slot beats and is freed
when the last one is taken. Out-of-slot responses leave in the order their
pairs entered the queue. How they share the host port with expired-descriptor
answers is given in the interface, section Responses.

The decoder solves the Peterson equations for up to two errors without
dividing by their determinant. With

.. math::

   D = S_0 S_2 + S_1^2, \qquad N_1 = S_1 S_2 + S_0 S_3, \qquad N_2 = S_1 S_3 + S_2^2 ,

the error locators X_i are the roots of D X^2 + N_1 X + N_2, found by a Chien
search over the 12 positions. A single error has D = N_2 = 0, S_0 ≠ 0 and
exactly one position with S_0 X = S_1. The error values are

.. math::

   Y_i = (S_0 + Q\,S_1) + (Q\,S_0)\,X_i, \qquad Q = D / N_1 = 1 / (X_1 + X_2) ,

with Q = 0 for a single error, which gives Y = S_0. One GF(2^8) division
(numerator times denominator^254, a three-stage multiplier tree) runs beside
the Chien search, where the plan had two inversions.

.. table:: Decoder stages (``DECODER_LATENCY`` = 8)

   =====  ==============================================================
   stage  work
   =====  ==============================================================
   1      input register
   2      S_0 to S_3
   3      D, N_1, N_2
   4      Chien search for both forms, divider stage 1
   5      accept two roots with D ≠ 0, or one match with D = N_2 = 0
          and S_0 ≠ 0, else fail if any syndrome is nonzero, divider
          stage 2
   6      wait, divider stage 3
   7      error value terms S_0 + Q S_1 and Q S_0
   8      correction of positions 0 to 7, fail flag, error mask
   =====  ==============================================================

A codeword that decodes is corrected, and one that fails (three or more
symbol errors detected) keeps its symbols as read. A pair is answered
corrected when all 16 codewords decode. Otherwise it is uncorrectable, with
its decoded codewords corrected and its failed ones as read, as the
reference model's ``decode_pair`` does. A pair whose entry read was answered
with an error is uncorrectable with all its data as read.

Correction queue depth
~~~~~~~~~~~~~~~~~~~~~~

To sustain one corrected pair every 16 / ``DECODERS`` cycles, the queue needs
as many slots as pairs that are in flight over one slot's occupancy (Little's
law). The 3-bit slot number, which every entry read carries through the
symbol port and the bank and back, caps the depth at 8.

.. math::

   \mathrm{CQ\_DEPTH} = \min\left(8, \left\lceil \frac{\mathrm{SLOT\_CYCLES} \times \mathrm{DECODERS}}{16} \right\rceil\right)

SLOT_CYCLES counts from r+2 to the last out-of-slot beat with the entry
hitting in the bank. It measured 43 to 46 cycles. The entry read's round trip
through the bank takes 13 of them, and the rest is the 16 feed cycles, the
decoder's 8, the four beats and the hand-over between them. The plan estimated 40. The
RTL sets SLOT_CYCLES = 46. The table gives the depth and the synthesis
figures (SS, 1.0 ns) for each ``DECODERS`` setting.

.. table:: Partition size by ``DECODERS``

   ============  ========  ======  ======  =========
   ``DECODERS``  CQ_DEPTH  cells   flops   area, um²
   ============  ========  ======  ======  =========
   1             3         38,110  11,975  6,388
   2             6         58,153  17,641  9,474
   3             8         74,207  21,708  11,884
   4             8         80,420  22,587  12,791
   ============  ========  ======  ======  =========

Three and four decoders need 9 and 12 slots, so with 8 they cannot sustain
16 / ``DECODERS`` cycles a corrected pair (run R1). Only ``DECODERS`` = 1 and 2
meet the correction rate. A wider slot number would change the symbol port's
and the bank's entry-read fields and is not made, so settings 3 and 4 stay
listed as falling short of the rate.

``DECODERS`` is 1. One decoder meets the interval target (one corrected pair
per 15.97 cycles in the decoder's unit bench, against 16) and is the setting
nearest the plan's size. Two decoders gave 7.92 to 8.00 cycles. A flagged
pair that finds no free slot is answered with retry. Entry reads queue behind
earlier write entries, so a heavy write stream lengthens the occupancy and
produces retries, which the counters show.

Symbol port
-----------

The symbol port keeps one in-order queue of write entries and entry reads in
the order they were created. Its order ring has 4 + CQ_DEPTH places rounded
up to a power of two (eight as built), so its pointers wrap by themselves.
Each place holds a write flag and a 3-bit index. A write entry points into a
store of four 296-bit entries (entry, address and tag), one for each write
credit, and an entry read points to its correction slot, whose pair address
the port keeps. A read push therefore always finds room. The store takes an
entry's first half with the push and its second half in the next cycle,
before the bank can have taken beat 0. A write entry and an entry read
created in one cycle are queued write first. A data write that finds four
write entries in use is dropped from the queue (its DFI write still goes out).
A request leaves the queue only when its whole response has arrived.

The port finds ``clk_par`` edges itself. A ``clk_par`` register toggles at
every ``clk_par`` edge and a ``clk_dfi`` register samples it, and the two
differ in exactly the ``clk_dfi`` cycles that begin with a ``clk_par`` edge.
The port launches request beats at the end of such a cycle, so each value is
stable for 1 ns before the next ``clk_par`` edge, where the bank captures it.
It takes response beats from its ``clk_par`` registers in such a cycle, once
per ``clk_par`` cycle. The comparison is an ordinary timed path of 1 ns from
``clk_par`` to ``clk_dfi``. A write entry is two beats and an entry read one.
An entry reaches the correction queue as a one-cycle pulse once both beats
are in.

A bank acknowledgement goes to ``host_wack`` in the cycle the port takes it,
with the tag of the oldest stored write. An ECC-page acknowledgement from the
encoder goes first when both meet, and a bank acknowledgement then waits in a
queue of two, as does any later one until the queue is empty. The queue never
fills, because bank acknowledgements come at most every other cycle and page
acknowledgements at most every fourth.

The write credits close a loop through the bank. Its length depends on the
``clk_par`` phase, as the table shows in cycles for a write whose fourth beat
is in cycle w.

.. table:: Write credit loop with the entry hitting

   ==========================================  ========================  ==========================
   step                                        ``clk_par`` edge at w     ``clk_par`` edge at w+1
   ==========================================  ========================  ==========================
   first beat, credit spent                    w-3                       w-3
   beat 0 of the entry on the bundle           w+3                       w+4
   bank issues the lookup with beat 0          w+4, w+5                  w+5, w+6
   beat 1 on the bundle                        w+5                       w+6
   bank writes tag and entry, acknowledges     w+6, w+7                  w+7, w+8
   acknowledgement on ``cs_rsp_valid``         w+8, w+9                  w+9, w+10
   ``host_wack_valid``, credit back            w+10                      w+11
   ==========================================  ========================  ==========================

A credit is therefore back after 13 or 14 cycles, within the 16 cycles in
which four credits carry one write every four cycles. A stream of data writes
alone runs at the line-pair rate while its entries hit.

After a ``clk_par`` reset the port discards a half-received response and
sends again, in the original order, every queued request without a complete
response. After a ``clk_dfi`` reset the queue is empty and ``cs_reset`` tells
the bank to drop what it owes.

Lanes
-----

The top's metal above a partition is M7 only, which runs north to south, so
the bundle of a far partition cannot cross its neighbors in the top. It
crosses them in ``sc_lanes``, which are wires in the RTL with a buffer at
each edge inserted by the flow. At the inner edge slot 0 of each bit is the
partition's own bundle and slot k is lane k. At the outer edge lane k enters
at slot k-1. Bits are interleaved by lane, so every move inside the partition
is one slot and every top connection between neighbors runs straight across
its channel.

.. table:: Bundle routing in the west half (the east half mirrors it)

   ====  =========  ===================  ==================
   bank  partition  lane in partition 3  partitions crossed
   ====  =========  ===================  ==================
   3     3          own bundle           none
   2     2          1                    3
   1     1          2                    2, 3
   0     0          3                    1, 2, 3
   ====  =========  ===================  ==================

Partition 0 ties its unused lane inputs in the west channel, and the unused
lane outputs of partitions 0 to 2 stay open.

Counters
--------

The counters sit in the partition on ``clk_dfi`` because their events last
one cycle. They saturate, and the register block reads them over ``stat_*``.
Their events and addresses are listed in the interface's register map.

Top ``sorachi_ecc``
===================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - contents
   * - ``pc_bank`` (8 copies)
     - one ``fakeram7_64x256`` (entries) and one ``fakeram7_64x28`` (tags)
       behind the wrappers ``sram_64x256`` and ``sram_64x28``, the request
       queue, tag compare, the partition's request stream and the flush walk
   * - ``pc_fetcher``
     - one fetch at a time from the banks, round robin, and the fill
   * - ``pc_writeback``
     - the writeback buffer for dirty victims and flushes, two entries
       shared by all banks
   * - ``pc_sched_port``
     - fetches and writebacks onto the 128-bit scheduler port
   * - ``reg_block``
     - register port, CONTROL, STATUS, counter reads, ``cfg_*`` outputs,
       the dirty-loss catch
   * - ``clock_gen``
     - dividers and scan clock muxes
   * - ``reset_sync``
     - one synchronizer per domain and level

Parity-cache bank
-----------------

Each bank is direct mapped with 64 entries of 32 bytes, so the eight banks
hold 8 x 64 x 32 B = 16 KB. The tag word is {valid, dirty, tag[25:0]}, 28
bits. A write entry covers the whole 256-bit word, so a write miss never
fetches. Only an entry read that misses fetches. The bank serves its
partition's requests in order, one at a time. Flush steps and fills enter the
same stream, so nothing interleaves with a tag update.

Request beats enter a queue of two, loaded straight from ``cs_req_*`` by
``cs_req_ready`` because the far partitions' bundles leave little time at
this end. ``cs_req_ready`` is a register, so a beat can be in flight when it
falls, and the bank raises it only if the queue can also take that beat. The
bank does not keep ``cs_req_last``, because each kind has a fixed number of
beats. A request issues with its first beat, which carries the kind and the
address, so a write entry is looked up while its beat 1 is on the way. The
tag is compared and the request decided in the ``clk_par`` cycle after the
macro read. A write entry is decided only once beat 1 is at the head of the
queue, and tag and entry are written in that cycle. A hitting request
therefore takes two cycles when beat 1 follows beat 0 directly (2.05 cycles
measured per hitting write entry and 2.06 per entry read).

.. list-table:: Bank operations
   :header-rows: 1
   :widths: 28 72

   * - operation
     - steps
   * - write entry
     - read the tag with beat 0 and wait for beat 1. On a hit, an invalid
       entry or a clean miss, write entry and tag {1, 1, tag} with the
       acknowledgement when beat 1 arrives. On a dirty miss, hand the victim
       to the writeback buffer, waiting for room, and write entry and tag in
       the hand-off cycle with the acknowledgement.
   * - entry read, hit
     - read tag and entry together, send two response beats
   * - entry read, miss
     - hand a dirty victim to the writeback buffer and write its tag clean
       in the same cycle, so a failed fetch leaves nothing to write back
       twice. Fetch, fill with tag {1, 0, tag}, then look the entry up again
       and answer from the macro. A fetch answered with an error is not
       filled and is answered with ``cs_rsp_error`` on both beats, data 0.
   * - flush step
     - read the tag of one index. If dirty, hand the entry to the writeback
       buffer and write the tag clean in the hand-off cycle. Flush steps
       alternate with requests when both wait.
   * - tag clear
     - after a ``clk_par`` reset, write zero to all 64 tag words with
       ``cs_req_ready`` low

Each macro takes one access per ``clk_par`` cycle, and the macros run in
parallel. The next request's beats arrive during the two cycles of a hitting
one, so the bank keeps up with a partition that writes one pair every four
``clk_dfi`` cycles. The macro's clock-to-output time is 218 ps in the kit's
typical-only model (an estimate) against the 2 ns cycle. The wrappers hold
``ce_in`` low while ``scan_mode`` is high, so shift never writes a macro.

A flush walks the 64 indexes of every bank. A bank stays busy after its walk
until none of its writebacks waits in the buffer, so CONTROL.flush reads 0
only when every flushed entry has left on ``sched_req``.

When a bank sees ``cs_reset`` it empties its request queue. A write entry
that still waits for beat 1 is dropped, and the bank returns to idle without
writing. Any other operation in progress finishes but owes nothing, and
a fetch already issued still completes and fills. ``cs_req_ready`` stays low
until that operation has ended and ``cs_reset`` is low. Responses stop
within two ``clk_par`` cycles of ``cs_reset``, well inside the 16-cycle hold.

Fetcher, writeback and scheduler port
-------------------------------------

A bank has at most one fetch outstanding because it blocks on its miss. The
fetcher takes one bank's fetch at a time, round robin, and holds it while the
writeback buffer holds a writeback with the same address bits [31:2],
whatever its bank, until that writeback's last beat has transferred. Entries
of different banks never share a page pair, so comparing without the bank
only adds waits. The fill goes to the bank in the cycle after the last
response beat. The fetcher cannot tell a response to a fetch from before a
``clk_par`` reset from a new one, so the scheduler must reset with
``rst_par_n`` (interface, section Scheduler port).

The writeback buffer has two entries shared by all banks. It takes one victim
per cycle, round robin, and issues writebacks in the order they entered it.
Two writebacks of one entry can both be in the buffer (a write miss refills an
entry without fetching), and that order keeps the newer one last. The
scheduler port prefers a fetch to a writeback, holds a presented beat until
it transfers and sends the two beats of a writeback back to back.

A write stream that misses the cache evicts one 32-byte entry per pair,
8 GB/s per partition, while the 128-bit port carries 16 B x 500 MHz =
8 GB/s for all eight banks. That writeback traffic goes to DRAM through
another subchannel, which could not absorb it either, so the port stays at
128 bits and such a stream is throttled by the write credits. The line-pair
rate of 32 GB/s is stated for entries that hit.

Register block
--------------

``reg_block`` serves the request/acknowledge port on ``clk_reg`` and holds
CONTROL and STATUS. It registers the partitions' ``stat_*`` wires on
``clk_dfi`` where they arrive, so that the long wires from the partitions end
in a flop, and serves counter and STATUS reads from these copies. A copy lags
its partition by one ``clk_dfi`` cycle, which no register read can tell.
Every functional clock is synchronous, so the paths from the copies to the
``clk_reg`` registers are timed. It drives
``cfg_read_lead`` and ``cfg_stat_clear`` to every partition and starts
flushes in the banks. Three ``clk_par`` flops catch a ``clk_par`` reset
that starts while any bank holds a dirty entry or a writeback is pending.
They have no ``clk_par`` reset, because they must see that reset begin. Each
such loss toggles one of them, and ``clk_reg`` sets dirty_lost on the next
edge at which the toggle differs from its own copy. The loss reaches
``clk_reg`` as a level, so it is seen at any divider phase that a
``dfi_sync`` realignment leaves, with a ``clk_reg`` period of 4 to 7 ns.

What a ``clk_reg`` reset keeps is given in the interface, section Resets.
read_lead, the loss toggle, its copy and dirty_lost take their reset
values only at a ``clk_reg`` edge where the ``clk_reg`` reset and two more
synchronizers, of ``rst_dfi_n`` and ``rst_par_n`` on ``clk_reg``, are all
asserted. Those copies leave reset four or five ``clk_reg`` edges after
their inputs rise, later than the ``clk_dfi`` and ``clk_par`` domains
themselves, so an input that falls before the second ``clk_reg`` rising
edge after another rises counts as at once. The interface, section Resets,
gives that bound in ``clk_dfi`` cycles.

Ordering rules
==============

The block keeps three rules.

#. A write is acknowledged only once its entry is in the cache. The bank
   sends the acknowledgement with its data-macro write.
#. A correction uses the newest symbols of its pair. The partition's single
   queue keeps an entry read behind every earlier write entry, the bank
   serves in order, and the controller presents no write to a pair while an
   earlier read of it has no final response.
#. No fetch passes a writeback of its page pair. The fetch waits in the
   fetcher as described above.

Model checking
==============

The message protocol between a partition and its bank, and the bank
pipeline, were checked in two Murphi models before their RTL was written, and
the bank pipeline model follows the bank as built. ``make -C model murphi``
runs both, and ``make -C model murphi-faults`` seeds each fault below and
requires a counterexample from it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - model
     - scope
     - left out
   * - ``messages``
     - one partition and one bank, two pairs that share cache index 0 and
       differ in tag and page pair, two write credits, one read slot, a
       writeback buffer of two and the scheduler. Writes, correction reads,
       fetches with and without error, writebacks, flushes, the
       ``clk_dfi`` reset with ``cs_reset`` and its hold, and the
       ``clk_par`` reset with resend and dirty-loss flag.
     - the other banks, the flush walk beyond the one shared index, and the
       skew between the ``clk_par`` reset synchronizers, which the tag
       clear outlasts
   * - ``bank_pipeline``
     - the bank cycle by cycle with its request queue, request register,
       the lookup on beat 0 and the wait for beat 1, both macros and their
       read registers, victim hand-off, fetch, fill and lookup again, the
       flush walk and ``cs_reset``. One index, two pairs, two requests
       queued in the partition, which may hold back any beat, a writeback
       buffer of one, and a fetcher, writeback engine and scheduler that
       answer after any delay.
     - the ``clk_par`` reset and tag clear (covered by ``messages``), and
       the 16-cycle hold, cut to the three cycles that the bank needs

Both check ownership (one owner holds the newest symbols, and every clean copy
matches it), data (an entry read returns the symbols that belong to its data
read), order (a response that no request waits for is an error) and that
every request is eventually answered. The table gives the runs on four
threads.

.. table:: Model runs

   =================  ============  ==========  ==========
   model              states        seconds     errors
   =================  ============  ==========  ==========
   ``messages``       4.52 million  103 to 124  none
   ``bank_pipeline``  1.27 million  40 to 48    none
   =================  ============  ==========  ==========

The models settled the rules given above for the bank and the symbol port,
and the interface rules that the controller and the scheduler must keep. Each
seeded fault undoes one of them. Its counterexample is a test case of
``murphi-faults``, named by the model's fault number (M for ``messages``, P
for ``bank_pipeline``).

.. list-table:: Seeded faults
   :header-rows: 1
   :widths: 7 53 40

   * - case
     - fault
     - counterexample
   * - M1
     - the controller writes a pair while an earlier read of it is open
     - a correction reads other symbols than those of its data read
   * - M2
     - a fetch passes a buffered writeback of its page pair
     - the assertion on fetch order fails
   * - M3
     - the bank keeps what it owes across ``cs_reset``
     - a write beat 0 arrives while a write entry is half received
   * - M4
     - entry reads are not resent after a ``clk_par`` reset
     - a request is never answered
   * - M5
     - dirty_lost ignores entries in the writeback buffer
     - stored symbols are lost without the sticky flag
   * - M6
     - a fetch answered with an error fills the entry
     - ownership fails
   * - M7
     - the scheduler answers a fetch from before a ``clk_par`` reset
     - the bank gets a fetch response it does not expect
   * - M8
     - entry reads overtake earlier write entries
     - a correction reads other symbols than those of its data read
   * - M9
     - after a ``clk_dfi`` reset the controller reads a pair before
       rewriting its unacknowledged write
     - a correction reads other symbols than those of its data read
   * - P1
     - a flush step reads the tag and writes it clean in a later step
     - ownership fails
   * - P2
     - a write entry is written without waiting for beat 1
     - the entry halves of two writes are stored together
   * - P3
     - the next request issues before entry beat 1 is sent
     - two responses in one cycle
   * - P4
     - ``cs_req_ready`` ignores a beat in flight
     - a request beat is lost to a full queue
   * - P5
     - the bank keeps what it owes across ``cs_reset``
     - a response with no request waiting for it, or a beat from before the
       reset taken for a new request
   * - P6
     - the next request issues in the cycle of a write
     - two accesses to a macro in one cycle
   * - P7
     - a write entry waiting for beat 1 is kept across ``cs_reset``
     - a request is never answered

Clocks, modes and resets
========================

Clocks
------

.. table::

   ============  ===============================  ======  =======================================
   clock         source                           period  sinks
   ============  ===============================  ======  =======================================
   ``clk_dfi``   port, from the PHY at south      1 ns    partitions, dividers
                 center
   ``clk_par``   divide by 2 in ``clock_gen``,    2 ns    top logic, SRAMs, the partitions'
                 on the buffer after the divider          receive and edge registers
                 register
   ``clk_reg``   divide by 4 in ``clock_gen``     4 ns    register block
   ``scan_clk``  port, from the test controller   10 ns   every register in mode shift
   ============  ===============================  ======  =======================================

The dividers have no reset. A 2-bit reference counter and the divider
counters are realigned by ``dfi_sync`` and a pulse only ever stretches a
phase, never shortens it. The pulse is registered on an ordinary leaf of the
``clk_dfi`` tree first, because the divider registers are clocked from the
tree's root, about 500 ps ahead of the registers that the DFI budget counts
from, and the port could not meet them directly. The shortest ``clk_par`` and ``clk_reg`` periods
therefore stay at 2 ns and 4 ns. The realignment cycle by cycle is given in
the interface, section Clocks and dfi_sync. Until the first pulse the
dividers are unknown in four-state simulation, and an unknown counter is
treated as low.

No phase signal leaves ``clock_gen``. Each partition's symbol port finds the
``clk_par`` edges itself (section Symbol port). The plan sent a ``par_phase``
register to every partition, where it was registered twice more. After a
``dfi_sync`` pulse that stretches ``clk_par``, those copies marked the wrong
cycles for a few cycles, and the port took one acknowledgement twice (the
design review, IR-1).

Every port on a divided clock must have that clock, or its phase, at the
boundary. The partition's check-symbol ports and lanes run on ``clk_par``,
and the partition receives ``clk_par`` itself on its ``clk_par`` pin. The
block's scheduler port (``clk_par``) and register port (``clk_reg``) have no
clock output. The neighbours take the phase of both from ``dfi_sync``, which
loads both dividers at a known ``clk_dfi`` edge (the interface, section Clocks
and dfi_sync), in the way that the scheduler's own divider does. No port is
added for this.

All functional clocks are timed together. A bundle request launches on
``clk_dfi`` at an edge that is not a ``clk_par`` edge and is captured by the
bank at the next ``clk_par`` edge, the 1 ns relation that timing analysis
takes by default. No multicycle path is planned, and one added later gets a
written reason and a bench assertion.

Modes
-----

Mode ``func`` has ``scan_mode`` = 0 and ``scan_en`` = 0. In mode ``shift``
(``scan_mode`` = 1, ``scan_en`` = 1) muxes in ``clock_gen`` put ``scan_clk`` on
all three trees. ASAP7 has no mux cell, so ``clock_mux`` is plain logic that
the constraints hold by case analysis on ``scan_mode``.

Resets
------

Each domain has its own asynchronous, active-low input (``rst_dfi_n``,
``rst_par_n``, ``rst_reg_n``). Every level synchronizes each reset it uses in
``reset_sync``. Two flops with asynchronous reset assert at once and release
after two edges. Two more flops without reset follow, and the fourth flop's
output is the domain's active-high synchronous reset. Assertion is therefore
synchronous and timed, and no flop takes a reset at a different edge from its
neighbors. All other logic resets synchronously, since ASAP7 scan flops have
no reset pin. Synchronizer flops stay out of the scan chains.

.. table:: Reset synchronizers

   =========  ============================  ===============================================
   level      input and clock               use
   =========  ============================  ===============================================
   partition  ``rst_dfi_n`` on ``clk_dfi``  all ``clk_dfi`` logic, with a 16-cycle hold
   partition  ``rst_par_n`` on ``clk_par``  receive and edge registers
   partition  ``rst_par_n`` on ``clk_dfi``  rewinding the symbol queue
   top        ``rst_par_n`` on ``clk_par``  banks, fetcher, writeback, scheduler port
   top        ``rst_reg_n`` on ``clk_reg``  register block
   top        ``rst_dfi_n`` on ``clk_reg``  register block: all three domains in reset
   top        ``rst_par_n`` on ``clk_reg``  register block: all three domains in reset
   =========  ============================  ===============================================

The top's ``clk_dfi`` logic, the dividers and the register block's copies of
the status wires, has no reset, so the top uses ``rst_dfi_n`` only in the
register block, on ``clk_reg``.

Each reset works alone. A ``clk_dfi`` reset empties the partitions and their
queues and is carried to each bank on ``cs_reset``. A ``clk_par`` reset
clears the cache and makes the partitions resend what is unanswered. A
``clk_reg`` reset touches only the register block. What each does at the
ports is specified in the interface, section Resets.

Floorplan
=========

The block is a rectangle of about 7:1 between the PHY to the south and the
controller's data path and scheduler to the north. From west to east it
holds a 6 um edge channel, partitions 0 to 3 with 6 um channels between
them, a 6 um channel, the top's center, a 6 um channel and partitions 4 to 7
as mirrored (MY) copies. A 10 um top channel runs along the south edge for
the clock trunks, resets and scan control, and another along the north edge
for ``cfg_*`` and ``stat_*``. No channel is wider than 12 um.

The sizes below come from the first synthesis and placement. Figures that are
still estimates are marked as such.

Partition outline
-----------------

The partition is sized from its cell area at synthesis with one decoder,
6,388 um². Scan replaces each of its 11,975 flops (DFFHQNx1, 1.08 x 0.27 um)
with the scan flop of the same drive (SDFHx1, 1.35 x 0.27 um), which adds
11,975 x 0.0729 = 873 um² and gives 7,261 um². At 52 % utilization the core
needs 7,261 / 0.52 = 13,963 um², for example 103.4 x 135 um with the height
1.3 times the width. The floorplan counts the build's netlist the same way
(7,263 um²) and rounds up to 500 rows (135.00 um) of 1,917 sites
(103.52 um). The core fills the outline, so the pins sit on the core's edge
and the top's channels alone separate the partitions. The outline is
103.52 x 135.00 um.

.. table:: Partition cell area by stage (one decoder)

   ================================  ===========  ===========  ==============================
   stage                             area, um²    utilization  source
   ================================  ===========  ===========  ==============================
   synthesis                         6,391        45.7 %       synthesis report, 38,080 cells
   scan flops counted                7,263        52.0 %       floorplan log
   global placement, timing repair   7,496        53.6 %       global placement report
   port buffers, setup repair        7,676        54.9 %       placement report, 42,884 cells
   clock tree                        about 100                 estimate, about 1,000 buffers
   hold repair                       about 200                 estimate
   total                             about 7,980  about 57 %   estimate
   ================================  ===========  ===========  ==============================

The build's synthesis gives 6,391 um² (38,080 cells), a little off the 6,388
um² of the size table, because the RTL moved between the two runs. The clock
tree and hold repair are not yet built, so their area is estimated. The
floorplan check accepts 50 % to 60 %.

Inside the partition the read path runs from the DFI pins (south) to the host
pins (north) and the write encoder the other way. The decoders and the symbol
port sit against the inner edge (east in the master), where the bundles
leave.

.. table:: Partition pins per edge against tracks

   =====  ==================================================  =====  =====  ======================  ====
   edge   signals                                             pins   layer  tracks                  use
   =====  ==================================================  =====  =====  ======================  ====
   south  DFI (642), clocks and resets (4), scan (17)         663    M5     103.52 / 0.048 = 2,156  31 %
   north  host (578), ``cfg_*`` (5), ``stat_*`` (84)          667    M5     2,156                   31 %
   inner  own bundle and lanes out, 4 x 297                   1,188  M4     135 / 0.048 = 2,812     42 %
   outer  lanes in, 3 x 297                                   891    M4     2,812                   32 %
   =====  ==================================================  =====  =====  ======================  ====

The bundle pins sit on every second M4 track (a slot pitch of 0.096 um), so
the 1,188 pins of the inner edge span 114 um of its 135 um. The clock pins
sit in the inner third of the south edge to shorten the trunk to the far
partitions. Supply pins are the M6 straps.

Block outline
-------------

The block width is the sum of its parts:
6 + 4 x 103.52 + 3 x 6 + 6 + 261 + 6 + 3 x 6 + 4 x 103.52 + 6 = 1,137 um.
Its height is 10 + 135 + 10 = 155 um, an aspect of 7.3:1. With the
partitions' outline of the RTL freeze (103.248 x 134.46 um) the top's
floorplan gives 1,134.92 x 156.06 um on the site and row grid, and the
routed database's check finds no channel wider than 10.80 um (run R9).

.. table:: Block pins

   ========================  ===============================================  =====  ===========================
   place                     signals                                          pins   M5 tracks and use
   ========================  ===============================================  =====  ===========================
   north, above partition n  ``host<n>_*``                                    578    2,156, 27 %
   north center              ``sched_*`` (301), ``reg_*`` (77)                378    134.5 / 0.048 = 2,802, 13 %
   south, below partition n  ``dfi<n>_*`` (642), partition n's chains (16)    658    2,156, 31 %
   south center              clocks, ``dfi_sync``, resets, scan control,      24     few
                             top chains
   ========================  ===============================================  =====  ===========================

A partition's host and DFI pins lie straight below or above the block's, so
each connection is a short M5 wire across a channel. The north channel is the
busiest. Next to the center it carries the ``cfg_*`` and ``stat_*`` wires of
four partitions, 4 x 89 = 356, on the horizontal layers M2, M4 and M6 with
277 + 208 + 156 = 641 tracks in 10 um, 56 %.

Center
------

The center holds the eight data macros (33.25 x 46.8 um) in two groups of
2 x 2, west (banks 0 to 3) and east (banks 4 to 7). Each tag macro
(14.63 x 6.0 um) sits above or below its data macro with the pin edges
aligned. Placed beside their data macros, the tags would need
4 x (33.25 + 14.63) = 191.5 um of width before any logic. Stacked, the four
columns need 4 x 33.25 = 133 um.

In each group the outer column faces its pins outward toward the partitions
and holds the banks of the farthest partitions, whose bundles have the least
time. The inner column faces the center. The bank logic sits against the pin
edges. The width is built as follows:
2 x (30 um outer strip + 33.25 + 2 um gap + 33.25 + 20 um inner strip)
+ 24 um middle = 261 um. The outer strip takes the four bundles from the
lanes and the SRAM pins on the same M4 tracks. At 10 um it used 189 % of its
tracks, and at 30 um global routing has no overflow. The middle holds the
fetcher, the writeback buffer, the scheduler port and the register block,
under the north-center pins. ``clock_gen`` sits at south center next to the
``clk_dfi`` pin. A column of two banks is 2 x (46.8 + 6.0) + 3 x 2 = 111.6 um
high, which leaves 23.4 um of the 135 um partition height for logic above and
below. The SRAMs block M1 to M4, so the top crosses them on M5 to M7. The
macros take 8 x (1,556.1 + 87.8) = 13,150 um², and the top's cells
(6,490 um² after placement) fill about a quarter of the rest of the center.

Timing budgets across the partition boundary
--------------------------------------------

The partition is closed alone, so each of its port budgets must hold
whatever the top leaves of the block's budget (given in the interface). Both
levels count a budget from the mean arrival of their own registers, and the
top's trees bring its own ``clk_dfi`` registers to the partitions' mean
arrival at both corners (section Clock tree plan). The timing derates still
open a gap between the two references. At the top, a path into a partition
starts at the top's reference register timed late (x 1.05) and ends at the
partition's clock pin timed early (x 0.95), while the partition times its own
reference register late from that pin. The trunk to the pin, insertion P,
is therefore taken 0.1 x P apart. Outputs lose the same amount the other way
round. For hold at FF the gap works against the partition, so its minimum
budget is negative.

.. table:: Partition budgets for the DFI and host ports (ps, flat timing of run R8 for P)

   =================================================  ===============  ==========
   term                                               max, SS          min, FF
   =================================================  ===============  ==========
   block budget, host / DFI                           450 / 400        0
   top's port buffer and channel wire                 +25              +8
   derates on the trunk, 0.1 x P (P = 269 and 181)    +27              -18
   tolerance of the top's tree balance                +10              -10
   partition budget, host / DFI                       512 / 462        -20
   =================================================  ===============  ==========

P is the mean nominal arrival of ``clk_dfi`` at the partitions' clock pins
in flat timing. The same terms apply to inputs and outputs. The check-symbol bundles and
the register ports have the budgets below.

.. table:: Check-symbol bundle of partition 0, the longest path (1 ns, ``clk_dfi`` to ``clk_par``)

   =================================================================  ==========  ======
   segment                                                            budget      total
   =================================================================  ==========  ======
   clock pin to bundle pin in the launching partition                 200 ps      200 ps
   three lane crossings (``ftq`` to ``ftr``, buffered at both edges)  3 x 120 ps  560 ps
   partition 3's inner edge to the bank register, setup included      200 ps      760 ps
   setup uncertainty of ``clk_par``                                   60 ps       820 ps
   =================================================================  ==========  ======

That leaves 180 ps, the smallest margin of any planned path. The
partition's constraints give these shares to its own pins and to each lane
(the requests' window is 940 ps), and the responses take the same route
within 2 ns. A lane holds no register, so its outputs take a minimum
budget of 30 ps, which a bare feedthrough meets, and its hold is timed once
at the capturing register in flat timing. The configuration and status
wires run up to about 500 um in the north channel. ``cfg_*`` runs from the
register block's ``clk_reg`` registers to ``clk_dfi`` registers in the
partition, and ``stat_*`` from a register in the partition to the register
block's ``clk_dfi`` copy, each within one ``clk_dfi`` cycle. The partition's
constraints give both 600 ps outside the partition, which leaves about
370 ps inside it after the 30 ps setup uncertainty. The top's constraints set
no share for these wires, so the part outside the partition is checked only
within the whole path, by the top's sign-off through the partition's timing
view and by flat timing.

The reset inputs go only to synchronizers, and a bound of 600 ps from the
block's port to the first synchronizer stage stands in for their recovery
check. The partition takes 100 ps of it from its pin (64 ps used in run
R9), and the top's wire to the pin the other 500 ps. Sign-off's check at the
top ends at the synchronizer behind the pin, which the partition's timing
view gives a setup time of about -120 ps (the latency of its own tree), so
only the layout stages hold the wire to the pin to its 500 ps, and flat
timing checks the whole path. The bound counts from ``clk_dfi``'s edge,
since sign-off's timer adds a divided clock's source latency to an input's
launch.

Clock tree plan
===============

``clk_dfi`` and ``clk_par`` leave ``clock_gen`` as trunks in the south
channel with equal delay to every partition's clock pins. The near
partitions get delay to match the far ones. The trunk to partition 0 is
about 480 um, about 225 ps at SS. The divider register and its buffer use
fast cells and take about 105 ps at SS (135 ps in RVT). Every ``clk_par`` and
``clk_reg`` branch is that much shorter than the ``clk_dfi`` branch beside
it, so both clocks reach the ratio-path registers together.

.. table:: Insertion budget at SS (ps, from the ``clk_dfi`` port)

   =========================================  ===========  ===========  ===========
   segment                                    ``clk_dfi``  ``clk_par``  ``clk_reg``
   =========================================  ===========  ===========  ===========
   divider register and buffer                0            105          105
   trunk to partition pins, with scan mux     250          250          none
   tree in the partition                      300          195          none
   tree in the top, from ``clock_gen``        550          445          445
   total at every register                    550          550          550
   cap                                        600          715          715
   margin                                     50           165          165
   =========================================  ===========  ===========  ===========

The built trees follow the plan with a shorter partition tree and a longer
trunk. The top balances its trunks and its own registers against the
partitions' mean register arrival, which each partition's views stage
measures behind its clock pins. It times the trees on global routes for
that, since the placement estimate made the M6 trunks 50 ps slower than
routed (run R8).

Each of the top's own ``clk_dfi`` and ``clk_par`` trees hangs on a net of
its clock's trunk, and pads on its root make up the rest at SS. Trunk wire
weighs more at FF than pads do, which take 0.40 to 0.50 of their SS delay
there, so a net that meets the partitions at SS once padded can leave the
top's registers early at FF. The partitions' input budgets follow those
registers, and every input bit then takes hold buffers. The tree stage
therefore ranks the trunk nets early enough at SS by the FF lateness
that they would leave once padded, at 0.5 of a pad's SS delay, pads the
best two in turn and keeps the one that leaves the least lateness at
either corner. In run R14 that put the top's ``clk_dfi`` registers within
1.1 ps of the partitions' at both corners, where the net first ranked
left 15.3 ps at FF.

.. table:: Built trees at SS (ps, from the ``clk_dfi`` port, nominal, flat timing of runs R9, R11 and R12)

   ===========================================  ===========  ===========  ===========
   segment                                      ``clk_dfi``  ``clk_par``  ``clk_reg``
   ===========================================  ===========  ===========  ===========
   partition pins, mean (R9)                    286          416          none
   partition pins, mean (R11)                   308          448          none
   tree in the partition, mean (R9)             275          146          none
   tree in the partition, mean (R11)            245          135          none
   partitions' registers, mean (R9)             561          563          none
   partitions' registers, mean (R11)            553          583          none
   top's own registers, mean (R9)               549          567          577
   top's own registers, mean (R11)              563          581          not measured
   top's own registers, mean (R12)              565          578          not measured
   registers, earliest to latest (R9)           543 to 579   553 to 581   573 to 581
   registers, earliest to latest (R11)          543 to 575   560 to 643   553 to 558
   registers, earliest to latest (R12)          544 to 580   566 to 593   554 to 558
   cap                                          600          715          715
   skew within the domain (R9)                  46           30           9
   skew within the domain (R11)                 28           90           6
   skew within the domain (R12)                 32           29           5
   ===========================================  ===========  ===========  ===========

The SRAMs' clock pins join the top's register tree after it is built,
each through a buffer of its own, which climbs the tree until the SRAM is
clocked a little before the registers (end of this section). A climb stops
below any tree net whose buffers it would delay by more than 3 ps. In run
R11 the climbs had no such bound, and eight SRAM buffers joined one
level-2 net of the ``clk_par`` tree that spans the west SRAM group
(453 to 599 um, 362 um of wire). The stage from that net's driver through
the tree buffer on the group's far side took 145 ps at SS, about three
times its neighbours', and the worst ratio-path pair, from partition 1's
symbol port into bank 1, differed by 101.5 ps against the 100 ps allowed.
With the bound (run R12), thirteen of the sixteen SRAMs stay on level-4
nets, the domain's skew is 29 ps, and the worst ratio-path pair differs by
47.0 ps at SS and 41.0 ps at FF.

The global routes did not give the trunks within the tolerance either.
They put the ``clk_par`` pins 162 ps after the ``clk_dfi`` pins, so two
pads went onto the ``clk_dfi`` trunk, while routed and extracted the offset
was 100 ps. The ECO stage therefore measures the partitions' and the top's
register arrival again on the extracted wires of the routed database and
takes out the pads that exceed the tolerance, in run R9 both pads of the
``clk_dfi`` trunk and one pad each of the ``clk_par`` and ``clk_reg`` core
trees. The worst ratio-path pair then differed by 30 ps at SS and 36 ps
at FF (run R9).

The partition is closed against the clock pins as the top delivers them.
Its constraints give the ``clk_par`` pin the offset behind the ``clk_dfi``
pin that flat timing of run R9 found in mode ``func``, where the divider
sets it: 131 ps at SS and 83 ps at FF. With the divider's own delay there
(109 and 78 ps), hold repair in the partition met paths from ``clk_dfi``
to ``clk_par`` that missed by up to 5.7 ps in flat timing. In mode
``shift`` a chain of buffers stands in for the divider, and the offset
follows the top's trees rather than a cell's delay: flat timing found 84
and 115 ps (SS, FF) in run R9 and about 40 ps at FF in run R10. The shift
constraints therefore give the pin an early and a late source latency of
35 and 120 ps at every corner, so that the partition's hold repair holds
for any offset in that range.

The partition builds its ``clk_par`` tree a second time, alone, after the
tree builder has built both clocks. Built with ``clk_dfi``, the
``clk_par`` tree (138 registers of the symbol port) was stretched to
183 ps to meet the latest ``clk_dfi`` register, and the pads that then
line up the two clocks' mean arrivals went on the ``clk_dfi`` root, about
40 ps that the block's 600 ps cap paid for (run R10). Alone, on BUFx12f
SLVT buffers, it takes about 106 ps, and the pad goes on the ``clk_par``
root instead (run R11).

Skew is held to 100 ps within each domain across all partitions and the top,
and between ``clk_dfi`` and ``clk_par`` at every ratio-path register pair. The
100 ps is shared out as ±25 ps around each target of the table, for the
trunks and the top's tree in the top and for each tree in the partition. The
worst pair lies inside a partition, between a ``clk_dfi`` and a ``clk_par``
register whose trunks and trees sit at opposite ends, and differs by
4 x 25 = 100 ps. The divider and the balancing delay are both cell delays,
so they scale together between SS and FF. SRAM clock pins hang a little early on the
register tree, which saves hold buffers on their inputs, but on no tree net
that their load would slow by more than 3 ps. Only flat timing
shows these figures, so the project's own script measures insertion and
ratio skew on the routed database of every partition and the top.

Power grid
==========

Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins
on the M6 straps. The top adds M7 straps over everything and an M8 and M9
mesh fed from a bump array at a 50 um pitch, alternating VDD and VSS. That
bump array is the block's supply assumption.

The static IR-drop limit is 3 % per rail, 21 mV of the 0.7 V typical supply
at which it is checked. The drops of the two levels add, so the limit is
shared out as 0.6 % (4.2 mV) inside a partition, from its M6 pins to its
cells, and 2.4 % (16.8 mV) in the top, from the bumps to the partition pins
and the top's cells. The SRAMs are taken at 4 mW for a 64x256 macro and 1 mW
for a 64x28 macro.

In the partition, the M5 pairs and the M6 pairs both repeat every 5.4 um.
At 10.8 um the drop along the M1 and M2 rails between M5 straps held the
partition at 0.62 %, and wider M5 straps lost their vias to the edge rows
between the north and south pins. At 5.4 um an analysis of the routed
partition reads 0.37 % (VDD) and 0.34 % (VSS).

The block is fed from a bump array of 22 x 3 sites at a 50 um pitch, centred
on the die, with VDD and VSS alternating along every row and every column.
Each site has a 16 um pad. The first site is at (42.459, 28.030) um and is
VDD. Under the array, M8 and M9 form a mesh of 1.6 um straps with one strap of
each rail every 6.25 um. A VDD strap on M9 runs through every bump column,
and a VSS strap on M8 runs along every bump row. The VSS M9 straps and the VDD
M8 straps are placed halfway between them.

With a checkerboard, every column holds sites of both rails. For that reason
no single M9 strap can lie under the centre of every site. Instead, the straps
of a site's own rail under its pad are arranged symmetrically about the site
centre, as listed in the table below. A VDD site sits over three VDD M9
straps (at 0 and +/-6.25 um) and two VDD M8 straps (at +/-3.125 um). A VSS site
sits over two VSS M9 straps (at +/-3.125 um) and three VSS M8 straps (at 0 and
+/-6.25 um). The pad feeds the six crossings of its own rail's straps, and each
crossing carries a full 14 x 14 via array from M8 to M9. The bump script
fails if a site has no strap of its own rail under its pad, or if those
straps are not centred on the site. The feed points that it writes for
sign-off are these six crossings.

.. table:: Straps of a site's own rail beneath its pad (offsets from the site centre)

   ====  ======================  ======================  ===========
   rail  M9 straps (um)          M8 straps (um)          feed points
   ====  ======================  ======================  ===========
   VDD   -6.25, 0, +6.25         -3.125, +3.125          6
   VSS   -3.125, +3.125          -6.25, 0, +6.25         6
   ====  ======================  ======================  ===========

Feeds must sit on crossings because a point feed on a thin strap drops its
whole current along the strap before it reaches the first via. On a 1.6 um M9
strap (0.25 ohm/um), 10.6 mA loses 2.65 mV for every micrometre that the feed
lies from the nearest M8 crossing.

The mesh is sized from the block's current. At the sign-off power of 244 mW
and 0.7 V, each rail carries 349 mA. That is 10.6 mA for each of the 33 sites
of a rail, or 1.76 mA for each feed point. The drop that the top may add is
2.4 % (16.8 mV) per rail. M8, M9 and M7 have 0.401 ohm a square, V7 has
8.2 ohm a cut and V8 has 6.3 ohm a cut. One 1.6 um strap every 6.25 um covers
25.6 % of a layer for each rail (51 % for both). The sheet resistance of a
rail is then 0.401 / 0.256 = 1.57 ohm a square, on M8 across the die and on
M9 along it. Each site serves 1134.92 x 156.06 / 33 = 5,367 um2 of die, which
is a disc of 41.3 um radius. The current spreads from the pad (8 um radius)
out to that radius, so the drop is

   I R / 2 pi x (ln(41.3 / 8) - 1/2) = 10.6 mA x 1.57 ohm / 2 pi x 1.14 = 3.0 mV.

No signal uses M8 or M9, because the router's top layer is M7. The straps are
1.6 um wide, like the ones that passed DRC in the kit, and stand 1.525 um
apart, above the kit's 1.0 um spacing for wide metal. M7 keeps its 0.544 um
straps every 10.8 um per rail. Its current per strap is 21.3 uA for each
micrometre of strap (1.97 A/mm2 over 10.8 um). Between M8 straps of the same
rail 6.25 um apart, it drops R i p^2 / 8 = 0.737 ohm/um x 21.3 uA/um x
(6.25 um)^2 / 8 = 0.08 mV. At a 50 um M8 pitch, the same formula gives 4.9 mV.

Over the SRAMs the grid has M5 straps every 1.35 um and M7 straps every
5.4 um, eight and two times as dense as in the core, with M6 at the core's
pitch because M6 is the only horizontal signal layer there. A 64x28 macro is
6 um tall and gets one M6 strap of each rail, so its current spreads on the
vertical layers. With M5 and M6 at the core's pitch its current went up
through five two-cut vias from M5 to M6, and the macro read up to 27 mV.
The top's floorplan has no row along the north and south die edges. Those
rows' VSS rails would lie on the edge, where the signal pins leave room
for only a few via stacks, and cells there hung on up to 117 um of rail
(70 mV in run R8). Where an SRAM's grid meets a core M6 strap at the
macro's edge, the grid script drops the narrow M6-M7 via arrays that
pdngen puts inside the core's full ones, which break the V6 cut spacing.

.. table:: Drop shares of the top's grid, per rail

   ==============================  ==================================  ===================  ========
   path                            geometry                            resistance           drop
   ==============================  ==================================  ===================  ========
   pad to the mesh edge of a site  M8 and M9, 1.6 um every 6.25 um     1.57 ohm a square    3.0 mV
   V8 at a feed point              14 x 14 cuts                        0.032 ohm            0.06 mV
   V7 at an M7 crossing            21 x 7 cuts, 0.13 mA                0.056 ohm            0.01 mV
   M7 between M8 straps            0.544 um every 10.8 um              0.74 ohm/um          0.08 mV
   M6 and below, SRAM pins         as in the partitions                (analysis)           5 mV
   whole top, worst point          analysis at 244 mW                                       9.7 mV
   ==============================  ==================================  ===================  ========

A static analysis of the run R8 placement on this grid at 244 mW gives a
worst drop of 9.3 mV (1.33 %) on VDD and 9.7 mV (1.38 %) on VSS, with an
average of 3.0 mV on each rail and the worst points at the tag SRAMs. The
partitions add their own 0.6 % inside, from their M6 pins to their cells. A
mesh of one strap per rail every 12.5 um read 16.8 mV and 16.1 mV, with a
third of the feed points. The sign-off figure is in the README.

Test
====

Chains do not mix clock domains and are stitched by location after a first
placement. Divider, reset-synchronizer and clock-mux registers stay out of
them. Clock gates are ASAP7 ICG cells with their SE input on ``scan_en``.

.. table:: Scan chains as stitched

   =========  ======  ===========  ==============
   level      chains  domain       length
   =========  ======  ===========  ==============
   partition  7       ``clk_dfi``  1,689 to 1,690
   partition  1       ``clk_par``  134
   top        7       ``clk_par``  1,022 to 1,023
   top        1       ``clk_reg``  40
   =========  ======  ===========  ==============

The top has no ``clk_dfi`` chain, because its only ``clk_dfi`` registers are
the dividers. The longest chain shifts in 1,690 x 10 ns = 16.9 us at
100 MHz. The block's
72 chains use ``scan_in`` and ``scan_out`` bits [8n+7:8n] for partition n and
[71:64] for the top. In the RTL the top's scan outputs are tied to 0.

Sizes and power
===============

.. table::

   =========================  ==========================  ==========================
   figure                     ``subchannel``              ``sorachi_ecc`` own
   =========================  ==========================  ==========================
   ``DECODERS``, CQ_DEPTH     1, 3                        none
   instances                  38,064 at synthesis,        29,207 at synthesis,
                              49,216 routed (R12)         61,685 routed (R12)
   cell area                  8,316 um² routed (R12)      see the block's sign-off
                                                          run
   SLVT instances             8.1 % routed (R12)          1.6 % routed, 7.3 % for
                                                          the whole block (R12)
   macro area                 none                        13,150 um²
   power (workload)           20.5 mW (sign-off run R12)  see the block's sign-off
                                                          run
   =========================  ==========================  ==========================

The plan counted about 26,000 instances for a partition with a three-slot
queue and 32,000 with five slots. It left out the correction-queue slots that
the measured occupancy needs and the inverters that ASAP7's flops bring,
because they have only an inverted output. With one decoder the partition
synthesizes to about 38,000 cells (37,860 at the RTL freeze), and its
planned size is corrected to that. The function is unchanged. The
partition's synthesis count moved to 38,064 when its port budgets changed
(the derived budgets, section Timing budgets across the partition
boundary). The top grows from 29,207 cells at synthesis to 61,685 routed
(run R12; 63,267 in R11, 56,759 in R10, 79,256 in R9 and 117,981 in R8):
about 10,500 hold buffers, 10,300 port buffers, 7,700 setup repair cells,
1,800 buffers on long wires and the clock trees. Its hold buffers rose
from 4,500 in R10 to 11,500 in R11, most on the scheduler's response
inputs, whose ``clk_par`` registers in the fetcher sat about 100 ps after
the domain's mean. The layout tool's repair against crosstalk noise on
nets over and into the partitions is off at the top, because no sign-off
limit asks for it: at R10's first global route it added 28,944 buffers,
against 1,827 without it. At most 28 % of the
instances may be SLVT.

The power figures take about 1.5 fJ per flop and cycle for the clock and the
data together, 12,000 x 1.5 fJ x 1 GHz = 18 mW in a partition, and about
16 mW more for its clock tree and data-path logic at full rate. The workload
run's activity replaces them.

Verification
============

The Python reference model in ``model/`` and this specification come before
the RTL. The self-checking block testbench, written from this specification
by someone other than the RTL's author, compares every response with the
model and prints its figures as ``FIGURE <name> <value>``.

.. list-table:: Bench figures
   :header-rows: 1
   :widths: 35 65

   * - figure
     - meaning and target
   * - ``subchannel_gbps``
     - lowest partition's sustained rate over the workload's steady window,
       128 B times the pair count over the window's cycles, at least 32.
       Partitions 0 and 7 send data writes alone in that window and the
       others a mix of reads and writes.
   * - ``read_latency_cycles``
     - largest clean-read latency, last DFI cycle to last host beat, at
       most 8
   * - ``corrected_pair_cycles``
     - sustained interval between corrected pairs when every pair of a
       cached working set has one failed device, times ``decoders`` at most
       16
   * - ``decoders``
     - the ``DECODERS`` in the RTL, 1 to 4
   * - ``miss_subchannel_gbps``, ``miss_corrected_pair_cycles``
     - the same rates for a working set larger than the cache, reported
       without a target

The bench runs and the cases they cover are listed in the Sorachi-ECC design
review.

Mutation testing of the block bench catches the sign-off bars' share of the
drawn mutants. Every survivor got a stronger check, except two that no legal
stimulus at the block's ports can show. The first holds the tag macro's
enable open in scan mode: an idle bank never enables its macros, and the tag
clear after the reset that must follow a shift rewrites every tag word. The
second drops the bank's guard on the second beat of a write entry: that beat
can be missing in the lookup cycle only while the bank's own clk_par reset is
already asserted, so the write is cleared anyway. Neither is listed as
caught by any bench. A bench check bound to the macros' pins catches
both, but sign-off's design check refuses a bench that reaches inside the
design.

The partition's own control draw left three more survivors in run R13. Two
of them now fail the ``+test=misuse`` run. The write encoder's
``beat_matches`` stuck at 1 lets a write transfer of another kind, tag or
address continue the open write, so the run follows two beats of a write at
once with the first beat of another write, once to the same pair and once as
an ECC-page write, and expects each cut write to be dropped and counted. The
correction queue's ``prefer_expired`` stuck at 0 sends every waiting queued
pair before any expired answer, so the run holds ``host_rsp_ready`` low
until two queued pairs and two expired answers wait together, and the bench
expects an expired answer that waits when a queued pair's response ends to
go next.

The third survivor resets the symbol port's ``store_next`` to 2 instead of
0. The port addresses its ring of four write entries only relative to
``store_next``, so every ``clk_dfi`` reset starts the ring two places
further round, the same at each reset, and every acknowledgement, entry beat
and counter is unchanged. Only ``host_wack_tag`` in a cycle without
``host_wack_valid`` differs. With no write stored it shows the tag register
of the entry at ``store_next``, which holds its power-on value until four
write entries have been stored, and the mutant shows entry 2's instead of
entry 0's. The interface gives the tag no meaning without its valid, and
from a start of all zeros or all ones nothing differs, so no check at the
ports can show this mutant. It is not listed as caught by any bench.

RTL freeze
==========

The RTL is frozen at commit 4d33336, with ``DECODERS`` = 1. The frozen
design synthesizes to 37,860 instances for ``subchannel`` and 29,207 for the
top's own logic. The partition's die is 103.248 x 134.46 um (13,883 um²),
sized for 52 % utilization at the floorplan, and the block's die is
1,134.92 x 156.06 um (177,115 um²). From the freeze on, an RTL change needs
a reason from a report, a review finding or a failing test, and the design
review table records it. The register block changed after the freeze, in
commit aae53b0, for rows RB-1 to RB-3 of the design review table.

Release 1.0
===========

Release 1.0 is commit 7c0db07. Its databases come from run R11's release
run, one ``make signoff`` from a clean checkout of commit 0e3ee2a with an
empty build folder, and 7c0db07 changes no input of the flow: it only
takes out a pending row that the release run found empty. The whole
sign-off runs of both levels were made at 7c0db07 on the release run's
databases. The release keeps ``DECODERS`` = 1 and the RTL of commit
4d33336. Its flat timing missed the ratio-skew limit by 1.5 ps, which
release 1.1 meets.

Release 1.1
===========

Release 1.1 changes no RTL and no constraint from release 1.0. In the
top's clock tree stage, the SRAMs' clock buffers stay off tree nets that
they would slow by more than 3 ps (section Clock tree plan), which brings
the worst ratio-path pair from 101.5 ps to 47.0 ps at SS. The ECO stage
routes again the nets of slew misses whose wire runs far round their
pins, and at the top it pads hold to a 10 ps margin, since sign-off's own
extraction read up to 8.5 ps less hold slack than the flow. Both levels
are signed off in run R13, one ``make signoff`` from a clean checkout of
commit 71c5132, whose flow inputs are those of commit 2be31e8 (run R12).
What is signed off, the figures against each target and the weaknesses
that stand are in the Sorachi-ECC README, sections Release 1.1 and Closed
and open.
