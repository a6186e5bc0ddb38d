005 Placement within the period (run r2)
========================================

Cause
-----

Run r1 (record 004) missed placed timing by up to 5.8 ns on three paths that
crossed the die, and its ``repair_design`` took 75 minutes. Run r2 is the RTL
of commit d220da9 with the fixes below, placed on the same floorplan script.

Diagnosis and fix
-----------------

The RTL was changed at each cause:

=====================  ===========================================  ==========================================
Path in r1             Cause                                        Change
=====================  ===========================================  ==========================================
``req_valid``,         host FIFO count and lock ready reached the   skid register behind each splitter
-5.83 ns               splitter's advance combinationally           output; advance from flops alone
``stored`` in the      generation compare, then 5 ns of wire to     checked completions registered before
bank queues, -4.30 ns  the queues by the parent banks               the queues; room counts that stage
``cmd0_data``,         RAID-5 piece-size adds after the issue       sizes worked out at the lock output and
-2.68 ns               buffer's head multiplexer                    carried in the set's unused lane bits
=====================  ===========================================  ==========================================

A second cause of the long ``repair_design`` was found in r2's own first
attempt, stopped after 30 minutes. A backtrace of the resizer showed it in
``stt::SteinerTreeBuilder::makeSteinerTree`` under
``EstimateParasitics::updateParasitics``: the scan enable (12,497 loads after
the port buffer) and the two synchronised resets (955 and 643 loads) had their
Steiner trees rebuilt after each nearby repair. ``flow/resize_pre.tcl`` now
buffers every signal net of over 300 loads first, one net at a time, and
leaves clock nets to the tree builder::

    3_4_place_resized                 62            574 cb2eb1bfd3debd084317

The placement hook's ``repair_timing`` then took the worst slack from -3.089
to -0.347 ns::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.089 |     -853.3 |     -905.6 |    745 | u_stripe_lock/iss_set\[254\]$_DFF_P_/D
 final |       7 |     410 |       21 |      0 |    18 |    +0.0% |   -0.347 |     -658.5 |      -14.5 |    141 | u_child_issue/cmd0_data\[10\]$_DFF_P_/D

Results
-------

The table compares the two runs at the exit of placement, at ss_100C_1v60
with placement parasitics, ideal clocks, scan flops, clock gates, 5% derates
and 3% uncertainty.

==============================  ==================  ===================
Figure                          r1                  r2
==============================  ==================  ===================
Synthesised cells (10 macros)   38,779              40,595
Die                             2,973.0 x 1,982.0   2,985.0 x 1,990.0 um
Utilisation at floorplan        46.0%               46.07%
Placed logic cells              (stopped)           42,803
Tap cells                       (stopped)           49,249
Logic cell area                 (stopped)           569,299 um2
Flops, all scan                 11,761              12,344
repair_design                   4,461 s             62 s
WNS / TNS, core_clk             -2.344 ns / n.a.    -0.35 ns / -15.43 ns
Worst hold (ideal clocks)       n.a.                -0.19 ns
==============================  ==================  ===================

The worst endpoints of r2 after placement::

    u_child_issue/cmd0_data[10]$_DFF_P_/D                       11.62   11.97   -0.35 (VIOLATED)
    u_splitter/lock_in[377]$_DFF_P_/D                           11.64   11.98   -0.34 (VIOLATED)
    u_stripe_lock/u_wait_list/release_set_match[3]$_DFF_PN0_/D  11.39   11.73   -0.33 (VIOLATED)
    u_geometry/strip_mod7[2]$_DFF_P_/D                          11.59   11.91   -0.32 (VIOLATED)
    u_apb_regs/prdata[27]$_DFFE_PN0P_/D (apb_clk)               18.66   17.23    1.43 (MET)

The worst slack of -0.35 ns is within the placed target of -0.625 ns (5% of
the period). The layout picture is ``005-placement.png``.

Not checked
-----------

``resize_pre.tcl`` buffers the resets with ``repair_net``, which built the
core reset as a chain of twelve ``buf_16`` (10.4 ns to the farthest flop).
Recovery is met by 1.9 ns, but a balanced tree would be shorter. The placed
count of 42,803 logic cells is 22% over the 35,000 planned, with
``WAIT_ENTRIES`` already at its least value of 8.
