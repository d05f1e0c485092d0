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

The layout figures below come from run 12, and the power and IR figures from
the sign-off of run 11, which has the same floorplan, grid and clock tree.
They will be replaced by those of the final layout. Each table names the
make target whose report gives its figures. The verdict of ``make
clock-check`` gives the insertion delay (its range lines), the skew and the
DFI latency match, and ``make port-compare`` prints the port figures in the
rows of section 7.

2 Clocks
========

2.1 Clock pins
--------------

The clocks and their sources are listed below.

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
corner per timing session (``make clock-check``, run 12, in ps). Skew is the
larger spread of early or of late arrivals over one tree.

==========  ===================  ==============  ==============  =====  =====
Mode        Clock pin, tree      SS insertion    FF insertion    Skew   Skew
                                 early, late     early, late     SS     FF
==========  ===================  ==============  ==============  =====  =====
func_6400   hbm_a, ctl_clk       240.0, 358.1    156.9, 252.6    69.0   67.5
func_6400   noc_clk              159.6, 244.9    104.8, 167.6    53.8   44.0
func_4800   hbm_b, ctl_clk       244.6, 363.0    159.2, 254.8    69.1   67.5
func_4800   noc_clk              159.6, 244.9    104.8, 167.6    53.8   44.0
scan_shift  scan_clk, ctl tree   268.1, 387.9    181.3, 278.9    69.0   67.5
scan_shift  scan_clk, noc tree   247.3, 343.6    169.3, 240.1    53.8   44.0
==========  ===================  ==============  ==============  =====  =====

The limits are 420 ps from either PHY pin and 350 ps on noc_clk, and 80 ps
of skew in every tree. The latest arrivals are at macro clock pins, and the
latest register comes 15 ps earlier on ctl_clk and 31 ps earlier on noc_clk.
In scan_shift each scan chain stays inside one tree, so each tree is held to
the skew limit on its own. The two legs of the mux also clock their own enable
and reset synchronizers straight from the pins, 261 to 295 ps after the pin
at SS.

2.3 Latency match at the DFI registers
--------------------------------------

The PHY's DFI timing assumes one clock latency, so the latency from ``hbm_a``
in func_6400 and from ``hbm_b`` in func_4800 must be matched within 20 ps at
every DFI port register. Each of the 615 registers is compared with itself,
early against early and late against late, and the worst is named below
(``make clock-check``, run 12, in ps).

======  ========================================  ============  ============  =====
Corner  Worst register                            hbm_a early,  hbm_b early,  Gap
                                                  late          late
======  ========================================  ============  ============  =====
SS      ``u_merge_path.dfi_wrdata[100]$_DFF_P_``  251.0, 295.3  255.5, 300.2  4.92
FF      ``u_merge_path.dfi_wrdata[0]$_DFF_P_``    169.6, 197.9  171.9, 200.1  2.30
======  ========================================  ============  ============  =====

The gap of the means over all 615 registers is 4.9 ps at SS and 2.3 ps at
FF. Everything after the mux is shared by both rates, so the gap is the
difference of the two legs and is nearly the same at every register. The two
clock pins must still be driven with matched delay from the PHY's clock
generator, because the block cannot absorb a difference ahead of its pins.

3 Resets
========

3.1 Requirements
----------------

Both resets are active low and may be asserted asynchronously. Each must stay
asserted for at least 20 ns, and both clocks of the block must run while it is
asserted. The figure is twelve ``hbm_b`` cycles, which clear the mux select,
both leg synchronizers and gates, and the ctl data synchronizers
(Specification, section 10.2). The handshake between the domains runs after
release and needs no action from the chip. In the timing views each reset is
held to 500 ps from its pin to its synchronizers, with no hold check.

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
ctl_rst_n         Requests accepted earlier get no response and must be timed
                  out or replayed by the requester. The DRAM cache is empty and
                  untrusted until CONTROL and INIT have been written, and its
                  dirty lines are lost.
noc_rst_n         Requests not yet issued to DRAM get no response. Dirty lines
                  are kept. VICTIM packets not reported sent are sent again in
                  their original order, so a VICTIM may arrive twice. A VICTIM
                  counts as sent once its last flit is taken by the router.
                  A FILL dropped by the reset leaves its record unchanged.
================  ==============================================================

``noc_req_ready`` stays low until both sides are out of reset and the
handshake is done. After ``noc_rst_n`` it also waits until the router has
taken every resent VICTIM, so a response port held not ready delays it.
After ``ctl_rst_n`` only CONFIG is processed until the DFI initialization has
completed.

4 Bring-up and rate switch
==========================

4.1 Bring-up
------------

After ``ctl_rst_n`` the configuration agent sends, on the request port:

1. TIMING_A0 to TIMING_B2, where the reset defaults do not fit the part.
2. CONTROL with the part's rate and enable set. A 4.8 Gb/s part is initialized
   directly at its own rate.
3. INIT over the rows in use.

Requests sent before step 2 completes wait in the block's buffers. A later
CONTROL with a new rate switches the rate under traffic.

4.2 Rate switch at the ports
----------------------------

A CONTROL with enable set and a new rate starts the sequence below. The
request port keeps accepting flits into the buffers throughout, and responses
that are ready keep leaving.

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
5      the mux moves ctl_clk to the new pin, with no high or low   none
       phase shorter than 625 ps
6      the PHY raises ``dfi_init_complete``                        new
7      SRX, and commands resume tXS later with the new timing set  new
=====  ==========================================================  ===========

No DFI output is launched by one clock while the PHY captures it on the other,
because the PHY is told of the change before the mux moves. The rate-switch
simulation of run 12's netlist, without cell delays, saw 16 switches under
traffic with every ctl_clk phase at 625 ps against the 500 ps limit.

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
  notices of one burst count once). A FILL that it has already sent cannot
  be discarded, so this bound is on the time that a FILL spends between the
  capacity side and the block.

The last rule is needed because a record and its 4-bit generation repeat
after 256 notices. A FILL older than that can find its record live for its own
line with its own generation, and install data older than a write made in
between. The block cannot tell such a FILL from a current one. Within the
bound, a FILL whose record has been handed out again is dropped, and a later
READ of the line misses again.

6 Physical
==========

6.1 Outline and keep-outs
-------------------------

The outline is an L, a bounding box with the PHY's clock generator and
calibration block in its south-east notch. It was frozen at RTL freeze, and
its figures are listed below.

===========================  ==================================================
Item                         Value
===========================  ==================================================
Bounding box (LEF SIZE)      273.024 x 150.66 um, origin at the south-west
Notch                        68.256 x 50.22 um (W/4 x H/3), x from 204.768 um,
                             y up to 50.22 um
Block area                   37,706 um2
Blocked layers               M1 to M8, over the L
Supply pins                  M9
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
along each edge are listed below (run 12).

=====  ==============================================  =====  ================  =====
Edge   Pins, west to east or south to north            Count  Extent (um)       Layer
=====  ==============================================  =====  ================  =====
South  ``dfi_rddata`` and ``dfi_wrdata`` interleaved,  576    x 1.15 to 187.85  M5
       bit 0 first
South  ``dfi_rddata_valid``, ``dfi_rddata_en``,        39     x 188.2 to 200.1  M5
       ``dfi_wrdata_en``, row and column commands,
       init and frequency handshake
South  ``hbm_b``, ``hbm_a``, beside the notch          2      x 201.5, 203.1    M5
North  ``noc_req_data``, ``noc_req_be``,               347    x 1.2 to 134.8    M5
       ``noc_req_addr``, ``noc_req_id``, op, last,
       valid, ready
North  ``noc_clk``, ``noc_rst_n``                      2      x 135.8, 137.3    M5
North  ``noc_rsp_ready``, valid, last, type, id,       316    x 138.3 to 271.8  M5
       ``noc_rsp_addr``, ``noc_rsp_data``
West   ``ctl_rst_n``, ``scan_clk``, ``scan_en``,       36     y 10.7 to 59.0    M4
       ``scan_mode``, ``scan_in[0:15]``,
       ``scan_out[0:15]``
=====  ==============================================  =====  ================  =====

The south pins stand at a pitch of 0.288 to 0.336 um and the north pins at
0.384 um. The pins of the LEF, the Liberty models and the netlist are in the
RTL's port order, buses from the left index of their range, and the supply
pins follow the signal pins. ``make views-check`` holds all views to that
order, and the LEF to the outline, the notch, the layers and the edges above.

6.3 Layers, power and bumps
---------------------------

Signals use M1 to M7. M8 and M9 carry the block's mesh of 2 um straps, and
the M9 straps are its supply pins. The block takes its supply at the
accelerator's flip-chip bumps, which stand 50 um apart for each rail. It must
be placed so that the bumps listed below land on its own M9 straps.

=====  ===================================  ==========================  ======
Rail   Bump columns, from the west edge     Bump rows, from the south   Bumps
=====  ===================================  ==========================  ======
VDD    12.5, 62.5, 112.5, 162.5, 212.5,     25, 75, 125 (none in the    16
       262.5 um                             notch)
VSS    37.5, 87.5, 137.5, 187.5, 237.5 um   25, 75, 125 (none in the    14
                                            notch)
=====  ===================================  ==========================  ======

The sign-off of run 11 measured the power and the static drop below, at its
typical corner, in func_6400, over the testbench's sustained workload of
24.1 us.

==========================  ============  =================================
Figure                      Value         Note
==========================  ============  =================================
Total power                 116.2 mW      the IR analysis assumed this
Standard cells              8.5 mW        clock tree 4.3 mW
Macros, from Liberty        89.1 mW       typical views only, estimate
Macros, specified           18.6 mW       added by the sign-off settings
IR drop VDD                 2.26%         15.8 mV, limit 3%
IR drop VSS                 3.71%         26 mV, limit 3%, open
==========================  ============  =================================

The macro figures are estimates. The sign-off counts both the register files'
own Liberty power (about 5 mW each) and the specified 2.0, 1.0 and 0.7 mW per
macro, so the drop rests on a pessimistic total. The VSS drop is worst at the
north-west write-data macro and is listed as open in the sign-off record. The
drop of the chip's grid above the bumps adds to these figures.

7 Port timing
=============

7.1 Environment
---------------

The block and its models are timed with the environment listed below. The
chip's drivers and loads must not be weaker or heavier.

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
PHY's DFI timing assumes, 251.6 ps early and 297.9 ps late after ``hbm_a`` at
SS in run 12 (section 2.3). The figures of section 7.2 are stated at the pins
instead.

7.2 Timing at the pins
----------------------

The figures below are given by the Liberty models, against the rising edge
of the clock at its pin (``hbm_a`` in func_6400, ``hbm_b`` in func_4800,
``noc_clk`` for the NoC ports). An input must be stable from its setup time
before that edge until its hold time after it, and a negative setup time lets
it change after the edge. An output changes no earlier than its early figure
and settles no later than its late figure after the edge. The worst port of
each group is given (``make port-compare``, run 12, in ps, the model columns).

===========  =========  ==========  ==========  ==========  ==========
Ports        Figure     func_6400   func_6400   func_4800   func_4800
                        SS          FF          SS          FF
===========  =========  ==========  ==========  ==========  ==========
DFI inputs   setup      -31.0       -59.9       -35.6       -62.2
DFI inputs   hold       186.5       139.2       191.5       141.4
DFI outputs  late       642.7       348.4       647.6       350.6
DFI outputs  early      360.9       220.1       365.5       222.4
NoC inputs   setup      160.9       67.6        160.9       67.6
NoC inputs   hold       100.1       86.9        100.1       86.9
NoC outputs  late       463.4       250.8       463.4       250.8
NoC outputs  early      298.6       175.5       298.6       175.5
===========  =========  ==========  ==========  ==========  ==========

The DFI read data must therefore be held at the pins until 187 ps after the
``hbm_a`` edge at SS, because the DFI registers are clocked about 300 ps after
the pin and the path from the pin to them is shorter. The PHY's launch must
allow for this. In scan_shift every port is timed against ``scan_clk``, and the model
gives the figures below.

============  =========  ==========  ==========
Ports         Figure     SS          FF
============  =========  ==========  ==========
DFI inputs    setup      -58.5       -84.1
DFI inputs    hold       215.9       165.2
DFI outputs   late       672.1       374.4
DFI outputs   early      388.5       244.3
NoC inputs    setup      73.2        3.1
NoC inputs    hold       198.8       159.4
NoC outputs   late       562.2       323.3
NoC outputs   early      386.3       239.8
Scan inputs   setup      1658.4      761.9
Scan inputs   hold       207.5       162.2
Scan outputs  late       724.0       425.8
Scan outputs  early      438.5       266.4
============  =========  ==========  ==========

The scan inputs include ``scan_en``, whose buffer tree sets their setup time.
The resets have no timing arcs that the chip must meet beyond the 500 ps
bound of section 3.1.

7.3 Models against the block
----------------------------

``make port-compare`` times every port of the flat block, from the hand-off
netlist and SPEF with 5% OCV, and the same port on each model as the one cell
of a top level, with the same drivers, loads and derates. On run 12 the two
agree within 3 ps at every port, mode and corner (the largest is ``scan_en``
in scan_shift, 3.0 ps). This holds on one condition: the models' delay arcs
carry no OCV derate, while their setup and hold arcs already carry the
block's, so the chip must apply its 5% derate to the models' delays as to any
cell, and no derate to their checks. Without it, the models' late output
figures are about 20 ps early and their early figures about 20 ps late.

The insertion delay that the models state (``max_clock_tree_path`` and
``min_clock_tree_path``) is neither derated nor inclusive of the macros, and
differs from the block's as listed below (run 12, in ps, SS).

==========  ===========  =============  =============
Mode        Clock pin    Block          Model
                         early, late    early, late
==========  ===========  =============  =============
func_6400   hbm_a        240.0, 358.1   253.1, 341.3
func_4800   hbm_b        244.6, 363.0   257.9, 346.0
both        noc_clk      159.6, 244.9   168.0, 206.6
scan_shift  scan_clk     247.3, 387.9   260.4, 369.3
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
inverted. The chains of run 12 are listed below.

================  ======  ==========  =========
Chains            Tree    Flops each  Output
================  ======  ==========  =========
0, 2, 4 ... 12    ctl     1,508       direct
1, 3, 5 ... 13    ctl     1,509       inverted
14                noc     1,417       inverted
15                noc     1,418       direct
================  ======  ==========  =========

The 23,954 scanned flops take 1,509 shift cycles to load, 15.1 us at
100 MHz. Twelve flops are not scanned: the enable synchronizers of the two
mux legs, which run on the PHY pins, and the four reset synchronizers. ``make scan-shift`` simulates a shift
through every chain of the routed netlist.

9 Hand-off views
================

9.1 Files
---------

``make views`` writes the views below from the routed database, in the
result folder's ``views/``. Each timing model is written in a session that
loads one corner only, from the mode's constraints without
``set_driving_cell``, so that no driver delay is counted into its arcs.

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
  among them, is an estimate. Their power is an estimate too (section 6.3).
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
* The rate-switch simulation has no cell delays.

10 What the chip provides
=========================

The chip must provide the items listed below.

* ``hbm_a`` and ``hbm_b`` from the PHY, matched, running in both modes.
* ``noc_clk`` at 1.0 GHz from the fabric.
* ``ctl_rst_n`` and ``noc_rst_n``, each at least 20 ns, and a reset of the
  router port together with ``noc_rst_n``.
* A router port that follows the valid/ready rules of the Interface
  specification, section 3.1.
* A configuration agent that performs the bring-up of section 4.
* A capacity-side agent that keeps the rules of section 5.
* ``scan_mode`` and ``scan_en`` tied to 0 in function, and the tester's
  ``scan_clk`` with the 16 chains.
* The bumps of section 6.3 on the block's M9 straps, no routing over it on M1
  to M8, and the notch kept for the PHY.
* A 5% OCV derate on the delay arcs of the timing models.
