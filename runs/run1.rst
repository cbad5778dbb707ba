===============================
Run 1: first placement
===============================

The first full RTL (``TRACKER_DEPTH`` 32) was synthesized, floorplanned at the planned 260.7 x 173.9 um core and placed.

::

   Chip area for module '\pwc_tracker$pwc.u_tracker': 4711.293720
   Chip area for module '\pwc_dep$pwc.u_dep': 3726.691740
   design 87356 25909.9
   wns max -222.68
   tns max -278648.22
   clk period_min = 1398.68 fmax = 714.96

Two units held three quarters of the 87,356 cells.
``pwc_dep`` had 33,039 cells, because its 256-entry associative update queue searched every entry on each response, drain and shootdown read.
``pwc_tracker`` had 34,448, or 1,076 a walk, because each walk kept both 57-bit group addresses and compared each with the snoop.
Starting utilization was 57.9% against the planned 50%.

The worst paths started at the ``fill_id`` input and ran through about 12 levels of logic into the tracker's read-offer and phase registers (-223 ps).
The second group ran from the response register's row into the dependency queue's compare and allocate (-152 ps).

The fixes were made in the RTL.
The dependency store is indexed by row, with two group slots a row, so no search is needed.
A walk keeps its 39 hash bits, and the snoop is compared in hash space, which is exact because origin and size never change while a walk is tracked.
``fill_id`` is registered, and the decision to keep or discard a fill is taken a cycle after its first beat.

.. image:: images/run1_place.png
