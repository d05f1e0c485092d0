.. ============================================================================
.. design_review.rst : design review findings and their coverage
.. ============================================================================

#####################
hbm_dcc design review
#####################

1 Review
========

The plan was reviewed before design work by reviewers who had no part in it,
from the requirements and the plan alone. Each finding below was shown with a
failing case, and the plan was fixed before the RTL. A second review covered
the changes to fill handling, initialization and resets (rows S1 to S5). The
protocol model check added rows M1 to M3, and the top-level testbench found
the faults in rows B1 and B2 in the RTL.

A row is covered when every test or run that it names exists and passes, and
open otherwise. A row whose fix is a change of the documents alone, with
nothing to run, is marked fixed in documents. The bench runs are described in the testbench document. The
sign-off bench check runs workload, random (seeds 1 and 2, with ECC errors
injected on seed 2), directed, stall, rate_switch, reset_ctl, reset_noc,
reset_both, cross_both, config and scan, every run other than random at seed
1. In the release run the workload gave 2.0 ctl_clk cycles a line (sign-off
goal). The seed regression
(``make regress``) runs every bench run for 50 seeds in both simulators. The
model runs are those of ``make model`` (Specification, section 18.3).

The release run of commit 2b06866 (runs/README.rst, section 2.13) passed the
whole sign-off with its release bars and the 26 project checks of
``make signoff``, so every row covered by one of those checks was covered
again on the released layout. The run of ``make signoff`` on 275b985
(runs/README.rst, section 2.17) rebuilt the same layout and passed again.
The seed regression is not part of either run.
Rows R2 and R7 stay open, because the check passes at a conservative load
and the kit gives no current limits, and neither is a failing item. Row
H13-3 stays open, because a CONTROL behind more than 32 requests before the
DFI start still never takes effect, which the documents now forbid.

2 Findings
==========

The findings, their fixes and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - WRITE(X) and WRITE(X + 2^22) over dirty Y get two entries. Y is sent
       twice and X is lost. A READ of Y can get its MISS ahead of Y's VICTIM.
     - serious
     - Hazards tracked per unit. The entry is held until its write-back has
       issued and its VICTIM is handed to the egress.
     - directed (two lines over dirty Y, full miss-status file with the
       response port stalled), random, both models
     - covered
   * - 2
     - READ1(X) in flight, a partial WRITE(X) waits, READ2(X) merges into
       READ1 and misses the write.
     - serious
     - A READ merges only into the newest access of its unit, a READ of the
       same line whose DRAM read has not issued.
     - directed (line present and absent), request model
     - covered
   * - 3
     - A READ merges after the last response slot was taken. Four merged READs
       need four writes through one response-buffer port.
     - serious
     - Merging ends at DRAM read issue. One burst has one response slot,
       written once and read once per merged request.
     - stall and directed (slot pool empty, four-way merge in a row-hit
       stream), and the RTL assertions a_one_write, a_latency and
       a_line_write, which hold in every bench run and each fail on a kept
       bad edit (make assertions-fail)
     - covered
   * - 4
     - FILL(X) reads row r, a READ of row r' in the same bank closes r before
       the write-back. The write lands in the wrong row.
     - serious
     - Per-bank write-pending flag from the fused read to its write-back
       blocks PRE, PREA, ACT and REF.
     - directed (row miss, refresh due during read-modify-writes), DRAM model
       bank checks, pipeline model
     - covered
   * - 5
     - All 26 metadata bits in codeword 0 put 268 data bits on the east pins
       against a 256-bit victim macro.
     - minor
     - Metadata split 13 and 13 over codewords 0 and 1. Victim tags in flops.
     - directed (walking one through VICTIM data and address), reference
       model line format
     - covered
   * - 6
     - A stream of 256 consecutive lines opens new rows, and any activate
       bubble exceeds 2.0 cycles a line.
     - minor
     - The workload opens one row in each bank first and reads the 256 units
       of those rows, with no refresh due.
     - workload (2.0 cycles a line in the release run, no ACT or PRE in
       the stream)
     - covered
   * - 7
     - ctl_rst_n between the two flits of a DATA or a WRITE leaves the router
       with half a packet.
     - serious
     - The noc side resets at a packet boundary. It finishes a response and
       absorbs the rest of a request.
     - reset_ctl (20 ns pulse at each flit of a two-flit request and
       response, port monitor), cross_ctl and cross_both (each cycle of a
       word crossing between the clocks)
     - covered
   * - 8
     - noc_rst_n after the read of a dirty-victim install loses Y, and the
       reset free list reuses a write slot still to be read.
     - serious
     - Issued read-modify-writes write back the unit unchanged, exactly as
       read up to release 1.1 and corrected from release 1.2 (Specification,
       section 4.1). Victims are freed only when reported sent. The free list
       is rebuilt after the ctl side is idle.
     - reset_noc (noc_rst_n in each of 36 ctl cycles from the read, a WRITE in
       the first ready cycle, then reads of X, Y and the new line)
     - covered
   * - 9
     - The mux moves to hbm_b before dfi_frequency changes, so the PHY
       captures a transition launched by the other clock.
     - serious
     - The PHY is told and acknowledges on the old clock, then the mux moves,
       then init completes on the new clock.
     - rate_switch (PHY capturing on the clock it believes selected)
     - covered
   * - 10
     - The strip above the notch leaves about 1,340 um2 for 3,430 um2 of
       control cells.
     - serious
     - Both victim macros move west. Control runs from x = 110 um to the east
       edge, about 7,000 um2.
     - floorplan check on run 11 (utilization 60.3%, no keep-out fault)
     - covered
   * - 11
     - Counted from the ideal edge, 350 ps insertion leaves almost nothing of
       the 470 ps NoC output budget.
     - minor
     - None needed. Budgets count from the mean clock arrival, which the plan
       now states.
     - whole sign-off of run 11 (slack, 63 items, noc_clk setup +60.1 ps)
     - covered
   * - 12
     - With 14 units a row, 12.5% of the cache is unused and every request
       needs a divider.
     - serious
     - 16 units a row, with slot, bank, row and tag as address bit fields.
     - DRAM model assertion in every run, directed (units at both ends of
       adjacent rows), workload ACT and PRE counts
     - covered
   * - 13
     - A bank-level age matrix gives the same state for the orders r1, r2, r3
       and r1, r3, r2, but the next pick must differ.
     - serious
     - 8-bit arrival stamps and a registered 16 x 16 comparison. At most 8
       row hits may pass an older request.
     - directed (both orders, row-hit bound), pipeline model
     - covered
   * - S1
     - A FILL answering an old MISS arrives after a newer write of the same
       line has been evicted to capacity memory, and installs the old data.
     - serious
     - Fill records. A FILL installs only with a live record of its line, and
       a write of the line clears its records.
     - directed (late FILL over a newer, evicted write), request model
     - covered
   * - S2
     - A 4.8 Gb/s part had to be initialized at 6.4 Gb/s before its rate
       could be set.
     - serious
     - Fixed. CONTROL is accepted before the DFI initialization, which runs
       at the selected rate.
     - directed (PHY that supports 4.8 Gb/s only, CONTROL rate 1 first)
     - covered
   * - S3
     - After noc_rst_n a new READ of a victim line gets its MISS before the
       repeated VICTIM of that line.
     - serious
     - Fixed. Retained victims are sent, and leave the port, before
       noc_req_ready rises. The bench first found ready rising two cycles
       early, and the NoC side now also waits for the response FIFO and the
       egress to empty.
     - directed, reset_noc, request model (M3)
     - covered
   * - S4
     - A response packet stalled at the port outlasts ctl_rst_n, and the
       crossing FIFOs are left half cleared.
     - serious
     - Fixed by the clear-request handshake, which latches the request and
       holds the ctl side until the noc side acknowledges.
     - reset_ctl with a stalled response, reset_both
     - covered
   * - S5
     - noc_rst_n resets the port registers, so a packet in progress is cut.
     - serious
     - Specification changed. The router port is reset with noc_rst_n, and
       the whole-packet promise holds for ctl_rst_n only.
     - reset_noc with a port monitor on both ends
     - covered
   * - M1
     - A record number is reused for the same line while an old FILL is in
       flight, so the old FILL installs stale data.
     - serious
     - Fixed. Each record has a 4-bit generation, returned in MISS and WMISS
       and named by the FILL, which installs only on a match. The pair
       repeats after 256 notices, which the capacity side must bound.
     - directed (case 3.1), random (FILLs naming a wrong generation),
       request model (fails without the generation)
     - covered
   * - M2
     - A request linked behind an entry in the cycle that entry completes
       never becomes head, and its unit stalls.
     - serious
     - The new entry becomes head when its predecessor completes in the same
       cycle.
     - directed (case 3.2 after a READ and after a write-back; the run
       stalls with the link made behind the completing entry), pipeline
       model
     - covered
   * - M3
     - With noc_req_ready raised before the victims are resent, a READ of the
       victim line is answered from stale capacity memory.
     - serious
     - As S3.
     - reset_noc (case 3.3), request model (fails with an early ready)
     - covered
   * - B1
     - config: INIT sent behind WRITEs found rows left open by the traffic
       and waited forever to open a closed bank. Refresh, which needs every
       bank closed, stopped with it (17 refreshes due, 7 issued).
     - serious
     - A PREA closes the leftover rows whenever INIT owns no bank and one is
       open.
     - config
     - covered
   * - B2
     - reset_noc: the egress returned a VICTIM's slot when its last flit
       reached the port register. noc_rst_n in that cycle dropped the flit,
       and the victim, already freed, was not sent again.
     - serious
     - The slot returns only once the NoC has taken the last flit.
     - reset_noc
     - covered

The weaknesses known at the time of writing are listed below.

* The seed regression found two faults of the bench and one of the RTL
  assertions' guard, none in the design's logic (runs/README.rst, section
  2.14). Case 3.2 reaches the cycle of completion only at the delays that
  the directed run sweeps, as a probe of the miss-status file showed at
  seeds 1 to 8 on fea5fa3, and at 4.8 Gb/s only.

2.1 Review of the plan changes
------------------------------

Three plan changes were forced by runs: the clock tree in SLVT, the M8 and
M9 meshes, and the bump field that the IR analysis assumes. They had a
review of their own, from the requirements and the specification alone, by a
reviewer with no part in them, who worked each case through by reading and
arithmetic on run 11 and 12 outputs. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - VSS drop 3.71% (run 11). The north row of VSS feed points sat off
       the M8 VSS straps, so each bump fed its M9 strap over 2.4 um before
       the first V8, and the drop was over 21 mV along the whole north band,
       not only in the north-west corner.
     - serious
     - M8 at 50/8 um with each bump row centred between a VSS and a VDD
       strap, and M7 power pairs every 5.4 um (a3d8422, specification
       section 15).
     - ir of the release run: VDD 1.93%, VSS 2.36% (runs/README.rst,
       section 2.13)
     - covered
   * - R2
     - The IR analysis loads each macro with the kit's Liberty power plus
       the specification's figure (107.7 mW of macros against 18.6 mW, 5.8
       times), so the analysed load is about 4.3 times the block's load with
       the specified macro figures (116 mW against about 27 mW).
     - serious
     - None in the design. The figures passed are therefore conservative;
       the load is stated in the integration notes.
     - ir of the sign-off
     - open
   * - R3
     - The abstract LEF blocked M8, M9 and the pad layer over the whole L,
       so no bump could land on the M9 supply pins.
     - serious
     - Obstructions on M1 to M8 only (9bb0a0a), checked by the LEF check.
     - views-check and its bad case
     - covered
   * - R4
     - The bump field is not stated by the requirements, VSS leaves 36 um
       at the west edge (not "about 30"), and abutting instances cannot keep
       the field's offsets.
     - minor
     - The integration notes state the field that the IR analysis used as an
       assumption for chip integration to confirm, with the 36.4 um that VSS
       leaves at the west edge and the 50 um grid that the field puts on the
       instances' places (at least 300 um apart in a row, 200 um in a
       column).
     - floorplan check, item bumps (every feed point on its rail's M9
       straps), and ir of the release run, both on the field of the
       integration notes, section 6.3
     - covered
   * - R5
     - scan_clk spread 97.2 ps over both trees in shift (80 ps), judged
       per tree only.
     - serious
     - Two buffers ahead of the noc_clk test mux's scan input (d31226e).
     - clock check of the release run, scan_clk judged over both trees:
       75.6 ps at SS, 76.7 ps at FF
     - covered
   * - R6
     - The mux legs ended as ICGx2 and ICGx1, the OR and the ctl_clk test
       mux were resized and moved by the tree builder and repair.
     - minor
     - Legs, OR and test muxes sized before the tree and kept (633942f).
       The SLVT check still tests only the share.
     - electrical of the release run, with both legs ICGx4 and the OR
       OR2x6 in its final netlist
     - covered
   * - R7
     - Current density is not checked, and the block spends the whole 3%
       of drop from ideal feed points, leaving no share for the chip.
     - minor
     - None. ASAP7's technology LEF carries no DCCURRENTDENSITY, so no
       current-density check can be made with this kit. The integration
       notes list it among what the views leave out, and give the block's
       drop from ideal feed points and the assumed field.
     - none
     - open
   * - R8
     - The documents disagreed with the build (macro M5 pitch, SLVT wording,
       OR cell, macro power, 30 um claim).
     - minor
     - The SLVT and OR wording of the specification are corrected. Its power
       grid section now gives the M5 straps over the macros at 2.7 um, the
       write-data macro's 6 mW as the analysis load (Liberty's power and the
       specified 1.0 mW), and the 36.4 um that VSS leaves at the west edge
       in place of the 30 um claim.
     - specification, section 15, and integration notes, section 6.3,
       read against flow/pdn.tcl, the sign-off settings and the DEF of
       run 17
     - fixed in documents

2.2 Review of release 1.1
-------------------------

Release 1.1 removes hold buffers at their causes on the same outline, RTL and
testbench. The first version of the plan clocked the DFI and NoC input port
registers early and let the macro clock pins go early. A reviewer with no
part in it read the requirements, the plan and the released scripts and
records, and returned rows 14 to 17, after which the plan was changed. A
second reviewer with no part in the change read the changed scripts after
the first two trials (runs 18a and 18b) and before the layout that was
released, with those runs' logs and DEFs and its own timing queries on the
release 1.0 files, and returned rows H1 to H5. The rows are covered by the
release 1.1 run (runs/README.rst, section 2.20): 3,176 hold buffers of which
954 ahead of input port registers (392 at NoC input registers, bound in
func_6400, and 562 bound in scan_shift, 557 of them at DFI read registers),
hold +9.4 ps at FF
in all three modes, scan_clk skew
57.6 ps at SS and 62.8 ps at FF, and the DFI groups' means within 2.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 14
     - With the NoC and DFI input port registers 34 ps early at FF, each
       macro input behind ``port_flit`` needs 50 + 8 + 34 = 92 ps against 45
       to 65 ps of clock-to-output and mux, and some of the 576 beat
       registers behind ``port_data`` go short by up to 11 ps.
     - serious
     - No clock offset on port registers. Each late input gets the kit's
       HB4xp67 (34 to 40 ps at FF) in place of three or four ordinary
       buffers.
     - hold count by class of release 1.0 and of the release 1.1 run, and
       sign-off hold at FF in all three modes
     - covered
   * - 15
     - ctl_clk sinks arrive from 300.0 to 361.8 ps at SS with the DFI
       registers near 308 ps, so a 62.5 ps offset gives 116 ps of skew
       (94 ps at FF), and a 50 ps offset on scan_clk at least 105 ps.
     - serious
     - As row 14. Any clock offset is bounded by the clock check over
       registers and macro pins.
     - clock check at every mode and corner
     - covered
   * - 16
     - At FF the latest shift sink (303.5 ps) is a ctl_clk macro clock pin,
       2.9 ps after the latest register of the loaded level-5 branch. A
       fanout bound on that branch alone left 74.5 to 76.7 ps.
     - serious
     - A branch net takes macro buffers only while it drives fewer than 12
       cells, which spreads the north row's macro buffers and unloads that
       branch. Judged by the clock check's latest sink at each corner, with
       a goal of 72 ps.
     - clock check in scan_shift at SS and FF
     - covered
   * - 17
     - At a 62.5 ps offset the DFI read registers sit three times the 20 ps
       match tolerance from the write and command registers, while the
       match compares each register with itself and passes.
     - medium
     - The DFI port registers stay together at the mean.
     - clock check, DFI register groups (read, write, command) per mode and
       corner
     - covered
   * - H1
     - Run 18b misses two release 1.1 targets: 4,013 hold buffers by the
       repair logs (4,000) and 86,243 placed cells (86,000).
     - medium
     - Hold repair takes HB4xp67 alone of the kit's hold buffers (run 18c),
       and the third scan delay buffer is dropped (row H3).
     - hold count and placed cells of the release 1.1 run
     - covered
   * - H2
     - A hold margin just under 0 before routing moves the padding to the
       routed ECO (737 buffers at locked placement in run 18b, 630 nets
       rerouted) instead of removing it, and the Makefile's comment leaves
       the ECO out.
     - medium
     - Padding on the last repair on global routes was tried (run 19): it
       took 873 buffers, and the ECO 53, against 693 in the ECO alone in
       run 18c. The ECO keeps the padding, and the comment says so.
     - runs 19 and 20 (runs/README.rst, section 2.19)
     - covered
   * - H3
     - A third scan delay buffer adds 12.55 ps at FF to the late noc_clk
       capture clock in shift with no pessimism removal, since the port
       reference register is on the ctl_clk tree. Shift then binds hold at
       every NoC input register.
     - medium
     - The third buffer is dropped. The latest shift sinks are brought in
       by the branch bound of row 16 instead.
     - hold count by class (the mode that binds each buffer) and clock
       check of the release 1.1 run
     - covered
   * - H4
     - The router's setup repair runs a hold pass of its own while the hold
       buffers are barred (71 BUFx2 and BUFx4 in run 18b's tree stage).
     - minor
     - None in the flow. The hold count gives the HB4xp67 cells and the
       ordinary buffers of each class apart.
     - hold count of the release 1.1 run
     - covered
   * - H5
     - The specification still described two scan delay buffers as the
       only balance of scan_clk over both trees.
     - minor
     - Specification, section 11, updated with the branch bound and the
       dropped third buffer.
     - specification, section 11
     - fixed in documents

2.3 Review of release 1.2
-------------------------

Release 1.2 is ECO 1 on release 1.1's routed database. It changes the bits
written back for a unit that a read-modify-write leaves unchanged, so that a
correctable unit goes back corrected (Specification, section 4.1), and it
seeds spare cells for later metal-only changes. The first version of the
plan for it built the new select from ``raw_mode`` into the byte and
metadata selects of the merge stage, bounded the function at 300 cells,
named no sign-off level for the ECO and sent double errors before every
outcome. A reviewer with no part in it read the requirements, the plan with
its section on release 1.2, the released merge and read paths, reference
model, scripts and run records, and a rebuild of release 1.1's layout to the
clock tree stage. It returned rows 18 to 21, after which the plan was
changed.

A second reviewer with no part in the change read the RTL and testbench
patches, the changes to the specification and the interface, the ECO's
layout scripts, make include, design file, sign-off configuration and spare
check, and the log and netlist of the trial session (run E1), before the
layout that was signed off. It ran a test of its own with 84 cases on the
patched RTL and on the trial netlist, where all passed and 63 fail on
release 1.1's RTL, the ecc_writeback test on the RTL and the netlist, and
the scan shift check. It did not run the sign-off command, timing on
extracted parasitics, the clock check or power. It returned rows H12-1 to
H12-6.

Where a row names run E4, it is the whole sign-off of the ECO layout
rebuilt in run E4 (runs/README.rst, section 2.23), SIGNOFF PASS with 29
checks passed. Its bench ran the testbench patch of 1d23241: release 1.1's
twelve runs, with the 48 write-back cases inside the directed run (rows
H12-3 and H12-4). The release run of 1.2 (commit 49b7199) ran the same
checks on the same final DEF and netlist and gave SIGNOFF PASS with 30
checks passed, the lock included (runs/README.rst, section 2.24). The
findings, their fixes and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 18
     - In the unchanged cases ``raw_mode`` waits on ``fill_drop`` and the
       46-bit compare of the fill records. Gating the 64 byte selects and
       26 metadata selects of ``s5_unit`` with ``raw_mode`` and the flag
       adds a gate and a tree of about 90 loads behind that compare, about
       43 to 52 ps at SS, against +53.7 ps at the layout's worst endpoints
       (``s5_unit[247]``, ``[293]``, ``[212]``, ``[544]``).
     - serious
     - The late selects stay as they are and only the raw leg changes,
       whose inputs are registers. Of the two forms timed at placement, the
       raw leg taken from the corrected registers was chosen, with the 538
       raw payload registers removed and their chains joined.
       ``s5_raw`` takes ``raw_mode`` and the unit's uncorrectable flag. At
       most 600 cells are added for the function.
     - ``s5_unit`` setup at placement estimates (runs Ea and Eb,
       runs/README.rst, section 2.21), and setup at SS in func_6400 in
       run E4, goal +45 ps: +53.7 ps, release 1.1's worst end and figure
     - covered
   * - 19
     - A double error in unit V, then a FILL to V with a live record. The
       FILL installs clean and answers ERROR, so the unit changes. The
       released reference model stops with "bench sent a FILL to
       uncorrectable unit" and reports the ERROR as unexpected.
     - medium
     - The testbench patch's reference model answers a FILL to an
       uncorrectable unit with ERROR, installs the line clean when its
       record is live and keeps the unit when not. Double errors go only
       before the partial WRITE, the stale FILL and the flush.
     - ecc_writeback (live FILL over an uncorrectable unit) on the patched
       RTL and the ECO netlist in run E4
     - covered
   * - 20
     - 85,303 placed cells, 300 for the function and about 427 spare cells
       make 86,030, over the 86,000 bound before any repair buffer, and
       about 86,290 with a select per payload bit. Power no higher than
       release 1.1's (115.99 mW, 8.30 mW) could pass only by chance once
       cells are added.
     - medium
     - Placed cells at most 86,500 with the spares, cell area at most
       15,668.3 um2, power at most 116.04 mW and the standard cells' share
       at most 8.35 mW, the bounds configured for release 1.1.
     - goals of run E4: 85,227 placed cells, 15,121.6 um2, 115.96 mW,
       8.27 mW
     - covered
   * - 21
     - The lock check wants each configuration to include the locked
       limits of its own name, so a configuration ``hbm_dcc_eco1`` that
       includes ``hbm_dcc.limits.toml`` fails it. A second configuration
       named ``hbm_dcc`` would share the base's sign-off folder and
       recorded figures.
     - medium
     - The locked set holds ``hbm_dcc_eco1.limits.toml`` with the limits
       of ``hbm_dcc``, and the ECO's level is named ``hbm_dcc_eco1``
       throughout.
     - lock check of run E4 (3 of 3 items)
     - covered
   * - H12-1
     - The gate change named each new net after its cell (``eco1_pad_1``,
       ``eco1_pad_2``, and ``eco1_unit_unc`` and ``eco1_leg_N`` where they
       are made). A Verilog netlist has one name space for both, so Yosys
       stops at ``Cannot add cell `\eco1_pad_1' because a signal with the
       same name was already created``, and Icarus Verilog and Verilator
       refuse the netlist too. The simulator only warns. The first sign-off
       run on the ECO layout failed in rtl, structure, crossings, equiv,
       frozen, power and ir.
     - serious
     - Each new net takes its cell's name with ``_y`` (c63ef83).
     - the netlist reads of run E4 (structure, crossings, equiv, frozen,
       rtl, netlist simulation, power, ir)
     - covered
   * - H12-2
     - Frozen's exceptions missed ``load_slew10669``, a BUFx4 on the scan
       path from ``raw1_q[243]`` to ``raw1_q[47]`` that the change removed
       with the flops, and their patterns ``raw0_q*`` and ``raw1_q*`` also
       matched the 38 raw registers that stay (check bits and pads).
     - medium
     - The 539 removed cells are listed by exact name, written from the
       session log by signoff/frozen_except.py, and the reason is
       corrected (6ad2564).
     - frozen in run E4, which allows 539 changes of placement and 602 of
       the clock tree (538 flops and 64 spare flops). A moved start cell
       would test the sign-off command's own check, so no such case is
       kept.
     - covered
   * - H12-3
     - A mutant that drops the pad of codeword 2 in an uncorrectable unit
       passes ecc_writeback. The test keeps a pad as read in an
       uncorrectable unit only in codeword 3, puts every double error at
       bits 40 and 140, and gives all single errors before one outcome the
       same codeword, because the codeword follows the case number.
     - medium
     - Double errors at the pad and a check bit of codewords 2 and 3
       before the partial WRITE, the stale FILL and the flush, the
       mixed-unit pad case in both codewords, and each single error's
       codeword taken from a table per outcome and kind, 48 cases in all
       (1d23241). A dropped pad in codeword 2 alone or in codeword 3 alone
       now fails 7 cases on the patched RTL.
     - the extended write-back cases on the RTL and the ECO netlist in
       run E4 (bench 18 of 18, gatesim 24 of 24)
     - covered
   * - H12-4
     - The ECO's design file replaced ``+test=random +seed=2`` by
       ecc_writeback to stay within 12 bench runs, but seed 2 is the only
       random run that injects ECC errors.
     - minor
     - The write-back cases run inside the directed run, and the design
       file keeps release 1.1's twelve runs, random at seed 2 included
       (1d23241).
     - the ECO's sign-off bench on the RTL and the netlists in run E4,
       twelve runs with random at seed 2
     - covered
   * - H12-5
     - Form b lengthens the late paths of ``s5_unit`` at placement
       estimates: ``[117]`` from 37.53 to 36.95 ps (form a 37.50),
       ``[116]`` from 38.14 to 37.62 ps and ``[107]`` from 41.03 to
       40.72 ps. The loss is in the OAI21 ``_119091_`` (17.51 to 18.09 ps),
       whose other input is the raw leg, now from ``data0_q[117]``. The
       first session's hold repair also put 19 BUFx2 on ``s5_unit`` D pins.
     - minor
     - The figures are recorded (runs/README.rst, sections 2.21 to 2.23)
       and the group is judged at sign-off against +45 ps. The BUFx2 cells
       went with the fix of row H12-6.
     - setup at SS in func_6400 in run E4: +53.7 ps at ``dp_burst_ok``,
       release 1.1's worst end, and no ``s5_unit`` end among the reported
       paths
     - covered
   * - H12-6
     - The routed repair was not kept to the new nets. It found no hold
       violation, then padded the ends that met hold narrowly with 65 hold
       buffers (84 ends in run E1), at ends that the change did not touch,
       8 of them before DFI read port registers (``port_data[6]``,
       ``[11]``, ``[17]``, ``[18]``, ``[20]``, ``[49]``, ``[178]`` and
       ``[182]``).
     - minor
     - Hold cells go only to ends under the routed repair's margin
       (c63ef83). Runs E3 and E4 add no hold cell and 12 slew buffers, all on
       changed nets (11 ``meta_q`` outputs that took the raw leg's loads,
       and the unit flag).
     - the repair counts of the sessions of runs E3 and E4 and frozen's
       figures in run E4
       (runs/README.rst, sections 2.22 and 2.23)
     - covered

2.4 Review of the repairs of release 1.3
----------------------------------------

Release 1.3 repairs five defects of release 1.2: the 4.8 Gb/s
initialization ran its handshake on ``hbm_a``, a request ahead of CONTROL
blocked the DFI start, a write-back waited behind a row-hit READ stream, a
FILL sent before ``ctl_rst_n`` could install old data, and tRL or tWL of 1
corrupted a fused write. A reviewer with no part in the repairs read the
requirements, the specification, interface and integration notes as
changed, the defect report, the RTL and constraint changes with their
commit messages and the testbench changes, and ran scratch tests of its own
on the RTL in the four-state simulator, one seed each. It did not run the
regressions, Verilator, layout, sign-off or the Murphi models. It returned
rows H13-1 to H13-6, and found no fault in the mux move before a 4.8 Gb/s
initialization, the hold of RDs behind a ready write-back or the tRL and tWL
minimums.

The rows are covered by the release run of 1.3 (runs/README.rst, section
2.26), whose sign-off bench runs the twelve runs of the design file with
the repair tests inside the directed run. The findings, their fixes and
their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H13-1
     - ``ctl_rst_n`` low for 20 ns, then ``noc_rst_n`` low for 20 ns from
       1 ns after ``ctl_rst_n`` rises. The fill records' generations and
       pointer were cleared, because each reset synchronizer's output stays
       asserted for two ``ctl_clk`` edges after its pin, and a FILL held
       across the two resets installed old data over a later write.
     - medium
     - Generations and pointer are cleared only while both reset pins are
       low at the same time, through one reset synchronizer whose input is
       the OR of the two pins (a5c7c00). Specification 10.1 says when
       resets count as together.
     - fill_across_reset with the two resets 1 ns apart in either order,
       alone and in the directed run (5e98e58)
     - covered
   * - H13-2
     - The bench's timing set (tRFC 300) with tREFI 9: REFs were postponed
       by more than 8 intervals during INIT, the 4-bit owed count wrapped and
       no RD issued afterwards. The write-time minimum of 9 for tREFI did not
       cover the other fields.
     - medium
     - The scheduler refreshes at the larger of tREFI and a floor from the
       set in use, and the owed count saturates (319e7db). Specification 8.4
       gives the floor, and tREFI accepts every value.
     - short_latency with the bench set and tREFI written as 9 and as 0,
       refresh judged by the DRAM model at the interval in force (a7e13f5,
       68ef59f)
     - covered
   * - H13-3
     - 33 READs after power-up, then CONTROL. The port takes the CONTROL,
       but it never takes effect and nothing is served. After
       ``ctl_rst_n`` in traffic nothing tells the requesters to stop.
     - medium
     - Specification 7 and Integration notes 4.1 state the bound of 32
       requests ahead of CONTROL and that requesters must hold their
       requests after ``ctl_rst_n`` until the DFI has started. The block is
       not changed.
     - fixed in documents. The hang beyond 32 requests stays, and the
       README lists it.
     - open
   * - H13-4
     - ``noc_rst_n`` and then ``ctl_rst_n`` 10 ns apart at power-up, from a
       four-state start: the record generations and pointer stay unknown.
     - minor
     - Integration notes 3.1 require both resets low together at power-up.
     - fixed in documents
     - fixed
   * - H13-5
     - INIT with go set before CONTROL writes nothing. Specification 7 said
       that a CONFIG takes effect at once before the DFI start.
     - minor
     - Specification 7 and Interface 4.3 say that an INIT that takes
       effect before any CONTROL has started the DFI initialization has no
       effect.
     - fixed in documents
     - fixed
   * - H13-6
     - Integration notes 3.2 said that a FILL sent before ``ctl_rst_n`` is
       dropped, without the capacity side's bound.
     - minor
     - The bound of 256 notices is added.
     - fixed in documents
     - fixed

3 Bench cases from the model
============================

3.1 Record reused for the same line
-----------------------------------

The case runs on one unit with lines X and W. The steps are:

1. READ X misses with record r0 and generation g, and the capacity side holds
   a FILL of X naming r0 and g.
2. A full WRITE X installs X dirty, and a full WRITE W evicts it (VICTIM of X).
3. Further notices bring the round-robin pointer back to r0, and a READ X
   misses with r0 and generation g + 1.
4. The held FILL naming r0 and g is sent.

The FILL must be dropped, and a READ X must then return the written data. With
record numbers alone the FILL installs the old data. The request model finds
this without the generation and passes with it. The directed run makes the
sequence with 15 READ misses of other units between the two uses of r0, and
checks that the second READ X got r0 and g + 1. It then sends a READ X, which
must miss, and a current FILL. The random runs also send FILLs naming a
record's current line with a wrong generation.

3.2 Link in the cycle of completion
-----------------------------------

A READ of unit U is in flight while the response port is stalled. A WRITE to U
is sent so that the miss-status file links it in the cycle in which the READ's
last response header is queued. The WRITE must issue after the READ completes,
and a READ of U afterwards must return its data. The case is repeated with the
link in the cycle of a read-modify-write's write-back. The directed run sends
the WRITE 12 to 39 noc_clk cycles after the RD of the earlier access, twice at
each delay. At every seed tried, four sends met the READ's completion (delays
22 and 23) and two the write-back (delay 28). With stage 2 linking behind an
entry freed in that cycle, an RTL edit made only to check the case, the run
stops with the unit stalled.

3.3 Request port after noc_rst_n
--------------------------------

A full WRITE Y installs Y dirty, and a full WRITE X of the same unit evicts it.
noc_rst_n is asserted in one of the 36 ctl cycles after the read of the
install, before the VICTIM of Y is reported sent. In the first cycle with
noc_req_ready high a WRITE of another line is sent and must be accepted, and
READs of X and Y follow. The VICTIM of Y must leave before noc_req_ready
rises, so it arrives before the MISS of Y, and the capacity model answers the
MISS with the written data.
