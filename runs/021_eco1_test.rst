Release 1.2: the lock clear check in mode_change
================================================

Release 1.2 clears ``txs_p{P}_l{L}_request`` and ``txs_p{P}_l{L}_acknowledge`` in every core
cycle in which ``txs_p{P}_l{L}_locked`` reads 0, in the top's output stage (*Tofana-OHP
specification*, "Output stage"). The testbench follows in ``eco/eco1/bench.patch``. The reference
model expects CR and CA at the pins only in calendar lock, and every run checks in every core
cycle that ``request`` and ``acknowledge`` read 0 at a lane's pins while its ``locked`` reads 0.
The scenario that exercises the change is the second part of ``mode_change``. ``make
eco1-source`` applied the patch cleanly over the patched RTL (``build/eco1/src``) and over
release 1.1's RTL (``build/eco1/base``).

Why mode_change
---------------

The sign-off tool accepts at most twelve runs in the design description, and release 1.1 has
twelve, so the scenario could not stay a run of its own. It follows the existing steps of
``mode_change``, whose checks are unchanged, and the list of runs is release 1.1's again.

``mode_change`` ends with every lane in calendar lock and sets no change or fault by frame number,
so holding all four ports in reset restarts every stream at the first frame, as after power-up,
and the new scenario's schedules count from there. It also changes modes under port reset
already. ``crc_lock`` was the other candidate, but it simulates 23.9 us, and the scenario's 16 us
would take it past the bench's 40 us watchdog. It also checks counters and status on all 16 lanes in
4x100G, so moving ports into 400G there would have changed its own checks.

The run
-------

The existing part is unchanged: port 0 goes from 400G to 4x100G and back to 400G under port
reset while the other ports run, and the run checks lock, port status and the instance numbers.
At 4,421 ns all four ports go into reset. Ports 0 and 1 restart in 4x100G, and ports 2 and 3 in
400G at rotations 1 and 2, with ``FRAME_ROUNDS`` still at 1. CR and CA are set on every lane once
calendar lock holds, and each is cleared for two frames on half the lanes. Lock is then broken
twice, one multiframe apart. Half the lanes (two of each port) lose frame lock through five
frames without overhead block 1, and the other half lose multiframe lock through two CRC-good
frames with the wrong OMF. In the second round the halves swap. Both rounds end with calendar
lock regained on every lane, and the pins show CR and CA again. A core reset and a port reset of
every port follow, and the ports lock again with CR and CA still sent.

Besides the per-cycle check, the run samples all 16 lanes at fixed points: after each change of
CR or CA in lock, in frame 28 of each round's multiframe, after calendar lock returns, in 30
cycles from the third core cycle of the core reset and from the fifth of the port reset, and
after both resets. The per-cycle check reports the first cycle of each run of bad cycles on a
lane and counts every cycle. The run takes 20.4 us of simulated time (32,701 core cycles), in
which ``locked`` reads 0 in 351,300 lane cycles, at least 21,577 on each lane.

Release 1.1's RTL
-----------------

``make eco1-bench-base`` runs ``mode_change`` over release 1.1's RTL in
``build/eco1/bench_base``. A first call, made while the target still named the separate run,
built the bench there in 827 s and failed on ``unknown run lock_clear``. The second call, with
the target as it stands, found the bench built and took 4.35 s, the run 3.12 s.
``mode_change`` failed, and the target passed::

   10650.736 ns: MISMATCH slice 1 txs request 1 acknowledge 1 while txs locked 0
   10660.111 ns: MISMATCH slice 3 txs request 1 acknowledge 1 while txs locked 0
   10661.986 ns: MISMATCH slice 4 txs request 1 acknowledge 1 while txs locked 0
   10667.611 ns: MISMATCH slice 6 txs request 1 acknowledge 1 while txs locked 0
   ...
   11316.986 ns: MISMATCH slice 0 txs locked 0 request 1 acknowledge 1 after the first lock losses, expected 0 0 0
   ...
   212657 mismatches in run mode_change
   eco1-bench-base: mode_change fails on build/eco1/base as it must

The first mismatch comes 6.2 us after the restart, in the first round of lock losses. None
comes from the existing part of the run. ``request`` or ``acknowledge`` read 1 in 212,609 of the
cycles in which ``locked`` read 0. The bench prints only the first 40 mismatches: 24 from the
per-cycle check and 16 from the sample after the first lock losses, with no mismatch of any other
kind among them.

Patched RTL
-----------

``make eco1-bench`` built the bench over the patched RTL in ``build/eco1/bench`` and ran the
twelve runs of the design description. The target took 801 s of wall time, 28.5 s of it the
runs. All passed. In ``mode_change`` no cycle showed ``request`` or ``acknowledge`` at 1 while
``locked`` read 0. ``workload`` printed the same figures as before the change.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated (ns)
     - Wall (s)
   * - ``workload``
     - pass, 1600 Gb/s
     - 6,124
     - 1.11
   * - ``rotation``
     - pass
     - 9,960
     - 4.77
   * - ``ppm``
     - pass
     - 3,931
     - 2.13
   * - ``mode_change``
     - pass
     - 20,439
     - 3.94
   * - ``crc_lock``
     - pass
     - 23,924
     - 4.05
   * - ``group``
     - pass
     - 8,284
     - 2.10
   * - ``management``
     - pass
     - 14,234
     - 2.71
   * - ``ring``
     - pass
     - 5,488
     - 1.05
   * - ``port_reset``
     - pass
     - 7,750
     - 2.13
   * - ``core_reset``
     - pass
     - 6,830
     - 2.13
   * - ``ring_reset``
     - pass
     - 3,342
     - 0.75
   * - ``scan_capture``
     - pass
     - 24,910
     - 1.67

``crc_lock`` and ``group`` already compared the pins with the model and lose lock with CR or CA
set. With release 1.1's testbench, in a separate build, both failed on the patched RTL:
``txs acknowledge 0, validated CA 1`` on slices 0 and 8 from 1351.4 ns, and
``txs request 0, validated CR 1`` on slices 12 and 13 from 3485.7 ns. The new rule of the model
covers them, and they pass. With an earlier form of the patch, in which the scenario was a run of
its own, the same two runs failed on release 1.1's RTL in a separate build at ``-O0``, where the
other ten passed.

The check's bad case
--------------------

``make eco1-bench-base ECO1_CATCH=build/eco1/src`` runs ``mode_change`` on the patched RTL
(``build/eco1/bench_src``, 640 s, nearly all of it the build). The run passed, and the target
failed as it must::

   eco1-bench-base: mode_change passes on build/eco1/src
   make: *** [scripts/eco1.mk:56: eco1-bench-base] Error 1

Not run
-------

- ``crc_lock``, ``group`` and the other runs were not run over release 1.1's RTL with this form
  of the patch; ``eco1-bench-base`` runs ``mode_change`` only.
- The target's other failure cases, a bench that does not build and a failure without a
  ``while txs locked 0`` line, were not provoked.
- The gate-level netlists of release 1.2, the lane latency bench, the four-state run and
  sign-off were not run with the new testbench.
