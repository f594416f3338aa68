Layout run layout-3
===================

Layout-3 is layout-2 with the first grid's M5 and M6 straps and the M7 straps doubled
(*Layout run layout-2*, section "Detailed route, stopped"), scripts of commit ``14afbbd``. The
netlist, the outline, the bumps and every other setting are layout-2's, so the placement came out
the same (+19.1 ps setup at SS with ideal clocks, 75,600 cells) and the feed points too.

Grid and drop estimate
----------------------

``make drop`` on the placement, fed at sign-off's points:

.. code-block:: text

    Net              : VDD
    Average IR drop  : 6.69e-04 V
    Worstcase IR drop: 1.03e-02 V
    Net              : VSS
    Average IR drop  : 9.91e-04 V
    Worstcase IR drop: 1.51e-02 V

That is 1.63% on VDD and 2.40% on VSS, against 1.07% and 1.71% with layout-2's denser M5 and M6
on the same placement. The estimate takes its power from the timer's default activity, about
twice sign-off's workload power on layout-1, where it read about twice sign-off's drop. Sign-off's
figure for this grid is therefore expected near 1.2% on VSS, but it is not measured, and the
estimate itself misses the 1.5% aim. If sign-off's drop misses 2%, the grid study's M5 at 0.216 um
is the strongest of the lower-layer changes (*Layout run layout-2*), at the cost in routing that
layout-2 showed.

Clock tree and global route
---------------------------

The tree and its hold repair came out as layout-2's, figure for figure (+29.3 ps setup, +5.0 ps
hold at FF, 1,419 hold buffers, shift-mode hold +63.0 ps at SS and +11.9 ps at FF). Global
route had no overflow, with more room on M3, M5 and M6 than layout-2:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              984908        292871           29.74%             0 /  0 /  0
    M3             1435172        493250           34.37%             0 /  0 /  0
    M4             1217061        286564           23.55%             0 /  0 /  0
    M5             1294161        172309           13.31%             0 /  0 /  0
    M6             1027024        209777           20.43%             0 /  0 /  0
    M7              913586          9430            1.03%             0 /  0 /  0

    global route         setup slow   -70.9 ps  tns    -1350.4 ps  hold fast  -17.3 ps  cells 80029
    after repair         setup slow    11.3 ps  tns        0.0 ps  hold fast    3.4 ps  cells 81190

Setup ends 11.3 ps positive and hold 3.4 ps, both short of their margins (20 and 10 ps), so the
detailed route may leave misses that the ECO without metal cannot mend on the hold side.

Detailed route
--------------

Detailed route ran on 10 threads from the cached global route (scripts of commit ``14afbbd``) and
ended with no violation after 5 h 9 min, at a peak
of 42.9 GB (the router's own figure; 43.9 GB resident by ``ps``). Its passes against layout-1's:

.. code-block:: text

    pass          layout-1                 layout-3
    0             44 min  47,772 left      66 min  41,716 left
    1             51 min   7,937           98 min   8,460
    2             43 min   6,355           71 min   6,648
    3             25 min     227           58 min     288
    4 and later    5 min   2 stay to 64    15 min   5, 1, 1, 0 (ends after pass 7)
    total        2 h 57 min                5 h 9 min

    layout-3 wire 847,731 um: M2 144,352, M3 293,803, M4 185,441, M5 97,682, M6 120,972, M7 5,479

The first pass left 13% fewer violations than layout-1's, and the later passes removed them at
the same rate, yet each pass took 1.5 to 2.3 times as long, with 9.7 of the 10 threads busy
throughout (10 h 40 min of processor time in the first pass against 7 h 3 min). The work per
routing tile has therefore grown, not the number of tiles to repair. What grew since layout-1 is
the density of the die (6.6% less area for the same macros), the number of gated clock nets
behind the new clock gates, and the denser M7, M8 and M9 grid with its via arrays; none of them
was measured on its own, since one detailed route takes most of a session on this machine.
The route's time is why layout-3's sign-off could not follow in the same session as its
placement.

Finish and ECO
--------------

The finish stage first stopped at its fill (``[ERROR DPL-0050] No fillers found for SLVTN``):
layout-1 had no SLVT cell, while repair on layout-2 and layout-3 placed some, and the fill list
named only the LVT and RVT fillers. Commit ``f558ef5`` adds the SLVT fillers to the finish's and
the ECO's fill; it changes no stage before the finish.

With the SLVT fillers the finish stage ran in 5 minutes (600,211 fillers) and timed the extracted
layout at setup +11.4 ps at SS and hold -1.3 ps at FF (total -2.2 ps over two endpoints):

.. code-block:: text

    setup slow     11.4 ps  tns        0.0 ps   hold fast    -1.3 ps  tns     -2.2 ps
    hold slow    23.9 ps   setup fast    181.0 ps

    pairs_taken[0] -> u_regs.event_count[20]/D                  func, -1.3 ps at FF
    g_bank[4].u_bank.walk_remaining[5] -> walk_remaining[4]/SI  shift, -0.9 ps at FF

The ECO without metal (12 min, 4.5 GB peak) swapped 28 drivers to a lower threshold flavour,
which took the pins over the slow corner's 320 ps slew limit from 28 to 24 (worst 342.7 ps, at
OAI21 inputs on nets of 40 to 95 loads driven by BUFx10 repair buffers) and left setup and hold
as they were. It cannot mend hold, and 32 clock pins read more than 58 ps of slew at TT, up to
86.5 ps against the specification's 60 ps: the slot_key registers of bank 6, part of bank 5's
return skid, and the clock pins of bank 4's macro clock gates.

Cause of the clock-pin slew
---------------------------

The flow gives the clock nets M4 to M7 (``GRT_CLOCK_LAYERS``), but the global router applies
that range only to clock nets that clock no register: leaf nets get the signal layers. The guides
of the worst leaves lie on M1 to M3 (bank 6's ``clknet_3_1__leaf_...gated_clk``: 33 M2 and 21 M3
guide boxes against 5 on M4), and the router followed them:

.. code-block:: text

    leaf net (sinks)                                  routed length by layer (um)
    clknet_3_1__leaf_g_bank[6].gated_clk (19)         M2 10.0  M3 42.0  M4 27.4  M5 2.6
    clknet_2_3__leaf_g_bank[5].gated_clk_clone_3 (13) M2 31.7  M3 54.4

Bank 6's leaf buffer, a BUFx24, stands about 32 um from its registers, and its wire adds 28.3 ps
of delay at TT and takes the slew from 10.8 ps at the buffer to 86.0 ps at the pins. The tree
stage judged leaf slew with the placement estimate and the slow corner's 55 ps bound, and no later
stage checks clock-pin slew before the ECO. The fix lies before routing: shorter leaves (a smaller
cluster diameter, or leaf buffers kept beside their registers) and a clock-pin slew check with
the global route's parasitics, mended there; either needs a new tree and route. In bank 4 a
wire buffer (``wire22244``, BUFx10), which the tree stage's ``repair_clock_nets`` put on a clock
net longer than ``CTS_WIRE_LENGTH`` (100 um), drives the clock pins of the bank's two macro clock
gates and two gate clones over 130 um of wire.

Sign-off
--------

``signoff run signoff/hje.toml -j 12 --record`` on the ECO's database and GDS (sign-off 1.6d,
configuration of commit ``ef04f8e``, with ``signoff/pending`` emptied for the run so that every
miss shows) took 51 minutes beside the views:

.. code-block:: text

    SIGNOFF FAIL hje (not signed off): 24 passed; failed: crossings, slack, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  crossings    7 of 8 items passed
          fail other/reg_rdata: cfg_wdata: matches no crossing that an earlier entry has not taken
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 4 pins over; worst _078913_/A2 0.3221 ns (at most 0.32)
          fail slew/func/TT: 4 pins over; worst _089750_/A2 0.3208 ns (at most 0.32)
          fail slew/func/FF: 20 pins over; worst _089750_/A2 0.3408 ns (at most 0.32)
          (the same in shift)
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.001336 ns, pairs_taken[0]$_DFF_P_/QN to u_regs.event_count[20]$_DFF_P_/D;
               2 of 35332 endpoints miss
          fail hold/shift/FF: -0.006195 ns, scan_in[0] to u_west_port.entry_data[289]$_DFF_P_/SI;
               3 of 35351 endpoints miss
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 86.55 ps (at most 60), g_bank[6].u_bank.slot_key[1][14]$_DFF_P_/CLK;
               29 of 16933 pins over (the same in shift)
    PASS  routing 6 of 6, drc 3 of 3, lvs 7 of 7, ir 2 of 2, grid 7 of 7, power 4 of 4,
          parasitics, corners, macros, placement, equiv, rtl, gatesim, sdc, constrained,
          exceptions, structure, size, design, bench, coverage, mutants, lock, goals

Main figures (``runs/signoff.csv``):

.. code-block:: text

    setup slack func  SS +11.4 ps   TT +131.7 ps   FF +181.0 ps
    hold slack  func  SS +23.9 ps   TT   +9.5 ps   FF   -1.3 ps
    hold slack  shift SS +23.9 ps   TT   +9.5 ps   FF   -6.2 ps
    clk_core mean arrival SS 391.7 ps, TT 301.3 ps, FF 250.2 ps; clk_reg SS 99.1 ps
    port skew 37.4 ps, clock-pin slew 86.55 ps at TT
    IR drop VDD 0.53% (3.34 mV), VSS 0.95% (5.95 mV), fed at the 273 and 294 bump points
    power 141.7 mW (macros 116.0, clock 10.3, leakage 3.5)
    cells 81,190, utilization 49.9%, wire 847,732 um, router violations 0

Against layout-1 (first netlist, its sign-off after the ECO without metal):

.. list-table::
   :header-rows: 1

   * - figure
     - layout-1
     - layout-3
   * - setup at SS, func
     - +10.4 ps (after threshold swaps)
     - +11.4 ps (no swap on a setup path)
   * - hold at FF, shift
     - -47.4 ps at SS, 14 endpoints (scan inputs), and -9.7 ps at FF (scan outputs)
     - -6.2 ps at FF, 3 endpoints; met at SS and TT
   * - hold at FF, func
     - met
     - -1.3 ps, 2 endpoints
   * - max slew over 320 ps
     - 32 pins at SS
     - 4 at SS, 4 at TT, 20 at FF
   * - clock-pin slew at TT
     - 60.5 ps, 3 pins
     - 86.55 ps, 29 pins
   * - IR drop VDD / VSS
     - 3.97% / 4.04%
     - 0.53% / 0.95%
   * - routing check
     - 2 M4 spacing violations at the stacked macros
     - passes (the 2.16 um channel)
   * - hold buffers at the tree
     - about 7,750
     - 1,419 (and 1,106 at global route)
   * - detailed route
     - 2 h 57 min, 40.0 GB
     - 5 h 9 min, 42.9 GB

Causes of what failed:

- crossings: the configuration kept an entry for scan paths from ``reg_rdata`` and
  ``cfg_wdata`` flops into ``scan_out``, which layout-1 needed. Since the stitching stage gates
  every ``scan_out`` with ``scan_en``, which func holds at 0, no such crossing exists, and an
  entry that matches nothing fails. Commit ``22a79ff`` removes it; ``signoff run --only
  crossings`` on the same layout then passed 7 of 7 items.
- slack: global route repaired hold to its 10 ps margin before its incremental reroute and
  legalization, which left +3.4 ps; the detailed route took about 5 ps more. The scan-input path
  had +11.9 ps at FF after the tree's shift-mode hold pass and lost 18 ps to routing; its
  capture flop's leaf buffer (``clkbuf_leaf_180_clk_core_regs``, 20 loads) takes 61.5 ps at FF.
  No stage after the tree times shift mode with the port budgets.
- electrical: nets of 26 to 95 loads driven by BUFx5 and BUFx10 repair buffers, at OAI21 and OR
  inputs; the slew repair's 10% margin at global route did not cover the routed wire.
- clocks: the leaf clock nets on M2 and M3, above.

None of these can be mended without new wires, and the metal ECO's router (about 40 GB) could not
run beside this session's sign-off; they stand in ``signoff/pending``.
