018 ECO rounds on sign-off's parasitics, clock leaves after routing, and build p17
====================================================================================

ECO round on p16 (p16_eco)
--------------------------

The ECO stage (``flow/eco.tcl``) timed its round on the finish stage's
parasitics, which the flow extracts with one set of rules for every
corner. Sign-off extracts each corner with its own rules and its own via
resistances. On p16 the two disagreed by a quarter of a nanosecond at
the slow corner, so a round on the finish stage's figures would have
left most of the misses::

    eco: before setup  -0.109 ns tns    -0.349 ns  hold   0.021 ns tns     0.000 ns  slew   367  cap    55

That round was stopped. The stage now reads sign-off's SPEF of each
corner when ``ECO_SPEF_DIR`` names them (commit 6b81dd4), and repairs
setup with a margin of 0.1 ns, since the changed nets are timed on
placement estimates until they are routed. Read that way, its figures
before the round equal sign-off's of p16 exactly::

    eco: before setup  -0.354 ns tns    -2.700 ns  hold   0.048 ns tns     0.000 ns  slew   652  cap    86
    eco: 183 cells added, 72 resized, 63778 locked
    eco: 27 cells moved, wires of 584 changed nets removed
    eco: wires of 117 nets ending on a worker edge inside a pin removed

Setup repair ended at -0.113 ns against its margin, on the enable of the
child-issue head clock gate, whose family the round may not resize. The
detailed route of the changed nets and of p16's 4,351 markers took 1 h
37 min at 4 threads: 11,718 markers after pass 0, 1,382 after pass 8,
105 after pass 18, and 2 to 8 from pass 35 to pass 60, where the router
stopped with four shorts of one SRAM address net
(``u_parent_table/g_bank[3].u_bank/s2_address[1]``) against its macro's
met1. The stage now routes such nets again from their pins in the next
round (commit 42b5a7f).

``signoff run signoff/raid_engine.toml -D variant=p16_eco`` ran from the
project's folder, so the lock check ran and passed::

    SIGNOFF OPEN raid_engine (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The table gives the misses before and after the round.

===========  =================================  =================================
Check        p16                                p16_eco
===========  =================================  =================================
setup, ss    -0.354 ns, 16 endpoints            -0.665 ns, 36 endpoints
hold, ff     +0.048 ns                          +0.078 ns
slew, ss     652 pins                           115 pins (worst 4.167 ns)
capacitance  86 pins                            14 pins
clock slew   643.66 ps, 550 pins                643.96 ps, 551 pins
port skew    0.398 ns                           0.394 ns
antenna      296 nets                           306 nets
routing      4,090 violations                   4 shorts (one net)
drc          754 markers                        1 (m1.2, the same net)
lvs          94 shorts, 56 macro-edge faults    1 macro-edge fault (the same net)
===========  =================================  =================================

The route is clean but for the one address net, and the electrical
misses fell by five sixths. Setup is worse. The worst path runs from
``u_child_issue/buffered`` through five buffers into a mux2_2 that drives
171 fF with a slew of 1.37 ns, a hold delay cell (clkdlybuf4s15_2,
1.17 ns), and a nand3_2 that drives 146 fF with a slew of 1.84 ns, to
``cmd2_data[37]``. The round's own estimate of these paths was -0.113 ns.
Their nets were rerouted through the congested child-port column with
detours that placement estimates do not see, so the repair of one round
cannot close them. The select ``buffered`` fans out to all four ports'
data muxes from one flop.

Antenna repair on a routed database
-----------------------------------

The antenna rounds of the ECO stage were left off after p8_r1, whose
round restarted the route from about 73,000 markers. A scratch session
ran ``repair_antennas -diode_only`` on p16's final database. It inserted
886 diodes on the 296 nets, moved no cell, and took the wires off
exactly those 296 nets. A detailed route straight after it stopped in
pass 0 with DRT-1231 on ``u_counters/snapshot_count[87]/RESET_B``. With
the wires that end on a worker's edge inside a pin removed first, as
before the stage's first route, pass 0 ended at 14,844 markers from
p16's 4,351. The antenna round now clears those wires before each route
and inserts diodes only (commit c31a926). The cause of the earlier
restarts from 73,000 markers was not found, but these runs show that the
repair itself does not cause them.

Slow clock leaves after routing
-------------------------------

A scratch script read p16's final database with sign-off's parasitics.
At the typical corner 560 register clock pins on 35 leaves were over
150 ps. The worst leaves belong to gated subtrees of the parent banks
and of the splitter, with 2 to 40 sinks spread over 300 to 1,351 um.
At the slow corner the slew of these pins was 1.43 to 1.61 times the
typical one.

``flow/clock_leaves.tcl`` now splits, in the ECO stage, every leaf with a
register clock pin over ``ECO_CLOCK_SLEW`` at the slow corner (0.20 ns,
about 128 ps at the typical corner). Its sinks are halved along the
longer side until each group has at most 24 sinks within 300 um, the
group nearest the leaf buffer stays on it, and each other group gets a
copy of the leaf buffer beside it, fed from the leaf buffer's own input
net, so the arrival stays that of the leaf level. Two faults of the
first version were found on p16's database with placement estimates
before and after.

- An SRAM clock pin was placed by the macro's origin, hundreds of um
  from the pin, so its copy drove a long wire (0.62 ns). Macro sinks are
  now placed by their pin.
- The antenna diodes of a leaf stayed on it and kept a parent-bank leaf
  430 um long after its split (0.27 ns). A diode now goes with the group
  of its nearest sink.

With both fixed, the split took the pins over 0.20 ns from 882 (worst
0.598 ns) to 76 (worst 0.238 ns), 74 of 76 slow leaves split with 124
buffers, and the port registers' worst distance from the mean went from
0.507 to 0.525 ns, both by placement estimates. Two leaves are fed by a
clock gate and are left as they are.

Second ECO round (p16_eco2)
---------------------------

The second round started from p16_eco with sign-off's parasitics of
p16_eco, the clock split and one antenna round::

    eco: before setup  -0.665 ns tns    -7.821 ns  hold   0.078 ns tns     0.000 ns  slew   115  cap    14
    clock_leaves: 76 slow leaves, 74 split, 2 left, 123 leaf buffers added
    eco: 404 cells added, 0 resized, 64033 locked
    eco: 0 cells moved, wires of 793 changed nets removed

Its first route went from 4,942 markers to none in 15 passes. The antenna
round then found 314 nets and inserted 906 diodes, and the route began
again from 30,948 markers.

Its repair ran after the clock split, on estimates for every net (see
p17_eco below), so its cells were placed against figures that sign-off
does not read. The antenna round's route fell to 25 markers after 28
passes and to 2 after 43, and was still at 2 after 46 passes and 2 h
34 min at 4 threads, when it was stopped to end the session, so it wrote
no database. An antenna round therefore costs a route of two and a half
hours or more on this block, and ``make signoff`` leaves it out.

Build p17
---------

``STAGE_MARGIN_MEASURE=1 make signoff THREADS=8`` ran on a fresh clone of
commit 040f733, with the stage margins measured on p16. The margin of
the placement stage is also the setup margin of its repair
(``flow/place_post.tcl``), so the larger margin (0.555 ns, was 0.253 ns)
changed the design. The table compares the stage exits with p15.

=============================  ============  ============
Figure                         p15           p17
=============================  ============  ============
setup after placement          +0.201 ns     +0.484 ns
setup after the tree           -0.041 ns     -0.044 ns
setup after global routing     -0.285 ns     -0.508 ns
global-route overflow          1,207 cells   884 cells
markers after pass 4           10,434        8,920
markers after pass 8           4,351         2,706
markers after pass 15          552           287
=============================  ============  ============

The route reached no marker after 52 passes and 2 h 54 min, against
p15's 552 markers after 16 passes and p8's 47 passes. From pass 28 it
held 27 to 14 markers for 18 passes, with a few workers running at a
time. The finish stage, the GDS, a complete ``signoff run`` (about 30
minutes at 8 jobs) and the project's checks followed::

    SIGNOFF FAIL raid_engine (not signed off): 21 passed; failed: routing, drc, lvs; open: antenna, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The router, the DRC deck and LVS found nothing. Those three checks fail
only because ``signoff/pending`` still held rows for them, and the rows
are removed. The misses are these.

===========  ==============================================================
Check        Figure in p17
===========  ==============================================================
slack        setup -0.528 ns at ss_100C_1v60 in func mode, 27 of 27,292
             endpoints (-3.456 ns in all), ``u_child_issue/buffered`` to
             ``cmd2_data[33]``; hold +0.009 ns at ff_n40C_1v95
clocks       clock pin slew 1,038.2 ps at tt_025C_1v80 on
             ``u_parent_table/g_bank[1].u_bank/s2_address[1]``, 503 of
             13,338 pins over 150 ps; port register
             ``u_req_ingress/main_fields[85]`` 0.501 ns before the mean
             (limit 0.5 ns)
electrical   728 slew and 90 capacitance pins at ss_100C_1v60
antenna      302 nets (worst ratio 2,535 on alloc[4], met3)
===========  ==============================================================

Power on the workload run is 145.04 mW (83.65 mW of it the SRAMs, an
estimate on their typical views) and the static IR drop 0.42%
(7.57 mV). The scan shift passed on all eight chains and failed on both
broken copies, and the four-state checks passed on the RTL and on
p17's netlist and failed on their broken copies. The unit R and C fitted
to p17's extraction differ from the committed table by at most 5.0%
(met4 capacitance), so the table is kept. The correlation of the 500
worst setup endpoints after global routing reads a worst difference of
+11.35% (limit 5%), a mean of +4.09% and 64.4% within 5%, worst at
``u_geometry/stage2_quotient7[12]``. Net capacitance over 100 um differs
by +4.03% (limit 8%).

The degradations from the stage exits to sign-off were 1.012 ns from
placement, 0.484 ns from the tree and -0.020 ns from global routing.
``flow/stage_margins.csv`` keeps p16's, because a larger placement margin
makes the placement repair work harder again and moves the next build;
that step needs a run of its own.

.. image:: 018-route-p17.png
   :width: 640

ECO round on p17 (p17_eco)
--------------------------

The stage as ``make signoff`` now runs it (no antenna round) was run by
hand on p17, with p17's sign-off parasitics::

    eco: before setup  -0.528 ns tns   -27.606 ns  hold   0.009 ns tns     0.000 ns  slew   728  cap    90
    eco: 441 cells added, 0 resized, 63493 locked
    eco: 0 cells moved, wires of 863 changed nets removed
    eco: wires of 113 nets ending on a worker edge inside a pin removed
    clock_leaves: 76 slow leaves, 74 split, 2 left, 123 leaf buffers added

The route of the changed nets went from 6,483 markers to none in 7
passes.

Its sign-off ran from the project's folder, and the table compares it
with p17's.

===========  ===============================  =================================
Check        p17                              p17_eco
===========  ===============================  =================================
setup, ss    -0.528 ns, 27 endpoints          -0.566 ns, 47 endpoints
hold         +0.009 ns at ff                  -0.036 ns at ff, 3 endpoints
slew, ss     728 pins                         728 pins
capacitance  90 pins                          92 pins
clock slew   1,038.2 ps, 503 pins             909.28 ps, 16 pins
port skew    0.501 ns, 1 of 658 registers     0.532 ns, 86 of 658 registers
antenna      302 nets                         310 nets
routing      clean                            clean
drc, lvs     clean                            clean
===========  ===============================  =================================

Its verdict was ``SIGNOFF OPEN raid_engine (not signed off): 25 passed;
open: antenna, slack, clocks, electrical, record``, since every miss has
a row in ``signoff/pending``.

The leaf split took the clock pins over 150 ps from 503 to 16, on the
two leaves fed straight by a clock gate, which it leaves alone. It also
moved the registers' mean arrival later (5.700 to 5.751 ns at ss), so
86 port registers now lie more than 0.5 ns before it. The repair did
nothing useful: it found 1 slew violation and 2 capacitance violations
and no setup miss, and then added 316 hold buffers::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0046] Found 516 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 316 hold buffers.

The split was followed by ``sta::network_changed_non_sdc``, copied from
the tree-stage version of the split, where every net is estimated. On a
routed database that call drops every net's extracted parasitics. A
scratch session on p16 read 652 slew violations and -0.354 ns after the
split, and none and +2.19 ns after the call. The call is removed (commit
90a8adc), and p16_eco2, which had the same call, repaired on estimates
too. The port registers need the split to keep the leaf level's arrival
(a copy for the port registers' own leaves, or a balance step after it);
this is not done yet.

Next
----

- The child-port data paths need an RTL change: ``buffered`` selects the
  source of every port's data from one flop. A copy for each port, kept
  apart in synthesis, would cut its fan-out by four. This is the report
  line that calls for it: setup -0.665 ns at ss_100C_1v60 in p16_eco,
  ``u_child_issue/buffered`` to ``cmd2_data[37]``.
- The ECO stage times changed nets on placement estimates, which missed
  the routed delay of the child-port column by about 0.5 ns.
