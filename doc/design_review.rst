Design review
=============

The plan was reviewed before design work by reading the requirements and the plan,
working concrete cases through it and recomputing its budgets. Nothing was simulated
at that stage. Each fault below was shown with a failing case, the plan was fixed, and
the last column names the test or run that covers the fix. A second reading of the
plan added cases C1 to C3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One bin rotation per chip shared by every lane covers one carrier bin a pass, so
       48 lanes take 3 passes where 2 would do and 24 lanes take 6 instead of 4.
     - serious
     - Three fixed rotators outside the lanes give every chip in all three bins. Each lane
       takes its own hypothesis's bin, so a search takes ceil(96/LANES) passes.
     - Bench run ``search``. Model check of the pass count at 16, 32 and 48 lanes.
   * - R2
     - The despreader reads only as many chips as are written, so the last chips of a
       frame stay in the chip ring. At RM3 they hold the tail, so the last traceback,
       the FCS check, mac_eof and the status never arrive. After a failed PHR the
       leftover chips shift the next frame.
     - serious
     - The ring is cleared at every SFD and after a failed PHR. After the last chip is
       written the despreader drains up to two chips a slot until the ring is empty.
     - Every bench run checks mac_eof and the status of every frame. Bench run
       ``errors`` has a failed PHR followed by a good frame on the same channel.
   * - R3
     - hresetn through a two-flop synchroniser releases the slave two hclk cycles late,
       so a transfer in the first cycle after release is dropped yet answered OKAY.
     - serious
     - The hclk domain releases on hresetn directly (the fabric releases it
       synchronously). Recovery and removal are timed with the AHB input budget.
     - Bench run ``reset_bus`` (write then read in the first cycle after hresetn rises).
       Recovery and removal slack at sign-off.
   * - R4
     - A reset of one domain alone clears a crossing toggle asynchronously, so the
       receiver sees a sample or a frame end that never happened.
     - serious
     - Every flop is reset synchronously. Each domain's in-reset state crosses as a
       timed level, a receiver ignores toggles while the sender is in reset and reloads
       its reference when its own reset ends.
     - Bench runs ``reset_core``, ``reset_smp`` and ``reset_bus``.
   * - R5
     - Clearing the FIFO pointers on hresetn alone in mid-frame sends the rest of the
       frame as a new frame whose status reads GOOD. rst_core_n alone leaves the MAC
       frame open.
     - serious
     - A reset of either side aborts every frame in flight. The rest of the frame is
       dropped until that channel's next frame start, an open MAC frame is closed, and
       the status reads ABORTED.
     - Bench runs ``reset_bus`` and ``reset_core``.
   * - R6
     - The kit's LEF puts port 0's control and most address pins on the left face and
       port 1's address pins on the right face, so read addresses would cross blocked gaps.
     - serious
     - Pin faces are read from the LEF by the floorplan script. Read-address registers
       and pin buffers sit beside the address pins, and alternate macros are mirrored.
     - Floorplan check in CI, seen to fail on a wrongly oriented macro. Global route
       without overflow in the gaps.
   * - R7
     - The macros' Liberty limits 173 address and mask pins to 0.04 ns of slew, which no
       kit cell meets at the slow corner.
     - serious
     - A buf_8 beside each such pin, the pins listed with that reason, and the flow on a
       run-time copy of the Liberty that holds them to 0.1 ns. SDC takes no slew limit on a
       single pin, so the constraints keep the design limit and an own check holds these
       pins to 0.1 ns.
     - Electrical check at every corner at sign-off, and scripts/sram_pin_slew.tcl.
   * - R8
     - At 32 lanes the lane state alone is about 9,200 scan flops, so the design is near
       42,000 to 44,000 cells rather than the planned estimate.
     - minor
     - Outline sized from the synthesised area. LANES is set after the first synthesis to
       come nearest 38,000 cells.
     - First synthesis run record in runs/.
   * - R9
     - The bands of the plan overran its own core height because taps and halos were
       left out.
     - minor
     - Core sized with taps and halos, bands derived again.
     - Floorplan check in CI.
   * - R10
     - mac_ready (0 ns) and scan_in (1 ns) have small minimum input delays and need hold
       buffers.
     - minor
     - Planned, and counted under their port-to-clock pair in the hold-buffer report.
     - Hold report by domain pair and corner.
   * - R11
     - One multiplier or one adder chain per tracking stage was ambiguous, and a strict
       reading needs about 13 cycles against the 10-cycle loop.
     - minor
     - A stage holds one multiplier with its final adder, or one adder chain.
     - Placed timing at the slow corner, and an assertion in the tracking unit that each
       channel's loop state is written back within its slot.
   * - C1
     - hresetn asserted alone just before an hclk edge reaches flops whose outputs cross
       into clk_core in single-cycle paths, so some pointer bits clear and others do not.
     - serious
     - Every flop is reset synchronously from an assertion first taken through two flops
       in its own domain. The hclk domain uses hresetn OR its synchronised copy, so release
       stays immediate.
     - Crossings check at sign-off. Bench runs ``reset_bus`` and ``reset_core``.
   * - C2
     - A frame longer than the ring while the MAC holds mac_ready low overruns the
       128-byte ring, and the status still reports the CRC computed before the FIFO.
     - serious
     - A byte that meets a full ring drops the rest of its frame, the frame is closed after
       the stored bytes and the status reads OVERFLOW.
     - Bench run ``overflow``.
   * - C3
     - After hresetn alone nothing remembers which MAC frames were open, so either no
       mac_eof is sent or one is sent for every active channel.
     - serious
     - clk_core keeps a copy of each channel's frame-open flag, updated by the MAC
       transfers. After hresetn ends the close transfer is sent for each channel that was
       open, and the ABORTED status is sent again.
     - Bench run ``reset_bus``.
   * - M1
     - Surviving mutant: the read select of u_cb0 held on (``~rd_en`` stuck at 0 in
       sram_512x32.sv), so the macro reads cb_rd_addr in every cycle.
     - none
     - None, the mutant is equivalent at the ports. cb_rd_addr is registered in every cycle,
       and in the cycle after a requested read both versions read the same address, so the
       word registered in the wrapper is the same. chip_buffer passes ring_soft on in every
       cycle, but frame control loads it into cmd_soft only when ring_command[2].valid, three
       cycles after read_valid, which is exactly the word of a requested read. The extra reads
       change only words that nothing loads. No test can tell the two apart at the ports.
     - ``signoff run signoff/atyrau_demod.toml --only mutants,coverage`` at commit 8aee552,
       where it stays a survivor because the proof cuts the macro.
   * - M2
     - Surviving mutant: u_pm.u_wr_mask_buffer.out[2] stuck at 1 at pin wmask0 of u_pm.u_sram.
     - none
     - None, the mutant changes no net. viterbi.sv drives pm_wr_mask with the constant 4'hF,
       so the buffer output is already 1 in every cycle. The proof cannot see through the
       buf_8 instance of sram_pin_buffer, which it cuts out.
     - As M1.
   * - M3
     - Surviving mutant: ``!bus_down`` stuck at 1 in the store condition of out_fifo channel 2,
       so a byte that arrives during a bus reset is written to the ring RAM.
     - none
     - None, the mutant is equivalent at the ports. Only ram_wr_en is affected. The write
       pointer, frame state and queue logic keep the unmutated condition, so the pointer does
       not advance and the frame is aborted as before. The store still needs ring_room, so
       the byte lands in a free slot at the write pointer, and that slot is written again by
       the next byte stored for channel 2 before the read pointer can reach it. The bench
       run ``reset_bus`` now writes a PSDU block of channel 2 while hresetn is low and sees
       the mutant pass.
     - As M1.

Changes since the review
------------------------

Two changes to the architecture came after the review: the per-frame link-quality report
(CH_QUALITY, the SFD correlation and the carrier frequency at the last PHR chip) and the
choice of 16 correlator lanes after the first synthesis. They were read in the same way,
against the specification and the RTL of the frame, correlator, FIFO and bus units, together
with the clock trees as built in runs R06 and R07, and the cases below were found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The clk_core tree as built in R06 and R07 put a gated register below about 2.1 ns
       of trunk, a gate tap of 41 gates (0.95 ns), an sdlclkp_1 (0.54 ns) and two leaf
       levels (0.84 ns), about 4.4 ns at ss against 3.5 ns. Balancing only adds delay, so
       closing the skew pulls the mean up to the latest branch. R07's figures also missed
       eight open trunk nets.
     - serious
     - The budget at ss is written in the specification's clock section, and the tree is
       built to it: every register is two cells below its column, a clkbuf_16 tap and then
       an sdlclkp_4 copy of its gate (at most 12 registers within 120 um) or a clkbuf_8
       leaf. Taps are split into 14 columns of equal count. The trunk takes the default
       wire rule, which the router completes.
     - The clock figures at the clock stage of run R09 (placement parasitics, ss: 3.46 ns
       mean, 4.05 ns largest, 0.88 ns skew), the clock-tree trials of runs R08 and R10, and
       sign-off's register arrivals on R10's database after the ECO's first round (ss:
       3.41 ns mean, 4.04 ns latest, 0.95 ns latest less earliest; the trunk whole, routing
       and LVS pass). The latest insertion and the skew still miss their targets and stand
       in ``signoff/pending`` with their figures.
   * - F2
     - rst_smp_n while a channel waits for its header result aborts a frame that frame
       decode has not opened yet, so the abort is lost and the late result opens the frame
       with no status. A second rst_smp_n before the next frame's header result then posts
       ABORTED with the rate and length of the first frame and the CH_QUALITY of the
       second, and a frame cut inside its PHR posts the first frame's ABORTED.
     - minor
     - Frame decode takes a header result only while the channel's frame is current, from
       its SFD to an abort (an abort in the same cycle counts first). A late result leaves
       the channel closed and posts ABORTED with its own header fields, or PHR_ERROR when
       the header fails.
     - Bench run ``phr_wait`` (two sample resets, no status mixes two frames, a frame cut
       inside its PHR posts nothing). It failed on the RTL before the fix and passes after.
   * - F3
     - A chip period whose last chip is the first chip of a two-chip slot closes before
       its result is back, and the next period was not started while the result was
       pending. In SFD wait the SFD period is then skipped and the frame is lost. The
       same gate in search and refine delays the lock by one period, which loses a
       preamble with no period to spare.
     - minor
     - A period starts while the previous result is pending, and the result is applied
       when it arrives. The first chip of such a period enters the correlator as a zero,
       so it clears the sums for whatever state the result brings. A lock or a found SFD
       drops the period, because the chip counter is re-based or the PHR starts.
       Still open: with a two-chip slot at the end of the refine period and a code
       phase of 0, the period begun before the lock is dropped and the first SFD-wait
       period is lost. This is listed as a weakness and the RTL is unchanged for it.
     - Bench run ``ppm`` at +80 ppm with 8-period preambles. Channel 0 has a two-chip
       slot on the last chip of a running SFD-wait period in front of the SFD period.
       The earlier gate loses that frame (the run ends on the watchdog with no status
       for it). Channel 2 has a two-chip slot on the last chip of its detecting pass,
       which the earlier gate turns into a one-period delay of the lock and a CH_QUALITY
       mismatch but not a lost frame. A lost frame from this case needs a detection in
       the sixth pass or later, and the receiver model detected in the second or third
       pass in all 150 starts of a grid (channel 0 of ``ppm``, 30, 37 and 44 us, steps
       of 0.02 us). Two cover properties in frame_ctrl (a period start while a result
       is pending, in any state and in SFD wait) are hit by ``ppm``, ``errors`` and
       ``reset_smp``.

Clock distribution, fourth structure
------------------------------------

The clock structure of the specification's clock section (the near and far spine drivers,
columns kept inside the central band, outer columns for the bands and gaps, taps of 16
within 300 um, the scan_clk port buffer) was read against the requirements and the
specification alone, with the budgets recomputed from the kit's Liberty at ss, tt and ff.
The cases below were found. The runs that cover them are clock-stage runs (placement
parasitics) unless a routed run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An outer column runs about 1 mm from the spine to an outer band before its first
       tap and spreads along the band, 1.7 to 2 mm in all. A clkinv_8 there takes 0.71 to
       0.82 ns and hands its taps 0.6 ns of slew, so the outer registers reach 3.47 to
       3.58 ns and the balance lifts the central taps after them.
     - serious
     - Outer columns take clkinv_16, and their budget row is set at their real length.
     - R16 trials t4e (clkinv_8: outer column 0.85 ns worst, latest register 3.77 ns on
       one) and t4g (clkinv_16).
   * - C2
     - The 0.6 ns of skew was split as 0.2 ns of flop spread and up to 0.4 ns of SRAM
       advance, but the tap balance leaves taps 0.25 ns apart and the bar lets the flops
       alone spread 0.52 ns. Counted with the SRAM clock pins, a domain can spread 0.9 ns.
     - minor
     - Domain skew is taken over flops, as the clock report measures it. The SRAM clock
       pins are held by the hold checks at the macro pins and listed by the report.
     - Open: the SRAM leads are listed, not judged, by the clock report.
   * - C3
     - Nothing holds scan_clk's skew. With every functional bar met, clk_core flops at
       3.18 to 3.70 ns and hclk flops at 2.90 to 3.20 ns give 0.80 ns over all flops in
       mode shift.
     - serious
     - The clock report measures scan_clk in mode shift over every flop and fails on it,
       and the bar for routing includes it. The tree has no balance across the three trees
       beyond their means yet.
     - R16 (scan_clk rows at three corners). Open while the rows miss.
   * - C4
     - The bar credits the new tree with the 0.25 ns that routing and the ECO took off the
       released tree, whose long columns the new tree no longer has, and it leaves out the
       spread of the means and scan_clk.
     - minor
     - The bar stays as the derivation from one run that the clock section gives, and it
       is set again from the first routed run of the new tree. The spread of the means and
       scan_clk are added to it.
     - R18 on the ECO's own extraction: routing moved clk_core's latest register by
       -0.04 ns and its skew by +0.31 ns, against -0.25 and +0.03 ns assumed. With the
       ECO's tap balance on its extraction (R19, sign-off's extraction) the change from the
       clock stage was -0.24 ns on latest and +0.12 ns on skew for clk_core, -0.36 and
       -0.02 ns for hclk, -0.35 and 0.00 ns for clk_smp. The bar stands as derived; the
       balance it assumed now comes from the ECO.
   * - C5
     - A clkbuf_4 root chain takes 2.15, 1.17 and 0.78 ns at ss, tt and ff (ratio 0.36)
       and the clk_core path 3.17, 1.97 and 1.46 ns (0.46), so clk_smp matched at ss lands
       0.24 ns early at ff.
     - minor
     - None in this structure. The clock report holds the spread of the means to 0.4 ns at
       all three corners.
     - R16 trials (spread 0.10 to 0.21 ns over three corners).
   * - C6
     - The stage that each SRAM clock pin hangs on is not named, and a tap output leads the
       flops by 0.40 to 0.47 ns at ss but only 0.16 to 0.17 ns at ff, so hold at the macro
       inputs rests on clock-to-output at ff.
     - minor
     - A moved pin hangs on a trunk, column or tap net, never on a balance or lead
       buffer's net, and takes an inverter where the net has the other polarity.
     - Open: hold at the macro pins is judged by sign-off on a routed run.
   * - C7
     - The crossing hold figure of at most 1 ns leaves out the 5% derate on two full
       insertions and the hold uncertainty, 1.2 ns at ff, which needs three delay cells a
       bit (16,500 um2, still under 8%).
     - minor
     - The figure is restated with the derate.
     - Hold buffers by domain pair in the hold report of the release run.
   * - C8
     - From the middle of the south band to the middle of the bus taps is at least
       2.35 mm, not about 2 mm, so that hclk stage takes 0.62 to 0.69 ns.
     - minor
     - The hclk budget uses 2.35 mm.
     - R16 trials (hclk latest 3.37 to 3.41 ns at ss).
   * - C9
     - An sdlclkp_4 with 8 flops and 100 um of wire takes 0.44 to 0.50 ns against 0.40,
       and a clkbuf_16 tap with 16 loads 0.54 to 0.67 ns against 0.50.
     - minor
     - The gate and tap rows are set at 0.50 and 0.60 ns, which brings the clock-stage
       budget to 3.70 ns with the balance, over the target before routing.
     - R16 trials (gate 0.39 ns mean, 0.48 ns worst; tap 0.36 to 0.50 ns mean, 0.64 ns
       worst).

Clock distribution, balance and root chains
-------------------------------------------

The changed plan (the far west spine inverter on the corner net, the tap balance on both
trees in measured passes, root chains aimed at clk_core's mean, the sample-clock leaf
balance) was read against the requirements and the specification's clock section alone.
Cell delays were checked against the kit's Liberty at ss, tt and ff, and wire figures were
estimated. The version read balanced taps on their latest register and kept the short
trees' latest register below clk_core's mean. The committed tree balances on tap means
0.08 ns below the latest free tap and rounds the chains to the nearest step (run R17).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With each short tree's latest register held at clk_core's mean, scan_clk's spread
       over every flop is clk_core's upper half plus the short tree's whole skew, about
       0.57 ns with the clock-stage bars, over the 0.52 ns bar for scan_clk.
     - serious
     - The chains round to the nearest step, and the sample-clock leaf balance lifts the
       five free sample-clock registers that began scan_clk's skew. The midpoint rule was
       not taken, since it puts hclk's latest register 0.12 ns past clk_core's mean,
       against hclk's own bar.
     - R17 trial t6g (scan_clk skew 0.412 ns with a six-stage sample chain, 0.555 ns in
       t6f with five). R20 for the committed tree (scan_clk skew 0.498 ns at ss).
   * - D2
     - The hclk chain has to land in a window 0.02 ns wide, while one clkbuf_4 moves the
       tree by 0.21 to 0.25 ns.
     - serious
     - The chain now aims at the nearest step of clk_core's mean with the spread of the
       means held to 0.30 ns, a window wider than one step. No trim by cell size.
     - R17 trials (hclk one stage in every trial, spread 0.14 to 0.27 ns over three
       corners). R20 (one hclk stage, spread 0.190 ns).
   * - D3
     - scan_clk reaches the sample mux through a clkbuf_16 and 1.25 mm of wire, so if
       clk_smp's own run is shorter, clk_smp lands 0.3 ns late in mode shift.
     - serious
     - None needed as measured: the clk_smp port net also runs to the mux beside
       sample_capture (1.67 mm of half-perimeter, 0.85 ns of slew at the mux), and in mode
       shift the sample clock comes 0.06 ns earlier than in func.
     - R17 trials (shift rows at three corners). R20.
   * - D4
     - The far east spine net stays at 1.4 mm, so the far east columns become the late
       ones once the far west inverter moves.
     - minor
     - Open. The latest free taps are on the far east side (column 12) as predicted; a
       split of the far east quarter was not tried.
     - R17 trial t6d (the ten latest free taps all on column 12).
   * - D5
     - A pin on a tap net leads by 0.15 to 0.16 ns at ff, under the 0.20 ns that the
       zero clock-to-output argument needs, and the report compares the lead against the
       mean of the driving flops.
     - minor
     - Open. Hold at the macro pins rests on the flops' clock-to-output at ff (about
       0.21 ns) and is judged by sign-off.
     - Sign-off hold of R20 (+0.047 ns at ff).
   * - D6
     - The bars for hclk and clk_smp imply routing changes that the plan does not state,
       "the same change" for scan_clk names no tree, the hclk tap and leaf row is 0.10 ns
       under clk_core's, the balance row allows 0.05 ns past the latest, and the first
       clkbuf_2 adds 0.22 to 0.24 ns by Liberty.
     - minor
     - The clock section states every tree's change, gives scan_clk clk_core's, sets the
       hclk row at 1.10 ns and the balance rows at none past the latest tap, and gives
       both the Liberty and the measured figure for the first buffer.
     - Specification, clock section.
   * - D7
     - Three dlygate4sd3_1 give 1.1 ns at ff, short of the 1.2 ns cited; four a bit take
       22,000 um2; placing a crossing pair together does not bring two trees closer; the
       scan hops between trees are left out.
     - minor
     - The figure is restated with four cells a bit, the placement claim is dropped and
       the scan hops are counted under the same bound.
     - Hold buffers by domain pair in the hold report of R20.
