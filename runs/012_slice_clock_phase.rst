Slice clock phase at the registers
==================================

The specification, section Slice clock mux, asks that no slice clock phase be shorter than
300 ps, and that the clock trees after the mux keep it. Up to release 1.0 the layout bench
(``make clock-mux-layout``) judged the phase at the mux output and at the partitions' slice
clock pins only. The top's lane registers were given as a figure (280.7 ps at SS, record 011),
and the registers inside the partitions, behind their own slice trees, were not measured.

The check
---------

``make slice-clock-phase`` reads the routed top and the partition, each netlist with its own
parasitics (the partition's file once for each of the four instances), as one flat session at
SS and at FF. Every receive input gets a clock of 639.93 ps, driven as the constraints drive the
ports, with no derate. For each side of every slice mux, the other gate's output is held low, and
the walk from the gate goes through the OR, the buffers and inverters and the partition pins to
every register clock pin behind it. At each pin the high phase is the late fall less the late
rise, and the low phase the rest of the period; the same is taken from the early edges. The
check fails on any pin whose shortest phase lies below 300 ps, on a pin that sees the clock
inverted, on a load in the slice clock that is neither a buffer, an inverter nor a register, on
a mux side that reaches no register at one of the two levels or misses its partition pin, and on
a missing input or a loaded net without parasitics. It prints the narrowest pin of each level
(``build/slice_clock_phase/summary.txt``) and, for each mux side, the narrowest pin of each
level with the stage table from the source port to it (``phase_SS.txt``, ``phase_FF.txt``).

``make slice-clock-phase-bad`` runs the SS session on three bad inputs, each of which must fail
on its own fault: the partition's parasitics missing, the partition's parasitics cut after the
first net, and the first cell of P1's slice tree behind ``rx_l1_clk`` with its falling output
40 ps slower than its rising one (``tests/cases/slice_clock_phase_slow_fall.tcl``), which must
fail on the registers of p1l1 inside the partition alone.

Release 1.0
-----------

On the release 1.0 pair (the build of record 011, copied before any rebuild) the check fails at
SS and passes at FF:

.. code-block:: text

   slice_clock_phase: FAIL SS, 24256 register clock pins below 300.0 ps, narrowest top 281.1 ps, partition 291.9 ps
   slice_clock_phase: PASS FF, 1071 top and 32772 partition register clock pins, narrowest top 312.2 ps, partition 311.4 ps

At SS all 1,071 lane registers and 23,185 of the 32,772 slice registers inside the partitions
lie below 300 ps. The narrowest pins are ``lane_data_p3_l0[53]`` behind p3l0 (281.1 ps,
gate a) and ``u_port2/...u_fifo.memory[6][55]`` behind p2l2 (291.9 ps, gate a). The stage tables
show the cause: each buffer below the OR widens the high phase by 2 to 5 ps, the OR and the test
mux by 4 to 5 ps each.

.. code-block:: text

   p3l0 a top lane_data_p3_l0[53]$_DFF_P_/CLK, high 358.8 ps, low 281.1 ps
     stage                          cell                 inversions   rise   fall   high
     port_buffer62385               BUFx4f_ASAP7_75t_R            2   22.8   26.5   +3.8
     u_rxp3_test_mux.u_cell         AO22x2_ASAP7_75t_SL           2   21.4   25.4   +3.9
     u_port3_clock_mux0.u_or        OR2x4_ASAP7_75t_SL            0   29.8   34.8   +5.0
     clkbuf_2_2_0__13225_           BUFx8_ASAP7_75t_L             0   27.9   32.0   +4.1
     clkbuf_3_3_0__13225_           BUFx24_ASAP7_75t_L            0   24.0   28.4   +4.3
     clkbuf_4_3_0__13225_           BUFx8_ASAP7_75t_L             0   22.7   27.1   +4.3
     clkbuf_5_4_0__13225_           BUFx4_ASAP7_75t_L             0   24.8   29.3   +4.5
     clkbuf_6_4_0__13225_           BUFx8_ASAP7_75t_L             0   23.8   28.0   +4.2
     clkbuf_7_7__f__13225_          BUFx8_ASAP7_75t_L             0   23.2   27.4   +4.2
     clkbuf_leaf_9__13225_          BUFx6f_ASAP7_75t_L            0   17.3   19.6   +2.2
     total                                                                            +38.8

   p2l2 a partition u_port2/g_lane[2].g_slice.u_slice.u_fifo.memory[6][55]$_DFFE_PP_/CLK, high 348.0 ps, low 291.9 ps
     u_port2_clock_mux2.u_or        OR2x4_ASAP7_75t_SL            0   28.5   33.1   +4.6
     clkbuf_leaf_0__13222_          BUFx12f_ASAP7_75t_L           0   27.0   29.1   +2.1
     u_port2/clkbuf_0_rx_l2_clk     BUFx24_ASAP7_75t_R            0   47.8   52.6   +4.8
     u_port2/clkbuf_3_2__f_rx_l2_clk
                                    BUFx24_ASAP7_75t_R            0   47.3   52.1   +4.8
     u_port2/clkbuf_leaf_23_rx_l2_clk
                                    BUFx12_ASAP7_75t_R            0   46.8   51.3   +4.5
     total                                                                            +28.0

(Lines of the stage tables left out; the rows above the OR in the second table are those of the
first.)

The fix
-------

A buffer's own widening cannot be sized away, but it lands on the other phase wherever the
buffer sees the clock inverted. ``flow/common/slice_clock_phase.tcl``, sourced by the post-tree
script of both levels ahead of the timing repair, gives every path of each slice tree exactly
one pair of inverters: the first at the input of a buffer, the second at the input of a later
buffer or between a leaf driver and its registers. The buffers between the two carry the other
polarity and narrow the high phase by as much as they would have widened it. Each path keeps an
even number of inversions, which the script counts again for every sink, and each path's
insertion delay grows by the same two inverters, so the tree's skew stays near what the tree
builder made.

The roots are the partition's four ``rx_l{L}_clk`` pins and the top's sixteen mux outputs. The
top reads the mux's own widening at each OR from its timing (6 to 12 ps at SS in this build). The partition
cannot see the top, and its trees aim to take off 11 ps, about the middle of the 1 to 16 ps
with which the slice clock reaches its pins. For each tree the script measures every buffer's
own widening in the slow corner, and a search over the tree chooses, for each cell, how many of
the pair's inverters lie before it, so that the widening left at the worst sink is smallest.
The first inverter of a pair takes the input load of the buffer that it drives; an inverter
before a leaf cluster takes the leaf driver's drive. Because those cluster inverters narrow the
phase by more than the plan counts, the plans for seven offsets of the widening before the tree
are each put in and timed, and the best one is kept.

Two earlier forms were built to the routed pair and checked. With the pair only at buffer
inputs, so that the leaf drivers stayed in the clock's own polarity, the check passed with
300.0 ps in the partitions at SS. With the cluster inverters and one plan per tree the
partitions over-narrowed and read 300.6 ps (from the early edges). Swapping buffers for
inverters of like drive, as first tried, put four to five times the input load on the level
above and was given up on the tree step's estimates.

Results
-------

Both levels were built from commit 67a8206 to the routed layout (``make port-final``,
``make port-views``, ``make top-final``) in the engineer's build folder, and
``make slice-clock-phase`` passes on the pair:

.. code-block:: text

   slice_clock_phase: PASS SS, 1071 top and 32772 partition register clock pins, narrowest top 309.8 ps, partition 305.7 ps
   slice_clock_phase: PASS FF, 1071 top and 32772 partition register clock pins, narrowest top 316.4 ps, partition 314.2 ps

``make slice-clock-phase-bad`` on the same pair fails each of its three cases on its own fault;
the slow fall leaves 275.0 ps at p1l1's partition registers and nothing below 300 ps elsewhere.

Shortest phase at any register clock pin behind the slice muxes, from either gate:

.. list-table::
   :header-rows: 1

   * - Pair
     - Top's lane registers SS / FF (ps)
     - Partitions' slice registers SS / FF (ps)
   * - Release 1.0
     - 281.1 / 312.2
     - 291.9 / 311.4
   * - Pair before the leaf drivers (commit cfd3363)
     - 306.9 / 315.7
     - 300.0 / 313.3
   * - Cluster inverters, one plan (commit 1f6965b)
     - 309.3 / 316.2
     - 300.6 / 315.3
   * - Plans timed (commit 67a8206)
     - 309.8 / 316.4
     - 305.7 / 314.2

The narrowest pin is now a calendar register of P1's lane 3 behind p1l3, gate a. The slice
clock reaches its partition pin 13.6 ps wide, from the port buffer, the test mux and the OR,
with only one buffer between the OR and the pin to turn, and the partition's tree adds 0.9 ps
instead of taking 11 ps off:

.. code-block:: text

   p1l3 a partition u_port1/g_lane[3].g_slice.u_slice.u_calendar.frame_ring[7]$_DFFE_PP_/CLK, high 334.3 ps, low 305.7 ps
     stage                             cell                 inversions   rise   fall   high
     u_port1_clock_mux3.u_or           OR2x4_ASAP7_75t_SL            4   30.0   34.9   +4.9
     slice_clock_cell_104              INVx4_ASAP7_75t_R             4   12.7   14.6   +1.8
     clkbuf_leaf_0__13215_             BUFx12f_ASAP7_75t_L           3   21.6   20.9   -0.7
     slice_clock_cell_105              INVx13_ASAP7_75t_L            3   13.8   12.6   -1.2
     u_port1/clkbuf_0_rx_l3_clk        BUFx16f_ASAP7_75t_R           2   38.7   40.7   +2.0
     u_port1/clkbuf_2_3__f_rx_l3_clk   BUFx24_ASAP7_75t_R            2   48.2   51.9   +3.8
     u_port1/slice_clock_cell_346      INVx2_ASAP7_75t_R             2   14.2   15.6   +1.4
     u_port1/clkbuf_leaf_40_rx_l3_clk  BUFx10_ASAP7_75t_R            1   36.1   32.7   -3.3
     u_port1/slice_clock_cell_347      INVx11_ASAP7_75t_R            1   21.1   18.1   -3.0
     total                                                                               +14.3

(The rows above the OR, +8.8 ps in all, are left out.)

The partition's trees are planned on the flow's own timing at the pin, with the driving cell
of the constraints, where the root buffers narrow the phase slightly; driven from the top, the
same buffers widen it by 2 to 4 ps, and the partition takes off less than it planned. This is
the margin that is left to gain.

The pairs add 210 inverters to the top and 393 to the partition (four trees). On the tree
step's estimates at SS the partition's slice registers take the rising edge 219 to 240 ps
after the pin (196 to 209 ps before); the spread of its trees grows by 1 to 9 ps (rx_l0's from
8 to 17 ps). At the top the lane registers take it 381 to 409 ps after the source (349 to 370 ps
before) and the partition pins 22 ps later than before, so with the partition's own 25 ps the
lane registers stand about 10 ps earlier against the slice registers than the tree builder left
them.

Other runs on the pair
----------------------

- ``make clock-mux-layout`` passes at SS and FF, early and late, with seeds 1 to 3. The mux
  output keeps 306.4 ps and the slice clock pins 306.5 ps at SS (release 1.0: 306.0 and
  303.8 ps). The lane registers read 309.8 ps at the least over the four runs (SS, early
  delays) and 312.5 ps in steady running on the late edges (280.7 and 281.2 ps). The slowest
  switch takes 6.74 cycles of the slower source.
- ``make port-flow-check`` and ``make top-flow-check`` pass in every mode. Slack in each mode's
  own constraints:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - ``ohp_port`` ``func_400g``, ``func_4x100g``
     - +8.0 / +149.4
     - +22.9 / +11.0
   * - ``ohp_port`` ``scan_shift``
     - +108.0 / +361.0
     - +22.9 / +6.4
   * - ``ohp_top`` ``func_400g``
     - +10.7 / +119.8
     - +21.5 / +5.8
   * - ``ohp_top`` ``func_4x100g``
     - +10.7 / +119.8
     - +21.5 / +9.3
   * - ``ohp_top`` ``scan_shift``
     - +42.2 / +333.2
     - +21.5 / +8.2

- In the top's own flow constraints, which are printed and not judged, setup reads -53.0 ps at
  SS (record 010: -30.3 ps). The path runs from ``scan_in[31]`` to ``u_port3/scan_in[3]``
  against the flow's own bound of 500 ps, through the hold buffers that the repair put on the
  scan input, and the mode's bound of 625 ps is met. The partition's slice registers now take
  their clock about 25 ps later after the pins, which asks more hold of the scan inputs.

- ``make equivalence-final`` proves both routed netlists equal to the RTL, with ``scan_en``
  held at 0; the equivalence check does not look for glitches on clocks, so the inverter pairs'
  polarity rests on the phase check's count of inversions to every sink.

Not run
-------

- Sign-off was not run on either level. Its timing, pulse width, skew, port register spread and
  insertion delay checks, which the added inverters move, are judged by the release rebuild (record 017).
- ``make flat-timing`` was not run on the new pair.
- The views' accuracy, the hand-off, the own simulations and the top's views were not run
  again.
- The partitions' margin at SS rests on the top's widening at the pins, which the partition's
  trees cannot see; the partition plans against an assumed 11 ps.
