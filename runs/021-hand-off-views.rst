021 Hand-off views of p19's routed base
=======================================

The run
-------

The views were written from the routed base of run p19 (commit 5b18efa,
``6_final.odb`` and ``6_final.gds`` of variant ``base``), which is the
database that ``make signoff`` signs off. The ECO round (``base_eco``)
was not used. The target ran in a clone of commit 8dfdf2f with the
changes below, at 4 threads::

    make views VIEWS_DB=/var/cache/raid_build/p19src_build/flow/results/sky130hd/raid_engine/base/6_final.odb \
               VIEWS_GDS=/var/cache/raid_build/p19src_build/flow/results/sky130hd/raid_engine/base/6_final.gds \
               THREADS=4

It took 3 min 51 s and wrote every view. Each timing model was written in
an OpenROAD session of its own, with one cell library and one scene::

    slow, inputs undriven: worst slack max -0.12;worst slack min 0.15
    typical, inputs undriven: worst slack max 3.09;worst slack min 0.05
    fast, inputs undriven: worst slack max 4.05;worst slack min -0.00

Changes to make views
---------------------

The first run of the target as committed also completed, but its SPEF
files were not the parasitics that sign-off timed. The database carries
the platform's cut resistances, and sign-off sets the kit's nominal
values before extraction at every corner. ``views.tcl`` now reads them
from the kit's nominal technology LEF, and the log shows the difference::

    views: via3 0.3766 ohm in the database, 3.41 ohm in the kit
    views: via4 0.0058 ohm in the database, 0.38 ohm in the kit

With the kit's values, the three SPEF files are equal to sign-off's apart
from the date and the divider in the header. The table compares the two
runs.

==================================  ====================  ====================  ==========
Figure (p19 base)                   Database cuts         Kit cuts              Sign-off
==================================  ====================  ====================  ==========
SPEF against sign-off's             differs               equal past header     reference
hold at ss, committed SDC           +0.24 ns              +0.246 ns             +0.246 ns
hold in the model sessions,         +0.14, +0.05,         +0.15, +0.05,         not run
ss, tt, ff                          -0.01 ns              -0.00 ns
==================================  ====================  ====================  ==========

The other changes are these:

- The block's OpenROAD database is copied into the views as
  ``raid_engine.odb``.
- ``write_abstract_lef -bloat_occupied_layers`` also covered met5 whole,
  over the supply pins. The met5 obstruction is now dropped, after the
  script has found no signal wire, obstruction or placed cell on met5.
- The LEF and both netlists carry a header that names the source
  database and says that the Liberty views are estimates. Each Liberty
  file marks itself as an estimate in its ``comment`` attribute and in a
  header comment, which also gives the registers' mean clock arrival at
  its corner.
- The model session refuses a second cell library or scene.

Reading the abstract
--------------------

The LEF was read against the floorplan outputs of p19 and section 10 of
the specification, with a scratch script that also loads it in
OpenROAD. The table gives what was found.

====================  ===============================================================
Item                  Abstract of p19's base
====================  ===============================================================
size                  3,006.0 x 2,004.0 um, equal to the floorplan's die
signal pins           951, each a single met2 rectangle of 0.28 x 2.0 um whose centre
                      is the floorplan's location
south edge            848 pins in the fabric's order, west to east, valid, ready,
                      then data from bit 0
north edge            103 pins: APB (83) from 1,105.61 to 1,482.81 um, ``clk`` at
                      1,500.29 um and ``rst_n`` at 1,504.89 um about the centre at
                      1,503.0 um, test (18) from 1,522.83 to 1,601.03 um
supply pins           VDD 72 and VSS 73 met5 straps, 1.6 um wide at a pitch of
                      27.2 um, from x = 10.12 um to 2,996.32 um (VDD) and
                      2,995.98 um (VSS)
obstructions          li1, met1 to met4, nwell and pwell, each one rectangle from
                      x = 1.91 to 2,996.32 um over the full height; none on met5
====================  ===============================================================

The GDS has the single top cell ``raid_engine`` of 3,006.0 x 2,004.0 um
(read with KLayout), and it and the database are byte copies of p19's.
The netlist without supplies holds 50,663 standard cells and the 10
SRAMs. The one with supplies adds the ``VDD`` and ``VSS`` ports, 12,715
diodes, 50,630 tap cells and 395,172 fill cells.

Reading the timing models
-------------------------

The models were read against the budgets of the functional SDC. The
budget is the external delay from the registers' mean clock arrival, so
the block may use the period less the budget. At an input the block's
requirement is the model's setup arc plus the mean arrival (core_clk
5.402 ns and apb_clk 2.297 ns at ss). At an output it is the model's
clock to output at the SDC's load (0.020 pF on the fabric, 0.010 pF on
APB) less the mean arrival. The last column is the worst port slack in
an OpenROAD session on the view's SPEF with the committed SDC, which
gives sign-off's -0.118577 ns and +0.246482 ns at ss. The table
gives the ss view of p19's base.

========================  ======  ======  =======  ===========  ======  =========
Interface                 Period  Budget  Allowed  Requirement  Margin  Block STA
========================  ======  ======  =======  ===========  ======  =========
host request in           12.5    4.4     8.10     6.046        2.054   1.007
host request ready out    12.5    4.4     8.10     1.845        6.255   5.854
host completion out       12.5    5.0     7.50     1.991        5.509   5.100
host completion ready in  12.5    5.0     7.50     5.576        1.924   0.675
child commands out        12.5    5.6     6.90     2.514        4.386   3.936
child ready in            12.5    5.6     6.90     5.797        1.103   -0.032
drive completions in      12.5    5.0     7.50     5.484        2.016   0.784
drive ready out           12.5    5.0     7.50     2.106        5.394   4.961
APB in                    20.0    9.0     11.00    9.098        1.902   0.595
APB out                   20.0    9.0     11.00    2.076        8.924   8.045
========================  ======  ======  =======  ===========  ======  =========

Every interface is within its budget in the model, but the margins are
larger than in the block's own analysis, by 0.40 to 0.88 ns at the
outputs and by 1.05 to 1.31 ns at the inputs. ``write_timing_model`` sets the port delays, the port loads and
every timing derate aside while it works, and it leaves the clock
uncertainty out. The setup arc of ``paddr[3]`` (6.802 ns) is the STA
path from that port without its derates: 8.718 ns of data over 1.05,
0.717 ns of setup, less 2.107 ns of capture clock over 0.95. The arcs
through the SRAMs therefore rest on their typical view with no 10%
derate, and the header notes say so. The child ready inputs show the
gap best. Their path from ``cmd3_ready`` to the enable of
``u_child_issue/g_port[0].u_gate`` misses by 0.032 ns at sign-off (its
second failing endpoint), while the model gives 1.103 ns of margin. The
top level must apply its own derates and uncertainty to the block.

Hold was read with the budgets' minimum of 0 ns. At ff the smallest
model margin is 0.189 ns (APB inputs), against 0.059 ns in the block's
analysis. The fast view's hold arcs differ from the slow view's on all
187 inputs that have one, and the slow arcs are larger by up to
2.915 ns, so the fast view is not built from slow delays. The largest
hold arc is that of ``scan_in[1]`` at each corner (4.652, 2.614 and
1.738 ns). Its path to the scan input of
``u_map_lookup/command_words[58]`` is the worst hold path at ff, at
+0.031 ns with the SDC's ``buf_2`` driving cell and -0.005 ns with the
ideal input of the model session, which is the -0.00 in the run's
output.

Each output's arc is the latest clock to output only, so a top-level
hold check on the block's outputs uses the late delay. The models have
no power data. 310 ports have no arc: 174 outputs tied to a constant
through a ``conb_1``, 134 inputs whose port buffer drives nothing, and
``scan_en`` and ``test_mode``, which the functional SDC holds at 0.

Reading the SDC
---------------

Both SDC views are byte copies of ``constraints/func.sdc`` and
``constraints/shift.sdc``. Read on the views' SPEF, they give sign-off's
figures exactly, as the table shows.

===========================  ======================  ======================
Mode and corner              Sign-off, setup, hold   Views, setup, hold
===========================  ======================  ======================
func, ss_100C_1v60           -0.118577, +0.246482    -0.118577, +0.246482
func, tt_025C_1v80           +3.049457, +0.103647    +3.049457, +0.103647
func, ff_n40C_1v95           +4.064223, +0.030533    +4.064223, +0.030533
shift, ss_100C_1v60          +14.542527, +0.246482   +14.542527, +0.246482
===========================  ======================  ======================

Note that both files source the sign-off tool's SDC helper for
``at_mean_arrival``, and that the budgets count from the mean arrival
only when ``::clock_tree_built`` is set to 1 before they are read.
Without it the budgets are counted from the ideal clock edge.

Failures and what was not checked
---------------------------------

Each new check was seen to fail on a bad input. ``make views`` stops with
``views: missing input`` for a missing database. ``views.tcl`` stops on
the platform's technology LEF (no cut resistance) and on a copy of the
database with a met5 obstruction added. ``views_timing.tcl`` stops when
given the ff and ss cell libraries together. The scratch reading script
failed on a LEF with ``clk`` moved by 10 um and a met5 obstruction put
back, and on a fast view replaced by the slow one.

The following were not checked:

- No shift-mode timing model was written, so the test ports have no
  arcs for scan shift.
- No top-level session read the models, and no tool checked the
  abstract's pin access or compared it with the layout.
- The models' SRAM arcs remain estimates until the SRAMs have views at
  ss and ff.
- The checks in ``views.tcl`` for a signal wire on met5, for the pin
  count and for the removal of the met5 obstruction were not seen to
  fail.
