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

The block is **not signed off**. Run r3 (variant v3, flow of commit
943ab2d, RTL of commit d220da9) went from synthesis to GDS, and the whole
`signoff run` was run once on it (record 010). Its detailed route was
stopped after six iterations with 21,818 router markers, and antennas were
not repaired, so routing, antenna, slack, electrical, clock, DRC and LVS checks fail
(`signoff/pending`), and `runs/signoff.csv` is not recorded yet. Every other check passes: 22 in all. The RTL is
not frozen, because the congestion that leaves those markers may call for
changes in the child-port logic.

The table gives each target of the requirements against its measured result.
Bench figures come from commit f562db3, flow and sign-off figures from run r3
variant v3.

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
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | pass on `6_final.odb` | `signoff run`, record 010 |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | -1.593 ns extracted (673 endpoints) on the unfinished route; -0.113 ns after the tree, -0.519 ns after global routing | record 010 |
| Hold 50 ps, fast corner too | met | met in both modes at every corner; removal -0.024 ns in shift mode | record 010 |
| Slew, capacitance, fanout | Liberty and SDC | 3,104 slew and 457 capacitance pins over at ss | record 010 |
| Clock tree | port registers within 0.5 ns of the mean | 0.91 ns at ss; SRAM clock pins -0.50 to +0.58 ns from the register mean | `signoff run`, `scripts/clock_report.tcl` |
| Outline 3:2 | 3:2 | 2,985.0 x 1,990.0 um | `make check-floorplan` |
| Starting utilisation | 46% | 46.07% | `make check-floorplan` |
| Pin order on the south edge, APB and test north | as specified | pass | `make check-floorplan` |
| Signals met1 to met4, grid met4 and met5 | as specified | pass; 21,818 router markers | record 010 |
| Placed cells | about 35,000 | 51,497 after routing and repair (run r3 v3), 42,803 logic cells after placement (run r2), and 10 macros | `signoff/pending` |
| Power (workload, tt) | reported | 142 mW, an estimate with 5 mW per SRAM | `signoff run`, power |
| Static IR drop | 3% per rail | 0.44% (VDD), fed at the met5 strap ends | `signoff run`, ir |
| Correlation, 500 worst paths and long nets | 5%, 8% | -10.61%, -13.24% with the kit RC table | `make correlation`, record 010 |
| RC table fitted to OpenRCX | fitted | fitted to run r3 v3 (`flow/rc_table.csv`) | `make rc-fit` |
| Stage margins from measured degradation | set and enforced | 1.137, 1.480 and 1.074 ns for place, cts and grt | `flow/stage_margins.csv` |
| Scan, 8 chains, none crossing clocks | pass | shift simulation passes on all chains of `6_final.odb` and fails on a broken one | `make scan-shift scan-shift-test` |
| No unknown control output after reset (Icarus) | pass | pass on the RTL and on `6_final.odb`; each check fails on its broken input | `make xcheck-rtl xcheck-netlist xcheck-test` |
| Antennas | clean | 1,282 nets, not repaired | `signoff/pending` |
| LVS | clean | 217 shorts from the unfinished route; the met2 to met5 fill of the database is missing from the GDS | `signoff run`, record 010 |
| DRC | clean | 3,635 markers in 12 rules (m1.2 spacing 2,280), from the unfinished route | `signoff run`, record 010 |

## Open items

- Congestion: the child-port crossbar and the splitter lanes are packed
  under their pins in the south band. Global routing converges only at
  met1 and met2 adjustments of 0.10, and detailed routing then leaves met1
  and met2 shorts there (records 008 to 010). The next step is to spread
  those modules, or restructure the child-port selection, so that global
  routing converges at adjustments near the flow's own.
- The stage margins were measured on a route with detours and no repair
  after routing. With them the flow stops at placement, which it should
  until the congestion is removed. They are to be measured again on a clean
  route.
- The fitted RC table has not yet been used in a run, so the correlation
  figures above are those of the kit table.
- The core_clk tree leaves port registers up to 0.91 ns from the mean,
  because each clock gate drives a subtree of its own.
- The placed count is 22% over the 35,000 planned with `WAIT_ENTRIES` at its
  least value of 8.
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
