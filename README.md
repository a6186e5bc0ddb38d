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
database put through sign-off is the routed base of build p19 (commit 5b18efa,
record 020, shown above):

    SIGNOFF OPEN raid_engine (not signed off): 25 passed; open: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Build p20 (commit d93cee4, record 022) has the new clock structure and
per-corner unit R and C. Its placement, tree and global route are
complete. Its detailed route had 44 markers left after 29 passes (3 h 7 min
at 8 threads) when this commit was made, so p20 has no routed database and
no sign-off figures, and a next build starts again from the present
commit.

## Targets

The table gives each target of the requirements against its measured
result and names the run. Sign-off figures are those of p19's routed base.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench runs | BENCH PASS | pass, 14 of 14 items (RTL); synthesised and final netlists pass in p19 | `signoff run`, bench and gatesim |
| Requests, burst, sustained and RAID-5 children per 100 cycles | 100, 400, 200, 200 | 100, 400, 200, 200 | bench |
| First child latency, idle | at most 14 cycles | 12 | bench, `+test=latency` |
| Mutants, coverage (lines, branches) | signoff's bars | 96.7% (control 90%); 100%, 99.8% | `signoff run`, p19 |
| Equivalence, RTL match, structure, crossings | pass | pass | `signoff run`, p19 |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | -0.119 ns (2 endpoints) in p19. p20: +0.539, +0.005 and -0.047 ns after placement, the tree and global routing | `signoff run`, p19; stage margins, p20 |
| Hold 50 ps, fast corner too | met | met, +0.031 ns at ff | `signoff run`, p19 |
| Clock pin slew at tt | 150 ps | 674.7 ps, 704 pins over in p19. p20 at the tree's exit: 125 ps worst, none over | `signoff run`, p19; `clock_report.tcl`, p20 |
| Port registers from the clock mean | 0.5 ns | 0.792 ns in p19. p20 at the tree's exit: 0.25 ns | `signoff run`, p19; p20 |
| Register clock arrival spread at ss | (plan: under 0.5 ns) | 1.99 ns (p19) to 0.73 ns (p20), at the tree's exit | `clock_report.tcl` |
| Hold buffers of the tree stage | (plan: hundreds) | 2,339 (p19) to 291 (p20) | flow logs |
| Slew, capacitance, fanout | Liberty and SDC | 728 slew and 84 capacitance pins over at ss in p19 | `signoff run`, p19 |
| Antennas | clean | 227 nets in p19 | `signoff run`, p19 |
| Global-route overflow | none | 519 (p19), 405 (p20), 221 (trial c10 with the present floorplan) | flow logs |
| Outline 3:2, area goal | 3:2, at most 6,024,100 um2 | 3,006.0 x 2,004.0 um, 6,024,024 um2 | `make check-floorplan` |
| Starting utilisation | 46% | 46.0% | `flow/floorplan.py` |
| Pin order, sides, layers, macro orientation | as specified | pass | `make check-floorplan` |
| Router markers, DRC, LVS | none | none in p19 | `signoff run`, p19 |
| Placed cells | about 35,000 (estimate); plan corrected to about 42,000 after synthesis | 41,893 after synthesis; 44,745 after placement, 49,887 after the tree and 50,890 after global routing in p20, besides 12,837 antenna diodes, taps and fill. 20% over the estimate after synthesis, because the units came out larger than estimated (specification, section 1.2) | p20 |
| Power (workload, tt) | reported | 144.4 mW, an estimate with the SRAMs' typical views (83.6 mW) | `signoff run`, p19 |
| Static IR drop | 3% per rail | 0.42% (7.58 mV) | `signoff run`, p19 |
| Correlation, 500 worst paths and long nets | 5%, 8% | +11.25% (fails), +4.56% | `make correlation`, p19 |
| RC table fitted to OpenRCX | fitted | fitted to p19's base per corner (max rules at slow, min at fast) | `make rc-fit` |
| Stage margins from measured degradation | set and enforced | 0.560, 0.122 and 0.107 ns, measured on p19 | `flow/stage_margins.csv` |
| Scan, 8 chains, none crossing clocks | pass | shift simulation passes on all eight chains of p19 and fails on both broken copies | `make scan-shift scan-shift-test` |
| No unknown control output after reset (Icarus) | pass | pass on the RTL and on p19's netlist | `make xcheck-rtl xcheck-netlist xcheck-test` |

## Closed and open

Done since p19 (record 022), each measured where the table says: the clock
structure (every register at one depth, gates copied into local leaf
drivers, 291 hold buffers against 2,339), the clock root buffers beside their pins, per-corner unit R and C,
the fixed outline with its check, the corrected planned size, coverage in
CI, the platform generator free of this block, the hand-off views (record
021) and the interface document read against the testbench.

Open, each in `signoff/pending` with its figure and cause:

- Setup: -0.119 ns at sign-off in p19 (`head_lanes[96]` to `cmd1_data[6]`).
- Clocks: p19's sign-off read clock pin slew of 674.7 ps and port registers
  0.792 ns from the mean. The new structure (p20) leaves the tree within
  both limits at its exit; its sign-off has not run yet.
- Slew and capacitance after routing: 728 and 84 pins in p19. p20 repairs
  20% under the limits at global routing.
- Antennas: 227 nets in p19, with about 12,800 diodes placed on the global
  routes in every build; jumpers first cut the diodes by 9% (trial c7).
- Global-route overflow: 405 in p20; 221 in trial c10, whose floorplan
  change is committed after p20.
- Correlation of the path estimate (+11.25% in p19) and the record of
  sign-off figures (`runs/signoff.csv`).
- The ECO stage loses timing through rerouted nets and is not part of
  `make signoff`: without clock edits, on p19's base, it cut slew and
  capacitance misses from 728 and 84 to 82 and 14 but moved setup from
  -0.119 to -0.837 ns (trial eco1, record 022).
- The last run is a measurement run (`STAGE_MARGIN_MEASURE=1`); a build with
  the margins enforced stops at placement until the margins are met.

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
