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
wires.

Four layouts came before this one, each on the same released database:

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
patch with the page-hit hold registered (this one)      +0.108
======================================================  ==================

The new logic lies in x 564 to 764 um and y 164 to 520 um of the channel,
where the pick and the queue's fields already were, and its mean distance
to the farthest pin that it drives or reads is 76 um.

Cells against the released layout (``build/eco1/dmc_channel/pnr/eco_cells.txt``,
fillers left out):

========  =====  ============================================================
Change    Cells  What
========  =====  ============================================================
added     1,200  771 logic cells and 8 registers of the patched netlist, 251
                 buffers of the placement, 170 repair cells (mostly hold)
removed   346    267 cells of old logic, 79 old hold buffers on paths that
                 the patch made longer
resized   89     repair
moved     45     40 legalized again after a resize, 5 moved by repair
========  =====  ============================================================

Sign-off
--------

One ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
``cfac882`` with an empty build folder rebuilt both released levels from the
RTL of the freeze, ran the ECO stage on the released channel, and signed
off both ECO configurations. The ECO's channel DEF came out bit for bit as
in the working tree (md5 ``90c99851``), so the ``[frozen]`` except list,
written by ``eco/eco1/frozen_except.py`` from the stage's cell list, held.
The channel's run (``channel-eco1-1``) ran DRC with all of the kit's rules::

    PASS  frozen       6 of 6 items passed, 216 s
            note: placement: frozen.except allows 391 changes
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  rtl          7 of 7 items passed, 924 s
    PASS  drc          3 of 3 items passed, 2400 s
    SIGNOFF PASS dmc_channel_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The top's run (``top-eco1-1``) timed the released top with the ECO's
channel views, each corner extracted at its own RC, and ran DRC on the GDS
merged with the patched channel with the kit's main rules
(``decks.extra_rules`` is false in the top's ECO configuration)::

    PASS  frozen       2 of 2 items passed, 126 s
    PASS  slack        45 of 45 items passed, 1181 s
    PASS  drc          3 of 3 items passed, 2957 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    SIGNOFF PASS trowel_dmc_eco1: 31 passed; not applicable: rebuilt, faults, record

The top's worst setup path is unchanged (+0.609 ns, inside the reorder
buffer). Its worst hold path is still an input of a channel at fast in
shift (``dfi2_rddata_w1[4]`` into ``u_ch2``), now +0.080 ns against +0.060
ns with the released views. The change of extraction alone moved little:
the released channel's views written the new way, each corner at its own
RC, moved the top's worst hold by 0.2 ps (+0.0602 to +0.0600 ns) and its
setup not at all (run ``top-corner-views-1``, ``--only slack``), so the
rest of the 20 ps comes from the patched channel's own input paths.

Worst paths of the ECO's channel in sign-off:

====================  =======  ==================================================================
Mode, corner, check   Slack    Path
====================  =======  ==================================================================
func slow setup       +0.108   ``u_queue.write_q[3]`` to ``u_queue.hit_q[3]``, through the new rank
func slow hold        +0.250   ``req_row[10]`` to ``u_ingress.req_row_q[10]``
func fast hold        +0.103   ``u_wbuf.write_word[49]`` to the write-buffer SRAM ``u_sram_high``
shift slow hold       +0.253   ``req_row[10]`` to ``u_ingress.req_row_q[10]``
shift fast hold       +0.103   ``u_wbuf.write_word[49]`` to ``u_sram_high``
====================  =======  ==================================================================

Before and after, both on the kit's cell Liberty (release 1.1's own
sign-off, on the platform's older copy, gave +0.374 and +0.108 ns):

==========================  ===================  ===================
Figure                      release 1.1          ECO 1
==========================  ===================  ===================
channel setup, ns           +0.228               +0.108
channel hold, ns            +0.098               +0.103
channel cell area, um2      732,060              739,544
channel logic cells         24,721               25,278
channel registers           7,391                7,399
channel power, mW           30.06                30.34
channel IR drop             0.037%               0.038%
channel hold buffers        3.00%                3.06%
mutants caught              28 of 30, 19 of 20   28 of 30, 18 of 20
coverage, lines, branches   98.7%, 96.1%         98.7%, 96.2%
top setup, ns               +0.609               +0.609
top hold, ns                +0.060               +0.080
==========================  ===================  ===================

The ECO gives away 0.12 ns of the channel's setup margin. Its worst paths
run through the pick's new rank, whose logic sits in the released
placement's gaps with every other cell locked. The seven layouts above were
each a different, reasoned attempt; more margin needs a change of the path
logic or of the skew schedule, which a frozen placement cannot take. The
hold-buffer share moved from 3.00% to 3.06%.

Wait figures. The channel bench's runs on the patched RTL, with the
released bench (its ECO patch was not ready for this run): R1 34 cycles
(``dr01``), R3 70 and R4 31 cycles (``dr07``) at an age limit of 16, the
critical reads of ``crit`` at most 4 cycles, 1,093 MB/s at queue depths 8,
16 and 24. On the frozen RTL the same runs gave R1 34, R3 78 and R4 34
cycles. The bench prints them as text lines, not as figures, so the ECO's
configuration has no goals on them yet.

Not done in this run. The bench's own ECO patch (better tests for the
surviving mutants, traffic for R2 and R3, the R5 to R9 cases, wait
figures at the specification's bounds) is not in it, so the mutants that
survive are the released ones and one of the ECO's logic
(``|(older_row & live_write)`` inverted in ``u_queue.oldest_write``), as
the mutants check lists them.
