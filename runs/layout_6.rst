Layout run layout-6
===================

Layout-6 is the flow of commit ``cf2ced0`` taken to the end. Its stages up to global route are
trial adj's (*Layout run layout-4*, section "Global-route adjustments"): layout-4's placement at
density 0.60 and its clock tree, then global route with the M2 and M3 adjustments 0.60 and 0.45,
two rounds of repair and a 30% slew margin. Those stages were reused by key, since their keys at
commit ``cf2ced0`` are the ones trial adj ran under (global route ``b51b6e5b2734283d``). Detailed
route, finish, ECO, views and sign-off ran from the scripts of commit ``cf2ced0``: detailed route
on 14 threads under jemalloc, alone on the machine.

Detailed route
--------------

Detailed route ran on 14 threads under jemalloc (``make route``), alone on the machine, and ended
with no violation after 4 h 5 min 43 s of routing (54 h 43 min of processor time; the stage took
4 h 11 min 13 s with loading and writing), at a peak of 38.5 GB (the router's own figure; 39.1 GB
used on the machine by a sample each minute). Its passes against layout-3's (10 threads, glibc):

.. code-block:: text

    pass            layout-3 (10 threads)       layout-6 (14 threads, jemalloc)
    0               66 min   41,716 left        51 min   36,287 left
    1               98 min    8,460             86 min    6,061
    2               71 min    6,648             63 min    4,641
    3               58 min      288             37 min      152
    4 and later     15 min   5, 1, 1, 0         8 min    7, 1, 0 (ends after pass 6)
    total           5 h 9 min, 42.9 GB          4 h 6 min, 38.5 GB

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 54:43:06, elapsed time = 04:05:43, memory = 5183.21 (MB), peak = 38547.71 (MB)
    Total wire length = 858011 um.
    Total number of vias = 1074030.

The M2 and M3 adjustments left fewer violations than layout-3 after every pass, and the route
took 4 h 6 min against layout-3's 5 h 9 min (21% less), on 14 threads against 10. The estimate of
*Layout run layout-5* (about 3 h 45 min) was 9% short. The routing-time target, a layout run and
its sign-off within one working session, is missed: route alone takes four hours of the
session's six, on a cached global route (about 1 h 40 min more from placement). Under jemalloc the
memory fell back between batches through all passes, and the route needed 4 GB less than
layout-3's under glibc.

Finish and ECO
--------------

The finish stage (7 min 16 s, 594,355 fillers) timed the extracted layout at setup +26.0 ps at
SS and hold -7.1 ps at FF:

.. code-block:: text

    setup slow     26.0 ps  tns        0.0 ps   hold fast    -7.1 ps  tns    -26.5 ps
    hold slow    20.1 ps   setup fast    189.7 ps

    g_bank[6].u_bank.u_request_fifo.entry_word[536] -> g_bank[6].u_bank.slot_key[0][14]/D   -7.1 ps
    g_bank[6].u_bank.u_request_fifo.entry_word[536] -> g_bank[6].u_bank.slot_key[1][14]/D   -6.3 ps
    in_data[47] -> u_west_port.entry_data[303]/D, [559]/D, [47]/D                   -2.3 to -2.1 ps
    in_data[46], [49], [51], [32] -> u_west_port.entry_data[...]/D                  -2.0 to -0.3 ps

Global route had ended at +10.0 ps of hold (its margin) with every path repaired, so routing took
up to 17 ps from these paths. The worst two are inside bank 6: the launching register's clock
arrives at 275.0 ps at FF and the capturing slot_key register's at 385.5 ps, 110 ps apart, with
96.9 ps of data path between them, all RVT cells. The views' clock report reads the clk_core
register arrivals at SS from 448.0 to 566.9 ps (mean 489.3 ps), a spread of 118.9 ps against
the closure issue's 60 ps aim and layout-3's 64.6 ps; bank 6's slot_key registers lie at the
late end. The input paths are the west port's stream registers against their port budgets.

The ECO without metal (14 min 27 s, 4.5 GB peak: edit 5 min 38 s, router session 2 min 22 s
with no net to route, check 6 min 26 s) found nothing to do for setup or slew, and swapped 4
cells to a higher threshold for hold; the worst paths' cells are RVT already, the kit's highest
threshold, so hold stayed at -7.1 ps (-13.4 ps in all by the ECO's count against the finish stage's
-26.5 ps; the two counts were not reconciled). No pin breaks the slew limit at any corner and no clock pin exceeds
58 ps at TT in the ECO's report. Mending hold needs delay on the data paths, that is the metal
ECO (``ECO_METAL = 1``), which has not run on this die under jemalloc.

Sign-off
--------

``signoff run signoff/hje.toml -j 12 --record`` on the ECO's database and GDS (sign-off 1.6d,
configuration of commit ``cf2ced0``, with ``signoff/pending`` emptied for the run so that every
miss shows), beside the views and the own checks, took 59 minutes:

.. code-block:: text

    SIGNOFF FAIL hje (not signed off): 26 passed; failed: slack; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record

    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.007093 ns, g_bank[6].u_bank.u_request_fifo.entry_word[536]$_DFF_P_/QN
               to g_bank[6].u_bank.slot_key[0][14]$_DFF_P_/D; 5 of 35332 endpoints miss, by 0.01569 ns in all
          fail hold/shift/FF: -0.007093 ns, the same path; 2 of 35351 endpoints miss, by 0.01335 ns in all
    PASS  size, structure, design, bench, coverage, crossings, mutants, equiv, gatesim, grid, lvs,
          placement, power, macros, electrical, parasitics, corners, ir, drc, rtl, clocks,
          exceptions, constrained, sdc, routing, goals
    N/A   lock (run from a worktree without the lock beside it), rebuilt, frozen, antenna, levels,
          faults, record (figures written, not compared)

The lock check, which the run could not make from its worktree, passed on its own from the main
checkout at the same commit (``signoff run signoff/hje.toml --only lock``: 2 of 2 items).

Main figures (``runs/signoff.csv``):

.. code-block:: text

    setup slack func SS +26.0 ps (every corner met, both modes); hold FF -7.1 ps
    IR drop VDD 0.49% (3.07 mV), VSS 0.99% (6.25 mV), fed at the 273 and 294 bump points
    power 143.4 mW; wire 858,012 um; 71,262 timed endpoints
    cells 82,193 (the ECO's count), router violations 0

The views' clock report (``make views``, each corner in a session of its own):

.. code-block:: text

    SS clk_core: 16873 register clock pins, mean 489.3 ps, from 448.0 to 566.9 ps
      1320 port registers, worst 30.2 ps off the mean (pairs_taken[3]$_DFF_P_/CLK at 519.5 ps)
    TT clk_core: mean 367.4 ps, from 336.0 to 428.1 ps; port registers within 23.2 ps
    FF clk_core: mean 299.3 ps, from 273.2 to 358.8 ps; port registers within 23.8 ps
    clk_reg: mean 107.7 ps at SS, spread 4.2 ps; port registers within 2.8 ps at every corner

The own checks on the same database and netlist: scan shift through every chain (16,930 flops on
16 chains, 1,123 shift cycles), the four-state reset simulation of the final netlist, the RTL
random-start run (both resets, four random starts), the SLVT share (1,324 of 82,193 cells, 1.6%), the bank
spine note (the specification's floorplan section) and the floorplan rules on the placement: all
passed.

Against layout-3:

.. list-table::
   :header-rows: 1

   * - figure
     - layout-3
     - layout-6
   * - setup at SS, func
     - +11.4 ps
     - +26.0 ps
   * - hold at FF
     - -1.3 ps func (2 endpoints), -6.2 ps shift (3, a scan input)
     - -7.1 ps func (5 endpoints) and shift (2), inside bank 6; scan inputs met
   * - max slew over 320 ps
     - 4 pins at SS, 4 at TT, 20 at FF
     - none
   * - clock-pin slew at TT
     - 86.55 ps, 29 pins over 60 ps
     - passes
   * - clk_core arrivals at SS
     - 371.5 to 436.1 ps (tree report)
     - 448.0 to 566.9 ps (views)
   * - port registers off their clock's mean at SS
     - 37.4 ps (sign-off)
     - 30.2 ps (views)
   * - cells
     - 81,190
     - 82,193
   * - detailed route
     - 5 h 9 min, 42.9 GB, 10 threads
     - 4 h 6 min, 38.5 GB, 14 threads, jemalloc

Layout-4's fixes at their causes (*Layout run layout-4*) closed the clock-pin slew and the max
slew: leaf buffers beside their registers and wide leaves split, and slew repaired at global route
with a 30% margin. The scan inputs' hold, timed at global route from commit ``a77dcbd``, now meets.
What is left is hold at FF inside bank 6, above, which needs new wires.
