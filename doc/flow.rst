========================
RAID Mapping Engine Flow
========================

1. Design
=========

The block is built with OpenROAD-flow-scripts (ORFS) on a sky130hd platform
that the project builds from the installed kit. ORFS runs its stages with
the settings of ``flow/config.mk``, and the project's scripts run in its
hooks or as steps between its stages. ``flow/flow.mk`` holds the targets,
and the Makefile adds sign-off, the project's checks and the views. Figures
are from run p19 (commit 5b18efa, record 020) unless another run is named.

2. Stages
=========

The table gives the stages in order with their targets and scripts. Each
target runs the stages before it.

===================  =================  ========================================  ====================
Stage                Target             Scripts                                   Result
===================  =================  ========================================  ====================
platform             ``platform``       ``flow/make_platform.py``                 ``build/platform``
synthesis            ``synth``          ORFS (Yosys, ``read_slang``)              ``1_synth.odb``
scan swap            ``synth``          ``flow/scan_swap.tcl``                    ``1_synth.odb``
floorplan            ``floorplan``      ``flow/floorplan.py``, ORFS               ``2_floorplan.odb``
power grid           ``floorplan``      ``flow/pdn.tcl``                          ``2_floorplan.odb``
placement            ``place``          ``scan_stitch.tcl``, ``resize_pre.tcl``,  ``3_place.odb``
                                        ``legalise.tcl``, ``place_post.tcl``
clock tree           ``cts``            section 3                                 ``4_cts.odb``
global route         ``global-route``   ``grt_pre.tcl``, ``grt_post.tcl``,        ``5_1_grt.odb``
and repair                              ``grt_antenna.tcl``, ``grt_repair.tcl``
detailed route       ``route``          ``legalise.tcl``                          ``5_2_route.odb``
antennas on the      ``route``          ``drt_antenna.tcl``                       ``5_route.odb``
detailed routes
finish               ``final``          ORFS, with fill                           ``6_final.odb``,
                                                                                  ``.gds``, ``.spef``
ECO stage            ``signoff``        ``eco.tcl``, ``eco_buffer.tcl``,          variant ``base_eco``
                                        ``drt_antenna.tcl``, ``eco_fill.tcl``
sign-off             ``signoff``        ``signoff run``, ``make checks``          ``build/signoff``
===================  =================  ========================================  ====================

2.1 Synthesis and Scan Swap
---------------------------

Yosys reads ``rtl/*.sv`` through ``read_slang`` and keeps the hierarchy.
ABC maps for delay at 12,500 ps, and the kit's adder map is switched off,
because its ripple carries of ``fa`` cells put the 48-bit adds at 26 ns at
the slow corner. ``flow/scan_swap.tcl`` then replaces every ``dfxtp``,
``dfrtp`` and ``dfstp`` by its scan twin, ties ``SCE`` to ``scan_en`` and
stops on any flop or latch without a twin. It runs with no SDC loaded,
because OpenSTA widens an exception whose pin is deleted. p19 has 41,893
cells after synthesis, 13,342 of them registers.

2.2 Floorplan and Power Grid
----------------------------

``flow/floorplan.py`` reads the synthesised database and writes the die and
core (``floorplan.mk``), the pins (``pins.tcl``) and the macro placement
with soft blockages over the gaps (``macros.tcl``), which the ORFS floorplan
stage reads. The outline is that of run p19, derived in section 5 and now
held fixed. The script stops when a netlist's starting utilisation in it
lies outside 40% to 52%, since the design has then changed size.

``flow/pdn.tcl`` builds met1 rails, met4 straps 1.6 um wide at 27.14 um and
met5 straps 1.6 um wide at 27.2 um, and joins the met5 straps to each
macro's met4 ring. The met5 straps are the block's supply pins. Signals
route on met1 to met4 and clocks on met3 to met4.

2.3 Placement
-------------

Global placement runs at a density of 0.38 and is driven by wire length,
since timing-driven placement calls ``repair_design`` at each overflow step
and ran over 40 minutes on one thread. The hooks run in this order:

1. ``scan_stitch.tcl`` (after global placement) stitches seven ``core_clk``
   chains and one ``apb_clk`` chain by location. Each chain loops through
   its own slice of the die and takes the flops of one clock net together,
   and a synchroniser's first stage is always followed by its second.
2. ``resize_pre.tcl`` (before repair) removes the synthesis buffers of every
   register fanout tree of more than 100 loads, twelve in p19, and buffers
   each other net of more than 300 loads on its own, clocks excepted. ORFS
   then buffers the ports with ``buf_4`` and runs ``repair_design``.
3. ``legalise.tcl`` (before each legalisation) joins new cells to the
   supplies and pads each ``conb_1`` by one site, which otherwise breaks
   npc.2 beside some cells.
4. ``place_post.tcl`` (after detailed placement) buffers inputs left
   without a buffer, moves each input buffer onto its pin, repairs setup up
   to the placement margin and checks that margin (section 6).

2.4 Global Route and Repair
---------------------------

``grt_pre.tcl`` holds back 20% of met1 and met2 and 10% of met3 and met4,
and takes the non-default rule off every clock net but ``clk_root`` and
``pclk_root``. The route runs 15 congestion rounds and passes its overflow
to the detailed route (519 routing cells in p19). ``grt_antenna.tcl``
repairs antennas on the global routes with diodes only and a ratio margin of
30%. ``grt_repair.tcl`` then runs in a session of its own, since
``repair_timing`` stops after ``repair_antennas`` in the same session, with
an incremental route after each repair:

1. slew and capacitance, 20% under their limits, because extraction raised
   the slew of p19's violating drivers to 1.09 times the estimate at the
   median and 1.16 at the 90th percentile;
2. setup, up to the stage's repair target in ``flow/stage_margins.csv``,
   above the margin that the check at the end demands (run p21 aimed at
   0.0 ns and left -0.014 ns);
3. diodes for the nets that the setup repair changed;
4. slew and capacitance again, with those diodes' load counted;
5. hold, on the global routes (the tree's hold repair ran on placement
   estimates, and p21 kept one scan path at -0.002 ns at sign-off);
6. diodes for the nets that the last two repairs changed, and the margin
   check.

After each slew repair, ``slew_residue.tcl`` takes every pin over 80% of
the slew limit, traces it to its net's driver, and gives that driver the
strongest cell of its family, or a ``buf_8`` beside it when it cannot be
resized. ``repair_design`` passes over drivers that the timer holds
constant (two in the divide-by-7 module gave all 21 slew pins of p21 at
sign-off) and left a ``buf_1`` driving eight loads over 268 um in g3
(9 of g3's 13 slew pins at sign-off). The pass takes each instance from the
timer's own object, since the database escapes the brackets of arrayed
names; until record 028 it looked names up plainly and passed over every
driver inside an arrayed module. The script leaves a marker file, because
the ORFS run target hides its exit status.

2.5 Detailed Route and Finish
-----------------------------

The detailed route ends at its first clean pass (24 passes and 1 h 36 min
at 8 threads in p21). ``drt_antenna.tcl`` then runs in a session of its
own: it checks the detailed routes, puts diodes on the nets that still break
a rule, and routes those nets again, with every cell placed before the
round locked so that only the diodes are legalised. It runs up to three
rounds and stops at the first with no antenna net or with router markers
left. The stock repair after the detailed route had restarted the route
from 83,570 markers in run p7, when the global routes had no diodes and
4,174 nets broke a rule; on p21's routed base, with the diodes of the
global routes in place, one round added 777 diodes, the route went from
8,199 markers to none in 28 minutes at 4 threads, and antenna nets fell
from 282 to 39 (trial a1, record 024). In build p25 three rounds took 189
antenna nets to 14, 6 and 2 in 1 h 27 min at 8 threads, each routed clean,
and cost 0.061 ns of setup at sign-off (record 024). Before each round's route
the stage removes the wires that end on a router worker's edge inside a
pin, as the ECO stage can (``edge_wires.tcl``), because the router stops
on such a pin with DRT-1231 when none of its access points lies on that
side of the edge (builds c26 and g3, records 025 to 027). The finish stage
adds metal fill and writes ``6_final.odb``, the GDS and a SPEF.

2.6 ECO Stage
-------------

The ECO stage repairs the routed base in two rounds, each on the
parasitics of its source's own sign-off, and gives the block its final
database, variant ``base_eco``. ``make signoff`` runs ``signoff run --only
parasitics`` on the base, the first round (``flow/flow.mk``, target
``eco``, variant ``base_eco1``) and its final report (``eco-report``),
``signoff run --only parasitics`` on ``base_eco1``, the second round on
those (variant ``base_eco``), its final report and GDS (``eco-gds``), then
the sign-off of ``base_eco``. The second round starts from extracted
routes of every net the first one changed: in trial p1 (record 028) one
round's estimate put setup above its 0.10 ns margin where sign-off read
-0.052 ns, and its antenna rounds gave a scan flop's long net two more
diodes, which took it over the slew limit. ``eco-final`` stays as the
one-round form. Each round runs in three sessions:

- ``eco.tcl`` holds the clock tree, since no clock-tree edit follows
  routing, repairs slew and capacitance (the residue pass aiming 10% under
  the limit, for the diodes that the antenna rounds add later), setup by
  resizing (``ECO_SETUP_SIZING=1``, 0.10 ns margin) and by a buffer after
  each driver with over 0.6 ns of output transition on a path under the
  margin (``eco_buffer.tcl``, kept only where the endpoint gains), and hold
  to 0.0 ns, inside an incremental global route. ``repair_timing`` with
  buffering stops on RSZ-0074 in this session (record 028). A buffer's
  nets named like a cell are renamed, since ``insert_buffer`` can give
  the driver's side the name of an earlier buffer. Untouched cells are
  locked around legalisation. The changed nets lose their wires; nets whose pins,
  masters and places are those of the source but whose wires the
  incremental route took off get the source's wires back, word for word;
  the changed nets that join the same pins as before get the source's
  global-route guides; and only the changed nets are routed again;
- ``drt_antenna.tcl`` runs up to three antenna rounds on that route;
- ``eco_fill.tcl`` puts back the fillers and metal fill and writes
  ``6_1_fill.odb``, which ORFS's final report and GDS steps take.

On h1's base (record 028) the first round put in 8 slew buffers and 2
setup buffers and resized 18 cells, the second put in 2 setup buffers and
resized 17, and setup went from -0.105 ns at the base's sign-off
parasitics to -0.014 ns after the first round and +0.065 ns at the
sign-off of the second, with no slew miss left.

On p25's base (trial e27, record 025) the one-round stage resized 8 cells, routed 25
nets again (168 nets changed length, by +73 um in all), cleared the three
antenna nets in two rounds, and took setup at sign-off from -0.296 ns to
+0.121 ns. The earlier rounds lost setup through their own reroutes: the
ECO's own guides led changed nets round the child-issue band (trial e25,
-3.281 ns), and the incremental global route took the wires off nets that
the repair had only tried (trial e26, -1.772 ns on one endpoint).

2.7 Sign-off and Project Checks
-------------------------------

``make signoff`` runs ``make final`` and the ECO stage's two rounds, then ``signoff run
signoff/raid_engine.toml -D variant=base_eco`` and ``make checks`` on the
ECO stage's database (the correlation on the routed base, whose global
routes it judges). Only the
sign-off command's SIGNOFF PASS signs the block off. The table lists the
project's own checks. ``check-floorplan-test``, ``scan-shift-test`` and
``xcheck-test`` run the checks on broken copies, which they must reject.

===================================  ===============================================  ===============
Target                               Checks                                           Run by
===================================  ===============================================  ===============
``check-flow``                       constraints that match nothing, macros,          ``make test``
                                     supplies, grid
``check-floorplan``                  outline, utilisation, macros, pins, routing      ``make test``
                                     layers, scan flops and chains
``scan-shift``                       shift simulation of every chain                  ``make checks``
``xcheck-rtl``, ``xcheck-netlist``   no unknown control output after each reset       ``make checks``
``correlation``                      estimate against extraction (section 7)          ``make checks``
===================================  ===============================================  ===============

3. Clock Tree
=============

The clock structure and its sizes are given in the specification's clocking
section. Every register of a clock has the same depth, and no gate drives a
subtree of its own.

``cts_pre.tcl`` sources ``clock_root.tcl``, which puts a ``clkbuf_16`` 20 um
below each clock pin and fixes it there, and ``clock_gates.tcl``, which copies
each clock gate into ``sdlclkp_4`` leaf drivers of at most
``CLOCK_GATE_SINKS`` registers and ``CLOCK_GATE_LOAD`` fF of estimated load.
It then buffers the enable and scan-enable nets that the copies load, with
the don't-use list set first, because ORFS sets it only after the hook.

The tree builder runs on the two clock roots alone (``-clk_nets``) and
clusters gates and free registers 12 within 100 um. ``post_cts.tcl`` reads
the SDC again, so that port delays count from the tree's mean arrival, and
sources ``clock_balance.tcl``, which moves sinks left on branch nets to the
nearest leaf, gives each SRAM clock pin and each free register more than
150 um from a free leaf a ``clkbuf_8`` fed from the gates' tree, feeds the
free registers' tree through ``clkbuf_16`` stages until the free and gated
registers' mean arrivals agree, and puts ``clkbuf_2`` stages in front of
gates whose registers are more than 0.25 ns early. Setup and hold are then
repaired, the placement is legalised, setup is repaired again, chains of
three or more rebuffer cells are removed (``rebuffer_chains.tcl``) and hold
is repaired last with a 0.10 ns margin before the tree margin is checked.

``scripts/clock_report.tcl`` gives the registers' arrival spread, the SRAM
clock pins against the registers' mean and the insertion delay of a
database.

4. Technology Set-up
====================

4.1 Platform
------------

``flow/make_platform.py`` copies the kit's sky130hd platform from ORFS into
``build/platform/sky130hd`` at every build. It reads the platform folder,
the corners (``LIB_CORNERS``, ``CORNERS``) and the SRAM views
(``ADDITIONAL_LEFS``, ``ADDITIONAL_LIBS``) from the design's ``config.mk``,
and changes the copy as follows:

* ``make_tracks.tcl`` from the pitches and offsets of the technology LEF.
* ``setRC.tcl`` from the tables that ``RC_TABLES`` names for each corner
  (``flow/rc_table.csv`` at slow, ``flow/rc_table_min.csv`` at fast), with
  the kit's estimate layers (met1 for signals, met3 for clocks). The first
  corner's values also serve sessions that define no corners, and a corner
  without a table stops the session.
* The fill purpose of met1 to met5 in the stream layer map, without which
  the fill lands on the LEF's layer numbers.
* The don't-use list from ``flow/dont_use.csv`` in place of the kit's own.
* One cell Liberty per corner, each listed with the SRAM views, and the
  first corner's list as ``LIB_FILES``.
* SRAM Liberty copies without the 0.04 ns slew limit of the address and
  mask pins, which no cell meets, and SRAM LEF copies whose input pins carry
  an antenna gate area of 0.06 um2, so that antenna repair protects them.

The script stops when a kit file or view is missing, a pattern matches no
cell or a routing layer has no RC row. The SRAMs have a typical view only,
which every corner reads.

4.2 Don't-use Classes
---------------------

The scan swap maps only the plain rising-edge flops (``dfxtp``, ``dfrtp``,
``dfstp``), so every other sequential class is kept out of synthesis and
repair. The table gives each class of ``flow/dont_use.csv``, the cells it
matched in p19's platform and its reason. The patterns match 94 distinct
cells, since ``df?bp_*`` and ``sdf?bp_*`` also match two set-and-reset flops.

===============================  =====  ===============================================================
Pattern                          Cells  Reason
===============================  =====  ===============================================================
``probe_p_*``, ``probec_p_*``    2      probe buffers with shapes on every metal layer, which block
                                        routing over the cell
``lpflow_*``                     34     low-power cells for designs with more than one supply, and the
                                        block has one
``macro_sparecell``              1      spare gates for later metal fixes, whose only output is a
                                        constant low
``dlx*``, ``dlr*``               17     latches, which the scan swap does not map
``ebufn_*``, ``einv?_*``         13     tri-state drivers, and the block has no tri-state net
``dfrtn_*``, ``sdfrtn_*``        2      flops clocked on the falling edge
``dfbb?_*``, ``sdfbb*``          6      flops with both an asynchronous set and reset
``df?bp_*``, ``sdf?bp_*``        14     flops with a second, inverted output
``edfxtp_*``, ``edfxbp_*``       2      flops with a data enable, which synthesis then builds from a
                                        mux and a plain flop
``sedf*``                        5      scan flops with a data enable
===============================  =====  ===============================================================

4.3 RC Table and Fit
--------------------

``make rc-fit`` extracts the routed database with the kit's OpenRCX max
rules (``scripts/rc_fit.tcl``) after setting each cut layer to the
resistance of the kit's nominal technology LEF
(``sky130_fd_sc_hd__nom.tlef``), the values with which sign-off and ``make
views`` extract. It writes each signal net's routed length per layer, its via
cuts and its extracted capacitance and resistance. ``scripts/rc_fit.py``
reads the same LEF. The via rows take its cut resistances, and li1 and met5,
which carry under 1% of the routed length, take RPERSQ / WIDTH and
CPERSQDIST x WIDTH + 2 x EDGECAPACITANCE. Both are subtracted from the
extracted values, and unit R and C of met1 to met4 are fitted to the rest by
non-negative least squares over all nets. The script stops if the
extraction ran with cut resistances other than the LEF's. The fit is written
to ``build/rc_fit`` and replaces ``flow/rc_table.csv`` by hand, after which
the platform is built again.

Both committed tables are fitted to the detailed route of run f1 (46,573
nets, before its antenna stage): ``flow/rc_table.csv`` with the max rules
(residual 9.65% in capacitance, 1.35% in resistance) for the slow corner,
and ``flow/rc_table_min.csv`` with the min rules (8.09% and 1.35%) for the
fast corner, as sign-off extracts them. ``RCX_TABLE`` names the table that
gives the rows and their order. The table gives the fitted values.

=====  ==========  ==========  ==========  ==========
Layer  R, max      C, max      R, min      C, min
       (kohm/um)   (pF/um)     (kohm/um)   (pF/um)
=====  ==========  ==========  ==========  ==========
met1   1.7072e-03  2.0086e-04  9.6064e-04  1.6465e-04
met2   1.6844e-03  1.6875e-04  9.4778e-04  1.3508e-04
met3   2.3758e-04  2.3730e-04  1.2996e-04  1.9516e-04
met4   2.3475e-04  1.9999e-04  1.2838e-04  1.6851e-04
=====  ==========  ==========  ==========  ==========

Both tables give the cuts 9.30 ohm (mcon), 4.50 ohm (via), 3.41 ohm (via2
and via3) and 0.38 ohm (via4), and li1 and met5 their LEF values at the
nominal corner.

4.4 Reuse by a Next Block
-------------------------

A next block on sky130hd keeps ``make_platform.py`` and the generic scripts
(``scan_swap.tcl``, ``legalise.tcl``, ``stage_margin.tcl``,
``rebuffer_chains.tcl``, ``grt_antenna.tcl``, ``grt_repair.tcl``, ``slew_residue.tcl``,
``drt_antenna.tcl``) unchanged,
and starts from this block's RC table. The table gives what it sets for
itself.

=============================  ===================================================================
Item                           Set by the next block
=============================  ===================================================================
``config.mk``                  design name, sources, SDC, corners (``LIB_CORNERS``, ``CORNERS``),
                               macro LEF, Liberty and GDS, density, clock tree arguments, hooks
floorplan script               outline, utilisation, macro rows and orientations, pin groups and
                               their order
``dont_use.csv``               the classes whose reason rests on its own netlist and scan swap
``rc_table.csv``               a fit to its own first routed database (``make rc-fit``)
``stage_margins.csv``          repair targets and margins measured on this block (section 6)
``pdn.tcl``, ``grt_pre.tcl``   macro grid, and the routing adjustments if its congestion differs
=============================  ===================================================================

5. Sizes
========

The outline was sized from the synthesised netlist of run p19 with its scan
flops, where the cells cover C = 567,617 um2 and the macros
M = 8 x 479.78 x 397.5 + 2 x 683.10 x 416.54 = 2,094,777 um2. One tap site
(0.46 um) every 28 um of row gives a tap share t = 0.46 / 28 = 1.643% of the
rows outside the macros. A utilisation of 46% over cells, taps and macros
then needs a core area of

  A = (C + M (1 - t)) / (0.46 - t) = 2,627,979 / 0.44357 = 5,924,593 um2.

With a 10 um margin on each side at 3:2, (1.5 h - 20) (h - 20) = A gives
h = 2,004.06 um, rounded to an even 2,004 um, and a width of 3,006 um. The
core snapped to sites and rows is 2,985.86 x 1,982.88 um (10.12 to 2,995.98
and 10.88 to 1,993.76 um), 5,920,602 um2, at an estimated utilisation of
(C + M + t (5,920,602 - M)) / 5,920,602 = 46.0%.

The macro columns take 4 x 479.78 + 683.10 = 2,602.22 um of the core width,
which leaves 383.64 um. Two edge strips of 30.46 um (the 30 um keep-out and
one site) and one 6.9 um routing cell leave 315.82 um for the four gaps,
shared 1 : 1 : 1.1 : 1.65 by the nets that crossed row A through each gap in
run p11 (76, 87, 98 and 185). That gives 66.5, 66.5, 73.1 and 109.7 um, and
65.32, 65.32, 72.22 and 108.10 um once each column is aligned to the routing
cells, all above the 45 um minimum.

The rows leave 1,982.88 - 2 x 416.54 - 200 = 949.80 um of core height
besides the 200 um read channel, and 70% of it lies below row A. The
south band's height sets the horizontal tracks (met1 and met3) across the
child-port logic, which every west-to-east net of the band crosses. At 60%
global routing left 221 routing cells of overflow, 165 of them horizontal
in that band (run p21), and at 70% it left 33 (trial f1, record 023). The
channel would run from 10.88 + 664.86 + 416.54 = 1,092.28 um to
1,292.28 um. Row A's top faces, which carry the read data, must then end
0.8 um into a 6.9 um routing cell, within 0.3 um, on the 2.72 um row grid:
the nearest such point puts them at 1,090.72 um (1,090.2 + 0.52), 1.56 um
below the channel's start, since the router counts a cell that a macro
covers in part as blocked. The 848 south pins are spread over the core width less 20 um
at each end and 10 um between the eight groups, (2,985.86 - 40 - 70) / 847
= 3.395 um apart before they are snapped to met2 tracks.

6. Stage Margins
================

The placement, clock-tree and global-route stages each repair setup up to
a target and end by comparing their worst setup slack at the slow corner,
on placement or global-route estimates, with a margin, both in
``flow/stage_margins.csv`` (``flow/stage_margin.tcl``: ``stage_target`` and
``stage_margin``). A miss writes ``stage_margin_STAGE-stopped.odb`` and
stops the run, unless ``STAGE_MARGIN_MEASURE=1`` is set, and each check
writes its figures to ``stage_margin_STAGE.txt`` in the reports.

A margin is the degradation measured on this block, the stage's exit slack
less the sign-off setup slack of the block's final database, that of the
ECO stage's second round. The table derives the present margins from
build h1, whose sign-off read +0.065 ns (record 028). The repair targets
are the margins measured on p21 (record 023), with which p24, p25 and h1
were built. The two columns part because the ECO stage gains setup after
the route, while the repairs before it keep the aims that gave the exits.

=========  ==============  ============================  ===============
Stage      Exit, h1        Margin                        Repair target
=========  ==============  ============================  ===============
place      +0.629 ns       0.629 - 0.065 = 0.564 ns      0.636 ns
cts        +0.132 ns       0.132 - 0.065 = 0.067 ns      0.129 ns
grt        +0.068 ns       0.068 - 0.065 = 0.003 ns      0.148 ns
=========  ==============  ============================  ===============

Before the ECO stage, h1's routed base read -0.105 ns at its own
sign-off's parasitics (on the ECO round's timing), so the detailed route
and the antenna stage lost 0.173 ns after global routing, and the two ECO
rounds gained 0.170 ns. Until record 028 the margins came from p25 and
its one-round ECO, trial e27 (0.211, 0.016 and -0.026 ns).

7. Correlation
==============

``make correlation`` runs ``make rc-fit`` and then ``scripts/correlation.tcl``,
which compares the global-route estimate (``5_1_grt.odb`` with the
platform's RC table) with the routed database and its OpenRCX SPEF, both at
the slow corner in ``func`` mode with propagated clocks. It takes the 500
worst setup endpoints of the estimate and compares each one's arrival, and
it compares the mean wire capacitance of the signal nets routed longer than
100 um. A positive difference means the estimate is later or larger than
the extraction. Every routed net must carry extracted parasitics, and any
FAIL ends the target with an error. The table gives the figures of build
h1's routed base (record 028), the base of the signed-off layout. p21's
base read +11.93% worst and +4.51% mean (record 023), p25's +11.16% and
+4.69% (record 024), and g3's, the first with the table refitted with
the kit's cut resistances, +10.29% and +3.92% (record 027).

=======================  ===============================================  ======  =======
Figure                   h1                                               Limit   Verdict
=======================  ===============================================  ======  =======
path arrival             worst +9.66% at ``stage4_end_strip[0]`` of the   5%      FAIL
                         geometry unit, mean +3.94%, 70.8% of 500
                         within 5%
long-net capacitance     +4.73% (75.67 fF estimated, 72.25 fF             8%      PASS
                         extracted, 10,900 nets)
annotation               0 routed nets without extracted parasitics       none    PASS
=======================  ===============================================  ======  =======

The estimate is above extraction, as in p19 (+11.25% worst, +4.35% mean),
while the unit table fits the extracted nets on their routed lengths within
9.7%. The bias therefore lies in the global routes' lengths and layers
against the detailed routes', and a refit of the table to the routed nets
cannot centre it (record 022). Scaling the estimate down by its mean
difference would leave 494 of p21's 500 paths within 5% and the worst at
7.4%, so centring alone does not meet the target either.
