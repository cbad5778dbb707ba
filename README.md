# Zipaquira-PWC

Zipaquira-PWC is the hashed page-table group cache of a server core's MMU, with a coherent snoop port.
A walk request from the TLB miss queue is hashed into a primary and a secondary group, the group is found in a four-way, 64-set tag SRAM, and its eight entries are read from eight data SRAMs in parallel.
A miss reads the 128-byte group from the coherent fabric.
Snoops of stores to the table invalidate the cached group, rerun the walks that used it and send the L2 TLB a shootdown mask from the line's dependency bits.
The block is one flat level, `pwc`, in SystemVerilog, built with OpenROAD-flow-scripts on ASAP7 with the metal stack cut to M1 to M7, at 850 MHz, with 11 SRAM macros.

![Final layout of run 23, release 1.1](runs/images/run23_final.png)

## Release 1.1

Release 1.1 is the signed-off block.
It is commit `c146f10`, built by run 23 (`runs/run23.rst`): `make signoff SIGNOFF_RECORD=--record` from a clean checkout of that commit, with an empty build folder, on 8 threads.
On that build the sign-off command printed:

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and `signoff run signoff/pwc.toml --release` printed:

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check and the hand-off views' read-back check passed, and `make signoff` ended with status 0.
`make signoff` took 163 min 11 s and the `--release` run 20 min 50 s, on 8 threads each, while trials on 3 and 4 threads shared the machine.
The record check of the `--release` run passed against `runs/signoff.csv`, so no figure moved from runs 21 and 22; the lock check had nothing to compare in the build's checkout, and `signoff lock` passes on this repository.
The commit after `c146f10` on main that records release 1.1 changes only records and documents, which no flow stage or check reads.
The release notes are in `doc/release_notes.rst`.

Main has moved on from release 1.1 by tree-stage options for clock power and SRAM hold (runs 24 and 25 in `runs/`), now on: each SRAM is clocked by a buffer of its own from the net two levels above its leaf (`CLOCK_SRAM_LEVELS` 2), clock-gate clusters of fewer than 8 registers are left uncut within 32 um (`CLOCK_GATE_MIN_SINKS` 4, `CLOCK_GATE_MERGE_SPAN` 32), and the tree takes up to 8 gates on a leaf and no dummy loads. On run 22's placement they gave 1,357 clock gates instead of 1,458, 482 tree buffers instead of 682 and 2,417 hold buffers at global route instead of 4,917 (run 24, trial 10). Main's layout has not been signed off with them yet.
Set on with no span bound on the merged clusters, in run 25, they took the power at TT to 74.62 mW and the hold buffers to 2,767, but failed sign-off on clock-pin slew (258.8 ps).

## Targets and results

The figures are those of run 23, the build of release 1.1 (`runs/run23.rst`), unless the Source column says otherwise.
Runs 21 and 22 gave the same figures, figure for figure.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 1.176 ns, slack >= 0 after routing | +31.8 ps (func), +2.3 ps (shift); TT +126.0 and +95.2, FF +147.4 and +143.0 | run 23, sign-off |
| Hold at every corner | >= 0 | +25.1 / +17.6 / +6.9 ps at SS / TT / FF, both modes | run 23, sign-off |
| Insertion delay at SS | at most 350 ps to every flop, gate and macro | 320.9 ps (256.5 at TT, 222.7 at FF) | run 23, own check |
| Clock-pin slew at TT | at most 60 ps | within, worst 37.07 ps | run 23, sign-off |
| Port registers about their mean arrival | within 58.8 ps at every corner | within, at every corner (30.9 ps at SS; 35.1 ps by the clock report's set) | run 23, sign-off |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | within at every corner, worst slew 313.0 ps (FF) against 320 | run 23, sign-off |
| Constraints | every bound within one period | within | run 23, sign-off |
| Primary hit latency | at most 8 cycles | 6 | bench run test=workload |
| Snoop to shootdown | at most 6 cycles | 5 | bench run test=workload |
| Lookup and snoop shortfall | 0 | 0 and 0 | bench run test=workload |
| Coverage of lines and branches | at least 90% | 100% and 100%, two arms left out with their reasons | run 23, sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20; the three survivors argued equivalent in `runs/mutants.rst` | run 23, sign-off |
| Synthesized cells | about 48,000 (plan), at most 96,000 (limit) | 60,784 at TRACKER_DEPTH 16, the smallest legal depth | run 23, sign-off |
| Outline | die at most 47,210 um2 | 264.9 x 178.2 um, 47,209.5 um2; core 260.7 x 173.9 um | run 23, sign-off |
| Utilization | 50% at the start, 1.5:1 | 50.8% at the start, 56.4% placed (56.1% without the tap cells) | run 23, sign-off and own check |
| SLVT share | at most 32% | 14.24% | run 23, own check |
| Grid share of M6 and M7 tracks | at most 25% each | 21.53% and 18.34% | run 23, own check |
| Routing on M1 to M7 | no violation, no shape above M7 | 0 router violations, 0 opens and shorts, no net above M7 | run 23, sign-off |
| DRC and LVS | clean | DRC 0 in the judged rules, LVS pass (traced, no deck for ASAP7) | run 23, sign-off |
| Static IR drop | at most 3% a rail | VDD 2.17%, VSS 2.16% at 78.01 mW (TT, workload) | run 23, sign-off |
| Scan | 16 chains | 16 chains of 731 or 732 flops, a port buffer on every scan port | run 23, own check |
| Hand-off views read back | pins, directions and timing within 50 ps of the block | within, worst 37.0 ps at `req_valid`'s setup at SS | run 23, view check |

## What is closed and what is open

The block is **signed off** by release 1.1 (above): 27 sign-off checks pass, and lock, frozen, antenna, rebuilt, levels, faults and record have nothing to judge in `make signoff SIGNOFF_RECORD=--record`; every own check and the hand-off views' check pass.
The pending list is empty, and `runs/signoff.csv` holds run 23's recorded figures, which equal those of runs 21 and 22.

Closed: the specification, interface and review table (`doc/`), two protocol models (`make model`), the RTL (frozen at `2d2323b`, with the changes since listed with their reasons in the Specification, section RTL freeze), the self-checking bench with twelve runs, coverage and mutants in CI, the seven-layer stack script, the constraints of both modes, the flow from RTL to GDS with regions at the channel mouths, clock gates split into local clusters on the clock ports' tree of SLVT buffers, and the ECO on the routed database (SLVT twins on failing setup paths, slew, hold), setup and hold in both modes at every corner, the insertion delay, the clock-pin slew, the port-register spread, slew, capacitance and fanout, the constraints' bounds, the hand-off views and their read-back check, the integration notes (`doc/integration.rst`) and the flow notes (`doc/flow.rst`).

Thin, though met:

- setup in shift mode at SS passes by 2.3 ps only, on `scan_en` to clock gates' scan-enable pins, where the ECO's swap to SLVT finds no cell left to swap;
- hold at FF passes by 6.9 ps, on write data of the duplicate tag SRAM.

The known limitations of the design are in the Specification, section Known limitations.

### Imprecise shootdowns

The workload run sends 48 of its 188 shootdowns as masks of all 64 set groups (bench run test=workload; 41 to 48 across the bench's runs).
Each dependency row holds two pending slots, and a row that gets a third new group before the drain reaches it is flagged imprecise.
The drain visits about 0.30 rows a cycle against a ceiling of 0.5, because shootdown reads and fill row clears take the dependency macro first, so a busy row waits about a hundred cycles (counted with counters added to a scratch copy of the dependency unit, on the workload run).
Each imprecise shootdown clears the whole L2 TLB where the line owed 5.5 set groups on average: about 58 groups, 91% of them, are dropped needlessly, and every translation in them must be walked again.

## Release 1.0

Release 1.0 is commit `1439a45`, with the release notes in `doc/release_notes.rst` and the run record `runs/run11.rst`.
On run 11's build at that commit, `signoff run signoff/pwc.toml --release` printed:

    SIGNOFF FAIL pwc (not signed off): 24 passed; failed: slack, clocks, electrical, sdc; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and `signoff run signoff/pwc.toml` printed:

    SIGNOFF OPEN pwc (not signed off): 24 passed; open: slack, clocks, electrical, sdc; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both runs took 36 minutes, side by side on 8 threads each.
The flow was not run again from a clean checkout at `1439a45`: run 11 is a clean-clone build that ran synthesis to detailed route at `5cea761` and the rest at `8b3c13c`, and `1439a45` changes only records, documents and the pending list, which no flow stage reads.
Its views were built by that run's `make signoff`, and their check fails on one figure, as listed above.

## Using the repository

You need the tools of this machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Rumur, and the ASAP7 platform.
You also need the `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: `signoff run` of lock, design, bench, coverage and mutants, the flow through placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make` | the stack set-up and the flow through placement |
| `make model` | the protocol models (outside CI) |
| `make signoff` | the flow to GDS, the whole `signoff run`, the project's own checks, and the hand-off views with their read-back check; `SIGNOFF_RECORD=--record` also writes `runs/signoff.csv` |
| `make views` | the hand-off views in `build/views/`: GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without physical-only cells, SPEF at each corner, the SDC of each mode and the seven-layer stack |
| `make check-views` | reads each view back with the tool that consumes it and compares it with the netlist and the block's timing |
| `make clock-report` | insertion delay by group of sinks, port-register spread, clock-pin slew and tree counts at SS, TT and FF |
| `make tree-image` | the picture of the clock tree |
| `make final-image` | the picture of the final layout |
| `make eco` | the ECO on the routed database alone: logic cells of failing setup paths swapped to their SLVT twins, slew, capacitance and hold repair; `make route` runs it after detailed routing |

Build output goes to `build/`, which is not committed.
The flow and sign-off run at a fixed thread count (8), so that runs repeat.
Run 23's flow stages took about 124 minutes on 8 threads (global routing 33, detailed routing 41 and the ECO 27), its sign-off run about 20 and the own checks and views about 19, while trials on 3 and 4 threads shared the machine; the whole `make signoff` took 163 minutes.
`make -n signoff` prints the commands of the flow's remaining stages, the sign-off command, the own checks and the views, and runs none of them.
