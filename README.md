# Zipaquira-PWC

Zipaquira-PWC is the hashed page-table group cache of a server core's MMU, with a coherent snoop port.
A walk request from the TLB miss queue is hashed into a primary and a secondary group, the group is found in a four-way, 64-set tag SRAM, and its eight entries are read from eight data SRAMs in parallel.
A miss reads the 128-byte group from the coherent fabric.
Snoops of stores to the table invalidate the cached group, rerun the walks that used it and send the L2 TLB a shootdown mask from the line's dependency bits.
The block is one flat level, `pwc`, in SystemVerilog, built with OpenROAD-flow-scripts on ASAP7 with the metal stack cut to M1 to M7, at 850 MHz, with 11 SRAM macros.

![Placed layout of run 5](runs/images/run5_place.png)

The block is **not signed off**.
It has been synthesized and placed, and a clock tree has been built (run 6), but it has not yet been routed.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.176 ns, setup slack >= 0 after routing | -42.1 ps worst, -146.9 ps total, after placement with ideal clocks | run 5 |
| Placed timing of the trial netlist | worst setup slack no worse than -59 ps | -42.1 ps | run 5 |
| Hold at FF | >= 0 | -13.0 ps before hold repair, ideal clocks | run 5 |
| Primary hit latency | at most 8 cycles | 6 | bench run test=workload |
| Snoop to shootdown | at most 6 cycles | 5 | bench run test=workload |
| Lookup and snoop shortfall | 0 | 0 and 0 | bench run test=workload |
| Placed cells | about 48,000 | 60,544 at TRACKER_DEPTH 16, the smallest legal depth | run 5 |
| Synthesized cells | at most 96,000 (limit) | 60,480 | run 5 |
| Starting utilization, outline | 50%, 1.5:1 | 50.7%, 260.7 x 173.9 um core | run 5 |
| SLVT share | at most 32% | 13.6% | run 5 |
| Scan | 16 chains | 16 chains of 732 or 733 flops | run 5 |
| Grid share of M6 and M7 tracks | at most 25% each | 21.5% and 18.3% (own check, on the placed database) | run 5 |
| Insertion delay, clock slew, IR drop, DRC, LVS, routing on M1 to M7 | see the specification | not measured, no clock tree or routing yet | none |

The run records are in `runs/`, and every figure above comes from commit `cb3713a`'s RTL and flow.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), two protocol models that pass and whose fault variants fail (`make model`), the RTL of every unit, the self-checking bench with eleven runs that all pass, the seven-layer stack script, constraints of both modes, the flow through detailed placement with the project's own floorplan, pin, grid, scan and repair hooks, and placed timing within the trial target.

Open items stand in `signoff/pending`, each with its reason and figure.
The clock tree, routing, GDS and the full sign-off run have not been done.
The RTL is not frozen.

## Using the repository

You need the tools of this machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Rumur, and the ASAP7 platform.
You also need the `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: `signoff run` of lock, design, bench and mutants, the flow through placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make` | the stack set-up and the flow through placement |
| `make model` | the protocol models (outside CI) |
| `make signoff` | the flow to GDS, the whole `signoff run` and the project's own checks |

Build output goes to `build/`, which is not committed.
From a clean checkout, `make ci` took 27 minutes on this machine with 8 threads, while other runs shared its cores.
