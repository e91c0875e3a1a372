Closure across the hierarchy (channel-route-4, top-route-12)
============================================================

Both levels passed their whole sign-off runs alone in ``channel-route-3``
and ``top-route-11``, but flat timing across the hierarchy missed in both
modes and the channel's grid had no Metal5 straps. This record traces the
misses to their causes, gives the fixes, and ends with the clean run of
``make signoff`` that built both levels from an empty build folder.

Shift hold between each channel's two clock trees
-------------------------------------------------

The worst flat end in ``top-route-11`` was ``u_ch3/u_ring.u_ack_sync.stage1``
at the fast corner, -0.228 ns. We timed it cell by cell twice, once flat
and once in the channel's own session with its shift constraints, on the
same netlists and sign-off's fast SPEFs:

==========================================  ===========  =================
Clock arrival at fast (ns)                  flat top     channel alone
==========================================  ===========  =================
``ctl_clk`` pin, earliest                   0.990        0.009
launch clock pin (``ack_toggle``)           1.581        0.602
``ring_clk`` pin, latest                    1.290        0.015
capture clock pin (``stage1``)              1.965        0.688
==========================================  ===========  =================

Inside the channel both trees take exactly the same time in the two
sessions (0.592 ns and 0.675 ns from the pin), and the slews at the two
clock ports differ by less than 5 ps, so the driving cell that the
channel's constraints put on its clock ports is not the cause. The 0.23 ns
"inside the channel" of the earlier record was a misreading: the two pins
themselves are 0.30 ns apart on this path, because the hold check takes the
``ctl_clk`` pin at its earliest and the ``ring_clk`` pin at its latest, and
the 5% derates on the top's two separate branches, about 1 ns each at
fast, add 0.14 ns to the 0.15 ns between their mean arrivals. The channel
could not see any of it, since its shift constraints put both ports on one
clock with no skew between them.

Three changes close it:

- The channel's shift constraints give the ``ring_clk`` port a source
  latency window of -0.45 to +0.45 ns for the flow, and the channel's ECO
  runs a second pass on the shift constraints. The window is the top's
  budget in the specification (section "Clock distribution and
  insertion"). Sign-off refuses a source latency on a port ("set a source
  latency on the clock, not on a pin or port"), and one on the whole
  clock would also shift every port against the registers and hold every
  input to the window as well, so sign-off reads the constraints without
  the window and the flat timing check measures it at every channel. On
  the channel of ``channel-route-3`` the window left 186 hold ends to
  repair in shift, all on paths between the two trees.
- The top's ``ring_clk`` mux moved beside the ``ctl_clk`` mux, and the
  channels' ``ring_clk`` pins left the ``ring_clk`` tree for a trunk of their
  own that repeats the ``ctl_clk`` trunk cell for cell. The tree stage holds
  it to the ``ctl_clk`` pins through the muxes in their test position, and
  the routed clock ECO moves it with the ``ctl_clk`` trunk. A first routed
  top without that last step (``top-clock-1``) had the ECO take a buffer
  out of the ``ctl_clk`` trunk only, and the ``ring_clk`` pins came 0.41 ns
  after the ``ctl_clk`` pins at slow, within the window by 0.04 ns.
- With the ``ring_clk`` registers of the top no longer behind a tree that
  also carries the channels' insertion, the ``ctl_clk`` trunk is back at its
  planned 1.5 ns.

Func setup from the scan inputs
-------------------------------

``scan_in[17]`` and ``scan_in[23]`` feed the first flop of ``u_ch2``'s and
``u_ch3``'s ``ring_clk`` chain, but both levels timed every scan input from
``ctl_clk``. The flat check then bounded them as ``ctl_clk`` to ``ring_clk``
crossings from the mean ``ctl_clk`` arrival, and the top's 2 ns of wire
missed by 0.456 ns. Each scan input now counts from the clock of the chain
that it feeds (specification, section "Port budgets"). On the layouts of
``top-route-11``, with only the constraints changed, flat func setup passed
at +0.511 ns.

Metal5 straps in the channel's grid
-----------------------------------

============================================  ==========================================
Try                                           Result
============================================  ==========================================
straps over rails, grid built in one pass     PDN-0179 in the grid generator (channels
with the SRAM macro grids                     along each strap between the SRAM columns)
the same without the Metal1 joins, with       PDN-0179
``-grid_over_pg_pins``, ``-snap_to_grid`` or
``-skip_trim``
macro grids in a second pass                  grid built; global route overflows
(``channel-grid-1``)                          (GRT-0116): the Metal1 joins are one via
                                              array along each overlap, whose Metal2 to
                                              Metal4 pads close every layer across the
                                              channel
joins held to four cuts                       one stack for 900 um of rail
straps midway between rails, across the       routed; 14 SRAM supply shapes without a
SRAMs (``channel-grid-2``)                    grid via (floorplan check), since a strap
                                              over an SRAM blocks the TopMetal1 stacks to
                                              the other net's pins below it
straps midway between rails, stopping 2 um    routed clean, floorplan check passes
short of each SRAM (``channel-route-4``)
============================================  ==========================================

The floorplan check now reports the layers of each level's straps
(``grid_layers``), and its faulty channel, which has no straps, fails it.

The clean run
-------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``0ba828b`` with an empty build folder, on committed files only: both
levels were synthesized, laid out and signed off, the channel first
(``channel-route-4``), then the top (``top-route-12``) from the channel's
abstract. Both levels give the same figures as the development builds of
the same files, so the flow repeats exactly::

   SIGNOFF PASS dmc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL trowel_dmc (not signed off): 29 passed; failed: exceptions; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=1.5444e+06 wire_length_um=7.7242e+06 power_mw=145.34 period_ns=7.1428
   setup_slack_ns=0.62895 hold_slack_ns=0.054304 timed_endpoints=73509 exceptions=19

The top failed one check. Its ``exceptions`` check found that the
``ctl_clk`` to ``ring_clk`` bound and its hold exception in the top's
functional constraints match no path: the scan inputs of the channels'
``ring_clk`` chains were the only such paths, and they now count from
``ring_clk``. Every other check passed, DRC and LVS among them, with the
channel's pass found by ``levels``. The run took 209 minutes, of which DRC
took 176 (other runs shared the machine). ``--record`` wrote both levels'
figures to ``runs/signoff.csv``.

Worst paths at sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The worst path of each mode, corner and check, with the clock arrival at
the launching and the capturing clock pin. A bound (``set_max_delay
-ignore_clock_latency``) starts its path at 0 and has no capture clock;
an input counts from its reference register's clock pin.

``dmc_channel`` (``channel-route-4``):

=====  ======  =====  =========  ============================================================  ==========  ==========
Mode   Corner  Check  Slack ns   Start and end                                                 Launch ns   Capture ns
=====  ======  =====  =========  ============================================================  ==========  ==========
func   slow    setup  +0.271     ``u_ring.frame_data[11]`` to                                  0 (bound)   bound
                                 ``u_regs.cfg_ecc_inject[8]``
func   slow    hold   +0.271     ``wdat_data[106]`` to ``u_ingress.wdat_data_q[106]``           1.470       1.658
func   typ     setup  +2.992     ``u_ring.frame_data[11]`` to                                  0 (bound)   bound
                                 ``u_regs.cfg_ecc_inject[8]``
func   typ     hold   +0.188     ``wdat_data[106]`` to ``u_ingress.wdat_data_q[106]``           0.929       1.052
func   fast    setup  +3.546     ``u_dfi.dfi_wrdata_mask_p1[0]`` to its port                   0.685       7.825
func   fast    hold   +0.105     ``u_ctl_reset.stage1`` to ``u_ctl_reset.stage2``               0.630       0.679
shift  slow    setup  +14.940    ``ctl_rst_n`` to ``u_regs.g_counter[3].count[23]``             bound       bound
shift  slow    hold   +0.271     ``wdat_data[106]`` to ``u_ingress.wdat_data_q[106]``           1.470       1.658
shift  typ     setup  +16.895    ``ctl_rst_n`` to ``u_regs.g_counter[3].count[23]``             bound       bound
shift  typ     hold   +0.188     ``wdat_data[106]`` to ``u_ingress.wdat_data_q[106]``           0.929       1.052
shift  fast    setup  +18.026    ``ctl_rst_n`` to ``u_regs.g_counter[4].count[17]``             bound       bound
shift  fast    hold   +0.105     ``u_ctl_reset.stage1`` to ``u_ctl_reset.stage2``               0.630       0.679
=====  ======  =====  =========  ============================================================  ==========  ==========

The worst func setup path is now a ``ring_clk`` to ``ctl_clk`` crossing,
timed against its 7.14 ns bound: the shift pass of the channel's ECO put
eight hold buffers at each end of it, because in shift the window lets
``ring_clk`` launch up to 0.45 ns early. It kept 0.271 ns, against
0.935 ns on an internal path in ``channel-route-3``.

``trowel_dmc`` (``top-route-12``, the channels timed by their Liberty
views; a channel pin has no clock pin of its own in this report):

=====  ======  =====  =========  ============================================================  ==========  ==========
Mode   Corner  Check  Slack ns   Start and end                                                 Launch ns   Capture ns
=====  ======  =====  =========  ============================================================  ==========  ==========
func   slow    setup  +0.629     ``g_cross[1].u_w_fifo.rd_select[6]`` to                       3.239       10.181
                                 ``u_dispatch.g_channel[3].beat[51]``
func   slow    hold   +0.269     ``u_ch2`` to ``dfi2_wrdata_p0[17]``                            channel     2.973
func   typ     setup  +2.807     ``scan_in[21]`` to ``u_ch3``                                   2.086       channel
func   typ     hold   +0.159     ``u_ch2`` to ``dfi2_wrdata_p0[17]``                            channel     1.886
func   fast    setup  +3.654     ``dfi2_rddata_w0[30]`` to ``u_ch2``                            1.401       channel
func   fast    hold   +0.054     ``g_rob[1]...entry[65]`` to ``g_rob[0]...entry[73]``           1.266       1.510
shift  slow    setup  +10.208    ``ring_in_valid`` to ``u_ring_node.state[1]``                  3.857       43.129
shift  slow    hold   +0.291     ``u_ch2`` to ``dfi2_wrdata_p0[17]``                            channel     3.484
shift  typ     setup  +11.622    ``ring_in_valid`` to ``u_ring_node.state[1]``                  2.501       42.059
shift  typ     hold   +0.176     ``g_cross[0].u_ar_fifo.u_wr_gray_sync.stage1[1]`` to           2.217       2.459
                                 ``stage2[1]``
shift  fast    setup  +12.430    ``ring_in_valid`` to ``u_ring_node.state[1]``                  1.726       41.454
shift  fast    hold   +0.054     ``g_rob[1]...entry[65]`` to ``g_rob[0]...entry[73]``           1.579       1.856
=====  ======  =====  =========  ============================================================  ==========  ==========

Against ``top-route-11``, func setup at slow rose from +0.335 ns (a
channel's ``scan_out[16]`` bound) to +0.629 ns, and hold at fast fell from
+0.070 to +0.054 ns, both modes on the same reorder-buffer path.

Flat timing and the project's checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` stops when a sign-off run fails, so ``make checks`` did not
follow the top's run. Its steps ran one by one in the same clone on the
final layouts and sign-off's netlists and parasitics, and every one passed:
floorplan and keep-out (with ``grid_layers``), clocks (insertion, skew,
schedule), hold buffers, flat timing with the pin windows, the four-state
reset check, scan shift through all 38 chains, and the IR split once the
top's report was written.

==========================================  ====================  ====================
Figure                                      before                after
==========================================  ====================  ====================
flat setup, func, slow                      -0.456 ns             +0.117 ns
flat hold, func, fast                       passed                +0.025 ns
flat hold, shift, fast                      -0.228 ns (127 ends)  +0.025 ns
flat hold, shift, slow                      -0.066 ns (2 ends)    +0.293 ns
ring_clk after ctl_clk, worst, slow / fast  0.31 / 0.30 ns        0.336 / 0.164 ns
ring_clk before ctl_clk, worst, slow/ fast  0.36 / 0.08 ns        0.210 / 0.118 ns
ctl_clk trunk to the channels' pins, slow   1.85 ns               1.50 ns
ctl_clk insertion from the root, slow       3.953 ns              3.607 ns
ctl_clk insertion in a channel, slow        1.755 ns              1.821 ns
skew, ctl_clk / fab_clk / ring_clk, slow    0.528 / 0.140 /       0.544 / 0.165 /
                                            0.279 ns              0.444 ns
hold buffers, channel / top                 0.77% / 6.62%         1.98% / 4.84%
channel straps                              TopMetal1             Metal5 and TopMetal1
channel static drop, VDD / VSS              0.037% / not given    0.030% / 0.026%
channel setup slack at sign-off, slow       +0.935 ns             +0.271 ns
channel hold slack at sign-off              +0.070 ns             +0.105 ns
==========================================  ====================  ====================

The "before" column is ``channel-route-3`` and ``top-route-11``, with the
pin windows measured in OpenSTA on the top with the channel's views; the
"after" column is ``channel-route-4`` and ``top-route-12``.

What failed or was not checked
------------------------------

- The top's whole run failed ``exceptions``: the ``ctl_clk`` to
  ``ring_clk`` bound and hold exception of its functional constraints
  match no path, since the scan inputs of the channels' ``ring_clk`` chains
  were the only such paths and now count from ``ring_clk``. Commit
  ``8facc88`` drops both lines. The same layout, read with the corrected
  constraints, passes ``exceptions``, ``constrained`` and ``sdc`` in a run
  of those checks alone, which also renewed the top's exception count in
  the record (commit ``7975987``). The whole runs that followed are in
  ``runs/release.rst``: ``make signoff`` with ``--release`` from a clean
  checkout of ``7975987`` rebuilt both layouts bit for bit and passed at
  both levels, with every one of the project's checks.
- ``--release`` cannot be given with ``--record`` (sign-off: "CI and
  releases compare figures with the record; write it in a run of your
  own"). The record of this clean run served the release runs.
- The stricter antenna deck (the kit's deck with the diodes' own area
  counted) found nothing in the top's GDS of commit ``0ba828b``.
- The hand-off views of this clean build were written and read back
  (``make handoff-views check-handoff``, 154 passed, 0 failed). Their SPEF
  and the Liberty views written from it rest on one extraction with the
  capacitance scaled 12% up and down for the slow and fast corners.
- Flat func setup inside ``u_ch0`` reads +0.117 ns on the channel's
  ``ring_clk`` to ``ctl_clk`` bound (``u_ring.frame_data[11]`` to
  ``u_regs.cfg_ecc_inject[8]``, a 6.7 ns data path under a
  ``-ignore_clock_latency`` bound, so no clock arrival enters it), 0.15 ns
  less than the channel's own sign-off gives the same path (+0.271 ns).
  The cause is the cell library, not the parasitics or the clocks. The
  project's flow and its flat timing check read the kit's standard-cell
  Liberty (revision 0.1.4), while the sign-off command reads the layout
  flow's platform copy of it (revision 0.1.3). Timed alone in OpenSTA on
  the channel's routed netlist, the nominal extraction and the functional
  constraints of the channel, the path has +0.321 ns with revision 0.1.4
  and +0.474 ns with revision 0.1.3: the same 0.15 ns, about 2.4% of the
  path. Sign-off's figures are therefore about 2% optimistic on long paths
  against the kit's current revision. The flat check, which times every
  path of both levels with revision 0.1.4 at slow and fast in both modes,
  passes, so no path depends on the older revision to meet timing.
