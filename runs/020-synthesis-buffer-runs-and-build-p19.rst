020 Synthesis buffer runs on wide selects, placement trials, build p19
======================================================================

The select tree of p18cap
-------------------------

Record 019 left the worst setup path of p18cap at -0.381 ns, from the
select copy ``g_expand[1].port_buffered`` to ``cmd1_data[9]``, and took
its two delay cells for hold buffers. They are not. Both are buffers
of the synthesised netlist that the setup repair resized, as the
databases of p18's stages show:

=========================  ==========  ================  ================  ====================
Cell                       Synthesis   After placement   After the tree    After global route
                                       repair
=========================  ==========  ================  ================  ====================
``u_child_issue/_3326_``   buf_1       dlymetal6s2s_1    dlymetal6s2s_1    dlymetal6s2s_1
``u_child_issue/_3339_``   buf_1       buf_1             buf_1             clkdlybuf4s15_2
=========================  ==========  ================  ================  ====================

The first change comes from ``repair_timing -setup`` in
``flow/place_post.tcl``, the second from the setup repair of
``flow/grt_repair.tcl``. The global-route database of p18 holds 37
synthesis buffers resized into delay cells this way, besides its 2,716
hold buffers.

The path itself is a serial run. ABC buffers a wide fanout with about
ten loads a buffer and passes the rest on to the next buffer, so the
select reached its 243 loads through eight buffers in a row (6.5 ns
from the flop's output to the last mux select). No later repair
rebuilds such a run as a tree. Of the 3,281 buffers in p18's netlist,
358 sit in twelve such trees of more than 100 loads behind a register:
the four select copies (243 to 258 loads), the buffer's head pointer
(two bits, 335 and 338), the splitter's skid valid (579), the lock
stage's waiter flag (391), one bit of the issue set (286), the map
sweep flag (148) and two LBA bits of the geometry unit (101 and 110).

Placement trials, judged at global routing
------------------------------------------

Four changes were run from synthesis to the end of global routing and
its repair at 4 threads (``STAGE_MARGIN_MEASURE=1``), each in a clone
of commit 7bb0ef8 with one setting changed. The table gives the worst
setup slack at each stage exit, the worst slack of the core clock group
and the total negative slack after global routing, the overflow and the
counts in the global-route database.

==========  =====================================  =======  =======  =======  ========  =========  ========  ======  ======
Run         Change                                 Place    Tree     Route    core_clk  TNS        Overflow  Cells   Diodes
==========  =====================================  =======  =======  =======  ========  =========  ========  ======  ======
p18         none (make signoff, 8 threads)         +0.533   -0.232   -0.141   -0.02     -1.92      1,132     51,341  11,750
e1          cell padding of one site each side,    +0.471   -0.621   -0.992   -0.46     -136.84    594       52,538  15,755
            global and detailed placement
e3          ``REMOVE_ABC_BUFFERS=1`` (every        +0.389   +0.008   -1.759   -0.46     -224.36    756       51,201  14,752
            synthesis buffer removed)
e6          the synthesis buffers of the twelve    +0.441   +0.003   -0.012   -0.01     -0.01      519       50,663  12,715
            trees removed before placement repair
==========  =====================================  =======  =======  =======  ========  =========  ========  ======  ======

Two more were stopped early: a placement density of 0.33 (e2, stopped
in synthesis to free its threads for e3) and e1 with e3 together (e5,
-0.885 ns after the tree).

Padding halved the overflow but spread the paths. In e1 and e3 the
worst path after global routing is the bounded ``rst_n`` wire through
the test-mode bypass of the reset synchroniser to the reset pins
(``set_max_delay`` of one core period, path group ``path delay``),
whose buffer tree got slower, and the core clock group lost 0.44 ns at
the enable of the buffer's head clock gate. Removing every synthesis
buffer in e3 also rebuilt the reset and scan-enable trees, which
placement repair buffered worse than synthesis had.

e6 removes only the twelve trees. Placement repair (``resize_pre.tcl``
and ``repair_design``) then buffers them by location. The select copies
no longer appear among the worst paths, the route exit meets its stage
margin of -0.069 ns for the first time (-0.012 ns, one endpoint, at the
enable of wait-list entry 7's clock gate), and the overflow falls to
519 routing cells, since the trees no longer run through the
child-port column in serial runs. The change is commit 5b18efa.
``OpenROAD``'s ``remove_buffers`` given a list of instances removed all
3,646 buffers of the design in a scratch session, so the script calls
the resizer's command with the instances.

A fifth trial, e7, ran e6's flow with the delay cells barred while
setup is repaired (at placement, after the tree and after global
routing) and allowed for hold repair. It left +0.556, -0.056 and
-0.051 ns at the three exits, with the core clock group at 0.00 ns,
TNS -1.17 ns, overflow 529 and 2,537 hold buffers against e6's 2,339.
Twenty-six synthesis buffers were still delay cells after global
routing, so repair steps other than the three setup repairs resize
them too. The trial did not better e6 after global routing and was not
taken into the flow.

The tree database of e6 (4 threads) and that of p19 (8 threads) have
the same SHA-1, so the flow up to the tree does not depend on the
thread count.

p18's route repeated
--------------------

p18's own global-route database went through the detailed route again
at 8 threads on an otherwise quiet machine. It repeated p18's marker
counts pass for pass (91,281, 57,083, 54,718 ... 771 after pass 11)
and at the same pace, about 8 minutes a pass, so the slow passes of
p18 came from its layout and not from the load of other runs. It was
stopped after pass 11, since p18 had needed 46 passes and four and a
half hours to reach 20 markers.
