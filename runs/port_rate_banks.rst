Port rates with both streams in the same banks
==============================================

The top bench's ``workload`` run streams port 0 from 0x0010_0000 and port 1
from 0x0010_8000. With the address map of the interface description these
fall in banks 0 to 3 and 4 to 7, so the two ports never share a bank. To
find the condition of the port rate target, a copy of the bench took port
1's start address from a plus argument (``+base1=``) and nothing else
changed. The runs used the RTL and bench of commit ``61b6aa2`` in
Verilator, as sign-off builds the bench, at seeds 1 to 6.

==============  ======================  ============  =============  ==========
Port 1 start    Banks against port 0    Read MB/s     Write MB/s     Bench
==============  ======================  ============  =============  ==========
0x0010_8000     other banks (default)   1,600         1,600          PASS
0x0011_0000     same banks, other rows  1,572-1,580   1,438-1,439    FAIL
0x0020_0000     same banks, other rows  1,579         1,439          FAIL
0x0100_0000     same banks, other rows  1,579         1,439          FAIL
==============  ======================  ============  =============  ==========

The last two rows ran at seed 1 only. The failing runs stop on the bench's
own write-rate check::

    BENCH FAIL: write throughput 1439 MB/s is below 1568 MB/s (at 245857300)

With the streams in the same banks every channel changes rows between the
two ports, and a WRITE keeps its bank longer before the precharge than a
READ does (write recovery against read-to-precharge), so writes lose more
than reads. The specification therefore states the 1,568 MB/s target for
two streams in different banks and gives these figures for the other case.
The runs were not repeated on the RTL with the reset and suspension
repairs, which touch neither the port rates nor the pick.
