=====================
Tofana-OHP releases
=====================

Each release delivers the receive MTN section overhead processor as the hardened
block ``ohp_top``, with the four copies of the partition ``ohp_port`` inside it.
The chip carries one block for each line side. How the block is connected, how
the hand-off views are used and what the hand-off leaves open are given in
*Tofana-OHP integration notes*.


Release 1.5
===========

Release 1.5 keeps the RTL of release 1.3 (commit 9a8ad26) and release 1.4's partition, and
lays out the top again. The top's routed-layout repair now holds its chain inputs and lane data
inputs in shift 17 ps beyond its hold margin, as it already held the chain outputs and the ring
inputs, since their hold budget counts from the register that a timer picks for the shift
clock's mean arrival. On release 1.4's top flat timing read -0.06 ps of shift hold at FF from
``scan_in[0]`` to the first flop of its chain; it now reads +8.6 ps at FF and +10.0 ps at SS
(``scan_in[0]`` +12.1 ps), and the row is gone from ``signoff/pending``. Placement, the clock
tree and the routes ahead of the repair are release 1.4's, so its global-route overflow (54
tracks at the top, 2 in the partition) stays. The design is not signed off in this release:
the partition's cells fill 69.1% of its core, against 68% with 67% to 69% allowed, and that row
stands in ``signoff/pending`` with its cause. Record 033 gives the cause, the change and the runs.

Rebuilding
----------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of the release commit builds both
levels from the RTL to GDS and runs the own checks, both sign-offs and the summed IR drop.
``make handoff`` and ``make check-handoff`` write and check the bundle, which holds the same
files as release 1.4's.

Release record
--------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Entry
     - Value
   * - release commit
     - 8d1811f (the flow of 6db1c22, the record of ``runs/signoff.csv``); the commits after it
       change documents and records
   * - sign-off verdict, ``ohp_port``
     - PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
       (``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 8d1811f, record 033)
   * - sign-off verdict, ``ohp_top``
     - PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults (the same run)
   * - own checks
     - all pass in the same run, with the one row of the pending list listed
   * - summed IR drop (``make ir-sum``)
     - PASS, 0.87% on VDD and 0.82% on VSS (limit 2%, the same run, record 033)
   * - bundle check (``make handoff check-handoff check-handoff-bad`` in the release run's clone)
     - PASS (``check_handoff: PASS``, 46 files, the manifest matching; all 17 damaged copies
       fail; record 033)
   * - SHA-256 of ``MANIFEST.sha256``
     - ``f30496515b9d3f5ea24763161037bb2aae2302c27a0917e1fade62b9967fcce8``
   * - rows of the pending list
     - ``ohp_port/floorplan/utilization`` (69.1%), the project's own check; the design is not
       signed off
   * - SHA-256 of the top's GDS
     - ``e413f80981839879ede5cf73f0b0a9dfd1203e185bb6daab9a06a29f2922c492`` (record 033)
   * - SHA-256 of the partition's GDS
     - ``e96d86b6d760c9a431131dfacbe08a34375ca1482ad7ecddd4df849ca40d18fa`` (records 032, 033)
   * - continuous integration
     - ``.ci/run`` on a clean clone of 8d1811f, empty home folder, exit 0 (07:07 to 07:40), the
       same GDS files
   * - run record of the release
     - runs/033

Release 1.4
===========

Release 1.4 keeps the RTL of release 1.3 (commit 9a8ad26) and lays out both levels again. The
design is not signed off in this release: the partition's cells fill 69.1% of its core, against
68% with 67% to 69% allowed, and the row stands in ``signoff/pending`` with its cause, as does
flat timing's shift hold of -0.06 ps at FF at the top's first chain flop.

The partition's placement repair now sizes for area once setup is met, which took its placed
cells from 5,272 to 5,252 um², and each lane's data pins stand in the middle of its strip. The
routed-layout repair holds the partition's arm inputs 10 ps beyond its hold margin in shift. At
the top, the router no longer buffers nets against switching neighbours, which no limit asks
for, and global placement keeps cells out of the channel west of the keep-out. The top hands 54
tracks of global-route overflow to detailed routing (release 1.3: 233) and the partition 2
(6), both still above the targets of 11 and 1. The own checks read ``signoff/pending`` again,
and the second list of open items that release 1.3 used is gone. Record 032 gives the causes,
the attempts and the runs.

Rebuilding
----------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of the release commit builds both
levels from the RTL to GDS and runs the own checks, both sign-offs and the summed IR drop.
``make handoff`` and ``make check-handoff`` write and check the bundle, which holds the same
files as release 1.3's.

Release record
--------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Entry
     - Value
   * - release commit
     - e6a325e (the flow of 911291d with the inverter leaf driver change of 65a9f08, the
       record of ``runs/signoff.csv``); the commits after it change documents and records
   * - sign-off verdict, ``ohp_port``
     - PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
       (``make signoff SIGNOFF_ARGS=--release`` on a clean clone of e6a325e, record 032)
   * - sign-off verdict, ``ohp_top``
     - PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults (the same run)
   * - own checks
     - all pass in the same run, with the two rows of the pending list listed
   * - summed IR drop (``make ir-sum``)
     - PASS, 0.87% on VDD and 0.82% on VSS (limit 2%, the same run and the working tree's build, record 032)
   * - bundle check (``make handoff check-handoff`` in the release run's clone)
     - PASS (``check_handoff: PASS``, 46 files, the manifest matching; record 032)
   * - SHA-256 of ``MANIFEST.sha256``
     - ``27a813d8d3a0ca84f515b015337d4dac1dab69c081be434bd3a787c32dc4c32a``
   * - rows of the pending list
     - ``ohp_port/floorplan/utilization`` (69.1%) and ``ohp_top/flat/scan_shift/hold``
       (-0.06 ps), the project's own checks; the design is not signed off
   * - SHA-256 of the top's GDS
     - ``35044c4999244fc32f01b3c8c679bebf6f935a84f4ec9a2c0443813b4e8a7989`` (record 032)
   * - SHA-256 of the partition's GDS
     - ``e96d86b6d760c9a431131dfacbe08a34375ca1482ad7ecddd4df849ca40d18fa`` (record 032)
   * - continuous integration
     - ``.ci/run`` on a clean clone of 8883f0b, empty home folder, exit 0, the same GDS files
   * - run record of the release
     - runs/032


Release 1.3
===========

Release 1.3 changes two functions of the partition at the top's pins. In 400G mode the first
block that a slice takes from a new source lane after a change of r ends the slice's frame lock,
counts one lock loss and starts the search from that block. The rotator takes the new r at the
fifth block after the block that completes PHY lock, and calendar lock returns only once all 20
slots have been written again from the new lane. In release 1.2 a slice that found the new lane's
block 1 where it expected one kept its frame, multiframe and calendar lock and tagged the new
lane's data blocks from the old lane's calendar (8,144 of 55,412 data blocks in record 029).
The group number's transfer into CORE now keeps a match that comes while its handshake is busy
and sends the newest. Release 1.2 dropped a match that came within about four receive cycles of
the last one, so ``SLICE_IDS`` could keep the older group number. The last phases of the
``rotation`` and ``crc_lock`` runs test the two repairs, and ``make bench-repair-base`` shows
both phases failing on release 1.2's partition RTL (record 029).

Release 1.2's change, ``txs_p{P}_l{L}_request`` and ``txs_p{P}_l{L}_acknowledge`` reading 0
while the lane's ``txs_p{P}_l{L}_locked`` reads 0, is now part of the RTL. Both levels are laid
out anew from the RTL, and the top is signed off as ``ohp_top`` again. Release 1.2's ECO patches,
scripts and sign-off configuration stay in the tree outside the build and continuous
integration, and run at commit 1fb9a1b.

The partition's M5 strap pairs now start 0.2 um east of the notch's east edge. At the fixed
offset of earlier layouts the VSS strap fell 0.19 um inside the notch, so the rails of the rows
east of it were fed from one end, and sign-off read 1.016% VSS drop there on a first layout of
the repaired RTL, against the 1% limit. No spare cell is used, so the 56 groups of the partition
and the 110 of the top are all free again. The partition's cells fill 69.4% of its core, above
the 67% to 69% that the floorplan check allows. The item stood in a second list of open items
that the own checks read, not in ``signoff/pending``, which release 1.4 corrects.

The top's post-tree step now turns each 400G clock's tree from its test mux to the clock muxes
too, as it turns the slice trees behind the muxes. On the first layout of the repaired RTL the
clock mux bench on the layout's delays read 299.7 ps at SS at the slice clock pin
``u_port3/rx_l2_clk``, where the share of the port buffer, the test mux and the tree ahead of the
mux reached the pin whole; it now reads 308.0 ps at the mux outputs and 308.8 ps at the pins.

Records 029, 030 and 031 give the runs. Record 031 is the release run.

Contents
--------

The bundle holds the files of release 1.2's bundle. Both levels' files come from this release's
layouts, where release 1.2 handed off release 1.1's partition.

Rebuilding
----------

``make signoff`` from a clean checkout of the release commit builds both levels from the RTL to
GDS and runs the own checks, both sign-offs and the summed IR drop. ``make handoff`` and ``make
check-handoff`` write and check the bundle. Release 1.2's ECO top is rebuilt from commit
1fb9a1b. ``make signoff-1.1`` and ``make signoff-1.2`` are targets of that commit and do not
exist in this release's tree.

Release record
--------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Entry
     - Value
   * - release commit
     - ce2a1e8 (the flow of d0d84ba, the RTL of 9a8ad26, the record of ``runs/signoff.csv``);
       the commits after it change documents and records
   * - sign-off verdict, ``ohp_port``
     - PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (``signoff run --release``, record 031)
   * - sign-off verdict, ``ohp_top``
     - PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults (``signoff run --release``, record 031)
   * - own checks
     - all pass (``make -k own-checks``, record 031), the partition's utilization with its
       open item listed
   * - summed IR drop (``make ir-sum``)
     - PASS, 0.90% on VDD and 0.89% on VSS (limit 2%, record 031)
   * - bundle check (``make check-handoff``)
     - PASS (``check_handoff sources: PASS``, ``check_handoff: PASS``, 46 files; record 031)
   * - SHA-256 of ``MANIFEST.sha256``
     - ``dfb6b3ccc6c6083853850ac07c772e031b4587919f66c6b7f5d7cb8d0d71b0f7``
   * - SHA-256 of the top's GDS
     - ``dd7cbc6f048a830caa8b1cb79eb9f5939edcdeef5c7ce2ead427f866dd6565bb`` (record 031)
   * - SHA-256 of the partition's GDS
     - ``a957a9c10635ee375f184c7764f05813710cccdeec4d6c7795bff9cf3fc17431`` (records 030 and 031)
   * - rows of the pending list
     - none
   * - open items of the own checks
     - ``ohp_port/floorplan/utilization``, 69.4% (5,272 um² of placed cells over 7,598 um²)
       against 68%, with 67% to 69% allowed
   * - ``make signoff`` from a clean checkout
     - not run end to end on this layout; its steps ran in the working tree's build
       (record 031). Continuous integration (``.ci/run``) on a clean clone of ce2a1e8 with an empty home folder laid out both levels again to the same GDS files and passed. Record 030's layout, whose partition is this release's, passed
       ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout but for the clock mux bench.
   * - run record of the release
     - runs/031 (the first layout in runs/030, the repairs and their tests in runs/029)

Release 1.2
===========

Release 1.2 changes one function at the top's pins: ``txs_p{P}_l{L}_request`` and
``txs_p{P}_l{L}_acknowledge`` read 0 in every core cycle in which the lane's
``txs_p{P}_l{L}_locked`` reads 0, and carry CR and CA as before while calendar lock holds. In
release 1.1 they kept the CR and CA of the last CRC-good frame across a lock loss until a port
reset, so the transmit side could acknowledge a request that the far end no longer made. The
change is a metal-only ECO of release 1.1's routed top from its spare cells, with the partition
of release 1.1, whose patches and scripts run at commit 1fb9a1b. Records 021 to 028
give the runs; record 028 is the release run. Both levels pass ``signoff run --release`` from
the release commit 1fb9a1b.

The first release run (record 023, commit 0dcaa8a) failed sign-off's ``equiv`` and ``rtl``,
because synthesis shares each request bit's gate between the output stage and the group
alignment, and the ECO gated both. The ECO of this release leaves the group alignment's request
registers on the ungated bit (record 026).

The ECO
-------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0 and 0, fill included (record 028)
   * - ``[frozen]`` items against release 1.1's routed top
     - ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``
       and ``outline``, all unchanged, no ``except`` (record 028)
   * - nets rerouted
     - 1,211, against the bound of 2,754 derived from the 153 nets that the patch touches
       (records 026 and 028)
   * - spare cells used
     - 66 (22 NAND2, 22 INVx1, 22 BUFx2) in 24 groups; 86 groups untouched and spread
       (record 028)
   * - forms of the 32 output registers
     - 18 reset, 3 local, 3 bit, 8 branch; 8 group alignment registers with a gate of their
       own (record 028)
   * - worst setup of the 32 changed registers at SS
     - +36.7 ps before, +1.0 ps after in the router's reading (``p2_l1_request``); +11.9 ps in
       sign-off's (record 028)
   * - worst hold of the 32 changed registers
     - +109.9 ps SS, +70.6 ps TT, +44.8 ps FF after, +109.1, +69.8 and +44.8 ps before
       (record 028)

Findings 17 and 18 of the design review of release 1.1 are closed in this release. The table
of release 1.1's changes below names the run of each figure, with the slice clock phase
corrected to the release run's figures (17), and ``doc/timing_views.rst`` has TT rows for every
mode of both levels (18; the ECO top's views within -0.5 to +0.1 ps of flat timing in the
functional modes and -0.2 to +3.3 ps in shift at TT, record 028). Finding 19, the 11 tracks of
global-route overflow at SRAM column 0, stays open: a metal-only ECO may not move the SRAMs.

Contents
--------

The bundle is that of release 1.1 with the ECO top in place of release 1.1's top: its GDS,
DEF, netlists, parasitics of each corner, abstract, nine timing views, scan chains and
sign-off report. The partition's folder holds release 1.1's files. The top's folder has 26
files and the partition's 20.

Rebuilding
----------

``make signoff`` from a clean checkout of the release commit rebuilds both levels, applies the
ECO, runs the own checks, both sign-offs and the summed IR drop. ``make handoff`` and ``make
check-handoff`` write and check the bundle. At commit 1fb9a1b, ``make signoff-1.1`` runs
release 1.1's sign-off on the unpatched top of the same build.

Release record
--------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Entry
     - Value
   * - release commit
     - 1fb9a1b
   * - sign-off verdict, ``ohp_port``
     - ``SIGNOFF PASS ohp_port: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults`` (``signoff run --release``, commit 1fb9a1b)
   * - sign-off verdict, ``ohp_top_eco1``
     - ``SIGNOFF PASS ohp_top_eco1: 31 passed; not applicable: antenna, rebuilt,
       faults`` (``signoff run --release``, commit 1fb9a1b)
   * - own checks
     - all pass on the pair (``make -k own-checks``, run by ``make signoff``,
       record 028)
   * - summed IR drop (``make ir-sum``)
     - PASS, 0.89% on VDD and 1.31% on VSS (limit 2%, record 028)
   * - bundle check (``make check-handoff``)
     - ``check_handoff: PASS`` (46 files, the GDS files the judged ones, the
       keep-out items and the nine views of the top), in the clean checkout of
       the release commit; the 18 damaged copies of ``make check-handoff-bad`` and the two of
       ``make handoff-sdc-bad`` each fail on their own item (record 028)
   * - SHA-256 of ``MANIFEST.sha256``
     - ``4b9dd7d9af7ae0aa9300f7015ff0d62ba708b5558253d26fd856be1e5391229d`` (record 028)
   * - SHA-256 of the ECO top's GDS
     - ``16e6f3722c289b2b65c3a89bf6e95140f100569b64c15b6079c1c928635758cc`` (record 028)
   * - SHA-256 of the partition's GDS
     - ``f5e78790728256b6dfcda0291656ce0b08c7ed2255d2f866b55ed7e85eaece40`` (records 018 and 028)
   * - rows of the pending list
     - none
   * - ``make signoff`` from a clean checkout
     - ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of 1fb9a1b
       with an empty build folder, once from start to end (record 028)
   * - run record of the release
     - runs/028 (the ECO's trials in runs/022 and runs/026, the first release run in
       runs/023)


Release 1.1
===========

Release 1.1 keeps the RTL of release 1.0 (commit fa84268) and changes the layout, the
hand-off views and the checks. Records 012 to 020 give the runs; record 020 is the release run.
Both levels pass ``signoff run --release`` from the release commit 18fa7b6.

Changes from release 1.0
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason and result
   * - The top's abstract leaves the keep-out open below M5, and obstructs M5
       to M7 there only over the layout's own shapes (record 015).
     - The abstract of release 1.0 obstructed M1 to M7 over the whole outline,
       so the chip could not place its monitor in the keep-out. The bundle check
       now judges the abstract against the routed DEF's keep-out and fails on
       the abstract of release 1.0, and ``make keepout-place`` places a
       40 × 40 um stand-in of the monitor there with no overlapping shapes.
   * - The top has timing views for every mode, ``ohp_top_<mode>_<corner>.lib``
       (record 016).
     - The views of release 1.0 were written in 400G mode only. Each mode's
       views are compared with flat timing in ``doc/timing_views.rst``.
   * - Every path of each slice clock tree carries a pair of inverters, at both
       levels (record 012).
     - The trees widened the high phase at SS, so the top's lane registers saw
       281.1 ps and the partitions' slice registers 291.9 ps (record 012), below
       the specification's 300 ps. ``make slice-clock-phase`` now judges every
       register clock pin behind the muxes and reads 307.4 ps at the top's lane
       registers and 302.7 ps in the partitions at SS, 315.0 and 313.6 ps at FF
       (release run, record 020).
   * - Partial blockages over the east pin fields, 85% of the tracks on M6 and
       M7 at global routing, and 50 rip-up rounds (record 013).
     - The top went to detailed routing with 2,263 tracks of overflow (record
       013). The release layout goes with 11 (record 020, see "Open items" in
       *Tofana-OHP integration notes*); a sparser SRAM grid on M6 was tried and
       did not clear them (record 019).
   * - One more M7 strap pair over the middle of the partition column
       (record 019).
     - The partitions' power rose with the inverter pairs, and the top's VDD
       drop, taken where each partition's current enters the middle of its M6
       pins, read 1.063% against the 1% limit in the first release run (record
       018). It reads 0.68% in the release run (record 020), and the worst point
       has moved to the top's own cells in the west strip.
   * - A post-tree step of the top balances each slice root's lane registers
       against the partition again after the inverter pairs, by taking a level
       of buffers out of the lane branch (record 019).
     - The pairs had put the lane registers of ``rxl_p3_l2`` 28.4 ps after
       their clock's mean in flat timing (limit 25 ps, record 017). The largest
       deviation of any lane register is now 14.2 ps in 4x100G and 21.1 ps in
       400G (record 020).
   * - The routed-layout repair holds the top's chain outputs, the ring inputs
       and ``mgt_tready`` 17 ps beyond its margin in shift, and bounds
       ``core_rst_n`` into the partitions at 475 ps (records 014, 017, 018).
     - Hold at these ports rested on which register a timer picks as the port
       budgets' reference, and the candidate of this release missed hold at the
       ring inputs by 2.2 ps in sign-off (record 018). The partition's view hid
       143.5 ps of the reset path from the top, which flat timing read at
       -20.6 ps (record 017).

The row of the slice clock inverter pairs gave record 018's figures (308.5 and 304.4 ps at
SS, 314.8 and 314.0 ps at FF) and named no run when release 1.1 was released. It was corrected
at release 1.2 to the release run's figures, and every figure of this table now names its run.

Contents
--------

The bundle is that of release 1.0 with two differences. The top's timing views
are ``ohp_top_<mode>_<corner>.lib`` for ``func_400g``, ``func_4x100g`` and
``scan_shift`` at slow, typical and fast, nine files in place of three, and its
abstract ``ohp_top.lef`` leaves the keep-out open. The top's folder has 26
files and the partition's 20.

Rebuilding
----------

The commands of release 1.0 rebuild release 1.1 from its commit. ``make signoff``
now also writes the top's views and runs the keep-out placement, the slice clock
checks and flat timing on openroad's reference pick among the own checks.

Release record
--------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Entry
     - Value
   * - release commit
     - 18fa7b6
   * - sign-off verdict, ``ohp_port``
     - ``SIGNOFF PASS ohp_port: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults`` (``signoff run --release``, commit 18fa7b6)
   * - sign-off verdict, ``ohp_top``
     - ``SIGNOFF PASS ohp_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults`` (``signoff run --release``, commit 18fa7b6)
   * - own checks
     - all pass on the pair (``make -k own-checks``, run by ``make signoff``,
       record 020)
   * - summed IR drop (``make ir-sum``)
     - PASS, 0.89% on VDD and 1.31% on VSS (limit 2%, record 020)
   * - bundle check (``make check-handoff``)
     - ``check_handoff: PASS`` (46 files, the GDS files the judged ones, the
       keep-out items and the nine views of the top), in the clean checkout of
       the release commit; the 17 damaged copies of ``make check-handoff-bad`` and the two of
       ``make handoff-sdc-bad`` each fail on their own item (record 020)
   * - SHA-256 of ``MANIFEST.sha256``
     - ``e7072f17045d7ff5916c7374b5952cf17b55c41283135e11eb445c314b914c3e`` (record 020)
   * - SHA-256 of the top's GDS
     - ``6d8b2407aafbdf362317199fffe56fb45333d099de8ec4cbaf6b036d1af6bff1`` (record 020)
   * - SHA-256 of the partition's GDS
     - ``f5e78790728256b6dfcda0291656ce0b08c7ed2255d2f866b55ed7e85eaece40`` (records 018 and 020)
   * - rows of the pending list
     - none
   * - ``make signoff`` from a clean checkout
     - ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of 18fa7b6
       with an empty build folder, once from start to end (record 020)
   * - run record of the release
     - runs/020 (the layout changes in runs/019, the first release runs in
       runs/018)


Release 1.0
===========

The record of release 1.0 below is kept as it was released, so that release 1.0
can be rebuilt from its commit.


Contents
--------

``make handoff`` writes the hand-off views into ``build/handoff``, with one
folder for each level and ``MANIFEST.sha256``, which lists the SHA-256 hash of
every file in both folders. Each level has 20 files.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Kind
     - ``ohp_top``
     - ``ohp_port``
   * - layout
     - ``ohp_top.gds``, with the partitions merged and the SRAM cells empty
     - ``ohp_port.gds``
   * - abstract
     - ``ohp_top.lef``
     - ``ohp_port.lef``
   * - timing views
     - ``ohp_top_slow.lib``, ``ohp_top_typical.lib`` and ``ohp_top_fast.lib``,
       in 400G mode
     - ``ohp_port_slow.lib``, ``ohp_port_typical.lib`` and
       ``ohp_port_fast.lib``
   * - netlists
     - ``ohp_top.v``, and ``ohp_top_physical.v`` with the fill, tap and decap
       cells
     - ``ohp_port.v`` and ``ohp_port_physical.v``
   * - parasitics
     - ``ohp_top_slow.spef``, ``ohp_top_typical.spef`` and
       ``ohp_top_fast.spef``, the sign-off's extraction of the judged layout
     - ``ohp_port_slow.spef``, ``ohp_port_typical.spef`` and
       ``ohp_port_fast.spef``
   * - scan
     - ``ohp_top_scan_chains.txt``, the top's four chains
     - ``ohp_port_scan_chains.txt``, the partition's eight chains
   * - constraints
     - ``ohp_top_<mode>_<corner>.sdc``, stand-alone, for ``func_400g``,
       ``func_4x100g`` and ``scan_shift`` at slow, typical and fast
     - ``ohp_port_<mode>_<corner>.sdc``, for the same modes and corners

The folder ``build/handoff/work`` is not part of the release and is not listed
in the manifest. It holds the timing sessions of ``make handoff`` with their
logs and slack tables, and the copies of the kit's sequential libraries with
the clock gate condition taken out, as described under "Hand-off views" in
*Tofana-OHP integration notes*.

The repository at the release commit holds the rest: the RTL and the project's
SRAM model, the testbench and reference model, the clock mux simulation, the
constraints, the synthesis and layout scripts, the sign-off configurations with
their locked limits and pending list, the run records, and the documents
*Tofana-OHP specification*, *Tofana-OHP ports and registers*,
*Tofana-OHP integration notes* and *Tofana-OHP design review*.


Rebuilding
----------

Every file of the release is rebuilt from a clean checkout of the release
commit with the installed tools, which are listed with their versions in
``tools/README.rst``.

.. code-block:: text

   make signoff          # both levels to GDS, the own checks, both sign-offs and the summed IR drop
   make handoff          # the hand-off views of the judged layouts into build/handoff
   make check-handoff    # the bundle check alone, on build/handoff

``make signoff`` goes on past a failure, so that every check reports, and exits
non-zero when any of them failed.

``make handoff`` has no prerequisites, so that no layout stage is run again
behind the sign-off. It stops when a source file is missing, or when a layout
or a partition view differs from the one whose hash the sign-off report
records. It then copies the views, writes the
physical netlists from the judged layouts and writes the stand-alone
constraints. Each constraint file is timed alone and compared endpoint by
endpoint with the committed constraints and with the sign-off's timing. The
manifest is written, and the files made read-only, only when every comparison
passes. The bundle check runs last in either case.

``make check-handoff-bad`` runs the bundle check on nine damaged copies of the
bundle and on a changed source GDS, and ``make handoff-sdc-bad`` runs the timing
comparison on two damaged constraint files. Each case must fail on its own
item.


Release record
--------------

The entries below come from the release runs of record 011 and from ``make handoff`` in a clean
checkout of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Entry
     - Value
   * - release commit
     - d3135b4 (the top's release run); the partition's release run was made
       from commit 26a8673, and no file that it reads changed between the two
   * - sign-off verdict, ``ohp_port``
     - ``SIGNOFF PASS ohp_port: 28 passed`` (``signoff run --release``)
   * - sign-off verdict, ``ohp_top``
     - ``SIGNOFF PASS ohp_top: 30 passed`` (``signoff run --release``)
   * - own checks (floorplan, flow, spare cells, scan shift, four-state, flat
       timing)
     - all pass on the released pair: ``make checks``, ``port-flow-check``,
       ``top-flow-check``, ``own-simulations`` (with ``scan-shift-x``),
       ``flat-timing`` and ``flat-bad-input``, ``clock-mux-layout`` and its
       bad cases, ``view-accuracy-doc`` and ``view-accuracy-bad``
   * - summed IR drop (``make ir-sum``)
     - PASS, 1.43% on VDD and 1.70% on VSS (limit 2%)
   * - bundle check (``make check-handoff``)
     - ``check_handoff: PASS`` (40 files, the GDS files the judged ones; every
       stand-alone SDC times as the committed one), in a clean checkout of
       the release commit; ``make check-handoff-bad`` and ``make
       handoff-sdc-bad`` fail on every damaged copy as they must
   * - SHA-256 of ``MANIFEST.sha256``
     - ``7d8330e2881dd1974ea37f7597f7ad3c0d41c7fdcd8f78bfa1c26529451b3dd3``
   * - SHA-256 of the top's GDS
     - ``3c62b14e1d0c2c689bf66610c195ca72a0cbf88e02e29cd72e8afb97b90497c7``
   * - SHA-256 of the partition's GDS
     - ``8367b8d003eb3c2057df204be52d523c6c991651c8de4ef2322c0b4dd80cfa22``
   * - rows of the pending list
     - none
   * - run record of the release
     - runs/011
