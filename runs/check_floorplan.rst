Floorplan check on a faulty channel
===================================

The floorplan check (``scripts/check_floorplan.tcl``) reads a placed DEF and
the flow's settings and holds them to the floorplan, pin, layer and scan
targets of the specification. Before it was trusted on the real layouts it
was run on a small channel with known faults, ``tests/cases/floorplan_bad``.
That case is a hand-written netlist of three flops and the three
write-buffer SRAMs on a square die, with the SRAMs in R0 away from the core
edges, the DFI port on the north edge, no power grid, and one scan chain
that runs from a ``ctl_clk`` flop through a synchronizer stage into a
``ring_clk`` flop.

Failing run
-----------

``make check-floorplan-case`` runs the check on that case and passes only
when the check exits with an error and reports each planted fault. The run
ended with ``floorplan: 10 passed, 21 failed``. Some of its lines:

.. code-block:: text

   FAIL shape: height over width 1.000, target 1.50
   FAIL utilization_start: 18.0% at the floorplan, 18.0% placed, target 53%
   FAIL supply_pins: supply pins on {}, target TopMetal1
   FAIL chain scan_in[0]: 3 flops to scan_out[0] (expected scan_out[0]), clocks {ctl_clk ring_clk}, synchronizer flops 1 u_ring_sync.stage1
   FAIL scan_swap: 1 synchronizer flops swapped, 0 other flops left plain
   FAIL sram u_sram_high: RM_IHPSG13_2P_256x32_c2_bm_bist off the core edges, R0, pins south
   FAIL supply u_sram_high: 0 of 112 Metal4 supply shapes have a grid via
   FAIL pins_south: 1 ports on the south edge expected, 1 elsewhere dfi_cs_n_p0

The first version read the flop masters' ``isSequential`` flag, which a DEF
read without Liberty leaves false, so the swapped synchronizer stage passed.
The check now finds flops by master name, and the case fails as it should.

Faults found on real layouts
----------------------------

Two checks were added while the channel was brought up, and each failed on
a real layout before the flow was mended:

============================  =====================================  ===============================
Check                         Failing run                            After the fix
============================  =====================================  ===============================
``chain_order``               mean step 510 to 559 um on the five    19 to 20 um (channel),
                              ``ctl_clk`` chains of the channel      17 to 30 um (top, and 97 um
                                                                     on the sparse ``ring_clk``
                                                                     chain)
``supply_connected``          12 supply pins of the six scan output  0
                              buffers on no net
============================  =====================================  ===============================

The chain order fault is described in the record on scan chains
stitched across the die. The scan output buffers are made by the stitching step after the
supply nets were joined, so ``global_connect`` now runs after stitching and
before every stage is saved.

Passing runs
------------

On the placed DEFs of runs ``channel-place-4`` and ``top-place-5`` (see the
table of runs) the check passed at both levels, with 36 and 57 items. The
netlists of both levels were still changing while these runs were made.

Not checked
-----------

Signal wires are only judged where the DEF has them, so on placed DEFs the
keep-out and layer checks cover pins, blockages and the power grid alone.
The check does not read the SDC, so a chain's clock is traced through
buffers, clock gates and the functional input of the clock muxes, not
taken from the constraints.
