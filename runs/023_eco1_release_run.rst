Release 1.2's release run: the ECO top fails sign-off's equivalence
=====================================================================

``make signoff SIGNOFF_ARGS=--release`` ran once, from start to end, in a clean clone of commit
0dcaa8a with an empty build folder, from 14:25 to about 17:10 on 2026-12-22. At that commit
``make signoff`` builds release 1.2: both levels from synthesis to GDS, the ECO stage on the
routed top (``flow/eco1/eco1.tcl``), the views of both levels, ``make -k own-checks`` on the
partition and the ECO top, ``signoff run signoff/ohp_port.toml -j 8 --release``, ``signoff run
signoff/ohp_top_eco1.toml -j 8 --release`` and ``make ir-sum``. An earlier start from commit
a97f473 stopped after the layouts, because the ECO stage's input stamp stood inside the top's
results folder, which the top's layout clears; commit 0dcaa8a moved it.

Release 1.2 is not released: the ECO top fails sign-off's ``equiv`` and ``rtl`` checks, because
it changes the group alignment's request registers as well as the output stage (below).

Layouts
-------

The layouts are the released ones and the ECO's trial run 7 (runs/022), rebuilt to the same
files:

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
     - ``1a450768cb8d02268d6ffc3a9ee5ddb6f0c77668901f2a96a20d1cad211766c5``

Sign-off
--------

``SIGNOFF PASS ohp_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
faults``.

``SIGNOFF FAIL ohp_top_eco1 (not signed off): 28 passed; failed: equiv, rtl, record; not
applicable: antenna, rebuilt, faults``. The ``record`` item failed because the clone's
``runs/signoff.csv`` held no row for ``ohp_top_eco1``; the rows of its recording run are
committed since. ``equiv`` and ``rtl`` failed with the same 16 registers:

.. code-block:: text

   fail registers: 16 of 10612 registers' next states differ from the RTL:
     u_group_align.request_q[0], u_group_align.request_q[10], u_group_align.request_q[11], ...

The cause, read in the ECO's final netlist: release 1.1's synthesis feeds each lane's request
register of the output stage and the group alignment's ``request_q`` of that lane from one
AND2(not reset, bit) gate, behind the same buffers. The ECO script finds the gate in front of
each output register (``gate_before``) and, in the reset and local forms, moves that gate's
reset input onto the lane's X; in the bit form it cuts the bit's chain ahead of the gate. Each
form therefore gates the group alignment's request with ``locked`` too, which the requirements
of release 1.2 leave as in 1.1. For example, ``u_group_align.request_q[5]`` (P1, lane 1) reads
``_41221_`` in both netlists; in release 1.1 its reset input comes from ``load_slew81969``, in
the ECO from the spare buffer chain ``max_length82145``/``max_length82147`` that carries X.
The acknowledge bits' gates feed only the output stage and were not flagged.

The testbench's 12 runs pass on the patched RTL and, through sign-off's gate simulation, on the
ECO netlist (``bench`` 37 of 37, ``gatesim`` 24 of 24). No run of the bench showed the group
alignment's changed request: this is a weakness of the bench, listed in the README.

The other checks of the ECO top passed. Sign-off slack, ps (TNS 0 in every mode and corner):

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
     - +14.9 / +99.0 / +140.0
     - +17.5 / +12.5 / +7.8
   * - ECO top, func_4x100g
     - +14.9 / +99.0 / +140.0
     - +17.5 / +9.6 / +7.6
   * - ECO top, scan_shift
     - +48.4 / +239.6 / +344.5
     - +17.5 / +12.5 / +7.2

``frozen``: 7 of 7 items pass, the 1.1 top kept in ``base_layers``, ``placement``,
``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``. ``goals``: 7 of 7, with 0
cells added, removed, resized and moved and 958 nets rerouted against the bound of 1,080.
Power 308.1 mW at TT, IR drop 0.68% of VDD at the top.

Own checks
----------

``make -k own-checks`` failed two targets and passed the rest.

* ``make flat-timing``: every mode and corner passes but scan_shift at SS, where hold at 9
  functional outputs misses by up to 13.3 ps (``fab_p0_l3_block[55]``, TNS -38.0 ps). The
  reference register of clock ``scan`` that sign-off's procedure picks on the top's reading
  moved from ``u_mgt.g_buffer[1].u_writer.payload[63]`` (release 1.1's top) to
  ``lane_data_p2_l2[26]`` (ECO top): on that reading the mean arrival moved from 478.19 to
  478.23 ps and both registers lie within 0.05 ps of it, but in flat timing the lane register
  sits at 522.2 ps, 44 ps later, since in the top's reading its slice clock net sees the
  partition's pin capacitance only. Flat hold at these outputs then counts against a clock
  44 ps late. The same sessions on release 1.1's top (same partition) read +18.3 ps. The
  target stopped there, so ``flat-bad-input`` and the sessions of ``flat-timing-openroad``
  were not run.
* ``make equivalence-final-eco1``: the equivalence run ended undecided (exit 2) both with
  the base top's synthesis stages as hints and, in a trial run before this one, with the
  patched synthesis's stages. The hints tie the reference's and the netlist's names from one
  synthesis, and neither synthesis matches this pair. No run of the tool proved or refuted the
  ECO netlist; sign-off's ``equiv`` and ``rtl`` refuted it.
* Passed on the ECO top: floorplan and keep-out (0 wires below M5 in the keep-out, utilization
  printed and not judged on the routed database), SLVT 8.7% of 56,569 cells, spare cells (18
  used, the rest spread; the planted faults caught), the flow check, scan shift (36 of 36 and 8
  of 8 chains, and 36 of 36 with captures at X), the four-state run after reset, lane latency,
  slice clock phase (SS 307.4 ps at the top's lane registers and 302.7 ps in the partitions,
  FF 315.0 and 313.6 ps), the clock mux on layout delays, the keep-out placement, the view
  accuracy table and each bad case.

Flat timing on the ECO pair, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func_400g
     - +4.7 / +92.2 / +132.8
     - +18.3 / +12.9 / +8.2
   * - func_4x100g
     - +4.7 / +92.2 / +132.8
     - +18.3 / +12.9 / +8.1
   * - scan_shift
     - +11.5 / +183.4 / +277.3
     - **-13.3** / +12.9 / +7.6

The worst functional setup at SS, +4.7 ps, is the ECO's ``p1_l2_acknowledge`` (trial run 7 read
the same). Port spread at most 21.1 ps (``rxp_p2``, 400G, SS), 53.2 ps in shift.

View accuracy of the top's views at TT (finding 18), from ``build/viewacc/table_top.txt`` of
this run (the ECO top's views against flat timing at the top's ports): functional modes -0.5 to
+0.1 ps (management hold, ``mgt_tdata[40]``, pessimistic; ring hold, optimistic), shift -0.2 to
+3.3 ps (scan hold, optimistic). ``doc/timing_views.rst`` was not renewed from this run: it still
shows release 1.1's pair at SS and FF.

``make ir-sum`` failed on a missing input: it read ``build/signoff/ohp_top``, which this run did
not write. Run by hand (``scripts/ir_sum.py``) on ``build/signoff/ohp_top_eco1`` afterwards it
passed: 0.89% on VDD and 1.31% on VSS at the worst partition pin, as in release 1.1. The target reads the sign-off folder of the top that was signed off
since commit 4a4daa1.

What follows
------------

Release 1.1 stays the current release and the default of every target (commit 4a4daa1);
``make signoff-1.2`` runs release 1.2's sign-off. ``make handoff`` was not run for 1.2, and no
hand-off bundle of 1.2 exists. To close release 1.2 the ECO must leave the shared request gate
alone: for the request bits, a spare NAND2 and inverter between the shared net and the output
register's D pin alone, or a second gate from spares for the group alignment. That adds a NAND2
and an inverter to paths which in the trial runs had as little as 36.7 ps, and needs a new trial
series. The flat shift hold at SS needs a reference pick that does not land on a register whose
arrival in the top's reading differs from flat timing, or margin at those outputs.
