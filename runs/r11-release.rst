R11 Release run: make signoff and make handoff from a clean clone
=================================================================

R11 is the run of release 1.0. It ran ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record
-j 14"`` on a clean clone of main with an empty build folder, started at commit 3bca8e7.
While the flow ran, commits changed files that only later stages read, and the clone took
them before those stages began (each stage hashes the content of its own inputs):

- b26f0a9, flow/eco.tcl: the ECO estimates the nets that its repair makes or changes from
  placement, and may run a third round (taken before the ECO began);
- 6b25461, flow/handoff.tcl: each Liberty model is written before the driving cells are set;
- 44846ad and 6a8c36c, scripts/hold_report.tcl: each session logs its steps, and in mode
  shift the pairs between trees come from each endpoint's worst path;
- 4cfcb0e, 76646b7 and 7382c25, flow/eco.tcl: the fixes found in the ECO below.

Synthesis to detailed routing repeated R10: the same cell count, clock figures at the
clock stage, slack at global route and detailed-route violation counts (R10 ran those
stages at 8 and 10 threads, R11 at 14).

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan
     - 164, 103
     - 84,936 cells after synthesis
   * - global placement, placement
     - 3,245, 470
     -
   * - clock tree
     - 679
     - at ss on placement parasitics: clk_core mean 3.624 ns, largest 4.225 ns, skew 0.874
       ns; hclk 3.567, 3.719, 0.443; clk_smp 3.593, 3.792, 0.277; tree means within 0.057
       ns at ss and 0.113 ns at ff. Setup +0.12 ns and hold +0.04 ns after the stage's
       repair (191 hold buffers); the 16 moved SRAM clock pins' buffers are named
       ``<pin>_own_buffer``
   * - global route
     - 1,136
     - 619 cells moved out of the routing rows at the SRAM faces; no overflow; setup -0.07
       ns (TNS -0.22 ns) and hold +0.05 ns on global-route parasitics after its repair
   * - detailed route
     - 6,122
     - violations 57,656, 33,157, 31,435, 4,450, 448, 161, 19, 14, 14, 0; three antenna
       passes (87, 18 and 3 diodes), each routed to no violation
   * - finishing
     - 641
     -

The ECO
-------

The make target's ECO session (commit b26f0a9's script) ran its first round to the end::

   eco before:
   worst slack max -0.16
   worst slack min 0.00
   tns max -0.48
   u_di0.u_sram/din0[26]                   1.50    2.01   -0.51 (VIOLATED)
   place8093/X                             0.20    0.25   -0.05 (VIOLATED)

- root chains: clk_smp and hclk one clkbuf_4 stage each;
- 42 SRAM data-input nets split at their driver;
- repair_design: 66 slew and 2 capacitance violations, 39 resized, 4 buffers in 67 nets;
  repair_timing: 6 setup endpoints (one resize), 11 hold buffers;
- 99 new or resized cells, 200 nets routed again; the router's violations 1,669, 175, 138, 0;
- antenna passes: 18 nets (38 diodes), 2 nets (13 diodes), 1 net (11 diodes), each routed
  to no violation; check_antennas then found no net;
- after the round, on its own extraction: setup +0.07 ns, hold +0.051 ns, 112 slew misses
  (worst ANTENNA_2460/DIODE at 1.72 ns, on a net from buf_2 place7963 to one sdfxtp_4 and
  five diodes) and 6 capacitance misses (worst place7963/X, 0.22 pF against 0.20 pF).

Against R10's first round, where the new nets had no wire at all in the repair, the worst
slew fell from 3.74 to 1.72 ns and the antenna net is gone.

The second round then stopped at once::

   Error: eco.tcl, 443 invalid command name "NULL"

The first round's split nets still read over 1.2 ns at their SRAM pins, so the split took
them again, with their far buffer as the one other load, and the second far buffer's name
was taken (odb::dbInst_create returned NULL). Since 4cfcb0e a net that drives a far buffer
is not split again, and repair_design takes the slew that is left.

The ECO was not run again from the routed database: at about 50 minutes for its first
round there was no time left for a whole ECO and sign-off. Since 4cfcb0e a round can start
a session of its own from the database that the round before wrote (``ECO_RESUME_ROUND``),
and the later rounds were run so, by hand, with the make target's environment and 14
threads::

   RESULTS_DIR=... REPORTS_DIR=... SRAM_VIEWS=... FLOW_HOME=... ECO_RESUME_ROUND=2 \
     openroad -exit -no_splash -threads 14 flow/eco.tcl

Second round (script of 4cfcb0e, from 7_eco_round_1.odb): repair_design found 16 slew and 1
capacitance violations and resized 6 cells; 12 nets routed again (174, 19, 15, 2, 0); on
its extraction setup +0.07 ns, hold +0.049 ns, 43 slew misses and no capacitance miss. The
worst was u_di1.u_sram/din0[29] at 1.66 ns, on a net from buf_4 place9301 at (1149.5,
690.9) to the pin at (1147.0, 123.4), 567 um away; repair_design had found such nets and
changed none. Its third round was stopped as it began, since 76646b7 adds a repeater for
them: where an SRAM input reads over 1.4 ns after repair_design and its driver is 200 um or
more away, a buf_8 midway takes the net's SRAM pins.

Third and fourth rounds (script of 76646b7, from 7_eco_round_2.odb, one session):

- 15 repeaters, on nets into u_cb1 (3) and u_di1 (12) whose drivers stood 568 to 701 um
  from the pin (the log lines give the slew after the move; 7382c25 logs it from before);
  one hold buffer; 16 new cells, 32 nets routed again (264, 10, 10, 0);
- antenna passes: five of the repeated SRAM inputs of u_di1 broke the rule on their new
  half-nets and got a buf_4 beside the pin (111, 2, 2, 0), then 3 diodes on 2 nets (68, 0),
  then no net;
- after the third round: setup +0.07 ns, hold +0.051 ns, 33 slew misses (worst
  ANTENNA_4004/DIODE at 1.55 ns) and no capacitance miss;
- the fourth round split one more net (net9284, at u_di1.u_sram/din0[7]); repair_design
  found 3 slew and 1 capacitance violations and changed nothing; it ended with the same
  figures;
- fill cells (459,152) once, after the fourth round, then the outputs. The GDS was
  streamed with the make target's klayout command (35 s).

.. list-table::
   :header-rows: 1

   * - After round (ECO's own extraction, ss and ff)
     - Setup (ns)
     - Hold (ns)
     - Slew misses
     - Capacitance misses
     - Antenna nets
   * - R10, round 1 (no wire on new nets)
     - +0.10
     - +0.021
     - 123 (worst 3.74 ns)
     - 5
     - 1
   * - R11, before
     - -0.16
     - 0.00
     - SRAM inputs up to 2.01 ns
     - 1
     - (routed clean)
   * - R11, round 1
     - +0.07
     - +0.051
     - 112 (worst 1.72 ns)
     - 6
     - 0
   * - R11, round 2
     - +0.07
     - +0.049
     - 43 (worst 1.66 ns)
     - 0
     - 0
   * - R11, rounds 3 and 4
     - +0.07
     - +0.051
     - 33 (worst 1.55 ns)
     - 0
     - 0

Sign-off, own checks and hand-off
---------------------------------

With the ECO's database written and streamed, the make targets ran with the ECO taken as
made (``-o eco``)::

   make -o eco signoff SIGNOFF_ARGS="--record -j 12"
   make -o eco handoff
   make -o eco hold-document RUN=R11
   make -o eco integration-tables RUN=R11
   make picture PICTURE_CAPTION="ATYRAU-DEMOD run R11, routed after the ECO"

``make -o eco signoff SIGNOFF_ARGS="--record -j 12"`` (started 17:55; DRC, the last check,
4,628 s)::

   PASS  lock, design, size, bench, structure, equiv, coverage, crossings, placement, grid
   PASS  power, parasitics, slack (36 of 36), corners, ir, gatesim, mutants, lvs (12 of 12)
   PASS  macros, exceptions, constrained, clocks (16 of 16), sdc, rtl, routing, drc (3 of 3), goals
   FAIL  antenna      1 of 2 items passed, 385 s
           fail pending/nets: nothing fails under the pending row atyrau_demod:antenna:nets: remove the row
   OPEN  electrical   15 of 19 items passed, 2556 s
           fail slew/func/ss_100C_1v60: 33 pins over; worst ANTENNA_4004/DIODE 1.548 ns (at most 1.5),
             u_viterbi.u_acs.sv1_wr_data[31]_reg/D 1.548 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst _116265_/Y 55.54 fF (at most 54.94)
           (the same in mode shift)
   SIGNOFF FAIL atyrau_demod (not signed off): 27 passed; failed: antenna; open: electrical

Sign-off's slack by mode and corner (ns): func setup +0.070 at ss, +3.407 at tt, +3.635 at
ff; hold +0.299 at ss, +0.117 at tt, +0.051 at ff; shift setup +16.15 at ss, hold as in
func. Static drop 0.32% (5.70 mV) on VDD and 0.31% (5.66 mV) on VSS, power 114.1 mW at tt
(estimates: the SRAMs at the specified 3 mW each). runs/signoff.csv holds the recorded
figures.

The antenna row was removed from ``signoff/pending`` and the check run again on the same
database from a clone with that change (``signoff run signoff/atyrau_demod.toml --only
antenna --out ...``): ``PASS  antenna  1 of 1 items passed, 275 s``.

The own checks of ``make signoff`` (also run once beside sign-off, as soon as its parasitics
were written)::

   SCAN_SHIFT: PASS 8 chains of 2082 to 2082 flops, 2274 cycles
   XPROP: PASS no unknown control output at 1474 hclk edges after reset
   HOLD: PASS tt hold 0.117 ns, 226 hold buffers 2262 um2 = 0.26% of 881266 um2, spef, propagated
   CLOCK: FAIL 4 targets missed, clk_core skew 0.908 ns at ss_100C_1v60 (insertion 3.990 ns,
          spread 0.085 ns over 3 corners)
   SRAM_PIN_SLEW: PASS worst 0.097 ns at u_pm.u_sram/addr1[7], 173 pins, 0 over 0.10 ns
   UTILIZATION: PASS floorplan 45.9%, final 47.6% of the core

Clock figures at ss (scripts/clock_report.tcl on sign-off's extraction): clk_core mean
3.403 ns, latest 3.990 ns, skew 0.908 ns (0.492 ns at tt); hclk 3.390, 3.555, 0.687;
clk_smp 3.449, 3.473, 0.110; tree means within 0.059 ns at ss, 0.083 ns at tt, 0.085 ns at
ff. Insertion and skew stay in ``signoff/pending`` after three attempts.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (sign-off on the ECO's first round)
     - R11 (sign-off after the ECO)
   * - worst setup, func at ss
     - +0.098 ns
     - +0.070 ns
   * - worst hold at ff, tt, ss
     - +0.021, +0.088, +0.292 ns
     - +0.051, +0.117, +0.299 ns
   * - slew misses at ss
     - 123 pins, worst 3.736 ns
     - 33 pins, worst 1.548 ns
   * - capacitance misses at ss
     - 5, worst 201.8 fF against 81.49 fF
     - 1, 55.54 fF against 54.94 fF
   * - antenna
     - 1 net
     - none
   * - DRC
     - no verdict (still running)
     - passes
   * - clk_core at ss: mean, latest, skew
     - 3.405, 4.042, 0.954 ns
     - 3.403, 3.990, 0.908 ns
   * - hold buffers
     - 224, 0.25% of cell area
     - 226, 0.26% of cell area

Hand-off read-back (``make -o eco handoff``, views in 372 s, 654 s with the read-back)::

   readback: LEF in openroad: 3015.3 by 2162.4 um, 147 signal pins, obstructions on li1 met1 met2 met3 met4 met5 nwell pwell
   readback: GDS in KLayout: bbox 0.000 0.000 3015.300 2162.400 um, 629 cells, 149 labels, SRAM masters sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
   readback: func at ss_100C_1v60 netlist+SPEF+SDC in sta: setup 0.0698 ns, hold 0.2989 ns, 0 SPEF pins of removed cells
   readback: note func at ss_100C_1v60, Liberty model: Warning: There are 3 input ports missing set_input_delay.
   readback: note func at ss_100C_1v60, Liberty model: Warning: There are 3 unconstrained endpoints.
   readback: func at ss_100C_1v60 Liberty model in sta, worst slack against the netlist without derates: inputs setup +0.055, inputs hold -0.054, outputs setup -0.036, outputs hold +0.042 ns
   readback: shift at ss_100C_1v60 netlist+SPEF+SDC in sta: setup 16.1516 ns, hold 0.2989 ns, 0 SPEF pins of removed cells
   readback: note shift at ss_100C_1v60, Liberty model: Warning: There is 1 unconstrained endpoint.
   readback: shift at ss_100C_1v60 Liberty model in sta, worst slack against the netlist without derates: inputs setup +0.058, inputs hold -0.088, outputs setup -0.038, outputs hold +0.045 ns
   readback: func at tt_025C_1v80 netlist+SPEF+SDC in sta: setup 3.4066 ns, hold 0.1172 ns, 0 SPEF pins of removed cells
   readback: note func at tt_025C_1v80, Liberty model: Warning: There are 3 input ports missing set_input_delay.
   readback: note func at tt_025C_1v80, Liberty model: Warning: There are 3 unconstrained endpoints.
   readback: func at tt_025C_1v80 Liberty model in sta, worst slack against the netlist without derates: inputs setup -0.031, inputs hold -0.045, outputs setup -0.025, outputs hold +0.034 ns
   readback: shift at tt_025C_1v80 netlist+SPEF+SDC in sta: setup 17.4155 ns, hold 0.1172 ns, 0 SPEF pins of removed cells
   readback: note shift at tt_025C_1v80, Liberty model: Warning: There is 1 unconstrained endpoint.
   readback: shift at tt_025C_1v80 Liberty model in sta, worst slack against the netlist without derates: inputs setup +0.026, inputs hold -0.026, outputs setup -0.027, outputs hold +0.036 ns
   readback: func at ff_n40C_1v95 netlist+SPEF+SDC in sta: setup 3.6346 ns, hold 0.0509 ns, 0 SPEF pins of removed cells
   readback: note func at ff_n40C_1v95, Liberty model: Warning: There are 3 input ports missing set_input_delay.
   readback: note func at ff_n40C_1v95, Liberty model: Warning: There are 3 unconstrained endpoints.
   readback: func at ff_n40C_1v95 Liberty model in sta, worst slack against the netlist without derates: inputs setup -0.012, inputs hold -0.026, outputs setup -0.021, outputs hold +0.019 ns
   readback: shift at ff_n40C_1v95 netlist+SPEF+SDC in sta: setup 17.9313 ns, hold 0.0509 ns, 0 SPEF pins of removed cells
   readback: note shift at ff_n40C_1v95, Liberty model: Warning: There is 1 unconstrained endpoint.
   readback: shift at ff_n40C_1v95 Liberty model in sta, worst slack against the netlist without derates: inputs setup +0.015, inputs hold -0.016, outputs setup -0.022, outputs hold +0.020 ns
   readback: PASS every view read back

With each Liberty model written before the driving cells are set (6b25461), the models'
worst port slacks lie within 0.09 ns of the netlist timed without derates at every corner
and mode; R10's models, written with the driving cells, read up to 0.18 ns pessimistic for
input setup and 0.10 ns optimistic for output hold at ss.

The hold document (``make -o eco hold-document RUN=R11``, written to
``build/handoff/hold_report.rst``) ran the own hold script on the hand-off SPEF: its worst
hold equals sign-off's in both modes at every corner (+0.299 ns at ss, +0.117 ns at tt,
+0.051 ns at ff), and ``make signoff``'s own checks ended with status 1 on the clock report
alone, as listed above.

.. image:: r11-route.png

Not run on R11: one ``make signoff`` and one ``make handoff`` from a clean checkout of the
release commit (the ECO was resumed by hand after its first round).
