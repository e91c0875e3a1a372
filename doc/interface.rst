Interface
=========

TROWEL-DMC is seen from outside through two AXI4 slave ports on
``fab_clk``, four DFI 3.1 ports on ``ctl_clk``, the configuration ring on
``ring_clk`` and the scan ports. Inside, the top talks to each of the four
``dmc_channel`` partitions over the ``req_``, ``wdat_``, ``wack_`` and
``rret_`` ports. This page gives every port and register, the protocol on
each boundary and the outcome wherever two requests meet on one address or
resource.

Clocks and resets
-----------------

==============  ==========  ===========  ===========================================
Port            Level       Period       Notes
==============  ==========  ===========  ===========================================
``ctl_clk``     both        7.1428 ns    controller clock, DFI clock at 1:2
``fab_clk``     top         10 ns        AXI clock, asynchronous to the others
``ring_clk``    both        50 ns        configuration ring, asynchronous
``scan_clk``    top         40 ns        shift only; reaches the channels through
                                         their ``ctl_clk`` and ``ring_clk`` ports
``ctl_rst_n``   both        async low    resets the ``ctl_clk`` domain
``fab_rst_n``   top         async low    resets the ``fab_clk`` domain
``ring_rst_n``  both        async low    resets the ``ring_clk`` domain
==============  ==========  ===========  ===========================================

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain at each level. The top passes its
synchronized ``ctl_rst_n`` and ``ring_rst_n`` to the channels, whose own
synchronizers then add two cycles to the release, so a raw reset pin reaches
the top's synchronizers alone. A domain that keeps running
while another is in reset sees that reset through two flops of its own
clock and from then on holds its end of every shared crossing clear. Each
reset also raises a request that the other domain acknowledges once its end
is clear, and neither domain restarts before both have seen the request and
the acknowledge come and go. The domain that was reset restarts last. The
outcome of each reset alone is given in `Resets`_. A reset pulse of any
width gives those outcomes.

Scan and test ports
-------------------

==================  ====  =====  ==============================================
Port                Dir   Width  Meaning
==================  ====  =====  ==============================================
``scan_mode``       in    1      selects ``scan_clk`` at every functional clock
                                 root and bypasses the reset synchronizers
``scan_en``         in    1      shift enable of every scan flop
``scan_in``         in    32     top: chain inputs; bits 23:0 are the channels'
                                 chains (``u_chN`` takes bits 6N+5:6N)
``scan_out``        out   32     top: chain outputs, same numbering
``scan_in``         in    6      channel: chain inputs
``scan_out``        out   6      channel: chain outputs
==================  ====  =====  ==============================================

Chains are stitched in the layout. The RTL declares the ports and drives
``scan_out`` low. In ``func``, ``scan_mode`` and ``scan_en`` are 0.

Address map
-----------

A byte address on either AXI port maps as follows.

==========  ===============================================================
Bits        Meaning
==========  ===============================================================
31:29       must be zero; any other value gets DECERR and reaches no channel
28:16       row (13 bits)
15:13       bank
12:9        column burst index, upper four bits
8:7         channel
6:4         column burst index, lower three bits
3:0         byte within the 16-byte burst
==========  ===============================================================

A burst is 16 bytes, one BL8 access of the x16 device and one 128-bit AXI
beat. Consecutive 128-byte blocks rotate over channels 0 to 3. The column
burst index inside a channel is ``{addr[12:9], addr[6:4]}``, and the DRAM
column address is that index times 8 (A2:A0 are zero).

AXI4 ports
----------

Ports ``axi0_`` (safety) and ``axi1_`` (best effort) are identical AXI4
slaves on ``fab_clk`` with 6-bit IDs, 32-bit addresses and 128-bit data.

=================  ====  =====  =================================================
Signal             Dir   Width  Notes
=================  ====  =====  =================================================
``awid``           in    6
``awaddr``         in    32
``awlen``          in    8
``awsize``         in    3      0 to 4
``awburst``        in    2      INCR and WRAP; FIXED is answered SLVERR
``awqos``          in    4      critical when at or above the port's threshold
``awvalid``        in    1
``awready``        out   1
``wdata``          in    128
``wstrb``          in    16
``wlast``          in    1      not read: the port counts beats from ``awlen``
``wvalid``         in    1
``wready``         out   1
``bid``            out   6
``bresp``          out   2
``bvalid``         out   1
``bready``         in    1
``arid``           in    6
``araddr``         in    32
``arlen``          in    8
``arsize``         in    3      0 to 4
``arburst``        in    2      INCR and WRAP; FIXED is answered SLVERR
``arqos``          in    4
``arvalid``        in    1
``arready``        out   1
``rid``            out   6
``rdata``          out   128
``rresp``          out   2
``rlast``          out   1
``rvalid``         out   1
``rready``         in    1
=================  ====  =====  =================================================

Lock, cache, protection and region signals are not present. The
interconnect ties them off.

Each port returns read data in the order of its AR requests, whatever
their IDs, and write responses in the order of its AW requests. Narrow
beats are packed into 16-byte bursts, so a burst is written or read once
however many beats share it. The one exception is a narrow WRAP burst of
more than 16 bytes that starts inside a burst: it comes back to that burst
at its end, so the burst is accessed twice (for a write, each time with
only its own strobes). A WRAP burst of 2, 4, 8 or 16 beats wraps at
its own size, and its beats are returned in AXI order. Bursts never cross a
4 KB boundary (AXI4 forbids it), so a burst touches at most 32 channel
requests.

A port keeps each accepted request in a record, with eight records for
reads and eight for writes, and holds one more request in its AR or AW
register. A read frees its record when its last beat enters the port's
output queue of five beats, and a write when its B enters the B register.
Reads also need a reorder slot for every burst, 256 for each port, and
writes one of 64 write tags for every channel request. When any of these
runs out, ``arready`` or ``awready`` stays low, so the number of requests
outstanding depends on their length and on the traffic. With ``rready``
low, for example, a port takes 14 one-burst reads (eight records, the AR
register and five beats in the output queue), 9 reads of 16 bursts, and 6
reads of 64 bursts, because four of them fill the 256 slots. With
``bready`` low it takes 10 one-burst writes (eight records, the AW register
and the B register).

Responses:

=======================================  ================================
Case                                     Response
=======================================  ================================
any burst, address bits 31:29 not zero   DECERR on every beat, or on B
FIXED burst, address bits 31:29 zero     SLVERR on every beat, or on B;
                                         no memory is touched
outstanding at a ``ctl_clk`` reset       SLVERR (see `Resets`_)
all other accesses                       OKAY
=======================================  ================================

DECERR takes precedence over SLVERR, so a FIXED burst to an address with
bits 31:29 set gets DECERR.

A DECERR or SLVERR read beat carries zero data. Errored requests keep their
place in the port's order. After a ``ctl_clk`` reset every outstanding
transaction is answered SLVERR, even one that would have been DECERR. The
error counters count each transaction once, at its B or its last R beat.

Throughput. Each port moves one 128-bit beat per ``fab_clk`` cycle
(1.6 GB/s) on long sequential bursts while the other port does the same in
other banks. When the two streams use other rows of the same banks, the
row changes between them cost writes more than reads, and writes fall
below this rate (specification, section Throughput).

Criticality. A request is critical when its AxQOS is at or above the
port's threshold register (`Top registers`_). Each port's requests leave
its AR crossing in AR order and its AW crossing in AW order, and the
dispatch to a channel chooses among the heads of the four AR and AW
crossings. A
critical request at a head goes ahead of the other heads for its channel,
which are the other port's requests and its own port's requests of the
other kind. It waits behind the earlier requests of its own crossing, also
while a full command queue or write buffer holds them there. Critical
requests use the kept queue entry and return storage, and a critical read
reaches its channel's DFI within 6 ``ctl_clk`` cycles of the channel's
``req_`` port, beyond DRAM timing, when no other critical read is ahead of
it.

The latency is measured as follows. The request is on the ``req_`` pins in
cycle *a*, and its READ is on the DFI in cycle *r*. The channel captures
the request at the end of cycle *a*, so every command that it had decided
by then is committed: those are the commands on the DFI up to cycle
*a* + 2. From those commands alone, DRAM timing gives the earliest cycle
*e* at which the READ could be on the DFI, with the read's own precharge
and activate, where it needs them, at their earliest legal clocks after
cycle *a* + 2. The latency beyond DRAM timing is *r* - max(*a*, *e*), and it
must be at most 6. A refresh that falls due between *a* and *r* goes first,
so such a sample is not counted. A critical read behind a queued write to
one of its bursts waits for that write in the bursts that the write
touches, and *e* is then taken from the commands up to that write's last
WRITE. A read that arrives while a write
drain owes its one write burst between two suspensions waits for that
burst, and *e* is then taken from the commands up to that burst's WRITE.
This is an open conflict of two rules, and measured from the commands up
to *a* + 2 such reads miss the 6 cycles (specification, section
Critical-read latency).

Channel partition ports
-----------------------

Every partition port is driven by a register and received by a register on
the other side. Flow control uses credits, so no ready crosses the
boundary combinationally and a channel whose reset synchronizer releases a
cycle later is never sent a request.

Request (``req_``, north edge, top to channel):

==================  ====  =====  ====================================================
Signal              Dir   Width  Meaning
==================  ====  =====  ====================================================
``req_valid``       in    1      one request in this cycle
``req_write``       in    1      1 write, 0 read
``req_crit``        in    1      critical
``req_rsv``         in    1      the request uses the kept (critical) credit
``req_port``        in    1      AXI port, 0 or 1
``req_epoch``       in    1      the epoch, returned with the request's data and acks
``req_tag``         in    8      read: reorder slot of the first burst; the slots of
                                 the following bursts follow modulo 256.
                                 write: the port's write tag (0 to 63)
``req_len``         in    3      bursts minus one
``req_bank``        in    3
``req_row``         in    13
``req_col``         in    7      column burst index of the first burst; the request
                                 stays inside one 128-byte block, so
                                 ``req_col[2:0] + req_len`` is at most 7
``req_credit``      out   1      one ordinary queue entry has been freed
``req_credit_rsv``  out   1      the kept queue entry has been freed
==================  ====  =====  ====================================================

After its reset and its DDR2 initialization, a channel grants
``CQ_DEPTH - 1`` ordinary credits and one kept credit as pulses, and then
one credit for each entry that it frees, of the kind that the request used.
The top holds both counts, which reset to zero. The top sends an ordinary
request only with an ordinary credit, and a critical request with an
ordinary credit or else the kept one (``req_rsv`` = 1). A write also needs a
write-buffer credit.

Write data (``wdat_``, north edge, top to channel):

===================  ====  =====  ===============================================
Signal               Dir   Width  Meaning
===================  ====  =====  ===============================================
``wdat_valid``       in    1      one burst of write data
``wdat_data``        in    128    bytes 15:0 of the burst
``wdat_strb``        in    16     byte enables; a zero byte is left unchanged
``wdat_credit``      out   1      one staging place freed
``wdat_buf_credit``  out   1      one write-buffer block freed
===================  ====  =====  ===============================================

The bursts of a write follow on ``wdat_`` in the order of the write
requests, one burst each, lowest column first. The top sends a write
request only when all of its bursts are in the port's W crossing, and then
sends them back to back as staging credits allow. The staging holds
``WDAT_PLACES`` = 8 bursts and the write buffer ``WBUF_BLOCKS`` = 16
blocks of 8 bursts. Both counts are fixed by this interface: the top starts
with them after reset, and the channel returns one credit for each place or
block that it frees. A write request takes one block whatever its length.
A burst whose strobes are all zero is still written, with every byte
masked, and counts in ``WRITE_BURSTS``.

Write acknowledge (``wack_``, north edge, channel to top):

===============  ====  =====  ==================================================
Signal           Dir   Width  Meaning
===============  ====  =====  ==================================================
``wack_valid``   out   1      one write request is accepted
``wack_port``    out   1
``wack_epoch``   out   1
``wack_tag``     out   8      the request's ``req_tag``
===============  ====  =====  ==================================================

A write is acknowledged once all of its bursts are in the write buffer. A
later read of the same burst, from either port, returns its data, because
the queue keeps same-burst order.

Read return (``rret_``, north edge):

=================  ====  =====  ================================================
Signal             Dir   Width  Meaning
=================  ====  =====  ================================================
``rret_valid``     out   1      one burst of read data
``rret_port``      out   1
``rret_crit``      out   1      the burst belongs to a critical request
``rret_epoch``     out   1
``rret_tag``       out   8      reorder slot of this burst
``rret_data``      out   128
``rret_credit``    in    2      bit P: one return place of port P freed at the top
=================  ====  =====  ================================================

The top keeps ``RRET_PLACES`` = 3 return places for each channel and
port, and the channel starts with that many credits for each port. The
channel has nine return places of its own for each port, eight ordinary
and one kept for a critical read. Within a port it sends the oldest
critical burst waiting in those places first, and otherwise the oldest
burst. The two ports alternate, unless only one of them has a critical
burst waiting, and a port takes part only while it holds a credit of the
top. A burst
whose last word is on ``dfi_rddata_w0`` or ``_w1`` in ``ctl_clk`` cycle
*n* takes part in that choice from cycle *n* + 3, and a burst chosen in
cycle *m* is on ``rret_`` in cycle *m* + 2. A return whose epoch differs from the port's
current epoch is dropped by the top.

Ring (``ring_in_`` and ``ring_out_``): described in `Configuration ring`_.
At the channel the ring enters at the north-west and leaves at the
north-east.

DFI
---

Each channel drives one x16 DDR2 PHY over DFI 3.1 at a frequency ratio of
1:2. Phase ``p0`` of ``ctl_clk`` cycle *n* is DRAM clock 2\ *n* and phase
``p1`` is DRAM clock 2\ *n* + 1. At the top the signals carry the prefix
``dfiN_`` in place of ``dfi_``.

================================  ====  =====  =========================================
Signal                            Dir   Width  Meaning
================================  ====  =====  =========================================
``dfi_address_p0``, ``_p1``       out   14     row or column address, A10 is precharge
``dfi_bank_p0``, ``_p1``          out   3
``dfi_ras_n_p0``, ``_p1``         out   1
``dfi_cas_n_p0``, ``_p1``         out   1
``dfi_we_n_p0``, ``_p1``          out   1
``dfi_cs_n_p0``, ``_p1``          out   1      low selects; high is a deselect
``dfi_cke_p0``, ``_p1``           out   1
``dfi_odt_p0``, ``_p1``           out   1      high on DRAM clocks *c* + WL - 3 to
                                               *c* + WL + 3 of every WRITE on clock
                                               *c*, for the 75 ohm termination
                                               that EMRS1 sets
``dfi_wrdata_en_p0``, ``_p1``     out   1
``dfi_wrdata_p0``, ``_p1``        out   32     one DRAM clock of data (two transfers)
``dfi_wrdata_mask_p0``, ``_p1``   out   4      1 masks the byte
``dfi_rddata_en_p0``, ``_p1``     out   1
``dfi_rddata_w0``, ``_w1``        in    32
``dfi_rddata_valid_w0``, ``_w1``  in    1
``dfi_init_start``                out   1
``dfi_init_complete``             in    1
================================  ====  =====  =========================================

Command encoding follows DDR2 (``cs_n ras_n cas_n we_n``): ACT 0011, READ
0101, WRITE 0100, PRE 0010 (A10 = 1: all banks), REF 0001, MRS and EMRS
0000 (bank selects the register), NOP 0111.

Write data. For a write command on DRAM clock *c*, ``dfi_wrdata_en`` is
high and ``dfi_wrdata`` carries data word *j* on DRAM clock
*c* + ``tphy_wrlat`` + *j*, *j* = 0 to 3, with ``tphy_wrlat`` = WL. Word
*j* is bytes 4\ *j* + 3 to 4\ *j* of the burst.

Read data. For a read command on DRAM clock *c*, ``dfi_rddata_en`` is high
on DRAM clocks *c* + ``trddata_en`` + *j*, *j* = 0 to 3, with
``trddata_en`` = RL. The PHY returns the four words in order on
``dfi_rddata_w0`` and ``_w1`` with their valid bits, at most
``tphy_rdlat`` = 8 DRAM clocks after the enable, and a word may land on
either phase. The controller gathers words by their valid bits and never
counts on a fixed latency.

Initialization. After reset the channel raises ``dfi_init_start`` and
waits for ``dfi_init_complete``. It then holds CKE low for 200 us, raises
CKE, waits 400 ns, and runs the DDR2 sequence: precharge all, EMRS2, EMRS3,
EMRS1 (DLL on), MRS with DLL reset, precharge all, two refreshes, MRS
without DLL reset, 200 clocks after the DLL reset, EMRS1 with OCD default
and EMRS1 with OCD exit. Only then does it grant credits.

DDR2 timing
-----------

The device is a 1 Gb x16 DDR2 part (8 banks, 8192 rows, 2 KB pages) at
560 MT/s, so tCK is 3.571 ns. The reset values below are those of a 667
MT/s, 5-5-5 speed grade at that clock, in DRAM clocks. Each is a channel
register (`Channel registers`_).

==========  =========  =====  ===============================================
Parameter   ns         tCK    Rule
==========  =========  =====  ===============================================
CL          15         5      read command to data; RL = CL (AL = 0)
WL                     4      write command to data, CL - 1
BL                     8      fixed; four DRAM clocks of data
tRCD        15         5      ACT to READ or WRITE, same bank
tRP         15         5      PRE to ACT or REF, same bank
tRPA                   6      precharge all to ACT or REF, tRP + 1
tRAS        45         13     ACT to PRE, same bank
tRC         60         17     ACT to ACT, same bank
tRRD        10         3      ACT to ACT, any two banks
tFAW        50         14     at most four ACT in any window
tCCD                   4      column command to column command (BL/2)
tWR         15         5      end of write data to PRE, same bank
tWTR        7.5        3      end of write data to READ, any bank
tRTP        7.5        3      READ to PRE is BL/2 - 2 + max(tRTP, 2) = 5
tRTW                   6      READ to WRITE, BL/2 + 2
tRFC        127.5      36     REF to any command
tREFI       7800       2184   average refresh interval
tMRD                   2      MRS or EMRS to any command
==========  =========  =====  ===============================================

From these, WRITE to READ is WL + BL/2 + tWTR = 11 clocks and WRITE to PRE
of that bank is WL + BL/2 + tWR = 13 clocks. A refresh may be postponed by
at most 8 tREFI. All intervals are checked between command clocks.

Configuration ring
------------------

The ring is an 8-bit path with a valid bit, one register per node, running
from ``ring_in_`` through the top's node, ``u_ch0`` to ``u_ch3`` and back
out of ``ring_out_``. A frame is six consecutive bytes with ``valid`` high,
byte 0 first:

======  =================================================================
Byte    Contents
======  =================================================================
0       bit 7 write, bit 6 done, bit 5 error, bits 2:0 hop count
1       register address
2 to 5  data, least significant byte first
======  =================================================================

A node forwards a frame whose done bit is set unchanged. Of a frame that is
not done, a node with hop count 0 takes it, performs the access in the
register's own domain, and sends it on with done set, read data filled in
and error set for an unknown address or a refused write. A write to a
read-only register is refused, changes nothing and sets the error bit. A
node with a nonzero hop count sends the frame on with the count
decremented. So hop 0 is the top's node and hops 1 to 4 are ``u_ch0`` to
``u_ch3``. A frame that returns with done clear named no node. The master
sends one frame at a time and waits for it to come back before the next.
After a ``ring_rst_n`` pulse the master waits 8 ``ring_clk`` cycles before
its first frame.

Each register lives in the domain that uses it. The node passes an access
to that domain by a request and acknowledge handshake and forwards nothing
until it completes. A read of a status counter returns its value at the
time the request reached the domain. An access to a register domain that
is in reset comes back done, with the error bit set, the data as sent and
nothing performed.

Top registers
~~~~~~~~~~~~~

All in the ``fab_clk`` domain.

=======  ==================  ======  ==========  =====================================
Addr     Name                Access  Reset       Meaning
=======  ==================  ======  ==========  =====================================
0x00     ``ID``              RO      0x544D4430  identifies the top node
0x04     ``QOS_THRESHOLD0``  RW      8           bits 3:0, port 0 critical threshold
0x05     ``QOS_THRESHOLD1``  RW      8           bits 3:0, port 1 critical threshold
0x10     ``DECERR_COUNT0``   RO      0           DECERR requests of port 0, saturating
0x11     ``DECERR_COUNT1``   RO      0           DECERR requests of port 1
0x12     ``SLVERR_COUNT0``   RO      0           SLVERR requests of port 0
0x13     ``SLVERR_COUNT1``   RO      0           SLVERR requests of port 1
=======  ==================  ======  ==========  =====================================

Counters are 16 bits. A threshold write keeps bits 3:0 and drops the rest
without the error bit, and the threshold takes effect on requests accepted
after the write completes. A write to a read-only register is refused,
changes nothing and sets the error bit.

Channel registers
~~~~~~~~~~~~~~~~~

All in the channel's ``ctl_clk`` domain. The timing registers (``CL`` to
``T_RTW``) are in DRAM clocks. A write to one of them is taken only while
``STATUS`` bit 1 is set. That bit is low while a refresh is due or runs,
also under halt, so software retries a timing write that comes back with
the error bit.

=======  ===================  ======  ====  ==========  ==========================================
Addr     Name                 Access  Bits  Reset       Meaning
=======  ===================  ======  ====  ==========  ==========================================
0x00     ``ID``               RO      32    0x44434831  identifies a channel node
0x04     ``CONTROL``          RW      1     0           bit 0 halt
0x05     ``STATUS``           RO      2     --          bit 0 initialized, bit 1 halted and idle
0x08     ``CL``               RW      3     5           4 to 6, others refused, and WL is CL - 1
0x09     ``WR``               RW      3     5           2 to 6, others refused, also written to
                                                        the MRS
0x0A     ``T_RCD``            RW      6     5
0x0B     ``T_RP``             RW      6     5
0x0C     ``T_RAS``            RW      6     13
0x0D     ``T_RC``             RW      6     17
0x0E     ``T_RRD``            RW      6     3
0x0F     ``T_FAW``            RW      6     14
0x10     ``T_WTR``            RW      6     3
0x11     ``T_RTP``            RW      6     3
0x12     ``T_RFC``            RW      8     36
0x13     ``T_REFI``           RW      16    2184        a new value applies from the end of the
                                                        refresh interval under way
0x14     ``T_RTW``            RW      6     6
0x18     ``DRAIN_HIGH``       RW      8     96          a drain starts when the queued write
                                                        bursts exceed this
0x19     ``DRAIN_LOW``        RW      8     32          a drain ends when they fall to this
0x1A     ``WRITE_AGE_LIMIT``  RW      16    1024        ``ctl_clk`` cycles the oldest write or
                                                        the oldest read may wait before it
                                                        becomes urgent in the pick
0x1C     ``ECC_INJECT``       RW      16    0           bits 6:0 and 14:8 bit positions, bits 7
                                                        and 15 their enables (see below)
0x20     ``READ_BURSTS``      RO      32    0           bursts read from DRAM
0x21     ``WRITE_BURSTS``     RO      32    0           bursts written to DRAM
0x22     ``REFRESHES``        RO      32    0           refreshes, not counting the two of the
                                                        DDR2 initialization
0x23     ``ECC_CORRECTED``    RO      32    0           single errors corrected
0x24     ``ECC_UNCORRECTED``  RO      32    0           double errors detected
0x25     ``SUSPENDS``         RO      32    0           write batches suspended for a read
=======  ===================  ======  ====  ==========  ==========================================

A read returns zeros above a register's width. A write keeps the bits of
the data up to the width and drops the rest without the error bit, except
at ``CL`` and ``WR``, whose whole written value must lie in range. A write
to a read-only register is refused, changes nothing and sets the error
bit. The channel checks no other value. Every other timing register must
hold at least the device's own figure, so 0 is forbidden in all of them,
and a smaller value breaks DRAM timing with no error. ``T_REFI`` must also
lie well above ``T_RFC``. Below it the owed refreshes never run out, no
request is served and ``STATUS`` bit 1 never rises, so no timing register
can be written again before a ``ctl_rst_n`` reset.

Counters wrap. Setting halt stops the scheduler from starting new
requests. A request that has issued its first READ or WRITE finishes all
of its bursts under halt, and the other requests stay queued. Refreshes go
on under halt. Under halt, ``STATUS`` bit 1 is set once no request is
part-way through, all banks are precharged and no refresh is due or
running. Clearing halt writes the mode registers again with the current
``CL`` and ``WR`` and resumes.

A write-buffer row holds half a burst, as 64 data bits, 8 byte masks and 8
check bits of a SEC-DED (80,72) code. A single error is corrected on the
way to the DFI. A double error is counted and its row is written with
every byte masked, so the DRAM keeps its old data.

``ECC_INJECT`` flips bits of the next row taken into the write buffer and
then clears. Bytes 0 to 7 of a burst make its first row and bytes 8 to 15
its second. Positions 0 to 63 are the row's data bits, where bit
8\ *k* + *n* is bit *n* of byte *k* of the half burst, 64 to 71 are its
byte masks (64 + *k* for byte *k*) and 72 to 79 its check bits. Positions
80 to 127 flip nothing, and neither does a position that both enabled
fields name.

Ordering and shared resources
-----------------------------

==============================================  ============================================
Case                                            Outcome
==============================================  ============================================
one burst written by both ports                 the order is free: the channel takes them in
                                                arrival order, and the later one wins
read after write, same port, same burst         the read returns the written data once the
                                                write's B has been sent; before that the order
                                                is free
read after write, other port, same burst        the order is free until the B response
write after write, same burst                   the later arrival at the channel wins
two writes of one port, same burst              they reach the channel in AW order whatever
                                                their IDs, so the later AW wins
two ports on one channel                        critical requests first, then the ports
                                                alternate, one request each
full command queue                              the top holds ordinary requests, and a
                                                critical request at the head of its crossing
                                                still takes the kept entry, while one behind
                                                a held request of its own crossing waits
                                                with it
full reorder buffer                             the port stops accepting AR until slots free
full write buffer                               the top holds writes to that channel
refresh against a drain or a critical read      a due refresh waits for the burst in progress,
                                                then precharges all banks and refreshes; it
                                                is never postponed past 8 tREFI
critical read against a write drain             the batch stops after the burst in progress,
                                                the read issues once tWTR allows, and the
                                                batch resumes after tRTW once no eligible
                                                critical read is left; at least one write
                                                burst issues between two suspensions, and
                                                once the oldest write has waited
                                                ``WRITE_AGE_LIMIT`` cycles a suspension ends
                                                after one critical read burst even while
                                                critical reads wait, and the write burst
                                                owed after it is the oldest write's own
critical read behind a write to its burst       the write becomes critical and drains first
critical read to a bank with another row open   column commands from other entries to that
                                                bank stop until it is precharged, except
                                                those that must precede it by address order
critical read to an open row of its bank        entries ranked below it do not precharge
                                                that bank while it waits
critical read behind an aged or promoted entry  the critical read goes first, and its 6
                                                cycles hold as if that entry were ordinary
==============================================  ============================================

Resets
------

``ctl_rst_n`` alone. Both ends of every crossing of each port, the
reorder buffers' pointers and valid bits and the write-response tracking on
``ctl_clk`` are cleared, and the channels restart their initialization.
Writes already answered OKAY whose bursts are still in a channel's write
buffer are lost. The ``fab_clk`` side keeps its own record of every
outstanding request (ID, beats still owed and W beats still to come),
answers each outstanding read beat and write with SLVERR, and takes the
rest of an accepted write's W beats without writing them, so ``wready`` is
high only for those beats. ``awready`` and ``arready`` stay low until both
sides are out of reset and that record is clear. A beat or response that is already presented when
the reset reaches the ``fab_clk`` side (two ``fab_clk`` cycles) keeps its
value until it is taken, as AXI requires.

``fab_rst_n`` alone. The AXI side restarts empty. Returns and acknowledges
of requests from before the reset are dropped by their epoch bit, which the
``ctl_clk`` side toggles when it sees the reset. Both ports share the one
epoch bit, since they share the reset. Of a write whose bursts had
started to cross to a channel, the bursts that had reached the channel are
written with their data. The bursts still missing are completed with zero
strobes and change nothing, so the channel gets every burst that it
expects.

After the reset the ``ctl_clk`` side sends no request of either port to a
channel until the channels have answered every request sent before it,
that is, returned each of its read bursts and acknowledged each write.
Requests of at most one old epoch are therefore in flight at any time, and
one bit tells them apart. A second reset during the wait leaves the epoch
bit as it is, because no request carries its current value yet. The wait
has no bound of its own. For example, reads queued in a halted channel (see
`Channel registers`_) hold both ports until the halt is cleared and their
returns have come back to be dropped. Dispatch resumes three ``ctl_clk``
cycles after the last answer leaves its channel. The ports meanwhile take
requests as usual, which wait in the crossings, so ``arready`` or
``awready`` falls only once the crossing behind it is full.

``ring_rst_n`` alone. The ring nodes return to idle. No register in
another domain changes.

In each case the port accepts nothing while the logic behind it is in
reset, and an access in the first cycle after the reset ends is served. A
reset ends for the ports when the handshake of `Clocks and resets`_ has
completed, which after ``fab_rst_n`` is about 11 ``fab_clk`` cycles after
the pin's release (115 ns in the top bench's run ``fab_reset``).
