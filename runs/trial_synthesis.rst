Trial synthesis
===============

The first synthesis of the full RTL (Yosys with ``flow/synth.tcl``, ASAP7 LVT and RVT at SS,
``PROBES_IN_FLIGHT`` = 4) gave 88,947 cells and 17,322 flops, against the plan's 50,000 cells as
placed and 13,300 flops. Buffers from the mapper are 10,800 of the cells. After the timing fixes
of the return path, the compactor and the front end (commit ``fc6b6fd``) the count is 93,614
cells and 18,462 flops (``build/flow/reports/synth_stat.txt``), 29,703 um2 with the macros.

Most of the difference lies in state that the plan's estimate left out or sized low. Per bank the
request FIFO holds 705 flops, the probe slots about 400 and the return skid about 200, and ASAP7
has neither an enable flop nor a MUX2, so every held bit costs a flop and about two gates. One bank
maps to about 6,500 cells at 4 slots, against the plan's 3,250. The partition buffer's 4-beat input
FIFO (1,024 tuple flops) and spill line register bring it to about 12,400 cells against 3,000.

.. list-table:: Bank cells by probe slots (one bank, mapped alone)
   :header-rows: 1

   * - ``PROBES_IN_FLIGHT``
     - cells
     - flops
   * - 2
     - 5,596
     - 1,143
   * - 4
     - 6,517
     - 1,346
   * - 6
     - 7,422
     - 1,551

Each slot step moves about 3,700 cells over the eight banks. Setting ``PROBES_IN_FLIGHT`` to 2, the
nearest to 50,000, would give about 86,000 cells, still 70% over, and would drop the sustained
rate below the 3 probe tuples a cycle that the limits hold the bench to (the cycle model gives 2.45
at 2 slots with the loops as built). 4 was kept. The cell count stays a listed miss against the
specification's estimate, and is the first thing to take up: per-entry clock gates in the request
FIFO (about 1,000 cells a bank in a unit trial) and a smaller partition buffer input FIFO are the
largest savings found so far. The sign-off's own size bar (1.5 times the 100,000 cells of the
limits) is met.
