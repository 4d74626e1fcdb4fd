=========================
Tofana-OHP specification
=========================

Tofana-OHP is the receive MTN section overhead processor of one line side of a
3.2 Tb/s metro transport switch. It takes sixteen lanes of 64b/66b blocks from
the PCS, finds the section overhead of each 100G instance, tags each data block
with its client and hands the blocks to the switch fabric in the core clock.
Four port partitions do the per-lane work. The top holds one management buffer
per instance with an AXI4-Stream readout, the register ring controller, the
group alignment, the clock muxes and the input and output stages. The chip
carries two copies, one per line side. The design is in ASAP7 and the RTL is
SystemVerilog.

The ports, registers and the outcome of colliding requests are described in
*Tofana-OHP ports and registers*. The faults found in review and their fixes are
listed in *Tofana-OHP design review*.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 50 20

   * - Level
     - Module
     - Copies
     - Contents
     - Cells, synthesized / placed / routed (runs/008)
   * - top
     - ``ohp_top``
     - 1
     - four partitions, 16 SRAMs, slice clock muxes and test clock muxes, lane
       input registers, management buffer and readout, ring controller and
       registers, group alignment, output stages
     - 32,429 / 42,624 / 55,515 of its own
   * - partition
     - ``ohp_port``
     - 4, hardened once
     - reset synchronizers, rotator, PHY lock, four slices, register interface
     - 27,149 / 28,805 / 29,479 each
   * - slice
     - ``ohp_slice``
     - 4 per partition
     - frame, multiframe and calendar lock, CRC-16, calendars A and B, client
       tagging, management extraction, CDC FIFO
     -

The design holds about 173,000 routed cells (4 × 29,479 + 55,515 in runs/008).
The partition parameter ``LANES`` sets the number of lanes and slices per
partition and is accepted from 2 to 4. It is 4, the only value that carries
400G mode. The first estimate of 70,000 cells per partition and 25,000 for the
top's own logic, at 0.10 um² a cell, was corrected after the first synthesis
(runs/001), in which a partition came out at about 27,000 cells. The size was
corrected in this document, and the design was not padded to meet the
estimate. A partition stays far within what one sign-off run can take on the
build machine (about 110,000 synthesized cells). The top has one SRAM per
instance, so it holds 4 × ``LANES`` SRAMs.

SRAMs are ``fakeram_256x64`` macros (16.72 × 42 um, signal pins on the west edge
on M4, typical Liberty only) behind the wrapper ``ohp_sram``. Clock gates
(``ohp_icg``), synchronizers (``ohp_sync``, ``ohp_reset_sync``), the slice clock
mux (``ohp_clock_mux``) and the test clock mux (``ohp_test_clock_mux``) are
wrappers too. There is one module per file, and the file is named after the
module. The package ``ohp_pkg`` holds the constants that the RTL modules use. The
testbench has a separate reference model package, which is written from this
document and does not import ``ohp_pkg``.

All flops are clocked on the rising edge. Control flops have a synchronous,
active-high reset driven by a reset synchronizer, and data flops have no reset,
because the ASAP7 scan flops have no asynchronous reset. Only the reset
synchronizers and the FIFO flag described under *CDC FIFO* use flops with an
asynchronous reset.


Data path
=========

Each lane delivers one 66b block per receive cycle with no valid and no stall.
Each slice takes one block per cycle without loss, so a partition carries
400 Gb/s and the whole design 1.6 Tb/s.

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 60

   * - Cycle
     - Stage
     - Level
     - Work
   * - 1
     - input register
     - top
     - pin to flop beside the west pins, on the slice clock
   * - 2
     - rotator
     - partition
     - slice k takes lane (k + r) mod 4 in 400G mode and lane k in 4x100G
       mode
   * - 3
     - classify
     - slice
     - sync header check, overhead block 1 match, overhead position
   * - 4
     - frame
     - slice
     - frame and multiframe counters, field capture, CRC-16 update
   * - 5
     - tag
     - slice
     - calendar slot to client ID
   * - 6
     - FIFO write
     - slice
     - CDC FIFO write, slice clock to CORE

A block at a lane pin is written into the CDC FIFO at most 6 receive cycles
later. The CRC-16 update is a one-cycle loop over one 64-bit block and must
close at the receive period. The frame position counter, which reaches
8 × (1 + 20 × 1023) blocks, is kept as a slot counter (modulo 20), a round
counter and an overhead index, so that no wide compare sits on one path.


Block and overhead format
=========================

The overhead follows the MTN section overhead of ITU-T Recommendation G.8312
*Interfaces for metro transport networks* (12/2020), clause 9.2 *MTNS overhead
description*, which reuses the overhead of the OIF *Flex Ethernet
Implementation Agreement* (its clauses on the FlexE overhead frame and
multiframe and on calendar switching). Blocks are coded as in IEEE Std 802.3,
clause 82. The bit positions, the CRC bit order, the lock thresholds and the
switching rules below are this design's choices. They follow the order of the
fields in those documents, but a test must take them from this specification.

Blocks
------

A 66b block has the sync header in bits [65:64] and the payload in bits [63:0].
Payload byte k is bits [8k+7:8k]. Byte 0 of a control block is its block type.

========= ==================
[65:64]   Meaning
========= ==================
2'b01     data block
2'b10     control block
2'b00     invalid
2'b11     invalid
========= ==================

Overhead frame and multiframe
-----------------------------

An overhead frame holds 8 overhead blocks. Between two consecutive overhead
blocks lie 20 × R data blocks, where R is the register ``FRAME_ROUNDS`` (1 to
1023, 1023 after reset). A frame is therefore 8 × (1 + 20R) blocks long, and a
multiframe is 32 frames. Overhead block 1 opens the frame. The data block with
index i (0 to 20R − 1) after an overhead block uses calendar slot i mod 20.
Line operation uses R = 1023 (G.8312 clause 7.1 *Frame format*). Smaller values
exist so that the testbench can run short frames.

Overhead block 1
----------------

Overhead block 1 is a control block of type 0x4B with O code 0x5. A block
matches overhead block 1 when its sync header is 2'b10, bits [7:0] are 0x4B and
bits [35:32] are 0x5.

========= ========================================================================
Bits      Field
========= ========================================================================
[7:0]     block type 0x4B
[8]       C, calendar in use by the transmitter (0 = A, 1 = B)
[9]       OMF, 0 in frames 0 to 15 and 1 in frames 16 to 31 of the multiframe
[10]      RPF, remote PHY fault (G.8312 clause 9.2.6), captured for status
[11]      reserved, 0
[31:12]   group number (G.8312 clause 9.2.2 *Group composition*), captured for
          status
[35:32]   O code 0x5
[43:36]   instance number. In 400G mode its bits [37:36] give the rotation.
[63:44]   reserved, 0
========= ========================================================================

Overhead block 2
----------------

Overhead block 2 is a data block (sync header 2'b01). It carries one slot of
each calendar and the calendar handshake of G.8312 clause 9.2.3 *Calendar
management*.

========= ========================================================================
Bits      Field
========= ========================================================================
[15:0]    client ID of calendar A, slot n
[31:16]   client ID of calendar B, slot n
[32]      CR, calendar request
[33]      CA, calendar acknowledge
[63:34]   reserved
========= ========================================================================

Here n is the frame number in the multiframe. Frames 0 to 19 carry slots 0 to
19. In frames 20 to 31 the two client ID fields carry nothing and are ignored.
CR and CA are taken from each CRC-good frame.

Overhead block 3 and CRC-16
---------------------------

Overhead block 3 is a data block. Bits [47:0] are reserved and bits [63:48]
hold the CRC-16 (G.8312 clause 9.2.8 *CRC-16*). This design defines the CRC as
follows.

- Polynomial x\ :sup:`16` + x\ :sup:`15` + x\ :sup:`2` + 1 (0x8005), initial
  value 0, no reflection and no final inversion.
- The input is 192 bits, taken in order from payload bits 0 to 63 of block 1,
  bits 0 to 63 of block 2, bits 0 to 47 of block 3 and 16 zero bits in place of
  the CRC field.
- For each input bit d the register is updated as
  ``fb = crc[15] ^ d; crc = {crc[14:0], 1'b0} ^ (fb ? 16'h8005 : 16'h0)``.
- The frame passes when the result equals bits [63:48] of block 3.

The hardware takes one 64-bit step per overhead block. The model and the RTL
implement the CRC independently. Two vectors, with block 3 bits [47:0] zero:

.. list-table::
   :header-rows: 1

   * - Block 1 payload
     - Block 2 payload
     - CRC-16
   * - 64'h0000_0005_0000_104B
     - 64'h0000_0000_0002_0001
     - 16'h4F93
   * - 64'h0000_0025_ABCD_E14B
     - 64'h0000_0001_5678_1234
     - 16'hD6C3

Management channel
------------------

Overhead blocks 4 to 8 of each frame carry the management channel (G.8312
clause 9.2.4 *Management communication channel*). Using all five blocks for
one channel is this design's choice. A message runs from a start block to a
terminate block, both included, and the blocks between them are data blocks.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Block
     - Role
   * - control, type 0x78
     - start of message
   * - control, type 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 or 0xFF
     - terminate, end of message
   * - data (header 2'b01)
     - inside a message, a message block
   * - control, type 0x1E (idle)
     - outside a message, not a management block

A block outside a message that is not a start block is not a management block.
A block inside a message that is neither a data block nor a terminate block
(another start, an idle, an invalid header) aborts the message. If that block
is a start block, it begins a new message.


Slice
=====

Each slice works on one lane after the rotator and locks independently of the
others.

Frame lock
----------

The frame lock looks for overhead block 1 and then expects it every
8 × (1 + 20R) blocks (G.8312 clause 9.2.1 *Frame alignment*). The thresholds
below are this design's.

============ ======================================= ===============================
State        Leaves when                             Goes to
============ ======================================= ===============================
search       overhead block 1 is seen in any block   confirm, position counter set
confirm      the expected position holds overhead    locked (frame lock set)
             block 1
confirm      the expected position holds another     search
             block
locked       5 consecutive expected positions miss   search, with a lock loss event
============ ======================================= ===============================

In the locked state a match resets the miss count. In the confirm state only the
expected position is examined. Leaving the locked state drops frame lock,
multiframe lock and calendar lock and counts one lock loss. A reset is not a
lock loss.

CRC check and field validation
------------------------------

In frame lock the CRC is checked over blocks 1 to 3 of each frame. A failed
frame counts one CRC error. A frame whose block 1 position missed is checked as
well, so it normally counts a CRC error besides the frame lock miss. The
candidate frame before frame lock is not checked. The fields of blocks 1 and 2 (C, OMF, RPF, instance number, both calendar entries,
CR and CA) are held in staging registers and committed at block 3 only when the
CRC passes. The rules below use committed fields only, so a corrupted field in
a failed frame has no effect.

The group number is for status only. The partition captures it from each
block that matches overhead block 1 after the rotator, without the CRC check.

Multiframe lock
---------------

In frame lock without multiframe lock, a CRC-good frame with OMF = 0 that
directly follows a CRC-good frame with OMF = 1 is frame 0. The frame number is
then set to 0 and multiframe lock is set. Afterwards the frame number counts 0 to 31, one step per frame. A
CRC-good frame whose OMF differs from (frame number ≥ 16) counts a multiframe
miss, and a CRC-good frame whose OMF agrees resets the count. A frame whose CRC
fails neither counts nor resets it. Two consecutive misses drop multiframe lock
and calendar lock. Loss of frame lock drops multiframe lock too.

Calendars and calendar lock
---------------------------

Calendars A and B have 20 slots of 16-bit client IDs each, in flops. Slot n of
both calendars is written at the commit of CRC-good frame n (n < 20). Calendar
lock is set in multiframe lock once all slots 0 to 19 have been written from
CRC-good frames since multiframe lock was gained. It is dropped with multiframe
lock.

Calendar in use
---------------

When calendar lock is gained, or regained, the calendar in use is loaded from
the committed C without arming and without a switch indication.

The multiframe boundary is the commit point of frame 0, that is its block 3
with a good CRC. At each boundary in calendar lock, the committed C of frame 0
is compared with the calendar in use.

- If they are equal, nothing changes.
- If they differ and the slice is armed, the calendar in use becomes C from the
  next data block on, and that data block carries ``switched``.
- If they differ and the slice is not armed, the calendar in use stays, and the
  next data block carries ``unarmed``. This repeats at each boundary until C
  and the calendar in use agree.

The data blocks between overhead block 1 and block 3 of frame 0 still use the
old calendar. A frame 0 with a failed CRC is no boundary, so a change waits for
the next multiframe. The arm input (``grp_l{L}_arm``) is synchronized into the
slice clock and sampled at the boundary.

The first data block after the boundary also carries the multiframe marker, so
``switched`` and ``unarmed`` always ride on a word that reaches the fabric pins.

Tagging
-------

In calendar lock each data block gets the client ID of its slot in the calendar
in use, and it is written to the FIFO with ``valid`` set. Outside calendar lock
no data block is written. Calendar lock takes effect from the data block right
after block 3 of the frame that completes it, which is the first block
delivered. Every block in a data position is fabric data, whatever its sync
header. Overhead blocks 1 to 8 are not fabric data.

Management extraction
---------------------

In multiframe lock overhead blocks 4 to 8 go through the message parser of
*Management channel*. Each block of a message is written to the FIFO with
``management`` set, ``valid`` clear and client 0. One word with ``management``
and ``abort`` set is written when an open message is cut, and its block carries
no meaning. A message is cut for any of these reasons:

- the parser aborts it,
- frame lock is lost,
- multiframe lock is lost.

A failed CRC does not cut a message, because the CRC does not cover blocks 4 to
8. A start block inside a message is written as one word with ``restart`` set,
and the read side delivers it as an abort word followed by the start block. The
read side has the spare cycle, because the overhead positions 1 to 3 write
nothing and CORE is 2.3% faster than the slice.

CDC FIFO
--------

Each slice crosses into CORE through an 8-word FIFO with Gray pointers and
2-flop synchronizers. CORE at 1.6 GHz reads faster than the fastest slice clock
(1.5625 GHz + 100 ppm) by 2.3%, so the FIFO cannot overflow. The read side
shows ``valid`` low when it is empty.

============== ====== =============================================================
Field          Bits   Meaning
============== ====== =============================================================
block          66     the block
client         16     client ID (0 for management words)
valid          1      data block
multiframe     1      first data block after a multiframe boundary
management     1      management block or abort marker
abort          1      open message cut
restart        1      start block inside a message, delivered after an abort
calendar       1      calendar in use when the word was written
switched       1      first data block under an armed calendar change
unarmed        1      calendar change seen while not armed
============== ====== =============================================================

The FIFO resets by these rules.

- The write side is reset by the slice reset or by the core reset, which reaches
  the slice clock through a 2-flop synchronizer on both edges. The read side is
  reset by the partition core reset or by the port reset, which reaches CORE
  through a 2-flop synchronizer on both edges.
- A flag ``write_cleared`` in the write domain is cleared asynchronously by
  either reset pin and set by the slice clock one cycle after the write pointer
  has been cleared and the write side is out of reset. The read side
  synchronizes it and shows an empty FIFO while it is 0. This keeps a core
  reset safe when the lane clock is stopped. The flag is set only while the
  write side is out of reset, so the release of its asynchronous clear needs no
  recovery margin.
- The write side writes only after it has seen, through a synchronizer, that
  the read side is out of reset. Blocks that arrive before then are dropped.
  The read side never waits for the write side.
- From the fourth core cycle after either reset pin falls until at least the
  fifth core cycle after it rises, the read side delivers nothing. No block
  written before a reset is delivered after it.

Status and events toward CORE
-----------------------------

Status levels cross into CORE through 2-flop synchronizers. Events (CRC error,
lock loss) cross as toggles and are counted on the toggle's change. The
instance number and the group number cross as qualified transfers, with the data
held and a toggle synchronized. A port reset clears the toggles in the slice
clock, and that change must not count as an event. The CORE side therefore
detects a change one register stage after its synchronizer and masks it with
the port reset as synchronized into CORE. The slice clears a toggle no earlier
than the reset pin falls, so the mask is always set first. An event in the last
3 core cycles before a port reset may be lost. The port reset clears the
instance number in CORE to 0 and leaves the group number.

Each slice takes ``FRAME_ROUNDS`` while its port is in reset and holds it until
the next port reset. A write to ``FRAME_ROUNDS``, or a core reset that restores
it to 1023, has no effect on a running port.


Partition
=========

Rotator and PHY lock
--------------------

In 400G mode the four lanes carry four interleaved 100G instances, and slice k
takes lane (k + r) mod 4. In 4x100G mode r is forced to 0 by combinational logic
from ``rx_mode_400g``. The same signal gates all inputs and outputs of the PHY
lock, so with the mode held constant no path joins two slices.

The PHY lock runs on ``rx_l0_clk``, which is the one receive clock of the port
in 400G mode. It watches each lane before the rotator for overhead block 1 and
reads bits [37:36], the low two bits of the instance number. Lane j gives the
candidate r\ :sub:`j` = (j − instance\ :sub:`j`) mod 4.

- PHY lock is gained when each of the four lanes has given a candidate since the
  search began and the latest candidates of all four agree. r is then set to
  that value and held.
- In PHY lock a cycle with at least one overhead block 1 whose candidate
  differs from r counts one miss, and a cycle with only matching ones clears the
  count. Four consecutive misses drop PHY lock and start a new search with no
  lane seen.
- While PHY lock is not held, r keeps its last value (0 after reset).

With that r, slice k receives instance k. Counted at the lane pins, the
rotator takes a new r at the fifth block after the block that completes PHY
lock. In 400G mode the first block that a slice takes from its new source lane
ends its frame lock, counts one lock loss and starts the search at that block,
which can itself be the candidate, and calendar lock returns only once all 20
slots have been written again from CRC-good frames of the new lane. Each
rotator keeps a one-hot copy of its source lane in its slice clock, and the mode
gates the selects after those flops. With ``LANES`` below 4 the missing slices
and the PHY lock are absent, r is 0 and 400G mode has no effect.

Register interface
------------------

The partition registers sit in CORE and are reached over the ``reg_*`` bus. A
one-cycle ``reg_valid`` starts an access and ``reg_rvalid`` answers it two core
cycles later, for reads and writes alike. ``reg_valid`` may be high in
consecutive cycles, and the accesses are answered in order. The map is in
*Tofana-OHP ports and registers*.


Top
===

Input stage
-----------

Beside the west pins the top holds a 66-bit lane input register for each of the
16 lanes (``lane_data_p{P}_l{L}``, no reset) on its slice clock, the 16 slice
clock muxes and a test clock mux on each clock input. The top's input budget
is therefore taken at top registers, and each partition receives its
lanes from registers a few micrometres away.

Output stage
------------

The ``fab_*`` and ``txs_*`` outputs of the partitions are registered once more
at the top beside the east and north edges. ``request`` and ``acknowledge`` of
each lane are gated with its ``locked`` in front of these registers, so at the
pins both read 0 in every core cycle in which ``locked`` reads 0, and carry CR
and CA of the last CRC-good frame otherwise. The group alignment keeps reading
the partitions' ungated bits. The slice keeps CR and CA across a lock loss, and
``SLICE_STATUS`` still shows them.
The ``mgt_*`` outputs leave from a two-entry
register slice (output register and skid entry) at the end of the readout, and
``mgt_tready`` drives only its control flops and its output select. The top's fabric outputs carry data blocks only. Management words leave the partition
with ``valid`` low and go to the management buffer.

Management buffer
-----------------

Each instance has one 256 × 64 SRAM used as a circular buffer of whole
messages. A message is stored as a header word followed by the 64-bit payloads
of its blocks, so it takes n + 1 words.

======== ===================================================================
Bits     Header word field
======== ===================================================================
[7:0]    number of blocks n, 1 to 56
[63:8]   bit 8 + k is 1 when block k of the message is a control block
======== ===================================================================

The writer applies the message parser again to the words flagged as management,
because it does not rely on the slice. Committing a message writes the header
word at the start of the message and moves the write pointer past it. The
writer rolls back an open message, returning the write pointer to the start of
the message and counting one dropped message, in these cases:

- the message grows beyond 56 blocks,
- a block needs a word that the readout has not freed,
- an abort word arrives,
- the parser aborts it,
- the port of the instance is reset,
- calendar lock of the instance falls (``txs`` locked falling).

After a rollback, and after a core reset, the writer discards blocks until the
next start block. A port reset touches the buffers of its instances only to
roll back an open message. A core reset empties all buffers.

The words of a message are freed in the core cycle after the last beat of its
packet has been accepted. With U the words of committed messages not yet freed, block k
(counted from 0) of a message is accepted when U + k + 2 ≤ 256, which keeps a
word for the header. A start block that meets a full buffer counts as a dropped
message.

The SRAM has one port. A write takes it, and a read in the same cycle waits one
cycle. The project models the macro with a project model of ``fakeram_256x64``, in
which a write replaces the word and read data are defined only in the cycle
after a read (64'hDEAD_BEEF_DEAD_BEEF otherwise). The readout registers the
word in that cycle.

Readout
-------

A round-robin arbiter over the 16 buffers that hold at least one committed
message picks one instance and sends one whole message from it. The arbiter
picks ahead of the stream, also while ``mgt_tready`` is low, so the round-robin
runs over the buffers that hold a committed message at each pick. The readout
reads the header word first, which is not sent, and then each block. The stream
``mgt_*`` follows the AXI4-Stream rules, with the format given in *Tofana-OHP
ports and registers*.

The management load is small against the readout. At R = 1 a frame is 168
blocks, so the 16 instances deliver at most 16 × 5 / 168 = 0.48 blocks per
receive cycle. The readout sends a message of n blocks in n + 1 core cycles,
because the header read takes one SRAM cycle, so even messages of 2 blocks
leave at 0.67 blocks per core cycle. A read that meets a write of the same SRAM
is retried in the next cycle.

Ring controller
---------------

The ring controller runs on RING at 500 MHz. Each ring cycle carries one slot,
which passes through one register stage unless the controller changes it. A
request for this node is taken and crossed to CORE by a four-phase handshake.
RING holds address, data and write in hold registers without reset and raises
``req``. CORE synchronizes ``req`` and takes the request only on a rising edge of
the synchronized ``req`` (the register that holds the previous value resets to
1). It captures the held fields in that cycle, performs the access, holds read
data and status and raises ``ack``. RING synchronizes ``ack``, captures the
response and lowers ``req``. CORE lowers ``ack`` when it sees ``req`` low, and
RING is idle again when it sees ``ack`` low. The response goes out in the next
empty slot.

The core reset is crossed into RING through a 2-flop synchronizer on both
edges. While RING sees it, each request for this node is answered in place
with status 1, and a request in progress is answered with status 1 at once. The
slot rules are given in *Tofana-OHP ports and registers*.

Registers
---------

The top registers, the 16 ``INSTANCE_GROUP`` entries and the management
counters sit in CORE. ``FRAME_ROUNDS`` goes to all partitions on
``reg_rounds``, with 0 given as 1.

Group alignment
---------------

``INSTANCE_GROUP[i]`` puts instance i into group g (0 to 7) when its member bit
is set. An instance in no group is always armed. For a group with members M,
member i is armed when all members of M report calendar lock and the same
request bit CR, and that request differs from the calendar in use of member i.
Each armed member then changes its calendar at its next multiframe boundary at
which its received C names the new calendar.

When a member pulses ``grp_switch``, a window counter for the group starts if it
is not running. All other members must pulse ``grp_switch`` within
``GROUP_WINDOW`` core cycles of the first, or ``GROUP_ALARM[g]`` is set. A
``grp_unarmed`` pulse from a member also sets ``GROUP_ALARM[g]``. Pulses of
instances in no group are ignored. ``txs_group_alarm`` shows ``GROUP_ALARM``.

The window counts from the cycle of the first ``grp_switch`` and includes cycle
``GROUP_WINDOW``, so a value of 0 needs all members in the same cycle. A
second pulse of one member in a window counts once, a pulse after the window
has closed starts a new one, and an empty group does not alarm. Arm is a register
3 core cycles after its inputs.

``GROUP_WINDOW`` must exceed the skew between the multiframe boundaries of the
members at the lane pins plus 8 core cycles of synchronizer spread. The reset
value of 64 cycles (40 ns) covers lanes whose skew at the pins is below 35 ns.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 12 32

   * - SDC name (top / partition)
     - Top port
     - Partition port
     - Period
     - Clocks
   * - ``rxp_p{P}`` / ``rxp``
     - ``rx_p{P}_clk``
     - ``rx_l0_clk`` to ``rx_l3_clk`` in ``func_400g``
     - 639.93 ps
     - all four slices of port P in 400G mode
   * - ``rxl_p{P}_l{L}`` / ``rxl{L}``
     - ``rx_p{P}_l{L}_clk``
     - ``rx_l{L}_clk`` in ``func_4x100g``
     - 639.93 ps
     - slice L of port P in 4x100G mode
   * - ``core``
     - ``core_clk``
     - ``core_clk``
     - 625 ps
     - FIFO read sides, outputs, registers, SRAMs, readout
   * - ``ring``
     - ``ring_clk``
     - none
     - 2 ns
     - ring controller
   * - ``scan``
     - ``scan_clk``
     - all clock ports in ``scan_shift``
     - 5 ns
     - all registers in scan shift

The receive period is that of 1.5625 GHz + 100 ppm. All clocks are asynchronous
to each other, except that the four slice clocks of a port in 400G mode are
one clock. Uncertainty is 3% of the period for setup and 8 ps for hold, with 5%
OCV derates, at SS (0.63 V, 100 C) and FF.

Slice clock mux
---------------

Each slice clock is a glitch-free mux of the test-muxed ``rx_p{P}_clk`` (input a)
and ``rx_p{P}_l{L}_clk`` (input b), selected by ``rx_p{P}_mode_400g`` (1 selects
a). The mux has two negative-level enables.

- ``enable_a`` is ``select & ~enable_b`` through a 2-flop synchronizer clocked
  by clock a (``u_sync_a``).
- ``enable_b`` is ``~select & ~enable_a`` through a 2-flop synchronizer clocked
  by clock b (``u_sync_b``).
- Each enable drives the ENA pin of an ICG (``u_gate_a``, ``u_gate_b``), whose
  latch is transparent while its clock is low, so a gated clock starts and
  stops only on whole high phases.
- A kit OR2 cell (``u_or``) joins the two gated clocks. It is instantiated in
  the wrapper so that synthesis keeps it.
- The ICG test enables take ``scan_mode``. In scan both inputs carry the scan
  clock in phase, and both gates pass it.

A switch takes at most 8 cycles of the slower source, and no output phase is
shorter than 300 ps. Each enable feeds back from its synchronizer output, with
no flop after the ICG, because a flop on the gated clock gets no edge once its
gate is closed. A gate closes half a source period after its enable falls, and
the other side gives its first edge at least two of its periods after that
enable fell. With T\ :sub:`a` and T\ :sub:`b` the periods of the two sources,
the gap at the output is therefore at least 2T\ :sub:`b` −
T\ :sub:`a`/2, and the mux is glitch-free while neither source runs more than
four times faster than the other. A switch ends at most 2T\ :sub:`a` +
4T\ :sub:`b` plus the cell delays after the select changes, about 6.8 cycles
of the slower source at SS.

The mux path loses 13.5 ps of high phase from RXP and 8.6 ps from RXL at SS, so
a source at +100 ppm leaves 306.5 ps at the mux output. The clock tree after the
mux must keep the phases above 300 ps.

The synchronizer flops have no reset. An enable left at 1 on a stopped source
blocks the other side and, with the source stopped high, holds the slice clock
high until that source runs. Once both sources run, the mux settles from any
enable state within 3.2 cycles of the slower source. The synchronizers are not
scanned, and their instance names contain ``sync``. They sit beside their ICG
on the same clock branch, so that the enable reaches the ICG with the clock
latency of the gate.

The instances are ``u_port{P}_clock_mux{L}`` for the slice muxes and
``u_rxp{P}_test_mux``, ``u_rxl{P}_{L}_test_mux``, ``u_core_test_mux`` and
``u_ring_test_mux`` for the test muxes, whose output is ``scan_mode ? scan_clk :
clock``. ASAP7 has no 2-input mux cell, so a test mux is a kit AO22 cell
(``u_cell``) with ``scan_mode`` and its inverse as the selects. ``scan_mode`` is
static, so the AO22 needs no glitch protection. The case-analysis pins of the
slice mux are ``u_port{P}_clock_mux{L}/u_gate_a/u_cell/GCLK`` and
``.../u_gate_b/u_cell/GCLK``.

Modes
-----

The three modes close on one routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Mode
     - Case analysis
     - Clocks
   * - ``func_400g``
     - ``rx_p*_mode_400g`` = 1, ``scan_mode`` = 0, ``scan_en`` = 0, and 0 on the
       GCLK output of each ``u_port*_clock_mux*/u_gate_b`` ICG
     - all receive clocks, ``core``, ``ring``
   * - ``func_4x100g``
     - ``rx_p*_mode_400g`` = 0, ``scan_mode`` = 0, ``scan_en`` = 0, and 0 on the
       GCLK output of each ``u_port*_clock_mux*/u_gate_a`` ICG
     - all receive clocks, ``core``, ``ring``
   * - ``scan_shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``scan`` only

The constant sits on the output of the unselected ICG, not on the enables. A
constant on the mode pin stops at the enable synchronizers, and a constant 1 on
an enable leaves the gated registers and the enable path untimed. With the
constant on the unselected output the other clock cannot reach the slice, and
the selected enable is timed as a clock gating check at the receive period. The
partition has the same modes, with ``rx_mode_400g`` held and the clocks of the
table.


Resets
======

``rx_p{P}_rst_n`` (one per port), ``core_rst_n`` and ``ring_rst_n`` are
asynchronous and active low. Each domain that a reset reaches synchronizes
it separately.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Reset pin
     - Into
     - Synchronizer
   * - ``rx_p{P}_rst_n``
     - each slice clock
     - ``ohp_reset_sync``, asynchronous assertion, synchronous release
   * - ``rx_p{P}_rst_n``
     - CORE of its partition (FIFO read sides)
     - 2-flop on both edges
   * - ``rx_p{P}_rst_n``
     - CORE at the top (management writers, fabric output stage)
     - 2-flop on both edges
   * - ``core_rst_n``
     - CORE of each partition and of the top
     - ``ohp_reset_sync``
   * - ``core_rst_n``
     - each slice clock (FIFO write sides)
     - 2-flop on both edges
   * - ``core_rst_n``
     - RING
     - 2-flop on both edges, from the output of the CORE synchronizer, so that
       RING sees the release after CORE
   * - ``ring_rst_n``
     - RING
     - ``ohp_reset_sync``

A reset that crosses into a domain that keeps running is synchronized on both
edges, so that live logic does not see an asynchronous assertion. The reset pins
are held for at least 4 cycles of the slowest clock they reach, which makes
pulse stretching unnecessary. The mode pin is read combinationally and changes
only while its port is in reset.

Port reset alone
----------------

``rx_p{P}_rst_n`` resets the four slices of port P, the rotator and the PHY lock
(r returns to 0), the write sides of the four FIFOs and, through the
synchronizers, their read sides. Frame, multiframe, calendar and PHY lock are
lost without counting a lock loss. The management writers of the four
instances roll back an open message and count it as dropped. Committed messages
stay in their buffers and are still read out. The partition registers, the
counters, the top registers and the other ports are not affected. A member of a
group that is in port reset has no calendar lock, so its group is not armed.

Core reset alone
----------------

``core_rst_n`` resets the CORE side of all partitions (FIFO read sides,
registers, counters) and all CORE units of the top:
registers to their reset values, group alignment, management writers and
buffers (emptied), readout and output stages. Through its synchronizers it
resets the FIFO write sides in the slice clocks and holds the ring controller
in its error answer. The slices keep their locks, calendars and
``FRAME_ROUNDS``. After the reset the fabric outputs resume with blocks written
after it, and the management writers start at the next start block.

Ring reset alone
----------------

``ring_rst_n`` resets the ring controller. ``req`` falls, a pending response is
lost and no response is sent. CORE sees ``req`` low and lowers ``ack``. A
request that CORE had already taken is performed but not answered. The
registers keep their values.

Integration requirements
------------------------

- Each reset pin is held low for at least 4 cycles of the slowest clock it
  reaches (2.6 ns for ``rx_p{P}_rst_n``, 8 ns for ``core_rst_n`` and
  ``ring_rst_n``).
- After power-up both sources of each slice clock mux run for at least 8 cycles
  of the slower one before the port reset is released. A mux whose unused
  source is stopped at power-up may not start.
- ``rx_p{P}_mode_400g`` changes only while ``rx_p{P}_rst_n`` is low, and both
  sources of the port's muxes run while it changes.
- ``FRAME_ROUNDS`` is written before the port resets are released. It takes
  effect at the next port reset.
- The ring master sends empty slots, since a response waits for one.
- The block's supply pins are its M7 straps. The grid above M7 belongs to the
  chip.


Floorplan
=========

The top is 1.25 times as tall as it is wide. The four partitions (2:1, wide)
stand in one column against the west edge, so each takes its lanes straight from
the west pins and sends its fabric bus straight east. From the south they are
P0 and P1 in orientation N and P2 and P3 in FS, so the die is mirror-symmetric
about its middle row. A west strip of 12 um between the die edge and the
partitions holds the lane input registers and buffers, the slice and test clock
muxes and the buffers of the port reset pins, beside the pins of each partition.
The plan's 6 um strip left 1,545 router violations in the first routed top
(runs/004), so the strip was widened to 12 um. All three channels between
partitions are 12 um, and the middle one must be, so that the two notches and
the channel cover the keep-out and its halo.

The east region holds, beside each partition, its four SRAMs in a row with their
pins toward the partition, and the CORE logic. The fabric bus crosses the east
region above the SRAMs on M5 and M6. The readout, the ring controller and the
``txs_*`` stage sit along the north edge, and ``core_clk`` enters at the middle
of the east edge. Partitions route on M1 to M6, the top on M1 to M7.

Within a partition each slice is a horizontal strip, with the rotator at the
west end and the FIFO and CORE logic at the east end.

Outlines
--------

The outlines are frozen with the RTL (commit fa84268). They follow from the
placed cell areas of the layouts in runs/008, as the floorplan check measures
them, so that scan flops, port buffers and placement repair are counted.
Partition utilization is measured as cells over the partition core less the
notch. Top utilization is measured as partitions, SRAMs and top cells over the
core less the keep-out. The die area goals are at most 8,625 um² for the
partition and 88,200 um² for the top. The layouts of runs/008 were built on
the earlier outlines of 131.76 × 65.88 um and 268.82 × 336.03 um, which exceed
these goals.

A placed partition cell averages 0.18 um² (5,177 um² over 28,805 cells),
against the 0.10 um² of the first estimate.

For the partition, with the core margin m = 1.08 um, the placed cell area A,
the utilization u = 0.68 and the 42 × 15 um notch, the core height h − 2m and
width 2h − 2m satisfy (2h − 2m)(h − 2m) − 42(15 − m) = A / u, so

.. code-block:: text

   k = A / u + 42 (15 − m)
   h = (6m + sqrt(4m² + 8k)) / 4
   n = round((h − 2m) / 0.27)
   height = 0.27 n + 2m,  width = 2 × height

For the top, with the aspect a = 1.25, the same margin m and the core area
C = (4 P + 16 S + T) / 0.62 + 40², where P is the partition outline, S the SRAM
and T the top's own placed cells, the core (w − 2m)(aw − 2m) = C gives

.. code-block:: text

   b = 2m (a + 1)
   w = (b + sqrt(b² − 4a (4m² − C))) / (2a)
   height = a w

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Item
     - Value
     - Basis
   * - partition placed cell area
     - 5,177 um²
     - runs/008, floorplan check
   * - partition core less the notch, target
     - 7,613 um²
     - 5,177 / 0.68
   * - notch
     - 590 um² in the core
     - 42.07 × 14.04 um below the core's upper edge
   * - partition rows
     - 235
     - h = 65.645 um, (h − 2.16) / 0.27 = 235.1
   * - partition outline
     - 131.22 × 65.61 um, 8,609 um²
     - 2:1, utilization 68.1% (5,177 / 7,599)
   * - four partitions
     - 34,437 um²
     - 4 × 8,609.34 um²
   * - 16 SRAMs
     - 11,236 um²
     - 16.72 × 42 um each (702.24 um²)
   * - top placed cells
     - 6,881 um²
     - runs/008, floorplan check
   * - core less keep-out
     - 84,765 um²
     - 52,554 um² / 0.62, utilization 62.0%
   * - top core
     - 86,365 um², 262.637 × 328.836 um
     - plus the 1,600 um² keep-out
   * - die
     - 87,647 um², 264.797 × 330.996 um
     - 1.25:1

The column takes 4 × 65.61 + 3 × 12 = 298.44 um of the 330.996 um height,
which leaves 16.278 um at the north and south edges. The lower edges of P0 to P3
are at y = 16.278, 93.888, 171.498 and 249.108 um. The east region is
264.797 − 12 − 131.22 = 121.577 um wide. Four SRAMs in a row take 66.88 um of
it with five equal gaps of 10.94 um, and the gaps hold the channels at their
pins and the output stage. The 336 fabric bits of one partition need 21.5 um of
M6 tracks at full use (pitch 64 nm), about half of the 42 um over an SRAM row.
The west strip holds 264 lane registers per partition, 96 um² as scan flops, in
a 12 × 65.61 um band beside the partition.

Inside a partition the notch takes 590 um² out of the strip of slice 3. Each of
slices 0 to 2 gets a quarter of the core less the notch, 1,899.75 um² or
14.72 um of height, rounded to the nearest row, and slice 3 takes the rest.
Slices 0 to 2 are therefore 14.85 um high (55 rows, 1,916.5 um²) and slice 3 is
18.90 um high (70 rows, 1,849.4 um² outside the notch). The strips begin at
y = 1.08, 15.93, 30.78 and 45.63 um, and slice 3 ends at the core's upper edge
at 64.53 um.

Keep-out and notch
------------------

The chip's thermal and process monitor takes a 40 × 40 um keep-out centred 40%
of the width from the west edge and halfway up, with no cells in it and no
routing below M5. In die coordinates it spans x = 85.92 to 125.92 um and
y = 145.50 to 185.50 um (0.4 × 264.797 ± 20 and 330.996 / 2 ± 20), which falls
inside the partition column across the channel between P1 (upper edge at
y = 159.498 um) and P2 (lower edge at y = 171.498 um).

Each partition carries a notch on its north edge, with no rows, cells or
routing below M5. The notch is the keep-out plus a 1 um halo, so it is 42 um
wide. P1's notch and P2's mirrored one face each other across the channel, and
together they must cover 40 + 2 × 1 = 42 um of height. With the channel at its
limit of 12 um each notch is (42 − 12) / 2 = 15 um high. The channel between P1
and P2 is therefore exactly 12 um. A narrower channel would not leave room for
the keep-out, and a wider one breaks the channel limit. The other two channels
are 12 um as well, for symmetry.

In partition coordinates the notch spans x = 72.90 to 114.97 um and
y = 50.49 to 65.61 um. Its west and east edges are 0.4 × 264.797 − 12 ∓ 21 um
(72.919 and 114.919 um) rounded outward to the 0.054 um site grid, and its lower
edge is rounded down to a row boundary. The notch is therefore 42.07 × 15.12 um,
and the row below it is cut across the notch's width, so that no rail runs along
the notch's lower edge and the M1 to M4 obstruction covers the whole notch. In
the die the two notches and the channel span x = 84.90 to 126.97 um and
y = 144.38 to 186.62 um, which leaves 1.02 um around the keep-out on the west
side, 1.05 um on the east side and 1.12 um on the north and south sides. Partitions may cross the notch on M5 and
M6. P0 and P3 carry the same notch unused, because the partition is
hardened once.

Pins
----

The top's west and east pins are on the horizontal layers M4 (pitch 48 nm) and
M6 (pitch 64 nm), and its north and south pins on the vertical layers M5
(pitch 48 nm) and M7 (pitch 64 nm). The partition's signal pins are on M4 at
its west and east edges and on M5 at its south edge. The partition leaves M6
out because a mirrored copy (P2 and P3) moves the M4 and M6 track grids by
different steps, and the top can put only one of them on its own tracks. The
pitch needed below is the edge length over the pin count.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 8 30

   * - Level
     - Edge
     - Ports
     - Pins
     - Pitch needed
   * - top
     - west
     - ``rx_p{P}_clk``, 4 lane clocks, 4 × 66 lane data, reset and mode, 271
       per port
     - 1,084
     - 0.305 um on one layer, 0.61 um each on M4 and M6
   * - top
     - east
     - 16 × (66 block + 16 client + valid + multiframe), ``core_clk``,
       ``core_rst_n``
     - 1,346
     - 0.246 um on one layer, 0.49 um each on M4 and M6
   * - top
     - north
     - 64 ``txs_*``, 8 group alarms, 72 ``mgt_*``, ``ring_clk``,
       ``ring_rst_n``, 53 ``ring_in_*``, 53 ``ring_out_*``, 4 node ID
     - 256
     - 1.03 um on one layer, 2.07 um each on M5 and M7
   * - top
     - south
     - ``scan_clk``, ``scan_en``, ``scan_mode``, 36 ``scan_in``, 36 ``scan_out``
     - 75
     - 3.53 um on one layer, 7.06 um each on M5 and M7
   * - partition
     - west
     - 4 lane clocks, 4 × 66 lane data, ``rx_rst_n``, ``rx_mode_400g``
     - 270
     - 0.243 um on M4 (5.1 tracks)
   * - partition
     - east
     - 4 × (86 ``fab_*`` + 4 ``txs_*`` + 3 ``grp_*``), 73 ``reg_*``, 10
       ``reg_rounds``, ``core_clk``, ``core_rst_n``
     - 457
     - 0.144 um on M4 (3.0 tracks)
   * - partition
     - south
     - ``scan_mode``, ``scan_en``, 8 ``scan_in``, 8 ``scan_out``
     - 18
     - 7.29 um on M5

The top has 2,761 pins and a partition 745. The partition's east edge is the
densest, with 3.0 M4 tracks per pin, and the pin placer keeps pins at least
2 tracks apart. In the runs/008 layouts the partition has 727 pins on M4 and
18 on M5, and the top has 1,424 on M4, 1,006 on M6, 196 on M5 and 135 on M7.
Each port's pins stay within its partition's band, and in the partition the
lane and fabric pins of each lane stay beside its slice strip.

Spare cells
-----------

Both levels carry spare cells for metal-only changes. A group holds a NAND2x1, a NOR2x1, an
INVx1, a BUFx2 and a scan flop SDFHx1, all RVT, side by side in one row, with a TIELOx1 cell of
its own. Every input of the group, the flop's clock included, is tied low by that cell, and
every output is left open. The number of groups is ``SPARE_SHARE`` of the level's logic cells
at insertion, divided by five. The partition's share is 0.01. The top's is 0.017, because the
clock trees, repair and hold buffers add about 70% to the top's cells after the spares go in
(runs/008: 32,429 synthesized, 55,515 routed), so that both levels end near 1% of their cells.

The groups are added after global placement, once the scan chains are stitched, so no spare
flop is on a chain. The core is cut into square tiles that each hold one group's share of the
row area. The tiles are visited row by row in alternating directions, and a group falls due
whenever the row area passed reaches another share. It stands at the free row spot nearest the
centre of the rows in its tile, so the groups follow the rows into the channels and the west
strip in proportion to their area. Macros, placement blockages and routing obstructions take no
spare cells, and the keep-out and the notch have no rows. The groups are legalized with the
other cells.

The gates, the tie cells and their nets are marked dont_touch, because repair otherwise splits
each tie net and gives the pins ties of their own. The flops are not marked, since no step of
the flow removes or rewires them. A metal-only change must clear dont_touch on the spare and its
tie net before it reconnects a pin. Equivalence is proved with ``scan_en`` held at 0 and
registers matched freely, so the spare flops add registers that no output sees.
``make spare-check`` counts the groups, their ties and placement, checks that none is on a
chain, and must catch seven planted faults.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Level
     - Logic cells at insertion
     - Groups
     - Spare cells with ties
   * - partition
     - 27,961
     - 56
     - 336
   * - top
     - 32,460
     - 110
     - 660

Timing budgets
==============

The top's budgets count from the mean clock arrival at its port registers.

=================== =========== ======= ========= =====================
Ports               Clock       Max     Min       Direction
=================== =========== ======= ========= =====================
``rx_p*_l*_data*``  slice clock 260 ps  0 ps      input
``fab_*``           ``core``    320 ps  0 ps      output
``txs_*``           ``core``    340 ps  0 ps      output
``mgt_*``           ``core``    300 ps  0 ps      input and output
``ring_*``          ``ring``    900 ps  0 ps      input and output
=================== =========== ======= ========= =====================

Each port has a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

Partition budgets
-----------------

The partition's budgets also count from the mean clock arrival of the
partition, and they are the same in both functional modes. The partition
keeps the rest of the period after the budget and the setup uncertainty, and
the last column gives that share.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 8 44

   * - Ports
     - Clock
     - Max
     - Min
     - Inside the partition
   * - ``rx_l{L}_data`` in
     - receive
     - 200 ps
     - 0 ps
     - Launched by the top's lane input register beside the west pins. The
       partition keeps 639.93 − 19.2 − 200 = 420.7 ps for the pin to the
       rotator register.
   * - ``reg_valid``, ``reg_write``, ``reg_address``, ``reg_wdata`` in
     - ``core``
     - 300 ps
     - 0 ps
     - The partition keeps 625 − 18.75 − 300 = 306.3 ps and registers these
       inputs before any logic.
   * - ``grp_l{L}_arm`` in
     - ``core``
     - 300 ps
     - 0 ps
     - The arm enters a synchronizer in the slice clock, so the path is a
       crossing and is bounded to 625 ps including the input delay.
   * - ``fab_*``, ``txs_*``, ``grp_l{L}_switch``, ``grp_l{L}_unarmed``,
       ``reg_rvalid``, ``reg_rdata`` out
     - ``core``
     - 340 ps
     - 0 ps
     - The partition keeps 625 − 18.75 − 340 = 266.3 ps and drives each
       output straight from a register.
   * - ``scan_in``, ``scan_out``
     - ``scan``
     - 1,000 ps
     - 0 ps
     - Shift at 5 ns, at both levels. The functional ports of both levels take
       the same budget in ``scan_shift``.

``rx_rst_n`` and ``core_rst_n`` enter reset synchronizers and are constrained as
crossings. ``rx_mode_400g`` is held by case analysis in the functional modes
and bounded as a crossing in ``scan_shift``. ``reg_rounds`` is taken
only during port reset and is constrained as a crossing with that reason. The
top reads the partition's timing model, so the real cross-boundary paths, hold
included, are timed at the top and by the flat timing script.

Clock crossings
---------------

Crossings between asynchronous clocks are bounded with ``set_max_delay
-ignore_clock_latency`` of at most 625 ps and ``set_false_path -hold``. No
clock groups or blanket false paths are used.

.. list-table::
   :header-rows: 1
   :widths: 18 18 30 34

   * - From
     - To
     - Signals
     - Scheme
   * - slice clock
     - ``core``
     - FIFO write pointer
     - Gray code, 2-flop per bit
   * - slice clock
     - ``core``
     - ``write_cleared``
     - 2-flop
   * - ``core``
     - slice clock
     - read side open
     - 2-flop
   * - slice clock
     - ``core``
     - FIFO words
     - read only after the covering pointer has crossed
   * - slice clock
     - ``core``
     - status levels, mode
     - 2-flop per bit
   * - slice clock
     - ``core``
     - PHY lock and r
     - held data, toggle handshake
   * - slice clock
     - ``core``
     - CRC error, lock loss
     - toggle, 2-flop, change detect
   * - slice clock
     - ``core``
     - instance number, group number
     - held data, toggle qualifier
   * - ``core``
     - slice clock
     - arm
     - 2-flop
   * - ``core``
     - slice clock
     - ``FRAME_ROUNDS``
     - 2-flop per bit, taken during port reset only
   * - ``ring``
     - ``core``
     - ``req`` with address, data, write
     - 2-flop on ``req``, held data captured on its rising edge
   * - ``core``
     - ``ring``
     - ``ack`` with read data and status
     - 2-flop on ``ack``, held data
   * - ``rxp`` and ``rxl``
     - each other
     - clock mux enables
     - 2-flop in each source domain


Clock trees
===========

Insertion delay and skew are split between the levels as follows. The partition
figures are its targets in its run, and the top balances its trees against
each partition's measured internal latency.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Target
     - Total
     - Top
     - Partition
   * - receive insertion delay, from the top pin
     - 765 ps
     - 250 ps to the partition's clock pin
     - 515 ps from its pin
   * - CORE insertion delay, from the top pin
     - 650 ps
     - 250 ps to the partition's clock pin
     - 400 ps from its pin
   * - skew in a receive domain, across the four slice clocks in 400G mode
     - 60 ps
     - 20 ps between the four mux outputs of a port at the partition pins
     - 40 ps
   * - CORE skew, across all levels
     - 120 ps
     - 80 ps
     - 40 ps
   * - port registers about their clock's mean, SS and FF
     - 25 ps (200 ps for ``scan``)
     - 25 ps (200 ps for ``scan``)
     - 25 ps (200 ps for ``scan``)

The top's receive share covers the input buffer, the test mux, the ICG and OR
of the slice mux and the short run to the partition pin (about 150 ps at SS).
Its CORE share covers the test mux and a 250 um trunk from the middle of the east
edge to the farthest partition pin. The top's lane input registers are balanced
to the partition's mean latency, so a lane register and the rotator register
that takes its data are at most 50 ps apart. Sign-off allows port registers
5% of the period about the mean, 30 ps in the functional clocks and 250 ps for
``scan``, and the targets of five sixths of that window leave margin. The SRAM
clock pins count in the CORE skew. Each SRAM clock pin has a buffer of its own
beside it, which the tree builder balances as a branch of the core clock. The four slice muxes
of a port sit together beside its clock pins, and the four slice trees are
built to one target. The fabric, status and management output registers hang on
one balanced CORE branch.

In scan shift every test mux passes ``scan_clk``. The functional modes leave it
untimed, so after the tree is built the top replaces its repair buffers by a
tree of its own from the south pin: a spine along the west strip to the receive
muxes of each partition and one through the east region to the CORE and RING
muxes, with BUFx12f repeaters and branches on M6 and M7. Each mux takes the
shift clock at a target offset by the measured delay from the muxes of its kind
to the mean of their registers, so that the top's registers of all trees take
it together and the port budgets in shift, counted from that mean, hold. In
shift both clock gates of a slice mux pass the shift clock, so the handshake
between its enable synchronizers steers nothing and is not timed in that mode;
the clock mux simulation checks that every slice clock follows ``scan_clk``
with its enables scrambled. The shift mode's own hold is repaired on the
routed layout, where each mode's constraints are timed together at SS and FF.
The tree builder keeps the test muxes whole, since copies of them inside the
core clock's tree would take the shift clock without the functional tree's
balance above them.


Power grid
==========

Each partition has followpin rails on M1 and M2 and M5 and M6 straps at
5.4 um, with its supply pins on M6. The top has the same rails, M5 straps at
2.7 um and M6 straps at 5.4 um, adds M7 straps over the whole die and joins the
partitions' M6 pins from them. The partition's routing obstructions in the notch
begin half a row above its lower edge, so that the rail on that edge keeps its
via stacks. The top's layers end at M7 for power as for signals, so the block's
supply pins are its M7 straps. M5 straps cross each SRAM to reach its M4 supply
stripes.

Static IR drop is limited to 2% per rail and is split between the levels,
because the drops add.

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 36

   * - Level
     - Fed at
     - Limit
     - Main load
   * - top
     - its M7 straps
     - 1% (7 mV at 0.70 V)
     - 16 SRAMs at 4 mW each (64 mW, 91 mA), the partitions' currents at their
       M6 pins, top cells
   * - partition
     - its M6 supply pins
     - 1% (7 mV)
     - its cells at the workload's activity

The SRAM rows are the densest load. An SRAM draws 5.7 mA at 0.70 V on 702 um²,
spread over 56 M4 stripes 16.7 um long (0.1 mA each). With M5 straps at most
8.4 um apart across the SRAM (both edges and the middle), the drop along an M4
stripe stays below 0.3 mV (estimate from the platform's wire resistance). The M7 straps over the SRAM rows are placed first.


Scan
====

Flops are swapped for scan flops after the floorplan and stitched by location
after global placement. Each partition has 8 chains and the top 4. A chain stays
in one clock tree where it can, and a lockup latch is placed where it must change
trees. No chain ends on the first stage of a synchronizer. The synchronizer flops
and the clock mux flops are not scanned. Clock gates other than the slice mux
ICGs take ``scan_en`` on their test enable. ASAP7's scan flop has only an
inverted output, so chains invert. Shift runs at 200 MHz. ``scan_in[3:0]`` and
``scan_out[3:0]`` are the top's chains, and bit 4 + 8P + c is chain c of
partition P.

In the functional modes the links from the lockup latches have no hold check. With
``scan_en`` at 0 a scan flop takes only its D input, so no latch output reaches a
state element. The equivalence run of each level's routed netlist with ``scan_en``
held at 0 (``make equivalence-final``) proves this, since the RTL it matches has no
scan path.


Verification
============

The reference model and the self-checking top-level testbench are written from
this document by someone other than the RTL's author. The testbench has at
most 12 runs that take under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``workload``
     - all slices at full rate, each block and client checked against the
       model, throughput figure
   * - ``rotation``
     - 400G mode with each rotation r = 0 to 3, PHY lock and instance order;
       then port 0 alone with its instances renumbered from r = 1 to r = 3, one
       lock loss per slice, calendar lock regained on the new lane, and the
       client of every data block checked against its lane's calendar
   * - ``ppm``
     - 4x100G mode with lane clocks at +100 and −100 ppm and RXP asynchronous
   * - ``mode_change``
     - a port changes mode under port reset while the others run; then all
       ports restart, 0 and 1 in 4x100G and 2 and 3 in 400G, with CR and CA set
       on every lane, frame lock and multiframe lock lost and regained twice,
       a core reset and a port reset, and ``request`` and ``acknowledge``
       checked against ``locked`` at the pins in every cycle
   * - ``crc_lock``
     - corrupted overhead, missing overhead blocks, relock, counters, a
       corrupted C in a failed frame; then a second block 1 match 1 to 5
       blocks after block 1 on port 0, whose group number ``SLICE_IDS`` must
       show
   * - ``group``
     - agreeing and disagreeing calendar switches in a group, a relocking member;
       then groups of a 4x100G and a 400G member with CR = 1 on calendar B, one
       member at a time losing frame or multiframe lock and regaining it, arm in
       ``SLICE_STATUS`` read after each of the 24 losses, and every group
       switching back to calendar A
   * - ``management``
     - 600 blocks to one instance with random ``mgt_tready``, a data block
       starting with 0x87 before a real terminate, a full buffer
   * - ``ring``
     - register reads and writes, clear against increment, busy and decode
       errors, slots of other nodes
   * - ``port_reset``, ``core_reset``, ``ring_reset``
     - each reset alone in mid-traffic, and an access in the first cycle after
       it ends
   * - ``scan_capture``
     - ``scan_mode`` high and ``scan_en`` low, so that every register runs on
       ``scan_clk`` while the functional clocks keep toggling, with traffic and
       checks timed to ``scan_clk``

The workload run prints ``FIGURE throughput_gbps`` as the valid data blocks at
the fabric pins over the data blocks offered to the lanes, counted from the
cycle in which all slices report calendar lock until the pipeline has
drained, times 1,600 Gb/s. A design that loses no block prints 1600. Overhead
and management blocks are checked against separate expected counts.

The clock mux simulation switches each mux in both directions with both
sources running at offset frequencies. It passes when no output phase is
shorter than 300 ps and each switch ends within 8 cycles of the slower source.
It also starts the muxes from each initial enable state. It runs twice: on the
bench's own cell delays, and on each mux's own delays from the routed top at SS
and at FF, rise and fall apart (``make clock-mux-layout``), where the phases are
taken at the mux output, at the partition's slice clock pins and at the top's
lane registers. The mux output and the slice clock pins are the mux's output
and are judged against 300 ps there.

The trees behind the mux must keep the phase as well. A flat timing session on
the routed top and partitions (``make slice-clock-phase``) takes the steady high
and low phase at every register clock pin that a slice clock reaches, the top's
lane registers and the slice registers inside all four partitions, from each
gate of every mux, at SS and at FF, and fails on any pin below 300 ps. A clock
buffer at SS falls more slowly than it rises and widens the high phase by 2 to
5 ps, so every path of the slice trees at both levels carries a pair of
inverters, placed after the tree is built so that the buffers between the two
carry the other polarity.

The latency from a lane pin to the CDC FIFO write is checked by an own bench
(``make lane-latency``). It stays outside the sign-off testbench because it reads
the slices' FIFO write ports inside the design. It wraps the unchanged testbench
and runs all of its runs in both functional modes. It fails when a block is
written more than 6 receive cycles after the lane pins, when a written block is
not found at the pins, or when no write is checked. Every run prints
``FIGURE lane_to_fifo_cycles``, and ``make lane-latency-fault`` shows that one
extra pipeline register is caught.

Project scripts cover scan shift through all chains, a four-state
simulation in which no control output is unknown after reset, flat timing
across the hierarchy, utilization, channels, keep-out, pin edges, SLVT share
(at most 28% of cells), skew, port-register spread about the mean, insertion
delay and the summed IR drop.

Flat timing reads both routed netlists with their parasitics and each mode's
own constraints at the top, with the partition's own bounds added where the
partition pins become module pins. The top's constraints are first written out
by a session on the top with the partitions' timing views, so that the port
budgets count from the same reference registers as in the top's sign-off and
in the hand-off constraints; read flat, the mean arrival would be taken over the
partitions' registers too, which in shift lies 25 to 45 ps earlier. Two items
differ from either level alone:

- In the functional modes each level bounds its own stretch of a chain's input
  and output to one core period (``scan_en`` is 0, and the equivalence run with
  ``scan_en`` held at 0 shows that no scan input reaches state). Read flat, the
  two stretches are one path, bounded by their sum, 1,250 ps.
- In scan shift a partition's slice clock pins take the shift clock about
  130 ps before its core clock pin, so functional paths from the registers of
  one clock pin into those of another miss hold when read flat. Their captures
  are discarded in shift: a scan flop loads its scan input, and the first
  stages of the synchronizers are not scanned. The scan shift run of the routed
  pair that holds the output of every synchronizer first stage and the data
  input of every scan flop at X throughout shift, at both levels, passes every
  chain (``make scan-shift-x``; its bad case holds chain flops at X and fails).
  Flat shift timing therefore leaves hold into those data pins unjudged; the
  scan inputs, the lockup latches and the chain ports stay judged.

The partition's timing views carry hold checks at the scan inputs and the
early clock-to-output arcs of the chain outputs, which the top times in shift.


References
==========

- ITU-T Recommendation G.8312 (12/2020), *Interfaces for metro transport
  networks*, clause 7.1 *Frame format* and clause 9.2 *MTNS overhead
  description* (9.2.1 *Frame alignment*, 9.2.2 *Group composition*, 9.2.3
  *Calendar management*, 9.2.4 *Management communication channel*, 9.2.6
  *Remote PHY fault indication*, 9.2.8 *CRC-16*).
- OIF, *Flex Ethernet Implementation Agreement*, clauses on the FlexE overhead
  frame and multiframe and on calendar switching.
- IEEE Std 802.3, clause 82, 64B/66B block coding of the 40GBASE-R and
  100GBASE-R PCS.
- Arm, *AMBA 4 AXI4-Stream Protocol Specification*.
