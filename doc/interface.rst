Packet header context store: interface
======================================

The store holds the packet headers of 128 run-to-completion threads for one 200G pipe. Headers arrive from the parser
at the ingress port, are read and edited by eight core ports, and leave packed to the deparser at the egress port.
They are kept in 1,024 segments of 32 bytes, 128 in each of eight banks. Control and status registers are reached
over APB.

This document gives everything that can be seen at the ports and registers of ``hcs_top`` and of its bank partition
``hcs_bank``. You can write a testbench and a reference model from it. Numbers are given once, in the section where
they belong.

Clocks and domains
------------------

The store has two clock domains. The core domain runs on ``clk`` (941 ps) and contains every port except APB. The
APB domain runs on ``pclk`` (10 ns), which is asynchronous to ``clk``, and contains only the APB port. The registers
themselves live in the core domain. In scan shift both clocks run at 10 ns. The core domain does not need ``pclk``.
With ``pclk`` stopped, every port except APB works.

Every output of the store is driven from a register, and every input is registered before use. The one exception
is ``apb_pready``, which the APB reset's synchronizer also forces low (see APB domain reset). Every signal in this
document is active high unless its name ends in ``_n`` or it is ``apb_presetn``.

Segments, lanes and the meta word
---------------------------------

A segment is named by a 10-bit ID: the bank in bits 9:7 and the index within the bank in bits 6:0. A segment holds
32 data bytes and one 64-bit meta word. Lane L of a segment is bytes 8L to 8L+7. A core load or store moves one lane,
in which byte 8L+i of the segment is bits 8i+7:8i of the 64-bit word.

.. list-table:: Meta word
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - next
     - ID of the next segment of the chain
   * - 10
     - end
     - Set on the last segment of a chain
   * - 16:11
     - count
     - Valid bytes of the segment, 1 to 32, counted from byte 0
   * - 31:17
     - (zero)
     - Written as zero by ingress, never written by a core
   * - 63:32
     - parity
     - Bit 32+i is the parity bit of byte i

Parity is odd: a byte together with its parity bit has an odd number of ones, so the parity bit of byte i is the
inverse of the XOR of its eight bits. When the inject bit of CONTROL is set, every parity bit that is written (by
ingress for all 32 bytes, by a store for its enabled bytes) is inverted. Parity is checked on reads only, as given
under the core load and the egress port.

The segment memories are not reset. A segment holds whatever was last written to it, and its meta word is unknown
until it is first written by ingress or by link writes of all its fields. A testbench must write next, end and count
of every segment that a core allocates before the segment can be walked.

Heads and the free pool
~~~~~~~~~~~~~~~~~~~~~~~

Thread t owns a fixed head segment in bank t mod 8 at index t div 8 (thread 9 owns bank 1, index 1, ID 0x081).
Indices 0 to 15 of every bank are heads. They are never allocated and never freed. Indices 16 to 127 of every bank
form the free pool of 896 segments, all of which are free after a core reset.

Thread states
~~~~~~~~~~~~~

Each thread is in one of four states. The state is not visible at any port, but it decides whether a first beat is
accepted and whether a transmit is accepted.

.. list-table:: Thread states
   :header-rows: 1
   :widths: 16 84

   * - State
     - Meaning
   * - idle
     - No header. The state after a core reset.
   * - receiving
     - The first beat of a header has been accepted and its last beat is not yet written.
   * - ready
     - The last beat has been written. A transmit can be accepted.
   * - sending
     - A transmit (normal or discard) was accepted and the walker has not reached the end of the chain.

.. list-table:: State changes
   :header-rows: 1
   :widths: 40 20 20

   * - Event
     - From
     - To
   * - First beat accepted by the ingress writer
     - idle
     - receiving
   * - Last beat written (a one-segment header goes straight through)
     - receiving
     - ready
   * - Transmit accepted (normal or discard)
     - ready
     - sending
   * - Walker reaches the end of that chain, no later than the cycle in which the header's last beat is on egress
     - sending
     - idle
   * - Core reset
     - any
     - idle

A free-form transmit changes no thread state.

Top-level ports
---------------

Ports of ``hcs_top``. The core port signals are shown for port N, which stands for 0 to 7.

.. list-table:: Ports of hcs_top
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core domain reset, active low, asynchronous to the edge, synchronized inside
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 10 ns
   * - ``apb_presetn``
     - in
     - 1
     - pclk
     - APB domain reset, active low, synchronized inside
   * - ``ig_valid``
     - in
     - 1
     - clk
     - Ingress beat valid
   * - ``ig_ready``
     - out
     - 1
     - clk
     - Ingress can take a beat (a register)
   * - ``ig_data``
     - in
     - 256
     - clk
     - Beat data, byte i at bits 8i+7:8i
   * - ``ig_bv``
     - in
     - 32
     - clk
     - Byte valids, bit i for byte i
   * - ``ig_thread``
     - in
     - 7
     - clk
     - Thread of the beat
   * - ``ig_first``
     - in
     - 1
     - clk
     - First beat of a header
   * - ``ig_last``
     - in
     - 1
     - clk
     - Last beat of a header
   * - ``eg_valid``
     - out
     - 1
     - clk
     - Egress beat valid, one cycle per beat
   * - ``eg_data``
     - out
     - 256
     - clk
     - Packed header bytes, stream byte i of the beat at bits 8i+7:8i
   * - ``eg_last``
     - out
     - 1
     - clk
     - Last beat of a header
   * - ``eg_bytes``
     - out
     - 6
     - clk
     - Valid bytes of the last beat, 1 to 32. Ignored on other beats
   * - ``eg_thread``
     - out
     - 7
     - clk
     - Thread of the header, on every beat
   * - ``eg_err``
     - out
     - 1
     - clk
     - Error in the header, on its last beat only
   * - ``eg_credit``
     - in
     - 1
     - clk
     - Returns one beat credit per cycle that it is high
   * - ``eg_reset``
     - out
     - 1
     - clk
     - High while the core domain is in reset (a register)
   * - ``cpN_req_valid``
     - in
     - 1
     - clk
     - Request valid
   * - ``cpN_req_ready``
     - out
     - 1
     - clk
     - Port can take a request (a register)
   * - ``cpN_req_op``
     - in
     - 3
     - clk
     - Operation
   * - ``cpN_req_seg``
     - in
     - 10
     - clk
     - Segment ID
   * - ``cpN_req_lane``
     - in
     - 2
     - clk
     - Lane
   * - ``cpN_req_data``
     - in
     - 64
     - clk
     - Store data, link fields or transmit fields
   * - ``cpN_req_be``
     - in
     - 8
     - clk
     - Byte enables of a store, field selects of a link
   * - ``cpN_req_tag``
     - in
     - 8
     - clk
     - Tag, returned with the response
   * - ``cpN_rsp_valid``
     - out
     - 1
     - clk
     - Response valid, one cycle per response. There is no response ready
   * - ``cpN_rsp_tag``
     - out
     - 8
     - clk
     - Tag of the request
   * - ``cpN_rsp_data``
     - out
     - 64
     - clk
     - Response data
   * - ``cpN_rsp_perr``
     - out
     - 1
     - clk
     - Parity error or refusal, per operation
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Transfer error, with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 105
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 105
     - 
     - Scan chain outputs

Scan chains are numbered the same at ``scan_in`` and ``scan_out``: bank b uses chains 8b to 8b+7, the top's core
domain uses chains 64 to 103, and the APB domain uses chain 104. Hold ``scan_en`` low in functional mode.

Ingress
-------

A beat is transferred at every rising edge of ``clk`` at which ``ig_valid`` and ``ig_ready`` are both high. While
``ig_valid`` is high and ``ig_ready`` is low, the parser must hold the beat unchanged. ``ig_ready`` does not depend on
``ig_valid`` in the same cycle. Ingress takes one beat per cycle.

A header is a sequence of beats of one thread, from a beat with ``ig_first`` to a beat with ``ig_last``. A beat with
both is a one-segment header. The parser must send each header in one piece: after a first beat, every beat up to
its last beat belongs to the same thread. A first beat that comes while another header is open waits, and so does
every beat behind it, so a parser that interleaves headers stalls ingress until a core reset. Each beat becomes one
segment:

* The first beat is written to the thread's head.
* Every later beat is written to a free segment that the ingress writer took from the pool beforehand.
* Each beat's meta word is written with its data. A beat that is not last gets next set to the segment of the
  thread's following beat and end clear. The last beat gets next zero and end set.
* count is the number of valid bytes of the beat.
* All 32 data bytes and their parity bits are written, whatever the byte valids. Bytes beyond the count hold what
  ``ig_data`` carried.

Byte valids must be contiguous from byte 0 and not empty (``ig_bv`` is 0x1, 0x3, 0x7 and so on up to 0xFFFFFFFF).
Any other pattern is an error: the beat is stored with count 32, bit 0 of ERROR_STATUS is set, and the beat is
otherwise handled as normal.

A first beat for a thread that is not idle waits until the thread becomes idle. The ingress buffer is in order, so
beats behind it wait too, and ``ig_ready`` falls once the buffer is full. A beat without ``ig_first`` for a thread
that is not receiving is an orphan: it is dropped, and bit 1 of ERROR_STATUS is set. A thread becomes receiving when
its first beat is accepted by the ingress writer and ready when its last beat is written.

When a beat that is not last finds no free segment for the thread's next beat, ingress stalls with ``ig_ready`` low
until a segment is freed. Ingress never drops a beat for lack of segments. Each written segment increments
INGRESS_SEGMENTS.

The store gives no signal that a header is complete. Without a stall, a beat is written to its segment within 8
cycles after its transfer. A testbench that stands in for the parser's notification to the cores must wait at least
8 cycles after the last beat's transfer, and must also wait for any earlier stall (a first beat held for a busy
thread or a beat held for a free segment) to clear.

Core ports
----------

Each of the eight core ports takes one request per cycle. A request is transferred at a rising edge at which
``cpN_req_valid`` and ``cpN_req_ready`` are both high, and the core must hold the request unchanged while it waits.
``cpN_req_ready`` is a register and does not depend on ``cpN_req_valid``. Every request gets exactly one response
with its tag, unless a core reset intervenes (see Resets). A response is given by ``cpN_rsp_valid`` high for one
cycle with ``cpN_rsp_tag``, ``cpN_rsp_data`` and ``cpN_rsp_perr``. The core cannot hold a response back.

Responses return in any order, even for requests to one bank, and you must match them by tag. Requests from one port
to one bank take effect in the order they were accepted. Because a segment lives in one bank, every request from one
port to one segment takes effect in order. Across ports, or across banks, the order is free.

The store does not check that a core owns the segment that it names. Software must keep to the ownership rules
given under transmit.

.. list-table:: Operations
   :header-rows: 1
   :widths: 6 12 42 40

   * - op
     - Name
     - Effect
     - Response
   * - 0
     - load
     - Reads lane ``lane`` of ``seg``
     - data: the lane. perr: any of its 8 bytes fails parity
   * - 1
     - store
     - Writes the lane's bytes whose ``be`` bit is set, each with its parity bit
     - data zero, perr clear
   * - 2
     - allocate
     - Takes a free segment from the pool. ``seg``, ``lane``, ``data`` and ``be`` are ignored
     - data bits 9:0 the segment, other bits zero, perr clear. When the pool is empty: bit 63 set, other bits
       zero, perr clear
   * - 3
     - link
     - With ``be`` zero, reads the meta word of ``seg``. Otherwise writes fields of the meta word (below)
     - Read: bits 9:0 next, bit 10 end, bits 16:11 count, other bits zero, perr clear. Write: zero, perr clear,
       or perr set for an illegal count
   * - 4
     - transmit
     - Queues the chain that starts at ``seg`` for the egress walker (below)
     - Zero. perr clear when accepted, set when refused
   * - 5 to 7
     - reserved
     - Nothing, except counting
     - Zero, perr set

Load and store
~~~~~~~~~~~~~~

A load returns the 8 bytes of the lane. Its perr is set when any of the 8 bytes fails the parity check, whatever the
segment's count. A store writes each byte whose ``be`` bit is set together with its parity bit (meta bit 32+8L+i for
byte i of lane L) and leaves every other byte and bit unchanged. A store with ``be`` zero writes nothing and is
still acknowledged.

Without contention, a load or store response is sampled by the core exactly 6 cycles after the edge that accepted
the request, from every port to every bank (see Latencies).

Link
~~~~

A link request reads or writes the fields of the meta word:

* ``be`` zero reads next, end and count. A link read never sets perr.
* ``be[0]`` writes next from data bits 9:0 and end from data bit 10.
* ``be[1]`` writes count from data bits 16:11. The legal counts are 1 to 32.
* Both bits write all three fields in one write. Other ``be`` bits are ignored, so a ``be`` with neither bit 0 nor
  bit 1 set (0x04, for example) writes nothing and is acknowledged.

A link write never writes parity bits or bits 31:17. A link with ``be[1]`` set and a count of 0 or above 32 is
refused: nothing is written, not even next and end, the response has perr set, bit 3 of ERROR_STATUS is set, and
the request never reaches the bank. A link read or write to a bank has the same 6-cycle latency as a load.

Allocate
~~~~~~~~

An allocate takes one segment from the pool. The store hands out which segment it likes, and a testbench must not
predict the choice. At most one core allocate is served per cycle over all ports, round-robin. When no segment is
free the response has bit 63 set and bits 9:0 zero, and nothing else happens. An allocate has no fixed latency.
Core allocates never take the segments on offer to or held by the ingress writer (up to 3), so an allocate can find
the pool empty while FREE_COUNT reads up to 3.

Transmit
~~~~~~~~

A transmit uses ``seg`` as the first segment of a chain and these data bits. The other data bits are ignored.

.. list-table:: Transmit data
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - 6:0
     - Thread
   * - 8
     - Discard: walk and free the chain without sending it
   * - 9
     - Free form: free the chain from ``seg`` whatever the thread's state. Bits 6:0 and 8 are then ignored

A normal or discard transmit is accepted only for a ready thread. It makes the thread sending, queues the chain for
the walker and returns zero with perr clear. For a thread in any other state it is refused: the response is zero
with perr set, nothing is queued, bit 4 of ERROR_STATUS is set and TRANSMITS_REFUSED is incremented. At most one
transmit is handled per cycle over all ports, round-robin. When the transmit queue is full, transmit requests wait
at their port.

A free-form transmit is always accepted. It queues the chain from ``seg`` for walking and freeing, returns zero with
perr clear and changes no thread state. It is meant for chains that no thread will send, such as segments that a
core allocated and linked but will not attach to a header.

A transmit sends, discards or frees what was in the segments when the walker reads them. You must follow these rules
in software and in the testbench:

* Wait for the response of every store and link to a chain before you transmit it. A store still in flight may land
  before or after the walker reads its segment, and after the walker has freed it, in which case it writes into a
  segment that may already belong to another header.
* Never issue a load, store or link to a segment after its chain has been transmitted.
* Use the free form only on a chain that no thread holds: not on a chain that ingress is still writing, because the
  last written segment points at a segment that the ingress writer holds for the next beat, and not on a chain of a
  ready thread, because the thread's head would still point at the freed segments.

The store detects some breaches of these rules (a second free of a segment, a chain that loops), but not all.

Reserved operations
~~~~~~~~~~~~~~~~~~~

Operations 5 to 7 return zero with perr set, set bit 2 of ERROR_STATUS and increment RESERVED_OPS. Nothing else
happens.

Egress
------

The walker reads each queued chain segment by segment and frees every segment that it reads, except heads. The
packer sends the valid bytes of a normal chain, and discard and free-form chains produce no beats.

A chain ends at the first of these:

* a segment with its end bit set,
* a segment that turns out to be free already (a double free, see below),
* the segment that reaches CHAIN_LIMIT (64 after reset, and 0 means 1,024).

A chain whose end bit is on its CHAIN_LIMIT-th segment ends there whole, without ``eg_err``. A walk keeps the
CHAIN_LIMIT value that was set when it started.

The segment at which the chain ends is still sent. A walk that reads a head does not free it and still follows its
next pointer. When a normal or discard chain ends, its thread returns to idle. A free-form chain leaves every thread
as it was.

Packing
~~~~~~~

The packer appends the first count bytes of each segment to the header's byte stream, in chain order, and sends the
stream in beats of 32 bytes. Byte k of the stream goes in beat k div 32 at byte k mod 32. The last beat carries the
remaining 1 to 32 bytes from byte 0, ``eg_last`` set and their number in ``eg_bytes``. A stored count of 0 or above
32 is taken as 32. Headers leave whole and in the order in which their transmits were accepted, and ``eg_thread``
gives the transmit's thread on every beat.

``eg_err`` is set on the last beat of a header if any of its segments had a parity error, if it ended on a double
free, if it was cut at CHAIN_LIMIT, or if any of its stored counts was 0 or above 32. The parity check of an egress
read covers only the bytes within the segment's count (bytes 0 to count-1). A count of 0 or above 32 checks all 32
bytes. Each cause also sets its ERROR_STATUS bit.

Credits
~~~~~~~

The store sends a beat only while it holds a credit, and each beat uses one. The deparser returns one credit for
each cycle in which ``eg_credit`` is high. After a core reset the store holds 16 credits (the reset value of
EGRESS_CREDITS), and a write to EGRESS_CREDITS loads its value as the credit count. Write it only while egress is
idle. Without credits the packer waits, the walker stops when the staging buffer is full, and transmits wait when
the transmit queue is full. No data is lost.

Every segment read for a normal chain increments EGRESS_SEGMENTS, and every last beat increments EGRESS_HEADERS.

Control registers
-----------------

The registers are 32 bits wide at byte addresses, word aligned. They sit in the core domain and are reached through
the APB port. Bits that are not listed read as zero and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 18 7 11 56

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x48435301
     - Identifies the store
   * - 0x004
     - CONTROL
     - RW
     - 0
     - Bit 0: parity inject
   * - 0x008
     - EGRESS_CREDITS
     - RW
     - 16
     - Bits 6:0: beats the deparser can hold. A write also loads the egress credit count
   * - 0x00C
     - CHAIN_LIMIT
     - RW
     - 64
     - Bits 9:0: segments per chain, 0 means 1,024
   * - 0x010
     - ERROR_STATUS
     - W1C
     - 0
     - Sticky error bits (next table)
   * - 0x014
     - FREE_COUNT
     - RO
     - 896
     - Bits 10:0: free segments in the banks and the allocator
   * - 0x018
     - INGRESS_SEGMENTS
     - RO
     - 0
     - Segments written by ingress
   * - 0x01C
     - EGRESS_SEGMENTS
     - RO
     - 0
     - Segments read for normal chains
   * - 0x020
     - EGRESS_HEADERS
     - RO
     - 0
     - Headers sent (last beats)
   * - 0x024
     - CORE_REQUESTS
     - RO
     - 0
     - Requests accepted on all core ports, up to 8 a cycle
   * - 0x028
     - RESERVED_OPS
     - RO
     - 0
     - Reserved-op requests
   * - 0x02C
     - TRANSMITS_REFUSED
     - RO
     - 0
     - Refused transmits

The six counters are 32 bits wide and wrap. A bit of ERROR_STATUS is cleared by writing 1 to it. An error event in
the same cycle as the clearing write leaves the bit set.

.. list-table:: ERROR_STATUS bits
   :header-rows: 1
   :widths: 8 92

   * - Bit
     - Set by
   * - 0
     - Ingress beat with byte valids that are not contiguous from byte 0, or empty
   * - 1
     - Ingress orphan beat
   * - 2
     - Reserved operation
   * - 3
     - Link with an illegal count
   * - 4
     - Transmit refused
   * - 5
     - Double free in any bank
   * - 6
     - Chain cut at CHAIN_LIMIT
   * - 7
     - Egress parity error
   * - 8
     - Egress segment with a count of 0 or above 32

Bits 5 to 8 are set by any walk that meets their cause, whether it sends, discards or frees its chain.

FREE_COUNT counts the set bits of the banks' free bitmaps, the indices queued at the allocator, the segments on
offer to the ingress writer and to core allocates, and the segments that the writer holds for a header's next beat.
A store whose allocatable segments are all free therefore reads 896. While segments move between a bank and the allocator, one can be missing from the count for a cycle, so read
FREE_COUNT only after the store has been quiet for 8 cycles.

APB transfers
~~~~~~~~~~~~~

An APB transfer is not zero-wait. ``apb_pready`` rises once the core side has answered through a four-phase
handshake, which takes a few ``pclk`` cycles. Address and data must stay stable until ``apb_pready``. An address
that is not in the map completes with ``apb_pslverr`` set, and a read of it returns zero. A write to a read-only
register is ignored without an error. An address with bit 1 or bit 0 set is not in the map.

Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one address or resource, or states that the order
is free. When the order is free, each request still takes effect whole: a load returns its lane either wholly
before or wholly after a store, and a meta word field holds one written value, never a mix.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Load and store of one lane from two ports
     - Order free. The load returns the whole lane before the store or the whole lane after it. Two stores from two
       ports apply in some order, each to its own enabled bytes.
   * - Store then load of one lane from one port
     - The load sees the store. A load then a store returns the old bytes.
   * - Same-row read and core write in one bank cycle
     - Never done at once (rule 1 below). Seen at the ports as free order between the two requests.
   * - Link read against a link write from another port
     - Order free. The read returns next, end and count either before or after the write. A write with ``be[0]``
       and ``be[1]`` changes all three fields at once.
   * - Two link writes from two ports
     - Order free. Each field ends with the value of the write that took effect last among those that named it.
   * - Link write against a store to one segment
     - Both take effect in any order. They write different bits of the meta word.
   * - Ingress write against a core load or link read of the same segment
     - Order free. A read in the same bank cycle as the ingress write returns the written row.
   * - Ingress write against a core store or link write of the same segment
     - Order free. Each write takes effect whole, the later one over the earlier.
   * - Ingress write against an egress read of one segment
     - The read returns the written row when they meet in one bank cycle. It cannot happen in correct use, since a
       segment being written belongs to a receiving thread.
   * - Transmit against stores or links still in flight
     - Undefined for the segments concerned. The transmit rules forbid it.
   * - Two transmits of one thread (normal or discard)
     - The first one handled is accepted. The later one is refused, because the thread is then sending.
   * - Transmit against a first beat of one thread
     - Disjoint: a first beat needs an idle thread, a transmit a ready one. A first beat for a sending thread waits
       for the end of the walk.
   * - Free against an allocate
     - A freed index returns to its bank's bitmap and can be handed out only after the bank pushes it again. No
       segment is handed out while it is in a chain or already on offer, and the pool count is whole once the store
       is quiet.
   * - Two allocates, or an allocate and the ingress writer
     - At most one core allocate and one ingress take per cycle, from different banks. Each gets a different
       segment.
   * - Pool exhaustion
     - An allocate returns bit 63 set. Ingress stalls on a beat that is not last until a segment is freed, and
       drops nothing. One-segment headers need no pool segment but wait behind a stalled beat. If every segment is
       held by partial headers, no thread can become ready and the stall lasts until a core frees segments that it
       holds (free form) or the core domain is reset.
   * - A second free of one segment
     - A double free (rule 4): ignored, the chain ends, ``eg_err`` on its last beat, bit 5 of ERROR_STATUS.
   * - A chain that loops
     - Cut at CHAIN_LIMIT with ``eg_err``. A loop through a head is walked without freeing the head.
   * - Register write against an error event on one bit
     - The bit stays set.
   * - Write of EGRESS_CREDITS while egress is busy
     - The credit count is loaded with the written value, and credits in flight are lost or counted twice. Write it
       only while egress is idle.
   * - Each reset alone
     - See Resets.

The pool holds 896 = 128 x 7 segments, so ingress alone can never exhaust it with headers of at most 8 segments:
every thread can hold a header of 8 segments, its head and 7 from the pool, at once. Ingress can stall only when
cores hold allocated segments outside chains, when headers are longer, or when ready chains are not transmitted.

Rules for collisions and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These five rules settle cases that the bank and the top must handle alike. They are visible at the bank ports and,
through their effects, at the top.

1. **Same-row read and write.** A bank never reads and core-writes one row in the same cycle. When the read
   arbiter's pick (egress read, core load or link read) and the write arbiter's pick of a core write (store or link
   write) name the same index in one cycle, one of them is withheld and stays where it is, and nothing else is
   granted in its place. An egress read always wins. Between a core read and a core write the bank alternates,
   using one toggle per bank that flips at every such collision, and after reset the read goes first. An ingress
   write covers the whole row in all five memories, so a read of the row that ingress writes in the same cycle is
   served by forwarding all five written words into the read register.
2. **Free form of transmit.** A transmit with data bit 9 set frees the chain from ``seg`` without sending it,
   whatever the thread's state, and changes no thread state. Heads are never freed by any walk, and a walk that
   reads a head still follows its next pointer.
3. **Egress parity.** ``rd_perr`` covers only the bytes within the segment's count (count 1 to 32, or all 32 bytes
   for a count of 0 or above 32). A core load's perr covers all 8 bytes of its lane. A link read never sets perr.
4. **Pushed indices.** Each bank keeps the indices that it has pushed to the allocator, at most 4 and in push order,
   until their credits return (credits return in push order). An egress free of an index whose bitmap bit is set, or
   that is among the pushed indices, is a double free: it is ignored, ``st_dfree`` pulses and ``rd_dfree`` is set
   with that read's data. Note that a segment that has left its bank's pushed list but not yet reached a chain (held
   in the allocator's two offer registers or in the ingress writer's prefetch of two) is not protected. A free of
   such a segment is taken as legal, and the segment can then be handed out twice. Software must not free a segment
   that it has not linked into a chain.
5. **Core reset and egress.** ``eg_reset`` is high while the core domain is in reset. While it is high the deparser
   empties its buffer, drops any partial header and returns no credits for beats it received before. The store's
   credit count restarts at the reset value of EGRESS_CREDITS. At ingress, beats of a header that a core reset cut
   arrive without a first beat and are dropped and counted as orphans.

Resets
------

Each domain has its own reset pin, sampled by a two-flop synchronizer on its own clock and stretched there to at
least 8 cycles. A pin that is low at one rising edge of its clock, with setup and hold met, is seen. Reset clears
control state only (valid bits, pointers, counters, state machines and the control registers). The segment memories
and the data held in pipeline and buffer registers keep whatever they held.

Core domain reset
~~~~~~~~~~~~~~~~~

Counting edges of ``clk``, with a the first edge at which ``rst_n`` is sampled low and b the first edge at which it
is sampled high again, the core domain goes through these steps:

.. list-table:: Core reset sequence
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - a+2
     - The top's reset rises. ``ig_ready`` and every ``cpN_req_ready`` fall. A transfer taken at this edge is lost in
       the reset.
   * - a+3
     - The top's logic is reset. Every ``cpN_rsp_valid`` and ``eg_valid`` are low. ``eg_reset`` rises. The banks'
       reset rises.
   * - a+4
     - The banks are reset.
   * - b+9
     - The top's reset falls, 8 cycles after the synchronized pin rises.
   * - b+10
     - The banks' reset falls.
   * - b+11
     - ``eg_reset`` falls.
   * - b+12
     - ``ig_ready`` and every ``cpN_req_ready`` rise. The first transfer can take place at edge b+13.

A testbench must check these edges to within one cycle, and must see that ``ig_ready`` and every
``cpN_req_ready`` are low after edge a+2 and stay low to edge b+12, whatever the length of the pulse.

A core reset loses every request in flight. Responses can still appear up to edge a+3, and every request without a
response by then never gets one. Every thread becomes idle, every segment except the heads is free, every credit
count and queue starts afresh, the registers return to their reset values, and every counter and status bit is
cleared. Beats accepted before the reset are lost, including a partly received header, and the beats of that header
that the parser sends after the reset are orphans (rule 5). The pool starts full, so segments that were in chains
are free again.

An APB transfer that meets a core reset completes. If the APB side sees the reset (through its own synchronizer), the
transfer completes at once with ``apb_pslverr`` set, writes nothing and reads zero. A short core reset can be missed
by the APB side. A transfer that started then is answered after the reset, by the reset registers. A write in flight takes effect whole or not at all, and may take effect twice, which no register
can tell from once. The APB side sees every core reset for which ``rst_n`` stays low for at least 4 ``clk``
cycles.

APB domain reset
~~~~~~~~~~~~~~~~

While the APB domain is in reset, ``apb_pready`` is low and no transfer completes. An APB reset alone does not touch
the core domain: registers, counters, traffic and the segment memories carry on. A register write in flight at an
APB reset either takes effect whole or not at all. After an APB reset the bridge waits for the core side to finish
any handshake that was in flight before it starts the next transfer, so the first transfer after the reset returns
its own data. The APB domain's sequence follows the core's, counted in ``pclk`` edges. ``apb_pready`` is low from
edge a+1, when the synchronized pin falls, so a transfer that the reset cut never completes in the access phase of
the next one. The bridge takes a transfer again from edge b+10, so the first completion after the reset is at edge
b+11 at the earliest.

Latencies
---------

.. list-table:: Fixed latencies without contention
   :header-rows: 1
   :widths: 40 14 46

   * - Path
     - Cycles
     - From and to
   * - Core load, link read
     - 6
     - Edge that accepts the request to the edge at which the core samples the response
   * - Core store, link write acknowledge
     - 6
     - As for a load
   * - Chain walk
     - 5
     - Issue of a segment read to the issue of the read of its next segment

Every port-bank pair has the same load latency. The fixed latencies hold while each bank receives, over all ports,
at most one core read and one core write per cycle, of different rows and with no egress read or ingress write in the
same slot, at most five core reads and five core writes in any six cycles, and at most QUEUE_DEPTH requests from one
port in any four cycles. Beyond these limits a request waits. A lone chain of full segments leaves at one beat every 5 cycles at
worst. Allocate, transmit, reserved-op and refused-link responses come from the top and have no fixed latency.

Bank partition ports
--------------------

The bank ``hcs_bank`` holds 128 segments in five memories: lane L in memory L and the meta word in memory 4. Every
input port ends in a register inside the bank (the request queues are those registers) and every output comes from a
register. No path runs from a bank input to a bank output within one cycle. Vectors of the request bus carry port
p's field at bits p*W+W-1 to p*W, where W is the field's width.

.. list-table:: Ports of hcs_bank
   :header-rows: 1
   :widths: 20 7 8 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``srst``
     - in
     - 1
     - Synchronous reset of the bank's control state
   * - ``rq_valid``
     - in
     - 8
     - Request from port p to this bank, bit p
   * - ``rq_op``
     - in
     - 8 x 3
     - Operation: 0 load, 1 store, 3 link. Other codes never reach a bank
   * - ``rq_index``
     - in
     - 8 x 7
     - Segment index
   * - ``rq_lane``
     - in
     - 8 x 2
     - Lane
   * - ``rq_data``
     - in
     - 8 x 64
     - Store data or link fields
   * - ``rq_be``
     - in
     - 8 x 8
     - Store byte enables, or link field selects
   * - ``rq_tag``
     - in
     - 8 x 8
     - Tag
   * - ``rc_credit``
     - out
     - 8
     - One-cycle pulse when a request of port p leaves its queue
   * - ``wi_valid``
     - in
     - 1
     - Ingress write
   * - ``wi_index``
     - in
     - 7
     - Index written
   * - ``wi_data``
     - in
     - 256
     - The segment's 32 bytes, lane L at bits 64L+63:64L
   * - ``wi_next``, ``wi_end``, ``wi_count``
     - in
     - 10, 1, 6
     - Meta fields written with the data
   * - ``wi_inject``
     - in
     - 1
     - Parity inject (CONTROL bit 0), for ingress writes and stores
   * - ``er_valid``
     - in
     - 1
     - Egress read
   * - ``er_index``
     - in
     - 7
     - Index read
   * - ``er_free``
     - in
     - 1
     - Free the segment after reading it (ignored for indices 0 to 15)
   * - ``rd_valid``
     - out
     - 1
     - Egress read data valid
   * - ``rd_data``
     - out
     - 256
     - The segment's 32 bytes
   * - ``rd_next``, ``rd_end``, ``rd_count``
     - out
     - 10, 1, 6
     - Meta fields
   * - ``rd_perr``
     - out
     - 1
     - Parity error within the counted bytes (rule 3)
   * - ``rd_dfree``
     - out
     - 1
     - The read's free was a double free (rule 4)
   * - ``rr_valid``
     - out
     - 1
     - Core read response (load or link read)
   * - ``rr_port``, ``rr_tag``
     - out
     - 3, 8
     - Requesting port and tag
   * - ``rr_data``
     - out
     - 64
     - The lane, or the meta fields in bits 16:0 with other bits zero
   * - ``rr_perr``
     - out
     - 1
     - Lane parity error of a load. Clear for a link read
   * - ``wa_valid``
     - out
     - 1
     - Write acknowledge (store or link write)
   * - ``wa_port``, ``wa_tag``
     - out
     - 3, 8
     - Requesting port and tag
   * - ``rb_load_credit``
     - in
     - 1
     - Returns one load-buffer credit
   * - ``rb_ack_credit``
     - in
     - 1
     - Returns one acknowledge-buffer credit
   * - ``al_valid``
     - out
     - 1
     - Push of a free index to the allocator
   * - ``al_index``
     - out
     - 7
     - Index pushed
   * - ``al_count``
     - out
     - 8
     - Set bits of the bank's free bitmap
   * - ``al_credit``
     - in
     - 1
     - Returns one allocator-queue credit
   * - ``st_dfree``
     - out
     - 1
     - One-cycle pulse on a double free
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - The bank's scan chains

Bank operation
~~~~~~~~~~~~~~

A request of port p that arrives with ``rq_valid[p]`` is written at that edge into port p's queue of
``QUEUE_DEPTH`` entries (3). The top sends a port no more requests than it holds credits for, starting from
``QUEUE_DEPTH`` after reset, and each ``rc_credit[p]`` pulse returns one. Only the oldest entry of each queue can be
granted, so each port's requests to the bank take effect in order.

Each cycle the bank grants at most one read and one write:

* The read arbiter grants the egress read register first. Otherwise it grants the oldest load or link read among the
  queue heads, round-robin over the ports, and only while it holds a load-buffer credit.
* The write arbiter grants the ingress write register first. Otherwise it grants a store or link write among the
  queue heads, round-robin over the ports, and only while it holds an acknowledge-buffer credit.
* A link with ``be[1:0]`` zero and other ``be`` bits set is granted as a write that changes nothing.
* Rule 1 decides a read and a core write of one index.

A round-robin pointer moves only on a grant. A granted request leaves its queue at the edge at which the memory
takes its address, and ``rc_credit[p]`` pulses in the following cycle. The bank starts with 5 load-buffer credits,
5 acknowledge-buffer credits and 4 allocator-queue credits after ``srst``.

Write merge: a store writes its enabled bytes in memory L and their parity bits in memory 4, computed from the
written bytes and inverted when ``wi_inject`` is set. A link write writes next and end, count, or all three in
memory 4 by bit mask. An ingress write writes all five memories in full, with parity computed the same way. No
write needs a read first.

A read that the memory takes at edge E2 is in the read register at E3. A core load puts its lane and parity result
on ``rr_``, a link read puts its meta fields there, and a core write puts its acknowledge on ``wa_``, all at E3
and for one cycle. ``rr_`` and ``wa_`` can both be valid in one cycle. An egress read puts the whole segment on
``rd_`` at E3. The egress read register and the ingress write register need no credits, because the top always
takes their results.

Free bitmap: after ``srst`` bits 16 to 127 are set. While the bank holds an allocator-queue credit and a bit is set,
it pushes one index per cycle on ``al_``, clears its bit in the same cycle and adds it to its pushed list. Each
``al_credit`` returns a credit and removes the oldest entry of the pushed list. An egress read with ``er_free`` set
and an index of 16 or above sets the index's bit, unless rule 4 calls it a double free. The bank may push any set
bit, and the planned encoder takes the lowest. ``al_count`` is the number of set bits, updated each cycle.

The pushed list relies on timing. The top returns ``al_credit`` in the cycle after it pops an index, and a popped
segment cannot be written, made part of a ready header, transmitted and walked back to its bank in so short a time.
A legal free therefore never finds its index still in the pushed list. If the top ever held credits back, a legal
free could be taken for a double free.

When ``srst`` is high, the bank empties its queues, clears its valid outputs, sets its credit counts to their start
values, sets bitmap bits 16 to 127, clears bits 0 to 15, empties its pushed list and clears the toggle of rule 1.
