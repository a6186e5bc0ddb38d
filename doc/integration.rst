=====================================
RAID Mapping Engine Integration Notes
=====================================

1. Design
=========

The RAID mapping engine (``raid_engine``) is delivered to the chip as one
hard block on sky130hd. It holds ten SRAM macros, has one supply pair and
runs on two asynchronous clocks, ``clk`` at 80 MHz and ``pclk`` at 50 MHz.
Its function, ports and registers are given in RAID Mapping Engine
Specification and RAID Mapping Engine Interface. These notes give what the
chip needs to place, connect, time and power the block.

The figures come from the final database of build h1 (record 028), the
second round of the ECO stage on the routed base of ``make signoff``,
which sign-off passed, where a table does not name another run. The open
items are listed in section 9.

2. Views
========

2.1 Files
---------

``make views`` writes the views of the routed database into
``build/views``. It takes ``6_final.odb`` and ``6_final.gds`` of the flow
variant ``base`` unless ``VIEWS_DB`` and ``VIEWS_GDS`` name others, and it
stops if an input is missing or a view is not written. The table lists the
files.

==============================  ================================================  ================================
File                            Content                                           Written by
==============================  ================================================  ================================
``raid_engine.odb``             the block's OpenROAD database                     copy of ``6_final.odb``
``raid_engine.gds``             layout with fill and the macros' layout merged    copy of ``6_final.gds``
``raid_engine.lef``             abstract with outline, signal pins, supply        ``write_abstract_lef
                                straps and obstructions                           -bloat_occupied_layers``
``raid_engine.v``               netlist without supply pins, taps, fill and       ``write_verilog -remove_cells``
                                antenna diodes
``raid_engine_pg.v``            netlist with ``VDD``, ``VSS`` and every cell      ``write_verilog -include_pwr_gnd``
``raid_engine_CORNER.lib``      timing model in ``func`` mode at ss_100C_1v60,    ``write_timing_model``
                                tt_025C_1v80 and ff_n40C_1v95 (CORNER ``slow``,
                                ``typical``, ``fast``)
``raid_engine_CORNER.spef``     parasitics with the kit's OpenRCX max, nom and    ``extract_parasitics``
                                min rules and the kit's via resistances
``raid_engine_MODE.sdc``        constraints of mode ``func`` and ``shift``        copies of the block's SDC
==============================  ================================================  ================================

Both SDC files source the sign-off tool's helper (``at_mean_arrival``) to
count port delays from the mean clock arrival, so they can be read only
where that tool is installed. The LEF, both netlists and each Liberty file
say in their header that figures resting on the SRAMs' typical views are
estimates.

2.2 Timing Models
-----------------

Each model is written from the routed netlist with the SPEF of its corner
and the ``func`` SDC without its input drivers, since ``write_timing_model``
would add the clock port's driver to every arc. A model holds ``func`` mode
only and has no supply pins, and its area is that of the cells and macros
(2,852,121 um2 in p19), not the outline. Shift timing at the chip level uses
the netlist, the SPEF and the shift SDC. The SRAMs have a typical view only
(TT, 1.8 V, 25 C), which every corner reads, so every figure at ss and ff
that rests on a macro arc is an estimate. Each model is written in a session
of its own with one corner loaded, because with several corners the fast
model took the slow corner's delays.

The models carry no derate and no clock uncertainty, since
``write_timing_model`` drops both, and an output arc holds only the latest
clock-to-output. Their margins are therefore 0.40 to 0.88 ns larger than the
block's own analysis at the outputs and 1.05 to 1.31 ns at the inputs (run
p19, record 021), and a chip-level hold check on an output is optimistic by
the same cause. Chip sign-off should time the block from its netlist and
SPEF. The table compares the worst slack of the session behind each model of
p19's routed base, with undriven inputs, and sign-off of the same database.

=============  ============  ===============  ============  ===============
Corner         Setup, views  Setup, sign-off  Hold, views   Hold, sign-off
=============  ============  ===============  ============  ===============
ss_100C_1v60   -0.12 ns      -0.119 ns        +0.15 ns      +0.246 ns
tt_025C_1v80   +3.09 ns      +3.049 ns        +0.05 ns      +0.104 ns
ff_n40C_1v95   +4.05 ns      +4.064 ns        -0.00 ns      +0.031 ns
=============  ============  ===============  ============  ===============

At ff the session's worst hold ends at ``scan_in[1]`` with an ideal input
(-0.005 ns), where sign-off's ``buf_2`` driver gives +0.031 ns. 310 ports
have no arc: 174 outputs tied to a constant, 134 inputs that drive nothing,
``scan_en`` and ``test_mode``.

3. Outline and Pins
===================

3.1 Outline
-----------

The block is 3,006.0 x 2,004.0 um (3:2, 6.024 mm2), class ``BLOCK``, with
its origin at the south-west corner. The core runs from 10.12 to 2,995.98 um
in x and from 10.88 to 1,993.76 um in y. The abstract covers li1 and met1 to
met4 with obstructions over the core, and leaves met5 open for the supply
straps, so no chip signal wire can cross the block below met5. How the
chip's router reaches the pins was not tried.

3.2 Signal Pins
---------------

Every signal pin is a met2 rectangle 0.28 um wide and 2.0 um deep at the
die edge, on a met2 track (0.46 um pitch, 0.23 um offset). The south edge
carries the host and fabric interfaces, and the north edge the APB, clock,
reset and test pins. The table gives the groups west to east with their
spans, which the floorplan script has placed alike in every build since run
p19 and which match the pins of p21's routed database.

=================  ====  ====  =====================================  =========  =========
Group              Edge  Pins  Order, west to east                    x from     x to
=================  ====  ====  =====================================  =========  =========
``hreq_*``         S     130   valid, ready, data[0] to data[127]     29.67      468.05
``hcpl_*``         S     66    valid, ready, data[0] to data[63]      481.39     702.19
``cmd0_*``         S     130   valid, ready, data[0] to data[127]     715.53     1,153.45
``cmd1_*``         S     130   valid, ready, data[0] to data[127]     1,166.79   1,604.71
``cmd2_*``         S     130   valid, ready, data[0] to data[127]     1,618.05   2,055.97
``cmd3_*``         S     130   valid, ready, data[0] to data[127]     2,069.77   2,507.69
``dcpl0_*``        S     66    valid, ready, data[0] to data[63]      2,521.03   2,741.83
``dcpl1_*``        S     66    valid, ready, data[0] to data[63]      2,755.17   2,975.97
APB                N     83    ``pclk`` to ``pslverr``, see below     1,105.61   1,482.81
clock and reset    N     2     ``clk``, ``rst_n``                     1,500.29   1,504.89
test               N     18    ``test_mode`` to ``scan_out[7]``       1,522.83   1,601.03
=================  ====  ====  =====================================  =========  =========

The APB pins run ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
``paddr``, ``pwdata``, ``prdata``, ``pready`` and ``pslverr``, and the test
pins ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``, each bus from
bit 0 upwards. The 848 south pins lie 3.395 um apart on average with 10 um
between groups, and the north pins 4.6 um apart. The floorplan script places
them from the core width, so they move only when the outline does.

4. Clocks, Modes and Port Budgets
=================================

4.1 Clocks
----------

The two clocks are asynchronous, and their crossings inside the block are
bounded by the block's own SDC (RAID Mapping Engine Specification, section
9.3). Two modes are signed off. In ``func`` both ``test_mode`` and
``scan_en`` are 0, and in ``shift`` both are 1. Capture with ``test_mode`` at
1 and ``scan_en`` at 0 is not a signed-off mode. The table gives each clock by
mode.

==========  ========  =======  =====  =================  ================
Clock       Port      Period   Mode   Setup uncertainty  Hold uncertainty
==========  ========  =======  =====  =================  ================
core_clk    ``clk``   12.5 ns  func   0.38 ns            0.05 ns
apb_clk     ``pclk``  20.0 ns  func   0.60 ns            0.05 ns
both        both      40.0 ns  shift  1.20 ns            0.05 ns
==========  ========  =======  =====  =================  ================

Each clock port drives one ``clkbuf_16`` 20 um inside the core below its
pin, and the tree starts at that buffer. The next table gives the mean clock
arrival at the registers of build h1, from which every port budget
counts, as the views' own sessions computed it (``make views`` on h1's
database, each corner with the kit's extraction rules for it).

========  ============  ============  ============
Clock     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  ============  ============  ============
core_clk  4.276 ns      2.400 ns      1.582 ns
apb_clk   1.669 ns      0.926 ns      0.617 ns
========  ============  ============  ============

4.2 Port Budgets
----------------

Each interface's budget is the share of the period taken outside the block
in ``func`` mode. It applies to valid, data and the returning ready alike,
with a minimum of 0 ns, and counts from the mean arrival of section 4.1. The
table gives the budgets and the share left inside the block after the setup
uncertainty.

====================  ==============================  ==========  =======
Interface             Ports                           Outside     Inside
====================  ==============================  ==========  =======
host request          ``hreq_*``                      4.4 ns      7.72 ns
host completion       ``hcpl_*``                      5.0 ns      7.12 ns
child commands        ``cmd0_*`` to ``cmd3_*``        5.6 ns      6.52 ns
drive completions     ``dcpl0_*``, ``dcpl1_*``        5.0 ns      7.12 ns
APB                   ``psel`` to ``pslverr``         9.0 ns      10.4 ns
resets and test       ``rst_n``, ``presetn``,         25% of the
                      ``test_mode``, ``scan_*``       period
====================  ==============================  ==========  =======

Every input is modelled as driven by ``sky130_fd_sc_hd__buf_2``. Outputs are
loaded with 20 fF on the host and fabric interfaces and 10 fF elsewhere.
Every port's first or last flop is placed next to its pin, and every valid
and ready output comes straight from a flop. The reset ports are bounded by
a maximum delay of one core period to their synchronisers. In ``shift`` mode
every port has 25% of the 40 ns period.

5. Resets
=========

Both resets are active low, assert asynchronously and are released through a
two-flop synchroniser in their own domain, which ``test_mode`` bypasses. The
table gives their requirements.

===========  ==========  ==========================================
Reset        Domain      Minimum low time
===========  ==========  ==========================================
``rst_n``    core_clk    200 ns (16 ``clk`` cycles), both clocks running
``presetn``  apb_clk     200 ns (10 ``pclk`` cycles), both clocks running
===========  ==========  ==========================================

The minimum makes sure that the synchronisers of the reset generation sample
each reset (RAID Mapping Engine Specification, section 9.5). The next table
gives what each reset does.

=============  ==================================================================
Reset          Effect
=============  ==================================================================
core alone     The core is cleared at once, and requests in flight are lost
               without a host completion. After release the generation
               advances by one, and the init sweep holds ``hreq_ready`` and both
               ``dcplN_ready`` low for 512 to 530 ``clk`` cycles. The map is then
               empty, and completions of earlier children are dropped as stale.
               APB commands end with ``pslverr`` until the sweep is done.
APB alone      The APB slave and the staging words are cleared at once and
               ``pready`` is held low. A map write that the core has taken
               finishes whole, and one that it has not taken is dropped. Core
               traffic, the counters, the map and the generation are kept.
joint          Both of the above, and the generation is cleared to 0. The first
               release of ``rst_n`` sets it to 1. Which overlaps of the two
               resets are taken as joint is given in RAID Mapping Engine
               Specification, section 9.4.
=============  ==================================================================

Further detail is given in RAID Mapping Engine Specification, section 9.4,
and RAID Mapping Engine Interface, section 7.

6. Rules for the Host and the Fabric
====================================

The block relies on the rules below, which the chip must keep. They are the
integration rules of RAID Mapping Engine Interface, section 10, with the
port dependencies of its section 9.1.

=====  ======  ========================================================================
Rule   Party   Requirement
=====  ======  ========================================================================
1      both    A valid never waits on the block's ready and is held with its data
               until the transfer.
2      host    Each tag names one outstanding request at a time.
3      host    ``hcpl_ready`` never waits on ``hreq_ready``.
4      host    The map is loaded after every core reset, and traffic to a volume is
               stopped before its entry is changed.
5      fabric  Exactly one completion is returned for every child, with the child's
               tag, member and generation.
6      fabric  No write of a RAID-5 set starts until all of the set's old reads have
               returned. Each child of the set carries their number (m + 1) in
               ``cmdN_data[95:92]``.
7      fabric  Whenever ``rst_n`` and ``presetn`` are low together, or their low
               periods come within 10 ns of each other, however short the
               overlap, every child sent before ``rst_n`` fell is discarded before
               any completion is returned after the reset. Every completion is
               returned or discarded before the fourth core reset after its
               child was sent, when the 2-bit generation repeats.
8      both    Each reset is held low for at least 200 ns with both clocks running.
               Outside a reset either clock may stop. At power-on both resets are
               held low together for at least 25 ns with ``clk`` running.
9      both    ``test_mode`` and ``scan_en`` are 0 in functional operation.
=====  ======  ========================================================================

No port of the block waits on ``hreq_ready``, and its completion ports never
wait on its child ports. The fabric may therefore hold ``cmdN_ready`` low
until completions have been taken, and with rules 3 and 5 the waits form no
loop.

7. Scan
=======

Every flip-flop is a scan flop (13,901 in build h1), and the macros are not
in the chains. The chains are stitched by placement, so their lengths change
with every build. No chain crosses clocks, so no lockup latch is needed. The
table gives the chains of build h1.

======  ========  ===============  ================  =====
Chain   Clock     Input            Output            Flops
======  ========  ===============  ================  =====
0       ``clk``   ``scan_in[0]``   ``scan_out[0]``   1,941
1       ``clk``   ``scan_in[1]``   ``scan_out[1]``   1,942
2       ``clk``   ``scan_in[2]``   ``scan_out[2]``   1,940
3       ``clk``   ``scan_in[3]``   ``scan_out[3]``   1,941
4       ``clk``   ``scan_in[4]``   ``scan_out[4]``   1,945
5       ``clk``   ``scan_in[5]``   ``scan_out[5]``   1,937
6       ``clk``   ``scan_in[6]``   ``scan_out[6]``   1,941
7       ``pclk``  ``scan_in[7]``   ``scan_out[7]``   314
======  ========  ===============  ================  =====

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clock ports run at
25 MHz. ``test_mode`` makes both reset synchronisers pass their reset port
straight through, and ``scan_en`` opens every clock gate through its test
enable. ``scan_out`` has no meaning in ``func`` mode. The shift simulation
of build h1's database passes on all eight chains (record 028).

8. Power
========

8.1 Supply Pins
---------------

The block's supply pins are its met5 straps, which run east to west over the
whole core. Every cell's ``VPWR``, ``VPB``, ``VGND`` and ``VNB`` and every
macro's ``vccd1`` and ``vssd1`` are joined to them inside the block, which
has one voltage domain. The table gives the pins of run p19.

=======  ======  =====  ======  ======  ========================  ======================
Pin      Use     Layer  Straps  Width   Strap centres, y          x
=======  ======  =====  ======  ======  ========================  ======================
``VDD``  POWER   met5   72      1.6 um  38.08 to 1,969.28 um      10.12 to 2,996.32 um
``VSS``  GROUND  met5   73      1.6 um  24.48 to 1,982.88 um      10.12 to 2,996.32 um
=======  ======  =====  ======  ======  ========================  ======================

Each supply repeats every 27.2 um, and ``VDD`` and ``VSS`` alternate 13.6 um
apart. Below them lie met4 straps between the macros (1.6 um at a 27.14 um
pitch) and met1 rails, and each macro's met4 ring is joined to the met5
straps above it.

8.2 Power and IR Drop
---------------------

The power is analysed at tt_025C_1v80 on the workload run of the testbench.
The table gives the figures of build h1's sign-off. Its split by class
(macros, clock network, sequential and combinational cells) was not read
from h1's run; trial e27's, on the previous RTL, was 83.6 mW in the
macros' typical views, 39.5 mW in the clock network, 18.9 mW in
sequential and 18.7 mW in combinational cells, of 160.8 mW.

===========================  ==========
Figure                       Build h1
===========================  ==========
total                        168.6 mW
static IR drop, ``VDD``      9.41 mV (0.52%)
static IR drop, ``VSS``      9.21 mV (0.51%)
===========================  ==========

The macros' power comes from their typical Liberty and is an estimate. The
static IR drop is solved at 1.8 V with the instance powers of the workload
run, with each met5 strap fed near its west and east ends only. The limit
is 3% per rail, and the block has no partition to share it with.

9. Open Items
=============

Sign-off of build h1's database, ``make signoff`` of the present flow with
the ECO stage's two rounds, passed with setup at +0.065 ns and no antenna
net (record 028). The table gives the open items.

===================================  ==================================================  ==================
Item                                 Figure                                              Limit
===================================  ==================================================  ==================
path delay correlation               +9.66% worst (mean +3.94%), h1's routed base        5%
global-route overflow                70 routing cells along the map macros' north        none
                                     faces (h1)
placed cells                         68,068 placed in h1, of which 41,087 logic cells,   about 35,000
                                     the rest antenna diodes, taps and fill
SRAM views                           typical only, macro timing and power estimated      all corners
===================================  ==================================================  ==================

The port registers are clocked within 0.347 ns of the mean arrival from
which the budgets of section 4.2 count, inside the 0.5 ns that sign-off
allows. Hold is met at every corner (+0.030 ns at ff_n40C_1v95), and no
slew, capacitance or fanout limit is exceeded.
