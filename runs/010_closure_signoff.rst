Closure sign-off of both levels
===============================

The commits that this record names (30e2434, ef5ee65, 972973e, 1997ee9, cdee427) were made in a
working copy whose history was not kept; the same files stand in commits 884f779 to 91b4f61, and
record 011 rebuilt both GDS files from them with the hashes given here.

Both levels were built with the flow of record 009 (layout inputs of commit 30e2434, unchanged
up to commit ef5ee65, from which both sign-off runs were made with ``--record``): the partition
first, then the top on the partition's views and GDS. The own checks ran on the same pair.

Partition
---------

``SIGNOFF PASS ohp_port: 27 passed`` (48 minutes with ``-j 4`` beside other runs). An earlier
whole run on the same layout (commit 972973e) failed only because the die-area row was still
in ``signoff/pending`` with nothing failing under it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func_400g``, ``func_4x100g``
     - +7.7 / +109.8 / +156.1
     - +24.4 / +15.9 / +10.7
   * - ``scan_shift``
     - +66.7 / +250.2 / +349.9
     - +24.4 / +9.6 / +4.0

The worst setup path is ``grp_l1_arm`` into its slice's arm synchronizer, which the routed-layout
repair padded for shift hold (+4.0 ps at FF on ``grp_l2_arm``, the thinnest hold figure). Die
131.22 x 65.61 um, 8,609.3 um2 (goal 8,625); 30,082 placed cells in sign-off's count, cell area
5,344.7 um2; router violations 0; DRC deck nothing beyond a stock block's classes; LVS pass.
IR drop 0.45% on VDD and 0.98% on VSS (6.85 mV at a clock buffer at x 116.4, y 53.5 um, beside
the notch, whose lower rail now stops at the notch's sides; runs/008 read 0.57%). Power
29.0 mW on the bench workload at TT. Clocks: skew 17.2 ps, latency 188 ps, port registers within
10.7 ps of their mean, largest clock slew 26.5 ps. Coverage 100% of lines and branches, mutants
93.3% of 30 and 95% of 20 in control logic.

GDS hash ``8367b8d003eb3c2057df204be52d523c6c991651c8de4ef2322c0b4dd80cfa22``, the same in
three builds from one set of inputs: the one that was signed off, a second build in a folder of
its own (``PORT_WORK``), and that folder built once more after an input list changed by a file
that the layout does not read.

Top
---

``SIGNOFF PASS ohp_top: 29 passed`` (95 minutes with ``-j 6``, most of it the timing audits of
each mode at SS and the DRC deck), on the partition's views and on the GDS that the partition's
run judged (``levels``: the partition's report says PASS).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func_400g``
     - +22.4 / +100.2 / +138.4
     - +24.2 / +13.6 / +9.1
   * - ``func_4x100g``
     - +22.4 / +100.2 / +138.4
     - +24.2 / +13.6 / +9.9
   * - ``scan_shift``
     - +137.6 / +303.5 / +374.0
     - +24.2 / +13.6 / +8.6

Worst paths: setup ``mgt_tready`` into the readout's ``mgt_tid`` register, hold at FF from
``rx_p2_l1_data[46]`` into its lane register, shift hold at FF from ``ring_in_node[2]`` into the
ring controller. The runs/008 misses are gone: the register path from P0 (-0.6 ps) with the
register block beside the middle of the column, the shift hold on ``mgt_tready`` (-2.2 ps) with the
repair of every mode, the clock slew at the SRAMs (63.4 ps) with their own buffers (largest clock
slew now 25.9 ps at TT), the chain output drivers' slew and the ``ring_node_id`` port buffers
(electrical passes on every pin and port). Die 264.80 x 331.00 um, 87,646.7 um2 (goal 88,200);
54,173 cells placed in sign-off's count, cell area 7,996.2 um2 without the macros; router
violations 0 (global route overflow 1,445, cleared by detailed routing); DRC deck nothing beyond
a stock block's classes; LVS pass. IR drop 0.99% on VDD (6.9 mV, at P0's supply pins) and 0.73%
on VSS. Power 297.9 mW on the bench workload at TT, 250.9 mW of it in the four partitions and 16
SRAMs. Coverage 100% of lines and branches (one unreachable writer branch excluded), mutants
96.7% of 30 and 80% of 20 in control logic.

Summed IR drop (``make ir-sum``): 1.43% on VDD and 1.70% on VSS at the partitions' supply pins,
the top's drop there added to the partition's worst (limit 2%).

GDS hash ``3c62b14e1d0c2c689bf66610c195ca72a0cbf88e02e29cd72e8afb97b90497c7``; the landing
gate's clean builds of commits 1997ee9 and cdee427 wrote the same file, and the partition's
``8367b8…`` in both.

Own checks on the pair
----------------------

- Floorplan: partition 68.3% and top 62.1% utilization (windows 67 to 69% and 61 to 63%),
  keep-out and notch clear below M5, channels at most 11.99 um, 8 and 4 chains. SLVT 3.0% and
  5.4% of placed cells.
- Spare cells (``make spare-check``): 56 groups in the partition and 110 in the top, every
  check passed and every planted fault caught.
- Flow gate (``make port-flow-check``): every mode passes, the 56 spare flop clocks counted
  apart.
- Scan shift (``make scan-shift``): 8 of 8 partition chains and 36 of 36 top chains; the two
  broken netlists fail.
- Four-state after reset (``make reset-x``): 10 passed, the two mutated copies caught.
- Flat timing (``make flat-timing``): functional hold +24.4 ps at SS and +7.7 ps at FF; setup
  -35.0 ps at SS on one endpoint (``scan_in[34]`` into the first flop of P3's chain 6, listed);
  shift hold -98.6 ps at SS and -76.3 ps at FF over 519 and 2,331 synchronizer inputs (listed).
  Skew at most 23.7 ps per partition domain and 29.2 ps on CORE with the SRAM clock pins;
  insertion at most 356.0 ps receive and 431.4 ps CORE at SS; port registers within 13.8 ps of
  their clock's mean (25), and within 62.2 ps in shift (200).
- Timing views against flat timing (``make view-accuracy-doc``, doc/timing_views.rst): paths
  timed against a clock agree within -4.3 to +2.1 ps apart from the lane inputs in
  ``func_4x100g`` (pessimistic) and the scan ports; bounds into the partition are up to
  132.5 ps optimistic on the views.
- Clock mux on the layout's delays (``make clock-mux-layout``, this top): shortest phase 306.0 ps
  at the mux outputs and 303.8 ps at the partition pins at SS, 280.7 ps at the top's lane
  registers at SS (limit 300, listed), 310.0 ps or more at FF; slowest switch 6.68 cycles.

A third attempt at the flat shift hold (a later shift clock on each lane clock's test mux, its
own clusters in the scan distribution, and a bound at the partition's scan input pins in the
functional modes) was built as a separate top: its routed-layout repair closed setup at
+39.2 ps and the functional chain input bound in flat timing, but the scan distribution's padding
fell short of the new offsets, flat shift hold read -121.1 ps, and flat recovery on two FIFO
flags read -13.8 ps. That top was not signed off, and its changes were taken back.
