Timing views of the top for each mode
=====================================

Release 1.0 handed off one set of the top's timing views, written in 400G mode, so chip-level
timing in 4x100G mode or in shift had no view of ``ohp_top``. The top now has views of its own
for each mode at SS, TT and FF, ``ohp_top_<mode>_<corner>.lib``, each written from that mode's
view constraints (``constraints/ohp_top_views_<mode>.sdc``: the mode's clocks, case analysis,
derates and loads, no driving cell), one corner a session (commit 8b05118). The hand-off copies
and checks all nine (commit fc426a8), and the view accuracy page compares each with flat timing
at the top's ports (commit d37ada9).

All runs were made on a copy of the release 1.0 build (the routed top and partition of record
011). The layouts were not rebuilt.

One view for each mode
----------------------

The partition's views leave its mode pin free. Inside the partition the mode pin steers only
data, and its 400G-only arcs cost the partition's views up to 85.2 ps of pessimism at the lane
inputs in 4x100G mode (*Tofana-OHP timing view accuracy*). At the top the mode pins choose the
clocks: ``rx_p{P}_mode_400g`` picks each slice's clock at its mux, and ``scan_mode`` the shift
clock at the test muxes. The router's model writer writes no condition on an arc. In the
sessions of both functional modes it warns that the partitions' tied mode pins may make gates
inside the model switch together, which the model does not show, and in the 400G and shift
sessions that the partitions' clock pins which switch as one are separate pins to the model.

A view with every clock defined and ``rx_p*_mode_400g``, ``scan_mode`` and ``scan_en`` free was
written at SS and FF for comparison (17 MB a corner against 7.4 MB, 3,510 setup arcs against
1,160 to 1,188) and compared with flat timing in the same way as the views of each mode, with
the port budgets of the same flat sessions:

.. list-table::
   :header-rows: 1

   * - Mode
     - One view for every mode, SS / FF (ps)
     - One view for each mode, SS / FF (ps)
   * - ``func_400g``
     - -40.7 to +0.4 / -25.5 to 0.0
     - -1.3 to +1.0 / -1.2 to +1.0
   * - ``func_4x100g``
     - -54.0 to +0.6 / -34.5 to +0.8
     - -1.2 to +1.0 / -1.2 to +1.0
   * - ``scan_shift``
     - -6.8 to +14.0 / -4.0 to +7.2
     - -6.8 to +5.7 / -3.9 to +3.2

Each range is the port whose view slack lies furthest below and furthest above its flat slack,
over setup and hold. The mode-free view times each lane input against the other mode's slice
clock as well (``rx_p3_l2_data[15]`` in 4x100G at SS: hold 52.5 ps on the view, 106.5 ps flat),
and is optimistic at the chain outputs in shift (``scan_out[16]`` hold 127.9 ps on the view,
113.9 ps flat), a cause that was not followed further. The hand-off therefore has one view for
each mode.

Views written
-------------

The top's content stamp lists the partition's view files by absolute path, which differ in this
checkout from the build that was copied, so ``make top-views`` alone would have restarted the
top's layout. The rule's own command (the flow's ``run`` with ``flow/common/abstract.tcl``) was
first run directly for each mode and corner, at 4 threads, on the copied ``6_final`` results;
each session took 10 to 18 s. The rule itself was then run with the layout held off, ``make -o
top-final -o $PWD/build/ohp_top/inputs.sha256 NUM_CORES=4 top-views``: it ran the nine sessions
and wrote the same nine files, and left the top's stamp as it was. The ``func_400g`` views are
the release views byte for byte apart from the library name. Each slow session writes the LEF
abstract again, the same file each time.

.. list-table::
   :header-rows: 1

   * - View
     - Setup / hold arcs
     - Lane inputs timed against
   * - ``ohp_top_func_400g_<corner>.lib``
     - 1,164 / 1,156
     - ``rx_p{P}_clk``
   * - ``ohp_top_func_4x100g_<corner>.lib``
     - 1,188 / 1,156
     - ``rx_p{P}_l{L}_clk``
   * - ``ohp_top_scan_shift_<corner>.lib``
     - 1,160 / 1,160
     - ``scan_clk``

Accuracy against flat timing
----------------------------

``make view-accuracy-doc`` times each mode at SS and FF. For the top's ports the flat session
moves every port budget from its reference register to a fixed time, the flat arrival of its
clock at that register (the middle of early and late), and writes those budgets for a session
in which the top's view of the mode is the one cell of a design with the top's ports. Both read
the same budgets, so the difference is the view's own. Worst slack over the compared ports,
view against flat, and the range of the ports' own differences (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Ports compared
     - Worst setup, view / flat
     - Worst hold, view / flat
     - Port by port, most pessimistic to most optimistic
   * - ``func_400g``
     - SS
     - 2,650
     - 27.9 / 28.1
     - 39.0 / 39.1
     - -1.3 (``rx_p3_l2_data[23]``, hold) to +1.0
   * - ``func_400g``
     - FF
     - 2,650
     - 139.0 / 139.3
     - 14.5 / 14.5
     - -1.2 to +1.0
   * - ``func_4x100g``
     - SS
     - 2,650
     - 27.9 / 28.1
     - 39.0 / 39.1
     - -1.2 to +1.0
   * - ``func_4x100g``
     - FF
     - 2,650
     - 139.0 / 139.3
     - 14.5 / 14.5
     - -1.2 to +1.0
   * - ``scan_shift``
     - SS
     - 1,612
     - 3,079.8 / 3,084.0
     - 37.9 / 37.9
     - -6.8 (``scan_in[4]``, setup) to +5.7 (``scan_in[4]``, hold)
   * - ``scan_shift``
     - FF
     - 1,612
     - 3,414.9 / 3,417.3
     - 14.3 / 14.3
     - -3.9 (``scan_in[4]``, setup) to +3.2 (``scan_in[4]``, hold)

From ``build/viewacc/table_top.txt``:

.. code-block:: text

   func_4x100g  fast   lane       1056     255.8    255.8    -0.0 pessimistic   132    0      22.0     22.0    -0.0 pessimistic   124    0
   scan_shift   slow   scan         72    3079.8   3084.0    -4.2 pessimistic     6    0      85.0     83.9    +1.1 optimistic     61    0
   clock largest              -6.8  scan_shift slow scan setup  views 3627.0, flat 3633.8 at scan_in[4]
   clock most_optimistic      +5.7  scan_shift slow scan hold  views 89.6, flat 83.9 at scan_in[4]
   result
     PASS

Every compared port has a setup and a hold path at both levels. The session on a view takes under
2 s, and each flat session takes 1 to 43 s more for the top's ports (107 s in all).

The scan rows inherit the partition's views, through which the chains of ``scan_in`` bits 4 to
35 run: ``scan_in[4]`` into P0's chain 0 is the most pessimistic setup and the most optimistic
hold port in shift at both corners, as ``u_port0/scan_in`` is in the partition's own rows. The
partition's rows of the page are unchanged from record 011.

Checks on bad inputs
--------------------

``make view-accuracy-bad`` (after ``make view-accuracy``) fails each case on its own item:

.. code-block:: text

   unmatched: view_accuracy: FAIL views func_400g slow, group lane: no partition pin matches rx_lane*_data*
   untimed: view_accuracy: FAIL views func_400g slow, group scan: no setup path through its 4 pins; ...
   table: failed as it must
   top_unmatched: view_accuracy: FAIL block func_400g slow, group lane: no top port matches rx_q*_l*_data*
   top_untimed: view_accuracy: FAIL block func_400g slow, group enable: no setup path through its 1 ports; ...
   missing_view: view_accuracy: FAIL block func_400g slow, missing or empty input .../bad/none/ohp_top_func_400g_slow.lib
   missing_mode:   FAIL mode scan_shift: no compared row

and the page is not written from either failed table. The bundle check's new cases, on a copy
of the release bundle with the new views (see below):

.. code-block:: text

   view_swapped: FAIL  ohp_top/views/ohp_top_func_4x100g_fast.lib library ohp_top_func_400g_fast,
     not ohp_top_func_4x100g_fast; lane inputs timed against rx_p0_clk, rx_p1_clk, rx_p2_clk, no clock of func_4x100g
   view_missing: FAIL  ohp_top/complete                   missing or empty: ohp_top_scan_shift_typical.lib
   view_cut: FAIL  ohp_top/views/ohp_top_scan_shift_slow.lib 19717 groups opened and 19711 closed; no arc at the lane inputs

``make check-handoff-bad`` on that copy ended with status 0. Its older cases that rest on the
sign-off reports (``gds_byte``, ``source_gds``) failed there for want of the reports rather than
on their damage, so only the cases on the views, pins, netlists, manifest and constraints say
anything in this build.

What was not run
----------------

- The TT views are written but not compared: flat timing and its reference sessions run at SS
  and FF only.
- ``make top-views`` ran only with the layout held off (above), and ``make handoff`` was not
  run. This build holds no sign-off folder
  (reports, parasitics, timing tables), which ``make handoff`` needs, so the stand-alone SDCs
  were not timed again either. The bundle check (``scripts/check_handoff.py bundle``) was run
  on a copy of the release bundle, ``build/handoff_try``, with the nine new views in place of
  the three old ones and its manifest written again: every item on the views passed, and only
  the eight items that need the sign-off reports failed. ``make check-handoff-bad
  HANDOFF=build/handoff_try`` ran on that copy, as above.
- The reset pins, the mode pins and ``ring_node_id`` are not compared (bounds without a hold
  check), nor the functional inputs in shift, whose hold flat timing leaves unjudged.
- No sign-off was run.
