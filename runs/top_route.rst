Top clock tree and routing
==========================

The top now goes from placement through its clock trees, global and
detailed routing, an ECO on the routed database and the final views to a
GDS in which the routed channel is placed four times. It was built on the
routed channel's abstract (LEF and the three Liberty views of the routed
channel), which replaced the placed channel's abstract during this work, so
every figure below but the first five global-route runs is on the routed
channel. Global routing passes with no overflow, detailed routing ends with
no violation and no antenna fault, and what sign-off still finds is listed
at the end.

Routing room around the reorder SRAMs
-------------------------------------

The congestion map of the placed top (``top-route-1``, global route on the
placed database, layer adjustments of the last record) showed that the
trouble was not the traffic across the SRAM column but the logic inside
it. The placer had filled the gaps between the SRAM pairs and the pin
channels with cells that have nothing to do with the SRAMs. Cells there are
walled in by SRAMs and reachable only along the corridor on Metal3 and
Metal5, so their wires crowded the mouths of each channel. In the upper
pairs, which stand in the logic band above the channels, 350 nets left one
mouth that holds about 250 tracks.

The floorplan now keeps all cells out of the gaps between pairs and out of
each pin channel but for two rows along either SRAM. Those rows are an
exclusive region for the tie cells of the SRAM pins and for a buffer at each
SRAM output that is read: from the pin to the first cell outside the
channel is a few hundred microns, more than the SRAMs' 0.06 pF output limit.
Metal5 and TopMetal1 are the only layers that cross an SRAM along x and
along y, so their adjustments went down to 0.1 and 0. Blocking the rows just
outside the channel mouths as well (``top-route-4``) made the mouths worse
and was dropped.

=============  ===============================================  ==========  =========  ====================
Run            Change before it                                 Overflow    Die over   Tightest place
                                                                            100%
=============  ===============================================  ==========  =========  ====================
top-route-1    floorplan of the last record                     3,768       1.2%       (3124.8, 1785.6)
top-route-2    no cells in the gaps or mid-channel, 4 rows      458         0.3%       (3110.4, 1656.0)
               kept along each SRAM
top-route-3    2 rows kept                                      74          0.2%       (2635.2, 2001.6)
top-route-4    also no cells at the mouths; Metal5 0.1,         129         1.2%       (2635.2, 1555.2)
               TopMetal1 0
top-route-5    the rows fenced for tie cells, mouths open       7           0.4%       (3038.4, 2030.4)
top-route-6    as 5, on the routed channel's abstract           16          0.3%       (2966.4, 2001.6)
top-route-7    after the trees, diodes and repair (grt stage)   0           0          11 gcell edges use
                                                                                       part of their
                                                                                       adjustment
=============  ===============================================  ==========  =========  ====================

Runs 1 to 6 are global routes of the placed database alone; run 7 is the
``grt`` stage of the flow. The router reports of run 7::

    [WARNING GRT-9013] The tracks can't carry the wires: upper layers are routed off them ...
    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.

Clock trees
-----------

The test clock muxes are the roots. Placement had sized them down and drawn
them a millimetre from their ports, which put 0.9 ns ahead of the trunk;
they now stand at full strength beside their ports, each behind a port
buffer. The tree builder makes the register trees of all three clocks, with
the gated branches balanced against the rest and eight sinks at most to a
leaf. The channels' ``ctl_clk`` pins and the reorder SRAMs' clock pins come
off the roots first and get branches of their own: a trunk of six buffers
on TopMetal1 and Metal5 from the root to just above the SRAM column, out to
a point between each pair of channels and down to each pin, and for each
SRAM port a driver above the column with a TopMetal1 spine down to its
eight pins. ``scan_en`` gets a tree of its own (2,282 buffers in four
levels for 15,953 pins) in place of the chain of up to 24 buffers that
repair had built, and repair leaves it alone.

Delay cells at the base of each branch set the latencies: the top's
``ctl_clk`` registers at the trunk plus the channel's insertion from its
slow view (1.66 ns), both SRAM ports 1.0 ns ahead of them by the skew
schedule. In shift mode one test clock drives all three trees, and the
first sign-off run found 657 hold misses of up to 1.23 ns where
``fab_clk`` registers feed ``ctl_clk`` registers, so the ``fab_clk`` and
``ring_clk`` registers are held to the ``ctl_clk`` registers too. Two more
things showed up there. Repair had strung three buffers along the test
clock on its way to the north muxes, 1.2 ns more than to the ``ring_clk``
mux by its port, so the test clock now has its own buffers, held as built,
and a delay cell at each nearer mux (0.68 to 0.74 ns at the three muxes).
And the ``ring_clk`` tree, which reaches the channels' ``ring_clk`` pins
across the whole die from the west edge and stands their 1.5 ns of
insertion on top, brings its own registers 0.55 ns later than the others
and has no delay to give up. Every register tree is therefore held to the
``ring_clk`` registers, and the trunk is lengthened from its planned 1.5 ns
to 1.85 ns to match. Insertion from the root to a channel's registers is
1.82 + 1.66 = 3.5 ns, within 5.1 ns.

The router's timer and OpenSTA disagree on the long Metal5 and TopMetal1
runs, and the router's own extraction puts the register trees about 0.15 ns
earlier than the kit's rules do. The ECO stage therefore measures every
branch in OpenSTA on a fresh extraction with the kit's rules (capacitance
12% up at the slow corner), moves each branch by the difference, and only
then repairs setup and hold. A first trial read a SPEF in which nets named
like their driving instances lost their inner nodes (a node ``NET:N`` is
read as a pin of instance ``NET``); the flow's nets no longer share names
with instances. Mean latencies at the slow corner in ns:

==============================  =====  =====================  ==========  ==========
Sinks                           Plan   Tree stage (router's   Before the  After the
                                       estimate)              ECO         ECO
==============================  =====  =====================  ==========  ==========
``ctl_clk`` channel pins        1.85   1.70                   1.81        1.82
``ctl_clk`` registers           3.51   3.39 (3.33 to 3.43)    3.56        3.47
reorder SRAM ``A_CLK``          2.51   2.39                   2.51        2.52
``fab_clk`` registers           3.51   3.33 (3.28 to 3.38)    3.34        3.53
reorder SRAM ``B_CLK``          2.51   2.38                   2.52        2.52
``ring_clk`` registers          3.51   3.35 (3.34 to 3.36)    3.51        3.51
==============================  =====  =====================  ==========  ==========

The last two columns are OpenSTA's (``reports/route_clock.rpt`` and
``reports/eco_clock.rpt``); the plan column is that of the ECO, the tree
stage planned 0.15 ns lower on its own figures (``reports/cts_schedule.rpt``).
Both SRAM ports stand within 50 ps of their -1.0 ns offset, and every
branch within 35 ps of its target.

Antennas, port buffers and routing
----------------------------------

The channel's abstract carries antenna figures, and an ``sg13g2_antennanp``
stands beside each gate that a channel drives (739 diodes) before global
routing. Every port has a buffer. The DFI ports' buffers stand in two rows
below each channel, for which the channels moved up three rows, and the
DFI nets on both sides of them are held as drawn. The repair after the tree
and on global routes added 10,918 hold buffers in all, most on scan paths
at the fast corner; standard cells come to 1,535,104 um2 without fill.

Detailed routing ended with ``Number of violations = 0`` and ``Found 0 net
violations`` (``top-route-8``), and so did the router's check after the
ECO. The router put 22.7% of the wire between tracks on the upper layers.

Sign-off
--------

The whole sign-off run was not made: the channel's whole runs held the
machine for most of the afternoon, and only one may run at a time. Slices of
it were run on each layout with ``--only``. On the final layout
(``top-route-8``, ``--only slack,electrical,parasitics``)::

    FAIL  electrical   19 of 20 items passed, 469 s
            fail pending/*: nothing fails under the pending row trowel_dmc:electrical: remove the row
    FAIL  parasitics   3 of 4 items passed, 473 s
            fail pending/*: nothing fails under the pending row trowel_dmc:parasitics: remove the row
    OPEN  slack        42 of 45 items passed, 475 s
            fail hold/shift/slow_1p08V_125C: -0.15391 ns (at least 0), g_cross[0].u_ar_fifo.rd_gray[2]...
            fail hold/shift/fast_1p32V_m40C: -0.23647 ns (at least 0), u_ring_node.ack_toggle...

Setup, hold, recovery and removal pass in the functional mode at all three
corners; the worst setup slack is 0.601 ns at the slow corner and the worst
hold slack 0.065 ns at the fast one. The ``clocks`` check passed every item on the first routed layout,
with the trunk at 1.5 ns; it was not run again. The slices on the way, each
on a routed layout:

==============================  ========  ========  ========  ========  ========
Slice of sign-off               1         2         3         4         5
==============================  ========  ========  ========  ========  ========
DFI output hold, func, slow     -0.171    passes    passes    passes    passes
Hold in shift mode, slow (ns)   -1.229    -1.134    -0.750    -0.477    -0.154
Ends that miss it               657       37        14        70        45
Ports without a buffer          949       760       1         1         0
SRAM pins over their slew       0         6         0         0         0
==============================  ========  ========  ========  ========  ========

Between the runs: 1 is the first routed layout, whose SPEF had lost the
inner nodes of the trunk nets; 2 adds the port buffers but
the DFI ones and holds the ``fab_clk`` and ``ring_clk`` trees to the
``ctl_clk`` one (its one scan output over its bound, by 0.087 ns, led to the
ECO's 0.15 ns setup margin); 3 adds the DFI port buffers and the slew and
load margins; 4 rebuilds the test clock; 5 is the final layout
(``top-route-8``), with every tree held to the ``ring_clk`` registers.

What failed or was not checked
------------------------------

- Hold in shift mode misses by up to 0.24 ns at the fast corner, at 45 to
  103 ends, all where a register of one functional clock feeds the first
  stage of a synchronizer of another (``u_rd_gray_sync``, ``u_ack_sync``).
  In the functional mode these paths have no hold check, and the flow times
  only that mode, so nothing repairs them. Hold repair with the shift
  constraints loaded, in the ECO stage, is the next step.
- The whole sign-off run, and with it routing, antenna, grid, macros, DRC,
  LVS, power, IR drop and levels, has not been run on the top. The pending
  rows ``trowel_dmc:electrical`` and ``trowel_dmc:parasitics`` now cover
  nothing and fail for that reason; ``trowel_dmc:clocks`` did so too on the
  first routed layout.
- The trunk stands at 1.82 ns where the plan has 1.5 ns, because the
  ``ring_clk`` registers cannot be made earlier than 3.5 ns from the west
  edge. A ``ring_clk`` branch of its own to the channels' pins, like the
  ``ctl_clk`` trunk, would let all trees come back to 3.1 ns.
- Global routing uses tracks off the grid on the upper layers (GRT-9013),
  and with ``-keep_to_tracks`` 296 gcell edges go over their adjusted
  capacity (none over the raw one); detailed routing closed all the same.
- The stricter antenna deck that shows diodes missing beside a hardened
  block's pins was not run on the top's GDS.
- The top's netlist is that of synthesis at 15:22; later edits to the top's
  RTL are not in this layout.

Shift hold and the first whole sign-off (top-route-10, top-route-11)
--------------------------------------------------------------------

The top was rebuilt from synthesis on the RTL of the freeze, with the
channel of ``channel-route-3``. The ECO gained a stage that reads the shift
constraints and repairs hold on the routed database, since in shift the
test clock drives the ``ctl_clk``, ``fab_clk`` and ``ring_clk`` trees, which
differ locally by up to 0.76 ns, and every register of one functional clock
that feeds a synchronizer of another then has a hold check. At the stage's
start 517 ends missed and 1,031 were below 0.05 ns, the worst at the ring
node::

   u_ring_node.u_req_sync.stage1$_DFF_PP0_/D    4.01    3.66   -0.34 (VIOLATED)
   g_cross[1].u_read_commit.u_sync.stage1[4]$_DFF_PP0_/D    4.07    3.77   -0.30 (VIOLATED)

In ``top-route-10`` the stage repaired with a margin of 0.12 ns. Sign-off's
slack and electrical checks then passed in both modes (hold +0.083 ns at
fast), but the stage had added 11,869 cells, and the hold buffers came to
10.25% of the standard-cell area against the limit of 10%. The report of
the stage's start showed why: besides the 1,031 ends below 0.05 ns, 1,839
ends, most of them in the W crossings and the reorder buffers, stood
between 0.10 and 0.12 ns, which the functional ECO leaves alone and
sign-off passes. Of the 517 misses, 448 were DFI outputs, which the
two-corner session
reads up to 0.15 ns worse than sign-off does (-0.072 ns against +0.083 ns
at ``dfi3_cs_n_p1``). ``top-route-11`` repairs with the functional ECO's
margin of 0.05 ns and leaves the output ports to the functional repair.

==========================================  ==============  ==============
Figure                                      top-route-10    top-route-11
==========================================  ==============  ==============
cells added by the shift repair             11,869          3,326
hold buffers, share of standard-cell area   10.25%          6.62%
flow: worst shift hold after the stage      -0.048 ns       +0.089 ns
sign-off setup, func, slow                  +0.332 ns       +0.335 ns
sign-off hold, worst of both modes, fast    +0.083 ns       +0.070 ns
==========================================  ==============  ==============

The whole sign-off run of ``top-route-11``, with ``--record``, gave::

   SIGNOFF PASS trowel_dmc: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: bench_port_read_mbps=1600 bench_port_write_mbps=1600 bench_top_crit_read_ns=340
   synth_cells=41326 die_area_um2=1.6009e+07 core_area_um2=1.5683e+07 cell_area_um2=1.5625e+06
   wire_length_um=7.781e+06 power_mw=150.41 period_ns=7.1428 setup_slack_ns=0.33512
   hold_slack_ns=0.070351

The run took 149 minutes with four jobs, of which DRC took most. Its
``levels`` check found the channel's own whole run (``channel-route-3``)
passed on the same GDS and RTL. ``record`` had nothing to compare, since
this run wrote the top's figures to ``runs/signoff.csv`` first.

==========================================  ==============
Figure (sign-off)                           top-route-11
==========================================  ==============
setup slack, func, slow                     +0.335 ns
hold slack, func and shift, fast            +0.070 ns
port skew                                   0.162 ns
mean scan_clk arrival (shift), slow         4.02 ns
utilization                                 59.4%
router markers, DRC markers                 0, 0
power (workload, typical)                   150.4 mW
static drop, VDD and VSS                    0.182%, 0.097%
lines and branches covered                  98.1%, 95.6%
mutants caught, all and control             26 of 30, 19 of 20
logic cells (size check), limit 42,000      38,543
==========================================  ==============

What failed or was not checked
------------------------------

- Flat timing across the hierarchy (``make checks``) misses. Two scan
  inputs reach the first ``ring_clk`` chain flop of ``u_ch2`` and ``u_ch3``
  0.46 ns late in func at slow: the top carries them 2 ns across the die,
  and the crossing bound counts from an input budget that starts at the
  mean ``ctl_clk`` arrival. In shift at fast, 127 ends miss hold by up to
  0.23 ns, and the five worst that the report shows lie inside the
  channels, on the crossings between the channel's ``ctl_clk`` and
  ``ring_clk`` trees. At the slow corner the top brings each
  channel's two clock pins within 0.1 ns of each other, but at the fast
  corner the ``ring_clk`` pins come 0.06 to 0.16 ns after the ``ctl_clk``
  pins (OpenSTA on the top with the channel's views). The branches were balanced at the slow corner only, and how each
  branch scales to the fast corner has not been traced yet. The channel's
  own trees add to it in flat timing. At the worst end (``u_ch3``, ack
  synchronizer) the two trees inside the channel differ by about 0.23 ns beyond
  the pins' 0.16 ns, against 0.06 ns in the channel's own sign-off at the
  same corner, which is not explained yet either. Sign-off of each level
  passes, since the channel's shift constraints put both pins on one clock
  with no skew.
- The top's sign-off times the channels through their Liberty views, as
  its note says, so the paths above are seen only in the flat check.
- The stricter antenna deck that shows diodes missing beside a hardened
  block's pins was not run on the top's GDS.
