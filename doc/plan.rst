Packet header context store: plan
=================================

The store keeps the packet headers of 128 run-to-completion threads for one 200G pipe. Headers come from the parser
on the west edge, are edited through eight core ports on the north edge, and leave packed to the deparser on the
east edge. They are held in 1,024 segments of 32 bytes in eight identical bank partitions (``hcs_bank``, instances
``u_bank0`` to ``u_bank7``) under a top level (``hcs_top``) that distributes requests, returns responses, writes
ingress, walks and packs egress, and holds the control registers. The design is built in ASAP7 for 941 ps
(1.0625 GHz) at SS, 0.63 V and 100 C, with hold also closed at FF.

What the ports and registers do is specified in Packet header context store: interface. This plan covers how the
store is built: its units, its pipeline and timing, its floorplan, power and clocks, and the models that checked its protocol.

Segment layout
--------------

Each bank holds 128 segments in five ``fakeregfile_128x64`` macros (128 rows of 64 bits, two clocks, one read and one
write port, bit-masked writes), so the design has 40. Row i of every macro of a bank belongs to segment index i.

.. list-table:: Macros of a bank
   :header-rows: 1
   :widths: 14 86

   * - Macro
     - Content of row i
   * - 0 to 3
     - Lane L of segment i, bytes 8L to 8L+7
   * - 4
     - Meta word: next (9:0), end (10), count (16:11), zero (31:17), parity of byte j at bit 32+j

Because the parity bits sit in the meta macro, a store writes two macros at once: its lane, and the parity bits of
its enabled bytes in macro 4 through the bit mask. A link write touches only the next, end and count bits of
macro 4. No write needs a read first, so every bank does one read and one write per cycle with both macro ports on
``clk``.

Thread t's head is bank t mod 8, index t div 8, so indices 0 to 15 of every bank are heads and 112 per bank (896 in
all) form the free pool. The pool is exactly 128 x 7, so all 128 threads can each hold a header of 8 segments at
once without exhausting it.

Bank partition
--------------

A request of port p enters port p's queue of ``QUEUE_DEPTH`` entries (3). The queues are the bank's input registers
for requests. The egress read and the ingress write each have an input register of their own.

Each cycle the read arbiter picks the egress read if there is one, and otherwise the oldest load or link read at a
queue head, round-robin over the ports, while it holds a load-buffer credit. The write arbiter picks the ingress write
if there is one, and otherwise a store or link write at a queue head, round-robin, while it holds an
acknowledge-buffer credit. The two picks go to the macros at the same edge. A read and a core write of one row are
never granted together, because the macro returns inverted data for a read of the row written on the same edge. The
egress read then wins, and a core read and a core write alternate by a toggle in the bank. An egress read holds
back only a core write of its own row. A core write to another row is granted as if no egress read were present, so
its acknowledge takes the 6 cycles of the load, plus one for each write that the bank grants ahead of it. A read of
the row that ingress writes in the same cycle takes all five written words from the merge instead of the macros.

The read register captures the macro outputs one cycle later: a lane with its parity check for a load, the meta
fields for a link read, and the whole segment with the parity check over its counted bytes for an egress read. Core
results go out on ``rr_`` and write acknowledges on ``wa_``, both from registers, to buffers in the top. Egress data
goes out on ``rd_``.

The free bitmap holds the bank's free indices. While the bank holds one of its 4 allocator-queue credits, it pushes
one index per cycle on ``al_``, clears the bit at once and keeps the index in a pushed list until its credit returns.
An egress read with its free flag sets the bit again, unless the index is already set or pushed, in which case it
is a double free.

Top level
---------

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Port fronts (8)
     - Input register, two-entry skid buffer and ``cpN_req_ready`` as a register. Per-bank credit counters of
       ``QUEUE_DEPTH``. Each port drives one request bus along the spine with a valid bit per bank. The skid
       entries' and the dispatch register's clock gates open on registers only (the ready, the second entry's
       valid, the head's valid), never on the core's ``req_valid`` or the pop, because a gate's clock runs up to
       215 ps ahead of the registers (runs r022d and r023t missed such enables by up to 199 ps). The head holds
       its value through a data path when it does not change, and an entry that loads without an accept stays
       invalid.
   * - Allocator
     - A queue of 4 free indices per bank, filled by the banks' pushes. One pop per cycle for the ingress writer
       (a registered offer) and one for a core allocate, from different banks, round-robin over non-empty queues.
   * - Transmit handler
     - One transmit per cycle over all ports. An input register takes the granted transmit, and a two-entry queue
       behind it reads the thread table, makes a ready thread sending and queues the chain for the walker. The
       queue's head keeps its thread decoded to a 128-bit select for the table.
   * - Response crossbar
     - For each bank, a load buffer and an acknowledge buffer of 5 entries. Each cycle it matches ports to entries
       (one response per port, one entry per buffer, any order within a buffer) and registers the winners at the
       port outputs. Each buffer offers one entry to that entry's port until it is taken (primary), and another
       entry to a port that has no primary offer (alternate). Ports pick among both kinds of offer a cycle ahead
       and register the picks, so a port's output depends only on its own registers, registered picks and the
       buffers' data. Each port has one round-robin pointer for primary picks and one for alternate picks, and a
       pointer moves just past the buffer that it picked. Side responses (allocate, transmit, reserved op, refused
       link) are a further source per port, which takes turns with the buffers when both wait.
   * - Ingress writer
     - Ingress buffer, thread table (128 x 2 bits), and the write of each beat with its meta word to the head or to a
       prefetched segment.
   * - Egress walker
     - Transmit queue of 8, 6 chain contexts, one segment read per cycle with its free flag, and a return register
       for the chain fields of the eight ``rd_`` buses. The segment data is gathered by two registers, one beside
       each half of the spine's banks, so only one 256-bit bus crosses the middle.
   * - Staging and packer
     - 40 segment entries reserved at issue, one kept for the chain being sent. Each returned segment passes a
       write register before its entry, so the entries' clock-gate enables are decoded from a register (run r021
       missed them by 240 ps when they were decoded from the walker's return register). A 64-byte accumulator
       appends each segment's counted bytes and sends 32-byte beats under egress credits.
   * - Registers and APB bridge
     - Registers in the core domain. The bridge's APB side runs on ``pclk`` and talks to the core side by a
       four-phase handshake through two-flop synchronizers.

Stage timing
------------

A core load takes six cycles from the edge that accepts it (E0) to the edge at which the core samples the response
(E6). Every stage crosses the spine at most once and every bank port is a register, so near banks take the same
stages as the farthest and no padding is needed. A store's acknowledge uses the same stages.

.. list-table:: Core load stages
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register
     - Path to the next edge
   * - E0
     - Port input register (top)
     - Skid and credit check, request bus along the spine to the bank
   * - E1
     - Bank queue
     - Arbiters from the queue heads, same-row compare, write merge, macro address and data
   * - E2
     - Macro (address edge)
     - Macro read, lane select and parity check
   * - E3
     - Bank read register, ``rr_`` or ``wa_``
     - Spine to the response buffer
   * - E4
     - Response buffer (top)
     - 16-to-1 selection per port by picks registered at E4
   * - E5
     - Port output register (top)
     - Output pin, 470 ps outside
   * - E6
     - Core
     - 

Under contention a buffer delivers one entry per cycle. While its primary offer waits for a port that is taking
other responses, an entry for a port with no primary offer is offered as the alternate in the cycle after it is
written, so it reaches the core one cycle later than without contention (7 cycles for a load or store that the bank
serves at once), unless the port's alternate pointer takes another buffer's offer first.

The chain walk takes five cycles from one issue to the next, which is the loop's whole length: E0 walker issue
register (``er_``), E1 bank egress read register, E2 macro address, E3 bank read register (``rd_``), E4 top return
register, and E5 the next issue, computed from the returned next pointer. The walker sits at the middle of the
spine, so each crossing is at most half the die's width. The loop has no spare stage.

Allocates and transmits are arbitrated centrally over the eight port heads, and the two grants are registered.
The granted port pops its head, and its side queue takes the allocate's result, one cycle later, so no path leaves
a port head or side queue, crosses the arbiters and returns to a port in the same cycle. A port's own allocates
and transmits therefore start at most every second cycle, while the arbiters still grant one of each per cycle
over all ports. A granted transmit waits one further cycle in the handler's input register before it reads the
thread table, and its answer is registered again before it enters the side queue.

Throughput
----------

Ingress and egress each move one segment per cycle. Ingress takes one write slot of one bank per cycle and egress
one read slot, both ahead of the cores. A lone chain returns one segment every 5 cycles, so the walker keeps 6
chains in flight to issue every cycle. The staging buffer was planned at 32 segments, because a chain's head must be
read about 32 cycles before it leaves when headers of 8 segments follow each other. Unit-level runs of the walker
and packer showed the occupancy settling at 34 entries with headers of 1 to 8 segments, and bubbles that never die
out at 32, so the buffer has 40.

The cores share what remains of the 8 read and 8 write slots per cycle. The limit is the response buffers, not the
request queues. An arbitration cycle model made when the architecture was chosen (uniform random banks, half loads
and half stores, ingress and egress at one segment per cycle) gave 7.5 accesses per cycle with 6-entry buffers
delivered in any order, 6.7 with 4 entries, 5.8 with first-in first-out delivery, and 5.3 at a queue depth of 1.
These are estimates. That model is not part of this repository and was not rerun, and the workload run measures the
figure against the target of 6.0 (5.0 if ``QUEUE_DEPTH`` ends at 1). ``QUEUE_DEPTH`` is 3, chosen from the cell
counts (run r001). A unit-level model of the crossbar with the bank's real credit loop gave 6.92 responses per cycle
with 6-entry buffers, 6.64 to 6.70 with 5 and 6.14 with 4, so the buffers have 5 entries. The workload run
measured 6.626 with alternate offers picked in the cycle they are made, and 6.282 once they are picked a cycle ahead
to keep other ports' grants off the response path (see Top level).

Floorplan
---------

The die is a rectangle of 2.2:1, east-west. Its area is set so that the standard cells of both levels (without fill,
decap and taps) and the 40 macros fill 53% of the core. The outline below is the trial estimate. It is recomputed
from the synthesized cell area at RTL freeze and then fixed.

.. list-table:: Trial outline (estimate)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Standard cells, 184,000 at about 0.12 um2
     - 22,080 um2
   * - Macros, 40 x 8.36 x 33.6 um
     - 11,236 um2
   * - Core area at 53%
     - 62,860 um2
   * - Outline at 2.2:1
     - 372 x 169 um

::

        north edge: cp0 to cp7 on M5 and M7, in the margins and channels beside the banks
    +----------+----------+----------+----------+
    | u_bank0  | u_bank1  | u_bank2  | u_bank3  |   R0, pins on the south edge
    +----------+----------+----------+----------+
    ig  ingress, allocator | ports, crossbar, walker, registers | staging, packer  eg
    +----------+----------+----------+----------+
    | u_bank4  | u_bank5  | u_bank6  | u_bank7  |   MX, pins on the north edge
    +----------+----------+----------+----------+
        south edge: APB, scan, resets and clocks on M5 and M7, in the margins and channels

The banks sit in two rows of four, flush with the north and south core edges. The south row is mirrored (MX) so
that every bank's pin edge faces the spine. Four banks of 88 um leave 20 um of the 372 um width, which gives channels
of about 6 um, inside the 12 um limit. Two rows of 60 um leave a spine of 49 um, which holds all top logic.

Each bank is about 88 by 60 um. Its five macros stand side by side along the bank's outer edge, each with a logic
channel on its pin (west) edge, and take 41.8 um of the width and 33.6 um of the height. The queues, arbiters and
merge fill the 26 um between the macros and the pin edge. With 21,000 cells at about 0.12 um2 (2,520 um2) in the
3,876 um2 left by the macros, a bank is at about 65% of its free area before halos, hold buffers and the clock
tree (an estimate that the floorplan check replaces). The top's 16,000 cells (about 1,920 um2) use about 11% of the
spine's 18,200 um2, because the spine's height is set by its wires, and the response buffers and staging are
placed there to keep the banks below about 70%.

The first synthesis and placement replaced these estimates (runs r001 to r004). The top's own logic came to about
78,500 cells and 12,400 um2 at synthesis, because its staging entries and response buffers are flip-flops, and a
bank to about 14,000 cells and 2,140 um2 besides its macros. The banks are 96.12 um wide and 68.04 um tall, which
follows from their density.

Scan, the clock tree and repair grow the cells well beyond their synthesized area: the routed bank's cells take
2,984 to 3,049 um2, 40 to 42% more than at synthesis. The outline is therefore sized for the final cells at 53%.
The floorplan takes the routed bank's own cell area and grows the top's synthesized area by the same factor, which
gives a die of 468.8 x 213.3 um and a spine of 75 um (run r009). Sized from synthesized areas, the die was 410 x
187 um with a 50 um spine, and the utilization of the final cells came to 66.7%. Global-route probes overflow at
both sizes (runs r005 to r010), so finding R10 stands.

Pins:

* Ingress (299 pins) on the west edge and egress (274 pins) on the east edge, within the spine's height, on M4 and
  M6. The 49 um edge offers about 1,780 tracks on those layers.
* Core ports (8 x 171 = 1,368 pins) on the north edge, spread over the five corridors where no bank lies: the two
  side margins (about 24.8 um each) and the three channels (about 11.8 um each). Each corridor keeps 1 um from the
  banks and offers every M7 track and every second M5 track, outside windows of 0.5 um at the spine's M5 straps and
  the via stacks above them.
* On the south edge, in the same way: the scan inputs and outputs of the west column's banks in the west margin, of
  the second column in the first channel, of the third column in the last channel and of the east column in the east
  margin; APB, the top's own scan pins, resets and clocks in the middle channel.

Layers: the banks route on M1 to M6 and bring their supplies out on M6. The top routes signals on M1 to M7 and
carries power on M8 and M9, with short M7 straps to the banks' M6. No top wire needs to cross a bank: the pins of the
north and south edges stand beside the banks, not over them. Over a bank, whose abstract obstructs M1 to M6, the
global router gives M7 almost no capacity, so wires from pins over the north row overflowed there (finding R10,
run r021).

Spine wires
~~~~~~~~~~~

The spine's busiest cut is just west of the middle, where the port fronts and crossbar sit. The egress read data of
the eight banks is merged along the spine into one bus (one read per cycle, so at most one bank returns data), and
each bank's responses run to their own buffers at the middle.

.. list-table:: Wires across the busiest cut (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Wires
   * - Request buses, 8 x 92, with the west banks' valids
     - 768
   * - Ingress write bus with the east banks' valids
     - 285
   * - Egress read data, merged
     - 276
   * - Responses, 4 banks x 89, and their credits
     - 364
   * - Request credits, egress read issue, free index pushes, status
     - 116
   * - Total
     - about 1,810

.. list-table:: East-west tracks in a 49 um spine
   :header-rows: 1
   :widths: 30 20 25 25

   * - Layer
     - Pitch
     - Tracks
     - Note
   * - M2
     - 0.036 um
     - 1,361
     - Shared with cell pins
   * - M4
     - 0.048 um
     - 1,020
     - 
   * - M6
     - 0.064 um
     - 765
     - 
   * - M4 and M6
     - 
     - 1,785
     - Before power vias

The spine needs about all of its M4 and M6 tracks, and more once the power vias are taken off, so long wires also
use M2. This is the main risk of the floorplan. The spine's height and the banks' density are derived together at
the first floorplan and judged by the congestion map at global route, before detailed routing. Raising the spine
to 60 um adds about 400 tracks and costs 5.5 um of each bank's height.

Global placement alone spreads the crossbar's port selections out to their ports' pins. Each buffer word is one net
to all eight selections, so it costs the placer the same wherever a selection lies inside that span, and every
buffer word then runs the length of the spine. The flow therefore holds the port output registers (eight columns of
8 um, in port order) and the walker's flops at the middle of the spine during global placement, and frees them
before scan stitching. The placed top's busiest cut then carries about 3,100 nets, and global route converges (run
r026). Seeding the whole crossbar as one block instead overflows at the block's edges and costs about 400 ps of
setup (run r027).

Bank pins
~~~~~~~~~

.. list-table:: Bank pins
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Pins
   * - ``rq_``: 8 x (valid, op, index, lane, 64 data, 8 be, 8 tag) = 8 x 93
     - 744
   * - ``wi_``: valid, index, 256 data, next, end, count, inject
     - 282
   * - ``rd_``: valid, 256 data, next, end, count, perr, dfree
     - 276
   * - ``rr_`` 77, ``wa_`` 12, ``rb_`` 2
     - 91
   * - ``rc_credit`` 8, ``er_`` 9, ``al_`` 17, ``st_dfree`` 1
     - 35
   * - Scan 17, ``clk``, ``srst``
     - 19
   * - Total
     - 1,447

All bank pins are on the spine-facing edge on M3 and M5, which run north-south. The 88 um edge offers 2,444 M3
tracks (0.036 um) and 1,833 M5 tracks (0.048 um), 4,277 in all, so the pins use about a third of them.

Bank port budgets
~~~~~~~~~~~~~~~~~

The bank's boundary is registered on both sides, so the bank's own share of every boundary path is short: a wire
from the pin to an input register at the pin edge, or from an output register to its pin. The top's share is a
crossing of up to half the spine (about 210 um from the middle to the far corner of an end bank) plus a level of
selection or merging, and it must finish in one cycle. The budgets therefore give most of the period to the top.

.. list-table:: Bank port budgets at 941 ps
   :header-rows: 1
   :widths: 36 16 16 32

   * - Ports
     - Outside
     - Delay
     - Left inside, after 28 ps uncertainty
   * - Inputs (``rq_``, ``wi_``, ``er_``, ``rb_``, ``al_credit``, ``srst``)
     - 55%
     - 518 ps input delay
     - 395 ps for the wire to the input register and its setup
   * - Outputs (``rr_``, ``wa_``, ``rd_``, ``rc_credit``, ``al_``, ``st_dfree``)
     - 60%
     - 565 ps output delay
     - 348 ps for clock to output and the wire to the pin

Uncertainty is 28 ps for setup and 8 ps for hold. Outputs get the larger outside share because their top-side
paths end in merging (the egress read bus, the response buffers' write selection), while inputs only fan out along
the spine. Both inside shares are several times what a register at the pin edge needs. The surplus covers the
difference between a bank's clock insertion delay and the top's, which only flat timing across both levels shows.
No path runs from a bank input to a bank output. The top's share of 518 ps leaves about 440 ps for about 210 um of
buffered wire after a clock-to-output of about 70 ps, and the flat timing of all eight placements is compared with
these budgets.

Macro path margins
~~~~~~~~~~~~~~~~~~

The macro's Liberty view is characterized at a typical corner only (0.7 V, 25 C), so its figures are derated by 10%
for SS and FF, and every margin that rests on them is an estimate.

.. list-table:: Macro timing
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - Liberty
     - Derated
     - Use
   * - Clock to read data
     - 218 ps
     - 240 ps
     - E2 to E3
   * - Setup of address, data, mask, enables
     - 50 ps
     - 55 ps
     - E1 to E2
   * - Hold of the same pins
     - 50 ps
     - 55 ps
     - FF

The read path from E2 to E3 has 941 - 28 - 240 = 673 ps, less about 25 ps of setup of an SS scan flop, which leaves
about 650 ps for the lane selection, the forwarding selection and the parity checks (the egress check over counted
bytes is the deepest, about ten levels). The address path from E1 to E2 has 941 - 28 - 55 = 858 ps, less about 70 ps
of clock to output, which leaves about 790 ps for arbitration, the same-row compare, the write merge and the parity
generation of store data. This is the bank's critical path, and it runs among the macro pins. At FF a scan flop's
clock to output is about 30 ps, so the shortest paths into the macros (write data from the merge) need about 35 ps
of added delay to meet the derated hold with its 8 ps uncertainty.

Power and IR drop
-----------------

The static IR drop limit is 3% per rail, shared as 0.5% inside a bank and 2.5% in the top's grid, because the drops
of the two levels add. At 0.63 V that is 3.2 mV in a bank and 15.8 mV in the top.

Each macro counts as 2.5 mW at full activity, so the 40 macros draw 100 mW (159 mA at 0.63 V), about 1.59 W/mm2 over
the core before any logic. The top's grid is fed from the chip's bumps above the block, 50 um apart for each rail,
which is about 7 by 3 bumps per rail over the die. Each bump is given as several points across its 16 um pad on the
M9 straps, not as one point and not at every strap, because a single point per bump concentrates the current and
exceeds the top's share. The M8 and M9 straps are sized for the worst case over a row of macros (20 macros, 50 mW).
The logic's power is not yet estimated. The first placement's early power estimate and the sign-off IR check at both
levels replace these figures.

Threshold voltages
------------------

LVT is the default for flops, clock buffers and logic. SLVT cells are used only on critical paths, at most 28% of
all cells, measured by the project's own script on both levels together. The macro paths and the spine crossings are
the expected users.

Clocks, resets and scan
-----------------------

One tree from ``clk`` feeds the top's registers and the eight banks' clock pins. Each bank has its own tree, and the
top balances the banks' insertion delay, taken from their timing views, against its own registers. Both macro clock
pins are on ``clk``. ``pclk`` feeds only the APB side of the bridge and is asynchronous to ``clk``. Every crossing
between the domains goes through ``hcs_sync`` inside the four-phase handshake, which holds address and data stable.
The modes are functional and scan shift, in which both clocks run at 10 ns.

Every register is a rising-edge flop with a synchronous reset or none, because ASAP7's scan flops have no
asynchronous reset. Each reset pin is sampled by a synchronizer in its own domain and stretched to at least 8 cycles.
The banks' reset is one register after the top's, and the ports open one cycle after both have fallen, so a pulse
that covers one edge still resets the top and every bank over overlapping windows. Every register group with a load
enable is clocked through ``hcs_clock_gate``, whose test enable is ``scan_en``.

Every flop is replaced by a scan flop and stitched by location after global placement, one domain and one level per
chain, at most 650 flops per chain.

.. list-table:: Scan chains (flop counts are estimates)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Domain
     - Flops
     - Chains
     - Flops per chain
   * - Each bank
     - about 2,400
     - 8
     - about 300
   * - Top, core domain
     - about 19,000
     - 40
     - about 480
   * - Top, APB domain
     - about 100
     - 1
     - about 100

A full load at 10 ns takes 6.5 us for a chain of 650 flops.

Protocol models
---------------

Two Murphi models check the protocol at the smallest size at which requests collide. ``make model`` builds and runs
them with Rumur (two threads), outside CI. Both pass. Each check that the models make is an assertion in the model
file, and a message that a state does not expect (a credit with nothing pushed, a push beyond the allocator queue, a
read return for no read in flight, an orphan beat, a request to a full queue, a response to a full buffer) is an
error.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 18 42 14 13 13

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - ``segments.m``
     - 2 threads, 2 banks of 2 rows (one head and one pool segment each), 2 ports, 2 walker contexts, one-entry
       channels
     - 3,335,914
     - 15.7 million
     - about 45 s
   * - ``bank_pipeline.m``
     - One bank, 2 ports with queues of 2, 3 rows (one head), single-entry response buffers, allocator queue of 2
     - 318,857
     - 10.4 million
     - about 100 s

The segment model is a message model of the whole store. The parser sends first, middle and last beats of two
threads, the ingress writer writes heads and prefetched segments, the allocator fills its offer and serves core
allocates, banks push free indices and take credits back, cores read links, write scratch meta words and issue
normal, discard and free-form transmits, and the walker reads, frees and ends chains. Ghost state records who holds
every segment. The model checks ownership (every hand-over finds the segment where it should be, no segment is held
twice, the free bitmap matches the owners, and nothing is lost when every thread is idle and every queue empty), data
(a walk reads exactly the chain and the data that ingress wrote, and a link read of a head shows the chain), order
(chains leave in transmit order, and the top-to-bank channel keeps issue order) and deadlock (once new work stops,
the store always reaches that quiet state, and a state from which no rule can fire is an error).

The bank pipeline model is cycle by cycle. One rule is one clock edge with this cycle's inputs: at most one new core
request, an ingress write, an egress read, and whether the allocator pops. It holds the per-port queues, both
arbiters with their priorities and round-robin pointers, the same-row rule with its toggle, forwarding of ingress
writes, the free bitmap with its pushes and pushed list, and the request, response and allocator credits. Its
checks: no read meets a core write of its row on one edge, and a read that meets an ingress write is forwarded
(data), every credit is whole in every cycle (the queues and buffers can never overflow), a double free is reported
exactly when the free is stale and never for a live segment (ownership), only queue heads are granted (order, by
construction), and from every state the bank can drain with all credits home (deadlock, checked as a liveness
property). It runs in two parts that share one state space: two ports with the egress and ingress streams and no
frees, and one port with frees, pops and ingress writes of allocated rows.

What the models leave out, so that each run stays under five minutes:

* Core loads and stores are not in the segment model, so the hazard of a store still in flight at a transmit rests on
  the interface rule alone. Loads and stores are in the bank model as reads and writes of a row.
* Link reads and link writes are not in the bank model. They take the same arbiters and the same same-row rule as
  loads and stores.
* The segment model has a single pool segment per bank, an allocator queue of one, one-entry channels, no header
  appended by a core, and one-segment headers on thread 1.
* Fairness is not checked. A core write can be held back for as long as egress reads hit its row every cycle, which a
  chain that loops on one segment within CHAIN_LIMIT can cause.
* Resets, parity, counts, CHAIN_LIMIT and the packer's byte handling are not modelled.

Decisions taken while writing the models:

* The ingress write, the egress read and the allocator credit reach a bank through registers of equal depth, so the
  segment model carries them on one ordered channel per bank. A free therefore never overtakes the credit of an
  earlier pop, and a read never overtakes an earlier ingress write.
* A thread becomes ready when its last write is issued. A core that starts on the header at that moment can overtake
  that write (a counterexample below), so the interface gives a delay of 8 cycles after the last beat.
* The same-row rule withholds the losing request without granting another in its place, and the toggle starts with
  the read winning.
* A bank pushes the lowest set bit. Which bit it pushes does not matter to any check.

Each variant below changes one switch in a model and shows the failing case that the design or a rule of the
interface prevents. Each is described step by step as a testbench case in the project's test cases.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 24 40 36

   * - Switch
     - Failure
     - Prevented by
   * - Early claim (segment model)
     - A link read of a new one-segment header reaches the bank before the ingress write and shows end clear.
     - The 8-cycle rule for header completion.
   * - Free form of a receiving chain
     - The walk follows the head to the segment that ingress holds for its next beat and frees it.
     - The rule that the free form is used only on chains that no thread holds.
   * - Free form of a ready chain
     - The walk frees the ready header's second segment while the thread stays ready.
     - The same rule.
   * - Longer headers on thread 1
     - Two partial headers take the whole pool, the next beat stalls and the other thread's last beat waits behind
       it, so nothing can ever be freed (deadlock).
     - The pool of 896 = 128 x 7 segments for headers of at most 8 segments.
   * - No same-row rule (bank model)
     - A store and an egress read of one row are granted together and the read returns inverted data.
     - Same-row rule.
   * - No forwarding
     - An ingress write and an egress read of one row in one cycle, and the read returns inverted data.
     - Forwarding of ingress writes.
   * - Early free (bank model)
     - None. A free issued in the cycle right after the pop still finds the credit returned, so the pushed list
       never flags a live segment while ``al_credit`` returns in the cycle after each pop.
     - 

Verification
------------

The top's testbench (``tb/hcs_tb.sv``) checks every response, egress beat and register read against the reference
model in nine runs, which together take about 13 s. The bank is checked in place by the same testbench. Line and
branch coverage were 100% at both levels when last measured (before the crossbar's picks were registered). The
sign-off command's mutation runs catch 30 of 30 drawn mutants at the top (19 of 20 control mutants) with the
registered crossbar picks and the cases below, and 28 of 30 at the bank (18 of 20) with the bank's egress-match
cases below.

Two mutants of the crossbar delay alternate offers under contention, one by an inverted bit of a port's alternate
pointer and one by an entry that never offers its alternate to one port. Cases ``xbar_alternate_behind_primary``
and ``xbar_alternate_turns`` hold a buffer's primary offer for a busy port and bound the response of another port
to 7 cycles with the case directive ``within``. Like the staging cases below, they depend on an exact arrangement
of cycles (round-robin starting points, the buffer credits and the three queued requests per port and bank), and a
change to stage timing can lose it.

Two mutants of the walker break the rule that keeps the last free staging entry for the oldest parked sending
chain, each for one pair of walker contexts only. Cases ``staging_last_entry_reused`` and
``staging_last_entry_discard`` park the oldest sending chain in exactly those contexts, behind a younger sender and
behind an older discard, with staging full, so egress stops for good under either mutant and the cases run fails.
The cases rely on transmits reaching the walker one per cycle in port order, and a change to transmit timing can
lose the arrangement.

Two mutants of a bank queue's egress match hold a core write back behind an egress read of another row, one when
the write enters an empty queue (port 5) and one while it waits at the queue head behind another port's write
(port 2). Cases ``egress_other_row_new_store`` and ``egress_other_row_waiting_store`` link thread 0's head to
itself, so its walk reads row 0 of bank 0 every 5 cycles, and bound stores from those ports to other rows of bank
0 to 6 and 7 cycles with ``within``. Each case repeats its stores 6 cycles apart to meet all five phases of the
walk. The first case relies on the request bus keeping the index of its port's last request, and both rely on the
walk's 5-cycle loop. The survivors that remain cannot be seen at the ports, for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why the ports cannot see it
   * - A meta or lane SRAM read enable held on
     - The extra reads cost power only, because the read register loads only on a granted read.
   * - A link with zero byte enables writing the meta SRAM
     - The write has an all-zero mask, and the same-row rules keep reads off that row in that cycle.
   * - One queue entry's clock gate fed an inverted clock
     - In a zero-delay simulation the entry loads the same value half a cycle early and is read only after the
       proper edge.
   * - The bank's allocator-credit register losing its reset
     - Its input comes from a register that the top's reset clears, and the allocator queues are empty then.

Each of these passed all nine runs with the mutation applied by hand, which supports the reasons but does not
prove them.
