Partition utilization and global-route overflow on the repaired RTL
===================================================================

Release 1.3's partition filled 69.4% of its core, above the 67% to 69% that the floorplan check
allows, and the own checks read a second list of open items, so that the miss stood in no
pending row. Release 1.3's top handed 233 tracks of global-route overflow to the detailed router,
where release 1.1's had handed 11, and its partition 6, where release 1.1's had handed 1. This
record gives the causes, the attempts on each, both levels laid out again and their runs. The RTL
is that of release 1.3 (commit 9a8ad26).

The own checks read the pending list again
------------------------------------------

The floorplan checks, the flow gate, flat timing and the summed IR check read ``signoff/pending``
again, and ``signoff/open_items`` is gone. Release 1.3's partition was laid out again in the
working tree's build from commit 0044aa4's files (the same GDS, ``a957a9c1…``), and with the row
in no list its floorplan check fails:

.. code-block:: text

   FAIL utilization  69.4% (29245 cells, 5272 um2 of cells and 0 of macros over 7598 um2), 67% to 69% allowed
   check_floorplan: FAIL, 1 of 11 checks failed on .../ohp_port/results/asap7/ohp_port/base/3_place.odb

Partition utilization
---------------------

The repairs of record 029 added 96 registers to the partition (the newest group number and its
flag in each slice's transfer into CORE, the rotator's and the slice's marks of a new source lane):
9,267 against 9,171 in release 1.1's synthesis, 35 um² as scan flops. Synthesis's area rose from
4,561.4 to 4,603.1 um². The die area goal of 8,625 um² holds the outline at 131.22 x 65.61 um
(8,609.3 um²), and at its core 69% allows 5,243 um² of placed cells. Release 1.3's placed cells by
kind: flops 3,366 um², logic 1,747, repair buffers 74, port buffers 46, spare groups 39.

Three attempts were made:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Attempt
     - Result
   * - Synthesis for area: effort high and max, the area goal at two efforts, six seeds, and a
       free period at trade-offs of 0.5, 1 and 2.
     - The same netlist each time (synthesis kept its balanced build at medium effort), or a
       larger one at the free periods (4,616.6 to 4,645.4 um² against 4,603.1).
   * - Area recovery in the placement repair (``flow/common/place_repair.tcl``, the
       partition's ``PLACE_AREA_RECOVERY``): the setup repair runs with area priced over period,
       and the slack left after it is spent on smaller cells. Variants were judged on release
       1.3's resized placement first (a second recovery round, threshold swaps, other prices).
     - 5,272 to 5,248 um² (69.08%), and 5,252 um² (69.13%) with the pin change below. Setup at
       placement fell from +33.8 to about +15 ps. Kept in the flow.
   * - A scan enable tree of fewer, stronger buffers (48 and 40 loads a buffer, in place of 24).
     - 5,258 and 5,254 um². The flow times the enable, and repair sized the tree's buffers up
       again.

The row ``ohp_port/floorplan/utilization`` stands in ``signoff/pending`` at 69.1% with this
cause. The floorplan check passes it as listed, and the design is not signed off while it stands.

Why the overflow grew
---------------------

Release 1.1's commit (18fa7b6) was built again in a build folder of its own. Its top handed 11
tracks to detailed routing (first routes 42,620, wire 700,627 um) and its partition 1, as record
019 gave. Release 1.3's top differs from it by the 32 gates of release 1.2's output stage and by
the partition's views: with the partition's new placement, 390 of its 747 pins had moved, by
3.5 um on average and 50 um at most (``core_clk``). No setting had changed. From the same settings
release 1.3's top placed 6,395 repair buffers where release 1.1's placed 5,983, routed 6.7% more
wire at its first routes (747,501 um) and overflowed 57,166 tracks there, 34% more. The overflow lay
at hot spot B of record 013: the register block's logic packed at 60% to 75% against SRAM column
1's west edge in the middle channel (x 170 to 200 um), with the horizontal gcell edges at x 181.8
um over full. Release 1.1's 11 tracks were one draw of a top that sits at the edge of its routing,
and the partition's new pins were enough to move it by hundreds of tracks.

Two causes showed in the runs below. The router's repairs buffer nets that run into or over
hardened blocks against switching neighbours. Release 1.3's repair at global routing inserted
6,393 buffers in 5,844 nets and counted 6,428 nets into or over blocks that need sharper edges
(release 1.1's: 4,707 buffers, 4,937 such nets). No limit of the design asks for that, and
sign-off judges no crosstalk, so the top's flow turns these cures off (the team tools' notes name
the setting). With them off, this record's top inserted 1,377 buffers at placement (release 1.3:
6,395) and 6 at global routing. And once the partition moved, the placer put group alignment logic into
the channel between P1 and P2 west of the keep-out, whose wires reach the east only over the
keep-out, on M6 alone: the overflow of those runs lay there, along x over the keep-out
(x 80 to 130 um, y 160 um). The top's global placement now gets a 1% blockage over that channel,
released with the pin field blockages before legalization (``flow/ohp_top/pin_fields.tcl``).
A first form cut the channel's rows instead, which moved spare groups out of it and failed the
spare spread check (north-west 19 groups against 14.0 expected).

The partition's lane data pins had ended at the meeting of two strips, lane 1's at the top of its
strip and lane 2's at the bottom of its own (y 24.0 to 37.5 um on the west edge), and the
partition's overflow lay along the edge there, on the nets of those pins. Each lane's data pins
now stand in the middle 8 um of their strip (``flow/ohp_port/pins.tcl``).

Global route of the top, each on the partition named (tracks):

.. list-table::
   :header-rows: 1

   * - Top
     - First routes
     - After the rip-up rounds
     - Handed to detailed routing
     - Wire at the first routes (um)
   * - release 1.1, rebuilt
     - 42,620
     - 11
     - 11
     - 700,627
   * - release 1.3 (record 031)
     - 57,166
     - 229
     - 233
     - 747,501
   * - release 1.3's top on the new partition (area recovery, lane pins)
     - 60,525
     - 541
     - 714
     - 768,973
   * - the same, register block region ending at the middle of the gap before SRAM column 1
     - 57,892
     - 681
     - not read
     - 756,718
   * - the same, the gaps' 40% blockage also across the middle channel before column 1
     - 57,629
     - 2,297
     - 3,534
     - 756,557
   * - the same, both of these
     - 60,312
     - 2,293
     - not read
     - 779,885
   * - noise cures off
     - 59,595
     - 2,350
     - 100
     - 732,781
   * - noise cures off, channel rows west of the keep-out cut
     - 49,032
     - 88
     - 86
     - 693,622
   * - the same, register block region ending at the gap's middle
     - 62,687
     - 176
     - 170
     - 738,081
   * - the same, the middle channel's gap blockage
     - 62,503
     - 242
     - 340
     - 740,605
   * - the same, both
     - 60,110
     - 133
     - 133
     - 733,744
   * - this record: noise cures off, the channel's placement blockage, the partition with its arm
       margins
     - 49,499
     - 54
     - 54
     - 690,848

The register block's region and the middle channel's blockage moved the overflow but did not
lower it, and they are not in the flow. A run with the channel's placement blockage on the
partition without its arm margins stopped in the tree step: the post-tree slice clock step met an
inverter as a leaf driver, where it knew only buffers (``flow/common/slice_clock_phase.tcl`` now
takes both). This record's top has no inverter leaf driver and the step ran as before.

Global route of the partition:

.. list-table::
   :header-rows: 1

   * - Partition
     - First routes
     - After the rip-up rounds
     - Handed to detailed routing
   * - release 1.1, rebuilt
     - 3,154
     - 3
     - 1
   * - release 1.3
     - 4,529
     - 8
     - 6
   * - area recovery alone
     - 4,365
     - 9
     - 6
   * - this record (area recovery, lane pins in the strips' middles)
     - 3,672
     - 2
     - 2

On this record's layouts the top's 54 tracks lie along x, 45 of them at SRAM column 1's west
edge (37 between y 140 and 180 um) and 7 at column 0's, on M4 (25), M6 (16), M2 (11), M5 and M7
(1 each). The partition's
2 lie at the west edge beside lane 1's pins, on the lane nets that reach all four rotators in 400G
mode. Both stay above the targets of 11 and 1. The detailed router ends with no violation at
both levels.

Hold at the partition's arm inputs and in flat timing
-----------------------------------------------------

The first sign-off of the new partition failed one hold check, ``grp_l0_arm`` into its slice's
synchronizer in shift at FF, by 0.3 ps:

.. code-block:: text

   FAIL  slack        53 of 54 items passed
         fail hold/scan_shift/FF: -0.000296 ns (at least 0), grp_l0_arm to g_lane[0].g_slice.u_slice.u_arm_sync.sync_first$_DFF_P_/D

The arm inputs feed the synchronizers with no logic between, and their hold budget in shift
counts from the register that a timer picks for the shift clock's mean arrival, so the layout's
repair and sign-off read them differently. The partition's routed-layout repair now holds them
10 ps beyond its hold margin in shift (``flow/ohp_port/eco_port_margins.tcl``), as the top's
repair already did for its chain outputs. Sign-off then read +0.3 ps at ``grp_l2_arm``: the
margin moved the worst arm input by little, and the item passes thinly.

Flat timing on the final layouts reads shift hold at FF at -0.06 ps, from ``scan_in[0]`` to the
first flop of its chain (``u_mgt.g_buffer[1].u_writer.payload[32]``), with the router's pick of
the reference register (clocked at 283.8 ps, the flop at 329.2 ps). Sign-off on the top with the
partition's views reads +2.7 ps on the same path, and flat timing with openroad's pick +3.6 ps.
The top's repair holds the chain outputs beyond its margin but not the chain inputs. The item
stands in ``signoff/pending`` as ``ohp_top/flat/scan_shift/hold``. A fix of the same kind as the
arm inputs' would need the top laid out and signed off again, and was not made.

The top's floorplan check failed on the first top of this record: its walk from the scan ports to
the partitions' chain pins followed only buffers, and placement repair had put an inverter pair
on ``scan_in[20]`` to P2. The walk now follows inverters and counts a bit reached through an odd
number of them as open. On a copy of the placed top with one inverter of that pair taken out it
fails (``FAIL partition scan chains in20``), and on the top of this record it passes.

Runs
----

Both levels were laid out in the working tree's build from commit 911291d's flow (``make
top-final``, 00:19 to 00:34 on 2026-12-24). Then ran ``make -k own-checks`` (every check passed
but flat timing, whose shift hold at FF was then listed, and ``make flat-timing
flat-bad-input flat-timing-openroad flat-openroad-bad-input ir-sum-cases`` passed), ``signoff
run signoff/ohp_port.toml --record`` and ``signoff run signoff/ohp_top.toml --record`` (commit
e6a325e holds the record) and ``make ir-sum``:

.. code-block:: text

   SIGNOFF PASS ohp_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ohp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ir_sum: PASS (0.87% on VDD and 0.82% on VSS at the partition pins)

Partition GDS SHA-256 ``e96d86b6d760c9a431131dfacbe08a34375ca1482ad7ecddd4df849ca40d18fa``, top ``35044c4999244fc32f01b3c8c679bebf6f935a84f4ec9a2c0443813b4e8a7989``.
Continuous integration (``.ci/run``) ran on a clean clone of 8883f0b with an empty home folder,
01:52 to 02:30, exit status 0, and laid out both levels again to the same two GDS files, after
the slice clock phase step's change for inverter leaf drivers and the settings' comment. ``make synth && make signoff
SIGNOFF_ARGS=--release`` on a clean clone of e6a325e, 01:57 to 04:02, rebuilt the same two GDS
files and exited with status 0: the own checks passed with the two rows of ``signoff/pending``
listed, ``make ir-sum`` passed (0.87% on VDD, 0.82% on VSS), and the release runs read

.. code-block:: text

   SIGNOFF PASS ohp_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ohp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off takes only its own rows (keys with a colon) as open items, and ``signoff/pending`` holds
none, so the release runs pass while the project's two rows keep the design from being signed
off.

Sign-off report excerpts (``build/signoff/LEVEL/report.json`` of the record runs):

.. code-block:: text

   ohp_port: PASS
     slack setup/func_400g/SS: 0.006643 ns (at least 0), grp_l0_arm to g_lane[0].g_slice.u_slice.u_arm_sync.sync_first$_DFF_P_/D
     slack hold/scan_shift/FF: 0.000286 ns (at least 0), grp_l2_arm to g_lane[2].g_slice.u_slice.u_arm_sync.sync_first$_DFF_P_/D
     ir drop/VSS: 0.49271 % (at most 1), 3.45 mV at output8960 (129.492, 36.18)
     power total: 30.97 mW on the run test=workload, mode func_400g, corner TT
   ohp_top: PASS
     slack setup/func_400g/SS: 0.00782 ns (at least 0), mgt_tready to u_mgt.u_readout.free_accept$_SDFF_PP0_/D
     slack hold/func_400g/FF: 0.007949 ns (at least 0), rx_p1_l0_data[33] to lane_data_p1_l0[33]$_DFF_P_/D
     slack hold/scan_shift/FF: 0.002668 ns (at least 0), scan_in[0] to u_mgt.g_buffer[1].u_writer.payload[32]$_DFF_P_/SI
     ir drop/VSS: 0.60543 % (at most 1), 4.24 mV at clkbuf_0_sram_clock25968 (208.062, 70.2)
     power total: 303.3 mW on the run test=workload, mode func_400g, corner TT

Figures, release 1.3 against this record
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3 (record 031)
     - record 032
   * - partition utilization (placed)
     - 69.4% (5,272 um²)
     - 69.1% (5,252 um², listed)
   * - top utilization (placed)
     - 62.2%
     - 61.2%
   * - global-route overflow handed to detailed routing, top / partition
     - 233 / 6
     - 54 / 2
   * - top's placed cells / cell area (sign-off)
     - 59,053 / 8,370.7 um²
     - 47,815 / 7,152.9 um²
   * - sign-off setup SS, partition / top functional / top shift
     - +6.1 / +10.9 / +88.2 ps
     - +6.6 / +7.8 / +76.9 ps
   * - sign-off hold at FF, partition shift / top functional / top shift
     - +3.2 / +6.7 / +0.7 ps
     - +0.3 / +7.9 / +2.7 ps
   * - flat setup SS functional / shift (router's pick)
     - +5.0 / +22.2 ps
     - +11.7 / +50.4 ps
   * - flat hold FF functional / shift (router's pick)
     - +7.1 / +1.3 ps
     - +8.6 / -0.06 ps (listed)
   * - skew, receive domain / CORE, SS
     - 29.7 / 32.2 ps
     - 30.4 / 25.4 ps
   * - insertion, receive / CORE, SS
     - 467.0 / 343.1 ps
     - 450.0 / 358.2 ps
   * - clock mux at SS: mux outputs / partition pins / lane registers
     - 308.0 / 308.8 / 306.9 ps
     - 308.0 / 308.7 / 309.6 ps
   * - slice clock phase SS: top / partition registers
     - 306.8 / 308.6 ps
     - 309.5 / 308.3 ps
   * - IR drop, partition / top / summed (worst rail)
     - 0.56% / 0.60% / 0.90%
     - 0.49% / 0.61% / 0.87%
   * - power, partition / whole block
     - 31.3 / 308.6 mW
     - 31.0 / 303.3 mW
   * - SLVT share, partition / top
     - 2.6% / 6.3%
     - 3.2% / 4.6%

Not run or open
---------------

Turning SRAM column 0 (design review finding 19) was not tried. The partition's overflow was not
brought to 1 and the top's not to 11. Each attempt on the top's overflow was judged on one global
route, since the runs repeat exactly at 8 threads, and the figures move by hundreds of tracks with
small changes of the inputs, so the effect of each change alone is not known better than that.
``make handoff check-handoff`` ran in the release run's clone after it (04:12 to 04:30): 46 files,
``check_handoff: PASS``, ``MANIFEST.sha256`` ``27a813d8…``. ``make check-handoff-bad`` was not run.
