=========================
Zipaquira-PWC interface
=========================

This document gives everything that you see at the ports and registers of ``pwc``: the ports, the field layouts of requests, responses and page-table entries, the hash, the AHB-Lite register map, the handshakes and the outcome wherever two requests meet on one address or resource.
It is written so that you can verify the block from it.
How the block produces these results is in the Specification.

Parameter
=========

=================  =======  =========  =================================================
Name               Default  Legal      Meaning
=================  =======  =========  =================================================
``TRACKER_DEPTH``  32       16 to 48   walks held at once, each named by a 6-bit index
=================  =======  =========  =================================================

Ports
=====

Every port except the AHB-Lite slave is on ``clk`` and is reset by ``rst_n``.
The requester, the L2 TLB and the fabric interface on ``clk`` must be reset by the same ``rst_n``.

Clocks, resets and test
-----------------------

==============  ===  =====  =====================================================================
Port            Dir  Width  Meaning
==============  ===  =====  =====================================================================
``clk``         in   1      core clock, 1.176 ns (850 MHz)
``rst_n``       in   1      core reset, active low, asserted asynchronously
``hclk``        in   1      fabric clock, 2.5 ns, asynchronous to ``clk``
``hresetn``     in   1      AHB-Lite reset, active low, synchronous to ``hclk``
``scan_en``     in   1      scan shift enable
``test_mode``   in   1      test mode, in which the synchronized core reset follows ``rst_n``
``scan_in``     in   16     scan chain inputs
``scan_out``    out  16     scan chain outputs
==============  ===  =====  =====================================================================

In the RTL, ``scan_in`` is read by nothing and ``scan_out`` is tied low.
The chains are inserted and stitched in the flow.

Core side (clk)
---------------

=============  ===  =====  ===============================================================
Port           Dir  Width  Meaning
=============  ===  =====  ===============================================================
``req_valid``  in   1      walk request valid
``req_ready``  out  1      walk request ready
``req_data``   in   128    request fields
``rsp_valid``  out  1      response valid for one cycle, with no ready
``rsp_data``   out  160    response fields
``sd_valid``   out  1      shootdown valid for one cycle, with no ready
``sd_mask``    out  64     L2 TLB set groups to invalidate
=============  ===  =====  ===============================================================

Fabric side (clk)
-----------------

==============  ===  =====  ===============================================================
Port            Dir  Width  Meaning
==============  ===  =====  ===============================================================
``snp_valid``   in   1      snoop valid
``snp_ready``   out  1      snoop ready
``snp_addr``    in   64     address stored to or invalidated (bits 6:0 not read)
``rd_valid``    out  1      line read request valid
``rd_ready``    in   1      line read request ready
``rd_id``       out  6      tracker index of the walk that reads
``rd_addr``     out  64     group address (bits 6:0 zero)
``fill_valid``  in   1      fill beat valid
``fill_ready``  out  1      fill beat ready
``fill_id``     in   6      ``rd_id`` of the read that the fill answers
``fill_data``   in   256    one beat, with entry 2k in bits 127:0 and entry 2k+1 in bits 255:128
==============  ===  =====  ===============================================================

AHB-Lite slave (hclk)
---------------------

=============  ===  =====  ===============================================================
Port           Dir  Width  Meaning
=============  ===  =====  ===============================================================
``hsel``       in   1      slave select
``haddr``      in   12     byte address
``htrans``     in   2      transfer type
``hwrite``     in   1      write
``hsize``      in   3      transfer size, of which only 2 (32 bits) is legal
``hwdata``     in   32     write data
``hready``     in   1      previous transfer complete
``hreadyout``  out  1      this slave's transfer complete
``hrdata``     out  32     read data
``hresp``      out  1      0 OKAY, 1 ERROR
=============  ===  =====  ===============================================================

Conventions
===========

Handshakes
----------

A transfer on a valid and ready pair happens at a rising ``clk`` edge where both are high.
A valid, once raised, stays high with its data unchanged until the transfer.
Every ready is driven from a register and is low while the logic behind it is in reset.
``rsp_valid`` and ``sd_valid`` have no ready, so the receiver must take them in any cycle.

Counting
--------

The acceptance edge of a transfer is edge 0.
An output that comes N cycles later is loaded into its register at edge N and is high in the cycle that starts there.
A monitor that samples at rising edges sees it at edge N + 1.

Throughput
----------

The block accepts one request and one snoop in every cycle, except as listed here.

``req_ready`` is low only:

* in a cycle whose array slot a fill, an invalidate, a secondary lookup or a replay takes,
* while every walk of the tracker is in use,
* while the block is disabled,
* during a tag invalidation,
* while a configuration change waits for the walks to finish,
* in reset.

``fill_ready`` is low only from the cycle after the last beat of a kept fill until the edge at which that fill is written, or would be written if it writes nothing, and in reset.
A fill is kept when the walk of its ``fill_id`` still waits for that read and has not been rerun by a snoop.
The beats of any other fill are accepted and ignored.

``snp_ready`` is low only:

* in a cycle whose probe a fill (two probes) or an invalidate (one probe) takes,
* during a tag invalidation,
* in reset.

The workload run reports ``FIGURE lookup_shortfall`` and ``FIGURE snoop_shortfall``, the cycles in which a request or snoop was offered and refused for none of these reasons.
Both must be 0.

Latency
-------

=====================================  ====  =====  ========================================
Path                                   N     Limit  Figure
=====================================  ====  =====  ========================================
request to a primary hit's response    6     8      ``FIGURE hit_latency_max``
snoop hit to its shootdown             5     6      ``FIGURE shootdown_latency_max``
=====================================  ====  =====  ========================================

The hit latency holds for every primary hit that no snoop reran.
Secondary hits, misses and reruns take longer.

Snoop storms
------------

A walk makes no progress while snoops to its group keep arriving, and it finishes within a bound once they stop.
Here a walk is on a group while it searches that group, as its primary group or as its secondary group after its primary group held no match.
While a snoop to the group is offered in every cycle, you see the following:

* The first snoop to a cached line hits, and the snoops accepted in the next five cycles hit it again.
  Each hit takes an invalidate probe, so ``snp_ready`` can be low for up to six cycles after the storm starts.
* Every accepted snoop reruns every walk on the group.
  No response built from the group leaves later than one cycle after the first snoop's acceptance edge, until the storm ends.
* A rerun walk looks its group up again and again.
  Each of these lookups takes an array slot, so ``req_ready`` is low in that cycle.
  Re-issues are offered round robin from the walk last served, so walks on other groups still get their turn, but a few walks on the group can take most lookup slots from new requests for as long as the storm lasts.
* A rerun walk is marked again before its tag stage, so it sends no read.
  A read that it sent before the storm is answered, and that fill is accepted and discarded.

Once the last snoop to the group has been accepted at edge s, every walk has sent its response by edge s + B, where

.. code-block:: text

   B = 2F + 61 + max(F + 3, 11)                 one walk in flight
   B = 2F + 68 + max(F + 3, 11) + 41(n - 1)     n walks in flight, n > 1

Here n is the number of walks in flight at edge s, counting a request accepted after it, and F is the number of cycles from the edge at which the fabric takes a read to the edge at which it delivers the first beat of that fill.
The bound holds while ``rd_ready`` is high, the fabric starts each fill as soon as ``fill_ready`` allows and sends its four beats back to back, and no further request or snoop is accepted.
It follows from the longest path of one walk after its last rerun, in which every step waits for the one before:

==============================================================================  ===============
Step after the last snoop                                                       Cycles
==============================================================================  ===============
the read that counted as sent returns and its fill is discarded, or the         max(F + 3, 11)
lookup pass or kept fill that the walk is in at edge s ends
lookup of the primary group again, tag miss, read taken by the fabric           11
first beat, then the other three                                                F + 3
fill written, lookup replayed, no match in the primary group                    17
lookup of the secondary group, tag miss, read taken by the fabric               11
first beat, then the other three                                                F + 3
fill written, lookup replayed, response                                         16
==============================================================================  ===============

The first step is F + 3 when the walk's read is loaded into ``rd_valid`` as late as edge s + 1, and 11 when a fill that was kept before the walk was rerun is still to be written, which takes longer than a discarded fill when F is below 8.
Each other walk in flight can delay this path by 41 cycles at most, because the walks share one fill port, one array slot a cycle and one address port of the tracker, and each walk has at most one discarded and two kept fills after edge s.
A walk holds the fill port for 5 cycles with a discarded fill and for 11 with a kept one, from its first beat to the write of its data rows, 27 cycles in all.
It takes at most 6 array slots (four lookups and the writes of two fills) and uses the address port at most 8 times (four lookups, two reads and the group addresses of two fills).
The one fill that can be in progress at edge s may instead be kept and then written with nothing, because its walk was rerun after the fill was kept.
That walk holds the fill port for up to 10 cycles after edge s where a discarded fill takes 5, and it takes one more array slot and one more use of the address port, which adds 7 cycles once when n > 1.
The snoop_storm case of bench run test=directed checks every walk at F = 7, with up to 12 walks in flight, against 3F + 63 + 41(n - 1), which is inside B, and the largest time that it measures is well inside that.

Walk requests and responses
===========================

Request
-------

=========  ============  ===================================================================
Bits       Field         Meaning
=========  ============  ===================================================================
5:0        ``id``        the requester's slot, returned unchanged in the response
11:6       ``l2_group``  the L2 TLB set group (0 to 63) that will hold the translation
12         reserved      zero
69:13      ``avpn``      57-bit abbreviated virtual page number, the search key
108:70     ``vsid``      39-bit virtual segment id
127:109    ``page``      19-bit page index within the segment
=========  ============  ===================================================================

The requester never has two walks with one ``id`` outstanding.

Hash
----

The group addresses are formed from the request and the applied configuration:

.. code-block:: text

   hash[38:0] = vsid ^ {20'b0, page}
   mask[38:0] = (1 << size) - 1                 size from 0 to 39
   primary    = origin | ({25'b0,  hash & mask} << 7)
   secondary  = origin | ({25'b0, ~hash & mask} << 7)

Bits 6:0 of both group addresses are zero, because the origin register has no bits 6:0.
The hash is ORed into the origin, not added, so software aligns the origin to the table size (2^size groups of 128 bytes).

Page-table entry
----------------

A group (line) is eight entries of 16 bytes, 128 bytes in all.

=========  ========  ==============================================
Bits       Field     Meaning
=========  ========  ==============================================
0          valid     the entry is valid
1          h         1 if installed under the secondary hash
6:2        reserved  not compared
63:7       avpn      abbreviated virtual page number
127:64     rpn       real page number and attributes, returned unchanged
=========  ========  ==============================================

An entry matches when valid is 1, h equals 1 for a search of the secondary group (0 for the primary) and avpn equals the request's ``avpn``.
The lowest-numbered matching entry of the group is returned.

Response
--------

=========  ==============  ===========================================================
Bits       Field           Meaning
=========  ==============  ===========================================================
127:0      entry           the matching entry, all zero when not found
133:128    ``id``          the request's ``id``
134        found           1 if an entry matched
135        secondary       1 if the entry came from the secondary group, or not found
138:136    index           the entry's index (0 to 7) in its group, 0 when not found
159:139    zero
=========  ==============  ===========================================================

Walk outcome
------------

A walk searches its primary group.
If an entry matches, it responds with found = 1 and secondary = 0.
Otherwise it searches its secondary group and responds with found = 1 and secondary = 1 on a match.
If neither group holds a match, it responds with found = 0, secondary = 1, index 0 and a zero entry.
Every accepted request gets exactly one response, except when ``rst_n`` drops it.

Reads and fills
---------------

A group that is not cached is read with one read request, whose ``rd_id`` is the walk's tracker index and whose ``rd_addr`` is the group address.
The block never has two reads with one ``rd_id`` outstanding.
A read counts as outstanding until the last beat of its fill has been taken, a discarded fill included, so ``rd_valid`` rises with that ``rd_id`` again only after the edge that takes that beat.
While a walk waits to read, the read port serves each other walk index at most once, whatever the rate of ``rd_ready``.
A fill is four beats of one line, in order from beat 0 to beat 3, never interleaved with another fill.
Beat k carries entry 2k in ``fill_data[127:0]`` and entry 2k+1 in ``fill_data[255:128]``.

Snoops and shootdowns
---------------------

A snoop names any address that a store or an invalidate changed, and the block compares ``snp_addr[63:7]`` with the groups that it holds or that its walks use.
A snoop to any other address has no effect.

A shootdown's mask holds the ``l2_group`` bit of every found response that the invalidated or evicted line supplied and that left in the same or an earlier cycle than the shootdown, unless an earlier shootdown of that line already carried it.
The mask holds no other bits, except that it holds all 64 bits when the line was marked imprecise.
A line is marked imprecise when a found response brings it a new ``l2_group`` while the line already holds two groups that the block has not yet written to its dependency bits, and the two spare places that all lines share are taken.
The workload and first-use runs count those as ``FIGURE imprecise_shootdowns``.
A bit is never repeated: from the fill of a line to its invalidation or eviction, each ``l2_group`` bit is in at most one shootdown of that line, other than an all-64 mask.
This holds for two snoops to one line as well, as described in `Where requests meet`_.
A mask of zero sends nothing.
When the block is enabled and any line was valid since the last tag invalidation, it sends one shootdown with all 64 bits before it invalidates the tags.

Registers
=========

The registers are 32-bit words on ``hclk`` at ``haddr[11:0]``, and ``haddr[1:0]`` is ignored.

==========  ===================  ======  ==========================================================
Offset      Name                 Access  Fields
==========  ===================  ======  ==========================================================
0x000       CTRL                 RW      bit 0 enable (reset 0)
0x004       STATUS               RO      bit 0 idle, bit 1 core_reset, bit 2 busy
0x008       ORIGIN_LO            RW      bits 31:7 hold origin[31:7] (reset 0)
0x00C       ORIGIN_HI            RW      origin[63:32] (reset 0)
0x010       SIZE                 RW      bits 5:0 log2 of the number of groups (reset 0)
0x020       LOOKUP_COUNT         RO      requests accepted
0x024       HIT_COUNT            RO      responses with found = 1
0x028       FILL_COUNT           RO      fills that wrote a line
0x02C       SNOOP_HIT_COUNT      RO      snoops that hit the duplicate tag
==========  ===================  ======  ==========================================================

Bits not listed read zero.
A SIZE above 39 acts as 39.

=============  ==================================================================================
STATUS bit     Set when
=============  ==================================================================================
idle           the applied enable is 0, no walk is tracked and no configuration change waits
core_reset     the core side is in reset, or has not yet received the registers after its reset
busy           the registers wait to be sent (from the data phase of a write, after ``hresetn``, or when the core
               side asks for them after its reset), or a transfer to ``clk`` is outstanding
=============  ==================================================================================

Access rules
------------

A transfer is sampled when ``hsel``, ``hready`` and ``htrans[1]`` are high.
Writes take effect on ``hclk`` at once, so a read that follows returns the new value, and they then reach ``clk`` as described in `Configuration at the ports`_.
A read of an unmapped address returns zero, and a write to an unmapped address or a read-only register is ignored, both with an OKAY response.
Accesses other than counter reads complete with no wait state.

A counter read crosses to ``clk`` and back, and the slave holds ``hreadyout`` low until the value arrives.
At the specified clocks, with each crossing at most one ``clk`` period, that is 6 to 8 wait states, one more when the read directly follows another counter read, and up to 5 more when its address phase is sampled at one of the first five ``hclk`` edges after ``hresetn`` (5 at the first edge, 1 at the fifth).
A simulation with no crossing delay sees 6 or 7 wait states for a read on its own.
The value is the count at some cycle between the access and its completion.
Counters are 32 bits, wrap, and are cleared by ``rst_n``.

An access gets an ERROR response in these cases:

* its ``hsize`` is not 2,
* it reads a counter while STATUS.core_reset is 1 in its address phase,
* it reads a counter whose value was taken while the core side was in reset or had not yet received the registers,
* it reads a counter and STATUS.core_reset rises while it waits.

An ERROR takes two cycles, as AHB-Lite requires: ``hreadyout`` low with ``hresp`` high, then both high.
A write that gets ERROR changes nothing.

Configuration at the ports
--------------------------

========================================  ============================================================
Change                                    When it takes effect on ``clk``
========================================  ============================================================
enable written 0                          at once, so no request is accepted after the change arrives,
                                          and accepted walks finish with the old origin and size
origin or size written                    when every accepted walk has finished, with ``req_ready``
                                          low while it waits
enable written 1                          when every accepted walk has finished, then the tag
                                          invalidation, after one all-64 shootdown if needed
========================================  ============================================================

During the tag invalidation of an enable, ``snp_ready`` is low for 66 cycles and ``req_ready`` rises with it.
A snoop that is still in the pipeline when the invalidation starts lengthens it to as much as 70 cycles, because the invalidation waits until no snoop or invalidate is left.

Writes made while a transfer is outstanding go out together in the next transfer, and each transfer is applied as a whole.
A change that spans several registers is therefore consistent only if you make it while the block is disabled, as the Integration notes describe.
Snoops are served while the block is disabled, once the reset invalidation has finished.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What you see
   * - ``rst_n`` low
     - Every ready falls at once, and ``rsp_valid``, ``sd_valid`` and ``rd_valid`` are low from the second ``clk`` edge after ``rst_n`` falls. Every walk, outstanding read and pending dependency update is dropped.
   * - after ``rst_n``
     - ``req_ready`` and ``snp_ready`` stay low for the tag invalidation, until the 68th ``clk`` edge after ``rst_n`` rises (the 69th if the rise falls in the recovery window of the reset synchronizer), and no shootdown is sent. The block stays disabled, and counter reads get ERROR, until the registers arrive from ``hclk``.
   * - ``hresetn`` low
     - ``hreadyout`` is 1 and ``hresp`` is OKAY in every cycle, the first included, and the registers take their reset values. These two outputs follow ``hresetn`` through a gate, as given below.
   * - after ``hresetn``
     - The slave samples an address phase at the first ``hclk`` edge. After seven ``hclk`` cycles the reset values are sent to the core side, which stops accepting requests and finishes its walks.

============  ================================
Reset         Minimum length
============  ================================
``rst_n``     4 ``clk`` cycles, ``clk`` running
``hresetn``   1 ``hclk`` cycle, ``clk`` running
============  ================================

Both resets can be asserted together, each for at least its minimum, and released in either order.

``hreadyout`` and ``hresp`` are the only outputs that do not come straight from a register.
Each is the register's value gated by ``hresetn``, so that the slave is ready with OKAY from the moment ``hresetn`` falls, as AHB-Lite asks of a slave in reset, and not only from the next ``hclk`` edge, where the synchronous reset acts.
The arcs are kept rather than registered because a register would need an asynchronous reset on ``hresetn``, which the fabric side does not otherwise have.
The Liberty views hold both arcs, and your timing of the reset net must include them.

==============  ============  ==========================  ==========================  ==========================
Arc             Sense         SS, rise / fall (ps)        TT, rise / fall (ps)        FF, rise / fall (ps)
==============  ============  ==========================  ==========================  ==========================
``hresetn`` to  negative      118.4 / 112.4               81.3 / 76.4                 60.0 / 55.7
``hreadyout``
``hresetn`` to  positive      130.8 / 126.1               88.9 / 87.5                 65.4 / 65.3
``hresp``
==============  ============  ==========================  ==========================  ==========================

The delays are those of run 32's Liberty views (release 1.3) with 5 fF on the output, read by ``scripts/reset_arcs.py``.

Where requests meet
===================

==========================================  ===============================================================================
Case                                        Outcome
==========================================  ===============================================================================
a snoop and a walk on one group             A response that leaves 2 or more cycles after the snoop's acceptance edge is
                                            built from the group's content as of that snoop or later. One that leaves 1 cycle
                                            after may still carry the old entry. A walk whose group is snooped is rerun, and
                                            it may read the line again. Nothing from the stale group leaves later.
a snoop and a fill on one set or way        A snoop invalidates a way only if that way still holds the snoop's tag, so a line
                                            filled into the way after the snoop's probe survives. A fill for a walk that a
                                            snoop reran writes nothing, and the walk looks its group up again.
two walks on one group                      Each walk keeps its own order of lookups and may issue its own read. Their
                                            responses can leave in either order and are told apart by ``id``.
a response and a shootdown on one line      The shootdown covers every found response of the line that left in the same or
                                            an earlier cycle, installed in the L2 TLB or not. A response that leaves after
                                            the shootdown never uses the line's old data.
an eviction and a hit on the victim         The hit's response leaves no later than the eviction's shootdown, and its
                                            ``l2_group`` bit is in that shootdown's mask.
a snoop hit and an eviction of one line     When a fill evicts a line that a snoop has hit and not yet invalidated, only the
                                            snoop's shootdown carries the line's bits, and the eviction sends none of them. A
                                            snoop hit's shootdown and an eviction's never leave in one cycle.
a snoop hit on a line just filled           The mask holds only bits of responses from the new line, never the bits of the
                                            line that it replaced, even before the new line's dependency row is cleared.
many new groups on one line                 A line holds two new groups at a time until the block writes them to its
                                            dependency bits, which it does for such a line within a few cycles unless
                                            shootdowns and fills keep the dependency macro busy. Two more new groups, of
                                            this line or any other, wait in two places that all lines share. The next new
                                            group marks the line imprecise, and its next shootdown carries all 64 bits.
                                            Otherwise the shootdown's mask is exact, whether the line's groups are still
                                            waiting, in a shared place, being written or already written.
a shootdown and a response in one cycle     A response of the line that leaves in the shootdown's cycle is in the mask, also
                                            when it brings the line's fifth new group, and it marks nothing imprecise.
two snoops on one line                      A second snoop accepted 1 to 5 cycles after the first hits the line again,
                                            because the first one's invalidate writes the tags 7 edges after its acceptance
                                            (its probe holds ``snp_ready`` low at edge 6). The second hit takes an
                                            invalidate of its own. Its shootdown would carry only bits of responses that
                                            left after the first shootdown, and none can leave from the line in between, so
                                            it sends nothing. It never repeats a bit of the first shootdown.
a configuration change with walks           A disable stops acceptance at once, and the accepted walks finish with the old
in flight                                   origin and size. A new origin, size or enable waits until they have finished.
a disable with walks waiting for fills      Every walk finishes with a response, waiting for its fill if needed, and then
                                            STATUS.idle rises.
a register write and a transfer in flight   The write is sent in the next transfer. The transfer in flight is not changed.
a reset during a configuration transfer     The transfer is neither torn nor lost, and the core side ends with the register
                                            values that ``hclk`` holds after the reset.
==========================================  ===============================================================================
