Both levels rebuilt and signed off
==================================

Both levels were rebuilt from commit a805115 (layout inputs unchanged since
commit 5deff9c) with the fixes of records 006 and 007, and each ran one whole
sign-off with ``--record``: ``ohp_port`` first, then ``ohp_top`` on the
partition's new views and GDS. The project's own checks ran on the same pair.

Partition
---------

``SIGNOFF PASS ohp_port: 26 passed`` (29 minutes on 8 cores beside the top's
layout run).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func_400g``, ``func_4x100g``
     - +30.6 / +115.7 / +155.2
     - +25.0 / +16.9 / +10.2
   * - ``scan_shift``
     - +118.3 / +277.5 / +356.9
     - +8.6 / +4.4 / +1.9

Placed cells 29,479 (28,805 before the tree and repair), cell area
5,285.1 um2, utilization 67.5% as the plan measures it, SLVT 3.8% of cells,
global route overflow 8, router violations 0, DRC deck 0 markers beyond a stock
block's classes, LVS pass. IR drop 0.58% on VDD and 0.57% on VSS (4.07 mV and
3.97 mV). Power 28.9 mW on the bench workload at TT. Coverage 100% of lines and
branches, mutants 93.3% of 30 and 95% of 20 in control logic. Clocks: skew
11.1 ps, latency 177 ps, port registers within 5.6 ps of their mean, largest
clock slew 27.1 ps.

Top
---

``SIGNOFF FAIL ohp_top (not signed off): 25 passed; failed: slack, clocks,
electrical, levels`` (83 minutes on 8 cores, beside the landing gate's run for
half of it). Lock, design, bench (37 of 37), coverage, mutants, gate-level
simulation, size, equivalence, RTL, structure, crossings, placement, macros,
grid, routing, power, IR drop, DRC, LVS, corners, parasitics, SDC, constrained,
exceptions and the throughput goal passed.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func_400g/SS: 2 pins over; worst scan_out_driver_3/Y 0.3869 ns (at most 0.32),
              scan_out_driver_1/Y 0.3441 ns (at most 0.32)   (and the same in the other two modes)
         fail port_buffers: 4 ports meet logic with no buffer or pad between: ring_node_id[0],
              ring_node_id[1], ring_node_id[2], ring_node_id[3]
   FAIL  slack        60 of 63 items passed
         fail setup/func_400g/SS: -0.000551 ns (at least 0), u_port0/reg_rdata[21] to
              u_regs.part_response[21]$_DFF_P_/D; 1 of 23605 endpoints miss
         fail hold/scan_shift/FF: -0.002212 ns (at least 0), mgt_tready to
              u_mgt.u_readout.mgt_tvalid$_SDFFE_PP0P_/D; 1 of 23473 endpoints miss
   FAIL  clocks       78 of 81 items passed
         fail slew/func_400g/TT: 63.443 ps (at most 60), u_mgt.g_buffer[8].u_sram.read_data[56]
              $_DFF_P_/CLK; 8 of 10597 pins over   (and the same in the other two modes)
   FAIL  levels       0 of 1 items passed
         fail ohp_port: no run of its own has judged this GDS

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func_400g``
     - -0.6 / +106.9 / +141.8
     - +21.7 / +14.2 / +9.1
   * - ``func_4x100g``
     - -0.6 / +106.9 / +141.8
     - +21.7 / +14.2 / +9.3
   * - ``scan_shift``
     - +37.3 / +236.6 / +346.6
     - +7.4 / +1.2 / -2.2

Against record 007, the shift hold misses fell from 98 endpoints (-51.8 ps) to
one (-2.2 ps), P3's chain outputs went from -51.2 ps to a pass, the IR drop from
1.08% and 1.13% to 0.56% on VDD and 0.61% on VSS (3.90 and 4.25 mV), the clock
slew from 108.5 ps to 63.4 ps, and the ports without a buffer from 33 to 4.
Cells: 42,624 placed and 55,515 routed, cell area 8,053 um2 besides the SRAMs
and partitions, utilization 60.5% as the plan measures it (61.1% by the
sign-off's count), SLVT 7.4%, global route overflow 8, router violations 0.
Power 182.2 mW on the bench workload at TT, 135.0 mW of it in the SRAMs and
partitions. Coverage 100% of lines and branches with the writer's unreachable
restart branch excluded, mutants 96.7% of 30 and 80% of 20 in control logic.

The levels check failed because ``make handoff``, run while the top was being
signed off, merged the partition's GDS again after the partition's own
sign-off: the layout is the same, but the new file's hash was judged by no run.
The partition's whole sign-off was then repeated on that file and passed
again (``SIGNOFF PASS ohp_port: 26 passed``, same figures, 20 minutes), and a
run of the top's levels check alone (``--only levels``) then found it; the top's
whole run has not been repeated.

``make ir-sum`` on the two runs: the partitions' own drop (4.07 mV on VDD,
3.97 mV on VSS) plus the top's drop at their pins gives 0.58% and 0.57%
against 2%. The top's drop at the partition pins reads 0.00 mV, because the
sign-off feeds the top at its own M7 straps, which lie on the partitions' M6
pins; with bumps modelled as the feed this share would grow.

The remaining misses and their fixes:

- the top's own chain output drivers (BUFx2) now keep their size and need the
  partition's BUFx6f;
- the port buffers on ``ring_node_id`` need dont_touch, since repair took them
  out as redundant;
- the SRAM clock pins need a buffer of their own after the tree is built;
- ``u_port0/reg_rdata[21]`` misses by 0.6 ps and ``mgt_tready`` by 2.2 ps of
  hold in shift: an ECO on the routed top, or a hold repair in the shift
  constraints in the flow.

Own checks on this pair
-----------------------

``make checks``: both floorplans within their targets (top 60.5% with 42,624
cells placed, partition 67.5%); the partition's two notch items are listed (see
``signoff/pending``). ``make scan-shift``: 8 of 8 partition chains (1,111 and
1,112 flops) and 36 of 36 top chains (2,624 and 2,625 flops, and the partition
chains through the top) shift with the right length and polarity;
``make scan-shift-bad`` fails both broken netlists. ``make reset-x``: no
control output unknown after reset on the RTL and the routed netlists of both
levels in both functional modes, and both mutated copies are caught.

``make flat-timing`` (both final netlists linked flat, each level's parasitics,
one mode and corner a session):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - ``func_400g``
     - +9.1 / +129.4
     - +21.6 / +6.0
   * - ``func_4x100g``
     - +9.1 / +129.4
     - +21.6 / +7.0
   * - ``scan_shift``
     - +19.0 / +311.0
     - -132.5 / -92.1 (736 and 2,224 endpoints)

The shift hold misses flat are crossing paths inside the partitions from the
slice clocks into CORE synchronizers and back, whose two clock pins take the
shift clock from different top trees, and P0's chain outputs. Each level's own
shift timing meets hold on the crossing paths, and no chain runs through the
synchronizers.

Clock figures, flat, worst over modes: skew in a partition domain 14.6 ps at SS
and 11.6 ps at FF (limit 60), CORE skew 27.9 ps and 27.1 ps (limit 120),
insertion delay from the top pin 363.3 ps receive and 391.6 ps CORE at SS,
202.2 ps and 234.9 ps at FF (limits 765 and 650), port registers of the
functional clocks within 9.9 ps of their mean at SS and 8.7 ps at FF (limit 25).
In shift the ring's port registers stand 76.1 ps (SS) and 53.4 ps (FF) from
the scan clock's mean, over the 25 ps target (listed).

The landing gate (``make ci``) ran on commit a805115 from a clean clone with an
empty build folder and an empty home in 31.5 minutes and passed: synthesis, both
layouts, the views, the own simulations and flat timing with their bad inputs,
the floorplan and flow checks, equivalence of the synthesized and final
netlists of both levels (EQUIVALENT), the early sign-off runs, and the lock,
design, bench, coverage and mutant checks of both levels. ``make handoff`` ran
once; nothing checks the views that it copies.
