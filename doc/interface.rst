ATYRAU-DEMOD interface
======================

The block has four clock inputs, three resets, the sample bus from the front end, an
AHB-Lite register slave, the MAC byte stream and eight scan chains. This document gives
what is seen at the ports and in the registers, fully enough to verify from.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Function
   * - clk_core
     - in
     -
     - 80 MHz core clock
   * - clk_smp
     - in
     -
     - 16 MHz sample clock, clk_core/5, rising edges aligned with clk_core
   * - hclk
     - in
     -
     - 40 MHz bus clock, clk_core/2, rising edges aligned with clk_core
   * - scan_clk
     - in
     -
     - 25 MHz shift clock from a test pad, used only in mode shift
   * - rst_core_n
     - in
     - async
     - core reset, active low
   * - rst_smp_n
     - in
     - async
     - sample-side reset, active low
   * - hresetn
     - in
     - hclk
     - bus reset, active low, asserted at any time, released synchronously to hclk
   * - smp_i[7:0], smp_q[7:0]
     - in
     - clk_smp
     - sample, signed two's complement
   * - smp_ch[2:0]
     - in
     - clk_smp
     - channel tag of the sample
   * - smp_valid
     - in
     - clk_smp
     - the sample bus holds a sample in this cycle
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     - hclk
     - AHB-Lite slave inputs
   * - hrdata[31:0], hreadyout, hresp
     - out
     - hclk
     - AHB-Lite slave outputs
   * - mac_data[7:0]
     - out
     - hclk
     - decoded byte
   * - mac_channel[2:0]
     - out
     - hclk
     - channel of the byte
   * - mac_sof, mac_eof
     - out
     - hclk
     - first byte of a frame, closing transfer of a frame
   * - mac_valid
     - out
     - hclk
     - a transfer is offered
   * - mac_ready
     - in
     - hclk
     - the MAC takes the transfer
   * - mac_irq
     - out
     - hclk
     - interrupt, active high level
   * - scan_mode, scan_en
     - in
     - static
     - both high in mode shift, both low in mode func
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - scan_clk
     - chain inputs and outputs

Sample bus
----------

The front end sends one sample per clk_smp cycle with smp_valid high, with channel tags
0, 1, ..., 7 in rotation, so every channel receives 2 Msample/s, two samples per chip.
A sample is taken at the rising edge of clk_smp. smp_valid may be low while no channel is
receiving a frame, for example before the front end starts. Inside a frame every sample
must arrive. Samples are ignored while either the sample side or the core is in reset.

MAC byte stream
---------------

mac_if serves the channels that hold data in round-robin order, one byte per transfer.
A transfer completes at a rising edge of hclk with mac_valid and mac_ready both high.
While mac_valid is high and mac_ready is low, mac_data, mac_channel, mac_sof and mac_eof
hold. Bytes of one channel arrive in order, and bytes of different channels interleave.

A frame starts with a transfer whose mac_sof is high and closes with exactly one transfer
whose mac_eof is high (both on a one-byte frame). For a frame delivered whole the closing
transfer carries the frame's last byte, which is the second FCS octet. For a frame that is
aborted after its first byte (overflow or reset) the closing transfer is an extra transfer
with mac_data 0x00 that is not part of the frame, and the channel's status reads OVERFLOW
or ABORTED. A frame aborted before its first byte sends nothing. A frame whose PHR fails
sends nothing and reports PHR_ERROR.

When a byte meets a full ring, the rest of that frame is dropped, the frame is closed after
the bytes already stored, and its status reads OVERFLOW even when its FCS checks. Other
channels are not affected. mac_valid stays low while the hclk domain is in reset.

AHB-Lite slave
--------------

The slave decodes a 4 KB window (haddr[11:0]). Single 32-bit word accesses (hsize = 2,
haddr[1:0] = 0) complete with zero wait states and OKAY. NONSEQ and SEQ transfers are
taken alike. Any other size, or a misaligned address, gets a two-cycle ERROR: hreadyout low
with hresp high in the first cycle, hreadyout and hresp high in the second, and the access
has no effect. IDLE and BUSY transfers get OKAY and do nothing. Unmapped addresses read 0
and ignore writes, with OKAY. While hresetn is low the slave accepts no transfer and holds
hreadyout high. A transfer in the first cycle after hresetn rises is accepted.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x41545944
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x000000FF
     - [7:0] channel enable. A channel whose bit is 0 starts no new search pass. A pass
       already running, and the refine, SFD wait and frame that follow from it, complete.
   * - 0x008
     - IRQ_STATUS
     - R/W1C
     - 0
     - [7:0] a frame ended on channel c
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [7:0] enables bit c of IRQ_STATUS onto mac_irq
   * - 0x010 + 4c
     - CH_STATUS[c]
     - RO
     - 0
     - [31] valid, [30:28] result, [27:26] rate mode, [25:18] switch depth, [10:0] PHR length
   * - 0x030 + 4c
     - CH_QUALITY[c]
     - RO
     - 0
     - [29:16] carrier frequency (signed), [13:0] link quality

Bits that the table does not list read 0, and writes to them are ignored.

mac_irq follows IRQ_STATUS AND IRQ_ENABLE one hclk cycle later. CH_STATUS[c] holds the
last frame end of channel c. Its result codes are listed below. The switch depth is the
number of chips held in the channel's chip ring when the rate mode reached the despreader,
saturating at 255. The requirements bound it below 256.

CH_QUALITY[c] describes the same frame as CH_STATUS[c] and is loaded in the same cycle. The
link quality is the SFD correlation, 32 times the mean on-rail chip amplitude in the
despreader's units (about 2,500 for a sample amplitude of 80 LSB). The carrier frequency is
the channel's carrier loop frequency that derotated the frame's last PHR chip, in units of
2^-18 turn per chip (3.81 Hz at 1 Mchip/s, a sender above the nominal carrier reads
positive). Both fields read 0 for a frame aborted by rst_core_n or hresetn. Their values for
a given sample stream are those of the reference model (model/receiver.py), bit for bit.
Software that needs both registers of one frame reads CH_STATUS, CH_QUALITY and CH_STATUS
again, and repeats when the two status reads differ.

.. list-table::
   :header-rows: 1

   * - Code
     - Result
   * - 1
     - GOOD, the FCS checks
   * - 2
     - FCS_ERROR
   * - 3
     - PHR_ERROR, the HCS fails or the length is below 3
   * - 4
     - OVERFLOW, the output ring was full
   * - 5
     - ABORTED by a reset

A reset of the sample side alone (rst_smp_n) ends every frame that is still on the air. A
frame ends with one status at most, and every field of CH_STATUS and CH_QUALITY then comes
from that frame. What a frame reports depends on which of its chips had been received when
rst_smp_n fell. A chip is received with the last sample of its pulse, the newest of the four
samples that interpolate it. Take E as the first clk_smp edge after rst_smp_n falls. A chip
whose last sample is taken 73 core cycles (about one chip period) or more before E counts as
received, and one whose last sample is taken at the second clk_smp edge after E or later
counts as not received. When the last PHR chip or the last chip of a frame falls in between,
either of the two rows on its sides may be seen.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Frame at the reset
     - CH_STATUS and CH_QUALITY
     - MAC port
   * - before its SFD, or inside its PHR (last PHR chip not yet received)
     - no status, both registers keep the previous frame's values
     - nothing
   * - after its last PHR chip, waiting for its rate mode (at most 57 chip periods)
     - ABORTED with the rate mode and length of its header and a switch depth of 0, or
       PHR_ERROR when the header fails. CH_QUALITY holds the frame's own values. The status
       is posted at most 57 chip periods after the last PHR chip
     - nothing
   * - in its payload
     - ABORTED with its own rate mode, length, switch depth and CH_QUALITY
     - the bytes already delivered, if any, then a close transfer
   * - last chip already received
     - completes normally
     - the whole frame

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A frame end sets a bit of IRQ_STATUS in the cycle that a W1C write clears it
     - the bit stays set
   * - CH_STATUS or CH_QUALITY is read in the cycle it is updated
     - the read returns the old value, the new one is seen from the next cycle
   * - A write to ID, CH_STATUS or CH_QUALITY
     - ignored, OKAY
   * - CTRL clears a channel's bit during a frame
     - the frame completes, no new search starts
   * - rst_smp_n ends a frame in the cycles around its header result
     - one status, ABORTED (PHR_ERROR when the header fails), whichever comes first
   * - Two channels hold data for the MAC
     - round-robin, one byte each in turn

Collisions at one register, ring or reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the cases where the bus, the core and the MAC reach the same register or ring
in one cycle, and where one domain is reset while the others run. Each row gives what is
seen at the ports and registers. A row that says the order is free means that either
outcome may be seen and software must accept both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A read of CTRL, IRQ_STATUS or IRQ_ENABLE whose address phase falls in the data
       phase of a write to the same register
     - the read returns the register's value after the write (for IRQ_STATUS, with the
       bits written as 1 cleared and any bit set in that cycle set)
   * - A read of IRQ_STATUS whose address phase falls in the hclk cycle in which a frame
       end sets a bit
     - the read already returns the new bit
   * - The status of a frame and the last byte of that frame at the MAC port
     - the order is free. With mac_ready low the status and its IRQ_STATUS bit can arrive
       before the frame's last byte leaves the port, so the interrupt never marks the end
       of the byte stream. The transfer with mac_eof high does
   * - mac_ready low while the core keeps writing a channel
     - the channel's ring holds 128 bytes, counting the byte held at the port. The byte
       that finds the ring full ends the frame as for a full ring above (OVERFLOW, a close
       transfer after the stored bytes), and later frames of that channel are dropped
       whole with OVERFLOW until the ring has room and fewer than two frame ends wait.
       Other channels fill and overflow on their own
   * - A byte reaches a full ring in the core cycle that begins at the hclk edge on
       which the MAC takes a byte of the same channel
     - the place that the transfer frees is seen by the core one core cycle later, so the
       byte still finds the ring full and its frame overflows
   * - rst_smp_n alone
     - smp_valid is ignored during the reset, and the first sample taken is the one at
       the fourth clk_smp edge after rst_smp_n rises. No sample is taken twice or
       invented. The bus and the MAC port keep working, and frames on the air end as the
       specification's Resets section states
   * - rst_core_n alone
     - the bus keeps working and the registers keep their values. Every frame in flight is
       aborted. A channel whose frame is open at the MAC port, or whose first byte waits
       there, reads ABORTED. Other aborted frames end without a status. An open frame at the
       MAC port is closed by a close transfer, which can go out during the reset. A byte
       already held at the port stays valid until the MAC takes it
   * - hresetn alone
     - no transfer is taken while hresetn is low, and a transfer in the first cycle after
       it rises is taken. mac_valid is low during the reset and a held transfer is dropped.
       After release every channel whose frame was open at the MAC port first gets a close
       transfer, and its CH_STATUS reads ABORTED. Samples keep being received through the
       reset, and the frames that the core aborts are those the specification's Resets
       section lists
