# ATYRAU-DEMOD

ATYRAU-DEMOD is the receive baseband of an eight-channel IEEE 802.15.4g MR-O-QPSK modem
for a smart-utility mesh SoC. It takes time-multiplexed 8-bit I/Q samples on the west edge
(two per chip, 1 Mchip/s per channel), tracks chip timing and carrier phase per channel,
searches the preamble with a bank of 16 complex correlator lanes, despreads every rate mode,
decodes the rate-1/2, K = 7 code with a 64-state soft Viterbi decoder, checks the CRCs and
hands decoded bytes to the MAC on the east edge, with an AHB-Lite register slave. It is
hardened flat in sky130hd as one level, `atyrau_demod`, with eight SRAM macros, at 80 MHz.

![Routed design, run R09](runs/r09-route-small.png)

The design is **not signed off**. The RTL is frozen at commit 9f33971 (LANES = 16): later
RTL changes need a reason from a report, a review or a failing test. The table gives every
target against its measured figure and the run that gave it, and `signoff/pending` lists
what is still open.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns), setup at ss_100C_1v60 with 5% OCV and 0.375 ns uncertainty | +0.311 ns worst setup at ss in func (estimate: 8 clock trunk nets are open, see below) | `make signoff`, run R07 |
| Hold at ss, tt and ff, both modes | no violation | +0.004 ns worst at ff, +0.072 ns at tt, +0.283 ns at ss, the same in shift | `make signoff`, run R07 |
| Hold buffers | under 8% of standard-cell area, by domain pair and corner | 272 hold buffers, 2,718 um2, 0.31% of 869,066 um2 | scripts/hold_report.tcl, clock_report.tcl, run R07 |
| Clock insertion | 3.5 ns at most per tree | 3.95 ns largest clk_core insertion at ss (mean 3.17 ns), clk_smp 3.75 ns, hclk 3.49 ns: missed | scripts/hold_report.tcl, clock_report.tcl, run R07 |
| Clock skew | 0.6 ns within each domain | clk_core 1.14 ns at ss and 0.70 ns at tt, clk_smp 0.76 ns at ss, hclk 0.20 ns: missed | scripts/hold_report.tcl, clock_report.tcl, run R07 |
| Tree means | the three functional trees within 0.4 ns | 0.375 ns worst of ss, tt and ff | scripts/hold_report.tcl, clock_report.tcl, run R07 |
| Static IR drop | 2% per rail | 0.29% on VSS and 0.28% on VDD (estimate: the SRAMs at the specified 3 mW each, workload activity, supplies at the met5 pins) | `make signoff`, run R07 |
| Setup and hold uncertainty | 0.375 ns on clk_core, 3% of period elsewhere, 50 ps hold, 150 ps more hold at every SRAM pin | in constraints/func.sdc and shift.sdc | `signoff --early`: sdc passes (CI) |
| SRAM address and mask pin slew | 0.1 ns | 0.101 ns worst, 2 of 173 pins over: missed | scripts/sram_pin_slew.tcl, run R07 |
| Outline | rectangle 1.4:1, 46% starting utilisation | core 2995.52 by 2140.64 um (1.399 to 1), die 3015.76 by 2162.40 um; 46.2% after global placement | run R07, floorplan check |
| Signal and grid layers | signals met1 to met4, grid met4 and met5 | no signal above met4 | floorplan check |
| Cells | about 38,000 (estimate), LANES 16 to 48 | 85,601 at LANES = 16, the smallest allowed | run R07 synthesis |
| Decoded rate | 500 kb/s on each of eight channels at once | 500.0 kb/s lowest channel (`FIGURE decoded_kbps`) | bench run workload |
| Rate switch | rate mode at the despreader within 256 chip periods of the last header chip, all eight channels together | 27 chips held in the ring at the switch, worst frame; 49 after a late header | bench runs switch, reset_smp |
| Search time | ceil(96/LANES) passes, 6 at 16 lanes | every preamble of more than 8 periods received, shortest received 2 | bench run search |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff run signoff/atyrau_demod.toml --only mutants,coverage` at commit 8aee552 |
| Coverage | 90% of lines and branches | 99.4% of lines (2,084 of 2,097), 98.2% of branches (797 of 812) | `signoff run signoff/atyrau_demod.toml --only mutants,coverage` at commit 8aee552 |

Figures that rest on the SRAMs' typical-only models (hold and setup at the macro pins, the
read paths, the SRAM clock advance) are estimates.

## Status

Run R09 is the closure run of the RTL with the fixes of review findings F2 and F3 (84,936
cells after synthesis), on the flow with the SRAM face cells, the hold margin on registers
that take SRAM read data, the third clock tree and the ECO's own extraction. Global routing
ended with no overflow once the routing row along each SRAM face was cleared of cells, and
detailed routing with no violation, the clock trunk included on the default wire rule. The
ECO's own extraction of that database with the kit's rules gave +0.17 ns of setup and
+0.02 ns of hold before its changes, with one SRAM data input still at 2.27 ns of slew.
The ECO's incremental routing then stopped on 66 non-orthogonal wires at SRAM and block
pins (DRT-1010), so R09 has no ECO database and was not signed off. Sign-off's slack,
clocks and electrical checks on R09's routed database without the ECO: setup +0.166 ns and
hold +0.021 ns pass in both modes at ss, tt and ff, while clock-pin slew (578 ps at tt on
1,627 pins), SRAM data-input slew (2.27 ns at ss) and 36 capacitance limits fail
(runs/r09-closure.rst).

The table above still gives the figures of run R07, the last run that reached a sign-off
verdict: **SIGNOFF FAIL**, 19 checks passed and 10 failed, with eight clock trunk nets left
open by the router under their double-width rule. At the clock stage of R09 the clk_core
tree measured 3.46 ns mean, 4.05 ns largest and 0.88 ns skew at ss on placement parasitics.
That is the best of three well-founded attempts, and clock insertion and skew stay open in
signoff/pending with what limits them.

Known weaknesses, found by reasoning or by probes and not fixed:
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
- Icarus 13 refuses the unpacked array parameters in corr_bank.sv and corr_cordic.sv and
  stops on the struct arrays of frame_ctrl.sv, so scripts/xprop_sim.py simulates the RTL as
  Yosys elaborates it, in Icarus.
- The bench takes about 30 s on an idle machine and over 40 s on a loaded one. With run
  phr_wait in place of phr_cut its twelve runs took 58 s in all on a machine with a load of
  about 14 (`signoff run --only design,bench`).

CI (`.ci/run`) passed on a clean clone of commit 0392b89 with an empty HOME, 10 steps of
10, in 40 minutes at the lowest scheduling priority beside a flow run. The function checks
(mutants and coverage included) run beside the flow, which places without timing in CI:
the flow took 16 minutes and the function checks 35. A clean-clone run of commit efca1fd
on a less loaded machine took 26 minutes; its early sign-off step failed on the SDC, which
commit 0392b89 fixed.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the CI test command (`scripts/ci.sh`): unit tests, then `signoff run --only lock,design,bench,mutants,coverage` beside the flow through global placement (placed without timing), the floorplan check and its fault test, `signoff run --early` |
| `make synth`, `floorplan`, `globalplace`, `place`, `cts`, `route`, `final` | one flow stage each; a stage runs again only when the content of its inputs changes |
| `make signoff` | every stage to GDS, then `signoff run signoff/atyrau_demod.toml` and the project's own checks |
| `make picture` | draws `build/picture/layout.png` (1600 by 1150) and `layout-small.png` (700 wide) from `7_eco.odb`, or `6_final.odb` when the ECO has not run: routed metal, macro names, the clock trunk and its taps; `PICTURE_ODB=` draws any other stage and `PICTURE_CAPTION=` names the run |
| `make handoff` | the hand-off views of the ECO's database in `build/handoff` (GDS, abstract LEF, netlist, SPEF, Liberty and standalone SDC at three corners and both modes), each read back by its consumer (`scripts/handoff_readback.py`) |
| `make hold-document RUN=Rnn` | the hold report by domain pair, mode and corner (`scripts/hold_document.py`), with sign-off's figures for the same database |
| `make integration-tables RUN=Rnn` | the generated pin, supply-pin and clock-insertion tables of the integration notes |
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
