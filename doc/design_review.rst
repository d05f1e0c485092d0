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
protocol model check added rows M1 to M3. A row stays open until the test or
run that covers it passes.

The bench runs named in the table are: workload, random (two seeds), directed,
stall, rate_switch, reset_ctl, reset_noc, reset_both and config. The model runs
are those of ``make model``.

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
     - directed, stall, random, both models
     - open
   * - 2
     - READ1(X) in flight, a partial WRITE(X) waits, READ2(X) merges into
       READ1 and misses the write.
     - serious
     - A READ merges only into the newest access of its unit, a READ of the
       same line whose DRAM read has not issued.
     - directed, request model
     - open
   * - 3
     - A READ merges after the last response slot was taken. Four merged READs
       need four writes through one response-buffer port.
     - serious
     - Merging ends at DRAM read issue. One burst has one response slot,
       written once and read once per merged request.
     - stall (slot pool empty, four-way merge in a row-hit stream)
     - open
   * - 4
     - FILL(X) reads row r, a READ of row r' in the same bank closes r before
       the write-back. The write lands in the wrong row.
     - serious
     - Per-bank write-pending flag from the fused read to its write-back
       blocks PRE, PREA, ACT and REF.
     - directed (row miss and forced refresh after the read), pipeline model
     - open
   * - 5
     - All 26 metadata bits in codeword 0 put 268 data bits on the east pins
       against a 256-bit victim macro.
     - minor
     - Metadata split 13 and 13 over codewords 0 and 1. Victim tags in flops.
     - directed (walking-one dirty miss)
     - open
   * - 6
     - A stream of 256 consecutive lines opens new rows, and any activate
       bubble exceeds 2.0 cycles a line.
     - minor
     - The workload opens one row in each bank first and reads the 256 units
       of those rows, with no refresh due.
     - workload
     - open
   * - 7
     - ctl_rst_n between the two flits of a DATA or a WRITE leaves the router
       with half a packet.
     - serious
     - The noc side resets at a packet boundary. It finishes a response and
       absorbs the rest of a request.
     - reset_ctl
     - open
   * - 8
     - noc_rst_n after the read of a dirty-victim install loses Y, and the
       reset free list reuses a write slot still to be read.
     - serious
     - Issued read-modify-writes write back as read. Victims are freed only
       when reported sent. The free list is rebuilt after the ctl side is idle.
     - reset_noc
     - open
   * - 9
     - The mux moves to hbm_b before dfi_frequency changes, so the PHY
       captures a transition launched by the other clock.
     - serious
     - The PHY is told and acknowledges on the old clock, then the mux moves,
       then init completes on the new clock.
     - rate_switch
     - open
   * - 10
     - The strip above the notch leaves about 1,340 um2 for 3,430 um2 of
       control cells.
     - serious
     - Both victim macros move west. Control runs from x = 110 um to the east
       edge, about 7,000 um2.
     - floorplan check after the first synthesis and global placement
     - open
   * - 11
     - Counted from the ideal edge, 350 ps insertion leaves almost nothing of
       the 470 ps NoC output budget.
     - minor
     - None needed. Budgets count from the mean clock arrival, which the plan
       now states.
     - sign-off timing of the NoC outputs, both modes
     - open
   * - 12
     - With 14 units a row, 12.5% of the cache is unused and every request
       needs a divider.
     - serious
     - 16 units a row, with slot, bank, row and tag as address bit fields.
     - DRAM model assertion in every run, workload ACT and PRE counts
     - open
   * - 13
     - A bank-level age matrix gives the same state for the orders r1, r2, r3
       and r1, r3, r2, but the next pick must differ.
     - serious
     - 8-bit arrival stamps and a registered 16 x 16 comparison. At most 8
       row hits may pass an older request.
     - directed (both orders, row-hit starvation), pipeline model
     - open
   * - S1
     - A FILL answering an old MISS arrives after a newer write of the same
       line has been evicted to capacity memory, and installs the old data.
     - serious
     - Fill records. A FILL installs only with a live record of its line, and
       a write of the line clears its records.
     - directed, request model
     - open
   * - S2
     - A 4.8 Gb/s part had to be initialized at 6.4 Gb/s before its rate
       could be set.
     - serious
     - CONTROL is accepted before the DFI initialization, which runs at the
       selected rate.
     - config (initialization at 4.8 Gb/s)
     - open
   * - S3
     - After noc_rst_n a new READ of a victim line gets its MISS before the
       repeated VICTIM of that line.
     - serious
     - Retained victims are handed to the egress in original order before
       noc_req_ready rises.
     - reset_noc, request model (M3)
     - open
   * - S4
     - A response packet stalled at the port outlasts ctl_rst_n, and the
       crossing FIFOs are left half cleared.
     - serious
     - A clear-request and acknowledge handshake latches the request and
       holds the ctl side until the noc side acknowledges.
     - reset_ctl with the response port stalled, reset_both
     - open
   * - S5
     - noc_rst_n resets the port registers, so a packet in progress is cut.
     - serious
     - Specification changed. The router port is reset with noc_rst_n, and
       the whole-packet promise holds for ctl_rst_n only.
     - reset_noc with a port monitor on both ends
     - open
   * - M1
     - A record number is reused for the same line while an old FILL is in
       flight, so the old FILL installs stale data.
     - serious
     - Open change: a generation in each record, returned in MISS and WMISS
       and named by the FILL. The capacity side discards a held FILL when a
       later notice names its record.
     - directed (case 3.1), request model
     - open
   * - M2
     - A request linked behind an entry in the cycle that entry completes
       never becomes head, and its unit stalls.
     - serious
     - The new entry becomes head when its predecessor completes in the same
       cycle.
     - directed (case 3.2), pipeline model
     - open
   * - M3
     - With noc_req_ready raised before the victims are resent, a READ of the
       victim line is answered from stale capacity memory.
     - serious
     - As S3.
     - reset_noc (case 3.3)
     - open

3 Bench cases from the model
============================

3.1 Record reused for the same line
-----------------------------------

The case runs on one unit with lines X and W. The steps are:

1. READ X misses, and the capacity model holds a FILL of X with record r0.
2. A second READ X misses with record r1.
3. A full WRITE X installs X dirty, and a full WRITE W evicts it (VICTIM of X).
4. A third READ X misses and takes r0 again.
5. The held FILL with r0 is sent.

The FILL must be dropped, and a READ X must then return the written data. With
record numbers alone the FILL installs the old data, so this case stays
failing until the change of M1 is adopted.

3.2 Link in the cycle of completion
-----------------------------------

A READ of unit U is in flight while the response port is stalled. A WRITE to U
is sent so that the miss-status file links it in the cycle in which the READ's
last response header is queued. The WRITE must issue after the READ completes,
and a READ of U afterwards must return its data. The case is repeated with the
link in the cycle of a read-modify-write's write-back.

3.3 Request port after noc_rst_n
--------------------------------

A full WRITE X installs X dirty, and a full WRITE W of the same unit evicts it.
noc_rst_n is asserted before the VICTIM of X is reported sent. In the first
cycle with noc_req_ready high a READ X is sent. The VICTIM of X must arrive
before the MISS of X, and the capacity model must answer the MISS with the
written data.
