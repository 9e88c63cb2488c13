R20 Clock pin slew in the ECO, sign-off of release 1.2
======================================================

R20 runs the ECO and sign-off again in R18's clone and build folder, brought to commit
2dc0307, which adds the clock pin slew step to the ECO's first round
(``flow/clock_taps.tcl``; run R19 failed sign-off on the tt clock-pin slew, 150.61 ps at
the seven registers of one clock gate copy):

- ``make eco NUM_CORES=14``: every stage up to finishing reported ``inputs unchanged`` and
  kept R18's result; the ECO ran (2,851 s);
- ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j 12"``, which kept the ECO and ran
  sign-off and the project's own checks;
- then ``make handoff``, ``make hold-document RUN=R20``, ``make integration-tables RUN=R20``
  and ``make picture``.

ECO
---

The tap balance and root chains made the same decisions as in R19 (67 stages taken out,
28 added, one hclk chain stage). The new step, on the routed extraction::

   eco: clock pin slew 0.245 ns below u_di0_u_sram_clk1_lead_4: sky130_fd_sc_hd__clkbuf_1 -> sky130_fd_sc_hd__clkbuf_2
   eco: clock pin slew 0.244 ns below u_pm_u_sram_clk0_lead_2: sky130_fd_sc_hd__clkbuf_1 -> sky130_fd_sc_hd__clkbuf_2
   eco: clock pin slew 0.255 ns below _134835__copy_5: 3 of 7 loads moved to _134835__copy_5_split
   eco: clock pin slew over 0.24 ns at the slow corner: 3 drivers

The round put 282 new or resized cells in place (52 hold buffers), routed 673 nets again,
took two antenna passes (42 and 18 diodes) and ended::

   eco: round 1 ends with hold 0.047 ns, 0 slew and 0 capacitance misses, 0 antenna nets

Sign-off
--------

4,112 s to its last check (DRC)::

   SIGNOFF PASS atyrau_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.369 ns at ss (shift +15.88 ns), hold +0.047 ns at ff, +0.140 ns at tt and
+0.374 ns at ss in both modes; clock-pin slew 139.1 ps at tt (R19: 150.61 ps); worst
electrical slew 0.095 ns at an SRAM mask pin; IR drop 0.34% on VDD and 0.33% on VSS
(estimate). ``lock`` has nothing to judge since the clone has no lock beside it.

The project's own checks on sign-off's extraction::

   SCAN_SHIFT: PASS 8 chains of 2082 to 2082 flops, 2274 cycles, every chain delivers its stream after exactly its length
   HOLD: PASS tt hold 0.140 ns, 94 hold buffers 941 um2 = 0.11% of 885344 um2, spef, propagated
   CLOCK: PASS skew 0.498 ns, insertion 3.381 ns, spread 0.190 ns over 3 corners, scan_clk in mode shift skew 0.498 ns, insertion 3.426 ns
   SRAM_PIN_SLEW: PASS worst 0.095 ns at u_cb0.u_sram/wmask0[2], 173 pins, 0 over 0.10 ns
   UTILIZATION: PASS floorplan 45.9% (...), final 47.7% (...)

and the four-state reset check (XPROP) passed. ``make signoff`` exited 0.

.. list-table::
   :header-rows: 1

   * - Tree (ss, sign-off's extraction)
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - clk_core
     - 3.210
     - 2.883
     - 3.381
     - 0.498 (0.235 at tt, 0.152 at ff)
   * - hclk
     - 3.020
     - 2.901
     - 3.120
     - 0.219
   * - clk_smp
     - 3.057
     - 3.039
     - 3.090
     - 0.050
   * - scan_clk (mode shift)
     - 3.247
     - 2.928
     - 3.426
     - 0.498

The split of the gate copy moved the earliest clk_core register from 2.872 to 2.883 ns
(R19), which took the skew from 0.509 to 0.498 ns.

Hand-off
--------

``make handoff`` built the views from R20's ECO database and read each back (513 s)::

   readback: PASS every view read back

The netlist with SPEF and standalone SDC repeats sign-off's slack at every corner and mode
(func: setup +0.369 ns at ss, hold +0.047 ns at ff), and the Liberty models' worst port
slacks lie within 0.08 ns of the netlist timed without derates. ``make hold-document
RUN=R20`` wrote doc/generated/hold_report.rst and ``make integration-tables RUN=R20`` the
other generated tables.

Layout
------

.. image:: r20-route-small.png

``make picture`` on 7_eco.odb (full size: r20-route.png).
