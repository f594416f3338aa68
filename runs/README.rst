Runs
====

One row per run that reached a stage worth recording. Setup figures are func mode at SS with 5%
OCV and the specification's uncertainty; hold is at FF. Each deciding run has a record beside
this table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - ``synth-1``
     - first full RTL
     - synthesis
     -
     -
     -
     -
     -
     - 88,947
     - 29,003 with macros
   * - ``place-1``
     - first full RTL
     - placement, before repair
     - -251.5
     - -199,006
     - 32.0 (ideal clocks)
     -
     -
     -
     -
   * - ``place-2``
     - first full RTL
     - placement with repair
     - -8.4
     - -420
     - 40.5 (ideal clocks)
     -
     -
     -
     - 31,202 (48%)
   * - ``place-3``
     - ``fc6b6fd``
     - placement with repair
     - +5.7
     - 0
     - 40.3 (ideal clocks)
     -
     -
     - 90,963
     - 31,885 (48%)

   * - ``route-trial``
     - ``fc6b6fd``
     - global route (trial)
     - -18.1
     - -90.5
     - +9.9 at FF
     - not read
     -
     - 101,405
     -
   * - ``layout-1``
     - ``fc6b6fd``
     - clock tree, hold repaired
     - +8.8
     - 0
     - +14.9 at FF
     -
     -
     - 101,406
     -
   * - ``layout-1``
     - ``fc6b6fd``
     - global route, repaired
     - +3.6
     - 0
     - +9.9 at FF
     - 0
     -
     - 101,557
     -
   * - ``layout-1``
     - ``fc6b6fd``
     - detailed route, fill, GDS (finish)
     - -9.4
     - -40.2
     - +3.1 at FF
     - 0
     - 2
     - 101,557
     - 33,245 (50%), 52,635 with fill
   * - ``layout-1``
     - ``fc6b6fd``
     - ECO without metal (92 threshold swaps), sign-off
     - +10.4
     - 0
     - +3.1 at FF
     - 0
     - 2
     - 101,557
     - 33,245 (50%), 52,635 with fill
   * - ``place-4``
     - ``3aa0280``
     - trial placement of the second freeze, with repair
     - +19.1
     - 0
     - 39.6 (ideal clocks)
     -
     -
     - 75,581
     - 29,858 (48%)
   * - ``layout-2``
     - ``3aa0280``
     - placement with repair (scripts ``0ef8a50``)
     - +19.1
     - 0
     - 39.7 (ideal clocks)
     -
     -
     - 75,600
     - 29,858 (48%)
   * - ``layout-2``
     - ``3aa0280``
     - clock tree, hold repaired, shift-mode hold pass (scripts ``3fe1330``)
     - +29.3
     - 0
     - +5.0 at FF
     -
     -
     - 80,029
     -
   * - ``layout-2``
     - ``3aa0280``
     - global route, repaired
     - +7.3
     - 0
     - +9.2 at FF
     - 0
     -
     - 81,261
     -
   * - ``layout-2``
     - ``3aa0280``
     - detailed route, stopped after the first pass (78 min)
     -
     -
     -
     -
     - 33,796 (router)
     -
     -
   * - ``layout-3``
     - ``3aa0280``
     - placement with repair (scripts ``14afbbd``, first grid's M5 and M6)
     - +19.1
     - 0
     - 39.7 (ideal clocks)
     -
     -
     - 75,600
     - 29,858 (48%)
   * - ``layout-3``
     - ``3aa0280``
     - global route, repaired (tree as layout-2's)
     - +11.3
     - 0
     - +3.4 at FF
     - 0
     -
     - 81,190
     -
   * - ``layout-3``
     - ``3aa0280``
     - detailed route, first pass in 63 min, stopped with the session
     -
     -
     -
     -
     - 31,003 (router)
     -
     -
   * - ``layout-3``
     - ``3aa0280``
     - detailed route again from the cached global route: 5 h 9 min, 42.9 GB
     -
     -
     -
     -
     - 0 (router)
     -
     -
   * - ``layout-3``
     - ``3aa0280``
     - finish and ECO without metal (scripts ``f558ef5``)
     - +11.4
     - 0
     - -1.3 at FF
     -
     -
     - 81,190
     -
   * - ``layout-3``
     - ``3aa0280``
     - sign-off (configuration ``ef04f8e``): FAIL on hold, clock-pin slew, max slew and a stale
       crossing entry
     - +11.4
     - 0
     - -6.2 at FF (shift)
     -
     - 0
     - 81,190
     - 13,808 cells, 16,854 macros
   * - ``leaf-1``
     - ``3aa0280``
     - global route, repaired: layout-3's placement, leaf clock buffers beside their registers
     - +20.2
     - 0
     - +9.9 at FF
     - 0
     -
     - 81,469
     -
   * - ``layout-4``
     - ``3aa0280``
     - clock tree with hold repair: layout-3's placement, leaves split at 30 um (scripts ``a77dcbd``)
     - +30.0
     - 0
     - +5.0 at FF; shift +28.1 at FF
     -
     -
     - 80,524
     -
   * - ``layout-4``
     - ``3aa0280``
     - global route, two rounds of repair, slew margin 30%
     - +20.1
     - 0
     - +10.0 at FF
     - 0
     -
     - 81,932
     -
   * - ``layout-4``
     - ``3aa0280``
     - detailed route, stopped after the first pass (1 h 18 min)
     -
     -
     -
     -
     - 41,693 (router)
     -
     -
   * - ``adj``
     - ``3aa0280``
     - global route from layout-4's tree, M2 and M3 adjustments 0.60 and 0.45; detailed route
       probed to 30% of its first pass
     - +19.7
     - 0
     - +10.0 at FF
     - 0
     - 8,110 at 30% (router)
     - 82,193
     -
   * - ``drt-probe``
     - ``3aa0280``
     - detailed route on layout-3's global route to 30% of its first pass, with and without the
       grid above M7: the same pace
     -
     -
     -
     -
     -
     -
     -
   * - ``layout-5``
     - ``3aa0280``
     - placement at density 0.45 (scripts ``2d554dc``)
     - +17.3
     - 0
     - 39.8 (ideal clocks)
     -
     -
     - 76,681
     - 29,966 (48%)
   * - ``layout-5``
     - ``3aa0280``
     - clock tree with hold repair, leaves split at 30 um
     - +10.4
     - 0
     - +4.9 at FF; shift +27.8 at FF
     -
     -
     - 82,746
     -
   * - ``layout-5``
     - ``3aa0280``
     - global route, two rounds of repair
     - +20.1
     - 0
     - +10.0 at FF
     - 0
     -
     - 84,155
     -
   * - ``layout-5``
     - ``3aa0280``
     - detailed route on 14 threads (``57678ce``), stopped after the first pass (58 min)
     -
     -
     -
     -
     - 32,557 (router)
     -
     -
   * - ``drt-probe-5``
     - ``3aa0280``
     - detailed route on layout-5's global route to 30% of its first pass, with and without the
       grid's M2 to M5 stacks: 9% faster without them
     -
     -
     -
     -
     -
     -
     -
   * - ``adj``
     - ``3aa0280``
     - detailed route on 14 threads: first pass 48 min (36,287 violations); stopped for want of
       memory at 44.4 GB in the second pass, with CI beside it
     -
     -
     -
     -
     - 36,287 (router)
     -
     -
   * - ``drt-alloc``
     - ``3aa0280``
     - detailed route on trial adj's global route to 30% of its first pass under jemalloc: 10.4 GB
       against 32.4 GB under glibc, the same pace
     -
     -
     -
     -
     - 8,110 at 30% (router)
     -
     -

   * - ``layout-6``
     - ``3aa0280``
     - detailed route of trial adj's global route by the flow of ``cf2ced0`` (14 threads, jemalloc):
       4 h 6 min, 38.5 GB, no violation
     -
     -
     -
     -
     - 0 (router)
     -
     -
   * - ``layout-6``
     - ``3aa0280``
     - finish (SS and FF of its extraction)
     - +26.0
     - 0
     - -7.1 at FF
     -
     -
     -
     -
   * - ``layout-6``
     - ``3aa0280``
     - ECO without metal (4 hold swaps), then sign-off: SIGNOFF FAIL on hold at FF only
     - +26.0
     - 0
     - -7.1 at FF, 5 endpoints
     -
     - passes
     - 82,193
     -
   * - ``layout-6``
     - ``3aa0280``
     - metal ECO (``901bf9f``, ``475cf78``): 8 hold buffers, router stopped after two attempts ended
       on DRT-1231 at scan enable pins (35 and 80 min, 38.3 GB)
     -
     -
     - +5.1 at FF (the ECO's own timing)
     -
     - 857 (router, at 70% of its first pass)
     - 82,201
     -
   * - ``layout-6``
     - ``3aa0280``
     - ECO by clock skew (``eba27bd``: 16 clock buffers, 23 data cells), then sign-off: SIGNOFF PASS
     - +26.0
     - 0
     - +1.4 at FF
     -
     - passes
     - 82,193
     - 13,980 cell area in a 63,282 die (sign-off)
   * - ``release-1``
     - ``3aa0280``
     - ECO and views from a clean clone of ``b9a0d59`` (release run, before its sign-off): every
       database to detailed route and the final one byte for byte layout-6's
     - +26.0
     - 0
     - +1.4 at FF (views)
     -
     - router 0
     - 82,193
     -
   * - ``release-1``
     - ``3aa0280``
     - ``make signoff`` at ``8584cb6`` (release 1.0) in the same clone: SIGNOFF PASS (28 passed,
       lock compared), own checks, floorplan rules, hand-off read-back at SS, TT and FF passing
     - +26.0
     - 0
     - +1.4 at FF
     -
     - passes
     - 82,193
     - 13,980 cell area in a 63,282 die (sign-off)
   * - ``tree-1``
     - ``3aa0280``
     - trial of the release 1.1 tree scripts on layout-4's placement: tree stage (451.2 to 518.6 ps
       at SS), global route stopped on EST-0104
     - +21.5 (tree stage)
     - 0
     - +5.0 at FF (tree stage)
     -
     -
     - 80,432
     -
   * - ``layout-7``
     - ``3aa0280``
     - tree stage (``38afe78``, seventh start): 57.0 ps spread, port registers within 26.9 ps,
       tree slew 54.4 ps at SS, one flavour; first global route stopped on EST-0104
     - -2.4 (tree stage)
     - -4.6
     - +0.4 at FF (tree stage)
     -
     -
     - 80,924
     -
   * - ``release-1.0.1``
     - ``3aa0280``
     - release 1.0's stages rebuilt at ``2e2f4d7`` (detailed route 1 h 36 min, the same passes),
       ECO that also times ``scan_en``'s hold (15 clock buffers, 24 data cells), sign-off at
       ``50cd350``: SIGNOFF PASS (28 passed, lock compared), own checks, floorplan rules and
       hand-off read-back of both modes passing
     - +26.0
     - 0
     - +0.7 at FF (shift)
     -
     - passes
     - 82,193
     - 13,980 cell area in a 63,282 die (sign-off)
   * - ``layout-7``
     - ``3aa0280``
     - ``make signoff`` from an empty build folder at ``460a379`` (global route in two sessions,
       detailed route 1 h 37 min, ECO without edits): SIGNOFF PASS (28 passed, lock compared),
       hand-off read-back and floorplan rules passing; own check ``clock_tree`` fails on the tree
       aims (spread 67.0 ps at SS, port registers 30.2 ps, tree slew 68.7 ps)
     - +9.5
     - 0
     - +2.5 at FF
     - 0
     - passes
     - 85,190
     - 14,298 cell area in a 63,282 die (sign-off)
   * - ``layout-8``
     - ``3aa0280``
     - layout-7 with the tree's slew rounds again on the whole global route (``0574531``): global
       route with no tree pin over 60 ps (54.8 ps at SS, 67.0 ps spread); detailed route with no
       violation (4 h 8 min); ECO without metal leaves hold at -6.5 ps (bank 1); sign-off's
       electrical group finds no tree pin over 60 ps and 16 loads of one net over Liberty's
       320 ps at FF; the metal ECO's router ends its first pass with 1,433 violations and is
       stopped; the change reverted on main
     - +18.3 (ECO)
     - 0
     - -6.5 at FF (ECO)
     - 0
     - 0 (router)
     - 85,199
     -
   * - ``layout-9``
     - ``3aa0280``
     - layout-7 with a slew step on the whole global route ahead of the repair (``1598915``):
       global route with 5 tree pins over 60 ps at SS (worst 64.3 ps), 72.2 ps spread, no
       overflow; detailed route not run
     - +19.8 (global route)
     - 0
     - +15.0 at FF (global route)
     - 0
     -
     - 85,249
     -

   * - ``layout-10``
     - ``3aa0280``
     - main's flow at ``9cbf07e``: layout-9 with the tree's slew rounds again after the repair
       step's last round; ``make signoff`` from an empty build folder at ``966c63d`` (detailed
       route 1 h 33 min, ECO without edits): SIGNOFF PASS (28 passed, lock compared), no tree
       pin over 60 ps in any mode or corner (52.5 ps at FF), hand-off read-back and floorplan
       rules passing; own check ``clock_tree`` fails at SS on the spread (64.5 ps) and port
       registers (30.6 ps)
     - +15.1
     - 0
     - +5.1 at FF
     - 0
     - passes
     - 85,254
     - 14,310 cell area in a 63,282 die (sign-off)

Records, beside this table: *Trial synthesis*, *Placement*, *Clock tree and global route trial*,
*Layout run layout-1*, *RTL freeze*, *Layout run layout-2*, *Layout run layout-3*, *Clock leaf trial
(leaf-1)*, *Layout run layout-4* (with the probe), *Layout run layout-5* (with the probes), *Layout
run layout-6*, *Release run release-1*, *Tree trial tree-1*, *Layout run layout-7*, *Layout run layout-8*, *Layout run layout-9*, *Layout run layout-10*, *Shift-mode
constraints and models* and *Release run release-1.0.1*. The picture
``place.png`` is of layout-2's placement; ``layout_1_routed.png`` is the routed layout of layout-1
(the ECO without metal changed no wire) and ``layout_1_congestion.png`` its global route congestion;
``layout_2_congestion.png`` is layout-2's; ``layout_3_routed.png`` is layout-3's routed layout after
its ECO; ``layout_4_congestion.png`` is layout-4's global route congestion, drawn by
``flow/congestion_image.py`` in the global route stage; ``layout_5_place.png`` and
``layout_5_congestion.png`` are layout-5's placement (drawn by ``flow/place_image.py`` in the
placement stage) and global route congestion; ``layout_6_routed.png`` is layout-6's final layout
drawn by ``flow/layout_image.tcl`` (macros, cells and the M7 routes, without the supply), as the
finish and ECO stages draw theirs, and ``layout_7_routed.png`` and ``layout_10_routed.png`` are layout-7's and layout-10's, drawn the same way;
``layout_9_congestion.png`` and ``layout_10_congestion.png`` are layout-9's and layout-10's global
route congestion.
*Tree trial tree-1* records the causes of layout-6's clock spread
and the first start of the release 1.1 tree scripts. ``signoff.csv`` holds the main figures of
layout-10's sign-off at ``966c63d`` on main (release 1.0.1's are in *Release run release-1.0.1*), written by ``signoff run signoff/hje.toml --record`` (as ``make signoff
SIGNOFF_FLAGS=--record`` does); sign-off's record
check compares later runs with it.
