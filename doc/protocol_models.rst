===============
Protocol models
===============

The snoop, fill and dependency rules of Zipaquira-PWC are checked in two Rumur models before the RTL of the tracker, array pipeline, snoop and dependency units.
The message model follows walks, snoops, fills, shootdowns, enable and the L2 TLB's copies as atomic steps.
The pipeline model follows the array slot, the duplicate tag probe and the dependency macro cycle by cycle, with every table that the Specification names.
Both run at the smallest size at which requests collide: two walks, two lines and one set of one way, so that every fill of a new line evicts.

Running the models
==================

You need the Debian package ``rumur`` and gcc.
From the top of the checkout, run::

   make model

Each model is turned into a C checker, compiled with ``-O2 -mcx16`` and run on two threads with a time-out of 300 s.
The target prints the states explored and the run time of each model and fails if a checker reports an error, times out or prints no verdict.
Logs and error traces are written to ``build/model``.

Each model has switches that turn off one fix.
To see every check fail on a design that lacks its fix, run::

   make model-faults

This target passes only when every variant ends in an error trace.

Results
=======

These figures come from one run of both targets on the project's build machine.

==============  ===========  ============  ========  ==========
Model           State size   States        Rules     Run time
==============  ===========  ============  ========  ==========
message model   104 bits     2,010,978     11.4 M    74 s
pipeline model  298 bits     1,184,637     3.0 M     210 s
==============  ===========  ============  ========  ==========

The pipeline model spends about 56 s on the search and the rest on the liveness proof, so the whole of ``make model`` takes about five minutes.

====================================  ==============  ==============================================  ==========  =======
Switch turned off                     Model           Check that fails                                States      Time
====================================  ==============  ==============================================  ==========  =======
``COVER_SENT_RESPONSES``              message model   every response in flight is covered             887         0 s
``ENABLE_SHOOTDOWN``                  message model   every response in flight is covered             1,332       0 s
``CHECK_NEWEST_ROW``                  pipeline model  stale L2 TLB copies have a snoop in flight      170,333     6 s
``CAPTURE_PIPELINE``                  pipeline model  line leaves without the shootdown it owes       31,029      1 s
``CLEAR_BYPASS``                      pipeline model  shootdown holds a group that its line did not   170,232     6 s
                                                      supply
``SKIP_SNOOPED_VICTIM``               pipeline model  shootdown holds a group that its line did not   224,904     9 s
                                                      supply
====================================  ==============  ==============================================  ==========  =======

Each error trace is reproduced in the testbench by the directed case named ``model_`` and the switch in lower case, for example ``model_clear_bypass``.

What the models check
=====================

Both models check four kinds of property.

Ownership
   A fill arrives only for a walk that waits for it, each walk owns at most one read, one slot has one user per cycle, and the tag and duplicate tag rows always agree.
   The data row read at L4 belongs to the line whose tag the lookup hit.
Data
   No response built from a snooped line leaves two or more cycles after the snoop's acceptance edge.
   Every L2 TLB copy is covered by a dependency bit, a queued update, a response in the pipeline, an imprecise flag or a shootdown, and a stale copy exists only while its snoop is in flight.
   Every shootdown holds each group that its line supplied since its last shootdown, and no other group unless the line is imprecise.
Order
   A rerun walk never responds with the data it held, and the victim read never falls in the cycle of a snoop's dependency read.
Deadlock
   From every state, each walk can still finish (a Rumur liveness property).

Entry contents are not modelled, so the entry compare at L5 is a free choice.
A line's content changes when its snoop reaches S1, and ghost flags mark every copy of the old content in the arrays, the pipeline, the fill path and the L2 TLB.

Message model
=============

The model holds two walks, each with its primary and secondary group, the read and fill of each walk, one cached line, its dependency row, update queue and imprecise flag, one snoop and one shootdown in flight, one response in flight for each walk, the enable, and the L2 TLB's copies by group and line.
A walk's L2 group is its own index.
A store marks the old content and queues its snoop, which the block takes in one step.
That step reruns every walk that searched the line, invalidates it and sends its shootdown.
An eviction sends the responses that hit the victim before its shootdown, as the pipeline's timing guarantees.
The L2 TLB drops a response that is still being installed when a shootdown covers its group.

It leaves out cycle timing, fill beats, the tag invalidation (one step), resets and configuration transfers.

Pipeline model
==============

One rule is one clock edge.
Its inputs are a request and its primary group, a snoop and its line, a read that the fabric answers, one grant of an array slot, and the entry compare.
The model holds:

* walk states, group phase, rerun flags and read data
* L0 and L1, and the slot records of L2 to L6
* slot and probe reservations for the next three edges
* snoop stages S0 to S4, the pending invalidate, the mask register and the shootdown port
* tag row, duplicate tag row and data row
* dependency row, update queue of depth one, imprecise flag, drain in progress and pending row clear
* eviction stages from the tag write to the mask
* L2 TLB copies by group and line

Idle fields are undefined so that equal states compare equal.

Timing that the model fixes
---------------------------

A grant at edge D reserves a slot at D+3.
A fill's first probe is at D+2, and its slot, second probe and tag write are at T = D+3.
Its data rows are written at T+2, the victim row is read at T+2, the mask is registered at T+3 and the shootdown leaves at T+4.
Secondary lookups, replays and invalidates use the same slot timing, and an invalidate's probe is at D+3.
A request is accepted only when no grant holds its L2 edge, and a snoop only when no grant holds its S1 edge.
Fills are at least four cycles apart, because a fill is four beats on one port.

A found response pushes its update at the edge after L6.
A shootdown read at edge R takes the queued updates and the responses in L5 and L6 at R+1, and those responses then push nothing.
The dependency macro serves, in order, the S3 read, the victim read, a drain write already started, a pending row clear and a new drain read.
A drain does not start while a clear is pending.
The row clear can take place from T+3 after an eviction, or from T+1 when the fill evicted nothing.
A shootdown read clears the row's imprecise flag.

A snoop compares its line with every walk from L1 on at its S1 edge.
A snoop that hits keeps comparing at every edge until its invalidate writes the tag rows.
A walk in L0 is not compared, which is safe because the tag rows and the duplicate tag row change at the same edge.
A rerun flag is cleared when the walk's next lookup reads the tag, unless a compare sets it at that same edge.
A rerun walk with a read outstanding waits for its fill, which writes nothing, and then replays a lookup.
A fill decides whether its group is already present, and which line it evicts, from the newest tag row at its tag write.

The grant order between the invalidate, fills and re-issues is left free, so the model passes under any fixed priority.

What it leaves out
------------------

The pipeline model has no enable, disable or reset.
It allows one snoop in flight, so two snoops to one line, the depth of the pending invalidate queue and ``snp_ready`` for a full queue are not checked.
A fill is one event, the read request is issued at L3 without a handshake, and not-found responses leave no state.
One set of one way leaves out the victim choice and other rows, and two L2 groups stand for 64.

Findings
========

Two faults of the dependency rules were found, each with a fix that the pipeline model passes.

A snoop hit on line V and a fill that evicts V can overlap.
For example, the snoop's S1 is at T-2 and its shootdown leaves at T+2 with V's groups.
The fill's victim read at T+2 then reads the same macro row, which a shootdown read does not clear, and the eviction shootdown sends those groups again.
The mask then holds groups that a shootdown of the line already carried.
The fix (``SKIP_SNOOPED_VICTIM``) skips the victim read of a line that has a snoop hit in flight, from S1 until its invalidate, because the snoop's shootdown covers every response of that line.

A snoop hit on the new line of a fill can read the dependency row before that row is cleared.
For example, the fill writes line N at T and evicts V, and a snoop to N reaches S1 at T+1.
Its S3 read at T+3 has priority over N's row clear and returns V's bits, so N's shootdown carries V's groups.
The fix (``CLEAR_BYPASS``) makes a shootdown read of a row whose clear is pending take the macro row as zero.

Neither fault leaves a stale translation, because the extra groups only invalidate more of the L2 TLB than needed.
Both break the exact mask that the Interface document specifies, so the testbench's exact check would fail on RTL without the fixes.

The switches ``CHECK_NEWEST_ROW``, ``CAPTURE_PIPELINE``, ``ENABLE_SHOOTDOWN`` and ``COVER_SENT_RESPONSES`` turn off the design review's fixes R3, R1 and R9 and the rule that a shootdown covers a response still being installed.
Each variant fails, which shows that the models detect these faults.
The assertion that the S3 read and the victim read never meet (R11) holds in every state.
