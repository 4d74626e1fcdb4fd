Flat reset recovery and the p3l2 lane registers at SS
=====================================================

The release candidate pair, both levels built with the slice clock inverter pairs, the east pin
field blockages and the scan output hold margin, failed two items of flat timing at SS that had
passed on release 1.0 (record 011): recovery from ``core_rst_n`` in every mode, and the port spread
of ``rxl_p3_l2`` in ``func_4x100g``. This record covers the first, fixed in the top's routed-layout
repair, and the cause of the second, which is still open.

Reset recovery into the partitions
----------------------------------

The worst path runs from ``core_rst_n`` through 13 buffers of the top to ``u_port0/core_rst_n``
and on to the asynchronous clears of the write_cleared flags of lanes 0 and 1. From
``build/flat/func_4x100g_slow.txt`` of the release candidate:

.. code-block:: text

   385.67 ^ rebuffer91436/Y (BUFx6f_ASAP7_75t_SL)
   426.32 ^ u_port0/input8910/Y (BUFx2_ASAP7_75t_L)
   ...
   677.10 ^ u_port0/g_lane[0].g_slice.u_slice.u_fifo.u_write_cleared.flag$_DFFE_PN0P_/RESETN
   625.00  625.00   max_delay
    31.47  656.47   library recovery time
           -20.63   slack (VIOLATED)

The top reaches the partition pin at 388.1 ps, so 289.0 ps lie inside the partition. Both levels
meet their own 625 ps bound. The top times the pin against the partition's view, whose check
folds in the partition's internal clock latency (112.0 ps against ``rxl_p0_l0`` at that slew), so
the top saw +124.9 ps at the pin and its repair had nothing to do. The bound is
``-ignore_clock_latency`` at both levels, and the flat path gets no such credit.

Flat timing leaves the top 656.5 - 289.0 = 367.5 ps to the pin. The top's margin file
(``flow/ohp_top/eco_port_margins.tcl``) now asks repair, in every mode, for 357.5 ps at the pin,
10 ps inside that, by bounding ``core_rst_n`` to ``u_port*/core_rst_n`` at 357.5 + 112.0 = 470 ps
against the view's check. The file cites this derivation. Sign-off's constraints are unchanged.
The bound committed for the release (commit 4f9ddc7) is 475 ps, derived the same way from
sign-off's reading of the candidate, +123.0 ps at ``u_port0/core_rst_n`` with a check of about
116 ps there. The figures below come from a trial layout of the top with the 470 ps bound; those
of the release layout are in record 018.
A bound at the driver of the pin net was tried first, in a timing session on the candidate top,
and dropped, because the router cuts every path at a pin named by ``set_max_delay -to``, and the
driver of one partition's pin lies on the path to another's.

The repair stage found this one endpoint short (-30.0 ps) and resized six buffers on the chain
(five up, one down), and its worst setup afterwards was +10.1 ps. The flat path now reaches the driver at 346.9 ps
(was 385.7) and the flag at 637.0 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps), candidate
     - Setup SS (ps), new
     - Setup FF (ps), candidate
     - Setup FF (ps), new
     - Hold SS / FF (ps), new
   * - ``func_400g``
     - -20.6
     - +19.5
     - +143.5
     - +142.9
     - +15.6 / +8.6
   * - ``func_4x100g``
     - -20.6
     - +19.5
     - +143.5
     - +142.9
     - +15.6 / +8.0
   * - ``scan_shift``
     - -20.6
     - +19.5
     - +268.9
     - +281.3
     - +15.6 / +8.6

Hold is unchanged at both corners. The port spreads are those of the candidate within 0.3 ps.
The top's GDS is ``7132ba9b7fcb40188e818806486aac76b1f06afbe4196bdbad991008f75d8ce5``.

The flow check (``make top-flow-check``) passes in every mode on the new top. Slack in each
mode's own constraints:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - ``func_400g``
     - +25.4 / +145.2
     - +15.6 / +8.6
   * - ``func_4x100g``
     - +25.4 / +145.2
     - +15.6 / +8.0
   * - ``scan_shift``
     - +50.1 / +355.4
     - +15.6 / +4.6
   * - flow's own, printed only
     - +26.5 / +142.3
     - +15.6 / +8.6

The release candidate's own flow check figures were not at hand, so this table has no before
column.

The clock trees were not touched. The slice clock phase check (``make slice-clock-phase``) passes
on the new pair, narrowest high phase 308.5 ps at the top's lane registers and 304.4 ps in the
partitions at SS, 314.8 and 314.0 ps at FF.

Port spread of ``rxl_p3_l2``
----------------------------

The 66 lane registers of p3l2 have a mid arrival of 353.2 to 354.1 ps at SS against the domain's
mean of 325.7 ps, 28.4 ps off (limit 25). On release 1.0 they were at 262.2 against 268.1. Eight
other lanes moved the same way, by less: their lane registers' mean now lies 10 to 21 ps after the
domain's mean (largest deviation 22.0 ps, at p3l1), where no lane was more than 13 ps off before.

The pairs put in at the top shift the lane registers further than the partition pin. At the tree
step, the p3l2 root took only four inverters: two at ``u_port3/rx_l2_clk`` and two around a chain
of four fanout-one delay buffers that the tree builder put in ahead of the lane registers to
balance them against the partition's latency. Flat timing at SS (``func_4x100g``, new pair):

.. code-block:: text

   136.87 ^ u_port3_clock_mux2.u_or/Y (OR2x4_ASAP7_75t_SL)
   147.28 v slice_clock_cell_172/Y (INVx2_ASAP7_75t_R)
   176.13 v clkbuf_1_0_0__13226_/Y (BUFx4_ASAP7_75t_L)
   206.53 v clkbuf_2_0_0__13226_/Y (BUFx4_ASAP7_75t_L)
   246.59 v clkbuf_3_0_0__13226_/Y (BUFx4_ASAP7_75t_R)
   280.65 v clkbuf_4_0_0__13226_/Y (BUFx4_ASAP7_75t_L)
   292.10 ^ slice_clock_cell_173/Y (INVx2_ASAP7_75t_R)
   ...
   379.97 ^ lane_data_p3_l2[33]$_DFF_P_/CLK

   136.87 ^ u_port3_clock_mux2.u_or/Y (OR2x4_ASAP7_75t_SL)
   149.10 v slice_clock_cell_174/Y (INVx4_ASAP7_75t_R)
   176.09 ^ slice_clock_cell_175/Y (INVx13_ASAP7_75t_SL)
   223.61 ^ u_port3/clkbuf_0_rx_l2_clk/Y (BUFx24_ASAP7_75t_R)
   ...
   359.42 ^ u_port3/g_lane[2].g_slice.u_slice.u_fifo.write_pointer[0]$_DFFE_PP_/CLK

Between the two inverters the rising clock edge crosses the four delay buffers as a falling edge
(29 to 40 ps each), which is the slower edge at SS. This is how the pair takes the mux's 13.1 ps
of widening off, and it delays the lane registers' rising edge by about that amount on top of the
two inverters. The pair at the partition pin has no buffer between its inverters. The tree step
reported the rising edge at the root's sinks moved from 194.8..380.2 to 216.7..418.8 ps, 22 ps at
the earliest sink (the partition pin) and 39 ps at the latest lane register, against 24 and 28 ps
on p3l3's root. The top's tree was balanced before the pairs went in, so it stays balanced only
where the pairs cost the lane registers and the partition pin the same.

The fix is not made here. One that fits is a leaf-level step in the top's post-tree script, after
the pairs: per slice root, compare the lane registers' rising arrival with the partition pin's
arrival plus the view's latency, as the tree builder balanced them, and take out fanout-one delay
buffers of the lane branch until the difference is below one buffer. On p3l2 that is one BUFx4 of
the chain, about 30 ps as a falling edge at SS. A flat timing session on the new pair at SS, with
``clkbuf_2_0_0__13226_`` taken out of the netlist and the parasitics left as they were, read the
lane registers' rising edge at 350.3 ps (was 380.9) and their high phase at 321.2 ps (was 316.5),
with the partition pin unchanged. With the domain's mean moving by 66/2104 of the shift, that puts
them about 2 ps off it. The layout was not changed and the port spread item was not run on it. The
lane registers' input hold and the paths from them into the partition gain or lose the same 30 ps
and would need the flat check again.

Not run, and open
-----------------

- ``port_spread rxl_p3_l2`` in ``func_4x100g`` at SS still fails (28.4 ps against 25), so
  ``make flat-timing`` fails on the new pair.
- Sign-off, the own simulations, the equivalence run of the routed netlists, the hand-off, the view
  accuracy table, ``make flat-timing-openroad`` and the typical corner were not run.
- The partition was not rebuilt. Its routed database, final database and GDS are those of the
  release candidate, which its finished stamp confirms.
- Only ``core_rst_n`` is bounded at the partition pins. ``rx_p*_rst_n`` reaches the partitions'
  ``rx_rst_n`` the same way and passes flat timing, but its flat margin was not read.
