The owed-burst wait of a critical read: a bound and its worst case (channel bench run owed)
============================================================================================

The specification listed the critical read that arrives while a drain owes
its write burst as a miss of 15 cycles beyond DRAM timing, from the channel
bench's random phase at ``CQ_DEPTH`` 8 with the registers at reset. That
figure came from one traffic pattern, whose critical reads used columns of
their own, and did not bound the wait. While the burst is owed, the drain
serves every read that a queued write waits for by address order before
its first WRITE, each of up to 8 bursts with its row changes, so traffic
in which reads hold back or block writes waits longer.

The wait cannot be brought to 6 cycles while one write burst must go out
between two suspensions. A read that arrives in the two cycles after the
pick of the READ that ended a suspension waits at least for READ to WRITE
and WRITE to READ, which the commands up to its arrival do not ask of it.
The RTL was therefore left as it is, and the miss is now listed with a
bound derived term by term (specification, Critical-read latency).

Derivation
----------

Before the owed WRITE only writes and the reads that a queued younger write
waits for may issue, and continuous READs two cycles apart keep every WRITE
out. Reads that arrive after the critical read join them when a still
younger write to one of their bursts arrives, so the queue refills. Writes
leave only by their WRITE, so the refill ends when the queue holds only
writes, or 16 of them. At most *K* reads are served first, the sum of
*N* - 1 - *W* over *W* = 1 to min(*N* - 1, 16): 21, 105 and 232 at depths
8, 16 and 24. The terms for a read served ahead, the owed write, the read
after the owed WRITE and a refresh follow from the bank and device
counters, and give 771, 3,645 and 7,972 cycles at the reset timing.

A read-only probe of the derivation against the RTL, with a scratch
simulation of the queue, the pick and the bank timers alone (not a project
bench), found what the first draft left out:

====================================================  ================================================
Finding                                               Now
====================================================  ================================================
A younger critical read that is a page hit passes     A condition of the bound, and a listed weakness
one that needs a row change, and under an aged write  of the pick. At ``CQ_DEPTH`` 16 with the
each pass ends the suspension, so a new burst is      registers at reset, the older read waited 4,981
owed again and again                                  cycles in that simulation
Reads served ahead without return room, and a         Conditions of the bound, which leaves out the
critical write whose data is not yet in the buffer,   top's time to free return places or deliver data
hold the owed WRITE back as long as the top takes
tFAW was missing from a row change                    Term *A*
CL 4 puts the WRITE on the second phase, one clock    Term *c*
more
The refresh count needs *F* below the refresh         Stated
interval
The critical read's own bank holds cost 2 cycles,     Term *E*
and a READ that passes a hold one cycle late starts
READ to PRE again
====================================================  ================================================

Bench
-----

The run ``owed`` now has three phases judged by the specification's rule,
with *e* from the commands up to cycle *a* + 2 alone: the random phase as
before, a mixed phase with a full queue of reads and writes to the same
blocks, and a refill phase that keeps a READ every 2 cycles in front of the
owed WRITE with reads sent after the critical one. Every read that no
younger critical read passed must stay within the bound for its depth, and
the run fails otherwise (with ``+owed_bound=10`` at depth 8 it failed, as it
must). The figure is the worst such read without a refresh.

Runs of ``+test=owed`` at seeds 1 to 3, ``dmc_channel_cq_tb`` built at each
depth from ``4091875`` (the bench of ``b7395e7``, which sign-off ran at
depth 8, gives the same figures),
worst read in cycles beyond DRAM timing without a refresh:

==========  ==============  ==============  ==================  ======  =====
CQ_DEPTH    Random phase    Mixed phase     Refill phase        Figure  Bound
==========  ==============  ==============  ==================  ======  =====
8           15              15 to 31        182 to 184          184     771
16          15 to 16        42 to 69        926 to 928          928     3,645
24          17 to 26        59 to 109       918 to 920          920     7,972
==========  ==============  ==============  ==================  ======  =====

Before this change the run printed 15 at depth 8 and 17 at depth 24 from
the random phase alone, and the listing gave 15 cycles. The worst refill
trial at depth 8 (seed 1) put 89 READs of bank 2 row 700 two cycles apart
between the critical read's arrival and the owed WRITE, 56 of them of
reads sent after it::

    cycle 150569: READ bank 1 row 0 column 64      (the suspension's read)
    cycle 150571: READ bank 2 row 700 column 6
    ...           a READ of bank 2 row 700 every 2 cycles
    cycle 150749: READ bank 2 row 700 column 39
    cycle 150752: WRITE bank 2 row 700 column 7    (the owed WRITE)
    cycle 150753: ACT bank 3 row 0
    cycle 150758: READ bank 3 row 0 column 64      (the measured read, 184 cycles late)

The refill at depths 16 and 24 is stopped before the next
refresh, because the first ACT after a refresh goes to the oldest write,
which then pays the burst. The bench therefore does not reach the bound,
which does not count on that.

A last phase, added after the others at ``b7395e7``, builds the first
finding in the bench with ``WRITE_AGE_LIMIT`` 16 and both watermarks at 0:
150 younger single-burst critical reads of an open row pass a critical
read of another row of the old write's bank. Each younger READ ends the
suspension, and the old write's owed burst reopens its own row. The older
read waited 1,980 cycles beyond DRAM timing at depth 8 and 1,972 at 24
(``crit_read_passed_cycles``, seeds 1 to 3, measured and not judged), for
as long as the stream lasted, and the phase fails when fewer than 20
younger reads pass (seen with a stream of 5).

Not checked
-----------

The refill at depth 8 ends because the queue holds only writes, as the
bound assumes, but no run reaches *K* at any depth. The figure of the
first finding at depth 16 is from the scratch simulation, which is not
kept. The Wait bounds of the specification count only the entries queued
when an entry became urgent, leave these refill reads out and are not
re-derived. The mixed phase's
check that the read bursts sent and the READs seen agree was not seen to
fail.

Later
-----

The pick was repaired afterwards, so that a younger critical read no
longer ends the suspension ahead of an older one, and the passed phase is
now judged (run record "The suspension's read burst"). The bound lost its
condition on younger critical reads and gained the holds of critical reads
that arrive before the owed WRITE: 826, 3,884 and 8,481 cycles. The Wait
bounds were derived again with the refill reads. The figures above are
those of the bench and the bounds of ``b7395e7``.

