Channel clock tree, routing and first sign-off
==============================================

The channel was taken from its placement to a routed GDS with the skew
schedule of the specification built into its clock tree. The flow goes
through the stages ``cts``, ``grt`` (repair on global routes), ``route``
(filler cells, detailed routing and antenna repair), ``eco`` (repair on
the routed database, which found nothing to mend in either run) and
``final`` (database, DEF, netlist, SPEF, then a timing report of each
corner in a session of its own), and the GDS is merged with KLayout from
the final DEF and the kit's cell and SRAM layouts. The abstract for the
top (LEF and one Liberty view per corner) is written from the final stage.

Clock tree and schedule
-----------------------

The tree builder balances every sink first. Each early group is then cut
off its leaves and given a tree of its own from the tree's first net, or
from the clock port's own net where that is still too late, and a delay
cell ahead of that tree sets the offset. When a group stays late even from
the port's net, the rest of the tree is delayed instead, by a delay cell
ahead of its first buffer. A late group gets a delay cell on each leaf net
in front of its sinks (``insert_buffer -load_pins``). Each delay cell is
tried in every size and the one nearest the plan is kept, once after the
tree and again after setup repair.

The two offsets that the SRAM views do not fix were sized on the placed
channel of run ``channel-cts-2``, with ideal clocks at the slow corner
(``cts_group_slack.rpt``):

.. code-block:: text

   group               sinks  slack_in slack_out   balance
   wbuf_sram               6     2.445     0.799    -0.823
   queue_arrival         440     2.388     1.322    -0.533
   command_register       41     1.055     1.279     0.112

Half the difference evens out the two sides, so the queue fields keep
-0.5 ns and the command register gets +0.1 ns in place of the first value
of +0.5 ns. Run ``channel-cts-1`` gave the same rounding from its own
placement (-0.485 and +0.107).

First sign-off (channel-route-1)
--------------------------------

The whole sign-off run on the first routed channel found its layout clean
(routing, antenna, grid, DRC and LVS passed, with 0 router markers and 0
DRC markers), and functional timing met at every corner, but two checks
failed:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.67349 ns (at least 0), u_ring.req_toggle$_DFFE_PP0P_/Q
     to u_ring.u_req_sync.stage1$_DFF_PP0_/D; 37 of 14835 endpoints miss, by 5.239 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.34167 ns (at least 0), ...; 57 of 14835 endpoints miss
   fail output_hold/shift/fast_1p32V_m40C: -0.033923 ns (at least 0),
     u_ring.ring_out_data[4]$_DFFE_PP0P_/Q to ring_out_data[4]
   fail port_buffers: 125 ports meet logic with no buffer or pad between: ctl_rst_n,
     req_bank[0], req_bank[1], req_bank[2], req_col[1] and 120 more

In shift both clock ports carry ``scan_clk``, so the paths between the ring
node and the rest of the channel become synchronous. ``ring_clk``'s own
tree reached its sinks at 0.60 ns and ``ctl_clk``'s at a mean of 1.58 ns
(slow), and every path from a ring register into a ``ctl_clk`` register
met that difference as hold. The functional constraints cut hold between
the two clocks, and the flow repairs hold in that mode only, so it never
saw them. The fix delays ``ring_clk``'s tree with delay cells ahead of its
first buffer, to the mean of ``ctl_clk``'s unscheduled sinks.

The ports lacked buffers because placement never inserted any, and only
some ports had one left by repair. Placement now runs ``buffer_ports`` and
also keeps the buffers that already stand at an input. Without that,
``ctl_rst_n`` lost its buffer in a later repair and was the one miss of the
first attempt.

The second channel (runs ``channel-cts-2`` and ``channel-route-2``) was
first held to ``--only slack,electrical``, which passed, and then given a
whole run. Its layout checks passed again, and so did slack (every mode and
corner), electrical, clocks, power and drop:

.. code-block:: text

   figures: ... cell_area_um2=7.1524e+05 wire_length_um=2.025e+06 power_mw=29.004
   period_ns=7.1428 setup_slack_ns=1.0362 hold_slack_ns=0.046739 ...

==========================================  =================  =================
Figure (sign-off unless noted)              channel-route-1    channel-route-2
==========================================  =================  =================
setup slack, func, slow                     +1.121 ns          +1.036 ns
hold slack, func, fast                      +0.059 ns          +0.104 ns
hold slack, shift, slow                     -0.673 ns          +0.193 ns
hold slack, shift, fast                     -0.342 ns          +0.047 ns
port skew                                   0.968 ns           0.061 ns
ports without a buffer                      125                0
``ring_clk`` against ``ctl_clk``, slow      -0.97 ns           -0.02 ns
hold buffers (flow count)                   1,721, 12,955 um2  892, 6,978 um2
standard-cell area                          717,671 um2        715,238 um2
router markers, DRC markers                 0, 0               0, 0
power, static drop                          29.07 mW, 0.03%    29.00 mW, 0.04%
==========================================  =================  =================

The hold buffers stay far under the budget of 10% of the standard-cell
area (1.0% in ``channel-route-2``).

Schedule as built
-----------------

Offsets of the routed channel from the flow's own extraction, in the final
report of each corner (``channel-route-2``). The plan holds at the slow
corner, to within 150 ps. At the fast corner every delay shrinks, the
offsets with it.

=================  =======  ===========  ===========  ===========
Group              Plan     slow         typical      fast
=================  =======  ===========  ===========  ===========
wbuf_sram          -1.0     -0.975       -0.620       -0.417
queue_arrival      -0.5     -0.562       -0.354       -0.233
command_register   +0.1     +0.101       +0.062       +0.044
=================  =======  ===========  ===========  ===========

Failed or not checked
---------------------

The whole run of ``channel-route-2`` still failed ``gatesim`` and
``mutants`` on the channel bench's ``crit`` run (a critical read 22 cycles
beyond DRAM timing, which fails on the RTL too), and ``rtl`` on three
registers of ``sched`` (``suspend_q``, ``suspend_allowed_q``,
``stat_suspend``), because the RTL of ``sched`` was changed while the run
went on. The layout was built from the RTL before that change and must be
rebuilt from synthesis once the change is in. ``record`` stays open, since
``runs/signoff.csv`` is written only by a run with ``--record``.

Hold under skew is judged by the timer's hold checks, which take every
launch and capture pair with the launch clock at its earliest and the
capture clock at its latest arrival. No script of ours compares planned and
achieved offsets yet beyond the flow's own report. The SPEF is written from
the platform's one set of extraction rules, so the three Liberty views
share one set of parasitics. Metal density fill is not added, because the
sign-off configuration does not ask for the density rules.

Sign-off of the frozen RTL (channel-route-3)
--------------------------------------------

The channel was rebuilt from synthesis on the RTL of the freeze (commit
f43f55c: read and write ageing, urgent reads suspending a drain) with the
flow unchanged, and given two whole sign-off runs. The first, with
``--record``, passed every check but ``record``, whose pending row was
stale once the run wrote ``runs/signoff.csv``; the row was taken out and
the second run passed every check::

   SIGNOFF PASS dmc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_channel_mbps=1093 bench_page_hit_pct=99.8 bench_crit_read_cycles=4
   synth_cells=26163 ... cell_area_um2=7.1715e+05 wire_length_um=2.0619e+06 power_mw=30.523
   period_ns=7.1428 setup_slack_ns=0.93526 hold_slack_ns=0.070317

==========================================  =================
Figure (sign-off unless noted)              channel-route-3
==========================================  =================
setup slack, func, slow                     +0.935 ns
hold slack, func, fast                      +0.106 ns
hold slack, shift, fast                     +0.070 ns
port skew, ctl_clk, slow                    0.057 ns
mean ctl_clk arrival, slow                  1.502 ns
clock slew, typical                         56.6 ps
utilization (cells and macros in the core)  57.2%
hold buffers (``make checks``)              734, 5,514 um2, 0.77%
router markers, DRC markers                 0, 0
power (workload, typical), static drop      30.52 mW, 0.037%
lines and branches covered                  98.7%, 96.1%
mutants caught, all and control             28 of 30, 19 of 20
flow: setup slow, hold fast (final stage)   +0.882 ns, +0.086 ns
==========================================  =================

The flow's final report puts the scheduled offsets within 0.065 ns of
their plan at the slow corner; at the fast corner every delay shrinks, and
the largest offset (the write-buffer SRAMs, -1.0 ns at slow) reads 0.58 ns
short of its slow-corner plan there. The hand-off table of every offset
sink at both corners is ``runs/skew_schedule.rst``, from ``make checks``.
