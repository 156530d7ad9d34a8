Design review
=============

The architecture was reviewed before design work by reading and hand
arithmetic, and a second reading of the plan later added cases S1 to S5.
The change from three register sets a lane to two was reviewed the same
way, from the requirements and the changed specification only, and gave
R10 to R14. The register stages added at the top, so that no path
crosses the top-level strip through logic, were reviewed the same way and
gave T1 to T4. The register port's handling of a reset of ``rst_n`` alone
was reviewed the same way and gave U1 and U2. The request synchronizer's
reset, the place of the partition's configuration registers and the
partition's growth factor were reviewed the same way and gave V1 to V5, of
which V1 to V3 needed no change, for the reasons in their rows. The
partition's narrower outline at a growth of 1.42 and the traceback's
placement were reviewed the same way and gave W1 to W3, of which W2
needed no change. No
flow or simulation was part of any review. Each finding is fixed in the
specification and is covered by the test or run named in its row. The state
column says what has been run so far, and the commit of the run is in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - R1
     - Channels 0 to 63 in ascending order sent 16 observations in a row to
       the partition that owned channel[5:4], so the other three idled and
       64 symbols took about 930 cycles instead of 512.
     - high
     - Partition p owns the channels with channel[1:0] = p, the merge
       rebuilds the channel number, and each dispatch queue holds 8.
     - Bench run ``workload`` (ascending order) reaches ``msym_per_s``
       17.5 with every word matching the model. Passed, 17.502 (853c2eb).
   * - R2
     - Metal1 and Metal5 both run horizontally, so Metal5 straps reached only
       the rails under them and most rows had no supply.
     - high
     - Vertical TopMetal1 straps in each partition are its supply pins, and
       the top's straps run the die height on the same pitch and offset.
     - ``check_power_grid`` on VDD and VSS after the grid stage of both
       levels; sign-off items grid and ir. ``check_power_grid`` passed in the
       floorplan stage of both levels (ac92e09); grid and ir not run yet.
   * - R3
     - A channelizer in frame order asks for an observation every 4 cycles
       in the second pass, and an 8-cycle filter gave at most 15.6 Msym/s.
     - medium
     - The filter takes one observation in at most 5 cycles, the sample
       queue holds 16, and a sample write waits for earlier reads.
     - Bench run in frame order reaches 17.5 Msym/s and reports the longest
       stretch of ``sample_ready`` low. Passed, 17.502, longest stretch 19
       cycles (853c2eb).
   * - R4
     - One Newton step is two dependent products, so 1/S of the fourth lane
       arrives 10 cycles after the first operand and the loop needs 27
       cycles at two multipliers and 26 at three.
     - medium
     - The reciprocal takes 10 cycles, and ``SYMBOL_CYCLES`` is 28 at three
       multipliers.
     - One channel alone at full rate, taps read back against the model, and
       a lane assertion that bypassed taps are written before they are
       read. Passed in the bench and the partition bench at all three sizes.
   * - R5
     - A readback or a load could read a state SRAM word in the cycle that
       port A writes it, which the kit's model hides.
     - medium
     - Loads take a pending channel's state from the lanes or the transfer
       buffer, readback uses only the window after the stores, and the SRAM
       wrapper asserts that the ports never meet on one address.
     - One channel alone and two channels alternating at full rate with
       back-to-back readbacks, wrapper assertion on. Passed (853c2eb).
   * - R6
     - ``reg_rst_n`` reset the pin registers while the synchronized request
       was still high, so the register file wrote 0 or mixed bits.
     - medium
     - Address, direction and data are captured when a request is taken and
       held without reset until it is released.
     - ``reg_rst_n`` at its minimum length in each ``clk`` cycle of a write,
       then every register read back. Passed, bench run ``reg_reset``.
   * - R7
     - For a channel alone the next symbol's exchange copied a covariance
       whose update had not ended.
     - low
     - The covariance is exchanged at the P·v input and its update ends
       before the next exchange.
     - Lane assertion that no covariance register is written after the
       exchange has read it, in the channel-alone run. Passed in the partition
       bench.
   * - R8
     - An SRAM clocked 0.7 ns after its DOUT registers misses the read path
       by about 0.2 ns at the slow corner.
     - low
     - Each SRAM clock pin shares its branch with its DOUT registers and
       never arrives after them.
     - Slow-corner setup from every SRAM clock pin after the tree at both
       levels, and the skew script reporting each SRAM against its
       registers. ``scripts/clock_report.tcl`` on the clock-tree databases
       of both levels puts every SRAM clock pin 0.05 to 0.20 ns ahead of
       its registers, on estimated wires. On the partition's extracted
       final database of flow-P19 they are 0.041 to 0.167 ns ahead. Open:
       the top's on routed wires.
   * - R9
     - A literal reading of the weakest-drive rule removed the kit's only
       clock gates from clock nets.
     - low
     - The rule applies to functions with more than one drive.
     - Check of the generated cell lists, with ``slgcp_1`` allowed and
       ``buf_1`` and ``inv_1`` barred, seen to fail once on a bad list.
       Passed, with ``make check-tech-bad`` refusing a bad list, in CI.
   * - S1
     - A restart flag on a first sample was lost before the observation
       formed at the second, and ``rst_n`` alone left mixed state words that
       the next symbol loaded.
     - high
     - A restart-pending bit per channel, set by ``rst_n`` and by a flagged
       first sample, travels with the next complete symbol. An unpaired
       second sample after a reset is dropped.
     - Bench runs with restarts in frame order and ``rst_n`` in mid-traffic,
       checked against the model. Passed, bench runs ``reset`` and
       ``channels``.
   * - S2
     - Modulo path metrics with unbounded branch metrics can select the
       larger error once candidates differ by more than 2^15.
     - high
     - Branch metrics saturate at 8191 and all path metrics start equal, so
       candidates stay within 24,573; the model asserts the bound.
     - Model assertion on every compare, and the bench's noisy runs. Passed
       in the model's self-test and every generated case.
   * - S3
     - After a restart the filter mixed history from before it for seven
       symbols.
     - medium
     - A fill count per channel, saturating at 8, zeroes the older positions
       in the filter and the model.
     - Bench runs with a channel restarted in flight, checked against the
       model. Passed, bench run ``channels``.
   * - S4
     - After ``reg_rst_n`` alone the acknowledge of an old access could
       complete a new write that was never done.
     - medium
     - The acknowledge synchronizer resets to 1, a new request is taken only
       once the acknowledge has fallen, and the ``clk`` side acts only on a
       rising request.
     - ``reg_rst_n`` in each cycle of an access, then a write and a read-back.
       Passed, bench run ``reg_reset``.
   * - S5
     - Three register reads of a channel estimate could return taps of
       different symbols and survivors.
     - medium
     - A readback copies the three taps of one survivor of one stored symbol
       into holding registers.
     - Back-to-back readbacks of a running channel, each checked to equal one
       symbol's best-survivor taps in the model. Passed, bench run
       ``readback``.
   * - R10
     - With two register sets, an unconditional swap at the end of the slot
       would start a channel running alone from the state of two symbols
       back, and a channel returning after an idle slot from another
       channel's state.
     - high
     - The sets swap only when the next state is in the transfer buffer;
       otherwise the working set stays and is copied into the buffer.
     - Bench runs ``readback`` (one channel alone, two alternating, idle
       stretches) and the partition bench's cases, against the model. Passed
       on the committed RTL.
   * - R11
     - An initial fill written into the transfer buffer at once would
       overwrite words of the symbol still being stored.
     - medium
     - The fill writes word i no earlier than the load would, behind the
       store.
     - Bench run ``channels`` and the partition bench's restart case.
       Passed on the committed RTL.
   * - R12
     - Slot cycles written as 31 do not exist at 28 cycles a slot and come
       before the taps at 64.
     - medium
     - Slot cycles count to ``SYMBOL_CYCLES`` - 1, and the store and load
       window needs at least 26 cycles.
     - Partition bench at ``LANE_MULTIPLIERS`` 1, 2 and 3. Passed.
   * - R13
     - A readback starting in cycle 24 would meet the last load read on
       port B if loads read word i in cycle 9 + i.
     - medium
     - Loads read word i in cycle 8 + i, so the last read is in cycle 23.
     - Wrapper assertion on port B use in the bench's readback runs. Open:
       the wrapper checks the two ports against each other, not two users
       of port B.
   * - R14
     - Rows of the state-source table could match together, and a restart
       of the channel in the transfer buffer would take the old state.
     - low
     - The first row that matches applies, restart first.
     - Partition bench's restart case. Passed.
   * - T1
     - The changed text kept the rule for a sender that sees ready a cycle
       late only for the decided words. A dispatch queue that read the
       partition's ready a cycle late and popped on it would send one
       observation twice and lose the next.
     - medium
     - The rule stands for every link between the levels again, and the
       specification says that the dispatch queue sees ``obs_ready`` from
       the partition's flop in the cycle of the transfer and pops then.
     - Every bench run checks each decided word against the model, so a
       repeated or lost observation fails it. Passed on the changed RTL.
   * - T2
     - The readiness rules of ``sample_ready`` and of the register slices
       read high in reset, where the queue and the spare register are empty.
     - low
     - Both are low while ``rst_n`` is asserted.
     - Bench run ``reset`` fails on ``sample_ready`` high in reset or in
       the two cycles after the release. Passed on the changed RTL. The
       slices' ``dec_ready`` is a flop reset low, and no run looks at it
       directly.
   * - T3
     - The specification gave one observation every 5 cycles in one section
       and every 4 in the new one, and the cycles of the four pairs could
       be read two ways.
     - low
     - The pairs are counted in decision cycles, ``t`` to ``t+3``, with the
       next decision in ``t+4``. A symbol whose two samples arrive together
       takes 5 cycles.
     - Bench runs ``workload`` and ``frame`` reach 17.502 Msym/s on the
       changed RTL.
   * - T4
     - A register slice placed under its partition would need two crossings
       of the strip in one cycle, from its valid to the merge's grant and
       back to its output register.
     - low
     - The slices lie beside the merge, so each link crosses the strip once.
     - The top's placement on the changed netlist. A trial on the
       partition's clock-tree views found slice 0's spare register enabled
       from the merge's side across the strip (-0.389 ns). The spare now
       loads every accepted word, and the next trial (e1b47fc) placed at
       -0.068 ns with no slice path among its worst. The routed top is not
       run yet.
   * - U1
     - A write is acknowledged, then ``rst_n`` is low for 2 ``clk`` cycles.
       The front end's request stays high until the host drops ``csr_req``,
       so the ``clk`` side runs the write again after the reset, and its
       acknowledge can be so short that only the synchronizer's first stage
       holds it when the host's next request (a read) is taken. That read is
       then acknowledged with the old read data.
     - high
     - The front end lowers its request as soon as it counts the
       acknowledge, and lowers a request that the reset cut off, which it
       takes again once ``rst_n`` has been released for three ``reg_clk``
       edges. The ``clk`` side's request synchronizer and last-request
       register both reset to 1, so it never runs a request that was high
       across its reset.
     - Bench run ``reset``: after each access in the sweep of ``rst_n``
       around a write and a read, the host raises the next request as soon
       as the handshake allows, a read of IDENTIFICATION, which is checked.
       Passed on the changed RTL. At the specified clocks a zero-delay
       simulation cannot show the fault, because the rerun's acknowledge
       ends within 4 ``clk`` periods (28.568 ns) of the request's fall,
       under one ``reg_clk`` period, and only wire delay stretches it
       further. With ``clk`` at 8.0 ns the check failed on the earlier RTL
       in 2 of 4 seeds, in a run outside the bench. At the specified
       clocks the fix rests on its structure.
   * - U2
     - The reset qualifier of the acknowledge is cleared asynchronously by
       ``rst_n``. Asserted within the setup window of a ``reg_clk`` edge,
       it lets ``csr_ack`` and the 32 ``csr_rdata`` registers resolve
       apart, so ``csr_ack`` can rise with a mixed word.
     - high
     - ``csr_rdata`` loads on every edge at which the synchronized
       acknowledge is high, without the qualifier, from read data that the
       ``clk`` side holds and never resets, so the load does not depend on
       the reset. ``csr_ack`` alone takes the qualifier.
     - Bench run ``reset`` sweeps the assertion of ``rst_n`` over every
       ``clk`` cycle of a read, including the one in which the synchronized
       acknowledge is high, with the assertion ``read_data_stable`` in the
       front end. A zero-delay simulation cannot show a setup-window
       race, so the fix rests on the structure.
   * - V1
     - The front end's reset qualifier is cleared asynchronously by
       ``rst_n``. Asserted 50 ps before the ``reg_clk`` edge that would count
       the acknowledge, it could leave ``csr_ack`` high while the request is
       treated as cut off and taken again, and load ``csr_rdata`` from read
       data that the reset changes.
     - low
     - No change. The request falls at that edge whichever way the
       qualifier resolves, only ``csr_ack`` decides whether the access is
       taken again, and the ``clk`` side's read data is not reset by
       ``rst_n``. The plan now says so.
     - Bench runs ``reset`` and ``reset_slow_reg`` sweep ``rst_n`` over
       every ``clk`` cycle of a read and a write and count ``csr_ack``'s
       rises. A zero-delay simulation cannot show a setup-window race, so
       this rests on the structure.
   * - V2
     - At the requirements' estimate of 18,000 instances a partition and an
       assumed 20 um2 an instance, the partition's height from 52% is about
       745 um and the die about 6:1, so the fixed width of 28 strap pitches
       cannot give a die of about 2:1.
     - high
     - No change. The partition synthesizes to 65,530 cells of 884,683 um2,
       and its height at a growth of 1.42 follows from that area. The width
       is now 27 pitches, which keeps the die within 0.1 of 2:1 (W1).
     - Floorplan of flow-P19: partition 1,267.20 by 2,150.82 um, die
       5,175.36 by 2,483.46 um (2.08:1).
   * - V3
     - The rows beside the covariance and decision memories, about
       167,400 um2, take no cell, yet count in the 52%, so the rest of the
       core is filled to 69 to 78%.
     - high
     - No change. Utilization is measured as the specification defines
       it. The rows beside the memories are kept free during global
       placement only, and repair, the clock tree and fill use them after.
     - ``scripts/check_layout.tcl`` on the final database of flow-P19:
       the cells fill 51.9% of the core less SRAMs, and the lane band
       routed with no markers.
   * - V4
     - The partition ports section said that every input is registered at
       its pin, while the configuration registers are now held about 1 mm
       of wire away, in the lane band.
     - medium
     - The plan states the exception, and the path from each
       configuration pin must meet the 2.857 ns that the partition keeps of
       the period, as any input's must.
     - The whole ``signoff run`` of flow-P19 meets setup at every
       endpoint, the configuration registers included.
   * - V5
     - The growth factor fell from 1.75 to 1.54 without a derivation, while
       the change adds repeaters on the configuration wires and stronger
       SRAM drivers. At a true growth of 1.75 the partition would be 59%
       full.
     - low
     - The plan derives the growth from the last final database: 1.54
       from the 1.52 of flow-P17d, and now 1.42 from flow-P18.
     - ``scripts/check_layout.tcl`` on the final database of flow-P18:
       the cells grew 1.42 times, not 1.54, and fill 47.9%, so the check
       fails by 0.1 points of its 3-point band. Sized for 1.42, the final
       database of flow-P19 fills 51.9% (passes).
   * - W1
     - The plan said that 27 strap pitches bring the die closest to 2:1.
       At 27 pitches the die is 5,175.36 by 2,483.46 um (2.084:1), and at
       26 pitches 4,983.36 by 2,585.52 um (1.927:1), which is closer.
     - low
     - The plan now gives the reason for 27: both widths keep the die
       within 0.1 of 2:1, and the wider one gives the shorter partition,
       so the lanes' runs between the tap memory and the lower SRAMs are
       shorter.
     - Floorplan of flow-P19 (2.08:1).
   * - W2
     - The rows beside the covariance and decision memories (154,604 um2
       at 27 pitches) take no cell yet count in the 52%, so the rows that
       do take cells are 55.5% full, 4.3 points above the previous sizing,
       and any growth above 1.42 passes 52%.
     - medium
     - No change. The specification's utilization is cell area over the
       core less the SRAMs, and the rows beside the memories are kept free
       only during global placement. Repair, clock and hold buffers and
       fill go there afterwards. The layout check holds the routed
       partition to 52% within 3 points.
     - ``scripts/check_layout.tcl`` on the final database of flow-P19:
       51.9% (passes).
   * - W3
     - The plan's slot rule started a symbol whenever the observation
       queue held an entry at the decision point, with no check of the
       output. With ``bits_ready`` held low, once the output buffer, the
       slices and the output queue are full, the next decided word has
       nowhere to go and is lost, while ``obs_ready`` stays high.
     - high
     - The RTL already holds a symbol that releases a decided word until
       the output queue has a free entry (four credits, counting words in
       the traceback). The plan now states that rule and its effect on
       ``obs_ready`` and ``sample_ready``.
     - Bench run ``backpressure``: ``bits_ready`` low for 42,000 cycles,
       ``sample_ready`` low for at least 1,000 of them, every word checked
       in order against the model (passes on 313c612).
