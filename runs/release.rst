Release 1.0 (channel-release-1, top-release-1)
==============================================

Release 1.0 is commit ``7975987``. Its design, constraint, flow and
sign-off files are those of the clean run of ``runs/closure.rst``
(commit ``0ba828b``) with two changes that do not touch the layout: the
top's functional constraints without the two exceptions that matched no
path (``8facc88``), and the top's exception count renewed in
``runs/signoff.csv`` (19 to 17) by a recorded run of ``exceptions``,
``constrained`` and ``sdc`` alone on the unchanged ``top-route-12``
layout.

What was run
------------

``make -j2 signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
``7975987`` with an empty build folder, from 08:15 to 09:26 UTC on
2026-12-23 (71 minutes, on 15 cores shared with a CI run for part of
it). The build synthesized and laid out both levels from committed files,
ran the sign-off command on each level with ``--release`` (the channel
first, then the top with the channel's abstract), and then ``make
checks``. The routed databases came out bit for bit equal to those of
``channel-route-4`` and ``top-route-12`` (the same checksums of
``final.odb`` and the same ``final.def``), so every layout figure below is
also that of those runs, and the worst paths are the same paths with the
same slacks as the tables in ``runs/closure.rst``; they were extracted
again from this run's reports and compared.

Verdicts, as printed::

   signoff run signoff/dmc_channel.toml -j 4 --release
   SIGNOFF PASS dmc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/trowel_dmc.toml -j 4 --release
   SIGNOFF PASS trowel_dmc: 31 passed; not applicable: frozen, rebuilt, faults

Figures lines::

   dmc_channel: bench_channel_mbps=1093 bench_page_hit_pct=99.8 bench_crit_read_cycles=4
     synth_cells=26163 die_area_um2=1.7463e+06 core_area_um2=1.6897e+06 cell_area_um2=7.2154e+05
     wire_length_um=2.0448e+06 power_mw=29.287 period_ns=7.1428 setup_slack_ns=0.27085
     hold_slack_ns=0.10536 timed_endpoints=35120 exceptions=13 excepted_endpoints=5202 max_delays_ns=32.143
   trowel_dmc: bench_port_read_mbps=1600 bench_port_write_mbps=1600 bench_top_crit_read_ns=340
     bench_top_besteffort_read_ns=1070 synth_cells=41326 die_area_um2=1.6009e+07
     core_area_um2=1.5683e+07 cell_area_um2=1.5444e+06 wire_length_um=7.7242e+06 power_mw=145.34
     period_ns=7.1428 setup_slack_ns=0.62895 hold_slack_ns=0.054304 timed_endpoints=73509
     exceptions=17 excepted_endpoints=6788 max_delays_ns=44.143

The ``record`` check compared every main figure with ``runs/signoff.csv``
and passed at both levels (18 and 19 items). The channel's run took 888 s,
the top's 2,341 s.

Worst slack of each mode and corner
-----------------------------------

========  =====  ======  =========  =========
Level     Mode   Corner  Setup ns   Hold ns
========  =====  ======  =========  =========
channel   func   slow    +0.271     +0.271
channel   func   typ     +2.992     +0.188
channel   func   fast    +3.546     +0.105
channel   shift  slow    +14.940    +0.271
channel   shift  typ     +16.895    +0.188
channel   shift  fast    +18.026    +0.105
top       func   slow    +0.629     +0.269
top       func   typ     +2.807     +0.159
top       func   fast    +3.654     +0.054
top       shift  slow    +10.208    +0.291
top       shift  typ     +11.622    +0.176
top       shift  fast    +12.430    +0.054
========  =====  ======  =========  =========

The paths themselves, with the clock arrivals at both ends, and the
before-and-after table against ``channel-route-3`` and ``top-route-11``
are in ``runs/closure.rst`` ("Worst paths at sign-off", "Flat timing and
the project's checks").

The project's own checks
------------------------

``make checks`` ran at the end of the same ``make signoff`` on the final
layouts and on sign-off's netlists and parasitics::

   check-floorplan-final    pass    108 s
   check-clocks             pass    163 s
   check-hold-buffers       pass     12 s
   check-flat-timing        pass    441 s
   check-ir-split           pass      0 s
   check-xcheck             pass      1 s
   check-scan-shift         pass    258 s
   checks: 7 passed, 0 failed

Flat timing gave setup +0.117 ns (func, slow) and hold +0.025 ns (fast,
both modes), with each channel's ``ring_clk`` pin at most 0.336 ns after
and 0.210 ns before its ``ctl_clk`` pin at slow (0.164 and 0.118 ns at
fast) against the 0.45 ns window. Every pending file of the checks is
empty, and ``signoff/pending`` is empty.

Hand-off views
--------------

``make handoff-views check-handoff`` ran in the same clone on the same
databases after the top's sign-off had started (the routed databases'
checksums were taken before and after and did not change). The manifests
name commit ``7975987``. The read-back check gave 154 passed, 0 failed;
its timing of each level from the views alone at the three corners:

===========  =====  ======  =========  =========
Level        Mode   Corner  Setup ns   Hold ns
===========  =====  ======  =========  =========
dmc_channel  func   slow    +0.082     +0.221
dmc_channel  func   typ     +2.879     +0.150
dmc_channel  func   fast    +3.543     +0.094
trowel_dmc   func   slow    +0.520     +0.260
trowel_dmc   func   typ     +2.958     +0.171
trowel_dmc   func   fast    +3.708     +0.096
===========  =====  ======  =========  =========

The channel's setup reads 0.19 ns less here than at sign-off. The views are
timed with the kit's cell Liberty (revision 0.1.4), sign-off with the
layout flow's platform copy (revision 0.1.3), which accounts for 0.15 ns on
that path ("What failed or was not checked" in ``runs/closure.rst``). The
other 0.04 ns lies between the hand-off extraction and sign-off's own,
which both carry the wire capacitance 12% up at slow; the two were not
compared net by net here. A later comparison found the hand-off extraction's
vias at a tenth of the kit's resistance and its capacitance 3% above
sign-off's (``runs/via_resistance.rst``).

Files of each level, in ``build/handoff/dmc_channel/`` and
``build/handoff/trowel_dmc/``: ``MANIFEST.tsv``, ``NOTES.txt``, the merged
GDS (``<level>.gds``), the LEF abstract (``<level>.lef``), the logic
netlist (``<level>.v``) and the LVS netlist (``<level>_lvs.v``), Liberty
views and SPEF at slow, typical and fast (``<level>_{slow,typ,fast}.lib``,
``<level>_{slow,typ,fast}.spef``), the resolved constraints
(``<level>.func.sdc``, ``<level>.shift.sdc``) and the skew schedule
(``skew_schedule.rst``, ``skew_schedule_sinks.tsv``).

The whole run without --release (channel-route-4b, top-route-12b)
--------------------------------------------------------------------

A plain ``make -j2 signoff`` (no flags) then ran in a fresh clone of commit
``2493a3e``, which differs from ``7975987`` only in a record, with an empty
build folder, from 09:27 to 12:15 UTC (168 minutes; the top's DRC with the
kit's extra rules took 7,469 s). The routed databases had the same
checksums again, every figure equalled the release's, and the ``record``
check passed at both levels::

   signoff run signoff/dmc_channel.toml -j 4
   SIGNOFF PASS dmc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/trowel_dmc.toml -j 4
   SIGNOFF PASS trowel_dmc: 31 passed; not applicable: frozen, rebuilt, faults
   checks: 7 passed, 0 failed

DRC ran all 862 rules of the kit's deck at each level ("ran 862 KLayout
rules") with no marker, so the release's layouts are also clean under the
extra rules that the release runs leave out.

What the release run did not check
----------------------------------

- With ``--release`` on a design of over 10,000 cells, sign-off's DRC ran
  the kit's 590 main rules and not its extra rules ("the kit's extra rules
  were not run: this is a release of over 10,000 cells"). The recorded run
  of the same layouts (``channel-route-4``, ``top-route-12``) and the plain
  run above ran all 862 rules with no marker at either level. No run
  checked density, which the chip's fill settles.
- The sign-off command's timing reads revision 0.1.3 of the cell Liberty,
  one revision behind the kit's; the flat check on revision 0.1.4 stands
  beside it and passes (see above).

Release 1.1 (channel-release-2, top-release-2)
----------------------------------------------

Release 1.1 is commit ``775f45a``. It takes the flow of ``381bc9e``, which
extracts with the kit's via resistance (``runs/via_resistance.rst``), and
the record that the clean ``make signoff`` of ``381bc9e`` wrote
(``channel-route-5``, ``top-route-13``). Release 1.0's layouts and views
were built with vias at a tenth of that resistance, so its hand-off views
put the channel's clock tree up to 50 ps early.

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of
``775f45a`` with an empty build folder, from 16:45 to 17:58 UTC on
2026-12-23 (73 minutes), and ended with ``make checks``. The
routed databases had the same checksums as those of the recorded run, and
the ``record`` check passed at both levels (18 and 19 items)::

   signoff run signoff/dmc_channel.toml -j 4 --release
   SIGNOFF PASS dmc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/trowel_dmc.toml -j 4 --release
   SIGNOFF PASS trowel_dmc: 31 passed; not applicable: frozen, rebuilt, faults
   checks: 7 passed, 0 failed

DRC ran the kit's 590 main rules at each level with no marker ("the kit's
extra rules were not run: this is a release of over 10,000 cells"); the
recorded run of the same layouts ran all 862 with no marker. The figures,
worst paths and the project's checks are those of ``runs/via_resistance.rst``.

``make handoff-views check-handoff`` then ran in the same clone on the same
databases, while the project's checks ran. The manifests name commit
``775f45a``, and the read-back check gave 154 passed, 0 failed. Timed from
the views alone, the channel has +0.168 ns of setup at slow and +0.100 ns
of hold at fast, and the top +0.533 ns and +0.049 ns (shift). Each level's
folder holds the same files as in release 1.0, listed above.

Release 1.2 (channel-release-3, top-release-3)
==============================================

Release 1.2 is commit ``c788d1a``: release 1.1 with the channel's first
functional ECO (``runs/eco1.rst``), and the record that the clean ``make
signoff`` of ``cfac882`` wrote (``channel-eco1-1``, ``top-eco1-1``). Its
design inputs are those of ``cfac882``; it adds only the record.

``signoff run --release`` ran on both ECO configurations in the clean
clone of that run, on its build: the channel's as soon as the channel's
record was written, the top's once the top's was. The ``record`` check
compared every main figure with ``runs/signoff.csv``::

   signoff run signoff/dmc_channel_eco1.toml --release -j 5 --out build/signoff/dmc_channel_eco1.release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dmc_channel_eco1: 31 passed; not applicable: rebuilt, levels, faults
   signoff run signoff/trowel_dmc_eco1.toml --release -j 6 --out build/signoff/trowel_dmc_eco1.release
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trowel_dmc_eco1: 32 passed; not applicable: rebuilt, faults

DRC ran the kit's main rules at each level with no marker ("the kit's
extra rules were not run: this is a release of over 10,000 cells"); the
recorded run of the patched channel ran all of them with no marker.

``make handoff-views check-handoff`` then ran in the same clone on the
ECO's databases. The manifests name commit ``c788d1a``, and the read-back
check gave 154 passed, 0 failed. Timed from the views alone, the channel
has +0.019 ns of setup at slow and +0.103 ns of hold at fast, and the top
+0.533 ns and +0.069 ns (shift). The channel's view figure is 0.09 ns
below sign-off's, because the hand-off SPEF is the layout tool's own
extraction, which gives more capacitance than sign-off's; the gap was
0.06 ns at release 1.1 and is not traced further.

Release 1.3 (channel-release-4, top-release-4)
==============================================

Release 1.3 is commit ``b8a5418``: release 1.1 with channel ECO 1 in full,
its bench patch and its useful-skew stage (``runs/eco1.rst``). It replaces
release 1.2, whose channel had +0.108 ns of setup. The build is the clean
one of ``8f900d3`` (``channel-eco1-2``, ``top-eco1-2``), on which make
rebuilt the ECO's channel, its views and the top's merged GDS from
``a8277a7``, the commit that holds scheduled sinks to their plan. The
channel's figures of that layout were recorded with ``--only``
(``channel-eco1-3``). ``signoff run --release`` then ran on both ECO
configurations in that clone::

   signoff run signoff/dmc_channel_eco1.toml --release -j 5 --out build/signoff/dmc_channel_eco1.release
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmc_channel_eco1: 31 passed; not applicable: rebuilt, levels, faults
   signoff run signoff/trowel_dmc_eco1.toml --release (first run)
   ERROR lvs          11 of 12 items passed, 2081 s
   signoff run signoff/trowel_dmc_eco1.toml --release -j 8 --out build/signoff/trowel_dmc_eco1.release2
   PASS  lvs          11 of 11 items passed, 1951 s
   PASS  drc          3 of 3 items passed, 2168 s
   PASS  mutants      3 of 3 items passed, 2363 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trowel_dmc_eco1: 32 passed; not applicable: rebuilt, faults

The first release run of the top stopped in ``lvs`` ("nothing shows that
this macro is clean"), because the channel's recorded run folder, which the
top reads for the channel's LVS, then held only the ``--only`` run. With the
channel's release run copied into that folder, the top's release run was
repeated in the same clone and build (``top-release-4``) and passed.

``make eco1-checks`` on the same build, with the top's passing release run
in the top's recorded run folder, gave 7 passed, 0 failed (25 minutes). The
first try on that build gave 6 and 1, the IR split failing because the
``--only`` runs had no ``ir`` check to read.

``make handoff-views check-handoff`` ran in the same clone on the ECO's
databases. The manifests name commit ``b8a5418``, and the read-back check
gave 154 passed, 0 failed. Timed from the views alone, the channel has
+0.136 ns of setup at slow and +0.103 ns of hold at fast, 0.08 ns below
sign-off's setup, because the hand-off SPEF is the layout tool's own
extraction by the kit's rules.

Release 1.4 (channel-release-5, top-release-5)
==============================================

Release 1.4 is commit ``0173a59``: release 1.3 with the skew stage's
hold-buffer step (``0be96f6``), which takes one hold buffer of the ECO's
own repair out ahead of ``u_sched.cmd_addr[8]`` and brings the channel's
setup to +0.230 ns, on the path that was release 1.1's worst (+0.228 ns
there), and the channel's record of that layout (``channel-eco1-4``, one
``make signoff SIGNOFF_FLAGS=--record`` in the working build). Its
layout's runs are in ``runs/eco1.rst``.

The clean clone of release 1.3's runs was brought to ``0173a59`` and make
rebuilt the ECO's stages from the skew stage on, the channel's views and
the top's merged GDS (``make eco1-channel eco1-abstract-channel
eco1-top``, 3 minutes). The channel's DEF is bit for bit that of the
recorded run (md5 ``9643236a``). ``signoff run --release`` then ran on the
channel's configuration into the channel's own run folder, and on the
top's once the channel's had passed::

   signoff run signoff/dmc_channel_eco1.toml --release -j 6 --out build/signoff/dmc_channel_eco1
   PASS  frozen       6 of 6 items passed, 217 s
   PASS  slack        39 of 39 items passed, 332 s
   PASS  lvs          11 of 11 items passed, 675 s
   PASS  drc          3 of 3 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1214 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmc_channel_eco1: 31 passed; not applicable: rebuilt, levels, faults
   signoff run signoff/trowel_dmc_eco1.toml --release -j 8 --out build/signoff/trowel_dmc_eco1
   PASS  frozen       2 of 2 items passed, 108 s
   PASS  slack        45 of 45 items passed, 741 s
   PASS  drc          3 of 3 items passed, 2204 s
   PASS  mutants      3 of 3 items passed, 2241 s
   PASS  lvs          11 of 11 items passed, 2504 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trowel_dmc_eco1: 32 passed; not applicable: rebuilt, faults

Both ``record`` checks compared the figures with ``runs/signoff.csv`` at
``0173a59``. The top's row there was still that of ``top-eco1-2``; the
recorded run of ``0be96f6`` read the top's power 0.01 mW lower, and its
other figures the same, and that row was written after the release. The
mutant check of the top left five survivors this time and proved port 0's
``out_wr`` mutant equivalent (the top bench README in the bench patch).
DRC ran the kit's main rules at each level with no marker, as for the
earlier releases.

``make eco1-checks`` on the same build gave 7 passed, 0 failed (26
minutes), and the skew schedule that it wrote matched the committed one
line for line.

``make handoff-views check-handoff`` ran in the same clone on the ECO's
databases (10 minutes). The manifests name commit ``0173a59``, and the
read-back check gave 154 passed, 0 failed. Timed from the views alone, the
channel has +0.161 ns of setup at slow and +0.103 ns of hold at fast, and
the top +0.533 ns and +0.069 ns (shift). The channel's view figure is
0.07 ns below sign-off's, because the hand-off SPEF is the layout tool's
own extraction by the kit's rules.
