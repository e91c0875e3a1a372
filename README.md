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

The picture is the routed top of run `top-route-13` (`make picture-top`),
which releases 1.3 and 1.4 keep; `doc/images/dmc_channel_route.png` shows the
routed channel of run `channel-route-5`, before its ECO.

## State

**Release 1.4 (commit `0173a59`) is signed off at both levels** by its
release runs (`channel-release-5`, `top-release-5`, `runs/release.rst`).
It is release 1.1 with the channel's first functional ECO: the command
pick ranks critical reads above entries that are urgent for their age or
by promotion, and an aged oldest write owns the burst owed after a
suspension (specification, sections Command pick and Wait bounds;
`runs/eco1.rst`). The RTL, benches and flow of the freeze stay as they
were, so make still rebuilds release 1.1 bit for bit. The ECO's RTL and
bench changes are `eco/eco1/rtl.patch` and `eco/eco1/tb.patch`, applied to
a copy, and the ECO is a scripted stage on the released routed channel,
ending with useful skew for the registers that the longer pick paths
reach. The top keeps its released layout. One `make signoff
SIGNOFF_FLAGS=--record` of the release's layout (`0be96f6`, runs
`channel-eco1-4`, `top-eco1-3`) gave:

    SIGNOFF PASS dmc_channel_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS trowel_dmc_eco1: 31 passed; not applicable: rebuilt, faults, record
    checks: 7 passed, 0 failed

and the release runs of `0173a59` in a clean clone gave:

    SIGNOFF PASS dmc_channel_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS trowel_dmc_eco1: 32 passed; not applicable: rebuilt, faults
    checks: 7 passed, 0 failed

`signoff/pending` is empty. Both levels are signed off on the kit's cell
Liberty (revision 0.1.4), which the flow also uses. The table gives the
figures of the recorded run of `0be96f6`.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Channel page-hit stream | at least 1,086 MB/s | 1,093 MB/s (99.8% page hits) | `channel-eco1-4`, channel bench `workload` | met |
| Full rate at queue depths 8 to 24 | at least 1,086 MB/s | 1,093 MB/s at 8, 16 and 24 on the delivered RTL and bench | `make queue-depth-sweep` at `e3aa9e0` | met |
| Port read and write rate | at least 1,568 MB/s | 1,600 and 1,600 MB/s | `top-eco1-3`, top bench `workload` | met |
| Critical read to DFI | at most 6 cycles | 4 cycles, and 3, 4 and 2 cycles in the cases R5, R6 and R7 | `channel-eco1-4`, channel bench `crit`, `dr01` | met; the owed-burst conflict (design review E-1) is open |
| Wait of a read, of the oldest write | specification, Wait bounds: 2,668 and 603 cycles at an age limit of 16 | R1 34 cycles, R4 34 cycles (bench figures, sign-off goals); R3 70 and 61 cycles | `channel-eco1-4`, channel bench `dr01`, `dr07` | met |
| The same runs on the released RTL | the runs of the faults that the ECO fixes fail | `crit` (R6, 12 cycles), `dr01` (R5, 25 cycles) and `dr07` (R3, 2,018 cycles) fail, the other six pass | `make eco1-bench-frozen` | as expected |
| Channel size | plan 32,000 cells, at most 1.5 times that | 25,278 logic cells | `channel-eco1-4` | met |
| Top size | plan 28,000 cells, at most 1.5 times that | 38,543 logic cells | `top-route-13` | met |
| Outline | channel at most 1,747,000 um2, top at most 16,010,000 um2 | 1,746,284 and 16,009,191 um2 | sign-off `goals` | met |
| Setup at slow, routed, both modes | no violation | channel +0.230 ns (release 1.1 +0.228 ns on the same Liberty and the same path), top +0.609 ns | sign-off `slack` | met |
| Hold at slow and fast, routed, both modes | no violation | channel +0.101 ns (release 1.1 +0.098 ns), top +0.080 ns | sign-off `slack` | met |
| Flat timing across the hierarchy | no violation; ring_clk within 0.45 ns of ctl_clk at each channel in shift | func setup +0.230 ns and hold +0.093 ns, shift hold +0.064 ns at fast; ring_clk at most 0.266 ns from ctl_clk | `make checks` | met |
| ctl_clk insertion | 3.0 ns in a channel, 5.1 ns from the root | 3.578 ns from the root (slow, flat) | `make checks` | met |
| ctl_clk trunk | planned 1.5 ns to the channels' pins | 1.57 ns (slow) | `top-route-13` | 0.07 ns over the plan; the insertion limits are met |
| Skew among unscheduled sinks | at most 0.7 ns | ctl_clk 0.325 ns in the channel (slow) | `make checks` | met |
| Scheduled sinks | within 150 ps of plan at slow, none beyond 1.5 ns | worst 135 ps (`command_register`), 87 ps (`rob_sram`) | `make checks` | met |
| Hold buffers | under 10% of cell area at each level | channel 3.06%, top 7.65% | `make checks` | met |
| Floorplan, keep-out, edges, layers, chains | as planned | 53.0% at the channel's floorplan, 58.6% after the ECO, shapes 1.49 and 0.499, keep-out clear, channel straps on Metal5 and TopMetal1 | `make checks` | met |
| Scan shift through every chain | every chain passes a pattern | the channel's 6 chains alone (with the ECO's 8 new flops) and the flat top's 32 chains pass 512 pattern bits each | `make checks` | met |
| No control output unknown after reset | four-state simulation | 64,999 samples, none unknown | `make checks` | met |
| Static IR drop | 3% per rail, 1.5% for each level | channel 0.038%, top 0.180%; IR split passed | sign-off `ir`, `make checks` | met |
| DRC and LVS | clean | no marker, LVS matched at both levels | sign-off `drc`, `lvs` | met; the top's merged GDS with the kit's main rules |
| Mutants | 85% of 30, and 70% of 20 in control logic | channel 29 of 30 and 20 of 20; top 26 of 30 and 19 of 20 | sign-off `mutants` | met |
| Coverage | 90% of lines and branches | channel 98.7% and 96.2%; top 98.1% and 95.7% | sign-off `coverage` | met |
| Sign-off | SIGNOFF PASS at both levels | PASS and PASS | `channel-eco1-4`, `top-eco1-3` | met |
| Release 1.4 | `signoff run --release` on both levels | PASS and PASS | `channel-release-5`, `top-release-5` | met |

Figures marked `make checks` come from the checks of the same recorded
build.

### Open and noted

- The ECO added logic to the pick's loop, and its routed repair left the
  channel at +0.108 ns of setup (release 1.2). A last stage of the ECO
  gives 55 registers at the end of those paths a later clock by one or two
  buffers each (specification, section Skew schedule), and takes out one
  hold buffer of the ECO's own repair where hold at fast can spare it,
  which brings the channel to +0.230 ns on release 1.1's own worst path
  (+0.228 ns there). Twelve layouts were tried (`runs/eco1.rst`); release
  1.3 (`b8a5418`) had the tenth, at +0.220 ns.
- The owed-burst conflict P4 (a critical read that arrives while a drain
  owes its one write burst between suspensions waits for it) stays open,
  and the ECO widens it to the aged write's row change, up to 14 cycles
  (design review E-1). No bench run measures it. The specification and the
  interface description state it in the same terms. Design review E-4 (the
  bounds hold for age limits up to 62,000) and E-6 are stated, not fixed.
  E-2 and E-3 are fixed, and since release 1.4 the bench patch has a case
  for each, which misses on a copy of the patched RTL without that fix
  (11 and 7 cycles beyond DRAM timing) and passes with it (2 and 4). The
  case of E-2 reaches the fault in one of its ten arrival offsets only,
  and fails if none reaches it.
- The bench cases of R7 and R8 pass on the released RTL too, and also on
  copies of the patched RTL with their causes put back, so their checks
  have not been seen to fail; neither phase builds the wait that the models
  describe. R2 cannot occur in either RTL (the reason is in the channel
  bench's README); its check fails only on a copy without the suspended
  start of a drain, and no traffic was found in which the owed burst's
  let-off alone decides.
- The channel bench's one surviving mutant, the queue entries' epoch bit
  without a reset, is argued unreachable in the bench's README. The top's
  five or six survivors are not caught either (top bench README, in the
  bench patch): four in `req_dispatch` are argued unreachable under the
  channel's interface, backed by a monitor run; port 1's `wr_clear` stuck
  at 0 reaches, in the mutant check's own netlist, only the clear's term
  in `wr_full`, a form that passes every run and is argued equivalent
  (a copy of the RTL with the whole clear held at 0 fails `ctl_reset`);
  and bit 2 of port 0's `out_wr` in its increment is equivalent, since
  the slot counts 0 to 4 (the check proved it so in one run and left it
  alive in another).
- The channel bench's README in `tb/` (frozen with the bench) still lists
  R1 and R4 as misses of 2,035 and 2,024 cycles, figures from the bench
  before the freeze; the patched README gives the results on both RTLs.
- The top's ECO configuration holds the netlist and ports to the released
  final netlist, because sign-off refuses a start equal to the layout
  judged; make copies the top's database and DEF unchanged. Its DRC runs
  the kit's main rules on the merged GDS (the top's own layout ran all 862
  in the recorded run of release 1.1, and the patched channel ran them at
  its own level). No run checks density (chip fill).
- Release runs of a design over 10,000 cells leave out the kit's extra DRC
  rules; the recorded run of the channel ran them with no marker.
- Timed from its hand-off views, the channel reads less setup than in
  sign-off, because the hand-off SPEF is the layout tool's own extraction
  by the kit's rules, which reads these paths 0.06 to 0.09 ns slower than
  sign-off's extraction.
- The rise of the top's hold buffers with the kit's via resistance (4.84%
  to 7.65%) is not traced path by path.
- The earlier listed miss stands: model-faults does not catch P9 (and, at
  the rtl configurations' one bank, R4, R8 and R9, `doc/models.rst`).

## Releases

Release 1.0 is commit `7975987`, signed off by its release runs
`channel-release-1` and `top-release-1` (`runs/release.rst`). Its layouts
and hand-off views were extracted with vias at a tenth of the kit's
resistance; use a later release.

Release 1.1 is commit `775f45a`. One `make signoff` with `--release` in a
clean checkout of it (runs `channel-release-2` and `top-release-2`) rebuilt
the layouts of `381bc9e` bit for bit and gave SIGNOFF PASS on both levels,
with 7 of 7 project checks passing.

Release 1.2 is commit `c788d1a`: release 1.1 with channel ECO 1 before its
useful-skew stage and without its bench patch (runs `channel-release-3`,
`top-release-3`). Its channel had +0.108 ns of setup.

Release 1.3 is commit `b8a5418`: release 1.1 with channel ECO 1 in full,
its channel at +0.220 ns of setup. Its release runs (`channel-release-4`,
`top-release-4`) ran `signoff run --release` on both ECO configurations on
the clean build of `8f900d3`, whose design inputs it shares apart from the
skew stage, which make brought up to date, and gave SIGNOFF PASS on both
levels (the top's at its second try); `make eco1-checks` on that build gave
7 passed, 0 failed. Its hand-off views' manifests name `b8a5418`, and the
read-back check gave 154 passed, 0 failed.

Release 1.4 is commit `0173a59`: release 1.3 with the skew stage's
hold-buffer step, which brings the channel to +0.230 ns. Its release runs
(`channel-release-5`, `top-release-5`) ran `signoff run --release` on both
ECO configurations in the clean clone of release 1.3, brought to `0173a59`
by make, and gave SIGNOFF PASS on both levels. `make eco1-checks` on that build
gave 7 passed, 0 failed, and its hand-off views' manifests name `0173a59`
(read-back check 154 passed, 0 failed).
Use release 1.4. Commits after it change records and documents, among
them the top bench README inside `eco/eco1/tb.patch`, and the channel
bench's part of that patch, which gained the cases of design review E-2
and E-3 and stopped judging a tWTR sample that a refresh held back. Those
bench changes passed sign-off's bench, coverage, mutant and gate-level
checks of the channel with `--only` (`runs/eco1.rst`), not a whole or
release run. The
repository carries no tags: each release is named by its commit alone.

## Hand-off views

`make handoff` writes `build/handoff/dmc_channel/` and
`build/handoff/trowel_dmc/` from the delivered layouts (the ECO's): the
merged GDS, a LEF abstract, Liberty timing views and SPEF at the slow,
typical and fast corners, the logic netlist and one with supply pins and
physical cells, the constraints of `func` and `shift` with every value
resolved, the skew schedule with planned and achieved offsets at both
corners, and a manifest with each file's checksum and the commit. It ends
by reading every view back in a fresh timing session (`make
check-handoff`). Run it after `make signoff`. `doc/integration.rst` tells a
chip integrator how to place and hook up the block and what releases 1.3
and 1.4 changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), integration notes (`integration.rst`), interface and registers (`interface.rst`), channel unit signals, design review table, protocol models |
| `rtl/` | wrappers, ring node; `rtl/channel/` the partition, `rtl/top/` the top |
| `tb/` | reference model and DDR2 model (`tb/common/`), channel bench, top bench, four-state reset check |
| `model/` | Murphi models of the protocol and of the pick, run by `make model` |
| `constraints/` | SDC of each level for modes `func` and `shift` |
| `flow/` | floorplan, grid, placement, scan, clock, routing, ECO and hand-off scripts of each level |
| `eco/` | the channel's first functional ECO: the RTL and bench patches, the stage on the released routed channel, its make rules |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits, and the pending list |
| `runs/` | the run table, the records of runs that decided something, the skew schedule as built |
| `scripts/`, `tests/cases/` | the project's own checks of targets that sign-off does not measure, and the faulty inputs each must fail on |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each one runs |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
sign-off command's lock, design and bench checks with coverage and mutants
on both levels as delivered (the ECO's configurations, on the frozen RTL
with `eco/eco1/rtl.patch` and `eco/eco1/tb.patch` applied), the released channel's synthesis and
global placement, the floorplan and scan check, the project's checks on
their faulty inputs, equivalence of the placed channel with its RTL, and
the early sign-off checks of both levels.

`make signoff` rebuilds both released levels to GDS from the RTL of the
freeze, runs the ECO stage on the released channel (`eco/eco1/`), writes
the channel's views for the top, merges the top's GDS with the patched
channel, runs the sign-off command in full on both ECO configurations
(`signoff/dmc_channel_eco1.toml`, `signoff/trowel_dmc_eco1.toml`) and then
the project's own checks on the delivered layouts, which write a pending
row for each unmet target to `build/checks/pending.txt`. `SIGNOFF_FLAGS`
passes options such as `--record` to both runs. `make signoff-released`
judges the layouts of release 1.1 with their own configurations. On this
machine the clean `make -j2 signoff` of `cfac882` took 135
minutes while other runs shared the machine: about 8 to rebuild both
released levels, 3 for the ECO stage, 40 for the channel's sign-off (DRC
with all the kit's rules), 55 for the top's and 30 for the project's
checks. `make handoff` follows `make signoff`.
`make model` checks the protocol models (outside CI).
`make queue-depth-sweep` runs the page-hit stream at queue depths 8, 16 and
24 on the delivered RTL. `make eco1-bench-frozen` runs the ECO's channel
bench on the released RTL, where exactly the runs of the faults that the
ECO fixes must fail.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs a level off. It also needs the open tools of the
machine image (OpenROAD, OpenSTA, Yosys, Verilator, KLayout) and the IHP
SG13G2 kit under `$PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are described
in `tools/README.rst`.
