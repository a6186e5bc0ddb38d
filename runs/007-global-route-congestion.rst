007 Global routing overflow (run r2)
====================================

Cause
-----

Global routing of run r2 (record 006's tree, density 0.50, layer adjustments
0.45, 0.35, 0.10 and 0.10 on met1 to met4) did not converge. After the first
30 extra iterations the router took the non-default rules off the gated clock
roots and began 30 more::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_stripe_lock\/iss_clk

The run was stopped in its second round, 20 minutes in, with the overflow no
longer falling.

Diagnosis
---------

The congestion reports, summed over 500 x 250 um bins, put the overflow in
the south band between x = 1,000 and 2,000 um and up to the parent banks'
row. Horizontal congestion dominated at first (met1 and met3), and the
sources were the lock stages' output set, the issue buffer and the splitter's
output registers, which are several hundred bits wide each.

==================  =========  ==========  ========  ===========================
Report              Total      Horizontal  Vertical  Worst bin (x, y in um)
==================  =========  ==========  ========  ===========================
first round, 5      25,136     17,174      7,962     1,500, 0: 3,692
first round, 25     20,682     10,437      10,245    1,500, 500: 4,629
second round, 10    18,089     14,204      3,885     1,500, 0: 4,858
==================  =========  ==========  ========  ===========================

The placement picture of record 005 shows why: the placer, driven by wire
length alone at a target density of 0.50, packed the logic into the west and
centre of the south band and left its east third nearly empty, while the 850
fabric pins spread along the whole south edge.

Experiments
-----------

Three placements of the same floorplan and netlist were taken through the
clock tree, and the tree before repair was routed globally in a session of
its own (the same layer adjustments, ten extra iterations a round). A first
attempt stopped at once::

    [ERROR GRT-0029] Pin u_stripe_lock/u_wait_list/_3173_/X does not have geometries below the max routing layer (met4).

That instance was a ``probe_p_8``, whose output pin is on met5. ORFS sets the
don't-use list only after the ``PRE_RESIZE_TCL`` hook and not at all in the
detailed placement stage, so ``resize_pre.tcl`` and ``place_post.tcl`` had
used probe cells as buffers (run r2 holds five ``probec_p_8``). Both hooks now
set the list first, and the three placements were run again.

===========  ========  =============  =================  ======================  ==================
Variant      Density   Routability    WNS after place    WNS after tree, repair  Global routing
===========  ========  =============  =================  ======================  ==================
r2           0.50      off            -0.35 ns           -0.269 ns               overflow, stopped
d35          0.35      off            -0.564 ns          -1.435 ns               overflow, stopped
d40r         0.40      on             -0.601 ns          -1.738 ns               overflow, stopped
r50          0.50      on             -0.468 ns          -1.137 ns               overflow, stopped
===========  ========  =============  =================  ======================  ==================

Each of the three new variants was still running extra iterations after nine
or ten rounds, 20 minutes in, and was stopped. ``007-placement-r50.png`` shows
variant r50: routability-driven placement moves logic into the channel
between the macro rows and north of them, but the south band stays dense.

Diagnosis after the experiments
-------------------------------

Spreading the logic did not remove the overflow and cost up to 1.5 ns of
setup slack after the tree, so target density alone is not the cause. The
congested nets are the wide sets that travel together through the lock stages
(over 500 bits at edges 9 to 11), the issue buffer (four sets of 330 bits)
and the splitter's output and skid registers, all in one band between the
fabric pins and the parent-bank row, with four signal layers.

The tree of r2 was then routed globally with the met1 and met2 adjustments
lowered from 0.45 and 0.35 to 0.20 (met3 and met4 unchanged). At the fifth
extra iteration the overflow was 4.4 times smaller than with the flow's
values:

==========================  =========  ==========  ========  ======================
Adjustments met1 to met4    Total      Horizontal  Vertical  Worst bin (x, y in um)
==========================  =========  ==========  ========  ======================
0.45, 0.35, 0.10, 0.10      25,136     17,174      7,962     1,500, 0: 3,692
0.20, 0.20, 0.10, 0.10      5,663      2,523       3,140     1,500, 500: 791
==========================  =========  ==========  ========  ======================

A third run lowered every adjustment further (0.10 on met1 and met2, 0.05
on met3 and met4). The router repeats its ten extra iterations in rounds and
rewrites the report at each round's fifth iteration, so later rounds can be
read too. Neither run reached zero before both were stopped:

==========================  =====  =========  ==========  ========  ======================
Adjustments met1 to met4    Round  Total      Horizontal  Vertical  Worst bin (x, y in um)
==========================  =====  =========  ==========  ========  ======================
0.20, 0.20, 0.10, 0.10      11     5,041      2,023       3,018     1,500, 0: 806
0.10, 0.10, 0.05, 0.05      6      2,964      983         1,981     1,500, 500: 481
==========================  =====  =========  ==========  ========  ======================

With more capacity the overflow that remains is mostly vertical, and lies
between y = 500 and 1,000 um, the band of the parent banks and lock way 0,
east of x = 1,500 um. Signals between the south band and the middle channel
there have only the 60 um gaps between macros.

Open
----

The next runs are to judge, at global routing, lower layer adjustments
together with the vertical capacity of the gaps in row A (gap width and where
the logic that crosses them is placed), and the width of the sets that the
lock stages carry. Lower adjustments leave detailed routing less room, so the
chosen values must be confirmed by a detailed route. No detailed routing was
started, so no DRC figure exists.
