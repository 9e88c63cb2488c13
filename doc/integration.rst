ATYRAU-DEMOD integration notes
==============================

ATYRAU-DEMOD is delivered as one flat hard block, ``atyrau_demod``, in sky130hd with eight
SRAM macros inside. It has one supply pair, four clock inputs, three resets, the sample bus
from the front end on the west edge, and the AHB-Lite slave and the MAC byte stream on the
east edge. The outline is a rectangle of 3015.76 by 2162.40 um (a core of 2995.52 by
2140.64 um with about 10 um of margin), sized from the synthesised netlist of the frozen
RTL. The function, ports and
registers are in the specification and the interface description.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Position
     - Ports
     - Clock
   * - west
     - y = 20 to 200 um
     - clk_core, clk_smp, hclk, scan_clk, rst_core_n, rst_smp_n
     -
   * - west
     - between the two macro rows, 20 um clear of each
     - smp_valid, smp_ch[2:0], smp_i[7:0], smp_q[7:0]
     - clk_smp
   * - east
     - lowest 200 um of the central band
     - mac_valid, mac_ready, mac_sof, mac_eof, mac_channel[2:0], mac_data[7:0], mac_irq
     - hclk
   * - east
     - above the MAC ports, up to the north macro row
     - hresetn, hsel, htrans[1:0], hwrite, hsize[2:0], hready, haddr[11:0], hwdata[31:0],
       hreadyout, hresp, hrdata[31:0]
     - hclk
   * - south
     - x = 30 to 400 um
     - scan_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - scan_clk
   * - all four
     - ends of the met4 and met5 straps
     - VDD, VSS
     -

Signal pins are on met3 on the west and east edges and on met2 on the south edge, at least
four tracks apart. The block uses met1 to met4 for its signals and met4 and met5 for its
grid, so the chip routes no signal over it.

Clocks
------

The block divides no clock. clk_smp and hclk come in on their own ports, generated outside
from clk_core and edge-aligned with it at the source.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
     - Setup uncertainty in the constraints
   * - clk_core
     - 80 MHz
     - main clock
     - 0.375 ns
   * - clk_smp
     - 16 MHz
     - clk_core/5, rising edges aligned with clk_core
     - 1.875 ns
   * - hclk
     - 40 MHz
     - clk_core/2, rising edges aligned with clk_core
     - 0.75 ns
   * - scan_clk
     - 25 MHz
     - from a test pad, asynchronous, used only in mode shift
     - 1.2 ns

Every crossing between clk_smp, clk_core and hclk inside the block is a timed single-cycle
path without a synchroniser, so the three clocks must keep this relation whenever the block
is out of reset. Hold uncertainty is 50 ps on every clock. The chip's clock jitter must fit
within these figures.

Port timing counts from the mean clock arrival at our registers, as if the chip's tree were
balanced to ours. The chip must therefore deliver each clock to our pin early by our
insertion delay, so that its own registers on the other side of each port are clocked at
our mean arrival. The targets are 3.5 ns of insertion at most per tree at every corner, the
three functional trees within 0.4 ns of each other, and 0.6 ns of skew within each tree.
The functional trees' figures below come from ``scripts/clock_report.tcl`` on the
signed-off database, and the scan_clk figures from the timing of mode shift at sign-off.

.. list-table::
   :header-rows: 1

   * - Tree (mean insertion at registers)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core
     - measured at sign-off
     - measured at sign-off
     - measured at sign-off
   * - clk_smp
     - measured at sign-off
     - measured at sign-off
     - measured at sign-off
   * - hclk
     - measured at sign-off
     - measured at sign-off
     - measured at sign-off
   * - scan_clk, mode shift
     - measured at sign-off
     - measured at sign-off
     - measured at sign-off

The port budgets, the delays that the chip may use outside the block, are listed in the
specification under Port budgets and are set in the constraints. Inputs are timed as if
driven by sky130_fd_sc_hd__buf_2 (clock inputs by clkbuf_8), and outputs as if loaded by
20 fF. A stronger driver or a smaller load is fine. A weaker driver or a larger load needs
a buffer on the chip side. Every output leaves straight from a register, and no input
reaches an output without a register.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - scan_mode, scan_en
     - Clocks timed
   * - func
     - constraints/func.sdc
     - both low
     - clk_core, clk_smp, hclk
   * - shift
     - constraints/shift.sdc
     - both high
     - scan_clk on all three trees

scan_mode and scan_en are static. In mode shift the mux at the root of each functional tree
selects scan_clk, the reset synchronisers are bypassed and the SRAM chip selects are held
off, so shifting never writes a macro. The eight chains are of equal length (within one
flop), from scan_in[n] to scan_out[n]. Every port, the resets included, is held to 1 to 10
ns of input delay and 10 ns of output delay against scan_clk in this mode. There is no
capture mode, because the requirements name none, so the chip's test program can shift the
chains but cannot capture through the block.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
   * - rst_core_n
     - asynchronous, at any time
     - asynchronous, synchronised inside on clk_core
   * - rst_smp_n
     - asynchronous, at any time
     - asynchronous, synchronised inside on clk_smp
   * - hresetn
     - asynchronous, at any time
     - synchronous to hclk, by the AHB fabric

Each reset may be asserted alone, and the specification states what each one does. Every
assertion is taken through a two-flop synchroniser, so a reset must stay low across at least
three rising edges of its own clock to take effect. The core leaves reset on the eighth
clk_core edge after rst_core_n rises.

The release of hresetn is not synchronised inside, because a synchroniser would drop the
first transfers after reset while answering OKAY. The fabric must therefore release it on an
hclk edge, within the AHB input budget, and recovery and removal are timed against hclk like
the other AHB inputs. A transfer in the first cycle after hresetn rises is taken. While
hresetn is low no transfer is taken, because hresetn itself gates the address phase while
its assertion passes the synchroniser. hresetn must stay high for at least two hclk cycles
between a release and the next assertion.

No port accepts a transfer while the logic behind it is in reset. Samples are ignored while
the sample or core side is in reset, the slave takes no transfer while hresetn is low and
holds hreadyout high from the third hclk edge after hresetn falls, and mac_valid stays low
while the hclk side is in reset. The front end
may keep the sample bus running through a reset.

Power
-----

The block has one supply pair, VDD and VSS, at 1.8 V. Its grid has met1 rails, met4 straps
over the logic and met5 straps over the whole core. The pins are the last 3.2 um of each
strap where it meets the edge: met4 straps (54.28 um pitch per net) on the north and south
edges, and met5 straps (27.2 um pitch per net) on the west and east edges, 258 pins on VDD
and 260 on VSS. The chip grid must reach these pins on all four edges. The macros'
vccd1 and vssd1 are joined to VDD and VSS inside the block and have no pins of their own.

In a hierarchy the IR-drop limit is shared out between the levels, because their drops add.
The block's share is its own 2% of static drop per rail at the typical corner, measured
from its edge pins to its cells and macros, with each macro counted at 3 mW. The chip grid
must budget its own drop to the block's pins on top of that. The block's own drop is
estimated at about 9 mV (0.5%) for an assumed 104 mW, until sign-off measures it.

Hand-off views
--------------

The block is handed off as these views of the routed database:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed block with the SRAM macros merged
   * - LEF
     - the abstract: outline, pins, supply pins and routing blockages
   * - Liberty
     - timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written in a
       session of its own corner
   * - netlist
     - the routed Verilog netlist with scan inserted
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints/func.sdc and constraints/shift.sdc

The macros come with a typical Liberty view only. Their timing inside the block is derated
by 10%, and every SRAM pin has 0.15 ns of extra hold margin, but the slow and fast views of
the block still rest on that typical model, so their figures on paths through a macro are
estimates.
