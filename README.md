# Zipaquira-PWC

Zipaquira-PWC is the hashed page-table group cache of a server core's MMU, with a coherent snoop port.
A walk request from the TLB miss queue is hashed into a primary and a secondary group, the group is found in a four-way, 64-set tag SRAM, and its eight entries are read from eight data SRAMs in parallel.
A miss reads the 128-byte group from the coherent fabric.
Snoops of stores to the table invalidate the cached group, rerun the walks that used it and send the L2 TLB a shootdown mask from the line's dependency bits.
The block is one flat level, `pwc`, in SystemVerilog, built with OpenROAD-flow-scripts on ASAP7 with the metal stack cut to M1 to M7, at 850 MHz, with 11 SRAM macros.

![Final layout of run 9](runs/images/run9_final.png)

The block is **not signed off**.
It has been taken from RTL to GDS and through the whole `signoff run` (run 9), whose verdict is SIGNOFF OPEN: 24 checks pass, and slack, clocks and electrical fail, each listed in `signoff/pending`.
The RTL was frozen at commit `2d2323b`, and one change has followed, with its review finding: `c6c5de1`, the settle after `hresetn` for the clock ratio (R23 in the Design review record).
After the freeze, an RTL change needs a reason from a report, a review finding or a failing test, given in its commit message.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.176 ns, setup slack >= 0 after routing | -54.3 ps worst, 214 endpoints miss (func, SS) | run 9, sign-off |
| Hold at every corner | >= 0 | -310.9 ps at SS, -264.6 ps at FF, 623 endpoints miss at SS | run 9, sign-off |
| Insertion delay at SS | at most 350 ps to every flop, gate and macro | 739.3 ps to a gated entry-compare flop (own check fails) | run 9 |
| Clock-pin slew and port skew | 60 ps at TT, 58.8 ps of port skew | 636.4 ps and 315.9 ps | run 9, sign-off |
| Primary hit latency | at most 8 cycles | 6 | bench run test=workload |
| Snoop to shootdown | at most 6 cycles | 5 | bench run test=workload |
| Lookup and snoop shortfall | 0 | 0 and 0 | bench run test=workload |
| Coverage of lines and branches | at least 90% | 100% and 100%, two arms left out with their reasons | run 9, sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | run 9, sign-off |
| Synthesized cells | about 48,000 (plan), at most 96,000 (limit) | 60,175 at TRACKER_DEPTH 16, the smallest legal depth | run 9 |
| Standard-cell and macro area | | 7,625 um2 synthesized, 10,671 um2 placed, 15,050 um2 of macros | run 9 |
| Starting utilization, outline | 50%, 1.5:1 | 50.7%, core 260.7 x 173.9 um, die 264.9 x 178.2 um | run 9 |
| SLVT share | at most 32% | 11.08%, 8,600 of 77,593 cells (own check) | run 9 |
| Grid share of M6 and M7 tracks | at most 25% each | 21.53% and 18.34% (own check) | run 9 |
| Routing on M1 to M7 | no violation, no shape above M7 | 0 router violations, 0 opens and shorts, no net above M7 | run 9, sign-off |
| DRC and LVS | clean | DRC 0 in the judged rules, LVS pass (traced, no deck for ASAP7) | run 9, sign-off |
| Static IR drop | at most 3% a rail | VDD 2.59%, VSS 2.33% at 75.16 mW (TT, workload) | run 9, sign-off |
| Scan | 16 chains | 16 chains of 733 or 734 flops | run 9 |

The run records are in `runs/`, with the sign-off figures of run 9 in `runs/signoff.csv`.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), two protocol models (`make model`), the frozen RTL, the self-checking bench with eleven runs, coverage and mutants in CI, the seven-layer stack script, constraints of both modes, and the flow from RTL to GDS with the project's floorplan, pin, grid, scan, clock-tree and repair hooks.

Open items stand in `signoff/pending`, each with its figure.
Hold is not repaired after the clock tree stage, the gated entry-compare branches are too deep and their leaf buffers too far from their sinks, and the scan inputs have no port buffers.
The block is one flat level, so no flat-timing script is needed.
The Makefile does not yet build the LEF and Liberty views for hand-off.

## Using the repository

You need the tools of this machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Rumur, and the ASAP7 platform.
You also need the `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: `signoff run` of lock, design, bench, coverage and mutants, the flow through placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make` | the stack set-up and the flow through placement |
| `make model` | the protocol models (outside CI) |
| `make signoff` | the flow to GDS, the whole `signoff run` and the project's own checks; `SIGNOFF_RECORD=--record` also writes `runs/signoff.csv` |
| `make final-image` | the picture of the final layout |

Build output goes to `build/`, which is not committed.
From a clean checkout, `make ci` took 24 minutes on this machine with 8 threads, while other runs shared its cores.
`make signoff` takes about three hours: run 9's flow took 137 minutes on 7 threads, the `signoff run` 29 minutes and the own checks 17.
