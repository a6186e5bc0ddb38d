004 First placement of the engine (run r1)
==========================================

Cause
-----

The integrated RTL at ``WAIT_ENTRIES`` = 8 was synthesised (38,779 cells with
the ten macros, against 44,620 at 16) and placed on the generated floorplan
(die 2,973.0 x 1,982.0 um, 46.0% at the floorplan). The first attempt at
placement had three faults of its own:

* Timing-driven global placement ran ``repair_design`` at each overflow step,
  one thread, for over 40 minutes without finishing.
* ``buffer_ports`` chose ``clkdlybuf4s15_1``, a delay cell, for all 178 input
  and 444 output buffers::

      Counter({('outpu', 'sky130_fd_sc_hd__clkdlybuf4s15_1'): 444, ('input', 'sky130_fd_sc_hd__clkdlybuf4s15_1'): 178})

* The SDC's design-wide slew limit of 0.5 ns gave ``repair_design`` after
  placement this much work::

      [INFO RSZ-0034] Found 9071 slew violations.
      [INFO RSZ-0038] Inserted 8429 buffers in 8004 nets.
      Took 4461 seconds: repair_design -verbose -match_cell_footprint

Once repaired, the placed design missed timing far outside the 5% allowed::

    u_req_ingress/req_valid$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_4)   11.42   17.25   -5.83 (VIOLATED)
    u_cpl_ingress/g_bank[0].u_queue/g_entry[0].stored[0]$_DFF_P_/D      11.84   16.14   -4.30 (VIOLATED)
    u_counters/increment[33]$_DFF_PN0_/D                                11.44   15.01   -3.57 (VIOLATED)
    u_child_issue/cmd0_data[10]$_DFF_P_/D                               11.85   14.52   -2.68 (VIOLATED)

``repair_timing`` in the placement hook brought the worst slack to -2.344 ns,
and the stage margin stopped the run, as it should::

    Error: detail_place.tcl, 42 stage_margin: place leaves -2.344 ns of setup slack, below its margin of -0.625 ns

Diagnosis
---------

Three paths crossed the die through logic that the RTL had left
combinational or unregistered:

* ``host_cpl``'s FIFO count and the lock input's ready reached the splitter's
  advance, and from it the map lookup (row B, north of the middle channel)
  and ``hreq_ready`` (south edge): 20 repeaters, about 4 ns of wire, after
  8.6 ns of logic.
* The completion generation check fed the bank queues through 5 ns of wire,
  since the queues sit by the parent banks in row A and the ports at the east
  end of the south edge.
* The RAID-5 piece sizes (a 16-bit add, a carry mask and subtracts) were
  worked out after the issue buffer's head multiplexer, in the cycle that loads
  the child ports.

Fix
---

The flow places by wire length (``GPL_TIMING_DRIVEN`` = 0, 25 s for global
placement) and repairs timing after it, buffers ports with ``buf_4``, and
holds the design to the cells' own 1.5 ns slew limit, while the SRAM pins keep
the 0.5 ns of their run-time view. The RTL was changed at the three causes
(see record 005).

=============================  =============  ==============
Figure                         r1             r2 (record 005)
=============================  =============  ==============
Synthesised cells              38,779         40,595
Port buffers                   clkdlybuf4s15  buf_4
Slew faults at placement       9,071          see 005
repair_design                  4,461 s        see 005
WNS after repair_design        -5.83 ns       see 005
WNS after repair_timing        -2.344 ns      see 005
=============================  =============  ==============

Not checked
-----------

Run r1 stopped at placement, so no clock tree, hold or routing figure exists
for it. Its database was not kept.
