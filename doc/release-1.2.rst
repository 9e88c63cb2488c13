Release 1.2
===========

Release 1.2 of ATYRAU-DEMOD is the tree of commit 2dc0307, signed off by run R20
(runs/r20-release.rst): **SIGNOFF PASS**, and every project check passing, the clock
report among them, so ``make signoff`` exits 0. It replaces release 1.1 (commit 9cede7a,
run R14), whose clock tree missed the specification's insertion and skew targets. The
RTL, the constraints and the locked testbench are those of release 1.1. What changed:

- Floorplan: every cell is kept out of the routing row along each SRAM north and south
  face by cut rows under a hard blockage, in place of a move before global routing.
- Clock tree: a fourth structure (runs R15 to R17; specification, Clock insertion and
  skew): inverter trunk, a spine split into near and far halves, columns and outer
  columns of clkinv_16, taps of clkbuf_16 and clock-gate copies grouped by place, tap
  balance, root chains and a sample-clock leaf balance. The ECO balances the taps again on
  its extraction of the routed database, retunes the root chains on the figures that
  leaves, and repairs clock pin slew (flow/clock_taps.tcl).
- Clock report: scan_clk is measured in mode shift as a domain of its own, held to the
  same targets.
- Global routing clears dont_touch on the scan clock nets before its antenna repair.
- The hold report by domain pair and corner is committed as doc/generated/hold_report.rst.

How the release was built
-------------------------

All in one clean clone of main and its build folder, which started empty:

- run R18: ``make place NUM_CORES=10`` at 92864b1, then ``make signoff NUM_CORES=14
  SIGNOFF_ARGS="--record -j 12"`` at c38f1fc and at 589eb85, which built the clock tree,
  global and detailed routing and finishing;
- run R19: ``make eco`` and ``make signoff`` at 2c1d29a (ECO tap balance), which failed
  sign-off on one item (tt clock-pin slew, 150.61 ps);
- run R20: ``make eco NUM_CORES=14`` and ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record
  -j 12"`` at 2dc0307, then ``make handoff``, ``make hold-document RUN=R20``, ``make
  integration-tables RUN=R20`` and ``make picture``.

Each stage hashes the content of its own inputs, and every stage up to finishing reported
``inputs unchanged`` at 2dc0307, so R20's stages are what one ``make signoff`` of 2dc0307
gives on a machine that repeats R18's route. Runs repeat exactly only up to global routing
(README, Known weaknesses): a build from an empty folder would route differently from the
antenna repair after global routing on, and its ECO and figures would differ by a little.
Commits after 2dc0307 change documents and records only.

Sign-off verdict
----------------

**SIGNOFF PASS** (``make signoff``, run R20): all 28 checks pass in both modes at ss, tt and
ff, among them slack (setup +0.369 ns at ss, hold +0.047 ns at ff, +0.140 ns at tt, +0.374
ns at ss), electrical (no pin over a slew, capacitance or fanout limit; worst slew 0.095 ns
at an SRAM mask pin), clocks (clock-pin slew 139.1 ps at tt), antenna, DRC (236 rules), LVS,
routing, parasitics, IR drop (0.34% on VDD, estimate), the logic checks, gate-level
simulation, mutants and coverage; lock, frozen, rebuilt, levels, faults and record have
nothing to judge. The project's own checks pass: scan shift, four-state reset, hold (94
hold buffers, 0.11% of cell area), the clock report, SRAM pin slew (0.095 ns) and
utilization (47.7%), so ``make signoff`` exits 0.

Clock insertion and skew
------------------------

``scripts/clock_report.tcl`` on sign-off's extraction, run R20, at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - Release 1.1 (latest, skew)
   * - clk_core
     - 3.210
     - 3.381
     - 0.498 (0.235 at tt, 0.152 at ff)
     - 3.978, 0.903
   * - hclk
     - 3.020
     - 3.120
     - 0.219
     - 3.553, 0.683
   * - clk_smp
     - 3.057
     - 3.090
     - 0.050
     - 3.485, 0.108
   * - scan_clk (mode shift)
     - 3.247
     - 3.426
     - 0.498
     - not measured

The means lie within 0.190 ns at ss, 0.183 ns at tt and 0.148 ns at ff. Targets: 3.5 ns
of insertion, 0.6 ns of skew, means within 0.4 ns.

Hand-off views
--------------

``make handoff`` builds the views from R20's ECO database in ``build/handoff`` and reads each
back with its consumer (GDS in KLayout, abstract LEF in OpenROAD, netlist with SPEF and
standalone SDC in OpenSTA at three corners and both modes, and the Liberty models in a
wrapper with the port constraints). On R20's database it read every view back (``readback:
PASS every view read back``, 513 s): the netlist repeats sign-off's slack at every corner
and mode, and the models' worst port slacks lie within 0.08 ns of the netlist timed without
derates.

The slow and fast figures of paths into or out of an SRAM rest on the macros' typical-only
model and are estimates; so are the IR drop and power figures, which take the SRAMs at the
specified 3 mW each. The hold report by domain pair and corner is
doc/generated/hold_report.rst (``make hold-document RUN=R20``), and the integration notes
are doc/integration.rst, whose generated tables come from R20's database. Each tree's
insertion at each corner (doc/generated/clock_insertion.rst) is the reference of the
port budgets, and it moved with the new tree: clk_core's mean at ss went from 3.390 ns
(R14) to 3.210 ns.

Open items
----------

``signoff/pending`` is empty. Known weaknesses are listed in the README.

Building it
-----------

``git checkout 2dc0307``, then ``make signoff NUM_CORES=14 SIGNOFF_ARGS="-j 12"`` with an
empty build folder. Release 1.1 is built the same way from commit 9cede7a.
