Layout run layout-8
===================

Layout-8 is layout-7 (the frozen RTL at commit ``3aa0280``, the second freeze's outline, release
1.1's clock tree) with one change in the global route stage's repair step (commit ``0574531``):
after its last repair round, the tree's slew rounds run again on the whole global route. It ran
``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on a 15-core host.

Why
---

On layout-7 sign-off passed, but 9 pins inside the clock tree read over the constraints' 60 ps
clock-path slew at SS (worst 68.7 ps at ``clkbuf_2_0__f_g_bank[1].u_bank.gated_clk_clone_3/A``;
7 at TT, 8 at FF), in both modes. Those are the sign-off items ``hje:electrical:slew/MODE/CORNER``
(Liberty's and the SDC's slew limits), which the installed sign-off command passed. The balance
step's slew rounds had left every tree input under 55 ps on its incremental routes, but the
repair step's whole route read the same tree up to 82.5 ps at SS (14 pins over 60 ps), and no
later step edits the tree: the resizer's ``repair_design`` leaves clock nets alone.

Global route
------------

Synthesis to the tree stage repeated layout-7 to the digit (the tree stage's report: 57.0 ps
spread, 26.9 ps port registers, 54.4 ps tree slew at SS). The balance step took 30 min 51 s and
the repair step 78 min 41 s on this host (layout-7: 10 min 54 s and 49 min 23 s, the same
commands up to the new rounds; the host ran slower throughout, the detailed route too). The
repair step's timing file:

.. code-block:: text

    global route         setup slow   -80.9 ps  tns    -2986.3 ps  hold fast  -17.3 ps  tns   -854.3 ps  cells 80924
    clock tree: 16 drivers sized up and 19 cloned, 43 padding buffers, then 2 and 1
    clk_core sinks from 523.0 to 599.4 ps at the slow corner on a whole global route
    after tree balance   setup slow  -121.0 ps  tns    -2131.2 ps  hold fast  -30.4 ps  tns  -1684.8 ps  cells 80987
    after repair         setup slow   -26.2 ps  tns      -34.8 ps  hold fast    3.9 ps  tns      0.0 ps  cells 85141
    after repair 2       setup slow    19.9 ps  tns        0.0 ps  hold fast   12.7 ps  tns      0.0 ps  cells 85190
    clock tree slew on the whole route: 7 drivers sized up and 9 cloned
    after tree slew      setup slow    19.9 ps  tns        0.0 ps  hold fast   -1.4 ps  tns     -1.4 ps  cells 85199
    clock pins over 55 ps at the slow corner: 0, worst 51.0 ps

Up to the second repair round these are layout-7's lines. The new rounds found 24 tree inputs
over 55 ps (worst 84.4 ps at ``clkbuf_2_0__f_g_bank[1].u_bank.gated_clk_clone_3/A``), then 14
(worst 74.9 ps at ``g_bank[5].u_bank.u_clock_gate.u_icg_clone_3/CLK``), then none. The global
route has no overflow (24.4% of the routing resource used). The sized-up and cloned drivers
moved their subtrees earlier, which cost hold: one path in bank 1
(``u_return_skid.entry_pair[0][176]`` to ``slot_row[0][27]``) reads -1.4 ps at FF, and the next
ones +1.7 and +2.0 ps. No resizer runs after the new rounds in that session, as the stage's
comment says (EST-0104), so that hold is left to the ECO's threshold swaps. The stage's clock
report on the global route's parasitics:

.. code-block:: text

    SS clock pins of clk_core: 16873 registers, 20 macros, from 523.0 to 589.9 ps (67.0 ps), 29 more than 60 ps before the latest
    SS port registers of clk_core: 1320, mean 561.9 ps, worst 31.5 ps off at u_west_port.entry_data[450]$_DFF_P_/CLK (530.4 ps), 8 over 30 ps
    SS tree slew of clk_core: 22744 pins, worst 54.8 ps at clkbuf_4_0__f_u_partition_buffer.g_entry[3].entry_clk/A, 0 over the clock-path limit of 60.0 ps
    FF clock pins of clk_core: 16873 registers, 20 macros, from 326.6 to 372.3 ps (45.7 ps), 0 more than 60 ps before the latest
    FF tree slew of clk_core: 22744 pins, worst 51.9 ps at clkbuf_leaf_15_clk_core/A, 0 over the clock-path limit of 60.0 ps
    tree cells of clk_core: 3443 (1035 of them dummy loads), LVT 3443

Layout-7's whole route read 76.4 ps of spread, 21 port registers over 30 ps and 14 tree pins
over 60 ps at this point.

Detailed route
--------------

The detailed route ran from that global route (14 threads, jemalloc) and ended with no violation
after 4 h 8 min 31 s for the stage (the router's own 4 h 1 min 56 s, 53 h 29 min of processor
time, peak 38.8 GB); its passes against layout-7's:

.. code-block:: text

    pass            layout-8           layout-7
    0               60 min   24,944    24,880
    1               82 min    5,376     5,325
    2               54 min    4,264     4,119
    3               39 min       99       147
    4 and later      7 min    2, 0      3, 3, 0

The passes' violations follow layout-7's; their times are two and a half to three times
layout-7's, as the stages before it ran 1.6 to 2.8 times slower on this host.

Finish and ECO
--------------

The finish stage (5 min 59 s) timed its extraction at setup +18.3 ps at SS and hold -9.6 ps at
FF. The ECO without metal then read:

.. code-block:: text

    before               setup slow    18.3 ps  tns        0.0 ps  hold fast   -9.6 ps  tns     -9.6 ps  max slew pins 16  clock pins over 58 ps at typical 0  cells 85199
    16 cells swapped to a lower threshold flavour; no wire changes
    11 cells swapped to a higher threshold flavour for hold, 0 kept back by setup or slew; no wire changes
    after                setup slow    18.3 ps  tns        0.0 ps  hold fast   -6.5 ps  tns     -6.5 ps  max slew pins 16  clock pins over 58 ps at typical 0  cells 85199

Hold misses by 6.5 ps at FF on one path in bank 1, from
``g_bank[1].u_bank.u_return_skid.entry_pair[0][106]`` to ``entry_pair[0][163]``, a register to
register path below one of the drivers that the new rounds sized up or cloned. The resizer's hold
repair ran before those rounds, and the threshold swaps are too small for it. The slew swaps left
16 pins over the ECO's slew bound (layout-7 had none); they were not read further. No clock pin
is over the ECO's 58 ps bound at TT (layout-7 had one, an ICG clone's CLK pin in bank 5).

So layout-8 mends the tree slew at the global route, at the price of a hold miss that no stage
after it repairs. The slew rounds belong before the repair's hold repair, in a session of their
own on a whole route (the resizer can't run after tree edits in the same session). That is not
built in this run, and the change of ``0574531`` is reverted on main. Layout-8's sign-off was
stopped before its timing groups, so ``runs/signoff.csv`` keeps layout-7's figures.

Sign-off's electrical group
---------------------------

``signoff run signoff/hje.toml --only electrical -v`` on layout-8's views (after the ECO without
metal; 17 min 43 s) failed 4 of its 13 items, on data pins alone:

.. code-block:: text

    FAIL  electrical   9 of 13 items passed, 1063 s
            fail slew/func/SS: 13 pins over; worst _110717_/B2 0.3243 ns (at most 0.32), _110724_/B2 0.3242 ns (at most 0.32)
            pass slew/func/TT: 0 pins over; worst _110717_/B2 0.3195 ns (at most 0.32)
            fail slew/func/FF: 16 pins over; worst _110717_/B2 0.3317 ns (at most 0.32), _110724_/B2 0.3317 ns (at most 0.32)
            fail slew/shift/SS: 13 pins over; worst _110717_/B2 0.3243 ns (at most 0.32), _110724_/B2 0.3242 ns (at most 0.32)
            pass slew/shift/TT: 0 pins over; worst _110717_/B2 0.3195 ns (at most 0.32)
            fail slew/shift/FF: 16 pins over; worst _110717_/B2 0.3317 ns (at most 0.32), _110724_/B2 0.3317 ns (at most 0.32)

No tree pin is over the constraints' 60 ps clock-path limit in any mode or corner, where
layout-7 has 9, 7 and 8 at SS, TT and FF. The pins over Liberty's 320 ps are loads of one net,
``net16725``, which a ``BUFx10_ASAP7_75t_L`` (``place16726``) drives to 108 loads (all 16 pins
of the FF report, read from the sign-off netlist). The ECO also counted 16 pins over their slew
limit; the two lists were not matched pin by pin. The capacitance items pass.

Metal ECO
---------

The ECO with metal (``ECO_METAL = 1``) then ran on layout-8's finished database. Its edit step
(8 threads) read:

.. code-block:: text

    before               setup slow    18.3 ps  tns        0.0 ps  hold fast   -9.6 ps  tns     -9.6 ps  max slew pins 16  clock pins over 58 ps at typical 0  cells 85199
    after design repair  setup slow    18.3 ps  tns        0.0 ps  hold fast   -9.6 ps  tns     -9.6 ps  max slew pins 3  clock pins over 58 ps at typical 0  cells 85200
    after repair         setup slow    18.3 ps  tns        0.0 ps  hold fast    8.1 ps  tns      0.0 ps  max slew pins 3  clock pins over 58 ps at typical 0  cells 85222
    48 nets left for the router, 0 hold buffers inserted by pin

Its router (8 threads, jemalloc) took 46 nets to route. Its first pass visited every tile in
1 h 26 min 39 s (peak 37.7 GB) and ended with 1,433 violations, most of them metal spacing on M1
(461) and M2 (838); the routed database it started from had none. The run was stopped 11 minutes
into the second pass, since the passes left could not end, with views and sign-off, within the
session. The metal ECO has not converged on this die, as on layout-6 (*Layout run layout-6*).

