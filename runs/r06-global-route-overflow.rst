R06 Full flow to global route, and the second clock-tree attempt
================================================================

The flow ran from an empty build of commit f7b2442 (LANES = 16, 85,517 cells and
2,769,563 um2 with macros at synthesis) through placement, the tree and global routing,
with 8 threads. Placement took 1,964 s in global placement and 347 s after it, the tree
521 s. Setup at ss after the tree and its repair was +0.73 ns (placement parasitics), and
the repair added 338 hold buffers.

.. image:: r06-clock-tree.png
   :width: 600

Global routing
--------------

Global routing ended with 13 edges over capacity, and the stock incremental route that
follows the power recovery stopped the stage::

  met2            995414        189073           18.99%             0 /  1 /  9
  met3            802638         94405           11.76%             1 /  0 /  3
  met4            540834         18548            3.43%             0 /  1 /  1
  Total          3221046        503964           15.65%             1 /  2 / 13
  [ERROR GRT-0116] Global routing finished with congestion.

Every edge lies in the grid row from 538.2 to 545.1 um, just above the top face of u_sv1,
on the survivor SRAM's read data nets (sv1_rd_data, u_sv1.macro_rd_data) or on nets that
cross them. Most read ``capacity:0 usage:1``. The macros' top faces stood 0.8 um above a
line of the 6.9 um routing grid, so each 1.06 um read data pin (537.94 to 539.0 um) reached
0.26 um into the macro's own grid row, which has no vertical capacity. Two trials on the
same tree did not clear it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
   * - 30 congestion iterations, adjustments 0.30 / 0.20 / 0.10 / 0.10
     - 13
   * - 100 congestion iterations
     - 11
   * - adjustments 0.15 / 0.05 on met1 and met2
     - 7

The fix places the data face of each macro 1.74 um beyond a grid line, so that the pins lie
wholly in the first grid row outside the macro (commit 0c094c7). That is where the north
row's bottom faces already stood, and no edge overflowed there. The floorplan check now
holds each data face to that offset, and its fault test changes the setting to see it fail.

Clock tree
----------

The tree of this run is the R04 b3 structure. At ss the worst clk_core branch spends
2.82 ns in the trunk before its first tap, because each clkbuf_16 stage drives about a
millimetre of wire at 0.4 to 0.5 ns of slew::

  u_core_clock_mux.u_mux/X          mux2_8     0.258
  core_clock_root_buffer/X          clkbuf_16  0.437
  core_clock_corner_buffer/X        clkbuf_16  0.671
  core_clock_spine_east_buffer/X    clkbuf_16  0.722
  core_clock_column_3_buffer/X      clkbuf_16  0.729
  core_clock_gates_3_1_buffer/X     clkbuf_16  0.947   (41 gates, 0.83 ns slew)
  _136139_/GCLK                     sdlclkp_1  0.543
  clkbuf_0__067504_/X               clkbuf_16  0.447
  clkbuf_3_6_0__067504_/X           clkbuf_16  0.393

Chains of twelve cells with a load of 0.215 fF/um of met3 between them, timed with
OpenSTA at ss_100C_1v60, gave the cost of a millimetre:

.. list-table::
   :header-rows: 1

   * - Cell
     - 400 um stages
     - 1,000 um stages
   * - clkbuf_16
     - 0.89 ns
     - 0.57 ns
   * - clkinv_16
     - 0.46 ns
     - 0.34 ns
   * - buf_16
     - 0.78 ns
     - 0.51 ns

This is the second attempt on the 3.5 ns insertion target: the trunk stages that drive long
wires become clkinv_16 (four on every clk_core path, two on hclk). The flow splits each
clock inverter to one load before it builds the tree, which in the first trial (a) cloned
the spine inverter eleven times, so the hook now swaps the stages after the tree (b). Two
more trials changed the gate taps.

.. list-table::
   :header-rows: 1

   * - clk_core at ss (ns)
     - R06 (buffers)
     - a: inverters before the tree, gates of 24 flops
     - b: inverters after the tree
     - c: b, gate taps twice as dense
     - d: c, gate copies of 64 flops
     - e: c, gate copies of 24 flops
   * - mean insertion
     - 4.88
     - 4.60
     - 4.02
     - 3.84
     - 3.80
     - 3.78
   * - largest insertion
     - 5.47
     - 5.20
     - 4.59
     - 4.58
     - 4.58
     - 5.05
   * - skew
     - 0.97
     - 0.92
     - 1.00
     - 1.21
     - 1.21
     - 1.62
   * - spread of the three means, slow / fast
     - 0.10 / 0.14
     - 0.08 / 0.41
     - 0.15 / 0.16
     - 0.28 / 0.16
     - 0.31 / 0.16
     - 0.33 / 0.16
   * - hold buffers after the tree
     - 338
     - 329
     - 228
     - 222
     - 207
     - 84

Trial b is taken (commit ae3488c). In c and d the latest branch moved to a gate of the
survivor write data, whose tree is three levels deep, so the largest insertion stayed at
4.58 ns while the early branches got earlier and the skew grew. In e the many small gate
copies loaded the gate taps, and the latest branch reached 5.05 ns. The target is still missed
by about 1.1 ns: the trunk reaches its columns at about 2.1 ns, and a gate tap, a gate and
two levels below it add 1.9 to 2.4 ns.

Not done in this run: detailed routing and sign-off, which follow on the new floorplan.
