R17 Timing-driven placement, stopped at global route
====================================================

Run R17 is one ``make signoff`` from a clean clone of commit cc79e3f, with
``build/`` a link to an empty folder. Its RTL is R16's (the crossing fix of
694bbb8); its flow places timing-driven for the first time, taps late clock
gates higher and repairs slew with ``scan_en`` released. The ECO stage's
two-round script of commit 6d177dd was pulled into the clone before the
run could reach it; no stage that ran used it. The run stopped in global
route on a legalization failure, so nothing after global route ran.

::

    place: setup WNS 27.3 ps at the slow corner
    place: setup TNS 0.0 ps at the slow corner
    place: hold WNS -3.9 ps at the fast corner
    cts: 3163 hold buffers added
    cts: setup WNS -4.8 ps at the slow corner
    cts: hold WNS -0.8 ps at the fast corner
    groute: setup WNS 9.4 ps before repair
    [INFO RSZ-0046] Found 3155 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3208 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 4 instances:
    [INFO DPL-0035]  clkbuf_sram_8
    [INFO DPL-0035]  u_return.beat_data\[502\]$_DFFE_PP_
    [INFO DPL-0035]  _71267_
    [INFO DPL-0035]  hold16371
    [ERROR DPL-0036] Detailed placement failed.

    group   corner  count      min     mean      max   spread
    all     slow   10524    403.8    425.2    450.4     46.5
    port    slow    2202    407.9    424.4    449.7     41.7
    port    fast    2202    248.5    264.6    289.2     40.7
    sram    slow       9    423.1    434.0    437.0     14.0
    MISS 3163 hold buffers, target 1500 at the clock tree stage

==============================================  ==============  ==============  ==============
Figure                                          R14             R16             R17
==============================================  ==============  ==============  ==============
Setup WNS, placement                            -14.7 ps        -55.1 ps        +27.3 ps
Setup WNS, tree                                 -23.2 ps        -47.8 ps        -4.8 ps
Spread of all ``clk`` registers at SS, tree     89.0 ps         57.7 ps         46.5 ps
Worst port register from the mean, SS, tree     +61.7 ps        +28.6 ps        +24.5 ps
Hold buffers at the tree                        1,920           2,124           3,163
Setup WNS, global route before repair           -57.1 ps        -173.9 ps       +9.4 ps
Hold buffers at global route                    1,965           2,006           3,208 (failed)
==============================================  ==============  ==============  ==============

Timing-driven placement met setup at placement and, for the first time,
before global route's repair (+9.4 ps); the tree stage's worst path was the
``disp_ready`` input into dispatch (-4.8 ps). The tree was the tightest so
far, every port register within 24.5 ps of the mean on estimated wires.

The hold buffers are the miss. At the tree 3,163 buffers went in, 2,484 of
them on scan paths (1,287 ending at a scan input and 1,197 in chains before
one, counted on ``4_cts.odb``), and global route's repair put in 3,208 more
at 3,155 endpoints, mostly scan inputs of tag entries. Their legalization
with the default reach left four cells in the channels between the vertex
macros unplaced. The chains are stitched along a serpentine at placement,
so neighbours often hang on different leaves, and each leaf change is a
shift path between two clock arrivals that the 5% derate pulls apart.

Two changes follow. The tree stage now orders each chain by clock leaf
(commit 9003068; on this placement the leaf changes along the chains fell
from 8,328 to 1,453 and the tree stage's hold buffers from 3,163 to 1,204),
and global route legalizes its hold buffers with the tree stage's reach of
80 x 100 um (commit 10ced67). Run R18 takes R17's placement through the flow
with the chain order.

The picture is R17's tree-stage database, drawn by ``make block-image
BLOCK_IMAGE_PATH=1``. Its red line is the worst setup path of ``clk`` as
``block_map.tcl`` times it with the slow corner alone (+14.2 ps; the stage's
own report, with both corners loaded, gave -4.8 ps on the same path): from
the ``disp_ready`` input buffer at the north edge, over the corridor, to
dispatch's ``held`` registers beside the tag at the west edge, about 200 um along x and y. The lookup
compare no longer crosses the die.

.. image:: images/r17_tree_path.png
   :width: 100%
