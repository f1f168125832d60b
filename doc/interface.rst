=========================
Asmara-TBE interface
=========================

This document specifies what is seen at the ports and registers of ``tbe``
and of its partition ``tbe_split``, fully enough to verify the block from. The
band rules behind the outputs are in :doc:`plan`.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_apb``
     - in
     - 1
     -
     - register clock, 50 MHz
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_core``
     - edge beats
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - ``clk_core``
     - AXI4-Stream
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - AXI4-Stream
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk_core``
     - trapezoid records
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - AXI4-Stream
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_core``
     - AXI4-Stream
   * - ``apb_paddr``
     - in
     - 12
     - ``clk_apb``
     - APB3
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``clk_apb``
     - APB3
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - APB3
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - APB3
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - APB3
   * - ``pwr_sw_en``
     - out
     - 1
     - none
     - request for VDD_SW on
   * - ``pwr_sw_good``
     - in
     - 1
     - async
     - VDD_SW is up
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - shift clocks
     - scan shift enable, scan mode
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - chain outputs

Edge input
==========

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - first
     - 15:0, 31:16
     - x0, y0
   * - first
     - 47:32, 63:48
     - x1, y1
   * - second
     - 0
     - operand (0 for A, 1 for B)
   * - second
     - 1
     - direction (0 adds +1 to the operand's winding count, 1 adds -1)
   * - second
     - 63:2
     - ignored

``s_axis_tlast`` on the second beat of an edge ends the tile. Edges within a
tile arrive sorted by lower y; see :doc:`plan` for horizontal and out-of-order
edges. ``s_axis_tready`` is low while the core domain is in reset, until the
first configuration copy after reset has arrived, while the input FIFO is full,
and, on the first beat of a tile, while four accepted tiles wait in the input
FIFO with none of their beats read. Ahead of those tiles, the loader's staging
buffer and the scheduler's token buffer hold up to 16 tokens (one for each
tile start, kept edge and tile end).

Trapezoid output
================

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - y bottom, 16.4
   * - 39:20
     - y top, 16.4
   * - 59:40
     - x bottom left, 16.4
   * - 79:60
     - x bottom right, 16.4
   * - 99:80
     - x top left, 16.4
   * - 119:100
     - x top right, 16.4
   * - 120
     - end of tile
   * - 121
     - overflow error (end-of-tile record only)
   * - 122
     - order error (end-of-tile record only)
   * - 123
     - crossed: the band is one grid step tall and holds a crossing, or is
       a forced band (see :doc:`plan`, Result order)
   * - 127:124
     - zero

Each tile ends with one end-of-tile record, whose coordinate fields and
crossed bit are zero, with ``m_axis_tlast`` high. No other record carries
``tlast``. The order of trapezoids within a tile is free and is not specified;
a checker compares each tile's records as a set. Tiles leave in the order they arrived.
``m_axis_tvalid`` is low while the core domain is in reset.

Registers
=========

APB3. ``apb_pready`` is low while the register domain is in reset and at the
first three rising edges of ``clk_apb`` after ``rst_apb_n`` rises (the two
stages of its reset synchroniser and the registered response), and high
from the fourth, so an access never waits once the domain is running. Addresses are byte
addresses; ``apb_paddr[1:0]`` is ignored. An access to an unmapped address, or
a write to a read-only register, completes with ``apb_pslverr`` high, and a
read of it returns zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 31:0 = 0x54424501
     - 0x54424501
   * - 0x004
     - ``CTRL``
     - RW
     - 1:0 operation (0 AND, 1 OR, 2 XOR, 3 A and not B); 2 mode (0
       all-angle, 1 Manhattan)
     - 0
   * - 0x008
     - ``POWER``
     - RW
     - 0 splitter request (1 on); reads the request held in the core domain,
       copied back like ``STATUS``, so a write reads back within 20 core
       cycles plus 20 APB cycles
     - 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 2:0 power state; 3 splitter on (power state 4); 4 synchronised
       ``pwr_sw_good``; 5 engine busy (accepted input not yet sent as
       records); 6 configuration copy valid
     - 0
   * - 0x010
     - ``TILES``
     - RO
     - 15:0 tiles ended; 31:16 tiles ended with an error flag
     - 0

Bits not listed read as 0 and are ignored on write.

Power states: 0 off, 1 waiting for ``pwr_sw_good``, 2 reset held, 3 clamps
held, 4 on, 5 waiting for the end of a tile, 6 off and waiting for
``pwr_sw_good`` to fall. ``STATUS`` and ``TILES`` are copies from the core
domain and can be up to 10 core cycles plus 10 APB cycles old. After an APB
reset they read 0 until the first copy, which shows the core domain as it was
when that reset began. During a core reset they keep the last copy.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``CTRL`` written while a tile is in progress or queued
     - the tile keeps the operation and mode it took when its first beat
       was accepted; the new value applies to tiles whose first beat is
       accepted after the core domain has copied it
   * - ``CTRL`` written while a tile's first beat is being accepted
     - the order is free: the tile takes either the old or the new value
   * - ``POWER`` written to 0 during a tile
     - the splitter stays on until that tile has ended and no result is
       outstanding; a Manhattan tile in progress is not delayed
   * - ``POWER`` written to 1 while a power-down is in progress
     - the power-down completes first; power-up starts once
       ``pwr_sw_good`` has been seen low
   * - all-angle tile while the splitter is off
     - the tile waits, with its input held in the FIFO and the loader,
       until the splitter is on
   * - core reset alone, mid-traffic
     - tiles in progress are lost with no end-of-tile record;
       ``s_axis_tready`` and ``m_axis_tvalid`` are low during the reset;
       the splitter is powered down and the request reads 0; the power
       state returns to 0, from which a power-up waits until
       ``pwr_sw_good`` is low; ``CTRL`` keeps its value and the ``TILES``
       counts restart from 0
   * - first beat after the core reset ends
     - accepted once the first configuration copy has arrived (at most 10
       core cycles plus 10 APB cycles after both resets have ended), and
       processed as a new tile
   * - APB reset alone, mid-traffic
     - registers return to reset values, an access in progress is lost,
       tiles already accepted keep their configuration, the power state and
       request are unchanged, and the stream continues
   * - first APB access after the APB reset ends
     - waits, with ``apb_pready`` low, until the fourth rising edge of
       ``clk_apb`` after the release, then completes normally
   * - ``m_axis_tready`` low
     - the elastic buffer holds records; when it is full the scheduler stops
       issuing bands and then the input FIFO fills

Partition ports
===============

``tbe_split`` is clocked by the gated ``clk_core`` from ``tbe``. Bit ``k`` of
each two-record bus belongs to record ``k``, which occupies the ``k``-th slice
of each field.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - gated core clock
   * - ``rst_sync_n``
     - in
     - 1
     - synchronous reset from the power controller, active low
   * - ``xs_valid``, ``xs_first``, ``xs_last``
     - in
     - 1
     - sorted stream cycle, band first and last cycle
   * - ``xs_wide``, ``xs_presumed_clean``, ``xs_tile_end``
     - in
     - 1
     - band kind
   * - ``xs_seq``
     - in
     - 8
     - band sequence number
   * - ``xs_yb``, ``xs_yt``
     - in
     - 20 each
     - band bottom and top, 16.4
   * - ``xs_rec_valid``
     - in
     - 2
     - record valid
   * - ``xs_xb``, ``xs_xt``
     - in
     - 40 each
     - x at bottom and top, 16.4
   * - ``xs_xf``
     - in
     - 16
     - fine residual at bottom, signed
   * - ``xs_slope``, ``xs_shift``
     - in
     - 48, 10
     - slope mantissa and shift
   * - ``xs_y_end``
     - in
     - 32
     - edge end y, integer
   * - ``xs_uid``
     - in
     - 24
     - edge ``uid``, for the list of predicted pairs
   * - ``vd_valid``, ``vd_clean``, ``vd_crossed``
     - out
     - 1
     - verdict, in band order
   * - ``vd_seq``
     - out
     - 8
     - band sequence number of the verdict
   * - ``iq_valid``
     - out
     - 1
     - result queue not empty
   * - ``iq_data``
     - out
     - 32
     - head entry: 7:0 sequence, 8 wrong, 9 cut valid, 29:10 cut y
   * - ``iq_pop``
     - in
     - 1
     - take the head entry
   * - ``sp_idle``
     - out
     - 1
     - no band in progress and the queue empty
   * - ``scan_en``, ``scan_in``
     - in
     - 1
     - scan chain 7
   * - ``scan_out``
     - out
     - 1
     - scan chain 7

Clamps in ``tbe``: ``vd_valid``, ``vd_clean``, ``vd_crossed``, ``vd_seq``,
``iq_valid`` and ``iq_data`` are clamped to 0, and ``sp_idle`` to 1.
``scan_out`` of the partition is clamped to 0 outside ``scan_mode``.
