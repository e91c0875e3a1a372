Scheduled clock branches set on the routed layout (channel-route-12 and -13, top-route-20 to -22)
=================================================================================================

The project's clock check on ``top-route-19`` put the top's reorder SRAM
clock pins (group ``rob_sram``) 126 to 160 ps early against their planned
-1.00 ns at slow, where the specification allows 150 ps::

    FAIL schedule rob_sram slow: 16 sinks at -1.160 to -1.126 ns, plan -1.00, worst 160 ps from plan at g_rob[1].u_rob.g_sram[3].u_sram.u_macro/A_CLK, tolerance 150 ps

Cause
-----

We rebuilt the committed flow of ``0acf0b1`` on this machine
(``channel-route-12``, ``top-route-20``) and measured the top's clock after
each ECO session with ``eco_clock.tcl``, which extracts with the kit's
rules and scales the capacitance 12% up for the slow corner. The offsets
below count from the mean of the top's registers on the same clock, as the
clock check does (mean of the eight pins, and the worst pin):

==========================  ==================  ==================
After                       A_CLK (ctl_clk)     B_CLK (fab_clk)
==========================  ==================  ==================
routing                     +113 (+115) ps      +127 (+128) ps
the ECO's clock stage       -87 ps              -58 ps
the shift pass              -87 ps              -58 ps
the setup pass (last)       -87 (-91) ps        -58 (-59) ps
==========================  ==================  ==================

The repair passes did not move the branches (within 1 ps), and neither did
the channel's passes move its groups (``route_schedule.rpt`` to
``eco_setup_schedule.rpt``, within 1 ps). The error comes from the clock
stage. It sets every branch once, against targets taken from the routed
tree before the ECO, on placement estimates, and it counts the SRAM
targets from the planned register latency rather than from the registers
they are judged against. Here the ``ctl_clk`` registers were asked to move
by -0.114 ns and moved by -0.030, and the ``ring_clk`` registers rose by
0.294 ns for a change of +0.180, which raised the register target. Nothing
measured or set the SRAM branches after that stage.

Fix
---

Top (``2573e0c``): after its clock stage the ECO measures the routed
result in the schedule's own terms (``ECO_CLOCK_SCOPE=schedule``) and runs
up to three rounds of ``eco_schedule.tcl``, each followed by a new
measurement, until every scheduled branch stands within 30 ps of plan or
no edit brings one nearer. A round takes delay cells out or puts them in,
adds one buffer where a branch is still early, and tries every delay
master on each cell of the branch, on placement figures shifted by the
routed error. Only the nets whose pins or cells changed are routed again.
After the last pass the measurement fails the stage when any scheduled pin
stands more than 0.10 ns from plan (``ECO_CLOCK_CHECK=1``).

Channel (``b67ecca``): the functional ECO pass measures each group on the
routed channel and sizes its delay cells again where the mean stands more
than 20 ps from plan. After the last pass the stage fails when any
scheduled sink stands more than 0.10 ns from plan.

Both checks failed as they should on bad inputs: the top's on the routed
DEF before the ECO (A_CLK +115 ps, B_CLK +128 ps at the worst pins), the
channel's on a copy of the routed channel whose ``command_register`` leaf
cells were made ``sg13g2_dlygate4sd3_1`` (0.536 ns from plan).

Results
-------

``channel-route-13``: ``queue_arrival`` stood 44 ps early. The smallest
delay cell ahead of its tree put it 80 ps late, so the cell came out again.
After the last pass the group means stand within 45 ps of plan and the
worst sink 85 ps (``command_register``).

``top-route-21`` was a first version of the rounds without the added
buffer. It could not move A_CLK (38 ps early) and moved B_CLK between
30 ps late and 28 ps early from round to round, three rounds in all.
``top-route-22`` is the delivered layout. One round added a ``sg13g2_buf_1``
ahead of the A_CLK spine and resized two cells, and the second round found
both branches within 30 ps:

==========================  ==================  ==================
``top-route-22``, after     A_CLK               B_CLK
==========================  ==================  ==================
the ECO's clock stage       -38 (-44) ps        +30 (+31) ps
round 1                     +12 (+15) ps        +30 (+31) ps
the setup pass (last)       +11 (+14) ps        +30 (+30) ps
==========================  ==================  ==================

Sign-off and checks
-------------------

``signoff run --record`` of the channel at ``b67ecca`` (15 minutes with 8
jobs) and of the top at ``2573e0c`` (156 minutes, most of it in two DRC
decks), then ``make checks`` at ``2573e0c``::

    SIGNOFF PASS dmc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS trowel_dmc: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS schedule rob_sram slow: 16 sinks at -1.061 to -1.032 ns, plan -1.00, worst 61 ps from plan at g_rob[1].u_rob.g_sram[3].u_sram.u_macro/A_CLK, tolerance 150 ps
    checks: 7 passed, 1 failed

The failing check is ``crit_read_owed``, the listed miss of design review
E-1.

========================  ======================  ======================
Figure                    ``top-route-19``        ``top-route-22``
========================  ======================  ======================
``rob_sram`` at slow      -1.160 to -1.126 ns     -1.061 to -1.032 ns
worst from plan           160 ps (fails)          61 ps
top setup, sign-off       +0.199 ns               +0.310 ns
top hold, sign-off        +0.088 ns               +0.062 ns
top hold buffers          7.30%                   8.11%
flat func setup           +0.285 ns               +0.055 ns
========================  ======================  ======================

The check reads the SRAM pins about 60 ps earlier than the flow's
measurement, which takes the midpoint of early and late arrival where the
check takes the late one (5% derates on a -1.0 ns offset). The flow's
limit of 0.10 ns therefore does not bound the check's figure, and the
check stays the judge. The channel's setup margin fell from +0.285 ns
(``channel-route-11``) to +0.055 ns, on the ``ring_clk`` to ``ctl_clk``
crossing from ``u_ring.frame_data[2]`` to ``u_regs.cfg_ecc_inject[4]``
under its maximum delay. The flow read +0.252 ns there, and the channel's
last pass repairs setup only on a miss in its own figures, so it made no
repair. The flat setup figure is the channel's path.

In the top's recorded mutant run, port 0's read slot without its reset
survived. The CI run of the same commit proved it equivalent, and the top
bench README argues it.
