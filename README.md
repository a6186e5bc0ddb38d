# RAID Mapping Engine

`raid_engine` is the fast-path mapping engine of a RAID-on-chip controller, in
SystemVerilog for sky130hd at 80 MHz. It takes 128-bit host I/O descriptors,
looks the volume up in a 256-entry map, places the request on RAID 0, 1, 10 or
5 geometry, cuts it into child commands on four ports, locks the stripe of
partial RAID-5 writes in a two-way hashed lock table, and merges the drives'
completions into host completions through a 1,024-entry parent table. It holds
ten SRAM macros and is one flat block. The specification, the interface, the
integration notes and the flow are in `doc/`.

<img src="runs/025-route-e27.png" width="450" alt="routed raid_engine after the ECO stage, trial e27, of the previous RTL">

The RTL of this commit carries three repairs that no signed-off layout has
yet: the reset generation is decided from both resets as seen at one clock
edge, each bank queue of the completion ports holds 16 completions, and
the child-issue control logic selects its next state with the child ports'
ready inputs last (record 026). The RC table's via rows, li1 and met5 now
come from the kit's technology LEF, and its wire rows were fitted again.
Build g3 of commit 56f9c02, a `make signoff` with every repair, passed
each stage margin through global routing (+0.629, +0.132 and +0.068 ns
against 0.211, 0.016 and -0.026 ns) and routed in detail, but stopped in
its first antenna round on a pin without an access point (DRT-1231). The
antenna stage now runs again in a new session with that pin's net
unrouted (commit f4a1c83); a scratch session of that kind routed g3's
first round clean. No layout of this RTL has been signed off.

The layout pictured above and the layout figures below are those of the
previous RTL: trial e27 (record 025), the ECO stage on the routed base of
build p25, the block's best database. Build f1, the clean `make signoff
THREADS=8` of commit e79bf1f with the stage margins enforced, rebuilt that
database exactly on a new machine (record 026) and read:

    SIGNOFF PASS raid_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its `make checks` passed the scan-shift and four-state runs and failed the
correlation (+11.16%), so that `make signoff` ended with an error on the
correlation alone. That layout has the reset-generation fault and the
8-entry bank queues.

**Release 1.0** (tag `v1.0`) was cut from p25's routed base before the ECO
stage, not signed off (`SIGNOFF FAIL raid_engine (not signed off): 27
passed; failed: antenna, slack`, record 024).

## Targets

The table gives each target of the requirements against its measured
result. Function and throughput rows are measured on this commit's RTL;
layout rows are the sign-off of e27 and f1 (previous RTL, equal figures)
unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench runs | BENCH PASS | pass, 10 of 10 runs on this RTL; e27: on the RTL, the synthesised and the final netlist of the previous RTL | `signoff run`, bench (gatesim at sign-off) |
| Requests, burst, sustained and RAID-5 children per 100 cycles | 100, 400, 200, 200 | 100, 400, 200.0, 200.0; the sustained figures over 30,000 cycles with completions in the order they fall due (previous RTL: 198.6 to 198.9 and 198.0 to 198.3) | bench |
| First child latency, idle | at most 14 cycles | 12 | bench, `+test=latency` |
| Resets that never overlap step the generation once | as specified | every point of the 0 to 60 ns sweep in both orders (previous RTL: 0 to 15 ns and 0 to 25 ns cleared it) | bench, `+test=reset` |
| Mutants, coverage (lines, branches) | signoff's bars | 29 of 30 and 18 of 20 caught; 100%, 99.5% | `signoff run` |
| Equivalence, RTL match, structure, crossings | pass | pass (e27); not run on this RTL | `signoff run` |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | e27: +0.121 ns. This RTL: g3 +0.068 ns after global routing, not signed off | `signoff run`, flow logs |
| Hold 50 ps, fast corner too | met | met, +0.078 ns at ff (e27) | `signoff run` |
| Clock pin slew at tt | 150 ps | 138.6 ps (e27) | `signoff run` |
| Port registers from the clock mean | 0.5 ns | 0.406 ns (e27) | `signoff run` |
| Slew, capacitance, fanout | Liberty and SDC | no pin over (e27) | `signoff run` |
| Antennas | clean | none (e27) | `signoff run` |
| Global-route overflow | none | 40 routing cells in p25 (met2 15, met3 20, met4 5); 70 in g3 (met1 1, met2 9, met3 30, met4 30) | flow logs |
| Outline 3:2, area goal | 3:2, at most 6,024,100 um2 | 3,006.0 x 2,004.0 um, 6,024,024 um2 | `make check-floorplan` |
| Starting utilisation | 46% | 46.5% with this RTL (46.0% with the previous) | `flow/floorplan.py` |
| Pin order, sides, layers, macro orientation | as specified | pass | `make check-floorplan` |
| Router markers, DRC, LVS | none | none (e27) | `signoff run` |
| Placed cells | about 35,000 (estimate); plan corrected after synthesis | this RTL: 44,728 after synthesis (g3); e27: 50,641 after global routing, besides 14,021 antenna diodes, taps and fill. The units came out larger than estimated (specification, section 1.2) | flow logs |
| Power (workload, tt) | reported | 160.8 mW (e27), an estimate with the SRAMs' typical views (83.6 mW) | `signoff run` |
| Static IR drop | 3% per rail | 0.49% (8.76 mV) (e27) | `signoff run` |
| Correlation, 500 worst paths and long nets | 5%, 8% | +11.16% (fails), +6.89%, on the routed base of p25 and f1 with the previous table | `make correlation` |
| RC table fitted to OpenRCX | fitted | wire rows fitted to f1's detailed route per corner (max rules at slow, min at fast); vias, li1 and met5 from the nominal tech LEF | `make rc-fit` |
| Stage margins from measured degradation | set and enforced | 0.211, 0.016 and -0.026 ns, from p25's exits less e27's sign-off; enforced in f1 and g3, which passed them | `flow/stage_margins.csv` |
| Scan, 8 chains, none crossing clocks | pass | shift simulation passes on all eight chains of e27 and fails on both broken copies | `make scan-shift scan-shift-test` |
| No unknown control output after reset (Icarus) | pass | pass on this RTL; e27's netlist passed | `make xcheck-rtl xcheck-netlist xcheck-test` |

## Closed and open

Closed on this commit's RTL: the reset generation of resets that never
overlap, and two completions a cycle with completions in the order they
fall due (record 026). Closed in trial e27 on the previous RTL (records 022
to 025): setup, hold at every corner, every slew, capacitance, fanout and
clock item, antennas, router markers, DRC and LVS.

Open:

- No layout of this RTL is signed off. Build g3 (`make signoff` of commit
  56f9c02, 8 threads) met every stage margin through global routing,
  routed in detail in 54 minutes, and stopped in its antenna stage with
  DRT-1231 on `u_counters/snapshot_count[166]` (`RESET_B`), a flop that
  no diode stood near. The next `make signoff`, with the new-session
  retry of the antenna stage, is to give the block's figures, its
  correlation and its stage margins.
- Correlation of the path estimate (+11.16% worst on p25's base), in
  `signoff/pending`, not yet measured with the new table.
- Global-route overflow: 70 routing cells in g3, 40 in p25, along the
  north faces of the map macros. Cutting the rows over the rest of those
  routing cells removed it in trial f2 and build c26 (branch work, record
  025) at a cost of setup after global routing, and is not in this flow.
- `make views` was last run on e27's database.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`, `/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros (`$PDK_ROOT`, `/opt/pdk`), Python 3 with numpy (for
`make rc-fit`), and for `make model` the Debian package `rumur`.

## Use

The test command, which `.ci/run` calls:

    make test

It runs `signoff run signoff/raid_engine.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement with the flow and floorplan checks (and the
floorplan check on a broken copy, which must fail), and `signoff run --early`
on the placed database.

| Command | Does |
|---|---|
| `make place` | platform, synthesis, scan swap, floorplan and placement |
| `make final` | through the clock tree and routing to `6_final.odb` and GDS |
| `make signoff` | `make final`, the ECO stage on sign-off's parasitics of the routed base (variant `base_eco`), then every sign-off check and the project's own checks on the ECO stage's database |
| `make checks` | scan shift and four-state reset simulations on the final netlist, and the correlation |
| `make views` | database, GDS, LEF, Liberty and SPEF per corner, netlists and SDC of the final block in `build/views` |
| `make rc-fit` | per-layer unit R and C fitted to OpenRCX extraction of the final database |
| `make model` | the Murphi models of the stripe lock |

A build stops at a stage whose setup slack misses its margin in
`flow/stage_margins.csv` unless `STAGE_MARGIN_MEASURE=1` is set. Results go
to `build/`. Each decisive run has a record in `runs/`, and the run table is
`runs/runs.csv`.
