Top placement: scan outputs of the far channels
===============================================

The first placement of the top (run ``top-place-1``) ended at a setup WNS
of -0.389 ns and a TNS of -0.943 ns in ``func`` at the slow corner, against
a target of -0.36 ns. Every failing path ran from a channel's
``scan_out`` pin to a scan output port of the top:

.. code-block:: text

   Startpoint: u_ch3 (rising edge-triggered flip-flop clocked by ctl_clk)
   Endpoint: scan_out[22] (output port clocked by ctl_clk)
        0.399    1.870    3.388    3.388 ^ u_ch3/scan_out[4] (dmc_channel)
        ... eleven repeaters over about 5 mm ...
                                   6.317   data arrival time
                                  -0.389   slack (VIOLATED)

The scan ports of the top stand on the west edge, and ``u_ch2`` and
``u_ch3`` lie east of the keep-out, so the wire of about 5 mm is set by the
floorplan. The time lost inside the channel was not: its view gave 3.39 ns
from ``ctl_clk`` to ``scan_out[4]``. Each chain of the channel was a piece
of one serpentine from the north edge to the south edge, so most chains
ended deep in the partition, and the output buffer stood next to the last
flop, far from the pin on the north edge.

Fix
---

Each chain now runs south through the west half of its own upright strip of
flops and back north through the east half, so both of its ends lie near
the north edge with the scan ports, and the output buffer is placed at the
pin. The chains keep to one clock domain each, as before.

=========================================  ===============  ===============
Figure                                     top-place-1      top-place-2
=========================================  ===============  ===============
setup WNS, func, slow, after placement     -0.389 ns        +0.896 ns
setup TNS                                  -0.943 ns        0
=========================================  ===============  ===============

The timing report of ``top-place-2`` was not kept, so its worst path is not
known. In the later run ``top-place-3`` the constraints bound the scan
outputs by a ``set_max_delay`` of 7.0 ns in place of the ``ctl_clk``
budget; its worst path there had 1.172 ns of slack, from ``u_ch3`` to
``scan_out[20]``, and the worst ``ctl_clk`` path, 1.185 ns, ran inside
``g_rob[0].u_rob``.

The top's timing rests on the channel's Liberty view, written from its
placed database with ideal clocks, so these figures are estimates. The
scan paths carry no function in ``func``; in the first two runs they were
timed there because the constraints then gave the scan outputs a
``ctl_clk`` budget. Clock trees, the fast corner and routing of the top
were not run.
