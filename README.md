# Tofana-OHP

Tofana-OHP is the receive MTN section overhead processor of one line side of a 3.2 Tb/s metro
transport switch, in ASAP7. Sixteen lanes of 66b blocks enter from the PCS on the west edge. Four
hardened port partitions (`ohp_port`) lock the overhead frame and multiframe of each 100G instance,
check its CRC-16, build calendars A and B, tag every data block with its client, extract the
management channel and cross into the 1.6 GHz core clock. Each port runs as one 400GBASE-R PHY or
as four 100GBASE-R PHYs. The top (`ohp_top`) holds the slice and test clock muxes, the lane input
registers, one 256 x 64 SRAM per instance for management messages with an AXI4-Stream readout, the
register ring controller, the group alignment and the output stages.

<img src="doc/images/ohp_top_routed.png" alt="routed top: four partitions in the west column, the keep-out between P1 and P2, sixteen SRAMs in the east" width="300">

**The design is not signed off.** One item stands in `signoff/pending`: the partition's
utilization, 69.1% against 68% (67% to 69% allowed) (record 032). Release 1.5 is the current
release: the top's routed-layout repair holds its chain inputs and lane data inputs in shift
beyond its hold margin, as it holds the chain outputs, and flat timing's shift hold is met
(record 033). Both levels
are laid out from the RTL, which holds release 1.2's change (`txs_p{P}_l{L}_request` and
`_acknowledge` read 0 while the lane's `locked` reads 0) and two repairs of the partition: in
400G mode a change of r ends the frame lock of every slice at the first block from its new
lane, and the group number that `SLICE_IDS` reads is that of the last block 1 match (record
029). The top's 400G clock trees carry inverter pairs ahead of the clock muxes, so that the slice
clocks keep their phase at the partition pins (record 031). Release 1.2 was a metal-only ECO of
release 1.1's routed top; its patches, scripts and sign-off configuration (`eco/eco1`,
`flow/eco1`, `scripts/eco1.mk`, `tools/eco1.mk`, `signoff/ohp_top_eco1.toml`) stay in the tree
outside the build and continuous integration, and run at commit 1fb9a1b. The release records and the hand-off bundle are in
`doc/release.rst` and `doc/integration.rst`; releases 1.4 (record 032), 1.3 (record 031), 1.2 (record 028), 1.1 (record 020) and 1.0
(record 011) can be rebuilt from their commits.

## Targets and results

Figures come from the sign-off runs and the project's own scripts named in the record of the
run (`runs/NNN`). Both levels were laid out from the RTL of commit 9a8ad26 and the flow of commit
6db1c22 in the working tree's build, and judged there by the runs of record 033: the own checks
(`make -k own-checks`), `signoff run --record` on the top (commit 8d1811f holds the record; the
partition's layout and record are those of record 032) and `make ir-sum`. They judged the GDS
files `e96d86b6…` (partition) and `e413f809…` (top). `make synth && make signoff SIGNOFF_ARGS=--release` on a clean clone of 8d1811f rebuilt both GDS files byte for byte and passed: `SIGNOFF PASS` at both levels, the own checks with the one listed row, and the summed IR drop (record 033). Figures that rest on the SRAM's
typical-only view or on the partition's timing views are estimates. The items that are not met
stand in `signoff/pending` with their figures and causes.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput, all slices at full rate | 1600 Gb/s | 1600 Gb/s | sign-off bench `workload`, runs/033 |
| A change of r in 400G mode | every slice loses frame lock, counts one lock loss and locks again on its new lane, and no data block carries a client of another lane | the phase fails on release 1.2's RTL (8,144 of 55,412 data blocks with a client of another lane, no lock loss counted) and passes on the repaired RTL (0 of 6,424, one lock loss on each slice, frame lock ends at the fifth block after the block that completes PHY lock) | `rotation` run, `make bench-repair-base`, runs/029 |
| `SLICE_IDS` group number | that of the last block 1 match | the phase reads the older group at gaps of 1 to 4 blocks on release 1.2's RTL and the newer one in 20 of 20 trials on the repaired RTL | `crc_lock` run, `make bench-repair-base`, runs/029 |
| `txs` request and acknowledge while `locked` reads 0 | 0 at the pins in every core cycle, CR and CA again after relock, cleared by a core or port reset | the bench's check of release 1.2 passes on the RTL, and in sign-off's gate simulation on both netlists | sign-off `bench` and `gatesim`, runs/021, runs/033 |
| Lane pin to FIFO write | at most 6 receive cycles | 6 in every run, both functional modes; 7 with one added stage (caught) | `make lane-latency`, runs/033 |
| Clock mux: shortest output phase | at least 300 ps | RTL 306.5 ps; layout delays at SS 308.0 ps at the mux outputs, 308.7 ps at the slice clock pins and 309.6 ps at the top's lane registers, at FF 314.6, 314.6 and 315.0 ps | `make clock-mux`, `make clock-mux-layout`, runs/011, runs/033 |
| Clock mux: switch time | at most 8 cycles of the slower source | 6.17 cycles (RTL), 6.77 cycles (layout, SS) | as above, runs/033 |
| Slice clock phase at every register behind the muxes | at least 300 ps, high and low, both levels, SS and FF | SS 309.5 ps at the top's registers and 308.3 ps at the partitions' registers, FF 315.7 and 315.7 ps | `make slice-clock-phase`, runs/033 |
| Global-route overflow at the top | none | **missed**: 54 tracks handed to detailed routing (release 1.3: 233, release 1.1: 11), 45 of them at SRAM column 1's west edge in the middle rows (`doc/images/ohp_top_congestion.png`); partition 2 (release 1.3: 6, release 1.1: 1); the detailed router ends with no violation | flow logs, runs/013, runs/019, runs/032, runs/033 |
| Timing views | every mode at SS, TT and FF | the partition's views within +9.5 ps of flat timing per pin group (group setup, 400G, SS, the largest row); the top's nine views within -6.1 ps to +2.4 ps (management setup SS, scan hold SS) at its ports | `make view-accuracy-doc` (`doc/timing_views.rst`), runs/033 |
| Partition size (estimate) | about 70,000 cells | 27,228 synthesized in sign-off's count (27,406 in synthesis's report), 30,728 placed and routed (`LANES` = 4) | runs/001, runs/032 |
| Top's own size (estimate) | about 25,000 cells | 32,441 synthesized, 47,817 placed in sign-off's count, 16 SRAMs | runs/001, runs/033 |
| Die area goal | partition at most 8,625 um2, top at most 88,200 um2 | 8,609.3 um2 (131.22 x 65.61 um), 87,646.7 um2 (264.80 x 331.00 um) | sign-off `goals`, runs/033 |
| Utilization, as the plan measures it | 68% partitions, 62% top | **69.1%** (in `signoff/pending`: the die area goal holds the partition's outline, and three attempts missed), 61.2% | floorplan check, runs/033 |
| Channels between partitions | at most 12 um | none over 12 um | floorplan check, runs/033 |
| Keep-out | 40 x 40 um at 40% of the width, no cells, no routing below M5, open in the abstract below M5 | centre x 105.92 um against 105.92 um, 0 rows, cells and wires below M5 inside, routing blocked there on M1 to M4 in the partition notch and open in the top's abstract below M5 | floorplan check, `make keepout-place`, runs/033 |
| Setup, SS, every mode | slack not negative | partition +6.6 ps; top +7.8 ps functional, +76.9 ps shift | sign-off, runs/032, runs/033 |
| Hold, SS and FF, every mode | slack not negative | partition +0.3 ps (shift, FF, `grp_l2_arm`); top +7.9 ps functional (400G, FF), +6.7 ps shift (FF, `lane_data_p1_l2[0]` into P1) | sign-off, runs/032, runs/033 |
| Flat timing across the hierarchy | slack not negative | setup +11.7 ps SS functional, +50.4 ps shift; hold +24.1 ps SS functional, +10.0 ps SS shift, +8.6 ps FF functional and shift, with the router's reference pick; with openroad's pick setup +11.3 ps, hold +8.6 ps FF functional and shift | `make flat-timing`, `make flat-timing-openroad`, runs/033 |
| Skew, partition domain | 60 ps | at most 30.4 ps SS, 26.0 ps FF | `make flat-timing`, runs/033 |
| Skew, CORE, SRAM clock pins included | 120 ps | 25.4 ps SS, 18.4 ps FF | `make flat-timing`, runs/033 |
| Insertion delay | 765 ps receive, 650 ps CORE | 450.0 ps and 358.2 ps SS, 251.2 ps and 217.0 ps FF | `make flat-timing`, runs/033 |
| Port registers about their clock's mean | 25 ps functional, 200 ps scan | 16.0 ps at most (`rxl_p2_l0`, 4x100G, SS), CORE 9.9 ps; scan 45.3 ps | `make flat-timing`, runs/033 |
| Clock slew | 60 ps | partition 24.9 ps; top 22.9 ps | sign-off, runs/032, runs/033 |
| Static IR drop | 1% each level, 2% summed | partition 0.49% (VSS); top 0.61% (VSS); summed 0.87% VDD, 0.82% VSS (worst partition pin, the top's drop there added to the partition's worst) | sign-off and `make ir-sum`, runs/032, runs/033 |
| Router DRC, DRC deck, LVS | 0, no class beyond a stock block's | router 0, deck pass, LVS pass at both levels | sign-off, runs/032, runs/033 |
| Equivalence to the RTL | proved | synthesized and final netlists of both levels against the RTL, by sign-off and by the own runs, which ran in continuous integration on a clean clone of 8d1811f (the same two GDS files) | sign-off `equiv` and `rtl`, `make equivalence equivalence-final`, runs/033 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% and 95%; top 96.7% and 80% | sign-off, runs/032, runs/033 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (one unreachable top branch excluded with its reason) | sign-off, runs/032, runs/033 |
| SLVT share | at most 28% of cells | 3.2% partition, 4.6% top, placed | `make checks`, runs/033 |
| Spare cells | about 1% of cells | 56 groups (336 cells) in the partition, 110 groups (660 cells) in the top, none used, spread by row area | `make spare-check`, runs/033 |
| Scan shift through every chain | every chain | 8 of 8 partition chains, 36 of 36 top chains; 36 of 36 with every synchronizer first stage and every scan flop's data input at X | `make scan-shift`, `make scan-shift-x`, runs/033 |
| No control output unknown after reset | four-state | both levels, RTL and routed netlists, both modes | `make reset-x`, runs/033 |
| Power on the bench workload, TT | | partition 31.0 mW; whole block 303.3 mW, four partitions and 16 SRAMs included | sign-off, runs/032, runs/033 |

Commits of the records that the table cites, each the commit that its run was made from, or
where the record names none, the commit that added the record:

| Record | Commit |
|---|---|
| runs/001 | fa4a45b (record added) |
| runs/011 | d3135b4 (release 1.0; layouts of e20b13f) |
| runs/013 | 0062fa9 |
| runs/019 | 0a0082e |
| runs/021 | be3b228 (record added) |
| runs/025 | 5f8ca04 (record added) |
| runs/029 | b81f81a, 9a8ad26 and 6419e98, as the record gives for each run |
| runs/030 | 2b65bb5 (first layout of the repaired RTL, clean checkout's release run) |
| runs/031 | ce2a1e8 (release 1.3; layouts of 9a8ad26's RTL and d0d84ba's flow) |
| runs/032 | 911291d (flow of the layouts), e6a325e (the record of `runs/signoff.csv`) |
| runs/033 | 6db1c22 (flow of the top's layout), 8d1811f (release 1.5; the record of `runs/signoff.csv`) |

What is closed: the RTL with the repairs of record 029, the reference model and the 12-run
testbench with the phases that show both faults and `make bench-repair-base`, the lane latency
bench, the clock mux simulation at RTL level and on the layout's delays, the slice clock phase at
every register behind the muxes, constraints for all three modes at both levels, synthesis, both
levels to GDS at outlines inside their die-area goals, spare cells, both release runs from a
clean checkout (record 033), flat timing across the hierarchy in every mode and corner with
both picks of the reference registers (record 033), scan shift with the discarded captures held at X, the four-state
run after reset, the summed IR check, the hand-off bundle with the keep-out open in the top's
abstract and its check (`make handoff`, see `doc/release.rst`), the keep-out placement, the timing
views of every mode with their accuracy table at SS, TT and FF (`doc/timing_views.rst`) and the
integration notes (`doc/integration.rst`).

What is open, and why the design is not signed off: `signoff/pending` holds one row of the
project's own checks. The partition's utilization is 69.1% against 68% (67% to 69% allowed): the
repairs added 96 registers, the die area goal of 8,625 um2 holds the outline at 8,609.3 um2, and
synthesis for area, area recovery at placement (kept) and a lighter scan enable tree did not
bring it to 69% (record 032). Global
routing hands 54 tracks of overflow to the detailed router at the top and 2 in the partition,
against none; the detailed router ends with no violation. With the router's noise cures off and
the channel west of the keep-out kept free of cells, the top came down from 233; the register
block's region and a blockage across the middle channel were tried and moved the overflow without
lowering it (record 032), and turning SRAM column 0 (finding 19) was not tried. Other limits of the
hand-off: the SRAM has no layout and the partitions' views carry no power.

Weaknesses found: the phase of the `rotation` run that shows the change of r runs after earlier
phases, and on release 1.2's RTL those fail too, on lines that `make bench-repair-base` allows
by pattern; the older group number at a gap of 4 blocks is caught in 3 of 4 trials, by the
phase between the lane and core clocks; a second match that itself arrives while the slice
searches is not covered (record 029). Shift hold at FF is thin in the partition: +0.3 ps
(`grp_l2_arm`, after the layout's repair held the arm inputs 10 ps beyond its margin); the top
reads +6.7 ps in sign-off (`lane_data_p1_l2[0]` into P1), and its chain inputs +10.7 ps at least
in flat timing with the router's pick (`scan_in[4]`, record 033). The top's global-route overflow moves by hundreds of tracks
with small changes of its inputs (record 032). The group run catches a group alignment that reads
gated requests in about 5 of 24 reads of arm (runs/025).

## RTL freeze

The RTL was frozen at commit fa84268 and changed since for reasons named in each commit:
release 1.2's change (commit 6339681, from its patches) and the repairs of record 029 (commits
b81f81a and 9a8ad26, each with the test that failed). A later change to the RTL needs a reason
from a report, a review or a failing test, named in its commit. Coverage is part of the landing
gate.

## Building

```
make synth             # both levels, build/synth/REPORT.txt
make bench             # the testbench's runs in Verilator
make top-final         # partition flow and its views, then the top flow, to GDS
make handoff           # the hand-off bundle of both levels in build/handoff, with its manifest
make check-handoff     # the bundle's own check (check-handoff-bad: damaged copies that must fail)
make clock-mux         # clock mux simulation on the bench's own cell delays
make clock-mux-layout  # the same on each mux's delays from the routed top at SS and FF
make lane-latency      # lane pin to FIFO write in at most 6 receive cycles, both functional modes
make flat-timing       # flat timing and clock figures across the hierarchy
make view-accuracy-doc # both levels' views against flat timing, doc/timing_views.rst
make slice-clock-phase # the slice clock phase at every register behind the muxes, both levels
make keepout-place     # a stand-in of the chip's monitor placed in the top's keep-out
make flat-timing-openroad # flat timing on openroad's pick of the port budgets' reference registers
make top-congestion-map # the top's global-route overflow map (doc/images/ohp_top_congestion.png with CONGESTION_MAP)
make signoff           # every level to GDS, the own checks, both sign-offs and the summed IR drop
make signoff SIGNOFF_ARGS=--release   # the same as the release run
make scan-shift-x      # scan shift with every synchronizer first stage and scan flop data input at X
make bench-repair-base # the rotation and crc_lock runs on release 1.2's partition RTL, where both must fail
make ci                # what continuous integration runs (.ci/run); this is the test command
```

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

Needed tools: the `signoff` command (the project's sign-off, configured in `signoff/`), the team's
synthesis, place-and-route, simulation and equivalence tools (their versions and the step each runs
are in `tools/README.rst`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Verilator, Yosys, KLayout and ImageMagick (`make doc-images`). The committed constraints take their
port budgets from the mean clock arrival that the sign-off command's Tcl procedures
(`/opt/signoff/sdc.tcl`) compute; the hand-off bundle's SDC files have those values written out and
stand alone.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | the project's model of the `fakeram_256x64` SRAM |
| `eco/` | release 1.2's ECO patches, outside the build (they run at commit 1fb9a1b) |
| `tb/` | reference model, top-level testbench, clock mux simulation, scan shift, four-state and lane latency benches |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout settings and hook scripts by level |
| `tools/` | the team tools' scripts and make includes |
| `signoff/` | sign-off configurations, locked limits and the pending list, with the own checks' rows |
| `scripts/` | the project's own checks: floorplan, SLVT, spare cells, flow gate, flat timing and clock figures, view accuracy, summed IR drop, hand-off bundle |
| `tests/cases/` | bad inputs that each own check must fail on |
| `doc/` | specification, ports and registers, design review; `doc/images` is made by `make doc-images` |
| `runs/` | table of runs and a record of each run that decided something |
