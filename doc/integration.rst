=============================
Tofana-OHP integration notes
=============================

Tofana-OHP is delivered as one hardened block, ``ohp_top``, which holds the
four copies of the partition ``ohp_port`` and the 16 management SRAMs. It takes
sixteen 66b lanes from the PCS on its west edge and drives the fabric bus in the
core clock on its east edge. Management, transmit-side status and the register
ring sit on the north edge, and scan on the south edge. The block is built in
ASAP7 and routes on M1 to M7. Its function, ports and registers are defined in
*Tofana-OHP specification* and *Tofana-OHP ports and registers*. These notes give
what the chip must provide and what it may rely on at the block's boundary.

These notes describe release 1.5, the current release, which is not signed off (see "Open
items"). Both levels are laid out from the RTL, which holds release 1.2's change: ``txs_p{P}_l{L}_request`` and
``txs_p{P}_l{L}_acknowledge`` read 0 in every core cycle in which the same lane's
``txs_p{P}_l{L}_locked`` reads 0, and otherwise carry CR and CA, so logic that acts on them
needs no lock qualifier of its own. Release 1.3 changed two functions of the partition at the
boundary. In 400G mode a change of r ends the frame lock of each slice at the first block from
its new source lane, with one lock loss, and calendar lock returns only once all 20 slots have
been written again from the new lane, so a slice no longer tags the new lane's data from the
old lane's calendar. A block 1 match that comes while the previous group number is still crossing
into CORE is kept, and ``SLICE_IDS`` gives the newest group number. Release 1.4 kept that RTL and laid out both
levels again; release 1.5 keeps release 1.4's partition and lays out the top again, with the
layout's repair holding the chain inputs and lane data inputs in shift beyond its hold margin
(runs/033). The GDS, netlists, parasitics and views of both levels are this release's
(runs/032 for the partition, runs/033 for the top).

Measured figures come from the layouts and runs named in each table. Layout
figures are measured on the layouts of runs/009, which went to sign-off in
runs/010 and, rebuilt to the same GDS files, to the release run of runs/011,
where a table names no later record. Release 1.1 (runs/020) keeps the outline,
pins and keep-out of those layouts and their supply grid with one more M7 strap
pair (runs/019), and the figures that it measured again name records 012 to 020.
Releases 1.4 and 1.5 keep the outlines and the keep-out, which the floorplan check reads
again in runs/032 and runs/033, and the figures measured on their layouts name record 032,
or record 033 where they were measured again on release 1.5's top. The
pin placer places the pins again with each layout, within the bands given under
"Outline and pins", so the pin positions of this release are those of its LEF
abstract, and the spans in that section were measured on the layout of runs/009.
The shapes and free areas over the keep-out were likewise measured on earlier
layouts (runs/009, runs/015). Figures that rest on the SRAM's typical-only view
or on the partition's views are estimates.


Instances on the chip
=====================

The chip carries two instances of ``ohp_top``, one for each line side. Both are
the same layout with the same views and constraints. They differ only in what
the chip connects to their pins, and on the ring only in their node numbers.

Each instance is one node of the register ring. It takes a request whose
``node`` field equals the value on its ``ring_node_id`` pins and answers with that
value as the answering node. The four ``ring_node_id`` pins are strapped at chip
level and must not change while the ring runs. When both instances sit on one
ring, their node numbers must differ from each other and from every other node
on that ring. The node numbers are chosen by the chip.

Every slot that passes an instance is delayed by one ring cycle, so two
instances on one ring add two cycles to the ring's round trip. The ring master
must send empty slots, because a response leaves only in place of an empty slot.
Note that a ring reset of one instance loses every slot that arrives at it,
including those addressed to the other instance, as described under "Resets at
the ports" in *Tofana-OHP ports and registers*.

The block was built and checked in orientation N only. A mirrored placement
has not been checked against the chip's track grids.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 14 16 28

   * - Clock
     - Pin
     - Edge
     - Frequency
     - Tolerance
     - Relation to other clocks
   * - RXP
     - ``rx_p{P}_clk``, one per port
     - west
     - 1.5625 GHz
     - at most +100 ppm
     - asynchronous to every other clock
   * - RXL
     - ``rx_p{P}_l{L}_clk``, four per port
     - west
     - 1.5625 GHz
     - ±100 ppm
     - asynchronous to each other, to RXP and to every other clock
   * - CORE
     - ``core_clk``
     - east, middle
     - 1.6 GHz
     - 1.6 GHz, at most 100 ppm slow
     - asynchronous
   * - RING
     - ``ring_clk``
     - north
     - 500 MHz
     - at most 500 MHz
     - asynchronous
   * - SCAN
     - ``scan_clk``
     - south
     - 200 MHz
     - at most 200 MHz
     - used only in scan (``scan_mode`` = 1)

The receive clocks are timed at 639.93 ps, which is 1.5625 GHz + 100 ppm. In 400G
mode the four slice clocks of a port all come from ``rx_p{P}_clk`` and form one
clock. In 4x100G mode slice L of port P runs on ``rx_p{P}_l{L}_clk``. The CDC FIFOs
lose no block and the latency table of *Tofana-OHP ports and registers* holds
only in that CORE range. The read side needs the 2.3% margin of a 1.6 GHz CORE
over the fastest receive clock, because a start block inside a message takes two
read cycles. The two sources of a slice clock mux must stay within a factor of four
of each other in frequency, or the mux is no longer glitch-free.

Each clock reaches its registers through the block's own trees. The constraints
count every port budget from the mean arrival of the clock at the block's port
registers, so the chip must balance its interface registers against the
insertion delays below or allow for the difference in its own paths.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Clock figure, flat, worst over the modes
     - Limit
     - SS
     - FF
     - Source
   * - insertion delay of the receive clocks, top pin to registers
     - 765 ps
     - 450.0 ps
     - 251.2 ps
     - ``make flat-timing``, runs/033
   * - insertion delay of CORE, top pin to registers
     - 650 ps
     - 358.2 ps
     - 217.0 ps
     - ``make flat-timing``, runs/033
   * - skew in a receive domain
     - 60 ps
     - 30.4 ps
     - 26.0 ps
     - ``make flat-timing``, runs/033
   * - CORE skew, the SRAM clock pins included
     - 120 ps
     - 25.4 ps
     - 18.4 ps
     - ``make flat-timing``, runs/033
   * - port registers of the functional clocks about their mean
     - 25 ps
     - 16.0 ps
     - 15.0 ps
     - ``make flat-timing``, runs/033
   * - port registers of the shift clock about its mean
     - 200 ps
     - 45.3 ps
     - 37.2 ps
     - ``make flat-timing``, runs/033


Resets and power-up
===================

``rx_p{P}_rst_n`` (one per port), ``core_rst_n`` and ``ring_rst_n`` are
asynchronous and active low. Each may be asserted at any time and in any order,
and each domain that a pin reaches synchronizes it separately. A reset pin must
stay low for at least 4 cycles of the slowest clock that it reaches, which is
2.6 ns for a port reset and 8 ns for the core and ring resets. Until a reset has
acted, the outputs of its domain are unknown, so the chip must assert all reset
pins from power-up.

The slice clock muxes have no reset on their enable synchronizers. A mux whose
unused source is stopped at power-up can hold that source's enable and never
start. At power-up the chip must therefore proceed in this order:

#. Hold every reset pin low, with ``scan_mode`` and ``scan_en`` at 0 and each
   ``rx_p{P}_mode_400g`` at the port's mode.
#. Start every clock. Both sources of each slice clock mux (``rx_p{P}_clk`` and
   ``rx_p{P}_l{L}_clk``) must run for at least 8 cycles of the slower of the two
   before the port reset is released.
#. Release ``core_rst_n`` and ``ring_rst_n``. The ring controller sees the core
   reset end after CORE does, and a request in the first 4 ring cycles after
   ``core_rst_n`` rises may still be answered with status 1.
#. Write ``FRAME_ROUNDS`` if it differs from its reset value, together with
   ``INSTANCE_GROUP`` and ``GROUP_WINDOW``, over the ring.
#. Release each ``rx_p{P}_rst_n``.

Line operation uses the reset value of ``FRAME_ROUNDS``, so step 4 is needed only
for group settings and for short frames in test. A port takes ``FRAME_ROUNDS``
only while it is in reset.

``rx_p{P}_mode_400g`` is read combinationally and may change only while
``rx_p{P}_rst_n`` is low, with both sources of the port's muxes running. The mux
completes the switch within 8 cycles of the slower source, and the port reset
should stay low for at least that long after the mode pin changes. Each port has
its own mode, and a port changes mode without disturbing the others.

What each reset alone does at the ports, and when the first access after it is
taken, is given under "Resets at the ports" in *Tofana-OHP ports and registers*.


Outline and pins
================

The block is a rectangle with its origin at the lower left corner. Signal pins
stand on the die edge, at least two tracks apart and at least 2 um from each
corner. The LEF abstract in the hand-off gives every pin shape.

.. list-table::
   :header-rows: 1
   :widths: 30 30 22 18

   * - Item
     - Value
     - Limit
     - Source
   * - outline of ``ohp_top``
     - 264.797 × 330.996 um, 87,647 um²
     - at most 88,200 um²
     - runs/009
   * - outline of ``ohp_port``
     - 131.22 × 65.61 um, 8,609 um²
     - at most 8,625 um²
     - runs/009
   * - signal pins of ``ohp_top``
     - 2,761
     -
     - runs/009
   * - closest pin centre to a corner
     - 2.028 um
     - at least 2 um
     - runs/009
   * - closest pins on one layer of an edge
     - 0.096 um on M4 and M5, 0.128 um on M6 and M7
     - two tracks
     - runs/009

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 24 14

   * - Edge
     - Ports
     - Pins
     - Layers
     - Source
   * - west
     - ``rx_p{P}_clk``, ``rx_p{P}_l{L}_clk``, ``rx_p{P}_l{L}_data``,
       ``rx_p{P}_rst_n``, ``rx_p{P}_mode_400g``
     - 1,084
     - 642 on M4, 442 on M6
     - runs/009
   * - east
     - ``fab_p{P}_l{L}_*``, ``core_clk``, ``core_rst_n``
     - 1,346
     - 770 on M4, 576 on M6
     - runs/009
   * - north
     - ``txs_*``, ``mgt_*``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
       ``ring_out_*``, ``ring_node_id``
     - 256
     - 155 on M5, 101 on M7
     - runs/009
   * - south
     - ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 75
     - 42 on M5, 33 on M7
     - runs/009

The pins of one port stand in the band of its partition. The lane data and
lane clock pins of a lane are placed level with that lane's pins on the
partition, and the fabric pins of a lane level with its partition's fabric
pins, so the chip should bring each port's lanes in and take its fabric bus
out within these bands. Horizontal pins alternate between their two layers.
The spans below are measured between pin centres.

.. list-table::
   :header-rows: 1
   :widths: 34 12 36 18

   * - Pins
     - Edge
     - Span along the edge
     - Source
   * - ``rx_p0_*``
     - west
     - y = 25.5 to 68.7 um
     - runs/009
   * - ``rx_p1_*``
     - west
     - y = 103.1 to 146.2 um
     - runs/009
   * - ``rx_p2_*``
     - west
     - y = 184.7 to 227.9 um
     - runs/009
   * - ``rx_p3_*``
     - west
     - y = 262.3 to 305.4 um
     - runs/009
   * - ``fab_p0_*``
     - east
     - y = 19.0 to 78.5 um
     - runs/009
   * - ``fab_p1_*``
     - east
     - y = 96.2 to 156.1 um
     - runs/009
   * - ``fab_p2_*``
     - east
     - y = 174.9 to 234.8 um
     - runs/009
   * - ``fab_p3_*``
     - east
     - y = 252.4 to 312.3 um
     - runs/009
   * - ``core_rst_n``
     - east
     - y = 304.9 um, on M4
     - runs/009
   * - ``core_clk``
     - east
     - y = 165.5 um, on M4
     - runs/009
   * - ``ring_*``
     - north
     - x = 135.2 to 155.0 um
     - runs/009
   * - ``txs_*``
     - north
     - x = 142.7 to 171.1 um
     - runs/009
   * - ``mgt_*``
     - north
     - x = 179.1 to 214.2 um
     - runs/009
   * - ``scan_*``
     - south
     - x = 2.0 to 262.7 um
     - runs/009


Keep-out
========

The chip's thermal and process monitor is placed in a 40 × 40 um keep-out
centred 40% of the width from the west edge and halfway up. The block has no
cells, rows or routing below M5 in it. Inside the block it lies across the
channel between partitions P1 and P2, whose notches hold it with a halo of
about 1 um.

.. list-table::
   :header-rows: 1
   :widths: 36 46 18

   * - Item
     - Value
     - Source
   * - keep-out in block coordinates
     - x = 85.919 to 125.919 um, y = 145.498 to 185.498 um
     - runs/009
   * - notches of P1 and P2 with the channel between them
     - x = 84.900 to 126.966 um, y = 144.378 to 186.606 um
     - runs/009
   * - margin of the notches around the keep-out
     - 1.019 um west, 1.047 um east, 1.120 um south, 1.108 um north
     - runs/009
   * - cells and rows in the keep-out
     - none
     - runs/009
   * - routing below M5 in the keep-out and in the partitions' notches
     - none
     - runs/009

The block's own shapes that cross the keep-out are all on M5 and above:

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Layer
     - Shapes over the keep-out
     - Source
   * - M1 to M4
     - none (obstructions at both levels)
     - runs/009
   * - M5
     - signal wires of P1 (69 nets) and P2 (71 nets) over their notches, the
       partitions' supply straps every 5.4 um, and the top's vertical supply
       straps every 2.7 um across the channel
     - runs/009
   * - M6
     - signal wires of P1 (97 nets) and P2 (99 nets), 4 signal wires of the top
       in the channel, and the horizontal supply straps of both levels
     - runs/009
   * - M7
     - three VDD and three VSS straps of the top, which are block supply pins
     - runs/009

The top's LEF abstract shows the keep-out as the layout leaves it. It has no
obstruction on M1 to M4 or on the implant layers inside the keep-out, and on M5
to M7 it obstructs only the layout's own shapes there, partitions' shapes
included, as read from the merged GDS. Outside the keep-out it obstructs the
whole outline on M1 to M7. The pins are those of the release abstract.

.. list-table::
   :header-rows: 1
   :widths: 14 22 46 18

   * - Layer
     - Obstructed in the keep-out
     - Free for the chip
     - Source
   * - M1 to M4
     - none
     - all 1,600 um²
     - runs/015
   * - M5
     - 61.2 um²
     - 1,538.8 um²
     - runs/015
   * - M6
     - 317.7 um²
     - 1,282.3 um²
     - runs/015
   * - M7
     - 130.6 um², the six supply straps
     - 1,469.4 um²
     - runs/015

The monitor may use M1 to M4 over the whole keep-out, and M5 to M7 wherever
the abstract leaves them free. Its connections reach it on M5 to M7 between
the block's shapes or from above M7, and the chip's grid above M7 is free to
cross the keep-out. M5 and M6 are both free over 1,236.4 um² of the keep-out
(runs/015).

The abstract's obstructions end at the keep-out's edge, and the block's own
shapes below M5 stand close to it on two sides. In the partitions' notches,
to the north and south and off the corners, the nearest stand 1.0 to 1.4 um
away. To the west and east, where the top's rows and channel wiring end at
the keep-out, they stand 5 nm away on M1, 18 nm on M2 and 0.10 to 0.23 um on M3
and M4 (runs/015). The monitor must therefore keep its shapes on M1 to M4 at
least one minimum spacing of their layer inside the keep-out's west and east
edges.

Three VDD and three VSS straps of the top cross the keep-out on M7. They are
block supply pins, so the monitor may take its supply from them, or from the
chip's grid above M7. Under the straps M5 and M6 are both free over 99.4 um²,
which leaves room for stacked vias down to M4 under each strap (runs/015).

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Net
     - Straps over the keep-out, left edges, 0.544 um wide
     - Source
   * - VDD
     - x = 93.641, 107.471 and 121.301 um
     - runs/015
   * - VSS
     - x = 92.553, 106.383 and 120.213 um
     - runs/015


Power supply
============

The block has one supply pair, VDD and VSS, at 0.70 V nominal (0.63 V at SS).
Its supply pins are the M7 straps, which run over the full height of the block.
The chip's grid above M7 belongs to the chip and must connect to every strap.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 16 32 18

   * - Net
     - Straps
     - Width
     - Pitch
     - Left edge of the first strap
     - Source
   * - VDD
     - 20
     - 0.544 um
     - 13.83 um, and one more at x = 77.882 um
     - x = 10.661 um
     - runs/009, runs/019
   * - VSS
     - 20
     - 0.544 um
     - 13.83 um, and one more at x = 76.794 um
     - x = 9.573 um
     - runs/009, runs/019

The M7 pitch is half the pitch of the SRAM columns, so one VDD and VSS pair
stands over the middle of every SRAM. One more pair stands over the middle of
the partition column, where each partition's current enters its M6 supply pins
in the sign-off's drop analysis. Below the straps the grid is as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 68 18

   * - Layer
     - Use
     - Source
   * - M1, M2
     - followpin rails on every row, at both levels
     - runs/009
   * - M5
     - top straps every 2.7 um, SRAM straps every 1.08 um across their M4
       supply stripes, partition straps every 5.4 um
     - runs/009
   * - M6
     - straps every 5.4 um at both levels, SRAM straps every 2.7 um, and the
       partitions' supply pins, which the top's M7 straps join from above
     - runs/009

Static IR drop is limited to 2% per rail, counted from the M7 straps, and is
shared as 1% in the top and 1% in each partition. The block's share of the 2% is
the largest drop in the table below. Whatever the chip's grid loses down to the
straps adds to it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 10 32

   * - Drop
     - VDD
     - VSS
     - Limit
     - Source
   * - partition, from its M6 pins
     - 0.45% (3.13 mV)
     - 0.49% (3.45 mV)
     - 1%
     - sign-off, runs/032
   * - top, from its M7 straps
     - 0.57% (3.97 mV)
     - 0.61% (4.24 mV)
     - 1%
     - sign-off, runs/033
   * - summed through both levels
     - 0.87%
     - 0.82%
     - 2%
     - ``make ir-sum``, runs/033

The top's worst drop stands at clock buffers of its own, on VSS at the root of
the SRAM clock tree in the east region and on VDD in the west strip. At
the partitions' supply pins it is 2.99 mV on VDD and 2.29 mV on VSS (runs/033).
The summed row adds the
top's drop at the partition pins to the partition's own worst drop. The SRAM
current rests on the assumed SRAM power given under "Power". The figures are
estimates.


Power
=====

Power is taken at TT on the testbench's ``workload`` run, with all slices at full
rate in 400G mode, from the final netlists with their parasitics. Glitches are
not counted.

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Part
     - Power
     - Source
   * - top's run in all, four partitions and 16 SRAMs included
     - 303.3 mW
     - sign-off, runs/033
   * - one partition, its own run
     - 31.0 mW
     - sign-off, runs/032

The top's run takes each partition's power from the partition's own sign-off
run, and each SRAM from its Liberty view plus the 4 mW that the specification
assumes for it, so the SRAMs are counted on the high side.


Port budgets
============

Every budget counts from the mean arrival of the port's clock at the block's
own port registers. An input budget is the time after that edge that the chip's
side of the path may take before the data reach the pin. An output budget is the
time before the next edge that the chip's side needs from the pin to its
capturing register. Minimum budgets are 0 ps, so the chip's paths must cover
their own hold requirement and their clock offset from the block's mean
arrival. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every pin carries
5 fF in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 28 8 28 18 18

   * - Ports
     - Dir
     - Clock in the functional modes
     - ``func_400g``, ``func_4x100g`` (max / min)
     - ``scan_shift``, against ``scan`` (max / min)
   * - ``rx_p{P}_l{L}_data``
     - in
     - ``rxp_p{P}`` in 400G, ``rxl_p{P}_l{L}`` in 4x100G
     - 260 / 0 ps
     - 1,000 / 0 ps
   * - ``fab_*``
     - out
     - ``core``
     - 320 / 0 ps
     - 1,000 / 0 ps
   * - ``txs_*``, ``txs_group_alarm``
     - out
     - ``core``
     - 340 / 0 ps
     - 1,000 / 0 ps
   * - ``mgt_tready``
     - in
     - ``core``
     - 300 / 0 ps
     - 1,000 / 0 ps
   * - ``mgt_tdata``, ``mgt_tvalid``, ``mgt_tlast``, ``mgt_tid``,
       ``mgt_tuser``
     - out
     - ``core``
     - 300 / 0 ps
     - 1,000 / 0 ps
   * - ``ring_in_*``
     - in
     - ``ring``
     - 900 / 0 ps
     - 1,000 / 0 ps
   * - ``ring_out_*``
     - out
     - ``ring``
     - 900 / 0 ps
     - 1,000 / 0 ps
   * - ``scan_in``
     - in
     - none
     - bounded to 625 ps, no hold check
     - 1,000 / 0 ps
   * - ``scan_out``
     - out
     - none
     - bounded to 625 ps, no hold check
     - 1,000 / 0 ps

The remaining pins are not timed against a clock.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Pins
     - Constraint in every mode
   * - ``rx_p{P}_rst_n``, ``core_rst_n``, ``ring_rst_n``
     - asynchronous, bounded to 625 ps from the pin, no hold check
   * - ``ring_node_id``
     - static strap, bounded to 625 ps, no hold check
   * - ``rx_p{P}_mode_400g``
     - held by case analysis in the functional modes, static and bounded to
       625 ps in ``scan_shift``
   * - ``scan_mode``, ``scan_en``
     - held by case analysis (0 in the functional modes, 1 in ``scan_shift``)

The two functional modes set all four ports alike. Ports in different modes at
once are covered by the testbench (``mode_change``) but are not a timed mode of
their own. The partition's budgets are internal to the block and are set in its
own constraints. The hand-off gives these budgets in stand-alone constraints
for each mode and corner, as described under "Hand-off views".


Scan
====

``scan_mode`` = 1 makes every test clock mux pass ``scan_clk``, so every register
of the block, the partitions included, runs on the shift clock. ``scan_en`` = 1
shifts and ``scan_en`` = 0 captures. Both must be 0 in functional use. Shift runs
at 200 MHz. The block has 36 chains. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the
top's own chains, and bit 4 + 8P + c is chain c of partition P. The ASAP7 scan
flop has only an inverted output, so a chain with an odd number of flops
inverts. Lockup latches join the parts of a chain that lie in different clock
trees.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 12 20 24

   * - Chains (``scan_in`` and ``scan_out`` bits)
     - Flops
     - Lockup latches
     - Out against in
     - Source of the counts
     - Source of the polarity
   * - 0, 2
     - 2,624
     - 0
     - true
     - chain list, runs/009
     - ``make scan-shift``, runs/010
   * - 1
     - 2,625
     - 0
     - inverted
     - chain list, runs/009
     - ``make scan-shift``, runs/010
   * - 3
     - 2,625
     - 17
     - inverted
     - chain list, runs/009
     - ``make scan-shift``, runs/010
   * - 4 + 8P + c, c = 0 or 2
     - 1,111
     - 1
     - inverted
     - chain list, runs/009
     - ``make scan-shift``, runs/010
   * - 4 + 8P + c, c = 1, 3 or 7
     - 1,112
     - 0
     - true
     - chain list, runs/009
     - ``make scan-shift``, runs/010
   * - 4 + 8P + c, c = 4 or 6
     - 1,112
     - 1
     - true
     - chain list, runs/009
     - ``make scan-shift``, runs/010
   * - 4 + 8P + c, c = 5
     - 1,111
     - 0
     - inverted
     - chain list, runs/009
     - ``make scan-shift``, runs/010

The hand-off has one chain list for each level. Each line gives the chain
number, the position counted from ``scan_in``, the instance and the clock net
that feeds it, or ``lockup`` for a latch, which shares the position of the flop
after it. The top's list holds its four chains. The partition's list holds its
eight chains, which the top's chains 4 to 35 pass through unchanged in each
copy. The synchronizer flops, the clock mux flops and the spare flops are not
scanned.


Spare cells
===========

Both levels carry spare cells for metal-only changes. A group holds a NAND2x1,
a NOR2x1, an INVx1, a BUFx2 and a scan flop SDFHx1, all RVT, side by side in
one row, with a TIELOx1 of its own. Every input of the group, the flop's clock
included, is tied low by that cell, and every output is left open. How the
groups are spread over the rows is described under "Spare cells" in
*Tofana-OHP specification*.

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 36 18

   * - Level
     - Groups
     - Cells with ties
     - Instances and tie net of group n
     - Source
   * - ``ohp_port``, in each of the four copies
     - 56
     - 336
     - ``spare_n_nand``, ``spare_n_nor``, ``spare_n_inv``, ``spare_n_buf``,
       ``spare_n_flop``, ``spare_n_tie``, net ``spare_n_low``
     - runs/009
   * - ``ohp_top``
     - 110
     - 660
     - the same names in the top
     - runs/009

The gates, the tie cells and the tie nets are marked dont_touch, and the flops
are not. A metal-only change must clear dont_touch on the spare cell and on its
tie net before it reconnects a pin. Release 1.5 uses no spare cell. Every group is free, and
the spare check of runs/033 counts 17, 16, 11 and 12 groups in the south-west, south-east,
north-west and north-east quarters of each partition and 17, 40, 19 and 34 in those of the top.
The block's equivalence with its RTL is
proved with ``scan_en`` held at 0 and registers matched freely, and the spare
flops are then registers that no output sees.


Hand-off views
==============

``make handoff`` writes the hand-off into one folder (``build/handoff``). It
holds ``MANIFEST.sha256``, with the SHA-256 hash of every view, and a subfolder
for each level with the files below, where ``<level>`` is ``ohp_top`` or
``ohp_port``. The views are copied from the layouts that the sign-off judged,
and ``make handoff`` stops when a layout or a partition view differs from the
file whose hash the sign-off report records.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``<level>.gds``
     - layout, in ``ohp_top`` with the partitions merged and the SRAM cells
       empty
   * - ``<level>.lef``
     - abstract
   * - ``ohp_port_slow.lib``, ``ohp_port_typical.lib``, ``ohp_port_fast.lib``
     - the partition's timing views at SS, TT and FF, each for every mode
   * - ``ohp_top_<mode>_<corner>.lib``
     - the block's timing views, one for each mode at each corner, nine in all
   * - ``<level>.v``
     - final netlist
   * - ``<level>_physical.v``
     - final netlist with the fill, tap and decap cells, written from the
       judged layout
   * - ``<level>_slow.spef``, ``<level>_typical.spef``, ``<level>_fast.spef``
     - the sign-off's parasitics of the judged layout, one file per corner
   * - ``<level>_scan_chains.txt``
     - chain list, see "Scan"
   * - ``<level>_<mode>_<corner>.sdc``
     - stand-alone constraints, one file for each of the three modes
       (``func_400g``, ``func_4x100g``, ``scan_shift``) at each corner, nine per
       level

The sign-off extracts the layout once and times every corner on that
extraction, so the three SPEF files of a level hold the same parasitics.

The mode pins of ``ohp_top`` choose the clocks of its slices (``rx_p{P}_mode_400g``)
and the shift clock (``scan_mode``). A timing view cannot make an arc depend on
a pin, so a single view would carry the arcs of every mode at once, and the
chip could not turn the wrong ones off by case analysis on the block's pins.
The block therefore has a view for each mode, written from the routed layout
with that mode's clocks and case analysis, one corner a session and without a
driving cell on any port. The partition's views serve every mode, because its
mode pin only steers data inside it, and the top disables their 400G-only arcs
in 4x100G mode. Chip-level timing reads the block's view of the mode that it
times, with the chip's own clocks on the pins that the mode uses and the chip's
own drivers on the block's inputs.

Each stand-alone SDC goes with the views of its own mode and corner. The SDC
and the view describe the same timing in two readings of the block.

.. list-table::
   :header-rows: 1
   :widths: 28 24 22 26

   * - Stand-alone constraints of the block
     - Timing view of the block
     - Clocks of the view's checks at the lane inputs
     - Read with the block's netlist and
   * - ``ohp_top_func_400g_<corner>.sdc``
     - ``ohp_top_func_400g_<corner>.lib``
     - ``rx_p{P}_clk``
     - ``ohp_port_<corner>.lib``, ``ohp_top_<corner>.spef``
   * - ``ohp_top_func_4x100g_<corner>.sdc``
     - ``ohp_top_func_4x100g_<corner>.lib``
     - ``rx_p{P}_l{L}_clk``
     - ``ohp_port_<corner>.lib``, ``ohp_top_<corner>.spef``
   * - ``ohp_top_scan_shift_<corner>.sdc``
     - ``ohp_top_scan_shift_<corner>.lib``
     - ``scan_clk``
     - ``ohp_port_<corner>.lib``, ``ohp_top_<corner>.spef``

The SDC times the block's netlist with the partition's views and the block's
parasitics, and counts the port budgets from the block's reference registers.
The view times the block as one cell, and its arcs hold the block's own clock
insertion delay, so the chip's paths are timed through to the block's
registers and the budgets are not needed there.

Against flat timing at the block's ports, the top's views agree within -6.1 ps
(management setup, functional, SS) to +2.4 ps (scan hold, SS) over every mode at SS, TT and FF,
where the chains of the partitions pass through the partition's views
(runs/033, ``doc/timing_views.rst``). A single view with the
mode pins free was up to 54.0 ps pessimistic at the lane inputs and up to
14.0 ps optimistic at the chain outputs in shift (runs/016). Each port's figures
are in *Tofana-OHP timing view accuracy*, section "Views of the top".

The committed constraints count each port budget from the port register
nearest the mean arrival of its clock, which a procedure of the sign-off
(``at_mean_arrival``) picks on the built clock trees. That register can differ
from corner to corner. The hand-off's constraints are the committed ones as the
timer applied them on the judged layout, written out with each budget referred
to the register picked at that corner (``-reference_pin``). They need no such
procedure, but a file is valid only with the Liberty views and parasitics of
its own corner. ``make handoff`` times each file alone on the judged layout and
compares every endpoint with the committed constraints and with the sign-off's
own timing, within 0.1 ps.

The clock gates of the kit's sequential libraries (ICGx1 to ICGx8DC) make the
arc from CLK to GCLK conditional on ``when : "(ENA) + (!ENA * SE)";``. With that
condition OpenSTA passes no rising clock edge through a gate whose ENA or SE is
held at 1, and leaves the registers behind the gate untimed. The sign-off times
with the condition taken out, and chip-level timing must do the same. To do
so, delete that ``when`` line from the timing groups of pin GCLK in each
``asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib`` and read the changed copies in place
of the kit's. ``make handoff`` keeps such copies in ``build/handoff/work/liberty``,
which the manifest does not list.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - ``scan_shift`` of the top, stand-alone constraints against the sign-off
     - Endpoints timed by one only
     - Source
   * - the kit's sequential libraries as they are
     - 6,532 at each of SS, TT and FF
     - ``make handoff``, runs/008
   * - the clock gate condition taken out
     - none
     - ``make handoff``, runs/008

``make check-handoff`` checks the bundle again. It fails unless all of the
following hold:

- The manifest lists every file with its hash, and no file is missing or empty.
- The pins of the LEF, the Liberty views and both netlists agree in name and
  direction.
- Each Liberty view is named as its file, holds the one cell and closes every
  group, and each of the block's views times the lane inputs against the
  clocks of its own mode only.
- Only the physical netlist holds fill, tap and decap cells.
- The chain list matches the netlist.
- Each SPEF names its level, and each SDC stands alone and names only ports of
  the netlist.
- The top's netlist connects the four partitions by the partition's pins.
- The GDS files and the partition's views are those that the sign-off reports
  record.
- The top's abstract has no obstruction on M1 to M4 over the keep-out of the
  routed DEF, obstructs M5 to M7 in it only over the merged GDS's own shapes and
  every one of them, and obstructs the rest of the outline on M1 to M7.


Open items
==========

Release 1.5 is not signed off. ``signoff/pending`` holds one row of the project's own checks,
the partition's utilization, in the table below with the other limits of the hand-off views and
the layout (records 032 and 033).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Effect at the boundary
   * - The kit's SRAM has no layout.
     - The 16 SRAM cells are empty in the block's GDS, and the chip must merge
       an SRAM layout before its own DRC and LVS.
   * - The partitions' views carry no power.
     - A chip-level power or IR run that reads the partition's views gets no
       power for the partitions. The block's own runs take it from the
       partition's sign-off, see "Power".
   * - Global routing of the top hands 54 tracks of overflow to the detailed
       router, on the horizontal layers, 45 of them along the west pin edge of SRAM
       column 1 in the two middle rows (runs/013, runs/019, runs/032, runs/033).
     - None at the boundary. The detailed router finishes with no violation.
       The overflow lies under the fabric buses of P1 and P2 and can lengthen
       wires in a later ECO there.
   * - Port budgets count from the register nearest each clock's mean arrival
       in the top's timing with the partitions' views, as the hand-off
       constraints write them out. Over every register, the partitions'
       included, the mean in shift lies 25.6 ps (FF) to 43.2 ps (SS) earlier.
     - A chip-level check that takes the mean over all of the block's
       registers reads the scan inputs' hold that much tighter (runs/011).
       The register is picked among many within a few picoseconds of the
       mean, and openroad's timer picks one 6.4 ps later at FF in shift. The
       layout's repair holds the chain ports, the lane data and ring inputs
       and ``mgt_tready`` 17 ps beyond its margin in shift; the budgets that
       the hand-off constraints give stay as they are. On the first ECO top
       of release 1.2 the pick for ``scan`` moved to a lane register 44 ps later
       in flat timing than in the top's own reading, and flat hold at nine
       outputs read -13.3 ps in shift at SS (runs/023), on the first layout
       of release 1.3's top -18.2 ps at 294 outputs (runs/030), and on release
       1.4's top -0.06 ps at FF at ``scan_in[0]`` (runs/032). On release 1.5's
       top flat hold in shift reads +10.0 ps at SS and +8.6 ps at FF with the
       router's pick, the chain inputs +10.7 ps and the chain outputs +37.1 ps
       or more at FF (runs/033).
   * - The partition's cells fill 69.1% of its core (5,252 of 7,598 um²), above
       the 67% to 69% that the floorplan check allows, and the row stands in
       ``signoff/pending``. The repairs of release 1.3 added 96 registers, and the
       die area goal of 8,625 um² keeps the outline at 131.22 × 65.61 um (runs/032).
     - None at the boundary. The partition has less room for a later change.
