ECO 1: bounded waits and the critical read behind an aged entry (channel-eco1-1, top-eco1-1)
==========================================================================================

The channel bench's README listed R1 (``+test=dr01``, an ordinary read
under a stream of writes to another row of its bank) and R4
(``+test=dr07``, an old write under pairs of a write and a critical read)
as misses of 2,035 and 2,024 cycles. Those figures are from the bench
commit before the RTL freeze. The freeze itself (``f43f55c``) already made
the oldest read and the oldest write urgent at the age limit, and on the
frozen RTL both cases end: R1 in 34 cycles and R4 in 34 cycles at an age
limit of 16, for seeds 1 to 12 and at queue depths 16 and 24, so ``dr01``
and ``dr07`` pass there. The README's table was stale, and the frozen RTL
does not starve them.

Working the traffic of R1 further showed a real fault of the frozen pick.
Urgent entries, aged ones included, ranked with critical reads by age, so
a critical read that arrived behind an aged read lost its bank to it and
waited up to 25 cycles beyond DRAM timing against the 6 allowed (R5 in the
protocol models, first seen in a copy of the bench). The ECO therefore
changes the pick's ranks, so that a critical read is never held back by
an entry that is urgent for its age or by promotion, and it states the
wait bounds that the rules give (specification, sections Command pick and
Wait bounds). The pick model's rtl configuration took the new rules and
found R6 and R7 on the way; its wait and latency checks pass (8.1 million
and 0.27 million states, 123 and 31 s). The review of the rule change
(design review, ECO review) found three serious faults. Two were fixed in
the patch (E-2, E-3), and one is the owed-burst conflict P4 widened by the
old write's row change (E-1), which stays open.

The RTL change is ``eco/eco1/rtl.patch`` (``sched``, ``cmd_queue`` and
their wiring in ``dmc_channel``); ``rtl/`` and ``tb/`` are unchanged, and
make still rebuilds release 1.1 bit for bit.

Layout
------

The ECO stage (``eco/eco1/``) starts from the released routed database.
It synthesizes the patched RTL with the release's script and constraints,
gives the new netlist the released scan flops and chains, and takes it into
the database with the layout tool's netlist update, which keeps every cell
whose net it proves equal. A first session lists the inputs that changed
cells reach: 500 register inputs and the 8 new registers
``u_sched.pre_held_q``. Dead logic is swept, the 8 new flops become scan
flops stitched ahead of the nearest flop of their clock, and their clock,
reset and scan enable join the nearest leaves of the same tree and skew
group. Only new and resized cells are placed, with every other cell
locked, and the stage repairs in func and in shift, routes incrementally,
and repairs three more times on extracted parasitics with a 0.3 ns setup
margin, because sign-off read about 0.14 ns worse than the flow on the new
wires. A last stage (``eco/eco1/skew.tcl``) then gives useful skew to the
registers that are still short of the release's setup margin. It extracts
the wires as sign-off does (the kit's rules, 12% more capacitance at
slow), and each register whose data input is below 0.16 ns there gets a
``sg13g2_buf_1`` ahead of its clock pin, and a second one where the first
was not enough, if the paths that it launches keep the target and its data
input keeps 0.10 ns of hold at fast, and a sink of a skew-schedule group
stays within 140 ps of its group's plan. A buffer that breaks any of these
is taken out again. A register still below the target after that loses,
one at a time, the hold buffers that this ECO's own repair put ahead of its
data input, while that input keeps 0.10 ns of hold at fast with a buffer's
fast delay to spare; hold buffers of the released layout are never taken
out. The scan and reset inputs of the delayed registers that fall below
0.10 ns of hold are then padded, and only those.

Eleven layouts came before this one, each on the same released database:

======================================================  ==================
Attempt                                                 Sign-off setup ns
======================================================  ==================
first patch (41 logic levels against the release's 32)  -4.3 (flow)
old cones cut and rebuilt whole                         -4.8 (flow), 38
                                                        routing faults
new cells at the centroid of their pins                 -1.54
the same, old hold buffers on changed paths removed,    -1.27
three routed repair rounds
timing-driven placement of the new cells only           -0.138
the same with a 0.3 ns setup margin                     -0.074
patch with the page-hit hold registered                 +0.108
the same, repair on sign-off's RC and with a higher     not run (flow
area trade                                              +0.164 against
                                                        +0.260)
the same as +0.108, then useful skew                    +0.230
the same, with scheduled sinks held to their plan       +0.220
the same, the routed repair rounds timed on the kit's   not run (flow
rules at each corner's RC, aiming at 0.25 ns            +0.047 against
                                                        +0.135)
the same as +0.220, the ECO's hold buffers taken out    +0.230
ahead of a register still short (this one)
======================================================  ==================

The eighth layout asked the routed repair for more, since its log said
that it had stopped where a step cost more area than it gained, not for
want of room. With the area trade at 20% of area for 1% of the period
and the repair timed on wires at sign-off's RC, the flow's own slack fell
from +0.260 to +0.164 ns, so it was not signed off. The repair could only
size cells on these paths and took back every buffering step. The ninth
layout leaves the logic as the seventh placed it. The worst paths all end
in registers whose own launched paths have 0.3 to 5.6 ns to spare, and
whose data inputs have 0.18 ns of hold or more at fast in sign-off, so a
later clock at those registers buys back the margin. Sign-off read the
ECO's worst paths 0.06 to 0.09 ns better than the stage does with the layout
tool's own extraction of the same wires by the same rules (the gap that the
hand-off views show as well), which is why the stage aims at 0.16 ns. The
ninth layout passed sign-off at +0.230 ns, but its clean run's clock check
failed: two buffers put ``cmd_addr[8]``, a sink of the command register
group, 233 ps from the group's plan against a tolerance of 150 ps. The
tenth holds scheduled sinks within 140 ps of their plan, so that register
takes one buffer (135 ps from plan), and it then ends the worst path at
+0.220 ns, 8 ps short of release 1.1.

The eleventh timed the three routed repair rounds on the wires as the skew
stage reads them (the kit's rules, 12% more capacitance at slow), since
the rounds had read +0.26 to +0.29 ns where those wires give +0.02 ns, and
aimed them at 0.25 ns. On those wires the rounds made things worse: the
second ended at +0.016 ns against +0.072 at its start, once its changed
nets were routed, and the third resized and buffered 1,127 cells for
slew and capacitance and ended at -0.101 ns. After the useful skew the
flow read +0.047 ns against the tenth's +0.135, so it was not signed off
and the rounds stay as they were.

The twelfth (this one, ``0be96f6``) keeps the tenth's stages and starts
from its worst path. ``cmd_addr[8]``'s data input had four hold buffers of
this ECO's placement repair in series, 0.44 ns at slow on its setup paths,
put there for the short paths from the ``queue_arrival`` group, whose clock
comes 0.5 ns early, while the input had 0.186 ns of hold at fast with
them. The skew stage took one out, which cost about 0.04 ns of that hold
and gave the register about 0.1 ns of setup. The worst path is now one
that the ECO left alone, ``u_ring.frame_data[12]`` to
``u_regs.cfg_ecc_inject[2]`` (``ring_clk`` to ``ctl_clk``), at +0.230 ns;
release 1.1's worst path on the kit's cells was the same path at +0.228
ns.

The new logic lies in x 564 to 764 um and y 164 to 520 um of the channel,
where the pick and the queue's fields already were, and its mean distance
to the farthest pin that it drives or reads is 76 um.
``doc/images/dmc_channel_eco1_cells.png`` maps the cells of the release 1.4
layout against the released one (kept grey, added red, removed blue), and
``doc/images/dmc_channel_eco1_route.png`` is its routed picture (both
``make picture-eco1-channel``).

Cells against the released layout (``build/eco1/dmc_channel/pnr/eco_cells.txt``,
fillers left out):

========  =====  ============================================================
Change    Cells  What
========  =====  ============================================================
added     1,265  771 logic cells and 8 registers of the patched netlist, 251
                 buffers of the placement, 169 repair cells (mostly hold;
                 one more was taken out again by the skew stage), 63 clock
                 buffers of the useful skew and 3 hold buffers after it
removed   346    267 cells of old logic, 79 old hold buffers on paths that
                 the patch made longer
resized   89     repair
moved     45     40 legalized again after a resize, 5 moved by repair
========  =====  ============================================================

The useful skew delayed 55 registers: 11 of ``hit_q``, 10 of ``tag_q``, 9
of ``write_entries`` and one of ``col_next_q`` in the queue, 12 of
``row_q``, 8 of ``pre_count`` and 5 of ``act_count`` in the bank control,
and ``cmd_addr[5,8,9]``, ``cmd_epoch``, ``pre_held_q[0,4]`` and
``suspend_read_q`` in ``sched``; 8 of them got a second buffer. Four are
in the command-register group of the skew schedule, whose sinks stay
within 135 ps of the plan (tolerance 150 ps). The list with each register's
slacks is ``reports/skew_registers.txt`` of the stage. One hold buffer
came out, ahead of ``cmd_addr[8]``.

Sign-off
--------

A first clean run of ``cfac882`` (``channel-eco1-1``, ``top-eco1-1``),
before the useful skew and the bench's patch, passed both configurations
with +0.108 ns of channel setup; release 1.2 (``c788d1a``) was cut from it.

The second, one ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of ``8f900d3`` with an empty build folder (138 minutes), had the
ninth layout. It rebuilt both released levels from the RTL of the freeze,
ran the ECO stage on the released channel and signed off both ECO
configurations (``channel-eco1-2``, ``top-eco1-2``)::

    PASS  frozen       6 of 6 items passed, 261 s
    PASS  mutants      2 of 2 items passed, 1594 s
    PASS  drc          3 of 3 items passed, 2290 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dmc_channel_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       2 of 2 items passed, 131 s
    PASS  slack        45 of 45 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 2747 s
    SIGNOFF PASS trowel_dmc_eco1: 31 passed; not applicable: rebuilt, faults, record
    checks: 6 passed, 1 failed

The failed check was the skew schedule (``cmd_addr[8]`` 233 ps from the
command register's plan). The tenth layout (``a8277a7``) was built in the
same clean folder by ``make eco1-channel eco1-abstract-channel eco1-top``,
its DEF bit for bit that of the working tree (md5 ``91d3f35b``), and the
``[frozen]`` except list, written by ``eco/eco1/frozen_except.py``, was
unchanged. Its slack, power, routing and placement figures were recorded
with ``--only`` (``channel-eco1-3``), and the release runs of ``b8a5418``
and ``make eco1-checks`` then judged it whole (release 1.3,
``runs/release.rst``).

The twelfth layout (``0be96f6``) had one ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in the working build, which the
make rules had brought up to date from committed files
(``channel-eco1-4``, ``top-eco1-3``)::

    PASS  frozen       6 of 6 items passed, 218 s
    PASS  slack        39 of 39 items passed, 498 s
    PASS  mutants      2 of 2 items passed, 1780 s
    PASS  drc          3 of 3 items passed, 2162 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dmc_channel_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS trowel_dmc_eco1: 31 passed; not applicable: rebuilt, faults, record

The clean folder's build, brought to ``0173a59`` by the same make rules,
gave the channel's DEF bit for bit (md5 ``9643236a``), and the release
runs of ``0173a59`` judged it there (release 1.4, ``runs/release.rst``).

Worst paths of the ECO's channel in sign-off (``channel-eco1-4``):

====================  =======  ==================================================================
Mode, corner, check   Slack    Path
====================  =======  ==================================================================
func slow setup       +0.230   ``u_ring.frame_data[12]`` to ``u_regs.cfg_ecc_inject[2]``, a path
                               that the ECO left alone; next ``u_queue.write_q[7]`` to
                               ``u_banks.row_q[0][3]`` at +0.233
func slow hold        +0.253   ``req_row[10]`` to ``u_ingress.req_row_q[10]``
func fast hold        +0.101   ``u_queue.bank_hot_q[23]`` to ``u_queue.hit_q[2]``, a delayed
                               register
shift slow hold       +0.252   ``req_row[10]`` to ``u_ingress.req_row_q[10]``
shift fast hold       +0.101   ``u_queue.bank_hot_q[23]`` to ``u_queue.hit_q[2]``
====================  =======  ==================================================================

Before and after, all on the kit's cell Liberty (release 1.1's own
sign-off, on the platform's older copy, gave +0.374 and +0.108 ns):

==========================  ===================  ===================  ===================  ===================
Figure                      release 1.1          release 1.2          release 1.3          release 1.4
==========================  ===================  ===================  ===================  ===================
channel setup, ns           +0.228               +0.108               +0.220               +0.230
channel hold, ns            +0.098               +0.103               +0.101               +0.101
channel cell area, um2      732,060              739,544              740,030              740,023
channel logic cells         24,721               25,278               25,278               25,278
channel registers           7,391                7,399                7,399                7,399
channel power, mW           30.06                30.34                30.49                30.49
channel IR drop             0.037%               0.038%               0.038%               0.038%
channel hold buffers        3.00%                3.06%                3.06%                3.06%
mutants caught              28 of 30, 19 of 20   28 of 30, 18 of 20   29 of 30, 20 of 20   29 of 30, 20 of 20
coverage, lines, branches   98.7%, 96.1%         98.7%, 96.2%         98.7%, 96.2%         98.7%, 96.2%
top setup, ns               +0.609               +0.609               +0.609               +0.609
top hold, ns                +0.060               +0.080               +0.080               +0.080
==========================  ===================  ===================  ===================  ===================

Release 1.3's column is its layout (the tenth) as recorded in
``channel-eco1-3`` and judged by its release runs; release 1.4's is the
twelfth, from ``channel-eco1-4`` and ``top-eco1-3``. With the twelfth
layout the channel's worst setup path is the one of release 1.1, 2 ps
better, and hold is 3 ps above release 1.1's; the ECO gives away no
setup or hold margin there. The mutants of release 1.2 were caught by the
released bench, those of the later releases by the bench with its ECO
patch.

Benches
-------

The bench's ECO patch (``eco/eco1/tb.patch``) adds the cases R5 to R9 of
the protocol models, a second form of R2 and of R3, a lone write in each
queue entry, the suspension's tWTR at three register settings, and prints
the waits of R1 and R4 as figures, on which the ECO's configuration sets
goals at the specification's bounds. On the patched RTL every channel run
passes, in sign-off's bench check and by hand at seed 1:

==========  =================================================  =================================================
Run         Patched RTL                                        Released RTL (``make eco1-bench-frozen``)
==========  =================================================  =================================================
workload    pass, 1,093 MB/s, 99.8% page hits                  pass, 1,093 MB/s
crit        pass, critical reads at most 4 cycles, R6 4         fail, R6 12 cycles beyond DRAM timing
dr01        pass, R1 34 cycles (bound 2,668), R5 3              fail, R5 25 cycles beyond DRAM timing
dr07        pass, R4 34 cycles (bound 603), R3 70 and 61        fail, R3's second form not written in 2,000
                                                                cycles, 2,018 after arrival (bound 603)
others      pass (b2b, ecc, regs, random, refresh)             pass
==========  =================================================  =================================================

``make eco1-bench-frozen`` requires exactly this split; on the patched RTL
(its faulty input) it fails, since all nine runs pass there. The queue-depth
sweep on the delivered RTL and bench gave 1,093 MB/s at depths 8, 16 and
24. The channel's mutants leave one survivor, the queue entries' epoch bit
without a reset, which the bench's README argues no run can tell apart. The
top's bench is unchanged apart from its README. Its survivors stay: four
argued unreachable under the channel's interface; port 1's ``wr_clear``,
whose mutant in the check's own netlist reaches only the clear's term in
``wr_full``, a form that passes every run and is argued equivalent (a copy
of the RTL with the whole clear held at 0 fails ``ctl_reset``); and, in
release 1.3's run, bit 2 of port 0's ``out_wr`` in its increment, which is
equivalent and which the check proved so in the later runs.

After release 1.4 the bench patch gained a case for each of design review
E-2 (in ``dr01``) and E-3 (in ``crit``), built from the review's cases.
Each was run by hand on the patched RTL and on a copy without its fix, at
seed 1:

=====  ==================================================  ======================================
Case   Copy without the fix                                Patched RTL
=====  ==================================================  ======================================
E-2    miss, 11 cycles beyond DRAM timing (one of ten      2 cycles
       arrival offsets; 11, 11 and 14 at seeds 2 to 4)
E-3    miss, 7 cycles (three of four samples)              4 cycles
=====  ==================================================  ======================================

The case of E-2 fails if none of its ten arrival offsets puts the aged
read's READ in the cycle that the fault needs, so a change of the timers
shows up as a failure rather than as a quiet pass. The same change stops
the suspension tWTR phase from judging a READ that a refresh held back,
which had failed ``crit`` at seed 4 (62 clocks after the WRITE, with a
refresh between them). All nine runs pass at seed 1 with the five figures
unchanged, and ``crit`` and ``dr01`` pass at seeds 2 to 6.

On the commit of these cases (``f2cdcf4``), ``signoff run --only
lock,design,bench,coverage,mutants,goals`` and ``--only
lock,design,bench,gatesim,size,goals`` of the channel's ECO configuration
passed the bench (13 of 13), coverage (98.7% of lines, 96.2% of
branches), mutants (29 of 30 and 20 of 20, the epoch bit surviving as
before) and gate-level simulation (18 of 18), and the four bench goals.
The fifth goal, the die area, has no figure in a run without the layout
checks, so ``goals`` stopped there both times; the layout is that of
release 1.4. ``make eco1-bench-frozen`` still gives its split (``crit``,
``dr01`` and ``dr07`` fail on the released RTL, the other six pass). No
whole or release run has judged the bench with these cases.

Not seen to fail: the checks of R7 and R8, whose phases pass on the released
RTL and on copies of the patched RTL with their causes put back. The R2
check fails only on a copy without the suspended start of a drain.
