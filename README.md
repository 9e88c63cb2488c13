# ATYRAU-DEMOD

ATYRAU-DEMOD is the receive baseband of an eight-channel IEEE 802.15.4g MR-O-QPSK modem
for a smart-utility mesh SoC. It takes time-multiplexed 8-bit I/Q samples on the west edge
(two per chip, 1 Mchip/s per channel), tracks chip timing and carrier phase per channel,
searches the preamble with a bank of 16 complex correlator lanes, despreads every rate mode,
decodes the rate-1/2, K = 7 code with a 64-state soft Viterbi decoder, checks the CRCs and
hands decoded bytes to the MAC on the east edge, with an AHB-Lite register slave. It is
hardened flat in sky130hd as one level, `atyrau_demod`, with eight SRAM macros, at 80 MHz.

![Routed design, run R22](runs/r22-route-small.png)

Release 1.4 (doc/release-1.4.rst) is built and judged by run R22 (runs/r22-release.rst),
a build from an empty folder in one clean clone: **SIGNOFF PASS**, all sign-off checks
passing in both modes at ss, tt and ff, and every project check passing, the clock report
among them (scan_clk in mode shift 3.448 ns of insertion and 0.391 ns of skew at ss), so
`make signoff` exits 0. Release 1.4 changes the ECO only: it balances the clock taps in
three rounds, each on the extraction of the round before, trims them in a fourth, and sets
the small trees' root chains by the middle of their flops. Release 1.3 mended chip tracking
through runs of equal chips (specification, Tracking). The RTL is frozen at commit 9f33971
(LANES = 16) with the fixes of review findings F2 and F3 and the tracking mend (commits
4d9708d and 28b3b93): later RTL changes need a reason from a report, a review or a failing
test. The table gives every target against R22's figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns), setup at ss_100C_1v60 with 5% OCV and 0.375 ns uncertainty | +0.472 ns worst setup at ss in func (u_tracking.work_position[16] to u_farrow_re); shift +15.98 ns | `signoff run` slack, run R22 |
| Hold at ss, tt and ff, both modes | no violation | +0.053 ns worst at ff, +0.134 ns at tt, +0.393 ns at ss, the same in shift | `signoff run` slack, run R22 |
| Hold buffers | under 8% of standard-cell area, by domain pair and corner | 249 hold buffers, 2,492 um2, 0.27% of 934,590 um2 of standard cells (fill, taps and decap left out); tt hold +0.134 ns | scripts/hold_report.tcl on sign-off's extraction, run R22 |
| Clock-pin slew | 150 ps at tt | passes: 136.3 ps worst at tt (sign-off's clocks check, 16 of 16 items) | `signoff run` clocks, run R22 |
| Slew and capacitance limits | Liberty and SDC limits at every corner | passes: no pin over a slew, capacitance or fanout limit in either mode at ss, tt or ff (19 of 19 items; worst slew 0.094 ns at an SRAM address pin, which the specification holds to 0.1 ns) | `signoff run` electrical, run R22 |
| Antenna | no violation | passes: 0 nets break an antenna rule | `signoff run` antenna, run R22 |
| Routing, DRC, LVS, parasitics | clean | routing (0 opens, 0 violations), DRC (3 of 3 items, 236 rules, 2,211 s), LVS (12 of 12) and parasitics (3 of 3) pass | `signoff run`, run R22 |
| Clock insertion | 3.5 ns at most per tree | clk_core 3.398 ns latest register at ss (mean 3.271 ns), hclk 3.348 ns, clk_smp 3.327 ns, scan_clk in mode shift 3.448 ns | scripts/clock_report.tcl on sign-off's extraction, run R22 (release 1.3: clk_core 3.466 ns, scan_clk 3.516 ns, missed) |
| Clock skew | 0.6 ns within each domain | clk_core 0.391 ns at ss (0.232 at tt, 0.153 at ff), hclk 0.236 ns, clk_smp 0.192 ns, scan_clk in mode shift 0.391 ns (0.296 at tt, 0.207 at ff) | scripts/clock_report.tcl on sign-off's extraction, run R22 (release 1.3: clk_core 0.597 ns, scan_clk 0.635 ns, missed) |
| Tree means | the three functional trees within 0.4 ns | within 0.124 ns at each of ss, tt and ff (0.012 ns at ss) | scripts/clock_report.tcl on sign-off's extraction, run R22 |
| Static IR drop | 2% per rail | 0.35% (6.36 mV) on VDD and 0.35% (6.31 mV) on VSS (estimate: the SRAMs at the specified 3 mW each, workload activity) | `signoff run` ir, run R22 |
| Setup and hold uncertainty | 0.375 ns on clk_core, 3% of period elsewhere, 50 ps hold, 150 ps more hold at every SRAM pin | in constraints/func.sdc and shift.sdc; sign-off's sdc check passes | `signoff run` sdc, run R22 |
| SRAM address and mask pin slew | 0.1 ns | 0.093 ns worst (u_sv0.u_sram/addr1[6]), 0 of 173 pins over | scripts/sram_pin_slew.tcl on sign-off's ss extraction, run R22 |
| Outline | rectangle 1.4:1, 46% starting utilisation | core 2995.06 by 2140.64 um (1.399 to 1), die 3015.30 by 2162.40 um, fixed; 46.6% at the floorplan, 48.4% after the ECO | scripts/utilization.py, run R22 |
| Signal and grid layers | signals met1 to met4, grid met4 and met5 | no signal above met4; routing check passes | `signoff run` routing, run R22 |
| Cells | about 38,000 (estimate), LANES 16 to 48 | 92,053 after synthesis at LANES = 16, the smallest allowed | run R22 synthesis |
| Decoded rate | 500 kb/s on each of eight channels at once | 500.0 kb/s lowest channel (`FIGURE decoded_kbps`) | bench run workload, `signoff run` bench, run R22 |
| Rate switch | rate mode at the despreader within 256 chip periods of the last header chip, all eight channels together | 27 chips held in the ring at the switch, worst frame | bench runs switch, reset_smp |
| Search time | ceil(96/LANES) passes, 6 at 16 lanes | every preamble of more than 8 periods received, shortest received 2 | bench run search |
| Chip tracking | timing tracking for the whole frame | 0.067 chip largest timing error through 3,000 equal chips after the preamble at 20 dB within 80 ppm and 23 kHz (model, bit-exact with the RTL); four frames of one repeated octet in bench run overflow end GOOD | tests/unit/tracking/loop_check.py; `signoff run` bench, run R22 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | passes (26 of 30 over all modules, 18 of 20 in control; six survivors listed below) | `signoff run` mutants, run R22 |
| Coverage | 90% of lines and branches | passes (99.4% of lines, 98.2% of branches, 12 of 12 items) | `signoff run` coverage, run R22 |
Figures that rest on the SRAMs' typical-only models (hold and setup at the macro pins, the
read paths, the SRAM clock advance, IR drop and power) are estimates.

## Status

Release 1.4 is the current release. Against release 1.3 (commit 6aa93c7, run R21) its ECO
balances the clock taps in each of its first three rounds on the extraction of the round
before, counts a stage by its place in the chain (0.17 to 0.26 ns, from R21's ECO
extraction) and moves a tap only where that gains 0.03 ns; a fourth round takes a stage
from each tap whose latest register at ss passes 3.40 ns and puts one in front of each
whose earliest is under 2.90 ns; the root chains of clk_smp and hclk put the middle of
their flops nearest the middle of clk_core's; and each round runs in a session of its own
(`flow/eco.sh`). Release 1.3's ECO balanced the taps once, on figures it expected, and left
scan_clk in mode shift at 3.516 ns and 0.635 ns.

Run R22 built it from an empty build folder: `make globalroute NUM_CORES=10` and `make
final NUM_CORES=9` at 62ab91f, `make eco NUM_CORES=14` at 4372df7 (rounds 1 to 3, 4,142
s), then the fourth round at d68aa28 resumed from the third round's database with
`flow/eco.sh 14 LOG 4`, the make target's GDS step and its eco stamp by hand (runs/r22-release.rst
says why), and `make signoff NUM_CORES=14 SIGNOFF_ARGS="--record -j 12"` and `make handoff`
at d68aa28. After the third round scan_clk read 3.502 ns and 0.603 ns; the trim took a
stage from 34 taps and put one in front of 4, and the ECO ended with hold +0.053 ns and no
slew, capacitance or antenna miss. Sign-off (2,274 s to its last check): **SIGNOFF PASS**,
28 checks pass; setup +0.472 ns at ss, hold +0.053 ns at ff (+0.134 ns at tt, +0.393 ns at
ss) in both modes, clock-pin slew 136.3 ps at tt. Own checks: scan shift (8 chains of 2,147
to 2,148 flops), four-state reset, hold (249 hold buffers, 0.27% of cell area), the clock
report (clk_core 3.398 ns latest and 0.391 ns skew at ss, scan_clk in mode shift 3.448 and
0.391 ns, means within 0.124 ns), SRAM pin slew (0.093 ns) and utilization (48.4%) pass.
The hand-off views read back (383 s), with the models within 0.13 ns of the netlist.

Release 1.3 (run R21, doc/release-1.3.rst) mended chip tracking: each chip also takes the
interpolant at its midpoint, and where the differential detector is zero and the phase
bends at both ends of the chip's interval, a quarter of the Gardner product is the timing
error; the sample history keeps six samples a channel; the outline is fixed at release
1.2's core in `flow/config.mk`; and the ECO buffers an SRAM output over its capacitance
limit and moves a stronger buffer to an SRAM address or mask pin over 0.095 ns. Run
overflow of the bench carries four frames whose PSDU is one repeated octet.

Release 1.2 (run R20) is summarised below as it was released. Against release 1.1 (commit 9cede7a, run R14) its
floorplan keeps every cell out of the routing row along each SRAM north and south face
(cut rows under a hard blockage, in place of the move before global routing), the clock
report measures scan_clk in mode shift as well, and the clock tree has a fourth structure.
Run R15 (runs/r15-clock-diagnosis.rst) took the released tree apart at the clock stage.
Run R16 (runs/r16-clock-structure.rst) built the fourth structure, and run R17
(runs/r17-clock-balance.rst) changed its tap balance, root chains and far west spine driver.
At ss on placement parasitics clk_core went from 4.23 ns latest register and 0.87 ns skew
(R15) to 3.62 and 0.39 ns.

Run R18 (runs/r18-release.rst) built that tree in a clean clone with an empty build
folder: `make place NUM_CORES=10` at 92864b1, then `make signoff NUM_CORES=14
SIGNOFF_ARGS="--record -j 12"` at c38f1fc and again at 589eb85, which clears dont_touch on
the scan clock nets before the antenna repair of global routing (ODB-0373 had stopped the
first). Global routing ended without overflow, detailed routing with 0 violations. On the
ECO's extraction clk_core read 3.58 ns latest and 0.70 ns skew: the clock stage had set
the tap balance on placement estimates, and routed, the long trunk and column stages came
out faster while the short balance chains did not. Run R19 (runs/r19-release.rst) gave the
ECO a tap balance on its own extraction (commit 2c1d29a), which took clk_core to 3.38 ns
and 0.51 ns on sign-off's extraction, with every project check passing; sign-off failed one
item, the clock-pin slew at tt (150.61 ps at the seven registers of one clock gate copy
against 150 ps). Run R20 (runs/r20-release.rst) added a clock pin slew step to the ECO
(commit 2dc0307) and gives SIGNOFF PASS. R19 and R20 ran in R18's clone, whose stages up
to finishing were kept by their content stamps.

Release 1.1 is built from its commit: `git checkout 9cede7a`, then `make signoff
NUM_CORES=14 SIGNOFF_ARGS="-j 12"` with an empty build folder; releases 1.2, 1.3 and 1.4
likewise from commits 2dc0307, 6aa93c7 and d68aa28. Runs repeat exactly only up to global
routing (Known weaknesses), so a later build's figures may differ by a little from R20's,
R21's and R22's.

Run R20 ran `make eco NUM_CORES=14` and `make signoff NUM_CORES=14 SIGNOFF_ARGS="--record
-j 12"` at 2dc0307. Its ECO (2,851 s) took out 67 balance stages and added 28 as in R19,
upsized two SRAM clock lead buffers and split one clock gate copy for clock pin slew, and
ended after one round with hold +0.047 ns, no slew, capacitance or antenna miss. Sign-off
(4,112 s to its last check, DRC): **SIGNOFF PASS**, 28 checks pass; setup +0.369 ns at ss,
hold +0.047 ns at ff (+0.140 ns at tt, +0.374 ns at ss) in both modes, clock-pin slew
139.1 ps at tt. Own checks: scan shift (8 chains of 2,082 flops), four-state reset, hold
(94 hold buffers, 0.11% of cell area), the clock report (clk_core 3.381 ns latest and
0.498 ns skew at ss, scan_clk in mode shift 3.426 and 0.498 ns, means within 0.190 ns),
SRAM pin slew (0.095 ns) and utilization pass.

Known weaknesses, found by reasoning or by probes and not fixed:
- A run in which each rail alternates (chips in pairs, 0011...) turns the phase at a
  constant rate, so neither timing detector sees anything and the loop holds its period
  integral through it. An RM2 codeword with m[2:0] = 010 is eight such chips. Whether a
  legal PSDU can repeat such codewords over many interleaver rows was not worked out, and
  no bench run or loop check has such a run.
- Of the four frames of run overflow whose PSDU is one repeated octet, one (channel 4, RM2,
  0x00 octets, L = 120) fails on the release 1.2 RTL and three pass there. The loop check
  fails the release 1.2 model on all 16 of its equal-chip channels (0.500 chip).
- Channel 5 of run errors catches the lane input mutant (corr_bank.sv:203) only by taking a
  detection margin of 13 to exactly 0; channel 6 catches it with 44 to -21.
- A refine period that ends on the first chip of a two-chip slot still costs the first
  SFD-wait period when the code phase is 0. The period begun on the slot's second chip is
  dropped at the lock, because the lock re-bases the chip counter, and the next period starts
  32 chips later. The frame is lost only if that period holds the SFD, which needs a
  detection in the sixth pass or later of an 8-period preamble. The receiver model detects in
  the second or third pass at the bench's SNR, and no bench run has the case.
- Six mutants survive `signoff run signoff/atyrau_demod.toml --only mutants,coverage` at
  commit 8aee552, four of 30 over all modules and two of 20 in control. Three are equivalent
  at the ports but unproved, and doc/design_review.rst (M1 to M3) gives the argument for
  each: the read select of u_cb0 held on, one bit of the constant u_pm write mask tied high,
  and a byte written to a free output-ring slot during a bus reset, which is written again
  before it is read. One changes the reset value of a soft-demapper valid that is
  overwritten before it is used, and one delays the Viterbi scheduler by up to one traceback
  at a block boundary. The last reads the chip ring only at slot_cycle 5, so the ring drains
  at one chip a slot instead of two and a two-chip slot in mid-frame leaves one chip more in
  the ring. That delays a frame's end and its return to search by about half the ring depth
  in chip periods but changes no byte or status, and the specification sets no bound on that
  delay for a test to hold.
  A core reset with a channel idle (CH_QUALITY loaded without its status) is caught by run
  reset_core. A chip count left run down in WAIT is caught by run phr_wait, in which channel
  1 receives a good frame after a frame aborted while it waited for its header result (the
  draw puts that mutant on channel 1 alone).
- The ECO reads slew against the limit less 0.25 ns when it chooses drivers to upsize, a
  margin set from one trial round (R11's routed database, where the round's antenna diodes
  took loads from under 1.47 ns to 1.62 ns); it upsized 159 cells in R12, where a smaller
  margin with a second round might have changed fewer. repair_design still counts slew
  violations on its own placement estimates and changes nothing for them (21 in R12).
- Runs repeat exactly only up to global routing. R11 and R12 repeated each other to the
  last stage at 14 threads, but R14, a build of the same stage inputs from an empty folder
  at the same thread count, left R12 in the antenna repair after global routing: the same
  netlist (apart from source paths in attributes), placement and clock tree, the same
  global route and timing repair, and then 296 nets over the rule at the repair's second
  iteration against R12's 297 (76 jumpers against 82), so its detailed route and ECO differ.
  From one clock-stage database (the released tree on the face-strip floorplan) at 4
  threads, four global-route stages (one in a longer folder name) gave the same log,
  antenna iterations and diodes (7,188) and the same diodes, guides and ids; their
  databases differed at most in the access-point back-reference lists of two pins. Three
  first detailed-route passes (iterations 0 and 1) from two of those databases gave
  byte-identical results (56,867 and 33,749 violations). The antenna section alone, rerun
  from a checkpoint before it, repeated itself byte for byte at 1, 2 and 4 threads, but chose
  differently from the same section inside the stage from its first iteration's jumpers
  (560 against 557), so the repair depends on the global router's state in the session and
  not on the database alone. Nothing here reproduced the R12 and R14 split; 14 threads,
  stage inputs rebuilt from synthesis and R14's machine load were not tried, so its cause is
  still not found and no setting is pinned for it.
- The clock tree is balanced at the clock stage on placement estimates, and again in the
  ECO's first three rounds, each on the extraction of the round before, with a fourth round
  that trims the taps beyond 3.40 ns and 2.90 ns at ss (run R22). A stage counts by its place
  in the chain (0.17 to 0.26 ns, from R21's ECO extraction), but what it is worth depends on
  the edge at the chain's first stage: the four taps on the outer_1 net, whose first stage
  takes a 0.92 ns edge, moved by about 0.3 ns a stage and swung across the target in each
  of R22's balance rounds. A tap that loses its whole chain loads its column net and makes
  the column's other taps 0.05 to 0.11 ns later, which the next round takes up only in part,
  so the target rose from 3.214 to 3.291 ns over R22's three rounds and the third round's
  added stages put 34 taps' latest registers over 3.40 ns until the trim took them back.
  The trim's bounds leave scan_clk 0.05 ns inside its targets and rest on the root muxes'
  difference of 0.05 ns measured on R21; the ECO does not time mode shift itself. The
  clock-stage estimate does not follow the routed clock layers, so the bar for routing in
  the specification still rests on the change that routing made to other trees.
- R22's fourth ECO round ran at d68aa28 in a session resumed from the database that the
  third round of `make eco` at 4372df7 wrote; the GDS step and the eco stamp were then run
  and written by hand with the make target's commands. d68aa28 runs rounds 1 to 3 as
  4372df7 does, but a `make eco` of d68aa28 from an empty folder was not run, and the ECO's
  rounds have not been shown to repeat exactly, so such a build may differ from R22.
- The ECO's clock pin slew step judges tt's 150 ps limit at ss, through the ss to tt ratio
  of 1.65 to 1.70 read on R19's sign-off extraction, since the ECO times ss and ff only.
  A driver whose ratio is larger would pass the ECO and fail sign-off.
- The ECO's clock figures take each pin at its active edge, so a lockup latch counts with
  its falling edge, where the clock report takes the rising edge at every pin: the ECO's
  expected latest clk_core pin in R19 was a lockup latch at 3.48 ns, whose rising edge the
  clock report reads at or below 3.38 ns.
- Icarus 13 refuses the unpacked array parameters in corr_bank.sv and corr_cordic.sv and
  stops on the struct arrays of frame_ctrl.sv, so scripts/xprop_sim.py simulates the RTL as
  Yosys elaborates it, in Icarus.
- The bench takes about 30 s on an idle machine and over 40 s on a loaded one. With run
  phr_wait in place of phr_cut its twelve runs took 58 s in all on a machine with a load of
  about 14 (`signoff run --only design,bench`).

`make ci` (the test command of `.ci/run`) passed 11 steps of 11 in 665 s in a clean clone of
commit d68aa28, the release 1.4 tree, beside no other run (in 731 s on 5342209, release 1.3). CI (`.ci/run`) passed on a clean clone of commit 6a987f2 with an empty HOME in 1,436 s (24
minutes). On commit 44846ad it passed 10 steps of 10 in 1,535 s at the lowest scheduling
priority beside R11's global placement: the flow step (placement without timing) took 904
s and the function checks (mutants and coverage included) 1,224 s beside it. On commit
f3d2bfe the flow steps of CI (placement without timing, the floorplan check and its fault
test) passed in a clean clone, and `signoff run --early` passed on the timing-driven
placement of the same floorplan; the whole of `.ci/run` was not run on the commits after
release 1.1.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the CI test command (`scripts/ci.sh`): unit tests, then `signoff run --only lock,design,bench,mutants,coverage` beside the flow through global placement (placed without timing), the floorplan check and its fault test, `signoff run --early` |
| `make synth`, `floorplan`, `globalplace`, `place`, `cts`, `route`, `final` | one flow stage each; a stage runs again only when the content of its inputs changes |
| `make signoff` | every stage to GDS, then `signoff run signoff/atyrau_demod.toml` and the project's own checks |
| `make picture` | draws `build/picture/layout.png` (1600 by 1150) and `layout-small.png` (700 wide) from `7_eco.odb`, or `6_final.odb` when the ECO has not run: routed metal, macro names, the clock trunk and its taps; `PICTURE_ODB=` draws any other stage and `PICTURE_CAPTION=` names the run |
| `make handoff` | the hand-off views of the ECO's database in `build/handoff` (GDS, abstract LEF, netlist, SPEF, Liberty and standalone SDC at three corners and both modes), each read back by its consumer (`scripts/handoff_readback.py`) |
| `make hold-document RUN=Rnn` | writes doc/generated/hold_report.rst, the hold report by domain pair, mode and corner (`scripts/hold_document.py`), with sign-off's figures for the same database |
| `make integration-tables RUN=Rnn` | the generated pin, supply-pin and clock-insertion tables of the integration notes |
| `ODB=... SRAM_VIEWS=... OUTPUT=paths.csv openroad -exit scripts/clock_paths.tcl`, then `python3 scripts/clock_diagnosis.py paths.csv --out diagnosis.txt` | every clock pin's path back to its port, stage by stage (cell, delay, input slew, fanout, net span), and the histograms and stage tables against the clock budget (`CORNER=`, `MODE=shift`, `SPEF=` optional) |
| `python3 tests/cases/gen_cases.py` | writes the bench vectors from the reference model |

Results go to `build/` (`BUILD=` moves them). `NUM_CORES` sets the threads of the flow
(8 by default).

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD
and Yosys (read_slang), Verilator 5, Icarus Verilog, KLayout, Magic and Netgen, Python 3 with
NumPy and pytest, and the sky130A PDK (sky130_fd_sc_hd and sky130_sram_macros).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `atyrau_demod.sv` is the top |
| `sim/` | simulation models of the kit SRAM macros |
| `model/` | Python reference model: frame builder, channel, and bit-exact models of tracking, acquisition and the Viterbi decoder |
| `tb/` | top-level self-checking testbench |
| `tests/` | bench vectors and their generator (`tests/cases/`), unit tests, check tests |
| `constraints/` | SDC for modes func and shift, and the flow's copy |
| `flow/` | ORFS configuration and hooks, synthesis, scan, floorplan, grid and clock scripts |
| `scripts/` | CI runner and the project's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
