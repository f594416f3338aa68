Layout run layout-4
===================

Layout-4 takes layout-3's placement (same netlist, outline, grid and bumps; placement stage key
unchanged) through a new clock tree and global route, with the fixes for layout-3's three sign-off
misses at their causes (*Layout run layout-3*):

- clock-pin slew: leaf buffers moved to their registers' median (commit ``ac2fc76``, trial leaf-1
  in *Clock leaf trial (leaf-1)*), and leaves whose registers spread over more than
  ``CTS_LEAF_SPAN`` (30 um of half-perimeter) split between copies of their buffer, each at its
  group's median (commit ``883a47c``): leaf-1 had kept three bank 5 registers on leaves of 55 um,
  96.8 ps at SS;
- max slew: global route repairs slew to ``GRT_SLEW_MARGIN`` (30%) under Liberty's limit, not 10%
  (commit ``883a47c``). On layout-3 the global route's parasitics read 264.8 ps at SS at
  ``_089750_/A2`` (a 40-load net of a BUFx10 repair buffer, ``net16461``), where sign-off's
  extraction read 315.0 ps at SS and 340.8 ps at FF: the estimate was 16% low at SS and 22% low
  against FF. The wire's capacitance agreed (23.0 against 24.4 fF) and the driver's own slew was
  lower after extraction (51 against 81 ps), so the difference lies in the wire's resistance;
- hold: a second round of repair and incremental reroute at global route and a 30 ps shift-mode
  hold margin at the tree (commit ``40c13e8``), and global route times the scan inputs' hold as
  shift mode does, with their setup cut (commit ``a77dcbd``); until then only the tree's shift
  pass had seen them.

The stages ran on 8 threads (detailed route on 10) from the scripts of commit ``a77dcbd``;
commit ``883a47c`` gives the same tree.

Clock tree
----------

.. code-block:: text

    after tree           setup slow  -477.1 ps  tns   -27605.8 ps  hold slow  -66.8 ps
    after setup repair   setup slow    30.4 ps  tns        0.0 ps
    before hold repair   setup slow    30.4 ps                       hold fast  -46.1 ps
    after hold repair    setup slow    30.0 ps                       hold fast    5.0 ps  cells 80490
    before shift repair  shift hold slow -105.1 ps  fast  -80.3 ps
    after shift repair   shift hold slow   64.0 ps  fast   28.1 ps                      cells 80524

    clk_core sinks after 89 padding buffers: 483.4 to 541.3 ps
    leaf buffers moved beside their registers: 82, the farthest 58.7 um off
    leaves split over 30 um of half-perimeter: 51, the widest 65.3 um, with 140 more buffers
    clock tree inputs over 55 ps at the slow corner: 93
      119.5 ps at clkbuf_3_5__f_g_bank\[6\].u_bank.gated_clk_split_1/A
    clk_core slow: 16873 register clock pins, mean 506.2 ps, from 471.2 to 574.0 ps
      1320 port registers, worst 32.9 ps off the mean (out_data[223]$_DFF_P_/CLK at 539.1 ps)
    clk_core fast: 16873 register clock pins, mean 307.9 ps, from 286.7 to 353.9 ps
      1320 port registers, worst 24.2 ps off the mean

The tree took 11.7 minutes and its hold step 12.3. Against layout-3's tree (*Layout run layout-3*,
the same as layout-2's):

.. code-block:: text

                                       layout-3             leaf-1               layout-4
    clk_core register pins at SS       371.5 to 472.3 ps    -                    471.2 to 574.0 ps
      mean                             403.8 ps             -                    506.2 ps
    port registers off the mean, SS    27.2 ps              not judged           32.9 ps
    hold buffers at the tree           1,419                1,623 (+27 shift)    1,640 (+34 shift)
    tree inputs over 55 ps at SS       135                  36                   93

The split leaves' buffers hang on the net above them, which now reaches the groups' medians: in
bank 6 it carries up to 119.5 ps of slew at SS to the copies' inputs. Those are inputs of the
tree, not clock pins, so neither the specification's 60 ps nor sign-off bounds them, but they
add delay: the mean insertion at SS rose by about 100 ps from layout-3 (80 ps of it already on
leaf-1), and one port register (``out_data[223]``) now sits 32.9 ps from the mean at SS, over the
30 ps of the *HJE specification* (Clocks and clock gating). The port budgets count from the mean, so block timing does not move
with it; the chip's clock tree must absorb the extra insertion delay, which the Liberty models
carry.

Global route
------------

No overflow on any layer; 2 rounds of repair and incremental reroute; 44.7 minutes:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              984918        292823           29.73%             0 /  0 /  0
    M3             1435172        493093           34.36%             0 /  0 /  0
    M4             1217061        284827           23.40%             0 /  0 /  0
    M5             1294161        174919           13.52%             0 /  0 /  0
    M6             1027024        213780           20.82%             0 /  0 /  0
    M7              913586          9021            0.99%             0 /  0 /  0

    global route         setup slow   -55.3 ps  tns    -5982.2 ps  hold fast  -12.9 ps  cells 80524
    after repair         setup slow     0.6 ps  tns        0.0 ps  hold fast    6.6 ps  cells 81917
    after repair 2       setup slow    20.1 ps  tns        0.0 ps  hold fast   10.0 ps  cells 81932
    clock pins over 55 ps at the slow corner: 23, worst 58.9 ps

The first round's slew repair at the 30% margin found 145 pins and put 261 buffers on 139 nets;
setup repair then took the slow corner from -44.8 to +20.1 ps, and 312 hold buffers and the
reroute took it back to +0.6 ps, which the second round restored (3 buffers, 220 threshold
swaps, 4 hold buffers). Setup and hold end at their margins (20 and 10 ps). The congestion picture
(``layout_4_congestion.png``, drawn by the global route stage) shows the demand in the spine band
between the bank rows, fullest in its western half and near its east end. Clock pins over 55 ps
at SS fell from leaf-1's 26 (worst 96.8 ps) to 23, worst 58.9 ps; the split took bank 5's wide
leaves off the list. At TT, where the specification bounds them at 60 ps, layout-3 read about
0.7 times its SS figures, so these pins are expected near 41 ps.

Detailed route, stopped
-----------------------

Detailed route started from the global route on 10 threads, alone on the machine. Its first pass
took 1 h 17 min 44 s (12 h 35 min of processor time, 40.3 GB peak) and left 41,693 violations,
as many as layout-3's 41,716 after 1 h 6 min:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 41693.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    491      0    368      0     89      0     24      0
    Metal Spacing       83      0    816      0   3705      0    850      0    297      0     58      0      8
    Short                0      1   2725    100   1045     46    791     43    204     21    171      4      7
    eolKeepOut           0      0  13023      0   1356      0   1388      0    128      0     21      0     15
    Total wire length = 852884 um.
    Total number of vias = 1127296.

At layout-3's pace for the later passes, and 17% slower as this first pass was, the route would
have ended about six hours after its start, past the point where this session had to land its
work, and a route cannot carry over into the next session. It was stopped after the first pass.
Layout-4's tree and global route stand as the record above; the route, finish, ECO and sign-off
are to be run again from them.

Time of detailed route: a probe
-------------------------------

Layout-3's detailed route took 5 h 9 min against layout-1's 2 h 57 min. Layout-3's grid carries
7 and 15 times layout-1's cuts on V7 and V8 (699,244 and 1,055,579 against 95,403 and 68,992
shapes in the router's region query), so that grid was the first suspect. The probe
(``drt_probe.tcl`` below, not part of the flow) ran detailed route on layout-3's global route
twice, on 7 threads beside layout-4's global route, once as it is and once with every M8 and M9
strap and every V7 and V8 cut taken out (7,480 boxes), and stopped each at 30% of its first pass:

.. code-block:: text

                            pin access    10% of pass 0   20% of pass 0
    grid as routed          10 min 54 s   4 min 15 s      10 min 7 s
    without M8, M9, V7, V8  11 min 33 s   4 min 23 s       9 min 0 s
    layout-3's run (10 threads, alone)    3 min 17 s       6 min 52 s

The grid above M7 changes the router's pace by about 10% at most, within the noise of a probe
beside another run, so it is not the cause. Nor are the lower straps: layout-3 kept layout-1's M5
and M6 straps and still took 66 minutes for its first pass against layout-1's 44 (layout-2, with
wider M5 and denser M6 straps, took 78). What layout-2 and layout-3 share against layout-1 is the
second-freeze netlist on a die 6.6% smaller: fewer cells, wires, vias and first-pass violations,
but more clock nets (1,952 against 1,810), more of them with the tree's non-default rule (377
against 240), and, on layout-3, twice layout-1's M7 straps (V6 cuts 120,232 against 64,428). Which
of these sets the pace is not measured. Layout-4's first pass runs at layout-3's pace (3 min 17 s
to 10%, 18 min 10 s to 40%, against 3 min 17 s and 15 min 54 s).

A second series ran alone on 14 threads, on layout-1's and layout-4's global routes and on
layout-4's with the tree's non-default rules taken off its 392 clock nets:

.. code-block:: text

                                 pin access   10%       20%       30%       left at 30%   memory at 30%
    layout-1                     6 min 25 s   2 min 11  4 min 17  6 min 33  9,904         28.9 GB
    layout-4                     5 min 10 s   2 min 26  5 min 41  8 min 17  9,158         32.1 GB
    layout-4, no clock NDR       5 min 41 s   2 min 36  5 min 6   7 min 43  7,725         32.1 GB

On this machine today layout-4 takes 1.26 times layout-1's time to 30% of the first pass, so the
gap is in the design, not in the host of the earlier runs. The clock nets' non-default rule costs
about 7% there. Layout-3's first pass lost most of its time after 60% (its last four tenths took
39 minutes against layout-1's 22), which these probes do not reach. Memory grows little with the
thread count (32.1 GB at 30% on 14 threads against layout-3's 30.6 GB on 10).

Global-route adjustments
------------------------

Most of the first pass's violations lie on M2 and M3 (23,400 and 10,400 of layout-4's 41,693),
so trial ``adj`` reran layout-4's global route from its tree with ``GRT_ADJUSTMENT`` raised on
those layers (M2 0.40 to 0.60, M3 0.30 to 0.45, the rest at 0.25) and was probed in the same way:

.. code-block:: text

                                 layout-4                  adj
    M2, M3 demand                292,823, 493,093          205,722, 423,717
    M4, M5, M6, M7 demand        284,827, 174,919,         342,786, 254,027,
                                 213,780, 9,021            241,323, 25,759
    overflow                     none                      none, after 10 extra iterations
    wire length                  1,028,952 um              1,050,076 um
    before repair                -55.3 ps, hold -12.9 ps   -94.9 ps, hold -29.4 ps
    after repair 2               +20.1 ps, hold +10.0 ps   +19.7 ps, hold +10.0 ps
    cells                        81,932                    82,193
    clock pins over 55 ps, SS    23, worst 58.9 ps         25, worst 62.8 ps
    global route time            44.7 min                  48.2 min
    pass 1 at 10%, 20%, 30%      2:26, 5:41, 8:17          2:08, 4:38, 7:01
    left at 30%                  9,158                     8,110

The trial reached 30% of the first pass 15% sooner with 11% fewer violations, at layout-1's pace,
and global route still met its margins, so the flow takes these adjustments from commit
``209ef6b`` on. The whole route's time is not measured: the probe stops at 30%, and layout-3 lost
most of its time later in the pass.

The probe, for the record (run with ``openroad -threads 7`` and stopped by hand)::

    read_db layout-3/6_2_route_global.odb
    read_guides layout-3/6_2_route.guide
    # with PROBE_STRIP: odb::dbSBox_destroy on every supply box on M8 or M9 and every
    # supply via whose bottom layer is M7 or M8
    # with PROBE_NDR_OFF: $net setNonDefaultRule NULL on every net that has one
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route -droute_end_iter 1 -verbose 1
