008 Macro gaps, routing-cell alignment and the south-band hot spot (run r3)
===========================================================================

Cause
-----

Record 007 left the global route of run r2 with vertical overflow over the
row-A macros. A route of the r2 tree with the lowest adjustments (0.10, 0.10,
0.05, 0.05), stopped after three extra iterations, showed where the signals
that cross row A go. Its guides, cut at y = 780 um, put 81 to 89 met2 and 24
to 40 met4 wires in each 60 um gap, against 17 and 10 in the 61 um edge
strips. Over the macros themselves 32 nets were routed with no capacity, all
of them lock way 1 write data, map entry member bits and parent bank 3 read
data::

    violation type: Vertical congestion
        srcs: net:u_parent_table/g_bank\[3\].u_bank/s2_read\[23\]
        comment: capacity:0 usage:1 overflow:1

Two floorplan faults showed in the coordinates. The edge strips held little
traffic but took as much width as a gap. Row A's top edge lay 5.2 um into a
6.9 um global-routing cell, and row B's bottom edge 6.0 um, so the cells that
hold the read-data pins on the channel faces counted as blocked, and the
pins had little room to leave them.

Fix
---

``flow/floorplan.py`` now gives the edge strips their least width plus one
routing cell (36 um) and the gaps the rest (72.2 um, against 60). The
channel faces of both rows reach 0.66 um and 0.88 um into their routing
cells, and the west and east faces share what each macro's width leaves over
whole cells (1.84 um on each side of a 1 kbyte macro). The clock tree stage
repairs setup a second time after legalising the hold buffers, because the
first legalisation took 0.33 ns of repaired slack.

==============================  ===================  ===================
Figure                          r2 (record 006)      r3
==============================  ===================  ===================
Gap between macros              60.0 um              72.2 um
Edge strips                     61.6 um, 61.6 um     36.3 um, 35.9 um
Setup after placement           -0.350 ns            -0.333 ns
Setup after the tree            -0.269 ns            -0.061 ns
Hold after the tree (fast)      +0.067 ns            +0.100 ns
==============================  ===================  ===================

Global routing
--------------

With adjustments of 0.20, 0.20, 0.10 and 0.10, the overflow left the macro
rows but did not converge. The report sums below count each routing cell's
overflow once; the run was stopped in its 22nd extra iteration.

==========  ==========  ========
Iteration   Horizontal  Vertical
==========  ==========  ========
5           4,729       1,691
10          4,336       1,002
15          5,022       2,812
20          3,720       3,103
==========  ==========  ========

The horizontal overflow lies in one column of the south band, x = 1,500 to
1,750 um and y = 0 to 750 um. Of the nets named in its violations, 10,243
belong to ``u_child_issue``, 4,220 to ``u_stripe_lock`` and 1,752 are the
issue set between them. Their cells sit at x = 1,392 to 1,999 um (tenth to
ninetieth percentile), under the child ports' pins, while the south band east
of x = 2,000 um is nearly empty. The child ports select among the lanes of
four issue sets, so the port logic is a wide crossbar that the placer packs
at the density target.

Two placements that spread it were judged at the clock tree:

=========  =======================================  ==============  ===============
Variant    Settings                                 Setup, placed   Setup, tree
=========  =======================================  ==============  ===============
v1         density 0.50, routability-driven         -0.561 ns       -0.527 ns, stopped by the margin
v2         density 0.42, routability-driven         -1.066 ns       stopped by the placement margin
=========  =======================================  ==============  ===============

Routability-driven placement moved the parent banks' logic and half of the
completion ingress into the middle channel and widened the child-port
logic to x = 1,378 to 2,284 um, at the cost of about 0.45 ns after the tree.
Neither variant was routed.

A third placement at a target density of 0.45, not routability-driven, kept
the timing (v3: -0.456 ns placed, -0.113 ns after the tree) and was routed
with adjustments of 0.10, 0.10, 0.05 and 0.05. Its overflow fell to about
170 routing cells in the child-port column and stalled there, while the
router kept starting new rounds of 30 extra iterations::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_child_issue\/g_slot\[0\].slot_clk

The tree gives the output of each of the 331 clock gates and roots a
double-spacing rule, and the router frees one such net a round, five
minutes each. ``grt_pre.tcl`` now takes the rule off all but the two clock
roots, and the route ended in 3.5 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            996293        239146           24.00%             0 /  0 /  0
    met2            866430        194866           22.49%             0 /  1 /  8
    met3            675602        165104           24.44%             3 /  0 / 182
    met4            429036         39981            9.32%             1 /  1 / 11
    Total          2967361        639097           21.54%             4 /  2 / 201

``008-placement-v3.png`` shows the placement of v3: the logic still fills
the south band between x = 300 and 2,500 um, densest under the child
ports, and the east end of the band stays nearly empty. The remaining 201
lie in the child-port column. The flow passes them to
detailed routing with ``-allow_congestion``, which the flow's own
incremental routes after repair also need (``GRT-0116`` stopped them
otherwise), so ``grt_pre.tcl`` adds it to their calls.
