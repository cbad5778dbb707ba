# Zipaquira-PWC

Zipaquira-PWC is the hashed page-table group cache of a server core's MMU, with a coherent snoop port.
A walk request from the TLB miss queue is hashed into a primary and a secondary group, the group is found in a four-way, 64-set tag SRAM, and its eight entries are read from eight data SRAMs in parallel.
A miss reads the 128-byte group from the coherent fabric.
Snoops of stores to the table invalidate the cached group, rerun the walks that used it and send the L2 TLB a shootdown mask from the line's dependency bits.
The block is one flat level, `pwc`, in SystemVerilog, built with OpenROAD-flow-scripts on ASAP7 with the metal stack cut to M1 to M7, at 850 MHz, with 11 SRAM macros.

![Final layout of run 12](runs/images/run12_final.png)

## Targets and results

The figures are those of run 12 (`make signoff` in a clean clone; its record is `runs/run12.rst`) unless the Source column says otherwise.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 1.176 ns, slack >= 0 after routing | **-134.1 ps**, 138 endpoints (func); TT +125.3, FF +155.9; shift SS +12.6 | run 12, sign-off |
| Hold at every corner | >= 0 | +14.6 / +11.4 / +1.6 ps at SS / TT / FF, both modes | run 12, sign-off |
| Insertion delay at SS | at most 350 ps to every flop, gate and macro | **375.9 ps** (287.1 at TT, 236.4 at FF) | run 12, own check |
| Clock-pin slew at TT | at most 60 ps | **82.6 ps** at one pin, `u_dep/sd_mask[47]`; every other pin within | run 12, sign-off |
| Port registers about their mean arrival | within 58.8 ps at every corner | within, at every corner (45.2 ps at SS by the clock report's set) | run 12, sign-off |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | **18 pins over 320 ps** at SS, worst 475.5 ps; capacitance and fanout within | run 12, sign-off |
| Constraints | every bound within one period | within; the sign-off run failed sdc only on a pending row that no longer had a miss under it | run 12, sign-off |
| Primary hit latency | at most 8 cycles | 6 | bench run test=workload |
| Snoop to shootdown | at most 6 cycles | 5 | bench run test=workload |
| Lookup and snoop shortfall | 0 | 0 and 0 | bench run test=workload |
| Coverage of lines and branches | at least 90% | 100% and 100%, two arms left out with their reasons | run 12, sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 17 of 20; the three survivors argued equivalent in `runs/mutants.rst` | run 12, sign-off |
| Synthesized cells | about 48,000 (plan), at most 96,000 (limit) | 61,012 at TRACKER_DEPTH 16, the smallest legal depth | run 12, sign-off |
| Outline | die at most 47,210 um2 | 264.9 x 178.2 um, 47,209.5 um2; core 260.7 x 173.9 um | run 12, sign-off |
| Utilization | 50% at the start, 1.5:1 | 50.8% at the start, 56% placed | run 12 |
| SLVT share | at most 32% | 11.42% | run 12, own check |
| Grid share of M6 and M7 tracks | at most 25% each | 21.53% and 18.34% | run 12, own check |
| Routing on M1 to M7 | no violation, no shape above M7 | 0 router violations, 0 opens and shorts, no net above M7 | run 12, sign-off |
| DRC and LVS | clean | DRC 0 in the judged rules, LVS pass (traced, no deck for ASAP7) | run 12, sign-off |
| Static IR drop | at most 3% a rail | VDD 2.18%, VSS 2.21% at 75.04 mW (TT, workload) | run 12, sign-off |
| Scan | 16 chains | 16 chains of 733 or 734 flops, a port buffer on every scan port | run 12 |
| Hand-off views read back | pins, directions and timing within 50 ps of the block | within, worst 36.7 ps at `rd_ready`'s setup at SS | run 12, view check |

Figures in bold miss their target, and each stands in `signoff/pending` with its cause and the attempts made.

## What is closed and what is open

The block is **not signed off**.
Run 12's `make signoff` ended **SIGNOFF FAIL**: 23 checks pass, slack, clocks and electrical are open on their pending rows, and sdc failed only because the row for the old 10 ns bound on `scan_en` had nothing left under it; that row is gone.
Run 12 built the RTL of `09b8599`: synthesis to placement at that commit, the clock tree at `1c1cd3c` and the rest at `f6a27a3`, which change only the tree builder's arguments and the global route hook.

Closed: the specification, interface and review table (`doc/`), two protocol models (`make model`), the RTL (frozen at `2d2323b`, with the changes since listed with their reasons in the Specification, section RTL freeze), the self-checking bench with twelve runs, coverage and mutants in CI, the seven-layer stack script, the constraints of both modes, the flow from RTL to GDS with regions at the channel mouths, clock gates split into local clusters on the clock ports' tree, and an ECO stage on the routed database, hold at every corner, the port-register spread, the hand-off views and their read-back check, the integration notes (`doc/integration.rst`).

Open, each on its row in `signoff/pending`:

- setup at SS on the shootdown mask registers;
- the clock-pin slew of one register, `u_dep/sd_mask[47]`, at TT;
- slew on 18 pins of long nets at SS;
- insertion delay at SS, 375.9 ps against 350 ps (own check).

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
| `make eco` | the ECO on the routed database (slew, capacitance and hold), outside the default flow |

Build output goes to `build/`, which is not committed.
The flow and sign-off run at a fixed thread count (8), so that runs repeat.
Run 12's flow stages took about 91 minutes on 8 threads and its `signoff run` 25 minutes, while other runs shared the machine.
