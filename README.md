# RAID Mapping Engine

`raid_engine` is the fast-path mapping engine of a RAID-on-chip controller, in
SystemVerilog for sky130hd at 80 MHz. It takes 128-bit host I/O descriptors,
looks the volume up in a 256-entry map, places the request on RAID 0, 1, 10 or
5 geometry, cuts it into child commands on four ports, locks the stripe of
partial RAID-5 writes in a two-way hashed lock table, and merges the drives'
completions into host completions through a 1,024-entry parent table. It holds
ten SRAM macros and is one flat block. The specification, the interface, the
integration notes and the flow are in `doc/`.

<img src="runs/020-route-p19.png" width="450" alt="routed raid_engine, run p19">

The block is **not signed off**, and release 1.0 has not been cut. The last
routed database put through sign-off is the base of build p21 (commit
d2e708a, record 023). Its sign-off failed on a fault of the flow, a clock
stage's net named like its buffer, which stopped the netlist readers of
seven checks; the fault is fixed in commit dc27c67:

    SIGNOFF FAIL raid_engine (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, clocks; open: antenna, slack, electrical, record

Build p22 (commit dc27c67, with the south band raised to 70% of the free
height) was in detailed routing when this commit was made. The picture
above is still p19's.

## Targets

The table gives each target of the requirements against its measured
result and names the run. p21's figures are those that its sign-off could
read, and the netlist checks of power and equivalence are p19's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench runs | BENCH PASS | pass, 14 of 14 items (RTL); synthesised and final netlists pass in p19 | `signoff run`, bench and gatesim |
| Requests, burst, sustained and RAID-5 children per 100 cycles | 100, 400, 200, 200 | 100, 400, 200, 200 | bench, p21 |
| First child latency, idle | at most 14 cycles | 12 | bench, `+test=latency`, p21 |
| Mutants, coverage (lines, branches) | signoff's bars | 96.7% (control 90%); 100%, 99.8% | `signoff run`, p21 |
| Equivalence, RTL match, structure, crossings | pass | pass in p19; not read in p21 (netlist fault) | `signoff run` |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | -0.161 ns (30 endpoints, `cmd3_ready` to a head-gate copy's enable) in p21; p19 -0.119 ns | `signoff run`, p21 |
| Hold 50 ps, fast corner too | met | -0.002 ns at ff on one scan path in p21 | `signoff run`, p21 |
| Clock pin slew at tt | 150 ps | 113.0 ps (p19: 674.7 ps, 704 pins over) | `signoff run`, p21 |
| Port registers from the clock mean | 0.5 ns | 0.370 ns (p19: 0.792 ns) | `signoff run`, p21 |
| Slew, capacitance, fanout | Liberty and SDC | 21 slew pins over at ss, no capacitance pin (p19: 728 and 84) | `signoff run`, p21 |
| Antennas | clean | 282 nets in p21 | `signoff run`, p21 |
| Global-route overflow | none | 221 in p21; 33 in trial f1 and build p22 | flow logs |
| Outline 3:2, area goal | 3:2, at most 6,024,100 um2 | 3,006.0 x 2,004.0 um, 6,024,024 um2 | `make check-floorplan` |
| Starting utilisation | 46% | 46.0% | `flow/floorplan.py` |
| Pin order, sides, layers, macro orientation | as specified | pass | `make check-floorplan` |
| Router markers, DRC, LVS | none | none in p21 | `signoff run`, p21 |
| Placed cells | about 35,000 (estimate); plan corrected to about 42,000 after synthesis | 41,893 after synthesis; 50,151 after the tree and 50,970 after global routing in p21, besides 12,785 antenna diodes, taps and fill. 20% over the estimate after synthesis, because the units came out larger than estimated (specification, section 1.2) | p21 |
| Power (workload, tt) | reported | 144.4 mW, an estimate with the SRAMs' typical views (83.6 mW) | `signoff run`, p19 |
| Static IR drop | 3% per rail | 0.42% (7.58 mV) | `signoff run`, p19 |
| Correlation, 500 worst paths and long nets | 5%, 8% | +11.25% (fails), +4.56% | `make correlation`, p19 |
| RC table fitted to OpenRCX | fitted | fitted to p19's base per corner (max rules at slow, min at fast) | `make rc-fit` |
| Stage margins from measured degradation | set and enforced | 0.560, 0.122 and 0.107 ns, measured on p19 | `flow/stage_margins.csv` |
| Scan, 8 chains, none crossing clocks | pass | shift simulation passes on all eight chains of p19 and fails on both broken copies | `make scan-shift scan-shift-test` |
| No unknown control output after reset (Icarus) | pass | pass on the RTL and on p19's netlist | `make xcheck-rtl xcheck-netlist xcheck-test` |

## Closed and open

Closed in p21 (record 023): every clock item of sign-off, with the clock
structure of record 022 (clock pin slew 113 ps at tt, port registers within
0.370 ns of the mean); slew and capacitance down to 21 slew pins; the
detailed route clean in 1 h 36 min.

Open, each in `signoff/pending` with its figure and cause:

- Setup: -0.161 ns at sign-off in p21, from `cmd3_ready` to the enable of
  a head-gate copy, whose clock pin is a leaf earlier than the registers.
- Hold: -0.002 ns at ff on one scan path in p21.
- Slew: 21 pins on nets whose diodes came after the last slew repair.
- Antennas: 282 nets in p21. Most of the 12,785 diodes sit on long
  single-sink nets on met3, where no higher horizontal layer is free for a
  jumper (record 023).
- Global-route overflow: 33 in p22's global route (221 in p21).
- Correlation of the path estimate (+11.25% in p19) and the record of
  sign-off figures (`runs/signoff.csv`).
- The ECO stage loses setup through nets that it routes again in the
  child-port band (trials eco1 to eco3, record 023: -0.965 ns at best on
  p19), so it is not part of `make signoff`.
- The last runs are measurement runs (`STAGE_MARGIN_MEASURE=1`); a build
  with the margins enforced stops at placement until the margins are met.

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
| `make signoff` | `make final`, then every sign-off check and the project's own checks on the routed base |
| `make eco-signoff` | `make final`, the ECO stage on sign-off's parasitics (variant `base_eco`), then every sign-off check and the project's own checks on it |
| `make checks` | scan shift and four-state reset simulations on the final netlist, and the correlation |
| `make views` | database, GDS, LEF, Liberty and SPEF per corner, netlists and SDC of the final block in `build/views` |
| `make rc-fit` | per-layer unit R and C fitted to OpenRCX extraction of the final database |
| `make model` | the Murphi models of the stripe lock |

A build stops at a stage whose setup slack misses its margin in
`flow/stage_margins.csv` unless `STAGE_MARGIN_MEASURE=1` is set. Results go
to `build/`. Each decisive run has a record in `runs/`, and the run table is
`runs/runs.csv`.
