R10 Closure run: clock-pin slew fixed in the tree build, the ECO's extraction apart
===================================================================================

R10 is the closure run after R09. Two causes found on R09's databases were fixed first,
each judged on R09's own databases before R10 started its clock stage:

- the clock-pin slew of R09 (578 ps at tt against 150 ps, 1,627 pins), fixed in the tree
  build (commit 414b920);
- the ECO's stop on DRT-1010 (66 non-orthogonal wires), fixed in the ECO's extraction
  (commit 8b8a303).

R10 ran ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` on a clean clone with an empty
build folder: synthesis, floorplan and placement at commit dc51d19 with 8 threads, then,
after the two commits above (whose files belong to later stages, so the stamps kept the
first three), the clock stage and everything after it at commit 8b8a303 with 10 threads.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan (8 threads)
     - 196, 91
     - 84,936 cells after synthesis, as in R09
   * - global placement, placement (8 threads)
     - 3,128, 588
     - the clock stage found the same 2,345 gate copies and 135 taps as trial 4 below on
       R09's placed database, so the placement repeats R09's
   * - clock tree (10 threads)
     - 862
     - at ss on placement parasitics: clk_core mean 3.621 ns, largest 4.228 ns, skew 0.876
       ns; hclk 3.563, 3.715, 0.443; clk_smp 3.593, 3.792, 0.277; tree means within 0.057
       ns. Setup +0.12 ns and hold +0.04 ns after the stage's repair (191 and 23 hold
       buffers)
   * - global route
     - 1,338
     - 619 cells moved out of the routing rows at the SRAM faces; no overflow; setup -0.07
       ns (TNS -0.22 ns) and hold +0.05 ns on global-route parasitics after its repair
   * - detailed route
     - 5,499
     - violations 57,655, 33,655, 31,560, 4,566, 637, 148, 50, 18, 17, 17, 2, 0; two antenna
       passes (87 and 7 diodes) ended with no antenna violation
   * - finishing
     - 488
     -

Clock-pin slew: diagnosis
-------------------------

Sign-off's register table of R09's routed database at tt (``register`` rows of
sta.tsv) gives 1,635 clock pins over 150 ps. Their drivers, read from the routed
netlist:

.. list-table::
   :header-rows: 1

   * - Driver of the pin's clock net
     - Pins over 150 ps
     - Pins in all
   * - sdlclkp_4 (gate copies)
     - 1,608
     - 10,580
   * - sdlclkp_1 (the sample clock's gate)
     - 19
     - 19
   * - clkbuf_8 (leaves)
     - 0
     - 6,052

The gate copies over the limit drive 10 to 12 registers (157 nets; median pin slew
168 ps). The sample clock's one gate drove its 19 registers directly: the clock stage
copied the gates of clk_core and hclk by place, but the sample clock went to the tree
builder alone, which builds no tree below a gate whose net is not listed. The SRAM clock
pins were moved up their tree to earlier nets for their lead and sat at the end of 300 to
550 um of those nets' wire.

Clock-tree trials on R09's placed database
------------------------------------------

Each trial ran the flow's clock stage (``do-cts``) on R09's 3_place.odb with 4 threads;
the slew is read at tt with placement parasitics on every register and macro clock pin
(16,674), the insertion from the stage's own report at ss.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_core mean / largest / skew at ss (ns)
     - clk_smp skew (ns)
     - Pins over 150 ps
     - Worst slew
   * - R09
     - none (gates of 12 within 120 um)
     - 3.458 / 4.048 / 0.882
     - 0.531
     - 1,737
     - 583 ps, u_sample_capture.sample_q[0]_reg
   * - 1
     - the sample clock's gate copied like the others
     - 3.458 / 4.048 / 0.882
     - 0.266
     - 1,718
     - 435 ps, u_sv1.u_sram/clk0
   * - 2
     - 1 and gates of 8 within 80 um
     - 3.472 / 3.974 / 0.753
     - 0.266
     - 48
     - 446 ps, u_cb1.u_sram/clk0
   * - 3
     - 1, gates of 8 within 60 um, a clkbuf_4 of its own at each moved SRAM clock pin
     - 3.616 / 4.225 / 0.874
     - 0.277
     - 0
     - 145 ps, u_soft_demap.queue[1][41]_reg
   * - 4
     - 3, with the pin's net chosen 0.40 ns ahead of its target for the buffer
     - 3.624 / 4.225 / 0.874
     - 0.277
     - 0
     - 145 ps, u_soft_demap.queue[1][41]_reg

In trial 2 the 43 register pins still over sat behind gates of 8 registers that spanned 73
to 80 um (150 to 165 ps), and the SRAM clock pins read 0.22 to 0.45 ns. In trial 3 the
own buffer made two SRAM clock pins late against their flops (u_cb1 clk0 by 0.24 ns,
u_sv0 clk0 by 0.04 ns), because a pin's net was chosen with room for 0.20 ns; with 0.40
ns (trial 4) every SRAM clock pin leads its flops by 0.22 to 0.49 ns at ss. Trial 4 is
commit 414b920. It costs clk_core 0.17 ns of mean and largest insertion at ss, since the
taps drive 2,345 gate copies in place of 1,253; insertion was missed before and stays in
signoff/pending.

DRT-1010 in the ECO: diagnosis
------------------------------

A scan of every net's wire for a piece that is neither horizontal nor vertical
(odb::dbWireDecoder) found none in R09's 5_2_route, 5_3_fillcell and 6_final databases.
The ECO script run on 6_final.odb with the same scan after each step found 17 such nets
right after its extraction, before any edit (core_clock_tap_8_clock, core_clock_tap_33_clock
and others): OpenRCX reorders the wires of the session that extracts them. R07's ECO read
SPEF from another session, which is why it routed. Since 8b8a303 the ECO extracts each
corner from the written database in an openroad session of its own (flow/extract_session.tcl,
both corners side by side), reads the SPEF, and before its detailed route counts nets with a
diagonal piece and routes them again. On R09's 6_final.odb the ECO then reported::

   eco: 49 new or resized cells, 98 nets to route again
   eco: 1 nets break an antenna rule
   eco: 0 nets with a diagonal wire piece

and its detailed route ran.

ECO trials on R09's routed database
-----------------------------------

Two more ECO runs on R09's 6_final.odb (5 and 6 threads) showed what the ECO's repair
left:

- Antenna. After the ECO's detailed route check_antennas found 10 nets. The repair with
  five iterations and a margin of 30 saw 144 nets, put in 353 diodes (305, 34, 14) and 26
  jumpers, and the router started from 6,290 violations; with one iteration and a margin
  of 5 (commit 4480dca) it saw 19, put in 54 diodes and started from 1,328. Either way one
  net was left after three passes: net9286 into u_di1.u_sram/din0[6], met4 side-area ratio
  17,784 against 8,694. The SRAM views give an input 0.06 um2 of gate area, and no number
  of diodes lifts the allowed ratio that far, so the ECO now puts a buf_4 beside an SRAM
  input that breaks the rule (commit 8b6bcf6). On R09's routed database that buffer was
  legalised at (1019.82, 116.96), beside the pin.
- SRAM data-input slew. After the first round the ECO's own extraction still read
  u_di0.u_sram/din0[29] at 2.32 ns (limit 1.5), 124 slew and 3 capacitance misses in all;
  repair_design had resized the register to sdfxtp_4 and stopped. The net: the register
  sits at the SRAM's north face beside the pin (1187.26, 2056.32), and the same net runs
  round the macro to a buf_4 and eleven antenna diodes at (1159, 1610) on its south side,
  so the pin sees the slew of the whole net (0.39 pF). The ECO now splits such nets at the
  driver: where an SRAM input reads over 1.2 ns at ss, a buf_8 beside the driver takes
  every load but the SRAM pins. On R09's routed database with the ECO's extraction that
  split 42 nets (u_cb0, u_di0, u_di1, u_fifo data inputs, 3 to 33 loads each), which
  accounts for sign-off's 980 pins over the limit: each such net's every load is over.

The ECO of R10
--------------

The ECO ran three times on R10's routed database (14 threads from the third start):

1. Stopped by hand 12 minutes in: the antenna scan ran after the new split and read the
   split nets' old wires, so it buffered 30 SRAM inputs that broke no rule (fixed in
   ec7b899, the scan now comes first).
2. Stopped on ``[ERROR DRT-0352] Input route guides are congested.`` at the detailed route
   of its first antenna pass, after the repair's own reroute of 34 diode nets (fixed in
   88cde51: congested guides are made again unmarked before each detailed route; 482, 144
   and 65 were so in the third start's antenna passes).
3. Its first round ran to the end. Its second round spent over 20 minutes in
   ``remove_fillers`` without a line of output; gdb showed the main thread in
   ``drt::DesignCallBack::inDbITermPostDisconnect`` under ``dpl::Opendp::removeFillers``:
   once the detailed router has run in a session, every pin it loses costs it a search of
   the net, and the fillers' supply pins sit on nets with hundreds of thousands of pins.
   It was stopped, and since b57f73c the fillers go in once, after the last round. That
   change has not been run through a whole ECO.

The third start's first round, from the ECO's own extraction of the routed database::

   eco before:
   worst slack max -0.13
   worst slack min -0.00
   tns max -0.37
   u_di0.u_sram/din0[26]                   1.50    2.03   -0.53 (VIOLATED)
   place8093/X                             0.20    0.25   -0.05 (VIOLATED)

- root chains: clk_smp and hclk one clkbuf_4 stage each;
- 41 SRAM data-input nets split at their driver (u_cb0, u_di0, u_di1, u_fifo, u_sv0, u_sv1),
  no SRAM input broke an antenna rule on the routed wires;
- repair_design: 64 slew and 2 capacitance violations, 39 resized, 6 buffers in 66 nets;
  repair_timing: 3 setup endpoints (one resize), 10 hold buffers;
- 99 new or resized cells, 197 nets routed again; the router's violations 1,707, 197, 126,
  0;
- antenna passes: 8 nets (34 diodes), 2 nets (9 diodes), 2 nets (2 diodes); one net left,
  net9588 into _112621_/A1 (a21oi_1), side-area ratio over its 3,130 limit;
- after the round, on its own extraction: setup +0.10 ns, hold +0.021 ns, 123 slew misses
  (worst u_deinterleaver.di0_wr_data[8]_reg/D at 3.74 ns against 1.5 ns) and 5
  capacitance misses (worst wire11773/X, a repeater that repair_design put in on wire-load
  estimates, at 0.20 pF against 0.08 pF). These are what the second round would have
  repaired on the first round's parasitics.

The round writes its database as 7_eco_round_1.odb before extracting it. With the ECO
stopped, that database, written out as DEF in the results folder (the layer map finds the
LEFs from there) and streamed to GDS with the flow's def2stream command, is what sign-off
and the hand-off views were run on below. They were not made by ``make signoff`` and
``make handoff``, whose ECO stage did not end.

The first sign-off start on that database stopped its logic checks at once::

   ERROR rtl          0 of 1 items passed, 50 s
           error run: yosys exited with 1: .../layout/final.v:335071: ERROR: Cannot add cell
           `\u_cb0_u_sram_clk0_own' because a signal with the same name was already created

The clock stage of 414b920 gave each moved SRAM clock pin's own buffer the name of its
net. The clock script now names the buffer ``<pin>_own_buffer`` (94a78d1, not yet run
through a clock stage). To judge R10 without a new run from the clock stage, the same
rename was made on a copy of the round's database, in a session of its own (16 instances,
no other instance shares a name with a net afterwards), which was then written out as DEF
and streamed to GDS as above::

   foreach inst [$block getInsts] {
     set name [$inst getName]
     if {[string match *_own $name] && [$block findNet $name] ne "NULL"} { $inst rename ${name}_buffer }
   }

Sign-off ran on that copy with a configuration of its own that names it
(signoff/atyrau_demod-eco1.toml in the run's clone, not committed), ``signoff run
signoff/atyrau_demod-eco1.toml --record -j 12``, and the hand-off views with
``make handoff-views HANDOFF_FROM=<that folder>``.

Sign-off on the first ECO round
-------------------------------

``signoff run signoff/atyrau_demod-eco1.toml --record -j 12`` (started at 10:51; every check but DRC had reported 65 minutes later)::

   PASS  lock, design, size, structure, bench, coverage, equiv, rtl, crossings, gatesim, mutants
   PASS  placement, grid, macros, power, ir, routing, lvs, parasitics, corners
   PASS  slack, clocks, sdc, constrained, exceptions
   FAIL  antenna      0 of 1 items passed, 781 s
           fail nets: 1 nets break an antenna rule: net9588 on met4 at _112621_/A1 (ratio 3140.33, at most 3130.28)
   FAIL  electrical   7 of 19 items passed, 2658 s
           fail slew/func/ss_100C_1v60: 123 pins over; worst u_deinterleaver.di0_wr_data[8]_reg/D 3.736 ns (at most 1.5), wire11773/X 3.717 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 5 pins over; worst wire11773/X 201.8 fF (at most 81.49), place10169/X 212.5 fF (at most 198.7)
           fail slew/func/tt_025C_1v80: 2 pins over; worst u_deinterleaver.di0_wr_data[8]_reg/D 2.245 ns (at most 1.5), wire11773/X 2.229 ns (at most 1.5)
   (DRC still running when this record was written; no verdict line yet)

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 (sign-off)
     - R10 (sign-off on the first ECO round)
   * - worst setup, func at ss
     - +0.311 ns (eight trunk nets open)
     - +0.098 ns
   * - worst hold at ff, tt, ss
     - +0.004, +0.072, +0.283 ns
     - +0.021, +0.088, +0.292 ns
   * - clock-pin slew at tt
     - 306 ps, 72 pins over 150 ps
     - passes
   * - slew misses at ss
     - 14 SRAM data inputs, worst 1.788 ns
     - 123 pins, worst 3.736 ns (a register's D behind repeater wire11773)
   * - capacitance misses at ss
     - 1
     - 5
   * - antenna
     - 1 net
     - 1 net
   * - routing, LVS, DRC, parasitics
     - eight trunk nets open
     - routing, LVS, parasitics pass; DRC still running (it passed on the routed database before the ECO, 3 of 3 items)
   * - clk_core at ss: mean, latest, latest less earliest
     - 3.17, 3.95, 1.14 ns
     - 3.405, 4.042, 0.954 ns
   * - static drop VDD, VSS
     - 0.28%, 0.29%
     - 0.32% (5.70 mV), 0.31% (5.66 mV), estimate
   * - SRAM address and mask pin slew (scripts/sram_pin_slew.tcl)
     - 0.101 ns, 2 of 173 over
     - 0.097 ns, 0 of 173 over

Clock figures are sign-off's register arrivals (the ``sink`` rows of its timing table) in
mode func. The tree means lie within 0.081 ns at ss, 0.071 ns at tt and 0.080 ns at ff.

The hand-off views of the same database (``make handoff-views``, 749 s for the first build,
726 s after the netlist change) read back once the netlist kept the antenna diodes and the
GDS check counted the top's SRAM masters (see the commits of the hand-off read-back): the
netlist, SPEF and standalone SDC give the build sessions' slack at every corner and mode
(func at ss: setup +0.0975 ns, hold +0.2921 ns; at ff: hold +0.0212 ns), OpenROAD reads the
LEF (3015.3 by 2162.4 um, 147 signal pins), KLayout the GDS (one top, three SRAM masters,
149 labels). The Liberty models against the netlist timed without derates: input setup up
to 0.18 ns pessimistic and output hold up to 0.10 ns optimistic at ss (shift), as the
integration notes say. The read-back after the last change was run by hand on the views
already built (``python3 scripts/handoff_readback.py``, exit 0).

Not run on R10: the ECO's second round (stopped), ``make signoff`` and ``make handoff`` to
their end, and the fill-after-the-last-round and buffer-name fixes through a whole flow.
