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
placement stage's report. Cells count every instance of the synthesized
netlist, registers and the 19 macros included. Run 3's overflow is the placement estimate of routing
demand. Run 4 gives the extracted figures after fill, with the platform's
extraction rules, not the sign-off's.

===  ==========  =========  ========  ======  ==========  =========  ========  ==========  ===========  =====================
Run  Commit      Stage      Cells     Depth   WNS (ps)    TNS (ps)   Hold      Overflow    DRC          Area (um2)
===  ==========  =========  ========  ======  ==========  =========  ========  ==========  ===========  =====================
1    1ab766b     synthesis  72,248    4       -108 (est)  -11,530    not run   not run     not run      19,217 with macros
2    (tree)      placement  71,050    3       +20.0       0          -10.1     not read    not run      19,145 with macros
3    cb9f506     placement  72,459    3       -17.7       -66.7      -8.1      1.077 (1%)  not run      22,140 placed, 60.2%
4    c84e945     route      72,459    3       +29.8 ext   0          +0.2      0           289 markers  23,565, 59%
5    (tree)      route      72,416    3       not run     not run    not run   0           15 markers   23,401, 58% at the tree
6    0ff72b4     GDS        72,416    3       +52.8 ext   0          +2.6      0           0            23,661, 59%
8    (tree)      GDS        72,416    3       +57.0 ext   0          +6.1      0           0            23,521, 58%
9    c6181f2     GDS        72,416    3       +57.0 ext   0          +6.1      0           0            23,521, 58%
10   (tree)      GDS        72,416    3       +55.4 ext   0          -0.44     0           0            not read
11   f384580     GDS        72,416    3       +39.0 ext   0          +6.75     0           0            24,016, 60%
12   3d2d1d6     GDS        72,416    3       +39.3 ext   0          +9.20     0           0            not read
13   (tree)      GDS        72,416    3       +26.0 ext   0          +9.59     0           0            23,254, 58%
13b  (tree)      route      72,416    3       +50.2 ext   0          +9.33     0           0            23,352, 58%
14   (tree)      GDS        72,416    3       +47.4 ext   0          +13.36    0           0            not read
15   (tree)      GDS        72,416    3       +36.4 ext   0          +14.23    0           0            not read
16   633942f     GDS        72,416    3       +46.8 ext   0          +14.30    0           0            23,432, 58%
17   f3824de     GDS        72,416    3       +44.4 ext   0          +13.92    0           0            23,395, 58%
R1   2b06866     release    72,416    3       +44.4 ext   0          +13.92    0           0            23,395, 58%
===  ==========  =========  ========  ======  ==========  =========  ========  ==========  ===========  =====================

RTL freeze is declared at commit 5f7b79f, after the last changes that the
runs called for (the shared encoder and assertions of 478f1cb, and the
testbench's reference model of 5f7b79f, which changed no RTL). The outline is
frozen at 273.024 x 150.66 um from commit f384580. Every later RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit.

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

2.4 Runs 5 and 6: macro pins on the routing tracks
--------------------------------------------------

Run 4's markers were router vias dropped from M5 onto the west pins of two
write-data macros, whose M4 landing met the ends of the macro's own supply
stripes 48 nm inside the edge. The pins of the fakeregfile macros are 24 nm
stubs on M4, centred 12 nm above a multiple of 48 nm from the macro's origin,
so a macro on the 0.27 um row grid leaves most of them between M4 tracks.

Run 5 placed every macro on a multiple of the M4 pitch in y, put each pin edge
10 nm inside the nearest M5 track on both orientations alike, and raised the
upright macro of each facing pair by one M4 track, so that the pins of the two
macros never share a track across their channel. The shift in route.tcl was
removed, and the tree's skew bound went from 70 to 40 ps. Detailed routing
left 15 markers, all of the same kind, at the west pins of ``g_wdram[7]`` and
``g_wdram[8]``:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
     srcs: net:_024423_ inst:g_wdram\[7\].u_ram.u_macro
     bbox = (109.0180, 111.7040) - (109.0340, 111.8080) on Layer M4

Run 6 added an M5 obstruction along the inside of every pin edge, from 30 nm
to 230 nm behind it, which keeps the track just outside the edge free. Every
pin is then entered along its own M4 track, and detailed routing ended with
no violation. The layout was finished with fill, and the GDS was merged. The
figures after fill, with the platform's extraction, are below.

====================  ============  ==========  ==========
Scene                 Run 4         Run 5       Run 6
====================  ============  ==========  ==========
Router markers        289           15          0
func_6400 SS setup    +29.8 ps      not run     +52.8 ps
func_4800 SS setup    not read      not run     +79.9 ps
scan_shift FF hold    +0.23 ps      not run     +3.34 ps
Hold buffers (logs)   about 12,700  not read    12,519
====================  ============  ==========  ==========

The whole sign-off ran on run 6 (section 2.5). The clock check measured
ctl_clk insertion of 423.1 ps from hbm_a and 426.6 ps from hbm_b at SS, over
the 420 ps limit, and that is taken up in run 8.

2.5 Run 6: first whole sign-off run
-----------------------------------

The whole sign-off ran on run 6 in a copy of the repository at 0ff72b4, with
``-j 4`` while other runs shared the machine. It was stopped after 100
minutes, during the exception audit of the two functional modes at SS, which
had run for an hour on one thread each, because run 9 had replaced the
layout by then. Its verdicts are below.

==========================================  ====================================================
Checks                                      Verdict
==========================================  ====================================================
size, structure, design, placement, lvs,    pass
grid, equiv, rtl, bench, coverage,
routing, parasitics, corners, slack (63
items), power, macros, drc, mutants
crossings                                   fail: 2 crossings with no entry
electrical                                  fail: port_buffers, 2 inputs with no buffer
gatesim                                     fail: 8 of 22 items
ir                                          error: feed points on no wire
lock                                        N/A in the copy, which has no lock beside it
clocks, sdc, constrained, exceptions,       not reached
levels, goals, faults, record
==========================================  ====================================================

The report's own lines name the causes:

.. code-block:: text

   fail unlisted/func_6400: 2 crossings with no [[crossing]] entry: u_scheduler.clk_sel_b
        (ctl_clk) to u_clock_mux.enable_a[0] (hbm_a), u_scheduler.clk_sel_b (ctl_clk) to
        u_clock_mux.enable_b[0] (hbm_b)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: dfi_rddata_valid, noc_rst_n
   fail synth/test=random,seed=1: fails from seed3, ones: ... response type 1 id 11
        addr 00003dd26c400305, expected type 4
   error drop/VDD: power.sources: ['M9', 25.0, 25.0] lies on no wire of VDD

The fixes were the mux select's crossing entry (commit 7bba269),
a buffer on every input in placement, defaults for the reference model's
arrays (the testbench, not the design, read a missing entry), and the M9
straps under the bump columns with the feed points written for the real
outline. The clock check of the same layout found ctl_clk insertion of
423.1 ps (hbm_a) and 426.6 ps (hbm_b) at SS, over 420 ps.

2.6 Runs 8 and 9: SLVT clock tree, port buffers and bump straps
---------------------------------------------------------------

The tree's buffers, the mux legs, the test muxes and the clock gates became
SLVT cells, which every other step is barred from. The tree builder's
latency for ctl_clk fell from 341-356 ps to 279-296 ps. Run 8's final stage
stopped on ``DPL-0050 No fillers found for SLVTN``, since the SLVT cells'
rows need fillers of their own, and SLVT fillers were added. Run 7, started
on the same changes without the SLVT tree, was stopped at the tree and is
not counted.

Run 9 differs from run 8 only in the M9 straps, which pdngen had started
with VSS, so that the VDD feed points at 25 um lay on VSS straps. The
floorplan check's new bump item failed it, and the straps now start with
VDD. Placement, tree and routing came out with the same figures as run 8.

===================================  ==========  ==========
Figure                               Run 6       Run 9
===================================  ==========  ==========
func_6400 SS setup after fill        +52.8 ps    +57.0 ps
func_4800 SS setup after fill        +79.9 ps    +78.7 ps
scan_shift FF hold after fill        +3.3 ps     +6.1 ps
Cells in the final netlist, taps in  101,037     100,002
SLVT cells                           0           1,472 (1.59%)
Input port buffers added             0           657
Router markers                       0           0
===================================  ==========  ==========

2.7 Runs 10 and 11: port buffers kept, hold margin, IR mesh
-----------------------------------------------------------

The whole sign-off of run 9 (section 2.8) still failed port_buffers on
``noc_rst_n``, whose new buffer later repair had taken away, and read an IR
drop of 13.0% on VDD and 12.7% on VSS. Run 10 made the port buffers
dont_touch and fixed the outline at 273.024 um. It met setup, but extraction
after detailed routing read hold -0.44 ps at FF on a victim macro's data pin,
which the repair had seen with about 11 ps to spare on global routes:

.. code-block:: text

   Startpoint: u_merge_path.rsram_wdata[154]$_DFF_P_
   Endpoint: g_vram[0].u_ram.u_macro
     2   51.56   28.97   23.43  231.94 v rebuffer1514/Y (BUFx5_ASAP7_75t_R)
                 63.95   19.46  251.41 v g_vram[0].u_ram.u_macro/wd_in[154] (fakeram7_64x256)
                        50.00  251.85   library hold time
                                 -0.44   slack (VIOLATED)

Run 11 repairs hold with 15 ps in hand instead of 10, and has the M8 and M9
meshes and the bump field of commit f0023ce. The M9 change was tried first on
a copy of run 9's layout, where only the grid was rebuilt, and the sign-off's
IR check read 2.83% on VDD and 4.71% on VSS. The VSS worst point was 41 um
from its nearest VSS column, which led to the centred field.

=================================  ==========  ==========  ==========
Figure                             Run 9       Run 10      Run 11
=================================  ==========  ==========  ==========
func_6400 SS setup after fill      +57.0 ps    +55.4 ps    +39.0 ps
func_4800 SS setup after fill      +78.7 ps    +60.0 ps    +59.1 ps
Hold after fill, FF                +6.05 ps    -0.44 ps    +6.75 ps
Hold buffers (repair logs)         not read    not read    16,850
Cells in the final netlist, taps   100,002     not read    106,194
Utilization after fill             58%         not read    60%
=================================  ==========  ==========  ==========

The larger margin cost about 4,000 more hold buffers. Most of the hold
repair sits on paths without logic, such as the scan chains, and a chain order
that follows the clock tree's leaves would need far fewer; that is not done.

2.8 Run 9: whole sign-off in a copy
-----------------------------------

The whole sign-off ran on run 9 from a copy of the tree at c6181f2 with the
reference model of before 5f7b79f, with ``-j 6``. It was stopped after 50
minutes, during the exception audit, once run 11 had replaced the layout.
The checks that had ended are below.

========================================================  =============================================
Checks                                                    Verdict
========================================================  =============================================
lock, size, structure, placement, design, crossings,      pass (crossings with the entry of 7bba269)
equiv, coverage, lvs, grid, parasitics, corners,
slack (63 items), bench, macros, rtl, power, routing,
drc, mutants
electrical                                                fail: port_buffers, noc_rst_n
ir                                                        fail: VDD 13.0%, VSS 12.7% at 116 mW
gatesim                                                   fail: 8 of 22, the reference model's defaults
========================================================  =============================================

The first two are taken up in run 11 (section 2.7). The gate simulation was
the testbench, fixed in 5f7b79f, after which the check passed 22 of 22 on the
netlists of run 8 (an ``--only gatesim`` run) and of run 11 (section 2.9).

2.9 Run 11: whole sign-off, and run 12
--------------------------------------

The whole sign-off ran on run 11 at commit f384580 with ``-j 8`` and
``--record`` in 77 minutes, and ended SIGNOFF FAIL with 26 checks passed.
Its verdicts are below, and the lines of the two failures follow.

========================================================  ===========================================
Checks                                                    Verdict
========================================================  ===========================================
lock, size, structure, placement, design, grid,           pass
bench, equiv, crossings, coverage, lvs, parasitics,
corners, slack (63 items), rtl, power, gatesim (22
items), macros, routing, drc, mutants (28 of 30,
19 of 20)
electrical                                                fail: 3 slew items, one pin
ir                                                        fail: VSS 3.71%, VDD 2.26% passes
sdc, constrained, exceptions, clocks (21 items),          pass
goals
levels, faults                                            N/A, no hardened block and no planted fault
record                                                    written to runs/signoff.csv, not compared
========================================================  ===========================================

.. code-block:: text

   fail slew/func_6400/SS: 1 pins over; worst hold28774/Y 0.3992 ns (at most 0.32)
   fail drop/VSS: 3.7106 % (at most 3), 26 mV at g_wdram[0].u_ram.u_macro (8.926, 127.056)

The slew miss was a hold buffer that the repair on global routes had put on
the write address of seven response macros, after the last repair of the
design rules. Run 12 repairs them once more behind the hold buffers (commit
3d2d1d6), from run 11's tree onward, and the command's slack, electrical and
IR checks were run on it in a copy of the tree:

==================================  ==============  ==============
Figure                              Run 11          Run 12
==================================  ==============  ==============
ctl_clk setup, func_6400, SS        +55.1 ps        +55.6 ps
noc_clk setup, SS                   +60.1 ps        +59.8 ps
Hold, worst, FF                     +4.7 ps         +8.8 ps
electrical                          16 of 19        19 of 19
Worst slew at SS                    0.399 ns        0.272 ns
IR drop VDD / VSS                   2.26% / 3.71%   2.26% / 3.71%
==================================  ==============  ==============

The VSS drop is worst in the north-west corner, at the first write-data macro
and the cells north of it, 29 um from the nearest VSS bump column, while the
VDD column lies 4 um away. The M8 and M9 meshes already took it from 12.7%,
and more metal there, on a layer the signals leave free, is the next step.

The clock check on run 11, with the command's own SPEF, gave the figures
below (ps, latest late arrival and the larger spread of late or early).

==============================  =========  =========  ======
Figure                          SS         FF         Limit
==============================  =========  =========  ======
ctl_clk skew, both rates        69.1       67.6       80
noc_clk skew                    53.9       44.1       80
scan_clk skew, ctl tree         69.1       67.6       80
scan_clk skew, noc tree         53.9       44.1       80
Insertion hbm_a to ctl_clk      358.5      252.9      420
Insertion hbm_b to ctl_clk      363.4      255.2      420
Insertion noc_clk               244.9      167.6      350
hbm_a / hbm_b match at DFI      4.9        2.3        20
==============================  =========  =========  ======

Over both trees, scan_clk spreads 97.2 ps at SS, which the check shows but
does not judge, since every chain stays inside one tree.

2.10 Run 12: IR drop on the north row of bumps
----------------------------------------------

The drop maps below were drawn by ``runs/ir_map.py`` from the voltage files of
the IR check: before, the whole sign-off of run 11 (same grid and routing as
run 12); after, the grid of commit a3d8422 rebuilt alone on run 12's routed
DEF and checked with ``signoff run --only ir`` in a copy of the tree. Bump
feed points are black.

.. image:: run11_ir_VSS.png
.. image:: run12_grid_ir_VSS.png

The drop is not a west-edge effect. On both rails it rises from about 5 mV in
the south to 15 to 26 mV along the whole north band, whatever the distance
from the bump columns, as the worst drop per region shows (run 11, mV):

=====================  ======  ======  ======  ======  ======  ======  ======
VSS, um from column    0-5     5-10    10-15   15-20   20-25   25-30   >30
=====================  ======  ======  ======  ======  ======  ======  ======
south, y < 50          4.4     4.5     5.1     5.4     5.1     5.4     5.8
middle, 50 to 100      11.3    10.1    10.1    11.7    9.8     9.8     9.8
north, y >= 100        21.4    22.3    22.8    23.2    25.9    26.0    22.3
=====================  ======  ======  ======  ======  ======  ======  ======

Two causes were read from the solver's own network (its resistor list and
segment currents, on a copy of the check's script). First, the 19 macros
draw 108 of the 116 mW (5.97 mW for each write-data macro, of which 1.0 mW
is the specification's figure and the rest Liberty's), and 99 mW of it sits
in the north band. On the worst path from g_wdram[0], 9.3 of the 26 mV fell
within 8 um of the macro, 4.8 mV along M6 to the one M7 VSS strap over it
and 2.9 mV down that strap to M8. Second, every north-row VSS feed point
stood 11 to 14 mV above ground within 1.5 um of itself, against 0 mV in the
row at 75 um. At the 6 um M8 pitch the V8 array under each such bump ended
0.08 um inside the 2 um feed box, and the solver then left the M9 strap
between the array and the feed point unjoined, so those bumps fed only the
25 um of strap north of them. The metal itself is continuous, so this part
of the drop is the solver's model, not the layout.

The grid now has an M7 pair every 5.4 um, and M8 at a pitch of 50/8 um with
each bump row in the middle of a gap between a VSS and a VDD strap, so that
both rails' V8 arrays reach 0.44 um under every bump. An M8 pitch of 6.25 um
with VSS straps centred on the rows put VSS at 2.74% but took VDD to 3.01%,
since the VDD bumps then had no V8 within 3 um. The solver's script on a
copy gave the figures below, and the sign-off run agreed with it to 0.01%.

=====================================  ==========  ==========
Grid on run 12's routing               VDD         VSS
=====================================  ==========  ==========
Run 11 sign-off, run 12 check          2.26%       3.71%
M7 pair pitch 5.4 um                   2.01%       3.29%
M8 gaps on the bump rows               2.27%       2.73%
Both (commit a3d8422), sign-off        2.02%       2.35%
=====================================  ==========  ==========

.. code-block:: text

   pass drop/VDD: 2.0194 % (at most 3), 14.1 mV at clkmacro_32 (106.974, 142.29)
   pass drop/VSS: 2.3526 % (at most 3), 16.5 mV at clkmacro_18 (15.066, 142.02)

The new M7 straps cover 7,686 um of run 12's 57,922 um of M7 signal wire
(1,825 segments on 1,093 nets), so the next layout must route those nets
around them. Power then takes about a quarter of the M7 tracks, where the
signals used 9% in run 12. pdngen gave the same four PDN-0110 warnings (no
V5 at four points on VSS over the macros) as with the old grid. DRC and
routing were not checked on the regridded copy, whose M7 signals overlap the
new straps, and wait for the next layout. The pending row for drop/VSS
stays until that layout passes.

2.11 Runs 13 to 16: chains in tree order, routed hold repair, new grid
----------------------------------------------------------------------

Run 12 carried 16,850 hold buffers, 9,023 of them in front of scan inputs,
where a chain linked flops on far leaves of the tree. From run 13 the chains
are stitched again after the tree in its depth-first order
(flow/scan_order.tcl), the hold margin before routing is 0 instead of
15 ps, and a new eco stage repairs hold on the extracted routed database
with 5 ps in hand. Run 13 lost 13 ps of setup, because the repair on global
routes was taken back:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS 16.360, TNS 0.0, area +0.3%): it cost hold slack.

Run 13b repairs hold on global routes ahead of setup and kept the setup
repair. Run 14 added two buffers ahead of the noc_clk test mux's scan input
to balance scan_clk over both trees. Runs 12 and 14 had the mux legs at
ICGx2 and ICGx1 and the ctl_clk test mux 60 um from them, so run 15 keeps
those cells from the tree builder on, and run 16 gives the OR its OR2x6 and
takes the new grid of commit a3d8422 (section 2.10).

Run 16 is commit 633942f, built by ``make final`` on 8 threads. The sign-off
command's slack, electrical, ir, drc, routing, clocks, grid, placement and
equiv checks ran on it with ``--only`` (build/signoff_run16):

=====================================  ===========  ===========
Figure                                 Run 12       Run 16
=====================================  ===========  ===========
Hold buffers (repair logs)             16,850       8,340
Cells, taps left out                   98,846       90,644
Standard-cell area after repair        24,017 um2   23,432 um2
func_6400 setup, SS, sign-off          +55.6 ps     +53.9 ps
Hold, FF, sign-off                     +8.8 ps      +12.7 ps
Hold, FF, scan_shift, sign-off         not read     +12.7 ps
Legs of the ctl_clk mux                ICGx2, x1    ICGx4, x4
IR drop VDD / VSS, sign-off            2.26/3.71%   1.93/2.29%
scan_clk skew over both trees, SS/FF   97.2/82.0    69.9/74.5
hbm_a / hbm_b match, SS / FF           4.9/2.3 ps   2.0/1.5 ps
SLVT share                             1.43%        1.72%
=====================================  ===========  ===========

The drc, routing, grid, placement and equiv checks passed, the IR figures
are the command's (the grid of section 2.10 on a new routing), and the
clock check used the command's SPEF of this run. The scan shift check
passed all 16 chains of run 16's netlist, the longest 1,509 flops. The
project's other scripts and the whole sign-off were not run on run 16 in
this record.
The electrical check failed on one pin:

.. code-block:: text

   fail slew/func_6400/SS: 1 pins over; worst u_clock_mux.u_scan_mux/A2 0.3277 ns (at most 0.32)

A2 is the test mux's static select, which now stands at the PHY pins with
the legs and is kept from repair, so the select's long net was left without
a buffer. A buffer ahead of A2, inserted before the cells are kept, is the
next change; it is not run.

2.12 Run 17: buffers on the test mux selects
--------------------------------------------

Run 16 failed the electrical check on the one pin named in section 2.11.
The INVx1 that drives ``func_mode`` had been placed by the mux's first
place and stayed about 140 um away when the mux and its legs were moved to
the PHY pins and kept from repair. From run 17 (commit f3824de) each static
select of the ctl_clk test mux (A2 and B2) gets a BUFx4 next to the mux
before the cells are kept, so the long net ahead of it has no kept cell and
is repaired. Run 17 was built by ``make final`` on 8 threads, and the sign-off
command's size, placement, routing, slack, electrical, power and exceptions
checks ran on it with ``--only`` and ``--record`` (build/signoff_run17, about
91 minutes, most of it the exception audit on one thread a mode).

=====================================  ===========  ===========
Figure                                 Run 16       Run 17
=====================================  ===========  ===========
Worst slew, SS, sign-off               0.3277 ns    0.2513 ns
Electrical items failed                3            0
func_6400 setup, SS, sign-off          +53.9 ps     +55.9 ps
Hold, sign-off                         +12.7 ps     +13.0 ps
Hold buffers (repair logs)             8,340        8,036
Standard-cell area after repair        23,432 um2   23,395 um2
Power at the workload, sign-off        not run      116.04 mW
ctl_clk / noc_clk skew, SS             57.9/50.4    61.8/53.2
scan_clk skew over both trees, SS/FF   69.9/74.5    75.6/76.7
hbm_a / hbm_b match, SS / FF           2.0/1.5 ps   0.5/0.3 ps
=====================================  ===========  ===========

The worst slew at SS moved from the select to rebuffer6111/Y (0.2513 ns of
0.32). The electrical check's only failures on run 17 were the three pending rows,
under which nothing failed any more, so they were removed and the pending
list is empty. The figures were recorded in runs/signoff.csv (1f1ce52). The
scan_clk skew rose by 2 to 6 ps on the new tree, and is 3.3 ps under its
80 ps limit at FF, the least margin of any clock figure. Its cause is traced
in section 2.15.
The clock check used the command's SPEF of this run, and the scan shift
check passed all 16 chains.

2.13 Release run: make signoff from a clean checkout
----------------------------------------------------

Release 1.0 is commit 2b06866. A clean clone of it, with build/ a link to an
empty folder, ran ``make signoff THREADS=8 SIGNOFF_RELEASE=1`` as one command
on 24 December 2026, from 18:34 to 20:43 UTC: 7,706 s (128 minutes), exit 0.
The command synthesized, laid out and merged the GDS in about 15 minutes,
wrote the views, and ran the sign-off command with ``--release`` on CPUs 0-7
(5,392 s, most of it the exception audit and the clocks check) while the
project's checks ran on CPUs 8-14. The clock check and the two timed
rate-switch checks read the command's parasitics, so they ran on CPUs 0-7
after it ended. The final DEF and netlist are
byte-identical to those of run 17 (sha256 b6250634... and b926f847...), so
the release layout is run 17's, and the row R1 above repeats its figures. The
sign-off command's verdict lines are below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 57 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  bench        18 of 18 items passed, 178 s
   PASS  crossings    14 of 14 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 553 s
   PASS  grid         7 of 7 items passed, 596 s
   PASS  rtl          7 of 7 items passed, 940 s
   PASS  electrical   19 of 19 items passed, 1012 s
   PASS  parasitics   3 of 3 items passed, 1021 s
   PASS  corners      14 of 14 items passed, 1030 s
   PASS  slack        63 of 63 items passed, 1033 s
   PASS  power        6 of 6 items passed, 1615 s
   PASS  ir           2 of 2 items passed, 2103 s
   PASS  gatesim      24 of 24 items passed, 2167 s
   PASS  drc          3 of 3 items passed, 2168 s
   PASS  macros       15 of 15 items passed, 2184 s
   PASS  routing      6 of 6 items passed, 2271 s
   PASS  mutants      2 of 2 items passed, 2557 s
   PASS  exceptions   3 of 3 items passed, 5390 s
   PASS  constrained  26 of 26 items passed, 5390 s
   PASS  clocks       21 of 21 items passed, 5390 s
   PASS  sdc          32 of 32 items passed, 5392 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hbm_dcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks all passed (``26 passed, 0 failed``): scan shift
(16 of 16 chains), rate switch on the RTL, the netlist without delays and
with SDF delays at SS and FF, leg enables, SLVT share, four-state reset,
floorplan, views, port comparison, the Murphi models, the assertion cases,
the regression's bad case, the unit picture, the clock check, and every
bad case of them. The figures against run 16 (section 2.11), whose
ir, drc and clock figures were the last read before the release, are
listed below. Run 17's partial run is in section 2.12.

=====================================  ===========  ===========
Figure                                 Run 16       Release
=====================================  ===========  ===========
Sign-off verdict                       not whole    PASS, release
Electrical items failed                3            0
func_6400 setup, SS                    +53.9 ps     +55.9 ps
ctl_clk setup, func_6400 / 4800, SS    not read     +60.5/+464.7 ps
Hold, FF                               +12.7 ps     +13.0 ps
IR drop VDD / VSS                      1.93/2.29%   1.93/2.36%
Power at the workload, TT              not run      116.0 mW
Hold buffers (repair logs)             8,340        8,036
Placed cells, taps left out            90,644       89,947
Coverage, lines / branches             not run      99.2/97.5%
Mutants, all / control                 not run      28/30, 19/20
Clock check skew ctl / noc, SS         57.9/50.4    61.8/53.2 ps
scan_clk skew over both trees, SS/FF   69.9/74.5    75.6/76.7 ps
hbm_a / hbm_b match, SS / FF           2.0/1.5 ps   0.5/0.3 ps
Rate switch, shortest phase            608.2 ps     603.0 ps
                                       (run 11)
=====================================  ===========  ===========

The VSS drop rose from 2.29% to 2.36% on the new routing, with the worst
point still in the north-west corner. The ctl_clk figures are the first
path of each group in the command's setup report. Nothing stands in
signoff/pending. CI (``.ci/run`` with an empty HOME on a clean clone of
2b06866) passed 10 of 10 steps in 1,149 s while the release run went on.

2.14 Seed regression of the testbench
-------------------------------------

The sign-off bench check runs each bench run at one seed. ``make regress``
(doc/testbench.rst, section 3) runs all 13 bench runs for seeds 1 to 50 in
the four-state simulator and in Verilator, the six reset and cross runs also
from a random start state of the design, and the two kept seeds, 1,902 runs
four at a time on four CPUs. A first sweep of the ten runs of that time, 500 runs in Verilator
on 9f6689a, came before the script. The sweeps are listed below.

==========================================  =======  =====  ======  ===============================
Sweep                                       Commit   Runs   Failed  Failing seeds
==========================================  =======  =====  ======  ===============================
Verilator, 10 runs, seeds 1 to 50           9f6689a  500    2       random 44 and 50
make regress                                b8e16ce  1,902  42      random start: 11, 29, 32, 37
                                                                    (four-state), 15, 22, 46 (Verilator)
make regress                                fea5fa3  1,902  0       none
make regress                                7429c65  1,902  0       none
==========================================  =======  =====  ======  ===============================

Random seeds 44 and 50 (ECC errors injected) failed on a fault of the bench.

.. code-block:: text

   ERROR: REF 2092663000: bench sent a FILL to an uncorrectable unit

A probe showed the double error injected into unit 0x312 while the driver was
presenting a FILL to that unit that the port had not yet taken. The injection
checked only requests already passed to the reference model. It now also
skips units with a request in the send queue, on the port or taken but not yet
passed on (87d85e0). Both seeds are kept in the regression list.

Every random-start run of seven seeds failed in the first cycles of the
bring-up reset, on the PHY model's check of DFI launches.

.. code-block:: text

   ERROR: tb/phy_model.sv:94: PHY cycle 2: ctl clock phase of 104.3 ps across the clock change

The enables of the clock mux legs have no reset, so a random start can enable
both legs, and ``ctl_clk`` is then the OR of ``hbm_a`` and ``hbm_b`` until the
first ``ctl_rst_n`` has cleared the ``hbm_b`` leg (100 to 321 ps phases were
seen). This happens only inside that reset, which then still runs its
specified length on a clean clock, and the same runs passed every later check.
The PHY model now judges launches from the first release of ``ctl_rst_n``, and
the bring-up reset was cut from 40 ns to the specified 20 ns, so that the
random-start runs show the minimum length clearing the start state (5b9cec2).
The RTL assertions had the same fault from a random start (a_match, a_issue
and a_credit at the first ``ctl_clk`` edge of reset_ctl, start 3). They now
wait for a flag set by an assertion's pass action while the reset is high
(d06d85a). The synthesized netlist was byte-identical before and after, and
``make assertions-fail`` still fired all 7 kept bad edits.

On fea5fa3 the whole regression passed in about 40 minutes, and the sign-off
bench check, with cross_both at seed 1 added as its twelfth run (83505c5),
passed 18 of 18 items with about 18 s of Verilator runs. The regression is not
part of CI. Random starts were run for the reset and cross runs only, and
Verilator's random reset also fills the bench's own variables. The crossing
windows of the cross runs and the link cycles of case 3.2 were read by probes
at a few seeds, and case 3.2 runs at 4.8 Gb/s only. Netlists were not
simulated by the regression. On 7429c65, whose RTL, bench and models
are those of fea5fa3 and of the release, the whole regression passed again
in 41 minutes on CPUs 0-3.

2.15 Checks of the release layout after the release
---------------------------------------------------

These checks read the layout of run 17, which is byte-identical to the
release layout, and changed no file that the layout is built from.

The floorplan check stopped on a routed DEF, because this OpenROAD returns
a net's wire box as a type that Tcl cannot read. From de27faf it walks the
paths and shapes of each wire, for the notch and for the top signal layer,
and ``make signoff`` runs it on the final DEF as well as on the placed one.
On the final DEF all ten items pass.

.. code-block:: text

   pass  notch                  0 shapes inside
   pass  utilization            63.6% of 36795.5 um2 (start 53%, at most 70%)
   pass  routing_layers         signals up to M7, pins on M4 M5, 0 shapes above M7
   pass  scan_chains            16 chains, 23954 of 23954 scan flops stitched
   pass  bumps                  30 feed points, 0 off their rail's M9 straps
   floorplan check: 0 failed

The utilization counts every cell but the fillers against the check's core
area (die less the margin), so it reads higher than the flow's 58%, which
is taken over the rows with the macros. The new bad case
(tests/cases/bad_routed_wire.tcl) adds an M8 segment inside the notch to one
signal net and fails exactly the notch and routing-layer items.

The scan_clk skew over both trees rose from 74.5 ps (run 16) to 76.7 ps at
FF. The clock check's table of run 16 was made again from run 16's
sign-off netlist and SPEF (scan_shift, FF) and compared sink by sink with the
release table. The earliest sinks, on the noc_clk tree, moved by under 1 ps
(225.9 to 226.8 ps). The latest moved from 289.4 ps
(``u_req_decode.cur[40]``) to 300.6 ps (``u_req_decode.cur[43]``), and the
clock paths of that register show where.

=================================  ===============  ===============
Stage to u_req_decode.cur[43]      Run 16           Release
=================================  ===============  ===============
Test mux output                    105.9 ps         106.1 ps
Branch buffer, level 5             14 loads, 70 fF  18 loads, 94 fF
Its output slew and stage delay    29.5, 21.6 ps    52.4, 42.3 ps
Leaf stage, 14 registers           59.0 ps          62.2 ps
Register clock pin                 288.5 ps         300.6 ps
=================================  ===============  ===============

The tree builder clustered four more leaf buffers on one level-5 buffer of
the ctl_clk tree (clkbuf_5_7__f__025572_, BUFx12f) in the release layout, and
its long, loaded net costs about 12 ps more to that branch's leaves. The
mean arrival of all sinks moved by under 1 ps. The cause is therefore one
branch of the new tree, not the test mux or its new select buffers. A next
layout could split the branch with a fanout or capacitance limit on the
tree's branch buffers. That change is not made or run, since the release
layout meets the 80 ps limit.

The release run's drop maps were drawn by ``runs/ir_map.py`` from the
voltage files of its ir check (release_ir_VDD.png and release_ir_VSS.png,
generated files). Bump feed points are black and macros white. The worst
drop per region, in mV, is listed below.

.. image:: release_ir_VSS.png

=====================  ======  ======  ======  ======  ======  ======  ======
VSS, um from column    0-5     5-10    10-15   15-20   20-25   25-30   >30
=====================  ======  ======  ======  ======  ======  ======  ======
south, y < 50          2.6     2.8     3.1     3.1     3.5     3.7     4.3
middle, 50 to 100      6.0     5.0     5.0     7.3     5.3     5.4     5.4
north, y >= 100        11.7    13.3    13.7    14.6    16.5    16.0    14.7
=====================  ======  ======  ======  ======  ======  ======  ======

The worst points are 13.5 mV on VDD (1.93%) and 16.5 mV on VSS (2.36%),
both about 15 um from the west edge in the north band under the macros,
which draw most of the load. Run 11 had 26 mV on VSS in the same band.

2.16 Mutant survivors
---------------------

The release run's mutant check caught 28 of 30 mutants of the draw over all
modules and 19 of 20 of the control draw. The three survivors are listed
below with the reason that no test can catch them.

========  =======  ==================================================  =============================
Survivor  Draw     Mutation                                            Reason
========  =======  ==================================================  =============================
19        all      ``vram_addr[5]`` stuck at 1 at ``g_vram[0]``        slots s and s+32 never hold
                                                                       two victims at once
22        all      constant bit inverted in ``if (reserve)``, logic    the column is rewritten
                   of ``u_scheduler.wb_col``                           before the entry can send
104       control  ``hq_count != HQ_N`` stuck at 1, logic of           the header queue is never
                   ``u_merge_path.hq_room``                            full with a header waiting
========  =======  ==================================================  =============================

Survivors 19 and 22 were argued in 5f95828. Survivor 104 lets the merge
path write its 16-place header queue while full. Headers in the queue, in
the 16-deep response FIFO and still to come are at most 32 in normal
traffic: a burst is admitted only while its reserved places, the queued
headers and the FIFO's used entries leave 27 or fewer
(merge_path.sv, ``needed`` and ``places``), it adds at most 4, and one more
can be written in the cycle its group completes. A full queue with one more
header waiting needs 16 + 16 + 1 = 33. A victim resend after a NoC reset
starts only with nothing reserved and admits no burst while it runs, and the
victims retained for it are at most 32 (29 in the staging, queue and FIFO by
the same admission check, two in the egress places and one in its port
register). A full queue with one more waiting then needs 2 + 16 + 16 + 1 =
35, a margin of three headers. The bound on victims lost between the egress
returns and a FIFO clear rests on the equal depths of the two synchronizers
that carry them, not on a proof.

A probe on b570995 (RTL and bench of the release) counted the largest
queue occupancy in a scratch copy of the bench. The stall run reached 13
headers with 31 victims retained, reset_noc and cross_noc 1, and a scratch
stress case that retains 64 dirty units, resets the NoC and holds
``noc_rsp_ready`` low for 4,000 cycles of the resend reached 13 with 32
retained, and passed with the mutant too. The probe and the stress case are
not kept, since the state that would kill the mutant is not reachable.

2.17 make signoff after the release
-----------------------------------

The checks and documents changed after the release, and ``make signoff``
gained the routed floorplan check and its bad case, so the whole command was
run again. A clean clone of commit 275b985, with build/ a link to an empty
folder and an empty HOME, ran ``make signoff THREADS=8 SIGNOFF_RELEASE=1`` as
one command on 24 December 2026 from 22:38 UTC: 7,627 s (127 minutes),
exit 0. The final DEF and netlist are byte-identical to the release
(sha256 b6250634... and b926f847...). The verdicts are those below.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1068 s
   PASS  ir           2 of 2 items passed, 1813 s
   PASS  mutants      2 of 2 items passed, 2681 s
   PASS  clocks       21 of 21 items passed, 5289 s
   PASS  sdc          32 of 32 items passed, 5292 s
   SIGNOFF PASS hbm_dcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   28 passed, 0 failed

Every other check of the command passed as in section 2.13. Of the 120
figures in its report, only the RTL simulation time differs from the
release run's, and the clock check's verdict lines are identical. The
project's 28 checks are the 26 of the release and the routed floorplan
check with its bad case.
