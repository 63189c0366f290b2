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
receive the check-symbol responses, which run on ``clk_par``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - work
   * - ``sc_write_encoder``
     - takes the four host beats of a write, accumulates the four check
       symbols of its 16 codewords and drives the four DFI cycles. A data
       write hands its 256-bit entry to the symbol port.
   * - ``sc_read_path``
     - binds DFI pairs to read descriptors, accumulates T_0 and T_1 for the
       16 codewords, returns a clean pair in four host beats and moves a
       flagged data pair to the correction queue
   * - ``sc_correction_queue``
     - holds flagged pairs with their entries, hands them to the decoders
       and sends the out-of-slot responses in queue order
   * - ``sc_decoder`` (``DECODERS`` copies)
     - corrects one codeword per cycle at a fixed latency
   * - ``sc_symbol_port``
     - one in-order queue of write entries and entry reads toward bank n,
       the check-symbol bundle, the write acknowledgements
   * - ``sc_lanes``
     - carries the bundles of up to three outer partitions across this one
   * - ``sc_counters``
     - event counters and the sticky protocol-error bit

``subchannel`` itself synchronizes the resets, re-registers ``par_phase``
twice on ``clk_dfi`` (a partition may add any even number of stages and keep
its meaning) and muxes the host response, in-slot beats first.

Write path
----------

Host beat p of a write is pair cycle p without the ECC device. Beats 0 and 1
carry positions 0 to 3 of codewords 0 to 7 and 8 to 15, beats 2 and 3 carry
positions 4 to 7 of the same codewords. Each beat adds its contribution to
the running check sums of its eight codewords.

.. table:: Write pipeline, with the fourth beat accepted in cycle w

   ==========  ===============================================================
   cycle       step
   ==========  ===============================================================
   w-3 to w    beats 0 to 3 accepted, check sums updated
   w+1         checks complete, the four DFI cycles formed with the ECC device
               filled in, the entry queued to the symbol port
   w+2 to w+5  pair cycles 0 to 3 on ``dfi_wrdata``
   ==========  ===============================================================

Position 8 of codewords 0 to 7, needed in pair cycle 0, is complete after
beat 2, and position 8 of codewords 8 to 15 after beat 3. The register stage
at w+1 costs one cycle and gives the check network a whole cycle. The next
write's beats arrive from w+1 while this one drains until w+5, so the
encoder holds two pairs. An ECC-page write runs the same pipeline, queues no
entry and is acknowledged from the encoder.

Read path
---------

Every cycle with ``dfi_rddata_valid`` adds five symbols (positions 0 to 3
and 8, or 4 to 7 and 9) of eight codewords into T_0 and T_1. With the last
cycle of a pair in cycle r, T is registered at r+1 and the decision is made
at r+2.

.. table:: Read pipeline, with the last DFI cycle of the pair in cycle r

   ==========  ===============================================================
   cycle       step
   ==========  ===============================================================
   r-3 to r    pair cycles 0 to 3 received, T accumulated
   r+1         T of all 16 codewords registered
   r+2         host beat 0 of a clean pair or a flagged ECC-page pair, or a
               flagged data pair moved to a free correction slot with its
               entry read pushed into the symbol queue (retry if none is free)
   r+3 to r+5  host beats 1 to 3 of a clean pair or an ECC-page pair
   ==========  ===============================================================

A pair is held from r-3 to r+5, nine cycles, and pairs start at most every
four cycles, so ceil(9 / 4) = 3 return entries cover back-to-back pairs. The
clean-read latency is 5 cycles against the limit of 8.

The descriptor store holds 12 descriptors, one for each cycle of the longest
lead, so no descriptor is ever refused. Each descriptor counts its age, and a
pair binds only to the descriptor whose age equals ``cfg_read_lead`` in the
pair's first cycle. A descriptor older than the lead expires at once, which
also covers a lead lowered under traffic. Pairs and descriptors that do not
bind are handled as protocol errors, described in the interface.

Correction queue and decoders
-----------------------------

A flagged data pair takes a correction slot at r+2 and its entry read leaves
at once. A decoder takes the oldest slot whose entry has arrived, feeds its 16
codewords in 16 cycles and starts the next pair in the following cycle. The
decoder writes the corrected positions 0 to 7 back into the slot. When all
16 codewords are back, the slot sends its four out-of-slot beats and frees
itself after the last one. Out-of-slot responses leave in the order their
pairs entered the queue.

The decoder is a plain pipeline. It solves the Peterson equations for up to
two errors. With D = S_1^2 + S_0 S_2 and N_1 = S_0 S_3 + S_1 S_2, the locator
coefficients are σ_1 = N_1 / D and σ_2 = (S_1 S_3 + S_2^2) / D. Because
σ_1 = X_1 + X_2, the value division needs 1 / σ_1 = D / N_1, and both
inversions run side by side. A single error has X = S_1 / S_0 and value S_0.

.. table:: Planned decoder stages (an estimate, ``DECODER_LATENCY`` in the package is the figure in force)

   =====  ==============================================================
   stage  work
   =====  ==============================================================
   1      S_0 to S_3 from the 12 symbols
   2      D, N_1, N_2 and the single-error terms
   3, 4   inverses of D, N_1 and S_0 (GF(2^8) inversion in two stages)
   5      σ_1, σ_2, 1 / σ_1, single-error location
   6      Chien search over the 12 positions
   7      error values, correction, fail flag (three or more errors)
   =====  ==============================================================

A codeword that fails leaves its symbols as read. A pair is corrected when
all 16 codewords decode, and uncorrectable otherwise or when its entry read
was answered with an error.

Correction queue depth
~~~~~~~~~~~~~~~~~~~~~~

To sustain one corrected pair every 16 / ``DECODERS`` cycles, the queue needs
as many slots as pairs that are in flight over one slot's occupancy (Little's
law):

.. math::

   \mathrm{CQ\_DEPTH} = \left\lceil \frac{\mathrm{SLOT\_CYCLES} \times \mathrm{DECODERS}}{16} \right\rceil

SLOT_CYCLES counts from r+2 to the last out-of-slot beat with the entry
hitting in the bank. The plan's estimate, counted from s = r+2, follows.

.. table:: Slot occupancy estimate

   =====================================================  ======  =======
   step                                                   cycles  done by
   =====================================================  ======  =======
   entry read launched at the next phase-0 edge           2       s+2
   request captured by the bank                           1       s+3
   tag and data read, compare, beat 0 registered          4       s+7
   beat 1 registered                                      2       s+9
   both beats in the partition's ``clk_par`` registers    2       s+11
   entry seen on ``clk_dfi``                              1       s+12
   decoder starts                                         1       s+13
   remaining 15 codewords enter the decoder               15      s+28
   decoder latency                                        7       s+35
   four out-of-slot beats, one in-slot beat among them    5       s+40
   =====================================================  ======  =======

SLOT_CYCLES is therefore about 40, and with two decoders
CQ_DEPTH = ceil(40 x 2 / 16) = 5. The formula gives 3, 5, 8 and 10 slots for
one to four decoders. A measured occupancy of 41 cycles or more would need a
sixth slot for two decoders, so the depth follows the occupancy that the
workload run measures. Each slot holds 1,280 pair bits and 256 entry bits,
about 1,536 flops. A flagged pair that finds no free slot is answered with
retry. Entry reads queue behind earlier write entries, so a heavy write
stream lengthens the occupancy and produces retries, which the counters
show.

Symbol port
-----------

The symbol port keeps one in-order queue of write entries and entry reads in
the order they were created. The queue holds four write entries (one for
each write credit) and ``CQ_DEPTH`` entry reads, so a read push always finds
room. A data write that finds four write entries in use is dropped from the
queue (its DFI write still goes out). A request leaves the queue only when
its whole response has arrived.

Request beats change only at a ``clk_dfi`` edge that starts a cycle with
phase 0, so each value is stable across the next ``clk_par`` edge, where the
bank captures it. A write entry is two beats and an entry read one. The
responses are captured by ``clk_par`` registers and reach the ``clk_dfi``
logic as a one-cycle pulse once both beats of an entry are in.

The write credits close a loop through the bank. With the fourth beat in w,
the entry is queued at w+1, launched at w+2 or w+3 and captured at w+3 or
w+4. The bank reads the tag two cycles later, writes tag and data with the
acknowledgement two cycles after that, and the partition raises
``host_wack_valid`` three cycles later, at w+10 or w+11. A credit spent at
the first beat (w-3) can be spent again from w+12, a loop of at most 15
cycles. Four credits sustain one write every four cycles while the loop stays
within 16 cycles, a margin of one cycle.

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
       behind the wrappers ``sram_64x256`` and ``sram_64x28``, tag compare,
       the partition's request stream
   * - ``pc_fetcher``
     - one outstanding fetch per bank, fill into the bank
   * - ``pc_writeback``
     - the writeback buffer for dirty victims and flushes
   * - ``pc_sched_port``
     - arbitration of fetches and writebacks onto the 128-bit scheduler port
   * - ``reg_block``
     - register port, CONTROL, STATUS, counter reads, ``cfg_*`` outputs
   * - ``clock_gen``
     - dividers, scan clock muxes, ``par_phase``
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

.. list-table:: Bank operations
   :header-rows: 1
   :widths: 28 72

   * - operation
     - steps
   * - write entry
     - read the tag. On a hit, an invalid entry or a clean miss, write entry
       and tag {1, 1, tag}. On a dirty miss, move the victim to the writeback
       buffer first, waiting for room. Then acknowledge.
   * - entry read, hit
     - read tag and entry together, send two response beats
   * - entry read, miss
     - move a dirty victim to the writeback buffer, fetch, fill with tag
       {1, 0, tag}, send two beats. A fetch answered with an error is not
       filled and is answered with ``cs_rsp_error``.
   * - flush step
     - read the tag of one index. If dirty, move the entry to the writeback
       buffer and write the tag clean. One read-modify-write between
       requests.
   * - tag clear
     - after a ``clk_par`` reset, write zero to all 64 tag words with
       ``cs_req_ready`` low

Each macro takes one access per ``clk_par`` cycle, and the macros run in
parallel. A write that hits takes a tag read and one tag and data write, two
cycles, and the next request's beats arrive during those two cycles. The bank
therefore keeps up with a partition that writes one pair every four
``clk_dfi`` cycles. The macro's clock-to-output time is 218 ps in the kit's
typical-only model (an estimate) against the 2 ns cycle. The wrappers hold
``ce_in`` low while ``scan_mode`` is high, so shift never writes a macro.

While a bank sees ``cs_reset`` it drops a half-received entry and every
response it owes. A fetch already issued still completes and fills. The bank
holds ``cs_req_ready`` low until nothing is owed and ``cs_reset`` is low.

Fetcher, writeback and scheduler port
-------------------------------------

A bank has at most one fetch outstanding because it blocks on its miss. A
fetch waits while the writeback buffer holds a writeback of the same page
pair (address bits [31:2]) and goes out only after that writeback's last
beat has transferred. The writeback buffer has at least two entries, shared
by all banks, and issues writebacks in the order they entered it. Two
writebacks of one entry can both be in the buffer (a write miss refills an
entry without fetching), and that order keeps the newer one last. The
arbitration between fetches and writebacks is otherwise free.

A write stream that misses the cache evicts one 32-byte entry per pair,
8 GB/s per partition, while the 128-bit port carries 16 B x 500 MHz =
8 GB/s for all eight banks. That writeback traffic goes to DRAM through
another subchannel, which could not absorb it either, so the port stays at
128 bits and such a stream is throttled by the write credits. The line-pair
rate of 32 GB/s is stated for entries that hit.

Register block
--------------

``reg_block`` serves the request/acknowledge port on ``clk_reg``, holds
CONTROL and STATUS and reads the partitions' counters directly (every
functional clock is synchronous, so these paths are timed). It drives
``cfg_read_lead`` and ``cfg_stat_clear`` to every partition and starts
flushes in the banks.

Ordering rules
==============

The block keeps three rules.

#. A write is acknowledged only once its entry is in the cache. The bank
   sends the acknowledgement after its data-macro write.
#. A correction uses the newest symbols of its pair. The partition's single
   queue keeps an entry read behind every earlier write entry, the bank
   serves in order, and the controller presents no write to a pair while an
   earlier read of it has no final response.
#. No fetch passes a writeback of its page pair. The fetch waits in the
   fetcher as described above.

The message protocol between a partition and its bank, and the bank
pipeline, are checked in two Murphi models before their RTL is written
(``make model``). The message model has one partition, one bank and two
addresses that share an index, with writes, correction reads, fetches,
writebacks, flushes, ECC-page traffic and the resets of both domains. The
cycle model follows the bank pipeline with fills and flush steps. Both check
ownership, data, order and deadlock.

Clocks, modes and resets
========================

Clocks
------

.. table::

   ============  ===============================  ======  =======================================
   clock         source                           period  sinks
   ============  ===============================  ======  =======================================
   ``clk_dfi``   port, from the PHY at south      1 ns    partitions, dividers, top ``clk_dfi``
                 center                                   logic
   ``clk_par``   divide by 2 in ``clock_gen``,    2 ns    top logic, SRAMs, the partitions'
                 on the buffer after the divider          receive registers
                 register
   ``clk_reg``   divide by 4 in ``clock_gen``     4 ns    register block
   ``scan_clk``  port, from the test controller   10 ns   every register in mode shift
   ============  ===============================  ======  =======================================

The dividers have no reset. A 2-bit reference counter and the divider
counters are realigned by ``dfi_sync`` and a pulse only ever stretches a
phase, never shortens it. The shortest ``clk_par`` and ``clk_reg`` periods
therefore stay at 2 ns and 4 ns. The realignment cycle by cycle is given in
the interface, section Clocks and dfi_sync. Until the first pulse the
dividers are unknown in four-state simulation, and an unknown counter is
treated as low.

``par_phase`` is a ``clk_dfi`` register in ``clock_gen`` that is 1 in every
``clk_dfi`` cycle that begins with a ``clk_par`` rising edge. It goes to
every partition, which uses it to launch the check-symbol requests.

All functional clocks are timed together. A bundle request launches on
``clk_dfi`` at an edge that is not a ``clk_par`` edge and is captured by the
bank at the next ``clk_par`` edge, the 1 ns relation that timing analysis
takes by default. No multicycle path is planned, and one added later gets a
written reason and a bench assertion.

Modes
-----

Mode ``func`` has ``scan_mode`` = 0 and ``scan_en`` = 0. In mode ``shift``
(``scan_mode`` = 1, ``scan_en`` = 1) muxes in ``clock_gen`` put ``scan_clk`` on
all three trees.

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
   partition  ``rst_par_n`` on ``clk_par``  receive registers
   partition  ``rst_par_n`` on ``clk_dfi``  rewinding the symbol queue
   top        ``rst_par_n`` on ``clk_par``  banks, fetcher, writeback, scheduler port
   top        ``rst_reg_n`` on ``clk_reg``  register block
   top        ``rst_dfi_n`` on ``clk_dfi``  ``par_phase`` and other top ``clk_dfi`` logic
   =========  ============================  ===============================================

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
the clock trunks, resets, ``par_phase`` and scan control, and another along
the north edge for ``cfg_*`` and ``stat_*``. No channel is wider than 12 um.

All sizes in this section are the plan's estimates, derived from the cell
area estimate in the section Estimates. They will be replaced by the figures
of the first synthesis.

Partition outline
-----------------

The partition's cell area estimate is 7,800 um². At 52 % utilization its
core needs 7,800 / 0.52 = 15,000 um². With a core height of 138 um the core
is 108 um wide. One micrometer on each side for boundary cells and pin access
gives an outline of 110 x 140 um, and 7,800 / (108 x 138) = 52.3 %.

Inside the partition the read path runs from the DFI pins (south) to the host
pins (north) and the write encoder the other way. The decoders and the symbol
port sit against the inner edge (east in the master), where the bundles
leave.

.. table:: Partition pins per edge against tracks

   =====  ==================================================  =====  =====  ===================  ====
   edge   signals                                             pins   layer  tracks               use
   =====  ==================================================  =====  =====  ===================  ====
   south  DFI (642), clocks, resets, ``par_phase`` (5),       665    M5     110 / 0.048 = 2,291  29 %
          scan (18)
   north  host (578), ``cfg_*`` (5), ``stat_*`` (84)          667    M5     2,291                29 %
   inner  own bundle and lanes out, 4 x 297                   1,188  M4     140 / 0.048 = 2,916  41 %
   outer  lanes in, 3 x 297                                   891    M4     2,916                31 %
   =====  ==================================================  =====  =====  ===================  ====

Every second M4 track of the inner edge gives 1,458 pin sites for the 1,188
pins. The clock pins sit in the inner third of the south edge to shorten the
trunk to the far partitions. Supply pins are the M6 straps.

Block outline
-------------

The block width is the sum of its parts:
6 + 4 x 110 + 3 x 6 + 6 + 190 + 6 + 3 x 6 + 4 x 110 + 6 = 1,130 um. Its
height is 10 + 140 + 10 = 160 um, an aspect of 7.1:1.

.. table:: Block pins

   ========================  ===============================================  =====  ========================
   place                     signals                                          pins   M5 tracks and use
   ========================  ===============================================  =====  ========================
   north, above partition n  ``host<n>_*``                                    578    2,291, 25 %
   north center              ``sched_*`` (301), ``reg_*`` (77)                378    190 / 0.048 = 3,958, 10 %
   south, below partition n  ``dfi<n>_*`` (642), partition n's chains (16)    658    2,291, 29 %
   south center              clocks, ``dfi_sync``, resets, scan control,      24     few
                             top chains
   ========================  ===============================================  =====  ========================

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

In each group the outer column faces its pins outward (R0 in the west) toward
the partitions and the inner column faces the center (MY). The bank logic
sits against the pin edges. The width is built as follows:
2 x (10 um bank-logic strip + 33.25 + 2 um gap + 33.25) + 33 um center column
= 190 um. The center column holds the inner banks' logic, the fetcher, the
writeback buffer, the scheduler port and the register block, under the
north-center pins. ``clock_gen`` sits at south center next to the ``clk_dfi``
pin. A column of two banks is 2 x (46.8 + 6.0) = 105.6 um high, which leaves
34 um of the 140 um core height for logic above and below. The SRAMs block
M1 to M4, so the top crosses them on M5 to M7. The macros take
8 x (1,556.1 + 87.8) = 13,150 um², and the top's cells (section Estimates)
fill about a third of the remaining center area.

Timing budgets across the partition boundary
--------------------------------------------

The partition is closed alone with the budgets below, all at SS. The host
and DFI ports keep the block's external budgets (given in the interface),
with the top's short channel crossings inside the block's share.

.. table:: Check-symbol bundle of partition 0, the longest path (1 ns, ``clk_dfi`` to ``clk_par``)

   =================================================================  ==========  ======
   segment                                                            budget      total
   =================================================================  ==========  ======
   clock pin to bundle pin in the launching partition                 150 ps      150 ps
   three lane crossings (``ftq`` to ``ftr``, buffered at both edges)  3 x 130 ps  540 ps
   partition 3's inner edge to the bank register, setup included      200 ps      740 ps
   setup uncertainty (3 % of 1 ns)                                    30 ps       770 ps
   =================================================================  ==========  ======

That leaves 230 ps, the smallest margin of any planned path, so every run
record from placement on reports it. The responses take the same route
within 2 ns. The configuration and status wires run up to about 500 um in the
north channel. ``cfg_*`` gets 500 ps in the top and 300 ps in the partition,
``stat_*`` leaves a register with 200 ps in the partition and 550 ps in the
top. ``par_phase`` gets 500 ps in the top and is captured within 100 ps of
the partition's pin. The reset inputs go only to synchronizers and are not
timed.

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

Skew is held to 100 ps within each domain across all partitions and the top,
and between ``clk_dfi`` and ``clk_par`` at every ratio-path register pair. The
100 ps is shared out as ±25 ps around each target of the table, for the
trunks and the top's tree in the top and for each tree in the partition. The
worst pair lies inside a partition, between a ``clk_dfi`` and a ``clk_par``
register whose trunks and trees sit at opposite ends, and differs by
4 x 25 = 100 ps. The divider and the balancing delay are both cell delays,
so they scale together between SS and FF. SRAM clock pins hang a little early on the
register tree, which saves hold buffers on their inputs. Only flat timing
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

With the power estimate of 370 mW (section Estimates), the block draws about
530 mA at 0.7 V. The outline holds 22 x 3 = 66 bump sites, 33 of them VDD,
about 16 mA each. A partition draws about 57 mA spread over 110 x 140 um.

Test
====

Chains do not mix clock domains and are stitched by location after a first
placement. Divider, reset-synchronizer and clock-mux registers stay out of
them. Clock gates are ASAP7 ICG cells with their SE input on ``scan_en``.

.. table:: Scan chains (flop counts are estimates)

   =========  ======  ===========  ============
   level      chains  domain       length
   =========  ======  ===========  ============
   partition  7       ``clk_dfi``  about 2,270
   partition  1       ``clk_par``  about 135
   top        6       ``clk_par``  about 1,300
   top        1       ``clk_reg``  about 150
   top        1       ``clk_dfi``  about 10
   =========  ======  ===========  ============

The longest chain shifts in 2,270 x 10 ns = 23 us at 100 MHz. The block's
72 chains use ``scan_in`` and ``scan_out`` bits [8n+7:8n] for partition n and
[71:64] for the top. In the RTL the top's scan outputs are tied to 0.

Estimates
=========

These are the plan's estimates. The first synthesis replaces the instance
counts, flop counts and areas, confirms ``DECODERS`` and fixes the outline.

.. table::

   =========================  ==================  ==========================
   figure                     ``subchannel``      ``sorachi_ecc`` own
   =========================  ==================  ==========================
   ``DECODERS``, CQ_DEPTH     2, 5                none
   instances                  about 32,000        about 16,000, up to 28,000
                                                  after hold repair
   flops                      15,000 to 17,000    about 8,000
   cell area                  7,800 um²           3,700 um², 4,400 um² after
                                                  hold repair
   macro area                 none                13,150 um²
   power at full traffic      40 mW               10 mW of logic, 40 mW of
                                                  SRAMs
   =========================  ==================  ==========================

The power figures take about 1.5 fJ per flop and cycle for the clock and
the data together, 16,000 x 1.5 fJ x 1 GHz = 24 mW in a partition, and about
16 mW more for its clock tree and data path logic at full rate. The workload
run's activity replaces them.

The partition figure starts from about 26,000 instances and 12,000 to 14,000
flops for a three-slot queue. The two extra slots add 2 x 1,536 flops and
about as many mux cells, about 1,300 um². The flops dominate the partition.
About 2,400 SRAM inputs need about five hold buffers each, which is the
difference between the top's two instance counts. At most 28 % of the
instances may be SLVT. If the first count is far from these figures, the plan's
sizes are corrected, not the function.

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
       128 B times the pair count over the window's cycles, at least 32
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
