009 Timing and antennas at global routing (run r3, variant v3)
==============================================================

Cause
-----

With the route of record 008, the stage margin stopped global routing::

    Error: global_route.tcl, 121 stage_margin: grt leaves -2.196 ns of setup slack, below its margin of -0.200 ns

The tree had left -0.113 ns with placement parasitics. The worst paths at
global routing drive long nets from small cells, for example the lock way 1
write data, whose pins face the north strip, from the south band::

     2    0.270    2.588    2.058   18.228 ^ u_stripe_lock/_2949_/Y (sky130_fd_sc_hd__nor2_4)
     1    0.173    0.454    1.167   19.396 ^ u_stripe_lock/g_way[1].u_macro/wire1289/X (sky130_fd_sc_hd__buf_8)
                                    -2.196   slack (VIOLATED)

and a child-port pointer whose flop sits far from its logic in the
congested column::

     1    0.149    4.577    3.691   17.745 ^ u_child_issue/_3793_/X (sky130_fd_sc_hd__xor2_1)

The placement estimate takes a net's half perimeter, while the route detours
round the macro rows and the hot spot. repair_design found 626 slew and 98
capacitance violations on the routed parasitics.

Fix
---

The flow's repair after global routing, skipped until now for its run
time, is enabled (``SKIP_INCREMENTAL_REPAIR = 0``). It inserted 354 buffers
and resized 574 cells in 190 s, and timing repair followed in about 15
minutes.

Antenna repair at global routing found 2,010 violations and inserted 6,233
diodes. The incremental route that followed was still running after 25
minutes and was stopped, so antennas are now repaired after detailed
routing, where the flow repairs and reroutes up to five times.

=================================  ===========  ===========
Figure at global routing           No repair    With repair
=================================  ===========  ===========
Worst setup slack                  -2.196 ns    -0.519 ns
Setup endpoints failing            555          47
Worst hold slack (fast corner)     n.a.         +0.083 ns
Overflow (routing cells)           201          201
=================================  ===========  ===========

Open
----

The repaired route still misses the provisional global-route margin of
-0.200 ns, so the flow stopped there. Because the margins are to be set from
this block's measured degradation, which needs a routed and extracted run,
the stopped database (``stage_margin_grt-stopped.odb``) was taken on to
detailed routing by hand, once, to measure it. The margins are then set
from the figures of that run.
