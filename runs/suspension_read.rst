The suspension's read burst: younger reads no longer hold back the read that a suspension serves (channel-route-8 to -11, top-route-17 to -19)
==============================================================================================================================================

With the oldest write past the age limit, a critical read R that needed a
row change in the old write's bank could wait for as long as younger
critical page hits of another bank kept arriving. The pick grants the
oldest ready critical read, so each younger hit issued while R waited for
its PRE and ACT. Any critical read's READ set ``suspend_read_q``, which
ended the suspension, the burst then owed had to be the old write's own,
and its PRE and ACT reopened the write's row in R's bank. The next younger
hit started the round again, one every 13 cycles.

Repair
------

``bf8bc3a``: while a critical read waits, only a READ of the oldest queued
critical read that is unblocked and has return room sets
``suspend_read_q``. Younger critical page hits may still issue while R
changes rows, but the suspension lasts until R's own READ, and the old
write still gets one burst per suspension.

``a3e594d``: deriving the Wait bounds again through that pick left a gap
for urgent reads. While an aged or promoted read waited and no critical
read did, any read burst ended the suspension, so a read that blocks a
write could end it while the urgent read changed rows, and no bound on the
urgent read's wait could be derived for every legal register value. The
rule now covers them: only a READ of the read that the suspension serves
first ends it, the oldest waiting critical read, or else the oldest
waiting urgent read (``served_first``). The pick model follows both steps
(``RTL_SUSPEND_OLDEST_CRIT``) and finds the first fault only in a new
two-bank configuration, ``rtl_banks`` (Protocol models, R10).

Bench
-----

The phase "owed passed" of the channel bench's run ``owed`` had measured
R and not judged it. It now judges R by the interface description's rule,
at most 6 cycles beyond DRAM timing from the commands up to the owed WRITE
that it met, lets 60 younger reads run on after R's READ, and requires one
burst of the old writes for every two younger READs. Every critical read
of the owed phases is held to the owed-burst bound, also one that a
younger read passed. Seed 1, ``CQ_DEPTH`` 8:

=================================  ==========================  ==========================
Phase "owed passed"                RTL before ``bf8bc3a``      RTL of ``bf8bc3a``
=================================  ==========================  ==========================
younger READs ahead of R           60, 60, 60                  3, 3, 3
R beyond DRAM timing               782, 782, 782 cycles        3, 3, 3 cycles
old writes' bursts, 60 younger     59, 59, 59                  57, 57, 57
READs
verdict                            fails (6 cycles)            passes
=================================  ==========================  ==========================

On a copy of the repaired RTL whose suspension never ends for an aged
write, the check on the writes failed with 28 bursts during the 60 younger
READs of each trial. Run ``dr01`` gained case R11 for the urgent read (an
aged ordinary read of bank 0 under alternating writes of banks 0 and 1 and
reads that block the bank 1 writes, tRCD at 20 clocks): 86 cycles on the
RTL of ``bf8bc3a`` and 36 on that of ``a3e594d``, against a bound of 3,564.
The traffic did not keep the hold-back up, so that check has not been seen
to fail and the fault is reasoned only. ``make owed-depth-sweep`` at ``ad5c4f5`` passed at depths 8 and 24 with the
other owed phases as before (184 and 920 cycles), and the page-hit stream
held 1,093 MB/s at depths 8, 16 and 24.

Bounds
------

The owed-burst bound drops its condition that no younger critical read
arrives. Working it through the repaired pick found two costs that it had
left out: a younger READ in the cycle before R's own delays it by one
cycle, and each critical read that arrives before the owed WRITE holds the
write's bank for up to two cycles (design review, Suspension review, P-2
and P-3). The bound is now 826 cycles at depth 8 (was 771), 3,884 at 16
and 8,481 at 24. The Wait bounds now count the reads that can refill a
drain (P-4 and P-5): the oldest write 3,380 cycles and any request 33,458
at depth 8 and an age limit of 16 (were 603 and 2,668).

Layouts
-------

The first layout of ``bf8bc3a`` (``channel-route-8``, with ``top-route-17``
on it) passed the channel's sign-off at ``079e09b`` with +0.379 ns of setup
and +0.089 ns of hold, and the top's run was stopped, after 10 checks had passed, when the rule grew.
The first layout of ``a3e594d`` (``channel-route-9``) then failed setup in
the flow's own final view::

    u_ring.frame_data[14] (ring_clk) to u_regs.cfg_ecc_inject[5] (ctl_clk), max delay 7.143 ns: -0.317 ns at slow

The shift pass of the ECO had put 17 hold buffers on that crossing, 943 in
all. In shift both clocks come from one test clock and the crossing is
timed against the window that the top may deliver between them, while in
func it is a path of one ``ctl_clk`` period, which the shift pass does not
time. The ECO now ends with a pass under the functional constraints that
repairs setup alone and takes out no buffer. With a margin of 0.1 ns
(``channel-route-10``) sign-off's slack read +0.057 ns, with 0.3 ns
(``channel-route-11``, 7 cells resized) +0.285 ns, and shift hold stayed at
+0.097 ns.

The top laid out on that channel (``top-route-18``) failed sign-off's
setup by one endpoint, and its run was stopped::

    fail setup/func/slow_1p08V_125C: -0.108 ns (at least 0), scan_in[14] to u_ch2/scan_in[2]; 1 of 33476 endpoints miss, by 0.108 ns in all

The flow's own view of that layout read +0.286 ns. The path is about 4 ns
of buffered wire from the west edge to the third channel, and sign-off's
extraction, with the capacitance 12% up at slow, reads such paths about
0.4 ns slower than the layout session. The top's pass that repairs func
setup after the shift session now works to a margin of 0.5 ns (33 cells
added, ``top-route-19``), and ``--only slack,electrical`` then gave setup
+0.199 ns and hold +0.088 ns. The recorded runs, against the layouts
before the repair:

=================================  ===========================  ===========================
Figure                             ``channel-route-7``,         ``channel-route-11``,
                                   ``top-route-16``             ``top-route-19``
=================================  ===========================  ===========================
channel setup at slow              +0.122 ns                    +0.285 ns
channel hold at fast               +0.093 ns                    +0.097 ns
channel logic cells                25,314                       25,372
channel cell area                  734,863 um2                  733,840 um2
channel mutants                    29 of 30, 20 of 20           28 of 30, 20 of 20
top setup at slow                  +0.081 ns                    +0.199 ns
top hold                           +0.057 ns                    +0.088 ns
top logic cells                    38,668                       38,668
top cell area                      1,613,597 um2                1,584,222 um2
=================================  ===========================  ===========================

The channel's worst setup path is the crossing from the ring node's frame
registers into the channel registers, as before (``u_ring.frame_data[14]``
to ``u_regs.cfg_ecc_inject[13]``). The channel's second mutant survivor,
the queue entries' epoch bit without its reset, is the one that the bench
README argues equivalent since release 1.4.

Sign-off's verdicts, ``signoff run --record`` of the channel at ``9c418d1``
(15 minutes with 8 jobs) and of the top at ``2c2317b`` (112 minutes)::

    SIGNOFF PASS dmc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS trowel_dmc: 30 passed; not applicable: frozen, rebuilt, faults, record

``make checks`` at ``9c418d1`` then gave 6 passed and 2 failed:
``crit_read_owed``, the listed miss of design review E-1, and the clock
check, whose reorder SRAM group came out 10 ps beyond its tolerance::

    FAIL schedule rob_sram slow: 16 sinks at -1.160 to -1.126 ns, plan -1.00, worst 160 ps from plan at g_rob[1].u_rob.g_sram[3].u_sram.u_macro/A_CLK, tolerance 150 ps
    PASS schedule command_register slow: 164 sinks at +0.013 to +0.113 ns, plan +0.10, worst 87 ps from plan at u_ch3/u_sched.cmd_block[2]$_DFF_PP0_/CLK, tolerance 150 ps
    PASS hold_area trowel_dmc: 15377 hold buffers, 115604 um2 of 1584222 um2 of standard cells (7.30%), limit 10%
    PASS setup func slow: worst slack 0.285 ns, total negative 0.000 ns, 0 endpoints below zero
    PASS hold shift fast: worst slack 0.047 ns, total negative 0.000 ns, 0 endpoints below zero

In ``top-route-16`` the same group was 118 ps from plan. The flow's clock
record after the top's last ECO pass puts the two SRAM branches 0.12 and
0.15 ns below their targets, and the ECO sets the clock branches only
before its repair passes, so nothing brings them back after the setup
pass. The miss stands in the pending list. ``make handoff-views
check-handoff`` on these layouts gave 154 passed, 0 failed.

Not run or not checked: a bench run that builds the refill of the oldest
write's drain (the Wait bounds' new terms are derived only); a lasting
hold-back of R11 on the RTL before the rule; the pick model's latency
check with both banks, which fails on a fault that the RTL no longer has
(Protocol models); the whole ``make model-faults``; a release run of these
layouts; density.
