# RAID Mapping Engine

`raid_engine` is the fast-path mapping engine of a RAID-on-chip controller, in
SystemVerilog for sky130hd at 80 MHz. It takes 128-bit host I/O descriptors,
looks the volume up in a 256-entry map, places the request on RAID 0, 1, 10 or
5 geometry, cuts it into child commands on four ports, locks the stripe of
partial RAID-5 writes in a two-way hashed lock table, and merges the drives'
completions into host completions through a 1,024-entry parent table. It holds
ten SRAM macros and is one flat block. The specification, the interface, the
integration notes and the flow are in `doc/`.

<img src="runs/027-route-g3-eco.png" width="450" alt="routed raid_engine after the ECO stage, build g3">

The layout pictured is build g3 of this commit's RTL after its ECO stage
(record 027). It is not signed off. Its sign-off failed on two items and
passed every other check, DRC and LVS included:

    SIGNOFF FAIL raid_engine (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

- Setup at ss_100C_1v60 misses by 0.080 ns on 2 of 32,042 endpoints, from
  the child ports' occupancy flop to a command data register.
- 13 pins are over the 1.5 ns slew limit at ss_100C_1v60. The worst two
  (1.731 ns) are on a select line of completion bank 3's 16-entry queue,
  a `buf_1` driving eight inputs over 268 um.

Both stand in `signoff/pending`. g3 is `make signoff THREADS=8` of commit
56f9c02 through global routing, and of commit 445df0a from the detailed
route on, whose antenna stage clears the wires that end on a router
worker's edge inside a pin before each route. The RTL and the flow
content of every stage before the detailed route are those of this commit.
Its sign-off is the `--record` run of the command; `make signoff`'s own
run beside it was stopped for want of memory (record 027).

The previous RTL's layout, trial e27 (record 025), rebuilt exactly by build
f1 (record 026), read `SIGNOFF PASS raid_engine: 29 passed`, but it has the
reset-generation fault and the 8-entry bank queues that this RTL mends.

**Release 1.0** (tag `v1.0`) was cut from p25's routed base before the ECO
stage, not signed off (`SIGNOFF FAIL raid_engine (not signed off): 27
passed; failed: antenna, slack`, record 024).

## Targets

The table gives each target of the requirements against its measured
result. Function and throughput rows are measured on this commit's RTL, and
layout rows on g3's database after its ECO stage (record 027), whose
sign-off is `signoff run -D variant=base_eco --record`. e27's figures are
those of the previous RTL's signed-off layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench runs | BENCH PASS | pass, 10 of 10 runs on the RTL, and on the synthesised and final netlists of g3 | `signoff run`, bench and gatesim |
| Requests, burst, sustained and RAID-5 children per 100 cycles | 100, 400, 200, 200 | 100, 400, 200.0, 200.0; the sustained figures over 30,000 cycles with completions in the order they fall due, also at seeds 1 to 10 and with 24 wait-list entries (previous RTL: 198.6 to 198.9 and 198.0 to 198.3) | bench; seeds and size by hand (record 027) |
| First child latency, idle | at most 14 cycles | 12 | bench, `+test=latency` |
| Resets that never overlap step the generation once | as specified | every point of the 0 to 60 ns sweep in both orders, without wire skew (previous RTL: 0 to 15 ns and 0 to 25 ns cleared it) | bench, `+test=reset` |
| Mutants, coverage (lines, branches) | signoff's bars | 29 of 30 and 18 of 20 caught; 100%, 99.5% | `signoff run` |
| Equivalence, RTL match, structure, crossings | pass | pass (g3) | `signoff run` |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | **fails**: -0.080 ns on 2 endpoints (g3); e27: +0.121 ns | `signoff run` |
| Hold 50 ps, fast corner too | met | met, +0.033 ns at ff (g3) | `signoff run` |
| Clock pin slew at tt | 150 ps | 121.1 ps (g3) | `signoff run` |
| Port registers from the clock mean | 0.5 ns | 0.322 ns (g3) | `signoff run` |
| Slew, capacitance, fanout | Liberty and SDC | **fails**: 13 pins over the 1.5 ns slew limit at ss, worst 1.731 ns; capacitance and fanout pass (g3) | `signoff run` |
| Antennas | clean | none (g3) | `signoff run` |
| Global-route overflow | none | 70 routing cells in g3 (met1 1, met2 9, met3 30, met4 30); 40 in p25 | flow logs |
| Outline 3:2, area goal | 3:2, at most 6,024,100 um2 | 3,006.0 x 2,004.0 um, 6,024,024 um2 | `make check-floorplan` |
| Starting utilisation | 46% | 46.5% with this RTL (46.0% with the previous) | `flow/floorplan.py` |
| Pin order, sides, layers, macro orientation | as specified | pass | `make check-floorplan` |
| Router markers, DRC, LVS | none | none (g3) | `signoff run` |
| Placed cells | about 35,000 (estimate); plan corrected after synthesis | 44,728 after synthesis; 68,038 placed in g3, of which 41,087 logic cells, the rest antenna diodes, taps and fill. The units came out larger than estimated (specification, section 1.2) | `signoff run` |
| Power (workload, tt) | reported | 168.6 mW (g3), an estimate with the SRAMs' typical views (83.6 mW) | `signoff run` |
| Static IR drop | 3% per rail | 0.52% (9.40 mV) (g3) | `signoff run` |
| Correlation, 500 worst paths and long nets | 5%, 8% | **fails**: +10.29%; +4.69% passes (g3's routed base, refitted table) | `make correlation` |
| RC table fitted to OpenRCX | fitted | wire rows fitted to f1's detailed route per corner (max rules at slow, min at fast); vias, li1 and met5 from the nominal tech LEF | `make rc-fit` |
| Stage margins from measured degradation | set and enforced | enforced: 0.211, 0.016 and -0.026 ns, from p25's exits less e27's sign-off. Measured on g3: 0.709, 0.212 and 0.148 ns, not adopted while g3 misses setup | `flow/stage_margins.csv` |
| Scan, 8 chains, none crossing clocks | pass | shift simulation passes on all eight chains of g3 and fails on both broken copies | `make scan-shift scan-shift-test` |
| No unknown control output after reset (Icarus) | pass | pass on this RTL and on g3's netlist; both broken copies rejected | `make xcheck-rtl xcheck-netlist xcheck-test` |

## Closed and open

Closed on this commit's RTL: the reset generation of resets that never
overlap, two completions a cycle with completions in the order they fall
due (record 026), and the reset rules of the third design review (T1 to
T4). Closed on g3: hold at every corner, clock slew and port skew,
capacitance and fanout, antennas, router markers, DRC and LVS, and the
scan-shift and four-state runs. The antenna stage no longer stops on
DRT-1231 (record 027).

Open:

- Setup at ss: -0.080 ns on 2 endpoints of g3, and 13 slew misses at ss,
  both in `signoff/pending` and not yet diagnosed. The next step is an ECO
  on g3's database or a fresh `make signoff` with the repair that they
  need.
- Correlation of the path estimate: +10.29% worst on g3's base, in
  `signoff/pending`.
- Stage margins: those measured on g3 are not adopted (see the table).
- Global-route overflow: 70 routing cells in g3, along the north faces of
  the map macros. Cutting the rows over those routing cells removed it in
  trial f2 and build c26 (branch work, record 025) at a cost of setup
  after global routing, and is not in this flow.
- `make views` ran on g3's database after its ECO stage, so the hand-off
  views carry g3's setup and slew misses.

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

A build stops at a stage whose setup slack misses its margin in
`flow/stage_margins.csv` unless `STAGE_MARGIN_MEASURE=1` is set. Results go
to `build/`. Each decisive run has a record in `runs/`, and the run table is
`runs/runs.csv`.
