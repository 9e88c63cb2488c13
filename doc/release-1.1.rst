Release 1.1
===========

Release 1.1 of ATYRAU-DEMOD is the tree of commit 9cede7a, signed off by run R14
(runs/r14-clean-signoff.rst), one ``make signoff`` from an empty build folder, and by run
R13 (runs/r13-eco-signoff.rst) on R12's stages. It replaces release 1.0 (run R12, not signed off), from which
it differs in the ECO's antenna passes (flow/eco.tcl) and in ``signoff/pending``; the RTL,
constraints and every flow stage up to finishing are the same files. Later commits change
records and documents only.

How the release was built
-------------------------

R13 ran ``make signoff NUM_CORES=14 SIGNOFF_ARGS="-j 12"`` in a clone of 9cede7a whose build
folder held a copy of R12's stages up to finishing. Each stage hashes the content of its
own inputs, and synthesis to finishing found theirs unchanged and kept R12's results, which
R12 had built from an empty folder on a clean clone of f228678 at the same 14 threads. The
ECO and sign-off ran again, and ``make handoff``, ``make hold-document RUN=R13``, ``make
integration-tables RUN=R13`` and ``make picture`` followed in the same clone. Run R14
built 9cede7a from an empty folder: ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j
12"`` on a clean clone, then ``make handoff``, ``make integration-tables RUN=R14`` and ``make
picture``. Its route differs from R12's from the antenna repair after global routing on, so
its figures differ from R13's by a little; runs/signoff.csv holds R14's.

R14's sign-off gives **SIGNOFF PASS** (29 checks pass, record not applicable in the run that
writes it): setup +0.165 ns at ss, hold +0.042 ns at ff, +0.118 ns at tt and +0.301 ns at
ss in both modes, no antenna net, electrical, DRC and LVS clean. Its hand-off views read
back (``readback: PASS every view read back``, 845 s), with the models within 0.09 ns of
the netlist. The figures below are R13's.

Sign-off verdict
----------------

**SIGNOFF PASS** (``make signoff``, run R13): all 30 checks pass in both modes at ss, tt and
ff, among them slack (setup +0.062 ns at ss, hold +0.051 ns at ff), electrical (no pin over
a slew, capacitance or fanout limit), antenna (no net over a rule), DRC, LVS, routing,
parasitics, IR drop, clocks, the logic checks, gate-level simulation, mutants and coverage;
frozen, rebuilt, levels and faults have nothing to judge. The project's own clock report
misses clock insertion and skew (see Open items), so ``make signoff`` exits 1.

Hand-off views
--------------

``make handoff`` built the views from R13's ECO database in ``build/handoff`` and read each
back with its consumer (``readback: PASS every view read back``, 707 s):

.. list-table::
   :header-rows: 1

   * - View
     - Read back with
     - Result
   * - atyrau_demod.gds
     - KLayout
     - one top cell, 3015.3 by 2162.4 um, 629 cells, 149 labels, the three SRAM masters
   * - atyrau_demod.lef
     - OpenROAD
     - 3015.3 by 2162.4 um, 147 signal pins, obstructions on li1 to met5
   * - atyrau_demod.v, atyrau_demod_CORNER.spef, atyrau_demod_MODE_CORNER.sdc
     - OpenSTA at ss, tt and ff, modes func and shift
     - func setup +0.062 ns at ss, hold +0.302 ns at ss, +0.117 ns at tt, +0.051 ns at ff;
       shift setup +16.17 ns at ss, hold as in func; no SPEF pin of a removed cell
   * - atyrau_demod_MODE_CORNER.lib
     - OpenSTA, the model in a wrapper with the port constraints
     - every port group timed; worst port slacks within 0.09 ns of the netlist timed
       without derates at every corner and mode

The slow and fast figures of paths into or out of an SRAM rest on the macros' typical-only
model and are estimates; so are the IR drop and power figures, which take the SRAMs at the
specified 3 mW each. The hold report by domain pair and corner is
``build/handoff/hold_report.rst`` (``make hold-document RUN=R13``), and the integration notes
are doc/integration.rst, whose generated tables come from R14's database.

Open items
----------

Each stands in ``signoff/pending`` with its figure and cause, as a row of the project's own.

- Clock insertion: clk_core 3.97 ns latest register at ss against 3.5 ns (mean 3.39 ns);
  clk_smp 3.47 ns, hclk 3.56 ns (run R13, as R12; R14: clk_core 3.98 ns). Missed after three attempts; the entry at
  the southwest corner, the column, tap and gate stages and the registers at the SRAM faces
  limit it.
- Clock skew: clk_core 0.90 ns at ss against 0.6 ns (0.49 ns at tt), hclk 0.69 ns (run R13).
  Missed after three attempts.
- Figures that rest on the SRAMs' typical-only models are estimates: setup and hold at the
  macro pins and on the read paths, the SRAM clock advance, IR drop (0.32% on VDD, 0.31% on
  VSS) and power (114.1 mW at tt).
