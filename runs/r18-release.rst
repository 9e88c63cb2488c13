R18 Release build of the R17 clock tree
=======================================

R18 builds the clock tree of run R17 through every stage to sign-off, as the candidate for
release 1.2. It ran in one clean clone of main with an empty build folder:

- ``make place NUM_CORES=10`` at commit 92864b1 (synthesis, floorplan, global placement in
  2,488 s, placement in 534 s);
- ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j 12"`` after the clone was brought to
  c38f1fc, the R17 clock hooks. The clock stage ran (1,209 s), and global routing stopped in
  its antenna repair;
- the same command again after the clone was brought to 589eb85, which clears dont_touch on
  the scan clock nets before global routing. Every stage up to the clock tree reported
  ``inputs unchanged`` and kept its result, since each stamp hashes the content of its own
  inputs, and global routing ran again.

- ``make eco NUM_CORES=14`` after the clone was brought to 6179a14, which gives the ECO the
  clock stage's root-chain rule (see below).

Commits between 92864b1 and 6179a14 change the clock hooks, the global-route hook, the ECO
script, the hold report's output path and documents only.

Clock stage
-----------

The stage log gave the same balance counts and chain figures as R17's trial t6f (235 core
taps and 6 bus taps took buffers, six clk_smp chain stages, one on hclk), so the placement
came out the same as the trials'. The clock report on placement parasitics at ss:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - Bar for routing (latest, skew)
   * - clk_core
     - 3.466
     - 3.623
     - 0.391
     - 3.70, 0.52
   * - hclk
     - 3.359
     - 3.482
     - 0.242
     - 3.62, 0.31
   * - clk_smp
     - 3.405
     - 3.441
     - 0.052
     - 3.53, 0.53
   * - scan_clk (mode shift)
     - 3.517
     - 3.680
     - 0.391
     - 3.70, 0.52

The spread of the means was 0.107 ns at worst over ss, tt and ff. The stage's own repair
ended with setup +0.43 ns, hold +0.04 ns and 38 hold buffers.

Global routing
--------------

The first global route stopped after its first antenna iteration::

   [INFO GRT-0012] Found 600 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_clock_sample

The clock stage keeps the scan_clk port net and the sample mux's feed out of its repair
with dont_touch, which R16 added and which no routed run had met. The database refuses a
diode on such a net. flow/hooks/pre_global_route.tcl now clears the flag on both nets,
whose slew (0.55 ns at ss) is far under the 1.5 ns limit, so no other repair touches them.

The second global route (1,111 s) ended without overflow on any layer. The antenna repair
put 4,165, 1,737, 681, 235 and 127 diodes in its five iterations and left 4 nets over the
rule for the detailed router. The flow's figures after its repair: setup +0.04 ns, hold
+0.05 ns, 4 hold buffers.

Detailed routing
----------------

Detailed routing took 4,842 s. Its first pass left 57,384 violations (R14: 57,593), and
the optimisation iterations reached 0. Three antenna rounds followed, each with a detailed
route of its own: 35 diodes (99 violations after the first pass, then 0), 33 diodes (14,
then 0), and the stage ended with 0 violations and 3 nets over the antenna rule, which the
ECO's antenna passes take. 3,802,481 um of wire and 686,414 vias, nothing on met5::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 3 net violations.

Finishing and the ECO
---------------------

Finishing took 743 s. The first ECO (on 589eb85's script) retuned the root chains on its
extraction by matching the means, as the released tree's ECO did, and added two stages to
hclk and one to clk_smp, against the clock stage's rule that puts each short tree's latest
register at clk_core's mean. That ECO was stopped before it ended. Commit 6179a14 gives the
ECO the clock stage's rule, and ``make eco NUM_CORES=14`` ran it again in the same clone,
every earlier stage kept by its stamp. On the ECO's own extraction before repair, at ss::

   eco: clk_smp mean 3.065 ns, latest 3.260 ns, clk_core mean 3.235 ns
   eco: clk_smp root chain changed by 0 stages
   eco: hclk mean 2.837 ns, latest 2.938 ns, clk_core mean 3.235 ns
   eco: hclk root chain changed by 1 stages

The ECO (2,993 s) ended after one round::

   eco: round 1 ends with hold 0.050 ns, 0 slew and 0 capacitance misses, 0 antenna nets

with setup +0.47 ns on its own extraction, and the detailed route of the round ended with
0 violations.

Clock report on the routed tree
-------------------------------

``scripts/clock_report.tcl`` on 7_eco.odb with the ECO's own extraction (OpenRCX with the
kit's rules: the ECO's round-1 SPEF at ss and ff, and a tt extraction of 7_eco.odb by
flow/extract_session.tcl), not sign-off's:

.. list-table::
   :header-rows: 1

   * - Tree (ss)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - Clock stage (latest, skew)
   * - clk_core
     - 3.235
     - 3.579
     - 0.701 (0.363 at tt, 0.220 at ff)
     - 3.623, 0.391
   * - hclk
     - 3.030
     - 3.130
     - 0.221
     - 3.482, 0.242
   * - clk_smp
     - 3.057
     - 3.090
     - 0.050
     - 3.441, 0.052
   * - scan_clk (mode shift)
     - 3.271
     - 3.624
     - 0.701
     - 3.680, 0.391

The spread of the means is 0.205 ns at worst. hclk and clk_smp meet their targets, and
clk_core and scan_clk miss both: 3.58 ns against 3.5 ns and 0.70 ns against 0.6 ns at ss.
clk_core's earliest register is u_corr_bank.g_lane[6].u_lane.segment_b[3]_reg (2.879 ns)
and its latest u_deinterleaver.di0_wr_data[24]_reg. Routing and the ECO moved clk_core's
latest register by -0.04 ns and its skew by +0.31 ns, where the bar had assumed -0.25 and
+0.03 ns from the released tree, so the bar for routing does not carry over to this tree
(design review C4).

``scripts/clock_paths.tcl`` with the ss SPEF and ``scripts/clock_diagnosis.py`` read the
routed tree. The column inputs are now reached at 1.47 to 1.70 ns, against 1.62 to 1.89 ns
at the clock stage, and the trunk and column stages that drive long wires came out 0.05 to
0.15 ns faster than their placement estimate, while the clkbuf_2 balance chains, which
drive almost no wire, did not. So the taps that the balance lifted most are now the late
ones, and the ones it left alone the early ones::

   kind           budget              all       latest 100     earliest 100
   balance           0.2    0.576 (0.816)    0.661 (0.793)    0.325 (0.480)
   column           0.55    0.460 (0.642)    0.405 (0.414)    0.540 (0.568)

The earliest registers sit on column 0 (mean 3.047 ns, earliest 2.879 ns), the latest
behind the outer columns and four-stage balance chains. Most flops lie within 3.0 to
3.4 ns (15,737 of 15,950); 126 are later than 3.4 ns and 87 earlier than 3.0 ns. The
balance was set on placement estimates that do not see the routed wires; setting it on the
ECO's extraction, as the ECO already does for the root chains, is the next step, as is an
estimate whose clock wire resistance and capacitance follow the routed layers.

Not run yet
-----------

Sign-off, the project's own checks on sign-off's extraction, the hand-off views and the
hold report had not run when this record was written. The clone and its build folder are
kept, so ``make signoff`` there keeps every stage through the ECO.
