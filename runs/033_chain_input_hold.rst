Shift hold at the top's chain inputs: the routed-layout repair
==============================================================

Release 1.4's top (record 032) broke flat timing's shift hold at FF, which release 1.3's top met:
-0.06 ps from ``scan_in[0]`` to the first flop of its chain, with the router's pick of the scan
reference register, and the row ``ohp_top/flat/scan_shift/hold`` stood in ``signoff/pending``.
This record gives the cause, the change to the top's routed-layout repair, the top laid out
again with it and the runs on it. The RTL is that of release 1.3 (commit 9a8ad26), the partition
is record 032's (the same GDS file, ``e96d86b6…``).

Cause
-----

In shift the top times its chain inputs, lane data inputs, ring inputs and ``mgt_tready``
against the shift clock with a minimum budget of 0 ps that counts from the register nearest the
clock's mean arrival (``constraints/ohp_top_scan_shift.sdc``). Timers pick different registers
within a few picoseconds of that mean: the repair session reads the constraints before any
extraction, sign-off and flat timing each after theirs. The repair (``flow/ohp_top/eco_port_margins.tcl``)
held the chain outputs, the ring inputs and ``mgt_tready`` 17 ps beyond its 4 ps hold margin in
shift, but not the chain inputs or the lane data inputs, which it left above 4 ps by its own pick
alone. On release 1.4's top sign-off read ``scan_in[0]`` at +2.7 ps at FF, and flat timing at
-0.06 ps with the router's pick, whose register is clocked at 283.8 ps against 329.2 ps at the
chain's first flop. The path held only the port buffer (46.9 ps at FF on the port's long wire).

Flat timing on release 1.4's top fails with the row out of the list
-------------------------------------------------------------------

With the row taken out of ``signoff/pending`` (commit b074303's list) and release 1.4's layouts in
the working tree's build (the GDS files ``e96d86b6…`` and ``35044c49…``), ``make flat-timing
FLAT_MODES=scan_shift FLAT_CORNERS="fast slow"`` exits with status 2:

.. code-block:: text

   scan_shift   fast    hold           -               -0.1 ps        0  FAIL   1 endpoints, TNS -0.1 ps
   scan_shift   slow    hold           -                4.4 ps        0  PASS   0 endpoints, TNS 0.0 ps
   flat_timing: FAIL ohp_top scan_shift fast, failed: hold
          -0.1  u_mgt.g_buffer[1].u_writer.payload[32]$_DFF_P_/SI

Flat timing now also lists each chain input's worst hold and setup slack in shift, beside the
chain outputs (commit f817482). On release 1.4's top, at FF with the router's pick: ``scan_in[0]``
-0.1 ps, ``scan_in[4]`` +10.7, ``scan_in[5]`` +15.0, ``scan_in[6]`` +17.6, the rest +27.1 ps or
more; with openroad's pick each about 3.6 ps more. Read flat, the functional inputs have no hold check
in shift (the data pins of the scan flops and the synchronizers' first stages are not judged
there, ``scripts/flat_top.sdc``), so the top's own timing with the partition's views stands for
them. A session of the router on release 1.4's routed top, with those views, the shift
constraints and the FF corner, read the worst of each kind at: ``scan_in[0]`` +2.6 ps,
``mgt_tready`` +11.9, ``ring_in_data[16]`` +13.7, ``rx_p0_l3_data[24]`` +19.5 ps (11 of the 1,056
lane data inputs under 21 ps). On the new top the same session reads ``scan_in[0]`` at +14.8 ps
and the others as before.

Change
------

The repair holds the chain inputs and the lane data inputs 17 ps beyond its hold margin in
shift, as it holds the chain outputs and the ring inputs (commit 6db1c22):

.. code-block:: text

   set_input_delay {*}[at_mean_arrival scan] -min -17 -add_delay [get_ports {scan_in* rx_p*_l*_data*}]

With it every input of the top whose hold in shift counts from the picked register has the
wider margin; the resets and the static inputs (mode pins, ring node number) have no hold check
in shift. The repair runs after detailed routing, so placement, the tree and the routes ahead of
it stay.

The layout
----------

The build's partition stamp predated commits 65a9f08 and 6f11982, so ``make top-out`` laid out both levels
again (05:34 to 05:48 on 2026-12-24). The partition came out as the same GDS file (``e96d86b6…``).
The top's databases up to detailed routing are release 1.4's, byte for byte: SHA-256 of
``3_place.odb`` ``37ea952b…``, ``4_cts.odb`` ``b89db885…``, ``5_1_grt.odb`` ``80627b77…`` and
``5_2_route.odb`` ``1cc23d14…`` equal those of record 032's build, and global routing hands the
same 54 tracks of overflow to the detailed router. The repair's first round found 325 endpoints
below margin (release 1.4: 319) and inserted 289 hold buffers (287), the second 7 (7). The new top
has two more hold cells and 22 resized ones; ``scan_in[0]`` gets one ``HB1xp67`` (+13.1 ps at FF).
Top GDS SHA-256 ``e413f80981839879ede5cf73f0b0a9dfd1203e185bb6daab9a06a29f2922c492``.

Results
-------

Flat timing's shift hold, in ps, on release 1.4's top and on the new one:

.. list-table::
   :header-rows: 1

   * - Reading
     - release 1.4 (record 032)
     - this record
   * - router's pick, SS / TT / FF
     - +4.4 / +8.1 / -0.06
     - +10.0 / +15.2 / +8.6
   * - openroad's pick, SS / TT / FF
     - +6.2 / +11.1 / +3.6
     - +11.8 / +15.2 / +8.6
   * - ``scan_in[0]`` at FF, router's / openroad's pick
     - -0.1 / +3.6
     - +12.1 / +15.7
   * - worst chain input at FF, router's pick
     - ``scan_in[0]`` -0.1
     - ``scan_in[4]`` +10.7
   * - sign-off, shift hold at FF / SS
     - +2.7 (``scan_in[0]``) / +6.6 (``scan_in[5]``)
     - +6.7 (``lane_data_p1_l2[0]`` into ``u_port1/rx_l2_data[0]``) / +9.3 (``rx_p0_l3_data[24]``)

The worst shift hold at FF in flat timing is now a path between two of the top's output
registers (``u_output_p2_l3.fab_client_q[7]`` to ``fab_client_q[4]``), at the same +8.6 ps as
the functional modes. Every other flat figure is release 1.4's: setup +11.7 ps SS functional,
+50.4 ps shift; hold +24.1 ps SS and +8.6 ps FF functional; skew, insertion and the port spreads
within 0.1 ps. The clock mux bench on the layout's delays (308.0 / 308.7 / 309.6 ps at SS) and the
slice clock phase (SS 309.5 / 308.3 ps, FF 315.7 / 315.7 ps) read as before. The top's views
against flat timing (``doc/timing_views.rst``, written again): within -6.1 ps (management setup,
SS) to +2.4 ps (scan hold, SS) by group, where release 1.4's read up to +6.2 ps (scan hold, TT).

Runs
----

In the working tree's build, from commit b074303: ``make -k own-checks`` (05:54 to 06:27, exit
status 0) and ``signoff run signoff/ohp_top.toml -j 8 --record`` (05:54 to 06:58; commit 8d1811f
holds the record), then ``make ir-sum``:

.. code-block:: text

   SIGNOFF PASS ohp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ir_sum: PASS (0.87% on VDD and 0.82% on VSS at the partition pins)

The partition's record was left as it was, since its layout did not change.

Sign-off report excerpt (``build/signoff/ohp_top/report.json`` of the record run):

.. code-block:: text

   slack setup/func_400g/SS: 0.00782 ns (at least 0), mgt_tready to u_mgt.u_readout.free_accept$_SDFF_PP0_/D
   slack hold/func_400g/FF: 0.007949 ns (at least 0), rx_p1_l0_data[33] to lane_data_p1_l0[33]$_DFF_P_/D
   slack hold/scan_shift/SS: 0.009277 ns (at least 0), rx_p0_l3_data[24] to lane_data_p0_l3[24]$_DFF_P_/D
   slack hold/scan_shift/FF: 0.006696 ns (at least 0), lane_data_p1_l2[0]$_DFF_P_/QN to u_port1/rx_l2_data[0]
   ir drop/VSS: 0.60543 % (at most 1), 4.24 mV at clkbuf_0_sram_clock25968 (208.062, 70.2)
   power total: 303.3 mW on the run test=workload, mode func_400g, corner TT
   figure placed_cells: 47817 (release 1.4: 47815)

Continuous integration (``.ci/run``) ran on a clean clone of 8d1811f with an empty home folder,
07:07 to 07:40, exit status 0, and laid out both levels again to the same two GDS files. ``make
synth && make signoff SIGNOFF_ARGS=--release`` on a clean clone of 8d1811f, 07:05 to 09:27,
rebuilt the same two GDS files and exited with status 0: the own checks passed with the one row
of ``signoff/pending`` listed (flat timing read the same shift hold as above at every corner
with both picks), ``make ir-sum`` passed (0.87% on VDD, 0.82% on VSS), and the release runs read

.. code-block:: text

   SIGNOFF PASS ohp_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ohp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off takes only its own rows (keys with a colon) as open items, and ``signoff/pending`` holds
none of those, so the release runs pass while the project's row keeps the design from being signed off.
``make handoff check-handoff check-handoff-bad`` ran in the release run's clone after it (09:31 to
09:58, exit status 0): 46 files, ``check_handoff: PASS``, ``MANIFEST.sha256`` ``f3049651…``, and
all 17 damaged copies of ``check-handoff-bad`` failed the check, as the target requires.

Not run or open
---------------

The partition's utilization (69.1%) stands in ``signoff/pending`` as in record 032, and the
global-route overflow of 54 tracks at the top and 2 in the partition stays. Shift hold in the
partition stays at +0.3 ps at FF (``grp_l2_arm``). The first attempt met the target, so no
other was made.
