Channel placement: scan chains stitched across the die
======================================================

The first placement of the full channel netlist (run ``channel-place-1``)
met setup at the slow corner after detailed placement, but the repair on
global routes that follows the clock tree stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

The router found 67% of the die short of tracks and listed 19,316
congested cells of its grid. Changing the routing-layer adjustments from
0.65, 0.5 and 0.15 to a flat 0.05 left 68% of the die over capacity, so
the settings were not the cause. In that trial 10,000 of the 10,465 listed
cells lacked upright tracks. The wire length showed the cause, as the
half-perimeter wire length rose from 2.02 m after global placement to
6.40 m after detailed placement, 5.33 m of it in y. The
only step between the two that adds that much wire is scan stitching.

Cause
-----

The stitching sorts the flops by band and then by position along the band,
with two ``lsort`` calls. The outer sort was the one along the band, so the
chains were ordered by x alone and every step of a chain ran across the
height of the die. The floorplan check had no test of chain order and
passed.

Fix
---

The sort keys were swapped. The check now also judges the mean distance
between neighbours on each chain (``chain_order``): at most 40 um, or twice
the mean step of a good tour through the chain's flops where they are
spread thin. On the faulty layout it failed with mean steps of 510 to
559 um on the ``ctl_clk`` chains.

=====================================  ==================  ==================
Figure                                 channel-place-1     channel-place-2
=====================================  ==================  ==================
wire length after detailed placement   6.40 m              2.31 m
mean step on the ``ctl_clk`` chains    510 to 559 um       17 to 21 um
setup WNS, slow, after placement       +0.469 ns           +0.650 ns
global route after the clock tree      failed, 67% over    done, overflow 24
setup WNS, slow, on global routes      not reached         +0.837 ns
hold WNS, slow, on global routes       not reached         +0.141 ns
=====================================  ==================  ==================

The netlist changed slightly between the two runs, as the RTL was still
being edited. Detailed routing and the fast corner were not run.
