# Zipaquira-PWC

Zipaquira-PWC is the hashed page-table group cache of a server core's MMU, with a coherent snoop port.
A walk request from the TLB miss queue is hashed into a primary and a secondary group, the group is found in a four-way, 64-set tag SRAM, and its eight entries are read from eight data SRAMs in parallel.
A miss reads the 128-byte group from the coherent fabric.
Snoops of stores to the table invalidate the cached group, rerun the walks that used it and send the L2 TLB a shootdown mask from the line's dependency bits.
The block is one flat level, `pwc`, in SystemVerilog, built with OpenROAD-flow-scripts on ASAP7 with the metal stack cut to M1 to M7, at 850 MHz, with 11 SRAM macros.

![Final layout of run 15](runs/images/run15_final.png)

## Targets and results

The figures are those of run 15 (`make signoff` and a final `signoff run`; its record is `runs/run15.rst`) unless the Source column says otherwise.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 1.176 ns, slack >= 0 after routing | **-29.0 ps**, 111 endpoints (func); TT +132.9, FF +153.1; shift SS +24.1 | run 15, sign-off |
| Hold at every corner | >= 0 | +6.8 / +4.3 / **-0.2** ps at SS / TT / FF, both modes (1 endpoint at FF) | run 15, sign-off |
| Insertion delay at SS | at most 350 ps to every flop, gate and macro | 326.8 ps (261.6 at TT, 227.2 at FF) | run 15, own check |
| Clock-pin slew at TT | at most 60 ps | within, worst 47.6 ps | run 15, sign-off |
| Port registers about their mean arrival | within 58.8 ps at every corner | within, at every corner (37.1 ps at SS by the clock report's set) | run 15, sign-off |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | within at every corner | run 15, sign-off |
| Constraints | every bound within one period | within | run 15, sign-off |
| Primary hit latency | at most 8 cycles | 6 | bench run test=workload |
| Snoop to shootdown | at most 6 cycles | 5 | bench run test=workload |
| Lookup and snoop shortfall | 0 | 0 and 0 | bench run test=workload |
| Coverage of lines and branches | at least 90% | 100% and 100%, two arms left out with their reasons | run 15, sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20; the two survivors argued equivalent in `runs/mutants.rst` | run 15, sign-off |
| Synthesized cells | about 48,000 (plan), at most 96,000 (limit) | 60,878 at TRACKER_DEPTH 16, the smallest legal depth | run 15, sign-off |
| Outline | die at most 47,210 um2 | 264.9 x 178.2 um, 47,209.5 um2; core 260.7 x 173.9 um | run 15, sign-off |
| Utilization | 50% at the start, 1.5:1 | 50.9% at the start, 56.2% placed | run 15 |
| SLVT share | at most 32% | 14.78% | run 15, own check |
| Grid share of M6 and M7 tracks | at most 25% each | 21.53% and 18.34% | run 15, own check |
| Routing on M1 to M7 | no violation, no shape above M7 | 0 router violations, 0 opens and shorts, no net above M7 | run 15, sign-off |
| DRC and LVS | clean | DRC 0 in the judged rules, LVS pass (traced, no deck for ASAP7) | run 15, sign-off |
| Static IR drop | at most 3% a rail | VDD 2.25%, VSS 2.36% at 77.32 mW (TT, workload) | run 15, sign-off |
| Scan | 16 chains | 16 chains of 737 or 738 flops, a port buffer on every scan port | run 15 |
| Hand-off views read back | pins, directions and timing within 50 ps of the block | within, worst 36.4 ps at `rd_ready`'s setup at SS | run 15, view check |

Figures in bold miss their target, and each stands in `signoff/pending` with its cause and the attempts made.

## What is closed and what is open

The block is **not signed off**.
Run 15's final `signoff run` ended **SIGNOFF OPEN**: 26 checks pass, and slack is open on its pending row; every project's own check and the hand-off views' check pass.
Run 15 took run 14's synthesis, floorplan and placement (RTL of `c60a5a5`) on from the tree stage with `make signoff` in a checkout of `2ace3ff`; that run ended SIGNOFF FAIL only because the electrical row of the pending list had nothing left under it, and the final `signoff run` on the same layout, after the row was removed and the RTL was brought to `5dcaa4f` (the same logic, assigned slot by slot), gave the verdict above; its record says which stage ran at which commit.
Run 14, the run before it, ended SIGNOFF FAIL because the tree builder left one split clock gate unclocked (`runs/run14.rst`).

Closed: the specification, interface and review table (`doc/`), two protocol models (`make model`), the RTL (frozen at `2d2323b`, with the changes since listed with their reasons in the Specification, section RTL freeze), the self-checking bench with twelve runs, coverage and mutants in CI, the seven-layer stack script, the constraints of both modes, the flow from RTL to GDS with regions at the channel mouths, clock gates split into local clusters on the clock ports' tree of SLVT buffers, and the ECO on the routed database, the insertion delay, the clock-pin slew, the port-register spread, slew, capacitance and fanout, setup in shift mode, the constraints' bounds, the hand-off views and their read-back check, the integration notes (`doc/integration.rst`).

Open, on its row in `signoff/pending`:

- setup at SS in func mode, worst -29.0 ps on 111 endpoints, the dependency unit's merge registers `drain_merge` and `s3_merge`, which take the pending groups of the row that a shootdown or a drain picks through a 256-way select; and hold at FF on one scan input path, by 0.2 ps.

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
| `make eco` | the ECO on the routed database (slew, capacitance and hold) alone; `make route` runs it after detailed routing |

Build output goes to `build/`, which is not committed.
The flow and sign-off run at a fixed thread count (8), so that runs repeat.
Run 14's flow stages took about 92 minutes on 8 threads; run 15's tree stage to final report took about 96 minutes, of which the ECO 20 minutes and detailed routing 37, and its `make signoff` sign-off run 19 minutes, while other runs shared the machine.
