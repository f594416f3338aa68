Layout run layout-6
===================

Layout-6 is the flow of commit ``cf2ced0`` taken to the end. Its stages up to global route are
trial adj's (*Layout run layout-4*, section "Global-route adjustments"): layout-4's placement at
density 0.60 and its clock tree, then global route with the M2 and M3 adjustments 0.60 and 0.45,
two rounds of repair and a 30% slew margin. Those stages were reused by key, since their keys at
commit ``cf2ced0`` are the ones trial adj ran under (global route ``b51b6e5b2734283d``). Detailed
route, finish, ECO, views and sign-off ran from the scripts of commit ``cf2ced0``: detailed route
on 14 threads under jemalloc, alone on the machine. That first sign-off missed hold at FF. The
metal ECO was then tried and stopped, and the ECO by clock skew of commit ``eba27bd`` mended the
misses without new wires; the second sign-off, on that ECO's database, passes.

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
session's six, on a cached global route (about 1 h 10 min more from placement: 72 min for
layout-6's clock tree and global route, 66 min in *Release run release-1*). Under jemalloc the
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
96.9 ps of data path between them: three RVT gates behind an LVT launching flop (every flop of
the design is LVT). The views' clock report reads the clk_core
register arrivals at SS from 448.0 to 566.9 ps (mean 489.3 ps), a spread of 118.9 ps against
the aim of about 60 ps (*HJE specification*, Clocks and clock gating) and layout-3's 64.6 ps; bank 6's slot_key registers lie at the
late end. The input paths are the west port's stream registers against their port budgets.

The ECO without metal (14 min 27 s, 4.5 GB peak: edit 5 min 38 s, router session 2 min 22 s
with no net to route, check 6 min 26 s) found nothing to do for setup or slew, and swapped 4
cells to a higher threshold for hold; the worst paths' gates are RVT already, the kit's highest
threshold, and their launching flop was not swapped, so hold stayed at -7.1 ps (-13.4 ps in all by the ECO's count against the finish stage's
-26.5 ps; the two counts were not reconciled). No pin breaks the slew limit at any corner and no clock pin exceeds
58 ps at TT in the ECO's report. Mending hold needs delay on the data paths, that is the metal
ECO (``ECO_METAL = 1``), which has not run on this die under jemalloc.

First sign-off
--------------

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

Metal ECO
---------

The metal ECO (``ECO_METAL = 1``, commit ``901bf9f`` and the retry of ``475cf78``) was tried next
on the finished database. Its edit session (9 min 15 s, 6.8 GB) found nothing to repair for setup
or slew and inserted 8 hold buffers with ``repair_timing -hold`` (82,193 to 82,201 cells), which
read +5.1 ps of hold at FF in its own timing, and left 18 nets for the router. The router, in a
session of its own under jemalloc on 8 threads, did not converge:

.. code-block:: text

    attempt   pins without an access point (DRT-1231)                      stopped after   peak
    1         g_bank[0].u_bank.u_request_fifo.entry_word[473]/SE (net9317)    35 min      37.9 GB
    2         g_bank[7].u_bank.u_request_fifo.entry_word[436]/SE (net9092)    80 min      38.3 GB
              525 violations after the first quarter, 857 at 70% of the first pass
    3         stopped at its start

Both pins are scan enable pins of request FIFO registers on nets that the edit did not touch, as
the closing notes of the sign-off help warn. The router names such a pin only when the batch of
tiles that holds it ends, and its first pass visits every tile of the die (10% in about
10 minutes on 8 threads, so about 100 minutes a pass), while passes 1 and 2 of an incremental
route visit every tile again. The run was stopped, since it could not end in the session, and its
violations grew. The edit's timing also read the input ports' hold 6.5 ps better than sign-off
did (below), so the 8 buffers would have left ``in_data[49]`` and ``in_data[51]`` short. The
stage keeps the retry (up to 4 attempts, each attempt's log kept), and ``ECO_METAL`` is 0 again.

ECO by clock skew
-----------------

Hold was then mended without metal (commit ``eba27bd``, stage time 16 min 54 s, 4.5 GB). Three
causes were found and fixed in the ECO's edit session:

- The port budgets count from the register nearest the mean clock arrival, which the
  constraints pick from the timing at hand. The ECO read the extraction after the constraints,
  so it picked that register from unextracted latencies: for ``in_data[49]`` its reference had an
  early latency of 285.4 ps at FF where sign-off's had 278.8 ps, and the ECO saw +5.5 ps where
  sign-off saw -1.0 ps. The extraction is now read first. Input ports also get a hold margin of
  15 ps against 5 ps inside the block, since sign-off picks the register at one corner and the
  ECO at three. The finish stage still reads the constraints first, so its port figures carry
  the same error (listed in the README).
- The threshold swaps for hold looked cells up by the timer's names, which leave the brackets of
  flat names bare while the database escapes them, so every such cell was skipped without a
  word. With the lookup fixed, 23 data cells took a higher flavour (4 before).
- The worst paths' gates are RVT already, so the data side gave no more (their LVT launching
  flop was not swapped to RVT; that was not tried). A new step swaps
  the buffer that drives the capturing register's clock pin to a lower flavour (earlier capture)
  or the launching register's to a higher one (later launch). The flavours share their size and
  pins, so no wire changes. A swap stays only where the path gains, setup at SS stays at its
  margin, no hold slack at any corner newly goes negative, hold TNS at FF does not fall, and no
  slew or clock-pin slew limit is newly broken. Each buffer is swapped once at most, since a
  first version took one buffer back and forth between two paths.

.. code-block:: text

    before            setup slow 26.0 ps  hold fast -7.1 ps  tns -26.5 ps  cells 82193
    after hold swaps  setup slow 26.0 ps  hold fast -7.1 ps  tns -13.4 ps  (23 data cells)
    after clock swaps setup slow 26.0 ps  hold fast  1.4 ps  tns   0.0 ps  (16 clock buffers)
    after reroute     setup slow 26.0 ps  hold fast  1.4 ps  max slew pins 0  clock pins over 58 ps at TT 0

    clkbuf_3_1__f_g_bank[6].u_bank.gated_clk                          BUFx24 L -> SL  -7.1 -> -2.0 ps
    clkbuf_3_4__f_g_bank[6].u_bank.u_request_fifo.g_entry[1].entry_clk BUFx24 L -> R   -2.0 ->  1.4 ps
    clkbuf_leaf_4_clk_core_regs (in_data[47] to u_west_port)           BUFx12 L -> SL   0.4 ->  3.8 ps
    ... 13 more (bank 5's return skid, bank 6's request FIFO entries, the west port's leaves)

The capture buffer of bank 6's slot_key registers (19 sinks) gave 5.1 ps and the launch buffer of
request FIFO entry 1 (13 sinks) another 3.4 ps. Seven leaf buffers of the west port's registers
went to SLVT for the input paths, which reached 3.7 ps or more in the ECO's timing against their
15 ps margin. Sign-off then read +3.9 ps at ``in_data[47]``, so with the extraction read first the
ECO and sign-off agree on the input paths within 0.2 ps. The views' clock report moved by 2.2 ps at most (the latest
arrival at FF, from 358.8 to 356.6 ps): port registers within 30.2 ps of the mean at SS, 23.4 ps
at TT and 24.0 ps at FF, and the SS arrivals still spread from 448.0 to 567.0 ps. The worst
clock slew inside the tree, at the input of ``clkbuf_3_1__f_g_bank[6].u_bank.gated_clk``, was
172.8 ps at SS and 189.4 ps at FF before the ECO and 173.1 and 189.9 ps after it. The SLVT share rose from 1,324 to 1,332 cells (1.6%).

The stage stopped at its time summary after the check session, since the recipe listed the
attempts' time files before it removed the old ones (fixed in ``eba27bd``). Its last steps, the
time summary, the copy to ``6_final`` with the GDS stream-out and the stamp, were run as the
fixed recipe gives them. The ECO's stage key is that of ``eba27bd``.

Second sign-off
---------------

``signoff run signoff/hje.toml -j 12 --record`` on the ECO's database and GDS, configuration of
commit ``eba27bd`` with ``signoff/pending`` emptied for the run, beside the views, the hand-off
and the own checks, took 66 minutes:

.. code-block:: text

    SIGNOFF PASS hje: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
      faults, record

    PASS  slack        36 of 36 items passed
          setup/func/SS   +0.026026 ns  u_compactor.g_skid[1].count[1] to line_data[158]
          hold/func/FF    +0.001424 ns  g_bank[6].u_bank.u_request_fifo.entry_word[536] to
                                        g_bank[6].u_bank.slot_key[0][14] D
          hold/shift/FF   +0.001424 ns  the same path
          output_hold/shift/FF +0.024636 ns  cfg_addr[8] to scan_out[6]
    PASS  clocks       16 of 16 items passed (slew at TT 29.3 ps at most; clk_core port
                       registers 30.2 ps from the mean at SS, bound 47.05 ps)
    PASS  ir           VDD 0.487% (3.07 mV), VSS 0.993% (6.25 mV)
    PASS  size, structure, design, bench, coverage, placement, crossings, mutants, equiv,
          gatesim, grid, lvs, power, macros, electrical, parasitics, corners, drc, rtl,
          constrained, exceptions, sdc, routing, goals
    N/A   lock (worktree), frozen, antenna, rebuilt, levels, faults, record

Main figures (``runs/signoff.csv``):

.. code-block:: text

    setup slack func SS +26.0 ps (every corner met, both modes); hold FF +1.4 ps
    IR drop VDD 0.49% (3.07 mV), VSS 0.99% (6.25 mV), fed at the 273 and 294 bump points
    power 143.4 mW; wire 858,012 um; 71,262 timed endpoints
    cells 82,193, router violations 0 (the ECO changed no wire)

The same sign-off was then run from the main checkout, where the lock is beside it, on the same
database (design, flow and configuration of ``eba27bd``, with the records of ``b5b21e1`` being
written and ``signoff/pending`` empty as committed). It took 63 minutes and gave
``SIGNOFF PASS hje: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with the figures above; ``runs/signoff.csv`` is from this run.

The own checks on the same database and netlist all passed: scan shift through every chain, the
four-state reset simulation of the final netlist, the RTL random-start run, the SLVT share (1,332
of 82,193 cells, 1.6%), the bank spine note (figures unchanged from the first sign-off) and the
floorplan rules. ``make handoff`` built every view, and its read-back at SS again misses its
10 ps tolerance on the inputs (up to 48.6 ps on ``west_in`` setup) and the register port, the
miss that the README lists.

Against layout-3:

.. list-table::
   :header-rows: 1

   * - figure
     - layout-3
     - layout-6 after its ECO by clock skew
   * - setup at SS, func
     - +11.4 ps
     - +26.0 ps
   * - hold at FF
     - -1.3 ps func (2 endpoints), -6.2 ps shift (3, a scan input)
     - +1.4 ps func and shift, inside bank 6; scan inputs met (first sign-off: -7.1 ps)
   * - max slew over 320 ps
     - 4 pins at SS, 4 at TT, 20 at FF
     - none
   * - clock-pin slew at TT
     - 86.55 ps, 29 pins over 60 ps
     - passes
   * - clk_core arrivals at SS
     - 371.5 to 436.1 ps (tree report)
     - 448.0 to 567.0 ps (views)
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
Hold at FF inside bank 6 and at the west inputs, left by detailed route, was mended by clock skew
in the ECO. The clk_core arrivals still spread over 119 ps at SS against the 60 ps aim, and the
margin left at FF is small (+1.4 ps inside bank 6, +3.9 ps at ``in_data[47]``).
