Runs
====

One row a run that decided something. Slack is the worst setup slack on clk_core at
ss_100C_1v60 with the sign-off constraints of mode func (placement parasitics before the
clock tree), hold the worst hold slack at the same corner, overflow the global-route
overflow, area the standard-cell area after the stage (macros 2,101,217 um2 apart).
A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - 93675cc, 44731af
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 813,701 (32 lanes), 630,973 (16 lanes)
     - r01-first-synthesis.rst
   * - R02
     - f04f053
     - placement
     - -2.39
     - -430.8
     - +0.43
     - -
     - -
     - 738,223
     - r02-first-placement.rst
   * - R03
     - f76a4e6
     - placement
     - +1.04
     - 0
     - +0.42
     - -
     - -
     - 790,451
     - r03-placement-after-rtl-fixes.rst
   * - R04
     - f04f053
     - clock tree
     - -0.37
     - -0.90
     - -
     - -
     - -
     - -
     - r04-clock-tree-trials.rst
   * - R05
     - f04f053, flow d132e15
     - detailed route
     - -0.63
     - -
     - +0.04 (ff)
     - 0
     - 0 after 9 iterations
     - -
     - r05-first-route.rst
   * - R06
     - f7b2442
     - global route (failed, 13 overflow)
     - +0.73
     - 0
     - +0.05
     - 13
     - -
     - -
     - r06-global-route-overflow.rst
   * - R07
     - ae3488c
     - sign-off (FAIL, 19 of 29 checks pass)
     - +0.31
     - 0
     - +0.004 (ff)
     - 0
     - 13
     - 869,066
     - r07-first-signoff.rst
   * - R08
     - 698ae06
     - placement, then clock-tree trials
     - -
     - -
     - -
     - -
     - -
     - -
     - r08-face-cells-and-clock-trials.rst
   * - R08H
     - 3361270
     - global route (detailed routing unfinished)
     - +0.45 (all clocks, clock tree)
     - -
     - +0.05 (ff)
     - 0
     - -
     - -
     - r08h-handoff-trial.rst
   * - R09
     - 77dda6f to 6f5ac2a
     - detailed route; the ECO stopped on DRT-1010, sign-off's timing checks on the routed database
     - +0.02 (global route)
     - 0
     - +0.03 (global route)
     - 0 (after the face strips; 11 before)
     - 0 before antenna repair
     - 902,688 (global route)
     - r09-closure.rst
   * - R10
     - dc51d19 to 88cde51
     - ECO round 1, sign-off on it (second round stopped)
     - +0.098 (sign-off)
     - 0
     - +0.021 (ff, sign-off)
     - 0
     - 0 (routing, DRC)
     - 880,834 (with diodes, without fill, taps and decap)
     - r10-closure.rst
   * - R11
     - 3bca8e7 to 7382c25
     - release run: flow to the ECO by make, ECO resumed after its first round, sign-off and hand-off
     - +0.070 (sign-off)
     - 0
     - +0.051 (ff, sign-off)
     - 0
     - 0 (routing, DRC)
     - 881,266 (with diodes, without fill, taps and decap)
     - r11-release.rst
   * - R12
     - f228678 to b0f9c77
     - release run: make signoff and make handoff on a clean clone, the ECO in one session
     - +0.062 (sign-off)
     - 0
     - +0.051 (ff, sign-off)
     - 0
     - 0 (routing, DRC)
     - 881,432 (with diodes, without fill, taps and decap)
     - r12-release.rst
   * - R13
     - 9cede7a
     - ECO and sign-off of 9cede7a on R12's stages up to finishing (inputs' hashes equal), then hand-off
     - +0.062 (sign-off)
     - 0
     - +0.051 (ff, sign-off)
     - 0
     - 0 (routing, DRC); SIGNOFF PASS
     - 881,459 (with diodes, without fill, taps and decap)
     - r13-eco-signoff.rst
   * - R14
     - 9cede7a
     - release run: make signoff from an empty build folder on a clean clone, then hand-off
     - +0.165 (sign-off)
     - 0
     - +0.042 (ff, sign-off)
     - 0
     - 0 (routing, DRC); SIGNOFF PASS
     - 881,344 (with diodes, without fill, taps and decap)
     - r14-clean-signoff.rst
   * - R15
     - 9cede7a
     - clock-tree diagnosis: the released tree rebuilt from an empty folder through the clock stage (6 threads) and taken apart stage by stage
     - +0.12
     - 0
     - +0.04
     - -
     - -
     - 924,970
     - r15-clock-diagnosis.rst
   * - R16
     - 554ce98, 55c7af8
     - fourth clock structure: nine clock-stage trials on one placement, then make cts on the face-strip floorplan (ce126bb); not routed, misses the bar for routing
     - +0.15
     - 0
     - +0.04
     - -
     - -
     - 928,057
     - r16-clock-structure.rst
   * - R17
     - c38f1fc
     - tap balance on both trees in measured passes, far west spine inverter at its columns, sample-clock leaf balance, root chains at clk_core's mean: seven clock-stage trials on one placement (t6f taken)
     - +0.43
     - 0
     - +0.04
     - -
     - -
     - 928,058
     - r17-clock-balance.rst
   * - R18
     - 92864b1, c38f1fc, 589eb85, 6179a14
     - release build of the R17 tree in one clean clone (placement at 92864b1, the rest at 589eb85 with unchanged earlier stages kept by content); clock stage clears the bar; first global route stopped on a dont_touch scan clock net (ODB-0373), second ends without overflow; detailed route 0 violations; ECO ends with hold +0.050 ns; on the ECO's extraction clk_core 3.58 ns latest and 0.70 ns skew; sign-off not run
     - +0.04
     - 0
     - +0.05
     - 0
     - 0
     - -
     - r18-release.rst
   * - R19
     - 2c1d29a
     - ECO balances the taps again on its extraction (R18's stages kept); clock report PASS on sign-off's extraction (clk_core 3.381 ns, 0.509 ns); sign-off FAIL on one item, tt clock-pin slew 150.61 ps at one gate copy's seven registers
     - +0.369
     - 0
     - +0.051
     - 0
     - 0
     - 885,334
     - r19-release.rst
   * - R20
     - 2dc0307
     - ECO adds the clock pin slew step (two lead buffers upsized, one gate copy split); SIGNOFF PASS, every own check passes (clk_core 3.381 ns latest, 0.498 ns skew; scan_clk 3.426 and 0.498 ns); release 1.2
     - +0.369
     - 0
     - +0.047
     - 0
     - 0
     - 885,344
     - r20-release.rst
   * - R21
     - 28b3b93, 6aa93c7
     - release build of the tracking mend from an empty folder (outline fixed, 92,053 cells); clock stage above R18's bar on placement parasitics; global route without overflow; detailed route 0 violations in 2,492 s; first ECO left an SRAM output over its capacitance limit and a mask pin at 0.101 ns; second ECO (6aa93c7) clean; SIGNOFF PASS; own clock report misses scan_clk in mode shift (3.516 ns, 0.635 ns), every other own check passes; release 1.3
     - +0.462
     - 0
     - +0.053
     - 0
     - 0
     - 933,577
     - r21-release.rst
   * - R22
     - 62ab91f, 4372df7, d68aa28
     - release build of the ECO's clock balance rounds from an empty folder; trials on R21's databases showed column 13's taps short of their balance and clk_smp's reset register setting the scan skew; three balance rounds left scan_clk at 3.502 ns and 0.603 ns, a fourth round (trim, resumed by hand at d68aa28) took it to 3.448 and 0.391 ns; SIGNOFF PASS; every own check passes; release 1.4
     - +0.472
     - 0
     - +0.053
     - 0
     - 0
     - 934,590
     - r22-release.rst
