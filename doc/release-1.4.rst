Release 1.4
===========

Release 1.4 of ATYRAU-DEMOD is built from commit d68aa28 and judged by run R22
(runs/r22-release.rst): **SIGNOFF PASS**, and every project check passing, the clock
report among them, so ``make signoff`` exits 0. It replaces release 1.3 (commit 6aa93c7,
run R21), whose clock report missed scan_clk's insertion and skew in mode shift. The RTL,
the constraints and the locked testbench are those of release 1.3. What changed, in the
ECO only (specification, Clock insertion and skew):

- Tap balance in three rounds. The ECO balances the taps of the trunk trees in each of its
  first three rounds, each on the extraction of the round before, where release 1.3
  balanced them once on the figures its extraction led it to expect. A stage counts at
  what such a stage gave on R21's extraction by its place in the chain (0.17 ns taken out
  of a chain that keeps one, 0.22 ns for a chain's last stage, 0.17 ns put in front of a
  chain, 0.26 ns as a first stage), in place of 0.19 ns for every stage, and a tap moves
  only where that brings it at least 0.03 ns nearer its target.
- Trim. A fourth round takes a stage from each tap whose latest register at ss is later
  than 3.40 ns and puts one in front of each tap whose earliest is earlier than 2.90 ns.
- Root chains. The chains at the roots of clk_smp and hclk put the middle of each tree's
  flops nearest the middle of clk_core's, with its latest flop no later than clk_core's, so
  that in mode shift, where scan_clk drives all three trees, the sample clock's reset
  register no longer sets the scan skew. In R22 hclk's chain gained two stages in the ECO
  and clk_smp's none (release 1.3: one and minus one).
- Sessions. Each round runs in an openroad session of its own (``flow/eco.sh``): three
  rounds in one session stopped the detailed router with a segmentation fault after a
  second round's tap balance had destroyed stage cells.

How the release was built
-------------------------

In one clean clone of main whose build folder started empty (run R22):
``make globalroute NUM_CORES=10`` and ``make final NUM_CORES=9`` at 62ab91f; ``make eco
NUM_CORES=14`` at 4372df7, which ran rounds 1 to 3; at d68aa28 the fourth round, resumed
from the third round's database with ``flow/eco.sh 14 LOG 4``, the make target's GDS step
and its eco stamp by hand; then ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j 12"``
and ``make handoff NUM_CORES=14`` side by side, ``make integration-tables RUN=R22``, ``make
hold-document RUN=R22`` and ``make picture``, all at d68aa28, whose stages up to finishing
reported ``inputs unchanged``. A ``make eco`` of d68aa28 from an empty folder runs the four
rounds in one command; it was not run (runs/r22-release.rst). Commits after d68aa28 change
documents and records only.

Sign-off verdict
----------------

**SIGNOFF PASS** (``make signoff``, run R22): all 28 checks pass in both modes at ss, tt and
ff, among them slack (setup +0.472 ns at ss, hold +0.053 ns at ff, +0.134 ns at tt, +0.393
ns at ss), electrical (worst slew 0.094 ns at an SRAM address pin), clocks (clock-pin slew
136.3 ps at tt), antenna, DRC (236 rules), LVS, routing, parasitics, IR drop (0.35%,
estimate), the logic checks, gate-level simulation, mutants (26 of 30, 18 of 20) and
coverage (99.4% of lines, 98.2% of branches). The project's own checks all pass: scan
shift, four-state reset, hold (249 hold buffers, 0.27% of cell area), the clock report,
SRAM pin slew (0.093 ns) and utilization (48.4%).

Clock insertion and skew
------------------------

``scripts/clock_report.tcl`` on sign-off's extraction, run R22, at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - Release 1.3 (latest, skew)
   * - clk_core
     - 3.271
     - 3.398
     - 0.391 (0.232 at tt, 0.153 at ff)
     - 3.466, 0.597
   * - hclk
     - 3.274
     - 3.348
     - 0.236
     - 3.165, 0.278
   * - clk_smp
     - 3.262
     - 3.327
     - 0.192
     - 3.123, 0.191
   * - scan_clk (mode shift)
     - 3.321
     - 3.448
     - 0.391 (0.296 at tt, 0.207 at ff)
     - 3.516, 0.635 (missed)

The means lie within 0.124 ns at each corner (0.012 ns at ss). Targets: 3.5 ns of
insertion, 0.6 ns of skew, means within 0.4 ns.

Hand-off views
--------------

``make handoff`` builds the views from R22's ECO database in ``build/handoff``, one session
for each corner and mode, and reads each back with its consumer. On R22's database every
view read back (383 s): the netlist repeats sign-off's slack at every corner and mode, and
the models' worst port slacks lie within 0.13 ns of the netlist timed without derates. The
hold report by domain pair and corner is doc/generated/hold_report.rst, and the integration
notes' generated tables come from R22's database; hclk now reaches its registers 0.2 ns
later than in release 1.3 (mean 3.274 ns at ss against 3.059 ns). Figures of paths into or
out of an SRAM, IR drop and power rest on the macros' typical-only model and are estimates.

Open items
----------

``signoff/pending`` is empty. Known weaknesses are listed in the README, among them the
hand-run fourth ECO round of R22.

Building it
-----------

``git checkout d68aa28``, then ``make signoff NUM_CORES=14 SIGNOFF_ARGS="-j 12"`` with an
empty build folder. Releases 1.1, 1.2 and 1.3 are built the same way from commits 9cede7a,
2dc0307 and 6aa93c7.
