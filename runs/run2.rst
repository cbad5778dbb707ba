=========================================
Run 2: fences at the channel mouths
=========================================

The plan puts each pair's entry compare registers at the mouth of its channel.
This run added an exclusive region under each mouth for that pair's ``pwc_entry_match`` cells.

::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,
   and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

Global placement diverged with the four fences.
The cause was not analysed further, and no second attempt with other placer settings was made.
The fences were taken out again, and the compare cells are placed freely.
In runs 3 to 5 the compare cells of pairs 0 and 1 sit in the north-west pocket, a departure from the plan that the floorplan check does not test.
