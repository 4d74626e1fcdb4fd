Release 1.1: rebuild, candidate sign-off and the release runs
=============================================================

Release 1.1 carries the changes of records 012 to 016 on the RTL frozen at commit fa84268: the
inverter pairs in the slice clock trees of both levels, the top's partial blockages and
global-route settings, the chain outputs' hold margin, the top's abstract with the keep-out open
below M5, and the top's timing views for every mode. Both levels were rebuilt from an empty build
folder in a clean checkout, taken through sign-off once as a candidate, corrected in the top's
routed-layout repair, and run through ``signoff run --release``. The partition passes. The top
fails on one item, its static drop on VDD, so release 1.1 is not released.

Candidate
---------

The candidate is commit 8530641. ``make signoff SIGNOFF_ARGS=--release`` was started in a clean
checkout of it with an empty build folder and built both levels at 8 threads: the partition in
about 5 minutes and the top in 18, with the partition's GDS
``f5e78790728256b6dfcda0291656ce0b08c7ed2255d2f866b55ed7e85eaece40`` and the top's
``c7e121c7cd66aa722d211034acd6da073f97583b8fa5dbff95fefe16d7285dca``. The run was held before its
sign-off stage, because the figures of both levels had moved more than the 2% that sign-off's
record item allows against ``runs/signoff.csv`` (the top's wire length by 5%, the partition's
power by 8%), so a release run could not pass before the figures were recorded. It was stopped
once the candidate's top had to be built again.

The candidate was then signed off with ``--record``:

- ``ohp_port``, whole run: ``SIGNOFF PASS ohp_port: 27 passed``.
- ``ohp_top``, with ``--only size,placement,routing,power,slack,exceptions,sdc,constrained``:
  ``slack`` failed on hold in ``scan_shift`` at FF, 11 of 23,505 endpoints short by 12.6 ps in
  all, the worst ``ring_in_data[15]`` into ``u_ring_ctrl.hold_data[15]`` at -2.2 ps and
  ``mgt_tready`` at -2.2 ps. ``size``, ``placement``, ``power`` and ``routing`` passed, and the
  run was stopped before ``exceptions``, ``sdc`` and ``constrained`` had ended.

.. code-block:: text

   FAIL  slack        62 of 63 items passed, 886 s
           fail hold/scan_shift/FF: -0.002181 ns (at least 0), ring_in_data[15] to u_ring_ctrl.hold_data[15]$_DFFE_PP_/D; 11 of 23505 endpoints miss, by 0.01256 ns in all

The hold budget of these inputs in shift counts from the register nearest the shift clock's
mean arrival. Sign-off picked ``u_regs.g_instance[6].u_dropped.nibble_full[2]`` at 287.0 ps,
where the ring controller's registers take the clock at 336.5 ps, behind the ring's own test
clock mux. The repair stage's own pick had left every one of them above its 4 ps margin, so the
picks lie at least 6.2 ps apart, as they did at the chain outputs (record 014).

The own checks that ran on the candidate passed, apart from flat timing, which failed at SS in
every mode on recovery from ``core_rst_n`` into P0's write_cleared flags (-20.6 ps, two
endpoints) and on the port spread of ``rxl_p3_l2`` (28.4 ps, limit 25) in ``func_4x100g``. Both
are traced in record 017.

Repair margins
--------------

Commit 4f9ddc7 adds two items to the top's margin file that the routed-layout repair reads
(``flow/ohp_top/eco_port_margins.tcl``), each with its derivation in a comment:

- the ring inputs and ``mgt_tready`` in shift, held 17 ps beyond the repair margin, the same
  margin as the chain outputs,
- ``core_rst_n`` to the partitions' ``core_rst_n`` pins bounded at 475 ps in every mode, so that
  the top's part of the path leaves the partition's part inside the 625 ps of flat timing.

The partition did not change. The top was built again from that commit, the repair stage's
report reading:

.. code-block:: text

   eco before   slow                   setup -25.0
   eco before   scan_shift_fast        hold -58.7
   eco after    slow                   setup 7.5
   eco after    scan_shift_fast        hold 4.2

Its GDS is ``7a3b4413f4575ba450c9ce4892e0226ad591200a08d5387e551155e35d34a008``. The partition's
figures (commit 7788371) and then the top's (commit b6086f8, from a run with ``--only
size,placement,routing,power,slack``, which passed) were recorded in ``runs/signoff.csv``.

Release runs
------------

The partition's release run was made from commit 7788371 and the top's from commit b6086f8,
which differ in records and in the top's rows of ``runs/signoff.csv`` only. Both read the GDS
files above.

.. code-block:: text

   SIGNOFF PASS ohp_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ohp_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   FAIL  ir           1 of 2 items passed, 1448 s
           fail drop/VDD: 1.0633 % (at most 1), 7.44 mV at u_port0 (77.61, 48.045)

The top's drop on VDD stands at the partitions' supply pins, where the partitions' current
enters, 7.44 mV at each of the four. The top's run takes each partition's power from the
partition's own sign-off: 31.25 mW on the bench workload, where release 1.0 had 28.99 mW. The
inverter pairs of record 012 raised the partition's clock power, and the drop grew in proportion,
from 0.99% in record 011. VSS passes at 0.78%. The summed drop through both levels stays inside
2% (``make ir-sum``: 1.52% on VDD, 1.76% on VSS), but the top's own share of 1% is exceeded. The
item is listed in ``signoff/pending``. Denser M7 straps or V6 cuts over the partition column would
shorten the partitions' M6 pins between feeds, and were not tried in this release.

Slack of the release runs (TNS 0 throughout):

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS, SS / TT / FF (ps)
     - TNS
     - Hold WNS, SS / TT / FF (ps)
   * - ``ohp_port``
     - ``func_400g``
     - +4.4 / +105.7 / +157.1
     - 0
     - +21.1 / +14.0 / +9.8
   * - ``ohp_port``
     - ``func_4x100g``
     - +4.4 / +105.7 / +157.1
     - 0
     - +21.1 / +14.0 / +9.8
   * - ``ohp_port``
     - ``scan_shift``
     - +114.2 / +277.1 / +364.0
     - 0
     - +21.1 / +12.3 / +6.9
   * - ``ohp_top``
     - ``func_400g``
     - +10.7 / +101.3 / +147.9
     - 0
     - +15.7 / +10.6 / +8.6
   * - ``ohp_top``
     - ``func_4x100g``
     - +10.7 / +101.3 / +147.9
     - 0
     - +15.7 / +10.6 / +5.0
   * - ``ohp_top``
     - ``scan_shift``
     - +72.2 / +261.8 / +355.6
     - 0
     - +15.7 / +10.6 / +8.0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ohp_port``
     - ``ohp_top``
   * - die
     - 131.22 x 65.61 um, 8,609.3 um2
     - 264.80 x 331.00 um, 87,646.7 um2
   * - cells in sign-off's count
     - 30,654
     - 56,402 (140,979 over all levels)
   * - clock slew
     - 26.0 ps
     - 22.8 ps
   * - static drop, VDD / VSS
     - 0.46% / 0.98%
     - 1.06% (fails) / 0.78%
   * - power on the bench workload, TT
     - 31.3 mW
     - 308.9 mW
   * - router violations, DRC deck, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - mutants caught, all / control
     - 93.3% / 95%
     - 96.7% / 80%


Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Overflow (tracks)
     - ``ohp_top`` 1.0
     - ``ohp_top`` 1.1
     - ``ohp_port`` 1.0
     - ``ohp_port`` 1.1
   * - first routes
     - 60,096
     - 42,730
     - n/a
     - 3,154
   * - after the rip-up rounds
     - 1,445
     - 42
     - 5
     - 3
   * - handed to detailed routing, after repair
     - 2,263
     - 33
     - n/a
     - 1
   * - router violations at the end
     - 0
     - 0
     - 0
     - 0

The top's remaining overflow lies on M6 (41 of the 42 tracks after the rounds) at SRAM column 0's
pin edge beside P2 and in the strip between them, where record 013 left 14 tracks on a build at
4 threads. The inverter pairs of record 012 added 210 cells to the top's trees, and the release
build met the same hot spot with 33 tracks after repair. The map is
``doc/images/ohp_top_congestion.png``, drawn from this build and from release 1.0.

Own checks on the release pair
------------------------------

All ran with ``make -k own-checks`` on the release build, apart from the summed IR drop, which
ran after both sign-offs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (both levels), spare cells, SLVT share
     - pass
   * - flow check, every mode (``port-flow-check``, ``top-flow-check``)
     - pass
   * - scan shift, every chain, with its bad cases, and the X run with its bad case
     - pass
   * - four-state after reset, RTL and routed netlists, both modes, with its bad cases
     - pass (10 passed)
   * - lane pin to FIFO write, and the added-stage fault
     - 6 cycles in every run; the fault is caught
   * - flat timing (router's reference pick) and its bad inputs
     - fails on one item, the port spread of ``rxl_p3_l2`` in ``func_4x100g`` at SS
       (28.4 ps against 25, record 017); every other item passes; the bad inputs fail as they must
   * - flat timing (openroad's reference pick) and its bad input
     - fails on the same item alone; the chain outputs keep at least +25.3 ps of hold at FF in shift (``scan_out[23]``), against +29.8 ps with the router's pick; the bad input fails as it must
   * - view accuracy, both levels' views, with its bad cases
     - pass; the table is in ``doc/timing_views.rst``
   * - keep-out placement against the new abstract, and against the closed one
     - no overlapping shapes; 14 overlapping shape pairs against the closed abstract
   * - slice clock phase at every register, with its bad cases
     - pass: SS 308.5 ps at the top's lane registers and 304.4 ps in the partitions, FF
       314.8 ps and 314.0 ps
   * - clock mux bench on the layout's delays, with its bad cases
     - pass: at SS 303.8 ps at the mux outputs, 303.2 ps at the partitions' slice clock pins and 308.6 ps at the lane registers, at FF 314.3, 314.0 and 314.4 ps; slowest switch 6.75 cycles; the bad cases fail as they must
   * - summed IR drop
     - pass: 1.52% on VDD (top 1.06% and partition 0.46%) and 1.76% on VSS (0.78% and 0.98%), limit 2%

Hand-off
--------

``make handoff`` and ``make check-handoff`` ran in the same checkout on the judged pair:
``check_handoff: PASS`` over 46 files (26 of the top, with its nine views, and 20 of the
partition), the keep-out items reading no obstruction on M1 to M4 and 60.3, 323.9 and 130.6 um2
on M5, M6 and M7, all over the layout's own shapes. ``MANIFEST.sha256`` hashes to
``b10d2fc9a5d854c105e41504690a1b5214763b92a3df6eb0f7f3e217e73c2102``. The 17 damaged copies of
``make check-handoff-bad`` (four keep-out and three view cases among them) and the two of ``make
handoff-sdc-bad`` each failed on their own item. The bundle holds a top that has not passed its
release run.

Continuous integration
----------------------

``.ci/run`` passed in a clean clone of commit 736b478 (the pending rows added), in 31 minutes at
low priority beside the end of the top's release run and the hand-off, and built the same two GDS
files.

Not run, and open
-----------------

- The top's release run fails on its VDD drop (1.063%, limit 1%). Release 1.1 is not released,
  and release 1.0 stays the signed-off release.
- Flat timing lists one miss, the port spread of ``rxl_p3_l2`` (record 017).
- The top hands 33 tracks of global-route overflow to the detailed router.
- ``make signoff`` was not run end to end as one command on a release commit. It was started in a
  clean checkout of the candidate and stopped during its own checks. Its parts were then run in
  the same checkout: both layouts from an empty build folder, the top again after commit 4f9ddc7,
  ``make -k own-checks`` on the release pair, both sign-offs and ``make ir-sum``.
- The partition's release run was made from commit 7788371 and the top's from b6086f8, so the two
  runs read different copies of ``runs/signoff.csv``, which differ in the top's rows only.
