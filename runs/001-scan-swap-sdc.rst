001 Scan swap under a loaded SDC
================================

Cause
-----

Every flop of the synthesised netlist is replaced by its scan twin
(``dfxtp`` to ``sdfxtp``, ``dfrtp`` to ``sdfrtp``, ``dfstp`` to ``sdfstp``).
``dbInst::swapMaster`` refuses the swap because the twin has two more pins::

    [WARNING ODB-0045] Failed(termSize) to swap: sky130_fd_sc_hd__dfrtp_1 -> sky130_fd_sc_hd__sdfrtp_1 first_stage

The swap therefore destroys each flop and creates the twin under the same
name. A two-flop test netlist showed what that does to constraints already
read. OpenSTA drops the deleted pin from an exception and keeps the rest, so
``set_max_delay -from d -to first_stage/D`` came back from ``write_sdc`` as::

    set_max_delay\
        -from [get_ports {d}] 5.0000

The bound then covered every path from the port. Done in POST_FLOORPLAN_TCL,
where ORFS has read the SDC, the same widening would reach
``2_1_floorplan.sdc`` for every crossing exception that names a flop pin.

Fix
---

``flow/scan_swap.tcl`` runs in a session of its own on ``1_synth.odb``
right after synthesis, with no SDC loaded. Instance and pin names do not
change, so the floorplan stage reads ``1_synth.sdc`` onto the scan netlist
unchanged. The floorplan is also sized with the scan flops in place.

=========================  ==================  =================
Item                       Swap in the hook    Swap in own session
=========================  ==================  =================
Exception as written       ``-from d``         ``-from d -to first_stage/D``
Floorplan area counted     plain flops         scan flops
=========================  ==================  =================

Not checked
-----------

The widening was shown on the test netlist only. No flow run used the hook.
