R09 First full run to GDS and sign-off
======================================

The first run from the netlist to GDS and through the whole sign-off command.
The RTL keeps the primitive store's rows in bits 31:6, the primitive store
stands upright on the south edge with its pins facing west, and every stage
from the floorplan was run again with ``make final`` (flow of commit f6d442a,
with the stream's file name fixed as in the landing commit).

::

    floorplan: die 211.950 x 141.300 um, 14491.5 um2 of rows, 6990.8 um2 of cells, starting utilization 48.2%
    place: setup WNS -28.0 ps at the slow corner
    cts: 3838 hold buffers added
    groute: setup WNS -106.8 ps before repair
    groute: setup WNS -17.3 ps at the slow corner
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0001] Found 0 pin violations.
    final: setup WNS -105.8 ps at the slow corner
    stream_gds: wrote build/flow/final/helicon_grf.tmp.gds with 156 cells

Detailed routing converged in six passes (25,273, 5,157, 3,720, 161, 7 and
0 violations) in 61 minutes at eight threads, with 752,056 um of wire and
800,641 vias on M2 to M7. The global route needed 15 extra rounds to clear its
overflow. Its congestion map has the same hot spots as R08 at the north ends
of the channels, and the primitive store now sits under the fourth pair.

.. image:: images/r09_groute_congestion.png
   :width: 600

.. image:: images/r09_final_layout.png
   :width: 600

Setup on the extracted wires is 88 ps worse than on the global route's
estimate. The worst paths run from ``u_dispatch.read_group`` through a chain
of ``BUFx2`` cells, each with a fanout of 10 and up to 34 fF, to the 128-bit
entry registers of dispatch. Their wires came out longer than the estimate and
their slews reached 200 ps. The sign-off command's own extraction gives the
same worst slack as the final stage, to 0.1 ps. Hold misses by 7.6 ps at
the vertex store's write data inputs at the fast corner, and 163 pins are over
the slew limit. These are the work of the next run: an ECO stage that repairs
on the extracted wires of the routed database, and a guard band at global
route taken from the flow tables below.

=======================================  ==============  ==============
Quantity                                 R08             R09
=======================================  ==============  ==============
Placed setup WNS / TNS                   -24.5 / -72.7   -28.0 / -339.7 ps
Tree setup / hold WNS                    +1.5 / +3.2     +1.9 / -2.7 ps
Hold buffers at the tree                 3,289           3,838
Global-route extra rounds                31              15
Global-route setup WNS after repair      +0.3 ps         -17.3 ps
Detailed-route violations                not run         0
Extracted setup WNS / TNS, slow          not run         -105.8 ps / -4.97 ns
Extracted hold WNS, fast                 not run         -7.6 ps
Standard-cell area                       20,866 um2      20,961 um2 (72%)
=======================================  ==============  ==============

Stage times with four threads (route with eight): floorplan and grid 83 s,
placement 352 s, tree 590 s, global route 965 s, detailed route 3,660 s,
final views 177 s. The sign-off results are in
`Sign-off <signoff.html>`__ and in ``signoff/pending``.
