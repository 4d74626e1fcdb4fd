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

Release 1.1 is not yet released. The partition passes its release run (`SIGNOFF PASS ohp_port: 28
passed`, record 018). The top's release run passes every item but one: `SIGNOFF FAIL ohp_top: 29 passed; failed: ir`, the static
drop on VDD reads 1.063% against the 1% limit, because the partitions' power rose with the slice
trees' inverter pairs. Release 1.0 (record 011, commit d3135b4) remains the signed-off release.
Release 1.1 opens the keep-out in the top's abstract, adds the top's timing views of every mode,
keeps the slice clock phase above 300 ps at every register behind the muxes, clears most of the
top's global-route overflow and widens the hold margin at the ports whose budget rests on a
timer's reference pick. The project's own checks pass on the release pair, with one listed miss
in flat timing (see below). The RTL is frozen (see below). The release records and the hand-off
bundle are in `doc/release.rst` and `doc/integration.rst`.

## Targets and results

Figures come from the sign-off runs and the project's own scripts named in the record of the
run (`runs/NNN`). Both levels were built from an empty build folder in a clean checkout of commit
8530641, and the top again from commit 4f9ddc7, which added two repair margins (record 018). The
partition's release run was made from commit 7788371 and the top's from commit b6086f8, which
differ only in records and in the top's rows of `runs/signoff.csv`. Both judged the GDS files
`f5e78790…` (partition) and `7a3b4413…` (top). Figures that rest on the SRAM's typical-only view
or on the partition's timing views are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput, all slices at full rate | 1600 Gb/s | 1600 Gb/s | sign-off bench `workload`, runs/018 |
| Lane pin to FIFO write | at most 6 receive cycles | 6 in every run, both functional modes; 7 with one added stage (caught) | `make lane-latency`, runs/018 |
| Clock mux: shortest output phase | at least 300 ps | RTL 306.5 ps; layout delays at SS 303.8 ps at the mux outputs and 303.2 ps at the slice clock pins, at FF 314.3 and 314.0 ps | `make clock-mux`, `make clock-mux-layout`, runs/011, runs/018 |
| Clock mux: switch time | at most 8 cycles of the slower source | 6.17 cycles (RTL), 6.75 cycles (layout, SS) | as above |
| Slice clock phase at every register behind the muxes | at least 300 ps, high and low, both levels, SS and FF | SS 308.5 ps at the top's lane registers and 304.4 ps at the partitions' slice registers, FF 314.8 and 314.0 ps (release 1.0: 281.1 and 291.9 ps at SS) | `make slice-clock-phase`, runs/012, runs/018 |
| Global-route overflow at the top | none | **missed**: 33 tracks handed to detailed routing (release 1.0: 2,263), on M6 beside P2; partition 1 | flow logs, runs/013, runs/018 |
| Timing views | every mode at SS, TT and FF | the top's nine views, within -7.6 to +5.4 ps of flat timing at its ports (shift, SS), -5.8 to +0.1 ps in the functional modes | `make view-accuracy-doc`, runs/016, runs/018 |
| Partition size (estimate) | about 70,000 cells | 27,149 synthesized, 30,654 placed and routed in sign-off's count (`LANES` = 4) | runs/001, runs/018 |
| Top's own size (estimate) | about 25,000 cells | 32,429 synthesized, 56,402 in sign-off's count, 16 SRAMs | runs/001, runs/018 |
| Die area goal | partition at most 8,625 um2, top at most 88,200 um2 | 8,609.3 um2 (131.22 x 65.61 um), 87,646.7 um2 (264.80 x 331.00 um) | sign-off `goals`, runs/018 |
| Utilization, as the plan measures it | 68% partitions, 62% top | 68.9%, 62.2% | floorplan check, runs/018 |
| Channels between partitions | at most 12 um | 11.91, 11.99 and 11.96 um | floorplan check, runs/018 |
| Keep-out | 40 x 40 um at 40% of the width, no cells, no routing below M5, open in the abstract below M5 | met, notch and halo clear below M5; the top's abstract obstructs nothing below M5 there and 60.3, 323.9 and 130.6 um2 on M5, M6 and M7 | floorplan check, bundle check, `make keepout-place`, runs/015, runs/018 |
| Setup, SS, every mode | slack not negative | partition +4.4 ps; top +10.7 ps functional, +72.2 ps shift | sign-off, runs/018 |
| Hold, SS and FF, every mode | slack not negative | partition +6.9 ps (shift, FF); top +5.0 ps functional (4x100G, FF), +8.0 ps shift | sign-off, runs/018 |
| Flat timing across the hierarchy | slack not negative | setup +7.9 ps SS functional, +13.4 ps shift; hold +15.6 ps SS, +8.0 ps FF functional, +8.6 ps FF shift; with openroad's reference pick setup +7.6 ps and hold +4.8 ps (FF, 4x100G); chain outputs at least +25.3 ps of hold at FF in shift with either pick | `make flat-timing`, `make flat-timing-openroad`, runs/018 |
| Skew, partition domain | 60 ps | at most 34.0 ps SS, 24.0 ps FF | `make flat-timing`, runs/018 |
| Skew, CORE, SRAM clock pins included | 120 ps | 27.6 ps SS, 20.9 ps FF | `make flat-timing`, runs/018 |
| Insertion delay | 765 ps receive, 650 ps CORE | 418.1 ps and 331.8 ps SS, 231.5 ps and 202.6 ps FF | `make flat-timing`, runs/018 |
| Port registers about their clock's mean | 25 ps functional, 200 ps scan | **missed in flat timing**: 28.4 ps at the lane registers of `rxl_p3_l2` (4x100G, SS), every other domain at most 24.4 ps (rxp_p3, 400G); scan 40.2 ps; sign-off's clock check with the partition's views passes | `make flat-timing`, runs/017, runs/018 |
| Clock slew | 60 ps | partition 26.0 ps; top 22.8 ps | sign-off, runs/018 |
| Static IR drop | 1% each level, 2% summed | partition 0.46% VDD, 0.98% VSS; top **1.06% VDD, over its 1%** (listed), 0.78% VSS; summed 1.52% VDD, 1.76% VSS (worst partition pin, the top's drop there added to the partition's worst) | sign-off and `make ir-sum`, runs/018 |
| Router DRC, DRC deck, LVS | 0, no class beyond a stock block's | router 0, deck pass, LVS pass at both levels | sign-off, runs/018 |
| Equivalence to the RTL | proved | synthesized and final netlists of both levels | sign-off `equiv` and `rtl`, runs/018 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% and 95%; top 96.7% and 80% | sign-off, runs/018 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (one unreachable top branch excluded with its reason) | sign-off, runs/018 |
| SLVT share | at most 28% of cells | 1.6% partition, 6.0% top (placed) | `make checks`, runs/018 |
| Spare cells | about 1% of cells | 56 groups (336 cells) in the partition, 110 groups (660 cells) in the top | `make spare-check`, runs/018 |
| Scan shift through every chain | every chain | 8 of 8 partition chains, 36 of 36 top chains; 36 of 36 with every synchronizer first stage and every scan flop's data input at X | `make scan-shift`, `make scan-shift-x`, runs/018 |
| No control output unknown after reset | four-state | both levels, RTL and routed netlists, both modes | `make reset-x`, runs/018 |
| Power on the bench workload, TT | | partition 31.3 mW; whole block 308.9 mW, four partitions and 16 SRAMs included | sign-off, runs/018 |

What is closed: RTL (frozen), the reference model and the 12-run testbench, the lane latency
bench, the clock mux simulation at RTL level and on the layout's delays, the slice clock phase at
every register behind the muxes, constraints for all three modes at both levels, synthesis, both
levels to GDS at outlines inside their die-area goals, spare cells, the routed-layout repair of
every mode with its port margins, the partition's release run (record 018), scan shift with
the discarded captures held at X, the four-state run after reset, the summed IR check, the
hand-off bundle with the keep-out open in the top's abstract and its check (`make handoff`, see
`doc/release.rst`), the keep-out placement, the timing views of every mode with their accuracy
table (`doc/timing_views.rst`) and the integration notes (`doc/integration.rst`).

What is open: `signoff/pending` lists two items. The top's VDD drop is 1.063% in its release run
(limit 1%): the partitions' power on the bench workload rose from 29.0 to 31.3 mW with the slice
trees' inverter pairs, and the top's drop at the partitions' supply pins grows with it; denser M7
straps or V6 cuts over the partition column are the next step. Flat timing lists one miss, the
lane registers of `rxl_p3_l2` 28.4 ps from their clock's mean at SS in 4x100G (limit 25 ps),
because the top's inverter pair of that slice tree lies around four delay buffers (record 017
proposes the fix). Global routing of the top hands 33 tracks of
overflow to the detailed router, on M6 at the pin edge of the SRAM column beside P2 (record 013
tried four kinds of fix; a sparser SRAM grid on M6, the next, would cost IR drop). Other limits
of the hand-off: the SRAM has no layout and the partitions' views carry no power. `make signoff` was not run end to end as one command on the release pair: it was started in a clean checkout of the candidate and its parts were then run one by one (record 018).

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
| `tb/` | reference model, top-level testbench, clock mux simulation, scan shift, four-state and lane latency benches |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout settings and hook scripts by level |
| `tools/` | the team tools' scripts and make includes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks: floorplan, SLVT, spare cells, flow gate, flat timing and clock figures, view accuracy, summed IR drop, hand-off bundle |
| `tests/cases/` | bad inputs that each own check must fail on |
| `doc/` | specification, ports and registers, design review; `doc/images` is made by `make doc-images` |
| `runs/` | table of runs and a record of each run that decided something |
