Packet header context store: integration notes
===============================================

These notes are for the owners of the blocks around the store: the parser on the west, the deparser on the east,
the core cluster on the north, and chip integration. The behaviour at every port is given in Packet header context
store: interface. This document covers where the pins are, what timing each side may assume, and which views are
handed off.

Pin sides and order
-------------------

The die is a 2.2:1 rectangle. Its outline holds the final cells of both levels at 53% utilization and is fixed at
RTL freeze (Packet header context store: plan, section Floorplan). The pins are placed by ``flow/hcs_top/floorplan.tcl``
in the order below, spread evenly over the span given.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Owner
     - Edge
     - Layers and span
     - Order
   * - Parser
     - West
     - M4 and M6 alternating, within the spine's height, 1 um inside its edges
     - ``ig_valid``, ``ig_ready``, ``ig_first``, ``ig_last``, ``ig_thread[6:0]``, ``ig_bv[31:0]``,
       ``ig_data[255:0]``, south to north, each bus from bit 0
   * - Deparser
     - East
     - M4 and M6 alternating, within the spine's height
     - ``eg_valid``, ``eg_credit``, ``eg_reset``, ``eg_last``, ``eg_err``, ``eg_bytes[5:0]``,
       ``eg_thread[6:0]``, ``eg_data[255:0]``, south to north
   * - Core cluster
     - North
     - M5 and M7 in the five corridors beside and between the north banks (the side margins and the channels),
       1 um from the banks, spread over every M7 track and every second M5 track
     - Port 0 to port 7 from west to east. Within a port: ``req_valid``, ``req_ready``, ``req_op``, ``req_seg``,
       ``req_lane``, ``req_be``, ``req_tag``, ``req_data``, ``rsp_valid``, ``rsp_tag``, ``rsp_perr``,
       ``rsp_data``
   * - Chip
     - South
     - M5 and M7 in the corridors beside and between the south banks. Each bank column's ``scan_in`` and
       ``scan_out`` bits in the corridor beside it (outer columns in the side margins, inner columns in the outer
       channels), the rest in the middle channel
     - ``scan_en``, the APB inputs, ``pclk``, ``apb_presetn``, ``clk``, ``rst_n``, the APB outputs, then the top's
       own ``scan_in`` and ``scan_out`` bits, west to east

No pin of the north or south edge stands over a bank, so no top wire has to cross one. The exact pin coordinates
are in the top's DEF once the top is routed.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Ports
     - Budget outside the store
     - Driver and load assumed
   * - ``ig_*``, ``eg_*``
     - 330 ps in and out
     - BUFx4_ASAP7_75t_L, 3 fF (the parser and deparser abut)
   * - ``cp*``
     - 470 ps in and out
     - BUFx4_ASAP7_75t_L, 15 fF (the core cluster sits across a channel)
   * - ``apb_*``
     - 5 ns in and out (half of ``pclk``)
     - BUFx4_ASAP7_75t_L, 5 fF
   * - Clocks, resets, scan
     - 470 ps in and out in functional mode, half the period in scan shift
     - BUFx4_ASAP7_75t_L, 5 fF

Budgets count from the mean clock arrival at the store's port registers. Every output comes from a register and
every input ends in one, so the store adds no combinational path between ports. ``clk`` and ``pclk`` are
asynchronous to each other. ``rst_n`` and ``apb_presetn`` are synchronized inside the store, so they may change at
any time, but a pulse must cover at least one rising edge of its clock to be seen.

Egress credits and reset
------------------------

The store starts with 16 egress credits, one for each beat the deparser can hold (the EGRESS_CREDITS register). The
deparser returns one ``eg_credit`` pulse for each beat it frees. While ``eg_reset`` is high the deparser must empty
its buffer, drop any partial header and send no credits for beats received before, because the store restarts its
count at 16.

Bank partition
--------------

The store contains eight copies of the hardened bank ``hcs_bank``. The north row (``u_bank0`` to ``u_bank3``) is
placed R0 and the south row (``u_bank4`` to ``u_bank7``) MX, so every bank's pin edge faces the spine. The bank
routes on M1 to M6 and brings its supplies out on M6. All 1,447 of its signal pins are on its south edge (in its own
coordinates), alternating M3 and M5.

The bank's budgets leave most of each cycle to the top's spine path, because every bank input ends in a register and
every bank output comes from one:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bank ports
     - Budget outside the bank
   * - Inputs
     - 518 ps (55% of 941 ps), 0 ps minimum
   * - Outputs
     - 565 ps (60% of 941 ps), 0 ps minimum

The derivation is in Packet header context store: plan, section Bank port budgets. Flat timing across both levels checks these
shares in all eight placements. That run is not made yet.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View
     - Bank (``make`` target)
     - Top
   * - GDS
     - ``bank-gds``: ``build/hcs_bank/results/asap7/hcs_bank/base/6_final.gds``
     - Not built yet
   * - LEF abstract
     - ``bank-views``: ``build/hcs_bank/views/hcs_bank.lef``
     - Not built yet
   * - Liberty, one per corner
     - ``bank-views``: ``hcs_bank_slow.lib``, ``hcs_bank_fast.lib``, ``hcs_bank_typ.lib``
     - Not built yet
   * - Netlist, SPEF, SDC
     - ``bank-final``: ``6_final.v``, ``6_final.spef``, ``6_final.sdc``
     - Not built yet

Each Liberty view is written in its own session with one corner loaded, from an SDC without a driving cell on the
clock, so that the fast view keeps the fast clock-to-output. The views of the bank are taken from its routed and
extracted database. None of these files is kept in the repository: ``make`` rebuilds them.
