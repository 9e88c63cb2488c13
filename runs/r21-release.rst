R21 Release build of the tracking mend
======================================

R21 builds the tree that mends chip tracking through runs of equal chips (commits 4d9708d
and 28b3b93) from an empty build folder, in one clean clone of main, as the candidate for
release 1.3:

- ``make globalroute NUM_CORES=10`` at 28b3b93 (synthesis to global routing);
- ``make eco NUM_CORES=14`` at 28b3b93 (detailed routing, finishing, the ECO);
- ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j 12"``, stopped once its timing
  reports showed an SRAM output over its capacitance limit;
- ``make eco NUM_CORES=14`` at 6aa93c7, whose ECO buffers such outputs, then ``make
  signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j 12"`` and ``make handoff`` at
  6aa93c7, then ``make integration-tables RUN=R21``, ``make hold-document RUN=R21`` and
  ``make picture``.

Every stage up to finishing reported ``inputs unchanged`` in the later commands, since the
commits between change the ECO script, tests and documents only. Two earlier starts were
stopped in global placement: one at 4d9708d, whose sizing hook made a die of 3038.30 by
2178.72 um from the larger netlist (the outline is now fixed in ``flow/config.mk``), and
one at 181e37d, whose halved timing gains the loop check then showed to pull in too slowly
at 40 LSB.

Synthesis to routing
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 111
     - 92,053 standard cells and 8 SRAMs (release 1.2: 84,928)
   * - floorplan
     - 56
     - core 2995.06 by 2140.64 um, 46.6% at the start with taps
   * - global placement, placement
     - 1,801, 294
     - 46.9% (floorplan check), setup +0.73 ns on ideal clocks
   * - clock tree
     - 523
     - 306 core taps, 285 balanced; 39 hold buffers
   * - global routing
     - 637
     - no overflow; setup -0.08 ns and hold +0.03 ns after its repair; 136 diodes
   * - detailed routing and fill
     - 2,492
     - 0 violations after the third optimisation pass (R18: 4,842 s)
   * - finishing
     - 320
     -

The clock report on placement parasitics at ss read clk_core 3.575 ns mean, 3.769 ns
latest and 0.439 ns skew, hclk 3.587 ns latest and scan_clk in mode shift 3.826 ns and
0.546 ns, all above R18's figures (3.466, 3.623 and 0.391 ns for clk_core). The tap
balance followed the latest tap without a chain, core_clock_tap_228 at 3.676 ns: its net
spans 386 um to eleven gate copies and takes 0.646 ns, and its column inverter
(core_clock_column_12, 19 taps over 1,030 um, behind the far east spine driver) 0.710 ns.
So 285 of 306 taps took balance stages towards 3.596 ns::

   tap balance of core: 306 taps, latest 3.676 ns, 285 took buffers, balanced 3.457 to 3.677 ns against 3.596 ns

ECO
---

On the routed extraction the trunk and column stages came out faster, as in R18, and the
ECO's tap balance took 91 stages out and put 7 in::

   eco: tap balance of core: 306 taps, target 3.227 ns, 7 stages added, 91 taken out, expected tap means 3.132 to 3.321 ns
   eco: clk_core expected after the tap balance: mean 3.232 ns, latest 3.416 ns (u_corr_bank.g_lane[3].u_lane.metric[2]_reg/CLK), earliest 3.012 ns (u_soft_demap.head[1]_reg/CLK)

The first ECO (2,245 s) upsized four SRAM clock lead buffers for clock pin slew, changed
345 cells and routed 841 nets again, and ended its rounds with setup +0.46 ns and hold
+0.053 ns at its own extraction but with two pins that it leaves by design::

   u_cb0.u_sram/wmask0[2]                  0.10    0.10   -0.00 (VIOLATED)
   u_sv1.u_sram/dout1[0]                   0.03    0.04   -0.01 (VIOLATED)

Sign-off's ss timing read the output at 39.38 fF against its 27.56 fF limit, and the
project's SRAM pin slew check read the mask pin at 0.101 ns against 0.1 ns. The output net
runs 191 um to a clkbuf_2 and a diode, and the mask pin's buf_8 stood 31 um from the pin
with 42 um of wire, where its neighbours stand 12 to 19 um from theirs. Commit 6aa93c7
gives the ECO a buf_4 beside each SRAM output that the limit report names, and moves the
buffer of any SRAM address or mask pin over 0.095 ns at ss to the pin at the next stronger
size. Tried on the first ECO's database with sign-off's ss extraction, it buffered the one
output and moved the one pin buffer (buf_8 to buf_12).

The second ECO (2,131 s) made the same tap balance and root chain decisions, then::

   eco: buffer at u_sv1.u_sram/dout1[0] for its capacitance limit
   eco: u_cb0.u_wr_addr_buffer.g_buffer\[1\].u_buffer -> sky130_fd_sc_hd__buf_12 beside u_cb0.u_sram/addr0[1], 0.096 ns
   eco: u_cb0.u_wr_mask_buffer.g_buffer\[2\].u_buffer -> sky130_fd_sc_hd__buf_12 beside u_cb0.u_sram/wmask0[2], 0.106 ns
   eco: 348 new or resized cells, 847 nets to route again
   eco: round 1 ends with hold 0.030 ns, 1 slew and 0 capacitance misses, 0 antenna nets
   eco: round 2 ends with hold 0.053 ns, 0 slew and 0 capacitance misses, 0 antenna nets

The first round's slew miss was scan_out[6] at 1.51 ns against 1.50 ns, which the second
round's repair cleared.

Sign-off
--------

2,475 s to its last check (DRC)::

   SIGNOFF PASS atyrau_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.462 ns at ss (u_tracking.work_position[16] into u_farrow_re's slope register;
shift +15.89 ns), hold +0.053 ns at ff, +0.141 ns at tt and +0.401 ns at ss in both modes;
clock-pin slew 134.8 ps at tt; worst electrical slew 0.094 ns at u_pm.u_sram/addr1[7]; IR
drop 0.35% on VDD and on VSS (estimate); mutants 26 of 30 and 18 of 20, coverage 99.4% of
lines and 98.2% of branches. ``lock`` has nothing to judge since the clone has no lock
beside it.

The project's own checks on sign-off's extraction::

   SCAN_SHIFT: PASS 8 chains of 2147 to 2148 flops, 2340 cycles, every chain delivers its stream after exactly its length
   HOLD: PASS tt hold 0.141 ns, 200 hold buffers 2002 um2 = 0.21% of 933577 um2, spef, propagated
   CLOCK: FAIL 2 targets missed, scan_clk skew 0.635 ns at ss_100C_1v60 in mode shift, from u_sample_capture.smp_in_reset_reg/CLK to u_viterbi.u_acs.metric[246]_reg/CLK (skew 0.597 ns, insertion 3.466 ns, spread 0.194 ns over 3 corners, scan_clk in mode shift skew 0.635 ns, insertion 3.516 ns)
   SRAM_PIN_SLEW: PASS worst 0.094 ns at u_pm.u_sram/addr1[7], 173 pins, 0 over 0.10 ns
   UTILIZATION: PASS floorplan 46.6% (...), final 48.4% (...)

and the four-state reset check (XPROP) passed. ``make signoff`` exited non-zero on the clock
report.

.. list-table::
   :header-rows: 1

   * - Tree (ss, sign-off's extraction)
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - R20
   * - clk_core
     - 3.238
     - 2.870
     - 3.466
     - 0.597 (0.325 at tt, 0.211 at ff)
     - 3.381, 0.498
   * - hclk
     - 3.059
     - 2.887
     - 3.165
     - 0.278
     - 3.120, 0.219
   * - clk_smp
     - 3.059
     - 2.932
     - 3.123
     - 0.191
     - 3.090, 0.050
   * - scan_clk (mode shift)
     - 3.281
     - 2.881
     - 3.516
     - 0.635
     - 3.426, 0.498

The ECO expected clk_core's latest register at 3.416 ns and its earliest at 3.012 ns; its
final extraction, like sign-off's, read 3.466 and 2.870 ns, so its one balance round on
expected figures left 0.05 ns at the late end and 0.14 ns at the early end. scan_clk in
mode shift reaches the flops through all three trees, so its latest flop is clk_core's
plus about 0.05 ns and its earliest is the sample clock's reset register; both targets
miss, by 0.016 ns and 0.035 ns, and stand in signoff/pending. A second tap balance on the
ECO's measured extraction, which would take the late taps' excess out, was not tried in
this run.

Hand-off
--------

``make handoff`` built the views from R21's ECO database and read each back (334 s)::

   readback: PASS every view read back

The netlist with SPEF and standalone SDC repeats sign-off's slack at every corner and mode
(func: setup +0.462 ns at ss, hold +0.053 ns at ff). The Liberty models' worst port slacks
lie within 0.13 ns of the netlist timed without derates (0.127 ns optimistic for input
setup in mode func at ss; within 0.04 ns at tt and ff), against 0.08 ns on R20's database.
``make hold-document RUN=R21`` wrote doc/generated/hold_report.rst and ``make
integration-tables RUN=R21`` the other generated tables.

Layout
------

.. image:: r21-route-small.png

``make picture`` on 7_eco.odb (full size: r21-route.png).
