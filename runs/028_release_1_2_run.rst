Release 1.2's release run
=========================

``make signoff SIGNOFF_ARGS=--release`` ran twice from start to end on 2026-12-22, each time in a
clean clone with an empty build folder: from commit 6e042fe (21:50 to 23:08) and from the
release commit 1fb9a1b (23:23 to 00:41). At both commits ``make signoff`` builds release
1.2: both levels from synthesis to GDS, the ECO stage on release 1.1's routed top
(``flow/eco1/eco1.tcl``, the script of record 026's trial 5), the views of both levels, ``make
-k own-checks`` on the partition and the ECO top, ``signoff run signoff/ohp_port.toml -j 8
--release``, ``signoff run signoff/ohp_top_eco1.toml -j 8 --release`` and ``make ir-sum``. Both
runs passed every step.

After the first run, ``make handoff`` stopped in its source check: the ECO top's sign-off also
reads release 1.1's routed DEF, the ``[frozen]`` start, and the check compared the ECO's DEF with
that record as well (``FAIL ohp_top/6_final.def c95ecb58be51b35c is not the ohp_top sign-off's
1c6aa9adced67279``). Commit 1fb9a1b leaves the start out of that comparison and adds a damaged
case in which the start DEF is handed in as the top's, which must fail. No file that the layouts,
the own checks or sign-off read changed, and the second run rebuilt the same GDS files and gave
the same figures in every sign-off report and in flat timing.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - partition GDS
     - ``f5e78790728256b6dfcda0291656ce0b08c7ed2255d2f866b55ed7e85eaece40`` (release 1.1)
   * - release 1.1's top GDS
     - ``6d8b2407aafbdf362317199fffe56fb45333d099de8ec4cbaf6b036d1af6bff1`` (release 1.1)
   * - ECO top GDS
     - ``16e6f3722c289b2b65c3a89bf6e95140f100569b64c15b6079c1c928635758cc``

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ohp_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ohp_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Slack in ps, TNS 0 in every mode and corner at both levels:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``ohp_port``, func_400g and func_4x100g
     - +4.4 / +105.7 / +157.1
     - +21.1 / +14.0 / +9.8
   * - ``ohp_port``, scan_shift
     - +114.2 / +277.1 / +364.0
     - +21.1 / +12.3 / +6.9
   * - ECO top, func_400g
     - +11.9 / +98.5 / +140.2
     - +17.5 / +12.5 / +7.8
   * - ECO top, func_4x100g
     - +11.9 / +98.5 / +140.2
     - +17.5 / +9.6 / +7.6
   * - ECO top, scan_shift
     - +48.4 / +239.6 / +344.5
     - +17.5 / +12.5 / +7.2

The ECO top's worst setup at SS is ``u_output_p2_l1.txs_request_q`` (branch form), +11.9 ps in
sign-off's reading and +1.0 ps in the router's and in flat timing. ``frozen`` passed 7 of 7
items against release 1.1's routed top, with no ``except``; ``goals`` 7 of 7: 0 cells added,
removed, resized and moved, and 1,211 nets rerouted against the bound of 2,754. ``equiv`` and
``rtl`` prove all 10,580 registers, the group alignment's ``request_q`` included, against
release 1.2's RTL; ``bench`` passed 37 of 37 and ``gatesim`` 24 of 24 on the ECO netlist.
Power 308.1 mW at TT, IR drop 0.68% at the top and 0.98% in the partition; ``make ir-sum``
0.89% on VDD and 1.31% on VSS.

The ECO
-------

It uses 66 spare cells, 22 NAND2, 22 INVx1 and 22 BUFx2, in 24 groups, and touches 153 nets.
Of the 32 output registers, 18 take the reset form, 3 the local form, 3 the bit form and 8 the
branch form; 8 group alignment registers get their own gate (keep). ``make top-eco1-reach``
gives each used spare's distance to the farthest register its output reaches: at most 222.3 um
for a NAND2 and 222.7 um for an inverter (``spare_29``, the bit form of ``p0_l0_request``, cut
near P0's pins) and 235.8 um for a buffer (``spare_30_buf``, the locked chain of
``p0_l2_acknowledge``'s local form).

``make top-eco1-paths`` (the router's timer, each layout's own parasitics), worst slack in ps
of the 32 changed registers:

.. list-table::
   :header-rows: 1

   * - Mode
     - setup SS / TT / FF, before
     - setup SS / TT / FF, after
     - hold SS / TT / FF, before
     - hold SS / TT / FF, after
   * - func_400g and func_4x100g
     - +36.7 / +215.7 / +316.5
     - +1.0 / +185.8 / +281.5
     - +109.1 / +69.8 / +44.8
     - +109.9 / +70.6 / +44.8
   * - scan_shift
     - +4280.4 / +4459.5 / +4560.3
     - +4244.7 / +4429.5 / +4525.3
     - +109.1 / +69.8 / +44.8
     - +109.9 / +70.6 / +44.8

The 16 group alignment request registers went from +123.0 to +32.6 ps of setup at SS and kept
at least +121.0 ps of hold.

Own checks
----------

``make -k own-checks`` passed every target on the pair, among them: floorplan and keep-out (0
wires below M5 in the keep-out), SLVT (8.7% of the ECO top's 56,569 cells), spare cells (66
used, the 86 untouched groups spread), the flow check, scan shift (8 of 8 and 36 of 36 chains,
36 of 36 with captures at X), the four-state run after reset, lane latency (6 receive cycles, 7
with the added stage caught), slice clock phase (SS 307.4 ps at the top's lane registers and
302.7 ps in the partitions, FF 315.0 and 313.6 ps), the clock mux on layout delays, the keep-out
placement, the view accuracy table, the ECO top's own equivalence (proved in 5 s; release 1.1's
top refuted in 18 s and the wrong lane copy in 15 s), the group run with the gated request (5
reads of arm at 1) and each bad case.

Flat timing on the ECO pair, worst slack in ps, TNS 0:

.. list-table::
   :header-rows: 1

   * - Mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func_400g
     - +1.0 / +99.8 / +135.8
     - +18.3 / +12.9 / +8.2
   * - func_4x100g
     - +1.0 / +99.8 / +135.8
     - +18.3 / +12.9 / +8.1
   * - scan_shift
     - +11.5 / +183.3 / +277.3
     - +18.3 / +12.9 / +7.6

With openroad's reference pick the worst are setup +1.0 ps and hold +8.1 ps (FF, 4x100G); the
chain outputs keep at least +24.1 ps of hold at FF in shift (+18.8 ps with openroad's pick,
``scan_out[23]``). The flat shift hold miss of record 023 (-13.3 ps) does not recur: sign-off's
procedure picks ``u_mgt.u_readout.mgt_tdata[25]`` as the reference register of ``scan`` on this
top, not the lane register ``lane_data_p2_l2[26]`` of record 023. The pick still rests on
registers within a fraction of a picosecond of the mean, so a later layout change can move it
to a register whose flat arrival differs again.

View accuracy (``doc/timing_views.rst``, now with TT rows, finding 18): the ECO top's views
against flat timing at its ports, functional modes -0.7 to +0.1 ps at SS, -0.5 to +0.1 ps at TT
and -0.5 to +0.1 ps at FF; shift -0.3 to +4.4, -0.2 to +3.3 and -0.6 to +2.1 ps. The
partition's views: functional -3.1 to +2.0, -2.4 to +1.9 and -7.4 to +1.4 ps; shift +0.3 to
+4.3, +0.2 to +3.2 and +0.3 to +2.1 ps.

Hand-off
--------

``make handoff`` and ``make check-handoff`` in the clean clone of 1fb9a1b after its run:
``check_handoff: PASS``, 46 files (26 of the ECO top, 20 of the partition), the GDS files the
judged ones, the keep-out items and the nine views of the top. The 18 damaged copies of ``make
check-handoff-bad``, the new one with release 1.1's DEF handed in as the ECO top's included, and
the two of ``make handoff-sdc-bad`` each fail on their own item. ``MANIFEST.sha256``:
``4b9dd7d9af7ae0aa9300f7015ff0d62ba708b5558253d26fd856be1e5391229d``. The bundle holds each
sign-off's report, whose run times differ from run to run, so another run writes another
manifest over the same layout files.

What was not run
----------------

``make flat-timing`` on release 1.1's top in this run, and the group run on the faulty ECO
netlist of record 023, which is no longer built. The TT corner is read in flat timing and the
view comparison; sign-off judges SS, TT and FF.
