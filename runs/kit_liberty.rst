Sign-off on the kit's cell Liberty (channel-kitlib-1, top-kitlib-1)
==================================================================

Synthesis, the layout flow, the flat timing check and the hand-off views
all read the kit's standard-cell Liberty (revision 0.1.4), but the sign-off
command, left to its defaults, read the layout platform's copy (revision
0.1.3). On the channel's worst path the kit's revision is 0.15 ns slower
(closure record, worst channel setup path). A block is signed off on the
library it was built with, so both levels' sign-off settings
(``signoff/dmc_channel.common.toml``, ``signoff/trowel_dmc.common.toml``,
which the released configurations and the ECO's include) now name the
kit's Liberty of each corner under ``[[corner]]``.

The released layouts of release 1.1 (``channel-route-5``, ``top-route-13``,
rebuilt bit for bit on this machine: final databases md5 ``e3c3f2a3`` and
``b828ca3b``) were timed again with the new corners by
``signoff run ... --only timing``. Both levels pass every timing check
(slack: 39 of 39 items at the channel, 45 of 45 at the top). The command's log confirms the library::

    set ::so::libs [list ".../libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...
    figures: period_ns=7.1428 setup_slack_ns=0.22756 hold_slack_ns=0.098168 timed_endpoints=35120

==========================  ======================  ======================
Worst slack, ns             platform Liberty 0.1.3  kit Liberty 0.1.4
==========================  ======================  ======================
channel setup (func, slow)  +0.374                  +0.228
channel hold                +0.108                  +0.098 (fast)
top setup (func, slow)      +0.747                  +0.609
top hold                    +0.093                  +0.060 (shift, fast)
==========================  ======================  ======================

The worst paths with the kit's library:

====================  =======  ==========================================================================
Mode, corner, check   Slack    Path
====================  =======  ==========================================================================
channel func slow     +0.228   ``u_ring.frame_data[12]`` to ``u_regs.cfg_ecc_inject[2]`` (ring_clk to ctl_clk)
channel func fast     +0.098   hold, ``u_wbuf.write_word[57]`` to the write-buffer SRAM ``u_sram_high``
channel shift fast    +0.098   hold, the same SRAM input
top func slow         +0.609   ``g_rob[0].u_rob.g_place[1].live_q`` to ``g_rob[0].u_rob.write_data[75]``
top func fast         +0.085   hold, ``dfi2_rddata_w1[10]`` into ``u_ch2``
top shift fast        +0.060   hold, ``dfi2_rddata_w1[10]`` into ``u_ch2``
====================  =======  ==========================================================================

Nothing missed, so the frozen flow was left as it is. The worst channel
path is the 0.15 ns that the closure record traced to the library
revision, and the top's worst hold path is an input of a channel, timed
by the channel's Liberty view at the fast corner. The ECO's sign-off runs
use the same corners.
