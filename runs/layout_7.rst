Layout run layout-7
===================

Layout-7 is release 1.1's layout: the frozen RTL (commit ``3aa0280``) and the second freeze's
outline, with the ties split in the floorplan and the clock tree rebuilt to the specification's
aims (*HJE specification*, Clocks and clock gating, tree construction). It runs ``make`` from
the floorplan on, in a build folder of its own, from a checkout of the main branch.

Floorplan and placement
-----------------------

The floorplan gives each of the 448 tied macro pins a tie cell of its own, which placement puts
5.2 to 5.7 um from its pin (one TIELOx1 drove 440 pins on layout-6). Placement then read 15.0 ps
of setup slack against 19.1 ps on layout-4's placement; its worst path lies at the west port, far
from any tie.

Clock tree
----------

The tree scripts were started six times on this placement. Each of the first five was stopped on
a fault that its own log or the trial beside it showed, and the next start carried the fix:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - start (commit)
     - what the log showed
     - fix
   * - 1 (``d10fbc9``)
     - trial tree-1's global route stopped on ``[ERROR EST-0104] inconsistent parasitics state``
       in the padding's ``insert_buffer``
     - padding edits the database (``b741186``)
   * - 2 (``b741186``)
     - the tree stage ended at 482.3 to 556.2 ps; trial tree-1's global route showed clones placed
       among their loads with up to 297.8 ps at their own inputs
     - clones beside their driver, wire repair between rounds (``5fd1f86``)
   * - 3 (``5fd1f86``)
     - ``[ERROR EST-0104]`` in the clock wire repair after the first slew round's edits
     - parasitics estimated before the repair (``024dc87``)
   * - 4 (``024dc87``)
     - one driver cloned four deep within a round
       (``clkbuf_0_g_bank[2].u_bank.gated_clk_part_1_part_1_part_1_part_1``), since a clone's
       loads were seen over the limit again in the same round
     - each driver once a round (``bc41b74``)
   * - 5 (``bc41b74``)
     - the wire repair put one more buffer on the same long net in every round, so every sink
       moved about 20 ps later a round and the padding chased the latest from 606.5 to 736.4 ps
     - no wire repair between rounds (``f4cb134``)

TREE_RESULTS
