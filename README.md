# Zipaquira-PWC

Zipaquira-PWC is the hashed page-table group cache of a server core's MMU, with a coherent snoop port.
A walk request from the TLB miss queue is hashed into a primary and a secondary group, the group is found in a four-way, 64-set tag SRAM, and its eight entries are read from eight data SRAMs in parallel.
A miss reads the 128-byte group from the coherent fabric.
Snoops of stores to the table invalidate the cached group, rerun the walks that used it and send the L2 TLB a shootdown mask from the line's dependency bits.
The block is one flat level, `pwc`, in SystemVerilog, built with OpenROAD-flow-scripts on ASAP7 with the metal stack cut to M1 to M7, at 850 MHz, with 11 SRAM macros.

![Final layout of run 27, release 1.2](runs/images/run27_final.png)

## Release 1.2

Release 1.2 is the signed-off block.
It is commit `0eef79b`, built by run 27 (`runs/run27.rst`): `make signoff SIGNOFF_RECORD=--record` from a clean checkout of that commit, with an empty build folder, on 7 threads.
On that build the sign-off command printed:

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and `signoff run signoff/pwc.toml --release` printed:

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check and the hand-off views' read-back check passed, and `make signoff` ended with status 0.
`make signoff` took 160 min 14 s on 7 threads and the `--release` run 20 min 44 s on 8 threads; runs 26 and 28 shared the machine until about the ECO.
The record check of the `--release` run passed against `runs/signoff.csv`, which run 27's `--record` wrote.
The lock check had nothing to compare in the build's checkout, and `signoff lock` passes on this repository.
The release notes are in `doc/release_notes.rst`.

Release 1.2 changes only the tree stage from release 1.1: each SRAM is clocked by a buffer of its own from the net two levels above its leaf, clock-gate clusters of fewer than 8 registers are left uncut within 32 um, and the tree takes up to 8 gates on a leaf and no dummy loads.
Against release 1.1 (run 23) it signs off at 75.50 mW instead of 78.01 (the clock group 8.17 mW instead of 10.28), 10,041.4 um2 of standard cells instead of 10,390.1, 2,583 hold buffers instead of 5,101, and 482 tree buffers, no dummy load and 1,357 clock gates instead of 682, 240 and 1,458, with setup in shift mode at SS at +25.5 ps instead of +2.3.
Of its own targets, power (at most 75.5 mW) is met by 0.002 mW, and the hold buffers (at most 1,500) and the cell area (at most 9,870 um2) are not; the release notes give the attempts and what limits each.

Main after `0eef79b` holds the candidate for release 1.3 (below), whose RTL, bench, sign-off configuration and documents differ from release 1.2's, and the ECO's swap of SLVT cells back to LVT by slack, which is off (`ECO_VT_RECOVER_MARGIN` 0; run 28 in `runs/`).

Release 1.1 is commit `c146f10`, built by run 23 (`runs/run23.rst`), with SIGNOFF PASS from `make signoff` and from the `--release` run on that build.

## Release 1.3, not signed off

Release 1.2 remains the signed-off release.
Main holds the candidate for release 1.3, whose build from a clean checkout did not sign off.

The candidate changes the dependency drain, so that the workload's shootdowns are precise.
The drain takes full rows first, with the row in turn after three drains out of turn, and two spare slots shared by all rows take the groups that would flag a full row (`15043d0`; the Specification, sections Dependency bits and Sizes and margins).
On bench run test=workload the imprecise shootdowns fall from 48 of 188 to 0 of 190, and the groups dropped needlessly from 2,808 to 0; hit latency (6 cycles), shootdown latency (5) and the lookup and snoop shortfall (0 and 0) are unchanged (`runs/run29.rst` gives the drain's figures before and after).
Sign-off now extracts at every corner with the seven-layer stack's rules file, which the extractor reads with the right tables, where it read the kit's file with other layer pairs' tables and 5.5% less wire capacitance (the Flow notes, section The ECO).

Run 30 (`runs/run30.rst`) is `make signoff SIGNOFF_RECORD=--record` from a clean checkout of `ab0f33f` with an empty build folder, on 8 threads.
Its sign-off run printed:

    SIGNOFF FAIL pwc (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The electrical check failed on 5 pins over the 320 ps slew limit at SS, the worst 493.1 ps at `g_pair[0].u_fill_stage/beat[173]`'s data pin, which a `BUFx3` placement buffer drives over about 100 um; the ECO's slew repair left them, and its own reading after the ECO showed the same 5 pins.
Every other sign-off check that ran passed, setup and hold among them, as the record gives.
Of the own checks, the clock tree check failed on the insertion delay at SS, 354.4 ps against 350 ps at one fill-stage register, and the rest passed, as did the views' read-back check.
The `--release` run was not made, since the block did not sign off.
What is still to do for release 1.3 is in `runs/run30.rst`, section What is open.

## Targets and results

The figures are those of run 27, the build of release 1.2 (`runs/run27.rst`), unless the Source column says otherwise.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 1.176 ns, slack >= 0 after routing | +39.2 ps (func), +25.5 ps (shift); TT +126.1 and +106.8, FF +147.3 and +148.3 | run 27, sign-off |
| Hold at every corner | >= 0 | +28.7 / +17.4 / +8.9 ps at SS / TT / FF, both modes | run 27, sign-off |
| Insertion delay at SS | at most 350 ps to every flop, gate and macro | 323.3 ps (259.1 at TT, 225.8 at FF) | run 27, own check |
| Clock-pin slew at TT | at most 60 ps | within, worst 33.58 ps | run 27, sign-off |
| Port registers about their mean arrival | within 58.8 ps at every corner | within, at every corner (32.2 ps at SS) | run 27, sign-off |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | within at every corner, worst slew 282.0 ps (SS) against 320 | run 27, sign-off |
| Constraints | every bound within one period | within | run 27, sign-off |
| Primary hit latency | at most 8 cycles | 6 | bench run test=workload |
| Snoop to shootdown | at most 6 cycles | 5 | bench run test=workload |
| Lookup and snoop shortfall | 0 | 0 and 0 | bench run test=workload |
| Coverage of lines and branches | at least 90% | 100% and 100%, two arms left out with their reasons | run 27, sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20; the three survivors argued equivalent in `runs/mutants.rst` | run 27, sign-off |
| Synthesized cells | about 48,000 (plan), at most 96,000 (limit) | 60,784 at TRACKER_DEPTH 16, the smallest legal depth | run 27, sign-off |
| Outline | die at most 47,210 um2 | 264.9 x 178.2 um, 47,209.5 um2; core 260.7 x 173.9 um | run 27, sign-off |
| Utilization | 50% at the start, 1.5:1 | 50.8% at the start, 55.6% placed (55.4% without the tap cells) | run 27, sign-off and own check |
| SLVT share | at most 32% | 14.47% | run 27, own check |
| Grid share of M6 and M7 tracks | at most 25% each | 21.53% and 18.34% | run 27, own check |
| Routing on M1 to M7 | no violation, no shape above M7 | 0 router violations, 0 opens and shorts, no net above M7 | run 27, sign-off |
| DRC and LVS | clean | DRC 0 in the judged rules, LVS pass (traced, no deck for ASAP7) | run 27, sign-off |
| Static IR drop | at most 3% a rail | VDD 2.52%, VSS 2.08% at 75.50 mW (TT, workload) | run 27, sign-off |
| Scan | 16 chains | 16 chains of 731 or 732 flops, a port buffer on every scan port | run 27, own check |
| Hand-off views read back | pins, directions and timing within 50 ps of the block | within, worst 35.8 ps at `req_valid`'s setup at SS | run 27, view check |

## What is closed and what is open

The block is **signed off** by release 1.2 (above): 27 sign-off checks pass, and lock, frozen, antenna, rebuilt, levels, faults and record have nothing to judge in `make signoff SIGNOFF_RECORD=--record`; every own check and the hand-off views' check pass.
The pending list is empty, and `runs/signoff.csv` holds run 27's recorded figures.

Closed: the specification, interface and review table (`doc/`), two protocol models (`make model`), the RTL (frozen at `2d2323b`, with the changes since listed with their reasons in the Specification, section RTL freeze), the self-checking bench with twelve runs, coverage and mutants in CI, the seven-layer stack script, the constraints of both modes, the flow from RTL to GDS with regions at the channel mouths, clock gates split into local clusters on the clock ports' tree of SLVT buffers, with small clusters merged within 32 um and the SRAMs clocked two levels up, and the ECO on the routed database (SLVT twins on failing setup paths, slew, hold), setup and hold in both modes at every corner, the insertion delay, the clock-pin slew, the port-register spread, slew, capacitance and fanout, the constraints' bounds, the hand-off views and their read-back check, the integration notes (`doc/integration.rst`) and the flow notes (`doc/flow.rst`).

Thin, though met:

- hold at FF passes by 8.9 ps, on a fill stage's beat registers;
- the power at TT, 75.498 mW, is 0.002 mW under release 1.2's own target of 75.5 mW;
- the insertion delay at SS, 323.3 ps, is 26.7 ps under the 350 ps cap, and global route's estimate of the latest sink moves by some 20 ps with the routes alone (run 24, trials 10 and 12).

Open, as release 1.2's own targets: the hold buffers (2,583 against 1,500) and the cell area (10,041.4 um2 against 9,870), each after three attempts that the release notes list.

Main after release 1.2 holds the candidate for release 1.3, which run 30 built and which fails sign-off on the slew of five pins, and whose own clock tree check reads the insertion delay at SS over its cap (its record); the RTL, the bench, the sign-off configuration and the documents on main describe that candidate.

The known limitations of the design are in the Specification, section Known limitations.

### Imprecise shootdowns

In release 1.2 the workload run sends 48 of its 188 shootdowns as masks of all 64 set groups (bench run test=workload).
Each imprecise shootdown clears the whole L2 TLB where the line owed 5.5 set groups on average, so 2,808 groups, 58.5 a shootdown, are dropped needlessly and every translation in them must be walked again.
Run 29's probe of the dependency drain (`make dep-probe`) found the cause: the drain visits 0.395 rows a cycle with the macro idle in 408 of the window's 3,000 cycles, but it takes rows in turn, so 939 of its 1,184 visits merge a single group, a full row waits 46 cycles on average, and 49 rows get a third new group in that wait.
The RTL on main takes full rows first and gives two spare slots to the groups that would flag a full row, and sends no imprecise shootdown on the workload; it is the candidate for release 1.3 above, which has not signed off.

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
| `make dep-probe` | the dependency drain's figures on the workload and first-use runs, counted by a probe bound into the dependency unit in a bench build of its own (outside CI) |
| `make signoff` | the flow to GDS, the whole `signoff run`, the project's own checks, and the hand-off views with their read-back check; `SIGNOFF_RECORD=--record` also writes `runs/signoff.csv` |
| `make views` | the hand-off views in `build/views/`: GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without physical-only cells, SPEF at each corner, the SDC of each mode and the seven-layer stack |
| `make check-views` | reads each view back with the tool that consumes it and compares it with the netlist and the block's timing |
| `make clock-report` | insertion delay by group of sinks, port-register spread, clock-pin slew and tree counts at SS, TT and FF |
| `make tree-image` | the picture of the clock tree |
| `make final-image` | the picture of the final layout |
| `make eco` | the ECO on the routed database alone: logic cells of failing setup paths swapped to their SLVT twins, slew, capacitance and hold repair; `make route` runs it after detailed routing |

Build output goes to `build/`, which is not committed.
The flow and sign-off run at a fixed thread count (8, set by `FLOW_THREADS` and `SIGNOFF_THREADS`), so that runs repeat; where runs compared thread counts, the tree stage's database did not change between 4 and 8 threads (run 24) nor between 3 and 7, and global route's figures did not change between 3 and 7 (run 27).
Run 27's flow stages took about 120 minutes on 7 threads (global routing 30, detailed routing 43 and the ECO 25), its sign-off run about 22 and the own checks and views about 18; the whole `make signoff` took 160 minutes.
`make -n signoff` prints the commands of the flow's remaining stages, the sign-off command, the own checks and the views, and runs none of them.
