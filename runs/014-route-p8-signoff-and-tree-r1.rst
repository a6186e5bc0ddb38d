014 Route and sign-off of p8, ECO round, and the ungated register tree (r1)
============================================================================

Route of p8
-----------

Variant p8 is the global route of p7 (record 013) taken through detailed
routing again with the flow of commit acc53f2, which ends the detailed route
at its first clean pass and leaves antennas to the ECO stage. At 8 threads
the router repeated p7 marker for marker (81,355, 51,273, 47,453, 16,850 and
so on) and reached no marker at iteration 46 after 3 h 07 min. Fill, the
final report and the GDS followed::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 1239 net violations.
    [INFO ANT-0001] Found 1553 pin violations.
    Total wire length = 4881437 um.
    Total number of vias = 525763.

Sign-off of p8
--------------

``signoff run signoff/raid_engine.toml -D variant=p8 -j 8`` ran on the
final database and GDS of p8. The table gives each check that did not
pass, and the figure that run r3 v3 gave (record 010).

==============  ====================================  ====================================
Check           r3 v3 (unfinished route)              p8
==============  ====================================  ====================================
routing         21,818 router markers                 pass (the pending row is stale)
lvs             217 shorts                            pass (the pending row is stale)
drc             3,635 markers in 12 rules             pass (the pending row is stale)
slack           setup -1.593 ns, 673 endpoints        setup -0.807 ns at ss, 103 endpoints, TNS -30.15 ns; hold met in every mode and corner
electrical      3,104 slew and 457 cap pins at ss     576 slew and 87 capacitance pins at ss
antenna         1,282 nets                            1,239 nets
clocks          port registers 0.91 ns from mean      port registers up to 2.16 ns from mean at ss (7 of 657 over 0.5 ns); clock pin slew up to 1.34 ns at tt (433 pins over 150 ps)
parasitics      pass                                  7 to 10 nets without parasitics (the name clash below)
rtl, structure, crossings, equiv, gatesim, power, ir   pass     error: Yosys cannot read the final netlist
==============  ====================================  ====================================

Every check that reads the final netlist stopped in Yosys::

    ERROR: Cannot add cell `\u_child_issue_g_port__2___u_gate_u_cell_delay_0' because
    a signal with the same name was already created

The subtree balance (``flow/clock_balance.tcl``, since commit 1345c76) gave
each delay buffer's output net the buffer's own name, 134 pairs in all,
which Verilog does not allow. The scan shift simulation failed on the same
line in Icarus. The balance now names the net ``<buffer>_out``, and the ECO
stage renames such nets on older databases after reading their parasitics.

The worst setup path is the one of record 013: ``u_child_issue/head[0]``
to the child-port output registers, launched from the ungated register
tree and captured in a gated subtree.

ECO round on p8
---------------

The ECO stage (``make -f flow/flow.mk eco ECO_FROM=p8``) was run twice on
the final database of p8, both times without antenna rounds so that it
could end within the session.

The repaired round (p8_eco, 8 threads) renamed the 134 clashing nets, read
setup -0.589 ns and hold -0.009 ns from p8's own extraction, added 320
cells, resized 94 and routed the 999 changed nets again. The detailed
route started from 9,749 markers, not the 80,000 of a full route, but
stopped falling at 3,159 (2,832 shorts and 326 spacing markers, mostly
met1, between new and untouched nets)::

    9749. 5325. 4924. 4128. 3801. 3665. 3645. 3603. 3435. 3385. 3242. ... 3159. 3159.

The run then ended on a Tcl error at line 362 of ``flow/eco.tcl``, since
the script was edited while the run was reading it. It left no database,
and why the shorts stay was not found.

The round without repair (p8_fix, ``ECO_REPAIR=0``, commit 70daeb9, 4
threads) renamed the nets, rerouted one net whose pin lost its access
point on reload (``u_cmd_channel/readback[80]`` RESET_B, DRT-1231), and
put the fill back. Its route ended with one marker::

    eco: before setup  -0.589 ns tns   -41.510 ns  hold  -0.009 ns tns    -0.009 ns  slew   333  cap    65
    eco: after  setup  -0.588 ns tns   -40.145 ns  hold  -0.009 ns tns    -0.009 ns  slew   333  cap    65  drt      1  antenna  1239

The whole sign-off of p8_fix (``-j 6``) then read the netlist: rtl,
structure, crossings, equivalence, the gate-level bench, power, IR and
parasitics pass, and so does LVS. The round cost the route, though. The
kit's deck finds 1,688 met3 minimum-area markers (m3.6) and three on met1
that p8 did not have, and routing reports them too. They lie on untouched
signal nets (``advance``, ``alloc[27]``, ``clk`` at 1,490.8 um, 1,959.4
um), as if the router had dropped minimum-area patches of routes that it
read back from the database. That was not confirmed. Setup is -0.697 ns
(103 endpoints), and 102 port registers lie over 0.5 ns from the core_clk
mean at ss against 7 in p8, a change that was not looked into. The scan
shift simulation passes on all eight chains of p8_fix and fails on both
broken copies, and the four-state check passes on its netlist and fails
on both broken copies.

The correlation (``make correlation``) ran on p8 with the fitted RC table:
path delay worst +10.39% (mean +3.84%, 80% of 500 endpoints within 5%),
failing the 5% limit, and net capacitance +3.12%, within 8%. The table
fitted to p8 differs from the committed one (fitted to r3 v3) by under 3%
on every layer, so it was not replaced.

The stage margins were measured again on p8 against its sign-off setup of
-0.807 ns: 0.253 ns for placement (-0.554 ns there), 0.404 ns for the
tree (-0.403 ns) and -0.482 ns for global routing (-1.289 ns), whose
estimate was pessimistic. ``flow/stage_margins.csv`` holds them.

Ungated registers on the gates' top tree (r1)
---------------------------------------------

The clock path of ``u_child_issue/head[0]`` in p7 shows where its depth
comes from. The tree builder split ``clk_root`` into a tree for the 147
clock gates and one for the 624 ungated registers, and padded the root of
the latter with ten delay buffers to match the gated subtrees (p7, tree
after repair, placement estimate at ss)::

    0.632 ^ clk_root_buffer/X (sky130_fd_sc_hd__clkbuf_16)
    1.058 ^ delaybuf_75_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
    ...
    3.467 ^ delaybuf_84_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
    4.104 ^ clkbuf_0_clk_root_regs/X (sky130_fd_sc_hd__clkbuf_16)
    6.286 ^ u_child_issue/head[0]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_2)

A path from such a register into a gated subtree shares only the port and
the root buffer with its capture clock. Trial r1 put the ungated registers
into ten regional groups (k-means from a 4 by 3 grid), each driven by a
``clkbuf_16`` at the register nearest its centre, before the tree. The
tree builder then saw 157 sinks on one top tree, gates and group drivers
alike, and inserted no padding chain. It ran from the placement of p7 at
3 threads. The table compares it with p7, both read by the same script.

=================================================  ==========  ==========  ==========
Figure                                             p7          r1          r2
=================================================  ==========  ==========  ==========
Register mean arrival after the tree (ss)          5.79 ns     5.93 ns     (as r1)
Setup after the tree and its repair                -0.403 ns   -0.290 ns   -0.301 ns
TNS after the tree and its repair                  -7.45 ns    -1.67 ns    (not read)
Setup at the end of the global-route repair        -0.747 ns   -1.071 ns   -1.086 ns
Setup after global routing, by the same script     -1.061 ns   -0.875 ns   -1.200 ns
TNS after global routing, by the same script       -55.2 ns    -37.4 ns    -80.9 ns
Stage exit of global routing (flow's own figure)   -1.289 ns   -0.875 ns   -1.200 ns
Overflow at global routing (routing cells)         330         300         (not read)
=================================================  ==========  ==========  ==========

The insertion delay did not fall, since the gates' top tree still spans
the die from the root at the north edge. Variant r2 is the same grouping
as committed (commit f3f1462, nets named ``clk_registers_N``) with the
antenna jumpers below, from the placement of p7 at 4 threads. It matched
r1 after the tree but not after global routing, where its worst paths
were the clock gate enables of ``u_stripe_lock`` and ``u_child_issue``
and, new, the APB read data (``u_apb_regs/prdata[24]`` -0.423 ns), which
met by 1.08 ns in r1. The gain of r1 at global routing is therefore
within the spread of the global-route repair between near-identical
runs, and both changes were taken out of the flow again (commit bf93b78)
so that the flow is the one that made p8. The scripts of the trial stay
in the build folder, and a detailed route of r2, or of r1 without the
jumpers, is what can decide it.

Antenna jumpers at global routing
---------------------------------

On the global route of r1, one round of ``repair_antennas -jumper_only``
took 1,348 antenna violations to 828 in 97 s and added no cell. Diodes at
that point had kept the incremental route running for over 25 minutes in
runs r3 and p7 (records 009 and 013). In the flow of r2, at the end of the
stage, the round put in 600 jumpers on 549 nets and left 860 of 1,360
violations::

    [INFO GRT-0012] Found 1360 antenna violations.
    [INFO GRT-0302] Inserted 600 jumpers for 549 nets.
    [INFO GRT-0012] Found 860 antenna violations.

Whether the jumpers cost the APB paths of r2 was not found out, so they
left the flow with the register groups.

Open
----

- Setup at ss after the ECO round, and the port register skew and clock
  pin slew, which come from the gated subtrees.
- Antennas: the ECO round was run without its antenna rounds, so that
  it ended within the session.
- The shorts that the repaired ECO round's route could not clear, and the
  minimum-area markers that the round without repair left.
- A detailed route that decides the regional register groups and the
  antenna jumpers (r1 and r2 above), which are out of the flow for now.
