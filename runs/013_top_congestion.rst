Top congestion: global route overflow at the same outline
=========================================================

The release 1.0 top (records 010 and 011) went to detailed routing with global route overflow.
Its first routes overflowed by 60,096 tracks, the rip-up rounds ended at 1,445, and the routes
that the global route stage handed to the detailed router after its repairs overflowed by 2,263.
The detailed router cleared them, from 28,674 violations in its first round. This record reads
the congestion map of that global route, names its hot spots and their cause, and changes the
top's placement and global route settings at the same outline (264.80 x 331.00 um, 62%). The
partition was not rebuilt: every top of this record reads its views and GDS of record 011.

Congestion map
--------------

.. image:: ../doc/images/ohp_top_congestion.png
   :alt: overflow of the top's global route along x and along y, release 1.0 and this record

The map is drawn by ``make top-congestion-map`` (``scripts/congestion_map.py``) from the router's
congestion reports of the first route and of the routes after repair, over the macros of the
global route's DEF, with the overflow of each layer from the global route log. The upper rows
are the release 1.0 top, the lower rows the top of this record. The report names no layer, so
the layers below come from the log's table and from the route guides.

Nearly all of the overflow lay in two places:

.. list-table::
   :header-rows: 1

   * - Hot spot
     - Region
     - Overflow (first route / after repair)
     - Layers
     - Nets
   * - A
     - the 10.9 um strip between the partition column and the first SRAM column beside P2
       (x 143.2 to 154.2 um, y 171 to 237 um), with SRAM 8's pin field
     - 1,035 / 2,038
     - every layer, 663 of the first route's overflow along y (M3, M5, M7)
     - the register block's and the group alignment's own wires, P2's ``fab_l*_block`` bus to
       the SRAM writers and output registers, SRAM 8's pins, the ``reg_*`` buses to all four
       partitions
   * - B
     - the west edge of the second SRAM column, from SRAM 5 across the middle row to SRAM 9
       (x 181.8 um, y 110 to 200 um)
     - 398 / 218
     - along x only (M2, M4, M6)
     - the register block's own wires, P1's and P2's buses to the writers

The first route's overflow by layer was M2 82, M3 228, M4 114, M5 185, M6 585 and M7 251. M6,
the only horizontal layer over the SRAM rows, carried 40% of its capacity against 7 to 14% on
the other layers.

Cause
-----

The partitions' east pins and the first SRAM column's pins stand on M4 on either side of the
strip, and every wire between them changes layer there. Global placement packed the strip beside
P2 to 58%, and the global route stage's repairs to 69%, where the strips beside the other
partitions held 19 to 27%. It held most of the group alignment logic (298 cells), part of the
register block and 975 buffers from the repairs of slew and load. The gaps between the SRAM
columns beside the SRAM rows came to 58 to 66% in the same way, and at B the register block's
east edge met the second column's pin field.

Fixes
-----

1. Partial placement blockages over the pin fields (``flow/ohp_top/pin_fields.tcl``): the strip
   beside the partition column at 30% of its area and the gaps between SRAM columns beside the
   SRAM rows at 40%. They hold for global placement only, since the legalizer fails every tap
   and end cap under a partial blockage (``pin_fields_release.tcl``). The strip beside P2 came
   to 25% after placement and 33% after the global route stage's repairs.
2. Global route layer adjustments (``flow/ohp_top/fastroute.tcl``): M6 and M7, which hold no
   signal pins of cells or macros, keep 85% of their tracks, and M2 to M5, with the pin fields,
   keep the platform's 75%. The placer reads them as well.
3. 50 rip-up rounds in place of the flow's 30, as the overflow was still falling at the 30th.

.. list-table:: Global route (flow's constraints for the slack)
   :header-rows: 1

   * - Top
     - First routes
     - After the rounds, M2 / M3 / M4 / M5 / M6 / M7
     - After repair
     - Wire length, first / after repair (um)
     - Setup / hold (ps)
   * - release 1.0
     - 60,096
     - 1,445: 82 / 228 / 114 / 185 / 585 / 251
     - 2,263
     - 669,951 / 704,606
     - +12.1 / +10.0
   * - fix 1
     - 54,310
     - 109: 11 / 0 / 15 / 6 / 74 / 3
     - 108
     - 716,332 / 738,858
     - -3.4 / +10.0
   * - fixes 1 and 2
     - 39,934
     - 20: 2 / 0 / 2 / 0 / 15 / 1
     - 17
     - 705,813 / 724,412
     - +31.7 / +10.1
   * - fixes 1 to 3
     - 39,934
     - 14: 1 / 1 / 2 / 0 / 9 / 1
     - 14
     - 705,770 / 724,467
     - +30.8 / +10.0

The top with fixes 1 and 2 was built twice from the same inputs and gave the same first route.

Routed layout
-------------

The top with fixes 1 to 3 was taken on to the final layout (``make top-final`` at 4 threads,
then ``make top-flow-check`` and ``make top-check``), and built once more from commit 0062fa9,
after two changes to comments in its scripts, with the same GDS and flow check. The detailed
router started from fewer violations and reached none in its fourth round, where the release
top needed ten:

.. list-table::
   :header-rows: 1

   * - Top
     - Router violations by round
     - Wire length (um)
     - Vias
     - Router CPU time
   * - release 1.0
     - 28,674, 9,236, 4,228, 687, 236, 20, 54, 31, 11, 0
     - 576,110
     - 587,490
     - 818 s
   * - this record
     - 22,571, 1,232, 91, 0
     - 606,385
     - 594,555
     - 323 s

The flow check passes in every mode with 0 router violations:

.. list-table:: Flow check, slack in ps
   :header-rows: 1

   * - Mode
     - Setup SS, release 1.0 / now
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``func_400g``
     - +21.2 / +17.8
     - +24.5 / +22.6
     - +135.5 / +150.4
     - +4.6 / +7.8
   * - ``func_4x100g``
     - +21.2 / +17.8
     - +24.5 / +22.6
     - +135.5 / +150.4
     - +4.6 / +8.9
   * - ``scan_shift``
     - +136.3 / +83.3
     - +24.5 / +22.6
     - +374.9 / +338.3
     - +6.3 / +4.2
   * - flow's own constraints
     - -30.3 / +17.8
     - +24.5 / +22.6
     - +132.4 / +146.9
     - +9.9 / +8.9

Functional setup at SS is 3.4 ps thinner and shift hold at FF 2.1 ps thinner than on the release
top. The routed layout holds 20,188 repair buffers (release 1.0: 19,203), and 54,088.6 um2 of
cells and macros against 54,004.2. The floorplan check passes with 62.2% utilization (release
62.1%) and 6.2% SLVT cells (5.4%).

What was tried and failed
-------------------------

- The partial blockages kept through legalization: detailed placement failed its placement
  check on 5,508 fixed taps and end caps under them.
- Each SRAM's writer in a region on its SRAM's pin side, on top of fixes 1 and 2: the first
  route overflowed by 5,483 (76,416 first routes) and its wire length rose to 942,470 um. The run
  was stopped after the first route.
- The group alignment in a region of its own east of the register block: 402 after the rounds,
  at the middle channel's mouth (x 140 to 150 um, y 150 to 180 um) on M2, M4 and M6.
- The strip at 40% with the register block's region held to the row between the SRAM rows (it
  reaches 2.2 um into both): 26 after the rounds and 22 after repair.
- The writers of the first SRAM column alone in regions on their pin side (the strip, 12 um
  past each SRAM's ends), on top of fixes 1 to 3: 1,519 after the rounds (65,521 first
  routes), along x in the middle channel past the keep-out (x 80 to 130 um, y 160 um) and at B.
  The run was stopped after the first route.
- Global route settings alone on the placement of fixes 1 and 2, in a session of their own
  without timing: 50 rounds left 8, 100 rounds 9, M6 at 90% of its tracks 7, both 6.

Open and not run
----------------

Global routing does not end with 0 overflow: 14 single tracks remain after the rounds and after
repair, nine of them on M6 by the log's table. The report puts ten of the edges after repair at
the first SRAM column's pin edge beside P2 and in the strip beside it (x 143 to 160 um, y 180 to
222 um), three at the second column's pin edge (x 181.8 um) and one in P2's west strip, on a
clock net, where the wires outnumber the real tracks; that one was in release 1.0 as well. Over the SRAM rows M6 is the only horizontal layer,
and the SRAMs' own supply grid lays an M6 strap pair every 2.7 um there, twice as often as the
core's grid. In a global route of the placement of fixes 1 and 2 (a session of its own, without
timing), 365 nets crossed SRAM 8's pin edge on M6
(release 1.0: 438): 155 of P2's ``fab_l*_block`` bits, 38 ``fab_l*_client`` bits, 37 of the
register block's own nets, 29 nets to SRAM 8's pins from writer logic east of it, and the rest
mixed. A sparser M6 grid over the SRAMs would give the bus more tracks there, but it changes the
supply grid that IR drop sign-off judged, and it was not tried.

Sign-off, flat timing, the clock mux bench on this layout, the scan and reset simulations and
the equivalence of the routed netlist were not run on this top. The supply grid and the
partition are unchanged. The routed top's GDS is
``bf83abc4e9907b41f22b0e5341c8ca7e63df9bfe4a8a1a3cc659e28cce725850``.
