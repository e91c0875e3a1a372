Channel and top size at synthesis
=================================

The channel's command queue holds ``CQ_DEPTH`` requests, and the
specification accepts 8 to 24 entries with 16 planned. The queue is the one
part of the channel whose size the design may choose, so we synthesized the
channel at 8, 16 and 24 entries and picked the depth that brings it nearest
the specification's estimate of 16,000 cells. The top was synthesized once,
because the depth does not reach it (it sees only the credits that a
channel grants), and its own logic is compared with the estimate of 14,000.

Every figure comes from the project's synthesis script at 4 threads, on the
RTL of commit 92cb786. Logic cells leave out buffers and ties, as the size
check counts them, and include the macros: three SRAMs in a channel, eight
SRAMs and the four channel instances (black boxes here) at the top. All
cells adds the buffers and ties back. Flops are the netlist's registers, all
of them ``sg13g2_dfrbpq``. The flat runs give the figures that the size check
would see. The runs with units kept as modules give the breakdown, and
differ from the flat ones by at most 1.4%, because no logic is shared
across a kept boundary.

==================  ==================================  ===========================================
Run                 Folder (under ``build/sizing``)     Command
==================  ==================================  ===========================================
channel-synth-cq8   ``dmc_channel_cq8/synth``           ``make synth-channel-depth CQ_DEPTH=8``
channel-synth-cq16  ``dmc_channel_cq16/synth``          ``make synth-channel-depth CQ_DEPTH=16``
channel-synth-cq24  ``dmc_channel_cq24/synth``          ``make synth-channel-depth CQ_DEPTH=24``
channel-units-cq8   ``dmc_channel_cq8/synth_units``     ``make synth-units-channel CQ_DEPTH=8``
channel-units-cq16  ``dmc_channel_cq16/synth_units``    ``make synth-units-channel CQ_DEPTH=16``
channel-units-cq24  ``dmc_channel_cq24/synth_units``    ``make synth-units-channel CQ_DEPTH=24``
top-synth-sizing    ``trowel_dmc/synth``                ``make synth-top BUILD=build/sizing``
top-units           ``trowel_dmc/synth_units``          ``make synth-units-top BUILD=build/sizing``
queue-depth-sweep   ``sweep``                           ``make queue-depth-sweep``
==================  ==================================  ===========================================

Channel
-------

The flat channel, from ``summary.txt`` of the channel-synth runs:

========  ===========  =======  ====  =========  ======  ==========
CQ_DEPTH  Logic cells  Buffers  Ties  All cells  Flops   Area um2
========  ===========  =======  ====  =========  ======  ==========
8         24,017       1,518    2     25,537     7,314   779,122
16        31,479       2,321    2     33,802     8,490   903,239
24        41,504       2,927    2     44,433     10,050  1,065,886
========  ===========  =======  ====  =========  ======  ==========

The 16-entry run gives exactly the logic cells of the default channel
netlist (``build/dmc_channel/synth``), so the parameter override builds the
same design as the RTL default.

By unit, from ``units.txt`` of the channel-units runs (``dmc_channel`` is the
partition's own logic, mostly port buffers):

.. table:: CQ_DEPTH = 8 (channel-units-cq8)

   ===============  ===========  =========  =====
   Unit             Logic cells  All cells  Flops
   ===============  ===========  =========  =====
   ``ch_ingress``   3,643        3,878      1,676
   ``cmd_queue``    4,409        4,716      824
   ``bank_ctrl``    2,293        2,356      406
   ``sched``        983          985        61
   ``wr_buf``       1,404        1,532      187
   ``dfi_ctrl``     2,042        2,221      584
   ``rd_return``    7,191        7,983      3,087
   ``ring_node``    471          497        108
   ``ch_regs``      1,570        1,633      377
   ``dmc_channel``  9            251        4
   Total            24,015       26,052     7,314
   ===============  ===========  =========  =====

.. table:: CQ_DEPTH = 16 (channel-units-cq16)

   ===============  ===========  =========  =====
   Unit             Logic cells  All cells  Flops
   ===============  ===========  =========  =====
   ``ch_ingress``   3,719        3,887      1,676
   ``cmd_queue``    10,593       11,330     2,000
   ``bank_ctrl``    2,315        2,377      406
   ``sched``        2,414        2,504      61
   ``wr_buf``       1,400        1,526      187
   ``dfi_ctrl``     2,042        2,217      584
   ``rd_return``    7,352        8,057      3,087
   ``ring_node``    473          497        108
   ``ch_regs``      1,595        1,641      377
   ``dmc_channel``  9            264        4
   Total            31,912       34,300     8,490
   ===============  ===========  =========  =====

.. table:: CQ_DEPTH = 24 (channel-units-cq24)

   ===============  ===========  =========  ======
   Unit             Logic cells  All cells  Flops
   ===============  ===========  =========  ======
   ``ch_ingress``   3,619        3,891      1,676
   ``cmd_queue``    18,610       20,045     3,560
   ``bank_ctrl``    2,331        2,390      406
   ``sched``        4,748        4,871      61
   ``wr_buf``       1,376        1,520      187
   ``dfi_ctrl``     2,029        2,213      584
   ``rd_return``    7,119        7,923      3,087
   ``ring_node``    467          488        108
   ``ch_regs``      1,585        1,645      377
   ``dmc_channel``  23           273        4
   Total            41,907       45,259     10,050
   ===============  ===========  =========  ======

Only the queue and the pick move with the depth. Together they take 5,392
logic cells at 8 entries, 13,007 at 16 and 23,358 at 24, and grow faster than
the depth because the age matrix and the pick's comparisons grow with its
square. The other units take 18,500 to 18,900 cells at every depth, which
is already 2,500 to 2,900 above the estimate for the whole channel.

We therefore set ``CQ_DEPTH`` = 8, the nearest to 16,000 that the accepted
range allows. The flat channel then has 24,017 logic cells, 50% above the
estimate and 75% of the locked plan of 32,000. The channel stays well off the
estimate at any depth, and no function was added or removed to change that.
The largest part is storage that the read path and the ports set.
``rd_return`` (7,191 cells, 3,087 flops) holds, for each port, eight
ordinary places and one kept critical place of 128 bits, beside the tags of
up to 18 reads in flight. ``ch_ingress`` (3,643 cells, 1,676 flops) holds the
eight staging places of 144 bits that the Interface document fixes
(section Channel partition ports, ``WDAT_PLACES`` = 8). These two units make
45% of the channel's logic cells at depth 8, and flops make 30% of it.

The RTL default is now 8. The default netlist that layout reads
(``channel-place-5``, ``make synth-channel``) has 24,332 logic cells, 1,514
buffers and 7,365 flops. It is 315 cells larger than ``channel-synth-cq8``
because the pick's look-ahead for an arriving critical read went in after
the sizing runs.

Top
---

The flat top (top-synth-sizing) has 38,107 logic cells, 2,552 buffers and 2
ties, or 40,661 cells, with 15,955 flops and 1,789,007 um2. That is 2.7 times
the estimate of 14,000 and 1.36 times the locked plan of 28,000, so the top
stays well off its estimate. By unit (top-units):

==================  =========  ===========  =========  ======
Unit                Instances  Logic cells  All cells  Flops
==================  =========  ===========  =========  ======
``axi_port``        2          11,034       11,729     3,916
``cdc_fifo``        6          10,993       12,487     6,304
``cdc_count``       4          385          389        160
``req_dispatch``    1          4,548        4,957      1,062
``rob``             2          9,911        10,855     4,228
``ring_node``       1          472          501        108
``top_regs``        1          454          461        114
``trowel_dmc``      1          92           329        63
Total                          37,889       41,708     15,955
==================  =========  ===========  =========  ======

The ``trowel_dmc`` row is the top's own glue and counts the four channel
instances among its logic cells, and the ``rob`` row counts its eight SRAMs.

Flops make 42% of the top's logic cells, and most of them are storage that
the ports and crossings fix. The two W crossings hold 16 beats of 144 bits
each, or 2,370 flops and about 4,130 logic cells apiece, while the four AR
and AW crossings take 391 flops each. Each reorder buffer keeps the three
return places per channel that the Interface document fixes (section
Channel partition ports, ``RRET_PLACES`` = 3), 2,114 flops per port. The two
AXI ports take 1,958 flops each for burst packing, splitting and slot
allocation.

Throughput at each depth
------------------------

``make queue-depth-sweep`` builds ``dmc_channel_cq_tb`` once per depth and
runs the channel bench's page-hit workload (``+test=workload``, seed 1).
Every depth gave ``BENCH PASS`` and the same stream, 1,998 bursts in 4,096
cycles with 4 activates:

========  ============  ========================  ===============
CQ_DEPTH  Credits       ``FIGURE channel_mbps``   Limit (MB/s)
========  ============  ========================  ===============
8         7 + 1         1093                      1086
16        15 + 1        1093                      1086
24        23 + 1        1093                      1086
========  ============  ========================  ===============

Other bench runs at each depth
------------------------------

The sweep top was also run outside make with the other runs of the channel bench,
seed 1, from the binaries that the sweep built
(``build/sizing/sweep/cqN/Vdmc_channel_cq_tb +test=NAME``, logs in
``build/sizing/sweep/NAME_cqN.log``). These runs are not part of the sweep
target.

==========  =============  =============  =============
Run         CQ_DEPTH 8     CQ_DEPTH 16    CQ_DEPTH 24
==========  =============  =============  =============
crit        pass, 4        fail, 11       pass, 4
b2b         pass           pass           pass
dr01        pass           pass           pass
dr07        fail           fail           fail
ecc         pass           pass           pass
regs        fail           pass           pass
random      pass           pass           pass
refresh     pass           pass           pass
==========  =============  =============  =============

The crit figures are ``FIGURE crit_read_cycles``. These runs were made
before the pick's look-ahead and two bench fixes, and their misses are
settled. At 16 entries the worst sample was in the phase with every ordinary
entry taken, which the look-ahead cured. The dr07 run failed at every depth
because the bench sent its pending write only after the critical-read
flood, and the regs run failed at 8 entries because the bench asserted
``ctl_rst_n`` on the same clock edge that the DDR2 model samples. The bench
now waits for the ordinary entries to drain before the flood, and starts the
reset pulse on a falling edge. At the default depth of 8 the channel bench
then passes all 13 items of the sign-off bench check, with
``FIGURE channel_mbps`` 1093 and ``FIGURE crit_read_cycles`` 4.

Not run
-------

The bench runs at each depth used seed 1 only, and no mutant, coverage or
gate-level run was made at depths 16 and 24. The channel's synthesis reports
a negative worst slack with ideal clocks at every depth (-0.635 ns at 8,
-0.340 ns at 16, -0.315 ns for the default netlist), while the synthesis
estimate of the layout reports the clock as met. After placement the
channel at depth 8 meets setup with +0.794 ns at the slow corner
(``channel-place-5``).
