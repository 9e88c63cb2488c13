Release 1.3
===========

Release 1.3 of ATYRAU-DEMOD is built from commit 6aa93c7 and judged by run R21
(runs/r21-release.rst): **SIGNOFF PASS**, and every project check passing but the clock
report, which misses scan_clk's insertion and skew in mode shift (signoff/pending), so
``make signoff`` exits 1. It replaces release 1.2 (commit 2dc0307, run R20),
whose chip tracking lost frames whose PSDU is one repeated octet. What changed:

- Tracking (specification, Tracking). Each chip also takes the interpolant at its
  midpoint, one sample before its peak at the same mu. Where the differential detector is
  zero and the phase bends at both ends of the chip's interval, a quarter of the Gardner
  product over that interval is the chip's timing error. Through a run of equal chips every
  chip then steers the loop; before, none did, and the sampling point slid off the chip
  peak at the rate of the period integral's error. The loop gains are those of release 1.2.
- The sample history keeps six samples a channel, and entry 4 reads 0 until it is written.
- The outline is fixed at release 1.2's core in ``flow/config.mk``. The midpoint datapath
  adds about 7,100 cells (92,053 standard cells at synthesis against 84,928), which the
  sizing hook would have turned into a larger die, outside the specification's outline.
- The ECO puts a buffer beside an SRAM output over its capacitance limit, and moves a
  stronger buffer to an SRAM address or mask pin that reads over 0.095 ns at ss.
- Bench: run overflow carries four frames whose PSDU is one repeated octet (0x00 and 0xFF,
  RM2 and RM3, L = 96 and 120), every run's vectors come from the mended model, and the
  weak frames of run errors start where the detection margins and traceback start states
  matter again. The loop check (``tests/unit/tracking/loop_check.py``) adds 3,000 equal
  chips after the preamble on 16 channels and runs in CI.
- Documents: the interface and the specification close twelve gaps and correct two
  statements (collisions, LANES, SFD, search time, AHB transfers, unlisted bits, mac_irq,
  frame start, sample bus, disabled channels, rst_smp_n boundaries, delay to the status).

The model measured, at 20 dB over 32 channels within 80 ppm and 23 kHz, a timing error from
chip 64 of 0.025 chip rms and 0.087 chip largest (release 1.2: 0.025 and 0.090), and over
3,000 equal chips after the preamble 0.025 chip rms and 0.067 chip largest (release 1.2:
0.500, the sampling point lost).

How the release was built
-------------------------

All in one clean clone of main and its build folder, which started empty (run R21):
``make globalroute NUM_CORES=10`` and ``make eco NUM_CORES=14`` at 28b3b93; a first
sign-off, stopped when its timing showed u_sv1.u_sram/dout1[0] over its capacitance limit;
then ``make eco NUM_CORES=14``, ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j 12"``
and ``make handoff`` at 6aa93c7, whose stages up to finishing reported ``inputs
unchanged``, and ``make hold-document RUN=R21``, ``make integration-tables RUN=R21`` and
``make picture``. Commits after 6aa93c7 change documents and records only.

Sign-off verdict
----------------

**SIGNOFF PASS** (``make signoff``, run R21): all 28 checks pass in both modes at ss, tt and
ff, among them slack (setup +0.462 ns at ss, hold +0.053 ns at ff, +0.141 ns at tt, +0.401
ns at ss), electrical (worst slew 0.094 ns at an SRAM address pin), clocks (clock-pin slew
134.8 ps at tt), antenna, DRC (236 rules), LVS, routing, parasitics, IR drop (0.35%,
estimate), the logic checks, gate-level simulation, mutants (26 of 30, 18 of 20) and
coverage. The project's own checks pass but one: scan shift, four-state reset, hold (200
hold buffers, 0.21% of cell area), SRAM pin slew (0.094 ns) and utilization (48.4%) pass,
and the clock report misses scan_clk in mode shift.

Clock insertion and skew
------------------------

``scripts/clock_report.tcl`` on sign-off's extraction, run R21, at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - Release 1.2 (latest, skew)
   * - clk_core
     - 3.238
     - 3.466
     - 0.597 (0.325 at tt, 0.211 at ff)
     - 3.381, 0.498
   * - hclk
     - 3.059
     - 3.165
     - 0.278
     - 3.120, 0.219
   * - clk_smp
     - 3.059
     - 3.123
     - 0.191
     - 3.090, 0.050
   * - scan_clk (mode shift)
     - 3.281
     - 3.516, over 3.5
     - 0.635, over 0.6
     - 3.426, 0.498

The means lie within 0.194 ns at each corner. Targets: 3.5 ns of insertion, 0.6 ns of
skew, means within 0.4 ns. The ECO balances the taps once, on figures it expects from its
extraction of the routed database, and here the late end came out 0.05 ns and the early
end 0.14 ns beyond what it expected (runs/r21-release.rst).

Hand-off views
--------------

``make handoff`` builds the views from R21's ECO database in ``build/handoff``, one session
for each corner and mode, and reads each back with its consumer. On R21's database every
view read back (334 s): the netlist repeats sign-off's slack at every corner and mode, and
the models' worst port slacks lie within 0.13 ns of the netlist timed without derates. The
hold report by domain pair and corner is doc/generated/hold_report.rst, and the integration
notes' generated tables come from R21's database. Figures of paths into or out of an SRAM,
IR drop and power rest on the macros' typical-only model and are estimates.

Open items
----------

``signoff/pending`` lists scan_clk_insertion (3.516 ns) and scan_clk_skew (0.635 ns) in
mode shift. Known weaknesses are listed in the README.

Building it
-----------

``git checkout 6aa93c7``, then ``make signoff NUM_CORES=14 SIGNOFF_ARGS="-j 12"`` with an
empty build folder. Releases 1.1 and 1.2 are built the same way from commits 9cede7a and
2dc0307.
