First top sign-off and the balanced scan clock
==============================================

The top was rebuilt at commit 882491c on the partition of record 006: M1 and M2
rails, the balanced scan clock of commit b0441f7, the flow's 500 ps share on
the partition-bound static and chain inputs, and the partition's new views.
Its first whole sign-off (``signoff run signoff/ohp_top.toml -j 8 --record``)
passed lock, placement, size, structure, design, grid, equivalence, crossings
(13 of 13), macros, parasitics, corners, RTL, bench (37 of 37), power,
coverage, LVS, routing and gate-level simulation (24 of 24), and failed these:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 33 ports meet logic with no buffer or pad between: ring_in_node[0],
              ring_in_node[1], ring_in_node[2], ring_in_node[3], ring_in_response and 28 more
   FAIL  slack        58 of 63 items passed
         fail output_setup/func_400g/SS: -0.051168 ns (at least 0), u_port3/scan_out[2] to
              scan_out[30]; 13 of 1576 endpoints miss, by 0.2223 ns in all
         fail hold/scan_shift/SS: -0.051784 ns (at least 0), ring_in_address[4] to
              u_ring_ctrl.hold_address[4]$_DFFE_PP_/D; 98 of 23473 endpoints miss
         fail hold/scan_shift/FF: -0.034986 ns (at least 0), ring_in_address[4] to
              u_ring_ctrl.hold_address[4]$_DFFE_PP_/D; 98 of 23473 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.0797 % (at most 1), 7.56 mV at max_length61712 (211.248, 290.25)
         fail drop/VSS: 1.1294 % (at most 1), 7.91 mV at max_length61714 (211.248, 290.52)

Scan clock
----------

Before the rebuild the flow buffered ``scan_clk`` as data. Its arrival at the
51 test mux inputs (the tree builder copies the muxes) spread from 114 to
709 ps at SS, and the top's shift hold missed by 290 ps at SS and 152 ps at FF
on 1,625 endpoints. The new tree, measured after the tree step on placement
parasitics, brought the mux inputs within 5 ps of their targets, each target
offset by the measured delay from the muxes to the mean of their registers
(194 ps core, 33 ps ring, 289 ps receive at SS). With equal mux arrivals
instead, 1,184 lane, ring and core endpoints missed shift hold, because the
trees behind the muxes differ by up to 256 ps. The handshake between the slice
clock mux enable synchronizers, timed with one scan clock at both ends, missed
by 220 ps whatever the mux arrivals; it is left untimed in shift (commit
ca29241). The sign-off now finds 98 shift hold misses, all on the ring inputs,
whose registers take the scan clock about 50 ps before the mean of the top's
registers.

Flat timing of this pair (``make flat-timing``) gave -1.1 ps of setup at SS
(one core path in the management writer) against -44.3 ps on the layout of
record 004, where FRAME_ROUNDS into P0 missed its 625 ps bound. Shift hold flat
fell from -600.8 ps (4,163 endpoints) to -93.7 ps (614 endpoints) at SS, and to
-72.1 ps (2,112 endpoints) at FF: the partitions' crossing paths into their
synchronizers, whose two clock pins now take the shift clock from different
top trees, and the ring inputs.

Fixes for the next run
----------------------

- Port buffers: the flow's port buffering is off, because the output registers
  drive their pins through inverters. The placement hook now puts one buffer
  beside every input that meets anything but a buffer or an inverter (the
  receive clock pins' test muxes, the ring's node compare, lane registers and
  partition pins) and every output driven by anything else.
- P3's chain outputs: the partition's BUFx6f chain output drivers had been
  sized back to BUFx2 by repair against the partition's own loose bound; the
  drivers now keep their size. The partition's arc to ``scan_out[2]`` was
  370.8 ps with a 93.6 ps slew.
- Ring inputs in shift: the flow's constraints ask for 100 ps of minimum input
  delay below the ring's own, so that hold repair delays them.
- IR drop: the worst points lay at the ends of rails beside the SRAMs (x 209 to
  211 um) and beside P1 in the west strip (x 10 to 11 um). The top's M5 straps
  now stand at 2.7 um.
