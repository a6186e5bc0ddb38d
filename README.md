# RAID Mapping Engine

`raid_engine` is the fast-path mapping engine of a RAID-on-chip controller, in
SystemVerilog for sky130hd at 80 MHz. It takes 128-bit host I/O descriptors,
looks the volume up in a 256-entry map, places the request on RAID 0, 1, 10 or
5 geometry, cuts it into child commands on four ports, locks the stripe of
partial RAID-5 writes in a two-way hashed lock table, and merges the drives'
completions into host completions through a 1,024-entry parent table. It holds
ten SRAM macros and is one flat block, so flat timing is the block's own.
The specification is in `doc/`.

<img src="runs/010-congestion-drc-v3.png" width="450" alt="routed raid_engine, run r3 v3, congestion and router markers">

The picture shows run r3 (variant v3) after detailed routing, as the flow's
congestion map: macro rows in the middle (map and lock way 1 north, parent
banks and lock way 0 south), the fabric logic along the south edge, and the
router's remaining markers as white crosses in the child-port and splitter
regions.

## Status

The block is **not signed off**. The RTL is frozen (section below). The last
complete `signoff run` is that of run r3 (variant v3, flow of commit 943ab2d,
record 010): 22 checks pass, and routing, antenna, slack, electrical,
clocks, DRC, LVS and record fail (`signoff/pending`).

Since then the flow was changed to remove the congestion that left run r3's
route unfinished (records 011 and 012): placement density 0.38, tree
builder options, scan chains ordered by clock net, clock gates moved to
their registers and buffered, gated subtrees balanced to the registers'
mean arrival, slow clock pins moved to nearer leaves, fill layers in the
stream map, and global-route adjustments of 0.20, 0.20, 0.10 and 0.10.
Variant p3 (flow of commit 1345c76 without the subtree balance and the
clock slew repair, which came with the same commit) went through global
routing with 417 routing cells of overflow, and its detailed route
converged from 81,387 markers to 9 after 43 iterations, where the run was
ended before it wrote a database. Variant p7 (flow of commit bc46903, the
committed flow) went through global routing with 330 routing cells of
overflow and setup -1.289 ns, and its detailed route reached no marker at
iteration 46 (record 013). The antenna repair that the flow then runs
found 1,239 violations, and the detailed route that follows it started
again from 83,570 markers. That route was still running when this commit
was made, so p7 has no database after routing yet and has not been signed
off. Two trials on the core_clk tree (q1, q2 in record 013) were judged at
global routing and rejected.

### RTL freeze

The RTL is frozen at commit d220da9, the RTL of runs r3, p3 and p7. From
here an RTL change needs a reason from a report, a review or a failing test,
named in its commit. The table gives the design's size at freeze.

| Figure | Value | Source |
|---|---|---|
| `WAIT_ENTRIES` | 8 | `rtl/raid_engine.sv` |
| Synthesised cells | 40,585 (37,334 logic cells, 12,344 registers) | `signoff run`, size, run r3 v3 |
| Placed cells after placement | 43,259 | run p3, `3_place.odb` |
| Placed cells after the tree | 48,691 | run p7, `4_cts.odb` |
| Placed cells after global routing | 51,943 | run p3, `5_1_grt.odb` |
| Die | 2,985.0 x 1,990.0 um (3:2) | `flow/floorplan.py` |
| Core | 2,964.7 x 1,966.56 um | `flow/floorplan.py` |
| Utilisation at the floorplan | 46.08% (cells, taps and macros over the core) | `flow/floorplan.py` |
| Macros | 10 (2.09 mm2) | `flow/floorplan.py` |

### Targets

The table gives each target of the requirements against its measured result.
Bench figures come from commit f562db3. Sign-off figures come from run r3
variant v3, stage figures from the runs named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function, ten self-checking bench runs | BENCH PASS | pass | `signoff run`, bench |
| Requests per 100 cycles | at least 100 | 100 | bench, `+test=rate` |
| Burst children per 100 cycles | at least 400 | 400 | bench, `+test=rate` |
| Sustained children per 100 cycles | at least 200 | 200 | bench, `+test=workload` |
| RAID-5 sustained children per 100 cycles | at least 200 | 200 | bench, `+test=raid5` |
| First child latency, idle | at most 14 cycles | 12 | bench, `+test=latency` |
| Mutants | signoff's bar | pass, three survivors | `signoff run`, mutants |
| Coverage, lines and branches | 90% | 100%, 99.8% | `signoff run`, coverage |
| Lock models (messages, pipeline) | pass | pass | `make model`, commit 48412d0 |
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | pass on `6_final.odb` of r3 v3 | `signoff run`, record 010 |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | r3 v3: -1.593 ns extracted (673 endpoints). p3: -0.554 ns after placement, -0.261 ns after the tree, -1.374 ns after global routing | records 010 and 012 |
| Hold 50 ps, fast corner too | met | r3 v3: met in func at every corner; removal -0.024 ns in shift mode | record 010 |
| Slew, capacitance, fanout | Liberty and SDC | r3 v3: 3,104 slew and 457 capacitance pins over at ss | record 010 |
| Clock tree | port registers within 0.5 ns of the mean | r3 v3: 0.91 ns at ss. After the subtree balance (p4, placement estimate) 373 of 12,050 registers lie over 0.5 ns from the mean, against 1,706 before | record 011 |
| Clock pin slew | 150 ps at tt | r3 v3: 553 ps on 115 pins; pins over 0.20 ns at ss now move to a nearer leaf | records 010 and 011 |
| Outline 3:2 | 3:2 | 2,985.0 x 1,990.0 um | `make check-floorplan` |
| Starting utilisation | 46% | 46.08% | `make check-floorplan` |
| Pin order on the south edge, APB and test north | as specified | pass | `make check-floorplan` |
| Signals met1 to met4, grid met4 and met5 | as specified | pass | record 010 |
| Router markers | none | r3 v3: 21,818 after 6 iterations. p7: none after 46 iterations, before the antenna repair's new route | records 010 and 013 |
| Placed cells | about 35,000 | 43,259 after placement and 51,943 after global routing (p3), and 10 macros | `signoff/pending` |
| Power (workload, tt) | reported | 142 mW, an estimate with 5 mW per SRAM | `signoff run`, power, r3 v3 |
| Static IR drop | 3% per rail | 0.44% (VDD), fed at the met5 strap ends | `signoff run`, ir, r3 v3 |
| Correlation, 500 worst paths and long nets | 5%, 8% | -10.61%, -13.24% with the kit RC table | `make correlation`, record 010 |
| RC table fitted to OpenRCX | fitted | fitted to run r3 v3 (`flow/rc_table.csv`) | `make rc-fit` |
| Stage margins from measured degradation | set and enforced | 1.137, 1.480 and 1.074 ns for place, cts and grt (run r3 v3) | `flow/stage_margins.csv` |
| Scan, 8 chains, none crossing clocks | pass | shift simulation passes on all chains of `6_final.odb` of r3 v3 and fails on a broken one | `make scan-shift scan-shift-test` |
| No unknown control output after reset (Icarus) | pass | pass on the RTL and on `6_final.odb` of r3 v3; each check fails on its broken input | `make xcheck-rtl xcheck-netlist xcheck-test` |
| Antennas | clean | r3 v3: 1,282 nets, not repaired | `signoff/pending` |
| LVS | clean | r3 v3: 217 shorts; fill layers now in the stream map, not yet checked | record 010 |
| DRC | clean | r3 v3: 3,635 markers in 12 rules (m1.2 spacing 2,280) | record 010 |

## Open items

- The route of p7 to GDS and a complete `signoff run` on it, with
  `--record`. Then the stage margins and the correlation (with the fitted
  RC table) measured again on that run. Antennas are repaired only after
  detailed routing, and that repair makes the router start again
  (record 013), which doubles the route's 3.5 hours.
- Setup at global routing (-1.289 ns in p7) comes largely from the clock:
  core_clk reaches the registers at 5.7 to 6.8 ns at ss and the paths share
  only 0.7 ns of it, so the 5% derate costs up to 1.2 ns on a path. Cloning
  the clock gates (q1) and a trunk to the middle channel (q2) did not
  shorten the unshared part (record 013).
- Clock wires that cross a macro row: the tree still reaches some subtrees
  round the macros, so the placement estimate is up to 1.75 ns early at
  the registers (record 012), and global routing repairs setup and hold
  that the tree's repair did not see.
- The flow stops at placement with the present stage margins, which were
  measured on the unfinished route of r3 v3. Measurement runs set
  `STAGE_MARGIN_MEASURE=1`, which reports a miss and goes on.
- The ECO stage (`make -f flow/flow.mk eco ECO_FROM=p7`, `flow/eco.tcl`)
  has run once, on the unfinished route of r3 v3 with each detailed route
  capped at one iteration: repair, legalisation, the route of the 3,194
  changed nets and one antenna round ran, and the run stopped at the
  placement check after fill (DPL-0033, padding beside a `conb_1`). The
  padding is now cleared before fill, which has not been run again, and
  the stage has not yet run on a clean route.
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
| `make signoff` | `make final`, then every sign-off check and the project's own checks |
| `make checks` | scan shift and four-state reset simulations on the final netlist, and the correlation |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlists and SDC of the final block in `build/views` |
| `make rc-fit` | per-layer unit R and C fitted to OpenRCX extraction of the final database |
| `make model` | the Murphi models of the stripe lock |

Results go to `build/`. Each run's record is in `runs/`, and the run table is
`runs/runs.csv`.
