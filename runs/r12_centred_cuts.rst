R12 Centred mesh cuts, clock port buffers and delayed setup gates
=================================================================

Run R12 builds the RTL of commit a846e38, as R11 did, with the flow of
commits 2dd6ea6 and 2485b62. ``make`` ran the stages from the floorplan to
the first ECO attempt. A later ``make`` found ``design.json`` changed, which
the synthesis stamp then held, and removed the netlist before it was stopped.
Synthesis was run again and gave a netlist identical to R11's byte for byte,
and the second ECO attempt and the final stage were run by hand with the
committed ``eco.tcl``, ``final.tcl`` and GDS stream, as ``make`` runs them. Against R11 the run changes
these things, each from a measurement:

- The M8 mesh is tied to each M9 strap by one cut at the centre of the
  crossing, where the rail's own stack has its V8 cut, instead of an array
  0.114 um apart (R11: 30,327 V8 spacing errors).
- Each clock port drives a ``BUFx16f`` placed at the port (R11: 465 ps of
  slew at the ``clk`` tree roots).
- The 16 clock gates of the setup output register are clocked through two
  ``BUFx4`` buffers, and hold repair is kept off the ``setup_ready`` port
  nets (R11: -73.9 ps on those paths).
- Global route repairs setup once more after its hold buffers are
  legalized.
- The ECO stage repairs slew to 15% inside the limit, not 5%, and its
  router restart removes only the failing pin's net.

::

    grid: M9 straps 1.6 um wide at a pitch of 5.292 um from 0.9140000000000015 um
    grid: M7 corridor 66.714 to 145.236 um, 1104 free tracks of 1104 needed
    place: setup WNS 4.7 ps at the slow corner
    cts: clk drives 2 loads through its own buffer at (0.0, 139.6)
    cts: 16 setup output clock gates clocked through two delay buffers
    cts: 2 setup_ready nets kept free of hold buffers: setup_ready net750
    cts: 2283 hold buffers added
    cts: setup WNS 38.3 ps at the slow corner
    cts: hold WNS -2.4 ps at the fast corner
    groute: setup WNS -58.1 ps before repair
    groute: setup WNS -79.8 ps at the slow corner
    groute: hold WNS -0.3 ps at the fast corner
    [INFO DRT-0199]   Number of violations = 0.
    route: run time 2219 s
    eco: before: setup WNS -79.6 ps, TNS -1169.3 ps at the slow corner, hold WNS -1.2 ps at the fast corner, 217 slew misses
    [INFO RSZ-0038] Inserted 261 buffers in 171 nets.
    [INFO RSZ-0032] Inserted 315 hold buffers.
    eco: after: setup WNS -108.7 ps, TNS -4418.1 ps at the slow corner, hold WNS -36.1 ps at the fast corner, 45 slew misses
    final: setup WNS -108.7 ps at the slow corner
    final: hold WNS -36.1 ps at the fast corner

.. image:: images/r12_groute_congestion.png
   :width: 600

.. image:: images/r12_final_layout.png
   :width: 600

============================  ==============  ==============
Figure                        R11             R12
============================  ==============  ==============
Setup WNS, placed             +3.8 ps         +4.7 ps
Setup WNS, tree               -6.5 ps         +38.3 ps
Hold buffers at the tree      2,412           2,283
Setup WNS, global route       -73.5 ps        -79.8 ps
Global-route overflow         0               0
Router violations             0               0
Wire, vias                    752,319 um      755,805 um, 805,547
Setup WNS, before the ECO     -68.9 ps        -79.6 ps
Hold WNS, before the ECO      -0.9 ps         -1.2 ps
Slew misses, before the ECO   147             217
Setup WNS, after the ECO      -70.9 ps        -108.7 ps
Setup TNS, after the ECO      -0.84 ns        -4.40 ns
Hold WNS, after the ECO       +4.1 ps         -36.1 ps
Slew misses, after the ECO    15              45
============================  ==============  ==============

The tree stage met setup by 38 ps, and the ``setup_ready`` paths left the
list of worst paths at every later stage. Global route then lost the gain.
Its first attempt repaired setup to -27.6 ps, but the 2,272 hold buffers
that followed were legalized into the crowded channels between the vertex
macros, and input buffers of ``ret_data`` moved up to 23 um along their rows,
so the stage ended at -183.6 ps. That attempt was stopped before detailed
routing. The stage now repairs setup a second time after the hold buffers are
legalized, which brought it to -79.8 ps. The worst paths there are the
lookup compare from the tag banks' ``replay_select`` registers into
``open_valid``, whose registers the tree clocks 113 ps ahead of the
compare's launch.

The ECO stage made the result worse. With slew repaired to 15% inside the
limit it inserted 261 buffers (R11: 75 at 5%), among them ``BUFx2`` cells
on dispatch's ``read_group`` fanout tree that drive 33 to 35 fF with 206 ps of
delay each, and setup repair by sizing alone did not recover them. Hold
fell to -36.1 ps on scan paths from the builder into the tag entries, with
79 ps between launch and capture clocks at the fast corner. The router
stopped twice on DRT-1231 at scan-enable pins. The first ECO attempt removed
every net of the two cells, clock included, and the second removed only the
two scan-enable branch nets; both gave the same figures, so the restart is
not the cause. The 15% margin is therefore a measured step back, and the
next run goes back to R11's 5%.

Two probes on R12's placement judged further changes at global route and
were not taken to GDS. Clocking the 16 ``open_valid`` registers through four
``BUFx4`` buffers (about 80 ps) raised the lookup compare from -80 ps to
-33 ps, but that run's hold repair put eight or nine hold buffers on some
``ret_data`` inputs, and the stage ended at -49.9 ps with hold at -54.1 ps.
Keeping the hold buffers unchanged during the second setup repair and
repairing hold once more after it ended at -229.1 ps, on the same
``ret_data`` inputs. Neither change is in the flow.

Sign-off
--------

The whole sign-off run on R12's GDS ended ``SIGNOFF FAIL helicon_grf (not
signed off): 25 passed; failed: clocks; open: slack, electrical``
(``runs/signoff.rst``). DRC now passes, IR drop is 2.29% (VDD) and 1.50%
(VSS), and the clock root's input is no longer a slew miss. ``clocks``
fails because the delay buffers before the output clock gates put the
``setup_data`` port registers outside the port window, so that change has to
come out again, and the ``setup_ready`` paths need another fix. Setup is
-108.7 ps, hold -36.1 ps and 45 pins miss the slew limit, all worse than
R11 because of the ECO stage's slew margin.
