# RAID Mapping Engine

`raid_engine` is the fast-path mapping engine of a RAID-on-chip controller, in
SystemVerilog for sky130hd at 80 MHz. It takes 128-bit host I/O descriptors,
looks the volume up in a 256-entry map, places the request on RAID 0, 1, 10 or
5 geometry, cuts it into child commands on four ports, locks the stripe of
partial RAID-5 writes in a two-way hashed lock table, and merges the drives'
completions into host completions through a 1,024-entry parent table. It holds
ten SRAM macros and is one flat block, so flat timing is the block's own.
The specification is in `doc/`.

<img src="runs/018-route-p17.png" width="450" alt="routed raid_engine, run p17">

The picture shows run p17 after its detailed route: macro rows in the
middle (map and lock way 1 north, parent banks and lock way 0 south),
the fabric logic along the south edge, and the child-port wiring in the
south band.

## Status

The block is **not signed off**. The figures below come from run p17
(record 018), `STAGE_MARGIN_MEASURE=1 make signoff THREADS=8` on a fresh
clone of commit 040f733, unless another run is named. Record 019 covers
the runs that followed it.

Run p17 is the last complete `make signoff` build. Its detailed route
was clean after 52 passes (2 h 54 min at 8 threads), and its sign-off
ended:

    SIGNOFF FAIL raid_engine (not signed off): 21 passed; failed: routing, drc, lvs; open: antenna, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Routing, DRC and LVS found nothing and failed only on stale pending rows,
since removed. Setup misses by 0.528 ns at ss_100C_1v60 on 27 endpoints,
from the child-issue select `buffered` to the child-port output
registers, and hold is met at every corner. Clock pin slew, the port
registers' distance from the clock mean, slew and capacitance after
routing, and antennas are open (`signoff/pending`). The scan shift and
four-state checks pass on p17's database, and the path correlation
misses.

Commit 964f393 changes the RTL for that setup path: each child port now
selects its source set on its own copy of `buffered`. Build p18, a
`make signoff` of that commit on a fresh clone, left +0.533, -0.232 and
-0.141 ns at the exits of placement, the tree and global routing,
against +0.484, -0.044 and -0.508 ns in p17, and 22 endpoints (-1.9 ns)
short after global routing instead of 197 (-46.0 ns). Its global-route
overflow rose to 1,132 cells, in the child-port column, and its detailed
route needed 11 to 17 minutes a pass from pass 19 and was stopped at 20
markers after pass 46, with no routed database. A copy of its
global-route database routed with passes 0 to 8 only (p18cap, 3,134
markers) read setup -0.381 ns at sign-off (28 endpoints, -3.985 ns)
against p17's -0.528 ns, hold met, clock pin slew 588.7 ps (724 pins)
and the port registers 0.998 ns from the clock mean (88 of 662). The
worst path now starts at a select copy, whose buffer tree holds two hold
delay cells (1.8 ns).

The ECO stage now reads sign-off's SPEF without losing it after the leaf
split (commit 90a8adc), and gives port registers more than 0.40 ns before
the clock mean a clock buffer (commit 9fe535e). Two rounds on p17 show
what it does. In p17_eco3 (the stage as `make signoff` runs it) the
clock pins over 150 ps fell from 503 to 8 (193.0 ps), the port registers
came within 0.409 ns of the mean, slew and capacitance fell from 728 and
90 pins to 137 and 15, and routing, DRC and LVS stayed clean. Setup fell
to -1.205 ns on the same path, and hold missed by 0.016 ns at ff on 13
endpoints. p17_eco4, without the setup repair, read -1.289 ns, so the
loss comes from the rerouting of repaired nets through the child-port
column, not from the setup repair.

### RTL freeze

The RTL is frozen at commit d220da9, the RTL of runs r3, p3, p7 and p8. From
here an RTL change needs a reason from a report, a review or a failing test,
named in its commit. Commits 741d4cc, 6a29cea, baef04b, 39b85df and
67e9c65 changed `child_issue`, `wait_list`, `stripe_lock` and `splitter`
after it, each for a setup path of run p8 or of a later trial (record
015), and commit 964f393 changed `child_issue` for the worst setup path
of p17's sign-off (record 019). The table gives the design's size at
freeze and in build p18 (commit 964f393), whose floorplan was sized from
the larger synthesised area of p17.

| Figure | At freeze (d220da9) | Now (p18, 964f393) |
|---|---|---|
| `WAIT_ENTRIES` | 8 | 8 |
| Synthesised cells | 40,585 (37,334 logic cells, 12,344 registers), run r3 v3 | 41,893 (13,342 registers); p17 42,197 |
| Placed cells after placement | 43,259 (p3) | 45,039 |
| Placed cells after the tree | 48,691 (p7) | 50,493 |
| Placed cells after routing | 50,180 besides taps and fill (p8) | 51,341 besides taps, fill and 11,750 antenna diodes (p18cap, route capped at 9 passes) |
| Die | 2,985.0 x 1,990.0 um (3:2) | 3,006.0 x 2,004.0 um (3:2) |
| Core | 2,964.7 x 1,966.56 um | 2,985.9 x 1,982.9 um |
| Utilisation at the floorplan | 46.08% (cells, taps and macros over the core) | 46.0% |
| Macros | 10 (2.09 mm2) | 10 (2.09 mm2) |

Die, core and utilisation come from `flow/floorplan.py` and the placed
counts from the databases of the runs named.

### Targets

The table gives each target of the requirements against its measured
result. Sign-off figures come from run p17 (record 018, commit 040f733),
stage figures from the runs named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function, ten self-checking bench runs | BENCH PASS | pass (RTL and gate level) | `signoff run`, bench and gatesim, p17 |
| Requests per 100 cycles | at least 100 | 100 | bench, `+test=rate` |
| Burst children per 100 cycles | at least 400 | 400 | bench, `+test=rate` |
| Sustained children per 100 cycles | at least 200 | 200 | bench, `+test=workload` |
| RAID-5 sustained children per 100 cycles | at least 200 | 200 | bench, `+test=raid5` |
| First child latency, idle | at most 14 cycles | 12 | bench, `+test=latency` |
| Mutants | signoff's bar | pass (96.7%, control 90%) | `signoff run`, mutants, p17 |
| Coverage, lines and branches | 90% | 100%, 99.8% | `signoff run`, coverage, p17 |
| Lock models (messages, pipeline) | pass | pass | `make model`, commit 48412d0 |
| Equivalence, RTL match, structure, crossings | pass | pass | `signoff run`, p17 |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | -0.528 ns extracted (27 endpoints, -3.456 ns). Stage exits of p17: +0.484 ns after placement, -0.044 ns after the tree, -0.508 ns after global routing; of p18 (RTL change 964f393): +0.533, -0.232 and -0.141 ns, and -0.381 ns extracted on its route capped at 9 passes (p18cap) | `signoff run`, records 018 and 019 |
| Hold 50 ps, fast corner too | met | met in both modes at every corner (+0.009 ns at ff) | `signoff run`, p17 |
| Slew, capacitance, fanout | Liberty and SDC | 728 slew and 90 capacitance pins over at ss, no repair after routing in this build; 137 and 15 after the ECO round p17_eco3 | `signoff/pending`, record 019 |
| Port registers from the clock mean | 0.5 ns | 0.501 ns (1 of 658 over); 0.409 ns after the ECO round p17_eco3; 0.998 ns in p18cap | `signoff/pending`, record 019 |
| Clock pin slew | 150 ps at tt | 1,038.2 ps, 503 of 13,338 pins over; 193.0 ps, 8 pins over after the ECO round p17_eco3; 588.7 ps, 724 pins in p18cap | `signoff/pending`, record 019 |
| Outline 3:2 | 3:2 | 3,006.0 x 2,004.0 um | `make check-floorplan` |
| Starting utilisation | 46% | 46.0% | `flow/floorplan.py`, p17 |
| Pin order on the south edge, APB and test north | as specified | pass | `make check-floorplan` |
| Signals met1 to met4, grid met4 and met5 | as specified | pass | `signoff run`, placement and grid, p17 |
| Router markers, DRC, LVS | none | none | `signoff run`, routing, drc and lvs, p17 |
| Antennas | clean | 302 nets | `signoff/pending` |
| Placed cells | about 35,000 | 51,286 besides taps, fill and 12,207 antenna diodes, and 10 macros | `signoff/pending` |
| Power (workload, tt) | reported | 145.04 mW, an estimate with the SRAMs' typical views (83.65 mW) | `signoff run`, power, p17 |
| Static IR drop | 3% per rail | 0.42% (7.57 mV), fed at the met5 strap ends | `signoff run`, ir, p17 |
| Correlation, 500 worst paths and long nets | 5%, 8% | +11.35% (fails; mean +4.09%), +4.03% (passes) | `make correlation`, p17 |
| RC table fitted to OpenRCX | fitted | fitted to run r3 v3 (`flow/rc_table.csv`); the fit to p17 differs by at most 5.0% (met4 C) | `make rc-fit`, record 018 |
| Stage margins from measured degradation | set and enforced | 0.555, 0.313 and -0.069 ns for place, cts and grt (run p16); p17 measured 1.012, 0.484 and -0.020 ns | `flow/stage_margins.csv`, record 018 |
| Scan, 8 chains, none crossing clocks | pass | shift simulation passes on all chains of p17 and fails on both broken copies | `make scan-shift scan-shift-test` |
| No unknown control output after reset (Icarus) | pass | pass on the RTL and on p17's netlist; each check fails on its broken input | `make xcheck-rtl xcheck-netlist xcheck-test` |

## Open items

- Setup: -0.528 ns at sign-off in p17, on paths from the child-issue
  select `buffered` to the child-port output registers. Commit 964f393
  gives each port its own copy of the select, and took build p18 from
  -0.508 to -0.141 ns after global routing, and to -0.381 ns extracted
  on a route capped at 9 passes (p18cap). Each copy still drives about
  370 selects through a buffer tree six deep, which the hold repair gave
  two delay cells (1.8 ns); the hold paths that they serve are not yet
  traced.
- Detailed routing of p18: 1,132 cells of global-route overflow (p17:
  884), in the child-port column of the south band, where the select
  copies added logic. Its route ran 11 to 17 minutes a pass on a few
  workers from pass 19 and was stopped at 20 markers after pass 46.
- ECO rounds lose setup: every round so far (p16_eco, p17_eco3,
  p17_eco4) ended 0.3 to 0.8 ns worse than its source, because the nets
  of repaired cells are routed again with detours that placement
  estimates do not see. The worst one runs along the empty gcell row
  between the core's south edge and the pins, on met1 and met3 (record
  019). Closing those layers in the margin rows is the next change; a
  first try with a region adjustment changed no routing resource
  (p17_eco5) and was reverted.
- Clock pin slew at the typical corner: 503 pins over 150 ps in p17. The
  ECO stage's leaf split left 8 pins over (193.0 ps) in p17_eco3, on the
  two leaves that a clock gate feeds, which it leaves alone.
- Port registers: 0.501 ns from the clock mean in p17 and 0.998 ns in
  p18cap (88 of 662, `u_req_ingress` early), against 0.5 ns. The ECO
  stage gives an early leaf one buffer, about 0.15 ns.
- Hold after an ECO round: -0.016 ns at ff on 13 endpoints in p17_eco3
  (`u_stripe_lock/iss_lock_holder` to a parent bank), though the round
  repairs hold with 0.1 ns of margin.
- Slew and capacitance after routing: 728 and 90 pins in p17, 137 and 15
  after the round p17_eco3, where a few rerouted nets came back far
  longer (422.1 fF against 339.7 fF).
- Antennas: about 300 nets after each detailed route, left over from the
  repair on the global routes. The antenna round of the ECO stage moves no
  cell and now clears worker-edge wires first, but its route restarts
  from about 31,000 markers and still had 2 after 46 passes and 2 h 34 min
  (p16_eco2), so `make signoff` runs the stage without it.
- Path delay correlation +11.35% against 5% (p17). Net capacitance
  passes.
- The stage margin of placement is also the setup margin of the
  placement repair, so a new margin changes the next build. The margins
  measured on p17 (1.012, 0.484 and -0.020 ns) are not yet in
  `flow/stage_margins.csv`, and p18, whose stage exits differ, has no
  clean sign-off to measure against. The flow stops at a missed stage margin unless
  `STAGE_MARGIN_MEASURE=1` is set.
- runs/signoff.csv is not recorded.
- The placed count is well over the 35,000 planned with `WAIT_ENTRIES` at
  its least value of 8.
- The Icarus check of the RTL runs on the RTL as elaborated by Yosys
  (`read_slang`, `proc`), since Icarus 13 cannot read the RTL's unpacked arrays
  of structures.
- A parent bank keeps one release place for an allocation, so two
  back-to-back reuses of lock holders' tags in one bank, while the lock's
  release input is full, would lose a release. Tag reuse is a host error, and
  the case is not built by the bench.
- Mutants that survive: a counter snapshot bit that needs 33.5 million
  children, and two argued equivalent (a queue write of bank 1, an init
  sweep address bit).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`, `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros (`$PDK_ROOT`, `/opt/pdk`), Python 3 with numpy (for `make rc-fit`), and for `make model`
the Debian package `rumur`.

## Use

The test command, which `.ci/run` calls:

    make test

It runs `signoff run signoff/raid_engine.toml --only lock,design,bench,mutants`,
the flow through global placement with the flow and floorplan checks (and the
floorplan check on a broken copy, which must fail), and `signoff run --early`
on the placed database.

| Command | Does |
|---|---|
| `make place` | platform, synthesis, scan swap, floorplan and placement |
| `make final` | through the clock tree and routing to `6_final.odb` and GDS |
| `make signoff` | `make final`, the ECO stage on sign-off's parasitics (variant `base_eco`), then every sign-off check and the project's own checks on it |
| `make checks` | scan shift and four-state reset simulations on the final netlist, and the correlation |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlists and SDC of the final block in `build/views` |
| `make rc-fit` | per-layer unit R and C fitted to OpenRCX extraction of the final database |
| `make model` | the Murphi models of the stripe lock |

Results go to `build/`. Each run's record is in `runs/`, and the run table is
`runs/runs.csv`.
