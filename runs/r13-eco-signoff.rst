R13 ECO and sign-off of commit 9cede7a on R12's routed stages
==============================================================

R13 ran ``make signoff NUM_CORES=14 SIGNOFF_ARGS="-j 12"`` in a clone of commit 9cede7a
whose build folder held a copy of R12's stages up to finishing (``cp -a`` of R12's flow,
stamps, SRAM views and fill layers). Every stage from synthesis to finishing found the hash
of its inputs unchanged and kept R12's result (``synth: inputs unchanged, kept
1_synth.odb`` to ``final: inputs unchanged, kept 6_final.gds``), since none of the commits
after f228678 changes a file that those stages read. The ECO ran again because flow/eco.tcl
had changed (c4a46a7: up to five antenna passes a round, and a further round while a net
breaks an antenna rule), and sign-off because signoff/pending had (9cede7a: the antenna row
removed). ``make handoff``, ``make hold-document RUN=R13``, ``make integration-tables
RUN=R13`` and ``make picture`` then ran in the same clone.

R13 is not a run from an empty build folder: its stages before the ECO are R12's, which R12
built from a clean clone of f228678 at the same 14 threads. Run R14 builds commit 9cede7a
from an empty folder; its global-route antenna repair already left R12's (296 nets against
297 at its second iteration), so it is not a repeat of R13.

The ECO
-------

One session of the make target from R12's routed database, 3,684 s with the GDS (beside
another run's global placement and clock stage). Its one round repeated R12's first round
up to the third antenna pass: 159 drivers took the next stronger cell of their kind
(a21oi_4 _122994_ left, having none), clk_smp and hclk one clkbuf_4 root stage each, 42
SRAM data-input nets split at their driver and 14 repeaters midway, repair_design found 21
slew violations on its own estimates and changed nothing, repair_timing inserted 11 hold
buffers, and 228 new or resized cells and 506 nets were routed again. The antenna passes::

   pass 1: 10 nets; 2 SRAM inputs of u_di1 take a buf_4 beside the pin   route 36, 0
   pass 2: 23 violations on 10 nets, 40 diodes                           route 856, 80, 54, 0
   pass 3: 3 violations on 2 nets, 14 diodes                             route 145, 13, 10, 0
   pass 4: 1 violation (cb1_rd_en), 11 diodes                             route 78, 0
   check_antennas: Found 0 net violations.
   eco after round 1: worst slack max 0.06, worst slack min 0.05, tns max 0.00
   eco: round 1 ends with hold 0.051 ns, 0 slew and 0 capacitance misses, 0 antenna nets

R12's script stopped after the third pass and left cb1_rd_en at a met4 side-area ratio of
6,695.35 against 4,869.08; the fourth pass put 11 diodes on it. Worst slew on the ECO's own
extraction u_sv0.u_sram/addr1[8] at 0.10 ns against its 0.1 ns limit (met), worst
capacitance _106783_/Y, met. Fill cells 459,130.

Sign-off
--------

``signoff run signoff/atyrau_demod.toml -j 12`` from ``make signoff`` (4,954 s to its last
check, DRC)::

   PASS  lock, design, size, bench, structure, coverage, equiv, crossings, placement
   PASS  antenna      1 of 1 items passed, 702 s
   PASS  grid, power, electrical (19 of 19), parasitics, slack (36 of 36), corners
   PASS  lvs (12 of 12), exceptions, constrained, clocks (16 of 16), sdc, mutants, gatesim
   PASS  macros, ir, routing, rtl, drc (3 of 3), goals, record (19 of 19)
   SIGNOFF PASS atyrau_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's slack by mode and corner (ns): func setup +0.062 at ss, +3.418 at tt, +3.644 at
ff; hold +0.302 at ss, +0.117 at tt, +0.051 at ff; shift setup +16.17 at ss, +17.43 at tt,
+17.94 at ff, hold as in func. Electrical: no pin over a slew, capacitance or fanout limit in
either mode at any corner. Routing 0 violations, 3,813,591 um of wire, 686,214 vias, nothing
above met4. Static drop 0.32% (5.70 mV) on VDD, power 114.1 mW at tt (estimates: the SRAMs at
the specified 3 mW each). Standard-cell area 881,459 um2 (with diodes, without fill, taps
and decap), utilisation 47.6%. Mutants 26 of 30 over all modules and 18 of 20 in control;
coverage 99.4% of lines and 98.2% of branches. The figures lie within 2% of
runs/signoff.csv (R12's record), which sign-off's record check compares.

The own checks of ``make signoff``::

   SCAN_SHIFT: PASS 8 chains of 2082 to 2082 flops, 2274 cycles, every chain delivers its
     stream after exactly its length
   XPROP: PASS no unknown control output at 1474 hclk edges after reset (RTL elaborated by Yosys)
   HOLD: PASS tt hold 0.117 ns, 225 hold buffers 2252 um2 = 0.26% of 881459 um2, spef, propagated
   CLOCK: FAIL 4 targets missed, clk_core skew 0.899 ns at ss_100C_1v60, from
     u_deinterleaver.row[4]_reg/CLK to u_tracking.state_previous_im[5][3]_reg/CLK (skew 0.899
     ns, insertion 3.970 ns, spread 0.084 ns over 3 corners)
   SRAM_PIN_SLEW: PASS worst 0.095 ns at u_sv0.u_sram/addr1[8], 173 pins, 0 over 0.10 ns
   UTILIZATION: PASS floorplan 45.9%, final 47.6% of the core

The clock report's table equals R12's at every corner (the ECO's antenna diodes sit on a
data net): clk_core at ss mean 3.394 ns, latest 3.970 ns, skew 0.899 ns (0.487 ns at tt);
hclk 3.392, 3.557, 0.687; clk_smp 3.448, 3.473, 0.110; tree means within 0.056 ns at ss.
Insertion and skew stay in ``signoff/pending`` as the project's own rows after three
attempts; ``make signoff`` exits 1 on them (``EXIT 2`` from make).

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (make signoff)
     - R13 (make signoff on R12's stages)
   * - verdict
     - SIGNOFF FAIL, 28 passed, antenna failed
     - SIGNOFF PASS, 30 passed
   * - antenna
     - 1 net (cb1_rd_en, 6,695.35 against 4,869.08)
     - none
   * - antenna diodes placed by the ECO
     - 54 in three passes
     - 65 in four passes
   * - worst setup, func at ss
     - +0.062 ns
     - +0.062 ns
   * - worst hold at ff, tt, ss
     - +0.051, +0.117, +0.302 ns
     - +0.051, +0.117, +0.302 ns
   * - standard-cell area
     - 881,432 um2
     - 881,459 um2
   * - clk_core at ss: mean, latest, skew
     - 3.394, 3.970, 0.899 ns
     - 3.394, 3.970, 0.899 ns
   * - hold buffers
     - 225, 0.26% of cell area
     - 225, 0.26% of cell area

Hand-off
--------

``make handoff`` built the views from R13's ECO database (views in 359 s, 707 s with the
read-back). Every ``readback:`` line equals R12's (runs/r12-release.rst), ending in
``readback: PASS every view read back``: func at ss setup 0.0618 ns and hold 0.3015 ns, at
ff hold 0.051 ns, no SPEF pin of a removed cell, and the Liberty models' worst port slacks
within 0.09 ns of the netlist timed without derates at every corner and mode.

.. image:: r13-route.png
