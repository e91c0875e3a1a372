Top mutants: the RTL as re-written for mutation
===============================================

The mutant check reads the RTL into Yosys, writes it back out and first
runs every bench run on that copy with no mutant on. On an early top RTL
(before the storage got clock gates) run ``test=workload`` failed there
while it passed on the RTL itself:

.. code-block:: text

   with no mutant on, run test=workload of trowel_dmc_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL: port 0: byte 0x00100080 read 0x00,
   expected 0x12 (1 allowed values), beat 8 of port 0 read id 0x20 ...

Cause
-----

``req_dispatch`` wrote the write-data register of each channel through a
part-select with a signal base, ``wdat_data[128*send_chan[p]+:128]``.
Yosys turns such a write into a mask and a shifted data term, and writes
the shift as ``A[$signed(B) +: Y_WIDTH]`` with an output wider than its
input. The simulator then warns ``SELRANGE`` ("Extracting 512 bits from
only 128 bit number") and drops the base, so the data of channels 1 to 3
landed at bit 0 and their bursts went out as zero data with every byte
masked. The first signal that differed was ``u_ch1.u_ingress.wdat_data_q``:
``b208f7d1b8368a12`` on the RTL, 0 on the re-written copy. The clock gates
behaved the same in both. A ten-line module through the same script
differed in 198 of 200 cycles under Verilator and in none under Icarus, so
the fault lies in how the re-written form is simulated, not in the RTL.

Outcome
-------

The storage rework had already replaced that write with one register per
channel at a constant base, and on the committed RTL the re-written copy
passes every top run that the RTL passes, with identical bench output.
Nothing fails because of this now, so no open item is listed for it. A part-select
write with a signal base into a wider vector will meet the same fault, and
its sign is a ``SELRANGE`` warning in the mutant build's log.

===============================  ==================  ==================
Run on the re-written RTL        early top RTL       committed top RTL
===============================  ==================  ==================
``test=workload``                fails               passes
other runs failing               7                   0 beyond the RTL's own
``SELRANGE`` warnings            4                   0
===============================  ==================  ==================

The mutant draw itself was not reached in these runs. The channel's copy
showed no such warning, and its runs gave the same output on both forms.
