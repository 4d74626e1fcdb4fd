Runs
====

One row for each run that decided something. Slack is the worst over the
functional modes at the slow corner, in ps, hold the worst at either corner.
Area is the cell area without macros, in um2.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 001
     - ``ohp_port``
     - synthesis
     - -40 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,531
   * - 001
     - ``ohp_top``
     - synthesis
     - -12 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,523
   * - 002
     - ``ohp_port``
     - placement (trial to routing)
     - +40.9
     - 0
     - +4.2
     - n/a
     - 0
     - 5,198
   * - 003
     - ``ohp_top``
     - placement
     - +19.4 (same-clock paths)
     - n/a
     - +9.6
     - n/a
     - n/a
     - 7,114
   * - 004
     - ``ohp_port``
     - detailed routing
     - +34.1
     - 0
     - +8.0
     - 4
     - 0
     - 5,316
   * - 004
     - ``ohp_top``
     - detailed routing
     - -30.1
     - -71.0 (5 endpoints)
     - +6.0 (functional), -290.3 (shift, 1,625 endpoints)
     - 18
     - 0
     - 6,660
   * - 006
     - ``ohp_port``
     - sign-off, first and second run
     - +31.7, then +27.6
     - 0
     - +0.5 (shift, FF)
     - 4, then 30
     - 0
     - 5,284, then 5,293
   * - 007
     - ``ohp_top``
     - sign-off, first run
     - -51.2 (13 endpoints)
     - -222.3
     - -51.8 (shift, SS, 98 endpoints)
     - n/a
     - 0
     - n/a
   * - 008
     - ``ohp_port``
     - sign-off, final layout
     - +30.6
     - 0
     - +1.9 (shift, FF)
     - 8
     - 0
     - 5,285
   * - 008
     - ``ohp_top``
     - sign-off, final layout
     - -0.6 (1 endpoint)
     - -0.6
     - -2.2 (shift, FF, 1 endpoint)
     - 8
     - 0
     - 8,053
   * - 009
     - ``ohp_port``
     - routed, repair of every mode
     - +10.6 (router's extraction)
     - 0
     - +3.1 (shift, FF)
     - 5
     - 0
     - 5,345
   * - 009
     - ``ohp_top``
     - routed, repair of every mode
     - +21.2 (router's extraction)
     - 0
     - +4.5 (FF)
     - 1,445
     - 0
     - n/a
   * - 010
     - ``ohp_port``
     - sign-off, closure layout
     - +7.7
     - 0
     - +4.0 (shift, FF)
     - 5
     - 0
     - 5,345
   * - 010
     - ``ohp_top``
     - sign-off, closure layout
     - +22.4
     - 0
     - +8.6 (shift, FF)
     - 1,445
     - 0
     - 7,996
   * - 011
     - ``ohp_top``
     - routed, scan input hold budget 30 ps early (taken back)
     - +22.9 (router's extraction)
     - 0
     - +4.5 (FF)
     - n/a
     - 0
     - n/a
   * - 011
     - ``ohp_port``
     - release sign-off, same layout as 010
     - +7.7
     - 0
     - +4.0 (shift, FF)
     - 5
     - 0
     - 5,345
   * - 011
     - ``ohp_top``
     - release sign-off, same layout as 010
     - +22.4
     - 0
     - +8.6 (shift, FF)
     - 1,445
     - 0
     - 7,996
   * - 012
     - ``ohp_port``
     - routed, slice tree inverter pairs (flow check)
     - +8.0
     - 0
     - +6.4 (shift, FF)
     - n/a
     - 0
     - n/a
   * - 012
     - ``ohp_top``
     - routed, slice tree inverter pairs (flow check)
     - +10.7
     - 0
     - +5.8 (FF)
     - n/a
     - 0
     - n/a
   * - 013
     - ``ohp_top``
     - routed, pin field blockages and layer settings (flow check)
     - +17.8
     - 0
     - +4.2 (shift, FF)
     - 14
     - 0
     - n/a
   * - 014
     - ``ohp_top``
     - routed, chain output hold margin (flow check)
     - +21.2
     - 0
     - +4.6 (FF)
     - 1,445
     - 0
     - n/a
   * - 017
     - ``ohp_top``
     - routed trial, reset bound at the partition pins (flow check)
     - +25.4
     - 0
     - +4.6 (shift, FF)
     - n/a
     - 0
     - n/a
   * - 018
     - ``ohp_port``
     - release candidate and release sign-off
     - +4.4
     - 0
     - +6.9 (shift, FF)
     - 1
     - 0
     - 5,418
   * - 018
     - ``ohp_top``
     - release candidate, sign-off hold miss at the ring inputs
     - +25.4 (flow check)
     - 0
     - -2.2 (shift, FF)
     - 33
     - 0
     - n/a
   * - 018
     - ``ohp_top``
     - release sign-off, with the repair margins
     - +10.7
     - 0
     - +5.0 (FF)
     - 33
     - 0
     - 8,193
   * - 019
     - ``ohp_top``
     - strap pair over the partitions, lane balance; partial sign-off with ``--record``
     - +17.0
     - 0
     - +7.2 (shift, FF)
     - 11
     - 0
     - 8,198
   * - 019
     - ``ohp_top``
     - trial, SRAM grid's M6 at 5.4 um, global route only (dropped)
     - n/a
     - n/a
     - n/a
     - 12
     - n/a
     - n/a
   * - 020
     - ``ohp_port``
     - release run, clean checkout, ``make signoff``
     - +4.4
     - 0
     - +6.9 (shift, FF)
     - 1
     - 0
     - 5,418
   * - 020
     - ``ohp_top``
     - release run, clean checkout, ``make signoff``
     - +17.0
     - 0
     - +7.2 (shift, FF)
     - 11
     - 0
     - 8,198
   * - 021
     - ``ohp_top``
     - testbench, release 1.2's test on release 1.1's RTL (fails) and on the patched RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 022
     - ``ohp_top``
     - ECO trial runs 1 to 9 on release 1.1's routed top, run 7 kept
     - +4.7 (changed registers)
     - n/a
     - n/a
     - n/a
     - 0
     - 8,198
   * - 023
     - ``ohp_port``
     - release 1.2's release run, clean checkout, ``make signoff``
     - +4.4
     - 0
     - +6.9 (shift, FF)
     - 1
     - 0
     - 5,418
   * - 023
     - ``ohp_top`` (ECO)
     - release 1.2's release run, sign-off fails ``equiv`` and ``rtl``
     - +14.9
     - 0
     - +7.2 (shift, FF)
     - 11 (release 1.1's layout)
     - 0
     - 8,198
   * - 024
     - ``ohp_top`` (ECO)
     - trial, branch form for the shared request gates, sign-off subset
     - -27.9
     - n/a
     - n/a
     - n/a
     - 0
     - 8,198
   * - 025
     - ``ohp_top``
     - testbench, the group run through lock losses on the patched RTL (passes) and with the group alignment's request gated (fails)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 026
     - ``ohp_top`` (ECO)
     - ECO trials 1 to 5 on the shared request gates, sign-off subset on trials 4 and 5
     - +1.0 (changed registers, trial 5)
     - n/a
     - +109.9 (changed registers, SS)
     - n/a
     - 0
     - 8,198
   * - 027
     - ``ohp_top`` (ECO)
     - own equivalence of the ECO top: proved; release 1.1's top and a wrong lane copy refuted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 028
     - ``ohp_port``
     - release 1.2's release run, clean checkout, ``make signoff``
     - +4.4
     - 0
     - +6.9 (shift, FF)
     - 1
     - 0
     - 5,418
   * - 028
     - ``ohp_top`` (ECO)
     - release 1.2's release run, clean checkout, ``make signoff``
     - +11.9
     - 0
     - +7.2 (shift, FF)
     - 11 (release 1.1's layout)
     - 0
     - 8,198
   * - 029
     - ``ohp_port``
     - testbench on release 1.2's RTL and on each repair (change of r, second block 1 match)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 030
     - ``ohp_port``
     - release 1.3's layout of the repaired RTL, release run
     - +6.1
     - 0
     - +3.2 (shift, FF)
     - 6
     - 0
     - 5,435
   * - 030
     - ``ohp_top``
     - release 1.3's layout on the new partition, release run
     - +8.6
     - 0
     - +0.9 (shift, FF)
     - 268
     - 0
     - 8,351
   * - 031
     - ``ohp_top``
     - release 1.3: the 400G clock trees turned ahead of the muxes, release run
     - +10.9
     - 0
     - +0.7 (shift, FF)
     - 233
     - 0
     - 8,371
   * - 032
     - ``ohp_port``
     - area recovery at placement, lane pins in their strips' middles, arm margin; signed off with the record (utilization listed)
     - +6.6
     - 0
     - +0.3 (shift, FF)
     - 2
     - 0
     - 5,442
   * - 032
     - ``ohp_top``
     - noise cures off, no cells west of the keep-out; signed off with the record
     - +7.8
     - 0
     - +2.7 (shift, FF)
     - 54
     - 0
     - 7,153
   * - 033
     - ``ohp_top``
     - release 1.5: chain and lane data inputs held beyond the repair's margin in shift; signed off with the record
     - +7.8
     - 0
     - +6.7 (shift, FF)
     - 54
     - 0
     - 7,153
