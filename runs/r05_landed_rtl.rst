R05 Landed RTL through global route
===================================

The RTL of commit 35612d0, the first with the timing changes and
``TAG_SLOTS`` = 6, synthesised to 51,624 cells and 6,991 um2 and met the
placed-timing target on the die derived earlier (210.69 x 140.46 um).

::

    synth_cells: 51624 standard cells, 6990.8 um2
    place: setup WNS -8.5 ps at the slow corner
    place: setup TNS -9.5 ps at the slow corner
    place: hold WNS -8.4 ps at the fast corner
    groute: setup WNS -44.6 ps at the slow corner
    Total          3169872       1137059           35.87%             0 /  0 /  0

The synthesis area grew by 6% from the die's derivation, so the starting
utilization came out at 49.1% against 48%. The die was derived again from
this synthesis for R06. At global route the worst path was ``disp_data[84]``,
whose port is driven by an OA21 cell through 41 fF of wire rather than
straight from a register (-44.6 ps against its 500 ps output budget).
