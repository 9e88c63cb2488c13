R07 Frozen RTL to GDS and the first sign-off run
================================================

The flow ran from an empty build of commit ae3488c, the frozen RTL of commit 9f33971 with
the data faces of R06's fix and the inverter trunk: synthesis to global routing with 8
threads, detailed routing, finishing and the ECO with 12. Later commits change no input of
the flow. The netlist has 85,601 cells and 2,769,653 um2 with macros (668,436 um2 of
standard cells), the core 2995.52 by 2140.64 um.

.. image:: r07-route.png
   :width: 600

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan
     - 181, 89
     - 85,601 cells; floorplan check 46.2% after global placement, every data face 1.74 um beyond a grid line
   * - global placement, placement
     - 2,221, 402
     -
   * - clock tree
     - 468
     - setup +0.45 ns, 234 hold buffers; clk_core at ss 3.98 ns mean, 4.68 ns largest, 0.89 ns skew (placement parasitics)
   * - global route
     - 823
     - no overflow, 15.97% usage; setup +0.04 ns after its repair (89 buffers, 44 resizes, 6 hold buffers), 122 diodes
   * - detailed route
     - 3,298
     - violations 49,115, 34,620, 32,499, 4,326, 561, 147, 59, 16, 6, 0; the antenna loop's rerouting ended at 0 after 28 iterations, with one antenna net left
   * - finishing
     - 381
     - setup +0.51 ns, no setup or hold violation, 169 slew and 8 capacitance misses (OpenRCX, both corners); static drop 9.65 mV and 9.87 mV (0.54% and 0.55%, estimate)
   * - ECO
     - 1,710
     - root chains: clk_smp one stage less, hclk one more; 7 resizes for slew and capacitance, 32 hold buffers; 40 cells and 88 nets routed again; antenna repair in three passes left one net; after it +0.51 ns setup and -0.05 ns hold at ff on its own extraction

The data-face offset of R06 removed the overflow: the first global route ended with none,
where R06 had 13 at the same iteration count. The inverter trunk took the clk_core mean at
ss from 4.88 ns (R06) to 3.98 ns on placement parasitics, and to 3.45 ns on the routed
extraction at the ECO, with 4.01 ns the latest and 0.82 ns of skew.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran ``signoff run`` on the ECO's database and GDS
(about 48 minutes, 29 of them in DRC) and then the project's own checks. The verdict was
**SIGNOFF FAIL**: 19 checks passed, 10 failed, and frozen, rebuilt, levels, faults and
record had nothing to judge (record wrote runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 36 items: setup +0.311 ns at ss (a CORDIC x register), hold +0.004 ns at ff and
       +0.072 ns at tt (correlator lane rings), the same in shift
   * - clocks
     - port skew passes at every corner; clock-pin slew 306 ps at tt against 150 ps on 72 pins
   * - electrical
     - 14 SRAM data inputs over 1.5 ns of slew at ss (worst 1.788 ns), u_pm dout1[9] 28.32 fF
       against 27.56 fF
   * - routing, lvs, drc, parasitics
     - eight trunk nets in pieces: 8 m3.6 and 5 m4.4a minimum-area faults at the breaks
   * - antenna
     - net9164 into u_sv1.u_sram/csb1 at a ratio of 15486 against 14432
   * - equiv, rtl, structure
     - the scan insertion and the unread AHB inputs were not declared; with them declared,
       a run of these three checks on the same database passes (rtl 738 s)
   * - ir, power
     - 0.29% (5.21 mV) on VSS and 0.28% on VDD; 110.8 mW on the workload at tt, 56.0 mW of it
       in the SRAMs at the specified 3 mW each (estimate)
   * - gatesim, crossings, mutants, coverage
     - pass; coverage 99.5% of lines and 98.2% of branches, mutants 26 of 30 and 16 of 20

The router reported the trunk nets clean. They carry the double-width, double-spacing rule
of the plan, and the breaks sit where a wide met3 or met4 segment meets a via or a pin,
which is where the minimum-area faults are. The ECO stage now takes the rule off the
trunk nets and routes them again at the default width. It also splits clock leaf nets whose
pins see more than 0.2 ns of slew at ss, and runs a second repair round on its own
extraction when hold, slew or capacitance still fail.

Own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan_shift.py
     - pass: 8 chains of 2,081 flops, each delivers its stream after exactly its length
   * - xprop_sim.py
     - pass: no unknown control output at 1,474 hclk edges after reset
   * - hold_report.tcl
     - pass: tt hold +0.072 ns; 272 hold buffers, 2,718 um2, 0.31% of cell area
   * - clock_report.tcl
     - fail: clk_core insertion 3.95 ns (mean 3.17 ns), skew 1.14 ns at ss and 0.70 ns at tt;
       clk_smp 3.75 ns and 0.76 ns; hclk 3.49 ns and 0.20 ns; spread of the means 0.375 ns
   * - sram_pin_slew.tcl
     - fail: 0.101 ns at two wmask0[2] pins against 0.1 ns
   * - utilization.py
     - pass: 45.9% at the floorplan, 47.4% final

The clock figures rest on parasitics that miss the wire of the eight open trunk nets, so
they read early, and the SRAM-related timing rests on the typical-only models. All of
these are estimates until the trunk is routed whole.

