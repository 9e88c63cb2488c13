R19 Tap balance on the routed extraction, sign-off and release 1.2
===================================================================

R19 takes R18's stages up to finishing and runs the ECO again with the tap balance on its
own extraction (commit 2c1d29a, ``flow/clock_taps.tcl``), then sign-off, the hand-off views
and the hold report. It ran in R18's clone and build folder, brought to 2c1d29a:

- ``make eco NUM_CORES=14``: every stage up to finishing reported ``inputs unchanged`` and
  kept R18's result, since each stamp hashes the content of its own inputs, and the ECO ran
  (2,999 s);
- ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j 12"``, which kept every stage
  through the ECO and ran sign-off and the project's own checks;
- ``make handoff NUM_CORES=14`` beside it, then ``make hold-document RUN=R19``, ``make
  integration-tables RUN=R19`` and ``make picture PICTURE_CAPTION="run R19"``.

The stage inputs of synthesis to finishing are the same files at 2c1d29a as at the commits
that built them in R18 (92864b1 for synthesis to placement, 589eb85 for the clock tree to
finishing); the commits between change the ECO, the hold report's output path and documents
only. So R19 is what a single ``make signoff`` of 2c1d29a gives on a machine that repeats
R18's route, but it is not one run from an empty folder: runs repeat exactly only up to
global routing (README, Known weaknesses), and a clean build would route differently from
the antenna repair after global routing on.

The tap balance in the ECO
--------------------------

R18's routed tree had clk_core at 3.58 ns latest and 0.70 ns skew on the ECO's extraction,
because the clock stage set the tap balance on placement estimates (runs/r18-release.rst).
The ECO now balances the taps again on its extraction of the routed database before any
other change: whole clkbuf_2 stages at the tap end of each chain, counted at 0.19 ns a
stage, aimed 0.08 ns below the latest tap without a chain. On R18's routed extraction::

   eco: tap balance of core: 289 taps, target 3.205 ns, 28 stages added, 67 taken out, expected tap means 3.111 to 3.300 ns
   eco: tap balance of bus: 13 taps, target 2.822 ns, 0 stages added, 0 taken out, expected tap means 2.778 to 2.902 ns
   eco: clk_core expected after the tap balance: mean 3.215 ns, latest 3.476 ns (scan_lockup_7_1399/GATE_N), earliest 2.978 ns (u_di0.rd_data[9]_reg/CLK)
   eco: hclk root chain changed by 1 stages

The ECO's figures take each pin at its active edge, so the latest expected clk_core pin is
a lockup latch's falling edge; the clock report takes the rising edge at every pin. The
same decisions were first made in a session of their own on R18's 6_final.odb and its
routed extraction, without routing, to see the counts and the expected figures before the
ECO ran.

The round then repaired as before (134 drivers upsized for slew or capacitance, 19 SRAM
pins buffered for their antenna rule, 44 SRAM input nets split at their driver and 17
repeated midway, 52 hold buffers; before the round, setup +0.43 ns and hold -0.01 ns), put
279 new or resized cells in place and routed 664 nets again.
Two antenna passes put in 45 and 18 diodes, and the round ended::

   eco: round 1 ends with hold 0.051 ns, 0 slew and 0 capacitance misses, 0 antenna nets

with setup +0.37 ns on its own extraction and 0 route violations.

Against the taps' means before the ECO, the stages taken out moved their taps by -0.188 ns
on average (-0.149 to -0.342 ns) and the two double removals by -0.355 ns; the stages added
moved theirs by +0.140 ns (+0.075 to +0.201 ns), less than the count assumed, because the
first stage in front of a tap that had none sees the column net's slow edge and sharpens
the tap's. Taps left alone moved by -0.002 ns on average. The core taps' means now lie
within 2.986 to 3.301 ns.

Clock report on the ECO's extraction
------------------------------------

``scripts/clock_report.tcl`` on 7_eco.odb with the ECO's own extraction (its round-1 SPEF at
ss and ff, and a tt extraction of 7_eco.odb by flow/extract_session.tcl) gave ``CLOCK:
PASS``:

.. list-table::
   :header-rows: 1

   * - Tree (ss)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - R18 (latest, skew)
   * - clk_core
     - 3.210
     - 3.381
     - 0.509 (0.242 at tt, 0.157 at ff)
     - 3.579, 0.701
   * - hclk
     - 3.018
     - 3.118
     - 0.219
     - 3.130, 0.221
   * - clk_smp
     - 3.057
     - 3.090
     - 0.051
     - 3.090, 0.050
   * - scan_clk (mode shift)
     - 3.247
     - 3.426
     - 0.509
     - 3.624, 0.701

The spread of the means is 0.192 ns at worst (ss). clk_core's earliest register is
u_out_fifo.ram_wr_addr[3]_reg (2.872 ns), its latest u_corr_bank.g_lane[7].u_lane.metric[11]_reg
(3.381 ns). ``scripts/clock_paths.tcl`` and ``scripts/clock_diagnosis.py`` on the ss SPEF::

   clk_core: 15950 flops, mean 3.210, earliest 2.872, latest 3.381, skew 0.509 ns
     2.8-2.9       1
     2.9-3.0      41
     3.0-3.1     435
     3.1-3.2    6409
     3.2-3.3    8057
     3.3-3.4    1007

against R18's 126 flops above 3.4 ns and 87 below 3.0 ns. The diagnosis counts the ECO's
added stages as "other", since their names are not the clock stage's.

Sign-off
--------

``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j 12"`` (3,712 s to its last check,
DRC): **SIGNOFF FAIL**, 27 checks pass and one fails::

   FAIL  clocks       14 of 16 items passed, 1982 s
           fail slew/func/tt_025C_1v80: 150.61 ps (at most 150), u_tracking.state_previous_re[1][4]_reg/CLK; 7 of 16658 pins over
           fail slew/shift/tt_025C_1v80: 150.61 ps (at most 150), u_tracking.state_previous_re[1][4]_reg/CLK; 7 of 16658 pins over

The seven pins are the registers of one clock gate copy, _134835__copy_5 (sdlclkp_4, 111 um
of net), which read 0.2556 ns at ss on the same extraction; the next drivers were two
SRAM clock lead buffers (clkbuf_1) at 148 ps at tt and 0.244 ns at ss, and clock gates at
139 ps. Release 1.1's worst was 140 ps. The ECO times ss and ff only and did not see it.
Everything else passed: setup +0.369 ns at ss, hold +0.051 ns at ff, +0.141 ns at tt and
+0.374 ns at ss in both modes; electrical (worst slew 0.095 ns at an SRAM mask pin), antenna,
DRC (236 rules), LVS, routing, parasitics, IR drop (0.34%), port skew, the logic checks,
gate-level simulation, mutants and coverage. The project's own checks all passed on
sign-off's extraction, among them the clock report with the same figures as on the ECO's
extraction (``CLOCK: PASS skew 0.509 ns, insertion 3.381 ns, spread 0.192 ns over 3
corners, scan_clk in mode shift skew 0.509 ns, insertion 3.426 ns``), hold (tt +0.141 ns,
94 hold buffers, 0.11% of cell area), scan shift, four-state reset, SRAM pin slew (0.095 ns)
and utilization (47.7%). ``make handoff`` read every view back (570 s).

Commit 2dc0307 gives the ECO a clock pin slew step, and run R20 (runs/r20-release.rst)
runs the ECO and sign-off again.

Layout
------

.. image:: r19-route-small.png

``make picture`` on 7_eco.odb (full size: r19-route.png): routed metal, the macros, the
clock trunk (543 nets, all routed) and its 305 taps.
