Release 1.2: the group alignment through lock losses in the group run
======================================================================

Record 023 found that the ECO top also gates the group alignment's ``request_q`` of each lane
with its ``locked``, and that neither the bench nor sign-off's gate simulation saw it. Release
1.2 must leave the group alignment as in release 1.1 (*Tofana-OHP specification*, "Output
stage"). ``eco/eco1/bench.patch`` now extends the ``group`` run, and ``make eco1-bench-shared``
shows that the run fails with the gate of record 023 written into the RTL.

What the gate changes
---------------------

A lane's gated request differs from the partition's only while the lane's ``locked`` reads 0,
and in the same cycle ``locked_q`` of that lane takes its group out of ``all_locked``. The
group is not ready from the next cycle on, so the gated bit's effect on ``all_set`` and
``all_clear`` never reaches ``group_ready``, and every other member's arm is the same with and
without the gate. What differs is the arm of the lane
itself in the first cycle after its ``locked`` falls: ``group_ready`` still holds from the cycle
before, and the arm register takes ``request_q ^ calendar_q`` with the gated request at 0.
With CR = 1 and calendar B in use, arm reads 0 without the gate and 1 with it, for one core
cycle. After the lane regains lock both requests read 1 again before the group is ready.

That lane has no calendar lock, so its slice takes no decision at a multiframe boundary, and
no ``switch``, ``unarmed``, alarm or fabric word changes. The only place outside the top's
logic that shows the pulse is arm in the lane's ``SLICE_STATUS`` (bit 7, arm as seen by the
slice), where it lasts one or two core cycles. The bench reaches nothing inside the design, so
it reads that register. In a scratch copy with probes on the patched RTL and the gate, not
committed, the pulse reached ``SLICE_STATUS`` about 7 ns after the lock loss at the lane pins,
and a read's register sample came about 4 ns after its ring slot. A read catches the pulse only
when its slot falls on it, about one read in four.

The run
-------

The release 1.1 part of ``group`` is unchanged and ends at 8,284 ns. All four ports then go
into reset and restart, ports 0 and 1 in 4x100G and ports 2 and 3 in 400G at rotations 3 and 1,
with every lane sending CR = 1 and C = 1 from its first frame, so that calendar B is in use from
calendar lock on and no group is armed. Group g (``INSTANCE_GROUP`` = 8 + g) holds slice g of a
4x100G port and slice g + 8 of a 400G port, with ``GROUP_WINDOW`` at 64 and the alarms cleared.

In each of multiframes 1 to 3, one member of every group loses lock in frame 22 + g and regains
calendar lock at frame 19 of the next multiframe, the two members taking turns. Multiframe 1
breaks multiframe lock only (two CRC-good frames with the wrong OMF), since calendar lock first
comes at its frame 19 and a missing overhead block 1 there would hold it off. In multiframes 2
and 3 four lanes each lose frame lock (five frames without overhead block 1), two in each mode,
and the other four lose multiframe lock. That is 24 lock losses, 16 of multiframe lock and 8 of
frame lock, 12 on each mode.

After each loss in the reference model, the bench reads the lane's ``SLICE_STATUS`` once and
compares arm with the model's group arm, which is 0 throughout. The wait from the loss to the
read grows by 0.5 ns from one loss to the next, through a ring period. Once every lane is back
in calendar lock, all lanes send CR = 0 and then C = 0, and every group switches back to
calendar A at the next boundary without an alarm. The run ends with the model's and the slices'
status on every lane and ``GROUP_ALARM`` at 0. The per-cycle check of ``request`` and
``acknowledge`` against ``locked`` runs throughout, as in every run.

The run now takes 23.3 us of simulated time (37,342 core cycles) against 8.3 us before, below
the bench's 40 us watchdog, and the list of runs stays at twelve.

The case
--------

``tests/cases/eco1_group_request_gated.patch`` applies over the patched RTL and feeds the group
alignment ``part_request & part_locked``, the function of record 023's shared gate.
``make eco1-bench-shared`` copies the sources with both ECO patches and the case into
``build/eco1/shared/src``, runs ``group`` on the patched RTL, which must pass, and then on the
copy, which must end in ``BENCH FAIL`` with at least one read of arm at 1 after a lock loss. A run
that does not end in its verdict, ends on the watchdog or runs longer than 1,800 s fails the
target, and so does a pass.

Results
-------

Before the change, all twelve runs of the patched bench passed with the case applied, in 18.9 s
in the simulator.

``make eco1-bench-shared`` passed. On the patched RTL ``group`` passed, 24 reads of arm all at
0 (3.75 s of wall time). On the case it failed with five mismatches, all from the new read, and
none of any other kind (3.01 s); the target took 7.6 s in all::

   11514.271 ns: MISMATCH slice 1 SLICE_STATUS arm 1 after a lock loss, expected 0
   11722.271 ns: MISMATCH slice 3 SLICE_STATUS arm 1 after a lock loss, expected 0
   15448.271 ns: MISMATCH slice 6 SLICE_STATUS arm 1 after a lock loss, expected 0
   18478.271 ns: MISMATCH slice 10 SLICE_STATUS arm 1 after a lock loss, expected 0
   19020.271 ns: MISMATCH slice 7 SLICE_STATUS arm 1 after a lock loss, expected 0
   5 mismatches in run group
   eco1-bench-shared: group fails on tests/cases/eco1_group_request_gated.patch as it must, arm read 1 5 times

The same target with ``ECO1_SIMULATOR=`` empty, in the bench's own Verilator build, gave the
same five mismatches at the same times, and took 12 min 21 s, almost all of it the two builds
(2.63 s and 2.93 s of runs). The losses caught are three of multiframe lock on 4x100G lanes, one of
frame lock on a 4x100G lane and one of frame lock on a 400G lane.

The target itself failed where it must: with a case that changes only white space (``group``
passed on the copy), with a simulator that does not run (``group`` did not pass on the patched
RTL) and with a limit of 2 s.

``make eco1-bench`` built the bench over the patched RTL and ran the twelve runs: all passed,
``group`` in 2.68 s, the twelve in 17.6 s of wall time, and the target in 5 min 40 s.
``make eco1-bench-base`` still fails ``mode_change`` on release 1.1's RTL as it must (5 min
33 s).
``make eco1-bench-check``, sign-off's ``lock``, ``design`` and ``bench`` on the ECO's
configuration, passed, with ``bench`` at 37 of 37 items in 44 s.

With the ring clock's phase at 270, 770, 1,270 and 1,770 ps and the core clock's at 110, 310 and
510 ps, in a scratch copy of the bench, the patched RTL passed ``group`` in all twelve settings,
and the case gave 3 to 10 reads of arm at 1 (5, 6, 6, 8, 3, 10, 7, 4, 6, 6, 5 and 7), never any
other mismatch. Seeds 1, 2, 3 and 7 gave 5 each, since no loss depends on a random value.

What it leaves open
-------------------

The catch rests on where the ring slots fall against a pulse of one core cycle, so a change in
the ring path or in the lane pipeline can move the count; 24 reads left at least 3 in the
settings above. The run has not been run in sign-off's gate simulation on the ECO netlist of
record 023, which holds the same function in gates.
