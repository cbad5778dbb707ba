=========================
Mutants and their answers
=========================

The mutants check of ``signoff run signoff/pwc.toml --only design,bench,coverage,mutants`` draws 30 mutants over all modules and 20 in control logic, and runs every bench run on each.
The draw follows the RTL, so a change to the RTL draws other mutants.

Release 1.5's RTL and testbench
===============================

With the RTL of release 1.5 (a tracker of 32 walks, reads held until a fill's last beat, round-robin read and re-issue offers, the taken mark of a shootdown read's responses and STATUS.busy over a register write) and the testbench with its four new directed cases and the ``rd_id`` monitor, CI's check on a clean checkout of ``161d8b0`` left three survivors, in 349 s on 8 threads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 349 s
           note: survivor 26 (all): rtl/pwc_dep.sv:572: g_entry[0].u_entry_match.rst_sync_n stuck at 1 in '!rst_sync_n', in the logic of u_dep.drain_slot_group
           note: survivor 98 (control): rtl/pwc_cfg_sync.sv:182: u_cfg_sync.count_deliver stuck at 1 as the condition of 'if (count_deliver) begin', in the logic of u_cfg_sync.count_value
           note: survivor 107 (control): rtl/pwc_dep.sv:266: u_dep.l5_imprecise_next stuck at 0 in 'if (!rst_sync_n || flush_clear) begin', in the logic of u_dep.l6_imprecise

The draw catches 29 of 30 and 18 of 20, with 2 mutants of the all-modules draw proved equivalent and replaced.
The three survivors are release 1.4's 25, 98 and 108 (below), renumbered by the new draw, with the status line of ``pwc_cfg_sync`` one line lower; their arguments hold, since none of the changes touches the drain's group registers' reset, the count delivery of the configuration transfer or the L6 row's imprecise flag.
With release 1.4's testbench, the tracker's changes alone drew two more survivors, a re-issue offer held one cycle too long (``reissue_offer_walk != walk`` stuck at 0) and dependency row 127's load, and the dependency unit's change alone drew the taken mark stuck at 0, which also survived.
Those were other draws, of other RTL, and whether the combined RTL's draw holds the same three mutants was not checked; none of its survivors is among them.

RTL of ``1fb00bf`` at 1.176 ns
==============================

With ``clk`` back at 1.176 ns in the design file (``6eb8fea``), ``make bench``'s check (``signoff run signoff/pwc.toml --only lock,design,bench,coverage,mutants``) on the RTL of ``1fb00bf`` (the tracker's late select and the drain's turn held decoded) and the locked bench left three survivors, in 333 s on 4 threads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 333 s
           note: survivor 25 (all): rtl/pwc_dep.sv:572: g_entry[0].u_entry_match.rst_sync_n stuck at 1 in '!rst_sync_n', in the logic of u_dep.drain_slot_group
           note: survivor 98 (control): rtl/pwc_cfg_sync.sv:181: u_cfg_sync.count_deliver stuck at 1 as the condition of 'if (count_deliver) begin', in the logic of u_cfg_sync.count_value
           note: survivor 108 (control): rtl/pwc_dep.sv:266: u_dep.l5_imprecise_next stuck at 0 in 'if (!rst_sync_n || flush_clear) begin', in the logic of u_dep.l6_imprecise

=============  ======================  ======================  ===============================
Draw           Release 1.3 (run 32)    ``1fb00bf``, 1.176 ns   Proved equivalent and replaced
=============  ======================  ======================  ===============================
all modules    29 of 30                29 of 30                3
control logic  18 of 20                18 of 20                0
=============  ======================  ======================  ===============================

The three survivors are release 1.3's survivors 25, 98 and 108 of ``15043d0`` below, the drain's group registers without their reset (``drain_slot_group``, line 572 here and 546 in release 1.3, since the decoded turn added lines above it; survivor 108 moved from line 261 to 266), the configuration transfer's count delivery and the L6 row's imprecise flag; their arguments hold, since ``39f7132`` and ``1fb00bf`` touch neither the drain's group registers' reset nor the configuration transfer nor the L6 row's imprecise flag.
The three mutants that test=random missed at 1.111 ns (section Bench at 1.111 ns) are caught again at 1.176 ns, so the locked bench has no listed miss at the released period.
The sign-off run of run 41, release 1.4's build, drew the same mutants and left the same three survivors, 29 of 30 and 18 of 20 (1,159 s on 8 threads).

Bench at 1.111 ns
=================

With ``clk`` at 1.111 ns in the design file (``849c8a0``), ``make bench`` on release 1.3's RTL (``15043d0``) drew the same 30 and 20 mutants as run 32, and three that test=random caught at 1.176 ns survived, in 385 s on 8 threads:

.. code-block:: text

           note: survivor 16 (all): rtl/pwc_tracker.sv:390: 'address_valid[walk]' stuck at 0, in the logic of u_tracker.match_secondary
           note: survivor 103 (control): rtl/pwc_dep.sv:434: 'l6_row == 8'(row)' stuck at 0, in the logic of u_dep.g_row[127].row_load
           note: survivor 109 (control): rtl/pwc_dep.sv:434: 'l6_row == 8'(row)' inverted, in the logic of u_dep.g_row[118].row_load

=============  ======================  ======================  ===============================
Draw           Caught at 1.176 ns      Caught at 1.111 ns      Proved equivalent and replaced
=============  ======================  ======================  ===============================
all modules    29 of 30                28 of 30                3
control logic  18 of 20                16 of 20                0
=============  ======================  ======================  ===============================

Run 32's check caught survivor 16 in test=random with seed 2, and survivors 103 and 109 in test=random with seed 1.
The random runs draw their requests, snoops and fills cycle by cycle, and with the core clock at 1.111 ns against the fabric clock's 2.5 ns their traffic falls on other cycles, so neither run meets these three mutants any more.
None of the three is equivalent:

* Survivor 16 keeps every snoop from matching a walk's secondary group, so a walk that searches, reads or fills its secondary group is not run again when a snoop hits that group, and can answer with a translation that the snoop removed.
  A later bench needs a directed case that snoops a walk's secondary group while the walk searches it, and checks that the walk runs again.
* Survivor 103 keeps dependency row 127 from storing the groups of its responses, and survivor 109 stores every other row's groups in row 118 and none of its own, so a shootdown of such a row sends a wrong mask.
  A later bench needs a directed case that gives rows 118 and 127 a group, gives other rows groups while they wait, and checks both rows' shootdown masks exactly.

The bench is locked for the 900 MHz grade, so no case is added, and the RTL is not changed for them; the README and the release notes list the three as misses of the bench.
The RTL of ``39f7132`` (the tracker's late select and the drain's turn held decoded) drew a set that differs from this one in four mutants, those in the changed code, and left the same six survivors, the tracker's numbered 0 instead of 16, in 324 s on 8 threads: 28 of 30 and 16 of 20.
Survivors 25, 98 and 108 are those of ``15043d0`` below, whose arguments hold.

RTL of ``15043d0``
==================

The RTL of ``15043d0`` takes full dependency rows first and gives two spare slots to the groups that would flag a full row (the Specification, section Dependency bits), so the draw changed in ``pwc_dep``.
With the bench of ``302f237`` and ``c8b20c0`` the check left survivors 23 and 24 in the drain order, besides survivor 25 (survivor 21 below) and the control draw's 98 and 108:

.. code-block:: text

           note: survivor 23 (all): rtl/pwc_dep.sv:79: bit 1 of slot_valid[row] stuck at 1 in '&slot_valid[row]', in the logic of u_dep.row_full
           note: survivor 24 (all): rtl/pwc_dep.sv:99: bit 0 of a constant inverted in '4'(index) > turn[7:4]', in the logic of u_dep.turn_choice

Survivor 23 counts row 173 as full while it holds one group, and survivor 24 never sees block 1 (rows 16 to 31) as ahead of the pointer in the choice in turn.
Either changes only the order of drains, and a drain order shows at the ports only when it holds a full row off until its fifth new group flags it.
The directed case ``dependency_drain_order`` of ``a2c854e`` builds exactly that: a burst of 8 or 12 new groups on one line, one group on another line placed where the mutant drains it first, and a snoop hit that holds the drain off for a cycle, with the first line's mask checked exactly.
Each of its seven scenarios was found by sweeping the burst, the second line's place and the snoop's cycle on scratch copies of the RTL with each mutation, and the design passes every one.
With it the check caught both, in 205 s on 6 threads:

=============  =================  ===============================
Draw           Caught             Proved equivalent and replaced
=============  =================  ===============================
all modules    29 of 30           3
control logic  18 of 20           0
=============  =================  ===============================

Survivor 25 is survivor 21 of ``a6f57c1`` below, the drain's group registers without their reset, and survivors 98 and 108 are survivors 97 and 107 of ``a6f57c1``; their arguments hold, since the change touches neither the drain's group registers' reset nor the configuration transfer nor the L6 row's imprecise flag.
The scenarios rest on exact cycle timing of back-to-back hits and the snoop, so a change to the pipeline's timing can move them off the cycle that matters, and the case would then need its sweep again.

RTL of ``a6f57c1``
==================

On the RTL of ``a6f57c1``, which registers the merged row's pending slots in the drain and S3 registers and decodes them after the edge (it replaces the three row selects of ``4cf40a0`` below), ``make bench`` (the check with the bench of ``3d3e0bf``) left one new survivor in the all-modules draw and the same two in the control draw, in 179 s on 8 threads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 179 s
           note: survivor 21 (all): rtl/pwc_dep.sv:437: g_entry[0].u_entry_match.rst_sync_n stuck at 1 in '!rst_sync_n', in the logic of u_dep.drain_slot_group
           note: survivor 97 (control): rtl/pwc_cfg_sync.sv:181: u_cfg_sync.count_deliver stuck at 1 as the condition of 'if (count_deliver) begin', in the logic of u_cfg_sync.count_value
           note: survivor 107 (control): rtl/pwc_dep.sv:230: u_dep.l5_imprecise_next stuck at 0 in 'if (!rst_sync_n || flush_clear) begin', in the logic of u_dep.l6_imprecise

=============  =================  ===============================
Draw           Caught             Proved equivalent and replaced
=============  =================  ===============================
all modules    29 of 30           3
control logic  18 of 20           0
=============  =================  ===============================

The sign-off runs of runs 19 and 21, on 8 threads, drew the same mutants and left the same three survivors (1,078 s and 1,036 s).
Survivors 97 and 107 are those of ``c60a5a5`` below (107 sixteen lines further down), and the arguments under Survivor 98 and Survivor 106 hold for them, since the change touches neither the configuration transfer nor the L6 row's imprecise flag.

Survivor 21
-----------

The mutant keeps the core reset from clearing the drain's group registers, ``drain_slot_group``; a flush still clears them, and the reset still clears their valid bits, ``drain_slot_valid``.
It changes nothing at the ports, for these reasons:

#. The drain's mask, ``drain_merge``, takes a slot's group only where that slot's valid bit is set.
#. The reset clears both valid bits, and a valid bit is set only at the edge where a drain starts, which loads both groups at that edge.
#. So between the reset and that edge no group register is read, and after it the groups are those that the design loads.

This is argued here, not proven: the check's equivalence proof did not settle it, since it needs the valid bits' invariant over cycles.
The bench cannot catch the mutant, so no test is added for it, and the RTL is not changed for it.

RTL of ``4cf40a0``
==================

On the RTL of ``4cf40a0``, which gave each row that a merge can take a row select of its own (``a6f57c1`` replaced it), ``make bench`` (the check with the bench of ``3d3e0bf``) left the same two survivors in the control draw, in 198 s on 8 threads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 198 s
           note: survivor 97 (control): rtl/pwc_cfg_sync.sv:181: u_cfg_sync.count_deliver stuck at 1 as the condition of 'if (count_deliver) begin', in the logic of u_cfg_sync.count_value
           note: survivor 107 (control): rtl/pwc_dep.sv:231: u_dep.l5_imprecise_next stuck at 0 in 'if (!rst_sync_n || flush_clear) begin', in the logic of u_dep.l6_imprecise

=============  =================  ===============================
Draw           Caught             Proved equivalent and replaced
=============  =================  ===============================
all modules    30 of 30           3
control logic  18 of 20           0
=============  =================  ===============================

Survivor 107 is the mutation of survivor 107 of ``c60a5a5`` below, 17 lines further down, and survivor 97 is unchanged; the arguments under Survivor 98 and Survivor 106 hold for them, since the change touches neither the configuration transfer nor the L6 row's imprecise flag.
No mutant of this draw falls in the three new row selects or the choice among their masks.

RTL of ``c60a5a5``
==================

On the RTL of ``c60a5a5``, which reads the L6 row's groups in two steps, the check with the bench of ``0ee296a`` left one new survivor in the all-modules draw, in 291 s on 3 threads:

.. code-block:: text

           note: survivor 29 (all): rtl/pwc_dep.sv:245: 'l6_row == {l4_row[7:2], 2'(way)}' stuck at 0 in 'l6_found && l6_row == {l4_row[7:2], 2'(way)}', in the logic of u_dep.l5_way_groups

No bench case needed the first step's pass-through, which hands the group of a response in L6 to a lookup of the same row two cycles behind it.
The bench case ``dependency_read_ahead`` of ``3d3e0bf`` sends lookups of one row one, two and three cycles apart, with lookups of other rows between, and checks each row's shootdown mask exactly.
With it the check caught survivor 29 in the directed run, which read a lost group at the two-cycle spacing (5 wrong masks, such as 0x500 for 0x700), in 252 s on 3 threads:

=============  =================  ===============================
Draw           Caught             Proved equivalent and replaced
=============  =================  ===============================
all modules    30 of 30           3
control logic  18 of 20           0
=============  =================  ===============================

The two survivors of the control draw are survivors 97 and 107, whose mutations are those of survivors 97 and 106 of ``09b8599`` below; the arguments under Survivor 98 and Survivor 106 hold for them unchanged, since the change touches neither the configuration transfer nor the L6 row's imprecise flag.
The sign-off runs of runs 14 and 15, on 8 threads with the bench of ``3d3e0bf``, caught 30 of 30 and 18 of 20 with the same two survivors (989 s and 1,037 s).
The case catches survivor 29 only when the drain has not taken the row between the two lookups, which the ports cannot show; in this draw that held for 2 of 16 lines in one round and 3 of 16 in another.

RTL of ``f020e95``
==================

On the RTL of ``f020e95``, which forms the shootdown mask's found flag in the dependency unit, run 13's sign-off left three survivors, numbered 97, 107 and 109, with the same mutations as survivors 97, 106 and 108 of the draw below one line further down, in 1,027 s on 8 threads: 30 of 30 caught over all modules and 17 of 20 in control logic, with 3 proved equivalent and replaced.
The arguments below for survivors 97 (98 in the first draw), 106 and 108 hold for them unchanged, since the change touches neither the configuration transfer nor the rows' pending slots and groups.

RTL of ``09b8599``
==================

On the RTL of ``09b8599``, which reads the L6 row's pending slots and imprecise flag one cycle ahead, the check left three survivors, all in the control draw, in 304 s on 4 threads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 304 s
           note: survivor 97 (control): rtl/pwc_cfg_sync.sv:181: u_cfg_sync.count_deliver stuck at 1 as the condition of 'if (count_deliver) begin', in the logic of u_cfg_sync.count_value
           note: survivor 106 (control): rtl/pwc_dep.sv:211: u_dep.l5_imprecise_next stuck at 0 in 'if (!rst_sync_n || flush_clear) begin', in the logic of u_dep.l6_imprecise
           note: survivor 108 (control): rtl/pwc_dep.sv:289: u_select.l6_found stuck at 1 in 'l6_found & (l6_row == 8'(row))', in the logic of u_dep.g_row[128].row_load

=============  =================  ===============================
Draw           Caught             Proved equivalent and replaced
=============  =================  ===============================
all modules    30 of 30           3
control logic  17 of 20           0
=============  =================  ===============================

Survivor 97 is the mutant that the earlier draw numbered 98, and the argument under Survivor 98 below holds for it unchanged.
Survivors 106 and 108 change nothing that any legal input can show at the ports, for the reasons below, so no test can catch them and the RTL is not changed for them.
Both are argued here, not proven.

Survivor 106, the L6 row never seen as imprecise
------------------------------------------------

The mutation holds ``l6_imprecise`` at 0, so the push decision in L6 ignores the row's imprecise flag, and a response to a flagged row takes a free slot of the row, or sets the flag again when no slot is free.
The flags themselves, ``imprecise``, are unchanged, and with them every shootdown mask, as follows.

#. A row's flag falls only at a shootdown read of the row or at a fill's clear of the row.
   A fill puts a new line into a row only after the row's old line was evicted or invalidated, and both read the row for a shootdown first, so every flagged row is read for a shootdown before its flag falls.
#. That shootdown read takes ``s3_imprecise`` from the flag and sends all 64 bits, whatever the slots and the macro row hold.
   It frees the row's slots at the same edge, and cancels a drain of the row that has read but not written.
#. The extra slots of the mutant can reach the macro row only through a drain before that read.
   After the read, the row is spent until a fill clears it (a snoop), or the fill's clear is already on its way (an eviction), and in both cases a later shootdown read of the row takes the macro row as zero until the fill's zero write.
   So no shootdown after the read shows the extra groups.
#. The extra drains use the macro port only when no shootdown read or clear wants it, and lookups never read the macro, so no shootdown, clear or response is delayed.

Survivor 108, row 128 loaded on every response stage
----------------------------------------------------

The mutation opens the group registers of row 128 in every cycle where ``l6_row`` is 128, not only when a found response of that row is in L6.
In the extra cycles the row loads ``push_groups``: the response stage's group in the free slot that a push would take, and ``l6_groups`` in the other slots.

#. A free slot's group is read only after a push has made the slot valid, and that push writes the slot's group at the same edge, so the group written into the free slot changes nothing.
#. ``l6_groups`` is loaded at every edge from the groups of row ``l5_row``, and from ``push_groups`` when a found response in L6 writes that same row, so between edges it holds the groups of row ``l6_row`` in every valid slot.
   The mutant's extra loads write ``l6_groups`` back into the valid slots and so change no valid slot, which keeps that true.
#. The one edge where ``l6_row`` does not follow ``l5_row`` is in reset, which forces ``l6_row`` to 0, opens every row's gate and clears every slot.

The valid groups of row 128 are therefore the same in both designs in every cycle, and with them every merge, drain and shootdown mask.

RTL of ``2d2323b``
==================

On the frozen RTL of ``2d2323b`` with the bench of ``489ab36`` it left three survivors, in 356 s on 3 threads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 356 s
           note: survivor 23 (all): rtl/pwc_dep.sv:53: bit 1 of 'slot_valid[row]' stuck at 1, in the logic of u_dep.block_pending (Yosys's $memrd_v2, pin DATA, bit 1 of 2)
           note: survivor 98 (control): rtl/pwc_cfg_sync.sv:181: u_cfg_sync.count_deliver stuck at 1 as the condition of 'if (count_deliver) begin', in the logic of u_cfg_sync.count_value
           note: survivor 108 (control): rtl/pwc_dep.sv:243: u_select.l6_found stuck at 1 in 'l6_found & (l6_row == 8'(row))', in the logic of u_dep.g_row[128].row_load

Survivor 23 now fails a bench run.
Survivors 98 and 108 change nothing that any legal input can show at the ports, for the reasons below, so no test can catch them and the RTL is not changed for them.

======================  ====================  =====================================
Draw                    Bench of ``489ab36``  Bench with ``r22_two_snoops_one_line``
======================  ====================  =====================================
all modules             29 of 30 caught       30 of 30 caught
control logic           18 of 20 caught       18 of 20 caught
======================  ====================  =====================================

Both runs also proved three mutants of the draw over all modules equivalent and replaced them, as sign-off does.
The run with the new case took 318 s, and survivor 23 was caught by bench run ``test=directed``.

Survivor 23, a row that always seems pending
--------------------------------------------

The mutated bit is the pending flag of row 199 (0xC7, set 49, way 3) as the drain sees it, so the drain visits that row on every round of its pointer, whether or not a response waits for it.
A visit that merges nothing reads the row and writes it back unchanged, which no output shows, so the earlier runs passed.

The visit shows when the line of row 199 has been hit by a snoop and a second snoop to the line arrives before the first one's invalidate writes the tags.
The row is then spent, so the second snoop's shootdown read takes nothing from the macro row.
A drain that has read the row but not yet written it back is cancelled by that shootdown read, and its read data, the line's old bits, go into the mask.
The second shootdown therefore repeats the bits that the first one carried.

Case ``r22_two_snoops_one_line`` of bench run ``test=directed`` puts the line under test in each way of set 49 in turn and compares every mask with the set groups that the line owes.
On a copy of the RTL with the mutation written in, it fails with way 3:

.. code-block:: text

   [65810] ERROR shootdown mask 0000000080402000 repeats bits 0000000080402000 that the last shootdown of group 1992327f87b8af1 carried
   [65877] ERROR r22 way 3 offset 2: second shootdown mask 0000000080402000, expected 0000000000000000

The first line comes from the reference model, which no longer lets a second snoop repeat the first one's bits in any run, and the second from the case.

Survivor 98, the counter value loaded in every cycle
----------------------------------------------------

The mutation loads ``count_value`` and ``count_error`` from ``result_value`` and ``result_error`` at every ``hclk`` edge, instead of only at the edge where ``count_deliver`` is high.
It changes nothing at the ports, as follows.

#. ``count_value`` reaches a port only through ``hrdata``, while ``read_select`` is ``READ_COUNTER``.
   That select is set at the edge after ``count_done`` and cleared at the next edge, either by the next transfer or by the idle arm that follows a completed data phase, so ``hrdata`` shows ``count_value`` for exactly one cycle: the cycle that starts one edge after the edge D where ``count_deliver`` was high.
#. ``count_error`` is read only in the wait state, in the cycle where ``count_done`` is high, which is the cycle that starts at D.
#. Both designs load the same value at D.
   The mutant also loads at D + 1, so it differs from the design only if ``result_value`` or ``result_error`` changed between D and D + 1.
#. These change only at a ``clk`` edge with ``count_capture``, that is, at a rise of the synchronized ``count_request``.
   ``count_request`` was high from the launch of this read until D, where it falls, and the next rise needs a new launch, which waits until ``count_ack_sync`` has fallen after the round trip through both synchronizers, several ``hclk`` cycles after D.
   The capture of this read came before its own acknowledge, so no capture can fall between D and D + 1.
#. A read that the slave gave up on (``rst_n`` while it waited) still completes its handshake and changes ``result_value`` without a delivery.
   The mutant then holds the new value in ``count_value``, but ``read_select`` is not ``READ_COUNTER`` in those cycles, and the next read launches only after that handshake has ended, so point 4 holds for it.
#. After ``hresetn``, a request cut short can still be captured on ``clk``, and the settle of ``pwc_cfg_sync`` keeps the next launch back until its acknowledge would have arrived.
   While that holds, every delivery answers its own capture and point 4 holds.
   It holds at the specified clocks, and at every clock ratio for which the settle covers the acknowledge's round trip, as the Specification's rule on the clock ratio of the configuration transfer states.
   If the settle were too short for the clocks, a stale acknowledge could deliver a read whose own capture lands at D or D + 1, and only then would the mutant show another value than the design, and the design's value would be wrong as well.

Survivor 108, row 128 loaded on every response stage
----------------------------------------------------

The mutation opens the group registers of row 128 in every cycle where ``l6_row`` is 128, not only when a found response of that row is in L6.
In the extra cycles no response pushes, so the row loads ``push_groups``, which is then ``l6_groups``.
It changes nothing at the ports, because ``l6_groups`` is always the row's own groups in those cycles:

#. ``l6_groups`` is loaded at every edge, without a gate, from the groups of row ``l5_row``, and ``l6_row`` is loaded at every edge from ``l5_row``.
   Between edges, ``l6_groups`` therefore holds the groups that row ``l6_row`` had one edge before.
#. Those groups can have changed at that edge only by a push into row ``l6_row`` = ``l5_row``, which ``l6_groups`` takes in directly (the pass-through of the read-ahead).
   So while ``l6_row`` is 128, ``l6_groups`` equals the current groups of row 128, and the mutant writes them back unchanged.
#. The one edge where ``l6_row`` does not follow ``l5_row`` is in reset, which forces ``l6_row`` to 0.
   That concerns row 0 only, and in reset every row's gate is open and every slot is cleared anyway.

The groups of row 128 are therefore the same in both designs in every cycle, and with them every merge, drain and shootdown mask.
Sign-off's proof did not settle it within its time limit, probably because it must follow the 512 group registers of all 256 rows.
