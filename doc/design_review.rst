Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. Each row gives a failing case that was shown, its severity, the fix that the specification
now carries, and the testbench run (``+test=NAME``) or other run that covers it. Rows 22 to 25 come from a second
review of the refined index, verifier and resolver rules, rows 26 to 33 from the review of the plan to gate the
macro clocks, rows 34 to 38 from the review of the macro clock branches, rows 39 to 42 from the review of the plan
of ECO 1 of release 1.3, which was read against the released RTL, and rows 43 to 48 from the review of the plan of
release 1.4, with its spare cells. Row 49 is the repeated-data fault of release 1.4, whose repair changes the
verifier's allocation rule, rows 50 to 55 come from the review of that repair and of the other changes of release
1.5, and rows 56 to 59 are faults of release 1.5's RTL that a simulation at the ports showed against the interface
and the specification. The model-checking results of the index are in the specification, section Protocol model
checking.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Content at 1 MiB repeats at 5 MiB. Nearly every write-out holds one entry in slot 0, so the later copy
       overwrites the earlier one in DRAM and neither copy finds the other.
     - serious
     - A write-out reads the DRAM line, keeps the current segment's entries, adds new check values into empty
       slots and writes the whole line. Write-outs of one bucket are serialized.
     - ``+test=review_far``, write-out model
   * - 2
     - Two segments on one index region share a file. Slots that the second segment never writes keep the first
       segment's entries, so the output depends on DRAM history.
     - serious
     - An 8-bit segment tag in every DRAM entry, another tag reads as empty, a clear-index opcode, and the host
       clears a region before reusing a tag on it.
     - ``+test=review_tags``
   * - 3
     - Random data at 16 lanes with every pass 2 anchor missing. Eight outstanding misses at 170 to 300 cycles
       of latency give 44 to 78% of full rate, less with head-of-line waits on a pending set.
     - serious
     - A 32-entry miss table. An anchor that reaches select while an older anchor of its set is pending joins it,
       and the joined anchors replay in order after the fill. Anchors with a sketch count of 1 skip the look-up.
     - ``+test=workload``, ``+test=latency``, look-up model
   * - 4
     - A long match at 16 lanes needs 150 lines in flight at 300 cycles, and a 64-line buffer per comparator
       spends every cycle of its single port on one write and one read.
     - serious
     - The four 64x256 macros form one striped pool of 256 lines, fetched in need order, and each comparator
       holds two lines in flops.
     - ``+test=latency``, ``+test=workload``
   * - 5
     - A 4 KiB copy with one changed byte. Later anchors at the same offset were skipped while the first
       comparator had compared nothing yet, so the rest went out as literals and the result depended on timing.
     - serious
     - Anchors at the offset of a busy comparator join it and are taken in position order from its lines.
     - ``+test=review_edit``
   * - 6
     - A run of one byte value whose window is an anchor gives a new offset every 16 bytes. Four comparators
       fill, the compare pointer waits for a fifth candidate's lines, and nothing moves.
     - serious
     - A candidate whose window lies inside a span already found is dropped, and so is one that finds every
       comparator busy at its allocation beat, both decided by position.
     - ``+test=review_runs`` with its watchdog
   * - 7
     - Incompressible data at 16 lanes. Each word uses both single-port FIFO macros, so the token FIFO passes
       half a word a cycle and pass 2 runs at half rate.
     - serious
     - A flop bypass to the output register, the macros used only under back-pressure, and the tail paused
       while they drain.
     - ``+test=workload``, ``+test=ready_toggle``
   * - 8
     - An anchor at position 40 repeats later. The fetch starts 119 bytes before the segment base, and the span
       can start before position 0.
     - serious
     - Fetch and span start are clamped at position 0 on both sides.
     - ``+test=review_start``
   * - 9
     - ``tok_ready`` and the AXI readys registered at the pin. The block learns one cycle late that a word was
       taken, so it loses or repeats words, or sends every other cycle.
     - serious
     - The ready inputs of the sending sides drive the output slice's load enable directly. They are the only
       unregistered inputs.
     - ``+test=ready_toggle`` with protocol assertions on every port
   * - 10
     - Write-combining tags and valid bits in flops are 6,656 flops outside the budget, which would have pushed
       the lane count to about 10.
     - serious
     - Tags and empty entries live in the macros and are read on each insert.
     - trial synthesis count per unit, in the run records
   * - 11
     - A literal header covering 2,048 bytes needs spans up to 6,144 bytes ahead, beyond the lag.
     - minor
     - Spans are capped at 1,024 bytes, literal runs are cut at 2,045 bytes, and the lag of 272 beats is derived
       from both.
     - ``+test=workload``, records expanded and compared with the input
   * - 12
     - Framing of one word in 128 on incompressible data.
     - minor
     - A 3-byte header shares the first word, 0.15% of pass 2, stated in the throughput.
     - ``+test=workload`` throughput figures
   * - 13
     - Periodic data gives one anchor a cycle against one sketch update in two cycles.
     - minor
     - An anchor whose hash equals the update in flight joins it.
     - ``+test=review_runs``
   * - 14
     - Eight 10-bit sketch fields need 80 bits of a 56-bit usable hash.
     - minor
     - Row indices come from a remix of the hash.
     - every run, against the reference model
   * - 15
     - With saturated counts, ties always evict way 0.
     - minor
     - Ties go to the way with the lowest position.
     - look-up model, ``+test=workload``
   * - 16
     - Reset reaches the port flops two cycles late, so beats can be accepted and lost.
     - minor
     - The port handshake flops take reset from the first stage, and the lag is stated.
     - ``+test=reset``
   * - 17
     - A pin-started BIST run in mid-segment leaves pattern data under live pointers.
     - minor
     - A run ends in the reset state and the clear sweep.
     - ``+test=bist``
   * - 18
     - BIST addresses above 63 alias on the 64-word macros and flag good macros.
     - minor
     - Collars of the 64-word macros ignore addresses of 64 and above.
     - ``+test=bist``, ``+test=bist_fault``
   * - 19
     - Clock gates with the test enable held at 1 pass no clock in the flow's timer, so shift hold is not
       repaired.
     - minor
     - The flow repairs with the test enables free. The ``shift`` mode leaves them free too and times them as
       ports at 4 ns, so the clock passes every gate there.
     - sign-off in ``shift`` mode, ``make check-constraints``, scan shift simulation
   * - 20
     - ``LANES`` of 14 or 15 needs an input gearbox.
     - minor
     - The gearbox is part of the hash lanes and is counted with them. At 8 lanes it splits every beat in two.
     - every run at ``LANES`` = 8
   * - 21
     - Hold at about 3,900 macro input pins could take 19,000 buffers.
     - minor
     - Macro clock pins are tapped early on the register tree, and two buffers a pin are budgeted.
     - hold repair count of the routed run, in the run records
   * - 22
     - Three overlapping spans. Trimming each span only against the one before it could leave two overlapping
       records.
     - serious
     - When a trimmed span is dropped, the later span is compared again with the span before it, until it
       overlaps nothing.
     - ``+test=ready_toggle +case=review_spans``, records expanded and compared with the input
   * - 23
     - A repeated anchor that is missing from a full DRAM bucket is looked up again one DRAM latency at a time.
     - serious
     - A miss with no equal entry fills a negative entry (position FFFFFFFF hex), which answers later anchors of
       that check.
     - look-up model, ``+test=review_runs`` (the run's bucket is read exactly once), bucket-read count in
       every run
   * - 24
     - Two anchors sharing a write-combining line throttle pass 1 with a write-out each.
     - minor
     - An anchor whose bucket and check equal an entry of a write-out in flight or waiting is dropped. The final
       index is unchanged.
     - write-out model, ``+test=review +case=review_repeat`` (fails below 8 bytes a cycle, prints
       ``FIGURE pass1_repeat_rate``)
   * - 25
     - The compare pointer could pass a span's start before the anchor's look-up was done, so the match was lost
       and the result depended on DRAM latency.
     - serious
     - Beat k is compared only when every anchor up to position 16k + 174 has finished its look-up, which holds
       the compare pointer 159 bytes behind every unfinished look-up.
     - ``+test=latency``, ``+test=review_edit``
   * - 26
     - The clock-tree stage of release 1.0 takes every macro clock pin off the clock and hangs it on the tree
       through a buffer. With gates in the collars, that leaves each gate driving nothing, all 42 macros are
       clocked in every cycle, and timing, the bench and the gate's enable check all still pass.
     - serious
     - The tree stage takes the gate's clock pin off the clock instead, and after the tree hangs it on the tree
       with the macro's buffer between the gate and the macro pin. The clock check traces every macro clock pin
       through one buffer to a clock gate with its clock on the tree and a live enable.
     - own clock check, seen to fail on the layout of release 1.0 (run record Macro clock gates)
   * - 27
     - An enable taken from the stage before ``ce_in`` opens the gate one edge early, so the access at the next
       edge is lost, and the held read data hides it.
     - serious
     - The gate's enable is the collar's ``ce_in`` itself, from the same flops (``ram_ce``, the sweep copies,
       ``collar_active``). Its timing is the clock-gating check at SS and FF.
     - collar assertion in every bench run, seen to fail with the enable delayed by a cycle; sign-off timing
   * - 28
     - A gate enabled on a wide condition (pass active, unit busy) misses the clear sweep after reset and after
       a BIST run, which runs while the passes are idle, and a bucket-cache gate open for a whole pass costs
       58 mW.
     - serious
     - No wide enable. The clear sweep's delayed copy is a term of ``ce_in``, so its write to address 255 gets
       its edge.
     - collar assertion in the reset and BIST runs of the bench; duty measured on the workload
   * - 29
     - Duty budget. 200 mW less the 150.6 mW that gating cannot reach leaves 49.4 mW, about 13 macros clocked in
       every cycle at 3.79 mW each.
     - serious
     - Each group's share of workload cycles with ``ce_in`` high is measured and stated with its budget.
     - workload power in the whole sign-off
   * - 30
     - Behind a closed gate the macro keeps its last read data, where the model gives x after an edge with
       ``ce_in`` low, so a read used a cycle late no longer fails the bench.
     - minor
     - None in the RTL. Driving x onto the read data in simulation alone is code that differs between
       simulation and synthesis, which the sign-off's design check refuses apart from assertions. A working gate
       holds the data in silicon as well, and the read checks of release 1.0 stand.
     - collar assertion; the bench as released
   * - 31
     - The gate and the macro's buffer come between the tap and the macro pin, about 70 to 90 ps at SS with an
       ICGx1, so a macro hung on its nearest tap is clocked 40 to 50 ps after its registers (limit 20).
     - serious
     - The gate is an ICGx2 in SLVT beside the buffer, late macros move their gate one level nearer the root,
       and after a global route each gate takes the trunk net that brings its macro nearest to 10 ps before its
       registers.
     - own clock check at SS and FF
   * - 32
     - The enable and ``ce_in`` are one net and the RTL gate has no delay, so the collar assertion cannot fire
       on a late enable.
     - moderate
     - The assertion checks the wiring of every gate. A late enable is caught by the clock-gating setup check
       in func and bist at SS.
     - collar assertion, seen to fail with the BIST term removed and with the enable delayed; sign-off timing
   * - 33
     - The gate's output slew and delay follow its distance from the macro's buffer, over 60 ps of slew beyond
       about 12 um of wire.
     - moderate
     - The tree stage places each gate beside its macro's buffer.
     - own clock check (slew at the macro pin)
   * - 34
     - The 60 um rule bounds only the wire behind the channel buffer. A gate 200 um from its tree driver keeps
       140 um in front of the buffer, 48 ps of wire in all, and at +10 ps at SS stands 22 to 25 ps late at FF.
     - moderate
     - The bound is stated on the whole branch's wire. The tree net of a channel buffer is chosen with the wire
       in front of it foretold at both corners, the routed repair judges each macro on its early arrival as well,
       and a longer feed is seen in ``make macro-branches``.
     - own clock check at SS and FF; ``make macro-branches`` (run c1: no branch over 19 ps of wire beyond its
       registers')
   * - 35
     - A macro with 40 ps less wire than its registers, brought from -50 to -26 ps at SS by delay buffers, stands
       -32 ps at FF, because the buffers shrink at FF and the wire shortfall does not.
     - minor
     - The early side of the bound at FF is stated in the specification, and the routed repair judges macros on
       their early arrival. No branch comes near it.
     - own clock check at FF (run c1: -10.6 ps at the earliest)
   * - 36
     - The early side of the macro bound is budgeted on ``ce_in``, but the gate's enable has up to 48 ps less.
       A delay-line macro aimed 14 ps earlier than in release 1.1 leaves its enable -0.8 ps.
     - moderate
     - The specification gives the enable 555 ps at the early edge, and the enable's slack is measured by group
       on every layout and timed by the sign-off's clock-gating check.
     - ``make gate-slack`` (run c1: delay-line enable 26.8 ps at SS); sign-off slack
   * - 37
     - Four 42 um macros stacked on each side of a channel put its end pins 126 um apart, and one buffer in the
       middle hangs 73 um of wire from each end.
     - minor
     - Gates share a channel buffer only within 60 um along the channel, so a longer channel gets a buffer for
       each group.
     - tree stage log (run c1: 12 channel buffers, gates 22 to 24 um from them)
   * - 38
     - A wire of 150 um gives 45.0 ps by the stated formula, not 44 ps.
     - minor
     - Corrected.
     - specification
   * - 39
     - A term ORed after the cone of ``held_data[63:32]`` acts while the register holds. After status word 1
       leaves, ``kind`` stays STATUS with the second-word select 0 and ``word_valid`` 0, so the term writes the
       sum into the held bits in every cycle until the next command. The port hides it, since ``held_valid`` is
       0, but the ECO netlist is no longer equal to the patched RTL.
     - serious
     - The term stands on the load side. It is ANDed with the complement of the hold multiplexer's own hold
       select and with the status word 0 select, so it is open only in the cycle that loads status word 0.
     - equivalence of the ECO netlist with the patched RTL and the ECO's sign-off configuration in release 1.3
       (commit 5ee89bd), and the bench's status check
   * - 40
     - The record counters' look-ahead carry, copied for the sum, is exact only for an addend of 1. A sum that
       goes from 65,000 to 66,024 on the last match record of a pass reads 488.
     - serious
     - One 32-bit adder, an 11-bit add of the record length and a 21-bit increment of its carry. A carry of the
       lower half, registered and added to the upper half in the next cycle whether or not a record leaves,
       would serve as well with 33 flops.
     - ``+test=review`` with case ``review_carry`` (seed 10 run of the patched bench), whose sum goes from 64,855
       to 65,879 on its last match record. The bench failed on the patched RTL with the last carry dropped
       ("status record at word 1559 carries 343 match bytes, the match records add up to 65879") and with the
       add removed.
   * - 41
     - The routed repair's floor of 6 ps lies below the 7.8 ps gap across leaves between the flow's FF hold and
       the sign-off's, so a new end that the flow reads at 6.2 ps can fail in sign-off.
     - moderate
     - The ECO's ends are repaired once they come within 8 ps of failing hold, to 9 ps.
     - floor and margin of the ECO repair in release 1.3 (commit 5ee89bd), and the ECO sign-off's hold at FF;
       from release 1.4 on, the floors by path class of row 47
   * - 42
     - 33 new flops on one leaf make its sinks about 10 ps later at SS, which can take the latest port register
       (23.5 ps from the mean) past its 30 ps bound, and cost hold on that leaf's paths.
     - moderate
     - At most four new flops a leaf clock net. Every end on a leaf that takes new flops is repaired with the
       ECO's ends, and the ECO layout passes the clock check.
     - leaf limit of the ECO's logic step in release 1.3 (32 flops on 8 leaves in the ECO 1 run record), repair
       of every end on a touched leaf, and the clock check on the ECO layout
   * - 43
     - Spare flops off the chains fail the floorplan check, which counts every flop of the scan kind on the 16
       chains. The chain trace then reports flops on no chain and scan enables not driven from ``scan_en``,
       deletes the scan description and stops ``make views``.
     - serious
     - The scan checks and the scan description leave ``spare_*`` out by name and assert that their scan enable
       and scan input sit on a tie-low net. The description lists the spare flops as non-scan cells that hold a
       constant.
     - ``make check-floorplan``, the chain trace in ``make views`` and the netlist checks, each shown failing on
       a spare flop whose scan enable was moved to ``scan_en``
   * - 44
     - Spares made dont-touch before placement stop the stitch, which connects SI on every scan flop, because the
       database refuses a pin change on a dont-touch instance. The tree builder cannot move a dont-touch sink
       either, and spare clocks left open are unclocked registers in the placed database, which the early
       sign-off judges.
     - serious
     - Spares are created after the power grid and before global placement, FIXED, with supplies connected and
       tie nets dont-touch. Spare flops take ``clk`` at creation, are left out of the swap and the stitch by
       name, are taken off the clock before the tree and hung on the nearest ungated leaf after it, at most two a
       leaf. Only then is every spare made dont-touch.
     - the flow's floorplan, placement and tree logs, ``make early`` on the placed layout, and ``make spares``
       on the final layout
   * - 45
     - A metal-only fix at the likely sites meets the least-margin paths (+4.0 ps at ``held_data[62]``). ECO 1's
       single OR2 cost 28.8 ps there and closed only by threshold swaps, which a metal-only fix cannot make. LVT
       buffers give little hold delay and are needed for logic.
     - serious
     - Spare logic is SLVT at x2, with AND2 and OR2 beside the inverting gates, and each cluster holds two of the
       flow's own hold buffers. ``make slack-table`` gives the setup slack at SS by region and path family, and
       the specification names the families that a metal-only fix cannot reach.
     - ``make spares`` (mix and masters) and ``make slack-table`` on the final layout
   * - 46
     - A 40 um grid leaves cells 40 um from a cluster, and a cell halfway along an 84 um channel 42 um.
     - moderate
     - Clusters on a 30 um pitch, and at each end of every macro channel. The spare check measures the largest
       distance from a placed standard cell to a cluster.
     - ``make spares``
   * - 47
     - One floor of 8/9 ps for every class buffers the input ports (gap 3.2 ps) 1.9 ps more at FF, about 3.4 ps
       at SS on the ready inputs that carry the worst setup path.
     - moderate
     - The routed repair takes its floor and margin by path class, each above that class's largest gap.
     - ``make hold-gap`` on the release layout, and the sign-off's hold in every mode
   * - 48
     - The ECO's patched copy has a ``design.json`` whose paths point into its build folder.
     - minor
     - ECO 1 is applied to the project's own files, and its copy and scripts leave the repository.
     - the lock item, whose bench and cases equal the sources, and a recursive diff of the sources against
       release 1.3's patched copy
   * - 49
     - A 256 KiB segment of one random 4 KiB block repeated 64 times, at 300 cycles of DRAM latency. Every
       repetition of an anchor takes the earliest copy and so a new offset inside the chain that the first
       repetition started. It takes a free comparator and has its lines fetched before the cover rule drops it
       at its window beat. Pass 2 takes 2.14 to 3.07 cycles a beat, both passes 4,505 to 19,286 cycles beyond
       2N/``LANES`` against the limit of 4,096, and a period of 8 bytes takes 87 cycles a beat.
     - serious
     - A candidate that would take a free comparator is dropped when a chain is running at its allocation beat,
       taken from the comparators' chain flops. While a long chain runs the fetch passes over the lines of such
       candidates and rewinds when one is taken after all. The block case keeps 2.00 cycles a beat, 2,037 to
       2,322 cycles of drain. Short periods stay below full rate (section Delay line), and the workload loses
       about 5% of its match bytes.
     - ``+test=workload``, the testbench's run on the repeated block (``FIGURE repeat_segment_cycles``), and
       ``+test=review_runs``
   * - 50
     - Pass 1 with tag 1, pass 1 with tag 2, pass 2 with tag 1, then pass 2 with tag 2. The text let each pass 2
       clear only its own tag, while the record is cleared whole. On one index region, the write-outs of tag 2
       also erase tag 1's entries.
     - serious
     - Every pass 2 start clears the whole record, so the second pass 2 sets error bit 2. Pass 1 segments that
       wait for their pass 2 together use different index regions (section Configuration, status and errors).
     - ``+test=review`` with ``tag_order``
   * - 51
     - An error response on the candidate line of a candidate that the running-chain rule drops. At 300 cycles of
       latency the line is fetched and error bit 4 is set, at 50 cycles it is passed over and the bit stays clear.
     - serious
     - None in this release. The specification states that bit 4 reports every error response and can depend on
       timing where no compare uses the line, and that the records never do. The reference model sets the bit
       only for lines that it compares, so such a case would differ from it.
     - listed as a known weakness, no run
   * - 52
     - An 8 KiB random block repeated with one byte changed in each copy, at 300 cycles. The candidate after each
       edit is passed over and then takes a free track, so each copy costs a rewind of up to two latencies, and by
       count the input falls to about 92% of full rate after about 14 copies.
     - serious
     - None in this release. The rate is stated as an estimate in the section Delay line, and the case has no run.
     - listed as a known weakness, no run
   * - 53
     - A candidate dropped at its window beat by the cover rule whose own offset is equal far beyond. Whether its
       span counts as a running chain for a later candidate was not stated.
     - minor
     - A chain is the span of a candidate that took a track or joined one and was not dropped at its window
       beat, as the tracks' chain flags and the reference model hold it.
     - ``+test=workload``, ``+test=review_runs``
   * - 54
     - After a rewind, a queued candidate whose offset no longer runs could be left with no lines fetched.
     - minor
     - The rewind decides every queued candidate from the compare pointer on again under the pass-over rule.
     - ``+test=workload`` (seeds 1, 3, 4 and 8 met a start of lines decided in the cycle before a rewind)
   * - 55
     - With an anchor in every group of 8 bytes, two candidates a beat each cost a cycle of allocation, so
       period 8 cannot reach full rate at any latency. The text gave no cost of allocation.
     - minor
     - The section Delay line gives the three costs on short periods, and the short-period run stands open.
     - ``make repeat-rate``

   * - 56
     - Two candidates of one allocation beat, the second written into the fetch queue in the cycle before the
       first is taken, with every DRAM response after one cycle. The due flag after the take counted only entries
       already written, so the second was allocated a beat late, a line out of step, and pass 2 stopped.
     - serious
     - The due flag counts an entry that arrives in the same cycle, with the arriving beat as the one behind the
       head.
     - ``+test=queue_arrival``
   * - 57
     - A line popped ahead of its beat while the compare pointer waits at the horizon, and a candidate of that
       beat that then takes a free track and rewinds. Its start lines waited behind the held line, which only a
       compare could release, and pass 2 stopped.
     - serious
     - A rewind drops the held line, and its offset steps back one line to fetch it again (section Candidates and
       the verifier).
     - ``+test=horizon_pop``
   * - 58
     - 256 KiB of random data with 120 copies of 200 to 2,000 bytes, and 32 copies of an 8 KiB block with one
       byte changed in each, at 300 cycles. Passed-over candidates take free tracks after the chain ends, and
       each rewind costs up to two latencies, so pass 2 falls below full rate, and the edited copies' drain
       exceeds 4,096 cycles.
     - serious
     - The candidate queue holds 16 candidates, and while the look-ups lead the compare pointer by 128 beats
       the fetch does not pass over the next new offset, so the chain after an edit finds its lines. Both runs
       keep full rate (section Delay line). Other edited segments whose candidates fill the queue still miss it
       (Integration notes, section Known weaknesses).
     - ``make repeat-rate``
   * - 59
     - A pin start sampled in the cycle after a BIST run's functional reset, with nothing in the engine. The
       drained flag came out of the reset clear, so the start was held a cycle.
     - minor
     - The flag comes out of reset set, since a reset leaves no word.
     - ``+test=bist_restart``
   * - 60
     - A period of 8, 64 or 128 bytes at 300 cycles. Every repetition of an anchor gives a candidate at a new
       offset, each holds a fetch context until its allocation, and the look-ups and the input stall. The 8-byte
       period ran at 26.8 cycles a beat.
     - serious
     - Pass 2 passes over an anchor whose key an armed entry of an 8-entry table holds less than 256 bytes
       before it (section Pass 2 look-up). The three periods keep full rate. ``horizon_pop`` loses 4.8% and
       ``queue_arrival`` 51% of their match bytes, because short repeated stretches between edits find no
       look-up of their own. The workload's match bytes are unchanged.
     - ``make repeat-rate``, ``+test=review_runs``, ``+test=horizon_pop``, ``+test=queue_arrival``
   * - 61
     - Eight anchor windows of different keys in a 256-byte period at 300 cycles. Each key comes back exactly
       256 bytes after its last look-up, so the table passes every anchor on, and pass 2 runs at 2.85 cycles a
       beat. With a table of four entries, five keys in turn in a 160-byte period ran at 2.81.
     - serious
     - None. A larger table or span moves the bound but does not remove it, since the cost is one candidate a
       repetition for each distinct key. Stands open in the pending list.
     - ``make repeat-rate`` (``repeat_dense``)
   * - 62
     - Two hashes equal in bits 39 to 8 but not in their check bits, 128 bytes apart, then a repeat of the first.
       The second hash's first anchor arms the shared entry, so the repeat is passed over and its 72-byte match
       is lost.
     - minor
     - Stated in section Pass 2 look-up. It costs about one anchor in 2^29 of random data, against 192 more flops
       and a wider compare for a key of bits 63 to 8.
     - unit run of the table against the model's rule (not committed)
   * - 63
     - The table built with six entries. The turn wraps at 8, so an anchor's entry can lie outside the table and
       the anchor is written nowhere.
     - minor
     - The turn wraps at the number of entries.
     - unit run of the table with six entries against the model's rule (not committed)
   * - 64
     - Edited copies of an 8 KiB block whose candidates keep the queue full. While a chain runs on the only
       fetched offset the fetch runs past the look-ups, every new offset arrives behind it and is passed over,
       and the offset after each edit rewinds the fetch: 17 rewinds and 2.192 cycles a beat.
     - serious
     - The fetch runs past the look-ups only while they lead the compare pointer by less than 128 beats. Blocks
       with about 40 candidates a copy still miss, by the compare cycles of the candidates' start steps
       (Integration notes, section Known weaknesses).
     - ``make repeat-rate`` (``repeat_edits``, generator seed 3)

Not adopted: giving the block 1% of IR drop instead of 3%. The requirement sets 3% a rail for this block, which is
flat, so no other level shares the limit.
