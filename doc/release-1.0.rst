Release 1.0
===========

Release 1.0 is replaced by release 1.1 (doc/release-1.1.rst), which is signed off.

Release 1.0 of ATYRAU-DEMOD is the tree of commit b0f9c77, built by run R12
(runs/r12-release.rst). Later commits change records and documents, and the ECO's antenna
passes (c4a46a7, see Open items), which R12 did not run.

How the release was built
-------------------------

R12 ran ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j 12"`` on a clean clone of
main with an empty build folder, then ``make handoff``, ``make hold-document RUN=R12``,
``make integration-tables RUN=R12`` and ``make picture`` in the same clone. The clone began
at commit f228678 and took three later commits with ``git pull --ff-only`` (a clean working
tree each time) before the stages that read them: 8338f5f and 3b0a9ea (flow/eco.tcl) before
the ECO began, and b0f9c77 (signoff/pending, the electrical rows removed) once the ECO's
round had ended with no slew or capacitance miss on its own extraction and before sign-off
began. Each stage hashes the content of its own inputs, and none of those files is an
input of an earlier stage, so a clean checkout of b0f9c77 runs the same stages on the same
inputs. Synthesis to finishing repeated R11 exactly at the same thread count. The ECO ran
in one session of the make target, with no round resumed by hand.

Sign-off verdict
----------------

**SIGNOFF FAIL** (``make signoff``, run R12): 28 checks pass in both modes at ss, tt and
ff, among them slack (setup +0.062 ns at ss, hold +0.051 ns at ff), electrical (no pin over
a slew, capacitance or fanout limit), DRC, LVS, routing, parasitics, IR drop, clocks, the
logic checks, gate-level simulation, mutants and coverage. Antenna fails on one net,
cb1_rd_en, at a met4 side-area ratio of 6,695.35 against 4,869.08. Only SIGNOFF PASS is
signed off, so release 1.0 is handed over **not signed off**.

Hand-off views
--------------

``make handoff`` built the views from R12's ECO database in ``build/handoff`` and read each
back with its consumer (``readback: PASS every view read back``, 766 s):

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
``build/handoff/hold_report.rst`` (``make hold-document RUN=R12``), and the integration notes
are doc/integration.rst, whose generated tables come from R12's database.

Open items
----------

Each stands in ``signoff/pending`` with its figure and cause.

- Antenna: net cb1_rd_en on met4 at the input of buf_2 place10578, side-area ratio 6,695.35
  against 4,869.08 (run R12), left by the ECO's third and last antenna pass. Since c4a46a7
  the ECO takes up to five passes a round and another round while a net breaks the rule; a
  second round resumed from R12's first-round database cleared it, and sign-off's antenna
  check passed on that database (runs/r12-release.rst). No clean run has been made with it.
- Clock insertion: clk_core 3.97 ns latest register at ss against 3.5 ns (mean 3.39 ns);
  clk_smp 3.47 ns, hclk 3.56 ns (run R12). Missed after three attempts; the entry at the southwest
  corner, the column, tap and gate stages and the registers at the SRAM faces limit it.
- Clock skew: clk_core 0.90 ns at ss against 0.6 ns (0.49 ns at tt), hclk 0.69 ns
  (run R12). Missed after three attempts.
- Figures that rest on the SRAMs' typical-only models are estimates: setup and hold at the
  macro pins and on the read paths, the SRAM clock advance, IR drop (0.32% on VDD, 0.31% on
  VSS) and power (114.1 mW at tt).
