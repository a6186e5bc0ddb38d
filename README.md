# RAID Mapping Engine

`raid_engine` is the fast-path mapping engine of a RAID-on-chip controller, in
SystemVerilog for sky130hd at 80 MHz. It takes 128-bit host I/O descriptors,
looks the volume up in a 256-entry map, places the request on RAID 0, 1, 10 or
5 geometry, cuts it into child commands on four ports, locks the stripe of
partial RAID-5 writes in a two-way hashed lock table, and merges the drives'
completions into host completions through a 1,024-entry parent table. It holds
ten SRAM macros and is one flat block, so flat timing is the block's own.
The specification is in `doc/`.

<img src="runs/017-route-p16.png" width="450" alt="routed raid_engine, run p16">

The picture shows run p16 after its capped detailed route: macro rows in
the middle (map and lock way 1 north, parent banks and lock way 0 south),
the fabric logic along the south edge, and the child-port wiring in the
south band.

## Status

The block is **not signed off**. The figures below come from run p16
(record 017), the design and flow of commit c3694e7, unless another run
is named.

Run p15, `STAGE_MARGIN_MEASURE=1 make signoff THREADS=8` on a fresh clone
of c3694e7, read +0.201 ns after placement, -0.041 ns after the tree and
-0.285 ns at the exit of global routing (overflow 1,207 cells), and
reached detailed routing in 28 minutes. Its detailed route was at 552
markers after 16 passes and 2 h 40 min, with passes of 8 to 17 minutes,
and was stopped so that a sign-off could finish in the session. Run p16
took p15's global-route database through a detailed route capped at 9
passes (4,351 markers), fill, the final report and the GDS, and through a
complete `signoff run`:

    SIGNOFF FAIL raid_engine (not signed off): 21 passed; failed: routing, drc, lvs; open: antenna, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Equivalence, the RTL and gate-level benches, coverage, mutants, crossings,
structure, placement, grid, macros, parasitics, corners, power, IR drop
and the SDC checks pass. Setup misses by 0.354 ns at ss_100C_1v60 on 16
endpoints, from the child-issue head registers to the child-port output
registers, and hold is met at every corner. The clock pin slew at the
typical corner (643.66 ps on 550 pins), slew and capacitance after
routing, 296 antenna nets, and the routing, DRC and LVS faults of the
unfinished route are open (`signoff/pending`). Of the 4,090 router
violations, 3,971 lie in the child-port column of the south band. The
scan shift, four-state and correlation checks ran on p16's database; the
path correlation misses (+11.57% against 5%). The stage margins were
measured again on p16 (`flow/stage_margins.csv`).

A clock tree change on the branch `clock-leaves` (trial k17, record 017)
brings the clock pin slew to 130.49 ps at sign-off, but on a route of
4 passes it missed the port register budget (0.712 ns), hold (-0.022 ns
at ff on SRAM data pins) and setup (-0.886 ns), so it is not merged.

Run p8 (record 014) is the last clean route, of the design before the
setup changes of record 015: no router marker after 46 passes, and
routing, DRC and LVS passing at sign-off.

### RTL freeze

The RTL is frozen at commit d220da9, the RTL of runs r3, p3, p7 and p8. From
here an RTL change needs a reason from a report, a review or a failing test,
named in its commit. Commits 741d4cc, 6a29cea, baef04b, 39b85df and
67e9c65 changed `child_issue`, `wait_list`, `stripe_lock` and `splitter`
after it, each for a setup path of run p8 or of a later trial (record
015). The table gives the design's size at freeze and in runs p15 and p16
(commit c3694e7), whose floorplan was sized from the larger synthesised
area.

| Figure | At freeze (d220da9) | Now (c3694e7) |
|---|---|---|
| `WAIT_ENTRIES` | 8 | 8 |
| Synthesised cells | 40,585 (37,334 logic cells, 12,344 registers), run r3 v3 | 42,197 (38,891 logic cells, 13,338 registers), p16 |
| Placed cells after placement | 43,259 (p3) | 45,431 (p15) |
| Placed cells after the tree | 48,691 (p7) | 50,372 (p15) |
| Placed cells after global routing | 51,943 (p3) | 51,197 and 12,653 antenna diodes (p15) |
| Placed cells after routing | 50,180 besides taps and fill (p8) | 51,197 besides taps, fill and diodes (p16) |
| Die | 2,985.0 x 1,990.0 um (3:2) | 3,006.0 x 2,004.0 um (3:2) |
| Core | 2,964.7 x 1,966.56 um | 2,985.9 x 1,982.9 um |
| Utilisation at the floorplan | 46.08% (cells, taps and macros over the core) | 46.0% |
| Macros | 10 (2.09 mm2) | 10 (2.09 mm2) |

Die, core and utilisation come from `flow/floorplan.py` and the placed
counts from the databases of the runs named.

### Targets

The table gives each target of the requirements against its measured
result. Sign-off figures come from run p16 (record 017, commit c3694e7,
detailed route capped at 9 passes), stage figures from the runs named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function, ten self-checking bench runs | BENCH PASS | pass (RTL and gate level) | `signoff run`, bench and gatesim, p16 |
| Requests per 100 cycles | at least 100 | 100 | bench, `+test=rate` |
| Burst children per 100 cycles | at least 400 | 400 | bench, `+test=rate` |
| Sustained children per 100 cycles | at least 200 | 200 | bench, `+test=workload` |
| RAID-5 sustained children per 100 cycles | at least 200 | 200 | bench, `+test=raid5` |
| First child latency, idle | at most 14 cycles | 12 | bench, `+test=latency` |
| Mutants | signoff's bar | pass (96.7%, control 90%) | `signoff run`, mutants, p16 |
| Coverage, lines and branches | 90% | 100%, 99.8% | `signoff run`, coverage, p16 |
| Lock models (messages, pipeline) | pass | pass | `make model`, commit 48412d0 |
| Equivalence, RTL match, structure, crossings | pass | pass | `signoff run`, p16 |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | -0.354 ns extracted (16 endpoints, -2.432 ns). Stage exits of p15: +0.201 ns after placement, -0.041 ns after the tree, -0.285 ns after global routing | `signoff run`, records 016 and 017 |
| Hold 50 ps, fast corner too | met | met in both modes at every corner (+0.048 ns at ff) | `signoff run`, p16 |
| Slew, capacitance, fanout | Liberty and SDC | 652 slew and 86 capacitance pins over at ss, no repair after routing | `signoff/pending` |
| Port registers from the clock mean | 0.5 ns | 0.398 ns (pass) | `signoff run`, clocks, p16 |
| Clock pin slew | 150 ps at tt | 643.66 ps, 550 of 13,338 pins over | `signoff/pending` |
| Outline 3:2 | 3:2 | 3,006.0 x 2,004.0 um | `make check-floorplan` |
| Starting utilisation | 46% | 46.0% | `flow/floorplan.py`, p15 |
| Pin order on the south edge, APB and test north | as specified | pass | `make check-floorplan` |
| Signals met1 to met4, grid met4 and met5 | as specified | pass | `signoff run`, placement and grid, p16 |
| Router markers, DRC, LVS | none | 4,090 router violations, 754 DRC markers, 94 LVS shorts from the capped route; p8 (record 014) routed clean | `signoff/pending` |
| Antennas | clean | 296 nets | `signoff/pending` |
| Placed cells | about 35,000 | 51,197 besides taps, fill and 12,653 antenna diodes, and 10 macros | `signoff/pending` |
| Power (workload, tt) | reported | 144.87 mW, an estimate with the SRAMs' typical views (83.65 mW) | `signoff run`, power, p16 |
| Static IR drop | 3% per rail | 0.42% (7.60 mV), fed at the met5 strap ends | `signoff run`, ir, p16 |
| Correlation, 500 worst paths and long nets | 5%, 8% | +11.57% (fails; mean +4.54%), +4.08% (passes) | `make correlation`, p16 |
| RC table fitted to OpenRCX | fitted | fitted to run r3 v3 (`flow/rc_table.csv`); the fit to p16 differs by at most 6.4% | `make rc-fit`, record 017 |
| Stage margins from measured degradation | set and enforced | 0.555, 0.313 and -0.069 ns for place, cts and grt (run p16) | `flow/stage_margins.csv` |
| Scan, 8 chains, none crossing clocks | pass | shift simulation passes on all chains of p16 and fails on both broken copies | `make scan-shift scan-shift-test` |
| No unknown control output after reset (Icarus) | pass | pass on the RTL and on p16's netlist; each check fails on its broken input | `make xcheck-rtl xcheck-netlist xcheck-test` |

## Open items

- No uncapped detailed route of the changed design has finished. The
  route of p15 was at 552 markers after 16 passes (2 h 40 min), with
  passes of 8 to 17 minutes in which a few workers ran long, and p8
  needed 47. A clean route takes over three hours at 8 threads,
  so the next complete `make signoff` must start at the beginning of a
  session.
- Setup: -0.354 ns at sign-off on the paths from the child-issue head
  registers to the child-port output registers (p16). The core clock
  reaches the registers about 5.7 ns after its root at ss, with 1.50 ns
  of skew.
- Clock pin slew at the typical corner: 550 pins over 150 ps in p16. The
  leaf split of the branch `clock-leaves` passes it (130.49 ps) but
  misses the port budget, hold and setup on a 4-pass route (k17r, record
  017), so it needs balancing to the registers' mean before it is merged.
- Global-route overflow: 1,207 cells, mostly in the child-port column of
  the south band (x 1,500 to 1,750 um), where 3,971 of p16's 4,090 router
  violations lie. The lock stages and the wait list are placed in the
  south band, so the lock ways' read and write data cross row A. Raising
  the layer adjustments to 0.45, 0.35, 0.2 and 0.15 gave 22,957 cells at
  round 10 (trial t10e). The scan chains add about a meter of the 6.2 m
  of wire after the tree. Chains by location alone cut the overflow to
  355 cells but doubled the hold cells (trial t13), so they were not kept.
- Antennas: repaired on the global routes with about 12,700 diodes,
  which left 6 nets over the ratio there, and 296 nets in p16 after the
  capped route. Jumpers stop the router's reroute with GRT-0183. The ECO
  stage's antenna round restarts the detailed route from over 70,000
  markers (p8_ant2, p8_r1) for a cause not found.
- The ECO stage with repair routed clean on p8 in 43 passes (p8_r1,
  record 017) when its antenna round is left out (`ECO_ANTENNA_ROUNDS=0`).
  It has not been run on a route of the changed design, and slew and
  capacitance after routing stay open until it is.
- Path delay correlation +11.57% against 5% (p16). Net capacitance
  passes.
- The flow stops at a missed stage margin unless `STAGE_MARGIN_MEASURE=1`
  is set. The placement and tree exits of p15 miss the margins measured
  on p16.
- runs/signoff.csv is not recorded, since no route of the changed design
  yet passes routing, DRC and LVS.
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
