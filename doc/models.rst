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
the RTL as the first ECO (``eco/eco1``) changes them, under the wait and
the latency checks. All three write to ``../build/model`` (``BUILD``).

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

============  ==============================================================
Name          Rules and checks
============  ==============================================================
latency       the rules below, with the timing, order, latency and deadlock
              checks
wait          the rules below, with the timing, order and wait checks
rtl           the rules of ``sched`` and ``cmd_queue`` (see `Against the
              RTL`_), one bank, with the timing, order and wait checks
rtl_latency   the same rules with the timing, order, latency and deadlock
              checks
rtl_banks     the rtl configuration with both banks
============  ==============================================================

The wait counter multiplies the states, so the wait checks have runs of
their own.

The rtl configurations differ from the others in three limits. Their
wait bound is 127 cycles, because under the RTL's rules a read burst and
a burst of an old write alternate, each with a row change, once the old
write has waited the age limit. With 63 the first run failed on a read of
two bursts that two critical reads had passed, and it finished 97 cycles
after arrival. Their latency check allows one passed-over cycle
(``SLACK_MAX``), the cycle by which the RTL's bank holds come late, which
the design's one cycle of margin covers. It also fails at once when
another entry precharges the bank of the watched read while the read's
next command is its READ, since that costs the read tRP and tRCD, which
the count of passed-over cycles does not see. And while an ordinary read
is watched, the two critical reads of the budget apply even after the read
has become urgent, because under the RTL's rules critical reads still go
first.

Left out
~~~~~~~~

* Refresh, halt and mode register writes.
* Return room in ``rd_return``: every read has room. The burst that ends
  a suspension under an old write is therefore the oldest unblocked
  critical or urgent read's, where the RTL takes the oldest that also has
  room.
* Write data: a write's bursts are in the buffer when it enters.
* DFI phases: one command per cycle, intervals rounded up to whole
  cycles.
* Critical writes from the ports; writes become critical only by
  promotion.
* More than three entries, two banks, two rows per bank and two bursts
  per row. Streams that run along a row of 128 bursts are not seen.
* Timing registers. The timers are fixed, so the model cannot build
  channel bench dr01, case R11, in which tRCD is stretched until an aged
  read's ACT and READ no longer fit between the owed WRITE and the next
  read that blocks a write.
* Bank 1 in the rtl and rtl_latency configurations, and in all three rtl
  configurations the look-ahead's stops while a critical read is in the
  port register (``ahead_bank`` on every command of its bank, and
  ``write_stop``). The port register is modelled only through the
  arriving critical read counting as waiting and through the bank holds
  that it takes over in the next cycle. Left out too are the cycles by
  which ``cmd_queue`` reports an age late, so an entry becomes urgent in
  the cycle in which it reaches the age limit.

Results
-------

The figures below are from one ``make -C model model THREADS=3`` and one
``make -C model model-rtl THREADS=3`` on 22 December 2026 (rumur
2025.02.02, GCC 12.4.0), on a 15-core machine that other jobs shared.
The latency and wait rows of the pick model are from a rerun on 23
December, which gave the same state counts as before. The rtl rows are
from one ``make -C model model-rtl THREADS=4`` on 25 December 2026, with
the model's rules as they stand (``RTL_SUSPEND_OLDEST_CRIT`` covering
urgent reads too), and they reached the same state counts as the run
before the urgent part was added. The other rows were not run again. The
times are wall-clock seconds and include rumur's liveness proof, which
takes most of the critical and latency runs.

=======================  ============  =============  ========  =====================
Configuration            States        Rules fired    Time (s)  Result
=======================  ============  =============  ========  =====================
dmc_messages traffic     296,913       1,149,463      19        pass
dmc_messages critical    2,356,873     9,015,801      160       pass
dmc_messages reset       741,500       3,486,586      49        pass
dmc_pick latency         998,957       2,230,654      123       pass
dmc_pick wait            13,352,995    27,585,955     204       pass
dmc_pick rtl             8,130,077     14,006,993     83        pass
dmc_pick rtl_latency     265,930       499,152        28        pass
dmc_pick rtl_banks       31,805,555    62,593,120     361       pass
=======================  ============  =============  ========  =====================

The wait run is within 100 s of the limit on a shared machine; it took
275 s on 22 December. The rtl_banks run has a limit of 900 s of its own.
Before the ECO the rtl configuration stopped at R4 after 5,720,184
states.

Three changes that the ECO's review asked for are not in the pick model
(Design review, ECO review, items E-2, E-3 and E-7): an arriving critical
read counts as waiting when a suspension's read burst is judged, it no
longer stops the commands of older critical reads to its bank, and its
precharge hold replaces the top candidate's. The first two lie in the port
register, which the rtl configurations model only in part (see above).
The rtl runs therefore do not check any of the three.

Against the RTL
---------------

The models follow the specification. The RTL was read against them (``sched``, ``cmd_queue``, ``bank_ctrl`` and
``ch_ingress`` of the channel, ``req_dispatch``, ``rob`` and
``axi_port`` of the top). Where the two differ, the tables say which rule
each follows. The rtl configurations of the pick model take the rules
marked *checked* in place of the model's own, as the RTL stands with the
first ECO's patch applied, and all three pass. Each rule that the RTL took for
a counterexample below has a constant. Set false, it brings that
counterexample back where the model's size allows (see `Fault runs`_).

==============================  ==============================================  ====
Constant                        Rule of the RTL                                 Case
==============================  ==============================================  ====
``RTL_OLD_READ``                the oldest read past the age limit becomes      R1
                                urgent
``RTL_OWED_ENDS_WITH_DRAIN``    the owed write burst is let off when the drain  R2
                                ends
``RTL_OWED_BY_OLD_WRITE``       under an old write, only that write pays the    R3
                                owed burst
``RTL_OLD_WRITE_URGENT``        the oldest write past the age limit becomes     R4
                                urgent
``RTL_CRIT_READ_FIRST``         critical reads rank above urgent entries        R5
``RTL_HOLD_YIELDS``             a critical read in the port register takes      R6
                                over the holds of a top candidate that is not
                                a critical read, and holds nothing behind one
``RTL_SUSPEND_SERVES_CRIT``     under an old write, the one read burst of a     R8
                                suspension is a critical read's while one
                                waits
``RTL_TOP_HIT_HOLDS``           a top candidate that is a page hit stops other  R9
                                entries' PRE to its bank
``RTL_SUSPEND_OLDEST_CRIT``     that read burst is the oldest unblocked         R10
                                critical read's, else while an urgent read
                                waits the oldest unblocked urgent read's, so
                                a read that passes it does not end the
                                suspension
==============================  ==============================================  ====

The rtl and rtl_latency configurations have one bank (address D is left
out), and rtl_banks runs the wait check with both. The latency check has
no configuration with both banks. In a run on 25 December 2026 it failed
after 2 s (267,426 states) with every rule in place, when an aged write
precharged the watched read's open row in the cycle after the owed WRITE,
before the suspension began. The model's next mode takes only
``suspend_ok``, while the RTL also starts the suspension from the owed
WRITE's own pick (``issue_write`` in ``suspend_next``), so the trace is
the fault that this repair removed from the RTL. This was read from the
model and the RTL, and the model was not run with the repair. The cases
that need a second bank under the latency check (R9) are therefore not
seen by the model.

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
rank                       critical entries (on arrival,      critical reads, then urgent
                           promoted or aged), then the rest   entries (critical writes,
                                                              promoted, the oldest read and
                                                              the oldest write past the age
                                                              limit), then the rest (checked,
                                                              R5)
stop for a precharge       a critical entry that may issue    the top candidate stops column
                           in this state, or the oldest       commands of other entries to its
                           entry past the age limit, stops    bank in the next cycle when it
                           other entries' column commands     needs PRE, and their PRE when it
                           to its bank (P1, P2, P7)           is a page hit (checked, R9)
look-ahead                 none                               a critical read in the port
                                                              register stops every command to
                                                              its bank and write page hits (not
                                                              checked), and in the next cycle
                                                              takes over the holds of a top
                                                              candidate that is not a critical
                                                              read (checked, R6)
suspension start           a drain that starts while an       the same, for any urgent read
                           eligible critical read waits       (checked)
                           begins with a suspension
suspension end             when the critical reads that were  when no eligible urgent read
                           eligible at its start are served   waits, or once the oldest write
                           (P5), and none starts while the    has waited the age limit after
                           oldest entry is a write past the   one read burst, which while a
                           age limit (P8)                     critical read waits is the oldest
                                                              unblocked critical read's, else
                                                              while an urgent read waits the
                                                              oldest unblocked urgent read's
                                                              (checked, R8, R10)
owed write burst           let off when the drain ends        the same; under an old write only
                                                              that write pays it (checked, R2,
                                                              R3)
critical in a suspension   critical on arrival or promoted    any urgent read (checked)
promotion                  at a critical read's arrival,      every cycle, one step of the
                           every entry that must precede a    order chain a cycle (checked)
                           critical one, at once (P9)
old reads                  the oldest read past the age       the oldest read past the age
                           limit becomes critical (P6)        limit becomes urgent (checked,
                                                              R1)
old writes                 no suspension starts while the     the oldest write past the age
                           oldest entry is a write past the   limit becomes urgent (checked,
                           age limit (P8)                     R4)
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
R1 to R10 against those of the RTL, R5 to R9 during the first ECO and
R10 in the channel bench. Each is fixed in the model by a constant that
brings the counterexample back when set to its other value, where the
model's size allows (a shortest trace, which can differ in detail from
the first one found). ``make model-faults`` does that for M1, P1 to P9,
R1, R3, R5, R6 and R10. In the pick sequences a cycle is a ``ctl_clk``
cycle of the model with its scaled timers. A request listed at cycle *n*
is enqueued at the end of *n* and seen by the pick in *n* + 1. The fixes
of P1 to P9 are not in the specification. Those of R1 to R10 are, in its
sections Command pick and Wait bounds. Each section says what the
specification and the RTL do, and which bench run covers the case.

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

Bench case: ``replay_p1`` in the channel bench's ``+test=crit``.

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

Bench case: ``replay_p2`` in the channel bench's ``+test=crit``.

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

Bench case: ``replay_p3`` in the channel bench's ``+test=dr01``.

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

Bench case: ``replay_p4`` in the channel bench's ``+test=crit``, which
builds this order and allows the one owed WRITE between the two critical
reads.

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

Bench case: ``replay_p5`` in the channel bench's ``+test=dr07``, and in
part its flood phase (critical reads to other banks than the pending
write).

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

Bench case: ``replay_p6`` in the channel bench's ``+test=dr01``.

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

Bench case: ``replay_p7`` in the channel bench's ``+test=dr01``.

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

Bench case: ``replay_p8`` in the channel bench's ``+test=dr07``.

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

Bench case: ``replay_p9`` in the channel bench's ``+test=dr07``.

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

RTL. The frozen RTL takes the fix with one difference. The old read
becomes urgent, suspends a drain as a critical read does, and since the
ECO ranks below critical reads (R5), so a stream of critical reads still
holds it back for as long as it lasts, as the wait check's budget of two
critical reads assumes (``RTL_OLD_READ``). The specification (Command
pick, Wait bounds) gives the bound.

Bench case: ``starve_r1`` in the channel bench's ``+test=dr01``, with
the pressure held, which prints ``FIGURE r1_read_wait_cycles``. The read is
served 34 cycles after arrival on the frozen RTL and on the ECO's, against
the bound of 2,668 (Specification, section Wait bounds). The check was
seen to fail on a copy of the patched RTL without the ages (2,800 cycles).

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

RTL. The frozen RTL takes the fix (``RTL_OWED_ENDS_WITH_DRAIN``), and the
ECO keeps it.

Bench case: ``starve_r2`` in the channel bench's ``+test=crit``, in two
forms (the second with drains that end and start again). Both pass at 1
cycle beyond DRAM timing on the frozen RTL and on the ECO's. Neither RTL
can reach R2, because a drain that starts while a critical read waits
starts suspended, and a drain that ends lets the owed burst off, so the
read waits for at most the one owed burst. The check was seen to fail on
a copy of the patched RTL without the suspended start (996 cycles beyond
DRAM timing). Without the let-off alone both forms still pass, since in
this traffic a drain cannot end while it is suspended; no traffic has
been found in which the let-off alone decides.

R3. An old write loses its row to suspensions, under the RTL's rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the rtl configuration once R1 and R2 were fixed, against a form
of the model that did not yet make old writes urgent. It is P8 under the
rules of the specification and ``sched``. DR-07.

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

RTL. The RTL fixes it another way, because that rule would hold a
critical read for a whole row change and burst of the old write. Once the
oldest write has waited the age limit, the burst owed after a suspension
must be its own, and no other write issues before it
(``RTL_OWED_BY_OLD_WRITE``, added by the ECO). Each suspension then costs
the old write at most one row change before its next burst. A critical
read that arrives while that burst is owed waits for it, as in P4. The
rtl configuration has the model's rule no longer. With the constant
false the wait check fails again, even though the old write is urgent
(R4), because a younger write of the critical reads' row is ready while
the old write still needs PRE and ACT:

========  ==================================  ================
Cycle     Request                             Command
========  ==================================  ================
1         write C (watched)                   ACT bank 0 row 0
7 to 10   critical read A                     suspension: ACT row 0, READ A
11, 12    write A                             WRITE A pays the owed burst
14 to 20  critical read A, and so on          PRE, ACT row 1 for C, then a
                                              suspension takes row 0 again
========  ==================================  ================

The same repeats every 15 cycles.

Bench case: ``starve_r3`` in the channel bench's ``+test=dr07``, in two
forms. The first passes on both RTLs (59 cycles frozen, 70 with the ECO).
The second keeps the old write's row busy with writes of another bank, and
reproduces R3 on the frozen RTL: the old write is not written in 2,000
cycles of that pressure, 2,018 cycles after arrival once it stops, against
the bound of 603. With the ECO it is written after 61 cycles.

R4. An old write loses its row to urgent entries in a drain, under the RTL's rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the rtl configuration once R1 to R3 were fixed in it, before the
freeze. DR-07.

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

The model's own rules do not run into it, because a read that holds back
a write may not issue during a drain (P3) there.

RTL. The frozen RTL makes the oldest write urgent once it has waited the
age limit (``RTL_OLD_WRITE_URGENT``), so it is the oldest urgent write and
goes first in a drain. Since the ECO the critical read of each pair ranks
above it, but that read can only issue after its own write, which the old
write outranks, so each pair costs the old write at most one row change.
With the constant false the rtl configuration passes at its size, because
under the ECO's owed-burst rule (R3) the old write already gets one burst
in each suspension there.

Bench case: ``starve_r4`` in the channel bench's ``+test=dr07``, which
prints ``FIGURE r4_write_wait_cycles``. The old write is served after 32
cycles on the frozen RTL and 34 with the ECO, against the bound of 603.
The check was seen to fail on a copy of the frozen RTL without the ages
(2,040 cycles). A lone write in each of the eight queue entries under a
read stream (25 to 27 cycles) checks the ECO's oldest-write search entry
by entry.

R5. A critical read waits behind an entry urgent for its age
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in a copy of the channel testbench with one phase added, and then by
the rtl_latency configuration with ``RTL_CRIT_READ_FIRST`` false. DR-02.

In the testbench, ``WRITE_AGE_LIMIT`` is 16 and single writes of bank 0
row 351 are kept at six in the channel, as in R1. An ordinary read of row
350 arrives, and 16 to 31 cycles later a critical read of row 351, the
open row. On the frozen RTL the old read had become urgent and was older,
so it ranked first and took the bank:

=======  ===========================================  ======================
Cycle    Request                                      Command on the DFI
=======  ===========================================  ======================
28469    critical read of row 351 (measured)          --
28471    --                                           WRITE row 351
28478    --                                           PRE bank 0 (old read)
28481    --                                           ACT row 350
28484    --                                           READ row 350
28488    --                                           PRE bank 0
28491    --                                           ACT row 351
28494    --                                           WRITE row 351
28500    --                                           READ row 351
=======  ===========================================  ======================

The READ came 24 cycles beyond DRAM timing (earliest READ in cycle 28476),
and the worst of the 16 samples was 25. With the ECO every sample is
within 3. In the model a read of row 1 ages out while a write of row 0
keeps the row open, and a critical read of row 1 that arrives then waits
for the older read's READ.

Fix. Critical reads rank above every urgent entry (``RTL_CRIT_READ_FIRST``).

Bench case: ``case_r5_r9`` in the channel bench's ``+test=dr01``. It
fails on the frozen RTL (25 cycles beyond DRAM timing) and passes with the
ECO (3 cycles, 16 samples).

R6. A younger critical read stops an older one's row hit for two cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the rtl_latency configuration once it modelled the look-ahead's
hold (``ahead_miss``) of the frozen RTL, with ``RTL_HOLD_YIELDS`` false.
DR-02. It is the part of P1 that the RTL kept.

======  ==================================  ================
Cycle   Request                             Command
======  ==================================  ================
0       critical read A (watched)           --
1       --                                  ACT bank 0 row 0
2, 3    critical read C, critical read C    none
4       --                                  none
======  ==================================  ================

Each critical read of row 1 in the port register holds the column
commands of bank 0 in the next cycle, because it needs another row, and
that hold also stops the older critical read's READ. In the design the
look-ahead's own stop in the port-register cycle comes on top.

Fix. The look-ahead holds a bank in the next cycle only when the top
candidate is not a critical read, and then in place of that candidate's
hold.

Bench case: ``case_r6`` in the channel bench's ``+test=crit``. It fails
on the frozen RTL (12 cycles beyond DRAM timing) and passes with the ECO
(4 cycles).

R7. The first form of the R6 fix starves an older critical read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the rtl configuration (wait check) and the rtl_latency
configuration, against a first form of the R6 fix in which a critical
read in the port register took over the holds of whatever the top
candidate was. DR-01 and DR-02.

======  ==================================  ================
Cycle   Request                             Command
======  ==================================  ================
1       critical read C (watched)           ACT bank 0 row 0
2, 3    critical read A                     READ A
4 on    critical read A every 2 cycles      READ A every 2 cycles
======  ==================================  ================

The watched read of row 1 is the top candidate and holds bank 0 for its
PRE. Each critical read of row 0 in the port register dropped that hold
for the next cycle, and its row hit issued then, so READ to PRE started
again every two cycles. In the latency run the look-ahead's PRE hold did
the same to an older critical read that needed PRE. Both forms are gone
with the condition of R6 (the top candidate is not a critical read).

Bench case: ``case_r7`` in the channel bench's ``+test=crit``. It passes
on both RTLs at 2 cycles beyond DRAM timing, and also at 5 cycles on a
copy of the patched RTL with the first form of the R6 fix, so the phase
does not build the starvation found here and its check has not been seen
to fail.

R8. A read burst of an urgent read ends a suspension ahead of a critical read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reasoned from the rules while fixing R5, not found by the model (see
`Fault runs`_). DR-02.

Once the oldest write has waited the age limit, a suspension ends after
one read burst. When that burst belongs to an urgent read, which issues
because the critical read is not yet ready (tWTR or a row change), the
suspension ends and the critical read waits for the old write's row
change and burst.

Fix. While a critical read waits, only a critical read's burst counts as
the one read burst (``RTL_SUSPEND_SERVES_CRIT``). R10 narrows that to the
oldest unblocked critical read.

Bench case: ``case_r8`` in the channel bench's ``+test=dr07``. It passes
on both RTLs at 2 cycles beyond DRAM timing, and also on a copy of the
patched RTL in which any read burst ends the suspension, so the phase does
not build the wait reasoned here and its check has not been seen to fail.

R9. A lower entry closes the row of a critical read that waits for tWTR
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in the same testbench copy as R5, once R5 was fixed. DR-02.

=======  ===========================================  ======================
Cycle    Request                                      Command on the DFI
=======  ===========================================  ======================
31308    --                                           WRITE row 351
31311    critical read of row 351 (measured)          --
31315    --                                           PRE bank 0 (old read)
31318    --                                           ACT row 351
31321    --                                           READ row 351
=======  ===========================================  ======================

The critical read ranks first, but its READ waits for WRITE to READ, and
the hold that the old read had taken for its PRE still stops its column
command in its first cycle. The old read's PRE was ready in that cycle
and closed the row. The READ came 8 cycles beyond DRAM timing, and 9 in
another sample. A hit that waits for tWTR or tCCD after a command to
another bank meets the same.

Fix. While the top candidate is a page hit that may issue, no other entry
precharges its bank from the next cycle, and a critical read in the port
register holds its bank so for its first cycle in the queue when the top
candidate is not a critical read (``RTL_TOP_HIT_HOLDS``, with R6). The
rtl configurations, at one bank, do not fail with the constant false.
With the model's timers a PRE of the same bank is legal no earlier than a
pending hit's column command, and the fix of R6 already lifts the stale
hold.

Bench case: ``case_r5_r9`` in the channel bench's ``+test=dr01``, which
also requires that no PRE of bank 0 comes between the committed commands
and the critical read's READ while row 351 is open. On the frozen RTL the
bank was precharged before the READ in 8 of 11 samples, and with the ECO
in none of 12.

R10. Younger critical page hits end a suspension ahead of an older critical read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in the channel bench (the passed phase of ``+test=owed``), and then
by the rtl_banks configuration with ``RTL_SUSPEND_OLDEST_CRIT`` false.
DR-01 and DR-02.

======  ==========================  ==========================================
Cycle   Request                     Command
======  ==========================  ==========================================
2       critical read A2 (watched)  --
33      write C                     --
35      --                          PRE bank 0 (for A2)
37      critical read D             ACT bank 0 row 0 (suspension)
38      --                          READ D, which ends the suspension
41, 43  --                          drain: PRE bank 0, ACT row 1
45      --                          WRITE C (the owed burst)
47 on   write C, critical read D    the same every 14 cycles
======  ==========================  ==========================================

An older critical read needs a row change in the bank of a write that has
waited the age limit. A younger critical read that is a page hit of the
other bank READs while the older one waits for tRCD, and under the R8
rule its burst ends the suspension, because it is a critical read's. The
write burst then owed reopens the write's row in the older read's bank,
so a stream of younger critical hits holds the older read back for as
long as it lasts. In the model the watched read waited past the bound of
127 cycles. On the RTL of ``b7395e7`` the bench's older read waited
1,980 cycles beyond DRAM timing at ``CQ_DEPTH`` 8
(``crit_read_passed_cycles``, seeds 1 to 3), for a stream of 150 younger
reads.

Fix. While a critical read waits, only a burst of the oldest critical read
that is unblocked and has return room counts as the one read burst
(``RTL_SUSPEND_OLDEST_CRIT``, ``served_first`` in ``sched``). A younger hit
may still pass the older read, but its burst does not end the
suspension. While no critical read waits but an urgent read does, only a
burst of the oldest urgent read that is unblocked and has return room
counts, because otherwise reads that block a write could end the
suspension while an aged read changes rows, and an aged write of that
read's bank would then reopen its own row. The specification (Command
pick) has the same rule.

Bench case: the passed phase of the channel bench's ``+test=owed``, which
prints ``FIGURE crit_read_passed_cycles``. The figure above is from the
RTL without this rule. With it, the older read came 3 cycles beyond DRAM
timing with 3 younger READs ahead of it (``CQ_DEPTH`` 8 and 24, seeds 1
to 3, ``make owed-depth-sweep`` at ``ad5c4f5``). The urgent part has a
case of its own, channel bench dr01, case R11, and no result of it is
given here.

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

The rtl constants were set false one at a time on 23 December 2026, with
the same generation and 3 or 4 threads, and ``RTL_SUSPEND_OLDEST_CRIT`` on
25 December 2026 with 4 threads. R1, R3, R5, R6 and R10 are also entries
of ``make model-faults``. The constant's false value is still the rule of
R8 alone. The R10 entry (rtl_banks row) was run again alone with the
steps of ``make model-faults`` once the urgent part was in, and the whole
fault run was not repeated for it. It stopped at 41,963,757 states, where
the run before stopped at 42,628,545, because the threads race to the
first error. Its 463 s are close to the fault runs' limit of 600 s. The
rtl and rtl_latency rows of R10 were not run again.

=================================  ===========  ==============================  ==========  ========  ======
Constant set false                 Config       Error reported                  States      Time (s)  Result
=================================  ===========  ==============================  ==========  ========  ======
``RTL_CRIT_READ_FIRST`` (R5)       rtl_latency  critical read within its slack  32,880      1         caught
``RTL_HOLD_YIELDS`` (R6)           rtl_latency  critical read within its slack  11,282      0         caught
``RTL_OWED_BY_OLD_WRITE`` (R3)     rtl          no entry waits without bound    14,971,710  243       caught
``RTL_OWED_ENDS_WITH_DRAIN`` (R2)  rtl          no entry waits without bound    11,660,846  180       caught
``RTL_OLD_READ`` (R1)              rtl          no entry waits without bound    4,293,650   53        caught
``RTL_OLD_WRITE_URGENT`` (R4)      rtl          none: no error found            8,238,852   130       MISSED
``RTL_SUSPEND_SERVES_CRIT`` (R8)   rtl_latency  none: no error found            265,930     32        MISSED
``RTL_SUSPEND_SERVES_CRIT`` (R8)   rtl          none: no error found            8,130,077   115       MISSED
``RTL_TOP_HIT_HOLDS`` (R9)         rtl_latency  none: no error found            257,716     37        MISSED
``RTL_SUSPEND_OLDEST_CRIT`` (R10)  rtl_latency  none: no error found            265,930     24        MISSED
``RTL_SUSPEND_OLDEST_CRIT`` (R10)  rtl          none: no error found            8,130,077   77        MISSED
``RTL_SUSPEND_OLDEST_CRIT`` (R10)  rtl_banks    no entry waits without bound    41,963,757  463       caught
=================================  ===========  ==============================  ==========  ========  ======

The misses stay listed. R4 does not come back at this size because the
owed-burst rule of R3 already gives the old write one burst after each
suspension there. R8 needs a critical read that waits while another read
of the same suspension is ready, which one bank with these timers does
not produce, and the latency check also excuses every cycle in which a
burst is owed. R9 needs a second bank (see its section). All three rules
stay in the RTL for the cases found in the testbench copy or reasoned in
their sections. R10 needs a second bank too, for the younger read's page
hit while the older read changes rows. With one bank the two runs reach
the same states as with the constant true, and only rtl_banks reports
it. The urgent part of the constant has no entry, because it is not
exercised at this size. A copy of the model that asserts, for every READ
of a suspension that has not yet counted one, that the rules with and
without the urgent part agree passed the rtl and rtl_banks configurations
(8,130,077 and 31,805,555 states, 25 December 2026).

Not checked
-----------

Nothing here checks the RTL itself. The rtl configurations check the
pick rules as read from ``sched`` and ``cmd_queue`` with the first ECO's
patch, at the sizes above. R5 and R9 were seen in a copy of the channel
testbench with one phase added, and the channel testbench's starvation
cases cover R1 to R4; R6 to R8 are not simulated. The
message model has no configuration with the RTL's rules, and its M1
finding rests on reading ``req_dispatch`` and ``rob``. Whether the
specification's own suspension rule bounds the waits with the model's
other rules in place was not run. The pick model's wait bounds of 63 and
127 cycles are at scaled timers and a budget of two critical reads, so
they are no figures for the design, whose bounds the specification
derives (Wait bounds).
