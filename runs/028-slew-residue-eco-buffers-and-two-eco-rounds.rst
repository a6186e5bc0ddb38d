028 Slew residue through the timer, ECO buffers and two ECO rounds
==================================================================

Build g3 (record 027) missed sign-off on setup (-0.080 ns) and slew (13
pins). Scratch sessions on g3's databases found the causes, commits
95e0302 to 46a66ec mend them in the flow, trials p1 to p4 ran the new ECO
stage on g3's routed base, and build h1, ``make signoff`` of the final
flow from a clean checkout, reads SIGNOFF PASS.

Diagnosis on g3
---------------

Each scratch session read g3's ECO database (or its routed base) with the
parasitics that sign-off had extracted from it, one SPEF a corner, in
OpenROAD at 4 threads.

The 13 slew pins lie on two nets. Nine are the driver and eight loads of
``u_cpl_ingress/g_bank[3].u_queue/_0724_``, a ``buf_1`` (``_0973_``)
driving eight inputs over 268 um (1.73 ns). The other four are on
``iss_set[344]``, a scan flop (``sdfxtp_2``) driving 17 pins over 504 um:
at g3's base it had 11 diodes and met its limit, and the ECO round's
antenna rounds gave it two more (``ANTENNA_14195`` and ``ANTENNA_14196``),
which took it to 1.501 ns.

``_0973_`` was over its limit at global routing already. The global-route
repair's log shows the residue pass finding it and leaving it::

    slew_residue: 1 drivers over their slew limit after repair_design, 0 resized

The pass looked each driver up by the timer's name,
``u_cpl_ingress/g_bank[3].u_queue/_0973_``, where the database keeps
``g_bank\[3\]``, so ``findInst`` returned nothing and the pass went on
silently. It has never acted inside an arrayed module. ``repair_design``
reported the net (``Found 1 slew violations``) and repaired nothing, in
the global-route repair and in the ECO round alike.

The setup path ended in an ``o2111ai_4`` with 1.264 ns of output
transition into about 110 fF of wire towards the port register, and 0.81
ns more in the wire buffer after it (record 027). The ECO round resizes
only, and with buffering allowed (``repair_timing`` without
``-skip_buffering``) a scratch session on g3's base stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_child_issue/load_slew1396/X' and net 'u_child_issue/net1395' at grid (1728450, 196650): found route to 1 pins, expected 2

since the session's global routes are rebuilt from stored guides that
miss some pins.

Mends
-----

=========  ==================================================================
Commit     Change
=========  ==================================================================
95e0302    ``slew_residue.tcl`` takes each instance from the timer's own
           object and stops on a pin it cannot resolve, traces every
           violating pin to its net's driver, lowers the limit by a margin
           for its report (20% at global routing, 10% in the ECO round), and
           gives a driver that cannot be resized a ``buf_8`` beside it. On
           g3's ECO database a scratch session took the 13 pins to none
           (3 resized, 10 buffered)
f14a5e0    ``eco_buffer.tcl``: on the paths under the ECO margin, the driver
           with the slowest output transition over 0.6 ns gets a ``buf_8``
           beside it, kept only if the endpoint gains. On g3's ECO database
           a scratch session kept 9 and removed 1, and took the worst slack
           from -0.080 ns to +0.102 ns on its estimates
93f87c8    two ECO rounds in ``make signoff``, the second on sign-off's
           parasitics of the first; a buffer's net named like a cell is
           renamed (a4b5a39: over the whole design)
f5d2f27    a net joined by removing a trial buffer gets its own name back
46a66ec    a net whose pins differ from the source's only by a new driver
           (the long side of a buffer) gets the source's guides as well as
           its new ones
=========  ==================================================================

Trials on g3's routed base
--------------------------

p1 is the ECO round of f14a5e0 on g3's base with the sign-off parasitics
that g3's ``make signoff`` had extracted from it, 8 threads::

    eco: before setup  -0.138 ns tns    -0.951 ns  hold   0.051 ns tns     0.000 ns  slew     9  cap     0
    slew_residue: 11 drivers over 90% of their slew limit after repair_design, 3 resized, 8 buffered
    eco_buffer: u_child_issue/_6094_/Y (1.265 ns transition) buffered by u_child_issue/eco_buffer5052, u_child_issue/cmd0_data[4]$_DFF_P_/D from -0.030 to 0.747 ns
    eco: routed setup   0.118 ns tns     0.000 ns  hold  -0.119 ns tns    -0.298 ns  slew    14  cap     7  drt      0
    eco: after  setup   0.028 ns tns     0.000 ns  hold   0.027 ns tns     0.000 ns  slew    17  cap     1  antenna     0

Its sign-off (``signoff run -D variant=base_eco``, stopped after 552 s,
before DRC and LVS) read setup -0.052 ns on 4 endpoints
(``g_expand[1].port_buffered`` to ``cmd1_data[5]``), 17 slew pins and one
capacitance pin, all on ``iss_set[344]``, which the round's antenna rounds
had again given two diodes (1.515 ns), and stopped gatesim, power and IR
on a Verilog name clash::

    ERROR: Cannot add cell `\slew_residue5045' because a signal with the same name was already created

``insert_buffer`` gives the driver's side of the net the name that it is
given with a suffix of its own count, here that of another buffer.

p2 is a second round (93f87c8) on p1's database with p1's sign-off
parasitics. It buffered ``iss_set[344]`` and ``iss_set[372]``, tried a
buffer after ``u_child_issue/_4342_`` (removed: the endpoint went from
-0.002 to -0.072 ns on the estimates) and kept one after ``_4351_``. Its
sign-off read setup -0.712 ns on 8 endpoints, and 4 slew pins and one
capacitance pin on ``_4342_``'s net. That net had kept the trial
buffer's net name (``u_child_issue/eco_buffer5054``) after the buffer was
removed, so the round took it for a new net and routed it again: 37.7 fF
in p1, 70.9 fF in p2. f5d2f27 gives such a net its name back, so that the
round finds it unchanged and puts the source's wire back.

p3 is the second round of f5d2f27 on p1's database. It made the same
changes as p2 and put the source's wire back on ``_4342_``'s net. Its
sign-off ran in full: slew, capacitance, DRC, LVS and every other check
passed (the electrical check failed only on the pending slew row, under
which nothing failed), and setup missed by 0.039 ns on one endpoint,
``cmd1_data[5]``. The buffer after ``_4351_`` now drove 261 fF: its
net, routed on new guides alone, had grown from the source's 638 um to
1,113 um, and the path gained nothing. 46a66ec gives a net whose pins
differ from the source's only by a new driver the source's guides as
well as its new ones.

p4 is the second round of 46a66ec on p1's database. The same net came out
at 620 um, and ``iss_set[372]``'s buffered net at 309 um where p3's had
485 um; the route ended with 0 markers and the antenna round found none::

    eco: before setup  -0.052 ns tns    -0.174 ns  hold   0.051 ns tns     0.000 ns  slew    17  cap     0
    eco: after  setup   0.077 ns tns     0.000 ns  hold   0.027 ns tns     0.000 ns  slew     0  cap     0  antenna     0

Its sign-off met setup and slew. Its slack and electrical checks failed
only on the two pending rows of g3, since nothing failed under them, and
commit ddce10d removes those rows.

Its last line and figures (``signoff run -D variant=base_eco4``, 7
threads)::

    SIGNOFF FAIL raid_engine (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults
    setup_slack_ns=0.020906 hold_slack_ns=0.032588 power_mw=168.58 cell_area_um2=8.2679e+05 wire_length_um=5.0636e+06

Build h1
--------

h1 is ``make final THREADS=8`` of commit 95e0302 in a clean checkout
(01:01 to 03:03), then ``make signoff THREADS=8`` of commit ddce10d in the
same checkout (03:03 to 04:29), which found the stages up to the routed
base up to date. The flow of those stages differs between the two commits
only in the renaming of nets after slew buffers, and the ECO round's own
count found no net named like a cell in h1's base.

Placement, the tree and global routing left +0.629, +0.132 and +0.068 ns,
the same as g3. The global-route repair's residue pass now acted inside
arrayed modules::

    slew_residue: u_cpl_ingress/g_bank[3].u_queue/_0973_/X sky130_fd_sc_hd__buf_1 to sky130_fd_sc_hd__buf_16
    slew_residue: u_geometry/u_low_divider3/_505_/Y (sky130_fd_sc_hd__a222oi_1) cannot be resized, sky130_fd_sc_hd__buf_8 u_geometry/u_low_divider3/slew_residue5006 inserted on u_geometry/u_low_divider3/_091_
    slew_residue: 4 drivers over 80% of their slew limit after repair_design, 3 resized, 1 buffered

The detailed route took 58 minutes, and the antenna stage took 247
antenna nets to 25, 3 and 1 in three rounds (627, 101 and 24 diodes) with
no router marker. Sign-off's parasitics of the base and the two ECO
rounds (each round's ``after`` line is its own extraction of its final
database):

==============  ===============================================================
Step            Result
==============  ===============================================================
base            setup -0.105 ns (TNS -0.110 ns), hold +0.052 ns, no slew or
                capacitance miss, at sign-off's parasitics
round 1         8 slew buffers at 90% of the limit (flop outputs of
(base_eco1)     ``iss_set`` and ``head_lanes``), 18 cells resized, buffers
                after ``_6094_`` and ``_3528_``; 73 changed nets; the
                antenna rounds took 1 net to 0; after: +0.074 ns, no slew
                miss
round 2         before: -0.014 ns on one endpoint at round 1's sign-off
(base_eco)      parasitics; 17 cells resized, buffers after ``_6000_`` and
                ``_6023_``; 47 changed nets; no antenna net; after:
                +0.220 ns, hold +0.028 ns, no slew miss
==============  ===============================================================

The sign-off of ``base_eco`` in ``make signoff`` (8 threads) passed::

    SIGNOFF PASS raid_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

(The lock check is not applicable in the build's checkout, which has no
lock beside it.) Its figures against g3's:

==============================  ============  ============
Figure                          g3            h1
==============================  ============  ============
setup, ss (ns)                  -0.080        +0.065
hold, ff (ns)                   +0.033        +0.030
slew pins over the limit, ss    13            0
clock pin slew, tt (ps)         121.1         124.7
port registers from mean (ns)   0.322         0.347
placed cells                    68,038        68,068
cell area (um2)                 826,588       826,834
wire length (mm)                5,061         5,060
power, workload, tt (mW)        168.6         168.6
static IR drop                  0.52%         0.52%
DRC, LVS, antennas              clean         clean
==============================  ============  ============

The worst setup path runs from ``u_child_issue/head_lanes[98]`` to
``u_child_issue/cmd1_data[5]``; hold's worst is ``dcpl1_data[0]`` to a
completion capture register at ff_n40C_1v95. Power rests on the SRAMs'
typical views and is an estimate.

``make checks`` on ``base_eco``:

==========================  ===============================================
Check                       Result
==========================  ===============================================
scan shift                  pass, all eight chains (1,937 to 1,945 and 314
                            flops); both broken copies rejected
four-state, RTL             pass, joint, core and APB resets
four-state, netlist         pass; both broken copies rejected
correlation, path delay     fail, worst +9.66% (limit 5%), mean +3.94%,
                            70.8% of 500 endpoints within 5%
                            (``u_geometry/stage4_end_strip[0]``)
correlation, capacitance    pass, +4.73% (limit 8%)
==========================  ===============================================

``make signoff`` therefore ended with an error from ``make correlation``,
after the sign-off's PASS. The refit that ``make correlation`` runs on
h1's route differs from the committed table (fitted to f1) by at most 3%
in any wire row, and is not adopted, since h1 was built with the
committed table.

The setup lost from each stage's exit to this sign-off was 0.564 ns from
placement, 0.067 ns from the tree and 0.003 ns from global routing;
``flow/stage_margins.csv`` takes these as its margins from this record
on (h1 ran with p25's 0.211, 0.016 and -0.026 ns).

The sign-off was run again with ``--record`` on the same database to write
its figures to ``runs/signoff.csv``:

    SIGNOFF PASS raid_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with the same figures (setup +0.064786 ns, hold +0.030244 ns, 168.569 mW,
826,834 um2). The run is ``signoff run signoff/raid_engine.toml -D
variant=base_eco --record -j 8``, started after ``make signoff`` had
ended, since two sign-offs side by side ran out of memory in record 027.

``make views THREADS=4`` then wrote the hand-off views of h1's database
in 4 minutes, each corner's timing model in a session of its own; its
sessions counted the port budgets from mean register arrivals of 4.276,
2.400 and 1.582 ns (core_clk) and 1.669, 0.926 and 0.617 ns (apb_clk) at
the slow, typical and fast corners.

.. image:: 028-route-h1-eco.png
   :width: 480

The picture shows h1's database after the ECO stage's second round.
