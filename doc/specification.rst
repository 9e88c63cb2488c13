ATYRAU-DEMOD specification
==========================

ATYRAU-DEMOD is the receive baseband of an eight-channel IEEE 802.15.4g MR-O-QPSK modem
at 1 Mchip/s per channel. It takes time-multiplexed I/Q samples from the front end on the
west edge and hands decoded bytes to the MAC, with an AHB-Lite register slave, on the east
edge. One datapath serves the eight channels in a fixed rotation, and each channel's state
is held in flops or in the SRAMs. The block is hardened flat in sky130hd as one level,
``atyrau_demod``, with eight SRAM macros.

Ports and registers are specified in the interface description, and the integration notes
give what a chip integrator needs.

Rotation and throughput
-----------------------

Eight channels at 1 Mchip/s with two samples per chip give 16 Msample/s, one sample per
clk_smp cycle. clk_core runs at five times clk_smp (80 MHz), so each channel owns one chip
slot of 10 core cycles in every 80-cycle rotation. Slot n belongs to channel n mod 8. The
slot timer counts slot_cycle (0 to 9) and slot_channel (0 to 7) from the end of the core
reset, and every core unit takes its place in the rotation from them.

A sender's chip clock can be up to 80 ppm away from ours, so a slot now and then yields no
chip or two chips. The tracking pipeline can produce two chips in one slot, and every unit
after it accepts zero, one or two chips a slot.

The heaviest load is rate mode RM3, one coded bit per chip, which gives 500 kb/s decoded
per channel and 4 Mb/s for the block. The Viterbi decoder therefore needs 4 M trellis steps
per second, one step per 20 core cycles on average. With eight add-compare-select units a
step takes 8 cycles, which gives 10 M steps per second.

The throughput figure ``decoded_kbps`` is the lowest, over the eight channels, of the
payload bits delivered correctly at the MAC port divided by the air time of that payload at
the sample input (16 chips per octet at the sender's chip rate). It is measured in the
testbench run ``workload``, in which all eight channels receive RM3 frames at the nominal
chip rate, and it must be at least 500 kb/s.

Air format
----------

A frame on one channel is, in chip order:

.. list-table::
   :header-rows: 1

   * - Part
     - Chips
     - Content
   * - Preamble
     - 512
     - P32 sent 16 times
   * - SFD
     - 32
     - S32 once
   * - PHR
     - 1920
     - 24 PHR bits and 6 zero tail bits, convolutionally encoded (60 coded bits), one
       interleaver block, each coded bit spread by P32
   * - PSDU
     - by rate mode
     - 8L PSDU bits and 6 zero tail bits, encoded from state 0, interleaved in blocks of
       up to 512 coded bits, spread by the rate mode

Chips are numbered from 0 at the first preamble chip. A chip of value 1 is sent as +1 and a
chip of value 0 as -1. Chip k is sent on I when k is even and on Q when k is odd, as O-QPSK
with half-sine pulses of two chip periods and Q delayed by one chip period. Every part has
an even number of chips, so the parity runs on through the frame.

The sequences are listed with chip 0 first.

.. list-table::
   :header-rows: 1

   * - Name
     - Chips
     - Use
   * - P32
     - 1101 1001 1100 0011 0101 0010 0010 1110
     - preamble, PHR (IEEE 802.15.4 O-QPSK symbol 0)
   * - S32
     - 1000 1100 1001 0110 0000 0111 0111 1011
     - SFD (P32 with every odd chip inverted, symbol 8)
   * - Q16
     - the first 16 chips of P32
     - RM0
   * - Q4
     - 1101
     - RM1

DSSS sends coded bit b as the sequence XOR b, so a positive correlation with the sequence
means a coded bit of 0. RM2 takes four coded bits m0 to m3 (m0 first) and sends an
8-chip codeword whose chip j is parity(m[2:0] AND j) XOR m3, a Walsh row or its complement.
The PSDU has 2(8L + 6) = 16L + 12 coded bits, always a multiple of four, so RM2 never needs
a pad bit. RM3 sends each coded bit as one chip.

.. list-table::
   :header-rows: 1

   * - Part
     - Spreading
     - Chips per coded bit
     - Decoded rate
   * - SHR and PHR
     - DSSS, P32
     - 32
     - 15.625 kb/s
   * - RM0
     - DSSS, Q16
     - 16
     - 31.25 kb/s
   * - RM1
     - DSSS, Q4
     - 4
     - 125 kb/s
   * - RM2
     - MDSSS, 16 codewords of 8 chips
     - 2
     - 250 kb/s
   * - RM3
     - none
     - 1
     - 500 kb/s

PHR
~~~

The PHR has 24 bits, sent bit 0 first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - 1:0
     - rate mode
     - 0 to 3
   * - 4:2
     - reserved
     - sent as 0, ignored
   * - 15:5
     - frame length L
     - PSDU octets including the FCS, 3 to 2047. A smaller value fails the PHR.
   * - 23:16
     - HCS
     - CRC-8 (x^8 + x^2 + x + 1, initial value 0) over bits 0 to 15 in sent order,
       register bit 7 sent first

The PSDU is L octets, each sent LSB first. Its last two octets are the FCS, the CRC-16 of
IEEE 802.15.4 (x^16 + x^12 + x^5 + 1, initial value 0), low octet first.

Departures from IEEE 802.15.4g: the PHR layout and its 8-bit HCS, the preamble of 16
repetitions of P32, the SFD sequence, the RM0 and RM1 sequences and the RM2 codeword set
are this design's own. The rate table, the code and the O-QPSK chip mapping follow the
standard's MR-O-QPSK clause at 1000 kchip/s.

Code and interleaver
~~~~~~~~~~~~~~~~~~~~

The convolutional code has rate 1/2 and constraint length 7, with generators 171 and 133
(octal). For each input bit the g0 output is sent first. The encoder starts at state 0 for
the PHR and again for the PSDU, and each ends with six zero tail bits.

A block of N coded bits (N even, at most 512) is written in order into a matrix of 16
columns (bit i at row i / 16, column i mod 16) and sent column by column, each column top
to bottom, skipping positions i >= N. The PHR is one block of 60. The PSDU's coded bits,
tail included, are cut into blocks of 512 with a shorter last block.

Receive chain
-------------

The reference model in ``model/`` is bit-exact for tracking, acquisition and decoding, and
the testbench vectors are generated from it by ``tests/cases/gen_cases.py``.

Sample capture and store
~~~~~~~~~~~~~~~~~~~~~~~~

sample_capture registers the sample bus on clk_smp (channel tag, I and Q) and flips a
toggle for every sample it accepts. sample_store, on clk_core, compares the toggle with its
own copy one core cycle after the clk_smp edge and writes the sample into its channel's
history. The history keeps the newest six samples of each channel in flops, with a count
of the samples that arrived since the channel's last slot (0, 1 or 2).

Tracking
~~~~~~~~

Tracking turns each channel's two samples per chip into one complex value per chip, taken
at the chip's pulse peak and derotated by the channel's carrier NCO. A timing loop runs all
the time. A carrier loop runs only while the channel is locked. Both loops are closed once
per chip slot. The state of channel c is read at the end of slot_cycle 0 of its slot, and
the loop filters write it back at the end of slot_cycle 9, so both loops close within the
10 cycles of the slot. Both chips of a slot share one datapath, one cycle apart, and each
pipeline stage holds at most one multiplier with its final adder, or one adder chain.

- Timing NCO. It holds r, the position of the next chip peak in samples relative to the
  newest sample of the previous slot. A slot first subtracts the samples that arrived since
  then, makes a chip while r < 0 (at most two a slot), and adds the chip period T for each.
  After reset r starts at 3 samples, so the first chip waits for four fresh samples and the
  history needs no reset.
- Interpolator. A piecewise-parabolic Farrow structure (alpha = 1/2) over four samples
  around the basepoint, evaluated in Horner form with a 6-bit fraction mu.
- Rotator. It multiplies the interpolant by exp(-j phi), with cosine and sine from a
  quarter-wave table addressed by the top 8 bits of the phase, full scale 255.
- Timing error detector. Half-sine O-QPSK has a constant envelope and a phase that moves
  by a quarter turn each chip, so the timing shows only where the phase step changes sign.
  The differential product d_k = x_k conj(x_(k-1)) does not depend on the carrier, and the
  sign of Im d_k is the chip-to-chip phase step s_k. The detector is one chip late. Where
  s_(k-2) differs from s_k it is e_(k-1) = Re d_(k-1) s_(k-1) (s_(k-2) - s_k) / 2. Where
  s_(k-2) = s_k and s_(k-1) differs from both, the phase bends at both ends of chip k-1's
  interval, and e_(k-1) is a quarter of the Gardner product g_(k-1) = Re(conj(m_(k-1))
  (x_(k-1) - x_(k-2))), with m_(k-1) the interpolant at the midpoint before chip k-1. The
  quarter keeps the loop's bandwidth on random chips close to that of the differential form
  alone, whose gains the loop filters were set for. Where all three
  steps are equal the phase is a straight line, which holds no timing, and e_(k-1) = 0.
  Runs of equal chips on both rails give alternating steps, so every chip of such a run
  takes the Gardner form. At the right timing the Gardner form is zero whatever the data
  and the carrier offset, and the differential form is zero without a carrier offset and
  averages to zero over the data with one. The S-curve is linear through zero, with a
  slope of about 0.91 times the squared chip magnitude per chip on random chips (0.78 from
  the differential form) and 0.51 in a run of equal chips. The products use the interpolants cut to 8 bits (units of 2 LSB).
- Midpoint. It is taken one sample before the chip's peak at the same mu, which is half
  the chip period within 2^-9 sample, from the next older four samples.
- Carrier phase detector. It uses the chip parity from the re-based chip index. For an even
  chip the error is sign(re) im, for an odd chip -sign(im) re, both on the saturated chip
  values.
- Loop filters. Both are proportional-integral, with gains as shifts. The gains scale with
  the signal level (its square for timing). They were set at the channel model's amplitude
  of 80 LSB per rail and checked from 40 to 110 LSB (largest timing error from chip 64
  0.085 chip at 40 LSB and 0.146 chip at 110 LSB in the loop check).

.. list-table::
   :header-rows: 1

   * - Loop
     - Proportional
     - Integral
     - Limit
   * - timing, with E the sum of the slot's timing errors
     - r -= E x 2^-13 sample
     - T -= E x 2^-18 sample per chip
     - r in [0, 4), T - 2 within +-2^-8 sample
   * - carrier, with E the sum of the slot's carrier errors
     - phase += E x 2^-14 turn
     - frequency += E x 2^-18 turn per chip
     - frequency from -8192 to 8191 x 2^-18 turn per chip (about 31 kHz)

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit
   * - sample
     - 8, signed
     - LSB
   * - Farrow fraction mu
     - 6, unsigned
     - 2^-6 sample
   * - interpolant
     - 12, signed
     - LSB / 8
   * - differential products
     - 8 x 8, sums 16, signed
     - (2 LSB)^2
   * - Gardner product
     - 8 x 8, sum of four 17, quarter kept in 15, signed
     - (2 LSB)^2
   * - timing position r
     - 18, unsigned
     - 2^-16 sample
   * - chip period offset T - 2
     - 17, signed
     - 2^-24 sample
   * - carrier phase
     - 18
     - 2^-18 turn
   * - carrier frequency
     - 14, signed
     - 2^-18 turn per chip
   * - sine and cosine
     - 9, signed
     - 2^-8
   * - chip counter
     - 6
     - chips

Chips leave on the chip stream (trk_chip_*), 12 bits signed a rail, saturated to +-2047,
with the channel's chip index modulo 64 and the locked flag. The first chip of channel c's
slot is valid at slot_cycle 7 of that slot and the second at slot_cycle 2 of the next slot,
so chips are always at least 5 cycles apart. Before lock the carrier NCO is held at zero
and the chip counter runs freely.

A lock command carries the carrier bin b (-1, 0 or +1), the carrier angle A in 2^-16 turn
and the code phase p, all referred to the pre-lock chip numbering. It is applied in the
channel's first slot whose slot_cycle 0 comes after the command, to the next chip that the
channel makes. At that chip the carrier frequency is set to b x 1/64 turn per chip, the
phase to A + 1024 b n for pre-lock index n, and the chip counter is re-based by adding p.
Afterwards the index modulo 32 is the position in P32 and bit 0 of the index is the chip
parity. An unlock
clears the carrier loop and the locked flag and leaves the timing loop and the counter
running. The carrier loop pulls in from half a bin of frequency error (1/128 turn per chip).
In the model, with the angle taken from the last 8 chips before the command, an extra angle
error of up to 60 degrees still locks correctly and 70 degrees does not.

The model measured, at 20 dB SNR over 32 channels with delays in steps of 1/16 chip,
+-80 ppm and carrier offsets up to +-23 kHz, and over 16 more channels whose preamble is
followed by 3,000 equal chips (``tests/unit/tracking/loop_check.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - timing error from chip 64 on, rms
     - 0.025 chip
   * - timing error from chip 64 on, largest
     - 0.087 chip
   * - carrier phase error from the 32nd locked chip on, rms
     - 8.5 degrees
   * - on-rail chip errors after lock (8,799 chips)
     - 0
   * - timing error from chip 64 of a run of equal chips on, rms
     - 0.025 chip
   * - timing error from chip 64 of a run of equal chips on, largest
     - 0.067 chip

Search
~~~~~~

Each channel searches its preamble for 96 hypotheses, 32 code phases by three carrier bins
(-1, 0 and +1, one bin being 1/64 turn per chip or 15.6 kHz). Hypothesis h has code phase
h mod 32 and bin h / 32 - 1. Every pass and every period is aligned to chip index 0 modulo
32. A per-channel pass counter steps at every index 31 in any state, and pass q deals
hypotheses q LANES to q LANES + LANES - 1 to the lanes, so the group searched in a period
does not depend on when the search began. A full search is ceil(96/LANES) passes.

- Three fixed rotators outside the lanes multiply each chip by exp(-j 2 pi b n / 64) for
  the three bins (Q8 coefficients, products shifted right by 11). Lane input is the chip
  shifted right by 3 and clamped to +-255.
- A lane multiplies the chip of its own bin by the conjugate of the expected chip, +-1 on I
  when (index + code phase) mod 32 is even and +-j on Q when it is odd, with the sign from
  P32. Lanes hold no multiplier.
- Segments of 8 chips are summed coherently in two 12-bit registers. At the end of each
  segment the lane adds the magnitude estimate max + min/2 of the two to its 14-bit metric,
  so the four segments of a period are combined by magnitude.
- The pass energy is the same magnitude estimate of every bin-0 chip, summed over the pass.
- Detection: 16 x best metric > 13 x energy. Ties go to the lowest lane.

With 8-chip segments the three bins differ by only 2.5% in metric, so a detection is
followed by one refine period. On the next full period, lanes 0 to 5 correlate the winning
code phase coherently over 32 chips in all three bins. The bin with the largest magnitude
wins if 16 x magnitude > 8 x period energy, and otherwise the channel searches again. The
lock angle is a 12-step vectoring CORDIC of that bin's sum. The lock command is issued 17
cycles after the refine period's last chip (24 when the shared CORDIC is busy), so the lock
applies to the chip that follows the refine period. When that last chip is the first of a
two-chip slot, the second chip comes before the lock and is not used.

SFD
~~~

After lock, lanes 0, 1 and 2 sum the on-rail soft value s (shifted right by 3 and clamped
to +-255) against P32 (cP) and S32 (cS), and its magnitude (E), over every full aligned
period. The SFD is found when cS > cP and 4 cS > 3 E, and the frame starts at the next chip.
A channel that finds no SFD within 24 periods of the lock is unlocked and searches again.
It is also unlocked at the end of the first period that gives no SFD and in which 2 cP is
not above E.

cS is 32 times the mean on-rail amplitude on the scale of the despread values. The channel
keeps its reciprocal r = min(4095, floor(14 x 2^16 / cS)), worked out by a shared 12-step
restoring divider well before the first PHR value. The soft clipping uses it for the rest
of the frame.

Despreading
~~~~~~~~~~~

The PHR is despread from the live chip stream by lane 0, one P32 correlation per aligned
period, which gives 60 values. The payload is despread from the chip ring.

.. list-table::
   :header-rows: 1

   * - Part
     - Lanes
     - Chips per value
     - Value
     - Mean magnitude
     - Shift k
   * - PHR
     - 0
     - 32
     - sum of s x P32
     - cS
     - 16
   * - RM0
     - 0
     - 16
     - sum of s x Q16
     - cS / 2
     - 15
   * - RM1
     - 0
     - 4
     - sum of s x Q4
     - cS / 8
     - 13
   * - RM2
     - 0 to 7
     - 8 (four values)
     - max-log over the codewords
     - cS / 4
     - 14
   * - RM3
     - none
     - 1
     - -s
     - cS / 32
     - 11

At RM2, lane w sums C_w, the correlation with Walsh row w, and the complement codeword has
-C_w. Max-log over the 16 codewords gives each of the first three coded bits as
the largest magnitude of C_w over the rows with that bit clear minus the largest over the
rows with it set, and the fourth as max C_w + min C_w. Every despread value is positive for
a coded bit of 0. Coded bits are counted per channel, and the despreader stops at the
frame's last chip, (16L + 12) times the chips per coded bit after the PHR.

Soft clipping
~~~~~~~~~~~~~

Every despread value x becomes a 4-bit soft value in -7 to +7:

``soft = clamp((x r + 2^(k-1)) >> k, -7, +7)``

With x at its mean magnitude cS N / 32 for N chips per value, and k = 16 - log2(32 / N),
the mean maps to 14 and the clipping level, half the mean, to 7. One reciprocal and a shift
serve every rate, because the chips per value are powers of two. The level is derived under
`Soft width and clipping level`_.

Chip ring and rate switch
~~~~~~~~~~~~~~~~~~~~~~~~~

The rate mode is known only once the PHR has been decoded and checked, so the chips that
follow the PHR wait in the channel's chip ring. Each channel has 256 chips (128 words) in
u_cb0 (channels 0 to 3) or u_cb1 (channels 4 to 7), two chips a word, each chip the 12-bit
soft value in the low bits of a 16-bit half written with a 2-byte mask. Both pointers are
cleared at every SFD and whenever a frame ends early.

- Every live chip after the last PHR chip, up to the frame's last chip, is on the SRAM write
  port in the cycle after it leaves tracking (slot_cycle 8 or 3).
- A channel reads its own ring in its own slot. A read is decided at slot_cycle 0 and 5, is on
  the SRAM read port at 1 and 6, and its chip enters the lanes at 4 and 9. Live chips enter
  at 8 and 3, so the two never meet, and a write and a read never share a cycle.
- Once the PHR result arrives, the despreader reads one chip for every chip written, so the
  ring stays at the depth it had when the rate mode arrived. That depth, the chips written
  since the PHR, saturating at 255, is reported as the switch depth in CH_STATUS.
- After the frame's last chip is written, the channel is unlocked and the despreader drains
  the ring at two chips a slot, so the tail bits always reach the decoder. The channel
  searches again from the first read slot that finds the ring empty.

Deinterleaver
~~~~~~~~~~~~~

The deinterleaver takes one soft event (one or four values) at most every 5 cycles and
writes the values of each channel in received order, eight 4-bit values a word, through port
0. Buffer 0 of every channel is in u_di0 and buffer 1 in u_di1, 64 words for each channel in
each. A block is read in encoder order through port 1 while the next block of that channel
fills the other buffer. Column col of a block of N = 16q + m values holds q + 1 values when
col < m and q otherwise, so encoder index 16 row + col is read from received position
base(col) + row, with base(col) = col q + min(col, m) kept as a running sum. A frame aborted
in its PHR or its payload leaves its last block open. When the next value of that channel
belongs to the other part, or is the first after a new SFD, the open block restarts at
position 0 as the first block of the new part, so the partial block is dropped. Blocks are offered to the decoder with the channel, the part
and whether the block is the first or the last of its part.

Viterbi decoder
~~~~~~~~~~~~~~~

The decoder serves one channel's block at a time. A scheduler picks the next ready block,
PHR blocks first and otherwise in round-robin order over the channels. A channel whose
traceback is still waiting or running is not picked again. For the first block of a part
the metrics start at 0 for state 0 and 256 for every other state, written four a cycle.
For a later block the channel's 64 metrics are restored from u_pm through port 1, and after
any block but the last of a part they are saved through port 0. Metrics 2w and 2w + 1 share
word w (bits 9:0 and 25:16) at address 32c + w, so the 32 words of each channel fill u_pm
exactly.

Eight add-compare-select units work four butterflies a cycle, so a trellis step takes 8
cycles. The 64 metrics of the active channel are read as eight words of eight states, and
new states are written in place. The add and the compare-select are separate pipeline
stages, so each holds one 10-bit carry chain. A coded bit of 0 costs 7 - s and a coded bit
of 1 costs 7 + s, so a branch costs 0 to 28, and the smaller metric wins. Metrics are 10
bits and compared modulo 1024 (see `Path-metric width`_). Ties keep the path from the even
predecessor. A tree of compares finds the best new state of each step, ties going to the
state produced first.

Each channel's survivor ring holds 64 steps. Step s of channel c is one word at address
64c + (s mod 64) in u_sv0 (decisions of states 0 to 31) and u_sv1 (states 32 to 63).
After 56 steps have been run and not yet decoded, the step's end requests a traceback. It
starts at the best state, reads both macros at the same address through port 1, one step a
cycle, runs 48 steps to converge and decodes the oldest 8. At the end of a part a last
traceback starts from state 0 and decodes every step still pending. Decoded bits go out in
groups of up to eight, earliest bit first. Every group but the last of a part holds 8 bits
and starts at a multiple of 8, so each PSDU group is one octet. The ACS waits while a
requested traceback cannot start, so a ring slot is never rewritten before it is read.

Frame decode
~~~~~~~~~~~~

frame_decode takes the decoded groups of every channel. The first 24 bits of the PHR part
give the rate mode and L, and the HCS is checked over bits 0 to 15. The PHR passes when the
HCS matches and L is at least 3, and the result goes to frame control with the rate mode
and length. For the PSDU, bits are assembled into bytes LSB first, the CRC-16 runs over all
L octets (FCS included, so a good frame leaves zero), and the bytes go to the output rings
with the first and last marked. The tail bits are dropped. At the frame end the result
(GOOD or FCS_ERROR), rate mode, length, switch depth and the frame's two link-quality
figures go to the channel's status. A frame that frame control ends early (a full chip ring
or a reset of the sample side) after its header result has been taken is closed at once with
ABORTED, and the bits that the decoder still delivers for it are dropped.

A header result is taken only for the channel's current frame. Each channel has a flag that
is set when frame control starts a frame at its SFD and cleared when frame control aborts
it. With the flag set, the result goes to frame control and either opens the frame or ends
it with PHR_ERROR. A frame that is aborted after its last PHR chip and before its header
result has nothing open to close, so its status is given by the late result, which then
finds the flag cleared. That result is not passed to frame control and leaves the channel
closed. It posts ABORTED when the header passes and PHR_ERROR when it fails, with the rate
mode and length from the header, a switch depth of 0 and the frame's own link-quality
figures. The late result always comes before the channel can start another frame, because
the header decode latency (at most 57 chip periods) is shorter than a search pass, a refine
period and an SFD period together. A frame aborted inside its PHR never gets a header
result, so it ends without a status.

An abort and a header result of the same channel in one cycle are taken as the abort first.
A frame aborted close to its header result therefore ends with the same status whichever of
the two reaches frame_decode first, and every status takes all its fields from one frame.

Output rings
~~~~~~~~~~~~

The 1024x8 FIFO holds eight rings of 128 bytes, channel c at addresses 128c to 128c + 127,
written through port 0 on clk_core and read through port 1 on hclk. Each channel's write
pointer is kept in clk_core and its read pointer in hclk, 8 bits with a wrap bit, and each
crosses to the other side as a timed level. Frame ends are kept in flops, a queue of two
entries a channel, each holding the end pointer and whether the entry is a close transfer.
No marker bytes are stored in the ring. A frame may start only while one entry is free, so
a frame in progress always has room for its end. A read and a write never meet on one
address, since reads stay between the pointers and writes need a free slot.

A frame end loads the channel's status word (result, rate mode, switch depth, length) and
quality word (carrier frequency, link quality) and flips the channel's toggle to hclk on the
next core edge. A channel's toggle moves at most every other core cycle, so every flip is
seen by an hclk edge. Two status events of one channel within two core cycles merge into the
newer word. CH_STATUS and IRQ_STATUS are loaded on the first hclk edge at least two core
cycles after the frame end. For a frame decoded to its end this is at most 526 chip periods
after the last sample of its last chip at the sample bus (see `Decoder load`_).

MAC interface
~~~~~~~~~~~~~

mac_if serves the channels that hold data in round-robin order, one byte per transfer,
marks the first byte of a frame with mac_sof and closes every frame with exactly one
transfer with mac_eof. mac_sof is set on a byte when the channel's frame-open flag is clear,
and mac_eof when the byte's successor is the end pointer at the head of the channel's queue.
A byte takes six hclk cycles when mac_ready is high (pick, three cycles of SRAM read, the
transfer itself and one idle cycle in which the flags see the new pointer), and a close
transfer takes three. The port therefore moves 6.7 MB/s against the 0.5 MB/s that eight
channels at RM3 produce. A byte taken on clk_core reaches mac_valid on the fourth hclk edge
after the first hclk edge that follows it, when mac_if is idle.

Register slave
~~~~~~~~~~~~~~

ahb_regs decodes a 4 KB window and answers single 32-bit word accesses with zero wait
states. It holds CTRL, IRQ_STATUS, IRQ_ENABLE and, for each channel, CH_STATUS and
CH_QUALITY. hrdata is registered on the address-phase edge, and a write is committed on the
edge that ends its data phase. A read of CTRL, IRQ_STATUS or IRQ_ENABLE returns the value
that the register takes on that edge, so a read right after a write returns the written
value, while CH_STATUS and CH_QUALITY return the values held before the edge. Frame ends
reach it from clk_core as per-channel toggles with a status word and a quality word.

Link quality
~~~~~~~~~~~~

Every frame that finds its SFD carries two link-quality figures, which frame control takes
one cycle after the frame's last PHR chip. They reach CH_QUALITY[c] in the same hclk cycle
as CH_STATUS[c], from the same status event, so the two always describe one frame.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Unit
     - Source
   * - link quality
     - 14, unsigned
     - despread units, 32 x the mean on-rail chip amplitude
     - cS, the SFD correlation that sets the clipping reciprocal. Frame control keeps a
       copy, because the divider overwrites the register that held it.
   * - carrier frequency
     - 14, signed
     - 2^-18 turn per chip, 3.81 Hz at 1 Mchip/s
     - the channel's carrier frequency register that derotated the last PHR chip. A sender
       above the nominal carrier reads positive.

At the channel model's amplitude of 80 LSB, 20 dB and a clean lock, the link quality is
about 2,500 to 2,800. A frame that ends with GOOD, FCS_ERROR, PHR_ERROR or OVERFLOW, or that
frame control aborts, reports its own values. A frame aborted by rst_core_n or hresetn
reports 0 in both fields. The model in ``model/receiver.py`` runs
the tracking and acquisition models chip by chip with the loop between them closed, and
predicts both fields of every frame exactly.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Port 0
     - Port 1
   * - u_cb0, u_cb1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - chip rings of channels 0 to 3 and 4 to 7, two chips a word
     - write, clk_core
     - read, clk_core
   * - u_di0, u_di1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - deinterleaver buffers 0 and 1 of every channel
     - write
     - read
   * - u_pm
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - saved path metrics
     - save
     - restore
   * - u_sv0, u_sv1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - survivor rings, states 0 to 31 and 32 to 63
     - write
     - traceback
   * - u_fifo
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - output rings, 128 bytes a channel
     - write, clk_core
     - read, hclk

Every macro is reached through a wrapper (sram_512x32, sram_256x32, sram_1024x8). A read
request on the wrapper's ports in cycle C gives data in cycle C + 2, and a write in cycle C
is readable from cycle C + 1. One address is never read and written in the same cycle.

The macros come with a typical Liberty view only, and they return read data after the
falling edge. Every SRAM output is registered at the next rising edge with no logic in
between, and every input comes from a flop. Chip selects are held off while scan_mode is
high, so shift never writes a macro. The macro Liberty limits address and mask pins to
0.04 ns of slew, which no kit cell meets at the slow corner. Each of these pins that logic
drives (172 of them, since the FIFO's single mask bit is tied high) therefore has its own
buf_8 beside it, instantiated in the wrapper and fixed beside its pin before placement,
which also keeps the placer's buffer removal off it. The flow reads a
run-time copy of the macro Liberty in which the limit is 0.1 ns, and repairs to it. OpenSTA
takes no slew limit on a single pin, so the constraints keep the kit's design limit of
1.5 ns, and the 0.1 ns is checked by the flow alone.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - clk_core
     - 12.5 ns
     - port, from the chip clock generator at the southwest corner
     - nearly all logic and every macro port but the FIFO read port
   * - clk_smp
     - 62.5 ns
     - port, clk_core/5, edge-aligned at the source
     - sample capture only
   * - hclk
     - 25 ns
     - port, clk_core/2, edge-aligned at the source
     - register slave, MAC interface, FIFO read port
   * - scan_clk
     - 40 ns
     - port, test pad, asynchronous to the others
     - every flop in mode shift

The three functional clocks are synchronous, so every crossing between them is a timed,
single-cycle path without a synchroniser. Samples cross from clk_smp by a toggle. Events
that cross from clk_core to hclk are held for two core cycles or carried as toggles,
because a one-cycle pulse can fall between hclk edges. The flops that launch a crossing
are reset synchronously, so they change only on their own clock's edge.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Kind
   * - sample register and its toggle
     - clk_smp
     - clk_core
     - toggle, data used one core cycle after the clk_smp edge
   * - sample side in reset
     - clk_smp
     - clk_core
     - level, at least one clk_smp cycle
   * - core in reset
     - clk_core
     - clk_smp, hclk
     - level, at least six core cycles
   * - ring write pointers, frame-end queues
     - clk_core
     - hclk
     - levels, a pointer never names a byte not yet written
   * - status and quality words
     - clk_core
     - hclk
     - toggle per channel, at most every other core cycle
   * - FIFO data
     - clk_core, port 0
     - hclk, port 1
     - read at least one core cycle after its write
   * - ring read pointers, queue indexes
     - hclk
     - clk_core
     - levels, a late value only makes a ring look fuller
   * - MAC frame-open flags
     - hclk
     - clk_core
     - levels, the core's copy freezes while the bus is in reset
   * - bus in reset
     - hclk
     - clk_core
     - level, at least one hclk cycle
   * - channel enables (CTRL)
     - hclk
     - clk_core
     - level, changes only on a CTRL write or a bus reset
   * - rst_core_n, rst_smp_n, hresetn
     - pins
     - own domain
     - two-flop synchronisers (for hresetn, assertion only)

Mode func times the three functional clocks. Mode shift holds scan_mode and scan_en high,
and the mux at the root of each functional tree selects scan_clk, so all three trees carry
it and every flop shifts in one of eight chains. The requirements name no capture mode,
and the design has none.

Scan is inserted after synthesis. Every flop becomes a scan flop, and clock gates are
sky130_fd_sc_hd__sdlclkp with the test enable on scan_en. Flops are stitched by location
after global placement into eight chains of equal length (within one flop). A chain that
passes from one tree to another gets a lockup latch (sky130_fd_sc_hd__dlxtn) clocked by the
launching tree, and no chain ends on the first stage of a synchroniser. Reset synchronisers
are bypassed while scan_mode is high.

Special cases
-------------

- Two chips or none in a slot. Tracking makes zero, one or two chips a slot, at least 5
  cycles apart. The ring writes each chip and the despreader reads one chip per chip
  written, so the ring depth does not drift with the chip-rate offset.
- Period start before a result. When a pass or period ends on the first chip of a two-chip
  slot, the second chip starts the next period before the result is back. That chip enters
  the correlator as a search chip of value zero, which clears the segment sums and the
  energy and adds nothing, and the result then sets the state in which the period runs on.
  A lock or a found SFD ends the period instead. Every full aligned period is therefore
  used in search, refine and SFD wait, with its first chip counted as zero in this case.
- Failed PHR. frame_decode reports the failure, frame control unlocks the channel, clears
  its ring and returns it to search. The frame sends nothing to the MAC. Its status reads
  PHR_ERROR with the rate mode and length as received and a switch depth of 0.
- No SFD. A channel that finds no SFD within 24 periods of its lock is unlocked and
  searches again. It is also unlocked at the end of the first period that gives no SFD and
  in which 2 cP is not above E. Nothing is reported.
- FCS error. The frame is delivered whole and its status reads FCS_ERROR.
- Full output ring. When a byte meets a full ring, the rest of the frame is dropped, the
  frame is closed after the bytes already stored and its status reads OVERFLOW, even when
  the FCS checks. A frame whose first byte finds the ring full, or two frame ends of that
  channel still waiting, is dropped whole and reports OVERFLOW. Other channels are not
  affected.
- Full chip ring. A chip that meets a full chip ring (256 chips held) ends the frame with an
  abort and an unlock. This happens only while the frame waits for a PHR result that is
  later than 256 chip periods, which the derivation below rules out. The late result then
  posts the status, ABORTED or PHR_ERROR, as described under `Frame decode`_.
- Channel disabled. A channel whose CTRL bit is 0 starts no new search pass. A pass
  already running, and the refine, SFD wait and frame that follow from it, complete.

Resets
------

Each domain has its own active-low reset: rst_core_n, rst_smp_n and hresetn. Every flop
is reset synchronously, and no flop has an asynchronous reset. rst_core_n and rst_smp_n
pass a two-flop synchroniser in their own domain, so both assertion and release reach the
domain on a clock edge. The core reset rises on the third core edge after rst_core_n
falls, is held for at least six core cycles, so that clk_smp and hclk, which sample it only
on their own edges, see even the shortest one, and falls on the eighth core edge after
rst_core_n rises. The hclk domain is reset by hresetn OR its two-flop synchronised copy (both
active low). Assertion then reaches the flops through the synchroniser, so they take their
reset values on the third hclk edge after hresetn falls, and release is immediate, because
the AHB fabric releases hresetn synchronously. A synchroniser on the release would drop the
first transfers after reset while answering OKAY. While scan_mode is high the synchronisers
are bypassed.

Each domain's in-reset state crosses to the others as a registered level. A receiver
ignores a crossing toggle while the sender is in reset, and loads its reference from the
incoming toggle when its own reset ends, so neither side sees a phantom sample, status or
interrupt. No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Port
     - Held off while
     - Seen at the port
   * - sample bus
     - the clk_smp or the clk_core domain is in reset
     - smp_valid is ignored
   * - AHB-Lite slave
     - hresetn is low, since hresetn itself gates the address phase while its assertion
       passes the synchroniser
     - no transfer is taken. From the third hclk edge after hresetn falls, hreadyout is
       high, hresp low and hrdata 0
   * - MAC byte stream
     - the hclk domain is in reset
     - mac_valid is low

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Outcome
   * - rst_smp_n
     - Sample capture stops and restarts, and the core side takes no sample while capture
       is in reset. Every frame still on the air is aborted: its channel returns to search
       and an open MAC frame is closed with a close transfer. A frame cut inside its PHR
       ends without a status, and a later frame reads ABORTED (PHR_ERROR when its header
       fails), as the interface description lists. Frames whose last chip has already been
       received complete. Frame control sees the reset 15 core cycles after the first
       clk_smp edge that follows the fall of rst_smp_n (two synchroniser stages, the reset
       register and its in-reset copy). It sees a chip 9 to 88 core cycles after the last
       sample of its pulse. The channel's slot reads its two newest samples 1 to 80 cycles
       after they are taken, and frame control sees the slot's first chip 8 cycles and its
       second 13 cycles after the read. The second chip always ends on the newer sample,
       read within 40 cycles. This gives the window of about one chip period that the
       interface description states. The rings, the MAC port and the registers are not
       reset.
   * - rst_core_n
     - Every frame in flight is aborted and the bytes still in the rings are lost. While
       the core is in reset the hclk side holds its read pointers at 0 and abandons a read
       that has not reached the port. Every channel whose frame is open at the MAC port, or
       whose first byte is waiting there, reads ABORTED, sets its IRQ_STATUS bit and then
       gets one close transfer, which can go out during the core reset. A channel whose last
       byte is already waiting at the port finishes that frame normally and keeps its
       status. The registers keep their values.
   * - hresetn
     - Every hclk register returns to its reset value, so CTRL enables all eight channels
       again, and a waiting MAC transfer is dropped. While the core sees the bus in reset,
       it clears its write pointers and queues and aborts every frame in flight (first byte
       taken, end not yet) and every frame that starts during the reset or in the core cycle
       after it (a frame starts when its first byte reaches its output ring). The rest of an
       aborted frame is dropped until that channel's next frame start. After hresetn rises,
       the core sends one close transfer for each channel whose MAC frame was open, ahead of
       any new byte of that channel, and posts ABORTED for those channels and for the aborted
       frames. Statuses that arrive during the reset are posted after it.

A close transfer carries mac_data 0x00 with mac_eof high and is not part of the frame. A
frame aborted before its first byte reached the MAC sends nothing. An ABORTED status from
rst_core_n or hresetn has rate, depth, length and both link-quality fields 0. A status
posted in the last core cycle before the core sees the bus in reset can be lost, as if the
reset had cleared it. The testbench asserts each reset alone in mid-traffic (runs
``reset_core``, ``reset_smp`` and ``reset_bus``) and makes an access in the first cycle
after each reset ends.

Sizes and margins
-----------------

LANES
~~~~~

LANES, the number of correlator lanes, is the block's sizing parameter. The requirements
accept 16 to 48, and we planned 32. At 16 lanes the worst-case search takes 8 of the 16
preamble periods, and from 48 lanes up to 95 a search stays at 2 passes, so the range covers
every useful search time. Despreading needs only 8 lanes (RM2, one lane per Walsh row, the
complement codewords being their negatives) and the refine period 6. A lane holds
12 + 12 + 14 = 38 flops for each channel, 304 flops in all, kept in eight-entry rings that
advance once a slot, so no channel multiplexer is needed. Most of the rest of a lane is its
adders and the approximate magnitude. Synthesis of the correlator bank alone gave about
24,100, 38,500 and 53,800 cells at 16, 32 and 48 lanes, about 900 cells a lane, so LANES
sets the size of the block.

LANES is set from the first synthesis of the whole block, to come nearest 38,000 cells. That
synthesis, mapped with ABC's delay script, gave 100,667 cells at 32 lanes and 81,729 at 16,
so LANES is 16, the lowest value accepted. The flow's only ABC pass uses the area script,
since ``flow/config.mk`` sets ABC_AREA = 1, so every netlist that it builds is mapped for
area. Synthesis of the current RTL (``make synth``, run R21) gives 92,053 standard cells,
still over twice the planned 38,000. Counted by the registers that each gate feeds, 36% of
them are in the correlator bank (19% in its 16 lanes) and 25% in tracking (5,300 in its
four Farrow rails), and by kind 19% are flops and 46% two-input NAND and NOR gates and
inverters. The locked limits give 76,000 cells as the planned size, and the sign-off size check accepts a
synthesised netlist of up to 1.5 times that.

Search time
~~~~~~~~~~~

A search is ceil(96/LANES) passes of one preamble period (32 chips) each: 6, 3 and 2
passes at 16, 32 and 48 lanes, so the search time scales as 32/LANES. In the worst case a
frame's SFD search begins ceil(96/LANES) + 2 periods after its first preamble chip: one
pass cut by the preamble start, the full search, and the refine period. At 16 lanes that is
8 of the 16 preamble periods, which leaves 8 periods of margin, and the SFD then comes
within 16 periods of the lock, inside the 24-period timeout. The model found the
SFD within 4, 3 and 3 periods at 16, 32 and 48 lanes (worst of 40 frames at 20 dB chip
SNR, carrier offsets up to 1.28 bins), because the right code phase also passes in the
wrong bins. On noise alone its best ratio stayed below 11.7/16 against the threshold of
13/16. The testbench run ``search`` holds frames with preambles of 2 to 9 periods. Every
frame whose preamble has at least ceil(96/LANES) + 2 periods (8 at 16 lanes) must be
received, and the run prints the shortest preamble received. The periods count from the
first one in which the channel searches. A lock on an earlier frame ends as stated under
`SFD`_.

Soft width and clipping level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The soft width and clipping level follow *Throughput Based Study of UWB Receiver Modem
Parameters*, section IV.B (Fixed-Point Performance). It found the best throughput with the
Viterbi input clipped at 0.015, against a conjectured mean magnitude near 0.03, and
higher or lower levels lost throughput. With that level 4-bit soft values cost under 1%
against unlimited resolution, and 3-bit values cost 8%. We therefore clip at half the mean
magnitude and use 4 bits.

The level is relative to the mean, so it needs the mean of each frame. cS from the SFD
period is 32 times the mean on-rail amplitude, and the reciprocal r scales every value so
that the mean maps to 14 and half the mean to 7, the largest 4-bit magnitude. At 20 dB chip
SNR nearly every value saturates at +-7.

Path-metric width
~~~~~~~~~~~~~~~~~

Metrics are kept modulo 2^W and compared by the sign of their difference, which is right
while the true difference of two compared values is below 2^(W-1). We bound that
difference:

- A branch costs at most 28 (two soft values of magnitude 7, each adding 7 plus or minus
  the value).
- Any state can reach any other in K - 1 = 6 steps, so in steady state the spread of the
  64 metrics is at most 6 x 28 = 168.
- At the start of a part, state 0 starts at 0 and the others at 256, which must exceed
  168 so that the start state wins. Until every state is reached from state 0, after five
  steps, the spread is at most 256 + 5 x 28 = 396.
- Two candidates compared in one ACS differ by at most the spread plus one branch, 424.

Over six seeds of 6,000 steps with random and saturated soft values, the model saw a spread
of at most 284 in the first six steps and 100 afterwards. 424 is below 2^9 = 512 and above
2^8, so W = 10. Nine bits would do from the seventh step on, but not at the start of a part.
The active channel's 64 metrics are 640 flops.

Traceback depth and survivor ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same section of the throughput study measured traceback depths of 24, 32 and 48
against 96 for the K = 7 code with 4-bit soft values, with 3.1%, 1.3% and 0.3% loss of
throughput. We converge over 48 steps.

A traceback that is requested at step t reads steps t down to t - 47 - D, where D is the
number of steps it decodes. Counting from the cycle in which step t starts, its best state
is ready at cycle 14, the traceback is accepted at cycle 15 if the engine is free, and step
t - 47 - D is read at cycle 63 + D at the latest. The ACS meanwhile writes the survivors of
step t + j at cycle 8j + 11, and step t + 17 - D is the one that rewrites the slot of step
t - 47 - D in a ring of 64. The read therefore comes first while 8(17 - D) + 11 > 63 + D,
that is for D up to 9. We decode 8, the largest block that is also one byte-wide output
group, with 12 cycles to spare (read at 71, rewrite at 83). A block of 16 would need step
t - 63, whose slot step t + 1 rewrites at cycle 19. While a request waits for the engine no
new step starts, so waiting never eats into the margin.

A regular traceback occupies the engine for 60 cycles (56 reads, 2 cycles of read latency,
one to finish and one group out), and the next one of the same channel is due 64 cycles
later, so a channel that runs without a break never waits for the engine.

Header decode latency
~~~~~~~~~~~~~~~~~~~~~

The requirements ask that the rate mode reach the despreader within 256 chip periods of
the last PHR chip, even when all eight channels switch together. A chip period is 80 core
cycles. The last PHR value reaches the deinterleaver about 13 cycles after the last PHR
chip. A PHR block then occupies the scheduler for 272 cycles (open, 16 cycles to set the
start metrics, 30 steps and the drain), and a full 512-value PSDU block for at most 2,128
cycles. PHR blocks go first. We count the worst case from the last soft value of the last
channel to its phr_valid:

.. list-table::
   :header-rows: 1

   * - Part
     - Core cycles
   * - last soft value to block ready
     - 3
   * - a PSDU block already running when the first PHR is ready
     - 2,128
   * - a regular traceback still queued at the end of that block
     - 60
   * - eight PHR blocks, one after another
     - 8 x 272 = 2,176
   * - last traceback of the last PHR, 30 reads and four groups
     - 38
   * - PHR check in frame_decode
     - 1
   * - total
     - 4,406, 55 chip periods

This bound counts a running PSDU block and eight PHRs together, which cannot both happen,
since a channel in its PHR has no PSDU block. With all eight channels in their PHR the
second and third rows drop out and the figure is 2,218 cycles, 28 chip periods. The unit
test of the decode back end measured 2,148 cycles with all eight PHRs ending in one
rotation, and 3,987 cycles with seven PHRs ending just after another channel closes a full
PSDU block. After phr_valid, frame control records the switch depth two cycles later, and
the despreader reads at the channel's next read slot, at most one rotation (80 cycles)
later. The rate mode therefore reaches the despreader within about 4,500 cycles of the last
PHR chip, 57 chip periods, under a quarter of the 256 allowed. The testbench run ``switch``
ends all eight PHRs in one rotation and prints the deepest switch depth, and every run fails
on a switch depth of 255, the value at which CH_STATUS saturates.

Chip ring depth
~~~~~~~~~~~~~~~

A channel's ring must hold the chips that arrive between the last PHR chip and the rate
mode, one chip per chip period, plus the drift of a sender at +80 ppm, which is 0.02 chips
over 256. From the latency above that is at most about 57 chips, and the requirements allow
256 chip periods. The two 512x32 macros hold 2 x 512 x 32 bits, or 2,048 chips of 16 bits,
which is exactly 256 chips for each of the eight channels, so the ring depth equals the
requirements' bound and the chip that would overflow it marks a result that is already
late.

Decoder load
~~~~~~~~~~~~

At RM3 a channel fills a 512-value block in 512 chip periods (40,960 cycles). Decoding it
takes 256 steps of 8 cycles plus the restore, save and pipeline, at most 2,128 cycles, or
8.3 cycles a step. Eight channels at RM3 therefore keep the decoder busy 42% of the time
(17,024 of 40,960 cycles), and each channel's other buffer is free before it is needed. If
all eight channels drain their chip rings at once, at two values a slot, the demand rises to
one step every 10 cycles, 83% of the decoder, and the fill time halves to 20,480 cycles,
which still exceeds 17,024. The deinterleaver writes one value a cycle against at most four
values in five cycles.

The same load bounds the delay from the last sample of a frame's last chip to its CH_STATUS
update. The decoder idles only while no block waits, or while each waiting block's channel
still has a traceback queued or running, so the frame's last block is decoded within the
busy period of the decoder in which it becomes ready.

- Frame control sees the last chip within 88 cycles of that sample (see `Resets`_). The ring
  then drains at most 57 chips at two a slot in 2,320 cycles, and the last value closes its
  block about 20 cycles later, 2,428 cycles in all.
- A busy period begins with no block waiting, so each channel then holds at most 511 values
  in its open block and 57 chips in its ring. In the T cycles of the period it adds at most
  one value per chip period.
- A value costs 4 cycles (8 a step), and a block up to 150 more: 80 for the restore, save
  and pipeline, as in the 2,128 cycles of a full block, and 70 waiting for the traceback
  engine. A channel fills at most three blocks in the period, and each of the other seven
  channels sends one PHR block (272 cycles) at most, since its frames are at least 2,524
  chip periods apart. The work is therefore at most 8 x 568 x 4 + 24 x 150 + 7 x 272 +
  8 x 4 T / 80 = 23,680 + 0.4 T cycles, which bounds T to 39,470 cycles.
- The last traceback then waits for the engine and runs (at most 70 and 67 cycles), and the
  frame end reaches CH_STATUS within 8 cycles.

That is at most about 42,040 core cycles, 526 chip periods (0.53 ms).

Output ring size
~~~~~~~~~~~~~~~~

The 1024x8 macro gives each channel 128 bytes. A channel at RM3 delivers 500 kb/s, or
62.5 kB/s, so its ring fills in 128 / 62.5 kB/s = 2.05 ms. This is how long the MAC can
hold mac_ready low before a frame overflows. The ring is a rate buffer, not a frame buffer,
because a frame can be 2047 octets long. Once mac_ready returns, the port drains 6.7 MB/s
against a fill of 0.5 MB/s for all eight channels.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at our registers, as if the chip's tree were
balanced to ours. The delay outside the block is given by the requirements, and the rest of
the period, less the setup uncertainty, is left for the path inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Period (ns)
     - Outside, max and min (ns)
     - Inside for setup (ns)
   * - smp_i, smp_q, smp_ch, smp_valid
     - clk_smp
     - 62.5
     - input 28, 3
     - 32.6
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hresetn
     - hclk
     - 25
     - input 11, 1
     - 13.25
   * - hrdata, hreadyout, hresp
     - hclk
     - 25
     - output 10, 0
     - 14.25
   * - mac_data, mac_channel, mac_sof, mac_eof, mac_valid, mac_irq
     - hclk
     - 25
     - output 12, 0
     - 12.25
   * - mac_ready
     - hclk
     - 25
     - input 12, 0
     - 12.25
   * - every port in mode shift
     - scan_clk
     - 40
     - input 10 and 1, output 10
     - 28.8

The scan ports carry nothing in mode func, but the kit's scan flops time their scan inputs
in every mode, so in func scan_in and scan_out keep shift's least delays against clk_core
and a quarter of its period (3.125 ns) as their largest.

Every output is driven straight from a register, and no input reaches an output without a
register, so each budget covers one wire and a few gates. Inputs are assumed to be driven
by sky130_fd_sc_hd__buf_2 (clock ports by clkbuf_8), and outputs drive 20 fF. The small
minimum delays of mac_ready (0 ns) and scan_in (1 ns) need hold buffers, which count under
their port-to-clock pair in the hold-buffer report.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The targets are 3.5 ns of insertion at most per tree, 0.6 ns of skew within each domain,
and the mean insertion of the three functional trees within 0.4 ns of each other. In mode
shift scan_clk is a domain of its own that reaches every flop through the three trees, and
it is held to the same insertion and skew. ``scripts/clock_report.tcl`` measures the three
functional trees in mode func and scan_clk in mode shift, at ss, tt and ff, taking each
flop's latency midway between its early and late arrival so that the derates do not count
as skew. ``scripts/hold_report.tcl`` reports hold and hold buffers by launch and capture
pair, in both modes and at the three corners.

The clocks enter at the southwest corner. The farthest sinks are at the east end of the
core, about 1 mm up the west side and 2.9 mm along the central band, and 98.5% of the
clk_core flops sit in the central band (run R15). A clkinv_16 crosses a millimetre of met3
in 0.31 to 0.46 ns at ss, against 0.57 to 0.9 ns for clkbuf_16, so the stages that drive
long wires are clkinv_16, an even number on every path. In sky130hd at ss every stage costs
0.3 to 0.5 ns however short its net, so the tree keeps the depth of the earlier trees, six
cells from the mux to a flop, and bounds what each stage drives instead.

- Trunk. A root inverter beside the mux drives the west side up to the middle of the
  central band (1.08 mm), and a corner inverter drives the spine along the middle of the
  band to its centre (1.5 mm). There four spine inverters, a near and a far one for each
  half, each drive six or seven column inputs. One inverter for a whole half took
  0.58 ns with seven columns and 0.73 ns with seven columns and four outer columns. The
  far west inverter stands on the corner net at the median x of its own columns, which
  that net passes on its way to the centre: at the centre its net ran 0.7 mm back west,
  and the westmost column's taps were the latest of the tree (run R16).
- Columns. The central taps are taken in order of x and split into 14 columns of equal
  count. Each column inverter stands on the spine at the median x of its taps, so that a
  column net stays inside the central band, about 550 um to each side of the spine. The
  taps of the north and south bands and of the gaps are grouped by side and place, at most
  8 taps within 700 um, into outer columns (clkinv_16) that stand on the spine at the
  group's x. An outer net runs about 1 mm through a gap or row end before it spreads along
  its band, 1.7 to 2 mm in all. In the released tree two columns also carried the outer taps, 2.2 and 2.6 mm
  of net, and set the tail.
- Taps and below. Every register sits exactly two cells below its column: a tap
  (clkbuf_16, at most 16 gates and leaves within 300 um, never across a macro row), then a
  clock gate (sdlclkp_4, copies of the netlist's gates grouped by place, at most 8
  registers within 60 um) or a leaf buffer (clkbuf_8, at most 16 ungated sinks within
  120 um). Taps of 24 within 600 um took up to 0.9 ns.
- Balance. Clock buffers (clkbuf_2) at the input of the early taps of each tree, clk_core
  and hclk alike, bring the mean of every tap up to 0.08 ns below the latest tap that needs
  no buffer. The registers below one tap spread up to 0.1 ns, and a count can land 0.06 ns
  past its aim, so the margin keeps the balanced taps' registers near those of the latest
  tap. A buffer adds 0.22 to 0.24 ns at ss by Liberty, but 0.16 to 0.21 ns to the
  registers (the tap behind it then sees a sharp edge in place of the column net's slow
  one), and buffers taken off a column net speed up the taps left on it. The count is
  therefore made in three passes: the first counts at the largest step and stops short,
  the next two top up from the arrivals after it. Steps of 0.2 ns rounded to the nearest
  left taps 0.15 ns past the latest, and the bus taps, which had no balance, set hclk's
  0.40 ns of skew (run R16). Balanced on each tap's latest register instead of its mean,
  the tree's latest register came out 0.03 ns later (run R17).
- Balance after routing. The balance above is set on placement parasitics. Routed, the
  trunk and column stages, which drive long wires, came out 0.05 to 0.15 ns faster than
  their estimates, while the clkbuf_2 chains, which drive almost no wire, did not: the taps
  with the longest chains became the latest and those without one the earliest, and
  clk_core's skew opened from 0.39 ns at the clock stage to 0.70 ns (run R18). The ECO
  therefore balances the taps of clk_core and hclk again on its own extraction of the routed
  database, before any other change (``flow/clock_taps.tcl``). Each tap gains or loses
  whole stages at the tap end of its chain, so that its mean lands nearest a target 0.08 ns
  below the latest tap that has no chain, which cannot be made earlier. A stage counts at
  what such a stage gave on R21's ECO extraction: 0.17 ns taken out of a chain that keeps
  one, 0.22 ns for a chain's last stage, since the tap driver then takes the column net's
  slow edge in place of that stage's, 0.17 ns put in front of a chain and 0.26 ns as a
  first stage. A tap moves only where that brings it at least 0.03 ns nearer its target.
  The balance runs in each of the ECO's first three rounds, each on the extraction of the
  round before: a tap driver that loses its whole chain loads its column net itself, so
  the column's other taps come out later (0.05 to 0.11 ns on column 13 of R21 when 17 of
  its 19 taps lost their last stage), and one balance on expected figures left clk_core's
  latest register 0.05 ns and its earliest 0.14 ns beyond what it expected (R21). A fourth
  round trims: each tap whose latest register at ss is later than 3.40 ns loses a stage,
  and each whose earliest is earlier than 2.90 ns gains one, so that scan_clk, which
  reaches clk_core's flops 0.05 ns later than clk_core does, stays 0.05 ns inside its
  insertion and skew targets. The balance aims at tap means, so a tap's latest register
  stands up to 0.1 ns past the target, and the four taps on the outer_1 net, whose first
  stage takes a 0.92 ns edge, moved by about 0.3 ns a stage (R22). Each round runs in an
  openroad session of its own (``flow/eco.sh``).
- Clock pin slew. Sign-off holds every register and SRAM clock pin to 150 ps at tt. The
  ECO times ss and ff only, so in its first round it takes a pin over 0.24 ns at ss as
  over the limit: on sign-off's extraction of run R19 the slew at the clock pins was 1.65
  to 1.70 times as large at ss as at tt, and 0.24 ns is 150 ps times 1.70 less 6%. The
  driver of such a pin takes the next clock buffer or inverter size, or, where it is an
  sdlclkp_4, the largest clock gate, a copy of the gate beside the far half of its loads.
  In R19 one gate copy with seven registers over 111 um read 150.61 ps at tt and failed
  sign-off.
- hclk. A root buffer drives the south band to its middle, an inverter there drives on to a
  second inverter at the middle of the bus taps, and that drives every bus tap. At the east
  end of the south band that last net spanned 1.7 mm of taps. Below the taps hclk is built
  like clk_core.
- clk_smp reaches only sample_capture. The tree builder grows its tree below its mux, and
  clock buffers (clkbuf_4, not delay cells, so that they track the other trees across
  corners) at the root bring the latest register of clk_smp and of hclk to the nearest step
  of the mean insertion of clk_core at ss, with each tree's mean within 0.30 ns of
  clk_core's. Chains that matched the means exactly put hclk's latest register 0.28 ns past
  clk_core's mean (run R16), and a chain that stopped a step short left clk_smp 0.3 ns
  early, where scan_clk's skew began (run R17). The ECO sets the chains again in each of its
  balance rounds, adding or taking away whole stages, on the figures that its tap balance is
  expected to leave, by a rule of its own: the middle of each tree's flops at ss goes
  nearest the middle of clk_core's flops, with its latest flop no later than clk_core's and
  its mean within 0.30 ns of clk_core's. In mode shift scan_clk drives all three trees, and
  it reaches clk_core's flops 0.05 ns later and clk_smp's 0.05 ns earlier than their own
  clocks do (R21), so the scan skew is then clk_core's skew and that difference; with the
  clock stage's rule, clk_smp's earliest flop stayed 0.18 ns before clk_core's earliest in
  mode shift. A stage on either tree costs no hold buffer: on R21's sign-off extraction at
  ff clk_core's paths into clk_smp had 1.48 ns of hold slack, into hclk 0.249 ns, and hclk's
  inputs 0.425 ns, where a clkbuf_4 stage takes about 0.09 ns. The tree builder does not
  balance gated against free branches: the five free sample-clock registers (the reset
  synchroniser and the sample toggle) sat 0.15 ns before the twenty behind its gates, and
  scan_clk took them as the start of its skew. Clock buffers at the input of each early
  group of registers that share a net bring it to the latest group.
- scan_clk. The port drives the core and bus muxes beside it directly, and a clkbuf_16
  beside the port drives the sample clock's mux, which stands beside sample_capture 1.25 mm
  away. Both nets are kept from repair. In mode func scan_clk is data to the muxes, and the
  flow had given the port an input buffer that repair made a delay cell with 4.5 ns of slew
  (3.5 ns of insertion before the muxes at ss). Beyond the muxes scan_clk takes the three functional trees, so its
  insertion is the latest of the three and its skew the spread of all their flops.

The budget at ss_100C_1v60, on placement parasitics at the clock stage, is:

.. list-table::
   :header-rows: 1

   * - Stage (clk_core)
     - Cell
     - Wire
     - Budget (ns)
     - Arrival (ns)
   * - root mux
     - mux2_8
     - 20 um
     - 0.35
     - 0.35
   * - west trunk
     - clkinv_16
     - 1.08 mm
     - 0.35
     - 0.70
   * - spine to the centre
     - clkinv_16
     - 1.5 mm
     - 0.50
     - 1.20
   * - spine half, near or far
     - clkinv_16
     - up to 1.4 mm (far west: its own columns, about 0.5 mm), 6 or 7 inputs
     - 0.55
     - 1.75
   * - column, or outer column
     - clkinv_16
     - 1.1 mm, or up to 2 mm
     - 0.60, or 0.70
     - 2.35, or 2.45
   * - tap
     - clkbuf_16
     - within 300 um
     - 0.60
     - 3.05
   * - gate or leaf
     - sdlclkp_4 or clkbuf_8
     - within 60 or 120 um
     - 0.50
     - 3.55
   * - balance of the early taps
     - clkbuf_2
     -
     - none past the latest tap
     - 3.55

.. list-table::
   :header-rows: 1

   * - Stage (hclk)
     - Cell
     - Wire
     - Budget (ns)
     - Arrival (ns)
   * - root mux and root chain
     - mux2_8, clkbuf_4
     - 20 um
     - 0.30 and the chain
     -
   * - south band to its middle
     - clkbuf_16
     - 1.5 mm
     - 0.65
     - 0.95
   * - on to the bus taps
     - clkinv_16
     - about 2.35 mm
     - 0.65
     - 1.60
   * - to every bus tap
     - clkinv_16
     - about 1.5 mm, 15 taps
     - 0.60
     - 2.20
   * - tap, then leaf
     - clkbuf_16, clkbuf_8
     - within 300 and 120 um
     - 1.10
     - 3.30
   * - balance of the early bus taps
     - clkbuf_2
     -
     - none past the latest tap
     - 3.30

The clk_core budget reaches 3.55 ns at the latest register on placement parasitics,
over the target, so the tree relies on what routing takes off it. Between the clock stage
and sign-off's extraction of the released tree (runs R15 and R14), routing and the ECO
changed the latest register by -0.25 ns on clk_core, -0.17 ns on hclk and -0.08 ns on
clk_smp, and the skew by +0.03, +0.24 and +0.02 ns. A tree goes on to routing only if, at
ss at the clock stage, its latest register is at most 3.50 ns less that change less
0.05 ns (clk_core 3.70, hclk 3.62, clk_smp 3.53 ns) and its skew at most 0.60 ns less the
change less 0.05 ns (clk_core 0.52, hclk 0.31, clk_smp 0.53 ns). scan_clk, which runs
through all three trees and was not measured in R14, takes clk_core's change (3.70 and
0.52 ns), and the spread of the means must hold at all three corners. The change comes
from one run of the earlier tree, so the first routed run of this tree sets the bar again.

- Spread of the means. Every clk_smp-to-clk_core and clk_core-to-hclk path is a timed
  single-cycle path between trees built apart. At the fast corner the difference of their
  insertions adds straight to the hold requirement, and 0.4 ns between the means plus half
  the 0.6 ns skew on each side is at most 1 ns to repair on a crossing, 1.2 ns with the 5%
  derate on both insertions and the hold uncertainty. At ff a dlygate4sd3_1 gives about
  0.37 ns, so that is four cells on a crossing bit. There are about 550 crossing bits
  (pointers, frame-end queues, status words, samples, toggles and levels), so even four
  cells on each take about 22,000 um2 (10 um2 each), far below the 8% of cell area allowed
  for hold buffers. In mode shift the scan chains hop between the trees as well, and the
  same bound holds for those hops.
- Skew. Domain skew is taken over the flops. The SRAM clock pins are held by the hold and
  setup checks at the macro pins, and the clock report lists their lead. A moved SRAM clock
  pin hangs on a trunk, column or tap net, never on a balance or lead buffer's net (a long
  branch there made one balance buffer the slowest stage of its 100 registers, run R15),
  and takes a clkinv_4 where that net has the other polarity.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

SRAM clock pins are hung on their tree 0.2 to 0.4 ns ahead of the flops that drive them.
This figure rests on the macros' typical-only model and is an estimate. The clock report
lists each SRAM clock pin against the mean arrival of the flops that drive its inputs, but
does not judge the advance, since the hold checks at the macro pins already do.

- Input hold. Every check at a macro pin carries 0.15 ns of extra hold margin on top of the
  0.05 ns hold uncertainty, 0.20 ns in all, at every corner. A clock that arrives 0.2 ns or
  more ahead of the launching flop covers that even with zero clock-to-output delay, and the
  macro's own hold time (-0.056 ns in the typical view) adds to the margin. No hold buffer is
  then needed on the macro inputs, where they would crowd the gaps between the macros.
- Input setup. The constraints restate setup uncertainty at the macro clock pins at the
  largest of the mode (1.875 ns in func), because a pin uncertainty replaces the clock's
  own. The inputs come straight from flops through a buf_8, so the advance of up to 0.4 ns
  and that uncertainty still leave about 10 ns of a 12.5 ns period.
- Read path. The macro gives read data 0.38 to 0.53 ns after the falling edge in its typical
  view. The output register captures at the next rising edge, half a period later. With the
  10% derate for a typical-only view, 0.375 ns of setup uncertainty and the register's setup,
  the path keeps about 5 ns of slack (estimate), and the clock advance adds 0.2 to 0.4 ns
  to it. The hold check of this path is against the rising edge half a period before the
  launch, so it needs no buffer at any corner.

Floorplan
---------

The core is a rectangle, 1.4 wide to 1 high (ORFS's CORE_ASPECT_RATIO is height over width,
0.714), sized for 46% utilisation at the start. We count utilisation as standard cells, taps
and macros over the core, as OpenROAD and signoff do. Taps are inserted after the core
exists, so they are taken as a share s = 0.017 of the area that the macros leave. With cells
C, macros M and target u the core is (C + M (1 - s)) / (u - s). The width is rounded up to
whole sites and the height to whole rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells, planned
     - 600,000
   * - 6 x sky130_sram_2kbyte_1rw1r_32x512_8 (683.10 x 416.54 um)
     - 1,707,243
   * - 1 x sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.50 um)
     - 190,713
   * - 1 x sky130_sram_1kbyte_1rw1r_8x1024_8 (455.30 x 446.46 um)
     - 203,273
   * - core, (0.600 + 2.101 x 0.983) / 0.443 = 6.017 mm2 before rounding
     - 6,025,000 (2903.06 x 2075.36 um)
   * - die, about 10 um of margin on each side
     - 2923.30 x 2097.12 um

These figures are estimates at the planned cell area, and so are the band
heights and gaps below. Sized in the same way from the synthesised netlist, with every flop
counted as the scan flop that replaces it right after the floorplan, 16 lanes gave a core of
about 2973 by 2124 um at 46% after the taps, about 70 um wider and 50 um taller than the
estimate, which widens each gap to about 121 um and the central band to about 1,065 um.

The outline is fixed at that of release 1.2: a core of 2995.06 by 2140.64 um (1.399 to 1)
and a die of 3015.30 by 2162.40 um, set in ``flow/config.mk``. It was sized for 46%, with
the scan flops and taps counted, from the netlist of the frozen RTL. ``flow/hooks/core_size.tcl``
hands it to ORFS and reports the starting utilisation that the netlist reaches on it, so a
change of the RTL moves the utilisation and not the outline.

On the core sized from the estimate, the scan replacement and the placer's port and repair
buffers had added 17 to 18% to the synthesised area and taken utilisation to 48.2%. An
earlier netlist of 100,253 cells, placed there, routed globally without overflow (28% of
met1 used and 3% of met4), but its write-side registers were drawn into the central band,
so their buses reach the write faces through the gaps and the outer bands hold little
beyond the pin buffers. Measured figures are recorded with the runs.

The kit's LEF puts each macro's pins on three faces. In R0, port 0 has its data and mask on
the bottom face and its clock, select, write enable and most address bits on the left face
within 185 um of the bottom. Port 1 has its read data on the top face and most address bits,
its select and (on u_fifo) its clock on the right face. The floorplan script reads the pin
faces from the LEF and works out each orientation from them.

The floorplan has three logic bands and two macro rows, so that every macro face meets logic
or a routing gap.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Height (um, estimate)
     - Contents
   * - south band
     - 111.6 (109.3 under u_fifo)
     - clock root muxes at the west end, write side of the south row, read-address registers
   * - south macro row
     - 416.5 (446.5 at u_fifo)
     - u_cb1, u_di1, u_sv1, u_fifo, west to east, read data facing north
   * - central band
     - 1018.7 (991.1 above u_fifo)
     - all datapath logic, west to east in data-flow order
   * - north macro row
     - 416.5 (397.5 at u_pm)
     - u_cb0, u_di0, u_sv0, u_pm, west to east, read data facing south
   * - north band
     - 112.0
     - write side of the north row, read-address registers

Alternate macros are mirrored, so that each gap serves like pins and the read data always
faces the central band.

.. list-table::
   :header-rows: 1

   * - Column
     - South row
     - North row
     - Gap east of the column serves
   * - 1
     - u_cb1, MY
     - u_cb0, R180
     - port 0 (write) of both macros
   * - 2
     - u_di1, R0
     - u_di0, MX
     - port 1 (read) of both macros
   * - 3
     - u_sv1, MY
     - u_sv0, R180
     - port 0 of both macros
   * - 4
     - u_fifo, R0
     - u_pm, MX
     - port 1 of both, against the east core edge

- The write side of each macro faces an outer band or a write gap, which hold the packing
  registers and address counters. Most read-address bits enter near the outer face, so each
  read port's address register and pin buffers sit in the outer band or the gap beside its
  address pins.
- The traceback reads u_sv0 and u_sv1 at one address, and the read-address pins of both are
  in the gap west of column 3. The FIFO's hclk read pins face the east edge, where mac_if and
  ahb_regs sit.
- Columns share their x positions in both rows. The row ends are 40 um (64.5 um east of
  u_fifo), and the gaps take the rest of the width, (2903.06 - 2 x 40 - 3 x 683.10 -
  479.78) / 3 = 98.0 um, above the minimum of 60 um. Every macro is thus either flush with
  a core edge or at least 14 um from it, since narrower rows get no tap.
- Every gap and row end carries a soft placement blockage over the height of the row, which
  keeps the placer's logic out of the channels and still admits repair buffers. The 172
  SRAM pin buffers are fixed beside their pins before placement, and a 2 um halo keeps
  other cells off the macro faces.
- The face of each macro that carries its data pins lies 1.74 um beyond a multiple of
  6.9 um, the global router's grid, so that the 1.06 um pins sit wholly in the first grid
  cell outside the macro. At 0.8 um the south row's read data pins reached into the
  macro's own grid cells, where the router has no vertical capacity (run R06).
- The central band follows the data from west to east: samples and tracking, correlator
  lanes beside the chip buffers, despreader and deinterleaver, the Viterbi decoder between
  the survivor macros and the path metrics, then CRC, the FIFO write side, and mac_if and
  ahb_regs against the east edge.
- The three clock root muxes are fixed in rows 3, 5 and 7 from the bottom, 9 um from the
  west core edge, beside the clock pins.

``scripts/check_floorplan.py`` holds the placed database to these rules in CI (outline,
utilisation within 2 points of 46%, macro rows, orientation, gaps, blockages, pin regions,
routing layers, taps, grid and scan chains).

Pins
~~~~

Signal pins are on met2 (south edge) and met3 (west and east edges), at least four tracks
apart. Within each region their order follows the placed cells.

.. list-table::
   :header-rows: 1

   * - Edge
     - Position
     - Ports
   * - west
     - y = 20 to 200 um
     - clk_core, clk_smp, hclk, scan_clk, rst_core_n, rst_smp_n
   * - west
     - between the macro rows, 20 um clear of each
     - smp_valid, smp_ch, smp_i, smp_q
   * - east
     - lowest 200 um of the central band
     - MAC byte stream and mac_irq
   * - east
     - rest of the central band
     - hresetn and the AHB-Lite slave
   * - south
     - x = 30 to 400 um
     - scan_mode, scan_en, scan_in, scan_out

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch per net (um)
     - Where
   * - met1
     - rails
     - 0.48
     - 2 rows
     - every row
   * - met4
     - vertical
     - 1.6
     - 54.28
     - over the logic, stopped 2 um short of each macro
   * - met5
     - horizontal
     - 1.6
     - 27.2
     - full width, over the macros too

The met4 pitch is twice the platform's, because signals route on met4 and the straps take
about 8% of its tracks at this pitch. The macros bring vccd1 and vssd1 up on met4 along both
side edges, and each met5 strap that crosses a macro lands on them through via4, so every
macro is joined at both ends of about 15 VDD and 15 VSS straps. The block is fed only where
its straps meet the die edge. A pin covers the last 3.2 um of each met5 strap on the west and
east edges and of each met4 strap on the north and south edges (258 on VDD, 260 on VSS), and
signoff's power sources are those points.

The limit is 2% static drop per rail at the typical corner, 36 mV at 1.8 V. We estimate the
drop with 80 mW for the logic, about twice what 15,000 flops and 25,000 gates switching at
15% draw at 80 MHz, and 3 mW for each macro, 104 mW or 58 mA in all.

- met5. A strap is 2,923 um long and 1.6 um wide at 0.0285 ohm a square, 52 ohm, fed at both
  ends. If all the logic current is drawn in the central band, its 37 straps of each net
  carry 1.2 mA each. A uniformly loaded strap fed at both ends drops I R / 8 at its middle,
  8.0 mV.
- met4. A segment between met5 crossings is at most 13.6 um long and carries about 25 uA, so
  it drops under 0.01 mV.
- met1. A rail segment between met4 straps is 54.28 um long (14 ohm) and carries about
  2.3 uA, so it drops under 0.01 mV.
- Macros. Each draws 1.7 mA through at least 15 via4 pairs of 3 to 5 ohm, under 0.5 mV.

The worst drop is therefore about 9 mV on each rail, 0.5% of 1.8 V, and the 2% would allow
about four times the assumed power. OpenROAD's grid analysis of the first placed netlist
agrees. Fed only from the strap-end pins, with 15% input activity and no clock tree yet (150
mW in its power report), it gave a worst drop of 8.5 mV on VDD and 8.3 mV on VSS. The figure
is an estimate, since it rests on the assumed logic power and on the macros' assumed 3 mW,
and signoff's IR check of the routed block replaces it. The logic's power for that check
comes from the activity of the ``workload`` run. In a hierarchy the drops of the levels add,
so the chip grid that feeds the strap ends budgets its own drop on top of the block's 2%.
