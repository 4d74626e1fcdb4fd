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

Release 1.3 is the current release. Both levels are laid out from the RTL, which holds release
1.2's change (`txs_p{P}_l{L}_request` and `_acknowledge` read 0 while the lane's `locked` reads 0)
and two repairs of the partition: in 400G mode a change of r ends the frame lock of every slice
at the first block from its new lane, and the group number that `SLICE_IDS` reads is that of the
last block 1 match (record 029). The partition and the top pass `signoff run --release` (record
030). Release 1.2 was a metal-only ECO of release 1.1's routed top; its patches, scripts and
sign-off configuration (`eco/eco1`, `flow/eco1`, `scripts/eco1.mk`, `tools/eco1.mk`,
`signoff/ohp_top_eco1.toml`) stay in the tree outside the build and continuous integration,
and run at commit 1fb9a1b. The release records and the hand-off bundle are in
`doc/release.rst` and `doc/integration.rst`; releases 1.2 (record 028), 1.1 (record 020) and 1.0
(record 011) can be rebuilt from their commits.

## Targets and results

Figures come from the sign-off runs and the project's own scripts named in the record of the
run (`runs/NNN`). Both levels were laid out from commit d30bb0b's flow and the RTL of commit
9a8ad26 (no file that the layouts read changed after it), and judged by the runs of record 030:
`make signoff`'s own checks, `make flat-timing` again with the open items, the two sign-off
release runs from commit fdea474's files with the renewed record of `runs/signoff.csv`, and
`make ir-sum`. They judged the GDS files `a957a9c1…`
(partition) and `7b65b046…` (top). Figures that rest on the SRAM's typical-only view or on
the partition's timing views are estimates. The project's own open items, with their figures
and causes, are in `signoff/open_items`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput, all slices at full rate | 1600 Gb/s | 1600 Gb/s | sign-off bench `workload`, runs/030 |
| A change of r in 400G mode | every slice loses frame lock, counts one lock loss and locks again on its new lane, and no data block carries a client of another lane | the phase fails on release 1.2's RTL (8,144 of 55,412 data blocks with a client of another lane, no lock loss counted) and passes on the repaired RTL (0 of 6,424, one lock loss on each slice, frame lock ends at the fifth block after the block that completes PHY lock) | `rotation` run, `make bench-repair-base`, runs/029 |
| `SLICE_IDS` group number | that of the last block 1 match | the phase reads the older group at gaps of 1 to 4 blocks on release 1.2's RTL and the newer one in 20 of 20 trials on the repaired RTL | `crc_lock` run, `make bench-repair-base`, runs/029 |
| `txs` request and acknowledge while `locked` reads 0 | 0 at the pins in every core cycle, CR and CA again after relock, cleared by a core or port reset | the bench's check of release 1.2 passes on the RTL, and in sign-off's gate simulation on both netlists | sign-off `bench` and `gatesim`, runs/021, runs/030 |
| Lane pin to FIFO write | at most 6 receive cycles | 6 in every run, both functional modes; 7 with one added stage (caught) | `make lane-latency`, runs/030 |
| Clock mux: shortest output phase | at least 300 ps | RTL 306.5 ps; layout delays at SS 300.2 ps at the mux outputs and **299.7 ps at the slice clock pin `u_port3/rx_l2_clk`** (missed by 0.3 ps, listed), 306.5 ps at the top's lane registers; at FF 314.6, 314.4 and 315.6 ps | `make clock-mux`, `make clock-mux-layout`, runs/011, runs/030 |
| Clock mux: switch time | at most 8 cycles of the slower source | 6.17 cycles (RTL), 6.77 cycles (layout, SS) | as above, runs/030 |
| Slice clock phase at every register behind the muxes | at least 300 ps, high and low, both levels, SS and FF | SS 302.8 ps at the top's registers and 301.0 ps at the partitions' registers, FF 315.9 and 313.2 ps | `make slice-clock-phase`, runs/030 |
| Global-route overflow at the top | none | **missed**: 268 tracks handed to detailed routing (release 1.1: 11), 238 after the rip-up rounds; partition 6 | flow logs, runs/013, runs/019, runs/030 |
| Timing views | every mode at SS, TT and FF | the partition's views within -2.7 ps (status setup, func_400g, SS) to +1.7 ps (scan hold, shift, TT) of flat timing per pin group; the top's nine views within -7.0 ps (func_400g, SS) to +5.1 ps (shift, SS) at its ports | `make view-accuracy-doc` (`doc/timing_views.rst`), runs/030 |
| Partition size (estimate) | about 70,000 cells | 27,228 synthesized in sign-off's count (27,406 in synthesis's report), 30,610 placed and routed (`LANES` = 4) | runs/001, runs/030 |
| Top's own size (estimate) | about 25,000 cells | 32,441 synthesized, 58,407 placed in sign-off's count, 16 SRAMs | runs/001, runs/030 |
| Die area goal | partition at most 8,625 um2, top at most 88,200 um2 | 8,609.3 um2 (131.22 x 65.61 um), 87,646.7 um2 (264.80 x 331.00 um) | sign-off `goals`, runs/030 |
| Utilization, as the plan measures it | 68% partitions, 62% top | **69.4%** (listed: the die area goal holds the partition's outline), 62.2% | floorplan check, runs/030 |
| Channels between partitions | at most 12 um | none over 12 um | floorplan check, runs/030 |
| Keep-out | 40 x 40 um at 40% of the width, no cells, no routing below M5, open in the abstract below M5 | centre x 105.92 um against 105.92 um, 0 rows, cells and wires below M5 inside, routing blocked there on M1 to M4 in the partition notch and open in the top's abstract below M5 | floorplan check, `make keepout-place`, runs/030 |
| Setup, SS, every mode | slack not negative | partition +6.1 ps; top +8.6 ps functional, +118.3 ps shift | sign-off, runs/030 |
| Hold, SS and FF, every mode | slack not negative | partition +3.2 ps (shift, FF); top +5.2 ps functional (FF), +0.9 ps shift (FF, `scan_in[4]` into P0) | sign-off, runs/030 |
| Flat timing across the hierarchy | slack not negative | setup +5.6 ps SS functional, +17.4 ps shift; hold +15.5 ps SS and +4.8 ps FF functional, +1.5 ps FF shift, **-18.2 ps SS shift** at 294 output ports with the router's reference pick (listed); with openroad's pick setup +4.9 ps and shift hold +15.5 ps SS and +4.8 ps FF | `make flat-timing`, `make flat-timing-openroad`, runs/030 |
| Skew, partition domain | 60 ps | at most 25.8 ps SS, 21.3 ps FF | `make flat-timing`, runs/030 |
| Skew, CORE, SRAM clock pins included | 120 ps | 32.5 ps SS, 23.1 ps FF | `make flat-timing`, runs/030 |
| Insertion delay | 765 ps receive, 650 ps CORE | 434.3 ps and 343.4 ps SS, 241.5 ps and 207.9 ps FF | `make flat-timing`, runs/030 |
| Port registers about their clock's mean | 25 ps functional, 200 ps scan | 15.6 ps at most (`rxp_p3`, 400G, SS), CORE 9.7 ps; scan 42.6 ps | `make flat-timing`, runs/030 |
| Clock slew | 60 ps | partition 25.6 ps; top 23.6 ps | sign-off, runs/030 |
| Static IR drop | 1% each level, 2% summed | partition 0.56% (VSS); top 0.59% (VDD); summed 0.90% VDD, 0.89% VSS (worst partition pin, the top's drop there added to the partition's worst) | sign-off and `make ir-sum`, runs/030 |
| Router DRC, DRC deck, LVS | 0, no class beyond a stock block's | router 0, deck pass, LVS pass at both levels | sign-off, runs/030 |
| Equivalence to the RTL | proved | synthesized and final netlists of both levels against the RTL, by sign-off and by the own runs | sign-off `equiv` and `rtl`, `make equivalence equivalence-final`, runs/030 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% and 95%; top 96.7% and 80% | sign-off, runs/030 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (one unreachable top branch excluded with its reason) | sign-off, runs/030 |
| SLVT share | at most 28% of cells | 2.6% partition, 6.3% top, placed | `make checks`, runs/030 |
| Spare cells | about 1% of cells | 56 groups (336 cells) in the partition, 110 groups (660 cells) in the top, none used, spread by row area | `make spare-check`, runs/030 |
| Scan shift through every chain | every chain | 8 of 8 partition chains, 36 of 36 top chains; 36 of 36 with every synchronizer first stage and every scan flop's data input at X | `make scan-shift`, `make scan-shift-x`, runs/030 |
| No control output unknown after reset | four-state | both levels, RTL and routed netlists, both modes | `make reset-x`, runs/030 |
| Power on the bench workload, TT | | partition 31.3 mW; whole block 308.7 mW, four partitions and 16 SRAMs included | sign-off, runs/030 |

Commits of the records that the table cites, each the commit that its run was made from, or
where the record names none, the commit that added the record:

| Record | Commit |
|---|---|
| runs/001 | fa4a45b (record added) |
| runs/011 | d3135b4 (release 1.0; layouts of e20b13f) |
| runs/013 | 0062fa9 |
| runs/019 | 0a0082e |
| runs/021 | be3b228 (record added) |
| runs/029 | b81f81a, 9a8ad26 and 6419e98, as the record gives for each run |
| runs/030 | fdea474 (release 1.3; layouts of 9a8ad26's RTL and d30bb0b's flow) |

What is closed: the RTL with the repairs of record 029, the reference model and the 12-run
testbench with the phases that show both faults and `make bench-repair-base`, the lane latency
bench, the clock mux simulation at RTL level, the slice clock phase at every register behind the
muxes, constraints for all three modes at both levels, synthesis, both levels to GDS at outlines
inside their die-area goals, spare cells, both release runs (record 030), scan shift with the
discarded captures held at X, the four-state run after reset, the summed IR check, the hand-off
bundle of release 1.3 with the keep-out open in the top's abstract and its check (`make
handoff`, see `doc/release.rst`), the keep-out placement, the timing views of every mode with
their accuracy table at SS, TT and FF (`doc/timing_views.rst`) and the integration notes
(`doc/integration.rst`).

What is open: `signoff/pending` is empty, and `signoff/open_items` lists two items of the
project's own checks. The partition's utilization is 69.4% against 68%: the repairs added 257
synthesized cells, and the die area goal of 8,625 um2 holds the outline at 8,609.3 um2, so the
plan's size cannot follow them. Flat shift hold at SS reads -18.2 ps at 294 of the top's output
ports with the router's pick of the scan reference register, against +15.5 ps with openroad's
pick and +71.9 ps in sign-off's reading of the top. The clock mux bench on the layout's delays
reads 299.7 ps at SS at the slice clock pin `u_port3/rx_l2_clk` (300.2 ps at the mux output,
301.0 ps at the partition's registers behind the pin); `make clock-mux-layout` fails on it and
is not part of continuous integration. Global routing of the top hands 268 tracks of overflow
to the detailed router (finding 19; release 1.1 handed 11), which ends with no violation; pin
field blockages and layer limits, regions for the SRAM writers and the group logic, and a
sparser SRAM grid on M6 were tried (records 013 and 019). Other limits of the hand-off: the SRAM
has no layout and the partitions' views carry no power.

Weaknesses found: the phase of the `rotation` run that shows the change of r runs after earlier
phases, and on release 1.2's RTL those fail too, on lines that `make bench-repair-base` allows
by pattern; the older group number at a gap of 4 blocks is caught in 3 of 4 trials, by the
phase between the lane and core clocks; a second match that itself arrives while the slice
searches is not covered (record 029). The partition's shift hold at FF is +3.2 ps in sign-off
and +1.5 ps in flat timing. The group run catches a group alignment that reads gated requests in
about 5 of 24 reads of arm (runs/025).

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
make signoff SIGNOFF_ARGS=--release   # the same as the release run (signoff/pending must be empty)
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
| `signoff/` | sign-off configurations, locked limits, sign-off's pending list and the own checks' open items |
| `scripts/` | the project's own checks: floorplan, SLVT, spare cells, flow gate, flat timing and clock figures, view accuracy, summed IR drop, hand-off bundle |
| `tests/cases/` | bad inputs that each own check must fail on |
| `doc/` | specification, ports and registers, design review; `doc/images` is made by `make doc-images` |
| `runs/` | table of runs and a record of each run that decided something |
