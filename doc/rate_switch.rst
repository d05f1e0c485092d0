.. ============================================================================
.. rate_switch.rst : rate-switch simulation and mux enable timing record
.. ============================================================================

##########################
hbm_dcc rate-switch record
##########################

1 Check
=======

The rate-switch testbench (checks/rate_switch/) brings the block up at
6.4 Gb/s and then switches four times, to 4.8 Gb/s and back twice, under
random reads, full and partial writes. Every switch runs the controller's own
sequence of drain, self-refresh, mux change and resume, and the PHY model
fails any step that comes out of order. The reference model checks every
response, and at the end every unit is compared with the DRAM model. Each
switch needs reads and writes in flight on both sides and at least 4 checked
data lines on each side. Two phase monitors measure every ctl_clk high and
low phase from reset release on, one at the test mux output
(``u_clock_mux.u_scan_mux/Y``) and one at the clock pin of the deepest
scheduler register, and fail a phase shorter than 500 ps. Runs differ in
seed and in the offset of ``hbm_b`` against ``hbm_a``, spread over one
``hbm_b`` period.

The routed netlist runs in two ways. Without delays it checks the netlist's
function only. With delays (``make rate-switch-timed``) it takes one SDF per
corner, written by OpenSTA from the sign-off parasitics
(checks/rate_switch/write_sdf.tcl), and the cell models' specify blocks
carry the delays and timing checks. The slow corner runs on its late delays
and the fast corner on its early ones. A timing-check violation from the
start of the phase monitors on fails the run, except at the first stage of a synchronizer, where
asynchronous data arrives by design. Violations never drive a notifier, so
they cannot turn a synchronizer unknown.

With delays the PHY and NoC models run on copies of their clocks delayed by
the insertion measured at a leaf during reset, so they launch and sample
against the clock at the registers, as the port budgets do. The PHY takes
the DFI outputs through a register 400 ps after the leaf clock and launches
its own outputs 100 ps later. Every DFI output must settle at least 20 ps
before that capture, and must not change again before the next launching
edge can reach the port. The capture point is set by the slowest DFI output
(``dfi_frequency``, about 330 ps after the leaf at SS in the first timed
runs, on run 11's layout at commit 5ad23a0). The PHY's launch at
500 ps then lies beyond the 35% input budget at 6.4 Gb/s (437.5 ps), which
only makes the setup of the DFI inputs harder.

2 Layout
========

The runs below are those of the release 1.3 run: ``make signoff`` at commit
0752c7b from a clean checkout, whose layout is byte-identical to run 23b.
The timed runs and the enable timing take the sign-off command's parasitics
of that run (build/signoff/hbm_dcc/parasitics), written after the command
had ended, and the zero-delay runs use the same netlist (build/hbm_dcc/final.v).

3 Results
=========

The runs of the release 1.3 run are listed below. Phases are in ps. The
minimum phases are the lowest over the runs of a row, and the run that gave
each is named in the text. Request counts are responses checked by the
reference model, attributed to the side of the switch on which the request was
sent.

=====================  ====  ========  ==========  ==============  ==============  =======
Design and delays      Runs  Switches  Requests,   Mux output      Leaf            Verdict
                                       lines       high / low      high / low
=====================  ====  ========  ==========  ==============  ==============  =======
RTL                    8     32        4189, 2074  625.0 / 625.0   625.0 / 625.0   pass
R1.3, no delays        4     16        2072, 997   625.0 / 625.0   625.0 / 625.0   pass
R1.3, SS late          4     16        2072, 997   632.0 / 614.3   641.2 / 605.0   pass
R1.3, FF early         4     16        2072, 997   625.1 / 622.7   630.8 / 617.0   pass
=====================  ====  ========  ==========  ==============  ==============  =======

The shortest ctl_clk phase is therefore 605.0 ps, a low phase at the leaf
(``u_scheduler.all_wait[0]``, 8 repeaters below the mux) in the SS run with
seed 1 and an ``hbm_b`` offset of 159.170 ps. It lies between two 625 ps
phases of ``hbm_a`` and comes from the different rise and fall delays of the
tree, not from a switch. The low phase that spans a switch was never shorter
than 2116.7 ps in the timed runs (1689.7 ps in the RTL runs). In every run at
least 58 requests and 10 data lines were checked on each side of every
switch. The counts of the SS run with seed 1 are listed below.

======  ==============  ========  ========  ============  ===========
Switch  To              Requests  Requests  Lines before  Lines after
                        before    after
======  ==============  ========  ========  ============  ===========
1       4.8 Gb/s        58        86        17            21
2       6.4 Gb/s        86        75        21            22
3       4.8 Gb/s        75        79        22            21
4       6.4 Gb/s        79        80        21            22
======  ==============  ========  ========  ============  ===========

In the SS run with seed 1 the DFI outputs settled at least 68.2 ps before
the PHY capture, and 260.0 ps in the FF run with seed 1. The only
timing-check violations were at synchronizer first stages (0 to 190 in a
run), none at a mux leg gate, a port register or elsewhere. On run 11
(the runs at commit 5ad23a0) the same table gave 608.2 ps as the shortest
phase.

The release run of 1.0, on run 17's layout, gave 603.0 ps at SS as the
shortest leaf phase. The release runs of 1.1 and 1.2 ran the same checks on
their own layouts, whose clock tree differs from release 1.0's, and both gave
603.2 ps at SS (runs/README.rst, sections 2.20 and 2.24), the figure of the
released version 1.2, whose run gave 616.2 ps at FF.

4 Mux gate enables
==================

Sign-off style timing (checks/rate_switch/leg_enables.tcl,
``make rate-switch-enables``) times the clock-gating checks of both leg
gates in each functional mode and corner, one session each, with the
sign-off parasitics, 5% OCV and the mode's constraints. Each mode holds the
stopped leg's enable at 0, and the session lifts that constant, because
that leg's synchronizer and gate still run on their own PHY clock and its
enable moves during a switch. Each enable is launched and checked on its own
PHY clock, so the slacks do not depend on the mode. The test mux select is
the constant ``scan_mode`` in both modes and has no enable to time, so the
check requires the functional side held at 1 and the scan side at 0. The
slacks of the release 1.3 run are listed below in ps.

================  ===========  ==========  ===========  ==========
Pin               Setup SS     Hold SS     Setup FF     Hold FF
================  ===========  ==========  ===========  ==========
u_icg_a/ENA       +547.82      +548.40     +832.84      +314.32
u_icg_b/ENA       +940.90      +557.49     +1232.16     +318.12
================  ===========  ==========  ===========  ==========

Both functional modes gave these figures, and ``u_scan_mux`` A2 was 1 and
B2 was 0 in all four sessions. With at least 314 ps of hold slack and
547 ps of setup slack, neither enable can change near the rising edge at
which its gate's latch closes, so each leg starts and stops only on whole
phases.

5 Bad cases
===========

Each check failed on its kept bad case in the release 1.3 run, as listed below.

==========================  ============================  =================================
Target                      Case                          Result
==========================  ============================  =================================
rate-switch-fails           rate_switch_no_handoff.sed    8 of 8 runs fail, low phase
                                                          down to 10.9 ps
rate-switch-timed-fails     rate_switch_slow_rise.sed     4 of 4 runs fail, high phase
                                                          455.5 ps at the mux, 464.8 ps
                                                          at the leaf
rate-switch-enables-fails   rate_switch_late_enable.tcl   u_icg_a setup -380.79 ps, no
                                                          setup or hold check on u_icg_b
==========================  ============================  =================================

6 Not covered
=============

The timed runs use nominal SDF delays at each corner, without OCV, and no
crosstalk. The PHY model captures and launches at one point, so the 40%
output budget is checked more tightly and the 35% input budget more loosely
than the constraints state. All of these checks and their bad cases are
steps of ``make signoff``.
