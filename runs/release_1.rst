Release run release-1
=====================

Release 1.0 is to be the commit at which, from a clean checkout, ``make signoff`` rebuilds the
design to GDS and the views and gives SIGNOFF PASS at ``hje`` (or OPEN with only listed misses),
with the own checks passing. The chain from an empty build folder takes about 7 h 50 min (1 h
20 min to global route, about 4 h 11 min of detailed route, and about 2 h 20 min of finish, ECO,
views, sign-off, own checks and hand-off), longer than a six-hour working session, so the run is
made in two parts on the stage checkpoints: each stage's stamp carries a key over the content of its
scripts, settings and earlier stages (``make print-keys``), and a stage whose key is unchanged is
not run again.

Part 1: to detailed route
-------------------------

A clean clone of the repository at commit ``b9a0d59``, with ``build/`` linked to an empty folder,
ran ``make route`` from 06:19:15 UTC on 2026-12-27: every stage from the kit's Liberty files and
synthesis to detailed route, on the threads the settings give (8 a stage, 14 for detailed route
under jemalloc). Its stage keys are those of layout-6's stamps:

.. code-block:: text

    synth 5d8c9f338834827e floorplan 50396c78670a4261 pdn a3846dc79f3db45b scan 1144cda735c24925
    place_global 840ae4f4a75ea1f5 place 0fa77a6626fa6bb4 cts f89043397e090b9f
    route_global b51b6e5b2734283d route e25a34f431d12bdf

Stage times, from the logs' times and the stages' own time files:

.. code-block:: text

    stage                          ended      time
    libraries and synthesis        06:20:42   1 min 27 s
    floorplan                      06:20:53   11 s
    grid                           06:23:41   2 min 48 s
    scan flops                     06:23:49   8 s
    global placement               06:30:22   6 min 33 s
    detailed placement             06:31:58   1 min 36 s
    clock tree                     06:43:50   11 min 51 s
    clock tree hold pass           06:52:57   8 min 38 s
    global route with repair       07:38:25   45 min 27 s
    detailed route                 11:10:59   3 h 32 min 23 s (routing 3 h 26 min 49 s)

``make route`` took 4 h 51 min 43 s in all and ended without error.

Each database up to the clock tree is byte for byte layout-6's (MD5 of ``1_synth.v``,
``2_floorplan.odb``, ``3_pdn.odb``, ``4_scan.odb``, ``5_1_place_global.odb``, ``5_place.odb``,
``6_1_cts_tree.odb`` and ``6_1_cts.odb`` equal to those in layout-6's build folder), although
layout-6's stages up to global route ran as trial adj and from the scripts of other commits with
the same keys. The global route database differs from layout-6's in its bytes, but the DEF that
OpenROAD writes from each is identical, and so is the route guide file that detailed route reads
(``6_2_route.guide``). What differs inside the database file was not looked into.

Detailed route ran on 14 threads under jemalloc and ended with no violation. It left the same
violations after every pass as layout-6's route, and its database and DEF are byte for byte
layout-6's (MD5 of ``6_3_route.odb`` and ``6_3_route.def``). It took 16% less time and 16% less
processor time than layout-6's route:

.. code-block:: text

    pass      release-1            layout-6             left after the pass
    0         44 min 23 s          51 min 29 s          36,287
    1         1 h 8 min 4 s        1 h 26 min 17 s       6,061
    2         51 min 45 s          1 h 3 min 6 s         4,641
    3         35 min 43 s          37 min                  152
    4 to 6    4 min 49 s           8 min                 7, 1, 0
    routing   3 h 26 min 49 s      4 h 5 min 43 s
    processor 46 h 6 min           54 h 43 min
    peak      38.5 GB              38.5 GB

    [INFO DRT-0267] cpu time = 46:05:48, elapsed time = 03:26:49, memory = 5329.48 (MB), peak = 38535.68 (MB)

Beside the run, hand-off trials on layout-6's views and one ``make handoff`` (4 threads each)
ran during synthesis to global route, and the hand-off's last read-back sessions during the first
minutes of detailed route. Nothing else ran beside detailed route after that.

Part 2
------

``make views`` (finish, ECO and views) ran in the same clone at commit ``b9a0d59`` from 11:11 UTC,
right after detailed route, and ended without error in 32 min 18 s: finish 5 min 26 s, ECO
15 min 25 s (peak 4.5 GB), views 2 min 51 s, 3 min 53 s and 3 min 28 s at SS, TT and FF, and the
GDS stream-out between them.

.. code-block:: text

    finish  setup slow 26.0 ps  tns 0.0 ps  hold fast -7.1 ps  tns -26.5 ps
    ECO     setup slow 26.0 ps  tns 0.0 ps  hold fast  1.4 ps  tns   0.0 ps  max slew pins 0  cells 82193
    views   SS setup 26.0 ps  hold 22.3 ps; FF setup 189.8 ps  hold 1.4 ps

The final database ``6_final.odb`` is byte for byte the database that layout-6's sign-off read:
its SHA-256 equals the one in that sign-off's report (``57536bf7...``), and so do the final
netlist, the ECO database and the slow model of the views stage. The GDS and the SPEF differ from
layout-6's only in their dates (the GDS compared record by record with the dates of its library
and structure headers left out, the SPEF without its date line). So the ECO's last steps, which
layout-6 ran as the fixed recipe gives them, are confirmed by the recipe itself.

Still to run, at the commit to be named release 1.0 (its stage keys equal those of ``b9a0d59``):
``make signoff SIGNOFF_FLAGS=--record`` in this clone, that is sign-off with the lock, the own
checks, the floorplan rules and the hand-off with its read-back (about 1 h 50 min).
