The metal-only ECO of release 1.2: trial runs
=============================================

Release 1.2 gates ``txs_p{P}_l{L}_request`` and ``txs_p{P}_l{L}_acknowledge`` with the same
lane's ``locked`` in front of their 32 output registers. Synthesis of the patched RTL
(``make eco1-synth``) gives, for each lane, X = AND2(not reset, locked), which also feeds the
locked register, and D = AND2(X, bit) for the request and acknowledge registers, where release
1.1 has D = AND2(not reset, bit). The ECO script ``flow/eco1/eco1.tcl`` works on release 1.1's
routed top (GDS ``6d8b2407…``) and its extracted parasitics, rewires spare cells, reroutes the
touched nets incrementally and writes the database of the flow variant ``eco1``, which the
flow's final report and GDS steps finish. Nine trial runs were made in the working build
(commit e133ee1 plus the uncommitted ECO files). Slack below is the router's timing at SS in
``func_400g`` on each layout's own extracted parasitics, at the D pins of the 32 changed
registers and of the 16 locked registers (``make top-eco1-paths`` prints the same for every
mode and corner).

Geometry
--------

The output registers stand in the channel between the partition column (x = 12 to 143 um) and
the SRAM column (x = 154 um), at y = 206 to 323 um, near the north edge. Each partition's
``txs`` pins leave its east edge side by side, so a lane's bit and ``locked`` leave together, and
the bits reach the output stage through chains of BUFx3 every 34 um (P0's over 220 um, about
355 ps at SS). The gate X of each lane sits on the locked register's input, between 84 and
250 um up the channel, and reads the far end of the reset tree (614 to 674 ps at SS). The
free spare groups near this channel stand in the gaps between the SRAM rows, at x = 157 and
176 um and y = 71, 85, 147 to 159, 176, 234 to 252 and 309 to 323 um, so up to 74 um apart.
Before the ECO, the least setup slack of the 32 registers was +36.7 ps (``p0_l2_acknowledge``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 50 10 10 24

   * - Run
     - Form of the patch
     - Spares
     - Worst setup, ps
     - Registers below 0
   * - 1
     - Every bit cut where it runs beside its lane's locked net, AND2(bit, locked) from a
       spare NAND2 and inverter in the cut, groups taken by least detour
     - 64
     - -192.2
     - 16; slew up to 551 ps against 320 on partition pins, legs of up to 215 um
   * - 2
     - Reset form: each gate's reset input moved onto X, spare buffers where one lay
       within 65 um and nearer the gate
     - 6
     - -69.6
     - 6 (P0 lane 2 and 3, P1 lane 1, two locked registers)
   * - 3
     - Reset form with the quickest buffer chain by a delay estimate
     - 7
     - -71.4
     - 6
   * - 4
     - Local form for every lane: a spare NAND2 and inverter beside the gates make the
       lane's X from their own reset net and the locked net
     - 44
     - -117.5
     - 8; the pairs stood up to 86 um from the gates
   * - 5
     - Reset form, X taking at most 50 um of new wire
     - 7
     - -53.5
     - 6; the locked registers passed again
   * - 6
     - Run 5, with five bits gated in their run (bit form) and ``p0_l2_acknowledge`` in the
       local form
     - 18
     - -9.2
     - 2 (``p1_l3_acknowledge``, ``p0_l3_request``, both in the bit form)
   * - 7
     - Run 6, with those two bits in the local form
     - 18
     - +4.7
     - none
   * - 8
     - Run 7, keeping the wires of the nets that only lose pins
     - 18
     - not timed
     - 925 nets rerouted against 958
   * - 9
     - Run 8, the touched nets routed on M2 to M4 at global routing
     - 18
     - not timed
     - 1,053 nets rerouted

The path that decided the form, ``p1_l1_acknowledge`` in run 3 at SS:

.. code-block:: text

   390.43 ^ u_core_reset_sync.sync_second$_DFF_PN1_/QN
   613.90 ^ load_slew97367/Y (BUFx3)          far end of the reset tree
   718.93 ^ _53570_/Y (AND2x2, X, 21.2 fF)    slew 172 ps with the new wire
   801.20 ^ max_length82145/Y (BUFx2)         the locked register's own chain
   ...
   -71.4 slack at the acknowledge register

In the reset form the reset, not ``locked``, arrives last, because X reads the far end of the
reset tree, and every metre of new wire on X also slows the locked register. Where X stands far
from the gates the local form is quicker: its NAND2 reads the gates' own reset net, which
arrives about 50 ps earlier. The bit form adds a NAND2 and an inverter to the bit's own path
and cost 58 to 78 ps, so it only serves bits with more than 100 ps to spare.

Run 7 is the release's ECO. Its per-bit forms are listed in ``flow/eco1/gating.txt`` and the
script takes the reset form for the other bits. It uses 6 NAND2, 6 inverters and 6 buffers in
8 groups: reset form for 26 bits, local form for 3 (``p0_l2_acknowledge``,
``p0_l3_request``, ``p1_l3_acknowledge``) and bit form for 3 (``p0_l0_request``,
``p0_l2_request``, ``p1_l1_acknowledge``). It touches 60 nets: 18 new, 26 of the released top
that gain a pin and 16 that only lose one. The router's first pass left 679 shorts and spacing
errors, mostly on M5 to M7, and its first repair pass cleared them. The run repeats to the
same GDS (``1a450768…``, twice).

Rerouted nets
-------------

Sign-off's ``frozen`` check on run 7 passed every kept item, with 0 cells added, removed,
resized or moved, and counted 958 nets rerouted: the 60 that the patch touches and 898 more
that the router moved to clear the first pass's errors. 838 of the 940 changed nets of the
released top lie between x = 125 and 175 um and y = 175 and 250 um, the pin field between P2
and the SRAM column, where global routing already ends with 11 tracks of overflow (runs/013,
runs/019). Keeping the wires of the nets that only lose pins (run 8) saved 15 nets; keeping
the touched nets on M2 to M4 (run 9) moved 128 more. Neither was kept. Holding the other nets
as special wires while the changed ones route was not tried. The ECO's bound on rerouted nets
was set from these runs before the release run: 60 touched nets, each moving up to 17 others.

What was not checked here
-------------------------

The trial runs were timed in ``func_400g`` at SS and FF only; the release run times every
mode and corner. Runs 8 and 9 were not timed.
