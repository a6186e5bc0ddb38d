016 Gap shares, shorter global route and antennas on the global routes
======================================================================

Clean build of the changed design (p11)
---------------------------------------

``STAGE_MARGIN_MEASURE=1 make signoff THREADS=8`` ran on a fresh clone of
commit 7487d52, the first build with every RTL and flow change of record
015. Synthesis to the tree took 17 minutes. The stage exits read -0.049 ns
after placement and -0.050 ns after the tree::

    stage_margin: place leaves -0.049 ns of setup slack, below its margin of 0.253 ns; measurement run goes on
    stage_margin: cts leaves -0.050 ns of setup slack, below its margin of 0.404 ns; measurement run goes on
    stage_margin: grt leaves -1.033 ns of setup slack, below its margin of -0.482 ns; measurement run goes on

The global-route stage took 73 minutes: 12 for the route, 13 for
``repair_design`` and 43 for ``repair_timing``. Setup repair ended at
-1.047 ns on 691 endpoints, and hold repair started from -1.512 ns on the
slot registers of child port 1 and needed 1,200 iterations to reach
+0.022 ns. The route overflowed by 2,900 routing cells (met2 1,823), and
1,433 nets broke an antenna rule. The run was stopped once its global
route was written, and its detailed route was given to t7 (below).

Where the overflow comes from
-----------------------------

The congestion reports that the router writes every fifth round were
summed by a scratch script, with the overflow in cells of no capacity
(over a macro) counted apart. The router is least congested near round 15
and gets worse again from round 21, when it runs nets straight over parent
bank 3 and lock way 0. The last round is what detailed routing gets.

=====  ========  ========  ========  ========  ========  ========
Run    Round 5   Round 10  Round 15  Round 20  Round 25  Round 30
=====  ========  ========  ========  ========  ========  ========
p11    5,027     1,192     1,123     916       3,612     2,882
t8b    3,907     1,256     812       855       2,281     1,560
=====  ========  ========  ========  ========  ========  ========

Over macros alone, p11 went from 224 cells at round 15 to 2,269 at round
30. A scratch script counted the nets of the tree that have pins both
south of row A and north of it, and gave each to the gap nearest the mean
x of its pins. The gap between parent bank 3 and lock way 0 carries twice
as many as any other, mostly between the lock ways and the lock stages and
wait list, which the placer puts in the south band. The west strip carries
none.

==============================  ========  ==============
Gap (x, um)                     Width     Crossing nets
==============================  ========  ==============
West strip (10 to 46)           36.5      0
Parent 0 to 1 (526 to 598)      72.2      76
Parent 1 to 2 (1,078 to 1,150)  72.2      87
Parent 2 to 3 (1,630 to 1,702)  72.2      98
Parent 3 to lock 0 (2,182)      73.6      185
East strip (2,939 to 2,996)     57.1      6
==============================  ========  ==============

Fix
---

``flow/floorplan.py`` now shares the spare width of the rows among the
gaps by weights of 1.0, 1.0, 1.1 and 1.65 from west to east, so the gaps
are 65.3, 65.3, 72.2 and 108.1 um and the east strip shrinks to 36.3 um
(commit eb4af2f). The global route ends after 15 rounds. Both were judged
on global routes of the tree without repair, by a scratch script at one
to four threads:

=====  ==============================================  ========  ============  ==============
Run    Change, on the tree of p11 or t8b               Overflow  Over macros   Wire length
=====  ==============================================  ========  ============  ==============
p11    none (30 rounds)                                2,900     1,887         6.75 m
t8a    clock nets on met2 to met4, round 25, stopped   3,459     2,749         not read
t8b    gap shares, 30 rounds                           1,864     890           6.67 m
t8c    gap shares, 15 rounds                           1,060     79            6.16 m
=====  ==============================================  ========  ============  ==============

The picture shows the tree of t8b, with the wider gap between parent bank 3
and lock way 0 in row A (the lower row), drawn by
``scripts/layout_picture.tcl``.

.. image:: 016-tree-t8b.png
   :width: 640

The overflow column is the router's own total; the next column sums the
report's cells of no capacity. Trial t8a gave the clock nets met2 as well,
since they may use only met4 across a row; it followed p11 round for round,
so it was dropped. Run t8b placed the design anew on the new gaps and read
+0.201 ns after placement (p11: -0.049 ns) and -0.041 ns after the tree
(p11: -0.050 ns). Placement of unchanged logic moves by about 0.3 ns
between runs, as in record 015.

Run p12 took t8b's tree through the flow of commit eb4af2f. The
global route overflowed by 1,207 cells, and the
global-route stage took 20 minutes in place of 73: the route 3.4 minutes,
``repair_design`` 2.9 and ``repair_timing`` 6.3. Setup repair ended at
-0.194 ns on 124 endpoints (p11: -1.047 ns on 691), and hold at
+0.086 ns. The first pass of its detailed route ended with 83,472 markers,
against 146,244 for t7 on the old gaps.

Antennas on the global routes
-----------------------------

The antenna round after detailed routing restarted the route from about
83,000 markers every time (records 013 and 015). The stock repair at
global routing (``repair_antennas -iterations 5 -ratio_margin 30``) was
tried on the global route of p10 in a session of its own. With jumpers it
stopped, in two tries, in the router's reroute after the diodes::

    [INFO GRT-0302] Inserted 1254 jumpers for 1113 nets.
    [INFO GRT-0015] Inserted 5563 diodes.
    [ERROR GRT-0183] Net net1002: heap underflow during 3D maze routing.

``net1002`` is a scan-enable branch of parent bank 0 with no non-default
rule. A jumper round alone followed by diodes stopped the same way. With
``-diode_only`` five rounds inserted 11,930 diodes in 4 minutes and left
6 of 1,470 nets over the ratio. ``flow/grt_antenna.tcl`` runs that repair
in ``POST_GLOBAL_ROUTE_TCL`` (commit 7d86b18). On p11's route (t7) it
inserted 11,723 diodes and left 6 of 1,433 nets.

The diodes cost setup. On p12 the stage exit read -1.142 ns after them,
against -0.194 ns at the end of repair. The worst path ends on
``u_child_issue/cmd3_data[19]`` through a nand2_2 whose net runs 541 um to
one o21ai_0 and took 22 diodes (0.264 pF, 2.1 ns slew). A setup repair
after the diodes, read at the slow corner on p12's database in a scratch
session, brought the design back to -0.01 ns (49 endpoints, 25 buffers,
38 resized) and left 24 nets over the ratio.

The same repair in ``POST_GLOBAL_ROUTE_TCL`` (commit 1c624ff) stopped run
p13 at once::

    [INFO RSZ-0099] Repairing 191 out of 191 (100.00%) violating endpoints...
    [ERROR EST-0104] inconsistent parasitics state

A scratch session on t8b's tree (route, diodes, estimate, repair) stopped
the same way, also with an incremental route and a new estimate between
the diodes and the repair. Only a database read afresh repairs. The repair
therefore runs in a session of its own, ``flow/grt_repair.tcl``, after
the global-route stage: setup repair, an incremental route, two diode
rounds for the nets it changed, and the route margin (commit 2345644).
Since the net behind p12's worst path had 2.1 ns of slew, the session
repairs slew and capacitance first (commit d095b1c).
``flow.mk`` runs it through ORFS's ``run`` target, which hides the
script's exit status, so the script writes a file at its end and the rule
fails without it.

Global-route exit of p13 and p14
--------------------------------

Run p13 took t8b's tree through the flow of commit d095b1c. Its global
route repeated p12's (1,207 cells of overflow, -0.194 ns at the end of
repair) and inserted 12,294 diodes, which left 13 nets over the ratio.
The repair session then took 2 minutes::

    [INFO RSZ-0038] Inserted 78 buffers in 151 nets.
    [INFO RSZ-0040] Inserted 11 buffers.
    [INFO GRT-0015] Inserted 242 diodes.
    [INFO GRT-0015] Inserted 117 diodes.
    [INFO ANT-0002] Found 6 net violations.
    stage_margin: grt leaves -0.285 ns of setup slack, margin -0.482 ns

So the global-route exit of p13 meets its margin. Its worst path there
(-0.285 ns) ends on an antenna diode of the ``rst_n`` net behind the
test-mode bypass of the core reset synchroniser. The SDC bounds the wire
from ``rst_n`` and ``presetn`` at 12.5 ns with no end named, and while
``test_mode`` is free in the flow every pin behind the bypass is an end of
that bound, a diode pin too. Sign-off's functional mode holds ``test_mode``
at 0, where the path does not exist, and shift mode bounds it at 40 ns.
Naming the synchronisers' reset pins as the ends was tried on p13's
database: the bypass paths from ``presetn`` then became crossings into
core_clk at -3.9 ns, so the SDC stays as it is. The worst core_clk path is
``cmd3_ready`` to the head register's clock gate, at -0.006 ns.

============================  ============  ============  ============
Figure                        p11           p12           p13
============================  ============  ============  ============
Overflow after the route      2,900         1,207         1,207
Setup at the end of repair    -1.047 ns     -0.194 ns     -0.194 ns
Setup at the stage exit       -1.033 ns     -1.142 ns     -0.285 ns
Nets over the antenna ratio   1,433         6             6
Cells (diodes) at the exit    52,591 (0)    63,404        63,850
                                            (12,294)      (12,653)
Global-route stage            73 min        20 min        29 min
============================  ============  ============  ============

Run p14, ``STAGE_MARGIN_MEASURE=1 make signoff THREADS=6`` on a fresh
clone of commit 2345644, whose ``grt_repair.tcl`` was brought to d095b1c
before its global route began, repeated t8b, p12 and p13 figure for
figure: +0.201 ns after placement, -0.041 ns after the tree and
-0.285 ns at the exit of global routing. It went on through the repair
rule of ``flow.mk`` into detailed routing and was stopped there, since p13
routes the same database. ``THREADS`` sets only the sign-off's jobs; the
flow ran at its fixed 8 threads, and t8b at 4 gave the same placement.

Higher layer adjustments
------------------------

With layer
adjustments of 0.45, 0.35, 0.2 and 0.15 on met1 to met4 in place of 0.2,
0.2, 0.1 and 0.1, the route of t8b's tree (trial t10e) overflowed by
28,278 cells at round 5 and 22,957 at round 10, against 3,907 and 1,256.
It was stopped, and a trial at 0.6 and 0.45 on met1 and met2 (t10f) was
stopped before its fifth round.

Where the wire comes from
-------------------------

Global routes of the same design at earlier stages show where the wire and
the overflow of p13 come from. Each was a route of 15 rounds without
repair in a scratch session, on t8b's databases or on a global placement
of its floorplan made by the same commands as the flow's:

=============================================  ==========  ==========
Database                                       Wire        Overflow
=============================================  ==========  ==========
Global placement, no scan chains (b0)          4.70 m      1
Global placement, chains by clock net (s1)     5.64 m      50
Global placement, chains by location (s2)      5.20 m      0
t8b after placement (``3_place.odb``)          5.72 m      200
t8b after the tree (t8c)                       6.16 m      1,060
=============================================  ==========  ==========

The scan chains add about a meter of wire, and taking the flops of one
clock net together (record 011) accounts for 0.43 m of it. The tree and
its hold repair add 0.44 m and most of the overflow. Padding the
``child_issue`` cells by two sites in global placement changed nothing
at that stage (b1: 4.71 m, no overflow).

Trial t13 stitched the chains by location alone (rows of 20 um in each
chain's slice, with no grouping by clock net) and took the design through
the tree and the global route of the flow of d095b1c. It roughly halved
the overflow, but the shift paths between flops of different gated
subtrees doubled the hold cells, and the global-route hold repair ran for
over 1,200 iterations, as in p11:

===============================  ================  ================
Figure                           t8b, p13          t13
===============================  ================  ================
Setup after placement            +0.201 ns         +0.101 ns
Setup after the tree             -0.041 ns         -0.049 ns
Hold cells after the tree        1,632             3,776
Cells after the tree             50,372            52,633
Wire after the tree (t8c, t13)   6.16 m            5.85 m
Overflow after the tree          1,060             526
Overflow in the flow's route     1,207             355
Setup at the end of repair       -0.194 ns         -0.397 ns
===============================  ================  ================

The stitching by clock net stays in the flow. A chain order that keeps
neighbours on one clock net only where they lie close is the next step
for the wire.

Detailed routes
---------------

Run t7 routed p11's global route with the diodes of commit 7d86b18 at
eight threads. Its first pass ended at 146,244 markers. It was stopped in
its second pass, since the old gaps were replaced, and its threads were
given to p13 and p12.

Run p12 was stopped in its second pass (60,682 markers at 90% of it),
since p13 superseded it. Run p13 routes at eight threads, about 10
minutes a pass. Its markers after each pass, read when this record was
written, fell no faster than those of p10 on the old gaps, whose global
route had 3,007 cells of overflow and no diodes:

=====  ======  ======  ======  ======  ======  =====  =====  =====  =====
Run    0       1       2       3       4       5      6      7      8
=====  ======  ======  ======  ======  ======  =====  =====  =====  =====
p10    87,498  54,034  48,718  17,542  8,330   5,494  4,264  3,606  2,787
p13    92,119  58,546  54,229  19,301  10,434  8,350  6,853  5,639  4,351
=====  ======  ======  ======  ======  ======  =====  =====  =====  =====

Run p8 needed 46 passes and 3 h 07 min to reach no marker (record 014).

What was not run
----------------

No run of this record reached sign-off, and the detailed route of p13
was still running when this record was committed. The stage margins stay
as measured on p8. Trials t8a to t8c and the repair after the diodes were
judged in scratch sessions at the slow corner only, with the flow's
settings read from its scripts.
