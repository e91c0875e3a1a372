Design review
=============

The review held the plan against the requirements by working concrete
cases through it step by step. Request streams, resets of one clock domain
and clock arrivals were traced through the planned logic and checked
against the interface rules, the DDR2 timing and the budgets. Every finding
below came with a failing case, and the plan was changed for each one. The
last column names the bench run, model or layout run that covers it.
Channel bench runs are ``dmc_channel_tb +test=NAME`` and top bench runs
``trowel_dmc_tb +test=NAME``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A critical read to burst X arrives during a drain behind a queued
       write to X. The batch was suspended for the read, the read waited
       for the write, and the batch waited for the read, so neither
       issued. A lone write below the watermark followed by a read of its
       burst stalled the same way with no drain at all.
     - serious
     - Suspend only for an eligible critical read, promote a write that
       blocks a critical read to critical, and start a drain when a read
       is blocked by a write to its burst or when no read is ready and
       writes wait.
     - channel ``dr01``; pick model
   * - DR-02
     - With 15 older page-hit reads of 8 bursts ready, age order served
       120 bursts before an arriving critical read, about 240 cycles.
     - serious
     - Pick the oldest ready critical entry first, re-pick after every
       burst, and keep one queue entry for a critical request.
     - channel ``crit`` (``crit_read_cycles``)
   * - DR-03
     - A sequential write on one port stalled behind the channel's
       one-row-per-cycle write into its buffer, which capped the port at
       70% of its rate.
     - serious
     - Stage 8 write bursts in each channel's ingress, with credits.
     - top ``workload`` (``port_write_mbps``)
   * - DR-04
     - A flag registered before a pick still showed the data bus free in
       the next cycle, so a second BL8 read overlapped the first.
       Precharge followed by a stale row-hit read, and two activates
       inside tRRD, failed the same way.
     - serious
     - Everything a pick changes stays inside the one-cycle loop. Only
       queue fields written on arrival may be scheduled early.
     - channel ``b2b`` with the DDR2 model's checks on every command; pick
       model
   * - DR-05
     - A ``ctl_clk`` reset alone cleared one side of the AR crossing while
       the other kept its pointer, so served requests replayed after it,
       and ready stayed high during the reset. A ``fab_clk`` reset alone
       replayed W beats into the wrong bursts.
     - serious
     - Couple the resets across each crossing, hold ready low until both
       sides are out of reset, answer outstanding transactions with
       SLVERR after a ``ctl_clk`` reset alone, and drop stale returns by
       an epoch bit after a ``fab_clk`` reset alone.
     - top ``ctl_reset`` and ``fab_reset``, each with an access in the
       first cycle after the reset
   * - DR-06
     - A port-1 read stream over all channels filled every channel's
       single return queue, and a port-0 critical read waited about 220
       cycles behind port-1 data.
     - serious
     - Hold returns per port with one place kept for a critical read, let
       the reorder write port take critical returns first, and keep one
       queue entry for a critical request.
     - top ``crit``; channel ``crit``
   * - DR-07
     - At a queue depth of 24, sixteen 8-burst writes filled the buffer,
       so a watermark counted in entries never fired. A flood of critical
       reads suspended every batch before it issued a burst.
     - serious
     - Count the watermark in bursts, add an age limit and a drain on a
       full buffer, and issue at least one write burst between two
       suspensions.
     - channel ``dr07``; pick model
   * - DR-08
     - The top times a channel through its Liberty view, whose arcs hold
       the channel's insertion, so a DFI input failed hold at the
       channel's register by about that insertion, and DFI output setup
       shrank by it.
     - serious
     - Plan 1.5 ns of trunk and 1.6 ns inside, balance the top's sinks to
       the channels', derive the channel's port budgets from the top's,
       and fix DFI input hold inside the channel.
     - top sign-off timing on the channel's views; flat timing script
   * - DR-09
     - SEC-DED correction after a buffer read with its clock 1.0 ns early
       missed the DFI register by about 1.4 ns.
     - serious
     - Register the raw 80 bits beside the SRAM pins, correct in the next
       cycle, and read the buffer one cycle ahead of the write command.
     - placed slow-corner timing of the buffer read path; channel ``ecc``
   * - DR-10
     - Two channels acknowledged writes in one cycle, and a 7.1 ns pulse
       was missed by a 10 ns clock.
     - moderate
     - A Gray-coded acknowledge count per port.
     - top ``span``
   * - DR-11
     - A DECERR read never reached a channel, so its slots never filled
       and the port's commit pointer stopped.
     - moderate
     - Pass it through the crossing as an error token that completes its
       slots in order.
     - top ``decerr``
   * - DR-12
     - A ``fab_clk`` reset reloaded a threshold while the ring read back
       the old value, and a ring reset could load defaults in mid-traffic.
     - moderate
     - Each register lives in the domain that uses it, behind a request
       and acknowledge handshake, and status is read as a snapshot.
     - top ``ring`` and ``ring_reset``; channel ``regs``
   * - DR-13
     - With 2.0 ns planned inside a channel, a late sink could move only
       0.85 ns before passing 3.0 ns.
     - moderate
     - Plan 1.6 ns inside and hold late offsets to 1.2 ns.
     - skew schedule script at both corners

Lesser observations, all taken into the plan: the device timers (tRRD,
tFAW, tCCD, tWTR, tRTW) apply to the whole device; narrow beats are packed
into bursts; reset synchronizers are bypassed in shift and kept off the
chains; a channel's ready is registered and the top waits for its credits;
the ring master waits 8 ``ring_clk`` cycles after a ring reset; SRAM clock
pins are held near 0.2 ns of slew; each SRAM column gets straps across its
``VDDARRAY!`` band; the cell estimate is 25 um2 a cell; and the critical
path of five register stages has one cycle of margin.

Second review
-------------

A second pass over the revised plan traced the cases below in the same
way. Each led to a rule in the interface description and a bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Port 0 has four reads and two writes outstanding and has taken 3
       of 8 W beats of a third write when ``ctl_rst_n`` alone is
       asserted. Clearing the write-response tracking left nothing that
       recorded the IDs owed, so the master waited for R and B forever
       and the 5 remaining W beats became data of the next write.
     - serious
     - Keep IDs, owed read beats and write responses and the remaining W
       beats in ``fab_clk`` state that only ``fab_rst_n`` clears, and
       complete the SLVERR answers and the W drain from it before
       accepting new requests.
     - top ``ctl_reset``
   * - R2-2
     - A ``fab_clk`` reset in the middle of a write to a channel, after 3
       of 8 bursts had crossed, left the channel short of 5 bursts, so the
       next write to that channel completed the old one at the old
       address.
     - serious
     - ``req_dispatch`` keeps the started write's remaining burst count on
       ``ctl_clk`` and completes that write with zero strobes before
       taking new requests.
     - top ``fab_reset``
   * - R2-3
     - Best-effort page hits to row A of bank 3 restarted tRTP every two
       cycles, so a critical read to row B of that bank never got its
       precharge.
     - serious
     - While a critical entry waits to precharge a bank, column commands
       from other entries to that bank stop, except those that must
       precede it by address order.
     - channel ``crit``; pick model
   * - R2-4
     - A best-effort master sent 3 of 8 W beats and paused. The request
       and its beats had gone to the channel, so the safety port's writes
       to that channel waited behind the missing beats.
     - serious
     - Dispatch a write only when all of its bursts are in the W
       crossing, and size that crossing for two full requests plus the
       synchronizer delay.
     - top ``random`` with stalled W on port 1
   * - R2-5
     - With every ordinary entry full, a best-effort request held in the
       channel's port register blocked a critical read behind it, although
       the kept entry was free.
     - serious
     - Credits on ``req_``: an ordinary request needs an ordinary credit,
       and the kept entry has its own credit.
     - channel ``crit`` with the ordinary entries full
   * - R2-6
     - A ``ctl_clk`` reset asserted just before a ``fab_clk`` edge cleared
       crossing flops that ``axi_port`` sampled on that edge, so its state
       could go metastable.
     - serious
     - A domain that keeps running sees another domain's reset only
       through two flops of its own clock, for assertion and release, and
       uses it as a synchronous clear.
     - sign-off crossing check of the reset paths; top ``ctl_reset`` and
       ``fab_reset``

ECO review
----------

The first ECO changed the pick's rules (specification, sections Command
pick and Wait bounds), so it was reviewed as the plan was, from the
requirements, the specification and the RTL patch alone. The review worked
R1 to R4, P1 to P9, a refresh and each domain's reset in the middle of an
aged wait, critical reads behind aged and promoted entries, page-hit
streams, deadlock, and the bounds' terms. It found the cases below. R1 to
R4 and P1 to P9 otherwise passed under the new rules, and no combination of
holds left every waiting entry ineligible.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The oldest write has waited the age limit. A critical read of
       another row of its bank is served, the suspension ends, and the
       owed burst must be the old write's, which first needs PRE and ACT.
       A critical read of an open row of bank 5 that arrives then waits
       for that WRITE and for tWTR, 14 cycles beyond DRAM timing.
     - serious
     - Not fixed. It is the open conflict P4 between the one write burst
       owed between suspensions and the 6-cycle bound, widened by the old
       write's row change and by the reads that the drain serves before
       the owed WRITE. The specification lists it as a miss of the
       6-cycle target and bounds the wait at 826 cycles at queue depth 8
       (8,481 at 24).
     - channel bench ``owed``: reads that meet an owed burst reach the
       DFI up to 184 cycles beyond DRAM timing at depth 8 and 920 at 24
       by the specification's rule (``crit_read_owed_cycles``, refill
       phase), within the bound, a miss that the project check
       ``crit_read_owed`` reports; the pick model's latency check leaves
       the owed cycles out
   * - E-2
     - A suspension runs for an aged read. Its READ issues while a
       critical read is still in the port register, so the suspension
       ends and the critical read waits for the old write's burst, 12
       cycles beyond DRAM timing.
     - serious
     - A critical read in the port register counts as waiting when the
       suspension's read burst is judged.
     - channel ``dr01``, case E-2 (11 cycles beyond DRAM timing on a
       copy without the fix, 2 with it); the rtl_latency model does not
       model the port register
   * - E-3
     - A critical read A of an open row of bank 0 is queued, and younger
       critical reads of bank 0 arrive in the next three cycles. Each
       stopped A's READ for the cycle it spent in the port register, so A
       took 7 cycles with no critical read ahead of it.
     - serious
     - A critical read in the port register no longer stops the commands
       of queued critical reads, which are older.
     - channel ``crit``, case E-3 (7 cycles beyond DRAM timing on a copy
       without the fix, 4 with it)
   * - E-4
     - With ``WRITE_AGE_LIMIT`` at 65,535 the 16-bit wait of the second
       oldest read wraps before it becomes the oldest, so it waits about
       twice the stated bound.
     - moderate
     - The specification states that the bounds hold for limits up to
       62,000.
     - reasoned only
   * - E-5
     - Several older reads that hold the oldest write back by address
       order, or critical reads that block a younger write, are served
       ahead of it in its drain. The stated term of one such read (29
       cycles) was too small.
     - moderate
     - The bound counts every read that can join the drain, those that
       arrive later among them (item P-4), 3,380 cycles at an age limit
       of 16.
     - channel ``dr07`` (R3, R4)
   * - E-6
     - In the owed window a critical read in the port register still
       stops its bank for a cycle, so seven back-to-back critical reads
       of the old write's bank delay its WRITE by 8 cycles.
     - minor
     - Not fixed. The bounds count up to two cycles for each such arrival
       (item P-3).
     - reasoned only
   * - E-7
     - The look-ahead's precharge hold was added to the top candidate's
       page-hit hold instead of replacing it, so a critical read that
       needs another row of that bank lost one cycle (2 instead of 1).
     - minor
     - The look-ahead's hold replaces the top candidate's.
     - channel ``crit``
   * - E-8
     - The bounds section opened with "no request waits without bound",
       while a stream of critical reads can hold an ordinary read back for
       as long as it lasts.
     - minor
     - The text now says that the read bound holds for a bounded number
       of critical reads, and the write bound for any number.
     - document only
   * - E-9
     - The critical-read latency section counted five register stages and
       one cycle of margin, where a queued page hit's READ is on the DFI 4
       cycles after the request.
     - minor
     - The section counts four stages and two cycles of margin.
     - channel ``crit`` (4 cycles)

Suspension review
-----------------

The rule that ends a suspension changed again (specification, Command
pick): only a READ of the read that the suspension serves first ends it,
the oldest queued critical read that may issue while a critical read
waits, and otherwise the oldest urgent read that may issue. The cases
below were worked through the specification's bounds and the RTL of
``sched`` after the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - The oldest write has waited the age limit, and a critical read R
       of another row of its bank meets the owed burst. Younger critical
       page hits of another bank keep arriving. Each one's READ ended the
       suspension, and the owed WRITE reopened the write's row, so R
       waited for as long as they came.
     - serious
     - Only a READ of the oldest queued critical read that is unblocked
       and has return room ends the suspension (item P-6 extends the rule
       to urgent reads).
     - channel ``owed``, phase "owed passed" (782 cycles beyond DRAM
       timing on a copy without the fix, 3 with it)
   * - P-2
     - A younger read may issue while the read that a suspension serves
       first changes rows. Its READ in the cycle before the older read's
       own delays that READ by one cycle.
     - minor
     - The bounds count the cycle (terms *Q* and *B*).
     - reasoned only
   * - P-3
     - Critical reads that arrive while the owed WRITE waits stop the
       write's bank in the port register and hold it in their first cycle
       in the queue, two cycles each. The owed-burst bound left them out
       by assuming that none arrives.
     - moderate
     - The bounds count two cycles for each read that a freed entry can
       take (terms *J* and *H*).
     - reasoned only
   * - P-4
     - At queue depth 24 the oldest write waits behind 8-burst reads of an
       open row, each followed by a one-burst write to its first burst, so
       each read blocks a write and may issue in the drain. READs two
       cycles apart can keep the old write out until the next refresh,
       which can come after the 1,067 cycles of the bound that counted
       only the entries queued when the write became urgent.
     - serious
     - The Wait bounds count the reads that join a drain by the writes in
       the queue and the writes that can leave (terms *M* to *Z*).
     - reasoned only: no bench run builds this refill
   * - P-5
     - The Wait bounds charged a refresh 28 cycles, without the PREA's
       own cycle and the new ACT of the entry that it interrupted.
     - minor
     - The bounds take *F* of the critical-read latency (34 cycles).
     - reasoned only
   * - P-6
     - An aged read needs a row change while no critical read waits, so
       any read burst ended its suspension. A read that blocks a write can
       end each suspension while the aged read changes rows, and the burst
       then owed by an aged write of its bank reopens that write's row.
       With tRCD stretched, the aged read's ACT and READ need not fit
       into one suspension, and no bound on its wait could be derived.
     - moderate
     - While an urgent read waits and no critical read does, only a READ
       of the oldest urgent read that is unblocked and has return room
       ends the suspension.
     - channel ``dr01``, case R11 (86 cycles on the RTL before the fix,
       36 with it, at tRCD 20 clocks). The case did not build a lasting
       hold-back, so the fault is reasoned only
