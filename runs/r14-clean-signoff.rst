R14 make signoff of commit 9cede7a from an empty build folder
==============================================================

R14 ran ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j 12"`` on a clean clone of main
at commit 9cede7a with an empty build folder, and took no later commit: every stage ran on
the files of that commit. ``make handoff`` and ``make picture`` then ran in the same clone
(the views beside sign-off, once the ECO's stamp was written). Commits after 9cede7a change
records and documents only.

Stage by stage
--------------

Synthesis gave R12's netlist, apart from the source paths in its attributes (the clone's
folder name), and floorplan, placement (3,087,993.9 um legalised after the clock stage) and
the clock stage (191 hold buffers) repeated R12. Global routing and its timing repair
repeated R12 too (no overflow, setup -0.07 ns, TNS -0.22 ns, hold +0.05 ns, 23 hold
buffers), and the first antenna iteration put the same 4,311 diodes. From the repair's
second iteration on the run left R12: 296 nets over the rule against 297, 76 jumpers on 51
nets against 82 on 52, then 1,768, 695, 210 and 79 diodes against 1,770, 697, 217 and 78.
The detailed route therefore differs (57,593 violations after the first pass against
57,656) and ends at 0 after its own antenna passes. Why the antenna repair chose
differently on the same inputs at the same thread count is not found; R11 and R12 had
repeated each other through it.

.. list-table::
   :header-rows: 1

   * - Stage
     - R14 time (s)
     - R12 time (s)
   * - synthesis, floorplan
     - 161, 84
     - 205, 122
   * - global placement, placement
     - 3,204, 501
     - 3,014, 539
   * - clock tree
     - 789
     - 695
   * - global route
     - 1,364
     - 1,189
   * - detailed route
     - 5,933
     - 5,243
   * - finishing
     - 667
     - 529
   * - ECO (one session, GDS included)
     - 3,497
     - 2,948

R14's times up to the ECO include another run's ECO and sign-off beside it (R13, on 12 to
14 threads), so they are not a measure of the flow alone.

The ECO
-------

One session of the make target from R14's routed database (script of c4a46a7)::

   eco before:
   worst slack max -0.14
   worst slack min 0.01
   tns max -0.42
   u_di0.u_sram/din0[26]                   1.50    2.00   -0.50 (VIOLATED)

- driver sizes, on the routed database's extraction, slew read against 1.25 ns: 165 cells
  took the next stronger cell of their kind (108 buf_2 to buf_4, 15 buf_4 to buf_6, 11
  nor2_1 to nor2_2, 9 o21ai_0 to o21ai_1 and 22 other cells);
- root chains: clk_smp and hclk one clkbuf_4 stage each;
- 39 SRAM data-input nets split at their driver and 13 repeaters midway on SRAM inputs;
- repair_design: 21 slew violations found on its own estimates, nothing changed;
  repair_timing: no setup endpoint, 7 hold buffers;
- 226 new or resized cells, 520 nets routed again (3,811, 613, 499, 54, 1, 1, 0);
- antenna passes: 13 nets, of which 5 SRAM inputs (u_cb1 din0[3] and [19], u_di1 din0[16],
  [25] and [30]) took a buf_4 beside the pin (76, 0); 11 nets, 23 violations, 60 diodes
  (825, 173, 136, 0); 2 nets, 2 diodes (6, 0); then none;
- after the round, on its own extraction::

     eco after round 1:
     worst slack max 0.16
     worst slack min 0.04
     tns max 0.00
     u_sv0.u_sram/addr1[8]                   0.10    0.10    0.00 (MET)
     _096358_/Y                              0.01    0.01    0.00 (MET)
     eco: round 1 ends with hold 0.042 ns, 0 slew and 0 capacitance misses, 0 antenna nets

Sign-off
--------

``signoff run signoff/atyrau_demod.toml --record -j 12`` from ``make signoff`` (5,423 s to
its last check, DRC, beside the hand-off views for its first 14 minutes)::

   PASS  lock, design, size, bench, structure, coverage, equiv, antenna (1 of 1), placement
   PASS  crossings, grid, power, gatesim, parasitics, electrical (19 of 19), slack (36 of 36)
   PASS  corners, ir, mutants, lvs (12 of 12), exceptions, constrained, clocks (16 of 16)
   PASS  sdc, macros, rtl, routing, drc (3 of 3), goals
   SIGNOFF PASS atyrau_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check has nothing to judge in a run that writes the record: ``--record`` renewed
runs/signoff.csv with R14's figures. Sign-off's slack by mode and corner (ns): func setup
+0.165 at ss, +3.422 at tt, +3.645 at ff; hold +0.301 at ss, +0.118 at tt, +0.042 at ff;
shift setup +16.16 at ss, +17.43 at tt, +17.94 at ff, hold as in func. Electrical: no pin
over a slew, capacitance or fanout limit in either mode at any corner. Antenna: 0 nets over
a rule. Routing: 0 violations, 0 of 90,335 signal nets open, 3,812,139 um of wire, 686,418
vias, nothing above met4. DRC: 236 KLayout rules, 0 violations. Static drop 0.32% (5.70 mV)
on VDD and 0.31% (5.66 mV) on VSS, power 114.1 mW at tt (estimates: the SRAMs at the
specified 3 mW each). Clock-pin slew 139.9 ps at tt. Standard-cell area 881,344 um2 (with
diodes, without fill, taps and decap), utilisation 47.6%. Mutants 26 of 30 over all modules
and 18 of 20 in control (the same six survivors); coverage 99.4% of lines and 98.2% of
branches.

Own checks
----------

``make own-checks`` ran on sign-off's layout and extraction once sign-off's parasitics check
had passed, beside the rest of sign-off; ``make signoff`` runs the same target again after
its verdict::

   SCAN_SHIFT: PASS 8 chains of 2082 to 2082 flops, 2274 cycles, every chain delivers its
     stream after exactly its length
   XPROP: PASS no unknown control output at 1474 hclk edges after reset (RTL elaborated by Yosys)
   HOLD: PASS tt hold 0.118 ns, 221 hold buffers 2212 um2 = 0.25% of 881344 um2, spef, propagated
   CLOCK: FAIL 4 targets missed, clk_core skew 0.903 ns at ss_100C_1v60, from
     u_deinterleaver.row[4]_reg/CLK to u_tracking.state_previous_im[5][3]_reg/CLK (skew 0.903
     ns, insertion 3.978 ns, spread 0.079 ns over 3 corners)
   SRAM_PIN_SLEW: PASS worst 0.095 ns at u_sv0.u_sram/addr1[8], 173 pins, 0 over 0.10 ns
   UTILIZATION: PASS floorplan 45.9%, final 47.6% of the core

Clock figures (scripts/clock_report.tcl on sign-off's extraction): clk_core at ss mean
3.390 ns, latest 3.978 ns, skew 0.903 ns (0.491 ns at tt, 0.326 ns at ff); hclk 3.390,
3.553, 0.683; clk_smp 3.462, 3.485, 0.108; tree means within 0.072 ns at ss, 0.079 ns at tt,
0.076 ns at ff. Insertion and skew stay in ``signoff/pending`` as the project's own rows
after three attempts.

Hand-off
--------

``make handoff`` (845 s, views beside sign-off)::

   readback: func at ss_100C_1v60 netlist+SPEF+SDC in sta: setup 0.1649 ns, hold 0.3007 ns, 0 SPEF pins of removed cells
   readback: func at ss_100C_1v60 Liberty model in sta, worst slack against the netlist without derates: inputs setup +0.055, inputs hold -0.053, outputs setup -0.036, outputs hold +0.042 ns
   readback: shift at ss_100C_1v60 Liberty model in sta, worst slack against the netlist without derates: inputs setup +0.058, inputs hold -0.088, outputs setup -0.038, outputs hold +0.045 ns
   readback: func at ff_n40C_1v95 netlist+SPEF+SDC in sta: setup 3.6445 ns, hold 0.0416 ns, 0 SPEF pins of removed cells
   readback: PASS every view read back

The netlist-and-SPEF sessions equal sign-off's slack; the Liberty models' worst port slacks
lie within 0.09 ns of the netlist timed without derates at every corner and mode.
``make integration-tables RUN=R14`` wrote doc/generated; ``make hold-document`` was not run
on R14 (its document for R13 gives the own hold equal to sign-off's at every corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (on R12's stages)
     - R14 (empty folder)
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed, record not applicable
   * - worst setup, func at ss
     - +0.062 ns
     - +0.165 ns
   * - worst hold at ff, tt, ss
     - +0.051, +0.117, +0.302 ns
     - +0.042, +0.118, +0.301 ns
   * - ECO: upsized, split, repeaters, hold buffers
     - 159, 42, 14, 11
     - 165, 39, 13, 7
   * - ECO antenna passes, diodes
     - 4, 65 (and 2 buffers at SRAM pins)
     - 3, 62 (and 5 buffers at SRAM pins)
   * - standard-cell area
     - 881,459 um2
     - 881,344 um2
   * - clk_core at ss: mean, latest, skew
     - 3.394, 3.970, 0.899 ns
     - 3.390, 3.978, 0.903 ns
   * - hold buffers
     - 225, 0.26% of cell area
     - 221, 0.25% of cell area

.. image:: r14-route.png
