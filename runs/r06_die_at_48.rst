R06 Die derived at 48% from the landed RTL
==========================================

The die was derived again from the synthesis of R05, as the floorplan
document describes, and is now 211.95 x 141.30 um. This run is the one
whose figures the README gives.

::

    floorplan: die 211.950 x 141.300 um, 14578.1 um2 of rows, 6990.8 um2 of cells, starting utilization 48.0%
    place: setup WNS -24.7 ps at the slow corner
    place: setup TNS -27.3 ps at the slow corner
    place: hold WNS -7.3 ps at the fast corner
    Design area 19700 um^2 68% utilization.
    groute: setup WNS -44.9 ps at the slow corner
    groute: setup TNS -9342.7 ps at the slow corner
    groute: hold WNS -6.2 ps at the fast corner
    Total overflow 0 on every layer, M7 5.56% used

The worst placed paths are ``setup_ready`` to a vertex store address
register (-24.7 ps, an input with a 445 ps budget) and the lookup loop into
the open batch's valid bits (-1.5 ps). At global route the worst paths run
into the returned bits of the commit unit (-44.9 ps). The placed design has
53,481 instances besides the taps. The floorplan check passed every target.

.. image:: images/r06_placement_units.png
   :width: 450

The registers are coloured by unit: the tag (red) fills the west end of
the band and the column west of the macro row, the index queue (yellow)
and fetch (green) lie in the middle of the band, dispatch (teal) and the
registers and bridge (white) along the south edge, commit (blue) at the
east end, and the return registers (light blue) and assembly's output
registers (purple) in the four channels. Unnamed logic is grey. The plan
puts the tag in the middle of the band. The placer is not fenced, and in
R04 it put the tag there, so the position moves from run to run with the
netlist. A region for the tag is left for the clock tree work.

.. image:: images/r06_groute_congestion.png
   :width: 450

Global-route usage stays below 100% in every bin. The densest column lies
in the band below channel 1, inside the M7 corridor.

Not run: the clock tree, detailed routing and everything after them.
