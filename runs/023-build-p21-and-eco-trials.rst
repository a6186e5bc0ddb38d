023 Build p21, antenna diodes by net, ECO trials
================================================

Build p21
---------

p21 is ``STAGE_MARGIN_MEASURE=1 make signoff THREADS=8`` on a fresh clone
of commit d2e708a: p20's flow with row A's channel face held inside its
routing cell (trial c10 of record 022). Placement, the tree and global
routing took 25 minutes::

    stage_margin: place leaves 0.474 ns of setup slack, below its margin of 0.560 ns; measurement run goes on
    stage_margin: cts leaves -0.033 ns of setup slack, below its margin of 0.122 ns; measurement run goes on
    stage_margin: grt leaves -0.014 ns of setup slack, below its margin of 0.107 ns; measurement run goes on

The detailed route was clean after 24 passes in 1 h 36 min, against
p20's 44 markers after 29 passes and 3 h 7 min, which had shared the
machine with the c trials. Sign-off (``signoff run``, 8 threads) then
read::

    SIGNOFF FAIL raid_engine (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, clocks; open: antenna, slack, electrical, record

Seven of the failures are one fault of the flow. ``clock_balance.tcl``
gave each delay stage of the free registers' tree the same name for its
buffer and its output net (``clk_root_balance_0``), and a Verilog netlist
cannot hold both::

    final.v:63472: ERROR: Cannot add cell `\clk_root_balance_0' because a signal with the same name was already created

Yosys stops on it in gatesim, equiv, rtl, structure, crossings, power and
ir, Icarus in the scan-shift check, and the parasitics check found four
of those nets without parasitics. The stages' nets now take a suffix
(commit dc27c67). The clocks check failed only because its pending row
had nothing left to hold: every clock item passed.

The table gives the figures that the fault left readable, against p19's
sign-off.

===================================  ==============  ==============
Figure                               p19             p21
===================================  ==============  ==============
setup, func, ss                      -0.119 ns       -0.161 ns
endpoints missing setup              2               30
hold, ff                             +0.031 ns       -0.002 ns
clock pin slew at tt (limit 150)     674.7 ps        113.0 ps
port registers from the mean         0.792 ns        0.370 ns
slew pins over at ss                 728             21
capacitance pins over at ss          84              0
antenna nets                         227             282
router markers, DRC, LVS             0, 0, pass      0, 0, pass
===================================  ==============  ==============

The worst setup path runs from ``cmd3_ready`` to the enable of one of the
head gate's copies (``u_child_issue/u_head_gate/u_cell_leaf93/GATE``). The
port's budget is measured from the registers' clock, and a gate's clock
pin is a leaf earlier than its registers' (0.70 ns here), while the
enable net now reaches the gate's copies all over the child-port logic
through four buffers. The one hold miss (-0.002 ns at ff) is a scan path
between two ``head_lanes`` registers. The 21 slew pins sit on nets whose
diodes were added by the antenna repair after the last slew repair of the
global-route stage (420 diodes in those rounds), such as
``u_geometry/u_high_divider7/_1813_``, an ``o21ai_0`` that drives one
register 300 um away with ten diodes (3.765 ns at ss).

p21 with its nets renamed
-------------------------

To read the checks that the fault had stopped, the 215 nets of p21's
``6_final.odb`` that were named like a cell (the free-tree stages and the
delay stages of early gates) took the suffix ``_out`` in a copy (variant
p21r), with the GDS and the synthesised netlist unchanged. The rename is
the one that commit dc27c67 makes in the flow, and it moves no shape.
``signoff run ... -D variant=p21r`` (6 threads) read::

    SIGNOFF OPEN raid_engine (not signed off): 25 passed; open: antenna, slack, electrical, record

Equivalence, structure, crossings, gate-level simulation, power, IR drop,
parasitics and clocks passed. Setup read -0.162 ns (30 endpoints, -1.728 ns
in all), hold -0.002 ns, 21 slew pins and 282 antenna nets, as above. The
workload's power at tt is 162.5 mW, of which the macros' estimate is
83.6 mW and the clock network 39.5 mW (p19: 144.4 and 22.3 mW), since the
clock gates' copies and the balanced tree add buffers. The static IR drop
is 9.04 mV (0.50%).

``make checks`` on p21r passed the scan shift on all eight chains and the
four-state reset runs on the RTL and the netlist, and failed each broken
copy, as it must. The correlation failed as in p19::

    correlation: 500 endpoints, arrival estimated against extracted: mean +4.51%, worst +11.93% at u_geometry/stage1_rest7[2]$_DFF_P_/D, 63.4% within 5%
    FAIL path delay: worst difference +11.93% against a limit of 5%, 0 of 500 endpoints not found after routing
    PASS net capacitance: difference of the means +5.15% against a limit of 8%, 0 nets missing after global routing

Scaling every estimate down by the mean difference would leave 494 of the
500 paths within 5% and the worst at +7.4%, so a centred table alone would
not meet the target. The stage margins in ``flow/stage_margins.csv`` are
now p21's degradations to this sign-off (0.636, 0.129 and 0.148 ns), and
the next build repairs placement to the first of them.

``make views VIEWS_DB=... VIEWS_GDS=...`` on p21r wrote every view into
``build/views`` (GDS, LEF with 951 signal pins and both met5 supply pins,
the netlists, SPEF and a Liberty model per corner, both SDCs), each
model in a session of its own. The sessions behind the models read::

    slow, inputs undriven: worst slack max -0.15;worst slack min 0.16
    typical, inputs undriven: worst slack max 3.10;worst slack min 0.01
    fast, inputs undriven: worst slack max 4.36;worst slack min -0.00

Build p22
---------

p22 is ``STAGE_MARGIN_MEASURE=1 make signoff THREADS=8`` on commit dc27c67:
the south band at 70% and the stages' net names. Through global routing it
equals trial f1 (+0.543, +0.058 and -0.035 ns at the stage exits, 33 cells
of overflow). Its detailed route was slower than p21's in spite of the
lower overflow::

    [INFO DRT-0199]   Number of violations = 83811.
    [INFO DRT-0199]   Number of violations = 52986.
    ...
    [INFO DRT-0199]   Number of violations = 351.
    [INFO DRT-0199]   Number of violations = 869.
    [INFO DRT-0199]   Number of violations = 165.
    ...
    [INFO DRT-0199]   Number of violations = 144.

After 26 passes and 2 h 53 min it still had 144 markers, met1 and met2
shorts and spacing between x = 1,600 and 1,750 um and y = 100 and 175 um
(the report of the 20th pass), in the child-issue logic at the bottom of
the band, and each pass then ran for 15 minutes or more on one thread. It
was stopped after 29 passes and 3 h 7 min, at 72 markers, to land this
record, so p22 has no routed database and no sign-off. The markers lie in one cluster of pins of dense cells rather than
in routing cells with overflow, which the global route no longer shows
there, and their cause was not found.

Antenna diodes by net
---------------------

The global route of p21, like trial c10's, found 2,152 nets over the
antenna ratio with a 30% margin and took 12,365 diodes in five rounds,
then 420 more in the rounds after the repair. The diodes of c10's global
route were counted by the net they protect (a script on ``5_1_grt.odb``,
not committed):

The table groups the diodes by the half-perimeter of their net.

===================  ======  =======
Net span (um)        Nets    Diodes
===================  ======  =======
under 100            121     336
100 to 300           645     1,254
300 to 600           1,053   6,256
600 to 1,000         516     3,942
1,000 and over       80      997
===================  ======  =======

Nets with one sink hold 7,831 of the 12,785 diodes, and nets driven by
``buf_12`` or ``buf_16`` hold 7,772. Most of these are the long-wire
buffers of the placement repair (``wireNNNN``), whose segments still reach
900 to 1,500 um: ``net2165``, from ``wire2166`` to one register of the
completion ingress 1,529 um away, took 66 diodes. The kit's rule on met1 to
met4 is a side-area ratio of 400, and each ``diode_2`` raises the allowed
ratio by only a few hundred, so the count grows with the length that a
gate sees on one layer. A jumper can cut that length only by a hop to the
next layer of the same direction. Signals end at met4 (vertical), so a
long horizontal run on met3 has no such layer, and of the 287 rule breaks
in p19's sign-off report 175 are on met3. This is why jumpers first
(trial c7) removed only 9% of the diodes. The diodes stay, and the nets
left over at sign-off are those whose detailed route differs from the
global route that the diodes were sized on.

ECO trials on p19
-----------------

Trial eco1 (record 022) was signed off for timing this time (``signoff run
... -D variant=base_eco -D odb_stage=6_1_fill --only
parasitics,slack,clocks,electrical``). It read -1.122 ns, worse than its own
extraction (-0.837 ns), on the path of p19's worst endpoint. The
``a21oi_4`` of that path (``u_child_issue/_5177_``) drove 132.9 fF where
p19 had 55.4 fF, with 1.27 ns of delay against 0.68 ns. Neither of the two
cells on that net had moved or changed.

Two more trials on p19 looked for the cause, each signed off for timing in
the same way.

=====  ===============================================  ==========  ==========
Trial  Change                                           Own extr.   Sign-off
=====  ===============================================  ==========  ==========
p19    routed base, no ECO                              -0.119 ns   -0.119 ns
eco1   ECO stage of record 022                          -0.837 ns   -1.122 ns
eco2   wires at router worker edges kept                -0.717 ns   -0.965 ns
eco3   eco2, and setup repair without pin swaps, gate   -1.775 ns   -2.421 ns
       clones or buffer removal
=====  ===============================================  ==========  ==========

eco1 had removed the wires of 132 unchanged nets that ended on a router
worker's edge inside a pin, to avoid DRT-1231. eco2 kept them. Its route
was clean after the last pass, without DRT-1231, and its setup was 0.16 ns
better, but the worst path was the same. The sign-off parasitics then
showed why: the setup repair had swapped the a21oi_4's net from pin B to
pin C of the ``nand3_4`` (``u_child_issue/_1871_``), so the net counted as
changed and was routed again, at 124.8 fF against 46.5 fF. eco3 repaired
setup without pin swaps, clones or buffer removal. The repair then took
other moves, and the worst path became an ``a21oi_2`` in the child-port
logic (``u_child_issue/_3415_``) driving 216.7 fF with 4.05 ns of slew.

Every ECO round so far, in records 018 to 020, 022 and here, lost setup
through nets that it routed again in the child-port band, where global
routing already had no room left. The ECO stage now keeps the wires at
worker edges (eco2's setting, ``ECO_CLEAR_EDGES=1`` restores the clearing),
and it stays out of ``make signoff``.

Global-route overflow
---------------------

p21's global route ended with 221 routing cells of overflow, as trial c10
did. Read from its congestion report, 165 lie in the south band, all
horizontal (met3 105 and met1 55 in the final table), between x = 1,350 and
1,800 um, and 50 are vertical, mostly on row B's north faces. A density map
of c10's global-route database in 150 um bins shows the band at 50 to 58%
from x = 1,200 to 2,250 um, ``u_child_issue`` at its bottom and
``u_stripe_lock`` above it, while the band east of x = 2,550 um is empty.

Record 022 found that spreading cells across the band does not help,
because every west-to-east net of the band crosses the same north-south
cuts and their capacity is set by the band's height. A global placement
(``global_placement -skip_io`` on p21's ``3_2_place_iop.odb``) with padding
of two sites on the 6,218 child-issue cells was also tried, but the placer
ignores ``set_placement_padding -instances``: the densities with and
without it were identical. Trial f1 therefore raised the south band's
share of the free height from 60% to 70%, which moves row A up by 103 um
and leaves the north strip 90 um lower. From p21's netlist, at 4 threads:

=============================  ==============  ==============
Figure                         p21 (60%)       f1 (70%)
=============================  ==============  ==============
setup slack after placement    +0.474 ns       +0.543 ns
setup slack after the tree     -0.033 ns       +0.058 ns
setup slack after global rte   -0.014 ns       -0.035 ns
overflow met1, met2, met3      55, 33, 105     0, 14, 16
overflow met4                  28              3
overflow in all                221             33
global-route demand            705,949         655,418
=============================  ==============  ==============

The change is in commit dc27c67, with the clock stages' net names, and
build p22 runs it.

Not run or not checked
----------------------

- No ``make signoff`` of commit dc27c67 or later completed, so there is no
  ``runs/signoff.csv``, no release run and no tag ``v1.0``.
- The ECO stage was not run on p21. Every trial on p19 lost setup.
- The 21 slew pins could be repaired after the last antenna round of the
  global-route stage, but that was not tried.
- Whether p22's markers come from the copies of the clock gates or from the
  cells' pin access was not found.
- p21r is a copy of p21 with renamed nets. A clean build of a commit that
  holds the rename in its flow, with the south band at 60%, was not run,
  so it is not shown that such a build gives the same database.
