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

Layout-7 stops here for this session. What it shows for the next start:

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
repair's ``repair_design`` without error (354 buffers in 184 nets). The scripts of that run are
not part of the flow yet.

Not run on layout-7: the global route's repair, detailed route, finish, ECO, views, sign-off, the
own checks and the hand-off.
