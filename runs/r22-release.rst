R22 Release build of the ECO's clock balance rounds
===================================================

R22 builds the tree of release 1.3 with an ECO that balances the clock taps in three
rounds and trims them in a fourth, from an empty build folder in one clean clone of main,
as the candidate for release 1.4:

- ``make globalroute NUM_CORES=10`` at 62ab91f (synthesis to global routing);
- ``make final NUM_CORES=9`` at 62ab91f (detailed routing and finishing);
- ``make eco NUM_CORES=14`` at 4372df7, whose ECO ran rounds 1 to 3, each in a session of
  its own, and ended after the third;
- round 4 at d68aa28, resumed from the third round's database and parasitics with
  ``flow/eco.sh 14 LOG 4`` (the make target's own script and environment), the make
  target's GDS step by hand, and the eco stamp written with the make target's hash of
  d68aa28's ECO scripts;
- ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j 12"`` and ``make handoff
  NUM_CORES=14`` side by side at d68aa28, then ``make integration-tables RUN=R22``,
  ``make hold-document RUN=R22`` and ``make picture``.

The commits between 62ab91f and 4372df7 and between 4372df7 and d68aa28 change the ECO
scripts and documents only, so every stage up to finishing reported ``inputs unchanged``.
d68aa28 leaves rounds 1 to 3 as 4372df7 runs them, except that its third round hands on to
a fourth instead of placing the fillers and writing the outputs; its round 3 database is
the one written before that decision. A ``make eco`` of d68aa28 from an empty folder runs
the four rounds in one command; that was not run, and the ECO's rounds have not been shown
to repeat exactly (README, Known weaknesses).

Synthesis to routing
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 126
     - 92,053 standard cells and 8 SRAMs, as R21
   * - floorplan
     - 65
     - core 2995.06 by 2140.64 um
   * - global placement, placement
     - 1,794, 307
     -
   * - clock tree
     - 597
     - 306 core taps, 285 balanced towards 3.596 ns, as R21; 39 hold buffers
   * - global routing
     - 711
     - no overflow; setup -0.08 ns and hold +0.03 ns after its repair; 136 diodes
   * - detailed routing and fill
     - 3,444 (9 threads)
     - 0 violations after the second optimisation pass
   * - finishing
     - 359
     -

ECO
---

Rounds 1 to 3 (``make eco``, 4,142 s with the GDS) and round 4 (about 10 minutes), at 14
threads::

   round 1: tap balance of core: 306 taps, target 3.214 ns, 6 stages added, 110 taken out
            hclk root chain +1 stage, clk_smp 0; 3 SRAM clock lead buffers upsized
            305 new or resized cells, 759 nets routed again
            ends with hold 0.032 ns, 1 slew miss
   round 2: tap balance of core: 306 taps, target 3.244 ns, 26 stages added, 6 taken out
            hclk root chain +1 stage, clk_smp 0
            94 new or resized cells, 190 nets
            ends with hold -0.023 ns
   round 3: tap balance of core: 306 taps, target 3.291 ns, 100 stages added, 7 taken out
            116 new or resized cells, 236 nets
            ends with hold 0.053 ns, no slew, capacitance or antenna miss
   round 4: trim of core: 34 taps over 3.400 ns lost a stage, 4 under 2.900 ns gained one
            19 new or resized cells, 72 nets
            ends with hold 0.053 ns, no slew, capacitance or antenna miss

The first round also buffered u_sv1.u_sram/dout1[0] for its capacitance limit and moved
two SRAM pin buffers (buf_12 beside u_cb0.u_sram/addr0[1] and wmask0[2]), as in R21.

What each round's extraction showed, in mode shift at ss (``scripts/clock_paths.tcl`` with
the round's own SPEF):

- After round 3, scan_clk read 3.502 ns of insertion and 0.603 ns of skew: clk_core's flops
  ran from 2.849 ns (u_chip_buffer.cb_wr_addr[8], below core_clock_tap_267) to 3.452 ns
  (u_tracking.state_product[3][13]) in mode func. The third round had raised the target
  to 3.291 ns, since the taps that had lost their chains loaded their column nets and the
  latest tap without a chain came out at 3.371 ns, and it added 100 stages; 34 taps with
  chains of two to four then had their latest register over 3.40 ns. The four taps on the
  outer_1 net (core_clock_tap_264 to 267), whose 1,679 um put a 0.92 ns edge on the first
  stage of each chain, swung with every balance: -0.61 ns for two stages taken out in
  round 1, +0.65 ns for two put back in round 2, and back to 2.86 to 2.92 ns in round 3.
- After round 4, scan_clk read 3.448 ns and 0.391 ns: clk_core's flops from 3.008 to
  3.398 ns, hclk's from 3.112 to 3.348 ns and clk_smp's from 3.135 to 3.327 ns in mode
  func.

A first try of these rounds in one session, on R21's routed database, stopped in the
second round's detailed route (Trials on R21's databases below); every round here ran in
a session of its own and none stopped.

Trials on R21's databases
-------------------------

R21's own figures located the miss. On sign-off's extraction its latest clk_core flop,
u_viterbi.u_acs.metric[246] at 3.466 ns, sat below core_clock_tap_260, one of column 13's
19 taps: the column inverter drives 861 um of net, and the first clkbuf_2 of each tap's
chain took 0.40 ns on a 0.58 ns edge. The ECO's balance had taken one of two stages from
each of those taps, expecting -0.19 ns, and they moved by -0.10 ns. Over all taps, a stage
taken out of a chain that kept one moved its tap by -0.14 to -0.19 ns on average, a chain's
last stage by -0.23 ns (-0.13 to -0.42 ns), a stage put in front of a chain by +0.17 ns and
a first stage by +0.26 ns (+0.19 to +0.38 ns). In mode shift scan_clk reached clk_core's
flops 0.050 ns later, hclk's 0.047 ns later and clk_smp's 0.051 ns earlier than their own
clocks, so the scan skew ran from clk_smp's reset register (2.881 ns) to clk_core's latest.

Three sessions on copies of R21's databases, at 5 and 6 threads:

- A second balance round, resumed from R21's first-round database at 0.19 ns a stage, took
  the last stage from 17 of column 13's taps. The column's wire delay grew from about 0.20
  to 0.25 ns, every tap on it came out 0.05 to 0.11 ns later, and the two taps that kept
  their stage (core_clock_tap_253 and 254, 3.43 ns mean) put clk_core's latest at 3.499 ns.
- A third balance round from that database took those up: on its extraction scan_clk in
  mode shift read 3.471 ns of insertion and 0.590 ns of skew, from
  u_sample_capture.smp_in_reset at 2.881 ns to u_tracking.error_sum[0] at 3.471 ns, and
  hold ended at +0.051 ns. clk_smp's earliest flop now set the skew.
- Three rounds in one session from R21's routed database stopped in the second round's
  detailed route with a segmentation fault in pin access (FlexGCWorker initPA0), after
  that round's tap balance had destroyed 15 stage cells and their nets. The first two
  trials had each run one round in a fresh session.

On R21's sign-off extraction at ff, clk_core's paths into clk_smp had 1.48 ns of hold
slack, those into hclk 0.249 ns and hclk's input ports 0.425 ns, and at ss every path
between the trees had 1.70 ns of setup slack or more, so a clkbuf_4 stage on the small
trees (about 0.09 ns at ff) needs no hold buffer.

Commit 4372df7 put what these showed into the ECO: the stage counts by place and a gain of
0.03 ns before a tap moves (flow/clock_taps.tcl), balance rounds one to three, root chains
that put the middle of clk_smp's and hclk's flops nearest the middle of clk_core's with
their latest flop no later than clk_core's, and one round a session (flow/eco.sh).

Sign-off
--------

2,274 s to its last check (routing; DRC 2,211 s)::

   SIGNOFF PASS atyrau_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.472 ns at ss (u_tracking.work_position[16] into u_farrow_re's slope register;
shift +15.98 ns), hold +0.053 ns at ff, +0.134 ns at tt and +0.393 ns at ss in both modes;
clock-pin slew 136.3 ps at tt; worst electrical slew 0.094 ns at u_sv0.u_sram/addr1[6]; IR
drop 0.35% on VDD and on VSS (estimate); mutants 26 of 30 and 18 of 20, coverage 99.4% of
lines and 98.2% of branches. ``lock`` has nothing to judge since the clone has no lock
beside it.

The project's own checks on sign-off's extraction::

   SCAN_SHIFT: PASS 8 chains of 2147 to 2148 flops, 2340 cycles, every chain delivers its stream after exactly its length
   HOLD: PASS tt hold 0.134 ns, 249 hold buffers 2492 um2 = 0.27% of 934590 um2, spef, propagated
   CLOCK: PASS skew 0.391 ns, insertion 3.398 ns, spread 0.124 ns over 3 corners, scan_clk in mode shift skew 0.391 ns, insertion 3.448 ns
   SRAM_PIN_SLEW: PASS worst 0.093 ns at u_sv0.u_sram/addr1[6], 173 pins, 0 over 0.10 ns
   UTILIZATION: PASS floorplan 46.6% (...), final 48.4% (...)

and the four-state reset check (XPROP) passed. ``make signoff`` exited 0.

.. list-table::
   :header-rows: 1

   * - Tree (ss, sign-off's extraction)
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - R21
   * - clk_core
     - 3.271
     - 3.008
     - 3.398
     - 0.391 (0.232 at tt, 0.153 at ff)
     - 3.466, 0.597
   * - hclk
     - 3.274
     - 3.112
     - 3.348
     - 0.236
     - 3.165, 0.278
   * - clk_smp
     - 3.262
     - 3.135
     - 3.327
     - 0.192
     - 3.123, 0.191
   * - scan_clk (mode shift)
     - 3.321
     - 3.058
     - 3.448
     - 0.391
     - 3.516, 0.635

The clock report repeats the ECO's fourth-round extraction read through
``scripts/clock_paths.tcl`` (clk_core 3.008 to 3.398 ns, scan_clk 3.448 and 0.391 ns).
scan_clk's earliest flop is now clk_core's u_soft_demap.head[1] (3.058 ns in mode shift),
and the sample clock's reset register stands at 3.084 ns.

Hand-off
--------

``make handoff`` built the views from R22's ECO database and read each back (383 s)::

   readback: PASS every view read back

The netlist with SPEF and standalone SDC repeats sign-off's slack at every corner and mode
(func: setup +0.472 ns at ss, hold +0.053 ns at ff). The Liberty models' worst port slacks
lie within 0.13 ns of the netlist timed without derates (0.127 ns optimistic for input
setup in mode func at ss, 0.114 ns in mode shift; within 0.04 ns at tt and ff). ``make
hold-document RUN=R22`` wrote doc/generated/hold_report.rst and ``make
integration-tables RUN=R22`` the other generated tables.

CI
--

``make ci`` passed 11 steps of 11 in 665 s in a clean clone of d68aa28, beside no other run.

Layout
------

.. image:: r22-route-small.png

``make picture`` on 7_eco.odb (full size: r22-route.png).
