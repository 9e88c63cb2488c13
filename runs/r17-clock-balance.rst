R17 Tap balance, root chains and the far west driver at the clock stage
=======================================================================

R16's tree (commit d2d345b) missed the bar for routing on clk_core's latest register
(3.738 ns against 3.70 ns) and on hclk's latest register and skew (3.812 and 0.398 ns
against 3.62 and 0.31 ns). R17 read that tree stage by stage with
``scripts/clock_paths.tcl`` and ``scripts/clock_diagnosis.py`` and changed the three
things that set the misses. The trials ran the clock stage of the flow with 2 to 5 threads
on the placement of the project's build folder (the face-strip floorplan, as in R16's run
tB), each from its own copy of the hooks, and were read with the clock report on placement
parasitics. The chosen hooks are commit c38f1fc.

What set the misses
-------------------

- Tap balance. In tB the latest taps were balanced ones: the balance counted 0.2 ns a
  buffer and rounded to the nearest step, and landed taps up to 0.15 ns past the latest.
  Measured per tap in t5a, one clkbuf_2 moved the registers by 0.16 to 0.21 ns, two by
  0.29 to 0.38 ns, three by 0.46 to 0.56 ns and four by 0.63 to 0.73 ns. The first buffer
  costs less than its own delay because the clkbuf_16 tap behind it then sees a sharp edge
  in place of the column net's 0.5 to 0.6 ns slew. Taps left without a buffer also became
  up to 0.1 ns earlier once their neighbours on the column took buffers, since a clkbuf_2
  loads the column less than a clkbuf_16.
- Far west columns. Column inputs were reached at 1.88 ns on the four far west columns,
  1.69 ns on the near west, 1.62 ns on the near east and 1.85 ns on the far east ones
  (tB). The far west spine inverter stood at the centre and its net ran 0.7 mm back west,
  so column 0 (18 taps, 1,494 um of net, 0.66 ns) held the latest unbalanced taps.
- hclk. The bus taps had no balance (tap means 3.41 to 3.78 ns), and the root chain
  matched hclk's mean to clk_core's, which put hclk's latest register 0.28 ns past
  clk_core's mean.
- scan_clk. Its earliest flops were the five free sample-clock registers (reset
  synchroniser and sample toggle), 0.15 ns ahead of the twenty behind the sample clock's
  gates, because the tree builder does not balance gated against free branches. Its
  latest is clk_core's latest plus 0.057 ns, since the scan_clk port carries three loads
  (0.026 pF against 0.010 pF on clk_core).

Trials
------

Figures at ss_100C_1v60 in ns, mean, latest and skew, from the clock report; the spread is
the largest spread of the three trees' means over ss, tt and ff.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - clk_core
     - hclk
     - clk_smp
     - scan_clk (shift), latest and skew
     - Spread
   * - tB
     - R16's committed tree (d2d345b)
     - 3.534, 3.738, 0.389
     - 3.671, 3.812, 0.398
     - 3.573, 3.615, 0.161
     - 3.872, 0.476
     - 0.148
   * - t5a
     - bus taps balanced; balance with a first step of 0.30 ns; root chains aimed at
       clk_core's mean
     - 3.521, 3.741, 0.553
     - 3.364, 3.510, 0.308
     - 3.366, 3.408, 0.161
     - 3.797, 0.608
     - 0.157
   * - t5b
     - t5a with a first step of 0.24 ns
     - 3.585, 3.782, 0.594
     - 3.368, 3.504, 0.285
     - 3.366, 3.408, 0.161
     - 3.838
     - not read
   * - t6a
     - balance counted at 0.17 ns a step in two measured passes
     - 3.601, 3.775, 0.408
     - 3.397, 3.527, 0.217
     - 3.366, 3.408, 0.161
     - 3.831, 0.643
     - 0.235
   * - t6b
     - t6a with the far west spine inverter at the median x of its columns
     - 3.517, 3.727, 0.389
     - 3.397, 3.527, 0.217
     - 3.366, 3.408, 0.161
     - 3.783, 0.595
     - 0.151
   * - t6d
     - t6b with three passes, the first counted at 0.21 ns so that it stops short
     - 3.528, 3.731, 0.393
     - 3.396, 3.527, 0.243
     - 3.366, 3.408, 0.161
     - 3.787, 0.598
     - 0.162
   * - t6f
     - t6d aiming 0.08 ns below the latest free tap, sample-clock leaf balance
     - 3.466, 3.623, 0.391
     - 3.359, 3.482, 0.242
     - 3.199, 3.235, 0.052
     - 3.680, 0.555
     - 0.267
   * - t6g
     - t6d balanced on each tap's latest register, aiming 0.05 ns below, sample-clock leaf
       balance
     - 3.501, 3.656, 0.364
     - 3.363, 3.493, 0.251
     - 3.405, 3.441, 0.052
     - 3.713, 0.412
     - 0.138

The far west inverter took the latest unbalanced tap from 3.654 to 3.549 ns (t6a against
t6b at the balance), and the latest free taps moved to column 12 on the far east side. In
t6d the deepest-balanced taps still came out 0.06 ns past their aim, and their registers
spread 0.06 to 0.10 ns around the tap mean, which set the tail. Aiming below the latest
free tap (t6f) took clk_core's latest register to 3.623 ns. t6f's sample-clock chain
stopped a step short (five stages, 0.14 ns short of its aim, as the chain's top-up rounded
down), so clk_smp sat 0.3 ns under clk_core and began scan_clk's skew; t6g's chain took
six stages. The committed hooks take t6f's balance and round the chain's top-up to the
nearest step, which gives clk_smp t6g's six stages. That combination was not run as a
trial. The clock stage of the release run R18 is its first measurement, on a placement
that came out the same as the trials' (the same balance counts and chain figures in the
stage log), read with the clock report on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree (R18, clock stage, ss)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - Bar for routing (latest, skew)
   * - clk_core
     - 3.466
     - 3.623
     - 0.391
     - 3.70, 0.52
   * - hclk
     - 3.359
     - 3.482
     - 0.242
     - 3.62, 0.31
   * - clk_smp
     - 3.405
     - 3.441
     - 0.052
     - 3.53, 0.53
   * - scan_clk (mode shift)
     - 3.517
     - 3.680
     - 0.391
     - 3.70, 0.52

The spread of the means is 0.107 ns at worst over ss, tt and ff. Every row clears the bar,
so R18 went on to routing. The stage's own repair ended with setup +0.43 ns and hold
+0.04 ns with 38 hold buffers.

Three trial starts failed in the new sample-clock step and are not in the table: t6e and
the first t6f and t6g looked up registers by the timing graph's pin handles, and then by
unescaped names, where the database escapes the brackets of bus registers. The step now
stops the stage with an error on a register it cannot find.

What was not checked
--------------------

- Every trial used one placement; the release run places again.
- The bar's routing credit still comes from the released tree (R15 against R14); the first
  routed run of this tree sets it again.
- No clock-stage picture was drawn for these trials.
