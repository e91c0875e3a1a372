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

The picture is the routed top of run `top-route-13` (`make picture-top`);
`doc/images/dmc_channel_route.png` shows the routed channel of run
`channel-route-5`.

## State

**Release 1.1 (commit `775f45a`) is signed off.** Its layouts come from
one `make signoff` with `--record` in a clean checkout of commit `381bc9e`
with an empty build folder, whose record it adds; its own release runs
rebuilt them bit for bit and passed (see Releases). That run rebuilt
both levels from the RTL of the freeze (commit `f43f55c`), ran the sign-off
command in full on each, DRC with all the kit's rules included, and then
the project's own checks (runs `channel-route-5` and `top-route-13`,
recorded in `runs/via_resistance.rst`):

    SIGNOFF PASS dmc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS trowel_dmc: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: 7 passed, 0 failed

`signoff/pending` is empty. This commit is the first whose flow extracts
with the kit's via resistance, as sign-off does. The layouts of release
1.0 (`runs/release.rst`) were laid out and handed off with vias at a tenth
of it, which left the channel's views for the top up to 50 ps early; that
release passed sign-off, but its hand-off SPEF and Liberty views carry the
error. The table gives the figures of the run of `381bc9e`.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Channel page-hit stream | at least 1,086 MB/s | 1,093 MB/s (99.8% page hits) | `channel-route-5`, channel bench `workload` | met |
| Full rate at queue depths 8 to 24 | at least 1,086 MB/s | 1,093 MB/s at 8, 16 and 24 | `make queue-depth-sweep` | met on the RTL |
| Port read and write rate | at least 1,568 MB/s | 1,600 and 1,600 MB/s | `top-route-13`, top bench `workload` | met |
| Critical read to DFI | at most 6 cycles | 4 cycles | `channel-route-5`, channel bench `crit` | met |
| Channel size | plan 32,000 cells, at most 1.5 times that | 24,721 logic cells | `channel-route-5` | met; 55% over the first estimate, see `runs/sizing.rst` |
| Top size | plan 28,000 cells, at most 1.5 times that | 38,543 logic cells | `top-route-13` | met; see `runs/sizing.rst` |
| Outline | channel at most 1,747,000 um2, top at most 16,010,000 um2 | 1,746,284 and 16,009,191 um2 | sign-off `goals` | met |
| Setup at slow, routed, both modes | no violation | channel +0.374 ns, top +0.747 ns | sign-off `slack` | met |
| Hold at slow and fast, routed, both modes | no violation | channel +0.108 ns, top +0.093 ns | sign-off `slack` | met |
| Flat timing across the hierarchy | no violation; ring_clk within 0.45 ns of ctl_clk at each channel in shift | setup +0.228 ns, hold +0.074 ns (func) and +0.046 ns (shift) at fast; ring_clk at most 0.242 ns after and 0.266 ns before ctl_clk | `make checks` | met |
| ctl_clk insertion | 3.0 ns in a channel, 5.1 ns from the root | 1.827 ns, 3.554 ns (slow) | `make checks` | met |
| ctl_clk trunk | planned 1.5 ns to the channels' pins | 1.57 ns (slow) | `top-route-13` | 0.07 ns over the plan; the insertion limits are met |
| Skew among unscheduled sinks | at most 0.7 ns | ctl_clk 0.324, fab_clk 0.184, ring_clk 0.395 ns (slow, flat) | `make checks` | met |
| Scheduled sinks | within 150 ps of plan at slow, none beyond 1.5 ns | worst 87 ps (`rob_sram`), largest offset 1.087 ns | `make checks`, `runs/skew_schedule.rst` | met |
| Hold buffers | under 10% of cell area at each level | channel 3.00%, top 7.65% | `make checks` | met |
| Floorplan, keep-out, edges, layers | as planned | 53.0% at the channel's floorplan, shapes 1.49 and 0.499, plain channels 40.3 to 40.5 um, keep-out clear, channel straps on Metal5 and TopMetal1 | `make checks` | met |
| Static IR drop | 3% per rail, 1.5% for each level | channel 0.037% (VDD), 0.038% (VSS); top 0.180% (VDD), 0.097% (VSS); 0.217% and 0.135% for both levels together | sign-off `ir`, `make checks` | met |
| DRC and LVS | clean | no marker, LVS matched at both levels | sign-off `drc`, `lvs` | met |
| Mutants | 85% of 30, and 70% of 20 in control logic | channel 28 of 30 and 19 of 20; top 26 of 30 and 19 of 20 | sign-off `mutants` | met |
| Coverage | 90% of lines and branches | channel 98.7% and 96.1%; top 98.1% and 95.6% | sign-off `coverage` | met |
| Scan shift through every chain | every chain passes a pattern | the channel's 6 chains alone and the flat top's 32 chains pass 512 pattern bits each | `make checks` | met |
| No control output unknown after reset | four-state simulation | passes | `make checks` | met |
| Sign-off | SIGNOFF PASS at both levels | PASS and PASS | `channel-route-5`, `top-route-13` | met |
| Release 1.0 | `signoff run --release` on both levels | PASS and PASS | `channel-release-1`, `top-release-1` | met |
| Release 1.1 | `signoff run --release` on both levels | PASS and PASS | `channel-release-2`, `top-release-2` | met |

Figures marked `make checks` come from the checks of the same clean build;
the trunk figure is the top's clock record of `top-route-13` (its clock
ECO's report after the change).

### Open and noted

- Release runs (`--release`) of a design over 10,000 cells run the kit's
  main DRC rules and not its extra rules. The plain whole run of
  `381bc9e` ran all 862 with no marker. Density is left to the chip's fill.
- The sign-off command times with the layout flow's platform copy of the
  cell Liberty (revision 0.1.3), one revision behind the kit's (0.1.4),
  which the project's flow and its flat timing check use. On the channel's
  worst path the newer revision is 0.15 ns slower (`runs/closure.rst`).
  The flat check times every path of both levels with revision 0.1.4 and
  passes, with +0.228 ns of setup.
- The hand-off SPEF of each corner is one extraction with the capacitance
  scaled 12% up at slow and down at fast, as sign-off scales its own, and
  the channel's Liberty views, which the top's sign-off reads, rest on one
  nominal extraction.
- With the kit's via resistance the top's hold buffers rose from 4.84% to
  7.65% of its cell area, mostly on its own scan and data paths. The cause
  was not traced path by path (`runs/via_resistance.rst`).
- The earlier listed misses stand: model-faults does not catch P9, and
  `make model-rtl` fails with R1 to R4 (`doc/models.rst`).

## Releases

Release 1.0 is commit `7975987`, tagged `v1.0`, signed off by its release
runs `channel-release-1` and `top-release-1` (`runs/release.rst`). Its
layouts and hand-off views were extracted with vias at a tenth of the
kit's resistance; use release 1.1 or later.

Release 1.1 is commit `775f45a`, tagged `v1.1`. One `make signoff` with
`--release` in a clean checkout of it (runs `channel-release-2` and
`top-release-2`, `runs/release.rst`) rebuilt the layouts of `381bc9e` bit
for bit and gave SIGNOFF PASS on `dmc_channel` (30 passed) and
`trowel_dmc` (31 passed), with 7 of 7 project checks passing. Its hand-off
views were built from the same clean build; their manifests name that
commit, and the read-back check gave 154 passed, 0 failed. Commits after
it change only records and documents.

## Hand-off views

`make handoff` writes `build/handoff/dmc_channel/` and
`build/handoff/trowel_dmc/` from the final routed databases: the merged
GDS, a LEF abstract, Liberty timing views and SPEF at the slow, typical and
fast corners, the logic netlist and one with supply pins and physical
cells, the constraints of `func` and `shift` with every value resolved, the
skew schedule with planned and achieved offsets, and a manifest with each
file's checksum and the commit. It ends by reading every view back in a
fresh timing session (`make check-handoff`). Run it after `make signoff`.
On the clean build of `381bc9e` the check gave 154 passed, 0 failed.
`doc/integration.rst` tells a chip integrator how to place and hook up
the block.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), integration notes (`integration.rst`), interface and registers (`interface.rst`), channel unit signals, design review table, protocol models |
| `rtl/` | wrappers, ring node; `rtl/channel/` the partition, `rtl/top/` the top |
| `tb/` | reference model and DDR2 model (`tb/common/`), channel bench, top bench, four-state reset check |
| `model/` | Murphi models of the protocol and of the pick, run by `make model` |
| `constraints/` | SDC of each level for modes `func` and `shift` |
| `flow/` | floorplan, grid, placement, scan, clock, routing, ECO and hand-off scripts of each level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits, and the pending list |
| `runs/` | the run table, the records of runs that decided something, the skew schedule as built |
| `scripts/`, `tests/cases/` | the project's own checks of targets that sign-off does not measure, and the faulty inputs each must fail on |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each one runs |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
sign-off command's lock, design and bench checks with coverage and mutants
on both levels, the channel's synthesis and global placement, the
floorplan and scan check, the project's checks on their faulty inputs,
equivalence of the placed channel with its RTL, and the early sign-off
checks of both levels.

`make signoff` rebuilds both levels to GDS (channel first, then its
abstract and the top), runs the sign-off command in full on each level and
then `make checks`, the project's own checks on the final layouts, which
write a pending row for each unmet target to `build/checks/pending.txt`.
`SIGNOFF_FLAGS` passes options such as `--record` or `--release` to both
runs. With `make -j2 signoff` the top is built while the channel signs off;
on this machine the channel takes about 2 minutes to GDS and 30 minutes to
sign off, the top about 8 minutes to GDS and 150 to 210 minutes to sign
off, most of it in DRC's extra rules. A release run leaves those out, and
the whole `make -j2 signoff SIGNOFF_FLAGS=--release` took 71 minutes. `make handoff` follows `make signoff`. `make model`
checks the protocol models (outside CI). `make queue-depth-sweep` runs the
page-hit stream at queue depths 8, 16 and 24.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs a level off. It also needs the open tools of the
machine image (OpenROAD, OpenSTA, Yosys, Verilator, KLayout) and the IHP
SG13G2 kit under `$PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are described
in `tools/README.rst`.
