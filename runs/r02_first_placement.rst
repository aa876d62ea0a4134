R02 First placement
===================

The first placement at ``TAG_SLOTS`` = 6 missed the placed-timing target of
-55 ps by far.

::

    place: setup WNS -535.1 ps at the slow corner
    place: setup TNS -402026.9 ps at the slow corner
    place: hold WNS 8.4 ps at the fast corner
    Design area 19520 um^2 69% utilization.

1,526 endpoints failed. The worst path is the lookup loop, from the replay
select register through the 2:1 candidate mux and a buffer tree that
carried each index bit to all 112 tag entries (about 550 ps of buffers and
wire, against 180 ps in the plan's budget), the 32-bit compare (310 ps) and
eight levels of decision logic (430 ps) to a valid bit. The other large
groups were the return acceptance into the returned bits (-477 ps), the
builder's slot and batch state (-340 to -458 ps), the handshake outputs
gated by the core reset net, which fans out to every flop (-282 ps), and
``setup_ready`` reaching the vertex store addresses without a register
(-229 ps).

The cause was in the RTL, so the fix was made there. Every builder
decision but the open batch's valid bits was moved a cycle after the
compare, with the lookup made in between dropped and replayed, and the
candidate mux and its select were copied per half bank, so each long wire
carries a flop output. The return acceptance was pipelined, every macro pin
was driven from a register, the setup and dispatch outputs were loaded
through clock gates and staging registers, and the handshake outputs got a
reset synchronizer of their own. R04 to R06 are the results.
