022 Clock structure with local gate copies, build p20
=====================================================

The tree of p19
---------------

In p19 the tree builder gave each of the 153 clock gates a subtree of its
own and hung the gates' clock pins on a separate macro tree. The registers
of one gate lie all over the die (the stripe lock's second-stage gate has
538 registers over 1,613 x 1,058 um, each wait-list entry 286 over about
1,400 x 850 um), so the subtrees' latencies differed by up to 1.8 ns, and
the post-tree scripts (``clock_balance``, ``clock_slew``, later the ECO's
leaf splits) only moved their means. ``scripts/clock_report.tcl`` on p19's
tree database read::

    item                           pins   min_ns  mean_ns   max_ns  skew_ns
    core_clk registers            13048    4.574    5.746    6.560    1.986

The hold repair then put 2,339 delay cells on register copies between
subtrees, and sign-off found the port registers up to 0.792 ns from the
mean and 704 clock pins over 150 ps at tt.

The new structure
-----------------

Every register now has the same depth: each gate is copied by location
into ``sdlclkp_4`` leaf drivers (``flow/clock_gates.tcl``), and the tree is
built from the clock roots alone, with the gates, the free registers and
the SRAM clock pins as its sinks. The specification's clocking section
gives the steps and the leaf size. Each trial below started from p19's
placement (``3_place.odb``) and ran the tree stage at 4 threads; figures
are at the tree's exit with placement parasitics, clock pin slew at tt,
the rest at ss. The port-register figure of c4 and earlier counts clock
gates whose enable comes from a port; from c7 on it counts registers only,
as sign-off does.

=====  ===================================================  ======  =======  ========  ===========  ======
Trial  Change                                               Gates   Spread   Port reg  Clock slew   Hold
                                                                    (ns)     (ns)      (ps, >150)   bufs
=====  ===================================================  ======  =======  ========  ===========  ======
p19    one subtree per gate                                 153     1.99     0.79      (704 pins,   2,339
                                                                                       sign-off)
c1     copies of 12 within 60 um, buffers every 150 um      4,705   1.48     -         -            -
c2     copies of 12 within 80 um, SRAM pins as sinks        3,650   1.51     0.62      1,079, 18    -
c3     sinks on branch nets moved to leaves                 3,650   1.09     0.49      666, 32      399
c4     SRAM pins on leaf drivers of their own               3,650   0.77     0.49      208, 20      415
c5     free registers clustered 12, early gates delayed     3,650   0.76     0.47      232, 15      269
c6     far free registers on leaf drivers of their own      3,650   0.76     0.47      148, 0       -
c7     copies split by estimated load (36 fF)               3,744   0.66     0.29      123, 0       -
c8     root buffers fixed beside their pins                 3,744   0.66     -         -            -
=====  ===================================================  ======  =======  ========  ===========  ======

c1 set ``-distance_between_buffers 150``: the root tree grew to 13 or 14
levels and 7.4 ns of insertion, so it was dropped. c2's global route
stopped on GRT-0029: the enable nets had been buffered in the tree's pre
hook before ORFS sets the don't-use list, and a probe cell was used. The
list is now set first. In c2 the builder left 46 sinks on branch nets, the
SRAM clock pins among them (1.08 ns of slew); from c3 they move to the
nearest leaf, and from c4 each SRAM pin has a ``clkbuf_8`` of its own. c5
and c6 took the last slow pins off the free registers' sparse tree. In c6
the gates' leaves reached 148 ps at placement, with 1,135 pins over
120 ps, which routing would push over the limit, so c7 splits a gate's
registers until the estimated load is at most 36 fF (about 125 ps)
instead of within a fixed span, for about the same number of copies.

In c4 the root buffer stood in the middle of the die: the tree builder had
moved it from the pin to the tree's centre, so the port's ``buf_2`` drove
1,000 um of wire, with 2.0 ns of slew and 1.5 ns of delay. Fixed beside
the pin (c8), it cut the mean insertion delay from 6.12 to 4.85 ns. The
first fix set it FIRM before legalisation, and build p20's first start
stopped on DPL-0033 (root buffers off the site grid), so it is now fixed
once legal.

At global routing, c4 met core_clk (+0.003 ns, p19: -0.012 ns). The flow's
worst path was the reset port through the test-mode bypass of its
synchroniser to every reset pin, -0.356 ns against a 12.5 ns bound that
sign-off applies only in shift mode, at 40 ns (p19: +14.5 ns). The flow's
view of ``func.sdc`` now leaves that path's setup to shift mode.

Global-route overflow
---------------------

c4 ended its global route with 678 routing cells of overflow (p19: 519)
and c7 with 709. Read by region from the congestion report of c4, 382
cells lie in the south band between x = 1,550 and 1,800 um, horizontal on
met1 and met3 over the band's whole height, and about 250 in the row A
gaps, vertical. The nets in the first group are those of
``u_child_issue``, ``u_stripe_lock`` and ``u_cpl_ingress`` crossing from
west to east under parent bank 3, and in the second the parent banks'
port 0 signals, which leave the middle channel through the gaps to the
macros' south faces. The band's height sets the capacity of every
north-south cut across it, so spreading cells does not help, and the copies'
enable nets add to both groups. The global router's CUGR mode (``global_route -use_cugr``) on c7's
tree database left 33,061 nets with overflow and was not taken further.
No fix for the overflow is in p20.

Antennas on the global routes
-----------------------------

c4's global route had 2,098 nets over the antenna ratio with a 30% margin
and took 11,575 diodes in five rounds, 11,945 with the rounds after the
repair (p19: 12,715 in all). c7 ran jumpers first (``repair_antennas
-jumper_only``): 1,241 jumpers on 1,030 nets, after which 1,253 nets still
broke the ratio and took 9,585 diodes, 10,906 with the rounds after the
repair. Its incremental routes after the jumpers ran without GRT-0183,
which had stopped such a route in record 016. Jumpers move only the part of
a net next to its gates, so 91% of the diodes stay, and the change is not
in p20.

Correlation
-----------

The correlation of p19 (``make correlation``) compares the global-route
estimate with extraction, and a positive difference means that the
estimate is the later or the larger. Its 500 worst paths read +4.35% at the
mean and +11.25% at the worst, where the estimate put the wait list's
``held_way1`` registers 1.8 ns later than extraction. Over the 9,869 nets
longer than 100 um, the estimated capacitance is above the extracted one
by 5.8% on nets of 100 to 300 um, 3.8% on nets of 300 to 1,000 um and
4.8% on longer nets. The estimate is therefore pessimistic, not low, and
the refit of the max table to p19 raises it (+12.12% worst and +5.22% at
the mean on p19, as the table's commit says). The unit table fits the
extracted nets on their routed lengths within 9.3%, so the bias lies in
the global routes' lengths and layers against the detailed routes', which
a unit table cannot centre. Centring it needs a fit of extraction against
the global routes' length per layer, which is not done.

The ECO stage without clock edits
---------------------------------

With the leaf splits and port-register buffers gone, the ECO stage ran
once more on p19's routed base with sign-off's parasitics (``make -f
flow/flow.mk eco ECO_ANTENNA_ROUNDS=0``, 4 threads, trial eco1). It added
167 cells, resized 58, held the 63,320 others and routed 498 changed nets
again, clean after the detailed route. Its own extraction read::

    eco: before setup  -0.119 ns tns    -0.215 ns  hold   0.043 ns tns     0.000 ns  slew   728  cap    84
    eco: after  setup  -0.837 ns tns    -1.124 ns  hold   0.077 ns tns     0.000 ns  slew    82  cap    14  drt      0  antenna   239

Slew and capacitance fell by nine tenths and hold held, but setup lost
0.72 ns through the rerouted nets, as in records 018 to 020, so the round
still does not run in ``make signoff``. It was not signed off.

Build p20
---------

p20 is ``STAGE_MARGIN_MEASURE=1 make signoff THREADS=8`` on a fresh clone
of commit d93cee4: the new clock structure, the root buffers fixed beside
their pins, per-corner unit R and C fitted to p19, slew and capacitance
repaired 20% under their limits at global routing, and the flow's view of
the reset bypass left to shift mode. Its first start (a1bdf64, p20a)
stopped in the tree stage on DPL-0033, as told above. The second ran
through placement, the tree and global routing in 34 minutes::

    stage_margin: place leaves 0.539 ns of setup slack, below its margin of 0.560 ns; measurement run goes on
    stage_margin: cts leaves 0.005 ns of setup slack, below its margin of 0.122 ns; measurement run goes on
    stage_margin: grt leaves -0.047 ns of setup slack, below its margin of 0.107 ns; measurement run goes on

The table sets its stages against p19's.

===================================  ==============  ==============
Figure                               p19             p20
===================================  ==============  ==============
setup slack after placement          +0.441 ns       +0.539 ns
setup slack after the tree           +0.003 ns       +0.005 ns
setup slack after global routing     -0.012 ns       -0.047 ns
clock gates                          153             3,655
hold buffers of the tree stage       2,339           291
cells after the tree                 49,968          49,887
cells after global routing           50,663          50,890
antenna diodes at global routing     12,715          12,837
global-route overflow                519             405
===================================  ==============  ==============

The slack after global routing is read with the refitted max table,
whose capacitance is up to 3.4% higher than p19's, so the two rows are
not alike. The tree's figures are in the specification's clocking
section. The detailed route is far slower than p19's: after 29 passes and
3 h 7 min at 8 threads it still had 44 markers, where p19 was clean after
40 passes in 1 h 35 min. From the 22nd pass on it ran in guide-tile passes
of about four minutes on one thread. The session ended before the route
did, so p20 has no routed database, no sign-off and no measured stage
margins, and ``flow/stage_margins.csv`` keeps p19's. Whether the copies'
enable and scan-enable nets, which add to the south band's crossing,
make the route slower was not checked.
