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

2 Clocks
========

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
returns the mux to ``hbm_a``. The PHY's DFI timing assumes one clock latency,
and the block matches the ``hbm_a`` and ``hbm_b`` latencies to its DFI port
registers within 20 ps, so the two clock pins must be driven with matched
delay from the PHY's clock generator. ctl_clk is generated inside the block
and is not a port.

3 Resets
========

3.1 Requirements
----------------

Both resets are active low and may be asserted asynchronously. Each must stay
asserted for at least 20 ns, and both clocks of the block must run while it is
asserted. The handshake between the domains runs after release and needs no
action from the chip.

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

4 Bring-up
==========

After ``ctl_rst_n`` the configuration agent sends, on the request port:

1. TIMING_A0 to TIMING_B2, where the reset defaults do not fit the part.
2. CONTROL with the part's rate and enable set. A 4.8 Gb/s part is initialized
   directly at its own rate.
3. INIT over the rows in use.

Requests sent before step 2 completes wait in the block's buffers. A later
CONTROL with a new rate switches the rate under traffic.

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

6.1 Outline and pins
--------------------

The outline is an L-shaped block with the PHY's clock generator and
calibration block in its southeast notch (W/4 x H/3). The first outline is
245 x 135 um, and it is frozen at RTL freeze. The pin edges are listed below.

=====================  =============================================
Edge                   Pins
=====================  =============================================
South, west 3/4        DFI read and write data, enables, valid
South, east end        DFI commands, init and frequency handshake
South, by the notch    hbm_a, hbm_b
North, west half       noc_req_*
North, east half       noc_rsp_*
North, centre          noc_clk, noc_rst_n
West                   ctl_rst_n, scan_*
=====================  =============================================

The pin order is the one in the hand-off LEF. The DFI data pins are ordered by
DQ pin, with each pin's read and write bits side by side.

6.2 Layers and power
--------------------

Signals use M1 to M7. M8 and M9 carry power, and the block's straps on M9
take the supply at the accelerator's bumps, 50 um apart on each rail. The
block must be placed on the bump field with a VDD column 12.5 um and a VSS
column 37.5 um east of its west edge, and a bump row 25 um north of its south
edge, which is where its M9 straps of each rail lie (specification, section
15). The
chip must not route over the block on M1 to M7 and must keep every layer out
of the notch outside the PHY.

6.3 Port environment
--------------------

The block is timed with the environment listed below. The chip's drivers and
loads must not be weaker or heavier.

==============  ===================================================
Ports           Environment
==============  ===================================================
inputs          a BUFx4 of the kit
DFI outputs     3 fF, PHY adjacent
NoC outputs     10 fF, router across the channel
DFI inputs      35% of the ctl_clk period outside the block
DFI outputs     40% of the ctl_clk period outside the block
NoC inputs      550 ps outside the block
NoC outputs     500 ps outside the block
==============  ===================================================

Port delays count from the mean clock arrival at the block's port registers.

7 Hand-off views
================

The views delivered for integration are listed below.

===========  ===============================================
View         Content
===========  ===============================================
GDS          routed block, all layers
LEF          outline, notch, pins in the order above
Liberty      one timing model for each of the three modes
Netlist      the routed block's netlist
SPEF         extracted parasitics
SDC          constraints by mode
===========  ===============================================

All three modes are signed off on one routed database. Figures that rest on
the macros' typical-only timing views are estimates.

8 What the chip provides
========================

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
* The bumps and the placement keep-outs of section 6.
