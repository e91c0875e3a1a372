Top repair on global routes: the reorder SRAM column
====================================================

The first version of the top's clock and repair steps runs through the
clock tree, but the repair on global routes has not yet got past global
routing (``GRT-0116``). Four runs were made, each after a fix with a
reason, and the last still leaves 1% of the die short of tracks. The
target stays open.

============  ==========================================  =================  =============================
Run           Change before it                            Congested gcells   Worst place
============  ==========================================  =================  =============================
top-eco-1     none                                        18,290             (1425.6, 14.4), under u_ch1
top-eco-2     DFI nets untouched by repair, channel pins  3,669              (2851.2, 1929.6), pin channel
              six tracks apart                                               of a reorder SRAM pair
top-eco-3     pin channels of the pairs 60.48 um          4,327              (2678.4, 1857.6), west end of
              in place of 30.24 um                                           the gap between two pairs
top-eco-4     top keeps more of Metal2 and Metal3         2,404              (2678.4, 1857.6)
              (adjustments 0.3, 0.15, 0.15)
============  ==========================================  =================  =============================

In ``top-eco-1`` the hold repair after the clock tree had buffered the DFI
port nets. No rows lie under a channel, so the buffers stood above it and
each DFI wire ran up through the 40 um gaps between the channels and back
down to its port. The plan fixes DFI hold inside the channels, so the DFI
nets of the top are now kept as drawn (``set_dont_touch``), and the channel
spreads its pins to six tracks apart. This cleared the strip under the
channels.

From ``top-eco-2`` on, the congestion sits in the column of reorder SRAMs.
Each pair faces a pin channel that can be entered only from its two ends,
and the gaps between pairs are the only way across the column below
TopMetal1 other than Metal5 over the SRAMs. The column stands on the
keep-out, which blocks signal routing too, so from the south edge up to
y = 2188 um the die centre is a wall for east-west routes on Metal1 to
Metal4, and the dispatch and return nets between the two halves of the top
crowd into the gaps. Wider pin channels moved the worst place from the
pin channel to the gap. Trying the layer adjustments on the same database
with global routing alone gave 2,437 congested gcells at 0.3, 0.15 and
0.15 against 5,688 at 0.65, 0.5 and 0.15, which was kept, but it did not
close.

The setup and hold figures of these runs come from the first clock tree of
the top, which gave ``ctl_clk`` 5.4 to 7.6 ns of insertion, 2.2 ns of skew
and up to 5.3 ns of slew at a register, and say nothing about the design.
The next steps are the top's clock tree (a TopMetal1 trunk to the channel
pins, as the plan has it) and wider gaps between the SRAM pairs as routes
across the column. Detailed routing of the top was not run.
