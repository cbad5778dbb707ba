=============================
Zipaquira-PWC specification
=============================

Zipaquira-PWC caches groups of the hashed page table for the MMU of one server core.
A walk request from the core's TLB miss queue is hashed into a primary and a secondary group address.
The group is looked up in a four-way, 64-set tag array, and its eight 16-byte entries are read from eight data macros in parallel.
The first entry that matches the search key is returned to the requester.
A group that is not cached is read from the coherent fabric as one 128-byte line.
A snoop port watches stores and invalidates to the table.
A snoop that hits invalidates the cached group, reruns every walk that used the group, and sends the L2 TLB a shootdown mask built from the line's dependency bits.

The block is one flat level, ``pwc``, in SystemVerilog, built with OpenROAD-flow-scripts on ASAP7 with the metal stack cut to M1 to M7.
Its constraints run the core clock at 850 MHz (1.176 ns) at the slow corner, the longest ``clk`` period that this document allows; a 900 MHz grade (1.111 ns) was tried and not reached.
It has 11 SRAM macros, and its target is about 48,000 placed cells.
The ports, field layouts, registers and ordering rules that you see from outside are given in the Interface document.
This document describes how the block produces them.

Function
========

A walk searches its primary group first, and its secondary group only when no entry of the primary group matches.
It responds with the first matching entry, or with not found when neither group holds one.
The match rule and the response fields are given in the Interface document, section Walk requests and responses.

A group that misses in the tag array is read from the fabric with a read request that carries the walk's tracker index.
The fill returns as four 256-bit beats.
When the fill has been written into the arrays, the walk's lookup of that group is replayed and hits.
Every walk issues its own read, so two walks that miss on one group both read it.
A fill whose group is already cached writes nothing, and its walk replays and hits the cached copy.

Every cached line has 64 dependency bits, one for each set group of the L2 TLB.
A found response sets the bit of its ``l2_group`` in the row of the line that supplied the entry.
When the line is invalidated by a snoop or evicted by a fill, its bits go out as a shootdown mask, and the L2 TLB drops every translation in those set groups.

Names and parameters
--------------------

============================  ==========================================================
Name                          Value
============================  ==========================================================
Level and top module          ``pwc``
Core clock and reset          ``clk``, ``rst_n`` (active low)
Fabric clock and reset        ``hclk`` (asynchronous to ``clk``), ``hresetn`` (active low)
Modes                         ``func``, ``shift`` (both clocks at 10 ns, from one tester clock)
``TRACKER_DEPTH``             walks held by the tracker, default 32, legal 16 to 48
``DEP_ROW_SLOTS``             2 pending dependency slots for each row, a local parameter of ``pwc_dep``
``DEP_SPARE_SLOTS``           2 spare dependency slots shared by all rows, a local parameter of ``pwc_dep``
``DRAIN_SKIP_LIMIT``          3 drains out of turn before the row in turn, a local parameter of ``pwc_dep``
============================  ==========================================================

``TRACKER_DEPTH`` sets the size of the block.
Only the number of walks in flight depends on it, and the walk index is six bits wide at every legal depth.
The default of 32 is the depth that the requirements ask for, and trial synthesis may set it from 16 to 48 (see `Cells`_).

Units
-----

Every module is in a file of its own name.

=========================  ===================================================================
Module                     Function
=========================  ===================================================================
``pwc``                    top level, with the macro wrappers and clock gates only
``pwc_hash``               primary and secondary hash, mask from the table size, OR with the origin
``pwc_tracker``            walk state, both group addresses, rerun flags, read requests,
                           fill id match, re-issue of secondary lookups and replays
``pwc_array_pipe``         arbitration of each cycle's array slot, tag read and way compare,
                           data and dependency row addresses, tag row updates, victim choice
``pwc_entry_match``        entry compare and its register, one per data macro
``pwc_select``             first match of eight, response register
``pwc_fill_stage``         the 256-bit beat register of one macro pair, one per pair
``pwc_snoop``              snoop register, duplicate tag probe and compare, compare with every walk,
                           invalidate request
``pwc_dep``                pending dependency slots, drain, imprecise flags, shootdown mask
``pwc_ahb_regs``           AHB-Lite slave and registers on ``hclk``
``pwc_cfg_sync``           configuration handshake to ``clk`` and its application, idle and
                           core reset status to ``hclk``, the four counters and their reads
``pwc_sram_data``,         macro wrappers
``pwc_sram_tag``,
``pwc_sram_dep``
``pwc_clock_gate``         clock gate (ICGx1 with its test enable on ``scan_en``)
``pwc_sync``               two-flop synchronizer
``pwc_reset_sync``         reset synchronizer, asserted asynchronously, released by two flops
=========================  ===================================================================

Memories
--------

================  =====================  =====  ===========  =====================================================
Role              Macro                  Count  Rows x bits  Row content
================  =====================  =====  ===========  =====================================================
Data              ``fakeram_256x128``    8      256 x 128    macro i holds entry i of the line in row {set, way}
Tag               ``fakeram7_64x256``    1      64 x 256     four ways of {spare, valid, tag}
Duplicate tag     ``fakeram7_64x256``    1      64 x 256     the same content, probed only by snoops
Dependency        ``fakeram_256x64``     1      256 x 64     one bit per L2 TLB set group for line {set, way}
================  =====================  =====  ===========  =====================================================

A line's set is bits 12:7 of its group address and its tag is bits 63:13.
The data and dependency rows of a line are addressed by {set[5:0], way[1:0]}.

============  ============  ==========================================
Tag row bits  Field         Meaning
============  ============  ==========================================
50:0          tag           group address bits 63:13 of way 0
51            valid         way 0 holds a line
63:52         spare         zero
255:64        ways 1 to 3   the same layout, way w in bits 64w+63:64w
============  ============  ==========================================

Every macro sits behind a wrapper, and its instance inside the wrapper is named ``u_macro``.
The project has its own simulation model of each macro, because ``fakeram7_64x256`` ships none and the shipped models OR their writes.
The models read the old row on a write, write the whole row and write nothing while ``ce_in`` is low.
Their content starts as pseudo-random data, and after a cycle without a read they drive new pseudo-random data, so that no logic can depend on a held output.
No macro has a bit write, so every tag or dependency update is a read, a change and a write of the whole row.
The macros' Liberty views are typical only, so sign-off times them with a 10% derate, which gives 240 ps from clock to output and 55 ps of setup and hold.

Lookup pipeline
===============

A request is accepted only when the array slot at its L2 edge is free, so a primary hit always takes the same number of cycles.
Fills, invalidates, secondary lookups and replays take slots that no accepted request holds, and ``req_ready`` is low for each cycle whose slot they take.
``req_ready`` is driven from a register.

Edges are counted from the acceptance edge of the request (edge 0).

=====  =====  ==========================================================================
Stage  Edge   Registered at the edge
=====  =====  ==========================================================================
L0     0      the request, and a walk is allocated in the tracker
L1     1      both group addresses from ``pwc_hash``
L2     2      the tag macro takes the set address
L3     3      hit and way from the four-way compare
L4     4      the eight data macros take row {set, way}
L5     5      each entry and its match bit, in ``pwc_entry_match``
L6     6      the first match, into ``rsp_valid`` and ``rsp_data`` at the west edge
=====  =====  ==========================================================================

This gives the fixed hit latency of the Interface document.
When the primary group's tag hits but no entry matches, the tracker re-issues the walk with its secondary group into a later slot.
When a group's tag misses, the tracker sends a read request for it, and it replays the lookup after the fill has been written.

Walks and fills
---------------

A walk's index is taken from a free list at the request's acceptance edge, and it is also the ``rd_id`` of the walk's reads.
The index returns to the list one cycle after the walk's response leaves.
Each walk keeps the 39 hash bits of its primary group, and both group addresses are formed again from them through one address port of the tracker.
That port serves the re-issues first, then the group address of a fill, then the read requests, and its choice does not wait for ``rd_ready``.
Walks that wait for a re-issue slot or for a read are offered round robin, each offer starting after the walk that it served last, so a waiting walk is passed at most once by each other walk.
A walk's read is not offered while a fill under its index still has beats to come, so a walk whose fill was discarded at its first beat, or a new walk on that index, reads again only after that fill's last beat.

The four fill stages form one fill buffer.
Every accepted beat loads its stage, and the fill is kept or discarded in the cycle after its first beat, from the registered ``fill_id``.
A fill is kept when its walk still waits for that read and has not been marked for rerun, and the beats of a discarded fill are accepted and ignored.
``fill_ready`` falls after the fourth beat of a kept fill and rises at the edge at which its data rows are written, or would have been written if the fill writes nothing.

Array slots and updates
=======================

Each cycle has one slot on the tag and data macros and one probe of the duplicate tag macro.
A slot moves down the pipeline like a lookup, with its tag row at its L2 edge and its data rows at its L4 edge.
The invalidate, the fills and the re-issued lookups (secondary lookups and replays) compete for one slot per cycle.
A fixed-priority arbiter reserves the slot at edge D-1 and grants it at edge D, with the invalidate first, then the fill, then the re-issue.
The protocol models pass under every fixed priority among them.

The work of a grant at edge D is placed as follows, where T = D + 3 is the edge of its slot.

==========================================  =================================  ===========================================
Work                                        Edges                              Ready held low for acceptance at
==========================================  =================================  ===========================================
fill                                        probe read at T-2, tag rows and    ``req_ready`` at T-2,
                                            duplicate tag row written at T,    ``snp_ready`` at T-3 and T-1
                                            data rows written at T+2
invalidate                                  tag rows and duplicate tag row     ``req_ready`` at T-2, ``snp_ready`` at T-1
                                            written at T
secondary lookup or replay                  tag row read at T                  ``req_ready`` at T-2
==========================================  =================================  ===========================================

A snoop hit in S2 at edge a+2 reserves its invalidate at a+3, so the invalidate always has its slot and writes the tag rows at a+7.
A fill is not granted at D when the grant at D-2 was a fill or an invalidate, because that work writes the duplicate tag at D+1, the edge of the new fill's probe read.

One lookup slot and one snoop probe are available every cycle.
A fill costs one slot and two probes, an invalidate costs one of each, and no other work costs a probe.
Fills are at least four cycles apart, because their four beats share one port, so at most one eviction is in flight.

A fill decides whether its group is already present, and which way it replaces, from its probe read at T-2, with the row of any update to the same set at T-1 taken in its place.
It therefore works on the newest copy of the tag row at T.
It replaces the lowest-numbered invalid way, or else the way that one round-robin pointer for the whole array names, which advances at every fill that takes an array slot, whether or not it writes a line.
A fill writes nothing when its group is already present or its walk is marked for rerun in the cycle before T.
An invalidate clears its way only if the newest copy of the row still holds the snoop's tag in that way, so a line filled into the way after the snoop's probe survives.
Updates to one set are serialized, and an update that follows another to the same set takes its row from the earlier update, never from a stale read of the macro.

A fill that evicts a valid line sends that line's dependency bits as a shootdown, because the L2 TLB may still hold translations built from it.
The victim's dependency row is read at T+2, its mask is formed at T+3 and the shootdown leaves at T+4.
No snoop can be in S3 at T+2, because the fill's second probe kept it out of S1, so the victim read never meets a snoop's read on the single-port macro.
The mask takes in the bits of every response that hit the victim before the tag write at T, as described in `Dependency bits`_.
A fill can choose as its victim a line that a snoop has hit but whose invalidate has not yet written the tag rows.
The snoop's own shootdown has then sent the line's bits, so the victim read takes nothing from that row of the macro, as described in `Macro port`_, and the eviction sends no bit a second time.

Snoop pipeline
==============

Edges are counted from the acceptance edge of the snoop (edge 0).

=====  =====  ==========================================================================
Stage  Edge   Registered at the edge
=====  =====  ==========================================================================
S0     0      the snoop address, and a copy of it beside the tracker
S1     1      the duplicate tag macro takes the set address, and rerun flags are set
              for every walk that the copy matches
S2     2      hit and way from the way compare
S3     3      the dependency macro takes row {set, way}, with first priority on the macro
S4     4      the mask, which is the macro row ORed with the row's pending slots and the bits of
              that row's responses still in L5 and L6, or all 64 bits if the line is imprecise;
              the L5 response's bit is registered as its group and a hit flag, and the mask is
              formed from these registers
S5     5      ``sd_valid`` and ``sd_mask`` at the west edge
=====  =====  ==========================================================================

This gives the shootdown latency of the Interface document.
A hit also requests an invalidate, which takes a later slot and probe as described above.

The copy of the snoop register is kept apart from the original in synthesis and placed beside the tracker, because it drives a compare in every walk.
The store that a snoop reports takes effect at its S1 edge.

Snoops against walks
--------------------

In the cycle after acceptance, the copy is compared with both groups of every walk whose group addresses are registered, and each match sets that walk's rerun flag at S1.
The compare works on the 39 hash bits that each walk keeps.
A snoop address lies in the table when every bit set in the origin is set in the address and the address has no bit set outside the origin and the hashed bits.
It then names a walk's primary group when it equals the kept bits on the mask bits where the origin is zero, and the secondary group when it equals their complement there.
This is exact for any origin, because origin and size do not change while a walk is tracked.

A match counts only for a group that the walk has searched or is searching, so a snoop to the secondary group never delays a primary hit.

=====================================  ==================================================================
Walk                                   Effect of a match
=====================================  ==================================================================
looking up a group, or waiting for     A primary match sets the rerun flag and restarts the walk from the
its read or fill                       primary group. A secondary match sets it only while the walk is on
                                       its secondary group.
waiting to send its read               A primary match while the walk is on its secondary group restarts
                                       it from the primary group. Anything else has no effect.
waiting for a re-issue slot            A primary match makes the re-issue a lookup of the primary group.
=====================================  ==================================================================

A read loaded into the ``rd_valid`` register at edge a+1 or earlier, for a snoop accepted at edge a, counts as sent, and the walk uses nothing from its fill.

Walks that register their group addresses after the acceptance edge are not compared.
They are covered at L3 instead, where a tag hit on the {set, way} of a snoop hit in S2, or of an invalidate whose tag write is still to come, counts as a miss, and the walk reads the line again.
This check does not compare the tag, so it is conservative, as listed in `Known limitations`_.

A walk with its rerun flag set drops its current pass, so an L3 miss or an L6 outcome is ignored, and it re-issues a lookup from the group that matched.
When a snoop accepted at edge a marks a walk, the walk's response is dropped if it would load L6 at edge a+2 or later, and a response loaded at a or a+1 leaves.
An L6 outcome is taken one edge after L6 loads, so a snoop accepted at the walk's L5 edge sets the flag after the drop decision.
A "not found in the primary group" outcome then does not move the walk on to its secondary group, and the walk looks its primary group up again.
A rerun walk that waits for its fill discards the fill at its first beat, or, if the fill is already kept, lets it write nothing, and then re-issues a lookup, which normally misses and reads the line again.
The flag is cleared when the pass ends: at an L3 miss, at the L6 outcome, when the fill is discarded, or at the fill's tag-write slot.

Dependency bits
===============

Lookups never read the dependency macro.
A found response records its ``l2_group`` for the row {set, way} of the line that supplied the entry, at the edge after L6.
Not-found responses record nothing.
A response whose line was invalidated or evicted after its tag read records nothing, because the shootdown read of that line has already taken its bit from L5 or L6.

Pending updates
---------------

Recorded groups wait in a pending store indexed by row, with ``DEP_ROW_SLOTS`` slots of {valid, group} for each of the 256 rows.
A response whose group is already in its row's slots adds nothing, and otherwise it takes a free slot of the row.
When the row is full, the response takes one of the ``DEP_SPARE_SLOTS`` spare slots of {valid, row, group}, which all rows share, unless a spare slot already holds that row and group.
When the row is full and both spare slots are taken, the response sets the row's imprecise flag instead (one flop for each row), and a row that is flagged takes no more updates.
The next shootdown from a flagged line carries all 64 bits.
Lookups therefore never stall for dependency work.

The groups of a row sit in flops behind one clock gate for each row.
The slot valid bits and the imprecise flag of the row of the response in L6 are read one cycle ahead, from the row of the response in L5, with that cycle's updates to the row passed through, so no decision in L6 waits on a 256-way row select.
The groups of that row are read in two steps: the groups of the four ways of the L4 row's set one cycle ahead of the L5 row, through a 64-way select, and then the L5 row's way, through a 4-way select.
Each step passes through the response that writes a row in that cycle.
The unit keeps its own copy of the L4 row one edge later, which equals the L5 row whenever a response in L5 is live (a bench assertion holds this).
Each row's gate opens on every found response in L6 to that row.
The response writes its group into the free slot that a push would take, whether it pushes or not, and the row's own groups back into the other slots, so neither the gate enable nor the written groups wait for the push decision.
A free slot's group is read only after a push has made the slot valid, and that push writes the slot's group at the same edge, so the extra writes change nothing at the ports.

A drain takes full rows first, and otherwise the rows with pending slots in turn from a round-robin pointer.
The first full row at or after the pointer is taken out of turn, and the pointer moves only when a drain takes the row in turn.
After ``DRAIN_SKIP_LIMIT`` drains out of turn, the next drain takes the row in turn, so no row waits without bound (derived in `Sizes and margins`_).
The choice is made one cycle ahead into a candidate register, so the second row select adds nothing to the drain's start.
A drain reads the macro row at edge c, takes the row's pending slots and frees them at the same edge.
At c+1 it takes the row's spare slots and frees them, so a group that reached the full row at c is kept.
It writes the row back at c+1, ORed with the groups that it took, or later if a shootdown read or a row clear takes the macro at c+1, in which case a register holds the row.
A group that arrives after the read waits in a slot for the next visit.
A drain costs one read and one write however many updates it merges.
A spare slot's row is always full or in its drain's read, which an assertion in ``pwc_dep`` holds.
The drain and the S3 register take the pending slots of their row as they are, valid bits and groups, and decode them to a 64-bit mask after the edge, so the decode is not on the path through the row select; the S3 register also keeps the group of a response that reaches L6 for that row in the same cycle.

Macro port
----------

The dependency macro has one port, which serves in this order of priority:

#. a shootdown read, which is the S3 read of a snoop hit or the victim read of an eviction (never both in one cycle),
#. the zero write of a filled line's row,
#. the write-back of a drain that has read its row,
#. the read of a new drain, which does not start while a row clear is requested or waiting.

A fill that writes a line frees the new row's pending slots and spare slots and clears its imprecise flag at T+2, and its zero write of the row waits from T+2.
The zero write reaches the macro at T+3 at the earliest, after the victim read of T+2 when the fill evicted a line.
While a row's zero write is waiting, a shootdown read of that row takes the macro row as zero, because the macro still holds the previous line's bits.

A shootdown read at edge R forms its mask at R+1.
It takes the macro row, every pending slot and spare slot of the row, a drain of the same row that has read but not yet written (whose write is then cancelled), the response of that row in L6 in the cycle before R and the responses of that row in L5 and L6 in the cycle after R, unless another shootdown read has taken them.
A response that a read takes from L5 is marked as taken as it moves into L6, and no later read takes it again.
Where the mask step of one read and the read cycle of the next could take the same L6 response, the older read takes it.
The victim read of an eviction and the snoop of the line filled into its row can come within two cycles, and the snoop's mask then holds none of the victim's bits.
It then frees the row's slots and spare slots and clears its imprecise flag, and the responses that it took push nothing.

A snoop hit also marks its row as spent at S2, and the mark stays until a fill writes a new line into the row.
A later shootdown read of a spent row takes nothing from the macro row.
This covers a fill that chose the snooped line as its victim before the snoop's invalidate was written, which would otherwise send the line's bits a second time (model_skip_snooped_victim in the Protocol models document, section Findings).

Why the store is indexed by row
-------------------------------

The first design kept eight whole rows in a buffer, each read in and written back when replaced.
In the sustained first-use case, 128 cached lines are hit in rotation with one found response per cycle, and each uses an entry for the first time.
No row is still buffered when its line comes round again, so every response costs a read and a write, two macro accesses per cycle against one.
The buffer fills within about 16 cycles, after which about every second response flags its line, and after one pass about half the lines would send all 64 bits at their next shootdown.
The read and the write of a visited row cannot be avoided, because the macro has no bit write.
The only way to serve one update per cycle is to merge at least two updates of a row into each visit, which needs many pending updates held cheaply.
A queue of {row, group} pairs holds them in 14 bits each, but it must search every entry on every response, drain and shootdown read.
A queue of 256 entries took 33,039 cells (run 1 in the Runs record).
A store indexed by row holds the same pairs with no search, and its size follows the number of rows.
The slots needed for the sustained case are derived in `Sizes and margins`_.

Shootdowns
----------

A snoop hit's read and an eviction's read never fall in one cycle, so each loads the mask register at its own S4 and sends its own shootdown.
A mask of zero loads nothing.
The all-64 shootdown of an enable goes out through the same port.
The last lookup that can hit a victim reads its tag one edge before the fill's tag write.
Its response leaves one cycle before the eviction shootdown, which carries its bit, so a response never leaves after the shootdown that covers it.
The L2 TLB's side of the rule, which covers a response still being installed, is given in the Interface document.

Configuration
=============

The AHB-Lite registers on ``hclk`` hold the enable, the table origin (two words) and the table size.
They also show the idle, core reset and busy status and the four counters.
The register map and its access rules are in the Interface document.

Transfer to clk
---------------

The ``hclk`` side of ``pwc_cfg_sync`` keeps a send-pending flag.
It is set by ``hresetn``, by every register write, and by the ``cfg_needed`` level from the core side while no transfer is outstanding.
A transfer starts when a send is pending, the request is low and the synchronized acknowledge is low.
At the start, the held copy {enable, origin[63:7], size[5:0]} is loaded with SIZE clamped to 39, and the request rises.
The request and the acknowledge are four-phase levels.
The held copy has no reset and changes only at a start, so it is stable while the core side captures it.

On ``clk``, the request synchronizer has no reset, and the acknowledge is the synchronized request delayed by one more flop, also with no reset.
The core side captures the held copy into a pending register on the rising edge of the synchronized request.
Every request therefore gets exactly one acknowledge whatever ``rst_n`` does.
A capture made while the core side is in reset is not used, and ``cfg_needed`` asks for the registers again.

No transfer or counter read starts in the first seven ``hclk`` cycles after ``hresetn``.
``hresetn`` drops a request that may already have reached the core side, and the acknowledge of that request can still be on its way back.
A transfer started before it arrives would take that acknowledge as its own, and the core side could miss the new request.
Only the rise of that acknowledge has to arrive within the settle, because a transfer also waits for the synchronized acknowledge to be low.

The latest rise comes from a request that rose one ``hclk`` cycle before the reset edge.
With C the ``clk`` period, H the ``hclk`` period and D the delay of each crossing path (at most one ``clk`` period in the functional constraints, 1.176 ns), it takes these steps from the reset edge:

* the first request flop on ``clk`` captures the request at most one ``clk`` cycle after it arrives, and no later than its drop arrives, which is min(C - H, 0) + D after the reset edge,
* the second request flop and the acknowledge flop add two ``clk`` cycles,
* the acknowledge reaches ``hclk`` after D, and its two synchronizer flops add at most two ``hclk`` cycles.

Each first flop is counted up to one whole cycle late, because a sample that falls on a change can resolve either way.
The first transfer reads the synchronized acknowledge as loaded at the seventh ``hclk`` edge after the reset edge, so the sum must not exceed 7H.
It is 3C + H + 2D while C is at most H, and 2C + 2H + 2D above that.
Flop delays and the skew within each clock are left out.

The ``clk`` period must therefore be at most the ``hclk`` period, and the margins are:

======================  ======  ======  ======  =========  =========  ========
Clocks                  C (ns)  H (ns)  D (ns)  Sum (ns)   7H (ns)    Margin
======================  ======  ======  ======  =========  =========  ========
850 MHz                 1.176   2.5     1.176   8.38       17.5       9.12 ns
limit, C equal to H     2.5     2.5     1.176   12.35      17.5       5.15 ns
======================  ======  ======  ======  =========  =========  ========

With the crossings bounded to 1.176 ns, the settle still holds up to a ``clk`` period of 5.07 ns, about twice the ``hclk`` period.
The testbench runs ``hresetn`` in each ``hclk`` cycle of a transfer at the specified clocks and with ``hclk`` at the ``clk`` period, 1.176 ns, which tests equal periods.
Its simulation has no crossing delay and no metastability, so a settle that is too short fails there only with ``clk`` well beyond the limit.
In the ``shift`` mode both clocks run at 10 ns, which is within the rule, and no transfer matters there.

Application on clk
------------------

The newest capture replaces any older pending one, since each transfer carries the whole register set.
A pending enable of 0 clears the applied enable at the next edge, so acceptance stops in the cycle after.
Requests already accepted finish with the old origin and size.
A new origin and size, and a rise of the enable, are applied only when every accepted walk has finished (the tracker is empty and nothing is in L0 or L1).
A rise of the enable also waits until no tag invalidation is running, such as the one after ``rst_n``.
``req_ready`` stays low while such a change waits.
This keeps an origin change that arrives without a disable, such as the reset values sent after ``hresetn``, from reaching walks that were accepted under the old table.

A rise of the enable invalidates all 64 rows of both tag arrays, with ``req_ready`` and ``snp_ready`` low.
The readies fall at the edge after the enable is applied and rise 66 cycles later: one cycle in which the sweep checks that no snoop or invalidate is in the pipeline, 64 cycles of one row each, and one to load the readies.
A snoop in S0 or S1, a hit in S2 or an invalidate that was reserved before the start holds the sweep until it has passed, which lengthens the invalidation to as much as 70 cycles.
If any line was valid since the last invalidation, the block first sends one shootdown with all 64 bits, because the L2 TLB may hold translations from lines that no snoop will find afterwards.
While the block is disabled, it accepts no requests but still serves snoops.
It is idle when the applied enable is 0, the tracker is empty and no change is pending.
A running tag invalidation does not count against idle.

Counters
--------

The counters of accepted requests, found responses, fills that wrote a line and snoops that hit the duplicate tag are 32 bits, live on ``clk`` and are reset by ``rst_n``.
A counter read launches its own four-phase handshake with a held two-bit select.
The core side captures the selected counter, together with ``cfg_needed``, on the rising edge of its synchronized request, and ``hclk`` takes both when it sees the acknowledge.
A read that the slave gave up on because the core side went into reset still finishes its handshake, and the next read waits for it.

Resets
======

``rst_n`` alone
---------------

``rst_n`` is asserted asynchronously, so every ready drops at once, and it is released through ``pwc_reset_sync``.
That synchronizer is two kit flops with asynchronous reset and set, so that synthesis can put no logic between its stages, and it releases ``rst_sync_n`` two ``clk`` edges after ``rst_n`` rises.
Every other flop on ``clk`` that holds state has a synchronous reset from ``rst_sync_n``, because no ASAP7 scan flop has an asynchronous one.
Every clock gate's enable includes the reset, so gated flops still see a reset edge.

These flops have no reset:

* the synchronizers of signals from ``hclk``, because a reset would show a false low for two cycles after it ends, and their inputs are reset on their own side,
* the acknowledge flops of the two handshakes, so that a core reset never answers a request twice or leaves one unanswered,
* registers that hold data only and are read only with a valid flag (held copy, pending copy, counter select and result).

The reset drops every walk and clears every pipeline stage, the pending dependency slots, the imprecise flags and the counters.
After release, the block invalidates all 64 rows of both tag arrays, and ``req_ready`` and ``snp_ready`` stay low until the 68th ``clk`` edge after ``rst_n`` rises, two edges for ``rst_sync_n`` and 66 for the invalidation.
It sends no shootdown, because the L2 TLB is reset by the same ``rst_n``.
The reset also sets ``cfg_needed``, a level that asks ``hclk`` for the whole register set and falls at the first capture after release.
Until then the core side is disabled, and STATUS.core_reset reads 1.
Because the request is a level, it does not depend on how long the reset lasted, and nothing on ``hclk`` needs to see the reset itself.

``hresetn`` alone
-----------------

``hresetn`` is synchronous to ``hclk``, as AHB-Lite masters expect, so the slave samples an address phase normally at the first ``hclk`` edge after release.
It resets the slave and its registers to their reset values and marks a send of those values.
``hreadyout`` is forced to 1 and ``hresp`` to OKAY in every cycle in which ``hresetn`` is low, including the first, through a gate from the ``hresetn`` input to each of the two outputs.
The core side then receives the enable at 0 and drains its walks as for a disable, and the reset origin and size are applied only after the last accepted walk has finished.

Both resets
-----------

Each reset's minimum length holds when both are asserted, and they can be released in either order.
After both, the core side asks for the registers with ``cfg_needed``, and the slave sends the reset values after its seven settling cycles.

Minimum lengths
---------------

===========  ==================================  ==============================================
Reset        Minimum length                      Condition
===========  ==================================  ==============================================
``rst_n``    4 ``clk`` cycles (4.704 ns)         ``clk`` running
``hresetn``  1 ``hclk`` cycle                    ``clk`` running, period at most ``hclk``'s
===========  ==================================  ==============================================

The logic on ``clk`` needs two clean edges with ``rst_sync_n`` low.
Every synchronous-reset flop is cleared at the first of them, and a flop behind a clock gate at the second, because the gate's latch takes the enable in the low phase before the edge.
The first edge after the asynchronous assertion may come too soon after it to count.
``pwc_reset_sync`` holds ``rst_sync_n`` low for two more edges after ``rst_n`` rises, one more if the release falls in its recovery window.
Four cycles of ``rst_n`` therefore give at least five clean edges, so the length does not rest on the phase of either the assertion or the release.
The configuration handshake sets no bound on ``rst_n``, because the resend is asked for by the ``cfg_needed`` level, and the tag invalidation runs after the release.

Every ``hclk`` flop that holds state has a synchronous reset, so one sampled edge clears the slave, and the forced outputs cover the cycle before it.
The seven settling cycles after release protect a transfer that the reset cut short, and they need ``clk`` running with a period at most ``hclk``'s.

In test mode, ``rst_sync_n`` comes straight from the ``rst_n`` pin.

Protocol models
===============

The coherence and ordering rules of this document were model-checked in Rumur before the RTL of the tracker, array pipeline, snoop and dependency units was written.
The message model covers walks, snoops, fills, shootdowns, the enable and the L2 TLB's copies.
The pipeline model runs the array pipeline cycle by cycle with its tables, at two walks, two lines and one set of one way, so that a fill evicts.
Both check that no stale entry leaves after its snoop, that every copy in the L2 TLB is covered by a dependency bit, a pending slot, a response in the pipeline, an imprecise flag or a shootdown, and that nothing deadlocks.
``make model`` runs them, and the Protocol models document gives their states, run times and what they leave out.

The pipeline model found two faults in the rules as first written, and the fixes are part of this document:

==============================  ======================================================  ========================================
Directed case                   Fault                                                   Rule that answers it
==============================  ======================================================  ========================================
model_skip_snooped_victim       A snoop hit on V reads V's row, a fill then evicts V,   An eviction takes nothing from a row
                                and the victim read sends V's bits a second time.       whose bits a snoop hit has sent.
model_clear_bypass              A snoop hits a new line N before N's row clear is       A shootdown read of a row whose clear
                                written, and its mask carries the evicted line's bits.  is waiting takes the row as zero.
==============================  ======================================================  ========================================

Both faults only added bits to a mask, so no translation went stale, but each broke the rule that a mask holds exactly the line's bits.
The model's fix for the first skips the victim read.
The RTL still makes the read, but the spent mark of `Macro port`_ keeps it from taking the row's bits, which gives the same shootdowns at the ports.
The model compares a hit snoop with the walks at every edge until its invalidate is written, and clears a rerun flag at the walk's next tag read.
The RTL compares at S1 only, covers later walks with the check at L3, and clears the flag when the walk's pass ends, as `Snoops against walks`_ describes.
The RTL also makes the fill's probe read at T-2 rather than T-1, writes a row clear no earlier than T+3 even when the fill evicted nothing, and puts a waiting row clear ahead of a drain's write-back on the macro.
None of these changes a result at the ports.
The models also fail, as they should, when the fixes of R1, R3, R9 and the response and shootdown order are turned off, and each of those traces is a directed case as well (model_capture_pipeline, model_check_newest_row, model_enable_shootdown and model_cover_sent_responses).

The models leave these points open, and the testbench covers them instead:

* resets, the configuration transfer and changes of origin or size,
* more than one set or way, so the victim choice is not modelled,
* more than one snoop in flight, so two snoops to one line are not modelled, and that case is still open (see `Known limitations`_).

Floorplan
=========

The core is a rectangle at 1.5:1, 260.7 um by 173.9 um (derived in `Sizes and margins`_ for 50% starting utilization), inside a die of 264.9 um by 178.2 um.
It is fixed from the first synthesis.
At ``TRACKER_DEPTH`` 16 the starting utilization is 50.7% and the placed utilization 53.4% (run 5 in the Runs record), and at 32 they are 54.4% and 57.2% (the floorplan check of CI on ``161d8b0``, the commit of run 45).

::

                                       north
   +-------------------------------------------------------------------------------+
   |         | D0 |    | D1 | D2 |    | D3 | D4 |    | D5 | D6 |    | D7 |dep |    |
   | request |R180| ch | MX |R180| ch | MX |R180| ch | MX |R180| ch | MX |R180| ch |
   | and     +----+    +----+----+    +----+----+    +----+----+    +----+----+    |
   | hash      entry registers, compares and fill stages, one region a mouth       |
   |           first-match select                                                  |
   |                                                                               |
   +-----+     array pipe    tracker and snoop copy    dependency slots      +-----+
   | tag |                                                                   | dup |
   | >>> |    response and shootdown       snoop, fill, read, AHB-Lite       | <<< |
   +-----+-------------------- scan   clk   hclk   scan ---------------------+-----+
                                       south

West is on the left, and the arrows mark the pin edges of the two tag macros, which stand 20 um from the south edge and from their side edges.
The eight data macros stand in one row along the north edge, in four pairs.
The west macro of each pair is turned R180 and the east one mirrored MX, so that both pin edges face a channel of about 14 um between them, with ``clk``, ``addr_in``, ``ce_in`` and ``we_in`` at the south end of the channel.
``rd_out`` runs up the channel.
Each channel carries its pair's 534 signal pins south to the pair's entry registers, compares and fill stage.
A region of 40 um by 16 um under each channel mouth holds these cells, and buffers whose loads all lie in one region join it.
The channels themselves keep no rows, so no cell stands in them.
Run 2's fences made global placement diverge because the placer counted every placement blockage of the core as fixed area inside each region, so the channels are kept free by cutting their rows rather than by blockages (run 10 in the Runs record).
The floorplan check tests that no row enters a channel and that every cell of a pair's entry compares and fill stage lies in its region.
The first-match select and the response register lie between the row and the west edge, so the wire from the farthest pair to the west edge is about 200 um in one cycle.
The tag macro sits in the south-west corner with its pins facing east, toward the array pipe.
The duplicate tag macro sits in the south-east corner with its pins facing west, toward the snoop unit.
The dependency macro ends the row on the east, 18 um from the east edge, with its pins facing that gap.
It is turned R180 rather than mirrored MY, so that its clock pin is at the south end, near the clock tree, for the reason given under R12 in the Design review.
The tracker and the copy of the snoop register are meant to lie south of the middle of the row, but no region holds them there, and like every other unit they are placed freely.

=================  ========  ============  =====================  ===================================
Macro              Count     Orientation   Place                  Pin edge faces
=================  ========  ============  =====================  ===================================
Data, pair west    4         R180          north row              east, into the pair's channel
Data, pair east    4         MX            north row              west, into the pair's channel
Dependency         1         R180          east end of the row    east, into an 18 um channel
Tag                1         MY            south-west corner      east
Duplicate tag      1         R0            south-east corner      west
=================  ========  ============  =====================  ===================================

Every macro is flush with a core edge or at least 14 um from it, so that no row beside it is too short for taps.
The channels carry soft placement blockages, so that the placer leaves them to the routes, and every macro is fixed before placement.
The data macros are taken in the order of the entry that each holds, so pair k holds entries 2k and 2k+1 and takes beat k of a fill.
Macro placement, halos, channel blockages and pins are set by Tcl hooks that find their objects by query.

Pins
----

==================================================  ===============================  =====
Ports                                               Edge                             Layer
==================================================  ===============================  =====
request, response, shootdown, ``rst_n``             west                             M4
snoop, fill, read request, AHB-Lite, ``hresetn``    east                             M4
``clk``, ``hclk``                                   south, within 4 um of the        M5
                                                    middle
``scan_in``, ``scan_en``                            south, 6 um to 40 um west of     M5
                                                    the middle
``scan_out``, ``test_mode``                         south, 6 um to 40 um east of     M5
                                                    the middle
==================================================  ===============================  =====

Power grid
==========

==========  ==========  =========  ================================================
Layer       Width (um)  Pitch      Use
==========  ==========  =========  ================================================
M1, M2      0.018       0.54 um    rails along the cell rows
M5          0.12        5.4 um     straps over the core and across every macro
M6          0.288       4.32 um    straps
M7          0.544       8.0 um     straps and the block's supply pins
==========  ==========  =========  ================================================

Each pitch of the straps holds one VDD and one VSS strap.
The macros' supply pins run along M4, so the M5 straps that cross each macro join them to the grid.
M6 and M7 straps each take about 15% of their tracks, under the specification's limit of 25%, which leaves room for signals and the clock trunks.
The vias between M6 and M7 are given an explicit cut pitch, because the grid generator otherwise sets their cuts closer than the DRC deck allows.
The chip feeds each rail at points on the M7 straps, on a 40 um lattice for each rail, and the sign-off configuration lists exactly those points as its power sources.
Static drop is at most 3% of the supply on each rail, with the macro powers of `Grid and IR drop`_ added to the cells' power.

Clocks
======

``clk`` and ``hclk`` enter at the middle of the south edge.
The ``clk`` tree is built with clock wires on M5 to M7 and a non-default rule on the trunks.
Its insertion delay is at most 350 ps at the slow corner to every flop, clock gate and macro clock pin, which needs LVT clock cells.
The slew at every clock pin is held to the sign-off limit of 60 ps at the typical corner, which is why the data macros' clock pins sit at the channel mouths.
Port registers are clocked near the mean clock arrival, because port budgets count from it.
The flow splits each clock gate into one ICGx5 for each cluster of at most 16 registers within 24 um, placed with its cluster, and builds the tree on the clock ports' nets only, so each gate drives its cluster directly, as a leaf buffer would.
A cluster of fewer than 8 registers is left uncut within 32 um, since a gate copy for a few registers costs more clock power than their longer wire, and the tree builder takes up to 8 gates on a leaf and puts in no dummy loads.
Each SRAM clock pin is then driven by a buffer of its own from the net two levels above its nearest leaf of the register tree, so the SRAMs are clocked ahead of the registers that write them (at their latest 59.6 ps earlier at SS than from the leaf, run 26), which their 50 ps input hold time favours.
The ``hclk`` tree reaches only the AHB-Lite slave and the ``hclk`` side of the synchronizers, near the east edge.

Clock gates are instantiated through ``pwc_clock_gate`` on every tracker entry, the pipeline data registers, the fill stages and the AHB-Lite registers.

Every crossing between ``clk`` and ``hclk`` goes through ``pwc_sync`` on a level (the two requests, the two acknowledges, ``cfg_needed`` and idle), or is a bus that a handshake holds stable before it is captured (the held copy, the counter select and the counter result).
Each crossing and the ``rst_n`` input have a ``set_max_delay`` with a written reason in the constraints.

Scan
====

The design has full scan in 16 chains of nearly equal length.
Scan flops are inserted by the project's own odb script after the floorplan, because the flow's scan replacement fails on ASAP7, and the chains are stitched by location after global placement.
The flops on ``hclk`` form the end of the last chain, behind a lockup latch clocked with the last ``clk`` flop before them.
Once the clock tree is built, each chain is stitched again so that the flops of each leaf net follow one another, and most shifts launch and capture on one leaf.
The reset synchronizers stay out of the chains, and no chain ends on the first stage of a synchronizer.
``scan_en`` drives the test enable of every clock gate, and ``test_mode`` routes the ``rst_n`` pin straight to ``rst_sync_n``.
In the ``shift`` mode both clocks run at 10 ns from one tester clock, with their rising edges together, and ``scan_en`` is timed as the tester switches it between shift and capture, bounded to one core cycle.
The latch passes the bit at the fall of ``clk`` and the first ``hclk`` flop takes it at the rise of ``hclk``, so the hop is timed for setup and hold in that relation, and only the paths that start at ``clk``'s flops keep the bound and the hold exception between the two clocks.
The ``func`` mode holds ``scan_en`` low, and the bench asserts that it stays low in every functional run.

Sizes and margins
=================

Core area
---------

=================================  ==================================  ==============
Item                               Derivation                          Value
=================================  ==================================  ==============
Data macros                        8 x 16.72 um x 84.00 um             11,236 um2
Tag and duplicate tag macros       2 x 33.25 um x 46.80 um             3,112 um2
Dependency macro                   16.72 um x 42.00 um                 702 um2
Macro area                                                             15,050 um2
Standard cells (estimate)                                              7,600 um2
Core area                          (15,050 + 7,600) / 0.50             45,300 um2
Core outline                       width = sqrt(1.5 x 45,300)          260.7 x 173.9 um
=================================  ==================================  ==============

The north row needs 4 x (16.72 + 14 + 16.72) um for the pairs and 16.72 + 18 um for the dependency macro and its channel, 224.5 um in all, which leaves 36 um at the west end for the request register and hash.
Outside the macros, the cells fill about a quarter of the free 30,250 um2, which leaves room for hold buffers, repair and the routes around the channels.

Each 14 um channel offers about 900 vertical tracks (388 on M3, 291 on M5, 218 on M7) for its pair's 534 nets, about 60% before the straps take their share.

Latency
-------

=================================  ======  =====  ======
Path                               Cycles  Limit  Margin
=================================  ======  =====  ======
request to primary-hit response    6       8      2
snoop hit to shootdown             5       6      1
=================================  ======  =====  ======

The two cycles of margin on the hit are kept for one more register on the 200 um wire from the farthest pair to the west edge, if placement needs it.
If that register is added, the shootdown path gets one as well, so that a response still leaves no later than the shootdown that covers it, and the figures become 7 and 6.
After placement this convergence into the response register is the worst setup path, with a worst slack of -42.1 ps and a total of -146.9 ps at the slow corner (run 5 in the Runs record), so the extra register is the first change to make if routing loses more.
After routing, with the clock tree built, the worst setup paths at SS run from the L4 lookup registers to the far entry compares (-54.3 ps) and from those compares to the response register (run 9 in the Runs record), so the first change is to keep the entry compares beside their macros, and the register is not added yet.

SRAM read stage
---------------

The L4 to L5 stage starts at the data macro's clock pin and ends at the entry register of ``pwc_entry_match``.
Of the 1,176 ps cycle, 35 ps go to setup uncertainty and 240 ps to the macro's clock to output, which leaves 901 ps.
The 5% derate on cells and nets takes about 45 ps of that, and about 100 ps are kept for the entry register's setup and the clock skew between the macro and the register.
That leaves about 750 ps for the 57-bit compare and the wire down the channel.
The tag read stage (L2 to L3) has the same budget for the four-way compare of 51-bit tags.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers.

========================================  ==========  =================  ===================
Interface                                 Clock       External delay     Internal time
========================================  ==========  =================  ===================
request, response, shootdown              ``clk``     470 ps             671 ps
snoop, fill, read request                 ``clk``     590 ps             551 ps
AHB-Lite                                  ``hclk``    1,125 ps           1,340 ps
========================================  ==========  =================  ===================

The internal time is the period less the external delay and the 35 ps setup uncertainty.
Every input goes straight into a register and every output comes from one, so the internal time covers the wire between the pin and that register and one flop's setup or clock to output.
The exceptions are ``hreadyout`` and ``hresp``, which ``hresetn`` also reaches through one gate, as the Interface document gives in its section Resets at the ports.
The longest such wire is the fill data's, from the east edge to the fill stage of the westmost pair, about 200 um.

Dependency slots
----------------

The dependency macro serves one access per cycle, so the drain visits at most one row every two cycles.
In the sustained first-use case, 128 lines are hit in rotation with one found response per cycle, so each row gets one update every 128 cycles.
The drain keeps up only if it merges two updates at each visit, so each row is visited once every 256 cycles and gets two updates between visits.
Two slots a row are therefore the least that keep up, with no margin for the cycles that shootdown reads and fill clears take from the drain.

In the workload the drain visits 0.39 rows a cycle, because shootdown reads and fill row clears take the macro first.
A row that is full then waits 46 cycles on average for the drain when rows are taken in turn, and a third new group flags it (run 29 in the Runs record).
Taking full rows first cuts that wait to about 5 cycles and makes more visits merge two groups.
The groups that still reach a full row within those cycles wait in the two spare slots.

``DEP_ROW_SLOTS`` is 2 and ``DEP_SPARE_SLOTS`` is 2.
The first-use and workload runs then send no imprecise shootdown (bench runs test=first_use and test=workload).

No row waits without bound.
A drain in turn takes the first pending row at or after the pointer, as chosen one cycle earlier, and moves the pointer past it.
A row that becomes pending can therefore be passed once, by a choice made in the cycle before, and is then reached within 256 more drains in turn.
At most ``DRAIN_SKIP_LIMIT`` drains out of turn come before each drain in turn, so a pending row is taken within 257 x (``DRAIN_SKIP_LIMIT`` + 1) = 1,028 drain starts.
An assertion in ``pwc_dep`` counts each row's drain starts while it is pending and checks this bound.
A shootdown read, a row clear or an enable can take the row sooner, and each drain start needs a cycle in which no shootdown read or row clear takes the macro.

Cells
-----

The target is about 48,000 placed cells, set through ``TRACKER_DEPTH``, of which about 4,000 are expected to be hold cells on macro inputs at the fast corner.
The requirements ask for 32 walks, which is the default.
At that depth the sign-off size check counts 73,222 synthesized cells (runs 45 and 48 in the Runs record), about 25,000 over the target, where release 1.4 at a depth of 16 had 62,767 (run 41); release 1.5's layout places 81,258 cells, 3,085 of them hold buffers (run 48).
The first runs gave 69,443 cells at 32 (run 3) and 60,480 at 16 (run 4), before hold repair, scan and the later RTL changes.
The specification's ``cells`` of 96,000 is a ceiling, and the sign-off size check allows 1.5 times it.
SLVT cells are at most 32% of cells, and synthesis uses LVT first.

Grid and IR drop
----------------

M6 has two 0.288 um straps in each 4.32 um and M7 two 0.544 um straps in each 8.0 um, which covers 13.3% and 13.6% of the layers.
Counted in tracks, with the spacing beside each strap, that is about 15% of each layer's tracks.
The own check counts every track that a strap or its spacing blocks, and measured 21.53% of M6 and 18.34% of M7 on run 9, still under the limit.
The M7 pitch of 8 um divides the 40 um lattice of feed points, so every feed point of a rail can sit on one of that rail's straps.

Each data macro is taken at 2.4 mW, each tag macro at 2.0 mW and the dependency macro at 1.2 mW, which adds 8 x 2.4 + 2 x 2.0 + 1.2 = 24.4 mW to the cells' power.
These macro powers are estimates.
The limit of 3% of the supply is 21 mV at the typical corner's 0.7 V, on each of VDD and VSS.

Known limitations
=================

These points are open in the design as it stands.

* While snoops to one group go on, a walk can be rerun again and again, and each rerun that waits for a fill discards it, so nothing bounds a walk's latency during the storm.
  After the last snoop every walk finishes within the bound that the Interface document gives in its section Snoop storms, and a storm starves unrelated walks of lookup slots while it lasts.
* The check at L3 for a line that a snoop will invalidate compares {set, way} and not the tag.
  A line refilled into that way while an older invalidate waits counts as a miss and costs one extra read.
* A rerun walk that waits for its fill re-issues a lookup, which normally misses, instead of reading the line again directly, so it takes one more slot.
* A line that gets a fifth new group before its drain, with both spare slots taken, still goes imprecise, and its next shootdown drops all 64 set groups of the L2 TLB.
  The workload and first-use runs send none, but a storm of snoop hits or fills that holds the drain off can still flag lines.
* A pending row is bounded in drain starts, not in cycles: while shootdown reads and row clears take the macro in every cycle, no drain starts at all.
* At the required depth of 32 the design is 73,222 synthesized cells (run 48 in the Runs record) against the target of about 48,000; at 16 it was 62,767 (run 41).
  The outline, fixed at RTL freeze for 16 walks, starts at 54.4% utilization against the plan's 50%, and the placed cells and macros fill 60.0% of the core (run 48).
* Release 1.5's power at TT on the workload is 78.11 mW, over release 1.4's bound of 77.0 mW (run 48); the clock tree and the long-wire and placement buffers take most of the 2.87 mW that it adds to release 1.4's, and no change aimed at power was tried.
* Run 48, the build of release 1.5, meets setup and hold at every corner with +4.2 ps in func mode and +20.8 ps in shift mode at SS, and +9.7 ps of hold at FF in both modes (its record); release 1.4's aim of +30 ps of setup in each mode and +10.0 ps of hold is not reached.
  Its closure rests on global routing that weighs each layer's resistance, without which a clock net that crosses the east tag macro ran round the macros and runs 43 and 45 stopped before detailed routing (run 47), and on the routed-database ECO, which swapped 127 cells to SLVT, buffered 44 nets on the routed parasitics and added 191 hold buffers and more in its slew round.
  The ECO and sign-off read the same rules file and the ECO's last reading of setup at SS equals sign-off's func mode, but the ECO times one mode only, with the global route SDC (the Flow notes, section The ECO).
  Global route's estimate reads the worst path 31.9 to 51.6 ps above the routed extraction (runs 39, 41 and 48; the Flow notes, section Parasitics and margins).
* The 900 MHz grade was not reached, and the block is signed off at 850 MHz.
  Run 35's layout of ``39f7132`` meets setup and hold at every corner at 1.111 ns, with +3.4 ps of setup at SS on the dependency merge from the snoop unit and +10.2 ps in shift mode on ``scan_en``, but its netlist kept ``rd_id[4]`` and ``rd_id[5]`` in registers, which ``1fb00bf`` ties to 0 again.
  The build of ``1fb00bf`` from a clean checkout (run 36) ended global route at +14.6 ps at SS on the same merge, under the gate of about +30 ps for detailed routing, and was not routed.
  At 1.111 ns the merge from the snoop unit, through the merge row's select bits into the 256-way select of a row's slots, and three more classes end global route within about 20 ps of each other; selecting the slots by each of the three rows instead (run 37) moved the slack to the drain and cost 13,695 cells.
* The layout of release 1.5 holds 3,085 hold buffers (run 48); release 1.4's held 1,928 and 1,191 clock gates (run 41), release 1.3's held 2,475 and 1,251 (run 32); release 1.2's held 2,583, 1,099 of which end on scan inputs, and 1,357 clock gates (run 27), and release 1.1's held 5,101, 2,569 of them on the data SRAMs' write data, before the SRAMs were clocked two levels up.

Timing across levels
====================

The block is a single flat level, so sign-off times the whole design at once and no flat-timing script is needed.

RTL freeze
==========

The RTL was frozen at commit ``2d2323b``, which runs 8 and 9 in the Runs record build.
After the freeze, an RTL change needs a reason from a report, a review finding or a failing test, and its commit message gives that reason.

===========  ===============================================================  =========================================
Commit       Change                                                           Reason
===========  ===============================================================  =========================================
``c6c5de1``  settle after ``hresetn`` from four to seven ``hclk`` cycles      review finding on the configuration
                                                                              transfer's clock ratio (R23 in the Design
                                                                              review record)
``09b8599``  the L6 row's slot valid bits and imprecise flag read one cycle   run 11's sign-off timing: setup -171.1 ps
             ahead from the L5 row; a response writes its group into the      at SS from ``u_select/l6_row`` through
             free slot whether it pushes or not                               two 256-way row selects and the push
                                                                              decision to the 3,072 group inputs
``f020e95``  the L5 response's bit of the shootdown mask formed from          run 12's sign-off timing: setup -134.1 ps
             registers and gated last by a found flag that the dependency     at SS from the entry compares' matches
             unit takes from the eight entry matches                          through the found flag at the west edge
                                                                              and back across the die to ``s4_mask``
``c60a5a5``  the L6 row's groups read in two steps (the L4 row's four ways,   run 13's sign-off timing: setup -50.0 ps
             then the L5 row's way); S4 registers the L5 response's group     at SS from ``u_select/l5_row`` through
             and hit flag instead of gating 64 mask bits; the merge row       the 256-way select to ``l6_groups``,
             chosen by the snoop hit last                                     -17.3 ps to ``s4_mask`` from the kill
                                                                              flag, -8.6 ps to ``s3_merge`` from the
                                                                              snoop hit
``5dcaa4f``  the way-ordered view of the rows' groups assigned slot by slot,  run 15's reset X check: Icarus Verilog
             the same logic                                                   does not take a whole unpacked array's
                                                                              assignment (256 elaboration errors)
``4cf40a0``  a row select of its own for each row that a merge can take       run 15's sign-off timing: setup -29.0 ps
             (the snoop hit's, the eviction's, the drain candidate's), the    at SS from ``u_snoop/count_snoop_hit``,
             three masks chosen last; the drain takes the candidate's mask    merged with ``s2_hit``, through the merge
                                                                              row's choice and the 256-way select to
                                                                              ``drain_merge`` and ``s3_merge``
``a6f57c1``  the drain and S3 registers take the merged row's pending slots,  run 18's placement: ``4cf40a0``'s three
             valid bits and groups, and decode them after the edge; the       selects took synthesis from 60,672 to
             row's single select and the snoop hit's last choice as in        73,454 cells and setup at placement to
             ``5dcaa4f`` (it undoes ``4cf40a0``)                              -418.9 ps; the decode to 64 bits lay on
                                                                              the path that run 15 missed by 29.0 ps
``0504b83``  the drain takes full rows first, with the row in turn after      the Known limitations and bench run
             three drains out of turn, and two spare slots shared by all      test=workload: 48 of 188 shootdowns
             rows take the group that would flag a full row                   carried all 64 groups, where the line
                                                                              owed about 5.5, because a full row waited
                                                                              46 cycles for a drain that visits 0.39
                                                                              rows a cycle (run 29 in the Runs record)
``15043d0``  the candidate row chosen by the full row's valid flag and the    run 29's global route: setup -13.3 ps at
             skip count alone, and whether it counts as in turn decided       SS to ``u_dep/candidate_row`` through
             beside that choice, the same order of drains                     the compare of the two row selects
``39f7132``  the tracker forms the read port's registers, each walk's next    run 33's timing of release 1.3 at 1.111
             state and the next read offer both with and without the read     ns: setup -33.7 ps at SS from
             port taking a request, and ``~rd_valid | rd_ready`` chooses      ``rd_ready`` through 9 to 14 levels,
             last, in a select that synthesis keeps (``pwc_late_select``);    where the flow's global route stopped at
             the drain's turn held as three decoded masks of 16 bits          -22.5 ps; -46.3 ps from
                                                                              ``u_dep/drain_turn`` to
                                                                              ``u_dep/candidate_row`` through 27
                                                                              levels
``1fb00bf``  the tracker's late selects take only the walk index's used       run 35's sign-off: the structure check
             bits, so ``rd_id[5:4]`` are constant 0 again                     found ``rd_id[4]`` and ``rd_id[5]``,
                                                                              listed as constant outputs, held in
                                                                              registers
``514e861``  a walk's read is not offered while a fill under its index still  the testbench's case discarded_fill_gaps:
             has beats to come                                                with 4 to 6 idle cycles between beats, a
                                                                              rerun walk read again under its rd_id
                                                                              before the last beat of its discarded
                                                                              fill (R57 in the Design review record)
``d76d950``  the read and re-issue offers go round robin from the walk that   the testbench's case slow_read_port: at
             each served last, and ``rd_ready`` still chooses last            4% rd_ready a walk at a high index sent
                                                                              no read in 60,000 cycles (R58)
``ceda4ab``  ``TRACKER_DEPTH`` 32; the late selects keep ``rd_id[5]``         the requirements ask for 32 walks (R61)
             constant
``247c9ce``  STATUS.busy counts the registered register write                 test=config: a STATUS read in the data
                                                                              phase of a register write returned busy =
                                                                              0 (R60)
``357ce71``  a response that a shootdown read takes from L5 is marked into    the testbench's case snoop_new_line: the
             L6 and taken by no other read                                    snoop of a line just filled sent a bit of
                                                                              the line that it evicted (R59)
===========  ===============================================================  =========================================

The last changes to ``rtl/`` are release 1.5's five, the last rows of the table, which run 48 builds and signs off (runs 43 and 45 stopped at global route); before them, ``1fb00bf`` is built by runs 38 to 41 at 1.176 ns and run 36 at 1.111 ns, and ``39f7132`` by run 35 at 1.111 ns.
Release 1.4 keeps ``1fb00bf`` at 1.176 ns: ``make period-paths`` reads release 1.3's tree-stage database (run 32) at -46.4 ps at SS on ``rd_ready`` to the tracker's read address, 110 endpoints, and run 38's, of ``1fb00bf``, at +2.1 ps on that class and -0.3 ps at worst (run 38's record, section The RTL at 1.176 ns).
Its synthesized netlist ties ``rd_id[4]``, ``rd_id[5]`` and ``rd_addr[6:0]`` through buffers to one tie cell in the tracker, as release 1.3's does; at a depth of 32, ``rd_id[4]`` is used and only ``rd_id[5]`` and ``rd_addr[6:0]`` are tied, which the structure check's allow list expects.
``scripts/rtl_equiv.sh`` proves the tracker of ``1fb00bf`` and of release 1.4 (``make rtl-equiv`` runs it on ``e359124``'s tracker) equal to release 1.3's, register by register over three cycles, and its drain choice equal to release 1.3's for every row set and turn, and the register that holds the turn decoded loads the decode of the row after the candidate at the edges where release 1.3's turn register loads that row.
Before it, the last change is ``15043d0``, which runs 30 and 32 build (run 32 is release 1.3), on top of ``0504b83``, which changes what the shootdown port sends; ``a6f57c1`` is built by runs 19 to 28; runs 17 and 18 build ``4cf40a0``, run 16 builds ``5dcaa4f``, runs 14 and 15 build ``c60a5a5``, whose logic ``5dcaa4f`` keeps (run 15's final sign-off compares ``5dcaa4f``'s RTL with run 15's netlist), run 13 builds ``f020e95`` and run 12 builds ``09b8599``.
The changes up to ``a6f57c1`` are meant to keep every cycle at the ports; the bench passes on each with the same figures (16 of 16 bench items, hit latency at most 6 cycles, shootdown latency at most 5, 48 imprecise shootdowns).
``0504b83`` keeps the latencies and changes the masks that the shootdown port sends, with 0 imprecise shootdowns on the workload run, and ``15043d0`` keeps every cycle of ``0504b83`` at the ports.
