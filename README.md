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

![Routed top level: four channels on the south row, the keep-out between
them, the reorder SRAM column above it](doc/images/trowel_dmc.png)

The picture is the routed top from `make picture-top` (run
`top-route-11`); `doc/images/dmc_channel_route.png` shows the routed
channel (run `channel-route-3`) and `doc/images/dmc_channel.png` the placed
one.

## State

Both levels are routed to GDS from the RTL of the freeze (commit `f43f55c`,
declared in `doc/spec.rst`, section "RTL freeze"). The channel signs off:
its whole sign-off run gives **SIGNOFF PASS** (run `channel-route-3`). The
top's whole run, with the channel placed four times from its abstract,
gives **SIGNOFF PASS** (run `top-route-11`). The design is still
**not signed off** as a whole, because flat timing across the hierarchy,
one of the project's own checks, misses, and the channel's power grid
departs from the layer plan. Both stand in `signoff/pending` with their
figures. The figures below come from the layouts and sign-off runs of
commit `5f7ae06` unless a row says otherwise; run names point into
`runs/runs.csv` and its records.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Channel page-hit stream | at least 1,086 MB/s | 1,093 MB/s (99.8% page hits) | `channel-route-3`, channel bench `workload` | met |
| Full rate at queue depths 8 to 24 | at least 1,086 MB/s | 1,093 MB/s at 8, 16 and 24 | `make queue-depth-sweep` | met on the RTL |
| Port read and write rate | at least 1,568 MB/s | 1,600 and 1,600 MB/s | `top-route-11`, top bench `workload` | met |
| Critical read to DFI | at most 6 cycles | 4 cycles | `channel-route-3`, channel bench `crit` | met |
| Channel size | estimate 16,000 cells; plan 32,000, at most 1.5 times that | 24,721 logic cells at CQ_DEPTH 8 | `channel-route-3` | met; 55% over the estimate, see `runs/sizing.rst` |
| Top size | estimate 14,000 cells; plan 28,000, at most 1.5 times that | 38,543 logic cells | `top-route-11` | met; 2.8 times the estimate, see `runs/sizing.rst` |
| Setup at slow, routed, both modes | no violation | channel +0.935 ns, top +0.335 ns | `channel-route-3`, `top-route-11` | met |
| Hold at slow and fast, routed, both modes | no violation | channel +0.070 ns, top +0.070 ns | `channel-route-3`, `top-route-11` | met |
| Flat timing across the hierarchy | no violation | func setup -0.456 ns (2 ends); shift hold -0.228 ns at fast (127 ends), -0.066 ns at slow (2 ends) | `make checks` on `top-route-11` | **open** |
| ctl_clk insertion | 3.0 ns in a channel, 5.1 ns from the root | 1.755 ns, 3.953 ns (slow) | `make checks` | met |
| Skew among unscheduled sinks | at most 0.7 ns | ctl_clk 0.528, fab_clk 0.140, ring_clk 0.279 ns (slow, flat) | `make checks` | met |
| Scheduled sinks | within 150 ps of plan at slow, none beyond 1.5 ns | worst 136 ps (`rob_sram`), largest offset 1.136 ns | `make checks`, `runs/skew_schedule.rst` | met |
| Hold buffers | under 10% of cell area at each level | channel 0.77%, top 6.62% | `make checks` | met |
| Channel starting utilization | 53% | 53.0% at the floorplan, 57.2% placed | `make checks` | met |
| Channel shape | about 1.5 times as tall as wide | 1.49 | `make checks` | met |
| Top shape | about twice as wide as tall | height over width 0.499 | `make checks` | met |
| Plain channels between partitions | at most 60 um | 40.3 to 40.5 um | `make checks` | met |
| Keep-out | a fifth of the width, a quarter of the height, centred south, no cells or signal wires | 1,132.4 by 706.9 um, 0 cells, 0 signal nets inside | `make checks` | met |
| Edges (DFI south, AXI north, ring west) | as planned | as planned | `make checks` | met |
| Layers | channel signals Metal1 to Metal5, grid Metal5 and TopMetal1; top signals to TopMetal1, power on TopMetal2 | signals as planned; the channel's grid has Metal1 rails and TopMetal1 straps, no Metal5 straps | `channel-route-3` | **open** (Metal5 straps) |
| Static IR drop | 3% per rail, 1.5% for each level | channel 0.037%, top 0.182% (VDD), 0.097% (VSS); 0.215% and 0.134% for both levels together | `channel-route-3`, `top-route-11` | met |
| Mutants | 85% of 30, and 70% of 20 in control logic | channel 28 of 30 and 19 of 20; top 26 of 30 and 19 of 20 | sign-off `mutants` | met |
| Coverage | 90% of lines and branches | channel 98.7% and 96.1%; top 98.1% and 95.6% | sign-off `coverage` | met |
| Scan shift through every chain | every chain passes a pattern | the channel's 6 chains alone and the flat top's 32 chains (through the channels) pass 512 pattern bits each | `make checks` | met |
| No control output unknown after reset | four-state simulation | passes | `make checks` | met |
| Sign-off | SIGNOFF PASS at both levels | channel PASS; top SIGNOFF PASS | `channel-route-3`, `top-route-11` | met |

### Open

- Flat timing. With both levels' final netlists and sign-off's parasitics,
  two scan inputs reach the first flop of a channel's `ring_clk` chain
  0.46 ns after the functional crossing bound, because the top delivers
  them to the far channels through 2 ns of wire and the bound counts the
  input budget from the mean `ctl_clk` arrival. In shift at the fast
  corner, 127 ends miss hold; the worst lie on the crossings between a
  channel's `ctl_clk` and `ring_clk` trees. The top brings each channel's
  `ring_clk` pin up to 0.16 ns after its `ctl_clk` pin there (balanced at
  slow). Beyond that, the two trees inside the channel read about
  0.23 ns apart in flat timing, against 0.06 ns in the channel's own
  sign-off, which is not explained yet. Sign-off of each level alone passes, because each takes
  the other's side from its budgets and views. The record is in
  `runs/top_route.rst`.
- The channel's power grid has no Metal5 straps. Metal1 rails and
  TopMetal1 straps serve the cells and the SRAMs' supply pins, and the
  grid, IR drop and LVS checks pass on it.
- The top's `ctl_clk` trunk reaches the channels' pins at 1.85 ns, where
  the specification plans 1.5 ns, because the `ring_clk` registers cannot be
  clocked earlier than 3.43 ns from the root. The insertion limits are met.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface and registers (`interface.rst`), channel unit signals, design review table, protocol models |
| `rtl/` | wrappers, ring node; `rtl/channel/` the partition, `rtl/top/` the top |
| `tb/` | reference model and DDR2 model (`tb/common/`), channel bench, top bench, four-state reset check |
| `model/` | Murphi models of the protocol and of the pick, run by `make model` |
| `constraints/` | SDC of each level for modes `func` and `shift` |
| `flow/` | floorplan, grid, placement, scan, clock, routing and ECO scripts of each level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits, and the pending list |
| `runs/` | the run table, the records of runs that decided something, the hand-off skew schedule |
| `scripts/`, `tests/cases/` | the project's own checks of targets that sign-off does not measure, and the faulty inputs each must fail on |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each one runs |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
sign-off command's lock, design and bench checks with coverage and mutants
on both levels, the channel's synthesis and global placement, the
floorplan and scan check, the project's checks on their faulty inputs,
equivalence of the placed channel with its RTL, and the early sign-off
checks of both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS (channel
first, then its abstract and the top), runs the sign-off command in full
on each level and then `make checks`, the project's own checks on the
final layouts, which write a pending row for each unmet target to
`build/checks/pending.txt`. On this machine the channel takes about 2
minutes to GDS and 25 minutes to sign off, the top about 8 minutes to GDS
and 150 minutes to sign off. `make model` checks the protocol models
(outside CI). `make queue-depth-sweep` runs the page-hit stream at queue
depths 8, 16 and 24.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs a level off. It also needs the open tools of the
machine image (OpenROAD, OpenSTA, Yosys, Verilator, KLayout) and the IHP
SG13G2 kit under `$PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are described
in `tools/README.rst`.
