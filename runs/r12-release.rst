R12 Release run: make signoff and make handoff from a clean clone
=================================================================

R12 is the run of release 1.0. It ran ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record
-j 12"`` on a clean clone of main at commit f228678 with an empty build folder. While the
flow ran, commits changed files that only later stages read, and the clone took them
(``git pull --ff-only``, a clean working tree each time) before those stages began; each
stage hashes the content of its own inputs, so the stages before them are the ones a clean
checkout of the last commit builds:

- 8338f5f and 3b0a9ea, flow/eco.tcl: the driver upsizing below, taken before the ECO began;
- b0f9c77, signoff/pending: the electrical rows removed, taken once the ECO's round had
  ended with no slew or capacitance miss on its own extraction and before sign-off began
  (the clone was fast-forwarded by a watcher on the ECO's log, at 23:53).


Stage by stage
--------------

Synthesis to finishing repeated R11 exactly, both at 14 threads: the same 84,936 cells, the
same legalised placement (2,875,464.8 um of wire), the same clock stage (191 hold buffers,
setup +0.12 ns and hold +0.04 ns after its repair), the same global route (no overflow,
setup -0.07 ns, TNS -0.22 ns, 23 hold buffers) and the same detailed-route violation counts
pass by pass (57,656 to 0, then three antenna passes to 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - R12 time (s)
     - R11 time (s)
   * - synthesis, floorplan
     - 205, 122
     - 164, 103
   * - global placement, placement
     - 3,014, 539
     - 3,245, 470
   * - clock tree
     - 695
     - 679
   * - global route
     - 1,189
     - 1,136
   * - detailed route
     - 5,243
     - 6,122
   * - finishing
     - 529
     - 641
   * - ECO (one session, GDS included)
     - 2,948
     - about 50 minutes for round 1; rounds 2 to 4 resumed by hand

The ECO
-------

The make target ran the ECO in one session from the routed database (script of 3b0a9ea).
It ended after its first round, the first whose extraction showed no hold, slew or
capacitance miss::

   eco before:
   worst slack max -0.16
   worst slack min 0.00
   tns max -0.48
   u_di0.u_sram/din0[26]                   1.50    2.01   -0.51 (VIOLATED)
   place8093/X                             0.20    0.25   -0.05 (VIOLATED)

- driver sizes, on the routed database's extraction, slew read against 1.25 ns: 159 cells
  took the next stronger cell of their kind (108 buf_2 to buf_4, 16 buf_4 to buf_6, 11
  nor2_1 to nor2_2, 7 o21ai_0 to o21ai_1 and 17 other cells); a21oi_4 _122994_ has no
  stronger kind and was left;
- root chains: clk_smp and hclk one clkbuf_4 stage each, as in R11;
- 42 SRAM data-input nets split at their driver, and 14 repeaters midway on SRAM inputs
  driven from 568 to 701 um away, in the same round;
- repair_design: 21 slew violations found on its own estimates, nothing changed;
  repair_timing: no setup endpoint, 11 hold buffers;
- 228 new or resized cells, 506 nets routed again (3,738, 565, 373, 10, 6, 6, 0);
- antenna passes: 10 nets, of which 2 SRAM inputs of u_di1 took a buf_4 beside the pin (36,
  0); 10 nets, 40 diodes (856, 80, 54, 0); 2 nets, 14 diodes (145, 13, 10, 0); after the
  third and last pass check_antennas still found one net, cb1_rd_en, at a met4 side-area
  ratio of 6,695 against 4,869 at the input of buf_2 place10578;
- after the round, on its own extraction: setup +0.06 ns, hold +0.051 ns, no slew and no
  capacitance miss (worst slew u_sv0.u_sram/addr1[8] at 0.10 ns against its 0.1 ns limit,
  met); fill cells (459,125) and the outputs.

The round ended on hold, slew and capacitance alone, so the antenna net that its passes
left did not start a second round. Since c4a46a7 a round takes up to five antenna passes and
a net left over an antenna rule starts a further round.

.. list-table::
   :header-rows: 1

   * - After round (ECO's own extraction, ss and ff)
     - Setup (ns)
     - Hold (ns)
     - Slew misses
     - Capacitance misses
     - Antenna nets
   * - R11, round 1
     - +0.07
     - +0.051
     - 112 (worst 1.72 ns)
     - 6
     - 0
   * - R11, rounds 3 and 4 (resumed by hand)
     - +0.07
     - +0.051
     - 33 (worst 1.55 ns)
     - 0
     - 0
   * - R12, round 1
     - +0.06
     - +0.051
     - 0
     - 0
     - 1

A second round on R12's database
--------------------------------

To try the antenna fix (c4a46a7) before a clean run, a second round was resumed by hand
from R12's first-round database, outside the make target and in a folder of its own, with
6 threads::

   RESULTS_DIR=<own folder holding 7_eco_round_1.odb> REPORTS_DIR=... SRAM_VIEWS=... \
     ECO_RESUME_ROUND=2 openroad -exit -no_splash -threads 6 flow/eco.tcl

- driver sizes: 6 buffers (five buf_2 to buf_4, one buf_4 to buf_6); a21oi_4 _122994_
  left again; one more SRAM input net split (net9284) and two repeaters on u_cb1 inputs
  driven from 709 and 717 um away; 9 new or resized cells, 18 nets routed again (189, 7,
  5, 0);
- antenna: one net, 11 diodes in one pass (84, 0), then none;
- on its own extraction: setup +0.06 ns, hold +0.051 ns, no slew or capacitance miss, no
  antenna net: ``eco: round 2 ends with hold 0.051 ns, 0 slew and 0 capacitance misses, 0
  antenna nets``.

Sign-off's antenna check on that database, from a clone of c4a46a7 whose build folder held
it as 7_eco.odb (``signoff run signoff/atyrau_demod.toml --only antenna --out ...``)::

   PASS  antenna      1 of 1 items passed, 279 s
   SIGNOFF PARTIAL atyrau_demod (not signed off): 1 passed; not run: ...

No other check was run on it.

This database is not the release's: the release is R12's one-round database, and a clean
run with c4a46a7 has not been made.

Sign-off, own checks and hand-off
---------------------------------

The make target went on from the ECO to sign-off and the own checks; ``make handoff``,
``make hold-document RUN=R12``, ``make integration-tables RUN=R12`` and ``make picture
PICTURE_CAPTION="ATYRAU-DEMOD run R12, routed after the ECO"`` then ran in the same clone,
each finding the ECO's stamp unchanged.

``make signoff``'s ``signoff run signoff/atyrau_demod.toml --record -j 12`` (4,930 s to its
last check, DRC)::

   PASS  lock, design, size, bench, structure, coverage, equiv, grid, crossings, placement
   PASS  power, parasitics, electrical (19 of 19), corners, slack (36 of 36), ir, macros
   PASS  routing, gatesim, mutants, exceptions, clocks (16 of 16), constrained, sdc, rtl
   PASS  lvs (12 of 12), drc (3 of 3), goals
   FAIL  antenna      0 of 1 items passed, 916 s
           fail nets: 1 nets break an antenna rule: cb1_rd_en on met4 at place10578/A
             (ratio 6695.35, at most 4869.08)
   SIGNOFF FAIL atyrau_demod (not signed off): 28 passed; failed: antenna

Electrical: 0 pins over in each mode at each corner; worst slew u_sv0.u_sram/addr1[8] 0.095
ns at ss (an SRAM address pin, held to 0.1 ns by the specification), worst capacitance at
ss _106783_/Y 7.46 fF against 10.08 fF. Sign-off's slack by mode and corner (ns): func
setup +0.062 at ss, +3.418 at tt, +3.644 at ff; hold +0.302 at ss, +0.117 at tt, +0.051 at
ff; shift setup +16.17 at ss, hold as in func. Static drop 0.32% (5.70 mV) on VDD and 0.31%
(5.66 mV) on VSS, power 114.1 mW at tt (estimates: the SRAMs at the specified 3 mW each).
Standard-cell area 881,432 um2 (with diodes, without fill, taps and decap), utilisation
47.6%. runs/signoff.csv holds the recorded figures.

The own checks of ``make signoff``::

   SCAN_SHIFT: PASS 8 chains of 2082 to 2082 flops, 2274 cycles, every chain delivers its
     stream after exactly its length
   XPROP: PASS no unknown control output at 1474 hclk edges after reset (RTL elaborated by Yosys)
   HOLD: PASS tt hold 0.117 ns, 225 hold buffers 2252 um2 = 0.26% of 881432 um2, spef, propagated
   CLOCK: FAIL 4 targets missed, clk_core skew 0.899 ns at ss_100C_1v60, from
     u_deinterleaver.row[4]_reg/CLK to u_tracking.state_previous_im[5][3]_reg/CLK (skew 0.899
     ns, insertion 3.970 ns, spread 0.084 ns over 3 corners)
   SRAM_PIN_SLEW: PASS worst 0.095 ns at u_sv0.u_sram/addr1[8], 173 pins, 0 over 0.10 ns
   UTILIZATION: PASS floorplan 45.9%, final 47.6% of the core

Clock figures at ss (scripts/clock_report.tcl on sign-off's extraction): clk_core mean
3.394 ns, latest 3.970 ns, skew 0.899 ns (0.487 ns at tt); hclk 3.392, 3.557, 0.687;
clk_smp 3.448, 3.473, 0.110; tree means within 0.056 ns at ss, 0.084 ns at tt, 0.081 ns at
ff. Insertion and skew stay in ``signoff/pending`` after three attempts.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (sign-off after the ECO resumed by hand)
     - R12 (make signoff)
   * - worst setup, func at ss
     - +0.070 ns
     - +0.062 ns
   * - worst hold at ff, tt, ss
     - +0.051, +0.117, +0.299 ns
     - +0.051, +0.117, +0.302 ns
   * - slew misses at ss
     - 33 pins, worst 1.548 ns
     - none
   * - capacitance misses at ss
     - 1, 55.54 fF against 54.94 fF
     - none
   * - antenna
     - none
     - 1 net (cb1_rd_en)
   * - DRC, LVS
     - pass
     - pass
   * - clk_core at ss: mean, latest, skew
     - 3.403, 3.990, 0.908 ns
     - 3.394, 3.970, 0.899 ns
   * - hold buffers
     - 226, 0.26% of cell area
     - 225, 0.26% of cell area

Hand-off read-back (``make handoff``, views in 393 s, 766 s with the read-back)::

   readback: LEF in openroad: 3015.3 by 2162.4 um, 147 signal pins, obstructions on li1 met1 met2 met3 met4 met5 nwell pwell
   readback: GDS in KLayout: bbox 0.000 0.000 3015.300 2162.400 um, 629 cells, 149 labels, SRAM masters sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
   readback: func at ss_100C_1v60 netlist+SPEF+SDC in sta: setup 0.0618 ns, hold 0.3015 ns, 0 SPEF pins of removed cells
   readback: note func at ss_100C_1v60, Liberty model: Warning: There are 3 input ports missing set_input_delay.
   readback: note func at ss_100C_1v60, Liberty model: Warning: There are 3 unconstrained endpoints.
   readback: func at ss_100C_1v60 Liberty model in sta, worst slack against the netlist without derates: inputs setup +0.055, inputs hold -0.054, outputs setup -0.019, outputs hold +0.042 ns
   readback: shift at ss_100C_1v60 netlist+SPEF+SDC in sta: setup 16.1721 ns, hold 0.3015 ns, 0 SPEF pins of removed cells
   readback: note shift at ss_100C_1v60, Liberty model: Warning: There is 1 unconstrained endpoint.
   readback: shift at ss_100C_1v60 Liberty model in sta, worst slack against the netlist without derates: inputs setup +0.058, inputs hold -0.088, outputs setup -0.020, outputs hold +0.045 ns
   readback: func at tt_025C_1v80 netlist+SPEF+SDC in sta: setup 3.4176 ns, hold 0.1174 ns, 0 SPEF pins of removed cells
   readback: note func at tt_025C_1v80, Liberty model: Warning: There are 3 input ports missing set_input_delay.
   readback: note func at tt_025C_1v80, Liberty model: Warning: There are 3 unconstrained endpoints.
   readback: func at tt_025C_1v80 Liberty model in sta, worst slack against the netlist without derates: inputs setup -0.032, inputs hold -0.045, outputs setup -0.015, outputs hold +0.033 ns
   readback: shift at tt_025C_1v80 netlist+SPEF+SDC in sta: setup 17.4304 ns, hold 0.1174 ns, 0 SPEF pins of removed cells
   readback: note shift at tt_025C_1v80, Liberty model: Warning: There is 1 unconstrained endpoint.
   readback: shift at tt_025C_1v80 Liberty model in sta, worst slack against the netlist without derates: inputs setup +0.026, inputs hold -0.026, outputs setup -0.017, outputs hold +0.036 ns
   readback: func at ff_n40C_1v95 netlist+SPEF+SDC in sta: setup 3.6437 ns, hold 0.051 ns, 0 SPEF pins of removed cells
   readback: note func at ff_n40C_1v95, Liberty model: Warning: There are 3 input ports missing set_input_delay.
   readback: note func at ff_n40C_1v95, Liberty model: Warning: There are 3 unconstrained endpoints.
   readback: func at ff_n40C_1v95 Liberty model in sta, worst slack against the netlist without derates: inputs setup -0.012, inputs hold -0.026, outputs setup -0.013, outputs hold +0.019 ns
   readback: shift at ff_n40C_1v95 netlist+SPEF+SDC in sta: setup 17.9413 ns, hold 0.051 ns, 0 SPEF pins of removed cells
   readback: note shift at ff_n40C_1v95, Liberty model: Warning: There is 1 unconstrained endpoint.
   readback: shift at ff_n40C_1v95 Liberty model in sta, worst slack against the netlist without derates: inputs setup +0.015, inputs hold -0.016, outputs setup -0.015, outputs hold +0.020 ns
   readback: PASS every view read back

The models' worst port slacks lie within 0.09 ns of the netlist timed without derates at
every corner and mode, as in R11.

The hold document (``make hold-document RUN=R12``, written to
``build/handoff/hold_report.rst``) ran the own hold script on the hand-off SPEF: its worst
hold equals sign-off's in both modes at every corner (+0.302 ns at ss, +0.117 ns at tt,
+0.051 ns at ff), with 225 hold buffers of 2,252 um2, 0.26% of the 881,432 um2 of standard
cells. The integration tables (``make integration-tables RUN=R12``) were written to
doc/generated.

.. image:: r12-route.png
