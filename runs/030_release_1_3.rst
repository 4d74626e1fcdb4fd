First layout of the repaired RTL, and its release runs
======================================================

Both levels were laid out again from the RTL of commit 9a8ad26, which holds release 1.2's
change and the repairs of record 029, in the build folder of the working tree: the partition by
``make port-views``, the top by ``make top-views``. Release 1.2's ECO is not applied; its files
stay in the tree outside the build. The layout scripts are those of commit d30bb0b, whose only
change to the flow is the partition's M5 strap offset. The top's flow saw the new partition's
views, so both levels are new.

Partition grid
--------------

A first layout of the repaired RTL (before commit 9a8ad26's last repair of the slice) read a
static drop of 1.016% on VSS in sign-off (limit 1%), at ``clkbuf_2_4__f_rx_l3_clk`` (115.7,
53.5 um), against 0.52% on VDD. The map of the drop showed 7.1 mV in the rows just east of the
notch and 2 to 3.6 mV elsewhere. With the fixed offset of 0.3 um, the VSS strap of M5 lay at
114.78 um, 0.19 um inside the notch, whose east edge is at 114.966 um, so the rails there were
fed only from the next strap, 5.2 um away. The VDD strap at 114.972 um lay on the edge. The
strap pairs now start 0.2 um east of the notch's edge (offset 0.686 um), and sign-off's drop on
the final partition is 0.56% on VSS and 0.47% on VDD.

Sign-off
--------

The first ``make signoff SIGNOFF_ARGS="--release --record"`` stopped both sign-off runs at once:
sign-off writes the record only in a run of its own (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). Each level's figures were then
recorded with ``--record --only`` runs, and the bench's figures again after the testbench printed
its foreign client count as two figures (sign-off takes only ``FIGURE name number`` lines, and
the bench check had refused ``FIGURE foreign_client_blocks 0 of 6424``). The release runs then
ran from commit fdea474's files:

.. code-block:: text

   SIGNOFF PASS ohp_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's first release run failed on ``record`` alone (``power_mw 308.73, recorded as
183.47``): the top's ``--record --only`` run had left out ``levels``, so its power counted no
partition run. The top's power was recorded again with ``--record --only power,levels``
(308.728 mW) and the top's release run repeated; that run did not reach its verdict, since
its machine was shut down.

``make synth`` and ``make signoff SIGNOFF_ARGS=--release`` then ran in a clean checkout of commit
2b65bb5 (the commit that holds the renewed record) with an empty build folder, 15:14 to 16:57
on 2026-12-23. Both layouts came out byte for byte as before (GDS ``a957a9c1…`` and
``7b65b046…``), and both release runs passed:

.. code-block:: text

   SIGNOFF PASS ohp_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ohp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make ir-sum`` passed (0.90% VDD, 0.89% VSS). The command ended with exit status 2, since
``make -k own-checks`` failed on ``clock-mux-layout`` alone (SS late: 299.7 ps at
``u_port3/rx_l2_clk``). The partition's own checks and every other target passed. Record 031
takes that miss up, and its layout of the top replaces this one.

Slack in ps, TNS 0 in every mode and corner at both levels:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``ohp_port``, func_400g and func_4x100g
     - +6.1 / +107.5 / +154.9
     - +27.9 / +16.2 / +10.2
   * - ``ohp_port``, scan_shift
     - +104.6 / +264.6 / +353.3
     - +27.9 / +13.4 / +3.2
   * - ``ohp_top``, func_400g and func_4x100g
     - +8.6 / +98.6 / +124.1
     - +15.5 / +8.9 / +5.2
   * - ``ohp_top``, scan_shift
     - +118.3 / +281.8 / +371.3
     - +15.5 / +8.9 / +0.9

Other figures: partition IR 0.56% VSS, power 31.3 mW, clock slew 25.6 ps, 27,228 synthesized
and 30,610 placed cells, mutants 93.3% and 95%; top IR 0.59% VDD, power 308.7 mW, clock slew
23.6 ps, 32,441 synthesized and 58,407 placed cells, 141,307 over all levels, mutants 96.7% and
80%; coverage 100% of lines and branches at both levels. ``make ir-sum`` passed: 0.90% on VDD
and 0.89% on VSS. GDS SHA-256: partition ``a957a9c10635ee37…``, top ``7b65b046af2b0c6c…``.

Own checks
----------

``make -k own-checks`` ran within the first ``make signoff``. Every check passed but three:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - partition utilization (floorplan check)
     - 69.4% (5,272 um2 of placed cells over 7,598 um2) against 68%, 67% to 69% allowed.
       Listed in ``signoff/open_items``: the die area goal of 8,625 um2 holds the outline at
       8,609.3 um2, and the next outline up is 8,680.3 um2. ``make checks`` then passed with the
       item listed.
   * - flat timing, shift hold at SS
     - -18.2 ps at 294 of the top's output ports (worst ``fab_p0_l2_block[63]``, TNS
       -1,253.1 ps) with the router's pick of the scan reference register, +15.5 ps with
       openroad's pick; sign-off reads +71.9 ps at the same port. Listed, and ``make
       flat-timing`` then passed with it listed.
   * - clock mux on the layout's delays
     - SS late: 299.7 ps at the slice clock pin ``u_port3/rx_l2_clk`` (300.2 ps at the mux
       output, 306.5 ps at the top's lane registers); FF 314.4 ps. The partition's registers
       behind the pin read 301.0 ps in ``make slice-clock-phase``.

Flat timing with the router's pick, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func_400g and func_4x100g
     - +5.6 / +84.9 / +109.3
     - +15.5 / +8.6 / +4.8
   * - scan_shift
     - +17.4 / +194.0 / +291.6
     - -18.2 (listed) / +8.6 / +1.5

The own equivalence runs (``make equivalence equivalence-final``) proved both levels' synthesized
and final netlists against the RTL. ``make bench-repair-base`` is in record 029.

Global route
------------

The top's first routes left 57,534 tracks of overflow, 238 after the rip-up rounds, and 268 were
handed to detailed routing after repair (release 1.1: 11). The detailed router ended with no
violation. The partition handed 6. No fix was tried in this run. The overflow map of the clean
checkout's build (``make top-congestion-map``) puts it on the horizontal layers along the west
pin edges of SRAM columns 0 and 1, in the two middle rows beside the keep-out; the tightest
tile is at (182.4, 28.5) um; M6 94, M4 69, M2 51 tracks in the first routes.

Not run
-------

``make handoff`` and ``make check-handoff`` were not run on this layout, so there is no bundle
or manifest of it. The first ``make signoff`` in the working tree stopped both sign-off runs on
the record, and the steps after it ran one by one in the same build; the clean checkout's run
above then ran end to end. Continuous integration (``.ci/run``) ran from a clean clone of fdea474 with an
empty home folder and passed.
