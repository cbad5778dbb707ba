=============================
Zipaquira-PWC design review
=============================

Each row is a fault that a reader showed in the design with a concrete failing case, the change that answers it and the test, run or check that covers it.
Findings R1 to R12 come from a review of the architecture before design work started, and R13 to R16 from a second reading of it.
R17 and R18 are counterexamples of the pipeline model, R19 to R21 are faults that the testbench found in the RTL, R22 is covered by a directed case, and R23 is a review finding on the configuration transfer's clock ratio.
R24 to R29 are findings on the flow, its checks and its records, made before release 1.1, R32 to R36 are findings on release 1.2, R37 and R38 are findings on run 30, the first build of release 1.3's RTL, R39 to R44 are the items of the plan review for the 900 MHz grade, R45 and R46 are findings on its runs 36 and 37, T1 to T5 are the faults that a review of the plan for release 1.4 found, R47 to R56 are that plan's items and the findings of its runs, and R57 to R62 are faults found at the ports of release 1.4 and the changes of release 1.5.
The message and pipeline models are described in the Protocol models document.
A bench run is named by its plusargs, and a directed case by the name that the run prints.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - high
     - A fill evicts line V at edge W. A walk that hit V at W-1 records its dependency bit at W+3, after the eviction has read V's row, so the eviction shootdown misses that walk's L2 group and the translation goes stale.
     - The fill's duplicate tag write is at the edge of its tag write, and the victim's row is read two cycles later, together with the bits of responses still in L5 and L6. A response whose line was evicted after its tag read records nothing.
     - * pipeline model
       * bench run test=directed, case r1_victim_hit
       * bench run test=directed, case model_capture_pipeline
   * - R2
     - high
     - Two hits to one row read it one cycle apart, and each writes back the old row with its own bit, so the second write-back drops the first bit. A displaced read queued with only its own bit also wiped the row.
     - Every recorded bit is merged into the row at one read and one write-back, and lookups no longer read the dependency macro.
     - * pipeline model
       * bench run test=few_lines
   * - R3
     - high
     - A snoop probes line V in way w, a fill then writes line N into w, and the snoop's invalidate clears w. N is dropped with no shootdown while walks still return its entries.
     - An invalidate clears its way only if the newest copy of the row still holds the snoop's tag there.
     - * pipeline model
       * bench run test=directed, case r3_snoop_fill_same_way
       * bench run test=directed, case model_check_newest_row
   * - R4
     - high
     - A snoop to a walk's secondary group, while the walk hits in its primary group, reran the walk and pushed the primary hit to 12 cycles, over the limit of 8.
     - A snoop reruns a walk only for a group that the walk has searched or is searching. The latency limit applies to primary hits that no snoop reran.
     - * bench run test=directed, case r4_snoop_secondary
       * bench run test=workload, FIGURE hit_latency_max
   * - R5
     - medium
     - With a hit in every cycle, lookups' reads of the dependency macro left no cycle for the write queue, so most lines went imprecise and shootdowns carried all 64 bits.
     - Lookups no longer use the dependency macro, which serves only shootdown reads, fill clears and the recorded updates.
     - bench run test=workload, FIGURE imprecise_shootdowns
   * - R6
     - high
     - ``rst_n`` alone reset the core's copy of the configuration, and ``hclk`` never sent it again, so the block came up disabled or with origin 0 while AHB-Lite read back enabled.
     - After ``rst_n`` the core side asks ``hclk`` for the whole register set, and counter reads get ERROR until the registers arrive.
     - bench run test=reset_core
   * - R7
     - medium
     - ``hresetn`` fell during a configuration transfer. The held data was reset under a capture in progress, and the core took half of the new origin.
     - The held copy has no reset and loads only when no transfer is outstanding, and ``hresetn`` marks a send of the reset values.
     - bench run test=reset_fabric (``hresetn`` in each ``hclk`` cycle of a transfer)
   * - R8
     - high
     - An AHB-Lite address phase in the first cycle after ``hresetn`` was sampled while the slave was still held by a reset synchronizer, and was lost.
     - ``hresetn`` is synchronous to ``hclk`` and timed with the AHB-Lite budget. Only the core side's view of the configuration crosses clocks.
     - bench run test=reset_fabric (write and read in the first cycle after ``hresetn``)
   * - R9
     - high
     - ``hresetn`` alone or a disable, followed by an enable, invalidated the tags with no shootdown. A later store to a line then missed the duplicate tag while the L2 TLB kept translations built from it.
     - An enable sends one shootdown of all 64 bits if any line was valid since the last invalidation, and snoops are served while the block is disabled.
     - * message model
       * bench run test=directed, case r9_enable_shootdown
       * bench run test=directed, case model_enable_shootdown
   * - R10
     - high
     - A disable while a walk waited for its fill left the walk undefined. Either an entry of the old table reached a flushed L2 TLB, or the requester never got a response.
     - A disable stops acceptance, every walk finishes with a response, and then STATUS.idle rises. Software waits for it. Only ``rst_n`` drops walks.
     - * bench run test=directed, case r10_disable_with_fills
       * bench run test=config
   * - R11
     - high
     - A fill's zero write of its dependency row and a snoop hit's S3 read fell in one cycle on the single-port macro, and the write, with the victim's row, was dropped.
     - The victim's row is read two cycles after the fill's own probe, when no snoop can be in S3. Shootdown reads have first priority and the fill's row clear comes next.
     - * pipeline model
       * bench run test=directed, case r11_snoop_and_eviction
   * - R12
     - medium
     - The data macros' clock pins sat at the north end of the channels, 86 um of unbuffered wire from the mouth, which gives about 118 ps of clock slew on M5 against the limit of 60 ps.
     - The west macro of each pair is R180 and the east one MX, which puts the clock and control pins at the channel mouth. The dependency macro is R180 for the same reason, so its clock pin is at its south end.
     - * sign-off check clocks (clock-pin slew)
       * the project's insertion-delay report for each macro clock pin
   * - R13
     - medium
     - 128 cached lines are hit in rotation at one response per cycle, each the first use of an entry. With the buffer of eight whole rows, each response costs the dependency macro a read and a write-back, two accesses per cycle against one. The buffer fills in about 16 cycles, about every second response then flags its line imprecise, and after one pass about half the lines clear all 64 L2 TLB set groups at their next shootdown. A test that accepts a superset of the right mask does not see it.
     - The buffer is replaced by pending {valid, group} slots indexed by row, which skip a group that the row already holds and are merged into one read and one write of the row. A line is flagged only when its row has no free slot, and a fill clears its new row on the macro. Two slots a row are the least that keep up with the sustained first-use workload.
     - * bench run test=first_use, FIGURE imprecise_shootdowns
       * bench run test=workload
   * - R14
     - high
     - ``hresetn`` pulses while the block accepts a request every cycle. The reset origin, size and enable reach ``clk`` together at edge c, and the registered ``req_ready`` can fall at c+1 at the earliest. The requests accepted at c and c+1 are hashed with the reset origin and size, and draining finishes them on groups outside the table with a wrong entry or a false not-found.
     - A disable applies at once. A new origin and size, and an enable, apply only after every accepted walk has finished, and ``req_ready`` stays low while the change waits.
     - * bench run test=reset_fabric (``hresetn`` pulse while requests are accepted every cycle)
       * bench run test=config (configuration change with walks in flight)
   * - R15
     - high
     - A fill writes its tag at edge T and evicts line V. The last hit on V read its tag at T-1 and responds at T+3, and V's eviction shootdown follows at T+4, or both leave at T+4 if the extra response register is added. Nothing told the L2 TLB which comes first. A TLB that clears the set group and then installs the response keeps a translation whose dependency bit is spent, and a later store to that entry misses the duplicate tag and sends no shootdown. A TLB that takes two cycles to install fails the same way.
     - A shootdown covers every response that left in the same or an earlier cycle, installed or not, and the L2 TLB must apply it so. If the extra response register is added, shootdowns are delayed by one cycle as well.
     - * message model
       * bench run test=directed, case r1_victim_hit (response and shootdown order)
       * bench run test=directed, case model_cover_sent_responses
   * - R16
     - high
     - While the block is enabled, ``rst_n`` is low for one ``clk`` cycle. The synchronized reset then lasts about 2.4 ns, which can fall between two ``hclk`` edges, so the ``hclk`` side never sees it and sends nothing again. The core's enable stays cleared, software reads enable 1, and ``req_ready`` stays low for good. No minimum reset length was given.
     - After its reset the core side asks for the registers with a level that stays high until a transfer completes, so the resend no longer depends on the reset's length. The minimum lengths are 4 ``clk`` cycles for ``rst_n`` and 1 ``hclk`` cycle for ``hresetn``.
     - * bench run test=reset_core (``rst_n`` at its minimum length and in each ``clk`` cycle of a configuration transfer)
       * bench runs test=reset_both, seed=1 and seed=2
   * - R17
     - low
     - Line V is cached and its row holds group 0. A snoop to V is accepted at T-3 and hits at S1, and a fill of line N, which chose V as its victim before the snoop's invalidate was written, writes the tag rows at T. The snoop's shootdown carries group 0 at T+2, and the victim read at T+2 reads the same row, so the eviction shootdown carries group 0 again at T+4. Only extra L2 TLB invalidations result, but a line's mask must not repeat a bit.
     - A snoop hit marks its dependency row as spent until a fill writes a new line into the row, and a shootdown read of a spent row takes nothing from the macro row. The model's own fix skips the victim read, which gives the same shootdowns.
     - * pipeline model (switch ``SKIP_SNOOPED_VICTIM``)
       * bench run test=directed, case model_skip_snooped_victim
   * - R18
     - low
     - Line V is cached with group 0 in its row. A fill of N writes the tag rows at T and evicts V, whose shootdown at T+4 is correct. A snoop to N is accepted at T and hits at S1. N's row clear is due at T+3, but the snoop's S3 read at T+3 has first priority, returns V's old row, and N's shootdown at T+5 carries group 0, which N never supplied.
     - While a fill's row clear waits, a shootdown read of that row takes the macro row as zero.
     - * pipeline model (switch ``CLEAR_BYPASS``)
       * bench run test=directed, case model_clear_bypass
   * - R19
     - medium
     - Found by the testbench. In bench run test=reset_core, a fill completes at edge 1811, a snoop to the new line is accepted at 1816, and the shootdown at 1821 carries a mask of many bits although no response has come from the new line, so no shootdown is due. The mask is the row that the macro held before the fill's zero write, which had not yet been made. The same was seen in bench runs test=random seed=2 and test=few_lines, where the mask held set groups of the older line.
     - This is the RTL form of R18 and has the same fix in ``pwc_dep``.
     - * bench run test=reset_core
       * bench runs test=random seed=2 and test=few_lines
       * bench run test=directed, case model_clear_bypass
   * - R20
     - low
     - Found by the testbench. An eviction shootdown sent set groups again that a snoop hit on the same line had already carried, for example a mask of 0000000000000001 in bench run test=directed. This is the RTL form of R17.
     - The spent mark of R17.
     - * bench run test=directed, cases r3_snoop_fill_same_way, model_check_newest_row and model_skip_snooped_victim
   * - R21
     - high
     - Found by the testbench in bench run test=directed, case snoop_walk_same_group. A walk's primary group P is cached and holds no match, so the walk goes on to its secondary group. A store to P that adds a matching entry is accepted at the walk's L5 edge and hits. The walk answers 12 cycles after the snoop with the secondary group's entry, although it had searched P and the new P holds a match, so a response built from the stale group leaves.
     - A snoop accepted at the walk's L5 edge marks the walk after the drop decision at L6. A "not found in the primary group" outcome of a marked walk no longer moves it on to the secondary group, and the walk looks P up again.
     - bench run test=directed, case snoop_walk_same_group
   * - R22
     - low
     - A second snoop to a line is accepted before the first one's invalidate has written the tag rows, seven edges after the first snoop's acceptance. It hits the line again and could send bits that the first snoop's shootdown already carried. The models allow one snoop in flight and do not reach this case.
     - The spent mark of R17 covers it: a second snoop accepted 1 to 5 cycles after the first hits again, takes its own invalidate and sends no bit twice, and ``snp_ready`` is low at the sixth. The Interface document, section Snoops and shootdowns, states the rule that a line never repeats a bit, and the reference model fails any shootdown that does.
     - * bench run test=directed, case r22_two_snoops_one_line, the second snoop in each cycle of the window, masks checked exactly
       * the reference model's repeat rule in every bench run
   * - R23
     - medium
     - Review finding on the clock ratio. The settle after ``hresetn`` waited four ``hclk`` cycles for an acknowledge that a request cut short by the reset may still send back from ``clk``. The acknowledge's rise can come 3C + H + 2D after the reset edge, with C and H the two periods and D the 1.176 ns crossing bound, which is 12.35 ns with ``clk`` as slow as ``hclk`` against the 10 ns waited. A transfer started then takes the stale acknowledge as its own.
     - The settle is seven ``hclk`` cycles (commit ``c6c5de1``), 17.5 ns, which holds for a ``clk`` period up to 5.07 ns. The Specification, section Transfer to clk, states the rule that the ``clk`` period is at most the ``hclk`` period and gives the margins.
     - * bench run test=reset_fabric at the specified clocks, ``hresetn`` in each of six ``hclk`` cycles after a write, at four phases
       * bench run test=reset_fabric +hclk_period_ns=1.176, the same at the limit
       * Neither run fails on the old settle, since the simulation has no crossing delay. With ``clk`` at 1.68 and 2.35 to 2.94 ``hclk`` periods the old settle failed and the new one passed, in runs outside the bench list.
   * - R24
     - low
     - ``make -n signoff`` ran the sign-off command on run 20's incomplete build folder, because the recipe line that called it also called make, and make runs such a line in a dry run.
     - The ``signoff`` target makes ``signoff-command``, ``own-checks`` and ``signoff-views`` in one call of make with ``-k``, on a line that does nothing else, and the own checks run the same way.
     - ``make -n -o final signoff`` prints ``signoff run signoff/pwc.toml -j 8`` and runs nothing (a dry run in a checkout with an empty build folder, which stayed empty)
   * - R25
     - low
     - The floorplan check's placed utilization on the final database counted the filler, decap and tap cells, and read 85.0% on run 22.
     - The check counts the macros and the standard cells other than CORE SPACER and CORE WELLTAP, and prints how many of each it counted and left out. On run 22's final database it reads 56.1%, with 71,046 cells (10,390.1 um2) counted and 109,043 left out.
     - own check ``check-outline``
   * - R26
     - low
     - The records gave 4,771 hold buffers inserted and 2,137 in the final netlist. The 4,771 are the resizer's messages, and the 2,137 are the clock report's count of top-level names, which missed the buffers that the resizer places in a module's scope (``u_dep/hold20294``).
     - The clock report counts both forms. Run 22's final database holds 5,101 hold buffers, and the first hold repair at global route left 552 where its message reads 222. The Flow notes, section Hold buffers, give the count for each stage and the command that counts them.
     - ``make clock-report``, line ``RESULT count hold_buffers``
   * - R27
     - medium
     - The tree builder leaves one clock gate's clock pin on no net in some runs (runs 14 to 16, 19 and 22), which in run 14 left three registers unclocked and failed eight sign-off checks.
     - The tree repair hook hangs such a pin on the nearest leaf of its tree, and stops the flow if any clock pin is left without a net. The cause inside the tree builder was not found. The Flow notes, section The clock tree, say what is known.
     - the hook's last step, and sign-off's gate simulation, equivalence and structure checks, which failed on run 14
   * - R28
     - low
     - Run 22's global route database differed in sha1 from run 19's, from the same inputs on 8 threads, while its log matched.
     - None needed: the DEF, the Verilog netlist and the route guides written from both are equal, and detailed routing wrote equal databases. The list of the database that holds the difference was not traced.
     - the Flow notes, section Repeatability
   * - R29
     - medium
     - The ECO's extraction read setup at SS 42.3 ps below sign-off on run 22 (-10.5 against +31.8 ps in func mode), so it swapped cells to SLVT that sign-off did not need, and its hold reading at FF was 2.8 ps above sign-off's on sign-off's worst hold path.
     - Traced to two causes: the ECO extracts with the seven-layer stack's rules file, which reads 5.6% more wire capacitance than the kit's file on the same layout (15.9 to 20.2 ps of setup on the paths timed), and it reads the global route SDC, which times ``scan_en`` in func mode (21.4 ps of the 42.3). Release 1.1 keeps the ECO as it is and states its margins against these figures. Extracting with the kit's file and reading the mode constraints again brought the ECO's session within 1 ps of sign-off on run 22.
     - the Flow notes, section The ECO, with the four paths timed with each ingredient exchanged
   * - R30
     - medium
     - Merged clock-gate clusters with no span bound let one dependency row's gate drive 6 registers over 157 um, and run 25 failed sign-off on 258.8 ps of clock slew at TT, on the port-register spread and on the latest gated flop.
     - A cluster of fewer than 8 registers is left uncut only within 32 um (``CLOCK_GATE_MERGE_SPAN``). Judged at global route on run 22's placement (run 24, trial 10: 36.5 ps at TT by global route's estimate, against 70.2 ps at 48 um), then signed off in run 27 at 33.6 ps.
     - sign-off's clocks check and the project's clock tree check, on run 27
   * - R31
     - low
     - Global route's estimate of the latest sink moved by some 20 ps between two runs whose tree cells stand in the same places (run 24, trials 10 and 12: 354.9 and 374.0 ps at SS), so an estimate near the 350 ps cap decides nothing.
     - None in the flow. Trial 10's 354.9 ps read 323.3 ps at sign-off in run 27; records give global route's estimate with sign-off's figure beside it where both exist.
     - run 27's record, section Clock tree
   * - R32
     - medium
     - On bench run test=workload 48 of release 1.2's 188 shootdowns carried all 64 set groups where the line owed about 5.5, because a full dependency row waited 46 cycles on average for a drain that took rows in turn and merged one group at 939 of its 1,184 visits (run 29).
     - The drain takes full rows first, with the row in turn after three drains out of turn, and two spare slots shared by all rows take the group that would flag a full row (``0504b83``). The workload run sends no imprecise shootdown. A row's wait is bounded at 1,028 drain starts, which an assertion checks.
     - bench runs test=workload and test=first_use, the directed run's dependency cases, and run 29's probe figures
   * - R33
     - medium
     - The seven-layer stack's rules file read 209.7 pF of wire capacitance on run 22's layout where the kit's read 198.6 pF, although removing M8 and M9 should not raise the capacitance of M1 to M7 wires.
     - OpenRCX files a wire's over-under tables by the rules file's ``LayerCount`` and finds them by the database's count of routing layers, so on the seven-layer database it reads the kit's file with other layer pairs' tables, and empty ones for four pairs, while it reads the stack's file with the right ones. ``flow/stack.py`` is kept and stops if the two counts disagree, and sign-off extracts with the stack's file at every corner. Run 27's layout still passes sign-off's timing with it, at +13.6 ps in func mode and +5.3 ps in shift mode at SS.
     - test wires on each layer (``tests/cases/rcx_single_wires.tcl``), the as-read file (``tests/cases/rcx_kit_as_read.py``), and the Flow notes, section The ECO
   * - R34
     - medium
     - The ECO timed ``scan_en`` in func mode with the global route SDC and the tree stage's reference pins, so its slacks differed from sign-off's on the correlation table's paths by up to 7.4 ps from the constraints alone.
     - Open. An ECO whose extraction session read each mode of ``signoff/pwc.toml`` at SS and FF as a scene of its own, with reference pins chosen on the routed layout, read sign-off's worst slacks within 0.4 ps on run 27's final database with the same rules file and chose the same 173 swaps on run 27's routed database. Its repair session could not hold the scenes (the placement estimator stopped on an assertion), and its last extraction session stopped on a segmentation violation on the ECO's database, so the flow keeps the single-mode ECO, whose reading of the table's scan-enable path is 13.0 ps above the mode constraints'.
     - the Flow notes, section The ECO, and each run's ECO log (``5_3_eco_before.log``)
   * - R35
     - low
     - ``hreadyout`` and ``hresp`` are gated by ``hresetn`` in ``pwc_ahb_regs``, while the Specification said that every output comes from a register.
     - Kept, so that the slave is ready with OKAY from the moment ``hresetn`` falls, as AHB-Lite asks, and written down: the Specification names the two exceptions, and the Interface document and the integration notes give both arcs with the Liberty views' delays at each corner.
     - the Interface document, section Resets at the ports, and ``scripts/reset_arcs.py`` on the views
   * - R36
     - low
     - The README's views row gave run 23's 37.0 ps where run 27 read 35.8 ps, and the SRAMs' clock advance was about 35 ps at SS in ``flow/config.mk`` and about 60 ps in the release notes.
     - Both give run 27's figures: 35.8 ps, and the clock report's SRAM pins at 197.2 to 262.2 ps against the gated flops' 251.6 to 323.3 ps at SS.
     - run 27's record, sections Clock tree and Sign-off
   * - R37
     - high
     - Run 30 failed sign-off on the slew of 5 pins, worst 493.1 ps at SS against 320 ps on a fill beat that a ``BUFx2`` drove over 313 um of routed wire. Global route's repair had left 20 pins over the limit by its own estimate, because ``repair_design`` judges a buffer's reach by Steiner estimates while the routes between the pair regions run two to three times the bounding box, and the ECO's ``repair_design`` took the worst net first, after which it read by placement estimates and no step read it over the limit again.
     - Global route ends with up to three rounds of halfway buffers on the nets over the 20% slew margin. The ECO puts its halfway buffers first, on the routed parasitics at its 10% margin, and its check hook runs one more slew round, placed and routed like the ECO's edits, if its extraction still reads a pin over the limit (``77e16e4``). The Flow notes, sections Global route and The ECO, give the readings on run 30's databases.
     - sign-off's electrical check on run 32 (no pin over the limit, worst 296.5 ps at SS), its ECO's extraction before the ECO (4 pins over, worst slack -11.7 ps, against run 30's 25 pins) and the slew lines of the ECO's logs (``5_3_eco_after.log``, ``5_3_eco_slew.log``)
   * - R38
     - medium
     - In run 30 the latest register behind pair 1's beat gate had 354.4 ps of insertion delay at SS against 350 ps, because global route's legalizations moved 371 registers and 26 clock gates of pair 1's region by more than 2 um, so one gate copy drove registers spread over 28.7 um in place of 7.9 um.
     - Global route's legalizations hold the registers, clock gates and tree buffers in place (``77e16e4``). Which step of the legalizer moved the region's cells, in a region 42% full, was not traced.
     - the project's clock tree check and sign-off's clocks check on run 32 (latest sink 335.3 ps at SS, port-register spread 35.2 ps)
   * - R39
     - high
     - At a ``clk`` period of 1.111 ns, ``rd_ready`` reaches the tracker's read port registers, walk states and next read offer through 9 to 14 levels of logic and across the die: release 1.3's layout reads -33.7 ps at SS there, and release 1.3's flow at 1.111 ns ends global route at -21.8 ps on ``u_tracker/secondary[4]`` (run 33).
     - The tracker forms each of those next values with and without the read port taking a request, and ``~rd_valid | rd_ready`` chooses last in a select that synthesis keeps (``39f7132``); no cycle at the ports changes, and no stage that the pipeline model follows moves.
     - * ``make rtl-equiv``: the tracker equal to release 1.3's over three cycles
       * bench runs at 1.111 ns, unchanged
       * run 35: the class at +27.2 ps at the tree stage, global route at +37.4 ps
   * - R40
     - medium
     - The bounds that count in core periods were written as 1176 ps; at 1.111 ns the ``scan_en`` bound, if it followed the period, reads -37.6 ps at SS in shift mode on release 1.3's layout (run 33).
     - ``rst_n`` and the crossings in func mode take ``clk_period``; ``scan_en``'s bound and shift mode's crossings keep 1176 ps, the Specification's longest period, since the tester switches ``scan_en`` only between its own 10 ns edges and shift mode has no functional clock, with the reasons in the constraints.
     - * run 33's shift-mode reading
       * sign-off's sdc, constrained and exceptions checks on run 35
   * - R41
     - medium
     - With the bench's ``clk`` at 1.111 ns, test=random no longer meets three mutants that it caught at 1.176 ns: a snoop that never matches a walk's secondary group, and dependency rows 127 and 118 that lose their groups (28 of 30 and 16 of 20 caught, against 29 of 30 and 18 of 20).
     - None in the bench, which is locked for the grade, and none in the design; the three are listed as misses of the bench with the directed cases that a later bench needs.
     - the Mutants record, section Bench at 1.111 ns
   * - R42
     - low
     - The equal-clock run of the fabric reset ran ``hclk`` at 1.176 ns, which at a ``clk`` period of 1.111 ns no longer tests equal periods (R23).
     - ``design.json`` runs it with ``hclk`` at 1.111 ns.
     - bench run test=reset_fabric with ``hclk_period_ns=1.111``
   * - R43
     - medium
     - A routed layout whose global route ends below its margin reads the ECO's first setup 55 to 82 ps below global route's (runs 30 and 32), so detailed routing from a global route near 0 ps spends two hours on a layout that cannot close.
     - Detailed routing starts only from a global route at about +30 ps or more at SS with no overflow.
     - * run 33, stopped at global route at -21.8 ps
       * run 35, routed from +37.4 ps
       * run 36, the release build, stopped at global route at +14.6 ps
   * - R44
     - medium
     - The ECO times one mode with the global route SDC, which read the ``scan_en`` path 13.0 ps above the mode constraints on run 27 (R34), so its threshold swap can leave a ``scan_en`` path that sign-off reads below 0 ps.
     - Until the ECO times the mode constraints, paths from ``scan_en`` take the swap's 10 ps and that gap, 23 ps (``ECO_SCAN_EN_MARGIN``, ``5a728f7``).
     - the ECO's log, which gives the endpoints under each margin; runs 38 and 39, the first routed runs with the margin, stopped in the swap on a fault that ``e359124`` fixes (R51), and run 41's ECO took paths from ``scan_en`` to 43 ps (R55)
   * - R45
     - high
     - The build of ``1fb00bf`` from a clean checkout, meant for release 1.4, ended global route at +14.6 ps at SS on the dependency merge from the snoop unit, where run 35 ended the same class at +37.4 ps; its RTL differs only in the tracker's read offer, and its synthesis by 342 cells. At 1.111 ns the merge from the snoop unit, the merge from the array pipeline, the drain's candidate and the tracker's read port address end global route within about 20 ps of each other.
     - Open. The gate kept the build from detailed routing, and the 900 MHz grade is listed as not reached, with release 1.3 the signed-off release. The merge's worst path runs from the snoop hit through the merge row's select bits into the 256-way select of a row's slots, with 239 ps of wire; its S3 copy, 2.2 ps behind the drain's copy, lies on the 5 cycles from a snoop hit to the shootdown mask that the locked bench keeps, so a further attempt would retime the merge without moving those cycles, in the pipeline model first, or place the dependency unit so that its wires shorten.
     - run 36's global route log and its own timing session of the global route database
   * - R46
     - medium
     - Selecting a row's slots by each of the three rows, with the eviction and the snoop hit choosing last (``0f60435``), takes the snoop hit off the 256-way select but adds 13,695 cells.
     - Not taken. At placement the drain's 557 endpoints from the candidate row to the rows' valid bits fell to -60.2 ps (run 36: +35.8 ps), with the wire delay of its worst path up from 74.4 to 187.1 ps, and the merge from the array pipeline to -93.1 ps (run 36: -0.5 ps), since the candidate and eviction rows each drive a second 256-way tree. The dependency unit on that branch was proven equal to ``765a3e5``'s and passed the bench unchanged.
     - run 37, stopped at placement
   * - T1
     - high
     - Run 35's databases are not kept and global route's estimate is not saved, and a session that routes a saved global route database again reads it 27.4 to 152 ps off (runs 32 and 36), so the drop to the routed extraction cannot be traced from a later session.
     - Global route writes its final estimate as SPEF, its worst setup paths at SS and their nets' lengths (``flow/grt_paths.tcl``), and the first build of release 1.4's work is a measurement run through detailed routing and the ECO's first extraction.
     - * run 38, the measurement run
       * ``make grt-correlation`` on runs 38 and 39
   * - T2
     - high
     - Resistance and capacitance fitted to a past run's extraction would add figures that the kit does not give, and need a committed extraction.
     - The values come from the stack's rules file at build time (``flow/stack.py``); what is left of the drop stays a margin in the flow's configuration with its measured figure.
     - * ``tests/cases/stack_rules_missing_table.sh``
       * run 39's ``make grt-correlation``
   * - T3
     - medium
     - A gate before detailed routing at the aim plus the drop (86 to 112 ps) would stop every build, the release build among them, and would have stopped release 1.3.
     - The gate is the bar plus the drop left after the fix plus the spread between builds of one commit (``ROUTE_GATE_SETUP``); the aim lives in the repair margins.
     - * ``tests/cases/route_gate_under.tcl``
       * runs 39 and 41, past the gate
   * - T4
     - medium
     - ``make period-paths`` has no global route stage and stops without a sign-off run of the build.
     - Global route's classes come from the stage's own path report, grouped by ``scripts/period_classes.py``, and placement and the tree stage take the platform's libraries.
     - * runs 38 and 39, placed and tree-stage classes of release 1.3's and ``1fb00bf``'s RTL
   * - T5
     - medium
     - ``scan_en``'s 1176 ps bound does not follow the period and the ECO has no logic cell on its paths to swap, so a margin of 23 ps gives 10 to 16 ps at sign-off against a +30 ps aim.
     - Global route repairs the paths from ``scan_en`` to 13 ps under their bound (``SCAN_EN_ROUTE_MARGIN``), hold repairs keep off the nets of ``scan_en``'s tree that reach more than 64 pins (``SCAN_EN_HOLD_REACH``), and the ECO's ``scan_en`` margin is the aim plus the measured gap, 43 ps.
     - * run 39's global route (the hold buffer on the port's net)
       * run 41's sign-off in shift mode
   * - R47
     - high
     - Main ran ``clk`` at 1.111 ns, the grade that was not reached, so a chip team taking main took a block that fails sign-off.
     - ``clk_period`` is 1176 ps again; ``rst_n``, the func-mode crossings, ``design.json``'s ``clk`` and the equal-clock fabric reset run follow, and ``scan_en`` keeps 1176 ps.
     - * the bench at 1.176 ns (16 of 16 items)
       * run 41's sign-off
   * - R48
     - medium
     - Release 1.3's RTL loses 46.4 ps at the tree stage at 1.176 ns on ``rd_ready`` to the tracker's read address, 110 endpoints (run 32's tree-stage database).
     - Main keeps the RTL of ``1fb00bf``, whose tree stage reads that class at +2.1 ps (run 38); its synthesized netlist ties ``rd_id[4]``, ``rd_id[5]`` and ``rd_addr[6:0]`` to one tie cell, as release 1.3's does.
     - * run 38's ``make period-paths`` at placement and the tree stage
       * the structure check of run 41's sign-off
   * - R49
     - high
     - Global route's estimate read the routed layout 55 to 82 ps high (runs 30, 32 and 35); with the kit's values its lengths run 18% long and its capacitance per routed um 21% short, and the worst path fell 63.6 ps (run 38).
     - The routing layers' resistance and capacitance come from the stack's rules file; the worst path's drop fell to 31.9 ps and the dependency unit's classes' to 35 to 50 ps (run 39), short of the aim of about 20 ps, with the rest in resistance per um, vias and the clock tree (the Flow notes, section Parasitics and margins).
     - * ``make grt-correlation`` on runs 38 and 39
   * - R50
     - medium
     - The repairs aimed at sign-off's slack while the routed reading falls below global route's, so release 1.3 signed off at +10.9 ps.
     - Global route repairs setup to 54 ps, the ECO swaps to 30 ps and to 43 ps from ``scan_en``, each with its reason in ``flow/config.mk``; the gate stops a build under 16 ps at SS before detailed routing.
     - * runs 39 and 41
   * - R51
     - high
     - The ECO's threshold swap read its first list of failing paths after the search from ``scan_en``, which frees it, and stopped on a segmentation violation (runs 38 and 39, the first routed runs with ``5a728f7``'s ``scan_en`` margin).
     - ``e359124`` reads each list before the next search.
     - * the swap on run 38's routed database (151 cells in its first round)
       * run 41's ECO
   * - R52
     - medium
     - Global route's hold repair put a buffer on ``scan_en``'s port net, before its input buffer, for the hold of a few registers near the port, and every ``scan_en`` path lost 24.6 ps at SS (run 39).
     - Hold repairs at the tree stage, global route and the ECO keep off the nets of ``scan_en``'s tree that reach more than 64 pins (``21be087``).
     - * a session on run 39's global route database, with the buffer removed and hold repaired with the guard
       * run 41
   * - R53
     - medium
     - Global route's own reading lies 4 to 11 ps below its saved estimate read back on the same database (runs 38 and 39), and the rules file and the technology LEF give no via resistance.
     - Open; the study reports the session difference on every path, and the via resistance's part of the extraction was not traced.
     - * ``make grt-correlation``
   * - R54
     - low
     - The signal wires' resistance before routing, the mean of the routing layers (20.4 ohm/um), lies below run 32's routed mean with vias (36.4 ohm/um), so placement's estimate of a long net is optimistic in resistance.
     - Open; the kit's 32.3 ohm/um was closer, and the tree stage read the ``scan_en`` paths at +8.4 ps where global route read them at +32.7 ps after its repair (run 39).
     - * runs 39 and 41, tree-stage reports
   * - R55
     - medium
     - The ECO times one mode with the global route SDC (R34), so its reading of each mode can differ from sign-off's.
     - The ECO's setup and hold at SS and FF are given against sign-off's by mode after each routed run; its ``scan_en`` margin keeps the measured gap.
     - * run 41's record, section The ECO against sign-off
   * - R56
     - low
     - Builds of one RTL ended global route 22.8 ps apart (runs 35 and 36), whose RTL differs in the tracker's read offer.
     - Builds of one commit at 8 threads repeat (runs 19 and 22); each build of this work gives global route's worst setup at SS and its class, and CI's global placement is compared with the release build's.
     - * the Runs record, rows 38 to 41
   * - R57
     - high
     - A walk whose fill was discarded at its first beat (a store snoop to its group while the read was out) was rerun at once and read its group again under the same ``rd_id`` before the last beat of that fill, whenever the fabric left 4 to 6 idle cycles between beats; a fabric that keeps its reads by ``rd_id`` then loses the second read.
     - A read under a walk index is not offered while a fill under that index still has beats to come, and an assertion in the tracker holds the read port to it.
     - * ``test=directed``, case ``discarded_fill_gaps`` (0 to 6 idle cycles)
       * the bench's ``rd_id`` monitor, in every run
   * - R58
     - high
     - The read and re-issue offers took the lowest waiting walk index, so a walk at a high index waited without bound while more walks waited than a slow read port served (4% ``rd_ready``: one walk sent no read in 60,000 cycles).
     - Both offers go round robin from the walk that each served last, and ``rd_ready`` still chooses last between the offers formed ahead of it.
     - * ``test=directed``, case ``slow_read_port`` (reads served to other walks while one waits, at most the depth)
   * - R59
     - medium
     - A snoop of a line just filled into a row took, by row alone, the last response of the line that the fill evicted, which the eviction's shootdown had already taken, and sent its bit again.
     - A response that a shootdown read takes from L5 carries a mark into L6, and no other read takes it; where two reads could take one L6 response in one cycle, the older read does.
     - * ``test=directed``, case ``snoop_new_line``
   * - R60
     - medium
     - A STATUS read in the data phase of a register write returned busy = 0, since the send-pending flag is set one ``hclk`` edge after the write.
     - Busy counts the registered write strobe as well.
     - * ``test=config``, the STATUS reads in the data phase of each register write
   * - R61
     - medium
     - The delivered tracker held 16 walks where the requirements ask for 32.
     - ``TRACKER_DEPTH`` is 32; ``rd_id[5]`` alone is constant and on the structure check's allow list. Runs 43 and 45 stopped at global route on a clock net that the router sent round the macros; with each layer's resistance weighed, run 48 signs the block off at 32 walks, over release 1.4's power bound (78.11 against 77.0 mW).
     - * ``test=directed``, case ``tracker_walks`` (FIGURE tracker_walks, the specification's goal of exactly 32)
       * run 48, sign-off
   * - R62
     - medium
     - The shift-mode constraints took the tester's two clocks as unrelated, so the last chain's hop from its lockup latch (passing at the fall of ``clk``) to the first ``hclk`` flop had no hold check, while it works only with the two clocks in a fixed phase.
     - The shift mode takes both clocks from one tester clock with their rising edges together and times the hop for setup and hold; the bound between the clocks starts at ``clk``'s flops only.
     - * sign-off's shift mode
       * ``make check-scan-shift``, which pulses both clock ports from one tester clock
