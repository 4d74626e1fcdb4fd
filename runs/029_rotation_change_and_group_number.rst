Partition RTL: a change of r and a second block 1 match
=======================================================

Two faults of the partition RTL were found at the top's pins, and each now has a test in the
project's testbench that fails on the RTL of release 1.2 and passes on the repaired RTL. Every
run below is the testbench in Verilator (``tb/run_bench.sh``), on the RTL named in the table.

Causes and repairs
------------------

**A change of r.** In 400G mode the rotator of each slice moves to a new source lane when the PHY
lock takes a new r, but nothing told the slice. Where the new lane's block 1 lay where the slice
expected it, the slice kept frame, multiframe and calendar lock and tagged the new lane's data
blocks with the old lane's calendar. The rotator now marks the first block from a new source
lane, and that block ends the slice's frame lock, counts one lock loss and starts the search
(commit b81f81a). The first repair still tagged that one block from the old calendar, since the
calendar lock followed the frame lock a cycle later. The slice now treats the marked block as
out of lock for the calendar, the CRC check and the overhead positions (commit 9a8ad26).

**Group number.** ``ohp_group_number`` started a transfer into CORE only on a match that came
while its toggle handshake was idle, and dropped a match that came within about four receive
cycles of the last one. It now keeps the newest match and sends it once the handshake is idle
(commit b81f81a). No other transfer into CORE drops a newer value: the port state handshake
sends again whenever its held copy differs, the event synchronizers carry toggles, and the
ring controller answers a busy slot with the busy status.

Tests
-----

The change of r is tested by a phase at the end of the ``rotation`` run: port 0 is taken into
calendar lock in 400G mode with r = 1, with four lanes that each carry their own calendars A and
B, and the far end's instances are then renumbered to r = 3. It checks one lock loss on each
slice, frame lock reading 0 in ``SLICE_STATUS``, relock on the new lane, calendar lock returning
no earlier than frame 19 of the first full multiframe on the new lane, and the source lane of
every data block against the calendar of its client. The second match is tested by a phase at
the end of the ``crc_lock`` run: a second block 1 match comes 1, 2, 3, 4 and 5 blocks after
block 1 on the four slices of port 0, with block 1 taken in search, in confirm and twice in
lock, and ``SLICE_IDS`` is read 40 ns after each. Both were first written as runs of their own
(``rotation_change`` and ``group_number``, the names in the table below) and then folded into
those two runs, so that the testbench keeps its 12 runs, with every check kept.

The reference model takes the new r five blocks after the block that completes PHY lock, as the
RTL does, and the first block from the new lane ends frame lock. Two existing runs changed with
it: ``rotation`` makes its first lock check a frame later and ``scan_capture`` starts its 400G
lanes a frame earlier, because the slices of the 400G ports lose their first candidate when PHY
lock sets r.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - release 1.2's RTL (6339681)
     - first repair (b81f81a)
     - repaired RTL (9a8ad26)
   * - ``rotation_change``
     - FAIL, 37,492 mismatches, 8,144 of 55,412 data blocks with a client of another lane,
       no lock loss on any slice
     - FAIL, 12 mismatches, 4 of 6,428 data blocks with a client of another lane (the first
       block from the new lane on each slice)
     - PASS, 0 of 6,424, lock lost at the 5th block after the block that completes PHY lock
       on all four slices
   * - ``group_number``
     - FAIL, 15 mismatches, the older group read in 4 of 4 trials at gaps 1 to 3, 3 of 4 at
       gap 4 and none at gap 5
     - PASS, the newer group in 20 of 20 trials
     - PASS
   * - other 12 runs
     - not run
     - ``rotation`` and ``scan_capture`` fail on blocks not delivered until the model had
       the lock loss
     - PASS

Lines from the runs on release 1.2's RTL:

.. code-block:: text

   MISMATCH slice 0 LOCK_LOSSES after the change of r at 102 reads 00000000, expected 00000001
   MISMATCH slice 0 SLICE_STATUS frame lock never read 0 after the change to rotation 3
   MISMATCH slice 0 kept calendar lock through the change of r
   FIGURE foreign_client_blocks 8144 of 55412
   MISMATCH slice 0 SLICE_IDS group 0a000 with a match 1 blocks after block 1 in search, expected e0010

and on the first repair:

.. code-block:: text

   MISMATCH slice 0 delivered 1001445036687ee5d from lane 3 with client 8044 of lane 1's calendar
   FIGURE foreign_client_blocks 4 of 6428

After the fold the 12 runs pass on the repaired RTL (commit 6419e98), in 18.4 s of wall time
together (``rotation`` 4.90 s, ``crc_lock`` 2.62 s). ``make bench-repair-base`` runs ``rotation``
and ``crc_lock`` on the repaired tree with ``tests/cases/bench_repair_base.patch``, which puts
back release 1.2's partition RTL, and passes only when the two phases fail on the lines above
(79,876 mismatches in ``rotation``, 16 in ``crc_lock``: the older group at gaps 1 to 4 on slices
0 to 3, none at gap 5). With an empty patch both runs pass and the target fails, as it must
(``bench-repair-base: rotation passes on build/empty.patch``).

The phase of ``rotation`` printed the block that ends frame lock by reading ``frame_lock`` and
``classified_block`` inside the slices. The final netlist has no such names, so sign-off's
power and gate runs could not build the bench (``Can't find definition of 'g_lane'``), and the
probe was taken out (commit 4459fac). The figure above comes from the runs that printed it.

Open
----

On release 1.2's RTL the earlier phases of ``rotation`` fail too, on lines that the target
allows by pattern on any slice (``txs locked 1, calendar lock 0`` and blocks delivered with
nothing expected), so a line of that form from the folded phase would also be accepted. The bench
prints the first 40 mismatch lines of each phase and counts the rest. At a gap of 4 blocks the older group number is caught in 3 of 4 trials, because the handshake's
length depends on the phase between the lane and core clocks; the phases are fixed, so the
result repeats. A match that itself arrives while the slice searches is not covered (the search
trial's second match arrives in confirm).
