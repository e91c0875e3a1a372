Via resistance in the flow's extraction (channel-route-5, top-route-13)
=======================================================================

The hand-off SPEF of release 1.0 and the sign-off run's SPEF of the same
channel layout had the same wires and nearly the same capacitance, but the
resistance summed over the channel's 34,853 nets was 1.46 Mohm in the
hand-off SPEF against 6.62 Mohm in sign-off's. The layout flow sources the
platform's RC file, whose ``set_layer_rc -via`` lines give Via1 to Via4
2 ohm, TopVia1 0.4 ohm and TopVia2 0.22 ohm, a tenth of the kit's tech LEF
(20, 4 and 2.2 ohm a cut). The database keeps the last figure given, and
OpenRCX takes a via's resistance from the database, so every extraction of
the flow (route, ECO, final), the channel's Liberty views that the top is
laid out and signed off with, and the hand-off SPEF and Liberty views took
the vias ten times too light. Sign-off sets the kit's figures on its copy
of the database before it extracts, so the sign-off runs themselves were
right.

Extracting the unchanged ``channel-route-4`` layout with the kit's via
figures brought the summed resistance to within 0.4% of sign-off's. The
channel's views then moved by about the delay of its clock tree's vias:

=====================================  ==========  ==========
Channel view, mean change              slow        fast
=====================================  ==========  ==========
clock to output                        +40 ps      +45 ps
input hold requirement                 +43 ps      +49 ps
input setup requirement                -36 ps      -41 ps
=====================================  ==========  ==========

The top was laid out and signed off against views whose clock reached the
channel's registers up to 50 ps early. The flat check, which reads
sign-off's extraction of both levels, had passed on release 1.0 with
+0.025 ns of hold at fast, so no path failed, but the top's own sign-off
read the channel's pins with less margin than it showed.

Fix
---

``use_kit_via_resistance`` (``flow/common.tcl``) sets each cut layer to the
RESISTANCE of the kit's tech LEF right after the RC file, in the setup of
both levels and before the hand-off extraction, and stops if a cut layer
does not take its figure or the LEF gives none (seen with a copy of the LEF
without them). Global-route estimates, repair, the ECO stages, the channel's
views and the hand-off views now see the vias that sign-off sees. Both
levels were laid out again from the RTL of the freeze; nothing else
changed.

Results
-------

All figures below are from ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit ``381bc9e`` with an empty build folder (runs
``channel-route-5`` and ``top-route-13``), against the release runs of 1.0
(``channel-release-1``, ``top-release-1``). The layouts were the same, bit
for bit, as those of the same commit built in the working tree.

==========================================  ======================  ======================
Figure                                      Release 1.0             381bc9e
==========================================  ======================  ======================
channel setup at slow (sign-off)            +0.271 ns               +0.374 ns
channel hold at fast (sign-off)             +0.105 ns               +0.108 ns
top setup at slow (sign-off)                +0.629 ns               +0.747 ns
top hold at fast (sign-off)                 +0.054 ns               +0.093 ns
flat setup, func, slow                      +0.117 ns               +0.228 ns
flat hold, func, fast                       +0.025 ns               +0.074 ns
flat hold, shift, fast                      +0.025 ns               +0.046 ns
ring_clk window, shift, slow (worst)        0.336 ns after          0.266 ns before
channel insertion, slow                     1.821 ns                1.827 ns
top insertion, slow                         3.607 ns                3.554 ns
ctl_clk trunk to the channels, slow         1.50 ns                 1.57 ns
skew ctl_clk / fab_clk / ring_clk, slow     0.544 / 0.165 / 0.444   0.324 / 0.184 / 0.395
worst scheduled sink from plan              104 ps (rob_sram)       87 ps (rob_sram)
hold buffers, channel                       1.98%                   3.00%
hold buffers, top                           4.84%                   7.65%
standard cells, channel / top (um2)         721,536 / 1,544,399     732,060 / 1,578,546
power, channel / top (typ, workload)        29.29 / 145.34 mW       30.06 / 149.11 mW
IR drop VDD, channel / top                  0.030% / 0.179%         0.037% / 0.180%
==========================================  ======================  ======================

Verdicts, as printed (the record check is not applicable in a run that
writes the record)::

   SIGNOFF PASS dmc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trowel_dmc: 30 passed; not applicable: frozen, rebuilt, faults, record
   checks: 7 passed, 0 failed

The run took 187 minutes (13:44 to 16:51 UTC on 2026-12-23), 8,312 s of
it in the top's DRC with all 862 rules of the kit's deck, which found no
marker at either level. LVS matched at both levels.

Worst path of each mode and corner at sign-off, with the clock arrivals at
the launch and capture registers (ns; "-" where the end is a port or a
channel pin, or the bound ignores clock latency). Setup in shift has over
10 ns to spare at both levels, so the shift rows give hold; the typical
corner lies between the two and is left out here:

=====  =====  ======  ======  ==================================================================  ======  =======
Level  Mode   Corner  Slack   Path                                                                Launch  Capture
=====  =====  ======  ======  ==================================================================  ======  =======
ch     func   slow    +0.374  ``u_ring.frame_data[12]`` to ``u_regs.cfg_ecc_inject[2]`` (setup)   -       -
ch     func   fast    +0.108  ``u_ring_reset.stage1`` to ``stage2`` (hold)                        0.652   0.720
ch     shift  slow    +0.275  ``wdat_data[30]`` to ``u_ingress.wdat_data_q[30]`` (hold)           1.487   1.683
ch     shift  fast    +0.108  ``u_ring_reset.stage1`` to ``stage2`` (hold)                        0.652   0.720
top    func   slow    +0.747  ``g_rob[0].u_rob.g_place[1].live_q`` to ``write_data[75]`` (setup)  3.312   10.209
top    func   fast    +0.102  ``u_wr_gray_sync.stage1[3]`` to ``stage2[3]`` (hold)                1.236   1.370
top    shift  slow    +0.306  ``u_wr_gray_sync.stage1[4]`` to ``stage2[4]`` (hold)                3.389   3.759
top    shift  fast    +0.093  ``dfi2_rddata_w1[10]`` to ``u_ch2`` (hold)                          1.547   -
=====  =====  ======  ======  ==================================================================  ======  =======

The top's capture arrival of 10.209 ns is the next edge, 7.143 ns later.
The synchronizer paths are ``g_cross[0].u_w_fifo``'s.

The hand-off views of the same build read back with 154 passed and 0
failed. Timed from them, the channel has +0.168 ns of setup at slow and
the top +0.533 ns, with +0.049 ns of hold at fast in shift. The channel's
setup reads 0.21 ns less than at sign-off, 0.15 ns of it from the
cell library's revision (``runs/closure.rst``). The rest was not traced.

Hold buffers rose at both levels. At the top, 9,953 became 16,101; sorted
by the first register or pin that each buffer's chain reaches, 3,856 more
feed scan inputs of the top's own flops, 1,533 more their data inputs and
798 more go through logic, 24 now feed a channel's pins (none before) and
16 an SRAM's (93 before). The growth is on the top's own register paths,
not at the channel's pins. Its cause was not traced path by path. The share stays within the 10%
budget at both levels.

What was not checked
--------------------

- The channel's Liberty views for the top are still timed on one nominal
  extraction for all three corners, where sign-off scales the capacitance
  12% up at slow and down at fast.
- The rest of the hand-off extraction differs from sign-off's in detail:
  the layout tool's extractor gives the channel 3% more capacitance in all
  than sign-off's, over the same nets.
