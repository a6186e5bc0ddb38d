019 Port select copies, port-register clock step, and ECO rounds on p17
========================================================================

Select copies in ``child_issue``
--------------------------------

Sign-off of p17 ended its worst setup path at -0.528 ns in
``u_child_issue``::

    u_child_issue/buffered$_DFF_PN0_/Q             0.746    6.490
    u_child_issue/_3371_/X   (buf_6)   fanout 9    0.335    6.825
    ... four more buffers, fanout 10 each ...
    u_child_issue/_3376_/X   (clkbuf_4)            0.619    8.874
    u_child_issue/_3385_/X   (mux2_2, 117 fF)      1.141   10.015
    ...
    u_child_issue/_4449_/Y   (nand3_2, 116 fF)     1.716   15.200
    u_child_issue/cmd2_data[33]$_DFF_P_/D                  17.583
    slack (VIOLATED)                                        -0.528

The one flop ``buffered`` selected every field of the source set for
all four ports, through a chain of six synthesis buffers, and each
source mux drove the expansion logic of all four ports. Commit 964f393
gives each port its own copy of the select and its own source muxes, so
a port's muxes and its select can be placed beside its expansion logic.
The control keeps ``buffered`` for the buffer's own count and phase.

Synthesis merges equal flops, ``keep`` on the register included: a
scratch synthesis of ``child_issue`` kept three copies and merged the
fourth into ``buffered``. With ``(* keep *)`` on the ``always_ff`` of
each copy and of ``buffered``, Yosys's ``opt_merge`` leaves all five,
and the netlist of p18 holds them
(``g_expand[0..3].port_buffered``). The bench passed (14 of 14), and
mutants and coverage passed on the changed RTL.

Build p18
---------

``STAGE_MARGIN_MEASURE=1 make signoff THREADS=8`` ran on a fresh clone
of commit 964f393, with the stage margins of p16. The table compares
its stages with p17.

=================================  =====================  =====================
Figure                             p17 (040f733)          p18 (964f393)
=================================  =====================  =====================
synthesised cells                  42,197                 41,893
setup after placement              +0.484 ns              +0.533 ns
setup after the tree               -0.044 ns              -0.232 ns
setup after global routing         -0.508 ns, 197         -0.141 ns, 22
                                   endpoints, -46.0 ns    endpoints, -1.9 ns
global-route overflow              884 cells              1,132 cells
markers after pass 4               8,920                  8,999
markers after pass 15              287                    382
=================================  =====================  =====================

After global routing the worst endpoint is no longer in ``child_issue``
but the recovery check of ``u_host_cpl/output_entry[8]`` on the core
reset tree, which sign-off of p17 met by 0.98 ns. After the tree the
worst was the enable of a wait-list clock gate
(``u_stripe_lock/u_wait_list/g_entry[7].u_gate``), -0.220 ns after the
repair. The route was slower than p17's. From pass 19 each pass took 11
to 17 minutes with about two of the eight threads busy, and the markers
after pass 20, 148 of them, lay in the child-port column (x 1,670 to
1,820 um, y 50 to 140 um) on nets of ``u_child_issue``, where the
per-port muxes now stand. The route had 56 markers after pass 28 and
20 after pass 46. Pass 47 had run for 27 minutes, at 13 markers, when
the build was stopped, so p18 wrote no routed database.

Capped route of p18 (p18cap)
----------------------------

To read p18 with extracted parasitics, as p16 was read in record 017,
its global-route database went through detailed routing capped at
passes 0 to 8 (``DETAILED_ROUTE_END_ITERATION=8``), the finish stage and
the timing-side checks of sign-off (``--only parasitics, corners, slack,
clocks, electrical, routing, antenna, power, ir, equiv``), from the
project's folder. The route repeated p18's passes exactly and ended at
3,134 markers after 59 minutes, so the figures stand for the design of
commit 964f393 with the caveat that the last passes of a clean route
move some wires. The run ended::

    SIGNOFF FAIL raid_engine (not signed off): 5 passed; failed: routing; open: antenna, slack, clocks, electrical

Routing fails on the router's markers. Equivalence, parasitics,
corners, power (144.9 mW on the workload run) and IR drop pass.

============  =====================================  =====================================
Check         p17 (clean route)                      p18cap (3,134 markers)
============  =====================================  =====================================
setup, ss     -0.528 ns, 27 endpoints, -3.456 ns     -0.381 ns, 28 endpoints, -3.985 ns
hold          +0.009 ns at ff                        +0.025 ns at ff
clock slew    1,038.2 ps, 503 pins                   588.7 ps, 724 pins
port skew     0.501 ns, 1 of 658                     0.998 ns, 88 of 662
slew, ss      728 pins                               641 pins
capacitance   90 pins                                81 pins
antenna       302 nets                               263 nets
============  =====================================  =====================================

The worst setup path now starts at a select copy::

    u_child_issue/g_expand[1].port_buffered$_DFF_PN0_/Q  (sdfrtp_2, 46 fF)  0.940    6.869
    u_child_issue/_3324_/X   (buf_4)                                      0.451    7.320
    u_child_issue/_3325_/X   (buf_4)                                      0.501    7.821
    u_child_issue/_3326_/X   (dlymetal6s2s_1)                             0.980    8.801
    u_child_issue/_3327_/X   (buf_4, 151 fF)                              1.002    9.803
    u_child_issue/_3339_/X   (clkdlybuf4s15_2)                            0.840   11.621
    u_child_issue/_5118_/X   (buf_2, 109 fF)                              0.991   13.413
    u_child_issue/_5145_/Y   (mux2i_1)                                    1.601   15.014
    ...
    u_child_issue/cmd1_data[9]$_DFF_P_/D                                          17.632
    slack (VIOLATED)                                                              -0.381

The copy improved the path by 0.15 ns, less than hoped, for two
reasons. Each copy still drives the selects of all the fields that its
port uses, about 370, so its buffer tree is six deep. And the hold
repair put two delay cells into that tree (1.8 ns together), where they
lie on every setup path of the port. Which hold paths they serve was not
traced. The port registers' distance from the clock mean grew to
0.998 ns (``u_req_ingress/skid_fields[64]`` early), which the ECO
stage's one buffer per leaf cannot close.

The picture shows p18cap after its capped route. The child-port wiring
fills the south band, and the overflow of global routing sat in its
column between x 1,500 and 1,750 um.

.. image:: 019-route-p18cap.png
   :width: 640

Port registers and the clock mean
---------------------------------

Sign-off holds the registers on port paths within 0.5 ns of the mean
clock arrival of all registers. p17 had its earliest port register
0.501 ns before the mean, and the leaf split of p17_eco left 86 of 658
over. The ECO stage now finds the port registers by fanout from the
inputs and fanin to the outputs, before the split, since the fanin
search crashes on the supply ports (signal 11), and gives each leaf
whose port registers lie more than ``ECO_PORT_EARLY`` (0.40 ns) before
the mean one clkbuf_4 in front of those registers' clock pins (commit
9fe535e). A scratch session on p17's database with sign-off's SPEF of
the slow corner found exactly sign-off's 658 port registers::

    clock_leaves: 76 slow leaves, 74 split, 2 left, 123 leaf buffers added
    clock_leaves: core_clk mean 5.973 ns, 658 port registers, earliest -0.513 ns from the mean, 86 earlier than 0.40 ns, 8 buffers added
    clock_leaves: core_clk mean 5.974 ns, 658 port registers, earliest -0.376 ns from the mean, 0 earlier than 0.40 ns, 0 buffers added

ECO round p17_eco3
------------------

The round on p17 ran as ``make signoff`` runs it, with sign-off's SPEF
of p17, the leaf split and the port-register step, without the antenna
round, at 4 threads (commit 9fe535e). Its repair now ran on the
extracted parasitics::

    eco: before setup  -0.528 ns tns   -27.606 ns  hold   0.009 ns tns     0.000 ns  slew   728  cap    90
    eco: 486 cells added, 75 resized, 63416 locked
    eco: 30 cells moved, wires of 1161 changed nets removed
    eco: after  setup  -0.851 ns tns    -2.850 ns  hold  -0.052 ns tns    -0.325 ns  slew    88  cap    15  drt      0  antenna   311

Setup repair ended at -0.040 ns against its 0.1 ns margin, and hold
repair added 146 buffers. The route went from 11,677 markers after
pass 0 to none after pass 27, in 1 h 2 min. Sign-off, run in a clone at
commit 25542bd whose RTL is p17's (so the lock check was not
applicable), ended::

    SIGNOFF OPEN raid_engine (not signed off): 24 passed; open: antenna, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The table compares it with p17 and with the first round on p17.

=============  =====================  =====================  =====================
Check          p17                    p17_eco                p17_eco3
=============  =====================  =====================  =====================
setup, ss      -0.528 ns, 27          -0.566 ns, 47          -1.205 ns, 31
hold           +0.009 ns (ff)         -0.036 ns (ff), 3      -0.037 ns (tt), 13 at ff
clock slew     1,038.2 ps, 503 pins   909.3 ps, 16 pins      193.0 ps, 8 pins
port skew      0.501 ns               0.532 ns, 86 over      0.409 ns, none over
slew, ss       728 pins               728 pins               137 pins (worst 3.141 ns)
capacitance    90 pins                92 pins                15 pins
antenna        302 nets               310 nets               311 nets
routing, DRC   clean                  clean                  clean
LVS            clean                  clean                  clean
=============  =====================  =====================  =====================

The clock and port-register steps did what they were meant to. The
eight clock pins left over 150 ps sit on the two leaves that a clock gate
feeds, which the split leaves alone. Setup is worse by 0.68 ns, on the
same path as in p17. The repair resized ``_4450_`` (o21ai_0 to o21ai_1),
so the net from ``_4449_`` was routed again, and its load went from
116 fF to 151 fF through the congested child-port column. The round's
estimate of -0.040 ns does not see such detours. The hold misses are on
``u_stripe_lock/iss_lock_holder`` to
``u_parent_table/g_bank[3].u_bank/s1_lock_holder`` (-0.016 ns at ff,
13 endpoints), whose capture clock changed with the split.

ECO round p17_eco4, without setup repair
----------------------------------------

To see whether the setup repair caused the loss, the same round ran
again on p17 with ``ECO_SETUP_REPAIR=0`` (commit c2f4dc5), which keeps
the slew, capacitance and hold repair, the leaf split and the
port-register step::

    eco: 475 cells added, 55 resized, 63438 locked
    eco: 22 cells moved, wires of 1085 changed nets removed
    eco: after  setup  -0.902 ns tns    -3.052 ns  hold  -0.056 ns tns    -0.295 ns  slew    85  cap    14  drt      0  antenna   313

The electrical repair found 110 slew and 61 capacitance violations
(728 and 90 pins), resized 55 cells and added 58 buffers on 115 nets,
and the hold repair added 146 buffers. The route took 49 min from
10,565 markers to none. Sign-off, again in the clone at 25542bd, ended
``SIGNOFF OPEN`` with 24 passed and antenna, slack, clocks, electrical
and record open.

=============  =============================  =============================
Check          p17_eco3                       p17_eco4
=============  =============================  =============================
setup, ss      -1.205 ns, 31, -8.656 ns       -1.289 ns, 44, -11.89 ns
hold           -0.016 ns at ff, 13            -0.021 ns at ff, 14
clock slew     193.0 ps, 8 pins               194.2 ps, 1 pin
port skew      0.409 ns                       0.406 ns
slew, ss       137 pins                       98 pins (worst 4.163 ns)
capacitance    15 pins                        15 pins (worst 647.9 fF)
antenna        311 nets                       313 nets
=============  =============================  =============================

Setup is as bad without the setup repair, on the same path. The
electrical repair itself upsized ``_4450_`` (its input slew was
1.64 ns), and the net from ``_4449_`` came back from the route at
154 fF. Every round on this block so far has lost setup in the same
way: p16_eco by 0.31 ns, p17_eco3 by 0.68 ns and p17_eco4 by 0.76 ns.
A net whose pins change has its wires removed, and the router's new
path through the child-port column is longer than the old one, which
no placement estimate foresees. A few nets also came back far longer,
such as the output of ``u_cpl_ingress/g_bank[2].u_queue/_793_``
(647.9 fF against 339.7 fF). The setup repair stays in the stage.

The guides show where the detour goes. In p17 the net from ``_4449_``
(``u_child_issue/_1135_``, three pins between x 1,355 and 1,719 um at
y 90 um) ran between y 76 and 117 um. The round's global route sent it
down to the gcell row at y 0 to 6.9 um, below the core's edge at
10.88 um, and along that row on met1 and met3 for about 270 um. The row
lies between the core and the south pins and is nearly empty, so the
router takes it as free capacity. In p17's own guides 239 nets already
run horizontally in the south or north margin row (23.6 mm of met1 and
5.1 mm of met3, pin gcells included), and in p17_eco4's 271 (26.1 mm
and 7.5 mm). A global-route region adjustment that closes met1 and met3
in the margin rows, leaving met2 and met4 for the pins, is the next
change to try, in the ECO stage and in the build's own global route.

A first try of it (commit bfdd545, round p17_eco5) set the adjustment
to 1.0 on met1 and met3 for regions from the die's edge to half the
margin (y up to 5.44 um in the south). It changed nothing: the global
route's resource table equalled p17_eco3's (met1 615,081 and met3
496,052 after derating), and the first eight passes of the detailed
route had exactly p17_eco3's marker counts, so the round was stopped
and the knob reverted (commit d69e2a7). A scratch session on p17 read
the same resources for a region up to 5.44 um or 6.9 um, and 3,617
fewer met1 resources for one up to 13.8 um, which reaches into the core.
How the router maps a region onto gcells has to be settled before the
margin rows can be closed.

Not run
-------

- p18's own detailed route did not finish, so p18 has no clean route,
  no GDS and no complete sign-off, and its ``make signoff`` did not reach
  the ECO stage.
- p18cap's sign-off ran only the timing-side checks named above; its
  DRC, LVS, benches, coverage, mutants, crossings and structure checks
  were not run, and its routing check reads its router markers.
- The project's scan shift, four-state and correlation checks were not
  run on p18cap or on the ECO rounds.
- The stage margins were not measured again, since p18 has no clean
  sign-off.
