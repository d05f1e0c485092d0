.. ============================================================================
.. testbench.rst : runs, reset coverage and seed regression of the bench
.. ============================================================================

#################
hbm_dcc testbench
#################

1 Testbench
===========

The top-level testbench (``tb/hbm_dcc_tb.sv``) drives the NoC ports through a
requester and response sink with a port monitor (``noc_agent``), answers the
DFI with a PHY and DRAM model that check every command against the timing set
in use (``phy_model``, ``dram_model``), and checks every response, every
write-back and the final DRAM contents against a transaction-level reference
model (``ref_model``). A run is chosen with ``+test=NAME`` and seeded with
``+seed=N``. Every run draws from the seed: the start phases of ``hbm_b`` and
``noc_clk``, the line data, and in most runs the requests, stalls and gaps. A
run passes when its last verdict is ``BENCH PASS`` and no check or RTL
assertion failed.

The runs are listed below. Odd seeds of the cross runs take ``ctl_clk`` from
``hbm_b``, the slowest clock, and even seeds from ``hbm_a``. The last five
runs each test one repaired defect.

=================  ================================================================
Run                Content
=================  ================================================================
workload           Row-hit stream of 256 units (throughput figure), then two row
                   misses to each bank
random             Random READ, WRITE, partial WRITE and FILL over 8 units, with
                   ECC errors injected on even seeds
directed           Review findings, model cases 3.1 and 3.2, resets in mid-traffic,
                   ECC write-back cases, then the five repair tests below, each
                   from a clean start
stall              Response port held, response and victim buffers full, merges
rate_switch        Three rate switches under traffic, ``ctl_rst_n`` in each
                   ``hbm_a`` cycle of a switch
reset_ctl          ``ctl_rst_n`` at each flit of a two-flit request and response
reset_noc          ``noc_rst_n`` in each of 36 ctl cycles of a victim install, then
                   at each flit of a two-flit request and response
reset_both         Both resets together at each flit of a two-flit packet
cross_ctl          ``ctl_rst_n`` in each cycle of a word crossing between the clocks
cross_noc          ``noc_rst_n`` in each cycle of a word crossing between the clocks
cross_both         Both resets together in each cycle of such a crossing
config             Short refresh interval under traffic, INIT behind requests
scan               Test mode with requests in flight, outputs on ``scan_clk`` only
init_4800          CONTROL at 4.8 Gb/s first after power-up and after
                   ``ctl_rst_n``, every handshake step launched on ``hbm_b``
                   (alone and within directed)
early_request      One READ, then eight, ahead of CONTROL, and a READ held at the
                   port across ``ctl_rst_n``, each served after the DFI start
                   (alone and within directed)
writeback_stream   A partial WRITE inside a stream of 2,400 row-hit READs, its WR
                   within 41 cycles of its RD (alone and within directed)
fill_across_reset  A FILL held across ``ctl_rst_n`` alone, and across
                   ``ctl_rst_n`` and ``noc_rst_n`` 1 ns apart in either order,
                   that answers a notice from before them, dropped after a write
                   of its line. The first MISS after the second and third
                   bring-up must name record 0, generation 1 (alone and within
                   directed)
short_latency      tWL 1 at bring-up, then tRL 1 and every other field at its
                   smallest under 2,000 random requests, at the minimum latencies,
                   then the bench timing set with tREFI written as 9 and as 0
                   under 80 random requests each, refresh judged at the
                   interval in force (alone and within directed)
=================  ================================================================

Within directed, every repair test starts as it does alone. The DRAM
contents left by the test before are first checked against the reference
model. The settings of the bench and of the PHY, DRAM and NoC models then
return to their power-up values, and the reference model drops its units,
fill records, capacity lines and optional responses. The test's own bring-up
asserts both resets, which also restarts the block's fill records. The
random draws and the phases of ``hbm_b`` and ``noc_clk`` at that bring-up
differ from those of the run alone with the same seed, so a failure inside
directed is reproduced with directed. The 200 µs watchdog counts from the
start of each test of a run, and from the start of each refresh part of
short_latency, where a request takes about 0.6 µs.

2 Resets
========

Every reset pulse of the bench, the bring-up reset included, is 20 ns long,
the minimum of the Specification, section 10.2. After every reset the first
request is sent so that it is taken in the first cycle with
``noc_req_ready`` high, and the run fails if the port takes it later or ready
rises early. The port monitor fails a run if ``noc_req_ready`` is high during
``noc_rst_n``, or at a packet boundary during ``ctl_rst_n``, and if a response
to a request taken before ``ctl_rst_n`` starts after it. The parts of the
reset requirement and the runs that cover them are listed below.

==============================================  ===================================
Part                                            Runs
==============================================  ===================================
Each reset alone in mid-traffic                 reset_ctl, reset_noc, directed
Both resets together                            reset_both, cross_both
At each flit of a two-flit request or response  reset_ctl, reset_noc, reset_both
In each cycle of a request word crossing        cross_ctl, cross_noc, cross_both
In each cycle of a response word crossing       cross_ctl, cross_noc, cross_both
During a victim install and a rate switch       reset_noc, rate_switch
From a random start state                       the six reset and cross runs in the
                                                seed regression (section 3)
Access in the first cycle after the reset       every reset of the runs above
==============================================  ===================================

A cross run follows a request word from the ``noc_clk`` edge that takes its
last flit at the port, and a response word from the ``ctl_clk`` edge that
registers its first read beat at the DFI. It asserts the reset at a random
point of each cycle of the window below, one reset per pass of a WRITE or a
READ hit. The crossing times were read once from the design's FIFO strobes
with a probe, at both rates, on the RTL of b8e16ce. The request header enters its FIFO at the first
``noc_clk`` edge after the flit and leaves it at ``ctl_clk`` edge 3 or 4
(``noc_clk`` edge 5 to 8). The response header enters at ``ctl_clk`` edge 7
and leaves at ``ctl_clk`` edge 9 to 11 (``noc_clk`` edge 11 to 15).

==============  ==================  ==================
Word            ``noc_clk`` cycles  ``ctl_clk`` cycles
==============  ==================  ==================
Request         0 to 11             0 to 7
Response        0 to 17             0 to 13
==============  ==================  ==================

From a random start state both legs of the clock mux can be enabled until the
first ``ctl_rst_n`` has cleared them, so ``ctl_clk`` then carries phases as
short as 100 ps (100 to 321 ps in the regression of b8e16ce). The PHY model judges DFI launches only from the first release
of ``ctl_rst_n`` on. The RTL assertions wait for the first reset in the same
way.

3 Seed regression
=================

``make regress`` runs every bench run for 50 seeds in the four-state
simulator and in Verilator, the six reset and cross runs also from a random
start state of every register and memory of the design (two-state random
start of ``hbm_dcc`` in the four-state simulator, random reset in
Verilator), and the kept seeds of fixed failures
(``tests/cases/regress_kept.txt``). Four runs go side by side on the CPUs that
``CPUS`` names. The summary (``regress/summary.txt`` in the result folder)
gives the commit, the runs, the seeds and the failing seeds of each run, and
the target fails if any seed fails. ``make regress-fails`` runs the
regression on RTL that never merges partial WRITE bytes and passes only if
seeds fail. The regression runs outside CI. On fea5fa3 all 1,902 runs passed
(runs/README.rst, section 2.14). The sign-off bench check runs the 12 bench
runs of design.json, cross_both at seed 1 among them, with the five repair
tests inside directed.
