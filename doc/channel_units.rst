Channel units
=============

The channel partition ``dmc_channel`` is built from the units below, all on
``ctl_clk`` except the ring node. This page fixes the signals between
them. Cycle *t* is the ``ctl_clk`` cycle in which a registered signal is
high.

==============  =================================================================
Unit            Job
==============  =================================================================
``ch_ingress``  port registers of ``req_`` and ``wdat_``, write staging, block
                allocation, credits and ``wack_``
``cmd_queue``   ``CQ_DEPTH`` entries with an age matrix
``bank_ctrl``   bank state, bank and device timers, refresh timer
``sched``       the pick and its state update, batches, drain, suspend and
                resume, and the command register
``wr_buf``      the write buffer SRAMs, SEC-DED encode and correction
``dfi_ctrl``    DDR2 initialization, DFI output registers, write data and
                read data timing
``rd_return``   return storage per port, ``rret_`` and its credits
``ring_node``   the ring on ``ring_clk`` and the handshake into ``ctl_clk``
``ch_regs``     the channel registers and counters
==============  =================================================================

Enqueue (``ch_ingress`` to ``cmd_queue``)
-----------------------------------------

=====================  =====  ==================================================
Signal                 Width  Meaning
=====================  =====  ==================================================
``enq_valid``          1      a request enters the queue in this cycle
``enq_write``          1
``enq_crit``           1
``enq_rsv``            1      it uses the kept entry's credit
``enq_port``           1
``enq_epoch``          1
``enq_tag``            8
``enq_len``            3
``enq_bank``           3
``enq_row``            13
``enq_col``            7
``enq_block``          4      write-buffer block of a write
``wdone_valid``        1      every burst of the write in ``wdone_block`` is in
                              the write buffer; its entry may now issue
``wdone_block``        4
``entry_free``         1      from ``cmd_queue``: an entry retired
``entry_free_rsv``     1      the retired entry had used the kept credit
=====================  =====  ==================================================

Requests enter in ``req_`` order, one a cycle at most. A write enters at
once, before its data, so that a later read of its burst queues behind it.

Commands (``sched`` to ``dfi_ctrl``, ``wr_buf`` and ``rd_return``)
----------------------------------------------------------------------

The command register is loaded at the end of the pick cycle and is high
in cycle *t*. ``dfi_ctrl`` copies it into the DFI output registers, so the
command is on the DFI in cycle *t* + 1.

=====================  =====  ==================================================
Signal                 Width  Meaning
=====================  =====  ==================================================
``cmd_valid``          1
``cmd_kind``           3      0 ACT, 1 READ, 2 WRITE, 3 PRE, 4 PREA, 5 REF
``cmd_phase``          1      DFI phase on which the command is placed
``cmd_bank``           3
``cmd_addr``           14     row for ACT, column (burst index times 8) for
                              READ and WRITE, A10 for PREA
``cmd_port``           1      READ: the request's port
``cmd_epoch``          1      READ
``cmd_crit``           1      READ
``cmd_tag``            8      READ: reorder slot of this burst
``cmd_block``          4      WRITE: write-buffer block
``cmd_burst``          3      WRITE: burst within the block, counted from the
                              request's first burst
``cmd_last``           1      WRITE: last burst of its request
=====================  =====  ==================================================

``wr_buf`` registers the block and burst with the command register and
reads the burst's two rows in cycles *t* + 1 and *t* + 2. The corrected rows
are ready for ``dfi_ctrl`` in cycles *t* + 2 and *t* + 3 (``wb_row_valid``,
``wb_row_data[63:0]``, ``wb_row_mask[7:0]``, 1 masks a byte). With the
command on the DFI in *t* + 1, WL = 4 places data word 0 on phase p0 of
*t* + 3, so the DFI write data register is loaded from the corrected row in
*t* + 2. WL = 3 needs the write command on phase p1 and WL = 5 moves the
data by one phase; ``sched`` and ``dfi_ctrl`` follow ``cfg_cl``. After the
last burst of a block has been read, ``wr_buf`` frees the block
(``blk_free_valid``, ``blk_free_block``) to ``ch_ingress``.

``rd_return`` pushes the tag of every READ in cycle *t* into its in-flight
list, and ``dfi_ctrl`` hands it each gathered burst (``rd_burst_valid``,
``rd_burst_data[127:0]``) in command order.

Read room (``rd_return`` to ``sched``)
--------------------------------------

=====================  =====  ==================================================
Signal                 Width  Meaning
=====================  =====  ==================================================
``rr_free_p0``         5      ordinary return places of port 0 not yet claimed
``rr_free_p1``         5      the same for port 1
``rr_crit_free``       2      bit P: the kept place of port P is free
=====================  =====  ==================================================

A READ claims a place when ``rd_return`` sees it in cycle *t*, so the
counts in cycle *t* do not yet include the command register's own READ.
``sched`` subtracts it. A critical READ may use the kept place when its
port has no ordinary place.

Status and control
------------------

=====================  ===========  ==========================================
Signal                 From         Meaning
=====================  ===========  ==========================================
``init_done``          dfi_ctrl     the DRAM is initialized and the mode
                                    registers are current; low during a mode
                                    rewrite after halt
``sched_idle``         sched        nothing in flight and every bank closed
``cfg_*``              ch_regs      timing registers, watermarks, age limit,
                                    halt, ECC injection
``stat_*``             units        one-cycle pulses counted by ``ch_regs``
=====================  ===========  ==========================================
