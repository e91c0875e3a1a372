TROWEL-DMC specification
========================

TROWEL-DMC is the four-channel DDR2 memory controller of an automotive zonal
gateway, built in IHP SG13G2 and closed at 140 MHz at the slow corner
(1.08 V, 125 C). Two AXI4 ports on ``fab_clk`` feed four identical channel
partitions on ``ctl_clk``. Each channel drives one x16 DDR2 device at
560 MT/s through a DFI 3.1 PHY at a frequency ratio of 1:2. Safety cores use
port 0 and best-effort masters port 1, and a request is critical when its
AxQOS is at or above the port's threshold.

The ports, registers, DDR2 timing, ring protocol, ordering rules and reset
outcomes are given in the interface description (`Interface`_ below points
to it). This page covers the structure, the clocks, the floorplan and the
budgets that the implementation is held to.

Levels
------

=================  ===============  ====================================
Level              Module           Placed
=================  ===============  ====================================
top                ``trowel_dmc``   once
channel partition  ``dmc_channel``  four times, all R0, ``u_ch0`` to ``u_ch3``
=================  ===============  ====================================

The channel is hardened once and placed four times. It takes no parameter
from the top, so all four copies are the same layout. It contains a
parameter ``CQ_DEPTH`` for the command queue, which the plan put at 16
with 8 to 24 accepted. It is set to 8, the depth that brings the channel
nearest its planned size (the sizing record in ``runs/`` gives the counts),
and the page-hit stream holds 1,093 MB/s at 8, 16 and 24 alike.

Data flow
---------

A byte address selects a 16-byte burst (bits 3:0), a channel (bits 8:7), a
column burst (bits 12:9 and 6:4), a bank (bits 15:13) and a row (bits
28:16). Consecutive 128-byte blocks therefore rotate over the four
channels, and a sequential stream keeps a page open in every channel for
2 KB of that channel's data.

On a read, ``axi_port`` splits the AXI burst at 128-byte boundaries into
channel requests of 1 to 8 bursts and gives every burst a slot in the
port's reorder buffer. The request crosses into ``ctl_clk`` through the
port's AR crossing, and ``req_dispatch`` sends it to its channel when it
holds a queue credit for it. The channel queues it, opens the row, reads
the bursts and sends each one back on ``rret_`` with its slot number. The
reorder buffer writes the burst into its slot on ``ctl_clk``, and
``axi_port`` reads the slots in order on ``fab_clk``. The two-port SRAM of
the reorder buffer is the read data's clock crossing.

On a write, ``axi_port`` packs the W beats into 16-byte bursts with strobes
and passes them through the W crossing. ``req_dispatch`` sends the request
only when all of its bursts have crossed, then the bursts follow on
``wdat_``. The channel stores them in its write buffer with SEC-DED check
bits and acknowledges the request on ``wack_``. ``req_dispatch`` counts the
acknowledgements in AW order, and that count crosses back to ``fab_clk`` as
a Gray code, where the B response is sent once every channel request of the
burst has been acknowledged.

Inside a channel, ``sched`` picks one command per cycle, following the
rules of `Command pick`_ below. Reads and writes are served in batches. A
write drain starts when the queued write bursts exceed ``DRAIN_HIGH``,
when a read is blocked by a queued write to its burst, when no read is
ready and writes wait, when the oldest write has waited
``WRITE_AGE_LIMIT`` cycles, when no write-buffer block is free, or when
writes hold three quarters of the queue's entries. The last trigger keeps
short writes below the watermark from filling the queue and letting reads
in one entry at a time. During a drain an eligible critical read suspends
the batch after the burst in progress, as the interface description
states. A drain that starts while an eligible critical read waits starts
suspended, so that no write command, not even a precharge of the read's
open row, goes out ahead of the read. The write burst that must issue
between two suspensions is owed within one drain, and a drain that ends
lets it off.

Command pick
~~~~~~~~~~~~

The pick grants the oldest ready entry of the highest rank, and picks
again after every burst. An entry that may not issue in the present batch
state, or that waits for an older entry by address order, takes no part.

====  =====================================================================
Rank  Entries
====  =====================================================================
1     critical reads, that is reads that arrived critical
2     urgent entries: critical writes, entries that a critical or urgent
      entry waits for by address order (promoted, one step of the chain a
      cycle), and the oldest read and the oldest write once each has
      waited ``WRITE_AGE_LIMIT`` cycles (aged)
3     all other entries
====  =====================================================================

Critical reads rank above entries that are urgent for their age or by
promotion, so neither kind can hold one back, and a critical read that
arrives behind them keeps the 6 cycles of `Critical-read latency`_. An
urgent read suspends a drain as a critical read does. The top candidate is
the entry that the pick would take if every entry were ready. When it
needs PRE, column commands of other entries to its bank stop from the next
cycle. When it is a page hit that may issue, no other entry precharges its
bank from the next cycle. A critical read in the port register stops
every command to its bank in that cycle, except those of queued critical
reads, which are older, and holds its bank as above for its first cycle in
the queue, unless the top candidate is already a critical read.

Once the oldest write has waited the age limit, two rules make sure that
it progresses while critical reads keep arriving. A suspension ends after
one read burst, which must be one of the read that the suspension serves
first: while a critical read waits, in the queue or in the port register,
the oldest queued critical read that is not blocked and has return room,
and otherwise the oldest urgent read that is not blocked and has return
room. Only when no such read waits does any read burst end it. A younger
read may still issue while the read served first changes rows, but the
suspension goes on until that read's own READ, so the old write's next
burst cannot reopen its row in that read's bank. The write burst owed after the suspension
must then be the oldest write's own, and no other write issues before it. A critical
read that arrives while that burst is owed waits for it, as for any owed
burst. When the old write needs another row first, that wait includes its
precharge and activate. This is the conflict between the one write burst
owed between suspensions and the 6-cycle bound that the pick model found
(Protocol models, counterexample P4), which the rules leave open, and
`Critical-read latency`_ gives what it costs.

Wait bounds
~~~~~~~~~~~

Under a bounded number of critical requests no request waits without
bound, and a write waits a bounded time under any number of critical
reads. The bounds below count ``ctl_clk`` cycles from the cycle in which
the request is on the ``req_`` pins to the cycle in which its last burst's
READ or WRITE is on the DFI. They hold at queue depths 8 to 24 and for
every timing register value that the interface description allows,
provided that every queued read has return room and every queued write
has its data in the write buffer, that the channel is not halted, and that
the refresh interval exceeds *F*. They take *g*, *c*, *X*, *S*, *F* and
the refresh interval *I* from `Critical-read latency`_, and these terms,
whose reset values are those at ``CQ_DEPTH`` 8:

=====  ======  ============================================================
Term   Reset   Origin
=====  ======  ============================================================
*L*    1,024   ``WRITE_AGE_LIMIT``; the bounds hold for any value up to
               62,000, above which a 16-bit wait count can wrap before its
               entry is the oldest of its kind
*N*    8       ``CQ_DEPTH``
*U*    8       to become urgent: 4 cycles from the port to the pick, 4 for
               the registered age compare and the urgent flag
*B*    46      one burst of an urgent entry when its bursts alternate with
               those of the old write: its own burst (2), a row change to
               the write's row (*X*), READ to WRITE *g*\ (tRTW), the
               write's burst (2), a row change back (*X*), WRITE to READ
               *g*\ (WL + 4 + tWTR + *c*), a column command that passes a
               bank hold one cycle late (2), and the READ of a younger
               read in the cycle before that of the read served first (1)
*M*    28      reads that can refill a drain while no write leaves the
               queue: the sum of *N* - *w* over *w* = 1 to min(*N*, 16)
*V*    8       writes that can leave the queue ahead of the oldest write:
               ceil(*X* / 2)
*R*    76      reads that can refill the drain of the oldest write:
               *M* + *V* (*N* - 2)
*H*    344     holds of critical reads that arrive while the oldest write
               waits: 2 (*N* + *R* + *V* + 8 ceil(*X* / 2) + 16)
*Y*    144     writes that can leave the queue while any request waits:
               *N* (10 + ceil(*X* / 2))
*Z*    892     reads that can refill a drain while any request waits:
               *M* + *Y* (*N* - 2)
=====  ======  ============================================================

An entry ages as the oldest of its kind, so when it becomes urgent every
older entry of its kind has gone. At most *N* entries of at most 8 bursts
each are then served ahead of it or are itself, each burst in at most *B*
cycles. A drain can serve more reads ahead, because reads that block a
write, that is reads that a queued younger write waits for by address
order, may issue in a drain, and a stream of READs two cycles apart holds
every WRITE back for READ to WRITE. These reads are counted by the writes
in the queue. A write leaves the queue only by its last WRITE, and a read
that arrives after every queued write blocks none of them, so it joins the
drain only once a still younger write to one of its bursts arrives. With
*w* writes queued at most *N* - *w* reads are queued, so each arriving
write lets at most *N* - *w* reads join. Starting from one write, at most
*M* reads join while no write leaves, the write buffer's 16 blocks
capping the writes, and each write that leaves lets one more write arrive,
which lets at most *N* - 2 reads join. Each read that joins is served in
at most *S* cycles.

Ahead of the oldest write, in its drain, other writes may issue only while
it changes rows before its first burst. After that its row stays open: it
is the top candidate, so no other entry precharges its bank, a refresh
closes the row but the write's ACT then goes first, and a critical read
that closes it does so in a suspension, after which only the old write may
pay the owed burst. So at most *V* writes leave ahead of it, one in every
two cycles of that row change, and at most *R* reads join its drain.
Critical reads are served in the suspensions, one of which can come before
each of its bursts (*B*), and each critical read in the port register
stops the old write's bank for that cycle and holds it in its first cycle
in the queue (design review E-6). Such a read needs a free entry, and
entries are freed only by the *N* entries queued at the start, the *R*
reads, the *V* writes and the critical reads of the eight suspensions, at
most ceil(*X* / 2) + 2 in each, hence *H*. While any other request waits,
writes also leave as they are served ahead of it: the *N* - 1 queued when
it arrives, the write burst owed after each suspension that a read burst
ends, one for each suspension that ends while no write is aged, and *V* in
the first row change of each urgent write that a drain serves first. A
suspension ends by a read burst only when the read that it serves first
issues, and a suspension ends while no write is aged only when that read
leaves or waits for a write. Those reads and the urgent writes are among
the *N* entries queued when the request arrives, so at most 8 *N*
suspensions end by a read burst and at most *N* in the other way, and at
most *N* urgent writes are served first, hence *Y* and *Z*.

=====================  ==============================================
Request                Bound
=====================  ==============================================
any read or write      *L* + *U* + 8 *N* *B* + *Z* *S* + *n* *F*
the oldest write       *L* + *U* + *R* *S* + 8 *B* + *H* + *n* *F*
=====================  ==============================================

In each bound *n* is the smallest count of refreshes with *n* = floor((*T*
+ *n* *F*) / *I*) + 1, where *T* is the rest of the bound, which exists
while *F* < *I*. Every critical request that arrives while an entry waits
adds 8 *B* + 2 + (9 + ceil(*X* / 2)) (*N* - 2) *S* cycles to the rest of
that entry's bound, 3,736 at ``CQ_DEPTH`` 8, for its bursts, its holds
and the writes that it can let leave. A critical read has the latency
bound of `Critical-read latency`_ instead. At the reset timing the bounds
are:

============  =====  =========================  =========================
``CQ_DEPTH``  *M*    Any read or write          The oldest write
                     (*L* = 16, *L* = 1,024)    (*L* = 16, *L* = 1,024)
============  =====  =========================  =========================
8             28     33,458, 34,500             3,380, 4,422
16            120    147,552, 148,594           9,026, 10,068
24            248    341,314, 342,356           15,966, 17,008
============  =====  =========================  =========================

The age limit enters only through *L* and the count of refreshes. A small
limit makes many entries urgent, which orders them by age but does not
lengthen the bound. The bounds are loose, because they charge every read
that joins a drain 8 bursts and a row change and let every write that can
leave make room for another refill. In the channel testbench an ordinary
read under a stream of writes to another row of its bank (``dr01``, case
R1) and the second burst of an old write under pairs of a write and a
critical read of another row (``dr07``, case R4) are both served 34 cycles
after arrival at an age limit of 16, and sign-off holds these two waits to
2,668 and 603 cycles.

Units
~~~~~

==================  =========  ===================================================
Unit                Clock      Job
==================  =========  ===================================================
``axi_port`` (x2)   fab        AXI4 slave, burst packing and splitting, slot
                               allocation, in-order return, error answers
``cdc_fifo`` (x6)   both       AR, AW and W crossings of each port (Gray pointers)
``cdc_count`` (x2)  both       write-acknowledge count of each port back to fab
``req_dispatch``    ctl        credits, critical-first dispatch, port epochs,
                               write-acknowledge order
``rob`` (x2)        ctl, fab   256 bursts in four 256x32 SRAMs with return
                               places for each channel
``ring_node``       ring       node 0 of the configuration ring
``top_regs``        fab        QoS thresholds and error counters
``ch_ingress``      ctl        port registers, write staging, block allocation
``cmd_queue``       ctl        ``CQ_DEPTH`` entries with an age matrix
``bank_ctrl``       ctl        bank state, bank and device timers, refresh
``sched``           ctl        the pick and state update, batches and drain
``wr_buf``          ctl        write buffer in three SRAMs with SEC-DED (80,72)
``dfi_ctrl``        ctl        DDR2 initialization and the DFI registers
``rd_return``       ctl        return storage per port and the ``rret_`` port
``ch_regs``         ctl        channel registers and counters
==================  =========  ===================================================

SRAMs, clock gates (``sg13g2_slgcp_1``), the test clock muxes and the
synchronizers sit behind wrappers (``dmc_sram_256x32``,
``dmc_sram_256x16``, ``dmc_clock_gate``, ``dmc_clock_mux``, ``dmc_sync2``
and ``dmc_reset_sync``). The SRAMs' ``A_DLY`` and ``B_DLY`` are tied high
and their BIST ports are tied off.

Memories
~~~~~~~~

===========================  =====  ===================================  =======
Macro                        Count  Use                                  Size um
===========================  =====  ===================================  =======
RM_IHPSG13_2P_256x32         8      reorder buffers, four per port       702.8 x 137.0
RM_IHPSG13_2P_256x32         8      write buffers, two per channel       702.8 x 137.0
RM_IHPSG13_2P_256x16         4      write buffers, one per channel       420.0 x 137.0
===========================  =====  ===================================  =======

A write-buffer row is 80 bits (64 data, 8 byte masks, 8 check bits), so a
burst takes two rows and the buffer holds 128 bursts in 16 blocks of 8. The
raw 80 bits are registered beside the SRAM pins and corrected in the next
cycle, and the buffer is read one cycle ahead of the write command.

Clocks and modes
----------------

==============  =========  =========================  ======================
Clock           Period ns  Source                     Reaches
==============  =========  =========================  ======================
``ctl_clk``     7.1428     chip PLL, north edge       top and all channels
``fab_clk``     10         north edge                 top only
``ring_clk``    50         west edge                  top and all channels
``scan_clk``    40         west edge, shift only      everything
==============  =========  =========================  ======================

The three functional clocks are asynchronous to each other. Setup
uncertainty is 3% of each period (0.2143 ns, 0.3 ns and 1.5 ns) and hold
uncertainty is 50 ps, with derates of 5% early and late on cells and nets.
Setup is timed at the slow corner, hold at the slow and fast corners.

======  ===============================  ============================================
Mode    Case analysis                    Clocks
======  ===============================  ============================================
func    ``scan_mode`` 0, ``scan_en`` 0   ``ctl_clk``, ``fab_clk``, ``ring_clk``
shift   ``scan_mode`` 1, ``scan_en`` 1   ``scan_clk`` on every clock root
======  ===============================  ============================================

A ``dmc_clock_mux`` at each functional clock root of the top selects
``scan_clk`` when ``scan_mode`` is 1, so in shift the channels' ``ctl_clk``
and ``ring_clk`` ports carry ``scan_clk``, and the channel's shift
constraints call that clock ``scan_clk``. Scan chains never mix clock
domains or clock offset groups, and no synchronizer flop is on a chain.

Clock distribution and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion of ``ctl_clk`` may be at most 3.0 ns from a channel's clock pin
and 5.1 ns from the top root. We plan 1.5 ns from the root to each channel
pin on a TopMetal1 trunk and 1.6 ns inside the channel, so an unscheduled
channel sink sits at about 3.1 ns from the root. The top's own ``ctl_clk``
sinks are balanced to the same 3.1 ns, which keeps the skew among all
unscheduled sinks, measured flat, within the 0.7 ns limit. In the routed
channel of run ``channel-route-2`` the flow's final report puts the
unscheduled sinks at a mean of 1.55 ns from the clock pin at the slow
corner, and the latest sink, in the command register, at 1.68 ns. Sign-off
measured a mean arrival of 1.49 ns over all registers.

The ``ring_clk`` mux stands beside the ``ctl_clk`` mux at the north edge,
and the channels' ``ring_clk`` pins have a trunk of their own that repeats
the ``ctl_clk`` trunk cell for cell, two rows below it. The top's own
``ring_clk`` registers then need no late tree, and the trunk stays at its
planned 1.5 ns. In run ``top-route-11`` the ``ring_clk`` tree still
reached the channels' pins from the west edge, with the channels'
insertion on top, so its registers could not be clocked earlier than
3.43 ns from the root, every register tree was held to them and the trunk
came to 1.85 ns. In run ``top-route-13`` the top's ``ring_clk`` registers
came at a mean of 3.23 ns and the channel's views gave 1.68 ns of
insertion, so the clock ECO held the trunk to at least 1.55 ns, and it came
to 1.57 ns.

In shift the test clock reaches each channel's ``ctl_clk`` and
``ring_clk`` pins through two muxes and two separate branches of the top,
which part at the root of the test clock's tree. The channel's hold repair
allows ``ring_clk`` to arrive up to 0.45 ns after or before ``ctl_clk``,
the later pin at its latest arrival against the earlier pin at its
earliest, and the top must deliver every channel's pins within this window
at the slow and the fast corner. The figure comes from run
``top-route-11``. Its two branches run about 2.9 ns apart at the slow
corner, so the 5% derates alone spread each pin's arrival over 0.30 ns,
and 0.15 ns is left for the difference of the branches' mean arrivals,
which was -0.08 to +0.02 ns at slow and +0.06 to +0.15 ns at fast there.
With the two trunks alike, the tree stage holds the ``ring_clk`` trunk to
the ``ctl_clk`` pins through the muxes in their test position, and the
routed clock ECO moves both trunks together.
The channel's shift constraints give the ``ring_clk`` port a source
latency of -0.45 to +0.45 ns for the flow's hold repair. Sign-off takes a
source latency only on a whole clock, which would also move every port
against the registers, so there the window is judged by the flat timing
check of the top, which measures it at each channel.

A late sink inside a channel may then move by at most
3.0 - 1.6 - 0.15 = 1.25 ns before its insertion passes 3.0 ns with its
tolerance, so late offsets are held to 1.2 ns. An early sink needs no
margin against insertion. No offset may exceed 1.5 ns in either direction.

Skew schedule
~~~~~~~~~~~~~

The clock scripts read this table. Offsets are relative to the unscheduled
sinks of the same level at the slow corner, and each achieved offset must
lie within 150 ps of its plan. Port registers are never scheduled.

=================  =======  =====================================  ======  ===========================================
Group              Level    Sinks                                  Offset  Reason
=================  =======  =====================================  ======  ===========================================
wbuf_sram          channel  clock pins of the write-buffer SRAMs   -1.0    read data leaves 5.3 to 5.5 ns after the
                                                                           clock, and the inputs need up to 1.0 ns of
                                                                           hold at slow against a negative setup
rob_sram           top      clock pins of the reorder SRAMs, both  -1.0    the same read-data and hold reasons
                            ports
queue_arrival      channel  queue fields written only on arrival   -0.5    the pick reads these fields with 1.32 ns to
                            (row, bank, column, age)                       spare, and their writes have 2.39 ns
command_register   channel  command register between the pick      +0.1    the pick reaches it with 1.06 ns to spare,
                            and the DFI output register                    and its loads have 1.28 ns
=================  =======  =====================================  ======  ===========================================

The first two offsets come from the SRAM views. The last two were sized on
the placed channel of run ``channel-cts-2``, with ideal clocks at the slow
corner, from the worst setup slack into each group and out of it. Half the
difference of the two evens them out, and it is rounded to 0.1 ns. For the
queue fields that gives -0.5 ns and leaves about 1.85 ns on each side. For
the command register it gives only +0.1 ns, because at a queue depth of 8
the pick is no longer the critical path. The queue group holds the fields
``row_q``, ``bank_q``, ``bank_hot_q``, ``col_high_q``, ``col_end_q``,
``stamp_q`` and ``older_q`` of ``cmd_queue``, which change only when a
request arrives, and the command register is every ``cmd_`` register of
``sched``.

The plan holds at the slow corner. At the fast corner every clock path is
shorter, so a group's plan there is its slow offset scaled by the ratio of
the mean insertion of the unscheduled sinks at fast to that at slow. The
ratio is taken from the clock root, for each sink's own clock and level
instance, and uses only the sinks that the offsets are measured against,
never the group's own arrivals. The offsets are built from the same clock
buffers and delay cells as those sinks' trees, whose fast delays are a
little under half their slow ones in the kit's Liberty views, and the
reference insertion measures that scale at the tree's own slews, loads and
wires. No tolerance is set at fast, so the clock check reports each
group's deviation from its fast plan without judging it.

The clock tree stage of each level builds the groups on placement figures,
which differ from the routed clock by tens of picoseconds. The ECO of each
level therefore measures every group on the routed, extracted layout and
sets again each group whose mean stands more than 20 ps (channel) or 30 ps
(top) from its plan, before the repair passes. One delay cell more or
less, or another size of one, moves a group by 50 to 130 ps, so a group
can still end a few tens of picoseconds from its plan. The repair passes
leave the clock cells alone, and in runs ``channel-route-12`` and
``top-route-20`` they moved no group by more than 1 ps. After the last
pass the flow fails when any scheduled sink stands more than 0.10 ns from
its plan by its own measurement. The channel measures late arrivals, as
the clock check does. The top measures midway between early and late
arrival, which the 5% derates put about 5% nearer zero, so the check reads
the reorder SRAM pins about 60 ps earlier than the top's flow does. In run
``top-route-22`` the flow put the two ports' means 11 and 30 ps late, and
the check put every pin 32 to 61 ps early.

SRAM clock pins are held near 0.2 ns of slew, because the SRAMs' hold time
grows from 1.0 ns to 1.4 ns at larger clock slew. Hold under skew is
checked by the rule of *Logic Design Pathology and Space Flight
Electronics*, section III-B (Clock Skew), part 2 (Circuit Analysis with
Clock Skew): for each pair of sequentially adjacent registers, the
clock-to-output time plus the data path must exceed the skew plus the hold
time, with the launch clock at its earliest and the capture clock at its
latest arrival. A pair is never judged from group minima and maxima, since
those need not belong to adjacent registers.

Floorplan
---------

Channel partition
~~~~~~~~~~~~~~~~~

The channel's outline is frozen with the RTL at commit ``f43f55c``:

======  ===============================================  ============
Item    Size um                                          Area um2
======  ===============================================  ============
die     1,081.92 x 1,614.06                              1,746,284
core    1,061.76 x 1,591.38, margins 10.08 west and      1,689,664
        east, 11.34 south and north
======  ===============================================  ============

The core holds 645,914 um2 of standard cells and 250,054 um2 of SRAM (two
256x32 at 96,300 um2 and one 256x16 at 57,500 um2) at a starting
utilization of 53%, counted as standard cells plus macros over the core,
with the height 1.5 times the width. Rounded to sites and rows, the core
starts at 53.0% with a height of 1.49 times the width. The cells are those
of the frozen netlist after the scan swap, 24,721 logic cells at
``CQ_DEPTH`` 8 (run ``channel-route-3``) and 26,163 cells in all. They
average 24.7 um2, close to the estimate of 25 um2 a cell, but there are
55% more of them than the 16,000 estimated. The run record "Channel and
top size at synthesis" gives the reason. Storage that the read path and the
ports set makes the largest part. The return places of ``rd_return`` and
the write staging of ``ch_ingress`` (eight places, as the interface fixes)
hold 45% of the logic cells, and the units that do not change with the
queue depth already take 18,500 to 18,900 cells (run
``channel-synth-cq8``). The floorplan script sets this die and core as
numbers rather than deriving them from the netlist, and the die area is
held to at most 1,747,000 um2, the outline of the freeze rounded up. The plan's first estimate, 16,000
cells or 400,000 um2, gave a core of about 905 um by 1,360 um.

The two 256x32 SRAMs and the 256x16 stand as columns on the west and east
edges (256x32 and 256x16 on the west, 256x32 on the east), turned so that
their pins face a central logic column 788 um wide (run
``channel-route-3``). Requests and write data enter at the north, pass the
encoder to the SRAM pins, and leave the SRAMs for the DFI registers at the
south. Read data climbs the column from the DFI to the ``rret_`` registers
at the north.

=========================  ====================================================
Edge                       Ports
=========================  ====================================================
north                      ``req_``, ``wdat_``, ``wack_``, ``rret_``, scan,
                           clocks, resets; ``ring_in_`` at the west end and
                           ``ring_out_`` at the east end
south                      ``dfi_``
=========================  ====================================================

Signals route on Metal1 to Metal5. The power grid is on Metal5 and
TopMetal1, with the supply pins on TopMetal1. Turned into columns, the
SRAMs' Metal4 supply pins run east to west, so TopMetal1 straps reach them
through stacked vias, and each SRAM column gets straps across its
``VDDARRAY!`` band, which covers only the 84 um farthest from the pins.
The TopMetal1 straps are 3.0 um wide at a pitch of 37.8 um.

Metal5 runs along the rows. Its straps are 1.6 um wide and lie midway
between two rails, a VSS strap and a VDD strap one row apart, and the
pairs repeat every 20 rows (75.6 um). They cross the logic column and stop
2 um short of each SRAM, and every TopMetal1 strap joins the Metal5 straps
of its net where they cross. The rails keep their own via stacks to every
TopMetal1 strap of their net. A strap laid exactly over a rail would take
those stacks: the grid generator then joins strap and rail by one via
array along the whole overlap, whose Metal2 to Metal4 pads close every
routing layer across the channel, or, held to a few cuts, by a single
stack for 900 um of rail. A strap over an SRAM stands in the way of the
TopMetal1 stacks to the pins of the other net below it, so the SRAMs keep
only their TopMetal1 joins. The channel's drop in run ``channel-route-3``,
with TopMetal1 straps alone, is 0.037% against a share of 1.5%, so the
Metal5 straps are not sized for drop. They add a second path between the
TopMetal1 straps, and at this pitch they take about 6% of the Metal5 tracks
that signals use.

Top
~~~

The top is about twice as wide as tall. The four channels sit in a row on
the south edge, ``u_ch0`` and ``u_ch1`` west of the keep-out and ``u_ch2``
and ``u_ch3`` east of it, with at most 60 um between neighbours. The
keep-out is centred on the south edge, a fifth of the die width and a
quarter of its height. It holds the DDR PHY's PLL and its ESD clamps, so it
carries a placement blockage and a routing blockage for every signal layer.

The top's outline is frozen with the RTL at commit ``f43f55c``. The channel
row sets the width. Four channels of 1,081.92 um, four plain channels of
40.32 um (between the two channels on each side, and between each inner
channel and the keep-out) and two margins of 20.16 um make 4,529.28 um,
the four fifths of the width beside the keep-out. The width is rounded up
to two sites and the height, half the width, down to two rows.

=========  ============================================  ============
Item       Size um                                       Area um2
=========  ============================================  ============
die        5,662.08 x 2,827.44                           16,009,191
core       5,621.76 x 2,789.64, margins 20.16 west and   15,682,687
           east, 18.90 south and north
keep-out   1,132.42 x 706.86, from x = 2,264.83
channels   1,081.92 x 1,614.06 each, at y = 30.24 and
           x = 20.16, 1,142.40, 3,437.76 and 4,560.00
=========  ============================================  ============

The channels stand three rows above the core's south edge, which leaves
two rows under them for the DFI port buffers, and reach up to 1,644.30 um.
The top's own logic is 38,543 logic cells (run ``top-route-11``), 2.8 times
the estimate of 14,000. The run record "Channel and top size at synthesis"
gives the reason. Flops make 42% of the logic cells, and most of them are
storage that the ports and crossings fix, in the two W crossings, the
reorder buffers' return places and the AXI ports' packing (run
``top-synth-sizing``). The top's logic does not set its outline, and fills
the core with the channels and SRAMs to 59.4% (run ``top-route-11``). The
floorplan script sets this die as numbers, and the die area is held to at
most 16,010,000 um2, the outline of the freeze rounded up. The plan's first
estimate, from channels of 905 um, gave a die of about 4,730 um by
2,365 um and a keep-out of about 945 um by 590 um.

The eight reorder SRAMs stand in one column above the keep-out, in pairs
facing shared pin channels, and the AXI logic and the crossings fill the
band above the partitions, near their pins at the centre of the north
edge. The request and return registers of each channel
sit at its north edge.

=========================  ====================================================
Edge                       Ports
=========================  ====================================================
north                      ``axi0_``, ``axi1_`` near the centre, ``ctl_clk``,
                           ``fab_clk``, ``ctl_rst_n``, ``fab_rst_n``
south                      ``dfi0_`` and ``dfi1_`` west of the keep-out,
                           ``dfi2_`` and ``dfi3_`` east of it, each below its
                           channel
west                       ``ring_in_``, ``ring_out_``, scan, ``ring_clk``,
                           ``scan_clk``, ``ring_rst_n``
=========================  ====================================================

The top routes signals up to TopMetal1, and TopMetal2 carries power. It
joins the channels' TopMetal1 supply pins from TopMetal2.

Budgets
-------

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's and count from the mean clock
arrival at the registers behind each port.

====================  ========  =========  ============================================
Ports                 Input ns  Output ns  Origin
====================  ========  =========  ============================================
``axi0_``, ``axi1_``  4.5       4.5        the fabric switch sits across the die
``dfiN_``             2.5       2.9        the PHYs abut the die
``ring_in_``,         25        25         the ring master is slow
``ring_out_``
====================  ========  =========  ============================================

The top times a channel through the channel's Liberty view, whose arcs
contain the channel's own insertion. Because the top's ``ctl_clk`` sinks
are balanced to the channels' sinks, a channel's registers and the top's
registers facing them see the same mean arrival. The channel's budgets are
therefore the top's, less the top's own wiring between the die edge and the
channel pin, which we budget at 0.2 ns on the DFI. Hold at the DFI inputs is
fixed inside the channel.

===========================  ========  =========  ==========================================
Channel ports                Input ns  Output ns  Derivation
===========================  ========  =========  ==========================================
``dfi_``                     2.7       3.1        top budget plus 0.2 ns of top wiring
``req_``, ``wdat_``          1.0                  a top register at the same mean arrival,
                                                  its clock-to-output and the wire to the pin
``wack_``, ``rret_``                   1.0        the wire to the top register and its setup
``ring_in_``, ``ring_out_``  10        10         one register per node at 50 ns
===========================  ========  =========  ==========================================

The minimum input delay is 0.1 ns on the north ports and 0 elsewhere.

Scan inputs carry nothing in func, where each gets 1.0 ns, as a register
at the edge would need, so that no path from them is left unconstrained.
Each counts from the clock of the chain that it feeds. In the channel
``scan_in[5]`` feeds the ``ring_clk`` chain and the others feed
``ctl_clk`` chains. At the top ``scan_in[5]``, ``[11]``, ``[17]`` and
``[23]`` feed the channels' ``ring_clk`` chains and ``scan_in[31]`` the
top's own, ``scan_in[27]`` to ``[30]`` feed ``fab_clk`` chains and the rest
feed ``ctl_clk`` chains. Counted from ``ctl_clk``, as in run
``top-route-11``, an input that feeds a ``ring_clk`` chain is timed as a
crossing bound from the mean ``ctl_clk`` arrival, and with the top's 2 ns
of wire to the channel it missed that bound by 0.456 ns.

IR drop
~~~~~~~

The static drop limit is 3% per rail. A channel's drop adds to the top's,
so each level gets 1.5% (18 mV of the 1.2 V typical supply at which power
is computed).

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 10% of the standard-cell area at each level.
With 400,000 um2 of cells in a channel this allows about 40,000 um2, or
about 2,500 delay cells. The early SRAM clocks and the late command
register raise hold demand on short paths at the fast corner, scan paths
included, so the schedule is checked against this budget at every run.

Critical-read latency
~~~~~~~~~~~~~~~~~~~~~

A critical read must reach the DFI within 6 cycles of the channel's
``req_`` port, beyond DRAM timing, with no other critical read ahead of it.
Entries that are urgent for their age or by promotion do not count as
critical reads here (see `Command pick`_). A queued page hit's READ is
on the DFI 4 cycles after the request is on the ``req_`` pins, through the
port register, the queue entry, the command register that the pick loads
and the DFI output register. That leaves two cycles of margin, so no stage
may be added on this path.

A critical read that arrives while a drain owes its one write burst
between two suspensions (`Command pick`_) waits for that burst, so the
target is not met for it. The burst keeps writes moving under any stream
of critical reads, and no order of commands meets both rules. Even when
the owed WRITE is the drain's next command, a read that arrives in the
two cycles after the pick of the READ that ended the last suspension
waits for READ to WRITE and WRITE to READ, which the commands up to its
arrival do not ask of it.

The wait of such a read has the bound below. It counts ``ctl_clk`` cycles
from the cycle *a* in which the read is on the ``req_`` pins to the cycle
*r* in which its READ is on the DFI, and the latency *r* - max(*a*, *e*)
is never more. It holds at queue depths 8 to 24, for any drain marks and
age limit, for a drain that started suspended, and for every timing
register value that the interface description allows, provided that

- no other critical read is ahead of the read,
- the read and every read that is served ahead of it have return room,
  and every queued write has its data in the write buffer,
- the channel is not halted, and the refresh interval exceeds *F* below.

The second condition leaves out the time that the top takes to free
return places or to deliver write data.

The wait has three parts:

- From *a* until the owed WRITE is picked, the drain runs unsuspended.
  Only writes and the reads that a queued write waits for by address
  order may issue, and once the oldest write has waited the age limit
  only it may pay the burst. While no write is ready the pick serves
  those reads, and each READ holds every WRITE back for READ to WRITE,
  so a stream of READs two cycles apart keeps the WRITE out. A read that
  arrives later joins them as soon as a younger write to one of its
  bursts arrives. A write leaves the queue only by its WRITE, so each new
  write keeps its entry, and the reads run out once the queue holds only
  writes or 16 of them, the write buffer's blocks. With *W* writes queued
  at most *N* - 1 - *W* reads wait beside the critical read, so at most
  *K* reads are served, each with 8 bursts and a row change, and the owed
  write then needs a row change of its own and READ to WRITE. A critical
  read that arrives meanwhile stops the write's bank in its cycle in the
  port register and holds it in its first cycle in the queue. Such a read
  needs a free entry, and only the reads served free one.
- From that pick the suspension starts in the next cycle, and the read
  ranks first. Its READ follows WRITE to READ, or a row change of its own
  bank after the owed WRITE where the drain closed its row. Younger reads
  may issue while it changes rows, but the suspension lasts until its own
  READ.
- A refresh falls due once per refresh interval, *I* = floor(``T_REFI`` /
  2) cycles, so a span of *T* cycles holds at most floor(*T* / *I*) + 1 of
  them.

Times in DRAM clocks *t* become cycles as *g*\ (*t*) = ceil(*t* / 2), and
the figures below are those of the reset values.

====  ================================================================  =====
Term  Cycles                                                            Reset
====  ================================================================  =====
*P*   the longest of WRITE to PRE, *g*\ (WL + 4 + tWR + *c*), READ to   7
      PRE, *g*\ (2 + max(tRTP, 2)), and *g*\ (tRAS), where *c* is 1 at
      CL 4, whose WRITE goes out on the second phase, and 0 otherwise
*A*   an ACT's wait for other banks: max(*g*\ (tRRD), *g*\ (tFAW) - 3   2
      *g*\ (tRRD))
*X*   one row change: max(*P* + *g*\ (tRP), *g*\ (tRC)) + *g*\ (tRCD)   15
      + *A*
*S*   one read served ahead: 8 bursts of 2 cycles, *X*, and 2 for a     33
      column command that passes a bank hold one cycle late
*E*   the owed write: *X*, READ to WRITE *g*\ (tRTW), 2 for the holds   25
      that the critical read places on its bank in its first two
      cycles, and 2 + *g*\ (2 + max(tRTP, 2)) for a READ that passes a
      hold one cycle late and starts READ to PRE again
*Q*   the read after the owed WRITE: max(*g*\ (WL + 4 + tWTR + *c*),    20
      *X*), 2 for a column command that passes a hold one cycle late,
      1 for a younger read's READ in the cycle before, and 2 from the
      pick to the DFI
*F*   one refresh: *P*, 1 for the PREA, *g*\ (tRP + 1), *g*\ (tRFC),    34
      and the new ACT of a read or write that the refresh interrupted,
      *A* + *g*\ (tRCD)
*K*   reads served ahead: the sum of *N* - 1 - *W* over *W* = 1 to
      min(*N* - 1, 16)
*J*   the holds of critical reads that arrive before the owed WRITE: 2
      for each of at most *K* + *N* - 2
====  ================================================================  =====

With *T* = *K* *S* + *E* + *Q* + *J*, the bound is *T* + *n* *F*, where *n* is the
smallest count of refreshes with *n* = floor((*T* + *n* *F*) / *I*) + 1,
which exists while *F* < *I*. The age limit and the drain marks appear in
none of the terms. They decide which write pays the burst and when a
drain ends, and a drain that ends lets the read go at once.

============  =====  =====  ======  ==========  =====
``CQ_DEPTH``  *K*    *J*    *T*     Refreshes   Bound
============  =====  =====  ======  ==========  =====
8             21     54     792     1           826
16            105    238    3,748   4           3,884
24            232    508    8,209   8           8,481
============  =====  =====  ======  ==========  =====

The bound is loose, because it charges every read 8 bursts and a row
change and lets every read of the refill wait beside the critical one.
The channel bench's run ``owed`` gives the measured side. Its worst read
came 184 cycles beyond DRAM timing at ``CQ_DEPTH`` 8 (sign-off's bench
check at ``9c418d1``) and 920 at 24 (``make owed-depth-sweep`` at
``ad5c4f5``), both in its refill phase, where 89 READs at depth 8, 56 of them of reads sent
after the critical one, and about 460 at depth 24 went out before the
owed WRITE. At depth 24 the bench stops the refill before the next
refresh, because the first ACT after a refresh goes to the oldest write,
which then pays the burst. The bound does not count on that. Measured
from the commands up to the owed WRITE, as the interface description
takes *e* for these reads, the reads of the random phase meet 6 cycles
(at most 3). In the passed phase, where 60 younger critical page hits
follow a critical read that needs a row change, that read came 3 cycles
beyond DRAM timing at both depths.

Throughput
~~~~~~~~~~

A channel moves one 64-bit beat per cycle (1.12 GB/s) and must hold at
least 97% of that (1,086 MB/s) on a page-hit read stream. Refresh costs
about 25 cycles in every 1,092, so the pick must hide every activate and
precharge of other banks in the gaps between column commands.

Each port moves one 128-bit beat per ``fab_clk`` cycle (1.6 GB/s) and must
hold at least 1,568 MB/s with both ports streaming, the two streams in
different banks. Two ports at full rate load each channel to 71%. When the
two streams use other rows of the same banks, the channels change rows
between the ports, and reads keep 1,572 to 1,580 MB/s while writes fall to
1,438 and 1,439 MB/s (run record "Port rates with both streams in the same
banks").

Interface
---------

The interface description (``doc/interface.rst``) holds every port and
register of both levels, the boundary protocols, the DDR2 timing at
560 MT/s, the ring frames, the outcome wherever requests meet on one address
or resource, and what a reset of each clock domain alone does. The signals
between the channel's units are in ``doc/channel_units.rst``.

RTL freeze
----------

The RTL was frozen at commit ``f43f55c``, the last change called for by the
first routed layouts, the protocol models and the benches. From there on an
RTL change needs a reason from a report, a review finding or a failing
test, and its commit names that reason. Two such changes followed: the
pick's rules for old requests and critical reads (sections Command pick
and Wait bounds), and the repairs of the clock-domain crossings and ring
nodes after a short reset and of the suspension after the owed burst. Both
levels were laid out again from the changed RTL within the outlines of the
freeze.
