# RAID Mapping Engine

`raid_engine` is the fast-path mapping engine of a RAID-on-chip controller, in
SystemVerilog for sky130hd at 80 MHz. It takes 128-bit host I/O descriptors,
looks the volume up in a 256-entry map, places the request on RAID 0, 1, 10 or
5 geometry, cuts it into child commands on four ports, locks the stripe of
partial RAID-5 writes in a two-way hashed lock table, and merges the drives'
completions into host completions through a 1,024-entry parent table. It holds
ten SRAM macros and is one flat block. The specification, the interface, the
integration notes and the flow are in `doc/`.

<img src="runs/023-route-p21.png" width="450" alt="routed raid_engine, run p21">

The block is **not signed off**, and release 1.0 has not been cut. The best
routed database is the base of build p21, made by
`STAGE_MARGIN_MEASURE=1 make signoff` on commit d2e708a (record 023, shown
above). Its own sign-off stopped on a fault of the flow, a clock stage's
net named like its buffer, so it was signed off again with those 215 nets
renamed and no shape moved (variant p21r):

    SIGNOFF OPEN raid_engine (not signed off): 25 passed; open: antenna, slack, electrical, record

Commit dc27c67 fixes the names in the flow and raises the south band to 70%
of the free height. Its build, p22, was stopped in detailed routing at 72
markers after 29 passes (3 h 7 min), so no `make signoff` of the present
commit has completed and the release waits for one.

## Targets

The table gives each target of the requirements against its measured
result in p21 (sign-off of p21r) unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench runs | BENCH PASS | pass, 14 of 14 items on the RTL, the synthesised and the final netlist | `signoff run`, bench and gatesim |
| Requests, burst, sustained and RAID-5 children per 100 cycles | 100, 400, 200, 200 | 100, 400, 200, 200 | bench |
| First child latency, idle | at most 14 cycles | 12 | bench, `+test=latency` |
| Mutants, coverage (lines, branches) | signoff's bars | 96.7% (control 90%); 100%, 99.8% | `signoff run` |
| Equivalence, RTL match, structure, crossings | pass | pass | `signoff run` |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | -0.162 ns, 30 endpoints (`cmd3_ready` to a head-gate copy's enable) | `signoff run` |
| Hold 50 ps, fast corner too | met | -0.002 ns at ff on one scan path | `signoff run` |
| Clock pin slew at tt | 150 ps | 113.0 ps (p19: 674.7 ps, 704 pins over) | `signoff run` |
| Port registers from the clock mean | 0.5 ns | 0.371 ns (p19: 0.792 ns) | `signoff run` |
| Slew, capacitance, fanout | Liberty and SDC | 21 slew pins over at ss, no capacitance or fanout pin (p19: 728 and 84) | `signoff run` |
| Antennas | clean | 282 nets | `signoff run` |
| Global-route overflow | none | 221 in p21; 33 in trial f1 and build p22 with the present floorplan | flow logs |
| Outline 3:2, area goal | 3:2, at most 6,024,100 um2 | 3,006.0 x 2,004.0 um, 6,024,024 um2 | `make check-floorplan` |
| Starting utilisation | 46% | 46.0% | `flow/floorplan.py` |
| Pin order, sides, layers, macro orientation | as specified | pass | `make check-floorplan` |
| Router markers, DRC, LVS | none | none | `signoff run` |
| Placed cells | about 35,000 (estimate); plan corrected to about 42,000 after synthesis | 41,893 after synthesis; 50,151 after the tree and 50,970 after global routing, besides 12,785 antenna diodes, taps and fill. 20% over the estimate after synthesis, because the units came out larger than estimated (specification, section 1.2) | flow logs |
| Power (workload, tt) | reported | 162.5 mW, an estimate with the SRAMs' typical views (83.6 mW) | `signoff run` |
| Static IR drop | 3% per rail | 0.50% (9.04 mV) | `signoff run` |
| Correlation, 500 worst paths and long nets | 5%, 8% | +11.93% (fails), +5.15% | `make correlation` |
| RC table fitted to OpenRCX | fitted | fitted to p19's base per corner (max rules at slow, min at fast) | `make rc-fit` |
| Stage margins from measured degradation | set and enforced | 0.636, 0.129 and 0.148 ns, measured on p21; p21 and p22 ran with p19's | `flow/stage_margins.csv` |
| Scan, 8 chains, none crossing clocks | pass | shift simulation passes on all eight chains and fails on both broken copies | `make scan-shift scan-shift-test` |
| No unknown control output after reset (Icarus) | pass | pass on the RTL and on the final netlist | `make xcheck-rtl xcheck-netlist xcheck-test` |

## Closed and open

Closed in p21 (record 023): every clock item of sign-off, with the clock
structure of record 022; every netlist check once the names were fixed;
slew and capacitance down to 21 slew pins; the detailed route clean in
1 h 36 min. The present floorplan cut global-route overflow from 221 to 33.

Open, each in `signoff/pending` with its figure and cause:

- Setup: -0.162 ns, from `cmd3_ready` to the enable of a head-gate copy,
  whose clock pin is a leaf earlier than the registers that the port budget
  is measured from.
- Hold: -0.002 ns at ff on one scan path.
- Slew: 21 pins on nets whose diodes came after the last slew repair.
- Antennas: 282 nets. Most of the 12,785 diodes sit on long single-sink
  nets on met3, where no higher horizontal layer is free for a jumper.
- Global-route overflow: 33 with the present floorplan.
- Correlation of the path estimate (+11.93%). The estimate lies above
  extraction, and centring it would still leave +7.4%.
- The record of sign-off figures (`runs/signoff.csv`) and release 1.0 wait
  for a completed `make signoff` of the present commit. p22's detailed
  route ran slowly on a cluster of markers in the child-issue logic.
- The ECO stage loses setup through nets that it routes again in the
  child-port band (trials eco1 to eco3, record 023: -0.965 ns at best on
  p19), so it is not part of `make signoff`.
- The last runs are measurement runs (`STAGE_MARGIN_MEASURE=1`). A build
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
