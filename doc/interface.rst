Interface
=========

This chapter gives what is seen at the ports and registers of ``aligner`` and
``band``. The behaviour behind them is in :doc:`specification`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - ``clk_smp``
     - in
     - 1
     -
     - north, middle
     - sample clock, 133.0 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     - block reset, active low
   * - ``clk_bN`` (N = 0 to 3)
     - in
     - 1
     -
     - south, at partition N
     - converter N forwarded clock
   * - ``cvN_rst_n``
     - in
     - 1
     - ``clk_bN``
     - south
     - converter N reset, active low, synchronous
   * - ``cvN_i``, ``cvN_q``
     - in
     - 12 each
     - ``clk_bN``
     - south
     - converter N sample
   * - ``rc_data``
     - out
     - 96
     - ``clk_smp``
     - north
     - band N in bits ``24N+23:24N``, I in the upper 12 bits
   * - ``rc_valid``
     - out
     - 1
     - ``clk_smp``
     - north
     - lanes carry the sample stream
   * - ``rc_side``
     - out
     - 8
     - ``clk_smp``
     - north
     - read response byte
   * - ``rc_side_valid``
     - out
     - 1
     - ``clk_smp``
     - north
     - ``rc_side`` holds a byte
   * - ``rc_pkt``
     - in
     - 8
     - ``clk_smp``
     - north
     - configuration packet byte
   * - ``rc_pkt_valid``
     - in
     - 1
     - ``clk_smp``
     - north
     - ``rc_pkt`` holds a byte
   * - ``rc_pkt_frame``
     - in
     - 1
     - ``clk_smp``
     - north
     - high from the first to the last byte of a packet
   * - ``clk_scan``
     - in
     - 1
     -
     - west
     - scan clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - selects ``clk_scan`` at every clock entry and opens every gate
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - west
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk_scan``
     - west
     - chains 0 to 7 in the partitions (two each), 8 to 15 in the top

Converter port timing
~~~~~~~~~~~~~~~~~~~~~

``cvN_i``, ``cvN_q`` and ``cvN_rst_n`` are valid 1.2 to 3.4 ns after the
rising edge of ``clk_bN`` at the port and are captured on the next rising
edge. The four converter resets must be released on samples whose indices are
equal modulo 8.

Recombiner port timing
~~~~~~~~~~~~~~~~~~~~~~

Inputs arrive 1.5 to 4.9 ns after the rising edge of ``clk_smp`` at the port.
Outputs must be valid 4.9 ns before the next rising edge at the port.

Recombiner lanes
~~~~~~~~~~~~~~~~

``rc_valid`` is high when ``index_ok`` (see :doc:`specification`) was high
in each of the previous 16 cycles. It rises 16 cycles after the first use of
each newly loaded common read index, and is low during reset and in those 16
cycles. While
it is high, ``rc_data`` carries one sample of every band per cycle, and
sample n of every band is on the same cycle. A band's lanes read zero while it
is not good or in the 16 cycles after it becomes good again.

Seams are matched in the frame of the window counter ``c`` (see
:doc:`specification`, "Window schedule"). On an ``rc_data`` cycle of window
cycle ``c``, band N's lower overlap equals band N-1's upper overlap times
``(-1)^c``. A recombiner must shift band N by ``(-1)^(N c)``, with ``c``
counted from the end of reset as the specification defines it, which it can
do only if ``rst_n`` is released synchronously to ``clk_smp``.

Configuration packets
---------------------

Packets use the data-packet framing of the Universal Serial Bus 2.0, as
summarized in *Fault-Tolerant Design and Testing of USB2.0 Peripheral Devices
IP Core System* (Tsinghua Science and Technology, vol. 12, 2007), section 1.3
for the packet identifier and sections 1.4 and 2.3 for the CRC-16.

Framing
~~~~~~~

A byte is taken in each cycle in which ``rc_pkt_valid`` and ``rc_pkt_frame``
are both high. ``rc_pkt_frame`` is high from the first byte of a packet to its
last and low for at least one cycle between packets, so a packet ends in the
first cycle in which the frame is low. After reset the receiver arms in the
first cycle in which it sees the frame low. A frame that is high at the port
in the first cycle after reset is discarded and not counted, and a frame
that rises later, after at least one low cycle, is accepted. A frame that holds no byte
is ignored.

.. list-table:: Packets
   :header-rows: 1

   * - packet
     - PID byte
     - bytes, in order
     - length
   * - write request
     - ``0xC3`` (type ``0011``)
     - PID, address low, address high, data bits 7:0 to 31:24, CRC low, CRC
       high
     - 9
   * - read request
     - ``0x4B`` (type ``1011``)
     - PID, address low, address high, CRC low, CRC high
     - 5
   * - read response (on ``rc_side``)
     - ``0x87`` (type ``0111``)
     - PID, address low, address high, data bits 7:0 to 31:24, CRC low, CRC
       high
     - 9

The PID's type is in bits 3:0 and its ones' complement in bits 7:4.

CRC-16
~~~~~~

The CRC covers every byte after the PID. The generator polynomial is
x^16 + x^15 + x^2 + 1 and the register starts at all ones. Bytes are taken
least significant bit first, which is the reflected form: for each byte,
``crc ^= byte``, then eight times ``crc = (crc >> 1) ^ (crc & 1 ? 0xA001 :
0)``. The complement of the register is sent low byte first. A receiver that
runs the same register over the covered bytes and the two CRC bytes ends with
``0xB001``, which is the residual ``1000000000001101`` (``0x800D``) of the
reference written with x^15 as its most significant bit. For example, a write
of ``0x00000033`` to address ``0x0004`` is the packet
``C3 04 00 33 00 00 00 F1 24``, and a read of address ``0x0004`` is
``4B 04 00 FC 8F``.

Checks and counters
~~~~~~~~~~~~~~~~~~~

A packet is checked when its frame ends, in this order. The first failure
drops the packet and increments one counter. The length counts every byte of
the frame, PID and CRC included. A frame with a bad PID counts in
``ERR_PID`` whatever its length, and so does the response PID ``0x87`` when
it arrives on ``rc_pkt``.

.. list-table::
   :header-rows: 1

   * - check
     - counter
   * - PID check field is the complement of its type, and the type is
       ``0011`` or ``1011``
     - ``ERR_PID``
   * - length is 9 for a write and 5 for a read
     - ``ERR_LEN``
   * - CRC residual
     - ``ERR_CRC``
   * - a read finds the response queue full
     - ``ERR_OVERRUN``

The packet lane and the sideband pass one register each at the recombiner
port, so the receiver sees each input one cycle after the port. If T is the
first cycle in which the frame is low at the port, a good write takes effect
in cycle T+2 and is seen by a read from T+3. A good read samples its register
in cycle T+2 and queues a response.
A register read therefore returns the value before any update made in the
same cycle.

Responses
~~~~~~~~~

Responses leave in the order of their requests, as 9 consecutive bytes with
``rc_side_valid`` high, with one idle cycle between responses, and
``rc_side`` reads zero when idle. A register read's first byte is on
``rc_side`` in cycle T+5, and a tap-table read's in T+7. If T+2 falls in
cycles 8000 to 8003 while the tap fetch reads the table, the access waits and
its first byte leaves in cycle 8009 at the earliest. The queue holds 4
responses, including the one being sent. A response frees its slot for a read
that samples its register in the cycle of the response's last byte or later.
A response takes 10 cycles, so the recombiner must start read requests at
least 10 cycles apart. At that spacing no read is lost. A read that breaks the spacing and finds the queue full is
dropped and counted in ``ERR_OVERRUN``. Reset empties the queue and cuts off a
response in progress.

Register map
------------

Addresses are byte addresses of 32-bit registers. Only the listed addresses
are mapped. An unmapped address, including one that is not a multiple of 4,
reads zero and ignores writes. A write to a read-only register is ignored.
Reserved bits read zero and ignore writes. A write of any value clears an
``ERR_*`` counter.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x0000``
     - ``ID``
     - read
     - ``0x42534131``
     - constant
   * - ``0x0004``
     - ``CTRL``
     - read, write
     - ``0x000004F0``
     - bit 0 ``ADAPT``; bit 1 ``FETCH``; bits 7:4 ``BAND_EN``; bits 11:8
       ``GAIN_STEP``; bits 14:12 ``HOLD`` (release 1.1)
   * - ``0x0008``
     - ``STATUS``
     - read
     -
     - bits 3:0 converter running; bits 7:4 ``lane_ok``; bit 8 ``rc_valid``;
       bits 14:12 common read index; bits 18:16 seam valid in the last LMS
       update
   * - ``0x000C``
     - ``WINDOW``
     - read
     - 0
     - window count, 32 bits, wraps
   * - ``0x0010``
     - ``ERR_PID``
     - read, write clears
     - 0
     - 16-bit count, stops at ``0xFFFF``
   * - ``0x0014``
     - ``ERR_LEN``
     - read, write clears
     - 0
     - as above
   * - ``0x0018``
     - ``ERR_CRC``
     - read, write clears
     - 0
     - as above
   * - ``0x001C``
     - ``ERR_OVERRUN``
     - read, write clears
     - 0
     - as above
   * - ``0x0020``
     - ``ERR_TAPHALF``
     - read, write clears
     - 0
     - as above
   * - ``0x0040 + 8N``
     - ``DELAY_N`` (N = 0 to 3)
     - read, write
     - 0
     - bits 7:0 delay index
   * - ``0x0044 + 8N``
     - ``GAIN_N``
     - read, write
     - ``0x00000400``
     - bits 11:0 gI, bits 27:16 gQ
   * - ``0x1000 + 8S``
     - ``TAP_LO_S`` (S = 0 to 255)
     - read, write
     - undefined
     - bits 29:0 taps ``h2:h0``
   * - ``0x1004 + 8S``
     - ``TAP_HI_S``
     - read, write
     - undefined
     - bits 29:0 taps ``h5:h3``

Adaptation hold
~~~~~~~~~~~~~~~

``HOLD`` is new in release 1.1. Bit 11+N of ``CTRL`` holds band N (N = 1 to
3). While the bit is set, the LMS update leaves ``DELAY_N`` and ``GAIN_N``
unchanged. Everything else goes on as with the bit clear: the history
writes, the correlation of the band's seam, the seam-valid bits of
``STATUS``, the tap fetch at ``c = 8000`` (at the held delay index, with the
held gain) and the swap, so all four bands still change sets on the same
sample. A configuration write of ``DELAY_N`` or ``GAIN_N`` applies whether or
not band N is held, and a held band keeps the written value through later
updates until its bit is cleared. The LMS update at ``c = 7040`` reads the
``HOLD`` bits as they stand at the start of that cycle, so a change takes
effect from the next update cycle. Reset clears ``HOLD``. Bit 15 reads 0. In
release 1.0 bits 15:12 read 0 and a write to them has no effect.

Tap-table writes
~~~~~~~~~~~~~~~~

A write of ``TAP_LO_S`` is staged with its set number S and a valid bit, and
replaces any staged half. A write of ``TAP_HI_S`` writes the whole 64-bit word
of set S in one access if a low half of set S is staged, and then clears the
valid bit. Otherwise it is dropped and counted in ``ERR_TAPHALF``, and a
staged low half of another set stays staged. Reset clears the staged half but
not the table. A fetch
therefore never sees half a set, and a set whose low half was lost is never
written with another set's low half. After a CRC or length error on either
half, the host resends both halves. Tap-table reads return the stored word,
not the staged half. The table's contents after power-up are undefined, so
the host writes every set that the delay indices can reach before it sets
``FETCH``.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tap-table write or read against the tap fetch (cycles 8000 to 8003)
     - the fetch goes first and reads the table as it was; the access waits
       in the one-entry buffer and is made in cycle 8004
   * - configuration write of ``DELAY_N`` or ``GAIN_N`` in the LMS update
       cycle (7040)
     - the configuration write wins and the LMS update of that register is
       lost
   * - configuration write of ``GAIN_N`` (N = 1 to 3) in cycles
       ``1160 + 2304 (N - 1)`` to 7039 of a window in which the LMS updates
     - the update of cycle 7040 steps the written value by the signs taken
       from the value before the write; a write in cycle
       ``1159 + 2304 (N - 1)`` itself is likewise taken after the signs
   * - ``CTRL`` write in the LMS update cycle (7040)
     - the update of that cycle uses ``ADAPT``, ``GAIN_STEP`` and ``HOLD`` as
       they were before the write; a new ``ADAPT`` applies from the next
       cycle, a new ``GAIN_STEP`` and ``HOLD`` from the next update cycle
   * - ``HOLD`` set and a write of ``DELAY_N`` or ``GAIN_N`` of a held band,
       in any order or in the update cycle
     - the configuration write applies and the register keeps the written
       value while the band is held
   * - counter read in a cycle in which it counts
     - the response holds the value before the count
   * - counter write (clear) in a cycle in which it counts
     - the counter reads zero afterwards
   * - write of ``DELAY_N`` or ``GAIN_N`` before the tap fetch
     - applied by the fetch at cycle 8000 and the swap that follows, if
       ``FETCH`` is set
   * - read that breaks the spacing
     - queued if the queue has room, else dropped and counted

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock
   * - ``clk_b``
     - in
     - 1
     -
     - converter clock
   * - ``rst_n``
     - in
     - 1
     - ``clk_smp``
     - region reset from the top, active low
   * - ``cv_rst_n``, ``cv_i``, ``cv_q``
     - in
     - 1, 12, 12
     - ``clk_b``
     - converter port
   * - ``rd_index``
     - in
     - 3
     - ``clk_smp``
     - common read index
   * - ``band_en``
     - in
     - 1
     - ``clk_smp``
     - band gate enable
   * - ``swap``
     - in
     - 1
     - ``clk_smp``
     - active set load
   * - ``load``, ``load_data``
     - in
     - 1, 84
     - ``clk_smp``
     - shadow set load
   * - ``lane_i``, ``lane_q``
     - out
     - 12 each
     - ``clk_smp``
     - partition output register
   * - ``edge_lo_i``, ``edge_lo_q``, ``edge_hi_i``, ``edge_hi_q``
     - out
     - 12 each
     - ``clk_smp``
     - edge samples
   * - ``edge_valid``
     - out
     - 1
     - ``clk_smp``
     - one cycle per edge sample
   * - ``wr_ptr_sync``
     - out
     - 3
     - ``clk_smp``
     - synchronized write pointer, binary
   * - ``cv_run``
     - out
     - 1
     - ``clk_smp``
     - synchronized converter-running flag
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - ``clk_scan``
     - two scan chains

Release 2.2
-----------

Release 2.2 changes the range of the lanes and adds one bit to ``STATUS``.
Everything else in this chapter stands as written.

Lane range
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - outputs
     - releases 1.0 to 2.1
     - release 2.2
   * - ``lane_i``, ``lane_q`` of each partition and the lanes of ``rc_data``
     - -2048 to 2047
     - -2047 to 2047
   * - ``edge_lo_i``, ``edge_lo_q``, ``edge_hi_i``, ``edge_hi_q``
     - -2048 to 2047
     - -2048 to 2047

A lane sample that would read -2048 (``0x800``) reads -2047 (``0x801``). No
other lane value changes, and the edge samples keep -2048.

Seam-lost flag
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - name
     - access
     - reset
     - function
   * - ``STATUS`` (``0x0008``)
     - 19
     - ``SEAM_LOST``
     - read, any write to ``STATUS`` clears
     - 0
     - an LMS update skipped a seam with valid history for too little
       signal; a set and a clear in the same cycle leave it set

Bits 18:16 report history validity in the last update. They read 0 in the
updates after adaptation starts, until a whole window has been written with
``ADAPT`` set, and for a seam beside a band switched off (``BAND_EN`` of
``0111`` leaves seam 2 never valid). ``SEAM_LOST`` reports a seam whose
history was valid but whose signal was too small for an update. It is set in
an update cycle in which ``ADAPT`` is set and some seam has valid history
(the value that its seam-valid bit takes in that update) and an on-time
correlation of at most an eighth of the summed edge powers, or at most 64
(``Tg`` in the specification).
It also sets while a gain passes near zero on its way to the other sign,
since the seam after that band then sees too little signal for a few
windows, so software reads it once the gains have settled. A seam without
valid history never sets it, and ``HOLD`` has no effect on it.

A write of any value to ``STATUS`` clears ``SEAM_LOST``, and the other bits
stay read-only. In releases 1.0 to 2.1 bit 19 reads 0 and a write to
``STATUS`` is ignored.

At the ports, with T the first cycle in which a request's frame is low as
in "Checks and counters":

* The flag sets at the ``clk_smp`` edge that ends the update cycle
  ``c = 7040``. A read that samples its register in cycle 7041 or later
  (T+2 at or after 7041) sees 1, and a read that samples in cycle 7040 sees
  the value before the update.
* The update uses ``ADAPT`` as it stands at the start of cycle 7040, so a
  ``CTRL`` write in that cycle applies from the next update.
* A write to ``STATUS`` clears the flag at the end of cycle T+2, and a read
  from T+3 sees 0 until an update sets it again. If T+2 is the update cycle
  and that update skips a seam, the flag stays set.
* Reset clears the flag.

Release 2.3
-----------

Release 2.3 is built from the sources of release 2.2 with no change to the
RTL, so its ports, registers, packets, latencies and reset values are those
of release 2.2 as this chapter gives them. Its clock gates are inferred by
synthesis from load enables that the RTL already has, and a gate closes only
on a cycle in which its registers would have kept their value.
