R08H: rebuild for the hand-off scripts
======================================

R08H rebuilt the frozen RTL at commit 3361270 with ``make final`` at four threads, so that
the hand-off scripts had a database to run on. It reached global routing. Detailed routing
was still running when the hand-off scripts were committed, so the ECO, the routed hand-off
views and sign-off were not run on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 198
     -
   * - floorplan
     - 93
     -
   * - global placement
     - 2,882
     - timing-driven, two passes
   * - placement
     - 513
     -
   * - clock tree
     - 849
     - clk_core mean insertion 3.98 ns at ss, 2.34 ns at tt (placement parasitics)
   * - global route
     - 2,178
     - no overflow, 15.97% usage, 5.02 m of wire

Hand-off trial on the clock-tree database
-----------------------------------------

``flow/handoff.tcl`` ran on 4_cts.odb in its six sessions, with one change for the trial:
the func session wrote the placement parasitics (``estimate_parasitics -placement
-spef_file``) in place of the extraction, because the database had no wires to extract.
``scripts/handoff_readback.py`` then read the views back.

- The standalone SDC resolved 278 port delays in func and 292 in shift. OpenSTA timed the
  netlist with the SPEF and the standalone SDC and repeated the build session's worst setup
  and hold slack, overall and at the ports, exactly in all six sessions, with the same
  check_setup report.
- The first shift session stopped for over 15 minutes in ``find_timing_paths -from
  [all_inputs]``, whose filtered search reaches every scan flop. The port figures now come
  from the port slacks of the ordinary search, and a shift session takes about 1.5 minutes.
- The Liberty models differed from the netlist timed without derates by up to 0.40 ns
  (pessimistic, input setup at ss) and 0.10 ns (optimistic, output hold at ss). The models
  carry no derates, and the read-back prints this distance for every session instead of
  judging it.
- The abstract read back as a 3015.76 by 2162.40 um BLOCK with 147 signal pins, two supply
  pins and obstructions on li1 to met5.
- The GDS check was run once on a GDS of another top cell and failed on it, as it should.
  No GDS of this run existed to read.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, ss_100C_1v60
     - +0.447
     - +0.340
   * - func, tt_025C_1v80
     - +4.093
     - +0.110
   * - func, ff_n40C_1v95
     - +4.596
     - +0.049
   * - shift, ss_100C_1v60
     - +16.191
     - +0.340
   * - shift, tt_025C_1v80
     - +17.235
     - +0.110
   * - shift, ff_n40C_1v95
     - +17.624
     - +0.049

These are clock-tree figures on placement parasitics, all clocks together, before routing,
hold repair after routing and the ECO. The pin, supply-pin and clock-insertion tables of the
integration notes were generated from this database and its hand-off sessions.

Not run on R08H: detailed routing to its end, finishing, the ECO, the extraction of
``flow/extract.tcl`` on this design, the hand-off views of the ECO's database, the GDS
read-back, ``make hold-document`` and sign-off.
