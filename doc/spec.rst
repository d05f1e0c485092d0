.. ============================================================================
.. spec.rst : specification of the hbm_dcc DRAM-cache controller
.. ============================================================================

#####################
hbm_dcc specification
#####################

1 Design
========

hbm_dcc is the DRAM-cache controller for one HBM3 pseudo-channel. The
pseudo-channel's DRAM holds a direct-mapped cache in front of LPDDR5X capacity
memory. Requests arrive on a 256-bit valid/ready NoC channel, and read data,
miss notices and victim writebacks leave on a second one. Towards the PHY the
block drives a DFI command, write and read interface of 288 bits a beat.

A DRAM row holds 1 KB of data on the 32 DQ pins, or 1,152 bytes with the ECC
pins, and is divided into 16 cache units of 72 bytes. Each unit holds one
64-byte line together with its tag, valid and dirty bits and ECC, so one read
burst of two DFI beats returns everything needed to answer a request.

The block is one flat level in ASAP7 with about 50,000 standard cells and 19
SRAM macros. It runs at 800 MHz for a 6.4 Gb/s part and at 600 MHz for a
4.8 Gb/s part on one layout. The port-level contract is the Interface
specification, and chip-level requirements are in the Integration notes.

The main figures are listed below.

=================================  ============================================
Figure                             Value
=================================  ============================================
Line data per unit                 64 bytes (512 bits)
Unit size                          72 bytes, 576 bits, two 288-bit DFI beats
Units per row                      16
Cache capacity                     2^22 units, 256 MiB of line data
Peak line rate (row-hit stream)    one unit every 2 ctl_clk cycles
Peak line bandwidth                25.6 GB/s at 800 MHz, 19.2 GB/s at 600 MHz
Miss-status entries                32, up to 4 READs merged in one
Bank queues                        16 banks by BANK_QUEUE_DEPTH (3)
Write-data buffer                  128 lines
Response buffer                    64 lines
Victim buffer                      64 lines
=================================  ============================================

The bandwidth figure is 64 bytes every 2.5 ns at 800 MHz, and every 3.333 ns
at 600 MHz.

2 Line format
=============

2.1 Unit layout
---------------

A unit is four SEC-DED (144,135) codewords. Their 540 payload bits carry 512
data bits, 26 metadata bits and 2 zero bits, and their 36 check bits take the
rest of the 576. The metadata is ``meta[25:0] = {dirty, valid, tag[23:0]}``.

The metadata is split 13 and 13 between codewords 0 and 1, which both travel in
beat 0, so the tag check can start on beat 0. The split also puts exactly 256
data bits on each half of the DFI data pins, which matches the 256-bit victim
macros. The codeword payloads (bit 0 first) are given in the table below.

========  ======================================  ==========================
Codeword  Payload[134:0]                          Beat and pins
========  ======================================  ==========================
cw0       {meta[12:0], data[121:0]}               beat 0, bits [143:0]
cw1       {meta[25:13], data[377:256]}            beat 0, bits [287:144]
cw2       {1'b0, data[255:122]}                   beat 1, bits [143:0]
cw3       {1'b0, data[511:378]}                   beat 1, bits [287:144]
========  ======================================  ==========================

A codeword is ``{ecc[8:0], payload[134:0]}``. Data byte k of the line is
``data[8k+7:8k]``. The west half of the pins (cw0 and cw2) therefore carries
data[255:0] and the east half data[511:256]. Each half carries 13 metadata
bits, 256 data bits, 1 zero bit and 18 check bits.

2.2 SEC-DED code
----------------

Payload bit k (k = 0 to 134) sits at Hamming position pos(k), the (k+1)-th
integer from 3 upward that is not a power of two. Thus pos(0) = 3, pos(1) = 5,
pos(2) = 6, pos(3) = 7, pos(4) = 9, and pos(134) = 143, because the range 3 to
143 holds 141 integers of which six (4, 8, 16, 32, 64, 128) are powers of two.

Check bit ecc[j] for j = 0 to 7 is the XOR of every payload[k] whose pos(k)
has bit j set. ecc[8] is the XOR of payload[134:0] and ecc[7:0], so the
codeword has even overall parity.

2.3 Decode
----------

The receiver forms the syndrome s[7:0] as the received ecc[7:0] XOR the check
bits recomputed from the received payload, and p as the XOR of all 144
received bits. The outcomes are listed below.

=================================  ==========================================
Condition                          Outcome
=================================  ==========================================
s = 0, p = 0                       clean
s = 0, p = 1                       ecc[8] flipped, payload good
s = 2^j, p = 1                     ecc[j] flipped, payload good
s = pos(k), p = 1                  payload[k] flipped and corrected
p = 0 and s != 0                   uncorrectable
s in 144 to 255, p = 1             uncorrectable
=================================  ==========================================

A unit is uncorrectable when any of its codewords is. The all-zero unit is a
valid encoding of an invalid, clean line of zeros, and INIT writes exactly
this value.

3 Address map
=============

A request carries the line address A, and its fields are shown below. A stream
of consecutive lines hits one open row 16 times before it moves to the next
bank.

=========  ===========  ===================================================
Field      Bits of A    Use
=========  ===========  ===================================================
slot       A[3:0]       unit within the row (DFI column address)
bank       A[7:4]       one of 16 banks
row        A[21:8]      one of 16,384 rows
tag        A[45:22]     24-bit tag stored in the unit
unit       A[21:0]      the cache set
=========  ===========  ===================================================

Lines with the same unit index compete for one unit, so A and A + 2^22 evict
each other. Hazards are therefore tracked per unit and never per line.

4 Operations and outcomes
=========================

A request is decided on the unit as read from DRAM, after correction. It hits
when the unit is valid and its tag equals the request's tag. A unit is a dirty
victim when it is valid and dirty and holds another tag. The outcomes are
listed below.

=============  ==================  ====================  ==============  =================
Operation      Hit                 Miss, dirty victim    Miss, other     Uncorrectable
=============  ==================  ====================  ==============  =================
READ           DATA per request    MISS                  MISS            ERROR
WRITE full     bytes merged,       install dirty,        install dirty   install dirty,
               dirty               VICTIM                                ERROR
WRITE partial  bytes merged,       WMISS, unit           WMISS, unit     ERROR, unit
               dirty               unchanged             unchanged       unchanged
FILL           unit unchanged      install clean,        install clean   ERROR, install
                                   VICTIM                                clean or unit
                                                                         unchanged
=============  ==================  ====================  ==============  =================

A WRITE is full when all 64 byte enables are set. A FILL always carries a full
line, and it installs only under the conditions of section 6. A FILL to an
uncorrectable unit answers ERROR in either case. It installs clean when its
fill record matches, and otherwise it is dropped and the unit is left
unchanged. WRITE and FILL are fused read-modify-writes. Every one of them
writes the unit back in the same open row, also where the unit is left
unchanged, and section 4.1 gives the bits written in that case. An install or
a merge writes the new contents with zero pads and fresh check bits. A READ
writes nothing back, so an error that it corrects stays in DRAM until the unit
is next written.

A VICTIM carries the old line and its address ``{old tag, unit}``. WRITE and
FILL send no response on success. ERROR carries the request's id and address.
CONFIG packets are described in section 7.

4.1 Write-back of an unchanged unit
-----------------------------------

A read-modify-write leaves the unit's contents unchanged in the cases listed
below. The unit is still written back, so these cases issue the same DRAM
commands, in the same order and at the same rate, as any other
read-modify-write.

==========================================  ====================================
Case                                        Response
==========================================  ====================================
partial WRITE that misses                   WMISS
partial WRITE to an uncorrectable unit      ERROR
FILL that hits                              none
FILL dropped by its record (section 6)      none, or ERROR if the unit is
                                            uncorrectable
read-modify-write flushed by noc_rst_n      none
==========================================  ====================================

Since ECO 1 of release 1.2 the unit is written back in these cases as follows.

* A correctable unit, in which no codeword is uncorrectable, is written
  corrected and re-encoded. Each payload is the one the decoder gave, both
  pads are 0 and every check bit is computed afresh (section 2.2).
* An uncorrectable unit keeps the check bits of all four codewords and both
  pads as read, and its payload is the one the decoder gave. The decoder
  changes no bit of an uncorrectable codeword (section 2.3), so each
  uncorrectable codeword is written exactly as read and the unit stays
  uncorrectable until a full-line install.

No codeword is therefore written with more bit errors than it was read with.
A mixed unit, with one codeword uncorrectable and another correctable, follows
the second rule. Its uncorrectable codeword is written exactly as read. A
payload error in the correctable codeword is removed under the check bits as
read, which makes that codeword clean, while an error in its check bits,
overall parity bit or pad is written as read. The bits written for each
codeword, by the error that it was read with, are listed below.

=======================================  ==================  =========================
Codeword as read                         Correctable unit    Uncorrectable unit
=======================================  ==================  =========================
no error                                 as read             as read
data or metadata bit flipped             corrected, clean    corrected under the check
                                                             bits as read, clean
ecc[j] flipped, j = 0 to 7               corrected, clean    as read, one error
ecc[8] (overall parity) flipped          corrected, clean    as read, one error
pad flipped (payload[134] of cw2, cw3)   corrected, clean    as read, one error
uncorrectable                            cannot occur        as read
=======================================  ==================  =========================

The responses, their order and latency, the DRAM traffic and the throughput
are those of release 1.1. Release 1.1 wrote the unit back exactly as read, all
576 bits, in every case of the first table. A single-bit error that the read
had corrected then went back into DRAM, where a second error in the same
codeword made the unit uncorrectable.

5 Ordering
==========

Requests to one unit take effect in arrival order, and their responses leave
in that order. Responses of different units may leave in any order. The rules
that give this order are listed below.

* A READ merges into the newest access of its unit only if that access is a
  READ of the same tag, its DRAM read has not issued and it holds fewer than 4
  requests. Otherwise the READ becomes a new access behind the newest one.
* WRITE and FILL never merge. Each queues behind the newest access of its unit.
* The DRAM read of an access issues only after the previous access to its unit
  has completed. A READ completes when its responses are handed to the egress,
  and a read-modify-write when its write-back has issued.
* The miss-status entry of a unit is held until any VICTIM that it produced has
  been handed to the egress. A later request for the victim line maps to the
  same unit, so its MISS can never overtake the VICTIM.
* All READs answered from one burst share one response slot. The slot is
  reserved when the DRAM read issues, written once and read by the egress once
  for each merged request.

The full list of cases where requests meet on one unit or resource, with the
outcome or the statement that the order is free, is in the Interface
specification, section 6.

6 Fill records
==============

A FILL answers an earlier MISS or WMISS. To keep a late FILL from installing
data older than a write that reached the unit in the meantime, every MISS and
WMISS hands out a fill record, and the FILL names it back by number and
generation. The rules are listed below.

* The block holds 16 records, each with a line address, a live bit and a 4-bit
  generation. A MISS or WMISS takes the next record round-robin, overwriting
  the oldest one, sets it live for its line and adds one to its generation.
  All MISS responses from one burst share one record and one generation.
* The notice returns the record number r and the new generation g (Interface
  specification, section 3.3). A FILL names r in ``noc_req_id[3:0]`` and g in
  ``noc_req_id[7:4]``.
* A FILL installs (line absent) only if record r is live, holds the FILL's
  line address and has generation g. Otherwise it is dropped like a FILL to a
  present line, and the unit is written back unchanged (section 4.1).
* A FILL that matches record r (live, same line, same generation) clears its
  live bit, whether it installs or finds the line present. A FILL that does
  not match leaves the record as it was, so a stale FILL cannot cost the
  record's own FILL its install.
* A FILL dropped by ``noc_rst_n`` has not used its record, and the record
  stays as it was. This holds both for a FILL still queued and for one whose
  read had issued and whose unit is written back unchanged.
* A WRITE that changes line X (a merge on a hit or a full-line install) clears
  the live bit of every record that holds X.
* Records are read and changed at the merge stage in burst order, so they
  follow the per-unit arrival order. ``ctl_rst_n`` clears every live bit.
  The generations and the round-robin position keep their values through
  ``ctl_rst_n`` alone and ``noc_rst_n`` alone, and both resets together clear
  them.

The generation closes the case in which record r is handed out again to the
same line while an old FILL with r is still in flight (section 18.4, M1). It
does not close it for good. Record r is handed out once every 16 notices, and
its 4-bit generation repeats after 16 hand-outs, so the pair (r, g) returns
after 256 notices. A FILL still in flight after 256 further notices can meet
its record live for its own line with its own generation, and install data
older than a write in between. The capacity side must keep every FILL's flight
shorter than that (Integration notes, section 5).

Because the sequence runs on through ``ctl_rst_n`` alone, a FILL sent before
that reset meets its record either not live or handed out again with a newer
generation, and is dropped, within the same bound. A record handed out for a
notice that a reset then drops before it leaves the block also counts towards
the 256. Both resets together start the sequence again at record 0,
and a FILL sent before them could match a record handed out after them, so
the capacity side must not deliver after that reset a FILL sent before it
(Integration notes, section 5).

7 Configuration
===============

CONFIG packets write the registers listed in the Interface specification,
section 4. There are two DRAM timing sets (A for 6.4 Gb/s, B for 4.8 Gb/s), a
CONTROL register with the rate select and an enable, and an INIT register.
Once the DFI initialization has completed, a CONFIG takes effect after every
earlier request has completed, and later requests start only after it has
taken effect. CONFIG sends no response.

After ``ctl_rst_n`` the timing sets hold their defaults (section 8.2), and the
controller waits for CONTROL with enable set before it starts the DFI. Until
the DFI initialization has completed, no DRAM command issues. Until a CONTROL
has started the DFI initialization, a CONFIG takes effect at once, ahead of
earlier requests. Those requests enter the miss-status file and the bank
queues and wait there, and the scheduler starts them once the DFI
initialization has completed. A CONFIG sent behind that CONTROL takes effect
once the initialization and every request ahead of it have completed. The
miss-status file takes at least 32 of the waiting requests, so a CONTROL sent
behind at most 32 other requests always takes effect. Behind more, the next
request waits at the decoder for a free entry, which no request frees before
the DFI has started, and the CONTROL behind it never takes effect, even if the
request port has taken it. CONTROL is accepted before the DFI initialization,
so a 4.8 Gb/s part is initialized directly at its own rate. An INIT that takes
effect before any CONTROL has started the DFI initialization is acknowledged
with no effect.

INIT with go set writes the all-zero unit into every unit of rows first to
last of every bank. Rows left open by earlier traffic are first closed with
one PREA, and refresh keeps running while INIT proceeds. The DRAM contents
are not trusted after ``ctl_rst_n`` until INIT has covered them. The normal
bring-up is therefore: write the timing sets if the defaults do not fit the
part, write CONTROL with the part's rate and enable set, then write INIT over
the rows in use.

8 DRAM interface
================

8.1 Command abstraction
-----------------------

The DFI is abstracted into a row channel and a column channel. Each cycle
carries at most one row command and one column command, and an activate can
issue in the same cycle as a column command. The commands are listed below.

===========  ======================================================
Command      Meaning
===========  ======================================================
ACT          open a row of one bank
PRE          close one bank
PREA         close every bank
REF          all-bank refresh
SRE, SRX     self-refresh entry and exit
RD           read one unit (two beats) from the open row
WR           write one unit (two beats) into the open row
===========  ======================================================

A command is issued at cycle T when it is on the pins during cycle T. Read data
is expected tRL cycles after RD, and write data is driven tWL cycles after WR.
The exact pin timing is in the Interface specification, section 5.

8.2 Timing parameters
---------------------

Every timing value is a count of ctl_clk cycles of its own rate. The rules and
the reset defaults of both sets are listed below. The nanosecond figures are
the defaults multiplied by 1.25 ns (set A) and 1.6667 ns (set B), which shows
that both sets describe the same part.

=======  ====================================  =========  =========  =========
Name     Rule                                  A, cycles  B, cycles  Time (ns)
=======  ====================================  =========  =========  =========
tRCD     ACT to RD or WR, same bank            12         9          15
tRP      PRE to ACT, same bank                 12         9          15
tRAS     ACT to PRE, same bank                 27         20         33.8/33.3
tRC      ACT to ACT, same bank                 39         29         48.8/48.3
tRRD     ACT to ACT, any bank                  4          3          5
tFAW     window holding at most 4 ACT          16         12         20
tRL      RD to first read beat                 16         12         20
tWL      WR to first write beat                8          6          10
tCCD     column to column                      2          2          2.5/3.3
tWR      write data end to PRE                 13         10         16.3/16.7
tRTP     RD to PRE                             6          5          7.5/8.3
tWTR     write data end to RD                  8          6          10
tRTW     RD to WR                              10         8          12.5/13.3
tRFC     REF to any command                    280        210        350
tXS      SRX to any command                    300        225        375
tREFI    refresh interval                      3120       2340       3900
=======  ====================================  =========  =========  =========

Counted from the WR command, WR to PRE is at least tWL + 2 + tWR, and WR to RD
at least tWL + 2 + tWTR, because the write data ends two cycles after it
starts. REF needs every bank precharged.

8.3 Scheduling
--------------

The open-row policy keeps a row open until a miss needs the bank or a refresh
needs every bank. Each cycle the column channel takes a write-back waiting in
the write-back buffer first, and otherwise the oldest row hit among the banks
whose timers allow it. While a write-back waits there, no RD issues, so the
WR follows the last RD once tRTW has passed and a row-hit stream cannot hold it
back. The row channel issues PRE or ACT for the oldest request whose bank has no
row hit queued ahead of it.

Each bank-queue entry carries an 8-bit arrival stamp, and the oldest-first pick
compares the stamps of the 16 bank candidates. A request can be passed by at
most 8 younger row hits to its bank, after which the bank serves it next.
While younger hits stay queued, it is passed by exactly 8. This
bound keeps every request from waiting without limit and keeps the live stamps
within half of the 8-bit range of each other.

A bank whose fused read has issued keeps a write-pending flag until its
write-back WR issues. While the flag is set, no PRE, PREA, ACT or REF goes to
that bank, and a PREA or REF waits until no bank has the flag. Without it, a
refresh or a row miss could close the row between the read and the write-back
of a read-modify-write.

The scheduler adds no delay of its own beyond the timing rules. A row-hit
stream on an open row issues one RD every 2 ctl_clk cycles with no larger gap.
A row miss to an idle bank takes the same pipeline delay in every bank, and a
PRE that waits on tRAS, tWR or tRTP issues in the first cycle that the rule
allows, in every bank alike.

8.4 Refresh
-----------

One REF is due every refresh interval, which is the larger of tREFI and the
floor tRFC + 2 + W / 8 (integer division), with W = 32 max(tCCD, 2) + tRCD +
tRAS + tRC + tRP + tRTP + tRL + tRTW + tWL + tWR + 18, all of the set in use.
W bounds the wait of a due REF behind INIT's 32 writes of two open banks, the
row and latency rules and the last write's recovery, taken one after another,
so no REF is postponed by more than 8 intervals and a backlog of REFs drains,
for every value that the registers can hold. A REF may be postponed while a
write-back is pending, by at most 8 intervals. With the defaults the floor is
310 cycles for set A and 235 for set B, so tREFI applies, and refresh takes
280 of every 3120 cycles, or 9.0% of the DRAM time. An interval near the floor with a long tRFC
leaves little DRAM time for requests.

9 Initialization and rate switch
================================

9.1 DFI initialization
----------------------

The first CONTROL with enable set starts the DFI at the selected rate. For the
4.8 Gb/s rate the clock mux is first moved to ``hbm_b`` and the switch is
confirmed by the mux status, so the initialization runs on the clock of the
part's own rate. The block then drives ``dfi_frequency`` with the rate and
asserts ``dfi_init_start``. It waits for ``dfi_init_complete`` low as the
acknowledgement, deasserts ``dfi_init_start`` and waits for
``dfi_init_complete`` to rise. ``dfi_init_complete`` low acknowledges
``dfi_init_start``, also when it has been low since reset.

9.2 Rate switch
---------------

A CONTROL with enable set and a rate different from the current one runs the
controller's own sequence:

1. Drain every access in flight and wait until every write-back has issued.
2. Issue PREA, then SRE.
3. On the old clock, drive ``dfi_frequency`` with the new rate and assert
   ``dfi_init_start``. Wait for ``dfi_init_complete`` to fall, then deassert
   ``dfi_init_start``.
4. Change the clock mux select and wait for the mux to report the new source.
5. Wait for ``dfi_init_complete`` to rise on the new clock.
6. Issue SRX, wait tXS of the new timing set and resume with that set.

The request port keeps accepting flits into the buffers during the switch.
Because the PHY is told of the change on the old clock before the mux moves,
no DFI output is launched by one clock while the PHY captures on the other.
The glitch-free mux stops the clock between the two sources, which keeps every
ctl_clk high and low phase at least as long as the shorter source phase
(625 ps). The rate-switch simulation checks this against the 500 ps limit, and
the Rate-switch record, section 3, gives the measured figure.

10 Resets
=========

10.1 Behaviour
--------------

Both resets are active low and asserted asynchronously. Each is released
through a synchronizer in every domain that it touches, and every register
behind it uses a synchronous reset. A reset of either domain clears both sides
of every crossing FIFO through a clear-request and acknowledge handshake. The
side in reset latches the request, and the ctl side is held until the noc side
acknowledges, so a stalled response packet cannot leave the crossing FIFOs half
cleared. No port accepts a transfer while the logic behind it is in reset. What
each reset does is listed below.

================  ===========================================================
Reset             Effect
================  ===========================================================
ctl_rst_n alone   The noc side learns of the reset through a synchronizer,
                  and for up to 7 noc_clk cycles after the assertion (ctl_clk
                  on hbm_b, the slower rate) the request port may still take
                  the first flit of a new packet and the response port may
                  still start a response packet. The noc side then reaches a
                  packet boundary. It finishes a response packet in progress,
                  accepts and discards the rest of a request packet that has
                  started, then holds noc_req_ready low and rebuilds the
                  write-slot free list. Requests accepted earlier may get no
                  response, and the responses sent are complete and correct.
                  The clock mux returns to hbm_a, the DRAM contents are lost
                  (dirty lines included), and the controller waits for
                  CONTROL and INIT.
noc_rst_n alone   The noc ports drop partial packets, and the router port
                  must be reset with them. The controller learns of the
                  reset through a synchronizer a few ctl_clk cycles after the
                  assertion. Queued requests not yet issued to DRAM are
                  dropped, among them a CONFIG that has not begun, while an
                  INIT that is writing and a rate switch past its SRE
                  complete. A read-modify-write whose burst reaches the
                  merge stage after the controller sees the reset writes the
                  unit back unchanged (section 4.1), with no merge, no victim
                  and no read of the write-data buffer. One whose burst
                  reaches it earlier completes merged, with its VICTIM. A
                  READ whose DRAM read issued before the reset gets its
                  response or none (free), and a notice lost this way has
                  used its fill record. Victims not yet reported sent are
                  sent again in their original order, and their last flits
                  have been taken by the NoC before noc_req_ready rises.
                  Dirty data in DRAM is kept.
Both together     Both pins low at the same time. Both of the above, the
                  DRAM contents are lost, and the fill records start again
                  at record 0 (section 6). An overlap of 20 ns or more
                  counts as together, and one shorter than a flop's setup
                  and removal time may count either way.
================  ===========================================================

The promise that no NoC packet is cut holds for ``ctl_rst_n`` alone.
``noc_rst_n`` resets the NoC ports themselves, so both ends drop their partial
packets. ``noc_req_ready`` is low while either side is in reset or in the
handshake, and it rises in the first cycle in which the request port can take
a flit.

A victim is reported sent only when the NoC has taken the last flit of its
VICTIM, and not when that flit reaches the port register. A VICTIM waiting at
the port when ``noc_rst_n`` arrives is therefore sent again. After
``noc_rst_n`` the request port stays closed until the resent VICTIMs have left
the port (the response FIFO and the egress are empty), so ``noc_rsp_ready``
held low at that time delays the rise of ``noc_req_ready``. The MISS of a
READ sent in the first ready cycle therefore follows every resent VICTIM.

10.2 Minimum length
-------------------

Either reset must be asserted for at least 20 ns. The handshake between the
domains runs after release and does not add to this figure. For ``ctl_rst_n``
the worst case is ctl_clk running from ``hbm_b``, the slowest clock, when the
reset arrives. The steps it must clear are counted below in ``hbm_b`` cycles
(1.6667 ns), with ``hbm_a`` steps counted at the ``hbm_b`` period for margin.

=====================================================  =======
Step                                                   Cycles
=====================================================  =======
unknown phase of the assertion                         1
mux select register reset on a ctl_clk edge            1
leg b enable synchronizer clears (2 stages)            2
leg b clock gate closes                                1
leg a enable synchronizer sets (2 stages)              2
leg a clock gate opens                                 1
ctl registers see two edges of the new clock           2
ctl data synchronizers flush their two stages          2
Total                                                  12
=====================================================  =======

Twelve cycles of ``hbm_b`` are 20.0 ns. For ``noc_rst_n`` the slowest clock
that it must clear is ``noc_clk`` (1 ns). One edge for its registers and the
latched clear request, two for its data synchronizers and one for the unknown
phase make 4 cycles, and the same 20 ns figure
(20 cycles) is specified so that one length serves both resets. A shorter
reset is not supported.

With a PHY that ``ctl_rst_n`` does not reset, ``ctl_rst_n`` must also stay
asserted until the read beats of every RD issued before it have arrived,
tRL + 1 cycles after the last RD, which 20 ns covers for a tRL of up to
20 ns (Interface specification, section 5.1). A beat that arrives after the
release is taken as part of the next burst. It must also stay asserted until
the PHY has finished any initialization or frequency change that
``dfi_init_start`` started before the reset, with ``dfi_init_complete`` high
(Interface specification, section 5.3). After the release the block takes
``dfi_init_complete`` low as the acknowledgement of its next
``dfi_init_start`` (section 9.1), so a handshake that the reset cut short
would be taken for the acknowledgement and completion of the next one.

11 Clocking
===========

The clocks are listed below.

==========  =====================  =================  ================================
Clock       Source                 Period             Use
==========  =====================  =================  ================================
hbm_a       PHY pin, south         1.250 ns           6.4 Gb/s rate
hbm_b       PHY pin, south         1.6667 ns          4.8 Gb/s rate, async to hbm_a
ctl_clk     mux of hbm_a, hbm_b    1.250 or 1.6667    controller, DFI ports
noc_clk     fabric, north          1.000 ns           NoC ports, async to all
scan_clk    tester, west           10 ns              scan shift only
==========  =====================  =================  ================================

The ctl_clk mux (``u_clock_mux``) has two legs built and routed alike. Each leg
is an integrated clock gate (``u_icg_a``, ``u_icg_b``) whose enable comes from a
two-stage synchronizer clocked by that leg's own clock. Leg a's synchronizer
takes ``sel_a`` and not ``b_on``, and leg b's takes not ``sel_a`` and not
``a_on``, where ``a_on`` and ``b_on`` are the last synchronizer stages. The
gated clocks are ORed (``u_or``), and a test mux (``u_scan_mux``) then selects
``scan_clk`` when ``scan_mode`` is 1. The select register is in the ctl domain
and resets to ``hbm_a``, and ``a_on`` and ``b_on`` return to the ctl domain
through synchronizers. ``noc_clk`` has its own test mux
(``u_noc_clock_mux/u_scan_mux``). Both PHY clocks run in both functional modes.

The three modes are listed below.

============  ===================================================
Mode          Clocks
============  ===================================================
func_6400     ctl_clk from hbm_a at 800 MHz, noc_clk at 1 GHz
func_4800     ctl_clk from hbm_b at 600 MHz, noc_clk at 1 GHz
scan_shift    scan_clk at 100 MHz on every scan flop
============  ===================================================

With ``scan_mode`` at 1 every register runs on ``scan_clk``, the reset
synchronizers hold their resets released, and ``hbm_a``, ``hbm_b`` and
``noc_clk`` have no effect. Every DFI and NoC output then changes only on a
rising edge of ``scan_clk``.

``func_4800`` also serves the thermal-throttle state. ctl_clk is a generated
clock on the mux output with ``hbm_a`` or ``hbm_b`` as master. Everything after
the mux is common to both rates, so the 20 ps match between the ``hbm_a`` and
``hbm_b`` latencies at the DFI port registers depends only on the two legs. One
tree serves both rates and shift, so hold is repaired and checked in all three
modes at the fast corner.

The tree is built from SLVT buffers, BUFx6f to BUFx16f, each sized by its
load, and the mux legs and the test muxes are SLVT cells too. No other cell
may be SLVT except clock gates. Most leaves drive a BUFx6f's load: with
BUFx12 as the smallest cell every leaf was a BUFx12f, and the clock network
drew 4.50 mW at TT in release run 1.3c against 4.16 mW in run 23a. The tree
builder gives each clock gate its size and threshold. A gate whose enable
keeps less than 20 ps of setup slack after the repair at the tree takes the
SLVT flavour of its size: the LVT gate of the NoC response egress has 83 ps
of setup time at SS against 65 ps (sign-off of runs 23a and 23b). In LVT the
latest ctl_clk pin came 423 to 427 ps after the PHY pins at SS, against 420 ps
(run 6); in SLVT the tree builder's latency fell by about 60 ps (run 8). The
legs (ICGx4), their OR (OR2x6) and both test muxes are sized before the tree
is built and kept from every later step, so that the two legs stay alike and
the ctl_clk test mux stays beside them.

In scan shift, ``scan_clk`` is one domain over both trees, and the 80 ps skew
holds over all its sinks. The ctl_clk tree is the deeper of the two (run 11:
scan_clk reached the noc_clk flops from 291 ps and the ctl_clk flops from
319 ps at SS, a spread of 97 ps over both). One BUFx2 buffer stands ahead of
the noc_clk test mux's scan input, where no functional clock passes, and takes
that tree later in shift only. Releases 1.0 to 1.2 had two (34 ps at FF on the
clock path of a noc_clk flop in the release 1.0 layout). On release 1.3's
layout two made the noc_clk tree the later one by 24 ps at SS, and scan_clk
spread over 73.7 ps (run 1.3c); one gave 50.5 ps (run 23). A third was tried
for release 1.1 and dropped (run 18b): the NoC input ports in shift are timed
from the mean arrival of all scan flops, which lie mostly on the ctl_clk tree,
so every NoC input register then needed about 12 ps more hold delay.

The macro clock pins are taken off the tree builder's macro tree and each
gets a buffer of its own beside the macro, driven from the nearest branch
net of the register tree (the level above the leaf buffers). A branch net
takes macro buffers only while it drives fewer than 12 cells. Without that
bound one level-5 buffer drove 7 leaf buffers and 11 macro buffers on 94 fF
in release 1.0, and its leaves and the write-data macros' read clocks were
the latest sinks of ctl_clk and of scan_clk by about 12 ps.

The 16 scan chains are split between the trees in proportion to their flops
(14 on ctl_clk, 2 on noc_clk) and stitched once the tree is built: depth first
through the tree, the flops of one leaf net in a row and then the nearest
branch, cut into chains of equal length. Most links then join flops of one
leaf, so shift needs few hold buffers. No chain ends on a synchronizer's first
stage.

The clock targets are listed below.

==================================  ===================================
Target                              Limit
==================================  ===================================
Skew per domain and mode            80 ps
Insertion, PHY pin through the mux  420 ps
Insertion, noc_clk                  350 ps
hbm_a and hbm_b latency match       20 ps at the DFI port registers
==================================  ===================================

12 Units and pipeline
=====================

12.1 Units
----------

The units, their clocks and a first estimate of their size are listed below.

===============  =======  ============================================  ===========
Unit             Clock    Job                                           Cells (est.)
===============  =======  ============================================  ===========
noc_ingress      noc      port registers, flit assembly, free list,     3,000
                          write-data buffer writes
noc_egress       noc      header pop, response buffer reads, flits      2,000
crossing FIFOs   both     four Gray-pointer FIFOs                       1,500
req_decode       ctl      address fields, CONFIG registers              1,500
mshr             ctl      32 entries, per-unit lists, merging           11,000
bank_queue       ctl      16 banks, row-hit flags, arrival stamps       7,000
scheduler        ctl      timers, pick and issue, refresh, sequences    8,000
read_path        ctl      DFI read registers, decoders, tag check       9,000
merge_path       ctl      merge, encoders, DFI write registers          9,000
clocks, resets   all      clock muxes, synchronizers                    500
Total                                                                   52,500
===============  =======  ============================================  ===========

The estimate totals 52,500 cells at depth 4, and each step of
``BANK_QUEUE_DEPTH`` moves it by about 1,500 cells. The first synthesis gave
72,248 cells at depth 4, far above the estimate, so the depth is set to 3, the
nearest allowed value to the 50,000-cell plan. The unit figures in the table
remain estimates.

12.2 Read path
--------------

The path from a DFI read beat at the port to the line written into the
response buffer takes at most 6 ctl_clk cycles without contention, because the
write-back of a fused read-modify-write is scheduled against it. The stages are
listed below.

=====  ========================================================
Cycle  Work
=====  ========================================================
0      beat 0 registered at the port
1      beat 1 registered, beat 0 syndromes
2      beat 0 corrected, tag checked, beat 1 syndromes
3      beat 1 corrected
4      merge with the write data, victim select
5      response and victim buffer writes, encode
6      unit in the write-back buffer, ready for its WR
=====  ========================================================

A DRAM read issues only with a response slot reserved for its burst, and for
WRITE and FILL also a write-back buffer entry and a victim credit. The
scheduler picks and issues one command a cycle across the 16 queues. Its
candidates, row-hit flags, timer flags and the 16 x 16 stamp comparison are
registered one cycle ahead. The miss-status file compares a request against
every entry in one cycle and acts in the next, with a bypass for a request to
the unit changed by the one ahead of it.

13 Memories
===========

All macros are the kit's and sit behind wrappers. They have typical timing
views only, so sign-off applies a 10% derate and their figures are estimates.
The macros are listed below.

=================  ==================  =====  ============  ====================  ================
Use                Macro               Count  Size (um)     Clocks                Contents
=================  ==================  =====  ============  ====================  ================
Write data         fakeregfile_128x64  9      8.36 x 33.6   write noc, read ctl   128 x {be, data}
Responses          fakeregfile_64x64   8      8.36 x 28.0   write ctl, read noc   64 x 512 bits
Victims            fakeram7_64x256     2      33.25 x 46.8  ctl                   64 x 512 bits
=================  ==================  =====  ============  ====================  ================

The write-data word is 576 bits, ``{be[63:0], data[511:0]}``, which fills the
9 x 64 bits exactly. The macro area is 9 x 280.9 + 8 x 234.1 + 2 x 1,556.1,
or 7,513 um2. Pins are on the left edge on M4, M1 to M4 are blocked over each
macro, and each macro input needs about 50 ps of hold at every corner.

14 Floorplan
============

14.1 Outline
------------

The outline is an L: a bounding box W x H with a southeast notch of
W/4 x H/3 removed for the PHY's clock generator and calibration block. No shape
of the block enters the notch on any layer. The core area is therefore
11/12 of W x H.

The first outline follows from an estimated 8,500 um2 of cells and 7,513 um2
of macros at 53% utilization. That needs (8,500 + 7,513) / 0.53 = 30,213 um2
of L-shaped core, or a 32,960 um2 bounding box. The width is set by the south
edge, where the DFI pins have only the west three quarters. The first outline
is 245 x 135 um (33,075 um2, core 30,319 um2, 52.8%), with a notch of
61.25 x 45 um. It is recomputed from the first synthesis and frozen at RTL
freeze. The frozen outline (commit f384580) is 273.024 x 150.66 um with a
notch of 68.256 x 50.22 um.

14.2 Pins
---------

The pin groups and their edges, as planned on the first outline, are
listed below. The release LEF has 617 south, 665 north and 36 west pins
(views check of the release run), and the integration notes
give the final groups, extents and pitches in section 6.2.

============================  ========================================  =====
Edge                          Group                                     Pins
============================  ========================================  =====
South, west three quarters    dfi_rddata, dfi_wrdata, enables, valid    579
South, east end               row and column commands, init, frequency  45
South, by the notch           hbm_a, hbm_b                              2
North, west half              noc_req_*                                 350
North, east half              noc_rsp_*                                 320
North, centre                 noc_clk, noc_rst_n                        2
West                          ctl_rst_n, scan_*                         36
============================  ========================================  =====

The 624 south pins share 183.75 um, a pitch of 0.29 um, and the 672 north pins
share 245 um, a pitch of 0.36 um. The DFI data pins are ordered by DQ pin, each
pin's read and write bits side by side, so that the read and write halves of a
codeword slice sit over the same cells.

14.3 Regions
------------

The regions follow the data flow from the DFI pins in the south to the NoC
pins in the north. The floorplan script sizes each region from its units'
synthesized area, and the figures below are first values.

==================  =========================================  ==============================================
Region              Place and size                             Contents
==================  =========================================  ==============================================
North band          full width, top 40 um                      NoC port registers, then one macro row
South band          west of the notch, bottom 10 um            DFI port registers, command registers at the
                                                               east end
Datapath band       west of the notch, 35 um above the south   decoders, tag check, merge, encoders in two
                                                               halves over their pins
Victim and writers  west, between datapath and north band      both victim macros against the west edge
Control             x = 110 um to the east edge, above the     mshr, bank queues, scheduler (about 4,300 um2
                    notch                                      in about 7,000 um2)
Notch corner        south edge at the notch                    clock mux, ctl_clk trunk towards the sinks
==================  =========================================  ==============================================

The north macro row holds the 9 write-data macros in the west half under the
request pins and the 8 response macros in the east half under the response
pins. The macros face each other in pairs across common pin channels of about
6 um. The write row is 9 x 8.36 + 5 x 6 = 105 um wide within its 122.5 um, and
the response row 8 x 8.36 + 4 x 6 = 91 um. The macros are 33.6 um tall, so the
40 um band leaves about 6 um for the port registers. The two victim macros
(66.5 x 46.8 um together) fit the 50 um between the datapath band (top at
45 um) and the north band (bottom at 95 um). Macro orientation is R0 or MY only.

15 Power grid
=============

The grid uses M1 and M2 rails under the standard cells, M5 straps over the
macros to reach their M4 supply pins, M6 and M7 straps, and M8 and M9 meshes.
Signals use M1 to M7 only. The block is fed at the bumps of the accelerator's
flip-chip field, which stand 50 um apart for each rail in rows 25, 75 and
125 um from the south edge. The VDD columns lie 12.5 um plus a multiple of
50 um from the west edge and the VSS columns 25 um further east. Between the
outermost columns every point of the core lies within 25 um of a column of
each rail. At the edges the VSS columns leave more, because the core reaches
36.4 um west of the first VSS column and 34.4 um east of the last. No bump
lands in the notch, so each rail has 14 to 16 feed points. The requirements do
not give the field, so it is an assumption of the IR analysis that chip
integration must confirm (Integration notes, section 6.3).

The technology limits M8 and M9 straps to 2 um, and both layers have about
0.4 ohm a square, so each is a mesh of 2 um straps. The M9 pitch is 50/7 um,
so that every bump column falls on the middle of an M9 strap of its own
rail. The M8 pitch is 50/8 um, so that every bump row falls on the middle of
the 1.125 um gap between a VSS and a VDD strap, and the V8 arrays of both
rails reach 0.44 um under each 2 um bump landing. In the IR analysis a
write-data macro draws about 6 mW (8.5 mA), its typical Liberty power and the
specified 1.0 mW, through M6 straps 0.288 um wide. M7 therefore has a pair
every 5.4 um, which puts one M7 strap of each rail within 2.7 um of any point
of a macro. Over each macro the M5 straps stand at half the pitch of the
standard-cell area, to drop onto the macro's M4 supply pins. The straps of
the layers are listed below.

=====  ========  ============  ============================
Layer  Width     Pitch (pair)  Direction
=====  ========  ============  ============================
M5     0.12 um   5.4 um        vertical, over standard cells
M5     0.12 um   2.7 um        vertical, over each macro
M6     0.288 um  5.4 um        horizontal
M7     0.544 um  5.4 um        vertical
M8     2.0 um    6.25 um       horizontal
M9     2.0 um    7.1428 um     vertical, under the bumps
=====  ========  ============  ============================

The limit is 3% of the supply per rail at the workload's power. The macros
add 2 x 2.0 + 9 x 1.0 + 8 x 0.7 = 18.6 mW. The sign-off tool measured 116 mW
for the whole block at its typical corner (run 9), about 2.8 W/mm2 over the
core. With M8 and M9 straps of 1.6 um at 21.6 and 50 um pitches, the drop was
13.0% on VDD and 12.7% on VSS. The meshes above brought it to 2.8% and 4.7% on
a copy of the run 9 layout with the bump columns at 25 and 50 um, whose worst
point on VSS was the north-west macro, 41 um from its nearest VSS column.
That led to the columns at 12.5 and 37.5 um, with which run 11 read 2.26% on
VDD and 3.71% on VSS. Of the 116 mW, the macros draw 108 mW (Liberty's
figures plus those above), 99 mW of it in the north band. With M7 at 10.8 um
and M8 at 6 um, a third of the worst VSS drop fell within 8 um of its macro,
and the V8 arrays ended at the edge of the north row's VSS bumps, where the
sign-off solver did not join the M9 strap to the feed point. The grid above
reads 2.02% on VDD and 2.35% on VSS on the routing of run 12.

16 Timing budget
================

16.1 Register to register
-------------------------

The budgets at the slow corner (SS, 0.63 V, 100 C) with 5% OCV are derived
below. The setup uncertainty is 3% of the period, and a scan flop's
clock-to-output and setup take about 90 ps.

==============  ======  ===========  ====================  ===============
Clock           Period  Uncertainty  Left after flop       Left after OCV
==============  ======  ===========  ====================  ===============
ctl_clk, 6400   1250    37.5         1122.5                1069
ctl_clk, 4800   1666.7  50           1526.7                1454
noc_clk         1000    30           880                   838
==============  ======  ===========  ====================  ===============

All figures are in ps, and the last column divides by 1.05. At 800 MHz about
1,069 ps is some 30 cell delays with wire. The known long paths are pipelined
from the start: the scheduler pick, the syndrome and the correction in separate
stages, the miss-status compare with its action in the next cycle, and the
merge to encode path.

16.2 Ports
----------

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay is not taken from them, but each port register's distance from
the mean is. The budgets left inside the block are derived below.

=============  ===========  ===========  ===========  =========
Port group     Mode         External     Uncertainty  Internal
=============  ===========  ===========  ===========  =========
DFI inputs     func_6400    437.5 (35%)  37.5         775
DFI outputs    func_6400    500 (40%)    37.5         712.5
DFI inputs     func_4800    583.3 (35%)  50           1033.3
DFI outputs    func_4800    666.7 (40%)  50           950
NoC inputs     both         550          30           420
NoC outputs    both         500          30           470
=============  ===========  ===========  ===========  =========

All figures are in ps. From the 470 ps of a NoC output are taken the port
register's clock-to-output into the 10 fF load, its distance from the mean
clock arrival (at most the 80 ps skew) and the wire to the pin. NoC port
registers therefore sit within a few microns of their pins and drive the port
through a buffer sized for the load. A macro read (218 ps in the macros' typical Liberty view, 240 ps with
their 10% derate) goes
straight into a register. Hold uncertainty is 8 ps in every mode.

16.3 Hold
---------

Hold is repaired at FF in all three modes against the SDC's 8 ps of
uncertainty, after the tree and again on global routes, ahead of setup
repair there. The routed database is then extracted, and an ECO stage
buffers the ends left under 5 ps and routes only the changed nets. The 5 ps
cover the difference between the flow's extraction and the sign-off's
(0.4 ps at FF in run 12) and leave a little for the block's clock pins at
the top. Run 12 repaired with 15 ps in hand before routing and its chains in
placement order, and needed 16,850 hold buffers.

The short ends are of three kinds. An input port register whose leaf is
later than the mean arrival needs its lateness, the 8 ps and the 5% derate
of its clock path, about 30 to 45 ps at FF. A macro input needs 50 ps of
hold in the macro's model at every corner, against 45 to 65 ps of
clock-to-output and mux delay at FF. Paths between leaves inside the logic
need little (381 of release 1.0's 8,053 hold buffers). One HB4xp67 gives
34 to 40 ps at FF, three or four BUFx2's worth, so it is the one cell that
hold repair may add besides the ordinary buffers, and no other step may use
it. The repairs before the ECO aim just under 0 ps, so that they pad no end
that meets hold already; padding there took more cells than the ECO's own
(run 19). The port registers stay at the tree's mean arrival: an early
branch would move the hold to the macro inputs and beat registers behind
them, break the 80 ps skew limit beyond about 25 ps and part the DFI read
registers from the write and command registers (design review, rows 14 to
17).

17 Port drivers and loads
=========================

The port environment used for timing is listed below.

==================  ================================================
Ports               Environment
==================  ================================================
Every input         driven by a BUFx4 of the kit
DFI outputs         3 fF load, the adjacent PHY
NoC outputs         10 fF load, across the channel to the router
==================  ================================================

Every data port is registered at the block edge with no logic before or after
the register, and every ready output comes from a register.

18 Protocol model check
=======================

18.1 Models
-----------

The ordering and replay rules were model-checked in Murphi before the RTL of
the miss-status file, bank queue and scheduler. ``make model`` builds both
models into ``build/model`` and runs each with a limit of five minutes. The
models are listed below.

==============  ==============================================================
Model           Scope
==============  ==============================================================
request.m       Request and response messages of one unit holding two lines,
                with the capacity side, fill records and their generations,
                victims and noc_rst_n.
                A response that the requester does not expect is an error.
pipeline.m      The miss-status file (3 entries, stage 1 compare, stage 2
                action and its bypass), one bank queue of depth 2, the
                scheduler with write-pending, refresh and the row-hit bound
                (1), response slots (2), one write-back entry, one victim
                credit, the header queue (4) and the read stages 0 to 6,
                cycle by cycle. Lines 0 and 1 share unit 0, line 2 is unit 1
                in another row of the same bank.
==============  ==============================================================

Both check ownership and data (no dirty value is lost, every unit read and
every DATA holds the newest value, every MISS is answered from capacity memory
with the newest value), order (per-unit arrival order, response order, VICTIM
before a later MISS of the same line, fill records) and deadlock. A deadlock is
a state from which no rule changes the state. Rumur's liveness check was tried
and ran past the limit, so it is not used.

18.2 What they leave out
------------------------

The sizes were cut until each run finished within five minutes. The cuts and
what they leave out are listed below.

===========  ==================================================================
Model        Left out
===========  ==================================================================
request.m    One request channel place, two accesses of two READs each, two
             response channel places, two fill records of three generations
             (the block has 16 of 16), one FILL held by the capacity side, two
             writes, one noc_rst_n pulse. ctl_rst_n, ECC errors and CONFIG
             are not modelled. An access is decided in one step at its
             completion.
pipeline.m   Five requests and one refresh a run, two writes, one bank. FILL,
             resets, ECC errors and CONFIG are not modelled (a FILL takes the
             pipeline path of a full WRITE). DRAM timers are abstracted to
             tCCD, tRCD and a one-cycle read latency.
===========  ==================================================================

18.3 Results
------------

The runs are listed below. The two committed models' times are those of
``make model`` in the release run, and the variants' are from their own runs
of the same model files. The variants are the listed models with one
constant changed. ``RECORD_GEN`` is true in the committed model, which is the
design as built, and the run without it is kept as the record of M1. The
LINK_BYPASS run is an earlier run of the same pipeline.m.

====================================  ==========  ===========================================
Run                                   States      Result
====================================  ==========  ===========================================
request.m                             24,261,346  no error, 67 s on four threads
pipeline.m                            5,073,763   no error, 43 s on four threads
request.m, RECORD_GEN false           560,570     FILL installs old data (M1)
request.m, EARLY_READY true           165,087     MISS answered with old data (M3)
pipeline.m, LINK_BYPASS false         871,059     deadlock (M2)
====================================  ==========  ===========================================

The states of a failing run are those explored when the error was found.

18.4 Findings and decisions
---------------------------

The counterexamples are written up as bench cases in the design review (rows
M1 to M3), which also gives their bench status. The findings, and what the
writer had to decide where this specification was silent, are listed below.

* M1. A record number is reused for the same line while an old FILL is in
  flight. A READ of X misses and the capacity side holds a FILL with the old
  data. X is then written, evicted and written back to capacity memory, and two
  more MISSes of X bring the round-robin pointer back to the same record, live
  for X again. The old FILL installs stale data. The model passes with a
  generation in each record, bumped at every use, returned in the MISS and
  named by the FILL, and with the capacity side discarding a held FILL once a
  later notice names the same record. The block now carries this generation
  (section 6), 4 bits wide, so the residual case of section 6 needs 256
  notices.
* M2. A request that stage 2 links behind an entry in the cycle that entry
  completes never becomes head, and its unit stalls. The model makes the new
  entry head in that case. The RTL does the same, because stage 2 does not
  link behind an entry that is freed in that cycle.
* M3. If ``noc_req_ready`` rises after ``noc_rst_n`` before the retained
  victims are handed to the egress, a READ of a victim line gets its MISS
  first and is answered from stale capacity memory. This confirms the rule of
  section 10.1.
* Stage 2 takes only the match vector from stage 1 and reads every other entry
  field (valid, issued, request count, successor) from the current registers.
  A freed entry is masked by its valid bit, and the only allocation between
  the stages is stage 2's own, which the bypass covers.
* A READ may merge in the cycle in which its entry's DRAM read issues. The ids
  are read at the merge stage, so the merged request is answered from the
  burst, and its header place was reserved at issue (4 for every burst).
* The RD issue condition counts both the headers already queued and those
  reserved by bursts in flight against the header queue.
* A PRE for the oldest request waits while a younger row hit of the same bank
  can issue, until the oldest has been passed the bound's number of times.
* A partial WRITE that misses is not written around to capacity memory. The
  capacity side answers a WMISS with a FILL and repeats the write, because a
  write-around could be overwritten by an older FILL whose record is still
  live.
* Only a FILL that matches its record clears it. A first version cleared the
  named record on any FILL, and the random bench runs (seeds 5, 6 and 7)
  showed a stale FILL costing the right FILL its install. The request model
  clears on a match only. A FILL dropped by ``noc_rst_n`` changes no record,
  in the block and in the model.
* A VICTIM sent again after ``noc_rst_n`` repeats a write that capacity memory
  may already hold. The repeats come in the original order, so the last write
  of each line is the newest.
