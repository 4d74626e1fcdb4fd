=========================
Tofana-OHP release 1.0
=========================

Release 1.0 delivers the receive MTN section overhead processor as the hardened
block ``ohp_top``, with the four copies of the partition ``ohp_port`` inside it.
The chip carries one block for each line side. How the block is connected, how
the hand-off views are used and what the hand-off leaves open are given in
*Tofana-OHP integration notes*.


Contents
========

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
==========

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
==============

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
