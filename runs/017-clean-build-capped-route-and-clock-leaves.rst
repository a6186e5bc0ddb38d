017 Clean build, a capped route to sign-off, and clock leaves
=============================================================

Clean build (p15)
-----------------

``STAGE_MARGIN_MEASURE=1 make signoff THREADS=8`` ran on a fresh clone of
commit c3694e7. It repeated p13 and p14 figure for figure: +0.201 ns after
placement, -0.041 ns after the tree, 1,207 cells of overflow and -0.285 ns
at the exit of global routing. Synthesis and placement took 5 minutes,
the tree 3, the global-route stage 18 and its repair session 2, so
detailed routing started 28 minutes after the clone.

The detailed route followed p13 marker for marker. Its passes slowed from
the ninth on, when a few workers of each batch ran for ten minutes or more
while the others waited (the load fell to three cores at 8 threads). The
table gives the markers at the end of each pass and its time.

=====  ========  ========  =====  ========  ========
Pass   Markers   Minutes   Pass   Markers   Minutes
=====  ========  ========  =====  ========  ========
0      92,119    8.8       8      4,351     8.8
1      58,546    9.1       9      3,846     13.7
2      54,229    9.7       10     1,962     15.3
3      19,301    14.0      11     1,155     17.0
4      10,434    5.9       12     941       11.4
5      8,350     5.2       13     662       9.6
6      6,853     5.3       14     631       8.3
7      5,639     4.7       15     552       8.7
=====  ========  ========  =====  ========  ========

Passes are counted from 0, as the router does. Run p8 went from 550
markers at pass 13 to none at pass 46 in 88 more minutes, with passes
about two thirds as long as p15's. At that rate p15 would have reached
finish and sign-off after the session's time, so it was stopped in pass
16, 2 h 40 min into detailed routing.

Capped route (p16)
------------------

Run p16 took p15's global-route database (``5_1_grt.odb``) through
detailed routing capped at 9 passes (``DETAILED_ROUTE_END_ITERATION=8``
runs passes 0 to 8), fill, the final report and the GDS, with the ORFS
targets of the flow in the same checkout. Its route repeated p15's passes
and ended at 4,351 markers after 1 h 15 min. Its sign-off is
therefore a complete run of every check on a layout that still has
router markers. Routing, DRC and LVS fail on those markers, and every
other figure stands for the design of commit c3694e7 with the caveat that
the last passes of a clean route move some wires.

``signoff run signoff/raid_engine.toml -D variant=p16`` took 28 minutes at
8 jobs and ended::

    SIGNOFF FAIL raid_engine (not signed off): 21 passed; failed: routing, drc, lvs; open: antenna, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The lock was not applicable because the run was made in a clone outside
the project's folder. Equivalence, the RTL and gate-level benches,
coverage, mutants, crossings, structure, placement, the grid, macros,
parasitics, corners, power, IR drop and the SDC checks pass. The misses
are these.

=====================  ==========================================================
Check                  Figure in p16
=====================  ==========================================================
slack                  setup -0.354 ns at ss_100C_1v60 in func mode, 16 of 27,292
                       endpoints (-2.432 ns in all), u_child_issue/head_set[96]
                       to cmd0_data[7]; hold met at every corner in both modes
                       (+0.048 ns at ff_n40C_1v95); shift setup +14.37 ns
clocks                 clock pin slew 643.66 ps at tt_025C_1v80 (limit 150 ps),
                       550 of 13,338 register clock pins over; port registers
                       pass at 0.398 ns from the mean (limit 0.5 ns)
electrical             652 slew pins (worst 1.79 ns against 1.5 ns) and 86
                       capacitance pins at ss_100C_1v60, with no repair after
                       routing
antenna                296 nets (worst ratio 1,997 against 400 on alloc[4],
                       met3)
routing                4,090 router violations, 1,190 shorts
drc                    754 markers (m1.2 484, m2.2 191, m1.7 32, m3.2 18)
lvs                    94 shorts, and 56 wires touching an SRAM's inner met1
record                 runs/signoff.csv not yet recorded
=====================  ==========================================================

Of the 4,090 router violations, 3,971 lie in the child-port column of
the south band (x 1,500 to 1,950 um, y below 620 um), under parent bank
3, where the global route was most congested. Setup misses by
0.354 ns against -0.697 ns in p8_fix, on the same kind of path from the
child-issue head registers to the child-port output registers. Power on
the workload run is 144.87 mW (83.65 mW of it the SRAMs, an estimate on
their typical views) and the static IR drop 0.42% (7.60 mV). The design
has 42,197 cells after synthesis and 63,850 placed, of which 12,653 are
antenna diodes, at 49.2% utilisation of the core.

The project's own checks ran on p16's final database. The scan shift
passed on all eight chains (lengths 1,861 to 314). Its test of a broken
chain then failed, because the flop whose scan enable it ties low,
``u_stripe_lock/s1_payload[128]``, takes its data from ``lock_in[128]``,
the flop before it in the chain, so the chain still shifted. The test now
takes the first flop from the middle whose data is not the previous
flop's output (commit c7db5a3), and the broken copy fails on chain 3 with
200 mismatches. The four-state checks of the RTL and of the netlist pass,
and both of their broken copies fail. The correlation of the 500 worst
setup endpoints after global routing with the extraction reads a worst
difference of +11.57% (limit 5%), a mean of +4.54% and 54.6% within 5%.
The mean capacitance of the 10,271 nets over 100 um differs by +4.08%
(limit 8%). The unit R and C fitted to p16's extraction differ from the
committed table (fitted to r3 v3) by at most 6.4% (met4 capacitance), so
the table was kept.

The stage margins were measured again on p16, from the stage exits of
p15, which are the same database's.

=====  ===========  ============  ================  ==========
Stage  Exit (p15)   Sign-off      Degradation       Was (p8)
=====  ===========  ============  ================  ==========
place  +0.201 ns    -0.354 ns     0.555 ns          0.253 ns
cts    -0.041 ns    -0.354 ns     0.313 ns          0.404 ns
grt    -0.285 ns    -0.354 ns     -0.069 ns         -0.482 ns
=====  ===========  ============  ================  ==========

``flow/stage_margins.csv`` now holds these. The placement and tree exits
miss them, so a full build still needs ``STAGE_MARGIN_MEASURE=1`` until
setup closes.

.. image:: 017-route-p16.png
   :width: 640

ECO stage with repair (p8_r1)
-----------------------------

The ECO stage of ``flow/eco.tcl`` with its repair was run on p8's final
database at 4 threads (run p8_r1), to learn whether a repaired round
routes clean. The repair inserted 35 buffers and resized 37 cells for
slew and capacitance, and took setup from -0.589 ns to -0.416 ns with
45 buffers and 65 resized cells (placement estimates on the changed
nets), and added 28 hold buffers::

    eco: before setup  -0.589 ns tns   -41.510 ns  hold  -0.009 ns tns    -0.009 ns  slew   333  cap    65
    eco: 320 cells added, 94 resized, 50078 locked
    eco: 53 cells moved, wires of 999 changed nets removed
    eco: wires of 109 nets ending on a worker edge inside a pin removed

The route of the changed nets went from 7,939 markers to none in 43
passes and 1 h 31 min, the last marker alone taking 17 minutes. The
antenna round that followed found 1,242 nets, inserted 4,150 diodes and
started the route again from 72,723 markers at 40% of its first pass, as
in p8_ant2 (record 015). The run was stopped there, so it wrote no
database. A repaired round therefore routes clean on this block when it
has no antenna round (``ECO_ANTENNA_ROUNDS=0``), and antennas must be
repaired before the detailed route, as the flow now does.

Clock pin slew of the register tree
-----------------------------------

Sign-off allows 150 ps of slew at the typical corner on every register
clock pin. On p13's global-route database, read at the typical corner by
a scratch script, 589 of 13,358 register clock pins were over it with
placement parasitics (worst 0.466 ns) and 985 with global-route
parasitics (worst 0.865 ns). The tree of p13 was saved straight after the
tree builder and compared with the tree after the flow's own hooks, in a
rerun of p13's tree stage (base0) that repeated it exactly. Four causes
were found.

- The tree builder clusters a net's sinks only above 200 sinks. Smaller
  gated subtrees get plain H-tree leaves, such as the splitter request
  leaf with 11 sinks over 780 um (0.245 ns), and some registers stay on
  upper nets (``clknet_3_6_0_clk_root_regs``, 0.605 ns). Full clusters of
  20 within 100 um already sit at 110 to 150 ps.
- ``repair_clock_sinks`` moved 426 pins to a nearer leaf with no bound on
  that leaf's load. The slot 3 leaf of ``u_child_issue`` went from 15
  sinks at 0.119 ns to 38 at 0.258 ns.
- The macro clock pins hang on the nearest register leaf. Map SRAM 0's
  ``clk0`` went on ``clknet_leaf_16_clk_root_regs``, 903 um from its
  buffer, which took that leaf from 0.070 ns to 0.465 ns.
- The clock wire estimate on met3 does not see leaves that cross a macro
  row. Those were the worst with global-route parasitics (bank 0's recent
  leaf, 0.273 ns estimated and 0.865 ns routed).

The fix was built in a clone in 17 trials from p13's placement at 4
threads. Each macro clock pin gets a clkbuf_16 beside the macro, fed by a
copy of the nearest register leaf buffer, and ``repair_clock_sinks`` no
longer moves macro pins. A new step, ``flow/clock_leaves.tcl``, splits by
location every leaf whose slowest sink is over 0.18 ns at the slow corner
(about 120 ps at the typical one), or which holds over 24 sinks or spans
over 300 um, for up to eight rounds, and one more subtree balance at
0.4 ns follows. The tree builder's clusters hold 14 registers within
80 um. Splitting upper nets of the gated subtrees as well (trials k5 to
k16) put copies of branch buffers around the lock SRAMs, which gave hold
misses of up to -0.6 ns at global route, so only leaves are split (trial
k17). In the same work the timer was found to keep stale slews between
split rounds until told of the netlist change, and a third balance round
stopped on a name that an earlier round had taken.

The table compares p13 with k17 (placement parasitics unless named;
insertion and port registers at the slow corner with test_mode and
scan_en at 0).

=============================================  ==================  ==================
Figure                                         p13                 k17
=============================================  ==================  ==================
Register clock pins over 150 / 120 ps          589 / 2,219         0 / 39
Same, global-route parasitics (worst)          985 / 3,527         11 / 434
                                               (0.865 ns)          (0.164 ns)
core_clk insertion min / mean / max            4.93 / 5.98 /       5.57 / 6.03 /
                                               6.58 ns             6.99 ns
Port registers over 0.5 ns from the mean       1                   2
Setup after the tree                           -0.041 ns           +0.002 ns
Overflow after the global route                1,207               950
Setup at the end of global-route repair        -0.194 ns           -0.212 ns
Setup at the global-route exit                 -0.285 ns           -0.426 ns
Delay cells at the global-route exit           2,177               2,643
=============================================  ==================  ==================

The global-route exit of k17 meets the margin of -0.482 ns then in force, but its worst
core_clk path (``u_child_issue/cmd3_data[7]``, -0.43 ns) is 0.4 ns worse
than p13's, and the tree takes a fifth more hold cells. The remaining
pins over 150 ps with global-route parasitics are on two leaves of parent
bank 0 that cross row A.

Run k17r took k17's global route through a detailed route capped at 4
passes (17,567 markers) and ``signoff run --only timing`` on that
database without fill. The leaves pass the clock pin slew, but the tree
now misses the port budget and hold, and setup is worse than p16's (which
had 9 passes).

==============================  ==================  ==================
Figure at sign-off              p16 (9 passes)      k17r (4 passes)
==============================  ==================  ==================
Clock pin slew at tt            643.66 ps, 550      130.49 ps, none
                                pins over           over
Port registers from the mean    0.398 ns            0.712 ns, 19 of
                                                    658 over
Setup at ss, func               -0.354 ns (16)      -0.886 ns (31)
Hold at ff                      +0.048 ns           -0.022 ns (3, SRAM
                                                    din0 of bank 2)
core_clk mean arrival at ss     5.69 ns             5.79 ns
==============================  ==================  ==================

The hold misses are data pins of a parent bank's SRAM, whose clock now
arrives through two more buffers, and the early port registers are the
capture registers of ``u_cpl_ingress``. The change is kept on the branch
``clock-leaves`` and not merged, since it trades one sign-off miss for
three. The next step is to keep its leaf split and macro buffers while
balancing the split leaves to the registers' mean.
