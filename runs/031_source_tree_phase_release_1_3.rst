Release 1.3: the 400G clock trees turned ahead of the clock muxes
=================================================================

Record 030's top passed sign-off, but the clock mux bench on its layout's delays failed at SS
(late delays): the low phase at the slice clock pin ``u_port3/rx_l2_clk`` read 299.7 ps against
300 ps, with 300.2 ps at the mux output. This record gives the cause, the change to the top's
post-tree step, the new layout of the top and release 1.3's runs on it. The partition's layout is
record 030's (the same GDS file, ``a957a9c1…``).

Cause
-----

The bench's stage list (``build/clock_mux/stages_SS.txt``, record 030's layout) for p3l2 on the
400G source, in ps of high phase added by each stage at SS:

.. code-block:: text

   rx_p3_clk                      port            -0.1
   port_buffer64396               BUFx4f_R        +3.6
   u_rxp3_test_mux.u_cell         AO22x2_SL       +3.6
   clkbuf_0__13275_               BUFx6f_SL       +1.4
   clkbuf_1_0_0__13275_           BUFx2_SL        +1.1
   clkbuf_2_0__f__13275_          BUFx6f_SL       +1.2
   clkbuf_leaf_1__13275_          BUFx8_R         +6.0
   u_port3_clock_mux2.u_gate_a    ICGx1_R         -0.5
   u_port3_clock_mux2.u_or        OR2x6_SL        +3.5
   total at the mux output                        +19.8
   slice_clock_cell_175/174       INVx8_R pair    +0.6
   total at u_port3/rx_l2_clk                     +20.4

The slice clock pairs of the post-tree step (``flow/common/slice_clock_phase.tcl``) start at the
mux outputs. Where the partition pin sits on the OR's own net, as here, there is no buffer of
the top's between to turn, so the whole share ahead of the mux reached the pin. The tree of each
400G clock from its test mux to the four gates and the synchronizers of the muxes (15 buffers,
12 sinks on ``u_rxp3_test_mux``) was left as the tree builder made it. The 4x100G sources drive
their gates with no buffer between (+8.5 ps at the p3l2 mux output).

Change
------

Commit d0d84ba: at the top, the step now takes the trees from the four 400G test muxes as roots
ahead of the mux outputs, with the same one pair on every path, placed so that the buffers
between carry the other polarity. A test mux that drives its sinks with no buffer between is
left. Each root's widening before it is read from timing when its turn comes, so the mux
outputs see the turned trees. The partition has no test mux and its step is unchanged; its
layout came out as the same GDS file.

From the top's tree step log (``4_1_cts.log``): the four 400G trees got 7 to 9 inverters each,
and their sinks' high phase is now 316.0 to 325.3 ps at SS (was 323.4 to 379.4 ps). The widening
at the 16 mux outputs is -1.9 to +6.2 ps (record 030's layout: +5.2 to +18.1 ps). 197 inverters
on 36 trees in all. The rising edge at the slice clock registers moved about 20 ps later.

Runs
----

The top was laid out in the working tree's build (``make synth``, ``make top-final``, 16:00 to
16:31 on 2026-12-23), then ``make -k own-checks`` ran (exit status 0), then
``signoff run signoff/ohp_top.toml --record`` (``SIGNOFF PASS ohp_top: 29 passed``; the record
renewed in ``runs/signoff.csv``, commit ce2a1e8), then the release runs of both levels and
``make ir-sum`` in the same build:

.. code-block:: text

   SIGNOFF PASS ohp_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ohp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make ir-sum`` passed: 0.90% on VDD and 0.89% on VSS at the partition pins (the top's drop there 3.02 and
2.31 mV). The release runs ran 18:05 to 19:03, beside continuous integration.

Top GDS SHA-256 ``dd7cbc6f048a830caa8b1cb79eb9f5939edcdeef5c7ce2ead427f866dd6565bb``; partition ``a957a9c10635ee375f184c7764f05813710cccdeec4d6c7795bff9cf3fc17431``.
Continuous integration (``.ci/run``) ran on a clean clone of ce2a1e8 with an empty home
folder, 18:07 to 19:11, exit status 0; its build laid out both levels again to the same two GDS
files.

Sign-off report excerpts
------------------------

Items of the two release runs' reports (``build/signoff/LEVEL/report.json``), copied as
written:

.. code-block:: text

   ohp_port: PASS
     slack setup/func_400g/SS: 0.006061 ns (at least 0), grp_l2_arm to g_lane[2].g_slice.u_slice.u_arm_sync.sync_first$_DFF_P_/D
     slack hold/scan_shift/FF: 0.003216 ns (at least 0), grp_l3_arm to g_lane[3].g_slice.u_slice.u_arm_sync.sync_first$_DFF_P_/D
     ir drop/VSS: 0.55843 % (at most 1), 3.91 mV at _40757_ (58.779, 8.64)
     routing rules: 0 violations
     power total: 31.31 mW on the run test=workload, mode func_400g, corner TT
   ohp_top: PASS
     slack setup/func_400g/SS: 0.010897 ns (at least 0), mgt_tready to u_mgt.u_readout.mgt_tdata[21]$_DFFE_PP_/D
     slack hold/func_400g/FF: 0.006715 ns (at least 0), rx_p0_l0_data[1] to lane_data_p0_l0[1]$_DFF_P_/D
     slack hold/scan_shift/FF: 0.000688 ns (at least 0), scan_in[4] to u_port0/scan_in[0]
     ir drop/VDD: 0.59571 % (at most 1), 4.17 mV at clkbuf_2_0_0__13224_ (3.186, 284.85)
     routing rules: 0 violations
     power total: 308.6 mW on the run test=workload, mode func_400g, corner TT

Figures, record 030's top against this one
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - record 030
     - record 031
   * - clock mux bench, SS late: mux outputs / partition pins / lane registers
     - 300.2 / 299.7 (fail) / 306.5 ps
     - 308.0 / 308.8 / 306.9 ps
   * - clock mux bench, FF late: the same
     - 314.6 / 314.4 / 314.0 ps
     - 314.5 / 314.1 / 314.2 ps
   * - clock mux switch, worst
     - 6.77 cycles
     - 6.78 cycles
   * - slice clock phase, SS: top / partition registers
     - 302.8 / 301.0 ps
     - 306.8 / 308.6 ps
   * - slice clock phase, FF: top / partition registers
     - 315.9 / 313.2 ps
     - 315.6 / 315.3 ps
   * - sign-off setup SS, functional / shift
     - +8.6 / +118.3 ps
     - +10.9 / +88.2 ps
   * - sign-off hold, functional (FF) / shift (FF)
     - +5.2 / +0.9 ps
     - +6.7 / +0.7 ps (``scan_in[4]`` into P0)
   * - sign-off setup TT / FF, functional
     - +98.6 / +124.1 ps
     - +101.0 / +126.0 ps
   * - sign-off hold SS / TT, functional
     - +15.5 / +8.9 ps
     - +22.1 / +13.2 ps
   * - flat setup SS, functional / shift (router's pick)
     - +5.6 / +17.4 ps
     - +5.0 / +22.2 ps
   * - flat hold SS / FF functional, SS / FF shift (router's pick)
     - +15.5 / +4.8, -18.2 (listed) / +1.5 ps
     - +23.5 / +7.1, +23.5 / +1.3 ps
   * - flat, openroad's pick: setup SS, shift hold SS / FF
     - +4.9, +15.5 / +4.8 ps
     - +5.7, +23.5 / +5.2 ps
   * - receive skew / CORE skew, SS
     - 25.8 / 32.5 ps
     - 29.7 / 32.2 ps
   * - insertion, receive / CORE, SS
     - 434.3 / 343.4 ps
     - 467.0 / 343.1 ps
   * - port registers about their mean, functional / scan, SS
     - 15.6 / 42.6 ps
     - 13.7 / 41.7 ps
   * - top's placed cells (sign-off's count) / cell area
     - 58,407 / 8,350.8 um2
     - 59,053 / 8,370.7 um2
   * - clock slew (top)
     - 23.6 ps
     - 29.7 ps (an SRAM writer's register clock pin, TT)
   * - static IR, top VDD / VSS
     - 0.59% / 0.54%
     - 0.60% / 0.52%
   * - power, whole block, TT
     - 308.7 mW
     - 308.6 mW
   * - global route: first routes / after the rip-up rounds / handed to detailed routing
     - 57,534 / 238 / 268
     - 57,166 / 229 / 233

The receive insertion delay grew by about 30 ps with the pairs ahead of the muxes, and the
receive skew by 4 ps. Flat shift hold at SS, which read -18.2 ps at 294 output ports with the
router's pick on record 030's layout, passes at +23.5 ps; the open item is taken out. Why the
pick's reading changed by 42 ps was not traced.

The own checks all passed (``make -k own-checks``, exit status 0), among them
``make clock-mux-layout`` with its two bad cases, ``make slice-clock-phase`` with its three,
flat timing with both picks, the floorplan, flow, spare and SLVT checks (SLVT 6.3% of the top's
43,907 placed cells), scan shift, four-state and lane latency benches, the view accuracy runs
and the keep-out placement. The view accuracy table (``doc/timing_views.rst``) was written again
from them: the top's nine views agree with flat timing within -6.3 to +5.1 ps (both scan_shift
at SS), and the partition's largest row is +4.9 ps (scan hold, scan_shift at SS).

Global route
------------

The overflow map (``make top-congestion-map``, ``doc/images/ohp_top_congestion.png``) puts what
is left on the horizontal layers along the west pin edges of SRAM columns 0 and 1, in the two
middle rows beside the keep-out, as on record 030's layout. No fix was tried in this run.

Hand-off
--------

``make handoff`` and ``make check-handoff`` in the same build, 19:19 to 19:36:
``check_handoff sources: PASS`` and ``check_handoff: PASS``, 46 files, ``MANIFEST.sha256``
SHA-256 ``dfb6b3ccc6c6083853850ac07c772e031b4587919f66c6b7f5d7cb8d0d71b0f7``. The bad cases of the bundle check
(``check-handoff-bad``) were not run again.

Not run
-------

``make signoff`` did not run end to end on this layout in a clean checkout; its parts ran one by
one in the working tree's build, as above.
