R09 Closure run: RTL fixes, SRAM face cells, the third clock tree and the ECO's own extraction
==============================================================================================

R09 is the closure run of the RTL with the fixes of review findings F2 and F3, on the flow
with the SRAM face cells, the hold margin on registers that take SRAM read data, the third
clock tree and the ECO that extracts every corner itself. It ran with 8 threads in a clone
of main. Synthesis and the floorplan ran at commit 77dda6f, global placement and placement
at commit 31ca3d0 (the same RTL and floorplan inputs). The clock stage stopped twice on
EST-0104 in the SRAM clock-pin leads (fixed by commits d31a49d and 4b29a1d) and passed at
commit 4b29a1d, reading the constraints of commit 0392b89 at the end of the stage. Global
routing first ended with overflow (below) and passed at commit a26a187. Commit 0392b89
changed the constraints that synthesis hashes, so the stage stamps asked for a rebuild
from synthesis. For lack of time the later stages were run by hand with the flow's own
commands and settings (global routing, detailed routing, finishing, the ECO and sign-off),
and no clean checkout was built. Synthesis, the floorplan and placement therefore ran with
0.75 ns in place of 1.875 ns of setup uncertainty on the 192 registers that take SRAM read
data; the clock stage and everything after it read the committed constraints.

.. image:: r09-route.png
   :width: 700

The routed database (5_route.odb) with the clock trunk bold: the root up the west side, the
spine along the middle of the central band, the 14 columns and their 131 taps, and the hclk
trunk along the south band to the east edge (``make picture``).

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan
     - 
     - 84,936 cells and 2,768,462 um2 with macros after the fixes of F2 and F3 (85,601 at the freeze); 436 SRAM face cells fixed beside 172 pin buffers
   * - global placement, placement
     - 3,362, 493
     - 46% utilisation; all 611 FIRM cells released and legalised before detailed placement
   * - clock tree
     - 794
     - 131 taps, 1,253 gates, 642 leaves; clk_core at ss 3.46 ns mean, 4.05 ns largest, 0.88 ns skew (placement parasitics); 663 setup endpoints repaired, 144 hold buffers; setup +0.30 ns, hold +0.04 ns
   * - global route
     - 1,251
     - 11 overflows at the SRAM north and south faces in the first try, none after the face strips were cleared; 364 diodes; setup +0.02 ns, hold +0.03 ns

Global routing
--------------

The first global route ended with 11 overflows after 30 extra iterations, all in the row of
routing cells (6.9 um) that straddles the north face of u_di0 and the south row's top faces
(u_di1), where the SRAM face cells stood::

   met2            995531        198877           19.98%             0 /  1 /  6
   met3            802542        101372           12.63%             2 /  0 /  5
   Total          3217928        530731           16.49%             2 /  1 / 11
   [ERROR GRT-0116] Global routing finished with congestion.

The stock script's incremental route after power recovery admits no overflow, so the stage
stopped. Those routing cells keep almost no vertical capacity (0 or 1 track), because the
macro's obstruction and its pins take it. A hook ahead of global routing now moves every
cell standing in such a strip one routing cell outward and legalises them (604 cells), and
the route then ended with no overflow. A trial with 60 iterations instead still had
overflow when it was stopped. The clean fix is a placement blockage over those strips at
the floorplan, which would have meant placing again.

Detailed routing
----------------

Detailed routing ran with 8 threads and no non-default rule on any net. Its violations
went 56,932, 33,596, 31,807, 4,925, 532, 88, 76, 75 and 75 over the first iterations (54
met1 shorts at the end of the guided ones) and 0 in the first stubborn-tiles iteration,
about 85 minutes after it started. The antenna loop then found 70 nets, repaired them with
diodes and routed again (3,166 violations down to 0), found 11 in its second pass (19 down to
0) and 2 in its third (86 down to 0), and routed once more after that. The stage took
2 h 31 min in all and ended with no routing violation and one antenna net::

   Net: net9286
     Pin:   u_di1.u_sram/din0[6] (sky130_sram_2kbyte_1rw1r_32x512_8)
       Layer: met4
         Partial area ratio: 17783.60
         Required ratio: 8694.44 (Side area) (VIOLATED)

Finishing and the ECO
---------------------

Finishing took 562 s. The ECO ran with 14 threads. Its own extraction of the routed
database with the kit's rules (max RC at ss, min RC at ff) gave, before any change::

   eco before:
   worst slack max 0.17
   worst slack min 0.02
   tns max 0.00
   u_di0.u_sram/din0[29]                   1.50    2.27   -0.77 (VIOLATED)
   place8097/X                             0.20    0.24   -0.04 (VIOLATED)

So setup and hold hold at both corners on the flow's constraints, but an SRAM data input
still breaks the 1.5 ns slew limit at ss, in spite of the face cells, and one repair buffer
its capacitance limit. The ECO then retuned the hclk root chain by one stage, repaired 49
cells and found one antenna net, and its detailed routing of the 98 touched nets stopped
at once::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(50.14, 1968.89) end=(49.22, 1968.94), layer met3 on net u_cb0.macro_rd_addr\[5\]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3014.9, 594.66) end=(3014.38, 595.34), layer met3 on net mac_sof

66 such wires, all at SRAM pins or block pins, stop the router from reading the routed
database back. R07's ECO routed on a database from the same flow. Sign-off and the
hand-off views need the ECO's database and were not run. The cause was found afterwards
(runs/r10-closure.rst): the ECO's own extraction, run in the ECO's session, reordered the
wires and left diagonal pieces; the routed database itself has none.

Sign-off timing on the routed database
--------------------------------------

To have sign-off's timing figures of R09 without the ECO, a copy of the sign-off
configuration that names 6_final.odb and 6_final.gds in place of the ECO's files (not
committed) was run with ``--only slack,clocks,electrical``::

   PASS  slack        36 of 36 items passed, 619 s
   FAIL  clocks       14 of 16 items passed, 880 s
           fail slew/func/tt_025C_1v80: 578.39 ps (at most 150), u_sample_capture.sample_q[4]_reg/CLK; 1627 of 16658 pins over
   FAIL  electrical   15 of 19 items passed, 618 s
           fail slew/func/ss_100C_1v60: 980 pins over; worst u_di0.u_sram/din0[29] 2.266 ns (at most 1.5), u_di0.u_sram/din0[25] 2.021 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 36 pins over; worst place8097/X 242.5 fF (at most 198.7), place7846/X 242 fF (at most 198.7)
   figures: period_ns=12.5 setup_slack_ns=0.16631 hold_slack_ns=0.020923

Setup and hold pass in both modes at ss, tt and ff (+0.166 ns and +0.021 ns). Clock-pin
slew got worse than R07's (578 ps on 1,627 pins against 306 ps on 72), worst on the
sample-clock tree that the tree builder made, so the leaf clustering of the third tree
did not close it. The pins over the limit were later traced to gate copies of 10 to 12
registers and to the sample clock's one uncopied gate (runs/r10-closure.rst). The slew and capacitance misses are what the ECO's repair would have
taken on. Not run on R09: every other sign-off check, the project's own checks and the
hand-off views.
