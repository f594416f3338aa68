Release run release-1.0.1
=========================

Release 1.0.1 is release 1.0's layout, layout-6, signed off under the shift constraints that time
``scan_en`` to every SE pin (*Shift-mode constraints and models*). It is built on the maintenance
line of release 1.0 (branch ``release-1.0``): release 1.0's stage scripts with the new shift
constraints, the own check ``scan_enable``, an ECO that times ``scan_en``'s hold from its budget's
minimum, and the hand-off with shift-mode models. Its stage keys up to detailed route and finish
are release 1.0's; only the ECO's and the views' keys differ (``make print-keys``: ECO
``8acb59a0d47e12c2``, views ``6f02e031b24540b8``).

Detailed route
--------------

The build folder held release 1.0's stages up to global route, rebuilt from an empty folder in the
session before (stamps of release 1.0's keys, global route ``b51b6e5b2734283d``). ``make signoff
SIGNOFF_JOBS=12`` at commit ``2e2f4d7`` started detailed route at 16:30 UTC on 2026-12-28, on 14
threads under jemalloc, alone on the machine. It ended with no violation after 1 h 36 min 9 s of
routing (21 h 9 min of processor time; 1 h 39 min 10 s for the stage), at a peak of 38.6 GB. It
left the same violations after every pass as release 1.0's route:

.. code-block:: text

    pass      this run     release-1     left after the pass
    0         23 min 30 s  44 min 23 s   36,287
    1         31 min 2 s   1 h 8 min 4 s  6,061
    2         24 min 23 s  51 min 45 s    4,641
    3         14 min 14 s  35 min 43 s      152
    4 to 6    2 min 57 s   4 min 49 s    7, 1, 0
    routing   1 h 36 min   3 h 26 min 49 s
    processor 21 h 9 min   46 h 6 min

    [INFO DRT-0267] cpu time = 21:09:19, elapsed time = 01:36:09, memory = 5279.53 (MB), peak = 38604.14 (MB)

The processor time fell by more than half for the same passes; the cause was not looked into.

Finish, ECO and views
---------------------

Once detailed route had its stamp, the serial ``make signoff`` was stopped and its parts were run
side by side: ``make views`` (finish, ECO and views), then ``signoff run signoff/hje.toml -j 9
--record`` beside ``make handoff``, ``make own-checks`` and ``make check-floorplan
CHECK_ODB=build/flow/5_place.odb``. ``make views`` took 19 min 41 s: finish 3 min 33 s, ECO
edit 4 min 36 s (peak 4.5 GB), its detailed route 56 s, its check 2 min 56 s, and the views 2 min
25 s, 2 min 21 s and 2 min 17 s at SS, TT and FF.

The ECO's first timing, on the finish stage's extraction, now includes ``scan_en``'s hold to the
SE pins: the hold TNS at FF read -46.9 ps, against -26.5 ps in the finish stage's own report
(under the functional constraints, ``scan_en`` at 0), with the same worst path (bank 6, -7.1 ps). The ECO changed no wire:

.. code-block:: text

    before               setup slow 26.0 ps  tns 0.0 ps  hold fast -7.1 ps  tns -46.9 ps  cells 82193
    24 cells swapped to a higher threshold flavour for hold, 0 kept back by setup or slew
    clock swap clkbuf_leaf_179_clk_core_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL:
        scan_en to u_west_port.entry_data[10]$_DFF_P_/SE -2.8 -> 0.1 ps
    clock swap clkbuf_leaf_180_clk_core_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL:
        scan_en to u_west_port.entry_data[528]$_DFF_P_/SE 7.0 -> 10.0 ps
    no clock swap helps scan_en to u_west_port.entry_data[10], [522], [266] (0.1 to 0.2 ps, margin 15.0 ps)
    15 clock buffers swapped to another threshold flavour for hold; no wire changes
    after clock swaps    setup slow 26.0 ps  tns 0.0 ps  hold fast  0.0 ps  tns 0.0 ps
    after (ECO's own extraction)
                         setup slow 26.0 ps  tns 0.0 ps  hold fast  0.8 ps  tns 0.0 ps  cells 82193

Release 1.0's ECO swapped 16 clock buffers and 23 data cells; this one swapped 15 and 24. A
swap keeps the cell's size, place and pins, so the picture ``layout_6_routed.png`` stands for this
layout too. The SLVT
share is 1,335 of 82,193 cells (1.6%). The views read:

.. code-block:: text

    SS setup  26.0 ps  hold 22.3 ps    TT setup 144.9 ps  hold 12.4 ps    FF setup 190.2 ps  hold 1.3 ps
    clk_core port registers off the mean: 30.2 ps at SS, 23.4 ps at TT, 24.0 ps at FF; clk_reg 2.8 ps
    clock slew at sinks at most 55.7 ps (SS); inside the tree 173.4 ps (SS), 190.3 ps (FF)

Sign-off
--------

The first ``signoff run signoff/hje.toml -j 9 --record`` (configuration of ``2e2f4d7``) failed
one check of 28, crossings: in shift mode it found 1,395 unlisted crossings from the stream and
register inputs (``in_data``, ``in_valid``, ``in_mask``, ``out_ready``, ``reg_req``, ``reg_addr``,
``reg_write``, ``reg_wdata``) into registers of both clocks. Shift mode cuts those inputs (the
tester holds them while the chains shift), so sign-off takes them as asynchronous, and it searches
with ``scan_en`` at 0. Release 1.0's shift constraints held every SE pin at 1, which closed each
functional D input; with ``scan_en`` free those paths are seen. They reach registers only through
scan flops' functional D inputs, which capture nothing while ``scan_en`` is high, so commit
``50cd350`` lists them in one shift-mode ``[[crossing]]`` entry of scheme ``other``, which
sign-off takes on its reason and prints as not verified (*signoff help logic*, crossings). Run
again on the same build with that configuration (32 min):

.. code-block:: text

    SIGNOFF PASS hje: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  slack        36 of 36 items passed
          setup/func/SS   +0.026026 ns  u_compactor.g_skid[1].count[1] to line_data[158]
          hold/func/FF    +0.001271 ns  g_bank[6].u_bank.u_request_fifo.entry_word[536] to
                                        g_bank[6].u_bank.slot_key[0][14] D
          hold/shift/SS   +0.020125 ns  scan_en to u_west_port.entry_data[10] SE
          hold/shift/FF   +0.00069 ns   the same path
          output_hold/shift/FF +0.024231 ns  cfg_addr[8] to scan_out[6]
    PASS  crossings    10 of 10 items passed; other/in_data: 1,395 crossings, listed with a
                       reason and not verified
    PASS  clocks       16 of 16 items passed (slew at TT 29.3 ps at most; clk_core port
                       registers 30.2 ps from the mean at SS, bound 47.05 ps; in shift mode
                       every scan flop is a port register through scan_en: 57.0 ps at SS,
                       bound 500 ps)
    PASS  ir           VDD 0.487% (3.07 mV), VSS 0.993% (6.25 mV)
    PASS  lock, size, structure, design, bench, coverage, placement, mutants, equiv, gatesim,
          grid, lvs, power, macros, electrical, parasitics, corners, drc, rtl, constrained,
          exceptions, sdc, routing, goals

Against release 1.0's sign-off, ``runs/signoff.csv`` (renewed by this run) has 88,394 timed
endpoints for 71,262, 17,132 more, one for each SE pin; 15 exceptions for 16; hold +0.69 ps for
+1.42 ps; power 143.42 mW for 143.39; every other figure the same.

``signoff run signoff/hje.toml --release -j 10`` at commit ``50cd350`` (its own out folder):
``SIGNOFF PASS hje: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in
31 min, its record check comparing the run with the renewed ``runs/signoff.csv``.

The own checks and the floorplan rules
--------------------------------------

``make own-checks`` passed on the same database and netlist (about 8 min; it was run again
after the second sign-off, since its first run, beside that sign-off, found sign-off's
parasitics removed when the new run emptied its folder, and its bank spine note stopped there):

.. code-block:: text

    scan shift: PASS (16930 flops on 16 chains, 1123 shift cycles)
    reset xsim: PASS (RTL at two clk_reg phases, final netlist at one)
    slvt share: PASS (1,335 of 82,193 cells, 1.6%)
    bank spine: PASS
    rtl random start: PASS (both resets, four random starts)
    shift SS  17132 SE pins  setup worst 4395.2 ps  hold worst 20.1 ps  MET
    shift TT  17132 SE pins  setup worst 5274.1 ps  hold worst 8.6 ps  MET
    shift FF  17132 SE pins  setup worst 5780.6 ps  hold worst 0.7 ps  MET
    scan enable: PASS, every SE pin timed from scan_en with its slack met at every corner

The worst ``scan_en`` hold at FF is at ``u_west_port.entry_data[10]``, the path that the ECO's
clock swap took from -2.8 to +0.1 ps, as in sign-off. ``make check-floorplan
CHECK_ODB=build/flow/5_place.odb`` passed (``check_floorplan: passed``).

Hand-off
--------

``make handoff`` built every view and its read-back passed at every corner in both modes
(tolerance 10 ps; hand-off views PASS), in 33 min on 4 threads beside the first sign-off. The
functional models agree with the flat top within 7.8, 5.0 and 3.4 ps at SS, TT and FF, as in
release 1.0, and the shift-mode models within 5.3, 3.0 and 1.9 ps. The clock arrival files give
the mean ``clk_core`` arrival at SS as 489.3 ps in both modes, as sign-off does (under release
1.0's shift constraints the shift-mode file read 482.1 ps). ``scan_en`` in the shift-mode
read-back, worst slack in ps:

.. code-block:: text

    corner   setup: alone    flat   model  diff    hold: alone  flat  model  diff
    SS              4393.8  4404.1  4405.4  +1.3          18.7   28.2   30.4  +2.3
    TT              5273.4  5281.0  5281.9  +0.9           7.8   14.8   15.9  +1.1
    FF              5754.2  5754.9  5756.7  +1.8          -0.1    5.4    5.8  +0.4

The block alone counts the budget from a register inside it, the hand-off's own choice, and reads
-0.1 ps of hold at FF there, where sign-off and the own check read +0.7 ps from the mean clock
arrival; in a top, against the top's reference register, the flat netlist and the model read
+5.4 and +5.8 ps.

Rebuilding
----------

``make signoff`` at commit ``50cd350`` from an empty build folder rebuilds this release: every
stage key equals the one of this run (the configuration change of ``50cd350`` enters no stage
key), and the stages up to detailed route are release 1.0's. The run above was not one such
call: its stages up to global route came from the build folder of the session before, and after
detailed route its parts ran side by side by their own make targets, the first sign-off with
the configuration of ``2e2f4d7``. The hand-off's manifest names commit ``2e2f4d7``, whose hand-off
scripts and constraints ``50cd350`` keeps unchanged.
