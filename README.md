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

The picture is the routed top of run `top-route-22` (`make picture-top`);
`doc/images/dmc_channel_route.png` shows the routed channel of run
`channel-route-13`.

## State

Main holds the RTL of release 1.4 with four repairs: the clock-domain
crossings and the ring nodes come out of a reset of any length with both
ends cleared, the owed write burst's own pick starts the suspension for a
waiting critical read (`runs/reset_repair.rst`), and only a READ of the
read that a suspension serves first, the oldest waiting critical read or
else the oldest waiting urgent read, ends the suspension, so younger
critical reads can no longer hold an older one back
(`runs/suspension_read.rst`). ECO 1 of release 1.4 is part of `rtl/` and
`tb/`, and both levels are laid out from the RTL by the flow alone. The
layouts are those of run `channel-route-13` and run `top-route-22`, from
the RTL of `a3e594d` and the flow of `2573e0c`, whose ECO stages set the
scheduled clock branches again on the routed layout and check them after
the last repair pass (`runs/schedule_rounds.rst`). The recorded runs in
the working build, `signoff run --record` of the channel at `b67ecca` and
of the top at `2573e0c`, followed by `make checks` (at `2573e0c`), gave:

    SIGNOFF PASS dmc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS trowel_dmc: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: 7 passed, 1 failed (crit_read_owed, the listed miss)

Both levels pass sign-off; the top's run took 156 minutes, most of it
in the DRC's two longest decks of the kit's extra rules. The design is not
signed off as a whole, because one of the project's checks fails, and
`signoff/pending` lists it: `crit_read_owed`, because a critical read that
arrives while a write drain owes its one burst misses the 6-cycle target
(design review E-1). No release has been made of main; release 1.4 is the
last, and it carries faults that main repairs. The table gives the
figures of these runs.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Channel page-hit stream | at least 1,086 MB/s | 1,093 MB/s (99.8% page hits) | `channel-route-13`, channel bench `workload` | met |
| Full rate at queue depths 8 to 24 | at least 1,086 MB/s | 1,093 MB/s at 8, 16 and 24 | `make queue-depth-sweep` at `ad5c4f5` | met |
| Port read and write rate, streams in different banks | at least 1,568 MB/s | 1,600 and 1,600 MB/s | `top-route-22`, top bench `workload` | met |
| Port write rate, streams in other rows of the same banks | (the specification gives the figure) | 1,438 to 1,439 MB/s, reads 1,572 to 1,580 | `runs/port_rate_banks.rst` (RTL of `61b6aa2`) | below 1,568 MB/s |
| Critical read to DFI | at most 6 cycles | 4 cycles with no read meeting an owed burst, and 3 cycles for a read that meets one while younger critical page hits keep arriving (interface description's rule) | `channel-route-13`, channel bench `crit`, `dr01`, `owed` | met |
| Critical read that arrives while a write burst is owed | at most 6 cycles | at most 826 cycles beyond DRAM timing at the delivered queue depth of 8 and 8,481 at 24, the specification's bound, with a measured worst of 184 and 920 cycles | bound from the specification, Critical-read latency, and measured in channel bench `owed` in sign-off at `b67ecca` (depth 8) and `make owed-depth-sweep` at `ad5c4f5` (depth 24) | not met (design review E-1) |
| Wait of a read, of the oldest write | specification, Wait bounds, at queue depth 8 and an age limit of 16: any read or write 33,458 cycles, the oldest write 3,380 (at depth 24: 341,314 and 15,966) | R1 34 cycles, R11 36 cycles, R4 34 cycles; sign-off's goals hold R1 to 2,668 and R4 to 603 | `channel-route-13`, channel bench `dr01`, `dr07` | met |
| New cases on the RTL of release 1.4 | the runs of the three faults fail there | `short_reset`, `ctl_reset`, `fab_reset` and `owed` fail, every other run passes | sign-off's bench check (`runs/reset_repair.rst`) | as expected |
| Channel size | plan 32,000 cells, at most 1.5 times that | 25,372 logic cells | `channel-route-13` | met |
| Top size | plan 28,000 cells, at most 1.5 times that | 38,668 logic cells | `top-route-22` | met |
| Outline | channel at most 1,747,000 um2, top at most 16,010,000 um2 | 1,746,284 and 16,009,191 um2 | sign-off `goals` | met |
| Setup at slow, routed, both modes | no violation | channel +0.055 ns, top +0.310 ns | sign-off `slack` | met |
| Hold at slow and fast, routed, both modes | no violation | channel +0.097 ns, top +0.062 ns | sign-off `slack` | met |
| Flat timing across the hierarchy | no violation; ring_clk within 0.45 ns of ctl_clk at each channel in shift | func setup +0.055 ns and hold +0.062 ns, shift hold +0.050 ns at fast; ring_clk at most 0.302 ns from ctl_clk | `make checks` | met |
| ctl_clk insertion | 3.0 ns in a channel, 5.1 ns from the root | 1.745 ns in the channel, 3.636 ns from the root (slow, flat) | `make checks` | met |
| ctl_clk trunk | planned 1.5 ns to the channels' pins | 1.52 ns (slow, the flow's clock record) | `top-route-22` | met |
| Skew among unscheduled sinks | at most 0.7 ns | ctl_clk 0.249 ns in the channel, 0.591 ns flat at the top (slow) | `make checks` | met |
| Scheduled sinks | within 150 ps of plan at slow, none beyond 1.5 ns | at most 87 ps from plan (`command_register`), `rob_sram` at most 61 ps; largest offset 1.061 ns | `make checks` | met |
| Hold buffers | under 10% of cell area at each level | channel 2.46%, top 8.11% | `make checks` | met |
| Floorplan, keep-out, edges, layers, chains | as planned | 53.4% at the channel's floorplan, 58.2% routed, keep-out clear, channel straps on Metal5 and TopMetal1 | `make checks` | met |
| Scan shift through every chain | every chain passes a pattern | the channel's 6 chains alone and the flat top's 32 chains pass 512 pattern bits each | `make checks` | met |
| No control output unknown after reset | four-state simulation | 64,999 samples, none unknown | `make checks` | met |
| Static IR drop | 3% per rail, 1.5% for each level | channel 0.041%, top 0.182%; both levels together 0.215% | sign-off `ir`, `make check-ir-split` | met |
| DRC and LVS | clean | no marker with all of the kit's rules, LVS matched at both levels | sign-off `drc`, `lvs` | met |
| Mutants | 85% of 30, and 70% of 20 in control logic | channel 28 of 30 and 20 of 20; top 27 of 30 and 17 of 20 | sign-off `mutants` | met |
| Coverage | 90% of lines and branches | channel 98.7% and 96.2%; top 98.2% and 95.9% | sign-off `coverage` | met |
| Sign-off | SIGNOFF PASS at both levels | PASS and PASS | `channel-route-13`, `top-route-22` | met |

Figures marked `make checks` come from the checks of the same recorded
build.

### Open and noted

- A critical read that arrives while a drain owes its one write burst
  between two suspensions waits for that burst, against the 6 cycles of
  the target (design review E-1, the pick model's P4). No order of
  commands meets both rules. Before the owed WRITE the drain serves every
  read that a queued write waits for by address order, including reads
  that arrive later while younger writes to their bursts keep arriving.
  The specification derives the bound in the table term by term, at the
  reset timing and as a formula for every legal register value. It
  assumes that the reads served first have return room and the queued
  writes their data, and no halt. The bench's worst reads come from its
  refill phase, which stops before a refresh and does not reach the bound
  (`runs/owed_bound.rst`).
- The Wait bounds now count the reads that can refill a drain, which makes
  them loose: at queue depth 8 the bound for any request is 33,458 cycles,
  where the bench's cases are served within 36. No bench run builds the
  refill of the oldest write's drain, so its terms are derived only.
  The case R11 for the rule on urgent reads passes on the RTL before that
  rule too (86 cycles), so its check has not been seen to fail.
- With both ports streaming into other rows of the same banks, writes get
  1,438 MB/s per port, below the 1,568 MB/s of different banks
  (`runs/port_rate_banks.rst`).
- The ring node's reset link has a known gap, found by reasoning and not
  run: if a register domain is reset a second time within three or four
  `ring_clk` cycles before the handshake of the first reset ends, the ring
  side can miss it. Nothing is replayed and both ends stay clear, but an
  access that arrives during that second reset is performed after it
  instead of being answered with the error bit. A ring reset also clears
  the frame registers while the register side may be sampling them in the
  same cycle; this is older than the repair and not addressed.
- The short `fab_rst_n` pulses of `fab_reset` do not fail on release 1.4,
  only on a copy with a planted fault, so for that direction the crossing
  repair is covered by a fault that the bench was seen to catch, not by a
  failure of the released RTL.
- The channel's two surviving mutants, the first stage of the ring node's
  synchronizer of the register side's reset request and the queue
  entries' epoch bit, each without its reset, and the top's six, four in
  `req_dispatch`, port 1's AW read select and port 0's read slot, each
  without its reset, are not caught; the bench READMEs argue each
  unreachable or equivalent in function. The read slot survived in the
  recorded top run, while the CI run of the same commit proved it
  equivalent, so the sign-off command settles it differently from run to
  run.
- The bench cases of R7 and R8 pass on copies of the release 1.4 RTL with
  their causes put back, so their checks have not been seen to fail;
  neither phase builds the wait that the models describe. R2 cannot occur
  (channel bench README). The case of E-2 reaches the fault in one of its
  ten arrival offsets only, and fails if none reaches it. Design review
  E-4 (the bounds hold for age limits up to 62,000) and E-6 are stated,
  not fixed.
- No run checks density (chip fill). The hand-off views of main's
  layouts were written by `make handoff-views check-handoff` (manifests
  name `2573e0c`, marked dirty for document edits in the working tree),
  and the read-back check gave 154 passed, 0 failed.
- Timed from its hand-off views, the channel reads less setup than in
  sign-off (+0.014 against +0.055 ns at slow), because the hand-off SPEF is the layout tool's own extraction
  by the kit's rules, which reads these paths 0.06 to 0.09 ns slower than
  sign-off's extraction. The same difference, about 0.4 ns on the long
  scan_in wires of the top, is why the top's last setup pass works to a
  margin of 0.5 ns.
- The top's hold buffers take 8.11% of its cell area, within the budget
  of 10%. They are not traced path by path.
- The top's flow measures the reorder SRAM clock offsets midway between
  early and late arrival, where the project's clock check takes the late
  arrival, so the check reads them about 60 ps earlier. In `top-route-22`
  the flow put the two ports 11 and 30 ps late and the check 32 to 61 ps
  early. The flow's own limit of 0.10 ns would therefore pass a branch
  that the check finds up to about 160 ps early, and only the check in
  `make checks` judges the tolerance.
- The channel's setup margin in sign-off is +0.055 ns, on a
  `ring_clk` to `ctl_clk` crossing held by a maximum delay
  (`u_ring.frame_data[2]` to `u_regs.cfg_ecc_inject[4]`). The channel's
  last ECO pass repairs setup only when the flow's own figure misses, and
  the flow read +0.252 ns there.
- model-faults does not catch P9 (and, at the rtl configurations' one
  bank, R4, R8 and R9, `doc/models.rst`). The pick model's rule for urgent
  reads decides nothing at its size, and its latency check with both banks
  fails on a fault that the RTL has had repaired since release 1.4, because
  the model lacks that repair (`doc/models.rst`).

## Releases

Release 1.0 is commit `7975987`, signed off by its release runs
`channel-release-1` and `top-release-1` (`runs/release.rst`). Its layouts
and hand-off views were extracted with vias at a tenth of the kit's
resistance; use a later release.

Release 1.1 is commit `775f45a`: one `make signoff` with `--release` in a
clean checkout (runs `channel-release-2` and `top-release-2`) rebuilt the
layouts of `381bc9e` and gave SIGNOFF PASS on both levels, with 7 of 7
project checks passing.

Releases 1.2 (`c788d1a`), 1.3 (`b8a5418`) and 1.4 (`0173a59`) are release
1.1 with the channel's first functional ECO, a scripted stage on the
released routed channel with the RTL and bench changes as patches
(`eco/eco1/`, `runs/eco1.rst`). Release 1.4 has the ECO in full, its channel
at +0.230 ns of setup. Its release runs (`channel-release-5`,
`top-release-5`) gave SIGNOFF PASS on both levels, `make eco1-checks` 7 of
7, and its hand-off views' manifests name `0173a59`. The ECO's scripts, make
rules and configurations stay in `eco/eco1/` and run at commit `61b6aa2`;
main no longer builds them. The repository carries no tags: each release
is named by its commit alone.

## Hand-off views

`make handoff` writes `build/handoff/dmc_channel/` and
`build/handoff/trowel_dmc/` from the delivered layouts: the
merged GDS, a LEF abstract, Liberty timing views and SPEF at the slow,
typical and fast corners, the logic netlist and one with supply pins and
physical cells, the constraints of `func` and `shift` with every value
resolved, the skew schedule with planned and achieved offsets at both
corners, and a manifest with each file's checksum and the commit. It ends
by reading every view back in a fresh timing session (`make
check-handoff`). Run it after `make signoff`. `doc/integration.rst` tells a
chip integrator how to place and hook up the block.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), integration notes (`integration.rst`), interface and registers (`interface.rst`), channel unit signals, design review table, protocol models |
| `rtl/` | wrappers, ring node; `rtl/channel/` the partition, `rtl/top/` the top |
| `tb/` | reference model and DDR2 model (`tb/common/`), channel bench, top bench, four-state reset check |
| `model/` | Murphi models of the protocol and of the pick, run by `make model` |
| `constraints/` | SDC of each level for modes `func` and `shift` |
| `flow/` | floorplan, grid, placement, scan, clock, routing, routed repair and hand-off scripts of each level |
| `eco/` | the channel's first functional ECO as releases 1.2 to 1.4 ran it, at commit `61b6aa2`: its patches (now in `rtl/` and `tb/`), stage scripts, configurations and make rules, no longer built |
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
checks of both levels. On this machine `.ci/run` in a clean clone took 1,489 s on `f92264a` (12 passed).

`make signoff` rebuilds both levels to GDS from the RTL, writes the
channel's views for the top, merges the top's GDS with the channel's, runs
the sign-off command in full on both levels (`signoff/dmc_channel.toml`,
`signoff/trowel_dmc.toml`) and then the project's own checks on the
layouts, which write a pending row for each unmet target to
`build/checks/pending.txt`. `SIGNOFF_FLAGS` passes options such as
`--record` to both runs. On this machine the layouts take about 2 minutes
for the channel and 12 for the top, the channel's sign-off 15 minutes with
`SIGNOFF_JOBS=8` and the top's 156 minutes with 8 (DRC with all of the
kit's rules, whose two longest decks run on one core each), and the
project's checks 21.
`make handoff` follows `make signoff`. `make model` checks the protocol
models (outside CI). `make queue-depth-sweep` runs the page-hit stream at queue depths 8, 16 and 24,
and `make owed-depth-sweep` then runs the channel bench's `owed` run at
depths 8 and 24, which fails above the specification's bound.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs a level off. It also needs the open tools of the
machine image (OpenROAD, OpenSTA, Yosys, Verilator, KLayout) and the IHP
SG13G2 kit under `$PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are described
in `tools/README.rst`.
