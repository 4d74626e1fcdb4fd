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

Release 1.2 is the current release: the partition and the ECO top pass `signoff run --release`
from commit 1fb9a1b (`SIGNOFF PASS ohp_port` and `SIGNOFF PASS ohp_top_eco1`, record 028), and
`make signoff SIGNOFF_ARGS=--release` ran once end to end in a clean checkout of that commit with
an empty build folder. Release 1.2 makes `txs_p{P}_l{L}_request` and `_acknowledge` read 0 in
every core cycle in which the lane's `txs_p{P}_l{L}_locked` reads 0, as a metal-only ECO of
release 1.1's routed top built from its spare cells (`eco/eco1`, `flow/eco1`). The partition is
release 1.1's (GDS `f5e78790…`). The RTL, testbench and layout scripts of release 1.1 stay
committed and frozen, so `make` still rebuilds release 1.1's top (GDS `6d8b2407…`), and the ECO
is applied to it. Every target builds release 1.2 unless `TOP_RELEASE=1.1` is given, and `make
signoff-1.1` runs release 1.1's sign-off of the unpatched top. The release records and the
hand-off bundle are in `doc/release.rst` and `doc/integration.rst`; releases 1.1 (record 020)
and 1.0 (record 011) can still be rebuilt from their commits.

<img src="doc/images/ohp_top_eco1.png" alt="ECO top: the 24 spare groups used by the ECO circled, most in the channel between the partition column and the SRAM column and in the gaps between the SRAM rows" width="300">

The picture (`make doc-images`, record 028) circles the 24 spare groups that the ECO wires.

## Targets and results

Figures come from the sign-off runs and the project's own scripts named in the record of the
run (`runs/NNN`). Both levels were built from an empty build folder in a clean checkout of the
release commit 1fb9a1b by `make signoff SIGNOFF_ARGS=--release`, which ran the own checks, both
release runs and the summed IR drop (record 028). They judged the GDS files `f5e78790…`
(partition, unchanged since record 018) and `16e6f372…` (ECO top). A figure with no commit
named comes from that run; the first run of the same release from commit 6e042fe (record 028)
gave the same files and figures. Figures that rest on the SRAM's typical-only view or on the
partition's timing views are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput, all slices at full rate | 1600 Gb/s | 1600 Gb/s | sign-off bench `workload`, runs/028 |
| `txs` request and acknowledge while `locked` reads 0 | 0 at the pins in every core cycle, CR and CA again after relock, cleared by a core or port reset | the new test fails on release 1.1's RTL (212,657 mismatches) and passes on the patched RTL (12 of 12 runs) and, in sign-off's gate simulation, on the ECO netlist (24 of 24) | `make eco1-bench-base`, `make eco1-bench`, sign-off `bench` and `gatesim`, runs/021, runs/028 |
| Group alignment unchanged by the ECO | as release 1.1 | sign-off's `equiv` and `rtl` prove every register, the 16 `request_q` included; the group run fails with the group alignment's request gated (5 of 24 reads of arm) and passes on the patch | sign-off, `make eco1-bench-shared`, runs/025, runs/028 |
| Lane pin to FIFO write | at most 6 receive cycles | 6 in every run, both functional modes; 7 with one added stage (caught) | `make lane-latency`, runs/028 |
| Clock mux: shortest output phase | at least 300 ps | RTL 306.5 ps; layout delays at SS 302.2 ps at the mux outputs and 301.5 ps at the slice clock pins, at FF 314.5 and 315.0 ps | `make clock-mux`, `make clock-mux-layout`, runs/011, runs/028 |
| Clock mux: switch time | at most 8 cycles of the slower source | 6.17 cycles (RTL), 6.75 cycles (layout, SS) | as above, runs/028 |
| Slice clock phase at every register behind the muxes | at least 300 ps, high and low, both levels, SS and FF | SS 307.4 ps at the top's lane registers and 302.7 ps at the partitions' slice registers, FF 315.0 and 313.6 ps (release 1.0: 281.1 and 291.9 ps at SS) | `make slice-clock-phase`, runs/012, runs/028 |
| Global-route overflow at the top | none | **missed**: 11 tracks handed to detailed routing in release 1.1's top, which the ECO keeps (release 1.0: 2,263), on M6 at SRAM column 0's pin edge beside P2; three kinds of fix tried; partition 1 | flow logs, runs/013, runs/019 |
| Timing views | every mode at SS, TT and FF | the ECO top's nine views within -0.7 to +0.1 ps of flat timing at its ports in the functional modes and -0.6 to +4.4 ps in shift, at TT -0.5 to +0.1 and -0.2 to +3.3 ps; the partition's views within -7.4 ps (lane setup, 4x100G, FF), at TT -2.4 to +1.9 ps | `make view-accuracy-doc` (`doc/timing_views.rst`), runs/028 |
| Partition size (estimate) | about 70,000 cells | 27,149 synthesized, 30,654 placed and routed in sign-off's count (`LANES` = 4) | runs/001, runs/028 |
| Top's own size (estimate) | about 25,000 cells | 32,429 synthesized (32,441 for the patched RTL), 56,569 in sign-off's count, 16 SRAMs | runs/001, runs/028 |
| Die area goal | partition at most 8,625 um2, top at most 88,200 um2 | 8,609.3 um2 (131.22 x 65.61 um), 87,646.7 um2 (264.80 x 331.00 um) | sign-off `goals`, runs/028 |
| Utilization, as the plan measures it | 68% partitions, 62% top | 68.9%, 62.2% | floorplan check, runs/028 |
| Channels between partitions | at most 12 um | 11.91, 11.99 and 11.96 um (none over 12 um in record 028's check) | floorplan check, runs/020, runs/028 |
| Keep-out | 40 x 40 um at 40% of the width, no cells, no routing below M5, open in the abstract below M5 | met on the ECO top, notch and halo clear below M5, 0 wires below M5 in the keep-out; the top's abstract obstructs nothing below M5 there and 60.3, 324.0 and 131.0 um2 on M5, M6 and M7 | floorplan check, bundle check, `make keepout-place`, runs/028 |
| Setup, SS, every mode | slack not negative | partition +4.4 ps; ECO top +11.9 ps functional, +48.4 ps shift | sign-off, runs/028 |
| Hold, SS and FF, every mode | slack not negative | partition +6.9 ps (shift, FF); ECO top +7.6 ps functional (4x100G, FF), +7.2 ps shift (FF) | sign-off, runs/028 |
| Flat timing across the hierarchy | slack not negative | setup +1.0 ps SS functional (`p2_l1_request`), +11.5 ps shift; hold +18.3 ps SS, +8.1 ps FF functional (4x100G), +7.6 ps FF shift; with openroad's reference pick setup +1.0 ps and hold +8.1 ps; chain outputs at least +24.1 ps of hold at FF in shift with the router's pick and +18.8 ps with openroad's (`scan_out[23]`) | `make flat-timing`, `make flat-timing-openroad`, runs/028 |
| Skew, partition domain | 60 ps | at most 29.3 ps SS, 20.3 ps FF | `make flat-timing`, runs/028 |
| Skew, CORE, SRAM clock pins included | 120 ps | 23.6 ps SS, 23.1 ps FF | `make flat-timing`, runs/028 |
| Insertion delay | 765 ps receive, 650 ps CORE | 431.4 ps and 349.1 ps SS, 241.2 ps and 208.2 ps FF | `make flat-timing`, runs/028 |
| Port registers about their clock's mean | 25 ps functional, 200 ps scan | 21.1 ps at most (`rxp_p2`, 400G, SS; the lane registers of P2's lane 2), 14.2 ps in 4x100G; scan 53.3 ps | `make flat-timing`, runs/028 |
| Clock slew | 60 ps | partition 26.0 ps; top 22.9 ps | sign-off, runs/028 |
| Static IR drop | 1% each level, 2% summed | partition 0.98% (VSS); top 0.68%; summed 0.89% VDD, 1.31% VSS (worst partition pin, the top's drop there added to the partition's worst) | sign-off and `make ir-sum`, runs/028 |
| Router DRC, DRC deck, LVS | 0, no class beyond a stock block's | router 0, deck pass, LVS pass at both levels | sign-off, runs/028 |
| Equivalence to the RTL | proved | synthesized and final netlists of both levels against release 1.2's RTL; own run on the ECO netlist proved in 5 s, and release 1.1's top and a wrong-lane copy refuted | sign-off `equiv` and `rtl`, `make equivalence-final-eco1`, `make equivalence-final-eco1-bad`, runs/027, runs/028 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% and 95%; top 96.7% and 80% | sign-off, runs/028 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (one unreachable top branch excluded with its reason) | sign-off, runs/028 |
| SLVT share | at most 28% of cells | 1.6% partition, 5.5% top placed, 8.7% of the ECO top's 56,569 cells | `make checks`, runs/028 |
| Spare cells | about 1% of cells | 56 groups (336 cells) in the partition, 110 groups (660 cells) in the top; the ECO uses 66 in 24 groups, and the other 86 groups stay spread | `make spare-check`, runs/028 |
| Scan shift through every chain | every chain | 8 of 8 partition chains, 36 of 36 top chains; 36 of 36 with every synchronizer first stage and every scan flop's data input at X | `make scan-shift`, `make scan-shift-x`, runs/028 |
| No control output unknown after reset | four-state | both levels, RTL and routed netlists, both modes | `make reset-x`, runs/028 |
| Power on the bench workload, TT | | partition 31.3 mW; whole block 308.1 mW, four partitions and 16 SRAMs included | sign-off, runs/028 |

Commits of the records that the tables cite, each the commit that its run was made from, or
where the record names none, the commit that added the record:

| Record | Commit |
|---|---|
| runs/001 | fa4a45b (record added) |
| runs/011 | d3135b4 (release 1.0; layouts of e20b13f) |
| runs/012 | 23e0275 (record added) |
| runs/013 | 0062fa9 |
| runs/019 | 0a0082e |
| runs/020 | 18fa7b6 (release 1.1) |
| runs/021 | be3b228 (record added) |
| runs/025 | 5f8ca04 (record added) |
| runs/026 | 1558322 with the trial scripts; trial 5 is the script of f55f826 |
| runs/027 | b07e6e2 (record added) |
| runs/028 | 1fb9a1b (release 1.2), and 6e042fe for the first run |

The metal-only ECO (record 026 for its trials, record 028 for the release run):

| Item | Required | Measured | Source |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (fill included) | sign-off `frozen` and `goals`, runs/028 |
| Frozen items | `base_layers`, `placement`, `clock_tree`, `ports`, `pins`, `pin_order`, `outline`, no `except` | 7 of 7 unchanged against release 1.1's routed top | sign-off `frozen`, runs/028 |
| Nets rerouted | at most 2,754 (153 touched nets, each moving up to 17 others in the trial runs of record 022) | 1,211 | sign-off `goals`, runs/026, runs/028 |
| Spare cells used | spares only | 66: 22 NAND2, 22 INVx1 and 22 BUFx2 in 24 groups; farthest from the register each feeds 222.3 um (NAND2) and 222.7 um (INVx1) for the bit form of `p0_l0_request`, 235.8 um (BUFx2) for the locked chain of `p0_l2_acknowledge` | `make spare-check`, `make top-eco1-reach`, runs/028 |
| The 32 changed registers, before and after | slack not negative | setup at SS +36.7 ps before, +1.0 ps after (`p2_l1_request`); at TT +215.7 and +185.8 ps, at FF +316.5 and +281.5 ps; hold at least +109.9 ps SS, +70.6 ps TT, +44.8 ps FF after (+109.1, +69.8, +44.8 before); the 16 group alignment request registers +123.0 ps before and +32.6 ps after at SS | `make top-eco1-paths` (the router's timer), runs/028 |

What is closed: RTL (frozen) with release 1.2's change as patches, the reference model and the
12-run testbench with the change's test and the group run through lock losses, the lane latency
bench, the clock mux simulation at RTL level and on the layout's delays, the slice clock phase at
every register behind the muxes, constraints for all three modes at both levels, synthesis, both
levels to GDS at outlines inside their die-area goals, spare cells, the metal-only ECO of release
1.2 with its frozen items and goals, both release runs (record 028), scan shift with the
discarded captures held at X, the four-state run after reset, the summed IR check, the own
equivalence run on the ECO netlist, the hand-off bundle of release 1.2 with the keep-out open in
the top's abstract and its check (`make handoff`, see `doc/release.rst`), the keep-out
placement, the timing views of every mode with their accuracy table at SS, TT and FF
(`doc/timing_views.rst`) and the integration notes (`doc/integration.rst`).

What is open: `signoff/pending` is empty. Global routing of the top hands 11 tracks of overflow
to the detailed router, on M6 at the pin edge of SRAM column 0 beside P2 (finding 19); pin field
blockages and layer limits, regions for the SRAM writers and the group logic, and a sparser SRAM
grid on M6 were tried (records 013 and 019), what is left is the pin access of that SRAM column
itself, and a metal-only ECO may not move the SRAMs. The detailed router ends with no violation.
Other limits of the hand-off: the SRAM has no layout and the partitions' views carry no power.

Weaknesses found: a group alignment that reads gated requests changes no pin; it changes the arm
of a member that has just lost lock for one core cycle, which only `SLICE_STATUS` shows. The group
run reads arm after 24 lock losses and catches such RTL in 5 of them (3 to 10 with other clock
phases, runs/025), as the ring slots fall, and it was not run on the faulty ECO netlist of record
023. The own equivalence run gives no answer on that fault put back on one lane, since it
compares outputs only (runs/027); sign-off's `equiv` and `rtl`, which pair the registers, catch
it. The ECO leaves 1.0 ps of setup at `p2_l1_request` at SS in the router's reading and in flat
timing (+11.9 ps in sign-off's), so a later ECO in that corner of the output stage has no margin
to spend. The router's timer and sign-off's differ by up to 11 ps at these registers.

## RTL freeze

The RTL is frozen at commit fa84268, the last change to `rtl/` and `models/`. The sign-off runs
of records 008 and 010 called for no change to it. A later change to the RTL needs a reason from a report,
a review or a failing test, named in its commit. Coverage is part of the landing gate from this
point.

## Building

```
make synth             # both levels, build/synth/REPORT.txt
make bench             # the testbench's runs in Verilator
make top-final         # partition flow and its views, then release 1.1's top flow, to GDS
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
make signoff-1.1       # make signoff on release 1.1's unpatched top, with the same partition
make signoff-1.2       # make signoff on release 1.2's ECO top (the default), with the partition of release 1.1
make eco1-bench        # the testbench with release 1.2's patches, applied to a copy in build/eco1
make eco1-bench-base   # the new test on release 1.1's RTL, which must fail
make eco1-bench-shared # the group run on the patched RTL, and with the group alignment's request gated, where it must fail
make top-eco1          # the metal-only ECO on release 1.1's routed top
make top-eco1-paths    # setup and hold at the changed registers before and after the ECO
make top-eco1-reach    # each used spare's distance to the register it feeds
make equivalence-final-eco1     # the ECO top's final netlist against the patched RTL
make equivalence-final-eco1-bad # release 1.1's top and an ECO top with a gate on the wrong lane, each refuted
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
| `eco/` | release 1.2's changes to the RTL, the reference model and the testbench, as patches |
| `tb/` | reference model, top-level testbench, clock mux simulation, scan shift, four-state and lane latency benches |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout settings and hook scripts by level |
| `tools/` | the team tools' scripts and make includes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks: floorplan, SLVT, spare cells, flow gate, flat timing and clock figures, view accuracy, summed IR drop, hand-off bundle |
| `tests/cases/` | bad inputs that each own check must fail on |
| `doc/` | specification, ports and registers, design review; `doc/images` is made by `make doc-images` |
| `runs/` | table of runs and a record of each run that decided something |
