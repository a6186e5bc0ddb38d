# RAID Mapping Engine

`raid_engine` is the fast-path mapping engine of a RAID-on-chip controller, in
SystemVerilog for sky130hd at 80 MHz. It takes 128-bit host I/O descriptors,
looks the volume up in a 256-entry map, places the request on RAID 0, 1, 10 or
5 geometry, cuts it into child commands on four ports, locks the stripe of
partial RAID-5 writes in a two-way hashed lock table, and merges the drives'
completions into host completions through a 1,024-entry parent table. It holds
ten SRAM macros and is one flat block, so flat timing is the block's own.
The specification is in `doc/`.

<img src="runs/014-route-p8.png" width="450" alt="routed raid_engine, run p8">

The picture shows run p8 after detailed routing: macro rows in the middle
(map and lock way 1 north, parent banks and lock way 0 south), the fabric
logic along the south edge, and the child-port wiring in the south band.

## Status

The block is **not signed off**. The RTL is frozen (section below), and
three units changed since for setup paths that the sign-off of p8 named
(record 015). The sign-off figures below come from runs p8 and p8_fix
(record 014), made on the RTL and flow before those changes with the flow
of commits acc53f2 and 70daeb9. No route of the changed design has
finished yet. Stage figures of the changed design come from runs p11, p12
and p13 (record 016).

Run p11, `STAGE_MARGIN_MEASURE=1 make signoff` on a clean clone of commit
7487d52, reached the tree in 17 minutes and read -0.049 ns after
placement and -0.050 ns after the tree. Its global route overflowed by
2,900 cells, most of them over parent bank 3 and lock way 0, where no
signal can route, and the stage ended at -1.033 ns after 73 minutes. The
router was least congested near its 15th round and ran nets over the
macros from round 21 on, and the gap between parent bank 3 and lock way 0
carried 185 of the nets that cross row A, twice as many as any other gap.

The flow changed in three ways (record 016). The gaps of the macro rows
now share the spare width by those crossings (65.3, 65.3, 72.2 and
108.1 um, commit eb4af2f) and the global route ends after 15 rounds. On
the same netlist (runs t8b and p12) the overflow fell to 1,207 cells,
the global-route stage took 20 minutes, and its repair ended at
-0.194 ns, against -1.047 ns in p11. Antennas are repaired on the global
routes with diodes, so the one detailed route takes them in (commit
7d86b18): 6 of 1,433 nets remained over the ratio on p11's route. The
diodes cost setup on long two-pin nets (-1.142 ns in p12), so setup is
repaired again after them, with slew and capacitance, in a session of
its own (commits 2345644 and d095b1c). Through that flow the global-route
exit reads -0.285 ns against its margin of -0.482 ns, with 6 nets over
the antenna ratio (run p13). Run p14, `STAGE_MARGIN_MEASURE=1 make
signoff` on a clean clone, repeated p13 figure for figure into detailed
routing, where it was stopped to leave the machine to p13. The worst path
at that exit is a flow artifact: it ends on a diode behind the test-mode
reset bypass, which sign-off's functional mode holds off.

The detailed route is the longest step: the first pass of p12 ended at
83,472 markers (146,244 on the old gaps with diodes, run t7), and p8 took
3 h 07 min at 8 threads to reach none. The next work is a complete
`make signoff` from a clean checkout of this flow, which reaches detailed
routing in about 40 minutes at 8 threads (p14).

Run p8 is the last clean route: the global route of p7 (record 013) taken
through detailed routing to no router marker in 46 iterations, with fill
and GDS. Its complete `signoff run` passes routing, DRC and LVS, and hold
in both modes at every corner. Setup misses by 0.807 ns at ss_100C_1v60
on 103 endpoints. Run p8_fix, the ECO stage without timing repair on p8,
passes equivalence, structure, crossings, the gate-level bench, power,
IR, parasitics and LVS. Both runs miss setup (-0.697 ns in p8_fix),
antennas (1,239 nets), slew and capacitance (575 and 87 pins at ss), and
the port register skew and clock pin slew of the tree
(`signoff/pending`).

### RTL freeze

The RTL is frozen at commit d220da9, the RTL of runs r3, p3, p7 and p8. From
here an RTL change needs a reason from a report, a review or a failing test,
named in its commit. The table gives the design's size at freeze. Commits
741d4cc, 6a29cea, baef04b, 39b85df and 67e9c65 changed `child_issue`,
`wait_list`, `stripe_lock` and `splitter` after it, each for a setup path
of run p8 or of a later trial (record 015); the synthesised count is then
42,117 cells and the placed count 45,314 (run p9).

| Figure | Value | Source |
|---|---|---|
| `WAIT_ENTRIES` | 8 | `rtl/raid_engine.sv` |
| Synthesised cells | 40,585 (37,334 logic cells, 12,344 registers) | `signoff run`, size, run r3 v3 |
| Placed cells after placement | 43,259 | run p3, `3_place.odb` |
| Placed cells after the tree | 48,691 | run p7, `4_cts.odb` |
| Placed cells after global routing | 51,943 | run p3, `5_1_grt.odb` |
| Placed cells after routing | 50,180 besides taps and fill | run p8, `6_final.odb` |
| Die | 2,985.0 x 1,990.0 um (3:2) | `flow/floorplan.py` |
| Core | 2,964.7 x 1,966.56 um | `flow/floorplan.py` |
| Utilisation at the floorplan | 46.08% (cells, taps and macros over the core) | `flow/floorplan.py` |
| Macros | 10 (2.09 mm2) | `flow/floorplan.py` |

### Targets

The table gives each target of the requirements against its measured result.
Bench figures come from commit f562db3. Sign-off figures come from runs p8
and p8_fix (record 014), stage figures from the runs named.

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
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | pass on `6_final.odb` of p8_fix; on p8 the netlist could not be read (134 nets named like their cells) | `signoff run`, record 014 |
| core_clk 80 MHz at ss_100C_1v60 | WNS 0 at sign-off | p8: -0.807 ns extracted (103 endpoints, -30.15 ns). p8_fix: -0.697 ns (103 endpoints, -27.37 ns). Stage exits of p8: -0.554 ns after placement (p3), -0.403 ns after the tree and -1.289 ns after global routing (p7). Changed RTL and flow, not yet signed off: -0.049 ns after placement, -0.050 ns after the tree, -1.033 ns after global routing (p11); with the gap shares +0.201 ns, -0.041 ns and -0.194 ns at the end of the global-route repair (p12) | records 013 to 016 |
| Hold 50 ps, fast corner too | met | p8 and p8_fix: met in both modes at every corner | record 014 |
| Slew, capacitance, fanout | Liberty and SDC | p8_fix: 575 slew and 87 capacitance pins over at ss, no repair after routing | record 014 |
| Clock tree | port registers within 0.5 ns of the mean | p8: 7 of 657 over, worst 2.16 ns at ss. p8_fix: 102 of 657 over, worst 1.98 ns | record 014 |
| Clock pin slew | 150 ps at tt | p8_fix: 436 of 12,344 pins over, worst 1.34 ns | record 014 |
| Outline 3:2 | 3:2 | 2,985.0 x 1,990.0 um | `make check-floorplan` |
| Starting utilisation | 46% | 46.08% | `make check-floorplan` |
| Pin order on the south edge, APB and test north | as specified | pass | `make check-floorplan` |
| Signals met1 to met4, grid met4 and met5 | as specified | pass | records 010 and 014 |
| Router markers | none | p8: none after 46 iterations. p8_fix: 1. p8_h3: none | records 014 and 015 |
| Placed cells | about 35,000 | 50,180 besides taps and fill after routing (p8), and 10 macros. 45,407 after placement and 50,797 after the tree (p11); 63,404 with 12,294 antenna diodes after global routing (p12) | `signoff/pending` |
| Power (workload, tt) | reported | 142.33 mW, an estimate with 5 mW per SRAM | `signoff run`, power, p8_fix |
| Static IR drop | 3% per rail | 0.44% (VDD, 7.87 mV worst), fed at the met5 strap ends | `signoff run`, ir, p8_fix |
| Correlation, 500 worst paths and long nets | 5%, 8% | p8: +10.39% (fails), +3.12% (passes) with the fitted RC table | `make correlation`, record 014 |
| RC table fitted to OpenRCX | fitted | fitted to run r3 v3 (`flow/rc_table.csv`); the fit to p8 differs by under 3% per layer | `make rc-fit`, record 014 |
| Stage margins from measured degradation | set and enforced | 0.253, 0.404 and -0.482 ns for place, cts and grt (run p8) | `flow/stage_margins.csv` |
| Scan, 8 chains, none crossing clocks | pass | shift simulation passes on all chains of `6_final.odb` of p8_fix and fails on both broken copies | `make scan-shift scan-shift-test` |
| No unknown control output after reset (Icarus) | pass | pass on the RTL (record 010) and on `6_final.odb` of p8_fix; each check fails on its broken input | `make xcheck-rtl xcheck-netlist xcheck-test` |
| Antennas | clean | p8 and p8_fix: 1,239 nets, not repaired. Repaired on the global routes since commit 7d86b18: 6 of 1,433 nets left on the global route of p11 (t7), no detailed route yet | `signoff/pending`, record 016 |
| LVS | clean | pass on p8 and on p8_fix | `signoff run`, record 014 |
| DRC | clean | p8: pass. p8_fix: m3.6 minimum area 1,688, m1.1 2, m1.2 1, from the ECO stage's extraction. p8_h3 (ECO round with the fixed stage): pass | `signoff run`, records 014 and 015 |

## Open items

- No route of the changed design has finished. Its setup reads -0.194 ns
  at the end of the global-route repair (p12) and is not signed off. The
  tree builder still pads the ungated registers' tree with delay buffers,
  and the core clock reaches the registers 4.9 to 6.6 ns after its root at
  ss with placement parasitics (t8b), so paths from the ungated tree into
  the gated subtrees lose up to 0.6 ns to skew (record 016).
- Global-route overflow: 1,207 cells in p12, mostly horizontal in the
  child-port column of the south band (x 1,500 to 1,750 um). The lock
  stages and the wait list are placed in the south band, so the lock ways'
  read and write data still cross row A. Raising the layer adjustments to
  0.45, 0.35, 0.2 and 0.15 gave 22,957 cells at round 10 (trial t10e), so
  they stay at 0.2, 0.2, 0.1 and 0.1. The scan chains add about a meter of
  the 6.2 m of wire after the tree, 0.43 m of it from taking the flops of
  one clock net together. Chains by location alone cut the overflow to 355
  cells but doubled the hold cells (trial t13), so they were not kept.
- Antennas: repaired on the global routes since commit 7d86b18, with
  about 12,000 diodes, and judged there only. Jumpers stop the router's
  reroute with GRT-0183 on this block. Nets that the detailed route leaves
  over the ratio go to the ECO stage, whose antenna round restarted the
  route in p8_ant2 for a cause not found (record 015).
- The ECO stage's repaired round has not yet routed clean: a repaired
  round on p8 was still falling at 416 markers when it was stopped
  (p8_h1). The round without repair routes clean in 28 minutes (p8_h3).
- Slew and capacitance after routing, port register skew and clock pin
  slew at the typical corner (`signoff/pending`).
- Path delay correlation +10.39% against 5%. Net capacitance passes.
- The stage margins are those measured on p8. The flow stops at a missed
  margin unless `STAGE_MARGIN_MEASURE=1` is set; the margins are to be
  measured again on a routed run of the changed design.
- runs/signoff.csv is not recorded, since no route yet passes routing,
  DRC and LVS with a netlist that the sign-off can read.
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
| `make signoff` | `make final`, then every sign-off check and the project's own checks |
| `make checks` | scan shift and four-state reset simulations on the final netlist, and the correlation |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlists and SDC of the final block in `build/views` |
| `make rc-fit` | per-layer unit R and C fitted to OpenRCX extraction of the final database |
| `make model` | the Murphi models of the stripe lock |

Results go to `build/`. Each run's record is in `runs/`, and the run table is
`runs/runs.csv`.
