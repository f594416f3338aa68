Release run release-1
=====================

Release 1.0 is the commit at which, from a clean checkout, ``make signoff`` rebuilds the design
to GDS and the views and gives SIGNOFF PASS at ``hje`` (or OPEN with only listed misses), with
the own checks passing: commit ``8584cb6`` (part 3). The chain from an empty build folder took
about 7 h in this run (1 h 19 min to global route, 3 h 32 min of detailed route, and 2 h 8 min of
finish, ECO, views, sign-off, own checks and hand-off), longer than a six-hour working session,
so the run was made in parts on the stage checkpoints: each stage's stamp carries a key over the content of its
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

Part 3: sign-off and hand-off at the release commit
---------------------------------------------------

Release 1.0 is commit ``8584cb6``. Its stage keys (``make print-keys``) are those of ``b9a0d59``,
so ``make signoff`` in the same clone, checked out at ``8584cb6``, ran no stage again and took the
final database of part 2. Between ``b9a0d59`` and ``8584cb6`` only records, documents, the
``make signoff`` recipe and the hand-off scripts changed.

Two earlier starts of ``make signoff`` in the clone were stopped before they ended and nothing of
them is used: one at commit ``7fc9880`` (12:06 to 12:54 UTC, stopped within sign-off's checks
when the hand-off's delay arcs and read-back were changed, commit ``5701949``), and one at
``5701949`` (stopped after half a minute, when the read-back was extended to every corner,
commit ``8584cb6``).

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran at ``8584cb6`` from 13:05:29 UTC:

.. code-block:: text

    part                              ended      time       result
    sign-off (signoff 1.6d, -j 12)    14:00:30   55 min 1 s   SIGNOFF PASS hje: 28 passed; not applicable:
                                                            frozen, antenna, rebuilt, levels, faults, record
    own checks                        14:10:47   10 min 17 s  passed
    floorplan rules (5_place.odb)     14:10:58   11 s       passed
    hand-off with its read-back       14:41:11   30 min 13 s  views built and checked; read-back PASS
                                                            at SS, TT and FF

``make signoff`` ended with "every part ran and none failed" and exit status 0, after
1 h 35 min 43 s. Beside it ran only, from 14:13, the run with the release bars below.

Sign-off compared the lock (2 of 2 items). Its report gives every figure, item and verdict of
layout-6's sign-off from the main checkout (``report.json``, 1,438 entries compared): only the
checks' times, the log folders in the items' texts, the simulation time of the RTL bench
(1.761 s against 1.791 s) and the GDS's hash (whose dates differ) changed. The final database's
SHA-256 is again ``57536bf7...``. ``--record`` wrote the same 25 figures that
``runs/signoff.csv`` held, so the file is unchanged. Setup at SS is +26.0 ps and hold at FF
+1.4 ps, power 143.4 mW, 71,262 timed endpoints.

The hand-off (``make handoff``) found each model's 1,136 input checks and 558 delay arcs (7,812
table values) again with the block's OCV at each corner, in 5 to 6 min a corner, and wrote the
models and their early copies; every file of the views was read back (abstract: 907 signal pins;
pin order: 907 ports; six Liberty files of 917 pins each). The read-back at each corner, the
model against the flat top, from ``readback_SS.txt``, ``readback_TT.txt`` and
``readback_FF.txt``:

.. code-block:: text

    corner  worst setup difference        worst hold difference          result
    SS      +5.2 ps (east outputs)        +7.8 ps (register port in)     PASS
    TT      +2.9 ps (west, east outputs)  +5.0 ps (register port in)     PASS
    FF      -1.6 ps (register port in)    +3.4 ps (register port in)     PASS

The models and the three read-back reports are byte for byte those that the same scripts built
from layout-6's build folder before the run. The manifest names commit ``8584cb6`` with no local
change. As on layout-6, the hand-off's shift-mode session reads the mean ``clk_core`` arrival at
SS as 482.1 ps (sign-off: 489.3 ps).

Once sign-off inside ``make signoff`` had passed, ``signoff run signoff/hje.toml --release -j 10``
(the release bars: nothing may be open) ran at the same commit on the same build folder with its
own output folder, beside the own checks and the hand-off, from 14:13:03 to 15:08:37 UTC
(55 min 34 s). It gave **SIGNOFF PASS hje: 29 passed** (not
applicable: frozen, antenna, rebuilt, levels, faults). Every check and note was that of the run
inside ``make signoff``, except that the record check now compared the run's figures with
``runs/signoff.csv`` (27 of 27 items passed) where ``--record`` had written them.

Weaknesses found after the release
----------------------------------

These were found by reading release 1.0's reports and scripts after the run, and were listed in
the README until its rewrite for release 1.1. They stand as found; later commits fixed some of
them (the ties, the tree's slew, the shift mode's mean clock arrival, whose cause was that the
timer clocked no register behind a clock gate with ``scan_en`` held at the port). The finish stage
was found, on a later reading, to read the extraction before the constraints all along; its port
figures differ from sign-off's because it picks the reference register at two corners at once.

Weaknesses found by reading, not fixed: a single TIELOx1 tie drives 440 unused write-data
pins of 16 macros (synthesis maps constants with ``hilomap -singleton`` and no later
stage spreads the ties); the finish stage reads the constraints before the extraction, so its
port-hold figures count from another reference register than sign-off's (the ECO was fixed,
the finish report was not); the views' report reads clock slew inside the tree up to 173.1 ps
at SS (189.9 ps at FF) at the input of ``clkbuf_3_1__f_g_bank[6].u_bank.gated_clk``, a buffer
the ECO swapped to SLVT, with 96 tree pins over 60 ps at SS, while every clock sink stays under
60 ps (the constraints set no clock-path transition limit; before the ECO the same pin read
172.8 ps at SS and 189.4 ps at FF); the hand-off's shift-mode session reads the mean
``clk_core`` arrival at SS as 482.1 ps against sign-off's 489.3 ps, and ``hje_shift.sdc``
resolves its port budgets from that session (not traced; OpenSTA passes no clock edge through
a gate whose test enable is held at 1). In the read-back's tops, an output budget given with
``-reference_pin`` (as the constraints give every port budget) took the reference register's
late clock arrival as its capture time in setup (the reference buffer read 505.1 ps, 1.05
times its 481.1 ps) and its early arrival in hold (457.0 ps): both in the output's favour, by
about 5% of the reference latency, where OCV would take the opposite edges. The outputs' worst
slacks there (164.6 ps in setup, 83.9 ps in hold at SS) exceed that. The block alone under its
own constraints does the same (its reference register's late arrival, 524.2 ps, in the setup of
``in_ready``); whether sign-off's timing takes the same edges was not read.
