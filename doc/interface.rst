================================
Tofana-OHP ports and registers
================================

The chip sees Tofana-OHP at the pins of ``ohp_top``. The sixteen receive lanes
and their clocks enter on the west edge, the fabric bus leaves on the east edge,
management, transmit-side status and the register ring sit on the north edge,
and scan on the south edge. The partition ``ohp_port`` is hardened once and
placed four times, so its pins are specified here too, together with the
registers and the outcome wherever two requests can meet on one address or
resource. The behaviour behind the ports, the block and overhead formats and the
lock rules are defined in *Tofana-OHP specification*. In the tables P and L run
from 0 to 3, and instance i is 4P + L.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 7 14 42

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``rx_p{P}_clk``
     - in
     - 1
     - west
     -
     - 400G receive clock of port P (RXP)
   * - ``rx_p{P}_l{L}_clk``
     - in
     - 1
     - west
     -
     - 100G lane clock (RXL)
   * - ``rx_p{P}_l{L}_data``
     - in
     - 66
     - west
     - slice clock (P, L)
     - one 66b block per cycle, sync header in [65:64]
   * - ``rx_p{P}_rst_n``
     - in
     - 1
     - west
     - async
     - port reset, active low
   * - ``rx_p{P}_mode_400g``
     - in
     - 1
     - west
     - static
     - 1 runs port P as one 400G PHY, 0 as four 100G PHYs
   * - ``fab_p{P}_l{L}_block``
     - out
     - 66
     - east
     - ``core``
     - data block
   * - ``fab_p{P}_l{L}_client``
     - out
     - 16
     - east
     - ``core``
     - client ID of the block
   * - ``fab_p{P}_l{L}_valid``
     - out
     - 1
     - east
     - ``core``
     - block and client are valid in this cycle
   * - ``fab_p{P}_l{L}_multiframe``
     - out
     - 1
     - east
     - ``core``
     - first data block after a multiframe boundary
   * - ``core_clk``
     - in
     - 1
     - east
     -
     - CORE clock, 1.6 GHz
   * - ``core_rst_n``
     - in
     - 1
     - east
     - async
     - core reset, active low
   * - ``txs_p{P}_l{L}_calendar``
     - out
     - 1
     - north
     - ``core``
     - calendar in use of the last word delivered by the slice (0 = A, 1 = B)
   * - ``txs_p{P}_l{L}_request``
     - out
     - 1
     - north
     - ``core``
     - CR from the last CRC-good frame, 0 while ``locked`` is 0
   * - ``txs_p{P}_l{L}_acknowledge``
     - out
     - 1
     - north
     - ``core``
     - CA from the last CRC-good frame, 0 while ``locked`` is 0
   * - ``txs_p{P}_l{L}_locked``
     - out
     - 1
     - north
     - ``core``
     - calendar lock
   * - ``txs_group_alarm``
     - out
     - 8
     - north
     - ``core``
     - ``GROUP_ALARM``, one bit per group
   * - ``mgt_tdata``
     - out
     - 64
     - north
     - ``core``
     - payload of a management block
   * - ``mgt_tvalid``
     - out
     - 1
     - north
     - ``core``
     - beat valid
   * - ``mgt_tready``
     - in
     - 1
     - north
     - ``core``
     - beat accepted
   * - ``mgt_tlast``
     - out
     - 1
     - north
     - ``core``
     - last block of a message
   * - ``mgt_tid``
     - out
     - 4
     - north
     - ``core``
     - instance 4P + L
   * - ``mgt_tuser``
     - out
     - 1
     - north
     - ``core``
     - 1 when the block is a control block (sync header 2'b10)
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - RING clock, 500 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_response``, ``ring_in_write``
     - in
     - 1 each
     - north
     - ``ring``
     - slot arriving from the ring
   * - ``ring_in_node``
     - in
     - 4
     - north
     - ``ring``
     -
   * - ``ring_in_address``
     - in
     - 12
     - north
     - ``ring``
     -
   * - ``ring_in_data``
     - in
     - 32
     - north
     - ``ring``
     -
   * - ``ring_in_status``
     - in
     - 2
     - north
     - ``ring``
     -
   * - ``ring_out_*``
     - out
     - as ``ring_in_*``
     - north
     - ``ring``
     - slot leaving toward the ring
   * - ``ring_node_id``
     - in
     - 4
     - north
     - static
     - node number of this block on the ring, strapped
   * - ``scan_clk``
     - in
     - 1
     - south
     -
     - scan shift clock, 200 MHz
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - south
     - static
     - 0 in functional use
   * - ``scan_in``
     - in
     - 36
     - south
     - ``scan``
     - [3:0] top chains, [4 + 8P + c] chain c of partition P
   * - ``scan_out``
     - out
     - 36
     - south
     - ``scan``
     - numbered as ``scan_in``

The slice clock of (P, L) is ``rx_p{P}_clk`` in 400G mode and
``rx_p{P}_l{L}_clk`` in 4x100G mode. ``scan_out`` is driven 0 in the RTL and
carries the chains once they are stitched.


Partition ports
===============

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 12 51

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_l{L}_clk``
     - in
     - 1
     -
     - slice clock L from the top's slice mux
   * - ``rx_l{L}_data``
     - in
     - 66
     - ``rx_l{L}_clk``
     - lane L block from the top's lane input register
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - port reset
   * - ``rx_mode_400g``
     - in
     - 1
     - static
     - 1 for 400G mode
   * - ``core_clk``
     - in
     - 1
     -
     - CORE clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``fab_l{L}_block``
     - out
     - 66
     - ``core``
     - block of the word delivered
   * - ``fab_l{L}_client``
     - out
     - 16
     - ``core``
     - client ID (0 for management words)
   * - ``fab_l{L}_valid``
     - out
     - 1
     - ``core``
     - data block
   * - ``fab_l{L}_multiframe``
     - out
     - 1
     - ``core``
     - multiframe marker
   * - ``fab_l{L}_management``
     - out
     - 1
     - ``core``
     - management block or abort marker, with ``valid`` low
   * - ``fab_l{L}_abort``
     - out
     - 1
     - ``core``
     - one-cycle pulse with ``management``, an open management message was
       cut (the block carries no meaning)
   * - ``txs_l{L}_calendar``
     - out
     - 1
     - ``core``
     - calendar in use of the last word delivered, held
   * - ``txs_l{L}_request``
     - out
     - 1
     - ``core``
     - CR from CRC-good frames, synchronized, and follows the slice through a
       core reset
   * - ``txs_l{L}_acknowledge``
     - out
     - 1
     - ``core``
     - CA from CRC-good frames, synchronized, and follows the slice through a
       core reset
   * - ``txs_l{L}_locked``
     - out
     - 1
     - ``core``
     - calendar lock, synchronized, and follows the slice through a core
       reset
   * - ``grp_l{L}_arm``
     - in
     - 1
     - ``core``
     - arm from the group alignment, synchronized in the slice
   * - ``grp_l{L}_switch``
     - out
     - 1
     - ``core``
     - one-cycle pulse with the first word under an armed calendar change
   * - ``grp_l{L}_unarmed``
     - out
     - 1
     - ``core``
     - one-cycle pulse, C changed while not armed
   * - ``reg_valid``
     - in
     - 1
     - ``core``
     - access strobe, one access per cycle, may be high in consecutive cycles
   * - ``reg_write``
     - in
     - 1
     - ``core``
     - 1 for a write
   * - ``reg_address``
     - in
     - 6
     - ``core``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``core``
     - write data
   * - ``reg_rvalid``
     - out
     - 1
     - ``core``
     - two cycles after ``reg_valid``, for reads and writes
   * - ``reg_rdata``
     - out
     - 32
     - ``core``
     - read data, 0 for writes
   * - ``reg_rounds``
     - in
     - 10
     - static
     - ``FRAME_ROUNDS`` (1 to 1023, 0 taken as 1), taken by each slice during
       port reset
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static
     -
   * - ``scan_in``
     - in
     - 8
     - ``scan``
     - chains, unused in the RTL
   * - ``scan_out``
     - out
     - 8
     - ``scan``
     - driven 0 in the RTL, chains after stitching

``LANES`` is 4, and the ports stay as listed for smaller values, with the
outputs of the missing lanes tied to 0.


Fabric interface
================

The fabric outputs have no backpressure. ``valid`` is high for one core cycle
per data block, and ``block``, ``client`` and ``multiframe`` carry meaning only
in that cycle. Blocks of one lane leave in the order in which they arrived, with
none lost or repeated, and lanes are independent of each other. Because CORE is
faster than the slice clocks, ``valid`` is low in at least 2.3% of the cycles
of a lane. Data blocks reach the fabric only in calendar lock. The
``multiframe`` bit is set on the first data block after each multiframe
boundary, which is also the block on which a calendar change takes effect.

At the partition the same word also carries ``management`` and ``abort``, and
``grp_l{L}_switch`` or ``grp_l{L}_unarmed`` pulses in the cycle of the word that
carries the change. The top removes management words from the fabric bus.

The ``txs`` outputs are levels synchronized into CORE. ``request`` and
``acknowledge`` come from CRC-good frames. At the top's pins both read 0 in
every core cycle in which ``locked`` of the same lane reads 0, and in the other
cycles they carry CR and CA of the last CRC-good frame. The partition's
``txs_l{L}_request`` and ``txs_l{L}_acknowledge`` keep their values across a
lock loss until a port reset, and the top's output stage masks them with
``locked``. ``txs_calendar`` changes with the first word delivered under a new
calendar and keeps its value while no word is delivered.


Management stream
=================

The management readout is an AXI4-Stream master on ``core_clk``. A packet is one
whole management message, from its start block to its terminate block, and
each beat carries one block.

================ ==================================================================
Signal           Content
================ ==================================================================
``mgt_tdata``    payload [63:0] of the block
``mgt_tuser``    1 for a control block (the start and terminate blocks), 0 for data
``mgt_tlast``    1 on the terminate block
``mgt_tid``      instance 4P + L that received the message
================ ==================================================================

A beat is held stable while ``mgt_tvalid`` is high and ``mgt_tready`` low.
``mgt_tvalid`` does not depend on ``mgt_tready``, and it may go low between two
beats of one packet. Packets of different instances are never interleaved.
Messages of one instance leave in the order in which they were committed, and
the order between instances follows the round-robin at each pick, so a test
checks order per ``mgt_tid``. A packet has 2 to 56 beats. Each packet equals a
message that was received. A message that was dropped does not appear at all.
The buffer words of a message are freed in the core cycle after the last beat
of its packet is accepted, so a buffer fills while ``mgt_tready`` is held low
and the next messages of that instance are dropped. With U the words of committed messages not yet freed, block k
(counted from 0) of a message is stored when U + k + 2 ≤ 256. For example,
with ``mgt_tready`` held low, nine messages of 30 blocks, then one of 3 and
then one of 30 leave the first eight and the 3-block message stored (252
words), and the ninth and the last are dropped.

In the buffer each message is preceded by a header word, which is read first and
not sent.

======== ===================================================================
Bits     Header word field
======== ===================================================================
[7:0]    number of blocks n, 1 to 56
[63:8]   bit 8 + k is 1 when block k is a control block
======== ===================================================================


Ring
====

Each ring cycle carries one slot.

========== ======= =============================================================
Field      Width   Meaning
========== ======= =============================================================
valid      1       the slot carries a request or response
response   1       0 for a request, 1 for a response
write      1       1 for a write
node       4       destination node of a request, answering node of a response
address    12      register word address
data       32      write data of a request, read data of a response
status     2       of a response, see below
========== ======= =============================================================

====== ==================================
Status Meaning
====== ==================================
0      OK
1      core in reset
2      busy
3      no such register
====== ==================================

Each slot passes from ``ring_in_*`` to ``ring_out_*`` through one register
stage (one ring cycle) unless one of these rules changes it.

- A request (``valid`` = 1, ``response`` = 0) whose ``node`` equals
  ``ring_node_id`` is handled here.

  - If the core reset is set, as RING sees it, the slot is turned in place into a
    response with status 1 and data 0.
  - Otherwise, if the controller is busy, the slot is turned in place into a
    response with status 2 and data 0.
  - Otherwise the request is taken and the slot leaves empty (``valid`` = 0).

- An in-place response keeps ``write``, ``node`` and ``address`` of the request.
- When an access ends, its response (``response`` = 1, ``write`` and
  ``address`` of the request, ``node`` = ``ring_node_id``, read data or 0,
  status 0 or 3) leaves in place of the next empty slot.
- Responses, whatever their node, and requests for other nodes pass unchanged.

The controller is busy from the cycle in which it takes a request until its
response has left. The response leaves only once the handshake with CORE is
idle again, so a master that waits for each answer never sees busy. The other fields of
an empty slot carry no meaning.


Registers
=========

Registers are 32 bits wide and addressed by word. Bits not listed read 0 and
ignore writes. A write to a read-only register has no effect and is answered
with status 0. An address outside the map (0x005 to 0x00F, 0x040 to 0x0FF and
0x200 to 0xFFF) answers a read or a write with status 3 and data 0. The access types are RO (read only), RW, RW1C (a 1 written clears
the bit) and RC (read only, and any write clears the whole register).

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0A7E_0100
     - [31:0] design identifier
   * - 0x001
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] no function
   * - 0x002
     - ``FRAME_ROUNDS``
     - RW
     - 1023
     - [9:0] rounds R per overhead block interval. Reads back as written. The
       partitions receive 0 as 1. A port takes the value at its next port
       reset.
   * - 0x003
     - ``GROUP_WINDOW``
     - RW
     - 64
     - [7:0] core cycles within which all members of a group must switch
   * - 0x004
     - ``GROUP_ALARM``
     - RW1C
     - 0
     - [7:0] one sticky alarm bit per group
   * - 0x010 + i
     - ``INSTANCE_GROUP[i]``
     - RW
     - 0
     - [3] member, [2:0] group of instance i
   * - 0x020 + i
     - ``MGT_DROPPED[i]``
     - RC
     - 0
     - [15:0] dropped messages of instance i, saturating at 0xFFFF
   * - 0x030 + i
     - ``MGT_MESSAGES[i]``
     - RC
     - 0
     - [15:0] committed messages of instance i, saturating at 0xFFFF
   * - 0x100 + 0x40P + a
     - partition P register a
     -
     -
     - a = 0x00 to 0x3F, reached over the partition's ``reg_*`` bus

All addresses from 0x100 to 0x1FF belong to a partition and answer with
status 0. As an example, ``CRC_ERRORS`` of port 1, slice 2 is at
0x100 + 0x40 + 8 × 2 + 1 = 0x151.

Partition registers
-------------------

Slice L uses addresses 8L to 8L + 7. With ``LANES`` below 4 the registers of
the missing slices read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 8 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 8L + 0
     - ``SLICE_STATUS``
     - RO
     - 0
     - [0] frame lock, [1] multiframe lock, [2] calendar lock, [3] calendar in
       use, [4] CR, [5] CA, [6] RPF, [7] arm as seen by the slice
   * - 8L + 1
     - ``CRC_ERRORS``
     - RC
     - 0
     - [15:0] frames with a failed CRC, saturating at 0xFFFF
   * - 8L + 2
     - ``LOCK_LOSSES``
     - RC
     - 0
     - [15:0] frame lock losses, saturating at 0xFFFF
   * - 8L + 3
     - ``SLICE_IDS``
     - RO
     - 0
     - [7:0] instance number from the last CRC-good frame, [27:8] group number
       from the last block that matched overhead block 1
   * - 8L + 4 to 8L + 7
     - reserved
     - RO
     - 0
     -
   * - 0x20
     - ``PORT_STATUS``
     - RO
     - 0
     - [0] PHY lock (0 in 4x100G mode), [2:1] rotation r, [3] ``rx_mode_400g``
   * - 0x21
     - ``PORT_SCRATCH``
     - RW
     - 0
     - [31:0] no function
   * - 0x22 to 0x3F
     - reserved
     - RO
     - 0
     -

The status bits are synchronized levels and follow the slice within 3 core
cycles. ``PORT_STATUS[2:1]`` changes only when PHY lock is gained. Bits [2:0]
cross into CORE together and follow the PHY lock within 6 core cycles, so a read
never shows PHY lock and r from different moments.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - SRAM write and readout read of one buffer in the same cycle
     - The write is done first and the read one cycle later. The stream content
       is unchanged, and ``mgt_tvalid`` may show a gap.
   * - a write 1 to ``GROUP_ALARM[g]`` in the cycle in which hardware sets it
     - The bit stays set.
   * - a write to a counter (``CRC_ERRORS``, ``LOCK_LOSSES``, ``MGT_DROPPED``,
       ``MGT_MESSAGES``) in the cycle of an increment
     - The counter holds 1 afterwards, because the increment is counted after
       the clear.
   * - a read of a counter in the cycle of an increment
     - The read returns the value before the increment.
   * - an increment at 0xFFFF
     - The counter stays at 0xFFFF.
   * - a ring request for this node while the core reset is set in RING
     - Answered in place with status 1 and data 0. No access is made.
   * - a ring request in progress when the core reset asserts
     - Answered at once with status 1. A write may have reached CORE first, but
       the core reset then restores all registers to their reset values.
   * - a core reset after a response has been captured in RING
     - The response is delivered with its status (0 or 3).
   * - a ring request for this node while an earlier one is in progress or its
       response waits for an empty slot
     - Answered in place with status 2 (busy) and data 0.
   * - a response waiting while requests for other nodes pass
     - The response takes the first slot that arrives empty.
   * - ``grp_l{L}_arm`` changing within 3 receive cycles before a multiframe
       boundary at which C changes
     - The order is free. The slice may switch (``switch`` pulse) or not switch
       (``unarmed`` pulse).
   * - a write to ``INSTANCE_GROUP`` while a calendar switch of the group is
       pending
     - The alarm outcome of that switch is not defined. Membership is changed
       only while no member has a request that differs from its calendar in
       use.
   * - a write to ``FRAME_ROUNDS`` while a port runs
     - No effect on the port until its next port reset.
   * - an abort, port reset or lock loss of an instance with no open message
     - Ignored, and nothing is counted.
   * - two rollback reasons for one message in the same cycle
     - The message is dropped once and counted once.
   * - a message committed in the cycle in which the readout picks the next
       buffer
     - The order is free. The message waits at most one round.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Reset alone
     - Ports
     - Seen
   * - ``rx_p{P}_rst_n``
     - ``rx_p{P}_l*_data``
     - Ignored while the port is in reset.
   * -
     - ``fab_p{P}_l*_*``
     - Words may still appear in the first 3 core cycles after the pin falls
       (the partition's window and the output stage). ``valid`` is low from the
       fourth and stays low until the slice has regained calendar lock. No block
       received before the reset is delivered after it.
   * -
     - ``txs_p{P}_l*_*``
     - ``locked``, ``request``, ``acknowledge`` and ``calendar`` go to 0 within
       5 core cycles of the pin falling.
   * -
     - ``mgt_*``
     - An open message of the port's instances is dropped. Committed messages
       are still sent.
   * -
     - ring, registers, other ports
     - Not affected. ``SLICE_STATUS`` and ``PORT_STATUS`` of the port show the
       lost locks. ``CRC_ERRORS`` and ``LOCK_LOSSES`` keep their values and do
       not count the reset. The instance number in ``SLICE_IDS`` reads 0 and the
       group number keeps its value.
   * - ``core_rst_n``
     - ``fab_*``, ``txs_*``, ``txs_group_alarm``
     - Words may still appear in the first 2 core cycles after the pin falls.
       ``valid``, ``multiframe``, ``txs_*`` and ``txs_group_alarm`` are 0 from
       the third, and ``block`` and ``client`` carry no meaning. The slices
       keep their locks, so ``valid`` returns within 30 core cycles after the
       pin rises.
   * -
     - ``mgt_*``
     - ``mgt_tvalid`` is low and ``mgt_tready`` is ignored. All buffers are
       emptied, and after the reset the writers start at the next start block.
   * -
     - ``ring_*``
     - Requests for this node are answered with status 1. Slots for other nodes
       pass.
   * -
     - registers
     - Reset values after the reset, ``FRAME_ROUNDS`` included. Running ports
       keep the value they took at their last port reset.
   * - ``ring_rst_n``
     - ``ring_out_*``
     - ``ring_out_valid`` is 0 and arriving slots are lost, those of other nodes
       included. A request that CORE had taken is performed but not answered.
       After the reset the controller answers busy until CORE has closed the
       handshake.
   * -
     - everything else
     - Not affected.

After a reset ends, the first accesses are seen as follows.

- After ``rx_p{P}_rst_n`` rises the slice takes blocks from the third slice
  clock edge on. Frame lock needs two frames, and calendar lock the following
  multiframe.
- A ring request that arrives in the first 4 ring cycles after ``core_rst_n``
  rises may still get status 1. From the fifth ring cycle on it is taken.
- The partition ignores a ``reg_valid`` at the second core edge after
  ``core_rst_n`` rises and gives it no ``reg_rvalid``. It takes ``reg_valid``
  from the third edge on.
- A slot that arrives in the first 3 ring cycles after ``ring_rst_n`` rises may
  be lost. From the fourth ring cycle on the ring works normally.

Before any reset has acted, the outputs are unknown. After a reset each control
output (all ``valid``, ``multiframe``, ``txs_*``, ``txs_group_alarm``,
``mgt_tvalid``, ``mgt_tlast``, ``ring_out_valid``) is known.


Latency
=======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Latency
   * - lane pin to FIFO write
     - 6 receive cycles
   * - FIFO write to the partition's ``fab_l{L}_*``
     - 3 to 5 core cycles
   * - partition ``fab_*`` and ``txs_*`` to the top pins
     - 1 core cycle
   * - ``reg_valid`` to ``reg_rvalid``
     - 2 core cycles
   * - ring request at ``ring_in`` to an in-place response at ``ring_out``
     - 1 ring cycle
   * - ring request at ``ring_in`` to its response at ``ring_out``
     - at most 14 ring cycles when empty slots arrive, plus the wait for an
       empty slot
