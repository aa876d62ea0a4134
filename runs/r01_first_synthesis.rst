R01 First synthesis
===================

The first synthesis of the full RTL at ``TAG_SLOTS`` = 8, at the slow
corner with RVT and LVT cells, covers DR13 (cells and area by type with the
scan swap) and gives the count from which ``TAG_SLOTS`` is chosen.

::

    synth_cells: 54283 standard cells, 7314.7 um2
    synth_cells: 9 macros, 11587.0 um2
    synth_cells: flavours L 6145 (11.3%), R 48138 (88.7%)
    group                     cells   area um2
    logic                     33369     3568.9
    flop or latch             10745     3133.8
    buffer or inverter        10023      574.1
    clock gate                  144       37.8

Flops are 43% of the standard-cell area, and the largest families are
XNOR2 (698 um2), OA211 (455 um2) and NAND2 (431 um2), from the tag's
comparators. The count is about twice the plan's estimate of 27,400 cells.
Further syntheses at 7 and 6 gave 51,783 and 49,641 cells, about 2,300
cells a slot, so 6 is nearest to 50,000 placed instances and the die was
fixed from the synthesis at 6 (DR14). The scan swap replaces every flop but
the reset synchronizers by ``SDFHx1_ASAP7_75t_R`` and adds about
0.07 um2 a flop and no cells.

The synthesis took 463 s on four threads with a peak of 0.44 GB.
