R07 First clock tree
====================

The first run of the clock tree stage (``make cts``, ``flow/scripts/cts.tcl``)
on the placed database of R06. The SRAM clock pins are taken off the net
before the tree is built and hung on the nearest leaf of the register tree
after it, the clock wires are estimated on M5, and the constraints are read
again with ``clock_tree_built`` set so that port budgets count from the mean
arrival. Setup and hold are then repaired.

::

    cts: 9 SRAM clock pins taken off the tree
    cts: 3764 hold buffers added
    setup WNS -16.7 ps, TNS -18.6 ps at the slow corner
    hold WNS +0.3 ps at the fast corner
    clk latency 390 to 575 ps (slow), 219 to 355 ps (fast)
    hclk latency 218 to 253 ps (slow), 121 to 140 ps (fast)

Setup was +0.03 ps when repair finished. After the final legalization and a
new reading of the constraints, two input paths missed: ``ret_data[377]``
into the return register by 16.7 ps and ``disp_ready`` by 1.9 ps. Four vertex
macros are 45 to 49 um from their leaf buffer and are the latest ``clk``
sinks, and hold repair needed 3,764 buffers, most of them at the SRAM
inputs. The tree builder also put the 128 clock gates on its early macro
tree. These three points are the next work on the clock structure: a
buffer of its own for each SRAM, the clock gates on the register tree, and
repair after the last legalization.

The standard-cell area after the tree is 20,497 um2 (70% of the core less
the macros). Not run after this stage: global route of the tree, detailed
routing and everything after them. The make target itself was not run; the
stage's command was run directly.
