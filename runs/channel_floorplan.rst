First floorplans from the synthesized netlists
==============================================

The plan sized the channel from an estimate of 400,000 um2 of cells. The
first full synthesis gave about 33,000 instances and 8,478 registers, and
with every register but the twelve synchronizer stages turned into its scan
twin the channel holds 776,505 um2 of cells beside 250,054 um2 of SRAM. At
the specification's starting utilization of 53% and a height of 1.5 times
the width, run ``channel-place-4`` got the figures below, and the top was
sized from that channel in run ``top-place-5``.

Channel
-------

===============================  ===========================================
Item                             Value
===============================  ===========================================
core                             1136.16 x 1704.78 um, 53.0% at the start
die                              1156.32 x 1727.46 um
``u_wbuf.u_sram_high.u_macro``   256x32, west, R90 at (10.08, 726.13), pins east
``u_wbuf.u_sram_check.u_macro``  256x16, west, R90 at (10.08, 298.62), pins east
``u_wbuf.u_sram_low.u_macro``    256x32, east, R270 at (1009.27, 514.08), pins west
grid                             Metal1 rails, TopMetal1 straps 3 um wide at
                                 37.8 um pitch, supply pins on TopMetal1
scan chains                      1683, 1684, 1683, 1684, 1684 (``ctl_clk``),
                                 60 (``ring_clk``)
===============================  ===========================================

``check_power_grid`` found every shape of VDD and VSS joined, and the
floorplan check found a grid via on all 112 Metal4 supply shapes of each
256x32 SRAM and all 64 of the 256x16, the VDDARRAY! shapes included. The
eco stage's estimate of static drop, with the placement's parasitics and
the default activity (77.2 mW at the slow corner), gave 5.11 mV or 0.47%
on VDD and 3.77 mV or 0.35% on VSS, against the channel's share of 1.5%.
It feeds the grid on every TopMetal1 strap, as the top does, so it is an
estimate and not the sign-off figure.

Setup met at every stage at the slow corner, with OCV and uncertainty from
the constraints:

============================  =========  =========  =========
Stage                         WNS        TNS        hold WNS
============================  =========  =========  =========
after detailed placement      +0.721 ns  0          -0.527 ns
after the clock tree          +0.789 ns  0          +0.101 ns
on global routes              +0.806 ns  0          +0.146 ns
============================  =========  =========  =========

The worst setup paths after placement and on global routes run from
``B_DOUT`` of a 256x32 SRAM through one or two buffers to
``u_wbuf.raw_row``, with no logic between: the SRAM's 5.58 ns
clock-to-output at the slow corner is the whole path, as the plan foresaw.
Hold before the clock tree is read with ideal clocks. The first clock tree
gave ``ctl_clk`` an insertion of 1.39 to 1.78 ns and 0.39 ns of skew, with
the placement's parasitics. The skew schedule is not built yet. Before the
repair on global routes, an antenna diode was put beside the first gate of
every input port.

The pins of each edge stand at least six tracks apart on their layer. With
two tracks, the DFI pins gathered in two tight groups, which crowded the
top's strip under the channel (see the record on the top's repair on
global routes).

Top
---

===============================  ===========================================
Item                             Value
===============================  ===========================================
die                              6033.60 x 3016.44 um (width twice the height)
channels                         R0 on the south edge at x = 20.16, 1216.80,
                                 3660.48 and 4857.12 um, 40.32 um apart
keep-out                         1206.72 x 754.11 um from x = 2413.44 um,
                                 placement and signal routing blocked
reorder SRAMs                    one column at x = 2665.44 um from y = 782.46
                                 to 2188.18 um, pairs MX and R0 facing 60.48 um
                                 pin channels
grid                             Metal1 rails, TopMetal1 straps at 75.6 um,
                                 TopMetal2 straps 6 um wide at 60 um, supply
                                 pins on TopMetal2; Metal5 straps at 18 um over
                                 the SRAMs
scan chains                      1888, 1889, 1889 (``ctl_clk``), 2534 x 4
                                 (``fab_clk``), 105 (``ring_clk``)
===============================  ===========================================

After detailed placement the top met setup with +0.692 ns of WNS, timed
through the channel's Liberty view, which was written from the placed
channel with ideal clocks and is therefore an estimate. The worst path ran
inside ``g_rob[0].u_rob``, from ``g_place[1].crit_q`` to ``write_data``.
Global placement alone had left -1.716 ns, on the bound from a flop of
``u_port1.u_write`` to the top's own ``scan_out[30]`` on the west edge,
and -1.397 ns from the read-request crossing ``g_cross[0].u_ar_fifo`` to
``u_dispatch``. Repair closed both. Hold into the reorder SRAMs reads
-0.602 ns with ideal clocks. The floorplan check passed at both levels
(36 and 57 items). The repair on global routes of the top does not yet
pass global routing, as its own record describes.

Not run
-------

Detailed routing, extraction, the fast corner, a usable clock tree and
global routing of the top, and the sign-off command were not run on these
layouts.
