006 Clock tree structure (run r2)
=================================

Cause
-----

The first clock tree of run r2, built by the stock ``clock_tree_synthesis``
options of the flow, spread the core_clk arrivals at the registers over
4.5 ns::

    3.51         network latency u_parent_table/g_bank[2].u_bank/u_sram/u_macro/clk0
            8.04 network latency u_parent_table/g_bank[3].u_bank/u_rel_queue/g_entry[3].stored[8]$_DFF_P_/CLK
    3.51    8.04 latency
            4.53 skew

and timing repair after it started from -6.76 ns.

Diagnosis
---------

Expanded clock paths showed three causes:

* The clock port is driven by ``buf_2`` (the specification's driver for every
  input). The tree's root buffer stood at the centre of the die, so the port
  drove 0.277 pF of wire from the north edge, with a 2.08 ns slew and
  1.56 ns of delay::

      2    0.277    2.081    1.562    1.562 ^ clk (in)

* Each of the 152 clock gates (``sdlclkp_1``) drives the root of its own
  subtree, often several hundred microns away, with a 1.79 ns slew and
  1.41 ns of delay::

      1    0.119    1.793    1.413   17.042 ^ u_stripe_lock/u_iss_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_1)

* The tree builder puts the clock gates on a tree of their own and balances
  the register tree against it with a chain of delay buffers, here fifteen
  ``clkbuf_16`` (about 3.8 ns).

Experiments
-----------

Each variant was built from the placed database of r2 in a session of its
own (ss_100C_1v60, placement parasitics, no timing repair). The table gives
the core_clk arrivals at the registers and the setup slack before repair.

=======  ==========================================  ==============  =======  ========  ==========
Variant  Settings                                    Arrivals (ns)   Skew     WNS (ns)  TNS (ns)
=======  ==========================================  ==============  =======  ========  ==========
stock    flow defaults                               3.51 to 8.04    4.53     -2.66     -598.5
a        ``-balance_levels``                         5.48 to 8.02    2.54     -2.65     -1,048.9
b        a, clusters of 20 within 60 um              5.38 to 9.03    3.64     n.a.      n.a.
d        root buffer at each clock pin               5.40 to 8.85    3.46     -2.64     -954.2
e        d, ``-no_insertion_delay``                  2.77 to 7.32    4.55     -3.98     -771.7
g        d, clock gates resized to ``sdlclkp_4``     4.11 to 6.59    2.48     -1.88     -362.7
h        g, ``-no_insertion_delay``                  2.55 to 6.02    3.47     -2.95     -457.4
=======  ==========================================  ==============  =======  ========  ==========

Fix
---

Variant g is kept. ``flow/clock_root.tcl`` (from ``PRE_CTS_TCL``) places a
``clkbuf_16`` beside each clock pin and resizes every clock gate to
``sdlclkp_4``, which has the same pins. The tree is then built with the stock
options.

Timing repair after the first tree of g stopped on a removal check from
``presetn`` (timed against apb_clk) to the core-side synchroniser
``u_apb_reset_core``, which no hold buffer could mend. That path crosses
clocks and ends at a synchroniser, so both SDCs now carry
``set_false_path -hold`` from ``presetn`` to core_clk, with the reason.

Not checked
-----------

The gated subtrees are still about 2 ns later than the free registers, and
the tree builder does not balance them finely. Register-level cloning of the
clock gates, which would shorten the subtrees, was not tried.
