002 Floorplan, grid and scan on a scratch netlist
=================================================

Cause
-----

The flow scripts were brought up before the integrated RTL existed. A
scratch top with the real port list, the ten SRAM macros behind the project's
wrappers (under the hierarchy names the units use), the command channel,
clock gates and pipeline registers was synthesised and run through detailed
placement in ``build/flow_scratch``. The netlist served the flow only and is
not part of the repository.

The first run stopped after 21 minutes of global placement, in the scan
stitch hook::

    source /work/main/flow/scan_stitch.tcl
    Error: global_place.tcl, 78 invalid character "]"
    in expression "...t] getMaster] getName]]"

Fix
---

One bracket was missing in the scan input lookup. The hook is now run once
on the floorplan database in a session of its own before it goes into a
flow run, which takes two seconds against 21 minutes. The second run placed
the design and stitched eight chains::

    scan_stitch: chain 0  core_clk    814 flops
    ...
    scan_stitch: chain 7  apb_clk     312 flops

``make -f flow/flow.mk check-floorplan`` passed every target on the placed
database, and ``check-floorplan-test`` saw the mirrored lock way and the
swapped host request pins rejected.

The table gives the second run's figures.

==========================  ===================
Figure                      Scratch netlist
==========================  ===================
Die                         2,886 x 1,924 um
Utilisation at floorplan    46.07%
Macro gap, edge             50.7 um, 30.5 um
Placed cells (no taps)      62,035
Cell area                   504,062 um2
Scan flops                  6,006
WNS, TNS after placement    0.00 ns, 0.00 ns
Global placement time       1,283 s on 8 threads
==========================  ===================

Not checked
-----------

The scratch logic is smaller than the engine's, so its die came out narrower
than the 60 um macro gap wants. Timing figures of the scratch netlist say
nothing about the engine. The run stopped at detailed placement.
