# RAID Mapping Engine

`raid_engine` is the fast-path mapping engine of a RAID-on-chip controller, in
SystemVerilog for sky130hd at 80 MHz. It takes 128-bit host I/O descriptors,
looks the volume up in a 256-entry map, places the request on RAID 0, 1, 10 or
5 geometry, cuts it into child commands on four ports, locks the stripe of
partial RAID-5 writes in a two-way hashed lock table, and merges the drives'
completions into host completions through a 1,024-entry parent table. It holds
ten SRAM macros and is one flat block, so flat timing is the block's own.
The specification is in `doc/`.

<img src="runs/005-placement.png" width="450" alt="placed raid_engine, run r2">

The picture shows run r2 after placement: map macros and lock way 1 in the
north row, parent banks and lock way 0 in the south row, the fabric logic
along the south edge.

## Status

The block is **not signed off**. The RTL, testbench, models, constraints and
the flow through global routing are in place. Run r3 (variant v3, commit
943ab2d) placed the block at a target density of 0.45, built the clock
trees and routed it globally with 201 routing cells of overflow left in the
child-port logic (records 008 and 009). Its repaired global-route timing,
-0.519 ns, misses the provisional stage margin of -0.200 ns, so the run was
taken on to detailed routing by hand to measure the degradation from each
stage to sign-off. Detailed routing, GDS and the full sign-off run have not
finished, and the RTL is not frozen.

The table gives each target of the requirements against its measured result.
Bench figures come from commit f562db3, flow figures from run r3, variant v3
(RTL of commit d220da9, flow of commit 943ab2d).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function, ten self-checking bench runs | BENCH PASS | pass | `make bench` |
| Requests per 100 cycles | at least 100 | 100 | bench, `+test=rate` |
| Burst children per 100 cycles | at least 400 | 400 | bench, `+test=rate` |
| Sustained children per 100 cycles | at least 200 | 200 | bench, `+test=workload` |
| RAID-5 sustained children per 100 cycles | at least 200 | 200 | bench, `+test=raid5` |
| First child latency, idle | at most 14 cycles | 12 | bench, `+test=latency` |
| Mutants | signoff's bar | pass (control 18 of 20, bar 14) | `make bench` |
| Coverage, lines and branches | 90% | 100%, 99.8% | `signoff run --only coverage` |
| Lock models (messages, pipeline) | pass | pass | `make model`, commit 48412d0 |
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | pass on the tree database of v3 | `signoff run --only gatesim,equiv,rtl,structure,crossings -D odb_stage=4_cts` |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | -0.456 ns placed, -0.113 ns after the tree (placement parasitics), -0.519 ns after global routing and repair | run r3 v3, records 008, 009 |
| Hold 50 ps, fast corner too | met | +0.083 ns margin over the 0.10 ns repair target at global routing | run r3 v3, record 009 |
| Clock tree | registers near the mean | core_clk register arrivals 4.76 to 6.86 ns (mean 5.48), SRAM clock pins -0.50 to +0.58 ns from the mean | `scripts/clock_report.tcl`, v3 tree |
| Port budgets and uncertainty | as the limits | in `constraints/`, `signoff --early` passes | CI |
| Outline 3:2 | 3:2 | 2,985.0 x 1,990.0 um | `make check-floorplan` |
| Starting utilisation | 46% | 46.07% | `make check-floorplan` |
| Pin order on the south edge, APB and test north | as specified | pass | `make check-floorplan` |
| Signals met1 to met4, grid met4 and met5 | as specified | pass; global routing leaves 201 routing cells of overflow | `make check-floorplan`, record 008 |
| Placed cells | about 35,000 | 42,803 logic cells and 10 macros (run r2) | `signoff/pending` |
| Static IR drop | 3% per rail | not run | open |
| Correlation, 500 worst paths and long nets | 5%, 8% | script written (`make correlation`), not run on the block | open |
| Stage margins from measured degradation | set and enforced | enforced with provisional values | `flow/stage_margins.csv` |
| Scan, 8 chains, none crossing clocks | pass | pass (placed netlist) | `make check-floorplan`, `make scan-shift` |
| No unknown control output after reset (Icarus) | pass | pass on RTL and placed netlist | `make xcheck-rtl xcheck-netlist` |
| DRC, LVS, antennas, GDS | clean | not run | open |

## Open items

- Routing: detailed routing of run r3 (v3) was started from the global route
  that missed its stage margin. Antennas are repaired only after detailed
  routing (record 009). No DRC, LVS, IR, power, extracted timing or
  electrical figure exists yet.
- The global route leaves 201 routing cells of overflow in the child-port
  column of the south band, where the child ports' crossbar over the four
  issue sets is packed under the port pins (record 008).
- The placed count is 22% over the 35,000 planned with `WAIT_ENTRIES` at its
  least value of 8 (`signoff/pending`).
- The stage margins in `flow/stage_margins.csv` are provisional until a routed
  run measures the degradation from each stage to sign-off.
- The RC table is the kit's values until `make rc-fit` has fitted it to
  OpenRCX extraction of this block.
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
