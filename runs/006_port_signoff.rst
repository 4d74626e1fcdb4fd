Partition sign-off
==================

The first whole sign-off of ``ohp_port`` ran on the layout of record 004 with
the strengthened chain output cell not yet in it (``signoff run
signoff/ohp_port.toml -j 8 --record``, 20 minutes on 8 cores). It failed three
checks and passed the other 23:

.. code-block:: text

   FAIL  crossings    8 of 11 items passed
         fail unlisted/func_400g: 5 crossings with no [[crossing]] entry: state_hold[2] (rxp)
              to port_state_core[2] (core), state_request (rxp) to u_state_request_sync.sync_first
              (core), state_taken (core) to u_state_acknowledge_sync.sync_first (rxp)
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.3: 54 of 'Min. corner-to-corner spacing between two V1 instances' ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.2684 % (at most 1), 8.88 mV at clkbuf_3_5__f_rx_l3_clk (117.72, 53.73)
         fail drop/VSS: 6.5074 % (at most 1), 45.6 mV at ...fab_block[16]$_DFFE_PP_ (92.286, 50.76)

Causes and fixes
----------------

Crossings. The PORT_STATUS handshake (PHY lock and rotation held in
``state_hold`` under a toggle request and acknowledge) had no entries. The held
word is now listed as qualified, the request and the acknowledge as
synchronizers, and the PHY lock, which no longer crosses on its own, left the
synchronizer entry (commit f0577c3).

IR drop. All 103 points above 2% of the supply lay on one rail, the VSS rail at
y = 50.76 um on the notch's lower edge. The notch's M1 to M4 obstructions began
on that rail, so none of its via stacks to the straps was built across the
notch's 42 um, and the thin M1 rail carried the current of its row from beyond
both ends. Apart from that rail the drop was 8.3 to 8.9 mV, still over 1%, and
most of it lay in the M1 rails between the 5.4 um straps. The obstructions now
begin half a row above the notch's edge, and M2 followpin rails, joined to the
M1 rails and to the M5 straps, as in the kit's own grid, halve the rails'
resistance. The top's grid took the same rails (commit c9ba8f4).

DRC. The 54 V1.S.3 markers stood at the x positions of the M5 straps, where the
M1 to M5 via stacks met signal vias. With the stacks starting on the M2 rails
the rule has no marker.

Result
------

The rebuilt partition (commit c9ba8f4) routed with no router violation and a
global route overflow of 30, up from 4, which detailed routing cleared. Its
second sign-off passed every check:

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS ohp_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
         goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - IR drop, VDD
     - 1.27% (8.88 mV)
     - 0.56% (3.95 mV)
   * - IR drop, VSS
     - 6.51% (45.6 mV)
     - 0.42% (2.97 mV)
   * - Setup, worst mode, SS
     - +31.7 ps
     - +27.6 ps
   * - Hold, worst mode and corner
     - +0.5 ps (scan_shift, FF)
     - +0.5 ps (scan_shift, FF)
   * - DRC markers beyond a stock block's classes
     - 54 (V1.S.3)
     - 0
   * - Cell area
     - 5,284.3 um2
     - 5,292.9 um2
   * - Power, bench workload, TT
     - 28.80 mW
     - 28.88 mW

The hold margin in shift (+0.5 ps at FF, ``grp_l2_arm`` into its slice's
arm synchronizer) is the thinnest figure of the partition. The second run's
figures are in ``runs/signoff.csv``. A third whole run on the same layout
(started by a dry run of ``make signoff``, whose recipe calls make and so runs)
also passed, and its record check matched the second run's figures.
