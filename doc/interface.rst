Maitland-GPE interface
======================

This page gives what is seen at the ports and registers of ``maitland_gpe`` with ``NUM_LANES`` = 3. The function
behind them is described in *Maitland-GPE specification*. Lane ``i`` occupies bits ``[16i+15:16i]`` of
``bf_data`` and the matching slice of every other per-lane bus, and each lane's pins lie within its own band of
the edge, LSB to the south. Section *Maitland-GPE-64* gives where the 64-law part ``maitland_gpe64`` differs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Function
   * - ``bf_valid``
     - 3
     - in
     - ``clk_core``
     - west
     - sample valid, one bit per lane
   * - ``bf_sos``
     - 3
     - in
     - ``clk_core``
     - west
     - start of sweep, one bit per lane
   * - ``bf_law``
     - 15
     - in
     - ``clk_core``
     - west
     - 5-bit law index per lane, read with ``bf_sos``
   * - ``bf_data``
     - 48
     - in
     - ``clk_core``
     - west
     - 16-bit two's-complement sample per lane
   * - ``bf_ready``
     - 3
     - out
     - ``clk_core``
     - west
     - high when the lane accepts a sample
   * - ``cmp_valid``
     - 3
     - out
     - ``clk_core``
     - east
     - the sample on ``cmp_env`` and ``cmp_rf`` belongs to a sweep
   * - ``cmp_sos``
     - 3
     - out
     - ``clk_core``
     - east
     - first sample of a sweep
   * - ``cmp_env``
     - 72
     - out
     - ``clk_core``
     - east
     - 24-bit envelope ``E(n)`` per lane
   * - ``cmp_rf``
     - 48
     - out
     - ``clk_core``
     - east
     - 16-bit TCG output ``y(n)`` per lane
   * - ``cmp_gate``
     - 12
     - out
     - ``clk_core``
     - east
     - open window of gates 0 to 3, four bits per lane
   * - ``cmp_rec_valid``
     - 1
     - out
     - ``clk_core``
     - east
     - a record is offered
   * - ``cmp_rec_data``
     - 64
     - out
     - ``clk_core``
     - east
     - the record
   * - ``cmp_rec_ready``
     - 1
     - in
     - ``clk_core``
     - east
     - the compressor takes the record
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - north
     - byte valid
   * - ``ring_in_data``
     - 8
     - in
     - ``ring_clk``
     - north
     - ring byte
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_clk``
     - north
     - byte valid
   * - ``ring_out_data``
     - 8
     - out
     - ``ring_clk``
     - north
     - ring byte
   * - ``clk_core``
     - 1
     - in
     -
     - north
     - core clock, 130 MHz in release 1.3 and 120 MHz in release 1.2
   * - ``core_rst_n``
     - 1
     - in
     -
     - north
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - north
     - ring clock, 25 MHz
   * - ``ring_rst_n``
     - 1
     - in
     -
     - north
     - ring reset, active low
   * - ``scan_en``
     - 1
     - in
     -
     - south
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     -
     - south
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - 8
     - in
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     -
     - south
     - scan chain outputs

Beamformer port
---------------

A sample is accepted at a rising edge of ``clk_core`` where ``bf_valid`` and ``bf_ready`` of its lane are both
high. ``bf_ready`` is low while the core is in reset and for two cycles after, and high at every other time,
whether or not the lane is enabled. Samples that arrive while the lane is disabled are dropped.

Compressor port
---------------

``cmp_valid``, ``cmp_sos``, ``cmp_env``, ``cmp_rf`` and ``cmp_gate`` change after every rising edge of
``clk_core`` and carry no handshake. The sample accepted at edge ``t`` appears after edge ``t + 16``. In a cycle
with ``cmp_valid`` low, ``cmp_sos``, ``cmp_env``, ``cmp_rf`` and ``cmp_gate`` are 0.

The record stream is a valid/ready link. A record is transferred at a rising edge where ``cmp_rec_valid`` and
``cmp_rec_ready`` are both high. While ``cmp_rec_valid`` is high and ``cmp_rec_ready`` is low, ``cmp_rec_data``
holds its value.

.. list-table:: Record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - lane
     - lane that made the record
   * - 61:60
     - gate
     - gate 0 to 3
   * - 59
     - bank
     - gate memory bank of the sweep
   * - 58:51
     - sweep
     - sweep count of the sweep
   * - 50
     - ``FOUND``
     - the threshold was reached in the window
   * - 49
     - ``INTERP``
     - the time of flight is interpolated
   * - 48
     - ``CUT``
     - the sweep ended before the window did
   * - 47
     - ``SHORT``
     - the sweep was shorter than 48 samples
   * - 46
     - ``CROSSING``
     - 1 for gate 0 and for gates in crossing mode, whether or not a crossing was found, and 0 for a peak
   * - 45:22
     - amplitude
     - envelope at the crossing or peak
   * - 21:0
     - time of flight
     - sample index times 64, with 6 fraction bits

Register ring
-------------

Bytes move on ``ring_clk``. A frame is a run of consecutive bytes with ``ring_in_valid`` high, and frames are
separated by at least one cycle with ``ring_in_valid`` low. After ``ring_rst_n`` the station takes the first
valid byte from the third ``ring_clk`` edge after the release on as the start of a frame, because the reset counts
as an idle cycle. A frame that was running when the reset ended is therefore decoded from its next byte as a new
frame and checked as usual. The first four bytes of every frame form its
header.

.. list-table:: Frame header
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - station address; this block answers to ``0x21``
   * - 1
     - bits 7:4 operation, bits 3:0 number of data bytes ``N``
   * - 2
     - address bits 15:8
   * - 3
     - address bits 7:0
   * - 4 to ``3 + N``
     - data, least significant byte first

.. list-table:: Operations
   :header-rows: 1

   * - Operation
     - Code
     - ``N``
     - Effect
   * - write
     - 1
     - 2, 4 or 8
     - writes a register (2 bytes), a TCG word (4) or a gate word (8)
   * - read
     - 2
     - 0
     - reads a word; the data returns in a later fetch frame
   * - fetch
     - 3
     - 9
     - the station replaces the nine data bytes with a status byte and eight bytes of read data, whatever the
       address

Every frame leaves on ``ring_out`` two ``ring_clk`` cycles after it enters, byte for byte, whatever its station
address, so a byte sampled at ``ring_clk`` edge ``k`` leaves on ``ring_out`` after edge ``k + 1``. Only the data
bytes of a fetch frame addressed to this block are replaced. A frame addressed to this block is checked at its
end. It is dropped, and reported in the next fetch (bit 6), if its operation is unknown, if its length is not
``4 + N``, if ``N`` does not match the operation or the address, or if it is a write or read frame whose address
is not mapped. A fetch frame takes its answer at byte 4, so a fetch frame that ends early loses that answer and
is reported as malformed. A frame with operation 3 and ``N`` other than 9 takes no answer and leaves unchanged.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Target
   * - ``0x0000`` to ``0x001F``
     - registers, 16 bits each
   * - ``0x1000 + 0x400 i + w``
     - TCG memory word ``w`` (0 to 511) of lane ``i``
   * - ``0x2000 + 0x400 i + w``
     - gate memory word ``w`` (0 to 255) of lane ``i``

A gate memory word holds one gate's setup, laid out as *Maitland-GPE specification*, section Gates, gives it.
Release 1.1 reads bit 58 as ``first_peak`` and bits 60:59 as ``gap``, which release 1.0 stores and ignores. Records
keep their format in both releases. In first-peak mode a record has ``CROSSING`` at 0, and ``FOUND``, amplitude and
time of flight describe the peak of the first run at or above the threshold, or are all 0 without a run.

The replaced bytes of a fetch frame are the status byte followed by the read data of the oldest waiting read,
least significant byte first, padded with zeros. A register read gives 2 bytes of data, a TCG read 4 and a gate
read 8.

.. list-table:: Fetch status byte
   :header-rows: 1

   * - Bits
     - Meaning
   * - 2:0
     - 0 no read waiting, 1 read data follows, 2 a read was ended by a reset (``ABORTED``)
   * - 3
     - a frame was dropped because the request FIFO was full, since the last fetch
   * - 4
     - ``core_rst_n`` was asserted since the last fetch
   * - 5
     - the core is in reset now
   * - 6
     - a malformed frame was dropped since the last fetch
   * - 7
     - 0

Each read that the station accepts gives exactly one fetch answer, either its data or ``ABORTED``, in the order
of the reads. A read frame that is dropped because the request FIFO is full gives no answer and sets bit 3. A
read that arrives while the core is in reset answers ``ABORTED``, and a write that arrives then is dropped, which
bits 4 and 5 report. A fetch answers code 0 while an accepted read is still on its way, so you fetch again. The
sticky bits 3, 4 and 6 are cleared when a fetch frame reports them. Bit 4 is set in every ``ring_clk`` cycle in
which the core reset has been seen for two cycles, so each fetch while it is held reports it.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x00``
     - ``ID``
     - read
     - ``0x4750``
     - block identifier
   * - ``0x01``
     - ``LANE_ENABLE``
     - read, write
     - 0
     - bit ``i`` enables lane ``i``. Lanes enabled by one write start on the same cycle, with sweep count 0. A
       write that leaves a lane's bit at 1 leaves that lane and its count unchanged.
   * - ``0x02``
     - ``BANK_SWAP``
     - read, write
     - 0
     - write: bits 3:0 are the lane mask of a swap; read: bits 3:0 active bank of each lane, bits 7:4 swap
       pending
   * - ``0x03``
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - bits 3:0 ``SHORT``, bits 7:4 ``ORPHAN``, bits 11:8 ``LOST``, bits 15:12 ``CLIP`` (release 1.4), one bit
       per lane
   * - ``0x04``
     - ``LOST_COUNT``
     - read, write clears
     - 0
     - records dropped, saturating at 65,535
   * - ``0x08 + i``
     - ``TCG_SPACING``
     - read, write
     - 64
     - breakpoint spacing ``S`` of lane ``i``; values below 4 act as 4
   * - ``0x0C + i``
     - ``SWEEP_COUNT``
     - read
     - 0
     - bits 7:0 count of the last sweep that lane ``i`` started

Unused register addresses read as 0 and ignore writes. Bits for lanes that do not exist read as 0, so with three
lanes bits 3, 7, 11 and 15 of ``STATUS`` read 0. A status event in the same cycle as a write that clears its bit
leaves the bit set.

``CLIP`` of lane ``i`` (bit ``12 + i``) is set in a cycle in which the lane's TCG output of an accepted sample is
+32,767 or -32,768, and so is the value that ``cmp_rf`` carries for that sample. It is cleared by writing 1, and
it resets to 0. Releases before 1.4 read bits 15:12 of ``STATUS`` as 0 and ignore writes to them, so a clear of
every status bit writes ``0x7FFF`` on release 1.4 and ``0x0FFF`` before it. A write to ``LOST_COUNT`` clears it, and
records dropped in that cycle are then counted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring access to a memory in a cycle with a breakpoint or gate staging read
     - the datapath read is made, and the ring access waits for the next free cycle, at most 4 cycles with
       ``S`` >= 4 and sweeps of at least 5 samples. Back-to-back sweeps of 4 samples hold a gate memory access,
       and the requests behind it, until they stop.
   * - ring write to the word that a datapath read takes in the same cycle
     - the read returns the old word, and the write is made in a later cycle
   * - ring write to the active gate bank during a sweep
     - takes effect from the next sweep whose staging reads follow the write
   * - ring read of the TCG memory in the cycle that accepts a start of sweep
     - the breakpoint-0 read is made, and the ring read follows
   * - ``BANK_SWAP`` written while a selected lane starts its sweep
     - every selected lane changes bank at the sweep with count ``S + 1``, where ``S`` is the highest count any
       selected lane had started when the command reached the core
   * - second ``BANK_SWAP`` to a lane with a swap pending
     - the new target replaces the old one
   * - records of several lanes ready in one cycle
     - the packer takes one per cycle in round-robin order; the order between lanes is free
   * - ``cmp_rec_ready`` held low
     - the packer FIFO fills, each lane then keeps one sweep of records, and the records of later sweeps are
       dropped and counted in ``LOST_COUNT``
   * - write frame while the request FIFO is full
     - the frame is dropped and reported by fetch status bit 3
   * - two ring requests in flight
     - executed in the order of their frames
   * - ``LANE_ENABLE`` written during a sweep that disables its lane
     - the sweep ends at once, and its records are sent
   * - ``core_rst_n`` asserted while a ring write is in its memory cycle
     - the word that it was writing can be undefined, and no other word changes
   * - ``ring_rst_n`` asserted while the core executes a ring request
     - the request is made whole or dropped, and no register, lane, record or memory word is disturbed

Maitland-GPE-64
---------------

``maitland_gpe64`` takes 64 laws per lane and runs at 130 MHz. It has the ports, frames, records and registers
of ``maitland_gpe`` with release 1.4's ``CLIP`` bits, so a clear of every status bit writes ``0x7FFF``. Only the
law port and the memory regions of the address map differ. ``ID`` reads ``0x4750`` in both parts. Software can
tell them apart by a read of ``0x1200``, which ``maitland_gpe`` drops as unmapped and ``maitland_gpe64`` answers.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Function
   * - ``bf_law``
     - 18
     - in
     - ``clk_core``
     - west
     - 6-bit law index per lane, lane ``i`` at bits ``[6i+5:6i]``, read with ``bf_sos``

Address map of both parts
~~~~~~~~~~~~~~~~~~~~~~~~~

The table covers the whole 16-bit address space. Lane ``i`` runs from 0 to 2, and ``w`` is the word offset within the
lane's region.

.. list-table::
   :header-rows: 1

   * - Address
     - ``maitland_gpe``
     - ``maitland_gpe64``
   * - ``0x0000`` to ``0x001F``
     - registers
     - registers
   * - ``0x1000 + 0x400 i + w``, ``w`` from 0 to 511
     - TCG word ``w`` (laws 0 to 31)
     - breakpoint word ``w`` (laws 0 to 31)
   * - ``0x1000 + 0x400 i + w``, ``w`` from 512 to 1023
     - unmapped
     - breakpoint word ``w`` (laws 32 to 63)
   * - ``0x2000 + 0x400 i + w``, ``w`` from 0 to 255
     - gate word ``w`` (banks 0 and 1)
     - gate word ``w`` (bank 0)
   * - ``0x2000 + 0x400 i + w``, ``w`` from 256 to 511
     - unmapped
     - gate word ``w`` (bank 1)
   * - ``0x2000 + 0x400 i + w``, ``w`` from 512 to 1023
     - unmapped
     - unmapped
   * - any other address
     - unmapped
     - unmapped

.. list-table:: Unmapped addresses
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Ranges
   * - ``maitland_gpe``
     - ``0x0020`` to ``0x0FFF``, ``0x1200`` to ``0x13FF``, ``0x1600`` to ``0x17FF``, ``0x1A00`` to ``0x1FFF``,
       ``0x2100`` to ``0x23FF``, ``0x2500`` to ``0x27FF``, ``0x2900`` to ``0xFFFF``
   * - ``maitland_gpe64``
     - ``0x0020`` to ``0x0FFF``, ``0x1C00`` to ``0x1FFF``, ``0x2200`` to ``0x23FF``, ``0x2600`` to ``0x27FF``,
       ``0x2A00`` to ``0xFFFF``

A frame to an unmapped address is dropped and reported in the next fetch, as section *Register ring* gives.

In ``maitland_gpe64`` breakpoint ``k`` of law ``L`` is word ``w = 16 L + k``, which fills the lane's 0x400-word
region. Bit 3 of ``w`` selects memory B, and the memory word is ``{w[9:4], w[2:0]}``. Gate ``g`` of law ``L`` in
bank ``b`` is word ``w = 256 b + 4 L + g``. In ``maitland_gpe`` the same gate word is ``128 b + 4 L + g``, so
software that serves both parts computes gate addresses from the part's law count. Breakpoint and gate words
keep their layout (*Maitland-GPE specification*, sections *Time-corrected gain* and *Gates*).

The cases of section *Where requests meet* hold for each of the three memories of a lane. For example, a ring
write to breakpoint 15 of law 63 (word 1023, the last word of memory B) in the cycle of its prefetch is made in a
later cycle, so the running sweep uses the old word and later sweeps of that law use the new one.

Pin order
~~~~~~~~~

The pins of ``maitland_gpe64`` follow the rules of ``maitland_gpe``. Each lane's beamformer pins (``bf_``) lie
on the west edge and its compressor pins (``cmp_``) on the east edge, both within the lane's band, with data
bits LSB to the south. The record stream leaves on the east edge beside the packer. The ring pins, clocks and
resets are on the north edge with ``clk_core`` at the middle, and the test pins on the south edge. The west edge
carries 75 signal pins, three law bits more than ``maitland_gpe``, and the east edge 204, for 319 in all. Pin
positions depend on the die, which is sized at the derivative's RTL freeze, so they are listed in a table
generated from its final layout (``make gpe64-pin-table``, run 25).

.. include:: pin_order_gpe64.rst
