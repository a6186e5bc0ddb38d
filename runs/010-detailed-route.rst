010 First detailed route and GDS (run r3, variant v3)
=====================================================

Cause
-----

The global route of record 009 was taken to detailed routing by hand to
measure the degradation from each stage to sign-off. A first detailed route
with the flow's default of 64 iterations fell slowly::

    [INFO DRT-0199]   Number of violations = 104847.
    [INFO DRT-0199]   Number of violations = 77425.
    [INFO DRT-0199]   Number of violations = 72541.

at ten to eleven minutes an iteration on 12 threads, and was stopped. It was
started again on 14 threads with ``DETAILED_ROUTE_END_ITERATION=5`` and
``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line, so that the whole
sign-off could run once on a routed database, however dirty. Neither setting
is in the committed flow.

Result
------

The route took 4,572 s and left 21,818 violations after its sixth
iteration. The flow then filled the design, wrote ``6_final.odb`` and
streamed ``6_final.gds``.

===========  ===========
Iteration    Violations
===========  ===========
0            104,847
1            77,425
2            72,541
3            36,623
4            26,250
5            21,818
===========  ===========

The markers of the last report (``5_route_drc.rpt``) are met1 and met2
shorts and spacing errors, in three places of the south band:

==================================  ==========
Kind and layer                      Markers
==================================  ==========
Short, met1                         7,828
Metal spacing, met1                 3,398
Short, met2                         1,876
Metal spacing, met2                 1,296
Short and spacing, met3             476
Other                               90
==================================  ==========

==============================================  ==========
Region (x, y in um, 250 um bins)                Markers
==============================================  ==========
1,500 to 1,750, 0 to 250 (child ports)          5,384
1,000 to 1,250, 250 to 500 (splitter)           4,136
1,750 to 2,000, 0 to 250 (child ports)          2,748
everything else                                 2,699
==============================================  ==========

``010-congestion-drc-v3.png`` is the flow's congestion picture with the
markers as white crosses. Antennas were not repaired: the route has 1,282
nets with violations (``drt_antennas.log``).

Diagnosis
---------

Global routing at met1 and met2 adjustments of 0.10 counted tracks there
that detailed routing could not use beside the pins of densely placed
cells. The errors sit where placement packs the child-port crossbar and the
splitter lanes, which are also the cells of the remaining global-route
overflow. The next placement must spread those two modules, so that global
routing converges at adjustments nearer the flow's own (0.20 and above on
met1 and met2), before detailed routing is judged again.

Sign-off
--------

``signoff run signoff/raid_engine.toml -D variant=v3`` then ran every check
on this database. The table gives the outcome of each; failing items are in
``signoff/pending``.

=================  ========  ==================================================
Check              Result    Figure
=================  ========  ==================================================
lock, design       pass      lock N/A without the shared lock
bench, coverage    pass      coverage as before
mutants            pass      three survivors, as listed in the testbench plan
gatesim            pass      synthesised and final netlists, 20 runs
equiv, rtl         pass      78 of 38,353 points rest on random cycles
structure          pass      reserved fields listed under [[allow]]
crossings          pass
size, placement    pass
macros, grid       pass
parasitics         pass
corners, sdc       pass
constrained        pass
exceptions         pass
power              pass      142 mW at tt_025C_1v80 on the workload run
ir                 pass      0.44% on VDD at the 144 strap-end points
slack              fail      setup -1.593 ns at ss (673 endpoints); removal -0.024 ns in shift
electrical         fail      3,104 slew and 457 capacitance pins over at ss
clocks             fail      port registers up to 0.91 ns from the mean at ss
antenna            fail      1,282 nets
routing            fail      router markers as above
lvs                fail      217 shorts; met2 to met5 fill missing from the GDS
drc                fail      3,635 markers in 12 rules, m1.2 spacing 2,280; fill as lvs
record             fail      ``runs/signoff.csv`` not recorded for this route
=================  ========  ==================================================

The fill that the GDS lacks was written, but to layers 7/28, 9/28, 11/28
and 13/28: the stream takes the LEF's layer numbers for fill, since the
platform's layer map names no fill purpose.

Hold is met in both modes at all three corners. The setup misses are the
child-port output registers and the lock write-back, whose nets cross the
congested column, with no repair after detailed routing.

The project's own checks on ``6_final.odb``: the scan shift simulation
passes on all eight chains (1,717 to 1,720 and 314 flops) and fails on the
broken copy, the four-state reset simulation passes on the final netlist
after each reset and fails on its broken inputs, and ``make correlation`` fits the RC table and compares:

==================================================  ========  =======
Correlation, global route against extraction        Measured  Limit
==================================================  ========  =======
Worst path delay difference, 500 worst endpoints    -10.61%   5%
Mean capacitance, nets over 100 um                  -13.24%   8%
==================================================  ========  =======

The estimate used the kit's RC table. The fit to the max-corner extraction
(48,844 nets, residual 10.6% in capacitance and 1.6% in resistance) puts
met1 and met2 resistance at 1.9 times the kit's and raises every unit
capacitance by 10 to 35%; it is now ``flow/rc_table.csv``, and its effect
on the correlation is measured by the next routed run.

Stage margins
-------------

=========  ===============  ===================  ============
Stage      Setup at exit    Setup at sign-off    Degradation
=========  ===============  ===================  ============
place      -0.456 ns        -1.593 ns            1.137 ns
cts        -0.113 ns        -1.593 ns            1.480 ns
grt        -0.519 ns        -1.593 ns            1.074 ns
=========  ===============  ===================  ============

``flow/stage_margins.csv`` now holds these degradations as the margins. They
come from a route with its detours and no repair after routing, so the flow
now stops at placement until the congestion is removed and the margins are
measured again on a clean route.
