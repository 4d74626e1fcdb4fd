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

The partition `ohp_port` is **signed off** (`SIGNOFF PASS` in every mode at SS, TT and FF).
The top `ohp_top` is **not signed off**: its whole sign-off passed 25 checks and failed slack
(two single endpoints, -0.6 ps and -2.2 ps), clock slew (63.4 ps against 60 on 8 pins), two
electrical items and the levels check, which a run of that check alone passed once the partition's
sign-off had been repeated on its re-merged GDS; record 008 and `signoff/pending` give each miss
with its figure and cause. The RTL is frozen (see below).

## Targets and results

Figures come from the sign-off runs and the project's own scripts named in the record of the
run (`runs/NNN`) on the layouts built from the commit given. Figures that rest on the SRAM's
typical-only view or on the partition's timing views are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput, all slices at full rate | 1600 Gb/s | 1600 Gb/s | sign-off bench `workload`, runs/008 (a805115) |
| Clock mux: shortest output phase | at least 300 ps | 306.5 ps | clock mux simulation, ca29241 |
| Clock mux: switch time | at most 8 cycles of the slower source | 6.05 cycles | clock mux simulation, ca29241 |
| Partition size (estimate) | about 70,000 cells | 27,149 synthesized, 29,479 routed (`LANES` = 4) | runs/001 (782996c), runs/008 (a805115) |
| Top's own size (estimate) | about 25,000 cells | 32,429 synthesized, 42,624 placed, 55,515 routed, 16 SRAMs | runs/001 (782996c), runs/008 (a805115) |
| Outlines | top 1.25:1, partitions 2:1 | 268.82 x 336.03 um, 131.76 x 65.88 um | runs/008 (a805115) |
| Utilization, as the plan measures it | 68% partitions, 62% top | 67.5%, 60.5% | floorplan check, runs/008 (a805115) |
| Channels between partitions | at most 12 um | 11.98 um | runs/004 (0147f01), unchanged |
| Keep-out | 40 x 40 um at 40% of the width, no cells, no routing below M5 | met; two halo items listed | floorplan check, runs/008 (a805115) |
| Setup, SS, every mode | slack not negative | partition +30.6 ps; top -0.6 ps on one endpoint in both functional modes (listed), +37.3 ps in shift | sign-off, runs/008 (a805115) |
| Hold, SS and FF, every mode | slack not negative | partition +1.9 ps (shift, FF); top +9.1 ps functional at FF, -2.2 ps on one endpoint in shift at FF (listed) | sign-off, runs/008 (a805115) |
| Flat timing across the hierarchy | slack not negative | functional +9.1 ps setup SS, +6.0 ps hold FF; shift hold -132.5 ps SS, -92.1 ps FF (open) | `make flat-timing`, runs/008 (a805115) |
| Skew, partition domain | 60 ps | at most 14.6 ps SS, 11.6 ps FF | `make flat-timing`, runs/008 (a805115) |
| Skew, CORE | 120 ps | 27.9 ps SS, 27.1 ps FF | `make flat-timing`, runs/008 (a805115) |
| Insertion delay | 765 ps receive, 650 ps CORE | 363.3 ps and 391.6 ps SS, 202.2 ps and 234.9 ps FF | `make flat-timing`, runs/008 (a805115) |
| Port registers about their clock's mean | 25 ps | at most 9.9 ps SS, 8.7 ps FF; scan 76.1 ps (open) | `make flat-timing`, runs/008 (a805115) |
| Static IR drop | 1% each level, 2% summed | partition 0.58% VDD, 0.57% VSS; top 0.56% VDD, 0.61% VSS; summed 0.58% VDD, 0.57% VSS (the top's drop at the partition pins reads 0 with its M7 straps as the feed) | sign-off and `make ir-sum`, runs/008 (a805115) |
| Router DRC, DRC deck, LVS | 0, no class beyond a stock block's | 0, pass, pass at both levels | sign-off, runs/008 (a805115) |
| Equivalence to the RTL | proved | synthesized and final netlists of both levels | sign-off `equiv` and `rtl`, runs/008 (a805115) |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% and 95%; top 96.7% and 80% | sign-off, runs/008 (a805115) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (one unreachable top branch excluded with its reason) | sign-off, runs/008 (a805115) |
| SLVT share | at most 28% of cells | 3.8% partition, 7.4% top (placed) | `make checks`, runs/008 (a805115) |
| Scan shift through every chain | every chain | 8 of 8 partition chains, 36 of 36 top chains | `make scan-shift`, runs/008 (a805115) |
| No control output unknown after reset | four-state | both levels, RTL and routed netlists, both modes | `make reset-x`, runs/008 (a805115) |

What is closed: RTL (frozen), the reference model and the 12-run testbench, the clock mux
simulation, constraints for all three modes at both levels, synthesis, both levels to GDS with
the floorplan, scan and flow checks, the partition's sign-off, the scan shift simulation, the
four-state run after reset, flat timing and the clock tree figures, the summed IR check, and the
hand-off views.

What is open: every row of `signoff/pending`, with its figure and cause. The README's figures for
the top come from a sign-off that names its misses in the pending rows.

## RTL freeze

The RTL is frozen at commit fa84268, the last change to `rtl/` and `models/`. The sign-off runs
of record 008 called for no change to it. A later change to the RTL needs a reason from a report,
a review or a failing test, named in its commit. Coverage is part of the landing gate from this
point.

## Building

```
make synth          # both levels, build/synth/REPORT.txt
make bench          # the testbench's runs in Verilator
make top-final      # partition flow and its views, then the top flow, to GDS
make handoff        # GDS, LEF, Liberty per corner, netlist, SPEF, scan chains and SDC per mode
make signoff        # every level to GDS, the own checks, both sign-offs and the summed IR drop
make ci             # what continuous integration runs (.ci/run); this is the test command
```

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

Needed tools: the `signoff` command (the project's sign-off, configured in `signoff/`), the team's
synthesis, place-and-route, simulation and equivalence tools (their versions and the step each runs
are in `tools/README.rst`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Verilator, Yosys, KLayout and ImageMagick (`make doc-images`). The constraints take their port
budgets from the mean clock arrival that the sign-off command's Tcl procedures (`/opt/signoff/sdc.tcl`)
computes, so the hand-off SDC files need it too.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | the project's model of the `fakeram_256x64` SRAM |
| `tb/` | reference model, top-level testbench, clock mux simulation, scan shift and four-state benches |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout settings and hook scripts by level |
| `tools/` | the team tools' scripts and make includes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks: floorplan, SLVT, flow gate, flat timing and clock figures, summed IR drop |
| `tests/cases/` | bad inputs that each own check must fail on |
| `doc/` | specification, ports and registers, design review; `doc/images` is made by `make doc-images` |
| `runs/` | table of runs and a record of each run that decided something |
