HJE specification
=================

HJE is the hash-join engine of the analytics processor, one per DDR5 subchannel. Tuples of a
32-bit key and a 32-bit row ID come in four to a beat on the west edge, are hashed in four lanes
and travel east on a request spine to eight hash-table banks or to the partition buffer. Matches
and spill lines leave on the east edge as 512-bit lines. The block is hardened flat in ASAP7 at
1.0625 GHz (941 ps) as one level named ``hje``. What is seen at the ports and registers is given
in the HJE interface document, which this document does not repeat.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - contents
   * - ``hje``
     - top: reset synchronizers and reset pipeline, unit instances, event wiring
   * - ``west_port``
     - input register and 2-entry skid, ``in_ready`` from a register, TUPLES_IN events
   * - ``hash_lane`` (4)
     - CRC-32C of one key, partition field select, hash register
   * - ``dispatch``
     - partition check, bank decode, per-bank credits, per-lane issue, spine register, bank wake,
       FIFO entry loads
   * - ``bank`` (8)
     - request FIFO, head read-modify-write, probe slots, chain walk, build insert, head clear,
       return skid
   * - ``partition_buffer``
     - input FIFO, 64 fill states, macro port arbiter, line readout, flush
   * - ``compactor``
     - per-bank input skid, packing of up to eight pairs into one line, line register
   * - ``east_port``
     - spill and pair line select, output register and skid
   * - ``reg_port``
     - both sides of the register port crossing
   * - ``regs``
     - register map and event counters
   * - ``mode_control``
     - mode switches, flush, head clear sequencing, STATUS.busy
   * - ``sram_256x128``, ``sram_256x64``, ``sram_256x32``
     - wrappers of the kit's fakeram macros
   * - ``clock_gate``, ``sync``, ``reset_sync``
     - wrappers of the kit's ICG cell, a 2-flop synchronizer and the reset synchronizer

``PROBES_IN_FLIGHT`` (2 to 6) is set once, as a constant of ``hje_pkg``, to 2 (see Size). The
parameters of ``hje`` and ``bank`` default to it and are never overridden, so synthesis and
simulation build the same design. No other parameter changes the design.

First-hit pipeline
------------------

Latency is counted in rising ``clk_core`` edges from the edge that takes a beat at the west port to
the edge that takes the line holding its pair at the east port. With an idle engine in probe mode
and ``out_ready`` high, a probe that matches on the first node of its chain goes as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - edge
     - register loaded
     - unit
   * - E0
     - west port input register
     - ``west_port``
   * - E1
     - hash register (key, row ID, hash, partition)
     - ``hash_lane``
   * - E2
     - spine register, bank wake and FIFO entry loads
     - ``dispatch``
   * - E3
     - request FIFO entry
     - ``bank``
   * - E4
     - head macro read of the bucket
     - ``bank``
   * - E5
     - head word into the probe slot
     - ``bank``
   * - E6
     - node macro read at the head pointer
     - ``bank``
   * - E7
     - match register, drives the return spine
     - ``bank``
   * - E8
     - compactor input register
     - ``compactor``
   * - E9
     - compactor line register
     - ``compactor``
   * - E10
     - output register, ``out_valid`` high
     - ``east_port``
   * - E11
     - line taken
     -

This is 11 edges against the bound of 13, the same for every bank, and leaves two stages in
reserve. The plan took the node address from the head macro's read data in the same cycle (E5),
which saves one edge but puts a macro-to-macro path across the bank controller; we register the
head word first, since the bound does not need the edge. The line register at E9 was added after
the first placement, where the packing of eight pairs and the east port's line select together
did not fit in one cycle. Every bank has the same depth, so the farthest bank needs no extra spine
station.

Internal handshakes
-------------------

Inside the block, every valid/ready interface follows one rule: a transfer happens at an edge
where valid and ready are high, the receiver drives ready from a register, and so must be able to
take one more transfer in the cycle after it drops ready. The two spines, which cross the die, use
credits instead. A sender holds one credit for each free entry in the receiver, sends only while
it holds one, and gets it back as a one-cycle pulse from a register when the receiver frees the
entry. The pulse lands in a single flop at the sender before it is counted, so each spine wire
ends in one register.
Each unit has an ``idle`` output that is high when it holds no tuple, pair or line and has no
operation under way. A unit can leave idle only through an input transfer or a start pulse.

Every unit receives ``rst``, an active-high synchronous reset from the top's reset pipeline, and
``scan_en`` where it has a clock gate.

Hash lanes and dispatch
-----------------------

``west_port`` offers a beat (``beat_valid``, ``beat_ready``, ``beat_data``, ``beat_mask``). The
hash stage holds up to two beats: the hash register, which each lane's ``hash_lane`` loads with
the tuple, its CRC-32C, its partition by the active field and the result of the partition check,
and a hold entry behind it. ``dispatch`` keeps a pending bit for each lane of each beat with its
mask bit set, and always works on the older beat.

The hash register takes a beat whenever the hold entry is empty, so ``beat_ready`` is the inverse
of one flag register (held) and every load enable in the hash stage comes from registers. If the
beat already in the hash register still has pending lanes when the next one loads, it moves into
the hold entry in the same edge and held is set. Dispatch then works on the hold entry until its
last lane issues, and the hash register takes no beat meanwhile. For example, a beat whose lane 2
finds its bank without a credit moves to the hold entry when the next beat arrives, lane 2 issues
some cycles later, held falls in the same edge, and the beat waiting in the hash register is
dispatched in the next cycle. With every lane issuing at once, a beat a cycle passes, as before.

In build and probe mode a pending lane whose partition differs from the active BASE_PARTITION is
dropped at once (a MISROUTED event). Every other lane goes to bank h[8:6]. ``dispatch`` holds a
credit count for each bank, equal to the free entries in its request FIFO (8 after reset), and
issues a lane when its bank has a credit. Lanes for the same bank issue in lane order, several in
one cycle if credits allow. Issued lanes are loaded into the spine register with a lane mask for
each bank, and their pending bits clear. A bank returns one credit for each entry that leaves its
FIFO.

Two results are worked out as a beat loads and registered with it, so that the issue logic
starts from flops. ``hash_lane`` makes the partition check from the CRC, the active field and the
active base. Field and base change only at a mode switch, while the hash stage is empty, so the
registered result always matches them. ``dispatch`` compares the bank bits of every pair of lanes
(6 bits a beat), and the rank of a lane among the earlier accepted lanes of its bank is then a sum
of flops. The issue logic reads these and the bank bits through a select driven by its own copy
of the held flag, so that the select of the 400-odd data bits stays off the issue path.

In partition mode every lane goes to the partition buffer in the same way, with a credit count of
beats (4 after reset): a beat issues whole when a credit is free.

The spine register carries, for each lane, the tuple (64 bits), the hash (32 bits) and the
partition (6 bits), and for each bank and for the partition buffer a 4-bit lane mask. It loads
every cycle and holds nothing back. The bank wake bits are decoded from the pending lanes of the
beat being dispatched and registered with the spine, so that a bank's clock gate opens one cycle
before its first request arrives.

With the lane masks, dispatch registers a load bit for every request FIFO entry (8 for each bank
and 4 for the partition buffer), which opens that entry's clock gate in the next cycle. For this
it keeps a copy of each bank's FIFO write pointer, reset with the bank's and advanced by the number
of lanes issued to the bank, and it holds the partition buffer's write pointer itself. The lanes
issued to a bank are those of rank 0 upwards among its accepted lanes, so the lane of rank r loads
entry (pointer + r) mod 8. For example, with the pointer of bank 3 at 6 and lanes 0 and 2 issued to
it, load bits 6 and 7 of bank 3 are set, and the bank's own lane select puts lane 0 into entry 6
and lane 2 into entry 7.

Bank
----

Each bank owns a 256x32 head macro and a 256x128 node macro.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - word
     - bits
     - field
   * - head
     - [7:0]
     - pointer to the newest node of the bucket
   * - head
     - [16:8]
     - count of nodes in the chain, 0 to 256
   * - head
     - [31:17]
     - zero
   * - node
     - [31:0]
     - build key
   * - node
     - [63:32]
     - build row ID
   * - node
     - [103:64]
     - zero
   * - node
     - [104]
     - valid
   * - node
     - [119:105]
     - tag, h[31:17]
   * - node
     - [127:120]
     - next pointer, in the read data bits nearest the macro's address pins

Request FIFO. Eight entries of {tag, bucket, tuple} (87 bits), written with up to four entries a
cycle in lane order on the free-running clock, and read one entry at a time. Each entry loads
through a clock gate of its own, opened by its load bit from dispatch, so the entry's data input
is only the select among the four lanes. The entries have no reset.

Build. The entry at the head of the FIFO reads its bucket's head word. In the next cycle, if fewer
than 256 nodes are used, the bank writes node[alloc] = {next = head pointer, tag, valid, tuple} and
head[bucket] = {pointer = alloc, count + 1}, and increments alloc. Otherwise the tuple is dropped
and the bank's overflow bit is set. The head macro alternates read and write, so a build takes two
cycles of the head port. The write of one build always lands before the read of the next, so
back-to-back builds on one bucket need no bypass. Builds run at 0.5 tuples a cycle per bank.

Probe. The entry at the head of the FIFO reads its bucket's head word when a probe slot is free,
and moves into that slot (key, row ID, tag). The head word is registered into the slot in the
next cycle. A slot with count zero, or any slot while the table is not valid, ends at once. Other
slots wait for the node port in the order that they read their heads. The node port serves one
walk at a time: it reads node[head pointer], and in each following cycle compares the read data
with the probe (valid, tag and key equal gives a pair) and, while nodes remain, reads the next node
at the pointer from that read data. This pointer loop, from the node macro's read data to its
address pins within one cycle, is the bank's critical path. When the walk's last node has been
read, the next waiting slot takes the port in the following cycle.

Return skid and credits. Pairs go into a 3-entry return skid whose head is the match register
that drives the return spine. The first free entry of the skid takes every compared pair, and
only its occupied bit depends on the match, so the compare drives 3 flops rather than the 192
load enables of the pair registers.

The head pair leaves (``ret_valid`` high for one cycle) only while the bank holds a credit for
one of its two entries in the compactor. A bank has 2 credits after reset, spends one for each
pair sent and gets one back for each ``ret_credit`` pulse. The pulse is captured in one flop and
can be spent in the cycle in which it is captured. Both the capture flop and the count run on the
free-running clock, because a credit can come back after the bank's gate has closed. A pair sent
in cycle t enters the compactor at edge t+1, leaves in the line loaded at edge t+2 at the
earliest, and its credit pulse is high in cycle t+2 and captured at edge t+3, where it can carry
the next pair at once. Each credit therefore carries one pair every 3 cycles, and two credits give
a bank 2/3 of a pair a cycle, against 3/8 on average at 3 probe tuples a cycle with one match
each. In the sustained run this costs about 1.3% of probe rate against the ready handshake it
replaces, because walks pause more often while credits are in transit. A 4-entry skid would win
it back at 64 flops a bank.

Pause. A walk pauses when the skid could not take the pairs of the reads already issued, assuming
that none leaves. While paused, the node port reads the same word again with ce_in high, so that
the read data, and with it the next pointer, stays valid. The compare result of such a re-read is
not used again. A chain of any length therefore survives any ``out_ready`` stall without losing a
pair, since a stall only delays the credits.

Head clear. A ``clear_start`` pulse writes every head word to zero (256 cycles), sets alloc to 0
and clears the overflow bit. ``clear_busy`` is high until the last write.

Clock gating. The bank's logic, except the FIFO write side and the credit flops, runs on a gated
clock whose enable is the wake bit, or the bank not idle, or a clear under way, or ``rst``. Both
macros are clocked from the gated clock. The FIFO write side is the write pointer, the credit flop
and the entries, and the entries have their own gates on the free-running clock.

A macro's read data is valid only in the cycle after a read. The bank never uses it later, and
registers any word that it needs longer.

Partition buffer
----------------

Slot s (0 to 7) of line l (0 or 1) of partition p is word {p, l, s[2]} of macro s[1:0], so that a
line's eight tuples lie two to each macro. Each partition keeps its current line, the fill count
of that line and whether its other line is full and waiting.

Beats arrive through a 4-beat input FIFO, whose entries load on their load bits from dispatch.
Tuples leave it in arrival order through two registered stages before their write reaches the
macro port registers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - holds
   * - pick
     - the lowest lane of the head beat not yet taken, its partition decoded to one of 64
       selects, and whether it is the beat's last lane (which pops the FIFO as it moves on)
   * - write
     - the tuple to be written, with the slot and line that its partition's fill state gave in
       the cycle before, and the decision whether it is written in this cycle
   * - macro port
     - enables, address and write data of the macros

The write decision and the stall of the write stage are registers loaded a cycle ahead, so the fill
state update of 64 partitions and the advance of the pick stage start at flops. The fill state is
looked up for the tuple in the pick stage while the write stage writes. When both hold tuples of
the same partition, the lookup would miss the write under way, so the write stage passes its own
result on instead: slot + 1, or slot 0 of the other line after slot 7, in which case the tuple
waits if that line is still full. For example, three tuples of partition 5 that arrive with its
fill at 6 and its other line empty are written to slots 6 and 7 of the current line and slot 0 of
the other line in three consecutive cycles. A tuple that stays in the write stage is looked up
again in every cycle. A lookup misses a readout that starts in its own cycle, but the cycle after a
readout start never writes, so the next lookup is the one used.

With both stages full the buffer writes one tuple a cycle, except in the two cycles of each
readout, in which the macros are read. A line readout reads both words of the line from all four
macros in two cycles and assembles the spill line, tuple s from macro s[1:0], word s[2]. A tuple
whose partition has both lines full waits in the write stage, which stops the pick stage and the
input FIFO, and is written in the first free cycle after a readout has emptied one of the lines.

The next readout is found in three registered steps: the request of every partition (a full
line, or during a flush any tuple), the lowest requesting partition of each group of eight with
the line that it would send and its count, and the lowest requesting group. A partition with both
lines full sends the older one first. The start is decided a cycle ahead, and only once the
previous readout has left its last stage, so that at most one line is read every five cycles and
all three steps have seen the fill state that the previous readout left. Writes in between only
complete lines, which never changes which line of a partition is older. Full lines are read out
in the order in which they filled, or in any order between partitions.

``flush_start`` reads out every non-empty line, the older line of a partition first, and clears
every fill state. ``flush_busy`` is high until the last spill line has left the buffer. The
buffer's ``idle`` is low while any tuple is in the FIFO or a stage, while a readout, a spill line
or a flush is under way, and while a line is full. Partial lines outside a flush do not hold
``idle`` low, and show instead in ``holding``, which keeps STATUS.busy high.

Compactor
---------

Each bank's return output goes into a 2-entry input skid in the compactor. A bank sends only on
a credit, so the skid never overflows, and each entry that the compactor frees goes back to its
bank as a one-cycle ``ret_credit`` pulse from a register. These registers run on the free-running
clock, since a pulse loaded just before the compactor's gate closes would otherwise stay high.

In every cycle in which the line register is empty or is being taken by the east port, the
compactor takes the oldest pair of each bank that has one, packs them into pair positions 0
upwards in bank order and loads the line register with them and their count. The packing is a
merge tree of three levels, in which neighbouring groups of one, two and then four banks join,
the upper group moved up by the pair count of the lower one. Every position at or above a
group's count is zero, so each join is an OR of the lower group and the moved upper group. For
example, with pairs waiting in banks 1, 4 and 6, the line holds bank 1 in pair 0, bank 4 in
pair 1 and bank 6 in pair 2, with a count of 3. A line is never held back to wait for more pairs.

East port
---------

The east port selects a spill line or the compactor's line (spill lines first) and owns the
output register and a one-line skid. The output register loads when ``out_valid`` is low or
``out_ready`` is high, from the skid if it is full, else from the selected input. ``out_ready``
drives that load enable in its own cycle. Both inputs come from registers (the compactor's line
register and the partition buffer's spill line), so the path into the output register is only
the line select and the skid select. The ready given to the compactor and the partition buffer is
the skid being empty, from a register, which is the registered copy of ``out_ready`` that stalls
the compactor.

Register port and crossing
--------------------------

The register port is a 4-phase level handshake between the two clocks.

1. ``clk_reg`` side, idle: ``reg_req`` high loads the holding registers for write, address and
   data (no reset) and raises ``req``.
2. ``clk_core`` side: ``req`` through a 2-flop synchronizer. When it is seen high and the core side
   is idle, the access is done in one cycle, read data is loaded into the core's read data register
   (no reset, loaded only here), and ``ack`` rises.
3. ``clk_reg`` side: ``ack`` through a 2-flop synchronizer. When it is seen high, ``reg_rdata``
   loads from the core's read data register, ``reg_ack`` is high for one cycle, and ``req`` falls.
4. The core side sees ``req`` low and drops ``ack``. The ``clk_reg`` side is idle once it sees
   ``ack`` low.

The holding registers are stable while ``req`` is high, and the read data register while ``ack``
is high, so both are qualified by a synchronized signal. After its reset the ``clk_reg`` side
waits for ``ack`` low before it is idle, and the core side, after its reset, serves a ``req`` that
is still high.

Resets
------

Each reset pin feeds a 2-flop synchronizer in its own domain, whose output goes through one more
register for each unit on the way to the unit's ``rst``. Every flip-flop has a synchronous reset or
none, since no ASAP7 scan flop has an asynchronous one. The reset is ORed into the enable of every
clock gate that has flops with a reset behind it.

Minimum length of ``rst_core_n``. Its own clearing needs the synchronizer (2 edges), the reset
register (1), one edge through a clock gate opened by the reset (1) and the register behind it (1),
which is 5 edges. The long case is both resets together from a random start. The ``req`` flop may
start at 1 with random holding registers. ``rst_reg_n`` clears it after at most two ``clk_reg``
edges of synchronizer, one reset register and one edge of ``req`` itself, plus up to one
``clk_reg`` cycle of phase, which is 5 x 4.0 = 20 ns. The core side must still be in reset then,
and its ``req`` synchronizer must have seen the new 0 before the core's reset ends. 32 ``clk_core``
cycles (30.1 ns) covers 20 ns plus the core's own 5 edges with 5 ns to spare. We take 32 as the
minimum.

Minimum length of ``rst_reg_n``. The ``clk_reg`` side needs the synchronizer (2), the reset
register (1) and one edge of its state (1), which is 4 edges. A ``clk_reg`` reset alone in the
middle of an access must also leave ``req`` low long enough for the core side to see it and drop
``ack`` (3 ``clk_core`` cycles, under one ``clk_reg`` cycle), so that the port does not take the
old ``ack`` for a new access. 8 cycles covers both.

Clocks and clock gating
-----------------------

``clk_core`` has one tree from the north edge over both bank rows and both port edges. The port
registers lie within 30 ps of their mean arrival. Every macro clock pin (25 fF, about 50 flop clock
pins) is a sink of the tree from the start, on a leaf driver of its own, balanced with its bank's
registers. ``clk_reg`` drives only the register port's ``clk_reg`` side and its synchronizers.

Clock gates (the kit's ICGx1 behind ``clock_gate``, SE on ``scan_en``) gate each bank, the
partition buffer, the compactor and the event counters. The enables of these unit gates are ORed
with ``rst``, so that the reset reaches every flop behind a closed gate.

Wide registers that load on an enable have gates of their own, fed from the free-running clock,
so that their data inputs have no hold leg. ASAP7 has neither an enable flop nor a MUX2, so a held
bit would otherwise cost a flop and about two gates. None of the registers behind these gates has
a reset, so their enables take no reset term. Each of them loads in the edge that sets the flag
under which it is used (the FIFO count, a stage's valid bit, the macro enable or ``spill_valid``),
so a value from before a reset is never used.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - gate
     - registers
     - enable
   * - request FIFO entry (8 in each bank)
     - one entry, 87 bits
     - the entry's load bit, a ``dispatch`` register loaded at E2
   * - partition buffer FIFO entry (4)
     - one beat, 256 bits
     - the entry's load bit, a ``dispatch`` register loaded with the lane masks
   * - pick stage
     - lane, entry and lane select, partition and its select, last flag (89 bits)
     - stage empty and FIFO not empty, or tuple taken (``tuple_valid``, ``write_stall``, FIFO
       count)
   * - write stage
     - partition and its select, tuple (134 bits)
     - tuple taken (``tuple_valid`` and ``write_stall``)
   * - macro write data
     - 64 bits
     - ``write_issue``
   * - spill line, low half
     - tuples 0 to 3 (256 bits)
     - ``read_stage[1]``
   * - spill line, high half
     - tuples 4 to 7, count and partition (266 bits)
     - ``read_stage[2]``

A gate's enable must settle before the clock at the gate, which is earlier than the clock at its
registers by the gate's delay, and the gate has a setup time of its own. The FIFO entries are the
hard case, because on the first layout the request path to the far banks had only 26 to 99 ps of
slack with the enable logic in the bank. The entry load bits therefore start at flops in
``dispatch`` and run on the request spine (68 wires) straight to the gates' enable pins, with no
logic in between. The lane select that forms an entry's data stays in the bank, on the data path.
The entries still load at E3, so the first-hit latency does not change. The partition buffer's
other gates take their enables from its own flops, directly or through a gate or two.

In the partition buffer, the registers of 11 bits or fewer and the shift queue of masks and
partitions (30 bits a slot) keep their hold legs. The queue's enable depends on the spine's lane
mask, which leaves no time for a gate at the far end of the spine.

Tree construction. The gates are cloned among their registers, each clone serving at most 128
registers within 80 um of half-perimeter, so that no branch crosses the die. After the tree is
built, its early branches are padded with buffers from the top down until every register lies within
about 60 ps of the latest at SS, because the skew between branches, not the logic, set up most of
the hold repair on the first layout. Hold repair uses the kit's delay cells.

Scan. Every flop becomes an SDFH scan flop after placement, in 16 chains stitched by location.
Within each 20 um band of its strip a chain runs through the flops of one clock net before the
next, so that few shift paths join two branches of the tree. No chain mixes the clocks without a
lockup latch, and no chain ends on a synchronizer's first stage. Each ``scan_out`` is the AND of
its chain's last flop and ``scan_en``, added by the stitching, so it reads 0 outside shift. Scan
shift runs both clocks at 100 MHz, and the flow repairs the hold of the scan ports, the lockup
latches and the paths between the clocks under the shift clocks with ``scan_en`` free, since the
functional constraints leave them out. In shift mode ``scan_en`` has the scan ports' budget, 2.0 ns
against ``clk_core`` with its hold checked, and the SE pin of every scan flop and clock gate is
timed from it.

Request FIFO depth and probe slots
-----------------------------------

The probe rate of a bank is set by its node port, which reads one node a cycle. In the sustained
run every bank holds 256 build tuples in 256 buckets, a load factor of 1. A probe of a build key
walks its own node plus the other nodes of its bucket, and those are Poisson with mean
lambda = 1, so a walk reads 1 + lambda = 2 nodes on average. The walk always reads all ``count``
nodes, because every duplicate must be found. At 3 tuples a cycle each bank receives 3/8 of a
tuple a cycle, so its node port reads 0.75 nodes a cycle and is about 75% busy. The head port
reads once per probe and is far from its limit.

A port that is 75% busy only keeps up if the next walk is ready when the current one ends. A head
read at E4 gives its slot the head pointer at E5, and the first node read follows at E6, so a
probe needs two cycles between its head read and its first node read. With one slot a bank would
alternate head reads and walks, and a one-node chain would leave the port idle two cycles out of
three. Probe slots let head reads run ahead, so that up to ``PROBES_IN_FLIGHT`` - 1 probes wait
with their head words ready behind the walk in progress.

The request FIFO absorbs the variation of arrivals and chain lengths. The four lanes of a beat go
to random banks, and the hash register holds a beat until its last lane has issued, so one bank
without a credit stops intake for all eight. Part of the depth is taken up by the credit loop. An
entry that leaves the FIFO at edge t sets the bank's credit return flop, the credit counter in
``dispatch`` takes it at t + 1, a lane can issue on it at t + 2 and is written into the FIFO at
t + 3. A short FIFO therefore runs empty while its credits are in transit.

Both were sized on a cycle model of ``west_port``, ``dispatch`` and the eight banks in probe mode.
It follows the rules of this specification: one beat a cycle at the west port, per-lane issue on
per-bank credits with the lanes of one bank in lane order, the hash register taking the next beat
with its last lane, one head read a cycle into a free slot, the head word in the slot one cycle
later, one node port per bank that reads exactly ``count`` nodes of one walk at a time, and the
next waiting slot reading in the cycle after the last read of the walk before it. ``out_ready``
is high, so the return path never stalls. The workload is the sustained run's: 2,048 distinct
keys of the base partition, 256 to a bank, built by prepending, then 16,384 probe tuples drawn
uniformly from the build keys. The rate leaves out the first and last eighth of the beats.
Results for five seeds were obtained with ``python3 model/cycle_model.py`` (about 6 s).

.. list-table:: Probe tuples per cycle, five seeds
   :header-rows: 1

   * - FIFO depth
     - slots
     - mean
     - lowest
     - highest
     - node port busy
   * - 4
     - 2
     - 2.35
     - 2.31
     - 2.42
     - 58%
   * - 4
     - 3
     - 2.68
     - 2.64
     - 2.75
     - 66%
   * - 4
     - 4
     - 2.83
     - 2.78
     - 2.90
     - 70%
   * - 4
     - 5
     - 2.94
     - 2.88
     - 3.00
     - 73%
   * - 4
     - 6
     - 3.02
     - 2.96
     - 3.07
     - 74%
   * - 8
     - 2
     - 2.86
     - 2.79
     - 2.93
     - 71%
   * - 8
     - 3
     - 3.21
     - 3.14
     - 3.29
     - 79%
   * - 8
     - 4
     - 3.28
     - 3.20
     - 3.36
     - 81%
   * - 8
     - 5
     - 3.34
     - 3.25
     - 3.41
     - 82%
   * - 8
     - 6
     - 3.38
     - 3.30
     - 3.45
     - 84%

At depth 8 with 4 slots a bank sustains 3.28 tuples a cycle on average and 3.20 for the worst
seed, 7% above the 3 tuples a cycle that the engine must sustain. With 2 slots it gives 2.86, and
2.79 for the worst seed, 39% above the figure of 2 that applies at that setting. Depth 4 needs 6
slots to reach 3 and then has no margin, so the FIFO is 8 deep. Beyond 4 slots each step adds
under 2%. The node port is busier than the 75% above because the model runs faster than
3 tuples a cycle (3.28 x 2 / 8 = 0.82). The spread between seeds mostly follows the mean walk
length of each table, which lies between 1.93 and 2.00 nodes.

The table assumes the shortest loops that these rules allow. A slot is free for a new head read
in the cycle after its last node read, which is safe because the compare of that node still uses
the old key before the new probe loads at the next edge. A credit returned by a FIFO read at edge
t is in the dispatch counter at t + 1. Every edge added to either loop costs throughput. With the
slot held until the compare of its last node has been registered, and the credit registered once
more in ``dispatch`` before it is counted, depth 8 gives 3.21 tuples a cycle with 4 slots (3.14
for the worst seed) and 2.45 with 2 slots (2.39), from
``python3 model/cycle_model.py --slot-hold 1 --credit-stages 2``. Both still meet their figures,
with 5% and 20% to spare, but neither loop can grow further without a new run of the model.

The model also sends one probe to each idle bank, with a match on the first node. Every bank
returns the line in 10 edges. The RTL has since gained a line register in the compactor, so the
bench measures 11, as in the first-hit pipeline. Note that the table gives
steady-state rates. Over a run of 2,048 probes, counted from the first beat to the last pair, the
fill and drain of the pipeline take about 0.1 off (3.13 to 3.30 tuples a cycle at depth 8 with
4 slots), so the testbench should measure a longer run or a window inside it.

The cycle model leaves out the return spine's credits. With two credits a bank sends at most two
pairs every three cycles, which the sustained run shows as 3172 probe tuples per 1000 cycles
against 3215 with a ready handshake, both at 4 slots.

``PROBES_IN_FLIGHT`` is 2 (see Size), so the engine must sustain 2 probe tuples a cycle. The
sustained run gives 2481 probe tuples per 1000 cycles at 2 slots, close to the 2.45 of the model
with the longer loops, and the first-hit latency stays at 11 edges for every bank.

Size
----

Cells are counted in the synthesized netlist (the last cell count of the synthesis log). The placed
count adds hold buffers at the macro inputs, repair buffers and the clock tree. At 4 probe slots the
design synthesizes to 93,614 cells, against 50,000 planned as placed. Most of the excess is held
state, since a bank's request FIFO alone holds 705 flops and each held bit cost a flop and about
two gates. Two changes bring the count down.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - clock gates
   * - 4 probe slots
     - 93,614
     - 18,462
     - 11
   * - 2 probe slots
     - 86,463
     - 16,838
     - 11
   * - and request FIFO entry gates
     - 80,473
     - 16,926
     - 75
   * - and partition buffer gates
     - 77,552
     - 16,930
     - 84

Each slot step moves about 3,600 cells, and 2 is the value in range that comes nearest the 50,000.
The entry gates save about 750 cells a bank. The design's size is this last count, 77,552 cells
at synthesis. The signed-off layout (layout run layout-6) holds 82,193 cells without taps and
fill, since the clock tree, repair and hold buffers add 4,641, so the block ends 64% over the
50,000 of the plan.

Floorplan
---------

The core is a rectangle about 1.5 wide to 1 high, sized for 48% utilization of cells and macros
at RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 8 node macros, 16.72 x 84.0
     - 11,236
   * - 8 head macros, 8.36 x 42.0
     - 2,809
   * - 4 partition buffer macros, 16.72 x 42.0
     - 2,809
   * - cells (about 13,300 flops as SDFHx1 at 0.36 um2 and 37,000 others at 0.085 um2)
     - 8,000
   * - total
     - 26,854

At 48% this gave 55,900 um2, or a core of about 290 x 193 um at 1.5 to 1. At the second RTL
freeze the outline was derived again from synthesis at 48% and 1.5 to 1: a core of 305.424 x
203.580 um in a die of 63,282 um2 (*RTL freeze*). The banks form a north row (banks 0 to 3, west to east) and a
south row (banks 4 to 7). In each bank tile the node macro stands upright against the die edge,
its pin edge facing the bank controller, and the head macro sits on the far side of the controller
facing it. The west port, hash lanes and dispatch sit at the west edge, the partition buffer macros
(two per row) at the east end of the rows beside the compactor and the east port. The register
port sits at the north edge between tiles. Macros keep a 5 um halo, and no macro pin faces the die
edge.

The request and return spines run west to east in the band between the rows, on M6 over the
macros (whose obstructions cover M1 to M4) and on M4 elsewhere. M5 and M7 are vertical. The
request spine carries 4 lanes of 102 bits, 36 lane-mask bits and 68 FIFO entry loads, and the
return spine 8 x 65 bits and 8 credit bits, about 1,040 wires. The M6 straps of the power grid
leave the rest of the M6 tracks over a row of node macros to the spines (see Power grid).
Signals use M2 to M7, and M8 and M9 carry power only.

Pointer loop budget. At SS the node macro's clock to read data is 218 ps and its setup 50 ps,
both with the 10% derate of a typical-only view. Of 941 ps less 30 ps of uncertainty and 5% OCV on
the cells, about 610 ps remain for the wire from the read data pins back to the address pins and
the next-address mux. The pointer bits sit nearest the address pins.

Floorplan note. The table below is generated by ``scripts/bank_spine.py`` (``make own-checks``)
from layout run layout-6's final database after its ECO by clock skew and sign-off's SS
parasitics, with the flow scripts of commit ``eba27bd`` (its local change was an emptied
``signoff/pending``, so that sign-off showed every miss); that layout is signed off (*HJE*, Status). The spines are not held to M6 and M4 as planned
above: the flow gives signals M2 to M7 without a layer rule for the spines, and the router put
them mostly on M4 and M5, with M2 and M3 near their ends and at most 24% of a spine on M6. Every
bank meets setup with 29.6 ps or more on its request spine and 195.5 ps or more on its return spine.

Each bank's request spine runs from the dispatch spine register at the west edge to the
bank's request FIFO, and its return spine from the return skid's match register to the
bank's input skid in the compactor at the east edge. Distances are Manhattan, between the
centres of those register groups. Slack is the worst func setup slack at SS with 5% OCV.
The layers are those of the nets over 20 um along the bank's 20 worst paths,
by share of their routed length.

.. list-table::
   :header-rows: 1

   * - bank
     - row, position
     - dispatch to request FIFO (um)
     - return skid to compactor (um)
     - request slack (ps)
     - return slack (ps)
     - request spine layers
     - return spine layers
   * - 0
     - north, 0
     - 48.1
     - 72.4
     - 90.6
     - 195.5
     - M4 31%, M5 30%, M3 20%, M6 10%, M2 9%
     - M5 36%, M4 26%, M6 24%, M3 8%, M2 5%
   * - 1
     - north, 1
     - 83.6
     - 69.1
     - 66.6
     - 233.9
     - M4 33%, M5 33%, M3 20%, M2 8%, M6 6%
     - M4 31%, M5 26%, M3 21%, M2 12%, M6 10%
   * - 2
     - north, 2
     - 120.9
     - 83.1
     - 44.8
     - 208.1
     - M4 40%, M5 22%, M3 19%, M6 11%, M2 8%
     - M4 39%, M5 29%, M3 15%, M6 10%, M2 7%
   * - 3
     - north, 3
     - 167.6
     - 36.7
     - 38.0
     - 358.1
     - M4 44%, M5 26%, M3 12%, M6 12%, M2 6%
     - M5 39%, M4 29%, M3 13%, M2 7%, M6 7%, M7 5%
   * - 4
     - south, 0
     - 46.3
     - 18.3
     - 94.4
     - 325.8
     - M5 34%, M4 31%, M3 19%, M2 9%, M6 8%
     - M5 38%, M4 30%, M6 13%, M3 12%, M2 7%
   * - 5
     - south, 1
     - 83.4
     - 72.5
     - 29.6
     - 204.4
     - M5 34%, M4 33%, M3 15%, M6 10%, M2 8%
     - M5 36%, M4 31%, M6 15%, M3 13%
   * - 6
     - south, 2
     - 118.2
     - 56.1
     - 43.7
     - 339.1
     - M4 44%, M5 25%, M3 15%, M6 10%, M2 6%
     - M4 35%, M5 32%, M3 16%, M6 12%, M2 6%
   * - 7
     - south, 3
     - 167.5
     - 9.7
     - 36.5
     - 244.4
     - M4 42%, M5 25%, M3 15%, M6 10%, M2 7%
     - M4 38%, M5 38%, M3 12%, M6 6%, M2 6%

Generated by ``scripts/bank_spine.py`` from ``build/flow/6_final.odb`` (parasitics from ``SS.spef``, propagated clocks) at commit eba27bd with local changes.

Power
-----

The grid has M1 and M2 rails, M5, M6 and M7 straps and an M8/M9 mesh, with macro grids on M5
over the macro pins. Static drop must stay within 2% of 0.63 V (12.6 mV) at SS, with the macros
at 6, 4 and 2 mW (80 mW in all).

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - share of the layer's tracks
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     -
   * - M5
     - 0.12
     - 2.7
     - 15%
   * - M6
     - 0.288
     - 5.4
     - 16%
   * - M7
     - 0.544
     - 5.4
     - 26%
   * - M8, M9
     - 2.0
     - 6.0
     - 66% of the area

M8 and M9 are at their widest (2.0 um, the LEF's maximum width and the deck's M8.W.5 and M9.W.5
rules) at the closest pitch that the 1 um spacing of wide metal allows, because on the first
layout the top straps (1.6 um at 20 um) carried most of the drop, 17.6 mV on average over the
die. M7, which signals hardly use, has its straps at twice the first grid's density. Wider M5
straps and M6 straps at 2.7 um lowered the drop estimate further, but with them the first pass of
detailed routing ran 1.8 times longer on layout-2, so M5 and M6 keep the first grid's straps. The M6
straps leave about 2,780 M6 tracks over a row of node macros to the spines.

The chip's bumps feed the grid. We assume a bump array at a 40 um pitch for each supply, with the
VSS array half a pitch off the VDD one in both directions, and a 16 um pad, so each pad spans two
or three straps of its supply in each direction on M8 and M9. The drop analysis models a bump by
one feed point at every crossing of its supply's M8 and M9 straps under its pad (40 VDD bumps with
273 points and 35 VSS bumps with 294 on this outline). ``make power-sources`` writes these points
into sign-off's configuration from the grid. ``make drop`` estimates the drop on the placement fed
at the same points. It takes the power from the timer's default activity, about twice the power of
sign-off's workload, so on the first layout it read about twice sign-off's drop, and within 3% of
it when fed sign-off's instance powers. On layout-1's placement it reads 7.95 mV (1.26%) on VDD and
11.0 mV (1.75%) on VSS with this grid.
