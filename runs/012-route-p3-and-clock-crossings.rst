012 Global and detailed route of p3, and clock wires across the macro rows
==========================================================================

Route of p3
-----------

Variant p3 (record 011: density 0.38, the tree options of c8, scan order by
clock net, no subtree balance) was taken through global routing at
adjustments of 0.20, 0.20, 0.10 and 0.10 on met1 to met4, and on to
detailed routing, as a measurement run (``STAGE_MARGIN_MEASURE=1``).

Global routing left 417 routing cells of overflow, most of it on met3 and
met4, in three places: the child-port logic (x 1,500 to 1,750 um, south
band), the gap between parent bank 3 and lock way 0, and the row above the
map macros::

    met1            890608        252552           28.36%             1 /  0 /  9
    met2            787092        211315           26.85%             0 /  1 / 44
    met3            669611        177788           26.55%             3 /  1 / 233
    met4            428749         48009           11.20%             1 /  2 / 131

Detailed routing converged, unlike run r3 v3 (record 010):

=========  ==============  ==============
Iteration  r3 v3           p3
=========  ==============  ==============
0          104,847         81,387
1          77,425          51,425
2          72,541          47,824
3          36,623          16,745
4          26,250          4,800
5          21,818 (end)    3,056
6                          2,332
7 to 9                     1,977, 1,724, 703
10 to 12                   446, 354, 322
=========  ==============  ==============

Setup at the stage exits of p3 was -0.554 ns after placement, -0.261 ns
after the tree and -1.374 ns after global routing and its repair, which
also repaired hold misses of up to 1.1 ns that the placement estimate had
not shown.

Clock wires across the macro rows
---------------------------------

The step from the tree to global routing comes mostly from the clock. A
scratch global route of the p4 tree (``global_route`` on ``4_cts.odb``
with the flow's adjustments) moved the registers' clock arrivals by
+0.63 ns on average and by up to +3.4 ns, against the placement estimate
of the same tree.

The worst subtrees are those whose registers lie on both sides of a macro
row. Placement put their clock gate by its enable logic, in the middle
channel, while the subtree's root buffer stood in the south band. The
estimate draws that wire straight over the macros. The route goes round
them through a gap, so the gate (``sdlclkp_4``) drove 0.51 to 0.56 pF with
a 2.25 to 2.49 ns edge::

     1    0.506    2.253    1.786   16.845 ^ u_stripe_lock/u_s1_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     4    0.207    0.344    1.152   17.997 ^ clkbuf_0_u_stripe_lock/s1_clk/X (sky130_fd_sc_hd__clkbuf_16)

Two changes to ``flow/clock_root.tcl`` followed. Each gate moves to the
register of its subtree nearest their centre, before the tree is built
(p6), and each gate then drives a ``clkbuf_16`` beside it, whose output is
the subtree's root (p7).

===============  ======================  ======================
Tree             Mean arrival shift      Largest shift
===============  ======================  ======================
p4               +0.63 ns                +3.40 ns
p6 (gates moved) +0.41 ns                +2.76 ns
p7 (buffered)    +0.44 ns                +1.75 ns
===============  ======================  ======================

Global routing of p7
--------------------

p7, the committed flow, was routed globally from the same placement. The
table compares the two at the exit of global routing, after its repair.

=======================================  ===========  ===========
Figure after global routing and repair    p3           p7
=======================================  ===========  ===========
Setup slack (stage margin report)         -1.374 ns    -1.289 ns
Setup slack after the tree                -0.261 ns    -0.403 ns
Hold endpoints found by the repair        2,586        735
Hold delay cells in the database          4,588        2,594
Placed cells                              51,943       50,180
Overflow (routing cells)                  417          330
=======================================  ===========  ===========

p7 was then taken on to detailed routing.

Open
----

The tree still crosses the macro rows where a subtree has registers on
both sides, and the placement estimate cannot see it. The tree was not
built with the macro rows in view, and no subtree was split by row.
