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

Release 1.1 is the current release: both levels pass `signoff run --release` from commit
18fa7b6 (`SIGNOFF PASS ohp_port` and `SIGNOFF PASS ohp_top`, record 020), and `make signoff
SIGNOFF_ARGS=--release` ran once end to end in a clean checkout of that commit with an empty
build folder. Release 1.1 opens the keep-out in the top's abstract, adds the top's timing views of
every mode, keeps the slice clock phase above 300 ps at every register behind the muxes, clears
most of the top's global-route overflow, widens the hold margin at the ports whose budget rests
on a timer's reference pick, brings the top's VDD drop back under 1% with one more strap pair
over the partition column and balances the top's lane registers against the partitions again
after the slice clock pairs. The project's own checks pass on the release pair. The RTL is
frozen (see below). The release records and the hand-off bundle are in `doc/release.rst` and
`doc/integration.rst`; release 1.0 (record 011) can still be rebuilt from its commit.

Release 1.2 is not released. It is to clear `txs_p{P}_l{L}_request` and `_acknowledge` while
the lane's `locked` reads 0, as a metal-only ECO of release 1.1's routed top built from its
spare cells (`eco/eco1`, `flow/eco1`). Its release run (record 023) failed: the ECO top passes
timing, the frozen items and its goals (0 cells changed, 958 nets rerouted), but sign-off's
`equiv` and `rtl` checks fail, because the ECO also gates the group alignment's 16 request
registers, which share their gate with the output stage. Every target builds release 1.1 unless
`TOP_RELEASE=1.2` is given.

## Targets and results

Figures come from the sign-off runs and the project's own scripts named in the record of the
run (`runs/NNN`). Both levels were built from an empty build folder in a clean checkout of the
release commit 18fa7b6 by `make signoff SIGNOFF_ARGS=--release`, which ran the own checks, both
release runs and the summed IR drop (record 020). They judged the GDS files `f5e78790…`
(partition, unchanged since record 018) and `6d8b2407…` (top, the layout of record 019). Figures
that rest on the SRAM's typical-only view or on the partition's timing views are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput, all slices at full rate | 1600 Gb/s | 1600 Gb/s | sign-off bench `workload`, runs/020 |
| Lane pin to FIFO write | at most 6 receive cycles | 6 in every run, both functional modes; 7 with one added stage (caught) | `make lane-latency`, runs/020 |
| Clock mux: shortest output phase | at least 300 ps | RTL 306.5 ps; layout delays at SS 302.2 ps at the mux outputs and 301.5 ps at the slice clock pins, at FF 314.5 and 315.0 ps | `make clock-mux`, `make clock-mux-layout`, runs/011, runs/020 |
| Clock mux: switch time | at most 8 cycles of the slower source | 6.17 cycles (RTL), 6.75 cycles (layout, SS) | as above, runs/020 |
| Slice clock phase at every register behind the muxes | at least 300 ps, high and low, both levels, SS and FF | SS 307.4 ps at the top's lane registers and 302.7 ps at the partitions' slice registers, FF 315.0 and 313.6 ps (release 1.0: 281.1 and 291.9 ps at SS) | `make slice-clock-phase`, runs/012, runs/019, runs/020 |
| Global-route overflow at the top | none | **missed**: 11 tracks handed to detailed routing (release 1.0: 2,263; record 018: 33), on M6 at SRAM column 0's pin edge beside P2; three kinds of fix tried; partition 1 | flow logs, runs/013, runs/019 |
| Timing views | every mode at SS, TT and FF | the top's nine views, within -0.7 to +0.1 ps of flat timing at its ports in the functional modes and -0.5 to +4.4 ps in shift; the partition's views within -7.4 ps (lane setup, 4x100G, FF) | `make view-accuracy-doc`, runs/016, runs/020 |
| Partition size (estimate) | about 70,000 cells | 27,149 synthesized, 30,654 placed and routed in sign-off's count (`LANES` = 4) | runs/001, runs/020 |
| Top's own size (estimate) | about 25,000 cells | 32,429 synthesized, 56,569 in sign-off's count, 16 SRAMs | runs/001, runs/020 |
| Die area goal | partition at most 8,625 um2, top at most 88,200 um2 | 8,609.3 um2 (131.22 x 65.61 um), 87,646.7 um2 (264.80 x 331.00 um) | sign-off `goals`, runs/020 |
| Utilization, as the plan measures it | 68% partitions, 62% top | 68.9%, 62.2% | floorplan check, runs/020 |
| Channels between partitions | at most 12 um | 11.91, 11.99 and 11.96 um | floorplan check, runs/020 |
| Keep-out | 40 x 40 um at 40% of the width, no cells, no routing below M5, open in the abstract below M5 | met, notch and halo clear below M5; the top's abstract obstructs nothing below M5 there and 60.3, 323.9 and 130.6 um2 on M5, M6 and M7 | floorplan check, bundle check, `make keepout-place`, runs/015, runs/020 |
| Setup, SS, every mode | slack not negative | partition +4.4 ps; top +17.0 ps functional, +48.4 ps shift | sign-off, runs/020 |
| Hold, SS and FF, every mode | slack not negative | partition +6.9 ps (shift, FF); top +7.6 ps functional (4x100G, FF), +7.2 ps shift (FF) | sign-off, runs/020 |
| Flat timing across the hierarchy | slack not negative | setup +11.6 ps SS in every mode; hold +18.3 ps SS, +8.1 ps FF functional (4x100G), +7.6 ps FF shift; with openroad's reference pick setup +11.6 ps and hold +8.1 ps (FF, 4x100G); chain outputs at least +24.4 ps of hold at FF in shift with the router's pick and +19.2 ps with openroad's (`scan_out[23]`) | `make flat-timing`, `make flat-timing-openroad`, runs/020 |
| Skew, partition domain | 60 ps | at most 29.3 ps SS, 20.3 ps FF | `make flat-timing`, runs/020 |
| Skew, CORE, SRAM clock pins included | 120 ps | 23.4 ps SS, 23.1 ps FF | `make flat-timing`, runs/020 |
| Insertion delay | 765 ps receive, 650 ps CORE | 431.4 ps and 348.8 ps SS, 241.2 ps and 208.1 ps FF | `make flat-timing`, runs/020 |
| Port registers about their clock's mean | 25 ps functional, 200 ps scan | 21.1 ps at most (`rxp_p2`, 400G, SS; the lane registers of P2's lane 2), 14.2 ps in 4x100G; release 1.1's first release pair read 28.4 ps at `rxl_p3_l2`; scan 53.3 ps | `make flat-timing`, runs/017, runs/019, runs/020 |
| Clock slew | 60 ps | partition 26.0 ps; top 22.9 ps | sign-off, runs/020 |
| Static IR drop | 1% each level, 2% summed | partition 0.46% VDD, 0.98% VSS; top 0.68% VDD, 0.57% VSS (release 1.1's first release run: 1.06% VDD); summed 0.89% VDD, 1.31% VSS (worst partition pin, the top's drop there added to the partition's worst) | sign-off and `make ir-sum`, runs/019, runs/020 |
| Router DRC, DRC deck, LVS | 0, no class beyond a stock block's | router 0, deck pass, LVS pass at both levels | sign-off, runs/020 |
| Equivalence to the RTL | proved | synthesized and final netlists of both levels | sign-off `equiv` and `rtl`, runs/020 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% and 95%; top 96.7% and 80% | sign-off, runs/020 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (one unreachable top branch excluded with its reason) | sign-off, runs/020 |
| SLVT share | at most 28% of cells | 1.6% partition, 5.5% top (placed) | `make checks`, runs/020 |
| Spare cells | about 1% of cells | 56 groups (336 cells) in the partition, 110 groups (660 cells) in the top | `make spare-check`, runs/020 |
| Scan shift through every chain | every chain | 8 of 8 partition chains, 36 of 36 top chains; 36 of 36 with every synchronizer first stage and every scan flop's data input at X | `make scan-shift`, `make scan-shift-x`, runs/020 |
| No control output unknown after reset | four-state | both levels, RTL and routed netlists, both modes | `make reset-x`, runs/020 |
| Power on the bench workload, TT | | partition 31.3 mW; whole block 308.1 mW, four partitions and 16 SRAMs included | sign-off, runs/020 |

What is closed: RTL (frozen), the reference model and the 12-run testbench, the lane latency
bench, the clock mux simulation at RTL level and on the layout's delays, the slice clock phase at
every register behind the muxes, constraints for all three modes at both levels, synthesis, both
levels to GDS at outlines inside their die-area goals, spare cells, the routed-layout repair of
every mode with its port margins, the top's drop back under 1% and the lane registers back near
their clock's mean (record 019), both release runs (record 020), scan shift with the discarded
captures held at X, the four-state run after reset, the summed IR check, the hand-off bundle with
the keep-out open in the top's abstract and its check (`make handoff`, see `doc/release.rst`), the
keep-out placement, the timing views of every mode with their accuracy table
(`doc/timing_views.rst`) and the integration notes (`doc/integration.rst`).

What is open: `signoff/pending` is empty. Release 1.2 is open (record 023, see below). Global routing of the top hands 11 tracks of overflow to
the detailed router, on M6 at the pin edge of SRAM column 0 beside P2; pin field blockages and
layer limits, regions for the SRAM writers and the group logic, and a sparser SRAM grid on M6 were
tried (records 013 and 019), and what is left is the pin access of that SRAM column itself. The
detailed router ends with no violation. Other limits of the hand-off: the SRAM has no layout and
the partitions' views carry no power.

## Release 1.2 (not released)

The figures below come from the release run of record 023, made in a clean checkout of commit
0dcaa8a, on the ECO top (GDS `1a450768…`) and the partition of release 1.1 (GDS `f5e78790…`).

<img src="doc/images/ohp_top_eco1.png" alt="ECO top: the 8 spare groups used by the ECO circled in the channel between the partition column and the SRAM column" width="300">

The picture (made by `make doc-images` from the ECO top of record 023) circles the eight spare
groups that the ECO wires, all in the channel beside the output stage.

| Item | Required | Measured | Source |
|---|---|---|---|
| Sign-off of the ECO top | SIGNOFF PASS | **fails**: `equiv` and `rtl` (16 registers `u_group_align.request_q[*]` differ from the patched RTL), and `record` in that run; 28 passed | runs/023 |
| Sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 28 passed | runs/023 |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | sign-off `frozen` and `goals`, runs/023 |
| Nets rerouted | at most 1,080 (60 touched nets, each moving up to 17 others in the trial runs) | 958 | sign-off `goals`, runs/022, runs/023 |
| Spare cells used | spares only | 18 (6 NAND2, 6 INVx1, 6 BUFx2) in 8 groups, the other 102 groups spread | `make spare-check TOP_RELEASE=1.2`, runs/023 |
| Setup, SS, every mode | slack not negative | +14.9 ps functional, +48.4 ps shift | sign-off, runs/023 |
| Hold, SS, TT and FF, every mode | slack not negative | +7.2 ps (shift, FF), +7.6 ps functional (4x100G, FF) | sign-off, runs/023 |
| Flat timing | slack not negative | **misses** hold in shift at SS at 9 outputs, -13.3 ps (`fab_p0_l3_block[55]`), since the reference register of `scan` moved to a lane register 44 ps later in flat timing than in the top's own reading; every other mode and corner passes, setup +4.7 ps SS | `make flat-timing TOP_RELEASE=1.2`, runs/023 |
| Equivalence of the ECO netlist, own run | proved | **undecided**, with neither a proof nor a counterexample | `make equivalence-final-eco1`, runs/023 |
| Test of the change | fails on release 1.1, passes on the patch | 212,657 mismatches on release 1.1's RTL; 12 of 12 runs pass on the patched RTL, and sign-off's gate simulation passes on the ECO netlist | `make eco1-bench-base`, `make eco1-bench`, runs/021, runs/023 |
| Group alignment through lock losses | fails with the group alignment's request gated by `locked`, passes on the patch | the group run passes on the patched RTL; with the gate, 5 of its 24 reads of arm after a member's lock loss read 1 (3 to 10 with other clock phases) | `make eco1-bench-shared`, runs/025 |
| View accuracy at TT | a row for every mode | the ECO top's views within -0.5 to +0.1 ps functional and -0.2 to +3.3 ps in shift; not yet in `doc/timing_views.rst` | runs/023 |

A trial that gates the shared request bits on a branch of their own (record 024) passes
sign-off's `equiv`, `rtl` and `frozen` and misses setup at SS by 27.9 ps at `p1_l2_acknowledge`
(run by hand on record 023's layouts with a script that is not committed).

The own equivalence check now decides on the ECO top: with the patched synthesis' stages as
hints it proved an ECO top in which each group alignment request register has its own gate
from spares (6 s), and refuted release 1.1's top and a copy of the ECO top with one gate on the
wrong lane's `locked` (`make equivalence-final-eco1`, `make equivalence-final-eco1-bad`, record
027). Record 023's fault, put back on one lane, left it with no answer, since it compares the
outputs only; sign-off's `equiv` and `rtl` checks catch that fault.


Weaknesses found: a group alignment that reads gated requests changes no pin; it changes the arm
of a member that has just lost lock for one core cycle, which only `SLICE_STATUS` shows. The group
run reads arm after 24 lock losses and catches such RTL in 5 of them (runs/025), as the ring slots
fall, and it has not been run on the ECO netlist of record 023. The hand-off bundle of 1.2 has not
been written.

## RTL freeze

The RTL is frozen at commit fa84268, the last change to `rtl/` and `models/`. The sign-off runs
of records 008 and 010 called for no change to it. A later change to the RTL needs a reason from a report,
a review or a failing test, named in its commit. Coverage is part of the landing gate from this
point.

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
make signoff-1.1       # make signoff on release 1.1's top (the default)
make signoff-1.2       # make signoff on release 1.2's ECO top, with the partition of release 1.1
make eco1-bench        # the testbench with release 1.2's patches, applied to a copy in build/eco1
make eco1-bench-base   # the new test on release 1.1's RTL, which must fail
make eco1-bench-shared # the group run on the patched RTL, and with the group alignment's request gated, where it must fail
make top-eco1          # the metal-only ECO on release 1.1's routed top
make top-eco1-paths    # setup and hold at the changed registers before and after the ECO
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
