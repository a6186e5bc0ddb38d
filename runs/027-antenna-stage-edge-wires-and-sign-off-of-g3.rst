027 Antenna stage edge wires, third review and sign-off of build g3
===================================================================

Build g3 (``make signoff THREADS=8`` of commit 56f9c02, record 026) was
resumed at its antenna stage with the DRT-1231 retry of commit f4a1c83.
The retry routed every round clean but left one net open, which sign-off's
parasitics check caught. The cause was the one found in the ECO stage in
records 015 and 018, and the antenna stage now clears the wires that end
on a router worker's edge inside a pin before each route. g3 was then run
on from its global route with that stage.

Retry of the antenna stage
--------------------------

The first attempt stopped in round 1 as before, and the second ran in a
new session with the wires of ``net969`` (the reset net of 53
``snapshot_count`` flops) taken off::

    drt_antenna: wires of net969 taken off for u_counters/snapshot_count\[166\]$_DFF_PN0_/RESET_B
    drt_antenna: round 0, 238 antenna nets on the detailed routes
    drt_antenna: round 1, 565 diodes, 238 nets to route again
    drt_antenna: round 1, 0 router markers, 23 antenna nets
    drt_antenna: round 2, 89 diodes, 124 nets to route again
    drt_antenna: round 2, 0 router markers, 5 antenna nets
    drt_antenna: round 3, 38 diodes, 29 nets to route again
    drt_antenna: round 3, 0 router markers, 3 antenna nets

The finish stage ran, and ``signoff run --only parasitics`` on the base
failed at every corner::

    fail ss_100C_1v60: 1 of 54127 loaded nets have no or partial parasitics (unrouted or open?): net969

``net969`` had 10 wire shapes, which reached 2 of its 53 pins, although
the router reported no marker. Three scratch sessions, each a detailed
route on that database at 4 threads, followed:

=====  =================================================  =======================================
Trial  Change before the route                            Result
=====  =================================================  =======================================
x1     ``net969``'s wires taken off                       DRT-1231 at ``u_cmd_channel/readback[42]``
                                                          RESET_B in the first pass
x2     x1, and flop 166 moved two sites east with the     the same DRT-1231
       wires of its six nets taken off
x3     x1, and the wires that end on a worker's edge      no DRT-1231, 0 markers, every pin of
       inside a pin taken off (136 nets)                  ``net969`` reached (222 shapes)
=====  =================================================  =======================================

The failing pin moves from net to net, and no diode stood near either
flop, so the fault does not follow a cell. It follows kept wires. Record
015 found that a wire that ends on the first pass's worker edge inside a
pin brings the pin into the worker across the edge, where none of its
access points lies. The ECO stage has cleared such wires since then, but
the antenna stage never did. Commit 445df0a moves ``clear_edge_wires`` to
``flow/edge_wires.tcl`` and calls it in ``drt_antenna.tcl`` before every
route, and removes the retry, which can leave a net open without a marker.

Build g3 from its global route
------------------------------

The routed base and everything after it were removed from g3's build
folder, and ``make signoff THREADS=8`` of commit 445df0a ran the detailed
route from g3's global route again, which has the same content as at
56f9c02.

The detailed route repeated the first one (54 minutes, 238 antenna nets
after it). The antenna stage then ran three rounds without a stop::

    drt_antenna: round 1, 565 diodes, 238 nets to route again
    drt_antenna: wires of 135 nets ending on a worker edge inside a pin removed
    drt_antenna: round 1, 0 router markers, 27 antenna nets
    drt_antenna: round 2, 95 diodes, 172 nets to route again
    drt_antenna: wires of 92 nets ending on a worker edge inside a pin removed
    drt_antenna: round 2, 0 router markers, 13 antenna nets
    drt_antenna: round 3, 58 diodes, 87 nets to route again
    drt_antenna: wires of 87 nets ending on a worker edge inside a pin removed
    drt_antenna: round 3, 0 router markers, 9 antenna nets

The base's parasitics passed sign-off, and the ECO stage ran on them. It
resized 35 cells, routed 94 changed nets again, and its two antenna rounds
took the 10 antenna nets to none::

    eco: before setup  -0.138 ns tns    -0.951 ns  hold   0.051 ns tns     0.000 ns  slew     9  cap     0
    eco: routed setup  -1.220 ns tns    -3.640 ns  hold  -0.119 ns tns    -0.298 ns  slew    23  cap     8  drt      0
    eco: after  setup   0.002 ns tns     0.000 ns  hold   0.027 ns tns     0.000 ns  slew    26  cap     0  antenna     0

The stage's own extraction already showed 26 slew violations after the
round, where e27's showed none. Sign-off of the ECO stage's database
(``signoff run -D variant=base_eco --record``, 7 threads) failed on two
checks and passed every other::

    FAIL  electrical   17 of 19 items passed, 433 s
            fail slew/func/ss_100C_1v60: 13 pins over; worst u_cpl_ingress/g_bank[3].u_queue/_1446_/A 1.731 ns (at most 1.5), ...
    FAIL  slack        47 of 48 items passed, 438 s
            fail setup/func/ss_100C_1v60: -0.080083 ns (at least 0), u_child_issue/g_expand[0].port_buffered$_DFF_PN0_/Q to u_child_issue/cmd0_data[4]$_DFF_P_/D; 2 of 32042 endpoints miss, by 0.1505 ns in all

The run's last line, and its figures against e27's, the previous RTL's
signed-off layout:

    SIGNOFF FAIL raid_engine (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

==============================  ============  ============
Figure                          e27           g3
==============================  ============  ============
setup, ss (ns)                  +0.121        -0.080
hold, ff (ns)                   +0.078        +0.033
clock pin slew, tt (ps)         138.6         121.1
port registers from mean (ns)   0.406         0.322
synthesised cells               41,893        44,728
placed cells                    64,662        68,038
cell area (um2)                 787,834       826,588
wire length (mm)                4,663         5,061
power, workload, tt (mW)        160.8         168.6
static IR drop                  0.49%         0.52%
DRC, LVS, antennas              clean         clean
==============================  ============  ============

(Power rests on the SRAMs' typical views, 83.6 mW of it in the macros, and
is an estimate.) The run wrote these figures to ``runs/signoff.csv``.

The two worst slew misses lie on
``u_cpl_ingress/g_bank[3].u_queue/_0724_``, a ``buf_1`` driving eight
``nor2_1`` inputs over 268 um, a select line of the 16-entry bank queue;
the other eleven pins were not traced in this session. The base already had 9 slew misses on sign-off's
parasitics, and neither the global-route repair, which saw none on its
estimates, nor the ECO round mended them. The setup miss is a path from
the child ports' occupancy flop to a command data register, the cone
that commit 56f9c02 restructured, which had +0.068 ns after global
routing. Its sign-off report shows where the time goes::

    u_child_issue/_6094_/Y   o2111ai_4   load 112.2 fF  slew 1.086 ns  14.620
    wire1229/X               clkbuf_16   load  94.2 fF                 15.433
    wire1228/X               buf_16      load  82.7 fF                 15.751
    u_child_issue/cmd0_data[4]$_DFF_P_/D                               15.788   slack -0.080

The last gate of the cone drives a long wire to the port register by the
south edge, and the ECO round repairs setup by resizing alone
(``ECO_SETUP_SIZING=1``), so it could not buffer that output. Neither miss
was repaired or diagnosed further in this session.

``make signoff``'s own sign-off run, started beside the ``--record`` run,
was stopped by the kernel at 528 s for want of memory (12.7 GB resident,
with both runs' tools loaded); the ``--record`` run is the sign-off of
this layout. ``make checks`` then ran on the ECO stage's database:

==========================  ===============================================
Check                       Result
==========================  ===============================================
scan shift                  pass, all eight chains (1,937 to 1,945 and 314
                            flops); both broken copies rejected
four-state, RTL             pass, joint, core and APB resets
four-state, netlist         pass; both flops without reset rejected
correlation, path delay     fail, worst +10.29% (limit 5%), mean +3.92%,
                            71.2% of 500 endpoints within 5%
                            (``u_geometry/stage2_quotient5[4]``)
correlation, capacitance    pass, +4.69% (limit 8%)
==========================  ===============================================

With the refitted table the worst path difference fell from +11.16% (p25,
previous table) to +10.29%, and the share of endpoints within 5% rose
from 57.6% to 71.2%; the estimate still lies above extraction.

The setup lost from each stage's exit to this sign-off was 0.709 ns from
placement (+0.629 ns), 0.212 ns from the tree (+0.132 ns) and 0.148 ns
from global routing (+0.068 ns), against 0.211, 0.016 and -0.026 ns from
p25 to e27. These figures come from a final database that misses setup,
and as margins they would stop g3 itself after placement, so
``flow/stage_margins.csv`` keeps p25's margins until a layout of this RTL
is signed off.

.. image:: 027-route-g3-eco.png
   :width: 480

The picture shows g3's database after the ECO stage.

Third review
------------

The reset generation, the 16-entry bank queues and the child-issue control
were reviewed again from the requirements and the documents. The review
found four faults, all in the documents, which commit 52dd188 mends
(design review T1 to T4). The largest is T1: the constraints let the two
reset wires differ by up to 9.4 ns, so resets 3 ns apart at the pins could
clear the generation while the fabric rule asked for a discard only on an
overlap. Resets 10 ns or more apart are now two resets alone, an overlap
of 25 ns or more is always joint, and the fabric discards on either. The
constraints were not tightened, because that needs a new layout. A model
of the queue room over 200,000 random cycles, a throughput model and a
60,000-cycle unit run of ``child_issue`` with random port readies found no
fault.

Throughput at ten seeds and two wait-list sizes
-----------------------------------------------

The workload and raid5 runs were repeated by hand on the RTL at seeds 1 to
10 (Verilator's ``+verilator+seed+N``), with the engine built at
``WAIT_ENTRIES`` 8 and at 24 (a copy of ``raid_engine.sv`` with only the
default changed, confirmed by a probe that printed the elaborated value).
All 40 runs passed:

============  ==========  ==============  ================================
Wait entries  Run         Figure          Cycles with both readies low
============  ==========  ==============  ================================
8             workload    200.0 (all 10)  0
8             raid5       200.0 (all 10)  0
24            workload    200.0 (all 10)  0
24            raid5       200.0 (all 10)  0
============  ==========  ==============  ================================

The measured window is the same at both sizes, because the workload's
RAID-5 writes in the window go to the lock sets in turn and never wait.
The lock run was not repeated at 24, since its script is made for the
built size.

Not run or unchecked
--------------------

* No layout of this RTL is signed off. Setup (-0.080 ns) and slew (13
  pins) stand in ``signoff/pending``; neither was diagnosed beyond the
  lines above, and no ECO was run for them.
* The correlation still fails (+10.29%).
* ``make signoff``'s own sign-off run was stopped for want of memory, so
  this build's sign-off is the ``--record`` run of the same command, and
  ``make signoff`` ended with an error. g3 is no clean build of one
  commit: its stages through global routing ran at 56f9c02, the rest at
  445df0a, whose changes lie in the antenna stage alone.
* Global routing left 70 routing cells of overflow, as in record 026.
* ``make views`` ran on g3's ECO database in 3 minutes and wrote every
  view, each corner's timing model in a session of its own. The views were
  not checked against sign-off.
* The ten-seed runs at 8 and 24 wait-list entries were made by hand in a
  scratch build; the bench builds the default size only.
