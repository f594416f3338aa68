Layout run layout-5
===================

Layout-5 places the second-freeze netlist again (same synthesis, outline, grid and bumps as
layout-3 and layout-4; the stages up to scan reused by key) at a lower placement density, and
takes it through the current flow: layout-4's clock tree (leaf buffers beside their registers,
wide leaves split), global route with two rounds of repair, a 30% slew margin and the M2 and M3
adjustments of trial adj (*Layout run layout-4*, commit ``209ef6b``), then detailed route.

The stages ran from the scripts of commit ``619c8c0`` with ``PLACE_DENSITY=0.45`` on make's
command line, which gives the same stage keys as commit ``2d554dc``, where the flow takes that
density; detailed route ran from commit ``57678ce`` (14 threads). Placement, tree and global route
ran on 8 threads, alone on the machine.

Why a lower density
-------------------

Layout-4's detailed route spent 78 minutes on its first pass and left 41,693 violations, most of
them end-of-line keep-outs and spacing on M2 and M3, though global route used only 30 to 34% of
those layers. A probe (``density.tcl`` below, not part of the flow) binned the standard cells of
layout-4's global route into 10 um squares of the core and divided each bin's cell area by its
free area (bins more than half under a macro left out):

.. code-block:: text

                                 layout-4 (0.60)      layout-5 placement (0.45)
    cells over the free core     31.6% (routed),      28.9%
                                 28.7% as placed
    bins, 25th percentile        0.033                0.216
    median                       0.349                0.311
    75th percentile              0.579                0.417
    90th percentile              0.625                0.437
    99th percentile              0.700                0.481
    fullest bin                  0.786                0.498

At a target density of 0.60 the placer packed the cells at about 0.6 along the spine and in the
bank tiles and left a quarter of the free core nearly empty (the white areas of
``place.png``), though cells need only 29% of it. At 0.45 they spread over the free core
(``layout_5_place.png``) and no bin exceeds 0.50. The expectation was fewer pin-access conflicts
on M2 and M3 per router tile, and so a shorter first pass.

Placement
---------

.. code-block:: text

    global placement     setup slow  -128.4 ps  tns    -4610.1 ps (before repair)
    placement            setup slow    17.3 ps  tns        0.0 ps  hold 39.8 ps (ideal clocks)
    cells                76,681 placed by the detailed placer; 29,966 um2, 48% of the core
    half-perimeter wire  809,567 um after legalization

Layout-3's placement (the one layout-4 kept) met +19.1 ps with 75,600 cells.

Clock tree
----------

.. code-block:: text

    after tree           setup slow  -772.1 ps  tns   -65006.0 ps  hold slow  -66.1 ps
    after setup repair   setup slow    29.3 ps  tns        0.0 ps                        cells 80676
    before hold repair   setup slow    29.9 ps                       hold fast  -55.1 ps
    after hold repair    setup slow    10.4 ps                       hold fast    4.9 ps  cells 82695
    before shift repair  shift hold slow -130.4 ps  fast  -96.5 ps
    after shift repair   shift hold slow   70.2 ps  fast   27.8 ps                      cells 82746

    clk_core sinks after 188 padding buffers: 530.5 to 589.2 ps
    leaf buffers moved beside their registers: 210, the farthest 53.2 um off
    leaves split over 30 um of half-perimeter: 173, the widest 77.4 um, with 370 more buffers
    clock tree inputs over 55 ps at the slow corner: 226 (worst 107.7 ps, u_regs counter clock)
    clk_core slow: 16875 register clock pins, mean 558.3 ps, from 528.3 to 616.5 ps
      1320 port registers, worst 28.7 ps off the mean (out_data[407]$_DFF_P_/CLK at 587.0 ps)
    clk_core fast: 16875 register clock pins, mean 336.1 ps, from 314.0 to 365.0 ps
      1320 port registers, worst 21.6 ps off the mean

The tree took 13.1 minutes and its hold step 10.2. Against layout-4:

.. code-block:: text

                                       layout-4             layout-5
    clk_core register pins at SS       471.2 to 574.0 ps    528.3 to 616.5 ps
      mean                             506.2 ps             558.3 ps
    port registers off the mean, SS    32.9 ps              28.7 ps
    leaves split                       51                   173
    cells added by hold repair         1,640 (+34 shift)    2,019 (+51 shift)
    tree inputs over 55 ps at SS       93                   226

Spread registers need longer leaves: three times as many were split, the mean insertion at SS
rose by another 52 ps, and hold repair added 23% more cells. The port registers came back within
the 30 ps of the mean that the *HJE specification* (Clocks and clock gating) gives.

Global route
------------

No overflow on any layer; 2 rounds of repair and incremental reroute; 47.7 minutes:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              601541        251862           41.87%             0 /  0 /  0
    M3             1063342        498261           46.86%             0 /  0 /  0
    M4             1217061        349065           28.68%             0 /  0 /  0
    M5             1294161        286575           22.14%             0 /  0 /  0
    M6             1027024        299073           29.12%             0 /  0 /  0
    M7              913586         26978            2.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1178559 um

    global route         setup slow   -13.0 ps  tns     -106.2 ps  hold fast  -18.5 ps  cells 82746
    after repair         setup slow     8.9 ps  tns        0.0 ps  hold fast    8.8 ps  cells 84132
    after repair 2       setup slow    20.1 ps  tns        0.0 ps  hold fast   10.0 ps  cells 84155
    clock pins over 55 ps at the slow corner: 21, worst 58.4 ps

Against trial adj (layout-4's tree with the same adjustments): wire length 1,178,559 um against
1,050,076 um (+12%), cells 84,155 against 82,193 (+2.4%), the same end slack (+20.1 and +10.0 ps
against +19.7 and +10.0 ps), and one clock pin fewer over 55 ps. The congestion picture
(``layout_5_congestion.png``) shows the demand spread wider around the spine than layout-4's,
with the fullest spots in the spine's western half and at its east end.

Detailed route: the pace, and a probe of the grid's lower stacks
-----------------------------------------------------------------

Detailed route started from this global route on 12 threads at 14:06 (commit ``2d554dc``) and
reached 10%, 20% and 30% of its first pass at 4:02, 7:37 and 12:06 with 7,757 violations, no
sooner than layout-4's 3:17, 7:27 and 11:00 on 10 threads. It was stopped there to probe the
cause on the same database, each probe alone on the machine on 14 threads (``drt_probe5.tcl``
below, not part of the flow):

.. code-block:: text

                                      pin access   10%      20%      30%      left at 30%  memory at 30%
    layout-5 as routed                5 min 18 s*  3:04     6:25     10:14    7,757        33.0 GB
    without the M2-M5 supply stacks   4 min 7 s    3:03     5:41     9:21     6,547        32.0 GB
    (153,097 supply vias on V2, V3 and V4 taken out)
    trial adj (density 0.60)          -            2:08     4:38     7:01     8,110        -
    layout-4 (density 0.60)           5 min 10 s   2:26     5:41     8:17     9,158        32.1 GB

    * pin access of the 12-thread run

The first pass's progress counts router tiles in a fixed order across the die, so a tenth of it
covers the same area in every run, but not the same number of cells: at 0.45 the first 30% of the
tiles carry the cells that 0.60 had packed further in, and this part of the pass took 46% longer
than trial adj's. Whether the whole pass is shorter is not known from a probe; the route below
measures it.

The grid's M5 straps stand 2.7 um apart (the platform's example grid has 5.4 um), and each joins
the M2 rails below it through a stack of V2, V3 and V4 cuts at every rail. Taking every one of
those stacks out made the first 30% of the pass 9% faster with 16% fewer violations: a real cost,
but not the cause of a route that takes five hours. Neither density nor the lower grid explains
the router's pace; its memory (32 to 33 GB at 30% in every run here) is the same in all of them.

Detailed route, first pass
--------------------------

Detailed route ran again from this global route with the flow's script on 14 threads (commit
``57678ce``), alone on the machine, and was stopped when its first pass ended, so that trial adj's
global route could be routed in the same way (below):

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 32557.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    478      0    588      0     92      0     26      0
    EOL                  0      0   1358      0    167      0    270      0     33      0     24      0      0
    Metal Spacing      103      0    640      0   2203      0    775      0    365      0    100      0      4
    Recheck             24      0   4277      0   3011      0   1313      0    365      0     67      0      7
    Short                0      1   1466     53    531     35    626     73    392     13    177      6      5
    eolKeepOut           0      0  10797      0    660      0   1222      0    138      0     72      0      0
    [INFO DRT-0267] cpu time = 13:01:22, elapsed time = 00:58:21, memory = 37550.98 (MB), peak = 41903.37 (MB)
    Total wire length = 978983 um.
    Total number of vias = 1108348.

.. code-block:: text

                         layout-4, 10 threads     layout-5, 14 threads
    pin access           8 min 5 s                3 min 19 s
    first pass           1 h 17 min 44 s          58 min 21 s
      processor time     12 h 35 min              13 h 1 min
      10% .. 100%        3:17 7:27 11:00 18:10    2:31 5:12 8:56 14:37
                         23:30 32:00 43:47 51:27  18:54 26:56 34:44 40:48
                         67:29 77:36              50:22 58:15
    violations after it  41,693                   32,557 (-22%)
      on M2              24,209                   18,538 (-23%)
      on M3              10,369                    6,572 (-37%)
    wire, vias           852,884 um, 1,127,296    978,983 um, 1,108,348
    peak memory          40.3 GB                  41.9 GB

The first pass did the same work (3.5% more processor time, with 15% more wire) and left 22%
fewer violations, 37% fewer on M3. Layout-4 ran without the adjustments of trial adj, so trial
adj's global route (layout-4's placement at 0.60 and tree, the same adjustments and repair as
layout-5) was then routed in the same way on 14 threads, alone (with the probe script and no
iteration limit):

.. code-block:: text

                         trial adj (0.60)         layout-5 (0.45)
    pin access           5 min 39 s               3 min 19 s
    first pass           48 min 12 s              58 min 21 s
      processor time     10 h 43 min              13 h 1 min (+21%)
      10% .. 100%        1:57 4:36 7:30 12:48     2:31 5:12 8:56 14:37
                         16:54 23:21 30:30 35:12  18:54 26:56 34:44 40:48
                         42:54 48:06              50:22 58:15
    violations after it  36,287                   32,557 (-10%)
      on M2, M3          19,581, 8,173            18,538, 6,572
    wire, vias           861,431 um, 1,106,430    978,983 um, 1,108,348
    peak memory          41.9 GB                  41.9 GB

The lower density left 10% fewer violations but cost 21% more processor time, with 14% more wire,
and the passes after the first reroute every net again. The router's time follows its routing
work more than the pins' local density, so the flow keeps 0.60 (commit ``42d2cbb``), and the M2
and M3 adjustments, which took the first pass from layout-4's 12 h 35 min of processor time to
trial adj's 10 h 43 min (-15%), stand as the gain. At layout-3's ratio of the whole route to its
first pass (5 h 9 min to 1 h 6 min), trial adj's route would take about 3 h 45 min on 14 threads;
the route of trial adj continued into its second pass (below).

Second pass of trial adj, and the router's memory
-------------------------------------------------

The second pass reached 10% and 20% at 6:47 and 15:51 (about 80 minutes for the pass at that
pace, against 48 for the first), with 41.2 and 42.2 GB. CI of commit ``42d2cbb`` was then started
beside it, and the kernel stopped the router for want of memory when it held 44.4 GB
(``Out of memory: Killed process ... openroad.bin ... anon-rss:44424836kB``). Layout-3's route on
10 threads peaked at 42.9 GB in the same pass; the first pass here peaked 1.6 GB over layout-4's
on 10 threads. On this 47 GB machine a route on 14 threads therefore leaves no room for anything
beside it, and may not fit alone.

The memory rises with each tenth of the first pass and stays, though each tile's worker ends
with its tile, which points at the allocator keeping freed memory rather than at the router's
data. Two probes of trial adj's global route on 14 threads (``drt_probe5.tcl``, stopped at 30%):

.. code-block:: text

                                 pin access       10%               20%               30%
    glibc (the route above)      5 min 39 s       1:57, 15.6 GB     4:36, 26.7 GB     7:30, 32.4 GB
    glibc, MALLOC_ARENA_MAX=1    over 14 min, stopped in pin access (threads wait on one arena)
    jemalloc (LD_PRELOAD)        3 min 5 s        1:56, 14.9 GB     4:32, 25.1 GB     7:42, 10.4 GB

Under jemalloc the router reached 30% at the same pace with the same 8,110 violations, and gave
back the memory of finished tiles: 10.4 GB at 30% against 32.4 GB. The memory within a tenth (25
GB at 20%) is about the same, so the peak of a whole route under jemalloc is not known from the
probe. The flow runs detailed route and the ECO's router under jemalloc from commit ``bd5eb55``
(``DRT_ALLOCATOR``; the stage stops with a message when the library is missing). The later passes reroute every net again (layout-3's second,
third and fourth passes took 1 h 38 min, 1 h 11 min and 58 min on 10 threads, each at full load,
*Layout run layout-3*), so their time follows the routing work more than the violation count.
The 30% mark came 13% sooner in this run than in the probe of the same database above (8:56
against 10:14), so pace figures compare only between runs made the same way.

The probes, for the record::

    # density.tcl: read_db, then for each instance that is not a block its area into the 10 um
    # bin of its centre; macro boxes mark the bins they cover; each bin's cell area divided by
    # its free area (bins with under half free left out); percentiles printed
    # drt_probe5.tcl, run with openroad -threads 14 and stopped at 40% of the first pass:
    read_db layout-5/6_2_route_global.odb
    read_guides layout-5/6_2_route.guide
    # with PROBE_STRIP_LAYERS="M2 M3 M4": odb::dbSBox_destroy on every VDD and VSS via box
    # whose bottom layer is M2, M3 or M4
    set_thread_count 14
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route -droute_end_iter 1 -verbose 1

The flow's own route stage under jemalloc (commit ``bd5eb55``, 14 threads, trial adj's global
route, with CI beside it for most of the run) was started at the end of the session only to read
its memory, and stopped there at 60% of its first pass:

.. code-block:: text

    first pass    10%      20%      30%      40%      50%      60%
    elapsed       2:24     5:06     7:31     12:07    15:56    21:06
    memory, GB    14.4     24.7     10.0     21.2     32.0     17.2
    glibc run     1:57     4:36     7:30     12:48    16:54    23:21
    memory, GB    15.6     26.7     32.4     32.3     34.5     35.8

Under jemalloc the memory falls back each time the router counts its violations; the highest
seen was 32.0 GB (31.0 GB used on the machine by the minute's sample), against 35.8 GB at the same
point and 41.9 GB at the end of the pass under glibc. The peak of the later passes is not
measured.

