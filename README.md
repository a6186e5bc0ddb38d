# RAID Mapping Engine

`raid_engine` is the fast-path mapping engine of a RAID-on-chip controller, in
SystemVerilog for sky130hd at 80 MHz. It takes 128-bit host I/O descriptors,
looks the volume up in a 256-entry map, places the request on RAID 0, 1, 10 or
5 geometry, cuts it into child commands on four ports, locks the stripe of
partial RAID-5 writes in a two-way hashed lock table, and merges the drives'
completions into host completions through a 1,024-entry parent table. It holds
ten SRAM macros and is one flat block. The specification, the interface, the
integration notes and the flow are in `doc/`.

<img src="runs/028-route-h1-eco.png" width="450" alt="routed raid_engine after the ECO stage's second round, build h1">

The layout pictured is build h1 of this commit's RTL, the database of the
ECO stage's second round (record 028). It is signed off:

    SIGNOFF PASS raid_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

h1 is `make final THREADS=8` of commit 95e0302 in a clean checkout,
followed by `make signoff THREADS=8` of commit ddce10d in the same
checkout, which found the stages up to the routed base up to date. The
flow of those stages differs between the two commits only in a renaming
of nets after slew buffers, which found nothing to rename in h1 (the ECO
round's own count, `eco: 0 nets named like a cell renamed`). Its
figures below come from that sign-off, and `runs/signoff.csv` from the
same database's `--record` run. The lock
check is not applicable in h1's build folder, which has no lock beside
it. The same run's `make checks` results are in the table below.

The previous RTL's layout, trial e27 (record 025), rebuilt exactly by build
f1 (record 026), also read `SIGNOFF PASS raid_engine: 29 passed`, but it has
the reset-generation fault and the 8-entry bank queues that this RTL mends.

**Release 1.0** (tag `v1.0`) was cut from p25's routed base before the ECO
stage, not signed off (`SIGNOFF FAIL raid_engine (not signed off): 27
passed; failed: antenna, slack`, record 024).

## Targets

The table gives each target of the requirements against its measured
result. Function and throughput rows are measured on this commit's RTL, and
layout rows on h1's database after the ECO stage's second round (record
028), from the sign-off of its `make signoff`. e27's figures are those of
the previous RTL's signed-off layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench runs | BENCH PASS | pass, 10 of 10 runs on the RTL, and on the synthesised and final netlists of h1 | `signoff run`, bench and gatesim |
| Requests, burst, sustained and RAID-5 children per 100 cycles | 100, 400, 200, 200 | 100, 400, 200.0, 200.0; the sustained figures over 30,000 cycles with completions in the order they fall due, also at seeds 1 to 10 and with 24 wait-list entries (previous RTL: 198.6 to 198.9 and 198.0 to 198.3) | bench; seeds and size by hand (record 027) |
| First child latency, idle | at most 14 cycles | 12 | bench, `+test=latency` |
| Resets that never overlap step the generation once | as specified | every point of the 0 to 60 ns sweep in both orders, without wire skew (previous RTL: 0 to 15 ns and 0 to 25 ns cleared it) | bench, `+test=reset` |
| Mutants, coverage (lines, branches) | signoff's bars | 29 of 30 and 18 of 20 caught; 100%, 99.5% | `signoff run` |
| Equivalence, RTL match, structure, crossings | pass | pass (h1) | `signoff run` |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | met, +0.065 ns (h1; `head_lanes[98]` to `cmd1_data[5]`); e27: +0.121 ns | `signoff run` |
| Hold 50 ps, fast corner too | met | met, +0.030 ns at ff (h1) | `signoff run` |
| Clock pin slew at tt | 150 ps | 124.7 ps (h1) | `signoff run` |
| Port registers from the clock mean | 0.5 ns | 0.347 ns at ss (h1) | `signoff run` |
| Slew, capacitance, fanout | Liberty and SDC | met; worst slew 1.286 ns at ss against 1.5 ns (h1) | `signoff run` |
| Antennas | clean | none (h1) | `signoff run` |
| Global-route overflow | none | 70 routing cells in h1 (met1 1, met2 9, met3 30, met4 30), as in g3; 40 in p25 | flow logs |
| Outline 3:2, area goal | 3:2, at most 6,024,100 um2 | 3,006.0 x 2,004.0 um, 6,024,024 um2 | `make check-floorplan` |
| Starting utilisation | 46% | 46.5% with this RTL (46.0% with the previous) | `flow/floorplan.py` |
| Pin order, sides, layers, macro orientation | as specified | pass | `make check-floorplan` |
| Router markers, DRC, LVS | none | none (h1) | `signoff run` |
| Placed cells | about 35,000 (estimate); plan corrected after synthesis | 44,728 after synthesis; 68,068 placed in h1, of which 41,087 logic cells, the rest antenna diodes, taps and fill. The units came out larger than estimated (specification, section 1.2) | `signoff run` |
| Power (workload, tt) | reported | 168.6 mW (h1), an estimate with the SRAMs' typical views | `signoff run` |
| Static IR drop | 3% per rail | 0.52% (9.41 mV) (h1) | `signoff run` |
| Correlation, 500 worst paths and long nets | 5%, 8% | **fails**: +9.66% worst (mean +3.94%, 70.8% of endpoints within 5%); +4.73% passes (h1's routed base) | `make correlation` |
| RC table fitted to OpenRCX | fitted | wire rows fitted to f1's detailed route per corner (max rules at slow, min at fast); vias, li1 and met5 from the nominal tech LEF. The fit to h1's route (`make correlation`) differs by 3% at most per row and is not adopted | `make rc-fit` |
| Stage margins from measured degradation | set and enforced | 0.564, 0.067 and 0.003 ns, h1's exits (+0.629, +0.132, +0.068 ns) less its sign-off (+0.065 ns); enforced from this commit on (h1 ran with p25's, 0.211, 0.016 and -0.026 ns) | `flow/stage_margins.csv` |
| Scan, 8 chains, none crossing clocks | pass | shift simulation passes on all eight chains of h1 and fails on both broken copies | `make scan-shift scan-shift-test` |
| No unknown control output after reset (Icarus) | pass | pass on this RTL and on h1's netlist; both broken copies rejected | `make xcheck-rtl xcheck-netlist xcheck-test` |

## Closed and open

Closed on this commit's RTL and layout (build h1, record 028): the reset
generation of resets that never overlap, two completions a cycle with
completions in the order they fall due, the RC table's via rows (record
026), the reset rules of the third design review (T1 to T4), and
sign-off: setup and hold at every corner, slew, capacitance and fanout,
clock slew and port skew, antennas, router markers, DRC and LVS, and the
scan-shift and four-state runs. The slew residue pass now acts inside
arrayed modules, and the ECO stage buffers slow drivers and runs two
rounds (record 028). `make views` ran on h1's database.

Open:

- Correlation of the path estimate: +9.66% worst on h1's routed base
  against 5%, in `signoff/pending`. `make signoff` therefore ends with an
  error from `make correlation` after the sign-off's PASS.
- Global-route overflow: 70 routing cells in h1, along the north faces of
  the map macros. Cutting the rows over those routing cells removed it in
  trial f2 and build c26 (branch work, record 025) at a cost of setup
  after global routing, and is not in this flow.
- The constraints still let the two reset wires differ by up to 9.4 ns
  (design review T1); the integration rules allow for it, and tightening
  them needs a new layout.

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
| `make signoff` | `make final`, the ECO stage's two rounds, each on sign-off's parasitics of its source (variants `base_eco1` and `base_eco`), then every sign-off check and the project's own checks on the second round's database |
| `make checks` | scan shift and four-state reset simulations on the final netlist, and the correlation |
| `make views` | database, GDS, LEF, Liberty and SPEF per corner, netlists and SDC of the final block in `build/views` |
| `make rc-fit` | per-layer unit R and C fitted to OpenRCX extraction of the final database |
| `make model` | the Murphi models of the stripe lock |

`make -f flow/flow.mk eco-final` is the one-round ECO stage that `make
signoff` ran until commit 93f87c8; build g3's ECO stage ran it at commit
445df0a (record 027). It stays in the tree and out of `make signoff` and
CI.

A build stops at a stage whose setup slack misses its margin in
`flow/stage_margins.csv` unless `STAGE_MARGIN_MEASURE=1` is set. Results go
to `build/`. Each decisive run has a record in `runs/`, and the run table is
`runs/runs.csv`.
