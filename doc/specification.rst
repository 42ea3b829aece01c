Maitland-GPE specification
==========================

Maitland-GPE is the A-scan gate and peak engine of the flaw detector ASIC. It takes three beamformed sample
streams, one for each focal law of a firing, and for every stream it applies time-corrected gain (TCG), forms
the envelope with a Hilbert filter, runs one interface gate and three measure gates, and measures time of flight
by parabolic interpolation. Envelope, TCG-scaled RF and per-sample gate flags leave for the A-scan compressor,
together with one 64-bit record per gate and sweep. Configuration and status use an 8-bit register ring on its
own clock.

The block is hardened flat as ``maitland_gpe`` on IHP SG13G2 and is timed at the slow corner (1.08 V, 125 C).
Release 1.3 runs ``clk_core`` at 130 MHz, and release 1.2 is the 120 MHz part. Both have the same function, ports
and latency. The ports, registers, frames and records are tabulated in *Maitland-GPE interface*. This page
gives the function, the pipeline, the clocks and resets, and the floorplan. Release 1.5 adds a part with 64
laws per lane, ``maitland_gpe64``, which section *Maitland-GPE-64* describes. Release 1.6 lays out the 32-law
part again with ``CLIP`` in its sources (section *Release 1.6*).

Lanes
-----

There is one lane per focal law. ``NUM_LANES`` is 3, so the block contains three lanes, a shared result packer
and a shared ring station. Each lane accepts one sample in every ``clk_core`` cycle, so the sample rate of a
lane equals the ``clk_core`` frequency. Three lanes take 390 Msample/s at 130 MHz (release 1.3) and 360 Msample/s
at 120 MHz (release 1.2).

Each lane owns two SRAM macros.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Word address
     - Content
   * - TCG memory
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``{law[4:0], breakpoint[3:0]}``
     - bits 31:16 gain (Q8.8, unsigned), bits 15:0 slope (two's complement, LSB 2^-16 per sample)
   * - Gate memory
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``{bank, law[4:0], gate[1:0]}``
     - gate setup word (see *Gates*)

Sweeps
------

A sweep is a run of consecutive samples on one lane. It starts with a sample that has ``bf_sos`` high and
carries its law on ``bf_law``. Every following sample of the sweep arrives in the next cycle with ``bf_valid``
high and ``bf_sos`` low. The sweep ends at the first cycle in which one of these holds:

* ``bf_valid`` is low,
* a new sample with ``bf_sos`` high arrives (it starts the next sweep),
* the sweep already holds 65,536 samples,
* the lane is disabled.

A sample with ``bf_valid`` high and ``bf_sos`` low that arrives outside a sweep of an enabled lane, the
65,537th sample among them, is dropped and sets the lane's ``ORPHAN`` status bit. The samples of a sweep are numbered from 0, and the sample index has 16 bits.
The longest sweep, 65,536 samples, lasts 504.1 us at 130 Msample/s and 546.1 us at 120 Msample/s.

A lane counts its sweeps in an 8-bit sweep count, which wraps. The count is cleared when the lane is enabled,
and the first sweep after that has count 1. Lanes that are enabled by one write of ``LANE_ENABLE`` therefore
give the sweeps of one firing the same count, even where their starts are a few cycles apart.

After ``core_rst_n`` every lane is disabled. A disabled lane keeps ``bf_ready`` high, drops every sample and
emits nothing. You enable the lanes between two firings with one ring write, so that all lanes start counting
on the same cycle.

Minimum lengths
~~~~~~~~~~~~~~~

A sweep must hold at least 4 samples, because its four gate words are read in four cycles and the Hilbert
filter separates sweeps by a 2-bit tag. Shorter sweeps still give four records each, but their gate results are
undefined, and so are the envelopes of samples within 7 samples of them.

The minimum sweep length ``M`` is 48 samples. It is the sum of the lane's work per sweep, counted in cycles:

.. list-table::
   :header-rows: 1

   * - Work
     - Cycles
   * - four gate reads for the next sweep
     - 4
   * - one free gate memory cycle for the ring
     - 1
   * - three divisions of at most 9 cycles
     - 27
   * - 4 x ``NUM_LANES`` record slots in the packer, taken for four lanes
     - 16
   * - total
     - 48

A sweep shorter than ``M`` sets the lane's ``SHORT`` status bit, its four records carry the ``SHORT`` flag, and
its peaks are not interpolated. While every sweep has at least ``M`` samples and ``cmp_rec_ready`` is high, no
record is ever lost.

Time-corrected gain
-------------------

The gain is held in a 24-bit accumulator ``acc`` in Q8.16 format. The 16 breakpoints of the sweep's law are
equally spaced by ``S`` samples, where ``S`` is the lane's ``TCG_SPACING`` register. Values of ``S`` below 4 act
as 4. Breakpoint ``k`` applies from sample ``k S``. Breakpoint 15 applies to the end of the sweep. You change
``TCG_SPACING`` between sweeps, because a change during a sweep takes effect only at a later segment boundary.

For sample ``n`` of a sweep, with ``g_k`` and ``s_k`` the gain and slope of breakpoint ``k``:

* ``acc(0) = g_0 * 256``
* ``acc(n) = g_k * 256`` where ``n = k S`` for some ``k`` from 1 to 15
* otherwise ``acc(n) = clamp(acc(n-1) + s_j)``, where ``j = min(floor((n-1) / S), 15)`` is the segment of
  sample ``n-1`` and the slope is sign-extended to 24 bits

``clamp`` limits the sum to 0 and 2^24 - 1, so the accumulator never wraps. The gain applied to sample ``x(n)``
is ``G(n) = acc(n)[23:8]``, an unsigned Q8.8 value. The TCG output is

``y(n) = sat16(floor((x(n) G(n) + 128) / 256))``

where ``sat16`` limits a value to -32,768 and +32,767. The product has 32 bits and is signed.

From release 1.4, a TCG output of +32,767 or -32,768 sets the lane's ``CLIP`` status bit. The bit is read from
the registered TCG output of an accepted sample, whose value later leaves on ``cmp_rf``, so a sample accepted at
edge ``t`` sets it at edge ``t + 4``, one edge after the TCG stage. It is cleared by writing 1 to it, and it stays
set when a full-scale sample meets the clearing write. A value one step inside full scale (+32,766 or -32,767)
leaves it unchanged. The bit tells you that the gain law drives the lane into saturation, so that amplitudes
measured in that sweep may read low.

Breakpoint 0 is read in the cycle that accepts the start-of-sweep sample, addressed from ``bf_law`` at the
port, because the law is not known earlier. Breakpoint ``k + 1`` is read in the cycle that accepts sample
``k S + 1``, so every segment leaves at least two cycles of the TCG memory free for the ring.

Hilbert filter
--------------

Each lane filters the TCG output ``y`` with a fixed 15-tap antisymmetric FIR. The coefficients are an
equiripple (Parks-McClellan) Hilbert design with 15 taps and a pass band from 0.06 to 0.44 of the sample rate,
which is 7.8 to 57.2 MHz at 130 Msample/s and 7.2 to 52.8 MHz at 120 Msample/s. They are quantized to Q0.15 and
only the odd offsets are nonzero.

.. list-table::
   :header-rows: 1

   * - Offset ``k``
     - ``c_k`` (integer)
     - ``c_k`` (value)
   * - 1
     - 20491
     - 0.625336
   * - 3
     - 5902
     - 0.180115
   * - 5
     - 2590
     - 0.079041
   * - 7
     - 1240
     - 0.037842

With the quantized set the magnitude response lies within 2.8% of unity from 0.06 to 0.44 of the sample rate.
The generator in ``model/hilbert_design.py`` designs the set and measures this response.

The filter treats each sweep as if it were surrounded by zeros. A tap whose sample belongs to another sweep, or
to no sweep, counts as 0, and so ``I`` and ``Q`` of a cycle without a sample are 0. The in-phase and quadrature parts of sample ``n`` are

``I(n) = y(n)``

``P(n) = sum over k in {1, 3, 5, 7} of c_k (y(n-k) - y(n+k))``

``Q(n) = sat16(floor((P(n) + 16384) / 32768))``

A clipped echo drives ``P`` to about twice full scale, so the saturation is required.

Envelope
--------

``E(n) = floor((I(n)^2 + Q(n)^2) / 256)``

The sum is a 32-bit unsigned value and the envelope keeps its upper 24 bits. The envelope of a sample outside
every sweep is 0.

Gates
-----

Every lane has four gates. Gate 0 is the interface gate, and gates 1 to 3 are measure gates. Each gate reads its
setup word from the active bank of the gate memory at the start of every sweep, at address
``{bank, law, gate}``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``start``
     - first sample of the window, counted from the sweep start or from the interface crossing
   * - 31:16
     - ``width``
     - number of samples in the window; 0 gives an empty window
   * - 55:32
     - ``threshold``
     - envelope level for a crossing, compared as ``E(n) >= threshold``
   * - 56
     - ``crossing``
     - 1 reports the first crossing, 0 reports the peak; gate 0 always reports its first crossing
   * - 57
     - ``anchor``
     - 1 re-anchors the window to the interface crossing; ignored for gate 0
   * - 58
     - ``first_peak``
     - 1 reports the peak of the first run at or above the threshold (release 1.1); ignored for gate 0 and in
       crossing mode
   * - 60:59
     - ``gap``
     - low samples that end a run in first-peak mode: 1, 16, 32 or 64 for ``gap`` 0 to 3 (release 1.1)
   * - 63:61
     - reserved
     - stored, and ignored by the gates

Windows
~~~~~~~

A window is a half-open range of sample indices ``[first, first + width)``. For gate 0 and for every gate with
``anchor`` at 0, ``first = start``. For a re-anchored gate, ``first = n_c + max(start, 4)``, where ``n_c`` is the
index of the interface crossing in the same sweep. A re-anchored gate whose start is 4 or more opens on exactly
sample ``n_c + start``. A start of 0 to 3 is raised to 4, because the gate needs four cycles to arm its window
after the crossing, and the width is kept. If the interface gate finds no crossing, re-anchored gates never open
in that sweep.

A window is open for sample ``n`` when ``n`` lies in its range and in the sweep. Window arithmetic is exact (18
bits), so a window can reach past sample 65,535. ``cmp_gate[g]`` is high for every sample in the open window of
gate ``g``.

Results
~~~~~~~

The interface gate and every gate in crossing mode look for the first sample ``n`` in the window with
``E(n) >= threshold``. The record then gives ``FOUND``, the amplitude ``E(n)`` and the time of flight ``64 n``.
Without such a sample, ``FOUND``, the amplitude and the time of flight are 0.

A gate in peak mode finds the largest envelope ``E(p)`` in its window, and on a tie the earliest such sample.
``FOUND`` is set where ``E(p) >= threshold``. The amplitude is ``E(p)`` and the time of flight follows from
parabolic interpolation.

First-peak mode
~~~~~~~~~~~~~~~

Release 1.1 adds first-peak mode. Release 1.0 stores bits 63:58 of a gate word and ignores them, so it reports
the peak of the whole window whatever ``first_peak`` and ``gap`` hold.

A measure gate with ``crossing`` at 0 and ``first_peak`` at 1 reports the peak of the first run of window samples
at or above the threshold. The run begins at the first window sample ``n`` with ``E(n) >= threshold``, which is
the window's first sample if the envelope is already high there. It ends after ``G`` consecutive window samples
with ``E(n) < threshold``, where ``G`` is 1, 16, 32 or 64 for ``gap`` 0, 1, 2 or 3, or else at the end of the
window. Samples below the threshold inside a shorter gap belong to the run, but they can never hold its peak,
because the sample that started the run is larger. The gate reports the largest ``E(p)`` of the run, and on a
tie the earliest such sample. ``FOUND`` is set where a run exists, and the time of flight follows from ``p`` by
parabolic interpolation exactly as for a peak, with the neighbours taken from the sweep. ``CROSSING`` is 0.
Without a run, ``FOUND``, the amplitude and the time of flight are 0, as in crossing mode. ``CUT`` and the other
record fields are set as for any other gate.

Gate 0 and gates in crossing mode ignore ``first_peak`` and ``gap``. The mode changes the records only: the
latency, the gate flags, the record format and the ring map are the same as in release 1.0.

For example, take a window ``[200, 400)``, a threshold of 1,000 and ``gap`` 1 (``G`` = 16). The envelope is below
1,000 up to sample 229, reaches 1,400 at 230, 2,600 at 232 and 1,100 at 234, dips below 1,000 from 235 to 239,
stays at or above 1,000 from 240 to 245 with 2,200 at 241, and then stays below 1,000 from 246 to 300. A second
echo peaks at 5,000 at 320. The run begins at 230. The dip from 235 to 239 holds 5 low samples, fewer than 16, so
the run goes on. The 16th low sample after 245 is 261, which ends the run. The record gives ``FOUND``, amplitude
2,600 and a time of flight interpolated from ``E(231)``, ``E(232)`` and ``E(233)``, and the echo at 320 is not
reported. In peak mode the same gate would report 5,000 at 320. With ``gap`` 0 the run is 230 to 234, ended by
sample 235, and the result is the same, because the first lobe holds the larger sample.

Choosing the gap
^^^^^^^^^^^^^^^^

Below the filter's pass band the quadrature part is smaller than the in-phase part. For a carrier at frequency
``f`` the filter's gain is ``g(f) = 2 sum over k of c_k sin(2 pi k f / f_s)``, with ``f_s`` the sample rate. An
echo of amplitude ``A`` then has the envelope ``A^2 (cos^2 phi + g^2 sin^2 phi)``, which ripples at twice the
carrier between ``A^2`` and ``g^2 A^2``, with a period of ``f_s / (2 f)`` samples. Gain and period depend on the
sample rate, so the choice of gap for a given carrier differs between the two speed grades.

.. list-table:: At 130 Msample/s (release 1.3)
   :header-rows: 1

   * - Carrier
     - ``g``
     - Envelope minimum of the crest
     - Ripple period (samples)
     - Smallest ``gap`` that bridges it
   * - 7.8 MHz and above
     - 0.97 to 1.03
     - 94.5% or more
     - 8.3 or fewer
     - 0 (1 sample), while the threshold lies below 94.5% of the crest
   * - 7.2 MHz
     - 0.94
     - 88.8%
     - 9.0
     - 0 (1 sample), while the threshold lies below 88.8% of the crest, else 1 (16 samples)
   * - 5 MHz
     - 0.76
     - 58%
     - 13
     - 1 (16 samples)
   * - 3.75 MHz
     - 0.61
     - 37%
     - 17.3
     - 2 (32 samples)
   * - 2.25 MHz
     - 0.39
     - 15%
     - 28.9
     - 2 (32 samples)
   * - 1 MHz
     - 0.18
     - 3%
     - 65
     - 3 (64 samples), while the threshold lies at or below 99% of the crest

.. list-table:: At 120 Msample/s (release 1.2)
   :header-rows: 1

   * - Carrier
     - ``g``
     - Envelope minimum of the crest
     - Ripple period (samples)
     - Smallest ``gap`` that bridges it
   * - 7.2 MHz and above
     - 0.97 to 1.03
     - 94.5% or more
     - 8.3 or fewer
     - 0 (1 sample), while the threshold lies below 94.5% of the crest
   * - 5 MHz
     - 0.80
     - 65%
     - 12
     - 1 (16 samples)
   * - 3.75 MHz
     - 0.65
     - 42%
     - 16
     - 1 (16 samples)
   * - 2.25 MHz
     - 0.42
     - 17%
     - 26.7
     - 2 (32 samples)
   * - 1 MHz
     - 0.19
     - 4%
     - 60
     - 3 (64 samples)

Within one echo the envelope reaches its crest once in every ripple period, so no stretch of low samples is as
long as the period, and a gap of at least the period keeps an echo in one run. ``G`` must therefore be at least
``f_s / (2 f)``. At 130 Msample/s a gap of 16 serves carriers of 4.07 MHz and above, 32 of 2.04 MHz and above and
64 of 1.02 MHz and above. At 120 Msample/s the same gaps serve 3.75, 1.875 and 0.94 MHz and above.

Note that a 3.75 MHz echo needs gap 2 at 130 Msample/s. Its ripple period of 17.3 samples exceeds 16, and with
the threshold near the crest (99% in the self-test below) gap 1 ends the run inside the echo. A 1 MHz echo at
130 Msample/s ripples every 65 samples, one more than the longest gap. Gap 3 still keeps it in one run while the
threshold lies at or below 99% of the crest, because at least four samples of every ripple period then reach the
threshold. A 7.2 MHz carrier lies below the pass band at 130 Msample/s, so its envelope dips to 88.8% of the
crest.

A longer gap also joins a second echo that follows within ``G`` samples of the first one's last high sample. To
separate two echoes, choose the smallest gap that bridges the ripple. The reference model's self-test (``make
model-test``) checks every row of both tables on the model's envelope, with bursts of eight carrier cycles at four
phases and thresholds from 30% to 99% of the crest.

Empty and cut windows
~~~~~~~~~~~~~~~~~~~~~

A gate whose window holds no sample of the sweep gives ``FOUND`` at 0, amplitude 0 and time of flight 0. For a
sweep of ``N`` samples, ``CUT`` is set where ``first + width > N``, also for an empty window. A re-anchored gate
without a crossing does not set ``CUT``.

Time of flight
~~~~~~~~~~~~~~

A peak is interpolated from the envelope at ``p - 1``, ``p`` and ``p + 1``, with these values taken from the
sweep whether or not they lie in the window. It is interpolated only where all of these hold:

* ``p - 1`` and ``p + 1`` are samples of the sweep,
* ``E(p) >= E(p - 1)`` and ``E(p) >= E(p + 1)``,
* the three values are not all equal,
* the sweep is not ``SHORT``.

The denominator ``E(p-1) - 2 E(p) + E(p+1)`` is then negative, and the offset

``d = (E(p-1) - E(p+1)) / (2 (E(p-1) - 2 E(p) + E(p+1)))``

lies within one half sample. The time of flight is ``max(0, floor(64 (p + d)))``, with 16 integer and 6
fraction bits, and ``INTERP`` is set. Otherwise it is ``64 p`` and ``INTERP`` is 0. The time of flight counts
samples, so its LSB is 1/64 of a ``clk_core`` period, 120.2 ps at 130 MHz and 130.2 ps at 120 MHz.

For example, with ``p = 100`` and envelopes 900, 1000 and 800, ``d = -1/6`` and the time of flight is 6389
(99 + 53/64).

Each lane computes the quotient with one sequential divider. A division takes at most 9 cycles.

Records
~~~~~~~

Every gate gives one record per sweep. After a sweep ends, the lane moves the four gate results into its record
slots and sends the records to the packer in gate order, each one as soon as its division is done. The packer
takes at most one record per cycle, in round-robin order from the lane after the one it served last, and queues
it in a FIFO of 4 x ``NUM_LANES`` records in front of the ``cmp_rec_*`` port. Records of one lane leave in the
order of their sweeps and gates. The order between lanes follows from the round robin and is not fixed by this
specification.

A lane holds the records of one sweep. When a sweep ends while its lane still holds records of an earlier
sweep, the four records of the ending sweep are dropped. This sets the lane's ``LOST`` status bit and adds 4 to
``LOST_COUNT``. A record that waits on ``cmp_rec_ready`` stays unchanged.

With every sweep at least ``M`` long, no record is lost while ``cmp_rec_ready`` is low for at most 21 cycles at a
time and high for at least ``M`` cycles between two such stalls. A lane frees its slots when its fourth record
enters the packer's FIFO, and it must do so within ``M`` cycles of its sweep's end. The table gives the longest
time that this takes with a stall of ``L`` cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - gate 0's record and three records with a division (2 + 3 x 9)
     - 29
   * - records of other lanes taken first, 4 x (``NUM_LANES`` - 1)
     - 8
   * - FIFO full, once 4 x ``NUM_LANES`` - 1 records have entered in the stall, up to the first cycle after it
     - ``L`` - 10
   * - total, at most ``M``
     - 27 + ``L``

The FIFO holds at most one record when a stall begins. While ``cmp_rec_ready`` is high the stream takes a record
in every cycle in which the FIFO holds one, up to 48 in ``M`` cycles. That is more than the FIFO, the slots and
the sweeps that end in those cycles hold together (3 x 4 x ``NUM_LANES`` = 36), so the FIFO runs empty and then
holds at most one record until the next stall. Stalls at least ``M`` cycles apart leave at most one stall in the
``M`` cycles after a sweep's end, so ``L`` may be up to ``M`` - 27 = 21. A longer stall can lose a sweep. Where a
lane's sweep with three divisions ends just before a stall of 48 cycles and the other lanes fill the FIFO first,
its fourth record waits for the end of the stall, and the lane drops its next sweep.

Bank swap
---------

The gate memory has an active and a shadow bank for every law. A ring write to the shadow bank never disturbs
a sweep. A write of a lane mask to ``BANK_SWAP`` arms a swap for the selected lanes. When the command reaches the
core, the block takes ``S`` as the highest sweep count that any selected lane has started, and every selected
lane changes its active bank at the start of its sweep with count ``S + 1``. All selected lanes therefore change
bank on the same firing, even where their starts are a few cycles apart. Counts are compared modulo 256: ``S``
is the count of a selected lane that no other selected lane leads by 1 to 127. A second command to a lane with a
swap pending replaces the pending target, and enabling a lane clears its pending swap. Every record carries the
bank and the sweep count of its sweep.

Pipeline and latency
--------------------

The lane pipeline advances on every cycle. A cycle without an accepted sample enters the pipeline as a zero
sample with valid low. The latency ``L`` is 16. A sample accepted at rising edge ``t`` of ``clk_core`` leaves on
``cmp_env``, ``cmp_rf``, ``cmp_gate``, ``cmp_sos`` and ``cmp_valid`` after edge ``t + 16``, in every lane.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Content after the edge
   * - 0
     - IN
     - sample ``n``, start of sweep, law, valid and sweep tag; the TCG memory is clocked with ``{bf_law, 0}`` on a
       start of sweep
   * - 1
     - ACC
     - sample ``n`` delayed; ``acc(n)``, loaded from breakpoint 0 on a start of sweep
   * - 2
     - MUL
     - products of ``x(n)`` with the low byte (rounded, shifted by 8) and the high byte of ``G(n)``
   * - 3
     - TCG
     - ``y(n)``, delay-line tap 0
   * - 10
     - TCG
     - ``y(n+7)`` at tap 0 and ``y(n)`` at tap 7
   * - 11
     - FIR1
     - pre-subtracted pairs times coefficients
   * - 12
     - FIR2
     - ``Q(n)``, and partial squares of ``I(n)`` from delay-line tap 8
   * - 13
     - SQ
     - partial squares of ``Q(n)`` and ``I(n)^2``
   * - 14
     - ENV
     - ``E(n)``
   * - 15
     - CMP
     - threshold compares, windows and gate state
   * - 16
     - OUT
     - compressor port registers, with ``cmp_rf`` and ``cmp_valid`` taken from delay-line tap 13

The four gate words of a new sweep are read in the four cycles before its first sample reaches CMP, into a
staging set that becomes the active set when that sample arrives. The previous sweep therefore finishes with its
own settings. An interface crossing at sample ``n_c`` is known at CMP, and sample ``n_c + 4`` reaches CMP four
cycles later, which is why a re-anchored start below 4 is raised to 4.

Memory access
-------------

Datapath reads have priority on each memory. A ring access waits for the next cycle without a datapath read. On
the TCG memory these are the breakpoint reads, on the gate memory the four staging reads of each sweep. With
``S >= 4`` and sweeps of at least 5 samples, a ring access waits at most 4 cycles.

A ring write that meets a datapath read of the same word in one cycle is made in a later cycle, so that read
returns the old word. A read after the cycle of the write returns the new word. A ring write to a TCG word of the
running law takes effect for every breakpoint that is read after it. A ring write to the active bank of the gate
memory takes effect from the next sweep whose staging reads follow it.

Register ring
-------------

The ring is an 8-bit daisy chain on ``ring_clk`` at 25 MHz, asynchronous to ``clk_core``. The ring station
forwards every byte from ``ring_in`` to ``ring_out`` with a fixed latency of two ``ring_clk`` cycles and never
holds the ring. It decodes the frames addressed to this block, and it writes read data into the fetch frames
that the host sends for that purpose. Frames, addresses and status codes are given in *Maitland-GPE interface*.

Requests cross to ``clk_core`` through a request FIFO of four entries, and read data returns through a response
FIFO of four entries. Both have Gray-coded pointers with three-stage synchronizers. A write takes one request
entry. A read takes one request entry and, later, one response entry, which a fetch frame returns.

The request FIFO depth follows from the round trip of an entry. A request is written on the ``ring_clk`` edge
after the one that samples the frame's first idle cycle, reaches the core after at most 4 ``clk_core`` cycles,
waits at most 4 cycles for a free memory cycle (section *Memory access*), and frees its entry in the ring domain
4 ``ring_clk`` cycles after that. This is at most 7 ``ring_clk`` cycles from the write. Every request is written
at the same point of its frame, and the shortest frame (a read, four bytes) with its idle byte takes 5
``ring_clk`` cycles, so at most two frames are in flight, and four entries leave room for a response FIFO that is
full. A frame that finds the request FIFO full is dropped and reported in the next fetch.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk_core``
     - 130 MHz (7.692 ns) in release 1.3, 120 MHz (8.333 ns) in release 1.2
     - port at the middle of the north edge
   * - ``ring_clk``
     - 25 MHz (40 ns)
     - port on the north edge, asynchronous to ``clk_core``

Every data and configuration register group sits behind a clock-gate wrapper around ``sg13g2_slgcp_1``, whose
test enable is ``scan_en``. The lane pipeline runs while its lane is enabled or holds a sample in flight. The
valid, tag and start-of-sweep bits of the Hilbert delay line are clocked only in the cycles in which they change.
Configuration, gate state and record slots are gated by their load enables. The gate of every group with a reset
is also open while the group is in reset, so that each register sees clock edges during reset even where the
reset was already low at power-up. The words of the crossing FIFOs have no reset, and their gates stay shut in
reset (section *Resets*). Every path between the clocks goes through a request or response FIFO or a two-flop
synchronizer, and is bounded to one ``clk_core`` period (7.692 ns in release 1.3, 8.333 ns in release 1.2).

Release 1.2 has 9,006 flip-flops. Against release 1.1 it drops 531: the in-phase, RF, envelope and valid stages
that the Hilbert delay line and the gate unit's previous envelope make redundant, and the constant and sign-copy
bits of the filter terms and squares. It adds one clock gate per lane for the delay line's valid, tag and
start-of-sweep bits. On the final layout 8,765 of the 9,006 flip-flops (97.3%) are clocked through one of the 146
clock gates (run 16), and release 1.3 has the same flip-flops and clock gates. The memories and the scan lockup
latch are not counted. The flip-flops below run on the
ungated clock of their domain, and ``make check-clock-gating`` fails on any other flip-flop that does.

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Reason
   * - reset synchronizers of both clocks and of the crossing logic
     - 8
     - their outputs release the reset that holds the clock gates open, so they must see every edge
   * - pointer synchronizers of both FIFOs, core reset synchronizer of the ring station
     - 38
     - a synchronizer samples its asynchronous input on every edge
   * - binary and Gray pointers of both FIFOs
     - 24
     - three bits each, advanced by push or pop through their own enable
   * - read marks of the TCG and gate memories, gate flags, status pulses, ``bf_ready``, lane enable edge,
       orphan pulse, ``ring_out_valid``
     - 46
     - loaded in every cycle
   * - sequencers, flags and counters of the gate units, dividers, core bridge, packer and ring station, lane
       enables, bank swap flags
     - 125
     - single bits and counters of up to eight bits, held by their own next-state logic

The clock tree is built for power from the clock gates down. Before the tree is built, each clock gate is placed
at the centroid of its registers, and its registers are grouped eight to a leaf buffer (Liberty's fanout limit),
split where a memory lies between them. The tree builder then builds only the trunk from the two clock ports to
the gates and the ungated registers. After it, the buffers under each gate are sized from the registers up to the
smallest that meets the slew aim (115 ps on the placement's wire estimate), trunk drivers over the aim are sized
up or split at the end of a memory that their net passes, and a gate whose registers would be clocked early gets
small buffers in front of its clock pin. A clock port whose loads lie more than 50 um from its pin drives them
through a buffer beside the pin.

Every pin of the clock tree (buffers, inverters, clock gates and the clock pins of registers and memories) sees
a slew of at most 200 ps, and every clock pin of a register or memory at most 150 ps, at the slow and fast corners
in both modes. The constraints of both modes hold the clock paths to 200 ps rather than 150 ps, because a clock
gate (``sg13g2_slgcp_1``, 160 ps at 23 fF at the slow corner) would otherwise need a buffer level under it, which
costs its enable path about 0.25 ns. The gate memories' clock pins are balanced with the lane registers. The TCG
memory ends a port path through the breakpoint-0 read, and from release 1.3 its clock is taken early: the tree
builder balances it with a chain of small buffers, and the memory clock leaves that chain at the first point that
is 0.25 ns or more earlier at the placement estimate (three buffers, about 0.32 ns). Its address path then needs
fewer hold cells, and its read path gains the same time. The port skew stays within the sign-off's bounds (run
19). The ECO stage extracts the wires with the kit's cut resistances, as the hand-off views do, and each corner
reads that extraction with its own capacitance factor (1.12 slow, 0.88 fast), as sign-off does. It gives a
register or memory clock pin above 145 ps a buffer of its own beside it.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each clears the logic of its own domain at once, its crossing
logic included, and is released there through a two-flop synchronizer on its own clock. It reaches the crossing
logic of the other domain through two flip-flops on that domain's clock, which assert and release it there, so no
register or memory strobe of that domain changes between its clock edges. Either reset empties both crossing
FIFOs by clearing their pointers. A pointer that one side clears passes a synchronizer of three stages before the
other side sees it, and that side's crossing logic is in reset by then, so a cleared pointer is never seen as new
data. The FIFOs' words keep their values, because the read side can go on reading for up to two of its edges
after a reset of the write side. The request fields have no reset and change only on ``clk_core`` edges, and only the
flag that marks a request as executing is cleared, so a read never becomes a write.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Lanes, packer, registers and core-side crossing logic return to their reset state at once, and the
       ring-side crossing logic two ``ring_clk`` edges later. Lanes are disabled, ``bf_ready``, ``cmp_valid``
       and ``cmp_rec_valid`` are low. Both FIFOs are emptied, and a request that the core has taken but not yet
       executed is dropped. Because the reset is asserted asynchronously in the core's own logic, a ring write
       that is in its memory cycle can leave the one word that it was writing undefined, and no other word is
       touched. A read that was pending returns ``ABORTED``. The ring station keeps forwarding bytes, and fetch
       frames report the core reset.
   * - ``ring_rst_n``
     - The ring station and the ring-side crossing logic return to their reset state at once, and the core-side
       crossing logic two ``clk_core`` edges later. ``ring_out_valid`` is low. Both FIFOs are emptied, and a
       request that the core has taken but not yet executed is dropped. No register, lane, record or memory word
       is disturbed.
   * - both
     - Both effects.

No request is executed twice, or with values that the ring did not send. Memory contents survive both resets,
but for the word of a ring write that a core reset cuts. A reset needs no edge of its own domain's clock, but
while one reset is held alone the other domain's clock must run (``clk_core`` while ``ring_rst_n`` alone is held,
``ring_clk`` while ``core_rst_n`` alone is held), because that domain's crossing logic is cleared only on its own
edges. Each reset must be held low for at least 120 ns (three ``ring_clk`` periods). In that time ``ring_clk`` has
three edges, of which the last two take a core reset through the two flip-flops even where the first falls too
close to the assertion to take it, so the crossing logic of each domain is in reset before the other side is
released. ``bf_ready`` rises on the third ``clk_core`` edge after ``core_rst_n`` is released. The ring station
takes a frame whose first byte arrives on the third ``ring_clk`` edge after ``ring_rst_n`` rises, or later, and
the reset counts as the idle cycle ahead of it. In ``test_mode`` the reset synchronizers are bypassed, so that
each reset pin clears its own domain, crossing logic included, and the tester controls every reset directly.

Test
----

Full scan uses mux-D flip-flops, stitched by location into eight chains of equal length (within one flip-flop)
between ``scan_in[7:0]`` and ``scan_out[7:0]``. In shift mode both clocks run at 25 MHz and are timed as one
synchronous pair. The ``ring_clk`` flip-flops lie at the head of chain 7, followed by a lockup latch ahead of
its ``clk_core`` flip-flops. No chain ends on the first stage of a synchronizer. The memories are disabled while
``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` 130 MHz (release 1.3) or 120 MHz (release 1.2), ``ring_clk`` 25 MHz
   * - ``shift``
     - 1
     - 1
     - both 25 MHz, one synchronous pair

Memory test
~~~~~~~~~~~

The BIST ports of the six SRAMs are tied off inside their wrappers, so the memories are tested through the
register ring. You disable every lane, so that no datapath read competes with the ring, and apply March C- to
every word of each memory in turn (A. J. van de Goor, *Testing Semiconductor Memories: Theory and Practice*,
1991, section on march tests):

``{⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}``

Here ⇑ runs from word 0 up, ⇓ from the last word down, and ⇕ either way (the testbench runs it up). Each write
is a write frame with the whole word, the reserved gate bits included, and each read is a read frame whose word
returns in a fetch frame. The host fetches after every four reads, because the response FIFO holds four words.
Every word of the six memories is therefore written five times and read five times for each data background.

The march is run with two data backgrounds, because the memories are word-oriented and a single background
leaves the bits of one word in step. With the solid background a 0 is a word of all zeros and a 1 a word of all
ones. This finds stuck-at, transition and address decoder faults, and coupling faults between cells of
different words. With the checkerboard background a 0 is ``0x5555...`` over the word width and a 1 its
complement, so that neighbouring bits of a word hold opposite values and change in opposite directions, which
also exercises coupling between adjacent bits of one word. The full set of log2(W) + 1 backgrounds (6 for the
32-bit TCG words, 7 for the 64-bit gate words) would take more than three times as long on the ring.

.. list-table:: March C- over both backgrounds, run ``test=memory_march``
   :header-rows: 1

   * - Memories
     - Words
     - ``ring_clk`` cycles
     - Time at 25 MHz
   * - TCG, 3 x 512 x 32
     - 1,536
     - 460,801
     - 18.43 ms
   * - gate, 3 x 256 x 64
     - 768
     - 261,120
     - 10.45 ms
   * - all six
     - 2,304
     - 721,921
     - 28.88 ms

The ring sets this time. One background costs 150 ``ring_clk`` cycles per TCG word and 170 per gate word, and the
march takes one cycle more to start. The frames themselves take 140 and 160 of these (five writes of 9 or 13
cycles, five reads of 5 cycles and five fetches of 14 cycles, each with its idle cycle), and the rest is the
host's wait for each fetch answer.

Floorplan
---------

The die is a rectangle twice as wide as it is tall. It was sized at RTL freeze so that the standard cells, with
every flip-flop counted at the area of its scan twin, and the six SRAMs fill 54% of the core, and it has been
frozen since. The die and core are inputs of the floorplan (``DIE_AREA`` and ``CORE_AREA``), the start script
reports the utilization that a netlist gives in them, and the floorplan check holds both exactly. A later netlist
may start lower, never above 54.5%. The table gives the netlist of RTL freeze (release 1.0); release 1.2's
netlist, with 9,006 flip-flops, starts at 52.89% and release 1.3's, with the same flip-flops and the cells that
synthesis gives for 7.692 ns, at 53.13% (own utilization check, runs 17 and 19).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells with scan flip-flops (9,420 flip-flops)
     - 868,550 um2
   * - six SRAMs
     - 518,701 um2
   * - die
     - 2,298.24 x 1,149.12 um
   * - core offsets (left, bottom, right, top)
     - 10.08, 11.34, 10.08, 11.34 um
   * - rows
     - 298 rows of 3.78 um
   * - starting utilization
     - 54.06%

The three lanes are horizontal bands, lane 0 to the south. Each band holds, from south to north, the 16 bit
slices of the TCG, Hilbert and envelope registers, a capture channel, and the lane's two SRAMs in R0 with their
pins facing south. The TCG memory sits at the west end above the TCG stage, the gate memory at the east end above
the gate unit. The floorplan script sums every band from the LEF sizes and stops on an overflow.

.. list-table::
   :header-rows: 1

   * - Band item
     - Rows
     - Height (um)
   * - 16 slices of 2 rows
     - 32
     - 120.96
   * - capture channel under the TCG memory
     - 12
     - 45.36
   * - TCG memory, lifted 2.5 um off its row
     - 52
     - 196.56
   * - halo above the memory (at least 10 um)
     - 3
     - 11.34
   * - band (lanes 0 and 1; lane 2 has one row more)
     - 99
     - 374.22

Under the gate memory the channel is 31 rows deep, because the gate memory is 72.56 um lower. Each memory is
lifted at least 2.5 um off the row below it, so that the Metal1 rail keeps its spacing to the memory's obstruction
and the N-well of a cell in that row stays 1.8 um from the memory's own N-well. The capture
registers of each TCG memory are placed in its channel, and the hold cells of the memory inputs go there too. Each
read bit of a gate memory loads five capture registers (four staging registers and the ring's read register).
Held at the pin, their five outputs all crossed the tile rows under the memory's west end on their way to the gate
unit, so from release 1.2 the placer moves them to their loads, and one wire per bit runs there. Their read paths
keep their slack at sign-off (run 16).

The memories block Metal1 to Metal4, so a net between the channel under a memory and the logic above it must
pass round one of the memory's ends. Each memory therefore keeps a channel free of cells between its outer end and
the core's edge, 50 um wide east of the gate memories and 20 um west of the TCG memories, and each gate memory has
a 50 um halo on its inner side, where the capture registers' outputs turn north. About 130 nets pass the east end
of the lane 1 gate memory, most of them the read data of the lane 0 and lane 1 gate memories on their way to the
bridge, and 50 um carries about 150 tracks on Metal2 and Metal4. The rows in the outer channels are removed, so
that no rail or via stack of the grid takes tracks there. The edge pins stay 20 um below the memories. Each memory
is raised by another 0.3 to 4.3 um, so that its south edge lies one Metal3 track (0.42 um) above a line of the
7.2 um tiles of global routing. On a line or just below one, the memory's obstruction takes the top tracks from
the whole row of tiles under it, where the capture registers' outputs run west. The west edge of each gate memory
lies on a tile line too, since a column of tiles split by the edge kept only a few tracks up beside the memory.
Cells are kept out of the top 36 um of the channel from 100.8 um west to 50.4 um east of that corner, and the
rail via stacks are left out of a window 57.6 um either side of it, from 43.2 um below the memory to 7.2 um above
it. Each stack takes four tracks of Metal2 to Metal5 from every tile edge that it lies on, and the routes that
turn round the corner filled what was left. The rails there stay fed from the stacks on either side. With these,
global routing ends with no edge over the reserve and at least one track to spare on every edge at the gate
memories' west ends (``make check-global-route``, run 16). Bit
``b`` of a ``W``-bit pipeline register is placed in slice ``floor(16 b / W)``, LSB to the south, with the stages
running west to east.

Pins follow the data flow. The beamformer pins of each lane are on the west edge within its band, and its
compressor pins on the east edge, with the data bits beside their slices, LSB to the south. The record stream
leaves beside lane 1, where the packer sits. ``clk_core`` enters at the middle of the north edge, with the ring
pins, ``ring_clk`` and the resets beside it. The test pins are on the south edge, each chain's pair in its own
eighth of the width.

Spare cells
~~~~~~~~~~~

From release 1.4 the layout holds islands of spare cells, so that a later change of function can be made in the
metal layers alone. Each island is a box of three rows and 75 sites (36.0 x 11.34 um) with 27 cells and
368.3 um2 of cell area.

.. list-table::
   :header-rows: 1

   * - Cells of one island
     - Count
     - Use in an ECO
   * - ``sg13g2_sdfrbpq_1``, clocked from ``clk_core`` and in a scan chain
     - 2
     - a register with reset; only ``D`` and ``RESET_B`` are rewired
   * - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - 2 each
     - wide decodes, such as a compare against a constant
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 2 each
     - next-state and read multiplexers
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``
     - 1 each
     - small logic
   * - ``sg13g2_inv_1``
     - 2
     - polarity
   * - ``sg13g2_buf_4``
     - 2
     - repeaters on long wires, or hold delay
   * - ``sg13g2_antennanp``
     - 1
     - a diode for a long new net
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6, 1
     - hold every unused input, at most eight inputs on one tie cell

The count follows from the distance rule. No placement site may lie more than about 150 um from an island, so
that a new gate always sits within one repeater's reach of the logic that it joins. A square grid meets that at a
pitch of 212 um, which the memories and the core's shape break up. The plan's budget of 1.5% of the 844,712 um2
of standard cells gives 34 islands, which left sites 155 to 162 um away. With 42 islands at a mean pitch of
213 um, the farthest site is 144.8 um away, for 15,470 um2 of spares, 1.83% of the cells. The starting
utilization with the spares counted is 53.73%, within the 54% that the core was sized for (own checks of run 21).

Islands keep one tile clear of every gcell edge that release 1.3's global route left within one track (31 edges,
listed in ``flow/tight_edges.txt``), and they stay out of the capture rows under the memories. The plan is
generated by ``make spare-plan`` into ``flow/spare_islands.txt``, and ``flow/spares.tcl`` places the islands
after the rows are cut, before the grid and placement, so that the placer works round them. Slice and capture
registers step round an island that lies in their rows.

Spares are placed locked and marked don't-touch, so no repair moves, resizes or uses them. The spare flip-flops
are clocked from the ungated ``clk_core`` tree through clock levels of their own, as a clock gate's registers are,
and never from a clock gate's leaf or ``ring_clk``. Their ``D`` is tied low and ``RESET_B`` high, and they sit
in the ``clk_core`` parts of the scan chains, so an ECO changes only their ``D`` and ``RESET_B`` pins and adds
loads to ``Q``. Their 84 flip-flops clock on every cycle. Priced from release 1.3's power table at 4.2 uW each,
they were expected to cost 0.35 mW. The sign-off's workload run on the base gives 0.48 mW for the flip-flops and
0.50 mW for their clock levels, 0.98 mW in all, which brings the base to 20.81 mW against 19.75 mW for release
1.3 (run 21). A clock gate per island with its enable tied low would save most of that, at the price of one more
pin for an ECO to rewire. ``make check-spares`` compares
every spare's master, place, hold and connections on the final layout with the list written at insertion, and
``make check-spare-distance`` measures every free site against the islands. The global route keeps at least
three tracks to spare on the gcell edges round every island (``make check-global-route``).

Power
-----

Metal1 rails follow the rows. TopMetal1 straps, 6 um wide at a pitch of 37.8 um, run north to south over the
whole core and are the block's supply pins. Over every SRAM, Metal5 straps 4 um wide at a pitch of 40 um cross
the memory's Metal4 supply pins and join TopMetal1. No TopMetal2 is drawn, because that layer belongs to the chip.

The workload run of the testbench draws the power below at the typical corner, as the sign-off measures it on
the extracted layout. Release 1.2 has a goal of 21.3 mW, 5% below release 1.1, and release 1.3 keeps that goal at
130 MHz. Most of the registers' power comes from the flip-flops that are clocked on every cycle of a sweep (the
delay line, the filter and envelope stages, the TCG and the output), because a clocked flip-flop draws about 43 fJ per edge even where its data holds.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Release 1.3 at 130 MHz (mW)
   * - clock tree (buffers and clock gates)
     - 5.71
     - 4.33
     - 4.83
   * - registers
     - 12.33
     - 10.27
     - 10.56
   * - logic
     - 3.64
     - 3.34
     - 3.49
   * - memories
     - 0.79
     - 0.79
     - 0.87
   * - total
     - 22.46
     - 18.71
     - 19.75

Almost all of the static drop lies along the Metal1 rails between two straps, and it grows with the square of
the strap pitch. At an estimated 124 mW (slow corner, input activity 0.2, clock tree not included) a pitch of
75.6 um gave 2.16% on VDD, too close to the 3% limit, and 37.8 um gives 0.70% on VDD and 0.91% on VSS. These
figures are estimates from the placed design with the flow's Metal1 resistance, which is about ten times the
LEF's, and the sign-off drop on the routed design replaces them.

Decap cells are placed where the switching current is drawn: within 10 um of every clock buffer and clock gate
(on its row and the rows next to it) and within 5 um of the TCG and Hilbert cells along their rows. They fill the
middle half of each free stretch there, so that the ends next to the logic stay free for the repair buffers of
the ECO. The layout holds 5,702 decap cells (2,287 ``sg13g2_decap_8`` and 3,415 ``sg13g2_decap_4``), 53,831 um2
and 142 pF at the typical corner, from the cells' small-signal capacitance of 35.5 and 17.9 fF in the kit's
transistor models at 1.2 V (run 09). This is 1.1 times the capacitance that the workload switches in each cycle
(22.25 mW at 1.2 V and 120 MHz, about 129 pF), on top of the capacitance of the cells that do not switch. They are placed
before detailed routing, because placed as fill after routing they broke Metal1 spacing (M1.b) beside the
routed pins.

Release 1.6
-----------

Release 1.6 is a new full-layer layout of ``maitland_gpe`` with release 1.4's function, first-peak mode and the
``CLIP`` status bits included, in the frozen outline at 130 MHz. The ``CLIP`` change of release 1.4 is part of
the sources, so it is synthesized with the rest of the design rather than wired from spare cells. The die, the
core, the memories' places and the pins are those of release 1.4, so the chip takes the new layout in place of
the old one. The part must draw at most 20.4 mW in the workload run, against 20.86 mW for release 1.4's ECO
(run 22), with about 20.0 mW as the aim. Every other limit, the 16-cycle latency and 390 Msample/s are
unchanged. ``maitland_gpe64`` is not changed by this release.

Netlist with CLIP
~~~~~~~~~~~~~~~~~

``CLIP`` needs about 15 cells a lane for the full-scale detector, three flip-flops and a few cells on the
``STATUS`` read path. Synthesized as release 1.4's ECO records it, the folded RTL held 38,730 cells against
37,620 for release 1.4's base, 1,110 more. The difference comes from the synthesis effort, not from ``CLIP``. At
high effort the synthesizer builds the netlist twice, at high and at medium effort, and keeps the one that its
timing estimate rates better. For the base RTL the high-effort build stood. For the folded RTL the medium build
won by 0.2% on the estimate, because the high-effort build missed the clock by 0.08 ns instead of 0.04 ns on a
TCG memory read, a path that ``CLIP`` does not touch. The medium build maps the whole design into more two-input
cells, so the extra cells are spread over every unit.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Build kept
     - Cells
     - Standard-cell area (um2)
   * - release 1.4 base RTL
     - high
     - 37,620
     - 718,952
   * - release 1.4 base RTL, medium alone
     - medium
     - 38,624
     - 727,611
   * - folded RTL, both builds compared
     - medium
     - 38,730
     - 728,848
   * - folded RTL, high alone (release 1.6)
     - high
     - 37,755
     - 720,010

At equal effort the fold adds 135 cells. Of these, 45 feed only the three ``CLIP`` flip-flops, since synthesis
moves each lane's detector to the core bridge where the flip-flops sit, and about 11 are on the ``STATUS`` read
path. The rest comes from small changes in the mapping of the bridge and the lanes. The high-effort build drew
0.34 mW less than the medium one after layout, on the same flow (own trial layouts, sign-off power check), so
release 1.6 synthesizes ``maitland_gpe`` with the high-effort build alone. The TCG memory read that the estimate
flags gains its time from the memory's early clock (section *TCG memory clocks*). ``maitland_gpe64`` is synthesized
with the high-effort build alone as well. On a first layout of the repaired RTL its medium build won the estimate
and held 39,304 cells, which put the start utilization at 54.07%, over the derivative's window of 53.5% to 54.0%.
The high-effort build holds 38,382 cells, and the start utilization is 53.82% (run 30).

Start utilization
~~~~~~~~~~~~~~~~~

The start utilization is the area of the synthesized cells, with every flip-flop at the size of its scan twin,
the spare islands and the band cells (section *Spare cells of release 1.6*) and the six SRAMs, over the core of
2,566,121 um2. The floorplan report counts the netlist as synthesized. The own utilization check reads the
floorplan after the netlist's buffers are removed, which gives about 0.2 points less. The check holds the start
between 53.5% and 54.5%, since the die is frozen and 54% is the figure that the core was sized for.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Floorplan report
     - Own check
   * - release 1.4 base with 42 islands (run 21)
     - 53.93%
     - 53.73%
   * - folded RTL, both builds compared, with islands and band cells (run 27)
     - 54.33%
     - 54.11%, without the band cells
   * - release 1.6 netlist with islands and band gates
     - 53.98%
     - 53.79%

Spare cells of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 42 islands keep release 1.4's plan, content and places (section *Spare cells*). The derivative's two
corrections are added, and the trial ECO below changed the way an ECO turns a band on.

The spare flip-flops of each lane band hang from one clock gate at the root of their own clock levels
(``spare_clock_gate_B`` for band B), with its enable held low by a flip-flop whose ``D`` is tied low, as described
in section *Spare cells of the derivative*. The islands put 34, 22 and 28 spare flip-flops into the bands of
lanes 0, 1 and 2. The three gates with their flip-flops and ties add 327 um2.

An ECO that uses a spare flip-flop turns its band on by moving the gate's ``GATE`` pin from the enable net to a
free input of the nearest island tie-high. Moving the ``D`` of the gate's hold flip-flop to its own high tie, as
release 1.5 planned, also turns the band on, but only from the second ``clk_core`` edge after power-up, because no
reset sets the hold flip-flop. The RTL's register of the change is clocked from the first edge, so that netlist
could not be proved equal to its RTL (section *Trial ECO*).

Every spare pin keeps a way up to Metal3. Keep-outs over the open outputs go in before global routing, and the
spare reach check on the final layout fails on any input or output pin that the router cannot reach. Hold repair
may put delay cells on a gate's enable, which pass the constant unchanged, and the spare check follows them.

TCG memory clocks
~~~~~~~~~~~~~~~~~

In release 1.3 each TCG memory hung at the end of a chain of four small buffers of its own, and the clock script
took three of them out, which clocked the memory about 0.32 ns earlier. On the final layout the memories sat
0.46 to 0.63 ns before their lanes' mean and the TCG memory reads kept +0.558 ns. In release 1.4's base the tree
builder gave each TCG memory a single leaf buffer under a branch that it shares with ungated flip-flops of the
input stages and the core bridge, with the balancing delay above that branch. The script stops at the first net
with more than one load, so it took the leaf alone (0.14 to 0.16 ns). The pins then saw slews of up to 186 ps on
the shared branch's net, and the buffer placed beside each pin gave back 0.11 to 0.12 ns, so the memories ended
within 0.18 ns of their lanes' mean and the reads kept +0.238 ns (run 21). The tree's shape follows the placement,
which the islands changed, so a private chain in front of a memory is a matter of chance.

Release 1.6 therefore sets each TCG memory's offset on purpose with the derivative's method (section *Memory
clocks*): a held buffer beside the clock pin, fed from a tap high enough in the tree, with repeaters every 200 um,
and delay buffers added by the timing ECO on the extracted wires. The aim is -0.35 ns for every TCG memory. The
memory's read data is registered at once in the capture registers, so the read path gains what the clock gives.
Its address and write inputs come from the beamformer ports and the TCG registers, and lose what the read
gains. After the tree, at the placement's estimate, the reads keep +0.451 ns and the beamformer address path
+0.440 ns, so -0.35 ns lies where the two meet. A memory on a port path may lie at most 500 ps from the mean,
and -0.35 ns keeps about 0.1 ns of that for the ECO's trimming. The gate memories stay on the tree. Their reads
keep more than +0.67 ns, and in the derivative the taps, repeaters and delay buffers of three memories cost about
0.23 mW of clock power.

.. list-table::
   :header-rows: 1

   * - Memory
     - Aim (ns)
     - After the tree (ns)
     - Final layout (ns)
   * - lane 0 TCG memory
     - -0.35
     - -0.329
     - -0.352
   * - lane 1 TCG memory
     - -0.35
     - -0.318
     - -0.345
   * - lane 2 TCG memory
     - -0.35
     - -0.359
     - -0.416
   * - gate memories
     - on the tree
     - -0.072, +0.070, -0.069
     - -0.045, +0.067, -0.067

The group slack report (``make group-slack``) gives the offsets beside the slack of each group per lane. On the
final layout the TCG memory reads keep +0.463 ns, against +0.241 ns in release 1.4's ECO.

Power plan
~~~~~~~~~~

The plan starts from release 1.4's ECO at 20.86 mW (run 22): clock tree 5.30 mW, registers 11.13 mW, logic
3.56 mW and memories 0.87 mW, of which the spare cells draw 1.00 mW. Stopping the spare clocks leaves them about
0.05 mW and gives about 19.91 mW. The three ``CLIP`` flip-flops add about 0.02 mW, and the TCG memories' clock
offsets about 0.1 mW, so the estimate is about 20.0 mW. The limit of 20.4 mW keeps one band's spares for an ECO
and a little for repair.

The sign-off's workload run on the final layout gives 20.04 mW (run 28, power table ``make power-table``).

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4 ECO, run 22 (mW)
     - Release 1.6, run 28 (mW)
   * - clock tree (buffers and clock gates)
     - 5.30
     - 5.00
   * - registers
     - 11.13
     - 10.72
   * - logic
     - 3.56
     - 3.44
   * - memories
     - 0.87
     - 0.87
   * - total
     - 20.86
     - 20.04
   * - of which spare cells
     - 1.00
     - 0.03
   * - of which the TCG memories' clock buffers
     - none
     - 0.13

Trial ECO
~~~~~~~~~

A trial ECO checks, on the routed database of release 1.6 and in a scratch build that is not released, that a
change which needs spare flip-flops can be made in metal alone and still meets the limits. The change adds
``INPUT_FULL``, a sticky flag of lane 1 at the free register address ``0x05``. It is set at the edge after lane
1's IN stage register takes a full-scale sample (+32,767 or -32,768), so a saturated beamformer input can be told
from a TCG clip. Bit 0 reads the flag and a write of 1 to bit 0 clears it, a set in the cycle of the clearing write
wins, and the flag resets to 0. Only lane 1 reports, so the change needs one spare flip-flop, taken from lane 1's
band. In the RTL the flag is an ungated register on ``clk_core``, like the ``CLIP`` flags, because the layout
clocks it through the band gate that the ECO turns on. The change is ``eco/trial/rtl.patch``, and ``make -f
eco/trial/trial.mk`` runs the stage and its checks. Run record *Trial ECO of release 1.6* gives the results.

The trial found two faults in the band gates. Turned on by the hold flip-flop's ``D``, the band missed the first
edge after power-up and the changed netlist could not be proved equal to its RTL, so an ECO now ties the gate's
``GATE`` pin to an island's tie-high. Turned on alone, band 1 draws 0.28 mW, band 2 0.35 mW and band 0 0.42 mW,
so the layout at 20.04 mW keeps room below 20.4 mW for an ECO in band 1 (0.085 mW left) and hardly in band 2
(0.013 mW left), and band 0 exceeds the limit by 0.06 mW. Two gates per band would halve an ECO's share, but
they changed the clock tree so that repair added 200 to 270 hold buffers and the workload drew 20.29 to
20.46 mW, more than the split saves. The limit of one band's share holds for lane 1's band alone.

Maitland-GPE-64
---------------

Release 1.5 adds a second part, ``maitland_gpe64`` (Maitland-GPE-64), for sectorial scans that need more focal
laws than a 5-bit index reaches. It has release 1.4's function, first-peak mode and the ``CLIP`` status bits
included, with 64 laws per lane, and is laid out at 130 MHz in a larger outline. Clocks, modes, resets,
port names and the rules of the sections above apply to it unless this section says otherwise.
``maitland_gpe`` stays as released, and both parts are signed off from the same commit.

Both parts are built from one set of sources with a single parameter, ``NUM_LAWS`` (32 or 64), whose default of 32
gives ``maitland_gpe``. The derivative is built from a copy of the sources, which hold the ``CLIP`` change from
release 1.6 on, with the top module renamed ``maitland_gpe64`` and ``NUM_LAWS`` set to 64 (``make gpe64-copy``),
so one ``CLIP`` change serves both parts.

Laws and memories
~~~~~~~~~~~~~~~~~

``bf_law`` carries a 6-bit law index per lane. Each lane owns three SRAM macros, so the block holds nine, which
cover 928,600 um2.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Word address
     - Content
   * - breakpoint memory A
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``{law[5:0], breakpoint[2:0]}``
     - breakpoints 0 to 7, each word laid out as in the TCG memory
   * - breakpoint memory B
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``{law[5:0], breakpoint[2:0]}``
     - breakpoints 8 to 15
   * - gate memory
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``{bank, law[5:0], gate[1:0]}``
     - gate setup word (see *Gates*)

A start of sweep reads memory A alone, at ``{bf_law[5:0], 000}``, in the cycle that accepts the sample. The
accumulator loads breakpoint 0 from memory A's read data at edge 1 through the same single multiplexer as in
``maitland_gpe``, so the pipeline table of section *Pipeline and latency* holds with memory A in place of the
TCG memory. Breakpoints 1 to 7 are prefetched from memory A and breakpoints 8 to 15 from memory B, each in the
cycle that section *Time-corrected gain* gives. Memory B's read data lands in a capture rank of its own beside
its pins. The registered breakpoint index selects between the two capture ranks one cycle before the segment
boundary, so a sweep passes from breakpoint 7 to breakpoint 8 like any other boundary. The gain law and its
arithmetic are unchanged.

The breakpoints are split by index because breakpoint 0 of a new law must reach the accumulator at edge 1. A split
by law would select between the memories with the registered ``law[5]`` at edge 2, after the multiply has used
the old gain, or else add a multiplexer and a long wire to the read of breakpoint 0, whose group keeps only
+0.238 ns in release 1.4's base (run 21). A single 1024x32 macro answers more than 7.2 ns after its clock at the
slow corner, too late to register breakpoint 0 within 7.692 ns, and it is too tall for the band.

The 512x64 macro answers 6.42 ns after its clock at the slow corner (6.74 ns with 5% OCV), about 1.3 ns later
than the 256x64, which leaves about 0.4 ns for wire. The staging registers therefore capture its words directly
and are placed under its pin edge, within about 30 um of ``A_DOUT``. The gate words are read in the same cycles
as in ``maitland_gpe``, and the minimum sweep length ``M`` is still 48 samples. The rules of section *Memory
access* hold for each of the three memories of a lane.

The 16-cycle latency is the same in both parts, so the compressor aligns gate marks by the same count, and three
lanes still take 390 Msample/s at 130 MHz. The address map of both parts, with the unmapped addresses of each,
is given in *Maitland-GPE interface*, section *Maitland-GPE-64*.

Memory clocks
~~~~~~~~~~~~~

A memory's clock offset is the late arrival at its clock pin less the mean late arrival at the ``clk_core``
registers, the memories left out, at the slow corner. A negative offset is an early clock. In release 1.4 the
TCG memories sat within 0.18 ns of the mean, against 0.46 to 0.65 ns early in release 1.3, and their reads lost
0.32 ns (run 21). In the derivative the clock script therefore sets each memory's offset on purpose. A held
buffer beside the memory's clock pin is fed from a tap higher in the tree, with repeaters every 200 um, and the
timing ECO trims the offset again on the extracted wires with delay buffers of about 160 ps.

.. list-table::
   :header-rows: 1

   * - Memory
     - Aim (ns)
     - Reason
   * - memory A
     - -0.35
     - It ends the port path of the breakpoint-0 read, so its read path gains the time and its address inputs
       need fewer hold cells. A memory on a port path may lie at most 500 ps from the mean.
   * - memory B
     - -0.35
     - Its addresses come from registers. The read into its capture rank gains the same time.
   * - gate memory
     - -0.30
     - The 512x64 answers about 1.3 ns later than the 256x64, and the early clock gives its staging registers
       the time.

The group slack report prints the offset of each memory after the tree is built and on the final layout, beside
the slack of memory A, memory B and the gate memory of each lane. The offsets of a layout are recorded with its
run. After the tree they lie within 40 ps of their aims. On the final layout the ECO's coarse steps leave them
within about 0.08 ns (run 25).

Outline and bands
~~~~~~~~~~~~~~~~~

The die is a rectangle twice as wide as it is tall. It is sized once, at the derivative's RTL freeze, so that the
synthesized standard cells with their spare islands and the nine macros fill 53.75% of the core, and it is fixed
from then on. The floorplan check holds the start utilization between 53.5% and 54.0%. The plan's estimate was
1,806,200 um2 of cells and macros, a core of 3,360,400 um2 and a die of about 2,625 x 1,313 um.

``make gpe64-die-size`` reads the synthesized netlist (38,337 cells with the macros, each flip-flop counted at the
size of its scan twin) and the island plan, and rounds the core to whole rows and sites with ``maitland_gpe``'s
core offsets (10.08 um left and right, 11.34 um top and bottom). On the netlist of commit ``6802ccb`` with 49
islands it gave the die below, which ``flow/gpe64/config.mk`` keeps.

.. list-table:: Outline of maitland_gpe64
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,630.88 x 1,315.44 um, 3,460,765 um2
   * - core
     - 2,610.72 x 1,292.76 um, 342 rows of 5,439 sites
   * - start utilization at sizing
     - 53.80%
   * - start utilization of the layout (floorplan report, 50 islands and the band cells)
     - 53.82%

The die area limit of 3,523,000 um2 lies 1.8% above the sized die. At this core, 0.25% of it is about 8,400 um2,
so a later netlist can grow or shrink by about that much, about 1% of its cell area, before it leaves the window.

The three lanes are horizontal bands, lane 0 to the south, as in ``maitland_gpe``. The north strip of each band
holds, from west to east, memory A above the TCG stage and nearest the beamformer pins, memory B, the Hilbert and
envelope logic, and the gate memory above the gate unit. The three macros are all 191.34 um tall, so one memory
row sets the band's height and the capture channel is equally deep under each.

.. list-table::
   :header-rows: 1

   * - Band item
     - Rows
     - Height (um)
   * - 16 slices of 2 rows
     - 32
     - 120.96
   * - capture channel under the memories, at least
     - 6
     - 22.68
   * - memory, lifted 2.5 um off its row
     - 52
     - 196.56
   * - halo above the memory (at least 10 um)
     - 3
     - 11.34
   * - smallest band
     - 93
     - 351.54

A band of 114 rows leaves about 20 rows for the capture channels, where memory B's capture rank, the
staging registers and the hold cells of the memory inputs are placed. Along the width, the three macros of a band
take 1,617.8 um of the core's 2,610.7 um. This leaves about 993 um for the channels at the core's west and east
edges, the space between the two breakpoint memories and the Hilbert and envelope logic. In the layout memory A
sits at x = 30.24 um, memory B at 497.76 um and the gate memory at 1,771.2 um, each at the top of its band, and
27 or 28 rows of channel lie under them. The pins
follow the rules of *Maitland-GPE interface*, section *Maitland-GPE-64*.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The islands have the content, spacing rule and routing margin of section *Spare cells*, and are planned again on
the derivative's floorplan. Two rules change after release 1.4's results.

The spare flip-flops of each lane band hang from one clock gate at the root of their own clock levels, with
``scan_en`` on its scan enable. Its enable comes from a flip-flop of its own on the ungated ``clk_core`` tree,
whose ``D`` is tied low and ``RESET_B`` high, so the enable is low from the first clock edge on. In function
neither the spare flip-flops nor their clock levels toggle, and in shift they move with their chains. In release
1.4 the spares drew 0.48 mW in the flip-flops and 0.50 mW in their clock levels (run 21), and a gate inside each
island would have stopped only the first part, because each level spans about four islands.

A flip-flop holds the enable rather than a tie cell, because static timing takes a clock gate whose enable is a
constant 0 as stopped whatever its scan enable. With a tie, the spare flip-flops were unclocked in shift as well,
and the scan inputs behind them went unconstrained (run 24). Timing now clocks the spare flip-flops in both modes,
so the scan paths to and from them are timed and repaired for hold. The three enable flip-flops draw about 17 uW
together and are listed among the ungated flip-flops. An ECO that uses a spare flip-flop moves the ``D`` of its
band's enable flip-flop to the high tie beside it, which clocks every spare flip-flop of that band from the next
edge on, and its power figure then includes them.

Every open spare output keeps a via to Metal2 and a via to Metal3 stacked on it, under routing keep-outs the size
of their pads, and each tie output keeps a short way up to Metal3. Tied inputs keep a via place free for their
own tie, which an ECO routes again when it uses the cell. In release 1.4 some spare outputs lay under the base's
Metal2 wires and could not be used. The spare check fails on any spare whose pins the router cannot reach.

Power budget
~~~~~~~~~~~~

``maitland_gpe64`` must draw at most 21.8 mW in the workload run at 130 MHz. The budget starts from release 1.4's
``CLIP`` ECO, the laid-out design nearest to it.

.. list-table::
   :header-rows: 1

   * - Item
     - mW
   * - release 1.4's ``CLIP`` ECO (run 22)
     - 20.86
   * - three more macros, at 0.145 mW each (run 21)
     - +0.45
   * - reads of the 512x64 in place of the 256x64
     - +0.10
   * - clock tree over a core about 31% larger
     - +0.40
   * - law bit and memory B's capture rank
     - +0.20
   * - spare clocks stopped by the band gates
     - -0.95
   * - estimate
     - 21.06
   * - kept for repair
     - 0.74
   * - limit
     - 21.80

An added flip-flop that clocks on every cycle costs about 4.2 uW, so it is priced from the power table before it
is placed.

Memory test of the nine macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

March C- runs over the nine memories as section *Memory test* gives. Breakpoint ``k`` of law ``L`` is ring word
``16 L + k`` of its lane's breakpoint region, so a march up the region runs up both breakpoint memories at once,
eight words of each in turn, and a march down runs down both. At the per-word costs of section *Memory test*,
the two backgrounds take 921,601 ``ring_clk`` cycles for the 3,072 breakpoint words and 522,240 for the 1,536
gate words, 57.75 ms in all at 25 MHz. These times are computed, not measured.
