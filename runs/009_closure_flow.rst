Closure flow: outlines at the goals and a repair of every mode on the routed layout
==================================================================================

The runs/008 pair missed the top's sign-off by -0.6 ps of setup and -2.2 ps of shift hold,
both on paths that the flow had seen meet, because the flow timed one hand-merged set of
constraints on its own estimates. Its outlines sat at 67.5% and 60.5% against 68% and 62%. The
layouts of this record were built from commits 9e41f43 to 972973e and the top's last changes
of record 010.

Outlines
--------

Both outlines are frozen from the placed cell areas of runs/008 (5,177 um2 partition, 6,881 um2
top), with the row count rounded to the nearest row.

.. list-table::
   :header-rows: 1

   * - Level
     - runs/008
     - Now
     - Goal
     - Utilization (floorplan check)
   * - ``ohp_port``
     - 131.76 x 65.88 um, 8,680 um2
     - 131.22 x 65.61 um, 8,609 um2
     - 8,625 um2
     - 68.3% (67 to 69%)
   * - ``ohp_top``
     - 268.82 x 336.03 um, 90,333 um2
     - 264.80 x 331.00 um, 87,647 um2
     - 88,200 um2
     - 62.1% (61 to 63%)

The row below the partition's notch is now cut across the notch's width, and the M1 to M4
obstruction covers the whole notch and halo: the floorplan check reads ``keepout_obs`` blocked on
M1 to M4 and ``keepout_wire`` 0, where runs/008 had 10 supply wires in the halo's lowest
0.135 um. The notch is centred on the keep-out, with 1.02 um and 1.05 um of halo at its sides.
The runs/008 top's placement (60.5%) fails the new window, as the check should on an outline
outside it.

Repair of every mode on the routed layout
-----------------------------------------

A new stage reads the three modes' committed constraints as modes of one session, each with a
slow and a fast scene, times them on the router's extraction and repairs setup and hold in all
six scenes together, routing each round. On the runs/008 partition this timing agreed with
sign-off to 1.1 ps:

.. list-table::
   :header-rows: 1

   * - ``func_400g`` on the runs/008 partition
     - Setup SS
     - Hold SS
     - Hold FF
   * - sign-off (runs/008)
     - +30.6
     - +25.0
     - +10.2
   * - router's extraction, this stage
     - +30.3
     - +25.6
     - +11.3
   * - router's sign-off aim (``set_signoff_aim`` defaults)
     - -229.8
     - -18.4
     - -14.2

The aim read 260 ps worse than sign-off on this design, so the flow does not use it, and the
stage keeps 6 ps of setup (1% of the CORE period) and 4 ps of hold in hand. In the routing
step's own session the repair stopped on the routed top with an internal error of the router's
wire estimate, at eight threads and again at four; the same layout read into a session of its
own repaired cleanly, so the stage runs ahead of the fillers in a session of its own.

With the stage in place, the flow constraints lost their three set offsets (the group arm
launched 15 ps early, the ring inputs' -100 ps minimum and 25 ps on the lane registers' scan
inputs), since the stage now times ``scan_shift`` itself.

.. list-table::
   :header-rows: 1

   * - Partition (ps)
     - Setup SS
     - Hold SS
     - Hold FF
     - Shift setup SS
     - Shift hold SS
     - Shift hold FF
   * - before the stage
     - +30.1
     - +30.0
     - +11.0
     - +92.2
     - +16.5
     - -2.7
   * - after the stage
     - +10.6
     - +24.5
     - +10.8
     - +57.5
     - +24.5
     - +3.1

The partition's worst setup after the stage is ``grp_l2_arm`` into its slice's arm
synchronizer (+12.3 ps when first read), whose shift hold the stage padded with two buffers.

Clock trees
-----------

- Flat timing of runs/008 showed P1's ``core_clk`` pin taking the shift clock 160 ps after its
  ``rx_l2_clk`` pin (-132.5 ps of hold into the CORE synchronizers). The tree builder had copied
  the core test clock mux into the core clock's tree, and the shift clock reached each copy with
  none of the functional tree's balance above it. The tree builder now keeps the test muxes
  whole, and the scan distribution reaches 22 mux inputs instead of 46.
- Each SRAM clock pin has a buffer of its own beside it before the tree is built, which the
  tree builder balances as a branch of the core clock, in place of a leaf that took a register
  cluster and the SRAM pin together (63.4 ps of slew at TT in runs/008).

Spare cells
-----------

Groups of a NAND2, a NOR2, an inverter, a buffer and a scan flop, each with its own tie cell,
go in after stitching: 56 groups in the partition (27,882 logic cells at insertion) and 110 in
the top. ``make spare-check`` counts them, checks their ties, placement and spread and that none
is on a chain, and catches seven planted faults. The flow gate counts the spare flops' tied
clocks apart (56 in the partition).

Not checked here
----------------

One routed top of this session (the first with the SRAM buffers and the stage in the filler
step) was lost before its sign-off checks, because a floorplan check started after an edit of
the floorplan script placed the top again from its new inputs. Its stage had read +14.7 ps of
setup and +4.5 ps of shift hold at FF after the repair.
