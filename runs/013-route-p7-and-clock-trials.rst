013 Route of p7, and two trials on the core_clk tree
====================================================

Route of p7
-----------

Variant p7 is the flow of commit bc46903 from the placement of p3: clock
gates moved to their registers and buffered, subtree balance, clock slew
repair, and rebuffer chains removed after the tree's repair. It went from
its global route (record 012) through detailed routing to GDS at 8 threads,
as a measurement run (``STAGE_MARGIN_MEASURE=1``).

Detailed routing reached no violation at iteration 46, after 3 h 30 min.
The last markers were six met1 and met2 shorts among the child-port cells
at x 1,744 to 1,763 um, y 134 to 150 um, which the stubborn-tile
iterations took from iteration 35 to 46 to clear. The table gives the
router's count by iteration.

=========  ==============  ==============
Iteration  p3 (record 012)  p7
=========  ==============  ==============
0          81,387          81,355
1          51,425          51,273
2          47,824          47,453
3          16,745          16,850
4          4,800           7,671
5          3,056           4,986
10         446             1,281
20         (not logged)    105
30         (not logged)    10
35 to 45   about 9         6, then 4
46         (run ended)     0
=========  ==============  ==============

The flow then repaired antennas, as ORFS does after detailed routing::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 1239 antenna violations.
    [INFO GRT-0015] Inserted 4174 diodes.
    [INFO DRT-0199]   Number of violations = 83570.

The 4,174 diodes were legalised among the routed cells, and the detailed
route that follows the repair started again from 83,570 markers at its
first iteration (39,338, 33,856 and 22,212 at the next three). That
route was still running when this record was written, so p7 has no
routed database yet, and neither the sign-off nor the stage margins and
correlation could be measured on it. Antennas had been left to this
point because their repair at global routing ran for over 25 minutes in
run r3 (record 009). On p7 it now costs a second detailed route of up to
3.5 hours.

Core clock depth
----------------

The worst paths of p7 at global routing (stage exit, -1.289 ns after
repair) launch and capture on registers whose clocks share only the port
and the root buffer. The core_clk tree reaches the registers at 5.7 to
6.8 ns at ss, so the 5% derate on the unshared part costs up to 1.2 ns::

    launch  u_child_issue/head[0]       clock at  6.837 ns (register subtree, ten delay buffers at its root)
    capture u_child_issue/cmd0_data[9]  clock at  5.666 ns (child port 0 gate subtree)
    clock reconvergence pessimism 0.067 ns, slack -1.061 ns

The 152 clock gates clock 11,672 of the 12,344 registers, up to 538 each
over 1.4 by 1.0 mm, and each drives a subtree of its own three to five
levels deep. The tree builder pads every shorter branch with delay
buffers to the deepest one. Two trials tried to cut the unshared depth.
Both ran from the placement of p3, with the flow of p7 otherwise.
Clock gates cloned by register cluster (q1, rejected)
-----------------------------------------------------

Variant q1 copied each gate with more than 20 registers, one copy for
each cluster of at most 20 registers (halved across the longer side), so
that every copy sat at the leaf level of the main tree with no subtree of
its own. It ran through the tree and its repair and into the setup repair
of global routing. The table compares q1 with p7.

==============================================  ==========  ==========
Figure                                          p7          q1
==============================================  ==========  ==========
Clock gates                                     152         802
Register mean arrival after the tree (ss)       5.79 ns     5.98 ns
Setup after the tree and its repair             -0.403 ns   -0.076 ns
Cells after the tree                            48,691      49,861
Overflow at global routing (routing cells)      330         1,306
Setup at global routing, before repair          -2.599 ns   -2.852 ns
Setup violators at global routing               1,287       1,890
==============================================  ==========  ==========

The insertion delay did not fall. The tree builder still balanced every
sink to the farthest one, 2 mm and more from the root buffer at the north
edge. The copies added an enable net to every cluster and a small clock
net to each, and met2 overflow rose from 65 to 771. The run was stopped
during the setup repair of global routing, and the flow was left as it
was.

Core clock trunk to the middle channel (q2, rejected)
-----------------------------------------------------

The same paths share only 0.70 ns of clock (``clk`` and the root
buffer). Variant q2 carried core_clk from the root buffer down the gap in
the north macro row nearest the pin (x 1,666 um) to the middle channel
through three ``clkbuf_16``, so that the tree started there and the trunk
was common to every register. It ran from the placement of p3 through the
tree, its repair and the setup repair of global routing.

The common part grew to 1.58 ns, but the tree builder again padded the
shorter branches with delay buffers to the deepest gated subtree, so the
unshared part stayed at about 4.6 to 5 ns and the mean arrival rose by
0.7 ns. The table compares it with p7.

==============================================  ==========  ==========
Figure                                          p7          q2
==============================================  ==========  ==========
Shared clock path to every register (ss)        0.70 ns     1.58 ns
Register mean arrival after the tree (ss)       5.79 ns     6.56 ns
Setup after the tree and its repair             -0.403 ns   -0.411 ns
Overflow at global routing (routing cells)      330         325
Setup at global routing, before repair          -2.599 ns   -2.558 ns
Setup violators before repair                   1,287       1,688
Setup after the repair of global routing        -0.747 ns   -1.270 ns
Setup violators after that repair               211         1,100
==============================================  ==========  ==========

The run was stopped after the setup repair, and the flow was left as it
was. Both trials show that the unshared depth is set by the deepest
gated subtree together with the tree builder's balancing, and not by the
root's place. The next step is the gated subtrees themselves: fewer
levels under each gate, or a target latency for the balancing.

Antenna repair at global routing
--------------------------------

To avoid the second detailed route, antenna repair at global routing was
tried again on the global route of p7, in a scratch session
(``global_route`` with the flow's adjustments, then ``repair_antennas
-iterations 5 -ratio_margin 30``)::

    [INFO ANT-0002] Found 1321 net violations.
    [INFO GRT-0012] Found 1969 antenna violations.
    [INFO GRT-0012] Found 1169 antenna violations.
    [INFO GRT-0015] Inserted 5817 diodes.

The incremental global route after the diodes was still running 40
minutes later, in the congested child-port column as in run r3, so the
flow keeps its repair after detailed routing for now. A repair at global
routing restricted to nets longer than the congested column's reach, or
diodes placed before global routing on the macro inputs, are the next
options.

ECO stage, first run
--------------------

The scripted repair round on a routed database (``flow/eco.tcl``) was run
once, on the unfinished route of r3 v3, with each detailed route capped
at one iteration and one antenna round, at 4 threads. It reads the
source's extracted parasitics for both corners, repairs slew, setup and
hold with the clock tree held, locks every unchanged cell around
legalisation, and routes only the changed nets::

    eco: before setup  -1.301 ns tns  -177.570 ns  hold  -0.429 ns tns   -14.117 ns  slew  2327  cap   377
    eco: 1067 cells added, 379 resized, 51108 locked
    eco: 166 cells moved, wires of 3194 changed nets removed
    [ERROR DPL-0033] detailed placement checks failed.

Two pins lost their access points beside moved cells (DRT-1231), and
their nets' wires were removed and routed again, as the script does. The
run stopped after 80 minutes at the placement check after fill, because
the fillers took the padded sites beside a ``conb_1``. The padding is now
cleared before fill. That change has not been run, and the round has no
figures after repair yet.

Open
----

- The second detailed route of p7, then its GDS, the whole sign-off with
  ``--record``, the scan and four-state checks on its netlist, the stage
  margins and the correlation with the fitted RC table.
- The ECO round run to its end, then on the clean route of p7.
- The unshared depth of the core_clk tree, which sets about 1 ns of the
  setup miss at global routing.
