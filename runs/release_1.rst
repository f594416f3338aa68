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
    detailed route                 (running)

Each database up to the clock tree is byte for byte layout-6's (MD5 of ``1_synth.v``,
``2_floorplan.odb``, ``3_pdn.odb``, ``4_scan.odb``, ``5_1_place_global.odb``, ``5_place.odb``,
``6_1_cts_tree.odb`` and ``6_1_cts.odb`` equal to those in layout-6's build folder), although
layout-6's stages up to global route ran as trial adj and from the scripts of other commits with
the same keys. The global route database differs from layout-6's in its bytes, but the DEF that
OpenROAD writes from each is identical, and so is the route guide file that detailed route reads
(``6_2_route.guide``). What differs inside the database file was not looked into.

Beside the run, hand-off trials on layout-6's views and one ``make handoff`` (4 threads each)
ran during synthesis to global route, and the hand-off's last read-back sessions during the first
minutes of detailed route.
