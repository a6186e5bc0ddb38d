# RAID Mapping Engine

`raid_engine` is the fast-path mapping engine of a RAID-on-chip controller, in
SystemVerilog for sky130hd at 80 MHz. It takes 128-bit host I/O descriptors,
looks the volume up in a 256-entry map, places the request on RAID 0, 1, 10 or
5 geometry, cuts it into child commands on four ports, locks the stripe of
partial RAID-5 writes in a two-way hashed lock table, and merges the drives'
completions into host completions through a 1,024-entry parent table. It holds
ten SRAM macros and is one flat block. The specification, the interface, the
integration notes and the flow are in `doc/`.

<img src="runs/024-route-p25.png" width="450" alt="routed raid_engine, run p25">

The block is **not signed off**. The best routed database is the base of
build p25, made by `STAGE_MARGIN_MEASURE=1 make signoff THREADS=8` on
commit 36b8c87 (record 024, shown above). That command's own sign-off run
was killed by the system while memory ran short, so the verdict comes from
`signoff run signoff/raid_engine.toml --record` on the same results, with
the present pending list:

    SIGNOFF OPEN raid_engine (not signed off): 26 passed; open: antenna, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures are in `runs/signoff.csv`. The misses: setup -0.296 ns on 8
endpoints, and 2 antenna nets.

**Release 1.0** (tag `v1.0`) is cut from this best routed database, not
signed off. Its design files are those of commit 36b8c87, whose build p25
gave every figure here. `signoff run signoff/raid_engine.toml --release`
on p25's results, with the recorded figures, read:

    SIGNOFF FAIL raid_engine (not signed off): 27 passed; failed: antenna, slack; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars the two open items fail, and every other check,
the record included, passes.

## Targets

The table gives each target of the requirements against its measured
result in p25's sign-off (commit 36b8c87) unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench runs | BENCH PASS | pass, 14 of 14 items on the RTL, the synthesised and the final netlist | `signoff run`, bench and gatesim |
| Requests, burst, sustained and RAID-5 children per 100 cycles | 100, 400, 200, 200 | 100, 400, 200, 200 | bench |
| First child latency, idle | at most 14 cycles | 12 | bench, `+test=latency` |
| Mutants, coverage (lines, branches) | signoff's bars | 96.7% (control 90%); 100%, 99.8% | `signoff run` |
| Equivalence, RTL match, structure, crossings | pass | pass | `signoff run` |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | -0.296 ns, 8 endpoints, -0.964 ns in all (`u_child_issue/head_lanes[97]` to `cmd0_data[11]`) | `signoff run` |
| Hold 50 ps, fast corner too | met | met, +0.078 ns at ff | `signoff run` |
| Clock pin slew at tt | 150 ps | 138.6 ps (p19: 674.7 ps, 704 pins over) | `signoff run` |
| Port registers from the clock mean | 0.5 ns | 0.405 ns (p19: 0.792 ns) | `signoff run` |
| Slew, capacitance, fanout | Liberty and SDC | no pin over (p21: 21 slew pins; p19: 728 and 84) | `signoff run` |
| Antennas | clean | 2 nets (189 before the antenna stage, in p24) | `signoff run` |
| Global-route overflow | none | 40 routing cells (met2 15, met3 20, met4 5), as in p24 | flow logs |
| Outline 3:2, area goal | 3:2, at most 6,024,100 um2 | 3,006.0 x 2,004.0 um, 6,024,024 um2 | `make check-floorplan` |
| Starting utilisation | 46% | 46.0% | `flow/floorplan.py` |
| Pin order, sides, layers, macro orientation | as specified | pass | `make check-floorplan` |
| Router markers, DRC, LVS | none | none | `signoff run` |
| Placed cells | about 35,000 (estimate); plan corrected to about 42,000 after synthesis | 41,893 after synthesis; 50,641 after global routing, besides 14,011 antenna diodes, taps and fill. 20% over the estimate after synthesis, because the units came out larger than estimated (specification, section 1.2) | flow logs |
| Power (workload, tt) | reported | 160.8 mW, an estimate with the SRAMs' typical views (83.6 mW) | `signoff run` |
| Static IR drop | 3% per rail | 0.49% (8.76 mV) | `signoff run` |
| Correlation, 500 worst paths and long nets | 5%, 8% | +11.16% (fails), +6.89% | `make correlation` |
| RC table fitted to OpenRCX | fitted | fitted to p19's base per corner (max rules at slow, min at fast) | `make rc-fit` |
| Stage margins from measured degradation | set and enforced | 0.636, 0.129 and 0.148 ns, measured on p21; p25 left 0.332, 0.137 and 0.095 ns, and lost 0.628, 0.433 and 0.391 ns to sign-off | `flow/stage_margins.csv` |
| Scan, 8 chains, none crossing clocks | pass | shift simulation passes on all eight chains and fails on both broken copies | `make scan-shift scan-shift-test` |
| No unknown control output after reset (Icarus) | pass | pass on the RTL and on the final netlist | `make xcheck-rtl xcheck-netlist xcheck-test` |

## Closed and open

Closed in p24 and p25 (record 024): every slew, capacitance and fanout
item, after the cause of p21's 21 slew pins was found in two constant
drivers that `repair_design` passes over (`flow/slew_residue.tcl`); hold at
every corner, repaired again on the global routes; every clock item, with
the clock structure of record 022; router markers, DRC and LVS. Antennas
fell from 189 nets to 2 through the antenna stage on the detailed routes
(`flow/drt_antenna.tcl`), whose three rounds each routed clean.

Open, each in `signoff/pending` with its figure and cause:

- Setup: -0.296 ns on 8 endpoints, from `u_child_issue/head_lanes[97]` to
  the port register `cmd0_data[11]`, through 11.9 ns of logic with
  undersized cells (a `nor2_1` of 1.26 ns, an `o22ai_1` of 1.15 ns). The
  antenna stage cost 0.061 ns (p24: -0.235 ns). Resizing is the ECO
  stage's work: it stopped at its first resize in this OpenROAD until
  commit 423412b, and trial e24c on p24 then estimated +0.130 ns after 8
  resizes, but it was not signed off.
- Antennas: 2 nets after the stage's three rounds, one into an SRAM
  address pin.
- Global-route overflow: 40 routing cells.
- Correlation of the path estimate (+11.16%). The estimate lies above
  extraction, and centring it would still leave about +7%.
- The ECO stage is not part of `make signoff` until a round is signed off
  with a gain.
- The last runs are measurement runs (`STAGE_MARGIN_MEASURE=1`). A build
  with the margins enforced stops at placement (p25: 0.332 ns against
  0.636 ns). `flow/stage_margins.csv` still holds p21's measurement, with
  which p25 ran.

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
