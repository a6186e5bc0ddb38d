026 Reset generation, completion queues, RC via rows and the ready cone
=========================================================================

Three faults were mended in one step: the reset generation was cleared by
an APB reset and a core reset that never overlapped, the drive completion
ports retired fewer than two completions a cycle when completions came
back as they fell due, and the RC table's via rows held the ORFS
platform's values under the label of the kit. The new RTL then missed its
margin after global routing in the child ports' ready cone, which a
restructure of that cone's control logic mended. Every build in this record
ran on a new machine, from an empty build folder.

Reset generation
----------------

``reset_generation`` cleared the count at an edge where ``!core_running
&& !presetn_core``. ``presetn_core`` (a ``reset_sync`` on ``clk``) falls
with ``presetn`` and rises two edges after it, and ``core_running`` falls
with ``rst_n`` and rises three edges after it. Each reset was therefore
stretched past its own release, and a reset of the other domain that began
in that stretch was taken as a joint reset. Both signals also entered the
data input of the generation flops, which have no reset, asynchronously.

The count now samples ``rst_n`` and ``presetn`` through two ``sync_2ff``
of equal delay and no reset, is cleared only when both synchronised levels
are low at one edge, and steps when the synchronised ``rst_n`` rises (third
``clk`` edge after ``rst_n`` rises). The reset run sweeps an APB reset and
a core reset of 200 ns 0 to 60 ns apart in 5 ns steps, in both orders, with
children held at the fabric and their tags reused after the sweep:

=========================  ============================  ======================
Order                      previous RTL (e79bf1f)        this RTL
=========================  ============================  ======================
APB reset, then core       0 to 15 ns: cleared (gen 1)   every point: old + 1
core reset, then APB       0 to 25 ns: cleared (gen 1)   every point: old + 1
overlap of 15 to 45 ns     cleared                       cleared
=========================  ============================  ======================

A standalone simulation of the two versions of the reset logic (not kept),
at gaps of 0 to 60 ns in 1 ns steps and five clock phases, failed 251
points on the previous logic and none on the new one.

Completion ports
----------------

``dcplN_ready`` is a flop common to all banks, high only while every bank
queue has room for the completions in the capture and checked registers,
those taken in the cycle and two more. With completions returned as they
fall due, one bank often takes several in a row, and with 8 entries a bank
one queue holding 4 to 6 lowered both readies. The testbench's drive model
no longer returns completions to the banks in turn, and both throughput
runs measure 30,000 cycles after 4,000 of warm-up, with the workload's
RAID-5 writes on the lock sets in turn (with random stripes, writes waited
for locks whose holders' completions sat in the saturated backlog, and
seed 2 read 199.8 with 36 idle port cycles).

=========  =====================  ===================  ====================
Run        previous RTL (8 deep)  this RTL (16 deep)   cycles with both
           seeds 1 to 5           seeds 1 to 5         readies low (new)
=========  =====================  ===================  ====================
workload   198.6 to 198.9         200.0                0
raid5      198.0 to 198.3         200.0                0
=========  =====================  ===================  ====================

The sixteen-entry queues add 2,536 cells to ``cpl_ingress`` (synthesis
run g1: 44,622 cells against 41,893).

RC table
--------

``rc_fit.tcl`` extracted with the cut resistances that the database
carried, the platform's (via3 0.377 ohm, via4 0.0058 ohm), and
``rc_fit.py`` subtracted the same values, so the fitted wire rows were not
distorted; but the table, and so every estimate of the flow, carried vias
9 and 65 times below the nominal tech LEF's 3.41 and 0.38 ohm, with which
sign-off extracts. Both scripts now take the cut resistances, and li1 and
met5, from the tech LEF. Refit on f1's detailed route (``5_2_route.odb``,
46,573 nets):

======  ========================  ========================
Row     before (p19's fit)        after (f1)
======  ========================  ========================
met1    1.6984e-03 / 2.0037e-04   1.7072e-03 / 2.0086e-04
met2    1.6855e-03 / 1.7338e-04   1.6844e-03 / 1.6875e-04
met3    2.3799e-04 / 2.4086e-04   2.3758e-04 / 2.3730e-04
met4    2.3093e-04 / 2.0723e-04   2.3475e-04 / 1.9999e-04
via3    0.377 ohm                 3.41 ohm
via4    0.0058 ohm                0.38 ohm
======  ========================  ========================

(R in kohm/um and C in pF/um at the max rules; residuals 9.65% in C and
1.35% in R.)

Builds
------

=====  ========  ==========================================  ======  ======  ======
Build  Commit    Content                                     place   cts     grt
=====  ========  ==========================================  ======  ======  ======
f1     e79bf1f   previous RTL and table, ``make signoff``     0.332   0.137   0.095
g1     53fa510   reset and queue repairs, previous table     0.335   0.067   -0.457
g2     f412156   g1 with the refitted table                  0.366   0.107   -0.609
g3     56f9c02   g2 with the ready cone restructured         0.629   0.132   0.068
=====  ========  ==========================================  ======  ======  ======

(Setup slack at each stage's exit in ns; the enforced margins are 0.211,
0.016 and -0.026 ns.) f1 rebuilt p25's figures exactly through global
routing. g1 and g2, run with ``STAGE_MARGIN_MEASURE=1``, would have stopped
after global routing. In both every violating endpoint lay in one cone:
``cmdN_ready`` through ``ports_free``, ``advance``, ``pop`` and
``count_next`` to the four ``port_buffered`` copies, ``buffered`` and the
enable of the head set's clock gate and its leaf copies. g2's worst path::

    cmd3_ready (in)                         10.477
    u_child_issue/_3249_/Y  nand2b_4        10.997
    u_child_issue/_3252_/Y  o2111ai_4       12.319
    u_child_issue/_3253_/Y  a21oi_4         12.964
    u_child_issue/_3275_/Y  nand3_4         13.462
    u_child_issue/_5583_/Y  nand2_4         14.315
    u_child_issue/_5586_/X  xor2_1          15.070
    u_child_issue/_7069_/X  or3_4           16.027
    g_expand[3].port_buffered/D             16.387   slack -0.609

Synthesis had put the ready inputs at the head of ten gates. In f1 the same
cells had placed closer together (``_3252_`` output 0.031 pF against
0.078 to 0.102 pF) and the cone ended at +0.110 ns. Commit 56f9c02 forms
the next count and occupancy for both outcomes from registers and selects
them with ``ports_free``, with kept wires to hold that order. The bench,
mutants (29 of 30, 18 of 20) and coverage pass as before. In g3, a
``make signoff THREADS=8`` of that commit with the margins enforced, the
ready cone no longer reaches the worst endpoints after global routing::

    u_child_issue/cmd3_data[11]$_DFF_P_/D      +0.068
    u_child_issue/cmd3_data[8]$_DFF_P_/D       +0.072
    u_splitter/lock_in[472]$_DFF_P_/D          +0.147
    u_child_issue/cmd1_data[9]$_DFF_P_/D       +0.150

and the synthesised netlist has 44,728 cells (``child_issue`` 187 more than
in g1). On g3's placed database, ``signoff run -D odb_stage=3_place --only
crossings,equiv,structure,rtl,size`` passed all five, the crossings with
the generation's two synchronisers listed. Global routing left 70 routing cells of overflow (met3 30, met4
30, met2 9, met1 1), against p25's 40.

g3's detailed route took 54 minutes (p25's, 1 h 33 min). Its antenna
stage found 238 antenna nets, added 565 diodes in round 1, and stopped in
that round's route, as build c26 had (record 025)::

    [ERROR DRT-1231] Pin u_counters/snapshot_count\[166\]$_DFF_PN0_/RESET_B does not have access point
    Error: drt_antenna.tcl, 93 DRT-1231

The round had locked every placed cell, and no diode stood within 3 um of
that flop, whose reset net (``net969``, 53 pins) kept its wires. A scratch
session that repeated the round with ``net969``'s wires taken off before
it ran past the point of the stop and routed the round clean (initial
pass 6,336 markers, 0 after the optimisation passes, 22 minutes at 8
threads; the session wrote no database). Commit f4a1c83 makes that the stage's retry: on
DRT-1231 the stage runs again in a new session with the wires of the
pin's net taken off, up to three attempts, for the base route and for the
ECO stage.

The picture shows g3's cells after global routing, the macros in rows A
and B and the logic in the south band and the north strip.

.. image:: 026-global-route-g3.png
   :width: 480

Build f1: the clean sign-off of the previous RTL
------------------------------------------------

f1 is ``make signoff THREADS=8`` of commit e79bf1f, from an empty build
folder on a new machine, with the stage margins enforced. Its stages
repeated p25's (exits 0.332, 0.137 and 0.095 ns, 2 antenna nets left after
the antenna stage), and its ECO stage repeated e27's at 8 threads as well
as at 6 (8 cells resized, 25 nets rerouted, 3 unchanged nets given their
source wires back). Its sign-off read::

    SIGNOFF PASS raid_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with every figure equal to e27's (setup +0.121 ns, hold +0.078 ns, 64,662
placed cells, 787,834 um2, 160.8 mW), so the record check passed against
``runs/signoff.csv``. ``make checks`` passed the scan shift on all eight
chains and the four-state runs, and rejected the broken copies; the
correlation failed as on p25 (+11.16% path delay, +6.89% capacitance), and
``make signoff`` therefore ended with an error.

Flow
----

Running make again on a finished build ran the floorplan or synthesis and
every later stage again, because ``make_platform.py`` and ``floorplan.py``
rewrote their files and the scan swap made ``1_synth.odb`` newer than
``1_synth.sdc``. Commit d6c331f keeps unchanged files' dates and touches the
SDC after the swap; ``make -d`` then found g1 up to date through global
routing.

Not run or unchecked
--------------------

* g3 stopped in its antenna stage, so no layout of this RTL has a
  sign-off, a correlation, a scan-shift run or views, and its stage
  margins were not measured again: the enforced ones are still p25's exits
  less e27's sign-off.
* The antenna stage's retry was run only as the scratch session above
  (round 1, routed clean), not through flow.mk to the end of a stage.
* The correlation was not measured with the refitted table.
* The reset sweep starts the first reset at one clock phase and moves only
  the second; overlaps under 15 ns, which may be taken either way, are not
  tested.
* No review of the changed reset generation and queue depth was made
  beyond the testbench and this record.
