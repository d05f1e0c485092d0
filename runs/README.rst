.. ============================================================================
.. README.rst : table and records of the hbm_dcc implementation runs
.. ============================================================================

##############
hbm_dcc runs
##############

1 Runs
======

Every run that decided something is listed below, failed ones too. Timing is
at the slow corner (SS) in func_6400 with ideal clocks unless noted, from the
placement stage's report. Cells count every standard cell of the netlist,
registers included. Run 3's overflow is the placement estimate of routing
demand. Run 4 gives the extracted figures after fill, with the platform's
extraction rules, not the sign-off's.

===  ==========  =========  ========  ======  ==========  =========  ========  ==========  ===========  =====================
Run  Commit      Stage      Cells     Depth   WNS (ps)    TNS (ps)   Hold      Overflow    DRC          Area (um2)
===  ==========  =========  ========  ======  ==========  =========  ========  ==========  ===========  =====================
1    1ab766b     synthesis  72,248    4       -108 (est)  -11,530    not run   not run     not run      19,217 with macros
2    (tree)      placement  71,050    3       +20.0       0          -10.1     not read    not run      19,145 with macros
3    cb9f506     placement  72,459    3       -17.7       -66.7      -8.1      1.077 (1%)  not run      22,140 placed, 60.2%
4    c84e945     route      72,459    3       +29.8 ext   0          +0.2      0           289 markers  23,565, 59%
===  ==========  =========  ========  ======  ==========  =========  ========  ==========  ===========  =====================

2 Records
=========

2.1 Run 1: the first synthesis is far over the planned size
-----------------------------------------------------------

The first synthesis at ``BANK_QUEUE_DEPTH`` 4 gave 72,248 cells, 23,756 of them
registers, against a plan of about 50,000 cells and 12,300 registers. The
registers were counted by unit from the netlist names.

==============  =========  ==================================================
Unit            Registers  Largest groups
==============  =========  ==================================================
merge_path      9,315      victim addresses 2,944, write-back buffer 2,356,
                           write-data words 1,152
mshr            3,369      32 entries of about 96 bits
bank_queue      3,092      16 banks x 4 entries of 36 bits
read_path       2,293      both beats and the corrected unit
scheduler       1,226
crossing FIFOs  2,317      request and response headers
==============  =========  ==================================================

The cell count is a planning figure and no function may be cut to meet it, so
the depth was set to 3, the value within 3 to 6 that comes nearest 50,000.
That takes about 1,200 cells off. The response and victim RAMs were then given
one shared data register, which saved 512 registers. The remaining excess is
the datapath's width and the 64 victim addresses kept in flops, which the plan
underestimated.

2.2 Run 3: placed timing within the 5% window
---------------------------------------------

The placement of the RTL at commit cb9f506, with scan flops, clock gates, 5%
OCV and uncertainty in, met every clock but ctl_clk in func_6400 at the slow
corner. The figures by mode and corner are below.

================  ================  ================  ==========
Mode, corner      ctl_clk WNS (ps)  noc_clk WNS (ps)  Hold (ps)
================  ================  ================  ==========
func_6400, SS     -17.7             +100.7            -6.6
func_6400, FF     +456.6            +241.4            -6.5
func_4800, SS     +386.5            +100.7            -6.6
scan_shift, SS    +5,452 (scan)     not applicable    -6.8
================  ================  ================  ==========

Seventeen ctl_clk endpoints fail, all in ``u_merge_path.s5_unit``. The worst
path starts at ``u_read_path.out_valid``, which selects the miss-status
lookup address and fans out to 44 loads, and runs about 36 cells through the
lookup and the merge select. The window that the plan allows at this stage is
-62 ps, so the run stands. The hold figures are the 8 ps hold uncertainty on
paths with no logic, repaired after the clock tree. The next step is a
duplicate of ``out_valid`` for the lookup select, which takes the fan-out off
the path.

Run 2 was an earlier placement of a working tree between commits 1ab766b and
612065d, whose RTL still lacked the fill-record generation, the 16-place header
queue and the reset fixes. It is kept only for its cell count, since that tree
was never committed as such.

2.3 Run 4: first clock tree and route
-------------------------------------

The clock tree, global and detailed routing and fill ran on the placement of
run 3 with the scripts of commit c84e945. Detailed routing left 289 router
markers, so ``make route`` stops, and the figures below come from the same
scripts with the extraction's short warning let through. The sign-off's own
extraction and timing have not been run on this layout.

The tree figures, at the slow corner with OCV, are listed below.

======================================  ===============  =========
Figure                                  Measured         Limit
======================================  ===============  =========
ctl_clk insertion from either PHY pin   281 to 378 ps    420 ps
noc_clk insertion                       204 to 272 ps    350 ps
hbm_a / hbm_b match at DFI registers    1.3 ps           20 ps
ctl_clk arrival spread with OCV         97 ps            80 ps
noc_clk arrival spread with OCV         68 ps            80 ps
======================================  ===============  =========

Extracted slack after fill is positive in every scene. The worst are setup
+29.8 ps in func_6400 at SS and hold +0.23 ps in scan_shift at FF. The tree
took about 10,100 hold buffers, and global routing about 2,650 more.

All 289 markers lie at the west pin columns of ``g_wdram[4]`` and
``g_wdram[7]``. The floorplan places macros on a 0.27 um grid, which leaves
their M4 pins between tracks; the first detailed route found 4,178 pins with no
access point. route.tcl now moves each macro by at most 24 nm onto the M4
tracks and rebuilds the grid, which took the markers from 1,171 to 289. The
rest are router vias one M5 track inside those two macros, against the ends of
their own supply stripes. The fix belongs in the floorplan: macros placed on
the M4 track grid from the start, and room between those two pin edges and the
macro-grid M5 straps. The ctl_clk arrival spread is also over the 80 ps skew
target and needs the tree's skew bound tightened. The routed picture is
runs/run4_routed.png, made by flow/picture.tcl on the routed DEF and scaled to
900 pixels.
