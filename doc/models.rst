Protocol models
===============

Two Murphi models check the channel protocol at the smallest size where
requests collide. The message model follows every request, credit, write
burst, acknowledge and read return between the two AXI ports,
``req_dispatch``, two channels and the reorder buffers. The pick model
steps one channel's pick, drain, suspension and bank state one ``ctl_clk``
cycle at a time. Both are checked with rumur, which turns a model into a C
program that visits every reachable state.

``make model`` in ``model/`` runs every configuration below. It runs
outside CI. ``make deps`` installs rumur from the Debian archive. Each
configuration is generated from its model by setting one constant,
compiled with ``cc -O2 -mcx16`` and run on 3 threads (``THREADS``) under a
limit of 300 s (``TIME_LIMIT``). A configuration passes only when rumur
prints ``No error found``. A time-out, a crash or a missing tool fails it.
``make model-faults`` reproduces counterexamples M1 and P1 to P9 below
and plants a few faults of its own. It passes only when each of those
runs reports its expected error. ``make model-rtl`` runs the pick rules of
the RTL, which fail (R4). All three write to ``../build/model``
(``BUILD``).

Message model
-------------

``model/dmc_messages.m`` holds the ports, the crossings, ``req_dispatch``,
the channels' queues and the reorder buffers as state, and each transfer
between them as a rule. A rule that delivers a message also plays the
receiver, and the receiver asserts on anything it does not expect: a
request with no free entry of its kind, an ordinary request in the kept
entry, a burst with no write waiting for it or meant for another write, a
credit pulse into a full count, a return for a slot that is not waiting,
an acknowledge that is not owed, a live return or acknowledge that is
dropped, and a stale one that is accepted.

Two burst addresses are enough for requests to collide. X is the last
burst of a 128-byte block of channel 0 and Y the first burst of the next
block, in channel 1. An AXI request covers X, Y or both, so a two-beat
request splits into one channel request per channel, and the two returns
or acknowledges can come back in either order.

=====================================  ==========  ==============
Size                                   Model       Design
=====================================  ==========  ==============
ports                                  2           2
channels                               2           4
burst addresses                        2           all
bursts per channel request             1           1 to 8
reorder slots per port                 2           256
write tags per port                    2           64
requests outstanding, port 0           2           --
requests outstanding, port 1           1           --
AR and AW crossing entries             2           8
W crossing entries (bursts)            2           16
queue entries (``CQ_DEPTH``)           3           8
ordinary and kept credits              2 and 1     7 and 1
write-buffer blocks                    2           16
return places per channel and port     1           3
=====================================  ==========  ==============

A port's outstanding count adds its reorder slots in use and its writes
not yet answered with B.

The full model did not finish in five minutes (port 1 with two
outstanding requests reached 8 million states, and rumur's liveness proof
over them ran past the limit), so it is checked in three configurations
(``CONFIG``):

========  ===============================================================
Name      Traffic
========  ===============================================================
traffic   both ports ordinary, spans X, Y and XY on both, no reset
critical  every request of port 0 critical (reads and writes), port 1
          ordinary with single-channel spans, no reset
reset     port 0 alone, ordinary, with ``fab_rst_n`` pulses at any time
========  ===============================================================

Checks
~~~~~~

Ownership. Invariants hold each credit either at the top or in exactly
one channel resource: ordinary credits against ordinary entries, the kept
credit against the kept entry, write-buffer credits against queued writes,
return credits against filled return places, and the bursts that
``req_dispatch`` still owes a channel against its writes without data. The
kept entry holds only a critical request, and the reorder slots in use
match the commit pointer and count.

Data. When an AR is accepted, each of its bursts records how many writes
of its channel's queue, counted in age order up to the youngest write
whose B has been sent, must reach DRAM first. Each write that reaches DRAM
lowers that count, and a read that reaches DRAM with a count above zero is
an error. This checks read after write and write after write on one
burst, from either port, including writes acknowledged before they reach
DRAM. A read accepted before the B of a write is free to see either value
and is not checked.

Order. R beats leave from the commit pointer, so in-order return is
structural here, and every return must land in the waiting slot that its
tag names. B responses leave in AW order from the write-response
tracking, each once all of its channel requests are acknowledged. Write
bursts must reach each channel in the order of its write requests.

Deadlock. The liveness property says that from every reachable state all
requests can still complete and every crossing, queue and buffer can
empty.

Left out
~~~~~~~~

* ``ctl_rst_n`` and ``ring_rst_n``, DECERR and SLVERR, narrow beats and
  WRAP bursts, the ring.
* W beats arrive together with their AW. The top's rule that a write
  request waits for all of its bursts is therefore always met.
* Write staging. A burst goes through staging into the write buffer in
  one step, because with two blocks per channel the staging credits could
  not run out.
* The channel's own return storage and its kept place. A READ needs a
  return credit for its port and its data goes straight to a return place
  at the top.
* The channel's pick order. Each channel holds one burst address, so any
  two of its requests share their burst. A read issues once no older write
  is queued and a write issues from the head of the queue, which is the
  same-burst rule at this size. The pick model covers the order.
* Starvation. The liveness property says that every request can
  complete, not that it will under continued traffic. With port 0 all
  critical, port 1 can wait as long as port 0 keeps sending.
* Fab resets of port 1, and traffic of port 1 during port 0's resets
  (that configuration passed 14 million states without finishing). Port 1
  is idle in the reset configuration, so the one epoch bit that the design
  shares between the ports behaves as port 0's own.

Pick model
----------

``model/dmc_pick.m`` has one rule per ``ctl_clk`` cycle. A rule takes the
state that the last cycle left, works out this cycle's drain and suspend
state, picks at most one command, checks it against the DRAM timers,
applies it, and then enqueues at most one new request, which the pick
sees in the next cycle. Every choice of request (or none) is tried in
every cycle. The pick itself is fixed: the oldest allowed critical entry,
else the oldest allowed entry, made again after every burst.

Queue entries, oldest first:

================  =====================================================
Field             Meaning
================  =====================================================
``addr``          bank, row, first burst and length (see below)
``write``         read or write
``crit``          critical on arrival, or promoted
``rsv``           holds the kept entry
``done``          bursts already issued
``age``           cycles since enqueue, saturating at the age limit
``snap``          critical read that a running suspension serves
``order``         rtl only: older entries that this one waits for
``arrived_crit``  rtl only: critical on arrival
================  =====================================================

Addresses: A is bank 0 row 0 burst 0, A2 covers bursts 0 and 1 of that
row, B is burst 1, C is bank 0 row 1 burst 0 and D is bank 1 row 0 burst
0. Requests are reads, critical reads or writes. Writes become critical
only by promotion.

Bank and device state (``bank_ctrl``), as counters of cycles still to
wait:

==============  =======================================================
Counter         Set by
==============  =======================================================
open, row       ACT opens, PRE closes
``act_wait``    ACT, for tRCD before a column command
``pre_wait``    ACT (tRAS), READ (READ to PRE), WRITE (WRITE to PRE)
``act_allow``   PRE, for tRP
``ccd``         any column command, tCCD
``wr_rd``       WRITE, for WRITE to READ (WL + BL/2 + tWTR)
``rd_wr``       READ, for tRTW
``rrd``         ACT, for tRRD
==============  =======================================================

The timers are in ``ctl_clk`` cycles and scaled down. The scaling keeps
the orders that decide the pick: tRCD is below tRAS, tCCD is below READ
to PRE, which is below WRITE to PRE, and READ to WRITE is below WRITE to
READ.

==============  =============  ==============  =====
Interval        DRAM clocks    ``ctl_clk``     Model
==============  =============  ==============  =====
tRCD            5              3               2
tRP             5              3               2
tRAS            13             7               3
tRRD            3              2               2
tCCD            4              2               2
READ to PRE     5              3               3
WRITE to PRE    13             7               4
WRITE to READ   11             6               4
READ to WRITE   6              3               2
==============  =============  ==============  =====

tRC is left out because tRAS + tRP (18 clocks) already covers it (17).
tFAW is left out because two banks cannot issue four ACTs in 14 clocks.

The channel is in one of three states. Outside a drain it reads; in a
drain it writes; in a suspension it serves critical reads, so that state
also gives the data-bus direction. Each state issues the ACT and PRE of
its own entries only. A flag records the one write burst owed after a
suspension.

A drain starts when some write can go and any of these holds: the write
bursts reach ``DRAIN_HIGH``, a read is held back by an older write to its
burst, no read can go, the oldest write has waited the age limit, or no
write-buffer block is free. It runs while some write can go and the
write bursts are above ``DRAIN_LOW`` or any trigger other than the
watermark still holds. The model uses 2 blocks, ``DRAIN_HIGH`` of 2,
``DRAIN_LOW`` of 1 and an age limit of 4 cycles (the design: 16 blocks,
96, 32 and 1024).

Checks
~~~~~~

DRAM timing (DR-04). Every command is checked against the DRAM state
before it is applied. The pick reads that same state, as the one-cycle
loop requires. ``FAULT_STALE_VIEW`` gives the pick the state of one cycle
before, and the check then fails on the second cycle (an ACT to the bank
that the first cycle opened).

Same-burst order. A column command must not pass an older entry that
still has that burst to issue when either of them writes.

Critical latency (DR-02). A critical read that arrives with no critical
entry ahead of it and no older write to its bursts may be watched. The
model counts the cycles in which the watched read's next command (PRE,
ACT or READ) would meet every DRAM timer and is not issued. The
requirement allows 6 cycles from the ``req_`` port to the DFI beyond DRAM
timing, and the path has five register stages (port, queue, pick,
command, DFI), which leaves one cycle for the pick to lose. The model
holds the pick to zero such cycles (``SLACK_MAX``), which is stricter.
Not counted are the cycles in which the read waits for the write burst
that a batch is owed, and those of a read that arrived during a
suspension, until the next one (counterexamples P4 and P5), and cycles in
which an older read has become critical since the watched one arrived.

Waits (DR-01, DR-07). Any entry may be watched, and it must issue its
last burst within 63 cycles of its arrival (``WAIT_MAX``). While an
ordinary read is watched, at most two critical reads may arrive, because
critical requests go first by design and a stream of them holds back
ordinary reads for as long as it lasts. A watched write or critical read
faces any number of critical reads. The bound is not tight: with 47 the
run failed on an ordinary write that issued its second burst 48 cycles
after arrival.

Deadlock. In the latency configuration a liveness property says that the
queue can always empty. In the wait configurations a deadlock shows as a
watched entry that waits past ``WAIT_MAX``.

Configurations (``CHECK``):

========  ==============================================================
Name      Rules and checks
========  ==============================================================
latency   the rules below, with the timing, order, latency and deadlock
          checks
wait      the rules below, with the timing, order and wait checks
rtl       the rules of ``sched`` and ``cmd_queue`` (see `Against the
          RTL`_), one bank, with the timing, order and wait checks
========  ==============================================================

The wait counter multiplies the states, so the wait checks have runs of
their own.

Left out
~~~~~~~~

* Refresh, halt and mode register writes.
* Return room in ``rd_return``: every read has room.
* Write data: a write's bursts are in the buffer when it enters.
* DFI phases: one command per cycle, intervals rounded up to whole
  cycles.
* Critical writes from the ports; writes become critical only by
  promotion.
* More than three entries, two banks, two rows per bank and two bursts
  per row. Streams that run along a row of 128 bursts are not seen.
* In the rtl configuration, bank 1, the port register and what the pick
  takes from it (the look-ahead stops ``ahead_bank`` and ``write_stop``,
  and a critical read in the port register counting as waiting), and the
  four cycles by which ``cmd_queue`` reports the write age late.

Results
-------

The figures below are from one ``make -C model model THREADS=3`` and one
``make -C model model-rtl THREADS=3`` on 22 December 2026 (rumur
2025.02.02, GCC 12.4.0), on a 15-core machine that other jobs shared. The
times are wall-clock seconds and include rumur's liveness proof, which
takes most of the critical and latency runs.

=======================  ============  =============  ========  =====================
Configuration            States        Rules fired    Time (s)  Result
=======================  ============  =============  ========  =====================
dmc_messages traffic     296,913       1,149,463      19        pass
dmc_messages critical    2,356,873     9,015,801      160       pass
dmc_messages reset       741,500       3,486,586      49        pass
dmc_pick latency         998,957       2,230,654      149       pass
dmc_pick wait            13,352,995    27,585,955     275       pass
dmc_pick rtl             5,720,184     9,713,450      111       fails at R4 (listed)
=======================  ============  =============  ========  =====================

The wait run is within 25 s of the limit on a shared machine. An earlier
``make model`` on the same day, before the rtl configuration was added
to the pick model, took 244 s for it with the same state count. The
rtl row counts the states seen up to the error.

Against the RTL
---------------

The models follow the specification. The RTL was read against them (``sched``, ``cmd_queue``, ``bank_ctrl`` and
``ch_ingress`` of the channel, ``req_dispatch``, ``rob`` and
``axi_port`` of the top). Where the two differ, the tables say which rule
each follows. The rtl configuration of the pick model takes the rules
marked *checked* in place of the model's own. It fails the wait check
(R1 to R4 below), so it is run by ``make model-rtl`` and not by ``make
model``. It adds three of the model's rules to those of the RTL
(``RTL_OLD_READ``, ``RTL_OWED_ENDS_WITH_DRAIN`` and
``RTL_OLD_WRITE_HOLDS``), one for each of R1 to R3, and stops at R4. Set
false, each brings back its counterexample. Because rumur stops at the
first error, the rules marked *checked* are checked only as far as the
search had gone when it found R4. The rtl configuration has one
bank (address D is left out). With both banks, a run of the same
checker reached R1 after 887 s and 45.7 million states.

Messages:

=========================  =================================  ==================================
Rule                       Models                             RTL
=========================  =================================  ==================================
fab reset epoch            one per port, toggled when the     one bit for both ports, toggled
                           reset ends, and only once no       when ``fab_up`` falls, unless a
                           request of the port carries the    wait for old answers runs; no
                           value it would take (M1)           dispatch until they are in
write tags                 one per AW, with a count of the    one per channel request, done
                           acknowledges owed                  bits by tag and a commit count;
                                                              B once the count passes the AW's
                                                              last tag (same B order)
dispatch within a port     AR or AW head, either first        reads and writes alternate, and
                                                              a port's next write waits until
                                                              the bursts of the last one are
                                                              sent (a subset of the model)
=========================  =================================  ==================================

Pick:

=========================  =================================  ==================================
Rule                       Models                             RTL
=========================  =================================  ==================================
same-burst order           per burst: a younger entry waits   per entry: ranges that overlap
                           while an older one still has the   at arrival, held until the older
                           burst it issues next               entry retires (checked)
write held back by a read  no drain starts or runs unless     a drain starts on any write; a
                           some write can go (P3)             read that holds back a write is
                                                              eligible in every state (checked)
stop for a precharge       a critical entry that may issue    the first candidate in pick order
                           in this state, or the oldest       that needs PRE stops column
                           entry past the age limit, stops    commands to its bank in the next
                           other entries' column commands     cycle, whatever its kind (checked)
                           to its bank (P1, P2, P7)
look-ahead                 none                               a critical read in the port
                                                              register stops every command to
                                                              its bank, column commands there
                                                              for one more cycle if another row
                                                              is open, and write page hits
                                                              (not checked)
suspension start           a drain that starts while an       only from a running drain, one
                           eligible critical read waits       cycle after it starts (checked)
                           begins with a suspension
suspension end             when the critical reads that were  when no eligible critical read
                           eligible at its start are served   waits, or after one read burst
                           (P5), and none starts while the    once the oldest write has waited
                           oldest entry is a write past the   the age limit (checked, R3)
                           age limit (P8)
owed write burst           let off when the drain ends        owed until a write burst issues,
                                                              across read states (R2)
critical in a suspension   critical on arrival or promoted    critical on arrival only (checked)
promotion                  at a critical read's arrival,      every cycle, one step of the
                           every entry that must precede a    order chain a cycle (checked)
                           critical one, at once (P9)
old reads                  the oldest read past the age       no age for reads (R1)
                           limit becomes critical (P6)
drain start watermark      at ``DRAIN_HIGH`` bursts           above ``DRAIN_HIGH`` bursts,
                                                              one burst later than the
                                                              specification says (checked)
crowded queue              not modelled                       writes in 6 of the 8 entries
                                                              (checked; at 3 entries the
                                                              full-buffer trigger at 2 writes
                                                              comes first)
=========================  =================================  ==================================

The RTL's full-buffer trigger compares the write entries with 16, which
8 entries never reach, so at ``CQ_DEPTH`` 8 crowding stands in for it.

Decisions
---------

Each point below is what the models assume where the specification left
a choice. The last two columns say where the specification records it
(by document and section) and whether the RTL follows it.

===  ============================================  ==========================  ==========================
No.  Decision                                      Specification               RTL
===  ============================================  ==========================  ==========================
1    critical requests first, then the ports       Interface, Ordering and     same, and reads and writes
     alternate; a port's AR or AW head may go      shared resources            of a port alternate
     first
2    one write tag per AW, with the acknowledges   Specification, Data flow    one tag per channel
     owed; B in AW order once all are in           (AW order only)             request, same B order
3    a block is freed when its last burst leaves   Channel units, Commands     same
     the buffer for DRAM
4    a fab reset changes none of the top's queue,  not recorded                same
     block or return credit counts
5    during a fab reset every return and           Interface, Resets           same
     acknowledge of the port is dropped, and a
     dropped return frees its place and credit
6    the epoch toggles when the fab reset ends,    Interface, Resets           same in effect (both ports)
     once no request carries the next value
7    writes issue only in a drain, reads outside   Specification, Data flow    also reads that hold back
     it, critical reads also in a suspension;      (batches only)              a write, in every state
     each state issues the ACT and PRE of its own
     entries
8    same-burst order per burst                    not recorded                per entry
9    "no read is ready" means every read is held   not recorded                every read held back or
     back by an older write to its burst                                       without return room
10   a drain runs while the write bursts are       not recorded                same
     above ``DRAIN_LOW`` or another trigger holds
11   the suspend decision and the pick use the     not recorded                registered, with the port
     same state in the same cycle                                              register counted
12   a drain that starts while an eligible         not recorded                one drain cycle first
     critical read waits begins with a suspension
13   a suspension lasts until tRTW after its last  Interface, Ordering and     same, through the write
     READ                                          shared resources            timer
14   eligibility is judged per burst               not recorded                per entry
15   the write age counts from enqueue, and a      Interface, Channel          oldest write with its data
     promoted entry stays critical                 registers (age only)        in, 4 cycles late
16   any write burst pays the burst owed after a   Interface, Ordering and     same
     suspension                                    shared resources
17   an entry that must precede a critical one     Interface, Ordering and     no such exception
     shares its row, so the exception for a        shared resources
     critical read to another row never applies
     to the open row
18   the kept entry only adds capacity for a       Interface, AXI4 ports    s  ame
     critical request
19   the write burst owed after a suspension is    not recorded                stays owed (R2)
     let off when the drain ends
===  ============================================  ==========================  ==========================

Counterexamples
---------------

M1 and P1 to P9 were found against the rules of the specification, and
R1 to R4 against those of the RTL. Each of M1, P1 to P9 and R1 to R3 is
fixed in the model by a constant that brings the counterexample back when
set to its other value (a shortest trace, which can differ in detail from
the first one found). ``make model-faults`` does that for M1 and P1 to
P9. R4 is open. In the pick sequences a cycle is a ``ctl_clk`` cycle of
the model with its scaled timers. A request listed at cycle *n* is
enqueued at the end of *n* and seen by the pick in *n* + 1. None of the
fixes is in the specification yet. Each section says what the
specification and the RTL do instead, and which bench run covers the
case.

M1. The epoch bit wraps after two fab resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model, reset configuration (``EPOCH_DRAIN``).

Port 0 accepts a read of X. It is dispatched to channel 0 and issued, and
its return waits in a return place. ``fab_rst_n`` pulses, the reset ends
(epoch 1), and ``fab_rst_n`` pulses again (epoch 0). The stale return
carries epoch 0, matches, and is written into the new reorder buffer. The
same happens with a write: port 0 accepts a write of X and Y, part X is
dispatched, two fab resets follow, the zero-strobe burst goes out, and
channel 0's acknowledge with epoch 0 is taken by the new write-response
tracking.

A channel keeps a request for as long as its queue holds it, which during
a drain or a halt can be thousands of cycles, so two fab resets can fall
within it.

Fix. The ``ctl_clk`` side toggles a port's epoch, and ends that port's
fab reset, only once no request of the port that carries the value it
would take is still in a channel or a return place. Until then the port
accepts nothing. The top already knows every request that it has sent
and every return and acknowledge that has come back.

Specification and RTL. The Interface document (Resets) had the epoch
toggle once per reset, which is the rule that wraps, and ``req_dispatch``
toggled it when ``fab_up`` fell, without waiting. Both now take a variant
of the fix for both ports at once: after a fab reset, dispatch sends
nothing new until the channels have answered every request sent before
it, and a second reset during that wait leaves the bit as it is. The
ports keep accepting requests into the crossings meanwhile, which the fix
above does not need to forbid, because nothing leaves the crossings.

Bench case: the top bench's ``+test=fab_reset`` now halts channel 0 with
reads queued in it across two fab resets (see the top bench's README).

P1. A younger critical read stops an older one's row hit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the latency check (``FIX_STOP_OLDER_CRIT``).

======  ==================================  ================
Cycle   Request                             Command
======  ==================================  ================
0       critical read A (watched)           --
1       --                                  ACT bank 0 row 0
2       critical read C                     --
3       --                                  none
======  ==================================  ================

In cycle 3 the read of A may issue, but C waits to precharge bank 0, and
the rule stops column commands of every other entry to that bank. The
older critical read loses its row hit and then its row.

Fix. The stop does not apply to older critical entries.

Specification and RTL. The Interface document (Ordering and shared
resources) exempts only entries that must precede the critical read by
address order. In the RTL only the first candidate in pick order stops
its bank, and an older critical read ranks above the younger one, so the
queued read is not stopped. The look-ahead still stops it while the
younger read is in the port register, for up to two cycles.

Bench case: no bench case yet.

P2. A critical entry that cannot issue stops its bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the latency check (``FIX_STOP_IN_MODE``). In the first run it
left the channel with no command at all.

======  ==================================  ================
Cycle   Request                             Command
======  ==================================  ================
0       critical read A                     --
1       --                                  ACT bank 0 row 0
2       write B                             --
3       --                                  READ A
4       write C                             drain starts
5       critical read A (watched)           WRITE B
6       critical read C                     read state
7       --                                  suspension, none
8, 9    --                                  none
======  ==================================  ================

The critical read of C promotes write C, which waits to precharge bank 0.
During the suspension only critical reads may issue, so write C cannot,
yet it stops the row hit of the critical read of A. Nothing issues.

Fix. A critical entry stops other entries' column commands to its bank
only while it may itself issue in the channel's present state.

Specification and RTL. Not in the specification. The RTL takes its
stopping entry from the candidates, which are eligible in the present
state, so it follows the fix.

Bench case: no bench case yet.

P3. A drain whose only write waits behind a read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the wait check (``FIX_DRAIN_UNBLOCKED``). Channel deadlock.

======  ==================================  ================
Cycle   Request                             Command
======  ==================================  ================
0       read A                              --
1       write A                             ACT bank 0 row 0
2       critical read A                     --
3 on    --                                  none, in a drain
======  ==================================  ================

The critical read is held back by the write and promotes it, which starts
a drain. The write is held back by the older read of the same burst,
which cannot issue during a drain. The fault run finds the same with a
two-burst write behind a critical read after a suspension.

Fix. A drain starts, and runs, only while some write is not held back by
an older entry.

Specification and RTL. Not in the specification. The RTL fixes the same
deadlock another way: a read that holds back a write is eligible in every
state. The rtl configuration takes that rule.

Bench case: no bench case yet. The channel bench's ``+test=dr01`` runs
the two DR-01 sequences (a write, then a read of its burst), not this
one.

P4. The owed write burst against the 6-cycle bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the latency check (``FIX_OWED_BURST_AHEAD``). Two rules of the
specification conflict.

======  ==================================  ================
Cycle   Request                             Command
======  ==================================  ================
0       critical read A2                    --
1       write C                             ACT bank 0 row 0
3, 5    --                                  READ, READ
5       --                                  suspension (write age)
7       critical read D (watched)           batch resumes
8       --                                  PRE bank 0 (write C)
9       --                                  none
======  ==================================  ================

The batch is owed one write burst before the next suspension, and that
write first needs PRE, ACT and tRCD. The critical read of bank 1 could
take its ACT in cycle 8 and waits several cycles beyond DRAM timing. The
same happens when a drain runs for a write past the age limit (P8). A
critical read that arrives in that window has no other critical read
ahead of it, so the 6-cycle bound applies to it, and it cannot be met
without giving up the write burst that DR-07 needs.

Fix, for the specification to decide. The owed burst is counted like the
burst in progress: a critical read that arrives while a batch owes its
write burst waits for that burst, and its 6 cycles count from there. The
model keeps the one write burst between suspensions and does not count
those cycles.

Specification and RTL. The specification keeps both rules, and so does
the RTL (``suspend_allowed_q``), so the conflict is open in both.

Bench case: no bench case yet. The channel bench's ``+test=crit``
measures critical reads during a drain, but does not build this order.

P5. One suspension that never ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the wait check (``FIX_SUSPEND_SNAPSHOT``). DR-07.

==========  ==================================  ================
Cycle       Request                             Command
==========  ==================================  ================
1           write A2 (watched)                  ACT bank 0 row 0
3           critical read C                     --
4 to 10     --                                  suspension: PRE, ACT row 1, READ
11, 13, 15  critical read C                     READ every 2 cycles
==========  ==================================  ================

Each critical read arrives before tRTW from the last READ has passed, so
the batch never resumes and the rule "at least one write burst between
two suspensions" never applies. The write waits without bound.

Fix. A suspension serves the critical reads that are eligible when it
starts. One that arrives during it waits for the next suspension, after
the owed write burst, and its 6 cycles count from there as in P4.

Specification and RTL. The specification fixes this another way: once
the oldest write has waited ``WRITE_AGE_LIMIT`` cycles, a suspension ends
after one read burst. The RTL follows the specification. The rtl
configuration has that rule and still fails as R3 shows, so the age rule
alone does not bound the wait.

Bench case: in part, the flood phase of the channel bench's
``+test=dr07`` (critical reads to other banks than the pending write).

P6. Drains keep taking an old read's row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the wait check (``FIX_OLD_READ``).

======  ==================================  ================
Cycle   Request                             Command
======  ==================================  ================
0       read A2 (watched)                   --
1, 3    --                                  ACT bank 0 row 0, READ
4, 6    critical read A, critical read C    READ, then PRE, ACT row 1, READ
15      write C                             PRE bank 0 (for the watched read)
17      --                                  ACT bank 0 row 0
19      --                                  drain (write age), PRE bank 0
======  ==================================  ================

The watched read opens its row again, and just before its READ the write
reaches the age limit, the drain starts and precharges the bank for row 1.
A new write of row 1 every 13 cycles repeats this for ever. With real
timers the same needs writes that reach the age limit more often than
WRITE to PRE, tRP and tRCD allow the read to finish, for instance
``DRAIN_LOW`` bursts that age out one after another.

Fix. The oldest entry, once it is a read that has waited the age limit
(``WRITE_AGE_LIMIT``), becomes critical. The first fix tried, that such a
read holds off drains, failed the wait check too: under a stream of
critical reads the old read never issued and the writes behind it
starved. That was an error of the candidate rule, not of the
specification.

Specification and RTL. Neither has an age for reads. Under the RTL's
rules the same starvation is R1.

Bench case: no bench case yet.

P7. Younger row hits starve an older row miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the wait check (``FIX_OLD_STOPS_BANK``).

======  ==================================  ================
Cycle   Request                             Command
======  ==================================  ================
0       read A2 (watched)                   --
6       critical read C                     PRE, ACT row 1, READ
15      read C                              READ
17, 19  read C, read C                      READ every 2 cycles
======  ==================================  ================

READ to PRE (5 clocks) is longer than tCCD (4), so while younger reads
hit the open row every tCCD, the older read's PRE never becomes legal and
the oldest-ready pick never takes it. Any master that polls one row can do
this. The fault run shows the same with a write that drains row 1 while
the older write waits for row 0.

Fix. While the oldest entry, past the age limit, waits to precharge its
bank, column commands of ordinary entries to that bank stop. Critical
entries are exempt, so that DR-02 holds.

Specification and RTL. The specification has the stop for a critical
read only. The RTL stops the bank of the first candidate in pick order
that needs PRE, of whatever kind and age, which covers this case.

Bench case: no bench case yet.

P8. An old write loses to promoted writes and suspensions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the wait check (``FIX_OLD_WRITE_HOLDS``), first against a rule
that put an old write ahead of promoted writes.

======  ==================================  ================
Cycle   Request                             Command
======  ==================================  ================
4       write A2 (watched)                  --
6       critical read D                     drain, suspension
10, 11  write D, critical read D            WRITE D (promoted) pays the owed burst
17, 18  critical read C, critical read A    suspension, PRE bank 0
======  ==================================  ================

Each owed burst is paid by a promoted write or by a write whose row is
open, and the next suspension precharges the watched write's bank again.
The write waits without bound while every rule is kept.

Fix. No suspension starts while the oldest entry is a write past the age
limit. A critical read in that window counts as in P4.

Specification and RTL. Neither has the rule. Under the RTL's rules the
same starvation is R3.

Bench case: no bench case yet.

P9. A critical stream starves a write through a read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the wait check (``FIX_PROMOTE_CHAIN``). DR-07.

======  ==================================  ================
Cycle   Request                             Command
======  ==================================  ================
0       read B                              --
1       write A2 (watched)                  ACT bank 0 row 0
2       critical read A                     drain, WRITE A2 burst 0
7 on    critical read A every 2 cycles      READ every 2 cycles
======  ==================================  ================

The write's second burst waits for the older ordinary read of B, which
waits behind the stream of critical reads, so the promoted write never
finishes. The fault run shows the same with a read of another row ahead
of the write.

Fix. Promotion is transitive: an entry that must precede a critical entry
by address order becomes critical. Since P6 was fixed, the model no longer
reproduces this at its size (see `Fault runs`_).

Specification and RTL. The specification promotes only the write that
holds back a critical read. The RTL promotes every entry that an urgent
entry waits for, one step of the chain per cycle, reads included.

Bench case: no bench case yet.

Model errors
~~~~~~~~~~~~

The wait check also failed once on an error of the model's own
suspension rule: a critical read that the suspension served first, and
whose second burst then waited behind a write, kept the suspension open.
Decision 14 is the result.

R1. Drains keep taking an old read's row, under the RTL's rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the rtl configuration (``RTL_OLD_READ``) in its first, two-bank
form. It is P6 under the rules of ``sched``.

========  ==================================  ================
Cycle     Request                             Command
========  ==================================  ================
0         read A (watched)                    --
1         --                                  ACT bank 0 row 0
2, 3      critical read A, critical read C    READ A (critical)
6 to 10   --                                  PRE, ACT row 1, READ C
12        write C                             --
13, 15    --                                  PRE, ACT row 0 (for the watched read)
17        --                                  drain (write age), no READ
18, 20    --                                  PRE, ACT row 1
22        --                                  WRITE C
25        write C                             the same again, every 13 cycles
========  ==================================  ================

The RTL has no age for reads, so nothing lifts the old read above the
drains. With the design's values the age limit alone is too slow for
this, but the crowding trigger is not: a stream of writes to another row
of the read's bank that keeps 6 of the 8 entries busy restarts a drain
within a few cycles of each end, and the read needs WRITE to PRE, tRP and
tRCD (13 cycles) with its bank to itself. That is reasoned from the rules,
not simulated.

Fix in the model, for the RTL to take or the specification to waive. The
oldest read, once it has waited the age limit, becomes a critical read,
as in P6.

Bench case: no bench case yet.

R2. A critical read starves between short drains, under the RTL's rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the rtl configuration (``RTL_OWED_ENDS_WITH_DRAIN``) once R1 was
fixed. DR-01 and DR-02.

======  ==================================  ================
Cycle   Request                             Command
======  ==================================  ================
0       critical read A                     --
1       write A                             ACT bank 0 row 0
2       critical read A (watched)           --
3       --                                  READ (first critical read)
5       --                                  WRITE A (promoted)
6, 7    write B, write B                    --
9       --                                  WRITE B, then suspension
10      --                                  none (WRITE to READ), drain ends
11      --                                  none, drain (write age)
12      --                                  WRITE B (the burst owed)
13, 14  write B, write B                    the same again, every 7 cycles
======  ==================================  ================

Each drain ends with the write that removes its trigger, and the
suspension, which runs only inside a drain, ends with it. The read state
that follows is shorter than WRITE to READ. The next drain may not
suspend before it has issued the write burst owed since the last
suspension, and that burst starts WRITE to READ again. In the design the
same needs single-burst writes that bring the queue to the crowding
trigger again within the 6 cycles of WRITE to READ, which a top holding a
spare credit can do (reasoned, not simulated).

Fix in the model, for the RTL to take. The write burst owed after a
suspension is let off when the drain ends, as in the model's own rules,
so the next drain may suspend in its second cycle.

Bench case: no bench case yet.

R3. An old write loses its row to suspensions, under the RTL's rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the rtl configuration (``RTL_OLD_WRITE_HOLDS``) once R1 and R2
were fixed. It is P8 under the rules of the specification and ``sched``.
DR-07.

========  ==================================  ================
Cycle     Request                             Command
========  ==================================  ================
0         write A2 (watched)                  --
1         --                                  drain (no read)
2         critical read C                     ACT bank 0 row 0
4 to 9    critical read C at 8                suspension: PRE, ACT row 1, READ C
10 to 15  --                                  drain: PRE, ACT row 0
16        --                                  WRITE A2 burst 0
18 to 24  write C at 24                       suspension: PRE, ACT row 1, READ C
26        --                                  WRITE C pays the owed burst
30, 32    critical read C at 32               PRE, ACT row 0 for A2
34 on     --                                  suspension again, and so on
========  ==================================  ================

The age rule of the specification ends each suspension after one read
burst, but the write burst owed in between can be paid by another write
whose row is open, and the next critical read of row 1 takes the bank
from the old write again. The write waits without bound.

Fix in the model, for the specification and the RTL to take. No
suspension starts while the oldest entry is a write past the age limit,
as in P8.

Bench case: no bench case yet.

R4. An old write loses its row to urgent entries in a drain, under the RTL's rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the rtl configuration once R1 to R3 were fixed in it. Not fixed,
so ``make model-rtl`` fails with this trace. DR-07.

========  ==================================  ================
Cycle     Request                             Command
========  ==================================  ================
0         write A2 (watched)                  --
2         critical read C                     ACT bank 0 row 0
4 to 9    --                                  suspension: PRE, ACT row 1, READ C
10, 11    write C                             drain, WRITE C
14, 15    write C, critical read C            PRE bank 0 for A2
17, 19    --                                  ACT row 1, WRITE C (promoted)
23, 25    write C at 24                       PRE for A2, ACT row 1 for the critical read
27        --                                  READ C, in the drain
30 on     the same pairs again                A2 writes its first burst at 53 and waits again
========  ==================================  ================

In a drain the pick takes urgent entries first. A write that holds back a
critical read is urgent, and so is that read, which may issue in a drain
because a younger write waits for it. Each pair of a write and a critical
read of row 1 takes bank 0 away from the old write after its PRE or ACT,
and the old write is not urgent, so it loses every time. The table is the
first trace found. ``make model-rtl`` reports one of the same kind that
differs in detail, because the threads race to the first error. In the design this needs
a master that writes and then reads critically one burst of another row
of the old write's bank, over and over (reasoned, not simulated).

Left open. The model's own rules do not run into it, because a read that
holds back a write may not issue during a drain (P3) there. A rule for the
RTL could make the oldest write urgent once it has waited the age limit.

Bench case: no bench case yet.

Fault runs
----------

``make -C model model-faults THREADS=3`` on 22 December 2026, each run
stopping at its first error.

========  ==================================  ==============================  ========  ======
Model     Change                              Error reported                  Time (s)  Result
========  ==================================  ==============================  ========  ======
messages  ``EPOCH_DRAIN`` off (M1)            return from before a fab reset  0         caught
                                              accepted
messages  reads pass older writes             read reaches DRAM before an     0         caught
                                              acknowledged write
messages  ordinary request takes the kept     kept entry taken by an          0         caught
          credit                              ordinary request
messages  the top keeps a stale return in     liveness "everything            168       caught
          its place                           completes"
pick      pick sees last cycle's state        command breaks DRAM timing      0         caught
pick      reads pass older writes             burst issued ahead of an older  0         caught
                                              entry
pick      ``FIX_STOP_OLDER_CRIT`` off (P1)    critical read within its slack  1         caught
pick      ``FIX_STOP_IN_MODE`` off (P2)       critical read within its slack  1         caught
pick      ``FIX_DRAIN_UNBLOCKED`` off (P3)    no entry waits without bound    264       caught
pick      ``FIX_OWED_BURST_AHEAD`` off (P4)   critical read within its slack  1         caught
pick      ``FIX_SUSPEND_SNAPSHOT`` off (P5)   no entry waits without bound    400       caught
pick      ``FIX_OLD_READ`` off (P6)           no entry waits without bound    337       caught
pick      ``FIX_OLD_STOPS_BANK`` off (P7)     no entry waits without bound    362       caught
pick      ``FIX_OLD_WRITE_HOLDS`` off (P8)    no entry waits without bound    435       caught
pick      ``FIX_PROMOTE_CHAIN`` off (P9)      none: no error found            285       MISSED
========  ==================================  ==============================  ========  ======

All entries but the last reported their expected error, so every check
of both models is seen to fail. The P9 entry is a miss that stays listed.
With ``FIX_PROMOTE_CHAIN`` off the wait check passes (13,356,531 states),
because the read at the head of P9's chain is the oldest entry, and since
P6 was fixed that read becomes critical at the age limit and breaks the
chain. Three entries cannot hold a chain whose read is not the oldest
entry, so P9 cannot come back at this size while P6's fix stands. It can
in the design's 8 entries, so the rule stays. ``make model-faults``
therefore ends in an error.

Not checked
-----------

Nothing here checks the RTL itself. The rtl configuration checks the
pick rules as read from ``sched`` and ``cmd_queue`` at the sizes above,
and R1 to R4 are reasoned onto the design's sizes, not simulated. The
message model has no configuration with the RTL's rules, and its M1
finding rests on reading ``req_dispatch`` and ``rob``. Whether the
specification's own suspension rule bounds the waits with the model's
other rules in place was not run. The pick model's wait bound of 63
cycles is at scaled timers and a budget of two critical reads, so it is
no figure for the design.
