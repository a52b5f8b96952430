Design review
=============

The plan was read against the requirements before design work, with only the
requirements and the plan at hand, and each fault below was shown with a
failing case.
A second reading of the plan against the requirements added rows C1 to C3.
Rows D1 to D3 were found while the units were written, and D4 and D5 while the
clock trees were built. After the first full pass the revised plan (12 feedback
lanes, trees balanced by construction, the ``spi_miso`` and tracker fixes) was
read once more against the budgets and the first pass's records, which gave
rows V1 to V5, and row L1 records the lane count. The power grid and
decoupling part added for release 1.1 was read against the requirements with
only the requirements and that part at hand, which gave rows P1 to P5. Its
fixes that change the RTL wait for the next RTL freeze. The revision for
release 1.2 (the supply transient, and the soft start, first planned as an
ECO on the release 1.1 layout) was read once against the requirements, which gave rows
S1 to S5. Rows F1 to F5 are faults of the release 1.2 RTL shown at the pads
after that review, each mended with a bench part that fails before the mend.
Their mends were read once more against the requirements by a reader with only
the requirements, the specification and the interface, which gave rows E1 to
E8.
The specification carries
every fix, and the last column names the bench run or flow step that covers
it. A run that has not passed yet is listed as open in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Counting latency in valid samples lets an ``in_valid`` gap shift every
       later symbol by one, and a FIFO primed on its level starts a cycle early
       or late with the clock phase at reset.
     - high
     - One entry for every ``in_clk`` cycle, with ``in_valid`` as a flag.
       The push index is i - 2,000 + K with K derived, and popping starts at
       a fixed count.
     - bench ``+test=latency``
   * - R2
     - In idle the output side either reads an output macro every 22 cycles or
       drains its FIFO and loses the fixed latency.
     - high
     - Written-range registers in ``outbuf``. Entries outside the range are
       pushed invalid with no macro access.
     - bench ``+test=idle`` and ``+test=latency``, and the enable-rule
       script on the routed netlist
   * - R3
     - The error reaches the lanes in slot 7 or 8, so a one-symbol LMS delay
       fails for most taps and depends on idle cycles.
     - medium
     - Two-symbol LMS delay for every tap, with the error captured in slot 0
       and history segments two positions longer.
     - the bench, which compares every run bit for bit with the model (the
       throughput run has no idle cycles and the others have some)
   * - R4
     - Partial load with all six FFE lanes active is 62 to 76% of full load.
     - high
     - None. The requirements' partial load keeps all six FFE lanes, and its
       ratio stands as a miss (74.4% on the synthesized netlist, run
       ``partial_synth1``). FFE lanes 2 and 3 alone give 53.1%.
     - power script on the synthesized and routed netlists
   * - R5
     - A reset synchronizer on the stopped ``spi_sclk`` loses the first two
       bits of the first frame.
     - high
     - No synchronizer. The frame logic is reset by ``rst_n`` or
       ``spi_cs_n``, with a timed recovery check.
     - bench ``+test=resets``
   * - R6
     - A BIST start on a random cycle can put an access next to an
       ``A_BIST_EN`` change, and gated unit clocks stop BIST in idle.
     - medium
     - The datapath is held in reset and ``A_MEN`` low around each change,
       and ``bist_active`` forces the macros' unit gates on.
     - bench ``+test=bist_traffic`` and ``+test=bist_idle``
   * - R7
     - A scan shift into the soft-reset bit or a synchronizer clears the chain.
     - medium
     - In test mode every asynchronous reset comes from ``rst_n``.
     - scan shift simulation on the final netlist
   * - R8
     - A read delay held to D0 +/- 384 refuses a second move in the same
       direction although the buffers have room.
     - medium
     - D anywhere in [100, 1850], starting at 1,000.
     - bench ``+test=relocation`` and ``+test=latency`` (moves at D = 100
       and 1,850)
   * - R9
     - The centre region reaches 69 to 75% local density.
     - medium
     - Later DFE lanes and the register port move to the east band, and
       region densities are reported.
     - floorplan check in CI, placed congestion map
   * - R10
     - 8,600 scan flops give 0.81 mm2 of cells, so a 1,580 um core is at 55%.
     - medium
     - Core derived again from the netlist after scan insertion.
     - utilization check on the placed design
   * - C1
     - The profile finishes about 900 symbols after the field sync, so a move
       made at once leaves only about 35 PN511 and the PN63 symbols to train
       every coefficient (262 at 18 lanes) from the centre-tap setting, and the eight-segment
       watch then undoes a correct move.
     - high
     - The lag is stored and the move is made 64 entries before a later field
       sync reaches the read point, so the centre trains on the whole sync and
       the watch starts there.
     - bench ``+test=relocation``
   * - C2
     - Sync flags stored with the samples still mark the old path after a
       move, so the equalizer would train and flag 150 symbols off.
     - high
     - Training position and output flags come from a position counter at the
       equalizer that runs on through moves, and the tracker's segment start
       and field-sync index move by the lag. Stored flags only align the counter
       before the first field sync.
     - bench ``+test=relocation`` (flags and training compared with the
       model across moves)
   * - C3
     - Gating FFE lanes 0 and 1 in partial load also stops their history
       segments, so lanes 2 and 3 see a frozen sample.
     - high
     - A lane's history segment has its own gate, open while any later lane
       of the filter is enabled.
     - the ``enable_writes`` and ``join_relock`` parts of bench run
       ``+test=enable_writes,join_relock,start_stops,spi`` (FFE lanes 2 and 3
       alone), bit for bit with the model
   * - D1
     - The first tracker took the largest segment-sync correlation of each
       832-entry window. With random 8-level data about 14 data positions a
       window score as high as the sync, so it almost never locked.
     - high
     - Sixteen candidate slots, each confirmed at three quarters of the
       threshold over four segments.
     - every bench run that locks, with the rate of false locks under row V3
   * - D2
     - The SRAM wrappers reset their BIST registers with the datapath reset,
       which BIST holds low, so BIST never reached a macro and reported a pass.
     - high
     - The wrappers' reset is released while ``bist_active`` is high.
     - bench ``+test=bist_traffic`` and ``+test=bist_idle``. A wrapper with
       a stuck bit failed a unit run
   * - D3
     - A restore that moved back after the coefficient copy fell on an entry
       that depended on the copy's length, so the outputs around it were not
       fixed by the input.
     - medium
     - The move back arms on the read index at the segment end and acts on
       the fourth symbol after it.
     - bench ``+test=relocation``
   * - D4
     - The tree builder buffered each gated clock net on its own. Registers
       below the unit, lane and register gates saw ``clk`` 3.5 ns after those
       on the root net, which gave 16,814 hold misses and left the reset
       synchronizers' removal checks 1.8 ns short.
     - high
     - Every branch of a clock net is delayed to the latest arrival below it
       after the tree is built, and ``scan_en`` gets one delay chain behind its
       pad.
     - flow stage ``4_2_balance`` (latency spread per clock in its log) and
       the sign-off's clocks and slack checks
   * - D5
     - The flow timed the scan paths at the functional clock, so hold buffers
       that shift mode needed cost 0.82 ns of setup on paths that only shift
       at 25 MHz.
     - medium
     - The flow repairs in ``func`` and repairs scan hold in ``shift`` alone.
     - flow stage ``4_4_shift`` and the sign-off's slack check in ``shift``
   * - L1
     - The first pass kept 18 feedback lanes, taking the sign-off's cell
       ceiling (twice the first estimate) for the planned size. The rule is the
       count within 12 to 22 nearest the estimate of 31,000 cells.
     - medium
     - ``DFE_LANES`` = 12 (132 feedback taps). The planned size is corrected
       to the measured count of both trial syntheses. Relocation at the reset
       margin holds at 12 to 17 lanes, which bounds the count of a build,
       since at 22 lanes some moves are restored.
     - every bench run at 12 lanes, the sign-off's size check, and
       ``make reloc-lanes`` at 12 to 22 lanes (runs ``lanes12b`` to
       ``lanes22c``)
   * - V1
     - A ``clk`` tree under 3.5 ns moves the shift-mode mean to about 3.5 ns,
       while the ``in_clk`` registers stay behind the test mux and their own
       4.4 to 4.6 ns tree, about 2.3 ns late against the 1.2 ns port skew
       limit. Trimming only the launch branch is capped by output hold in
       ``func``.
     - high
     - Trees balanced by construction. The ``in_clk`` and ``spi_sclk`` trees
       are rebuilt with ``clk`` and the ``out_clk`` forwarding point moves with
       the ``in_clk`` root, until their registers are within 1.0 ns of the
       ``clk`` mean in ``shift``.
     - the clock report of the tree stage and the sign-off's port skew, both
       in ``shift``
   * - V2
     - Partial/full at 12 lanes comes to 57 to 59% on the routed figures, and
       about 58% of each workload is spent before lock at equal power.
     - medium
     - Full and partial power are measured from lock to the end of the run.
       The ratio must be at most 57% after the tree, or else the partial-load
       setting or the gating changes at the cause.
     - ``make power-synth`` at 12 lanes, power after the tree, ``make
       power-final``
   * - V3
     - The sync pattern is a legal data sequence, so the tracker cannot be kept
       from locking on random data, and each confirmation beyond the fourth
       sync costs about 9,300 cycles of a 50,000-cycle workload. Full-scale
       random data also filled the 16 slots, so lock came late.
     - medium
     - A false-lock rate and lock-time figures at the reset thresholds are
       stated. Samples are clipped to T/4 while searching, and a slot is
       taken only on the second pass in a row, from a one-segment pass map.
     - ``make tracker-rate`` on the model (run record *Segment sync tracker rates*), every
       bench run that locks, and lock by the fourth sync on unrepaired streams in
       ``+test=partial_load``, ``+test=full_load``, ``+test=resets`` and
       ``+test=relocation``
   * - V4
     - Feedback taps reach 132 symbols, so after a move to a pre-echo at -150
       the old path is an uncancelled post-echo at +150, the watch restores,
       and every later field asks for the same move.
     - medium
     - Automatic requests only at lags of at most 11 x ``DFE_LANES``, and no
       repeat of a request at a just-restored lag until the profile changes.
     - bench ``+test=pre_echo``
   * - V5
     - With 12 lanes the centre loses about 17% of its area, so all feedback
       lanes there would reach about 70%.
     - low
     - Six feedback lanes stay in the east band. The floorplan is redone from
       the 12-lane region densities, each at most 65%.
     - ``make check-floorplan`` (region densities) in CI
   * - P1
     - The lock step and the clock-edge burst are both fitted into the same
       36 mV dynamic share. In the undamped model the step's droop rings with
       a 6.78 ns period and is still 35.7 mV one ``clk`` cycle after lock,
       when the burst of that edge adds 0.136 nC / 1.94 nF = 70.2 mV at 1.25
       times full load. With 10.3 mV of static drop the cells see 1.048 V,
       under the signed-off 1.08 V, and no decap that fits the regions
       closes it.
     - high
     - Open the unit and lane gates in groups after segment lock, each
       group's step under about 10 mA, and budget step and burst as one sum.
       This is an RTL change, so release 1.1 keeps the single opening and
       lists the fault as open.
     - ``make supply-transient`` on release 1.1 (run ``tran1``): the step is
       28.3 mA with a 10.5 mV droop, and the lowest supply across lock is
       1.049 V, set by the edge bursts (row S1); the soft start (rows S3 to
       S5) is the fix, open until the transient on the release 1.2 layout
   * - P2
     - The static drops that the budget used (4.6 mV on VDD, 3.6 mV on VSS)
       were judged at the whole-run power of 30 mW. Judged from lock
       (64.78 mW, run ``power_lock``) they are 9.26 and 7.44 mV, 20.9 mV at
       1.25 times, which leaves 27.1 mV of the static share instead of 38 mV,
       less than the burst needs.
     - medium
     - The specification takes its grid figures from the sign-off's power
       window from lock. Denser top-metal straps over centre-west and centre
       would lower the drop, and are not made in release 1.1.
     - the sign-off's IR check at the full-load power from lock (release
       run); the transient of P1
   * - P3
     - Holding the burst to 36 mV at 1.25 times full load takes
       0.136 nC / 36 mV = 3.78 nF, not 3.0 nF. With a 0.6 nH loop the
       resonance reaches 120 MHz at 2.93 nF, so adding decap to chase the
       burst moves the resonance onto ``clk`` (4.7 ohm at 120 MHz with
       2.65 nF). A loop of 0.91 nH puts it on ``clk`` with the present
       1.94 nF.
     - medium
     - The specification states 3.78 nF and keeps the die's capacitance at
       about 2.5 nF at most, so that the resonance stays above 130 MHz.
     - ``make supply-transient`` (run ``tran1``): resonance 148.8 MHz with
       the present 1.98 nF; ``make check-decap`` checks the lower bound only
   * - P4
     - Damping at the package pins cannot act on the resonance when the board
       is ideal beyond the pins, and the decap cells damp nothing
       (284 ohm over 38,000 cells is 7.5 mohm, a Q of about 74).
     - low
     - The integration notes ask for the package's loop resistance and
       inductance per pair as a model, instead of damping at the pins.
     - ``make supply-transient`` (run ``tran1``): Q of 1.71 with the grid's
       resistance, a decay of 24 ns from the package loop alone
   * - P5
     - The free-row table left out the 3% placed over each share. With
       490 pF centre-west keeps 12.8% of its rows, and routing that adds
       2.8% there, as it did in the west band of release 1.0, leaves it at
       the 10% rule with no margin.
     - low
     - The table is taken from the decap stage of the release run, and the
       rule is held on the routed database as well.
     - the decap stage's table and ``make check-decap`` on the release run
   * - S1
     - At steady full load every clock edge draws its burst, so the supply
       falls under 1.08 V with no step at all, and decap alone cannot close
       it (3.78 nF would be needed, and the loop resonates at 120 MHz at
       2.93 nF).
     - high
     - The transient runs on release 1.1 first. A burst fix is carried only
       where the transient shows one reaching 1.08 V, and otherwise the
       shortfall is listed with the setup timed at the lowest supply.
     - ``make supply-transient`` (run ``tran1``): 1.012 V at the worst
       region, 1.031 V in the large regions. Damped decap lowers it (0.99 V
       at 0.1 ohm) and clock offsets gain 9 to 12 mV, so neither is made. The
       shortfall is listed in ``signoff/pending``; ``make supply-setup`` gives
       setup at that supply
   * - S2
     - Drawing each cycle's whole charge within the tree's spread reads about
       four times the burst and buries the step that the soft start removes.
     - high
     - The charge of each cycle is split by class and timed from the
       timer's clock arrivals and arrival windows; the model's first edge is
       checked against the lumped burst as well as its step.
     - the transient's trust checks (run ``tran1``) and
       ``make supply-transient-case``
   * - S3
     - A host write of all ones to the lane enables in partial load opens ten
       lanes in one cycle, and a lane enabled during a start would bypass
       the schedule or wait for the next lock.
     - medium
     - Every 0 to 1 change of an enable joins through the join sequencer, at
       most three lanes a slot, S symbols apart.
     - the ``enable_writes`` and ``join_relock`` parts of bench run
       ``+test=enable_writes,join_relock,start_stops,spi`` against the
       release 1.2 model
   * - S4
     - Outputs are said to differ from release 1.1 only during the start, but
       the late lanes miss their first LMS updates and the error couples every
       lane.
     - medium
     - Release 1.2 matches its own model bit for bit. Against release 1.1
       the latency, ``out_valid`` and the sync flags are unchanged, and the
       error energy at the end of each run from zeroed histories is held to
       9/8 of release 1.1's. After a lock that follows a loss of lock it can
       be larger or smaller, and no bound is given.
     - every bench run of the soft-start configuration (convergence check
       against a release 1.1 model in the same run, where no loss of lock
       came since the last reset, soft reset or end of BIST)
   * - S5
     - Power windows from lock hold the ramp of the start, so full load reads
       low and partial/full rises.
     - medium
     - The windows, the static IR draw and the transient's steady part start
       at ``FIGURE join_done_ns``.
     - ``make power-final`` and the sign-off's power and IR on the release
       1.2 layout (runs ``r13`` and ``r13s``)
   * - F1
     - A move onto a pre-echo stronger than the main path started from the
       centre-tap setting, which leaves the old main path as an uncancelled
       post-echo, so the watch restored every such move (main path 0.35,
       pre-echo 0.6 at -16) and automatic relocation never kept one.
     - high
     - A move by the last profile's peak lag within the feedback taps starts
       from the profile: the centre tap at the inverse gain of the new path
       and the feedback tap at the lag's distance cancelling the old one.
     - bench parts ``pre_echo_kept`` (SPI) and ``pre_echo_kept_auto``
       (``CONTROL.AUTO``)
   * - F2
     - A relocation kept its state across a loss of lock, so after the new
       lock its move back or its move shifted the read index, the tracker and
       the field-sync index off the path that the tracker had found.
     - high
     - A loss of lock ends a relocation in progress at any step, with no
       outcome, and nothing set up before the loss takes place after it.
     - bench parts ``loss_watch`` and ``loss_wait``
   * - F3
     - The symbol last on the old setting compared its position with the
       field-sync index that the move (or move back) had already moved, so
       the counter and the sync flags ran a lag off the new path.
     - high
     - That symbol compares its centre, moved by the same lag, with the
       moved index.
     - bench parts ``move_field``, ``move_low`` and ``restore_flags``
   * - F4
     - A start held back for a centre-tap write left every later symbol two
       cycles behind its entry at ``in_clk`` = ``clk`` / 11, so the entry
       that decides a loss of lock after a move got no symbol.
     - medium
     - Each filter takes the centre-tap or move setting in the last
       coefficient-read cycle of the symbol before, and no start is held
       back.
     - bench part ``move_relock`` (``in_clk`` of exactly 11 ``clk`` periods)
   * - F5
     - A soft reset or a BIST start cleared the output launch registers
       through an asynchronous ``in_clk`` reset at any phase of ``out_clk``,
       inside the decoder's 42 ns budget.
     - medium
     - Each hold reaches the ``in_clk`` side through its own synchronizer,
       so that side's reset asserts on an ``in_clk`` edge, and ``rst_n``
       stays asynchronous.
     - bench part ``launch_phase`` (output changes timed from each
       ``out_clk`` edge)
   * - E1
     - A pre-echo of the opposite sign to the main path was flagged from its
       magnitude and moved onto, and the tracker cannot hold a negative path,
       so lock was lost and, the cut relocation blocking nothing, the same
       move came again after every new lock.
     - high
     - The profile keeps the sign of the sums at the peak and at lag 0 and
       flags only a pre-echo of the main path's sign. A written move onto a
       peak of the other sign takes a move setting of that sign.
     - bench parts ``pre_echo_inverted`` and ``negative_echo``
   * - E2
     - With ``in_clk`` stopped, a soft reset or a BIST run never reached the
       ``in_clk`` side, whose reset now waits for an ``in_clk`` edge, so
       stale FIFO slots were served as entries and the latency was off until
       ``rst_n``.
     - high
     - The ``clk`` side leaves the hold only once the ``in_clk`` side has
       been seen in reset, so the datapath stays in reset until ``in_clk``
       runs.
     - bench parts ``clock_stop`` and ``in_clk_stops``
   * - E3
     - A profile that a move overlapped still measured against the old path
       and flagged the lag again after the move was kept, which made a
       second move off every path (D 600 to 693) or a refused request.
     - medium
     - A move or a move back drops a profile under way, and the registers
       keep the last whole profile.
     - bench part ``auto_overlap``
   * - E4
     - Automatic requests and the move setting counted the built feedback
       lanes, so in partial load a move by -100 was made with its feedback
       tap in a disabled lane, and the watch restored it.
     - medium
     - Both need the feedback tap at -L in an enabled lane.
     - bench parts ``reach_lanes`` and ``partial_reach``
   * - E5
     - The text said that the eye is open from the first symbol after a
       move, but the centre tap sees the new path only from the 33rd.
     - low
     - Text corrected. Moves still converge, since the decisions of the last
       segment of each relocation part equal the new path's symbols.
     - bench parts ``pre_echo_kept``, ``pre_echo_kept_auto`` and
       ``pre_echo_inverted``
   * - E6
     - After a loss of lock ended a relocation, ``REFUSED`` stayed set from a
       request refused during it, against the interface text.
     - low
     - Text corrected: ``DONE`` and ``RESTORED`` are clear, and ``REFUSED``
       keeps the refusal of the last request.
     - bench part ``refused_cut``
   * - E7
     - A request taken just after a loss of lock saved a mix of trained
       coefficients and the centre-tap setting.
     - low
     - The save waits for the pending centre-tap write, so it saves the
       centre-tap setting.
     - bench part ``save_after_loss``
   * - E8
     - An SPI request that meets the end of a profile takes its move setting
       from either profile, and the interface had no row for it.
     - low
     - The interface's table of requests that meet gives the window in which
       the order is free.
     - bench part ``profile_meet``: the model follows both settings until
       the outputs tell them apart, and a mix of the two fails

