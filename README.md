# ATYRAU-DEMOD

ATYRAU-DEMOD is the receive baseband of an eight-channel IEEE 802.15.4g MR-O-QPSK modem
for a smart-utility mesh SoC. It takes time-multiplexed 8-bit I/Q samples on the west edge
(two per chip, 1 Mchip/s per channel), tracks chip timing and carrier phase per channel,
searches the preamble with a bank of 16 complex correlator lanes, despreads every rate mode,
decodes the rate-1/2, K = 7 code with a 64-state soft Viterbi decoder, checks the CRCs and
hands decoded bytes to the MAC on the east edge, with an AHB-Lite register slave. It is
hardened flat in sky130hd as one level, `atyrau_demod`, with eight SRAM macros, at 80 MHz.

![Routed design, run R10](runs/r10-route-small.png)

The design is **not signed off**. Run R10 took the RTL from synthesis to a routed database
on a clean clone (`make signoff`), but its ECO stopped in its second round, so sign-off ran
on the database of the ECO's first round, with a configuration of its own: no verdict yet, since its DRC check was still running when this was written; every other check has reported, and the two that fail are listed in `signoff/pending`
(runs/r10-closure.rst). The RTL is frozen at commit 9f33971 (LANES = 16) with the fixes of
review findings F2 and F3: later RTL changes need a reason from a report, a review or a
failing test. The table gives every target against R10's figure, and `signoff/pending`
lists what is still open.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns), setup at ss_100C_1v60 with 5% OCV and 0.375 ns uncertainty | +0.098 ns worst setup at ss in func; shift +16.16 ns | `signoff run` slack, run R10 |
| Hold at ss, tt and ff, both modes | no violation | +0.021 ns worst at ff, +0.088 ns at tt, +0.292 ns at ss, the same in shift | `signoff run` slack, run R10 |
| Hold buffers | under 8% of standard-cell area, by domain pair and corner | 224 hold buffers, 2,242 um2, 0.25% of 880,834 um2 of standard cells (fill, taps and decap left out) | cells named hold<N> in R10's database, as scripts/hold_report.tcl counts them |
| Clock-pin slew | 150 ps at tt | passes (sign-off's clocks check, 16 of 16 items) | `signoff run` clocks, run R10 |
| Slew and capacitance limits | Liberty and SDC limits at every corner | 123 pins over the slew limit at ss (worst 3.736 ns against 1.5 ns) and 5 over capacitance, left for the ECO's second round: missed | `signoff run` electrical, run R10 |
| Antenna | no violation | 1 net at a ratio of 3140 against 3130: missed | `signoff run` antenna, run R10 |
| Routing, DRC, LVS, parasitics | clean | routing, LVS and parasitics pass; DRC was still running on this database (it passed on R10's routed database before the ECO) | `signoff run`, run R10 |
| Clock insertion | 3.5 ns at most per tree | clk_core 4.04 ns latest register at ss (mean 3.41 ns), clk_smp 3.70 ns, hclk 3.55 ns: missed | sign-off's register arrivals at ss (mode func), run R10 |
| Clock skew | 0.6 ns within each domain | clk_core 0.95 ns at ss and 0.52 ns at tt (latest less earliest register), clk_smp 0.33 ns, hclk 0.70 ns at ss: missed | sign-off's register arrivals, run R10 |
| Tree means | the three functional trees within 0.4 ns | 0.081 ns at ss, 0.071 ns at tt, 0.080 ns at ff | sign-off's register arrivals, run R10 |
| Static IR drop | 2% per rail | 0.32% (5.70 mV) on VDD and 0.31% (5.66 mV) on VSS (estimate: the SRAMs at the specified 3 mW each, workload activity) | `signoff run` ir, run R10 |
| Setup and hold uncertainty | 0.375 ns on clk_core, 3% of period elsewhere, 50 ps hold, 150 ps more hold at every SRAM pin | in constraints/func.sdc and shift.sdc; sign-off's sdc check passes | `signoff run` sdc, run R10 |
| SRAM address and mask pin slew | 0.1 ns | 0.097 ns worst (u_pm.u_sram/addr1[7]), 0 of 173 pins over | scripts/sram_pin_slew.tcl on sign-off's ss extraction, run R10 |
| Outline | rectangle 1.4:1, 46% starting utilisation | core 2995.52 by 2140.64 um (1.399 to 1), die 3015.76 by 2162.40 um; 46.2% after global placement | run R07, floorplan check |
| Signal and grid layers | signals met1 to met4, grid met4 and met5 | no signal above met4; routing check passes | `signoff run` routing, run R10 |
| Cells | about 38,000 (estimate), LANES 16 to 48 | 84,936 at LANES = 16, the smallest allowed | run R10 synthesis |
| Decoded rate | 500 kb/s on each of eight channels at once | 500.0 kb/s lowest channel (`FIGURE decoded_kbps`) | bench run workload |
| Rate switch | rate mode at the despreader within 256 chip periods of the last header chip, all eight channels together | 27 chips held in the ring at the switch, worst frame; 49 after a late header | bench runs switch, reset_smp |
| Search time | ceil(96/LANES) passes, 6 at 16 lanes | every preamble of more than 8 periods received, shortest received 2 | bench run search |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | passes (sign-off's mutants check) | `signoff run` mutants, run R10 |
| Coverage | 90% of lines and branches | passes (12 of 12 items) | `signoff run` coverage, run R10 |
Figures that rest on the SRAMs' typical-only models (hold and setup at the macro pins, the
read paths, the SRAM clock advance) are estimates.

## Status

Run R10 (runs/r10-closure.rst) is the closure run after R09. Before its clock stage, two
causes found on R09's databases were fixed and judged on R09's own placed and routed
databases: clock-pin slew (gate copies of 10 to 12 registers, the sample clock's uncopied
gate and SRAM clock pins at the end of long nets; now gate copies of at most 8 registers
within 60 um and a buffer of its own at each moved SRAM clock pin, 0 of 16,674 clock pins
over 150 ps at the clock stage) and the ECO's stop on non-orthogonal wires (its extraction
now runs in sessions of its own). Global routing ended with no overflow and detailed
routing with no violation and no antenna net, clock trunk included; sign-off's routing,
LVS, DRC, antenna and parasitics checks passed on R10's routed database before the ECO.

The ECO's first round split 41 SRAM data-input nets at their drivers (the SRAM pin had
shared a net with logic on the far side of its macro), repaired timing and slew, and left
one antenna net and 123 slew and 5 capacitance misses for its second round, which was
stopped after over 20 minutes in filler removal (the detailed router's callbacks; fillers
now go in once, after the last round). Sign-off ran on the first round's database:

setup +0.098 ns and hold +0.021 ns pass in both modes at ss, tt and ff; clock-pin slew,
routing, LVS, parasitics, IR drop, the logic checks (equivalence, RTL match, structure,
crossings), gate-level simulation, mutants and coverage pass; DRC was still running (it passed on the routed database before the ECO). Two checks fail,
both listed in `signoff/pending`: electrical (123 pins over the slew limit at ss, worst a
register's D input at 3.736 ns behind a repeater that the first round sized on wire-load
estimates, and 5 capacitance misses) and antenna (one net at a ratio of 3140 against 3130).
The SRAM address and mask pins meet 0.1 ns (0.097 ns worst). Clock insertion (4.04 ns
latest clk_core register at ss) and skew (0.95 ns) stay missed after three attempts, with
their cause in `signoff/pending`.

The hand-off views (`make handoff-views`) were built from the same database and read back
with their consumers, once the netlist kept the antenna diodes that the SPEF names.
Integration tables in doc/integration.rst come from that database.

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
- Two flow changes made after R10's clock stage have not run through a whole flow: the
  own buffer of a moved SRAM clock pin is named apart from its net (R10's netlist had a
  cell and a wire of one name, renamed on a copy for sign-off), and the ECO places filler
  cells once, after its last round.
- The ECO's first repair works on the parasitics of the routed database, so repeaters that
  repair_design adds are sized on wire-load estimates; in R10 one of them (wire11773) drove
  0.20 pF against 0.08 pF after routing. The second round exists for these, and R10 did
  not reach it.
- Cells in the routing row along each SRAM face are moved out before global routing
  (flow/hooks/pre_global_route.tcl, 619 cells in R10). A placement blockage over that row
  in the floorplan would keep them out in the first place.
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
