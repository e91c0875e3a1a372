Integration notes
=================

``trowel_dmc`` goes into the chip as one hard block of 5,662.08 um by
2,827.44 um. It contains the four channel partitions ``u_ch0`` to ``u_ch3``,
each the same routed ``dmc_channel`` placed R0, in a row along the south
edge, and a keep-out for the DDR PHY's PLL between ``u_ch1`` and ``u_ch2``.
The AXI ports and the ``ctl_clk`` and ``fab_clk`` pins are in the middle of
the north edge, the ring, scan and ``ring_clk`` pins on the west edge, and
each channel's DFI port on the south edge right below it, where its PHY
abuts the die. The east edge has no pins.

The layouts of both levels are built from the delivered RTL, which holds
the channel's first functional ECO and the repairs of the section below,
and keep the outlines, pins and pin order of release 1.1. Unless stated
otherwise, the figures come from the routed top of run ``top-route-13``
and the routed channel of run ``channel-route-5`` (release 1.1), and the
section below gives what moved in the layouts of runs ``channel-route-13``
and ``top-route-22``. Positions are in um from the block's south-west
corner with the block in R0, as it was built and signed off.

Changes since release 1.4
-------------------------

Release 1.4 carried the ECO as a stage on the routed channel of release
1.1. The delivered RTL takes it in full, and both levels are laid out again
by the flow alone, with these repairs:

- A reset of ``ctl_rst_n``, ``fab_rst_n`` or a register domain of the ring
  of any width now clears both ends of every crossing before either side
  restarts. A pulse of one or two ``ctl_clk`` cycles had left the ports'
  AR and AW crossings one entry off, so that writes after it could land at
  stale addresses with OKAY, and a short register-domain reset made each
  ring node perform its last access again. The ports therefore accept
  again only once the reset handshake has completed, about 11 ``fab_clk``
  cycles after ``fab_rst_n`` is released (115 ns in the top bench's run
  ``fab_reset``, 65 ns in release 1.4).
- The owed write burst's own pick starts the suspension for a critical
  read that already waits, so no other command of the drain goes out
  between that burst and the read.
- Only a READ of the read that a suspension serves first ends it: the
  oldest waiting critical read, or else the oldest waiting urgent read.
  Younger reads that pass it while it changes rows no longer end the
  suspension, so younger critical page hits can no longer hold an older
  critical read back for as long as they keep arriving.
- The ports, their protocol, the registers and their reset values are
  unchanged.

What the integrator sees:

- New GDS, netlists and timing views at both levels, with the same
  outlines, pins, layers and obstructions.
- The channel's setup margin is +0.055 ns at slow (release 1.4
  +0.230 ns) and its hold margin +0.097 ns at fast; the top's are
  +0.310 ns and +0.062 ns (release 1.4 +0.609 and +0.080 ns).
- The channel's Liberty views for the top are written from an extraction
  at each corner's own RC, the capacitance 12% up at slow and 12% down at
  fast as sign-off takes it.
- A critical read that arrives while a drain owes its write burst still
  waits for it, and the drain may serve many reads first (see `Open
  items`_).

Outline and pins
----------------

The die is 5,662.08 um by 2,827.44 um (16,009,191 um2) and its core
5,621.76 um by 2,789.64 um, inside margins of 20.16 um at the west and east
and 18.90 um at the south and north. The channels, 1,081.92 um by
1,614.06 um each, stand at y = 30.24 um and x = 20.16 um (``u_ch0``),
1,142.40 um (``u_ch1``), 3,437.76 um (``u_ch2``) and 4,560.00 um
(``u_ch3``).

Every pin shape is 0.2 um by 0.72 um on the die boundary. The position is
x on the north and south edges and y on the west edge.

=====  ==============================  =====  ================  =====================
Edge   Ports                           Pins   Layers            Position um
=====  ==============================  =====  ================  =====================
north  ``axi0_*``                      410    Metal2, Metal4    1,416.0 to 2,810.9
north  ``ctl_clk``, ``fab_clk``        2      Metal2, Metal4    2,811.84 (both)
north  ``fab_rst_n``, ``ctl_rst_n``    2      Metal2            2,812.80, 2,828.16
north  ``axi1_*``                      410    Metal2, Metal4    2,851.2 to 4,243.2
south  ``dfi0_*``                      190    Metal2, Metal4    197.8 to 814.1
south  ``dfi1_*``                      190    Metal2, Metal4    1,320.0 to 1,936.3
south  ``dfi2_*``                      190    Metal2, Metal4    3,615.4 to 4,231.7
south  ``dfi3_*``                      190    Metal2, Metal4    4,737.6 to 5,353.9
west   ``scan_in``, ``scan_out``       64     Metal3, Metal5    1,653.1 to 1,714.4
west   ``ring_out_*``                  9      Metal3, Metal5    1,673.3 to 1,683.4
west   ``scan_en``, ``scan_mode``      2      Metal3            2,181.48, 2,252.88
west   ``ring_rst_n``                  1      Metal3            2,530.92
west   ``ring_in_*``                   9      Metal3, Metal5    2,604.0 to 2,627.5
west   ``ring_clk``, ``scan_clk``      2      Metal3            2,671.20, 2,709.00
=====  ==============================  =====  ================  =====================

Note that ``ctl_clk`` (Metal2) and ``fab_clk`` (Metal4) enter at the same
point. The block uses Metal1 to TopMetal1 for signals and TopMetal2 for its supply
straps across its whole area, so the chip routes nothing over it. Sign-off
timed every input as driven by an ``sg13g2_buf_4`` and every output with
20 fF of load, and the chip's drivers and loads must be no weaker and no
heavier.

Keep-out
--------

The keep-out is centred on the south edge, a fifth of the die width and a
quarter of its height, so it measures 1,132.42 um by 706.86 um from
x = 2,264.83 um. It carries a placement blockage and routing blockages on
Metal1 to Metal5 and TopMetal1 over exactly that rectangle, and ``make
checks`` on ``top-route-13`` found no cell and no signal wire of the block
inside it. The reorder SRAM column stands above it, and ``u_ch1`` and
``u_ch2`` are 40.5 um from its sides.

The chip places the DDR PHY's PLL and its ESD clamps there and wires them
on Metal1 to TopMetal1. TopMetal2 is not blocked. Eleven VDD and twelve VSS
straps of the block's grid cross the keep-out on TopMetal2, so a PLL supply
of its own must come in below TopMetal2. The block surrounds the keep-out
on three sides, so every wire to the PLL enters from the south edge.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS`` (1.2 V typical, timed at
1.08 V slow and 1.32 V fast). The SRAMs' ``VDD!`` and ``VDDARRAY!`` are tied
to ``VDD`` and their ``VSS!`` to ``VSS`` inside.

=======  =========  ======  ====================================================
Pin      Layer      Straps  Where
=======  =========  ======  ====================================================
``VDD``  TopMetal2  46      horizontal, 6 um wide, centred at y = 58.9 + 60k
                            (58.9 to 2,758.9), from x = 20.16 to 5,641.92
``VSS``  TopMetal2  47      horizontal, 6 um wide, centred at y = 28.9 + 60k
                            (28.9 to 2,788.9), from x = 20.16 to 5,641.92
=======  =========  ======  ====================================================

Inside, TopMetal1 straps join the pins to the Metal1 rails, and the
channels' TopMetal1 supply pins are joined from TopMetal2 directly.
TopMetal2 is the kit's top metal, so the chip grid cannot pass over the
block. It joins the block's straps at their west and east ends, with
TopMetal2 straps of its own in line with them across the 20.16 um margins.

Sign-off of ``top-route-13`` measured a static drop of 0.180% on VDD and
0.097% on VSS, or 0.217% and 0.135% with the channel's drop added
(``make checks``). Sign-off took every pin shape as an ideal supply along
its whole length, so a grid fed only at the strap ends, 5.6 mm apart, has
not been analysed. The specification splits the 3% limit per rail between
the two levels, 1.5% each, and sets no share aside for the chip's grid.

Clocks
------

The three functional clocks are asynchronous to each other. A
``dmc_clock_mux`` (one ``sg13g2_mux2_2``) at the root of each functional
clock (``u_ctl_clk_mux``, ``u_fab_clk_mux``, ``u_ring_clk_mux``) selects
``scan_clk`` when ``scan_mode`` is 1. The three muxes stand together at
the north edge, by the ``ctl_clk`` and ``fab_clk`` pins, and ``ring_clk``
runs to its mux from the west edge. Insertion counts from the pin through
the mux. ``scan_clk`` has buffers of its own to the three muxes, which it
reaches at the same time. The mean arrival, the reference of the port
budgets, comes from sign-off of ``top-route-13``, and the range of the
unscheduled sinks from ``make checks`` on the same layout, run flat.

============  =========  ============================  ==================
Clock         Period ns  Mean arrival ns               Unscheduled sinks
                         (slow, typ, fast)             at slow ns
============  =========  ============================  ==================
``ctl_clk``   7.1428     3.187, 2.007, 1.341           3.230 to 3.554
``fab_clk``   10         3.199, 2.012, 1.352           3.288 to 3.471
``ring_clk``  50         3.232, 2.067, 1.416           3.383 to 3.778
``scan_clk``  40         3.675 at slow (shift)         not measured
============  =========  ============================  ==================

The ``ctl_clk`` trunk reaches the channels' pins at 1.57 ns at the slow
corner, 0.07 ns later than the specification plans. The clock ECO never puts
the trunk earlier than the top's ``ring_clk`` registers less the channel's
insertion, which here came to 1.552 ns. The insertion limits are met with
3.554 ns from the root against 5.1 ns and 1.827 ns inside a channel against
3.0 ns (``channel-route-5``). Skew among the unscheduled sinks is 0.324 ns
for ``ctl_clk``, 0.184 ns for ``fab_clk`` and 0.395 ns for ``ring_clk``,
within 0.7 ns.

Channel clock pins
~~~~~~~~~~~~~~~~~~

Each channel takes ``ctl_clk`` and ``ring_clk`` at two pins on its north
edge, from two trunks that run side by side from the muxes at the north
edge and are alike cell for cell. In shift both pins carry ``scan_clk``.
The channel's hold repair allows ``ring_clk`` to arrive up to 0.45 ns after
or before ``ctl_clk``, the later pin at its latest arrival against the
earlier pin at its earliest, and the block keeps every channel inside that
window (specification, section "Clock distribution and insertion"). The
flat timing check of ``make checks`` measures it on the sign-off parasitics
of run ``top-route-13``:

=========  =====================  =====================  =====================  =====================
Channel    Slow, ring_clk after   Slow, ring_clk before  Fast, ring_clk after   Fast, ring_clk before
=========  =====================  =====================  =====================  =====================
``u_ch0``  0.240 ns               0.256 ns               0.135 ns               0.114 ns
``u_ch1``  0.242 ns               0.255 ns               0.136 ns               0.114 ns
``u_ch2``  0.229 ns               0.266 ns               0.126 ns               0.123 ns
``u_ch3``  0.229 ns               0.265 ns               0.126 ns               0.123 ns
=========  =====================  =====================  =====================  =====================

Most of each figure is the spread that the 5% derates give one pin's
arrival over its own branch. In ``func`` the two clocks are asynchronous
and the window does not apply.

Resets
------

``ctl_rst_n``, ``fab_rst_n`` and ``ring_rst_n`` are active low and reset the
``ctl_clk``, ``fab_clk`` and ``ring_clk`` domains. Each is asserted
asynchronously and released through a two-flop synchronizer clocked from
its tree root, so its clock must run for the release to take effect. The
top passes its synchronized ``ctl_rst_n`` and ``ring_rst_n`` to the
channels, whose own synchronizers add two more cycles.

The design needs no order between the three releases, because every
crossing waits for both of its sides.

- After ``ctl_rst_n`` is released, the channels leave reset four
  ``ctl_clk`` cycles after the pin. Each raises ``dfi_init_start``, waits
  for its PHY's ``dfi_init_complete``, holds CKE low for 200 us, runs the
  DDR2 initialization and only then grants credits. Requests taken
  meanwhile wait in the crossings.
- After ``fab_rst_n`` is released, ``awready`` and ``arready`` stay low
  until the ``fab_clk`` and the ``ctl_clk`` sides have completed their
  reset handshake, about 11 ``fab_clk`` cycles after the pin's release.
- After ``ring_rst_n`` is released, the ring nodes are idle, and the ring
  master must wait 8 ``ring_clk`` cycles before its first frame.

The top testbench releases ``ctl_rst_n``, ``fab_rst_n`` and ``ring_rst_n``
in that order within 9 ns, and covers each reset alone in its runs
``ctl_reset``, ``fab_reset`` and ``ring_reset``. The outcome of each is
given in the interface description, section "Resets". With ``scan_mode``
at 1 the synchronizers are bypassed and the pins drive every flop's clear
directly.

Port budgets
------------

The budgets are the specification's (section "Port budgets"). The input
figure is the time the chip may take from the clock edge at the block's
registers (the mean arrival above) to data at the pin. The output figure is
the time the chip needs from the pin to its own register, setup included.
Minimum delays are 0 on every port, so the chip must hold an input until
the edge reaches the block's registers and has no hold allowance at the
outputs.

=========================  ======  ============  ========  =========
Ports                      Edge    Clock         Input ns  Output ns
=========================  ======  ============  ========  =========
``axi0_*``, ``axi1_*``     north   ``fab_clk``   4.5       4.5
``dfi0_*`` to ``dfi3_*``   south   ``ctl_clk``   2.5       2.9
``ring_in_*`` and out      west    ``ring_clk``  25        25
``scan_in``, ``scan_out``  west    ``scan_clk``  8.0       8.0
=========================  ======  ============  ========  =========

The scan budgets apply in shift, where the functional ports keep their
budgets against ``scan_clk``. In ``func`` the scan inputs take 1.0 ns
against ``ctl_clk`` and the scan outputs a 7.0 ns bound. To use the budgets
as given, the chip clocks its registers that face the block with the
block's mean arrival in the table above, about 3.2 ns from the ``ctl_clk``
and ``fab_clk`` pins at the slow corner.

DFI abutment
------------

Each channel's DFI port leaves the south edge straight below the channel
pins that it feeds, and the PHY of that channel abuts the die there. The
DFI nets are straight wires from channel pin to block pin, with a port
buffer in the two rows under the channel, and are held as drawn. Hold at
the DFI inputs is fixed inside the channel. The channel's own budgets are
2.7 ns in and 3.1 ns out, the block's 2.5 ns and 2.9 ns plus 0.2 ns for
the top's wiring. The DFI runs at 1:2 on ``ctl_clk``, and each channel
waits for its PHY's ``dfi_init_complete`` before it sends any DRAM command.

Configuration ring
------------------

The ring runs from ``ring_in_*`` on the west edge through five nodes, the
top's ``u_ring_node`` (hop 0) and then ``u_ch0`` to ``u_ch3`` (hops 1 to 4),
and returns to ``ring_out_*`` on the west edge. A top register follows each
node. The ring enters each channel at the west end of its north edge and
leaves it at the east end, so it crosses the keep-out between ``u_ch1`` and
``u_ch2``, and its last hop runs back across the die from ``u_ch3``. Each
direction is a valid bit and eight data bits. A frame's hop count selects
the node, and the frame format is given in the interface description,
section "Configuration ring". The master sends one frame at a time and
waits for it to return.

Scan
----

``scan_in[31:0]`` and ``scan_out[31:0]`` carry 32 chains. Bits 23:0 are the
channels' chains (``u_chN`` takes bits 6N+5 to 6N) and bits 31:24 the top's.
Chains are stitched in the layout, and the RTL drives ``scan_out`` low, so
only the layout netlists shift. Every chain keeps to one clock, and no
synchronizer flop is on a chain.

==========  ============  ===========================================
Bits        Clock         Flops per chain
==========  ============  ===========================================
6N to 6N+4  ``ctl_clk``   1,463, 1,464, 1,464, 1,464, 1,464
6N+5        ``ring_clk``  60
24 to 26    ``ctl_clk``   1,893, 1,894, 1,894
27 to 30    ``fab_clk``   2,505, 2,506, 2,505, 2,506
31          ``ring_clk``  105
==========  ============  ===========================================

That makes 45,324 scan flops, 7,379 in each channel and 15,808 in the top.
To shift:

1. Hold ``ctl_rst_n``, ``fab_rst_n`` and ``ring_rst_n`` high throughout,
   because the bypassed synchronizers let the pins clear every flop.
2. Set ``scan_mode`` to 1. The muxes put ``scan_clk`` on all three trees
   and on the channels' clock pins, and the functional clocks are ignored.
3. Set ``scan_en`` to 1.
4. Run ``scan_clk`` at 40 ns. Change ``scan_in`` away from the rising edge
   and read ``scan_out`` before the next one.

The longest chain takes 2,506 clocks, 100.2 us per load. ``make checks``
shifted a 512-bit pattern through the 6 chains of the channel alone
(``channel-route-5``) and the 32 chains of the flat top (``top-route-13``)
in simulation without delays, and every chain passed with the length
above. Only shift is constrained. Capture, with ``scan_mode`` at 1 and
``scan_en`` at 0, has no constraints and no check.

Hand-off views
--------------

``make handoff`` first builds whatever is out of date in the layouts (the
channel, its abstract and the top to GDS). It then writes the views of each
level to ``build/handoff/dmc_channel/`` and ``build/handoff/trowel_dmc/``,
and a check reads every view back in a fresh session. The chip places the
top's views. The channel's are needed for flat timing across the
hierarchy.

=================  ==========================================================
View               Comes from
=================  ==========================================================
GDS                the routed layout, the top's with the channel merged in
LEF abstract       pins and obstructions of the routed layout
Liberty            a timing model of the routed layout at slow (1.08 V,
                   125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
logic netlist      the routed netlist without fill, decap and tap cells
                   (antenna diodes are kept, since the SPEF names their nets)
power netlist      the routed netlist with supply pins and physical cells
SPEF               one extraction of the routed layout with the kit's rules
                   and via resistance, written for each corner with the
                   capacitance 12% up at slow and 12% down at fast
SDC                the constraints of ``func`` and ``shift``, values resolved
skew schedule      planned and achieved offsets of each scheduled group
manifest           a checksum of every view and the commit
=================  ==========================================================

The repository's constraints find each budget's reference pin with a Tcl
procedure of the sign-off command, and the hand-off SDC names that pin and
every value instead. The views are written again whenever a layout, a
script, a constraint, a library or the skew schedule changes. ``make
handoff`` does not run sign-off, which ``make signoff`` does for both
levels.

Open items
----------

Both levels of the delivered layouts pass sign-off (runs
``channel-route-13`` and ``top-route-22``), and they miss one target:

- A critical read must reach the DFI within 6 cycles beyond DRAM timing.
  A read that arrives while a write drain owes its one write burst between
  two suspensions waits for that burst, and the channel bench's worst such
  read came 184 cycles beyond DRAM timing at the delivered queue depth of
  8 (920 at 24). Before the owed WRITE the drain serves every read that a
  queued write waits for, also reads that arrive later, so the wait can be
  long. The specification bounds it at 826 cycles at depth 8 (8,481 at
  24) under stated conditions. This is an open conflict of two rules of
  the specification.

Things worth knowing:

- Both runs checked DRC with all of the kit's rules, with no marker.
  Nothing checked density: the chip's fill must
  bring each layer into the kit's density range over the block.
- The top's ``ctl_clk`` trunk reaches the channels' pins at 1.52 ns at slow
  in the clock record of ``top-route-22``, against the plan's 1.5 ns.

The hand-off SPEF of each corner is one extraction with its capacitance
scaled 12% up at slow and down at fast, as sign-off scales its own, and the
hand-off Liberty views are written from it. The IR drop figures assume an
ideal supply along every TopMetal2 strap, as noted under "Supplies".
