.. ============================================================================
.. integration.rst : chip integration notes for hbm_dcc
.. ============================================================================

#########################
hbm_dcc integration notes
#########################

1 Block
=======

hbm_dcc is a flat hard block that sits beside the PHY of one HBM3
pseudo-channel, with its DFI on the south edge facing the PHY and its NoC ports
on the north edge facing the router across the channel. The accelerator
carries 128 instances. This note lists what the chip must provide and what it
receives. Ports, packets and registers are defined in the Interface
specification.

Version 1.2 is ECO 1 on release 1.1's routed database, which corrects the
write-back of units that an access leaves unchanged and adds spare cells
(section 11). It was released from commit 49b7199, whose release run gave
SIGNOFF PASS with every project check passed (runs/README.rst, section
2.24), and the views and figures of 1.2 below are that run's. Its pins,
outline, power grid and clock pins are release 1.1's. Section 11.4 lists
release 1.2's figures against release 1.1's, and section 11.2 gives the scan
chains that it shortened.

Release 1.3, which repairs five defects of release 1.2, is laid out again
from synthesis on the same outline, floorplan, power grid and clock
structure, with one scan delay buffer in place of two (section 2.2). Its
release run, ``make signoff`` from a clean checkout of commit 0752c7b, gave
SIGNOFF PASS with every project check passed (runs/README.rst, section
2.28), and its views, made by ``make views``, are the ones handed off.
Sections 2 to 9 give the figures of its layout where they name the release
1.3 run. Section 12 lists what it changes for the chip.

Release 1.1 was released from commit 54ad6de, on release 1.0's
outline, RTL and testbench. Its release run, ``make signoff`` from a clean
checkout of that commit, rebuilt the layout of run 20 and gave SIGNOFF PASS
with the sign-off command's release bars (runs/README.rst, section 2.20).
Release 1.1 carries 3,176 hold buffers in place of 8,053, and its clock tree
hangs the macro clock pins on more branches, so its timing views and clock
figures differ from release 1.0's; the pins, the outline and the power grid
do not. The clock figures come from ``make clock-check`` on the
parasitics that the sign-off command extracted, and the port figures from
``make port-compare`` on the views. The power and static IR figures and the
rate-switch figures come from the release run. Each table names its run and
the make target or check that gave it.

2 Clocks
========

2.1 Clock pins
--------------

The clocks and their sources are listed below (Specification, section 11).

==========  ============================  ==========  ===================================
Clock       Source                        Frequency   Requirement
==========  ============================  ==========  ===================================
hbm_a       PHY clock generator           800 MHz     runs in both functional modes
hbm_b       PHY clock generator           600 MHz     runs in both functional modes,
                                                      asynchronous to hbm_a
noc_clk     fabric clock                  1.0 GHz     asynchronous to the PHY clocks
scan_clk    tester                        100 MHz     shift only
==========  ============================  ==========  ===================================

Both PHY clocks must run whenever the block is out of reset, because the clock
mux needs the old and the new clock during a rate switch and ``ctl_rst_n``
returns the mux to ``hbm_a``. ctl_clk is generated inside the block by a
glitch-free mux of the two PHY clocks and is not a port. In func_6400 it
follows ``hbm_a``, in func_4800 ``hbm_b``, and in scan_shift every register
runs on ``scan_clk``.

2.2 Insertion delay and skew
----------------------------

The insertion delay runs from the clock pin to the registers and macros of
its tree, through the mux for ctl_clk. The figures below are the earliest and
the latest arrival at SS and FF with 5% OCV, from extracted parasitics and one
corner per timing session (``make clock-check``, release 1.3 run, in ps). Skew
is the larger spread of early or of late arrivals over the sinks of the row.

==========  =====================  ==============  ==============  =====  =====
Mode        Clock pin, tree        SS insertion    FF insertion    Skew   Skew
                                   early, late     early, late     SS     FF
==========  =====================  ==============  ==============  =====  =====
func_6400   hbm_a, ctl_clk         262.7, 351.8    170.5, 230.0    42.3   31.0
func_6400   noc_clk                222.0, 328.7    149.2, 225.7    65.0   50.2
func_4800   hbm_b, ctl_clk         263.0, 351.6    170.9, 230.1    42.4   30.9
func_4800   noc_clk                222.0, 328.7    149.2, 225.7    65.0   50.2
scan_shift  scan_clk, both trees   295.1, 410.6    198.2, 280.4    65.0   50.2
scan_shift  scan_clk, ctl tree     307.7, 400.8    207.1, 269.9    42.4   31.0
scan_shift  scan_clk, noc tree     295.1, 410.6    198.2, 280.4    65.0   50.2
==========  =====================  ==============  ==============  =====  =====

The limits are 420 ps from either PHY pin and 350 ps on noc_clk, and 80 ps
of skew in every domain. scan_clk has no insertion limit. In scan_shift,
scan_clk is one domain over both trees and is judged over all its sinks,
because shift also times the capture paths between the trees. The rows of
the two trees are given for reference. One buffer ahead of the noc_clk test
mux's scan input delays the noc tree in shift only.

The latest arrivals are at macro clock pins. At SS the latest register comes
6.6 ps earlier on ctl_clk and 28.0 ps earlier on noc_clk. The two legs of the
mux also clock their own enable and reset synchronizers straight from the
pins, 281.5 to 316.7 ps after ``hbm_a`` and 280.5 to 315.7 ps after ``hbm_b``
at SS (``make clock-check``, release 1.3 run).

2.3 Latency match at the DFI registers
--------------------------------------

The PHY's DFI timing assumes one clock latency, so the latency from ``hbm_a``
in func_6400 and from ``hbm_b`` in func_4800 must be matched within 20 ps at
every DFI port register. Each of the 615 registers is compared with itself,
early against early and late against late, and the worst is named below
(``make clock-check``, release 1.3 run, in ps).

======  ==========================================  ============  ============  =====
Corner  Worst register                              hbm_a early,  hbm_b early,  Gap
                                                    late          late
======  ==========================================  ============  ============  =====
SS      ``u_merge_path.dfi_wrdata[186]$_DFF_P_``    271.9, 318.1  272.2, 318.0  0.34
FF      ``u_merge_path.dfi_wrdata[100]$_DFF_P_``    177.9, 205.3  178.3, 205.4  0.43
======  ==========================================  ============  ============  =====

The gap of the means over all 615 registers is 0.3 ps at SS and 0.4 ps at
FF. The read data, write data and command registers arrive together: their
group means lie within 1.7 ps of each other at SS and 2.8 ps at FF in both
functional modes. Everything after the mux is shared by both rates, so the gap
is the difference of the two legs and is nearly the same at every register.
The two clock pins must still be driven with matched delay from the PHY's
clock generator, because the block cannot absorb a difference ahead of its
pins.

3 Resets
========

3.1 Requirements
----------------

Both resets are active low and may be asserted asynchronously. Each must stay
asserted for at least 20 ns, and both clocks of the block must run while it is
asserted. The figure is twelve ``hbm_b`` cycles, which clear the mux select,
both leg synchronizers and gates, and the ctl data synchronizers
(Specification, section 10.2). With a PHY that ``ctl_rst_n`` does not reset,
``ctl_rst_n`` must also stay asserted until the read beats of every RD issued
before it have arrived, tRL + 1 cycles after the last RD, which 20 ns covers
for a tRL of up to 20 ns. A beat that arrives after the release is taken as
part of the next burst. It must also stay asserted until the PHY has finished
any initialization or frequency change that ``dfi_init_start`` started before
the reset, with ``dfi_init_complete`` high, because after the release the
block takes ``dfi_init_complete`` low as the acknowledgement of its next
``dfi_init_start`` (Interface specification, section 5.3). The handshake
between the domains runs after release and needs no action from the chip. In
the timing views each reset is held to 500 ps from its pin to its
synchronizers, with no hold check.

At power-up both resets must be low at the same time. Only then do the fill
records start at record 0 and generation 1 (Specification, section 6); with
the two resets apart, the records keep the unknown values of power-up, which
no FILL matches but which the notices then carry.

``noc_rst_n`` must also reset the router port attached to the block, at the
same time. Both ends then drop their partial packets, and neither end sees
half a packet afterwards. The promise that no NoC packet is cut holds for
``ctl_rst_n`` alone, where the block finishes a response in progress and
absorbs the rest of a request in progress.

3.2 What the requesters see
---------------------------

The effects of each reset at the NoC ports are listed below.

================  ==============================================================
Reset             Seen at the NoC ports
================  ==============================================================
ctl_rst_n         The NoC side learns of the reset through a synchronizer, so
                  for up to 7 noc_clk cycles after the assertion (ctl_clk on
                  hbm_b) new request packets may still be taken and response
                  packets may still start. Those responses are complete and
                  correct. Requests accepted earlier may get no response and
                  must be timed out or replayed by the requester. The DRAM
                  cache is empty and untrusted until CONTROL and INIT have
                  been written, and its dirty lines are lost. A FILL sent before
                  the reset is dropped within the capacity side's bound of
                  256 notices (section 5).
noc_rst_n         Requests not yet issued to DRAM get no response. Dirty lines
                  are kept. VICTIM packets not reported sent are sent again in
                  their original order, so a VICTIM may arrive twice. A VICTIM
                  counts as sent once its last flit is taken by the router.
                  A FILL dropped by the reset leaves its record unchanged.
================  ==============================================================

``noc_req_ready`` stays low until both sides are out of reset and the
handshake is done. After ``noc_rst_n`` it also waits until the router has
taken every resent VICTIM, so a response port held not ready delays it.
After ``ctl_rst_n`` no other request is served until the DFI initialization
has completed. Until a CONTROL has started the DFI initialization, a CONFIG
takes effect at once, ahead of the requests that wait. A CONFIG sent behind
that CONTROL takes effect once the initialization and every request ahead of
it have completed.

4 Bring-up and rate switch
==========================

4.1 Bring-up
------------

After ``ctl_rst_n`` the configuration agent sends, on the request port:

1. TIMING_A0 to TIMING_B2, where the reset defaults do not fit the part.
2. CONTROL with the part's rate and enable set. A 4.8 Gb/s part is initialized
   directly at its own rate.
3. INIT over the rows in use.

Requests sent before step 2 completes wait in the block's buffers and are
served once the DFI initialization has completed, on DRAM contents that INIT
has not yet covered. The CONTROL of step 2 must follow at most 32 such
requests, or it never takes effect (Specification, section 7). After
``ctl_rst_n`` in traffic nothing in the block stops the requesters, so they
must hold their requests until the configuration agent has started the DFI,
or send at most 32 between them. A later
CONTROL with a new rate switches the rate under traffic.

After ``noc_rst_n`` the configuration agent writes again every CONFIG that may
not have taken effect, because the reset drops a CONFIG that has not begun
(Specification, section 10.1).

4.2 Rate switch at the ports
----------------------------

A CONTROL with enable set and a new rate starts the sequence below
(Specification, section 9.2). The request port keeps accepting flits into the
buffers throughout, and responses that are ready keep leaving.

=====  ==========================================================  ===========
Step   Seen at the ports                                           Clock
=====  ==========================================================  ===========
1      no new access starts, and the accesses in flight finish     old
       until every write-back has issued
2      ``dfi_row_cmd`` issues PREA, then SRE                       old
3      ``dfi_frequency`` takes the new rate, then                  old
       ``dfi_init_start`` rises
4      the PHY drops ``dfi_init_complete``, and                    old
       ``dfi_init_start`` falls
5      the mux stops ctl_clk and restarts it from the new pin      none
       without a short phase
6      the PHY raises ``dfi_init_complete``                        new
7      SRX, and commands resume tXS later with the new timing set  new
=====  ==========================================================  ===========

No DFI output is launched by one clock while the PHY captures it on the other,
because the PHY is told of the change before the mux moves. The rate-switch
simulation of the release run runs on the routed netlist, without delays and
with SS and FF delays from the sign-off parasitics, 16 switches under traffic
in each. Its shortest ctl_clk phase, against the 500 ps limit, and the
shortest phase that spans a switch are given in the Rate-switch record,
section 3.

5 Capacity side
===============

The agent that serves misses from capacity memory must behave as listed below,
because the block's ordering rules rely on it.

* On a VICTIM it writes the line to capacity memory before it reads capacity
  memory for any later MISS or WMISS of the same line. The block sends the
  VICTIM ahead of such a MISS.
* A repeated VICTIM after ``noc_rst_n`` is written again. Repeats come in
  their original order, so the last write of each line is the newest.
* On a MISS or WMISS it may answer with a FILL naming the notice's record
  (``noc_rsp_data[3:0]``) in ``noc_req_id[3:0]`` and its generation
  (``noc_rsp_data[8:5]``) in ``noc_req_id[7:4]``, with the line read from
  capacity memory after the notice arrived. It may also send no FILL.
* When a later MISS or WMISS names a record for which it still holds an unsent
  FILL, it discards that FILL.
* A partial WRITE that receives WMISS is not written around to capacity
  memory. The requester fills the line and repeats the write.
* It delivers every FILL to the request port before the block has issued 256
  further MISS or WMISS notices after the one that the FILL answers (the
  notices of one burst count once, and so does a notice that a reset drops
  before it leaves the block). A FILL that it has already sent cannot be
  discarded, so this bound is on the time that a FILL spends between the
  capacity side and the block.
* It delivers no FILL after ``ctl_rst_n`` and ``noc_rst_n`` low at the same
  time, however briefly, that it sent before them, since that reset starts
  the records' generations again. Either reset alone keeps them, also when
  the other follows it at once.

The bound of 256 notices is needed because a record and its 4-bit generation
repeat after 256 notices. A FILL older than that can find its record live for
its own line with its own generation, and install data older than a write made
in between. The block cannot tell such a FILL from a current one. Within the
bound, a FILL whose record has been handed out again is dropped, and a later
READ of the line misses again.

6 Physical
==========

6.1 Outline and keep-outs
-------------------------

The outline is an L, a bounding box with the PHY's clock generator and
calibration block in its south-east notch. It was frozen at RTL freeze. Its
figures are listed below, from the LEF of the release 1.3 run (``make views``),
the DIEAREA of its final DEF and the LEF check of ``make views-check``.

===========================  ==================================================
Item                         Value
===========================  ==================================================
Bounding box (LEF SIZE)      273.024 x 150.66 um, origin at the south-west
Notch                        68.256 x 50.22 um (W/4 x H/3), x from 204.768 um,
                             y up to 50.22 um
Block area                   37,706 um2
Blocked layers               M1 to M8, over the L
Supply pins                  M9, VDD 37 straps, VSS 36 straps
===========================  ==================================================

The LEF states the L as one POLYGON obstruction on each of M1 to M8, and no
pin or obstruction enters the notch. It has no OVERLAP layer, because the
kit's technology LEF defines none, and a reader then drops every obstruction
of the macro. A placer that treats the block as its SIZE rectangle will
report the clock generator as an overlap, which is intended. The chip must
not route over the block on M1 to M8, and no shape of the block enters the
notch on any layer, so the notch is free for the PHY on every layer.

6.2 Pins
--------

Every signal pin is a 24 x 200 nm rectangle at the outline, on M5 on the
north and south edges and on M4 on the west edge. The groups and their places
along each edge are listed below, from the LEF of the release 1.3 run
(``make views``). An extent runs from the lower edge of the first pin to the
upper edge of the last, and a single pin is given by its lower edge.

=====  ==============================================  =====  ====================  =====
Edge   Pins, west to east or south to north            Count  Extent (um)           Layer
=====  ==============================================  =====  ====================  =====
South  ``dfi_rddata`` and ``dfi_wrdata`` interleaved,  576    x 1.152 to 187.848    M5
       bit 0 first
South  ``dfi_rddata_valid``, ``dfi_rddata_en``,        39     x 188.160 to 200.136  M5
       ``dfi_wrdata_en``, row and column commands,
       init and frequency handshake
South  ``hbm_b``, ``hbm_a``, beside the notch          2      x 201.504, 203.040    M5
North  ``noc_req_data``, ``noc_req_be``,               347    x 1.200 to 134.856    M5
       ``noc_req_addr``, ``noc_req_id``, op, last,
       valid, ready
North  ``noc_clk``, ``noc_rst_n``                      2      x 135.744, 137.280    M5
North  ``noc_rsp_ready``, valid, last, type, id,       316    x 138.240 to 271.848  M5
       ``noc_rsp_addr``, ``noc_rsp_data``
West   ``ctl_rst_n``, ``scan_clk``, ``scan_en``,       36     y 10.704 to 59.016    M4
       ``scan_mode``, ``scan_in[0:15]``,
       ``scan_out[0:15]``
=====  ==============================================  =====  ====================  =====

The south pins stand at a pitch of 0.288 to 0.336 um, the north pins at 0.384
to 0.432 um and the west pins at 1.344 to 1.392 um. The pins of the LEF, the
Liberty models and the netlist are in the RTL's port order, buses from the
left index of their range, and the supply pins follow the signal pins.
``make views-check`` holds all views to that order (1,318 signal pins in each
of the eight views of the release 1.3 run), and the LEF to the outline, the
notch, the layers and the edges above.

6.3 Layers, power and bumps
---------------------------

Signals use M1 to M7. M8 and M9 carry the block's mesh of 2 um straps, and
the M9 straps are its supply pins, at a pitch of 50/7 um.

The requirements do not give the accelerator's bump field. The IR analysis
assumed the flip-chip field described here, and chip integration must confirm
it. Each rail's bumps stand 50 um apart, in rows 25 um plus a multiple of
50 um from the south edge, with the VDD columns 12.5 um and the VSS columns
37.5 um plus a multiple of 50 um from the west edge. No bump lands in the
notch. The block must be placed so that every bump falls on the middle of an
M9 strap of its own rail. The bumps that then land on the block are listed
below, as signoff/power_sources.tcl writes them for the sign-off settings.

=====  ===================================  ==========================  ======
Rail   Bump columns, from the west edge     Bump rows, from the south   Bumps
=====  ===================================  ==========================  ======
VDD    12.5, 62.5, 112.5, 162.5, 212.5,     25, 75, 125 (none in the    16
       262.5 um                             notch)
VSS    37.5, 87.5, 137.5, 187.5, 237.5 um   25, 75, 125 (none in the    14
                                            notch)
=====  ===================================  ==========================  ======

Between the outermost columns every point of the core lies within 25 um of a
column of each rail. At the edges the VSS columns leave more. The core runs
from 1.08 to 271.944 um east of the west edge, so it reaches 36.4 um west of
the first VSS column and 34.4 um east of the last. Because the block's offsets
on the field are fixed, instances in a row must stand a multiple of 50 um
apart, and the 273.024 um width then gives a pitch of at least 300 um.
Instances in a column likewise need at least 200 um for the 150.66 um height.
Abutted instances would not keep the field.

The power below is that of the sign-off command's power check in the release
1.3 run, at its typical corner, in func_6400, over the testbench's sustained
workload of 24.1 us.

==========================  ============  =================================
Figure                      Value         Note
==========================  ============  =================================
Total power                 115.9 mW
Clock tree                  4.2 mW
Sequential cells            3.7 mW
Combinational cells         0.4 mW        hold buffers 0.03 mW
Macros                      107.7 mW      estimate, 89.1 mW from Liberty
                                          and 18.6 mW specified
==========================  ============  =================================

The macro figures are estimates, because the macros have typical views only.
The sign-off counts both their own Liberty power and the specified 2.0, 1.0
and 0.7 mW per macro, so the drop rests on a pessimistic total.

The static drop below is that of the sign-off command's ir check in the
release 1.3 run, on the grid and bump field above. That check loaded the
block with 116 mW, the total above.

==========================  ============  =================================
Rail                        Drop          Worst point
==========================  ============  =================================
VDD                         2.31%         16.1 mV, limit 3%, macro clock
                                          buffer at (106.97, 142.29) um
VSS                         2.37%         16.6 mV, limit 3%, north-west
                                          corner at (15.07, 142.02) um
==========================  ============  =================================

The drop figures are static, with ideal supplies at the bump points above,
and the chip's grid and bumps add their own drop to them.

7 Port timing
=============

7.1 Environment
---------------

The block and its models are timed with the environment listed below
(Specification, sections 16.2 and 17). The chip's drivers and loads must not
be weaker or heavier.

==============  ===================================================
Ports           Environment
==============  ===================================================
inputs          a BUFx4 of the kit (BUFx4_ASAP7_75t_R)
DFI outputs     3 fF, PHY adjacent
NoC outputs     10 fF, router across the channel
DFI inputs      35% of the ctl_clk period outside the block
DFI outputs     40% of the ctl_clk period outside the block
NoC inputs      550 ps outside the block
NoC outputs     500 ps outside the block
==============  ===================================================

In the block's own constraints the port delays count from the mean clock
arrival at its port registers. For the DFI that is the one latency which the
PHY's DFI timing assumes, 271.6 ps early and 318.0 ps late after ``hbm_a`` at
SS in the release 1.3 run (``make clock-check``). The figures of section 7.2
are stated at the pins instead.

7.2 Timing at the pins
----------------------

The figures below are given by the Liberty models, against the rising edge
of the clock at its pin (``hbm_a`` in func_6400, ``hbm_b`` in func_4800,
``noc_clk`` for the NoC ports). An input must be stable from its setup time
before that edge until its hold time after it, and a negative setup time lets
it change after the edge. An output changes no earlier than its early figure
and settles no later than its late figure after the edge. The worst port of
each group is given (``make port-compare``, release 1.3 run, in ps, the model
columns).

===========  =========  ==========  ==========  ==========  ==========
Ports        Figure     func_6400   func_6400   func_4800   func_4800
                        SS          FF          SS          FF
===========  =========  ==========  ==========  ==========  ==========
DFI inputs   setup      -43.1       -62.1       -43.5       -62.5
DFI inputs   hold       195.5       149.3       195.3       149.4
DFI outputs  late       675.0       368.1       674.8       368.2
DFI outputs  early      386.4       234.7       386.8       235.1
NoC inputs   setup      103.7       26.2        103.7       26.2
NoC inputs   hold       162.2       132.1       162.2       132.1
NoC outputs  late       549.4       312.5       549.4       312.5
NoC outputs  early      366.2       228.3       366.2       228.3
===========  =========  ==========  ==========  ==========  ==========

The DFI read data must therefore be stable at the pins from 43.1 ps after
until 195.5 ps after the clock edge at SS, because the DFI registers are
clocked about 318 ps after the pin and the path from the pin to them is
shorter. Release 1.1 asked for 22.8 ps after until 186 ps after, with its DFI
registers clocked about 10 ps earlier. The PHY's launch must allow for this.
In scan_shift every port is timed against ``scan_clk``, and the model gives
the figures below (``make port-compare``, release 1.3 run, in ps).

============  =========  ==========  ==========
Ports         Figure     SS          FF
============  =========  ==========  ==========
DFI inputs    setup      -88.2       -98.7
DFI inputs    hold       244.5       189.2
DFI outputs   late       724.0       407.9
DFI outputs   early      431.5       271.2
NoC inputs    setup      31.2        -22.6
NoC inputs    hold       243.5       186.4
NoC outputs   late       630.8       366.8
NoC outputs   early      438.8       277.0
Scan inputs   setup      1863.1      891.8
Scan inputs   hold       250.2       185.1
Scan outputs  late       753.0       444.3
Scan outputs  early      496.0       301.2
============  =========  ==========  ==========

The scan inputs include ``scan_en``, whose buffer tree sets their setup time.
The resets have no timing arcs that the chip must meet beyond the 500 ps
bound of section 3.1.

7.3 Models against the block
----------------------------

``make port-compare`` times every port of the flat block, from the hand-off
netlist and SPEF with 5% OCV, and the same port on each model as the one cell
of a top level, with the same drivers, loads and derates. On the release 1.3
run the two agree within 2.8 ps at every port except ``noc_rsp_ready``, in
every mode and corner (the largest difference is the hold time of
``noc_req_data[71]`` in scan_shift at SS). At ``noc_rsp_ready`` the models ask
for up to 4.4 ps more setup time and 8.7 ps more hold time than the block, the
most at SS, so they err on the safe side there. The agreement holds on one
condition: the models' delay arcs carry no OCV derate, while their setup and
hold arcs already carry the block's, so the chip must apply its 5% derate to
the models' delays as to any cell, and no derate to their checks. Without it,
the models' late output figures come early and their early figures late by the
derate of the path.

The insertion delay that the models state (``max_clock_tree_path`` and
``min_clock_tree_path``) is neither derated nor inclusive of the macros, and
differs from the block's as listed below (``make port-compare``, release 1.3
run, in ps, SS).

==========  ===========  =============  =============
Mode        Clock pin    Block          Model
                         early, late    early, late
==========  ===========  =============  =============
func_6400   hbm_a        262.7, 351.8   276.5, 332.0
func_4800   hbm_b        263.0, 351.6   276.9, 331.9
both        noc_clk      222.0, 328.7   234.2, 286.2
scan_shift  scan_clk     295.1, 410.6   310.6, 378.7
==========  ===========  =============  =============

A chip tree balanced against the block's clock pins must use the block
figures of section 2.2, not the models'.

8 Test mode and scan chains
===========================

With ``scan_mode`` at 1 every register runs on ``scan_clk``, the reset
synchronizers hold their resets released, and ``hbm_a``, ``hbm_b`` and
``noc_clk`` have no effect, although the PHY keeps them running. ``scan_en``
at 1 shifts the chains, and at 0 the flops capture. In function both
``scan_mode`` and ``scan_en`` must be tied to 0. Chain k runs from
``scan_in[k]`` to ``scan_out[k]`` and stays inside one clock tree. The kit's
scan flop has an inverting output only, so some chains deliver their input
inverted.

The chains of the release 1.3 run are listed below. ``make final`` stitches
them after the clock tree and lists them in its clock tree log, and ``make
scan-shift`` traced and shifted every chain of the routed netlist with the
same lengths and polarities, 16 of 16 passing.

=====  ===============  ================  ====  =====  ========
Chain  Input            Output            Tree  Flops  Output
                                                       polarity
=====  ===============  ================  ====  =====  ========
0      ``scan_in[0]``   ``scan_out[0]``   ctl   1,472  direct
1      ``scan_in[1]``   ``scan_out[1]``   ctl   1,472  direct
2      ``scan_in[2]``   ``scan_out[2]``   ctl   1,473  inverted
3      ``scan_in[3]``   ``scan_out[3]``   ctl   1,472  direct
4      ``scan_in[4]``   ``scan_out[4]``   ctl   1,472  direct
5      ``scan_in[5]``   ``scan_out[5]``   ctl   1,473  inverted
6      ``scan_in[6]``   ``scan_out[6]``   ctl   1,472  direct
7      ``scan_in[7]``   ``scan_out[7]``   ctl   1,472  direct
8      ``scan_in[8]``   ``scan_out[8]``   ctl   1,473  inverted
9      ``scan_in[9]``   ``scan_out[9]``   ctl   1,472  direct
10     ``scan_in[10]``  ``scan_out[10]``  ctl   1,472  direct
11     ``scan_in[11]``  ``scan_out[11]``  ctl   1,473  inverted
12     ``scan_in[12]``  ``scan_out[12]``  ctl   1,472  direct
13     ``scan_in[13]``  ``scan_out[13]``  ctl   1,473  inverted
14     ``scan_in[14]``  ``scan_out[14]``  noc   1,417  inverted
15     ``scan_in[15]``  ``scan_out[15]``  noc   1,418  direct
=====  ===============  ================  ====  =====  ========

The 23,448 scanned flops of release 1.3 take 1,473 shift cycles to load,
14.73 us at 100 MHz. Fourteen flops of the netlist are not scanned: the four
enable synchronizer flops of the two mux legs, which run on the PHY pins, and
the ten flops of the five reset synchronizers.

9 Hand-off views
================

9.1 Files
---------

``make views`` writes the views below from the routed database, in the
result folder's ``views/``. Each Liberty model covers one mode at SS or FF.
It is written (flow/timing_model.tcl) in a session that loads that corner's
libraries only, from the mode's constraints without ``set_driving_cell``, so
that no driver delay is counted into its arcs.

===============================  ===================================================
File                             Content
===============================  ===================================================
``hbm_dcc.gds``                  routed block, all layers
``hbm_dcc.lef``                  L-shaped outline, pins, obstructions, M9 supply
``hbm_dcc_MODE_CORNER.lib``      timing model of func_6400, func_4800 and scan_shift
                                 at slow (SS) and fast (FF)
``hbm_dcc.v``                    netlist without fill and tap cells
``hbm_dcc_slow.spef``,           extracted parasitics, the same extraction as the
``hbm_dcc_fast.spef``            sign-off's (the kit has one set of rules)
``hbm_dcc_MODE.sdc``             constraints of each mode, with the files they
                                 source written in place
===============================  ===================================================

9.2 What the views leave out or estimate
----------------------------------------

The items below are not in the views or rest on estimates.

* The 19 SRAM macros have typical timing views only. Sign-off derates them by
  10%, and every figure that passes through them, the latest insertion delay
  among them, is an estimate. Their power, and the IR drop that rests on it,
  are estimates too (section 6.3).
* The macros have no layout, so they are empty cells in the GDS.
* The timing models leave out the exceptions inside the block (crossings
  between clocks and the reset bounds), which can only make them tighter.
* The models' delay arcs carry no OCV derate, and their insertion delay
  leaves out the macros (section 7.3).
* The constraints source the sign-off command's ``sdc.tcl`` from its
  installed path, for the port budgets against the mean clock arrival, and
  name internal pins of the flat netlist, so they serve timing of the block
  itself only.
* The LEF gives no antenna figures for its pins.
* No current-density check has been made, because the kit's technology LEF
  gives no DCCURRENTDENSITY for any layer. The straps and vias of the grid
  are not checked for electromigration.
* The power figures take their activity from a simulation without cell
  delays, so glitch power is left out.
* The rate-switch simulation ran with nominal delays at each corner and no
  OCV or crosstalk (section 4.2).
* The bump field of section 6.3 is assumed, not given by the chip.

10 What the chip provides
=========================

The chip must provide the items listed below.

* ``hbm_a`` and ``hbm_b`` from the PHY, matched, running in both modes.
* ``noc_clk`` at 1.0 GHz from the fabric.
* ``ctl_rst_n`` and ``noc_rst_n``, each at least 20 ns, ``ctl_rst_n`` longer
  where the read beats in flight or a handshake in flight need it
  (section 3.1), and a reset of the router port together with ``noc_rst_n``.
* A router port that follows the valid/ready rules of the Interface
  specification, section 3.1.
* A configuration agent that performs the bring-up of section 4.
* A capacity-side agent that keeps the rules of section 5.
* ``scan_mode`` and ``scan_en`` tied to 0 in function, and the tester's
  ``scan_clk`` with the 16 chains.
* The bump field of section 6.3, confirmed or replaced, with the bumps on the
  block's M9 straps, no routing over the block on M1 to M8, and the notch kept
  for the PHY.
* A 5% OCV derate on the delay arcs of the timing models.

11 Release 1.2: ECO 1 and spare cells
=====================================

11.1 The change
---------------

Release 1.2 is ECO 1 on release 1.1's routed database. It changes one rule
of the merge stage: a unit that a read-modify-write leaves unchanged is
written back corrected and re-encoded when it is correctable, and keeps
each uncorrectable codeword exactly as read when it is not (Specification,
section 4.1). Responses, their order and latency, the DRAM traffic and the
throughput are those of release 1.1, and so are the ports, the pin order,
the outline, the power grid and the clock pins.

The change is carried as patches: eco/eco1/rtl.patch to rtl/merge_path.sv
and eco/eco1/tb.patch to the testbench and its reference model. ``make
sources LEVEL=hbm_dcc_eco1`` applies them to copies under
build/hbm_dcc_eco1/src/, and ``make final LEVEL=hbm_dcc_eco1`` rebuilds
release 1.1 from rtl/, checks its final DEF and netlist against release
1.1's digests (eco/eco1/base.sha256) and runs the ECO session
(flow/eco1.tcl) on that database. The sign-off level of release 1.2 is
``hbm_dcc_eco1`` (signoff/hbm_dcc_eco1.toml). These steps run at commit
81c84e1, the last before the patches were folded into rtl/ and tb/, and the
figures of this section are release 1.2's.

The gate change takes the raw leg of the write-back select from the
corrected payload registers, since the decoder flips no payload bit of an
uncorrectable codeword. It adds three cells (the AND of ``raw_mode`` with
the unit's uncorrectable flag, and an OR on each of the two pad bits),
removes the 538 raw payload registers that lost their last load and one
scan buffer that fed only the first of them, and reconnects the scan chains
around the removed flops. No other cell of release 1.1 moved or changed
size. The session's timing repair added 12 buffers on the changed
nets. The late selects of the merge stage, which hold the layout's worst
setup ends, are unchanged.

11.2 What changes for the chip
------------------------------

* Scan chains 8, 10 and 11 are shorter, and chains 10 and 11 change their
  output polarity, since each removed flop took one inversion with it. The
  other thirteen chains are unchanged, and the longest is still 1,509
  flops, so a load takes 1,509 shift cycles as before. The test program
  needs the new lengths and polarities below.
* The timing views, SPEF, netlist and GDS are release 1.2's. The LEF, the
  pin order and the constraints are unchanged in content; the port
  figures move as listed in section 11.4.
* The power and clock figures are release 1.2's (section 11.4).

=====  =====  ========  =================  ==================
Chain  Tree   Flops     Output polarity    Release 1.1
=====  =====  ========  =================  ==================
8      ctl    1,240     direct             1,508, direct
10     ctl    1,391     inverted           1,508, direct
11     ctl    1,356     direct             1,509, inverted
=====  =====  ========  =================  ==================

The 16 chains hold 23,416 scanned flops in release 1.2, against 23,954 in
release 1.1. ``make scan-shift LEVEL=hbm_dcc_eco1`` traced and shifted every
chain of release 1.2's routed netlist with these lengths and polarities
(runs/README.rst, section 2.23).

11.3 Spare cells
----------------

The ECO session also seeds spare cells for later metal-only changes. They
are a layout item apart from the function: 64 groups of seven cells, each
group one DFFHQNx1 (a plain flop, not a scan flop, so that no chain has to
be stitched through it), one AO22x1, one INVx1, one NAND2x1, one NOR2x1,
one BUFx2 and its own TIELOx1. A group can build one registered bit with
an enable (the AO22 as the hold mux in front of the flop) and a few gates of
its next-state logic. Every input of a group is tied to its TIELO, every
output is open, every spare cell is ``dont_touch`` and named ``spare_*``.
The spare flop's clock pin is tied low too, so it is no clock sink; a change
that uses it connects the clock from the nearest leaf of the register
tree.

The groups lie on a grid of about 27 x 25 um over the standard-cell rows,
with groups added where a macro or the notch leaves a corner uncovered, so
that every standard-cell site is within 30 um of a whole group (the worst
29.05 um). The 448 spare cells are 0.53% of release 1.2's placed standard
cells. ``make spare-check LEVEL=hbm_dcc_eco1`` (checks/spare_check.py)
measures the distance from the routed DEF and checks the mix, the ties and
the open outputs; ``make spare-check-fails`` shows that it fails when one
group is taken out.

A later ECO that uses spares changes metal only if it reconnects the
spare cells' pins to its new nets and leaves the base layers alone. The
spares' leakage is counted in the power figures of release 1.2.

11.4 Figures of release 1.2
---------------------------

The figures of release 1.2 below come from the sign-off of its release
run (runs/README.rst, section 2.24), and from ``make clock-check``, ``make
hold-count`` and ``make port-compare`` in that run, all at
LEVEL=hbm_dcc_eco1. Run E4 (section 2.23) gave the same figures on the same
final DEF and netlist. Times are in ps at SS unless noted.

=========================================  ================  ================
Figure                                     Release 1.1       Release 1.2
=========================================  ================  ================
Setup, func_6400, ctl_clk / noc_clk        +53.7 / +55.5     +53.7 / +55.5
Setup, func_4800, ctl_clk                  +457.9            +457.9
Hold at FF, function / scan_shift          +9.4 / +12.7      +9.4 / +12.7
Insertion hbm_a, early / late              247.3 / 344.5     247.4 / 344.6
Insertion hbm_b, early / late              247.2 / 344.0     247.4 / 344.1
Insertion noc_clk, early / late            164.4 / 250.2     164.4 / 250.2
Skew ctl_clk / noc_clk                     46.4 / 52.7       46.3 / 52.7
Skew scan_clk, SS / FF                     57.6 / 62.8       57.7 / 62.9
hbm_a / hbm_b match, SS / FF               0.5 / 0.4         0.5 / 0.4
Power at the workload, TT                  115.992 mW        115.963 mW
Standard cells' power, TT                  8.300 mW          8.271 mW
Static IR drop, worst rail                 2.35%             2.35%
=========================================  ================  ================

``make port-compare`` on release 1.2's views found block and models in
agreement within 2.1 ps at every port, mode and corner, the largest again
the hold time of ``dfi_rddata[136]`` in func_6400 at SS, as in release 1.1.
The pin order of the netlist, LEF and every Liberty model is the RTL's
(``make views-check``), and the LEF check passed its 15 items with the pins,
outline, notch and M9 straps of release 1.1.

12 Release 1.3 against release 1.2
==================================

12.1 Behaviour
--------------

Release 1.3 changes the behaviour at the ports as listed below. Everything
else, the write-back of unchanged units of release 1.2 included, is as
before.

==========================================  ====================================================
Case                                        Release 1.3
==========================================  ====================================================
First CONTROL at 4.8 Gb/s                   the mux moves to ``hbm_b`` before ``dfi_frequency``
                                            and ``dfi_init_start`` change, and the whole DFI
                                            handshake runs on ``hbm_b`` (Specification,
                                            section 9.1)
Requests ahead of CONTROL                   wait in the miss-status file, and the CONTROL takes
                                            effect behind up to 32 of them (section 4.1)
Partial WRITE inside a row-hit READ stream  RDs wait while its write-back is ready, so its WR
                                            follows within tRTW (Specification, section 8.3)
FILL sent before ``ctl_rst_n``              dropped, since the fill records' generations run on
                                            through a reset of one domain (section 5)
tRL, tWL below 2                            stored as 2 (Interface specification, section 4.2)
Small tREFI                                 refresh at a floor from the timing set
                                            (Specification, section 8.4)
==========================================  ====================================================

12.2 Layout and views
---------------------

The layout of release 1.3 is made from synthesis by the flow of the earlier
releases, with two changes in the routed ECO stage, which takes out hold
buffers on paths with little setup slack and repairs setup on the extraction
before its hold repair (runs/README.rst, sections 2.25 and 2.26). The clock
tree changes too (Specification, section 11): its leaf buffers are sized from
BUFx6f up, one scan delay buffer ahead of the noc_clk test mux takes the place
of two, and a clock gate whose enable keeps less than 20 ps of setup slack
takes the SLVT flavour. In release 1.3 the noc_clk tree has 65.0 ps of skew
and 328.7 ps of late insertion at SS (section 2.2), against 52.7 and 250.2 ps
in release 1.2 and limits of 80 and 350 ps. The outline, notch, pin order, pin
placement, power grid and clock pins come from the same scripts and settings,
and ``make views-check`` checks the LEF's outline, notch, obstructions and
pins and the pin order of every view. The netlist, SPEF, timing models and GDS
are new and will replace release 1.2's, the scan chains are stitched again,
and the spare cells of release 1.2, which ECO 1 seeded on release 1.1's
layout, are not in this layout. ECO 1's scripts and patches stay in eco/ and
flow/ and run at commit 81c84e1.
