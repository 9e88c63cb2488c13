# ATYRAU-DEMOD

ATYRAU-DEMOD is the receive baseband of an eight-channel IEEE 802.15.4g MR-O-QPSK modem
for a smart-utility mesh SoC. It takes time-multiplexed 8-bit I/Q samples on the west edge
(two per chip, 1 Mchip/s per channel), tracks chip timing and carrier phase per channel,
searches the preamble with a bank of 16 complex correlator lanes, despreads every rate mode,
decodes the rate-1/2, K = 7 code with a 64-state soft Viterbi decoder, checks the CRCs and
hands decoded bytes to the MAC on the east edge, with an AHB-Lite register slave. It is
hardened flat in sky130hd as one level, `atyrau_demod`, with eight SRAM macros, at 80 MHz.

![Placed design](runs/r03-placement.png)

The design is **not signed off**. The table gives every target against its measured figure
and the run that gave it. Open items are listed in `signoff/pending`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns), setup at ss_100C_1v60 with 5% OCV and 0.375 ns uncertainty | +1.04 ns worst setup slack after placement, before the clock tree (goal at this stage: no worse than -0.625 ns) | run R03 |
| Decoded rate | 500 kb/s on each of eight channels at once | 500.0 kb/s lowest channel (`FIGURE decoded_kbps`) | bench run workload |
| Rate switch | rate mode at the despreader within 256 chip periods of the last header chip, all eight channels together | 27 chips held in the ring at the switch, worst frame | bench run switch |
| Search time | ceil(96/LANES) passes, 6 at 16 lanes | every preamble of more than 8 periods received, shortest received 2 | bench run search |
| Cells | about 38,000 (estimate), LANES 16 to 48 | 85,517 at LANES = 16 (81,729 at the first synthesis) | runs R01, R03 |
| Outline | rectangle 1.4:1, 46% starting utilisation | core 2995.5 by 2140.6 um (0.7146 high to wide), 46.0% at the floorplan, 46.2% placed | run R03, CI |
| Signal and grid layers | signals met1 to met4, grid met4 and met5 | set in the flow; no signal above met4 | floorplan check |
| Setup and hold uncertainty | 0.375 ns on clk_core, 3% of period elsewhere, 50 ps hold, 150 ps more hold at every SRAM pin | in constraints/func.sdc and shift.sdc | `signoff --early`: sdc passes |
| SRAM address and mask pin slew | 0.1 ns | 0.091 ns worst of 173 pins at ss | scripts/sram_pin_slew.tcl, run R03 |
| Hold at ss, tt and ff, both modes | no violation, hold buffers under 8% of cell area | not measured yet (no routed database) | open |
| Clock trees | skew 0.6 ns within a domain, insertion 3.5 ns, trees within 0.4 ns | first trials at ss: largest insertion 5.59 ns, clk_core skew 0.88 ns, means within 0.16 ns, hold buffers 0.34% | run R04, open |
| Static IR drop | 2% per rail | 0.50% on VDD and VSS (estimate: placed, vectorless, sources on the whole top layer) | run R03 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 22 of 30, 16 of 20 | `signoff --only mutants` |

## Status

Closed: the specification and reference model, the full RTL at LANES = 16 with its
self-checking bench (eleven runs, all passing), constraints for both modes, synthesis with
scan flops and clock gates, the floorplan, power grid and placement, and the CI flow through
global placement with the floorplan check and the early sign-off run.

Open:
- The clock trees, routing, fill, GDS and the ECO stage have run on an earlier database
  (runs R04, R05: no overflow, detailed routing clean after nine iterations, 0.87% and 0.89%
  static drop estimated on the routed grid), but the full `make signoff` has not yet run to
  a verdict, so sign-off figures for hold, electrical limits, DRC and LVS do not exist yet.
- Mutants: 22 of 30 caught over all modules (`signoff/pending`). The survivors are listed
  there with their reasons.
- Weaknesses known from reasoning and not yet covered by a test: no bench run cuts a frame
  inside its PHR and then receives a frame on that channel, and no run has a PHR result that
  finds the whole frame already in the chip ring.
- Icarus 13 does not accept the unpacked array parameters in corr_bank.sv and
  corr_cordic.sv, so scripts/xprop_sim.py simulates the RTL as Yosys elaborates it.

CI (`.ci/run`) passed on a clean clone of commit 9df6b41 with an empty HOME, 10 steps of 10,
in 63 minutes on a loaded machine (about 30 unloaded): 11 of them for the mutants and most
of the rest for the timing-driven global placement.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the CI test command (`scripts/ci.sh`): unit tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan check and its fault test, `signoff run --early` |
| `make synth`, `floorplan`, `globalplace`, `place`, `cts`, `route`, `final` | one flow stage each; a stage runs again only when the content of its inputs changes |
| `make signoff` | every stage to GDS, then `signoff run signoff/atyrau_demod.toml` and the project's own checks |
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
