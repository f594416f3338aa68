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

The tree scripts were started seven times on this placement. Each of the first six was stopped on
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
   * - 6 (``f4cb134``)
     - the tree stage ended with every rising edge from 490.8 to 548.0 ps at SS, but its report
       read 99.8 ps: the three lockup latches open on the falling edge, which arrived up to
       590.6 ps; and the 20 macro gates (ICGx5) read 74.0 ps at their outputs, over the 60 ps
       limit
     - a buffer after each macro gate, lockup latches one level up, padding on each sink's active
       edge (``38afe78``)

The seventh start (commit ``38afe78``) ran the tree stage in 26 min 56 s (14 min 27 s for the
tree, 12 min 29 s for hold). Its slew repair sized 11 drivers up and cloned 18 in three rounds,
the padding added 127 buffers in eight rounds, and the stage's own report (flow/clock_report.tcl,
placement estimates) reads:

.. code-block:: text

    SS clock pins of clk_core: 16873 registers, 20 macros, from 490.2 to 547.2 ps (57.0 ps), 0 more than 60 ps before the latest
    SS port registers of clk_core: 1320, mean 517.8 ps, worst 26.9 ps off at out_data[313]$_DFF_P_/CLK (490.9 ps), 0 over 30 ps
    SS tree slew of clk_core: 22600 pins, worst 54.4 ps at clkbuf_0_g_bank[2].u_bank.gated_clk_part_2/A, 0 over the clock-path limit of 60.0 ps
    FF clock pins of clk_core: 16873 registers, 20 macros, from 302.6 to 344.0 ps (41.4 ps), 0 more than 60 ps before the latest
    FF tree slew of clk_core: 22600 pins, worst 50.7 ps at clkbuf_leaf_166_clk_core_regs/A, 0 over the clock-path limit of 60.0 ps
    tree cells of clk_core: 3371 (1035 of them dummy loads), LVT 3371
    hold cells: 1833

    after tree           setup slow  -627.7 ps  hold slow  -57.2 ps  cells 78999
    after setup repair   setup slow    29.1 ps  hold slow  -57.2 ps  cells 79090
    after hold repair    setup slow    -2.4 ps  hold fast    0.4 ps  cells 80888

Every tree cell is LVT. The macros' arrivals lie from 20.6 ps before to 31.1 ps after their
bank's register mean. The port registers' mean arrival at SS is 517.8 ps on this estimate (on
layout-6 the tree stage's estimate of all registers was 506.2 ps), since the padding lifts the
early branches to the latest one.

Global route
------------

The first global route (commit ``38afe78``, 61 min) balanced the tree on its own parasitics: its
slew repair sized 16 drivers up and cloned 19 in three rounds, and the padding added 33 buffers
in seven rounds, which took the sinks from 503.6 to 571.6 ps to 535.8 to 596.2 ps (60.4 ps) at SS.
Each padding round moved the latest sink a few picoseconds later too, and with the tree stage's
40 ps window and its 18 ps smallest pad the spread settles near 60 ps. The stage then stopped in
its first repair round on ``[ERROR EST-0104] inconsistent parasitics state``:

.. code-block:: text

    global route         setup slow   -80.9 ps  tns    -2986.3 ps  hold fast  -17.3 ps  cells 80924
    clock tree: 16 drivers sized up and 19 cloned, 33 padding buffers, then 2 and 1; clk_core sinks from 535.8 to 596.2 ps at the slow corner
    after tree balance   setup slow  -108.2 ps  tns    -5955.1 ps  hold fast  -18.5 ps  cells 80977

The second global route (commit ``0f29b2b``) routes the design again from scratch after the
balance and pads to a 30 ps window there.

The second global route (commit ``0f29b2b``, 40 min 44 s) padded to the 30 ps window on the
incremental routes, which took the sinks from 503.6 to 571.6 ps to 545.9 to 593.6 ps (47.7 ps) in
three rounds; the latest sink moved 20.7 ps later in the second round, as if a pad had gone in
above it, which was not traced. Four pad inputs stayed over 55 ps (worst 63.3 ps at
``grtpad_18/A``), and the slew repair stopped there since their drivers were at the top of their
ladder or could not be cloned. The whole new global route then read the same tree at 523.0 to
599.3 ps (76.3 ps): the incremental sessions had routed the new clock nets otherwise than a whole
route does, so a balance set on them does not hold. The stage then stopped again with
``[ERROR EST-0104] inconsistent parasitics state`` in its first repair round, so the incremental routes are not its cause; the
tree edits made in the same session under global-route parasitics are the likely one:

.. code-block:: text

    global route         setup slow   -80.9 ps  tns    -2986.3 ps  hold fast  -17.3 ps  cells 80924
    clock tree: 16 drivers sized up and 19 cloned, 43 padding buffers, then 2 and 1; clk_core sinks from 523.0 to 599.3 ps at the slow corner
    after tree balance   setup slow  -114.1 ps  tns    -2268.0 ps  hold fast  -30.3 ps  cells 80987

That session stopped there. What the run showed:

- The balance at global route has to be measured on whole global routes, as the detailed router
  will follow them (on layout-6 a whole new global route of the final database followed the
  routed arrivals with a standard deviation of 4.8 ps a sink), and repeated after each round of
  pads, rather than on incremental routes.
- The repair after the balance must not share its session with the tree's database edits: the
  balance writes its database and a fresh session reads it for the global route's repair, as
  the tree stage's two steps do.
- The tree stage's figures (57.0 ps, 26.9 ps, 54.4 ps, one flavour) stand on placement
  estimates only; the first global route read the same tree at 503.6 to 571.6 ps (68.0 ps)
  before its padding.

An inspection run then tried the second point on the tree stage's database: one session
routed it globally, sized up 5 tree drivers and cloned 19 under the global route's parasitics and
wrote its database, and a fresh session read that, routed it globally again and ran the
repair's ``repair_design`` without error (354 buffers in 184 nets).

Global route in two sessions
----------------------------

Commit ``460a379`` splits the stage as the inspection run did. The balance step reads the tree
stage's database, routes, balances the tree on incremental routes as before and writes
``6_2_balance.odb``; the repair step reads it in a session of its own, routes the whole design
again and runs the two repair rounds. Both steps also time ``scan_en``'s hold from its shift
budget's minimum (review row 35), so the repair sees the SE pins.

From an empty build folder at ``460a379`` on a 15-core host, ``make`` rebuilt synthesis to the
tree stage with the seventh start's figures to the digit (the tree stage's report above, the
same slack lines). The tree stage took 6 min 1 s and hold 4 min 42 s, the balance step 10 min
54 s and the repair step 49 min 23 s, most of it in the first round's hold repair (4,014
endpoints, single-threaded). The repair step ran both rounds without error:

.. code-block:: text

    global route         setup slow   -80.9 ps  tns    -2986.3 ps  hold fast  -17.3 ps  tns   -854.3 ps  cells 80924
    clock tree: 16 drivers sized up and 19 cloned, 43 padding buffers, then 2 and 1
    clk_core sinks from 523.0 to 599.4 ps at the slow corner on a whole global route
    after tree balance   setup slow  -121.0 ps  tns    -2131.2 ps  hold fast  -30.4 ps  tns  -1684.8 ps  cells 80987
    after repair         setup slow   -26.2 ps  tns      -34.8 ps  hold fast    3.9 ps  tns      0.0 ps  cells 85141
    after repair 2       setup slow    19.9 ps  tns        0.0 ps  hold fast   12.7 ps  tns      0.0 ps  cells 85190
    clock pins over 55 ps at the slow corner: 3, worst 76.9 ps

The global route has no overflow (24.4% of the routing resource used, M3 the fullest at 40.0%).
The first repair round added 446 buffers in 243 nets for slew and 30 for setup and took hold
from -30.4 ps (an SI pin in bank 0) to +3.9 ps; the second met the setup margin. The stage's
clock report on the global route's parasitics (flow/clock_report.tcl) reads the tree against
the specification's aims:

.. code-block:: text

    SS clock pins of clk_core: 16873 registers, 20 macros, from 523.0 to 599.4 ps (76.4 ps), 624 more than 60 ps before the latest
    SS port registers of clk_core: 1320, mean 562.3 ps, worst 31.9 ps off at u_west_port.entry_data[450]$_DFF_P_/CLK (530.4 ps), 21 over 30 ps
    SS tree slew of clk_core: 22726 pins, worst 82.5 ps at clkbuf_2_0__f_g_bank[1].u_bank.gated_clk_clone_3/A, 14 over the clock-path limit of 60.0 ps
    FF clock pins of clk_core: 16873 registers, 20 macros, from 326.6 to 387.2 ps (60.6 ps), 2 more than 60 ps before the latest

The balance on incremental routes does not hold on the whole route (47.7 ps on the incremental
routes in the earlier run, 76.4 ps here), as the first point above says; that is not changed.

Detailed route to sign-off
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` then ran the rest from that global route, at commit
``460a379`` in the same build folder (14 router threads, jemalloc). Detailed route took 1 h 36 min
40 s (the router's own 1 h 34 min, 20 h 35 min of processor time, peak 38.7 GB) and ended with no
violation; its passes against layout-6's:

.. code-block:: text

    pass            layout-7           layout-6
    0               20 min   24,880    36,287
    1               32 min    5,325     6,061
    2               25 min    4,119     4,641
    3               14 min      147       152
    4 and later      3 min   3, 3, 0   7, 1, 0

The finish stage (3 min 48 s) timed its extraction at setup +9.5 ps at SS and hold +2.5 ps at FF.
The ECO without metal found nothing to repair for setup, hold or slew and made no edit; it
reports one clock pin over its 58 ps bound at TT, an ICG clone's CLK pin in bank 5 at 61.3 ps
(sign-off's clock check reads clock-pin slew at TT at most 35.1 ps over the register and macro
clock pins, against 60 ps). The views' clock report on the routed extraction:

.. code-block:: text

    SS clock pins of clk_core: 16873 registers, 20 macros, from 503.8 to 570.8 ps (67.0 ps), 500 more than 60 ps before the latest
    SS port registers of clk_core: 1320, mean 535.0 ps, worst 30.2 ps off at u_west_port.entry_data[450]$_DFF_P_/CLK (504.8 ps), 3 over 30 ps
    SS tree slew of clk_core: 22726 pins, worst 68.7 ps at clkbuf_2_0__f_g_bank[1].u_bank.gated_clk_clone_3/A, 9 over the clock-path limit of 60.0 ps
    TT clock pins of clk_core: 16873 registers, 20 macros, from 384.0 to 437.6 ps (53.5 ps), 0 more than 60 ps before the latest
    FF clock pins of clk_core: 16873 registers, 20 macros, from 315.8 to 363.7 ps (47.9 ps), 0 more than 60 ps before the latest
    tree cells of clk_core: 3434 (1035 of them dummy loads), LVT 3434

Sign-off (excerpt of its log, lock compared):

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hje: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +9.5 ps at SS (``line_valid`` to ``line_data[375]``), hold +2.5 ps at FF in
both modes (``g_bank[4].u_bank.u_request_fifo.entry_word[86]`` to its node macro's
``wd_in[119]``), shift-mode setup +3,825.8 ps, 88,424 timed endpoints, clock-pin slew at TT
35.1 ps, static IR drop 0.54% on VDD and 1.04% on VSS (estimates), 145.6 mW. ``runs/signoff.csv``
holds them.

Of the own checks, scan shift, the four-state reset of the final netlist, the random start, the
SLVT share, the bank spine note and ``scan_enable`` (17,142 SE pins, hold 79.8 / 45.0 / 27.0 ps
at SS / TT / FF) pass. ``clock_tree`` fails in every mode and corner: at SS on the spread (67.0
ps against about 60 ps), the port registers (3 over 30 ps, worst 30.2 ps) and the tree slew (9
pins over 60 ps); at TT and FF on the tree slew alone (7 and 8 pins, worst 68.3 and 71.3 ps).
Those are the specification's tree aims, and layout-7 misses them. The floorplan rules pass
(utilization 47.76% at the start). ``make handoff`` built the views and its read-back passed at
every corner in both modes (tolerance 10 ps); at SS in functional mode the models lie within 5.0
ps of the flat top. ``make signoff`` exits with ``make signoff failed: own``, for ``clock_tree``.

The layout picture is ``runs/layout_7_routed.png``. The back end's summary counts the global
route stage's time from its repair step only (49.4 min; the balance step took 10.9 min more).

The commits after ``460a379`` change documents and one comment of ``flow/route_global.tcl``; the
comment changes the stage keys from global route on, so ``make`` there runs those stages again
with the same commands.

Not run on layout-7: ``signoff run --release`` (main is not a release) and the metal ECO (nothing
needed it).
