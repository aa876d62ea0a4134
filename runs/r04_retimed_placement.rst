R04 Placement and global route after the RTL timing changes
===========================================================

The RTL changes that followed R02 brought placed timing within the target
of -55 ps, and global route had no overflow (DR12).

::

    place: setup WNS -41.7 ps at the slow corner
    place: setup TNS -716.8 ps at the slow corner
    place: hold WNS 1.1 ps at the fast corner
    groute: setup WNS -95.5 ps at the slow corner
    groute: setup TNS -14495.4 ps at the slow corner
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              296230        152942           51.63%             0 /  0 /  0
    M5              675420        169022           25.02%             0 /  0 /  0
    M6              702028        259324           36.94%             0 /  0 /  0
    M7              442987         11746            2.65%             0 /  0 /  0
    Total          3170659       1078753           34.02%             0 /  0 /  0

The worst placed path still runs through the lookup loop, from the queue
head through the candidate mux, the comparators and an eight-level
reduction to the next-free-entry select (22 levels, 1,075 ps against
1,034 ps). The global-route estimate is 54 ps worse than the placement
estimate. The clock tree has not been built, and ``clk`` is routed as one
net.

.. image:: images/r04_groute_congestion.png
   :width: 450

The congestion map shows the hottest column below channel 1, inside the M7
corridor, where the tag and builder sit. M6 carries the 1,024-bit read east
over the macro row at 37% usage.

The RTL of this run was a working tree between commits, so these figures
are superseded by the runs on the landed RTL, R05 and R06.
