R16 Gate tapping, and placement found without timing
=====================================================

Run R16 is the flow of commit 8e1e9de (the crossing fix of 694bbb8 in the
RTL, and the tree stage tapping late clock gates higher) from a clean build
folder, through global route. It was stopped there, with setup at -96.7 ps,
and not routed. Beside it, trials on R15's databases tested the tree and ECO
stage changes, and trials on R16's floorplan found why its placement was
worse than R14's. It is not a release run.

Clock gates tapped higher
-------------------------

In R15 the registers behind 8 of assembly's 16 output gates came out 48 to
68 ps after the free registers' mean, and 385 port registers lay outside the
sign-off window. The tree stage now moves the clock pin of each gate whose
registers are late by more than 10 ps one level up its branch, in up to
three rounds, before the balancing (``retap_late_gates`` in
``flow/scripts/clock_gates.tcl``). A trial on R15's placement, measured by
``make clock-tree-check`` on estimated wires, put every port register within
51.1 ps of the mean at SS (199 beyond 55.5 ps in R14), with two at FF at
57.5 ps. A second version moved each gate at once to the net whose nearest
load arrived early enough; in its second round it put 110 gates on the
tree's top nets, their added wire made gates up to 179 ps late, and it was
stopped and dropped.

R16's own tree, on its own placement::

    cts: gate tapping round 1: free registers' mean 398.7 ps at the slow corner; 70 gates tapped one level higher
    cts: gate tapping round 2: free registers' mean 398.7 ps at the slow corner; 66 gates tapped one level higher
    cts: gate tapping round 3: free registers' mean 398.7 ps at the slow corner; 70 gates tapped one level higher
    cts: gate balancing pass 1: free registers' mean 398.7 ps at the slow corner; 47 of 128 gates delayed by 76 buffers
    cts: gate balancing pass 2: free registers' mean 398.7 ps at the slow corner; 4 of 128 gates delayed by 4 buffers
    cts: 2124 hold buffers added
    cts: setup WNS -47.8 ps at the slow corner
    cts: hold WNS 2.9 ps at the fast corner

    group   corner  count      min     mean      max   spread
    all     slow   10524    376.5    399.2    434.2     57.7
    gated   slow    4608    383.9    403.3    430.4     46.5
    port    slow    2202    379.5    399.9    427.8     48.3
    port    fast    2202    237.3    253.1    277.5     40.3
    sram    slow       9    399.6    407.6    423.0     23.4
    MISS 2124 hold buffers, target 1500 at the clock tree stage

==============================================  ==============  ==============
Figure (tree stage, estimated wires)            R14             R16
==============================================  ==============  ==============
Spread of all ``clk`` registers at SS           89.0 ps         57.7 ps
Port registers beyond 55.5 ps of the mean       199             0
Worst port register from the mean, SS           +61.7 ps        +28.6 ps
Hold buffers at the tree                        1,920           2,124
==============================================  ==============  ==============

The tree met its spread and window targets with room. The hold buffer target
of 1,500 is still missed: 985 of R16's 2,124 hold buffers at the tree end at
a scan input (a count of the buffers' loads on ``4_cts.odb``), from chain
neighbours on different leaves.

Placement without timing
------------------------

R16's placement ended at -55.1 ps (R14: -14.7 ps), its tree stage at -47.8
ps and global route at -96.7 ps (TNS -1.80 ns), all on the lookup compare
into ``open_valid``::

    place: setup WNS -55.1 ps at the slow corner
    groute: setup WNS -173.9 ps before repair
    [INFO RSZ-0032] Inserted 2006 hold buffers.
    groute: setup WNS -96.7 ps at the slow corner
    groute: setup TNS -1796.1 ps at the slow corner

The worst path at the tree stage crosses the die twice (red in the picture,
drawn by ``make block-image BLOCK_IMAGE_PATH=1`` on ``4_cts.odb``): from the
index multiplexer at (45, 95) to the compare bit at the tag's west edge
(3, 97), down to the miss OR at (28, 33), east to a NAND3 at (101, 23) and
back west through two ``BUFx16f`` wire buffers to ``open_valid`` at (19, 91).

.. image:: images/r16_tree_path.png
   :width: 100%

The placement log of every run so far holds no line of the placer's
timing-driven mode (GPL-0100 and on). ``global_placement`` was called with
``-skip_io``, and with it the placer leaves its timing-driven iterations out
without a message: the block has always been placed by wirelength alone, and
R14's better compare path was the luck of its netlist. Two trials on R16's
floorplan:

==============================================  ==============  ==============
Placement trial                                 setup WNS       TNS
==============================================  ==============  ==============
R16 as run (``-skip_io``, guard band 186 ps)    -55.1 ps        -0.92 ns
guard band 124 ps (R14's), ``-skip_io``         -55.1 ps        -0.92 ns
no ``-skip_io``, guard band 186 ps              +27.3 ps        0
==============================================  ==============  ==============

::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0106] Timing-driven: worst slack -1.1e-09
    [INFO GPL-0107] Timing-driven: repair_design delta area: 136.478 um^2 (+1.62%)
    place: setup WNS 27.3 ps at the slow corner

The pins are placed at the floorplan stage, so the placer needs no
``-skip_io``; commit cc79e3f drops it. The guard band made no difference.

ECO stage trials on R15's routed database
-----------------------------------------

The ECO stage was changed and run on R15's ``5_route.odb`` and its
extraction, in a folder of its own:

- Slew repair with ``scan_en`` released from its case analysis, because
  ``repair_design`` skips a constant net: R15's nine sign-off slew misses
  were all on the scan enable's fanout tree. Hold repair with the setup
  margin, and setup repaired again after it. One round: setup -8.1 -> -1.8
  ps, slew misses 9 -> 0, hold -1.4 -> -1.5 ps (``eco: after`` on the
  stage's own extraction).
- The hold miss left (-1.5 ps) is a scan input whose neighbour's output
  also drives an output gate's enable select, and it appears only after the
  reroute. A step that gives each register input within the hold margin a
  ``BUFx2`` of its own where its setup slack can take one brought hold to
  +10.0 ps on that database before rerouting, and the stage now runs two
  rounds, each on the extraction of the one before.
- The first two-round trial stopped in its second round on RSZ-0074: after
  the sizing, ``repair_design`` met the resized cells' stale global routes.
  The slew repair after hold repair is gone; the next round repairs slew on
  the extracted wires.
