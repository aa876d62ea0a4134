R08 First full pass, stopped at detailed routing
================================================

The first run through every stage from placement: scan chains stitched at
placement, the clock tree with an own buffer for each SRAM, global route from
the tree with repair on the routed estimate, then detailed routing. It starts
from the floorplan and netlist of R06 (RTL 35612d0, die 211.95 x 141.30 um).

::

    scan_stitch: 40 chains, 10577 flops
    place: setup WNS -24.5 ps at the slow corner
    cts: 3289 hold buffers added
    cts: setup WNS 1.5 ps at the slow corner
    [INFO GRT-0101] Running extra iterations to remove overflow.
    groute: setup WNS -102.7 ps before repair
    groute: setup WNS 0.3 ps at the slow corner
    groute: hold WNS 3.1 ps at the fast corner
    [ERROR DRT-0073] No access point for u_primitive_store.u_sram.u_macro/rd_out[0] (fakeram7_256x32).

The tree, with scan hold repair and an own buffer beside each SRAM clock pin,
met setup and hold with 475 fewer hold buffers than R07. Global route needed
31 extra rounds to clear its overflow, with M2 at 53% and M3 at 57%. The
congestion map shows the hot spots at the north ends of channels 2 and 4,
where the return data pins and the SRAM hold buffers meet, and in the band
under the west pairs. Setup on the routed estimate started at -102.7 ps and
was repaired to +0.3 ps.

.. image:: images/r08_groute_congestion.png
   :width: 600

Detailed routing stopped twice before it began. The first stop was the
script's own (``-bottom_routing_layer`` is no longer accepted, DRT-0509). The
second was pin access on the primitive store. That macro lay on its side
(R270) below the vertex row, so its pins, 24 nm squares on M4 at the macro's
edge, faced north, where M4 cannot leave them and the macro's M4 obstruction
covers the rest. On a copy of the database, removing the grid's via stacks
above the pins did not help, and with ``rd_out[0]`` disconnected the router
stopped on ``rd_out[1]``. So the turn itself is the cause, and the primitive
store is now placed upright (R0) on the south edge with its pins facing west.
Before the probe showed this, the RTL had been changed to keep the rows in
bits 31:6 and leave ``rd_out[5:0]`` unread, on the reading that only the
corner pin failed. That change is kept, since it is harmless, and the route
stage disconnects macro outputs that nothing reads.

===================================  ==============  ==============
Quantity                             R07             R08
===================================  ==============  ==============
Scan chains                          not stitched    40, 268-269 and 90 flops
Placed setup WNS / TNS               -24.7 / -27 ps  -24.5 / -72.7 ps
Tree setup WNS, slow                 -16.7 ps        +1.5 ps
Tree hold WNS, fast                  +0.3 ps         +3.2 ps
Hold buffers at the tree             3,764           3,289
``clk`` latency, slow                390 to 575 ps   397 to 545 ps
Global route overflow                0 (placed)      0 after 31 extra rounds
Global route setup WNS               -44.9 ps        +0.3 ps after repair
Standard-cell area                   20,497 um2      20,866 um2 (72%)
Detailed routing                     not run         stopped, DRT-0073
===================================  ==============  ==============

Not run: detailed routing, fill, GDS and sign-off. The tree and global-route
stages took 619 s and 1,201 s with four threads.
