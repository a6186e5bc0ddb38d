003 Synthesis settings at full size
===================================

Cause
-----

The first synthesis of the integrated RTL (SYNTH_HIERARCHICAL = 1,
ABC_AREA = 1, an empty ADDER_MAP_FILE, SYNTH_ARGS = -noabc) gave 62,983
cells, far above the 35,000 placed cells planned. Four settings were
synthesised from the same RTL and compared after ``repair_design`` on the
netlist, with ideal wires and clocks, at ss_100C_1v60 against
``constraints/func.sdc``.

Fix
---

ABC_AREA = 0 with the empty adder map and -noabc is kept. It gives the same
worst slack as the first setting with 29% fewer cells. The kit's adder map
builds ripple carries out of ``fa`` cells, and the 48-bit adds then take
about 26 ns::

    u_child_issue/cmd1_data[62]$_DFF_P_/D (sky130_fd_sc_hd__dfxtp_1)   11.92   25.96  -14.05 (VIOLATED)

The table gives each setting's figures.

========  ========  ============  ===========  ==========  ==========
Setting   ABC_AREA  Adder map     SYNTH_ARGS   Cells       core_clk
========  ========  ============  ===========  ==========  ==========
A         1         empty         -noabc       62,983      +2.35 ns
B (kept)  0         empty         -noabc       44,552      +2.37 ns
C         1         kit           (none)       55,349      -14.05 ns
D         0         kit           (none)       42,050      -15.54 ns
========  ========  ============  ===========  ==========  ==========

Cell counts include the ten macros and precede the scan swap. The slack is
the worst of the core_clk path group. The synthesised area was 2.613 mm2
(A), 2.592 (B), 2.594 (C) and 2.583 (D), macros included.

Not checked
-----------

Slack without wires says only how deep the logic is. Placed timing of
setting B is in the next run. The wait list alone holds 13,465 of the cells
of setting A at WAIT_ENTRIES = 16.
