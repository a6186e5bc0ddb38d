024 Repair targets, slew residue, antennas on the detailed routes
=================================================================

Runs p23, p24 and p25, trial a1, and ECO trials e24 and e24b. Every
build is ``STAGE_MARGIN_MEASURE=1 make signoff THREADS=8`` on a fresh
clone of the commit named.

Build p23: the present commit
-----------------------------

p23 built commit a2d9665 (p22's design and flow, with the stage margins
measured on p21). Its stage exits::

    stage_margin: place leaves 0.332 ns of setup slack, below its margin of 0.636 ns; measurement run goes on
    stage_margin: cts leaves 0.003 ns of setup slack, below its margin of 0.129 ns; measurement run goes on
    stage_margin: grt leaves -0.014 ns of setup slack, below its margin of 0.148 ns; measurement run goes on

Global routing left 34 routing cells of overflow (met2 15, met3 16, met4
3). The tree and global-route stages repaired setup to 0.0 ns while their
checks asked for 0.129 and 0.148 ns, so p23 was stopped in detailed routing
once p24 had passed both stages with more slack.

The 21 slew pins of p21r
------------------------

All 21 slew pins that sign-off found on p21r sit on two nets: quotient
bits 22 and 23 of the divide-by-7 high divider in the geometry unit
(``u_geometry/u_high_divider7/_1813_``, an ``o21ai_0`` 300 um from its one
register with ten diodes on the way, and ``_1439_``, an ``a31oi_1``), with
their diodes and register pins. Synthesis keeps the divider as a module
(``SYNTH_HIERARCHICAL``), and the parent ties its incoming digits to zero,
so the logic of those bits stays in the netlist although it is constant:
one input of ``_1813_`` comes from a ``nand2b`` whose two inputs are tie
cells. The timer holds such an output constant, ``report_checks -through``
finds no path, and ``repair_design`` passes over the driver; on p21's tree
database it repaired nothing there, and the slew stayed at 1.803 ns against
1.484 ns on placement estimates. Sign-off checks the slew of constant nets
too.

``flow/slew_residue.tcl`` (commit d4c0c06) gives every driver that is still
over its limit after ``repair_design`` the strongest usable cell of its
family. On p21's tree database it resized both drivers and left no slew
violation. The earlier reading of record 023, that these nets took their
diodes after the last slew repair, was wrong.

Build p24: repair to the stage margins
--------------------------------------

Commit d4c0c06 changes three things in the tree and global-route stages:

- the setup repairs after the tree and at global routing aim at the stage
  margins that their checks demand (0.129 and 0.148 ns), in place of
  0.0 ns; hold repair still protects setup down to 0.0 ns only;
- global routing repairs slew after its diodes as well as before setup,
  then hold on the global routes, then places diodes for the nets that
  those repairs changed;
- ``slew_residue.tcl`` after each slew repair.

Up to the tree's repair p24 is p23, so placement is the same::

    stage_margin: place leaves 0.332 ns of setup slack, below its margin of 0.636 ns; measurement run goes on
    stage_margin: cts leaves 0.137 ns of setup slack, margin 0.129 ns
    stage_margin: grt leaves 0.095 ns of setup slack, below its margin of 0.148 ns; measurement run goes on

At global routing the residue script resized three constant drivers
(``_1439_`` to ``a31oi_4``, ``_1813_`` to ``o21ai_4``, ``_1011_`` to
``nor3_4``), hold repair found 10 endpoints and inserted 10 buffers, and
the last diode round inserted 51 diodes. Overflow was 40 routing cells
(met2 15, met3 20, met4 5). The detailed route was clean after 28 passes
in 1 h 29 min. Synthesis to global routing took 23 minutes.

Sign-off of p24's base read::

    SIGNOFF FAIL raid_engine (not signed off): 25 passed; failed: electrical; open: antenna, slack, record

The electrical check failed only because its pending row had nothing left
to hold: every slew, capacitance and fanout item passed. Hold passed at
every corner.

===================================  ==============  ==============
Figure                               p21r            p24
===================================  ==============  ==============
setup, func, ss                      -0.162 ns       -0.235 ns
endpoints missing setup, TNS         30, -1.728 ns   8, -0.893 ns
hold, ff                             -0.002 ns       met
slew, capacitance pins over at ss    21, 0           0, 0
antenna nets                         282             189
cells (no diode, tap or fill), grt   50,970          50,641
diodes at global routing             12,785          13,481
router markers, DRC, LVS             0, 0, pass      0, 0, pass
correlation, worst path, mean C      +11.93%, 5.15%  +11.50%, 6.93%
===================================  ==============  ==============

The worst setup path runs from ``u_child_issue/phase[0]`` to
``u_child_issue/cmd0_data[11]``. Its launch register is a free register,
clocked 0.79 ns after the gated capture register, through
``clkbuf_3_4_0_clk_root_regs``, which drives 518 fF at a slew of 0.78 ns
at ss. On the data side an ``o22ai_1`` (``_4439_``) drives 36 fF in
1.42 ns with a slew of 1.28 ns. The path lost 0.33 ns between the global
route's estimate and extraction, against 0.148 ns for p21's worst path.

``make checks`` on p24's base: the scan-shift simulation passed on all
eight chains (1,863, 1,862, 1,859, 1,861 x 4 and 314 flops) and rejected
both broken copies; the four-state runs passed on the RTL and the
netlist; correlation failed on the path delays, with a mean of +4.98%,
a worst of +11.50% (``u_geometry/stage1_quotient7[4]``) and 55.2% of the
500 endpoints within 5%, and passed on net capacitance at +6.93%.

Trial a1: antennas on the detailed routes
-----------------------------------------

On p21's routed base (``5_2_route.odb``, 282 antenna nets by ORFS's
``check_antennas`` as by sign-off), one round of ``repair_antennas
-diode_only -allow_congestion`` with every placed cell locked inserted 777
diodes and took the wires off 635 nets. No cell moved, nor did any in a
second session without the locks: legalisation does not move routed
cells here. ``detailed_route`` (4 threads) then started from 8,199
markers and reached none in 28 minutes::

    a1: route took 1699 s markers 0
    a1: antenna nets after 39

The 83,570 markers of run p7 (record 013) came from a route whose global
routes had no diodes and 4,174 antenna nets. Commit 36b8c87 makes the
round a stage of the flow (``flow/drt_antenna.tcl``, after the detailed
route, in a session of its own), up to three rounds.

Build p25: the antenna stage
----------------------------

p25 built commit 36b8c87, which adds the antenna stage to p24's flow. Its
stages up to the detailed route repeated p24's exactly (the same stage
slacks and the same marker counts pass by pass), as expected at a fixed
thread count; its detailed route took 1 h 33 min. The antenna stage then
ran three rounds in 1 h 27 min, each routed clean::

    drt_antenna: round 0, 189 antenna nets on the detailed routes
    drt_antenna: round 1, 413 diodes, 189 nets to route again
    drt_antenna: round 1, 0 router markers, 14 antenna nets
    drt_antenna: round 2, 75 diodes, 57 nets to route again
    drt_antenna: round 2, 0 router markers, 6 antenna nets
    drt_antenna: round 3, 42 diodes, 19 nets to route again
    drt_antenna: round 3, 0 router markers, 2 antenna nets
    drt_antenna: 2 antenna nets left after 3 rounds

Its routes took 29, 28 and 20 minutes at 8 threads. The layout picture
of p25's final database is ``runs/024-route-p25.png``. The two nets left are
``u_map_lookup/port0_address[3]`` on met3 into an SRAM address pin (ratio
8,936.80 against 8,338.04) and ``u_child_issue/net2876`` on met3 (450.89
against 400).

``make signoff``'s own sign-off run on p25 (8 threads) was killed by the
system (signal 9) about 20 minutes in, while a second sign-off run and ECO
trial e24c shared the machine and its memory was nearly used up; it left
no verdict. The project's checks that ``make signoff`` runs after it ran
to their end: the scan-shift simulation passed on all eight chains (1,863,
1,862, 1,859, 1,861 x 4 and 314 flops) and rejected both broken copies,
the four-state runs passed on the RTL and the netlist, and correlation
failed on path delay (mean +4.69%, worst +11.16% at
``u_geometry/stage1_quotient7[4]``, 57.6% of 500 endpoints within 5%) and
passed on net capacitance (+6.89%). The second run on the same results
(``signoff run --record``, 4 threads), with the pending list of the
present commit (the electrical and record rows taken out, the antenna row
given p25's figure), read::

    SIGNOFF OPEN raid_engine (not signed off): 26 passed; open: antenna, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

============================  ==============  ==============
Figure                        p24             p25
============================  ==============  ==============
setup, func, ss               -0.235 ns       -0.296 ns
endpoints missing setup, TNS  8, -0.893 ns    8, -0.964 ns
hold, ff                      +0.080 ns       +0.078 ns
slew, capacitance pins        0, 0            0, 0
antenna nets                  189             2
============================  ==============  ==============

The rounds cost 0.061 ns of setup. The worst path now starts at
``u_child_issue/head_lanes[97]`` and ends at the same port register,
``cmd0_data[11]``, through 11.9 ns of logic in which a ``nor2_1`` takes
1.26 ns, an ``o22ai_1`` (``_4439_``, as in p24) 1.15 ns and an ``or4_4``
1.11 ns: cells that resizing would speed up, which the ECO stage is for.

Release run
-----------

With the recorded ``runs/signoff.csv`` in place, ``signoff run
signoff/raid_engine.toml --release`` (8 threads) on p25's results read::

    SIGNOFF FAIL raid_engine (not signed off): 27 passed; failed: antenna, slack; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.0 (tag ``v1.0``) is cut from p25 as the best routed database,
not signed off, on a commit whose design files are those of 36b8c87.
A first try to record and release in one run stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Views of p25
------------

``make views THREADS=4`` in p25's clone built every view from its final
database into ``build/views``: the GDS (218 MB), the LEF abstract
(148 kB), the netlists with and without supply pins, a SPEF and a Liberty
model for each corner, and the SDC of both modes. The models give the
registers' mean clock arrival as core_clk 4.129 / 2.316 / 1.533 ns and
apb_clk 1.746 / 0.973 / 0.645 ns at ss, tt and ff, against sign-off's
4.253 / 2.384 / 1.577 ns and 1.866 / 1.038 / 0.688 ns, up to 0.12 ns
less. The views' log notes that the database's via resistances lie below
the kit's (via3 0.377 against 3.41 ohm, via4 0.0058 against 0.38 ohm);
whether that is the cause of the difference was not traced.
The views were not read again against the floorplan and budgets in this
record; record 023 did so for p21r.

ECO trials e24 and e24b
-----------------------

The ECO stage (``make -f flow/flow.mk eco``, 4 and 2 threads) on p24's
base with sign-off's parasitics read the same figures as sign-off before
the round (setup -0.235 ns, TNS -0.893 ns, hold +0.053 ns, no slew or
capacitance pin). Both rounds then stopped at their first resize, e24
with the setup repair limited to resizing (``ECO_SETUP_SIZING=1``, commit
ef0b4ba) and e24b with every move::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin

A session that reads the same database, SDC, RC and SPEF, repairs design
and swaps the same cell's master by hand does not stop, so the global
router's database callback is set up by something that the ECO script
does and that session does not. The cause was not found.

A scratch session on p24's base with the finish stage's SPEF reproduced
the stop with ``repair_timing`` alone, and ran through once the repair was
put inside ``global_route -start_incremental`` and ``-end_incremental``
(worst setup -0.168 to +0.141 ns on that SPEF, two passes of resizing).
Commit 423412b does so in ``eco.tcl``.

ECO trial e24c
--------------

e24c is the ECO stage of commit 423412b on p24's base with sign-off's
parasitics and ``ECO_SETUP_SIZING=1`` (4 threads). The repair resized 8
cells for setup (estimate -0.235 to +0.130 ns, on sign-off's parasitics
with placement estimates for the changed nets) and put 6 hold buffers on
34 endpoints under the 0.10 ns hold margin; 3 cells moved in legalisation
and 87 nets were routed again, clean after 13 passes. The stage's own
antenna round then put 415 diodes on 191 nets, and its route restarted
from 21,468 markers, where the first round of ``drt_antenna.tcl`` on the
same base restarted from about 800. e24c was stopped in that round at
1,085 markers, to leave the machine to the release run of p25, and was
not signed off.
