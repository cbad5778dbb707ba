==================================================
Run 16: a tree stage that stopped on a leaf's name
==================================================

Run 16 is ``make signoff`` from a clean checkout of ``437450e`` on 8 threads (RTL ``5dcaa4f``, the logic of runs 14 and 15).
``437450e`` records the clock ports' sinks after the SRAM clock pins are taken off the net and repairs hold in the ECO to 10 ps instead of 5.
Synthesis gave 60,672 cells (run 14: 60,889 on ``c60a5a5``), and placement ended at +0.3 ps by its own estimate, worst on ``u_dep/s3_merge[27]``.

The tree stage stopped in the tree repair hook, and so did the run:

.. code-block:: text

   clock tree: 610 clk nets, 530 leaves
   clock tree: u_dep/g_row\[174\].u_row_gate/u_cell/CLK was left unconnected by the tree builder, hung on leaf net clknet_leaf_131_clk, 0.6 um from its buffer
   clock tree: 0 sinks on branch nets of the clk tree moved to a leaf
   Error: cts.tcl, 90 clock tree: no leaf of tree hclk_regs for u_cfg_sync/count_value\[13\]$_DFFE_PP_ on clknet_4_15_0_hclk_regs

Diagnosis
=========

* The hook told a leaf net by its name (``clknet_leaf_N_TREE`` or ``clknet_N_M__leaf_TREE``), and took every register on another tree net for a register on a branch net.
  On this placement the tree builder ended the hclk register tree at its fourth level, on nets named ``clknet_4_N_0_hclk_regs``, which drive registers and no buffer.
  The hook found no leaf of that tree to move ``u_cfg_sync/count_value[13]`` to, and stopped the flow, as it should where it cannot place a register.
* The tree builder again left one clock gate's clock pin on no net, this time an unsplit row gate of the dependency unit; the hook hung it on a leaf 0.6 um away, as it did the split gate of runs 14 and 15.

Fix
===

``2eb8601`` tells a branch net by what it drives: a tree net that drives a tree buffer is a branch, one that drives none is a leaf, whatever its name.
The tree stage was then replayed on run 16's placement with that hook (8 threads, 5 min 23 s): it moved no register, on either tree, hung the dropped gate pin as before, and inserted 4,589 hold buffers.
Run 16 was not taken further, since its RTL was no longer the last; run 18 builds ``4cf40a0`` with this hook (its record).

Run 17, ``make signoff`` from a clean checkout of ``4cf40a0``, was stopped during placement once run 16 had shown the fault, since its tree stage would have used the same hook; its synthesis gave 73,454 cells.

Stage times
===========

==========================  ==========
Stage                       Time
==========================  ==========
Synthesis                   1 min 39 s
Floorplan                   1 min 18 s
Placement                   9 min 50 s
Clock tree (stopped)        2 min 9 s
Clock tree (replay)         5 min 23 s
==========================  ==========
