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

Release 1.0: both levels pass the release run, `signoff run --release`, with nothing open
(`SIGNOFF PASS ohp_port: 28 passed`, `SIGNOFF PASS ohp_top: 30 passed`, record 011), in
every mode at SS, TT and FF, inside their die-area goals, and the project's own checks pass on
the same pair of layouts. The RTL is frozen (see below). The release commit, the hand-off bundle
and what it leaves open are in `doc/release.rst` and `doc/integration.rst`.

## Targets and results

Figures come from the sign-off runs and the project's own scripts named in the record of the
run (`runs/NNN`). Both levels were laid out from the files of commit e20b13f and rebuilt
unchanged up to the release commit d3135b4, from which the top's release run was made (the
partition's from commit 26a8673, with no partition input changed since); records 010 and 011
judged the same two GDS files (`8367b8d0…` and `3c62b14e…`). Figures that rest on the SRAM's
typical-only view or on the partition's timing views are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput, all slices at full rate | 1600 Gb/s | 1600 Gb/s | sign-off bench `workload`, runs/011 |
| Lane pin to FIFO write | at most 6 receive cycles | 6 in every run, both functional modes; 7 with one added stage (caught) | `make lane-latency`, runs/011 |
| Clock mux: shortest output phase | at least 300 ps | RTL 306.5 ps; layout delays at SS 306.0 ps at the mux outputs and 303.8 ps at the slice clock pins, at FF 312.8 ps; the top's lane registers, behind their own trees, 280.7 ps at SS (a figure: 281.2 ps in steady running, judged by sign-off's pulse-width check) | `make clock-mux`, `make clock-mux-layout`, runs/011 |
| Clock mux: switch time | at most 8 cycles of the slower source | 6.17 cycles (RTL), 6.68 cycles (layout, SS) | as above |
| Partition size (estimate) | about 70,000 cells | 27,149 synthesized, 30,082 placed and routed in sign-off's count (`LANES` = 4) | runs/001, runs/010 |
| Top's own size (estimate) | about 25,000 cells | 32,429 synthesized, 54,173 in sign-off's count, 16 SRAMs | runs/001, runs/010 |
| Die area goal | partition at most 8,625 um2, top at most 88,200 um2 | 8,609.3 um2 (131.22 x 65.61 um), 87,646.7 um2 (264.80 x 331.00 um) | sign-off `goals`, runs/011 |
| Utilization, as the plan measures it | 68% partitions, 62% top | 68.3%, 62.1% | floorplan check, runs/011 |
| Channels between partitions | at most 12 um | 11.91, 11.99 and 11.96 um | floorplan check, runs/011 |
| Keep-out | 40 x 40 um at 40% of the width, no cells, no routing below M5 | met, notch and halo clear below M5 | floorplan check, runs/011 |
| Setup, SS, every mode | slack not negative | partition +7.7 ps; top +22.4 ps functional, +137.6 ps shift | sign-off, runs/011 |
| Hold, SS and FF, every mode | slack not negative | partition +4.0 ps (shift, FF); top +9.1 ps functional, +8.6 ps shift | sign-off, runs/011 |
| Flat timing across the hierarchy | slack not negative | setup +22.8 ps SS functional, +13.8 ps shift; hold +24.4 ps SS and +9.5 ps FF functional, +24.5 ps SS and +5.5 ps FF shift | `make flat-timing`, runs/011 |
| Skew, partition domain | 60 ps | at most 23.7 ps SS, 20.4 ps FF | `make flat-timing`, runs/011 |
| Skew, CORE, SRAM clock pins included | 120 ps | 21.6 ps SS, 29.2 ps FF | `make flat-timing`, runs/011 |
| Insertion delay | 765 ps receive, 650 ps CORE | 356.0 ps and 431.4 ps SS, 208.4 ps and 256.1 ps FF | `make flat-timing`, runs/011 |
| Port registers about their clock's mean | 25 ps functional, 200 ps scan | at most 13.8 ps; scan 62.2 ps | `make flat-timing`, runs/011 |
| Clock slew | 60 ps | partition 26.5 ps; top 25.9 ps | sign-off, runs/011 |
| Static IR drop | 1% each level, 2% summed | partition 0.45% VDD, 0.98% VSS; top 0.99% VDD, 0.73% VSS; summed 1.43% VDD, 1.70% VSS (worst partition pin, the top's drop there added to the partition's worst) | sign-off and `make ir-sum`, runs/011 |
| Router DRC, DRC deck, LVS | 0, no class beyond a stock block's | router 0, deck pass, LVS pass at the top; partition router 0, deck pass, LVS pass | sign-off, runs/011 |
| Equivalence to the RTL | proved | synthesized and final netlists of both levels | sign-off `equiv` and `rtl`, runs/011 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% and 95%; top 96.7% and 80% | sign-off, runs/011 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (one unreachable top branch excluded with its reason) | sign-off, runs/011 |
| SLVT share | at most 28% of cells | 3.0% partition, 5.4% top (placed) | `make checks`, runs/011 |
| Spare cells | about 1% of cells | 56 groups (336 cells) in the partition, 110 groups (660 cells) in the top | `make spare-check`, runs/011 |
| Scan shift through every chain | every chain | 8 of 8 partition chains, 36 of 36 top chains; 36 of 36 with every synchronizer first stage and every scan flop's data input at X | `make scan-shift`, `make scan-shift-x`, runs/011 |
| No control output unknown after reset | four-state | both levels, RTL and routed netlists, both modes | `make reset-x`, runs/011 |
| Power on the bench workload, TT | | partition 29.0 mW; whole block 297.9 mW, four partitions and 16 SRAMs included | sign-off, runs/011 |

What is closed: RTL (frozen), the reference model and the 12-run testbench, the lane latency
bench, the clock mux simulation at RTL level and on the layout's delays, constraints for all
three modes at both levels, synthesis, both levels to GDS at outlines inside their die-area goals,
spare cells, the routed-layout repair of every mode, the release run of both levels (record 011),
scan shift with the discarded captures held at X, the four-state run after reset, flat timing
across the hierarchy in every mode at SS and FF, the summed IR check, the hand-off bundle and its
check (`make handoff`, see `doc/release.rst`), the timing view accuracy table
(`doc/timing_views.rst`) and the integration notes (`doc/integration.rst`).

What is open: `signoff/pending` is empty. Limits that the hand-off carries are listed in the
integration notes: the SRAM has no layout, the top's abstract obstructs the keep-out, the block's
timing views are in 400G mode, the partitions' views carry no power, and the top's lane registers
see a slice clock phase of 280.7 ps at SS behind their trees (the mux output keeps 306.0 ps); an
inverter behind each slice mux's OR with inverting leaf drivers kept 303.5 ps on a copy of the
layout and is not in the flow. Flat timing counts the port budgets from the registers that the top's own
timing picks nearest each clock's mean; the pick varies by a few picoseconds between timers, and
with openroad's pick at FF `scan_out[15]` reads 1.6 ps short of hold in shift (record 011).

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
make view-accuracy-doc # the partition views' slack against flat timing, doc/timing_views.rst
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
