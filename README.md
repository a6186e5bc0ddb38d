# RAID Mapping Engine

`raid_engine` is the fast-path mapping engine of a RAID-on-chip controller, in
SystemVerilog for sky130hd at 80 MHz. It takes 128-bit host I/O descriptors,
looks the volume up in a 256-entry map, places the request on RAID 0, 1, 10 or
5 geometry, cuts it into child commands on four ports, locks the stripe of
partial RAID-5 writes in a two-way hashed lock table, and merges the drives'
completions into host completions through a 1,024-entry parent table. It holds
ten SRAM macros and is one flat block, so flat timing is the block's own.
The specification is in `doc/`.

<img src="runs/020-route-p19.png" width="450" alt="routed raid_engine, run p19">

The picture shows the routed base of run p19: macro rows in the
middle (map and lock way 1 north, parent banks and lock way 0 south),
the fabric logic along the south edge, and the child-port wiring in the
south band.

## Status

The block is **not signed off**. The figures below come from run p19
(record 020), `STAGE_MARGIN_MEASURE=1 make signoff THREADS=8` on a fresh
clone of commit 5b18efa, whose RTL is that of commit 964f393, unless
another run is named.

p19 is the first complete build of the present RTL. Commit 5b18efa takes
the serial synthesis buffer runs off the twelve register fanouts of more
than 100 loads before placement repair, which buffers them by location.
One such run, eight buffers long, was the worst path of p18 (record 020).
Against p18, global-route overflow fell from 1,132 to 519 routing cells
and the stage exits rose to +0.441, +0.003 and -0.012 ns after
placement, the tree and global routing. The detailed route was clean
after 40 passes (1 h 35 min at 8 threads), where p18 still had 20
markers after 46.

The routed base of p19, before the ECO round, was signed off from the
project's folder (`signoff run signoff/raid_engine.toml -D variant=p19`):

    SIGNOFF OPEN raid_engine (not signed off): 25 passed; open: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Routing, DRC and LVS are clean. Setup misses by 0.119 ns at
ss_100C_1v60 on 2 of 27,302 endpoints (-0.150 ns in all), from
`u_child_issue/head_lanes[96]` to `cmd1_data[6]`. Hold is met in both
modes at every corner (+0.031 ns at ff_n40C_1v95). Clock pin slew
(674.7 ps, 704 pins over 150 ps), the port registers' distance from the
clock mean (0.792 ns, 174 of 662), slew and capacitance (728 and 84
pins at ss) and antennas (227 nets) are open (`signoff/pending`).

The build then ran the ECO stage on that base with sign-off's
parasitics (variant `base_eco`), as `make signoff` did at commit
5b18efa. The round split 85 slow clock leaves, buffered 18 early port
registers and repaired slew, capacitance and hold, which left 165 slew
and 18 capacitance pins. Its sign-off read setup -1.369 ns (54
endpoints) and hold -1.022 ns at ss and -0.372 ns at ff, on parent-bank
registers behind a split leaf whose clock pins reach 1,183.3 ps, and the
port registers 0.913 ns from the mean. The base is therefore the best
routed database and the one handed over (`make views`), and since
the following commit `make signoff` signs off the base and
`make eco-signoff` runs the round apart. The stage margins were also
set from p19 after it ran (0.555 to 0.560 ns at placement, where the
margin is also the placement repair's setup margin), so a new build of
the present commit will not repeat p19 exactly.

Earlier builds are in records 018 and 019: p17 (commit 040f733, the RTL
before commit 964f393) was the last complete build before p19, with
setup -0.528 ns at sign-off, and p18 (commit 964f393) was stopped in its
detailed route.

### RTL freeze

The RTL is frozen at commit d220da9, the RTL of runs r3, p3, p7 and p8. From
here an RTL change needs a reason from a report, a review or a failing test,
named in its commit. Commits 741d4cc, 6a29cea, baef04b, 39b85df and
67e9c65 changed `child_issue`, `wait_list`, `stripe_lock` and `splitter`
after it, each for a setup path of run p8 or of a later trial (record
015), and commit 964f393 changed `child_issue` for the worst setup path
of p17's sign-off (record 019). Commit 5b18efa changed only the flow.
The table gives the design's size at freeze and in build p19 (commit
5b18efa, the RTL of commit 964f393), whose floorplan was sized from the
larger synthesised area of p17.

| Figure | At freeze (d220da9) | Now (p19, 5b18efa) |
|---|---|---|
| `WAIT_ENTRIES` | 8 | 8 |
| Synthesised cells | 40,585 (37,334 logic cells, 12,344 registers), run r3 v3 | 41,893 (13,342 registers) |
| Placed cells after placement | 43,259 (p3) | 44,723 |
| Placed cells after the tree | 48,691 (p7) | 49,968 |
| Placed cells after routing | 50,180 besides taps and fill (p8) | 50,663 besides taps, fill and 12,715 antenna diodes |
| Die | 2,985.0 x 1,990.0 um (3:2) | 3,006.0 x 2,004.0 um (3:2) |
| Core | 2,964.7 x 1,966.56 um | 2,985.9 x 1,982.9 um |
| Utilisation at the floorplan | 46.08% (cells, taps and macros over the core) | 46.0% |
| Macros | 10 (2.09 mm2) | 10 (2.09 mm2) |

Die, core and utilisation come from `flow/floorplan.py` and the placed
counts from the databases of the runs named.

### Targets

The table gives each target of the requirements against its measured
result. Sign-off figures come from the routed base of run p19 (record
020, commit 5b18efa), stage figures from the runs named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function, ten self-checking bench runs | BENCH PASS | pass (RTL, synthesised and final netlists) | `signoff run`, bench and gatesim, p19 |
| Requests per 100 cycles | at least 100 | 100 | bench, `+test=rate` |
| Burst children per 100 cycles | at least 400 | 400 | bench, `+test=rate` |
| Sustained children per 100 cycles | at least 200 | 200 | bench, `+test=workload` |
| RAID-5 sustained children per 100 cycles | at least 200 | 200 | bench, `+test=raid5` |
| First child latency, idle | at most 14 cycles | 12 | bench, `+test=latency` |
| Mutants | signoff's bar | pass (96.7%, control 90%) | `signoff run`, mutants, p19 |
| Coverage, lines and branches | 90% | 100%, 99.8% | `signoff run`, coverage, p19 |
| Lock models (messages, pipeline) | pass | pass | `make model`, commit 48412d0 |
| Equivalence, RTL match, structure, crossings | pass | pass | `signoff run`, p19 |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | -0.119 ns extracted (2 endpoints, -0.150 ns). Stage exits: +0.441 ns after placement, +0.003 ns after the tree, -0.012 ns after global routing | `signoff run`, record 020 |
| Hold 50 ps, fast corner too | met | met in both modes at every corner (+0.031 ns at ff) | `signoff run`, p19 |
| Slew, capacitance, fanout | Liberty and SDC | 728 slew and 84 capacitance pins over at ss in the base, which has no repair after routing | `signoff/pending` |
| Port registers from the clock mean | 0.5 ns | 0.792 ns (174 of 662 over) | `signoff/pending` |
| Clock pin slew | 150 ps at tt | 674.7 ps, 704 of 13,342 pins over | `signoff/pending` |
| Outline 3:2 | 3:2 | 3,006.0 x 2,004.0 um | `make check-floorplan` |
| Starting utilisation | 46% | 46.0% | `flow/floorplan.py`, p19 |
| Pin order on the south edge, APB and test north | as specified | pass | `make check-floorplan` |
| Signals met1 to met4, grid met4 and met5 | as specified | pass | `signoff run`, placement and grid, p19 |
| Router markers, DRC, LVS | none | none | `signoff run`, routing, drc and lvs, p19 |
| Antennas | clean | 227 nets | `signoff/pending` |
| Placed cells | about 35,000 | 50,663 besides taps, fill and 12,715 antenna diodes, and 10 macros | `signoff/pending` |
| Power (workload, tt) | reported | 144.4 mW, an estimate with the SRAMs' typical views (83.6 mW) | `signoff run`, power, p19 |
| Static IR drop | 3% per rail | 0.42% (7.58 mV), fed at the met5 strap ends | `signoff run`, ir, p19 |
| Correlation, 500 worst paths and long nets | 5%, 8% | +11.25% (fails; mean +4.35%, 63.6% of the 500 within 5%), +4.56% (passes) | `make correlation`, p19's base |
| RC table fitted to OpenRCX | fitted | fitted to run r3 v3 (`flow/rc_table.csv`); the fit to p19's base differs by at most 3.4% (met4 C) | `make rc-fit`, record 020 |
| Stage margins from measured degradation | set and enforced | 0.560, 0.122 and 0.107 ns for place, cts and grt, measured on p19; p19 itself ran with those of p16 (0.555, 0.313 and -0.069 ns) and missed each by 0.119 ns, as its sign-off did | `flow/stage_margins.csv`, record 020 |
| Scan, 8 chains, none crossing clocks | pass | shift simulation passes on all eight chains of p19's base (7 x 1,859 to 1,864 flops, 314) and fails on both broken copies | `make scan-shift scan-shift-test` |
| No unknown control output after reset (Icarus) | pass | pass on the RTL and on p19's netlist; each check fails on its broken input | `make xcheck-rtl xcheck-netlist xcheck-test` |

## Open items

- Setup: -0.119 ns at sign-off in the base of p19, on 2 endpoints from
  the head set's lane data to the child-port output registers
  (`head_lanes[96]` to `cmd1_data[6]`).
- Clock tree: sign-off reports 1.949 ns of clock skew at ss in p19's
  base. Clock pin slew at the typical corner is 674.7 ps (704 pins over
  150 ps), the port registers lie up to 0.792 ns before the clock mean
  (174 of 662, `u_req_ingress` early) against 0.5 ns, and the hold
  repair needed 2,339 delay cells, mostly on plain register copies
  between gated subtrees whose clocks differ by up to 0.68 ns at ff. The
  ECO stage splits slow leaves and gives early port registers one
  buffer (about 0.15 ns).
- ECO rounds lose setup: every round on p16 and p17 ended 0.3 to 0.8 ns
  worse than its source, because the nets of repaired cells are routed
  again with detours that placement estimates do not see. The worst one
  runs along the empty gcell row between the core's south edge and the
  pins, on met1 and met3 (record 019). A region adjustment for those
  rows changed no routing resource (p17_eco5) and was reverted. On p19
  the round lost 1.25 ns of setup and 1.27 ns of hold at ss, the hold
  on parent-bank registers behind a split clock leaf, so `make signoff`
  no longer runs it.
- Slew and capacitance after routing: 728 and 84 pins at ss in p19's
  base, which has no repair after detailed routing.
- Antennas: 227 nets in p19's base, left over from the repair on the
  global routes. The antenna round of the ECO stage restarts its route
  from about 31,000 markers (p16_eco2), so `make signoff` runs the stage
  without it.
- Synthesis buffers that setup repair resizes into delay cells: 37 in
  p19's global-route database besides the hold buffers. Barring delay
  cells from the setup repairs (trial e7) left 26 and did not better
  the route exit (record 020).
- Path delay correlation +11.25% against 5% on p19 (mean +4.35%). Net
  capacitance passes.
- The stage margin of placement is also the setup margin of the
  placement repair, so the margins measured on p19 (commit after
  5b18efa) change the next build. The flow stops at a missed stage
  margin unless `STAGE_MARGIN_MEASURE=1` is set.
- runs/signoff.csv is not recorded.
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
| `make signoff` | `make final`, then every sign-off check and the project's own checks on the routed base |
| `make eco-signoff` | `make final`, the ECO stage on sign-off's parasitics (variant `base_eco`), then every sign-off check and the project's own checks on it |
| `make checks` | scan shift and four-state reset simulations on the final netlist, and the correlation |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlists and SDC of the final block in `build/views` |
| `make rc-fit` | per-layer unit R and C fitted to OpenRCX extraction of the final database |
| `make model` | the Murphi models of the stripe lock |

Results go to `build/`. Each run's record is in `runs/`, and the run table is
`runs/runs.csv`.
