Design review
=============

The plan was reviewed against the requirements before any design work, by
reads that had no part in writing it and worked concrete cases through it by
hand and by arithmetic. A second review of the plan added cases R1 to R4.
Each fault found is listed with its failing case, its severity, the fix and
the test or run that covers it. The cases that held are listed at the end.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Epoch written 5 to 6 while sources report. Reports of epoch-5
       descriptors reach the watch table after the change, install epoch-5
       registers tagged 6 and raise an alert in epoch 6 for a source that
       sent nothing in it.
     - serious
     - Reports carry ``rpt_epoch``; the watch table drops and counts a
       report whose epoch is not current and sends the report's epoch as
       ``alert_epoch``.
     - testbench runs ``threshold`` and ``epoch_wrap`` (epoch writes while flagged sources report)
   * - DR2
     - Back-to-back descriptors to one bucket, the first in epoch 5, the
       second in epoch 6. The distance-1 loop passes the epoch-5 word on and
       writes it with tag 6.
     - serious
     - The in-flight word is forwarded with its tag and the liveness rule is
       applied after the merge (R2 below widens this to every distance).
     - testbench run ``bursts`` (distances 1 to 4, across an epoch change,
       every row)
   * - DR3
     - A bucket or watch entry untouched for 16 epoch writes carries the
       current tag again and reads as live.
     - serious
     - A written bit per bucket (256 a row) and per watch entry (512) in
       flops, cleared by reset and at every epoch change; the clearing sweep
       and the long reset were dropped.
     - testbench run ``epoch_wrap`` (16 and 17 epoch writes between visits)
   * - DR4
     - Two ports report one source in the same few cycles. The second
       report reads the entry before the first one's write lands, and the
       first merge is lost or the alert repeated.
     - serious
     - Each watch bank reads on its own phase and writes 7 cycles later; a
       report whose entry is in flight waits at its queue head.
     - testbench run ``merge``
   * - DR5
     - Engine clock fed from one end: 145 to 235 ps between the intake and
       output registers, against sign-off's window for port registers.
     - serious
     - Clock from the pin to the middle of the strip and out in matched
       legs; insertion delay published with the views.
     - sign-off clocks check at both levels, flat timing of the die
   * - DR6
     - The 64x64 macro's Liberty charges 1.345 pJ per clock edge with no
       enable condition: 9.5 mW a bank against the stated 2.0.
     - serious
     - Bank clocks gated by their read and write enables, tapped early; the
       watch macros likewise; grids sized for the power sign-off counts.
     - sign-off power and ir checks at both levels
   * - DR7
     - With the engines against the west edge, 836 descriptor pins fall
       inside engine outlines and get no top buffer.
     - serious
     - A top column about 5 um wide along the west edge for port buffers
       and hold cells.
     - sign-off electrical check at the top, floorplan check
   * - DR8
     - Top utilization undefined: 25% counting channels, 84% counting the
       engines as macros.
     - serious
     - The top's own cells and macros over the east strip, the west port
       column and the pin margins; channels routing only.
     - utilization script at each level
   * - DR9
     - FO's bank one-hot selects the mux a cycle late, so three reads in four
       take the wrong bank.
     - minor
     - A copy registered at RA selects the mux.
     - every workload run against the model
   * - DR10
     - An epoch write that steps the epoch is repeated after a control
       reset; a one-cycle control reset leaves an acknowledge with no
       request.
     - minor
     - A write sets the epoch to ``ctl_wdata[3:0]``; minimum control reset
       4 ``cfg_clk`` cycles.
     - testbench run ``cfg_reset`` (each phase of a transfer)
   * - DR11
     - The control port serves a request before the engines leave reset, and
       the first accepting cycle differs between ports.
     - minor
     - Reset reaches the four engines through pipelines of equal depth; the
       interface specification gives the first accepting cycle.
     - testbench runs ``core_reset`` and ``both_resets``
   * - DR12
     - Watch macros had no early clock: 17 ps of hold short at FF on 360
       pins.
     - minor
     - Tapped early as the banks are.
     - sign-off hold at the fast corner
   * - DR13
     - Buses planned on M5, which is vertical.
     - minor
     - West-east buses on M6 over the banks and on M4 and M2 between them.
     - global route overflow and congestion map of the engine
   * - R1
     - Threshold 500. In the row that gives S's smallest estimate, T holds
       the candidate with a register at 16 while S contacts 1,000
       destinations ranked 12 or less. S is over on every verdict and is
       never reported, because the report needed S to be that row's
       candidate.
     - serious
     - A report is sent when ``over`` is set and any row's registers
       changed. The candidate match travels as ``rpt_candidate`` and only
       decides which reports a nearly full report queue keeps.
     - testbench run ``overflow`` and the workload run against the model
   * - R2
     - Bucket B holds a word tagged 5 from 16 epochs ago while the epoch is
       4. D0 (epoch 4) writes B; D2, the first descriptor of epoch 5, reads
       B at distance 2. With forwarding refused on the epoch, D2 reads the
       bank's old word, finds the written bit just set by D0 and the tag
       equal to 5, and uses it.
     - serious
     - Forwarding at distances 1 to 3 by bucket alone, carrying the tag;
       liveness applied after the merge.
     - testbench runs ``bursts`` and ``epoch_wrap``
   * - R3
     - A core reset of 14 ns ends while the control side is in the middle of
       a transfer. The core's cleared synchronizer sees the held request as
       new and captures address and data while the master is changing them.
     - serious
     - The control side copies write, address and data into its own flops
       when it takes a request and keeps them until the core side has
       dropped its acknowledge; the core reads only the copies. A repeated
       access is harmless because every writable register is set, not
       stepped. Minimum resets: 4 core cycles and 4 ``cfg_clk`` cycles.
     - testbench runs ``core_reset``, ``cfg_reset`` and ``both_resets``
   * - R4
     - Port 0 and then port 2 report S; the alert should name ports 0 and 2,
       but the 256x128 and 256x32 words are full and cannot remember port 0.
     - serious
     - ``alert_ports`` is every port merged into the entry in this epoch,
       kept in 2,048 flops beside the written bits.
     - testbench run ``merge``

Cases that held
---------------

Forwarding at distances 2 to 4 and a read and write of one address at one
edge; the 16-cycle latency at every port; the cross-port register merge with
one element hash; a core reset in any phase of the control handshake (once
R3 was fixed); the SRAM read cycle with the early tap (about 100 ps of slack
estimated); the forwarding loop (about 150 ps); fan-out to four rows; hold at
the bank inputs at FF; pin counts on the engine edges; engine area at 62%;
and cell counts against the sign-off capacity of about 110,000 a level.
