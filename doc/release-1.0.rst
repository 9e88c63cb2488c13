Release 1.0
===========

Release 1.0 of ATYRAU-DEMOD is the commit that adds this note to main; ``git log -1 --
doc/release-1.0.rst`` names it. Its figures come from run R11 (runs/r11-release.rst).

How the release was built
-------------------------

R11 ran ``make signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j 14"`` on a clean clone with an
empty build folder, from synthesis through detailed routing, finishing and the ECO's first
round. The ECO's second round stopped on a fault in its script (a second far buffer with the
name of the first). The fault was fixed, and the later rounds were resumed by hand from the
first round's database (``ECO_RESUME_ROUND``, one new session a start) with the make target's
environment; the GDS was streamed with the make target's klayout command. Sign-off, the own
checks and the hand-off views were then run with make, with the ECO target taken as made::

   make -o eco signoff SIGNOFF_ARGS="--record -j 12"
   make -o eco handoff
   make -o eco hold-document RUN=R11
   make -o eco integration-tables RUN=R11

So the release was **not** made by one ``make signoff`` and one ``make handoff`` from a
clean checkout of this commit: a clean checkout runs the ECO's rounds in one session, with
the repeater of the later rounds already in its first round, and would give a different
database from R11's. That run is open.

Sign-off verdict
----------------

**SIGNOFF FAIL** (``make -o eco signoff``, run R11): 27 checks pass in both modes at ss, tt
and ff, among them slack (setup +0.070 ns at ss, hold +0.051 ns at ff), DRC, LVS, routing,
parasitics, IR drop, clocks, the logic checks, gate-level simulation, mutants and coverage.
Antenna failed only on its pending row, under which no net failed any longer; with the row
removed it passes (``signoff run --only antenna``). Electrical is open. Only SIGNOFF PASS is
signed off, so release 1.0 is handed over **not signed off**.

Hand-off views
--------------

``make -o eco handoff`` built the views from R11's ECO database in ``build/handoff`` and
read each back with its consumer (``readback: PASS every view read back``, 654 s):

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
     - the build sessions' worst slack repeated within 10 ps: func setup +0.070 ns at ss,
       hold +0.299 ns at ss, +0.117 ns at tt, +0.051 ns at ff; shift setup +16.15 ns at ss
   * - atyrau_demod_MODE_CORNER.lib
     - OpenSTA, the model in a wrapper with the port constraints
     - every port group timed; worst port slacks within 0.09 ns of the netlist timed
       without derates at every corner and mode

The slow and fast figures of paths into or out of an SRAM rest on the macros' typical-only
model and are estimates; so are the IR drop and power figures, which take the SRAMs at the
specified 3 mW each. The hold report by domain pair and corner is
``build/handoff/hold_report.rst`` (``make hold-document RUN=R11``), and the integration notes
are doc/integration.rst.

Open items
----------

Each stands in ``signoff/pending`` with its figure and cause.

- Electrical: 33 pins over the 1.5 ns slew limit at ss in each mode, worst 1.548 ns
  (ANTENNA_4004/DIODE and u_viterbi.u_acs.sv1_wr_data[31]_reg/D), on 3 nets that the ECO's
  repair_design finds and leaves unchanged; one pin over its capacitance limit, _116265_/Y
  at 55.54 fF against 54.94 fF. None at tt or ff.
- Clock insertion: clk_core 3.99 ns latest register at ss against 3.5 ns (mean 3.40 ns);
  clk_smp 3.47 ns, hclk 3.56 ns. Missed after three attempts; the entry at the southwest
  corner, the column, tap and gate stages and the registers at the SRAM faces limit it.
- Clock skew: clk_core 0.91 ns at ss against 0.6 ns (0.49 ns at tt), hclk 0.69 ns. Missed
  after three attempts.
- The release was not made by one ``make signoff`` and one ``make handoff`` from a clean
  checkout (see above).
- Figures that rest on the SRAMs' typical-only models are estimates: setup and hold at the
  macro pins and on the read paths, the SRAM clock advance, IR drop (0.32% on VDD, 0.31% on
  VSS) and power (114.1 mW at tt).
