R08 SRAM face cells, and the third clock tree judged at the clock stage
=======================================================================

The flow ran from an empty build of commit 698ae06 (the frozen RTL with the SRAM face cells,
the hold margin on registers that take SRAM read data, and the first form of the third clock
tree), with 8 threads through placement. It stopped twice, and each stop was fixed before
run R09. The clock tree was then judged on R08's placed database by trial runs of the tree
hooks, which is where each idea below was decided. No routing was run on R08.

Detailed placement
------------------

The floorplan fixed 435 SRAM face cells (the driver of every SRAM input pin and the first
register on every output pin, in the rows outside the pin's face) beside 172 pin buffers and
3 clock muxes. Detailed placement then stopped::

   [WARNING DPL-0005] Overlap check failed (26).
    u_cb1.rd_data\[27\]_reg (sky130_fd_sc_hd__sdfxtp_4) overlaps TAP_TAPCELL_ROW_196_1_4621 (sky130_fd_sc_hd__tapvpwrvgnd_1)
    u_sv1.u_sram (sky130_sram_2kbyte_1rw1r_32x512_8) overlaps _132235_ (sky130_fd_sc_hd__buf_8)
   [ERROR DPL-0033] detailed placement checks failed.

The repair inside timing-driven global placement resizes cells where they stand, FIRM ones
included, so 26 face cells grew into a tap, a neighbour or a macro. The FIRM cells are now
released in a hook ahead of detailed placement (``flow/hooks/detail_place.tcl``), which
legalised all 610 of them, the largest move 75 um. On the placed database the worst SRAM
data input had 1.01 ns of slew at ss on placement parasitics (``u_cb0.u_sram/din0[3]``),
against 1.788 ns routed in R07, and no SRAM input broke the 1.5 ns limit.

The clock tree
--------------

The first form built every register two cells below its column (a clkbuf_16 tap, then an
sdlclkp_4 copy of its gate or a clkbuf_8 leaf), with taps of up to 12 drivers on seven
columns of equal width. The clock stage gave 256 taps, 1,172 gates and 512 leaves, and
the registers of each tap at 3.2 to 4.3 ns at ss. The columns in the middle of the band
carried 69 and 74 taps over 1.1 mm, with 1.7 ns of slew at the tap inputs. The stage then
stopped in the SRAM clock-pin moves with ``[ERROR EST-0104] inconsistent parasitics state``,
because pins were timed after earlier pins had been moved. The moves are now made once
every pin is timed.

Each trial built the tree on the placed database, swapped the trunk stages to inverters as
the flow does after the tree, and read every clk_core register's arrival at ss with
placement parasitics and scan_mode held low. Figures are for the registers only.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Taps
     - Median (ns)
     - Largest (ns)
   * - 2
     - 14 columns of equal width, taps of up to 24 drivers
     - 128
     - 3.50
     - 4.31
   * - 3
     - as 4, with clkbuf_16 columns and clkinv_8 taps
     - 187
     - 3.94
     - 4.40
   * - 4
     - gates and leaves within 120 um, taps within 300 um
     - 187
     - 3.78
     - 4.16
   * - 5
     - taps within 600 um
     - 131
     - 3.62
     - 4.00
   * - 6
     - as 5, 10 columns
     - 131
     - 3.76
     - 4.14
   * - 7
     - as 5, taps of up to 32 drivers
     - 74
     - 3.61
     - 4.01
   * - 8
     - as 5, columns of equal tap count at the median x of their taps
     - 131
     - 3.36
     - 3.95
   * - 9
     - as 8, 18 columns
     - 131
     - 3.40
     - 3.94
   * - 10
     - as 8, taps within 400 um
     - 172
     - 3.49
     - 4.05
   * - 11
     - as 8, gates and leaves within 80 um
     - 133
     - 3.39
     - 3.98

Trial 2's slowest branches were a gate group and a leaf that reached across two SRAMs
(0.87 ns in one leaf), which the span limits of trial 4 removed, at the cost of more taps
on each column. Trial 3 moved the heavy inverter inputs from the spine to the columns,
whose nets then slowed instead (1.35 ns of slew at the taps). Equal tap counts per column
(trial 8) gave the best figures and went into the flow. In trial 8 the spine reaches the
columns at 1.75 to 1.92 ns, and the latest registers are the survivor write data at the
north face of u_sv0, whose tap stands 550 um from the spine (tap 0.84 ns, gate 0.58 ns).

Not checked here: hold, routing and every figure after the clock stage, which run R09 gives.
