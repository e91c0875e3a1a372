Short resets and the owed burst: RTL repairs and new layouts (channel-route-6 and -7, top-route-14 to -16)
==========================================================================================================

Three faults of release 1.4 were found at the ports. A ``ctl_rst_n`` pulse
of one or two ``ctl_clk`` cycles left each port's AR and AW crossing one
entry ahead, so writes after the reset landed at stale addresses with OKAY.
A register-domain reset shorter than about 100 ns made each ring node
perform its last register access again. And after the write burst owed
between two suspensions, the drain picked one more command before it
suspended for a waiting critical read, 9 cycles beyond DRAM timing.

Causes and repairs
------------------

The reader of each crossing cleared only on the writer's reset as its own
clock saw it. A reader reset briefly left its clear before the writer had
cleared its pointer, saw the old write pointer, loaded a stale head and
stepped past it. The same one-sided clear served the W crossing, the commit
counts, the reorder buffers and the dispatch. ``dmc_reset_link`` now gives
each side a request, set by its own reset and held until the other side
acknowledges it. Each side holds its end of every shared crossing clear
until both handshakes have come and gone, so both ends are clear before
either restarts, for a reset of any length. Every clear between
``ctl_clk`` and ``fab_clk`` at the top takes its hold.

The ring node's register side cleared its toggles and absorbed changes for
three of its own cycles, while the ring side cleared its request toggle only
after it had seen the register side down through two ``ring_clk`` flops,
late or never. The node now uses the same link between ``ring_clk`` and its
register clock.

The suspension for a critical read that already waited took effect two
cycles after the owed WRITE's pick, because ``suspend_allowed_q`` returns
only in the cycle after ``issue_write``. The owed burst's own pick now
starts the suspension (one OR gate after ``issue_write``), for the aged
oldest write's owed burst as well.

Benches
-------

The new cases (top bench runs ``short_reset``, ``ctl_reset`` and
``fab_reset``, channel bench run ``owed``) were run by sign-off's bench
check on both RTLs (``--only lock,design,bench``):

=================  =======================================  ==========================
Run                Release 1.4 RTL                          Repaired RTL
=================  =======================================  ==========================
``short_reset``    fails: 4 of 5 checked pulses reach the   passes
                   fault
``ctl_reset``      fails: 7 of 8 register pulses            passes
``fab_reset``      fails: 7 of 12 register pulses           passes
``owed``           fails: 9 cycles beyond DRAM timing at 2  passes, at most 2 cycles
                   of 5 and 6 of 7 offsets
every other run    passes                                   passes
=================  =======================================  ==========================

First failures on the release 1.4 RTL::

    fail run/test=owed: ... owed burst A: critical read after the owed WRITE of a drain 9 cycles beyond DRAM timing, 6 allowed
    fail run/test=ctl_reset: BENCH FAIL: register pulse 0 (ctl_rst_n 42.86 ns, ...): hop 2 ...
    fail run/test=fab_reset: BENCH FAIL: register pulse 0 (fab_rst_n 10.0 ns, ...): hop 0 register 0x04 reads 0x00000003, reset value 0x00000008
    fail run/test=short_reset: BENCH FAIL: ctl pulse 0 (group 0, 7.14 ns, 0.60 ns after a fab_clk edge, ...): WRITE on channel 2's DFI at byte address 0x02580910, which no write of these cases accepted after the last ctl_rst_n pulse names

The short ``fab_rst_n`` pulses at the end of ``fab_reset`` (4.3 to
23.7 ns, with requests in the first cycle after the release) do not fail
on release 1.4. They fail only on a copy whose ``ctl_clk`` side samples
the raw reset, so for that direction the case was seen to fail on a planted
fault, not on the released RTL.

The ``owed`` run also measures, without judging it, the reads that arrive
while a drain owes its write burst, by the specification's own rule (DRAM
timing from the commands up to *a* + 2). At seed 1, 176 of its 1,500
critical reads met an owed burst, and the worst was 15 cycles beyond DRAM
timing on both RTLs (seeds 2 to 5: 15 each on the repaired RTL; at a queue
depth of 24, 20 on release 1.4 and 17 repaired). Measured from the owed
WRITE instead, the worst is 9 to 10 cycles on release 1.4 and 2 to 3
repaired. The repair therefore removes the extra command after the owed
WRITE, and the wait for the owed burst itself remains (design review E-1).
The measure counts a burst as owed only when a WRITE came before the
suspension's READ, so reads that wait in a drain that started suspended are
left out of the figure.

Layouts
-------

With ECO 1 taken into ``rtl/``, both levels are laid out from the RTL by
the flow, without ECO stages. The first layout of the repaired RTL
(``2e86e2c``, runs ``channel-route-6`` and ``top-route-14``) passed sign-off
at the channel, but the project's clock check failed on it::

    FAIL schedule command_register slow: 41 sinks at -0.078 to +0.155 ns, plan +0.10, worst 178 ps from plan at u_sched.cmd_addr[8]$_DFF_PP0_/CLK, tolerance 150 ps

The group's mean was 2 ps from its plan. The clock script had sized the
delay cells on all of the group's leaf nets together, so the spread between
the leaves stayed in the offsets. From ``2460363`` each leaf's delay cell is
sized again for its own sinks, which on the flow's parasitics took the
group from 173 ps to 68 ps from plan at worst. The top's run of
``top-route-14`` was stopped during the kit's extra DRC rules, since the
channel had to be laid out again.

The top of ``top-route-15``, on the channel of ``channel-route-7``, then
failed sign-off's setup at slow, and its run was stopped::

    fail setup/func/slow_1p08V_125C: -0.51383 ns (at least 0), u_dispatch.send_chan[1][1]$_DFFE_PP0P_/Q to u_dispatch.g_channel[2].beat[33]$_DFF_P_/D; 8 of 33476 endpoints miss, by 2.251 ns in all

All eight endpoints are beat registers of the dispatch for channel 2. The
top's repair in scan shift had put three hold buffers at their D pins for
the W crossing's path, which in shift is a path of one test clock. The
shift constraints do not time the functional path that shares that pin,
and no later session timed it: the flow's own func setup after the shift
session read -0.386 ns. From ``ef7d8a4`` the top's ECO repairs setup in
func once more after the shift session (``flow/trowel_dmc/eco_setup.tcl``,
28 cells added), which gave +0.184 ns in the flow's view, and ``top-route-16``
passed the timing checks.

The recorded runs of the delivered layouts, against release 1.4:

=================================  ===========================  ==========================
Figure                             Release 1.4                  ``channel-route-7``,
                                   (``channel-eco1-4``,         ``top-route-16``
                                   ``top-eco1-3``)
=================================  ===========================  ==========================
channel setup at slow              +0.230 ns                    +0.122 ns
channel hold at fast               +0.101 ns                    +0.093 ns
channel logic cells                25,278                       25,314
channel cell area                  740,023 um2                  734,863 um2
top setup at slow                  +0.609 ns                    +0.081 ns
top hold                           +0.080 ns                    +0.057 ns
top logic cells                    38,543                       38,668
hold buffers, channel and top      3.06% and 7.65%              2.33% and 9.58%
command register, worst sink       135 ps from plan             75 ps from plan
=================================  ===========================  ==========================

The channel's worst setup path is again the crossing from the ring node's
frame registers into the channel registers (``u_ring.frame_data[4]`` to
``u_regs.cfg_ecc_inject[1]``), as in release 1.1; the worst path inside
``ctl_clk`` has +0.649 ns. Sign-off's verdicts::

    SIGNOFF PASS dmc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS trowel_dmc: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's run took 118 minutes, most of it in the two longest decks of the
kit's extra DRC rules, which run on one core each. ``make checks`` ran on
the final layouts meanwhile and gave 6 passed, 2 failed: ``crit_read_owed``
(the miss above) and ``ir_split``, which found no top report yet and passed
when run after the top's run (channel 0.035% plus top 0.180% on VDD)::

    FAIL crit_read_owed: 15 cycles beyond DRAM timing, limit 6: a critical read that arrives while a drain owes its write burst waits for it (design review E-1)
    PASS schedule command_register slow: 164 sinks at +0.067 to +0.175 ns, plan +0.10, worst 75 ps from plan at u_ch1/u_sched.cmd_block[3]$_DFF_PP0_/CLK, tolerance 150 ps
    PASS hold_area trowel_dmc: 19429 hold buffers, 154512 um2 of 1613597 um2 of standard cells (9.58%), limit 10%
    PASS setup func slow: worst slack 0.081 ns, total negative 0.000 ns, 0 endpoints below zero
    PASS hold shift fast: worst slack 0.029 ns, total negative 0.000 ns, 0 endpoints below zero


Not run or not checked: the top's new cases in the four-state simulator
(the channel's ``owed`` run passes there); the short ``fab_rst_n`` pulses
against a failure of release 1.4 (see above); a release run of these
layouts; density. The ring node's link has a gap found by reasoning and not
run: a second register-domain reset within the last three or four
``ring_clk`` cycles of the first one's handshake can be missed by the ring
side, so that an access arriving during it is performed after it instead of
being answered with the error bit.

