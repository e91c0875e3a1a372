# TROWEL-DMC

TROWEL-DMC is the four-channel DDR2 memory controller of an automotive zonal
gateway, in IHP SG13G2 at 140 MHz (slow corner, 1.08 V, 125 C). Two AXI4
ports (128-bit data, 32-bit address) on the fabric clock feed four identical
hardened channel partitions on the controller clock. Each channel drives one
x16 DDR2 PHY over DFI 3.1 at 1:2 and 560 MT/s, with an 8-entry command queue,
eight banks of state and timers, a 128-burst write buffer with SEC-DED, and
critical-read suspend of write drains. Reads return in order through one
reorder buffer per port. Configuration registers sit on a ring on its own
clock. The design holds 20 two-port SRAMs.

![Placed top level: four channels on the south row, the keep-out between
them, the reorder SRAM column above it](doc/images/trowel_dmc.png)

The picture is the placed top from `flow/picture.tcl` (run `top-place-6`);
`doc/images/dmc_channel.png` shows the placed channel (run
`channel-place-5`).

## State

The RTL of both levels, the benches, the reference model, the constraints
and the flow through placement are in place. Both levels are placed on
their floorplans at full size and meet setup after placement at the slow
corner. Nothing is routed yet, so the design is **not signed off**. Every
check that cannot pass yet is listed, with its reason, in `signoff/pending`.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Channel page-hit stream | at least 1,086 MB/s | 1,093 MB/s | channel bench, `+test=workload` | met on the RTL |
| Full rate at queue depths 8 to 24 | at least 1,086 MB/s | 1,093 MB/s at 8, 16 and 24 | `make queue-depth-sweep` | met on the RTL |
| Port read and write rate | at least 1,568 MB/s | 1,600 and 1,600 MB/s | top bench, `+test=workload` | met on the RTL |
| Critical read to DFI | at most 6 cycles | 4 cycles | channel bench, `+test=crit` | met on the RTL |
| Channel size | estimate 16,000 cells; plan 32,000, at most 1.5 times that | 24,332 logic cells | `channel-place-5` (synthesis) | met; 52% over the estimate |
| Top size | estimate 14,000 cells; plan 28,000, at most 1.5 times that | 38,107 logic cells | `top-place-6` (synthesis) | met; 2.7 times the estimate |
| Setup at slow, placed | at most 0.36 ns short | channel +0.794 ns, top +0.782 ns | `channel-place-5`, `top-place-6` | met at placement |
| Setup at slow, hold at slow and fast, routed | no violation | not routed | none | open |
| ctl_clk insertion | 3.0 ns in a channel, 5.1 ns from the root | no clock tree | none | open |
| Skew among unscheduled sinks | at most 0.7 ns | no clock tree | none | open |
| Scheduled sinks | within 150 ps of plan, none beyond 1.5 ns | no clock tree | none | open |
| Hold buffers | under 10% of cell area at each level | not built | none | open |
| Channel starting utilization | 53% | 53.0% | `channel-place-5` | met |
| Channel shape | about 1.5 times as tall as wide | 1.49 (1,079.04 by 1,610.28 um die) | `channel-place-5` | met |
| Top shape | about twice as wide as tall | 0.501 height over width (5,647.68 by 2,827.44 um) | `top-place-6` | met |
| Plain channels between partitions | at most 60 um | 40.3 to 40.5 um | `top-place-6` | met |
| Keep-out | a fifth of the width, a quarter of the height, centred south, empty | 1,129.5 by 706.9 um, no cells; wires not yet routed | `top-place-6` | cells met, wires open |
| Edges (DFI south, AXI north, ring west) | as planned | as planned | `make check-floorplan-top` on `top-place-6` | met |
| Layers | channel signals Metal1 to Metal5, grid Metal5 and TopMetal1; top signals to TopMetal1, power on TopMetal2 | channel grid on Metal1 rails and TopMetal1 straps only, no Metal5 straps | `channel-place-5` | open (Metal5 straps) |
| Static IR drop | 3% per rail (1.5% channel, 1.5% top) | not routed | none | open |
| Mutants | 85% of 30, and 70% of 20 in control logic | top 22 of 30; channel not yet judged at depth 8 | mutant checks | open |
| Coverage | 90% of lines and branches | not measured | none | open |
| Sign-off | SIGNOFF PASS at both levels | not run in full | none | open |

Figures come from commit 789b0fe unless a row says otherwise; the run
names point into `runs/runs.csv` and its records.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface and registers (`interface.rst`), channel unit signals, design review table, protocol models |
| `rtl/` | wrappers, ring node; `rtl/channel/` the partition, `rtl/top/` the top |
| `tb/` | reference model and DDR2 model (`tb/common/`), channel bench, top bench |
| `model/` | Murphi models of the protocol and of the pick, run by `make model` |
| `constraints/` | SDC of each level for modes `func` and `shift` |
| `flow/` | floorplan, grid, placement, scan, clock and ECO scripts of each level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `runs/` | the run table and the records of runs that decided something |
| `scripts/`, `tests/cases/` | the floorplan and scan check and its faulty case |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each one runs |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
sign-off command's lock, design and bench checks on both levels, the mutant
checks, the channel's synthesis and placement, the floorplan and scan
check, equivalence of the placed channel with its RTL, and the early
sign-off checks of both levels. `make model` checks the protocol models
(outside CI). `make queue-depth-sweep` runs the page-hit stream at queue
depths 8, 16 and 24.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs a level off. It also needs the open tools of the
machine image (OpenROAD, OpenSTA, Yosys, Verilator, KLayout) and the IHP
SG13G2 kit under `$PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools are described in `tools/README.rst`.
