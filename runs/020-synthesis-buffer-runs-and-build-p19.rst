020 Synthesis buffer runs on wide selects, placement trials, build p19
======================================================================

The select tree of p18cap
-------------------------

Record 019 left the worst setup path of p18cap at -0.381 ns, from the
select copy ``g_expand[1].port_buffered`` to ``cmd1_data[9]``, and took
its two delay cells for hold buffers. They are not. Both are buffers
of the synthesised netlist that the setup repair resized, as the
databases of p18's stages show:

=========================  ==========  ================  ================  ====================
Cell                       Synthesis   After placement   After the tree    After global route
                                       repair
=========================  ==========  ================  ================  ====================
``u_child_issue/_3326_``   buf_1       dlymetal6s2s_1    dlymetal6s2s_1    dlymetal6s2s_1
``u_child_issue/_3339_``   buf_1       buf_1             buf_1             clkdlybuf4s15_2
=========================  ==========  ================  ================  ====================

The first change comes from ``repair_timing -setup`` in
``flow/place_post.tcl``, the second from the setup repair of
``flow/grt_repair.tcl``. The global-route database of p18 holds 37
synthesis buffers resized into delay cells this way, besides its 2,716
hold buffers.

The path itself is a serial run. ABC buffers a wide fanout with about
ten loads a buffer and passes the rest on to the next buffer, so the
select reached its 243 loads through eight buffers in a row (6.5 ns
from the flop's output to the last mux select). No later repair
rebuilds such a run as a tree. Of the 3,281 buffers in p18's netlist,
358 sit in twelve such trees of more than 100 loads behind a register:
the four select copies (243 to 258 loads), the buffer's head pointer
(two bits, 335 and 338), the splitter's skid valid (579), the lock
stage's waiter flag (391), one bit of the issue set (286), the map
sweep flag (148) and two LBA bits of the geometry unit (101 and 110).

Placement trials, judged at global routing
------------------------------------------

Four changes were run from synthesis to the end of global routing and
its repair at 4 threads (``STAGE_MARGIN_MEASURE=1``), each in a clone
of commit 7bb0ef8 with one setting changed. The table gives the worst
setup slack at each stage exit, the worst slack of the core clock group
and the total negative slack after global routing, the overflow and the
counts in the global-route database.

==========  =====================================  =======  =======  =======  ========  =========  ========  ======  ======
Run         Change                                 Place    Tree     Route    core_clk  TNS        Overflow  Cells   Diodes
==========  =====================================  =======  =======  =======  ========  =========  ========  ======  ======
p18         none (make signoff, 8 threads)         +0.533   -0.232   -0.141   -0.02     -1.92      1,132     51,341  11,750
e1          cell padding of one site each side,    +0.471   -0.621   -0.992   -0.46     -136.84    594       52,538  15,755
            global and detailed placement
e3          ``REMOVE_ABC_BUFFERS=1`` (every        +0.389   +0.008   -1.759   -0.46     -224.36    756       51,201  14,752
            synthesis buffer removed)
e6          the synthesis buffers of the twelve    +0.441   +0.003   -0.012   -0.01     -0.01      519       50,663  12,715
            trees removed before placement repair
==========  =====================================  =======  =======  =======  ========  =========  ========  ======  ======

Two more were stopped early: a placement density of 0.33 (e2, stopped
in synthesis to free its threads for e3) and e1 with e3 together (e5,
-0.885 ns after the tree).

Padding halved the overflow but spread the paths. In e1 and e3 the
worst path after global routing is the bounded ``rst_n`` wire through
the test-mode bypass of the reset synchroniser to the reset pins
(``set_max_delay`` of one core period, path group ``path delay``),
whose buffer tree got slower, and the core clock group lost 0.44 ns at
the enable of the buffer's head clock gate. Removing every synthesis
buffer in e3 also rebuilt the reset and scan-enable trees, which
placement repair buffered worse than synthesis had.

e6 removes only the twelve trees. Placement repair (``resize_pre.tcl``
and ``repair_design``) then buffers them by location. The select copies
no longer appear among the worst paths, the route exit meets its stage
margin of -0.069 ns for the first time (-0.012 ns, one endpoint, at the
enable of wait-list entry 7's clock gate), and the overflow falls to
519 routing cells, since the trees no longer run through the
child-port column in serial runs. The change is commit 5b18efa.
``OpenROAD``'s ``remove_buffers`` given a list of instances removed all
3,646 buffers of the design in a scratch session, so the script calls
the resizer's command with the instances.

A fifth trial, e7, ran e6's flow with the delay cells barred while
setup is repaired (at placement, after the tree and after global
routing) and allowed for hold repair. It left +0.556, -0.056 and
-0.051 ns at the three exits, with the core clock group at 0.00 ns,
TNS -1.17 ns, overflow 529 and 2,537 hold buffers against e6's 2,339.
Twenty-six synthesis buffers were still delay cells after global
routing, so repair steps other than the three setup repairs resize
them too. The trial did not better e6 after global routing and was not
taken into the flow.

The tree database of e6 (4 threads) and that of p19 (8 threads) have
the same SHA-1, so the flow up to the tree does not depend on the
thread count.

p18's route repeated
--------------------

p18's own global-route database went through the detailed route again
at 8 threads on an otherwise quiet machine. It repeated p18's marker
counts pass for pass (91,281, 57,083, 54,718 ... 771 after pass 11)
and at the same pace, about 8 minutes a pass, so the slow passes of
p18 came from its layout and not from the load of other runs. It was
stopped after pass 11, since p18 had needed 46 passes and four and a
half hours to reach 20 markers.

Build p19
---------

``STAGE_MARGIN_MEASURE=1 make signoff THREADS=8`` ran on a fresh clone
of commit 5b18efa, whose RTL is that of commit 964f393. Its stages up
to the tree matched e6 exactly. Synthesis to the end of global routing
took 24 minutes. The table compares it with p17 and p18.

=================================  ==============  ==============  ==============
Figure                             p17 (040f733)   p18 (964f393)   p19 (5b18efa)
=================================  ==============  ==============  ==============
setup after placement              +0.484 ns       +0.533 ns       +0.441 ns
setup after the tree               -0.044 ns       -0.232 ns       +0.003 ns
setup after global routing         -0.508 ns       -0.141 ns       -0.012 ns
global-route overflow              884             1,132           519
markers after pass 5               5,665           6,110           3,534
markers after pass 15              287             382             71
detailed route                     clean after     20 markers      clean after
                                   52 passes,      after 46        40 passes,
                                   2 h 54 min      passes          1 h 35 min
placed cells after placement       43,259 (p3)     45,039          44,723
placed cells after global routing  51,286          51,341          50,663
antenna diodes                     12,207          11,750          12,715
=================================  ==============  ==============  ==============

The overflow left after global routing lay on met2 and met3 (172 and
188 routing cells) and the router's last markers were again in the
child-port column (x 1,500 to 1,750 um), where 1,422 of the 3,534
markers after pass 5 lay. The picture shows the routed base of p19.

.. image:: 020-route-p19.png
   :width: 640

Sign-off of p19's routed base
-----------------------------

The base (``6_final.odb`` of variant ``base``, before the ECO round)
was signed off from the project's folder with
``signoff run signoff/raid_engine.toml -D variant=p19``::

    SIGNOFF OPEN raid_engine (not signed off): 25 passed; open: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The table compares it with the last complete build before it.

=============  =====================================  =====================================
Check          p17 (040f733)                          p19 base (5b18efa)
=============  =====================================  =====================================
setup, ss      -0.528 ns, 27 endpoints, -3.456 ns     -0.119 ns, 2 endpoints, -0.150 ns
hold           +0.009 ns at ff                        +0.031 ns at ff
clock slew     1,038.2 ps, 503 pins                   674.7 ps, 704 pins
port skew      0.501 ns, 1 of 658                     0.792 ns, 174 of 662
slew, ss       728 pins                               728 pins
capacitance    90 pins                                84 pins
antenna        302 nets                               227 nets
routing, DRC   clean                                  clean
LVS            clean                                  clean
power          145.04 mW                              144.4 mW
IR drop        0.42%                                  0.42%
=============  =====================================  =====================================

The worst setup path is now the lane data of the buffer's head set to
a port register, ``u_child_issue/head_lanes[96]`` to ``cmd1_data[6]``,
short by 0.119 ns, and only one other endpoint misses. The clock tree
is the larger open item. Sign-off reports a clock skew of 1.949 ns at
ss, the port registers lie up to 0.792 ns before the mean, and the
flow needed 2,339 hold buffers. Before the hold repair of
e6 (the same tree), the worst hold paths at ff were plain register
copies between gated subtrees, such as ``u_req_ingress/main_fields[72]``
to ``u_geometry/stage1_length[12]`` at -0.252 ns, whose capture clock
arrived 0.68 ns after the launch clock.

The project's own checks ran on the same base (``make checks`` with
``NETLIST`` and ``RESULTS`` on it, in a scratch clone of the project):

===========================  ==============================================================
Check                        Result on p19's base
===========================  ==============================================================
scan shift                   pass on all eight chains (seven of 1,859 to 1,864 flops, one
                             of 314); both broken copies fail
four-state reset (Icarus)    pass on the RTL and the netlist; both broken netlists fail
correlation, paths           fails: worst +11.25% at ``u_stripe_lock/u_wait_list/held_way1[1]``,
                             mean +4.35%, 63.6% of the 500 within 5%
correlation, long nets       passes: +4.56% (76.64 fF estimated, 73.30 fF extracted,
                             9,869 nets)
RC fit                       within 3.4% of ``flow/rc_table.csv`` (met4 capacitance),
                             residual 9.27% in capacitance
===========================  ==============================================================

ECO round of p19 (base_eco)
---------------------------

``make signoff`` of commit 5b18efa went on to the ECO stage on the
base with sign-off's parasitics, at 8 threads::

    eco: before setup  -0.119 ns tns    -0.215 ns  hold   0.043 ns tns     0.000 ns  slew   728  cap    84
    clock_leaves: 88 slow leaves, 85 split, 3 left, 139 leaf buffers added
    clock_leaves: core_clk mean 5.787 ns, 662 port registers, earliest -0.816 ns from the mean, 174 earlier than 0.40 ns, 18 buffers added
    eco: 409 cells added, 53 resized, 63325 locked
    eco: 20 cells moved, wires of 953 changed nets removed
    eco: after  setup  -1.058 ns tns    -6.362 ns  hold  -0.727 ns tns    -4.660 ns  slew    89  cap    14  drt      0  antenna   241

Its route was clean after 27 passes. Sign-off of the round, as the
build ran it, ended::

    SIGNOFF OPEN raid_engine (not signed off): 24 passed; open: antenna, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The table compares it with the base.

=============  =====================================  =====================================
Check          p19 base                               p19 base_eco
=============  =====================================  =====================================
setup, ss      -0.119 ns, 2 endpoints, -0.150 ns      -1.369 ns, 54 endpoints, -20.47 ns
hold, ss       +0.246 ns                              -1.022 ns, 10 endpoints
hold, ff       +0.031 ns                              -0.372 ns, 35 endpoints
clock slew     674.7 ps, 704 pins                     1,183.3 ps, 63 pins
port skew      0.792 ns, 174 of 662                   0.913 ns, 183 of 662
slew, ss       728 pins                               165 pins
capacitance    84 pins                                18 pins
antenna        227 nets                               241 nets
routing        clean                                  clean
=============  =====================================  =====================================

The split cleared most slow clock pins but left 63 at up to 1,183.3 ps
on one split leaf of parent bank 3 (``s2_mask[1]``), and the hold
misses run from ``s1_mask[6]`` to ``s2_mask[6]`` of the same bank, on
the scan input. The worst setup path is the base's, from
``head_lanes[98]`` to ``cmd1_data[6]``, 1.25 ns worse after its nets
were routed again. After the round the farthest port register is a
late one (``port_valid[2]``, 0.913 ns after the mean), where the
base's was early. The round is
worse than its source in setup, hold, clock skew and antennas, so from
the commit after this record ``make signoff`` signs off the base, and
the round runs as ``make eco-signoff`` until it is repaired.
