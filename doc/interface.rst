.. ============================================================================
.. interface.rst : ports, packets and registers of hbm_dcc
.. ============================================================================

###############################
hbm_dcc interface specification
###############################

1 Overview
==========

hbm_dcc has a request port and a response port on the NoC side (``noc_clk``),
a DFI command and data interface on the PHY side (``ctl_clk``), two resets and
the scan pins. This document gives everything that can be seen at those ports
and registers. Line format, address map and the outcome of each operation are
defined in the Specification, sections 2 to 6, and are used here without
repetition.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

==========  ===  =====  ========  ==================================================
Port        Dir  Width  Clock     Meaning
==========  ===  =====  ========  ==================================================
hbm_a       in   1                PHY clock, 800 MHz (6.4 Gb/s)
hbm_b       in   1                PHY clock, 600 MHz (4.8 Gb/s)
noc_clk     in   1                NoC clock, 1.0 GHz
scan_clk    in   1                tester shift clock, 100 MHz
ctl_rst_n   in   1      async     ctl-domain reset, active low
noc_rst_n   in   1      async     noc-domain reset, active low
scan_en     in   1                scan shift enable, 0 in function
scan_mode   in   1                scan test mode, 0 in function
scan_in     in   16     scan_clk  chain inputs
scan_out    out  16     scan_clk  chain outputs
==========  ===  =====  ========  ==================================================

2.2 Request port
----------------

The request port is listed below. All its signals are sampled on ``noc_clk``.

=============  ===  =====  ==================================================
Port           Dir  Width  Meaning
=============  ===  =====  ==================================================
noc_req_valid  in   1      flit valid
noc_req_ready  out  1      flit accepted when valid and ready are both 1
noc_req_last   in   1      last flit of the packet
noc_req_op     in   2      0 READ, 1 WRITE, 2 FILL, 3 CONFIG
noc_req_id     in   8      requester id (FILL: record [3:0], generation [7:4])
noc_req_addr   in   46     line address A (CONFIG: register index in [3:0])
noc_req_be     in   32     byte enables of this flit's 32 bytes
noc_req_data   in   256    flit data (CONFIG: value in [63:0])
=============  ===  =====  ==================================================

2.3 Response port
-----------------

The response port is listed below. All its signals are driven on ``noc_clk``.

=============  ===  =====  ==================================================
Port           Dir  Width  Meaning
=============  ===  =====  ==================================================
noc_rsp_valid  out  1      flit valid
noc_rsp_ready  in   1      flit taken when valid and ready are both 1
noc_rsp_last   out  1      last flit of the packet
noc_rsp_type   out  3      0 DATA, 1 MISS, 2 WMISS, 3 VICTIM, 4 ERROR
noc_rsp_id     out  8      id of the request (VICTIM: 0)
noc_rsp_addr   out  46     line address (VICTIM: the victim line)
noc_rsp_data   out  256    flit data
=============  ===  =====  ==================================================

2.4 DFI
-------

The DFI ports are listed below. All are sampled or driven on ``ctl_clk``, and
every one goes straight into or out of a port register.

=================  ===  =====  ==================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==================================================
dfi_row_valid      out  1      row command valid
dfi_row_cmd        out  3      1 ACT, 2 PRE, 3 PREA, 4 REF, 5 SRE, 6 SRX
dfi_row_bank       out  4      bank of ACT and PRE
dfi_row_addr       out  14     row of ACT
dfi_col_valid      out  1      column command valid
dfi_col_cmd        out  1      0 RD, 1 WR
dfi_col_bank       out  4      bank of RD and WR
dfi_col_addr       out  4      unit slot within the open row
dfi_rddata_en      out  1      read data expected (two cycles a burst)
dfi_rddata         in   288    read beat
dfi_rddata_valid   in   1      read beat valid
dfi_wrdata_en      out  1      write beat valid
dfi_wrdata         out  288    write beat
dfi_init_start     out  1      initialization or frequency-change request
dfi_frequency      out  2      0 for 6.4 Gb/s (hbm_a), 1 for 4.8 Gb/s (hbm_b)
dfi_init_complete  in   1      PHY ready, falls to acknowledge dfi_init_start
=================  ===  =====  ==================================================

Command codes 0 and 7 of ``dfi_row_cmd`` are never driven. Fields of a command
are meaningful only while its valid is 1.

3 Packets
=========

3.1 Handshake
-------------

A flit moves when valid and ready are both 1 at a rising edge of ``noc_clk``.
A sender must not withdraw a flit or change its payload while valid is 1 and
ready is 0, and valid must not wait for ready. The block keeps the same rule
on the response port. Idle cycles may appear between the flits of one packet
on either port. ``noc_req_ready`` comes from a register and may fall at any
cycle when the buffers fill.

3.2 Request packets
-------------------

The length of a request packet is fixed by its operation. The request packets
are listed below.

=========  =====  ==============================================================
Operation  Flits  Contents
=========  =====  ==============================================================
READ       1      op, id, addr. be and data are ignored.
WRITE      2      op, id and addr on flit 0. Flit 0 carries line bytes 0 to 31
                  with their byte enables, flit 1 bytes 32 to 63 with theirs.
FILL       2      op and addr on flit 0, fill record in id[3:0] and its
                  generation in id[7:4]. Line bytes as for WRITE. be is
                  ignored, and every FILL is a full line.
CONFIG     1      op, register index in addr[3:0], value in data[63:0].
=========  =====  ==============================================================

``noc_req_last`` must be 1 on the last flit and 0 on the first flit of a
two-flit packet. ``noc_req_op`` must be repeated on flit 1. id and addr are
taken from flit 0, and on flit 1 they are ignored. Byte enable bit k of flit f
covers line byte 32f + k. A WRITE is full when all 64 byte enables are 1, and
partial otherwise. Every bit of addr above [3:0] for a CONFIG is ignored. An
ERROR for a FILL returns the FILL's id, which is its record and generation.

3.3 Response packets
--------------------

The response packets are listed below. type, id and addr are valid on every
flit of a packet and equal on both flits of a two-flit packet.

=========  =====  ===================================  =========================================
Type       Flits  id, addr                             Data
=========  =====  ===================================  =========================================
DATA       2      request id and address               bytes 0 to 31, then 32 to 63
MISS       1      request id and address               data[4] = 1, data[3:0] = record,
                                                       data[8:5] = generation
WMISS      1      request id and address               data[4] = 1, data[3:0] = record,
                                                       data[8:5] = generation
VICTIM     2      id 0, address {old tag, unit index}  victim bytes 0 to 31, then 32 to 63
ERROR      1      request id and address               0
=========  =====  ===================================  =========================================

Data bits not named in the table are 0. The record and generation in a MISS
or WMISS are those of the fill record of the Specification, section 6. The
generation is the record's count of hand-outs, modulo 16, since both resets
were last asserted together, so the first notice with a record after them
carries generation 1. Neither reset alone restarts the count. All MISS responses
from one burst name the same record and generation. The FILL that answers the
notice copies data[3:0] into id[3:0] and data[8:5] into id[7:4].

4 Configuration registers
=========================

4.1 Register map
----------------

A CONFIG packet writes one 64-bit register. The registers cannot be read back,
and writes to the indices not listed (3, 7 and 10 to 15) are ignored. The map
is listed below.

=====  ===========  ===========================================
Index  Name         Content
=====  ===========  ===========================================
0      TIMING_A0    timing set A, row timing and latencies
1      TIMING_A1    timing set A, column and refresh timing
2      TIMING_A2    timing set A, refresh interval
4      TIMING_B0    timing set B, as TIMING_A0
5      TIMING_B1    timing set B, as TIMING_A1
6      TIMING_B2    timing set B, as TIMING_A2
8      CONTROL      rate select and enable
9      INIT         row range and start of INIT
=====  ===========  ===========================================

4.2 Timing sets
---------------

Set A applies at 6.4 Gb/s and set B at 4.8 Gb/s, and every field is a count of
ctl_clk cycles of that rate. The fields of TIMING_x0, TIMING_x1 and TIMING_x2,
their reset values and the values that they accept are listed below. A value
written below a field's smallest accepted value is stored as that value. The
rule that each field sets is in the Specification, section 8.2.

===========  =======  =====  =======  =======  =========
Register     Bits     Field  Reset A  Reset B  Accepted
===========  =======  =====  =======  =======  =========
TIMING_x0    [7:0]    tRCD   12       9        0 to 255
TIMING_x0    [15:8]   tRP    12       9        0 to 255
TIMING_x0    [23:16]  tRAS   27       20       0 to 255
TIMING_x0    [31:24]  tRC    39       29       0 to 255
TIMING_x0    [39:32]  tRRD   4        3        0 to 255
TIMING_x0    [47:40]  tFAW   16       12       0 to 255
TIMING_x0    [55:48]  tRL    16       12       2 to 255
TIMING_x0    [63:56]  tWL    8        6        2 to 255
TIMING_x1    [7:0]    tCCD   2        2        0 to 255
TIMING_x1    [15:8]   tWR    13       10       0 to 255
TIMING_x1    [23:16]  tRTP   6        5        0 to 255
TIMING_x1    [31:24]  tWTR   8        6        0 to 255
TIMING_x1    [39:32]  tRTW   10       8        0 to 255
TIMING_x1    [51:40]  tRFC   280      210      0 to 4095
TIMING_x1    [63:52]  tXS    300      225      0 to 4095
TIMING_x2    [15:0]   tREFI  3120     2340     0 to 65535
TIMING_x2    [63:16]  none   0        0
===========  =======  =====  =======  =======  =========

Reset values are restored by ``ctl_rst_n``. A new value applies to every
command issued after the CONFIG has taken effect.

tRL and tWL start at 2 because the first write beat leaves two cycles after
its WR at the earliest, and the write-data word of a fused write reaches the
merge stage in time only for read beats two or more cycles after the RD. A
tCCD below 2 still spaces column commands 2 cycles apart, the length of a
burst. tREFI is stored as written, and the block refreshes at the larger of
tREFI and a floor that the other fields of the set give (Specification,
section 8.4), so every value is served.

4.3 CONTROL and INIT
--------------------

The CONTROL and INIT fields are listed below.

========  =======  ======  =====  ==================================================
Register  Bits     Field   Reset  Meaning
========  =======  ======  =====  ==================================================
CONTROL   [0]      rate    0      0 for 6.4 Gb/s on hbm_a, 1 for 4.8 Gb/s on hbm_b
CONTROL   [1]      enable  0      1 starts the DFI, or switches to a new rate
CONTROL   [63:2]   none    0
INIT      [13:0]   first   0      first row
INIT      [29:16]  last    0      last row
INIT      [32]     go      0      1 starts INIT, which writes the all-zero unit
INIT      others   none    0
========  =======  ======  =====  ==================================================

The effect of a CONTROL write is listed below.

=============================  =============================================
Write                          Effect
=============================  =============================================
enable 1, DFI not started      DFI initialization at the given rate
enable 1, rate as current      none
enable 1, rate different       rate-switch sequence to the given rate
enable 0                       stored, no other effect
=============================  =============================================

INIT with go set writes the all-zero unit into every unit (all 16 slots) of
rows first to last of every bank, and later requests start once the last unit
is written. If first is greater than last, no unit is written. INIT with go 0
only stores the fields, and so does an INIT that takes effect before any
CONTROL has started the DFI initialization (section 6.2).

5 DFI timing
============

5.1 Commands and data
---------------------

A command is issued at cycle T when it is on the pins during cycle T. The data
relations are listed below.

=====================  ===================================================
Signal                 Cycles on the pins
=====================  ===================================================
dfi_rddata_en          T + tRL and T + tRL + 1 after a RD at T
dfi_wrdata_en          T + tWL and T + tWL + 1 after a WR at T
dfi_wrdata beat 0      T + tWL
dfi_wrdata beat 1      T + tWL + 1
=====================  ===================================================

The PHY must return the two beats of a burst in consecutive cycles with
``dfi_rddata_valid`` set, beat 0 first, and the bursts in the order of their
RD commands. Beat 0 is ``{cw1, cw0}`` and beat 1 ``{cw3, cw2}``, with cw0 and cw2
on bits [143:0].

Read beats that arrive while ``ctl_rst_n`` is asserted are ignored. The block
takes every other beat with ``dfi_rddata_valid`` set as part of the next burst,
whether or not an RD is outstanding, so a PHY that is not reset with the block
must return the beats of RDs issued before ``ctl_rst_n`` while the reset is
still asserted, until tRL + 1 cycles after the last RD. The reset's 20 ns
minimum covers a tRL of up to 20 ns, which includes the reset values of both
timing sets. A longer tRL needs a longer ``ctl_rst_n`` (Specification,
section 10.2).

The WR of a read-modify-write carries its unit in the same beat order. A unit
that the request leaves unchanged is written as the Specification, section
4.1 gives (ECO 1 of release 1.2). Its bits can therefore differ from those
read, because a correctable unit is written corrected and re-encoded.

5.2 Command rules
-----------------

The block keeps every rule of the Specification, sections 8.2 to 8.4, with the
timing set of the current rate. A DRAM model that checks it must also hold the
following: at most one row command and one column command a cycle, an ACT and
a column command may share a cycle, REF only with every bank precharged, and
no PRE, PREA, ACT or REF to a bank between the RD and the WR of one
read-modify-write.

5.3 Initialization handshake
----------------------------

The DFI initialization and the frequency change use one handshake, listed
below in order.

=====  ==========================================================================
Step   Pins
=====  ==========================================================================
1      dfi_frequency takes the rate no later than the cycle in which
       dfi_init_start rises, and holds while it is high
2      dfi_init_complete is low, which acknowledges dfi_init_start, also
       when it has been low since reset
3      dfi_init_start falls
4      (rate switch only) the clock mux moves to the new source
5      the PHY raises dfi_init_complete on the new clock
=====  ==========================================================================

A PHY that ``ctl_rst_n`` does not reset must have finished a handshake that
the reset cuts short, with ``dfi_init_complete`` high, before ``ctl_rst_n`` is
released (Specification, section 10.2).

For an initialization at 4.8 Gb/s the clock mux is moved to ``hbm_b`` before
step 1, so every step runs on the clock of the selected rate. In a rate switch
steps 1 to 3 run on the old clock, between SRE and SRX, with every bank
precharged. SRX follows step 5, and the next command waits tXS of the new set.

6 Meeting requests
==================

6.1 One unit
------------

Requests to one unit take effect in arrival order, and the responses for one
unit leave in request order. The cases where requests meet on one unit are
listed below. X and W are lines of one unit with different tags.

=============================================  ===============================================
Case                                           Outcome
=============================================  ===============================================
READ X, then READ X taken before the first's   merged or a second access (free). Both get
RD                                             their responses in arrival order, and merged
                                               READs that miss share one notice.
READ X, then READ X taken after the first's    a second access. It reads the unit again.
RD
READ X, partial WRITE X, READ X                the second READ waits and sees the write's bytes.
WRITE X, then READ X                           the READ sees the write (DATA, or MISS if a
                                               partial write missed).
WRITE X, then WRITE X                          applied in arrival order, the later bytes win.
WRITE X, then WRITE W (full, X dirty)          W installed dirty, VICTIM of X, X absent.
WRITE X, WRITE W, READ X                       VICTIM of X leaves before the MISS of X.
partial WRITE X missing, then FILL X           FILL installs if its record is live, holds X
                                               and has the FILL's generation, then a repeated
                                               partial WRITE hits.
READ X missing, then FILL X                    installs clean if the record is live, holds X
                                               and has the FILL's generation.
READ X missing, a WRITE that changes X (a      FILL dropped. The write cleared the record.
hit, or a full WRITE), then FILL X
READ X missing, partial WRITE X missing        installs if the READ's record is live, holds X
(WMISS), then FILL X                           and has the FILL's generation.
FILL X, then FILL X with the same record       the first decides and clears it, the second is
                                               dropped.
FILL X with a record overwritten by 16 newer   dropped.
notices
FILL X naming an earlier hand-out of a record  dropped, because the generation differs. The
now live for X again                           record stays live for the newer notice's FILL.
FILL X naming a record now live for another    dropped. The record stays live for its own
line                                           line's FILL.
FILL X in flight across 256 further notices    may install if its record is live for X with
                                               the same generation. The capacity side must
                                               prevent this (Integration notes, section 5).
FILL X over dirty W                            X installed clean, VICTIM of W.
FILL X with X present                          dropped, unit unchanged.
FILL X to an uncorrectable unit                ERROR. X installed clean if the record is live,
                                               holds X and has the FILL's generation, else
                                               dropped with the unit unchanged.
any request to an uncorrectable unit           as the Specification, section 4. ERROR keeps
                                               its place in the unit's order.
=============================================  ===============================================

6.2 Other resources
-------------------

Requests of different units meet only on common resources. Those cases are
listed below.

=============================================  ===============================================
Case                                           Outcome
=============================================  ===============================================
requests to different units                    order free, responses in any order
row hits to one bank passing an older request  at most 8 pass it, then it is served
two units in one row, one read-modify-write    the row stays open until the write-back issues
in flight                                      (write-pending), order between the units free
refresh due during traffic                     REF waits for pending write-backs, at most 8
                                               intervals, and is invisible at the NoC ports
response buffer, write-data buffer, victim     a full buffer stalls the request port
buffer or miss-status file full                (noc_req_ready low), no request is lost
response port stalled                          responses wait, DRAM reads that need a slot
                                               wait, the request port fills and stalls
CONFIG among other requests, after a CONTROL   the DFI initialization and earlier requests
has started the DFI                            complete, then the CONFIG takes effect, then
                                               later requests start
INIT among other requests                      as CONFIG, later requests wait for its last
                                               write
INIT with rows left open by earlier traffic    one PREA closes them before INIT opens a bank.
                                               Refresh keeps its interval during INIT.
CONTROL rate switch                            as CONFIG. The request port keeps accepting
                                               into the buffers.
requests before the DFI initialization has     they wait in the miss-status file and start
completed                                      once it has completed. Until a CONTROL has
                                               started the DFI initialization, a CONFIG takes
                                               effect at once, ahead of them. A CONFIG sent
                                               behind that CONTROL takes effect once the
                                               initialization and every request ahead of it
                                               have completed. A CONTROL behind more than 32
                                               of them never takes effect.
=============================================  ===============================================

6.3 Resets
----------

The cases where a reset meets traffic are listed below. The reset behaviour
itself is in the Specification, section 10.

=============================================  ===============================================
Case                                           Outcome
=============================================  ===============================================
ctl_rst_n during a two-flit response           the response packet is finished
ctl_rst_n during a two-flit request            the rest of the packet is accepted and dropped
requests accepted before ctl_rst_n             may get no response. Responses that leave
                                               are complete and correct.
new packet within 7 noc_clk cycles after       may be taken, and gets no response
ctl_rst_n (ctl_clk on hbm_b)
noc_rst_n during any packet                    partial packets are dropped at both ends
requests not issued to DRAM at noc_rst_n       dropped, no response
read-modify-write issued at noc_rst_n          burst at the merge stage after the controller
                                               sees the reset: unit written back unchanged
                                               (Specification, section 4.1), the request has
                                               no effect. Earlier: completed merged, with its
                                               VICTIM.
READ issued to DRAM at noc_rst_n               its response or none (free). A lost notice has
                                               used its fill record.
CONFIG not begun at noc_rst_n                  dropped. An INIT that is writing and a rate
                                               switch past its SRE complete.
FILL queued or issued at noc_rst_n             dropped, its record unchanged
victims not reported sent at noc_rst_n         sent again in original order, and taken by the
                                               NoC before noc_req_ready rises. Repeats are
                                               possible.
VICTIM flit waiting at the port at noc_rst_n   not reported sent, so sent again
noc_rsp_ready low after noc_rst_n              noc_req_ready stays low until the resent
                                               VICTIMs have been taken
READ of a victim line after noc_rst_n          its MISS follows the repeated VICTIM
FILL sent before ctl_rst_n, taken after it     dropped, within the capacity side's bound
                                               (Specification, section 6)
both resets together                           as both, DRAM contents lost, fill records
                                               restart at record 0
a flit in the first cycle with noc_req_ready   accepted
shorter than 20 ns                             not supported
=============================================  ===============================================
