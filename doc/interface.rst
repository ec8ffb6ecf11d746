================================
Screech-SWC ports and registers
================================

``swc_top`` has three interfaces. The motion search sends requests and receives
fixed-latency 512-bit responses on ``vclk``. The reference DMA sends refill
beats on ``vclk``. Software reaches the registers through an AHB-Lite slave on
``hclk``. The two clocks are asynchronous. This document gives what you can
observe at these ports and registers, and the outcome wherever two requests can
meet on one word or resource. The behavior behind them is described in the
specification (Screech-SWC specification).

This document describes releases 1.1 to 1.4, whose ``ID`` reads
0x5357_4302. Section Changes from release 1.0 lists what differs from the
first release, section Changes in release 1.2 what differs from 1.1, and
section Changes in release 1.4 what differs from 1.2 and 1.3, which behave
alike.


Ports of swc_top
================

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``vclk``
     - 1
     - in
     -
     - video clock, 118.8 MHz
   * - ``vrst_n``
     - 1
     - in
     - async
     - ``vclk`` domain reset, active low
   * - ``hclk``
     - 1
     - in
     -
     - fabric clock, 100 MHz
   * - ``hrst_n``
     - 1
     - in
     - ``hclk`` release
     - AHB reset, active low, asserted asynchronously and released
       synchronously by the fabric
   * - ``ms_req_valid``
     - 1
     - in
     - ``vclk``
     - request valid
   * - ``ms_req_ready``
     - 1
     - out
     - ``vclk``
     - request can be taken, register output
   * - ``ms_req_y``
     - 7
     - in
     - ``vclk``
     - first row, ring coordinates
   * - ``ms_req_x``
     - 8
     - in
     - ``vclk``
     - first pixel column, ring coordinates
   * - ``ms_rsp_valid``
     - 1
     - out
     - ``vclk``
     - response valid, register output
   * - ``ms_rsp_data``
     - 512
     - out
     - ``vclk``
     - lane ``k`` at ``[128k +: 128]`` is row ``y+k``, and its pixel ``p`` is
       at ``[128k+8p +: 8]``
   * - ``rf_valid``
     - 1
     - in
     - ``vclk``
     - refill beat valid
   * - ``rf_ready``
     - 1
     - out
     - ``vclk``
     - beat can be taken, register output
   * - ``rf_data``
     - 64
     - in
     - ``vclk``
     - 8 pixels, pixel ``p`` at ``[8p +: 8]``
   * - ``ahb_hsel``
     - 1
     - in
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - ``hclk``
     - NONSEQ or SEQ starts a transfer
   * - ``ahb_hwrite``
     - 1
     - in
     - ``hclk``
     - write transfer
   * - ``ahb_hsize``
     - 3
     - in
     - ``hclk``
     - only word writes (``3'b010``) take effect
   * - ``ahb_hwdata``
     - 32
     - in
     - ``hclk``
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - ``hclk``
     - bus ready
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``hclk``
     - register output, 0 only in the first cycle of an ERROR response, 1
       while ``hrst_n`` is low
   * - ``ahb_hresp``
     - 1
     - out
     - ``hclk``
     - register output, 1 in both cycles of an ERROR response, else 0
       (OKAY)
   * - ``ahb_hrdata``
     - 32
     - out
     - ``hclk``
     - read data
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - bypasses the reset synchronizers and reset pipeline registers at
       their outputs
   * - ``scan_in``
     - 10
     - in
     - shift
     - chains 0 and 1 in the top, ``2+2s`` and ``3+2s`` in slice ``s``
   * - ``scan_out``
     - 10
     - out
     - shift
     - same numbering, tied low in the RTL and stitched in the layout

Motion search
-------------

A request is taken at a ``vclk`` edge at which ``ms_req_valid`` and
``ms_req_ready`` are both high. That edge is the accepting edge, edge 0.
``ms_req_ready`` is a register output and does not depend on ``ms_req_valid``
in the same cycle. A request that was not taken leaves no state behind, and you
may change or withdraw it.

Each accepted request gets exactly one response, in request order. For a read
that is not held, ``ms_rsp_valid`` and ``ms_rsp_data`` are driven from edge 7
and you sample them at edge 8. The read latency is therefore 8 cycles. A held
read and the younger reads in flight are delayed as the specification states in
section Held reads and replay. The response has no ready, and you must take it
in the cycle in which ``ms_rsp_valid`` is high. While ``ms_rsp_valid`` is 0,
``ms_rsp_data`` keeps its last value, and ``vrst_n`` clears it to 0.

Refill
------

A beat is taken at a ``vclk`` edge at which ``rf_valid`` and ``rf_ready`` are
both high. ``rf_ready`` is a register output. A column is 256 beats in
row-major order, the left 8-pixel group of each row first. Beat ``i`` is row
``i >> 1``, pixels ``8 i[0]`` to ``8 i[0] + 7`` of the slot. You may pause at
any beat by holding ``rf_valid`` low.

AHB-Lite
--------

A transfer's address phase is sampled at an ``hclk`` edge at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1. Nothing is sampled at
an edge at which ``ahb_hready`` is 0, for example while another slave holds
the bus. The data phase ends at the next edge at which ``ahb_hready`` is 1. A
write takes effect at that edge, and a read in the next transfer returns the
new value. Only word writes take effect, and reads return the whole register
whatever ``ahb_hsize`` is. ``ahb_haddr[1:0]`` is ignored. An address with
``ahb_haddr[11:5]`` not 0, or an offset without a register, reads 0 and ignores
writes. ``ahb_hrdata`` is 0 in every cycle that is not the data phase of a
read.

Every transfer completes in one data phase with the zero-wait OKAY response
(``ahb_hreadyout`` 1, ``ahb_hresp`` 0), except a refused ``RF_SLOT`` write.
Reads of any register, writes to the other offsets, byte and halfword writes to
``RF_SLOT`` (which are ignored) and accepted ``RF_SLOT`` word writes all get
OKAY.

ERROR response
~~~~~~~~~~~~~~

A word write to ``RF_SLOT`` (offset 0x08, ``ahb_hsize`` = ``3'b010``) whose
address phase is sampled at edge A is refused when ``CTRL.ENABLE`` or
``STATUS.FLUSH_BUSY`` reads 1 just after edge A. A ``CTRL`` word write whose
data phase ends at edge A counts. Its bit 0 is the ENABLE that decides, and its
bit 1 at 1 counts as FLUSH_BUSY at 1. ``CTRL`` = 0x0 directly followed by an
``RF_SLOT`` write is therefore accepted, and ``CTRL`` = 0x1, 0x2 or 0x3
directly followed by one is refused.

A refused write leaves ``RF_SLOT`` unchanged, starts no flush hold (section
RF_SLOT and the flush hold) and ignores its ``ahb_hwdata``. It gets the
two-cycle ERROR response of AHB-Lite.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 50

   * - Cycle
     - ``ahb_hreadyout``
     - ``ahb_hresp``
     - Note
   * - from edge A to A+1
     - 0
     - 1
     - first ERROR cycle. The fabric returns ``ahb_hreadyout`` as
       ``ahb_hready``, so no address phase is sampled at edge A+1.
   * - from edge A+1 to A+2
     - 1
     - 1
     - second ERROR cycle. The data phase ends at edge A+2. The master may
       present its next address phase in this cycle, or cancel it.
   * - from edge A+2
     - 1
     - 0
     - OKAY again, unless the address phase sampled at edge A+2 is another
       refused ``RF_SLOT`` write, which starts the two cycles again

A transfer whose address phase is sampled at edge A+2 and is not refused is
served as usual. ``hrst_n`` asserted during an ERROR ends it at once, and the
outputs are 1 and 0 while ``hrst_n`` is low. ``vrst_n`` has no effect on the
response.

Response timing
~~~~~~~~~~~~~~~

``ahb_hreadyout`` and ``ahb_hresp`` come straight from flops placed beside their
pins on the west edge, because the fabric's multiplexor returns
``ahb_hreadyout`` to every slave as ``ahb_hready`` in the same cycle. Their
output budget is 8.0 ns outside the block. On the 10 ns ``hclk`` with 0.3 ns
of uncertainty this leaves 1.7 ns inside, counted from the mean ``hclk``
arrival at the block's registers. The other AHB-Lite ports keep their budget
of 5.0 ns outside.

Test mode
---------

In test you hold ``test_mode`` at 1 and shift the chains with ``scan_en`` at 1,
pulsing both clocks in phase, with the same period and edges, at 25 MHz or
slower. A capture sets ``scan_en`` to 0 and pulses one clock, ``vclk`` or
``hclk``, never both, so no path between the clocks is captured in test. A
pattern that tests logic in both clock domains needs one capture for each.


Ports of swc_slice
==================

Each input of a slice is driven by a register in the top and each output by a
register in the slice. The slice loads its inputs at E1 and drives ``rsp_data``
and ``rsp_ok`` 4 edges later, at E5.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``vclk``
     - 1
     - in
     -
     - video clock
   * - ``rst_n``
     - 1
     - in
     - async
     - the top's synchronized ``vclk`` reset, registered again in the slice
   * - ``test_mode``
     - 1
     - in
     - static
     - reset bypass
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable, also holds the SRAMs disabled
   * - ``scan_in``
     - 2
     - in
     - shift
     - the slice's two chains
   * - ``scan_out``
     - 2
     - out
     - shift
     - tied low in the RTL
   * - ``req_valid``
     - 1
     - in
     - ``vclk``
     - a read is issued in this cycle
   * - ``req_slot``
     - 1
     - in
     - ``vclk``
     - a write slot in this cycle, never with ``req_valid``
   * - ``req_row``
     - 5
     - in
     - ``vclk``
     - local row of this slice's row of the request
   * - ``req_x``
     - 8
     - in
     - ``vclk``
     - pixel column ``x``
   * - ``inv_valid``
     - 1
     - in
     - ``vclk``
     - invalidate slot ``inv_slot``, groups ``2c`` and ``2c+1`` of all 32
       local rows
   * - ``inv_slot``
     - 4
     - in
     - ``vclk``
     - slot to invalidate
   * - ``flush_clear``
     - 1
     - in
     - ``vclk``
     - clear all valid bits
   * - ``wr_valid``
     - 1
     - in
     - ``vclk``
     - a refill entry for this slice
   * - ``wr_row``
     - 5
     - in
     - ``vclk``
     - local row of the entry
   * - ``wr_group``
     - 5
     - in
     - ``vclk``
     - column group of the entry
   * - ``wr_data``
     - 64
     - in
     - ``vclk``
     - 8 pixels of the entry
   * - ``rsp_data``
     - 128
     - out
     - ``vclk``
     - 16 pixels of the slice's row, pixel ``p`` at ``[8p +: 8]``
   * - ``rsp_ok``
     - 1
     - out
     - ``vclk``
     - result flag, all words of the read were valid, 0 in a cycle without a
       read
   * - ``slot_req``
     - 1
     - out
     - ``vclk``
     - level, the slice wants a write slot
   * - ``wb_free``
     - 3
     - out
     - ``vclk``
     - entries written into the macros in the previous cycle (0 to 4), which
       the top returns as credits
   * - ``wb_empty``
     - 1
     - out
     - ``vclk``
     - write buffer empty

A new ``wr_valid`` is an entry from the next edge. The top sends an entry only
when it holds a credit for that slice, which keeps the buffer of ``WB_ENTRIES``
entries from overflowing.


Registers
=========

The registers are 32 bits wide at word offsets from the slave's base. Bits that
the table does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 16 9 14 9 13 30

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - 31:0
     - ID
     - RO
     - 0x5357_4302
     - identifies the block and its release (0x5357_4301 in release 1.0)
   * - 0x04
     - ``CTRL``
     - 0
     - ENABLE
     - RW
     - 1
     - accept requests and refill beats
   * - 0x04
     - ``CTRL``
     - 1
     - FLUSH
     - W1, reads 0
     - 0
     - writing 1 requests a flush
   * - 0x08
     - ``RF_SLOT``
     - 3:0
     - RF_SLOT
     - RW
     - 0
     - slot of the first column after a ``vclk`` reset or a flush (section
       DMA rules). A word write while ENABLE or FLUSH_BUSY reads 1 is refused
       with ERROR.
   * - 0x0C
     - ``STATUS``
     - 0
     - VRESET
     - RO
     - 0
     - the ``vclk`` side is in reset
   * - 0x0C
     - ``STATUS``
     - 1
     - FLUSH_BUSY
     - RO
     - 0
     - a flush is requested and not yet done, a flush held after an
       ``RF_SLOT`` write included
   * - 0x0C
     - ``STATUS``
     - 7:4
     - SLOT
     - RO
     - 0
     - current refill slot
   * - 0x0C
     - ``STATUS``
     - 17:8
     - STAGED
     - RO
     - 0
     - beats accepted and not yet read by the drain, the one in the refill
       input register included, 0 to 512
   * - 0x10
     - ``REPLAY_COUNT``
     - 31:0
     - count
     - RO
     - 0
     - reads issued again, wraps
   * - 0x14
     - ``SLOT_COUNT``
     - 31:0
     - count
     - RO
     - 0
     - write slots granted, wraps

``CTRL``, ``RF_SLOT`` and ``FLUSH_BUSY`` are ``hclk`` registers. The reset
values in the table are those after ``hrst_n``. The counters are cleared by
``vrst_n``. After ``hrst_n`` the counters and the ``STATUS`` fields SLOT and
STAGED read 0 until the next snapshot from ``vclk`` arrives. They also read 0
while VRESET reads 1, and after VRESET falls until the next snapshot. VRESET reads 0 for
the two ``hclk`` cycles after ``hrst_n`` rises and then follows the ``vclk``
reset state within three ``hclk`` cycles.

RF_SLOT and the flush hold
--------------------------

``RF_SLOT`` crosses to ``vclk`` through a two-stage synchronizer per bit and one
more register, and sets the slot of the first column after a flush or a
``vclk`` reset (section DMA rules). The hardware keeps it steady in two ways. A word write while ``CTRL.ENABLE`` or FLUSH_BUSY reads 1
is refused with ERROR (section ERROR response), and a flush written soon after
an accepted ``RF_SLOT`` write is held on the ``hclk`` side.

Let T0 be the edge that ends the data phase of an accepted ``RF_SLOT`` word
write. ``RF_SLOT`` reads the new value from T0 on, and a hold of five cycles
starts. A ``CTRL`` word write with FLUSH = 1 whose data phase ends at edge
T0 + k is handled as the table gives. FLUSH_BUSY reads 1 from the write on,
so a ``STATUS`` read whose data phase follows edge T0 + k returns 1.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - k
     - FLUSH_BUSY
     - Flush request crosses to ``vclk``
   * - 1 to 4
     - 1 from edge T0 + k
     - from edge T0 + 5, as for a flush written at T0 + 5
   * - 5 or more
     - 1 from edge T0 + k
     - from edge T0 + k, as in release 1.0

The flush request therefore never leaves ``hclk`` before T0 + 5, and
FLUSH_BUSY falls no earlier, counted from T0, than it would for a flush written
at T0 + 5. The column that the DMA starts after the flush goes into the new
``RF_SLOT``. While a held flush waits, FLUSH_BUSY reads 1, so a further
``RF_SLOT`` write is refused. A second accepted ``RF_SLOT`` write restarts the
five cycles from its own T0.

``hrst_n`` during the hold clears ``RF_SLOT``, the hold and the held flush, and
FLUSH_BUSY reads 0 after it. ``vrst_n`` during the hold leaves the ``hclk``
side unchanged, and the flush handshake then behaves as for any flush under
``vrst_n`` (section Where requests meet).

Cases left to software
----------------------

The ``hclk`` logic cannot see two cases coming, and software must keep to them.

* ``RF_SLOT`` must be written at least five ``hclk`` cycles before ``vrst_n``
  rises. Otherwise the slot that the ``vclk`` reset sets is undefined.
* An ``hrst_n`` assertion alone clears ``RF_SLOT`` asynchronously while its
  synchronizer may be sampled. With ``RF_SLOT`` not 0, a column whose beat 0 is
  taken within four ``vclk`` cycles of ``hrst_n`` falling, after a flush or a
  ``vclk`` reset, goes into an undefined slot. Beat 0 taken later than that
  goes into slot 0, the reset value of ``RF_SLOT``, and beat 0 taken before
  ``hrst_n`` falls goes into the old ``RF_SLOT``. If the system can assert
  ``hrst_n`` alone while the DMA waits to start such a column, software
  abandons the column after the reset (section Software sequences), which
  clears the window and restarts the refill from a known slot.

Crossings between the clocks
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Value
     - Crossing
     - What you see
   * - ``CTRL.ENABLE`` to ``vclk``
     - two-stage synchronizer
     - ``ms_req_ready`` and ``rf_ready`` follow the synchronized value within
       4 ``vclk`` cycles, and rise only where no other rule holds them low
   * - ``RF_SLOT`` to ``vclk``
     - two-stage synchronizer per bit and one more register, static
     - taken for the first column after a flush or a ``vclk`` reset when its
       beat 0 is taken, and kept steady by the ERROR response and the hold
   * - ``CTRL.FLUSH``
     - four-phase handshake
     - ``FLUSH_BUSY`` from the write until the acknowledgement returns. A
       held flush starts its handshake at T0 + 5.
   * - ``STATUS`` SLOT and STAGED, counters
     - four-phase snapshot from ``vclk``
     - a value at most 32 ``vclk`` cycles old. The fields of one read come
       from one snapshot.
   * - ``STATUS.VRESET``
     - two-stage synchronizer
     - follows the ``vclk`` reset within three ``hclk`` cycles

Register accesses need no ``vclk``, and video needs no ``hclk``. A flush and
the snapshot of the ``STATUS`` fields and counters wait for the stopped clock.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - A read and the refill write of the same word
     - A slice never reads and writes one macro in the same cycle, and a
       word's valid bit is set at the edge at which its data is written. A
       read whose lookup finds the bit clear is held and replayed until it
       finds the bit set, and then returns the refilled data. A read does
       not return a word whose bit it found clear.
   * - A read and the slot invalidation
     - With the column's first beat taken at edge ``a``, a request accepted
       at edge ``a+4`` or later (``INV_DELAY`` = 4) waits for the new data.
       One accepted earlier may return the old data or wait for the new, and
       that order is free.
   * - A read and a flush
     - The clear reaches the four slices at one edge. A read that looked up
       its words before it returns the old data, and one that looks up after it
       waits until its words are refilled. For reads in flight when
       ``CTRL.FLUSH`` is written the order is free. A read accepted after
       ``FLUSH_BUSY`` reads 0 waits for new data.
   * - A read and ``vrst_n``
     - Reads in flight are lost and get no response. You discard the
       responses that you still expect.
   * - Refill and a flush, ``ENABLE`` = 1
     - The column in flight is completed and written before the clear, and
       the clear removes it too. ``rf_ready`` is low from the next column
       boundary until the flush is done. The next column goes into slot
       ``RF_SLOT``.
   * - Refill and a flush, ``ENABLE`` = 0
     - Beats already taken are written and then cleared with the rest. The
       partial column is discarded and the beat counter set to 0.
   * - Refill and ``vrst_n``
     - Beats taken before the reset are lost. A beat offered in the cycle in
       which ``vrst_n`` falls may or may not be taken and is lost either way.
       The DMA restarts at beat 0 of the column for slot ``RF_SLOT``.
   * - Refill and ``ENABLE`` falling
     - ``rf_ready`` is low within 4 ``vclk`` cycles and the beats already
       taken are written. Without a flush the column goes on at the next beat
       when ``ENABLE`` is set again.
   * - An AHB access and ``hrst_n``
     - A transfer whose address or data phase sees ``hrst_n`` low has no
       effect and its read data are not valid. A transfer in the first cycle
       after ``hrst_n`` rises is served. The reset abandons a pending flush.
       One that takes effect in ``vclk`` before the reset reaches it through
       the synchronizer is done, and ``FLUSH_BUSY`` reads 0 after the reset in
       both cases. The reset ends an ERROR response at once and clears a flush
       hold with its held flush.
   * - An AHB access and ``vrst_n``
     - All registers stay accessible, and the response does not depend on
       ``vrst_n``. Writes to ``CTRL`` and accepted writes to ``RF_SLOT``
       take effect and reach ``vclk`` after the reset. The other ``STATUS``
       fields and the counters read 0 while VRESET reads 1 (section
       Registers). A flush requested while ``vrst_n`` is
       low, or running when it falls, is carried out on the empty window after
       ``vrst_n`` rises, and ``FLUSH_BUSY`` stays 1 until then.
   * - A write slot and a replay
     - A pending slot takes the E0 load before the next reissue and adds one
       cycle to each read still to be reissued. The spacing gap after an
       unaligned read comes before both.
   * - A write slot and a new request
     - The slot takes the E0 load and ``ms_req_ready`` is low in the cycle
       before, which makes the request wait. An accepted request is not
       delayed by a slot.
   * - Two requests for one word
     - Each returns the word as its own lookup finds it. The order is free.
   * - A ``STATUS`` read right after ``CTRL.FLUSH``
     - ``FLUSH_BUSY`` is set in ``hclk`` by the write itself, and a
       ``STATUS`` read in the next transfer reads 1. It reads 0 only after the
       flush has been done in ``vclk`` and acknowledged.
   * - ``CTRL.FLUSH`` written while ``FLUSH_BUSY`` is 1
     - It merges into the flush in progress and has no further effect.
   * - An ``RF_SLOT`` word write while ``ENABLE`` or ``FLUSH_BUSY`` is 1
     - The write is refused with the ERROR response and ``RF_SLOT`` keeps its
       value. A ``CTRL`` write whose data phase ends at the write's
       address-phase edge counts (section ERROR response).
   * - A flush written 1 to 4 ``hclk`` cycles after an accepted
       ``RF_SLOT`` write
     - The flush is held on the ``hclk`` side until the fifth cycle and then
       uses the new ``RF_SLOT`` (section RF_SLOT and the flush hold).
   * - ``ENABLE`` = 0 and FLUSH = 1 in one write
     - Both take effect. Whichever reaches ``vclk`` first, the flush follows
       the ``ENABLE`` = 0 rule once the cleared ``ENABLE`` arrives.
   * - A flush clear or slot invalidation and a write of the same word
     - They cannot meet. A flush waits for empty write buffers, and an
       invalidation reaches the valid array before the first beat of its
       column is written.


DMA rules
=========

* After a ``vclk`` reset and after a flush, you start at beat 0 of a column.
  That column is stored in the slot that ``RF_SLOT`` holds when its beat 0 is
  taken, and each following column in the next slot, modulo 16. An
  ``RF_SLOT`` write after FLUSH_BUSY reads 0 and before ``ENABLE`` is set
  therefore decides the slot. A beat 0 taken while a ``CTRL`` write that
  clears ``ENABLE`` and an ``RF_SLOT`` write behind it cross to ``vclk`` goes
  into the old or the new ``RF_SLOT``.
* You deliver each column whole, 256 beats in the order given above. You may
  pause at any beat. The entries left in the slices are then written within
  64 ``vclk`` cycles after the last beat is taken.
* A flush with ``ENABLE`` = 1 completes only when the column in flight is
  complete. If you must stop in mid-column, software abandons the column as
  below, and you restart at beat 0.


Software sequences
==================

To flush between columns while video runs, write ``CTRL`` = 0x3 and read
``STATUS`` until ``FLUSH_BUSY`` is 0. The DMA completes its column and then
starts at beat 0 of the column for slot ``RF_SLOT``.

To abandon a column:

1. Write ``CTRL`` = 0x0 to clear ``ENABLE``.
2. Stop the DMA and drop the rest of the column.
3. If you want a new start slot, write ``RF_SLOT``. With ``ENABLE`` at 0 and
   no flush pending, the write is accepted.
4. Write ``CTRL`` = 0x2 to request the flush with ``ENABLE`` still 0. You may
   write it in the transfer right after step 3, because the hardware holds the
   flush until five ``hclk`` cycles after the ``RF_SLOT`` write.
5. Read ``STATUS`` until ``FLUSH_BUSY`` is 0.
6. Write ``CTRL`` = 0x1 to set ``ENABLE``.
7. Restart the DMA at beat 0 of the column for slot ``RF_SLOT``.

An ERROR on an ``RF_SLOT`` write means that ``ENABLE`` or ``FLUSH_BUSY`` was 1
and that ``RF_SLOT`` kept its old value. Clear ``ENABLE``, read ``STATUS`` until
``FLUSH_BUSY`` is 0 and write ``RF_SLOT`` again.

After an ``hclk`` reset alone, ``CTRL.ENABLE`` is 1 again and ``RF_SLOT`` is
0. If software had cleared ``ENABLE`` or set another start slot, it writes
them again, keeping to section Cases left to software.


Changes from release 1.0
========================

Release 1.1 changes only the ``hclk`` logic of the top's registers and the
``ID`` value. No port, pin, clock, memory, slice or ``vclk`` register changes.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Change
     - Release 1.0
     - Release 1.1
   * - ``ID``
     - 0x5357_4301
     - 0x5357_4302
   * - ``RF_SLOT`` word write while ``ENABLE`` or ``FLUSH_BUSY`` reads 1
     - takes effect with OKAY, and the next column may go into an undefined
       slot
     - refused with the two-cycle ERROR response, ``RF_SLOT`` unchanged
   * - Flush written 1 to 4 ``hclk`` cycles after an ``RF_SLOT`` write
     - crosses at once, and the next column may go into an undefined slot
     - held on the ``hclk`` side until five cycles after the ``RF_SLOT``
       write, ``FLUSH_BUSY`` 1 from the flush write
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - constant 1 and 0, 5.0 ns output budget
     - flops beside their west pins, 8.0 ns output budget
   * - Software rules on ``RF_SLOT``
     - change only while ``ENABLE`` is 0, at least five ``hclk`` cycles before
       the flush request or the rise of ``vrst_n``
     - write at least five ``hclk`` cycles before ``vrst_n`` rises, and the
       case of ``hrst_n`` alone (section Cases left to software), which
       release 1.0 has as well but did not state
   * - Abandoning a column, step 4
     - wait five ``hclk`` cycles after the ``RF_SLOT`` write
     - no wait, the hardware holds the flush


Changes in release 1.2
======================

Release 1.2 lowers the power of release 1.1 and changes nothing that you can
observe. Every port and register behaves as in release 1.1, cycle for cycle,
and ``ID`` still reads 0x5357_4302, so software cannot tell the two releases
apart and needs no change. Inside each slice the valid bits and the order bits
of the write buffer are now clock gated. The pins, their order, the clocks and
the timing budgets are those of release 1.1.


Changes in release 1.4
======================

Release 1.4 mends three faults of the top's crossings. The ports, pins,
timing budgets and registers are those of release 1.3, and software written
for it needs no change.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - Releases 1.2 and 1.3
     - Release 1.4
   * - ``STATUS`` SLOT and STAGED and the counters read in the first cycles
       after ``hrst_n`` alone
     - can return the values from before the reset
     - 0 until the next snapshot, as section Registers states
   * - ``vrst_n`` falling while ``hclk`` takes a snapshot
     - a read before VRESET reads 1 can return a mix of old bits and 0
     - the last snapshot or the cleared values
   * - ``STATUS`` SLOT and STAGED and the counters read while VRESET reads 1
       and in the first cycles after it falls
     - the values from before the ``vclk`` reset
     - 0 until the next snapshot, as section Registers states
   * - Beat 0 offered while ``CTRL`` = 0x0 and then an ``RF_SLOT`` write
       reach ``vclk``
     - the column can go into a slot made of old and new ``RF_SLOT`` bits
     - the column goes into the old or the new ``RF_SLOT``
   * - ``hrst_n`` alone with ``RF_SLOT`` not 0 (section Cases left to
       software)
     - beat 0 taken within three ``vclk`` cycles goes into an undefined slot
     - within four ``vclk`` cycles
