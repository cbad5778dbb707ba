# Zipaquira-PWC

Zipaquira-PWC is the hashed page-table group cache of a server core's MMU, with a coherent snoop port.
A walk request from the TLB miss queue is hashed into a primary and a secondary group, the group is found in a four-way, 64-set tag SRAM, and its eight entries are read from eight data SRAMs in parallel.
A miss reads the 128-byte group from the coherent fabric.
Snoops of stores to the table invalidate the cached group, rerun the walks that used it and send the L2 TLB a shootdown mask from the line's dependency bits.
The block is one flat level, `pwc`, in SystemVerilog, built with OpenROAD-flow-scripts on ASAP7 with the metal stack cut to M1 to M7, at 850 MHz, with 11 SRAM macros.
Release 1.5 is signed off at 850 MHz: `clk` at 1.176 ns, with the tracker at the 32 walks that the requirements ask for and the four port faults of release 1.4 mended (section Release 1.5).
Its power at TT on the workload, 78.11 mW, misses release 1.4's bound of 77.0 mW.

![Final layout of run 48, release 1.5](runs/images/run48_final.png)

## Targets and results

The figures are those of run 48, the build of release 1.5 (`runs/run48.rst`), unless the Source column says otherwise.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | 1.176 ns, slack >= 0 after routing; release 1.4's aim +30 ps in each mode | +4.2 ps (func), +20.8 ps (shift); TT +134.0 and +117.7, FF +154.0 and +165.6; the aim is missed in both modes | run 48, sign-off |
| Hold at every corner | >= 0; release 1.4: at least +10.0 ps | +19.8 / +15.2 / +9.7 ps at SS / TT / FF in both modes; the +10.0 ps target is missed at FF | run 48, sign-off |
| Insertion delay at SS | at most 350 ps to every flop, gate and macro | 327.7 ps (257.8 at TT, 220.9 at FF) | run 48, own check |
| Clock-pin slew at TT | at most 60 ps | within, worst 49.7 ps | run 48, sign-off |
| Port registers about their mean arrival | within 58.8 ps at every corner | within, at every corner (29.8 ps at SS) | run 48, sign-off |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | within at every corner, worst slew 288.1 ps (SS) against 320 | run 48, sign-off |
| Constraints | every bound within one period | within | run 48, sign-off |
| Tracker walks | exactly 32 | 32 | run 48, sign-off |
| Primary hit latency | at most 8 cycles | 6 | run 48, sign-off |
| Snoop to shootdown | at most 6 cycles | 5 | run 48, sign-off |
| Lookup and snoop shortfall | 0 | 0 and 0 | run 48, sign-off |
| Imprecise shootdowns | at most 5 on test=workload, none on test=first_use | 0 of 199, and none | run 48, sign-off |
| Coverage of lines and branches | at least 90% | 100% and 100%, two arms left out with their reasons | run 48, sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20; the three survivors argued equivalent in `runs/mutants.rst` | run 48, sign-off |
| Power at TT on the workload | at most 77.0 mW (release 1.4) | 78.11 mW, **missed** (release 1.4: 75.24 at 16 walks) | run 48, sign-off |
| Synthesized cells | about 48,000 (plan), at most 96,000 (limit) | 73,222 at the required TRACKER_DEPTH of 32, **missed** against the plan | run 48, sign-off |
| Outline | die at most 47,210 um2 | 264.9 x 178.2 um, 47,209.5 um2; core 260.7 x 173.9 um | run 48, sign-off |
| Utilization | 50% at the start, 1.5:1 | 54.4% at the start, **missed**; 60.0% placed | run 48, own floorplan check and sign-off |
| SLVT share | at most 32% | 14.37% | run 48, own check |
| Grid share of M6 and M7 tracks | at most 25% each | 21.53% and 18.34% | run 48, own check |
| Routing on M1 to M7 | no violation, no shape above M7 | 0 router violations, 0 opens and shorts, no net above M7 | run 48, sign-off |
| DRC and LVS | clean | DRC 0 in the judged rules, LVS pass (traced, no deck for ASAP7) | run 48, sign-off |
| Static IR drop | at most 3% a rail | VDD 2.34%, VSS 2.33% at 78.11 mW (TT, workload) | run 48, sign-off |
| Scan | 16 chains | 16 chains of 858 or 859 flops, a port buffer on every scan port | run 48, own check |
| Hand-off views read back | pins, directions and timing within 50 ps of the block | within, worst 33.9 ps at `req_valid`'s setup at SS | run 48, view check |

## Release 1.5

Release 1.5 mends four faults that release 1.4 shows at its ports, delivers the tracker at the 32 walks that the requirements ask for, and states the clock relation that the last scan chain needs in shift mode.
Each RTL change is in the Specification, section RTL freeze, with its reason, and the Design review record gives each fault with its failing case and the case that covers it (rows R57 to R62).

- A walk's read waits until the last beat of any fill under its index has been taken (`514e861`). Release 1.4 read again under one `rd_id` before a discarded fill had ended when the fabric left 4 to 6 idle cycles between beats.
- The read and re-issue offers go round robin from the walk that each served last (`d76d950`), and `rd_ready` still chooses last. Release 1.4 took the lowest waiting index, so a walk at a high index sent no read for 60,000 cycles behind a read port that took 4% of its offers.
- A response that one shootdown read has taken from the dependency pipeline is taken by no other (`357ce71`). Release 1.4's snoop of a line just filled sent a bit of the line that the fill evicted.
- STATUS.busy counts a register write in its data phase (`247c9ce`), so a STATUS read right behind a write returns busy = 1.
- `TRACKER_DEPTH` is 32 (`ceda4ab`), and only `rd_id[5]` is constant; the testbench prints `FIGURE tracker_walks 32`, counted at the ports with every read stalled, against the specification's goal of exactly 32.
- In shift mode the tester pulses `clk` and `hclk` from one clock with their rising edges together, and the hop of the last chain from its lockup latch to the first `hclk` flop is timed for setup and hold (`5a99819`); the integration notes state the relation.
- The testbench adds a monitor of reads by `rd_id` in every run and directed cases for each fault (`discarded_fill_gaps`, `slow_read_port`, `snoop_new_line` in test=directed, and STATUS reads in each write's data phase in test=config); no run, check or assertion was dropped or loosened. It passes its 16 items with 100% of lines and branches covered, and the mutants check catches 29 of 30 and 18 of 20 (run 48, sign-off).
- The flow chooses the port budgets' reference registers with the wires estimated, at the tree stage and again at global route (`827f488`), after run 42 found global route judging every input against a register 64.6 ps later than the mean clock arrival, and the gate before detailed routing is 29 ps, with global route's database saved before it (`161d8b0`).
- Global routing weighs each layer's resistance when it assigns layers, in the stage's first route, in the incremental routes of its repairs and in the ECO's (`7b5d1b2`, `7a4c68a`). Without it a clock net that crosses the east tag macro ran 278.2 um round the macros for 109.4 um of pins, and the drain's choice ended global route at -155.6 ps at SS (runs 45 and 47).
- The Interface and Specification give corrected figures for counter reads (6 to 8 wait states), the snoop-storm bound, the tag invalidation's length at the ports and the valids after `rst_n`, and state the victim pointer, the read that counts as sent and what STATUS.busy covers.

Release 1.5 is commit `7a4c68a`, built by run 48 (`runs/run48.rst`): `make signoff SIGNOFF_RECORD=--record` from a clean checkout of that commit, with an empty build folder, on 8 threads.
On that build the sign-off command printed:

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and `signoff run signoff/pwc.toml --release -j 8 --out build/signoff/release` printed:

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

in 23 min 30 s on 8 threads; its record check passed against the `runs/signoff.csv` that run 48's `--record` wrote, and the lock check had nothing to compare in the build's checkout.

Every own check and the hand-off views' read-back check passed, and `make signoff` ended with status 0 after 241 min 43 s on 8 threads, beside other runs.
`runs/signoff.csv` holds run 48's figures, which its `--record` wrote; the release notes are in `doc/release_notes.rst`.
Main after `7a4c68a` changes records and documents only.

| Figure | Release 1.5 (run 48) | Release 1.4 (run 41) |
|---|---|---|
| Tracker walks | 32 | 16 |
| Setup at SS, func and shift | +4.2 and +20.8 ps | +16.4 and +5.7 ps |
| Hold at SS, TT and FF | +19.8, +15.2 and +9.7 ps (both modes) | +30.6, +17.9 and +9.8 ps (func); +6.3, +4.3 and +1.7 ps (shift) |
| Power at TT on the workload | 78.11 mW (bound 77.0, missed) | 75.24 mW |
| Insertion delay at SS | 327.7 ps (cap 350) | 334.3 ps |
| Port registers about their mean, SS | 29.8 ps (limit 58.8) | 43.0 ps |
| Cells | 73,222 synthesized, 81,258 placed, 12,054.3 um2 | 62,767, 68,028, 10,051.0 um2 |
| Utilization, placed | 60.0% | 55.6% |
| SLVT share | 14.37% | 15.56% |
| Routed wire | 1,173,550 um | 1,000,350 um |
| IR drop, VDD and VSS | 2.34% and 2.33% | 2.13% and 2.05% |

Power by cause (`make power-causes` on run 48, mW, release 1.4 in brackets): clock tree 7.562 (6.537), clock gates 1.651 (1.467), free-running registers 2.900 (2.690), gated registers 3.237 (3.192), hold buffers 0.512 (0.348), placement buffers 3.444 (3.064), long-wire buffers 1.058 (0.594), slew buffers 0.101 (0.071), halfway slew buffers 0.063 (0.044), port, rebuffer, clone and scan buffers 0.519 (0.590), SLVT logic 1.147 (1.146), LVT logic 2.948 (2.583), SRAMs by Liberty 28.566 (28.515), SRAMs added 24.400 (24.400).
Of the 2.87 mW that release 1.5 adds, the clock tree takes 1.03 mW, the long-wire and placement buffers 0.84 mW and the LVT logic 0.37 mW, and it has 3,085 hold buffers (cells named `hold*`), where release 1.4 had 1,928.

The builds at 32 walks:

| Run | What it built | Result | Record |
|---|---|---|---|
| 42 | release 1.4's RTL with `TRACKER_DEPTH` 32 | global route -20.8 ps at SS on `fill_data`, judged against a reference register 64.6 ps above the mean clock arrival; internal classes from +20.3 ps; stopped | `runs/run42.rst` |
| 43 | release 1.5 from a clean checkout, on release 1.4's flow | global route -146.1 ps at SS on the drain's choice, after 26 extra iterations of global routing to clear its overflow (run 42: 9); stopped at the gate | `runs/run43.rst` |
| 45 | release 1.5 with the reference registers chosen with the wires estimated, and the gate at 29 ps | global route -155.6 ps at SS on the drain's choice; `fill_data` +34.0 ps; stopped at the gate | `runs/run43.rst` |
| 47 | global-route trials on run 45's tree stage, no repairs | routing that weighs each layer's resistance removes the late clock branch: -60.9 ps before any repair, against -847.5 ps as the flow routed | `runs/run47.rst` |
| 48 | release 1.5 from a clean checkout of `7a4c68a`, routing that weighs each layer's resistance | global route +55.3 ps at SS; routed +4.2 ps (func) and +20.8 ps (shift) at SS; SIGNOFF PASS | `runs/run48.rst` |

Runs 43 and 45 stopped at the gate before detailed routing on one late clock net.
Run 47 traced it on run 45's database to `clknet_3_7_0_clk_regs`, whose global route ran 278.2 um for pins 109.4 um apart as a half perimeter: it crosses the east tag macro, where M6 is the clock's only east-west layer, and the router, which chose the net's path over all layers before it assigned them, sent it along the top edge of the core.
In run 45 the drain's launching register was clocked 204.6 ps after the capturing one, 465.0 against 260.4 ps at SS.
With each layer's resistance weighed, the same tree stage routes that net 124.8 um, and in run 48, whose tree stage is run 45's byte for byte, the global route stage ended at +55.3 ps at SS after 71 minutes, where run 45's ended at -155.6 ps after 2 h 35 min.

Targets that release 1.5 misses:

- Power at TT on the workload, 78.11 mW, is 1.11 mW over release 1.4's bound of 77.0 mW (run 48). It is one build's figure: no attempt aimed at power has been made at 32 walks.
- The cell target: 73,222 synthesized cells against about 48,000 (the plan), within the limit of 96,000; release 1.4 had 62,767 at 16 walks.
- The starting utilization: 54.4% of the fixed core against the plan's 50%, since the outline was fixed at RTL freeze for 16 walks (run 48, own floorplan check).
- Release 1.4's aim of +30 ps of setup at SS in each mode: +4.2 ps in func mode, on `u_snoop/count_snoop_hit` to `u_dep/drain_slot_group[0][9]`, and +20.8 ps in shift mode, on `scan_en` to a tracker walk's clock gate.
- Release 1.4's target of +10.0 ps of hold at every corner: +9.7 ps at FF in both modes, between two registers of one tracker walk (`u_tracker/g_walk_data[17].avpn_stored[15]` to `id_stored[0]`), on a scan path.

## Release 1.4

Release 1.4 was the signed-off block until release 1.5.
It is commit `e359124`, built by run 41 (`runs/run41.rst`): `make signoff SIGNOFF_RECORD=--record` from a clean checkout of that commit, with an empty build folder, on 8 threads.
On that build the sign-off command printed:

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and `signoff run signoff/pwc.toml --release -j 8 --out build/signoff/release` printed:

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its record check passed against the `runs/signoff.csv` that run 41's `--record` wrote, which run 48's has since replaced, and the lock check had nothing to compare in the build's checkout.
Every own check and the hand-off views' read-back check passed, and `make signoff` ended with status 0.

What changed from release 1.3:

- `clk` runs at 1.176 ns (850 MHz) again from the one variable `clk_period` in `constraints/pwc_func.sdc`, after the 900 MHz work below; `rst_n`, the func-mode crossings, `design.json`'s `clk` and the equal-clock fabric reset run follow it, and `scan_en` keeps 1176 ps.
- The RTL is `1fb00bf`'s: the tracker's `rd_ready` chooses last among outcomes formed ahead of it, and the drain's turn is held decoded, both proven equal to release 1.3's RTL (`make rtl-equiv`). At 1.176 ns release 1.3's tree stage loses 46.4 ps on `rd_ready` to the tracker, 110 endpoints, where `1fb00bf`'s reads +2.1 ps (`runs/run38.rst`).
- Placement and global route take the routing layers' resistance and capacitance from the stack's rules file (`flow/stack.py`), in place of the kit's values, which run 38's routed extraction read 21% short in capacitance per routed um.
- Global route repairs setup to 54 ps and the paths from `scan_en` to 13 ps under their bound, hold repairs keep off the nets of `scan_en`'s tree that reach more than 64 pins, global route stops under 16 ps at SS before detailed routing, and the ECO swaps to SLVT up to 30 ps (43 ps from `scan_en`); each margin has its reason and figure in `flow/config.mk`.
- The ECO's threshold swap reads each list of failing paths before its next search; with the `scan_en` margin of `5a728f7` it had stopped on a segmentation violation (runs 38 and 39).
- Global route saves its final estimate and worst paths, and `make grt-correlation` compares them with the routed extraction.

| Figure | Release 1.4 (run 41) | Release 1.3 (run 32) |
|---|---|---|
| Setup at SS, func and shift | +16.4 and +5.7 ps | +10.9 and +27.4 ps |
| Hold at SS, TT and FF | +30.6, +17.9 and +9.8 ps (func); +6.3, +4.3 and +1.7 ps (shift) | +23.1, +15.6 and +10.0 ps (func); +18.7, +15.6 and +10.0 ps (shift) |
| Power at TT on the workload | 75.24 mW (bound 77.0) | 76.18 mW |
| Insertion delay at SS | 334.3 ps (cap 350) | 335.3 ps |
| Port registers about their mean, SS | 43.0 ps (limit 58.8) | 35.2 ps |
| Cells | 62,767 synthesized, 68,028 placed, 10,051.0 um2 | 62,720, 69,564, 10,209.0 um2 |
| SLVT share and hold buffers | 15.56%, 1,928 | 14.72%, 2,475 |
| IR drop, VDD and VSS | 2.13% and 2.05% | 2.57% and 2.19% |

Power by cause (`make power-causes`, mW, release 1.3 in brackets): clock tree 6.537 (6.420), clock gates 1.467 (1.518), free-running registers 2.690 (2.651), gated registers 3.192 (3.207), hold buffers 0.348 (0.410), placement buffers 3.064 (3.420), long-wire buffers 0.594 (1.006), slew buffers 0.071 (0.106), halfway slew buffers 0.044 (0.061), port, rebuffer, clone and scan buffers 0.590 (0.534), SLVT logic 1.146 (1.173), LVT logic 2.583 (2.751), SRAMs by Liberty 28.515 (28.525), SRAMs added 24.400 (24.400).

The aim of +30 ps of setup at SS in each mode was missed after three attempts, and the target of +10.0 ps of hold at every corner in both modes too:

| Attempt | What changed | Result | Record |
|---|---|---|---|
| 1 (run 38) | release 1.3's flow at 1.176 ns on `1fb00bf`'s RTL, global route's estimate saved | global route +42.1 ps at SS; the ECO's first extraction -21.5 ps (a drop of 63.6 ps); the ECO stopped on its fault | `runs/run38.rst` |
| 2 (run 39) | the rules file's resistance and capacitance, setup repaired to 54 ps, the ECO's swap to 30 ps | global route +32.7 ps, limited by a hold buffer on `scan_en`'s port net; the ECO's first extraction +0.8 ps (a drop of 31.9 ps); the ECO stopped on its fault | `runs/run39.rst` |
| 3 (run 41) | hold repairs off `scan_en`'s trunk, the ECO's fault fixed | global route +57.6 ps; routed +16.4 ps (func) and +5.7 ps (shift) at SS; SIGNOFF PASS | `runs/run41.rst` |

What limits the margins of release 1.4:

- Shift mode's setup, +5.7 ps, is the `scan_en` tree to the dependency rows' clock gates: its routed nets read 57.4 ps slower than global route's estimate, and the paths hold only buffers, which the ECO's swap leaves alone.
- Shift mode's hold, +1.7 ps at FF, is `u_tracker/snoop_copy_bits[40]`, a register near the `scan_en` port whose clock arrives late: the routed hold repair could not add its delay, and the hold buffer that global route put on the port's net in run 39 to hold it cost every `scan_en` path 24.6 ps.
- Func mode's setup, +16.4 ps, is the dependency merge from the snoop unit, which falls 51.4 ps from global route's estimate to the routed extraction.
- Func mode's hold at FF, +9.8 ps, lies between two registers of the array pipeline on a scan path.

## Global route against the routed extraction

The ECO's first reading of a routed layout fell 55 to 82 ps below global route's worst setup at SS in releases 1.2 and 1.3 (runs 30, 32 and 35).
Global route now writes its own final estimate, and `make grt-correlation` times global route's worst paths again on the routed database with that estimate, with the routed extraction and with mixes of the two, so that the drop splits into global route's session, the clock tree, the lengths and the parasitics per routed length (the Flow notes, section Parasitics and margins).

- With the kit's values (run 38) global route's lengths run 18% long on the worst paths' nets and its capacitance per routed um 21% short; the worst path fell 63.6 ps and the dependency unit's classes 59 to 75 ps.
- With the rules file's values (run 39) the capacitance per um agrees within 6%; the worst path fell 31.9 ps and the dependency unit's classes 35 to 50 ps, while the tracker's classes fell 16 to 20 ps more than before.
- The aim of about 20 ps is not reached: what is left is the path nets' resistance per routed um (21% over the estimate's, with about 1.7 times global route's vias), the clock tree (21 to 27 ps earlier at the clock gates by the routed extraction on run 39's `scan_en` paths) and a difference of 4 to 11 ps between global route's own reading and its estimate read back, which was not traced.
- In run 41 the worst path fell 48.7 ps, on `scan_en`'s tree, and in run 48, release 1.5's build, 51.6 ps, from +55.3 to +3.7 ps at SS (not split by class, since `make grt-correlation` was not run on it).

## The 900 MHz grade: not reached (history)

This section is the history of the 900 MHz work between releases 1.3 and 1.4, which was not released.
The 900 MHz grade was not reached: after four attempts no layout at a `clk` period of 1.111 ns passed sign-off.
Main ran `clk` at 1.111 ns during that work, and release 1.4 runs it at 1.176 ns again.
The bench, release 1.3's, passed unchanged at 1.111 ns: hit latency 6 cycles, snoop to shootdown 5, no lookup or snoop shortfall, no imprecise shootdown on test=workload (0 of 181) or test=first_use, and 100% of lines and branches.

| Attempt | What changed | Result | Record |
|---|---|---|---|
| 1 | release 1.3's RTL and flow at 1.111 ns, the repairs aiming at the new period | placed -4.3 ps, tree stage -55.1 ps, global route stopped at -21.8 ps on `rd_ready` to the tracker; not routed | `runs/run33.rst` |
| 2 | one-hot row selects in the dependency unit (`2bc83c2`, not on main) | 7,758 fewer cells, but 2,712 split clock gates instead of 1,300 and the tree stage at -269.0 ps; stopped | `runs/run34.rst` |
| 3 | `rd_ready` chooses last in the tracker, and the drain's turn held decoded (`39f7132`) | global route +37.4 ps; routed +3.4 ps at SS; SIGNOFF FAIL on the structure check's allow list and the record only | `runs/run35.rst` |
| 3, rebuilt | attempt 3 with `rd_id[4]` and `rd_id[5]` constant again (`1fb00bf`), from a clean checkout of `765a3e5` as the release build | global route +14.6 ps, under the gate of about +30 ps for detailed routing; stopped | `runs/run36.rst` |
| 4 | the dependency unit selects a row's slots by each of its three rows, with the eviction and the snoop hit choosing last (`0f60435`, not on main) | 13,695 more cells, placed -93.1 ps with ideal clocks; stopped | `runs/run37.rst` |

The best figure is run 35's routed layout of `39f7132`: setup at SS at 1.111 ns is +3.4 ps in func mode and +10.2 ps in shift mode, so that layout meets setup at 1.111 ns itself, with hold +9.4 ps at FF, the latest sink 330.7 ps at SS and 78.51 mW at TT on the workload against the grade's bound of 81.5 mW.
It is not signed off: its structure check fails on `rd_id[4]` and `rd_id[5]`, which its netlist held in registers, and its record check compares with release 1.3's figures.
`1fb00bf` makes the two outputs constant again, with the tracker still proven equal to release 1.3's, but its build from a clean checkout (run 36) ended global route at +14.6 ps at SS where run 35's ended at +37.4 ps, and was stopped there.

![Final layout of run 35, 39f7132 at 1.111 ns](runs/images/run35_final.png)

What limits the grade:

- At 1.111 ns several classes end global route within about 20 ps of each other (run 36): the dependency merge from the snoop unit, where `s2_hit` chooses the merge row and the row's bits fan out through a 74-load buffer into the 256-way select of the row's slots (20 cells, half of them buffers, 833 ps of cells and 239 ps of wire), the merge from the array pipeline, the drain's candidate and the tracker's read port address.
- Global route's repair does not settle the same path within 20 ps from one build to the next: the merge from the snoop unit ended it at +37.4 ps in run 35 and at +14.6 ps in run 36, whose RTL differs only in the tracker's read offer (342 fewer synthesized cells).
- The ECO's first reading of a routed layout falls 55 to 82 ps below global route's (runs 30, 32 and 35), and its threshold swap gained 20.1 ps on run 35 before no cell was left to swap, so a global route under about +30 ps does not close after routing.
- Selecting the row's slots by each of the three rows (run 37) took the merge from the snoop unit off the list but put 557 drain endpoints and the merge from the array pipeline under 0 ps at placement, since the candidate row and the eviction row then drive a second 256-way tree each and the dependency unit spreads.

The merge feeds the drain's copy of the row's slots and the S3 copy of the shootdown read, which run 36's own timing session read 2.2 ps apart, and the S3 copy lies on the 5 cycles from a snoop hit to the shootdown mask, which the locked bench keeps.
A further attempt would retime the merge across these registers without moving those cycles, in the pipeline model first where it moves a stage that the model follows, or would place the dependency unit so that its wires shorten.
Release 1.3's own layout read -54.1 ps at SS at 1.111 ns, with 459 endpoints under 0 ps; `runs/run33.rst` groups them by path class and unit, with each class's depth and cell and wire delay, and `runs/run35.rst` to `runs/run37.rst` give the classes after each attempt.
The bounds at 1.111 ns: `rst_n` and the crossings in func mode take the period; `scan_en` (shift mode's worst path) and shift mode's crossings keep 1176 ps, the longest period of the Specification, with the reason beside each in the constraints.

Misses of the bench at 1.111 ns: the mutants check catches 28 of 30 and 16 of 20, where release 1.3 at 1.176 ns caught 29 of 30 and 18 of 20, with the same draw.
With the faster core clock, test=random no longer meets three mutants that it caught at 1.176 ns, none of them equivalent: a snoop that never matches a walk's secondary group, and dependency rows 127 and 118 that lose their groups.
The bench is locked, so they stayed as misses at 1.111 ns; at 1.176 ns the same bench catches them again (`runs/mutants.rst`).

## Release 1.3

Release 1.3 was the signed-off block until release 1.4.
It is commit `8b753d9`, built by run 32 (`runs/run32.rst`): `make signoff SIGNOFF_RECORD=--record` from a clean checkout of that commit, with an empty build folder, on 8 threads.
On that build the sign-off command printed:

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and `signoff run signoff/pwc.toml --release -j 8 --out build/signoff/release` printed:

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check and the hand-off views' read-back check passed, and `make signoff` ended with status 0.
`make signoff` took 224 min 19 s on 8 threads and the `--release` run 30 min 9 s, beside the own checks and views, on 8 threads.
The record check of the `--release` run passed against the `runs/signoff.csv` that run 32's `--record` wrote, which run 41's has since replaced.
The lock check had nothing to compare in the build's checkout.
The release notes are in `doc/release_notes.rst`.

Release 1.3 makes the workload's shootdowns precise.
The dependency drain takes full rows first, with the row in turn after three drains out of turn, and two spare slots shared by all rows take the groups that would flag a full row (`0504b83` and `15043d0`, described in the Specification, sections Dependency slots and RTL freeze).
On bench run test=workload the imprecise shootdowns fall from 48 of 188 to 0 of 190, the set groups that a precise mask carries rise from 3.69 to 4.03 on average, and the groups dropped needlessly fall from 2,808 to 0.
Bench run test=first_use sends none with either release.
Hit latency (6 cycles), snoop to shootdown (5) and the lookup and snoop shortfall (0 and 0) are release 1.2's, and so are coverage (100% of lines and branches) and the mutants caught (29 of 30, and 18 of 20 in the control logic).
The change costs 1,936 synthesized cells (62,720 against 60,784).

Sign-off, the ECO and the SPEF views now extract with the seven-layer stack's rules file at every corner, which the extractor reads with the right tables, where it read the kit's file with other layer pairs' tables and 5.5% less wire capacitance (the Flow notes, section The ECO).
Global route holds the tree's cells in place and ends with slew rounds, and the ECO buffers the slow nets of its routed parasitics first, after run 30, the first build of this RTL, failed sign-off on the slew of five pins and its own clock tree check on the insertion delay (`runs/run30.rst`, `runs/run31.rst`).

| Figure | Release 1.3 (run 32) | Release 1.2 (run 27) |
|---|---|---|
| Setup at SS, func and shift | +10.9 and +27.4 ps | +39.2 and +25.5 ps (kit's rules file) |
| Hold at SS, TT and FF | +23.1, +15.6 and +10.0 ps (func); +18.7, +15.6 and +10.0 ps (shift) | +28.7, +17.4 and +8.9 ps |
| Power at TT on the workload | 76.18 mW (bound 77.0) | 75.50 mW |
| Insertion delay at SS | 335.3 ps (cap 350) | 323.3 ps |
| Imprecise shootdowns, test=workload | 0 of 190 | 48 of 188 |
| Cells | 62,720 synthesized, 69,564 placed, 10,209.0 um2 | 60,784, 67,685, 10,041.4 um2 |
| Hold buffers | 2,475 | 2,583 |

Release 1.2's setup figures were read with the kit's rules file, and the stack's file reads run 27's layout at +13.6 ps in func mode and +5.3 ps in shift mode at SS (the Flow notes, section The ECO).
The outline, the pins, the power grid and the stack are release 1.2's.
Setup in func mode at SS, +10.9 ps on the dependency unit's merge path, and hold at FF, +10.0 ps, are the thinnest margins, and the release notes list them with the rest.

## Release 1.2

Release 1.2 is commit `0eef79b`, built by run 27 (`runs/run27.rst`), with SIGNOFF PASS from `make signoff SIGNOFF_RECORD=--record` (27 passed) and from `signoff run signoff/pwc.toml --release` (28 passed) on that build, and every own check and the views check passing.
It changed only the tree stage from release 1.1: each SRAM is clocked by a buffer of its own from the net two levels above its leaf, clock-gate clusters of fewer than 8 registers are left uncut within 32 um, and the tree takes up to 8 gates on a leaf and no dummy loads.
Against release 1.1 (run 23) it signed off at 75.50 mW instead of 78.01, 10,041.4 um2 of standard cells instead of 10,390.1 and 2,583 hold buffers instead of 5,101.
Of its own targets, power (at most 75.5 mW) was met by 0.002 mW, and the hold buffers (at most 1,500) and the cell area (at most 9,870 um2) were not; the release notes give the attempts and what limits each.

Release 1.1 is commit `c146f10`, built by run 23 (`runs/run23.rst`), with SIGNOFF PASS from `make signoff` and from the `--release` run on that build.

After `8b753d9` main added records, documents and the power breakdown by cause (`make power-causes`), then the 900 MHz work, which was not released, and then release 1.4.
The ECO's swap of SLVT cells back to LVT by slack, added after release 1.2, is in releases 1.3 and 1.4 and off (`ECO_VT_RECOVER_MARGIN` is 0, and run 28 in `runs/` gives its figures).

## What is closed and what is open

The block is **signed off** at 850 MHz by release 1.5 (above): 27 sign-off checks pass, and lock, frozen, antenna, rebuilt, levels, faults and record have nothing to judge in `make signoff SIGNOFF_RECORD=--record`; every own check and the hand-off views' check pass.
The pending list is empty, and `runs/signoff.csv` holds run 48's recorded figures.
Release 1.5's layout is built from a clean checkout of `7a4c68a`, and builds of one commit repeat at 8 threads: run 48's tree stage equals runs 45 and 47's byte for byte (`runs/run48.rst`).

Closed: the specification, interface and review table (`doc/`), two protocol models (`make model`), the RTL (frozen at `2d2323b`, with the changes since listed with their reasons in the Specification, section RTL freeze), the self-checking bench with twelve runs, the dependency drain's directed cases and a directed case for each port fault of release 1.4, coverage and mutants in CI, the seven-layer stack script with its rules file and the routing layers' resistance and capacitance taken from it, the constraints of both modes, the flow from RTL to GDS with regions at the channel mouths, clock gates split into local clusters on the clock ports' tree of SLVT buffers, with small clusters merged within 32 um and the SRAMs clocked two levels up, global route with each layer's resistance weighed, the tree's cells held in place, slew rounds, its estimate saved and a gate before detailed routing, and the ECO on the routed database (SLVT twins on failing setup paths, halfway buffers on the routed parasitics, slew, hold), setup and hold in both modes at every corner, the insertion delay, the clock-pin slew, the port-register spread, slew, capacitance and fanout, the constraints' bounds, the imprecise shootdowns on the workload, the hand-off views and their read-back check, the integration notes (`doc/integration.rst`) and the flow notes (`doc/flow.rst`).

Thin, though met:

- setup in func mode at SS passes by 4.2 ps, on `u_snoop/count_snoop_hit` to `u_dep/drain_slot_group[0][9]`, and in shift mode by 20.8 ps, on `scan_en` to a tracker walk's clock gate;
- hold passes by 9.7 ps at FF in both modes, between two registers of one tracker walk on a scan path;
- the insertion delay at SS, 327.7 ps, is 22.3 ps under the 350 ps cap;
- the IR drop, 2.34% on VDD, is 0.66 points under the 3% limit.

Open:

- Power at TT on the workload, 78.11 mW, misses release 1.4's bound of 77.0 mW (run 48), and no attempt aimed at power has been made at 32 walks (section Release 1.5).
- The cell target (73,222 synthesized against about 48,000) and the starting utilization (54.4% against 50%) are missed at the required 32 walks (section Release 1.5, Specification, section Known limitations).
- Release 1.4's aim of +30 ps of setup at SS in each mode, and its target of +10.0 ps of hold at every corner in both modes, are missed by release 1.4 after three attempts (section Release 1.4) and by release 1.5 (+4.2 ps in func mode, +9.7 ps of hold at FF).
- Global route's estimate still reads the routed layout 31.9 to 51.6 ps high on the worst path (runs 39, 41 and 48), against the aim of about 20 ps; the vias' part of the routed resistance and the 4 to 11 ps between global route's own reading and its saved estimate were not traced (review row R53).
- The signal wires' resistance before routing, the mean of the routing layers, lies below the routed mean with vias, so placement's estimate of a long net is optimistic (review row R54).
- On release 1.4's layout the routed hold repair could not add delay to `u_tracker/snoop_copy_bits[40]/SE` (RSZ-0064), which sign-off's shift mode read at +1.7 ps at FF; why was not traced. Release 1.5's shift-mode hold is +9.7 ps at FF.
- The 900 MHz grade was not reached after four attempts (section The 900 MHz grade, history); a further attempt would retime the dependency merge without moving the 5 cycles from a snoop hit to the shootdown, in the pipeline model first, or place the dependency unit so that its wires shorten.
- The ECO times one mode, with the global route SDC, and not func and shift with the mode constraints (review row R34); on run 48 its last reading of setup at SS is +4.2 ps, sign-off's func mode's; on run 41 its readings of func mode equal sign-off's but for hold at SS (11.1 ps, on paths that it does not repair), and its readings of the `scan_en` paths lie 8.3 to 11.0 ps off shift mode's.
  An ECO with mode scenes was built and tried, and is not in the flow (the Flow notes, section The mode constraints).
- Which step of global route's legalizer moved pair 1's registers in run 30 was not traced, and the flow holds the tree's cells in place instead (review row R38).
- Release 1.2's own targets for the hold buffers (at most 1,500) and the cell area (at most 9,870 um2) stay missed: release 1.5 has 3,085 and 12,054.3 um2 at 32 walks, release 1.4 had 1,928 and 10,051.0 um2 at 16.

The known limitations of the design are in the Specification, section Known limitations.

### Imprecise shootdowns

In release 1.2 the workload run sent 48 of its 188 shootdowns as masks of all 64 set groups (bench run test=workload).
Each imprecise shootdown cleared the whole L2 TLB where the line owed 5.5 set groups on average, so 2,808 groups, 58.5 a shootdown, were dropped needlessly and every translation in them had to be walked again.
Run 29's probe of the dependency drain (`make dep-probe`) found the cause: the drain visits 0.395 rows a cycle with the macro idle in 408 of the window's 3,000 cycles, but it took rows in turn, so 939 of its 1,184 visits merged a single group, a full row waited 46 cycles on average, and 49 rows got a third new group in that wait.
Release 1.3 takes full rows first and gives two spare slots to the groups that would flag a full row, and the workload run sends no imprecise shootdown (`runs/run29.rst` gives the drain's figures before and after).
A line that gets a fifth new group before its drain, with both spare slots taken, still goes imprecise and sends all 64 set groups, which the bench's directed case `dependency_spare_overflow` checks.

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
| `make power-causes` | sign-off's power at TT on the workload by cause (clock tree, gates, registers, each kind of repair buffer, logic, macros), from the power check's instance table after `make signoff` |
| `make period-paths` | a stage's database (`PERIOD_STAGE` place, tree or final) timed at a core period (`PERIOD_PS`, 1176 by default), with its setup endpoints grouped by path class and unit; placement and the tree stage take the platform's libraries, the final stage sign-off's libraries and parasitics |
| `make grt-correlation` | global route's saved estimate against the routed extraction, on global route's worst setup paths and each class's worst endpoints, with the drop split into session, clock tree, lengths and parasitics per length (after `make route`) |
| `make rtl-equiv` | proves release 1.4's tracker (`e359124`) equal to release 1.3's register by register, and the drain's choice equal for every row set and turn (outside CI); release 1.5's tracker differs from both by design |
| `make clock-report` | insertion delay by group of sinks, port-register spread, clock-pin slew and tree counts at SS, TT and FF |
| `make tree-image` | the picture of the clock tree |
| `make final-image` | the picture of the final layout |
| `make eco` | the ECO on the routed database alone: logic cells of failing setup paths swapped to their SLVT twins, halfway buffers on the routed parasitics, slew, capacitance and hold repair; `make route` runs it after detailed routing |

Build output goes to `build/`, which is not committed.
The flow and sign-off run at a fixed thread count (8, set by `FLOW_THREADS` and `SIGNOFF_THREADS`), so that runs repeat; where runs compared thread counts, the tree stage's database did not change between 4 and 8 threads (run 24) nor between 3 and 7, and global route's figures did not change between 3 and 7 (run 27).
Run 41's `make signoff` took 133 min 15 s on 8 threads, with global routing 21, detailed routing 33 and the ECO 19 minutes by their logs, and its `--release` run 19 min 43 s; run 32's, release 1.3's, took 224 minutes on a machine of the same kind.
Run 48's, release 1.5's at 32 walks, took 241 min 43 s on 8 threads beside other runs, with global routing 71, detailed routing 46 and the ECO with its checks 54 minutes by their logs; in run 43, without each layer's resistance weighed, global route alone took 2 h 19 min.
`make -n signoff` prints the commands of the flow's remaining stages, the sign-off command, the own checks and the views, and runs none of them.
