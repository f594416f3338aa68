HJE integration notes
=====================

HJE is delivered as one hard block, ``hje``, hardened flat in ASAP7 at 1.0625 GHz with its 20 SRAM
macros inside. The processor places two copies, one for each DDR5 subchannel. Each copy has its own
clocks, resets, register port and scan ports, and nothing is shared between the copies. The
behaviour at the ports is given in the *HJE interface*, and the structure behind them in the
*HJE specification*. This note gives what the chip needs to place, connect, time and supply the block.

Figures marked *layout-6* come from layout run layout-6 after its ECO by clock skew, at commit
``eba27bd``. That ECO swapped 16 clock buffers and 23 data cells to other threshold flavours and
changed no wire; release 1.0 (commit ``8584cb6``) is that database. Release 1.0.1 (commit
``50cd350``, *Release run release-1.0.1*) is the same routed layout under the present shift
constraints, after an ECO that also times ``scan_en``'s hold: it swapped 15 clock buffers and 24
data cells and changed no wire. The hand-off views and their read-back come from release 1.0.1's
``make handoff`` (the manifest names commit ``2e2f4d7``, whose scripts and constraints
``50cd350`` keeps), and figures marked *release 1.0.1* come from that run and its sign-off.
Figures marked
*layout-3* or *layout-1* come from those earlier layouts and stand only where layout-6 has no
figure of its own.

Views
-----

``make handoff`` builds every view into ``build/handoff/`` from the final database and the views
stage. Nothing there is committed. Each Liberty model is written in an OpenROAD session of its own,
with one corner loaded, so that no corner takes another's delays.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents and how it was made
   * - ``hje.gds``
     - layout streamed from the final DEF with the kit's cell layouts. The SRAM macros have no
       layout in the kit and stay empty cells, so the chip's stream-out must place their layout.
   * - ``hje.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``, then completed: supply pins
       from every M8 and M9 strap of VDD and VSS, obstructions over the whole outline on M1 to M7
       only, and ``SYMMETRY X Y``.
   * - ``hje_SS.lib``, ``hje_TT.lib``, ``hje_FF.lib``
     - ``write_timing_model`` at each corner on the routed database with its extracted
       parasitics and the functional constraints, with the supplies turned into power pins, the
       input checks found again with the block's OCV and each delay arc replaced by the latest
       path with the OCV (see Timing)
   * - ``hje_SS_min.lib``, ``hje_TT_min.lib``, ``hje_FF_min.lib``
     - early copy of each model, for the minimum library: the same, with each delay arc
       replaced by the earliest path with the OCV
   * - ``hje_shift_SS.lib``, ``hje_shift_TT.lib``, ``hje_shift_FF.lib``
     - shift-mode model of each corner (library ``hje_shift_CORNER``, cell ``hje``), made as the
       functional one under the shift constraints, with arcs at the scan ports and ``scan_en``
       only (see Timing, Shift mode)
   * - ``hje_shift_SS_min.lib``, ``hje_shift_TT_min.lib``, ``hje_shift_FF_min.lib``
     - early copy of each shift-mode model
   * - ``hje.v``
     - final netlist, without taps, fill and supply connections
   * - ``hje_SS.spef``, ``hje_TT.spef``, ``hje_FF.spef``
     - parasitics extracted with the kit's rules. ASAP7 has one set of rules, so the three files
       differ only in their date line.
   * - ``hje_func.sdc``, ``hje_shift.sdc``
     - the constraints of each mode as the timer reads them on the final layout at SS, written
       by ``write_sdc``, with each port budget resolved to its reference register
   * - ``hje_pins.csv``
     - every signal port with its edge, place and layer
   * - ``hje_origin.txt``
     - origin phase of a copy in each orientation (see Placing two copies)
   * - ``clock_arrival_func.txt``, ``clock_arrival_shift.txt``
     - mean clock arrival at the registers at SS in each mode, which the port budgets count from
   * - ``readback_SS.txt``, ``readback_TT.txt``, ``readback_FF.txt``
     - the read-back timing comparison at each corner (see Timing)
   * - ``readback_shift_SS.txt``, ``readback_shift_TT.txt``, ``readback_shift_FF.txt``
     - the same for the shift-mode models, by scan port
   * - ``manifest.txt``
     - commit of the build and a checksum of every file

``write_abstract_lef`` alone gives supply pins on M9 only and covers the whole outline on every
layer, M8, M9 and the threshold implant layers included. That would keep the chip's grid off the
block, so ``make handoff`` rewrites those parts. It gives no antenna data for the pins, so the
chip's antenna repair does not see the gates behind them. ``write_timing_model``
gives the supplies as signal inputs, setup and hold as single values that do not depend on the
input slew, no maximum slew or capacitance on the pins, no power, and the cell area (about
half the outline) as the area.

Outline and pins
----------------

The outline was fixed at the second RTL freeze at 48% utilization and 1.5 to 1. The core sits
1.08 um inside the die on every side, and no cell of the block lies in that margin.

.. list-table::
   :header-rows: 1

   * - item
     - layout-6
   * - die (um)
     - 307.584 x 205.740 (63,282 um2)
   * - core (um)
     - 305.424 x 203.580

Every signal pin is a 0.024 x 0.084 um shape on the die edge, on a track of its layer.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - spacing
   * - west
     - ``in_valid``, ``in_ready``, ``in_data``, ``in_mask``
     - 262
     - M4
     - even over the core height (about 0.78 um)
   * - east
     - ``out_*``
     - 525
     - M4
     - even over the core height (about 0.39 um)
   * - north
     - clocks, resets, ``reg_*``
     - 87
     - M5
     - 0.24 um, centred between the tiles of banks 1 and 2
   * - south
     - ``scan_*``
     - 33
     - M5
     - even over the core width

``hje_pins.csv`` lists the ports counter-clockwise from the south-west corner: the south edge
from west to east, the east edge from south to north, the north edge from east to west and the
west edge from north to south. On the west and east edges the ports run in name and bit order from
the south (``in_data[0]`` lowest, ``in_valid`` highest, and ``out_count[0]`` lowest, ``out_valid``
highest). On the south edge ``scan_en`` comes first and each ``scan_in[i]`` sits beside its
``scan_out[i]``. The supply pins are the M8 and M9 straps (see Power grid).

Placing two copies
------------------

The block can be placed in any of R0, MX, MY and R180. Its rows, rails and grid are its own, so
no row or rail of the chip has to line up with it. Mirroring swaps the edges too: an MY copy takes
its stream on the east and sends it on the west, and an MX copy has its clocks and register port
on the south. A pin lands on the chip's track only if the copy's origin has the right phase, which
``hje_origin.txt`` gives for each orientation. For the frozen outline and the platform's tracks
(M4 and M5 at 0.048 um from 0.012 um) these are:

.. list-table::
   :header-rows: 1

   * - orientation
     - origin x modulo 0.048 um
     - origin y modulo 0.048 um
   * - R0
     - 0
     - 0
   * - MX
     - 0
     - 0.012
   * - MY
     - 0.024
     - 0
   * - R180
     - 0.024
     - 0.012

The two copies cannot abut. Every edge carries pins at the die boundary, so abutted copies would
short facing pins and leave them no access. Keep a routing channel at each pin edge wide enough for
the chip's wires to those pins (787 on the stream edges of each copy), and keep the chip's
standard cells and fill at least 5 um from the block, the halo the block keeps around its own
macros. No placement of two copies has been routed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mode
     - mean clock arrival at the registers, SS / TT / FF (layout-6)
   * - ``clk_core``
     - 941 ps
     - func
     - 489.3 / 367.4 / 299.3 ps (spread 448.0 to 567.0 ps at SS)
   * - ``clk_reg``
     - 4.0 ns, asynchronous to ``clk_core``
     - func
     - 107.7 / 82.1 / 68.1 ps
   * - both
     - 10 ns, rising together
     - shift
     - as in func

The functional figures come from the views' clock report of each corner. Sign-off gives the same
means in both modes at every corner (489.3, 367.4 and 299.3 ps for ``clk_core``, 107.7, 82.1 and
68.1 ps for ``clk_reg``), and so do the hand-off's clock arrival files of both modes at SS
(release 1.0.1), from which ``hje_func.sdc`` and ``hje_shift.sdc`` resolve their port budgets.
The port registers of ``clk_core`` lie within 30.2 ps
of their clock's mean at SS (``pairs_taken[3]``), 23.4 ps at TT and 24.0 ps at FF, and those of
``clk_reg`` within 2.8 ps at every corner. The 30.2 ps at SS is over the 30 ps that the *HJE
specification* (Clocks and clock gating) asks for and is listed under Open items in the README.

The arrivals count from the clock port with its ``BUFx4_ASAP7_75t_R`` driver, which took about
9 ps of them at SS on layout-1. Layout-6's reports do not give that delay on its own. The
block's tree is built and balanced inside it. The chip's tree must clock the chip's registers
that meet the block as late after the block's clock pin as the block's own registers are on
average, which is the mean in the table less the driver's delay. The Liberty models carry the
insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` and count every arc from the clock pin, so the
chip must time them with propagated clocks. The setup uncertainty is 30 ps on ``clk_core`` and
120 ps on ``clk_reg``, and the hold uncertainty 8 ps on both.

Both resets are active low and asynchronous at the pins, and each is synchronized in its own
domain inside the block. The only timing the block asks of them is that each reaches its
synchronizer within one period of its clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles

Applied together, each must meet its own minimum from the later of the two falling edges. The
*HJE interface* gives what each reset clears.

Timing
------

Port budgets count from the mean clock arrival at the block's registers, at every corner, with
5% OCV on cells and nets. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads
10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
   * - west stream (``in_valid``, ``in_data``, ``in_mask``; ``in_ready``)
     - ``clk_core``
     - 380 / 0 ps
     - 380 / 0 ps
   * - east stream (``out_ready``; ``out_*``)
     - ``clk_core``
     - 470 / 0 ps
     - 470 / 0 ps
   * - register port (``reg_*``)
     - ``clk_reg``
     - 2.0 / 0 ns
     - 2.0 / 0 ns
   * - scan (``scan_in``; ``scan_out``), shift mode
     - ``clk_core``
     - 2.0 / 0 ns
     - 2.0 / 0 ns
   * - ``scan_en``, shift mode
     - ``clk_core``
     - 2.0 / 0 ns
     -

Every stream input lands in a register at the edge and every stream output leaves from one,
except ``out_ready``, which drives the load enable of the output register (about 525 enables)
in its own cycle.

``write_timing_model`` sets the constraints' derates aside while it builds a model. Its setup
and hold at each input would take the input's data and the capture register's clock at nominal
delay, which read the inputs up to 48.6 ps better than the netlist at SS, and its delay arcs hold
one table for each clock-to-output arc, which stands for the latest and the earliest path alike.
``make handoff`` therefore finds each input check and each delay arc again with the block's 5% OCV,
one corner a session (``flow/handoff_margins.tcl``):

- Input checks: late data and early clock for setup, early data and late clock for hold, against
  the register's own setup or hold, as the model takes them otherwise. There are 1,136 at each
  corner; at SS they lie 7.4 to 40.2 ps above the model's own values (5.5 to 29.1 ps at TT, 4.5
  to 23.4 ps at FF). The four checks of the reset inputs, which the constraints bound by
  exceptions, keep the model's values (see below).
- Delay arcs: each output's arrival from the clock's edge at the block's clock pin, at each of
  the seven loads of its table (1.44 to 92.16 fF), on the latest path (late clock and data) and
  on the earliest (early clock and data); 558 arcs with a rise and a fall table each. The model
  ``hje_CORNER.lib`` takes the latest arrivals, and its early copy ``hje_CORNER_min.lib`` the
  earliest. At SS the model's own values lay from 21.2 ps below to 17.9 ps above the latest
  arrivals and 41.5 to 101.3 ps above the earliest (TT: 16.2 below to 11.4 above, and 29.7 to
  72.2 above; FF: 13.7 below to 7.9 above, and 22.6 to 55.0 above), so neither the model's own
  tables nor any one pair of instance derates would have served.

A chip session should read each corner's early copy as the minimum library of its model
(``read_liberty -min`` in OpenSTA), give the models' input checks no check derate, and give the
instance no cell derate of its own (``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0``
on the instance), since the models already carry the block's OCV. Their output transitions and
clock tree paths (``min_clock_tree_path``, ``max_clock_tree_path``) stay the model's own
values. Each model says so in a comment at its head.

``make handoff`` reads the models back at each corner in functional mode, one corner a session.
A top holds the block and one register of its own on each clock, whose clock passes a buffer with
the block's mean insertion delay after its clock pin, as the chip's registers next to the block
would be balanced. The top is timed twice under the hand-off's ``hje_func.sdc``, with each port
budget moved from the block's reference register to the top's register on its clock: with the
block as its netlist and parasitics (flat, in sta), and with the block as its abstract and its two
models, without an instance derate (in OpenROAD). The model's worst slack in each port group must
lie within 10 ps of the flat top's. The block alone under its own constraints is shown beside
them for reference. Its port budgets count from a register inside the block whose clock, with the
OCV, arrives at SS 454.4 ps early and 524.2 ps late (489.3 ps midway), while the top's register
behind its one buffer arrives 461.1 ps early and 511.1 ps late; the timer took no clock
reconvergence credit in either. Budgets that count from the wider spread cost the block alone
about 10 ps at the inputs in setup and hold and give it about 10 ps at the outputs, which is the
whole of the difference on the inputs, whose model values the change of commit ``5701949`` left
as they were.

The worst slack of each port group on layout-6 at SS (ps), from ``readback_SS.txt`` of the
release run's ``make handoff`` at commit ``8584cb6`` (*Release run release-1*):

.. list-table::
   :header-rows: 1

   * - ports
     - setup, block alone
     - setup, flat top
     - setup, model
     - hold, block alone
     - hold, flat top
     - hold, model
   * - west inputs
     - 87.1
     - 97.4
     - 97.5
     - 27.9
     - 37.5
     - 41.0
   * - west outputs (``in_ready``)
     - 295.9
     - 286.7
     - 291.8
     - 185.5
     - 175.2
     - 171.0
   * - east inputs (``out_ready``)
     - 54.8
     - 65.3
     - 65.4
     - 47.2
     - 56.5
     - 60.1
   * - east outputs
     - 173.9
     - 164.6
     - 169.7
     - 94.2
     - 83.9
     - 79.7
   * - register port in
     - 1473.3
     - 1482.0
     - 1478.4
     - 37.3
     - 33.9
     - 41.7
   * - register port out
     - 1687.2
     - 1692.2
     - 1691.4
     - 110.3
     - 104.2
     - 101.5

The models agree with the flat top within 7.8 ps at SS (the register port's inputs in hold, the
model optimistic), within 5.0 ps at TT and within 3.4 ps at FF, so the read-back passes its
10 ps tolerance at every corner. Part of each difference comes from the clock pin: the top's
reference registers were clocked 3.3 ps later at SS with the model than with the netlist
(489.4 ps against 486.1 ps for ``clk_core``), as the model's clock pin loads the top's clock
port more than the netlist's first buffer does. The check was seen to fail on bad inputs: with
every delay arc of the early copy at SS shortened by 20 ps, the outputs' hold differed by
-22.7 to -24.2 ps and the read-back failed; an arc table whose earliest arrival lay after its
latest stopped the views. Before commit ``5701949`` the read-back compared the model with the
block alone and gave the instance a fitted pair of derates (1.0 late, 0.905 early); it then
failed by up to 13.3 ps (``make handoff`` at commit ``746dd72``).

The model's reset arcs count from the clock pin and cannot hold the block's bound on the resets,
which counts without clock latency, so they were not compared.

Shift mode
~~~~~~~~~~

The shift-mode models ``hje_shift_CORNER.lib`` and their early copies ``hje_shift_CORNER_min.lib``
are made as the functional ones: ``write_timing_model`` under the shift constraints, then the
input checks and every delay arc found again with the block's OCV. The shift constraints run both
clocks at 10 ns and hold both resets inactive. They cut every path from and to the stream and
register ports, so those ports have no arcs in these models. The models contain:

- setup and hold at each ``scan_in`` against ``clk_core``
- an arc to each ``scan_out`` from the clock of the last flop of its chain (``clk_reg`` for
  chains 5, 6 and 7, ``clk_core`` for the others), and one from ``scan_en`` through the gate that
  the stitching stage puts on each scan output
- setup and hold at ``scan_en`` against ``clk_core``, which are those of the SE pins of every scan
  flop and every clock gate

The arcs from ``scan_en`` to the scan outputs are found again as the others are, from the port
with no input delay.

A chip's shift-mode session reads the shift-mode models in place of the functional ones, with the
early copy as the minimum library, under its own shift constraints (both clocks rising together
at 100 MHz) and the scan budgets in the table above. As in functional mode, the instance takes no
derate of its own and the input checks no check derate.

No case analysis holds ``scan_en`` or the SE pins in shift mode: ``scan_en`` has the scan ports'
budget, 2.0 ns against ``clk_core`` with its hold checked, and every SE pin is timed from it. The
kit's clock gates (``ICGx1_ASAP7_75t_L`` and its sizes) are a second reason: they have one rising
arc from CLK to GCLK without a condition and a falling one whose condition (``ENA + !ENA * SE``)
turns true while SE is held at 1, and OpenSTA then drops the unconditional arc, so no register
behind a gate would see a rising edge. ``hje_shift.sdc`` names pins inside the block only where
the hold of a D input from the other clock is cut. A chip that times the block flat in shift mode
must read these commands with the block's instance name in front of each pin, and one that times
the models must leave them out. The read-back does both.

``make handoff`` reads the shift-mode models back at each corner as it does the functional ones,
under ``hje_shift.sdc`` with the port budgets moved to the top's registers, and with each scan
port a group of its own, so that a chain missing from a model shows. ``scan_en`` is compared in
setup and hold. In the flat top, every pin named inside the block must be found under the
instance, and the model top leaves those commands out. The read-back fails where the model and the
flat top differ by more than 10 ps at a port, or where a port has a path in only one of them or
in neither. On release 1.0.1 the shift-mode models pass at every corner, within 5.3 ps of the
flat top at SS, 3.0 ps at TT and 1.9 ps at FF. ``scan_en``'s hold reads 28.2, 14.8 and 5.4 ps in
the flat top and 30.4, 15.9 and 5.8 ps in the model at SS, TT and FF; the block alone, whose
budget counts from a register of the hand-off's choice, reads -0.1 ps at FF, where sign-off,
from the mean clock arrival, reads +0.7 ps (see Scan).

Scan
----

The block has 16 chains, stitched by location after placement. On layout-6 fifteen of them hold
1,059 flops and one holds 1,045 (chain 15). Scan flops are the kit's SDFH, which have only an
inverted output, so the data inverts along a chain. A chain shifts while ``scan_en`` is high, with
both clocks at 100 MHz and rising together and both resets held inactive. Where a chain passes
from ``clk_core`` flops to ``clk_reg`` flops it runs through a lockup latch clocked by
``clk_core``, the launching clock, and open while it is low. Three chains (5, 6 and 7) have one
each, after a bank flop and before a register-port flop: ``scan_lockup_5_0`` from
``g_bank[5].u_bank.nodes_used[4]`` to ``u_reg_port.u_ack_sync.first``, ``scan_lockup_6_0`` from
``g_bank[5].u_bank.u_return_skid.credits[1]`` to ``cfg_addr[6]`` and ``scan_lockup_7_0`` from
``g_bank[6].u_bank.node_address_held[3]`` to ``reg_rdata[14]`` (traced in sign-off's shift-mode
timing reports of layout-6 after its ECO). The stitching stage inserts them
as ``DLLx1_ASAP7_75t_L``, and in layout-6's netlist all three are ``DLLx2_ASAP7_75t_R``. Each
``scan_out`` is gated with ``scan_en`` in the stitching stage, so it
reads 0 while ``scan_en`` is low. The chains are stitched in the final netlist, and no separate
chain description is handed off. The functional Liberty models have no arcs at the scan inputs,
so the chip times the scan ports in shift mode with the shift-mode models (see Timing, Shift
mode).

Release 1.0.1's sign-off passed setup and hold at every corner in shift mode, with all 17,132
SE pins timed from ``scan_en``. Its shift-mode timing reports give, at SS, TT and FF: the worst
hold of the mode, from ``scan_en`` to the SE pin of ``u_west_port.entry_data[10]``, 20.1, 8.6
and 0.7 ps; hold from the scan inputs 51.0, 31.1 and 17.7 ps (``scan_in[14]`` at SS,
``scan_in[3]`` at TT and FF); hold at the scan outputs 118.0 ps at SS (from ``scan_en`` to
``scan_out[0]``) and 60.5 and 24.2 ps at TT and FF (``scan_out[6]``); hold into the lockup
latches 59.6 ps at SS (``scan_lockup_6_0``); setup 4.14 ns at SS at worst, from
``scan_lockup_7_0`` to ``reg_rdata[14]``. The own check ``scan_enable`` reads the same worst
``scan_en`` hold, and a setup slack of 4,395 ps at SS. On layout-3 shift-mode hold missed at FF at three scan-input paths, by 6.2 ps at
worst (``scan_in[0]`` to the first flop of its chain), after the tree's shift-mode hold pass had
left them 11.9 ps positive. On layout-1 they missed by up to 47.4 ps.

Power grid
----------

The grid runs from M1 and M2 rails to an M8 and M9 mesh, whose straps are the block's supply pins.
The table gives the grid that layout-6 is built with, which is layout-3's unchanged.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each supply (um)
   * - M1, M2
     - horizontal, on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 2.7
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 5.4
   * - M8
     - horizontal
     - 2.0
     - 6.0
   * - M9
     - vertical
     - 2.0
     - 6.0
   * - M5 over the macros
     - vertical
     - 0.12
     - 2.16

The drop analysis takes the chip's bumps as the supply: a square array of each supply at a 40 um
pitch, the VSS array half a pitch off the VDD array in both directions, with 16 um pads. A bump
feeds its supply through the whole pad, so it is modelled by one feed point at every crossing of
that supply's M8 and M9 straps under its pad. The chip's bump array must land on the block in this
pattern, or the block's drop must be analysed again with the chip's own bumps.

The specification gives the block 2% of the supply per rail at SS (12.6 mV at 0.63 V), from its
bumps to its cells, with the macros at their estimated power. The chip's own drop down to the bumps
adds to it, so the chip's budget must hold its part within its total less these 2%.

.. list-table::
   :header-rows: 1

   * - run
     - feed
     - VDD
     - VSS
   * - layout-1 (first grid, M8 and M9 at 1.6 um on 20 um)
     - single points at a 40 um pitch on M9
     - 3.97% (25.0 mV), head macro of bank 5
     - 4.04% (25.4 mV), head macro of bank 4
   * - layout-3
     - bumps as above
     - 0.53% (3.3 mV); the flow's estimate on the placement read 1.63%
     - 0.95% (6.0 mV); the flow's estimate on the placement read 2.40%
   * - layout-6 after its ECO
     - bumps as above
     - 0.49% (3.07 mV)
     - 0.99% (6.25 mV)

Layout-6 is built on layout-3's grid. On layout-1 the block used about twice its 2%, and on
layout-3 and layout-6 about half of it. The flow's estimate takes its power from the timer's
default activity and read about three times sign-off's drop on layout-3 (about twice on
layout-1), so it serves to compare grids, not as a figure.

Power
-----

The kit's SRAM views are not characterized for power, so the specification's estimates stand in
for them, and every power and drop figure is an estimate.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - each (mW)
     - total (mW)
   * - ``fakeram_256x128`` (node store)
     - 8
     - 6
     - 48
   * - ``fakeram_256x64`` (partition buffer)
     - 4
     - 4
     - 16
   * - ``fakeram7_256x32`` (bucket heads)
     - 8
     - 2
     - 16

The 80 mW of the macros draw about 127 mA at 0.63 V. Sign-off's power check on layout-1, with the
activity of the sustained workload at SS, gave 153.6 mW for the block, of which it counted
115.0 mW in the macros (the 80 mW and what their Liberty views give for their pins), 15.7 mW in
the clock network and 3.3 mW of leakage. Two copies draw about
twice that. On layout-3, at 2 probe slots, the same check gave 141.7 mW: 116.0 mW in the macros,
10.3 mW in the clock network and 3.5 mW of leakage, and two copies draw about 283 mW. On layout-6
after its ECO the same check gave 143.4 mW, of which 116.0 mW in the macros and 3.5 mW of
leakage, so two copies draw about 287 mW.

Caveats
-------

- The SRAM macros have a typical view only. Their delays carry a 10% derate in place of a slow
  and a fast view, so every timing figure that rests on a macro path, in the block and in its
  models, is an estimate.
- The GDS has no layout for the SRAM macros, and DRC and LVS of the block took them as black
  boxes with their LEF pins.
- Each Liberty model holds for its own mode only.
- The models and the abstract have no antenna data and no power.

What was checked
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - item
     - check
     - not checked
   * - abstract
     - read back by ``make handoff`` on layout-6: every signal pin on its edge and layer, one
       pin for each port (907), supply pins on M8 and M9, obstructions on M1 to M7 exactly; read
       and linked in the read-back's top
     - use in a chip floorplan or router
   * - Liberty models
     - read back by ``make handoff`` at SS, TT and FF on release 1.0.1, each corner's model and early
       copy in a top against the block's netlist in the same top (see Timing): within 7.8 ps at
       SS, 5.0 ps at TT and 3.4 ps at FF, passing the 10 ps tolerance; the shift-mode models
       likewise at every scan port and ``scan_en``, within 5.3, 3.0 and 1.9 ps; all twelve read by
       sta; each input check with the OCV at or above the model's own value, and each arc's
       earliest arrival before its latest, which ``make handoff`` fails otherwise
     - loads and input slews other than the read-back's (10 fF, the ``BUFx4_ASAP7_75t_R``
       driver); another timer than OpenSTA; the shift-mode models in a chip whose own shift
       constraints differ from the block's
   * - SDC
     - written by the timer from the committed constraints on the final layout
     - read in a chip session
   * - pin order
     - one row for each signal port, checked by ``make handoff``
     -
   * - origin phases
     - ``hje_origin.txt``, written from the track grids and outline of layout-6's database; the
       table above is read from it
     - a mirrored copy in a chip
   * - clocks, resets, port budgets, scan
     - the views' clock report and the read-back of layout-6 after its ECO, the scan shift and
       four-state reset simulations of its final netlist, and the testbench's reset runs;
       sign-off's timing on it, setup and hold at every corner in both modes, passing, with the
       shift-mode figures and the lockup latches read from its reports (see Scan)
     - the chip's own timing of the block
   * - power grid and drop
     - sign-off's static drop on layout-6 after its ECO (and on layout-3), fed at the bump
       points that the specification gives
     - drop with the chip's own bumps and grid
   * - GDS
     - sign-off's DRC and LVS on layout-6 after its ECO, both passing (DRC ran on 131 of the
       die's 651 windows, which sign-off draws)
     - merged with SRAM layouts; DRC on the other windows
